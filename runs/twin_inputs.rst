Gates with two inputs on one net
================================

The router's timer counts two inputs of one gate that carry one net as
switching together, and sign-off's timer takes them one at a time
(`hold_views.rst`_). Only the crossings from ``clk`` to ``cfg_clk`` were
padded for this so far. This record counts such gates in both revisions of
release 1.0 (commit 10c35f3), traces them to their cause, compares the hold
slack through them in both timers, and records the fix of the timing models
that the comparison led to and their removal from the final revision. Every
figure before the removal comes from the release build, which was only read.

Counts
------

``make twin-inputs VARIANT=REV TWIN_NETLIST=.../REV/flow/final.v`` counts the
cells of a routed netlist that have two or more input pins on one net, and
``make twin-inputs-fails`` shows the count rising by one on a copy with one such
AO32x1 added and stopping with exit code 2 on a missing netlist. A group is one
net on two or more pins of one cell, so a cell can hold two groups (A2 with A3
and B2 with B3 of an OA332x1). A net repeated within one term of an AND-OR or
OR-AND cell (A2 and A3) is counted apart from a net shared by two terms (A1 and
B1).

=====================================  ===========  ===========
figure                                 base         final
=====================================  ===========  ===========
cells in the routed netlist            68,351       71,746
cells with two inputs on one net       16,150       16,832
groups                                 19,101       20,157
groups within one term                 17,540       18,479
groups across terms                    1,561        1,678
groups in the synthesized netlist      19,192       20,225
=====================================  ===========  ===========

On the final revision the two targets print::

    twin_inputs: 71746 cells read from .../final/flow/final.v
    twin_inputs: 16832 cells have two or more inputs on one net, in 20157 groups: 18479 one term, 1678 across terms, 0 other
    twin_inputs: the damaged netlist counts 16833, one above 16832
    twin_inputs: cannot count: cannot read build/final/flow/reports/no_such_netlist.v: No such file or directory
    twin_inputs: the missing netlist stops the count as expected

Every such cell is an AND-OR or OR-AND cell. The largest kinds in the final
revision are AO32x1 with A2 and A3 tied (11,365 groups), OA332x1 with A2 and A3
(1,937) or B2 and B3 (1,877), AO332x1 with A2 and A3 (1,366) and AO221x1 with
A1 and B1 (464).

Cause
-----

Synthesis makes them. Its stage files hold the logic as generic assignments,
and the repeated pins appear only when the netlist is written in library
cells. The kit's cells with a wider term are the smaller ones (AO32x1 is
0.117 um2 against 0.131 um2 for AO22x1, and OA332x1 0.160 um2 against 0.175
um2 for OA222x2), so the mapper builds a two-input term in a three-input one
and ties the spare pin to a pin that is already used. Of the final's 20,157
routed groups, 17,511 are the same cell on the same net as in the synthesized
netlist. In 2,644 more, a repair or hold buffer was put on the net and both
pins moved to its output together. The router's repair made two: ``remap11093``
(an AO32x1 with A2 and A3 tied, from its own remapping) and ``_099053_``, whose
A3 and B1 it joined onto one net. None comes from the RTL, which instantiates
no logic cell, from the scan stitch, whose links end on flop pins, or from a
tie cell.

The nets were traced back through inverters and buffers to the nearest
register and forward to the register that the cell feeds. Final revision,
groups:

====================================================================  ========  ============
net                                                                   one term  across terms
====================================================================  ========  ============
a register's output back to its own D input (an enable's hold arm)    5,225     404
a register's output into other logic                                  9,105     241
logic, SRAM read data (495 groups) or an input port                   4,149     1,033
====================================================================  ========  ============

The registers that contribute most are the entry tags
(``g_bank[*].u_bank.g_entry[*].u_entry.tag``, 6,012 groups), the bank's
``queue_tag`` (1,344), the entries' ``tail`` and ``head``, ``u_ingress.forward_tag``,
``u_intake.head_addr`` and the bank's ``token_entry``. A typical case is the
enable arm of ``u_cfg.request_config[*]``: the flop's inverted output, through
an INVx1, drives A2 and A3 of an AO32x1 whose output is the same flop's D. The
base revision has the same mix (5,496, 8,632 and 3,412 within one term).

