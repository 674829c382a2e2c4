016: write clock gates on the top's storage
===========================================

The top's own logic synthesised to 35,895 cells (run 012), against the 30,000 that the size
check allows (1.5 times the locked 20,000). Its storage is fixed by the interface: four
crossbar FIFOs of 16 x 41 bits and four update buffers of 4 x 103 bits, 4,272 bits in all.
ASAP7 has no flop with an enable, so each of those bits paid a hold multiplexer, and the
flops' QN outputs added inverters.

We gave every FIFO entry and every update-buffer entry a clock gate of its own, enabled by
the entry's write decode, with ``scan_en`` on its test enable. Pointers, counts and valid
bits stay on the ungated clock. The ten testbench runs pass unchanged, and the old and new
slice and arbiter, run side by side on 100,000 random cycles (76,618 FIFO writes, 2,263
overflows, 52,247 picks), showed no difference at their ports. Tying ``scan_en`` high on the
new slice in the same comparison gave 25,585 mismatches, so the comparison does see a
difference when there is one.

================================ =========== ===========
synthesis of rqd_top             run 012     run 016
================================ =========== ===========
cells                            35,895      25,018
buffers                          3,358       2,307
inverters                        3,165       2,690
flops                            5,528       5,512
clock gates                      6           86
cell area (um2)                  4,439.4     3,452.9
================================ =========== ===========

The root-gate scripts (placement beside the decider, gating check in the tap report) now
select the six root gates by name. The H-tree and clock tree of runs 013 to 015 were built
on the earlier netlist. The 80 write gates hang below the top logic's tap, and the tree
builder must be given their gated nets as well. That, the gating check of the write gates
and timing after the tree have not been run on this netlist.
