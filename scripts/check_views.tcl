# Read-back of the hand-off views, one part a session, run by scripts/run_check_views.sh

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set design muriqui_hfb
set part [env_or VIEWS_PART ""]
set views [file normalize [env_or VIEWS_DIR $root/build/views]]
set work [file normalize [env_or VIEWS_WORK [file dirname $views]/checks/views]]
set kit [file normalize [env_or KIT_DIR [file dirname $views]/kit]]
set odb_file [file normalize [env_or FINAL_ODB [file dirname $views]/final/$design.odb]]
set corner [env_or CORNER tt]
set mode [env_or MODE func]
set cell_dir [env_or PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $work

proc item {key ok text {details {}}} {
  puts "ITEM $key [expr {$ok ? "PASS" : "FAIL"}] $text"
  foreach line $details {
    puts "  $line"
  }
}

# A part that stops early prints no DONE line, and the runner fails its items
proc done {} {
  puts "DONE $::part"
  exit 0
}

proc require_files {files keys} {
  foreach file $files {
    if {![file readable $file]} {
      foreach key $keys {
        item $key 0 "$file not found"
      }
      done
    }
  }
}

# Ports of the netlist's module header, one {name direction} pair a bit
proc netlist_ports {file} {
  set channel [open $file]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[dict size $ports] > 0 && [regexp {^\s*(wire|reg|assign|endmodule|\S+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {[dict size $ports] == 0} {
    error "no port declarations in $file"
  }
  return $ports
}

# Port names grouped by bus, for short messages
proc port_summary {names {limit 12}} {
  set groups {}
  foreach name $names {
    regsub {\[\d+\]$} $name {} base
    dict lappend groups $base $name
  }
  set words {}
  dict for {base bits} $groups {
    if {[llength $bits] > 1} {
      lappend words "$base\[*\] x[llength $bits]"
    } else {
      lappend words [lindex $bits 0]
    }
  }
  if {[llength $words] > $limit} {
    set words [concat [lrange $words 0 [expr {$limit - 1}]] "and [expr {[llength $words] - $limit}] more"]
  }
  return [join $words ", "]
}

proc read_figures {file} {
  set channel [open $file]
  set figures [read $channel]
  close $channel
  return $figures
}

proc write_figures {file figures} {
  set channel [open $file.new w]
  dict for {key value} $figures {
    puts $channel [list $key $value]
  }
  close $channel
  file rename -force $file.new $file
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

# Liberty and netlist of the block at one corner
proc read_block {corner_name spef} {
  global cell_dir kit sram_masters views design
  read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner_name.lib
  foreach master $sram_masters {
    read_liberty $kit/${master}_TT_1p8V_25C.lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $spef
}

# Port figures that the model must reproduce: clk_line to the output arrival at the
# SDC's load, and the setup and hold requirement at an input against clk_line at the
# block's pin. The same procedure measures the block and the model.
set compared_outputs {eg_data[0] eg_valid}
set compared_inputs {ts_load eg_ready}

proc output_arrival {port edge} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                      -group_path_count 20 -endpoint_path_count 20] {
    if {[get_name [get_property $path_end startpoint_clock]] ne "clk_line"} {
      continue
    }
    set arrival [ns [$path_end data_arrival_time]]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}

# The model keeps the largest requirement over every register that the input reaches
proc input_requirement {port edge check} {
  set worst ""
  set delay [dict get {setup max hold min} $check]
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check]} {
      continue
    }
    set arrival [ns [$path_end data_arrival_time]]
    set latency [ns [$path_end target_clk_delay]]
    set margin [ns [$path_end margin]]
    if {$check eq "setup"} {
      set value [expr {$arrival - $latency + $margin}]
    } else {
      set value [expr {$latency - $arrival + $margin}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc port_figures {} {
  global compared_outputs compared_inputs
  set figures {}
  foreach port $compared_outputs {
    foreach edge {rise fall} {
      dict set figures "clk_line to $port $edge" [output_arrival $port $edge]
    }
  }
  foreach port $compared_inputs {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        dict set figures "$check at $port $edge" [input_requirement $port $edge $check]
      }
    }
  }
  return $figures
}

proc set_port_references {} {
  global compared_outputs compared_inputs
  set_output_delay 0.0 -clock clk_line [get_ports $compared_outputs]
  set_input_delay 0.0 -clock clk_line [get_ports $compared_inputs]
}

# lef
proc check_lef {} {
  global views design odb_file cell_dir
  set keys {lef_macro lef_size lef_pins lef_pin_edges lef_power_pins lef_keepout}
  set lef $views/$design.lef
  require_files [list $lef $odb_file $views/$design.v] $keys

  if {[catch {
    read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $lef
  } message]} {
    foreach key $keys {
      item $key 0 "OpenROAD cannot read $lef: $message"
    }
    done
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    foreach key $keys {
      item $key 0 "$lef has no macro $design"
    }
    done
  }
  item lef_macro [expr {[$master getType] eq "BLOCK"}] "OpenROAD reads $design as a macro of class [$master getType]"

  # The final layout in a database of its own, so that the LEF is read as a chip would
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $odb_file
  set block [[$final_db getChip] getBlock]
  set die [$block getDieArea]
  set layout_dbu [expr {double([$block getDbUnitsPerMicron])}]
  set lef_dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set die_box [list 0.0 0.0 [expr {([$die xMax] - [$die xMin]) / $layout_dbu}] [expr {([$die yMax] - [$die yMin]) / $layout_dbu}]]
  lassign $die_box - - die_width die_height
  set lef_width [expr {[$master getWidth] / $lef_dbu}]
  set lef_height [expr {[$master getHeight] / $lef_dbu}]
  item lef_size [expr {abs($lef_width - $die_width) < 0.001 && abs($lef_height - $die_height) < 0.001}] \
    [format "LEF %.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]

  # pins against the netlist's ports
  set ports [netlist_ports $views/$design.v]
  set missing {}
  set wrong_direction {}
  dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend missing $name
    } elseif {[string tolower [$mterm getIoType]] ne $direction} {
      lappend wrong_direction "$name ([string tolower [$mterm getIoType]], netlist $direction)"
    }
  }
  set extra {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
      lappend extra [$mterm getName]
    }
  }
  set details {}
  if {[llength $missing]} {
    lappend details "no pin for [port_summary $missing]"
  }
  if {[llength $wrong_direction]} {
    lappend details "direction differs: [join [lrange $wrong_direction 0 9] {, }]"
  }
  if {[llength $extra]} {
    lappend details "pins not in the netlist: [port_summary $extra]"
  }
  item lef_pins [expr {![llength $details]}] "[dict size $ports] netlist ports, [llength [$master getMTerms]] LEF pins" $details

  # pin shapes against the layout's pins: edge, layer and place
  set offside {}
  set moved {}
  set checked 0
  dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    set bterm [$block findBTerm $name]
    if {$mterm eq "NULL"} {
      continue
    }
    if {$bterm eq "NULL"} {
      lappend offside "$name has no pin in the layout"
      continue
    }
    set layout_shapes [layout_pin_shapes $bterm $die $layout_dbu]
    set lef_shapes [lef_pin_shapes $mterm $lef_dbu]
    set verdict [compare_pin_shapes $name $layout_shapes $lef_shapes $die_box]
    if {[lindex $verdict 0] ne ""} {
      lappend offside [lindex $verdict 0]
    }
    if {[lindex $verdict 1] ne ""} {
      lappend moved [lindex $verdict 1]
    }
    incr checked
  }
  set details [concat [lrange $offside 0 9] [lrange $moved 0 9]]
  if {[llength $offside] > 10 || [llength $moved] > 10} {
    lappend details "[llength $offside] off their edge or layer, [llength $moved] moved in all"
  }
  item lef_pin_edges [expr {![llength $offside] && ![llength $moved]}] \
    "$checked pins on the layout's edge and layer, at the layout's place" $details

  # power pins follow the layout's own, wherever it puts them
  set details {}
  set power_ok 1
  foreach {name use} {VPWR POWER VGND GROUND} {
    set mterm [$master findMTerm $name]
    set bterm [$block findBTerm $name]
    if {$mterm eq "NULL" || $bterm eq "NULL"} {
      set power_ok 0
      lappend details "$name: LEF pin [expr {$mterm eq "NULL" ? "missing" : "present"}], layout pin [expr {$bterm eq "NULL" ? "missing" : "present"}]"
      continue
    }
    if {[$mterm getSigType] ne $use} {
      set power_ok 0
      lappend details "$name has USE [$mterm getSigType]"
    }
    set layout_shapes [layout_pin_shapes $bterm $die $layout_dbu]
    set lef_shapes [lef_pin_shapes $mterm $lef_dbu]
    set verdict [compare_pin_shapes $name $layout_shapes $lef_shapes $die_box 0]
    if {[lindex $verdict 1] ne ""} {
      set power_ok 0
      lappend details [lindex $verdict 1]
    }
    set edges {}
    set layers {}
    foreach shape $lef_shapes {
      lassign $shape layer rect
      dict set layers $layer 1
      foreach edge [edges_touched $rect $die_box] {
        dict set edges $edge 1
      }
    }
    set inset [expr {min([lindex [lindex $lef_shapes 0 1] 0], $die_width - [lindex [lindex $lef_shapes 0 1] 2])}]
    lappend details [format "%s: %d shapes on %s as in the layout, touching %s (the first ends %.2f um from the die edge)" \
      $name [llength $lef_shapes] [join [dict keys $layers] {, }] \
      [expr {[dict size $edges] ? [join [dict keys $edges] {, }] : "no die edge"}] $inset]
  }
  item lef_power_pins $power_ok "VPWR and VGND match the layout's power pins" $details

  # keep-out: the hard placement blockage at the north-east corner
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [list [expr {([$box xMin] - [$die xMin]) / $layout_dbu}] [expr {([$box yMin] - [$die yMin]) / $layout_dbu}] \
        [expr {([$box xMax] - [$die xMin]) / $layout_dbu}] [expr {([$box yMax] - [$die yMin]) / $layout_dbu}]]
    }
  }
  if {$keepout eq ""} {
    item lef_keepout 0 "no hard placement blockage at the north-east corner of $odb_file"
    done
  }
  set details {}
  set covered 1
  foreach layer {met1 met2 met3 met4} {
    set rects {}
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer} {
        lappend rects [list [expr {[$obstruction xMin] / $lef_dbu}] [expr {[$obstruction yMin] / $lef_dbu}] \
          [expr {[$obstruction xMax] / $lef_dbu}] [expr {[$obstruction yMax] / $lef_dbu}]]
      }
    }
    set gap [uncovered_area $keepout $rects]
    if {$gap > 0.0} {
      set covered 0
      lappend details [format "%s: %.1f um2 of the keep-out without OBS" $layer $gap]
    }
  }
  item lef_keepout $covered [format "OBS on met1 to met4 over the keep-out (%.2f, %.2f) to (%.2f, %.2f)" {*}$keepout] $details
  done
}

