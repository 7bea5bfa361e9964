foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros only: wires, vias and fill would hide them.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 800 {*}$options $::env(IMAGE_OUT)
