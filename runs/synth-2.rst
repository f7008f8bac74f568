synth-2: register names kept for the comparison with the RTL
==============================================================

Run signoff-1 failed the rtl check, which compares the final netlist with the
RTL register by register::

    fail registers: 432 of 15479 registers' next states differ from the RTL: banks[0].control.wr_addr[0], ...
    note: 105 registers of the final netlist have no partner: _184583_, _184584_, ...

The points were 280 bank write registers and 5 ``crossbar.buffer_rank`` bits
that differ, 147 ``entry_scale`` registers left unmatched, 105 netlist flops
with no name and 9 undecided ``crossbar.buffer_rank`` bits. We read the
synthesis log and found three causes.

- The seven divisor tables in ``scale_table`` became ROMs in the reader's
  process lowering. ``memory_dff`` then took the ``row_dist`` flops of
  ``fetch_core`` on their address into the read ports, and ``memory_map`` gave
  each ROM 15 data flops with no name (7 x 15 = 105). The ``entry_scale``
  registers read these flops, which the RTL does not have.
- The crossbar's skid buffer arrays were inferred as memories. ``opt_mem``
  dropped the ``buffer_rank`` bits that are only ever written with zero, and
  widening renamed the rest. In the RTL these bits hold any value from an
  arbitrary start, so the ranks differed, and through them every bank's
  ``wr_valid``, ``wr_addr`` and ``wr_data``.
- With arrays kept as flops and tables as logic, the check still found 8 RTL
  registers with no partner: bit 3 of ``in_row_limit`` and
  ``scaled_row_limit`` in each odd lane, which synthesis had merged with the
  even lane of its pair. The check guesses a partner for such a register from a
  reset simulation. There this bit came out constant 1 in the RTL but not in
  the netlist, so the guess failed::

      fail registers: 4 of 15525 registers' next states differ from the RTL: projection[1].lane.out_valid, ...
      note: 8 registers of the RTL have no partner: projection[5].lane.scaled_row_limit[3], ...

The fix is in ``flow/synth.tcl``. The RTL is read with
``--no-implicit-memories --no-proc`` and lowered with ``proc -norom``. The
generic steps of ``synth`` are written out with ``-keepdc`` on ``opt`` and
``wreduce``, so that no two flops are merged. A final ``opt_dff`` removes
the flops whose input is constant once loaded (24 ``scaled_col_start`` bits
and 45 ``buffer_rank`` bits), and the check proves their RTL registers constant.
The netlist has 71 more flops: 167 copies that are no longer merged (26 in each
odd lane and 9 in each bank but the first) and 9 more ``buffer_rank`` bits,
less the 105 ROM flops.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - synth-2
   * - cells, all (without ABC's buffers)
     - 117,616 (78,141)
     - 117,843 (78,260)
   * - area
     - 17,061.6 um2
     - 17,086.6 um2
   * - flops
     - 15,340
     - 15,411
   * - cell area at the floorplan, with scan flops
     - 12,378 um2
     - 12,400 um2
   * - die
     - 219.456 x 164.700 um
     - 219.456 x 164.700 um
   * - worst ``clk_core`` setup slack after synthesis
     - 53.9 ps (``entry_scale``)
     - 65.5 ps (``entry_scale``)
   * - gated share
     - 85.7%
     - 85.8%

The slack after synthesis is from OpenSTA on the synthesized netlist at SS with
ideal clocks and no wires. After global placement the worst setup slack is
29.6 ps, against 10.5 ps in signoff-1, at 54.2% placement utilization.

We ran the logic checks on the database after scan stitching
(``-D layout=scan``), and gatesim and size on the floorplan::

    PASS  structure    7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  crossings    7 of 7 items passed, 118 s
    PASS  rtl          7 of 7 items passed, 434 s
            note: not a full proof: 18 of 46944 compare points rest on 20000 random cycles (crossbar.buffer_rank[110], ...)
    PASS  gatesim      20 of 20 items passed, 457 s
    PASS  size         2 of 2 items passed, 57 s

The CI checks of the scan database and ``make gated-share`` and
``make reset-sim`` on the synthesized netlist pass too. The row
``bojnurd:rtl:registers`` left ``signoff/pending``. The 18 points that rest on
random cycles are bit 2 of the ranks of lanes 4 and 5 in each of the nine buffer
entries. They are always zero after a write, which Yosys cannot see.

Not checked: the layout past scan stitching, and the rtl check on the final
netlist. The die was then still sized from the cell area at 52% of the L, and
the cell area came within 2 um2 of the point at which it widens by one column
(0.432 um); the floorplan now takes the locked outline as fixed figures, so
the die no longer moves with synthesis.
