kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "a_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "b_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "eg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "fw_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.6]
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
against = "mean"

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[goal]]
figure = "bench_ingress_words_per_kcycle"
min = 2000

[[goal]]
figure = "bench_mbist_cycles"
max = 30000

# Outline at 62% utilization with the protected-operation fixes: the
# slices at the width that their goal allows, the center no wider than its
# SRAMs need, at most 5,320.8 x 1,300.32 um, under the 7 mm2 ceiling
[[goal]]
figure = "die_area_um2"
max = 6919000
