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

Figures come from the bench on commit 421e049 (`make ci`), and from layout
run 006 (`runs/006_ungated_sram_clocks.rst`), made on the tree of commit
5a5eb09 with the clock tree, routing and finish scripts of commit 6f80806.
Run 006 was signed off with `signoff run --only timing,layout` and then the
decks; the whole `make signoff` has not been run in one piece yet.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compute clock | 841.7 ps (1.188 GHz) at SS with OCV | setup slack +93.1 ps at SS | run 006, sign-off |
| hold | at SS and FF | +10.7 ps at FF | run 006, sign-off |
| fabric clock | 2.5 ns | met in the same run | run 006, sign-off |
| horizontal loop | reported with each routed run | +32.2 ps at SS (flow's figure) | run 006 |
| throughput | at least 166 Mpixel/s | 198 Mpixel/s (6 cycles a pixel) | bench, workload |
| latency | constant, at most 448 cycles | 420 cycles, spread 0 | bench, workload |
| result cadence | no gap in the six-cycle grid over 40 rows | longest gap 6 cycles | bench, workload |
| cells as placed | about 52,000 | 49,814 placed, 59,962 routed (taps aside) | CI placement, run 006 |
| SLVT | at most 32% of cells | 14.2% | run 006 |
| outline | about 2:1, 53% at start | 357.48 x 180.90 um die, 53% at floorplan, 57.2% routed | floorplan, run 006 |
| clock skew, port registers | port registers within 30 ps of the mean | skew 29.5 ps, port skew 19.4 ps | run 006, sign-off |
| routing | signals to M7, supply on M8 and M9 | routed, 0 opens, 0 router violations | run 006, sign-off |
| static IR drop | at most 3% per rail | 3.49% VDD, 3.38% VSS (miss) | run 006, sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 006, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | `make ci`, sign-off |
| coverage | 90% of lines and branches | pass | sign-off, coverage |
| equivalence | netlist equal to the RTL | synthesized netlist proved equal | `make ci` |

## Status

The design is **not signed off**. CI passes: lock, design, bench, coverage and
mutants, the flow through placement with its floorplan check, equivalence of
the synthesized netlist, and the early sign-off of the placed layout.

Closed: the specification and review table, the reference model, the RTL at
full size (16 lanes, 24 supported), the bench with its eleven runs, the
constraints of both modes, the floorplan, scan, clock tree, routing and GDS,
and timing at SS and FF on the routed layout.

Open, each listed in `signoff/pending` with its figure:

- static IR drop over 3% in run 006; the M5 strap pitch was halved for it,
  and run 007 is to show the effect;
- taps inside the stack-gap blockages and 15 scan-enable pins 0.7 ps over the
  slew limit in run 006, both mended in the scripts since;
- the whole `make signoff` in one piece, with gate simulation, equivalence of
  the final netlist, structure and crossings, which have not been run on a
  routed layout;
- `runs/signoff.csv`, which needs a whole run with `--record`.

RTL freeze is declared at commit 98fd45a (the RTL has not changed since), with
the outline of [doc/floorplan.rst](doc/floorplan.rst).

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table and records of the layout runs, sign-off excerpts |
| `doc/` | specification and reference documents |
