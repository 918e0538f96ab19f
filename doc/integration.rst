Integration notes
=================

The block ``mshr`` abuts a mesh router on its north edge and faces a two-core
L2 cluster on its south edge. Its clocks, resets, scan ports and the AXI4-Lite
control port enter on the west edge. The ports and the rules that you verify
against are in the interface specification (``doc/interface.rst``), and the
outline and pin placement are in the plan (``doc/plan.rst``). These notes give
what the chip around the block must provide.


Clocks
------

Deliver ``clk`` at 850 MHz and ``cfg_clk`` at 425 MHz. ``cfg_clk`` must be
``clk`` divided by two, with its rising edges aligned with those of ``clk`` at
the block's pins. The block times every path between the two clocks as a
single-cycle path of one ``clk`` period, and balances its ``cfg_clk`` tree to
its ``clk`` tree. Its timing model assumes that both pins see their edges at
the same time, so any skew between the two pins at the chip level must come
out of the chip's own clock budget. There are no asynchronous clocks.

The paths between ``clk`` and ``cfg_clk`` inside the control registers are not
arcs of the timing models, so the chip's timer cannot check them. The table
gives how far the ``clk`` edge may trail or lead the ``cfg_clk`` edge at the
block's pins before one of them fails. Trailing is bound by the setup of the
``clk`` to ``cfg_clk`` paths and the hold of the ``cfg_clk`` to ``clk`` paths,
leading by the other two. The figures come from ``make crossing-margins``, which
times the routed block with the parasitics of the timing models, the
constraints' uncertainties and an ideal edge at both clock pins, one corner a
run, on the layouts signed off at commit 04d4c1f (``runs/repairs_layout.rst``).

========================  ===============  ===============  ===============  ===============
revision                  trail at SS      lead at SS       trail at FF      lead at FF
========================  ===============  ===============  ===============  ===============
base                      88.1 ps          48.4 ps          27.6 ps          24.2 ps
final                     127.5 ps         22.2 ps          45.2 ps          7.8 ps
merge-on (``final_eco``)  119.1 ps         22.1 ps          44.8 ps          7.8 ps
========================  ===============  ===============  ===============  ===============

In function, tie ``scan_en`` and ``test_mode`` to 0. In scan shift, both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Chains 0 to 14
hold the ``clk`` flops and chain 15 the ``cfg_clk`` flops. The chains invert,
because ASAP7's scan flop has only an inverted output.


Reset sequencing
----------------

Both resets are active low and may be asserted asynchronously. The block
synchronizes both edges of each.

Power-on:

1. Run both clocks, and hold ``rst_n`` and ``cfg_rst_n`` low together for at
   least 8 ``clk`` cycles. This clears the generation.
2. Release ``rst_n``. Release the router port that faces the block within two
   ``clk`` cycles after it, so that the router counts every start-up credit.
   The block counts VC 0 credit pulses sampled from the third ``clk`` edge
   that samples ``rst_n`` high (edge r of the interface specification, section
   Resets). The router must not pulse ``mesh_out_credit[0]`` before then.
3. Release ``cfg_rst_n`` at least two ``clk`` cycles after ``rst_n``, so that
   the generation starts at 0.

The router's credit counters for the block's forward and response VCs must
start at zero. The block returns its start-up credits on each of them a few
cycles after its logic leaves reset, at the edges that the interface
specification gives. The router must not send a flit on a VC for which it
holds no credit.

A reset of ``rst_n`` alone, in mid-traffic, drops every miss in flight. Reset
the router port that faces the block and the L2 cluster with it, and release
the router port within two cycles of the block as at power-on. Do not assert
``cfg_rst_n`` with it, or the generation is cleared and responses to the
dropped misses can be taken as new ones. The directory and the peers may still
answer the dropped misses after the release, and the block drops and counts
those responses. The block's mesh and L2 ports work up to the fourth ``clk``
edge after the first that samples ``rst_n`` low (edge a+4 of the interface
specification, section Resets), and the misses that it accepts up to then are
dropped with the rest. The AXI4-Lite port takes its last transfer at the first
``cfg_clk`` edge at or after edge a+2, and none after that until the ``clk``
logic runs again (interface specification, Reset of ``rst_n`` alone). Every
AXI4-Lite transfer that the block takes gets its response, so the AXI4-Lite
master need not be reset with ``rst_n``.

A reset of ``cfg_rst_n`` alone clears only the AXI4-Lite interface. Traffic and
configuration go on, and a transfer in progress gets no response, so the
AXI4-Lite master must be reset with it.


L2 duties
---------

Allocation
~~~~~~~~~~

Offer each miss with its line address and its 46-bit context, whose layout the
interface specification fixes. For an upgrade of a line that the L2 holds as
owner, set the owned bit and give the epoch that the line was installed with.
``alloc_ready`` can drop for a cycle at any time, so do not assume a miss is
taken in the cycle that you offer it.

