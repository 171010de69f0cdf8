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
and what the chip must provide and receive in the Integration notes, all in `doc/`. A
derivative for a square slot (`dbf_dish_sq`, `lychee_dbf_sq`) is laid out from the same
RTL beside the block. The tools the project needs are the `signoff` command, which is its
sign-off, and those that the Tools document in `tools/` names.

![The routed block from release 1.10's GDS (run E17), placed cells by region: the four partitions, the top's cells in the spine and the south strip, the channels between the partitions, and the 16 SRAMs](doc/images/lychee_dbf.png)

## Release 1.10

Release 1.10 routes the block's top again so that no regional gate is reached at the fast
corner sooner than the 0.820 ns stated for release 1.8, where release 1.9's layout reached
the LMS gate at 0.791 ns. The top's routed stage now holds every gate to that floor, and
the trunk report misses when a gate is reached sooner (Runs, Release 1.10 and release 2.2).
The RTL, synthesized netlist, placement and clock trees are release 1.9's. The routed top
has the new pad and 56 other cells that the repairs after routing set differently, and
`REVISION` still reads 0x00000400, so software cannot tell the two releases apart (Open
items). The partition is release 1.8's layout. Figures are from commit be86543 (layout
E17, the partition of release 1.8's layout E3) and the runs named in the rows.

| gate, trunk report at sign-off's RC corners | release 1.9 (C10), slow / fast | release 1.10 (C11), slow / fast |
|---|---|---|
| `u_cg_dish0` to `u_cg_dish3` | 1.875 to 1.876 / 0.821 to 0.822 ns | 1.875 to 1.876 / 0.821 to 0.822 ns |
| `u_cg_lms` | 1.804 / 0.791 ns | 1.912 / 0.835 ns |
| `u_cg_pack` | 1.950 / 0.873 ns | 1.951 / 0.873 ns |
| earliest gate at fast, no sooner than 0.820 ns | `u_cg_lms` 0.791 ns, the check's miss | `u_cg_dish2` 0.821 ns, passes |
| leaves, slow / fast | 4.699 to 4.860 / 2.006 to 2.102 ns | 4.699 to 4.860 / 2.006 to 2.102 ns |
| block skew, slow / fast | 0.162 / 0.096 ns | 0.161 / 0.096 ns |

The cause was the slow-only trim after routing: it read the LMS gate at 1.952 ns, over its
window's top, and took out a `buf_2`, which left the gate low in its slow window and early
at the fast corner. The routed stage now puts a `buf_2` back ahead of that gate and takes
the time out again behind it.

