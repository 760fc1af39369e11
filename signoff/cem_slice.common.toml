# Settings of cem_slice beside its limits

[[mode]]
name = "func"
sdc = ["constraints/cem_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cem_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cem_slice_shift.sdc"]

# slice port budgets, the specification's share of the cycle outside the slice
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pa_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "pb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "rb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "ev_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "po_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
against = "mean"

# The slice budgets hold in shift mode too, so that every path stays timed
# there; the reset is a timed input in shift, where test mode passes it
# straight to the flip-flops.
[[timing.port]]
name = "pa_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "pb_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ev_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "po_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.2]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Synthesis builds the release stage's poke and stage-2 registers from
# states that the merger never reaches from reset, so their next-state
# logic differs from the RTL's in those states alone. The routed netlist is
# proved equal to the RTL from reset (make equiv).
[[retimed]]
registers = ["u_merger.poke_follow*", "u_merger.poke_measure*", "u_merger.r2_due*", "u_merger.r2_measure"]
reason = "synthesis uses states of the release stage that are unreachable from reset; the routed netlist is proved equal to the RTL from reset by the project's equivalence check"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "the reset port enters the slice's reset synchronizer, which takes both edges through two flip-flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer passes the port straight to the reset pins, so that scan controls every reset"

# The testbench's own SRAM models behave as the kit's and can make one cell
# read as 1 in the memories that +sram_stuck names, so that a run sees memory
# BIST fail and name the right SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]
