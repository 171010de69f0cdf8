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

![The routed block from release 1.8's GDS (run E9), placed cells by region: the four partitions, the top's cells in the spine and the south strip, the channels between the partitions, and the 16 SRAMs](doc/images/lychee_dbf.png)

## Release 1.8

Release 1.8 mends eight faults that legal inputs showed in the LMS engine, the pilot
schedule, the delay of an absent dish, two reset crossings and the release of `hresetn`,
and lays both levels out anew with the mended RTL on release 1.4's outline, pins and pin
order (Runs, Release 1.8; design review, Review of the fault mends). Its sources carry
release 1.6's timebase change, and `REVISION` reads 0x00000300 (base-layer revision 3).
What changes for the chip is in the Integration notes, section Release 1.8: `hresetn` must
now be released synchronously to `hclk` within the AHB-Lite input budget, and a dish's
bring-up takes 48 cycles longer. Figures are from commit fcd3704 (layouts E3 and E9)
and the runs named in the rows.

| fault | what a legal input gave | the change | the test, before / after |
|---|---|---|---|
| pilot read inside a window | 397 wait states, and with overlapping windows a hung bus | a pilot read no longer waits for an idle engine (Interface specification, Weights and pilots) | `+test=swap`: "took 397 wait states", then "no response" / pass |
| `pilot_enable` cleared in the deciding cycle | a window without its round, a swap held 18 sample times | the engine starts a round exactly when the time bus marks one | `+test=swap`: STATUS 0x18FF in 3 of 18 trials / pass |
| mu written just after a round starts | the round used the new mu | mu is taken in a(T0) (Specification, Error and LMS) | `+test=swap`: beams differ / pass |
| `PILOT_START` written during a window | a window of 49 sample times, or of one | a written start sets only the next opening (Interface specification, Pilot schedule) | `+test=swap`: STATUS 0x12FF / pass |
| delay of an absent dish | D stood while the dish's clock was stopped | the partition brings D forward when its clock restarts (Specification, Delay) | partition `+test=presence`: 10 mismatches, then 22 on time loads across a bring-up / pass; top `+test=bringup`: Dint stood at 0x69 / pass |
| round starts closer than 16 sample times | the running round was corrupted | such a start is skipped (Specification, Error and LMS) | `+test=swap`: WEIGHT[0] 0x36a40fe9 for 0x369b102d / pass |
| reset crossings | a crossing's payload cleared while its partner takes it | payload registers keep their value; the egress refuses a cleared packer's toggle | none can fail without delays; the crossing reasons of both configurations |
| `hresetn` release | untimed at the AHB slave | released synchronously to `hclk`, recovery and removal timed in every mode (Integration notes, Resets) | sign-off's timing in four modes |

