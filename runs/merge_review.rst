Merge review cases
==================

A review of the final revision's merge as released in 1.0 found three faults
in the RTL and two gaps in the specification (``doc/design_review.rst``,
"Review of the merge as built"). Each has a directed case in the merge run of
the final's bench, written from the specification. The cases were first run on
release 1.0's final RTL (``eco/merge_rtl.patch`` at 10c35f3), where the three
fault cases fail, and then on the corrected RTL, where every case passes.

The bench was built by the sign-off's own bench check, and the cases were then
run one at a time from the same binary::

    signoff run signoff/mshr_final.toml -j 4 --only design,bench --out build/so_bench
    build/so_bench/bench/obj/bench +verilator+seed+1 +test=merge +revision=final +period_ns=1.176 +merge_case=NAME

Results
-------

=================================  ==================================  ====================================  ==========================
case                               condition reached                   release 1.0 RTL                       corrected RTL
=================================  ==================================  ====================================  ==========================
merged_wait_under_allocations      3 of 3 rounds (1, 2 and 4 merged    fails: the first merged record is     passes: first record 5
                                   records) kept a fill and an         offered 59 cycles after the fill's    cycles after the fill,
                                   allocation of bank 0 alternating    last beat, bound 7                    later ones 1 to 2 after
                                                                                                             the one before, bound 2
merge_right_behind_allocation      8 of 8 rounds at their spacing      fails at k = 1 for GetS and GetM:     passes: ``MMMMMMMM``
                                                                       a Retry, no merged record
                                                                       (``RMMMRMMM``)
recheck_with_full_retry_queue      2 rounds refused at the re-check    fails: the miss merges with the Inv   passes: one Retry with the
                                   with four Retries waiting, and 5    in stage M 2 and 1 cycles before,     Inv at -2 to +1, merged
                                   Inv rounds, 1 of them with the Inv  at and 1 cycle after the decision     at +2
                                   in stage M at the decision          (``25`` with 4 Retries)
merge_onto_draining_entry          4 of 4 rounds with one merged       passes                                passes
                                   record gone at the decision
merge_over_queued_forward          8 of 8 rounds with a forward of     passes (merges all 8)                 passes (merges all 8)
                                   the line queued at the decision
=================================  ==================================  ====================================  ==========================

Some lines from the runs on release 1.0::

    BENCH FAIL cycle 157: merged_wait_under_allocations: merged record of bank 0 entry 0 not offered within 7 cycles (offered 59 cycles after the fill's last beat)
    BENCH FAIL cycle 35: retry with no refused miss: type 3 addr 0fdfc000004 requester 35 txn 106 ctx 3c00002419a8 (merge expected, A2 edge 1 after the miss that allocated the line)
    BENCH FAIL cycle 62: merge_right_behind_allocation, GetS, k = 1: line 0fdfc000004 replayed  with 1 Retries, expected 5 with 0
    BENCH FAIL cycle 2155: recheck_with_full_retry_queue, Inv at -2: line 03304000028 replayed 25 with 4 Retries, expected 2 with 5
    BENCH FAIL cycle 4175: recheck_with_full_retry_queue, Inv at 0: line 032d4000030 replayed 25 with 4 Retries, expected 2 with 5

and on the corrected RTL::

    merged_wait_under_allocations: merged record 0 of entry 0 offered 5 cycles after the fill's last beat
    merged_wait_under_allocations: merged record 2 of entry 0 offered 2 cycles after the record before it was taken
    merge_right_behind_allocation: 8 of 8 rounds at their spacing, outcomes MMMMMMMM
    recheck_with_full_retry_queue, Inv at 1: Inv in stage M 1 cycles after the decision, line replayed 2 with 5 Retries
    recheck_with_full_retry_queue, Inv at 2: Inv in stage M 2 cycles after the decision, line replayed 25 with 4 Retries

The whole bench check on release 1.0's RTL with the cases and the exact
reference model in fails 6 of its 16 items: ``workload``, ``reset_core``,
``reset_cfg``, both ``random`` runs and ``merge``. Every first message outside
the merge run is a Retry for a duplicate miss one edge behind the miss that
allocated its line. On the corrected RTL all 16 pass, with the bench step
taking 144 s.

A first correction of the re-check fault kept only a refusal made at the
re-check. With it, the Inv rounds at -2 and -1 still merged: A2 refused the
miss because the entry was use-once, held it for room in the retry queue, and
started a merge once the DataE had cleared the mark. The refusal now holds for
a miss that A2 refuses as well, and those rounds get their Retry.

The case for the draining entry passes on both RTLs. It was seen to fail on a
copy of the corrected RTL whose entries take no merge in DRAIN::

    BENCH FAIL cycle 510: merge_onto_draining_entry: line 0c5b4000004 replayed 555 with 1 Retries, expected 5555 with 0

Build time
----------

With the new cases in the main test process, the C++ compiler had not finished
the merge run's largest function after 30 minutes at ``-O1``. The merge cases
now run in an initial block of their own, which becomes a function of its own.
The bench check builds and runs all twelve runs in 142 to 144 s.

What is not checked
-------------------

* A re-check refusal caused by the record margin instead of an Inv was not
  reached by a case.
* The case for the replay bound drives one bank with no forwards and no other
  replay source, so the terms of the bound for items of other sources and for
  appends in between are not measured.
