Interface specification
=======================

The block ``mshr`` is the requester-side miss buffer of one L2 port. It takes
L2 misses on its south edge, sends one request for each miss to the line's home
directory over the mesh on its north edge, and collects the data, the
invalidation acks and the forwards that arrive for the line. When the data and
every ack of a line are in, it fills the L2 on the south edge and then replays
the forwards that it chained for that line to the L2 pipeline, in arrival
order. Configuration and status are reached over an AXI4-Lite port on the west
edge.

The block has four banks. A line address is 42 bits (48-bit physical address,
64-byte lines), and its bits [1:0] select the bank. Each bank has ``ENTRIES``
entries (16, legal 16 to 32, set in ``mshr_pkg``) and 128 chain
records. Everything in this document holds for every revision unless the last
section says otherwise. The base revision refuses a second miss to a line that
has a live entry. The final revision can merge it (see `Final revision:
secondary-miss merge`_), and its ECO revision merges only while the ``MERGE_ON``
bit of CONFIG is set (see `Merge-on bit`_).

Edges are rising edges of ``clk`` unless a section says otherwise. "Sampled at
edge n" means that the receiving flops capture the value at that edge. An
output "captured at edge n" is driven from a register loaded at edge n and is
sampled by the receiver at edge n+1.


Ports
-----

Every port is active high unless its name ends in ``_n``. The budget is the
external delay that the constraints assume on the port, on its clock.

North edge, on ``clk``, budget 470 ps in and out:

=====================  ===  =====  =========================================================
port                   dir  width  use
=====================  ===  =====  =========================================================
``mesh_in_valid``      in   1      a flit is present
``mesh_in_vc``         in   2      virtual channel: 0 request, 1 forward, 2 response, 3 illegal
``mesh_in_kind``       in   2      0 head, 1 body, 2 tail, 3 single
``mesh_in_flit``       in   288    header [287:256], payload [255:0]
``mesh_in_credit``     out  3      one-cycle pulse for each freed slot of VC 1 and 2, bit 0 always 0
``mesh_out_valid``     out  1      a flit is present
``mesh_out_vc``        out  2      always 0
``mesh_out_kind``      out  2      always 3 (single)
``mesh_out_flit``      out  288    request flit
``mesh_out_credit``    in   3      bit 0 returns request-VC credits, bits 1 and 2 are ignored
=====================  ===  =====  =========================================================

South edge, on ``clk``. The allocation port has a budget of 530 ps, and the
fill and replay ports 590 ps (``replay_ready`` included):

======================  ===  =====  ===========================================
port                    dir  width  use
======================  ===  =====  ===========================================
``alloc_valid``         in   1      a miss is offered
``alloc_ready``         out  1      the block can take a miss
``alloc_addr``          in   42     line address of the miss
``alloc_ctx``           in   46     allocation context (see `Allocation context`_)
``fill_valid``          out  1      a fill beat is present
``fill_beat``           out  1      0 for the first beat, 1 for the second
``fill_state``          out  2      how the L2 installs the line (see `Fill port`_)
``fill_data``           out  256    beat data
``fill_ctx``            out  46     the miss's context, epoch replaced
``replay_valid``        out  1      a replay item is present
``replay_ready``        in   1      the L2 pipeline takes it
``replay_type``         out  4      see `Replay port`_
``replay_addr``         out  42     line address
``replay_requester``    out  7      requester node
``replay_txn``          out  10     requester's transaction ID
``replay_ctx``          out  46     context, or 0 for a forward
======================  ===  =====  ===========================================

West edge. The AXI4-Lite port is on ``cfg_clk`` with a budget of 1,180 ps. It
has no AxPROT.

=================  ===  =====  =========  =======================================
port               dir  width  clock      use
=================  ===  =====  =========  =======================================
``clk``            in   1                 core clock
``cfg_clk``        in   1                 control clock, ``clk`` divided by two
``rst_n``          in   1      async      reset of the ``clk`` domain
``cfg_rst_n``      in   1      async      reset of the ``cfg_clk`` domain
``scan_en``        in   1                 scan shift enable, 0 in function
``test_mode``      in   1                 bypasses the reset synchronizers, 0 in function
``scan_in``        in   16                scan chain inputs
``scan_out``       out  16                scan chain outputs (tied to 0 before stitching)
``axi_awvalid``    in   1      cfg_clk
``axi_awready``    out  1      cfg_clk
``axi_awaddr``     in   12     cfg_clk    byte address
``axi_wvalid``     in   1      cfg_clk
``axi_wready``     out  1      cfg_clk
``axi_wdata``      in   32     cfg_clk
``axi_wstrb``      in   4      cfg_clk    ignored, every write is a full word
``axi_bvalid``     out  1      cfg_clk
``axi_bready``     in   1      cfg_clk
``axi_bresp``      out  2      cfg_clk    0 OKAY, 2 SLVERR
``axi_arvalid``    in   1      cfg_clk
``axi_arready``    out  1      cfg_clk
``axi_araddr``     in   12     cfg_clk    byte address
``axi_rvalid``     out  1      cfg_clk
``axi_rready``     in   1      cfg_clk
``axi_rdata``      out  32     cfg_clk
``axi_rresp``      out  2      cfg_clk    0 OKAY, 2 SLVERR
=================  ===  =====  =========  =======================================

The module header lists the clocks, resets and test ports first, then the
north ports, the south ports and the AXI4-Lite ports.


Clocks
------

``clk`` runs at 850 MHz (1,176 ps). ``cfg_clk`` runs at 425 MHz (2,352 ps). It
is ``clk`` divided by two outside the block, and its rising edges are aligned
with those of ``clk`` at the pins. The two clocks are related, so every path
between them is timed and no synchronizer stands between them. In scan shift,
both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.


Mesh link
---------

Flit format
~~~~~~~~~~~

A flit is 288 bits. The header, bits [287:256], has the same fields in every
flit that carries one:

===========  =================================================================
bits         field
===========  =================================================================
[287:286]    opcode within the virtual channel
[285:279]    destination node
[278:272]    source node on the request and forward VCs. On the response VC,
             bit [278] is the granted ownership epoch (DataS and DataE) and
             bits [277:272] are 0
[271:262]    transaction ID
[261:256]    ack count, unsigned 0 to 63. In DataS and DataE the acks that the
             block must collect, in FwdGetM the acks that the forward's
             requester must collect, 0 otherwise
===========  =================================================================

====  ==========  ==========  =========
VC    opcode 0    opcode 1    opcode 2
====  ==========  ==========  =========
0     GetS        GetM
1     FwdGetS     FwdGetM     Inv
2     DataS       DataE       InvAck
====  ==========  ==========  =========

Opcode 3 is a protocol error on every VC. The block sends only on VC 0 and
receives only on VC 1 and 2.

The block's own transaction ID is {generation[2:0], bank[1:0], entry[4:0]}.
The generation is described under `Resets`_. Node IDs are 7 bits.

Messages
~~~~~~~~

