Ottrelite-MSHR plan
===================

Ottrelite-MSHR is the requester-side miss buffer of one L2 port of a 128-core
server processor, which carries 64 of them. It sits between a mesh router on
its north edge and a two-core L2 cluster on its south edge. Each L2 miss takes
an entry and sends one request to the line's home directory. The block then
collects the data, the invalidation acks and the forwards for the line, which
can arrive in any order. When the data and every ack are in, the line fills the
L2, and the forwards chained on the entry replay to the L2 pipeline in arrival
order. What you see at the ports and registers is specified in the
interface specification (``doc/interface.rst``), and this plan does not
repeat it.

The block is built flat, as one level named ``mshr``, in ASAP7 at 850 MHz. It
has four banks of 16 entries and 16 SRAM macros. The specification estimated
about 48,000 placed cells, and the placed base has 66,415 (see `Cell count`_).
Two revisions share one outline, one pin placement and one macro
placement: the base, which refuses a second miss to a line with a live entry,
and the final, which merges it.


Units
-----

=======================  ====================  ================================================================
unit                     module                function
=======================  ====================  ================================================================
mesh ingress             ``mesh_ingress``      north input registers, flit decode and checks, steering of
                                               forwards by address and responses by transaction ID, the
                                               forward buffer, credit return
allocation intake        ``alloc_intake``      allocation port with its skid buffer, bank steering, the
                                               allocation compare, the retry queue
bank (four)              ``mshr_bank``         entry table, address match, free record map, append and replay
                                               walk, replay queue, the bank's four SRAMs
mesh egress              ``mesh_egress``       request FIFO, request flit, VC 0 credit counter
fill and replay arbiter  ``fill_replay_arb``   fixed-latency fill path, ack-completed fills, replay round-robin,
                                               south output registers
control registers        ``cfg_regs``          AXI4-Lite slave on ``cfg_clk``, configuration and status on
                                               ``clk``, the generation rule
wrappers                 ``sram_line``,        the only places where kit cells are named in the RTL
                         ``sram_context``,
                         ``sram_chain``,
                         ``clock_gate``,
                         ``reset_sync``
=======================  ====================  ================================================================

The package ``mshr_pkg`` holds ``ENTRIES`` (entries per bank, legal 16 to 32),
the four banks and the 128 records of a bank. ``ENTRIES`` was set once, after
the first synthesis count, to the legal value nearest 48,000 placed cells. At
24 entries the first RTL synthesized to 67,110 cells, and at 16 to 53,165, so
``ENTRIES`` is 16.


Pipelines
---------

Ingress and banks
~~~~~~~~~~~~~~~~~

Edge 0 is the ``clk`` edge at which a flit is sampled at the north pins.

=====  ==========  =========================================================================
stage  edge        work
=====  ==========  =========================================================================
I      0           north input registers
D      1           decode, VC and kind checks, bank steering, bank input register
M      2           match or index, entry update, complete-or-chain decision, chain SRAM
                   write, line SRAM write, or the read of beat 0 when a tail completes the
                   line, context SRAM read for a latency-bound fill
R      3           line SRAM output through the fill multiplexer into the south register
                   (beat 0)
F      4           beat 1, held in a register since stage M, into the south register
=====  ==========  =========================================================================

The L2 samples beat 0 at edge 4 and beat 1 at edge 5. The specification's bound
is 6 cycles, so the fill path has one cycle of margin. The margin cannot be
spent elsewhere: a flit spends one edge in each of I, D and M, and the SRAM
read needs its own cycle (stage R) because its 240 ps clock to output and the
crossing to the south edge do not fit with the stage M work. Beat 1 is passed
on from a register, so it needs no second read.

Stage M is the tight one. It compares the event's tag with every entry of the
bank and reads and writes an entry's state in the same cycle, so that any
event to a line sees the result of the one before it without a bypass. Every
change to an entry's state and chain pointers is made there, including the
acceptance of a record by the replay port and, in the final revision, a merge.

Allocation
~~~~~~~~~~

=====  ===================================================================================
stage  work
=====  ===================================================================================
A0     input register, with a registered ``alloc_ready`` over a two-entry skid buffer
A1     bank steering, tag compare against the bank's entries and against the miss in A2
A2     allocation (entry, context SRAM write, request into the egress FIFO) or refusal
       into the retry queue
=====  ===================================================================================

A2 holds for a cycle when a latency-bound fill read takes its bank's context
SRAM, and while the egress FIFO or the retry queue is full.

Replay
~~~~~~

Each bank offers one item a cycle from its replay queue or its chain walk. The
arbiter serves the four banks and the retry queue round-robin and holds the
offered item in the south register until it transfers. The acceptance is
applied in the bank's stage M, where the record is freed and the head pointer
moves.


Entries and chains
------------------

An entry is kept in flops, behind its own clock gate, which opens on the
entry's update and on the synchronized reset.

