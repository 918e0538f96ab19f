Layout runs
===========

Each row is one run of the layout stages. Timing is the setup slack of the
``func`` mode at the slow corner with ideal clocks, 35 ps uncertainty and 5%
derates, on wires estimated from the placement. Overflow is the global
router's count of tracks over capacity on the placed design, before the clock
tree. Area is the placed cell area plus the SRAM area, and utilization is that
area over the core. A dash marks a figure that the run did not reach, because
hold, routing and its checks come after placement.

==================  ================  =========  ==================  ========  ===  ====  ========  ===  =============  ===========  ======================
run                 netlist           core (um)  stage reached       WNS (ps)  TNS  hold  overflow  DRC  area (um2)     utilization  record
==================  ================  =========  ==================  ========  ===  ====  ========  ===  =============  ===========  ======================
stub                stub, 36,000      240 x 120  detailed placement  0 (+109)  0    --    37        --   6,081 + 7,199  46.2%        `stub_power_grid.rst`_
                    cells
trial 1             24 entries,       240 x 120  detailed placement  0 (+58)   0    --    558       --   10,902 +       62.9%        `trial_placement.rst`_
                    67,110 cells                                                                         7,199
trial 1, strips     24 entries        240 x 120  detailed placement  0 (+59)   0    --    354       --   10,804 +       62.6%        `trial_placement.rst`_
and chains                                                                                               7,199
trial 1, larger     24 entries        269 x 135  detailed placement  0 (+72)   0    --    259       --   10,821 +       49.8%        `trial_placement.rst`_
core                                                                                                     7,199
trial 1, larger     24 entries        269 x 135  detailed placement  0 (+57)   0    --    88        --   10,805 +       49.8%        `trial_placement.rst`_
core, strips                                                                                             7,199
trial 2             16 entries,       240 x 120  detailed placement  0 (+54)   0    --    362       --   8,704 + 7,199  55.3%        `outline.rst`_
                    53,165 cells
trial 2             16 entries        257 x 128  detailed placement  0 (+72)   0    --    171       --   8,711 + 7,199  48.4%        `outline.rst`_
trial 2             16 entries        260 x 130  detailed placement  0 (+76)   0    --    94        --   8,714 + 7,199  47.2%        `outline.rst`_
trial 2, stronger   16 entries        260 x 130  detailed placement  0 (+82)   0    --    125       --   8,717 + 7,199  47.2%        `power_grid_drop.rst`_
grid
committed RTL,      24 entries,       260 x 130  detailed placement  0 (+49)   0    --    244       --   10,844 +       53.5%        --
clean checkout      66,637 cells                                                                         7,199
committed RTL,      16 entries        260 x 130  detailed placement  0 (+70)   0    --    57        --   8,313 + 7,199  46.0%        --
clean checkout
==================  ================  =========  ==================  ========  ===  ====  ========  ===  =============  ===========  ======================

The slack in brackets is the worst setup slack where no path fails.

.. _stub_power_grid.rst: stub_power_grid.rst
.. _trial_placement.rst: trial_placement.rst
.. _outline.rst: outline.rst
.. _power_grid_drop.rst: power_grid_drop.rst

Routed runs
-----------

Each row below went through the clock tree, routing and the finish stage.
Timing here is sign-off's or the finish stage's extracted setup slack at SS
and hold slack at the worst corner; overflow is the global router's and DRC
the router's count after detailed routing.

====================  =====================  =========  ===============  ========  ==========  ========  ===  =============  ===========  =============================
run                   netlist                core (um)  stage reached    WNS (ps)  hold (ps)   overflow  DRC  area (um2)     utilization  record
====================  =====================  =========  ===============  ========  ==========  ========  ===  =============  ===========  =============================
route e16             16 entries, earlier    260 x 130  finish           0         0           0         0    --             --           route trials, below
                      RTL
route e16d            16 entries, earlier    260 x 130  finish           0         0           0         0    9,132 + 7,199  48.47%       route trials, below
                      RTL
first sign-off        commit 4bb62be         260 x 130  whole sign-off   0 (+49)   -0.4 at FF  0         0    8,650 + 7,199  47.4%        `signoff_run1.rst`_
second sign-off       commit f377e96,        262 x 131  whole sign-off   0 (+134)  +8.8 at FF  0         0    --             49.13%       `signoff_run2.rst`_
                      outline for freeze
third sign-off        commit 6ddbd79, same   262 x 131  whole sign-off,  0 (+128)  +8.3 at FF  0         0    9,615 + 7,199  49.13%       `signoff_run3.rst`_
                      layout inputs                     SIGNOFF PASS
