# Pontoise-SGM

Pontoise-SGM is the semi-global stereo and scene-flow matching engine of the
automotive stereo camera processor. `sgm_engine` takes census-coded left,
right and prior pixels from the west edge, one every six cycles of a
1.188 GHz clock, aggregates 64 disparities and 32 disparity changes along four
paths, checks them left against right and against the prior frame, and
returns a disparity and a change for each pixel on the east edge, 420 cycles
later. It is one flat ASAP7 macro with nine 256x256 SRAMs and one 256x64,
configured over AHB-Lite on a 400 MHz fabric clock.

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

The figures come from run 013 (`runs/013_closure_signoff.rst`): one `make
signoff` from a clean checkout of commit 903c630, which rebuilt the layout from
synthesis to GDS and the hand-off views, ran the whole sign-off, `signoff run
signoff/sgm_engine.toml`, to SIGNOFF PASS with `--record`, and then the
project's own checks. The bench figures are the sign-off's own.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 841.7 ps (1.188 GHz) at SS with OCV | setup slack +108.0 ps at SS | run 013, sign-off |
| hold | at SS and FF | +10.0 ps at FF, +28.8 ps at SS | run 013, sign-off |
| fabric clock and scan shift | 2.5 ns, 10 ns | met in both modes | run 013, sign-off |
| horizontal loop | reported with each routed run | +109.7 ps at SS (+30.8 ps in the flow, under the router's aim) | run 013, `make paths` on the sign-off's extraction |
| SRAM paths | at SS and FF, SRAM arcs derated by the kit's corner ratios | read capture +399.5 ps, inputs +217.0 ps at SS; hold +100.6 and +30.6 ps at FF (estimates) | run 013, `make paths` |
| throughput | at least 166 Mpixel/s | 198.0 Mpixel/s (6 cycles a pixel) | run 013, sign-off |
| latency | constant, at most 448 cycles | 420 cycles, spread 0 | run 013, sign-off bench |
| result cadence | no gap in the six-cycle grid over 40 rows | longest gap 6 cycles | run 013, sign-off bench |
| cells as placed | about 52,000 | 49,992 placed before the tree, 60,386 routed (taps aside) | run 013 |
| SLVT | at most 32% of cells | 14.8% | run 013, `make targets` |
| outline | about 2:1, 53% at start, fixed at RTL freeze | 357.48 x 180.90 um die (64,668 um², goal at most 64,700), 53.0% at floorplan, 57.3% routed | run 013, sign-off goals |
| port registers | within 30 ps of the mean arrival | 17.9 ps, clock skew 29.7 ps | run 013, sign-off |
| routing | signals to M7, supply on M8 and M9 | 0 opens, 0 router violations, 0 router markers | run 013, sign-off and flow |
| static IR drop | at most 3% per rail | 1.90% (estimate) | run 013, sign-off |
| power | on the sustained workload | 126.8 mW at TT (estimate: SRAM views are typical only) | run 013, sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 013, sign-off |
| coverage | 90% of lines and branches | 100% and 99.3% | run 013, sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95% | run 013, sign-off |
| project faults | each caught | 4 of 4 | run 013, sign-off |
| equivalence | final netlist equal to the RTL | pass | run 013, sign-off |
| hand-off views | equal to the ones built | 7 of 7 | run 013, sign-off `rebuilt` |
| scan shift, reset | every chain flushes, no unknown control output | pass, 17 chains, 14,196 flops | run 013, `make netlist-checks` |

## Status

The block is **signed off** at the frozen outline: run 013, one `make
signoff` from a clean checkout of commit 903c630 in 74 minutes, ended in
SIGNOFF PASS with all 30 applicable checks passed (the goals with the die
area, the four project faults and the rebuilt hand-off views among them;
frozen, antenna and levels not applicable, record written with `--record`),
and the scan shift, four-state reset, target and hand-off checks passed on
its final netlist. **Release 1.0** is commit 86a5afc, tagged `v1.0`: run 014
(`runs/014_release_signoff.rst`), one `make signoff` with `--release` from a
clean checkout of that commit in 71 minutes, ended in SIGNOFF PASS with all
31 applicable checks passed, record included, nothing open, the same layout
and figures as run 013, and the project's checks passed. The commits after
86a5afc add only the record of run 014 and documents.

Since run 011 the outline is held as the numbers frozen at 98fd45a; the SRAM
arcs are derated by the corner ratios that `flow/corner_ratios.py` measures
on the kit (late 1.56 at SS, early 0.677 at FF); the pins are placed from
`flow/pins.csv`; the hand-off builds standalone SDC files, a chain table and
a pin table, and commits the small views in `views/`; `make paths` records
the worst path of each group; four project faults are planted by the
sign-off; and the left-right test compares in seven bits, where it had
accepted disparities 63 and 0 as neighbours (the only RTL change since the
freeze, found by reasoning and shown by the new `left_right_ends` bench run).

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
constraints do not state.

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, the sign-off checks `lock`, `design`, `bench` and
`mutants`, the flow through placement with the floorplan check, the
equivalence check of the synthesized netlist and the early sign-off of the
placed layout. `make test` runs the model's tests and the twelve bench runs
alone, and `make test LANES=24` the bench at 24 lanes. `make signoff` rebuilds
everything from synthesis to GDS and the hand-off views, runs the whole
sign-off and then the project's own checks (scan shift, four-state reset,
targets, hand-off checks) and writes the worst paths by group on the
sign-off's extraction; `SIGNOFF_FLAGS=--record` has the run write
`runs/signoff.csv` after a change that moves the main figures. `make handoff`
builds the hand-off views in `build/flow/handoff`, `make views` copies the
small ones into `views/`, and `make layout-picture` copies the final stage's
picture to `runs/layout.png`. Build output goes to `build/`.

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
| `constraints/` | the SDC of both modes |
| `flow/` | layout scripts by stage, checks of the layout and targets |
| `tools/` | synthesis script and make includes that call the tools |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC of both modes, pin order, scan chains |
| `runs/` | table and records of the layout runs, sign-off excerpts |
| `doc/` | specification and reference documents |
