Release 1.1
===========

Release 1.1 of the block is commit 1eb5d38. It was made as release 1.0 was,
by one call, ``make release``, on a clean checkout of that commit beside the
locked limits, with an empty build folder. The call built both revisions from
their committed sources through synthesis, equivalence, the layout stages, the
GDS merge and the hand-off views, ran the project's own checks on each, ran
both release sign-offs (``signoff run --release``), and compared the two
revisions' pins and macros. It took 2 hours 20 minutes (base 62 minutes, final
77 minutes)::

    SIGNOFF PASS mshr-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == signoff-base: passed in 3712 s
    SIGNOFF PASS mshr-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == signoff-final: passed in 4632 s
    == compare-layouts: passed in 37 s
    == compare-layouts-fails: passed in 12 s
    checks: 4 passed, 0 failed

Both ``report.json`` files say ``"release": true`` with no check left out, and
``signoff/pending`` is empty. The record check passed 20 of 20 figures of the
base and 21 of 21 of the final against ``runs/signoff.csv``, whose final rows
the second whole sign-off of the final revision wrote
(``signoff_final_run2.rst``). The final's routed DEF in this build is byte for
byte that run's, so every figure equals the recorded one.

Release 1.1 changes the final revision only: the corrected merge RTL of the
merge review (``merge_review.rst``), the final's synthesis and repair without
the three-input-term cells that synthesis filled with a repeated pin
(``twin_inputs.rst``), layout scripts that keep to OpenROAD's commands and a
finish stage that names every output (``portable_flow.rst``), and timing
models written with the extraction that sign-off runs (``handoff.rst``).

The base revision
-----------------

The base's RTL, bench and layout inputs are those of release 1.0. Its routed
DEF in this build is byte for byte release 1.0's, and its merged GDS differs
only in the date stamps of its library and structure records:

==========================  ====================  ====================
file                        release 1.0           release 1.1
==========================  ====================  ====================
``final.def``, sha256       2e101f10b17b...       2e101f10b17b...
                            6096991               6096991
``final.gds``, digest with  beec6a2c6bce3e57...   beec6a2c6bce3e57...
dates zeroed
==========================  ====================  ====================

The digest is ``scripts/gds_digest``, which zeroes the dates of the BGNLIB and
BGNSTR records before hashing (14,569,762 records). Every figure of the base's
sign-off equals release 1.0's.

Figures
-------

=================================  ========================  ==============================
figure                             base (mshr-base)          final (mshr-final)
=================================  ========================  ==============================
setup slack ``func``, SS/TT/FF     +92.4 / +240.6 / +293.2   +91.6 / +209.6 / +266.1 ps
                                   ps                        (1.0: +67.8 / +212.2 / +269.8)
setup slack ``shift``, SS          +5.97 ns                  +5.85 ns
hold slack, SS/TT/FF               +21.9 / +13.5 / +5.5 ps   +18.8 / +10.9 / +3.0 ps
                                                             (1.0: +15.2 / +12.4 / +4.9)
hold, model sessions, SS/TT/FF     +8.1 / +6.0 / +1.7 ps     +18.1 / +8.2 / +2.3 ps
static drop, VDD / VSS             1.589% / 1.603%           1.585% / 1.641%
utilization, routed                49.12% (at most 50)       51.31% (at most 56)
SLVT share                         3.39%                     4.11%
routed standard cells              72,583                    75,142
power on the workload, TT          80.88 mW                  81.37 mW
bench: flits a cycle in / out      1.0 / 1.0                 1.0 / 1.0
bench: fills a cycle, latency      0.5, 5 cycles             0.5, 5 cycles
bench: merges a secondary miss     --                        0.744 (1.0: 0.11)
gate-level runs                    24 of 24                  24 of 24
line / branch coverage             99.66% / 99.24%           99.69% / 99.32%
mutants, all / control             29 of 30 / 18 of 20       29 of 30 / 19 of 20
scan shift, placed and routed      16 of 16 chains           16 of 16 chains
four-state reset check             12 of 12 known, on the    12 of 12 known, on the
                                   three netlists            three netlists
=================================  ========================  ==============================

The model sessions' row is what ``make views`` printed, one corner a session,
with ideal edges at the pins. Timed outside the block under the constraints'
driver, the final's FF model reads its worst port, ``mesh_in_flit[9]``, at
+2.95 ps against sign-off's +3.00 ps (``handoff.rst``).

The final's hold slack at FF is 1.9 ps below release 1.0's. Its worst hold
path is an input port, ``mesh_in_flit[9]`` into the ingress payload register,
as release 1.0's was (``alloc_addr[1]``). A new clock tree moves the hold of
the input ports by a few ps either way, and the path meets hold at every
corner, so no repair was added (``signoff_final_run2.rst``).

The pin and macro comparison of the two routed revisions, and of the final's
placed copy with one SRAM moved east by a site::

    PASS compare_layouts 1245 pins and 16 macros alike
      differs: macro g_bank\[0\].u_bank.g_chain\[0\].u_chain.u_macro fakeram7_64x28 at (45.320, 91.200) N
               against fakeram7_64x28 at (45.374, 91.200) N
    FAIL compare_layouts 1 difference in 1245 pins and 16 macros

Own checks in the same call, for each revision: every floorplan check item
passed (47.64% base and 49.89% final at placement), utilization and SLVT share
as above with both damaged copies failing (98.25% and 73.73% base, 102.62% and
73.31% final), the scan shift passed all 16 chains on the placed and routed
netlists, the four-state reset check passed the synthesized, placed and routed
netlists, and the equivalence proof of the placed netlist against the RTL gave
EQUIVALENT. The hand-off views of both revisions were built.

.. image:: final_1_1.png
   :alt: Placed final revision of release 1.1

The final revision of release 1.1 as placed in this build, drawn by ``make
VARIANT=final placement-picture``. Its outline, pins and SRAM places are the
base's.

On the same commit, ``make model`` passed all six protocol model checks and
``make model-broken`` found the counterexample of each of its 20 broken rules,
the wait bound of merged records' context read among them, in a separate
build folder (7 and 11 minutes).

Open and not checked
--------------------

- The SRAMs have typical timing views only and are black boxes to DRC and LVS,
  so the paths through them, their power and the drop are estimates. The drop
  counts about four times the specification's power for the small SRAMs.
- The kit has no LVS deck, and the DRC deck ran on 76 of the die's 378
  windows, the command's draw.
- The netlist-to-RTL check rests on 20,000 random cycles for 6 compare points
  (``status_live``), and both proofs compare with ``scan_en`` and
  ``test_mode`` at 0.
- Surviving mutants 9 and 95 in both revisions and 110 in the base, argued in
  ``doc/design_review.rst``.
- A refusal at the re-check by the record margin is not reached by a case, and
  the replay bound's terms for items of other sources and appends in between
  are not measured. The pipeline model holds the merged records' context wait
  to one cycle but cannot starve the read at its size.
- The base keeps its gates with two inputs on one net, because its layout
  stays as released. The final keeps 1,050 such cells, 269 of them with a net
  repeated within one term, in cells that stay in use.
