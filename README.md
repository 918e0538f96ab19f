# Ottrelite-MSHR

Ottrelite-MSHR is the requester-side miss buffer of one L2 port of a
forwarding-directory cache. It sits between a mesh router and a two-core L2
cluster. It takes L2 misses, sends one GetS or GetM per miss to the line's
home directory, and collects the data, the invalidation acks and any forwards
that arrive for the line, in any order. When a line is complete it fills the
L2 within a fixed latency and then replays the forwards that it chained for
the line, in arrival order.

The block is one flat level, `mshr`, in ASAP7 at 850 MHz: four
address-interleaved banks of 16 entries, each with a 64x256 line SRAM, a
32x46 context SRAM and two 64x28 chain SRAMs, behind mesh ingress and egress
on the north edge, allocation, fill and replay on the south edge, and an
AXI4-Lite control port on the west edge.

![Routed base revision in the outline for RTL freeze](runs/routed.png)

The base of the fourth whole sign-off run ([runs/signoff_run4.rst](runs/signoff_run4.rst)), drawn from its
placed DEF by `make placement-picture`: the four bank columns with their line SRAMs at mid-height, the
control strip and west pins on the left, the mesh pins on the top edge and the allocation, fill and replay
pins on the bottom edge. The final revision has the same outline, pins and SRAM places.

## Targets and results

The base revision's figures come from the fourth whole sign-off run, of commit
be66541 in the outline set at RTL freeze ([runs/signoff_run4.rst](runs/signoff_run4.rst)),
from the bench runs of the sign-off command, and from the project's own checks
that `make signoff` runs ([runs/runs.rst](runs/runs.rst)). Slow corner SS,
0.63 V, 100 C, with 5% OCV; hold also at FF. Sign-off times the SRAMs by their
typical-only views, so every path through an SRAM, and the SRAM power, is an
estimate. The final revision has not had a whole sign-off run.

| target | limit | base revision | final revision | source |
|---|---|---|---|---|
| core clock, setup slack at SS | 850 MHz, slack >= 0 | +92 ps (`func`), +5.97 ns (`shift`) | not signed off | fourth whole sign-off |
| hold slack | >= 0 at every corner | +5.5 ps at FF, +21.9 ps at SS; timing models +1.6 ps at FF | not signed off | fourth whole sign-off, `make views` |
| setup and hold uncertainty | 35 ps, 8 ps | as stated; sdc and clocks checks pass | as stated | fourth whole sign-off |
| port budgets (mesh, alloc, fill and replay, AXI4-Lite) | 470, 530, 590, 1,180 ps | as stated; constrained and exceptions checks pass | as stated | fourth whole sign-off |
| SLVT share | at most 32% | 3.39% | not measured | fourth whole sign-off, `scripts/vt_share` |
| utilization | 50% base, at most 56% final | 49.12% | not measured | fourth whole sign-off, `scripts/utilization` |
| die area, outline at freeze | at most 35,078 um2 | 35,078 um2 | same outline | fourth whole sign-off |
| signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7; routing check passes | not measured | fourth whole sign-off |
| static drop per rail | 2% | 1.589% VDD, 1.603% VSS | not measured | fourth whole sign-off |
| DRC, LVS | no class beyond a stock block's | 0 violations; LVS passes | not measured | fourth whole sign-off |
| fill latency of a completing beat | at most 6 cycles | 5 cycles | not measured | bench, every run that fills by data |
| ingress, egress throughput | 1 flit per cycle each way | 1.0, 1.0 | not measured | bench run `test=workload` |
| line fills | 1 every 2 cycles | 0.5 a cycle | not measured | bench run `test=workload` |
| bench on the netlists | every run passes | 24 of 24 gate-level runs pass | not measured | fourth whole sign-off |
| line and branch coverage | 90% | 99.66%, 99.24% | not measured | fourth whole sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | not measured | fourth whole sign-off |
| scan shift, every chain | every chain passes | 16 of 16 chains, placed and routed netlists | not measured | `make signoff` |
| four-state reset check | no control output unknown after reset | 12 of 12 known, synthesized, placed and routed netlists | not measured | `make signoff` |
| placed cells | about 48,000 (estimate) | 66,415 placed, 72,583 routed | 69,691 placed (trial) | `make cell-breakdown`, [doc/plan.rst](doc/plan.rst) |

