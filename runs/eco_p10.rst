Run p10: the second round of the routed repair and the kit update's ECO
=======================================================================

This record continues run p10 (run record "Run p10: run p9's flow again with the
routed repair") in the same clone and database. It is still not a clean ``make
signoff``: the first repair round ran at commit 95c3a73, and the second round, the
final stage, the sign-off, the own checks and the views below at commit ba13efb,
with the testbench of commit 2ca7f28. All runs used 12 threads for routing.

Second round of the routed repair
---------------------------------

``make route-repair-round ROUND=2 NUM_CORES=12`` started from the first round's
database (kept as ``5_route_round1.odb``). A first attempt at commit 5e3cf32
stopped with EST-0104 at its first data leaf buffer, before it had saved anything:
the fillers' supply pins, which the first round had joined, left nets marked for a
new estimate (specification, Routed repair). Commit ba13efb mends that, and the
round then ran through in 1 h 10 min.

=======================================  ==========================================
step                                     result
=======================================  ==========================================
clock pins at TT (``clock_leaves.tcl``)  8,691 read, worst 49.8 ps, none over 50 ps
routed database as read (SS and FF)      setup +13.11 ps, hold -6.43 ps (the SE
                                         path from ``scan_en`` that the flow
                                         constraints now time), 21 slew misses, no
                                         capacitance miss
data pins over 300 ps                    138,494 read, worst 408.0 ps, on 9 nets; 13
(``slew_leaves_edit.tcl``)               buffers (2 ``BUFx8``, 11 ``BUFx4f``)
repair                                   45 slew misses against the 20% margin, 6
                                         buffers in 45 nets; setup 6 endpoints, 1
                                         buffer and 1 pin swap; hold 17 endpoints,
                                         13 hold buffers
routing                                  64 touched nets and 120 more at pins of new
                                         or moved cells; markers 2,071, 92, 33, 2,
                                         2, 0 in six passes (47 min in the first
                                         two), 24.3 GB peak; 76 of the 56,340 other
                                         nets changed by the router
read again after routing                 setup +33.22 ps, hold +6.45 ps, no slew or
                                         capacitance miss; ``eco_state.py``:
                                         nothing left to repair
=======================================  ==========================================

The 9 nets with data pins over the target were five nets that the first round had
routed (four of them driven by its repair buffers, which it had sized with no
estimate of their wires), one net that its router had changed, and three nets that
it had not touched: the ``BUFx16f`` net ``net12351`` (15 loads, which got three
buffers), ``net6377`` (two buffers) and the enable of scatter queue 6's clock gate. ``make final NUM_CORES=12`` then took 3 min.

.. image:: route_p10_r2.png
   :alt: layout of run p10 after the second repair round

The picture is drawn by ``make picture`` from the final database
(``PLACED=.../6_final.odb``).

Sign-off
--------

``signoff run signoff/kdtree_builder.toml -j 8 --out build/signoff/kdtree_builder
--record`` in the run's clone, with the pending list of commit ba13efb, gave
SIGNOFF FAIL with 24 checks passing: gatesim, slack and electrical failed only
because nothing failed under their pending rows any more ("remove the row"). With
those three rows removed, the same command at ``-j 3`` (31 min, beside the kit
update's ECO) gave **SIGNOFF PASS**, 27 checks passing; not applicable: lock,
frozen, antenna, rebuilt, levels, faults and record. The clone's
``runs/signoff.csv`` holds its figures; this repository's keeps run p9's record,
since run p10 is not a clean run.

=======================================  ==========================================
item                                     run p10 after the second round (after the
                                         first)
=======================================  ==========================================
setup, func, SS / TT / FF                +47.2 / +170.5 / +230.7 ps (+37.4 / +152.8
                                         / +217.1)
hold, func, SS / TT / FF                 +22.5 / +13.9 / +6.5 ps (+22.5 / +13.2 /
                                         +0.5)
setup, shift, SS                         +577.3 ps (+577.3)
hold, shift, SS / TT / FF                +22.5 / +13.9 / +5.5 ps (-19.9 / -22.5 /
                                         -23.1)
slew                                     none over 320 ps; worst 297.2 ps at SS
                                         (21 pins over, worst 408 ps)
capacitance                              none over (none)
clock-pin slew at TT                     worst 49.8 ps (49.8 ps)
port-register skew                       42.1 ps (42.4 ps)
gatesim, synthesized and final           all runs pass from every start (final
netlists                                 netlist: every test failed from seed 3)
equivalence, RTL match, LVS, DRC,        pass
routing, crossings (216)
IR drop, power at TT                     1.84%, 60.4 mW
placed cells, cell area                  55,878, 7,747.6 um2 (55,845, 7,743.6)
coverage, mutants                        99.4% lines, 98.9% branches; 28 of 30, 19
                                         of 20 control
=======================================  ==========================================

The gate-level bench passes from seed 3 because the testbench's interconnect now
holds ``ahb_hready`` high until the first release of ``fabric_rst_n``, as the
integration notes require of the chip's interconnect (specification,
Verification). The same bench passes all 48 runs of each netlist of the first
round's database as well (``signoff run --only gatesim`` there, before the second
round).

Own checks and views
--------------------

``make own-checks NUM_CORES=3`` on the same database after its sign-off: every check
passes. The bound testbench passes its 12 runs with the proof assumptions asserted
and the hold phases observed; the four-state check passes on the RTL and the final
netlist; the scan shift passes on 8 chains (8,667 flops); 5,519 of 55,878 cells are
SLVT (9.88%); the insertion delay at SS in func is 242.7 to 310.2 ps, mean 268.1 ps;
idle power is 1.519 of 15.364 mW (9.9%); the port registers lie within 32.9 ps of
the mean arrival of ``core_clk`` and 9.8 ps of ``fabric_clk`` (placement estimate).

``make views-frozen VIEWS_THREADS=1`` built the hand-off views of the database from
its sign-off parasitics, one timing model a session, and read each back: the
abstract (191.160 x 127.440 um, 441 signal pins, ``VDD`` and ``VSS``) passes, and
each of the six Liberty models holds the 441 ports, 170 inputs with setup or hold
and 212 outputs from a clock. The mean clock arrival that the models count from is
238.0 / 190.0 / 165.6 ps for ``core_clk`` and 68.0 / 55.1 / 48.8 ps for
``fabric_clk`` at SS / TT / FF.
