Protocol models
===============

The scoreboard's synchronization protocol and the job pipeline that reads and writes its slot table are
checked with two Murphi models, ``model/protocol.m`` and ``model/pipeline.m``. ``make model`` generates a
verifier for each with Rumur, compiles it with ``-O2 -mcx16``, runs it on two threads under a five-minute
limit and fails unless the whole state space was explored without error. It is not part of CI.

Each model has one switch per rule below. With every switch at 1 the model is the design as specified.
Setting one switch to 0 restores the earlier rule, and the verifier then reports the counterexample listed
under Findings.

Message model
-------------

``protocol.m`` has two cores, each with two slots, frames of two regions in one band, one source per frame
(the previous frame, decoded by the other core), generations 1 to 2, two fetch requests outstanding and a
current and a next job. Core 0 decodes frames 0 and 2 and core 1 decodes frame 1, so each core is in turn
producer and consumer, core 0 changes frame, and slot 0 of core 0 reaches the generation wrap. A region has
two entries, and the entries a job writes are a fixed function of frame and region, so that some jobs write
every entry, some half and some none.

The cores decode superblocks, may skip the read of a region (an intra superblock needs no projected
vectors), write saved motion fields to memory and report progress. The host writes each frame's setup. The
scoreboard activates setups, releases jobs in decode order, frees slots, takes done messages and serves
reads. The fabric returns fetch responses in order. One reset of either kind may occur at any point.

A message that a state does not expect fails an assertion (a response with no request, a response taken for
another request, a done for a slot without a job in flight). The checks are:

* ownership: a slot is never held by two jobs, and a job in flight always owns its slot;
* data: a read of a done region returns exactly the entries its job wrote, each tagged with that job's
  frame and region and fetched from source data that was already written, also after a generation wrap;
* order: jobs in the pipeline stay in each core's decode order, and done follows the job's last response
  (the message model builds both in and asserts them, the pipeline model checks the second cycle by cycle);
* deadlock: no reachable state is stuck, and from every reachable state the stream can finish (a Rumur
  liveness property).

Pipeline model
--------------

``pipeline.m`` advances one ``clk_core`` cycle per rule for one consumer core with two slots, frames of three
regions, generations 1 to 3 and jobs of three rows. Rows pass through a three-entry response buffer in
``fetch_fab``, three lane stages and a three-entry skid buffer, and are issued against skid-buffer credits
that return one cycle after a row is written. The inputs of each cycle are a fetch response, a bank conflict
that stalls the crossbar, a read of a done slot and a consumer event (progress of one superblock, or a frame
change after the last one). A read takes every bank for the cycle ahead of the scrub and of projection
writes. The next job's requests are issued while the current job's rows are fed.

The checks are that no write lands in a slot after it has been freed or allocated again, that done is set
only after the job's last write, that a read of a done slot sees every row, that a scrub never erases rows of
the slot's current job, that credits and the skid buffer stay balanced, and that the pipeline can always
drain.

Findings
--------

Every switch was run at 0 alone. The reset switches were run with one reset allowed, and the others with
none, to keep the traces short.

