# LYCHEE-DBF

LYCHEE-DBF is the four-dish, dual-polarization IF beamformer block of a satellite
gateway's array-combiner chip, in IHP SG13G2 at 135 MHz. Each dish delivers two
polarizations as DIFI packets on its own 64-bit AXI4-Stream. A dish partition
(`dbf_dish`, placed four times) aligns the streams, applies a fractional delay and two
complex weights per polarization; the top (`lychee_dbf`) adds the dishes per beam, adapts
the sixteen weights with a pilot-directed LMS engine, and sends both beams out as DIFI
packets. Configuration is over AHB-Lite. `clk_dsp` runs as a planned trunk to six
regional clock gates. The design is described in the Specification, its ports and
registers in the Interface specification, the review of the plan in the Design review,
and what the chip must provide and receive in the Integration notes, all in `doc/`.

![The routed block from its GDS, placed cells by region: the four partitions, the top's cells in the spine and the south strip, the channels between the partitions, and the 16 SRAMs](doc/images/lychee_dbf.png)

## Release 1.5

Release 1.5 gives both levels base layers that a metal-only change can use: spare-cell
clusters at both levels, a `REVISION` register at 0x000C whose metal field is set by tie
cells, the top's `clk_pkt` scan chains dealt to equal lengths, and both levels laid out
anew on release 1.4's outlines, pins and pin order (Specification, section Spare cells;
design review, Review of the ECO-ready base layers). It is commit 95a450a, on which one
whole `make signoff` ran from a clean checkout with an empty build folder under sign-off's
release bars (run W7, 2,972 s), followed by `make handoff` and `make handoff-check` (run
H6); CI passed on 95a450a itself (668 s), and on 09d3c1e (661 s), which adds the trial below and records. Tag `release-1.5`. **Both levels are signed
off: SIGNOFF PASS for the partition `dbf_dish` and for the top `lychee_dbf` under
`--release`.** Figures are from W7 unless a row names another run
(Runs, Release 1.5).

| level | verdict of run W7 (`--release`) | what is open |
|---|---|---|
| partition `dbf_dish` | SIGNOFF PASS, 31 checks pass, `frozen` (against release 1.4), `record`, DRC and LVS included | nothing in sign-off |
| top `lychee_dbf` | SIGNOFF PASS, 32 checks pass, `frozen` (against release 1.4), `levels`, `record`, DRC and LVS of the whole block included | nothing in sign-off |
| own checks | all pass but one: flat timing, enables (E2), clock slew, floorplan figures, configuration arrival, spare cells of both levels at every stage, scan shift of both levels, four-state reset, ten mutant proofs, partition bench, abstract, equivalence of the changed modules | the trunk report's fast-corner gate window (E1, as since release 1.0) |

