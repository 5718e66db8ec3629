# Clock tree, divided-clock balance and post-tree repair
source flow/config.tcl
set_thread_count $threads

# Two sessions. With both corners loaded, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, and hold repair would chase misses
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
# Wire model of the step's corner (see config.tcl): the tree at the slow corner, hold at
# the fast one
set_wire_model [dict get [dict create tree slow hold fast] $step]
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]
set hold_margin 0.10
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]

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

# Divider registers, found from the divided clocks' bypass muxes
set divided_clocks {clk_mem clk_ing}
set divider_registers {}
set bypass_muxes {}
foreach clock_name $divided_clocks {
  set mux_output [get_property [get_clocks $clock_name] sources]
  set mux [get_cells -of_objects $mux_output]
  lappend bypass_muxes [get_full_name $mux]
  set divided_net [get_nets -of_objects [get_pins [get_full_name $mux]/A0]]
  foreach driver [get_pins -of_objects $divided_net -filter "direction==output"] {
    lappend divider_registers [get_cells -of_objects $driver]
  }
}

# Clock sinks by domain: register clock pins, SRAM clock pins and the driver of the
# forwarded clock port. Divider registers and the root select registers ahead of the
# root mux are left out, since no data register shares their part of the tree.
set root_select_pattern u_clock_reset/u_root_mux/*
set excluded {}
foreach register $divider_registers {
  lappend excluded [get_full_name [get_pins -of_objects $register -filter "is_clock==1"]]
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet $root_select_pattern] -filter "is_clock==1"] {
  lappend excluded [get_full_name $pin]
}

# The test_mode synchronizer feeds the bypass select across half a period. Balanced to
# the divided clocks' mean, it missed that path by 1.75 ns at ss (run full-10), so it stays
# at the root tree's arrival; its other loads are the divider registers on the root net.
foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_clock_reset/u_test_sync/*] -filter "is_clock==1"] {
  lappend excluded [get_full_name $pin]
}

# The bypass select runs on the falling root edge, so its rising arrival is half a period late
foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_clock_reset/bypass_select*] -filter "is_clock==1"] {
  lappend excluded [get_full_name $pin]
}

proc clock_sinks {excluded} {
  set sinks [dict create]
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
    }
  }
  foreach pin $pins {
    if {[get_full_name $pin] in $excluded} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  set port_net [[[ord::get_db_block] findBTerm clk_ing_o] getNet]
  foreach driver [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==output"] {
    dict lappend sinks clk_ing $driver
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
  report_insertion [clock_sinks $excluded] "the tree, fast corner"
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
set divider_clock_pin [get_pins -of_objects [lindex $divider_registers 0] -filter "is_clock==1"]
set root_net [sta::sta_to_db_net [get_nets -of_objects $divider_clock_pin]]

# Each divider register drives its bypass mux alone at its strongest drive, since its
# clock-to-output starts both divided trees. Its logic loads go behind a buffer.
foreach register $divider_registers {
  set output [get_pins -of_objects $register -filter "direction==output"]
  set logic_loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    if {[get_full_name [get_cells -of_objects $load]] ni $bypass_muxes} {
      lappend logic_loads $load
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} [get_name $register] _]
  if {[llength $logic_loads] > 0} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $logic_loads \
      -buffer_name divider_load_$name -net_name divider_load_net_$name
  }
  set master [get_property [get_cells -of_objects $output] ref_name]
  set strongest [regsub {_[0-9]+$} $master _4]
  if {[get_lib_cells -quiet */$strongest] ne ""} {
    replace_cell [get_cells -of_objects $output] $strongest
  }
}

# The bypass muxes start both divided trees: strongest drive
foreach mux $bypass_muxes {
  replace_cell [get_cells $mux] sky130_fd_sc_hd__mux2_8
}

