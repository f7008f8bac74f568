signoff-4: scan_clk input buffer, leaf buffers in the SRAM channels, ECO margins
=================================================================================

``make signoff`` in a clean clone of commit f7bcee6, with ``build/`` a fresh
link, from 22:39 to 02:47, at twelve threads, uninterrupted. It ended
``SIGNOFF FAIL``. The hand-off views then differed from the committed ones
(new reference registers and timing), so they were committed (f571b75), the
pending list was brought up to date (6347e41), and ``signoff run --record``
ran once more on the same build at that commit. No flow file, constraint or
RTL differs between f7bcee6 and 6347e41, and the build was not touched.

Changes against signoff-3
-------------------------

- One ``scan_clk`` input buffer (BUFx12f) beside the three clock muxes drives
  all three, where signoff-3 fed them straight from the pin.
- Leaf buffers more than 10 um from the centre of their registers are moved
  there after the tree is built. The tree tool keeps its buffers out of the
  SRAMs' halos, so the port registers in the pin channels had their leaf
  buffers at the channel mouths, up to 41 um away; 31 buffers moved, 22 of
  them in the two channels that carried signoff-3's slew misses.
- The ECO repairs setup to a 5 ps margin (none before), hold to 10 ps (5
  before), and setup once more after hold.
- ``make signoff`` runs sign-off beside the own checks, and the flow is pinned
  at twelve threads. Placement came out equal to signoff-3's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 10 minutes; netlist and placement equal to signoff-3's
   * - tree
     - 5 minutes; SS insertion 340.1 ps and skew 54.5 ps (estimate), setup +4.2 ps and hold +10.0 ps at SS
   * - global route
     - 7 minutes, no overflow; setup -5.9 ps at SS, hold -16.6 ps at FF
   * - detailed route
     - 44 minutes, 15 passes, no marker
   * - ECO
     - 69 minutes. Before: setup +0.4 ps at SS, hold -17.2 ps at FF and -12.2 ps at TT (extracted). 1,801 hold
       buffers (791 in signoff-3). The route stopped on DRT-1231 at ``scoreboard.slot_superblock[249]/SE`` in its
       first pass; the retry in the same session began at 29,015 violations, so it routed every net again, and it
       settled at 1,423 markers after 16 passes
   * - marker repair
     - 58 minutes. 1,211 nets routed again; DRT-1231 at ``access_rdata[1]/SE`` (as in signoff-3), whose retry again
       began from the whole design (27,595 violations) and reached no marker after 9 passes
   * - finish, GDS, views
     - 11 minutes
   * - own checks and sign-off
     - 43 minutes side by side

Both stops, like signoff-3's, name the scan-enable pin of a scan flop; why
that pin loses its access point was not found. A retry after DRT-1231 in the
same session routes the whole design again, clock nets included, which costs
about 45 minutes each time and undoes the ECO's premise that only changed
nets move.

Clock report
------------

On the final database with its extraction::

                      signoff-3      signoff-4
    func,  SS         insertion 358.3  369.8   (limit 350)   FAIL
                      skew 68.5        77.0    (limit 80)
                      clk_fab offset 32.2  37.9 (limit 40)
    func,  FF         insertion 255.9  264.6
                      skew 65.7        71.4
                      clk_fab offset 30.6  34.6
    shift, SS         insertion 359.3  386.4                 FAIL
    shift, FF         clk_reg mean against clk_core: -3.8  -12.0

The tree is the same as signoff-3's down to the leaf buffers, and the tree
stage read the same 340.1 ps. The latest path, into ``gate_fetch``, lost
5.6 ps in the trunk stage and 4.3 ps at the gate::

    stage         levels  cell_ps  wire_ps  delay_ps  budget_ps
    input_mux          1     25.1      1.2      26.3       35.0
    trunk              2     60.8     46.3     107.1       70.0
    gate               1     30.3      3.4      33.7       25.0
    distribution       2     64.8     32.2      97.0       60.0
    branch             1     19.8      0.9      20.7       20.0
    subtree            2     45.5      7.2      52.7       60.0
    leaf               1     27.5      4.8      32.3       35.0

