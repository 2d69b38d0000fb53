# ECO round on a routed database
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco/eco_procs.tcl
set output [expr { [env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "6_1_fill" }]

# Database and constraints
# A revision with constraints of its own reads them in place of the ones that
# the database was routed with, once the wires are extracted, since its port
# budgets count from the mean clock arrival at the registers. OpenSTA can't
# drop an input delay with a reference pin, so the routed SDC is not read
# at all then. The result's SDC is written before the edits, which may add
# repair targets of their own.
if { [env_var_exists_and_non_empty ECO_SDC] } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  eco_read_parasitics $::env(RESULTS_DIR)/$::env(ECO_DATABASE) ${output}_start
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
} else {
  load_design $::env(ECO_DATABASE) $::env(ECO_DATABASE_SDC)
  eco_read_parasitics $::env(RESULTS_DIR)/$::env(ECO_DATABASE) ${output}_start
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
set block [ord::get_db_block]

# Start state
eco_report start
remove_fillers
set start [eco_snapshot]

# Edits
# Each edit script runs with the routed wires extracted. The incremental
# global route keeps track of the nets that change; without it, the first
# resize crashes in its callback (grt::GlobalRouter::addDirtyNet). New nets
# have no parasitics until an edit estimates them.
global_route -start_incremental
foreach script $::env(ECO_EDITS) {
  puts "eco: $script"
  source $script
}

# Placement of added, resized and moved cells
# The changes are counted again once placed, since legalizing moves some.
eco_place_changed [dict get [eco_changes $start] placed]
set changes [eco_changes $start]

# Wires of the nets that the edits touched
set touched [eco_touched_nets $start $changes]
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Guides and detailed route
# The incremental global route routes only the nets that it saw change, and
# a net whose pin moved keeps its old guide, so the round routes globally
# again, with every other net held (eco_attempt). Where the router or its
# checker leaves a violation, the next attempt runs in a session of its own
# (flow/eco/eco_retry.tcl), with the nets in it routed too.
global_route -end_incremental

# Nets whose wires the incremental global route removed
# It destroys the wire of every net that an edit marked, a net on a cell
# resized to the same footprint too (a hold repair's Vt swap), which
# eco_touched_nets leaves out. Unrouted, such a net would not be held, and
# the router would route it as an untouched net: on release 1.2's first top
# revision B round, one net of an inverter swapped to SLVT came out with
# other wires and the round's summary stopped it. Those nets are routed with
# the touched ones and counted among the rerouted nets.
set lost 0
set wires_before [dict get $start nets]
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" || $net in $touched } {
    continue
  }
  set name [$net getName]
  if { [dict exists $wires_before $name] && [lindex [dict get $wires_before $name] 1] ne "none" } {
    lappend touched $net
    incr lost
  }
}
puts "eco: $lost nets lost their wires in the incremental global route, routed with the touched ones"
source_step_tcl PRE GLOBAL_ROUTE
if { [llength $touched] == 0 } {
  puts "eco: no net to route"
  eco_finish $start $changes $touched $output
} else {
  lassign [eco_attempt $touched 1 $output] violations nets
  if { $violations == 0 } {
    eco_finish $start $changes $touched $output
  } else {
    eco_retry $start $changes $touched $nets 2 $output
  }
}
