include = ["signoff/raglan_elr.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# Two bench runs carry the workload, at pclk 20 and 16.7 ns; power takes the
# one at the interface's 20 ns.
[power]
workload = "test=workload"

[files]
synth = "build/synth/raglan_elr.v"
def = "build/flow/5_final.def"
gds = "build/flow/raglan_elr.gds"

# A stack of 33 groups is too long to repeat on the netlists, so it runs on the RTL alone.
[[extra_bench]]
top = "raglan_elr_tb"
files = ["model/elr_model_pkg.sv", "tb/elr_stimulus_pkg.sv", "tb/raglan_elr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=deep_stack"]

# The window SRAM's Liberty views are the kit's own: the flow platform's copy
# gives A_DOUT a capacitance limit of 6.4e-14 pF, which no net can meet.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in scan mode the reset synchronizers are bypassed and the ports drive the registers' resets; the tester holds them steady while shifting and through a capture, and changes them only between patterns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_regfile.acknowledge", "u_regfile.core_active"]
reason = "the four-phase APB handshake's request and acknowledge, and the core's reset status, each into a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_data"]
reason = "held by the APB side while its request is raised; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_data", "u_regfile.response_error"]
reason = "held by the core while its acknowledge is raised; the APB side loads them only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers replace the plain ones after the floorplan and the chains are stitched after a first placement"

# The APB domain's chain is timed against pclk, at a quarter of its period
# as the core chains are against clk.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.67]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.67]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Data transitions at the slow corner (Timing budget); the constraints set
# the limit in every mode.
[timing]
max_slew_ns = 1.0

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are ignored; the slave starts a transfer on apb_psel when none is in progress and completes it only after the handshake with the core, which is always in the access phase, so apb_penable adds nothing"

# Release 1.4 takes back the power that ungated registers with an enable in
# the RTL draw (release 1.3.1: 71.094 mW, 1,956,807 um2). Setup keeps 0.1 ns
# in hand for the gap between the flow's reading and sign-off's.
[[goal]]
figure = "cell_area_um2"
max = 2000000

[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.0
