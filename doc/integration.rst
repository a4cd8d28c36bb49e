=============================
Gangjin-KDT integration notes
=============================

Gangjin-KDT is the k-d tree builder of the lidar perception accelerator, a flat
ASAP7 block named ``kdtree_builder`` of 191.16 x 127.44 um. It abuts the binner
on its west edge, faces the NoC bridge across a channel on its east edge, and
takes the AHB-Lite fabric, clocks, resets and scan on its south edge. The chip
has one builder, which is idle through most of each lidar sweep. Port and
register behaviour is given in the Gangjin-KDT interface specification, and
these notes cover what the chip must provide around the block and how it uses
the hand-off views.

The figures below are those of run p19, one ``make signoff`` from a clean
checkout, which built the frozen database and the kit update's ECO database and
signed off both. They are of the frozen database unless the text says otherwise,
and the ECO's differences are given under Kit update. A figure of another run
names it.


Pins
====

Every signal pin lies on the die edge. The north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 38

   * - ports
     - edge
     - layer
     - pins
     - position (run p19)
   * - ``pt_in_*``
     - west
     - M4
     - 133
     - y = 54.8 to 114.6 um
   * - ``pt_out_*``
     - east
     - M4
     - 133
     - y = 17.5 to 76.5 um
   * - ``node_out_*``
     - east
     - M4
     - 67
     - y = 56.8 to 76.4 um
   * - ``ahb_*``, ``irq``
     - south
     - M5
     - 87
     - x = 0.8 to 15.4 um
   * - clocks, resets, ``scan_*``
     - south
     - M5
     - 21
     - x = 5.4 to 175.1 um, ``core_clk`` at x = 95.58 um

The buses keep their bit order along the edge. The exact position, layer and
order of each pin are in the pin list of the hand-off views. The supply pins
``VDD`` and ``VSS`` are the M9 straps, which run north to south over the whole
height of the die, 1.6 um wide at a 10.8 um pitch, 17 for each net.


Clocks
======

``core_clk`` (1.0 GHz) comes from the accelerator's clock spine, and the NoC
bridge and the binner must be clocked from the same matched spine.
``fabric_clk`` (400 MHz) is asynchronous to ``core_clk`` and needs no phase
relation to it. Both clocks must run whenever either reset is asserted, because
every reset in the block acts synchronously. While the block is idle its root
clock gate stops the core clock behind it, and the clocks at the pins keep
running.

The port budgets count from the mean clock arrival at the block's registers, so
the chip balances its spine to that mean rather than to the clock pin. The
spine must clock the binner's and the NoC bridge's registers when the block's
registers see the edge, which is the mean arrival below after the edge at the
block's ``core_clk`` pin, and the AHB-Lite fabric likewise for ``fabric_clk``.
The block's insertion delay target is
at most 350 ps at the slow corner, from the ``core_clk`` pin to every register
and SRAM clock pin.

.. list-table:: Clock arrival at the registers, run p19 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``core_clk`` mean, sign-off (``BUFx4`` at the pin)
     - 264.2
     - 203.6
     - 173.6
   * - ``core_clk`` mean, timing views (ideal edge at the pin)
     - 234.4
     - 186.8
     - 162.7
   * - ``core_clk`` clock-tree path of the views, rising edge, early to late
     - 202.2 to 275.1
     - 160.3 to 226.0
     - 136.7 to 202.2
   * - ``fabric_clk`` mean, sign-off (``BUFx4`` at the pin)
     - 84.9
     - 65.4
     - 55.6
   * - ``fabric_clk`` mean, timing views (ideal edge at the pin)
     - 69.5
     - 56.0
     - 49.2

The sign-off constraints drive every input, the clock pins included, from a
``BUFx4``, which adds about 30 ps at SS. The timing views are made without that
driver, so the chip adds its own clock buffer's delay once. At SS the
project's insertion-delay measurement on run p19 (midway between early and late
arrival, with the sign-off driver) gives 238.7 to 295.8 ps with a mean of
264.1 ps, within the 350 ps target. The latest arrivals are at a scatter
conflict queue, where the late arrival with OCV is 320.8 ps.

The port registers sit near the mean arrival, and the budgets take their
spread as part of the block's share. Sign-off allows 50 ps on ``core_clk`` and
125 ps on ``fabric_clk``. In run p19 the port register furthest from the mean
at SS is 18.6 ps early on ``core_clk`` (``emitter.point_skid[39]``) and 4.0 ps
late on ``fabric_clk``.


Resets
======

Each reset is active low and asynchronous at its pin, and is released
synchronously inside the block. Each pin feeds only the first stage of its own
synchronizer, of three flops in the core domain and two in the fabric domain,
so the chip's reset tree needs no timing relation to either clock. The block
bounds its own wire from the pin to that stage at 1 ns. The minimum lengths are
derived in the Gangjin-KDT specification (section Resets), and the chip must
apply at least these:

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

