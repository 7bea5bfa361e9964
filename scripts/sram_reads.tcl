source scripts/read_layout.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}

# READ NETS
# Each A_DOUT net of each SRAM with its loads, its routed length and load,
# and the worst setup path of the functional mode through the pin.
set out [open $::env(SRAM_READS_OUT) w]
puts $out [join {sram pin net registers buffers other loads wire_um load_ff slack_ns endpoint} "\t"]
set macros 0
set pins 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set sram [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin_name]} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$sram/$pin_name has no net"
      continue
    }

    # loads by kind
    set registers 0
    set buffers 0
    set other {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      set cell [get_lib_cells -quiet [$master getName]]
      if {$cell ne "" && [get_property $cell is_sequential]} {
        incr registers
      } elseif {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL" && [llength [$master getMTerms]] <= 4} {
        incr buffers
      } else {
        lappend other [$master getName]
      }
    }

    # wire and load
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    tee -variable text [list report_net -digits 5 [$net getName]]
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> load_pf]} {
      fail "no load read for [$net getName]"
      set load_pf 0
    }

    # setup through the pin
    set path [find_timing_paths -through [get_pins $sram/$pin_name] -path_delay max -group_path_count 1]
    if {![llength $path]} {
      fail "no setup path through $sram/$pin_name"
      continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [join [list $sram $pin_name [$net getName] $registers $buffers [join $other ,] [llength [$net getITerms]] \
      [format %.1f $length] [format %.1f [expr {$load_pf * 1000.0}]] [format %.3f $slack] $endpoint] "\t"]
  }
}
close $out
if {$macros != 11 || $pins != 608} {
  fail "$macros SRAMs and $pins A_DOUT pins, expected 11 and 608"
}
sram_pin_report [file rootname $::env(SRAM_READS_OUT)]_pins.rpt
puts "sram reads: $macros SRAMs, $pins A_DOUT pins, $faults faults, $corner corner"
exit [expr {$faults ? 1 : 0}]
