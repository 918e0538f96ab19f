Trial netlist with 24 entries
=============================

The first synthesis of the complete RTL, with 24 entries a bank, gave 67,110
cells and 12,697 flops. It was placed in the planned core of 240 x 120 um, and
then in a core grown to 269 x 135 um so that congestion could be read at the
target utilization.

Timing
------

Every flop was swapped for its scan twin and the chains were stitched before
repair. No path fails at placement. The worst setup slack was +58 ps at 240 x
120 um and +57 to +72 ps at 269 x 135 um, from one run to the next. The worst
paths run from a bank's replay queue to the arbiter's output register in the
south, through the replay multiplexer of the four banks::

    Startpoint: g_bank[0].u_bank.queue_read[1]$_DFFE_PP_
    Endpoint: u_arbiter.out_item[50]$_DFFE_PP_
                                  56.7   slack (MET)

Congestion at the SRAM pins
---------------------------

At 240 x 120 um the placement read 62.9%, and the global router overflowed by
558 tracks, 446 of them on M6. In the larger core (49.8%) the overflow was
still 259 tracks, 207 on M6. The overflowing edges lie in the pin channels,
within 10 um of the line SRAMs' pin edges (x 105 to 115 and 170 to 180 um in
the centre channel), where the 512 data pins of each line SRAM leave on M4 and
turn into the channel::

    [INFO GRT-9011] Tightest area (110.6, 27.4) (112.9, 29.6) um: 107% of what detailed routing can fill

Two changes were tried on the larger core. Halving the width of the M6 straps
gave 3.5% more M6 capacity and cut the overflow from 259 to 227 tracks only,
so the grid was kept as it is. Strips 6 um wide along every SRAM's pin edge,
held to 40% cell density during global placement, cut it to 88 tracks and also
keep the room that the hold buffers of the SRAM inputs need after the clock
tree. The strips are part of the global placement stage now. Measured after
legalization, the strips held 8% to 26% cells, against 48% to 57% beside them.

=====================================  ==========  ===========  ========  =============
run                                    core (um)   utilization  overflow  worst slack
=====================================  ==========  ===========  ========  =============
planned core                           240 x 120   62.9%        558       +58 ps
planned core, strips, stitched chains  240 x 120   62.6%        354       +59 ps
larger core                            269 x 135   49.8%        259       +72 ps
larger core, thinner M6 straps         269 x 135   49.9%        227       +62 ps
larger core, strips                    269 x 135   49.8%        88        +57 ps
=====================================  ==========  ===========  ========  =============

.. image:: trial_placement.png

The picture shows the larger core with the strips. Hold buffers, the clock
tree and routing were not run, and the static drop was not analysed.
