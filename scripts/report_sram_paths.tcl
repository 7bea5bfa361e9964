source scripts/read_layout.tcl

set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}

# PATH GROUPS
# Reads run from an SRAM's clock pin through A_DOUT to the capture registers,
# writes from the registers into its address, data, mask and enables. The
# buffers and delay cells on the way to the inputs are counted, hold
# buffers among them.
set groups {read setup max read hold min write setup max write hold min}
set rows {}
set worst {}
set buffered {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
foreach clock_pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} continue
  set cell [get_cells -of_objects $clock_pin]
  set sram [get_full_name $cell]
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![regexp {^A_(ADDR|DIN|BM|WEN|REN|MEN)} [get_name $pin]]} continue
    lappend inputs $pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL" || [[$driver getMaster] findMTerm X] eq "NULL"
          || [llength [$driver getITerms]] > 4} break
      dict set buffered [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  set row [list $sram]
  foreach {group check delay} $groups {
    if {$group eq "read"} {
      set ends [find_timing_paths -from $clock_pin -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1]
    }
    if {![llength $ends]} {
      fail "$sram has no $group path for $check at the $corner corner"
      lappend row -
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    lappend row [format %.3f $slack]
    if {![dict exists $worst "$group $check"] || $slack < [lindex [dict get $worst "$group $check"] 0]} {
      dict set worst "$group $check" [list $slack $sram [lindex $ends 0]]
    }
  }
  lappend rows $row
}
if {!$macros || [llength $rows] != $macros} {
  fail "[llength $rows] of $macros SRAMs are timed"
}
set rows [lsort -index 0 $rows]
puts "sram paths: [dict size $buffered] buffers and delay cells ahead of the SRAM inputs"

# REPORT
set file [open $reports/sram_paths_$corner.rpt w]
puts $file [format "%-66s %10s %10s %10s %10s" "SRAM, $corner corner, slack in ns" "read setup" "read hold" "write setup" "write hold"]
foreach row $rows {
  puts $file [format "%-66s %10s %10s %10s %10s" {*}$row]
}
close $file
foreach {group check delay} $groups {
  if {![dict exists $worst "$group $check"]} {
    fail "no $group path for $check at the $corner corner"
    continue
  }
  lassign [dict get $worst "$group $check"] slack sram end
  puts [format "sram paths: %s %s %s %+.3f ns at %s" $corner $group $check $slack $sram]
  report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] -path_delay $delay \
    -fields {slew cap} -digits 3 >> $reports/sram_paths_$corner.rpt
}

if {$faults} {
  puts "report_sram_paths: $faults faults at the $corner corner"
  exit 1
}
