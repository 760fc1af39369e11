# Slice constraints, scan shift mode

set slice_mode shift
source constraints/cem_slice.sdc
