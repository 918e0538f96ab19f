Layout of the repaired RTL
==========================

Four faults of the RTL, shown at the ports by directed cases, were repaired in
all three revisions, and each revision was laid out again in the frozen
outline, with the same pins, pin order and SRAM places:

* an ack-completed fill no longer waits while stage A2 holds a miss of its
  bank, only in the cycle in which an allocation writes the bank's context
  SRAM;
* a miss is refused for a queued forward of its line that transfers at the
  replay port at any edge from its acceptance to its decision, and a miss once
  refused stays refused while A2 holds it;
* an entry that returns to FREE stays in the A1 compare, and is not allocated,
  until the misses that the skid buffer held at its release have left A1;
* the ``clk`` logic enters reset three edges after its synchronizer, at a+5,
  and the AXI4-Lite port, which sees the synchronizer on ``cfg_clk``, takes no
  transfer from the edge after the first that sees it, so every transfer that
  it takes is served and answered.

The bench cases are in ``test=fill_wait`` (``ack_fill_behind_refusal``,
``ack_fill_behind_full_fifo``), ``test=alloc``
(``alloc_upgrade_beside_sent_forward``, ``alloc_refused_past_sent_forward``,
``alloc_at_release``, ``alloc_skid_at_release``), the merge-on run
(``merge_on_at_release``) and ``test=reset_core`` (``rst_axi_sweep``,
``rst_axi_answered``). Each fails on the RTL of commit 672e5bf and passes on
the repaired RTL; the failing lines are in the commit messages of the cases.

Layout
------

The stages and settings are those of the earlier layouts, with the changes
below, which the repaired netlists needed.

Detailed routing of the base left one fault, three in the check: an
end-of-line spacing fault on M6 between two nets (``net2406``, ``net2408``)
that a repair buffer drives to adjacent pins at the east edge of bank 3's line
SRAM, at (234.9, 70.6) um. A second routing pass on the routed database, which
keeps the sound wires, left the same fault. With those two nets routed first
the route closed, and so it did with every net of an SRAM pin routed first
(2,593 nets): the SRAM pins sit side by side on M4 at the macro edges, and
their ways in are the tightest in the block. ``flow/detail_route.tcl`` now
routes the SRAM nets first in every revision, through a router hook in
``tools/`` (commits 69fee56 and d3de54e).

The first whole sign-off of the merge-on revision on the repaired RTL (commit
dad05e3, stopped once these had failed) failed two checks:

* electrical: ``port_buffers: 2 ports meet logic with no buffer or pad
  between: alloc_valid, replay_ready``. Setup repair at the final's 45 ps
  margin had taken the two port buffers into the logic behind them (the base,
  repaired at a zero margin, kept them). ``flow/repair.tcl`` now makes every
  port buffer dont_touch once it is placed (commit 83f129d).
* crossings: ``rst_n to u_cfg.core_resetting: stage 1 of 2 must feed one
  flip-flop of its own clock and nothing else``. The AXI4-Lite port's view of
  the reset went through the test-mode bypass, which synthesis built with a
  consensus term that the case analysis of ``test_mode`` cannot block, so the
  ``cfg_clk`` flop was taken for the first stage of a synchronizer of the pin.
  The port now samples the synchronizer's flop alone in every mode (commit
  53be172).

A partial sign-off (``--only crossings,electrical``) passed both on the next
merge-on layout, and so did the whole sign-offs of all three revisions.

The merge-on stage finds its nets by the structure that synthesis gives the
registers it changes, and each RTL change moved that structure. On the
repaired final, synthesis builds the load of ``u_cfg.response_data[7]`` through
an OAI21 over an AO21, where the stage looked for an AO21 over an AOI21; the
stage takes either form (commit cad47e2). The hold mux of ``u_intake.a2_hit``
was folded first into an AO21 over AND pairs, then into an OAI21 whose OR pair
holds the flag with the complement of the term. The stage now takes the hold
term from an AND pair of the flag's own logic, or else from one of the A2
context registers, which load in the same cycles (commit 04d4c1f); on this
final it comes from ``a2_ctx[0]``. Equivalence of the merge-on netlist with its
RTL proves the choice in every case.

Figures at the finish stage
---------------------------

The router's timer on the extracted routes, layouts of commit 04d4c1f, built in
a working tree at that commit. Each routed DEF is byte for byte that of the
revision's whole sign-off (``signoff_final_eco_run2.rst``,
``signoff_final_run4.rst``, ``signoff_run5.rst``).

===========================  ================  ================  ================
figure                       base              final             merge-on
===========================  ================  ================  ================
setup slack at SS            +58.1 ps          +76.7 ps          +76.7 ps
hold slack at FF             +5.2 ps           +0.2 ps           +0.2 ps
standard cells               74,483            78,292            78,292
hold cells                   5,923             5,751             5,751
cell area                    9,842.9 um2       10,690.6 um2      10,690.6 um2
utilization                  49.79%            52.27%            52.27%
SLVT share                   4.11%             5.72%             5.72%
global route overflow        0                 0                 --
router violations            0                 0                 0
===========================  ================  ================  ================

The final's worst hold path at the finish stage is the input ``alloc_ctx[8]``
through its port buffer to ``u_intake.second_ctx[8]``, at +0.2 ps; sign-off's
timer reads it at +2.8 ps in the final and +2.0 ps in the merge-on revision,
and the base's worst, into a line SRAM's write data, at +2.7 ps. The ECO uses 17 spare cells in 8 clusters
and routes 34 nets again. Its two new short paths read +27.0 ps
(``axi_wdata[7]`` to the capture flop) and +35.8 ps (capture flop to
``MERGE_ON``) of hold at FF in the stage's own timer, and the path into
``u_intake.a2_hit`` +78.1 ps of setup at SS.

Clock crossing margins
----------------------

``make crossing-margins`` on the same layouts, one corner a run, with the
parasitics of the timing models and an ideal edge at both clock pins. Trail is
how far the ``clk`` edge may come after the ``cfg_clk`` edge at the pins, lead
how far before.

========  ========================  ========================  ========================
corner    base trail / lead         final trail / lead        merge-on trail / lead
========  ========================  ========================  ========================
SS        88.1 / 48.4 ps            127.5 / 22.2 ps           119.1 / 22.1 ps
TT        49.9 / 33.4 ps            75.4 / 14.4 ps            72.2 / 14.4 ps
FF        27.6 / 24.2 ps            45.2 / 7.8 ps             44.8 / 7.8 ps
========  ========================  ========================  ========================

Every bound is a hold: ``cfg_clk`` to ``clk`` for the trail and ``clk`` to
``cfg_clk`` for the lead. In the merge-on revision the trail is bound by the
ECO's path from the capture flop to ``MERGE_ON`` at SS and TT. The reading was
checked on the base of commit dad05e3 at FF by moving one clock at its source
by the margin found then (``make crossing-shift``): with ``cfg_clk`` 28.0 ps
late the ``clk`` to ``cfg_clk`` hold read -0.0 ps, and with ``clk`` 30.3 ps
late the ``cfg_clk`` to ``clk`` hold read -0.0 ps, each other slack moving by
the shift.
