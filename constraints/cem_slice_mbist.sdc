# Slice constraints, MBIST mode

set slice_mode mbist
source constraints/cem_slice.sdc
