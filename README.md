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

## Release 1.4

Release 1.4 keeps release 1.3's RTL and mends two things that release 1.3 left: the
benches now reach the delay-phase table port and the counter reads, and the partition's
constraints budget the configuration bus at the top's measured arrival. It is commit
624c50c, on which one whole `make signoff` ran from a clean checkout with an empty
build folder under sign-off's release bars (run W6), followed by `make handoff` and
`make handoff-check` (run H5); CI passed on 624c50c itself (1,248 s). **Both levels are signed off:
SIGNOFF PASS for the partition `dbf_dish` and for the top `lychee_dbf` under
`--release`.** Figures are from W6 unless a row names another run (Runs, Release 1.4).

| level | verdict of run W6 (`--release`) | what is open |
|---|---|---|
| partition `dbf_dish` | SIGNOFF PASS, 31 checks pass, `frozen`, `record`, DRC and LVS included | nothing in sign-off |
| top `lychee_dbf` | SIGNOFF PASS, 32 checks pass, `frozen`, `levels`, `record`, DRC and LVS of the whole block included | nothing in sign-off |
| own checks | all pass but two: flat timing, enables (E2), clock slew, floorplan figures, configuration arrival, scan shift of both levels, four-state reset, ten mutant proofs, partition bench, abstract, top DEF byte for byte, equivalence of the changed modules | the trunk report's fast-corner gate window (E1, as since release 1.0); port-register clock arrivals against releases 1.2 and 1.3 (both pending) |