=====================  ====  ==================  ============================  ===========================================================
message                VC    kind                header transaction ID         payload
=====================  ====  ==================  ============================  ===========================================================
GetS, GetM (out)       0     single              the block's                   [41:0] line address, [42] owned flag from the context, rest 0
FwdGetS, FwdGetM, Inv  1     single              the requester's               [41:0] line address, [48:42] requester node, [49] ownership
                                                                               epoch that the forward is for, rest ignored. A FwdGetM's
                                                                               header carries an ack count
DataS, DataE           2     head, then tail     the block's, in both flits    beat 0 in the head, beat 1 in the tail
InvAck                 2     single              the block's                   ignored
=====================  ====  ==================  ============================  ===========================================================

A request flit has the opcode from ``ctx[0]``, the home node as destination,
the ``NODE_ID`` field of CONFIG as source, the block's transaction ID and an
ack field of 0. The home node is ``(addr[8:2] & HOME_MASK) | HOME_BASE``.
A request flit carries the ``NODE_ID``, ``HOME_BASE`` and ``HOME_MASK`` that
CONFIG holds when the flit is sent, so a flit captured at the ``clk`` edge that
serves a CONFIG write still carries the old values.

The block reads the opcode, the ack count and the epoch bit from the head of a
data message. The tail repeats the head's header, and only its transaction ID
and kind are used. Ingress ignores the destination node and, on the forward
VC, the source node.

The router delivers at most one flit per cycle. On one VC the flits of a
message are never interleaved with those of another message, so no other
response flit arrives between the head and the tail of a data message. Flits of
the forward VC can arrive between them. The block relies on this rule to keep
two latency-bound fills apart and does not check it.


Credits
-------

One credit stands for one flit slot of one VC. The block advertises four
credits on the forward VC and four on the response VC, and none on VC 0.

Start-up
~~~~~~~~

Let edge r be the first edge at which the block's logic sees its synchronized
reset released (see `Resets`_). ``mesh_in_credit[1]`` and ``mesh_in_credit[2]``
are then high together in the four cycles that begin at edges r+4, r+5, r+6 and
r+7, and the router samples them at edges r+5 to r+8. The router's own counters
start at zero.

Return
~~~~~~

After start-up the block pulses ``mesh_in_credit[v]`` for one cycle for each
slot of VC v that it frees, at most one pulse for each VC in a cycle. A flit
sampled at edge 0 that moves on without waiting frees its slot as it leaves
stage D, and its credit pulse comes from a register captured at edge 2. The
router samples the pulse at edge 3 and can send a flit sampled at edge 4, so
four credits sustain one flit every cycle on one VC.

* A response flit frees its slot when it is taken, which is in the cycle after
  it is sampled, except while credits are held back (below).
* A forward frees its slot when it leaves the forward buffer for the forward
  register in front of stage M (see `The forward buffer`_). A forward that does
  not wait leaves with the timing above. A forward that waits returns its
  credit from a register captured at the edge after it leaves.
* A flit that is dropped (stale response, protocol error on VC 1 or 2) frees
  its slot like one that is taken.
* A flit on VC 0 or VC 3 is a protocol error. It is dropped and no credit is
  returned for it.
* A flit sampled while the block is in reset is ignored and gets no credit.

Hold-back
~~~~~~~~~

A fill that an InvAck completes (an ack-completed fill) waits for free cycles of
the line SRAM and of the fill port. Its wait is counted in ticks of
``FILL_WAIT``/2 cycles (``FILL_WAIT`` is in CONFIG, reset value 16), or of one
cycle when ``FILL_WAIT`` is below 4, and the fill is overdue after two ticks.
So a fill becomes overdue no earlier than ``FILL_WAIT``/2 cycles and no later
than ``FILL_WAIT`` cycles after its line completed (after one to two cycles
when ``FILL_WAIT`` is below 4). From the cycle after a fill becomes overdue
until no fill is overdue, the block returns no response-VC credit. The credits
are not lost. They are counted and pulsed one per cycle afterwards. The router
then runs out of response credits, so no new latency-bound fill can take the
fill port, and the waiting fills leave within the bound of `Ack-completed
fill`_. Forward credits are never held back.

Egress
~~~~~~

The block's VC 0 credit counter resets to 0 and counts the pulses on
``mesh_out_credit[0]`` sampled from edge r on (see `Resets`_). The router must
not pulse ``mesh_out_credit[0]`` before then, because such a pulse is lost. A
request flit is sent only while the counter is non-zero, and sending it takes
one credit. The counter is four bits wide, so the router must not advertise
more than 15 VC 0 credits. The block sends at most one flit a cycle and ignores
``mesh_out_credit[1]`` and ``mesh_out_credit[2]``.


Allocation
----------

Handshake
~~~~~~~~~

A miss transfers at an edge at which ``alloc_valid`` and ``alloc_ready`` are
both 1. ``alloc_ready`` comes from a register in front of a two-entry skid
buffer, so the L2 can offer a miss every cycle while ``alloc_ready`` is high.
``alloc_ready`` is low while the block is in reset. At other times it is low
only while two misses wait in the skid buffer, which happens one cycle after
stage A2 starts to hold with a miss already waiting. A2 holds for these
reasons:

* a data tail of its bank is in stage M, because the context SRAM can be taken
  by a latency-bound fill read (one cycle for each tail);
* the request FIFO to mesh egress is full (eight requests waiting for VC 0
  credits);
* its bank has no prefetched free record (see `The forward buffer`_), as for
  one cycle after an allocation and an append in the bank took both;
* the retry queue (two misses) is full for a refusal, because ``replay_ready``
  is held low;
* in the final revision, a merge holds A2 until its chain write in stage M,
  one cycle after the decision, and one cycle more when a forward of its bank
  is in stage M in that cycle;
* in the final revision, its bank is to read the context of a chain with
  merged records for replay, until that read is made (at most three cycles,
  see `Replay port`_).

Each reason holds only the outcome that it serves, and holds it whenever it
applies. An allocation waits for the first three (and, in the final revision,
the context read). A merge waits for its chain write and a prefetched record. A
refusal waits only for room in the retry queue.

Allocation context
~~~~~~~~~~~~~~~~~~

``alloc_ctx`` is stored whole in the context SRAM and returned on the fill and
on a Retry. The block reads the fields marked below.

===========  ================================================================  =========
bits         field                                                             read
===========  ================================================================  =========
[0]          opcode: 0 GetS, 1 GetM                                            yes
[1]          owned: the L2 holds the line as owner (an upgrade)                yes
[2]          epoch: ownership epoch of the copy that the L2 holds. On          yes
             ``fill_ctx`` it is replaced by the epoch granted in the data
[9:3]        requester node                                                    yes
[19:10]      requester's transaction ID                                        yes
[45:20]      private to the L2 (fill set and way), returned unchanged          no
===========  ================================================================  =========

Outcome
~~~~~~~

Every accepted miss gets exactly one of these outcomes:

* an entry, and then a request flit (GetS or GetM from ``ctx[0]``);
* a Retry on the replay port (type 3);
* in the final revision, a merged record on the replay port (type 5 or 6).

Entries, request flits and Retries of one bank come in acceptance order. A
merged record is outside that order. It leaves in chain order after its line's
fill (see `Merged replay items`_).

A miss accepted at edge n is loaded into stage A2 at edge n+1 at the earliest.
It is decided at the edge at which A2 allocates it or puts its Retry into the
retry queue, edge n+2 at the earliest. In stage A1, in the cycle that ends at
the edge that loads it into A2, it is compared with the entries of its bank and
with the miss in A2. In every cycle that it spends in A2, it is compared with
the queued forwards, the FREE entries and the free records of its bank. A miss
once refused stays refused while A2 holds it, and then waits only for room in
the retry queue.

The base revision refuses a miss with a Retry when:

* its line has a live entry (any state but FREE) in its bank in any cycle from
  the one that ends at the miss's acceptance edge to the one that ends at the
  edge that loads the miss into A2 (see `Allocation against live and in-flight
  entries`_);
* its line equals that of the miss in stage A2, which is the miss accepted just
  before it in the same bank;
* its bank has no FREE entry that can be allocated;
* a forward of its line is in its bank's replay queue, in the forward register
  in front of its bank's stage M, or in the replay port's output register or
  buffer, in any cycle from the one that ends at the miss's acceptance edge to
  the one that ends at its decision edge. This covers a forward that transfers
  at the replay port at any of those edges. A forward that is still in the
  forward buffer at the decision edge reaches stage M after the allocation and
  follows the outcome table;
* its bank cannot spare a record, that is free records < reserved + 2 (see
  `Record reservation`_).

The L2 cannot see the forwards that the block still holds for it, and it cannot
change a miss that it offers at the edge at which a forward of the line
transfers to it. Without the refusal by these forwards, the L2 could upgrade a
line that a FwdGetM on its way to the L2 takes from it, and the held-epoch rule
would then match forwards for the ownership that follows. From the edge after
the transfer, the L2 keeps its offer consistent with the forward (integration
notes, L2 duties).

A miss that is allocated takes the lowest-numbered FREE entry of its bank that
has left the A1 compare (see `Allocation against live and in-flight entries`_),
the entry's tail record and a context SRAM write. The entry is in WAIT from
then until its line completes. Request flits leave in allocation order through
one FIFO of eight for the whole block.


Responses and completion
------------------------

An entry holds a 7-bit signed ack counter, two beat-present flags, the
exclusive flag, the use-once flag and the granted epoch. A response is steered
by the bank bits of its transaction ID and applied to the entry that the ID
names.

* An InvAck decrements the counter. Acks may arrive before or after the data.
* A data head writes beat 0, adds its ack count to the counter and stores its
  epoch bit as the granted epoch. A DataE head sets the exclusive flag and
  clears the use-once flag.
* A data tail writes beat 1.

The line is complete when both beats are present and the counter is 0. The
entry then goes from WAIT to FILL and its fill is scheduled.

A response is taken when its generation equals the current one and its entry
is in WAIT, and in addition a head needs beat 0 absent, and a tail needs beat 0
present and beat 1 absent. Otherwise it is dropped (see `Protocol errors and
counters`_). An entry number of ``ENTRIES`` or more names no entry and counts
as an entry that is not in WAIT. The block does not check the ack count itself.
If the peers send more acks than the data announces, the line never completes.


Fill port
---------

A fill is two beats in consecutive cycles, beat 0 then beat 1. ``fill_valid``
is high in both cycles, ``fill_beat`` is 0 then 1, and ``fill_state`` and
``fill_ctx`` are the same on both beats. ``fill_ctx`` is the stored context
with bit [2] replaced by the granted epoch. The fill port has no ready, because
the L2 reserves its write slot for it. The pair of beats is never split, and
two fills never overlap.

==============  ==================================================================
``fill_state``  meaning
==============  ==================================================================
0               shared (DataS)
1               exclusive (DataE)
2               use-once: DataS after an Inv marked the entry. The L2 answers the
                miss and does not keep the line
3               use-once, held for merged records (final revision only)
==============  ==================================================================

The exclusive flag takes precedence, so a DataE fill is always state 1.

Latency-bound fill
~~~~~~~~~~~~~~~~~~

When a data tail sampled at edge 0 completes its line, beat 0 is captured in
the south output register at edge 3 and beat 1 at edge 4. The L2 samples them
at edges 4 and 5. These edges are exact for every fill that a tail completes.
The bound is 6 cycles from edge 0 to the edge at which the L2 samples beat 1,
so the path is one cycle inside it. Latency-bound fills have
absolute priority at the fill port. Because the tails of two data messages are
at least two cycles apart on the response VC, two latency-bound fills never
meet, and the fill port sustains one line every two cycles.

Ack-completed fill
~~~~~~~~~~~~~~~~~~

When an InvAck completes a line, the entry waits in FILL for its fill. In a
bank the lowest-numbered waiting entry goes first. The order between banks is
free. A fill that starts in the cycle after edge L reads beat 0 and the context
in that cycle and beat 1 in the next, and its beats are captured in the south
output register at edges L+2 and L+3. A fill whose line is completed by an
InvAck sampled at edge s can start in the cycle after edge s+3 at the
earliest. At most one fill starts in a cycle, and the next fill of a bank can
start in the cycle after edge L unless one of these holds it:

* a response tail of any bank sampled at the north pins at edge L-1 or L, or
  the latency-bound fill of a tail sampled at edge L-2, because either would
  meet it at the fill port;
* a response flit of its bank that is not a single (a data head or tail),
  sampled at edge L-1 or L, because it uses the bank's line SRAM;
* the start of an ack-completed fill of any bank in the cycle before, so that
  at most one fill starts every two cycles;
* an allocation in its bank at edge L+1, which writes the bank's context SRAM
  in that cycle.

Neither ``replay_ready``, nor the VC 0 credits, nor a miss that A2 holds for a
refusal or an allocation keeps a fill waiting.

No latency bound applies, but the wait is bounded once the response flits stop,
which the hold-back brings about (see `Hold-back`_). If no response flit is
sampled from edge t-2 until a fill that waits at edge t starts, the L2 samples
its second beat at edge t + 2k + a + 5 at the latest. Here k is the number of
ack-completed fills that start before it from edge t on, in any bank, and a is
the number of allocations in its bank in that time. While no response arrives,
no line completes, so k is less than the number of fills that wait at edge t.
An allocated entry then stays in WAIT, so a bank allocates at most once for
each of its other entries that is FREE at edge t or returns to FREE later, and
a is at most ``ENTRIES`` - 1. With 16 entries in each bank the bound is
therefore edge t + 146.


Forwards and chains
-------------------

A forward is matched by line address against the live entries of its bank
(bank = ``addr[1:0]``) when it reaches stage M. The entry's state at that
moment decides the outcome:

================  ===================================================  ============================================
entry             forward                                              outcome
================  ===================================================  ============================================
none live         any                                                  bank replay queue, replayed as it came
WAIT              Inv                                                  replay queue at once. If the entry is a GetS
                                                                       and not exclusive, the fill is marked use-once
WAIT              FwdGetS or FwdGetM, entry owned and forward epoch    replay queue at once (see `Ownership epoch`_)
                  equal to the entry's ``ctx[2]``
WAIT              FwdGetS or FwdGetM otherwise                         appended to the entry's chain
FILL or DRAIN     any                                                  appended to the entry's chain
================  ===================================================  ============================================

An Inv is never chained behind a waiting entry, because the node whose request
caused it may be the one that the block's own request waits for, and it needs
the ack first. An Inv to a FILL or DRAIN entry is appended, because the line is
being installed and must be invalidated after the fill.

Chains
~~~~~~

Each live entry owns one empty record at the tail of its chain, taken when the
entry is allocated. An append writes the forward into the tail record with a
new free record as its next pointer and moves the tail to that record. A fill
ends at the edge at which the L2 samples its second beat. The entry then goes
to DRAIN, and its chain is walked from the head. A record is accepted when the
replay arbiter takes it from the bank (see `Replay port`_), and it is freed and
the head moves then. An entry in DRAIN returns to FREE when its head equals its
tail, every record taken from it has transferred at the port, and no append to
it is made in the same cycle. Its empty tail record is freed then. An entry
whose chain is empty when its fill ends goes from FILL straight to FREE at that
edge (edge T+5 for a latency-bound fill whose tail is sampled at edge T),
unless a forward is appended to it in the cycle that ends there. A bank walks
one chain at a time, that of the entry first in its replay order.

Every change to an entry's state and chain pointers is made in stage M,
including the acceptance of a record. So a forward and an acceptance in one
cycle cannot disagree about the tail.

When no entry is live and every queue is empty, each bank has 128 free records,
and FREE01 and FREE23 read 128 for every bank.

Record reservation
~~~~~~~~~~~~~~~~~~

A forward that waits for a record must not block the forwards that will free
records. Each bank therefore reserves one record for every WAIT entry that has
not yet chained a FwdGetM. In a bank, with free the number of free records and
reserved the number of such entries:

* an append needs free > reserved;
* a FwdGetM appended to a WAIT entry that has not chained one yet may always
  append, because it uses that entry's reservation;
* a FwdGetS to a WAIT entry that finds free <= reserved is not chained. It goes
  to the replay queue at once as type 4 (refused), counted in REFUSED, and the
  L2 tells the requester to reissue;
* any other append that finds no record waits in the forward register;
* an allocation needs free >= reserved + 2 (its tail record and its own
  reservation), or the miss gets a Retry;
* in a cycle in which stage A2 allocates in the same bank, an append that
  does not use a reservation needs free > reserved + 2, because the
  allocation takes a record and adds a reservation in the same cycle.

The reservation keeps free >= reserved at every cycle.

The forward buffer
~~~~~~~~~~~~~~~~~~

Decoded forwards wait in a buffer of four in mesh ingress and leave it in
arrival order for one forward register in front of stage M, which serves every
bank. The register is a fifth slot that is not advertised, so a forward's
credit is returned when it leaves the buffer for the register. A forward sampled
while the buffer is empty goes straight to the register and reaches stage M
like a response.

Each bank keeps one prefetched free record for each of its two chain SRAMs. An
append takes one of its bank's two prefetched records, or needs both when A2
allocates in the bank in the same cycle. A bank refills a taken record one
cycle later, while that chain SRAM has a free record.

A forward stays in the register:

* when it is to be appended and the bank cannot give it a record, under
  `Record reservation`_ or for want of the prefetched records that it needs;
* when it goes to the replay queue and that queue (four forwards) is full. An
  append does not wait for the queue;
* for one cycle when a response to the same bank is in stage M, because a bank
  takes one event a cycle and responses never wait.

Every forward behind it waits too, whatever its bank. So a response sampled
after a waiting forward can reach stage M before it, and the forward's outcome
then follows the entry state that the response left. The pins do not show the
cycle in which a waiting forward reaches stage M.


Replay port
-----------

``replay_valid`` and ``replay_ready`` form a valid/ready handshake. An item
transfers at an edge at which both are 1. Once ``replay_valid`` is high, it
stays high and every replay output holds its value until the item transfers.
Behind the port's output register stands a buffer of one item. The arbiter
takes an item from one of five sources (bank 0 to 3 and the retry queue,
round-robin) only when that buffer is empty, and the item goes to the output
register if it is free and to the buffer otherwise. When the output register's
item transfers, the buffer's item moves into it at the same edge. The
round-robin pointer moves only when an item is taken, to the source after the
one taken. Items leave the port in the order in which they were taken, and an
item that has been taken always transfers, so at most two items wait between
the banks and the port. A source with work is served within five items taken.
When the arbiter takes a forward from a bank's replay queue and the next item
in the bank's replay order is also a queued forward, the bank offers that
forward in the next cycle. So with ``replay_ready`` high, and no other source
taken in between, forwards that wait one behind the other in a bank's replay
queue transfer at consecutive edges, even with a chain waiting behind them.
Apart from that and the bounds of merged records below, the cycles from an
item's decision to its offer at the port are free.

In the final revision, with ``replay_ready`` high, a merged record is offered
at the port within 2 cycles after the item before it in its chain was taken.
The first record of a chain is offered within 7 cycles after the later of two
edges: the one at which the L2 samples the line's last fill beat, and the one
at which the item before it in its bank's replay order is taken. Each item of
another source taken in between, and each forward or miss that the bank
chains in between, adds one cycle. A record that is merged after the L2 samples
the line's last fill beat is outside this bound, because it can be merged after
the records before it have left. Such a merge is certain for a miss accepted
after that edge and possible for one accepted earlier that A2 still held.

=================  ==========================  ============================  ===================
``replay_type``    item                        ``replay_addr``,              ``replay_ctx``
                                               ``replay_requester``,
                                               ``replay_txn``
=================  ==========================  ============================  ===================
0                  FwdGetS                     the forward's                 forward fields
1                  FwdGetM                     the forward's                 forward fields
2                  Inv                         the forward's                 forward fields
3                  Retry of a refused miss     the miss's address,           the miss's context
                                               ``ctx[9:3]``, ``ctx[19:10]``
4                  FwdGetS refused, no record  the forward's                 forward fields
5                  merged miss (final)         see the last section          see the last section
6                  merged miss, the last of    see the last section          see the last section
                   its entry (final)
=================  ==========================  ============================  ===================

A forward's fields are its line address (payload [41:0]), its requester node
(payload [48:42]) and its transaction ID (header [271:262]). Its
``replay_ctx`` is 0 except for two fields:

===============  ===================================================================
bits             field
===============  ===================================================================
[2]              the ownership epoch that the forward is for (payload [49])
[8:3]            for a FwdGetM, the ack count of its header, which the L2 puts into
                 its data to the requester. 0 for the other types
===============  ===================================================================

Types 7 to 15 are never sent, and the base revision never sends 5 or 6.

Order
~~~~~

In each bank, replay items leave in the order in which they were decided. A
forward is decided when it goes to the replay queue. A chain is placed in that
order as a whole when its fill ends: the items decided before then go first,
and then the chain's records in chain order, including records appended while
it drains. A forward of another line of the bank that is decided within one
edge of the fill's end may go before or after the chain. So for one line, a
forward that is replayed at once (an Inv, or a forward for the held ownership)
leaves before the records already chained on the line's entry, even though it
arrived after them. If the L2 samples a chain's last fill beat at edge e, the
port offers the chain's first record for sampling at edge e+1 at the earliest.
The order between banks is free, and so is the order between Retries and the
items of the banks. Retries leave in acceptance order.

A bank's replay order holds up to four forwards and one chain walk for every
entry, so a fill never waits for room in it. The fill itself does not wait for
the replay queue, so a forward replayed at once, an Inv for instance, can leave
the port after the fill of its line.

Under the protocol of `Protocol assumptions`_, this gives the L2 the forwards of one
line in arrival order, except that a FwdGetS can be overtaken by a later
forward. A FwdGetM or an Inv is never overtaken. A FwdGetS sent while the
block owned a line at one epoch can arrive after the block's upgrade has
completed and a second upgrade has started. It is then appended, because its
epoch differs from the held one, and a later forward for the held epoch
overtakes it. That is harmless, because the upgrade invalidated its requester.


Control registers
-----------------

AXI4-Lite handshake
~~~~~~~~~~~~~~~~~~~

The edges in this section are ``cfg_clk`` edges. The port serves one request
at a time. When an edge samples ``axi_awvalid`` and ``axi_wvalid`` both high,
with no write response pending and no request being served, ``axi_awready``
and ``axi_wready`` are high together for the next cycle, so the handshake is at
the following edge. ``axi_arready`` follows ``axi_arvalid`` in the same way,
with no read response pending. If a write and a read wait together, they take
turns, and the write goes first after reset. A read can be served while a write
response waits for ``axi_bready``, and the other way round.

For a handshake at edge h, the ``clk`` side serves the request at the next
``clk`` edge, and ``axi_bvalid`` or ``axi_rvalid`` is sampled high at edge
h+2. The next handshake, of either kind, is at edge h+3 at the earliest. A
write takes effect at the ``clk`` edge that serves it, so it has taken effect
when its response is given. A read served at ``clk`` edge w returns CONFIG, the
generation, FREE01 and FREE23 as they stood after edge w-1, and the idle bit
and the live count of STATUS as they stood after edge w-2. A record freed by
the replay port's take, or as the empty tail record of an entry that returns
to FREE, counts from the edge after it is freed. A record taken by an
allocation or an append leaves the count at the edge of that allocation or
append.

The register is selected by address bits [11:2], and bits [1:0] are ignored.
An unmapped address gives SLVERR, with read data 0. ``axi_wstrb`` is ignored,
so every write is a full word. Writing a counter clears it, whatever the data.
Writes to ID, STATUS, FREE01 and FREE23 are ignored and answered OKAY. Bits
not listed read 0.

Register map
~~~~~~~~~~~~

=======  =======  ======================  ==========================================================  ============
address  name     access                  fields                                                      reset
=======  =======  ======================  ==========================================================  ============
0x000    ID       read only               [31:0] 0x4D534852                                           0x4D534852
0x004    CONFIG   read, write             [6:0] NODE_ID, [7] MERGE_ON (ECO revision only),            0x103F0000
                                          [14:8] HOME_BASE, [22:16] HOME_MASK, [31:24] FILL_WAIT
0x008    STATUS   read only               [2:0] generation, [3] idle, [15:8] live entries of all      see below
                                          banks
0x00C    DROPPED  read, write clears      [15:0] stale or unexpected responses, saturating            0
0x010    ERRORS   read, write clears      [15:0] protocol errors, saturating                          0
0x014    RETRIES  read, write clears      [15:0] refused misses, saturating                           0
0x018    REFUSED  read, write clears      [15:0] FwdGetS refused for want of a record, saturating     0
0x01C    FREE01   read only               [7:0] free records of bank 0, [23:16] of bank 1             0x00800080
0x020    FREE23   read only               [7:0] free records of bank 2, [23:16] of bank 3             0x00800080
=======  =======  ======================  ==========================================================  ============

CONFIG resets to NODE_ID 0, HOME_BASE 0, HOME_MASK 0x3F and FILL_WAIT 16, and
in the ECO revision to ``MERGE_ON`` 0. In the base and final revisions bit 7
is not stored and reads 0.
STATUS after reset reads the generation in [2:0] (see `Resets`_), idle 1 and
live entries 0. The idle bit is 1 when no entry is live, no flit or forward
is inside mesh ingress, no miss is in the allocation pipeline or the retry
queue, no forward waits in a bank's replay queue and no chain waits to be
walked, no fill is in progress and no replay item waits at the port.

The counters are 16 bits and stop at 0xFFFF. A read served at ``clk`` edge w
includes the events of flits sampled up to edge w-4 (for a forward that waited,
decided in stage M up to edge w-2) and the Retries that A2 sent up to edge w-2,
and no later ones. An event in the ``clk`` cycle in which a clear takes effect
is not counted. That cycle is not visible at the port, so compare exact counts
only for clears made while the block is quiet.


Protocol errors and counters
----------------------------

Every flit that the block does not take is counted once, in DROPPED or in
ERRORS. The checks are made in the order of the table, and the first that
applies decides.

====  ========================================================================  ==========  ================
step  condition                                                                 counter     credit returned
====  ========================================================================  ==========  ================
1     VC 0 or VC 3                                                              ERRORS      no
2     opcode 3                                                                  ERRORS      yes
3     wrong kind: a forward or InvAck that is not single, or a data flit        ERRORS      yes
      that is neither head nor tail
4     response of another generation, or to an entry that is not in WAIT        DROPPED     yes
5     data head with beat 0 present, or data tail with beat 0 absent or         ERRORS      yes
      beat 1 present
====  ========================================================================  ==========  ================

RETRIES counts every Retry and REFUSED every type 4 replay. A flit sampled
while the block is in reset is ignored and not counted.


Protocol assumptions
--------------------

The rules of this specification were checked with two protocol models
(``make model``), one of the messages between a home directory, this node and
two peers, and one of a bank's pipeline cycle by cycle. The rules hold for this
protocol around the block:

* The home directory orders the requests of a line. It grants a GetS to an
  uncached line exclusively (DataE) and forwards later requests at once to the
  owner. An owner that answers a FwdGetS keeps the line as owner (O state), so
  the L2 can upgrade a line that it owns.
