Specification
=============

Bojnurd-MVP is the motion-vector projection synchronizer of a four-core, frame-parallel AV1 decoder for an 8K
television SoC. The cores decode different frames at once, so the temporal motion field of one core's frame is
built from saved motion fields that other cores are still writing. The block tracks each core's progress, projects
a 64x64 region of a consumer's frame as soon as every source region that can reach it is finished, keeps the result
in eight SRAM banks, and answers the consumer's reads of that region. It is one flat block in ASAP7, level and top
``bojnurd``, clocked at 1.1 GHz.

The ports, the entry formats, the register map and the behaviour at the ports are in the interface note. This
document gives the structure behind them, the clocking, the floorplan and the budgets.

Data flow
---------

A *job* is one target region ``T = (R, C)`` of one consumer core. It makes one pass per source, up to three, in AV1
projection order. A pass fetches the twelve beats of source regions ``C-1``, ``C`` and ``C+1`` in band ``R`` and
feeds their 192 saved entries to the lanes, eight per cycle, in AV1 order. Only these regions can reach ``T``,
because AV1 bounds a projected position to the source block's own 64-row band and to eight block columns either side
of its 64-column group.

- The scoreboard releases jobs per core in decode order and among cores round-robin.
- ``fetch_core`` turns a job into fetch requests, three beats per beat group and four groups per pass, and starts the
  next job's requests while the current one is still being fed. ``fetch_fab`` issues them on ``clk_fab`` and keeps
  the responses in a six-beat buffer.
- The scale table computes, for each row, the seven scales ``k = num * DIV[DIST[r]]`` of the pass's source,
  one per reference, with ``SUB`` folded in as a negated scale. Each lane then needs one 13 x 21 multiply per
  vector component instead of two multiplies and its own table.
- Each lane projects one entry per cycle: scale select by reference, product in carry-save form, exact rounding,
  block offset, bound check and region check, in four registers from the row bus to its output.
- fetch_core keeps a copy of each job's setup, taken when it takes the job, so a frame change never lends a job
  the next frame's bases or distances.
- The crossbar routes each kept result to bank ``tx mod 8`` at row ``ty mod 8`` of the job's slot. Lanes that hit
  one bank at different rows are served one per cycle, highest lane first, and a lower lane that hits the same
  position as a higher one in that cycle is dropped.
- Bank ``b`` holds column ``b`` of every region. The address is ``{core, slot, row}``: eight slots per core, eight
  rows per slot.
- ``readout`` checks each entry's generation tag and distance and formats the 256-bit return.

Results are written in AV1 order, so the last write to a position is the last in AV1 order and no order key is
stored. The crossbar keeps groups in order: a group with a bank conflict holds the groups behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``fetch_fab``
     - ``clk_fab``
     - request issue, six-beat response buffer, outstanding count, discard after a core reset
   * - ``fetch_core``
     - ``gate_fetch``
     - job setup copy, requests for the current and next job, row feed against credits, pass restart
   * - ``scale_table``
     - ``gate_fetch``
     - seven scales per row, shared by all lanes
   * - ``lane`` (eight)
     - ``gate_lane0`` to ``gate_lane3``
     - projection of one entry per cycle
   * - ``crossbar``
     - ``gate_xbar``
     - nine-group skid buffer, same-position drop, bank routing, in-order retirement, job done
   * - ``bank_ctrl`` (eight)
     - ``gate_xbar``
     - bank-end register, hold register, SRAM wrapper
   * - ``readout``
     - ``gate_fetch``
     - tag check, zeroing and the ``rd_rsp`` registers
   * - ``scoreboard``
     - free
     - progress, decode-order walk, release, slots and generations, scrub, read buffers and arbitration, enables
   * - ``config_regs``
     - ``gate_fetch``
     - next and active setup per core, core side of the register handshake
   * - ``reg_port``
     - ``clk_reg``
     - register port and its handshake

Sizes
-----

- A pass is 192 entries, so eight lanes take 24 cycles. Twelve beats arrive at one per ``clk_fab`` cycle, also 24
  ``clk_core`` cycles, so fetch and lanes are matched and the goal of 30 cycles per pass leaves 25% for stalls. Six
  lanes would need 32 cycles per pass, so eight is the fewest that meets the goal.
- Fetch traffic is 12 beats of 64 bytes per pass, 2.3 KB per region with three sources. At 7680x4320 and 60
  frames a second that is 8160 regions, about 1.1 GB/s, and about 35 million ``clk_core`` cycles of projection per
  second, 3% of the clock.
- The banks hold 8 x 256 entries: four cores, eight slots of 64 entries each.
- Sixteen outstanding requests cover a fabric round trip of 14 ``clk_fab`` cycles at the full fetch rate, with jobs of
  two or three sources.
- The crossbar's skid buffer holds nine groups, one per cycle of the credit round trip from the feed through the
  scale table, the lanes and the crossbar's input register and back.

Planned and measured size
-------------------------

The requirements set about 52,000 placed cells. The plan's first estimate was 8,000 um2 of standard cells beside
3,000 um2 of SRAM (Bojnurd-MVP architecture, section Floorplan), and the two agree at about 0.15 um2 a cell, near
the mean of the finished layout. The plan's register count is the flop table of its section Clock structure, about
8,800 registers. The finished layout of run signoff-1 has 92,036 placed cells in 13,650 um2, with 15,340
registers. The eight SRAMs take 2,920 um2, close to the plan.

