# Static IR drop with simulated activity

# Read the settings from the environment
# A missing setting or file stops the run, so that no figure comes from a
# partial design.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power: setting $name is missing"
  }
  return $::env($name)
}

proc optional_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "power: input $path is missing or empty"
  }
  return $path
}

set def [input_file [setting POWER_DEF]]
set lefs [lmap lef [setting POWER_LEFS] {input_file $lef}]
set libs [lmap lib [setting POWER_LIBS] {input_file $lib}]
set sdc [input_file [setting POWER_SDC]]
set vcd [input_file [setting POWER_VCD]]
set scope [setting POWER_SCOPE]
set out [setting POWER_OUT]
set nets [setting POWER_NETS]
set feeds [optional_setting POWER_FEEDS]
set block_power [optional_setting POWER_BLOCK_POWER]
set rcx_rules [optional_setting POWER_RCX_RULES]
set unsimulated [setting POWER_UNSIMULATED]
set outline_feed [expr {[optional_setting POWER_OUTLINE_FEED] eq "1"}]
set sram_table [optional_setting POWER_SRAM_TABLE]
file mkdir $out

# Read the layout and its libraries
puts "power: reading [llength $lefs] LEF files and $def"
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "power: reading [llength $libs] Liberty files and $sdc"
foreach lib $libs {
  read_liberty $lib
}
read_sdc $sdc

# Take the supply from the cells' Liberty
# The first Liberty file is the cells' own, whose nominal voltage is the
# corner's supply.
set handle [open [lindex $libs 0]]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  error "power: no nom_voltage in [lindex $libs 0]"
}
puts "power: supply $supply V from [file tail [lindex $libs 0]]"

# Extract the wires
# A routed layout is extracted. A placed one has no wires yet, so its
# switching power counts pin capacitance alone.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  if {$rcx_rules eq ""} {
    error "power: $routed routed nets but no extraction rules (POWER_RCX_RULES)"
  }
  puts "power: extracting $routed routed nets"
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file [input_file $rcx_rules]
} else {
  puts "power: note, the layout has no routed nets, so switching power counts pin capacitance alone"
}

# Read the activity of every simulated pin
# Cells without logic are left out of the simulation netlist, so only their
# pins may lack activity.
proc read_activity {vcd scope out} {
  puts "power: reading activity of $scope from $vcd"
  read_vcd -scope $scope $vcd
  set report $out/unannotated.txt
  report_activity_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set annotated -1
  set missing {}
  set listing 0
  foreach line $lines {
    if {[regexp {^vcd\s+([0-9]+)} $line -> count]} {
      set annotated $count
    } elseif {[string match "Unannotated pins:*" $line]} {
      set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
      lappend missing [string trim $line]
    }
  }
  if {$annotated <= 0} {
    error "power: no pin of $scope took activity from $vcd"
  }
  set bare 0
  set real {}
  foreach name $missing {
    set pin [get_pins -quiet $name]
    set master ""
    if {$pin ne ""} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    set known 0
    foreach pattern $::unsimulated {
      if {[string match $pattern $master]} {
        set known 1
      }
    }
    if {$known} {
      incr bare
    } else {
      lappend real $name
    }
  }
  puts "power: $annotated pins with simulated activity, $bare pins of cells without logic left out"
  if {[llength $real] > 0} {
    error "power: [llength $real] pins without simulated activity, first [lrange $real 0 4]"
  }
}

# Find a leaf instance by its full name, which may hold brackets
proc leaf_cell {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    error "power: no single instance $name"
  }
  return $cell
}

# Weigh the SRAM clock pins as the controllers drive them
# The timer weighs each state of an SRAM clock pin by the product of its
# enables' duties, as if they were independent, while in memory BIST they
# switch together. The table gives each clock pin's power both ways from the
# same dump: from the states at its edges, and by the timer's rule from the
# pins' duties. The difference is returned per instance.
proc sram_corrections {scope} {
  if {$::sram_table eq ""} {
    return {}
  }
  set handle [open [input_file $::sram_table]]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 0] ne "scope\tinstance\tcell\tpin\trising_edges\tdriven_w\tindependent_w"} {
    error "power: $::sram_table does not start with its header"
  }
  set corrections {}
  set driven_sum 0.0
  set timer_sum 0.0
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 5]]
        || ![string is double -strict [lindex $fields 6]]} {
      error "power: line not understood in $::sram_table: $line"
    }
    lassign $fields row_scope name cell pin edges driven timer
    if {$row_scope ne $scope} {
      continue
    }
    if {[get_property [leaf_cell $name] ref_name] ne $cell} {
      error "power: $name of $scope is not a $cell, as $::sram_table says"
    }
    if {![dict exists $corrections $name]} {
      dict set corrections $name 0.0
    }
    dict set corrections $name [expr {[dict get $corrections $name] + $driven - $timer}]
    set driven_sum [expr {$driven_sum + $driven}]
    set timer_sum [expr {$timer_sum + $timer}]
  }

  # Every SRAM of the level must be in the table
  foreach cell [get_cells *] {
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_memory] && ![dict exists $corrections [get_full_name $cell]]} {
      error "power: SRAM [get_full_name $cell] of $scope is not in $::sram_table"
    }
  }
  puts [format "power: SRAM clock pins of %s: %.2f mW with independent enables, %.2f mW as driven, %d SRAMs" \
    $scope [expr {$timer_sum * 1e3}] [expr {$driven_sum * 1e3}] [dict size $corrections]]
  return $corrections
}

