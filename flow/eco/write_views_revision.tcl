# Hand-off views of a revision with constraints of its own
# The level's view script reads constraints/LEVEL.func.sdc, which we point at
# the revision's functional SDC.
rename read_sdc read_sdc_of_level
proc read_sdc { args } {
  set file [lindex $args end]
  if { $file eq "constraints/$::env(DESIGN_NAME).func.sdc" } {
    set file $::env(VIEW_SDC)
  }
  read_sdc_of_level {*}[lrange $args 0 end-1] $file
}
source flow/lib/write_views.tcl