=========================  =====  ===============================================
field                      bits   use
=========================  =====  ===============================================
tag                        40     line address [41:2]
state                      2      FREE, WAIT, FILL, DRAIN
ack counter                7      signed, acks before the data count below zero
beat flags                 2      beat 0 and beat 1 present
opcode, owned, epoch       3      copies of ``ctx[2:0]``, read in stage M. Owned
                                  is cleared by a FwdGetM replayed at once
exclusive, use-once        2      decide ``fill_state``
granted epoch              1      from the data head, replaces ``ctx[2]``
FwdGetM chained            1      the entry no longer counts as reserved
FwdGetM ack count          6      the ack count of the chained FwdGetM, replayed
                                  with it
head, tail                 14     chain pointers, 7 bits each
total                      78     4,992 flops in 64 entries
=========================  =====  ===============================================

The final revision adds a 3-bit merge count to each entry.

The 128 chain records of a bank are held in its two 64x28 SRAMs. Record r is
word r[5:0] of SRAM r[6].

=============  =====
field          bits
=============  =====
type           3
epoch          1
requester      7
transaction    10
next pointer   7
=============  =====

The type needs three bits for the five kinds of record (FwdGetS, FwdGetM, Inv
and, in the final revision, the two kinds of merged miss). Of the four bits
that a record has for its type, the fourth therefore holds the forward's
epoch, which the replay port passes to the L2.

The free records of a bank are kept in a 128-bit map. Two free record numbers
are found ahead of use, enough for an append and an allocation in the same
cycle, so neither waits on a search. Free records are prefetched from the SRAM
that the walk is not reading.


SRAMs
-----

Each bank has four macros. The kit's models are typical only, so every figure
that rests on them is an estimate with a 10% derate.

=========================  ========  ================  ==========  ==============================
macro                      per bank  size (um)         area (um2)  use
=========================  ========  ================  ==========  ==============================
``fakeram7_64x256``        1         33.25 x 46.80     1,556.1     line data, word = entry x 2 +
                                                                   beat
``fakeram_32x46``          1         6.08 x 11.20      68.1        allocation context, word =
                                                                   entry
``fakeram7_64x28``         2         14.63 x 6.00      87.8        chain records
=========================  ========  ================  ==========  ==============================

Every macro has one port, one access a cycle. The ports are shared in this
order of priority:

* line SRAM: the data head's write of beat 0, then the tail's write of beat 1
  or, when the tail completes the line, its read of beat 0. Reads for
  ack-completed fills use idle cycles only;
* context SRAM: the read for a latency-bound fill (in stage M, so that
  ``fill_ctx`` leaves with beat 0), then the allocation's write in A2, then the
  reads for ack-completed fills and replays;
* chain SRAMs: an append (a write) wins over the replay walk (a read).


Clocks, resets and test
-----------------------

``clk`` (850 MHz) and ``cfg_clk`` (425 MHz, ``clk`` divided by two outside the
block, rising edges aligned) enter on the west edge. They are timed as related
clocks, and the tree of ``cfg_clk`` is balanced to that of ``clk``. Every path
between them is a single-cycle path of 1,176 ps. Configuration and status live
in the ``clk`` domain, and the ``cfg_clk`` domain holds only the AXI4-Lite
interface. The modes are ``func`` and ``shift``. In ``shift`` both clocks run
at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

The clock trees are built of LVT BUFx12 buffers with a skew bound of 25 ps, so
that the registers on port paths stay near the mean clock arrival from which
the port budgets count. Once the register tree stands, each SRAM is clocked by
a copy of the driver of the nearest leaf, fed from the same net. A tree of
their own would clock the SRAMs well ahead of the registers and cost hold
buffers at every SRAM input, and an SRAM clock pin loads as much as about 50
flops, so it gets its own driver to keep the leaf's edges sharp. The ``cfg_clk`` tree
is then delayed at its root by a chain of buffers until the mean arrival of its
registers at the slow corner matches that of ``clk``. At the first whole
sign-off the ``clk`` arrival was 291 ps at the slow corner, 218.5 ps at the
typical and 177.3 ps at the fast one, with 33.9 ps of skew and 9.8 ps of skew
between the port registers. Setup is repaired at
the slow corner and hold at the slow and fast corners, with the RVT delay
cells allowed at the SRAM inputs, the input ports and the scan links.

Each reset pin passes through a ``reset_sync`` of two flops on its clock, which
synchronizes both assertion and release. The ``clk`` domain's holds its
assertion back three more edges with a chain of three flops, and the AXI4-Lite
interface samples the synchronizer's own output on ``cfg_clk``, so that the
port stops taking transfers before the ``clk`` logic that serves them enters
reset. The flops take a synchronous reset,
because ASAP7's scan flops have no asynchronous one. The synchronized reset is
ORed into every clock gate's enable so that gated flops see it. ``test_mode``
bypasses the synchronizers with a multiplexer after the flops, and ``scan_en``
drives every gate's test enable. There are 67 clock gates: one for each of the
64 entries, one for the forward register in front of stage M, and two for the
replay port's output register and its buffer. The reset rules at the ports are
in the interface specification.

