Third whole sign-off: the base revision passes
==============================================

The third whole run of the sign-off command took commit 6ddbd79 from a clean
checkout through ``make signoff``, with ``--record``. The layout stages had
the same inputs as in the second run (commit f377e96), so this is the routed
base in the outline set at RTL freeze, a 261.9 x 130.68 um core in a
264.06 x 132.84 um die. What changed is the bench: new cases for the drain
queue of every entry, the test-mode reset bypass and the overdue
ack-completed fill, which the mutants of the second run had shown missing.

The verdict was ``SIGNOFF PASS mshr-base: 27 passed``. Seven checks had
nothing to judge: lock (the checkout had no locked copy beside it, and CI
compares the lock on every landing), frozen, antenna (the kit has no antenna
rules), rebuilt, levels (the design is flat), faults (none listed) and record,
which wrote ``runs/signoff.csv`` for later runs to be compared with. The run
took 68 minutes, 43 of them in the constraint audit.

=============================  =========  =========  =========
figure                         SS         TT         FF
=============================  =========  =========  =========
setup slack, ``func`` (ps)     +128.3     +232.3     +284.7
hold slack, ``func`` (ps)      +18.7      +13.4      +8.3
setup slack, ``shift`` (ns)    +3.26      +3.46      +3.58
=============================  =========  =========  =========

The worst setup path at SS runs from the state of bank 3 entry 15 to the bank's
slow-fill state register. The worst hold path at FF runs from ``scan_in[4]``
into the scan input of a flop in bank 0.

From the report::

    PASS  mutants   96.667 % (at least 85), 29 of 30 caught
                    85 % (at least 70), 17 of 20 caught
    PASS  coverage  lines 99.662 % (884 of 887), branches 99.241 % (392 of 395)
    PASS  gatesim   24 of 24 items passed
    PASS  ir        drop/VDD 1.9963 % (at most 2), 14 mV at g_bank[1].u_bank.g_chain[0].u_chain.u_macro
                    drop/VSS 1.8999 % (at most 2), 13.3 mV at g_bank[2].u_bank.g_chain[0].u_chain.u_macro
    PASS  power     80.99 mW on the run test=workload, mode func, corner TT
    PASS  drc       0 violations (258 rules, on 76 of the die's 378 windows)
    PASS  routing   0 of 70742 signal nets open, 0 shorts, 0 nets above M7
    PASS  goals     ingress 1, egress 1, fills 0.5 a cycle, fill latency 5 (at most 6)

Before it, ``make signoff`` ran the project's own checks: the floorplan check
passed every item, utilization read 49.13% (9,614.8 um2 of cells with taps
plus 7,199.0 um2 of SRAMs over a 34,225.1 um2 core) and the SLVT share 3.57%,
and each of their damaged copies failed. The scan shift passed every chain of
the placed netlist and the four-state reset check passed the synthesized and
placed netlists. A later commit (e91e9d3) runs both on the routed netlist as
well; there they passed too (16 of 16 chains, 12 of 12 control outputs known
after reset), run by hand on this run's final DEF.

The bench gained two more sweeps after the run (commit fca9212): a miss
against a FwdGetS append with free records at the reservation's edge, and a
miss against a FwdGetM that goes to the replay queue. Their first version
showed the reference model, not the design, breaking the record reservation
rule in the cycle in which both meet, and the model was corrected. At commit
e246be4, ``signoff run --only gatesim`` on this run's layout passed 24 of 24
runs, and ``make ci`` passed its 15 checks in a clean checkout, with 29 of 30
and 17 of 20 mutants caught.

======================  ===================  ===================
check                   second run           third run
======================  ===================  ===================
mutants, all            23 of 30             29 of 30
mutants, control        12 of 20             17 of 20
constraint audit        unfinished           clocks, sdc, constrained, exceptions pass
record                  unfinished           written
verdict                 no verdict           SIGNOFF PASS
======================  ===================  ===================

Open and unchecked
------------------

The surviving mutant of the full draw forces the write enable of one chain
SRAM of bank 0. The SRAM model reads before it writes, so the corrupted word
is one that the walk has just read and will not read again, and no test was
found that shows it. The three control survivors (the second replay slot of
bank 0, the owned-match term of bank 3 entry 0's disown, and the third fill-age
tick of bank 2 entry 10) are within the bar and still want better tests.

The VDD drop is 1.9963% against 2%, so the grid needs more metal before the
final revision adds its cells. SRAM paths and SRAM power rest on typical-only
views and are estimates. The drc check read 76 of 378 windows, as the command
draws them. The hand-off views' own timing sessions (``make views``, one
corner each) read a worst hold slack of -2.6 ps at FF, +0.6 ps at TT and
+1.4 ps at SS, where sign-off reads +8.3, +13.4 and +18.7 ps. The sessions
time the clock pins without the constraints' input buffer and count tied gate
inputs as switching together, which sign-off does not. The record
``hold_views.rst`` traces the path and the margin that followed.