You may withdraw or change an offered miss at any edge before its handshake.
If a FwdGetM or an Inv of a line transfers at the replay port while you offer
an owned upgrade of that line, clear the owned bit or withdraw the miss from
the next edge.

A miss that you offer after the L2 has sampled the last beat of a fill of its
line must reflect that fill. An upgrade of a line that the fill installed as
owner, for instance, carries the owned bit and the epoch of ``fill_ctx[2]``.
The outcome of a miss that the block accepts up to that edge is given in the
interface specification, section Allocation against live and in-flight
entries.

Fills
~~~~~

The fill port has no ready. Reserve the array's write slot from the fixed
latency: a data tail that completes a line on the north pins is followed by
its two fill beats at most 6 cycles later. Fills that an ack completes come at
any time, so the L2 must take a pair of beats in any two consecutive cycles.
Install the line as ``fill_state`` says:

================  =======================================================================
``fill_state``    what the L2 does
================  =======================================================================
0                 install shared
1                 install exclusive
2                 answer the miss from the fill data and do not keep the line (use-once)
3                 (final revision) install the line closed, so no new access hits it,
                  answer the miss and the merged misses, and drop the line after the
                  replay item of type 6
================  =======================================================================

Tag the installed line with the epoch in ``fill_ctx[2]``, and take the fill set
and way from the private bits of ``fill_ctx``.

Replays
~~~~~~~

Handle replay items in the order in which they transfer. For each type:

* FwdGetS (0): answer the requester named by ``replay_requester`` and
  ``replay_txn`` with data from the line that the L2 holds. Downgrade the line
  to owner only if the forward's epoch (``replay_ctx[2]``) equals the line's.
  A FwdGetS of another epoch was sent for an earlier ownership and can arrive
  after the fill of the L2's own upgrade, so answer it with data and keep the
  line's state;
* FwdGetM (1): give the line to the requester with a DataE whose ack count is
  ``replay_ctx[8:3]``, and invalidate it;
* Inv (2): invalidate the line if the L2 holds it, and send the InvAck. An Inv
  can arrive after the fill of its line. After a use-once fill the L2 holds
  nothing and only acks, and after a fill of state 3 it acks and keeps the
  line closed until the type 6 record;
* Retry (3): offer the miss again later. A Retry means that the block could not
  take the miss then, and a miss can be retried several times;
* refused FwdGetS (4): tell the requester to reissue its request. The block
  refused it for want of a chain record, and the answer goes out over the L2's
  own path to the mesh;
* merged miss (5 and 6, final revision): answer the miss named by
  ``replay_requester`` and ``replay_txn`` from the line installed for the
  primary, whose set and way are in ``replay_ctx``.

Keep a line that a fill installed until every miss that the L2 issued to that
line has its answer (a fill, a Retry or a merged record), and write back an
owned line only while no miss to it is outstanding. The protocol models assume
both.

``replay_ready`` can be held low, but the L2 must take every offered item
eventually, and its ``replay_ready`` must not wait for a fill, an allocation or
any other transfer of this block. Chain records are freed only as records
replay. If replays stop, forwards wait, their credits stop, and the allocation
port stops once the retry queue is full.


Power feed
----------

The static drop is checked with the block fed from a bump array as the chip
feeds it: bumps of one rail 50 um apart, VSS offset from VDD by 25 um in x and
y, and a 16 um pad on each, at the coordinates listed in the plan. A chip that
places the array otherwise must check the drop again with its own feed points.
The block holds its drop within 2% per rail, which is its share of the chip's
budget, because the drops of the levels add.


Hand-off views
--------------

``make views`` builds the views of the base revision from its routed database
into ``build/base/flow/views``, and ``make views VARIANT=final`` those of the
final revision into ``build/final/flow/views``. They are written again
whenever the routed database changes.

=======================  ==================================================================
file                     contents
=======================  ==================================================================
``mshr.gds``             the routed block merged with the cell and macro layouts
``mshr.lef``             abstract: outline, signal pins on M5 (north and south) and M4
                         (west), supply pins on the M9 straps, and every layer in use
                         blocked over the whole block
``mshr_SS.lib``,         timing models at the slow, typical and fast corners, each written
``mshr_TT.lib``,         with only its own corner loaded and without an outside driving
``mshr_FF.lib``          cell, so that your own driver is not counted twice
``mshr.v``               the routed gate netlist, with fill and tap cells and without
                         supply connections
``mshr_SS.spef`` and     parasitics of the routed block, extracted as sign-off extracts them.
the others               The kit has one set of RC rules, so the three files are the same
``mshr_func.sdc``,       the constraints of each mode as the timer holds them on the routed
``mshr_shift.sdc``       block, with the port budgets counted from this layout's mean clock
                         arrival, so that you can read them without the sign-off helper
