Run p14: make signoff from a clean checkout, stopped in the routed repair and resumed
=====================================================================================

Run p14 is ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a clean clone of
commit 9addda2, with ``build/`` a link to a new, empty folder under ``/var/cache``,
started at 15:22:10 at the start of a work period. It built the frozen database to
the routed stage in 2 h 0 min and then stopped 2 min into its first routed repair
round with signal 11 in the timer (below). Commit 548fa4e mends the cause, and the
rest of the make signoff recipe was then run by hand in the same clone from 17:31:10:
``make route-repair NUM_CORES=15``, then ``make signoff-frozen-close NUM_CORES=2``
beside ``make kit-eco NUM_CORES=13``, then ``make signoff-eco-close NUM_CORES=15``,
each with ``SIGNOFF_ARGS=--record``, the commands and thread counts that ``make
signoff`` itself runs after the routed repair. The stages before the repair were not
run again.

Run p14 is therefore not one ``make signoff`` run, and release 1.1 is not declared
from it. It is the first build of both databases in one work period, and it measures
each step of ``make signoff`` on this machine with nothing else running on it, except
a clean-clone CI check (3 threads, about 19:37 to 19:59) and two short database
queries on one thread during the kit update's ECO.

Step times
----------

==========================================  ==================  ===========  ==========
step                                        time                elapsed      threads
==========================================  ==================  ===========  ==========
synthesis                                   15:22:10-15:23:48   1 min 38 s   1
floorplan and feed points                   15:23:49-15:24:51   1 min 2 s    15
placement                                   15:24:52-15:30:19   5 min 27 s   15
clock tree                                  15:30:20-15:33:56   3 min 36 s   15
route stage (global route with repair,      15:33:57-17:22:45   1 h 48 min   15
detailed route, fill)
first repair round, stopped (signal 11)     17:22:45-17:25:11   2 min 26 s   15
mend and commit 548fa4e                     17:25:11-17:31:10   6 min        -
routed repair, one round                    17:31:10-18:22:35   51 min 25 s  15
frozen close: final, sign-off, own checks,  18:22:55-19:20:04   57 min 9 s   2
views (beside the ECO)
kit update's ECO to GDS                     18:22:55-20:52:13   2 h 29 min   13
ECO close: sign-off, kit checks, own        20:52:13-21:08:23   16 min 10 s  15
checks, views
==========================================  ==================  ===========  ==========

From start to end 5 h 46 min 13 s. Without the stopped repair round and the mend
between them (8 min 25 s), the steps that ``make signoff`` runs took 5 h 37 min 48 s:
2 h 0 min 35 s to the routed database, 51 min 25 s for the routed repair, and
2 h 45 min 28 s for the two halves and the ECO's close. Within the frozen close the
sign-off took 40 min 33 s on 2 threads (18:25:24 to 19:05:57), its own checks and
views 14 min one after the other (``CLOSE_JOBS`` is 1 at 2 threads). Within the
ECO's close the sign-off took 9 min 9 s on 15 threads. The frozen close ended at
19:20, and its two threads then stood idle for 1 h 32 min while the ECO routed.
The largest memory of any step was the ECO's router, 28.6 GB at its peak (its log),
with the frozen close's sign-off beside it; the machine's free memory was read only
at the checks of the run (8 GB free and 13 GB available at the lowest reading), not
watched throughout.

Flow to the routed database
---------------------------

The stages repeat run p12's figures: 33,998 / 7,381 / 6,703 / 390 / 28 / 2 / 2 / 0
markers in eight detailed-route passes, 25.6 GB peak. They took less time, since
nothing else ran: global route with its repair 24 min 21 s (run p12: 26 min), detailed
route 1 h 24 min 13 s at 15 threads (run p12: 1 h 48 min at 14), with the passes at
17 min 24 s, 25 min 34 s, 21 min 24 s, 12 min 38 s, 3 min 25 s and 34 s (run p12: 24
min 8 s, 31 min 42 s, 25 min 43 s, 16 min 25 s, 4 min 44 s, 41 s) and 19 h 13 min of
processor time against run p12's 22 h 59 min. The route stage ended at 17:22:45,
2 h 0 min 35 s after the start.

The stop in the routed repair
-----------------------------

