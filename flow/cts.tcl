# Clock tree: clock gates cloned to the leaves, one trunk from the root select
source flow/config.tcl
set_thread_count $threads

# Two sessions. With both corners loaded, a divided clock takes the slow corner's
# latency up to its gate at the fast corner too, and hold repair would chase misses
# that the fast corner alone doesn't have. The tree and its repair run at the slow
# corner (CTS_STEP=tree), then hold repair at the fast corner (CTS_STEP=hold).
set step $::env(CTS_STEP)
read_liberty [dict get [dict create tree $slow_lib hold $fast_lib] $step]
foreach sram_lib $sram_libs {
  read_liberty $sram_lib
}
if {$step eq "tree"} {
  read_db $build/place.odb
} else {
  read_db $build/cts_tree.odb
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
set_wire_model [dict get [dict create tree slow hold fast] $step]
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin 0.10

# The kit cells that the RTL instantiates are dont_touch, which stops the tree builder
# from reconnecting their clock pins (ODB-0370) and repair from buffering the nets into
# them (RSZ-3006). They are released for this stage and held again at its end, and a
# change of their cell is reported.
set held_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_cells [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}
proc hold_kept_cells {held_cells} {
  set block [ord::get_db_block]
  dict for {name master} $held_cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] ne $master} {
      puts "Kept cell $name changed from $master to [[$inst getMaster] getName]"
    }
  }
}

