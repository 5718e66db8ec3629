source flow/config.tcl
set_thread_count $threads
read_db $build/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set keepout_x0 [microns [$keepout xMin]]
set keepout_y0 [microns [$keepout yMin]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# x on the site grid, rounded away from the centre line so that no gap shrinks
proc snap_x {x direction} {
  global core_x0 site_width
  set sites [expr {($x - $core_x0) / $site_width}]
  set sites [expr {$direction < 0 ? floor($sites) : ceil($sites)}]
  expr {$core_x0 + $sites * $site_width}
}

# Lower edge that puts a macro's top 0.8 um above a multiple of 6.9 um, at or below (-1) or above (1) y
proc aligned_bottom {y height direction} {
  global macro_top_pitch macro_top_offset
  set steps [expr {($y + $height - $macro_top_offset) / $macro_top_pitch}]
  set steps [expr {$direction < 0 ? floor($steps) : ceil($steps)}]
  expr {$steps * $macro_top_pitch + $macro_top_offset - $height}
}

# macros by master
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 {
      regexp {u_bank([0-9]+)/} [plain_name $inst] -> index
      dict set banks $index $inst
    }
    sky130_sram_1kbyte_1rw1r_32x256_8 {
      lappend descriptors $inst
    }
    default {
      error "unexpected macro [plain_name $inst] ([$master getName])"
    }
  }
}
if {[dict size $banks] != 8 || [llength $descriptors] != 2} {
  error "expected 8 banks and 2 descriptor macros, found [dict size $banks] and [llength $descriptors]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set descriptor_master [[lindex $descriptors 0] getMaster]
set descriptor_width [microns [$descriptor_master getWidth]]
set descriptor_height [microns [$descriptor_master getHeight]]

# Bank columns: banks 0 and 1 west of the middle channel, 2 and 3 east of it.
# The middle channel holds the south pins and the clock root at the die's centre line.
set middle [expr {$die_width / 2}]
set west_x [snap_x [expr {$middle - $middle_channel / 2 - $bank_width}] -1]
set east_x [snap_x [expr {$middle + $middle_channel / 2}] 1]
set column_x [list \
  [snap_x [expr {$west_x - $macro_spacing - $bank_width}] -1] \
  $west_x \
  $east_x \
  [snap_x [expr {$east_x + $bank_width + $macro_spacing}] 1]]

# South row at the first aligned height a strip above the core's lower edge, for the
# write pins, read ports on its north edge facing the channel
set south_y [aligned_bottom [expr {$core_y0 + $south_gap}] $bank_height 1]
# North row mirrored, read ports down to the channel, top just below the keep-out
set north_y [aligned_bottom [expr {$keepout_y0 - $keepout_gap - $bank_height}] $bank_height -1]

for {set index 0} {$index < 4} {incr index} {
  place_macro -macro_name [[dict get $banks $index] getName] \
    -location [list [lindex $column_x $index] $south_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $banks [expr {$index + 4}]] getName] \
    -location [list [lindex $column_x $index] $north_y] -orientation MX -exact
}

# Descriptor macros side by side just north of the north row, about the centre line
set descriptor_y [aligned_bottom [expr {$north_y + $bank_height + $descriptor_gap}] $descriptor_height 1]
set descriptor_x [list \
  [snap_x [expr {$middle - $macro_spacing / 2 - $descriptor_width}] -1] \
  [snap_x [expr {$middle + $macro_spacing / 2}] 1]]
foreach inst [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $descriptors] x $descriptor_x {
  place_macro -macro_name [$inst getName] -location [list $x $descriptor_y] -orientation R0 -exact
}
if {[lindex $descriptor_x 1] + $descriptor_width > $keepout_x0 && $descriptor_y + $descriptor_height > $keepout_y0} {
  error "descriptor macros reach into the keep-out"
}
if {$descriptor_y + $descriptor_height > $core_y1 - 50} {
  error "descriptor macros stand on the north edge"
}

# Soft blockages over the channels between neighbouring macros, so that global
# placement leaves them to buffers; the middle channel stays open for the clock root.
proc soft_blockage {x0 y0 x1 y1} {
  global dbu block
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
foreach {west east} {0 1 2 3} {
  set x0 [expr {[lindex $column_x $west] + $bank_width}]
  set x1 [lindex $column_x $east]
  soft_blockage $x0 $south_y $x1 [expr {$south_y + $bank_height}]
  soft_blockage $x0 $north_y $x1 [expr {$north_y + $bank_height}]
}
# The north row's middle channel carries the crossing between the descriptors and the
# central channel, and placed cells there pushed that crossing over the banks
soft_blockage [expr {[lindex $column_x 1] + $bank_width}] $north_y [lindex $column_x 2] [expr {$north_y + $bank_height}]
soft_blockage [expr {[lindex $descriptor_x 0] + $descriptor_width}] $descriptor_y \
  [lindex $descriptor_x 1] [expr {$descriptor_y + $descriptor_height}]
soft_blockage [lindex $descriptor_x 0] [expr {$north_y + $bank_height}] \
  [expr {[lindex $descriptor_x 1] + $descriptor_width}] $descriptor_y

set channel [expr {$north_y - $south_y - $bank_height}]
puts [format "Bank rows at y %.2f and %.2f, central channel %.1f um" $south_y $north_y $channel]
puts [format "Descriptor macros at y %.2f" $descriptor_y]

write_db $build/macros.odb