There are 16 scan chains, stitched after placement by location. ASAP7's scan
flop has only QN, so the chains invert.

=======  ====================  ==============================  ===================
chain    flops                 length (estimate)               balance
=======  ====================  ==============================  ===================
0 to 14  ``clk`` domain        10,128 flops, about 675 a       within 10% of each
                               chain                           other
15       ``cfg_clk`` domain    77                              exempt
=======  ====================  ==============================  ===================

The flop counts are those of the latest synthesis at 16 entries (10,205 flops
in all, 50,452 cells). The ``cfg_clk`` flops are 75 in ``cfg_regs`` and 2 in its reset
synchronizer. A shift through the longest chain takes about 7 us at 100 MHz.
The first stitched placement, at 24 entries, gave chains of 841 to 844 flops
and a chain 15 of 77.

Floorplan
---------

The floorplan stage of the flow fixes the figures below. Coordinates are die
coordinates in um.

Outline and strips
~~~~~~~~~~~~~~~~~~

The core is 484 rows by 4,850 sites, 261.900 x 130.680 um, and it stands
1.08 um inside a die of 264.060 x 132.840 um. The outline is twice as wide as
it is tall, because the north and south edges carry the wide buses. A strip
16 um wide along the west edge holds ``cfg_regs``, the reset synchronizers and
the west pins. Four bank columns of about 61.5 um follow from west to east in
bank order, with their edges on the site grid (x 17.064, 78.570, 140.022,
201.528 and 262.980). The ingress registers and decode sit along the north edge, above
the macros, and the fill, replay and allocation registers along the south edge.
The core was grown from the planned 240 x 120 um for the utilization below
(see `Area and utilization`_), and this size was set at RTL freeze and is now
frozen.

Macro placement
~~~~~~~~~~~~~~~

Each bank's line SRAM stands at mid-height with its pin edge toward its own
logic. Banks 0 and 1 are mirrored about their common edge, and so are banks 2
and 3. The line SRAMs therefore stand back to back in pairs, and the logic
channels lie at the west, the centre and the east.

======  ==================  ================  ===========================
bank    line SRAM x         orientation       logic channel x
======  ==================  ================  ===========================
0       45.320 to 78.570    R0, pins west     17.064 to 45.320
1       78.570 to 111.820   MY, pins east     111.820 to 140.022 (centre)
2       168.278 to 201.528  R0, pins west     140.022 to 168.278 (centre)
3       201.528 to 234.778  MY, pins east     234.778 to 262.980
======  ==================  ================  ===========================

The other macros of a bank share the line SRAM's orientation and align their
pin edge with its pin edge, so that one channel reaches all four. The data
flow places them in each column:

=====================  ======================  ==================================
macro                  y                       reason
=====================  ======================  ==================================
chain SRAM 1           98.592 to 104.592       appends write the chain SRAMs from
chain SRAM 0           91.200 to 97.200        the forwards that enter on the
                                               north edge
line SRAM              43.008 to 89.808        mid-height, equal reach to the
                                               north input and south output
context SRAM           30.432 to 41.632        the allocation writes it, and the
                                               fill and replay read it for
                                               ``fill_ctx`` and ``replay_ctx``
=====================  ======================  ==================================

The rows keep 2 um from each macro. During global placement a strip 6 um wide
along each macro's pin edge is held to 40% cell density, which eases the
congestion where the 512 data pins of a line SRAM turn into the channel and
keeps room for the hold buffers of the SRAM inputs. The macros obstruct M1 to M4, so the flit
beats and the fill data cross the full height in the channels and over the
macros on M5 to M7. The fakeram pins are on M4 on the macro's west edge before
mirroring.

Pins
~~~~

Each group is spread evenly over its stretch of edge, 4 um clear of the
corners, in bit order from west to east (north and south) and from north to
south (west).

=====  ================================  ====  =====  ===============  =====  ======
edge   group                             pins  layer  x or y           pitch  tracks
=====  ================================  ====  =====  ===============  =====  ======
north  ``mesh_in_*``                     296   M5     4.0 to 132.0     0.43   9.0
north  ``mesh_out_*``                    296   M5     132.0 to 260.1   0.43   9.0
south  ``alloc_*``                       90    M5     14.2 to 57.8     0.48   10.1
south  ``fill_*``                        306   M5     57.8 to 206.2    0.48   10.1
south  ``replay_*``                      111   M5     206.2 to 260.1   0.48   10.1
west   AXI4-Lite, clocks, resets, scan   144   M4     4.0 to 128.8     0.87   18.1
=====  ================================  ====  =====  ===============  =====  ======

