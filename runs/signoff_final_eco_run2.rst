Second whole sign-off of the merge-on revision: the repaired RTL
================================================================

The merge-on revision (``final_eco``) of the repaired RTL (``repairs_layout.rst``)
was signed off with ``make signoff-final-eco SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 04d4c1f beside the locked limits, with an empty build
folder. The call built the final's layout and the merge-on revision's ECO
stage, views and own checks, and ran ``signoff run
signoff/mshr_final_eco.toml --record``. It took 36 minutes, 32 of them in the
audit of the ``func`` mode at SS::

    SIGNOFF PASS mshr-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record wrote the revision's rows of ``runs/signoff.csv``. The final's and the
merge-on revision's routed DEFs of this build are byte for byte those of the
layouts that ``repairs_layout.rst`` measures (sha256 476c44084723... and
7e81680aa187...).

Two earlier calls on this RTL did not finish. The first (commit 04e499e) was
stopped when the linger counter was found to wrap from 0 (commit 8a7a55e). The second (commit dad05e3) failed the crossing and
electrical checks, and was stopped once those had failed::

    FAIL  crossings    2 of 3 items passed, 225 s
            fail synchroniser/rst_n: rst_n to u_cfg.core_resetting: stage 1 of 2 (u_cfg.core_resetting) must
            feed one flip-flop of its own clock and nothing else, and feeds axi_arready, axi_awready, axi_wready
            and 39 more
    FAIL  electrical   12 of 13 items passed, 303 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: alloc_valid, replay_ready

Commits 53be172 and 83f129d mend both.

Metal-only change
-----------------

The frozen check compared the routed DEF with the final's
(``build/final/flow/final.def``) and kept the base layers, ports, pins, pin
order and outline, each with 0 changes. Cells added, removed, resized and moved
are 0, and 35 nets were routed again (the stage counts 34 that it touched).
The ECO uses 17 spare cells in 8 clusters: the capture flop of
``axi_wdata[7]`` (``spare_strip6_flop``) with its AO22, inverter and two hold
cells; ``MERGE_ON`` (``spare_grid0_4_flop``) with its AO22, inverter and hold
cell; the read-back OAI22 and inverter in ``strip4``; four buffers in
``grid1_4``, ``grid2_4``, ``grid3_4`` and ``grid3_3``; and the A2 hit gate, an
OAI22 and an inverter, in ``intake3``.

``equiv`` proved 11,690 of 11,690 registers and 754 of 754 outputs of the
routed netlist equal to the patched RTL synthesized afresh (59,601 cells), and
``rtl`` passed against the RTL itself. ``crossings`` passed 3 of 3 and
``electrical`` 13 of 13.

Figures
-------

==================================  ================================  ================================
figure                              first sign-off, 42d4bab           this run, 04d4c1f
==================================  ================================  ================================
setup slack at SS, TT, FF           +100.9, +203.8, +261.5 ps         +86.8, +203.2, +262.0 ps
worst setup path at SS              the final's                       ``u_intake.check_addr[24]`` to bank
                                                                      2 entry 10's clock gate enable
hold slack at SS, TT, FF            +19.8, +15.0, +6.9 ps             +14.3, +7.3, +2.0 ps
worst hold path at FF               the final's                       ``alloc_ctx[8]`` to
                                                                      ``u_intake.second_ctx[8]``
output setup at SS, hold at FF      --                                +156.1 ps, +43.7 ps
``shift`` setup at SS               --                                +3.28 ns
utilization                         51.68%                            52.27%
cell area                           10,365.2 um2                      10,566.8 um2
synthesized cells, registers        58,453, 11,554                    59,601, 11,690
wire, vias                          712,481 um, 769,392               739,462 um, 784,463
power on the workload at TT         81.45 mW                          82.09 mW
static drop VDD, VSS                --                                1.601%, 1.708%
clock skew, port skew at SS         --                                34.2 ps, 18.2 ps (clk)
bench cycles                        5,525                             5,511
line and branch coverage            --                                99.70%, 99.34%
mutants caught                      --                                29 of 30, 19 of 20
gate-level runs                     24 of 24                          24 of 24
==================================  ================================  ================================

Both runs leave ``MERGE_ON`` at 0 on the workload, so the power is the
merging-off figure. The hold slack at FF is 4.9 ps below the first run's, on an
input port through its port buffer, which the repair stage now keeps
(``repairs_layout.rst``); it is the same path at every corner.

The two mutants that survive are the known ones (9, the bank 0 chain SRAM's
write enable held at 1; 95, bank 0's second replay slot), for which
``doc/design_review.rst`` argues that no input sequence shows them. The two
that survived the bench before this checkout (an entry's epoch inverted, and
the reset value of an entry's linger counter) are caught here by
``epoch_every_entry`` and ``rst_first_miss_stale``. The lines not covered are
those of mutant 95's condition (``mshr_bank.sv`` 994 to 996 of the patched
copy), and the two branches not covered are the replay queue's head compare
while a release is active with a dequeue (lines 760 and 761).

The clock crossing margins of this layout are in ``repairs_layout.rst`` and the
integration notes.
