route-1: first global routes, stopped
=====================================

Two first tries of the global route stage, both stopped before detailed
routing. Neither left a database.

The first ran on the cts-1 database in a scratch folder, the second on cts-2
through ``make``. Both used ``flow/global_route.tcl`` as first written: pin
access, global routing, repair of slew, setup and hold with parasitics from the
global routes, and ``check_antennas`` at the end.

What was seen
-------------

Pin access alone took 8.5 to 11 minutes at eight threads::

    [INFO DRT-0267] cpu time = 01:07:42, elapsed time = 00:08:34, memory = 1665.62 (MB)

The cts-1 run then reached hold repair::

    [INFO RSZ-0046] Found 2309 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -34.790 | -4177.605 | fetch_core.row_entry[64]$_DFFE_PP_/SI

and the cts-2 run::

            0 |       0 |       0 |            0 |    +0.0% | -21.016 | -3019.873 | scoreboard.buffer_row[14]$_DFFE_PP_/D

Stack samples of the two processes showed where the time went. The cts-2 run
was still in hold repair after 25 minutes, with every inserted buffer waiting
for the global router::

    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

The cts-1 run had finished its repairs and spent over 40 minutes in
``check_antennas``, rebuilding every net's wires from the routing guides::

    ant::WireBuilder::makeNetWiresFromGuides()
    ant::AntennaChecker::Impl::checkAntennas(odb::dbNet*, int, bool)

Both were stopped.

Fix
---

- The antenna check is gone from both routing stages. The technology LEF has
  no antenna rules, so the check could find nothing.
- Global routing repairs slew and setup only. Hold repair moves to the ECO
  stage, which reads the extracted parasitics of the routed database and
  routes the nets that it touched once, at the end.
- Pin access is left to the detailed router, which computes it again anyway.

With these changes the global route stage on the cts-3 database took about
five minutes (run route-2).
