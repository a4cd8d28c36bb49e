===================================
Gangjin-KDT interface specification
===================================

Gangjin-KDT takes points on one input stream and returns them sorted in Morton
order on a point output stream, together with the node and leaf descriptors of
their k-d tree on a descriptor stream. Software sets the quantizer and reads
status through a 32-bit AHB-Lite slave, and an interrupt marks completed tiles.
The streams run on ``core_clk`` and the slave on ``fabric_clk``. Every input is
registered at its edge and every output leaves a flop, so no path runs from an
input port to an output port.

This document gives what is seen at the ports and registers. The design behind
it is given in the Gangjin-KDT specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 8 46

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``pt_in_valid``
     - in
     - 1
     - core
     - west
     - input beat valid
   * - ``pt_in_ready``
     - out
     - 1
     - core
     - west
     - input beat accepted on this edge, straight from a flop
   * - ``pt_in_data``
     - in
     - 128
     - core
     - west
     - two points (section Point input stream)
   * - ``pt_in_keep``
     - in
     - 2
     - core
     - west
     - points present on a last beat
   * - ``pt_in_last``
     - in
     - 1
     - core
     - west
     - last beat of a tile
   * - ``pt_out_valid``
     - out
     - 1
     - core
     - east
     - output beat valid
   * - ``pt_out_ready``
     - in
     - 1
     - core
     - east
     - receiver takes the beat
   * - ``pt_out_data``
     - out
     - 128
     - core
     - east
     - two records in sorted order
   * - ``pt_out_keep``
     - out
     - 2
     - core
     - east
     - records present
   * - ``pt_out_last``
     - out
     - 1
     - core
     - east
     - last point beat of a tile
   * - ``node_out_valid``
     - out
     - 1
     - core
     - east
     - descriptor valid
   * - ``node_out_ready``
     - in
     - 1
     - core
     - east
     - receiver takes the descriptor
   * - ``node_out_data``
     - out
     - 64
     - core
     - east
     - one descriptor
   * - ``node_out_last``
     - out
     - 1
     - core
     - east
     - last descriptor of a tile (the root)
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - south
     - byte address within the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - south
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - south
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - south
     - transfer size, only 3'b010 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - south
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - south
     - bus ready, the previous transfer has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - south
     - slave ready, from a flop
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - south
     - read data, from a flop
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - south
     - ERROR response, from a flop
   * - ``irq``
     - out
     - 1
     - fabric
     - south
     - interrupt, active high level, from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chain inputs, chains 0 to 6 on ``core_clk`` and 7 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs (driven low in RTL, connected when the chains are
       stitched)

Port timing
-----------

Budgets are the external share of the cycle, counted from the mean clock arrival
at the block's registers. Each input is driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ports
     - mode
     - input delay
     - output delay
     - load
   * - ``pt_in_*``
     - ``func``
     - 400 ps
     - 400 ps
     - 4 fF
   * - ``pt_out_*``, ``node_out_*``
     - ``func``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``ahb_*``, ``irq``
     - ``func``
     - 1.1 ns
     - 1.1 ns
     - 10 fF
   * - every timed port
     - ``shift``
     - 2.5 ns
     - 2.5 ns
     - 10 fF

The minimum input and output delay is 0 ps on every port.


Streams
=======

A beat is transferred on a rising edge of ``core_clk`` at which valid and ready
are both 1. Once an output valid is 1 it stays 1, with data, keep and last held,
until the beat is transferred, except that a core reset drops it. The input
stream follows the same rule from the sender.

Point input stream
------------------

A tile is 1 to 1,024 points and ends with a beat that has ``pt_in_last`` at 1.
Every beat carries two points, except that a last beat with ``pt_in_keep`` of
2'b01 carries point 0 alone. The sender drives 2'b11 on every other beat. Only
``pt_in_keep[1]`` is read, and only on a last beat, where 0 means one point. The
point index of each point is its order of arrival in the tile, from 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``pt_in_data`` bits
     - field
   * - 15:0
     - point 0, x, signed
   * - 31:16
     - point 0, y, signed
   * - 47:32
     - point 0, z, signed
   * - 63:48
     - point 0, intensity
   * - 79:64
     - point 1, x, signed
   * - 95:80
     - point 1, y, signed
   * - 111:96
     - point 1, z, signed
   * - 127:112
     - point 1, intensity

``pt_in_ready`` is 0 in each of these cases:

* while the core is in reset
* from the last beat of a tile until the sort of that tile has finished, since
  both record sets are in use until then