# The forwarded clock port gets a buffer of its own at the west edge, which the clk_ing
# trunk reaches like any other sink. Placement's output buffer serves, upsized.
set clock_cells {}
set port_net [sta::sta_to_db_net [get_nets -of_objects [get_property [get_clocks clk_ing] sources]]]
set port [$block findBTerm clk_ing_o]
set port_buffer ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {[$port getNet] eq $port_net} {
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_port_buffer]
  set port_buffer_net [odb::dbNet_create $block clock_port_net]
  $port disconnect
  $port connect $port_buffer_net
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $port_buffer_net
} elseif {$port_buffer ne "" && [[$port_buffer findITerm A] getNet] eq $port_net} {
  $port_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
} else {
  error "clk_ing_o is not driven from clk_ing's net or through one buffer"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [expr {max([$port_box xMax], [$core xMin])}] [expr {[$port_box yMin] - 4 * $row_height_dbu}]
$port_buffer setPlacementStatus PLACED

# The root gate, the bypass muxes and the buffers above stand beside the divider
# registers, so that no wire of the clock root runs across the die
set divider_location [[sta::sta_to_db_inst [lindex $divider_registers 0]] getLocation]
set root_gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $divider_clock_pin] -filter "direction==output"]]
lappend clock_cells [sta::sta_to_db_inst $root_gate]
foreach mux $bypass_muxes {
  lappend clock_cells [sta::sta_to_db_inst [get_cells $mux]]
}
foreach inst [$block getInsts] {
  if {[string match divider_load_* [$inst getName]]} {
    lappend clock_cells $inst
  }
}
foreach inst $clock_cells {
  set distance [expr {abs([lindex [$inst getLocation] 0] - [lindex $divider_location 0]) + abs([lindex [$inst getLocation] 1] - [lindex $divider_location 1])}]
  puts [format "Clock root cell %s moved %.0f um to the divider registers" [$inst getName] [ord::dbu_to_microns $distance]]
  $inst setLocation {*}$divider_location
  $inst setPlacementStatus PLACED
}
detailed_placement

# The tree builder moves a clock driver to the middle of its sinks, which would take
# these cells back across the die: they are locked for the tree.
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}

# The forwarded clock is a second clock on clk_ing's net, which stops the tree builder
# (CTS-0114). It comes back when the SDC is read again after the tree.
delete_generated_clock [get_clocks clk_ing_o]

# Own trunks for the divided clocks. The tree builder centres its H-tree on the sinks, so
# from a root at the south edge every path would run to the middle of the die and then
# out to a corner. Each divided clock gets a spine north from its mux instead, with ribs
# east and west at every spine stage, so that a region is reached over about its
# Manhattan distance from the root. On these long wires clkinv_16 is faster per mm than
# any buffer of the kit. Sinks are grouped in square regions, and each region gets a tap
# at its centroid on the nearest trunk stage. A tap after an odd number of inverters is an
# inverter too, so that every region gets the clock in its true sense.
set dbu [$block getDbUnitsPerMicron]
set trunk_step [expr {round(800 * $dbu)}]
set region_size [expr {round(400 * $dbu)}]
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set tap_buffer sky130_fd_sc_hd__clkbuf_16

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A trunk cell that would land on a macro goes to the nearest point beside it
proc clear_of_macros {x y} {
  set margin [expr {round(($::macro_halo + 2 * $::row_height) * $::dbu)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set best {}
      foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance {*}$point]
        }
      }
      lassign $best distance x y
    }
  }
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - round(10 * $::dbu))}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - round(10 * $::dbu))}]
  return [list $x $y]
}

proc trunk_cell {master name input_net location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $inst setLocation {*}[clear_of_macros {*}$location]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Stages are keyed {spine stage, side, rib stage}, and each knows its output net and the
# number of inverters up to it. A spine stage drives the next one and a head inverter for
# each rib beside it, so that no stage drives more than one trunk step of wire.
proc trunk_stage {stages key name location} {
  upvar $stages known
  lassign $key spine side rib
  if {$rib > 0} {
    set parent [list $spine $side [expr {$rib - 1}]]
  } elseif {$side != 0} {
    set parent [list $spine 0 0]
  } else {
    set parent [list [expr {$spine - 1}] 0 0]
  }
  lassign [dict get $known $parent] input depth
  set side_name [dict get {-1 west 0 spine 1 east} $side]
  set net [trunk_cell $::trunk_inverter ${name}_trunk_${spine}_${side_name}_$rib $input $location]
  dict set known $key [list $net [expr {$depth + 1}]]
}

proc build_trunk {root_net name kept} {
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] root_x root_y
    }
  }
  set step $::trunk_step

  set regions [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $kept} {
      lassign [$iterm getAvgXY] found x y
      dict lappend regions [list [expr {$x / $::region_size}] [expr {$y / $::region_size}]] [list $iterm $x $y]
    }
  }

  set stages [dict create]
  dict set stages {-1 0 0} [list $root_net 0]
  trunk_stage stages {0 0 0} $name [list $root_x $root_y]
  set taps {}
  dict for {region members} $regions {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set spine [expr {max(0, round(double($y - $root_y) / $step))}]
    set side [expr {$x < $root_x ? -1 : 1}]
    set rib [expr {round(abs(double($x - $root_x)) / $step)}]
    set spine_y [expr {$root_y + $spine * $step}]

    for {set k 1} {$k <= $spine} {incr k} {
      if {![dict exists $stages [list $k 0 0]]} {
        trunk_stage stages [list $k 0 0] $name [list $root_x [expr {$root_y + $k * $step}]]
      }
    }
    for {set j 0} {$j <= $rib} {incr j} {
      if {![dict exists $stages [list $spine $side $j]]} {
        set offset [expr {$j == 0 ? round(20 * $::dbu) : $j * $step}]
        trunk_stage stages [list $spine $side $j] $name [list [expr {$root_x + $side * $offset}] $spine_y]
      }
    }

    lassign [dict get $stages [list $spine $side $rib]] input depth
    set master [expr {$depth % 2 ? $::trunk_inverter : $::tap_buffer}]
    set tap_net [trunk_cell $master ${name}_tap_[join $region _] $input [list $x $y]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps [$tap_net getName]
  }
  puts "Trunk of $name: [expr {[dict size $stages] - 1}] stages, [llength $taps] taps"
  return $taps
}

