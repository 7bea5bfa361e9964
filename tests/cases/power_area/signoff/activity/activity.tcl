set "::so::activity(clk)" {3e+08 0.5}
set "::so::activity(din)" {3e+06 0.5}
set "::so::activity(clkbuf_leaf_0_clock_trunk_tap_ne.A)" {3e+08 0.5}
set "::so::activity(clkbuf_leaf_1__000003_.A)" {7.5e+07 0.125}
set "::so::activity(u_core.count\[0\]\$_DFF_PP0_.CLK)" {3e+08 0.5}
set "::so::activity(u_core.count\[0\]\$_DFF_PP0_.D)" {1.5e+06 0.5}
set "::so::activity(u_core.data\[0\]\$_DFFE_PP_.CLK)" {7.5e+07 0.125}
set "::so::activity(u_core.data\[0\]\$_DFFE_PP_.D)" {3e+06 0.5}
set "::so::activity(u_core.u_gate.u_cell.GATE)" {1.5e+06 0.25}
set "::so::activity(u_core.u_ram.u_macro.A_CLK)" {3e+08 0.5}
set "::so::activity(u_core.u_ram.u_macro.A_MEN)" {1.5e+06 0.25}
set "::so::activity(u_core.u_ram.u_macro.A_REN)" {1.5e+06 0.25}
set "::so::activity(u_core.u_ram.u_macro.A_WEN)" {1.5e+06 0.5}
foreach name [array names ::so::activity] {
    puts "$name $::so::activity($name)"
}