proc pins_centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# Clock sinks by clock: register and SRAM clock pins, and the driver of the forwarded
# clock port. The root select's registers stand ahead of the root and are left out.
set root_select_pattern u_clock_reset/u_root_mux/*
proc clock_sinks {} {
  set sinks [dict create]
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
    }
  }
  foreach pin $pins {
    if {[string match $::root_select_pattern [get_full_name $pin]]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  set port_net [[[ord::get_db_block] findBTerm clk_ing_o] getNet]
  foreach driver [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==output"] {
    dict lappend sinks clk_ing_o $driver
  }
  return $sinks
}

# Early arrivals: the late ones also carry the clock gates' enable paths
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc report_insertion {sinks stage} {
  puts "Clock insertion and skew after $stage:"
  set all_arrivals {}
  dict for {clock pins} $sinks {
    set arrivals [lmap pin $pins {get_property $pin arrival_min_rise}]
    lappend all_arrivals {*}$arrivals
    puts [format "  %-10s %6d sinks  insertion %.3f  mean %.3f  skew %.3f" $clock [llength $pins] \
      [tcl::mathfunc::max {*}$arrivals] [mean_arrival $pins] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
  puts [format "  all clocks                                   skew %.3f" \
    [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
}

# hold repair at the fast corner
if {$step eq "hold"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_timing_derate
  report_insertion [clock_sinks] "the tree, fast corner"
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement

  report_worst_slack -min
  hold_kept_cells $held_cells
  write_db $build/cts.odb
  exit
}

estimate_parasitics -placement
set root_net [[[sta::sta_to_db_inst [get_cells u_clock_reset/u_root_mux/u_root_or]] findITerm X] getNet]

# Clock nets cleared of placement's buffers, since the gate clones and the trunk
# replace them. Inverters that synthesis left in clock paths go first.
repair_clock_inverters
set clock_gates {}
set removed {}
set nets [list $root_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      lappend clock_gates $inst
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      lappend removed [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "Clock gates: [llength $clock_gates]; placement buffers removed from clock nets: [llength $removed]"

# Scan enable leaves, for the clones' SCE pins: each clone takes the nearest one
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$sce getNet]
  if {$net ne "NULL" && ![dict exists $scan_enable_leaves [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict set scan_enable_leaves [$net getName] [list $x $y]
      }
    }
  }
}
proc nearest_scan_enable {x y} {
  set best ""
  dict for {name point} $::scan_enable_leaves {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  return [$::block findNet [lindex $best 1]]
}

# Sinks in groups of at most leaf_max_sinks within leaf_diameter (half the perimeter of
# their box), halved along the longer side. At tt the clock-pin limit is 150 ps: leaves of
# 24 sinks within 80 um on a clkbuf_16 met it in runs full-11 and full-12, and leaves
# spread over 300 um did not. Groups of 20 within 120 um gave 3,300 gates and as many
# leaves, and global routing overflowed round them (run full-17).
set leaf_max_sinks 24
set leaf_diameter [expr {round(160 * $dbu)}]
proc sink_groups {points size diameter} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $dx + $dy <= $diameter} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [sink_groups [lrange $sorted $half end] $size $diameter]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach point $group {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Every gate is cloned into one gate per group of its sinks, and every gate drives its
# group through one leaf buffer. An SRAM clock pin is a group of its own, so it gets the
# same gate and leaf stage as the registers of its domain. Clones keep the gate's name
# as a prefix, which the constraints match.
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
# An SRAM clock pin alone on a clkbuf_8 led the registers by about 0.4 ns at ss: a weaker
# leaf for it
set macro_leaf_buffer sky130_fd_sc_hd__clkbuf_2
set gate_master sky130_fd_sc_hd__sdlclkp_4
set clone_count 0
set leaf_count 0
proc new_leaf {gate group name} {
  set master $::leaf_buffer
  if {[lindex $group 0 3] eq "macro"} {
    set master $::macro_leaf_buffer
  }
  set leaf [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_leaf]
  set leaf_net [odb::dbNet_create $::block ${name}_leaf_net]
  $leaf_net setSigType CLOCK
  set gate_net [odb::dbNet_create $::block ${name}_gclk]
  $gate_net setSigType CLOCK
  set old_net [[$gate findITerm GCLK] getNet]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gate_net
  [$leaf findITerm A] connect $gate_net
  [$leaf findITerm X] connect $leaf_net
  foreach point $group {
    set sink [lindex $point 0]
    $sink disconnect
    $sink connect $leaf_net
  }
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lassign [group_centre $group] x y
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr ::leaf_count
}

proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
      lappend points [list $iterm $x $y $kind]
    }
  }
  return $points
}

set clone_report [open $build/reports/clock_gates.txt w]
foreach gate $clock_gates {
  set gate_name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  set points [sink_points $net]
  set groups {}
  set registers {}
  foreach point $points {
    if {[lindex $point 3] eq "macro"} {
      lappend groups [list $point]
    } else {
      lappend registers $point
    }
  }
  if {[llength $registers] > 0} {
    lappend groups {*}[sink_groups $registers $leaf_max_sinks $leaf_diameter]
  }
  if {[llength [$net getBTerms]] > 0} {
    # the forwarded clock's gate keeps its port alone
    if {[llength $groups] > 0} {
      error "$gate_name drives the port clk_ing_o and other sinks"
    }
    continue
  }
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set name [regsub -all {[^A-Za-z0-9]+} $gate_name _]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$index]
      foreach pin {CLK GATE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      lassign [group_centre $group] x y
      [$copy findITerm SCE] connect [nearest_scan_enable $x $y]
      set name [regsub -all {[^A-Za-z0-9]+} ${gate_name}_$index _]
      incr clone_count
    }
    new_leaf $copy $group $name
    incr index
  }
  puts $clone_report [format "%-60s %5d sinks %4d gates" $gate_name [llength $points] [llength $groups]]
}
# Ungated clk_line registers get a gate copy held open, so that they see the same gate and
# leaf stage as every gated register, at every corner.
set line_points [sink_points $root_net]
set line_registers {}
foreach point $line_points {
  if {![string match *sdlclkp* [[[[lindex $point 0] getInst] getMaster] getName]]} {
    lappend line_registers $point
  }
}
set line_index 0
foreach group [sink_groups $line_registers $leaf_max_sinks $leaf_diameter] {
  set name clock_line_gate_$line_index
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm HI] connect $high
  [$tie findITerm LO] connect $low
  [$copy findITerm GATE] connect $high
  [$copy findITerm SCE] connect $low
  [$copy findITerm CLK] connect $root_net
  new_leaf $copy $group $name
  lassign [group_centre $group] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr line_index
}
puts $clone_report [format "%-60s %5d sinks %4d gates" "clk_line, ungated" [llength $line_registers] $line_index]
close $clone_report
puts "Gate clones: $clone_count; clk_line gates held open: $line_index; leaf buffers: $leaf_count"

# The clones' SCE pins join the nearest scan-enable leaves, and in run full-24 one such
# leaf drove 38 loads on both sides of the north bank row at 5.45 ns of slew (review N4).
# A leaf that no longer fits one buffer (flow/fanout.tcl) is split into new leaves.
set db [ord::get_db]
source flow/fanout.tcl
set split_leaves 0
set split_buffers 0
foreach name [dict keys $scan_enable_leaves] {
  if {![string match scan_enable_tree_net_* $name]} {
    continue
  }
  set added [split_leaf [$block findNet $name] scan_enable_split]
  if {$added > 0} {
    incr split_leaves
    incr split_buffers $added
  }
}
puts "Scan-enable leaves split after cloning: $split_leaves, with $split_buffers new buffers"

# The forwarded clock's gate and a leaf buffer stand at the west edge by the port
set port [$block findBTerm clk_ing_o]
set port_gate [sta::sta_to_db_inst [get_cells u_clock_reset/u_ing_o_gate/u_cell]]
set port_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$port_box xMax], [$core xMin])}]
set port_y [expr {[$port_box yMin]}]
set port_net [$port getNet]
if {[[$port_gate findITerm GCLK] getNet] ne $port_net} {
  error "clk_ing_o is not driven by [$port_gate getName]"
}
set port_leaf [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_port_leaf]
set port_gate_net [odb::dbNet_create $block clock_port_gclk]
$port_gate_net setSigType CLOCK
[$port_gate findITerm GCLK] disconnect
[$port_gate findITerm GCLK] connect $port_gate_net
[$port_leaf findITerm A] connect $port_gate_net
[$port_leaf findITerm X] connect $port_net
foreach inst [list $port_gate $port_leaf] {
  $inst setLocation $port_x $port_y
  $inst setPlacementStatus PLACED
}
detailed_placement

# The forwarded clock is a second clock on its gate's net, which stops the tree builder
# (CTS-0114). It comes back when the SDC is read again after the tree.
read_sdc constraints/func.sdc
delete_generated_clock [get_clocks clk_ing_o]
estimate_parasitics -placement

# Trunk. The root net now drives only gate clock pins. An H-tree of clkinv_16 over the
# gates' box reaches every region of trunk_leaf_size in the same number of stages, and
# in each region an inverter drives the gates of a group within region_diameter. The
# builder's H-tree of clkbuf_16 took seven or eight buffers from the root to a region
# (about 2.8 ns at ss of 6.1 ns); an inverter stage costs about half a buffer's delay.
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set trunk_leaf_size [expr {round(300 * $dbu)}]
set trunk_repeat [expr {round(1200 * $dbu)}]
set region_pins 12
set region_diameter [expr {round(120 * $dbu)}]
set trunk_leaf_fanout 8

# Macros, with their halo and two rows, and the keep-out are no place for a trunk cell
set obstacles {}
set margin [expr {round(($macro_halo + 2 * $row_height) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
# A trunk cell against the keep-out left its nets in gcells with no capacity (run full-16)
set blockage_margin [expr {round(20 * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $blockage_margin}] [expr {[$box yMin] - $blockage_margin}] \
    [expr {[$box xMax] + $blockage_margin}] [expr {[$box yMax] + $blockage_margin}]]
}

# A trunk cell that would land on an obstacle goes to the nearest free point on its row or
# column. The obstacles overlap (a bank with its halo and the soft blockage over the strip
# above it), so the candidates are the edges of every obstacle on those two lines, and a
# candidate inside another obstacle does not count. Run full-19 moved a cell out of one
# obstacle into the next, into the 65 um strip between bank 5 and the descriptor macros,
# where its net routed with 1.09 pF.
proc inside_obstacle {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc clear_of_obstacles {x y} {
  set core [$::block getCoreArea]
  set cx0 [expr {[$core xMin] + round(5 * $::dbu)}]
  set cx1 [expr {[$core xMax] - round(10 * $::dbu)}]
  set cy0 [expr {[$core yMin] + round(5 * $::dbu)}]
  set cy1 [expr {[$core yMax] - round(10 * $::dbu)}]
  set x [expr {min(max($x, $cx0), $cx1)}]
  set y [expr {min(max($y, $cy0), $cy1)}]
  if {![inside_obstacle $x $y]} {
    return [list $x $y]
  }
  set best {}
  # a row's height clear of the edge, since legalization moves a cell by up to a row
  set pad [expr {round(6 * $::dbu)}]
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    foreach point [list [list [expr {$x0 - $pad}] $y] [list [expr {$x1 + $pad}] $y] [list $x [expr {$y0 - $pad}]] [list $x [expr {$y1 + $pad}]]] {
      lassign $point px py
      if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1 || [inside_obstacle $px $py]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
  }
  if {$best eq ""} {
    error "trunk cell at ($x, $y): no free point on its row or column"
  }
  return [lrange $best 1 2]
}

set trunk_cells 0
proc trunk_cell {input_net location} {
  set name clock_trunk_$::trunk_cells
  incr ::trunk_cells
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::trunk_inverter] $name]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  # The point is the cell's centre: a cell whose corner stood on an obstacle's west or
  # south edge reached 11 um into it
  lassign [clear_of_obstacles {*}$location] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Wires of the trunk keep to the channels. An SRAM blocks met1 to met4, so a trunk net
# drawn straight across an SRAM row was routed round it: in run full-21 one net went from
# the central channel across the north row, through a 60 um bank gap and round the
# keep-out, and read 1.82 ns of slew at ss, its branch 2.3 ns late. A trunk wire now
# follows a path of straight legs clear of the macros (with their halo) and the
# keep-out, with an inverter at every corner and along each leg at most trunk_repeat
# apart, so that no trunk net reaches across a row.
set wire_obstacles {}
set wire_margin [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend wire_obstacles [list [expr {[$box xMin] - $wire_margin}] [expr {[$box yMin] - $wire_margin}] \
      [expr {[$box xMax] + $wire_margin}] [expr {[$box yMax] + $wire_margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend wire_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The 60 um bank gaps carry the SRAMs' side pins, and global routing sent a trunk net
# through one round about (a trial on full-21's placement read 6.3 ns of slew at ss). A
# path first keeps out of every gap between two obstacles side by side that is narrower
# than narrow_gap, and takes the narrow gaps only where no other path exists.
set narrow_gap [expr {round(100 * $dbu)}]
set relaxed_obstacles $wire_obstacles
set strict_obstacles $wire_obstacles
foreach a $wire_obstacles {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $wire_obstacles {
    lassign $b bx0 by0 bx1 by1
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$bx0 > $ax1 && $bx0 - $ax1 < $narrow_gap && $high > $low} {
      lappend strict_obstacles [list $ax1 $low $bx0 $high]
    }
  }
}
# A leg is blocked where it enters an obstacle's inside
proc leg_blocked {x0 y0 x1 y1} {
  set lx0 [expr {min($x0, $x1)}]
  set lx1 [expr {max($x0, $x1)}]
  set ly0 [expr {min($y0, $y1)}]
  set ly1 [expr {max($y0, $y1)}]
  foreach box $::wire_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$lx1 > $bx0 && $lx0 < $bx1 && $ly1 > $by0 && $ly0 < $by1} {
      return 1
    }
  }
  return 0
}
proc path_blocked {path} {
  for {set k 1} {$k < [llength $path]} {incr k} {
    if {[leg_blocked {*}[lindex $path [expr {$k - 1}]] {*}[lindex $path $k]]} {
      return 1
    }
  }
  return 0
}
proc path_length {path} {
  set length 0
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
# Free columns (axis 0) or rows (axis 1) across the band from low to high: the core's span
# less every obstacle that reaches into the band. A column keeps gap_inset from the
# obstacles, or takes the middle of a gap narrower than twice that.
set gap_inset [expr {round(20 * $dbu)}]
proc free_lines {axis low high} {
  set core [$::block getCoreArea]
  set span [expr {$axis == 0 ? [list [$core xMin] [$core xMax]] : [list [$core yMin] [$core yMax]]}]
  set taken {}
  foreach box $::wire_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$axis == 0 && $high > $by0 && $low < $by1} {
      lappend taken [list $bx0 $bx1]
    } elseif {$axis == 1 && $high > $bx0 && $low < $bx1} {
      lappend taken [list $by0 $by1]
    }
  }
  set free {}
  set at [lindex $span 0]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval a b
    if {$a > $at} {
      lappend free [list $at $a]
    }
    set at [expr {max($at, $b)}]
  }
  if {$at < [lindex $span 1]} {
    lappend free [list $at [lindex $span 1]]
  }
  return $free
}
proc candidate_lines {free target_a target_b} {
  set lines {}
  foreach interval $free {
    lassign $interval a b
    set penalty 0
    if {$b - $a <= 2 * $::gap_inset} {
      lappend lines [list [expr {($a + $b) / 2}] $penalty]
      continue
    }
    foreach value [list [expr {$a + $::gap_inset}] [expr {$b - $::gap_inset}] $target_a $target_b] {
      if {$value >= $a + $::gap_inset && $value <= $b - $::gap_inset} {
        lappend lines [list $value $penalty]
      }
    }
  }
  return $lines
}
# Lines that a detour may take on one axis: the obstacles' edges kept gap_inset away, and
# the middles of the gaps between them
proc all_lines {axis} {
  set core [$::block getCoreArea]
  set edges [expr {$axis == 0 ? [list [$core xMin] [$core xMax]] : [list [$core yMin] [$core yMax]]}]
  foreach box $::wire_obstacles {
    lappend edges [lindex $box $axis] [lindex $box [expr {$axis + 2}]]
  }
  set edges [lsort -integer -unique $edges]
  set lines {}
  for {set k 0} {$k < [llength $edges]} {incr k} {
    set edge [lindex $edges $k]
    lappend lines [expr {$edge - $::gap_inset}] [expr {$edge + $::gap_inset}]
    if {$k > 0} {
      lappend lines [expr {([lindex $edges [expr {$k - 1}]] + $edge) / 2}]
    }
  }
  return [lsort -integer -unique $lines]
}
proc five_leg_path {x0 y0 x1 y1} {
  set best ""
  set columns [all_lines 0]
  set rows [all_lines 1]
  foreach xa $columns {
    if {[leg_blocked $x0 $y0 $xa $y0]} {
      continue
    }
    foreach ym $rows {
      if {[leg_blocked $xa $y0 $xa $ym]} {
        continue
      }
      foreach xb $columns {
        set path [list [list $x0 $y0] [list $xa $y0] [list $xa $ym] [list $xb $ym] [list $xb $y1] [list $x1 $y1]]
        if {[path_blocked $path]} {
          continue
        }
        set cost [path_length $path]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $path]
        }
      }
    }
  }
  return $best
}
# The path from one point to another: a straight leg, an L, or a detour through a free
# column or row with three legs. Returns the points of the path.
proc trunk_path {from to} {
  if {[dict exists $::trunk_paths [list $from $to]]} {
    return [dict get $::trunk_paths [list $from $to]]
  }
  set ::wire_obstacles $::strict_obstacles
  set path [find_trunk_path $from $to]
  if {$path eq ""} {
    set ::wire_obstacles $::relaxed_obstacles
    set path [find_trunk_path $from $to]
    incr ::trunk_narrow
  }
  if {$path eq ""} {
    lassign [clear_of_obstacles {*}$from] x0 y0
    lassign [clear_of_obstacles {*}$to] x1 y1
    puts [format "Trunk wire from (%.1f, %.1f) to (%.1f, %.1f): no clear path, drawn straight" \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    incr ::trunk_straight
    set path [list [list $x0 $y0] [list $x1 $y1]]
  }
  dict set ::trunk_paths [list $from $to] $path
  return $path
}
set trunk_paths [dict create]
proc find_trunk_path {from to} {
  lassign [clear_of_obstacles {*}$from] x0 y0
  lassign [clear_of_obstacles {*}$to] x1 y1
  set best {}
  foreach path [list [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
                     [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]] {
    if {![path_blocked $path]} {
      set best [list [path_length $path] $path]
      break
    }
  }
  if {$best eq ""} {
    # vertical detour column x', or horizontal detour row y'
    foreach axis {0 1} {
      if {$axis == 0} {
        set free [free_lines 0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        set lines [candidate_lines $free $x0 $x1]
      } else {
        set free [free_lines 1 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
        set lines [candidate_lines $free $y0 $y1]
      }
      foreach line $lines {
        lassign $line value penalty
        if {$axis == 0} {
          set path [list [list $x0 $y0] [list $value $y0] [list $value $y1] [list $x1 $y1]]
        } else {
          set path [list [list $x0 $y0] [list $x0 $value] [list $x1 $value] [list $x1 $y1]]
        }
        if {[path_blocked $path]} {
          continue
        }
        set cost [expr {[path_length $path] + $penalty}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $path]
        }
      }
    }
  }
  if {$best eq ""} {
    # a column, a row and a column (round a row's end and into a strip)
    set best [five_leg_path $x0 $y0 $x1 $y1]
  }
  if {$best eq ""} {
    return ""
  }
  # legs of zero length go
  set path [list [lindex $best 1 0]]
  foreach point [lrange [lindex $best 1] 1 end] {
    if {$point ne [lindex $path end]} {
      lappend path $point
    }
  }
  # ends that coincide still get one inverter
  if {[llength $path] == 1} {
    lappend path [lindex $path 0]
  }
  return $path
}
set trunk_straight 0
set trunk_narrow 0
# Inverters along a path. A stretch between two inverters turns at most once, so that its
# net can be routed as an L on the path's own legs; it is at most trunk_repeat long, and
# the last inverter stands at the path's end. Extra inverters, to give a branch the sense
# of its sibling, go where the spacing is widest. Returns the inverters' points.
proc path_point {path position} {
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$position <= $length || $k == [llength $path] - 1} {
      set f [expr {$length == 0 ? 1.0 : min(1.0, double($position) / $length)}]
      return [list [expr {$x0 + round(($x1 - $x0) * $f)}] [expr {$y0 + round(($y1 - $y0) * $f)}]]
    }
    set position [expr {$position - $length}]
  }
}
proc cell_points {path extra} {
  # arc positions of the corners; a section ends at every second corner and at the end
  set corners {}
  set at 0
  for {set k 1} {$k < [llength $path] - 1} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    incr at [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend corners $at
  }
  set total [path_length $path]
  set ends {}
  for {set k 1} {$k < [llength $corners]} {incr k 2} {
    lappend ends [lindex $corners $k]
  }
  lappend ends $total
  set counts {}
  set lengths {}
  set start 0
  foreach end $ends {
    lappend lengths [expr {$end - $start}]
    lappend counts [expr {max(1, int(ceil(double($end - $start) / $::trunk_repeat)))}]
    set start $end
  }
  for {set e 0} {$e < $extra} {incr e} {
    set widest 0
    for {set k 1} {$k < [llength $counts]} {incr k} {
      if {double([lindex $lengths $k]) / [lindex $counts $k] > double([lindex $lengths $widest]) / [lindex $counts $widest]} {
        set widest $k
      }
    }
    lset counts $widest [expr {[lindex $counts $widest] + 1}]
  }
  set points {}
  set start 0
  foreach end $ends count $counts {
    for {set j 1} {$j <= $count} {incr j} {
      lappend points [path_point $path [expr {$start + round(($end - $start) * double($j) / $count)}]]
    }
    set start $end
  }
  return $points
}
proc path_stages {path} {
  return [llength [cell_points $path 0]]
}
proc trunk_wire {input_net path extra} {
  set net $input_net
  set points [cell_points $path $extra]
  foreach point $points {
    set net [trunk_cell $net $point]
  }
  if {[llength $path] > 2} {
    lappend ::trunk_legs [join [lmap point $path {format "(%.0f,%.0f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]}] -]
  }
  return [list $net [llength $points]]
}
set trunk_legs {}

# One H-tree node: the box is halved along its longer side until it fits a leaf region,
# and each half shrinks to the box of its points; an empty half gets no branch. Each half's wire
# follows trunk_path, so branches differ in length and depth: a branch whose depth differs
# from the deepest sibling's by an odd count gets one inverter more, which keeps the
# clock's sense at every leaf, and the delay balance below evens out the arrivals. Returns
# the largest depth to a leaf; with build 0 the node only returns it.
proc htree_halves {box points} {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    set axis 1
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    set axis 2
  }
  set result {}
  foreach half $halves {
    set inside {}
    foreach point $points {
      set value [lindex $point $axis]
      set low [lindex $half [expr {$axis - 1}]]
      set high [lindex $half [expr {$axis + 1}]]
      if {$value >= $low && ($value < $high || $high == [lindex $box [expr {$axis + 1}]])} {
        lappend inside $point
      }
    }
    if {[llength $inside] > 0} {
      lappend result [list [points_box $inside] $inside]
    }
  }
  return $result
}
# The box of a half's points. A half's wire goes to its box's centre, so a half with few
# gates goes to them and not to the middle of the area it was cut from: in run full-22
# bank 6's gate, alone in its halves, was reached through 12 inverters whose legs went
# between the south channel and the north edge five times (clock_trunk_547 to 558), and
# its clock pin came 0.4 ns after every other SRAM pin at ss.
proc points_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]]
}
proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc htree {input_net box points build} {
  lassign $box x0 y0 x1 y1
  if {max($x1 - $x0, $y1 - $y0) <= $::trunk_leaf_size} {
    if {!$build} {
      return 1
    }
    # A dense region gets larger groups rather than more of them, so that no leaf drives
    # more than trunk_leaf_fanout inverters (one drove 22 and 1 pF, 0.85 ns at ss)
    set size $::region_pins
    set groups [sink_groups $points $size $::region_diameter]
    while {[llength $groups] > $::trunk_leaf_fanout} {
      set size [expr {$size + 4}]
      set groups [sink_groups $points $size [expr {$::region_diameter * $size / $::region_pins}]]
    }
    set count 0
    foreach group $groups {
      lassign [group_centre $group] x y
      set net [trunk_cell $input_net [list $x $y]]
      lappend ::region_cells clock_trunk_[expr {$::trunk_cells - 1}]
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr count
    }
    lappend ::trunk_leaves $count
    return 1
  }
  set centre [box_centre $box]
  set branches {}
  set target 0
  foreach entry [htree_halves $box $points] {
    lassign $entry half inside
    set path [trunk_path $centre [box_centre $half]]
    set below [htree "" $half $inside 0]
    set depth [expr {[path_stages $path] + $below}]
    set target [expr {max($target, $depth)}]
    lappend branches [list $half $inside $path $depth]
  }
  if {!$build} {
    return $target
  }
  set parities {}
  foreach branch $branches {
    lassign $branch half inside path depth
    set extra [expr {($target - $depth) % 2}]
    lassign [trunk_wire $input_net $path $extra] net stages
    incr ::trunk_padding $extra
    lappend parities [expr {($stages + [htree $net $half $inside 1]) % 2}]
  }
  if {[llength [lsort -unique $parities]] != 1} {
    error "H-tree branches of unequal sense: $parities"
  }
  return $target
}
set trunk_padding 0

set gate_points {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend gate_points [list $iterm $x $y]
  }
}
set xs [lmap point $gate_points {lindex $point 1}]
set ys [lmap point $gate_points {lindex $point 2}]
set tree_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]]
set tree_centre [list [expr {([lindex $tree_box 0] + [lindex $tree_box 2]) / 2}] \
  [expr {([lindex $tree_box 1] + [lindex $tree_box 3]) / 2}]]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found root_x root_y
  }
}

# The loads leave the root net first, so that the trunk cells take them over one by one.
# The root select drives the trunk's first inverter beside it, and the path to the
# centre has as many inverters as an even total asks for.
set trunk_leaves {}
set region_cells {}
foreach point $gate_points {
  [lindex $point 0] disconnect
}
set centre_net [odb::dbNet_create $block clock_trunk_centre]
$centre_net setSigType CLOCK
set depth [htree $centre_net $tree_box $gate_points 1]

# The path from the root to the centre gets one stage more where the total would be odd
set first_net [trunk_cell $root_net [list $root_x [expr {$root_y + round(10 * $dbu)}]]]
set root_path [trunk_path [list $root_x [expr {$root_y + round(10 * $dbu)}]] $tree_centre]
set stages [path_stages $root_path]
set extra [expr {(1 + $stages + $depth) % 2}]
lassign [trunk_wire $first_net $root_path $extra] net stages
set moved {}
foreach iterm [$centre_net getITerms] {
  lappend moved $iterm
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $net
}
odb::dbNet_destroy $centre_net
set to_centre [expr {1 + $stages}]
set total [expr {$to_centre + $depth}]
puts [format "Trunk: %d inverters, up to %d from the root to the gates (%d to the centre), %d leaf regions of %d to %d groups" \
  $trunk_cells $total $to_centre [llength $trunk_leaves] [tcl::mathfunc::min {*}$trunk_leaves] [tcl::mathfunc::max {*}$trunk_leaves]]
puts "Trunk wires with corners: [llength $trunk_legs] legs; inverters added for the sense: $trunk_padding; wires through a narrow gap: $trunk_narrow; wires drawn straight across an obstacle: $trunk_straight"
foreach leg $trunk_legs {
  puts "  trunk leg $leg"
}
if {$trunk_straight > 0} {
  error "$trunk_straight trunk wires found no path clear of the macros and the keep-out"
}
detailed_placement
# No trunk cell may stand inside an obstacle after legalization (5 um of tolerance for the
# legalizer's move)
proc trunk_cells_inside {} {
  set inside {}
  set tolerance [expr {round(5 * $::dbu)}]
  for {set k 0} {$k < $::trunk_cells} {incr k} {
    set inst [$::block findInst clock_trunk_$k]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach obstacle $::obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$x > $x0 + $tolerance && $x < $x1 - $tolerance && $y > $y0 + $tolerance && $y < $y1 - $tolerance} {
        lappend inside [list $inst $x $y]
        break
      }
    }
  }
  return $inside
}

# Where the rows beside an obstacle are full, legalization can push a trunk cell into it
# (run full-29: clock_trunk_573 at 1760.4, 2120.2). Such a cell goes back to the nearest
# free point, on the site grid, and is held there while its neighbours are legalized.
set inside [trunk_cells_inside]
puts "Trunk cells inside an obstacle: [llength $inside] [lmap cell [lrange $inside 0 9] {format "%s(%.1f,%.1f)" [[lindex $cell 0] getName] [ord::dbu_to_microns [lindex $cell 1]] [ord::dbu_to_microns [lindex $cell 2]]}]"
if {[llength $inside] > 0} {
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  lassign [$first_row getOrigin] grid_x grid_y
  set held {}
  foreach cell $inside {
    lassign $cell inst x y
    lassign [clear_of_obstacles $x $y] x y
    set master [$inst getMaster]
    set x [expr {$grid_x + round(($x - [$master getWidth] / 2 - $grid_x) / double($site_width)) * $site_width}]
    set y [expr {$grid_y + round(($y - [$master getHeight] / 2 - $grid_y) / double($row_height)) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set inside [trunk_cells_inside]
  puts "Trunk cells inside an obstacle after placing them again: [llength $inside]"
}
if {[llength $inside] > 0} {
  error "trunk cells inside an obstacle: [lmap cell $inside {[lindex $cell 0] getName}]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay balance. A sparse branch of the H-tree drives one child instead of two and comes
# in early (an SRAM pin of bank 7 by 1.2 ns at ss). Each region inverter whose gates lead
# the latest region gets delay cells ahead of it. The early derates would shorten every
# arrival, so the balance measures without them; reading the SDC again restores them.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40
  sky130_fd_sc_hd__clkbuf_2 0.20
}
set balance_tolerance 0.10
unset_timing_derate
proc region_arrival {name} {
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set region_target [tcl::mathfunc::max {*}[lmap name $region_cells {region_arrival $name}]]
set balance_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach name $region_cells {
    set shortfall [expr {$region_target - [region_arrival $name]}]
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $shortfall + 0.05} {
        set chosen $cell
        break
      }
    }
    if {$shortfall < $balance_tolerance || $chosen eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    insert_buffer -buffer_cell $chosen -load_pins [get_pins $name/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$balance_cells -net_name clock_balance_net_$balance_cells
    incr balance_cells
    incr changed
  }
  puts [format "Balance pass %d: target %.3f ns at the gates, %d delay cells added" $pass $region_target $changed]
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
read_sdc constraints/func.sdc
delete_generated_clock [get_clocks clk_ing_o]
set_propagated_clock [all_clocks]

# The tree builder buffers the clk_line port net for the root select's two registers
# and clock gate beside the pin. Those buffers sit ahead of every tree: take them out.
set port_buffers {}
set nets [list [[$block findBTerm clk_line] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm X] getNet]
    if {$output_net ne "NULL"} {
      lappend port_buffers [$inst getName]
      lappend nets $output_net
    }
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}

# The root select's registers still need a buffer of their own between the port and
# their clock pins: sign-off's clock check failed on the port driving them directly (run
# full-10). The clock gate beside them stays on the port net, ahead of every tree.
foreach port_name {clk_line scan_clk} {
  set port_pin_net [[$block findBTerm $port_name] getNet]
  set register_pins {}
  foreach iterm [$port_pin_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__(s?e?df|s?dl)} [$master getName]] && ![string match *clkp* [$master getName]]} {
      lappend register_pins [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $register_pins] > 0} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $register_pins \
      -location [pins_centroid $register_pins] -buffer_name ${port_name}_select_buffer -net_name ${port_name}_select_net
    puts "$port_name: [llength $register_pins] root-select registers behind ${port_name}_select_buffer"
  }
}
detailed_placement
estimate_parasitics -placement

# The SDC's early derates would shorten every arrival, so insertion is measured without
# them. Reading the SDC again restores them.
unset_timing_derate
report_insertion [clock_sinks] "the tree"

# The west inputs are timed from clk_ing_o at its pin. Left ahead of the ingress
# registers that take its data, the pin costs hold buffers on every west input (about
# 3,200 in run full-8). Delay cells after the port's leaf bring the pin 0.8 ns past the
# latest of those registers; the inputs have 27 ns of setup to spare.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40
  sky130_fd_sc_hd__clkbuf_2 0.20
}
set balance_tolerance 0.10
set port_inputs [get_ports {ing_data* ing_be* ing_sop ing_eop ing_valid}]
set port_registers {}
foreach endpoint [get_fanout -from $port_inputs -endpoints_only -flat] {
  foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"] {
    lappend port_registers $pin
  }
}
if {[llength $port_registers] == 0} {
  error "no registers take the west inputs"
}
set port_margin 0.8
set port_target [expr {[tcl::mathfunc::max {*}[lmap pin $port_registers {get_property $pin arrival_min_rise}]] + $port_margin}]
set port_delays 0
while {$port_delays < 16} {
  set port_net [[$block findBTerm clk_ing_o] getNet]
  set port_driver [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==output"]
  set shortfall [expr {$port_target - [get_property $port_driver arrival_min_rise]}]
  set chosen ""
  foreach {cell delay} $delay_cells {
    if {$delay <= $shortfall + 0.05} {
      set chosen $cell
      break
    }
  }
  if {$shortfall < $balance_tolerance || $chosen eq ""} {
    break
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $port_driver]] getLocation] x y
  insert_buffer -buffer_cell $chosen -net [get_nets [$port_net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_port_delay_$port_delays -net_name clock_port_delay_net_$port_delays
  incr port_delays
  estimate_parasitics -placement
}
puts [format "Forwarded clock: %d delay cells, pin at %.3f ns for registers up to %.3f ns" \
  $port_delays [get_property $port_driver arrival_min_rise] [expr {$port_target - $port_margin}]]
detailed_placement
estimate_parasitics -placement
report_insertion [clock_sinks] "the port delay"
write_db $build/cts_built.odb

# Port budgets follow the tree, so the SDC is read again with the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
hold_kept_cells $held_cells
write_db $build/cts_tree.odb
