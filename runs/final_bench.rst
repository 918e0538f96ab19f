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

At the time of these first runs no case drove a merge onto a draining entry
after some of its merged records had left, and the model's windows were not
calibrated. Both were added after release 1.0 (below). Coverage, mutants and the gate-level runs of the final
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

Reference model after release 1.0
---------------------------------

The model in ``eco/merge_bench.patch`` now expects these outcomes exactly,
which the merge RTL must give once its fixes are in:

* A miss whose line has a forward queued for replay (an Inv, or a held-epoch
  forward decided while the entry waited) merges under the merge rules, and its
  merged record comes after the queued item. A forward still in the forward
  register is chained after the merge.
* A duplicate miss accepted right behind the miss that allocated its line, on
  the next edge or with up to three misses to other banks between, merges like
  any later one.
* A miss refused at the stage-M re-check gets exactly one Retry and is never
  merged later. RETRIES counts one per Retry sent.

A2 decides at edge c from the entry's state at the start of its cycle, and the
model calls that edge c for the miss. A forward appended, or an Inv marking
use-once, at or before edge c is seen by A2, so the model expects a Retry for
it with no window. A forward that the model sees appended at edge c+1 was in
stage M when the merge reached it, and the merge waited one cycle behind it, so
the re-check refuses. From edge c+2 on the merge is written first and the
forward is chained behind it. A merge that the model left open only because a
forward of the line was inside the block is therefore settled when that forward
is appended or marks the entry: a Retry up to one edge after A2, otherwise a
merged record placed ahead of the forward in the chain, whose order is then
checked. The boundary was read from the merge run with the earlier windows,
where all three misses whose forward came one edge after A2 were retried and
all three at two edges merged. In the same run, all 12 misses whose forward had
been appended zero to three edges before A2 were retried.

Windows that remain
~~~~~~~~~~~~~~~~~~~

Outside these windows the model expects one outcome. Inside them it accepts
the Retry or the merged record, and it counts each. Each window is kept
because the ports do not fix the edge of the stage-M event against A2.

==============  ============================================  ==================  ==========================================
window          stage-M event against the A2 decision         edges against A2    reason it stays open
==============  ============================================  ==================  ==========================================
``freed``       the entry returned to FREE (or was            -3 to 0             the entry frees when the arbiter takes
                reallocated) just before A2                                       its last record, which can wait in the
                                                                                  replay output register and buffer
                                                                                  before it crosses the port
``leaving``     the entry is in FILL with an empty chain, or  from A2 until the   as for ``freed``, since a merge in
                in DRAIN with at most one record out, and     entry frees         stage M keeps a DRAIN entry from
                can free before the re-check                                      freeing only in that cycle
``margin``      the bank's free records are at most two       at A2               records return to the free list when
                above its reservations                                            the arbiter takes them, ahead of the
                                                                                  port, so the margin that stage M sees
                                                                                  differs by the records in flight
``exclusive``   a DataE cleared use-once just before A2       -3 to 0             A2 and the re-check read the entry
                                                                                  without a response of the same cycle,
                                                                                  and the specification does not say
                                                                                  whether that response counts
``fourth``      the entry holds three merged records and      until that merge    follows from the window of the earlier
                another merge is still open                   ends                merge
``inside``      a forward of the line is between the pins     from A2 until the   the model sees the forward's stage-M
                and stage M at A2, and another window also    miss's outcome      edge only through its credit, and the
                applies or the forward never reaches the                          other window decides
                entry
==============  ============================================  ==================  ==========================================

Merges settled by the forward's edge are counted as ``inside_placed``. They
are exact, so they are no longer a window.

For the third rule, the model fails a merged record for an open merge whose
entry refused merges by its own flags (not live, a chained forward, use-once,
four merged records) from A2 until two edges after it. The record margin is
left out of that check, because the model's margin is not exact. A miss
refused at the re-check by the margin and merged later is not seen by the
model.

The bench calls no model function at the end of a run, so the model prints
the running counts each time a window closes, as the merged and retried misses
of each window and, in brackets, by the edge of the event against A2::

    cycle 6515: window counts (merged/retried): freed 1/3 [ -3:0/1 -2:0/1 -1:1/1 ]
    fourth 0/0 exclusive 0/0 inside 0/0 leaving 12/0 [ 0:2/0 1:2/0 2:2/0 3:1/0 4:1/0 21:4/0 ]
    margin 0/0 inside_placed 2/2 [ 1:0/2 2:2/0 ]

The last such line of a run is its total, and a run without one had none.
These are the counts of the twelve runs on the merge RTL of release 1.0, as
merged/retried misses:

=========================  ======  ======  =======  ======  ======  ======  ============
run                        freed   fourth  exclus.  inside  leav.   margin  inside_plac.
=========================  ======  ======  =======  ======  ======  ======  ============
``workload``               0/0     0/0     0/0      0/0     0/0     0/0     0/0
``registers``, ``errors``  0/0     0/0     0/0      0/0     0/0     0/0     0/0
``ordering``               0/0     0/0     0/0      0/0     0/0     0/0     0/0
``alloc``                  0/0     0/0     0/0      0/0     0/0     0/0     0/0
``resources``              0/0     0/0     0/0      0/0     0/0     0/0     0/0
``reset_core``             0/0     0/0     0/0      0/0     0/0     0/0     0/0
``reset_cfg``              0/0     0/0     0/0      0/0     0/0     0/0     0/0
``router_late``            0/0     0/0     0/0      0/0     0/0     0/0     0/0
``fill_wait``              0/0     0/0     0/0      0/0     0/0     0/0     0/0
``random``, seed 1         0/0     0/0     0/0      0/0     0/0     0/0     0/0
``random``, seed 2         0/0     0/0     0/0      0/0     0/0     0/0     0/0
``merge``                  1/3     0/0     0/0      0/0     12/0    0/0     2/2
=========================  ======  ======  =======  ======  ======  ======  ============

