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
derivative for a square slot (`dbf_dish_sq`, `lychee_dbf_sq`) is being laid out beside the
released block, which it leaves as released.

![The routed block from the GDS of release 1.6's changed top (run W8; release 1.7 carries the same layout, and release 1.5's picture is the same, since the change moves no cell), placed cells by region: the four partitions, the top's cells in the spine and the south strip, the channels between the partitions, and the 16 SRAMs](doc/images/lychee_dbf.png)

## Square derivative (release 2.0, first pass)

A second chip takes the block in a slot at most 3,100 um wide and 3,100 um tall. The
derivative lays the same logic out anew for it, as the partition `dbf_dish_sq` (placed
four times) and the top `lychee_dbf_sq`, beside the released block, which stays as
release 1.7 left it (Specification, section Square derivative; design review, Review of
the square derivative). Its sources are a copy of the released ones under `build/square`
with release 1.6's timebase patch, the patch `square/revision.patch` (`REVISION` reads
0x00000200, base-layer revision 2, metal revision 0) and the two modules renamed, so every
view (netlist, DEF, LEF, Liberty, GDS) carries the derivative's cell names. Its layout
scripts are new files in `flow/dbf_dish_sq/` and `flow/lychee_dbf_sq/`, which source the
released scripts unchanged wherever they serve. This is the first full pass. Figures are
from commit d642906 and the runs named in the rows (Runs, Square derivative, first pass).

