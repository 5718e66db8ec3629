# Antenna rounds after detailed routing, for the reroute stage (flow/reroute_route.tcl).
#
# A net that breaks the antenna rule gets a diode beside every gate input it drives, not
# only beside the pins over the ratio, and is then routed again, globally and in detail.
#
# Why: a new diode is a new pin, and detailed routing connects no pin to a net's kept
# wires, so each repaired net is routed again from the start. repair_antennas puts diodes
# beside the gates over the ratio only, so the net's new route could put its other gates
# over the ratio. On run full-34's final-session database (19 nets over), one round with
# repair_antennas and a routing pass left 5 nets, 4 of them over at gates other than
# those that got diodes; one round of this kind left none (runs/antenna-rounds.rst).
#
# A gate counts as covered when a diode on its net stands within antenna_cover um of the
# gate's cell. New diodes are placed on their gate's cell and legalized with every other
# cell held, as the balance stage places its delay cells (flow/balance.tcl).

set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_cover 10.0

# Names of the nets over the ratio in check_antennas' report, one "Net: NAME" line each;
# fails on a missing report or on one that names other than count nets
proc antenna_report_nets {report count} {
  if {![file exists $report]} {
    error "antenna: no antenna report $report"
  }
  set file [open $report]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  if {[llength $names] != $count} {
    error "antenna: check_antennas counts $count nets, its report $report names [llength $names]"
  }
  return $names
}

# The nets over the ratio now; their names are read from the report when there are any
proc antenna_nets {report} {
  set count [check_antennas -report_file $report]
  if {$count == 0} {
    return {}
  }
  return [antenna_report_nets $report $count]
}

# A diode beside every uncovered gate input of each named net; returns the count added
proc protect_nets {net_names round} {
  global antenna_diode antenna_cover padded_masters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $antenna_diode]
  if {$master eq "NULL"} {
    error "antenna: no master $antenna_diode"
  }
  set reach [expr {round($antenna_cover * $dbu)}]
  # the ECO's global-routing capacities (flow/reroute.tcl)
  set_global_routing_layer_adjustment met1 0.30
  set_global_routing_layer_adjustment met2 0.20
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10
  global_route -start_incremental
  set added {}
  set nets {}
  set diode_index 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna: net $name of the antenna report is not found"
    }
    lappend nets $net
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $antenna_diode} {
        lappend diodes [$inst getLocation]
      } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        lappend gates $inst
      }
    }
    foreach inst $gates {
      lassign [$inst getLocation] x y
      set covered 0
      foreach location $diodes {
        lassign $location dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      # The first free name: a database that a reroute has made diodes on already holds
      # its names (the retouch stage's reroute runs on the reroute stage's database)
      while {[$block findInst "ANTENNA_REROUTE_${round}_$diode_index"] ne "NULL"} {
        incr diode_index
      }
      set diode [odb::dbInst_create $block $master "ANTENNA_REROUTE_${round}_$diode_index"]
      if {$diode eq "NULL"} {
        error "antenna: diode ANTENNA_REROUTE_${round}_$diode_index could not be made"
      }
      $diode setLocation $x $y
      $diode setOrient [$inst getOrient]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend added $diode
      lappend diodes [list $x $y]
    }
  }
  if {[llength $added] > 0} {
    # legalize the new diodes only
    set held {}
    foreach inst [$block getInsts] {
      if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    # A free site each side of every new diode, so that none abuts a cell that must keep
    # one (padded_masters, flow/config.tcl). The padding is then cleared, so that the
    # stage's placement check is the ECO routing sessions' check, made without padding: on
    # run full-34's final-session database 4 cells (_119763_, two clock gates' ties and a
    # descriptor SRAM) already have a neighbour within the padded masters' padding, and
    # the check failed on them (DPL-0033) with that padding set, with and without diodes.
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  return [llength $added]
}
