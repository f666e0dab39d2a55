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
function, register map and latency.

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

### Fast grade

The figures are those of the fast grade from run 020
(`runs/020_fast_signoff.rst`): the whole sign-off of the grade,
`signoff run signoff/sgm_engine_fast.toml --record`, on the working build of
commit d7e260e, which ended in SIGNOFF PASS with 30 checks, and the project's
checks on the same build. Run 022, the release run of commit df1aede from a
clean checkout, rebuilt the same final DEF and gave the same sign-off
figures. The limits are `signoff/sgm_engine_fast.limits.toml`,
those of release 1.1 with `clk` at 673.4 ps, at least 247 Mpixel/s and the SRAM
power for IR scaled to 7.5 and 1.25 mW.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 673.4 ps (1.485 GHz) at SS with OCV | setup slack +34.0 ps at SS (a `px_` input) | run 020, sign-off |
| hold | at SS and FF | +9.5 ps at FF | run 020, sign-off |
| horizontal loop | slack at SS on the sign-off's extraction, held by the target script | +78.0 ps (+7.3 ps in the flow, under the router's aim) | run 020, `make fast-targets` |
| other groups at SS | reported | `res_` +88.9 ps, into the SRAMs +129.7 ps, SRAM read +227.4 ps (estimate), AHB +832.3 / +732.4 ps | run 020, `make fast-paths` |
| throughput | at least 247 Mpixel/s | 247.5 Mpixel/s (6 cycles a pixel) | run 020, sign-off |
| latency | 420 cycles | 420 cycles (282.8 ns), spread 0, longest gap 6 cycles | run 020, sign-off bench at 673.4 ps |
| SLVT | at most 32% of cells | 16.9% | run 020, `make fast-targets` |
| port registers | within 30 ps of the mean arrival | 10.5 ps (sign-off), 8.0 ps (flow) | run 020 |
| outline, pins | release 1.0's | 357.48 x 180.90 um with the pin table of `flow/pins.csv`, 53.61% at floorplan (check at 54.5%), 58.5% routed | run 020, sign-off goals and `make fast-flow-check` |
| cells | about 52,000 as placed | 52,898 placed before the tree, 65,813 routed (taps aside) | run 019 |
| static IR drop | at most 3% per rail, SRAMs at 7.5 and 1.25 mW | 2.83% on `VDD` and 2.08% on `VSS` (estimates), which leaves the chip 0.17% | run 020, sign-off |
| power | on the sustained workload | 161.9 mW at TT (estimate) | run 020, sign-off |
| routing, DRC, LVS | as release 1.0 | global route 5 tracks over the reduced capacity on 4 gcell edges (free tracks left), 0 router markers, DRC and LVS pass | runs 019 and 020 |
| coverage, mutants, faults | as release 1.1, faults of the grade caught | pass, and faults 2 of 2 (the grade's period relaxed, caught by `sdc`, and a 1.0 RTL fault through the grade's copy, caught by `bench`) | run 020, sign-off |
| equivalence | final netlist equal to the RTL | `equiv` passes against the grade's synthesis at 673.4 ps, and `rtl` against the patched RTL with 80 of 45,116 compare points on random cycles | run 020, sign-off |
| hand-off views | equal to the ones built | 7 of 7 in `views-fast/` | run 020, sign-off `rebuilt` |
| scan shift, reset | every chain flushes, no unknown control output | pass, 17 chains, 14,196 flops | run 020, `make fast-netlist-checks` |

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

The **fast grade** of release 1.1 is **signed off** and released as commit
df1aede. Run 022 (`runs/022_clean_release_signoff.rst`), one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit in 2 h 31 min,
ended in SIGNOFF PASS with nothing open for release 1.0 (31 checks), for the
ECO of release 1.1 (32) and for the grade (31, record 21 of 21 and the
grade's two faults among them), and the project's checks passed on all
three. Releases 1.0 and 1.1 rebuilt to the same final DEFs as commit df11e79,
checksums in the run record. The grade is release 1.1's RTL and function laid
out again at 673.4 ps with no RTL patch of its own, since synthesis and repair
closed the paths that the budget expected to miss (run 018). Its flow differs
from release 1.0's in one setting, which keeps each cell's threshold voltage
in repair from the clock tree on (run 019). The commits after df1aede add
only records, documents and a comment in `tools/fast.mk`.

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

For the fast grade, the static IR drop of 2.83% on `VDD` meets the 3% limit
but leaves the chip's grid only 0.17% (run 020). A trial with the grade's M5
straps at half their pitch dropped 1.76% for 11.7 ps of setup (run 021) and
is the next change. The ten-cycle minimum of `rst_n` rests on the timing
argument of [doc/crossings.rst](doc/crossings.rst), since the bench has no
crossing delay. make now redoes a stage when its inputs' content changes
(`tools/stamps.mk`), but it does not stamp the content of
`tools/pnr_hooks.tcl`, the kit's files or `flow/image.tcl`. A different
`FLOW_THREADS` redoes the stages, and a dry run (`make -n`) writes stamps
into the build folder.

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, the sign-off checks `lock`, `design`, `bench`,
`coverage` and `mutants`, the ECO's `lock`, `design` and `bench` on the
patched sources of release 1.1, the fast grade's `lock` and `design`, the
flow through placement with the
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
fast-views` copies the small ones into `views-fast/`. Build output goes to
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
| `signoff/` | sign-off configurations of releases 1.0 and 1.1 and of the fast grade, and the locked limits |
| `views/` | committed hand-off views of release 1.0: LEF, Liberty at SS and FF, SDC of both modes, pin order, scan chains |
| `views-1.1/` | the same views of release 1.1 |
| `views-fast/` | the same views of the fast grade |
| `fast/` | the fast grade's design file |
| `eco/` | release 1.1: the patch of RTL, model, bench and cases, the ECO script, its design file and picture script |
| `runs/` | table and records of the layout runs, sign-off excerpts |
| `doc/` | specification and reference documents |
