kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[goal]]
figure = "bench_ingress_words_per_kcycle"
min = 2000

# Outline at 62% utilization with the protected-operation fixes: their
# slice placed 479,138 um2 of cells; at 61.5% placed that takes 779,100 um2
# of rows, about 116 sites more width than 1,122.72 x 1,262.52 um
[[goal]]
figure = "die_area_um2"
max = 1488000