* while ``CTRL.ENABLE`` in the core's configuration is 0 and no input tile is
  open
* while the block is idle with its clock stopped and has not yet woken
* in the cycle after a beat with ``pt_in_last`` at 1, so tiles are at least one
  cycle apart

An idle block wakes when it samples ``pt_in_valid`` at 1, and takes the beat at
the third ``core_clk`` edge after the one that samples ``pt_in_valid``, at the
latest, so the sender must hold the beat until it is taken. Clearing
``CTRL.ENABLE`` stops the input at the next tile boundary. The beats of an open
tile, and beats that are being dropped, are still taken.

If the beat that brings a tile to 1,024 points is not a last beat, the tile is
closed at 1,024 points and processed as usual. Every following beat up to and
including the next beat with ``pt_in_last`` at 1 is accepted and dropped. These
beats are taken as they come, without waiting for the sort of the closed tile.
``IRQ_STATUS.OVERRUN`` is set by the beat that cuts the tile and is shown within
16 ``fabric_clk`` cycles of it. The beat after the dropped ones starts a new
tile.

Record format
-------------

A record is the 64-bit form of a point, as it is stored and as it is returned on
``pt_out_data``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 35:0
     - Morton code (bit 3i is quantized x bit i, bit 3i + 1 is y bit i and bit
       3i + 2 is z bit i)
   * - 51:36
     - intensity, as received
   * - 61:52
     - point index, 0 to 1,023
   * - 62
     - valid, 1 in every record on ``pt_out_data``
   * - 63
     - 0

Each axis is quantized as ``q = clamp((coordinate - origin) >>> shift, 0,
4095)``, with the difference formed at 17 bits, signed, and ``origin`` and
``shift`` taken from the configuration in force for the tile.

Point output stream
-------------------

The records of a tile leave in ascending order of the 46-bit key ``{code,
index}``, so points with equal codes leave in order of arrival. Each beat
carries sorted positions 2k (bits 63:0) and 2k + 1 (bits 127:64).
``pt_out_keep`` is 2'b11 on every beat except the last beat of a tile with an
odd number of points, where it is 2'b01 and bits 127:64 are 0. ``pt_out_last``
is 1 on the last beat of the tile. A tile of n points takes ceil(n / 2) beats.

Descriptor output stream
------------------------

Each beat on ``node_out_data`` is one descriptor. The tree of a tile is defined
over sorted positions 0 to n - 1. A subtree of at most 16 points is a leaf when
its parent holds more than 16 points or when it is the whole tile. A larger
subtree ``[lo, hi]`` is a node. Its split bit b is the highest key bit at which
the keys at ``lo`` and ``hi`` differ. Its split position m is the first position
in ``[lo, hi]`` whose key has bit b set, its left child is ``[lo, m - 1]`` and
its right child is ``[m, hi]``.

Descriptors leave in post-order: the left subtree, the right subtree, then the
node. ``node_out_last`` is 1 on the last descriptor of the tile, which is the
root node, or the single leaf of a tile of at most 16 points. A tile of n points
with L leaves gives 2L - 1 descriptors, at most 1,469 for 1,024 points.

Descriptor formats
------------------

.. list-table:: Leaf descriptor
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63
     - 0, leaf
   * - 62:51
     - 0
   * - 50:40
     - count, 1 to 16
   * - 39:10
     - 0
   * - 9:0
     - first sorted position of the leaf

.. list-table:: Node descriptor
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63
     - 1, node
   * - 62
     - 0
   * - 61:56
     - split bit b, 0 to 45. A value of 10 or more is code bit b - 10, and a
       value below 10 is point-index bit b.
   * - 55:51
     - 0
   * - 50:40
     - count, 17 to 1,024
   * - 39:30
     - 0
   * - 29:20
     - split position m
   * - 19:10
     - 0
   * - 9:0
     - first sorted position of the node

Back-pressure
-------------

The receiver must accept each output stream without waiting for progress on the
other. Both streams are fed from one read of the sorted tile, so when one stream
is held the other stops as soon as the emitter's buffer for the held stream is
full. A receiver that waits for a point before it takes a descriptor, or the
reverse, can therefore deadlock the block. Either ready may be held low for up
to 1,000 consecutive cycles while the other stream is accepted, and no beat is
lost or reordered. Every stall lengthens the tile by up to its length. The
emission of a tile ends when its last point beat and its last descriptor have
both been transferred, and the streams of the next tile start only after that.


