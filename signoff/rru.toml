# Cornwallite-RRU, flat level rru

include = "signoff/rru.limits.toml"
design = "design.json"

# A trial run can point at other builds with -D build=FOLDER.
[vars]
build = "build/rru"

[files]
synth = "$build/synth/rru.v"
def = "$build/final/rru.def"
gds = "$build/final/rru.gds"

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
