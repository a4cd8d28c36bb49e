Run p13: run-time trials for one make signoff
=============================================

One ``make signoff`` took about 9 h on this machine by run p12's step times: 2 h 29
min to the routed database, 1 h 23 min and 1 h 14 min for two routed repair rounds,
3 h 28 min for the kit update's ECO on 10 threads and 39 min for the ECO's close.
Run p13 is a set of trials on run p12's databases, each in its own clone of commit
1070a65 and judged at the stage that it changes. It is not a clean run, and no
sign-off figure of the release comes from it.

Where a detailed route spends its time
--------------------------------------

A profile of the router's first pass (``perf record`` over 120 s at 4 threads, on
run p12's route-stage database with 20 nets to route) and of the second pass of the
repair trial below (20 s at 13 threads):

=====================================  ==========  ===========
share of the samples                   first pass  second pass
=====================================  ==========  ===========
setting up each tile's worker          97.1%       92.3%
spacing costs of fixed shapes          51.5%       27.3%
spacing costs of wires in place        39.5%       59.5%
spacing-table look-up (within both)    31.5%       31.6%
maze search and design rule checker    2.6%        7.6%
=====================================  ==========  ===========

The passes that cover the whole die therefore cost what the shapes on the die cost
(5 to 9 processor hours each here), however few nets they route. The router has no
option to limit them to a region, so the time can be cut only by routing fewer times
and by leaving fewer markers after the first pass (specification, Router passes).

Routed repair in one round
--------------------------

Run p12's second round had two causes. Round 1's own data leaf buffer at a lone pin
85 um from its ``BUFx2`` driver (net ``net6229``) took the pin's slew at its input
(343 ps), and the stage read ``flow.sdc`` before any parasitics, so the port delays
took another reference register and the second round read setup 24 ps worse than the
first round had read the same database. Commit 1070a65 puts a leaf buffer halfway to
a driver more than 12 um away and reads the constraints after the first extraction.
``make route-repair NUM_CORES=13`` on run p12's route-stage database (11:40 to
13:05):

=====================================  ====================  ====================
figure                                 run p12, round 1      run p13, round 1
=====================================  ====================  ====================
reading at the start (setup, hold)     -25.28 ps, -6.51 ps   -25.28 ps, -6.51 ps
clock leaf, data leaf buffers          7, 24                 7, 24
repair and hold buffers                80, 86                80, 83
nets routed again                      1,027                 995
router markers by pass                 9,956 / 646 / 341 /   10,215 / 640 / 354 /
                                       6 / 1 / 1 / 0         8 / 4 / 4 / 0
detailed route                         1 h 5 min, 14 thr     1 h 13 min, 13 thr
reading at the end (setup, hold)       +14.93 ps, -          +28.69 ps, +3.72 ps
slew misses at the end                 1 (343.4 ps)          0
rounds called                          2                     1
=====================================  ====================  ====================

The result read in a new session, as a second round would start, gave setup +28.69
ps and hold +3.72 ps again, where run p12's second round had started 24 ps lower.
``make signoff-frozen-close NUM_CORES=4`` on that database (13:05 to 13:45 for the
sign-off) gave SIGNOFF PASS kdtree_builder with 28 checks, against run p11's two
rounds:

====================================  =========================  =========================
sign-off figure                       run p11 (two rounds)       run p13 (one round)
====================================  =========================  =========================
setup, func, SS / TT / FF             +25.6 / +162.3 / +224.7    +28.7 / +159.3 / +224.1
hold, func and shift, SS / TT / FF    +21.6 / +13.3 / +8.0       +20.6 / +12.7 / +3.7
setup, shift, SS                      +582.0                     +580.7
worst slew at SS, capacitance         294.3 ps, 15.34 fF         298.7 ps, 16.63 fF
clock-pin slew at TT                  48.3 ps                    47.5 ps
port skew, core_clk at SS             19.3 ps                    19.4 ps
static IR drop, power at TT           1.84%, 60.3 mW             1.84%, 60.3 mW
placed cells                          55,718                     55,704
====================================  =========================  =========================

The own checks of the same close passed: the bound testbench (12 runs), the
four-state check, scan shift on 8 chains (8,667 flops, 0 wrong), SLVT share 9.83%
(5,477 of 55,704), insertion delay at SS 242.3 to 315.4 ps (mean 262.6 ps), idle
power 9.9% and the port-register check, and the views were built and read back (the
close ended at 14:08). Hold at FF is 4.3 ps lower. The one round inserted 83 hold buffers where run p11's
two had inserted 93, and the stage's 8 ps hold margin holds on estimated wires only
(+3.72 ps on the extracted ones).

Kit update's ECO with fewer nets
--------------------------------

Every swapped cell counted as moved in run p12, because the rails of ``INVx2`` are
one site longer than those of ``INVx1``, so the signal wires at all 7,353 swapped
cells went to the router again. With the cells judged by their signal pins,
``make kit-eco NUM_CORES=14`` on run p12's frozen database routed these nets:

=====================================  ==================  ==================
figure                                 run p12 (10 thr)    run p13 (14 thr)
=====================================  ==================  ==================
swapped cells, of them moved           7,353, 2,794        7,353, 2,794
nets touched, nets at moved pins       6,289, 14,805       6,290, 4,309
markers after passes 1, 2, 3           41,292 / 5,493 /    35,426 / 4,204 /
                                       3,603               (stopped)
