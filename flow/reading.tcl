# SIGN-OFF PARASITICS
# Sign-off extracts the routed metal once, with the technology LEF's via
# resistances, and scales the capacitance for each corner (signoff_capacitance
# in the timing settings). The flow's wire values set the vias ten times lower
# and time both corners on one capacitance, so its own reading of hold came
# out 46 ps better than sign-off's on layout run 8. Readings that the route
# gate and the project's checks judge take their parasitics from here.

proc signoff_corner {scene} {
  global signoff_capacitance
  foreach corner [dict keys $signoff_capacitance] {
    if {[string match *$corner $scene]} {
      return $corner
    }
  }
  error "scene $scene names no corner of signoff_capacitance"
}

# Routed metal, through one SPEF for each corner. Scenes maps each scene of
# the session to its corner.
proc read_signoff_parasitics {work scenes} {
  global signoff_capacitance
  set tech [ord::get_db_tech]
  set lef [open $::env(FLOW_TECH_LEF)]
  set layer ""
  set cut 0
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

  file mkdir $work
  extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
  write_spef $work/nominal.spef
  foreach corner [lsort -unique [dict values $scenes]] {
    set scale [dict get $signoff_capacitance $corner]
    set source [open $work/nominal.spef]
    set target [open $work/$corner.spef w]
    while {[gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $target "*C_UNIT $scale PF"
        break
      }
      puts $target $line
    }
    if {[eof $source]} {
      error "no *C_UNIT 1 PF line in $work/nominal.spef"
    }
    fcopy $source $target
    close $source
    close $target
  }
  file delete $work/nominal.spef
  dict for {scene corner} $scenes {
    read_spef -corner $scene $work/$corner.spef
  }
  foreach corner [lsort -unique [dict values $scenes]] {
    file delete $work/$corner.spef
  }
}

proc session_scenes {} {
  set scenes {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict set scenes $name [signoff_corner $name]
  }
  return $scenes
}

# SRAM INPUT SLEW
# The worst input slew of each SRAM over every scene, against the pin's
# limit. Any buffer that the repairs put in front of an SRAM pin stands in
# this report with the slew that asked for it.
proc sram_pin_report {file} {
  set out [open $file w]
  puts $out [format "%-60s %-12s %8s %8s" sram pin slew limit]
  foreach inst [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set worst_pin ""
    set worst 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin net] eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    if {$worst_pin eq ""} {
      error "no driven input pin on [get_full_name $inst]"
    }
    tee -variable text [list report_check_types -max_slew -verbose -net [get_nets -of_objects $worst_pin] -digits 3]
    if {![regexp {max slew\s+([0-9.]+)} $text -> limit]} {
      error "no slew limit read for [get_full_name $worst_pin]"
    }
    puts $out [format "%-60s %-12s %8.3f %8.3f" [get_full_name $inst] \
      [get_name [get_property $worst_pin liberty_port]] $worst $limit]
  }
  close $out
}