No port accepts a transfer while the logic behind it is in reset. The windows,
counted from the pins, are given in the interface specification (section
Resets).

At power-up both resets are asserted together with both clocks running, for
longer than each minimum. This is a joint reset, which also clears every
crossing. The resets may be released in either order.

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

A core reset alone can be used to recover the data path. It drops every tile not
yet completed, including one that waits for its sort, and clears the statistics,
and the configuration is kept. The NoC bridge must learn of a core reset, from
the same reset or from the system controller, and drop the partial output tile,
which has no last beat. The binner may finish the cut input tile or start again
with a fresh tile, but the block drops every beat up to and including the next
``pt_in_last`` either way, so a binner that restarts should first close the cut
tile with a last beat.

A fabric reset alone returns the registers to their reset values while the core
keeps running on its configuration. Software must then write the whole
configuration set and ``CTRL`` again, or the next configuration update will
carry the reset values to the core.


Port timing
===========

The budgets in the interface specification (section Port timing) are the
external share of each cycle, counted from the mean clock arrival. The block's
share is the rest of the period, less the clock uncertainty.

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
arrival with no help from the block. Sign-off loads the west outputs with 4 fF
and every other output with 10 fF.

In run p19 the worst output path in ``func`` has 193.8 ps of setup slack at SS
(``pt_out_data[32]``), and the worst output hold slack is 42.9 ps at FF
(``node_out_data[60]``). The run meets setup and hold in both modes at every
corner, with worst slacks of 30.0 ps for setup at SS and 4.2 ps for hold at
FF, both on paths inside the block.

The table below gives the arcs at the block's pins in the ``func`` timing
views of run p19's frozen database, and is generated from those
views by ``make port-arcs``. Setup and hold count from the ``core_clk`` or
``fabric_clk`` pin with the block's clock tree included, and each arc is the
worst over the registers behind its port. Each setup or hold figure is the
largest value in any rise or fall constraint table of the group's ports.
Clock-to-output is interpolated at the sign-off load, and its range runs
from the earliest to the latest rise or fall delay over the group's ports. The
reset pins carry setup arcs only. The ``scan_out`` arcs are those of the last
flop of each chain, which the ``func`` constraints do not time.

.. include:: port_arcs.rst


Streams
=======

The binner must hold a beat, unchanged, until ``pt_in_ready`` takes it, and end
every tile of 1 to 1,024 points with ``pt_in_last``. A tile that runs past 1,024
points is cut there, the rest of it is dropped and ``IRQ_STATUS.OVERRUN`` is
set. ``pt_in_ready`` is low from the last beat of a tile until that tile has
been sorted, about 4,000 of the roughly 4,500 cycles of each tile in steady
state, so the binner must buffer or wait through that time. It also stays low
between tiles while ``CTRL.ENABLE`` is 0. When the block wakes from idle, it
takes the held beat at the third ``core_clk`` edge after the one that samples
``pt_in_valid``, at the latest.

The NoC bridge must accept each output stream without waiting for progress on
the other. Both streams are fed from one read of the sorted tile, so a bridge
that waits for a point before it takes a descriptor, or the reverse, can
deadlock the block. Either ready may be held low for up to
1,000 consecutive cycles. The two streams of one tile end before those of the
next tile start, and each ends with its own last beat.


Interrupt
=========

``irq`` is a level on ``fabric_clk``. The handler reads ``IRQ_STATUS``, writes
the bits it has seen back as 1 to clear them, and then reads the statistics it
needs. A snapshot loaded in the cycle of the clear or later sets its bit again,
and every tile whose snapshot was loaded before the clear is already counted in
the statistics read after it. Reading the statistics before the clear loses a
tile whose snapshot is loaded between the read and the clear, because the clear
also removes that tile's ``TILE_DONE`` and no interrupt follows until another
tile completes. Several tiles can complete before the handler runs and then set
``TILE_DONE`` only once, so software counts tiles from ``TILE_COUNT`` rather
than from interrupts. The statistics are loaded no later than the interrupt bit
that they explain. ``OVERRUN`` reports a tile of more than 1,024 points from the
binner.


Power
=====

The chip feeds the block where the accelerator's bumps land on its M9 straps.
Sign-off takes bumps at a 50 um pitch for each rail, the VSS array offset by
half a pitch in both axes from the VDD array, and 16 um pads (positions in the
Gangjin-KDT specification, section Power grid). Since the straps run north to
south at a 10.8 um pitch, a bump array at another offset still lands on straps
of both nets, but the chip must confirm the positions and give the block its
real feed points.