| level | verdict (`--release`, four modes) | what is open |
|---|---|---|
| partition `dbf_dish` (run W22, on release 1.8's layout) | **SIGNOFF PASS**, 31 checks pass, DRC and LVS included | nothing in sign-off |
| top `lychee_dbf` (run W23) | **SIGNOFF PASS**, 32 checks pass, four modes, crossings, `levels`, `record`, DRC and LVS included | nothing in sign-off |
| own checks (run C11) | all pass but two: the trunk report's fast-corner floor, flat timing and enables in four modes, clock slew, configuration budgets, `scan_en` settling and its failing case, scan shift and capture with their failing copies, four-state reset, mutant proofs, spares, the partition's bench and abstract, power and IR drop | the partition's routed utilization, 52.76% against 52%, and the trunk report's fast-corner gate window, both pending (Open items) |

Setup and hold, slow / fast corner, in ns (sign-off with the partition's views, flat by
the project's flat timing of the whole hierarchy):

| mode | partition (W22) setup | hold | top (W23) setup | hold | flat (C11) setup | hold |
|---|---|---|---|---|---|---|
| `func` | +0.303 / +1.327 | +0.332 / +0.123 | +0.150 / +2.926 | +0.236 / +0.080 | +0.150 / +2.860 | +0.236 / +0.050 |
| `shift` | +19.255 / +21.379 | +0.332 / +0.123 | +18.968 / +21.287 | +0.236 / +0.080 | +19.039 / +21.353 | +0.236 / +0.050 |
| `capture` | +19.255 / +21.379 | +0.332 / +0.123 | +3.039 / +6.037 | +0.236 / +0.080 | +3.039 / +6.037 | +0.236 / +0.050 |
| `atspeed` | +0.303 / +1.327 | +0.332 / +0.123 | +0.150 / +2.926 | +0.236 / +0.080 | +0.150 / +2.860 | +0.236 / +0.050 |

| target | bound | release 1.10 |
|---|---|---|
| regional gate arrival, slow (trunk) | 1.6 to 2.0 ns, aimed 1.8 to 1.95 | 1.875 to 1.951 ns (C11) |
| regional gate arrival, fast | 1.6 to 2.0 ns (E1) | 0.821 to 0.873 ns, pending for the kit's cause, no sooner than 0.820 ns |
| `clk_dsp` insertion, slow / fast | 5.1 ns at most | 4.860 / 2.102 ns (C11) |
| skew, block / partition, slow | 0.7 / 0.5 ns | 0.161 / 0.130 ns (C11) |
| gate enables (E2), setup slow / hold fast, every mode | slack >= 0 | +3.299 / +1.248 ns (C11) |
| partition utilization, routed | 52% | 52.76%, missed (pending; placed 51.3%; the partition of release 1.8) |
| channels between partitions | 40 um at most | 37.80 um |
| power on the workload | 289.0 mW | 274.1 mW (partition 56.5 mW), W23 |
| static IR drop | 1.5% per level | top 0.109%, partition 0.050% |
| configuration arrivals, flat | budget less 0.1 ns | `cfg_wdata` 4.394 ns against 5.05 ns, the others wider (C11) |
| `scan_en` settling, slow, flat | 24 ns | rise 3.412 / fall 3.220 ns over 29,395 scan flops (C11) |
| `m_axis_tready` low per 237 cycles | 16 promised (plan about 20) | 18 in one burst a period at phases over the whole period, 20 in random bursts (B14, on release 1.9's RTL, which release 1.10 keeps) |
| beam output / dish input rate, weight-update loop | 2.0 / 1.0 cycles, 38 cycles | 2.000 / 0.935 / 36 (W23) |
| coverage, lines / branches, partition / top | 90% | 99.76 / 99.45%, 98.29 / 97.35% |
| mutants, partition / top | 26 of 30, 14 of 20 in control | 27 and 18 (W22), 27 and 17 (W23); `update_taken` stuck at 0 survives (Open items) |
| DRC, LVS | no marker, every pin matched | clean, both levels (W22, W23) |

Release 1.10's sign-off ran on the tree of commit be86543 with only documents changed
beside it: the partition's sign-off under the release bars on release 1.8's layout (W22,
begun at 2b84023; no commit between touches the partition), the top's record run (R24)
and its sign-off (W23), then the project's own checks (C11) and the hand-off and its check
(H14).

## Square derivative (release 2.2)

A second chip takes the block in a slot at most 3,100 um wide and 3,100 um tall. The
derivative lays the same RTL out anew for it, as the partition `dbf_dish_sq` (placed four
times) and the top `lychee_dbf_sq` (Specification, section Square derivative; design
review, Review of the square derivative). Its sources are a copy of the block's under
`build/square` with the patch `square/revision.patch` (`REVISION` reads 0x00000300,
base-layer revision 3, metal revision 0) and the two modules renamed, so every view
(netlist, DEF, LEF, Liberty, GDS) carries the derivative's cell names. Its layout scripts
are files of their own in `flow/dbf_dish_sq/` and `flow/lychee_dbf_sq/`, which source the
block's scripts wherever they serve. Release 2.2 carries release 1.9's RTL and release
2.1's netlists, placement and clock trees, and routes the top again with the fast-corner
floor, 0.807 ns as release 2.0 stated (run Z18): the pads nearest the hub and the LMS gate
are `buf_1` cells, which brings the dish gates from 0.801 to 0.821 ns at the fast corner.
The partition's layout figures are release 2.0's. Figures are from commit be86543 and the
runs named in the rows (Runs, Square derivative; Runs, Release 1.10 and release 2.2).

![The square derivative's routed top from its GDS (run Z18): the four partitions with their stacked alignment buffers, the spine with the pilot stores in its north half, the strip with the stacked beam buffers at its east end](doc/images/lychee_dbf_sq.png)

| item | derivative | bound |
|---|---|---|
| top outline | 3,099.84 x 3,099.60 um | slot 3,100 x 3,100 um |
| partition outline | 1,295.04 x 1,319.22 um, core 2,678 sites by 347 rows (1,686,060 um2) | outline 1,708,800 um2 at most |
| strip, spine, channel between partition rows | 110 rows (415.80 um), 500.16 um, 37.80 um | channel 40 um at most |
| routed utilization, partition | 52.31% (Z12, Z14, Z18) | 52%, missed (pending) |
| partition / top synthesized | 39,138 / 36,710 cells | |

| run | level | verdict (`--release`, four modes) | what failed |
|---|---|---|---|
| W24 | `dbf_dish_sq` | **SIGNOFF PASS**, 30 passed | nothing |
| W25 | `lychee_dbf_sq` | **SIGNOFF PASS**, 31 passed, DRC and LVS clean | nothing |
| C12 | own checks (`make own-checks-sq`) | all pass but two | the partition's utilization (52.31%) and the trunk report's fast-corner gate window, both pending; the trunk report's fast-corner floor and every other check of the target pass (Runs, Release 1.10 and release 2.2) |

| mode | partition (W24) setup | hold | top (W25) setup | hold | flat (C12) setup | hold |
|---|---|---|---|---|---|---|
| `func` | +0.099 / +1.491 | +0.319 / +0.109 | +0.180 / +2.662 | +0.329 / +0.067 | +0.099 / +2.662 | +0.270 / +0.067 |
| `shift` | +19.272 / +21.415 | +0.319 / +0.109 | +18.290 / +20.762 | +0.329 / +0.067 | +18.290 / +20.762 | +0.270 / +0.067 |
| `capture` | +19.272 / +21.415 | +0.319 / +0.109 | +2.290 / +5.665 | +0.329 / +0.067 | +2.289 / +5.665 | +0.270 / +0.067 |
| `atspeed` | +0.099 / +1.491 | +0.319 / +0.109 | +0.180 / +2.662 | +0.329 / +0.067 | +0.099 / +2.662 | +0.270 / +0.067 |

| figure | bound | derivative |
|---|---|---|
| regional gate arrival, slow / fast | 1.6 to 2.0 ns | 1.873 to 1.931 ns / 0.813 to 0.858 ns, fast pending, no sooner than 0.807 ns (C12; 1.856 to 1.931 / 0.801 to 0.858 ns in release 2.1) |
| `clk_dsp` leaves, slow | 4.2 to 4.85 ns, 5.1 ns at most | 4.594 to 4.790 ns, skew 0.196 ns (C12; 4.586 to 4.760 ns and 0.175 ns in release 2.1, since the dish gates' later arrival carries the partitions' leaves) |
| partition tree at the dish gate's slew | 2.2 to 2.5 ns | 2.373 to 2.468 ns (Z18) |
| configuration arrivals, flat, latest partition | budget less 0.1 ns | `cfg_req` 1.023, `cfg_we` 2.531, `cfg_addr` 2.941, `cfg_wdata` 4.256 ns against 2.963, 3.7, 3.5, 4.85 ns (C12) |
| power on the workload | 289.0 mW | 271.5 mW (partition 55.9 mW), W25 |
| static IR drop | 1.5% per level | top 0.115%, partition 0.040% |
| bench, coverage, mutants | sign-off's bars | partition 99.76% / 99.45%, 27 of 30 and 18 of 20 (W24); top 98.29% / 97.35%, 27 of 30 and 17 of 20 (W25) |

## Earlier releases

Release 1.9 (commit c760de2 for its layouts, 1e110b8 for its last documents; runs W18,
W19, C8 and H12) mended two faults of release 1.8 in the top's RTL, the delay of a dish
absent while T is loaded and the beam output's tolerance of `m_axis_tready` low, laid the
top out anew with `REVISION` 0x00000400, and was signed off at both levels under the
release bars in four modes (top +0.166 / +0.080 ns, 274.1 mW). Its routed trim left the
LMS gate at 0.791 ns at the fast corner, which release 1.10 mends. The derivative's
release 2.1 (runs W20, W21, C9 and H13) carried the same RTL and reached its dish gates
at 0.801 ns, which release 2.2 mends.

Release 1.8 (commit fcd3704 for its layouts, 396ac69 for its last documents; runs W15,
W16, C6 and H10) mended eight faults that legal inputs showed in the LMS engine, the pilot
schedule, the delay of an absent dish, two reset crossings and the release of `hresetn`,
laid both levels out anew with `REVISION` 0x00000300, and was signed off at both levels
under the release bars in four modes (partition +0.303 / +0.123 ns, top +0.043 / +0.084 ns,
272.3 mW). Its delay of an absent dish still moved with a time load's jump, and its
descriptor toggle's extra stage lowered the beam output's tolerance to 17 cycles a period,
which release 1.9 mends (Runs, Release 1.8 and Release 1.9).

Release 1.7 (commit 4eb7364, tag `release-1.7`, runs W9 and H8) timed the scan capture
cycle and at-speed capture as modes of their own, `capture` and `atspeed`, at both levels
on release 1.6's layouts. Release 1.6 (051ba5e, tag `release-1.6`, runs W8 and H7) changed
when the timebase ends a second, as a metal-only change of the top on release 1.5's base
layers (`REVISION` 0x00000101). Release 1.5 (95a450a, runs W7 and H6) gave both levels base
layers that a metal-only change can use: spare-cell clusters, the `REVISION` register with
its metal field in tie cells, and the top's `clk_pkt` chains dealt to equal lengths.
Release 1.4 (624c50c) set the partition's configuration budgets from the top's measured
arrival; release 1.3 (08b1628) recovered power with bank gates and fewer reads; release
1.2 (9ab1b7e) mended the partition's FIR history after a time step of two by a functional
ECO on release 1.1 (883e0c1). Each was signed off at both levels under the release bars
(Runs, one record per release).

The sources since release 1.8 carry release 1.6's change, so the change's patch, layout script,
sign-off configuration and checks in `eco/`, the comparison of rebuilt base layers with
release 1.5's, the trial change of release 1.5's base layers, release 1.2's module
equivalence (`tools/equiv_release.mk`) and the released-file guard of the derivative's first
pass (`scripts/released_files.py`) stay in the tree but out of the build and CI. They run at
commit 9ff3cfa, the last commit before release 1.8's work, with release 1.7's figures.

## Open items

| item | figure | cause and state |
|---|---|---|
| partition utilization (releases 1.8 to 1.10) | 52.76% routed against 52% (51.3% placed; E3) | The catch-up of an absent dish's delay adds about 9,800 um2 of cells, and the outline is release 1.4's. Area recovery after the tree gave back 0.2 points (U2), stripping the repair's chain buffers gained nothing (U3), and the flow's own power recovery stops on two corners (U1). Pending (`floorplan_figures.partition_utilization`). |
| derivative's partition utilization | 52.31% routed against 52% (Z12) | The same cause. The smallest core that holds 52%, 349 rows, exceeds the architecture's outline bound of 1,708,800 um2, and the slot would have to give the strip or the channel four rows. Pending (`floorplan_figures_sq.partition_utilization`). |
| gate arrival at the fast corner (E1) | 0.821 to 0.873 ns (block, C11) and 0.813 to 0.858 ns (derivative, C12) against 1.6 to 2.0 ns, no sooner than release 1.8's 0.820 ns and release 2.0's 0.807 ns | Every kit cell runs 2.2 to 2.4 times faster at the fast corner, wire 1.24 to 1.38 times in sign-off's RC corners, against the window's ratio of 1.25, and the leaf window caps the slow side. Of three attempts the best, a trunk of long wires, reached 1.00 to 1.04 ns with 1 ns edges on its wires and was not taken (Runs, Clock trunk at the fast corner). Pending for both blocks. |
| `REVISION` of releases 1.9 and 1.10 | both read 0x00000400 (the derivative's 2.1 and 2.2 both 0x00000300) | Release 1.10 keeps release 1.9's synthesized netlist and placement, adds one pad cell and routes the top again, so its base layers differ in 57 cells, but its base-layer revision does not. Raising it changes synthesis and the whole layout, and that layout (E16) made the leaf insertion and skew worse (4.965 / 0.280 ns against 4.860 / 0.162 ns), so it was not taken. Software cannot tell the two releases apart. |
| fast floor of the routed stage | judged on the flow's extraction | The flow's extraction read the gates 0.002 to 0.039 ns sooner at the fast corner than the trunk report on release 1.9's and 2.1's tops, so the floor errs early; the resize of a pad was estimated on its old wires and, on the derivative's LMS gate, moved the trunk report's figure by less than 1 ps. The trunk report is the check. |
| mutants that survive in the mended logic | the top's bench caught 27 of 30 and 17 of 20 in control at sign-off (W19) | Of release 1.8's survivors in the mended logic, `update_taken` stuck at 0 (`dish_reader.sv:202`) remains in the top's draw; it shows only when a catch-up's product lands in an even cycle while a restart is held. The inverted constant in the restart of the open cycles left with that logic. A better test for `update_taken` is open. |
| reset crossings and the `hresetn` release | no bench test fails on the old RTL | A race between a reset's clear and a capture, and a release off an `hclk` edge, do not show in a simulation without delays; the crossing reasons of the sign-off configurations and sign-off's recovery and removal checks cover them. |
| bring-up sweep | 36 to 65 `hclk` cycles after the write | The sweep was moved round the later edge of `ctl_present`, but that it straddles the edge was not measured. |
| layout-only constraints | the configuration bounds (both tops) and `scan_en` at the regional gates' `SCE` pins (the derivative's top) | Path delay bounds that only the layout reads, each with its reason in its script; sign-off's constraints carry none of them. |
| toggle coverage of the revision ties (plan) | no exclusion | Sign-off counts lines and branches for this design, and `metal_tie` has none, so an exclusion matches nothing and sign-off refuses it (design review, finding L2). |
| size estimates | partition 39,194 cells synthesized (plan 20,000), top 35,928 (plan 13,500) | The specified storage and multipliers need about twice the planned area at every TAPS; TAPS = 2 is the value nearest the plan (design review, size change). |
| regional gate cell delay (plan) | 0.282 to 0.342 ns against the plan's 0.3 to 0.4 ns (E9, nominal wires) | A budget of the plan, not of the requirements; the gate arrivals and leaf window it serves are met. |
| m_axis_tready tolerance (plan) | 18 cycles in one burst per period measured at phases over the whole period, 20 in random bursts (B14), 16 promised | Short of the plan's about 20 cycles in one burst: two packets take 218 of the 239 cycles, and the handover and the pointer's return about 3. The probe rests on 12 seeds a pattern, and its sweep can step over a narrow weak phase (it found the loss at 18 on 41cf1e4's RTL in 7 of 12 seeds). |
| tests of small time loads | loads of +16 and -16 sample times with a dish absent | An access to an absent dish lands within a window of about 15 sample times, so a load of a few sample times does not show in `DELAY_NOW`; the beams would be needed. The large loads' checks are 2 to 4 samples wide. |
| back-pressure seeds of `+test=packets` | 3 and 10, chosen by a scan of 40 seeds on 41cf1e4's RTL | The burst seed was the only one of 40 that caught that RTL; a change of the case's earlier sections may need them chosen again. |
| derivative's partition rebuilt on bench changes | its synthesis reads the sums of the whole source copy | Any change of the benches or cases, or of the derivative's patch, starts the derivative's partition flow again from synthesis; runs Z14 and Z18 laid it out again from unchanged RTL, Z14 with release 2.0's figures to the last digit and Z18 with Z14's DEF and timing views byte for byte (W24). |
| partition abstract | outline, pins and obstructions equal to release 1.4's | A new layout routes its pins anew, so the pins' antenna values change. `check-dish-abstract` compares all but those lines. |
| power figures | sign-off counts the two-port buffers' enables as independent | About 2 to 4 mW a partition low (Runs, Power of release 1.3); the block is within the target either way. |
| capture cycles (release 1.7) | function only | The scan simulation has no delays; the partition has no capture test of its own (its flops are inside the top's captures). |
| partition views in every mode (release 1.7) | merged arcs | Each view holds the arcs of both values of `scan_en` and `test_mode`; flat timing in all four modes is the check through the partitions' reset and test ports. |

## RTL freeze

The RTL was frozen at commit 4c585a5. Later RTL changes need a reason from a report, a
review or a failing test, and are recorded in `runs/`. Those since:

| commit | change | reason |
|---|---|---|
| dd1bf0a | `dish_read_port`: the idle read of each polarization always fetches the sample after the last main read | the partition bench's failing run `+test=time_step` (design review, finding F1; Runs, Release 1.2) |
| 7618387, a08cc4e | bank gates on the staging FIFOs, table reads only when the row changes, polarization 1's idle read only when needed | the power record of release 1.2 (Runs, Power of release 1.2) |
| e2968d4 | `REVISION` at 0x000C with a metal field from eight tie cells | the review of the ECO-ready base layers |
| b14f5ae | release 1.6's timebase change taken into the sources, `REVISION` 0x00000300 | release 1.8 lays the block out anew (Runs, Release 1.8) |
| 1a27ef0, 4c2952a | the eight mends: `lms_engine`, `top_control`, `dish_reader`, `dish_config`, `packer`, `egress`, `ahb_slave`, `cfg_bridge`, `dish_write_engine`, `dish_counter_snapshot` | faults shown by legal inputs, each with a test that fails before (Runs, Release 1.8; design review, Review of the fault mends) |
| 73a083a | `top_control`: a time bus register for each partition that a load does not move while its dish is absent, and no restart of the open cycles on a load; `packer`, `egress`: the cleared flag and the descriptor toggle kept three cycles apart, the toggle's extra stage gone | two faults shown by legal inputs, each with a test that fails before (Runs, Release 1.9) |
| c760de2 | `REVISION` 0x00000400 | release 1.9's new top layout |
| 22efb59, be86543 | `REVISION` 0x00000500, then reverted | a base-layer revision for release 1.10's top; reverted because the new synthesis changed the whole top layout (Runs, Release 1.10 and release 2.2) |

| item | frozen value |
|---|---|
| filter length `TAPS` | 2 (planned 3; Runs, First synthesis and the choice of TAPS) |
| partition `dbf_dish`, synthesized | 39,194 cells, 5,644 registers in releases 1.8 to 1.10 (sign-off's count; 38,282 and 5,578 in release 1.5) |
| top `lychee_dbf`, own logic, synthesized | 36,827 cells, 6,617 registers in releases 1.9 and 1.10 (35,928 and 6,484 in release 1.8) |
| macros | 10 `RM_IHPSG13_2P_256x32_c2_bm_bist` (alignment and beam buffers), 4 `RM_IHPSG13_1P_256x64_c2_bm_bist` (delay-phase tables), 2 `RM_IHPSG13_1P_256x32_c2_bm_bist` (pilot stores) |
| partition outline | 1956.96 x 873.18 um, placed four times |
| block outline | 4423.68 x 2124.36 um |

## Building and testing

The test command, which CI runs on every landing (about 17 to 20 minutes on this machine: 14 of 14 checks passed in 1,180 s on commit be86543, clean clone, empty HOME, the system's PATH, beside the derivative's own checks; later commits change documents, run records and pictures only):

    make ci

It runs the reference model's checks, the partition's testbench (no listed miss),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's
flow through global placement with its floorplan, scan and spare-cell checks, equivalence of
that netlist with the RTL, and the early constraint checks of both levels; then, for the
square derivative, both levels placed (the top on the partition's early views) with their
floorplan checks, the partition's spare check and the early constraint checks of both
levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make bench-dish` | the partition's testbench, every run, and any listed miss, which must fail (none is listed) |
| `make layouts` | both levels to GDS and the partition's views: the partition on release 1.4's outline and pins, then the top on the new partition's views |
| `make signoff` | every level's whole sign-off under the release bars (`--release`, figures compared with `runs/signoff.csv`) in all four modes and the project's own checks, for the block and then the square derivative, and the pending list |
| `make signoff-block`, `make signoff-sq` | the same for one block |
| `make own-checks`, `make own-checks-sq` | the project's own checks on each block (the derivative's take `CHECK_BLOCK=square`) |
| `make check-spares` | the spare-cell check of both levels at every stage database; `make check-spares-fails` shows it failing on a placed partition with a cluster removed and an input left open |
| `make check-scan_enable`, `make check-scan_enable-fails` | the latest `scan_en` arrival at every scan-enable pin, both edges, flat at slow, against 24 ns; and the check seen to fail on a 1 ns bound and on a netlist with one `SCE` pin cut |
| `make scan-shift-top`, `make scan-capture-fails` | scan shift through every chain of the routed top and eight capture cycles; and copies with two domains pulsed, a gate left open and no pulse, each of which must fail its claim |
| `make mutant-proof` | the proofs that justify replaced mutants, each with a control that must fail |
| `make tolerance` | the largest burst of `m_axis_tready` low per 237-cycle period without a lost packet, 12 seeds of each pattern, on the top's bench |
| `make config-arrival-routed` | the top routed on release 1.4's partition views in a folder of its own, and the configuration arrivals flat with release 1.4's partition, which set the partition's budgets |
| `make view-modes` | which values of `scan_en` and `test_mode` the partition's timing views hold |
| `make handoff`, `make handoff-check` | the block's hand-off views in `build/handoff` from both levels' own layouts: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin order, trunk and enable reports, manifest; and its reading as an integrator would, at every level, corner and mode |
| `make synth-dish-sq`, `make synth-top-sq` | the square derivative's copy of the sources (`build/square/source`) and its synthesis at both levels |
| `make dish-sq-through-gds views-dish-sq`, `make top-sq-through-gds` | the derivative's layouts to GDS and the partition's views |
| `make handoff-sq`, `make handoff-check-sq` | the derivative's hand-off in `build/handoff-sq`, every file under the derivative's cell names, and its check |
| `make square-bench-fails` | the derivative's bench on the block's own sources, which must fail on `REVISION` |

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
| `eco/` | metal-only changes of earlier releases (release 1.6's timebase change, the trial change of release 1.5's base layers), outside the build; they run at commit 9ff3cfa |
| `square/` | the square derivative's sources (its patch and rename of a copy), sign-off and hand-off targets; its layout scripts stand in `flow/dbf_dish_sq/` and `flow/lychee_dbf_sq/` |
| `doc/`, `runs/` | specification, interface, integration notes and run records |