| target | bound | release 1.4 (W6) | release 1.5 (W7) |
|---|---|---|---|
| power of the block at the workload | 289.0 mW at most | 265.9 mW | 268.8 mW (worse: spares, the revision register and a new top layout) |
| power of a partition | | 55.0 mW | 55.5 mW (worse: 35 spare flops on the clock trees, more repair cells) |
| setup, slow, partition / top / flat | slack >= 0 | +0.174 / +0.049 / +0.093 ns | +0.088 (worse, below) / +0.178 / +0.162 ns |
| hold, fast, partition / top / flat | slack >= 0 | +0.118 / +0.091 / +0.115 ns | +0.126 / +0.091 / +0.049 ns (flat worse, below) |
| scan shift setup, partition / top | slack >= 0 | +18.88 / +19.20 ns | +19.07 / +18.87 ns (top worse: `m_axis_tready` into the egress in the new layout) |
| clk_dsp insertion, slow / fast | 5.1 ns at most | 4.869 / 2.135 ns | 4.893 / 2.147 ns (worse: the partition's tree is aimed 0.023 ns later to hold its mean within 0.03 ns of release 1.4's) |
| clk_pkt mean arrival at the top's own registers, slow / fast | no bound; sign-off's port budgets follow it | 1.769 / 0.769 ns | 2.135 / 0.950 ns (later: the tree is 0.3 ns deeper; it now also reaches 17 spare flops, up to 383 um from the flops whose clock they take, which is the likely cause; not analysed further) |
| clk_dsp skew, block / partition, slow | 0.7 / 0.5 ns | 0.260 / 0.150 ns | 0.235 / 0.106 ns |
| regional gate clock pins, slow | 1.6 to 2.0 ns | 1.873 to 1.948 ns | 1.867 to 1.944 ns |
| regional gate clock pins, fast | 1.6 to 2.0 ns | 0.819 to 0.869 ns, missed (pending) | 0.821 to 0.869 ns, missed (pending) |
| gate enables (E2), setup slow / hold fast | slack >= 0 | +2.653 / +1.267 ns | +2.669 / +1.220 ns |
| partition utilization | 52% | 51.2% | 51.7% (worse: 7,938 um2 of spares) |
| channels between partitions | 40 um at most | 37.8 um | 37.8 um |
| static IR drop, partition / top, worst rail | 1.5% each | 0.043 / 0.113% | 0.054 / 0.141% (worse: spares and the new top's clock buffers) |
| DRC and LVS | no marker, every pin matched | clean, both levels | clean, both levels |
| beam output rate / dish input rate / weight-update loop | 2.0 / 1.0 cycles, 38 cycles | 2.000 / 0.934 / 36 | 2.000 / 0.934 / 36 |
| mutants, partition / top, all | 26 of 30 | 27 / 26 | 27 / 26 |
| mutants in control logic, partition / top | 14 of 20 | 17 / 18 | 17 / 18 |
| coverage, partition / top, lines / branches | 90% | 99.75 / 99.41%, 97.44 / 96.58% | 99.75 / 99.41%, 97.64 / 97.20% (the top bench now reaches the slave's decoder branches) |
| configuration budgets of the partition | the top's arrival plus 0.1 ns | `cfg_we` 3.45, `cfg_wdata` 4.3 ns | `cfg_we` 3.75, `cfg_addr` 3.4, `cfg_wdata` 5.05 ns; final arrivals 3.385, 2.986 and 4.606 ns |
| spare cells, partition / top | a cluster within 200 um of every cell | none | 35 / 62 clusters, every cell within 189.1 / 187.7 um |
| top's `clk_pkt` chains 4 to 6 | within 1% of each other | 5,279, 5,278 and 3,811 | 4,815 each |

The partition's setup fell because its configuration budgets grew by 0.3 to 0.75 ns with
the new top's arrivals: the worst path is now the configuration read from `cfg_addr`.
Flat hold fell on the block's own `s*_axis_tdata` inputs at the fast corner, where the new
`clk_pkt` tree reaches the ingress registers at 1.001 ns against 0.876 ns in release 1.4,
while the ports' clock moved only from 0.820 to 0.841 ns; sign-off's own hold check of the
top, with its port drivers, reads +0.091 ns.

A trial metal-only change on these base layers, not released (runs X2 and X3 on W7's
databases), sets the metal revision to 1 at the top and puts a spare flop and spare gates
into use at both levels, at the top on a net of 2,260 um. It passed sign-off's `frozen`
(`base_layers` unchanged), `equiv`, timing, routing, antenna, DRC and LVS checks at both
levels in scratch configurations with the same limits; frozen figures: partition 0 cells
added, removed, resized or moved, 7 nets rerouted; top 1 cell added by sign-off's count
(not found in the instance lists), 0 removed, resized or moved, 9 nets rerouted (Runs,
Trial metal-only change).

Release 1.4 (commit 624c50c, tag `release-1.4`, runs W6 and H5) was signed off at both
levels. It kept release 1.3's RTL, extended both benches to the delay-phase table port
and the counter reads, and set the partition's configuration budgets from the top's
measured arrival (Runs, Release 1.4). Release 1.3 (commit 08b1628, tag `release-1.3`,
run W5) recovered power: a clock gate on each staging FIFO's storage, table reads only
when the row changes, polarization 1's idle read only when needed, 266.2 mW against
release 1.2's 321.2 mW (Runs, Release 1.3). Release 1.2 (commit 9ab1b7e, run W4) mended
the partition's FIR history after a time step of two (design review, finding F1) by a
functional ECO on release 1.1's routed partition (commit 883e0c1, run W3), both signed off
at both levels (Runs, Release 1.2).

## Open items

| item | figure | cause and state |
|---|---|---|
| gate arrival at the fast corner (E1) | 0.821 to 0.869 ns against 1.6 to 2.0 ns (W7) | Every kit cell runs 2.2 to 2.4 times faster at the fast corner, wire 1.24 to 1.38 times in sign-off's RC corners, against the window's ratio of 1.25, and the leaf window caps the slow side. Of three attempts the best, a trunk of long wires, reached 1.00 to 1.04 ns with 1 ns edges on its wires and was not taken (Runs, Clock trunk at the fast corner). Pending (`trunk_report.fast_gate_arrival`). |
| configuration budgets from the top's tree stage (plan, finding M3) | the tree stage's estimate read release 1.4's own arrivals 0.5 to 0.9 ns early | The plan set the budgets from arrivals at the new top's tree stage. On release 1.4 that estimate read `cfg_we` 2.404 against 3.341 ns routed, because repair after global routing rebuffers the bus. The budgets were set from the same top routed on release 1.4's views instead, measured flat as the final check measures; `make config-arrival-tree` still reports the tree stage (Runs, Base layers of release 1.5). |
| toggle coverage of the revision ties (plan) | no exclusion | Sign-off counts lines and branches for this design, and `metal_tie` has none, so an exclusion matches nothing and sign-off refuses it (design review, finding L2). |
| size estimates | partition 38,282 cells synthesized (plan 20,000), top 35,789 (plan 13,500) | The specified storage and multipliers need about twice the planned area at every TAPS; TAPS = 2 is the value nearest the plan and halves the band-edge gain of a half-sample delay against three taps (design review, size change). |
| regional gate cell delay (plan) | 0.288 to 0.315 ns against the plan's 0.3 to 0.4 ns (the top's final stage report, nominal wires) | A budget of the plan, not of the requirements; the gate arrivals and leaf window it serves are met. |
| m_axis_tready tolerance (plan) | 18 cycles a period measured, 16 promised | The plan's "about 20" assumed reads during the header beats; the interface specification promises 16. |
| partition abstract | outline, pins and obstructions equal to release 1.4's; 1,886 of 2,736 antenna lines differ | A new layout routes its pins anew, so the pins' antenna values change. `check-dish-abstract` compares all but those lines. |
| power figures | sign-off counts the two-port buffers' enables as independent | About 2 mW a partition low in release 1.2 and 3.8 mW in release 1.3; the block as wired is about 284 mW (332 mW for release 1.2), within the target either way (Runs, Power of release 1.3). |
| release 1.5: figures worse than release 1.4's | partition setup, flat hold, top scan shift, insertion, utilization, IR drop, power | Each within its bound; the table above gives each with its cause. |

## RTL freeze

The RTL was frozen at commit 4c585a5. Later RTL changes need a reason from a report, a
review or a failing test, and are recorded in `runs/`. Four were made since:

| commit | change | reason |
|---|---|---|
| dd1bf0a | `dish_read_port`: the idle read of each polarization always fetches the sample after the last main read, and the next main read decides whether the history takes it; only a used idle read counts as an underrun | the partition bench's failing run `+test=time_step` (design review, finding F1): after a time load that moved T by exactly two, the FIR history was {x(s), x(s - 2)}, against the Specification, section FIR. Release 1.2 carries the change into release 1.1's routed partition as a functional ECO (Runs, Release 1.2) |
| 7618387 | `dish_staging_fifo` (and `scan_en` through `dish_write_engine`, `dish_ingress`, `dbf_dish`): a clock gate wrapper on the storage, enabled by the push; `dish_phase_table`: the table is read only when the row register lacks its row | the power record of release 1.2 (Runs, Power of release 1.2): the staging FIFOs drew 11.0 mW of the partition's 68.8, the table 3.5 mW; reviewed first (design review, Review of the power-recovery plan) |
| a08cc4e | `dish_read_port`, `dish_reader`: polarization 1's idle read only when its next main read takes it | the same record: the idle reads drew 1.75 mW a buffer, used in 6% of the sample times |
| e2968d4 | `top_control`, `ahb_slave`, new wrapper `metal_tie`: `REVISION` at 0x000C, base-layer revision in bits 15 to 8, a metal revision in bits 7 to 0 from eight tie cells; the address no longer answers ERROR | the review of the ECO-ready base layers (design review, Review of the ECO-ready base layers): software must tell one metal revision from another, and a metal-only change must be able to set the field |

| item | frozen value |
|---|---|
| filter length `TAPS` | 2 (planned 3; 2 is nearest the planned partition size; Runs, First synthesis and the choice of TAPS) |
| partition `dbf_dish`, synthesized | 38,282 cells, 5,578 registers in release 1.5 (sign-off's count; synthesis reads the constraints, whose configuration budgets change its mapping; 38,219 in release 1.4, 38,449 in release 1.3, 38,142 and 5,559 in release 1.2) |
| top `lychee_dbf`, own logic, synthesized | 35,789 cells, 6,474 registers in release 1.5, with the revision register (sign-off's count; 35,786 in release 1.4, 35,932 in release 1.0) |
| macros | 10 `RM_IHPSG13_2P_256x32_c2_bm_bist` (alignment and beam buffers), 4 `RM_IHPSG13_1P_256x64_c2_bm_bist` (delay-phase tables), 2 `RM_IHPSG13_1P_256x32_c2_bm_bist` (pilot stores) |
| partition outline | 1956.96 x 873.18 um, placed four times |
| block outline | 4423.68 x 2124.36 um |

## Building and testing

The test command, which CI runs on every landing (about 11 minutes on this machine, 668 s on commit 95a450a):

    make ci

It runs the reference model's checks, the partition's testbench (no listed miss),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's
flow through global placement with its floorplan, scan and spare-cell checks, equivalence of
that netlist with the RTL, and the early constraint checks of both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make bench-dish` | the partition's testbench, every run, and any listed miss, which must fail (none is listed) |
| `make layouts` | both levels to GDS and the partition's views: the partition on release 1.4's outline and pins, then the top on the new partition's views |
| `make check-spares` | the spare-cell check of both levels at every stage database; `make check-spares-fails` shows it failing on a placed partition with a cluster removed and an input left open |
| `make eco-trial-dish`, `make eco-trial-top` | the trial metal-only change of each level on its routed database, its patched RTL synthesized in a copy of the sources, and its own sign-off configuration (Runs, Trial metal-only change; not released) |
| `make config-arrival-routed` | the top routed on release 1.4's partition views in a folder of its own, and the configuration arrivals flat with release 1.4's partition, which set the partition's budgets; `make config-arrival-tree` gives the tree stage's estimate |
| `make signoff` | both levels' whole sign-off under the release bars (`--release`, figures compared with `runs/signoff.csv`), the project's own checks, and the pending list |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin order, trunk and enable reports, manifest |
| `make handoff-check` | reads the hand-off as an integrator would, at every level, corner and mode |

A stage is redone when the content of a file it reads changes, not its date. The tools
it needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
IHP SG13G2 platform, OpenROAD, KLayout, Verilator, Yosys, Python 3 with pytest, and xz.
Synthesis, place and route, simulation and equivalence run on the tools that the Tools
document in `tools/` names, with the tool that runs each step. `build/` may be a link to
a cache folder.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `dish/` the partition, `top/` the top level |
| `tb/`, `tests/cases/` | the top-level self-checking testbench and the cases generated from the model |
| `tb/dish/`, `tests/dish_cases/` | the partition's self-checking testbench and the arithmetic vectors generated from the model |
| `model/` | the bit-exact Python reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, scan, clock, routing and report scripts per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/scan`, `tests/xprop`, `tests/proofs` | the project's own checks and the hand-off |
| `eco/` | the trial metal-only change of release 1.5's base layers: patches, ECO scripts, scratch sign-off configurations (not released) |
| `doc/`, `runs/` | specification, interface, integration notes and run records |