We count the cells with ``scripts/size_breakdown.tcl`` on the final database and on the synthesized netlist, with
taps and fillers left out. A cell's unit is the first part of its name. Registers on a unit's output port carry the
name of the top-level wire, and are counted with the unit that drives it. Synthesis leaves most logic unnamed, so
an unnamed cell is counted with the unit of the nearest named cell that it feeds. The synthesized netlist still
holds 39,475 buffers that synthesis puts on every fanout and the floorplan removes, and they are counted in the
same way.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - registers
     - logic
     - placed cells
     - area (um2)
     - synthesized cells
   * - ``lane`` (eight)
     - 1,476
     - 17,777
     - 19,253
     - 2,707
     - 23,582
   * - ``crossbar``
     - 3,666
     - 7,591
     - 11,257
     - 2,089
     - 20,569
   * - ``bank_ctrl`` (eight)
     - 987
     - 4,450
     - 5,437
     - 885
     - 8,414
   * - ``scoreboard``
     - 1,683
     - 9,676
     - 11,359
     - 1,608
     - 15,847
   * - ``fetch_core``
     - 1,060
     - 6,859
     - 7,919
     - 1,091
     - 10,883
   * - ``fetch_fab``
     - 2,829
     - 5,740
     - 8,569
     - 1,534
     - 15,332
   * - ``scale_table``
     - 542
     - 2,937
     - 3,479
     - 531
     - 4,568
   * - ``readout``
     - 549
     - 326
     - 875
     - 230
     - 1,477
   * - ``config_regs``
     - 2,444
     - 6,920
     - 9,364
     - 1,633
     - 15,406
   * - ``reg_port``
     - 91
     - 191
     - 282
     - 51
     - 546
   * - clock muxes, gates and enable registers
     - 5
     - 9
     - 26
     - 5
     - 52
   * - reset and request synchronizers
     - 8
     - 5
     - 22
     - 4
     - 23
   * - logic that feeds no named cell
     -
     - 298
     - 298
     - 15
     - 298
   * - clock tree
     -
     -
     - 820
     - 145
     -
   * - hold buffers
     -
     -
     - 8,309
     - 606
     -
   * - repair buffers
     -
     -
     - 3,725
     - 443
     -
   * - port buffers
     -
     -
     - 1,042
     - 76
     -
   * - synthesis buffers and ties of no unit
     -
     -
     -
     -
     - 611
   * - total
     - 15,340
     - 62,779
     - 92,036
     - 13,650
     - 117,608

.. list-table:: Placed cells by class, run signoff-1
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - added by
   * - registers
     - 15,340
     - 5,592
     - synthesis, as scan flops from the floorplan on
   * - logic
     - 62,779
     - 6,786
     - synthesis
   * - clock tree
     - 832
     - 147
     - the six gates and three muxes of the RTL, the trunk, the tap and pad buffers, clock tree synthesis and its
       dummy loads, the SRAM clock buffers
   * - ties
     - 9
     - 0.4
     - the ECO
   * - hold buffers
     - 8,309
     - 606
     - the clock tree stage (7,255) and the ECO (1,054)
   * - repair buffers
     - 3,725
     - 443
     - slew, capacitance and setup repair from placement to the ECO
   * - port buffers
     - 1,042
     - 76
     - placement, at the ports
   * - total
     - 92,036
     - 13,650
     -

The excess is in the registers. The plan has 5.9 placed cells per register (52,000 for 8,800) and the layout has
6.0 (92,036 for 15,340), so the plan's own ratio at the measured register count gives about 90,600 cells. The
registers compare with the plan's flop table as follows.

.. list-table:: Registers against the plan
   :header-rows: 1

   * - group of the flop table
     - planned
     - measured
     - units
   * - lanes
     - 2,800
     - 2,018
     - ``lane`` 1,476 and ``scale_table`` 542
   * - crossbar with skid buffer
     - 1,900
     - 4,653
     - ``crossbar`` 3,666 and ``bank_ctrl`` 987
   * - fetch and read-out
     - 1,000
     - 1,609
     - ``fetch_core`` 1,060 and ``readout`` 549
   * - configuration
     - 2,000
     - 2,444
     - ``config_regs``
   * - free
     - 1,100
     - 1,696
     - ``scoreboard`` 1,683, enable and synchronizer registers 13
   * - not in the table
     -
     - 2,920
     - ``fetch_fab`` 2,829 (``clk_fab``) and ``reg_port`` 91 (``clk_reg``)
   * - total
     - about 8,800
     - 15,340
     -

- The flop table counts ``clk_core`` registers for the gated share, so it leaves out the six-beat response buffer
  of ``fetch_fab`` (2,784 of its registers) and the register port.
- The crossbar's nine-group skid buffer (section Sizes) holds 2,817 registers of entries alone, more than the
  plan's 1,900 for the whole group.
- ASAP7 has no register with an enable, so every held register also costs a multiplexer. The buffer units have
  about two logic cells per register (``fetch_fab`` 5,740 for 2,829, ``crossbar`` 7,591 for 3,666).
- The lanes and the shared scale table together come in under the plan.

Two further costs come from the flow. Every register but the six of the reset synchronizers is a scan flop, which
the floorplan puts in before it sizes the die, and the mean register grows from 0.29 to 0.36 um2, 1,118 um2 in all. The cells other than registers and
logic number 13,917 (15% of the count, 9% of the area), nearly all of them added by the physical flow, and most of
them are the 8,309 hold buffers. About 3,300 of the hold buffers lie only on scan connections, from one register's
QN to the next one's SI.

Eight lanes are the fewest that meet the goal of 30 cycles per pass (section Sizes), so ``LANES`` stays at 8. Six
lanes would save about 4,800 placed cells, two lanes' share.

Run signoff-2, with the rebuilt clock tree and the scan chains reordered by leaf buffer, placed 92,038 cells in
13,868 um2: 15,411 registers, 62,827 logic cells, 1,565 clock cells, 7,573 hold buffers (1,924 at the tree stage
against 7,255 in signoff-1, and 5,649 in the ECO against 1,054), 3,611 repair buffers, 1,042 port buffers and 9
ties. The planned size is therefore corrected to the measured figure: about 92,000 placed cells at eight lanes,
from about 15,400 registers, with the SRAMs as planned. The requirements' estimate of about 52,000 stays open with
the customer, since no function can be cut to reach it.

