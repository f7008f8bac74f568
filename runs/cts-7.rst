cts-7: gate copies, trunk taps on the direct path, SRAM channel branches
========================================================================

Trials 17 to 23 started from trial 16 (run record cts-6) on the placed
database of signoff-7, each in a scratch build folder at four threads. Each
was judged by ``scripts/clock_report.tcl`` on the tree stage's database
(placement estimate, clock wires at the extracted figures) and by a scratch
copy of the report that routes the tree database globally with the flow's
layers and capacities and estimates parasitics from that route (GR below).
Trial 23 went into the flow, and run signoff-8 gives its routed figures.

Cause
-----

Trial 16's stage tables at SS put the remaining time in three places:

- ``gate_fetch`` still spanned the die. Its two areas, the fetch strip on
  the west edge and the read-out band on the south edge, hung on one gate, so
  its distribution stage carried 38 ps of wire, and ``clk_fab``'s partners
  in ``fetch_core`` spread over 64.7 ps with the read-out registers.
- ``gate_xbar`` reached the east bank controls and the SRAM clock pins over
  the same kind of wire (distribution 77.6 ps, 21 ps of it wire).
- An SRAM pin's buffer hung on the net above its nearest register's leaf
  buffer, which left 29.2 ps of wire in that stage on the latest path.

Changes, in the order tried
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - trial
     - change
     - what the reports showed
   * - 17
     - ``gate_fetch`` gets a copy of its gate for the half of its registers
       farther from the mux. SRAM buffers fed from the branch net above their
       neighbour register.
     - Four SRAM buffers landed on one branch net, whose registers became the
       latest (316.7 ps before padding). The early SRAM pins on that branch then
       drove the padding to add buffers to the latest branch itself, three
       rounds running (316.7, 341.9, 359.8 ps). Stopped.
   * - 18
     - Each facing SRAM pair gets a branch of its own: a buffer in the pin
       channel, fed from the nearest ``gate_xbar`` distribution buffer, and a
       buffer beside each pin.
     - 316.2 ps, latest ``fetch_core.enable`` with 31.2 ps of leaf wire: enable
       registers were put in free branches by where they stood before they
       moved beside their gates. GR 347.0 ps.
   * - 19
     - ``gate_xbar`` gets a copy too (crossbar and east bank controls). Enable
       registers join the free branch nearest their new place. Trunk branches
       are BUFx24.
     - 317.8 ps. The grouping put six of the nine roots on one trunk branch,
       whose stage read 110 ps. GR 344.3 ps.
   * - 20
     - Three roots on every trunk branch.
     - 307.3 ps, trunk 85 to 90 ps. The far trunk branch stood at its roots'
       centroid, east of the read-out gate, so that path ran east and back.
       GR 333.6 ps, 350.3 ps in shift mode.
   * - 21
     - Each trunk branch stands on the direct path from the mux to its roots
       (x at its westmost root, y between the mux's and each root's), and of
       groupings with the same longest path the one with the least trunk wire
       is kept.
     - 299.6 ps. GR 324.1 ps, 340.8 ps in shift mode. The plan was reviewed
       here (design review, section Clock revision for release 1.1, K1 to
       K4): the 2-means cut had put 273 of ``fetch_core``'s registers under
       the copy, so the ``clk_fab`` pairs fell on both sides of ``clk_fab``
       (-20.8 to +29.2 ps), which predicts a routed miss of the 40 ps offset.
   * - 22
     - Registers that exchange data with ``clk_fab`` stay on ``gate_fetch``'s
       own cell. ``clk_fab`` is padded to centre the spread of its pairs'
       differences. Each enable register gets a branch buffer of its own,
       fed from the nearest ungated distribution buffer.
     - 299.1 ps. One pad (25.2 ps at SS) overshot the 14.2 ps wanted, and
       the pairs read -9.2 to +31.3 ps.
   * - 23
     - Whole pads only up to the shift wanted, then the last copied stage of
       ``clk_fab`` is sized for the rest (BUFx4 in place of BUFx16f).
     - 299.1 ps, 316.1 ps in shift mode. Pairs -16.3 to +24.2 ps at SS and
       -26.4 to +12.9 ps at FF. GR 325.1 ps, 341.8 ps in shift mode.

The gates are split by 2-means on their registers' places: ``gate_fetch``
keeps 2,405 registers of the fetch strip and ``gate_fetch.icg_readout`` takes
2,019 of the read-out band; ``gate_xbar`` keeps 3,427 around the crossbar and
``gate_xbar.icg_banks`` takes 990 of the east bank controls. A copy is an
ICGx5 on the same enable and test enable nets as its gate, so the one enable
register, beside the original gate, drives both. Sign-off's equivalence check
treats clock gates as enables and allows cloned gates.

Results
-------

