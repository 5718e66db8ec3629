# Parasitics of the routed database for an ECO session, extracted with the corner's rules
# as the hand-off views are. This runs in a session of its own and writes no database:
# extraction rewrites the nets' wires in memory, and detailed routing on a database that
# had been extracted in the same session stopped with DRT-1010 (a non-orthogonal wire)
# on full-11's routed database, or read 1.57 million shorts once those wires were
# dropped. The same database, routed without extraction in its session, read none.
source flow/config.tcl
source flow/closing.tcl
set_thread_count $threads

set session $::env(ECO_SESSION)
set corner [dict get $eco_corners $session]
set corner_name [dict get [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95] $corner]
set rcx_dir $pdk/libs.tech/openlane
set corner_rules [dict create \
  slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
  typical $rcx_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rcx_dir/rules.openrcx.sky130A.min.calibre]
set source_db $build/route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set source_db $::env(ECO_INPUT)
}

read_db $source_db
define_process_corner -ext_model_index 0 $corner_name
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $build/eco_$session.spef
