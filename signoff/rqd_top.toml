include = "signoff/rqd_top.limits.toml"
design = "designs/rqd_top.json"

[files]
synth = "build/rqd_top/results/asap7/rqd_top/base/1_2_yosys.v"
odb = "build/rqd_top/results/asap7/rqd_top/base/6_final.odb"
gds = "build/rqd_top/results/asap7/rqd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqd_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rqd_lane"
lef = "build/handoff/rqd_lane/rqd_lane.lef"
gds = "build/handoff/rqd_lane/rqd_lane.gds"
lib = { slow = "build/handoff/rqd_lane/rqd_lane_slow.lib", fast = "build/handoff/rqd_lane/rqd_lane_fast.lib", typical = "build/handoff/rqd_lane/rqd_lane_typical.lib" }

[[macro]]
name = "rqd_decider"
lef = "build/handoff/rqd_decider/rqd_decider.lef"
gds = "build/handoff/rqd_decider/rqd_decider.gds"
lib = { slow = "build/handoff/rqd_decider/rqd_decider_slow.lib", fast = "build/handoff/rqd_decider/rqd_decider_fast.lib", typical = "build/handoff/rqd_decider/rqd_decider_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "both resets are asynchronous pins, each released through a two-stage synchroniser in each domain; the synchronisers are not scanned, so shift, where scan_en is timed and not held, sees the same eight crossings as func"

# A feed word carries 43 bits of message in its 128 (interface specification, Feed message).
[[allow]]
what = "unread_input"
names = [
  "feed0_data[43]", "feed0_data[44]", "feed0_data[45]", "feed0_data[46]", "feed0_data[47]", "feed0_data[48]",
  "feed0_data[49]", "feed0_data[50]", "feed0_data[51]", "feed0_data[52]", "feed0_data[53]", "feed0_data[54]",
  "feed0_data[55]", "feed0_data[56]", "feed0_data[57]", "feed0_data[58]", "feed0_data[59]", "feed0_data[60]",
  "feed0_data[61]", "feed0_data[62]", "feed0_data[63]", "feed0_data[64]", "feed0_data[65]", "feed0_data[66]",
  "feed0_data[67]", "feed0_data[68]", "feed0_data[69]", "feed0_data[70]", "feed0_data[71]", "feed0_data[72]",
  "feed0_data[73]", "feed0_data[74]", "feed0_data[75]", "feed0_data[76]", "feed0_data[77]", "feed0_data[78]",
  "feed0_data[79]", "feed0_data[80]", "feed0_data[81]", "feed0_data[82]", "feed0_data[83]", "feed0_data[84]",
  "feed0_data[85]", "feed0_data[86]", "feed0_data[87]", "feed0_data[88]", "feed0_data[89]", "feed0_data[90]",
  "feed0_data[91]", "feed0_data[92]", "feed0_data[93]", "feed0_data[94]", "feed0_data[95]", "feed0_data[96]",
  "feed0_data[97]", "feed0_data[98]", "feed0_data[99]", "feed0_data[100]", "feed0_data[101]", "feed0_data[102]",
  "feed0_data[103]", "feed0_data[104]", "feed0_data[105]", "feed0_data[106]", "feed0_data[107]", "feed0_data[108]",
  "feed0_data[109]", "feed0_data[110]", "feed0_data[111]", "feed0_data[112]", "feed0_data[113]", "feed0_data[114]",
  "feed0_data[115]", "feed0_data[116]", "feed0_data[117]", "feed0_data[118]", "feed0_data[119]", "feed0_data[120]",
  "feed0_data[121]", "feed0_data[122]", "feed0_data[123]", "feed0_data[124]", "feed0_data[125]", "feed0_data[126]",
  "feed0_data[127]", "feed1_data[43]", "feed1_data[44]", "feed1_data[45]", "feed1_data[46]", "feed1_data[47]",
  "feed1_data[48]", "feed1_data[49]", "feed1_data[50]", "feed1_data[51]", "feed1_data[52]", "feed1_data[53]",
  "feed1_data[54]", "feed1_data[55]", "feed1_data[56]", "feed1_data[57]", "feed1_data[58]", "feed1_data[59]",
  "feed1_data[60]", "feed1_data[61]", "feed1_data[62]", "feed1_data[63]", "feed1_data[64]", "feed1_data[65]",
  "feed1_data[66]", "feed1_data[67]", "feed1_data[68]", "feed1_data[69]", "feed1_data[70]", "feed1_data[71]",
  "feed1_data[72]", "feed1_data[73]", "feed1_data[74]", "feed1_data[75]", "feed1_data[76]", "feed1_data[77]",
  "feed1_data[78]", "feed1_data[79]", "feed1_data[80]", "feed1_data[81]", "feed1_data[82]", "feed1_data[83]",
  "feed1_data[84]", "feed1_data[85]", "feed1_data[86]", "feed1_data[87]", "feed1_data[88]", "feed1_data[89]",
  "feed1_data[90]", "feed1_data[91]", "feed1_data[92]", "feed1_data[93]", "feed1_data[94]", "feed1_data[95]",
  "feed1_data[96]", "feed1_data[97]", "feed1_data[98]", "feed1_data[99]", "feed1_data[100]", "feed1_data[101]",
  "feed1_data[102]", "feed1_data[103]", "feed1_data[104]", "feed1_data[105]", "feed1_data[106]", "feed1_data[107]",
  "feed1_data[108]", "feed1_data[109]", "feed1_data[110]", "feed1_data[111]", "feed1_data[112]", "feed1_data[113]",
  "feed1_data[114]", "feed1_data[115]", "feed1_data[116]", "feed1_data[117]", "feed1_data[118]", "feed1_data[119]",
  "feed1_data[120]", "feed1_data[121]", "feed1_data[122]", "feed1_data[123]", "feed1_data[124]", "feed1_data[125]",
  "feed1_data[126]", "feed1_data[127]", "feed2_data[43]", "feed2_data[44]", "feed2_data[45]", "feed2_data[46]",
  "feed2_data[47]", "feed2_data[48]", "feed2_data[49]", "feed2_data[50]", "feed2_data[51]", "feed2_data[52]",
  "feed2_data[53]", "feed2_data[54]", "feed2_data[55]", "feed2_data[56]", "feed2_data[57]", "feed2_data[58]",
  "feed2_data[59]", "feed2_data[60]", "feed2_data[61]", "feed2_data[62]", "feed2_data[63]", "feed2_data[64]",
  "feed2_data[65]", "feed2_data[66]", "feed2_data[67]", "feed2_data[68]", "feed2_data[69]", "feed2_data[70]",
  "feed2_data[71]", "feed2_data[72]", "feed2_data[73]", "feed2_data[74]", "feed2_data[75]", "feed2_data[76]",
  "feed2_data[77]", "feed2_data[78]", "feed2_data[79]", "feed2_data[80]", "feed2_data[81]", "feed2_data[82]",
  "feed2_data[83]", "feed2_data[84]", "feed2_data[85]", "feed2_data[86]", "feed2_data[87]", "feed2_data[88]",
  "feed2_data[89]", "feed2_data[90]", "feed2_data[91]", "feed2_data[92]", "feed2_data[93]", "feed2_data[94]",
  "feed2_data[95]", "feed2_data[96]", "feed2_data[97]", "feed2_data[98]", "feed2_data[99]", "feed2_data[100]",
  "feed2_data[101]", "feed2_data[102]", "feed2_data[103]", "feed2_data[104]", "feed2_data[105]", "feed2_data[106]",
  "feed2_data[107]", "feed2_data[108]", "feed2_data[109]", "feed2_data[110]", "feed2_data[111]", "feed2_data[112]",
  "feed2_data[113]", "feed2_data[114]", "feed2_data[115]", "feed2_data[116]", "feed2_data[117]", "feed2_data[118]",
  "feed2_data[119]", "feed2_data[120]", "feed2_data[121]", "feed2_data[122]", "feed2_data[123]", "feed2_data[124]",
  "feed2_data[125]", "feed2_data[126]", "feed2_data[127]", "feed3_data[43]", "feed3_data[44]", "feed3_data[45]",
  "feed3_data[46]", "feed3_data[47]", "feed3_data[48]", "feed3_data[49]", "feed3_data[50]", "feed3_data[51]",
  "feed3_data[52]", "feed3_data[53]", "feed3_data[54]", "feed3_data[55]", "feed3_data[56]", "feed3_data[57]",
  "feed3_data[58]", "feed3_data[59]", "feed3_data[60]", "feed3_data[61]", "feed3_data[62]", "feed3_data[63]",
  "feed3_data[64]", "feed3_data[65]", "feed3_data[66]", "feed3_data[67]", "feed3_data[68]", "feed3_data[69]",
  "feed3_data[70]", "feed3_data[71]", "feed3_data[72]", "feed3_data[73]", "feed3_data[74]", "feed3_data[75]",
  "feed3_data[76]", "feed3_data[77]", "feed3_data[78]", "feed3_data[79]", "feed3_data[80]", "feed3_data[81]",
  "feed3_data[82]", "feed3_data[83]", "feed3_data[84]", "feed3_data[85]", "feed3_data[86]", "feed3_data[87]",
  "feed3_data[88]", "feed3_data[89]", "feed3_data[90]", "feed3_data[91]", "feed3_data[92]", "feed3_data[93]",
  "feed3_data[94]", "feed3_data[95]", "feed3_data[96]", "feed3_data[97]", "feed3_data[98]", "feed3_data[99]",
  "feed3_data[100]", "feed3_data[101]", "feed3_data[102]", "feed3_data[103]", "feed3_data[104]", "feed3_data[105]",
  "feed3_data[106]", "feed3_data[107]", "feed3_data[108]", "feed3_data[109]", "feed3_data[110]", "feed3_data[111]",
  "feed3_data[112]", "feed3_data[113]", "feed3_data[114]", "feed3_data[115]", "feed3_data[116]", "feed3_data[117]",
  "feed3_data[118]", "feed3_data[119]", "feed3_data[120]", "feed3_data[121]", "feed3_data[122]", "feed3_data[123]",
  "feed3_data[124]", "feed3_data[125]", "feed3_data[126]", "feed3_data[127]",
]
reason = "bits 127 to 43 of each feed word are reserved by the book builder's format and carry nothing that the design uses"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.write_ack", "u_ring.u_config_node.write_request", "u_ring.u_status_node.snapshot_request", "u_status.snapshot_ack"]
reason = "requests and acknowledges of the configuration-write and status-snapshot handshakes, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_node.write_data", "u_ring.u_config_node.write_address"]
to = ["u_config_port.cfg_data", "u_config_port.cfg_addr"]
reason = "the ring holds address and data from its request until the acknowledge, and the core loads them once the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_ring.u_status_node.status_copy"]
reason = "the core captures the snapshot as it raises its acknowledge and holds it until the next request, and the ring loads it once the synchronised acknowledge rises"
