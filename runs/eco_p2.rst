Routed repair on run p2
=======================

The routed repair stage (``make eco``) reads the routed database before fill
(``5_3_fillcell.odb``), extracts its wires with the platform's rules, repairs slew,
setup and hold at margins of 15 ps and 8 ps on those parasitics, and routes only the
nets that the repair changed. Every other wire is kept exactly. The result is written
as ``5_4_eco.odb`` and copied over ``5_route.odb``, from which ``make final``
continues. The stage was tried on a copy of run p2 with the constraints that p2 was
built with (``flow/constraints`` of that flow), at 6 threads.

Cause of the earlier failure
----------------------------

Three things made the first version route the whole block again.

The database keeps the first global route's guides on every net (613,361 on p2), and
the detailed router routes each net that has guides. On the scratch copy p2e it read
616,874 guides, the old ones and those of the touched nets, and its first pass stood
at 1,001,608 markers and 26 GB after 30% when it was stopped.

With the guides of the untouched nets set aside (12,573 guides left), the router
still took every routed net in as its own routing. Its first pass took 37 minutes and
28 GB, ended at 2,655,189 markers, and the run then stopped with a segmentation
fault::

    Completing 100% with 2655189 violations.
    Error2: bp.y() >= ep.y()( 43461 51723 ) ( 43461 51723 )
    Error: checkConnectivity break, net pt_in_data[82]

The router's own checker also finds faults in wiring that it wrote itself and called
clean: in a 40 um by 37 um window of the unchanged p2 route it reported 97 (58 of them
EOL keep-out), where detailed routing had ended at 0.

Finally, all cells were released before legalization, so that it moved old cells as
well. That touched 1,308 nets. With unchanged cells locked, 496 nets are touched.

Method
------

The stage runs these steps in one session:

1. Extraction and a timing report, then the fillers are removed and every placed
   cell is locked. The pins, masters and places of every net are recorded.
2. ``global_route -start_incremental``, ``repair_design``, ``repair_timing -setup``
   and ``-hold``.
3. Cells whose master changed are released, ``detailed_placement`` moves them and the
   new cells, and every cell is placed again.
4. Each net whose pins, masters or places differ from the record loses its wires. So
   does each untouched net with a wire on M1 or M2, or a via down to them, over a new
   or moved cell, since a fixed wire there cannot give way to the cell's pins.
   ``global_route -end_incremental`` gives the touched nets their guides.
5. The other nets lose their guides for the time being and become special nets. The
   router treats them like the power grid and does not read their own wiring. Their
   shapes in 5 um tiles along the routed nets' guides are copied into special wires
   (segments, vias and patches), so that they remain obstacles.
6. ``detailed_route``. A stop in pin access on a held net (DRT-1231) would release
   that net and route it as well.
7. The special wires are removed and the guides put back. The held nets' original
   wiring was never read or written. Fill, ``global_connect``, an antenna report,
   extraction and the second timing report follow.

The copy was checked on all 55,310 routed nets of p2. Its 1,310,740 segments and vias
matched the database's own path shapes exactly, and its 103,683 patches matched the
distinct RECT entries of the nets in the written DEF. A patch that is odd in both
directions is held 1 nm taller, since a special wire needs an even width.

Results
-------

Timing is read on the in-session extraction, which equalled sign-off's setup slack
on p2. The stage has not yet run to the end, so no repaired timing, wire length or
final marker count exists. The attempts, all on the same copy of p2, are listed here.

========================  ===========  ====================  ===============  ===========  ===========
Attempt                   Nets routed  Markers after pass 0  Last count       Pass 0 time  Peak memory
========================  ===========  ====================  ===============  ===========  ===========
all guides (p2e)          every net    1,001,608 at 30%      stopped          over 9 min   26 GB
touched guides only       496          2,655,189             crashed          37 min       28 GB
held nets                 538          2,177                 58 at pass 6     10 min       38 GB
held nets and neighbours  1,303        8,612                 1,953 at pass 2  14 min       22 GB
========================  ===========  ====================  ===============  ===========  ===========

The first three attempts read the flow constraints of the day, with 141 hold
buffers. The last read those of p2 itself, and its repair inserted 104 slew
buffers in 143 nets and resized 8 cells, swapped the threshold voltage of 6 cells for
setup, and inserted 106 hold buffers. Legalization moved only those 224 cells, by
9.6 um at most. That touched 445 nets, and 816 held nets ran over the new and resized
cells. Pin access took 5.5 minutes.

