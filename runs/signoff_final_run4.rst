Fourth whole sign-off of the final revision: the repaired RTL
=============================================================

The final revision of the repaired RTL (``repairs_layout.rst``) was signed off
with ``make signoff-final SIGNOFF_FLAGS=--record`` on the clean checkout of
commit 04d4c1f in which the merge-on revision had just been signed off
(``signoff_final_eco_run2.rst``). Make rebuilt nothing of the final, whose
stages were already built from that commit, and built the base through
detailed placement for the frozen check. The call then ran ``signoff run
signoff/mshr_final.toml --record`` and took 34 minutes, 32 of them in the
audit of the ``func`` mode at SS::

    SIGNOFF PASS mshr-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record wrote the revision's rows of ``runs/signoff.csv``. The routed DEF is the
one that ``repairs_layout.rst`` measures (sha256 476c44084723...), and the
merge-on revision's ECO starts from it.

The frozen check compared the routed DEF with the base's placed DEF of the
same build and found ports, pins, pin order and outline with 0 changes. The
spare cells are those of the spare-cell final (``final_spares.rst``): 684 in 57
clusters, the farthest point 18.9 um from a cluster.

Figures
-------

==================================  ================================  ================================
figure                              third sign-off, 9096eda           this run, 04d4c1f
==================================  ================================  ================================
setup slack at SS, TT, FF           +100.9, +205.4, +260.3 ps         +86.8, +202.7, +262.7 ps
worst setup path at SS              --                                ``u_intake.check_addr[24]`` to bank
                                                                      2 entry 10's clock gate enable
hold slack at SS, TT, FF            +19.8, +15.0, +6.9 ps             +13.6, +6.9, +2.8 ps
worst hold path at FF               --                                ``alloc_ctx[8]`` to
                                                                      ``u_intake.second_ctx[8]``
``shift`` setup at SS               +3.21 ns                          +3.28 ns
utilization                         51.68%                            52.27%
cell area                           10,365.2 um2                      10,566.8 um2
synthesized cells, registers        58,359, --                        59,567, 11,688
wire, vias                          712,083 um, --                    739,049 um, 784,279
power on the workload at TT         81.49 mW                          82.05 mW
static drop VDD, VSS                1.584%, 1.642%                    1.600%, 1.706%
merges per secondary miss           0.744                             0.764
bench cycles                        5,511                             5,531
line and branch coverage            99.69%, 99.32%                    99.70%, 99.34%
mutants caught                      29 of 30, 19 of 20                29 of 30, 19 of 20
gate-level runs                     24 of 24                          24 of 24
==================================  ================================  ================================

Setup at SS fell by 14.1 ps, on a path from A2's address copy into an entry's
clock gate enable. Hold at FF fell by 4.1 ps, on an input port whose buffer the
repair stage now keeps (``repairs_layout.rst``). The merges per secondary miss
read 0.764 from the first repair commit on (the final's bench at 124b666). The
two surviving mutants are the known ones (9 and 95, ``doc/design_review.rst``).
The audit took 32 minutes, where the third run's took 56.
