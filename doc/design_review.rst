Design review
=============

The plan was reviewed before any design work by reading concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each finding below was shown with a failing case. The plan was fixed before the RTL was written, and no requirement
was eased by a fix. A second reading of the plan added S1 to S4, and S5 came from a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An 8K frame has at least two tile columns, and 128x128 superblocks interleave two 64-row bands. With
       frame-raster jobs and a raster progress index, a core that decodes tile by tile deadlocks on slots after a
       few rows, and a raster compare releases source regions that are not written yet.
     - high
     - Cores decode in frame-raster superblock order across tile columns and report progress in that order. With
       128x128 superblocks the four regions are projected top left, top right, bottom left, bottom right, and a
       source region counts as finished with its whole superblock.
     - bench runs ``order`` (7680x4320 at both superblock sizes, decode order held by the fetch checker) and ``random``
       with seed 4 (several rows of 128x128 superblocks); protocol model
   * - R2
     - With fetch one job ahead, a source-major design has four open target regions per core, not three, and
       clearing a reused order-key set lets an earlier AV1 write win.
     - high
     - Target-major jobs run in AV1 order, so no order key is stored.
     - bench runs ``order`` and ``random``: converging and crossing vectors from three sources on four cores; pipeline
       model
   * - R3
     - Order-key slices of 960 registers per bank pair fill 83% to 130% of a 10 um SRAM pin channel before the port
       logic.
     - high
     - Key store removed (R2). A channel holds only port registers, muxes and hold registers.
     - floorplan check after global placement: channel density and routing overflow at the channel mouths
   * - R4
     - A bank conflict is known at the crossbar two cycles after the lanes have moved on, because both wire ends
       are registered, so rows in flight overwrite the losing lane's result.
     - medium
     - Skid buffer at the crossbar input, sized for the round trip of the stall, and row issue against credits.
     - bench runs ``order`` (whole rows aimed at one bank while four cores read) and ``fabric`` (two lanes on one bank in
       every row)
   * - R5
     - ``rd_req_ready`` depended on ``rd_req_*`` in the same cycle (162 ps pin to pin), and from idle gates a read
       took eight cycles.
     - high
     - Registered ready with a two-entry buffer per core, capture and look-up on the free clock, gate enables from
       the capture, SRAM row beside the read-out strip. Fixed latency of six, or seven behind a cycle given to a
       waiting write or scrub after four reads in a row (V3).
     - timing: no path from ``rd_req_*`` to ``rd_req_ready``; bench run ``slots``: latency six from idle and
       during 64 projections with generation wraps, seven only in a read pause's port pattern (a read inside a wrap
       scrub is likely, not confirmed); gate bench
       run ``gates``
   * - R6
     - Every 3-bit tag is a live generation, so scrubbed entries read back as valid in one of every eight
       allocations.
     - medium
     - Generations 1 to 7. A scrub writes tag 0 and distance 0, and valid needs a matching tag and a nonzero
       distance.
     - bench run ``slots``: 128 regions on eight slots, sixteen allocations each, fully, half or not covered
   * - R7
     - Frame setup was not tied to a frame number, so jobs at a frame change used the wrong frame's sources and
       distances whatever the host's timing.
     - high
     - Active and next setup per core, each with a frame number. Jobs run only while the active frame number equals
       the reported frame.
     - bench run ``frames``: next setup written mid-frame, and a frame change 0 to 5 cycles after a release
   * - R8
     - A ready register with synchronous reset stays high in the cycle in which its reset asserts, and
       ``fab_rsp_ready`` stayed high for two fabric cycles after ``rst_core_n``.
     - high
     - Ready and acknowledge outputs forced low at once by their own domain's reset. Changed by S4 for resets of
       other domains.
     - bench runs ``resets``, ``corner``, ``register_resets`` and ``fetch_resets``: the port checker holds every ready
       and acknowledge to its reset
   * - R9
     - After ``rst_fab_n`` alone, beats still in the fabric arrive untagged and shift every later region.
     - high
     - ``rst_fab_n`` also resets the fabric's side of the channel (interface contract), and the job's current pass
       restarts from its first request.
     - bench runs ``fabric``, ``resets`` and ``fetch_resets``: ``rst_fab_n`` at 30 offsets into a pass, with a fabric
       that drops its outstanding beats
   * - R10
     - Source rows and columns beyond the frame (2160 and 4320 are not multiples of 64) were projected.
     - medium
     - Lanes drop source blocks outside the frame.
     - bench runs ``order`` and ``random``: frames of 37x21 and 35x19 blocks and random sizes, with random non-zero
       padding entries
   * - R11
     - Enable registers clocked at the trunk tap sit 125 to 180 ps before the gated leaves, which breaks the 80 ps
       skew.
     - high
     - Enable registers are balanced leaves of the ungated tree, placed beside their gates.
     - ``make clock-report``: skew per region including the enable registers, and enable slack per gate; in run
       signoff-1 every region is within 54 ps and the least enable slack is 320.9 ps at the slow corner
   * - R12
     - With one 512-bit capture register, ``fab_rsp_ready`` cannot react to a core-side stall in time, so a beat is
       overwritten.
     - medium
     - Six-beat response buffer in ``fetch_fab``, ready high only while two entries are free.
     - bench run ``fabric``: back-to-back beats with a stall in every row
   * - R13
     - Clock tree synthesis below a scripted trunk does not balance gated subtrees. ``gate_fetch`` spans the fetch
       and read-out strips and lands about 100 ps after a lane pair.
     - medium
     - Taps padded after clock tree synthesis to the deepest subtree, ``config_regs`` near the hub, insertion budget
       of 325 ps against 350.
     - ``make clock-report``: insertion and skew per region at the slow and fast corners; in run signoff-1 the
       spread is 73.3 ps at the slow corner and 92.0 ps at the fast one, which is open
   * - R14
     - Chains stitched by location cross the ``clk_reg`` and ``clk_core`` trees, whose insertion differs by about
       200 ps, so shift-mode hold fails.
     - medium
     - Chains never mix clock domains.
     - ``make scan-sim`` through every chain of the final netlist, and shift-mode hold in sign-off timing; in run
       signoff-1 the chains shift cleanly, while data paths from ``clk_reg`` to ``clk_core`` registers miss hold
       in shift mode by up to 224 ps, which is open
   * - R15
     - The register table summed to 10,190, not 11,000, and at 11,000 the gated share was 81%.
     - low
     - Table recounted (87.5% gated at eight lanes), and a script counts the share at every synthesis.
     - own script: gated share from the synthesized netlist
   * - S1
     - A region whose superblock the consumer passes without reading it frees its slot while its job still runs.
       The next region takes the slot, the old job marks it done, and a waiting read returns missing vectors. After
       a generation wrap the old job's late writes can also survive the scrub.
     - high
     - A slot is freed only when its job is no longer in flight. A job cut off by a frame change runs to its end
       and does not make its region done for the new frame.
     - bench runs ``corner`` (a region passed unread while its job runs, whose slot the next region takes) and
       ``frames``; protocol and pipeline models
   * - S2
     - A producer reports a superblock whose last motion-field write is still queued in the fabric, and the fetch
       can pass the write, so stale vectors are projected.
     - high
     - Integration requirement on the cores: a superblock counts in ``prog_sb`` only when its saved motion-field
       writes are visible to reads on the fetch channel.
     - interface note, section Progress reports; protocol model
   * - S3
     - After ``rst_core_n`` alone, the responses owed by the fabric, which is not reset, are taken as the first beats
       of the next job, and every later region is projected from the wrong beats.
     - high
     - ``fetch_fab`` counts outstanding requests (cleared only by ``rst_fab_n``) and discards the responses owed at a
       core reset before it passes any on.
     - bench runs ``corner`` and ``fetch_resets``: a core reset with six responses owed
   * - S4
     - An asynchronous core reset pulled ``fab_rsp_ready`` and ``reg_ack`` low between the edges of their own clocks
       while a handshake was live, so the fabric could drop a beat that the block did not count.
     - high
     - A reset of another domain reaches a ready or acknowledge output only through registers of its own clock.
       The minimum reset lengths include those cycles.
     - bench runs ``corner``, ``register_resets`` and ``fetch_resets``: a core reset during a response transfer and in
       three phases of a register access
   * - S5
     - A register access whose request the core side completes just before ``rst_core_n`` was acknowledged 8.3 and
       16.1 ns into a 50 ns core reset, and a ``STATUS`` read cut there returned the state from before the reset
       (0x41). The interface note allowed no acknowledge until the core reset had ended. Found by bench run
       ``register_resets`` in 2 of 32 resets.
     - low
     - Interface note corrected (section Resets): in the first four ``clk_reg`` cycles of a core reset, an access
       that the core side had completed before it may still be acknowledged, with the read data from before the
       reset, and none after them. No design change, because under S4 the register side sees the core reset only
       through registers of its own clock. Such an acknowledge can rise in that window whatever the design does,
       and delaying it would only move the window.
     - bench run ``register_resets``: the port checker allows a ``reg_ack`` rise only in the first four ``clk_reg``
       edges of a core reset, and a read acknowledged there must return the state from before the reset

