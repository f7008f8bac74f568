power-1: where release 1.1 spends its power
===========================================

Release 1.1 (e00f5ec) was built by run signoff-9. Its sign-off power check
ran the design's workload on the final netlist with extracted parasitics at
TT and wrote the power of every instance. We grouped that table by unit and
by cell class with ``make power-breakdown`` (``scripts/size_breakdown.tcl``
with ``POWER_TABLE`` and ``ACTIVITY`` set to sign-off's files), which also
gives, for each register group, the share of its own clock's cycles in
which its clock pin runs and in which its output changes. All figures rest on
the SRAM's single typical model, so they are estimates.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - ``power_mw``
     - 76.76
   * - internal, switching, leakage
     - 46.78, 12.77, 1.21
   * - clock, sequential, combinational
     - 15.23, 16.80, 10.76
   * - macro
     - 33.97
   * - workload
     - 18,867 ns, 1,448 nJ

The macro group is the SRAMs' own Liberty power on the workload (17.97 mW)
plus the 2 mW per SRAM that the limits add for IR (16.0 mW). The logic and the
clock therefore carry 42.8 mW, not 60.8. The target of 69.0 mW asks for
7.8 mW, which is 18% of what the design itself can change.

By class and by unit
--------------------

Over all instances, without the 16.0 mW added for the SRAMs (60.76 mW):

.. list-table::
   :header-rows: 1

   * - class
     - mW
     - share
   * - SRAMs (their Liberty model)
     - 17.97
     - 29.6%
   * - registers
     - 16.80
     - 27.6%
   * - clock tree cells (buffers, gates, muxes)
     - 15.23
     - 25.1%
   * - logic
     - 7.53
     - 12.4%
   * - repair buffers
     - 2.24
     - 3.7%
   * - hold buffers
     - 0.59
     - 1.0%
   * - port buffers
     - 0.41
     - 0.7%

.. list-table::
   :header-rows: 1

   * - unit
     - registers, mW
     - logic, mW
     - share
   * - projection (eight lanes)
     - 2.45
     - 4.85
     - 12.0%
   * - crossbar
     - 4.12
     - 0.55
     - 7.7%
   * - scoreboard
     - 2.29
     - 0.12
     - 4.0%
   * - configuration
     - 2.39
     - 0.01
     - 4.0%
   * - fetch_core
     - 1.23
     - 1.14
     - 3.9%
   * - fetch_fabric
     - 1.97
     - 0.15
     - 3.5%
   * - banks (bank controls)
     - 1.14
     - 0.60
     - 2.9%
   * - scale_table, readout, the rest
     - 1.22
     - 0.08
     - 2.2%

Register groups
---------------

Clock running and output changing, as shares of the group's own clock over
the workload (20,755 ``clk_core`` cycles). The regional gates are open for
70% to 73% of the workload, because the workload keeps every region busy from
its first job to its last; they close only in the setup before the first job
and after the last read.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - mW
     - clock runs
     - output changes
   * - ``crossbar.buffer`` (skid buffer)
     - 2,817
     - 2.79
     - 71.4%
     - 3.1%
   * - ``projection.lane``
     - 1,580
     - 2.45
     - 70.1%
     - 22.8%
   * - ``beat`` (``fetch_fabric``, ``clk_fab``)
     - 2,784
     - 1.94
     - 100%
     - 4.9%
   * - ``banks.control``
     - 1,050
     - 1.14
     - 71.7%
     - 5.1%
   * - next and active setup (``configuration``)
     - 2,444
     - 2.39
     - 72.8%
     - 0.0%
   * - ``scoreboard`` slot table
     - 832
     - 1.14
     - 100%
     - 0.0%
   * - ``fetch_core`` next and current job
     - 562
     - 0.54
     - 72.8%
     - 0.3%

The SRAMs are the largest single item. Each SRAM's clock pin is charged
1.345 pJ per edge by its model, whatever its chip enable. Their clock runs
whenever ``gate_xbar`` is open (71.4% of the cycles), but each SRAM is
enabled in only 15.5% to 16.0% of the cycles (``ce_in`` in sign-off's
activity): a read enables all eight, a projection write one.

Plan
----

Each lever below has its predicted saving in mW on this workload, from the
figures above.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - lever
     - predicted
     - judgement
   * - S. A clock gate per bank between ``gate_xbar`` and the SRAM's clock
       pin, enabled by the bank-end enable register that drives ``ce_in``.
     - 13.2
     - Taken. The SRAMs' clock energy falls from 71.4% to about 15.7% of the
       cycles (16.92 mW of internal power to 3.72). The enable is registered
       state that already exists, the gate replaces the buffer beside each
       clock pin, and no register changes its gate, so the gated share stays.
   * - a. Gates below the regional gates for the next and active setup, the
       skid buffer, the job registers of ``fetch_core``
     - 4 (setup), 4.5 (skid buffer), 1 (jobs)
     - Worth a run, held as the next attempt. Each needs a new enable
       register or an enable path reported per gate, a new branch in the tree
       and gate bench checks. Not needed if S holds its prediction.
   * - b. A gate for ``beat`` on ``clk_fab``
     - 2.5 to 3
     - Not taken now. It puts a gate on a tree that is matched to
       ``clk_core`` at the crossing registers, where the offset at FF has
       4.5 ps to spare.
   * - c. Fewer hold buffers
     - below 0.6
     - Not worth a run. All 3,516 draw 0.59 mW.
   * - d. Downsizing after repair
     - below 0.5
     - Not worth a run. Repair buffers draw 2.24 mW, and their slack is
       spent on the narrow setup margin.
   * - e. Idle lanes' operands held still
     - below 0.5
     - Not worth a run. The lanes are busy in 95% of their gated cycles
       (25.15 cycles per 24-cycle pass).
   * - f. Lighter leaves in the clock tree
     - 1 to 2
     - Not taken. Leaf slew (51.7 ps at TT against 60) and the insertion
       margin are spent by smaller leaf buffers.

With S alone we predict 76.76 - 13.2 = 63.6 mW, 5.4 mW under the target.

Trials of lever S
-----------------

Each trial ran synthesis to the tree stage at four threads in a scratch build.
The early power figure is ``scripts/power_estimate.tcl`` on the tree
database, with parasitics estimated from placement and the activity that
sign-off's power check simulated on that database's netlist (``signoff run
--only power -D layout=cts``, whose extraction then fails, since nothing is
routed). On signoff-9's final database with the extracted SPEF the same
script gives 76.74 mW against sign-off's 76.76. Clock figures are
``scripts/clock_report.tcl`` on the tree database, one corner per session.

.. list-table::
   :header-rows: 1

   * - tree stage
     - release 1.1 (signoff-9)
     - trial 1
     - trial 2
     - trial 4
   * - power estimate (mW)
     - 76.37
     - 63.87
     - 63.92
     - 63.83
   * - insertion, functional, SS (ps)
     - 299.1
     - 327.9
     - 311.5
     - 296.5
   * - insertion, shift, SS (ps)
     - 316.1
     - 344.2
     - 327.9
     - 312.9
   * - skew, SS (ps)
     - 49.7
     - 70.5
     - 54.2
     - 54.8
   * - SRAM clock pins, SS (ps)
     - 266.3 to 269.9
     - 311.0 to 327.9
     - 268.6 to 282.3
     - 241.7 to 257.1
   * - ``clk_fab`` offset, SS / FF (ps)
     - 24.2 / 26.4
     - 27.1 / 41.2
     - 26.6 / 40.2
     - 25.8 / 16.3

- Trial 1 put an ICGx5 beside each SRAM pin in place of the BUFx12f. Branch
  padding measured the SRAM branches at the gates' clock pins, one gate delay
  early, and padded them two to three times. The SRAM pins became the latest
  sinks. The new netlist also moved the placement, and the ``clk_fab`` pair
  from ``core_reset_n`` to the fabric's reset synchronizer read 41.2 ps at FF.
  The review of the design (findings P1 to P5) worked these cases.
- Trial 2 measured the SRAM branches through the gates, drove the pins with
  an ICGx8DC (25 ps into the pin at SS, as the BUFx12f), and moved registers
  more than 25 um from their leaf buffer to a buffer of their own. The core
  reset registers then had a buffer beside them, but it hung on a branch whose
  buffer stood between them and the register port's synchronizers, 100 um
  apart, and their clock still went east to the ungated root and back. FF
  offset 40.2 ps.
- Trial 3 split branch clusters of any size while a sink is more than 40 um
  from the centre (clusters under 40 sinks were left whole before), and sized
  the last copied ``clk_fab`` stage on the worse of SS and FF. It stopped at
  padding: a free branch that had held only an enable register was left
  without loads when the register moved to its own branch.
- Trial 4 removes such branches. Every tree-stage figure is as good as
  release 1.1's or within 5.1 ps of it (skew), and the power estimate is
  12.5 mW lower. Trial 4 went into the flow as run signoff-10.
