009: top level, adders mapped by ABC
====================================

Same flow and estimated views as run 008, with ``ADDER_MAP_FILE`` empty. Before placement
the worst setup slack went from -337 ps to +129 ps, for 808 more cells (35,445 in
synthesis, 4,375 um2).

After placement the drop counter was no longer the worst path. Setup still failed by
175 ps, now on the arbiter's buffer writes, where long nets from lane 1's replay control
cross the column::

  place12184/Y (BUFx2_ASAP7_75t_R)     27.9 fF   195.8
  _47667_/Y (NAND2x1_ASAP7_75t_R)      12.5 fF   427.6
  u_arbiter.buffer[2][132]$_DFFE_PP_/D           1073.1   slack -175.1

5,419 endpoints failed, most of them crossbar FIFO and arbiter buffer writes, so the
problem is the cell speed over the column's wire lengths rather than one path. Placement
repair stopped at -167 ps.

=== ======== ============ ========= ========== ======
run WNS (ps) TNS (ps)     hold (ps) area (um2) cells
=== ======== ============ ========= ========== ======
008 -653.0   -1,870,955.9 -3.9      4,976.0    36,936
009 -175.1   -507,372.4   +5.5      5,134.3    38,358
=== ======== ============ ========= ========== ======

Fix: LVT first, a denser placement and a second setup repair after legalisation (run 010).
