Final revision on the base's grid database
==========================================

These runs tried the final revision's build (``make VARIANT=final``) before
its patches were in ``eco/``. The first used a stand-in patch pair that changes
only the ID register's value in the RTL and in the reference model. The second
used an earlier version of the merge RTL, before it was committed as
``eco/merge_rtl.patch``, with the base's bench. Neither patch is in this
history, so neither run is the final revision.

Both runs started from the signed-off base's ``2_power_grid.odb``. The
floorplan DEF written from it held the die, 1,264 rows, the tracks, 1,245
pins, 16 SRAMs, 4,248 taps and the straps, and the final's ``2_power_grid.odb``
written back as DEF matched the base's in every one of those sections. The
pin and SRAM comparison passed on the routed stand-in against the routed base::

    PASS compare_layouts 1245 pins and 16 macros alike

and failed on a copy of the stand-in's placed DEF with one chain SRAM moved by
one site::

    differs: macro g_bank\[0\].u_bank.g_chain\[0\].u_chain.u_macro fakeram7_64x28 at (45.320, 91.200) N against fakeram7_64x28 at (45.374, 91.200) N
    FAIL compare_layouts 1 difference in 1245 pins and 16 macros

Results
-------

==========================  =============  ==================  =============  ===========
figure                      routed base    stand-in patch      merge RTL      source
==========================  =============  ==================  =============  ===========
synthesized cells           55,775         55,917              58,762         ``cell_counts.txt``
registers                   11,092         11,092              11,551         ``results.txt``
placed utilization          --             47.89%              49.07%         floorplan check
stage reached               sign-off       finish and views    clock tree     layout logs
routed utilization          49.13%         49.42%              --             finish stage
router DRC count            0              0                   --             finish stage
hold cells                  5,480          5,933               --             finish stage
bench, lock/design/bench    pass           16 of 16 runs       10 of 16 runs  sign-off command
==========================  =============  ==================  =============  ===========

The stand-in also passed its own checks (utilization, SLVT share 1.39%, scan
shift through 16 chains and the four-state reset check on the synthesized,
placed and routed netlists) and the equivalence proof of its placed netlist
against the patched RTL.

Clock tree miss with the merge RTL
----------------------------------

The clock tree stage stopped on the clock-pin slew of one context SRAM::

    clock tree: g_bank\[3\].u_bank.u_context.u_macro beside clknet_leaf_154_clk, driver 53.4 um away
    cts_built: clock pin slew at TT at most 96.31 ps, at g_bank[3].u_bank.u_context.u_macro/clk
    cts: clock pin slew at TT at most 96.31 ps, at g_bank[3].u_bank.u_context.u_macro/clk

The other 15 SRAMs found a leaf driver within 19 um. With the merge logic the
nearest leaf of bank 3's context SRAM lies 53 um away, and the copy of its
driver there misses the 60 ps limit. The stage script belongs to the frozen
base, so the mend must be a step of the final's own (a driver placed beside
that SRAM, or a leaf chosen by distance). The fix that followed places such a
copy at the SRAM's clock pin, and ``final_layout.rst`` records it.

The six failing bench runs expect the base's refusal and retry of a second
miss, which the merge RTL no longer gives. They wait for the bench's own
patch. The placed drop estimate of the merge RTL read 2.70% on VDD and 2.94%
on VSS with the timer's default activity, against 1.69% and 1.67% for the base
and 1.57% and 1.76% for the stand-in. The grid was being changed at the time
of these runs.
