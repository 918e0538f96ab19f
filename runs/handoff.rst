Hand-off views and the block's own checks
=========================================

The hand-off views are built from the routed database of the finish stage by
``make views``, and land in ``$(FLOW_DIR)/views`` (``build/base/flow/views``
for the base revision, ``build/final/flow/views`` with ``VARIANT=final``).
Every file is written again whenever the routed database changes.

=======================  ====================================================
file                     content
=======================  ====================================================
``mshr.gds``             the merged GDS of the finish stage, copied
``mshr.v``               the final netlist of the finish stage, copied
``mshr.lef``             abstract with the signal pins on M4 and M5, the
                         supply pins on the M9 straps, and each layer in use
                         blocked over the whole block
``mshr_CORNER.lib``      timing model of SS, TT or FF, written in a session
                         that has only that corner's libraries loaded
``mshr_CORNER.spef``     parasitics of the routed DEF from the open
                         extraction with the platform's RC rules and cut
                         resistances, one extraction copied for each corner
``mshr_MODE.sdc``        constraints of ``func`` or ``shift`` as the timer
                         holds them on the routed block, written out whole
=======================  ====================================================

The timing models are written from the functional constraints with the
``set_driving_cell`` line taken out. The derived copy is made at build time in
``views/model_sdc`` and is never committed. With the driving cell left in, the
model would count it into every arc, and the integrator's own driver would
count it again. The build stops if a ``set_driving_cell`` survives the edit,
which was seen once on a copy of the constraints that sets the driving cell
inside a ``foreach`` loop::

    .../model_sdc/common.sdc:20:foreach port [all_inputs] { set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $port }
    views: a driving cell is left in the model's constraints

The written mode constraints hold the port budgets at this layout's mean clock
arrival, as a ``-reference_pin`` on one register, so you can read them without
the sign-off helper that the committed constraints source. Read back on the
routed block at SS, they give the same worst slack as the committed ones
(+44.7 ps in ``func``).

Running the checks
------------------

``make own-checks`` measures the routed DEF of the current revision. The
utilization limit is 50% for the base revision and 56% for the final one
(``VARIANT=final``), and the SLVT limit is 32%. Both scripts also run on their
own, with the kit's LEF files named once each::

    scripts/utilization --limit 50 --lef TECH.lef --lef CELLS.lef ... ROUTED.def
    scripts/vt_share --lef TECH.lef --lef CELLS.lef ... ROUTED.def

Each prints its counts and a PASS or FAIL line, and exits with 1 on a miss and
with 2 when it cannot measure (a missing file, a master that no LEF defines, an
unplaced cell, or a DEF cut short). A miss that ``signoff/pending`` lists under
the key ``utilization`` or ``vt_share`` is printed as OPEN and passes, and a
listed key whose check passes fails, so that its row is removed. Utilization
counts every placed cell but fill and decap, taps, clock tree, repair and hold
cells included, plus the SRAMs, over the bounding box of the rows. The SLVT
share counts the standard cells but fill and decap, taps and ties included.

Figures on the routed trial
---------------------------

The figures come from the routed trial of the 16-entry RTL (68,272 cells, no
setup or hold miss at any corner after extraction). The base revision's own
build under ``build/base/flow`` did not exist yet.

``make own-checks`` runs both checks on the routed DEF and then shows each of
them failing on a damaged copy::

    PASS utilization 48.47% against a limit of 50%
    PASS vt_share 5.86% SLVT against a limit of 32%
    FAIL utilization 96.93% against a limit of 50%
    utilization: the damaged DEF fails as expected
    FAIL vt_share 67.93% SLVT against a limit of 32%
    vt_share: the damaged DEF fails as expected

The first damaged copy lost the rows of the upper half of the die, which
halves the core. In the second, every RVT cell became its SLVT twin. Both
figures equal those of the finish stage's own report, which counts the same
cells from the database:

=====================  ==================  ==================
figure                 finish stage        own scripts (DEF)
=====================  ==================  ==================
standard cells         68,272              68,272
cell area              9,132.4 um2         9,132.4 um2
SRAM area              7,199.0 um2         7,199.0 um2
core area              33,697.3 um2        33,697.3 um2
utilization            48.47%              48.47%
SLVT share             5.86%               5.86%
=====================  ==================  ==================

The 68,272 cells hold 4,220 taps, 21,894 LVT, 42,376 RVT and 4,002 SLVT cells.
Without the taps, the SLVT share is 6.25%. The 550,340 fill cells and the 16
SRAMs are left out of the share.

Each timing model session reads its corner alone and reports the slack of the
routed block under the model's constraints:

======  ===========  ==========  ==================  ==============================
corner  setup slack  hold slack  ``clk`` min period  ``fill_valid`` clock to output
======  ===========  ==========  ==================  ==============================
SS      +44.7 ps     +11.0 ps    1,131 ps            408 ps
TT      +216.4 ps    +5.4 ps     811 ps              296 ps
FF      +282.5 ps    +0.3 ps     640 ps              233 ps
======  ===========  ==========  ==================  ==============================

The clock to output is the model's value at the smallest load.

The first attempt at the FF model stopped, because the kit holds two fast RVT
libraries of simple cells (dated 211120 and 250407). The sessions now read the
dated libraries that the layout stages and sign-off time with.

Run times on 4 threads: 1 s for the abstract, 18 to 25 s for each corner's
model and parasitics, 4 s for each mode's constraints, about 65 s for
``make views`` in all. Each check reads the 125 MB DEF in about 4 s, and
``make own-checks`` takes about 21 s with both damaged copies.

Figures on the routed base
--------------------------

