source $::env(FLOW_HOOKS)
source $::env(FLOW_VIEW_HOOKS)
set view $::env(FLOW_VIEW)
set out $::env(FLOW_OUTPUT)
set work $::env(FLOW_WORK)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
file mkdir $work

read_db $::env(FLOW_INPUT)
set_thread_count $::env(THREADS)

# The final database keeps the flow's aim at sign-off, which lengthens every
# delay beyond sign-off's reading. Views are written without it.
flow_aim_off

proc read_corner_libraries {corner} {
  define_corners $corner
  foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

switch $view {
  abstract {
    # ABSTRACT
    # Pins are cut out of the blockages after this session.
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
  }

  netlist {
    # NETLISTS
    read_corner_libraries slow
    write_verilog $out.v
    write_verilog -remove_cells [get_lib_cells -quiet $::env(FLOW_PHYSICAL_CELLS)] ${out}_logic.v
  }

  parasitics {
    # VIA RESISTANCE
    # The flow's wire values replaced the cut layers' resistance in the
    # database, so the kit's values are read back from the technology LEF.
    set tech [ord::get_db_tech]
    set lef [open $::env(FLOW_TECH_LEF)]
    set layer ""
    while {[gets $lef line] >= 0} {
      if {[regexp {^LAYER (\S+)} $line -> layer]} {
        set cut 0
      } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
      } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
      }
    }
    close $lef

    # EXTRACTION
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $work/nominal_$corner.spef

    # CORNER SCALE
    # Sign-off scales the capacitance of one extraction for each corner and
    # keeps its resistance; the view carries the factor in its unit.
    set source [open $work/nominal_$corner.spef]
    set target [open ${out}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $target "*C_UNIT $::env(FLOW_RC_SCALE) PF"
        break
      }
      puts $target $line
    }
    if {[eof $source]} {
      error "no *C_UNIT 1 PF line in $work/nominal_$corner.spef"
    }
    fcopy $source $target
    close $source
    close $target
    file delete $work/nominal_$corner.spef
  }

  timing {
    # TIMING MODEL
    # write_timing_model counts the SDC's port drivers into every arc, so
    # they are left out of the session's copy of the SDC.
    read_corner_libraries $corner
    read_spef ${out}_$corner.spef
    set source [open $::env(FLOW_SDC)]
    set target [open $work/timing_$corner.sdc w]
    foreach line [split [read $source] \n] {
      if {![string match set_driving_cell* $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    set ::clock_tree_built 1
    read_sdc $work/timing_$corner.sdc
    set_propagated_clock [all_clocks]
    # A gate's inputs that carry one signal are timed one by one, as the chip's
    # flat timing and sign-off time them.
    flow_time_inputs_apart
    write_timing_model -scene $corner -library_name $::env(FLOW_TOP)_$corner ${out}_$corner.lib
  }

  func -
  shift -
  capture {
    # CONSTRAINTS BY MODE
    # The port budgets' reference registers are chosen at the slow corner.
    read_corner_libraries slow
    read_spef ${out}_slow.spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins ${out}_$view.sdc
  }

  default {
    error "unknown view $view"
  }
}
