# LYCHEE-DBF

LYCHEE-DBF is the four-dish, dual-polarization IF beamformer block of a satellite
gateway's array-combiner chip, in IHP SG13G2 at 135 MHz. Each dish delivers two
polarizations as DIFI packets on its own 64-bit AXI4-Stream. A dish partition
(`dbf_dish`, placed four times) aligns the streams, applies a fractional delay and two
complex weights per polarization; the top (`lychee_dbf`) adds the dishes per beam, adapts
the sixteen weights with a pilot-directed LMS engine, and sends both beams out as DIFI
packets. Configuration is over AHB-Lite. `clk_dsp` runs as a planned trunk to six
regional clock gates. The design is described in `doc/spec.rst`, its ports and registers
in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![The routed block from its GDS, placed cells by region: the four partitions, the top's cells in the spine and the south strip, the channels between the partitions, and the 16 SRAMs](doc/images/lychee_dbf.png)

**Status: not signed off.** The partition and the top are routed to GDS; the open items
are listed below and in `signoff/pending`.

## Targets and results

Figures are from the layouts of commit 348dbd1 (frozen RTL) and the runs named in
the last column, which `runs/` records: S1 and S2 are whole sign-off runs, T5 the top's
sign-off of timing and layout, S2b a rerun of equiv and rtl, C1 the project's own checks, P6
the partition's flow.

| target (Specification) | bound | measured | run |
|---|---|---|---|
| beam output rate | 2.0 core cycles per sample per beam at most | 2.000 | bench `workload`, S1 |
| dish input rate | 1.0 core cycle per complex sample at most | 0.935 | bench `dish_rate`, S1 |
| weight-update loop | 38 cycles at most | 36 | bench `workload`, S1 |
| setup, slow corner, 5% OCV, func | slack >= 0 | partition +0.223 ns; top +0.162 ns | S1; T5 |
| hold, slow and fast, func and shift | slack >= 0 | partition +0.062 ns; top +0.080 ns | S1; T5 |
| scan shift at 25 MHz | slack >= 0 | partition +19.2 ns; top +19.06 ns | S1; T5 |
| flat timing across the levels | slack >= 0 | setup +0.276 ns, hold +0.092 ns (fast), every mode and corner | C1 |
| gate clock pins, slow corner | 1.6 to 2.0 ns | 1.790 to 1.907 ns | C1 (trunk report) |
| gate clock pins, fast corner | 1.6 to 2.0 ns | 0.826 to 0.894 ns, **missed** (review R9) | C1 (trunk report) |
| clk_dsp insertion, every flop and macro pin | 5.1 ns at most | 4.756 ns | C1 (trunk report) |
| clk_dsp skew, block / partition | 0.7 / 0.5 ns at most | 0.280 / 0.187 ns | C1 (trunk report) |
| gate enables (E2) | setup at slow, hold at both corners, both modes | setup +3.19 ns, hold +1.28 ns at fast | C1 (enable report) |
| partition utilization | 52% | 51.0% | P6 (flow report) |
| channels between partitions | 40 um at most | 37.8 um | C1 (floorplan figures) |
| static IR drop, per rail and level | 1.5% | partition 0.043%, top 0.108% | S1; T5 |
| TopMetal2 spacing TM2.bR | no violation | no violation; TopMetal2 straps are 4 um wide, and no line over 5 um was found in the GDS | C1 (floorplan figures) |
| DRC and LVS | no marker, every pin matched | partition and whole block clean | S1; S2 |
| size, estimate | about 93,500 placed instances | 227,072 (4 x 44,795 + 47,892), **missed** | P6, T5 |

## Open items

| item | figure | cause and state |
|---|---|---|
| gate arrival at the fast corner (E1) | 0.826 to 0.894 ns against 1.6 to 2.0 ns | The kit's cells run about 2.05 times faster at the fast corner, against the window's ratio of 1.25, so no trunk that meets the slow window and the 5.1 ns bound reaches 1.6 ns (design review R9). The slow trunk is aimed high in its window to give the best fast figure. Pending. |
| partition mutants over all modules | 25 of 30 caught, 26 needed | The five survivors change no port under any legal input or are equivalent with an unfinished proof (`runs/signoff_dbf_dish.rst`). Pending. |
| top whole sign-off | S2: SIGNOFF FAIL, 27 checks pass (DRC and LVS included); equiv and rtl failed; levels open | S2 ran with an older comparison setting, under which the partitions' scan inputs, rewired by the top's chains, failed equiv and rtl. With the scan inputs held at 0, as the RTL ties them, both pass (run S2b). |
| size estimates | partition 38,093 cells synthesized (plan 20,000), top 35,755 (plan 13,500) | The specified storage and multipliers need about twice the planned area at every TAPS; TAPS = 2 is the value nearest the plan and halves the band-edge gain of a half-sample delay against three taps (design review, size change). The outlines were re-derived from the synthesized area at 52%. |
| regional gate cell delay (plan) | 0.259 to 0.297 ns against the plan's 0.3 to 0.4 ns | A budget of the plan, not of the requirements; the gate arrivals and leaf window it serves are met. |
| m_axis_tready tolerance (plan) | 18 cycles a period measured, 16 promised | The plan's "about 20" assumed reads during the header beats; the interface specification promises 16. |

The design is **not signed off**: SIGNOFF PASS at both levels is still missing for the
items above.

## RTL freeze

The RTL is frozen at commit 4c585a5. Later RTL changes need a reason from a report, a
review or a failing test, and are recorded in `runs/`.

| item | frozen value |
|---|---|
| filter length `TAPS` | 2 (planned 3; 2 is nearest the planned partition size, see `runs/first_synthesis.rst`) |
| partition `dbf_dish`, synthesized | 38,093 cells, 5,559 registers |
| top `lychee_dbf`, own logic, synthesized | 35,755 cells, 6,474 registers |
| macros | 10 `RM_IHPSG13_2P_256x32_c2_bm_bist` (alignment and beam buffers), 4 `RM_IHPSG13_1P_256x64_c2_bm_bist` (delay-phase tables), 2 `RM_IHPSG13_1P_256x32_c2_bm_bist` (pilot stores) |
| partition outline | 1956.96 x 873.18 um, placed four times |
| block outline | 4423.68 x 2124.36 um |

## Building and testing

The test command, which CI runs on every landing (about 10 minutes on this machine):

    make ci

It runs the reference model's checks, `signoff run --only lock,design,bench,coverage,mutants` on
the top and the design check on the partition, the partition's flow through global
placement with its floorplan and scan check, equivalence of that netlist with the RTL,
and the early constraint checks of both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make layouts` | both levels from RTL to GDS, partition first |
| `make signoff` | rebuilds every level and runs the sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order and trunk report in `build/handoff` |

The tools it needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 platform, KLayout, Verilator, Yosys, Python 3 with pytest. Synthesis,
place and route, simulation and equivalence run on the tools named in `tools/README.rst`,
which also says which tool runs each step. `build/` may be a link to a cache folder.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `dish/` the partition, `top/` the top level |
| `tb/`, `tests/cases/` | the self-checking testbench and the cases generated from the model |
| `model/` | the bit-exact Python reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, scan, clock, routing and report scripts per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/scan`, `tests/xprop` | the project's own checks |
| `doc/`, `runs/` | specification and run records |
