# LOGICAL ECO
# Release 1.2's synthesized netlist with the SRAM test bypass added, and
# nothing else changed: every cell and net that the bypass does not touch
# keeps release 1.2's mapping and name. It is the synthesized netlist of the
# ECO's sign-off, and the ECO stage (eco/sram_bypass.tcl) adds the same
# muxes and XOR gates, under the same names, to release 1.2's routed
# database. The buffers that the ECO stage puts on the taps and on the select
# tree are physical and have no place here: each XOR gate reads its address
# or enable net directly, and each mux's select reads the scan_mode port.
source eco/settings.tcl

foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_LOGICAL_INPUT)
link_design $::env(FLOW_TOP)

set db [ord::get_db]
set block [[$db getChip] getBlock]
set before_insts [llength [$block getInsts]]
set before_nets [llength [$block getNets]]

# SRAMS AND THE SELECT
# The macros are found by master and taken in name order, their pins by
# name, and the select is the port's net.
set srams {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != $sram_count} {
  error "[llength $srams] SRAMs found by master, expected $sram_count"
}
set select_port [$block findBTerm $bypass_port]
if {$select_port eq "NULL" || [$select_port getNet] eq "NULL"} {
  error "no port $bypass_port with a net"
}
set select_net [$select_port getNet]

# MUXES AND XOR GATES
# As in the ECO stage: each A_DOUT pin moves to a new net into a mux's A0
# leg and the mux drives the pin's old net. A1 takes A_DIN, XORed in bits 0
# to 9 with A_ADDR[0] to A_ADDR[7], A_MEN and A_WEN.
set mux_cell [$db findMaster $mux_master]
set xor_cell [$db findMaster $xor_master]
if {$mux_cell eq "NULL" || $xor_cell eq "NULL"} {
  error "no master $mux_master or $xor_master"
}
set muxes 0
set xors 0
foreach sram $srams {
  set wrapper [regsub {\.u_macro$} [$sram getName] ""]
  if {$wrapper eq [$sram getName]} {
    error "[$sram getName] is not a wrapper's u_macro"
  }
  set bits 0
  while {[$sram findITerm A_DOUT\[$bits\]] ne "NULL"} {
    incr bits
  }
  if {$bits == 0} {
    error "[$sram getName] has no A_DOUT pins"
  }
  for {set bit 0} {$bit < $bits} {incr bit} {
    set dout [$sram findITerm A_DOUT\[$bit\]]
    set din [$sram findITerm A_DIN\[$bit\]]
    if {$din eq "NULL"} {
      error "[$sram getName] has no A_DIN\[$bit\]"
    }
    set read_net [$dout getNet]
    set data_net [$din getNet]
    if {$read_net eq "NULL" || $data_net eq "NULL"} {
      error "[$sram getName] A_DOUT\[$bit\] or A_DIN\[$bit\] has no net"
    }
    set macro_net [odb::dbNet_create $block $wrapper.macro_read_data_$bit]
    $dout disconnect
    $dout connect $macro_net
    set mux [odb::dbInst_create $block $mux_cell $wrapper.bypass_mux_$bit]
    [$mux findITerm A0] connect $macro_net
    [$mux findITerm X] connect $read_net
    [$mux findITerm S] connect $select_net
    incr muxes

    if {$bit < $address_bits + 2} {
      if {$bit < $address_bits} {
        set other [$sram findITerm A_ADDR\[$bit\]]
      } elseif {$bit == $address_bits} {
        set other [$sram findITerm A_MEN]
      } else {
        set other [$sram findITerm A_WEN]
      }
      if {$other eq "NULL" || [$other getNet] eq "NULL"} {
        error "[$sram getName] has no connected pin for bypass bit $bit"
      }
      set xor [odb::dbInst_create $block $xor_cell $wrapper.bypass_xor_$bit]
      set word_net [odb::dbNet_create $block $wrapper.bypass_word_$bit]
      [$xor findITerm A] connect $data_net
      [$xor findITerm B] connect [$other getNet]
      [$xor findITerm X] connect $word_net
      [$mux findITerm A1] connect $word_net
      incr xors
    } else {
      [$mux findITerm A1] connect $data_net
    }
  }
  puts "logical eco: [$sram getName] $bits muxes"
}

# SAVE
set added_insts [expr {[llength [$block getInsts]] - $before_insts}]
set added_nets [expr {[llength [$block getNets]] - $before_nets}]
if {$added_insts != $muxes + $xors} {
  error "$added_insts cells added, expected [expr {$muxes + $xors}]"
}
puts "logical eco: $muxes muxes, $xors XOR gates, $added_insts cells and $added_nets nets added to $before_insts cells"
write_verilog $::env(ECO_LOGICAL_OUTPUT)