A net repeated within one term adds nothing to the function, because x AND x
is x, so those 17,540 (base) and 18,479 (final) groups serve no function. A
net shared by two terms is a factor of both (A1 (A2 + B2) in an AO221x1 with A1
and B1 tied), so those 1,561 and 1,678 groups serve the function and stay.

Hold through these gates in both timers
---------------------------------------

``scripts/twin_slack.tcl`` reads a routed revision and takes the hold slack at
the tied pins of every listed gate, which is the worst hold slack of every
path through them. The router's side reads the routed database and the
router's own parasitics (the SPEF of the release's timing models) in the
router. Sign-off's side reads, in the open timer, the layout database, SPEF,
libraries and constraints that sign-off's timing script of that corner names,
in the same order, and reproduces sign-off's worst slacks of the final (setup
+269.80 ps, hold +4.89 ps at FF). Both read ``constraints/func.sdc`` with its
driving cell, propagated clocks and 5% derates. A third reading runs the router
with ``TIMER_HOOK`` naming the setting in ``tools/`` that times tied inputs one
at a time.

The least hold slack through a tied pin, over every such gate, in ps. The
router reads its own parasitics, and sign-off's timer its own SPEF. The last two
columns give the median over all gates of the difference at each gate:

========  ======  ========  ===========  ========  ============  ==============
revision  corner  router,   router, one  sign-off  router minus  one at a time
                  together  at a time              sign-off      minus sign-off
========  ======  ========  ===========  ========  ============  ==============
base      SS      +34.0     +48.2        +46.2     -13.3         +1.3
base      TT      +20.1     +29.8        +29.0     -9.3          +0.8
base      FF      +11.0     +18.1        +17.9     -6.9          +0.6
final     SS      +40.9     +55.0        +53.9     -13.3         +1.3
final     TT      +28.5     +37.9        +36.4     -9.3          +0.8
final     FF      +17.2     +24.6        +20.4     -7.0          +0.6
========  ======  ========  ===========  ========  ============  ==============

The gates with the least hold slack, router (inputs together) against
sign-off, in ps. In the base they are the crossings from ``clk`` to
``cfg_clk`` that `hold_views.rst`_ padded. In the final they are register
transfers, one crossing and the paths from ``alloc_addr`` into
``u_intake.second_addr``:

========  ==============  ==================  ================================================  =============  =============  ==============
revision  gate, cell      tied net, pins      path                                              FF             TT             SS
========  ==============  ==================  ================================================  =============  =============  ==============
base      ``_081189_``    ``_024362_``        ``u_cfg.response_data[20]`` to                    +11.0 / +17.9  +20.1 / +29.0  +34.0 / +46.2
          AO32x1          A2 A3               ``u_cfg.axi_rdata[20]``
base      ``_064510_``    ``_019197_``        ``u_cfg.response_data[11]`` to                    +12.0 / +18.7  +21.2 / +30.0  +36.6 / +48.5
          AO32x1          A2 A3               ``u_cfg.axi_rdata[11]``
base      ``_064517_``    ``_019204_``        ``u_cfg.response_data[26]`` to                    +12.5 / +18.6  +22.6 / +30.3  +38.1 / +48.2
          AO32x1          A2 A3               ``u_cfg.axi_rdata[26]``
base      ``_081190_``    ``_024363_``        ``u_cfg.response_data[21]`` to                    +14.6 / +21.1  +25.4 / +33.7  +42.5 / +53.7
          AO32x1          A2 A3               ``u_cfg.axi_rdata[21]``
final     ``_087965_``    ``net11177``        ``g_bank[3].u_bank.chain_write_record[1]`` to     +17.2 / +24.2  +45.0 / +54.4  +93.8 / +107.4
          AO32x1          A2 A3               the address of bank 3's ``g_chain[1]`` SRAM
final     ``_096915_``    ``_027637_``        ``u_arbiter.skid_item[3]`` to                     +17.8 / +23.9  +28.5 / +37.0  +49.8 / +62.2
          AO32x1          A2 A3               ``u_arbiter.out_item[3]``
final     ``_085427_``    ``_006366_``        ``u_ingress.buffer[8]`` to                        +18.5 / +23.5  +29.9 / +36.4  +51.8 / +60.6
          OA331x1         B2 B3               ``u_ingress.forward_txn[7]``
final     ``_104000_``    ``net8392``         ``alloc_addr[5]`` to                              +18.6 / +20.4  +36.6 / +41.9  +75.3 / +83.1
          AO32x1          A2 A3               ``u_intake.second_addr[5]``
