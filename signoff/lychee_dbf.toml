include = "signoff/lychee_dbf.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/lychee_dbf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lychee_dbf.shift.sdc"]

# Scan ports in functional mode: the tester's 40% share of each chain clock's period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The dish partition, hardened once and placed four times
[[macro]]
name = "dbf_dish"
lef = "build/dbf_dish/views/dbf_dish.lef"
gds = "build/dbf_dish/results/6_final.gds"
lib = { slow = "build/dbf_dish/views/dbf_dish_slow.lib", typical = "build/dbf_dish/views/dbf_dish_typ.lib", fast = "build/dbf_dish/views/dbf_dish_fast.lib" }

[files]
synth = "build/lychee_dbf/synth/synth.v"
def = "build/lychee_dbf/final/lychee_dbf.def"
gds = "build/lychee_dbf/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; scan_out is tied low in the RTL"
