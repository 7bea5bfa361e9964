# HOOKS
# The place-and-route tool's own steps, behind the project's flow_* procs.
source $::env(FLOW_HOOKS)

# TREES AND TIES
source flow/nets.tcl
source flow/settings/nets.tcl

# LIBRARIES AND DESIGN
# A stage starts from the netlist (floorplan) or from the database of the
# stage before it, and then reads both corners' timing views.
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
}

set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

if {[file extension $input] ne ".odb"} {
  read_verilog $input
  link_design $::env(FLOW_TOP)
}

# CONSTRAINTS
# Behind the tree the port budgets follow the registers' mean clock arrival,
# which the constraints find themselves once this is set.
set ::clock_tree_built [expr {$::env(FLOW_TREE_BUILT) eq "1"}]
set_mode func
read_sdc $::env(FLOW_SDC)

# TEST MODES
# Sign-off times the scan modes too, so each gets a scene at both corners and
# every repair sees its paths. Hold on the scan enable network is timed in
# capture alone.
set test_modes [expr {[info exists ::env(FLOW_TEST_SDCS)] ? $::env(FLOW_TEST_SDCS) : ""}]
foreach {mode sdc} $test_modes {
  read_sdc -mode $mode $sdc
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(FLOW_[string toupper $corner]_LIBS)
  }
}
proc propagate_clocks {} {
  global test_modes
  foreach mode [concat func [dict keys $test_modes]] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
if {$::clock_tree_built} {
  propagate_clocks
}

# Timing, repairs and reports aim at what sign-off reads, with the repair
# margin of the timing settings.
source flow/settings/timing.tcl
flow_aim_at_signoff $repair_share $repair_coupling

# WIRES
source $::env(FLOW_RC)
flow_extraction_rules $::env(FLOW_RCX_RULES)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