first pass, processor and wall time    8 h 6 min, 51 min   6 h 41 min, 30 min
second pass                            9 h 25 min, 58 min  7 h 51 min, 35 min
=====================================  ==================  ==================

The route stopped in its third pass (11:27, 1 h 15 min into it) with DRT-1231, a pin
without access point (``tile_ctrl.lfsr[12]$_DFF_P_/SI``) on a scan net that the stage
had not handed to the router. The stage could not retry, since the router names the
pin only in its log. Commits f77da8a and b29e41e read the pin from the log and
route it again with its M1 and M2 neighbours (nine nets for that pin, read on run
p12's ECO database). The route under the log capture was tried on the platform's
``gcd`` design; the retry itself was not run on the design in this work period. The ECO has not been
built to the end with the change.

Placement density and layer adjustments
---------------------------------------

Run p12's route stage took 1 h 48 min of detailed route at 14 threads, with 33,998
markers after the first pass, most on M2 (9,681 end-of-line keep-out, 3,511 shorts)
and M3. Its global-route congestion lies over the middle of the die between the SRAM
sets, with the corners empty (the final stage's congestion map below, red most used). A trial from run p12's floorplan placed at a density of 0.58
in place of 0.66 and routed globally with adjustments of 0.5 on M2, 0.4 on M3, 0.25
on M4 and 0.15 above, at 4 threads beside the other trials:

=========================================  ====================  ====================
figure                                     run p12               trial
=========================================  ====================  ====================
placed wire length (legalized HPWL)        365.8 mm              396.0 mm
hold buffers at the tree                   2,303                 2,834
global route wire length                   612.8 mm              664.1 mm
global route demand on M2 / M3 / M4        202.7k / 254.9k /     165.3k / 235.7k /
                                           150.6k                191.3k
global route demand on M5 / M6 / M7        121.3k / 115.5k /     168.1k / 148.8k /
                                           27.9k                 38.5k
global route overflow                      0                     0
=========================================  ====================  ====================

The global route shifted wire from M2 to M4 to M6, as meant, but the spread placement
added 8% of wire and 23% of hold buffers at the tree, and the repair's incremental
global route then stopped with GRT-0183 (heap underflow in the maze route of a clock
leaf net). Since a pass costs what the shapes cost, more wire costs every pass, and
the change was not taken. The trial never reached detailed routing.

.. image:: route_p12_congestion.png
   :alt: run p12's global-route congestion at the final stage, most used over the middle of the die and at the south edge between the SRAM sets, little in the corners

The route stage's first pass was run again alone on run p12's global-route database
(``detailed_route -droute_end_iter 0`` at 11 threads, 32 min 52 s, 5 h 31 min of
processor time) and gave the same 33,998 markers as run p12's route. Its report holds
31,062 of them, since the router writes at most 10,000 of one type, and
``drc_places.py`` sorted them by the place where they lie:

======================================  =======  =====
place                                   markers  share
======================================  =======  =====
standard cells, none of the below       18,384   59.2%
channel between paired SRAM columns     5,029    16.2%
clock nets (double-spacing rule)        3,239    10.4%
against the supply grid                 2,925    9.4%
hold buffer nets                        1,300    4.2%
within 2 um of SRAM pins                185      0.6%
======================================  =======  =====

The ten densest 10 x 10 um bins, with 431 to 802 markers each and end-of-line
keep-out on M2 first in every one, lie in the strip between the two SRAM sets (x 95
um, y 25 to 45 um), along the south edge under the west set's east column (x 65 to
75 um) and along the north edge. The markers follow the packed logic of the picture
above, not the SRAM pins or the hold-buffer clusters.

.. image:: route_p12_markers.png
   :alt: first-pass markers of run p12's route, densest in the strip between the SRAM sets and along the south and north edges, few at the SRAM pins

Time of one make signoff
------------------------

From the step times of runs p12 and p13, with the frozen close beside the ECO:

=============================  =========================  ================================
step                           run p12                    with the changes of run p13
=============================  =========================  ================================
to the routed database         2 h 29 min (14 thr)        the same (no change)
routed repair                  1 h 23 min + 1 h 14 min    1 h 25 min (13 thr, p13)
kit update's ECO to GDS        3 h 28 min (10 thr)        about 2 h 10 min (13 thr)
ECO sign-off, checks, views    39 min                     about 30 min
whole run                      about 9 h                  about 6 h 20 min
=============================  =========================  ================================

The ECO's figure takes run p13's first two passes (65 min at 14 threads) and run
p12's later passes scaled by their markers, and is not measured. The run would
still miss 6 h by about 20 min, which leaves the route stage and a repair that needs
no round as the next causes to take on.

Memory
------

The first repair trial, started at 5 threads beside the ECO trial at 6, was stopped by
the kernel for memory a third of the way through its first pass (22.8 GB, with the
ECO's router at 21.7 GB on the 47 GB machine). The router's memory hardly follows its
thread count, so ``make signoff`` never runs two routes at once.

Not run
-------

No ``make signoff`` ran in this work period. The ECO with the DRT-1231 retry, the
frozen close of a one-round database beside an ECO, and the route stage with any
change have not been run on the design.
