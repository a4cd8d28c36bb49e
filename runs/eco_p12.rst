Run p12: the kit update's ECO on a make-built frozen database
=============================================================

This record continues run p12 (run record "Run p12: held nets in the routed repair of
the whole design") in the same clone of commit 94c9675. The frozen database there was
built by make at that commit from a clean clone: the route stage by ``make -k
signoff``, the two routed repair rounds by ``make route-repair`` and ``make
route-repair-round ROUND=2`` with ``ECO_HOLD_NETS=0`` (the default since commit
4fdb348). Its sign-off gives run p11's 27 figures again. The steps
below are the ones that ``make signoff`` runs after the routed repair, each started
by its own make command, so the ECO database is built by make from the frozen one,
but not in one make run.

Margin of the frozen database
-----------------------------

``make kit-margin`` on the frozen final database, beside the ECO, extracted it once
with the installed and once with the updated rules and timed it in func, one corner
a session (slack in ps):

================================  =========  =======  ======
figure                            installed  updated  change
================================  =========  =======  ======
worst setup slack at SS           +25.6      -3.6     -29.2
worst setup slack at FF           +224.7     +219.0   -5.7
worst hold slack at SS            +21.6      +21.3    -0.3
worst hold slack at FF            +8.0       +7.7     -0.3
pins over the slew limit          0          0
core_clk insertion at SS, latest  315.2      321.7    +6.5
================================  =========  =======  ======

With the installed rules the figures equal the frozen sign-off's. Without the ECO the
frozen database would therefore miss setup at SS by 3.6 ps at the new capacitance.
Run p10's frozen database had +17.2 ps there, from +47.2 ps.

The ECO
-------

``make kit-eco NUM_CORES=10 ECO_HOLD_NETS=0`` started at 04:04 beside the frozen
close (run record "Run p12: held nets in the routed repair of the whole design"). It
copied every frozen result but the final stage's to ``build/flow/eco`` and ran the
routed repair stage on the copy with the kit update's swaps as its first edit, at the
updated capacitance.

=======================================  ==========================================
step                                     result
=======================================  ==========================================
frozen database at the new capacitance   setup -3.58 ps, hold +7.67 ps, no slew or
(SS and FF, the stage's reading)         capacitance miss
swaps (``kit_swap.tcl``)                 7,353 banned instances, every one an x1
                                         inverter (6,023 RVT, 1,318 SLVT, 12 LVT),
                                         each swapped one for one for ``INVx2`` of
                                         its flavour, none split; 2,794 overlaps
                                         with a neighbour to legalize
after the swaps                          setup -3.48 ps, hold +2.95 ps, 1 slew miss
data pins over 300 ps                    138,365 read, worst 322.2 ps, on 12 nets;
                                         15 ``BUFx4f`` leaf buffers
repair                                   94 slew misses against the 20% margin, 59
                                         buffers in 93 nets and 1 resized cell;
                                         setup 12 endpoints, 5 cells swapped in
                                         threshold, +19.30 ps; hold 86 endpoints,
                                         89 hold buffers, +8.04 ps
legalization                             7,522 cells placed, 844.7 um in all, at
                                         most 10.6 um
routing                                  6,289 touched nets and 14,805 more at pins
                                         of new or moved cells; markers 41,292,
                                         5,493, 3,603, 291, 15, 3, 3, 0 in eight
                                         passes, 3 h 7 min 55 s at 10 threads (50
                                         min 46 s and 58 min 11 s in the first two),
                                         27.1 GB peak; 1,273 of 35,433 other nets
                                         changed by the router
read again after routing                 setup +15.10 ps, hold +4.79 ps, no slew or
                                         capacitance miss; ``eco_state.py``: nothing
                                         left to repair
=======================================  ==========================================

One round was enough. The route ended at 07:24, 3 h 20 min after the target started.
It ran on 10 threads for the whole of its detailed route, while the frozen close
beside it had ended at 05:14, so four cores stood idle for about two hours: ``make
signoff`` fixes each half's thread count when it starts them (``CLOSE_CORES``).

``make final RUN=eco`` then streamed the GDS by 07:32.

.. image:: eco_p12.png
   :alt: layout of run p12's ECO database

The picture is drawn by ``make picture`` from the ECO's final database
(``PLACED=build/flow/eco/results/asap7/kdtree_builder/base/6_final.odb``).

ECO sign-off
------------

``make signoff-eco-close NUM_CORES=14 SIGNOFF_ARGS=--record`` ran ``signoff run
signoff/kdtree_builder_eco.toml -j 14 -D frozen=. -D run_eco=eco --out
build/signoff/kdtree_builder_eco --record`` (15 min), then ``make kit-checks``,
``make own-checks-eco`` and ``make views-eco``.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 327 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kdtree_builder_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=======================================  ==========================================
item                                     ECO, new capacitance (run p10's ECO)
=======================================  ==========================================
setup, func, SS / TT / FF                +15.1 / +158.7 / +220.4 ps (+22.0 /
                                         +167.2 / +228.7)
hold, func and shift, SS / TT / FF       +23.0 / +14.0 / +4.8 ps (+22.5 / +13.5 /
                                         +4.8)
setup, shift, SS                         +606.6 ps (+608.0)
slew                                     none over 320 ps; worst 306.3 ps at SS, at
                                         a data leaf buffer's input (319.6 ps)
capacitance                              none over; worst 17.21 of 23.04 fF
clock-pin slew at TT                     worst 52.9 ps of 60 (55.6 ps)
port-register skew                       19.2 ps at SS (45.0 ps)
frozen check                             ports, logic, pins, pin order, outline,
                                         M8 and M9 mesh unchanged
equivalence (against the frozen          pass
netlist), RTL match, LVS, DRC, routing,
crossings (216), gatesim
IR drop, power at TT                     1.87%, 60.6 mW (1.86%, 60.7 mW)
cells added and removed (goal)           163 of at most 3,282 (153)
=======================================  ==========================================

The worst setup path at SS is the frozen one, from ``ingest.quantized_pair[1]`` to
bank 5's write data. The clone's ``runs/signoff.csv`` holds the ECO's 28 figures
beside the frozen ones, and this repository's now holds both.

Kit checks and own checks
-------------------------

``make kit-checks``: the ECO netlist holds no banned cell (55,889 instances, 55,881
logic cells of the kit); ``eco_count.py`` counts 55,726 frozen instances and 55,889
in the ECO, with physical cells left out: 7,353 one-for-one swaps, 163 added, none
removed, 6 of another master (the threshold swaps and the one resize of the repair),
399 with the same master on other nets (not counted), 169 changed (0.30%, limit
under 6% or 3,344 instances). Both pass.

``make own-checks-eco``: the bound testbench passes its 12 runs, the four-state check
passes on the RTL and the ECO netlist, the scan shift passes on 8 chains (8,667
flops), 5,519 of 55,881 cells are SLVT (9.88%), the insertion delay at SS in func is
246.4 to 323.4 ps (mean 267.2 ps, limit 350 ps), and idle power is 1.526 of 15.592 mW
(9.8%). The own port-register check reads the tree stage's database, which the ECO
copies from the frozen run unchanged, so it repeats the frozen figure (29.4 ps at SS,
32.9 ps at FF) and says nothing new about the ECO; the ECO's own port skew is the
sign-off's 19.2 ps.

Views
-----

``make views-eco`` built the ECO's views from its sign-off parasitics, one timing
model a session, and read each back. The mean clock arrival that the models count
from is 236.2 / 187.4 / 162.6 ps for ``core_clk`` and 68.4 / 55.5 / 49.1 ps for
``fabric_clk`` at SS / TT / FF, about 3 ps and 0.5 ps later than the frozen views'.

What this run is not
--------------------

The frozen database and the ECO were built by make at one commit from a clean clone,
but by six make commands over two work periods, not by one ``make signoff``. The
step times give the length of one such run on this machine: 2 h 29 min to the
routed database, 1 h 23 min and 1 h 14 min for the two repair rounds, 3 h 28 min for
the ECO to GDS beside the frozen close, and about 40 min for the ECO's sign-off,
checks and views, about 9 h in all. The make signoff recipe of the later commit
9fa21c0 (the close on ``CLOSE_CORES`` threads, the ECO on the rest) has not run on
the design; run p12 ran its steps by hand with the same split.
