==========================
Gangjin-KDT specification
==========================

Gangjin-KDT builds a k-d tree over one tile of lidar points at a time. Points
arrive two per cycle on a 128-bit stream, are quantized to 12 bits per axis and
given a 36-bit Morton code, and are written as 64-bit records into one of two
sets of SRAM banks. Six least-significant-digit radix passes on 6-bit digits
sort the records by code, moving them between the two sets. The tree emitter
then reads the sorted set in order, streams the points out and emits a node or
leaf descriptor for every subtree, with leaves of at most 16 points. Registers
sit behind a 32-bit AHB-Lite slave on the fabric clock.

The block is implemented flat in ASAP7 as one level named ``kdtree_builder``, at
1.0 GHz, with about 50,000 standard cells and eight 256 x 64 SRAMs. It must
sustain one tile of up to 1,024 points every 5,500 core cycles. What is seen at
the ports and registers is specified in the Gangjin-KDT interface specification,
and this document refers to it for every format and port rule.


Units
=====

Every unit is one SystemVerilog module in ``rtl/`` with the module's name. The
package ``kdt_pkg`` holds the shared types and the sizing parameter
``QUEUE_DEPTH``. The cell estimates below were made for ``QUEUE_DEPTH`` = 8
before any synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - module
     - function
     - estimate (cells)
   * - ``kdt_ingest``
     - input skid buffer, quantizer, Morton interleave, record assembly, point
       index, overrun and cut-tile handling
     - 3,000
   * - ``kdt_bucket_counters`` (2)
     - 64 counters of 11 bits, two-lane read, increment and write-back in one
       cycle
     - 8,000 for both
   * - ``kdt_prefix_sum``
     - exclusive prefix sum of one counter set, four buckets a cycle
     - 1,500
   * - ``kdt_scatter``
     - pass sequencer, read and accepted pointers, lane registers, digit
       select, bank steering, hold
     - 4,000
   * - ``kdt_conflict_queue`` (8)
     - one per bank, ``QUEUE_DEPTH`` entries of row address and record
     - 17,000 for all
   * - ``kdt_bank`` (8)
     - port registers, read register and the SRAM wrapper of one bank
     - 5,000 for all
   * - ``kdt_emitter``
     - split and leaf logic, subtree stack, descriptor and point output
       buffers
     - 6,000
   * - ``kdt_tile_ctrl``
     - tile schedule, set selection, pass count, skew masks, statistics, clock
       gate enables
     - 1,000
   * - ``kdt_regs``
     - AHB-Lite slave, register file, interrupt (fabric domain)
     - 2,000
   * - ``kdt_cdc``
     - configuration, command, status and joint-reset crossings
     - 1,000
   * - ``kdt_sram_256x64``, ``kdt_clock_gate``, ``kdt_sync``,
       ``kdt_reset_sync``
     - wrappers of the SRAM macro, the ICG cell, the two-flop synchronizer and
       the reset synchronizer
     -

The total is about 48,500 cells before scan, clock tree and repair buffers. The
trial synthesis found about 61,600 cells at that depth, mostly in the queues, so
``QUEUE_DEPTH`` was set to 5 (see Choice of queue depth). The scatter path
(counters, queues and hold) carries most of the area and the critical timing.


Records and memories
====================

Quantizer and Morton code
-------------------------

Each axis is quantized as ``q = clamp((coordinate - origin) >>> shift, 0,
4095)``. The coordinate and origin are signed 16-bit values, their difference is
formed at 17 bits, and the arithmetic shift is 0 to 15 places. The Morton code
interleaves the three quantized axes from bit 0 upward, so code bit 3i is x bit
i, bit 3i + 1 is y bit i and bit 3i + 2 is z bit i. The point index is the order
of arrival within the tile (0 to 1,023). The record format is given in the
interface specification (section Record format).

Banks and the skew
------------------

Set A holds banks 0 to 3 and set B holds banks 4 to 7. Each bank is one
``fakeram_256x64`` (single port, 256 rows of 64 bits). Record address a (0 to
1,023) lies at row ``r = a[9:2]`` in bank ``a[1:0] ^ f(r)``. The skew ``f`` is
two parities of the row under two 8-bit masks::

    f(r) = { ^(r & m1), ^(r & m0) }

