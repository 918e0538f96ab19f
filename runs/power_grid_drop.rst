Static drop of the power grid
=============================

The drop estimate feeds VDD and VSS at the bump points of the plan, aligned to
the core's lower left corner (VDD at 25 + 50k um, VSS at 50 + 50k um in x and
y), each as a 16 um pad on the M9 straps. The SRAMs draw the powers of the
specification (3.5 mW for each 64x256 and 0.8 mW for each smaller one), and
the cells draw what the timer gives at the slow corner (0.63 V) with its
default activity of 0.1 on every net and no clock tree. M8 and M9 take 0.01
ohm a square, as at sign-off. That gave 77 mW, against 44 mW in the plan, so
the estimate is pessimistic. The run used the 16-entry netlist in the 260 x 130
um core (``make ir-estimate``).

The first grid (M5 and M6 straps every 5.4 um, M7 every 10 um, M8 and M9 1.6 um
wide every 10 um) dropped 2.01% on VDD and 2.53% on VSS::

    Net              : VSS
    Worstcase IR drop: 1.59e-02 V
    Percentage drop  : 2.53 %

The worst VSS point lies on the south edge at x 125 um, 46 um from the nearest
VSS bump row. The grid was rebuilt on the same placement with one change at a
time:

==================================================  ========  ========  ========
grid                                                VDD drop  VSS drop  overflow
==================================================  ========  ========  ========
first grid                                          2.01%     2.53%     94
M7 straps every 5 um                                1.82%     2.11%     --
M5 and M6 straps every 2.7 um                       1.18%     2.18%     --
M5 every 2.7 um, M7 every 5 um                      1.19%     1.92%     --
as above, M8 and M9 2.0 um wide                     1.06%     1.63%     213
M7 every 5 um, M8 and M9 2.0 um wide                1.67%     1.82%     125
==================================================  ========  ========  ========

The overflow, where given, comes from a fresh placement with that grid.

Denser M5 straps helped VDD most, but the via stacks from M2 to M5 took M3 and
M4 tracks (their capacity fell by 4%), and the global router's overflow rose
from 94 to 213 tracks, most of it on M6. The grid keeps M5 and M6 as they were, doubles the M7 straps and
widens the M8 and M9 straps to 2.0 um (the M8 limit). On a fresh placement of
the same netlist that reads 1.89% on each rail, with an overflow of 125 tracks
and a worst setup slack of +82 ps.

The estimate does not replace the sign-off drop check, which uses the
workload's activity at the typical corner. No GDS was written, so the via
spacing rules that the cut pitches address were not checked here.