* The ownership epoch is one bit, and it changes at every exclusive grant.
* The forward VC is in order from the directory to each node. Requests, data
  and acks are not ordered, so forwards, data and acks reach the block in any
  order.
* For a GetM to a line in O with sharers, the directory sends the Invs to the
  sharers and a FwdGetM with their count to the owner, which puts the count
  into its DataE.
* After a FwdGetM the block no longer owns the line, so at most one FwdGetM is
  appended to the chain of one entry. The block keeps the ack count of that
  FwdGetM with the entry and relies on this rule.
* The peers follow the same rules as the block. A writeback of an owned line
  is taken as atomic and is made only while no miss of the L2 to the line is
  outstanding and no forward for the line is on its way. Writeback races are
  outside the models.

The L2's part, which the bench's L2 model follows, is in the integration
notes (``doc/integration.rst``, L2 duties). The message model holds one line
(lines share only the replay queue, whose order across lines is free), lets no
chain run out of records, and leaves out resets, the generation and upgrades by
the peers. The pipeline model holds one bank with two entries and four records,
and leaves out the forward epoch, the other banks at the fill and replay ports,
the skid buffer and more than one merge for each entry. Both are cut down in
places to finish within five minutes, as their README says.


Ordering and collisions
-----------------------

Stage M reads and writes an entry's state in the same cycle, so any event to a
line sees the result of the one before it, even when the two are back to back.
Every rule below follows from that and from the outcome tables above. Where the
order is free, you must accept each of the outcomes listed.

Data beats and acks to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==================================================================
order at the north pins                    outcome
=========================================  ==================================================================
acks, then head and tail                   the tail completes the line if the acks match the count.
                                           Latency-bound fill
head and tail, then acks                   the last ack completes the line. Ack-completed fill
acks, head and tail, more acks             the last ack completes the line. Ack-completed fill
head and tail with ack count 0             the tail completes the line. Latency-bound fill
any of these back to back                  same outcome. Each flit sees the state left by the one before
a response after completion                DROPPED (entry in FILL, DRAIN or FREE)
a second head, or a tail before a head     ERRORS
=========================================  ==================================================================

Forwards and data to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table assumes that the forward does not wait in the forward buffer or the
forward register. If it does wait, the outcome is the one for the entry state
when it reaches stage M.

=============================================  ==============================================================
order at the north pins                        outcome
=============================================  ==============================================================
FwdGetS or FwdGetM, then the completing flit   appended while WAIT, replayed after the fill
the completing flit, then FwdGetS or FwdGetM   appended while FILL, replayed after the fill
Inv, then the completing flit                  replayed at once, which can be before or after the fill
                                               beats. A GetS entry's fill is use-once unless the data is
                                               DataE
the completing flit, then Inv                  appended while FILL, replayed after the fill
a forward while the entry drains               appended, replayed after the records already in the chain
a forward after the entry returned to FREE     replay queue, replayed after the whole chain of that entry
two forwards to a WAIT entry, both appended    replayed after the fill in arrival order
a forward appended, then an Inv, entry WAIT    the Inv is replayed at once, before the appended forward
=============================================  ==============================================================

Allocation against live and in-flight entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A miss to a line with an entry in WAIT, FILL or DRAIN gets a Retry.
* Two misses to one line accepted back to back, or with misses to other banks
  between them, give an entry to the first and a Retry to the second.
* A miss is compared with the entries in stage A1, after it leaves the skid
  buffer. An entry that returns to FREE at edge F stays in that compare, and is
  not allocated, until the misses that the skid buffer holds after edge F have
  left stage A1. So a miss accepted while its line has a live entry, up to and
  including the edge at which that entry returns to FREE, gets that entry's
  outcome: a Retry, or a merge where the merge rules of the final revision
  allow one, and never a new entry. An entry with an empty chain returns to
  FREE at the edge at which the L2 samples its last fill beat (see `Chains`_),
  and an entry with a chain later.
* A forward and a miss to a line with no live entry, close together: if the
  forward is queued, at the port or transfers at the replay port at any edge
  from the miss's acceptance to its decision (see `Outcome`_), the miss gets a
  Retry. Otherwise the forward either transferred before the miss was
  accepted, or reaches stage M after the allocation and follows the outcome
  table for the new WAIT entry. An Inv is then replayed at once, and so is a
  forward for the held ownership of an owned upgrade.
* A response can never find a freed entry of its own generation, because an
  entry is freed only after its data and every ack are in. A response that the
  peers send beyond that count is dropped if its entry is not in WAIT. If the
  entry has been allocated again, the extra response is taken, which the block
  cannot detect.

Inv against each entry state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  =========================================================
entry state when the Inv reaches stage M    outcome
==========================================  =========================================================
no live entry                               replayed (type 2)
WAIT, GetS, not exclusive                   replayed at once. The fill is use-once (state 2)
WAIT, GetS, DataE head already in           replayed at once. The fill stays exclusive (state 1)
WAIT, GetS, DataE head comes later          replayed at once. DataE clears the mark, state 1
WAIT, GetM                                  replayed at once. No mark
FILL                                        appended, replayed after the fill
DRAIN                                       appended, replayed after the earlier records
==========================================  =========================================================

An Inv that arrives before an exclusive grant concerns an older copy, so the
DataE clears the use-once mark. Without that rule the L2 would drop a line that
the directory granted it exclusively.

Ownership epoch
~~~~~~~~~~~~~~~

When the L2 upgrades a line it holds as owner (``ctx[1]`` = 1), the directory
can still send forwards for that ownership before it processes our GetM. Those
forwards carry the epoch of the held copy (``ctx[2]``). If they were chained
behind our own GetM, our GetM could wait for the forward's requester while the
requester waits for us, and the two nodes would deadlock. Forwards sent after
the directory processes our GetM carry the new epoch, which the data header
grants in bit [278].

=========================================  ===================================================
forward to a WAIT entry                    outcome
=========================================  ===================================================
owned, forward epoch = ``ctx[2]``          replayed at once (the L2 answers from its copy)
owned, another forward epoch               appended, replayed after the fill
not owned                                  appended, replayed after the fill
=========================================  ===================================================

A FwdGetM that is replayed at once under this rule takes the held ownership
away, so it also clears the entry's owned flag, and every later forward to the
entry is appended. The epoch is one bit, so without that the grant of the
block's own upgrade could carry the held epoch again when another node's grant
came in between. A later FwdGetS for the coming ownership would then match the
held epoch, go at once, and reach the L2 after it gave the line away.

``fill_ctx[2]`` carries the granted epoch, so the L2 tags the installed line
with it. The rule applies only to a WAIT entry. In FILL and DRAIN every forward
is appended, because the line is about to be installed and no wait remains.

Record reservation and the refused FwdGetS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 128 records and two WAIT entries that have not chained a FwdGetM, a bank
has reserved = 2. When free records fall to 2:

* a FwdGetS to a WAIT entry is replayed at once as type 4;
* a FwdGetM to one of the two WAIT entries is appended, and reserved and free
  both fall by one;