# {layer {x0 y0 x1 y1}} in um from the die's lower left corner
proc layout_pin_shapes {bterm die dbu} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [list [expr {([$box xMin] - [$die xMin]) / $dbu}] \
        [expr {([$box yMin] - [$die yMin]) / $dbu}] [expr {([$box xMax] - [$die xMin]) / $dbu}] [expr {([$box yMax] - [$die yMin]) / $dbu}]]]
    }
  }
  return $shapes
}

proc lef_pin_shapes {mterm dbu} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend shapes [list [$layer getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]]
    }
  }
  return $shapes
}

proc edges_touched {rect die_box} {
  lassign $rect x0 y0 x1 y1
  lassign $die_box dx0 dy0 dx1 dy1
  set edges {}
  foreach {edge touches} [list west [expr {abs($x0 - $dx0) < 0.001}] east [expr {abs($x1 - $dx1) < 0.001}] \
                            south [expr {abs($y0 - $dy0) < 0.001}] north [expr {abs($y1 - $dy1) < 0.001}]] {
    if {$touches} {
      lappend edges $edge
    }
  }
  return $edges
}

# {offside moved}: an empty string where the LEF pin agrees with the layout
proc compare_pin_shapes {name layout_shapes lef_shapes die_box {on_edge 1}} {
  if {![llength $lef_shapes]} {
    return [list "$name has no shape" ""]
  }
  set offside ""
  if {$on_edge} {
    set wanted {}
    foreach shape $layout_shapes {
      foreach edge [edges_touched [lindex $shape 1] $die_box] {
        dict set wanted "[lindex $shape 0] $edge" 1
      }
    }
    set found {}
    foreach shape $lef_shapes {
      set edges [edges_touched [lindex $shape 1] $die_box]
      if {![llength $edges]} {
        set offside "$name: a [lindex $shape 0] shape touches no die edge"
      }
      foreach edge $edges {
        dict set found "[lindex $shape 0] $edge" 1
      }
    }
    if {$offside eq "" && [lsort [dict keys $found]] ne [lsort [dict keys $wanted]]} {
      set offside "$name: LEF on [join [dict keys $found] {, }], layout on [join [dict keys $wanted] {, }]"
    }
  }
  set moved ""
  foreach shape $layout_shapes {
    set match 0
    foreach other $lef_shapes {
      if {[lindex $other 0] ne [lindex $shape 0]} {
        continue
      }
      set same 1
      foreach a [lindex $shape 1] b [lindex $other 1] {
        if {abs($a - $b) >= 0.001} {
          set same 0
        }
      }
      if {$same} {
        set match 1
        break
      }
    }
    if {!$match} {
      set moved "$name: no LEF shape at the layout's [lindex $shape 0] ([join [lindex $shape 1] {, }])"
      break
    }
  }
  if {$moved eq "" && [llength $lef_shapes] != [llength $layout_shapes]} {
    set moved "$name: [llength $lef_shapes] LEF shapes, [llength $layout_shapes] in the layout"
  }
  return [list $offside $moved]
}