The pitch is in um, and the tracks are those of the pin layer (0.048 um on M4
and M5) between two pins. The clocks and resets are at mid-height on the west
edge, between the write and the read channels of the AXI4-Lite port.


Power grid and static drop
--------------------------

Signals use M1 to M7, and the grid uses M1, M2 and M5 to M9. The M9 straps
are the block's supply pins, and only they reach the die's edge.

=====  ==============  ===============  =============================================
layer  width (um)      pitch (um)       use
=====  ==============  ===============  =============================================
M1     0.018           row              rails on the cell rows
M2     0.018           row              rails on the cell rows
M5     0.12            5.4              straps, and 0.12 um straps every 1.344 um
                                        over each macro down to its M4 supply pins
M6     0.288           5.4              straps, and 0.288 um straps every 1.536 um
                                        over each chain SRAM, which replace the
                                        core's there and meet every M7 strap
                                        that crosses it
M7     0.544           5                straps only to step up to M8
M8     2.0             10               mesh
M9     2.0             10               mesh and supply pins, VDD at core x 5 + 10k,
                                        VSS at core x 10 + 10k
=====  ==============  ===============  =============================================

The pitch is that of one rail, and the two rails of a layer alternate.

The block is fed as the chip feeds it, from a bump array, and not over every
M9 strap. Bumps of one rail are 50 um apart in both directions, and the VSS
array is offset from the VDD array by 25 um in x and in y. Each bump lands on
the M9 straps under a 16 um pad. The array is aligned to the core's lower left
corner, with VDD at core x 25 + 50k and VSS at core x 50k, so an M9 strap of
each bump's own rail runs under the bump's centre. Every bump whose centre lies
inside the core is a feed point. The table gives die coordinates.

====  ==============================================  =======================  ======
rail  x (um)                                          y (um)                   points
====  ==============================================  =======================  ======
VDD   26.08, 76.08, 126.08, 176.08, 226.08            26.08, 76.08, 126.08     15
VSS   51.08, 101.08, 151.08, 201.08, 251.08           51.08, 101.08            10
====  ==============================================  =======================  ======

The sign-off configuration names these points as the supply sources, on M9.
The drop is judged at the typical corner (0.7 V) with the workload's activity,
within 2% per rail, which is 14 mV.

==========================================  =================  ==================
item                                        figure             source
==========================================  =================  ==================
four 64x256 macros at 3.5 mW                14.0 mW            specification
twelve smaller macros at 0.8 mW             9.6 mW             specification
standard cells and clock tree               about 20 mW        estimate
total                                       about 44 mW        estimate
supply current at 0.7 V                     about 63 mA        estimate
current per VSS bump (10)                   about 6.3 mA       estimate
resistance allowed from bump to cell        about 2.2 ohm      estimate
drop estimate, first grid                   2.01% VDD,         drop estimate run
                                            2.53% VSS
drop estimate, present grid                 1.89% each rail    drop estimate run
sign-off drop at the workload's power       2.00% VDD,         third sign-off
                                            1.90% VSS
sign-off drop, chain SRAM grid              1.59% VDD,         chain SRAM grid
                                            1.60% VSS          run
==========================================  =================  ==================

The drop estimate run (``make ir-estimate``, recorded in
``runs/power_grid_drop.rst``) feeds the grid at these bumps on the 16-entry
placement. It takes the cell power from the timer at the slow corner (0.63 V)
with an activity of 0.1 on every net and no clock tree, 77 mW in all. The worst
point of the first grid lay
on the south edge midway between VSS bump rows. Doubling the M7 straps and
widening the M8 and M9 straps to 2.0 um brought both rails under 2%, while
denser M5 and M6 straps took M3 and M4 tracks and doubled the routing overflow,
so they were not kept. The line SRAMs draw the most current and stand at
mid-height, between the bump rows.

The sign-off check of the third whole sign-off (``runs/signoff_run3.rst``)
fed the grid at these points with the workload's activity at the typical
corner and read 1.996% on VDD (14.0 mV worst) and 1.90% on VSS (13.3 mV worst).
Its worst points on both rails were 64x28 chain SRAMs. Sign-off loads each
SRAM with the power of its Liberty view for the workload, 3.22 mW for a 64x28
or 32x46 and about 6.0 mW for a 64x256, which is four times the plan's figure
for the smaller ones. A chain SRAM lay under one core M6 strap of each rail, so
its whole current went through that strap and three M7 straps. The chain SRAMs
now have M6 straps of their own every 1.536 um, tied to every M7 strap that
crosses them. On the routed base sign-off then read 1.59% on VDD (11.1 mV at a
chain SRAM of bank 1) and 1.60% on VSS (11.2 mV at the context SRAM of bank 2),
which leaves room for the final revision's cells
(``runs/power_grid_small_srams.rst``). The fourth whole sign-off read the same
on its clean rebuild, 1.589% and 1.603% (``runs/signoff_run4.rst``).