final     ``_086402_``    ``_026309_``        ``u_cfg.response_data[19]`` to                    +20.8 / +28.1  +29.1 / +38.6  +40.9 / +53.9
          AO32x1          A2 A3               ``u_cfg.axi_rdata[19]``
final     ``_104002_``    ``net11442``        ``alloc_addr[26]`` to                             +21.1 / +20.9  +39.9 / +42.6  +81.5 / +85.4
          AO32x1          A2 A3               ``u_intake.second_addr[26]``
========  ==============  ==================  ================================================  =============  =============  ==============

The slacks of every gate were written to the build folder and are not kept.
The commands, with the release build's paths, were as follows, where
``$ROUTER`` stands for the router's command line of ``tools/tools.mk``::

    CORNER=FF SIDE=router PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_DIR=.../final/flow \
        TWINS=twin_final.txt OUT=final_router_FF.tsv $ROUTER scripts/twin_slack.tcl
    CORNER=FF SIDE=signoff PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SIGNOFF_DIR=.../signoff/mshr-final \
        TWINS=twin_final.txt OUT=final_signoff_FF.tsv openroad -no_splash -no_init -exit scripts/twin_slack.tcl

``TWINS`` is the list that ``make twin-inputs`` writes to the reports folder.
Each router session took about 10 s and each session of sign-off's timer about
5 minutes, on one thread. The sign-off side reproduced sign-off's worst slacks
at every corner of both revisions (hold +21.88, +13.46, +5.53 ps in the base
and +15.20, +12.40, +4.89 ps in the final, at SS, TT and FF).

