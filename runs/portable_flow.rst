Layout scripts in OpenROAD's commands
=====================================

The layout stages run in the router, which takes OpenROAD's commands and
variables and adds commands and options of its own. The scripts in ``flow/``
used some of those, so another router that takes only OpenROAD's forms could
not run them. The finish stage's make rule also had a fault, described at the
end.

Forms that plain OpenROAD does not know
---------------------------------------

``scripts/check_commands`` reads every command and option of ``flow/*.tcl``,
``scripts/check_floorplan.tcl`` and ``constraints/*.sdc`` and asks plain
OpenROAD (``openroad`` 26Q2, not the router) for each, with ``info commands``
and ``help NAME``. Procs of the project, of the sign-off helper that the
constraints source, and of the router's hooks count as known. On the scripts of
commit 07ad4e7 it printed::

    check_commands: 2474 commands of 244 kinds in 29 files
      unknown: flow/cts.tcl:34: clock_tree_synthesis -max_skew
      unknown: flow/cts.tcl:179: repair_timing -hold_missed_only
      unknown: flow/cts.tcl:191: report_clock_latency -corner
      unknown: flow/detail_route.tcl:21: detailed_route -check_only
      unknown: flow/detail_route.tcl:42: extract_parasitics -for_timing
      unknown: flow/finish.tcl:95: extract_parasitics -for_timing
      unknown: flow/finish.tcl:100: report_clock_latency -corner
      unknown: flow/floorplan.tcl:12: initialize_floorplan -rows
      unknown: flow/floorplan.tcl:12: initialize_floorplan -sites
      unknown: flow/global_route.tcl:68: repair_timing -hold_missed_only
      unknown: flow/global_route.tcl:73: repair_timing -hold_missed_only
    FAIL check_commands: 11 commands or options that openroad does not know

A search of the scripts for parsed messages found one more of the router's own:
the global route stage read the use of the routing reserve from a message that
plain OpenROAD does not print.

=========================================  ==========================  ===================================================
Form                                       Where                       Now
=========================================  ==========================  ===================================================
``initialize_floorplan -rows -sites``      floorplan                   OpenROAD's ``-die_area`` and ``-core_area``,
                                                                       derived from ``core_rows``, ``core_sites`` and
                                                                       ``core_margin``
``report_clock_latency -corner``           cts, finish                 OpenROAD's ``-scenes``
``clock_tree_synthesis -max_skew``         cts                         hook ``build_clock_trees``
``repair_timing -hold_missed_only``        cts, global_route (twice)   hook ``repair_hold``
``detailed_route -check_only``             detail_route                hook ``count_route_violations``, with the
                                                                       count read from the router's message
``extract_parasitics -for_timing``         detail_route, finish        hook ``extract_for_timing``
reserve use read from the router's         global_route                hook ``global_route_reserve``
message
=========================================  ==========================  ===================================================

The hooks are procs in ``tools/layout_hooks.tcl``. ``LAYOUT_HOOKS`` in
``tools/tools.mk`` names the file, the layout's make include passes it to every
stage, and the clock tree, routing and finish stages source it and list it among
their inputs. ``make check-commands`` now passes in CI, and it fails on a copy of
``flow/cts.tcl`` that writes the skew bound out again (``make
check-commands-fails``)::

      unknown: build/base/flow/damaged_cts.tcl:35: clock_tree_synthesis -max_skew
    FAIL check_commands: 1 commands or options that openroad does not know

The skew bound and hold repair at the missed ends stay with the router, because
both change the layout. An earlier route trial took 5,589 hold cells without
``-hold_missed_only`` and 3,788 with it (``runs.rst``). Plain extraction was
tried in place of ``-for_timing`` on the routed base of release 1.0, in the
router, with the finish stage's reports. Its hold reading differs, so the hook
keeps the option:

======  =========================  ==========================
corner  hold WNS, ``-for_timing``  hold WNS, plain extraction
======  =========================  ==========================
SS      0.0 ps                     -62.1 ps
FF      0.0 ps                     -45.4 ps
TT      0.0 ps                     -50.0 ps
======  =========================  ==========================

The views do not change, because ``flow/views_timing.tcl`` already
extracted without the option. ``report_clock_latency -scenes`` wrote the same
report as ``-corner`` on that database, byte for byte.

The floorplan was run both ways on the same netlist, and the DEF written from
each database was the same, byte for byte. Plain OpenROAD ran the new
``flow/floorplan.tcl`` as well, and its floorplan DEF was that same file.

Layout of release 1.0
---------------------

The base was built twice: first with the scripts of 07ad4e7 (``make synth``,
``make route`` in 3 min 45 s, then ``make views``), then with ``make route
views`` from an empty build folder at a499239, which took 5 min 2 s with
synthesis. Synthesis ran on 4 threads and the layout stages on their pinned
counts (8 through detailed placement, 4 after). The GDS
is compared by ``scripts/gds_digest``, the sha256 of its records with the dates
of BGNLIB and BGNSTR set to zero.

============================  ====================  ====================  ====================
sha256, first digits          release 1.0 copy      07ad4e7               a499239, from empty
============================  ====================  ====================  ====================
``final.def``                 ``2e101f10b17b9c74``  ``2e101f10b17b9c74``  ``2e101f10b17b9c74``
``final.gds``, dates masked   ``beec6a2c6bce3e57``  ``beec6a2c6bce3e57``  ``beec6a2c6bce3e57``
``final.odb``                 --                    ``8a87c706a593``      ``8a87c706a593``
``final.v``                   --                    ``b178dcf81acb``      ``b178dcf81acb``
``views/mshr_SS.spef``        --                    ``d9906296cf28``      ``d9906296cf28``
``views/mshr.lef``            --                    ``84855ad21346``      ``84855ad21346``
============================  ====================  ====================  ====================

The full DEF hash is
``2e101f10b17b9c7447b497c1f19f126d434cacd294c167cf5970e9a6f0096991`` in all
three. The finish stage's timing, latency and path reports of a499239 equal
those that the same commands give on the database of 07ad4e7. From ``reports/final_area.txt``::

    cells 72583
    hold_cells 5471
    utilization_pct 49.12
    slvt_pct 3.39

The final revision was built with ``make VARIANT=final route views`` at
a499239 (6 min 50 s, after the base) and, for reference, with ``make
VARIANT=final route`` in a separate work tree of 07ad4e7 (7 min 3 s, its base
floorplan and grid included). Both give the same DEF
(``cdbd227f8ebd07fd13e2c8c61b397c2d690bbcdf0db54a7ceaf793c543a9adcc``) and the
same GDS digest (``b58ca53b10794773``), with 75,978 cells, 5,653 hold cells,
50.52% utilization, 2.05% SLVT and no routing violation.

Plain OpenROAD also read the routed base DEF and ran ``flow/corners.tcl``,
``flow/timing.tcl`` with the functional constraints and the sign-off helper,
and ``report_corners`` with ``report_clock_latency -scenes``, all without an
error. Its slacks rest on placement estimates, not extraction, so they show
only that the commands run.

Finish stage outputs
--------------------

The finish stage writes ``final.odb``, ``final.def`` and ``final.v``, but its
rule named only the database. ``final.def`` and ``final.v`` had a rule without
a recipe. When make reran the stage, it kept the modification time that it had
read for ``final.def`` before the stage ran, judged the GDS up to date, and
copied the previous GDS into the views. A second make call merged the new one.

The stage rule now takes every output of a stage as one grouped target
(``&:``, GNU make 4.4.1), and the finish stage lists all three. The thread
count of the routed stages is set on each output, because make runs the stage
for whichever of them it needs first. The scan stitch (``scan_chains.txt``) and
detailed placement (``6_detail_place.def``) had the same kind of rule and got
the same fix.

Each test is one ``make views`` after a change to ``flow/finish.tcl`` that
fills with ``FILLERxp5`` cells alone and renames one signal net to
``finish_test_net``. The new database then has no wide fill cells, and the net
name shows in the netlist and the SPEF. The last column reverts the change.
Hashes are the first 12 digits of the sha256; the merged GDS carries its date,
so each merge gives a new one.

========================  ==============  ==============  ==============  ==============  ==============
file                      old rule,       old rule,       old rule,       new rule,       new rule,
                          before          one call        second call     one call        reverted
========================  ==============  ==============  ==============  ==============  ==============
``final.odb``             8a87c706a593    066bdd05a8c0    066bdd05a8c0    066bdd05a8c0    8a87c706a593
``final.def``             2e101f10b17b    faf4202b099f    faf4202b099f    faf4202b099f    2e101f10b17b
``final.v``               b178dcf81acb    e64038845025    e64038845025    e64038845025    b178dcf81acb
``final.gds``             f940277f3d2c    f940277f3d2c    7f07dc275cc2    52170764ea97    4885a8aec244
``views/mshr.gds``        f940277f3d2c    f940277f3d2c    7f07dc275cc2    52170764ea97    4885a8aec244
``views/mshr.v``          b178dcf81acb    e64038845025    e64038845025    e64038845025    b178dcf81acb
``views/mshr_SS.spef``    d9906296cf28    10bf5fd7c1f6    10bf5fd7c1f6    10bf5fd7c1f6    d9906296cf28
``views/mshr_TT.spef``    e06ed2bc8eff    95808d3b60a5    95808d3b60a5    95808d3b60a5    e06ed2bc8eff
``views/mshr_FF.spef``    ddf131dea955    4a7c8b2942a8    4a7c8b2942a8    4a7c8b2942a8    ddf131dea955
wide fill in the views'   yes             yes             no              no              yes
GDS
net renamed in views'     no              yes             yes             yes             no
netlist and SS SPEF
========================  ==============  ==============  ==============  ==============  ==============

With the old rule, one call left the old GDS, with its wide fill, in the views
beside the new netlist and SPEF. With the new rule, one call renewed all of
them. The reverted call gave the release database, netlist and SPEF again, and
its GDS digest is ``beec6a2c6bce3e57`` as above.

Not checked
-----------

``scripts/check_commands`` checks options only where OpenROAD's ``help`` lists
a usage. It takes the names of ``sta::``, ``odb::`` and ``ord::`` functions
from ``info commands`` and does not check their arguments, nor the options of
commands that have no usage, such as ``read_verilog`` and ``write_db``. It does
not check that plain OpenROAD's commands do what the router's do, and messages
parsed by the scripts were searched by hand. The sign-off helper's
``/opt/signoff/sdc.tcl`` and the Tcl under ``tests/`` and ``tools/`` are
outside its list. The layout stages were not run in plain OpenROAD, which
cannot read the router's databases. Dropping ``-max_skew`` or ``-hold_missed_only`` was not
tried. No sign-off run was made on these builds.
