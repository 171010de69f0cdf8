include = "signoff/dbf_dish.limits.toml"
design = "designs/dbf_dish.json"

[[mode]]
name = "func"
sdc = ["constraints/dbf_dish.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_dish.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbf_dish.capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/dbf_dish.atspeed.sdc"]

# Scan capture at the test period on every clock, as in shift (Specification, section
# Capture and at-speed timing)
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# At-speed capture at the functional periods and uncertainties
[[timing.clock]]
name = ["clk_dsp"]
modes = ["atspeed"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = ["clk_pkt"]
modes = ["atspeed"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Port budgets of the partition, derived from the top's timing in the functional
# constraints: 40% of the clk_dsp period each way, half of clk_pkt's for the packet
# ports, which run to the ingress registers along the strip. At-speed capture keeps them.
[[timing.port]]
name = ["rst_dsp_n", "time_*", "cfg_*", "ctl_*", "wt_*", "sum_*", "tap_*", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes = ["func", "atspeed"]
input_ns = [0.0, 2.963]
output_ns = [0.0, 2.963]

[[timing.port]]
name = ["rst_pkt_n", "in_*", "scan_in[2]", "scan_in[3]", "scan_out[2]", "scan_out[3]"]
modes = ["func", "atspeed"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The configuration bus runs from the top's bridge to all four partitions. Its write
# enable, address and data budgets are the latest arrival over the four partitions at the
# slow corner in flat timing, plus 0.1 ns, as in the functional constraints.
[[timing.port]]
name = ["cfg_we"]
modes = ["func", "atspeed"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["cfg_addr*"]
modes = ["func", "atspeed"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["cfg_wdata*"]
modes = ["func", "atspeed"]
input_ns = [0.0, 5.05]

# Scan shift and capture: 40% of the 40 ns period each way, as at the block's tester ports
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads as at the top's ports
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The pilot-store wrapper is among the shared files, though only the top places it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/dbf_dish/synth/synth.v"
def = "build/dbf_dish/results/6_final.def"
gds = "build/dbf_dish/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; scan_out is tied low in the RTL"

# Crossings between clk_pkt and clk_dsp (Specification, section Crossings and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.idle_pkt", "u_ingress.present_dsp", "u_ingress.u_counters.ack", "u_ingress.u_counters.request", "u_ingress.u_engine0.desc_req", "u_ingress.u_engine0.write_count_gray", "u_ingress.u_engine1.desc_req", "u_ingress.u_engine1.write_count_gray", "u_ingress.u_receiver0.desc_ack", "u_ingress.u_receiver1.desc_ack"]
reason = "levels, toggle requests and acknowledges, and the Gray write count of each alignment buffer, each through two flops"

[[crossing]]
scheme = "reset"
from = ["u_ingress.dsp_alive", "u_ingress.pkt_alive"]
reason = "each side's released reset, seen by the other side through two flops, clears its half of every handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_engine0.desc_index", "u_ingress.u_engine1.desc_index"]
to = ["u_ingress.u_receiver0.window_run_start", "u_ingress.u_receiver0.window_write_index", "u_ingress.u_receiver1.window_run_start", "u_ingress.u_receiver1.window_write_index"]
reason = "the resync descriptor is held from its toggle request until the acknowledge returns, and taken on the synchronized request; no reset clears it, and the read side sees the packet reset one stage before the cleared request, so it takes a whole descriptor or none"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_counters.snapshot"]
to = ["u_ingress.u_counters.count_bad", "u_ingress.u_counters.count_discard", "u_ingress.u_counters.count_good", "u_ingress.u_counters.count_order", "u_ingress.u_counters.count_resync"]
reason = "the counter snapshot is held from its toggle until the acknowledge, and copied on the synchronized toggle; no reset clears it, and the read side sees the packet reset one stage before the cleared toggle, so it copies a whole snapshot or none"

# Releases 1.5 and 1.8: new layouts on release 1.4's outline and pins
[frozen]
start = "build/release_1.4/dbf_dish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.5 and 1.8 lay the partition out anew, release 1.8 with the mended RTL; its ports, pins, pin order and outline stay those of release 1.4, which the top's floorplan follows"