chain SRAM grid       commit 4b49455, same   262 x 131  partial          0 (+91)   +7.8 at FF  0         0    9,614 + 7,199  49.12%       `power_grid_small_srams.rst`_
                      RTL                               sign-off
crossing margin       commit 50cd353,        262 x 131  sign-off slack   0 (+129)  +8.8 at FF  0         0    9,616 + 7,199  49.13%       `hold_views.rst`_
                      third sign-off's                  check only
                      placement
fourth sign-off       commit be66541, new    262 x 131  whole sign-off,  0 (+92)   +5.5 at FF  0         0    9,614 + 7,199  49.12%       `signoff_run4.rst`_
                      grid and crossing                 SIGNOFF PASS
                      margin
final ECO, stand-in   base and a stand-in    262 x 131  finish           0         0           0         0    9,716 + 7,199  49.42%       `final_eco_trial.rst`_
                      patch
final ECO, merge RTL  earlier merge RTL,     262 x 131  clock tree       --        --          --        --   --             --           `final_eco_trial.rst`_
                      not in the history                (failed)
final ECO, copy at    commit 05bc47e,        262 x 131  finish, partial  0 (+68)   +4.9 at FF  0         0    10,092 +       50.52%       `final_layout.rst`_
the SRAM pin          merge RTL 73aadd9                 sign-off                                              7,199
final sign-off 1      commit d852930, both   262 x 131  whole sign-off,  0 (+68)   +4.9 at FF  0         0    10,092 +       50.52%       `signoff_final_run1.rst`_
                      patches in eco/                   SIGNOFF PASS                                          7,199
release 1.0, base     commit 10c35f3, as     262 x 131  release          0 (+92)   +5.5 at FF  0         0    9,614 + 7,199  49.12%       `release_1_0.rst`_
                      fourth sign-off                   sign-off, PASS
release 1.0, final    commit 10c35f3, as     262 x 131  release          0 (+68)   +4.9 at FF  0         0    10,092 +       50.52%       `release_1_0.rst`_
                      final sign-off 1                  sign-off, PASS                                        7,199
portable scripts,     commit a499239, as     262 x 131  finish, views    0 (+77)   +6.2 at FF  0         0    9,614 + 7,199  49.12%       `portable_flow.rst`_
base                  release 1.0
portable scripts,     commit a499239, as     262 x 131  finish, views    0 (+56)   +8.3 at FF  0         0    10,092 +       50.52%       `portable_flow.rst`_
final                 07ad4e7                                                                                 7,199
final, corrected      corrected merge RTL,   262 x 131  finish           0 (+28)   +8.4 at FF  0         0    10,100 +       50.54%       `twin_inputs.rst`_
merge RTL             commit 5c446fb                                                                          7,199
final, cells barred   corrected merge RTL,   262 x 131  finish           0 (+71)   +7.5 at FF  0         0    10,386 +       51.38%       `twin_inputs.rst`_
                      commit ccacbbd                                                                          7,199
final sign-off 2      commit 4f3d136,        262 x 131  whole sign-off,  0 (+92)   +3.0 at FF  0         0    10,239 +       51.31%       `signoff_final_run2.rst`_
                      corrected RTL, cells              SIGNOFF PASS                                          7,199
                      barred
release 1.1, base     commit 1eb5d38, as     262 x 131  release          0 (+92)   +5.5 at FF  0         0    9,614 + 7,199  49.12%       `release_1_1.rst`_
                      release 1.0                       sign-off, PASS
release 1.1, final    commit 1eb5d38, as     262 x 131  release          0 (+92)   +3.0 at FF  0         0    10,239 +       51.31%       `release_1_1.rst`_
                      final sign-off 2                  sign-off, PASS                                        7,199
final, spares         first spare stages,    262 x 131  finish and       0 (+67)   +6.6 at FF  0         0    10,472 +       51.63%       `final_spares.rst`_
                      release 1.1 netlist               sign-off slack                                        7,199
final, spares,        commit 9fd3208, same   262 x 131  finish and       0 (+101)  +6.9 at FF  0         0    10,489 +       51.68%       `final_spares.rst`_
setup margin          netlist                           sign-off slack                                        7,199
final sign-off 3      commit 9096eda, as     262 x 131  whole sign-off,  0 (+101)  +6.9 at FF  0         0    10,365 +       51.68%       `signoff_final_run3.rst`_
                      final, spares with                SIGNOFF PASS                                          7,199
                      setup margin
final ECO, merge-on   commit 056867a, final  262 x 131  ECO stage and    0 (+101)  +6.9 at FF  0         0    10,365 +       51.68%       `final_eco_layout.rst`_
                      sign-off 3's layout               partial                                               7,199
                                                        sign-off
