# Further routing attempt of an ECO round, in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco/eco_procs.tcl
set output $::env(ECO_OUTPUT)
set attempt $::env(ECO_ATTEMPT)
set name $::env(RESULTS_DIR)/${output}_attempt_$attempt

# Database, constraints and parasitics
# The round's SDC was written before its edits. The nets that this attempt
# routes again keep their extracted parasitics for the global router.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $name.odb
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $name.odb ${output}_attempt_$attempt
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$output.sdc
set_propagated_clock [all_clocks]

# State of the round
source $name.tcl
set block [ord::get_db_block]
foreach list {routed retry} {
  set $list {}
  foreach net_name [set ${list}_names] {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      error "eco: no net $net_name in $name.odb"
    }
    lappend $list $net
  }
}
foreach net $retry {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

source_step_tcl PRE GLOBAL_ROUTE
lassign [eco_attempt $retry $attempt $output] violations nets
if { $violations == 0 } {
  eco_finish $start $changes $routed $output
} else {
  eco_retry $start $changes $routed $nets [expr { $attempt + 1 }] $output
}