| target | bound | release 1.3 (W5) | release 1.4 (W6) |
|---|---|---|---|
| power of the block at the workload | 289.0 mW at most (10% below 1.2) | 266.2 mW | 265.9 mW |
| power of a partition | | 55.0 mW | 55.0 mW |
| setup, slow, partition / top / flat | slack >= 0 | +0.159 / +0.029 / +0.010 ns | +0.174 / +0.049 / +0.093 ns |
| hold, fast, partition / top / flat | slack >= 0 | +0.066 / +0.091 / +0.083 ns | +0.118 / +0.091 / +0.115 ns |
| scan shift, partition / top | slack >= 0 | +18.91 / +19.20 ns (the README of release 1.3 gave release 1.2's +19.21 for the partition) | +18.88 (worse, Open items) / +19.20 ns |
| clk_dsp insertion, slow | 5.1 ns at most | 4.852 ns | 4.869 ns (worse, Open items) |
| clk_dsp skew, block / partition, slow | 0.7 / 0.5 ns | 0.243 / 0.171 ns | 0.260 (worse, Open items) / 0.150 ns |
| partition utilization | 52% | 51.1% | 51.2% (Open items) |
| static IR drop, partition / top | 1.5% each | 0.044 / 0.113% | 0.043 / 0.113% |
| mutants, partition / top, all | 26 of 30 | 27 / 25, missed at the top | 27 / 26 |
| mutants in control logic, partition / top | 14 of 20 | 17 / 15 | 17 / 18 |
| coverage, partition / top, lines | 90% | 99.7 / 97.4% | 99.7 / 97.4% |
| configuration inputs of the partition | constraints as the top delivers them | 2.963 ns in the constraints, 4.1 and 5.0 ns in the flow | `cfg_we` 3.45 ns, `cfg_wdata` 4.3 ns in the constraints, the flow and sign-off; measured 3.34 and 4.17 ns |

Release 1.3 (commit 08b1628, tag `release-1.3`, run W5) recovered power: a clock gate on
each staging FIFO's storage, table reads only when the row changes, polarization 1's idle
read only when needed, 266.2 mW against release 1.2's 321.2 mW. Its partition was signed
off; its top failed the mutant bar by one, because its bench, held as released, could not
reach the new table port (Runs, Release 1.3).

## Release 1.2

**Release 1.2 was signed off at both levels: SIGNOFF PASS for the partition `dbf_dish` and
for the top `lychee_dbf`, both under sign-off's release bars (`--release`).** It is commit
9ab1b7e, on which one whole `make signoff` ran from a clean checkout with an empty build
folder (run W4), followed by `make handoff` and `make handoff-check`; CI passed on the same
commit. Every figure below comes from run W4 unless its row names another run. One item
stays open outside the sign-off command, in the project's own checks: the fast-corner gate
window of exit criterion E1. The release note, with the ECO and the timing before and
after, is in `runs/` (Release 1.2); release 1.1 (commit 883e0c1, tag `release-1.1`) is
described in Release 1.1 there.

| level | verdict of run W4 (`--release`) | what is open |
|---|---|---|
| partition `dbf_dish` | SIGNOFF PASS, 31 checks pass, `frozen`, `record`, DRC and LVS included | nothing in sign-off |
| top `lychee_dbf` | SIGNOFF PASS, 32 checks pass, `frozen`, `levels`, `record`, DRC and LVS of the whole block included | nothing in sign-off |
| own checks | 10 of 11 pass: enable report (E2), flat timing, clock slew, floorplan figures, scan shift, four-state reset, mutant proofs, partition bench, the partition abstract and the top DEF against release 1.1 byte for byte; the trunk report (E1) fails | the trunk report's six fast-corner gate arrivals |

Since release 1.1 (commit 883e0c1, SIGNOFF PASS at both levels with one design fault
listed): the partition's FIR history after a time step of two is mended in the RTL
(design review, finding F1), and the change is carried into release 1.1's routed
partition by a functional ECO, a scripted stage that a clean checkout repeats from the
archived start (Runs, Release 1.2). Sign-off's frozen figures: 476 cells added, 101
removed, 0 resized, 0 moved, 1,063 nets rerouted. The top keeps release 1.1's layout: it
is rebuilt from release 1.1's partition views and its DEF equals release 1.1's byte for
byte, as does the partition's abstract. Both levels carry their mutant bars and coverage
with their own bench alone, and both benches load the time by steps of 0, 1, 2, 3, a large
and a backward step.

## Targets and results of release 1.2

| target (Specification) | bound | measured | run |
|---|---|---|---|
| beam output rate | 2.0 core cycles per sample per beam at most | 2.000 | W4, top bench `workload` |
| dish input rate | 1.0 core cycle per complex sample at most | 0.934 | W4, partition bench `workload` |
| weight-update loop | 38 cycles at most | 36 | W4, top bench `workload` |
| setup, slow corner, 5% OCV, func | slack >= 0 | partition +0.358 ns (+0.223 in W3); top +0.093 ns | W4 |
| hold, slow and fast, func and shift | slack >= 0 | partition +0.073 ns (+0.062 in W3); top +0.091 ns (fast) | W4 |
| scan shift at 25 MHz | slack >= 0 | partition +19.21 ns; top +19.20 ns | W4 |
| flat timing across the levels, sign-off's RC corners | slack >= 0 | setup +0.093 ns, hold +0.082 ns (fast; +0.084 in W3), every mode and corner | W4, own checks |
| gate clock pins, slow corner | 1.6 to 2.0 ns | 1.873 to 1.948 ns | W4, trunk report |
| gate clock pins, fast corner | 1.6 to 2.0 ns | 0.819 to 0.869 ns, **missed** (pending) | W4, trunk report |
| clk_dsp insertion, every flop and macro pin | 5.1 ns at most | 4.854 (slow), 2.113 (fast) ns | W4, trunk report |
| clk_dsp skew, block / partition | 0.7 / 0.5 ns at most | 0.246 / 0.193 (slow), 0.130 / 0.079 (fast) ns | W4, trunk report |
| gate enables (E2) | setup at slow, hold at both corners, both modes | setup +2.653 ns at slow, hold +1.267 ns at fast | W4, enable report |
| partition utilization | 52% | 51.2% | W4, floorplan figures |
| channels between partitions | 40 um at most | 37.8 um | W4, floorplan figures |
| static IR drop, per rail and level | 1.5% | partition 0.047%, top 0.118% | W4 |
| TopMetal2 spacing TM2.bR | no violation | no violation | W4, floorplan figures |
| DRC and LVS | no marker, every pin matched | partition and whole block clean | W4 |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | partition 28 / 18, top 26 / 18, each with its own bench alone | W4 |
| line and branch coverage | 90% | partition 99.7 / 99.4%, top 97.4 / 96.6% | W4 |
| size, estimate | about 93,500 placed instances | 227,221 (4 x 45,174 + 46,525), **missed** | W4 |

## Open items

| item | figure | cause and state |
|---|---|---|
| gate arrival at the fast corner (E1) | 0.819 to 0.869 ns against 1.6 to 2.0 ns | Every kit cell runs 2.2 to 2.4 times faster at the fast corner, wire 1.24 to 1.38 times in sign-off's RC corners, against the window's ratio of 1.25, and the leaf window caps the slow side. Of three attempts the best, a trunk of long wires, reached 1.00 to 1.04 ns with 1 ns edges on its wires and was not taken (Runs, Clock trunk at the fast corner). Pending (`trunk_report.fast_gate_arrival`). |
| top's frozen check | netlist, ports and clock tree by sign-off; placement and layers by an own check | Sign-off's frozen check stops on a start that equals the final DEF byte for byte ("frozen.start is the final layout itself"), which a kept layout always does. The top's `[frozen]` table therefore starts from release 1.1's routed netlist; its placement and every layer are shown unchanged by `check-top-reproduced`, which compares the whole DEF with release 1.1's (Runs, Release 1.2). |
| size estimates | partition 38,219 cells synthesized (plan 20,000), top 35,786 (plan 13,500) | The specified storage and multipliers need about twice the planned area at every TAPS; TAPS = 2 is the value nearest the plan and halves the band-edge gain of a half-sample delay against three taps (design review, size change). |
| regional gate cell delay (plan) | 0.259 to 0.297 ns against the plan's 0.3 to 0.4 ns | A budget of the plan, not of the requirements; the gate arrivals and leaf window it serves are met. |
| m_axis_tready tolerance (plan) | 18 cycles a period measured, 16 promised | The plan's "about 20" assumed reads during the header beats; the interface specification promises 16. |
| port-register clock arrivals of the partition | release 1.4 (W6): 33 arrivals 0.050 to 0.061 ns from release 1.3's, 211 0.050 to 0.064 ns from release 1.2's, of about 1,975 at slow and fast | The new partition tree puts the `clk_dsp` port registers 0.027 ns later on the mean than release 1.3's at slow, beside its own spread; against release 1.2 also the receive FIFO's registers at fast, as in release 1.3. The top's sign-off and flat timing pass with these views (Runs, Configuration budget of the partition for release 1.4). Pending (`dish_views.port_clock_arrival`). |
| partition abstract | outline, pins and obstructions equal to release 1.2's; antenna lines from the new routing | A new layout routes its pins anew, so the pins' antenna values change (releases 1.3 and 1.4). `check-dish-abstract` compares all but those lines. |
| power figures | sign-off counts the two-port buffers' enables as independent | About 2 mW a partition low in release 1.2 and 3.8 mW in release 1.3; the block as wired is about 284 mW (332 mW for release 1.2), within the target either way (Runs, Power of release 1.3). |
| release 1.4: figures worse than release 1.3's | insertion 4.869 against 4.852 ns, block skew 0.260 against 0.243 ns, partition scan shift +18.881 against +18.911 ns, utilization 51.2 against 51.1% | Each within its bound. The new partition tree's latest leaf is 0.017 ns later, while its skew fell from 0.171 to 0.150 ns; an earlier tree would take the same from the top's setup margin (+0.049 ns on `ctl_present`, against release 1.3's +0.029), so it was not tried. The extra hold buffers of the 0.1 ns repair margin add the utilization (Runs, Release 1.4). |

