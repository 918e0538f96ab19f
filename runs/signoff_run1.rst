First whole sign-off of the routed base
=======================================

The first whole run of the sign-off command took the base revision of commit
4bb62be from a clean checkout through ``make signoff``: synthesis, the layout
stages to GDS in the 260.01 x 129.6 um core, the hand-off views, the
utilization and SLVT checks, then ``signoff run signoff/mshr.toml`` in the
``func`` and ``shift`` modes at the SS, TT and FF corners. The run took 70
minutes, 45 of them in the timing group's audit of exceptions and port paths.
The verdict was SIGNOFF FAIL, with 20 checks passed.

What passed
-----------

Routing (0 violations), DRC (no marker beyond the stock ones), LVS, grid,
macros, placement, electrical, parasitics, corners, clocks, sdc, constrained,
exceptions, crossings, equivalence with the synthesized netlist and with the
RTL, size, design, the twelve bench runs and coverage (99.6% of lines, 99.4%
of branches). Setup met at every corner in both modes.

=============================  =========  =========  =========
figure                         SS         TT         FF
=============================  =========  =========  =========
setup slack, ``func`` (ps)     +48.5      +196.1     +255.2
hold slack, ``func`` (ps)      +16.2      +5.3       -0.4
clock arrival, ``clk`` (ps)    291.0      218.5      177.3
=============================  =========  =========  =========

Clock skew was 33.9 ps, the worst clock-pin slew at TT 28.0 ps against 60, and
port skew 9.8 ps. The routed design held 60,747 placed cells and read 47.4%
utilization; the SLVT share was 1.22%.

What failed, and what followed
------------------------------

``slack``: one hold endpoint at FF in both modes::

    fail hold/func/FF: -0.000417 ns (at least 0), mesh_in_flit[13] to
    u_ingress.in_payload[13]$_DFF_P_/D; 1 of 22024 endpoints miss

The flow's hold margin of 10 ps at global routing left about 1 ps at sign-off
on input-port paths. The margin was raised to 15 ps (commit 5259037).

``gatesim``, ``power`` and ``ir``: every gate-level run of the final netlist
failed at cycle 13 with ``scan_out is not 0``. The bench checked that
``scan_out`` stays low, which holds in the RTL but not after stitching, where
each ``scan_out`` carries its chain's last flop. The bench no longer judges
``scan_out``. Power and drop could not run, because they take their activity
from the workload run on the final netlist. The drop check's feed points, the
plan's bumps on M9, were added in the same round.

``structure``: 226 constant outputs and 26 unread inputs were not listed. They
are the request flit's zero fields, the responses' fixed bit, the
word-addressed AXI4-Lite fields, the reserved CONFIG bits and the arriving
flit's destination and source fields, and they are now listed with their
reasons.

``mutants``: 19 of 30 and 12 of 20 caught, against 26 and 14. The survivors
are per-entry behaviour that the bench reaches on only some entries (the held
ownership epoch, the hold-back ticks, the drain-token order) and the
test-mode reset bypass.

``goals`` and ``record``: that bench printed no fill-latency figure, and
``runs/signoff.csv`` did not exist yet. The bench now prints
``FIGURE fill_latency_cycles``, and the next whole run records its figures.

A shift-mode hold miss from the reset pins to their synchronizers, seen in an
earlier timing run, had already been cleared by bounding the resets in the
shift constraints as in ``func``.