proc correction_sum {corrections} {
  set sum 0.0
  dict for {name watts} $corrections {
    set sum [expr {$sum + $watts}]
  }
  return $sum
}

read_activity $vcd $scope $out
set design [sta::design_power [sta::cmd_scene]]
set total [lindex $design 3]
report_power > $out/power.txt
puts [format "power: %.2f mW in all, %.2f mW of it in macros" [expr {$total * 1e3}] [expr {[lindex $design 19] * 1e3}]]

# Add the SRAM corrections to the grid's currents
# A power set on an instance adds to what the timer gives it.
set own_corrections [sram_corrections $scope]
dict for {name watts} $own_corrections {
  if {$watts != 0.0} {
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst [leaf_cell $name]] getName] -power $watts
  }
}
set total [expr {$total + [correction_sum $own_corrections]}]
if {$sram_table ne ""} {
  puts [format "power: %.2f mW in all with the SRAM clock pins as driven" [expr {$total * 1e3}]]
}

# Add the power of hardened blocks
# A block's timing view carries no power, so each instance takes the power
# that its own level's run found for it in the same window.
if {$block_power ne ""} {
  set handle [open [input_file $block_power]]
  set count 0
  set listed {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "power: line not understood in $block_power: $line"
    }
    lassign $line name watts
    lappend listed $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "power: $block_power names $name, which the layout lacks"
    }
    set own [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
    if {$own > 1e-6} {
      error "power: $name already draws [format %.3g $own] W from its view, so its power would count twice"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    puts [format "power: %s draws %.2f mW" $name [expr {$watts * 1e3}]]
    set total [expr {$total + $watts}]
    incr count
  }
  close $handle
  if {$count == 0} {
    error "power: $block_power names no instance"
  }

  # Every other macro must draw power from its own view
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] in $listed} {
      continue
    }
    set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    if {$own <= 0.0} {
      error "power: macro [$inst getName] draws no power from its view and has none in $block_power"
    }
  }
}
puts [format "power: %.2f mW drawn from the grid" [expr {$total * 1e3}]]

# Write the feed points
# A list gives the points where the level above joins the pins, and each
# must lie on a pin.
proc pin_boxes {block net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc write_sources {block units net volts feeds path} {
  set boxes [pin_boxes $block $net]
  set handle [open $feeds]
  set points 0
  set strays 0
  set sources [open $path w]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      error "power: line not understood in $feeds: $line"
    }
    lassign $line name layer x y
    if {$name ne [$net getName]} {
      continue
    }
    set on_pin 0
    foreach box $boxes {
      lassign $box pin_layer xmin ymin xmax ymax
      if {$pin_layer eq $layer && $x * $units >= $xmin && $x * $units <= $xmax && $y * $units >= $ymin && $y * $units <= $ymax} {
        set on_pin 1
      }
    }
    if {!$on_pin} {
      incr strays
      continue
    }
    puts $sources [format "%.3f, %.3f, 1.0, %.4f" $x $y $volts]
    incr points
  }
  close $handle
  close $sources
  if {$strays > 0} {
    error "power: $strays feed points of [$net getName] in $feeds lie on none of its supply pins"
  }
  if {$points == 0} {
    error "power: $feeds has no feed point of [$net getName]"
  }
  return $points
}

# A macro's own point in the layout
proc placed_point {inst x y} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
    default { error "power: orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
}

