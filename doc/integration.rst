=============================
Gangjin-KDT integration notes
=============================

Gangjin-KDT is the k-d tree builder of the lidar perception accelerator, a flat
ASAP7 block named ``kdtree_builder``. It abuts the binner on its west edge,
faces the NoC bridge across a channel on its east edge, and takes the AHB-Lite
fabric, clocks, resets and scan on its south edge. The chip has one builder,
which is idle through most of each lidar sweep. Port and register behaviour is
given in the Gangjin-KDT interface specification, and these notes cover what the
chip must provide around it.


Clocks
======

``core_clk`` (1.0 GHz) comes from the accelerator's clock spine, and the NoC
bridge and the binner must be clocked from the same matched spine. The block's
insertion delay target is 350 ps at the slow corner, and its port budgets count
from the mean clock arrival at its registers, so the chip balances its spine to
that mean rather than to the clock pin. ``fabric_clk`` (400 MHz) is asynchronous
to ``core_clk`` and needs no phase relation to it.

Both clocks must run whenever either reset is asserted, because every reset in
the block acts synchronously. While the block is idle its root clock gate stops
the core clock behind it, and the clocks at the pins keep running.


Resets and bring-up
===================

At power-up both resets are asserted together with both clocks running, for
longer than each minimum in the interface specification (section Resets). This
is a joint reset, which also clears every crossing. The resets may be released
in either order. The crossings are ready within 40 ns after the later release.

The flops that capture an AHB address phase have no reset, so that a transfer
taken during a fabric reset survives it. They load whenever ``ahb_hready`` is
high, so the interconnect must drive ``ahb_hready`` high for at least one
``fabric_clk`` cycle while ``fabric_rst_n`` is low after power-up, as one with a
reset data-phase select does. An interconnect that feeds ``ahb_hreadyout``
straight back as ``ahb_hready`` never defines them, and a random power-up state
can then hold a transfer that is performed after the reset.

After a joint reset ``CTRL.ENABLE`` is 0 and the block accepts no point. The
bring-up sequence is the following:

#. Write ``ORIGIN_X``, ``ORIGIN_Y``, ``ORIGIN_Z``, ``SHIFT`` and, if wanted,
   ``SKEW_SEED``.
#. Write ``CTRL`` with ``ENABLE`` and, for interrupts, ``IRQ_ENABLE`` set.
#. Read ``STATUS`` until ``CONFIG_PENDING`` is 0.
#. Let the binner send tiles.

A core reset alone can be used to recover the data path. It drops the tile in
progress and clears the statistics, and the configuration is kept. The NoC
bridge must learn of a core reset, from the same reset or from the system
controller, and drop the partial output tile, which has no last beat. The binner
may finish the cut input tile or start again with a fresh tile, but the block
drops every beat up to and including the next ``pt_in_last`` either way, so a
binner that restarts should first close the cut tile with a last beat.

A fabric reset alone returns the registers to their reset values while the core
keeps running on its configuration. Software must then write the whole
configuration set and ``CTRL`` again, or the next configuration update will
carry the reset values to the core.


Port timing
===========

The budgets in the interface specification (section Port timing) are the
external share of each cycle. The block's share is the rest of the period, less
the clock uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - ports
     - neighbour
     - neighbour's share
     - block's share
   * - ``pt_in_*``
     - binner, abutting
     - 400 ps of 1,000 ps
     - 600 ps less 30 ps uncertainty
   * - ``pt_out_*``, ``node_out_*``
     - NoC bridge, across a channel
     - 500 ps of 1,000 ps
     - 500 ps less 30 ps uncertainty
   * - ``ahb_*``, ``irq``
     - AHB-Lite fabric
     - 1.1 ns of 2.5 ns
     - 1.4 ns less 75 ps uncertainty

Every input is registered at the edge and every output leaves a flop. The
minimum delays are 0, so a neighbour must meet hold against the mean clock
arrival with no help from the block. The timing views of the block carry these
arcs at both corners.


Streams
=======

The binner must hold a beat, unchanged, until ``pt_in_ready`` takes it, and end
every tile of 1 to 1,024 points with ``pt_in_last``. A tile that runs past 1,024
points is cut there, the rest of it is dropped and ``IRQ_STATUS.OVERRUN`` is
set. ``pt_in_ready`` is low from the last beat of a tile until that tile has
been sorted, about 4,000 of the roughly 4,500 cycles of each tile in steady
state, so the binner must buffer or wait through that time. It also stays low
while ``CTRL.ENABLE`` is 0, and it rises about three cycles after
``pt_in_valid`` when the block wakes from idle.

The NoC bridge must accept each output stream without waiting for progress on
the other. Either ready may be held low for up to 1,000 consecutive cycles. The
two streams of one tile end before those of the next tile start, and each ends
with its own last beat.


Interrupt
=========

``irq`` is a level on ``fabric_clk``. The handler reads ``IRQ_STATUS``, reads
the statistics it needs and writes the bits it has seen back as 1 to clear them.
Several tiles can complete before the handler runs and then set ``TILE_DONE``
only once, so software counts tiles from ``TILE_COUNT`` rather than from
interrupts. The statistics are loaded no later than the interrupt bit that they
explain. ``OVERRUN`` reports a tile of more than 1,024 points from the binner.


Power and scan
==============

The block's supply pins are on M9, and the chip feeds it where the accelerator's
bumps land on its M9 straps. The block keeps its static IR drop within 2% per
rail with each SRAM at 3 mW. Since drops in a hierarchy add, the chip must keep
its own drop to the block's feed points within the rest of the chip-level
budget. The drop is signed off with bumps at a 50 um pitch for each rail, the
VSS array offset by half a pitch in both axes from the VDD array, and 16 um pads
(positions in the specification, Power grid). The M9 straps run north to south
at a 10.8 um pitch, so a bump array at another offset still lands on straps of
both nets, but the top level must confirm the positions and give the block its
real feed points. Idle standard-cell power, with both clocks running and no tile, is at
most 15% of full load.

Scan has eight chains, with chains 0 to 6 on ``core_clk`` and chain 7 on
``fabric_clk``, shifted at 100 MHz with ``scan_en`` at 1. The scan flops have a
QN output only, so each chain inverts between ``scan_in`` and ``scan_out``. The
chain order is written with the hand-off views.


Hand-off views
==============

The block is handed off twice, first as the frozen database and then as the ECO
database after the kit update. Each is built by make from a clean checkout and
contains the following views:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - full layout with the SRAM macros
   * - LEF
     - abstract with the pins on their edges and layers, and obstructions
   * - Liberty
     - timing model at the slow and fast corners
   * - netlist
     - Verilog of the placed and routed block, with scan
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of each mode (``func`` and ``shift``)
   * - pin order
     - the edge and order of every pin, and the scan chain order

The SRAM timing rests on a typical-only Liberty view, derated by 10% in
sign-off, so every figure that depends on it is an estimate.


Kit update
==========

The late kit update bans x1 buffers and inverters in every threshold flavour,
all SLVT flops and four-input AOI and OAI cells, and raises wire capacitance by
10% on M1 to M4 and 5% on M5 to M7. The block takes it by an ECO on the frozen
routed database. The ECO keeps the outline, the pins and their order, the
registers and the function, so the ECO views replace the frozen views one for
one. Its timing views are made at the new capacitance, and the chip should time
against those once they are handed off.
