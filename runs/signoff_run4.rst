Fourth whole sign-off: the base with margin on drop and hold
============================================================

The fourth whole run of the sign-off command took commit be66541 from a clean
checkout through ``make signoff``, with ``--record``, and ran it beside the
locked limits, so the lock check compared them this time. Since the third run
the RTL is unchanged, and three things are new: the chain SRAMs have M6 straps
of their own (``power_grid_small_srams.rst``), the hold repair at global
routing pads the ``clk`` to ``cfg_clk`` crossings by 20 ps more
(``hold_views.rst``), and the bench runs the owned-flag case in every bank and
gives every entry's held ownership away in two more sweep rounds. The limits
now hold the outline as a goal, a die of at most 35,078 um2.

The verdict was ``SIGNOFF PASS mshr-base: 28 passed``. Six checks had nothing
to judge: frozen, antenna (the kit has no antenna rules), rebuilt, levels (the
design is flat), faults (none listed) and record, which wrote
``runs/signoff.csv`` again. The run took 72 minutes.

=============================  =========  =========  =========
figure                         SS         TT         FF
=============================  =========  =========  =========
setup slack, ``func`` (ps)     +92.4      +240.6     +293.2
hold slack, ``func`` (ps)      +21.9      +13.5      +5.5
setup slack, ``shift`` (ns)    +5.97      +6.27      +6.43
hold, timing models (ps)       +7.7       +5.8       +1.6
=============================  =========  =========  =========

The timing models' row is what ``make views`` printed for the same layout, one
corner a session. The worst setup path at SS now runs from the state of bank 1
entry 2 into ``status_live[4]``, beside bank 1's chain SRAMs, whose straps
moved the placement (``power_grid_small_srams.rst`` has the 37 ps that this
cost). The worst hold path at TT and FF runs from a chain write data register
of bank 1 into the scan input of a flop in bank 0, a scan link that the clock
pins do not affect.

From the report::

    PASS  lock      2 of 2 items passed
    PASS  goals     die_area_um2 35078 (at most 35078)
                    bench_max_fill_latency_cycles 5 (at most 6)
    PASS  ir        drop/VDD 1.5893 % (at most 2), 11.1 mV at g_bank[1].u_bank.g_chain[1].u_chain.u_macro
                    drop/VSS 1.603 % (at most 2), 11.2 mV at g_bank[2].u_bank.u_context.u_macro
    PASS  power     80.88 mW on the run test=workload, mode func, corner TT
    PASS  mutants   96.667 % (at least 85), 29 of 30 caught
                    90 % (at least 70), 18 of 20 caught
    PASS  coverage  lines 99.662 % (884 of 887), branches 99.241 % (392 of 395)
    PASS  gatesim   24 of 24 items passed
    PASS  routing   0 of 70735 signal nets open, 0 shorts, 0 nets above M7

Before it, ``make signoff`` ran the project's own checks: every floorplan check
item passed, utilization read 49.12% and the SLVT share 3.39%, each damaged
copy failed as it should, the scan shift passed all 16 chains on the placed
and routed netlists, and the four-state reset check passed the synthesized,
placed and routed netlists. ``make cell-breakdown`` counted 72,583 routed
standard cells, 5,471 of them hold cells and 681 clock tree cells.

=============================  ===================  ===================
figure                         third run            fourth run
=============================  ===================  ===================
static drop, VDD               1.9963%              1.5893%
static drop, VSS               1.8999%              1.603%
setup slack at SS              +128.3 ps            +92.4 ps
hold slack at FF, sign-off     +8.3 ps              +5.5 ps
hold slack at FF, models       -2.6 ps              +1.6 ps
mutants, control draw          17 of 20             18 of 20
utilization                    49.13%               49.12%
verdict                        SIGNOFF PASS         SIGNOFF PASS
=============================  ===================  ===================

Open and unchecked
------------------

Survivor 104 of the control draw is now caught by ``test=ordering``. The other
three survivors, one of the full draw (a chain SRAM write enable of bank 0
held at 1) and two of the control draw (bank 0's second replay slot and bank 2
entry 10's fill-age count), stay listed. ``doc/design_review.rst`` gives for
each why no input sequence tells it apart from the design. The coverage holes
are the same three places as before.

Sign-off loads each SRAM with its Liberty view's power, which for the 64x28
and 32x46 SRAMs is about four times the specification's 0.8 mW, so the drop
figures are pessimistic as well as estimates. The timing models read hold
3.9 ps below sign-off at FF, from their own extraction and their ideal clock
pins (``hold_views.rst``). The layout change of the crossing margin was
measured on the third run's placement before this run, and here only together
with the new grid.
