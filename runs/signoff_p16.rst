Run p16: make signoff from a clean checkout on a slower machine, and a trial of the ECO's access check
========================================================================================================

Run p16 is ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a clean clone of
commit d8556b8, with ``build/`` a link to a new, empty folder under ``/var/cache``,
started at 03:35:33 at the start of a work period on a newly provided machine of the
same kind (15 cores, 48 GB). The machine did the same work more slowly than the ones
of runs p14 and p15, so by the step times of its first half the whole run would have
ended after the work period. The kit update's ECO half was therefore stopped 6 s after
``make signoff`` started it (07:27:21), and its 13 threads went to a trial of a change
to the ECO's route stage (below); the frozen close ran on to its end beside the trial.
Run p16 is not one complete ``make signoff`` run, and release 1.1 is not declared from
it.

Step times
----------

==========================================  ==================  ===========  ==========
step                                        time                elapsed      threads
==========================================  ==================  ===========  ==========
synthesis                                   03:35:33-03:37:46   2 min 13 s   1
floorplan and feed points                   03:37:46-03:38:56   1 min 10 s   15
placement                                   03:38:56-03:45:53   6 min 57 s   15
clock tree                                  03:45:53-03:49:32   3 min 39 s   15
route stage (global route with repair,      03:49:32-06:12:57   2 h 23 min   15
detailed route, fill)
routed repair, one round                    06:12:57-07:27:15   1 h 14 min   15
frozen close: final, sign-off, own checks,  07:27:15-08:50:00   1 h 23 min   2
views (beside the trial)
kit update's ECO                            stopped at 07:27:21 -           13
==========================================  ==================  ===========  ==========

A clean-clone CI check (3 threads, at nice 10) ran beside synthesis, placement, the
clock tree and the start of global route (03:36 to 03:59), and three short database
reads on up to 4 threads (at nice 5) ran beside the routed repair's timing work, before
its detailed route; nothing else ran until the fork.

The route stage repeated runs p12, p14 and p15 marker for marker (33,998 / 7,381 /
6,703 / 390 / 28 / 2 / 2 / 0) with global route in 27 min 36 s and detailed route in
1 h 52 min 30 s at 15 threads (passes 26 min 1 s, 34 min 6 s, 27 min 26 s, 16 min
48 s, 5 min 39 s, 52 s, 0 s, 1 min 32 s), 25.3 GB at its peak, and 26 h 11 min of
processor time against run p14's 19 h 13 min and run p15's 21 h 59 min for the same
work. The routed database was written 2 h 37 min 24 s after the start (run p14: 2 h 0
min 35 s; run p15: 2 h 9 min 35 s). The routed repair repeated run p14's round figure
for figure (48 clock pins over 50 ps at TT, worst 86.3 ps; 7 clock leaf, 24 data leaf,
80 repair and 83 hold buffers; 387 and 608 nets routed again; markers 10,215 / 640 /
354 / 8 / 4 / 4 / 0 in 1 h 2 min 11 s of detailed route, 28.5 GB at its peak; 896
other nets changed by the router; setup +28.69 ps, hold +3.72 ps, no slew or
capacitance miss after it). So the database is the one of runs p14 and p15, and only
the machine's pace differed.

At this pace the rest of ``make signoff`` would have taken about 3 h 40 min to 4 h:
run p14's kit update's ECO with its DRT-1231 retry and the ECO's close took 2 h 45
min, and the route stage and the routed repair took 1.32 and 1.45 times as long here
as in run p14. The whole run would have taken about 7 h 30 min to 7 h 50 min, over
the 6 h target and longer than the rest of the work period.

Frozen sign-off
---------------

``signoff run signoff/kdtree_builder.toml -j 2 --out build/signoff/kdtree_builder
--record``, in the frozen close, gave **SIGNOFF PASS kdtree_builder: 27 passed** (not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record), its last check
after 3,397 s. Its 27 recorded figures equal run p14's figure for figure, and so do
those read from its report: setup in func at SS / TT / FF +28.7 / +159.3 / +224.1 ps,
hold in func and shift +20.6 / +12.7 / +3.7 ps, setup in shift at SS +580.7 ps, worst slew 298.7 ps at SS (limit 320),
worst capacitance 16.63 of 23.04 fF, clock-pin slew 47.5 ps at TT (limit 60),
port-register skew 19.4 ps (core_clk, SS), IR drop 1.84% (VSS), 60.28 mW at TT on
the workload, 0 routing violations and 0 shorts in 56,350 signal nets.
Own checks in the same close: the bound testbench (12 runs), four-state reset check,
scan shift through 8 chains (8,667 flops), SLVT share 9.83% (5,477 of 55,704 cells),
insertion delay at SS 242.3 to 315.4 ps (mean 262.6 ps, limit 350), idle power 9.9%
(1.518 of 15.288 mW, limit 15%), port-register check (worst 29.4 ps off at SS and
32.9 ps at FF for core_clk, 9.2 and 9.8 ps for fabric_clk), all pass. The views were
built and the six Liberty models and the LEF read back (pass). ``make signoff`` then
ended with ``frozen half exit 0, ECO half exit 143`` (the stopped ECO) at 08:50:00,
exit status 2. The recorded figures were not copied from the clone, since they equal
run p14's (``runs/signoff_p14.csv``), and no layout picture was made of this database,
which is run p14's.

