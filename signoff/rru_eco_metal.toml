# Cornwallite-RRU metal-only ECO on release 1.4: the scratch register trial made by reconnecting
# the spare cells of the base layers

include = "signoff/rru.limits.toml"
design = "build/eco_metal/src/design.json"

# A trial run can point at other builds with -D build=FOLDER.
[vars]
build = "build/eco_metal/rru"

[files]
synth = "build/eco_metal/synth/rru.v"
def = "$build/final/rru.def"
gds = "$build/final/rru.gds"

# The change is made in metal and via layers alone, from the release's final
# layout (its DEF, since the sign-off tools read an older database revision).
[frozen]
start = "build/rru/final/rru.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "after tape-out only metal and vias may change: every cell, spares and fill included, keeps its master and place, and the change reconnects free spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial maps onto 100 spare gates, 10 spare buffers and 18 spare flops
# (build/eco_metal/rru/final/spares_used.txt). The stage routes 213 nets:
# 110 new nets, one at each reconnected output, the QN nets of the 18 flops,
# the tie nets of the 18 groups whose spares left or joined them, and 67
# release nets that the cones read or whose rewired D pins left them. The
# router moved 13 more. At most a tenth more than the 213 may be rerouted.
[[goal]]
figure = "nets_rerouted"
max = 235

# modes
[[mode]]
name = "func"
sdc = ["constraints/rru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_shift.sdc"]

# memories, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the reset synchronizers' for a scan flop and stitches the chains after global placement; the RTL ties scan_out low"

# record bits that the interface leaves unused or reserved
[[allow]]
what = "unread_input"
names = [
  "si_data[67]", "si_data[68]", "si_data[69]", "si_data[70]", "si_data[71]", "si_data[72]", "si_data[73]", "si_data[74]",
  "si_data[75]", "si_data[76]", "si_data[77]", "si_data[78]", "si_data[79]", "si_data[80]", "si_data[81]", "si_data[82]",
  "si_data[83]", "si_data[84]", "si_data[85]", "si_data[86]", "si_data[87]", "si_data[88]", "si_data[89]", "si_data[90]",
  "si_data[91]", "si_data[92]", "si_data[93]", "si_data[94]", "si_data[95]", "si_data[96]", "si_data[97]", "si_data[98]",
  "si_data[99]", "si_data[100]", "si_data[101]", "si_data[102]", "si_data[103]", "si_data[104]", "si_data[105]", "si_data[106]",
  "si_data[107]", "si_data[108]", "si_data[109]", "si_data[110]", "si_data[111]", "si_data[112]", "si_data[113]", "si_data[114]",
  "si_data[115]", "si_data[116]", "si_data[117]", "si_data[118]", "si_data[119]", "si_data[120]", "si_data[121]", "si_data[122]",
  "si_data[123]", "si_data[124]", "si_data[125]", "si_data[126]", "si_data[127]",
]
reason = "bits 127 to 67 of a side-information record are unused in every record type"

[[allow]]
what = "constant_output"
names = [
  "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]",
  "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "dec_data[127]",
]
reason = "bits 63 to 51 of a fetch request and bit 127 of a decision record are reserved and zero"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears the two release flops of its rru_reset_sync and nothing else"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode hands each domain reset straight to its pin, so that the tester holds it; the pins are static while the chains shift"

# ring node crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop rru_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.domain_stage*"]
reason = "the synchronized core reset reaches the ring side through a two-flop rru_sync, so that an access during a core reset is refused"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
reason = "operation, address and write data are held while the request level is high, and the core reads them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_status", "u_ring_node.answer_rdata"]
reason = "status and read data are held while the acknowledge level is high, and the ring side reads them only once the synchronized acknowledge has risen"