Job order and slots
-------------------

Cores decode in frame-raster superblock order across tile columns and count finished superblocks in that order.
With 128x128 superblocks the four regions of a superblock are projected top left, top right, bottom left, bottom
right, and a source region counts as finished only when its whole superblock is. The scoreboard walks each core's
regions in that order by incrementing region coordinates, so it needs no divider.

Each core has eight slots. A slot holds the region's raster index, its superblock number, a generation from 1 to 7,
and done and in-flight flags.

- At allocation the generation is incremented. On the wrap from 7 to 1 the slot's 64 entries are scrubbed (tag 0,
  distance 0) on all eight banks in eight cycles, and the job is handed to ``fetch_core`` only after that.
- A read returns an entry as valid only when its tag equals the slot's generation and its distance is not 0. Entries
  left from an earlier use of the slot therefore read as not valid without a scrub on every allocation.
- A slot is freed when its job is no longer in flight and the consumer has passed the region's superblock or
  changed frame. Freeing a slot while its job still runs would let the next region take the slot, be marked done
  by the old job and return its entries, or let the old job's late writes survive a generation wrap.
- After a ``clk_core`` reset all 256 entries of every bank are scrubbed before ``rd_req_ready`` rises. Register
  accesses are served during the scrub, and no job is released before it ends.

Read pipeline
-------------

Each core has a two-entry request buffer, and ``rd_req_ready`` is the registered "buffer not full". A read takes all
eight banks for one cycle and has priority over scrubs and projection writes. A projection write that meets a read
at the bank waits in the bank's hold register until a cycle without a bank operation, and the crossbar holds back its
next writes while a bank operation is scheduled. Reads in every cycle would hold writes and scrubs off for good, and
with them the job and every read of its region. After four reads in consecutive cycles, while the crossbar holds a
group or a held write, or a scrub is pending, the scoreboard therefore serves no read in the next cycle, and the write
or scrub takes the banks, a pending scrub before a write. The count restarts after every cycle without a read. The
crossbar raises a job's done only once every write of the job has left the hold registers, so a read scheduled on
the strength of done reaches the banks after the job's last write, however long a held write waited.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - clock
   * - 1
     - request captured in the core's buffer
     - free
   * - 2
     - slot look-up and round-robin arbitration registered as the bank operation, ``gate_xbar`` and ``gate_fetch``
       enables set from edge 1
     - free
   * - 3
     - bank-end address register
     - ``gate_xbar``
   * - 4
     - SRAM clocked
     - ``gate_xbar``
   * - 5
     - read-out data register, in the strip under the banks
     - ``gate_fetch``
   * - 6
     - tag check and format, ``rd_rsp`` registers beside the pins
     - ``gate_fetch``

The latency from an accepted request for a done region to ``rd_rsp_valid`` is therefore six cycles, whether or not
the gates were open, because capture and arbitration run on the free clock and open the gates two edges ahead. A
cycle given to a write or a scrub after four reads delays each read then waiting by one cycle, so a read that meets
no other core's read returns in six or seven cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk_core``
     - 909 ps
     - decoder PLL
     - everything but the two below, on a gated trunk
   * - ``clk_fab``
     - 1818 ps
     - the same PLL divided by two at the top, rising edges aligned with ``clk_core``
     - ``fetch_fab``
   * - ``clk_reg``
     - 10 ns
     - register host, asynchronous
     - ``reg_port``
   * - ``scan_clk``
     - 10 ns
     - tester
     - every tree in scan shift mode, through a clock mux at each root

``clk_fab`` and ``clk_core`` are timed together with no exception. The core side finds the phase of ``clk_fab`` by
sampling a toggle register of ``fetch_fab``. ``clk_reg`` crosses by a four-phase handshake: the request is
synchronized into ``clk_core``, address and data are captured while it is held, and the acknowledge is synchronized
back. Read data is captured into ``clk_reg`` registers when the synchronized acknowledge arrives, while the core side
holds it.

Clock gating
------------

``clk_core`` runs from the west pin through a trunk of repeated stages to the regional gates, and from each gate
through a distribution of matched stages to subtrees of about one lane pair's size. Every sink is the same number of
stages from the pin, and every long wire is above the leaves, on M6 and M7.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - placed
   * - input and mux
     - port buffer, ``core_clock_mux``
     - at the pin
   * - trunk root
     - one BUFx24
     - beside the mux
   * - trunk branch
     - three BUFx24, each driving three region roots
     - on the direct path from the mux to its roots
   * - region root
     - the gate (ICGx5) or its copy, or a BUFx12f for the ungated tree
     - at the centre of its region, enable register and inverter beside the gate
   * - region drive
     - one BUFx24
     - beside the region root, placed again there after legalization
   * - distribution
     - one BUFx16f for up to six branches
     - at the centre of its branches
   * - branch
     - one BUFx12f for about 225 sinks, or for one facing SRAM pair
     - at the centre of its sinks, none more than 40 um away
   * - subtree and leaf
     - built by the tree tool, clusters of at most 24 sinks and 20 um
     - over the branch's sinks
   * - SRAM leaf
     - the bank's clock gate (ICGx8DC)
     - beside the SRAM's clock pin

