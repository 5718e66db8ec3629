source flow/config.tcl
set_thread_count $threads
read_db $build/macros.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]

# Bank row tops from the placed banks
set bank_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $sram_masters 0]} {
    lappend bank_tops [microns [[$inst getBBox] yMax]]
  }
}
set south_row_top [tcl::mathfunc::min {*}$bank_tops]
set north_row_top [tcl::mathfunc::max {*}$bank_tops]

# Ports of a bus in index order, scalars as given
proc port_list {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        regexp {\[([0-9]+)\]$} [$bterm getName] -> index
        if {![info exists index]} {
          set index 0
        }
        lappend matched [list $index [$bterm getName]]
        unset index
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Pins on one track of their layer, from a start coordinate along the edge
proc place_pin_line {names layer_name edge start step} {
  global tech die_width die_height
  set layer [$tech findLayer $layer_name]
  set pitch [microns [$layer getPitch]]
  set offset [microns [$layer getOffset]]
  set width [expr {2 * [microns [$layer getWidth]]}]
  set position $start
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      south {place_pin -pin_name $name -layer $layer_name -location [list $track 0] -pin_size [list $width 2.0] -force_to_die_boundary}
      west {place_pin -pin_name $name -layer $layer_name -location [list 0 $track] -pin_size [list 2.0 $width] -force_to_die_boundary}
      east {place_pin -pin_name $name -layer $layer_name -location [list $die_width $track] -pin_size [list 2.0 $width] -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

# South: clk_line on the centre line, the time load west of it, resets, test and
# scan ports east of it, all within the middle channel between the bank columns
set middle [expr {$die_width / 2}]
set south_step 0.92
set time_pins [port_list {ts_load ts_time*}]
set test_pins [port_list {rst_line_n rst_mem_n rst_ing_n test_mode scan_clk scan_en scan_in* scan_out*}]
place_pin_line clk_line $pin_layer_vertical south $middle 0
place_pin_line $time_pins $pin_layer_vertical south [expr {$middle - $south_step}] -$south_step
place_pin_line $test_pins $pin_layer_vertical south [expr {$middle + $south_step}] $south_step

# West: ingress north of the north bank row, around the middle of that stretch. With the
# pins at the west end of the central channel, placement put ingress, the configuration
# registers and gate control into the channel beside the buffer manager, and global
# routing overflowed there (run full-16).
set edge_step [expr {2 * [microns [[$tech findLayer $pin_layer_horizontal] getPitch]]}]
set west_pins [port_list {clk_ing_o ing_ready ing_valid ing_sop ing_eop ing_be* ing_data*}]
set west_start [expr {($north_row_top + $die_height) / 2 - [llength $west_pins] * $edge_step / 2}]
place_pin_line $west_pins $pin_layer_horizontal west $west_start $edge_step

# East: egress beside the south row's top corner, well south of the keep-out
set east_pins [port_list {eg_ready eg_valid eg_ctl* eg_data*}]
set east_start [expr {$south_row_top - [llength $east_pins] * $edge_step / 2}]
place_pin_line $east_pins $pin_layer_horizontal east $east_start $edge_step

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build/pins.odb
