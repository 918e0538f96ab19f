First whole sign-off of the final revision
==========================================

The final revision's first whole sign-off ran ``make signoff-final`` with
``--record`` on a checkout of commit d852930 beside the locked limits. That
target builds the base through detailed placement, copies the sources with
``eco/merge_bench.patch`` and ``eco/merge_rtl.patch`` applied, lays the final
out on the base's grid database, builds its views and runs its own checks, and
then runs ``signoff run signoff/mshr_final.toml``. The layout stages had been
built in the same checkout a little earlier, at commit 431d2f9, from the same
layout inputs, so only the sign-off ran again.

The verdict was ``SIGNOFF PASS mshr-final: 29 passed``. Five checks had
nothing to judge: antenna (the kit has no antenna rules), rebuilt, levels (the
design is flat), faults (none listed) and record, which added the final's 19
figures to ``runs/signoff.csv``. The run took 71 minutes.

=============================  =========  =========  =========
figure                         SS         TT         FF
=============================  =========  =========  =========
setup slack, ``func`` (ps)     +67.8      +212.2     +269.8
hold slack, ``func`` (ps)      +15.2      +12.4      +4.9
setup slack, ``shift`` (ns)    +5.80      +6.16      +6.36
hold, timing models (ps)       +15.1      +12.0      +8.3
=============================  =========  =========  =========

The worst setup path at SS runs from the forward tag register of mesh ingress
to the clock gate enable of bank 1 entry 1, the match-and-append fan-out that
the merge flag now joins. The worst hold path at FF runs from ``alloc_addr[1]``
to the intake's head address register.

From the report::

    PASS  frozen    ports, pins, pin_order, outline: 0 changes
    PASS  goals     utilisation_pct 50.522 (at most 56)
                    die_area_um2 35078 (at most 35078)
                    bench_max_fill_latency_cycles 5 (at most 6)
    PASS  ir        drop/VDD 1.5827 % (at most 2), 11.1 mV at g_bank[1].u_bank.g_chain[1].u_chain.u_macro
                    drop/VSS 1.6024 % (at most 2), 11.2 mV at g_bank[2].u_bank.u_context.u_macro
    PASS  power     81.4 mW on the run test=workload,revision=final, mode func, corner TT
    PASS  mutants   96.667 % (at least 85), 29 of 30 caught
                    95 % (at least 70), 19 of 20 caught
    PASS  coverage  lines 99.687 % (956 of 959), branches 99.314 % (434 of 437)
    PASS  gatesim   24 of 24 items passed
    PASS  clocks    slew 32.4 ps at TT (at most 60), 0 of 11551 pins over

The bench figures of the workload run were one flit a cycle each way, 0.5
fills a cycle, a fill latency of 5 cycles, and 0.11 merges for each secondary
miss offered. Before the sign-off, ``make signoff-final`` ran the project's own
checks on the final: every floorplan check item passed (49.06% placed),
utilization read 50.52% against 56% and the SLVT share 2.05%, each damaged copy
failed, the scan shift passed all 16 chains on the placed and routed netlists,
and the four-state reset check passed the synthesized, placed and routed
netlists. ``make cell-breakdown`` counted 75,978 routed standard cells, 11,551
of them registers and 5,653 hold cells. After the run, ``make compare-layouts
compare-layouts-fails`` in the same checkout routed the base and compared the
two routed revisions, then the copy with one SRAM moved by a site::

    PASS compare_layouts 1245 pins and 16 macros alike
      differs: macro g_bank\[0\].u_bank.g_chain\[0\].u_chain.u_macro fakeram7_64x28 at (45.320, 91.200) N
               against fakeram7_64x28 at (45.374, 91.200) N
    FAIL compare_layouts 1 difference in 1245 pins and 16 macros

The base routed there, at commit d852930, has the same ``7_cts.odb`` and
``final.def``, byte for byte, as the fourth whole sign-off's build at be66541,
so the clock tree script's rule for far SRAM clock pins leaves the signed-off
base as it was.

A first try at the same sign-off, at commit e61ef15, failed one check:
``gatesim`` passed 22 of 24 runs, and ``test=reset_core`` failed from every
start on both netlists::

    BENCH FAIL cycle 1964: after rst_n: block not quiet after 1500 cycles (0 requests,
    0 retries, 0 replays, 0 fills awaited, 0 forwards inside)

The RTL run passed only because its bench variables started at zero. The
bench's random traffic holds a line's answer at the directory while it offers a
second miss to the line, and lets the answer go at that miss's Retry or merge.
A reset of ``rst_n`` alone dropped such a miss, so neither came and the answer
stayed held. The final revision's bench now releases every held line at the
reset (commit d852930), and all twelve runs then passed from three random
starts each on the RTL before this run. That try was stopped once the cause
was known, before its constraint audit, and is not counted as a verdict. An
earlier start of it had been killed by the machine running out of memory.

Open and unchecked
------------------

The surviving mutants are the chain SRAM write enable of bank 0 (full draw)
and bank 0's second replay slot (control draw), the same two that the base
keeps, with the arguments in ``doc/design_review.rst``. The drop and the SRAM
paths rest on typical-only SRAM views and are estimates. The release run
(``signoff run --release``) was not part of this run; ``release_1_0.rst``
records it.