A region is the registers behind one gate cell, or the ungated registers. ``gate_fetch`` and ``gate_xbar`` each
span two areas (the fetch strip and the read-out band, the crossbar and the east bank controls), so each has two
gate cells: the gate, beside its enable register in the area nearer the mux, and a copy on the same enable and test
enable nets at the centre of the other area. Their registers are cut between them by location (``gate_fetch``
2,678 and 1,746, ``gate_xbar`` 3,427 and 990 in release 1.1; 2,689 and 1,735, and 2,423 and 1,986 in release
1.2, whose placement moved with the new netlist). A region is then cut by location into branches of
about 225 sinks, so that every region gets subtrees of the same shallow depth. A cluster of any size is cut again
while one of its sinks is more than 40 um from its centre. Before release 1.2 clusters under 40 sinks were kept
whole, and one ungated branch held the core reset registers at the west edge and the register port's synchronizers
100 um away, with its buffer between them. The tree tool gave branches of more
than about 400 sinks a second subtree level. The wires above the leaves are single width on M6 and M7. In run signoff-2, extraction gave
them 15.0 to 15.7 ohm and 0.118 to 0.125 fF per um with their vias at SS, and the tree stage estimates them so:
150 um of it is 2.3 kohm and 18 fF, which adds about 26 ps by Elmore with a 2 fF pin load, so the trunk root and three
trunk branches reach every region root in two stages. The nine roots are grouped three to a trunk branch, so that
the branches carry equal loads. Of all such groupings, the tree stage keeps the one with the shortest longest path
from the mux through the trunk branch and the root to the region's farthest distribution buffer, and of equals the
one with the least trunk wire. Each trunk branch stands where no path through it is longer than the direct
Manhattan path from the mux to its roots: as far east as its westmost root, and between the mux's height and each
root's. A trunk branch at the centre of its roots had sent the read-out band's clock east past its gate and back. A gate drives long wires slowly, so it stands at the centre of
its region and a BUFx24 beside it drives the distribution wires. Clock cells are SLVT.

The three clock muxes stand together beside the ``clk_core`` pin. The ``scan_clk`` pin lies between the ``clk_core``
and ``clk_fab`` pins, and one input buffer beside the muxes drives all three, just as one input buffer drives
``clk_core``'s mux. In shift mode every tree then starts from the same short net, as ``clk_core``'s does in
functional mode. The ``clk_reg`` pin at the north end reaches its mux over about
100 um of wire, which only delays an asynchronous clock. ``clk_fab`` and ``clk_reg`` then pass through a copy of the
``clk_core`` stages above the distribution buffer that serves most of their partner registers: the same cells,
placed beside the originals, with the gate copied as a BUFx12f. Their wire follows ``clk_core``'s, so the match holds
at FF, where delay cells alone would shrink more than ``clk_core``'s wire-heavy path.

The plan put these wires at double width and spacing. In run signoff-2 the router kept about a quarter of the nets
that carried that rule on M4 and M5 at single width (the rule named M6 and M7 only): the trunk net came out at
4.2 kohm, against 3.2 kohm for the same net routed again at single width within M6 and M7, and ``clk_core``'s
insertion at 399 ps against 366.5 ps. The tree stage had estimated those nets at half the resistance, so padding
and the ``clk_fab`` and ``clk_reg`` roots were set on arrivals 25 to 40 ps early. The rule was therefore dropped, and
the estimate follows the extraction.

A register that the tree tool hangs alone on an upper net of its subtree (an enable register beside its gate, far
from the ungated registers) gets a buffer of its own beside it, of the same cell as that net's other loads, so that
the net stays on the clock layers and no clock pin sees a long signal-layer wire. The tree tool also keeps its
buffers out of the SRAMs' halos, so the leaf buffers of the port registers in a pin channel stand at the channel's
mouth, up to 41 um from their registers. Every leaf buffer more than 10 um from the centre of its registers is moved
there, and the long wire is left to the net above it, on the clock layers. A few registers that the tool clusters
with others more than 25 um away get a buffer of their own beside them, of the leaf buffer's cell, on the leaf
buffer's input net.

The insertion budget at SS is per stage, each with the wire it drives. The measured column is the latest
``clk_core`` path of the finished layout of run signoff-8 (``make clock-report``, functional mode, SS with the 5%
derate), a read-out register under ``gate_fetch.icg_readout``. The trunk carries the overrun, with 34.1 ps of wire
from the west pin to the read-out band's gate, and the register's branch got a second subtree level.

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ps)
     - measured, signoff-8 (ps)
   * - input and mux
     - 35
     - 26.3
   * - trunk root and trunk branch
     - 70
     - 97.9
   * - gate or ungated root
     - 25
     - 23.6
   * - region drive and distribution
     - 60
     - 66.2
   * - branch
     - 20
     - 20.9
   * - pad
     - none
     - 0
   * - subtree
     - 60
     - 46.9
   * - leaf buffer and wire
     - 35
     - 32.0
   * - total
     - 305, against the limit of 350
     - 313.9

After the tree is built, each branch whose mean arrival is early gets delay buffers at its input until it is within
half a buffer (about 10 ps) of the latest branch. The pads are cells like the stages they stand in for, so the match
holds at FF, where a wire-heavy path would not scale with the cells. ``clk_fab`` is then set against every pair of a
``clk_fab`` register and a ``clk_core`` register joined by a data path, as the offset limit reads. Its root gets as
many whole pad buffers as fit under the shift that centres the spread of the pairs' differences, and the last copied
stage is sized for the rest, since a pad (about 25 ps at SS) is more than half that spread. The size is chosen on
the worse of SS and FF, with FF read from the early arrivals scaled by the derates, because a pair whose
``clk_core`` path is mostly wire is further out at FF. The ``clk_core`` registers
of these pairs sit in ``fetch_core`` and stay on the original ``gate_fetch`` cell when its region is cut. ``clk_reg``
is padded until the middle of its arrivals meets the middle of its partners'. ``clk_reg`` is asynchronous in
functional mode, but in shift mode ``scan_clk`` drives all three trees, and a ``clk_reg`` tree ahead of its handshake
partners fails hold on the paths between them.