Clock trunk review
------------------

The clock structure was redesigned after run signoff-1, where one trunk buffer drove more than 200 um of trunk
wire and the big regions' subtrees were five levels deep. The new plan (specification, section Clock gating) was
read against the requirements alone before it was built, working insertion, skew and the ``clk_fab`` offset at SS
and FF, enable setup, shift mode, clock-pin slew, the gated share and the floorplan. Five findings came back.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan did not say that the gates run during a core reset. With every enable register reset to 0, a gated
       register gets at most one edge of a synchronous reset and keeps its power-up value.
     - high
     - No design change: each enable register already takes the core reset as a term (enable is reset or
       condition), so every gate runs through the reset. The specification now says so.
     - ``make reset-sim`` (no control output unknown after reset, from all-X); bench run ``resets``
   * - T2
     - ``clk_fab`` is padded to the mean of the whole ``clk_core`` tree, not to the crossing registers. Branch
       spread, pad steps and both trees' spreads add up to about 45 ps at SS, against 40.
     - medium
     - Padded to the ``clk_core`` mean with 20 ps steps as planned. The clock report measures the offset over every
       crossing register pair at SS and FF, and routing starts only when it passes there.
     - ``make clock-report``: ``clk_fab`` offset at crossings, per mode and corner
   * - T3
     - 150 um of M6 at double width adds 13.8 ps by Elmore with the pin load, not under 10 ps. ``gate_fetch``'s
       distribution legs reach 184 um to the read-out strip, about 54 ps of slew at the far end.
     - low
     - The specification gives the Elmore figure. Distribution buffers stand at the centre of up to four
       branches. In the tree of run cts-4 the longest leg from a region drive is 122 um (``gate_fetch``) and the
       trunk root's farthest load is 141 um away. The clock report prints each region's stages against the budget,
       and sign-off measures the clock-pin slew.
     - ``make clock-report`` stage tables; sign-off clock-pin slew
   * - T4
     - Modes and scan said the ``clk_reg`` and ``clk_core`` trees differ by about 200 ps, which contradicts the
       padding of ``clk_reg``; and 16 balanced chains cannot be split evenly across the domains.
     - low
     - The text now gives the padding and the chain split (12 ``clk_core``, 3 ``clk_fab``, 1 ``clk_reg`` chain,
       1,035, 945 and 91 registers). Chains stay within a domain, since a mixed chain would need lock-up latches.
     - ``make scan-sim``; shift-mode hold in sign-off timing
   * - T5
     - 0.55H falls inside a row, so a notch rounded to the row grid would be 44.9% of H.
     - low
     - Not taken: the blockage, the obstructions and the abstract's outline lie exactly at 0.6W and 0.55H, and the
       rows are cut back to the whole site and row below them, so the free notch is never smaller than planned.
     - floorplan check in CI; sign-off ``lock`` and outline