# Inverters that synthesis left in the clock paths get one copy per sink ahead of the
# trunks, which are built of inverters themselves
repair_clock_inverters

# Buffers that placement repair put on the divided clock nets go, since the trunks
# replace them
set divided_nets {}
foreach clock_name $divided_clocks {
  lappend divided_nets [sta::sta_to_db_net [get_nets -of_objects [get_property [get_clocks $clock_name] sources]]]
}
set repair_buffers {}
set nets $divided_nets
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]
        && [$inst getName] ne [$port_buffer getName]} {
      lappend repair_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $repair_buffers] > 0} {
  puts "Placement buffers removed from the divided clock nets: [llength $repair_buffers]"
  remove_buffers {*}$repair_buffers
}
set divided_nets {}
foreach clock_name $divided_clocks {
  lappend divided_nets [sta::sta_to_db_net [get_nets -of_objects [get_property [get_clocks $clock_name] sources]]]
}

# A clock gate whose registers spread over much of the die stands beside its mux and gets
# a trunk of its own, which is shorter than a tree from the middle of its registers.
set gate_spread [expr {round(1500 * $dbu)}]
set tree_nets [list [$root_net getName]]
set spread_gates [dict create]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match $root_select_pattern [plain_name $inst]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set box [$gated_net getTermBBox]
  if {$clock_net in $divided_nets && [$box dx] + [$box dy] > $gate_spread} {
    dict lappend spread_gates $clock_net $inst
  } else {
    lappend gated_nets [$gated_net getName]
  }
}

foreach clock_name $divided_clocks source_net $divided_nets {
  set kept {}
  set root_location {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_location [[$iterm getInst] getLocation]
    }
  }
  if {[dict exists $spread_gates $source_net]} {
    foreach gate [dict get $spread_gates $source_net] {
      lappend kept [$gate getName]
      $gate setLocation {*}$root_location
      $gate setPlacementStatus PLACED
      set gate_name [regsub -all {[^A-Za-z0-9]+} [plain_name $gate] _]
      lappend tree_nets {*}[build_trunk [[$gate findITerm GCLK] getNet] $gate_name {}]
    }
  }
  lappend tree_nets {*}[build_trunk $source_net $clock_name $kept]
}
lappend tree_nets {*}$gated_nets
detailed_placement

# Trees below the taps, the gates and the clk_line root. The builder's own insertion
# delay balance strings dozens of buffers ahead of a lone sink such as the forwarded
# clock's buffer, so it is left off and the delay balance below evens out the leaves.
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The clock-pin slew limit at tt is 150 ps. In run full-11, leaves of 30 to 32 sinks on a
# clkbuf_16 read 152 to 162 ps there (about 900 of the 962 pins over): leaves keep to 24
# sinks within 80 um, from the builder and from the split below.
set leaf_max_sinks 24
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $leaf_max_sinks \
  -sink_clustering_max_diameter 80 \
  -repair_clock_nets \
  -apply_ndr none \
  -no_insertion_delay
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
    # dummy loads of the tree builder drive nothing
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
foreach port {clk_line scan_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set register_pins {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__(s?e?df|s?dl)} [$master getName]] && ![string match *clkp* [$master getName]]} {
      lappend register_pins [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $register_pins] > 0} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $register_pins \
      -location [pins_centroid $register_pins] -buffer_name ${port}_select_buffer -net_name ${port}_select_net
    puts "$port: [llength $register_pins] root-select registers behind ${port}_select_buffer"
  }
}

# Divider registers back on the root net. The tree builder balances them with every
# clk_line register, which would start both divided trees a whole root tree late.
# Their few paths into clk_line registers get hold buffers instead.
foreach register $divider_registers {
  set iterm [sta::sta_to_db_pin [get_pins -of_objects $register -filter "is_clock==1"]]
  $iterm disconnect
  $iterm connect $root_net
  puts "Divider register [get_full_name $register] clocked from [$root_net getName]"
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# The SDC's early derates would shorten every arrival, so the balance measures without
# them. Reading the SDC again after the balance restores them.
unset_timing_derate
report_insertion [clock_sinks $excluded] "the tree"

# Delay balance. Each net that drives sinks gets delay cells ahead of them, until its
# sinks arrive with the divided clocks' mean, which starts one divider clock-to-output
# and bypass mux later than the root tree. clk_line leaves go to the same mean: held
# to 3.3 ns in run full-8, they left 2.6 ns of skew to the clk_mem registers and about
# 7,000 hold buffers on the paths between them (run full-8). The tree builder ignores
# set_clock_latency, so the delay goes in after the tree.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40
  sky130_fd_sc_hd__clkbuf_2 0.20
}
set balance_tolerance 0.10
set leaf_buffer sky130_fd_sc_hd__clkbuf_16