final ECO sign-off 1  commit 42d4bab, as     262 x 131  whole sign-off,  0 (+101)  +6.9 at FF  0         0    10,365 +       51.68%       `signoff_final_eco_run1.rst`_
                      the row above                     SIGNOFF PASS                                          7,199
repaired RTL, base,   commit 124b666         262 x 131  detailed route   --        --          0         3    --             --           `repairs_layout.rst`_
first route                                             (failed)
repaired RTL, base    commit 04d4c1f, SRAM   262 x 131  finish           0 (+58)   +5.2 at FF  0         0    9,843 + 7,199  49.79%       `repairs_layout.rst`_
                      nets first, port
                      buffers kept
final ECO sign-off 2  commit 04d4c1f,        262 x 131  whole sign-off,  0 (+87)   +2.0 at FF  0         0    10,567 +       52.27%       `signoff_final_eco_run2.rst`_
                      repaired RTL                      SIGNOFF PASS                                          7,199
final sign-off 4      commit 04d4c1f,        262 x 131  whole sign-off,  0 (+87)   +2.8 at FF  0         0    10,567 +       52.27%       `signoff_final_run4.rst`_
                      repaired RTL                      SIGNOFF PASS                                          7,199
fifth sign-off, base  commit 04d4c1f,        262 x 131  whole sign-off,  0 (+74)   +2.7 at FF  0         0    9,719 + 7,199  49.79%       `signoff_run5.rst`_
                      repaired RTL                      SIGNOFF PASS
====================  =====================  =========  ===============  ========  ==========  ========  ===  =============  ===========  =============================

The route trials took the layout stages' 16-entry placement through the new
stages: 78 s for the clock tree, 37 to 49 s for global routing, 40 to 51 s for
detailed routing and about 20 s for the finish stage on 4 threads. Hanging the
SRAM clock pins straight on a register leaf pushed clock-pin slew to 101 ps at
SS and 75 ps at TT; each SRAM now gets a copy of its leaf's driver, and the
worst clock-pin slew at TT fell to 28.7 ps. Hold repair first padded ends that
already met hold (5,589 hold cells); padding only the ends that miss cut that
to 3,788 with hold still met after extraction.

The two portable-scripts rows give the finish stage's own extracted slacks,
not sign-off's. The base's DEF equals release 1.0's byte for byte, and the
final's equals the one built from the scripts of 07ad4e7.

The first runs of the final revision's bench on the merge RTL, and its runs on
the base RTL, are recorded in `final_bench.rst`_.

The gates with two inputs on one net, their hold slack in the router's and
sign-off's timers, and the timing models' move to sign-off's extraction are
recorded in `twin_inputs.rst`_. The last two rows are the final revision with
the corrected merge RTL of release 1.1, before and after its synthesis and
repair were barred from the three-input-term cells that the mapper filled with
a repeated pin. Their slacks are the finish stage's own. Sign-off's slack
check read them at +47.8 and +80.2 ps setup at SS, and +7.2 and +6.6 ps hold
at FF.

``runs/signoff.csv`` is generated: the sign-off command writes it when it runs
with ``--record``, and later runs compare their main figures with it. The
whole sign-offs of the repaired RTL (commit 04d4c1f) wrote all three
revisions' rows of the present copy: the base's fifth, the final's fourth and
the merge-on revision's second.

.. _signoff_run1.rst: signoff_run1.rst
.. _signoff_run2.rst: signoff_run2.rst
.. _signoff_run3.rst: signoff_run3.rst
.. _signoff_run4.rst: signoff_run4.rst
.. _power_grid_small_srams.rst: power_grid_small_srams.rst
.. _hold_views.rst: hold_views.rst
.. _final_eco_trial.rst: final_eco_trial.rst
.. _final_bench.rst: final_bench.rst
.. _final_layout.rst: final_layout.rst
.. _signoff_final_run1.rst: signoff_final_run1.rst
.. _release_1_0.rst: release_1_0.rst
.. _signoff_final_run2.rst: signoff_final_run2.rst
.. _release_1_1.rst: release_1_1.rst
.. _portable_flow.rst: portable_flow.rst
.. _twin_inputs.rst: twin_inputs.rst
.. _final_spares.rst: final_spares.rst
.. _signoff_final_run3.rst: signoff_final_run3.rst
.. _final_eco_layout.rst: final_eco_layout.rst
.. _signoff_final_eco_run1.rst: signoff_final_eco_run1.rst
.. _signoff_final_eco_run2.rst: signoff_final_eco_run2.rst
.. _signoff_final_run4.rst: signoff_final_run4.rst
.. _signoff_run5.rst: signoff_run5.rst
.. _repairs_layout.rst: repairs_layout.rst