Sizes and margins
-----------------

Every figure here is an estimate until a run gives it. The source column names
the run once it exists.

Cell count
~~~~~~~~~~

The size of the design is its placed cell count, 66,415 standard cells and 16
SRAMs after detailed placement, and 72,590 standard cells once routed. That is
well above the specification's estimate of 48,000, although ``ENTRIES`` is 16,
the lowest legal value. ``scripts/cell_breakdown`` sorts the cells of a DEF by
what put them there, and ``make cell-breakdown`` runs it on the routed DEF of
the current revision. The figures below come from the third whole sign-off's
layout (``runs/signoff_run3.rst``, commit 6ddbd79), at detailed placement
(``6_detail_place.def``) and routed (``final.def``).

==============================  ==========  ========  ======================================
origin                          placed      routed    cause
==============================  ==========  ========  ======================================
registers                       11,092      11,092    5,184 in the 64 entries (81 bits each),
                                                      2,796 in the rest of the banks, 3,112
                                                      in ingress, arbiter, egress, intake
                                                      and registers
clock gates                     67          67        one for each entry and unit
inverters on flop outputs       9,956       9,920     the kit's scan flop has only an
                                                      inverted output, so nearly every
                                                      register needs an inverter behind it
other logic from synthesis      33,957      33,817    match, append, replay and decode logic
ties                            39          39        constant register inputs
taps                            4,248       4,248     every row, beside every SRAM too
port buffers                    985         985       one on each signal port
clock tree                      0           702       clock tree synthesis
hold repair                     0           5,480     mostly SRAM inputs and scan links at FF
timing and slew repair          6,071       6,240     placement and post-route repair
standard cells                  66,415      72,590
==============================  ==========  ========  ======================================

The registers and their output inverters alone make about 21,000 cells, and
taps, port buffers, clock tree, hold and repair cells another 17,700 once
routed. The final revision adds its merge logic to these figures (about 8% of
the cells, estimate).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is the area of every placed cell except fill and decap (taps,
clock tree, repair and hold buffers included) plus the SRAM area, over the core
area, measured on the routed database.

The layout runs (``runs/runs.rst``) give the placed area. Trial 1 placed the
24-entry RTL (67,110 synthesized cells) at 62.9% of the planned 240 x 120 um
core. Trial 2 placed the 16-entry RTL (53,165 synthesized cells) at 55.3%
there, so the core was grown to 260 x 130 um. An earlier committed RTL placed
at 46.0% in that core and routed at 48.47% (route e16d of the runs table), as
the utilization check measured it (``runs/handoff.rst``). The routing stages thus added about 2.5 points of
hold cells, clock tree and repair. The first whole sign-off of the routed base
(``runs/signoff_run1.rst``) read 47.4% in the same core. At RTL freeze the
outline was set to 261.9 x 130.68 um, where the frozen RTL places at 47.6% and
routes at 49.13% (second and third whole sign-off, ``runs/signoff_run3.rst``).

===========================================================  ==============  ====================
item                                                         figure          source
===========================================================  ==============  ====================
SRAMs, 4 x (1,556.1 + 68.1 + 2 x 87.8)                       7,199 um2       kit LEF
core at freeze, 261.900 x 130.680 um                         34,225 um2      floorplan
placed utilization of the frozen RTL                         47.6%           placement at freeze
routed utilization of the frozen RTL                         49.13%          second sign-off
routed cells of the frozen RTL, 49.13% of the core less      about 9,620     second sign-off
the SRAMs                                                    um2
final revision, 8% more cells (about 770 um2)                about 51.4%     estimate
margin of the final to 56%                                   about 4.6       estimate
                                                             points, about
                                                             1,580 um2
===========================================================  ==============  ====================

The hold cells, the clock tree and the repair after it are part of the figure
that the 50% target holds, so they do not surprise the final. The planned core
of 240 x 120 um would have read about 58% routed for the base and 61% for the
final, over both targets.

Timing
~~~~~~

A register to register path in ``clk`` has 1,176 ps less 35 ps of uncertainty,
5% derate (about 59 ps) and about 100 ps of flop overhead, so about 980 ps of
logic and wire. An ASAP7 gate at the slow corner takes about 30 ps.

The worst path of stage M starts at the forward register, which serves all four
banks, and ends in a bank's free record map, because an append takes a record
in the same cycle as the match. Without wires it adds up as follows:

=====================================================  ======  ======
step                                                   levels  ps
=====================================================  ======  ======
forward register, clock to output                              70
tag fan-out to 64 comparators in four banks            3       100
40-bit compare (XNOR and AND tree)                     4       140
OR of the 16 matches of a bank                         2       70
outcome: append, replay, or reservation                3       110
append decision to 128 map bits and 16 tails           3       120
map and pointer next state                             2       70
setup                                                          30
total                                                          710
available (1,176 - 35 - 59)                                    1,082
slack without wires                                            372
=====================================================  ======  ======

