Final revision through routing
==============================

This run took the final revision with the merge RTL of ``eco/merge_rtl.patch``
(commit 73aadd9) from the base's grid database through the clock tree,
routing, the finish stage and the views, on the base build that has the chain
SRAM grid. The layout commands were ``make VARIANT=final route views
PNR_THREADS=4``, at commit 05bc47e.

Clock tree miss
---------------

The first try stopped at the clock tree on the clock edge of bank 3's context
SRAM, as the earlier trial had::

    clock tree: g_bank\[3\].u_bank.u_context.u_macro beside clknet_leaf_109_clk, driver 53.1 um away
    cts: clock pin slew at TT at most 95.80 ps, at g_bank[3].u_bank.u_context.u_macro/clk

Each SRAM is hung on the register tree through a copy of the driver of its
nearest leaf, and the copy is placed on top of that driver. The copy then
drives the whole wire to the SRAM's clock pin alone. This SRAM is turned MY,
so its pins face east, into the 27 um between it and the core's east edge. In
the base that corner held the retry queue of the allocation intake and some of
the arbiter's output registers, 46 flops within 20 um of the pin, and the leaf
that clocked them lay 19.1 um away. The final's placement drew the intake and
the arbiter about 20 um west (the intake's cells now end at x 146 um, where
the base's reached 231 um), and left no register within 20 um of the pin. The
nearest leaf driver was 53.1 um away.

Fix
---

A copy whose leaf driver is more than 25 um from the SRAM's clock pin is now
placed at the pin, outside the SRAM's halo (``copy_reach`` in
``flow/cts.tcl``). The long wire then hangs on the leaf's input net, whose
tree buffer drives only other buffers. The base's nearest drivers are all
within 22.8 um, so the rule does not touch it. ``make VARIANT=base route``
after the change ran the clock tree stage again and gave a ``7_cts.odb`` equal
byte for byte to the one before, so no later stage of the base ran again and
every base database kept its checksum. Only ``cts.sha`` changed, because it
stamps the script.

::

    clock tree: clkbuf_sram_14 placed at the clock pin of g_bank\[3\].u_bank.u_context.u_macro
    cts: clock pin slew at TT at most 40.35 ps, at g_bank[3].u_bank.u_line.u_macro/clk

.. image:: final_routed.png

The routed final, drawn from ``build/final/flow/final.def`` with
``flow/picture.tcl`` at 0.2 um a pixel and shrunk with
``scripts/shrink_png.py``.

Results
-------

Routing needed no ECO stage. Global routing left no overflow (19 gcell edges
use one track each of the reserve), and detailed routing ended with no
violation. Timing is sign-off's, from ``signoff run signoff/mshr_final.toml -j 4
--only slack,electrical,clocks --out build/so_final_timing``. The other
figures come from the finish stage and from ``make VARIANT=final own-checks``.

==========================================  =============  ==================
figure                                      first try      with the fix
==========================================  =============  ==================
stage reached                               clock tree     finish and views
worst SRAM clock edge at TT                 95.80 ps       40.35 ps
setup slack, ``func`` at SS                 --             +67.8 ps
setup slack, ``shift`` at SS                --             +3,095 ps
hold slack at SS, TT and FF (both modes)    --             +15.2, +12.4, +4.9 ps
global route overflow                       --             0
router violations                           --             0
standard cells                              --             75,978
hold cells                                  --             5,653
utilization (limit 56%)                     49.06% placed  50.52%
SLVT share (limit 32%)                      --             2.05%
==========================================  =============  ==================

The worst setup path runs from ``u_ingress.forward_tag[42]`` to the clock gate
of entry 1 in bank 1. The worst hold path at FF runs from the port
``alloc_addr[1]`` to ``u_intake.head_addr[1]``. Paths through the SRAMs rest
on their typical-only views and are estimates.

The routed cells by origin (``make VARIANT=final cell-breakdown``):

==========================  =======
origin                      cells
==========================  =======
registers                   11,551
clock gates                 67
inverters on flop outputs   10,095
other logic                 36,086
ties                        39
taps                        4,248
port buffers                986
clock tree                  708
hold repair                 5,653
timing and slew repair      6,545
standard cells              75,978
==========================  =======

Synthesis gave 58,778 cells. The scan shift passed through all 16 chains and
the four-state reset check gave 12 of 12 control outputs known on the routed
netlist (``make VARIANT=final scan-shift-routed xprop-routed``). ``make
compare-layouts compare-layouts-fails`` found the 1,245 pins and 16 SRAMs of
the two routed revisions alike, and failed the copy with a moved SRAM.

Sign-off checks
---------------

Each check ran on the final configuration with its own ``--out`` folder in
``build/``:

=========================================  ==========  ==================================================
checks (``--only``)                        result      note
=========================================  ==========  ==================================================
slack, electrical                          pass        36 of 36 and 13 of 13 items
clocks                                     error       the timer had not finished after 60 minutes, at SS
                                                       in both modes, and its log is empty
placement, grid, frozen, macros, routing   pass        4, 7, 4, 15 and 6 items
power, ir                                  fail        the workload run fails on the final netlist
=========================================  ==========  ==================================================

The power and drop checks take their activity from the bench's workload run,
which stops on the bench's own order check of retries::

    BENCH FAIL cycle 699: retry of line 08f2c0002df before the retry of line 084a4000290, accepted earlier

The base's bench expects the base's refusal and retry of a second miss, which
the merge RTL changes, so the drop of the final stays unmeasured until the
bench's patch is in ``eco/``. The clock check's time-out is open. It is not
known whether it is a fault of the layout, so it must be run again on its own
before the final can be signed off.
