Merge-on revision's bench
=========================

The merge-on revision (``final_eco``) adds CONFIG bit 7, ``MERGE_ON``, to the
final revision. Its bench is the final's bench with ``eco/merge_on_bench.patch``
applied after ``eco/merge_on_rtl.patch``. The reference model takes the bit
from each CONFIG write at the ``clk`` edge that serves it, which the bench
finds from the AXI4-Lite handshake (edge h, served at h+1), and applies the
merge rules only to a miss that entered A2 with the bit set. A miss enters A2
one edge after it is accepted while nothing holds A2, so a miss accepted at h or
earlier keeps the old value and one accepted at h+1 or later takes the new one.
The cases place every write where no miss is held in A2, and the random runs
keep the bit fixed.

The merge run reads CONFIG as 0x103F0000 after power-on and then sets the bit.
The other final runs leave it at 0 and expect the base's Retries. Under the
switch for merging, ``retry_queue_full`` had offered only GetM misses to its
GetS entry. It now offers the base's mix of GetS and GetM again whenever the bit
is 0, because every one of them then gets a Retry, and all eight are refused as
in the base. ``merge_reset_core`` sets the bit again after its reset of
``rst_n``, which clears it. The new cases run after the merge cases in the same
simulation (``+test=merge +then=merge_on``), in an initial block of their own,
so the list stays at twelve runs. Every run below is::

    make VARIANT=final_eco check-sources
    signoff run signoff/mshr_final_eco.toml -j 4 --only lock,design,bench --out build/signoff/eco_bench

Cases
-----

All sixteen bench items pass on the merge-on RTL (``eco_bench``). Each case
counts the condition that it needs and fails if it never reached it.

================================  ===============================================  =================================
case                              what it shows                                    condition reached (``eco_bench``)
================================  ===============================================  =================================
``merge_on_register``             bit 7 reads back 1 alone (0x103F0080) and with   2 of 2 writes of 1 read back
                                  every other field (0xFF7F7FFF), and 0 again
``merge_on_same_traffic``         four lines with two compatible secondary         8 of 8 refused, 8 of 8 merged
                                  misses each: Retries at 0, merges at 1
``merge_on_cleared_mid_traffic``  a stream of twelve secondary misses, bit          7 misses before h, 5 after;
                                  cleared halfway: merges up to h, Retries          4 of 4 early records replayed
                                  after, and the records merged before the          after their fill
                                  write replay after their fill
``merge_on_set_mid_traffic``      the same stream with the bit set halfway         7 misses before h, 5 after
``merge_on_write_edge``           one secondary miss accepted from h-4 to h+3,     h-1, h and h+1 reached in both
                                  for a write of 0 and a write of 1                directions
``merge_on_reset_core``           ``rst_n`` alone in random traffic with the bit   18 merges before the reset; the
                                  at 1: CONFIG reads 0x103F0000, and a miss pair   pair at r+1 and r+2, second miss
                                  to one line at r+1 and r+2 gets the base's       a Retry
                                  Retry (review finding E1)
``merge_on_reset_cfg``            ``cfg_rst_n`` alone in random traffic, with a    both rounds read 0x103F0080 in
                                  CONFIG write taken just before it that keeps     the first cycle, and the pair's
                                  the bit at 1 and, in a second round, sets it:    second miss merged in both
                                  merging stays on
``merge_on_field_write``          a NODE_ID write (0x103F0005) leaves bit 7 at 0   a merge before the write, a
                                  and turns merging off                            Retry after it
================================  ===============================================  =================================

The write around the A2 edge gives the old value up to a miss accepted at h and
the new one from h+1, as the specification requires::

    merge_on_write_edge: write of 0, offset from the handshake and outcome: -4:M -3:M -2:M -1:M 0:M 1:R 2:R 3:R
    merge_on_write_edge: write of 1, offset from the handshake and outcome: -4:R -3:R -2:R -1:R 0:R 1:M 2:M 3:M

Wrong RTL
---------

Each case was run alone in the ``merge_on`` run on six copies of the RTL made in
the build folder (mismatches per case, a dash for a pass):

=================================  =======  ========  =========  ==========  ======  =========
case                               W1       W2        W3         W4          W5      W6
=================================  =======  ========  =========  ==========  ======  =========
``merge_on_register``              2        --        --         --          2       2
``merge_on_same_traffic``          24       --        --         --          24      --
``merge_on_cleared_mid_traffic``   18       --        --         --          18      --
``merge_on_set_mid_traffic``       29       --        --         --          29      --
``merge_on_write_edge``            41       --        --         8           41      --
``merge_on_reset_core``            7        8         --         --          --      --
``merge_on_reset_cfg``             39       3         8          --          21      2
``merge_on_field_write``           7        1         --         --          8       --
=================================  =======  ========  =========  ==========  ======  =========

W1 is the final RTL without the merge-on patch, W2 resets the bit to 1, W3
clears it on ``cfg_rst_n`` too, W4 applies it when A2 decides instead of when
the miss enters A2, W5 lets a write only set it, and W6 reads bit 7 as 0. W2
also fails the power-on check of the merge run and the registers run's reset
values::

    BENCH FAIL cycle 35: CONFIG reads 103f0080 after power-on, expected 103f0000
    BENCH FAIL cycle 43: reset value: register 004 reads 103f0080, expected 103f0000

