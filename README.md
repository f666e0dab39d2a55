# Pontoise-SGM

Pontoise-SGM is the semi-global stereo and scene-flow matching engine of the
automotive stereo camera processor. `sgm_engine` takes census-coded left,
right and prior pixels from the west edge, one every six cycles of a
1.188 GHz clock, aggregates 64 disparities and 32 disparity changes along four
paths, checks them left against right and against the prior frame, and
returns a disparity and a change for each pixel on the east edge, 420 cycles
later. It is one flat ASAP7 macro with nine 256x256 SRAMs and one 256x64,
configured over AHB-Lite on a 400 MHz fabric clock. Release 1.1 adds the
read-only `ID` register at 0x01C by a functional ECO on the routed release 1.0
layout. The fast grade is release 1.1 laid out again from synthesis for a
1.485 GHz clock (247.5 Mpixel/s) in the same outline, with the same pins,
function, register map and latency. Its second release changes the supply
grid on M5 and M6 so that the chip keeps its share of the IR drop at the
grade's current. The compact derivative, `sgm_engine_compact`, is release 1.1
laid out again from synthesis in a slot as high and 18% narrower
(292.086 x 180.90 um at 65%), with five macro columns and its own north pin
table. Release 1.2 is release 1.1 with 915 spare cells in 59 clusters, placed,
tied and clocked in release 1.1's routed layout by a scripted stage, so that a
later change can be made in the metal layers alone.

