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

Every figure below comes from the release 1.1 run of commit 1eb5d38
([runs/release_1_1.rst](runs/release_1_1.rst)): one `make release` on a clean
checkout, which built both revisions, ran the project's own checks and both
release sign-offs, and compared the two layouts. The base's routed DEF there is
byte for byte that of release 1.0, and its GDS too apart from the date stamps,
so its figures are release 1.0's. The final's layout is new in 1.1 and is byte
for byte that of its second whole sign-off
([runs/signoff_final_run2.rst](runs/signoff_final_run2.rst)). Slow corner SS,
0.63 V, 100 C, with 5% OCV; hold also at TT and FF. Sign-off times the SRAMs by
their typical-only views, so every path through an SRAM, and the SRAM power, is
an estimate.

| target | limit | base revision, release 1.1 run (1eb5d38) | final revision, release 1.1 run (1eb5d38) |
|---|---|---|---|
| core clock, setup slack at SS | 850 MHz, slack >= 0 | +92.4 ps (`func`), +5.97 ns (`shift`) | +91.6 ps (`func`), +5.85 ns (`shift`) |
| hold slack | >= 0 at every corner | +5.5 ps at FF, +13.5 ps at TT, +21.9 ps at SS | +3.0 ps at FF, +10.9 ps at TT, +18.8 ps at SS |
| hold slack, timing models | as sign-off, within a few ps | +1.7 ps at FF (session), see below | +2.95 ps at FF on `mesh_in_flit[9]` (sign-off +3.00) |
| setup and hold uncertainty | 35 ps, 8 ps | as stated; sdc and clocks checks pass | as stated; sdc and clocks checks pass |
| port budgets (mesh, alloc, fill and replay, AXI4-Lite) | 470, 530, 590, 1,180 ps | as stated; constrained and exceptions pass | as stated; constrained and exceptions pass |
| SLVT share | at most 32% | 3.39% | 4.11% |
| utilization, routed | 50% base, at most 56% final | 49.12% | 51.31% |
| die area, outline at freeze | at most 35,078 um2 | 35,078 um2 | 35,078 um2, frozen against the base |
| pins and SRAM places | identical in both revisions | reference | identical (`make compare-layouts`) |
| signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 | signals on M2 to M7 |
| static drop per rail | 2% | 1.589% VDD, 1.603% VSS | 1.585% VDD, 1.641% VSS |
| DRC, LVS | no class beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes |
| fill latency of a completing beat | at most 6 cycles | 5 cycles | 5 cycles |
| ingress, egress throughput | 1 flit per cycle each way | 1.0, 1.0 | 1.0, 1.0 |
| line fills | 1 every 2 cycles | 0.5 a cycle | 0.5 a cycle |
| merges per secondary miss, workload | none | no merge in this revision | 0.744 |
| bench on the netlists | every run passes | 24 of 24 gate-level runs | 24 of 24 gate-level runs |
| line and branch coverage | 90% | 99.66%, 99.24% | 99.69%, 99.32% |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| scan shift, every chain | every chain passes | 16 of 16, placed and routed netlists | 16 of 16, placed and routed netlists |
| four-state reset check | no control output unknown after reset | 12 of 12 known | 12 of 12 known |
| power on the workload, TT | none | 80.9 mW | 81.4 mW |
| standard cells | about 48,000 placed (estimate) | 72,583 routed (`make cell-breakdown`) | 75,142 routed (`make cell-breakdown`) |

The design is one flat level, so there is no flat timing across a hierarchy to
add to these figures. The base's timing models were written again in 1.1 from
its unchanged layout with the extraction that sign-off runs; their session
reads the `clk` to `cfg_clk` crossings with ideal edges
([runs/handoff.rst](runs/handoff.rst)).

## Status

**Release 1.1 is commit 1eb5d38.** Both revisions are **signed off** there in
the frozen outline: one `make release` on a clean checkout of that commit,
beside the locked limits and with an empty build folder, ended with

    SIGNOFF PASS mshr-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mshr-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

both as `signoff run --release`, with the project's own checks and the pin and
macro comparison passing in the same call
([runs/release_1_1.rst](runs/release_1_1.rst)). The record check found every
main figure equal to [runs/signoff.csv](runs/signoff.csv), and
[signoff/pending](signoff/pending) is empty. Release 1.0 (commit 10c35f3,
[runs/release_1_0.rst](runs/release_1_0.rst)) is kept as it was recorded.

