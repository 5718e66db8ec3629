# Holds a placed design and the flow's settings to the floorplan and scan targets
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/config.tcl"}]
source $settings
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/place.odb"}]

if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set failures 0
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# outline
judge [expr {abs($die_width / $die_height - $aspect_ratio) < 0.01}] \
  [format "outline %.1f x %.1f um, aspect %.3f (target %.2f)" $die_width $die_height [expr {$die_width / $die_height}] $aspect_ratio]

# keep-out: the hard placement blockage in the north-east corner
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
judge [expr {$keepout ne ""}] "keep-out placement blockage exists"
if {$keepout eq ""} {
  puts "checks failed: $failures"
  exit 1
}
set keepout_share [expr {double([$keepout getDX]) * [$keepout getDY] / ([$die dx] * double([$die dy]))}]
judge [expr {[$keepout xMax] == [$die xMax] && [$keepout yMax] == [$die yMax]}] "keep-out sits in the north-east corner"
judge [expr {abs($keepout_share - $keepout_fraction) < 0.02}] \
  [format "keep-out is %.1f%% of the outline (target %.0f%%)" [expr {100 * $keepout_share}] [expr {100 * $keepout_fraction}]]

foreach layer_name $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name
        && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
        && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      set covered 1
    }
  }
  judge $covered "routing blockage covers the keep-out on $layer_name"
}

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
    lappend intruders [plain_name $inst]
  }
}
judge [expr {![llength $intruders]}] "no cell or macro in the keep-out [lrange $intruders 0 4]"

set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape xMax] > [$keepout xMin] && [$shape yMax] > [$keepout yMin]} {
      lappend wired [$net getName]
      break
    }
  }
}
judge [expr {![llength $wired]}] "no signal wire in the keep-out [lrange $wired 0 4]"

# Starting utilization: the netlist with its scan flops, before placement's repair, with
# cells (taps aside) and macros over the core less the keep-out
set start_layout [expr {[info exists ::env(START_LAYOUT)] ? $::env(START_LAYOUT) : "$build/scan.odb"}]
if {![file exists $start_layout]} {
  error "no database of the scan stage at $start_layout"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_layout
set start_block [[$start_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_master} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_in_core [expr {[microns [expr {[$core xMax] - [$keepout xMin]}]] * [microns [expr {[$core yMax] - [$keepout yMin]}]]}]
set free_core [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_in_core}]
set utilization [expr {($cell_area + $macro_area) / $free_core}]
judge [expr {abs($utilization - $target_utilization) < 0.01}] \
  [format "utilization %.1f%% (target %.0f%%): cells %.0f um2, macros %.0f um2" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] $cell_area $macro_area]

# pin sides
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
proc ports_matching {patterns} {
  global block
  set bterms {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend bterms $bterm
        break
      }
    }
  }
  return $bterms
}
set sides [dict create south $south_pins west $west_pins east $east_pins]
dict for {side patterns} $sides {
  set wrong {}
  set bterms [ports_matching $patterns]
  foreach bterm $bterms {
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend wrong [$bterm getName]
      continue
    }
    switch $side {
      south {set ok [expr {[$box yMin] == [$die yMin]}]}
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= [$keepout yMin]}]}
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  judge [expr {[llength $bterms] && ![llength $wrong]}] "[llength $bterms] $side ports on the $side edge [lrange $wrong 0 4]"
}
# No pin sits in front of a macro: the 20 um inside each pin stay clear
set blocked {}
set reach [expr {20 * $dbu}]
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box eq ""} {
    continue
  }
  set x0 [expr {[$box xMin] - ([$box xMin] == [$die xMax] ? $reach : 0)}]
  set x1 [expr {[$box xMax] + ([$box xMin] == [$die xMin] ? $reach : 0)}]
  set y0 [expr {[$box yMin] - ([$box yMax] == [$die yMax] ? $reach : 0)}]
  set y1 [expr {[$box yMax] + ([$box yMin] == [$die yMin] ? $reach : 0)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {$x0 < [$macro xMax] && [$macro xMin] < $x1 && $y0 < [$macro yMax] && [$macro yMin] < $y1} {
      lappend blocked [$bterm getName]
    }
  }
}
judge [expr {![llength $blocked]}] "no pin in front of a macro [lrange $blocked 0 4]"

set clock_box [pin_box [$block findBTerm clk_line]]
set clock_offset [expr {abs([microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] - $die_width / 2)}]
judge [expr {$clock_offset < 10}] [format "clk_line %.1f um from the middle of the south edge" $clock_offset]

