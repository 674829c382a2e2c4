022: make signoff from a clean checkout
=======================================

We ran ``make signoff THREADS=8`` in a fresh clone, with an empty HOME and an empty
``build/``, to rebuild every level from the committed files. It did not get past the lane's
global route.

First attempt (commit 3096772)
------------------------------

The two partition builds run side by side under ``make -j2``, and the parallel make reached
ORFS, which writes a step's SDC beside its database without a rule for it::

    make[3]: *** No rule to make target '.../rqd_lane/base/2_1_floorplan.sdc',
    needed by '.../rqd_lane/base/2_floorplan.sdc'.  Stop.

ORFS now runs one step at a time (``-j1`` in ``partition_orfs`` and ``TOP_ORFS``, commit
96f29ea).

Second attempt (commit 96f29ea)
-------------------------------

Both partitions went through synthesis, floorplan, placement and the clock tree. The
decider routed without violations in 5_2_route. The lane stopped in its global route stage,
in the incremental route that follows the stock flow's repair, and did so again when the
stage alone was rerun::

    [INFO RSZ-0032] Inserted 31 hold buffers.
    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    Signal 11 received
     ... drt::FlexGCWorker::Impl::initDesign / FlexPA::genPatternsGC / FlexPA::genInstRowPattern

The crash follows a detailed placement that moves repaired cells after pin access. The
earlier incremental route of the same stage, after a placement that moved nothing, passed.

The clean build is also not the build of runs 104 and 019. Synthesis gives the same netlists
(apart from file paths), but the placement steps differ from 3_3 (decider) and 3_4 (lane) on:
the flow SDC gained its false path from ``scan_en`` at commit 2f23de8, after both
partitions had been placed, and their back ends alone were run again on it. Runs 104 and
019 therefore rest on placements that the committed flow no longer makes.

What was tried and is not adopted
---------------------------------

Moving every repair that moves or resizes cells ahead of pin access (a global route of its
own in a ``PRE_GLOBAL_ROUTE_TCL``, the stock repair skipped, only threshold-voltage and pin
swaps after the route) let both partitions' global route finish from the clean clock trees:
lane setup +18.4 ps and hold +8.6 ps at FF, decider +1.7 ps and +8.4 ps. An earlier form of
it also took the lane through detailed routing with no violations. It changes both
partitions' back end, so adopting it means rebuilding and signing off both partitions and
then the top again, which this pass did not do.

Open
----

* ``make signoff`` does not yet complete from a clean checkout.
* The signed-off partitions (runs 104 and 019) cannot be rebuilt exactly from the committed
  flow.
