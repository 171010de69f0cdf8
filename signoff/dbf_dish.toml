include = "signoff/dbf_dish.limits.toml"
design = "designs/dbf_dish.json"

[[mode]]
name = "func"
sdc = ["constraints/dbf_dish.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_dish.shift.sdc"]

# Port budgets of the partition, derived from the top's timing in the functional
# constraints: 40% of the clk_dsp period each way, half of clk_pkt's for the packet
# ports, which run to the ingress registers along the strip.
[[timing.port]]
name = ["rst_dsp_n", "time_*", "cfg_*", "ctl_*", "wt_*", "sum_*", "tap_*", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 2.963]
output_ns = [0.0, 2.963]

[[timing.port]]
name = ["rst_pkt_n", "in_*", "scan_in[2]", "scan_in[3]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: 40% of the 40 ns period each way, as at the block's tester ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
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

# The pilot stores are the top's, but the partition's power workload runs in the top's bench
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
