Third whole sign-off of the final revision
==========================================

The final revision with spare cells (``runs/final_spares.rst``) was laid out
again and signed off with ``make signoff-final SIGNOFF_FLAGS=--record`` on a
clean checkout beside the locked limits, with an empty build folder. The
checkout was commit 8a11038 for the first attempt and 9096eda for the second.
Between them lie the sign-off time-outs and the make and script changes of the
merge-on revision, which leave every stage of the final as it was. The run built the base through detailed placement, the
final's synthesis, equivalence, layout, views and own checks, and then ran
``signoff run signoff/mshr_final.toml --record``.

The first attempt failed ``clocks``, ``sdc``, ``constrained`` and
``exceptions``, and only on a time-out: the audit of the ``func`` mode at SS
had written its facts for 942 of the 988 ports when its hour ran out. Every
other check passed. The machine was running other layouts at the time. The
configuration now sets ``patience = 2``, which doubles every time-out, and the
second attempt reused the layout, views and own checks of the first, whose
content stamps were unchanged, and ran the sign-off again. With no layout
running beside it, its audit took 56 minutes, and the whole call 80 minutes::

    SIGNOFF PASS mshr-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record wrote the final's rows of ``runs/signoff.csv``, which replace those of
the second whole sign-off (release 1.1).

Timing
------

=============================  ===============  ===============  ===============
figure                         SS               TT               FF
=============================  ===============  ===============  ===============
setup slack, ``func`` (ps)     +100.9 (+91.6)   +205.4 (+209.6)  +260.3 (+266.1)
hold slack, ``func`` (ps)      +19.8 (+18.8)    +15.0 (+10.9)    +6.9 (+3.0)
setup slack, ``shift``,        +5.75            +6.12            +6.33
registers (ns)
setup slack, ``shift``,        +3.21            +3.42            +3.53
outputs (ns)
=============================  ===============  ===============  ===============

Release 1.1's figures are in brackets. Both margins that release 1.2 must
keep hold: +100.9 ps of setup at SS against +91.6, and +6.9 ps of hold at FF
against +3.0. The worst setup path at SS is the ``cfg_rst_n`` bound into the
first stage of its synchronizer, and the worst register path stays above it,
because global routing now repairs setup to a margin
(``runs/final_spares.rst``). The worst hold path at FF is bank 0's
``chain_write_data[13]`` into its chain SRAM, which rests on the SRAM's
typical-only view and is an estimate.

The ``shift`` figure of ``runs/signoff.csv`` is the lower of the two ``shift``
rows, +3.21 ns at SS, from ``rst_n`` to ``mesh_out_valid`` under the 7 ns
reset bound less the 3 ns output budget. Release 1.1 recorded +5.85 ns, close
to the register row here. The base's routed layout, byte for byte that of
release 1.1, read again by ``signoff run signoff/mshr.toml -D variant=base -j 4
--only slack --out build/signoff/base_slack``, gives +5.97 ns on its registers,
release 1.1's base figure, and +3.27 ns on its outputs along the same path. The
figure now takes the output paths in, so its fall from release 1.1 is the
figure's and not the layout's. The
base's ``func`` figures in that run are release 1.1's, +92.4 ps of setup at SS
and +5.5 ps of hold at FF.

From the report::

    PASS  frozen    ports, pins, pin_order, outline: 0 changes
    PASS  goals     utilisation_pct 51.682 (at most 56)
                    bench_max_fill_latency_cycles 5 (at most 6)
    PASS  ir        drop/VDD 1.5843 % (at most 2), 11.1 mV at g_bank[1].u_bank.g_chain[1].u_chain.u_macro
                    drop/VSS 1.6424 % (at most 2), 11.5 mV at g_bank[2].u_bank.u_context.u_macro
    PASS  power     81.49 mW on the run test=workload,revision=final, mode func, corner TT
    PASS  coverage  lines 99.689 %, branches 99.318 %
    PASS  mutants   all 29 of 30, control 19 of 20
    PASS  gatesim   24 of 24 runs
    PASS  equiv     11552 of 11552 registers, 754 of 754 outputs
    PASS  lvs       0 shorts, 0 of 73644 nets open

Figures
-------

=================================  ============  ============
figure                             release 1.1   this run
=================================  ============  ============
synthesized cells                  58,359        58,359
routed standard cells              75,142        76,106
spare cells among them             none          684
utilization, routed                51.31%        51.68%
SLVT share                         4.11%         4.29%
cell area (um2)                    10,238.5      10,365.2
wire length (um)                   713,428       712,083
power on the workload, TT (mW)     81.37         81.49
static drop, VDD and VSS           1.585%,       1.584%,
                                   1.641%        1.642%
merges per secondary miss          0.744         0.744
workload cycles                    5,511         5,511
=================================  ============  ============

The synthesized netlist is release 1.1's, so the bench, coverage and mutant
figures are unchanged. The surviving mutants are 9 and 95 as before. The
spares add 0.37 points of utilization and 0.12 mW, because their inputs are
tied and their flops only load the clock. The own checks in the same call
passed: utilization and SLVT share (and their damaged copies failed), the cell
breakdown, scan shift on the placed and routed netlists (16 of 16 chains), and
the four-state reset check (12 of 12 outputs known).

Not checked
-----------

``antenna``, ``rebuilt``, ``levels`` and ``faults`` were not applicable, as in
the earlier runs. The DRC deck ran on 76 of the die's 378 windows, and the kit
has no LVS deck, so LVS traced the metal and vias to the cells' pins.