The trunk wires are those of the second whole-design route after the ECO, so
the clock's figures move by 10 ps from one run to the next with the router's
choices, and shift mode adds the new input buffer's 16.6 ps. A probe on the
tree database split the trunk root into one BUFx24 per trunk branch: the
branch inputs came 1 to 5 ps later, since the mux then drives three roots, so
it was not taken.

Sign-off
--------

First run, at f7bcee6, from ``make signoff``::

    SIGNOFF FAIL bojnurd (not signed off): 25 passed; failed: slack, clocks, electrical, rebuilt
    fail rebuilt: the Liberty and SDC views differ from those committed from signoff-3
    fail pending/port_buffers, pending/slew/*, pending/hold/func/FF: nothing fails under these pending rows
    fail setup/func/SS: -0.3 ps, rd_req_region[9] to scoreboard.entry_match[12]; 2 of 31,171 endpoints
    fail hold/shift/FF: -8.9 ps, access_address[15] to configuration.captured_address[15]; 12 endpoints

So the port buffer, the clock-pin slew at TT and functional hold now pass;
their rows left the pending list. Second run, at 6347e41, on the same
build, with ``--record``:

::

    SIGNOFF OPEN bojnurd (not signed off): 28 passed; open: slack
    fail setup/func/SS: -0.3 ps, rd_req_region[9] to scoreboard.entry_match[12]; 2 of 31,171 endpoints
    fail hold/shift/FF: -8.9 ps, access_address[15] to configuration.captured_address[15]; 12 endpoints
    pass rebuilt (6 of 6), electrical, clocks: clock-pin slew at TT up to 58.0 ps at gate_lane[1].enable
         (66.8 ps at 51 pins in signoff-3), port skew at every corner
    pass ir: 1.34% on VSS (9.4 mV), 0.93% on VDD (6.5 mV); power 76.9 mW at the workload (estimate)
    pass drc, lvs, routing, grid, crossings, equiv, rtl, bench (18), gatesim (24), mutants (96.7% and 100%),
         coverage (100% and 100%) and the rest

Shift-mode hold fails on the register handshake, the ``clk_reg`` to
``clk_core`` capture of the address and data under ``scan_clk``. In
functional mode these paths cross asynchronously, so the ECO, which repairs
with the functional constraints, never sees them, and the only guard is the
tree's match of ``clk_reg`` to its partners. After the two whole-design routes
``clk_reg`` stands 12 ps ahead of ``clk_core``'s mean in shift mode, against
3.8 ps in signoff-3. A hold repair with the shift constraints inside the ECO
is the fix. The setup miss is left by the same reroutes, which replaced the
wires that the ECO's 5 ps margin was set on.

Own checks: gated share 85.8%, reset simulation (330 cycles), scan shift
simulation (16 chains, no mismatch), ``check-final`` (57.5% of the L, SLVT
1.5%, 89,097 cells) and the timing models at SS and FF pass; the clock report
fails on insertion at SS in both modes.

Not done
--------

The next run needs an ECO route that does not fall back to routing the whole
design after DRT-1231 (for example a retry in a session of its own, from the
database written before the route), and a shift-mode hold repair in the ECO. Release
1.0 is made from this run's database with its misses listed; ``signoff run
--release`` was not run, since the block is not signed off.

Correction
----------

The cause given above for the later clock is wrong. In the trial of the
next run's ECO stages, on this run's routed database, no net was routed
twice, and the clock report still read 369.9 ps of insertion at SS and
``clk_reg`` 12.3 ps ahead of ``clk_core`` in shift mode. This run's routed
database before the ECO already read 369.9 ps. The 11.5 ps against signoff-3
therefore come from the main route of this run's tree (moved leaf buffers,
the new input buffer), not from the ECO's reroutes.