* a FwdGetS or FwdGetM to a FILL or DRAIN entry waits in the forward buffer
  until a chain frees a record, and the forwards behind it wait too;
* a miss to the bank gets a Retry.

A forward to a line with no live entry never needs a record.

A forward in the cycle that a chain's last record is accepted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the arbiter takes an entry's last record in the cycle in which a forward
to the line is appended in stage M, the entry stays in DRAIN, and the appended
forward is the next record of its chain. If the last record has been taken and
waits at the port because ``replay_ready`` is low, the entry stays in DRAIN
until that record transfers. A forward to the line in that window is appended
and replayed after it, and a miss to the line gets a Retry. The entry returns
to FREE in the cycle after the last record's handshake at the earliest. No
record is lost or leaked in any of these cases, and the free counts return to
128 when the block is idle.

A fill and an allocation in one bank and cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a tail completes a line of a bank in stage M in the cycle in which stage A2
writes a new entry's context in the same bank, the fill's context read wins.
A2 holds for one cycle, and ``alloc_ready`` can drop for one cycle. The fill
keeps its bound and the miss is allocated a cycle later. The context SRAM
serves, in order of priority: the read for a latency-bound fill, the write of
an allocation, and the reads for ack-completed fills and replays.

Other shared resources
~~~~~~~~~~~~~~~~~~~~~~

* Line SRAM: a data head writes beat 0. Its tail writes beat 1, or, when it
  completes the line, reads beat 0 while beat 1 is passed on from a register.
  Ack-completed fills read in idle cycles only.
* Chain SRAMs: an append (a write) wins over the replay walk (a read), which
  then waits a cycle. The replay port keeps its item meanwhile.
* Fill port: a latency-bound fill wins. An ack-completed fill starts only when
  two consecutive cycles are free.
* Replay port: round-robin over five sources.

Fixed latency bound
~~~~~~~~~~~~~~~~~~~

Whatever else happens in the block, a tail that completes a line reaches the
L2 within the bound of `Latency-bound fill`_. The block needs no free slot for
it, because latency-bound fills have absolute priority and never meet.


Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low and asynchronous at the pins. Each passes through a
synchronizer of two flops on its own clock. The ``cfg_clk`` logic sees both
edges of ``cfg_rst_n`` two edges after the pin. The ``clk`` logic sees the
release of ``rst_n`` two edges after the pin and its assertion three edges
later than that, so that the AXI4-Lite port can finish its last transfer first
(see `Reset of rst_n alone`_). A third synchronizer brings ``cfg_rst_n`` into
the ``clk`` domain for the generation rule. With ``test_mode`` at 1 the pins
bypass the synchronizers and the delay, so the logic sees each reset pin
directly, but for the AXI4-Lite port's view of ``rst_n``, which is always the
synchronizer's. That is for scan only, and the timing below holds with ``test_mode``
at 0.

Timing
~~~~~~

Let edge a be the first ``clk`` edge that samples ``rst_n`` low, and edge p the
first that samples it high again.

* The synchronizer's output rises after edge a+1 and falls after edge p+1.
* The logic is in reset at edges a+5 to p+1, and runs at every other edge.
  Edge r = p+2 is the first edge at which it runs after the reset.
* ``alloc_ready``, ``fill_valid``, ``replay_valid``, ``mesh_out_valid`` and
  ``mesh_in_credit`` are low at every edge from a+5 to r, so they fall within
  six cycles of ``rst_n`` falling, and no transfer is made at an edge at which
  the logic is in reset. Up to edge a+4 every other port works as at any other
  time, and the AXI4-Lite port takes its last transfer at edge c (see
  `Reset of rst_n alone`_). After power-on the outputs are defined from edge
  a+5. The first miss after the reset can be accepted at edge r+1.
* North flits sampled at edges a+5 to p+1 are ignored.

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``cfg_rst_n`` for
at least 4 ``cfg_clk`` cycles, with the clocks running. The ``clk`` logic
enters reset only once the synchronizer has seen ``rst_n`` low at four edges in
a row, so a shorter pulse of ``rst_n`` may stop the AXI4-Lite port for a while
and reset nothing.

Reset of ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~

It clears every entry, chain, queue, credit counter, CONFIG and the status
counters, and drops the misses in flight. The directory and the peers can still
answer those misses afterwards, so the generation keeps them apart. After
release, the start-up credits follow as above.

The AXI4-Lite interface samples the synchronizer's output on ``cfg_clk``. Let
edge c be the first ``cfg_clk`` edge at or after edge a+2, and edge d the first
``cfg_clk`` edge at or after edge p+2. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low at every ``cfg_clk`` edge after c up to and including
edge d, so no handshake is made at an edge at which the ``clk`` logic is in
reset. A handshake at edge c or before is served by the ``clk`` side by edge
a+4 and answered as at any other time: a write takes effect before the reset
clears CONFIG, and a read returns the registers as they stood then. A response
in progress is kept until the master takes it. A ready can rise at the first
``cfg_clk`` edge after d, and the first handshake after the reset is one
``cfg_clk`` cycle later. With ``test_mode`` at 1 the ``clk`` logic sees the
pin at once while the port still sees the synchronizer, so a handshake at the
first ``cfg_clk`` edge after ``rst_n`` falls is served after the release.

Reset of ``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It clears only the AXI4-Lite interface and drops a response in progress.
Every request whose handshake came before the reset has already been served by
the ``clk`` side, so a write takes effect and only its response is lost.
CONFIG, the counters and all traffic go on. The ready and valid outputs are low
at every ``cfg_clk`` edge from the first at which the interface sees the reset
until the first edge at which it runs again, which is the third ``cfg_clk``
edge that samples ``cfg_rst_n`` high. A ready can rise at that edge, and the
first handshake is one ``cfg_clk`` cycle later.

Generation
~~~~~~~~~~

The 3-bit generation is kept out of the reset of ``rst_n`` alone.

* It becomes 0 at every ``clk`` edge at which the logic is in reset and the
  synchronized ``cfg_rst_n`` is high (power-on reset).
* It advances by one, modulo 8, at edge r, the first edge at which the logic
  runs after a reset of ``rst_n``, if the synchronized ``cfg_rst_n`` is low
  then.

A power-on reset holds both pins low together, at least 8 ``clk`` cycles. To
start at generation 0, release ``cfg_rst_n`` at least two ``clk`` cycles after
``rst_n``. If the two releases are closer than that, the generation after
power-on is 0 or 1, and you read it from STATUS. A response whose generation
differs from the current one is dropped and counted in DROPPED, and its credit
is returned.

Transfers in the first cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port that is out of reset takes a transfer from its first cycle.
``alloc_ready`` rises after edge r, so a miss offered from the release is
accepted at edge r+1. An AXI4-Lite request offered in the first ``cfg_clk``
cycle after the AXI side runs is accepted under the handshake rules.


Final revision: secondary-miss merge
------------------------------------