Regional gates:

.. list-table::
   :header-rows: 1

   * - gate
     - serves
     - enable
   * - ``gate_lane0`` to ``gate_lane3``
     - one lane pair each
     - a job released and not done
   * - ``gate_xbar`` (cells ``gate_xbar.icg`` and ``gate_xbar.icg_banks``)
     - crossbar, bank control, and the SRAM clocks through the bank gates
     - a job in flight, a bank operation pending or in flight, or the scrub after reset
   * - ``gate_fetch`` (cells ``gate_fetch.icg`` and ``gate_fetch.icg_readout``)
     - ``fetch_core``, ``readout``, ``config_regs``
     - a job in flight, a read buffered or in the pipeline, a register access or a setup activation pending
   * - none
     - scoreboard, request capture, enable registers, synchronizers
     -

Each enable is a register placed beside its gate and clocked as a leaf of the ungated tree, on a branch of its own.
Its input is computed in the previous cycle from registered state and ORed with the core reset. The register powers
up at random and takes the reset only at the first edge, so the synchronized core reset also opens the gate directly:
one cell beside the gate drives its enable pin from the register and the reset. Every gate therefore runs from the
first edge of a core reset, and each gated register sees every edge of its synchronous reset. The reset asserts
asynchronously, so at the assertion a gate may pass a short clock pulse. Every register behind it is then reset at
the following edges, as every register with a synchronous reset is, whose reset input changes at that instant too.
The release is synchronous and is timed to each enable pin like the register. The register's only load
is that cell, which for ``gate_fetch`` and ``gate_xbar`` also drives the enable pin of the gate's copy at the centre of
the other area, up to about 120 um away. The gate's clock pin is ahead of the leaves by the
stages below it, so the enable path gets a full period less that difference, about 700 ps at SS (the copies' enables
kept 501.4 ps or more in run signoff-8). A gated unit that takes work from a free one qualifies its acceptance with
its own enable register, because its clock ticks only at the edge after that register is set.

Below ``gate_xbar`` each bank has a gate of its own on its SRAM's clock (``banks[0]`` to ``banks[7]``, cell
``control.memory_gate.icg``). Its enable is the bank-end enable register, the one that drives the SRAM's chip
enable, so the SRAM is clocked at exactly the edges where it is enabled: a read or a scrub (all eight banks) and a
projection write (one bank). The SRAM model charges its clock pin at every edge whatever the chip enable, and in the
workload an SRAM is enabled at 16% of the edges while ``gate_xbar`` is open at 71% (run record power-1). The enable
register is a leaf of ``gate_xbar`` in the bank's pin channel, and the gate's clock pin is ahead of the leaves by
the gate alone, so the enable path gets most of a period. Test enable is ``scan_en``, as for the regional gates.
No register is behind a bank gate, so the gated share is unchanged. After a core reset each bank gate gives the
scrub 256 edges, the last of them the first edge at which ``rd_req_ready`` is high. A read taken at that edge reaches
the SRAMs three edges later, after the scrub.

SRAM clocks are left out when the tree is built, so that the tool does not build a separate macro tree for
them. Each facing pair of SRAMs then gets a branch of its own: a BUFx12f in the pair's pin channel, fed from the
nearest ``gate_xbar`` distribution buffer, and each bank's gate beside the SRAM's clock pin, in the place of the
BUFx12f that drove the pin in release 1.1. The gate is an ICGx8DC, which drives the 25 fF pin in 25 ps at SS, as the
BUFx12f did; an ICGx5 took 39 ps. Branch padding treats the pair's branch as any other, measured at the SRAM pins
through the gates. An SRAM buffer on a register branch loaded that branch's net and made its registers the latest
of the region.

An enable register stands beside its gate, where no other ungated register is near. Each therefore gets a branch
buffer of its own beside it, fed from the nearest ungated distribution buffer, and branch padding brings it level
with the other branches. In a shared ungated branch its leaf wire ran 26 to 72 um.

Resets
------

``rst_core_n``, ``rst_fab_n`` and ``rst_reg_n`` assert asynchronously and release through a ``reset_sync`` in their
own clock. Every other register resets synchronously, because no ASAP7 scan flop has an asynchronous reset. Reset
synchronizer registers are not on scan chains.

A ready or acknowledge output is forced low at once by its own domain's reset. A reset of another domain reaches it
only through registers of its own clock. Forcing it asynchronously from another domain would change it between that
clock's edges while a handshake is live, so the fabric or the register host could take a beat or an acknowledge that
the block does not count. The minimum reset lengths in the interface note include the four cycles that these
registers need.

Responses carry no tag and return in request order. ``fetch_fab`` therefore counts outstanding requests, and only
``rst_fab_n`` clears the count. After a core reset it empties its buffer and discards as many responses as were
owed before it passes any on. Without that, the beats of the old job would be taken as the first beats of the new
one and every later region would be projected from the wrong vectors.

Modes and scan
--------------

Functional mode has ``test_mode`` and ``scan_en`` at 0. Scan shift mode has both at 1, every tree driven from
``scan_clk`` and every clock gate open through its test enable. Every register except the reset synchronizers' is a
scan flop. Sixteen chains never mix clock domains, since a mixed chain would need a lock-up latch at each change of
tree: 12 ``clk_core`` chains of about 1,035 registers, 3 ``clk_fab`` chains of about 945 and one ``clk_reg`` chain of 91.
They are stitched by placement after global placement, then reordered once the clock tree is built, so that each
chain links registers under one leaf buffer wherever it can. A scan path between leaves needs hold buffers, and in
run signoff-1 most of the 7,255 hold buffers of the tree stage sat on such paths. No chain ends on a synchronizer's
first stage. The spare flops are scan flops that stay off the chains until an ECO uses one (section Spare cells).