![layout](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the crossings in
[doc/crossings.rst](doc/crossings.rst), the bench in
[doc/verification.rst](doc/verification.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the hand-off notes in
[doc/integration.rst](doc/integration.rst) and the release notes in
[doc/release.rst](doc/release.rst).

## Targets and results

### Release 1.2

The figures are those of release 1.2 from run 038
(`runs/038_spare_signoff.rst`): the whole sign-off of release 1.2,
`signoff run signoff/sgm_engine_spare.toml --record`, on the working build of
commit 3ae2b50, which ended in SIGNOFF PASS with 31 checks passed, and the
project's checks on the same build. Release 1.1's figures come from runs 015
and 016. The limits are release 1.1's (`signoff/sgm_engine.limits.toml`), and
release 1.2's configuration adds the frozen table and the goals below.

| target | specification | measured | source |
| --- | --- | --- | --- |
| spare cells | about 1.5% of release 1.1's 60,450 routed cells in clusters of about 16 | 915 spares in 59 clusters of 15 or 16 (1.51%), and 12 clock buffers for clusters more than 40 um from their leaf; 927 cells added | run 038, sign-off goals |
| coverage | no cell of release 1.1 more than 30 um from a cluster | 27.4 um at most (west bay) | run 038, `make spare-coverage` |
| frozen | ports, pins, pin order, outline, clock tree, placement, logic and V5 to M9 as release 1.1's, but the spares | pass; 0 moved, 0 removed, 0 resized | run 038, sign-off `frozen` and goals |
| nets rerouted | the clock leaves that gain spare sinks | 172: 118 tie nets and 12 clock-buffer nets, new, and 42 leaves of release 1.1 | run 038, sign-off goals |
| spare clocks | ungated leaf of the spare's own clock, `hclk` among the AHB slave's registers | 148 clock pins on 42 leaves (2 clusters on `hclk`), median 3.8 um from the leaf's nearest register | run 038, `build/spare/reports/spare.clock` |
| setup, hold | within 2 ps of release 1.1's +108.0, +10.0 (FF) and +28.8 ps (SS) | +107.8, +10.0 and +28.8 ps | run 038, sign-off goals and `make spare-paths-compare` |
| horizontal loop, port groups | within 2 ps of release 1.1's | loop +109.7 ps (same); `px_`, `res_`, AHB each within 1.0 ps | run 038, `make spare-paths-compare` |
| port registers | within 30 ps of the mean arrival | 17.5 ps (release 1.1: 17.9 ps) | run 038, sign-off |
| SLVT | at most 32% | 14.5% | run 038, `make spare-targets` |
| power | within 1% of 126.8 mW | 127.18 mW (+0.28%, estimate) | run 038, sign-off goals |
| static IR drop | within 3% per rail | 1.90% (estimate) | run 038, sign-off |
| routing, DRC, LVS | no router marker, pass | 0 markers, DRC and LVS pass | run 038 |
| scan | spares out of the chains, `SI` and `SE` tied low; chain table release 1.1's | 17 chains pass; 927 table rows checked; the copy with a spare `SI` open fails | run 038, `make spare-netlist-checks` |
| hand-off views | abstract, pins and chains release 1.1's; spare table | LEF, pin table and chain table byte-equal to release 1.1's; 8 of 8 rebuilt | run 038, sign-off `rebuilt` |
| fault | one of release 1.2's, caught by a check with no pending row | a spare input left open in every cluster, caught by `structure` | run 038, sign-off `faults` |

### Compact derivative

The figures are those of the compact derivative from run 030
(`runs/030_compact_signoff.rst`): the derivative's whole sign-off,
`signoff run signoff/sgm_engine_compact.toml --record`, on the working build of
commit cc68d7e, in which 29 checks passed and `faults` missed on a fault that
was too weak, and the project's checks on the same build. Run 031 sized the
fault again and saw it caught. Run 032 (`runs/032_clean_release_signoff.rst`),
one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the
release commit dfee183, rebuilt the same final DEF and gave the same sign-off
figures with the fault caught. The limits are
`signoff/sgm_engine_compact.limits.toml`, those of release 1.1 with goals on
the slot and on the block's drop plus the chip grid's part at the block's
current density.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 841.7 ps (1.188 GHz) at SS with OCV | setup slack +110.5 ps at SS (`u_up` smoothing adders; release 1.1 +108.0 ps), +14.2 ps in the flow under the router's aim | run 030, sign-off |
| hold | at SS and FF | +6.1 ps at FF, +12.9 ps at SS | run 030, sign-off |
| horizontal loop | slack at SS on the sign-off's extraction | +125.8 ps (+42.9 ps in the flow under the aim; release 1.1 +109.7 / +30.8 ps) | run 030, `make compact-targets` |
| other groups at SS | reported | `px_` +207.0 ps, `res_` +218.7 ps, into the SRAMs +237.9 ps, SRAM read +374.2 ps (estimate) | run 030, `make compact-paths` |
| slot | 180.90 um high, at most 293.0 um wide and 53,000 um² | 292.086 x 180.90 um, 52,838 um² | run 030, sign-off goals |
| utilization | 65% within 1.5 points at the floorplan | 65.00% at the floorplan, 68.44% placed, 70.17% routed | run 030, `make compact-flow-check` |
| bays | at most 60% full at placement | planned 40.4% to 53.1%, placed 41.1% to 50.1% | run 030, `make compact-crossings` |
| static IR drop | at most 3% per rail | 0.91% (6.3 mV) on `VDD`, 0.64% (4.5 mV) on `VSS` (estimates) | run 030, sign-off |
| drop with the chip's share | `ir_drop_pct + 1.10 * (power_mw / 126.8) * (64668 / die_area_um2)` at most 3.0 | 2.27% | run 030, sign-off goals |
| power | on the sustained workload | 128.5 mW at TT (estimate) | run 030, sign-off |
| throughput, latency | at least 166 Mpixel/s, 420 cycles | 198.0 Mpixel/s, 420 cycles, spread 0, longest gap 6 cycles | run 030, sign-off |
| SLVT | at most 32% of cells | 22.2% | run 030, `make compact-targets` |
| port registers | within 30 ps of the mean arrival | 13.8 ps at SS, 11.6 ps at FF | run 030, `make compact-targets` |
| pins | `px_` and `res_` as release 1.1, north pins in order with `clk` over the centre bay | `compact/pins.csv`, equal to the final DEF; `clk` at x = 146.028 um | run 030, hand-off pin check |
| cells | about 52,000 as placed | 50,689 placed before the tree, 59,119 routed (taps aside) | run 030 |
| routing, DRC, LVS | global route no worse than 5 tracks on 4 gcell edges | 2 tracks over on 2 gcell edges, 0 router markers, DRC and LVS pass | run 030 |
| faults | at least one of the derivative's, caught | the upper-right bay's M5 straps thinned to one pair in six, caught by `ir` (3.95% / 4.42%) | runs 031 and 032, sign-off `faults` |
| hand-off views | equal to the ones built | 7 of 7 in `views-compact/` | run 030, sign-off `rebuilt` |
| scan shift, reset | every chain flushes, no unknown control output | pass, 17 chains, the chain table of release 1.1 | run 030, `make compact-netlist-checks` |

### Fast grade, second release

The figures are those of the fast grade's second release from run 026
(`runs/026_fast_grid_signoff.rst`): the whole sign-off of the grade,
`signoff run signoff/sgm_engine_fast.toml --record`, on the working build of
the sources of commit f221088, in which 29 checks passed and `faults` stopped
on the grid fault's `fails = "goals"`, which the sign-off does not take (the
fault now names `ir`, run 025), and the project's checks on the same build.
Run 027 (`runs/027_clean_release_signoff.rst`), one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of the release commit 30e5aa6,
rebuilt the same final DEF and gave the same sign-off figures with all three
faults of the grade caught. The limits are
`signoff/sgm_engine_fast.limits.toml`, those of release 1.1 with `clk` at
673.4 ps, at least 247 Mpixel/s and the SRAM power for IR scaled to 7.5 and
1.25 mW, and the grade's configuration adds a goal on the block's drop plus
the chip grid's drop at the block's power.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 673.4 ps (1.485 GHz) at SS with OCV | setup slack +20.9 ps at SS (a `px_` input); grid budget at least +20 ps | run 026, sign-off |
| hold | at SS and FF | +9.2 ps at FF, +19.7 ps at SS | run 026, sign-off |
| horizontal loop | slack at SS on the sign-off's extraction, held by the target script; grid budget at least +60 ps | +64.3 ps (−4.6 ps in the flow, under the router's aim) | run 026, `make fast-targets` |
| other groups at SS | reported | `res_` +94.8 ps, into the SRAMs +77.4 ps, SRAM read +232.5 ps (estimate), AHB +848.1 / +742.6 ps | run 026, `make fast-paths` |
| static IR drop | at most 3% per rail, SRAMs at 7.5 and 1.25 mW | 1.01% (7.1 mV) on `VDD` and 0.82% (5.7 mV) on `VSS` (estimates) | run 026, sign-off |
| drop with the chip's share | `ir_drop_pct + 1.10 * power_mw / 126.8` at most 3.0 | 2.42% | run 026, sign-off goals |
| power | on the sustained workload | 162.1 mW at TT (estimate) | run 026, sign-off |
| throughput | at least 247 Mpixel/s | 247.5 Mpixel/s (6 cycles a pixel) | run 026, sign-off |
| latency | 420 cycles | 420 cycles (282.8 ns), spread 0, longest gap 6 cycles | run 026, sign-off bench at 673.4 ps |
| SLVT | at most 32% of cells | 18.3% | run 026, `make fast-targets` |
| port registers | within 30 ps of the mean arrival | 15.4 ps (sign-off), 12.9 ps (flow) | run 026 |
| outline, pins, supply pins | the first release's | 357.48 x 180.90 um with the pin table of `flow/pins.csv`; LEF abstract, M8, M9 and the vias from M7 up equal to the first release's | run 026 |
| cells | about 52,000 as placed | 52,987 placed before the tree, 65,865 routed (taps aside) | run 026 |
| routing, DRC, LVS | as release 1.0 | global route 1 track over the reduced capacity on 1 gcell edge (first release: 5 on 4), 0 router markers, DRC and LVS pass | run 026 |
| coverage, mutants, faults | as release 1.1, faults of the grade caught | coverage and mutants pass; faults 3 of 3 (the grade's period relaxed, caught by `sdc`; a 1.0 RTL fault through the grade's copy, caught by `bench`; the centre bay's M5 straps thinned to a quarter, caught by `ir` at 3.21%) | run 027, sign-off |
| equivalence | final netlist equal to the RTL | `equiv` passes against the grade's synthesis at 673.4 ps, and `rtl` against the patched RTL with 80 of 45,116 compare points on random cycles | run 026, sign-off |
| hand-off views | equal to the ones built | 7 of 7 in `views-fast/` | run 026, sign-off `rebuilt` |
| scan shift, reset | every chain flushes, no unknown control output | pass, 17 chains, 14,196 flops | run 026, `make fast-netlist-checks` |

The two grade releases differ as follows; the integration notes give the
boundary figures as well.

| figure | first release | second release |
| --- | --- | --- |
| commit | df1aede (run 022) | 30e5aa6 (run 027) |
| supply grid below M7 | M5 0.12 um at 5.4 um, M6 0.288 um at 10.8 um | M5 0.12 um at 2.7 um, M6 0.576 um at 5.4 um under and between the M8 straps |
| `px_` hold pads | as the clock tree stage placed them | one taken off each of 29 inputs in the ECO stage |
| static drop `VDD` / `VSS` | 2.83% / 2.08% | 1.01% / 0.82% |
| drop with the chip's share, worse rail | 4.23% | 2.42% |
| mean `clk` register arrival, SS / FF | 227.9 / 140.2 ps | 233.1 / 143.9 ps |
| scan chains | 16 on `clk` of 877 to 879 flops, 1 on `hclk` of 155; odd lengths read inverted | the same counts and polarities |
| cells routed | 65,813 | 65,865 |
| Liberty arcs in each timing view | 432 | 432 |
| setup at SS / loop, sign-off | +34.0 / +78.0 ps | +20.9 / +64.3 ps |

### Release 1.1

The figures are those of release 1.1, the ECO database, from run 016
(`runs/016_clean_signoff.rst`): one `make signoff` from a clean checkout of
commit df11e79, which rebuilt release 1.0 from synthesis to GDS and signed it
off, then built the ECO on the routed 1.0 database and ran its whole
sign-off, `signoff run signoff/sgm_engine_eco.toml`, to SIGNOFF PASS, and the
project's own checks on both. The ECO changed no base cell, so every figure
of the block is release 1.0's except those of the AHB slave and the cell
counts. The bench figures are the sign-off's own.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 841.7 ps (1.188 GHz) at SS with OCV | setup slack +108.0 ps at SS | run 016, sign-off |
| hold | at SS and FF | +10.0 ps at FF, +28.8 ps at SS | run 016, sign-off |
| fabric clock and scan shift | 2.5 ns, 10 ns | met in both modes; AHB inputs +764.6 ps and outputs +640.2 ps at SS, hold +16.2 and +61.1 ps at FF (release 1.0: +795.4, +691.7, +18.3, +60.7) | run 016, sign-off and `make eco-paths` |
| horizontal loop | reported with each routed run | +109.7 ps at SS (+30.8 ps in the flow, under the router's aim) | run 016, `make eco-paths` on the sign-off's extraction |
| SRAM paths | at SS and FF, SRAM arcs derated by the kit's corner ratios | read capture +399.5 ps, inputs +217.0 ps at SS; hold +100.6 and +30.6 ps at FF (estimates) | run 016, `make eco-paths` |
| throughput | at least 166 Mpixel/s | 198.0 Mpixel/s (6 cycles a pixel) | run 016, sign-off |
| latency | constant, at most 448 cycles | 420 cycles, spread 0 | run 016, sign-off bench |
| result cadence | no gap in the six-cycle grid over 40 rows | longest gap 6 cycles | run 016, sign-off bench |
| cells as placed | about 52,000 | 49,992 placed before the tree, 60,450 routed (taps aside) | run 016 |
| ECO | no base cell moved or removed, cells added within the estimate | 0 moved, 0 removed, 0 resized, 62 added (at most 80), 121 nets rerouted; ports, pins, outline, clock tree and V7 to M9 unchanged | run 016, sign-off `frozen` and goals |
| SLVT | at most 32% of cells | 14.8% | run 016, `make eco-targets` |
| outline | about 2:1, 53% at start, fixed at RTL freeze | 357.48 x 180.90 um die (64,668 um², goal at most 64,700), 53.0% at floorplan, 57.3% routed | run 016, sign-off goals |
| port registers | within 30 ps of the mean arrival | 17.9 ps | run 016, sign-off |
| routing | signals to M7, supply on M8 and M9 | 0 opens, 0 router violations, 0 router markers | run 016, sign-off and flow |
| static IR drop | at most 3% per rail | 1.90% (estimate) | run 016, sign-off |
| power | on the sustained workload | 126.8 mW at TT (estimate: SRAM views are typical only) | run 016, sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 016, sign-off |
| coverage | 90% of lines and branches | 100% and 99.3% of the patched sources | run 016, sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%, drawn from the patched sources | run 016, sign-off |
| project faults | each caught | 2 of 2 of the ECO (4 of 4 of release 1.0 in run 014) | run 016, sign-off |
| equivalence | final netlist equal to the RTL | pass against the resynthesized patched RTL | run 016, sign-off |
| hand-off views | equal to the ones built | 7 of 7 in `views-1.1/`, 7 of 7 in `views/` | run 016, sign-off `rebuilt` |
| scan shift, reset | every chain flushes, no unknown control output | pass, 17 chains, 14,196 flops | run 016, `make eco-netlist-checks` |

## Status

**Release 1.2** is **signed off** on the working build of its layout: run 038
(`runs/038_spare_signoff.rst`) ended in SIGNOFF PASS with 31 checks, the fault
`spare_input_open` caught and the project's checks passed. Its release commit
is 4ac7bb2. Run 039 (`runs/039_clean_release_signoff.rst`), one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, ended with exit
status 0 and SIGNOFF PASS for all five levels (1.0: 31 checks, 1.1: 32, fast
grade: 31, derivative: 31, release 1.2: 32, release true), with releases 1.0
and 1.1 rebuilt to run 032's final DEFs; the other checksums and figures of
that run were lost with its machine before they were read. Run 040
(`runs/040_clean_release_signoff.rst`) repeated it from the same commit and was
cut off after the derivative's sign-off: releases 1.0, 1.1, the fast grade and
the derivative passed again, and all four DEFs equal run 032's. Run 041
(`runs/041_clean_release_signoff.rst`) rebuilt release 1.2 from a clean
checkout to the final DEF that run 038 signed off (md5 8655865803d6…), with the
four other levels passing again; its release 1.2 sign-off had not finished when
it was recorded. Release 1.2's figures rest on run 038. The spare plan is derived in
[doc/floorplan.rst](doc/floorplan.rst), "Spare cells of release 1.2"; runs
033 to 038 record the trial, the layouts and each sign-off that decided
something. For release 1.2, the crossing from the `applied` registers of
`hclk` into `clk` lost 3.6 ps of its 342.9 ps (reported, not judged), twelve
clusters take their clock through a buffer of their own up to 89.8 um from
their leaf, the spare flops are not tested by scan, and the V1 corner rule at
the leaf branches rests on the stage's obstruction and on the DRC deck's
sampled windows.

The **compact derivative** is **signed off** and released as commit dfee183.
Run 032 (`runs/032_clean_release_signoff.rst`), one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit in 2 h 22 min,
ended in SIGNOFF PASS with nothing open for release 1.0 (31 checks), for the
ECO of release 1.1 (32), for the fast grade's second release (31) and for the
derivative (31, record 22 of 22 and its fault among them), and the project's
checks passed on all four. Releases 1.0, 1.1 and the fast grade rebuilt to
the final DEFs of run 027, and the derivative to that of run 030. Its
floorplan (five columns, bays sized for one density at placement, the check
unit east of columns C and D, the facing bays at 15.39 um, the stack-gap rows
cut before tapcell) is derived in [doc/floorplan.rst](doc/floorplan.rst),
"Compact derivative", from runs 028 to 030, and its views are in
`views-compact/`. The commits after dfee183 add only records and documents.

The **fast grade's second release** is **signed off** and released as commit
30e5aa6. Run 027 (`runs/027_clean_release_signoff.rst`), one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit in 1 h 49 min,
ended in SIGNOFF PASS with nothing open for release 1.0 (31 checks), for the
ECO of release 1.1 (32) and for the grade (31, record 22 of 22 and the
grade's three faults among them), and the project's checks passed on all
three. Releases 1.0 and 1.1 rebuilt to the same final DEFs as runs 016 and
022. The second release changes the grade's supply grid on M5 and M6 and
gives back surplus hold pads on the `px_` inputs in the ECO stage, so that
the block's drop (1.01% on `VDD`) and that of a chip grid built to release
1.1's notes (1.41% at the grade's 162.1 mW) sum to 2.42%, within the 3%
limit, where the first release summed to 4.23% (runs 023 to 026,
[doc/floorplan.rst](doc/floorplan.rst) "Power grid of the fast grade"). Setup
at SS fell from +34.0 to +20.9 ps and the horizontal loop from +78.0 to
+64.3 ps on the sign-off's extraction, inside the grid's budget of at least
+20 and +60 ps. The abstract, supply pins, pin table and chain table equal
the first release's. The derivative's commits after 30e5aa6 leave the
grade's layout as it was: run 032 rebuilt it to the same final DEF.

The grade's **first release** is commit df1aede, **signed off** by run 022
(`runs/022_clean_release_signoff.rst`), one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit in 2 h 31 min,
which ended in SIGNOFF PASS with nothing open for release 1.0 (31 checks), for
the ECO of release 1.1 (32) and for the grade (31), and the project's checks
passed on all three. It is release 1.1's RTL and function laid out again at
673.4 ps with no RTL patch of its own (run 018), with repair keeping each
cell's threshold voltage from the clock tree on (run 019). It stays buildable
from its own commit.

Release 1.0 is **signed off** at the frozen outline. Run 013, one `make
signoff` from a clean checkout of commit 903c630 in 74 minutes, ended in
SIGNOFF PASS with all 30 applicable checks passed, and the project's checks
passed on its final netlist. **Release 1.0** is commit 86a5afc: run 014
(`runs/014_release_signoff.rst`), one `make signoff` with `--release` from a
clean checkout of that commit, ended in SIGNOFF PASS with 31 checks passed
and nothing open. Releases are named by their commits, since the repository
keeps no tags.

**Release 1.1** is commit df11e79, the ECO of the `ID` register (`eco/`,
and "Release 1.1" in [doc/specification.rst](doc/specification.rst)). The
1.0 RTL, constraints and layout scripts are unchanged, so `make` rebuilds the
1.0 database, and `make eco` applies `eco/id_register.patch` to a copy of
the sources and runs `eco/id_register.tcl` on the routed 1.0 database before
fill. The ECO has its own sign-off configuration with the same locked
limits, a `[frozen]` table against the 1.0 database and goals on the cells
added, moved and removed. Run 016, one `make signoff` from a clean checkout
of df11e79 in 1 h 58 min, ended in SIGNOFF PASS for release 1.0 (31 checks,
record and the four faults among them) and for the ECO (32 checks, frozen,
goals, record and its two faults among them), and the project's checks passed on
both; it rebuilt the same 1.0 and ECO layouts as the working build, DEF for
DEF. Run 017, the ECO's sign-off with `--release` on that ECO database, passed
32 checks with record 21 of 21 and nothing open. Run 015 recorded the ECO's
figures. The commits after df11e79 add only records and documents.

Open weaknesses, none of which the sign-off fails: the rtl check rests on
20,000 random cycles for 80 of 45,116 compare points, and equiv and rtl
compare with `scan_en` at 0 only; one control mutant survives, the reset of
`disp_announce`, which the eight-cycle minimum reset hides (reasoning in
[doc/verification.rst](doc/verification.rst)); SRAM timing and power come
from typical views only, scaled to the corners by the kit's cells, and the
sign-off adds the specified macro power on top of the SRAM Liberty power, so
SRAM paths, power and IR drop are estimates; the locked `cells` limit is
104,000 where the requirements say about 52,000 as placed; the kit's DRC deck
samples 137 of the die's 684 windows; the bench cannot place a result due at
edges R0+1 to R0+4; the hresetn race rests on the timing argument of
[doc/crossings.rst](doc/crossings.rst); Verilator mis-simulates the routed
netlist with the kit's cell models, so the netlist checks run in the
four-state simulator; the flow's timing reads one extraction for both
corners, and the hand-off SDC carries the SRAM derates of SS and FF together;
the worst-path report times the `scan_en` tree on a shift budget that the
constraints do not state. For release 1.1: the patched bench compares only the
byte lanes of a narrow read of `ID`, never asserts `hresetn` during a data
phase at 0x01C, and reads `ID` in the first cycle after `hresetn` only
because of the reset lengths of its cases.

For the compact derivative, the sum and winner unit stands in the
upper-right bay with the check unit rather than in the centre bay as the plan
has it, because global placement takes a region for it as a fence for every
other cell (run 028); the results of three path units cross columns C and D
to it with at least +186.6 ps. The sign-off takes no fault on `goals`, so no
fault shows the slot or the drop with the chip's share failing alone. Global
route still ends 2 tracks over on 2 gcell edges, where none is the aim, and
3.6% of the die lies over 100% of what detailed routing fills. The drop walk
by layer is given for `VDD` only, since the `VSS` walk passes through an SRAM's
M4 bars and overstates the drop. Hold at FF is +6.1 ps, against +10.0 ps in
release 1.1, which leaves less for the chip's flat timing. The crossing
figures of the floorplan document are timed on the flow's extraction, not the
sign-off's. The first size of the grid fault (one M5 pair in four) was not
caught, and the fault now keeps one pair in six (run 031).

For the fast grade, the ten-cycle minimum of `rst_n` rests on the timing
argument of [doc/crossings.rst](doc/crossings.rst), since the bench has no
crossing delay. The sign-off takes no fault on `goals`, so no fault shows the
goal on the drop with the chip's share failing alone; the grid's fault is
sized to fail `ir` (run 025). The second release's setup at SS (+20.9 ps)
lies 0.9 ps above the grid's budget. Power recovery in the clock tree and
repair buffers (14.3 mW between them in run 020) was not tried, since the
goal leaves 0.58% of margin. The drop by layer in the floorplan document
comes from a walk along one branch of the mesh, which counts the M1 and M2
rails as M2 alone and overstates the sum. make redoes a step when the content
of its inputs changes (`tools/stamps.mk`), but it does not stamp the kit's
files. A different `FLOW_THREADS` redoes synthesis and every layout stage on
purpose, because their results repeat only at a fixed thread count, and a dry
run (`make -n`) writes nothing into `build/`.

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, the sign-off checks `lock`, `design`, `bench`,
`coverage` and `mutants`, the ECO's `lock`, `design` and `bench` on the
patched sources of release 1.1, the fast grade's, the compact
derivative's and release 1.2's `lock` and `design`, the tests of the verdict
reader, the spare coverage check and the path comparison on their bad inputs,
the flow through placement with the
floorplan check, the equivalence check of the synthesized netlist and the
early sign-off of the placed layout. Every other check of the ECO, coverage
and mutants of the patched sources among them, is left to `make signoff` for
time. `make test` runs the model's tests and the twelve bench runs
alone, and `make test LANES=24` the bench at 24 lanes. `make signoff` rebuilds
everything from synthesis to GDS and the hand-off views, runs the whole
sign-off and then the project's own checks (scan shift, four-state reset,
targets, hand-off checks) and writes the worst paths by group on the
sign-off's extraction; `SIGNOFF_FLAGS=--record` has the run write
`runs/signoff.csv` after a change that moves the main figures. `make handoff`
builds the hand-off views in `build/flow/handoff`, `make views` copies the
small ones into `views/`, and `make layout-picture` copies the final stage's
picture to `runs/layout.png`. After the base, `make signoff` runs `make eco
eco-handoff`, the ECO's whole sign-off and the project's checks on the ECO
database (`eco-netlist-checks`, `eco-targets`, `eco-paths`), and fails if
either sign-off fails. `make eco` builds release 1.1 in `build/eco`, `make
eco-handoff` its views in `build/eco/handoff` and `make eco-views` copies the
small ones into `views-1.1/`. After the ECO, `make signoff` runs `make
fast-gds fast-handoff`, the fast grade's whole sign-off and the project's
checks on the grade (`fast-flow-check`, `fast-netlist-checks`,
`fast-targets`, which times the worst paths on the grade's sign-off
extraction), and fails if any of the three sign-offs fails. `make fast`
builds the grade in `build/fast`, `make fast-handoff` its views and `make
fast-views` copies the small ones into `views-fast/`. After the grade, `make
signoff` runs `make compact-gds compact-handoff`, the compact derivative's
whole sign-off and the project's checks on it (`compact-flow-check`,
`compact-flow-check-test`, `compact-netlist-checks`, `compact-targets`), and
fails if any of the four sign-offs fails. `make compact` builds the
derivative in `build/compact`, `make compact-views` copies its small views
into `views-compact/`, and `make compact-crossings` writes its bay densities,
column crossings and metal over each column. After the derivative, `make
signoff` runs `make spare spare-handoff`, release 1.2's whole sign-off and
the project's checks on it (`spare-netlist-checks` with the spare-cell table,
`spare-targets`, `spare-paths` and `spare-paths-compare` against release
1.1's groups). It keeps each level's output beside its sign-off folder
(`build/signoff/NAME.out`) and ends with `flow/verdict.py`, which fails unless
every level's last line is SIGNOFF PASS, since SIGNOFF OPEN exits 0. `make
spare` builds release 1.2 in `build/spare` from release 1.1's database,
`make spare-views` copies its small views and the spare-cell table into
`views-1.2/`, and `make spare-picture` draws `runs/spare_layout.png`. Build
output goes to
`build/`, and make redoes a step only when the content of its inputs or
settings changes, so a kept `build/` serves a fresh checkout of the same
sources.

The project needs the installed `signoff` command, which is its sign-off, and
the tools that [tools/README.rst](tools/README.rst) lists with their versions
and the step that each runs. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator, model tests, generated bench cases |
| `tb/` | testbench, SRAM models, netlist benches |
| `constraints/` | the SDC of both modes, and the fast grade's, which reads it |
| `flow/` | layout scripts by stage, checks of the layout and targets |
| `tools/` | synthesis script and make includes that call the tools |
| `signoff/` | sign-off configurations of releases 1.0 and 1.1, of the fast grade and of the compact derivative, and the locked limits |
| `views/` | committed hand-off views of release 1.0: LEF, Liberty at SS and FF, SDC of both modes, pin order, scan chains |
| `views-1.1/` | the same views of release 1.1 |
| `views-fast/` | the same views of the fast grade |
| `views-compact/` | the same views of the compact derivative |
| `fast/` | the fast grade's design file |
| `compact/` | the compact derivative's design file and north pin table |
| `eco/` | release 1.1: the patch of RTL, model, bench and cases, the ECO script, its design file and picture script |
| `runs/` | table and records of the layout runs, sign-off excerpts |
| `doc/` | specification and reference documents |