The router's timer reads the paths through these gates lower than sign-off
does, by a median of 7 ps at FF and 13 ps at SS, and timing the tied inputs one at a time
takes all of that back (the one-at-a-time reading sits a median 0.6 ps above
sign-off, from the router's heavier extraction). With both inputs switching
together the cell is faster, as `hold_views.rst`_ found on the AO32x1 of
``u_cfg.axi_rdata[29]``, so the router's reading is the physical one and
sign-off is the optimistic timer on these gates. Every path through such a gate
meets hold in both timers at every corner, and the least of them, +11.0 ps on
the base's crossing into ``u_cfg.axi_rdata[20]`` in the router at FF, is more
than twice the block's worst hold slack in sign-off. The block's worst path,
``alloc_addr[1]`` into ``u_intake.head_addr[1]`` (+4.9 ps at FF in the final),
enters its one such gate, the AO33x2 ``_105216_``, at an untied pin.

The tied inputs also move setup. At SS the router's timer reads the final's
worst setup at +55.8 ps with the inputs together and +61.6 ps with them one
at a time, on its own parasitics, where sign-off reads +67.8 ps.

Removal in the final revision
-----------------------------

The groups within one term can be removed only where synthesis builds them.
The base's netlist and layout stay as released, because its sign-off and
hand-off views were made from them and the final revision reads its grid
database, so the removal goes into the final revision only. It is made for
release 1.1, on the final revision with the corrected merge RTL of that
release.

The final revision's synthesis and repair now bar every three-input-term cell
that the mapper filled with a repeated pin: AO32, AO33, AO331, AO332, OA33,
OA331 and OA332, at every drive strength. The list is ``BARRED_CELLS`` in the
Makefile, set only for ``VARIANT=final``. The make include of the synthesis
tool passes it to the synthesis script only where it is set, so the base's
synthesis command is unchanged. The layout adds the list to
``dont_use_cells`` in ``flow/settings.tcl``, so that repair can't bring the
cells back. This also bars the uses of those cells that need all three pins
of a term.

The list grew over four synthesis runs after the first, each counted with
``scripts/twin_inputs`` on the synthesized netlist. Once a cell was barred,
the mapper filled the next larger three-input-term cell instead. The slack is
synthesis's own estimate with ideal clocks, in ps:

==============================  ======  ===========  ========  ========  =======================================
barred                          cells   area (um2)   slack     groups    largest kinds left
                                                               in one
                                                               term
==============================  ======  ===========  ========  ========  =======================================
none                            58,883  15,018.8     -108.6    18,858    AO32x1 (11,998), OA332x1 (3,683),
                                                                         AO332x1 (1,943), OA331x1 (1,044)
AO32x1, AO331x1, AO332x1,       57,239  15,226.1     -30.7     1,942     OA331x2 (834), AO332x2 (819)
OA331x1, OA332x1
the same, every drive strength  58,378  15,303.0     -0.8      1,501     AO33x2 (1,104), OA222x2 (234),
                                                                         OA33x2 (117)
and AO33, OA33 (kept)           58,214  15,328.5     +9.5      262       OA222x2 (209), AO221x1 and x2 (40),
                                                                         AO322x2 (13)
and OA222, AO322                61,217  15,510.9     -67.7     64        AO221x1 (64)
==============================  ======  ===========  ========  ========  =======================================

The list marked as kept is in the Makefile. The last row also bars OA222x2,
which 2,625 cells of the kept netlist use and 209 fill with a repeated pin.
It cost 3,003 cells and 77 ps of the estimate, so it was not laid out. The 64
groups left there are in AO221x1, which 3,828 cells use.

``make VARIANT=final route`` on the corrected merge RTL, before and after the
change, with release 1.0's final revision for reference. Slacks are the
finish stage's own, on the router's extraction, in ps. Cells and area come
from the finish stage (taps included), and the groups from
``make VARIANT=final twin-inputs`` on the routed netlist:

==============================  ===============  ==============  ===============
figure                          release 1.0      corrected RTL   corrected RTL,
                                                                 cells barred
==============================  ===============  ==============  ===============
synthesized cells               58,778           58,883          58,214
routed cells                    75,978           75,858          75,271
hold buffers                    5,653            5,469           5,539
utilization (limit 56%)         50.52%           50.54%          51.38%
SLVT share (limit 32%)          2.05%            1.07%           2.17%
setup slack, SS                 +55.8            +27.9           +71.4
hold slack, SS                  +15.1            +25.2           +20.5
hold slack, TT                  +12.0            +15.5           +14.1
hold slack, FF                  +8.3             +8.4            +7.5
overflow, router DRC            0, 0             0, 0            0, 0
groups in one term              18,479           18,752          261
groups across terms             1,678            1,840           762
==============================  ===============  ==============  ===============

Sign-off's slack and electrical checks were run on both new layouts
(``signoff run signoff/mshr_final.toml --only slack,electrical --out DIR``,
8 to 10 minutes each). Both passed on both. On the barred final::

    PASS  electrical   13 of 13 items passed, 449 s
    PASS  slack        36 of 36 items passed, 452 s
    figures: period_ns=1.176 setup_slack_ns=0.080197 hold_slack_ns=0.006557

In ps:

==============================  ===============  ==============  ===============
sign-off, ``func`` mode         release 1.0      corrected RTL   corrected RTL,
                                                                 cells barred
==============================  ===============  ==============  ===============
setup slack, SS                 +67.8            +47.8           +80.2
hold slack, SS                  +15.2            +24.2           +22.4
hold slack, TT                  +12.4            +14.9           +14.0
hold slack, FF                  +4.9             +7.2            +6.6
==============================  ===============  ==============  ===============

Before the change, sign-off's worst setup path was the finish stage's, from
``g_entry[12].u_entry.state[0]`` into ``slow_fill_state[0]`` of bank 3, and
its worst hold path at FF ran from ``scan_in[1]`` into
``u_egress.queue[6][20]``. After the change, the worst setup path at SS runs
from ``replay_ready`` into ``g_bank[3].u_bank.unsent[1]``, and the worst hold
path at FF from ``g_bank[0].u_bank.chain_write_data[14]`` into the
``wd_in[14]`` pin of that bank's ``g_chain[0]`` SRAM, which is an estimate on
the SRAM's typical view.

The layout before the change was built again for its sign-off run with
``BARRED_CELLS=`` on the make command line. Its synthesized netlist and the
finish stage's path reports equal those of the first build. The barred final
built again after it gave the same routed DEF (``e898c896...a098f6bf5799``).

In the finish stage, the worst setup path is the same in both new layouts, from
``g_bank[3].u_bank.g_entry[12].u_entry.state[0]`` to
``g_bank[3].u_bank.slow_fill_state[0]``. Before the change it ran through
fourteen AO32x1, AO331x1 and AO332x1 cells::

    27.9   slack (MET)

and after it the same logic runs through AO21x1, AO221x1 and AO322x2 cells::

    71.4   slack (MET)

The data reaches the D pin at 1,332.4 ps instead of 1,414.2 ps. The old path
spent 43 to 58 ps in each of its six AO331x1 cells. The cell area grew by
286 um2 (0.84 points of utilization). Hold at FF lost 0.9 ps in
the router's timer, and the worst hold path moved from
``g_bank[0].u_bank.walk_merges[0]`` into ``g_entry[12].u_entry.forwarded``
(+8.4 ps) to ``u_ingress.response_data[51]`` into
``g_bank[0].u_bank.g_entry[9].u_entry.ack[3]`` (+7.5 ps). The routed netlist
holds none of the barred cells, so repair brought none back.

The 261 groups left in one term are in cells that the list does not bar:
OA222x2 with A1 and A2 tied (208), AO221x1 and AO221x2 with A1 and A2 tied
(40) and AO322x2 with B1 and B2 or C1 and C2 tied (13). Barring OA222 and
AO322 as well cost more cells and slack than the 198 groups that it removed,
and AO221x1 is among the kit's most used cells. The groups across terms fell
from 1,840 to 762 because the barred cells that carried them are gone. They
serve the function and stay.

The placed netlist and the synthesized netlist of the barred final were
both proved equal to the RTL (``make VARIANT=final equiv``, and the same with
``EQUIV_SOURCE=build/final/synth/mshr.v``)::

    Verdict: EQUIVALENT (exit 0)

The base's synthesis script changed, so ``make VARIANT=base synth`` ran it
again. Its netlist kept the release's hash (``2f0cb8ad...0aa37f``), and
``make VARIANT=base route`` rebuilt its routed DEF as
``2e101f10...0096991``, that of release 1.0.

The route before the change took 6 min 32 s, with the base's synthesis and
grid, and the one after it 5 min 32 s. The base's route took 5 min 6 s, and
each sign-off run of slack and electrical checks 7.5 to 10 minutes.

These two layouts used the first correction of the re-check fault. The
release 1.1 layout of the final, with the correction that also holds a
refusal made in A2, is signed off whole in `signoff_final_run2.rst`_: setup
+91.6 ps at SS and hold +3.0 ps at FF, at an input port.

Release 1.1's final revision
----------------------------

On the routed netlist of that sign-off (commit 4f3d136),
``make VARIANT=final twin-inputs`` counts 1,050 cells with two inputs on one
net, in 1,056 groups: 269 within one term, all in the cells named above that
the list does not bar, and 787 across terms. ``scripts/twin_slack.tcl`` read
every one of them in both timers, on the layout database, parasitics and
libraries of that sign-off run for sign-off's side, and on the routed database
and the parasitics of the timing models for the router's. The least hold slack
through a tied pin, over all 1,050 gates, in ps:

======  ========  ========  ============
corner  router    sign-off  router minus
                            sign-off,
                            median
======  ========  ========  ============
SS      +68.3     +82.8     -5.0
TT      +42.0     +52.8     -3.4
FF      +26.6     +36.4     -2.3
======  ========  ========  ============

The least of them at FF is ``_084567_``, an AO221x1 with A1 and B1 on one net
(across terms), in both timers. Every path through a tied pin has at least
23 ps more hold slack than the revision's worst path (+3.0 ps at FF), which
enters no tied pin. The sign-off side read the revision's worst slacks as
+91.55 ps setup at SS and +3.00 ps hold at FF, as sign-off did.

The timing model at the input ports
-----------------------------------

The release's FF model of the final revision read hold +8.3 ps in its own
session, 3.4 ps above sign-off's +4.9 ps on ``alloc_addr[1]``. The model was
timed outside the block with ``scripts/model_hold.tcl``. It reads the model in
the open timer on a small wrapper (``tests/cases/model_ports.v``), drives the
ports with the constraints' BUFx4_ASAP7_75t_L or with an ideal edge, sets the
8 ps hold uncertainty, which the model's hold arcs leave out, and starts each
port at sign-off's budget reference (169.8 ps at FF, the clock
arrival of ``g_bank[0].u_bank.queue_tag[44]``).