Clock revision after signoff-2
------------------------------

Run signoff-2 showed the double-width rule leaving part of the upper clock nets on M4 and M5, the tree stage's
wire estimate reading half the extracted resistance, ``clk_fab`` padded with delay cells against wire-heavy
partners, and an enable register on a long signal-layer wire. The revised plan (specification, section Clock
gating) was read against the requirements alone, working insertion, skew, the ``clk_fab`` offset and shift-mode
hold at SS and FF, and clock-pin slew, with assumed FF scaling of 0.55 for cells and 0.9 to 1.0 for wires.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With single-width wires the trunk stage (about 210 um) and the region distribution (about 360 um) come to
       about 99 and 91 ps against budgets of 70 and 60, so insertion is about 365 ps against 350.
     - high
     - Not fixed in this revision. Double width lost resistance to the M4 and M5 detours in signoff-2 (trunk net
       4.2 kohm against 3.2 kohm at single width). The tree stage now estimates the wires as extracted, and the
       stage tables show the overrun per region.
     - ``make clock-report`` insertion and stage tables, run signoff-3
   * - C2
     - The trunk's far pin and a 180 um distribution arm see 68 to 82 ps of slew at TT, over 60.
     - medium
     - No change. The limit that sign-off holds applies to register clock pins, which stand behind at least three
       more buffers, and the project's constraints set no clock-path slew limit of their own.
     - sign-off clock slew at TT, run signoff-3
   * - C3
     - ``clk_fab`` padded with delay cells to wire-heavy partners in ``gate_fetch`` matches at SS but is 48 to
       56 ps early at FF against 40.
     - high
     - ``clk_fab`` and ``clk_reg`` now start with a copy of the ``clk_core`` stages above the distribution buffer
       that serves most of their partners, the same cells beside the originals, so their wire follows
       ``clk_core``'s. Pads trim only the rest.
     - ``make clock-report`` ``clk_fab`` offset at SS and FF
   * - C4
     - A second ``scan_clk`` buffer for the fabric and register muxes makes them 23 to 28 ps later in shift mode
       than in functional mode; no pad count fits both modes, and ``clk_reg`` runs ahead of its partners at FF in
       shift mode.
     - medium
     - The three muxes now stand together beside the ``clk_core`` pin, and one ``scan_clk`` input buffer beside
       them drives all three, so every tree starts from the same net in shift mode. (In signoff-3 ``scan_clk`` fed
       the muxes with no buffer, which sign-off's port-buffer item fails.) ``clk_reg``'s padding target allows for its own pin's
       wire, measured in the tree stage.
     - shift-mode hold in sign-off timing; ``make clock-report`` shift mode
   * - C5
     - A register moved behind its own buffer from an upper net is 75 ps ahead of the other leaves.
     - high
     - Not taken: the new buffer is of the same cell as the net's other loads, which are leaf buffers, so the
       register sits at leaf level. The ungated region, enable registers included, reads 27 ps of skew at SS in
       the tree stage.
     - ``make clock-report`` skew per region


Clock revision for release 1.1
------------------------------

Release 1.0 missed the insertion limit (369.8 ps at SS). The revised tree (specification, section Clock gating, and
run record cts-7) copies the gates of the two regions that spanned the die, groups the trunk three roots to a
branch on direct paths, and gives the SRAM pairs and enable registers branches of their own. It was read against the
requirements and the specification, working the enable paths of the gate copies, the ``clk_fab`` pairs, the SRAM
read and write timing, clock-pin slew at TT and shift-mode insertion, on trial 20 and 21 databases with one corner
loaded at a time. Routed figures were predicted from the tree stage with the growth seen on four routed trees
(insertion +27.1 to +29.7 ps, ``clk_fab`` offset +10.9 to +18.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The copy of ``gate_fetch`` was given its half of the registers by location, which cut ``fetch_core`` in
       two: 273 of its registers and 909 of the 6,295 ``clk_fab`` pairs went to the copy, 30.7 ps later on average.
       The pairs then fell on both sides of ``clk_fab`` (-20.8 to +29.2 ps at the tree stage in trial 21), which
       predicts 40.1 to 48.0 ps routed against 40.
     - high
     - Registers that exchange data with ``clk_fab`` stay on the original gate. ``clk_fab`` is centred on the
       spread of the pair differences rather than on its partners' arrivals, with whole pads and then the size
       of its last copied stage. Trial 23: -16.3 to +24.2 ps at the tree stage.
     - ``make clock-report``, ``clk_fab`` offset at SS and FF, run signoff-8
   * - K2
     - The ``scan_clk`` input buffer adds 17 ps in shift mode, so shift mode passes only if the functional tree
       stage reads 303 ps or less. Trial 20 (307.3 ps, 350.3 ps shift on the global route) fails it; trial 21
       (299.6 ps) predicts 343.7 to 346.3 ps routed in shift mode.
     - medium
     - Trial 20 is not taken. The tree stage is held to 303 ps functional and 320 ps shift before a tree goes to
       routing. Feeding the muxes from the pin directly would win the 17 ps back, but sign-off's port-buffer item
       failed ``scan_clk`` meeting the muxes with no buffer in run signoff-3, so the buffer stays.
     - ``make clock-report`` shift mode at SS, run signoff-8
   * - K3
     - Enable registers joined the nearest ungated branch after they moved beside their gates, which left all six
       on one branch 26 to 72 um away, beyond the 40 um reach. That branch's leaves read 65.7 ps of clock slew at
       SS and 59.6 ps at TT, against 60.
     - low
     - Each enable register gets a branch buffer of its own beside it, fed from the nearest ungated distribution
       buffer and padded like any branch.
     - sign-off clock slew at TT; ``make clock-report`` skew of the ungated region, run signoff-8
   * - K4
     - A gate copy takes its enable from the one enable register and inverter beside the original gate, up to
       117 um away, so the copy's enable sees 295 to 320 ps of slew at SS. Every enable still meets setup (404.9 ps
       or more at the copies in trial 21) and hold at FF (197.5 ps or more), but the specification still said that
       each gate is one cell with its enable register beside it.
     - low
     - The specification's Clock gating section now names the two cells of ``gate_fetch`` and ``gate_xbar`` and
       says that a copy shares the enable register. The clock report lists enable slack for every gate cell.
     - ``make clock-report`` enable slack per gate cell, run signoff-8

Also read and found without fault: setup and hold into the SRAMs and from them into the read-out registers with
the channel branches (hold into the SRAMs at FF 4.5 to 7.4 ps before repair), clock-pin slew at TT on the new nets
(53 ps or less outside K3), skew (68 to 77 ps predicted routed), port-register skew (about 39 ps against 45.45),
scan chains within one clock domain, the gated-share count, and the test enable of each copy, which is on its
original gate's net.


Power revision for release 1.2
------------------------------

Release 1.2 gates each SRAM's clock with its bank-end enable (specification, sections Clock gating and Power; run
record power-1). The plan, the RTL and tree changes and the first trial's tree-stage database were read against the
requirements and the specification, working enable setup and hold of the new gates, the SRAM pins' setup and hold,
scan shift through the gates, insertion in both modes, the ``clk_fab`` offset, hold at FF, the gated share, the
locked workload and the power prediction, with one corner loaded at a time. Tree-stage figures below are
``scripts/clock_report.tcl`` on the tree database with parasitics estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Branch padding and the tree stage's insertion report measured the SRAM branches at the bank gates' clock
       pins, one gate delay before the SRAM pins, so each SRAM branch got 2 to 3 pads where release 1.1 had 1. The
       ICGx5 also drove the 25 fF pin in 41.3 ps against 24.3 ps for the BUFx12f it replaced. The SRAM pins arrived
       at 311.0 to 327.9 ps at SS, the latest sinks of the tree, and hold into the SRAMs before repair fell to
       -53.5 ps at FF (1,802 hold buffers on SRAM inputs against 699).
     - high
     - The tree stage walks through the bank gates to the SRAM pins, and the gate is an ICGx8DC (25 ps into the
       pin at SS).
     - ``make clock-report``, run signoff-10: SRAM pins 242.6 to 265.1 ps at SS, hold at FF +2.5 ps after the ECO
   * - P2
     - With the SRAM pins latest, shift-mode insertion at the tree stage read 344.2 ps (316.1 in release 1.1),
       which predicts about 358 ps routed against 350, and skew 70.5 ps predicts about 79 ps against 80.
     - high
     - P1's fix, and the west-edge free registers of P3 on branches of their own.
     - ``make clock-report``, run signoff-10: 325.9 ps in shift mode, 310.0 ps functional, skew 67.3 ps at SS
   * - P3
     - The ``clk_fab`` offset at FF read 41.2 ps at the tree stage against 40 (26.4 ps in release 1.1), on the pair
       from ``core_reset_n`` to the fabric's reset synchronizer. The new netlist moved the placement, and the
       ungated branch that held the two core reset registers at the west edge also held the register port's
       synchronizers 100 um away, so its buffer stood between them and their clock went east and back over about
       170 um of wire. A wire-heavy ``clk_core`` path against the cell-heavy ``clk_fab`` copy is later at FF than
       at SS, and ``clk_fab`` was set on SS arrivals alone.
     - high
     - A branch cluster of any size is split while a sink is more than 40 um from its centre, and a branch left
       without loads once the enable registers move is removed. The last copied ``clk_fab`` stage is sized on the
       worse of SS and FF, with FF read from the early arrivals scaled by the derates.
     - ``make clock-report``, run signoff-10: 21.9 ps at SS and at FF
   * - P4
     - The gate bench knew only the six regional gates, failed on each bank gate cell, and checked nothing of them.
       A bank gate with its enable stuck at 1 changes nothing at the ports.
     - high
     - The gate bench probes the eight bank gates: open at every read's SRAM edge, never open without
       ``gate_xbar``, closed when idle, 256 edges to each scrub, and closed at some edges where ``gate_xbar`` is
       open. Each check was seen to fail on a bad copy of the RTL.
     - gate bench (sign-off coverage and mutants), runs ci-10 and signoff-10
   * - P5
     - The clock report counted the bank gate as a second gate stage on the SRAM path (63.7 ps against a 25 ps
       budget) with no leaf.
     - low
     - The clock report and the specification's stage table count the bank gate as the SRAM's leaf.
     - ``make clock-report`` stage tables

