Release 1.0
===========

Release 1.0 of the block is commit 10c35f3. It was made by one call,
``make release``, on a clean checkout of that commit beside the locked limits,
with an empty build folder. ``make release`` is ``make signoff`` with the sign-off
command's release bars (``signoff run --release``): every check runs, nothing
may be open, and the main figures must lie within 2% of ``runs/signoff.csv``.
The one call built both revisions from their committed sources through
synthesis, equivalence, the layout stages, the GDS merge and the hand-off
views, ran the project's own checks on each, ran both release sign-offs, and
then compared the two revisions' pins and macros. It took 2 hours 11 minutes
(base 56 minutes, of which 48 in sign-off; final 74 minutes, of which 67 in
sign-off; the comparisons 30 seconds)::

    SIGNOFF PASS mshr-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == signoff-base: passed in 3370 s
    SIGNOFF PASS mshr-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == signoff-final: passed in 4436 s
    == compare-layouts: passed in 22 s
    == compare-layouts-fails: passed in 8 s
    checks: 4 passed, 0 failed

Both ``report.json`` files say ``"release": true`` with no check left out.
``signoff/pending`` is empty. The checks with nothing to judge are antenna (the
kit has no antenna rules), rebuilt (no committed views are listed), levels (the
design is flat) and faults (no project faults are listed), and for the base
frozen, since only the final is frozen against the base.

Figures
-------

=================================  ========================  ========================
figure                             base (mshr-base)          final (mshr-final)
=================================  ========================  ========================
setup slack ``func``, SS/TT/FF     +92.4 / +240.6 / +293.2   +67.8 / +212.2 / +269.8
                                   ps                        ps
setup slack ``shift``, SS          +5.97 ns                  +5.80 ns
hold slack, SS/TT/FF               +21.9 / +13.5 / +5.5 ps   +15.2 / +12.4 / +4.9 ps
hold, timing models, SS/TT/FF      +7.7 / +5.8 / +1.6 ps     +15.1 / +12.0 / +8.3 ps
static drop, VDD / VSS             1.589% / 1.603%           1.583% / 1.602%
utilization, routed                49.12% (at most 50)       50.52% (at most 56)
SLVT share                         3.39%                     2.05%
routed standard cells              72,583                    75,978
power on the workload, TT          80.88 mW                  81.40 mW
bench: flits a cycle in / out      1.0 / 1.0                 1.0 / 1.0
bench: fills a cycle, latency      0.5, 5 cycles             0.5, 5 cycles
bench: merges a secondary miss     --                        0.11
gate-level runs                    24 of 24                  24 of 24
line / branch coverage             99.66% / 99.24%           99.69% / 99.31%
mutants, all / control             29 of 30 / 18 of 20       29 of 30 / 19 of 20
scan shift, placed and routed      16 of 16 chains           16 of 16 chains
four-state reset check             12 of 12 known, on the    12 of 12 known, on the
                                   three netlists            three netlists
record check                       20 of 20 within 2%        21 of 21 within 2%
=================================  ========================  ========================

The timing models' row is what ``make views`` printed in the same build, one
corner a session. The base's ``final.def`` is byte for byte the fourth whole
sign-off's (``signoff_run4.rst``), and the final's is byte for byte that of
the final's first whole sign-off (``signoff_final_run1.rst``); every figure of
the record check equals the recorded one. The base's merged GDS differs from
the fourth run's only in the date stamps of its library and structure
records (258 structures).