The session's own +8.3 ps is on another path, into
``g_bank[1].u_bank.chain_write_data[26]``, and the session read
``alloc_addr[1]`` at +11.15 ps from a budget reference that it picks before it
reads the parasitics (``u_intake.head_addr[15]``, 3 ps later than sign-off's).
Neither touches the model's arcs, which start at the pins. Timed outside,
with ideal edges, the release model reads ``alloc_addr[1]`` at +8.19 ps, 3.3 ps
above sign-off, in two parts. With ideal edges it reads 1.6 ps higher than
under the BUFx4, because the ideal
edge on ``clk`` brings the capture clock forward more than the ideal edge on
the data port brings the data. That part is an assumption of the session and
goes into the integration notes. Under the same BUFx4 the model still read
1.7 to 2.7 ps above sign-off on the five worst input ports. That part was an
error: the model's parasitics came from the router's own extraction, which
held 140.5 pF of wire on the final against 129.6 pF in sign-off's SPEF from
the same rules. The extra load slows the paths from the input ports more than
the clock tree, which reads as more hold slack. A model written in the
router from sign-off's own SPEF read the five ports within 0.3 ps of
sign-off, which confirmed the cause. Two settings of the router's extraction
(``-cc_model 10 -context_depth 5``, and the process corner with the cut
resistances) left its total at 140.5 pF.

The views now take their parasitics from the open extraction
(``flow/views_parasitics.tcl``), on the routed DEF, with the platform's cut
resistances and the first model of the rules, as sign-off extracts. On the
final's routed DEF its SPEF equals sign-off's FF SPEF byte for byte apart
from the date line. The router reads it to write each corner's model
(``flow/views_timing.tcl``), and each corner's SPEF in the views is a copy of
it. The extraction stops when the platform's wire settings name no via
resistance, which was seen on a copy of the platform without those lines::

    Error: views_parasitics.tcl, 21 views: no via resistance in .../bad_platform/setRC.tcl

Input hold of the final's FF model under the constraints' BUFx4 (sign-off:
``signoff/mshr-final/timing/func/FF/hold.rpt`` of the release build, in ps):

======================  ========  =============  =========  ===========
port                    sign-off  release model  new model  new model,
                                                            ideal edges
======================  ========  =============  =========  ===========
``alloc_addr[1]``       +4.9      +6.61          +4.78      +6.43
``mesh_in_flit[41]``    +5.9      +8.01          +5.90      +7.56
``scan_in[2]``          +6.2      +8.73          +6.25      +7.92
``alloc_addr[14]``      +6.7      +8.57          +6.42      +8.05
``mesh_in_valid``       +6.7      +9.42          +6.62      +8.45
======================  ========  =============  =========  ===========

Each model session's own figures, before (the release's views) and after (the
new views, written in this build from the release's routed databases), next
to sign-off's, in ps:

==========================  ========  ========  ========  ========  ========  ========
figure                      base,     base,     base,     final,    final,    final,
                            release   new       sign-off  release   new       sign-off
==========================  ========  ========  ========  ========  ========  ========
setup slack, SS             +76.8     +92.3     +92.4     +55.8     +62.0     +67.8
setup slack, TT             +252.5    +254.0    +240.6    +217.2    +216.9    +212.2
setup slack, FF             +299.6    +298.8    +293.2    +270.7    +270.4    +269.8
hold slack, SS              +7.7      +8.1      +21.9     +15.1     +15.2     +15.2
hold slack, TT              +5.8      +6.0      +13.5     +12.0     +12.3     +12.4
hold slack, FF              +1.6      +1.7      +5.5      +8.3      +8.0      +4.9
==========================  ========  ========  ========  ========  ========  ========

The sessions time the pins with ideal edges, so their worst hold paths in the
base are still the crossings from ``clk`` to ``cfg_clk`` (`hold_views.rst`_), and
their figures are not the models' readings at a port. The base's setup at SS
now equals sign-off's. The final's stays 5.8 ps below it, which is about
what timing its tied inputs together costs in the router's timer at SS
(5.9 ps, above). The models keep the router's reading there,
which is the safe one for setup.

Not checked
-----------

The new views were written for both revisions into this build from the
release's routed databases, and were not handed over. The base's routed DEF
and GDS are untouched by the change, because the views only read them. The
model was compared with sign-off at FF on the five worst input ports of the
final only. The per-gate comparison used the router's release parasitics,
not the new extraction. SS and TT of the sign-off side ran only where the
table shows them. Sign-off's timer was not changed or wrapped. No whole
sign-off was run.

.. _hold_views.rst: hold_views.rst

.. _signoff_final_run2.rst: signoff_final_run2.rst