![The square derivative's routed top from its GDS (run Z9): the four partitions with their stacked alignment buffers, the spine with the pilot stores in its north half, the strip with the stacked beam buffers at its east end](doc/images/lychee_dbf_sq.png)

| item | derivative | bound |
|---|---|---|
| top outline | 3,099.84 x 3,099.60 um | slot 3,100 x 3,100 um |
| partition outline | 1,295.04 x 1,319.22 um, core 2,678 sites by 347 rows (1,686,060 um2) | released core area, outline 1,708,800 um2 at most |
| strip, spine, channel between partition rows | 110 rows (415.80 um), 500.16 um, 37.80 um | channel 40 um at most |
| alignment-buffer channel (partition) | 98.27 um across, 702.83 um deep, open to the east | sized from the cells on the buffers' pins |
| beam-buffer channel (top) | 101.17 um across, 30.24 um under the lower buffer for the last south pins | about 30 um |
| pins | partition: 368 on every second Metal3 track (0.84 um) from the hub corner, at the released offsets; top: 377 south pins 8.20 um apart over the whole edge, 118 west within the strip, 18 north over the spine | |
| routed utilization | partition 51.5% (own check, Z11) | 52% |
| partition synthesized | 38,356 cells (sign-off's count; the derivative's configuration budgets change the mapping) | |
| top synthesized | 35,855 cells | |

| run | level | verdict | what failed |
|---|---|---|---|
| Z8 | `dbf_dish_sq`, four modes, without `--release` | **SIGNOFF PASS**, 30 passed | nothing (the first run, Z5, failed only `record`, which a new level cannot pass before its record run R14) |
| Z10 | `lychee_dbf_sq`, four modes, without `--release` | **SIGNOFF PASS**, 31 passed, DRC and LVS clean | nothing (the first run, Z6, failed setup by 0.067 ns on four endpoints of the time bus, mended in the routed stage, and `levels` and `record` on the records then missing) |
| Z11 | own checks on the derivative (`make own-checks-sq`) | fail | the configuration budget check (`cfg_addr`, `cfg_wdata`), the top's spare check (one spare flop on a leaf of 9 sinks), and the trunk report's fast-corner gate window under its pending row; flat timing in all four modes, enables, clock slew, floorplan figures and checks, `scan_en` settling, power and IR drop, the partition's spare check, scan shift with the capture cycles and the four-state reset pass |
| H9 | hand-off (`make handoff-sq`, `make handoff-check-sq`) | pass | the trunk report's fast-corner gate window, under its pending row |

Setup and hold, slow / fast corner, in ns:

| mode | partition (Z8) setup | partition hold | top (Z10) setup | top hold | flat (Z11) setup | flat hold |
|---|---|---|---|---|---|---|
| `func` | +0.127 / +1.450 | +0.374 / +0.107 | +0.233 / +3.029 | +0.317 / +0.074 | +0.233 / +3.091 | +0.296 / +0.081 |
| `shift` | +19.320 / +21.407 | +0.374 / +0.107 | +19.740 / +21.426 | +0.317 / +0.074 | +19.225 / +21.426 | +0.296 / +0.081 |
| `capture` | +19.320 / +21.407 | +0.374 / +0.107 | +18.325 / +21.426 | +0.317 / +0.074 | +15.850 / +20.698 | +0.296 / +0.081 |
| `atspeed` | +0.127 / +1.450 | +0.374 / +0.107 | +0.233 / +3.029 | +0.317 / +0.074 | +0.233 / +3.091 | +0.296 / +0.081 |

| figure | bound | derivative |
|---|---|---|
| placed setup, slow (ideal clocks, scan flops, gates, OCV, uncertainty) | within about 5% of the period | partition -0.246 ns on its new budgets (Z3; repaired to +0.310 at the tree), top +0.095 ns (Z4) |
| regional gate arrival, slow (trunk) | 1.8 to 1.95 ns | 1.863 to 1.937 ns (own trunk report at sign-off's RC, Z11) |
| regional gate arrival, fast | 1.6 to 2.0 ns (E1) | 0.805 to 0.861 ns, pending for the kit's cause |
| gate cell | 0.3 to 0.4 ns | 0.307 to 0.332 ns (Z11) |
| partition tree at the dish gate's slew | 2.2 to 2.5 ns | 2.396 to 2.510 ns (partition view, Z4) |
| `clk_dsp` leaves, slow | 4.3 to 4.85 ns, insertion 5.1 ns | 4.630 to 4.876 ns at sign-off's RC (Z7); 4.510 to 4.741 ns on the flow's extraction |
| skew, block / partition | 0.7 / 0.5 ns | within both (own trunk report; sign-off's port skew 0.060 ns at the top, 0.031 ns in the partition) |
| utilization | 52% | partition 51.5% routed |
| power on the workload | 289.0 mW | 269.5 mW (partition 55.84 mW), Z10 |
| static IR drop | 1.5% per level | top 0.108%, partition 0.056% |
| gate enables (E2), every mode | slack >= 0 | pass (Z11) |
| `scan_en` settling, slow, flat | 24 ns | rise 3.469 / fall 3.252 ns (Z11); fails as it must on a 1 ns bound and on a cut `SCE` pin |
| bench, coverage, mutants on the derivative's sources | sign-off's | pass at both levels (Z8, Z10): partition 16 of 16 runs, coverage 99.7% / 99.4%, mutants 27 of 30 and 17 of 20; top 17 of 17, 97.6% / 97.2%, 26 of 30 and 18 of 20 |
| throughput and loop | 2.0 beam, 0.935 dish cycles a sample, loop 36 cycles | 2, 0.935, 36 (Z10) |

Open for closure (Runs, Square derivative, first pass):

| item | figure | cause and fix planned |
|---|---|---|
| configuration budgets | flat arrivals `cfg_addr` 3.737 and `cfg_wdata` 5.114 ns at the latest partition against budgets of 3.5 and 4.85 ns less 0.1 ns (Z7) | Each top layout moved the arrivals by 0.5 to 0.9 ns, since nothing holds the top's repair to the partition's budgets and the partition's repair pulled one input buffer 600 um from its pin. The top's paths to the configuration pins need bounds from the budgets, and the partition's input buffers must stay at their pins, before another round can converge. |
| spare flop on a long leaf | `spare_61_flop` on a leaf of 9 sinks from the route stage on | A step of the route stage adds a ninth sink; not yet traced. |
| partition tree at the dish gate's slew | 2.396 to 2.510 ns against 2.2 to 2.5 ns | The dish gate needs about 260 um of wire for a cell delay of 0.3 ns, which slows the edge at the partition pin; the partition's root chain is to aim 0.03 to 0.05 ns earlier. |
| LMS leaves at sign-off's corner | up to 4.876 ns against the 4.85 ns window (Z7) | The flow's extraction had them at 4.732 ns; the LMS branch is to be aimed lower. |
| fast-corner gate window (E1) | 0.805 to 0.861 ns against 1.6 to 2.0 ns | The kit's cause shown by the released block's three attempts; pending (`trunk_report_sq.fast_gate_arrival`), and E1 is claimed at the slow corner only (design review, G5). |
| partition's outline goal | 1,708,426 um2 | The locked limits of `dbf_dish_sq` hold no outline goal, where the released partition's held 1,708,800 um2; the project's floorplan check holds the partition to its planned core of 2,678 sites by 347 rows instead. |
| release bars | not run | Neither level has run under `--release`; both now have their record rows (R14, R15). |

The released block was signed off again from a clean clone beside this work (run W10):
`dbf_dish` SIGNOFF PASS (31 passed), `lychee_dbf` SIGNOFF PASS (32 passed) and
`eco-lychee_dbf` SIGNOFF PASS (31 passed) with release 1.7's figures, `make check-base`
found the rebuilt base layers equal to release 1.5's (94 items), and the own checks pass
but the pending fast-corner gate window, as in release 1.7. `make check-released` holds 278
released files and the Makefile's 119 released lines against `scripts/released_files.sha256`
in CI, and `make check-released-fails` shows it failing on a changed byte, a changed
Makefile line and a new RTL file. W10 found that the timebase change's sign-off stopped
when the Makefile first included the derivative's files, which its copy of the sources
lacks; the includes now stand in a block read only where `square/` exists.

## Release 1.7

Release 1.7 times the two states that a tester puts the block in besides shift: the scan
capture cycle (`capture`: `test_mode` 1, `scan_en` 0, every clock at 40 ns) and at-speed
capture (`atspeed`: the same pins at the functional periods, uncertainties and budgets),
as timing modes of their own at both levels, each with its own SDC in the sign-off
configurations, the project's own checks and the hand-off. The layouts, the frozen RTL
and the layout scripts are release 1.6's: `make` rebuilds release 1.5's base layers,
`make check-base` finds them equal to release 1.5's, and the timebase change is made on
them as before. The Integration notes give the tester protocol that the chip's test
controller must follow (section Test protocol: one domain pulsed per capture, one test
period of wait after each `scan_en` and reset edge, resets inactive while any clock
pulses); the design review lists findings D1 to D6 of the plan with the check that covers
each (Review of capture and at-speed timing). Release 1.7 is commit 4eb7364, on
which one whole `make signoff` ran from a clean checkout with an empty build folder (run
W9, 20:53 to 22:22 UTC, 5,340 s), then `make handoff` and `make handoff-check` with an SDC per mode for each level
(run H8), and CI passed on it (746 s, clean clone, empty HOME) and on c06a389, the last commit of the release records before this note (704 s). Tag `release-1.7`. **SIGNOFF PASS for the partition,
for release 1.5's rebuilt top and for the changed top under `--release`, in all four
modes.** Figures are from W9 unless a row names another run (Runs, Release 1.7; Runs,
Capture and at-speed timing).

| level | verdict of run W9 (`--release`, four modes) | what is open |
|---|---|---|
| partition `dbf_dish` | SIGNOFF PASS, 31 checks pass, timing in `func`, `shift`, `capture` and `atspeed` at every corner, recovery and removal included; `frozen`, `record`, DRC and LVS | nothing in sign-off |
| top `lychee_dbf`, release 1.5's base rebuilt | SIGNOFF PASS, 32 checks pass, four modes, crossings with the reset pins' test entries, `levels`, `record`, DRC and LVS | nothing in sign-off |
| top with the change, `eco-lychee_dbf` | SIGNOFF PASS, 31 checks pass, four modes, on the patched RTL and benches; `lock` not applicable from the patched copy | nothing in sign-off |
| own checks | all pass but one, on both tops: flat timing and the enable report in all four modes, the `scan_en` settling report and its failing case, scan shift with the capture cycles and their failing copies, release 1.6's bench on packets off their boundary, the base comparison and the checks of release 1.6 | the trunk report's fast-corner gate window (E1, as since release 1.0) |

Setup and hold per mode, slow / fast corner, in ns; partition and top by sign-off with
the partition's views, flat by the project's flat timing of the whole hierarchy. Release
1.6 had no `capture` or `atspeed` mode; its `func` and `shift` figures are W8's.

| mode | level | setup, release 1.6 (W8) | setup, release 1.7 (W9) | hold, release 1.6 (W8) | hold, release 1.7 (W9) |
|---|---|---|---|---|---|
| `func` | partition | +0.088 / +1.324 | +0.088 / +1.324 | +0.336 / +0.126 | +0.336 / +0.126 |
| `func` | top, changed top | +0.178 / +2.692 | +0.178 / +2.692 | +0.315 / +0.091 | +0.315 / +0.091 |
| `func` | flat | +0.162 / +2.624 | +0.162 / +2.624 | +0.234 / +0.049 | +0.234 / +0.049 |
| `shift` | partition | +19.068 / +21.287 | +19.068 / +21.287 | +0.336 / +0.126 | +0.336 / +0.126 |
| `shift` | top, changed top | +18.872 / +21.142 | +18.872 / +21.142 | +0.315 / +0.091 | +0.315 / +0.091 |
| `shift` | flat | +19.048 / +21.210 | +19.048 / +21.210 | +0.234 / +0.049 | +0.234 / +0.049 |
| `capture` | partition | not timed | +19.068 / +21.287 | not timed | +0.336 / +0.126 |
| `capture` | top / changed top | not timed | +16.557 / +21.066, +16.556 / +21.065 | not timed | +0.315 / +0.091 |
| `capture` | flat | not timed | +16.557 / +21.066 | not timed | +0.234 / +0.049 |
| `atspeed` | partition | not timed | +0.088 / +1.324 | not timed | +0.336 / +0.126 |
| `atspeed` | top, changed top | not timed | +0.178 / +2.692 | not timed | +0.315 / +0.091 |
| `atspeed` | flat | not timed | +0.162 / +2.624 (`hclk` +2.164 / +3.814) | not timed | +0.234 / +0.049 |

| new figure | bound | release 1.7 |
|---|---|---|
| partition recovery in `atspeed`, reset ports through the bypasses to every register | slack >= 0 | +0.492 ns slow (`rst_dsp_n` to `u_ingress.u_counters.count_discard[12]`), +2.592 ns fast |
| partition removal in `atspeed` | slack >= 0 | +0.412 / +0.162 ns (`rst_pkt_n` to `pkt_reset_stage`, as in `func`); through the bypasses +0.714 / +0.250 ns |
| top recovery in `capture` and `atspeed`, reset pins bounded to 24 ns | slack >= 0 | +16.557 / +21.066 ns (no removal: the protocol waits after each reset edge) |
| regional gate enables (E2) in `capture`, setup slow / hold fast | slack >= 0 | +34.285 / +1.220 ns |
| regional gate enables (E2) in `atspeed`, setup slow / hold fast | slack >= 0 | +2.669 / +1.220 ns, as in `func` |
| staging-FIFO bank gate enables in `atspeed`, partition, setup slow / hold fast | slack >= 0 | +4.055 / +0.666 ns (sign-off's setup and hold at the gate cells) |
| `scan_en` settling at the slowest scan-enable pin, rise / fall, slow, flat | 24 ns | 3.658 / 3.458 ns at `u_dish2/u_weighting.weight[0][29]`, over 28,988 scan flops, 6 regional and 8 bank gates; fails as it must on a 1 ns bound and on a cut `SCE` pin |
| capture cycles in the routed top's scan simulation | every claim | 8 of 8 captures (`clk_dsp` with each regional gate closed, `clk_pkt`, `hclk`): other domains and the closed region keep their values, the pulsed domain changes; copies with two domains pulsed, the gate left open and no pulse each fail their claim |
| what the partition views hold | | the arcs of both values of `scan_en` and `test_mode` (setup and hold arcs on both pins and on every `scan_in`); flat timing in all four modes is the check through the partitions' reset and test ports |
| release 1.6's bench on packets one sample late | fail | fails the `seconds` and `packets` runs on an unexpected output packet; passes the patched sources |

`atspeed` reads as `func` on every path that passes no `test_mode` mux. What differs, and
the path that makes it: the top's recovery checks, all from the reset pins through the
bypasses under the 24 ns bound; the partition's recovery and removal, from its reset ports
through the bypasses at the functional budgets; and in flat timing the `hclk` setup
(+2.164 against +1.857 ns at slow), since `func`'s worst `hclk` path, the 8 ns bound from
the packet reset's synchronizer into the AHB slave, does not exist with `test_mode` 1.
No violation was found in any mode, so no constraint was mended for one and no metal
change was needed (Runs, Capture and at-speed timing).

## Release 1.6

Release 1.6 changes when the timebase ends a second, as a metal-only change of the top on
release 1.5's base layers: the second ends at a count of 67,499,999 or more, where release
1.5 ended it only at 67,499,999, and `REVISION` reads 0x00000101 (metal revision 1). A
`TIME_COUNT` load of 67,500,000 or more no longer stops the seconds for up to 63.6 s
(Interface specification, sections Time and REVISION). The frozen design's RTL, scripts and
benches are release 1.5's, so `make` still rebuilds release 1.5's databases; the RTL, model
and test change is the patch `eco/timebase/lychee_dbf.patch`, applied to a copy of the
sources; the layout change is a script on the top's rebuilt routed database, which must
first equal release 1.5's by content; and the change has its own sign-off configuration
(Specification, section Metal-only change of the timebase; design review, Review of the
metal-only change of the timebase). The partition is release 1.5's, untouched. Release 1.6
is commit 051ba5e, on which one whole `make signoff` ran from a clean checkout with an
empty build folder (run W8, 4,243 s): both levels' base layers rebuilt and signed off
as before, compared with release 1.5, the change made and signed off under `--release`,
and the project's own checks on the changed top; then `make handoff` and `make
handoff-check` from the changed top (run H7). CI passed on 051ba5e itself (669 s, clean clone, empty HOME). Tag `release-1.6`. **SIGNOFF PASS for the
partition, for release 1.5's rebuilt top and for the changed top under `--release`.**
Figures are from W8 unless a row names another run (Runs, Release 1.6).

| level | verdict of run W8 (`--release`) | what is open |
|---|---|---|
| partition `dbf_dish` | SIGNOFF PASS, 31 checks pass, `frozen` (against release 1.4), `record`, DRC and LVS included | nothing in sign-off |
| top `lychee_dbf`, release 1.5's base rebuilt | SIGNOFF PASS, 32 checks pass, `frozen`, `levels`, `record`, DRC and LVS of the whole block included | nothing in sign-off |
| top with the change, `eco-lychee_dbf` | SIGNOFF PASS, 31 checks pass on the patched RTL and benches: bench, coverage, mutants, `equiv` with the patched synthesis, `rtl`, `frozen` (`base_layers`, ports, pins, pin order, outline against the rebuilt base), timing, routing, antenna, DRC, LVS, `levels`, `record`, goals; `lock` not applicable from the patched copy | nothing in sign-off |
| own checks | all pass but one, on release 1.5's layouts and on the changed top: base comparison with release 1.5 (and its failing case), the select search (and its failing case), flat timing, enables (E2), clock slew, scan shift through every chain, four-state reset of the patched RTL, spare check with the change's list, and release 1.5's checks as before | the trunk report's fast-corner gate window (E1, as since release 1.0) |

| target | bound | release 1.5 (W7) | release 1.6 (W8) |
|---|---|---|---|
| `REVISION` | | 0x00000100 | 0x00000101 (metal revision 1) |
| seconds after a `TIME_COUNT` load of 67,500,000 or more | | held until the count wraps through 2^32, up to 63.6 s | advance at the next sample time |
| masks that differ from release 1.5 | fewest the change allows | | 9: Metal1 to Metal5, Via1 to Via4 (Metal5 and Via4 only by wires removed from three nets that the router routes again whole) |
| cells added, removed, resized, moved (sign-off's `frozen`) | 0 | | 1 (the spare revision tie; explained below) / 0 / 0 / 0; 79 nets rerouted |
| spares of the top in use | | none | 32 cells in clusters 0, 1, 17, 25 and 26, and the revision tie; 1,029 of 1,062 and 61 of 62 flops left; no diode |
| power of the block at the workload | 289.0 mW at most | 268.8 mW | 268.8 mW |
| setup, slow, partition / top / flat | slack >= 0 | +0.088 / +0.178 / +0.162 ns | +0.088 / +0.178 / +0.162 ns |
| hold, fast, partition / top / flat | slack >= 0 | +0.126 / +0.091 / +0.049 ns | +0.126 / +0.091 / +0.049 ns |
| the change's own paths, slow setup / fast hold | slack >= 0 | from `count` +0.922 / +0.192 ns (the equality) | from `count` +1.042 / +0.193 ns; `next_count` into the spare flop +2.426 ns, the flop to `next_seconds` +2.015 / +0.391 ns (run X5) |
| scan shift setup, partition / top | slack >= 0 | +19.07 / +18.87 ns | +19.07 / +18.87 ns |
| clk_dsp insertion, slow / fast | 5.1 ns at most | 4.893 / 2.147 ns | 4.893 / 2.147 ns |
| clk_dsp skew, block / partition, slow | 0.7 / 0.5 ns | 0.235 / 0.106 ns | 0.234 / 0.106 ns (1 ps lower on the changed top; not analysed) |
| regional gate clock pins, slow | 1.6 to 2.0 ns | 1.867 to 1.944 ns | 1.867 to 1.944 ns |
| regional gate clock pins, fast | 1.6 to 2.0 ns | 0.821 to 0.869 ns, missed (pending) | 0.821 to 0.869 ns, missed (pending) |
| gate enables (E2), setup slow / hold fast | slack >= 0 | +2.669 / +1.220 ns | +2.669 / +1.220 ns |
| static IR drop, partition / top, worst rail | 1.5% each | 0.054 / 0.141% | 0.054 / 0.141% |
| DRC and LVS | no marker, every pin matched | clean, both levels | clean, both levels and the changed top |
| beam output rate / dish input rate / weight-update loop | 2.0 / 1.0 cycles, 38 cycles | 2.000 / 0.934 / 36 | 2.000 / 0.934 / 36 |
| mutants, partition / top, all | 26 of 30 | 27 / 26 | 27 / 26 (the change's configuration: 26, the same survivors) |
| mutants in control logic, partition / top | 14 of 20 | 17 / 18 | 17 / 18 |
| coverage, partition / top, lines / branches | 90% | 99.75 / 99.41%, 97.64 / 97.20% | 99.75 / 99.41%, 97.645 / 97.202% (the patched RTL's 5 new lines and 2 branches covered) |
| top's registers synthesized | | 35,789 cells, 6,474 registers | 35,829 cells (sign-off's count), 6,475 registers: `count_end` and its compare in place of the equality |
| clk_pkt mean arrival at the top's own registers, slow / fast | no bound | 2.135 / 0.950 ns | unchanged; the cause is the tree builder's first branch point at the hub and the later partition view, not the spare flops (Runs, The top's clk_pkt tree in release 1.5); the Specification, section Spare cells, gives the fix for the next base layers |

Figures not in this table (utilization 51.7%, channels 37.8 um, the configuration budgets
and arrivals, spare reach, chain lengths) are release 1.5's, since release 1.6 moves no
cell and changes no clock (the own checks on the changed top read the same within 2 ps,
run C4).

The direct form of the change, the compare on `count` in the cycle that takes the select,
missed setup at slow by 0.794 ns when timed on the rebuilt base (run X4): the select feeds
the seconds' 21-stage ripple carry, and the compare from spares arrives 1.5 ns later than
the synthesized equality. The registered form moves the compare a cycle earlier into a
spare flop on the ungated `clk_dsp`, with the same register, `count_end`, in the patched
RTL. Sign-off's `frozen` counts one cell added: the spare revision tie, which has no
connection in the base netlist and gets one in the change; `base_layers` has 0 changes and
the change's own comparison of every cell finds none added, and a probe that connects a
second unconnected tie reads 2 (Runs, Metal-only change of the timebase). The same cause
explains release 1.5's trial figure.

Release 1.5 (commit 95a450a, tag `release-1.5`, runs W7 and H6) gave both levels base
layers that a metal-only change can use: spare-cell clusters, the `REVISION` register with
its metal field in tie cells, the top's `clk_pkt` chains dealt to equal lengths, both
levels laid out anew on release 1.4's outlines and pins (Runs, Release 1.5; design review,
Review of the ECO-ready base layers). Against release 1.4 it cost 2.9 mW of power, 0.086 ns
of partition setup and 0.066 ns of flat hold, each within its bound (Runs, Release 1.5).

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
| gate arrival at the fast corner (E1) | 0.821 to 0.869 ns against 1.6 to 2.0 ns (W7, W8, W9) | Every kit cell runs 2.2 to 2.4 times faster at the fast corner, wire 1.24 to 1.38 times in sign-off's RC corners, against the window's ratio of 1.25, and the leaf window caps the slow side. Of three attempts the best, a trunk of long wires, reached 1.00 to 1.04 ns with 1 ns edges on its wires and was not taken (Runs, Clock trunk at the fast corner). Pending (`trunk_report.fast_gate_arrival`). |
| configuration budgets from the top's tree stage (plan, finding M3) | the tree stage's estimate read release 1.4's own arrivals 0.5 to 0.9 ns early | The plan set the budgets from arrivals at the new top's tree stage. On release 1.4 that estimate read `cfg_we` 2.404 against 3.341 ns routed, because repair after global routing rebuffers the bus. The budgets were set from the same top routed on release 1.4's views instead, measured flat as the final check measures; `make config-arrival-tree` still reports the tree stage (Runs, Base layers of release 1.5). |
| toggle coverage of the revision ties (plan) | no exclusion | Sign-off counts lines and branches for this design, and `metal_tie` has none, so an exclusion matches nothing and sign-off refuses it (design review, finding L2). |
| size estimates | partition 38,282 cells synthesized (plan 20,000), top 35,789 (plan 13,500) | The specified storage and multipliers need about twice the planned area at every TAPS; TAPS = 2 is the value nearest the plan and halves the band-edge gain of a half-sample delay against three taps (design review, size change). |
| regional gate cell delay (plan) | 0.288 to 0.315 ns against the plan's 0.3 to 0.4 ns (the top's final stage report, nominal wires) | A budget of the plan, not of the requirements; the gate arrivals and leaf window it serves are met. |
| m_axis_tready tolerance (plan) | 18 cycles a period measured, 16 promised | The plan's "about 20" assumed reads during the header beats; the interface specification promises 16. |
| partition abstract | outline, pins and obstructions equal to release 1.4's; 1,886 of 2,736 antenna lines differ | A new layout routes its pins anew, so the pins' antenna values change. `check-dish-abstract` compares all but those lines. |
| power figures | sign-off counts the two-port buffers' enables as independent | About 2 mW a partition low in release 1.2 and 3.8 mW in release 1.3; the block as wired is about 284 mW (332 mW for release 1.2), within the target either way (Runs, Power of release 1.3). |
| release 1.5: figures worse than release 1.4's | partition setup, flat hold, top scan shift, insertion, utilization, IR drop, power | Each within its bound, unchanged in release 1.6 (Runs, Release 1.5). |
| the change's boundary loads (release 1.6) | a part of the `seconds` run | The top bench holds sign-off's maximum of twelve runs, so the loads of 67,499,998 to 0xFFFFFFFF are a further part of the `seconds` run, not a run of their own. A packet that starts at a bad load's own sample time, which carries a fractional timestamp of 67,500,000 or more, is not exercised. |
| masks of the change (release 1.6) | 9: Metal1 to Metal5, Via1 to Via4 | The router routes every touched net again whole, so three nets that only lost or gained a pin change Via4 and Metal5 by removed wires alone; keeping their untouched wires was not tried. `make eco-masks` is not part of `make signoff` and ran on W8's build after the run. |
| `frozen` cells added (release 1.6) | 1 against a target of 0 | Sign-off counts cells of the netlist, and the spare revision tie has no connection in the base netlist; `base_layers` has 0 changes and the change's own cell comparison finds none added. Explained, not a fault of the figure, so no pending row and no goal on it (Runs, Metal-only change of the timebase). |
| capture cycles (release 1.7) | function only | The scan simulation has no delays. All six regional gates gate `clk_dsp`, so in the `clk_pkt` and `hclk` captures the closed-gate claim repeats the other-domain claim; the gate-open copy loads the enable open rather than tying the gate's pin; the partition has no capture test of its own (its flops are inside the top's captures). |
| `scan_en` settling (release 1.7) | slow corner, late arrival | The report measures the slow corner's late arrival and finds pins by the name `SCE`; the exact pin counts catch a missing pin. |
| partition views in every mode (release 1.7) | merged arcs | Each view holds the arcs of both values of `scan_en` and `test_mode`, and sign-off takes one view per corner, so the top's sign-off reads the same views in every mode; flat timing in all four modes is the check through the partitions' reset and test ports. |
| the change's layout remade after its sign-off (release 1.7) | same DEF | The top's GDS rule takes the phony `check-dish-abstract` as a prerequisite, so `make handoff`, and the frozen probe inside `make signoff`, merge the top's GDS again, and the base comparison, base copy and change's layout follow. The flow is deterministic: the DEF's checksum equals W8's and W9's, and the base compared equal each time. The fix, an order-only prerequisite, is left for a release that may change the flow's files. |
| release 1.6's packet checker (release 1.7) | every packet shifted | The boundary probe shifts every packet by one sample; a single stray packet, and one whose stream, second and count equal a record of another load in the same case, are not probed. |
| antenna diodes of the change (release 1.6) | none needed | The router's layer jumpers left no violation. The script stops on any that remains; joining a cluster's diode is not written. |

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

The test command, which CI runs on every landing (about 19 minutes on this machine, 1,110 s on commit 9ba7114, clean clone, empty HOME):

    make ci

It runs the reference model's checks, the partition's testbench (no listed miss),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the patched copy of
release 1.6's change with its configuration's `lock,design,bench`, the partition's
flow through global placement with its floorplan, scan and spare-cell checks, equivalence of
that netlist with the RTL, and the early constraint checks of both levels. Then the
released-file check and its failing case, and for the square derivative both levels placed
(the top on the partition's early views) with their floorplan checks, the partition's
spare check and the early constraint checks of both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make bench-dish` | the partition's testbench, every run, and any listed miss, which must fail (none is listed) |
| `make layouts` | both levels to GDS and the partition's views: the partition on release 1.4's outline and pins, then the top on the new partition's views |
| `make check-spares` | the spare-cell check of both levels at every stage database; `make check-spares-fails` shows it failing on a placed partition with a cluster removed and an input left open |
| `make eco-layout`, `make eco-signoff` | release 1.6's change: the patch applied to a copy of the sources in `build/eco/source` (the case files generated again there), its synthesis, the rebuilt top compared with release 1.5 (`make check-base`), the change on a copy of the routed top, its GDS, and its own sign-off from the copy's root |
| `make eco-timing-trial`, `make eco-masks`, `make eco-select-net`, `make eco-own-checks`, `make eco-frozen-probe` | the direct form timed on the rebuilt base; the masks that the change alters; the select in release 1.5's netlists (`-fails`: on a netlist without one); the project's checks on the changed top; what sign-off's `frozen` figures count |
| `make check-base`, `make check-base-fails` | the rebuilt DEF and GDS of both levels against release 1.5's by content, and the comparison seen to fail on a moved shape and a changed coordinate |
| `make eco-trial-dish`, `make eco-trial-top` | the trial metal-only change of each level on its routed database, its patched RTL synthesized in a copy of the sources, and its own sign-off configuration (Runs, Trial metal-only change; not released) |
| `make config-arrival-routed` | the top routed on release 1.4's partition views in a folder of its own, and the configuration arrivals flat with release 1.4's partition, which set the partition's budgets; `make config-arrival-tree` gives the tree stage's estimate |
| `make signoff` | both levels' whole sign-off under the release bars (`--release`, figures compared with `runs/signoff.csv`) in all four modes, the project's own checks, then release 1.6's change with its own sign-off under the release bars and its checks, the probe of its bench, and the pending list |
| `make check-scan_enable`, `make check-scan_enable-fails` | the latest `scan_en` arrival at every scan-enable pin, both edges, flat at slow, against 24 ns; and the check seen to fail on a 1 ns bound and on a netlist with one `SCE` pin cut |
| `make scan-shift-top`, `make scan-capture-fails` | scan shift through every chain of the routed top and eight capture cycles; and copies with two domains pulsed, a gate left open and no pulse, each of which must fail its claim |
| `make view-modes` | which values of `scan_en` and `test_mode` the partition's timing views hold |
| `make eco-boundary-probe` | release 1.6's patched bench on the patched sources (pass) and on a copy whose packets start one sample late (must fail on a packet) |
| `make handoff` | the hand-off views in `build/handoff`, with the block's top from release 1.6's changed layout: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode (`func`, `shift`, `capture`, `atspeed`), pin order, trunk and enable reports, manifest |
| `make handoff-check` | reads the hand-off as an integrator would, at every level, corner and mode |
| `make check-released`, `make check-released-fails` | the released files and the Makefile's released lines against `scripts/released_files.sha256`; and the check seen to fail on a changed byte, a changed Makefile line and a new RTL file |
| `make synth-dish-sq`, `make synth-top-sq` | the square derivative's copy of the sources (`build/square/source`) and its synthesis at both levels |
| `make dish-sq-through-gds views-dish-sq`, `make top-sq-through-gds` | the derivative's layouts to GDS and the partition's views |
| `make signoff-dish-sq`, `make signoff-top-sq`, `make signoff-sq` | the derivative's sign-off at each level, and both with its own checks |
| `make own-checks-sq` | the project's own checks on the derivative (they take `CHECK_BLOCK=square`) |
| `make handoff-sq`, `make handoff-check-sq` | the derivative's hand-off in `build/handoff-sq`, every file under the derivative's cell names, and its check |
| `make square-bench-fails` | the derivative's bench on sources with the timebase change alone, which must fail on `REVISION` |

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
| `eco/` | metal-only changes: `timebase/` and `timebase.mk`, release 1.6's change (patch, ECO script, sign-off configuration, base reference); `eco.tcl`, the ECO driver; `trial/`, the trial change of release 1.5's base layers (not released) |
| `square/` | the square derivative's sources (its patch and rename of a copy), sign-off and hand-off targets; its layout scripts stand in `flow/dbf_dish_sq/` and `flow/lychee_dbf_sq/` |
| `doc/`, `runs/` | specification, interface, integration notes and run records |
