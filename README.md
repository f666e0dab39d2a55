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
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from run 011 (`runs/011_clean_signoff.rst`), and run 012
repeated them exactly: one `make signoff` from a clean checkout of commit
f2ef2f3, which rebuilt the
layout from synthesis to GDS and the hand-off views, ran the whole sign-off,
`signoff run signoff/sgm_engine.toml`, to SIGNOFF PASS, and then the
project's own checks. The layout is that of run 010
(`runs/010_two_site_pairs_signoff.rst`); the flow repeats it exactly. The
bench figures are the sign-off's own.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 841.7 ps (1.188 GHz) at SS with OCV | setup slack +112.4 ps at SS | run 011, sign-off |
| hold | at SS and FF | +11.4 ps at FF, +28.8 ps at SS | run 011, sign-off |
| fabric clock and scan shift | 2.5 ns, 10 ns | met in both modes | run 011, sign-off |
| horizontal loop | reported with each routed run | +26.2 ps at SS (flow's figure, under the router's aim) | run 011 |
| throughput | at least 166 Mpixel/s | 198.0 Mpixel/s (6 cycles a pixel) | run 011, sign-off |
| latency | constant, at most 448 cycles | 420 cycles, spread 0 | run 011, sign-off bench |
| result cadence | no gap in the six-cycle grid over 40 rows | longest gap 6 cycles | run 011, sign-off bench |
| cells as placed | about 52,000 | 49,507 placed before the tree, 59,087 routed (taps aside) | run 011 |
| SLVT | at most 32% of cells | 11.8% | run 011, `make targets` |
| outline | about 2:1, 53% at start | 357.48 x 180.90 um die, 53% at floorplan, 57.1% routed | run 011 |
| port registers | within 30 ps of the mean arrival | 7.6 ps, clock skew 28.0 ps | run 011, sign-off |
| routing | signals to M7, supply on M8 and M9 | 0 opens, 0 router violations, 0 router markers | run 011, sign-off and flow |
| static IR drop | at most 3% per rail | 1.87% | run 011, sign-off |
| power | on the sustained workload | 126.2 mW at TT (estimate: SRAM views are typical only) | run 011, sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 011, sign-off |
| coverage | 90% of lines and branches | 100% and 99.3% | run 011, sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95% | run 011, sign-off |
| equivalence | final netlist equal to the RTL | pass | run 011, sign-off |
| scan shift, reset | every chain flushes, no unknown control output | pass, 17 chains, 14,196 flops | run 011, `make netlist-checks` |

## Status

The block is **signed off**: run 012 (`runs/012_clean_signoff_confirmed.rst`),
one plain `make signoff` from a clean checkout of commit 9eedd80 in 52
minutes, ended in SIGNOFF PASS with all 29 applicable checks passed, record
included (frozen, rebuilt, antenna, levels and faults not applicable), and
the scan shift, four-state reset and target checks passed on its final
netlist. Its figures equal run 011's, the run at f2ef2f3 that wrote
`runs/signoff.csv` with `--record`. The commits after 9eedd80 add only the
record of run 012 and this paragraph. Run 009 had signed off the layout before it (commit
5262646) with every check, record included. RTL freeze is declared at commit
98fd45a (the RTL has not changed since), with the outline of
[doc/floorplan.rst](doc/floorplan.rst).

Since run 009 the back-to-back SRAM columns stand two sites apart, which took
the last two router markers away; slew is repaired with the test controls
free of their case analysis, since sign-off checks the `scan_en` tree that
the functional mode holds constant; an ECO stage repairs the routed database
when anything misses (nothing did in run 011); the router's own commands sit
behind `tools/pnr_hooks.tcl`; and the bench fails on a read of a minima word
never written, which caught two more control mutants.

Open weaknesses, none of which the sign-off fails: the rtl check rests on
20,000 random cycles for 80 of 45,116 compare points; one control mutant
survives, the reset of `disp_announce`, which the eight-cycle minimum reset
hides (reasoning in [doc/verification.rst](doc/verification.rst)); SRAM
timing and power come from typical views only, and the sign-off adds the
specified macro power on top of the SRAM Liberty power, so power and IR drop
are estimates; the locked `cells` limit is 104,000 where the requirements say
about 52,000 as placed; the kit's DRC deck samples 137 of the die's 684
windows; the bench cannot place a result due at edges R0+1 to R0+4; the
hresetn race rests on the timing argument of
[doc/crossings.rst](doc/crossings.rst); Verilator mis-simulates the routed
netlist with the kit's cell models, so the netlist checks run in the
four-state simulator; the flow's timing runs one extraction for both
corners.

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
targets); `SIGNOFF_FLAGS=--record` has the run write `runs/signoff.csv`
after a change that moves the main figures. `make layout-picture` copies the
final stage's picture to `runs/layout.png`. Build output goes to `build/`.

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
| `runs/` | table and records of the layout runs, sign-off excerpts |
| `doc/` | specification and reference documents |