Before the repair, p2 reads as follows.

=====================================  ==========
Quantity                               p2 routed
=====================================  ==========
worst setup slack (ps)                 -7.72
setup TNS (ps)                         -10.47
worst hold slack, scan enable (ps)     -83.87
hold TNS (ps)                          -347.05
slew misses                            48
capacitance misses                     0
markers                                0
wire length (um, database)             505,044
=====================================  ==========

The run with held nets but without their neighbours stalled at 58 markers (32 shorts
and 9 EOL keep-out on M2), which fits fixed wires over new cells. The run with
neighbours was stopped at 11:11 UTC in its third pass, with 3 GB of memory left on
the machine while a full detailed route ran beside it.

Kit update on a copy of run p2
------------------------------

``make kit-eco FROZEN_RUN=p2 NUM_CORES=3`` copies p2's results to
``build/flow/p2_eco`` and runs the stage with the kit swaps as its edit
(``ECO_EDIT``), the updated extraction rules and the updated layer RC. It ran
beside the detailed route of run p8, so each attempt was stopped before its
router could take the memory that p8 needed.

At the updated capacitance, before any change, p2 reads -33.9 ps of setup at SS
(TNS -644.6 ps), -86.8 ps of hold (the scan-enable paths of the flow constraints),
and 79 slew misses. After the 7,323 swaps of ``INVx1`` to ``INVx2`` (no split, no
change of flavour) it reads -33.0 ps (TNS -266.9 ps) and 77 slew misses. The repair
that follows inserted 1,432 buffers in 930 nets, nearly all for the fanout limit of
24 that came into the flow constraints after p2 was placed, sized 68 cells (49 of
them by threshold voltage) for setup and inserted 192 hold buffers. Legalization
moved no cell more than 9.8 um.

=============================================  ============  ============  ============
rule for the nets to route                     touched nets  more at the   held nets
                                                             new cells
=============================================  ============  ============  ============
a net is touched when a cell's master          17,337        16,584        not reached
changes; whole cells count
a net is touched when its pin shapes change;   8,860         20,525        27,592
pins and 100 nm around them count
the same; pin shapes alone count               8,860         14,223        33,894
=============================================  ============  ============  ============

Since ``INVx2`` has the pin shapes of ``INVx1``, the swaps that kept their place
touch no net, and the touched nets fell to 8,860. The held wires that cross a pin
of a new or moved cell still take in 14,223 more nets: M2 runs over nearly every
pin. The first attempt's incremental global route also stopped in the router's
loop that takes the clock rule off one net at a time (GRT-0273), with 17,337
nets; the later ones routed globally without it.

The last attempt reached detailed routing with 23,083 nets to route. Its first pass
stood at 7,958 markers at 30% after about 25 minutes, at 19 GB and growing, and was
stopped there, with 6 GB left on the machine beside p8's detailed route.

Open items
----------

- The stage has not finished on p2. Its router takes 20 to 22 GB whatever the number
  of nets routed, much like a full route, so it cannot run beside a full detailed
  route on this machine, and the stubborn passes took one attempt to 38 GB.
- Each of the first two passes still visits the whole block (14 minutes each with
  1,303 nets), so the stage will not finish in 30 minutes.
- Rerouting every held net with a wire on M1 or M2 over a new or moved cell is broad:
  816 nets for 224 cells. Whether it removes the stall at 58 markers is unproven.
- The 5 um tiles covered 949 of about 1,020 tiles on p2, so they save little.
- The release of a held net after DRT-1231 has never been exercised.
- New and changed nets have no parasitics during the repair (EST-0027), so the
  repairs see them without wire load. Only the second extraction shows their effect.
- Antenna rules are only reported, and the router's markers were never compared with
  sign-off's DRC on a repaired layout.
- Clock nets carry a non-default rule in newer runs. Their held shapes take the
  rule's width, but rerouted clock nets were not seen.
- For the kit update the stage routes 23,083 of p2's 55,352 nets, since held M2
  wires run over the pins of the 2,701 moved inverters and the new buffers. That is
  close to a whole route, and it has not been run to the end.