=======================  ==================================================================

The abstract blocks M9 over the whole block, supply straps included, so route
nothing of the chip across the block. The SRAMs have a typical view only, so
their paths in every timing model are estimates under the doubled derate of
the constraints.

The base and the final revision have the same outline, pins and macro
placement, so either set of views fits the same slot of the chip.

Input ports and the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each arc of a timing model starts at a pin of the block and is a table of
the transition at that pin, and a setup or hold arc also of the transition at
the clock pin. Time the models with your own driver on every input, ``clk``
and ``cfg_clk`` included, so that your timer works out the transition at each
pin from the driver and the pin capacitance of the model. The block was
signed off with a BUFx4_ASAP7_75t_L on every input, which gives at FF a
transition of about 6 ps at a data pin (0.69 fF) and 8 ps at ``clk``
(2.4 fF).

The models leave out the block's clock uncertainty, so you must apply at
least 8 ps for hold and 35 ps for setup to the paths into and out of the
block.

Do not time the models with ideal edges at the pins. At FF an ideal edge on
``clk`` moves the block's capture clock forward more than an ideal edge on a
data port moves its data, so the hold slack of the input ports reads about
1.6 ps higher than under the BUFx4. Under the BUFx4 and the block's own port
budget, the FF model of the final revision reads the five input ports with the
least hold slack within 0.3 ps of sign-off (+4.8 ps on ``alloc_addr[1]``,
against +4.9 ps). Models written before this check, such as those handed over
with release 1.0, read those ports 1.7 to 2.7 ps high at FF
(``runs/twin_inputs.rst``).


Base and final revision
-----------------------

Every revision has the same ports, clocks, resets and register map. The final
revision takes a second miss to a line with a live entry instead of returning a
Retry for it, so the L2 sees the following differences at the south edge. The
ECO revision of the final shows them only while ``MERGE_ON`` is 1 (see
`Turning the merge on`_), and the base's behaviour otherwise.

=========================  ===================================  =====================================
port behaviour             base revision                        final revision
=========================  ===================================  =====================================
``alloc_ready``            can drop for a cycle at any time,    the same, and also after a merge,
                           as the interface specification       one cycle more when the merge meets
                           states                               a forward of its bank, and while its
                                                                bank reads the context of merged
                                                                records (at most three cycles)
second miss to a live      replay type 3 (Retry)                merged into the entry when the merge
line                                                            rules hold, else type 3, also when
                                                                it comes on the edge right after
                                                                the miss that allocates the line
order of the outcomes      acceptance order in each bank        the same for entries and Retries, a
                                                                merged record in chain order after
                                                                its line's fill
``fill_state``             0, 1 or 2                            0, 1, 2, or 3 (install closed, drop
                                                                after the type 6 record)
``replay_type``            0 to 4                               0 to 4, 5 (merged miss) and 6 (the
                                                                last merged miss of a state 3 fill)
RETRIES register           counts every Retry                   the same, one count for each Retry
=========================  ===================================  =====================================

An L2 built for the final revision works with the base revision unchanged,
because the base never sends state 3 or types 5 and 6. An L2 built for the base
revision must not be paired with the final one. Use the views of the revision
that you integrate, because each revision's timing models and netlist are
written from its own layout.


Turning the merge on
--------------------

The ECO revision of the final comes out of every reset of ``rst_n`` with
``MERGE_ON`` (CONFIG bit 7) at 0. It then behaves at every port exactly as the
base revision, cycle for cycle, and the base's ready timing applies. An L2 and
a driver built for the base revision work with it unchanged as long as they
leave bit 7 at 0.

To turn the merge on, read CONFIG, set bit 7 and write the word back, so that
the other fields keep their values. The write has taken effect when its
response is given. You can do this right after reset, before any miss, or
during traffic. A miss that reaches stage A2 after the write is served can
merge, and one that reached it earlier is decided as before. The ready timing
of the final revision (``alloc_ready`` dropping after a merge, and while a
bank reads the context of merged records) appears only once the bit has been
set, so the L2 owner's approval of that timing is needed only before you set
it.

Every CONFIG write sets bit 7, so a driver that writes CONFIG later (to change
``HOME_MASK``, say) must keep the bit set, or it turns the merge off. To turn
it off on purpose, write bit 7 as 0. Records that were merged before stay on
their chains and replay after their fill, so the L2 must accept replay types 5
and 6, ``fill_state`` 3 and the final's drops of ``alloc_ready`` until STATUS
reads idle. Only then is the block back to the base's behaviour. A reset of
``rst_n`` clears the bit, and the driver must set it again afterwards. A reset
of ``cfg_rst_n`` alone keeps it.

