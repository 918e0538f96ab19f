Power grid on the stub netlist
==============================

The floorplan and the power grid were first built on a stub netlist that has
the ports of the block, the 16 SRAMs and about 36,000 cells of register and
compare logic, synthesized by hand and not kept. The run decided three things
in the grid.

SRAM straps at the back-to-back edges
-------------------------------------

With the core's M5 straps passing over the SRAMs and only an M4 to M5 connect
in the SRAM grid, 61 vias were left out::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (184.9200, 56.0640) - (184.9620, 56.1600) on VSS

A core strap fell on the last 42 nm of the SRAM's M4 rails, where the line
SRAMs of banks 2 and 3 stand back to back. Each SRAM now gets M5 straps of its
own, set from its outline (pitch 1.344 um), and an M5 to M6 connect.

Rails beside the chain SRAMs
----------------------------

The SRAM grid then kept the core's M5 straps 2 um off each SRAM, and the M2
rail just above each chain SRAM stack got no via for two strap pitches::

    [WARNING PDN-0257] Rails beside macro g_bank\[0\].u_bank.g_chain\[1\].u_chain.u_macro have no via up over two pitches of the straps

The SRAM grid's halo is now 0.5 um, inside the 2 um that the rows keep from
each SRAM, so the core straps reach every rail.

Supply pins
-----------

With every strap layer extended to the die's edge, the supply pins came out on
M5 to M9, while the block is to be fed on M9 alone. Only the M9 straps now
reach the edge, and the floorplan check holds the supply pins to M9.

M9 straps
---------

The bump array of the plan has VDD at core x 25 + 50k um and VSS at 50k um.
The M9 straps are 1.6 um wide and run every 5 um, VDD first at core x 5 um,
so a strap of each bump's own rail lies under the bump's centre, inside its
16 um pad.

====================================  ======  =====
figure                                before  after
====================================  ======  =====
vias left out (PDN-0110)              61      0
rails without a via (PDN-0257)        0, 4    0
layers of the supply pins             M5-M9   M9
check_power_grid, VDD and VSS         pass    pass
====================================  ======  =====

The static drop was not analysed: the kit's M8 and M9 carry no resistance in
the flow, and the drop is judged at sign-off with the bump sources.
