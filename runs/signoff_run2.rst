Whole sign-off in the outline for RTL freeze
============================================

The second whole run of the sign-off command took commit f377e96 from a clean
checkout through ``make signoff``, with ``--record``: the RTL with the protocol
models' rule changes, the bench and reference model that expect them, and the
outline set at RTL freeze, a 261.9 x 130.68 um core in a 264.06 x 132.84 um
die. It timed both modes at SS, TT and FF.

It passed size, design, structure, bench, crossings, coverage, equiv, rtl,
placement, grid, lvs, gatesim, macros, electrical, parasitics, slack, corners,
power, drc, routing and ir, and failed mutants. Its audit of the constraints,
which serves the clocks, sdc, constrained and exceptions checks and took 45 of
the first run's 70 minutes, was still running when this record was written,
so those four checks and the goals and record checks have no verdict from
this run; all of them but goals and record passed in the first run, on the
earlier RTL and outline. The floorplan check and the project's own
utilization (49.13%, against 50%) and SLVT (3.57%, against 32%) checks passed
before it, and each of their failing copies failed.

=============================  =========  =========  =========
figure                         SS         TT         FF
=============================  =========  =========  =========
setup slack, ``func`` (ps)     +134.0     +232.3     +284.7
hold slack, ``func`` (ps)      +33.0      +18.6      +8.8
setup slack, ``shift`` (ns)    +3.26      +3.46      +3.58
=============================  =========  =========  =========

The hold miss of the first run is gone: the flow now keeps 15 ps of hold
margin at global routing, and the worst hold slack is +8.8 ps at FF. The
gate-level runs pass on the synthesized and final netlists from three random
starts and from all ones, now that the bench leaves ``scan_out`` alone, so the
workload's activity reached the power and drop checks.

The static drop at the workload's power, fed at the plan's 25 bump points,
reads 2.00% on VDD (14.0 mV worst, 3.5 mV average) and 1.90% on VSS (13.3 mV
worst), against the limit of 2%. VDD passes with no margin, so the grid needs
more metal before the final revision adds its cells.

The routed design reads 49.13% utilization in the frozen outline, close to
the 50% that the outline was set for, which leaves the final revision about
seven points below its 56% limit.

Open
----

``mutants``: 23 of 30 and 12 of 20 caught, against 26 and 14. The bench
commit that followed (522b169) sweeps every entry and bank with both opcodes
and epochs; a mutants run on it caught 25 of 30 and passed the control draw.
The open row stands in ``signoff/pending``.

``record``: the run was made with ``--record``, but ``runs/signoff.csv`` is
written only at its end, so it stays open in ``signoff/pending`` until a
whole run finishes.
