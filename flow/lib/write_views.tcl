# Hand-off views of a routed level, one corner a session
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
if { $corner eq "typical" } {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views

# Parasitics
# The platform has one extraction rule set, so the corners' SPEFs are alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$corner.spef
# The SPEF header's *DATE is the one line that differs between two writes of
# the same database. It is emptied, so that the stages that read these views
# (the top's synthesis stamp hashes them) run again only when their content
# changes.
set handle [open $views/${name}_$corner.spef]
set text [read $handle]
close $handle
if { ![regsub -line {^\*DATE "[^"]*"$} $text {*DATE ""} text] } {
  error "write_views: no *DATE line in $views/${name}_$corner.spef"
}
set handle [open $views/${name}_$corner.spef w]
puts -nonewline $handle $text
close $handle
read_spef $views/${name}_$corner.spef

# Constraints without a driving cell on the clock ports
# write_timing_model would count that cell's delay into every arc of the view.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell { args } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend kept $port
    }
  }
  if { [llength $kept] } {
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built 1
read_sdc constraints/$name.func.sdc
read_spef $views/${name}_$corner.spef

write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

if { $corner eq "typical" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
  write_sdc -no_timestamp $views/$name.sdc
}
puts "write_views: $corner views of $name in $views"