ECO trial: kept nets that end on a pin away from its access
-----------------------------------------------------------

Runs p13, p14 and p15 all stopped the kit update's ECO in the third pass of its first
detailed route with DRT-1231 on ``tile_ctrl.lfsr[12]$_DFF_P_/SI``, and the stage's
retry then routed the whole ECO again (57 min in run p14). Run p16's repaired
database shows why. That scan input has a short M2 shape, and its preferred access
point (the one the router records in the database) is on M2 at x = 44.937 um, while
the kept wire of its net ``net10348`` ends on the pin's M2 shape at x = 45.009 and
45.030 um. 45.030 um is a line of the global-route grid (570 nm cells), where the
router's tiles begin. In its later passes the router takes up a kept net in each tile
where the net's wire ends on a pin, and takes for that pin only the access points that
lie in the same tile (``FlexDRWorker::initNet_term_helper`` in the router's
source). A tile that begins at 45.030 um holds the wire's end but no access point
of the pin, and the router stops. The database was read by three scratch scripts (not
committed): of 203,424 signal pins, ``pin_access`` on the unchanged routed database
gave every pin the preferred access point that the database held (the control, 387 s
on 4 threads); 129,148 pins are joined by their wire elsewhere than at the preferred
access point, since the router can use any of a pin's access points, which the
database does not expose to the scripts; 483 nets end on a pin whose preferred access
point is on M2 across a grid line from the wire's end, ``net10348`` among them.

The change, tried in a scratch clone of d8556b8 (``make kit-eco NUM_CORES=13`` on a
copy of run p16's repaired database, from 07:41:24): ahead of the ECO's detailed
route, ``flow/scripts/eco.tcl`` works out the access points (``pin_access``, 1 min 51 s
with the scripts' own reading, on 13 threads) and routes again every kept net that
ends on a pin whose preferred access point is on the second routing level and lies
across a grid line from that end, and every kept net with a pin whose preferred
access point changed. The ECO then handed the router 6,289 touched nets, 4,327 at
pins of new or moved cells and 386 more for their access (3 for a changed access
point, 383 across a grid line, ``net10348`` among them). The first pass went to
36,497 markers in 30 min 35 s (run p14: 35,957 in 22 min 13 s; run p15: 29 min).
The second pass went to 4,519 markers in 35 min 51 s (run p14: 4,532 in 25 min 0 s).
The third pass passed the point where runs p13, p14 and p15 had stopped (at 30% of
its tiles, 09:04:20) without a DRT-1231 stop, with 3,550 markers at 60% (09:11:13).
The route then ran through without a stop: 36,497 / 4,519 / 2,664 / 150 / 1 / 1 / 0
markers in seven passes, 1 h 51 min 54 s at 13 threads (22 h 41 min of processor
time, 28.1 GB at its peak), 11,002 nets routed and 1,321 other nets changed by the
router. The stage then read setup +17.74 ps, hold +5.24 ps and no slew or capacitance
miss, so one round closed it, and ``make final RUN=eco`` streamed the GDS by 09:49:56.
The trial's ECO took 2 h 8 min 32 s from its start, against run p14's 2 h 29 min 18 s
on a machine 1.3 to 1.45 times as fast, so the check saves about the whole retry. The
change is commit 7cba0d8. It runs in the frozen run's routed repair too, whose
database it may change; no frozen database has been built with it yet.

``make signoff-eco-close NUM_CORES=15 SIGNOFF_ARGS=--record`` in the trial's clone
(10:16:11 to 10:35:00, with the frozen results of run p16 linked in) gave **SIGNOFF
PASS kdtree_builder_eco: 28 passed** (not applicable: lock, antenna, rebuilt, levels,
faults, record): setup in func at SS / TT / FF +17.7 / +159.7 / +221.7 ps, hold in
func and shift +22.4 / +14.6 / +5.2 ps, setup in shift at SS +618.4 ps, worst slew
307.4 ps at SS, worst capacitance 17.2 of 23.04 fF, clock-pin slew 52.3 ps at TT,
port-register skew 19.5 ps (core_clk, SS), IR drop 1.87% (VSS), 60.6 mW, 0 routing
violations and 0 shorts in 56,513 signal nets, frozen check 0 changes, 163 cells
added and removed (at most 3,282). The kit checks, the own checks on the ECO database
and its views then passed (exit 0). This is a trial on a scratch clone, not part of a
``make signoff`` run.

What the run shows
------------------

- The same commit gives the same database and the same figures on each machine; the
  run's length follows the machine's pace, which ranged over a factor of 1.3 to 1.45
  between runs p14 and p16 in the long steps.
- On this machine ``make signoff`` does not fit in 6 h, nor in a work period, with
  the DRT-1231 retry; without the retry it would take about 1 h 20 min less.
- The DRT-1231 stop comes from a kept wire that ends on a pin away from its access
  point, across a tile line. Routing such nets again ahead of the ECO's route took
  the trial past the point where three runs had stopped.
