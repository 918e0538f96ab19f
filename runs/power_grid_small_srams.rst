Static drop at the chain SRAMs
==============================

The third whole sign-off read a static drop of 1.9963% on VDD and 1.8999% on
VSS against the limit of 2%, and both worst points were 64x28 chain SRAMs::

    PASS  ir        drop/VDD 1.9963 % (at most 2), 14 mV at g_bank[1].u_bank.g_chain[0].u_chain.u_macro
                    drop/VSS 1.8999 % (at most 2), 13.3 mV at g_bank[2].u_bank.g_chain[0].u_chain.u_macro

The final revision adds about 8% of cells on the same grid, so the routed base
was to reach 1.8% or less on each rail before then.

Cause
-----

Sign-off loads every SRAM with the power that its Liberty view gives for the
workload: 3.22 mW for each 64x28 and 32x46 and about 6.0 mW for each 64x256,
62.8 mW of the 80.9 mW in all. A chain SRAM therefore draws about 4.6 mA on
each rail, four times what the plan's 0.8 mW gives. All eight chain SRAMs
headed the list of worst VDD points, and the cells around bank 1's chain SRAMs
dropped only 5.6 to 7 mV, so about half of the 14 mV was lost between the grid
and the macro's own pins.

A chain SRAM is 14.63 x 6.0 um, with its supply rails along M4. Over bank 1's
chain 0 the grid offered this path on each rail:

* 10 M5 straps of the SRAM grid and 80 vias onto the M4 rails,
* one core M6 strap across the macro, reached by 10 vias from those M5 straps,
* 3 vias up to the M7 straps that cross the macro, 5 um apart,
* about 2.7 um of M7 up to the M8 strap of the rail.

The core M5 straps stop at the macro's halo, so the one M6 strap carried the
whole current of the macro, and the 10 single-column M5 to M6 vias and that
strap were the narrowest part.

Fix
---

The 64x28 SRAMs now have a macro grid of their own (``chain_sram`` in
``flow/power_grid.tcl``). It keeps the M5 straps of the other SRAMs and adds
0.288 um M6 straps every 1.536 um (``chain_m6_strap`` in
``flow/settings.tcl``), joined to every M7 strap that crosses the macro with
the cut pitch of the core's M6 to M7 vias. The grid generator then leaves out the
core M6 straps over these macros. Over bank 1's chain 0 each rail now has 4 M6
straps, 44 M5 to M6 vias and 12 M6 to M7 vias, and on VDD the upper two M6 straps
lie under the M8 strap. The 64x256 and 32x46 SRAMs keep the grid
that they had, because the placement's congestion lies at the edges of the
32x46 SRAMs, on M6. The outline, pins and macro places are the same as in the
third sign-off, as are the core straps.

The change was chosen on the placed base before routing, with a scratch run of
the static solver that loaded the SRAMs as sign-off does and spread 19 mW
evenly over the cells. It read 1.99% and 1.92% on the present grid and 1.60%
on each rail with the chain SRAM grid, close to what sign-off then read on the
routed layout.

Results
-------

The layout was rebuilt from the floorplan on, at commit 4b49455, with
``make route PNR_THREADS=4``. With the old grid the placed DEF on 4 threads
is the same as on 8, so the thread count plays no part in the figures below.
Sign-off judged the layout with
``signoff run signoff/mshr.toml -D variant=base -j 2`` and ``--only power,ir``,
``--only routing,grid,macros`` and ``--only slack``. Its console read::

    PASS  power        4 of 4 items passed, 857 s
    PASS  ir           2 of 2 items passed, 1329 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  routing      6 of 6 items passed, 953 s
    PASS  macros       15 of 15 items passed, 957 s
    PASS  slack        36 of 36 items passed, 1242 s

and the items of its report include::

    drop/VDD       1.5891 % (at most 2), 11.1 mV at g_bank[1].u_bank.g_chain[1].u_chain.u_macro (104.505, 101.712)
    drop/VSS       1.6031 % (at most 2), 11.2 mV at g_bank[2].u_bank.u_context.u_macro (171.318, 35.856)
    total          80.88 mW on the run test=workload, mode func, corner TT
    rules          0 violations
    opens          0 of 70728 signal nets open
    setup/func/SS  0.090779 ns (at least 0), g_bank[1].u_bank.g_entry[2].u_entry.state[1]$_DFFE_PP_/QN to status_live[4]$_DFF_P_/D
    hold/func/FF   0.007833 ns (at least 0), g_bank[1].u_bank.chain_write_data[0]$_DFFE_PP_/QN to g_bank[0].u_bank.g_entry[11].u_entry.fill_pending$_DFFE_PP_/SI

==================================  =============================  =============================
figure                              before                         after
==================================  =============================  =============================
drop, VDD                           1.9963% (14.0 mV)              1.5891% (11.1 mV)
worst VDD point                     bank 1, chain SRAM 0           bank 1, chain SRAM 1
drop, VSS                           1.8999% (13.3 mV)              1.6031% (11.2 mV)
worst VSS point                     bank 2, chain SRAM 0           bank 2, context SRAM
power, workload at TT               80.99 mW                       80.88 mW
congestion at placement (M6)        55 (48)                        67 (61)
global route overflow               0, 1 edge in the reserve       0, 1 edge in the reserve
router violations                   0                              0
sign-off routing, grid, macros      pass                           pass
setup slack, ``func``, SS           +128.3 ps                      +90.8 ps
hold slack, ``func``, FF            +8.3 ps                        +7.8 ps
utilization, routed                 49.13%                         49.12%
run                                 third whole sign-off, 6ddbd79  partial sign-off runs, 4b49455
==================================  =============================  =============================

Setup slack fell by 37.5 ps. The worst path is now bank 1's live-entry count
(``g_bank[1].u_bank.g_entry[2].u_entry.state[1]`` to ``status_live[4]``), a
chain of full adders whose cells lie at x 92 um beside bank 1's chain SRAMs.
Global placement is routability-driven and sees the new straps, so the
placement was redone and this path was not the worst one before. Hold reads
+21.2 ps at SS and +13.1 ps at TT, where the base read +18.7 and +13.4 ps.
Every one of the 36 slack items passes.

To see whether the loss follows the straps, the layout was also routed with
the chain SRAMs' M6 straps every 2.304 um instead. The finish stage read a
worst setup slack of +65.9 ps on it, against +75.2 ps with the 1.536 um pitch
and +117.4 ps on the base, so fewer straps did not win the slack back. That
variant was not kept, and sign-off was not run on it.

Congestion at placement is the count of the layout stages' congestion report
(``make congestion``), and the global route figures are those of the routing
stage after the clock tree. After repair at global route, 4 gcell edges used
4 tracks of the reserve, where the base used 2.

The flow's own estimate (``make ir-estimate``) does not follow sign-off here.
It read 1.69% and 1.67% before and 1.68% and 1.77% after, with its worst VSS
point among cells left of bank 1's chain SRAMs, where the core M6 straps now
end at the macro's halo. It loads each small SRAM with the plan's 0.8 mW,
takes the cell power at the slow corner with an activity of 0.1 and gives M8
and M9 0.01 ohm a square, so the SRAMs weigh far less in it than at sign-off.
Sign-off read 3.9 mV or less on VSS at those cells.

Open and unchecked
------------------

Only the checks named above were run on the new layout. DRC, LVS, antenna
and the bench on its netlist were not run, and neither was the final
revision. The SRAM power rests on typical-only Liberty views, so both drop
figures are estimates.