On the routed base, with the crossing margin of ``flow/global_route.tcl``
(commit 50cd353), each timing model session reports:

======  ===========  ==========
corner  setup slack  hold slack
======  ===========  ==========
SS      +116.9 ps    +18.3 ps
TT      +255.4 ps    +12.1 ps
FF      +298.4 ps    +5.7 ps
======  ===========  ==========

Sign-off reads hold +19.0, +13.4 and +8.8 ps on the same layout. The
sessions read lower because they time the clock pins with an ideal edge, where
the constraints' input buffer holds ``clk`` back, and because the router's
timer counts tied gate inputs as switching together
(`hold_views.rst`_). The worst paths of every session are the crossings from
``clk`` to ``cfg_clk`` in ``u_cfg``, which are not arcs of the model. When
you integrate the block, the ``clk`` edge may reach its pin ahead of the
``cfg_clk`` edge by no more than the hold slack above (5.7 ps at FF), or these
crossings fail. On the
base of the third sign-off, before the margin, the sessions read
-2.6 ps at FF, +0.6 ps at TT and +1.4 ps at SS.

.. _hold_views.rst: hold_views.rst

Both revisions
--------------

Each revision's views are built from its own routed database. The sessions'
figures below come from ``make views`` in the builds of the fourth whole
sign-off (base, commit be66541) and of the final revision's first whole
sign-off (final, ``signoff_final_run1.rst``), next to what sign-off read on the
same layouts. The release 1.0 build (commit 10c35f3, ``release_1_0.rst``)
routed both revisions to the same ``final.def``, byte for byte, and its
``make views`` printed the same model slacks for every corner of both.

==========================  ================  ================
figure                      base              final
==========================  ================  ================
model setup slack, SS       +76.8 ps          +55.8 ps
model setup slack, TT       +252.5 ps         +217.2 ps
model setup slack, FF       +299.6 ps         +270.7 ps
model hold slack, SS        +7.7 ps           +15.1 ps
model hold slack, TT        +5.8 ps           +12.0 ps
model hold slack, FF        +1.6 ps           +8.3 ps
sign-off setup slack, SS    +92.4 ps          +67.8 ps
sign-off hold slack, FF     +5.5 ps           +4.9 ps
==========================  ================  ================

The models read setup 12 to 16 ps below sign-off at SS, from their own
extraction, which holds about 8% more wire capacitance. They read hold within
4 ps of sign-off at FF, below it for the base and above it for the final,
whose worst FF hold path in sign-off starts at an input port. The allowance of the ``clk`` edge ahead of
the ``cfg_clk`` edge at the pins is the model's FF hold slack of the revision
that you integrate.

Input ports of the final's FF model
-----------------------------------

The release's FF model of the final revision read hold +8.3 ps in its own
session, 3.4 ps above sign-off's worst, +4.9 ps on ``alloc_addr[1]``. Timed
outside the block with ``scripts/model_hold.tcl`` at sign-off's port budget and
hold uncertainty, the model read ``alloc_addr[1]`` at +6.61 ps under the
constraints' BUFx4 driver and at +8.19 ps with ideal edges. The two causes are:

* the driver. Without it the session times ``clk`` and every data port with
  an ideal edge, and the ideal edge on ``clk`` moves the capture clock forward
  more than the one on the data port moves the data (1.6 ps on
  ``alloc_addr[1]``). This is the model's assumption, because the
  integrator's own driver replaces the constraints' one, and the integration
  notes now say what the integrator must assume at the input ports;
* the extraction (1.7 to 2.7 ps on the five input ports with the least hold
  slack). The model was timed on the router's own extraction, which held
  140.5 pF of wire on the final against 129.6 pF in sign-off's SPEF. The
  heavier load slows the paths from the input ports more than the clock tree.

The second was an error of the views, so the models are now timed on the
open extraction that sign-off runs (``flow/views_parasitics.tcl``), whose SPEF
on the final's routed DEF equals sign-off's apart from its date line. Under the
BUFx4 the new FF model of the final reads the five ports within 0.3 ps of
sign-off (``twin_inputs.rst``). The views of both revisions change with it,
while the routed DEF and GDS of both stay as released.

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
(5.9 ps, ``twin_inputs.rst``). The models keep the router's reading there,
which is the safe one for setup.

Release 1.1's final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of the final's second whole sign-off (`signoff_final_run2.rst`_)
were written with the open extraction. Its worst hold path at FF is the input
port ``mesh_in_flit[9]`` at +3.00 ps. Timed outside the block with
``scripts/model_hold.tcl`` under the constraints' BUFx4_ASAP7_75t_L, from the
budget reference of that run (178.8 ps, the clock arrival of
``g_bank[2].u_bank.queue_type[8]``), the FF model reads that port at
+2.95 ps, ``mesh_in_valid`` at +9.25 ps and ``alloc_addr[1]`` at +14.36 ps.
The model's reading at the worst port is within 0.05 ps of sign-off's.

Not checked
-----------

The kit has one set of RC rules, so the three SPEF files are one extraction. The SRAMs have a typical view only, so the SRAM paths in every model
are estimates under the doubled derate of the constraints. No top was built
on the views, so the models were not compared with flat timing across the
boundary. The abstract blocks all of M9 over the block, the supply straps
included, as the writer does for every layer in use. The final netlist holds
the fill and tap cells and no supply connections.

Reading back the written ``shift`` constraints gives a setup miss of -695 ps
at SS, the same as the committed ones. The path runs from ``rst_n`` through
the test-mode bypass to ``replay_valid``, where the 3,000 ps bound of the
reset inputs meets an output delay of 3,000 ps.

.. _signoff_final_run2.rst: signoff_final_run2.rst
