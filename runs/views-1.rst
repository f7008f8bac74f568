views-1: the timing models of signoff-1 against the flat layout
================================================================

The first run of ``make check-timing-model`` on the hand-off views of run
signoff-1: its final database, the views' own extraction, and the functional
constraints without ``set_driving_cell``, as the models were written. Each
corner ran in a session of its own with four threads, in about five and a
half minutes. Both corners failed at every port group.

Cause
-----

The model writer of OpenSTA sets the port delays, the port loads and the
derates of the constraints aside while it works. The models therefore hold the
block's delays without the 5% on-chip variation that the flat timing applies
early and late::

    fab_rsp_valid  clk_fab  setup_rising      1     213.7     261.1     -47.4     5.2        1  fab_rsp_valid        FAIL
    rd_req_region  clk_core setup_rising     52      45.3      83.6     -39.2     2.0       52  rd_req_region[38]    FAIL
    rd_rsp_data    clk_core rising_edge     256     680.8     698.4     -17.6    14.0      149  rd_rsp_data[186]     FAIL

With the derates taken out of the flat timing, setup and hold agree at every
worst pin within 0.1 ps. Each setup and hold figure of the model is then short
by 5% of the data delay and of the clock insertion behind it, which a top that
times the block by its model does not see. The top's own derate scales the
model's clock-to-output arcs but not its setup and hold.

Clock-to-output without the derates lies 1.2% to 2.4% above the flat figure,
at the load that the constraints set on each output. We have not traced the
cause of this part.

Results
-------

Largest difference of a row, model less flat, in ps:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - SS without derates
     - FF
     - FF without derates
   * - setup and hold of the inputs
     - -47.4 to -7.2
     - 0.0
     - -29.0 to -5.1
     - 0.0
   * - clock-to-output
     - -22.3 to -9.9
     - +6.3 to +15.7
     - -14.6 to -7.2
     - +3.3 to +7.5

The limit is 2% of the flat figure or 2 ps. The figures are estimates, since
the flat timing rests on the SRAM's single typical view. Other findings of the
run:

- The model gives one clock-to-output per edge, the late one. It lies 51 to
  210 ps (SS) and 30 to 113 ps (FF) above the flat early arrival, so a hold
  check at the top on these outputs can be optimistic by that much.
- The model's insertion of ``clk_core`` is 352.5 to 439.8 ps at SS and 214.5
  to 310.4 ps at FF, also without derates.
- ``scan_in[0]`` has a hold arc to ``clk_reg`` in the model and no such check
  in the flat timing, where the constraints make the ``clk_core`` to
  ``clk_reg`` hold false. The extra arc is pessimistic, and is listed only.

Fix
---

None yet. The models stay as written, and the miss stands in
``signoff/pending`` under ``timing_model`` with the figures above.

The check was seen failing on hand-edited models: a constraint value that is
not a number, a single-pin group whose arcs were removed, and a views folder
without its SPEF.
