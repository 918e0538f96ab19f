Final revision's bench on the merge RTL
=======================================

The final revision's bench and reference model (``eco/merge_bench.patch``)
were simulated for the first time against the merge RTL
(``eco/merge_rtl.patch``). Both patches apply to the copy in
``build/final/src``, the bench patch first. Every run below is::

    make VARIANT=final check-sources
    signoff run signoff/mshr_final.toml -j 4 --only lock,design,bench --out DIR

First run
---------

Eleven of the twelve runs passed. The one failure was in ``test=alloc``::

    fail run/test=alloc,revision=final: BENCH FAIL cycle 3518: retry_queue_full:
        eight refused misses taken while replay_ready was low

The base case ``retry_queue_full`` offers eight misses to one GetS entry,
alternately GetS and GetM, while ``replay_ready`` is held low, and expects
``alloc_ready`` to drop once the Retries fill the retry queue. In the final
revision the four GetS misses merge, which the merge rules require (a GetS
merges onto any live entry, up to four merged records). Only the four GetM
misses get a Retry, and four Retries fit in the retry queue (two) and behind the
replay port (its output register and buffer), so every miss is accepted. The
RTL follows the specification here and the case was wrong for the final
revision. Under ``+revision=final`` the case now offers eight GetM misses, all
of which are refused.

=============================  ==============  ==============
figure                         first run       after the fix
=============================  ==============  ==============
runs passing                   11 of 12        12 of 12
simulation, twelve runs        3.12 s          2.75 to 2.87 s
bench check (build and runs)   169.5 s         169.8 to 184 s
=============================  ==============  ==============

The two forward sweeps and the two release sweeps each cross over once from
Retry to merge, or from merge to Retry, as the run prints them::

    merge_recheck_dropped: 7 rounds merged, 10 refused (RRRRRRRRRRMMMMMMM)
    merge_against_fwdgetm: 7 rounds merged, 10 refused (RRRRRRRRRRMMMMMMM)
    exit_despite_append: 6 rounds merged, 2 refused (RRMMMMMM)
    exit_only_on_accept: 6 rounds merged, 1 refused (MMMMMMR)

``merge_forward_burst`` held ``alloc_ready`` low for at most 2 cycles in each
bank, and the workload run gave ``bench_merged_per_secondary_miss`` = 0.11.

Bad inputs
----------

With ``eco/merge_rtl.patch`` left out, so that the final bench runs on the base
RTL, seven of the twelve runs fail: ``workload``, ``alloc``, ``reset_core``,
``reset_cfg``, both ``random`` runs and ``merge``. The first failure of each is
a Retry that the model did not expect. The merge cases were then run one at a
time (``+merge_case=NAME``) on the same build:

=========================  =================  =========================================
case                       base RTL           merge RTL with use-once merges allowed
=========================  =================  =========================================
merge_compatible           62 mismatches      --
merge_fourth_limit         76 mismatches      --
merge_after_forward        27 mismatches      --
merge_when_use_once        passes             30 mismatches
held_fill_dropped          64 mismatches      46 mismatches
stale_fwdgets_downgrades   22 mismatches      --
merge_recheck_dropped      33 mismatches      --
merge_against_fwdgetm      33 mismatches      --
exit_despite_append        76 mismatches      --
last_decided_at_read       36 mismatches      --
exit_only_on_accept        26 mismatches      --
merge_forward_burst        122 mismatches     --
merge_reset_core           9 mismatches       --
merge_reset_cfg            13 mismatches      --
=========================  =================  =========================================

A dash marks a case that was not run alone on that RTL.

``merge_when_use_once`` expects a Retry, which the base RTL also gives. It was
shown to fail on a copy of the merge RTL whose entries still take merges after
an Inv marked them use-once::

    BENCH FAIL cycle 347: fill of line 0aba8000004 has state 3, expected 2

That damaged RTL also fails ``test=random +seed=1`` with the same fill state.

Build time
----------

The twelve runs simulate in under 3.2 s together. The bench check takes 170 to
184 s for the final revision against 141 to 158 s for the base on the same
machine under shared load. Most of the difference is the C++ build of the
bench's main process, whose one source file grows from 13.6 MB to 16.4 MB (115
to 123 s of C++ build against 82 to 93 s).

Not checked
-----------

No case drives a merge onto a draining entry after some of its merged records
have left. The model's windows in which it accepts either a Retry or the
merged record are not calibrated, so a Retry inside such a window passes
whatever its cause. Coverage, mutants and the gate-level runs of the final
revision were not run with these first cases; the whole sign-offs ran them
later.

Cases added after release 1.0
-----------------------------

Three cases of the merge run reach merge conditions that the specification
leaves open. Each counts the rounds that reached its condition and fails if
none did.

==================================  ==============================================  ===========================
case                                condition reached                               outcome on the final RTL
==================================  ==============================================  ===========================
``merge_over_queued_forward``       8 of 8 rounds with the line's forward queued    8 merged
                                    (replay queue or forward buffer) when A2
                                    decides
``recheck_with_full_retry_queue``   2 rounds refused at the stage-M re-check with   3 merged, 6 refused
                                    four Retries waiting
``merged_context_under_fills``      4 of 4 streams of six fills at 0.5 a cycle,     every merged record
                                    merged records held in 32 fill cycles           answered once
==================================  ==============================================  ===========================

The merge rules name only chained forwards, so the reference model now accepts
either a merge or a Retry for a miss whose line has a forward queued for
replay. This also applies in the random and workload runs. A merged record in
that case must still come after the forward that was replayed at once and
before any forward chained on the entry, which the case itself checks.

Each case was run alone (``+merge_case=NAME``) on two bad inputs. On the base
RTL, which refuses every secondary miss, the first case passes, because a
Retry is allowed there, and the other two fail on the model's merge check
(``retry with no refused miss``). On a copy of the final RTL whose merged
records carry an inverted requester field, all three fail
(``replay type 5 ... expected type 5 ... requester``).

With the three cases in, ``signoff run signoff/mshr_final.toml --only
lock,design,bench,coverage,mutants,gatesim`` on the release build of the
final (commit a255088, whose layout inputs equal release 1.0's) gave
``SIGNOFF PARTIAL``, with every check that ran passing. All twelve runs pass,
the gate-level runs 24 of 24, lines 99.69% and branches 99.31% (the same three
lines and branches uncovered), and mutants 29 of 30 and 19 of 20 with the same
survivors, 9 and 95. The workload's figures are unchanged (5,505 cycles, 0.11
merges a secondary miss), so the power and the recorded figures of release
1.0 stand. The layout, timing and decks checks were not run again, since no
input of theirs changed.
