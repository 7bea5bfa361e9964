# Full-size synthesis of the block at the slow corner, with the macros'
# timing and the process's wires.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN RULES
# Registers keep their names and polarity, and equal or constant ones stay:
# the kernel-tap copies for each group of four lanes must survive, and the
# gate-level checks pair registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
# The wrappers' gates stay as instantiated; enables of wide registers get
# gates of the same cell, whose test enable the scan step ties to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS)

# SOURCES
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $reports/stages

# REPORTS
report_cell_usage -flat > $reports/synth_stat.txt
report_results
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
write_register_record $reports/registers.tsv
write_netlist -flat $out