Floorplan
---------

The outline is an L: a 4:3 box, ``W`` by ``H``, whose north-east corner (``x > 0.6W``, ``y > 0.55H``) is left for
the decoder's loop-filter buffer. The notch holds no cell, pin, signal wire or grid, and the hand-off LEF describes
the block as the L. The outline was sized at the RTL freeze for 52% utilization of the L by the synthesized cells and
the SRAMs, and is now fixed at 219.456 x 164.7 um, so that a change of synthesis cannot move it.

- West edge: the fetch channel, grouped by the lane pair that takes each entry and placed level with it, and the
  clocks. ``clk_core`` enters at about 35% of the height, so the trunk reaches the north end of the west arm and the
  east end of the south arm over similar lengths. ``fetch_fab`` and ``fetch_core`` form a strip along the edge.
- West arm: the lane pairs, stacked north to south between the fetch strip and the inner corner. ``reg_port`` and its
  pins on the arm's north edge, ``config_regs`` near the hub.
- Inner corner: the crossbar, on the way from every lane pair to the banks.
- South arm: the eight SRAMs in one row under the notch's south edge, from about ``0.4W`` to the east end, in four
  facing pairs (one of each pair mirrored) that share a pin channel. A channel holds only its two ``bank_ctrl`` port
  registers, muxes and hold registers.
- South strip below the banks: ``readout`` and the ``rd_rsp`` registers, with the ``rd_`` pins under them. The
  scoreboard west of the banks, with the ``prog_`` pins below it. The placer, which is not fenced, puts most of the
  scoreboard under the east half of the banks and ``config_regs`` in the south-west of the strip (run signoff-1).

Signals use M1 to M7. M8 and M9 carry the grid.

The finished layout (run signoff-1) has a die of 219.5 x 164.7 um, 92,036 placed cells and 57.4% utilization of
the L, from 54.8% after placement. The SRAM pairs stand back to back from 0.49W to the east end. A gap narrower than the M9 strap pitch plus the
halos between two pairs left the power grid without a strap over it, so the floorplan closes such gaps rather than
starting the row at 0.4W.

Spare cells
-----------

The layout carries spare cells from its last placement, so that a functional fix after tape-out can be made in the
metal layers alone. ``flow/spares.tcl`` places them in groups after global placement and before scan stitching,
and the stage saves its own database (``make spares``). It finds the core, the rows, the SRAMs' halos, the notch and
the clock pins in the database, and the clock regions from the registers' clock nets.

Each group holds the cells below. All are LVT, the flavour of most of the design, and all but the tie cell are
cells that the design already uses.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - reason
   * - INVx1
     - 4
     - polarity fixes, the select complement of a spare mux, and an inverter pair as a buffer
   * - NAND2x1
     - 3
     - a missing term or qualifier in one stage
   * - NOR2x1
     - 3
     - a missing term in one stage, the design's most used two-input gate after XNOR2
   * - AOI21x1
     - 1
     - an AND-OR term in one stage
   * - OAI21x1
     - 2
     - an OR-AND term in one stage, the design's most used inverting complex gate
   * - AO22x1
     - 2
     - a 2:1 mux with a spare inverter on the select. The library has no mux cell, and synthesis maps the design's
       selects to AO22.
   * - XOR2x2
     - 1
     - the lanes' scaling and offset arithmetic
   * - XNOR2x2
     - 2
     - the scoreboard's frame and progress compares and the lanes' bound checks
   * - BUFx12f
     - 1
     - a strong buffer for a long or heavily loaded net, the size that repair uses on such nets
   * - SDFHx1
     - 2
     - the design's register cell, for a missing pipeline stage or state bit
   * - TIELOx1
     - 4
     - three ties for the gates' 40 inputs (at most 16 pins on a tie) and one for the flops

The design ties its own constants with TIEHIx1. The spares are tied low instead, so that a spare flop already has
its scan enable at the functional value and an ECO that takes it into use moves only its D pin. A group is 25 cells
on 11 um of row, laid out in four rows of about 3.2 um, so that it fits in an SRAM pin channel.

Placement
~~~~~~~~~

The groups stand at the centres of a grid of about 25 um squares over the core's box (9 by 7 squares of 24.1 by
23.2 um). A square without rows lies in the notch and gets no group. A group needs rows under the whole of it and no
hard blockage over any of it, so no group stands in the notch or in an SRAM's halo. A point on an SRAM, its halo or
within 10 um of a clock pin moves to the nearest free spot, which in the SRAM row is mostly the pin channel, and a
moved point within half a pitch of another group is dropped. The stage stops when a point has no free spot within
25 um. The surroundings of the clock pins are kept for the clock muxes and the trunk root. The rest of the tree is
placed by the tree stage after the spares, at the points that it computes, and legalization moves the cells in the
way, spares among them.

The stage measures the largest distance from a register or logic cell to the centre of its nearest group and stops
above 25 um. In release 1.4 (run signoff-16) it was 16.7 um at global placement and 16.8 um on the finished layout, with 54
groups and 1,350 cells, 1.52% of the 88,908 placed cells (release 1.3, run signoff-14: 16.7 and 16.8 um, 1.51% of
89,390).

Ties, repair and clocks
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate or flop is on a tie net of its own group, and no spare output is connected. Gates, ties
and tie nets are ``dont_touch``, so that repair neither resizes nor removes them, and the ECO's tie repair, which
gives each of the design's constants a tie of its own, passes over them. Spare flops are left free, because the tree
builder stops on a ``dont_touch`` register. They have no timing path, so nothing repairs them.

