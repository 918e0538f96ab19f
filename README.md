# Ottrelite-MSHR

![Placed base revision in the frozen outline](runs/routed.png)

The base revision as placed in release 1.0 and, byte for byte, in release 1.1, drawn from its placed DEF by
`make placement-picture` ([runs/release_1_0.rst](runs/release_1_0.rst)): the four bank columns with their 64x256
line SRAMs at mid-height and the small context and chain SRAMs above and below them, the control strip and the
AXI4-Lite pins on the west edge, the mesh pins on the north edge, and the allocation, fill and replay pins on the
south edge. The final revision has the same outline, pins and SRAM places
([runs/release_1_1.rst](runs/release_1_1.rst) has its picture).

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

## Targets and results

The RTL of main carries four repairs made after release 1.1, each shown
failing at the ports by a directed case first: an ack-completed fill no longer
waits for a miss held in stage A2; a miss is refused for a forward of its line
that the replay port transfers between the miss's acceptance and its decision;
a miss accepted up to the edge at which its line's entry is released gets that
entry's Retry and never a new entry; and the AXI4-Lite port takes no transfer
at an edge at which the `clk` logic is in reset. The three revisions were laid
out again on it in the frozen outline ([runs/repairs_layout.rst](runs/repairs_layout.rst)).

Every sign-off figure below comes from the whole sign-offs of commit 04d4c1f
on a clean checkout with an empty build folder:
[runs/signoff_final_eco_run2.rst](runs/signoff_final_eco_run2.rst) for the
merge-on revision and [runs/signoff_final_run4.rst](runs/signoff_final_run4.rst)
for the final, and [runs/signoff_run5.rst](runs/signoff_run5.rst) for the base,
in that order in one checkout, which also compared the three layouts' pins and
SRAM places. Slow corner SS, 0.63 V, 100 C, with 5% OCV; hold
also at TT and FF. Sign-off times the SRAMs by their typical-only views, so
every path through an SRAM, and the SRAM power, is an estimate.

| target | limit | base revision (04d4c1f) | final revision (04d4c1f) | merge-on revision (04d4c1f) |
|---|---|---|---|---|
| core clock, setup slack at SS | 850 MHz, slack >= 0 | +74.2 ps (`func`), +3.24 ns (`shift`) | +86.8 ps (`func`), +3.28 ns (`shift`) | +86.8 ps (`func`), +3.28 ns (`shift`) |
| hold slack | >= 0 at every corner | +2.7 ps at FF, +14.4 ps at TT, +24.7 ps at SS | +2.8 ps at FF, +6.9 ps at TT, +13.6 ps at SS | +2.0 ps at FF, +7.3 ps at TT, +14.3 ps at SS |
| setup and hold uncertainty | 35 ps, 8 ps | as stated; sdc and clocks checks pass | as stated; sdc and clocks checks pass | as stated; sdc and clocks checks pass |
| port budgets (mesh, alloc, fill and replay, AXI4-Lite) | 470, 530, 590, 1,180 ps | as stated; constrained and exceptions pass | as stated; constrained and exceptions pass | as stated; constrained and exceptions pass |
| SLVT share | at most 32% | 4.11% | 5.72% | 5.72% |
| utilization, routed | 50% base, at most 56% final | 49.79% | 52.27% | 52.27% |
| die area, outline at freeze | at most 35,078 um2 | 35,078 um2 | 35,078 um2, frozen against the base | 35,078 um2, frozen against the final |
| pins and SRAM places | identical in every revision | reference | identical (frozen check) | identical (frozen check) |
| change from the final | metal only | -- | -- | 0 cells added, removed, resized or moved; 35 nets routed again |
| signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 |
| static drop per rail | 2% | 1.577% VDD, 1.605% VSS | 1.600% VDD, 1.706% VSS | 1.601% VDD, 1.708% VSS |
| DRC, LVS | no class beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes |
| fill latency of a completing beat | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles |
| ingress, egress throughput | 1 flit per cycle each way | 1.0, 1.0 | 1.0, 1.0 | 1.0, 1.0 |
| line fills | 1 every 2 cycles | 0.5 a cycle | 0.5 a cycle | 0.5 a cycle |
| merges per secondary miss, workload | none | no merge in this revision | 0.764 | none: the workload leaves `MERGE_ON` at 0 |
| bench on the netlists | every run passes | 24 of 24 gate-level runs | 24 of 24 gate-level runs | 24 of 24 gate-level runs |
| line and branch coverage | 90% | 99.67%, 99.27% | 99.70%, 99.34% | 99.70%, 99.34% |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| scan shift, every chain | every chain passes | 16 of 16, placed and routed netlists | 16 of 16, placed and routed netlists | 16 of 16, placed and routed netlists |
| four-state reset check | no control output unknown after reset | 12 of 12 known | 12 of 12 known | 13 of 13 known |
| power on the workload, TT | none | 81.24 mW | 82.05 mW | 82.09 mW |
| standard cells | about 48,000 placed (estimate) | 74,483 routed (`make cell-breakdown`) | 78,292 routed (`make cell-breakdown`) | 78,292 routed (`make cell-breakdown`) |

