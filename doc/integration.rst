Integration notes
=================

Bojnurd-MVP is one flat ASAP7 block, ``bojnurd``, with an L-shaped outline of 219.456 x 164.7 um whose north-east
corner is left to the decoder's loop-filter buffer. These notes are for the owner of the decoder's top level. They
give what the top must provide at the block's boundary and what it gets there. The behaviour at the ports is
specified in the interface note, and the structure behind it in the specification.

The top receives the hand-off views that ``make views`` writes: GDS, the LEF abstract of the L, SS and FF timing
models, the netlist, SPEF, constraints for each mode and the pin order. Figures marked signoff-8 come from the
finished layout of that run and its views, and they change with the next run. Every timing figure rests on the
SRAM's single typical timing view, so it is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - source at the top
   * - ``clk_core``
     - 909 ps
     - decoder PLL
   * - ``clk_fab``
     - 1818 ps
     - the same PLL divided by two at the top, rising edges aligned with ``clk_core``
   * - ``clk_reg``
     - 10 ns
     - register host, asynchronous to the others
   * - ``scan_clk``
     - 10 ns
     - tester, scan shift only

The block times ``clk_core`` and ``clk_fab`` together with no exception, and its constraints put both rising edges
at their pins at the same time. The top must therefore deliver the two pins aligned. Inside, the ``clk_fab`` tree
is matched to ``clk_core`` at the crossing registers within the specification's 40 ps, and any skew between the
two pins adds to that offset. ``clk_reg`` crosses only through the register handshake, so its pin needs no
balance with the others. In scan shift mode ``scan_clk`` drives all three trees through the clock mux at each
root.

The top balances its tree to the insertion below, the delay of the rising edge from the pin to the register and
SRAM clock pins, earliest and latest over all of them. The figures are taken with extracted parasitics, without
on-chip-variation derate and without a driving cell at the pin, as the timing models give them. The block's own
variation on these clock paths is carried instead by every setup, hold and clock-to-output arc of the models
(section Timing models), so the top balances to the nominal figures. The three functional clocks are read from the
SS and FF timing models. ``scan_clk`` is not in those models, which cover the functional mode, so its row comes
from the shift-mode clock report of the same final database.

.. list-table:: Clock insertion (ps), release 1.1 (run signoff-9), 1.2 (run signoff-11), 1.3 (run signoff-14) and 1.4
   (run signoff-16)
   :header-rows: 1

   * - pin
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - ``clk_core``, release 1.1
     - 229.2
     - 297.2
     - 160.5
     - 212.0
   * - ``clk_core``, release 1.2
     - 216.4
     - 293.4
     - 149.7
     - 206.5
   * - ``clk_core``, release 1.3
     - 219.2
     - 301.4
     - 152.0
     - 214.9
   * - ``clk_core``, release 1.4
     - 230.1
     - 310.0
     - 157.8
     - 220.6
   * - ``clk_fab``, release 1.1
     - 237.7
     - 270.3
     - 158.8
     - 181.8
   * - ``clk_fab``, release 1.2
     - 231.5
     - 261.1
     - 156.0
     - 176.8
   * - ``clk_fab``, release 1.3
     - 231.8
     - 261.9
     - 155.3
     - 177.1
   * - ``clk_fab``, release 1.4
     - 246.5
     - 277.4
     - 165.8
     - 187.0
   * - ``clk_reg``, release 1.1
     - 269.7
     - 301.8
     - 192.1
     - 215.8
   * - ``clk_reg``, release 1.2
     - 262.6
     - 295.8
     - 187.5
     - 212.3
   * - ``clk_reg``, release 1.3
     - 263.1
     - 289.6
     - 187.1
     - 206.6
   * - ``clk_reg``, release 1.4
     - 258.1
     - 290.8
     - 181.8
     - 206.7
   * - ``scan_clk`` (shift mode, ``clk_core`` registers and SRAMs), release 1.1
     - 272.3
     - 330.2
     - 187.2
     - 233.9
   * - ``scan_clk`` (shift mode, ``clk_core`` registers and SRAMs), release 1.2
     - 258.5
     - 325.9
     - 176.7
     - 227.8
   * - ``scan_clk`` (shift mode, ``clk_core`` registers and SRAMs), release 1.3
     - 261.4
     - 334.2
     - 177.9
     - 236.6
   * - ``scan_clk`` (shift mode, ``clk_core`` registers and SRAMs), release 1.4
     - 275.4
     - 343.0
     - 183.9
     - 242.4

