Queued forwards ahead of a chain
================================

The interface specification (Replay port) states that when the arbiter takes
a forward from a bank's replay queue and the next item in the bank's replay
order is also a queued forward, the bank offers that forward in the next
cycle, so with ``replay_ready`` high and no other source taken in between,
such forwards transfer at consecutive edges, even with a chain waiting behind
them. The case ``test=ordering/queued_forwards_back_to_back`` checks it.

The case
--------

For each bank and for 1 to 6 queued forwards, the case opens a GetS line,
chains a FwdGetS on its entry, holds ``replay_ready`` low for 60 cycles, sends
that many Invs for lines with no entry in the same bank, and then the line's
data, so that the chain's drain is placed behind the forwards. Two of the
forwards wait in the port's output register and buffer and the rest, up to
four, in the bank's replay queue. When ``replay_ready`` rises for good, the
case requires the Invs at consecutive edges and the chain's FwdGetS after the
last of them. The reference model checks the order and fields as in every
case.

Runs
----

All on the sources of the commit that adds this record, with the simulator
at four threads.

======================================================  =================================================
run                                                     result
======================================================  =================================================
base bench, ``+test=ordering`` alone                    passes, 10,843 cycles
``make revision-benches``                               final: bench 16 of 16; merge-on: bench 16 of 16;
                                                        base bench on the merge-on RTL: 12 of 12 runs
======================================================  =================================================

A damaged copy
--------------

The case was run on copies of the RTL in which one line of
``rtl/mshr_bank.sv`` (line 697 of the base; line 760 of the final's and the
merge-on's patched copies) reads::

    head_match = (queue_count > 3'd2) ? ...

instead of ``>=``. With two forwards in the queue, that copy judges the head
order of the one left behind by the token pointers instead of its own order,
so after the take it sees a chain first for one cycle. In that cycle the bank
offers nothing and starts the chain's first read early. The forward behind
then transfers one edge late, and the chain's first record, fetched early,
one edge sooner. In the first failing round (bank 0, four forwards) the
bench's trace (``+trace_from=9688 +trace_to=9705``) shows the fourth Inv at
edge 9697 instead of 9696 and the chain's FwdGetS at 9698 instead of 9699.
The order and the fields of every item stay those of the RTL, so no order or
field check can show the fault.

The copies were made with ``sed`` from a copy of ``rtl/`` (base) and of
``build/final/src`` and ``build/final_eco/src``, and built and run with
``scripts/bench_runs`` on a design description that keeps the ``ordering``
run alone. On each of the three copies ``test=ordering`` fails with 12
mismatches, all in this case, for 4, 5 and 6 queued forwards in every bank::

    BENCH FAIL cycle 9713: queued_forwards_back_to_back: bank 0, 4 forwards queued: forward 3 transferred at edge 9697, the one before at 9695
    BENCH FAIL cycle 10090: queued_forwards_back_to_back: bank 0, 5 forwards queued: forward 4 transferred at edge 10074, the one before at 10072
    BENCH FAIL 12 mismatches in run ordering

With 1 to 3 forwards the queue never holds two at a take, so those rounds
pass on the copy, as they must. On the base copy the other eleven bench runs
pass, so this case is the only one that catches the change.

Not covered
-----------

The case checks the rule with one bank at work and ``replay_ready`` high from
the first transfer on. No case checks it while other sources are taken in
between or while ``replay_ready`` toggles, and the random runs do not check
it.
