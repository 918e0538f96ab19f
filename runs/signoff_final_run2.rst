Second whole sign-off of the final revision
===========================================

The corrected merge RTL of the merge review (``runs/merge_review.rst``) and
the barred three-input-term cells (``runs/twin_inputs.rst``) were laid out
again from the base's grid database and signed off with ``make signoff-final
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4f3d136 beside the
locked limits, with an empty build folder. The run built the base through
detailed placement, the final's synthesis, equivalence, layout, views and own
checks, and then ran ``signoff run signoff/mshr_final.toml --record``. It took
72 minutes in all.

The verdict was ``SIGNOFF PASS mshr-final: 29 passed``, with antenna, rebuilt,
levels, faults and record not applicable. Record wrote the final's rows of
``runs/signoff.csv``.

=============================  ===============  ===============  ===============
figure                         SS               TT               FF
=============================  ===============  ===============  ===============
setup slack, ``func`` (ps)     +91.6 (+67.8)    +209.6 (+212.2)  +266.1 (+269.8)
hold slack, ``func`` (ps)      +18.8 (+15.2)    +10.9 (+12.4)    +3.0 (+4.9)
setup slack, ``shift`` (ns)    +5.85 (+5.80)    +6.19 (+6.16)    +6.37 (+6.36)
=============================  ===============  ===============  ===============

Release 1.0's figures are in brackets. The worst setup path at SS now runs
from the intake's compare address to bank 0's record margin, through the
refusal term that the merged records' allocation hold joins. It gained 23.8 ps,
because the cells that synthesis had filled with a repeated pin are barred.

The worst hold path at FF is an input port, ``mesh_in_flit[9]`` to the
ingress payload register, at +3.0 ps, 1.9 ps below release 1.0's worst, which
was also an input port (``alloc_addr[1]``). Hold at the input ports is set by
the port's minimum input delay against the clock latency of the capturing
leaf, and hold repair pads only ends below its target after the router's own
extraction, so a new clock tree moves these figures by a few ps either way.
A layout of the same barred netlist with the first correction of the re-check
fault read +6.6 ps here (``runs/twin_inputs.rst``). The path meets hold at
every corner and no repair was added for it.

From the report::

    PASS  frozen    ports, pins, pin_order, outline: 0 changes
    PASS  goals     utilisation_pct 51.312 (at most 56)
                    bench_max_fill_latency_cycles 5 (at most 6)
    PASS  ir        drop/VDD 1.5849 % (at most 2), 11.1 mV at g_bank[1].u_bank.g_chain[1].u_chain.u_macro
                    drop/VSS 1.6409 % (at most 2), 11.5 mV at g_bank[2].u_bank.u_context.u_macro
    PASS  power     81.37 mW on the run test=workload,revision=final, mode func, corner TT
    PASS  coverage  lines 99.689 %, branches 99.318 %
    PASS  mutants   all 29 of 30, control 19 of 20
    PASS  gatesim   24 of 24 runs

=================================  ============  ============
figure                             release 1.0   this run
=================================  ============  ============
synthesized cells                  58,762        58,359
routed standard cells              75,978        75,142
utilization, routed                50.52%        51.31%
SLVT share                         2.05%         4.11%
wire length (um)                   739,295       713,428
power on the workload, TT (mW)     81.40         81.37
merges per secondary miss          0.11          0.744
workload cycles                    5,505         5,511
=================================  ============  ============

The workload's merges went up sevenfold, because a duplicate miss on the edge
right after the miss that allocates its line now merges, and that is the
workload's commonest secondary miss. The own checks in the same call passed:
floorplan, utilization and SLVT share (and their damaged copies failed),
scan shift on the placed and routed netlists, the four-state reset check, and
equivalence of the placed netlist with the RTL. The surviving mutants are 9
and 95 as before, and the uncovered lines are those of bank 0's second replay
slot.
