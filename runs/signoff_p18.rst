Runs p17 and p18: make signoff on the RTL with the mended resets
================================================================

Runs p17 and p18 are ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in clean
clones, with ``build/`` a link to a new, empty folder under ``/var/cache``, on the RTL
of commit 6835f91, which mends the two reset faults of the interface specification's
Resets section. Neither reached a routed database by make. Run p17 was stopped
because its floorplan was not the frozen outline. Run p18 stopped in its global route
with five gcells over capacity. The global route of run p18 was then run again from
its clock-tree database with the change of commit dc95469, and the rest of the
frozen half was run from it by hand: its frozen database gives SIGNOFF PASS
kdtree_builder (27 passed). The kit update's ECO of it has not run.

Run p17: the outline
--------------------

Run p17 started at 20:59:31 from commit 6835f91. Synthesis gave 50,949 cells, 52
more than the frozen netlist's 50,897, and the floorplan script, which sized the core
from the netlist's area, rounded the core height up one step to 126.36 um, a die of
191.16 x 128.52 um. The clean-clone CI check of commit 0c1411f failed on it in
``make check-floorplan`` (``FAIL die is 191.16 x 128.52 um, not the frozen 191.16 x
127.44 um``), and the sign-off goal ``die_area_um2`` (24,361 to 24,362 um2) would
have failed the whole run at its end. Run p17 was stopped at 22:10, 27 min into its
first detailed routing pass. Commit 49b31cd makes the floorplan hold the frozen
core of 189.00 x 125.28 um.

Run p18: steps to the stop
--------------------------

Run p18 started at 22:11:48 from commit 49b31cd. A clean-clone CI check of the same
commit (3 threads, nice 10) ran beside it from 22:12 to 22:34 and passed.

==========================================  ==================  ===========
step                                        time                elapsed
==========================================  ==================  ===========
synthesis                                   22:11:49-22:14:03   2 min 14 s
floorplan and feed points                   22:14:03-22:15:19   1 min 16 s
placement                                   22:15:19-22:24:41   9 min 22 s
clock tree                                  22:24:41-22:27:28   2 min 47 s
global route with repair                    22:27:29-22:37:12   stopped
==========================================  ==================  ===========

The floorplan read ``cells 7182.4 um2, macros 5617.9 um2, core 189.00 x 125.28 um,
utilization 54.1%``. The clock-tree stage inserted 2,794 hold buffers (run p11:
2,303). The first global route needed 7 extra iterations and ended with no
overflow and 607,195 um of wire. The repair then inserted 440 buffers in 228 nets,
setup repair worked on 34 endpoints, and hold repair found 729 endpoints and
inserted 27 buffers (``RSZ-0064 Unable to repair all hold checks within margin``).
The incremental global route after it stopped the stage::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
    [ERROR GRT-0116] Global routing finished with congestion.

``congestion-5.rpt`` lists five gcells, each one track over its capacity, all of
horizontal congestion: four at x = 69.5 to 73.0 um and y = 4.0 to 18.0 um, at the
east edge of SRAM set A near the south edge of the die, and one at (111.2, 104.9) um,
at the west edge of set B near its north end. The platform keeps 25% of every
routing layer's capacity in reserve for the detailed route. The same netlist in run
p17's outline, 1.08 um (four rows) taller, had passed the global route.

The global route again, at a reserve of 20%
-------------------------------------------

Commit dc95469 sets the reserve to 20% on M2 to M7 in the stage's own script. The
global route stage was run again in run p18's clone with that script (``make -f
$FLOW_HOME/Makefile ... NUM_CORES=15 do-5_1_grt``, 23:30:54 to 23:39:03) from run
p18's clock-tree database:

==============================  =========================  =========================
figure                          reserve 25% (run p18)      reserve 20%
==============================  =========================  =========================
extra iterations of the first   7                          5
global route
global wire                     607,195 um                 574,546 um
repair buffers (nets)           440 (228)                  148 (81)
setup endpoints repaired        34                         17
hold endpoints, buffers         729, 27                    632, 760
last incremental global route   GRT-0116, 5 gcells over    0 overflow
==============================  =========================  =========================

After the hold repair the stage's own reading met both margins (setup +5.3 ps
above its 40 ps margin, hold +10.0 ps at its 10 ps margin).

Detailed route
--------------

The detailed route, fill and the route stage's database were then run by hand in the
same clone (``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, 15 threads,
23:47:37 to 01:12:10). The detailed route took 1 h 24 min 14 s (run p14 on the
frozen RTL: 1 h 24 min 13 s), 25.7 GB at its peak, with nothing else running:

============================  ======================================================
pass                          markers after it (time)
============================  ======================================================
0                             33,197 (18 min 14 s; run p14: 33,998)
1                             7,138 (25 min 48 s; run p14: 7,381)
2                             6,069 (18 min 36 s; run p14: 6,703)
3                             297 (11 min 20 s; run p14: 390)
4                             19 (3 min 3 s; run p14: 28)
5, 6                          8, 8
7                             0
============================  ======================================================

So the 20% reserve did not load the detailed route: the first-pass markers and the
route time equal those of the frozen RTL at 25%.

Routed repair and frozen sign-off
---------------------------------

``make route-repair NUM_CORES=15`` in the same clone (01:12:10 to 02:00:45) read 1
clock pin over 50 ps at TT (worst 57.6 ps) and 1 data net over 300 ps (309.0 ps),
setup +27.28 ps and hold +3.19 ps before its edits, added 2 data leaf buffers, 49
repair and 38 hold buffers, and routed 871 nets again (183 touched, 252 at new or
moved cells, 436 for their access), with markers 4,722 / 228 / 142 / 2 / 0 and 678
other nets changed by the router. ``eco_state`` then read setup +30.01 ps, hold +4.19
ps, no slew or capacitance miss, so one round closed it.

``make signoff-frozen-close NUM_CORES=15 SIGNOFF_ARGS=--record`` (02:00:45 to
02:18:51) gave **SIGNOFF PASS kdtree_builder: 27 passed** (not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record), with the gate-level bench 24 of
24 on the final netlist, which holds the new reset tests. Recorded figures
(``runs/signoff_p18.csv``, the clone's ``runs/signoff.csv`` rows of this level):
setup +30.0 ps, hold +4.2 ps, 59.97 mW, 472,474 um of wire, die 24,361.4 um2,
``tile_cycles`` 4,540, ``worst_stream_tile_cycles`` 5,036. Own checks in the same
close, all pass: four-state check (0 unknown on the final netlist), scan shift
through 8 chains (8,737 flops), SLVT share 7.78% (4,242 of 54,554), insertion delay
at SS 238.7 to 295.8 ps (mean 264.1 ps), idle power 10.0% (1.498 of 14.996 mW),
port-register check (worst 38.9 ps at SS, 41.5 ps at FF, none over 50), bound
testbench (12 runs). The views were built and the six Liberty models and the LEF
read back (pass).

This frozen database of the current RTL was built in one clone by the steps of
``make signoff``, but by several commands after the stop, at the clone's commit
49b31cd with the global route script of dc95469, and its close ran on 15 threads,
not beside the ECO.

What is open
------------

The kit update's ECO of this frozen database and its sign-off have not run, and no
single ``make signoff`` has run at commit dc95469 or later. No layout picture of this
database was made, and the port arc table of the integration notes was not
generated from its views. The README's table stays
that of the RTL before commit 6835f91.