The ``scan_clk`` row is read from the shift-mode clock report (``make clock-report``), which keeps the constraints'
5% derate and the port's driving cell, so it is wider than the other rows would be on the same terms. On those
terms the latest ``clk_core`` arrival at SS is 313.9 ps in functional mode and 330.2 ps in shift mode in release
1.1 (310.0 and 325.9 ps in release 1.2), within the specification's 350 ps. ``clk_fab`` meets ``clk_core`` at the
crossing registers within 29.3 ps at SS and 35.5 ps at FF in release 1.1 (21.9 ps at both in release 1.2), against
40 ps. In release 1.3 the spare flops are sinks too, and the latest ``clk_core`` arrival at SS is 318.4 ps
in functional mode and 334.2 ps in shift mode, with ``clk_fab`` within 24.8 ps at SS and 25.1 ps at FF. In release
1.4 they are 327.6 and 343.0 ps, with ``clk_fab`` within 19.2 ps at SS and 20.6 ps at FF. The SRAM
clock pins of release 1.2 are the earliest ``clk_core`` sinks, since each passes its bank's own
gate. Release 1.0 (run signoff-7) gave 261.2 to 350.5 ps for ``clk_core`` at SS in the model and 369.8 ps
with the derate, so a top that budgeted to 1.0 must take the new figures.

Resets
------

Each reset is active low, asserts asynchronously and is released inside the block through a two-stage
synchronizer in its own clock. The pins have no timing relation to any clock. All three may be low together, in
any order. The minimum low times and what each reset does alone are given in the interface note (section Resets).
In short:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - alone
   * - ``rst_core_n``
     - 50 ns
     - clears every ``clk_core`` state, setups included, so the host writes the setups again. ``rd_req_ready`` falls
       at once. ``fab_rsp_ready`` and ``reg_ack`` fall at the latest at the fourth rising edge of their own clocks after
       ``rst_core_n`` falls. After release every bank
       entry is scrubbed (256 cycles) before ``rd_req_ready`` rises.
   * - ``rst_fab_n``
     - 20 ns
     - clears the ``clk_fab`` side of the fetch channel, and ``fab_req_valid`` and ``fab_rsp_ready`` fall at once.
       The job in progress restarts its current pass. Results and reads are only delayed.
   * - ``rst_reg_n``
     - 50 ns
     - clears the ``clk_reg`` side of the register port, and ``reg_ack`` and ``reg_rdata`` fall at once. An access
       that the block had already taken may or may not take effect.

``rst_fab_n`` must also reset the fabric's side of the fetch channel, so that responses still owed by the fabric
are dropped there (interface, section Resets).

Cores and fabric
----------------

The block relies on these rules at the top (interface, sections Progress reports and Fetch channel):

- A core counts a superblock in ``prog_sb`` only when its saved motion-field writes are complete and visible to
  reads on the fetch channel. The block cannot see a report that runs ahead of the writes, and it would project
  stale vectors.
- Cores decode in frame-raster superblock order across tile columns, and ``prog_sb`` does not decrease within a
  frame. All frames of a sequence use one superblock size.
- Reports are taken from the fourth rising edge of ``clk_core`` after ``rst_core_n`` rises. A report at the second or
  third edge may be lost, and an earlier one is lost. Cores report again after a core reset.
- The fabric returns responses in request order, one beat per request, and accepts ``fab_rsp_ready`` low for any
  number of cycles. A round trip of at most 14 ``clk_fab`` cycles keeps the full fetch rate with jobs of two or three
  sources. One-source jobs lose rate from a round trip of about 6 (interface, section Fetch channel).

Port budgets
------------

The constraints give the top the part of each path outside the block. Input and output delays count from the mean
arrival of the port's clock at the block's registers, and every minimum delay is 0. Drivers and loads are those
that the constraints assume, chosen from the neighbouring logic (specification, section Port drivers and loads).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - driver
     - load (fF)
   * - ``fab_req_ready``, ``fab_rsp_valid``, ``fab_rsp_data``
     - ``clk_fab``
     - 900
     -
     - BUFx4 (LVT)
     -
   * - ``fab_req_valid``, ``fab_req_addr``, ``fab_rsp_ready``
     - ``clk_fab``
     -
     - 820
     -
     - 4
   * - ``prog_valid``, ``prog_frame``, ``prog_sb``
     - ``clk_core``
     - 410
     -
     - BUFx4 (LVT)
     -
   * - ``rd_req_valid``, ``rd_req_region``, ``rd_req_row``
     - ``clk_core``
     - 360
     -
     - BUFx4 (LVT)
     -
   * - ``rd_req_ready``, ``rd_rsp_valid``, ``rd_rsp_core``, ``rd_rsp_data``
     - ``clk_core``
     -
     - 360
     -
     - 6
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 5000
     -
     - BUFx2 (LVT)
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 5000
     -
     - 3
   * - resets, ``test_mode``, ``scan_en``
     - none
     -
     -
     - BUFx4 (LVT)
     -
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk_core``
     - 450
     - 450
     - BUFx4 (LVT)
     - 4
   * - every pin but ``scan_clk``, the resets, ``test_mode`` and ``scan_en``, shift mode
     - ``scan_clk``
     - 2000
     - 2000
     - as above
     - as above
   * - clocks
     -
     -
     -
     - BUFx8 (LVT)
     -

