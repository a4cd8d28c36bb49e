Run p11: make signoff from a clean checkout
============================================

Run p11 is ``make -k signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clean clone of
commit 0f85432 with no ``build/`` folder, started at the beginning of a work period
(14:07). Every stage ran at that commit, from synthesis through the routed repair,
final, the sign-off and the own checks. It repeats run p9's RTL (commit 6852e11,
``QUEUE_DEPTH`` 5) and floorplan with the flow of runs p9 and p10 and what came after
them: the routed repair with its data leaf buffers and placement estimate, and flow
constraints that time the hold of ``scan_en`` from synthesis on.

Flow to the routed database
---------------------------

==========================  ================================================================
stage                       result
==========================  ================================================================
synthesis                   50,897 cells by sign-off's count (the synthesis report:
                            50,905 cells, 12,032 um2), 1 min 30 s
floorplan, placement        3 min 32 s of global placement
clock tree                  2,303 hold buffers; setup +39.14 ps, hold +4.76 ps on the
                            flow's estimate (3 min 25 s)
global route                0 overflow, 612,785 um; repair 704 buffers in 348 nets and
                            43 resized cells, setup 8 buffers and 38 resized cells,
                            hold 1,300 buffers (29 min 19 s)
detailed route              markers 33,998 / 7,381 / 6,703 / 390 / 28 / 2 / 2 / 0 in eight
                            passes, 1 h 53 min 38 s at 14 threads, 25.7 GB peak
==========================  ================================================================

Global routing inserted 1,300 hold buffers, against 901 on run p10: the flow
constraints now time the hold of ``scan_en`` from synthesis on (specification, Modes
and scan), where run p10's stage constraints still cut the whole port. Detailed
routing took 1 h 54 min at 14 threads against 2 h 18 min at 12 threads on run p10;
its first pass took 27 min 13 s, about as long as on p10 (26 min 27 s), so the time
saved came in the later passes.

Routed repair
-------------