| level | verdict (`--release`, four modes) | what is open |
|---|---|---|
| partition `dbf_dish` (runs W11, W15) | **SIGNOFF PASS**, 31 checks pass, recovery and removal, DRC and LVS included | nothing in sign-off |
| top `lychee_dbf` (run W16) | **SIGNOFF PASS**, 32 checks pass, four modes, crossings with the new `hresetn` entries, `levels`, `record`, DRC and LVS | nothing in sign-off (the first run, W12, stopped on `lvs`: the partition's GDS had been merged again after its sign-off, which W15 then repeated on it) |
| own checks (run C6) | all pass but two: flat timing and enables in four modes, clock slew, configuration budgets, `scan_en` settling and its failing case, scan shift and capture with their failing copies, four-state reset, mutant proofs, spares, power and IR drop | the partition's routed utilization, 52.76% against 52%, and the trunk report's fast-corner gate window, both pending (Open items) |

Setup and hold, slow / fast corner, in ns (sign-off with the partition's views, flat by
the project's flat timing of the whole hierarchy):

| mode | partition (W15) setup | hold | top (W16) setup | hold | flat (C6) setup | hold |
|---|---|---|---|---|---|---|
| `func` | +0.303 / +1.327 | +0.332 / +0.123 | +0.043 / +2.412 | +0.261 / +0.084 | +0.043 / +2.360 | +0.246 / +0.069 |
| `shift` | +19.255 / +21.379 | +0.332 / +0.123 | +17.283 / +21.052 | +0.261 / +0.084 | +17.282 / +21.000 | +0.246 / +0.069 |
| `capture` | +19.255 / +21.379 | +0.332 / +0.123 | +1.283 / +5.343 | +0.261 / +0.084 | +1.282 / +5.343 | +0.246 / +0.069 |
| `atspeed` | +0.303 / +1.327 | +0.332 / +0.123 | +0.043 / +2.412 | +0.261 / +0.084 | +0.043 / +2.360 | +0.246 / +0.069 |

| target | bound | release 1.8 |
|---|---|---|
| regional gate arrival, slow (trunk) | 1.6 to 2.0 ns, aimed 1.8 to 1.95 | 1.877 to 1.972 ns (C6) |
| regional gate arrival, fast | 1.6 to 2.0 ns (E1) | 0.820 to 0.880 ns, pending for the kit's cause |
| `clk_dsp` insertion, slow / fast | 5.1 ns at most | 4.887 / 2.115 ns (C6) |
| skew, block / partition, slow | 0.7 / 0.5 ns | 0.262 / 0.131 ns (C6) |
| gate enables (E2), setup slow / hold fast, every mode | slack >= 0 | +3.368 / +1.247 ns (C6) |
| partition utilization, routed | 52% | 52.76%, missed (pending; placed 51.3%) |
| channels between partitions | 40 um at most | 37.80 um |
| power on the workload | 289.0 mW | 272.3 mW (partition 56.5 mW), W16 |
| static IR drop | 1.5% per level | top 0.112%, partition 0.050% |
| configuration arrivals, flat | budget less 0.1 ns | `cfg_wdata` 4.154 ns against 5.05 ns, the others wider (C6) |
| `scan_en` settling, slow, flat | 24 ns | rise 3.425 / fall 3.272 ns over 29,262 scan flops (C6) |
| beam output / dish input rate, weight-update loop | 2.0 / 1.0 cycles, 38 cycles | 2.000 / 0.935 / 36 (W16) |
| coverage, lines / branches, partition / top | 90% | 99.76 / 99.45%, 98.14 / 97.33% |
| mutants, partition / top | 26 of 30, 14 of 20 in control | 27 and 18, 26 and 14 at sign-off (W15, W16); the top 27 and 16 with the tests added after it (B11; Open items) |
| DRC, LVS | no marker, every pin matched | clean, both levels |

Release 1.8's sign-off ran on the tree of commit fcd3704, whose layouts it judged (later
commits change documents, the hand-off's paths and one make rule): the partition's and
the top's record runs (R16, R17, R20) and the sign-off of each level under the release
bars (W15, W16), then the project's own checks (C6) and the hand-off and its check (H10,
PASS). The layouts were judged at each stage and the last
violations mended by scripted stages of the flow on the routed database: sign-off's
slow wires for the edges (E9), the configuration bounds and the spare ties (E7). What each
run found is in Runs, Release 1.8.

## Square derivative (release 2.0)

A second chip takes the block in a slot at most 3,100 um wide and 3,100 um tall. The
derivative lays the same RTL out anew for it, as the partition `dbf_dish_sq` (placed four
times) and the top `lychee_dbf_sq` (Specification, section Square derivative; design
review, Review of the square derivative). Its sources are a copy of the block's under
`build/square` with the patch `square/revision.patch` (`REVISION` reads 0x00000200,
base-layer revision 2, metal revision 0) and the two modules renamed, so every view
(netlist, DEF, LEF, Liberty, GDS) carries the derivative's cell names. Its layout scripts
are files of their own in `flow/dbf_dish_sq/` and `flow/lychee_dbf_sq/`, which source the
block's scripts wherever they serve. Figures are from commit fcd3704 (layouts Z12 and
Z13) and the runs named in the rows (Runs, Square derivative).