``clk_core`` at SS unless named, insertion (latest sink) and skew in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7 (main)
     - trial 16
     - trial 20
     - trial 21
     - trial 23
   * - tree stage, functional
     - 340.1, 54.5
     - 321.6, 55.0
     - 307.3, 53.9
     - 299.6, 54.3
     - 299.1, 49.7
   * - tree stage, shift
     - 357.2
     - 338.6
     - 324.3
     - 316.6
     - 316.1
   * - tree stage, FF functional
     - not recorded
     - skew 48.2
     - 213.9, 39.6
     - 206.9, 42.5
     - 215.4, 46.1
   * - GR, functional
     - 391.5, 82.6
     - 353.4, 67.3
     - 333.6, 61.4
     - 324.1, 60.7
     - 325.1, 57.4
   * - GR, shift
     - not recorded
     - not recorded
     - 350.3
     - 340.8
     - 341.8
   * - extracted after detailed route, functional
     - 369.9, 76.8
     - 349.3, 69.1
     - not routed
     - not routed
     - 313.9, 58.1 (signoff-8)
   * - extracted after detailed route, shift
     - 386.4
     - 365.7
     - not routed
     - not routed
     - 330.2 (signoff-8)
   * - extracted after detailed route, FF functional
     - 264.5, 71.3
     - 255.5, 59.3
     - not routed
     - not routed
     - 223.4, 46.7 (signoff-8)
   * - ``clk_fab`` offset at SS (tree stage, GR)
     - 26.6, 37.5 extracted
     - 26.6, 45.4 extracted
     - 25.3, 35.6
     - 29.2, 31.0
     - 24.2, 26.5
   * - ``clk_fab`` offset at FF, tree stage
     - 34.2 extracted
     - 47.6 extracted
     - 18.1
     - 24.2
     - 26.4
   * - ``clk_fab`` offset after detailed route, SS and FF
     - 37.5, 34.2
     - 45.4, 47.6
     - not routed
     - not routed
     - 29.1, 35.4 (signoff-8)
   * - pad buffers
     - 53
     - 19
     - 6
     - 16
     - 21
   * - hold buffers from the tree stage's repair
     - 2,826
     - 2,804
     - 2,004
     - 2,161
     - 2,059

Which estimate we trust: on the routed trees (signoff-5's and trial 16's,
each in both modes) the extraction read 27.1 to 29.7 ps above the tree
stage, within 2.6 ps, while the global route estimate read 21.6 ps above the
extraction once and 4.1 ps above it once. We therefore predict from the tree
stage plus 30 ps, and hold a tree to 303 ps functional and 320 ps shift at
the tree stage before it is routed. Trial 23 then predicts 327 to 329 ps
functional and 343 to 346 ps shift. The ``clk_fab`` offset grew by 10.9 and
18.8 ps from the tree stage on the same two trees, which puts trial 23 at 35
to 43 ps at SS and 37 to 45 ps at FF, so that limit is the tighter one. The
shift figure is the functional one plus the ``scan_clk`` input buffer and
its wire, 16.6 to 17.0 ps in every trial.

Routed in signoff-8 at twelve threads, the tree came out 14.8 ps above its
tree stage in functional mode and 14.1 ps in shift mode, half the growth of
the earlier trees, and 11 ps under its global route estimate. The ``clk_fab``
offset grew by 4.9 ps at SS and 9.0 ps at FF, where the pair
``core_reset_n`` to the fabric's reset synchronizer is the worst (-35.4 ps).
The routed clock report of signoff-8's main route::

    func,  SS   clk_core insertion_ps   313.9  PASS,  skew_ps 58.1  PASS,  clk_fab offset 29.1  PASS
    func,  FF   clk_core insertion_ps   223.4  PASS,  skew_ps 46.7  PASS,  clk_fab offset 35.4  PASS
    shift, SS   clk_core insertion_ps   330.2  PASS,  skew_ps 58.1  PASS
    shift, FF   clk_core insertion_ps   233.9  PASS,  skew_ps 46.7  PASS
    enable slack per gate cell at SS: 500.4 to 607.6 ps, every gate PASS

Trial 23's latest paths at the tree stage are the read-out band (299.1 ps,
trunk 92 ps with 29 ps of wire, a second subtree level in its branch) and the
scoreboard in the ungated region (299.1 ps, whose distribution buffer also
feeds the six enable branches, 26.8 ps of wire). The tree stage's repair left
setup at +1.3 ps at SS and hold at +4.3 ps at FF.

Not done
--------

The trials ran at four threads, and the flow runs at twelve. Trial 23 was
not routed on its own: the flow's change went in on a branch, run signoff-8
built it from a clean checkout, and its routed database was read before the
change was taken onto main. No trial changed the shift-mode input path
(candidate d of the plan) or removed a stage (candidate e).
