First whole sign-off of the merge-on revision
=============================================

The merge-on revision (``final_eco``), built by its ECO stage on the final's
routed database (``runs/final_eco_layout.rst``), was signed off with ``make
signoff-final-eco SIGNOFF_FLAGS=--record`` on a clean checkout of commit
42d4bab beside the locked limits. The build folder held the base and final
builds of the final's third whole sign-off (``runs/signoff_final_run3.rst``),
copied in, and make rebuilt none of their stages, whose content stamps were
unchanged. The merge-on revision's synthesis, equivalence, ECO stage, finish
stage, GDS, views and own checks were built in the same folder from commits
10ddce8 and 95fd261, whose stage inputs are those of 42d4bab. The call then
ran ``signoff run signoff/mshr_final_eco.toml --record`` and took 86 minutes,
68 of them in the audit of the ``func`` mode at SS, which is more than the
default hour and less than the two hours that ``patience = 2`` gives::

    SIGNOFF PASS mshr-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record wrote the revision's rows of ``runs/signoff.csv``.

Metal-only change
-----------------

The frozen check compared the routed DEF with the final's
(``build/final/flow/final.def``) and kept the base layers, ports, pins, pin
order and outline, each with 0 changes:

================  =====
figure            value
================  =====
cells_added       0
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     34
================  =====

``equiv`` proved 11,554 of 11,554 registers and 754 of 754 outputs of the
routed netlist equal to the patched RTL synthesized afresh (58,453 cells), and
``rtl`` passed against the RTL itself. The own equivalence check
(``make VARIANT=final_eco equiv``) gave EQUIVALENT in the same build.

New paths
---------

Sign-off lists the worst path of each endpoint, in ps:

=====================================  =================  ===========  ===========
endpoint                               setup at SS        hold at TT   hold at FF
=====================================  =================  ===========  ===========
capture of ``axi_wdata[7]``            +771.0, from       +38.9        +20.2, from
(``spare_strip6_flop``, ``cfg_clk``)   ``axi_awvalid``                 ``axi_wdata[7]``
``MERGE_ON`` (``spare_grid0_4_flop``,  +266.9, from the   +43.1        +23.8, from
``clk``)                               core reset                      the capture
``a2_hit``                             +142.0 (+181.7)    +116.3       +82.8 (+66.2)
                                                          (+94.6)
``response_data[7]``                   +363.4 (+363.9)    +57.7        +39.6 (+39.6)
                                                          (+57.7)
=====================================  =================  ===========  ===========

The final's figures at the same endpoints are in brackets. The gate in front
of ``a2_hit`` costs its worst setup path 39.7 ps at SS, and the read-back gate
costs ``response_data[7]`` 0.5 ps. The ECO stage's own timing of the two
short paths in full, +936.0 ps of setup at SS from ``axi_wdata[7]`` and
+911.8 ps from the capture to ``MERGE_ON``, is in ``runs/final_eco_layout.rst``.

Worst paths, before and after
-----------------------------

=========================  ===========================  ===========================
figure                     final (sign-off 3)           merge-on revision
=========================  ===========================  ===========================
setup at SS, ``func``      +100.9 ps, ``cfg_rst_n`` to  +100.9 ps, the same path
                           its synchronizer
setup at TT, FF            +205.4, +260.3 ps            +203.8, +261.5 ps
hold at FF, ``func``       +6.9 ps, bank 0's            +6.9 ps, the same path
                           ``chain_write_data[13]`` to
                           its chain SRAM
hold at SS, TT             +19.8, +15.0 ps              +19.8, +15.0 ps
setup at SS, ``shift``     +3.21 ns (outputs), +5.75    +3.21 ns (outputs), +5.74
                           ns (registers)               ns (registers)
=========================  ===========================  ===========================

The worst setup and hold paths are the final's, and the release 1.1 margins
(+91.6 ps of setup at SS, +3.0 ps of hold at FF) hold here too.

Other figures
-------------

=================================  ==================  ==================
figure                             final (sign-off 3)  merge-on revision
=================================  ==================  ==================
routed standard cells              76,106              76,106
utilization, SLVT share            51.68%, 4.29%       51.68%, 4.29%
wire length (um)                   712,083             712,481
vias                               769,204             769,392
static drop, VDD and VSS           1.584%, 1.642%      1.584%, 1.641%
power on the workload, TT (mW)     81.49               81.45
workload cycles                    5,511               5,525
merges per secondary miss          0.744               none
line and branch coverage           99.69%, 99.32%      99.69%, 99.32%
mutants caught, all and control    29 of 30, 19 of 20  29 of 30, 19 of 20
bench on the netlists              24 of 24            24 of 24
=================================  ==================  ==================

The sign-off workload leaves ``MERGE_ON`` at 0, so it makes no merge and its
power is that of the revision with merging off. The power with merging on was
not measured. The gate-level runs include the bench's latency bound (5 cycles
against at most 6) and one flit a cycle each way, as goals of the run. The
surviving mutants are the final's two, 9 and 95, whose reasons stand in
``doc/design_review.rst``.

The own checks in the same call passed: utilization 51.68% against the
final's limit of 56% and SLVT 4.29% (and their damaged copies failed), the
cell breakdown, scan shift through all 16 chains of the final on the placed
and routed netlists, and the four-state reset check, which now also reads
CONFIG after reset::

    xprop: CONFIG reads 103f0000 after reset, MERGE_ON 0
    xprop: 651 checks over 58 clk cycles, 13 passed, 0 failed

The two spare flops that hold the capture and ``MERGE_ON`` are on no scan
chain, with scan enable and scan input tied low, so neither is scanned and
the chains are the final's.

Not checked
-----------

``antenna``, ``rebuilt``, ``levels`` and ``faults`` were not applicable. The
DRC deck ran on 76 of the die's 378 windows, and the kit has no LVS deck, so
LVS traced the metal and vias to the cells' pins (0 shorts, 0 of 73,661 nets
open). No workload with merging on was run at gate level or for power.
