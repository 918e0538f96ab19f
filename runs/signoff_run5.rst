Fifth whole sign-off of the base revision: the repaired RTL
===========================================================

The base revision of the repaired RTL (``repairs_layout.rst``) was signed off
with ``make signoff-base SIGNOFF_FLAGS=--record`` on the clean checkout of
commit 04d4c1f in which the merge-on and final revisions had just been signed
off (``signoff_final_eco_run2.rst``, ``signoff_final_run4.rst``). Make built the
base's layout after detailed placement, its views and own checks, and ran
``signoff run signoff/mshr.toml -D variant=base --record``. It took 28
minutes, 25 of them in the audit of the ``func`` mode at SS::

    SIGNOFF PASS mshr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record wrote the revision's rows of ``runs/signoff.csv``. The routed DEF is the
one that ``repairs_layout.rst`` measures (sha256 4077fce6f5c6...); its GDS
digest (``scripts/gds_digest``, dates zeroed) is 3a78d144bdd7... over
14,792,350 records. It replaces the layout of releases 1.0 and 1.1, whose RTL
had the four faults.

In the same checkout ``make compare-layouts`` found the final's and the
merge-on revision's routed layouts alike with the base's (1,245 pins and 16
SRAMs), and ``make compare-layouts-fails`` failed the copy with one SRAM moved,
as it must.

Figures
-------

==================================  ================================  ================================
figure                              fourth sign-off, release 1.1      this run, 04d4c1f
==================================  ================================  ================================
setup slack at SS, TT, FF           +92.4 ps at SS                    +74.2, +196.0, +253.0 ps
worst setup path at SS              --                                ``u_ingress.forward_tag[115]`` to
                                                                      bank 2 entry 15's clock gate
                                                                      enable
hold slack at SS, TT, FF            +21.9, +13.5, +5.5 ps             +24.7, +14.4, +2.7 ps
worst hold path at FF               --                                ``u_ingress.response_data[45]`` to
                                                                      bank 2's line SRAM ``wd_in[45]``
``shift`` setup at SS               +5.97 ns (registers)              +3.24 ns
utilization                         49.12%                            49.79%
SLVT share                          3.39%                             4.11%
cell area                           9,614 um2                         9,719.0 um2
synthesized cells, registers        55,775, --                        56,948, 11,228
wire, vias                          --                                718,635 um, 782,308
power on the workload at TT         80.9 mW                           81.24 mW
static drop VDD, VSS                1.589%, 1.603%                    1.577%, 1.605%
bench cycles                        5,531                             5,517
line and branch coverage            99.66%, 99.24%                    99.67%, 99.27%
mutants caught                      29 of 30, 18 of 20                29 of 30, 19 of 20
gate-level runs                     24 of 24                          24 of 24
==================================  ================================  ================================

The shift figure of this sign-off counts output paths too, so it is not
comparable with release 1.1's register figure. The two surviving mutants are
the known ones (9 and 95, ``doc/design_review.rst``). The worst setup path at
TT and FF is ``rst_n`` into the core synchronizer, and the output setup path
at SS starts at the reset hold chain (``u_reset_core.g_hold.hold[1]`` to
``alloc_ready``, +131.4 ps).
