signoff-8: the revised clock tree through sign-off
==================================================

``make signoff`` in a clean clone of the revised tree (commit 1f2b8d1, before
it was taken onto main), with ``build/`` a fresh link, at twelve threads. The
global route stage stopped on the legalizer (below). After the fix (commit
88b7ebf) ``make signoff`` went on in the same build, where synthesis to
placement were taken over unchanged by their content hashes (the placed
database is byte for byte signoff-7's) and every later stage ran again. The
run went from 21:13 to about 00:55. So it is not one run from a clean
checkout of a release commit.

Every own check passed, the clock report among them, and sign-off passed
every check except ``rebuilt``: the timing models and constraint views follow
the new tree and differed from the committed ones of release 1.0. The views
were then committed (1045cac).

Global route stop
-----------------

::

    [WARNING DPL-0005] Overlap check failed (1).
     gate_fetch.icg (ICGx5_ASAP7_75t_SL) overlaps _143212_ (INVx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The tree stage held each gate, its enable inverter and its enable register in
place. The inverter of ``gate_fetch`` now also drives the enable wire to the
gate's copy, about 100 um away, and the repair after global routing upsized
it into the held gate. The trials had estimated the global route but not run
its repair. The inverters are no longer held (88b7ebf), and the stage then
passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 13 minutes, placed database equal to signoff-7's
   * - tree
     - 6 minutes, the same figures as trial 23 at four threads: 299.1 ps at SS
       on the placement estimate, 21 pad buffers, 2,059 hold buffers
   * - global route
     - 6 minutes, no overflow. After its repair the estimate read setup
       -73.8 ps at SS at two scoreboard registers behind long input nets
       (-5.9 ps in signoff-7); the extraction below read -13.3 ps
   * - detailed route
     - 43 minutes, no violation
   * - shift-mode hold round
     - 4 minutes, 1,392 cells added or resized; hold -15.5 ps at FF before,
       +10.0 ps after (estimate)
   * - functional round
     - 6 minutes, 65 hold buffers; setup -13.3 ps at SS before, +9.5 ps
       after (estimate)
   * - route
     - 33 minutes in one session, no DRT-1231. The scan for split ends found
       5 nets and routed them again with the 254 scan-enable nets (257 in
       all); the route ended at one marker
   * - marker repair, finish, GDS, views
     - 30 minutes; the marker stage found 4 more split ends, routed them
       with the marked nets and reached 0 markers
   * - own checks and sign-off
     - about 55 minutes side by side

ECO route
---------

Every ECO route since signoff-5 had stopped on DRT-1231 at
``projection[1].lane.scaled_col_sum[19]/SI``. Read from signoff-7's
databases, the cell and its neighbours were unchanged by the ECO, and the
net kept the main route's wire, which ended in two M2 segments split at
x = 116.850 um, a gcell line. The segment beyond the line starts with a
truncated end there, and the SI pin reaches 2 nm past the line while all its
access points lie west of it. Read back in a new session, such an end counts
as a connection to the pin, and in the second pass a route box whose west
edge is that line held the pin but none of its access points. The main route
never reads its wires back, so it does not stop. A scan of the database
before the ECO route found 17 such ends on cell pins of their own nets, the
same in every run. ``flow/blocked_pins.tcl`` now names the nets with such an
end on a standard-cell pin, and the ECO route and the marker stage route them
again with the nets they already take up. A four-thread ECO route of
signoff-7's database ran through pass 3 with the scan and stopped in pass 2
without it. In signoff-8 the scan found 5 nets before the route and 4 before
the marker repair, and neither stopped. The restart in ``flow/route_retry.sh``
stays for a pin that loses its access point some other way.

Clock
-----

``make clock-report`` on the final database, against signoff-7 (release 1.0):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7
     - signoff-8
   * - ``clk_core`` insertion at SS, functional
     - 369.8 ps
     - 313.9 ps
   * - ``clk_core`` insertion at SS, shift
     - 386.4 ps
     - 330.2 ps
   * - ``clk_core`` insertion at FF, functional and shift
     - 264.5 and 275.2 ps
     - 223.4 and 233.9 ps
   * - skew at SS and FF
     - 76.8 and 71.3 ps
     - 58.0 and 46.7 ps
   * - ``clk_fab`` offset at SS and FF
     - 37.5 and 34.2 ps
     - 29.3 and 35.5 ps
   * - enable slack per gate cell at SS
     - 350.0 to 550.8 ps
     - 501.4 to 606.3 ps
   * - hold buffers: tree stage, shift round, functional round
     - 2,826, 1,198, 529 (4,553)
     - 2,059, 1,392, 65 (3,516)

The latest path is a read-out register under ``gate_fetch.icg_readout``
(313.9 ps), with 97.9 ps of trunk (34.1 ps of wire) against 70 budgeted; the
specification's Clock gating section lists every stage beside its budget.
The ``clk_fab`` offset is set at FF by the pair from ``core_reset_n`` to the
fabric's reset synchronizer (-35.5 ps).

Own checks
----------

::

    gated_share: PASS
    RESET_SIM PASS: 330 cycles checked
    SCAN_SHIFT PASS                       16 chains, no mismatch
    func,  SS   clk_core insertion_ps   313.9  PASS,  skew_ps 58.0  PASS,  clk_fab offset 29.3  PASS
    func,  FF   clk_core insertion_ps   223.4  PASS,  skew_ps 46.7  PASS,  clk_fab offset 35.5  PASS
    shift, SS   clk_core insertion_ps   330.2  PASS,  skew_ps 58.0  PASS
    shift, FF   clk_core insertion_ps   233.9  PASS,  skew_ps 46.7  PASS
    enable slack per gate cell at SS: 501.4 to 606.3 ps, every gate PASS
    TIMING MODEL PASS                     SS and FF
    FINAL PASS                            57.2% of the L, SLVT 1405 of 88037 cells (1.6%)

Sign-off
--------

::

    FAIL  rebuilt      2 of 6 items passed
            fail views/bojnurd_ss.lib: 4659 entries differ: bojnurd/clk_core/timing/cell_rise/values
                 (261.18509 against 229.20618), ... (350.51233 against 297.16995) and 4654 more
            fail views/bojnurd_ff.lib: 4526 entries differ
            fail views/bojnurd_func.sdc, views/bojnurd_shift.sdc: differ
    PASS  slack        42 of 42 items passed   (setup +12.0 ps at SS, hold +7.0 ps)
    PASS  clocks       16 of 16 items passed   (slew at TT 51.7 ps, port-register skew 25.2 ps at SS)
    PASS  ir           2 of 2 items passed     (VDD 1.15%, VSS 0.80%)
    PASS  equiv        6 of 6 items passed     (the gate copies are proved as enables)
    PASS  drc, lvs, routing, grid, electrical, rtl, bench, gatesim, mutants, coverage and the rest
    figures: setup_slack_ns=0.012001 hold_slack_ns=0.007001 power_mw=76.763 cell_area_um2=13590
    SIGNOFF FAIL bojnurd (not signed off): 28 passed; failed: rebuilt

The four failing views are those that carry clock arrival: the SS and FF
models (``clk_core`` from the pin to the registers, 261.2 to 350.5 ps in
release 1.0, 229.2 to 297.2 ps now) and the two constraint views, whose
port delays name a reference register near the mean arrival. The LEF and the
pin order are equal to release 1.0's. The views were committed from this
build (1045cac), and ``runs/signoff.csv`` takes this run's figures
(``--record``). The worst setup path is now ``active_last_col[3]`` to
``scoreboard.release_ready[0]`` at +12.0 ps; release 1.0's worst,
``rd_req_region[9]`` into ``scoreboard.entry_match[4]`` at +3.8 ps, passes at
TT and SS.

Release check on this build
---------------------------

With the views committed, ``signoff run signoff/bojnurd.toml --release -j 12``
ran on this build from a checkout of 4951c22, 00:51 to 01:34::

    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/bojnurd.sv:145: gate_xbar_enable stuck at 1
    PASS  record       22 of 22 items passed
    SIGNOFF PASS bojnurd: 30 passed; not applicable: frozen, antenna, levels, faults

The surviving mutant is the one named in signoff-7's record: the design's own
bench sees only the ports, and the gate bench, which does not count at a
release, catches it.

Not done
--------

This was not one ``make signoff`` from a clean checkout of the release commit:
it resumed after the global route fix, and its views were committed after it.
The release verdict above is on this build with those views, so the block is
not yet signed off. The next step is one clean ``make signoff`` of the commit
that holds these views, and ``signoff run --release`` on that build.