A spare flop is clocked by the clock of a region where it stands. A group's two flops take the clock nets of the two
regions with most registers within 20 um of the group, or both the one region there: a regional gate's output, the
ungated root, or the ``clk_fab`` or ``clk_reg`` root. A group with no register that near takes the net of most of
its 16 nearest registers. With one region for both flops, 1,209 registers had no spare flop of their own clock
within 25 um on the first trial database, and 163 with two. The regions whose registers are spread over the die
(the ungated tree's input registers along the ports, ``clk_reg``'s register port on the north edge and a few lane
registers beside the crossbar) keep such registers. The stage and the spare view report the reach for each region.

The tree stage builds every region's tree from the loads of its net, so spare flops are sinks like any other, and
insertion, skew and the ``clk_fab`` offset are measured with them. The tree's cuts are made on the design's own
registers: ``gate_fetch`` and ``gate_xbar`` are cut in two, and every region into branches, without the spare flops,
and each spare flop then joins the part whose centre is nearest. With the spare flops in the cut, the 62 of
``gate_fetch`` and ``gate_xbar`` moved both cuts to other local optima on the first trial, which put 3,072
registers under ``gate_fetch.icg_readout`` across the south strip, against 1,735, and took the setup before repair
at SS from -25.8 to -69.0 ps. An ECO that uses a spare flop leaves the tree as it is. The gated share is reported
with and without the spare flops.

