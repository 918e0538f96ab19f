Final revision with spare cells
===============================

The final revision was laid out again from the base's grid database with
clusters of spare cells, so that a later metal-only ECO (a CONFIG bit with two
flops, about ten gates and hold padding) can be made without moving any cell.
The layout commands were ``make VARIANT=final route placement-picture
check-floorplan spares-fails``. Every stage up to scan stitching gave the same
database as release 1.1 byte for byte, so the spares are the only change to
the placement that they start from.

Spare clusters
--------------

The stage ``flow/spares.tcl`` runs after scan stitching and before repair, and
writes ``4_2_spares.odb``. Each cluster is placed by query from the row
segments, which stop at the SRAM halos, and is named ``spare_CLUSTER_KIND``:
``grid*`` over the bank columns, ``strip*`` in the west strip and ``intake*``
beside the allocation intake. The settings are in ``flow/settings.tcl``.

==============================  =====================================================
group                           placement
==============================  =====================================================
grid, 43 clusters               9 x 5 points over the bank columns, 27.3 x 26.1 um
                                apart, each moved to the nearest free spot of two
                                rows. The points on the line SRAMs of banks 1 and 2
                                moved to the SRAMs' upper edges, beside the points
                                above them, and those two points were left out.
west strip, 8 clusters          x 9.1 um, 16.3 um apart from y 9.2 to 123.7 um. Their
                                flops take ``cfg_clk``.
allocation intake, 6 clusters   centres of six groups of the 495 ``u_intake.*`` cells,
                                found by k-means, at x 47 to 168 um
==============================  =====================================================

A cluster holds 12 cells in two rows, 2.59 um wide. The gates and ties are
dont_touch. The flops are not, because the tree builder stops on a dont_touch
register. Every input is tied low by the cluster's own tie cell (flop D, SE
and SI included), and no output is connected.

==========================  ======  ====================
cell                        count   area (um2)
==========================  ======  ====================
SDFHx1_ASAP7_75t_L          57      20.8
NAND2x1_ASAP7_75t_L         57      5.0
NOR2x1_ASAP7_75t_L          57      5.0
INVx2_ASAP7_75t_L           114     6.6
BUFx4_ASAP7_75t_L           57      5.8
HB1xp67_ASAP7_75t_R         57      3.3
HB3xp67_ASAP7_75t_R         57      5.0
AOI22x1_ASAP7_75t_L         57      8.3
OAI22x1_ASAP7_75t_L         57      8.3
AO22x1_ASAP7_75t_L          57      7.5
TIELOx1_ASAP7_75t_L         57      2.5
total                       684     78.1 (0.23% of the core)
==========================  ======  ====================

The 684 spare cells are 0.90% of the 76,106 routed cells. The stage samples
every row at 1 um and stops if a sample lies more than 25 um from the nearest
cluster's centre. The farthest sample was 19.0 um away at (100.1, 28.2) when
the clusters were placed, and 18.9 um in the finish stage, which measures it
again on the routed layout and checks that each cluster still holds every
kind. With the middle grid column removed (``make VARIANT=final
spares-fails``) the stage stops::

    spares: clusters grid4_* removed
    spares: FAULT the row at (140.1, 131.6) lies 30.1 um from the nearest cluster, more than 25.0 um

Spare flops on the clock trees
------------------------------

The clock tree stage hangs each spare flop, after the trees are built and
``cfg_clk`` is balanced and before repair, on the ungated leaf whose nearest
register lies closest. The first try put the flops of the east edge and of
the lower west strip straight on leaves up to 61.7 um away, and stopped::

    cts: clock pin slew at TT at most 67.10 ps, at spare_grid8_1_flop/CLK

A flop more than 10 um from that register now gets a copy of the leaf's
driver beside it, fed from the leaf driver's input net as the SRAMs' copies
are. That took 13 copies (``clkbuf_spare_*``), and the worst clock pin slew at
TT fell to 37.3 ps after the tree and 34.7 ps after routing. Using a spare
flop later therefore changes no tree.

The spare flops are created after scan stitching, so they are on no chain, and
``scan_chains.txt`` does not list them. The scan shift test reads only that
list, so it needs no change. The floorplan check counts a flop named
``spare_*_flop`` apart from the scan flops, and fails it if its SE or SI is not
tied low::

    PASS chains             16 chains, chains 0 to 14 within 10%, chain 15 on cfg_clk alone, 57 spare flops off the chains
    FAIL chains             1 faults, such as spare flop spare_grid0_0_flop has SE or SI untied

The second line comes from a copy of the placed DEF with one flop's SI taken
off its tie net.

Setup margin
------------

