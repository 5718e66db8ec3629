# Manhattan distance from the clk_line pin to every register, latch, clock gate and SRAM
# clock pin of a placed or final layout (openroad -exit scripts/clock_reach.tcl)

proc fail {message} {
  puts "CLOCK REACH FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/final/muriqui_hfb.odb"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 3400.0}]
if {![file readable $odb_file]} {
  fail "$odb_file not found"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $odb_file"
}
set dbu [$block getDbUnitsPerMicron]

set port [$block findBTerm clk_line]
if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
  fail "no placed clk_line pin"
}
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Sinks by pin name: flop and clock gate CLK, latch GATE_N, SRAM clk0 and clk1
set sink_pins {CLK GATE_N clk0 clk1}
set distances {}
set unplaced 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sink_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      incr unplaced
      continue
    }
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
    lappend distances [list $distance [$inst getName]/[[$iterm getMTerm] getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
if {[llength $distances] < 1000} {
  fail "only [llength $distances] clock pins found"
}
if {$unplaced > 0} {
  fail "$unplaced clock pins without a location"
}

set distances [lsort -real -decreasing -index 0 $distances]
set over {}
foreach entry $distances {
  if {[lindex $entry 0] > $limit} {
    lappend over $entry
  }
}
puts [format "clock pins %d, farthest %.0f um from clk_line (limit %.0f um), %d over" \
  [llength $distances] [lindex $distances 0 0] $limit [llength $over]]
foreach entry [lrange $distances 0 9] {
  puts [format "  %6.0f um  %s at (%.0f, %.0f)" {*}$entry]
}
if {[llength $over] > 0} {
  puts "CLOCK REACH FAIL: [llength $over] clock pins more than $limit um from clk_line"
  exit 1
}
puts "CLOCK REACH PASS"
