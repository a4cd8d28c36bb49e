Run p9: make signoff from a clean checkout
==========================================

Run p9 is ``make -k signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit 1fec118 with ``build/`` empty, started at the beginning of a work period with
no other run on the machine for its first hour. It is the first run of the current
flow to reach GDS and sign-off: the frozen RTL (commit 6852e11, ``QUEUE_DEPTH`` 5),
the die of 191.16 x 127.44 um, the 0.544 um M7 straps, the designed top of the clock
tree, clock wires at twice the minimum spacing on M4 to M7, the fanout limit of 24,
and the flow constraints that time hold from ``scan_in`` and to ``scan_out``.

Up to global routing it repeats run p8 at the same thread count: the cell and
buffer counts, the tree's slacks, the global route's wire length and its repair
tables read from p9's logs are p8's (run record "Clock trees of runs p6, p7 and
p6b"). The figures below are read from p9's own logs. Its sign-off ended in SIGNOFF
FAIL, so ``make`` stopped the frozen half before its own checks and views; those
ran afterwards as ``make own-checks`` and ``make views-frozen`` in the same clone.
The kit update's half (``make signoff-eco``) started on the frozen database when the
sign-off ended and had not finished when this record was written.

.. image:: route_p9.png
   :alt: routed layout of run p9

The picture is drawn by ``flow/scripts/picture.py`` from the final database (cells
coloured by kind: SRAMs blue, scan flops red, buffers orange, logic grey; fill
cells and wires are not drawn).

Flow figures
------------

=======================================  ==========================================
stage                                    result
=======================================  ==========================================
synthesis                                50,905 cells
clock tree (estimate)                    setup +39.1 ps, hold +4.8 ps, 2,301 hold
                                         buffers
global route                             0 overflow, 617,676 um; 748 repair and
                                         901 hold buffers, repair tables line for
                                         line those of run p8
detailed route                           34,068, 7,581, 6,733, 313, 22, 10, 10, 0
                                         markers in eight passes; 3 h 52 min at 12
                                         threads, 24.3 GB peak; 511,411 um, 731,371
                                         vias
final                                    55,675 placed cells and 56.9% as
                                         sign-off counts them
=======================================  ==========================================

The detailed route took 1 h 44 min longer than run p2's at 8 threads (2 h 8 min)
for the same marker counts; the clock wires' doubled spacing is the change on the
routing side between the two runs, and its share of the time was not measured.

Sign-off
--------

``signoff run signoff/kdtree_builder.toml -j 12 --out build/signoff/kdtree_builder
--record`` took 16 minutes and ended in SIGNOFF FAIL with 22 checks passing
(placement, size, grid, structure, design, macros, equiv, bench, parasitics,
corners, coverage, lvs, power, exceptions, constrained, sdc, ir, routing, gatesim,
mutants, rtl, goals)::

    FAIL  crossings   unlisted/shift: core_rst_n and fabric_rst_n to their reset
                      synchronizers' first stage have no [[crossing]] entry in shift
    FAIL  electrical  slew: 55 pins over 320 ps at SS (worst 543 ps, _54105_/A2),
                      29 at TT and FF; capacitance: _52349_/Y 25.7 fF (at most 23.04)
    FAIL  slack       setup/func/SS: -20.3 ps, scatter.stage4_bank0[1] to
                      scatter.queues[7].queue.entries[0][44]; 32 of 17,919 endpoints
                      hold/shift: -15.8 / -18.5 / -20.0 ps at SS / TT / FF, scan_en
                      to scatter.set1.counts[9][30] SE, one endpoint
                      pending/hold/func/FF: row of run p2 with nothing under it
    FAIL  clocks      slew/TT: 140.5 ps (at most 60) at
                      scatter.queues[6].queue.entries[1][18]; 9 of 8,667 pins over
                      pending/port_skew: row of run p2 with nothing under it
    FAIL  drc         pending/rule/M7.W.2: row of run p2 with nothing under it;
                      no rule fails

=======================================  ==========================================
item                                     run p9 (sign-off)
=======================================  ==========================================
setup, func SS / TT / FF                 -20.3 / +155.0 / +218.2 ps
hold, func SS / TT / FF                  +22.5 / +13.9 / +5.3 ps
setup, shift SS                          +577.3 ps
hold, shift SS / TT / FF                 -15.8 / -18.5 / -20.0 ps (one endpoint)
clock pins over 60 ps at TT              9, worst 140.5 ps
port-register skew                       passes at every corner (sign-off clocks)
insertion delay, func SS (own script)    243.3 to 332.3 ps, mean 270.7 ps; latest
                                         late arrival 358.7 ps (banks[5]
                                         write data); passes
static IR drop                           1.84% (limit 2%)
power at TT on the workload              60.3 mW
routed wire                              511,412 um, 0 router markers
DRC                                      no judged rule fails (the M7 width rule of
                                         run p2 is gone)
LVS, equivalence, RTL match, gate-level  pass
bench, mutants
=======================================  ==========================================

Causes of the misses
--------------------

The causes were read from the sign-off's timing reports and from the final database.

- Crossings: the configuration listed the two reset pins' crossings for func only;
  the shift constraints time the reset pins as well. The entries now name both modes,
  and ``signoff run signoff/kdtree_builder.toml --only crossings -D run=p9 --out
  build/signoff/p9_crossings`` on this database passes every crossings item. The
  whole sign-off has not run with the corrected configuration.
- Slew and capacitance: 8 nets, all in the centre strip between the SRAM sets
  (y 67 to 92 um): a BUFx2 repair buffer (place6085) driving 16 pins over
  28 x 15 um, a BUFx16f (wire12360) driving 15 pins over 49 um, AND2x2 drivers of
  15 and 14 pins over 42 to 48 um, an AOI21x1 over 51 um (the capacitance miss as
  well) and an OA21x2 over 70 um. Global routing repaired slew on its own wire
  estimate; the routed wires of the centre strip are longer than that estimate.
- Setup: the launch clock of ``scatter.stage4`` passes two delay buffers of the
  tree and arrives at 318.9 ps, the capture clock of the queue at 276.8 ps, so the
  path loses 42 ps to skew; its data path drives fanouts of 11 and 13 from x1 cells
  (OR3x1, NOR2x1, OAI21x1) at 200 to 284 ps slew.
- Shift hold: ``scan_en`` enters through its input buffer in the south-west corner
  and reaches the SE pin of ``scatter.set1.counts[9][30]`` 25 um away, with no delay
  beyond the buffer and a minimum input delay of 0.
- Clock slew: the worst pin's leaf buffer sits 30 um east of it on a leaf net that
  spans 38 um, the kind of leaf that the tree builder places at the centre of a wide
  cluster.

Each of these is a repair on the routed database (resizing and buffering of the 8
nets, a hold buffer on one ``scan_en`` branch, a threshold or size change on the
setup paths, a leaf buffer for the far clock sinks), which the routed repair stage
``make eco`` is meant to carry. That stage has not finished a detailed route on any
database (run record "Routed repair on run p2"), so none of these repairs was made
on run p9.
