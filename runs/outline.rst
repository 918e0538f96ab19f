Outline for 16 entries
======================

With 16 entries a bank the RTL synthesized to 53,165 cells and 10,505 flops.
Placed in the planned core of 240 x 120 um, it read 55.3% before the clock
tree, so the routed base would come near 58%, over the 50% target and over the
56% that the final revision may read. The core was therefore grown, keeping
its 2:1 shape, until the placement read about 47%, which leaves about three
points for the clock tree, the hold buffers of the SRAM inputs and scan paths,
and the repair that follows the tree.

=========  =============  ===========  ========  ===========  ============
core (um)  area (um2)     utilization  overflow  worst slack  check
=========  =============  ===========  ========  ===========  ============
240 x 120  8,704 + 7,199  55.3%        362       +54 ps       fails, 50%
257 x 128  8,711 + 7,199  48.4%        171       +72 ps       passes
260 x 130  8,714 + 7,199  47.2%        94        +76 ps       passes
=========  =============  ===========  ========  ===========  ============

The flow now uses 480 rows of 4,815 sites, a core of 260.01 x 129.6 um in a
die of 262.17 x 131.76 um. Each bank column is 61 um wide beside the 16 um
west strip. The stage run times on 8 threads were 2 s for the floorplan, 1 s
for the power grid, 1 s for the scan swap, 20 s for global placement, 1 s for
the stitching, 20 s for repair and 4 s for detailed placement.

The outline is to be set again once the RTL is frozen, from the routed base.
The bump array of the plan, aligned to the core's lower left corner, gains a
VDD row at y 125 um and a VSS column at x 250 um in this core.

Placement of the outer banks
----------------------------

The flops of banks 0 and 3 are not placed in the outer channels that their
SRAMs face. Their centres lie at x 69 and 178 um, beside the flops of banks 1
and 2, because the ingress registers in the north and the arbiter in the south
pull them toward the middle. The east channel (x 234 to 260 um) holds little
but taps, and the 512 data nets of bank 3's line SRAM run back over the SRAM to
its logic. Timing and congestion do not suffer at this stage, but the clock
tree and routing stages should watch these nets.

.. image:: outline.png

Hold buffers, the clock tree and routing were not run.