The final revision keeps every port and rule of the base and adds the merge of
a secondary miss into a live entry. It shares the pins of the base, so the L2
sees only new replay types, a fourth fill state and a longer possible drop of
``alloc_ready``.

Merge rules
~~~~~~~~~~~

A miss to a line with a live entry is merged into that entry's chain when all
of these hold:

* it is compatible: a GetS onto any live entry, or a GetM onto a GetM entry;
* the entry has fewer than four merged records;
* no forward has been chained on the entry, and its fill is not use-once;
* the bank has a record for it under the rules of an append that uses no
  reservation (see `Record reservation`_).

Otherwise the miss gets a Retry as in the base. The rules are applied to
every live entry of the line, including the one that the miss accepted just
before it allocates in stage A2 while this miss is in A1. A duplicate miss
accepted right behind the miss that allocates its line is therefore merged
under these rules, whatever the gap between them. The base's refusal of a miss
whose line equals that of the miss in stage A2 applies only when the line has
no live entry.

A forward of the line that waits for replay, or transfers at the replay port
while the miss waits, does not refuse the merge. The miss is merged under the
rules above, and its record leaves in chain order. A forward in the bank's
replay queue or the replay port's registers (an Inv, a forward for the held
epoch, or a FwdGetS refused for want of a record) that was decided while the
entry waited therefore leaves before the merged record, and one decided after
the line's fill ended leaves after the whole chain. A forward still in the
forward register reaches stage M after the merge and follows the outcome table,
so one that is chained comes after the merged record.

A merged miss takes no entry and sends no request. It is written into the tail
record like an append and carries its own requester field. Because merges stop
once a forward is chained, merged records always come before every forward of
the chain, and each is answered from a line that the L2 still holds. Without
that rule an entry could chain a FwdGetM, replay it, and then answer a merged
GetM from a way that no longer holds the line, which would make two owners.

Decision and re-check
~~~~~~~~~~~~~~~~~~~~~

The merge is decided in stage A2 from the entry's state in that cycle, and its
chain write is made in stage M like an append. Stage M checks the rules again
against the state that it updates. If they no longer hold, for example because
the entry returned to FREE, was allocated to another line, chained a forward or
was marked use-once meanwhile, the miss gets a Retry. A miss refused in A2 or
at the re-check gets exactly one Retry and is never merged later. When the
retry queue is full, A2 holds the miss until there is room, and the miss stays
refused even if its entry takes merges again meanwhile (a DataE clearing the
use-once mark, for example). A refusal at the re-check in the cycle in which a
retry-queue slot frees may wait for room or go at once. A merge in stage M
keeps a DRAIN entry from returning to FREE in that cycle.

Ready timing
~~~~~~~~~~~~

A merge is decided in A2 and written in stage M in the next cycle, and A2
holds it until then. A merge that meets a forward of the same bank in stage M
waits at most one cycle more and then wins, and the forward waits in the
forward register. ``alloc_ready`` can therefore drop after a merge, and for one
cycle more than in the base revision when the merge meets a forward. A burst of
forwards to one bank cannot hold the allocation pipeline for longer.

Inv after a merge
~~~~~~~~~~~~~~~~~

If an Inv reaches a WAIT GetS entry that is not exclusive and already has
merged records, the fill is marked ``fill_state`` 3 instead of 2, and further
merges are refused. The L2 installs the line closed, so no new access hits it,
answers the primary miss and the merged misses, and drops the line after the
last merged record, which is replayed as type 6. A DataE still clears the mark
and gives state 1. Type 6 appears only on entries filled with state 3. Every
other merged record is type 5. The Inv itself can reach the L2 after the fill
(see `Order`_). The L2 then acks it and keeps the line closed until the type 6
record.

The L2 must keep a line installed by a fill until it has an answer for every
miss that it issued to the line, because a merged record behind the fill is
answered from that line. A silent eviction of a shared line while its entry
drains would leave a merged read with no line.

Merged replay items
~~~~~~~~~~~~~~~~~~~

A merged record is replayed in chain order, after the fill, like a forward.

======================  =============================================================
output                  value
======================  =============================================================
``replay_type``         5, or 6 for the last merged record of a state-3 fill
``replay_addr``         the line's address
``replay_requester``    ``ctx[9:3]`` of the merged miss
``replay_txn``          ``ctx[19:10]`` of the merged miss
``replay_ctx``          the primary's ``fill_ctx``, with [19:3] replaced by the merged
                        miss's requester field
======================  =============================================================

RETRIES counts one for each Retry, as in the base, so a merge refused in A2 or
at the re-check counts once.


Merge-on bit
~~~~~~~~~~~~

The ECO revision of the final revision adds ``MERGE_ON``, bit 7 of CONFIG,
which turns the merge on. It resets to 0, and every secondary miss that
enters stage A2 while it is 0 is refused as in the base revision. With it at 1
the block merges under the rules above.

``MERGE_ON`` is written and read like the other CONFIG fields (see `AXI4-Lite
handshake`_), so a write takes effect at the ``clk`` edge that serves it. Every
CONFIG write sets the bit from ``axi_wdata[7]``, so a write that leaves bit 7
at 0, such as one that sets only ``NODE_ID``, turns merging off.

A miss samples the bit at the edge that loads it into stage A2, that is, it
uses the value that the bit holds just before that edge. A miss accepted at
edge n is loaded into A2 at edge n+1 when A2 does not hold. For a write served
at edge w, a miss loaded into A2 at edge w or earlier is decided with the old
value, and one loaded at edge w+1 or later with the new value.

A miss that enters A2 with the bit at 0 starts no merge. It gets an entry or a
Retry under the base's outcome rules, so a miss to a line with a live entry is
refused. A miss that enters A2 with the bit at 1 is decided and checked again
in stage M under the merge rules, even if the bit is cleared while it is in A2
or M. Clearing the bit changes nothing that is already merged. The merged
records stay on their chains and replay after their fill as described above,
an Inv that meets such an entry still gives ``fill_state`` 3, and A2 still
holds while its bank reads the context of such a chain (see `Allocation`_), so
``alloc_ready`` can drop as in the final revision until every entry with
merged records has drained. Setting the bit merges nothing that was refused
before.

A reset of ``rst_n`` alone clears ``MERGE_ON`` with the rest of CONFIG, so two
misses to one line accepted in the first cycles after the reset (edges r+1
and r+2) are handled as in the base, and the earliest write that can set the
bit again is served at edge r+3. A reset of ``cfg_rst_n`` alone leaves the bit
as it is, and a write whose handshake came before that reset takes effect.

While the bit has stayed 0 since the last reset of ``rst_n``, every transfer
at every port of the ECO revision is the base revision's, cycle for cycle. The
base's testbench cases, with bit 7 added to its register model, must pass on
the ECO revision. The ready timing of the final revision (see `Ready timing`_)
applies to misses that enter A2 with the bit at 1, and to the context reads of
the chains that hold their merged records.

