source flow/config.tcl
source flow/scan.tcl
set_thread_count $threads
read_db $build/pdn.odb
read_libraries

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
file mkdir $report_dir

# Every message of the constraint reader is kept: a name that matches nothing fails the stage
sta::redirect_string_begin
read_sdc constraints/func.sdc
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages

set_wire_model slow
set_routing_layers -signal $signal_layers -clock $clock_layers

set_placement_padding -masters $padded_masters -left 1 -right 1
global_placement -density $place_density -routability_driven

# The clock root, divider and reset synchronizers go beside clk_line in the middle
# channel, so that no divided tree starts far from its pin. Global placement would pull
# them towards their loads, and a fence this small makes it diverge, so they are set in
# a small block at the pin, for detailed placement to legalize.
set clock_pin [[lindex [[$block findBTerm clk_line] getBPins] 0] getBBox]
set core [$block getCoreArea]
set column_width [expr {round(8 * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set columns [expr {round($clock_reset_block_width * $dbu) / $column_width}]
set x0 [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - $columns * $column_width / 2}]
set y0 [expr {[$core yMin] + $row_pitch}]
set slot 0
foreach inst [$block getInsts] {
  if {[string match u_clock_reset/* [plain_name $inst]]} {
    $inst setLocation [expr {$x0 + ($slot % $columns) * $column_width}] [expr {$y0 + ($slot / $columns) * $row_pitch}]
    incr slot
  }
}
puts "Clock and reset cells set beside clk_line: $slot"

stitch_scan_chains
global_connect

# Balanced buffer trees for the domain resets and scan_en. Repair would string the reset
# nets as chains of buffers, too slow for a release that must reach every flop of a
# divided domain within one clk_line period, and it leaves scan_en alone because the
# constraints hold it constant. The trees are flow/fanout.tcl's.
source flow/fanout.tcl

foreach domain {line mem ing} {
  set mux [sta::sta_to_db_inst [get_cells u_clock_reset/u_${domain}_rst_mux/u_cell]]
  buffer_tree [[$mux findITerm X] getNet] ${domain}_reset_tree
}
buffer_tree [[$block findBTerm scan_en] getNet] scan_enable_tree

# The scan_en port drives its tree's top buffers across the die (3.6 ns of slew at the
# port in run full-11), and buffer_ports leaves it out, since the constraints hold it
# constant: a buffer at the pin drives them, and each long wire from it to a top buffer
# gets a buffer at its middle.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [$db findMaster $fanout_buffer] scan_en_port_buffer]
set port_buffer_net [odb::dbNet_create $block scan_en_port_net]
foreach iterm [$scan_enable_net getITerms] {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
[$port_buffer findITerm A] connect $scan_enable_net
[$port_buffer findITerm X] connect $port_buffer_net
set buffer_x [expr {([$scan_enable_pin xMin] + [$scan_enable_pin xMax]) / 2}]
set buffer_y [expr {[$scan_enable_pin yMax] + round(5 * $dbu)}]
$port_buffer setLocation $buffer_x $buffer_y
$port_buffer setPlacementStatus PLACED
set middle 0
foreach iterm [$port_buffer_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found load_x load_y
  set middle_buffer [odb::dbInst_create $block [$db findMaster $fanout_buffer] scan_en_middle_$middle]
  set middle_net [odb::dbNet_create $block scan_en_middle_net_$middle]
  $iterm disconnect
  $iterm connect $middle_net
  [$middle_buffer findITerm A] connect $port_buffer_net
  [$middle_buffer findITerm X] connect $middle_net
  $middle_buffer setLocation [expr {($buffer_x + $load_x) / 2}] [expr {($buffer_y + $load_y) / 2}]
  $middle_buffer setPlacementStatus PLACED
  incr middle
}
puts "scan_en: a port buffer and $middle middle buffers"

# Constants: synthesis leaves one tie cell for each value, and in run full-11 the high
# one drove 42 SRAM pins across the die at 9.1 ns of slew. Each load gets a tie cell of
# its own beside it.
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
foreach tie_port {HI LO} {
  repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/$tie_port
}

# Port buffers and slew, capacitance and fanout repair, on the placement's wire estimates
set_dont_use $dont_use
estimate_parasitics -placement
buffer_ports
repair_design

# Legal rows for every cell, which also keeps them out of the keep-out, where no row runs
detailed_placement
global_connect
estimate_parasitics -placement

# Worst setup slack per clock group, and the worst paths of each
set summary [open $report_dir/place_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths]} {
    puts $summary [format "%-10s setup slack %8.3f ns" $name [sta::time_sta_ui [[lindex $paths 0] slack]]]
  } else {
    puts $summary [format "%-10s no setup path" $name]
  }
}
close $summary
puts [exec cat $report_dir/place_timing.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/place_paths.txt
report_tns > $report_dir/place_tns.txt
report_wns >> $report_dir/place_tns.txt

# Checks that hold the stage: an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply fails it.
set failures {}

check_setup -verbose > $report_dir/place_check_setup.txt
set setup_file [open $report_dir/place_check_setup.txt]
set setup_messages [read $setup_file]
close $setup_file
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_messages] \n] 0] (see place_check_setup.txt)"
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [plain_name $inst] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [plain_name $inst] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend failures "macro [plain_name $inst] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$inst getName] [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [plain_name $inst] and [plain_name $other] overlap"
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $power_net)} {
      incr unconnected
    }
    if {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $ground_net)} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are not on $power_net or $ground_net"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  write_db $build/place.failed.odb
  exit 1
}
write_db $build/place.odb
