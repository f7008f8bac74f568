signoff-10: the SRAM clock gates through the whole flow
=======================================================

One ``make signoff`` of f88b1e5 in a clean clone, with ``build/`` a fresh link
to an empty folder, at twelve threads, 08:48 to 12:15. The shell captured
make's exit status in a file: 2. The only failure is sign-off's ``rebuilt``
check, because the committed views were release 1.1's. The tree stage's
database is byte for byte trial 4's (run record power-1), which was built at
four threads.

Sign-off
--------

::

    FAIL  rebuilt      2 of 6 items passed, 2 s
            fail views/bojnurd_ss.lib: 4696 entries differ from build/flow/views/bojnurd_ss.lib
            fail views/bojnurd_ff.lib: 4440 entries differ from build/flow/views/bojnurd_ff.lib
            fail views/bojnurd_func.sdc: differs from build/flow/views/bojnurd_func.sdc
            fail views/bojnurd_shift.sdc: differs from build/flow/views/bojnurd_shift.sdc
    PASS  power        5 of 5 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 1680 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL bojnurd (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every other check passed. ``bojnurd.lef`` and ``bojnurd_pins.csv`` came out
equal to release 1.1's. The four changed views were committed from this
build, and ``signoff run --only rebuilt,lock`` on the same build with them
passed (6 of 6 and 3 of 3). ``runs/signoff.csv`` is this run's, written with
``--record``.

The project's own checks all passed: gated share 85.8% (10,711 of 12,482),
reset simulation (330 cycles), scan shift simulation (16 chains), clock report
in both modes at SS and FF, timing models at SS and FF, check-final (57.4% of
the L, SLVT 1.6%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-9)
     - signoff-10
   * - power at the workload (estimate)
     - 76.76 mW
     - 64.24 mW
   * - SRAMs (their model, plus 16.0 mW added by the limits)
     - 17.97 + 16.00 mW
     - 4.79 + 16.00 mW
   * - clock tree cells, registers, logic
     - 15.23, 16.80, 7.53 mW
     - 15.88, 16.77, 7.50 mW
   * - repair, hold and port buffers
     - 3.24 mW
     - 3.29 mW
   * - setup at SS, functional mode
     - +12.0 ps
     - +5.1 ps
   * - hold at FF (worst of both modes)
     - +7.0 ps
     - +2.5 ps (shift mode; +5.4 ps functional)
   * - ``clk_core`` insertion at SS, functional / shift
     - 313.9 / 330.2 ps
     - 310.0 / 325.9 ps
   * - skew at SS, at FF
     - 58.0, 46.7 ps
     - 67.3, 51.1 ps
   * - ``clk_fab`` offset, SS / FF
     - 29.3 / 35.5 ps
     - 21.9 / 21.9 ps
   * - enable slack per gate cell at SS
     - 501.4 to 606.3 ps
     - 424.0 to 615.6 ps (bank gates 598.6 to 615.6); this row first gave the FF
       figures, 631.6 to 732.9 ps, as corrected in run record signoff-11
   * - static IR drop, VDD / VSS
     - 1.15% / 0.80%
     - 1.22% / 0.86%
   * - hold buffers, repair buffers, clock cells
     - 3,516, 3,620, 1,612
     - 2,959, 3,836, 1,694
   * - placed cells
     - 88,037
     - 88,068

The early figure of trial 4 (63.83 mW on the tree database, parasitics
estimated from placement) was 0.41 mW under the routed one, and release
1.1's early figure (76.37 mW) was 0.39 mW under its routed one, so the
estimate at the tree stage reads about 0.6% low on this design. The saving
measured after routing, 12.52 mW, is within 0.7 mW of the 13.2 mW predicted
from the SRAMs' activity. The SRAMs' own power fell by 13.18 mW, and the
clock tree cells rose by 0.65 mW (the ICGx8DC gates and the far-sink buffers).

The SRAM pins are now the earliest ``clk_core`` sinks (242.6 ps at SS,
against 246.4 ps for the earliest register), which sets the skew. Their branch
got no pad, because its earliest sink was within 45 ps of the tree's latest.
Insertion and the ``clk_fab`` offset have more room than in release 1.1; setup
at SS and hold at FF have less.

Not run: ``signoff run --release`` (the views differed), and the
power breakdown of the trials beyond the tree stage.