# Feed a net over its own supply pins
# A level is fed over its pins on their highest layer, where the level above
# joins it. Pin stubs on lower layers, such as rail ends at the outline,
# join nothing above and are left out. Each pin shape is tiled with squares
# as wide as the shape. With the outline feed, only the squares at the
# outline feed, for pins on the kit's top metal, which the parent can join
# only where they end.
proc write_pin_sources {block units net volts path outline_only} {
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set boxes [pin_boxes $block $net]
  if {[llength $boxes] == 0} {
    error "power: [$net getName] has neither supply pins nor feed points"
  }
  set top_layer ""
  foreach box $boxes {
    set level [[$tech findLayer [lindex $box 0]] getRoutingLevel]
    if {$top_layer eq "" || $level > [[$tech findLayer $top_layer] getRoutingLevel]} {
      set top_layer [lindex $box 0]
    }
  }
  set handle [open $path w]
  set shapes 0
  set squares 0
  foreach box $boxes {
    lassign $box layer xmin ymin xmax ymax
    if {$layer ne $top_layer} {
      continue
    }
    set side [expr {min($xmax - $xmin, $ymax - $ymin)}]
    set along_x [expr {$xmax - $xmin >= $ymax - $ymin}]
    set start [expr {$along_x ? $xmin : $ymin}]
    set stop [expr {$along_x ? $xmax : $ymax}]
    for {set position [expr {$start + $side / 2}]} {$position < $stop} {incr position $side} {
      set x [expr {$along_x ? $position : ($xmin + $xmax) / 2}]
      set y [expr {$along_x ? ($ymin + $ymax) / 2 : $position}]
      set edge [expr {min($x - [$die xMin], [$die xMax] - $x, $y - [$die yMin], [$die yMax] - $y)}]
      if {$outline_only && $edge > $side} {
        continue
      }
      incr squares
      puts $handle [format "%.3f, %.3f, %.3f, %.4f" [expr {$x / double($units)}] [expr {$y / double($units)}] \
        [expr {$side / double($units)}] $volts]
    }
    incr shapes
  }
  close $handle
  if {$squares == 0} {
    error "power: no pin shape of [$net getName] on $top_layer feeds the grid"
  }
  return [list $shapes $top_layer [expr {[llength $boxes] - $shapes}] $squares]
}

# Write the grid shapes for the current check
# Each wire and via of the net, and the supply pins of the cells and macros
# on it, whose own metal is the cell's or the macro's.
proc write_shapes {block net path} {
  set handle [open $path w]
  puts $handle "units [$block getDbUnitsPerMicron]"
  puts $handle "kind\tlayer\tcuts\txmin\tymin\txmax\tymax"
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set cuts 0
        set cut_layer ""
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
            set cut_layer [[$box getTechLayer] getName]
          }
        }
        puts $handle "via\t$cut_layer\t$cuts\t[$sbox xMin]\t[$sbox yMin]\t[$sbox xMax]\t[$sbox yMax]"
      } else {
        puts $handle "wire\t[[$sbox getTechLayer] getName]\t0\t[$sbox xMin]\t[$sbox yMin]\t[$sbox xMax]\t[$sbox yMax]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro_pin" : "cell_pin"}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL"} {
          continue
        }
        lassign [placed_point $inst [$geometry xMin] [$geometry yMin]] x0 y0
        lassign [placed_point $inst [$geometry xMax] [$geometry yMax]] x1 y1
        puts $handle "$kind\t[[$geometry getTechLayer] getName]\t0\t[expr {min($x0, $x1)}]\t[expr {min($y0, $y1)}]\t[expr {max($x0, $x1)}]\t[expr {max($y0, $y1)}]"
      }
    }
  }
  close $handle
}

# Solve each net
file delete -force $out/ir.tsv
set summary [open $out/ir.tsv.partial w]
puts $summary "net\ttype\tsupply_v\tpower_w\tsources"
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "power: no net $name in $def"
  }
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $name -voltage $volts
  set options {}
  if {$feeds ne ""} {
    set points [write_sources $block $units $net $volts [input_file $feeds] $out/$name.sources]
    set options [list -vsrc $out/$name.sources]
    set sources "$points feed points"
  } else {
    lassign [write_pin_sources $block $units $net $volts $out/$name.sources $outline_feed] shapes layer others squares
    set options [list -vsrc $out/$name.sources]
    set sources "$squares squares of $shapes supply pin shapes on $layer"
    if {$outline_feed} {
      append sources " at the outline"
    }
    if {$others > 0} {
      puts "power: note, $others pin shapes of $name on lower layers are left out as feeds"
    }
  }
  puts "power: solving $name ([$net getSigType], $volts V) fed at $sources"
  file delete -force $out/$name.voltage.csv $out/$name.current.csv
  analyze_power_grid -net $name {*}$options -voltage_file $out/$name.voltage.csv \
    -enable_em -em_outfile $out/$name.current.csv
  input_file $out/$name.voltage.csv
  input_file $out/$name.current.csv
  write_shapes $block $net $out/$name.shapes.tsv
  puts $summary "$name\t[$net getSigType]\t$supply\t$total\t$sources"
}
close $summary

# Write the power of each listed instance in the same window
# The level above takes these as the power of its hardened blocks.
set scopes [optional_setting POWER_INSTANCE_SCOPES]
if {$scopes ne ""} {
  set handle [open $out/instance_power.tsv w]
  set own_watts [expr {[lindex $design 3] + [correction_sum $own_corrections]}]
  foreach {name instance_scope} $scopes {
    if {$instance_scope eq $scope} {
      set watts $own_watts
    } else {
      read_activity $vcd $instance_scope $out
      set watts [lindex [sta::design_power [sta::cmd_scene]] 3]
      set watts [expr {$watts + [correction_sum [sram_corrections $instance_scope]]}]
    }
    puts [format "power: %s draws %.2f mW in the window" $name [expr {$watts * 1e3}]]
    puts $handle "$name $watts"
  }
  close $handle
}
file rename -force $out/ir.tsv.partial $out/ir.tsv
puts "power: done"