Also read and found without fault: the bank gates' enable setup (645.6 ps or more at SS on the first trial's tree
database, 598.6 ps or more in release 1.2 after routing) and hold (55.5 ps or more at FF at the tree stage), setup
into and out of the SRAMs, scan shift (``scan_en`` opens every bank gate, as ``gate_xbar`` is opened in release
1.1), the gated share (85.8%, unchanged), the twelve runs of the design's bench
on the new RTL (the same figures as release 1.1), the scripts that walk clock gates, and the power prediction
(13.2 mW from the SRAMs' clock energy and chip-enable activity).

Spare cells for release 1.3
---------------------------

Release 1.3 adds spare cells for metal-only ECOs (specification, section Spare cells). The plan, the spare stage,
the changes to scan, the tree and the checks, and the first trial's databases (release 1.2's global placement with
the spare stage and scan applied, and the tree database of run signoff-12) were read against the requirements and
the specification. The reading worked the tie-off and structure, what repair and the ECO's tie repair do to spares,
the spare flops in the tree (cuts, branches, insertion, skew, the ``clk_fab`` offset, gated share), the spare flops
and scan, the reach of the groups, room for an ECO wire on the lower metals, and power.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The tree stage cut ``gate_fetch`` and ``gate_xbar`` in two by location with the spare flops among the sinks.
       Their 62 spare flops (0.7% of those sinks) moved both cuts to other local optima: ``gate_fetch.icg_readout``
       took 3,072 registers over the south strip against 1,735, 679 ``clk_fab`` partners stayed on ``gate_fetch``
       against 261, the trunk grew from 486.1 to 573.7 um, and setup before repair at SS fell from -25.8 to
       -69.0 ps (tree database of signoff-12).
     - medium
     - The cuts into halves and branches are made on the design's registers only, and each spare flop joins the
       part whose centre is nearest (``flow/cts.tcl``).
     - tree stage of run signoff-13, which made release 1.2's cuts again; ``make clock-report`` of signoff-13
   * - Q2
     - Both flops of a group took one region's clock, so a register could be far from any spare flop of its own
       clock: 1,209 registers beyond 25 um, up to 116.6 um in lane pair 0 and 92.0 um in ``gate_fetch``, while
       the stage checked only the reach of the groups at global placement.
     - medium
     - A group's two flops take the two regions with most registers within 20 um. The stage and the spare view
       report each region's reach (163 registers beyond 25 um on the first trial database), and the specification
       names the spread regions that keep far registers.
     - spare stage log and ``make spares-view`` of run signoff-13 (308 registers beyond 25 um on the final
       layout)
   * - Q3
     - The plan kept spare flops off the chains because a chain through them would have to be cut by any ECO that
       used one, which is not so: a stitched spare needs only its D moved. A spare taken into use off the chains is
       an unscanned register, against full scan.
     - low
     - The specification gives the reason that holds (no scan path and unchanged chains), and says that an ECO that
       uses a spare flop links it into a chain of its own domain in the same metal-only change.
     - specification, section Spare cells; integration note, section Spare cells
   * - Q4
     - The committed configuration held ``views/bojnurd_spares.csv`` equal to the built view, but no such view was
       committed, so the trial run could not pass ``rebuilt``.
     - medium
     - The views are committed from a trial build of the release commit's flow, and the release run is a second,
       clean ``make signoff``.
     - ``rebuilt`` in the sign-off of run spare-eco-1 on the views committed from signoff-13, and in the release
       run signoff-14
   * - Q5
     - The plan named ECO scripts and targets that were not committed, a README table that did not exist, and cell
       reasons that disagreed with the netlist (XNOR2 is more used than NOR2, AO21 more than OAI21). The metal-only
       route left out the split-end repair that the ECO's route needs against DRT-1231.
     - low
     - Scripts, targets and the split-end repair committed, the README table and the integration note added, the
       cell reasons corrected.
     - ``make spare-eco`` and ``make spare-eco-signoff`` (runs spare-eco-1 and spare-eco-2)

