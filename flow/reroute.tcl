# Reroute stage after the ECO: nets whose global-route guides cross an SRAM macro are
# routed again globally, on their own, and then in detail (flow/reroute_route.tcl).
#
# Why: the ECO's incremental global route ends with congestion (GRT-0115) where its
# repair buffers fill the gaps between the banks, and then lays the guides of some new nets
# across a bank's corner, where met1 and met2 are obstructed whole and met3 and met4 nearly
# so. Detailed routing keeps to its guides, so such a net ends in shorts with the macro.
# Run full-27's typical session left 86 markers so, all on two nets (net8033 over bank 5,
# net2679 over bank 4), and six nets had guides over a bank. Routed globally on their own,
# with the others' wires left as they are, the six nets got guides round the banks and no
# overflow (runs/reroute-macro-guides.rst).
#
# A guide counts as crossing a macro when it reaches more than one global-routing cell
# (6.9 um) inside the macro's outline; guides at the edge serve the macro's pins.
source flow/config.tcl
set_thread_count $threads

set source_db $build/eco_final.odb
if {[info exists ::env(REROUTE_INPUT)]} {
  set source_db $::env(REROUTE_INPUT)
}
set edit_db $build/reroute_edit.odb
set reroute_db $build/reroute.odb
file delete -force $edit_db $reroute_db $build/reroute_antenna.done

read_libraries
read_db $source_db
set block [ord::get_db_block]

# The ECO's routing layers and capacities (flow/eco.tcl)
set_routing_layers -signal $signal_layers -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set inside 6900
proc macro_boxes {} {
  global inside
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [expr {[$box xMin] + $inside}] [expr {[$box yMin] + $inside}] \
        [expr {[$box xMax] - $inside}] [expr {[$box yMax] - $inside}]]
    }
  }
  if {[llength $boxes] == 0} {
    error "reroute: no macro found in the block"
  }
  return $boxes
}
proc crossing_nets {} {
  set boxes [macro_boxes]
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach macro $boxes {
        lassign $macro name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          dict lappend nets [$net getName] "$name [[$guide getLayer] getName]"
        }
      }
    }
  }
  return $nets
}

set crossing [crossing_nets]
puts "reroute: [dict size $crossing] nets with guides over a macro"
dict for {name hits} $crossing {
  puts "  $name: [lsort -unique $hits]"
}
# With no net to reroute, the stage still routes once more, and fails on what is left
# (flow/reroute_route.tcl), when the input's last detailed routing left markers, when its
# report is missing, or when nets break the antenna rule: no ECO session fails on its
# markers (run full-32: 34 after the electrical session, 41 after the balance stage, 24
# after the closing session), and this stage is the last to route.
if {[dict size $crossing] == 0} {
  set input_drc ""
  if {[info exists ::env(REROUTE_INPUT_DRC)]} {
    set input_drc $::env(REROUTE_INPUT_DRC)
  }
  set input_markers -1
  if {$input_drc ne "" && [file exists $input_drc]} {
    set file [open $input_drc]
    set input_markers 0
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr input_markers
      }
    }
    close $file
  }
  set antenna_nets [check_antennas]
  puts "reroute: nothing to reroute; input markers [expr {$input_markers < 0 ? "unknown (no report $input_drc)" : $input_markers}], nets over the antenna ratio $antenna_nets"
  if {$input_markers == 0 && $antenna_nets == 0} {
    write_db $reroute_db
    exit
  }
  puts "reroute: detailed routing runs once more on the input"
  write_db $edit_db
  exit
}

# Global route of these nets alone. On full-27's touch-up database the four nets' route
# ended one track over on met2 in one routing cell, and GRT-0116 stopped the stage
# without -allow_congestion; an overflow of that size the detailed router resolves
# (flow/guides.tcl), and what matters here is checked after: no guide over a macro, and
# no marker after detailed routing (flow/reroute_route.tcl)
set_nets_to_route [dict keys $crossing]
dict for {name hits} $crossing {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion -verbose

set left [crossing_nets]
if {[dict size $left] > 0} {
  error "reroute: guides of [dict keys $left] still cross a macro"
}
puts "reroute: no guide crosses a macro now"
write_db $edit_db