.. list-table::
   :header-rows: 1

   * - switch at 0
     - earlier rule
     - counterexample
   * - ``FIX_DRAIN`` (message)
     - a slot is freed as soon as progress passes its superblock
     - Core 0's job for region 0 is released. Core 0 decodes superblock 0 without reading and reports 1.
       The slot is freed with the job in flight, and the job for region 1 is allocated to the same slot.
   * - ``FIX_DRAIN`` (pipeline)
     - same
     - Region 0 is released in cycle 1. Progress passes regions 0 to 2 in cycles 2 to 4 while its responses
       arrive, and the frame changes in cycle 5. The slot is freed with rows still in the lanes, and the first
       of them is written into the freed slot.
   * - ``FIX_CANCEL``
     - a job's done is kept and a slot is matched by region alone
     - Core 0 reads region 0 of frame 0 and decodes the frame without further reads. It reports frame 2 before
       the stale slot of region 0 is freed, then requests region 0, and the read returns frame 0's entries.
   * - ``FIX_WRAP``
     - the generation wraps without a scrub
     - Slot 0 of core 0 holds frame 0 region 0 (generation 1, writes both entries), then frame 0 region 1
       (generation 2, writes none), then frame 2 region 0 (generation 1 again, writes none). The read of
       frame 2 region 0 returns both entries of frame 0 region 0 as valid.
   * - ``FIX_SCRUB_FIRST``
     - the wrap scrub runs in free bank cycles and the job is not held
     - A slot wraps while reads and the current job's writes take the banks. The new job's first rows are
       written before the scrub runs, and the scrub then erases them.
   * - ``FIX_DONE_LAST_WRITE``
     - ``fetch_core`` sets done when it feeds the job's last row
     - Region 0 is released in cycle 1 and progress passes regions 0 and 1 in cycles 4 and 5. Done is set
       while rows are still in the lanes, the slot is freed, and a row is written into the freed slot.
   * - ``FIX_VISIBLE``
     - progress may be reported while the saved motion field write is in flight
     - Core 0 reports two superblocks finished in frame 0 before its write of region 1 lands. Core 1's job for region 0
       of frame 1 is released, fetches region 1 of frame 0 unwritten, and core 1's read returns that data.
   * - ``FIX_READ_WAIT``
     - a read of a region without a slot returns at once
     - Core 0 requests region 0 before its job is released and gets every entry invalid.
   * - ``FIX_CORE_RESET``
     - ``rst_core_n`` clears the outstanding count of ``fetch_fab``
     - A job issues one fetch request, ``rst_core_n`` is pulsed, and the fabric's response arrives with no
       request behind it.
   * - ``FIX_FABRIC_RESET``
     - the pass continues after ``rst_fab_n``
     - A job issues its first request, ``rst_fab_n`` drops it in the fabric, and the job issues its second.
       The response to the second is taken as the first, so every later beat is shifted.

Two rules were added while writing the models. A core reads a region only after its progress report for the
current frame has been seen, since the read request carries no frame number. A frame's setup is written
before the core reports that frame, and a setup written for the frame already reported becomes active at
once. Without the second rule the message model deadlocked: a core decoded a whole frame before its setup
became active, and the host could never write the next one.

Runs
----

Both models pass with every switch at 1. Times are wall-clock seconds on two threads.

.. list-table::
   :header-rows: 1

   * - model
     - state bits
     - states
     - rules fired
     - seconds
   * - ``protocol.m``
     - 301
     - 2,448,107
     - 12,026,528
     - 108 to 147
   * - ``pipeline.m``
     - 138
     - 242,050
     - 2,003,312
     - 28

What the models leave out
-------------------------

The message model was first run with three regions a frame, four frames and generations 1 to 3, and then
with two regions and four frames. Both ran past five minutes. Three regions with three frames passed three
million states in 100 seconds on one thread and was stopped, so the model was cut to the size above. It
also leaves out:

* 128x128 superblocks and more than one band, so the TL, TR, BL, BR order is not checked;
* a second source, so the restart of a later pass after ``rst_fab_n`` is checked only for the first pass;
* both resets together, a second reset, and ``rst_reg_n``;
* round-robin arbitration between cores, which the model replaces by any order;
* the bank scrub after ``rst_core_n`` as a timed step (it is instantaneous here).

The pipeline model with three slots passed in 244 seconds, too close to the limit, so it keeps two. It has
one core, no resets and no source readiness. Reads may take the banks in every cycle,
so a read load that starves projection is not reported, because Rumur's liveness asks only that the
pipeline can drain, not that it must. The model also leaves out the cycle that the design gives to a waiting write
or scrub after four reads in a row, which bounds that wait, and the read flood at the end of the bench's ``corner`` run covers it instead. Lanes never stall inside a stage. The skid buffer is sized here as
the lane depth, while the RTL sizes it from the registered stall round trip.
