# Pictures of a stage

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach lef [concat $::env(SRAM_LEFS) $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set stage $::env(IMAGE_STAGE)
set folder $::env(IMAGE_DIR)

# Whole die
# The view must be fitted once before the first picture can be saved.
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Placement, without the power grid, full size and small
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1400 $folder/$stage.png
save_image -area $area -width 400 $folder/${stage}_small.png

# Estimated congestion
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1400 $folder/${stage}_congestion.png

# Small copies for the run records
# The small congestion picture leaves the cells out, so that it stays a
# few hundred kilobytes.
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 320 $folder/${stage}_congestion_small.png
