102: rqd_lane with func-mode setup repair after global route
============================================================

Run 101 missed setup in the func mode at SS by 8.3 ps and hold in the shift mode by
15.6 ps. Both were paths that no repair of the flow had timed as sign-off times them. This
run repeats global route, detailed route and the final steps from the clock tree of run 101
in a variant of its own (``BACKEND_VARIANT=func_repair``), with one change after global
route.

Cause and fix
-------------

The flow SDC leaves ``scan_en`` free, so the stock repair after global route also times
the scan-enable tree (3,856 ``SE`` pins behind a 485 ps input delay) at the func period. It
stopped there at -28.9 ps and left func endpoints failing. Sign-off holds ``scan_en`` at 0 in
the func mode and times it only in the shift mode, at 10 ns.

The shift mode gives every input a minimum delay of 0, and the flow SDC gives the func
mode's 30 ps. Hold from ``rst_n`` was therefore never repaired to the shift figure.

The hook after global route now runs two more passes before the incremental global route
and detailed placement. A setup pass with ``scan_en`` held at 0 and a 15 ps margin found
1,222 endpoints under the margin and ended with 4, by resizing 562 cells (490 of them to a
faster Vt) and adding 14 buffers::

    final |  0 | 562 | 14 | 5 | 16 | +0.1% | 10.256 | -716.8 | 0.0 | 4 | u_state/entry\[649\]$_SDFFE_PN0P_/D

A hold pass then ran with every input's minimum delay at 0, and added 11 hold buffers. The
flow's 30 ps is put back after it, so that the SDC written for the later steps is unchanged.

Results
-------

Figures are from the routed database with extracted parasitics, one session per corner and
mode, and they agreed with sign-off to the tenth of a picosecond on run 101. This run has not
been through sign-off, since its configuration reads the ``base`` variant.

=============================== ============== ==============
figure                          run 101        run 102
=============================== ============== ==============
setup WNS, func, SS (ps)        -8.3           +11.9
setup TNS, func, SS (ps)        -24.0          0.0
hold WNS, func, SS (ps)         +14.7          +27.8
hold WNS, func, FF (ps)         +2.1           +1.3
hold WNS, shift, SS (ps)        -15.3          +27.8
hold WNS, shift, FF (ps)        -15.6          +1.3
mean insertion delay, SS (ps)   191.5          189.8
mean insertion delay, TT (ps)   141.2          139.9
mean insertion delay, FF (ps)   113.2          112.2
register arrival spread, SS     42.2           43.2
global route overflow           0              0
router violations               0              0
cells (no taps or fill)         26,350         26,402
cell area (um2)                 3,626.6        3,633.7
hold buffers                    366            399
hold-buffer share of cell area  0.74%          0.80%
utilisation                     52.4%          52.5%
=============================== ============== ==============

The worst setup path is now ``u_sender/flags[19]`` to ``u_sender/upd_data[76]`` at +11.9 ps.
Hold at FF is +1.3 ps, in both modes, against the 10 ps that the repair aimed at. Detailed
routing took the rest. Flat timing at the top reads hold a few picoseconds worse than the
block alone, so this margin is likely too small there.

Not changed here: ``scan_in[0]`` and ``scan_out[0]`` still meet logic without a buffer, and
sign-off's record check still needs a run with ``--record``.