Registers
=========

The slave decodes a 4 KB window with word accesses only. Bits that a register
does not define read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 63

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``ENABLE`` (0), [1] ``IRQ_ENABLE`` (0)
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``BUSY``, the core holds a tile, from the last status snapshot (0).
       It may read either value while the rest of a cut or overrun tile is
       being dropped and no tile is held.
       [1] ``CONFIG_PENDING``, a configuration write not yet acknowledged by the
       core (0 after a joint reset). [2] ``CORE_IN_RESET``, the core reset as
       seen in the fabric domain (0).
   * - 0x008
     - ``ORIGIN_X``
     - RW
     - [15:0] x origin, signed (0)
   * - 0x00C
     - ``ORIGIN_Y``
     - RW
     - [15:0] y origin, signed (0)
   * - 0x010
     - ``ORIGIN_Z``
     - RW
     - [15:0] z origin, signed (0)
   * - 0x014
     - ``SHIFT``
     - RW
     - [3:0] quantizer shift (0)
   * - 0x018
     - ``SKEW_SEED``
     - RW
     - [15:0] seed of the bank skew sequence, 0 turns the skew off (0xACE1)
   * - 0x01C
     - ``COMMAND``
     - WO
     - [0] writing 1 clears ``TILE_COUNT``, ``POINT_COUNT`` and ``LAST_CYCLES``.
       Reads as 0.
   * - 0x020
     - ``TILE_COUNT``
     - RO
     - [15:0] tiles completed since a core reset or a clear (0)
   * - 0x024
     - ``POINT_COUNT``
     - RO
     - [31:0] points of the tiles completed since a core reset or a clear (0)
   * - 0x028
     - ``LAST_CYCLES``
     - RO
     - [15:0] core cycles of the last completed tile, from the edge that
       accepts its first input beat to the edge that completes it, saturating
       at 0xFFFF (0)
   * - 0x02C
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``TILE_DONE`` (0), [1] ``OVERRUN`` (0)
   * - 0x030
     - ``ID``
     - RO
     - 0x4B44_5401

The configuration set is ``CTRL.ENABLE``, ``ORIGIN_X``, ``ORIGIN_Y``,
``ORIGIN_Z``, ``SHIFT`` and ``SKEW_SEED``. ``CTRL.IRQ_ENABLE`` stays in the
fabric domain.

AHB-Lite transfers
------------------

An address phase is taken on a rising edge of ``fabric_clk`` at which
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all 1. IDLE and BUSY
transfers, and cycles with ``ahb_hsel`` or ``ahb_hready`` at 0, have no effect
and get an OKAY response.

A transfer with ``ahb_hsize`` other than 3'b010, with ``ahb_haddr[1:0]`` other
than 0, or with an address above 0x030 gets the two-cycle ERROR response, in
which ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 1 for one cycle and both are 1
in the next. It has no effect on any register. Every other transfer gets OKAY
with no wait state. A write to a read-only register, or to ``COMMAND`` with bit
0 at 0, is an OKAY transfer without effect.

A write takes effect at the edge that ends its data phase. A read in the cycle
after a write to the same register returns the value just written, and a read in
the cycle of a status load returns the loaded value. ``ahb_hrdata`` is 0 except
in the data phase of an OKAY read. ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``
are not used.

Configuration
-------------

The core works from shadow copies of the configuration set and loads them only
between tiles, so every tile is processed with one configuration, the one in the
shadows when its first beat is accepted. A configuration write reaches the core
through a crossing, and ``STATUS.CONFIG_PENDING`` is 1 from the data phase of
the write until the core has acknowledged the last written value, so a
``STATUS`` read directly behind the write returns it at 1. A tile whose first
beat is offered after ``CONFIG_PENDING`` has returned to 0 uses the new values.
A tile that starts while ``CONFIG_PENDING`` is 1 uses either the old or the new
set, always whole. Writes in several cycles in a row are carried as one update
or as several, and the last written value always reaches the core.

Every load of the shadows also reloads the skew sequence from ``SKEW_SEED``.

Statistics and status
---------------------

``BUSY``, ``TILE_COUNT``, ``POINT_COUNT`` and ``LAST_CYCLES`` are copied from
the core by a status snapshot that repeats at least every 6 ``fabric_clk``
cycles. A tile completes when its last point beat and its last descriptor have
both been transferred, and it is shown in these registers and in
``IRQ_STATUS.TILE_DONE`` within 16 ``fabric_clk`` cycles of the later transfer.
``TILE_COUNT`` and ``POINT_COUNT`` wrap. A clear requested through ``COMMAND``
reaches the core within a few core cycles. A tile that completes in the core
cycle of the clear is not counted, and seen from the bus the order of a clear
and a nearby completion is free.