Release 1.1 changes the final revision only. It corrects three faults of the
merge that a review of release 1.0 found, each first shown failing by a
directed case on release 1.0's final RTL ([runs/merge_review.rst](runs/merge_review.rst)):
merged records could wait without bound for their context read, a duplicate
miss on the edge right after the miss that allocates its line got a Retry,
and a miss refused with the retry queue full could still merge later. The
specification now lists the merged record as a third outcome, states the
merged records' replay bound and the merge behind a queued forward, and the
reference model is exact outside windows derived from the pipeline
([runs/final_bench.rst](runs/final_bench.rst)). The final's synthesis and
repair no longer use the three-input-term cells that synthesis filled with a
repeated pin ([runs/twin_inputs.rst](runs/twin_inputs.rst)), which lifted its
setup slack at SS from +67.8 to +91.6 ps. Its hold slack at FF is +3.0 ps,
1.9 ps below release 1.0's, on an input port
([runs/signoff_final_run2.rst](runs/signoff_final_run2.rst)). The layout
scripts keep to OpenROAD's commands, with the router's own forms in `tools/`,
and the finish stage names every output
([runs/portable_flow.rst](runs/portable_flow.rst)). The base's RTL, bench and
layout are those of release 1.0. `doc/design_review.rst` lists each finding
with its case, fix and cover.

Open, with figures and causes in the release records: the SRAMs' timing and
power are typical-only estimates, and the drop counts about four times the
specification's power for the small SRAMs; the kit has no LVS deck, and the DRC
deck ran on 76 of the die's 378 windows; two mutants survive in the final
revision and three in the base, with written arguments; the refusal at the
re-check by the record margin has no case, and the replay bound's terms for
other sources are not measured; the pipeline model cannot show the starved
context read at its size; the base keeps about 16,000 gates with two inputs on
one net, because its layout stays as released, and the final keeps 1,050
(269 within one term) in cells that stay in use.

### Since release 1.1

Main holds the content of release 1.2, which is not yet made, so the table
above stays release 1.1's. Release 1.2 lets the final revision go to tapeout
before the L2 owner approves the merge's ready timing. The final is laid out
again with 684 spare cells in 57 clusters ([runs/final_spares.rst](runs/final_spares.rst)),
and its third whole sign-off passed with `--record`
([runs/signoff_final_run3.rst](runs/signoff_final_run3.rst)):

    SIGNOFF PASS mshr-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

at +100.9 ps of setup at SS and +6.9 ps of hold at FF, against release 1.1's
+91.6 and +3.0, and 51.68% utilization. The merge-on revision (`final_eco`)
then adds CONFIG bit 7, `MERGE_ON`, as a metal-only ECO on those spares: 17
spare cells in 8 clusters, 34 nets routed again, and no cell added, removed,
resized or moved ([runs/final_eco_layout.rst](runs/final_eco_layout.rst)).
Its first whole sign-off passed with `--record`
([runs/signoff_final_eco_run1.rst](runs/signoff_final_eco_run1.rst)):

    SIGNOFF PASS mshr-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen check's base layers unchanged, the final's worst setup and
hold paths, and both new short paths above +20 ps of hold at FF.

The merge-on revision is the one for tapeout. It comes out of reset with
`MERGE_ON` at 0, and while every CONFIG write leaves the bit at 0 its
transfers are the base's, cycle for cycle: the twelve base bench runs pass on
its RTL ([runs/final_eco_bench.rst](runs/final_eco_bench.rst)). Software sets
the bit once the ready timing is approved
([doc/integration.rst](doc/integration.rst)). The base's routed DEF is still
release 1.0's byte for byte, and its GDS too but for the date stamps, in a
layout run of commit bcce525.

![Spare cells in use in the merge-on revision](runs/final_eco.png)

The merge-on revision's routed layout, drawn with `make VARIANT=final_eco
eco-picture`: the spare clusters in blue, the 17 spare cells that the ECO uses
in olive, and the wires of their nets alone.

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
the whole sign-off run or the layout comparison. The whole sign-offs of the
final and merge-on revisions took 80 and 86 minutes
([runs/signoff_final_eco_run1.rst](runs/signoff_final_eco_run1.rst)), so
`make signoff` and `make release`, which run all three, take four to five
hours.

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