The first routed layout read +66.7 ps of setup slack at SS in sign-off, 25 ps
below release 1.1. The spares change the legalized placement, and the clock
tree built on it is 14 ps deeper at SS (mean arrival 334.0 ps against 320.4).
The router's setup estimate before repair at global route was -36.5 ps, where
release 1.1 had met setup there, and repair to a zero margin stopped at
+17.0 ps. The reset inputs lost most, because their 500 ps bound counts from
the mean clock arrival. The path from ``rst_n`` to ``u_reset_core.stage1`` read
+84.6 ps, where release 1.1 read +109.0 ps with 13.8 ps less tree and SLVT
cells on the path.

Global route now repairs setup to 45 ps in the final revision, and the reset
inputs to a bound 25 ps tighter, which is set back after the repair. The base
keeps a zero margin. With the margin, setup at SS and hold at every corner
are at or above release 1.1's. The whole final layout took 5 minutes on 4
threads, and each sign-off slack check 15 minutes.

==================================  ================  =================  =================
figure                              release 1.1       spares, first try  spares, margin
==================================  ================  =================  =================
setup slack at SS, sign-off         +91.6 ps          +66.7 ps           +100.9 ps
setup slack at TT, FF               +209.6, +266.1    +194.2, +254.4     +205.4, +260.3
hold slack at SS, TT, FF            +18.8, +10.9,     +18.4, +14.0,      +19.8, +15.0,
                                    +3.0 ps           +6.6 ps            +6.9 ps
setup at global route, estimate     +32.1 ps          +17.0 ps           +65.8 ps
setup at finish, extracted          +78.6 ps          +52.0 ps           +94.4 ps
global route overflow               0                 0                  0
router violations                   0                 0                  0
standard cells                      75,142            76,052             76,106
hold cells                          5,493             5,489              5,493
utilization (limit 56%)             51.31%            51.63%             51.68%
SLVT share (limit 32%)              4.11%             1.87%              4.29%
==================================  ================  =================  =================

Sign-off's figures come from ``signoff run signoff/mshr_final.toml -j 4
--only slack --out build/signoff/spares_slack`` (36 of 36 items passed, in
882 s). The worst setup path at SS is now the ``cfg_rst_n`` bound at
+100.9 ps, and the worst register path is ``replay_ready`` to bank 3's
``unsent[1]`` at +107.9 ps. The worst hold path at FF is bank 0's
``chain_write_data[13]`` into its chain SRAM at +6.9 ps, which rests on the
SRAM's typical-only view and is an estimate. The ``shift`` mode read +3.21 ns
of setup at SS and the same hold slacks. The finish stage's own timer reads
+1.2 ps of hold at FF on ``mesh_in_valid``, a path that is not among
the ten hold paths that sign-off reports at FF.

.. image:: final_spares.png

The placed final, drawn with ``make VARIANT=final placement-picture``. Each
spare cluster is marked by a square of the M6 colour.

Base revision
-------------

The scripts that the base also runs (``settings.tcl``, ``repair.tcl``,
``cts.tcl``, ``global_route.tcl``, ``finish.tcl`` and the floorplan check)
keep their new steps behind ``SPARE_CELLS``, which only the final's build
sets. Because ``settings.tcl`` changed, ``make VARIANT=base route`` ran every
base stage again, from the floorplan to the GDS merge. Each database from
``1_floorplan.odb`` to ``final.odb``, the placed and routed DEF files and the
routed netlist are equal byte for byte to those of the release 1.1 build, and
the GDS is equal but for its date stamps (``scripts/gds_digest``). The base's
floorplan check prints the same lines as before, and ``scripts/compare_layouts``
found the 1,245 pins and 16 SRAMs of the two routed revisions alike.

Other checks
------------

These ran on the layout with the setup margin. The sign-off checks ran as
``signoff run signoff/mshr_final.toml -j 4 --only
electrical,placement,structure,equiv --out build/signoff/spares_checks``.

=========================================  ==========================================================
check                                      result
=========================================  ==========================================================
sign-off ``electrical``                    pass, 13 of 13 items
sign-off ``placement``                     pass, 4 of 4 items
sign-off ``structure``                     pass, 7 of 7 items. The spare outputs are unconnected, so
                                           no new constant output is listed.
sign-off ``equiv``                         pass, 6 of 6 items, with no entry for the spare flops
``make VARIANT=final equiv``               equivalent, the placed netlist with its spares against the
                                           RTL
``make VARIANT=final scan-shift-routed``   16 of 16 chains shift
``make VARIANT=final xprop-routed``        12 of 12 control outputs known after reset
``make VARIANT=final own-checks``          utilization 51.68%, SLVT 4.29%, and both checks fail on
                                           their damaged copies
=========================================  ==========================================================

``scripts/cell_breakdown`` has no class for spares. It counts the spare flops
with the registers (11,609), the ties with the ties (96), the 13 clock copies
with the clock tree and the 570 spare gates as other added cells.

Not checked
-----------

No whole sign-off ran, and of its timing checks only ``slack`` and
``electrical`` did. The ``clocks`` check, the timing views and the hand-off
files were not made for this layout.
