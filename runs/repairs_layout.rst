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

The stages and settings are those of the earlier layouts, with two changes
that the repaired netlists needed.

Detailed routing of the base left one fault, three in the check: an
end-of-line spacing fault on M6 between two nets (``net2406``, ``net2408``)
that a repair buffer drives to adjacent pins at the east edge of bank 3's line
SRAM, at (234.9, 70.6) um. A second routing pass on the routed database, which
keeps the sound wires, left the same fault. With those two nets routed first
the route closed, and so it did with every net of an SRAM pin routed first
(2,593 nets): the SRAM pins sit side by side on M4 at the macro edges, and
their ways in are the tightest in the block. ``flow/detail_route.tcl`` now
routes the SRAM nets first in every revision (commit 69fee56). The final's
route closed both ways.

The merge-on stage finds its nets by the structure that synthesis gives the
registers it changes. On the repaired final, synthesis builds the load of
``u_cfg.response_data[7]`` through an OAI21 over an AO21, where the stage
looked for an AO21 over an AOI21, and folds the hold mux of ``u_intake.a2_hit``
into the logic of its next state, where it looked for one AO222. The stage now
takes either form of the read data (commit cad47e2), and follows the hit
flag's own value through the AND pairs of its next state to the one term that
holds it (commit dad05e3). Equivalence of the merge-on netlist with its RTL
proves the choice.

Figures at the finish stage
---------------------------

The router's timer on the extracted routes, layouts of commit dad05e3 (the
base was built in a working tree at that commit; the final and merge-on
layouts are those of the sign-off run below, byte for byte).

===========================  ================  ================  ================
figure                       base              final             merge-on
===========================  ================  ================  ================
setup slack at SS            +53.5 ps          +82.8 ps          +62.6 ps
hold slack at FF             +8.7 ps           +6.1 ps           +6.1 ps
standard cells               74,510            77,398            77,398
hold cells                   6,045             5,450             5,450
cell area                    9,839.5 um2       10,632.5 um2      10,632.5 um2
utilization                  49.78%            52.10%            52.10%
SLVT share                   1.08%             6.11%             6.11%
global route overflow        0                 0                 --
router violations            0                 0                 0
===========================  ================  ================  ================

The merge-on revision's worst setup path is the one into ``u_intake.a2_hit``,
which passes the ECO's gate. The ECO uses 17 spare cells in 8 clusters and
routes 34 nets again. Its two new short paths read +22.6 ps (``axi_wdata[7]``
to the capture flop) and +30.4 ps (capture flop to ``MERGE_ON``) of hold at
FF.

Clock crossing margins
----------------------

``make crossing-margins`` on the same layouts, one corner a run, with the
parasitics of the timing models and an ideal edge at both clock pins. Trail is
how far the ``clk`` edge may come after the ``cfg_clk`` edge at the pins, lead
how far before.

========  ========================  ========================  ========================
corner    base trail / lead         final trail / lead        merge-on trail / lead
========  ========================  ========================  ========================
SS        105.8 / 48.9 ps           117.4 / 28.9 ps           100.3 / 28.7 ps
TT        58.5 / 37.1 ps            67.0 / 20.8 ps            56.9 / 20.7 ps
FF        30.3 / 28.0 ps            37.2 / 15.0 ps            32.1 / 14.8 ps
========  ========================  ========================  ========================

Every bound is a hold: ``cfg_clk`` to ``clk`` for the trail and ``clk`` to
``cfg_clk`` for the lead. In the merge-on revision the trail is bound by the
ECO's path from the capture flop (``spare_strip6_flop``) to ``MERGE_ON``
(``spare_grid0_3_flop``). The reading was checked on the base at FF by moving
one clock at its source by the margin found (``make crossing-shift``): with
``cfg_clk`` 28.0 ps late the ``clk`` to ``cfg_clk`` hold read -0.0 ps, and with
``clk`` 30.3 ps late the ``cfg_clk`` to ``clk`` hold read -0.0 ps, each other
slack moving by the shift.
