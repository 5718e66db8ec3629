# Balanced buffer trees for the domain resets and scan_en (flow/place.tcl), and the split
# of a tree's leaf that the clock gate clones overload (flow/cts.tcl). Loads are halved
# until a group fits one leaf buffer: at most fanout_leaf_loads loads, within
# fanout_leaf_span (half the perimeter of their box), and on one side of every SRAM.
# A group with loads on both sides of an SRAM is cut at the SRAM's middle first: in run
# full-24 a buf_12 leaf of the scan-enable tree drove 39 loads on both sides of the north
# bank row over 2,707 um of wire (5.45 ns of slew at ss), and a buf_8 reset leaf that
# detailed placement had moved into the gap between banks 4 and 5 drove 21 loads north of
# the row (3.19 ns); review finding N4. Every other level drives up to four buffers.
set fanout_leaf_loads 32
set fanout_leaf_span [expr {round(500 * $dbu)}]
set fanout_leaf_buffer sky130_fd_sc_hd__buf_8
set fanout_buffer sky130_fd_sc_hd__buf_16
if {![info exists fanout_count]} {
  set fanout_count 0
}

# SRAM boxes, as {xMin yMin xMax yMax}
set fanout_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fanout_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The cut that separates loads on two sides of an SRAM, as {index position}, where index 1
# cuts at an x and 2 at a y; of several, the one that halves the loads best. Empty if the
# loads lie on one side of every SRAM.
proc macro_cut {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set best {}
  set best_balance 0
  foreach macro $::fanout_macros {
    lassign $macro mx0 my0 mx1 my1
    set cuts {}
    # below and above the SRAM, with loads within its columns
    if {$y_low <= $my0 && $y_high >= $my1 && $x_high > $mx0 && $x_low < $mx1} {
      lappend cuts [list 2 [expr {($my0 + $my1) / 2}]]
    }
    # west and east of it, with loads within its rows
    if {$x_low <= $mx0 && $x_high >= $mx1 && $y_high > $my0 && $y_low < $my1} {
      lappend cuts [list 1 [expr {($mx0 + $mx1) / 2}]]
    }
    foreach cut $cuts {
      lassign $cut index position
      set below 0
      foreach load $loads {
        if {[lindex $load $index] < $position} {
          incr below
        }
      }
      set balance [expr {min($below, [llength $loads] - $below)}]
      if {$balance > $best_balance} {
        set best $cut
        set best_balance $balance
      }
    }
  }
  return $best
}

proc loads_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc needs_split {loads} {
  if {[llength $loads] <= 1} {
    return 0
  }
  return [expr {[llength $loads] > $::fanout_leaf_loads || [loads_span $loads] > $::fanout_leaf_span
    || [llength [macro_cut $loads]] > 0}]
}

proc halve_loads {loads} {
  set cut [macro_cut $loads]
  if {[llength $cut] > 0} {
    lassign $cut index position
    set low {}
    set high {}
    foreach load $loads {
      if {[lindex $load $index] < $position} {
        lappend low $load
      } else {
        lappend high $load
      }
    }
    return [list $low $high]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Up to four groups, halving the largest group that does not fit a leaf buffer
proc fanout_groups {loads} {
  set groups [list $loads]
  while {[llength $groups] < 4} {
    set largest -1
    set largest_size 0
    set index 0
    foreach group $groups {
      if {[llength $group] > $largest_size && [needs_split $group]} {
        set largest $index
        set largest_size [llength $group]
      }
      incr index
    }
    if {$largest < 0} {
      break
    }
    set groups [lreplace $groups $largest $largest {*}[halve_loads [lindex $groups $largest]]]
  }
  return $groups
}

# A point inside an SRAM moves to the nearest point just outside it, so that no buffer is
# left for detailed placement to move to whichever side of the SRAM is nearest its middle
proc clear_of_macros {x y} {
  set margin [expr {round(10 * $::dbu)}]
  foreach macro $::fanout_macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x > $mx0 - $margin && $x < $mx1 + $margin && $y > $my0 - $margin && $y < $my1 + $margin} {
      set moves [list [list [expr {$x - $mx0 + $margin}] [expr {$mx0 - $margin}] $y] \
        [list [expr {$mx1 + $margin - $x}] [expr {$mx1 + $margin}] $y] \
        [list [expr {$y - $my0 + $margin}] $x [expr {$my0 - $margin}]] \
        [list [expr {$my1 + $margin - $y}] $x [expr {$my1 + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc fanout_buffer {input_net loads name} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  set leaf [expr {![needs_split $loads]}]
  set master [expr {$leaf ? $::fanout_leaf_buffer : $::fanout_buffer}]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_$::fanout_count]
  set net [odb::dbNet_create $::block ${name}_net_$::fanout_count]
  incr ::fanout_count
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lassign [clear_of_macros [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$leaf} {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
  } else {
    foreach group [fanout_groups $loads] {
      fanout_buffer $net $group $name
    }
  }
}

# The input pins of a net, disconnected from it, as {iterm x y}
proc take_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      $iterm disconnect
    }
  }
  return $loads
}

proc buffer_tree {net name} {
  if {[llength [$net getITerms]] <= $::fanout_leaf_loads + 1} {
    return
  }
  set loads [take_loads $net]
  set count $::fanout_count
  foreach group [fanout_groups $loads] {
    fanout_buffer $net $group $name
  }
  puts "Buffer tree on [$net getName]: [llength $loads] loads, [expr {$::fanout_count - $count}] buffers"
}

# A leaf that no longer fits one buffer becomes a branch: its buffer takes the branch
# size and drives new leaves
proc split_leaf {net name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {![needs_split $loads]} {
    return 0
  }
  set driver [$net getFirstDriverInst]
  $driver swapMaster [$::db findMaster $::fanout_buffer]
  set loads [take_loads $net]
  set count $::fanout_count
  foreach group [fanout_groups $loads] {
    fanout_buffer $net $group $name
  }
  return [expr {$::fanout_count - $count}]
}
