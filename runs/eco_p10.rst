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

Kit update ECO
--------------

``make kit-eco NUM_CORES=12`` at commit ba13efb copied the second-round results to
``build/flow/eco`` and ran the routed repair stage on the copy with the kit update's
swaps as its first edit, at the updated capacitance (``make kit`` built the updated
technology; its check read back x1.10 on M1 to M4 and x1.05 on M5 to M7 from the
generated extraction rules and layer RC, with resistance unchanged). One round was
enough, and the whole target took 2 h 3 min with ``make final``.

=======================================  ==========================================
step                                     result
=======================================  ==========================================
frozen database at the new capacitance   setup +17.21 ps, hold +6.51 ps, no slew or
(SS and FF, the stage's reading)         capacitance miss (at the installed
                                         capacitance: +33.22 ps and +6.45 ps)
swaps (``kit_swap.tcl``)                 7,349 banned instances, every one an x1
                                         inverter, each swapped one for one for
                                         ``INVx2`` of its flavour, none split; 2,801
                                         overlaps with a neighbour to legalize
after the swaps                          setup +26.32 ps, hold +2.97 ps, 1 slew miss
data pins over 300 ps                    138,527 read, worst 320.3 ps, on 6 nets; 8
                                         buffers
repair                                   102 slew misses against the 20% margin, 62
                                         buffers in 102 nets; no setup endpoint
                                         below the 15 ps margin; hold 81 endpoints,
                                         83 hold buffers
routing                                  6,278 touched nets and 14,798 more at pins
                                         of new or moved cells; markers 42,381,
                                         5,480, 3,356, 155, 14, 0 in six passes
                                         (1 h 48 min), 23.9 GB peak; 1,208 of the
                                         35,601 other nets changed by the router
read again after routing                 setup +22.01 ps, hold +4.83 ps, no slew or
                                         capacitance miss; ``eco_state.py``:
                                         nothing left to repair
=======================================  ==========================================

The legalization of the wider inverters moved enough neighbours that the ECO
routed 21,076 of the 56,677 nets again, so its detailed route is nearly as long
as the frozen run's (1 h 48 min against 2 h 17 min).

Own checks of the kit update (``make kit-checks``): ``banned_cells.py`` finds no
banned cell in the ECO netlist (56,039 instances) and, as its check on a bad input,
7,349 in the frozen netlist (6,017 RVT, 1,320 SLVT and 12 LVT ``INVx1``).
``eco_count.py`` counts 7,349 one-for-one swaps, 153 added cells (8 data leaf, 62
repair and 83 hold buffers), none removed and none of another master: 153 changed
instances, 0.27% of the 55,886 frozen instances against the limit of 6%.

.. image:: eco_p10.png
   :alt: layout of run p10's kit-update ECO database

The picture is drawn by ``make picture`` from the ECO's final database
(``PLACED=build/flow/eco/.../6_final.odb WORK=build/flow/eco``); at this scale it
matches the frozen one: the ECO's legalization moved cells 792 um in all and
9.9 um at most.

ECO sign-off
------------

``signoff run signoff/kdtree_builder_eco.toml -j 12 -D frozen=. -D run_eco=eco --out
build/signoff/kdtree_builder_eco --record`` in the run's clone first gave SIGNOFF
FAIL with 27 checks passing: only crossings failed, on the two reset pins into their
synchronizers, which the ECO configuration listed for ``func`` alone (the frozen
configuration had listed them for both modes since run p9). With the configuration
of commit 74db3aa the same command (13 min) gave **SIGNOFF PASS**, 28 checks
passing; not applicable: lock, antenna, rebuilt, levels, faults and record. The
corners use the updated extraction rules, equivalence is against the frozen netlist,
and the frozen check (ports, logic, pins, pin order, outline, and the M8 and M9 mesh)
passes; it counts 7,349 resized, 2,999 moved and 153 added cells.

=======================================  ==========================================
item                                     ECO database at the new capacitance
=======================================  ==========================================
setup, func, SS / TT / FF                +22.0 / +167.2 / +228.7 ps
hold, func, SS / TT / FF                 +22.5 / +13.5 / +4.8 ps
setup, shift, SS                         +608.0 ps
hold, shift, SS / TT / FF                +22.5 / +13.5 / +4.8 ps
slew                                     none over 320 ps; worst 319.6 ps at SS,
                                         at the input of a data leaf buffer
capacitance                              none over
clock-pin slew at TT                     worst 55.6 ps (limit 60 ps)
port-register skew                       45.0 ps
gatesim, equivalence, RTL match, LVS,    pass
DRC, routing, crossings (216)
IR drop, power at TT                     1.86%, 60.7 mW
placed cells, cell area                  56,031, 7,873.7 um2
=======================================  ==========================================

The worst data slew lies 0.4 ps under the limit, and the worst clock-pin slew 4.4
ps; both have little margin left for a further change of the wires.

``make own-checks-eco OWN_THREADS=4`` (the own checks on the ECO database with its
sign-off parasitics and netlist): every check passes. The bound testbench passes its
12 runs; the four-state check passes; the scan shift passes on 8 chains; 5,527 of
56,031 cells are SLVT (9.86%); the insertion delay at SS in func is 246.1 to 317.9
ps, mean 272.9 ps; idle power is 1.528 of 15.679 mW (9.7%). Its port-skew step reads
the clock tree stage's database, which the ECO copy shares with the frozen run, so
sign-off's 45.0 ps above is the ECO's figure.

``make views-eco VIEWS_THREADS=2`` built the ECO database's views from its sign-off
parasitics and read each back: the abstract passes with the same outline and 441
signal pins, and each of the six Liberty models holds the 441 ports (170 inputs with
setup or hold in ``func``, 179 in ``shift``, and 212 outputs from a clock). The mean
clock arrival of the models is 241.7 / 193.0 / 168.2 ps for ``core_clk`` and 68.5 /
55.6 / 49.2 ps for ``fabric_clk`` at SS / TT / FF, 3 to 4 ps later than the frozen
views'.

Margin at the new capacitance
-----------------------------

``make kit-margin KIT_THREADS=4`` on the frozen database after the second round (its
two extractions and four timing sessions each with one corner loaded): with the
installed rules setup at SS is +47.2 ps and hold at FF +6.5 ps, sign-off's figures;
with the updated rules setup at SS is +17.2 ps (-30.0 ps from the capacitance),
setup at FF +226.8 ps, hold at FF +6.5 ps and at SS +22.2 ps, with no slew miss at
either corner. The insertion delay at SS rises from 242.7 to 310.2 ps to 246.3 to
316.7 ps (mean 268.1 to 272.3 ps). The ECO's repair then found no setup endpoint
under its 15 ps margin, and the ECO database signs off at +22.0 ps.