The first repair round's stage read the routed database with the routed stage's SDC,
extracted its wires and read ``flow.sdc`` over those constraints (commit 1070a65), and
its first timing report then stopped with signal 11 in
``sta::ArrivalVisitor::enqueueRefPinInputDelays`` (17:25:11). Both SDCs time the ports
from a reference register (``-reference_pin``), and the second read can name other
registers, since it is made on extracted wires: on the same database, run p13's trial
named ``regs.cfg_origin_y[9]`` and ``scatter.queues[2].queue.entries[4][54]`` where
the route stage's SDC names ``regs.ahb_hrdata[17]`` and ``cdc.c_config_shadow[59]``.
Run p10's kit update had stopped once at the same place, with the timer then on
several threads (it has run on one since), and ran through when tried again.

The same steps on a copy of the same database, in a session of their own, ran through:
setup -25.28 ps, hold -6.51 ps, 26 slew misses, as run p13's repair trial read from
run p12's database. So the fault is intermittent. It is put down to the constraints
read twice, which leave the timer with port delays whose reference register changed;
the timer's source was not read to confirm it. Commit 548fa4e loads the routed database with an empty SDC and reads
``flow.sdc`` once, after the first extraction. On the copy it gave the same figures
(-25.28 ps, -6.51 ps, 26 slew misses). The fault is intermittent, so that one
passing try does not prove the cause; the resumed repair and the kit update's ECO,
both run with it, passed their first reports.

Routed repair
-------------

``make route-repair NUM_CORES=15`` repeated run p13's trial on run p12's database
figure for figure. The stage read setup -25.28 ps, hold -6.51 ps and 26 slew misses;
48 clock pins over 50 ps at TT (worst 86.3 ps) got 7 clock leaf buffers, the data
pins over 300 ps 24 data leaf buffers; the repair inserted 80 buffers in 120 nets and
83 hold buffers; 387 touched nets and 608 more at pins of new or moved cells (995)
were routed again, with markers 10,215 / 640 / 354 / 8 / 4 / 4 / 0 (detailed route
43 min 39 s, against 1 h 13 min 33 s for the trial beside other work), and the
router changed 896 other nets. The stage then read setup +28.69 ps, hold +3.72 ps and
no slew or capacitance miss, so one round closed it (``eco_state.py``: nothing left
to repair).

Frozen sign-off
---------------

``signoff run signoff/kdtree_builder.toml -j 2 --out build/signoff/kdtree_builder
--record`` gave **SIGNOFF PASS kdtree_builder: 27 passed** (not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record). Its figures equal those of run
p13's sign-off of the one-round database: setup in func at SS / TT / FF +28.7 /
+159.3 / +224.1 ps; hold in func and shift +20.6 / +12.7 / +3.7 ps; setup in shift
at SS +580.7 ps; worst slew 298.7 ps at SS (limit 320); worst capacitance 16.63 of
23.04 fF; clock-pin slew 47.5 ps at TT (limit 60); port-register skew 19.4 ps
(core_clk, SS); IR drop 1.84% (VSS); 60.28 mW at TT on the workload; 0 routing
violations and 0 shorts in 56,350 signal nets. Own checks in the same close: the
bound testbench (12 runs), four-state reset check, scan shift through 8 chains, SLVT
share 9.83% (5,477 of 55,704 cells), insertion delay at SS 242.3 to 315.4 ps (mean
262.6 ps, limit 350), idle power 9.9% (1.518 of 15.288 mW, limit 15%), port-register
check (worst 29.4 ps off at SS and 32.9 ps at FF, none over 50 ps), all pass. The
views were built and the six Liberty models and the LEF read back (pass).

.. image:: signoff_p14_frozen.png
   :alt: layout of run p14's frozen database: the SRAM sets as column pairs, logic packed between them, empty corners

Kit update's ECO
----------------

``make kit-eco NUM_CORES=13`` swapped the 7,353 banned ``INVx1`` cells for ``INVx2``
(2,794 overlaps to legalize), inserted 13 data leaf buffers (10 nets with pins over
300 ps, worst 328.9 ps), 61 buffers in 97 nets for slew and 89 hold buffers and
resized 2 cells (163 cells added in all), and handed the router 6,289 touched nets
and 4,327 more at pins of new or moved cells.

The first detailed route went 35,957 / 4,532 markers in its first two passes (22 min
13 s and 25 min 0 s) and stopped 4 min into the third with DRT-1231 on
``tile_ctrl.lfsr[12]$_DFF_P_/SI``, the pin on which run p13's trial had stopped. The
pin's cell did not move, and its scan input net ``net10348`` was not among the nets
handed to the router, which changes such nets to clear its markers. The stage's retry (commit f77da8a) read the
pin from the router's log and routed again that net and the four nets with M1 or M2
wires within 300 nm of it (``_08523_``, ``_16215_``, ``net9436``, ``net9441``). The
second route started again from its first pass, in the same session:

=====  ==========  ==================
pass   markers     elapsed, 13 thr.
=====  ==========  ==================
1      40,158      20 min 56 s
2      8,721       26 min 26 s
3      7,102       19 min 44 s
4      4,306       11 min 17 s
5      4,185       2 min 17 s
6-65   4,185       each under 1 s
=====  ==========  ==================

Each count of the second route is the first route's count plus about 4,185, the
number that the first route's third pass had reached (at 30%) when it stopped
(35,957 + 4,185 = 40,142; 4,532 + 4,185 = 8,717). The router therefore carried
4,185 markers of the stopped route into the new one, in the same session, which no
pass could clear, and its own report (``5_4_eco_drc.rpt``) lists them. The stage
went on, since it reads no marker count of its own: sign-off's own check of the
final layout (``drt::check_drc`` on the streamed database, in sessions of its own)
found 0 violations and 0 shorts, so the layout is clean. The retry cost 57 min (the
first route from 18:26:50 to 19:24:09). The stage read setup +19.65 ps, hold
+5.30 ps and no slew or capacitance miss after the route, so one round closed it; the
router changed 1,268 nets that it was not handed. ``make final RUN=eco`` streamed the
GDS by 20:52.

ECO sign-off
------------

``signoff run signoff/kdtree_builder_eco.toml -j 15 -D frozen=. -D run_eco=eco
--out build/signoff/kdtree_builder_eco --record`` gave **SIGNOFF PASS
kdtree_builder_eco: 28 passed** (not applicable: lock, antenna, rebuilt, levels,
faults, record): setup in func at SS / TT / FF +19.7 / +156.3 / +220.7 ps; hold in
func and shift +22.4 / +14.6 / +5.3 ps; setup in shift at SS +618.4 ps; worst slew
306.2 ps at SS; worst capacitance 17.2 of 23.04 fF; clock-pin slew 52.2 ps at TT;
port-register skew 19.5 ps (core_clk, SS); IR drop 1.87% (VSS); 60.60 mW; 0 routing
violations and 0 shorts in 56,513 signal nets; frozen check 0 changes of ports,
logic, pins, pin order, outline and M8/M9; 163 cells added and none removed (goal at
most 3,282). Kit checks: no banned cell in the ECO netlist (55,875 instances); 169
changed instances besides the 7,353 one-for-one swaps (0.30%, limit under 6%). Own
checks on the ECO database: the bound testbench (12 runs), four-state reset check,
scan shift (8 chains, 0 wrong), SLVT share 9.83% (5,489 of 55,867), insertion delay
at SS 246.2 to 323.1 ps (mean 267.0 ps), idle power 9.8% (1.526 of 15.601 mW), all
pass; the port-register check is left out on the ECO (specification, Kit update). The
views were built and read back (pass).

.. image:: signoff_p14_eco.png
   :alt: layout of run p14's ECO database, the same floorplan as the frozen one

``runs/signoff_p14.csv`` is the file that ``--record`` wrote in the run's clone
(both configurations), copied unchanged; ``runs/signoff.csv`` stays release 1.0's.

What the run shows
------------------

- By its step times, one ``make signoff`` at commit 548fa4e would take about 5 h 38
  min on this machine with nothing else running, under the 6 h target. That is a
  sum of the steps of two make commands, not one run.
- The route stage took 2 h 0 min, not run p12's 2 h 29 min, with the same markers
  pass by pass: run p12's route shared the machine with other work. The step times of
  runs p12 and p13 that projected 6 h 20 min were taken beside other jobs.
- The DRT-1231 retry costs a whole second route of the ECO (57 min here). The same
  pin stopped run p13's trial and this run, so a clean run at this commit would meet
  it again.
- The retry's second route runs in the same session as the first and inherits the
  first one's markers. The stage does not check the router's final count; sign-off's
  own check of the layout is what showed it clean.
- The frozen close's two threads stood idle for 1 h 32 min at the end of the ECO, and
  its own checks and views ran one after the other.

Not run
-------

One ``make signoff`` without a stop has not run at commit 548fa4e. The second
route of the retry was not tried in a session of its own.

