# Picture of the top's placement

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and blocks without the grid's metal
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -resolution 2 {*}$options $::env(IMAGE_FILE)
