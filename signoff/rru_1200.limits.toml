# Cornwallite-RRU, flat level rru at the 1.2 GHz speed grade: the specification's targets

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 3.0
fakeram7_64x256 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

# core clock, 1.2 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# register ring, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# side information link
[[timing.port]]
name = ["si_*"]
modes = ["func"]
input_ns = [0.0, 0.372]

# current pixels
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.416]

# reference windows, 35% of the period as at 1.0625 GHz
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.292]

# decisions
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.372]
output_ns = [0.0, 0.372]

# fetch requests to the reference cache and pixel source
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.372]
output_ns = [0.0, 0.372]

# register ring, on its own clock
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.372]
output_ns = [0.0, 0.372]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput in cycles, from the workload run, as at 1.0625 GHz
[[goal]]
figure = "bench_refined_mb_cycles"
max = 260

[[goal]]
figure = "bench_passthrough_mb_cycles"
max = 4

# frozen outline of the 1.0625 GHz grade: the 291.6 x 181.44 um box
[[goal]]
figure = "die_area_um2"
max = 52908.0