The design is one flat level, so there is no flat timing across a hierarchy to
add to these figures.

## Status

The base revision is **signed off**: the fourth whole sign-off run gave
`SIGNOFF PASS mshr-base` at commit be66541, with the lock compared and the die
area goal met, and the project's own checks passed in the same `make signoff`.
[signoff/pending](signoff/pending) is empty. The outline for RTL freeze is a
261.9 x 130.68 um core in a 264.06 x 132.84 um die (35,078 um2). Later commits
change no input of the base's layout or bench except the clock tree script,
whose change leaves the base's clock tree database byte for byte as it was.

The final revision, with its secondary-miss merge, is specified in
[doc/interface.rst](doc/interface.rst). Its RTL is the patch in `eco/`, and
make lays it out as an ECO on the base's floorplan and grid. Its bench, a
patch in `eco/` too, passes all twelve runs on the patched sources
([runs/final_bench.rst](runs/final_bench.rst)). It is **not signed off** and
not handed over: its layout closure and whole sign-off are still open.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. You also need the
team's synthesis, layout, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) lists with their versions and the step
each one runs, and the open tools OpenROAD, KLayout, Verilator, Python 3 and
GNU make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
flow through placement (synthesis, floorplan, power grid, scan swap and
stitch, global placement, repair, detailed placement), the equivalence proof
of the placed netlist against the RTL, the early sign-off run on the placed
DEF, the floorplan check, the scan-shift and four-state reset simulations, the
final revision's bench on its patched sources, and the runs that show the
project's own checks failing on a damaged input.

Other targets:

| target | what it builds |
|---|---|
| `make` | every stage to GDS and the hand-off views in `build/base/flow/views`: GDS, LEF abstract, Liberty and SPEF for SS, TT and FF, the netlist, and the SDC of each mode |
| `make synth` | the synthesized netlist, `build/base/synth/mshr.v` |
| `make place` | the layout stages through detailed placement, with the placement picture and the floorplan check |
| `make equiv` | the equivalence proof of the last netlist against the RTL |
| `make model` | the protocol models (outside CI) |
| `make signoff` | both revisions: for each, every stage to GDS and the hand-off views, the project's own checks (floorplan, utilization, SLVT share, scan shift and four-state reset on the routed netlist) and the whole sign-off run; then the comparison of their pins and macros |
| `make compare-layouts` | the comparison of the pins and macros of the two routed revisions |

Build results go to `build/`, which is never committed. Every stage is redone
when the content of one of its inputs changes.

### The final revision

Every target above builds the base revision by default. `make VARIANT=final
TARGET` builds the final one in `build/final`. Make copies `rtl/`, `tb/`,
`model/`, `tests/`, `design.json` and any other folder that a patch names into
`build/final/src`, and applies the patches of `eco/` there in name order with
`patch -p1`. A patch that does not apply stops the build. Lint, synthesis,
equivalence, the layout, the views, the scan and reset simulations and the
bench then read the copy, and the copy is made again when a patch or a base
source changes. The base's RTL, bench and scripts are never changed by it.

The final's layout starts from the base's power grid database
(`build/base/flow/2_power_grid.odb`), whose die, rows, tracks, pins, SRAM
places, taps and straps it takes unchanged, and runs the base's stage scripts
and settings from the scan swap on. Its own sign-off configuration is
`signoff/mshr_final.toml`, with the same locked limits, a frozen table that
holds ports, pins, pin order and outline to the base's placed DEF, and a
utilization goal of 56%. The floorplan and utilization checks also apply that
limit to it, which is the only setting that differs between the revisions.
CI runs the final's bench on its patched sources as well (`make
signoff-final-bench`).

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `mshr_pkg` sets `ENTRIES` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model and the protocol models |
| `tests/` | the project's own test inputs, the scan-shift and four-state harnesses |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the layout stages |
| `scripts/` | the floorplan check and small helpers |
| `eco/` | the final revision's patches to the base sources |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `tools/` | everything that names the team's tools: command lines, the synthesis script, log excerpts |
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table and the integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
