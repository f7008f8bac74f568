cts-2: one-buffer trunk and SLVT clock cells
=============================================

The second clock tree, on a placement rebuilt from synthesis with buffers at
every port (run place-4 in the table). cts-1 had left insertion at 457 to
556 ps and skew at 99 ps, against 350 and 80.

Cause
-----

The clock path of the latest ``gate_xbar`` sink in cts-1, timed again on its
database with the platform's clock wire estimate, showed where the time went
(times from the clock edge)::

    43.1   core_clock_mux.mux/Y (AO22x2_ASAP7_75t_L)
    35.9   clock_trunk_west_1/Y (BUFx16f_ASAP7_75t_L)
    91.7   clock_trunk_hub/Y (BUFx16f_ASAP7_75t_L)
    ...    six BUFx2 pad buffers, 137 ps
    28.9   gate_xbar.icg/GCLK (ICGx2_ASAP7_75t_L)
    ...    five H-tree levels of BUFx12f, 28 to 39 ps each
   140.8   clkbuf_leaf_357_clock_gate_xbar/Y (BUFx8_ASAP7_75t_L)
    24.4   banks[6].control.memory.macro/clk

So the chain of trunk buffers, the pad buffers needed to bring every region
up to the slowest, and a leaf buffer loaded with an SRAM clock pin and its
wire made up most of the insertion.

Fix
---

- One SLVT BUFx24 beside the mux drives the whole trunk net, and every gate and
  free-tree buffer hangs on that net at its tap. Each gate is then two stages
  from the pin. The trunk net and the mux output carry the double-width,
  double-spacing rule.
- The mux, the gates and every tree buffer are SLVT. These are about 3,600
  cells, 4% of the block.
- Each SRAM clock pin gets a BUFx4 of its own beside the pin, fed from the net
  above the leaf buffer of the nearest register, so that the SRAM no longer
  loads a leaf net.
- A tap beside the pin was added for ``gate_lane[3]``, whose registers lie in
  the west of the west arm.

Results
-------

Insertion is the late arrival at every register and SRAM clock pin at the slow
corner, with clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - cts-1 after repair (ps)
     - cts-2 after tree (ps)
     - cts-2 after padding and repair (ps)
   * - ``gate_fetch``
     - 4,529
     - 457 to 516
     - 389 to 450
     - 403 to 464
   * - ``gate_xbar``
     - 4,345
     - 469 to 556
     - 347 to 410
     - 419 to 482
   * - ``gate_lane[0]`` to ``[3]``
     - 1,774
     - 470 to 518
     - 192 to 354
     - 418 to 465
   * - free tree
     - 1,771
     - 467 to 487
     - 122 to 321
     - 413 to 444
   * - ``clk_core``, all
     - 12,419
     - 457 to 556 (99)
     - 122 to 450
     - 403 to 482 (79)
   * - ``clk_fab``
     - 2,836
     - mean 488
     -
     - 417 to 435, mean 427
   * - ``clk_reg``
     - 93
     - 194 to 214
     -
     - 182 to 210

After repair at both corners, setup WNS is +0.3 ps at SS and hold WNS +2.2 ps
(SS) and +2.6 ps (FF). Enable slack per gate at SS is 356 ps (``gate_fetch``)
to 546 ps (``gate_lane[3]``). The tree stage added 3,620 clock cells and 7,880
hold buffers, and cell area rose to 17,167 um2 (49% of the core box).

The same path as above, in cts-2::

    29.9   core_clock_mux.mux/Y (AO22x2_ASAP7_75t_SL)
    30.9   clock_trunk_root/Y (BUFx24_ASAP7_75t_SL)
   135.1   clock_pad_2412139/Y (BUFx2_ASAP7_75t_L), of which most is the trunk wire
    ...    three more pad buffers, 74 ps
    26.5   gate_xbar.icg/GCLK (ICGx2_ASAP7_75t_SL)
    ...    five H-tree levels, 21 to 28 ps each
    66.3   clkbuf_leaf_325_clock_gate_xbar/Y (BUFx8_ASAP7_75t_SL)
     8.6   banks[5].control.hold_addr[7]$_DFF_P_/CLK

Findings
--------

- Skew now meets 80 ps at this stage, and insertion misses 350 ps by 132 ps.
- The trunk wire is now the largest single delay, at about 100 ps on the M5
  estimate. The router puts it on M6 and M7 at double width, whose resistance
  is about a third of that estimate, so the figure after routing decides
  whether the trunk needs a second buffer at the hub.
- ``gate_fetch`` is the deepest region, so every other region is padded to it.
  Its 4,529 registers span the fetch strip, ``config_regs`` and the read-out
  strip, as in cts-1.
- Most hold buffers serve scan inputs: the chains are stitched by location, but
  neighbouring flops sit under different leaf buffers, so 5% derates on about
  400 ps of uncommon clock path outweigh a direct QN to SI path.

Figures rest on the SRAM's single typical view, so they are estimates.
