# Abstract and timing view of the lane from its placed database, one corner a session
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(LANE_DATABASE)

# write_timing_model counts the clock port's driving cell into every arc, so
# the lane's SDC is read with its driving cells kept off core_clk.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_name $port] ne "core_clk"} {
      lappend kept $port
    }
  }
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $kept
}
read_sdc constraints/psr_lane.func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name psr_lane_$corner $::env(VIEWS_DIR)/psr_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/psr_lane.lef
}
