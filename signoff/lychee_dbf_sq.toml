include = "signoff/lychee_dbf_sq.limits.toml"
design = "designs/lychee_dbf_sq.json"

[[mode]]
name = "func"
sdc = ["constraints/lychee_dbf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lychee_dbf.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lychee_dbf.capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/lychee_dbf.atspeed.sdc"]

# Scan capture at the test period on every clock, with the tester's 40% each way, as in
# shift (Specification, section Capture and at-speed timing)
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# At-speed capture at the functional periods, uncertainties and port budgets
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

[[timing.clock]]
name = ["hclk"]
modes = ["atspeed"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = ["m_axis_*"]
modes = ["atspeed"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["s0_axis_*", "s1_axis_*", "s2_axis_*", "s3_axis_*"]
modes = ["atspeed"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ahb_*"]
modes = ["atspeed"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# hresetn is released on an hclk edge within the AHB-Lite input budget (Interface
# specification, section Resets); in shift and capture it has the tester's budget
[[timing.port]]
name = ["hresetn"]
modes = ["func", "atspeed"]
input_ns = [0.0, 5.0]

# Scan ports in functional and at-speed capture modes: the tester's 40% share of each
# chain clock's period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "atspeed"]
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
name = "dbf_dish_sq"
lef = "build/dbf_dish_sq/views/dbf_dish_sq.lef"
gds = "build/dbf_dish_sq/results/6_final.gds"
lib = { slow = "build/dbf_dish_sq/views/dbf_dish_sq_slow.lib", typical = "build/dbf_dish_sq/views/dbf_dish_sq_typ.lib", fast = "build/dbf_dish_sq/views/dbf_dish_sq_fast.lib" }

[files]
synth = "build/lychee_dbf_sq/synth/synth.v"
def = "build/lychee_dbf_sq/results/6_final.def"
gds = "build/lychee_dbf_sq/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0, "dbf_dish_sq/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the top's chains run through the partitions' scan ports; scan_out is tied low and the partitions' scan_in are tied in the RTL"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the register map decodes haddr[14:0] only, and the slave serves single word accesses, so NONSEQ and SEQ are alike and burst type, protection and lock do not change any response (Interface specification, section AHB-Lite)"

# Crossings between clk_dsp, clk_pkt and hclk (Specification, section Crossings and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle", "u_bridge.ack_toggle", "u_egress.desc_ack", "u_egress.read_gray0", "u_egress.read_gray1", "u_egress.ready", "u_egress.snap_ack", "u_egress.snap_toggle", "u_packer.cleared", "u_packer.desc_toggle", "u_packer.write_gray0", "u_packer.write_gray1"]
reason = "toggle requests and acknowledges, the beam buffers' Gray pointers and the packer's cleared level, each through two flops"

# With test_mode the reset pins reach the flops straight through the bypasses, and with
# scan_en 0 the flops' data pins are live, so the reset scheme does not hold in capture
[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_pkt_n"]
modes = ["capture", "atspeed"]
reason = "in scan and at-speed capture the tester holds each reset pin inactive while any clock pulses, and waits one test period after each reset edge before a pulse (Integration notes, section Test protocol); each path is bounded to 24 ns"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["capture", "atspeed"]
reason = "in scan and at-speed capture the tester holds hresetn inactive while any clock pulses and waits one test period after each edge (Integration notes, section Test protocol), and recovery and removal at its hclk flops are timed against hclk; with test_mode it also reaches clk_dsp flops straight, the configuration bridge's core side and the AHB crossing's answer registers, through the bypasses of their synchronizers, on paths bounded to 24 ns"

[[crossing]]
scheme = "reset"
from = ["rst_pkt_n", "rst_dsp_n"]
reason = "each pin reset is asserted at once and released through its two-flop synchronizer"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["u_reset.pkt_released_q", "u_reset.u_sync_bridge.stage2", "u_reset.u_sync_pkt.stage2", "u_egress.snap_live"]
reason = "a domain's released reset, seen by its partners through two flops, clears their side of every handshake"
modes = ["func"]

# In capture the packet domain's released reset is a register's data, and its
# synchronizers' first stages on clk_dsp take it as in the functional mode
[[crossing]]
scheme = "reset"
from = ["u_reset.pkt_released_q", "u_egress.snap_live"]
modes = ["capture", "atspeed"]
reason = "the packet domain's released reset reaches clk_dsp only through the two-flop synchronizers of the partner reset, of the running level and of the sent counters' snapshot, as in the functional mode; with test_mode the other released resets are bypassed and cross nowhere"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn is asserted at any time and released on an hclk edge within the AHB-Lite input budget of 5.0 ns, as the Interface specification requires (section Resets), and recovery and removal are timed against hclk in every mode, so the slave's response flops take it directly, its request capture takes it as an enable, and both see the first transfer after release; its other loads are two-flop synchronizers, which test_mode bypasses while the pin stays static in shift"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "the access is held from its request toggle until the acknowledge and taken on the synchronized toggle; no reset clears it and it holds still while hresetn is low, and the toggle that hresetn clears is never taken, because hresetn clears the core side's view of the toggle at once, two clk_dsp stages ahead of the cleared toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_rdata", "u_bridge.ack_error"]
reason = "the answer changes only with the acknowledge toggle and is read on the synchronized toggle; a core reset leaves it alone, and hresetn clears it only while the same pin holds the reading flops in reset"

[[crossing]]
scheme = "qualified"
from = ["u_egress.snap_sent0", "u_egress.snap_sent1"]
reason = "the sent-packet counts have no reset, are loaded with their snapshot toggle and held until the acknowledge; the core side sees a packet reset through snap_live one stage ahead of the toggle, so it never takes the toggle that the reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_packer.desc_oui", "u_packer.desc_seconds", "u_packer.desc_number0", "u_packer.desc_number1", "u_packer.desc_fraction", "u_packer.desc_discard", "u_packer.desc_valid", "u_packer.desc_id0", "u_packer.desc_id1"]
reason = "a packet's descriptor has no reset, is loaded with its toggle and held until the egress acknowledges it, and is taken on the synchronized toggle; the packer keeps its cleared flag and the toggle three clk_dsp cycles apart, more than a clk_pkt period plus the crossing bound, and the egress refuses a toggle while it sees the flag, so it never takes the toggle that a packer reset or clear moves"