Static IR drop is at most 2% per rail, with each SRAM taken at 3 mW. The block's
figure is taken with ideal supplies at its feed points (42 for VDD and 24 for
VSS). Drops in a hierarchy add, so the chip's own drop up to those points comes
on top of the block's, and the two share the rail's budget. Where the
accelerator's budget for a rail is the same 2%, the chip keeps the rest, as in
the last column.

.. list-table:: Static IR drop, run p19, estimate (SRAMs at 3 mW)
   :header-rows: 1
   :widths: 20 20 20 40

   * - rail
     - block's drop
     - at
     - left of 2% for the chip
   * - VDD
     - 0.96% (6.7 mV)
     - a hold buffer at (147.9, 106.1) um
     - 1.04% (7.3 mV)
   * - VSS
     - 1.84% (12.9 mV)
     - SRAM ``banks[0]`` at (26.8, 41.4) um
     - 0.16% (1.1 mV)

Run p19 leaves the chip little of the VSS budget.

In run p19 the whole block takes 59.97 mW on the sustained workload at TT, of
which 44.98 mW is the SRAMs (an estimate, from the typical-only SRAM view and
the 3 mW a macro). Idle standard-cell power, with both clocks running and no
tile, is 1.498 mW against 14.996 mW at full load, 10.0% (the limit is 15%).


Scan
====

Scan has eight chains, with chains 0 to 6 on ``core_clk`` and chain 7 on
``fabric_clk``, shifted at 100 MHz with ``scan_en`` at 1. The scan flops have a
QN output only, so every flop inverts the data that it passes on, and whether a
whole chain inverts depends on its length and on the inverters between stages.
The chain order and the polarity at each flop are written with the hand-off
views.

.. list-table:: Scan chains, run p19
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 5
     - ``core_clk``
     - 1,200 each
     - not inverted
   * - 6
     - ``core_clk``
     - 1,196
     - not inverted
   * - 7
     - ``fabric_clk``
     - 341
     - inverted

The scan ports are timed in shift mode at 2.5 ns each way against the mean
clock arrival, with a minimum delay of 0. In run p19 the hold slack from
``scan_in`` to the first flop of each chain is at least 38.6 ps at SS, 20.9 ps
at TT and 12.1 ps at FF, in each case at ``scan_in[7]``. The chip can
therefore change ``scan_in`` at the mean clock arrival. The worst output hold
slack in shift mode is 41.9 ps at FF (``scan_out[7]``).


Hand-off views
==============

The block is handed off twice, first as the frozen database and then as the ECO
database after the kit update. Make builds the views of each from its routed
database and its sign-off parasitics, and checks each view by reading it back.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - target
     - views of
   * - ``make views-frozen``
     - the frozen database, into ``build/views/frozen``
   * - ``make views-eco``
     - the ECO database, into ``build/views/eco``
   * - ``make views``
     - both

``make views-build`` makes the views of another database, given by
``VIEWS_RESULTS`` (the folder of ``6_final.odb`` and ``6_final.gds``),
``VIEWS_SPEF_DIR`` (the sign-off parasitics, one ``CORNER.spef`` a corner) and
``VIEWS_OUT``. Make stops unless the database and the mode constraints are
those that the sign-off report beside the parasitics (``VIEWS_REPORT``) was run
on. One database takes about 5 minutes on two threads (run p19), most of it in
the six timing-model sessions.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - content
   * - ``kdtree_builder.gds``
     - the layout as signed off (``6_final.gds``). Its SRAM cells are empty,
       since ``fakeram_256x64`` has no layout in the kit, and the chip merges
       the memory's own layout by cell name.
   * - ``kdtree_builder.lef``
     - abstract with the pins on their edges and layers, the supply straps as
       pins, and obstructions on every occupied layer
   * - ``kdtree_builder_MODE_CORNER.lib``
     - timing model for modes ``func`` and ``shift`` at SS, TT and FF
   * - ``kdtree_builder.v``
     - netlist of the routed block with scan, without taps, fill and decap
   * - ``kdtree_builder_CORNER.spef``
     - sign-off parasitics at SS, TT and FF
   * - ``kdtree_builder_MODE.sdc``
     - constraints of each mode (``func`` and ``shift``)
   * - ``kdtree_builder_pins.csv``
     - every signal port with its direction, edge, layer, centre, size and
       order along the edge
   * - ``kdtree_builder_scan_chains.csv``
     - every chain in shift order, with the polarity at each flop against
       ``scan_in``

Each timing model is written in an OpenROAD session of its own, with one corner
loaded and its sign-off parasitics read, because with several corners loaded
the fast model takes the slow corner's clock-to-output. It is made from the mode's
constraints without ``set_driving_cell`` and ``set_load``. The model generator
would otherwise count the sign-off driver into every arc, the clock pin's too,
and an output's sign-off load into its clock-to-output arcs, which the chip's
own drivers and loads then add to again. The clock gates' arcs are read as
sign-off reads them, without the kit's enable condition, under which OpenSTA
would pass no edge through a gate held open and leave the registers behind it
unclocked in shift mode.