# Area of box that no rectangle covers, by vertical slabs
proc uncovered_area {box rects} {
  lassign $box bx0 by0 bx1 by1
  set xs [list $bx0 $bx1]
  set clipped {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $bx0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y0 [expr {max($y0, $by0)}]
    set y1 [expr {min($y1, $by1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -real -unique $xs]
  set gap 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set reached $by0
    set open 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reached} {
        set open [expr {$open + $y0 - $reached}]
      }
      set reached [expr {max($reached, $y1)}]
    }
    set open [expr {$open + max(0.0, $by1 - $reached)}]
    set gap [expr {$gap + $open * ($right - $left)}]
  }
  return $gap
}

# model: the Liberty view at one corner, read as a chip's STA would
proc check_model {} {
  global views design corner corner_names work
  set corner_name [dict get $corner_names $corner]
  set lib $views/${design}_$corner_name.lib
  set keys [list lib_read_$corner lib_ports_$corner lib_outputs_$corner lib_inputs_$corner lib_west_$corner lib_arcs_$corner]
  require_files [list $lib $views/$design.v] $keys

  if {[catch {read_liberty $lib} message]} {
    foreach key $keys {
      item $key 0 "OpenSTA cannot read $lib: $message"
    }
    done
  }
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    foreach key $keys {
      item $key 0 "$lib has [llength $cells] cells named $design"
    }
    done
  }
  set cell [lindex $cells 0]
  item lib_read_$corner 1 "OpenSTA reads [file tail $lib] with cell [get_full_name $cell]"

  # ports and directions
  set ports [netlist_ports $views/$design.v]
  set details {}
  dict for {name direction} $ports {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      lappend details "$name: missing"
    } elseif {[get_property $port direction] ne $direction} {
      lappend details "$name: [get_property $port direction], netlist $direction"
    }
  }
  item lib_ports_$corner [expr {![llength $details]}] "[dict size $ports] netlist ports with their direction" [lrange $details 0 19]

  # arcs by pin, as {role from role from ...}
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [get_name [$arc_set to]]
    dict lappend arcs $to [$arc_set role] [expr {$from eq "NULL" ? "" : [get_name $from]}]
  }
  set clock_inputs {}
  dict for {name direction} $ports {
    set port [$cell find_liberty_port $name]
    if {$direction eq "input" && $port ne "NULL" && [get_property $port is_clock]} {
      lappend clock_inputs $name
    }
  }

  # every output launched from a clock pin. The west ports are timed against clk_ing_o at
  # its pin (specification, section Ports), so for them clk_ing_o counts as the clock pin,
  # provided that clk_ing_o itself has an arc from a clock input.
  proc clocked_by {arcs name clocks} {
    if {[dict exists $arcs $name]} {
      foreach {role from} [dict get $arcs $name] {
        if {$role in {"Reg Clk to Q" "rising_edge" "falling_edge"} && $from in $clocks} {
          return 1
        }
      }
    }
    return 0
  }
  set west_clocks $clock_inputs
  if {[clocked_by $arcs clk_ing_o $clock_inputs]} {
    lappend west_clocks clk_ing_o
  }
  set unclocked {}
  dict for {name direction} $ports {
    if {$direction ne "output"} {
      continue
    }
    set clocked [clocked_by $arcs $name [expr {[string match ing_* $name] ? $west_clocks : $clock_inputs}]]
    if {!$clocked} {
      lappend unclocked $name
    }
  }
  set details {}
  if {[llength $unclocked]} {
    lappend details "no arc from a clock pin ([join $clock_inputs {, }]): [port_summary $unclocked]"
  }
  foreach name $unclocked {
    if {[dict exists $arcs $name]} {
      lappend details "$name has only: [arc_text [dict get $arcs $name]]"
    }
  }
  item lib_outputs_$corner [expr {![llength $unclocked]}] "every output has an arc from a clock pin" $details

  # every data input checked both ways. Clocks, case values and the asynchronous resets
  # are not data inputs.
  set not_data {clk_line scan_clk test_mode scan_en rst_line_n rst_mem_n rst_ing_n}
  set unchecked {}
  dict for {name direction} $ports {
    if {$direction ne "input" || $name in $not_data} {
      continue
    }
    set checks {}
    set clocks [expr {[string match ing_* $name] ? $west_clocks : $clock_inputs}]
    if {[dict exists $arcs $name]} {
      foreach {role from} [dict get $arcs $name] {
        if {$role in {setup hold} && $from in $clocks} {
          dict set checks $role 1
        }
      }
    }
    if {[dict size $checks] < 2} {
      lappend unchecked [list $name [dict keys $checks]]
    }
  }
  set names {}
  foreach entry $unchecked {
    lappend names [lindex $entry 0]
  }
  set details {}
  if {[llength $unchecked]} {
    lappend details "without setup and hold against a clock pin: [port_summary $names]"
    foreach entry $unchecked {
      if {[llength [lindex $entry 1]]} {
        lappend details "[lindex $entry 0] has [lindex $entry 1] only"
      }
    }
  }
  item lib_inputs_$corner [expr {![llength $unchecked]}] "every data input has setup and hold checks" [lrange $details 0 12]

  # West ports are timed against clk_ing_o at the pin. write_timing_model makes arcs only
  # to clocks defined on input ports; flow/lib_ports.py writes them into the view.
  set west {}
  set related {}
  dict for {name direction} $ports {
    if {![string match ing_* $name]} {
      continue
    }
    lappend west $name
    set text [expr {[dict exists $arcs $name] ? [arc_text [dict get $arcs $name]] : "no arc"}]
    dict lappend related $text $name
  }
  set details {}
  set west_ok 1
  dict for {text names} $related {
    lappend details "[port_summary $names]: $text"
    foreach name $names {
      set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
      set wanted [expr {[dict get $ports $name] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
      foreach role $wanted {
        set found 0
        foreach {arc_role from} $roles {
          if {$arc_role eq $role && $from eq "clk_ing_o"} {
            set found 1
          }
        }
        if {!$found} {
          set west_ok 0
        }
      }
    }
  }
  if {!$west_ok} {
    lappend details "a west port lacks its check or arc against clk_ing_o"
  }
  item lib_west_$corner $west_ok "west ports related to clk_ing_o" $details

  # Port arcs against the block's own timing, in a one-instance netlist. The clock is
  # propagated as in a chip after its tree: with an ideal clock OpenSTA takes the model's
  # max_clock_tree_path (3.0 ns at tt) off every clk_line arc.
  set top $work/model_top_$corner.v
  set channel [open $top w]
  puts $channel "module views_top ([join [dict keys [bus_ports $ports]] {, }]);"
  dict for {base range} [bus_ports $ports] {
    lassign $range direction msb
    puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:0\] "}]$base;"
  }
  set connections {}
  foreach base [dict keys [bus_ports $ports]] {
    lappend connections ".$base\($base\)"
  }
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  set reference $work/block_$corner.figures
  if {[catch {
    read_verilog $top
    link_design views_top
    create_clock -name clk_line -period 12.8 [get_ports clk_line]
    set_propagated_clock [all_clocks]
    set_load 0.020 [all_outputs]
    set_port_references
    set model_figures [port_figures]
  } message]} {
    item lib_arcs_$corner 0 "the model does not time in a netlist: $message"
    done
  }
  dict for {key value} $model_figures {
    puts [format "FIGURE %-28s %s" $key $value]
  }
  if {![file readable $reference]} {
    item lib_arcs_$corner 0 "no figures of the block's own timing ($reference)"
    done
  }
  set block_figures [read_figures $reference]
  set details {}
  set arcs_ok 1
  dict for {key model_value} $model_figures {
    set block_value [expr {[dict exists $block_figures $key] ? [dict get $block_figures $key] : ""}]
    if {$model_value eq "" || $block_value eq ""} {
      set arcs_ok 0
      lappend details [format "%-28s model %s, block %s" $key \
        [expr {$model_value eq "" ? "none" : [format %.3f $model_value]}] [expr {$block_value eq "" ? "none" : [format %.3f $block_value]}]]
      continue
    }
    set limit [expr {max(0.02 * abs($block_value), 0.010)}]
    set difference [expr {$model_value - $block_value}]
    set ok [expr {abs($difference) <= $limit}]
    if {!$ok} {
      set arcs_ok 0
    }
    lappend details [format "%-28s model %7.3f, block %7.3f ns, %+.3f (limit %.3f)%s" $key $model_value $block_value \
      $difference $limit [expr {$ok ? "" : "  over"}]]
  }
  item lib_arcs_$corner $arcs_ok "port arcs within 2% or 10 ps of the block's own timing" $details
  done
}

