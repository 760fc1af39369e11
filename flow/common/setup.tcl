# Libraries, corners and wire values

source flow/common/helpers.tcl
source $::env(PNR_HOOKS)

# Corners
# Timing views are written one corner a session, so the corners can be narrowed.
set flow_corners [env_or FLOW_CORNERS {slow fast}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set upper [string toupper $corner]
  set libraries [concat $::env(CELL_${upper}_LIB) $::env(SRAM_${upper}_LIBS) [env_or BLOCK_${upper}_LIBS {}]]
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