Also read and found without fault: every spare input on a tie of its own group with at most 16 pins, no spare output
connected, gates, ties and tie nets ``dont_touch`` and flops free; the ECO's tie repair left every spare tie as it
was; detailed placement moved spare cells by at most 1.63 um; sign-off's structure and equivalence checks on release
1.2's final netlist with two spare groups added; the gated share with spare flops (85.8% both ways at the tree stage);
spare flops at most 11.2 um from a register of their own clock; chain lengths unchanged; the reach of 16.7 um over
every register and logic cell, with two groups in every SRAM pin channel; pin-channel density 27% to 56% at global
placement, with 1.7% from the spares; routed occupancy of release 1.2 at the groups' places at most 25% on M2 and
59% on M4; the power of the spare flops and their clock, below 0.6 mW against 4.76 mW of margin; SLVT, halos, the
notch and the clock-pin keep-outs. Routing, the ECO stages and sign-off of the trial were not part of the reading;
they are run records signoff-13 and spare-eco-1, and for the release signoff-14 and spare-eco-2.

Read pause and reset-opened gates for release 1.4
-------------------------------------------------

Release 1.4 gives the banks to a waiting projection write or scrub for one cycle after four reads in a row, and
opens every regional gate from the first edge of a core reset (specification, sections Read pipeline and Clock
gating). The changed plan was read against the requirements alone, with cases worked cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The plan did not say when a job is done relative to a write held in a bank's hold register. With done at
       the crossbar's retirement, a held write waits behind up to four reads (40 cycles behind a wrap scrub), and a
       read of the region chosen three edges after retirement reaches the SRAM before it.
     - high
     - The plan states the rule that the crossbar keeps: done is raised only once every write of the job has left
       the hold registers.
     - the read flood at the end of bench run ``corner`` (every returned row against the reference model while three
       cores read in every cycle) and the other runs
   * - V2
     - The synchronized reset asserts asynchronously, so it now reaches each gate's enable pin at an instant
       unrelated to ``clk_core``, and a gate may pass a short pulse at the assertion.
     - medium
     - None in the design: every register with a synchronous reset sees its reset input change at that instant
       too, and each is reset at the following edges of the 50 ns reset. The release is synchronous and timed. The
       plan says so.
     - bench runs ``register_resets`` and ``fetch_resets``, which start from a random state with the resets falling
       before the first edge; reset simulation
   * - V3
     - "A read returns in seven cycles when a cycle went to a write while it waited" cannot be checked at the ports,
       and is false for a request transferred at the freed cycle's edge behind the same core's delayed request.
     - medium
     - The interface note gives the two port patterns in which seven cycles are allowed, and says that which runs
       of returns are followed by a freed cycle is not seen at the ports.
     - the core model's latency check in every bench run
   * - V4
     - The plan named no owner of the freed cycle, so "a write waits behind at most four reads" was false with a
       wrap scrub pending (eight rows, 40 cycles under reads in every cycle).
     - medium
     - A pending scrub goes before writes, and the interface note gives the wait of a scrub row and a write round.
     - the read flood at the end of bench run ``corner``
   * - V5
     - The specification scrubbed "before any port becomes ready", while the interface note serves register
       accesses during the scrub.
     - low
     - The specification says ``rd_req_ready`` and that register accesses are served during the scrub.
     - bench run ``register_resets``

Also read and found without fault: four cores reading in every cycle (one bank cycle in five), the gate enables of a
paused read, the scrub after reset and the first read after it, the enable budget for the reset path (about 690 ps
at SS, against an estimated 350 to 450 ps of path), scan shift and the gated share.