The models must be read with the following in mind:

* The arcs count from the clock pin with the block's tree included, so the chip
  times the block with propagated clocks. With an ideal clock, OpenSTA takes the
  ideal edge as the arrival at the block's registers and subtracts the model's
  clock-tree path.
* The models hold no OCV. The chip's own derates on the block's arcs stand for
  it.
* A clock-to-output arc gives the latest arrival for both early and late. In run
  p19 the earliest arrival at an output is up to 17.3 ps before the model's at
  FF (28.9 ps with 5% OCV), at ``pt_out_valid``, so hold at the receivers must
  keep that margin.
* The ``func`` models hold ``scan_en`` at 0. They carry no arc on ``scan_in`` or
  ``scan_en``, and the ``scan_out`` arcs that they do carry are not timed in
  ``func``. The ``shift`` models time the chains at the shift budgets.
* The reset pins carry setup arcs from the block's 1 ns wire bound. They are
  asynchronous and are not timed against the clocks at the chip.
* The 30 output bits that the design holds constant and the 18 input bits that
  it does not read (``pt_in_keep[0]``, ``ahb_htrans[0]`` and
  ``ahb_hwdata[31:16]``) carry no arc.
* ``VDD`` and ``VSS`` appear in the Liberty as inputs without arcs.
* The three SPEF files are alike, since one set of extraction rules serves every
  ASAP7 corner.

The SDC files are the block's own sign-off constraints. They read
``/opt/signoff/sdc.tcl``, which sets the port delays against the mean clock
arrival on the loaded layout, so they are meant for timing the block alone.

Make checks that the abstract reads back in OpenROAD over the technology LEF,
with every pin of the pin list at its position and layer and ``VDD`` and
``VSS`` as supply pins. It reads each Liberty back in OpenSTA, checks that every
port of the pin list is in it, and times one input and one output through it in
a wrapper. For run p19 all of these passed, the pin list holds all 441 signal
ports, the netlist equals the one that sign-off exports from the same database,
and the length, polarity and end flops of each chain agree with the chain that
the scan shift simulation traced. Against flat timing of the layout without
drivers, loads and OCV, the FF model's clock-to-output equalled the latest
arrival within 0.01 ps at each of the 204 outputs that ``func`` times (all but
``scan_out``), and at SS the setup and hold arcs of ``pt_in_valid`` and
``pt_in_data[5]`` equalled their port paths.

The SRAM has a typical-only Liberty view, derated by 10% each way in sign-off,
so every figure that depends on it is an estimate. These are the SRAM access
paths inside the block, the power and the IR drop. The port arcs of the views
rest on standard cells alone, since every port is registered at the edge.


Kit update
==========

The late kit update bans x1 buffers and inverters in every threshold flavour,
all SLVT flops and four-input AOI and OAI cells, and raises wire capacitance by
10% on M1 to M4 and 5% on M5 to M7. The block takes it by an ECO on the frozen
routed database. The ECO keeps the outline, the pins and their order, the
registers and the function, so the ECO views replace the frozen views one for
one. Its timing views are made from its own sign-off parasitics at the new
capacitance, and the chip should time against those once they are handed off.

Release 1.1 is run p19's frozen database and the ECO database that ``make
kit-eco`` built from it in the same ``make signoff`` run (run record "Run p19:
make signoff from a clean checkout"). The ECO swapped 7,158 x1 inverters for
``INVx2`` one for one and added 153 buffers, and both databases gave SIGNOFF
PASS. Against the frozen views the ECO views differ as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen
     - ECO
   * - ``core_clk`` mean arrival of the models, SS / TT / FF
     - 234.4 / 186.8 / 162.7 ps
     - 238.0 / 189.6 / 165.1 ps
   * - ``fabric_clk`` mean arrival of the models, SS / TT / FF
     - 69.5 / 56.0 / 49.2 ps
     - 70.0 / 56.4 / 49.6 ps
   * - ``core_clk`` insertion delay at the clock pins, SS
     - 238.7 to 295.8 ps
     - 243.0 to 301.1 ps
   * - port-register skew (sign-off, SS)
     - 18.6 ps
     - 18.7 ps
   * - worst setup at SS and hold at FF (sign-off)
     - +30.0 ps and +4.2 ps
     - +15.7 ps and +5.5 ps
   * - static IR drop (sign-off, bump feed points)
     - 1.84%
     - 1.85%
   * - power at TT on the workload
     - 59.97 mW
     - 60.30 mW

The table in Port timing above is generated from the frozen views of this
release. Release 1.0 (run p12, the RTL before the reset mend) is superseded.
