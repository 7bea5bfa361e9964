source constraints/capture.sdc

# SCAN ENABLE OUTSIDE ITS BUDGET
# The tester changes scan_en 38 ns after a clock edge or 3 ns before it.
set_input_delay {*}$core_outside -max 38.0 $scan_enable
set_input_delay {*}$core_outside -min -3.0 $scan_enable
set_input_delay {*}$apb_outside -max 38.0 -add_delay $scan_enable
set_input_delay {*}$apb_outside -min -3.0 -add_delay $scan_enable
