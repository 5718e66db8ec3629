# Scan flop replacement after the floorplan, and chain stitching by location after global placement
source flow/config.tcl

proc excluded_from_scan {inst} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Each flop becomes its scan twin: the same pins plus SCD and SCE. odb cannot swap
# masters with different pins, so the flop is rebuilt under its own name.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  set excluded 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
      continue
    }
    if {[excluded_from_scan $inst]} {
      incr excluded
      continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name at [plain_name $inst]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
  }
  puts "Scan replacement: $replaced flops replaced, $excluded left out (clock_reset)"
}

# Clock tree of a register: follow its clock pin back through clock gates, buffers
# and inverters to one of the tree roots.
proc clock_tree {iterm} {
  global clock_roots divided_gates
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {tree root} $clock_roots {
      if {[plain_name $inst] eq $root} {
        return $tree
      }
    }
    set master_name [[$inst getMaster] getName]
    if {[regexp {sdlclkp} $master_name]} {
      dict for {tree patterns} $divided_gates {
        foreach pattern $patterns {
          if {[string match $pattern [plain_name $inst]]} {
            return $tree
          }
        }
      }
    }
    if {[regexp {dlclkp} $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains by location: each tree's flops in a serpentine over horizontal bands, the
# trees one after another, cut into equal pieces. A chain then changes tree at most
# twice, and a lockup latch on the launching flop's clock goes at each change.
proc stitch_scan_chains {} {
  global scan_chains scan_band lockup_master synchronizer_first_stage clock_roots divided_gates build
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]

  set flops {}
  foreach tree [concat [dict keys $clock_roots] [dict keys $divided_gates]] {
    dict set flops $tree {}
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set tree [clock_tree [$inst findITerm CLK]]
    if {$tree eq ""} {
      error "scan flop [plain_name $inst] is on no known clock tree"
    }
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $tree [list $row $key $inst]
  }

  set order {}
  dict for {tree entries} $flops {
    foreach entry [lsort -command compare_serpentine $entries] {
      lappend order [list $tree [lindex $entry 2]]
    }
  }

  set total [llength $order]
  set report [open $build/reports/scan_chains.txt w]
  set start 0
  set lockups 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    # No chain ends on a synchronizer's first stage
    set last [lindex $members end 1]
    if {[string match $synchronizer_first_stage [plain_name $last]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set previous_tree ""
    set previous_flop ""
    set trees {}
    foreach member $members {
      lassign $member tree flop
      if {$previous_tree ne "" && $tree ne $previous_tree} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$lockups"]
        $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
      if {$tree ne $previous_tree} {
        lappend trees $tree
      }
      [$flop findITerm SCD] connect $net
      set net [[$flop findITerm Q] getNet]
      set previous_tree $tree
      set previous_flop $flop
    }

    # scan_out leaves its tie cell for the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out connect $net
    puts $report [format "chain %d length %d trees %s first %s last %s" $chain [llength $members] \
      [join $trees ,] [plain_name [lindex $members 0 1]] [plain_name [lindex $members end 1]]]
  }
  puts $report "lockup latches $lockups"
  close $report
  puts [exec cat $build/reports/scan_chains.txt]
}

proc compare_serpentine {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

if {[info exists ::env(SCAN_STEP)] && $::env(SCAN_STEP) eq "replace"} {
  set_thread_count $threads
  read_db $build/floorplan.odb
  replace_scan_flops
  write_db $build/scan.odb
}