The masks come from a 16-bit Galois LFSR ``s`` with feedback ``16'hB400``
(``s_next = (s >> 1) ^ (s[0] ? 16'hB400 : 0)``). With ``P0 = s[7:0]`` and ``P1 =
s[15:8] & ~s[7:0]``, each mask is ``m_j = (P_j ^ (P_j << 1)) & 8'hFF``. The LFSR
is loaded from ``SKEW_SEED`` whenever the configuration shadows are loaded and
at core reset, and it steps once at the start of each tile's ingest, so the
first tile after a load takes its masks from the stepped seed. A tile keeps its
masks for every access in both sets until its emission ends. A seed of 0 gives
masks of 0, which turns the skew off. The masks change only cycle counts, never
the outputs.

Without the skew, a sorted or otherwise structured tile sends every group of
consecutive reads of a pass into one bank, because bucket starts fall at
multiples of 16. The skew removes that alignment for data that does not follow
the seeded sequence.

Consecutive addresses never share a bank. If ``a[1:0]`` is not 3, then a and a +
1 lie in the same row, so f is the same for both and the banks differ in their
low bits. If ``a[1:0]`` is 3, then a + 1 lies at row r + 1 with low bits 0, and
the two banks are equal exactly when ``f(r) ^ f(r + 1) = 2'b11``. The increment
flips the low k + 1 bits of r, where k is the number of trailing ones of r, so
``f_j(r) ^ f_j(r + 1)`` is the parity of ``m_j`` over bits 0 to k. For ``m_j =
P_j ^ (P_j << 1)`` that parity telescopes to ``P_j[k]``. Because ``P1`` and
``P0`` never have a 1 in the same bit, the two parities are never both odd, and
the banks differ. It follows that the two records of a read pair (addresses 2i
and 2i + 1) and the offsets o and o + 1 given to two records of one bucket
always fall in different banks.

Bank timing
-----------

Each ``kdt_bank`` registers the address, write data and enables beside its SRAM
and registers the read data beside it, so that the SRAM access (218 ps clock to
output in the typical view) has a cycle of its own. No SRAM access shares a
cycle with the bank multiplexer or a long wire. The SRAM Liberty is a typical
view only, so every figure that rests on it is an estimate, and sign-off derates
it by a further 10%. The kit's behavioural model ORs a write into the old word,
so the testbench uses the project's own model with a plain write. Both models
drive unknown read data while ``ce_in`` is low.


Tile schedule
=============

Tile n is ingested into set S(n), and tile n + 1 into the other set. Ingest
writes records 2i and 2i + 1 in cycle i, which never conflict, while counter set
0 histograms digit 0. That set is empty whenever an ingest starts, because it is
cleared once the histogram of pass 4 is complete (it is idle in pass 5) and by a
core reset. Before each pass the counter set that has just counted is turned
into start offsets by an exclusive prefix sum in place. Pass p (0 to 5) reads
set S xor (p mod 2) in address order, two records a cycle, and writes each
record to the other set at the offset of its digit (code bits 6p + 5 to 6p),
taken from counter set (p mod 2). During pass p the other counter set is cleared
and then histograms digit p + 1 from the same stream (not in pass 5). After six
passes the sorted tile is back in S(n).

The emitter then reads S(n) in order while tile n + 1 is ingested into S(n + 1).
Sorting of tile n + 1 starts only when the emitter and ingest are both done,
since it needs both sets, so ``pt_in_ready`` stays low while a tile is sorted.

Cycle budget
------------

The budget below is for a full tile of 1,024 points with the input offered at
full rate and both outputs accepted at full rate. The emitter's subtree engine
takes one cycle for each sorted position, one more for each node and one more
for each node of exactly 17 points, and its pipeline adds 8. The last descriptor
is taken that sum of edges after the edge at which the emitter starts. A tile of
the workload run (section Workload run) has 100 to 111 nodes and emits in 1,137
to 1,149 cycles. The prefix sum of the next digit starts as soon as every pair
of a pass has been accepted into stage 4, and it overlaps the drain of the
queues.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - phase
     - cycles, workload tile
     - cycles, worst emission
   * - emission of tile n, overlapped with ingest of tile n + 1 (512 beats)
     - about 1,140
     - at most 1,785
   * - six prefix sums (64 buckets at four a cycle, plus 3)
     - 6 x 19 = 114
     - 114
   * - six passes without stalls (512 reads, seven-cycle pipeline, queue drain
       and turnaround)
     - 6 x about 530 = about 3,180
     - about 3,180
   * - total without stalls
     - about 4,430
     - about 5,080
   * - reserve for queue stalls within 5,500
     - about 1,070
     - about 420

A tile sent alone is not overlapped, so it takes ingest, sort and emission in
sequence, about 512 + 3,300 + 1,140 = 4,950 cycles from its first input beat to
its last descriptor.

Worst emission
--------------

A tree with L leaves has L - 1 nodes and 2L - 1 descriptors. A node holds more
than 16 points, and since its keys agree above its split bit b, it holds at most
2^(b + 1) keys, so b is at least 4. Split bits fall strictly along every path
from the root, so no path holds more than 42 nodes (split bits 45 to 4). Under
these two rules the number of leaves is largest for a tree of a few branching
nodes near the root above long chains of nodes that each split off a single
point. A recursion over subtree size and the highest split bit still available
gives at most 735 leaves for 1,024 points, so the worst emission is 1,469
descriptors. The directed case ``worst_emission`` reaches that bound. Its tree
forks 19 times near the root and runs down in chains, and each chain continues
through the index bits among points of one code, so 1,469 is the exact maximum.

The engine's cycle count grows with the nodes as well as the positions. Over the
same tree shapes the nodes and the nodes of 17 points add up to at most 753 (734
nodes, 19 of them of 17 points). The worst emission therefore takes at most
1,024 + 753 + 8 = 1,785 cycles and leaves about 420 cycles of the budget for
stalls. The case ``worst_emission`` has 734 nodes, 18 of them of 17 points, and
emits in 1,784 cycles.

Worst stall
-----------

A stall arises when the records of consecutive reads go to one destination bank,
which takes one record a cycle while the reads deliver two. Each bank holds 256
rows, so it receives at most 256 records in a pass. The worst case is a pass
whose reads deliver each bank's records as one run. A cycle count of the hold
loop (hold registered at ``QUEUE_DEPTH`` - 2 entries, replay through stages 0 to
5, as in the next section) gives the time for one bank to take a run of 256
records.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``QUEUE_DEPTH``
     - cycles for a run of 256
     - worst pass, about
   * - 4
     - 480
     - 1,920
   * - 5
     - 387
     - 1,550
   * - 6
     - 346
     - 1,380
   * - 8
     - 292
     - 1,170
   * - 10 to 16
     - 262
     - 1,050

Below 10 entries the queue that raised the hold empties before the replayed
pairs reach it, so each hold also leaves the bank idle for a few cycles. At the
chosen depth of 5 the worst pass takes about 1,550 cycles instead of about 530,
and six such passes would give about 10,600 cycles for a tile. Only data
arranged against the seeded masks of its own tile can do this. With the skew
turned off (``SKEW_SEED`` = 0), a voxel block in Morton order sends 32 read
pairs in a row to one bank and its sort slows by more than a third. The
throughput target applies to the sustained workload of the workload run (section
Workload run), and the testbench prints the cycle counts of sorted, structured
and worst-emission tiles beside the sustained figure.

Of the cycle figures of section Tile schedule, a test holds only the sustained
mean of the workload run, at most 5,500 cycles a tile (the sign-off bench goal
``bench_tile_cycles``, section Targets). The others are estimates from the
design's cycle counts, and no test holds them: the engine's count and its
pipeline, the pass length, the prefix sums, the totals and reserves, the worst
emission's cycles, and the run of 256 records and the worst pass at each depth.
The engine's count, its 8 cycles of pipeline included, is met exactly by every
tile of the workload and structured runs, but no test checks it. The structured
run prints the cycle counts of its tiles and holds them only to its time-out of
60,000 cycles. The worst emission's 1,469 descriptors are held, because the
structured run checks the ``worst_emission`` case against the model's
descriptors.


Scatter pipeline
================

Without conflicts a record reaches its write in the other set at most seven
cycles after its read address is presented.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - the read address pair is registered at the two source banks' port
       registers
   * - 1
     - SRAM access
   * - 2
     - read data is registered at each bank (read register)
   * - 3
     - the set and bank multiplexer selects the two lanes, which are registered
       in ``kdt_scatter`` with their buckets of this pass
   * - 4
     - both offsets are read and written back in one cycle, and the
       destination rows and banks are registered
   * - 5
     - each record enters the queue of its destination bank
   * - 6
     - the queue head drives the destination bank's port registers, so a
       record that reaches an empty queue is written in the next cycle

Counters
--------

The counter read, increment and write-back is one cycle, including two records
of one bucket in the same cycle. Lane 0 then takes offset o, lane 1 takes o + 1
and o + 2 is written back, so a stable order within a bucket is kept and the two
records fall in different banks. The histogram of the next digit counts records
as they are accepted into stage 4, never at the read, so a replayed pair is
counted once. An invalid record (lane 1 of the last pair of an odd tile) is
neither counted, given an offset, queued, written nor emitted.

Conflict queues and hold
------------------------

Records of different buckets collide when their offsets fall in one bank, and
the queue of that bank absorbs the collision. A queue accepts up to two records
a cycle and writes one, so it grows by at most one entry a cycle. A registered
hold is raised when any queue holds ``QUEUE_DEPTH`` - 2 entries or more. It
freezes stages 3 to 5, including the counter write-back, through their clock
gates, and it stops new read addresses.

Up to three read pairs are already past stage 0 when the hold takes effect, and
the SRAM output is not held, so those pairs are read again. The sequencer keeps
two pointers, the next pair to read and the next pair accepted into stage 3. The
pairs between them are discarded on a hold, and reading resumes from the
accepted pointer when the hold falls. This is safe because the source set is
read-only for the whole pass. The order within a queue does not matter, since
every record of a pass has its own destination address. A pass ends when every
valid record has been accepted, every queue is empty and stage 6 is idle.


Tree emitter
============

The emitter compares neighbouring sorted records on a 46-bit key, the code
followed by the point index, so that equal codes still split and every leaf
holds at most 16 points. A subtree of at most 16 points is a leaf when its
parent holds more, or when it is the whole tile. A larger subtree is a node
whose split bit is the highest bit at which its first and last keys differ. Its
left child ends before the first position whose key has that bit set.
Descriptors are emitted in post-order, each leaf as it closes and each node once
both children are out, with the root last. The descriptor formats are given in
the interface specification (section Descriptor formats).

The emitter computes the tree in one pass over the sorted stream. For each
boundary between neighbouring positions it forms the highest differing key bit
and keeps a stack of open boundaries with decreasing bit. A new boundary pops
every entry with a lower bit, and each pop closes a subtree. A final boundary
above every bit closes the rest. A pending left leaf is emitted as soon as its
span reaches more than 16 points, which keeps post-order. Bits run from 45 down
to 0 and strictly decrease on the stack, so the stack is at most 47 entries
deep, counting the final boundary.

The emitter reads the sorted set through stages 0 to 3 of the scatter read path
and has its own registered hold with the same replay rule. It holds the read
path whenever its descriptor or point buffer could not take what is in flight,
so a closed leaf is never withdrawn and no output is lost under back-pressure.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - clock
     - period
     - uncertainty (setup, hold)
     - use
   * - ``core_clk``
     - 1.000 ns
     - 30 ps, 8 ps
     - data path, SRAMs, tile control, core end of the crossings
   * - ``fabric_clk``
     - 2.500 ns
     - 75 ps, 8 ps
     - AHB-Lite slave, register file, fabric end of the crossings

The two clocks are asynchronous. Every path between them passes through one of
the crossings below. Setup is timed at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, and hold at the slow and fast corners.


Resets
======

Each domain has its own active-low reset port. A reset port is asynchronous at
the pin and passes through ``kdt_reset_sync`` in its own domain, with three
flops without reset in the core domain and two in the fabric domain (parameter
``PORT_STAGE``), so both assertion and release are synchronous. The synchronized
reset is taken from the last flop. Every other flop is reset synchronously,
since no ASAP7 scan flop has an asynchronous reset. Both clocks must therefore
run while a reset is asserted. While the synchronized reset of a domain is
asserted, every clock gate of that domain is forced open, so that the reset
reaches flops behind gates that were closed.

The core's synchronizer also gives a port stop, asserted from the second flop's
assertion until the synchronized reset ends. The stop clears the three
stream-port flops (``pt_in_ready``, ``pt_out_valid`` and ``node_out_valid``) and
forces the root, ingest, emitter and bank clock gates open, and the synchronized
reset clears the other flops one edge later. Let the pin fall just after edge
C0. The first flop samples it at C1, the stop is asserted after C2, the port
flops are 0 after C3, the synchronized reset is asserted after C3 and the other
flops are cleared at C4, each one edge later if the pin is sampled late. The
ports can therefore transfer at C1, C2 and C3, and at C4 as well if the pin is
sampled late, but never in a cycle in which the synchronized reset is asserted.
The logic behind them handles a beat taken at those edges whole.

The tile-done and overrun event registers (``tile_done_event`` and
``overrun_event`` in ``kdt_tile_ctrl``, ``overrun`` in ``kdt_ingest``) have no
reset. They follow their sources in every cycle, and the reset clears the
sources. A last output beat or a beat that cuts a tile at 1,024 points, taken at
any edge at which the ports can transfer, therefore reaches the core's done and
overrun flags, which a core reset alone does not clear, and it is shown after
the reset.

A core reset alone drops every tile not yet completed, including one that waits
for its sort, empties both output streams and clears the statistics, and leaves
the register file and the configuration shadows intact. A fabric reset alone
returns the registers to their defaults and leaves the core running on its
shadows. The crossing state is cleared only by a joint reset of both domains, so
a reset of one domain alone creates or loses no crossing event. The outcome of
each reset at the ports and registers is given in the interface specification
(section Resets).

Joint reset
-----------

A controller in the core domain sets a clear request when the core reset and the
fabric reset, synchronized into the core domain, are both asserted. Neither
reset alone clears that request flop. The fabric end clears its crossing state
while it sees the request and returns an acknowledge. The core end clears its
crossing state while the request or the synchronized acknowledge is set. The
request falls once the acknowledge has been seen and the joint condition has
ended, and it is held for 13 core cycles after that condition ends. The hold
lets a fabric end that is still acknowledging an earlier request see the new
one. The fabric drops its acknowledge when it sees the request low. Either both
ends of every crossing are cleared or neither is. After a fabric reset the
fabric end loads no status snapshot for five cycles, so that a joint clear that
follows cannot change a snapshot under the load.

Minimum lengths
---------------

A two-flop synchronizer passes a change within three cycles of its receiving
clock, counting one cycle of alignment, and the core's three-flop reset
synchronizer within four. The minimum lengths below cover that delay, one cycle
for the clock gates to open (the ICG latch passes the forced enable in the low
phase), the edge that clears the flops, and the crossings that each reset must
reach.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - reset
     - minimum
     - derivation
   * - ``core_rst_n`` low
     - 16 ``core_clk`` cycles
     - 4 cycles to assert, 1 for the gates, 1 clearing edge, and two
       ``fabric_clk`` periods (5 ns) so that the fabric domain samples the core
       reset at least twice, about 11 cycles in all
   * - ``fabric_rst_n`` low
     - 8 ``fabric_clk`` cycles
     - 3 cycles to assert and 1 clearing edge (the fabric domain has no clock
       gate), 4 cycles in all
   * - both low together (joint)
     - 16 ns
     - the fabric reset reaches the core controller 3.5 to 10.5 ns after its
       pin and the core reset 2 to 4 ns after its pin, so the overlap seen in
       the core is at least the pin overlap less 8.5 ns, and one core cycle of
       it is enough, about 9.5 ns in all
   * - crossings ready after the later release
     - within 40 ns
     - end of the joint condition seen in the core (10.5 ns after a fabric
       release, 4 ns after a core release), the request held 13 more core
       cycles (13 ns) and falling (1 ns), seen by the fabric (7.5 ns),
       acknowledge low (2.5 ns), seen by the core (3 ns) and the last clearing
       cycle (1 ns), about 39 ns in all

An overlap shorter than 16 ns is taken either as a joint reset or as two resets
alone, never as half of each, because the decision is made at the one request
flop. By the same delays, pins that do not overlap can still be seen as joint
when a core reset falls less than 8.5 ns after the fabric reset has risen, or
a fabric reset less than 0.5 ns after the core reset has risen.


Modes and scan
==============

Mode ``func`` runs ``core_clk`` at 1.0 ns and ``fabric_clk`` at 2.5 ns. Mode
``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns (100 MHz). Full
scan replaces every flop with ``SDFHx1`` (LVT) right after the floorplan. Its
output is QN only, so the chains invert. The chains are stitched by location
after global placement. There are eight chains, each within one clock domain and
none ending on the first stage of a synchronizer. Chains 0 to 6 are on
``core_clk``, one for each of seven strips of equal flop count from west to
east, and each runs north through the west half of its strip and back south, so
that both ends lie near the south edge. Chain 7 is on ``fabric_clk``. At
``QUEUE_DEPTH`` 5 the core chains hold about 1,200 flops each and the fabric
chain 272, so one load takes about 12 us at 100 MHz. The test enable of every
clock gate is tied to ``scan_en``, so the gates are open in shift.

Sign-off of mode ``shift`` leaves ``scan_en`` free rather than holding it at 1,
so that its own net to the SE pins of about 8,700 flops and 17 clock gates is
timed, with the capture paths from D, against the 10 ns cycle and the same 2.5
ns input budget as the other scan ports. Its input delay is given on both
clocks, and the paths into the other clock's registers are bounded to one shift
cycle in place of the 1 ns crossing bound. Mode ``func`` holds it at 0. The flow
constraints cut its setup, since at 1 ns it is no path, and give it shift mode's
minimum input delay (0 at the mean clock arrival of each clock), so that the
flow's hold repair sees its paths. On run p2's database the net from
``scan_en`` took about 2.6 ns at SS and met setup with 4.8 ns to spare and hold with
11 ps. On run p9's, where the flow constraints still cut it for hold as well, one
SE pin 25 um from the port's input buffer missed hold by 15.8 to 20.0 ps. The flow
constraints first drop every exception from ``scan_en``, since a stage reads them
on top of the SDC that the stage before saved and ``read_sdc`` removes no
exception: run p10's stages had kept the older cut of the whole port until its
second repair round.


Clock gating and idle
=====================

A root gate at the ``core_clk`` entry stops every unit clock when the block is
idle. Unit and stage gates sit below it: ingest, the emitter, the banks of each
set, each counter set, the lane registers of stage 3, the stage 4 registers
(which the hold freezes) and each queue, 17 gates in all. Only tile control, the
crossings, the gate enables and one flop that samples ``pt_in_valid`` run on the
ungated clock. Every gate is an ``ICGx1`` (LVT) cell behind ``kdt_clock_gate``.

The root gate closes after seven cycles in which no tile is anywhere in the
block, no wake-up request is sampled and ``pt_out_valid`` and ``node_out_valid``
are both low. ``pt_in_ready`` is cleared on the last edge before the ingest
clock stops and is raised only after that clock runs again, so no beat is taken
on an edge that the input register does not see. A sampled ``pt_in_valid`` is
the wake-up request. Idle standard-cell power, with both clocks running and no
tile, must stay at or below 15% of full-load power, which needs the root gate
near the clock entry, where it works against the insertion-delay cap.


Crossings
=========

Every crossing follows one of three schemes, each with its own check in
sign-off: a two-flop synchronizer for single bits and toggles, held data
qualified by a synchronized request or acknowledge, and the reset scheme for the
two reset ports.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - crossing
     - scheme
     - behaviour
   * - configuration, fabric to core
     - qualified
     - a 69-bit fabric copy of the configuration set is loaded only when no
       request is outstanding and is held until the core acknowledges. The core
       takes it into a staging register on the synchronized request and moves
       it into its shadows only while ingest is not taking in a tile. The fabric
       end also keeps the last written set, which every configuration write
       loads from the register file. A write while a request is outstanding
       marks the copy stale, and after the acknowledge the copy is sent again
       with the last written set, not with the register file as a fabric reset
       may have left it.
   * - command, fabric to core
     - synchroniser
     - a toggle per ``COMMAND`` write that clears the statistics
   * - status, core to fabric
     - qualified
     - the fabric toggles a request whenever none is outstanding. The core holds
       a snapshot of busy, tile count, point count, last-tile cycles and the
       done and overrun flags, and acknowledges. The fabric loads the snapshot
       into its status registers on the synchronized acknowledge.
   * - core reset seen in the fabric
     - synchroniser
     - drives ``STATUS.CORE_IN_RESET``
   * - joint reset request and acknowledge
     - synchroniser
     - the fabric reset into the core controller, the request into the fabric
       and the acknowledge back
   * - ``core_rst_n``, ``fabric_rst_n``
     - reset
     - each through ``kdt_reset_sync`` in its own domain

A two-flop synchronizer passes a toggle within three edges of its receiving
clock. The latencies of the crossings follow from that.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - path
     - worst case
     - derivation
   * - configuration write to the core shadows, no request outstanding
     - 7.5 ns
     - fabric edge that loads the copy (2.5 ns), three core edges for the
       request, one to stage and one to load the shadows
   * - the same with a request outstanding
     - 22 ns
     - the outstanding request returns, then the copy is sent again
   * - ``COMMAND`` write to the clear in the core
     - 6.5 ns
     - fabric edge that toggles, three core edges, one to pulse
   * - status refresh period
     - 15 ns
     - request through three core edges, one to capture, acknowledge through
       three fabric edges, one to mark and one to load, six fabric cycles
   * - tile completion or overrun to ``IRQ_STATUS`` and ``irq``
     - about 32 ns
     - two core cycles to the done event (three from the cutting beat to the
       overrun event), the snapshot in flight and a new request (16.5 ns), one
       transit from capture to load (12.5 ns)

A tile completion or an overrun is therefore shown within 16 ``fabric_clk``
cycles (40 ns).

The done and overrun flags of the core are set by their events and cleared when
a snapshot carries them. ``IRQ_STATUS`` bits are set only when a snapshot that
carries them is loaded, so an interrupt never arrives ahead of the status that
explains it.

Every path between the two domains is bounded to one core period (1 ns) of
delay, and its hold is not timed. The reset pins are bounded the same way to the
first stage of their synchronizers.

Crossing state is the toggles and handshake flops at both ends, the fabric copy,
the last written set and the stale flag, the core staging register and its
pending flag, the core configuration shadows, the core snapshot with its done
and overrun flags, and the ingest flag that marks a cut input tile. Neither reset
alone clears this state, and a joint reset clears all of it except the last
written set, which has no reset. Every write that marks the copy stale also
loads the last written set, so a re-send never carries a set from before the
last joint reset. A fabric reset alone therefore neither loses nor changes a
configuration update in flight.


Floorplan
=========

Outline
-------

The die is a rectangle near 3:2, wider than tall, at 54% starting utilization of
standard cells and macros. The floorplan script takes the cell and macro area of
the synthesized netlist, counting each flop at the size of its scan twin because
the scan swap follows at once. The core was sized from the frozen netlist at 54%
and 3:2, with its sides rounded up to 1.08 um, a whole number of sites (0.054
um) and rows (0.27 um), and the die adds a margin of 1.08 um on every side for
the end caps and outer rails. ``QUEUE_DEPTH`` is chosen from a trial synthesis
and placement on a provisional outline, the design is synthesized again, and
the outline is then sized from that netlist and fixed at RTL freeze. The script
holds that outline and prints the utilization of the netlist it is given. The
estimate before any synthesis is a core of about 192 x 128 um (see Main sizes
and margins).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 6852e11 with ``QUEUE_DEPTH`` 5. At the floorplan of
flow run p2 the frozen netlist holds 7,160.2 um2 of standard cells (flops at
``SDFHx1`` size) and 5,617.9 um2 of macros, which give the frozen outline below.
After freeze an RTL change needs a reason from a report, a review or a failing
test, and it keeps the outline. The one change since, commit 6835f91, mends the
two reset faults that the reset tests of the runs ``core_reset`` and
``fabric_reset`` show (section Resets). Its netlist is 52 cells larger, and its
own area would have rounded the core height up by one step.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - width x height
     - area
   * - die
     - 191.16 x 127.44 um
     - 24,361.4 um2
   * - core
     - 189.00 x 125.28 um
     - 23,677.9 um2
   * - utilization at the floorplan
     - 
     - 54.0% of the core

Macros
------

The memories form two blocks of four, one per set. Each set is two columns of
two SRAMs whose pin edges face a shared vertical channel 21.6 um wide. The
SRAM's signal pins all lie on M4 along its west 42 um edge, so the west column
is mirrored about the vertical axis (MY) and the east column is placed
unmirrored (R0). Set A holds banks 0 to 3 and set B holds banks 4 to 7, and
within a set the west column holds the first two banks. The two SRAMs of a
column are 2.16 um apart, so a set is 55.04 um wide and 86.16 um tall. Both sets
are centred vertically, which leaves about 21 um above and below them in a 128
um core. Macro x positions are kept on the site grid and y positions on the M4
track pitch, so that every SRAM pin lands on a track, and the macros are fixed.

Regions
-------

The channel of each set holds its four banks' port and read registers and its
four queues. The width that the two sets leave is shared out as 22% to the
ingest strip between the west edge and set A, 48% to the region between the
sets, which holds the scatter stages, both counter sets and the prefix sum, and
30% to the emitter strip between set B and the east edge. Data thus flows from
west to east. Tile control, the crossings and the AHB slave lie in the strip
along the south edge.

Pins
----

Pins are placed on their edge by a script that finds them by name, and each bus
keeps its bit order along the edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 10 28

   * - edge
     - ports
     - pins
     - layer
     - span
   * - west
     - ``pt_in_*``
     - 133
     - M4
     - middle 80% of the edge
   * - east
     - ``pt_out_*``, ``node_out_*``
     - 200
     - M4
     - middle 90% of the edge
   * - south
     - ``ahb_*``, ``irq``, clocks, resets, ``scan_*``
     - 108
     - M5
     - whole edge

``core_clk`` is placed at the middle of the south edge, under the root clock
gate. The densest edge (east) puts 200 pins in about 115 um, a pitch of about
0.58 um, twelve times the 0.048 um M4 track pitch.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only, with the block's
supply pins on M9.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - layer
     - use
     - width
     - pitch
     - note
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
     - follow the cell rows
   * - M5
     - straps
     - 0.12 um
     - 2.7 um
     - signals cross
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
     - signals cross
   * - M7
     - straps
     - 0.544 um
     - 5.4 um
     - signals cross
   * - M8, M9
     - power only
     - 1.6 um
     - 10.8 um
     - M9 carries the supply pins
   * - M5 over SRAMs
     - SRAM supply
     - 0.12 um
     - 2.16 um
     - joins the M4 supply pins, 1 um halo

The vias between M6 and M7 and between M8 and M9 are spread wider than the
default arrays, whose cut spacing breaks the via rules of those layers. Static
IR drop is at most 2% per rail, with each SRAM taken at 3 mW. Sign-off adds that
figure to the SRAM Liberty's own small power, which reads slightly pessimistic.

The grid is sized from the current and the drop budget. At the typical corner
sign-off puts the block at 60 mW on the workload (run p2), about 86 mA at 0.7 V,
and the budget of 2% is 14 mV on each rail. Each rail has a bump every 50 um, so
a bump feeds about 2,500 um2 and 9 mA on average. Each SRAM draws 3 mW, 4.3 mA
over its 16.72 x 42.0 um, which is twice the average density and sets the worst
drop on the rail whose bumps lie farther from it (VSS in run p2). The drop
across one layer of straps grows with that layer's sheet resistance for one
rail, the layer's resistance per square times its pitch over its width.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - layer
     - width
     - pitch
     - ohms per square
     - ohms per square, one rail
   * - M5
     - 0.12 um
     - 2.7 um
     - 0.46
     - 10.4
   * - M6
     - 0.288 um
     - 5.4 um
     - 0.38
     - 7.1
   * - M7
     - 0.544 um
     - 5.4 um
     - 0.40
     - 4.0
   * - M8, M9
     - 1.6 um
     - 10.8 um
     - 0.4
     - 2.7

The resistance per square is the platform's resistance per micron at the
minimum width (M5 24 nm, M6 and M7 32 nm), and for M8 and M9 the sign-off's
0.4 ohms a square. Every strap is a legal width of its layer. M7 may be at most
0.64 um wide (rule M7.W.2), so it carries its metal in straps of 0.544 um at a
5.4 um pitch, which gives the same resistance for one rail as the 1.088 um
straps at 10.8 um that run p2 used and broke that rule with 32 markers. M5 to
M7 were first laid at the platform's density, and the first routed run dropped
5.7% at 87 mW (the flow's own analysis at the slow corner, fed over the M9
pins), nearly all of it in M5 to M7, so those layers have twice its density.
Global routing used under 30% of them, so the denser straps cost no
routability. M8 and M9 carry power only, at half the platform's pitch. On
the placement of that first run, with bumps as below, the flow's analysis gave
12.1 mV of worst drop on VDD with the platform's grid and 4.0 mV with this one,
at the same estimated power. Sign-off of run p2 read 1.00% on VDD and 1.82% on
VSS.

The block is fed where the accelerator's bumps land on its M9 straps. The plan
assumes one bump array per rail at a 50 um pitch in x and y, with the VSS array
offset from the VDD array by half a pitch in both axes, and 16 um pads. On this
die the VDD bumps sit at x = 25, 75, 125 and 175 um and y = 25 and 75 um, and
the VSS bumps at x = 50, 100 and 150 um and y = 50 and 100 um. Each bump feeds
every strap of its net under its pad, at the pad's centre line and 6 um either
side. ``scripts/feed_points.tcl`` writes these points from the floorplan
database into ``signoff/kdtree_builder.power.toml``, the sign-off power sources.
The integration notes ask the top level to confirm the bump positions.

Clock tree
----------

``core_clk`` enters at the middle of the south edge and drives the root gate
and the ungated registers. The tree is built by the flow's tree builder in
clusters of at most 40 registers within 60 um, from SLVT ``BUFx8``, ``BUFx12``
and ``BUFx16f``, with clock wires estimated on M5. Every clock gate is made an
SLVT ``ICGx4`` before the tree is built. The builder places each gate at the
centroid of its registers (the root gate, which the floorplan puts next to the
pin, ends near the middle of the die), builds an H-tree below each gate and
pads the faster branches with delay buffers to the latency of the slowest one.
Insertion delay, from the ``core_clk`` pin to every register and SRAM clock
pin, is at most 350 ps at the slow corner, and the clock slew at every clock
pin is at most 60 ps at the typical corner. Port budgets count from the mean
clock arrival at the registers, so the port registers must stay within 50 ps of
that mean.

After the tree is built the flow corrects four things that the builder leaves:

* The builder buffers the pin's net to the root gate as an H-tree although the
  gate is its only gated sink, and pads the ungated registers to match. Those
  buffers go, and as much padding as they delayed.
* The SRAM clock pins are taken off the tree before it is built, so that the
  builder does not give the macros a tree of their own. Each then gets an SLVT
  ``BUFx8`` of its own beside the pin, fed from the net two levels above the
  leaf net that clocks most of its port registers. The pin arrives about one
  buffer (some 30 ps) before those registers, which gives the SRAM input hold
  margin at the fast corner (see Main sizes and margins), and it sees the slew
  of a short net.
* A net of the tree whose sinks span more than 40 um is split in two across its
  longer side, and the second half gets a buffer of the driver's size at its
  centre, fed from the driver's own input. The split keeps the tree's levels
  and halves the wire of each net. It repeats until no net is that wide.
* A register more than 40 um from the buffer that drives it gets an SLVT
  ``BUFx4`` of its own beside it, fed one level up, so that it keeps the leaf
  level. On run p2 ``emitter.done`` hung on a branch net 100 um from its
  buffer and saw 237 ps of clock slew at TT.

Clock nets are routed on M4 to M7 at the minimum width and twice the minimum
spacing. Twice the minimum width is not legal (run record "Clock tree of run p4"),
and the next legal widths (0.12 um on M4 and M5, 0.16 um on M6 and M7) overflowed
the global route on the placement of runs p6 and p7, where the router then took
the rule off one clock net at a time and did not finish (run record "Clock trees of
runs p6, p7 and p6b"). The platform sets the clock layers
only in the floorplan session, so the clock nets of run p2 were routed mostly on
M2 and M3. The fabric clock tree
is small and serves the south strip.

The global route keeps 20% of every layer's capacity in reserve, not the
platform's 25%. On the netlist of commit 6835f91 and the frozen outline, the last
incremental global route after the hold repair of run p18 left five gcells one
track over at the east edge of SRAM set A and near set B's north end (GRT-0116),
and the router named 18% as the reserve that would clear them. At 20% the same
clock-tree database routed globally without overflow, with 574.5 mm of global
wire against 607.2 mm at 25%.

Latency of run p2
~~~~~~~~~~~~~~~~~

The latency of run p2 at SS, read on the sign-off parasitics by
``scripts/clock_breakdown.tcl``, is given below for each clock gate group
(late arrivals with OCV, in ps). The root part runs from the pin to the unit
gate's clock input and the gate part from there to the register, each split
into cell and wire delay. The root part starts with 37 ps at the root gate's
input, the port's transition and the wire to the middle of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 11 11 12

   * - group
     - registers
     - mean
     - max
     - levels
     - root, cells
     - gate, cells
     - gate, wire
   * - emitter
     - 1,569
     - 368
     - 402
     - 5
     - 96
     - 170
     - 43
   * - scatter queue 0
     - 362
     - 367
     - 405
     - 4
     - 162
     - 101
     - 26
   * - banks of set A
     - 540
     - 356
     - 397
     - 4
     - 142
     - 110
     - 20
   * - ingest
     - 437
     - 339
     - 348
     - 4
     - 142
     - 99
     - 13
   * - scatter lanes
     - 383
     - 311
     - 330
     - 4
     - 136
     - 107
     - 18
   * - ungated
     - 612
     - 325
     - 342
     - 14
     - 0
     - 267
     - 25

The emitter's subtree was the slowest. Its ``ICGx1`` gate drove the first
wire of 1,569 registers at 110 ps of slew and took 55 ps, and its subtree had
one level more than the others. The builder padded every other branch to it, in
front of their gates (two delay buffers ahead of the queue and bank gates) and
in the ungated branch (twelve delay buffers in a chain), so the whole tree was
as slow as the emitter. The H-tree above the gates had three levels (about 66
ps of cells) for 17 gates. Run p2's own insertion script read 260 to 375 ps
(midway between the early and late arrival).

The tree of run p4 addresses the emitter first. With ``ICGx4`` gates its gate
takes about 30 ps, and clusters of 40 within 60 um take its subtree to four
levels, so the padding shrinks with it. The split of wide nets and the wide
clock wires on M4 to M7 then bring the clock slew down. Each step was judged on
the placement of run p3, which run p4 shares, on global-route parasitics at SS
(late arrival, ps) and TT (clock slew, ps). The first row is run p3's database
after global routing and its repair, the others are tree-stage databases routed
globally for the measurement.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - tree
     - largest arrival at SS
     - worst clock slew at TT
     - clock pins over 50 ps at TT
   * - ``ICGx4``, clusters of 40, routed on M4 to M7
     - 456
     - 205
     - 366
   * - the same, clock wires at twice the width and spacing
     - 352
     - 126
     - 261
   * - the same, with wide nets split (tree of run p4)
     - 327
     - 87
     - 132

Clusters of 30 within 40 um and of 24 within 32 um with wide clock wires gave
427 and 401 ps at SS, because a few long nets of those trees took detours in
global routing (280 and 345 ps of slew at TT on one net each). The wide wires
of these rows are twice the minimum width, which the deck does not allow. With
the legal widths that the flow now uses, run p4's tree gave 338 ps at SS on
global routes, and with twice the spacing alone 358 ps and 134 ps of clock slew
at TT. No detailed route has been run with the legal widths. On the placement of
run p6, the tree with twice the spacing alone gave 369.7 ps at SS on global routes
(run p6b), and moving each tree buffer to the centre of its sinks cut the clock pins
over 50 ps from 185 to 135 but took that figure to 452.7 ps (run p7), so the flow
leaves the buffers where the builder puts them.

Routed repair
=============

The flow repairs slew, capacitance, setup and hold at the tree stage and at global
routing on estimated wires, with margins (40 ps of setup, 10 ps of hold, 20% of slew
and capacitance). On run p9 the routed and extracted database still missed in four
places that the estimates cannot show: 8 long nets of the centre strip over the slew
limit at SS, one of them over its capacitance limit; 9 clock pins over 60 ps of slew
at TT, on leaf nets that the router took round the SRAM sets; setup at SS by 20.3 ps
on paths whose launch clock arrives 42 ps after the capture clock; and the hold of
one SE pin in shift, which the flow constraints then did not time (Modes and scan).

``make route-repair`` repairs the routed database, and ``make signoff`` runs it
between the route and final stages. Its first round starts from the route stage's
database, so it can be run again. A round that leaves a slack below 0 or a slew or
capacitance miss on its own last reading (``flow/scripts/eco_state.py``) is
followed by another round from that round's result, up to three rounds in all;
``make route-repair-round ROUND=N`` runs one round from the current database. Each
round keeps its log and reports under ``repair_round_N`` in the run's folder.

1. Clock pins. The routed wires are extracted with the platform's rules and the via
   resistances that sign-off sets, and timed at TT in mode ``func``. Each clock pin
   of a register, clock gate or SRAM over 50 ps (the target, against the 60 ps
   limit) is listed. Listed pins on one net within 12 um of each other share a new
   SLVT leaf buffer at their centre (``BUFx4``, or ``BUFx8`` above six pins), fed from
   the net that feeds their leaf buffer, so that they keep their tree level, or from a
   clock gate's own output net, so that none leaves its gate. A pin alone in its
   group takes the nearest other load of its net along.
2. Data pins. Every data input over 300 ps (the target, against the 320 ps limit)
   on the extracted wires, at the worse of SS and FF, is listed. Listed pins on one
   net within 12 um of each other get an LVT buffer (``BUFx4f``, or ``BUFx8`` above
   six pins), fed from the net itself. The buffer stands at the group's centre, or
   halfway to the driver where the centre lies more than 12 um from it, since at a
   distant group the buffer's input takes the group's own slew (run p12: a lone pin
   85 um from its ``BUFx2`` driver read 343 ps at its leaf buffer, the only miss that
   called a second round). The repair sizes a net on its
   estimate, so without this it leaves alone a net whose routed wire is much worse
   than the estimate (on run p10, a ``BUFx16f`` net of 15 loads and 60 um between
   its pins was routed over 194 um with 164 vias, two thirds of it on M2 and M3).
3. Repair. The flow's repair of slew, capacitance, setup and hold runs on the
   extracted wires at SS and FF with 15 ps of setup margin and 8 ps of hold margin.
   Nets that an edit or the repair creates or changes are estimated from placement
   with the layer RC; every other net keeps its extracted parasitics. Cells that
   keep their master stay locked; only new and resized cells are legalized.
4. Routing. A net is touched when it gains, loses or moves a pin or when one of its
   pin shapes changes; it loses its wires and gets new guides. So does a net whose
   M1 or M2 wire lies on a signal pin of a new or moved cell. A cell counts as moved
   by its signal pins alone, because the rails of a swapped ``INVx2`` are one site
   longer than those of ``INVx1`` while its signal pins lie where they were. Every other net keeps its wires
   and the router takes them as they are. The stage writes the nets that it routed
   and, separately, any other net whose wires the router changed. Ahead of the
   route the stage works out every pin's access points (``pin_access``) and routes
   again each kept net that ends on a pin whose one preferred access point is on the
   second routing level and lies across a line of the global-route grid from that
   end, and each kept net with a pin whose preferred access point changed. In its
   later passes the router takes up a kept net in each tile where the net's wire ends
   on a pin, and finds only that pin's access points in the same tile; tiles begin on
   grid lines. In runs p13 to p15 the kit update's first route stopped so in its
   third pass on the scan input of ``tile_ctrl.lfsr[12]``, whose kept wire ends on the
   pin's M2 shape at x = 45.030 um, a grid line, 93 nm from the pin's preferred access
   point (run p16's repaired database). On a copy of that database the check routed
   383 such nets and 3 with a changed access point again (1 min 51 s on 13 threads),
   and the kit update's route then ran through without a stop, to 0 markers in 7
   passes and 1 h 51 min 54 s on 13 threads on that slower machine (trial x1 of the
   run record "Run p16: make signoff from a clean checkout on a slower machine, and
   a trial of the ECO's access check"). A pin of the first routing level has access
   points along its whole M1 bar and is not checked, since the database exposes only
   the preferred one: of 203,424 signal pins, 129,148 are joined elsewhere than at
   it. A route that stops
   at a pin without access point (DRT-1231) is started again, up to three times, with
   that pin's net and every net with an M1 or M2 wire within 300 nm of it routed
   again. The router names the pin only in its log, which the stage reads. In run
   p14's kit update the first route stopped so in its third pass, on the scan input
   of a flop that had not moved, whose net the router had not been handed; the retry
   routed the ECO again from its first pass (57 min lost), in the same session. That
   second route carried the first one's 4,185 markers, which none of its passes
   cleared and which its report lists, while sign-off's own check of the final layout
   found no violation. The stage reads no marker count of its own. The retry stays as
   a fallback for a stop that the check above does not foresee.

With ``ECO_HOLD_NETS=1`` (off by default), every net that keeps its wires and has no
non-default rule is handed to the router as special wiring: its wire is detached, its
shapes written as special wires, its guides and instance pins taken off, and all of
it put back after the route. The router then takes those shapes as fixed and cannot
change those nets; the option was meant to leave it little to load in each tile of
its first passes, which cover the whole die however few nets it routes. On a copy of run p10's repaired
database, with 798 nets to route, its first pass reached 70% of the tiles after
13 min 24 s on 2 threads, against 20 min 50 s on 12 threads for the first round of
run p10 with 847 nets (about a ninth of the processor time); it held 21 GB. The
pass was stopped there. On the whole design the option did not serve: run p12 (run
record "Run p12: held nets in the routed repair of the whole design") routed its
first round's 1,027 nets with 54,764 nets held, and the router's first two passes took
44 min 21 s at 14 threads, against 46 min for the same round without held nets on run
p11; its markers went 10,336 / 3,946 / 3,010 / 502 / 132 / 85 / 74 / 74, where run
p11's went to 0 in seven passes, since the router cannot move a held wire to clear a
marker against it. The run was stopped in the ninth pass, and the option stays off.
On the platform's ``gcd`` design, a kit update with 161 nets to route went to 0
markers in six passes with its 273 other nets held (four passes without), the
router's own check of the result found the same four markers as on the database
before the update, all on the clock root net, which has a non-default rule, and the
written netlist was the same as without held nets. A net with a non-default rule is
not held, since special wiring keeps only the default spacing to new wires. The
instance pins come off because the router's write-back of pin access stopped with
signal 11 on the pins of a special net.

Each extraction of the stage runs on a copy of the database in a session of its
own, since ``extract_parasitics`` takes the router's patches off every wire that it
reads: on the platform's ``gcd`` design, routed here, an extraction in the session
left 0 of its 507 patches, while the stage's own extraction left all of them. The
fillers are taken out before the first estimate, and both leaf edits insert their
buffers with ``insert_buffer``: once the estimate exists, an edit of the database
alone marks nets for a new estimate, and the repair then refuses to start
(EST-0104). The timer runs on one thread and only the detailed route on all of
them. The database is loaded with no constraints, and the flow constraints are read
once, after the first extraction. With them read a second time over the routed
stage's copy, whose port delays name other reference registers, the stage's first
timing report stopped with signal 11 in
``sta::ArrivalVisitor::enqueueRefPinInputDelays``: once on run p10's kit update, with
the timer then on several threads, which ran through when tried again, and on one
thread in run p14's first repair round (run record "Run p14: make signoff from a
clean checkout, stopped in the routed repair and resumed"). The fault is
intermittent and its cause is inferred, not read from the timer's source. The
constraints wait for the first extraction because the port delays take the register
nearest the mean clock arrival as their reference when the file is read. Read on
unextracted wires, they took another
register (on run p12's route-stage database ``scatter.set0.counts[21][7]``, against
``scatter.queues[2].queue.entries[4][54]`` on the extracted wires), and run p12's
second round read setup 24 ps worse at its start than its first round had read the
same database at its end. The kit update's ECO (Kit update) is the same stage with
the swaps as its first edit.

On run p10, which repeats run p9's database, the first round (before the data pin
edit and the estimate existed) read the routed database as sign-off had read p9's
(setup -20.27 ps, TNS -302.50 ps, 55 slew and 1 capacitance pins), gave 26 clock
pins five leaf buffers, inserted 100 repair and 65 hold buffers, resized 26 cells
and routed 847 nets again; its router also changed 1,069 other nets. Sign-off of
that result met setup at SS (+37.4 ps), the clock-pin slew (worst 49.8 ps at TT)
and the capacitance limit, and left 21 slew pins over the limit (worst 408 ps at SS)
on nets that the repair had created with no estimate of their wires (EST-0027:
``BUFx2`` buffers driving 100 um) or that the router had changed, and on one net
that no estimate could show (the ``BUFx16f`` net above). The second round found no
clock pin over 50 ps and 9 nets with data pins over 300 ps, which got 13 buffers;
the repair then inserted 6 buffers in 45 nets, 1 setup buffer and 13 hold buffers,
and 184 nets were routed again in six passes (1 h 10 min for the round), with 76
other nets changed by the router. It read setup +33.2 ps, hold +6.5 ps and no
slew or capacitance miss after routing (run record "Run p10: the second round of
the routed repair and the kit update's ECO").

On run p11, one clean ``make signoff``, the first round read the routed database
at setup -25.28 ps, hold -6.51 ps and 26 slew misses, gave 48 clock pins over 50 ps
seven leaf buffers and 13 nets 24 data leaf buffers, inserted 80 repair and 86 hold
buffers and routed 1,027 nets again (1 h 5 min of routing); one slew miss at the
input of one of its own data leaf buffers called for a second round, which routed
78 nets and read setup +25.64 ps, hold +8.02 ps and no miss. Sign-off of the result
gave SIGNOFF PASS (run record "Run p11: make signoff from a clean checkout").

Router passes
-------------

Every detailed route of this stage spends its first two passes on every tile of the
die, however few nets it routes. With wires in place, the router's first three passes
route only the nets without wires and take every other wire as fixed, and its second
pass checks every tile again; from the third pass on it visits only the tiles that
hold markers, which is every tile while markers lie everywhere. In run p12 the first two
passes took 29 and 28 min at 14 threads in the second repair round (78 nets), and 51
and 58 min at 10 threads in the kit update's ECO (21,094 nets).

A profile of the first pass (``perf`` over 120 s at 4 threads, on run p12's
route-stage database with 20 nets to route) put 97% of the time into setting up each
tile: 51% into the spacing costs of the fixed shapes (cell pins and obstructions,
the supply grid, the SRAMs) and 40% into those of the wires in place, a quarter of
all the time in one spacing-table look-up (``frLayer::getMinSpacingValue``). The maze
search and the design rule checker took under 3%. Pin access (2 min 29 s at 14
threads) and track assignment (21 s) come before the passes. A pass therefore costs
what the shapes on the die cost, about 5 to 9 processor hours here, and not what the
routed nets cost.

What can be cut is the number of these routes and the markers that the first pass
leaves, since the third and later passes visit only tiles with markers: one repair
round in place of two, and fewer nets handed to the router (the kit update's ECO with
10,599 nets in place of 21,094 left 35,426 and 4,204 markers after its first two
passes, against 41,292 and 5,493, in 6 h 41 min and 7 h 51 min of processor time
against 8 h 6 min and 9 h 25 min, run p13). What cannot be cut is the first two
passes themselves. The router has no option to limit them to a region, and held nets
turn the kept wires into fixed shapes, which cost the same (run p12). The router's memory
hardly follows its threads (22.8 GB a third of the way through the first pass at 5
threads, 28.5 GB at most at 14), so two routes do not fit the machine's 47 GB side by
side. Of two started together in run p13, one was stopped by the kernel for memory.

Main sizes and margins
======================

Die
---

The die estimate is built from the macro area and a cell area for the planned
50,000 placed cells.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - item
     - area
   * - eight SRAMs at 16.72 x 42.0 um
     - 5,618 um2
   * - about 10,000 scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - about 3,650 um2
   * - about 40,000 other cells at about 0.10 um2
     - about 4,000 um2
   * - cells and macros
     - about 13,300 um2
   * - core at 54% utilization
     - about 24,600 um2
   * - core at 3:2
     - about 192 x 128 um

The flop count comes from the queues at ``QUEUE_DEPTH`` 8 (8 x 8 entries x 70
bits, 4,480), the bank registers (8 x 138, 1,104), the counters (2 x 64 x 11,
1,408) and about 3,000 in the other units. The first placement at depth 8 had
9,836 scan flops and a core of 197.64 x 131.76 um, close to this estimate. The
frozen outline is sized from the measured area of the netlist at RTL freeze.

Cell count
----------

The placed cells of a database are counted by class with
``scripts/cell_classes.tcl``, by master and by the name that each flow step gives
its cells. Tap, fill and decap cells are left out.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - class
     - run p2, cells
     - run p2, um2
     - run p4, cells
     - run p4, um2
   * - logic
     - 37,038
     - 3,623.6
     - 37,038
     - 3,623.9
   * - flops
     - 8,667
     - 3,159.1
     - 8,667
     - 3,159.1
   * - clock tree (buffers and gates)
     - 529
     - 165.2
     - 477
     - 146.7
   * - hold buffers
     - 4,596
     - 335.0
     - 2,766
     - 201.6
   * - repair buffers
     - 3,829
     - 363.4
     - 5,145
     - 458.7
   * - standard cells
     - 54,659
     - 7,646.3
     - 54,093
     - 7,590.0

Run p2 is counted on its final database and run p4 on its global-routed one. Hold
buffers were a twelfth of the cells of run p2: 2,689 from the repair after the
tree and 1,907 from the repair at global route. The tree of run p4 needed 2,282
and 484. Its repair buffers are more, because the fanout limit of 24 came into the
flow constraints after its placement, so the repair at global route split 1,042
nets with 1,877 buffers that a placement under that limit would have split
earlier.

Channel
-------

At ``QUEUE_DEPTH`` 5 the queues and bank registers of one set are about 10,000
cells (four queues at about 2,900 cells per step of depth for eight queues, and
four banks), about 1,300 um2 at the average synthesized cell size of about 0.13
um2. The channel (21.6 x 86.2 um, about 1,860 um2) and the strips above and
below it (about 900 um2) take them at under 50% local density, which leaves room
for hold and upsizing buffers. A wider channel would push the sets apart and
lengthen the stage 3 wires to the centre region.

Queue depth
-----------

A queue grows by at most one entry a cycle, since it accepts two records and
writes one. The hold is registered at ``QUEUE_DEPTH`` - 2 entries and stops
stage 5 one cycle later, so a queue peaks at ``QUEUE_DEPTH`` - 1 entries and
never overflows. The smallest depth of 4 still leaves one entry spare. When the
hold falls, the pairs frozen in stages 3 and 4 enter at once, but the replayed
pairs need about six cycles from stage 0 to the queues. The queue that raised
the hold holds about ``QUEUE_DEPTH`` - 4 records at that point, so from 10
entries on the bank keeps writing through every hold, and below that it idles
for a few cycles at each one (see Worst stall). The depth is chosen for area,
because the skew keeps long single-bank runs rare on real tiles.

SRAM hold margin
----------------

The port registers beside each SRAM launch into its input hold window at the
fast corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - SRAM input hold, typical view
     - 50
   * - 10% derate for a typical-only view
     - 5
   * - hold uncertainty
     - 8
   * - required
     - 63
   * - port register clock to output at the fast corner, derated
     - about 43
   * - margin with the SRAM clock at its port registers' arrival
     - about -20
   * - SRAM clock pin 30 ps before its port registers
     - +30
   * - margin
     - about +10

The +10 ps must also cover the OCV of the few clock buffers that the SRAM pin
and its port registers do not share. The first clock tree built this way, on the
placement at ``QUEUE_DEPTH`` 8, met SRAM input hold at the fast corner with 11
ps to spare at the worst pin. Without the early clock the margin is negative on
all 592 SRAM input pins (address, write data and two enables on each of eight
macros), and hold repair would need about 1,200 buffers in the densest channels.
The 30 ps come out of the port-register-to-SRAM setup path, which has most of a
cycle to spare because it spans only the channel.

Critical paths
--------------

The two 64-bit lanes fan out to eight macros. The SRAM access (218 ps, 240 ps
derated) has a cycle of its own between the port and read registers, so the
longest paths are stage 3 (read register through the set and bank multiplexer to
the lane registers in the centre region) and stage 4 (counter read, increment
and write-back). Both sets face the centre region across their channels to keep
the stage 3 wires short. In the emitter, the path from the registered boundary
head through the split-bit compare to the stack update is of the same order.

The skew masks of a tile are copied into ``kdt_scatter`` at the start of each
pass and emission, and into ``kdt_ingest`` at the start of its ingest, so no
path runs from tile control in the south strip to the queues, banks or counters.


Choice of queue depth
=====================

``QUEUE_DEPTH`` (``kdt_pkg``, 4 to 16) sets most of the area, at about 2,900
synthesized cells per step of depth across the eight queues. It was chosen from
a trial synthesis (flat, ASAP7 with LVT, RVT and SLVT cells) at every candidate
depth, with the workload run of the testbench at each. Depth 4 misses the
throughput target, because a hold then rises as soon as two records wait for one
bank. Depth 5 is the smallest depth that meets it and the one nearest 50,000
placed cells, so ``QUEUE_DEPTH`` is 5.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``QUEUE_DEPTH``
     - synthesized cells
     - ``tile_cycles`` (workload run)
   * - 4
     - 50,088
     - 6,690
   * - 5
     - 51,631
     - 4,534
   * - 6
     - 55,548
     - 4,359
   * - 8
     - 61,578
     - 4,356
   * - 16
     - 89,404
     - not run

The counts come from the RTL of commit cb2ef85 with only the depth changed, and
the cycle counts from its workload run. Flow run ``lead_p1`` (RTL of commit
6852e11, the runs record of that name) placed 49,045 standard cells at depth 5,
taps not counted, 8,666 of them scan flops, before the clock tree and hold
repair. The outline is sized from the netlist that is frozen at RTL freeze.


Verification
============

The reference model (``model/kdt_model.py``) turns a tile and a configuration
into the sorted records, the point beats and the descriptor stream, and it
checks the bank skew over every LFSR state and address. It writes the directed
cases in ``tests/cases/``, among them tiles of 1, 2, 16, 17, 301 and 1,024
points, the voxel block, sorted, structured and duplicate tiles, and the
worst-emission tile. The testbench ``kdt_tb`` checks every output beat against
its own reference and the case files, and it has the runs below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``workload``
     - ten lidar tiles of 1,024 points at full rate with both readies high,
       printing ``FIGURE tile_cycles`` (see Workload run)
   * - ``sizes``
     - tile sizes, odd tails and an overrun, and the size cases of the model
   * - ``structured``
     - voxel block, sorted, structured, duplicate and worst-emission tiles, each
       alone with its cycle count, with and without the skew, then the model's
       worst-emission case ten times back to back at full rate with both
       readies high, printing ``FIGURE worst_stream_tile_cycles``
   * - ``backpressure``
     - random ready on both outputs, one output held for 1,000 cycles while
       the other runs, then tiles without the skew under throttled outputs,
       which must begin a hold in every reachable read phase (see Hold
       phases)
   * - ``idle``
     - idle gaps before tiles, output ready low across idle entry, and a tile
       offered as the clock stops
   * - ``core_reset``
     - core reset alone during ingest, a pass, emission, between tiles and
       while idle, with a beat and an access in the first cycle after, and
       the last point beat, the last descriptor and the beat that cuts a tile
       at 1,024 points offered to each of the first five ``core_clk`` edges
       after the pin falls, each taken beat shown as a tile done or an overrun
   * - ``fabric_reset``
     - fabric reset alone in each cycle of a configuration and a status
       handshake, with accesses during and after it, and after two
       configuration writes back to back, with the pin at six offsets and the
       fabric edge at eight phases of ``core_clk``
   * - ``joint_reset``
     - both resets at the minimum overlap and shorter ones, from random states
       of traffic
   * - ``ahb``
     - every register, responses, errors, read after write, the interrupt and
       the statistics clear
   * - ``config``
     - configuration writes in every cycle and during tiles, and ``ENABLE``
       cleared at a tile boundary
   * - ``random`` (two seeds)
     - random mixes of tiles, configurations, back-pressure and core resets

The bench's AHB side models an interconnect with one other slave, whose wait states
reach the block through ``ahb_hready``; while the block is addressed, ``ahb_hready``
is the block's own ``ahb_hreadyout``. The interconnect's data-phase select is reset
at power-up, so ``ahb_hready`` is 1 until ``fabric_rst_n`` is first released, as the
integration notes (section Resets) require, since the flops that capture an address
phase have no reset. Later fabric resets leave ``ahb_hready`` on the addressed
slave, so a transfer taken in a reset is held as the interface specification says.
Until this was modelled the bench fed ``ahb_hreadyout`` back from the first cycle,
and on run p10's final netlist every run from the third random start of the
gate-level check held ``ahb_hreadyout`` at 0 through the whole power-up reset: its
random start had a captured transfer, and nothing reloaded the capture flops. The
block still depends on that condition of the interconnect; one that feeds
``ahb_hreadyout`` straight back as ``ahb_hready`` can see it happen.

Workload run
------------

The workload run measures the throughput target. After a joint reset it writes
origins of -16,384 for x and y and -2,048 for z, a shift of 3 and the seed
0xACE1, with ``ENABLE`` and ``IRQ_ENABLE`` set. Taking the coordinates as
millimetres, one quantizer step is then 8 mm and each axis spans 32.8 m. It
sends ten tiles of 1,024 points back to back at full rate, with both readies
held high.

Each tile is one lidar sector seen from a sensor 1,800 mm above flat ground.
Tile t covers 120 degrees of azimuth from 45 (t mod 8) degrees in 64 columns,
and each column holds 16 rings at elevations of -25 to +2 degrees in steps of
1.8 degrees, sent column by column. A ring sees the ground, up to a range of 15
m, unless one of six boxes placed at random in the sector (3 to 15 m away, 0.8
to 3.3 m high, 3.6 to 45 degrees wide) is nearer. Range, height and position
carry a few centimetres of noise, and the intensity grows with range. The tiles
have 100 to 111 nodes (201 to 223 descriptors). The testbench draws the scene
from its seed, which is 1 in this run.

``FIGURE tile_cycles`` is the mean core cycles between tile completions over the
last eight tiles, that is the cycles from the completion of the second tile to
that of the tenth divided by eight and rounded. The first two tiles are left out
as the pipeline fills.

Hold phases
-----------

The scatter hold of a pass and the emitter hold of an emission stop the same
read sequencer (see Conflict queues and hold, and Tree emitter). In the first
cycle of a hold no address is issued, and the pairs in stages 1 to 3 are
discarded and read again from the accepted pointer. Stage 1 holds a pair whose
address is in the bank port registers (SRAM access), stage 2 a pair whose word
is at the SRAM output, and stage 3 a pair in the read register in front of the
set and bank multiplexer. The phase of a hold is the stage of the oldest pair in
flight in that first cycle. Stage 3 is counted twice, by whether the lane
register of stage 3 is loaded, and a hold with no pair in flight is a phase of
its own. Each of these five is counted separately while reads remain and after
the last pair of the pass or emission has been issued, so each hold has ten
phases.

An observer bound into ``kdt_scatter`` counts the first cycle of every hold by
phase. It is not part of the sign-off build, because the bench must not reach
into the design, so ``tb/bound/run.sh`` builds the testbench with it and runs
every run of ``design.json``. The run ``backpressure`` fails with ``BENCH
FAIL`` and a non-zero exit if any reachable phase below has not begun a hold by
its end. The unskewed tiles at its end provide the phases that the other tiles
seldom reach: the voxel block, the structured tile, four sorted tiles and
twelve tiles whose codes equal the point index, of 1,021 down to 614 points, so
that pass 0 sends every pair to one bank and the last hold of a pass falls at a
different pair in each.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - phase
     - oldest pair in flight
     - reachable
     - scatter hold
     - emitter hold
   * - 0
     - reading, SRAM access
     - emitter
     - 0
     - 2,697
   * - 1
     - reading, SRAM output
     - no
     - 0
     - 0
   * - 2
     - reading, read register, lane register empty
     - scatter
     - 1,319
     - 0
   * - 3
     - reading, read register, lane register loaded
     - both
     - 1,934
     - 2,730
   * - 4
     - reading, none in flight
     - no
     - 0
     - 0
   * - 5
     - last pair issued, SRAM access
     - emitter
     - 0
     - 6
   * - 6
     - last pair issued, SRAM output
     - no
     - 0
     - 0
   * - 7
     - last pair issued, read register, lane register empty
     - scatter
     - 11
     - 0
   * - 8
     - last pair issued, read register, lane register loaded
     - both
     - 16
     - 22
   * - 9
     - last pair issued, none in flight
     - both
     - 18
     - 12

The counts are those of the run ``backpressure``. The other phases cannot be
reached, because of the way each hold rises after reading resumes. The
scatter hold falls one cycle after every queue holds fewer than ``QUEUE_DEPTH``
- 2 records, and each queue writes one more record in that cycle, so it holds at
most ``QUEUE_DEPTH`` - 4 records when reading resumes. Only the frozen stage 4
pair and the frozen lane pair enter the queues in the next two cycles, and a
queue that takes two records writes one. At ``QUEUE_DEPTH`` 5 no queue reaches
``QUEUE_DEPTH`` - 2 entries before the end of the second cycle, so the
registered hold rises in the fourth cycle of reading at the earliest, when the
oldest replayed pair is in the read register and the lane register is still
empty. The loads behind the emitter hold change only when a pair arrives or an
output beat is taken. The emitter hold therefore rises again in the second cycle
of reading, while its load is still above the limit, or not before the cycle
after the first replayed pair has arrived, when the lane register is loaded.
Both holds are low when a pass or an emission starts, so no hold begins with
reads left and no pair in flight.


Proof assumptions in the system
-------------------------------

The module-level proofs of mutants 106 and 16 assume their environment at the
module ports (see Mutant 106 and Mutant 16). The same build of
``tb/bound/run.sh`` binds those assumptions as assertions into every instance
of ``kdt_conflict_queue`` and into ``kdt_emitter``, and runs every run of the testbench
with assertions on. The assertions are the proofs' own text, taken from
``tb/formal/queue_environment.svh`` and ``tb/formal/emitter_environment.svh``,
which the miter and the emitter proof include as well. A failed assertion fails
its run.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - assumption
     - proof
     - checked in the system
   * - no push takes a queue above ``QUEUE_DEPTH`` records
     - mutant 106
     - every queue, every cycle out of reset
   * - the emitter is in reset in its first cycle
     - mutant 16
     - the emitter's first clock edge
   * - ``point_count`` is 1 to 1,024 at ``start``, and no pair arrives with
       ``start``
     - mutant 16
     - every ``start``
   * - pairs arrive only within the tile's pair count, and never in the cycle
       after ``hold`` is asserted
     - mutant 16
     - every pair
   * - lane 1 is invalid exactly on the last pair of an odd tile
     - mutant 16
     - every pair
   * - keys ascend strictly within a tile
     - mutant 16
     - every pair, both lanes

The rest of what the proofs take as given concerns the proof models rather
than the system, so it is not checked here. The miter stores 2-bit entries,
starts both copies from zero with the reset and ``test_enable`` free, and uses
the project's clock gate model.

Each assertion was shown to be live once by a build in which the occupancy
bound was lowered to ``QUEUE_DEPTH`` - 2 and the hold rule was changed to no
pair while ``hold`` is asserted. Every run of that build failed on one of the
two.


Surviving mutants
-----------------

Three mutants of the sign-off mutant check are not caught by the testbench. None of them can change a port of the block in the environment that the block gives its units, so no test at the ports can catch them. Each is proved instead at module level by ``make mutant-proofs``, which runs outside CI. The target writes the mutated copies of the RTL into ``build/formal/`` at run time from the exact source line, and it stops if that line has changed. It also runs a deliberately faulty case for each check, which must fail.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - evidence
     - result
   * - 106
     - ``kdt_conflict_queue``, ``push_any`` stuck at 1 in the storage write enable
     - miter of the original and the mutant, abc pdr
     - proved
   * - 16
     - ``kdt_emitter``, data bit 3 inverted on the second write port of ``delta_store``, entry 5
     - invariant on the original, abc pdr
     - proved
   * - 23
     - ``kdt_emitter``, read address bit 2 inverted where ``position_column``
       reads ``open_position[1]`` for bit 9 of ``probe_position`` (it reads
       entry 5)
     - proof in three parts by k-induction, cover run, and random simulation
       beside the original
     - proved

Mutant 106
~~~~~~~~~~

With the write enable stuck at 1, a cycle without a push writes ``in1_data`` into the entry at ``write_pointer``. That entry is free unless the queue is full. In a full queue it is the head, which is read out and freed at the same edge. The queue clock also stops while the queue is empty and nothing is pushed. The miter drives the original and the mutant from the same inputs and asserts after the first reset that ``out_valid`` and ``fill_high`` are equal, that ``out_valid`` matches the occupancy, and that ``out_data`` is equal whenever ``out_valid`` is asserted. abc pdr proves the miter in under 2 minutes. The faulty case writes ``in0_data`` on a push of lane 1 alone, and it fails in three steps.

The proof assumes the following:

* No push takes the occupancy of the queue above ``QUEUE_DEPTH`` (5). The scatter hold must ensure this.
* The entry width is 2 bits. The data bits are stored and selected bit by bit and never steer the control.
* Both copies start from the all-zero state, and ``test_enable`` and the reset are free inputs.
* The clock gate is the project's behavioural model of ``ICGx1_ASAP7_75t_L``.

Mutant 16
~~~~~~~~~

The first pair of a tile adds one delta to the delta queue, because it has no outer delta. Every later pair adds two, except the last pair of an odd tile, which adds one and ends the tile. The write pointer is therefore odd whenever both write ports are used, so the second port writes only even entries. Entry 5 is written by the first port alone, the mutated data never reaches the store, and the mutant behaves exactly like the original. abc pdr proves, on the original emitter, that the second port never writes while ``delta_write`` is even. A cover run shows that the second port does write (entry 0 after the pointer wraps) and that the last pair of an odd tile is reached. The faulty case removes the assumption on lane 1 below, and pdr finds a counterexample.

The proof assumes that the read path behaves as follows:

* Pairs arrive only between ``start`` and the last pair of the tile, never together with ``start``, and ``point_count`` is 1 to 1,024.
* No pair arrives in the cycle after ``hold`` is asserted.
* Lane 1 is invalid on the last pair of an odd tile and valid on every other pair.
* Keys (code and point index) strictly ascend within a tile.

Mutant 23
~~~~~~~~~

The mutant changes ``probe_position`` only while the probe selects the open
subtree of split bit 1, and only in bit 9 of the position. It is equivalent
because the engine never reads the probe's position while the probe holds bit 1.
The position is read in ``ENGINE_RIGHT_LEAF`` and ``ENGINE_NODE`` and when a
pending leaf fires in ``ENGINE_BOUNDARY``. Keys ascend strictly, so a subtree of
split bit 1 holds at most four points and cannot fire a leaf of 17. A subtree
that is never fired or closed is never popped as a node, and the probe in the
popping states is always one of those.

The proof is split in three at the two registers between the input and the
engine, the boundary head (``head_split``, ``head_valid``) and the delta queue.
Each part runs on ``kdt_emitter`` with the other parts cut out as free inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - part
     - claim
     - method
   * - input
     - every boundary written to the delta queue has a split bit below 46, a
       split bit that has not been written since the last larger one, and at
       most three boundaries in a row with a split bit of 0 or 1
     - k-induction, depth 2
   * - queue
     - the boundary head keeps those properties in the order the engine takes
       boundaries, is invalid after ``start`` and reset, and holds its value
       until it is taken
     - k-induction, depth 2
   * - engine
     - with the head free but for the properties above, the probe never holds
       bit 1 in ``ENGINE_RIGHT_LEAF`` or ``ENGINE_NODE`` or when a leaf fires,
       and the engine takes a boundary only from a valid head
     - k-induction, depth 2

The input and engine parts count the same two things over a tile, the run of
boundaries with split bit 0 or 1 and the split bits taken since a larger one,
the input part over the boundaries as written and the engine part over the
boundaries as taken. The order part shows that the head always holds the next
boundary in the written order, so the engine part's assumptions on the head
are what the input part proves of that boundary. The order part relies on the
engine part's claim (a boundary is taken only from a valid head) for earlier
cycles only, because that claim constrains a free input, so the reasoning is
not circular. Together the parts prove the claim for the emitter in the
environment of Mutant 16. The
engine part carries its own invariants of the subtree stack. The stack holds
exactly the split bits taken since a larger one, the probe is the lowest
pending subtree and the closed top the highest closed one, and the run of
boundaries with split bit 0 or 1 bounds the span of a pending leaf under a probe
of bit 0 or 1. A cover run of the engine part reaches a probe of bit 1 in
``ENGINE_BOUNDARY``, ``ENGINE_NODE`` and a leaf fired under a probe of bit 4,
so its assumptions do not exclude those states.

The parts are ``probe_input``, ``probe_order``, ``probe_engine`` and
``probe_cover`` of ``tb/formal/emitter.sby``, on the emitter with
``tb/formal/emitter_probe.svh`` and the environment of Mutant 16. Together they
take about 70 seconds. The side-by-side simulation (2,000 random tiles, 0
mismatching cycles) is kept as a check of the proof setup, and it still
inverts the address bit for every bit of the position, which covers the
mutant.

The bound build of ``tb/bound/run.sh`` also asserts the claim on the emitter of
the block. In the twelve runs at commit 0c1411f (``make own-bound``) the probe
holds bit 1 in 711 cycles and never in the 29,295 cycles that read its position.


Limits
~~~~~~

These are module-level results. The queue occupancy bound and the emitter's
read path environment are assumed at the module ports. They are not proved at
the top level, but the bound build asserts them on the block's own instances in
every run of the testbench, where they hold.


Targets
=======

The sign-off configuration is ``signoff/kdtree_builder.toml``, which includes
the limits in ``signoff/kdtree_builder.limits.toml``. The targets that the
sign-off command does not measure are checked by the project's own scripts in
``scripts/``.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - item
     - target
     - checked by
   * - modes
     - ``func`` and ``shift``
     - sign-off
   * - throughput
     - the workload run (section Workload run) prints ``FIGURE tile_cycles
       N``, the mean core cycles per tile in steady state, at most 5,500
     - sign-off (bench goal)
   * - cells
     - about 50,000 placed, with a sign-off ceiling of 100,000
     - sign-off
   * - setup
     - slow corner (SS, 0.63 V, 100 C) with 5% OCV
     - sign-off
   * - hold
     - slow and fast corners
     - sign-off
   * - port budgets
     - as in the interface specification, port registers near the mean clock
       arrival
     - sign-off, ``port_skew.tcl`` before routing
   * - SLVT share
     - at most 25% of cells
     - ``slvt_share.tcl``
   * - idle power
     - standard-cell power with both clocks running and no tile, at most 15%
       of full load
     - ``idle_power.tcl``
   * - core clock insertion delay
     - at most 350 ps at the slow corner
     - ``insertion_delay.tcl``
   * - control outputs after reset
     - none unknown in a four-state simulation
     - ``xcheck.sh``
   * - scan
     - every chain shifts in mode ``shift``
     - ``scan_shift.sh``, ``scan_chains.py``
   * - static IR drop
     - at most 2% per rail, each SRAM at 3 mW
     - sign-off
   * - routing
     - signals on M1 to M7, M8 and M9 for power only
     - sign-off, floorplan check in CI
   * - outline
     - die of 191.16 x 127.44 um (3:2, 54% utilization at the floorplan), fixed
       at RTL freeze
     - floorplan check in CI, sign-off figures ``die_width_um`` and
       ``die_height_um``


Kit update
==========

After the first routed sign-off a kit update bans x1 buffers and inverters in
every threshold flavour, all SLVT flops, and AOI and OAI cells with four inputs,
and it raises wire capacitance by 10% on M1 to M4 and by 5% on M5 to M7, with
resistance unchanged. ``make kit`` builds the updated technology from the
installed kit into ``build/kit``, and nothing of it is committed. The ECO is a
script on the frozen routed database with its own sign-off configuration. It
swaps each banned cell for a legal one, repairs setup, hold and slew at the new
capacitance by sizing and buffering, and routes the touched nets again.


Banned cells
------------

The banned cells are read from the installed ASAP7 Liberty of every flavour
(LVT, RVT, SLVT and SRAM) at the typical corner. The slow and fast libraries
must hold no cell that the typical one lacks, so that a name banned at TT is
banned at every corner. A cell is assigned to a class by its Liberty function
and groups, and its name is used only for the drive strength.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - class
     - rule
     - cells of each flavour
   * - weak buffer or inverter
     - one input and one output, with the function of a buffer or an inverter,
       and a drive of x1 or less. The fractional sizes (``xp33``, ``xp67``) are
       weaker than x1 and are banned too. Sizes above x1 (``x1p5`` and up) are
       legal.
     - ``INVx1``, ``INVxp33``, ``INVxp67``, ``HB1xp67`` to ``HB4xp67``
   * - SLVT flop
     - an SLVT cell with an ``ff`` or ``ff_bank`` group. Latches and integrated
       clock gates (``ICG*``), whose storage is a latch, are not flops and stay
       legal in SLVT.
     - 26 SLVT cells: ``DFF*``, ``SDF*``, ``DFFASRHQNx1`` and the multi-bit
       ``DFFHQN*V*X`` cells
   * - four-input AOI or OAI
     - one output and exactly four inputs, on all of which the output depends
       and is negative unate, other than NAND4 and NOR4. This is every
       single-stage compound inverting gate of four inputs.
     - ``AOI22``, ``AOI211``, ``AOI31``, ``OAI22``, ``OAI211``, ``OAI31``,
       ``A2O1A1I`` and ``O2A1O1I``, in every size

This gives 7 weak buffers and inverters and 16 four-input gates in each of the
four flavours, and 26 SLVT flops, 118 cells in all. The list is written to
``build/kit/banned_cells.txt`` and is set as don't-use in every ECO session.

The frozen netlist of run p2 contains 7,323 banned cells, all of them x1
inverters (5,998 RVT, 1,313 SLVT and 12 LVT). It contains no SLVT flop, since
the scan swap makes every one of its 8,667 flops an LVT ``SDFHx1``, and no
four-input AOI or OAI cell, since synthesis leaves them out. Its 17 SLVT clock
gates are legal.


Cells the frozen flow leaves out
--------------------------------

The frozen flow's don't-use list holds ``AOI22x1``, ``AOI211x1`` and
``OAI22x1`` and every fractional size (``xp``) in every flavour. Those
four-input AOI and OAI cells are banned by the update and no legal cell has
their function, so each would need a split into two cells, which the ECO's
frozen logic check would have to list. The larger sizes of those gates and the
other four-input gates (``AOI31``, ``OAI31``, ``OAI211``, ``A2O1A1I``,
``O2A1O1I``) are not on the list, but synthesis maps to none of them, and no
netlist of the frozen RTL has held one. The x1 inverters are not on the list,
since each has a one-for-one replacement, so the frozen netlist holds them and
the ECO swaps them.


Replacement cells
-----------------

Each banned cell has a fixed replacement, chosen from the Liberty functions by
``make kit``. The replacement never uses a fractional size where a whole size
exists, because the flow leaves those sizes out.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - class
     - replacement
   * - weak buffer or inverter
     - the smallest legal cell of the same flavour, function and pins
       (``INVx1`` becomes ``INVx2``, a hold buffer becomes ``BUFx2``)
   * - SLVT flop
     - the LVT cell of the same name, function and pins, which has the same
       footprint
   * - four-input AOI or OAI
     - no legal cell has the function, so the gate is split into two legal cells
       of the same flavour with the smallest total area, either its
       non-inverting twin and an inverter (``AOI22`` becomes ``AO22x1`` and
       ``INVx2``) or a three-input cell and a two-input inverting gate
       (``A2O1A1I`` becomes ``AO21x1`` and ``NAND2x1``)

A swap keeps the instance name and its nets. A split gives the output stage the
instance name and the output net, and the input stage a new instance and net
named after it with the suffix ``_kit`` (``_kit_net`` for the net). The swap
script records every change in ``kit_swap.tsv`` and leaves the nets of every
cell whose footprint changed in ``::eco_touched_nets``. A change of flavour keeps
the pin shapes, so its nets keep their wires. So does ``INVx2`` in place of
``INVx1``: its pins ``A`` and ``Y`` have exactly the shapes of ``INVx1``'s, in a
cell one site wider on the right. The routed repair stage therefore judges a net
by the shapes of its pins on the die, not by the masters of its cells, and an
inverter whose added site was free (a filler) keeps its place and its wires. On run
p2 every swap is a change of size, and 2,701 of the 7,323 wider inverters overlap a
neighbour; legalization moves those, with every unchanged cell locked. A split is not a change
of size, so the frozen logic check of the ECO would have to list it as an
exception. The frozen netlist of run p2 needs no split.


Updated extraction rules and layer RC
-------------------------------------

Both the flow and sign-off extract with the platform's single set of OpenRCX
rules (``rcx_patterns.rules``), so one scaled copy serves every corner. In each
capacitance table of a metal layer (over, under, diagonal and over-under) the
coupling and fringe entries are multiplied by the factor of that layer, and the
resistance column and the resistance tables are copied unchanged. The layer RC
that the flow's estimates use (``setRC.tcl``) is scaled alike. Its signal and
clock averages take the M1 to M4 factor, the larger one.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - layers
     - capacitance factor
     - resistance
   * - M1 to M4
     - 1.10
     - unchanged
   * - M5 to M7
     - 1.05
     - unchanged
   * - M8, M9
     - 1.00
     - unchanged

``make kit`` fails unless, for every layer, the summed capacitance entries of the
generated rules over those of the installed rules equal the factor within
1e-4, the resistance entries are equal, and the setRC capacitance ratios equal
the factors. On the routed database of run p2 the updated rules raise the total
wire capacitance by 8.5%, each net by 5.0% to 11.0%, and leave the total
resistance equal.


Changed instances
-----------------

The ECO database must change under 6% of the instances of the frozen netlist,
besides the one-for-one swaps of banned cells. The count compares the flat
Verilog of the frozen database with that of the ECO database, by instance name.
An instance is one cell or macro instance of the top module. Tap, fill and
decap cells are left out, because they carry no logic and every fill step
places them again.

An instance is changed if it is added, if it is removed, or if its cell differs
and the difference is not a one-for-one swap. A one-for-one swap keeps the
instance name, replaces a banned cell by one legal cell with the same function,
the same pins and the same kind of storage, and may take any size or flavour.
An instance that keeps its cell and only connects to other nets (a load behind
a new buffer) is not changed. A renamed instance counts twice, as removed and
added. A split of a four-input gate therefore counts as two changes, the new
input stage and the output stage of another function.

Run p2 holds 54,721 instances (54,713 standard cells and 8 SRAMs), so the ECO may
change at most 3,283. ``scripts/eco_count.py`` gives the count and fails when it
reaches 6%. The ECO sign-off's goal keeps run p2's bound of 3,282 added and removed
cells. Run p10's frozen database holds 55,886 instances (bound 3,353); its ECO made
7,349 one-for-one swaps of x1 inverters and added 153 buffers, and changed no other
instance (0.27%; run record "Run p10: the second round of the routed repair and the
kit update's ECO"). Run p12's frozen database holds 55,726 instances (bound 3,344); its ECO made
7,353 one-for-one swaps, added 163 buffers and gave 6 cells another flavour or size,
169 changes in all (0.30%; run record "Run p12: the kit update's ECO on a make-built
frozen database").


Margin at the new capacitance
-----------------------------

The routed database of run p2 was extracted once with the installed rules and
once with the updated ones, the way sign-off extracts, and timed in functional
mode at SS and FF with one corner in each session (``make kit-margin``). With
the installed rules every figure equals the sign-off of run p2, so the
differences below come from the capacitance alone. Slack and slew are in ps.
The slew limit is the Liberty's 320 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - installed rules
     - updated rules
     - change
   * - worst setup slack at SS
     - -7.7
     - -33.9
     - -26.2
   * - setup endpoints failing at SS
     - 2
     - 61
     - 59
   * - total negative setup slack at SS
     - -10.5
     - -644.6
     -
   * - worst setup slack at FF
     - 193.9
     - 189.1
     - -4.8
   * - worst hold slack at SS
     - 25.7
     - 25.6
     - -0.1
   * - worst hold slack at FF
     - -1.8
     - -9.3
     - -7.5
   * - hold endpoints failing at FF
     - 2
     - 5
     - 3
   * - pins over the slew limit at SS
     - 48
     - 79
     - 31
   * - pins over the slew limit at FF
     - 41
     - 45
     - 4
   * - worst slew at SS
     - 465
     - 499
     - 34
   * - core_clk insertion at SS, latest
     - 374.7
     - 382.9
     - 8.2
   * - core_clk insertion at SS, mean
     - 316.2
     - 321.7
     - 5.5

The setup misses at SS lie on the SRAM write data of banks 5 to 7 (17
endpoints) and in two scatter queue entries (entry 0 of queue 5 and entry 4 of
queue 6, 44 endpoints). The worst hold miss at FF is at the scan input of
``emitter.done``, as in the frozen sign-off. The insertion delay is measured
midway between the early and late arrival at every core_clk register and SRAM
clock pin, and its limit is 350 ps at SS. The ECO must therefore recover about
34 ps of setup at SS, 9 ps of hold at FF and 79 slew pins, and must shorten the
latest clock branch by 33 ps.

The frozen database of record (runs p11 and p12, with equal sign-off figures) has more margin.
There ``make kit-margin`` reads setup at SS +25.6 ps with the installed rules and
-3.6 ps with the updated ones, setup at FF +224.7 and +219.0 ps, hold at FF +8.0 and
+7.7 ps, no pin over the slew limit with either, and the latest clock branch at SS
315.2 and 321.7 ps (run record "Run p12: the kit update's ECO on a make-built frozen
database"). The ECO there must recover 3.6 ps of setup at SS.


ECO sign-off
------------

The ECO has its own sign-off configuration, which includes the same locked
limits and power sources as the frozen one, and times every corner with the
updated rules. Equivalence is proved against the frozen routed netlist, which
holds the scan chains. Its frozen table compares the ECO database with the
frozen routed database.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - item
     - kept
     - reason
   * - ports, pins, pin order, outline
     - yes
     - the chip floorplan and the abutting blocks are built against them
   * - logic
     - yes
     - the update changes no function, so only sizes, buffers and inverter
       pairs may differ and every register keeps its name
   * - M8, V8 and M9
     - yes
     - the supply mesh carries the bump feed points
   * - netlist, clock tree
     - no
     - every banned cell is swapped, and the repair sizes and buffers, in the
       tree too
   * - placement
     - no
     - an ``INVx2`` is one site wider than the ``INVx1`` that it replaces, so
       legalization moves those that overlap a neighbour, and the repair adds
       and moves cells
   * - M1 to M7
     - no
     - touched nets are routed again

The own checks of the ECO, run by make, are ``kit-banned`` (no banned cell in the
ECO netlist) and ``kit-count`` (the changed-instance count above).
