source flow/config.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area counts each flop as its scan twin, since scan replacement follows
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1}]]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [plain_name $inst]]} {
      set excluded 1
    }
  }
  if {$twin ne "NULL" && $twin ne $master && !$excluded} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# Outline as frozen with the RTL: starting utilization is reported below
set keepout_scale [expr {sqrt($keepout_fraction)}]
set die_height $frozen_die_height
set die_width [expr {$aspect_ratio * $die_height}]

# core on the site and row grid
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [expr {[[$lib findSite $site] getWidth] / double($dbu)}]
  }
}
set bank_height [expr {[[$db findMaster [lindex $sram_masters 0]] getHeight] / double($dbu)}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]

# The core starts on the row within one 6.9 um step above the margin that leaves
# the south bank row, aligned, nearest the core's lower edge.
set best_gap $macro_top_pitch
for {set y [expr {ceil($core_margin / $row_height) * $row_height}]} {$y < $core_margin + $macro_top_pitch} {set y [expr {$y + $row_height}]} {
  set gap [expr {fmod($macro_top_pitch - fmod($y + $bank_height - $macro_top_offset, $macro_top_pitch), $macro_top_pitch)}]
  if {$gap < $best_gap} {
    set best_gap $gap
    set core_y0 $y
  }
}
set sites [expr {int(floor(($die_width - $core_x0 - $core_margin) / $site_width))}]
set rows [expr {int(floor(($die_height - $core_y0 - $core_margin) / $row_height))}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# North-east keep-out for the chip's process monitor, snapped to rows and sites
set keepout_x0 [expr {$core_x0 + floor(($die_width * (1 - $keepout_scale) - $core_x0) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y0 + floor(($die_height * (1 - $keepout_scale) - $core_y0) / $row_height) * $row_height}]
set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]

odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout_dbu
}

# Rows end two sites short of the keep-out's west edge: cells that abutted it broke met1
# spacing to its routing obstruction (15 markers in run full-10). The row just below it
# ends there too, since its upper rail would lie under the keep-out's met1 blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $keepout_dbu 1] || [$box xMax] <= [lindex $keepout_dbu 0]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set kept_sites [expr {([lindex $keepout_dbu 0] - [lindex $origin 0]) / [$row_site getWidth] - $keepout_edge_sites}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $kept_sites [$row_site getWidth]
}

set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set keepout_area [expr {($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0)}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]

file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "keepout_um %.2f %.2f %.2f %.2f" {*}$keepout]
puts $report [format "utilization %.4f" $utilization]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/floorplan.odb
