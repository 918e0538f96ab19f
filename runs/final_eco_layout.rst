Merge-on ECO layout
===================

The ECO revision (``final_eco``) was laid out as one stage,
``flow/eco_merge_on.tcl``, on the final revision's routed database
(``build/final/flow/final.odb``). The stage builds CONFIG bit 7
(``MERGE_ON``) from spare cells that the final already holds, routes the
touched nets again and leaves every cell where it was. The run was::

    make VARIANT=final_eco route

The stage took about 30 s on 4 threads, and the finish stage and the GDS
merge followed. The finish stage's spare check passed (57 clusters, every row within
18.9 um of one), because the used gates are set dont_touch again once their
pins are connected.

Spares and nets
---------------

The stage finds each tapped net by query, since the routed netlist renames
nets and adds buffers. The enable and reset of ``MERGE_ON`` were read from the
gate that loads ``NODE_ID`` bit 0, those of the capture from the gate that
loads the capture of ``axi_wdata[6]``, the read term from the AOI21 in front of
``response_data[7]``, the CONFIG read select from the read mux gate of
``NODE_ID`` bit 0, and the hold term of ``a2_hit`` from its AO222.

============  ===================  =========================================================
cluster       kinds                use
============  ===================  =========================================================
strip6        flop, ao22, inv0     capture of ``axi_wdata[7]`` on ``cfg_clk``, with its hold
                                   and the true value from QN
strip6        hb3, hb1             port buffer and hold padding of ``axi_wdata[7]``
grid0_4       flop, ao22, inv0     ``MERGE_ON`` on ``clk``, loaded with the CONFIG write and
                                   cleared by ``rst``
grid0_4       hb1                  hold padding from the capture flop to ``MERGE_ON``
strip4        oai22, inv1          read-back of bit 7 into the read term of ``response_data[7]``
grid1_4,      buf                  one buffer a cluster on the way round banks 0 and 1,
grid2_4,                           134.6 um from cluster to cluster
grid3_4,
grid3_3
intake4       oai22, inv0          next state of ``a2_hit`` ANDed with (``MERGE_ON`` OR NOT
                                   advance)
============  ===================  =========================================================

The 17 cells come from eight clusters. The two flops keep their clock nets,
and their scan enable and scan input stay on the tie net, so both are
unscanned. Of the 34 nets that the stage touched, 17 are new, 8 are the tie
nets of the used clusters, and 9 are existing nets that gained or lost a pin.
The new nets, with their routed wire length:

==============================  ========  ==============================  ========
net                             wire um   net                             wire um
==============================  ========  ==============================  ========
``eco_axi_wdata7_hb3``          0.5       ``eco_merge_on_next``           2.5
``eco_axi_wdata7_hb1``          1.7       ``eco_merge_on_grid1_4``        29.8
``eco_request_merge_on_n``      2.2       ``eco_merge_on_grid2_4``        30.0
``eco_request_merge_on``        31.9      ``eco_merge_on_grid3_4``        30.3
``eco_request_merge_on_next``   1.6       ``eco_merge_on_grid3_3``        39.1
``eco_request_merge_on_hb1``    1.9       ``eco_read_term_n``             0.6
``eco_merge_on_n``              66.8      ``eco_read_term``               18.2
``eco_merge_on``                26.6      ``eco_a2_hit_next_n``           0.7
``eco_a2_hit_next``             11.7
==============================  ========  ==============================  ========

The net ``eco_a2_hit_next`` replaced the old next state of ``a2_hit`` at its
D pin. The longest existing net routed again is the hold term
of ``a2_hit`` (``net6471``, 110.1 um, 13 pins). ``MERGE_ON`` runs 156 um from
the flop to the intake's gate. Its QN reaches the read-back gate in ``strip4``
over 66.8 um, the longest stub of the change, and no pin was over a slew or
load limit in the stage's own check.

Routing
-------

The stage ran ``global_route -start_incremental``, the reconnections,
``odb::dbWire_destroy`` on the 34 nets, ``global_route -end_incremental``,
``detailed_route`` and ``global_connect``. Nothing was removed, fill included.
The router started from 3 violations on M2 and ended with none after two
iterations, and its own check afterwards counted 0. Detailed routing did not
stop with DRT-1231, so no other net was touched.

Sign-off's frozen check compared the ECO's routed DEF with the final's:

================  =====
figure            value
================  =====
cells_added       0
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     34
================  =====

All five items passed (``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline``, each with 0 changes), so the change is metal and vias only.

New paths
---------

The stage times the two short paths in full and every path into the four
changed registers at SS for setup and FF for hold, on the router's
extraction, and writes them to ``reports/eco_paths.txt``. Sign-off's slack
check then read the same endpoints on its own extraction (``signoff run
signoff/mshr_final_eco.toml -j 4 --only slack,electrical --out
build/signoff/eco_slack``). Every slack is positive:

===============================  ==========  ==========  ==========  ==========
path                             setup SS,   setup SS,   hold FF,    hold FF,
                                 stage       sign-off    stage       sign-off
===============================  ==========  ==========  ==========  ==========
``axi_wdata[7]`` to capture      +936.0      --          +21.0       +20.2
capture to ``MERGE_ON``          +911.8      --          +26.8       +23.8
any path into the capture        +765.5      +771.0      +21.0       +20.2
any path into ``MERGE_ON``       +258.6      +266.9      +26.8       +23.8
any path into ``a2_hit``         +126.0      +142.0      +86.3       +82.8
any path into ``response_data``  +354.8      +363.4      +40.0       +39.6
bit 7
===============================  ==========  ==========  ==========  ==========

Slacks are in ps. Sign-off lists the worst path of each endpoint only, so its
setup figures for the two short paths are those of their endpoints. The gate
in front of ``a2_hit`` costs its worst setup path 39.6 ps at SS in sign-off
(+181.7 ps in the final), and the read-back gate costs ``response_data[7]``
0.5 ps. The path from the capture flop to ``MERGE_ON`` at FF, where the
``clk`` tree arrives 27 ps after ``cfg_clk``'s, in the stage's report::

    181.7  181.7   clock network delay (propagated)
     30.3  212.0 ^ spare_strip6_flop/QN (SDFHx1_ASAP7_75t_L)
      8.2  220.2 v spare_strip6_inv0/Y (INVx2_ASAP7_75t_L)
     18.1  238.3 v spare_grid0_4_hb1/Y (HB1xp67_ASAP7_75t_R)
     12.1  250.4 v spare_grid0_4_ao22/Y (AO22x1_ASAP7_75t_L)
    209.0  209.0   clock network delay (propagated)
      6.7  223.6   library hold time
            26.8   slack (MET)

The port path takes both hold cells of ``strip6`` (29.5 and 14.0 ps at FF)
and keeps 21.0 ps.

Before and after
----------------

===================================  ======================  ======================
figure                               final                   ECO
===================================  ======================  ======================
worst setup slack at SS, sign-off    +100.9 ps               +100.9 ps
worst hold slack at FF, sign-off     +6.9 ps                 +6.9 ps
worst setup slack, finish stage      +94.4 ps (SS)           +94.0 ps (SS)
worst hold slack, finish stage       +1.2 ps (FF,            +1.2 ps (FF,
                                     ``mesh_in_valid``)      ``mesh_in_valid``)
router violations                    0                       0
standard cells                       76,106                  76,106
hold cells                           5,493                   5,493
utilization (limit 56%)              51.68%                  51.68%
SLVT share (limit 32%)               4.29%                   4.29%
sign-off ``slack``, ``electrical``   --                      36 of 36, 13 of 13
===================================  ======================  ======================

The final's sign-off figures come from a whole sign-off run of the final
revision built from the same sources. The finish stage's worst setup path is the same in both,
``state[1]`` of bank 1's entry 15 to its ``slow_fill_state[0]``, and lost
0.4 ps to the rerouted nets nearby.

Equivalence
-----------

Sign-off's checks ran as ``signoff run signoff/mshr_final_eco.toml -j 4
--only lock,design,equiv,frozen --out build/signoff/eco_eq``. ``design``
passed 14 of 14 items and ``equiv`` 6 of 6, with 11,554 of 11,554 registers'
next states, clocks and resets and 754 of 754 outputs proved equal to the
patched RTL synthesized afresh. ``lock`` was not applicable, because the
working copy stood where no locked limits lie beside it.

The project's own check, ``make VARIANT=final_eco equiv``, at first gave no
answer after about 15 minutes. It pairs registers by the names of the
synthesized netlist, and the spare flops that hold ``request_merge_on`` and
``MERGE_ON`` keep their own names in the layout. The stage now lists each used
spare flop with its RTL register in ``eco_registers.txt``, the equivalence
netlist gives the flop that register's name, and the check proved the routed
DEF equal to the RTL in 43 s. The pairing is proved like the others, not
taken on trust.

The check was shown once to fail on a wrong copy: the routed netlist with the
D pin of ``a2_hit`` put back on its old next state (``_048617_``), so that the
gate in front of it is left out. It was run by hand as::

    make VARIANT=final_eco equiv EQUIV_SOURCE=build/final_eco/probe/no_a2_gate.v \
        EQUIV_DIR=build/final_eco/probe/equiv

and found a difference at ``alloc_ready`` after 2 minutes, which failed the
target. ``tools/log_excerpts.rst`` holds the lines of all three runs.

Later runs
----------

The whole sign-off of this layout, with the scan shift and four-state reset
checks on its routed netlist, its views and its own checks, passed later and
is recorded in ``runs/signoff_final_eco_run1.rst``. ``make compare-layouts``
found its 1,245 pins and 16 SRAMs alike to the base's. The stage has no
second route after DRT-1231, because detailed routing closed on the first run
and no untouched net was routed again.