# macros: rows, orientation, alignment and spacing
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set south_bottom [microns [$core yMin]]
foreach inst $srams {
  set name [plain_name $inst]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {[regexp {u_bank([0-9]+)/} $name -> index]} {
    if {$index < 4} {
      judge [expr {$orient eq "R0" && $bottom - $south_bottom < $south_gap + $macro_top_pitch}] \
        "bank $index in the south row, R0, read port north ($orient, $bottom um)"
    } else {
      judge [expr {$orient eq "MX" && $top <= [microns [$keepout yMin]]}] \
        "bank $index in the north row below the keep-out, MX, read port south ($orient, top $top um)"
    }
  } else {
    judge [expr {$orient eq "R0" && $top < [microns [$core yMax]] - 50}] "$name R0 and off the north edge"
  }
  set remainder [expr {fmod($top - $macro_top_offset + 0.0005, $macro_top_pitch)}]
  judge [expr {$remainder < 0.001}] [format "$name top edge %.3f um is %.1f above a multiple of %.1f" $top $macro_top_offset $macro_top_pitch]
  foreach other $srams {
    if {[string compare [$inst getName] [$other getName]] >= 0} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [microns [expr {max($gap_x, $gap_y)}]]
    if {$gap < $macro_spacing - 0.01} {
      judge 0 [format "$name and [plain_name $other] are %.1f um apart (at least %.0f)" $gap $macro_spacing]
    }
  }
}
judge [expr {[llength $srams] == 10}] "[llength $srams] SRAM macros placed"

# routing layers: signals on met1 to met4
set top_routing [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
judge [expr {$top_routing eq "met4" && $top_clock eq "met4"}] "flow routes signals up to $top_routing and clocks up to $top_clock"
set top_level [[$tech findLayer met4] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
judge [expr {![llength $high]}] "no signal wire or pin above met4 [lrange $high 0 4]"

# scan chains: follow each from scan_in through SCD and Q, or a lockup latch, to scan_out
proc driver_tree {iterm} {
  global clock_roots
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    dict for {tree root} $clock_roots {
      if {[plain_name $driver] eq $root} {
        return $tree
      }
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# Scan data loads of a net, through any buffers that repair put in: SCD pins, lockup
# latch D pins and the chain's scan_out port
proc chain_loads {net} {
  global lockup_master
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match [regsub {_[0-9]+$} $lockup_master _*] [[$inst getMaster] getName]])} {
          lappend loads $iterm
        } elseif {[regexp {__(clk)?buf_|__dlygate} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend next_nets [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $loads
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    judge 0 "chain $chain has scan_in and scan_out ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set previous ""
  set latched ""
  set problems {}
  while {1} {
    set loads [chain_loads $net]
    if {[lsearch -exact $loads $scan_out] >= 0} {
      break
    }
    set loads [lsearch -all -inline -not -regexp $loads {dbBTerm}]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads after [expr {$previous eq "" ? "scan_in" : [plain_name $previous]}]"
      break
    }
    set next [lindex $loads 0]
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "D"} {
      set latched [driver_tree [$inst findITerm GATE_N]]
      if {$previous ne "" && $latched ne [driver_tree [$previous findITerm CLK]]} {
        lappend problems "lockup latch [plain_name $inst] is not on its launching flop's clock"
      }
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set tree [driver_tree [$inst findITerm CLK]]
    if {$previous ne ""} {
      set previous_tree [driver_tree [$previous findITerm CLK]]
      if {$tree ne $previous_tree && $latched eq ""} {
        lappend problems "passes from $previous_tree to $tree at [plain_name $inst] without a lockup latch"
      }
    }
    if {[dict exists $on_chain $inst]} {
      lappend problems "[plain_name $inst] is on two chains"
      break
    }
    dict set on_chain $inst $chain
    set latched ""
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "[plain_name $inst] has no Q net"
      break
    }
  }
  if {$previous ne "" && [string match $synchronizer_first_stage [plain_name $previous]]} {
    lappend problems "ends on synchronizer stage [plain_name $previous]"
  }
  lappend lengths $length
  judge [expr {$length > 0 && ![llength $problems]}] "chain $chain: $length flops [join $problems {; }]"
}
set scan_flops 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master_name]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [plain_name $inst]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend left_out [plain_name $inst]
    }
  }
}
judge [expr {![llength $left_out]}] "every flop outside clock_reset is a scan flop [lrange $left_out 0 4]"
judge [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on the chains"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= 1}] "chains balanced within one flop (lengths $lengths)"
}

puts "checks failed: $failures"
exit [expr {$failures ? 1 : 0}]