set balance_passes 4
set inserted 0

# Leaves with many sinks are split before the balance. The tree builder left a tap of
# the clk_ing trunk driving 165 ingress registers in run full-10. Sinks are halved along
# the longer side of their box until each group fits, and each group gets a clkbuf_16.
proc split_sinks {pins} {
  if {[llength $pins] <= $::leaf_max_sinks} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set split_count 0
set split_nets 0
dict for {clock pins} [clock_sinks $excluded] {
  set by_net [dict create]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net net_pins} $by_net {
    if {[llength $net_pins] <= $leaf_max_sinks} {
      continue
    }
    incr split_nets
    foreach group [split_sinks $net_pins] {
      insert_buffer -buffer_cell $leaf_buffer -load_pins $group -location [pins_centroid $group] \
        -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
      incr split_count
    }
  }
}
puts "Leaves split: $split_nets nets over $leaf_max_sinks sinks, $split_count clkbuf_16 added"
if {$split_count > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Targets come from the tree as built, so that delay added to early divided leaves
# doesn't raise them pass by pass
set sinks [clock_sinks $excluded]
set divided_pins {}
foreach clock_name $divided_clocks {
  lappend divided_pins {*}[dict get $sinks $clock_name]
}
set divided_target [mean_arrival $divided_pins]
set line_target $divided_target

for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set sinks [clock_sinks $excluded]

  set leaf_nets [dict create]
  set leaf_targets [dict create]
  dict for {clock pins} $sinks {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend leaf_nets $net $pin
        dict set leaf_targets $net [expr {$clock in $divided_clocks ? $divided_target : $line_target}]
      }
    }
  }

  set changed 0
  dict for {net pins} $leaf_nets {
    set shortfall [expr {[dict get $leaf_targets $net] - [mean_arrival $pins]}]
    if {$shortfall < $balance_tolerance} {
      continue
    }
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $shortfall + 0.05} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      continue
    }
    # The delay goes ahead of the leaf's driver, so that a strong buffer still drives the
    # sinks: a delay cell driving them left 130 ingress registers at 2.95 ns of slew at tt
    # in run full-10, against 150 ps. A leaf driven by anything but a single-input
    # buffer or inverter, or whose net has other loads, gets a clkbuf_16 for its sinks first.
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set driver_inputs [get_pins -of_objects $driver_cell -filter "direction==input"]
    set net_loads [get_pins -of_objects [get_nets $net] -filter "direction==input"]
    if {[llength $driver_inputs] != 1 || [llength $net_loads] != [llength $pins]
        || ![string match -nocase {sky130_fd_sc_hd__clk*} [get_property $driver_cell ref_name]]} {
      insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [pins_centroid $pins] \
        -buffer_name clock_leaf_$inserted -net_name clock_leaf_net_$inserted
      # insert_buffer may number the name it is given: find the new cell from a sink
      set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
      set driver_cell [get_cells -of_objects $new_driver]
      set driver_inputs [get_pins -of_objects $driver_cell -filter "direction==input"]
    }
    lassign [[sta::sta_to_db_inst $driver_cell] getLocation] x y
    insert_buffer -buffer_cell $chosen -load_pins $driver_inputs \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
    incr inserted
    incr changed
  }
  puts [format "Balance pass %d: targets %.3f ns (divided) and %.3f ns (clk_line), %d delay cells added" \
    $pass $divided_target $line_target $changed]
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The west inputs are timed from clk_ing_o at its pin. Left at the trunk's tap, the pin
# led the ingress registers that take its data by about 3 ns, and hold repair put some
# 3,200 buffers on the inputs at the west edge (run full-8). Delay cells after the port
# buffer bring the pin 0.8 ns past the latest of those registers: with the pin at the
# latest register, the 5% derates on 7 ns of clock path still left about 0.5 ns of hold
# on every input (run full-9). The inputs have 27 ns of setup to spare.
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
report_insertion [clock_sinks $excluded] "the balance"

# Port budgets follow the tree, so the SDC is read again with the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at the slow corner. Hold matters here too: the divider registers sit ahead of
# the whole root tree, and their paths into clk_line registers are widest at this corner.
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