Synthesis of the first RTL at 24 entries found this path 198 ps short before
buffer trees. After placement and repair no path failed: the worst slack was
+58 ps at 24 entries (trial 1) and +76 ps at 16 entries (trial 2), and the
worst paths then ran from a bank's replay queue through the replay multiplexer
of the four banks to the arbiter's output register in the south. Route e16d
met setup and hold at every corner after extraction, with +44.7 ps of
setup slack at the slow corner in the timing model's session. The first whole
sign-off (``runs/signoff_run1.rst``) met setup at every corner in both modes,
with +48.5 ps at the slow corner, and missed hold at the fast corner by 0.4 ps
on one input-port path. The hold margin at global routing was raised from 10
to 15 ps after it, and the third whole sign-off, in the frozen outline, met
setup with +128.3 ps at the slow corner and hold with +8.3 ps at the fast
one, and passed. Comparing the
forward's tag in stage D and registering the match vector into M would take
about 300 ps off the stage M path if its margin shrinks after the clock tree.

The SRAM read path of stage R starts at the line SRAM's clock to output, 218 ps
in the typical view and 240 ps with the 10% derate.

==============================================  ======
step                                            ps
==============================================  ======
line SRAM clock to output, derated              240
wire to the south register, about 140 um on     100
M5 to M7 with repeaters
fill multiplexer (banks, beat 1, ack fills)     90
register setup                                  30
total                                           460
available (1,176 - 35 - 59)                     1,082
slack                                           622
==============================================  ======

Port budgets, against the period of each port's clock:

=========================================  ========  ========  ======  ======
ports                                      external  internal  used    margin
=========================================  ========  ========  ======  ======
``mesh_in_*`` to the stage I register      470       706       95      611
``mesh_in_credit``, ``mesh_out_*`` out     470       706       145     561
``mesh_out_credit`` to the credit counter  470       706       125     581
``alloc_*`` in to the A0 register          530       646       125     521
``alloc_ready`` (register and reset gate)  530       646       175     471
``fill_*``, ``replay_*`` out               590       586       145     441
``replay_ready`` to the output registers   590       586       285     301
``axi_*`` on ``cfg_clk`` (2,352 ps)        1,180     1,172     145     1,027
=========================================  ========  ========  ======  ======

"Used" is clock to output or setup (70 and 30 ps), the 35 ps uncertainty and
the wire and gates to the pin. ``replay_ready`` loads the port's output
register and its one-item buffer, about 300 flops, through a buffer tree of
about four levels. Without its tree, synthesis found this path 147 ps short. Paths between ``clk`` and ``cfg_clk`` have one ``clk`` period.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the first threshold voltage, so flops and clock buffers are LVT. SLVT is
allowed on the paths that need it, up to 32% of the cells. The first
synthesis gave 3.8% SLVT at 16 entries (34.3% LVT, 61.8% RVT). Route e16d
read 5.86% SLVT over its 68,272 cells, taps included, as the SLVT check
measures it (``runs/handoff.rst``). The routed base read 1.22% at the first
whole sign-off and 3.57% at the second, in the frozen outline.


Revisions
---------

The final revision is the base RTL and bench with the patches of ``eco/``
applied to a copy in ``build/final/src``. You build it with ``make
VARIANT=final``, which runs every stage of the base on that copy and writes to
``build/final``. The base's RTL, bench and scripts stay as they are, so that
``make`` rebuilds the base's database unchanged. The merge adds a decision
after the allocation compare, in the crowded match region of each bank, and
about 8% more cells.

The final's layout is an ECO on the base's database. Its first step writes
the base's power grid database as a floorplan DEF without the base's logic and
signal nets, and the second reads the final's netlist onto it, so the die,
rows, tracks, pins, SRAM places, taps and straps are the base's own. Pins and
SRAMs are never placed again for the final, and a name of the base that the
final's netlist lacks stops the step. From the scan swap on, the final runs
the base's stage scripts and settings.

Only one limit differs. The floorplan check, the utilization check and the
final's sign-off goal hold the final to 56% utilization, where the base is
held to 50%, because the specification allows the merge's cells in the
frozen outline. The final's sign-off configuration (``signoff/mshr_final.toml``)
includes the same locked limits and has a frozen table that holds ports, pins,
pin order and outline to the base's placed DEF. ``scripts/compare_layouts``
compares every pin (layer, shape, edge and order) and every SRAM (master,
place and orientation) between the two routed DEF files, and ``make signoff``
runs it after both sign-offs.