Interrupt
---------

``IRQ_STATUS.TILE_DONE`` is set when a snapshot that carries one or more
completed tiles is loaded, and ``IRQ_STATUS.OVERRUN`` when one carries an
overrun. Each is cleared by writing 1 to it. When a set and a clear of one bit
meet in one cycle, the set wins. The statistics of a snapshot are loaded in the
same cycle as its ``IRQ_STATUS`` bits, so the status is never behind the
interrupt. ``irq`` is ``CTRL.IRQ_ENABLE`` and the OR of the ``IRQ_STATUS`` bits,
registered from their next values, so it changes at the same edge as the
register that causes the change.


Resets
======

Each reset is active low and asynchronous at its pin, and is released
synchronously inside the block. Both clocks must run while either reset is
asserted. The minimum lengths are a property of the design and are derived in
the Gangjin-KDT specification (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - reset
     - minimum
   * - ``core_rst_n`` low
     - 16 ``core_clk`` cycles
   * - ``fabric_rst_n`` low
     - 8 ``fabric_clk`` cycles
   * - joint reset, both low together
     - 16 ns of overlap, and the crossings are ready within 40 ns after the
       later release

While the logic behind a port is in reset, that port accepts no transfer. The
core's reset synchronizer takes three or four ``core_clk`` edges and the
fabric's two or three ``fabric_clk`` edges, so the windows below are counted
from the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - no transfer
   * - ``pt_in_*``, ``pt_out_*``, ``node_out_*``
     - ``pt_in_ready``, ``pt_out_valid`` and ``node_out_valid`` are 0 from the
       fifth ``core_clk`` edge after ``core_rst_n`` falls at the latest, until
       at least the third edge after it rises
   * - ``ahb_*``
     - no access is decoded from the fourth ``fabric_clk`` edge after
       ``fabric_rst_n`` falls at the latest, until at most the third edge after
       it rises. An address phase taken in that time is held, as described
       below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - state
     - core reset alone
     - fabric reset alone
     - joint reset
   * - point input
     - ``pt_in_ready`` is 0. A cut input tile is dropped through its next
       ``pt_in_last``.
     - unaffected
     - ``pt_in_ready`` is 0 until ``CTRL.ENABLE`` is written again, and the
       next beat starts a new tile.
   * - output streams
     - valid is 0, both streams are emptied and every tile not yet completed
       is lost, including one that waits for its sort
     - unaffected
     - valid is 0, streams emptied
   * - AHB slave
     - answers every access as usual
     - ``ahb_hreadyout`` is 1 and no access is decoded, except as below
     - as for the fabric reset
   * - register file and ``irq``
     - unchanged
     - reset values, ``irq`` is 0
     - reset values, ``irq`` is 0
   * - statistics
     - cleared in the core, shown after the next snapshot
     - status registers at reset values until the next snapshot
     - cleared
   * - core configuration
     - kept
     - kept, the core runs on
     - reset values (``ENABLE`` is 0)
   * - configuration update in flight
     - completed after the reset
     - completed after the reset with the last written set.
       ``STATUS.CONFIG_PENDING`` reads 1 until the core has acknowledged it.
     - an update written before the reset is discarded
   * - tile done or overrun not yet shown
     - kept and shown after the reset
     - kept and shown after the reset
     - discarded
   * - ``STATUS.CORE_IN_RESET``
     - 1 while the core's synchronized reset is asserted, seen up to 3
       ``fabric_clk`` cycles late
     - reset value, then follows the core
     - 1 after the fabric reset ends, until the core leaves reset

No stream port transfers in a cycle in which the core's synchronized reset is
asserted, and a beat that a port takes before then is handled whole. A tile
whose last point beat and last descriptor have both been taken by then is
completed, a beat that cuts a tile at 1,024 points sets the overrun, and both
are shown after the reset. A core reset alone therefore neither creates nor
loses a tile-done or overrun event, and a fabric reset alone neither creates,
loses nor changes a command or a configuration update. After a fabric reset
alone the registers read their reset values while the core keeps the
configuration it had, so software must write the whole configuration set
again.

AHB access during a fabric reset
--------------------------------

An address phase that is taken while the fabric logic is in reset is captured by
flops that the reset does not clear. ``ahb_hreadyout`` is held at 0 for its data
phase until the reset has ended, and the access is then performed on the
registers as the reset left them, with the usual OKAY or ERROR response. No
access is lost. A write whose data phase ends at the first or second
``fabric_clk`` edge after ``fabric_rst_n`` falls reaches the core. One that
ends at the third or fourth edge may instead complete with OKAY and be undone by
the reset, exactly as if the reset had followed it, and then it does not reach
the core. The synchronized reset first acts at one of those two edges. An ERROR
response that has started when the reset arrives is finished. The capture flops
load from the bus in every cycle with ``ahb_hready`` at 1, so the bus must show
at least one cycle with ``ahb_hready`` at 1 during a fabric reset before the
first transfer.

First cycle after a reset
-------------------------

An AHB address phase taken at any edge after ``fabric_rst_n`` has risen is
answered correctly. It gets zero wait states from the fourth edge on, and at the
first three edges it may be held until the synchronized reset has fallen. After
a core reset, ``pt_in_ready`` rises once the synchronized reset has fallen. The
rest of a cut input tile is then taken and dropped whatever ``ENABLE`` is, and a
new tile needs ``ENABLE`` at 1. A beat offered in the first cycle after the
reset waits until it is taken.

A configuration write or a ``COMMAND`` write performed at any time after
``fabric_rst_n`` has risen is delivered to the core, also while the joint clear
of a joint reset is still running at the fabric end. A write that falls in the
clear is sent once the clear is over, and ``CONFIG_PENDING`` reads 1 until the
core has acknowledged it.

Cut tiles
---------

A core reset in the middle of an input tile leaves the ingest flag that marks an
open input tile set, since only a joint reset clears it. When the core leaves
reset, every beat up to and including the next beat with ``pt_in_last`` at 1 is
accepted and dropped, so the rest of the cut tile is never taken as a new tile.
A core reset in the middle of an output tile ends both streams without a last
beat, and the receiver must drop the partial tile.


Meeting requests
================

The table gives the outcome wherever two requests meet on one address, buffer or
resource. Where the order is free, every order shown is allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two records of one bucket in one read pair
     - lane 0 takes offset o and lane 1 takes o + 1, in different banks. Equal
       codes leave in order of arrival.
   * - two records of different buckets whose offsets fall in one bank
     - one is written and the other waits in the bank's conflict queue. Only
       the cycle count changes.
   * - a conflict queue reaches ``QUEUE_DEPTH`` - 2 entries, 3 at the chosen
       depth of 5 (hold)
     - reads stop and the pairs in flight are read again. No record is lost,
       duplicated or counted twice. Only the cycle count changes.
   * - ``pt_out_ready`` or ``node_out_ready`` held at 0
     - the other stream runs until the emitter's buffer for the held stream is
       full, then both wait. Nothing is lost.
   * - AHB access during a core reset or during a tile
     - performed as usual with OKAY and no wait state. Status shows the last
       snapshot.
   * - AHB access during a fabric reset
     - held with ``ahb_hreadyout`` at 0 until the reset ends, then performed
   * - AHB write whose data phase ends at the first or second ``fabric_clk``
       edge after ``fabric_rst_n`` falls
     - performed, and delivered to the core
   * - AHB write whose data phase ends at the third or fourth ``fabric_clk``
       edge after ``fabric_rst_n`` falls
     - completes with OKAY, and is either performed and delivered to the core
       or undone by the reset without reaching it
   * - configuration write during a tile
     - takes effect from the first tile that starts after the core has
       acknowledged it. The tile in progress keeps its configuration.
   * - configuration write during a core reset
     - delivered, and in force for the first tile after the reset
   * - configuration writes in consecutive cycles
     - the last written value reaches the core. A tile may start with an
       intermediate whole set while ``CONFIG_PENDING`` is 1.
   * - read of a register in the cycle after a write to it
     - returns the value written
   * - write of 1 to an ``IRQ_STATUS`` bit in the cycle a snapshot sets it
     - the bit stays set
   * - ``COMMAND`` clear and a tile completion
     - in one core cycle the clear wins and the tile is not counted. Seen from
       the bus the order is free.
   * - ``CTRL.ENABLE`` cleared during an input tile
     - the tile is taken to its last beat, and no further tile is accepted
   * - core and fabric resets that overlap by less than 16 ns, or whose pins
       are less than 9 ns apart
     - taken as a joint reset or as two resets alone, each crossing cleared at
       both ends or at neither