proc arc_text {roles} {
  set words {}
  foreach {role from} $roles {
    dict set words "[expr {$from eq "" ? "" : "$from "}]$role" 1
  }
  return [join [dict keys $words] ", "]
}

# {base {direction msb}} with msb empty for a scalar port
proc bus_ports {ports} {
  set buses {}
  dict for {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set msb [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
      dict set buses $base [list $direction $msb]
    } else {
      dict set buses $name [list $direction ""]
    }
  }
  return $buses
}

# block: the figures of the block's own timing that the model is compared with. The model
# is written without the port drivers, port delays and derates, so the same are left out
# here, while the SDC's output load stays.
proc check_block {} {
  global views design corner corner_names work root
  set corner_name [dict get $corner_names $corner]
  set spef $views/${design}_$corner_name.spef
  set figures_file $work/block_$corner.figures
  file delete -force $figures_file
  require_files [list $spef $views/$design.v] [list block_$corner]
  read_block $corner_name $spef

  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  read_sdc $root/constraints/func.sdc
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command ""
    rename sdc_$command $command
  }
  unset_timing_derate
  set_propagated_clock [all_clocks]
  set_port_references

  set figures [port_figures]
  write_figures $figures_file $figures
  dict for {key value} $figures {
    puts [format "FIGURE %-28s %s" $key $value]
  }
  item block_$corner [expr {[lsearch -exact [dict values $figures] ""] < 0}] "the block's own port timing at $corner_name"
  done
}

