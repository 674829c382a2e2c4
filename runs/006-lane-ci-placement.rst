006: rqd_lane through global placement for CI
=============================================

``make ci-lane-place`` removes the ``ci`` variant, synthesises the lane, places it globally
with the scan chains stitched, and then checks the database in a fresh session: every SDC
pattern matches something, ``check_timing`` finds no unconstrained endpoint, missing delay,
unclocked register or loop, every SRAM is fixed inside the core in R0 or MY on the M4
tracks and clear of the others, every supply pin is on its net, and once the cells are
legalised in that session (not saved) both grids pass ``check_power_grid``.

The first run failed on 4,418 supply pins::

    CHECK FAIL: supply: u_state/place5961/VDD is unconnected
    [ERROR FLW-0921] 4418 check(s) failed

These were the port buffers and the buffers of timing-driven placement and repair, which
ORFS joins to the supplies only in its final report. ``check_power_grid`` alone had passed
(``All shapes on net VDD are connected.``), since a pin on no net is no shape of the net. We
now run ``global_connect`` after the chains are stitched and after placement repair.

The second run passed, from a clean build, in 3 min 48 s of wall time at four threads::

    CHECK PASS: constraints, macros and supplies

We also fed the check an SDC with a bus pattern that half matches (``scan_out[*] scan_outx``),
a ``set_false_path`` to a missing pin, and one without the scan output delays. It failed on
each, with ``get_ports scan_outx matches nothing``, ``get_pins nothing_here/D matches
nothing`` and ``There are 2 unconstrained endpoints``.

The early sign-off run (``signoff run --early``) on the detailed placement of run 002 passed
lock, placement (taps), exceptions, constrained and sdc in both modes, with a configuration
of our own that stands in until the level's sign-off configuration exists.