From the reports::

    PASS  ir        drop/VDD 1.5893 % (at most 2), 11.1 mV at g_bank[1].u_bank.g_chain[1].u_chain.u_macro   (base)
                    drop/VSS 1.603 % (at most 2), 11.2 mV at g_bank[2].u_bank.u_context.u_macro            (base)
                    drop/VDD 1.5827 % (at most 2), 11.1 mV at g_bank[1].u_bank.g_chain[1].u_chain.u_macro   (final)
                    drop/VSS 1.6024 % (at most 2), 11.2 mV at g_bank[2].u_bank.u_context.u_macro           (final)
    PASS  frozen    ports, pins, pin_order, outline: 0 changes                                             (final)
    PASS  goals     utilisation_pct 50.522 (at most 56), die_area_um2 35078 (at most 35078)                (final)
    PASS  slack     setup/func/SS 0.067777 ns, u_ingress.forward_tag[42]$_DFF_P_/QN to
                    g_bank[1].u_bank.g_entry[1].u_entry.u_gate.u_icg/ENA                                    (final)
                    hold/func/FF 0.004894 ns, alloc_addr[1] to u_intake.head_addr[1]$_DFFE_PP_/D           (final)
                    setup/func/SS 0.092413 ns, g_bank[1].u_bank.g_entry[2].u_entry.state[1]$_DFFE_PP_/QN
                    to status_live[4]$_DFF_P_/D                                                            (base)
                    hold/func/FF 0.00553 ns, g_bank[1].u_bank.chain_write_data[0]$_DFFE_PP_/QN to
                    g_bank[0].u_bank.g_entry[11].u_entry.fill_pending$_DFFE_PP_/SI                         (base)

The pin and macro comparison of the two routed revisions, and of the final's
placed copy with one SRAM moved east by a site::

    PASS compare_layouts 1245 pins and 16 macros alike
      differs: macro g_bank\[0\].u_bank.g_chain\[0\].u_chain.u_macro fakeram7_64x28 at (45.320, 91.200) N
               against fakeram7_64x28 at (45.374, 91.200) N
    FAIL compare_layouts 1 difference in 1245 pins and 16 macros
    compare_layouts: the moved SRAM fails as expected

Own checks in the same call, for each revision: every floorplan check item
passed (47.64% base and 49.06% final at placement), utilization and SLVT share
as above with both damaged copies failing (98.25% and 73.73% base, 101.04% and
73.36% final), the scan shift passed all 16 chains on the placed and routed
netlists, the four-state reset check passed the synthesized, placed and routed
netlists, and the equivalence proof of the placed netlist against the RTL gave
EQUIVALENT. The hand-off views of both revisions were built: GDS (equal to the
merged GDS of the finish stage), LEF abstract, Liberty and SPEF at SS, TT and
FF, the netlist and the SDC of ``func`` and ``shift``.

On the same commit, ``make model`` passed all six protocol model checks (both
revisions' message and pipeline models) and ``make model-broken`` found the
counterexample of each of its 19 broken rules, in a separate build folder.

Open and not checked
--------------------

- The SRAMs have typical timing views only and are black boxes to DRC and LVS,
  so the paths through them, their power and the drop are estimates. The drop
  counts the small SRAMs' Liberty power plus the limits' figures, about four
  times the specification's 0.8 mW, so it is pessimistic.
- The kit has no LVS deck: the command traced the GDS's metal and vias to the
  cells' pins and extracted no device. The DRC deck ran on 76 of the die's 378
  windows, the command's draw; the 14 rule classes (13 on the final) that
  stock blocks break too were not judged.
- The netlist-to-RTL check rests on 20,000 random cycles for 6 compare points
  (``status_live``), and both proofs compare with ``scan_en`` and
  ``test_mode`` at 0.
- Surviving mutants: the chain SRAM write enable of bank 0 and bank 0's second
  replay slot in both revisions, and the base's fill age count; the arguments
  are in ``doc/design_review.rst``. The uncovered lines are the second replay
  slot's (three lines) and two ``cond_then`` branches of the same bank logic.
- The merge choices where the specification is silent (a queued forward of the
  line does not refuse a merge; a merge refused at the re-check with a full
  retry queue goes back to A2 as a plain miss; the four-merge limit counts over
  the entry's life; merged records' context is read at lowest priority) have
  no directed bench case in this release, and the reference model's
  either-outcome windows around a merge are not calibrated. Commit a255088,
  after the release, adds cases for the queued forward, the full retry queue
  and the context read (``final_bench.rst``).
- The final's timing model reads FF hold 3.4 ps above sign-off on its worst
  path, which starts at an input port (``handoff.rst``).
