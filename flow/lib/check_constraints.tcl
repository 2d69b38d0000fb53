# Constraint checks of one level's database in one mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)

set mode $::env(CHECK_MODE)
set sdc constraints/$::env(DESIGN_NAME).$mode.sdc
if { [env_var_exists_and_non_empty CHECK_SDC] } {
  set sdc $::env(CHECK_SDC)
}
if { ![file readable $sdc] } {
  error "check_constraints: $sdc can't be read"
}
set failures {}

# Names that match nothing
# OpenSTA only warns when an SDC command names an object that doesn't exist,
# so we count every warning that reading the SDC gives.
tee -variable messages [list read_sdc $sdc]
foreach line [split $messages "\n"] {
  if { [regexp {^\[WARNING STA-[0-9]+\]} $line] } {
    lappend failures "$mode SDC: $line"
  }
}

# Unconstrained endpoints and ports
# With its test enable held at 1, OpenSTA takes an ICG's output for a constant
# and leaves every register behind it unclocked. We hold the test enables at 0
# here, which keeps the gates clocking, so that the check still sees those
# registers in shift mode.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] } {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
tee -variable messages [list check_setup -verbose]
foreach line [split $messages "\n"] {
  if { [regexp {^Warning:} $line] } {
    lappend failures "$mode check_setup: $line"
  }
}

if { [llength $failures] } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "check_constraints: [llength $failures] problems in $mode mode on $::env(CHECK_DATABASE)"
}
puts "check_constraints: $mode mode clean on $::env(CHECK_DATABASE)"