``scan_in`` and ``scan_out`` carry nothing in functional mode and are bounded there only so that every pin is
constrained. In shift mode the tester drives and strobes those pins, the functional clock pins among them, with
2 ns of its 10 ns cycle on each side.

Outline, pins and notch
-----------------------

The block is the L of a 219.456 x 164.7 um box less its north-east corner. The notch runs from x = 131.674 um
(0.6 of the width) to the east edge and from y = 90.585 um (0.55 of the height) to the north edge. It holds no
cell, pin, wire or grid of the block and is kept free for the loop-filter buffer. The LEF obstructs M1 to M9 over
the whole L, so the top routes around the block and never over it.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, from south to north or west to east
   * - west
     - M4
     - ``scan_in``, ``scan_en``, ``test_mode`` and ``scan_out`` (y 33.0 to 36.2 um), ``rst_core_n`` and
       ``rst_fab_n`` (47.6 um), ``scan_clk`` (51.0 um), ``clk_fab`` (54.3 um), ``clk_core`` (57.7 um), the fetch
       requests and handshakes (70.5 to 74.0 um), ``fab_rsp_data`` (76.8 to 154.8 um), ``clk_reg`` (159.8 um)
   * - north of the west arm
     - M5
     - ``reg_*`` and ``rst_reg_n`` (x 102.4 to 110.4 um)
   * - south
     - M5
     - ``prog_*`` (x 79.4 to 87.8 um), ``rd_*`` (x 94.5 to 126.2 um)

``fab_rsp_data`` is placed in four bands, one per lane pair, pair 0 to the north. Each band holds the entries that
its pair takes (entry ``e`` goes to lane ``e mod 8``). Within a group the pins are not in bit order. The pin order
view (``bojnurd_pins.csv``) gives the edge, layer and position of each of the 1,093 pins, which sit at a pitch of
0.096 um within a group, and the top takes the order from there.

Power
-----

The supply pins are the M9 straps of the block's grid: 28 straps of VDD and 28 of VSS, 0.48 um wide, each net on an
8 um pitch with the two nets 4 um apart. Straps in the west arm run its full height, and those in the south arm
end at the notch. The top connects its grid to them. M9 is thin (about 0.84 ohm per um of strap), so the top must
feed each strap at least every 20 um over the SRAM row and every 40 um elsewhere, or the drop along a strap alone
can exceed 7 mV.

Static IR drop adds up over the levels of the hierarchy. The block takes 3% of the supply on each rail, from its M9
pins to its cells (specification, section Power), so the top holds its own drop to those pins to the rest of the
chip's budget. The grid was sized for 2 mW per SRAM.

.. list-table:: Static IR drop and power, release 1.1 (run signoff-9), 1.2 (run signoff-11), 1.3 (run signoff-14) and 1.4
   (run signoff-16)
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.2
     - release 1.3
     - release 1.4
   * - static drop, VDD
     - 3%
     - 1.15% (8.1 mV)
     - 1.22% (8.5 mV)
     - 0.96% (6.7 mV)
     - 0.61% (4.3 mV)
   * - static drop, VSS
     - 3%
     - 0.80% (5.6 mV)
     - 0.86% (6.0 mV)
     - 0.84% (5.9 mV)
     - 1.32% (9.2 mV)
   * - power at the sustained workload
     -
     - 76.76 mW (estimate)
     - 64.24 mW (estimate)
     - 64.29 mW (estimate)
     - 63.56 mW (estimate)

Power is sign-off's, at TT on the design's workload, and includes the 2 mW per SRAM that the limits add. In
release 1.2 each SRAM's clock is gated by its chip enable, which takes 13.2 mW off the SRAMs' model (specification,
section Power).

Sign-off feeds the grid at its M9 pin shapes as ideal supplies, so the top's own drop to those pins comes on top.

Scan
----

Every register except the six of the three reset synchronizers is a scan flop, and every scan flop but the 108
spare flops is on a chain. In scan shift mode ``test_mode`` and ``scan_en``
are both 1: each clock mux selects ``scan_clk``, every clock gate is open through its test enable and every scan
flop takes its scan input. In functional mode both are 0, and they are held constant there. Only these two modes
are constrained.

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on the rising edge of ``scan_clk``. No chain
mixes clock domains. Each register passes its inverted output (QN) to the next, so a chain of odd length returns
its pattern inverted. Outside shift mode ``scan_out`` is undefined.

