Hold of the timing model against sign-off
=========================================

The third whole sign-off (commit 6ddbd79) read a worst hold slack of +8.3 ps
at FF, while the session that writes the FF timing model (``make views``) read
-2.6 ps on the same routed base. Both read the same routed database, the same
libraries and the functional constraints. The model's session differs in
three ways: its constraints have no ``set_driving_cell``, it times with the
router's own timer, and it reads the router's own extraction.

The path
--------

The worst hold path of the model's FF session crosses from ``clk`` to
``cfg_clk`` in the control registers:
``u_cfg.response_data[29]$_DFFE_PP_/CLK``, through ``_064524_/Y`` (an
AO32x1 whose inputs A2 and A3 are both tied to the net ``_019207_``), to
``u_cfg.axi_rdata[29]$_DFFE_PP_/D``. The same path was timed with
``report_checks -path_delay min -from ... -through ... -to ... -format
full_clock_expanded -fields {slew cap input_pins}`` in both settings. For
sign-off's setting, the open timer read sign-off's own layout database, SPEF,
libraries and ``constraints/func.sdc``, with propagated clocks and on-chip
variation as sign-off sets them. It reproduces sign-off's worst slacks
(setup +284.7 ps, hold +8.3 ps at FF).

In the model's FF session (cap in fF, slew and delay in ps)::

      Cap   Slew   Delay    Time   Description
    17.29   0.00    0.00    0.00 ^ clk (in)
    16.46  15.62   20.62   30.48 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
           19.00    1.95  147.53 ^ u_cfg.response_data[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.62   5.44    9.79  196.23 v _064524_/Y (AO32x1_ASAP7_75t_R)
                          196.27   data arrival time
     0.78   0.00    0.00    0.00 ^ cfg_clk (in)
            7.75    0.36  186.63 ^ u_cfg.axi_rdata[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    8.00  194.63   clock uncertainty
                    4.27  198.91   library hold time
                          -2.64   slack (VIOLATED)

In sign-off's FF setting::

      Cap   Slew   Delay    Time   Description
    16.34  28.96   18.86   18.86 ^ clk (in)
    16.51  16.20   22.75   41.61 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
           19.00    1.94  159.88 ^ u_cfg.response_data[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.61   6.27   16.69  215.16 v _064524_/Y (AO32x1_ASAP7_75t_R)
                          215.19   data arrival time
     0.78   6.17    0.72    0.72 ^ cfg_clk (in)
            7.66    0.36  188.45 ^ u_cfg.axi_rdata[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    8.00  196.45   clock uncertainty
                    4.18  200.63   library hold time
                          14.56   slack (MET)

The capture side agrees within 2 ps. The launch side differs at the clock pin
and at the AO32.

Cause
-----

Three differences add up to the 17.2 ps on this path. Each was switched on its
own in the router's timer, in the model's FF session:

=====================================================  ============
setting at FF                                          path slack
=====================================================  ============
model's session                                        -2.64 ps
with the constraints' driving cell                     +6.12 ps
with the tied inputs timed one at a time               +4.44 ps
with both                                              +13.21 ps
with both, on sign-off's SPEF                          +14.60 ps
sign-off's setting, open timer                         +14.56 ps
=====================================================  ============

The driving cell is worth 8.8 ps. The constraints drive every input,
``clk`` and ``cfg_clk`` included, through a BUFx4. The ``clk`` pin carries
16 fF (the wire to the root buffer and its input), so the buffer holds the
launch edge back by 18.9 ps, against 0.7 ps on the 0.8 fF of ``cfg_clk``. At
SS the same credit is 26 ps and at TT 14 ps. The model's session drops the
driving cell on purpose, because the integrator's own driver replaces it.
The crossings inside the block are not arcs of the model, so the integrator
never times them, and the block must hold them with an ideal edge at both
clock pins.

The tied inputs are worth 7.1 ps. The router's timer counts inputs of a gate
that carry one net as switching together, which is its default, and reads
the falling arc from A2 at 9.8 ps. Sign-off's timer takes A2 alone, with A3
steady, and reads 16.7 ps. The AO32's A-inputs are parallel devices in its
first stage, so with both switching the edge is faster and the router's
reading is the physical one. On this gate sign-off is optimistic for hold.
``tools/log_excerpts.rst`` shows the router's delay calculation of the arc.

The extraction is worth 1.4 ps. The router's extraction, which the model's
SPEF comes from, holds 126.1 pF of wire at SS, where sign-off's holds
116.6 pF from the same rules file. The heavier SPEF also makes the model's
session read setup about 10 ps lower than sign-off at SS. Both readings are
on the safe side, so the views were left as they are. With the driving cell,
the tied inputs timed one at a time and sign-off's SPEF, the router's timer
reads sign-off's worst slacks within 0.2 ps on hold and 3 ps on setup at
every corner.

Every path of the model's sessions under 12 ps of hold slack was one of these
crossings (``u_cfg.axi_rdata[*]`` and ``u_cfg.request``): 33 at FF, 24 at TT
and 18 at SS. A path that starts and ends on ``clk`` sees the driving cell on
both sides, so it barely moves.

Fix
---

The model's session is right about the crossings and sign-off is kind to
them, so the layout was fixed. ``flow/global_route.tcl`` now sets an
inter-clock hold uncertainty from ``clk`` to ``cfg_clk`` of 28 ps (the 8 ps of
the constraints plus 20) for the hold repair at global routing and lifts it
after. The 20 ps covers the 8.8 ps of the driving cell and what the route
estimate overstates on these paths. The estimate read path 29 at +27.6 ps
at FF, 21 ps above the extracted reading, where the common 15 ps margin
covers about 9. A first try with 10 ps added no cell, because every crossing
already read above the margin on the estimate.

The layout was rebuilt from global routing on 3 threads (commit 50cd353).
Global routing padded 22 more ends (5,502 hold cells, against 5,480). The
router left no violation, the cell area grew from 9,614.8 to 9,616.1 um2
and utilization stayed at 49.13%. Path 29 now reads +10.2 ps in the model's
FF session and +26.7 ps in sign-off.

Before and after
----------------

Sign-off before is the third whole sign-off (commit 6ddbd79). Sign-off after
is ``signoff run signoff/mshr.toml -D variant=base -j 3 --only slack`` on the
rebuilt layout (commit 50cd353), which passed 36 of 36 items. The model's
figures are the lines that ``make views`` prints, on the layout of the third
sign-off (commit ca55fd7) and on the rebuilt one (commit 50cd353). All
figures are of the ``func`` mode, in ps.

=============================  ========  ========  ========
figure                         SS        TT        FF
=============================  ========  ========  ========
sign-off setup, before         +128.3    +232.3    +284.7
sign-off setup, after          +129.3    +232.1    +285.5
sign-off hold, before          +18.7     +13.4     +8.3
sign-off hold, after           +19.0     +13.4     +8.8
model's setup, before          +117.4    +256.1    +298.7
model's setup, after           +116.9    +255.4    +298.4
model's hold, before           +1.4      +0.6      -2.6
model's hold, after            +18.3     +12.1     +5.7
=============================  ========  ========  ========

Sign-off's worst hold paths after the fix are scan links inside the banks
(``tail[4]`` of bank 0 entry 11 at FF, +8.8 ps), which the clock pins do not
affect. Its worst crossing from ``clk`` to ``cfg_clk`` rose from +8.8 to
+15.2 ps at FF. The model's worst paths are still the crossings, now at
+5.7 ps (``u_cfg.axi_rdata[21]``).

Not checked
-----------

On the rebuilt layout, sign-off ran only its slack check and its electrical
check (``--only electrical``, 13 of 13 items passed). Its DRC, LVS, routing,
power, drop and gate-level checks were not run again, and the layout is not
signed off until a whole run passes. The scan shift passed 16 of 16 chains and
the four-state reset check 12 of 12 control outputs on the routed netlist
(``make scan-shift-routed xprop-routed``). The tied inputs of
the AO32 come from synthesis, and other gates with tied inputs were not
listed. The margin rests on FF, where the repair is bound, and the figures of
other layouts can differ by the few picoseconds that routing moves. Paths
through the SRAMs are estimates, because their timing views are typical only.
