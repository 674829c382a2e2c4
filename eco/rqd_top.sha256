1caef080d4feae4d4c3070e27a148c1ff2b7d43db19cdef99b8f31b7df397a39  6_final.v
cd56d626cce9294eafb9614723e3cc6fd29730acc7fade07826e48e978b348f0  6_final.def