# sdc: worst slack of one mode with one SDC on the netlist and the typical parasitics
proc check_sdc {} {
  global views design mode work root
  set source [env_or SDC_SOURCE view]
  set key sdc_${mode}_$source
  set sdc [expr {$source eq "view" ? "$views/$mode.sdc" : "$root/constraints/$mode.sdc"}]
  set figures_file $work/sdc_${mode}_$source.figures
  file delete -force $figures_file
  require_files [list $sdc $views/${design}_tt_025C_1v80.spef $views/$design.v] [list $key]
  read_block tt_025C_1v80 $views/${design}_tt_025C_1v80.spef

  # the constraints as the flow reads them for the views
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    item $key 0 "OpenSTA cannot read $sdc: $message"
    done
  }
  if {$source ne "view"} {
    set_propagated_clock [all_clocks]
  }
  set unmatched [regexp -all -line {^Warning.*not found} $log]

  set figures [dict create \
    setup [worst_slack -max] \
    hold [worst_slack -min] \
    setup_total [total_negative_slack -max] \
    hold_total [total_negative_slack -min] \
    unmatched $unmatched \
    clocks [llength [all_clocks]]]
  write_figures $figures_file $figures
  item $key 1 [format "%s: worst setup %.4f ns, hold %.4f ns, %d clocks, %d objects not found" \
    [file tail $sdc] [dict get $figures setup] [dict get $figures hold] [dict get $figures clocks] $unmatched]
  done
}