![The square derivative's routed top from its GDS (run Z13): the four partitions with their stacked alignment buffers, the spine with the pilot stores in its north half, the strip with the stacked beam buffers at its east end](doc/images/lychee_dbf_sq.png)

| item | derivative | bound |
|---|---|---|
| top outline | 3,099.84 x 3,099.60 um | slot 3,100 x 3,100 um |
| partition outline | 1,295.04 x 1,319.22 um, core 2,678 sites by 347 rows (1,686,060 um2) | outline 1,708,800 um2 at most |
| strip, spine, channel between partition rows | 110 rows (415.80 um), 500.16 um, 37.80 um | channel 40 um at most |
| routed utilization, partition | 52.31% (Z12) | 52%, missed (pending) |
| partition / top synthesized | 39,138 / 35,912 cells | |

| run | level | verdict (`--release`, four modes) | what failed |
|---|---|---|---|
| W13 | `dbf_dish_sq` | **SIGNOFF PASS**, 30 passed | nothing |
| W17 | `lychee_dbf_sq` | **SIGNOFF PASS**, 31 passed, DRC and LVS clean | nothing (the first run, W14, failed only `record`, whose record run had left out `levels` and so recorded the top's power alone) |
| C7 | own checks (`make own-checks-sq`) | fail | the partition's utilization (52.31%) and the trunk report's fast-corner gate window, both pending; configuration budgets, spares, flat timing, enables, clock slew, `scan_en` settling, scan shift and capture, four-state reset, power and IR drop pass |

| mode | partition (W13) setup | hold | top (W17) setup | hold | flat (C7) setup | hold |
|---|---|---|---|---|---|---|
| `func` | +0.099 / +1.491 | +0.319 / +0.109 | +0.259 / +3.066 | +0.327 / +0.076 | +0.099 / +3.092 | +0.310 / +0.076 |
| `shift` | +19.272 / +21.415 | +0.319 / +0.109 | +18.397 / +21.531 | +0.327 / +0.076 | +18.397 / +21.530 | +0.310 / +0.076 |
| `capture` | +19.272 / +21.415 | +0.319 / +0.109 | +2.397 / +5.717 | +0.327 / +0.076 | +2.397 / +5.717 | +0.310 / +0.076 |
| `atspeed` | +0.099 / +1.491 | +0.319 / +0.109 | +0.259 / +3.066 | +0.327 / +0.076 | +0.099 / +3.092 | +0.310 / +0.076 |

| figure | bound | derivative |
|---|---|---|
| regional gate arrival, slow / fast | 1.6 to 2.0 ns | 1.860 to 1.900 ns / 0.807 to 0.846 ns, fast pending (C7) |
| `clk_dsp` leaves, slow | 4.2 to 4.85 ns, 5.1 ns at most | 4.604 to 4.775 ns, skew 0.171 ns (C7) |
| partition tree at the dish gate's slew | 2.2 to 2.5 ns | 2.372 to 2.466 ns (Z13) |
| configuration arrivals, flat, latest partition | budget less 0.1 ns | `cfg_req` 1.162, `cfg_we` 2.497, `cfg_addr` 2.685, `cfg_wdata` 3.911 ns against 2.963, 3.7, 3.5, 4.85 ns (C7) |
| power on the workload | 289.0 mW | 269.6 mW (partition 55.9 mW), W17 |
| static IR drop | 1.5% per level | top 0.112%, partition 0.040% |
| bench, coverage, mutants | sign-off's bars | partition 99.76% / 99.45%, 27 of 30 and 18 of 20; top 98.14% / 97.33%, 26 of 30 and 14 of 20 |

## Earlier releases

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

Release 1.8's sources carry release 1.6's change, so the change's patch, layout script,
sign-off configuration and checks in `eco/`, the comparison of rebuilt base layers with
release 1.5's, the trial change of release 1.5's base layers, release 1.2's module
equivalence (`tools/equiv_release.mk`) and the released-file guard of the derivative's first
pass (`scripts/released_files.py`) stay in the tree but out of the build and CI. They run at
commit 9ff3cfa, the last commit before release 1.8's work, with release 1.7's figures.

## Open items

| item | figure | cause and state |
|---|---|---|
| partition utilization (release 1.8) | 52.76% routed against 52% (51.3% placed; E3) | The catch-up of an absent dish's delay adds about 9,800 um2 of cells, and the outline is release 1.4's. Area recovery after the tree gave back 0.2 points (U2), stripping the repair's chain buffers gained nothing (U3), and the flow's own power recovery stops on two corners (U1). Pending (`floorplan_figures.partition_utilization`). |
| derivative's partition utilization | 52.31% routed against 52% (Z12) | The same cause. The smallest core that holds 52%, 349 rows, exceeds the architecture's outline bound of 1,708,800 um2, and the slot would have to give the strip or the channel four rows. Pending (`floorplan_figures_sq.partition_utilization`). |
| gate arrival at the fast corner (E1) | 0.820 to 0.880 ns (block, C6) and 0.807 to 0.846 ns (derivative, C7) against 1.6 to 2.0 ns | Every kit cell runs 2.2 to 2.4 times faster at the fast corner, wire 1.24 to 1.38 times in sign-off's RC corners, against the window's ratio of 1.25, and the leaf window caps the slow side. Of three attempts the best, a trunk of long wires, reached 1.00 to 1.04 ns with 1 ns edges on its wires and was not taken (Runs, Clock trunk at the fast corner). Pending for both blocks. |
| mutants that survive in the mended logic | at sign-off the tops' bench caught 26 of 30 and 14 of 20 (W16, W17); with the tests added after it (commit 91d8b71) 27 of 30 and 16 of 20 (B11, B12) | The added tests take every dish through the absent-delay ramp, load T with the dishes present and during a bring-up's open cycles, and hold a window past 16,384 sample times; they kill three of the five survivors in the mended logic. Two remain: `update_taken` stuck at 0 (`dish_reader.sv:202`), which shows only when a catch-up's product lands in an even cycle while a time jump is held, and an inverted constant in the restart of the open cycles (`top_control.sv:473`). Better tests for both are open. |
| reset crossings and the `hresetn` release | no bench test fails on the old RTL | A race between a reset's clear and a capture, and a release off an `hclk` edge, do not show in a simulation without delays; the crossing reasons of the sign-off configurations and sign-off's recovery and removal checks cover them. |
| bring-up sweep | 36 to 65 `hclk` cycles after the write | The sweep was moved round the later edge of `ctl_present`, but that it straddles the edge was not measured. |
| layout-only constraints | the configuration bounds (both tops) and `scan_en` at the regional gates' `SCE` pins (the derivative's top) | Path delay bounds that only the layout reads, each with its reason in its script; sign-off's constraints carry none of them. |
| toggle coverage of the revision ties (plan) | no exclusion | Sign-off counts lines and branches for this design, and `metal_tie` has none, so an exclusion matches nothing and sign-off refuses it (design review, finding L2). |
| size estimates | partition 39,194 cells synthesized (plan 20,000), top 35,928 (plan 13,500) | The specified storage and multipliers need about twice the planned area at every TAPS; TAPS = 2 is the value nearest the plan (design review, size change). |
| regional gate cell delay (plan) | 0.282 to 0.342 ns against the plan's 0.3 to 0.4 ns (E9, nominal wires) | A budget of the plan, not of the requirements; the gate arrivals and leaf window it serves are met. |
| m_axis_tready tolerance (plan) | 17 cycles a period derived, 16 promised | The descriptor toggle's extra stage takes one cycle of the margin; the figure was not measured again. |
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

| item | frozen value |
|---|---|
| filter length `TAPS` | 2 (planned 3; Runs, First synthesis and the choice of TAPS) |
| partition `dbf_dish`, synthesized | 39,194 cells, 5,644 registers in release 1.8 (sign-off's count; 38,282 and 5,578 in release 1.5) |
| top `lychee_dbf`, own logic, synthesized | 35,928 cells, 6,484 registers in release 1.8 (35,789 and 6,474 in release 1.5) |
| macros | 10 `RM_IHPSG13_2P_256x32_c2_bm_bist` (alignment and beam buffers), 4 `RM_IHPSG13_1P_256x64_c2_bm_bist` (delay-phase tables), 2 `RM_IHPSG13_1P_256x32_c2_bm_bist` (pilot stores) |
| partition outline | 1956.96 x 873.18 um, placed four times |
| block outline | 4423.68 x 2124.36 um |

## Building and testing

The test command, which CI runs on every landing (about 17 minutes on this machine, 1,025 s on commit e64f52f, clean clone, empty HOME):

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
