# Cells renamed after a net of the same name

# Rename each cell whose name is also a net's, in this session's copy only
proc rename_net_named_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename "${name}_cell"
      incr renamed
    }
  }
  return $renamed
}
