# Global-route guides flagged as congested. Global routing with -allow_congestion leaves
# its guides unflagged, but the antenna repair's own reroute flags the guides of the nets
# that it touches once any gcell overflows, and detailed routing then refuses the whole
# block (DRT-0352). Run full-22's routing stage stopped so, with one gcell over by one
# track and 227,040 of 928,059 guides flagged; the detailed router resolves an overflow
# of that size itself. The flagged guides are created again unflagged, with their jumper
# and terminal marks, and the count goes to the log.
proc clear_guide_congestion {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "Guides flagged as congested, created again unflagged: $count"
  return $count
}