Scan shift, the four-state reset check and the cell counts ran in a working
tree at the same commit, whose routed DEFs are byte for byte those of the
sign-offs, on each revision's synthesized, placed and routed netlists (`make
scan-shift scan-shift-routed xprop xprop-final xprop-routed cell-breakdown`). The merge-on revision's
reset check also reads CONFIG after reset (0x103F0000, `MERGE_ON` 0). The
`clk` to `cfg_clk` paths are not arcs of the timing models; the integration
notes give how far the two clock edges may part at the pins for each revision
([doc/integration.rst](doc/integration.rst), Clocks).

## Status

**Main is not a release.** The merge-on revision, the one for tapeout, is
**signed off** on the repaired RTL:

    SIGNOFF PASS mshr-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final and the base of the same commit are signed off too, in the same
checkout, and their layouts are alike in pins and SRAM places
([runs/signoff_final_run4.rst](runs/signoff_final_run4.rst),
[runs/signoff_run5.rst](runs/signoff_run5.rst)):

    SIGNOFF PASS mshr-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mshr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

These are three whole sign-offs with `--record`, not a release: no `make
release` has run on this commit.

Main's RTL, constraints and layout scripts are those of commit 04d4c1f. Its
bench has one case more, `ordering/queued_forwards_back_to_back`: forwards
queued in one bank ahead of a chain leave the replay port at consecutive
edges, as the specification now states
([runs/replay_queue_case.rst](runs/replay_queue_case.rst)). CI runs it on
all three revisions; the sign-offs above ran the bench without it.

The merge-on revision comes out of reset with `MERGE_ON` at 0, and while every
CONFIG write leaves the bit at 0 its transfers are the base's, cycle for cycle:
the twelve base bench runs pass on its RTL (`make bench-base-cases`). Software
sets the bit once the L2 owner approves the merge's ready timing
([doc/integration.rst](doc/integration.rst)). The bit is a metal-only change on
the final's spare cells: 17 spares in 8 clusters, 35 nets routed again, and no
cell added, removed, resized or moved, which sign-off's frozen check confirms
against the final's routed DEF.

Release 1.1 (commit 1eb5d38, [runs/release_1_1.rst](runs/release_1_1.rst)) and
release 1.0 (commit 10c35f3, [runs/release_1_0.rst](runs/release_1_0.rst)) are
kept as they were recorded; their RTL has the four faults above. The spare-cell
final and the merge-on ECO were first signed off on release 1.1's RTL
([runs/signoff_final_run3.rst](runs/signoff_final_run3.rst),
[runs/signoff_final_eco_run1.rst](runs/signoff_final_eco_run1.rst)).

Open, with figures and causes in the records: hold at FF is +2.0 ps in the
merge-on revision and +2.8 ps in the final, on the input `alloc_ctx[8]` through
its port buffer, and +2.7 ps in the base, into a line SRAM's write data; the
hand-off views were rebuilt in the sign-off checkout, but their own timing
session was not read against sign-off this time; the bound on a waiting
ack-completed fill in the specification is derived from the RTL and no case
measures it; the SRAMs' timing and power are
typical-only estimates, and the drop counts about four times the
specification's power for the small SRAMs; the kit has no LVS deck, and the DRC
deck ran on 76 of the die's 378 windows; two mutants survive in every revision,
with written arguments (`doc/design_review.rst`); no case holds a miss in A2
while `MERGE_ON` changes, and merging-on power and gate-level runs with the bit
set were not run.

![Spare cells in use in the merge-on revision](runs/final_eco.png)

The merge-on revision's routed layout of commit 04d4c1f, drawn with `make
VARIANT=final_eco eco-picture`: the spare clusters in blue, the 17 spare cells
that the ECO uses in olive, and the wires of their nets alone.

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
DEF, the floorplan check, the check that the layout scripts and constraints use
only OpenROAD's commands and options, the scan-shift and four-state reset
simulations, the benches of the final and merge-on revisions on their patched
sources, every base bench run on the merge-on RTL, and the runs that show the
project's own checks failing on a damaged input.

Other targets:

| target | what it builds |
|---|---|
| `make` | every stage to GDS and the hand-off views in `build/base/flow/views`: GDS, LEF abstract, Liberty and SPEF for SS, TT and FF, the netlist, and the SDC of each mode |
| `make synth` | the synthesized netlist, `build/base/synth/mshr.v` |
| `make place` | the layout stages through detailed placement, with the placement picture and the floorplan check |
| `make equiv` | the equivalence proof of the last netlist against the RTL |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the three revisions: for each, every stage to GDS and the hand-off views, the project's own checks (utilization, SLVT share, cell breakdown) and the whole sign-off run; then the comparison of their pins and macros |
| `make release` | the same as `make signoff`, with the sign-off command's release bars (`--release`: every check, nothing open, the main figures within 2% of `runs/signoff.csv`) |
| `make compare-layouts` | the comparison of the pins and SRAM places of the final and merge-on revisions with the base's, on the routed layouts |
| `make crossing-margins` | how far the `clk` edge may trail and lead the `cfg_clk` edge at the pins, from the `clk` and `cfg_clk` crossings at SS, TT and FF, in `build/base/flow/reports/crossing_margins.txt` |
| `make revision-benches` | the benches of the final and merge-on revisions on their patched sources, and the base bench's runs on the merge-on RTL (`make bench-base-cases`) |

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
CI runs the benches of the final and merge-on revisions on their patched
sources as well (`make revision-benches`). CI cannot afford, for any revision,
the layout after placement, the views, the own checks on the routed netlist,
the whole sign-off run or the layout comparison. The whole sign-offs of
commit 04d4c1f took 34 to 37 minutes each, most of it in the audit of the
`func` mode ([runs/signoff_final_run4.rst](runs/signoff_final_run4.rst)), where
earlier runs took 80 to 86, so `make signoff` and `make release`, which run all
three, take about two hours.

### The merge-on revision

`make VARIANT=final_eco TARGET` builds the merge-on revision in
`build/final_eco`. Its sources are the final's with `eco/merge_on_rtl.patch` and
`eco/merge_on_bench.patch` applied after the merge patches. It adds CONFIG bit
7, `MERGE_ON`, which resets to 0 and turns the merge on
([doc/interface.rst](doc/interface.rst)). Its layout is one stage on the final's
routed database (`build/final/flow/final.odb`, which its build makes first) that
builds the new logic from the final's spare cells and routes the touched nets
again, so only metal and vias differ from the final. Its sign-off configuration
is `signoff/mshr_final_eco.toml`, with the same locked limits and a frozen table
that holds the base layers, ports, pins, pin order and outline to the final's
routed DEF. Its equivalence reference is the patched RTL synthesized afresh.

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
| `eco/` | the patches of the final and merge-on revisions to the base sources |
| `signoff/` | the sign-off configurations of the three revisions, the locked limits and the pending list |
| `tools/` | everything that names the team's tools: command lines, the synthesis script, the router's layout hooks, log excerpts |
| `doc/` | the specification (`plan.rst`, `interface.rst`), the review table and the integration notes |
| `runs/` | the table of layout runs and a record of each run that decided something |