.. list-table:: Scan chains, run signoff-8
   :header-rows: 1

   * - chains
     - domain
     - registers
     - pattern at ``scan_out``
   * - 0
     - ``clk_reg``
     - 91
     - inverted
   * - 1, 13
     - ``clk_fab``
     - 945
     - inverted
   * - 10
     - ``clk_fab``
     - 944
     - as shifted in
   * - 2 to 9, 11, 12, 14, 15
     - ``clk_core``
     - 1,040
     - as shifted in

Spare cells and metal-only ECOs
-------------------------------

The layout carries 54 groups of spare cells on a grid of about 25 um over the L, so that a functional fix after
tape-out can be made in the metal layers alone. A group has four INVx1, three NAND2x1, three NOR2x1, an AOI21x1,
two OAI21x1, two AO22x1 (a 2:1 mux with a spare inverter on the select), an XOR2x2, two XNOR2x2, a BUFx12f and two
SDFHx1 registers, all LVT, and four TIELOx1 ties. Every register or logic cell of the final layout lies within
16.8 um of a group's centre. ``views/bojnurd_spares.csv`` lists every spare with its cell, its centre and its
clock region, and ``make spares-view`` builds it from the final database.

Every spare input is tied low by a tie of its own group, and no spare output is connected. The two registers of a
group are clocked by the clock of the regions with most registers around the group, so an ECO can use one without
touching the tree. They are not on the scan chains. A spare register taken into use must be linked into a chain of
its own clock domain by the same ECO (SE onto ``scan_en``, SI from a neighbouring register of the chain), which
lengthens that chain by one and changes the tester's patterns.

A metal-only ECO may change wires and vias on M1 to M7. The base layers below M1, every cell and filler, the pins
and the grid on M8 and M9 stay as they are. The edits are written as a Tcl file of ``spare_insert`` (two spare inverters between a net's driver and its loads) and ``spare_connect`` (a
spare's pin onto a net) commands, and ``make spare-eco ECO_EDITS=FILE`` applies them to the final database, routes
the changed nets again and streams the GDS into ``build/flow/spare_eco``, with a list of the GDS layers that
changed. ``make spare-eco-signoff`` then judges the result with the sign-off configuration
``signoff/bojnurd-spare-eco.toml``, which holds the base layers, the pins and their order, the outline, the clock
tree and M8 and M9 to the start database.

The flow was tried on the release 1.3 layout (run spare-eco-2, and before it spare-eco-1 on the same database from
the trial run): two spare inverters of one group were put into a net with 319.4 ps of setup slack at SS. No cell was added, removed,
resized or moved, 13 nets were routed again, and only M1 to M5 and their vias changed in the GDS. The edits took 2
minutes and the route 50 minutes at four threads. Its sign-off gave ``SIGNOFF PASS``, with the frozen base layers, pins,
pin order, outline, clock tree and grid layers unchanged. An ECO changes
the timing models and constraints like any layout change, so the top takes the views built again from the new
database. The LEF and the pin order do not change.

Timing models
-------------

The SS and FF models cover the functional mode at SS (0.63 V, 100 C) and FF, built from the final database with
its extracted parasitics. Shift mode is given by its own constraints only. The SRAM (fakeram7_256x34) has a single
typical timing view, which the block's constraints derate by 10% on its own delays. Every timing figure of the block
and of its models is therefore an estimate.

The models carry the block's own on-chip variation as its constraints set it, 5% on cells and nets and 10% on the
SRAM's delays. write_timing_model sets those derates aside, so after writing each model the flow times every input
and output of the flat block with the derates and without them, by the same path search as the model check, and
adds the difference to that pin's setup, hold and clock-to-output arcs. The difference covers both the data path
and the clock insertion behind the arc. An output's difference is measured at no load and at the load of the
constraints, and follows the load axis of its tables in a straight line. An arc that an exception from a clock
removes from the block's own timing is measured with those exceptions set aside, as write_timing_model times it.
The model check compares the arcs with the derated flat timing, within 2% or 2 ps.

The top must not derate the models again. A derate on the model scales an arc's value as a whole. On a setup or
hold arc, which is the data delay less the clock insertion plus the register's setup or hold, that does not give
back the variation of the paths inside the block, and on a clock-to-output arc it would count the block's variation
twice. The top sets the derate of the model's cell to 1.0 (``set_timing_derate -early -cell_delay 1.0`` and
``-late``, on the cell ``bojnurd``) and derates only its own cells and nets. The model's clock-to-output is the
late figure only, so a hold check at the top on the block's outputs must use the early arrival from the block's
flat timing instead.

The models are written from the functional constraints without their driving cells and output loads. The top
times the drivers and loads at its own pins, and write_timing_model counts an output's load from the constraints
into the arrival on which its load table is built, so that load would be counted twice (16 ps on ``rd_rsp_valid``
at SS in signoff-2's views). Each output's clock-to-output table is read at the load that the top puts on the pin.
