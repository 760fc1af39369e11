# Settings of cem_top beside its limits

[[mode]]
name = "func"
sdc = ["constraints/cem_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cem_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cem_top_shift.sdc"]

# The specification's port budgets hold in shift mode too, so that every path
# stays timed there; the scan ports are static outside shift and keep
# 0.5 ns outside.
[[timing.port]]
name = "a_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "b_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "fw_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# In shift mode test_mode takes the reset ports straight to every register,
# and they are timed as the scan ports are.
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice0.rst_core_n", "u_slice1.rst_core_n", "u_slice2.rst_core_n", "u_slice3.rst_core_n"]
modes = ["func", "mbist"]
reason = "each slice takes the reset port through its own reset synchronizer, inside the hardened block, where the slice's own run judges it"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "each reset port enters its domain's reset synchronizer, which takes both edges through two flip-flops, and the core reset port also enters the register side's two-flop synchronizer in the register port"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass their ports straight to the reset pins, so that scan controls every reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "the register side's request level enters the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.busy_level"]
reason = "the core side's busy level enters the register side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.command_write", "u_register_port.command_address", "u_register_port.command_wdata"]
reason = "the command is held steady while the request level is high, and the core side reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata"]
reason = "the read data is held while the busy level is high, and the register side takes it only after the synchronized busy level"

# The testbench's own SRAM models behave as the kit's and can make one cell
# read as 1 in the memories that +sram_stuck names, so that a run sees memory
# BIST fail and name the right SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]
