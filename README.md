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

The figures come from run 009 (`runs/009_clean_signoff.rst`): one
`make signoff` from a clean checkout of commit 5262646, which rebuilt the
layout of run 007 (`runs/007_whole_signoff.rst`) and ran the whole sign-off,
`signoff run signoff/sgm_engine.toml`, to SIGNOFF PASS, then the project's
own checks. The bench figures are the sign-off's own.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 841.7 ps (1.188 GHz) at SS with OCV | setup slack +114.7 ps at SS | run 009, sign-off |
| hold | at SS and FF | +11.5 ps at FF, +30.1 ps at SS | run 009, sign-off |
| fabric clock and scan shift | 2.5 ns, 10 ns | met in both modes | run 009, sign-off |
| horizontal loop | reported with each routed run | +38.9 ps at SS (flow's figure) | run 009 |
| throughput | at least 166 Mpixel/s | 198.0 Mpixel/s (6 cycles a pixel) | run 009, sign-off |
| latency | constant, at most 448 cycles | 420 cycles, spread 0 | run 009, sign-off bench |
| result cadence | no gap in the six-cycle grid over 40 rows | longest gap 6 cycles | run 009, sign-off bench |
| cells as placed | about 52,000 | 49,814 placed before the tree, 59,983 routed (taps aside) | CI placement, run 009 |
| SLVT | at most 32% of cells | 12.2% | run 009, `make targets` |
| outline | about 2:1, 53% at start | 357.48 x 180.90 um die, 53% at floorplan, 57.2% routed | run 009 |
| port registers | within 30 ps of the mean arrival | 16.5 ps, clock skew 31.5 ps | run 009, sign-off |
| routing | signals to M7, supply on M8 and M9 | 0 opens, 0 router violations | run 009, sign-off |
| static IR drop | at most 3% per rail | 2.07% | run 009, sign-off |
| power | on the sustained workload | 126.5 mW at TT (estimate: SRAM views are typical only) | run 009, sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 009, sign-off |
| coverage | 90% of lines and branches | 100% and 99.3% | run 009, sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100% and 85% | run 009, sign-off |
| equivalence | final netlist equal to the RTL | pass | run 009, sign-off |
| scan shift, reset | every chain flushes, no unknown control output | pass, 17 chains, 14,196 flops | run 009, `make netlist-checks` |

## Status

The layout of commit 5262646 is **signed off**: run 009, one `make signoff`
from a clean checkout in 50 minutes, ended in SIGNOFF PASS (29 checks passed;
frozen, rebuilt, antenna, levels and faults not applicable), and the scan
shift, four-state reset and target checks passed on its final netlist. RTL
freeze is declared at commit 98fd45a (the RTL has not changed since), with
the outline of [doc/floorplan.rst](doc/floorplan.rst).

The commits after 5262646 change the layout flow: the router's own commands
sit behind procedures of `tools/pnr_hooks.tcl`, the back-to-back SRAM columns
stand two sites apart (the two M4 markers of run 009, which the sign-off does
not count, go), and an ECO stage repairs the routed database. Their layout
has not yet been through a whole sign-off, so the figures above stay those
of run 009 until it has.

Open weaknesses, none of which the sign-off fails: the rtl check rests on
20,000 random cycles for 80 of 45,116 compare points; one control mutant
survives, the reset of `disp_announce`, which the eight-cycle minimum reset
hides (reasoning in [doc/verification.rst](doc/verification.rst); run 009
still had three, and the bench's minima store check since caught the other
two in a mutants-only run); SRAM
timing and power come from typical views only, and the sign-off adds the
specified macro power on top of the SRAM Liberty power, so power and IR drop
are estimates; the locked `cells` limit is 104,000 where the requirements say
about 52,000 as placed; the kit's DRC deck samples 137 of the die's 684
windows; the bench cannot place a result due at edges R0+1 to R0+4; the
hresetn race rests on the timing argument of
[doc/crossings.rst](doc/crossings.rst); Verilator mis-simulates the routed
netlist with the kit's cell models, so the netlist checks run in the
four-state simulator.

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, the sign-off checks `lock`, `design`, `bench` and
`mutants`, the flow through placement with the floorplan check, the
equivalence check of the synthesized netlist and the early sign-off of the
placed layout. `make test` runs the model's tests and the eleven bench runs
alone, and `make test LANES=24` the bench at 24 lanes. `make signoff` rebuilds
everything from synthesis to GDS and the hand-off views, runs the whole
sign-off and then the project's own checks (scan shift, four-state reset,
targets). Build output goes to `build/`.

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
