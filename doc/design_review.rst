Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has a failing case, and the plan
and the interface specification now carry its fix. A second review of the plan
worked six further cases, and the protocol models add what they found. The
last column names the bench run and case, the model check, or the flow run,
that covers each row as it stands in the repository. A model check is named as
``make model`` or ``make model-broken`` with the check's name in brackets. The
broken checks break the rule on purpose and pass only when the model finds the
failing case. A bench case is written
``test=RUN/CASE``, the run being selected by the ``+test`` plusarg. Make
targets are named as ``make TARGET``, and the floorplan check's items as
``check_floorplan ITEM``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Final revision. A GetM entry chains a FwdGetM from another node, then a
       core's GetM merges behind it. At replay the L2 gives the line away and
       then answers the merged miss from a way that no longer holds it, so
       there are two owners.
     - high
     - A merge is refused once a forward has been chained on the entry or its
       fill is use-once, so merged records always precede forwards.
     - ``make model`` (messages_final), ``make model-broken``
       (merge_after_forward), ``test=merge/merge_after_forward`` (a FwdGetS
       or FwdGetM chained on the entry, with and without an earlier merge,
       then a GetS and a compatible miss, both refused), and the L2 model's
       check that every merged record finds its line.
   * - R2
     - The replay port accepts an entry's last record in the cycle in which a
       forward to the line is appended, or while replay_ready holds the last
       record. The entry goes FREE, the forward is never replayed and two
       records leak. A merge that reads the tail in A1 and writes it in A2
       does the same, and an empty chain never left DRAIN.
     - high
     - Every change to an entry's chain pointers and state is made in stage M,
       replay acceptance and merges included. DRAIN ends when head equals
       tail and no append or merge to the entry is in stage M.
     - ``test=ordering/r2_accept_append`` (forwards at eleven offsets around
       the acceptance of the last record), ``test=ordering/r2_wait_ready``,
       ``test=ordering/r2_empty_chain``, ``test=ordering/r2_take_append``,
       ``test=alloc/alloc_live_drain``, ``test=resources/drain_queue`` (every
       entry of a bank fills while ``replay_ready`` is low, so that a drain
       token waits for each, and STATUS counts the live entries), and the
       idle check (free records back to 128 in FREE01 and FREE23) at the
       end of every run. ``make model`` (pipeline_base, pipeline_final),
       ``make model-broken`` (exit_despite_append, last_decided_at_read,
       exit_only_on_accept).
   * - R3
     - A tail completes bank 1 entry 4 in stage M while A2 allocates bank 1
       entry 11. The fill reads the context SRAM at edge 2 and the allocation
       writes it at edge 2, on one port.
     - high
     - The latency-bound fill read wins, the allocation write is next and
       other reads come last. A2 holds a cycle and ``alloc_ready`` can drop.
     - ``test=alloc/r3_fill_alloc`` (misses to the bank at seven offsets
       around a completing tail, ``alloc_ready`` low for at most one cycle),
       ``make model-broken`` (allocation_wins_context). Final revision:
       ``test=merge/merged_context_under_fills`` (six lines of one bank with
       up to two merged records each, filled at 0.5 a cycle, so that merged
       records wait for the context SRAM behind the fills)
   * - R4
     - Entry {0,5} waits for a DataE with two acks owed, and ``rst_n`` pulses.
       A miss to line Y then takes {0,5}, and the old DataE and acks complete
       Y with X's data.
     - high
     - A 3-bit generation in the transaction ID advances at each release of
       ``rst_n`` alone and is cleared only by the power-on reset. Responses of
       another generation are dropped, counted and their credits returned.
     - ``test=reset_core/r4_stale_answers``, ``test=errors/stale_generation``
   * - R5
     - We hold A shared. Core X's GetM wins at the directory, which sends us
       an Inv and names X owner. Our GetM(A), allocated before the Inv
       arrives, chains the Inv. Our ack waits for our fill, which waits for X,
       which waits for our ack.
     - high
     - An Inv to a WAIT entry goes to the L2 at once, and a GetS entry's fill
       becomes use-once. An Inv to a FILL or DRAIN entry is appended.
     - ``test=ordering/inv_wait_getm`` (this race), ``test=ordering/inv_wait_gets``,
       ``test=ordering/inv_fill_and_drain``, ``make model`` (messages_base),
       ``make model-broken`` (inv_chained_on_wait, use_once_dropped)
   * - R6
     - Each entry's clock gate opens only on the entry's update, and nothing
       updates in reset. At power-up the 96 entries stay unknown, and in
       mid-traffic a DRAIN entry keeps its pointers while the free map clears.
     - high
     - The synchronized reset is ORed into every clock gate's enable.
     - ``make xprop`` (four-state reset check of the synthesized and the
       placed netlist), ``test=reset_core/rst_mid_traffic``,
       ``test=reset_cfg/cfg_rst_mid_traffic``
   * - R7
     - The block and the router port leave reset one edge apart, and credits
       returned in the first cycle are lost. The forward VC then no longer
       sustains a flit every cycle. The response VC's credit count was not
       stated.
     - medium
     - Credits start in the fourth cycle after reset, the router leaves reset
       within two cycles of the block, and the block advertises four credits
       on each of the forward and response VCs.
     - ``test=router_late/r7_router_late``,
       ``test=router_late/r7_forward_window``,
       ``test=router_late/r7_response_window``
   * - R8
     - Final revision. Forwards to bank 0 arrive every cycle, a merge to bank
       0 loses to an append each cycle, the skid buffer fills and
       ``alloc_ready`` stays low for about 100 cycles.
     - medium
     - A merge waits at most one cycle, then wins, and the forward waits in
       the forward buffer.
     - ``make model`` (pipeline_final) plays the wait.
       ``test=merge/merge_forward_burst`` (64 FwdGetS appended to one entry of
       a bank, one a cycle, while twelve misses merge into four other entries
       of that bank, ``alloc_ready`` low for at most two cycles).
   * - R9
     - Scan chain 15 holds about 110 ``cfg_clk`` flops against more than 400
       ``clk`` flops in each other chain, so it cannot be balanced.
     - medium
     - Chain 15 holds the ``cfg_clk`` flops alone and is exempt. Chains 0 to
       14 are balanced within 10%.
     - ``check_floorplan chains`` and ``make scan-shift`` (a shift through
       every chain of the placed netlist)
   * - R10
     - SRAM input hold buffers (about 450 um2), scan hold buffers (about 175
       um2) and taps bring the final near 55% before clock tree and repair,
       and up to 59% after.
     - medium
     - Utilization is measured on the routed database with every cell but
       fill and decap, and the outline is set for 50% on the routed base.
     - ``make own-checks`` (the utilization check on the routed DEF), which
       read 49.13% on the routed base in the frozen outline at the third
       whole sign-off (``runs/signoff_run3.rst``), and ``check_floorplan
       utilization`` on the placed design. On the final revision's routed
       database it read 50.52% against 56%, and sign-off's utilisation_pct
       goal agreed (``runs/signoff_final_run1.rst``).
   * - R11
     - Fed over every M9 strap, the drop reads under 1% whatever the grid.
       Fed from bumps at 50 um, a similar power density gave up to 2.7%.
     - medium
     - A bump array with 50 um between bumps of one rail and 16 um pads,
       listed by coordinate in the plan and given to sign-off as the supply
       sources.
     - ``make ir-estimate`` (``runs/power_grid_drop.rst``) fed at those bumps:
       1.89% on each rail after the M7, M8 and M9 straps were strengthened.
       The sign-off drop check, fed at the same 25 points, read 1.996% on VDD
       and 1.90% on VSS at the third whole sign-off
       (``runs/signoff_run3.rst``), a pass with almost no margin on VDD.
       With M6 straps of their own over the chain SRAMs the fourth whole
       sign-off read 1.589% on VDD and 1.603% on VSS
       (``runs/signoff_run4.rst``). On the final revision it read 1.583%
       and 1.602% (``runs/signoff_final_run1.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - We own A and upgrade it with a GetM. A forward for our current
       ownership, sent before the directory took our GetM, is chained behind
       it. Our GetM waits for the forward's requester, which waits for our
       answer, and the two nodes deadlock.
     - high
     - Ownership epoch. The context carries the epoch of the held copy, each
       forward the epoch it is for, and the data header the granted epoch. A
       forward to an owned WAIT entry with the held epoch is replayed at once.
     - ``test=ordering/epoch_rule``, ``test=ordering/epoch_not_owned``,
       ``make model-broken`` (owned_upgrade_chains_all, epoch_check_dropped)
   * - S2
     - An Inv for an old copy reaches a GetS entry before its DataE. The fill
       is marked use-once, and the L2 drops a line that the directory granted
       it exclusively.
     - high
     - A DataE clears the use-once mark, and an exclusive fill is always
       state 1.
     - ``test=ordering/inv_wait_gets_datae_in``,
       ``test=ordering/inv_wait_gets_datae_later``, ``make model-broken``
       (datae_keeps_use_once)
   * - S3
     - Final revision. An Inv reaches a GetS entry after a merge. The fill is
       use-once, the L2 drops the line at the fill, and the merged miss is
       left without a line.
     - high
     - The fill is marked ``fill_state`` 3, the L2 holds the line closed, and
       the last merged record is replayed as type 6, after which the L2 drops
       the line.
     - ``make model-broken`` (held_fill_dropped, merge_when_use_once),
       ``test=merge/held_fill_dropped`` (an Inv after one to three merges,
       state 3 and type 6 on the last record, a further miss refused, the
       replay port held for some lines so that the Inv reaches the L2 after the
       fill, and a DataE that clears the mark), ``test=merge/merge_when_use_once``.
   * - S4
     - Final revision. A merge accepted in A2 is written in stage M to an
       entry that was freed, allocated to another line or given a forward in
       between.
     - high
     - Stage M checks the merge rules again against the state that it
       updates, and the miss gets a Retry if they no longer hold.
     - ``make model`` (pipeline_final_one_line), ``make model-broken``
       (merge_recheck_dropped), ``test=merge/merge_recheck_dropped`` and
       ``test=merge/merge_against_fwdgetm`` (a FwdGetS or FwdGetM swept from
       eight cycles before to eight after the merge, which must be merged ahead
       of it or refused, and both outcomes must be seen),
       ``test=merge/exit_despite_append`` (the entry leaves DRAIN around the
       merge and a miss to another line of the bank follows it),
       ``test=merge/exit_only_on_accept``, ``test=merge/last_decided_at_read``,
       ``test=merge/recheck_with_full_retry_queue`` (a refusal at the
       re-check while four Retries wait with ``replay_ready`` low, whose
       Retry must follow them).
   * - S5
     - Forwards waiting in the forward buffer for a chain record block the
       forwards that would complete the entries whose chains free records.
     - high
     - Record reservation: one record for each WAIT entry that has not
       chained a FwdGetM. A FwdGetS that finds no spare record is replayed at
       once as type 4 (refused), and a miss is refused unless two records are
       spare.
     - ``test=resources/refused_fwdgets``, ``test=resources/fwdgetm_reservation``,
       ``test=resources/forward_waits``, ``test=resources/alloc_no_record``,
       ``make model`` (pipeline_base: free records cover the reservations)
   * - S6
     - An asynchronous reset assertion drives synchronous logic directly, so
       flops can see it arrive close to a clock edge.
     - medium
     - Both edges of each reset are synchronized. The ``cfg_clk`` logic sees
       the assertion two edges after the pin, and the ``clk`` logic five.
     - ``test=reset_core/rst_mid_traffic`` (``rst_n`` falls between clock
       edges, and the outputs are checked low from the edge at which the
       logic sees the reset), ``test=reset_core/rst_test_mode`` and
       ``test=reset_cfg/cfg_rst_test_mode`` (with ``test_mode`` at 1 the
       outputs drop with the pin), ``make xprop``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The L2 holds A in O at epoch 1 and upgrades it. A peer's GetM is
       ordered first (FwdGetM at epoch 1 to us), then ours (we own A again at
       epoch 1, the bit having moved twice). The FwdGetM goes at once, and so
       does a later FwdGetS for our coming ownership, which reaches the L2
       after it gave the line away.
     - high
     - A FwdGetM replayed at once under the held-epoch rule clears the entry's
       owned flag, and later forwards are appended.
     - ``test=ordering/owned_cleared`` (in every bank, for both epochs),
       ``test=ordering/entry_sweep`` (in its last two rounds every entry of
       every bank gives its held ownership away), ``make model``
       (messages_base), ``make model-broken`` (owned_kept_after_fwdgetm)
   * - M2
     - A FwdGetM for the L2's held epoch waits in the replay queue with no
       entry. The L2, still owner in its own view, upgrades the line, and the
       held-epoch rule then sends a forward for the next ownership at once,
       to an L2 that has given the line away. The same happens when the miss
       is allocated in the cycle in which the forward goes to the queue.
     - high
     - A miss is refused while a forward of its line is in its bank's replay
       queue, in the forward register in front of its bank's stage M, or in
       the replay port's output stage.
     - ``test=alloc/alloc_behind_queued_forward`` (a miss behind a queued
       FwdGetM held by ``replay_ready``), ``make model-broken``
       (miss_over_queued_forward, allocate_beside_forward),
       ``test=alloc/alloc_beside_queued_forward`` (a miss from nine cycles
       before to three after a FwdGetM that goes to the queue, the same cycle
       included). In the final revision the merge rules do not name a queued
       forward, so a merge behind one may be merged or refused:
       ``test=merge/merge_over_queued_forward`` (8 rounds with the line's
       forward queued when A2 decides, in the replay queue or the forward
       buffer) checks that a merged record comes after the forward that was
       replayed at once and before any chained forward.
   * - M3
     - A FwdGetS sent for an earlier ownership arrives after the block's
       upgrade completed and a second one started. It is appended, and a
       later forward for the held epoch overtakes it.
     - none
     - None needed, because the upgrade invalidated its requester. The
       interface states the order: only a FwdGetS can be overtaken.
     - ``make model`` (messages_base asserts that no FwdGetM or Inv is
       overtaken)
   * - M4
     - A FwdGetS for the held epoch goes at once, but the fill does not wait
       for the replay queue. The L2 sees it after the fill of its own upgrade
       and turns its modified line into O. In the final revision a merged
       write behind the fill then finds no writable line.
     - high
     - Forwards carry their epoch to the L2 in ``replay_ctx[2]``, and the L2
       answers a FwdGetS of another epoch with data and keeps its state.
     - ``test=ordering/forward_fields`` (the epoch in ``replay_ctx[2]``),
       ``make model-broken`` (stale_fwdgets_downgrades),
       ``test=merge/stale_fwdgets_downgrades`` (the bench's L2 model follows the
       L2's part and checks that the merged write finds a writable line).
   * - M5
     - An Inv replayed at once reaches the L2 after the fill of a merged GetS
       entry, whose line the L2 holds closed (state 3).
     - medium
     - The L2 acks it and keeps the line closed until the type 6 record.
       After a use-once fill it holds nothing and only acks.
     - ``make model`` (messages_final), ``test=merge/held_fill_dropped``
       (the Inv held at the port until after the state-3 fill)
   * - M6
     - Final revision. The L2 evicts a shared line silently while its entry
       drains, and a merged read behind the fill finds no line.
     - high
     - The L2 keeps a line from a fill until every miss that it issued to
       the line has its answer.
     - ``make model`` (messages_final). The bench's L2 model keeps the rule
       and fails a merged record that finds no line. Not checked at the
       block.
   * - M7
     - A FwdGetS is appended to a WAIT entry in the cycle in which A2
       allocates in the same bank. Each check passes alone, but together free
       falls below reserved, and a later FwdGetM cannot be chained.
     - high
     - In a cycle in which A2 allocates, an append that uses no reservation
       needs free > reserved + 2. Otherwise a FwdGetS to a WAIT entry is
       refused (type 4).
     - ``make model`` (pipeline_base), ``make model-broken``
       (reserve_ignores_allocation), ``test=resources/alloc_beside_append``
       (with free = reserved + 2, a miss from four cycles before to eight
       after a FwdGetS to a WAIT entry of its bank, the same cycle included).
   * - M8
     - A forward waits in stage M for a record while the next forward is
       already issued behind it, and the next one is taken first.
     - high
     - Forwards leave in arrival order. The block holds a waiting forward in
       its forward register, so nothing passes it.
     - ``test=resources/forward_waits``, ``make model-broken``
       (squash_dropped)
   * - M9
     - The router interleaves two data messages on the response VC (head A,
       head B, tail A, tail B), and two latency-bound fills want the fill port
       in one cycle.
     - medium
     - The router keeps a data message's head and tail together on the
       response VC, and the interface states it as the router's duty.
     - The bench's router model keeps the rule. Not checked at the block.
   * - M10
     - A replay queue with no room for a chain walk when a fill ends, so the
       fill cannot finish.
     - high
     - A bank's replay order holds four forwards and one walk for every
       entry.
     - ``make model`` (pipeline_base, pipeline_ack_fills),
       ``test=resources/drain_queue`` (a walk queued for each of the 16
       entries of a bank)
   * - M11
     - The L2 holds a line in O with sharers, and a peer's GetM makes the
       directory send Invs to the sharers and a FwdGetM to us. The replay
       port gave the L2 no ack count, so the requester's DataE carries none
       and it writes before the sharers are invalidated.
     - high
     - A FwdGetM's header carries the ack count, the block keeps it with the
       entry or the queued forward, and the replay port gives it in
       ``replay_ctx[8:3]``.
     - ``test=ordering/forward_fields`` (the count in ``replay_ctx[8:3]``,
       queued and chained). The message model carries the count in the
       forward.

Review of the merge as built
----------------------------

After release 1.0 the final revision's merge was reviewed as built, from
``eco/merge_rtl.patch`` and this specification read against the requirements,
together with the layout scripts. Each RTL finding got its directed case
first, and the case was seen to fail on release 1.0's final RTL before the fix
went into the patch (``runs/merge_review.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Entry E of bank 0 has one merged record, and its fill ends. The L2
       then offers a miss to a new bank-0 line every cycle, and each is
       answered with DataS and ack count 0. A tail is in stage M every even
       cycle and an allocation in every odd one, so the context read for the
       merged record never runs. Every later chain of the bank waits behind
       it, the replay queue fills, and the shared forward register stops the
       forwards of every bank.
     - medium (liveness)
     - While the walk's head record is merged and its context has not been
       read, A2 holds the bank's allocations, and an ack-completed fill's
       second beat leaves the SRAM free. The replay port section states the
       bound: 7 cycles after the fill for a chain's first record, 2 after the
       record before it. The pipeline model could not have found the fault,
       because its deadlock check does not see starvation and it read the
       context when the record was offered.
     - ``test=merge/merged_wait_under_allocations`` (1, 2 and 4 merged
       records, fills and allocations of one bank alternating; offered 59
       cycles after the fill on release 1.0, 5 cycles now), ``make model``
       (pipeline_final now holds the wait for the context read to one cycle),
       ``make model-broken`` (context_wait_limit_low). At two entries the
       model cannot starve the read even without the hold, so it does not
       show the fault itself.
   * - R2
     - Misses A and B to one line of bank 0 on consecutive edges. B's A1
       compare runs before A's entry is live, so B gets a Retry although the
       entry takes merges. With one miss between them B merges.
     - medium
     - The entry that A2 allocates counts as a hit of the next miss when the
       lines are equal, so the duplicate merges under the merge rules at
       every spacing. The bypass is not among synthesis's twenty worst paths.
     - ``test=merge/merge_right_behind_allocation`` (spacing 1 to 4, GetS and
       GetM), and the reference model, which now expects the merge and found
       481 such Retries in five runs on release 1.0. The pipeline model
       merges the follower and reaches it as a cover.
   * - R3
     - A GetS miss M starts its merge while an Inv marks the entry use-once,
       with the retry queue full. The re-check refuses M, M drops back to A2,
       a DataE clears the mark, and M merges. RETRIES did not count the
       refusal. A miss refused in A2 itself merged the same way.
     - medium
     - A miss refused in A2 or at the re-check stays refused while A2 holds
       it for room, and gets exactly one Retry. RETRIES counts one for each
       Retry.
     - ``test=merge/recheck_with_full_retry_queue`` (Inv rounds from two
       cycles before to two after the decision, RETRIES read before and
       after). A refusal by the record margin is not reached.
   * - R4
     - A merged miss A to line X is followed by a miss B to line Y of the
       same bank. B's request leaves before A's merged record, so a checker
       written from "Outcome" fails at the first merge.
     - medium (specification)
     - "Outcome" lists the merged record as a third outcome, outside the
       bank's acceptance order and in chain order after the line's fill.
     - The bench's reference model already checked merged records in chain
       order, apart from the acceptance order. No case was added.
   * - R5
     - After release 1.0 the reference model accepted merge or Retry for a
       miss whose line had a forward queued for replay, and other windows
       around a merge were not calibrated. No case merged onto an entry that
       had started to drain.
     - low
     - The specification states the outcome (the miss merges, and its record
       comes after the queued item), the model expects exactly that, and the
       remaining windows are derived from the pipeline and counted in each
       run (``runs/final_bench.rst``).
     - ``test=merge/merge_over_queued_forward`` (exact), the model seen to
       fail on an RTL copy that refuses a merge behind a queued forward,
       ``test=merge/merge_onto_draining_entry`` (seen to fail on an RTL copy
       that takes no merge in DRAIN)
   * - R6
     - The layout scripts used five options of the router that OpenROAD's
       own help does not list, so the flow could not move to another
       OpenROAD build.
     - low
     - OpenROAD's forms where they give the same layout, and the router's
       own forms as hooks in ``tools/layout_hooks.tcl``.
     - ``make check-commands`` (in CI) and ``make check-commands-fails``; the
       base rebuilt with its routed DEF byte for byte as released
       (``runs/portable_flow.rst``)
   * - R7
     - ``final.def`` and ``final.v`` had a rule without a recipe, so one make
       call that reran the finish stage copied the previous GDS into the
       views.
     - medium
     - The finish stage names all its outputs as one grouped target.
     - The finish-stage test in ``runs/portable_flow.rst`` (hashes of the
       GDS, netlist and SPEF after one make call)
   * - R8
     - About 16,000 cells of each routed revision had two inputs on one net,
       which the router's timer reads as switching together and sign-off
       does not. The final's timing model read FF hold 3.4 ps above sign-off
       at ``alloc_addr[1]``.
     - low
     - The final revision's synthesis and repair bar the three-input-term
       cells that synthesis filled with a repeated pin. The base keeps them,
       because its layout stays as released. The timing models take the
       extraction that sign-off reads, and the integration notes state the
       drive that they assume.
     - ``make twin-inputs`` and ``make twin-inputs-fails``, the hold slack of
       every remaining gate in both timers (``runs/twin_inputs.rst``), the
       model's port check (``runs/handoff.rst``)

Review of the merge-on change
-----------------------------

Before release 1.2 the plan for the merge-on bit and the spare cells was
reviewed from the requirements, and the change as written into this
specification was reviewed again from the requirements and the changed
specification by a reviewer who had no part in it. E1 to E5 are the plan's
findings, which the specification already carries. The later rows are the
written change's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The bit was planned as MERGE_OFF with reset 0. After a reset of
       ``rst_n`` alone, two GetS misses to one line at edges r+1 and r+2
       merge before the first AXI write can be served at r+3, and a CONFIG
       write that does not know bit 7 (a NODE_ID write) clears it again, so
       the unapproved ready timing returns after every reset.
     - high
     - The bit is ``MERGE_ON`` with reset 0. CONFIG's reset value stays
       0x103F0000, so a driver unaware of the bit leaves merging off.
     - ``merge_on_reset_core`` and ``merge_on_reset_cfg``
       (``runs/final_eco_bench.rst``). After a reset of ``rst_n`` the pair at
       r+1 and r+2 gets the base's Retry.
   * - E2
     - The base bench writes 0xFFFFFFFF to CONFIG and expects bit 7 to read
       0, and its model has no bit 7, so the base cases could not pass on the
       ECO revision as the plan claimed.
     - medium
     - The claim holds only while every CONFIG write leaves bit 7 at 0, and
       the bench adds bit 7 to the model.
     - ``make bench-base-cases`` (``runs/final_eco_bench.rst``). The
       twelve base runs pass on the merge-on RTL, and their one difference is
       the specification's.
   * - E3
     - ``axi_wdata[7]`` was never read, so its input hold was never
       repaired, and input ports already give the final's worst hold. The
       same-edge path from a ``cfg_clk`` spare flop to an adjacent ``clk``
       spare flop is shorter than the hold that the trees' offset, skew and
       uncertainty ask for at FF, and the spares held no delay cell.
     - medium
     - Hold delay cells in every cluster, more of them in the control strip
       and beside the intake; both paths checked at FF.
     - The ECO pads both paths with spare hold cells, and its stage stops on
       a hold miss at FF. The whole sign-off reads +20.2 ps at FF from
       ``axi_wdata[7]`` to the capture flop and +23.8 ps from the capture
       flop to ``MERGE_ON`` (``runs/signoff_final_eco_run1.rst``).
   * - E4
     - A spare flop with an open clock stops scan stitching, and a
       dont_touch spare flop on ``clk`` stops the clock tree builder.
     - medium
     - Gates made after global placement and set dont_touch; flops left free,
       made after scan stitching and hung on ungated leaf nets after the trees
       and before hold repair, on no chain.
     - The final's layout with spares (``runs/final_spares.rst``). Its finish
       stage checks that every spare gate is dont_touch and every spare flop
       is clocked from a tree buffer, and the whole sign-off of the final
       judges the layout (``runs/signoff_final_run3.rst``).
   * - E5
     - The plan named a crossing check for the CONFIG path, but ``clk`` and
       ``cfg_clk`` are related, so the path is timed and the crossing check
       lists nothing for it.
     - low
     - The path is closed as a timed path.
     - The ECO revision's whole sign-off has no crossing entry for the path,
       finds no unlisted crossing, leaves ``clk`` and ``cfg_clk`` to timing
       and reads +266.9 ps of setup at SS into ``MERGE_ON``
       (``runs/signoff_final_eco_run1.rst``).
   * - E6
     - The plan made the spare flops with the gates after global placement.
       Scan stitching then stops on a scan flop that no clock reaches, and the
       floorplan check counts about 60 scan flops that no chain reaches and
       fails the final's placed layout.
     - medium
     - The spares are made after scan stitching, and the floorplan check
       counts spare flops (tied scan input and enable, on no chain) apart.
     - The floorplan check passes the final with 57 spare flops off the
       chains and fails a copy with one spare flop's scan input untied
       (``runs/final_spares.rst``).
   * - E7
     - A GetS merges into entry E with the bit at 1, and the bit is cleared.
       When E fills, its walk reads the context of the merged record, and A2
       holds a bank-0 allocation for it, so ``alloc_ready`` drops with the bit
       at 0, which the written change said could not happen.
     - medium
     - The specification states that the context holds, ``fill_state`` 3 and
       replay types 5 and 6 go on for entries with merged records after a
       clear, and that the base's transfers are matched only while the bit has
       stayed 0 since the last reset of ``rst_n``.
     - ``merge_on_cleared_mid_traffic`` (``runs/final_eco_bench.rst``) replays
       the four records merged before the clear after their fill. Still open
       are a case that holds a miss in A2 while the bit changes and a
       cycle-exact check of ``alloc_ready`` after a clear.
   * - E8
     - The plan hung every spare flop of the control strip on ``cfg_clk``,
       reasoning that a CONFIG field is captured there. The CONFIG fields are
       ``clk`` registers, and only their AXI capture is on ``cfg_clk``, so
       ``MERGE_ON`` has no flop in the strip.
     - low
     - The reason is corrected: ``MERGE_ON`` takes the flop of a ``clk``
       cluster next to the strip.
     - ``MERGE_ON`` is the flop of cluster ``grid0_4`` on ``clk``, beside the
       strip, and the capture is the flop of ``strip6`` on ``cfg_clk``
       (``runs/final_eco_layout.rst``).
   * - E9
     - ``MERGE_ON`` stands at the west and the A2 flags in the centre
       channel. Banks 0 and 1 with their halos leave about 70 um without rows,
       more than one spare buffer's reach.
     - low
     - The plan routes the net round the SRAMs through the clusters in the
       ingress rows, about 150 um with a spare buffer in each cluster on its
       way.
     - The ECO runs ``MERGE_ON`` through the buffers of ``grid1_4``,
       ``grid2_4``, ``grid3_4`` and ``grid3_3`` in the ingress rows, 134.6 um
       from cluster to cluster and 156 um of wire to the intake's gate
       (``runs/final_eco_layout.rst``).
   * - E10
     - ``axi_wdata[7]`` has no port buffer, and after the ECO the port
       switches, where sign-off wants a buffer at each switching port.
     - low
     - The port's first load is a spare hold cell, which serves as its port
       buffer.
     - The first load of ``axi_wdata[7]`` is the hold cell ``spare_strip6_hb3``
       (``runs/final_eco_layout.rst``). The ECO revision's whole sign-off
       passes its electrical and structure checks with the port in use
       (``runs/signoff_final_eco_run1.rst``).
   * - E11
     - The plan counted 13 cells in a cluster of 12, gave a wiring distance
       that is a straight line, and fixed no grid offset (a grid anchored at
       the core's corner leaves points 30 um from a cluster).
     - low
     - The count is corrected, the distance is called a straight line, and
       the grid is offset by about a quarter pitch; the layout measures the
       largest distance.
     - The spare stage samples every row at 1 um and stops above 25 um. The
       farthest point lies 18.9 um from a cluster (``runs/final_spares.rst``).


Surviving mutants
-----------------

The sign-off's mutant check draws its mutants at random from the netlist. Three
survivors of the third whole sign-off (``runs/signoff_run3.rst``) change a
register or an SRAM word but never an output, for any input sequence, so no
bench case can catch them. They stay listed as survivors, and the table gives
the reason for each. The numbers are those of that run's ``mutants.csv``. The
fourth survivor, the disown term of bank 3 entry 0, is caught by
``test=ordering/owned_cleared``. Two survivors of a later draw, the stored
epoch of bank 0 entry 4 and the reset value of ``linger`` in bank 2 entry 11,
are caught by ``test=ordering/epoch_every_entry`` and
``test=reset_core/rst_first_miss_stale``, which cover every entry of every
bank. Line numbers below are those of the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no input sequence shows it
   * - 9
     - Bank 0, write enable of the chain SRAM for records 64 to 127 held at 1
       (``rtl/sram_chain.sv``).
     - The SRAM then writes the bank's last chain write data into every word
       that the walk reads from it. It reads before it writes, so the walk
       gets the right word. Every record of a chain except the tail holds a
       forward that an append wrote, the walk reads from the head up to the
       record before the tail, and it holds a read back while an append write
       to that SRAM is pending. Each record that it reads goes into a replay
       slot, is accepted and is freed, so it is never read twice. A freed
       record becomes an entry's first record or an append's new tail, and an
       append writes it before the walk can reach it. A reset of ``rst_n``
       frees every record. The corrupted word is therefore never read.
   * - 95
     - Bank 0, condition ``slot_valid[1]`` inverted where a chain record lands
       and the port accepts the first replay slot in the same cycle
       (``rtl/mshr_bank.sv``, line 931).
     - The change only affects what the second slot loads in that cycle. The
       slots fill in order, so their valid bits are 00, 01 or 11, and the
       walk starts a read only while the slots and the read in flight hold
       fewer than two records. A record therefore never lands while both
       slots are full, so in such a cycle the second slot is empty and the
       mutant loads the landing record into it as well as into the first
       slot. The arbiter takes a bank's item only while it is valid, so an
       empty slot never reaches the replay port, and the second slot is
       loaded again before it fills. The coverage check agrees: lines 931 to
       933, where the second slot is full, are the only lines that no bench
       run reaches.
   * - 110
     - Bank 2 entry 10, bit 1 of ``fill_age + 2'd1`` inverted
       (``rtl/mshr_entry.sv``, line 164).
     - The age of an ack-completed fill then runs 0, 3, 2 instead of 0, 1, 2.
       It is cleared when the line completes and stops at 2, and only the
       value 2 is used, to mark the fill overdue. The values 1 and 3 both keep
       the age ticking, so both sequences reach 2 on the second tick, and the
       hold-back of response credits starts in the same cycle.