Testbench of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's bench list runs every base run with ``+revision=final``,
which switches the reference model to the merge rules, and adds the run
``test=merge`` with the merge cases (``tb/mshr_tb_merge.svh``). These bench
and model changes are the patch ``eco/merge_bench.patch``, which applies before
the RTL's, so the base's bench files stay as they are. To stay at
twelve runs, ``test=registers`` and ``test=errors`` share one simulation
(``+test=registers +then=errors``). The base list runs without the switch and
is unchanged, so the base RTL still passes every base case. One base case
changes under the switch: ``retry_queue_full`` offers only GetM misses to its
GetS entry, because GetS misses would merge and the Retries would then fit in
the retry queue and the port. On the base RTL, the final list fails wherever a
secondary miss should merge.

Each case of ``test=merge`` runs in rounds from one table, so the simulator
builds it once. ``+merge_rounds=N`` sets the rounds and the length of the
sweeps (8 by default), and ``+merge_case=NAME`` runs one case alone. Each case
that fails prints its own count of mismatches. The cases are named after the
review findings and the protocol models' checks that they cover (see
``doc/design_review.rst``).

Where a forward, a response, the end of a chain or an allocation of the line
comes within a few cycles of a merge, stage M may see a state other than the
one the model holds at that edge. Inside the windows that the pins cannot
settle, the model accepts either a Retry or the merged record, settles the miss
when one of them is seen, and counts it, so a miss with neither fails at the
end of the run. The windows are derived from the pipeline and listed, with
their counts, in ``runs/final_bench.rst``. Outside them the model expects one
outcome. The sweep cases check the order
themselves: the merged record must come before the forward, and both outcomes
must be seen across the sweep. The run prints the outcome of each round in
sweep order (``R`` for a Retry, ``M`` for a merge). The bench's L2 model follows the lines that
fills install and fails a merged record that finds no line, a merged GetM
without a writable line, and a type 6 record on a line that is not held
closed.

The workload run prints ``FIGURE merged_per_secondary_miss`` when it offered
secondary misses.

Testbench of the merge-on revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``final_eco`` revision's bench is the final's with
``eco/merge_on_bench.patch``. Its model takes CONFIG bit 7 from each write at
the ``clk`` edge that serves it and applies the merge rules only to a miss that
entered A2 with the bit set. The merge run sets the bit first, and the other
final runs leave it at 0 and expect the base's Retries. The run
``+test=merge +then=merge_on`` adds eight cases for the bit: its reset value and
read-back, the bit cleared and set in mid-traffic, a write around the edge that
loads a secondary miss into A2, each reset alone with a miss pair after it, and
a NODE_ID write that clears it. You run every base case on the merge-on RTL
with ``make bench-base-cases``, which gives the base model bit 7 through
``eco/merge_on_base_bench.patch``. CI runs the benches of both patched
revisions and these base cases side by side (``make revision-benches``).
``runs/final_eco_bench.rst`` has the results. The patch also makes the
revision's four-state reset check read CONFIG over AXI4-Lite after both
resets and expect 0x103F0000, because ``MERGE_ON`` has no port of its own.

Spare cells
~~~~~~~~~~~

The final revision holds spare cells, so that a change made after its base
layers are fixed can be built by changing metal and vias only. The change that
they are sized for is of the merge-on bit's kind (see `ECO revision`_): a
control register or two, their enables and reset, a read-back into a register
mux, a gate in front of a decision flag, buffers for a connection across a
bank, and hold cells for the new short paths. A cluster holds one of each
function that such a change needs, with two inverters and two hold cells.

=========================  =====  ===============================================================
cell                       count  use
=========================  =====  ===============================================================
``SDFHx1_ASAP7_75t_L``     1      a new register, of the design's own flop kind
``NAND2x1_ASAP7_75t_L``    1      gates, and an OR with inverted inputs
``NOR2x1_ASAP7_75t_L``     1      gates, a synchronous reset
``INVx2_ASAP7_75t_L``      2      inversion, the select of the mux
``AOI22x1_ASAP7_75t_L``    1      an enable with a reset, an OR of two terms
``OAI22x1_ASAP7_75t_L``    1      the same with the other polarity
``AO22x1_ASAP7_75t_L``     1      a two-input mux with one inverter, because the library has no
                                  mux cell
``BUFx4_ASAP7_75t_L``      1      a long connection, about 25 um on each side
``HB1xp67_ASAP7_75t_R``    1      hold padding, the shorter delay
``HB3xp67_ASAP7_75t_R``    1      hold padding, the longer delay
``TIELOx1_ASAP7_75t_L``    1      the cluster's tie, which holds every input of the cluster low
=========================  =====  ===============================================================

A cluster is 12 cells in two rows, 2.59 um wide, and 1.37 um2. The clusters
are placed by query from the row segments, which stop at the SRAM halos:

=====================  ========  ===============================================================
group                  clusters  places
=====================  ========  ===============================================================
grid                   43        9 x 5 points over the bank columns, 27.3 x 26.1 um apart, each
                                 moved to the nearest free spot of two rows. Two points fell on
                                 the line SRAMs of banks 1 and 2 and were left out, because the
                                 spot they moved to lay beside the point above them.