proc check_sdc_compare {} {
  global mode work
  set view_file $work/sdc_${mode}_view.figures
  set source_file $work/sdc_${mode}_constraints.figures
  foreach file [list $view_file $source_file] {
    if {![file readable $file]} {
      item sdc_$mode 0 "no figures in $file"
      done
    }
  }
  set view [read_figures $view_file]
  set source [read_figures $source_file]
  set details {}
  set ok 1
  foreach check {setup hold} {
    set difference [expr {[dict get $view $check] - [dict get $source $check]}]
    if {abs($difference) > 0.005} {
      set ok 0
    }
    lappend details [format "%-5s view %.4f, constraints/%s.sdc %.4f ns, %+.4f" $check [dict get $view $check] $mode \
      [dict get $source $check] $difference]
  }
  lappend details [format "total negative slack, view and constraints: setup %.4f and %.4f, hold %.4f and %.4f ns" \
    [dict get $view setup_total] [dict get $source setup_total] [dict get $view hold_total] [dict get $source hold_total]]
  if {[dict get $view unmatched] > 0} {
    set ok 0
  }
  lappend details "[dict get $view unmatched] objects of the view not found, [dict get $view clocks] clocks (constraints [dict get $source clocks])"
  if {[dict get $view clocks] != [dict get $source clocks]} {
    set ok 0
  }
  item sdc_$mode $ok "$mode.sdc gives the block's own slack within 5 ps" $details
  done
}

switch -- $part {
  lef { check_lef }
  model { check_model }
  block { check_block }
  sdc { check_sdc }
  sdc_compare { check_sdc_compare }
  default {
    puts "usage: VIEWS_PART=lef|model|block|sdc|sdc_compare \[VIEWS_DIR=dir\] openroad|sta -exit scripts/check_views.tcl"
    exit 1
  }
}