Five of these runs fail on release 1.0 (below), and the model drops the merged
record that each unexpected Retry replaces, so their counts are those of a
run that went on.

On the corrected RTL of the merge review (``runs/merge_review.rst``), with the
review's cases in the merge run, the whole bench check passes 16 of 16, and
the windows counted, as merged/retried misses:

=========================  ======  ======  =======  ======  ======  ======  ============
run                        freed   fourth  exclus.  inside  leav.   margin  inside_plac.
=========================  ======  ======  =======  ======  ======  ======  ============
``random``, seed 1         0/0     0/0     0/0      1/0     0/0     0/0     0/0
``random``, seed 2         0/0     0/0     0/0      1/0     0/0     0/0     1/0
``merge``                  1/3     0/0     0/0      0/0     12/0    0/0     2/2
=========================  ======  ======  =======  ======  ======  ======  ============

The other nine runs counted nothing. The ``exclusive``, ``fourth`` and
``margin`` windows were not reached by any run.

The merge run with the earlier windows (those of a255088 less the two
for rules A and B) left 38 misses open, and this model leaves 16. The two runs
differ in timing where the bench waits on the model, so the figures compare
only roughly:

===========================================  =================  ================
merge run on release 1.0                     earlier windows    this model
===========================================  =================  ================
misses left open (merged/retried)            20/18              13/3
forward appended 0 to 3 edges before A2      0/12, open         exact Retry
forward of the line inside the block at A2   7/3, open          2/2, exact
===========================================  =================  ================

Release 1.0 against the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench was run on the patched sources of release 1.0 with::

    make VARIANT=final check-sources
    signoff run signoff/mshr_final.toml -j 3 --only design,bench --out build/so_final

Five of the twelve runs fail. The merge run passes, because none of its cases
offers a duplicate miss right behind its allocating miss.

==================  ==========  ====================================================================  ====
run                 mismatches  first message                                                         rule
==================  ==========  ====================================================================  ====
``workload``        102         cycle 371: retry with no refused miss: type 3 addr 05c0c000156 ...    B
                                (merge expected, A2 edge 1 after the miss that allocated the line)
``reset_core``      18          cycle 115: retry with no refused miss: type 3 addr 07cb0000071 ...    B
                                (merge expected, A2 edge 1 after the miss that allocated the line)
``reset_cfg``       14          cycle 105: retry with no refused miss: type 3 addr 034e0000069 ...    B
                                (merge expected, A2 edge 1 after the miss that allocated the line)
``random``, seed 1  162         cycle 60: retry with no refused miss: type 3 addr 086bc000026 ...     B
                                (merge expected, A2 edge 1 after the miss that allocated the line)
``random``, seed 2  185         cycle 75: retry with no refused miss: type 3 addr 0d62400003e ...     B
                                (merge expected, A2 edge 1 after the miss that allocated the line)
==================  ==========  ====================================================================  ====

The bench prints only the first 30 mismatches of a run. A copy of the model in
the build folder that printed them all showed that every one of the 481 is
this message: 475 at A2 edge 1 and 6 at A2 edge 2 after the allocating miss.
Each is a duplicate miss that release 1.0 refuses right behind its allocating
miss (rule B). No run showed a failure of rule A or C on release 1.0, so none
is left over for the fixed RTL to explain. Whether the miss between the six
at edge 2 and their allocating miss went to another bank was not checked.

The new checks were seen to fail on two damaged copies of the merge RTL, each
built in its own folder with the same bench:

* A2 refusing a merge while a forward of the line is queued in the bank or
  waits for the replay port. The case ``merge_over_queued_forward`` run alone
  gave 4 mismatches, each ``retry with no refused miss ... (merge expected,
  A2 edge 25 after the miss that allocated the line, a forward of the line
  queued for replay)``.
* Entries that still take merges after a forward is chained. ``alloc`` failed
  with 22 mismatches, the first ``cycle 2104: unexpected replay: type 5 addr
  0fa3c00006e ...``, a merged record where the model expects exactly a Retry,
  followed by ``retry never seen`` for that line. ``merge`` failed with 218.

Each bench check (design and bench, twelve runs, three jobs) took 2 min 7 s to
2 min 59 s on the shared machine, of which the bench was 125 to 180 s.

Not checked
~~~~~~~~~~~

The model's third-rule check leaves out the record margin, and no run reached
a re-check refusal while the retry queue was full and the entry became
mergeable again, which is where release 1.0 merges late. The windows were
calibrated on release 1.0 only, and ``exclusive``, ``fourth`` and ``margin``
were not reached in any run. Coverage, mutants and the gate-level runs were not
run with this model.