control strip          8         x 9.1 um, 16.3 um apart, flops on ``cfg_clk``
allocation intake      6         the centres of six groups of the ``u_intake`` cells
=====================  ========  ===============================================================

The grid's pitch keeps every point of the standard-cell area within 25 um of
a cluster in a straight line, also where an SRAM pushes a cluster to its edge.
The spare stage samples every row at 1 um and stops above 25 um. In the
layout of ``runs/final_spares.rst`` the farthest point is 18.9 um from a
cluster. The denser set in the control strip stands beside ``cfg_regs``, where
a new register captures AXI data on ``cfg_clk`` like the other CONFIG fields.
The CONFIG fields themselves are ``clk`` registers, so a new field takes the
flop of a ``clk`` cluster next to the strip. The intake's set stands where a
new gate meets the decision flags of stage A2. The 57 clusters hold 684 cells,
0.90% of the 76,106 routed cells, and 78.1 um2, 0.23% of the core.

Banks 0 and 1, and banks 2 and 3, stand back to back, so their SRAMs and halos
leave a gap of about 70 um without rows between x 43 and x 114, and the same
east of the centre channel. A connection from the control strip to the centre
channel, such as the merge-on bit's to the A2 flags, runs round the SRAMs
through the clusters in the ingress rows to the north, about 150 um, and takes
a spare buffer in each cluster on its way.

The gates and the tie cells are made after global placement and set
dont_touch, so that no repair resizes or removes them. Every input is tied to
the cluster's tie cell, and no output is connected. The flops are not set
dont_touch, because such a flop stops the clock tree builder. They are made
with the gates after scan stitching, because the stitching stops on a scan
flop that no clock reaches, and are left unclocked until the clock trees are
built. Before hold repair each is hung on the ungated leaf net of ``clk``, or
of ``cfg_clk`` in the control strip, whose nearest register lies closest. A
flop more than 10 um from that register gets its own copy of the leaf's
driver, fed from the same net as the driver, because a longer stub slows the
whole leaf (a first layout, with flops up to 62 um away, read 67 ps of clock
slew at TT). A flop that a change
uses therefore keeps its clock net, and the change touches no tree. The spare flops
are on no scan chain, with scan enable and scan input tied low, so a flop that
a change uses is not scanned. The floorplan check counts them apart from the
chains.

ECO revision
~~~~~~~~~~~~

The ECO revision (``final_eco``) adds the merge-on bit to the final revision
as a change after its base layers: the RTL change is ``eco/merge_on_rtl.patch``
and the bench's ``eco/merge_on_bench.patch``, applied after the merge patches
in ``build/final_eco/src``. Its layout is one scripted stage on the final's
routed database, which builds the new logic from spare cells only and routes
the changed nets again. No cell is added, moved or resized. Its equivalence
reference is the patched RTL synthesized afresh, and its sign-off
configuration (``signoff/mshr_final_eco.toml``, name ``mshr-final-eco``)
includes the same locked limits, with a frozen table that holds the base
layers, ports, pins, pin order and outline to the final's routed DEF.

The new state is two flops, the capture of ``axi_wdata[7]`` on ``cfg_clk``
beside the capture of the other CONFIG fields, and ``MERGE_ON`` on ``clk``.
``clk`` and ``cfg_clk`` are related, so the path between them is timed like
the other CONFIG fields. Two new paths are short: the input ``axi_wdata[7]``,
which no flop read before, so that it has neither a port buffer nor hold
repair, and the same-edge path from the capture flop to ``MERGE_ON``, which
between two nearby flops is shorter than the hold that the trees' offset, skew
and uncertainty ask for at FF. Both are padded with spare hold cells and
checked at FF. The port's first load is a spare hold cell, which serves as its
port buffer, as two hold cells serve each other bit of ``axi_wdata``.

Both new flops are spare flops, so they are on no scan chain, with scan enable
and scan input tied low. ``MERGE_ON`` and its capture are not scanned, and the
chains are the final revision's.

The stage ``flow/eco_merge_on.tcl`` finds every net that it taps by query on
the routed database, because routing renames nets and adds buffers. The
enable and reset of ``MERGE_ON`` are the nets that load a ``NODE_ID`` bit, and
those of the capture are the nets that load the capture of ``axi_wdata[6]``.
The hit flag's next state is (advance ? hit : a2_hit), so the stage ANDs it
with (``MERGE_ON`` OR NOT advance), which keeps a held flag when the bit is
cleared. Each role takes the nearest cluster of its group with the kinds that
it needs, and the buffers of the long connection take the grid clusters on
the shortest chain of straight hops of at most 40 um that cross no SRAM. The
stage writes the used spares, the touched nets and their wire lengths to
``reports/eco_merge_on.txt``, and the new paths to ``reports/eco_paths.txt``.
It stops if a new path misses setup at SS or hold at FF.