Spare flops are not on the scan chains. D, SI and SE are tied low, so they hold 0 in both modes and add no scan
path, and the 16 chains keep their lengths. A spare flop taken into use is a register that is not scanned, which
full scan does not allow, so the same metal-only ECO links it into a chain of its own clock domain: SE onto
``scan_en``, SI from a neighbouring chain register's QN, and its own QN to that register's old load. The chain then
grows by one register and the tester's patterns change with it, as they do for any register that an ECO adds. A
spare flop stitched in from the start would need only its D moved, but the chains would then hold registers that
the design does not use.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO starts from the signed-off final database and changes connections only. The edits are a committed
Tcl file of ``spare_insert`` (two spare inverters between a net's driver and all of its loads) and ``spare_connect``
(a spare's pin onto a net) commands, which take each spare they use off its tie. ``flow/metal_eco.tcl`` applies them
between ``global_route -start_incremental`` and ``-end_incremental`` and takes up the wires of every net whose pins
changed, tie nets included. ``flow/metal_eco_route.tcl`` then routes in a session of its own, with the ECO route's
repairs against DRT-1231, and writes the final database, DEF and netlist. There is no placement step and no cell is
added, so every cell, fill included, stays where it was. The GDS is streamed from the new DEF, and
``scripts/gds_layer_diff.py`` lists the GDS layers that differ from the start's. Only wires and vias on M1 to M7 may
change. ``make spare-eco`` runs the flow on the final database with the edits in ``eco/spare_trial.tcl`` (or
``ECO_EDITS``), and ``make spare-eco-signoff`` judges the result with its own sign-off configuration, which holds the
base layers, the pins, their order, the outline, the clock tree and the grid's layers M8 and M9 to the start
database. The trials of this flow are run records spare-eco-1, on the layout of the release 1.3 trial, and
spare-eco-2, on release 1.3.

Port drivers and loads
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - load (fF)
     - reason
   * - ``fab_*``
     - BUFx4 (LVT)
     - 4
     - the fabric's port registers sit beside the west edge behind a x4 buffer
   * - ``prog_*``, ``rd_*``
     - BUFx4 (LVT)
     - 6
     - the cores' candidate pipelines register both directions at the south edge, across the top
   * - ``reg_*``
     - BUFx2 (LVT)
     - 3
     - the register host is slow logic with small drivers
   * - resets, ``test_mode``, ``scan_en``, ``scan_in``
     - BUFx4 (LVT)
     - 4 on ``scan_out``
     - the top's reset and test logic
   * - clocks
     - BUFx8 (LVT)
     -
     - the last buffers of the top's clock tree

Inside the block each switching port meets a buffer of its own beside its pin, so that the top sees one known
cell on every pin. ``scan_en`` and ``test_mode`` are constant in both modes, but switch on the tester, so their nets
are buffered for slew like any other.

Power grid
----------

Followpin rails run on M1 and M2. Vertical M9 straps, a VDD and a VSS strap every 8 um, are the block's supply pins,
and every rail takes a via stack from each M9 strap of its net that crosses it. The SRAMs' M4 pins take a stack from
every M9 strap over them. Horizontal M8 straps, a pair every 10.8 um, lie halfway between two rails and only tie the
M9 straps of their net together. No strap may cover a rail, because that rail then gets no stack from M9. In run
signoff-1 such rails were fed at one point each and dropped 24%. M3 to M7 carry no straps.

Sign-off takes the M9 pins as ideal sources and judges the drop at the power check's corner (TT, 0.70 V), so the
budget is 21 mV per rail from the pins to the cells. The workload drew 69.95 mW in run signoff-1, 99.9 mA per rail,
of which the eight SRAMs take 48.5 mA (their Liberty power plus the 2 mW each that sign-off adds for IR) and the
cells 51.4 mA. The SRAM's power rests on its typical-only model, so the figures below are estimates.

We use sign-off's resistances, which are the ASAP7 platform's layer RC table at each layer's minimum width. That
table leaves out M8 and M9, for which sign-off takes 0.401 ohm per square, above the 0.34 and 0.36 of the platform's
OpenRCX extraction rules.

.. list-table::
   :header-rows: 1

   * - element
     - resistance
   * - M1 and M2 rails, 0.018 um
     - 70.4 and 46.2 ohm/um, 27.9 ohm/um together
   * - M4 SRAM pin, 0.096 um
     - 5.1 ohm/um
   * - M9 strap, 0.48 um
     - 0.84 ohm/um
   * - one cut of V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2 and 6.3 ohm
   * - rail stack, M2 to M9
     - 29.0 ohm
   * - SRAM pin stack, M4 to M9
     - 20.4 ohm

A stack has 1 x 4 cuts at 0.114 um pitch on every via layer but V5, where the kit's via rule for M5 to M6 allows
one cut (11.8 of the 29.0 ohm). All connections to M9 use that cut pitch, which keeps the deck's via spacing.

The SRAMs set the strap pitch. An SRAM is 8.93 um wide and needs a strap of each net, so the pitch is at most
8.45 um, and we take 8 um. The worst cases at that pitch are:

.. list-table::
   :header-rows: 1

   * - case
     - current
     - drop (mV)
   * - hottest 8 um of rail, in the rows just under the banks (rail ``I r p / 8``, then stack)
     - 79 uA
     - 2.2 + 2.3
   * - rail in an SRAM pin channel, 7.9 um long with one stack of each net, all current at the end 6.2 um away
     - 62 uA
     - at most 10.7 + 1.8
   * - SRAM pin stack with 56 pins of a net under one strap, then the M4 pin up to 7.7 um from it
     - 108 uA a pin
     - 2.2 + 2.1

The worst is 12.5 mV, 60% of the budget. Two cuts in place of four would raise a stack to 46 ohm and that case to
13.6 mV, and free about half of the tracks that the stacks take. We keep four while routing has room.

We built this grid on the routed database of run signoff-1 in place of its own and ran sign-off's IR check on it:

.. list-table::
   :header-rows: 1

   * - rail
     - run signoff-1
     - new grid
   * - VDD
     - 24.18%, 169 mV, on a rail under an M8 strap
     - 0.98%, 6.85 mV, at a clock buffer in the pin channel of banks 0 and 1
   * - VSS
     - 24.19%, 169 mV, on a rail under an M8 strap
     - 0.64%, 4.49 mV, in the same channel
   * - the twenty rails that lay under M8 straps
     - up to 169 mV
     - at most 2.3 mV

The stacks cost signal tracks and the straps none. A stack's landing pads are 0.37 to 0.40 um wide and repeat every
0.54 um along its strap, so no long wire can use the vertical tracks under a strap: about 11 on M3, 8 on M5 and 7 on
M7, a tenth of each layer. M4 and M6 lose 0.4 um of one track at each stack. Run signoff-1 routed with these stacks
on every rail but the twenty under its M8 straps, so the new grid adds 445 stacks, 3.9% more.

The M8 straps are 0.12 um wide. The landing pads of two neighbouring rails leave 0.23 um between them, so with
0.04 um spacing each side a strap there is at most 0.15 um wide. The M8 straps carry current only where the top
feeds the pins unevenly, and they leave out the band of the SRAM row, where the pin stacks are in the way.

The M9 strap is 0.48 um wide, which holds four cuts and stays under the 0.5 um width above which M9 needs 0.5 um
spacing. Its own drop is the top's share, so the top must feed every pin along its length. A strap over an SRAM
carries that SRAM's 6.1 mA over 42 um. To keep the drop along a pin under 7 mV (1%), the top feeds it at least every
20 um over the SRAM row and every 40 um elsewhere.

Power
-----

Power is sign-off's figure for the design's workload run on the final netlist, with extracted parasitics at TT and
the period of 909 ps. The SRAM has one typical model, so every figure here is an estimate. The limits add 2 mW to
each SRAM for the IR check, and sign-off's total carries those 16.0 mW too. The groups below come from sign-off's
power of each instance (``make power-breakdown``), release 1.1 from run signoff-9 and release 1.2 from run signoff-11
(whose database is byte for byte that of run signoff-10).

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - share
     - release 1.2 (mW)
     - share
   * - SRAMs, their model
     - 17.97
     - 23.4%
     - 4.79
     - 7.5%
   * - SRAMs, added by the limits
     - 16.00
     - 20.8%
     - 16.00
     - 24.9%
   * - clock tree cells
     - 15.23
     - 19.8%
     - 15.88
     - 24.7%
   * - registers
     - 16.80
     - 21.9%
     - 16.77
     - 26.1%
   * - logic
     - 7.53
     - 9.8%
     - 7.50
     - 11.7%
   * - repair, hold and port buffers
     - 3.24
     - 4.2%
     - 3.29
     - 5.1%
   * - total (``power_mw``)
     - 76.76
     - 100%
     - 64.24
     - 100%

In release 1.1 each SRAM's clock ran whenever ``gate_xbar`` was open, 71% of the workload's cycles, and its model
charges every edge. Release 1.2 gates each SRAM's clock by its chip enable (section Clock gating). The regional gates
are open for 70% to 73% of the workload, since it keeps every region busy from the first job to the last, so the
registers below them are clocked in most cycles whether they load or not. The largest such groups are the skid
buffer (2,817 registers, output changing at 3% of edges), the next and active setup (2,444, almost never changing)
and ``fetch_fabric``'s response buffer on the ungated ``clk_fab`` (2,784, 5%).

RTL freeze
----------

The RTL is frozen at commit 5fda4f3. From there on an RTL change needs a reason from a report, a review or a
failing test, and the record of the run that shows it. Changes since then:

.. list-table::
   :header-rows: 1

   * - release
     - files
     - change
     - report that it answers
   * - 1.2
     - ``bank_ctrl.sv``, ``bojnurd.sv``, ``clock_gate.sv``
     - a clock gate per bank on the SRAM's clock, enabled by the bank-end enable register, test enable
       ``scan_en``
     - sign-off's power of run signoff-9: the SRAMs' model draws 17.97 mW with the clock running at 71% of the
       cycles and the chip enable at 16% (run record power-1)

Verification
------------

The testbench is written from the interface note against a transaction-level reference model in SystemVerilog. Two
Murphi models check the synchronization protocol and the job pipeline against the slot table (see the document
Protocol models).