## RTL freeze

The RTL was frozen at commit 4c585a5. Later RTL changes need a reason from a report, a
review or a failing test, and are recorded in `runs/`. Three were made since:

| commit | change | reason |
|---|---|---|
| dd1bf0a | `dish_read_port`: the idle read of each polarization always fetches the sample after the last main read, and the next main read decides whether the history takes it; only a used idle read counts as an underrun | the partition bench's failing run `+test=time_step` (design review, finding F1): after a time load that moved T by exactly two, the FIR history was {x(s), x(s - 2)}, against the Specification, section FIR. Release 1.2 carries the change into release 1.1's routed partition as a functional ECO (Runs, Release 1.2) |
| 7618387 | `dish_staging_fifo` (and `scan_en` through `dish_write_engine`, `dish_ingress`, `dbf_dish`): a clock gate wrapper on the storage, enabled by the push; `dish_phase_table`: the table is read only when the row register lacks its row | the power record of release 1.2 (Runs, Power of release 1.2): the staging FIFOs drew 11.0 mW of the partition's 68.8, the table 3.5 mW; reviewed first (design review, Review of the power-recovery plan) |
| a08cc4e | `dish_read_port`, `dish_reader`: polarization 1's idle read only when its next main read takes it | the same record: the idle reads drew 1.75 mW a buffer, used in 6% of the sample times |

| item | frozen value |
|---|---|
| filter length `TAPS` | 2 (planned 3; 2 is nearest the planned partition size; Runs, First synthesis and the choice of TAPS) |
| partition `dbf_dish`, synthesized | 38,219 cells, 5,578 registers in release 1.4 (sign-off's count; synthesis reads the constraints, whose new configuration budgets changed its mapping; 38,449 in release 1.3, 38,142 and 5,559 in release 1.2) |
| top `lychee_dbf`, own logic, synthesized | 35,786 cells, 6,474 registers (sign-off's count; 35,932 in release 1.0, whose synthesis read the nominal partition view) |
| macros | 10 `RM_IHPSG13_2P_256x32_c2_bm_bist` (alignment and beam buffers), 4 `RM_IHPSG13_1P_256x64_c2_bm_bist` (delay-phase tables), 2 `RM_IHPSG13_1P_256x32_c2_bm_bist` (pilot stores) |
| partition outline | 1956.96 x 873.18 um, placed four times |
| block outline | 4423.68 x 2124.36 um |

## Building and testing

The test command, which CI runs on every landing (about 11 minutes on this machine, 627 s on commit 0b627ba):

    make ci

It runs the reference model's checks, the partition's testbench (no listed miss),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's
flow through global placement with its floorplan and scan check, equivalence of that
netlist with the RTL, and the early constraint checks of both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make bench-dish` | the partition's testbench, every run, and any listed miss, which must fail (none is listed) |
| `make layouts` | both levels to GDS and the partition's views: the partition laid out anew on release 1.2's outline and pins, the top rebuilt from release 1.1's partition views |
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
| `doc/`, `runs/` | specification, interface, integration notes and run records |