Round 1 (``make route-repair``, from the route stage's database):

=======================================  ==========================================
step                                     result
=======================================  ==========================================
clock pins at TT (``clock_leaves.tcl``)  8,691 read, worst 86.3 ps, 48 over 50 ps;
                                         7 leaf buffers
routed database as read (SS and FF)      setup -25.28 ps (TNS -952.52 ps), hold
                                         -6.51 ps (TNS -23.90 ps), 26 slew misses,
                                         no capacitance miss
data pins over 300 ps                    138,164 read, worst 460.7 ps, on 13 nets;
(``slew_leaves_edit.tcl``)               24 buffers
repair                                   125 slew misses against the 20% margin, 80
                                         buffers in 120 nets and 5 resized cells;
                                         setup 1 endpoint, 1 threshold swap; hold
                                         84 endpoints, 86 hold buffers
routing                                  393 touched nets and 634 more at pins of
                                         new or moved cells; markers 9,956 / 646 /
                                         341 / 6 / 1 / 1 / 0 in seven passes
                                         (1 h 4 min 35 s, the first two 46 min),
                                         28.5 GB peak; 802 of the 55,326 other nets
                                         changed by the router
read again after routing                 setup +14.93 ps, hold +3.73 ps, 1 slew
                                         miss (343.4 ps at the input of one of the
                                         round's own data leaf buffers, on
                                         ``net6229``), no capacitance miss
=======================================  ==========================================

The slew miss calls for a second round (``eco_state.py``).

Round 2 (from round 1's database):

=======================================  ==========================================
step                                     result
=======================================  ==========================================
clock pins at TT (``clock_leaves.tcl``)  8,691 read, worst 48.3 ps, none over 50 ps
routed database as read (SS and FF)      setup -8.96 ps (TNS -120.62 ps), hold
                                         +3.73 ps, 1 slew miss, no capacitance miss
                                         (see First readings of a round below)
data pins over 300 ps                    138,354 read, worst 343.4 ps, on 1 net;
                                         1 buffer
repair                                   40 slew misses against the 20% margin, 3
                                         buffers in 40 nets; setup 43 endpoints, 33
                                         resized cells (5 larger, 28 threshold
                                         swaps); hold 7 endpoints, 7 hold buffers
routing                                  29 touched nets and 49 more at pins of new
                                         or moved cells; markers 515 / 37 / 13 / 0
                                         in four passes (46 min 27 s, the first two
                                         44 min), 28.3 GB peak; 114 of the 56,286
                                         other nets changed by the router
read again after routing                 setup +25.64 ps, hold +8.02 ps, no slew or
                                         capacitance miss; ``eco_state.py``: nothing
                                         left to repair
=======================================  ==========================================

The run started at 14:07; the route stage ended at 16:43, round 1 at 17:59 and
round 2 at 18:58, so the routed repair took 2 h 15 min for both rounds, and the
final stage ended at 19:02.

First readings of a round
-------------------------

Round 2 read round 1's database at setup -8.96 ps, where round 1 had read the same
database at +14.93 ps after routing it; run p10 showed the same drop (+39.60 ps
at the end of its first round, +13.11 ps at the start of its second, and sign-off
of the first round's database read +37.4 ps). The worst path of that first reading,
read again on round 2's own extraction of the database with the stage constraints
of either round (``5_route.sdc`` or ``5_1_grt.sdc``, then ``flow.sdc``, both -8.96
ps), is an input path from ``pt_out_ready`` whose delay counts from the clock pin of
``scatter.queues[7].queue.entries[3][69]``, which the clock reaches at 304.3 ps at
SS, 41.7 ps after the mean clock arrival of core_clk at SS that sign-off read on the
final database (262.6 ps). The
functional constraints count the port delays from the register at the mean clock
arrival, and each session of the stage picks that register when it reads
``flow.sdc``, before it has read any parasitics. That pick is the likely cause of
the drop; the register that round 1's last reading used was not read out, so the
cause is not shown. Not mended in this run.

Sign-off
--------

The sign-off of the same make run (``signoff run signoff/kdtree_builder.toml -j 14
--out build/signoff/kdtree_builder --record``, 19:02 to 19:13) gave **SIGNOFF PASS
kdtree_builder: 27 passed**, with no pending row; lock, frozen, antenna, rebuilt,
levels, faults and record are not applicable at this level (the record wrote its 27
figures to ``runs/signoff.csv``).

=====================================  ==============================================
check                                  result
=====================================  ==============================================
setup, func, SS / TT / FF              +25.6 / +162.3 / +224.7 ps; SS from
                                       ``ingest.quantized_pair[1]`` to bank 5's write
                                       data, TT and FF from ``node_out_ready``
hold, func, SS / TT / FF               +21.6 / +13.3 / +8.0 ps
setup, shift, SS / TT / FF             +582.0 / +723.6 / +798.8 ps
hold, shift, SS / TT / FF              +21.6 / +13.3 / +8.0 ps
slew, every mode and corner            none over 320 ps; worst 294.3 ps at SS
capacitance                            none over; worst 15.34 fF against 23.04 fF
clock-pin slew at TT                   worst 48.3 ps, none over 60 ps (8,667 pins)
port-register skew, func               core_clk 19.3 / 16.6 / 15.7 ps at SS / TT / FF
                                       (at most 50 ps), fabric_clk 4.4 to 4.8 ps
placed cells, area                     55,718 cells, 7,739.3 um2, 56.9% of the core
routing, DRC, LVS                      0 router markers; DRC 0 judged markers; LVS
                                       pass
equivalence, RTL match, gatesim        pass; gate-level bench 24 of 24
crossings                              216, pass in both modes
IR drop, power                         1.84% (12.9 mV); 60.3 mW at TT on the workload
bench, coverage, mutants               4,540 cycles a tile; lines 99.4%, branches
                                       98.9%; mutants 28 of 30, control 19 of 20
=====================================  ==============================================

Own checks (``make own-checks``, the same make run): all pass. Bound testbench 12
runs with the proofs' environment asserted and every hold phase observed; four-state
check on the RTL and the final netlist; scan shift through 8 chains (8,667 flops);
SLVT 9.88% (5,504 of 55,718); insertion delay at SS 242.3 to 315.2 ps, mean 262.6 ps
(at most 350 ps); idle standard-cell power 9.9% (1.518 of 15.285 mW); port-register
skew on the tree stage's database within 32.9 ps of the mean (core_clk, FF).

``make views-frozen`` (the same make run, 19:28 to 19:37) built the hand-off views
into ``build/views/frozen`` and read the six Liberty models back: each passes, with
441 ports, 179 inputs with setup or hold and 212 outputs from a clock in shift mode.
The models give a ``core_clk`` mean arrival of 232.9 / 184.8 / 160.4 ps and a
``fabric_clk`` mean arrival of 67.9 / 55.0 / 48.7 ps at SS / TT / FF.

The make run then went on with ``make signoff-eco`` (the kit update's ECO on a copy
of this database) at 19:37; its result is not part of this record.

Layout
------

.. image:: route_p11.png
   :alt: layout of run p11 after the routed repair

The picture is drawn by ``make picture`` from the final database
(``PLACED=.../6_final.odb``): the SRAM sets as column pairs around their channels,
scatter between them, ingest west and emitter east, as on runs p9 and p10.