W4 differs only for a miss accepted at h, which enters A2 at the serving edge::

    BENCH FAIL cycle 853: merge_on_write_edge: write of 0, miss taken at h+0 has outcome R, expected M

Base cases on the merge-on RTL
------------------------------

``make bench-base-cases`` runs the twelve runs of the base list, without
``+revision=final``, on the merge-on RTL. The base bench's model learns bit 7
from ``eco/merge_on_base_bench.patch`` and nothing else. All twelve pass.

==========================  ================  =====  ===============================================  ================
case                        run               cycle  difference from the base                         fault of
==========================  ================  =====  ===============================================  ================
CONFIG all ones             ``registers``     115    CONFIG reads 0xFF7F7FFF after the write of       specification
                                                     0xFFFFFFFF, where the base reads 0xFF7F7F7F
==========================  ================  =====  ===============================================  ================

That is the only difference, and it is the specification's (bit 7 is now read
and written). The write of 0xFFFFFFFF sets ``MERGE_ON``, so merging is on until
the next CONFIG write (0x2A154C33, bit 7 at 0). No miss is offered in between,
so no transfer differs from the base's, and the base model, which knows no
merge, sees none. No difference was found that is a fault of the RTL.

The check fails on two bad inputs. Without the model patch, ``registers`` fails
and the other eleven runs pass::

    BENCH FAIL cycle 115: CONFIG all ones: register 004 reads ff7f7fff, expected ff7f7f7f

On the final RTL, which merges whatever bit 7 holds, seven of the twelve runs fail
(``workload``, ``registers``, ``alloc``, ``reset_core``, ``reset_cfg`` and both
``random`` runs), the first failures being merged records that the base model
did not expect.

The simulator's own builds of the base bench fail ``reset_core`` on the base
RTL too, where sign-off's Verilator passes it, so these runs use Verilator
(``tools/README.rst``).

Function checks
---------------

With the RTL patch in, the function checks of the merge-on revision ran once::

    signoff run signoff/mshr_final_eco.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

===================  ===============================  ===================================
check                ``eco_function``                 final revision, release 1.1
===================  ===============================  ===================================
bench                16 of 16                         16 of 16
line coverage        99.69%                           99.69%
branch coverage      99.32%                           99.32%
mutants              29 of 30, 19 of 20 control       29 of 30, 19 of 20 control
===================  ===============================  ===================================

The run took 8 min 47 s and ended ``SIGNOFF PARTIAL`` with all four checks
passing. An earlier run, before the bench counted its CONFIG handshakes, gave
the same figures in 12 min 20 s. The two survivors are the final revision's own, which
``doc/design_review.rst`` shows no input sequence can tell apart from the
design::

    note: survivor 9 (all): ...sram_chain.sv:12: g_bank[0].u_bank.g_chain[1].u_chain.write stuck at 1 at pin we_in
    note: survivor 95 (control): ...mshr_bank.sv:988: g_bank[0].u_bank.slot_valid[1] inverted as the condition of 'if (slot_valid[1]) begin'

The uncovered places are the final's three in ``mshr_bank.sv`` (lines 754, 755
and 988). No mutant of the draw fell in the merge-on logic itself, so the wrong
RTL copies above are its only mutation test.

Times
-----

The times were taken on the shared machine, each check alone on four threads.

==============================================  ==============  ================  ==========
check                                           build           runs              whole
==============================================  ==============  ================  ==========
final bench (``final_bench``)                   --              3.3 s simulated   2 min 18 s
merge-on bench (``eco_bench``)                  --              4.1 s simulated   3 min 1 s
base cases on the merge-on RTL                  116 s           12 runs, 12.2 s   2 min 2 s
==============================================  ==============  ================  ==========

The merge and merge-on run simulates in 1.07 s against 0.53 s for the merge run
alone. In sequence the three checks take 7 min 21 s, about five minutes more
than the final bench alone, against the 18 min 40 s that CI took with the final
bench. ``make revision-benches`` runs them side by side, and CI runs that
target in place of ``signoff-final-bench``. From empty build folders, with one
thread each (three threads together), the three took 4 min 26 s::

    bench_runs: built in 209 s
    bench_runs: 12 of 12 runs passed
    PASS  bench        16 of 16 items passed, 262 s
    PASS  bench        16 of 16 items passed, 262 s
    real	4m26.392s

With four threads each, as CI pins them, the three need twelve threads, and
the longest alone took 3 min 1 s, so CI should take near 19.5 minutes. That
setting was not run here, where the machine is shared.

Not checked
-----------

The model assumes that a miss enters A2 one edge after it is accepted, so no
case changes the bit while a miss is held in A2 or waits in the skid buffer,
and no random run changes it at all. With the bit at 0 in every run but the
merge run, the workload run of this revision merges nothing and prints no
``merged_per_secondary_miss``, so sign-off's power workload for it
(``test=workload,revision=final``) has no merge activity. The gate-level runs
of the merge-on revision were not run here.
