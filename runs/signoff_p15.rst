Run p15: make signoff from a clean checkout, stopped by a machine shutdown in the ECO
=====================================================================================

Run p15 is ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a clean clone of
commit d8556b8, with ``build/`` a link to a new, empty folder under ``/var/cache``,
started at 22:05:15 at the start of a work period. Its frozen half ran to the end and
signed off; the machine was then shut down during the kit update's ECO, between
03:09 and 03:24, which ended the run in the ECO's second detailed route. The run's clone, logs
and reports were on that machine and went with it: the figures below were read from
them during the run and written down then, and no report excerpt of the run could be
kept. Run p15 is not one complete ``make signoff`` run, and release 1.1 is not
declared from it.

Step times
----------

==========================================  ==================  ===========  ==========
step                                        time                elapsed      threads
==========================================  ==================  ===========  ==========
synthesis                                   22:05:15-22:07:05   1 min 50 s   1
floorplan and feed points                   22:07:05-22:08:04   59 s         15
placement                                   22:08:04-22:13:16   5 min 12 s   15
clock tree                                  22:13:16-22:16:27   3 min 11 s   15
route stage (global route with repair,      22:16:27-00:14:50   1 h 58 min   15
detailed route, fill)
routed repair, one round                    00:14:50-01:19:01   1 h 4 min    15
frozen close: final, sign-off, own checks,  01:19:01-02:35:51   1 h 17 min   2
views (beside the ECO)
kit update's ECO, stopped in its retry      01:19:23-03:09 at   -            13
route                                       the earliest
==========================================  ==================  ===========  ==========

The route stage's global route took 21 min 21 s and its detailed route 1 h 33 min 47 s
at 15 threads, with the passes at 22 min 23 s, 26 min 28 s, 24 min 31 s, 14 min 21 s,
4 min 6 s and 35 s, and the same markers pass by pass as runs p12 and p14 (33,998 /
7,381 / 6,703 / 390 / 28 / 2 / 2 / 0). Its processor time was 21 h 59 min against run
p14's 19 h 13 min for the same work, so the machine did the same work more slowly
than in run p14; nothing else ran on it. The routed database was written 2 h 9 min 35 s
after the start (run p14: 2 h 0 min 35 s).

Routed repair and frozen sign-off
---------------------------------

The routed repair's one round repeated run p14's figure for figure: setup -25.28 ps
and hold -6.51 ps before, 7 clock leaf, 24 data leaf, 80 repair and 83 hold buffers,
387 and 608 nets routed again, markers 10,215 / 640 / 354 / 8 / 4 / 4 / 0 (detailed
route 55 min 2 s, 28.6 GB at its peak), 896 other nets changed by the router, setup
+28.69 ps and hold +3.72 ps after.

The frozen close gave **SIGNOFF PASS kdtree_builder: 27 passed**, with the figures of
run p14's frozen sign-off (setup in func at SS / TT / FF +28.7 / +159.3 / +224.1 ps,
hold +20.6 / +12.7 / +3.7 ps, setup in shift at SS +580.7 ps, worst slew 298.7 ps,
worst capacitance 16.63 fF, clock-pin slew 47.5 ps, port-register skew 19.4 ps, IR
drop 1.84%, 60.28 mW). Every own check passed with run p14's figures (SLVT share
9.83%, insertion delay at SS 242.3 to 315.4 ps, idle power 9.9%, port-register check
29.4 ps and 32.9 ps at the core clock), and the views were built and read back. The
sign-off took about 52 min on 2 threads (run p14: 40 min 33 s).

Kit update's ECO
----------------

The ECO started at 01:19:23 on 13 threads. Its first detailed route went 35,957 and
4,532 markers in passes of 29 min and 31 min 36 s (run p14: 22 min 13 s and 25 min
0 s) and stopped in the third pass with DRT-1231 on ``tile_ctrl.lfsr[12]$_DFF_P_/SI``
at 02:34:04, the pin of runs p13 and p14. The stage's retry routed again
``net10348`` and the four nets with M1 or M2 wires near the pin (``_08523_``,
``_16215_``, ``net9436``, ``net9441``) and started the second route at 02:40:18,
after 6 min of finding them; the machine was shut down during that route.

What the run shows
------------------

- The same commit on the same kind of machine took 9 to 31% longer than in run p14
  in the long steps (route stage 1 h 58 min against 1 h 48 min, routed repair 1 h 4
  min against 51 min, frozen sign-off 52 min against 41 min, the ECO's first two
  passes 1 h 1 min against 47 min), for the same markers and figures; the short steps
  before the route took about as long. At run p15's pace the whole ``make
  signoff`` would take about 6 h 45 min, over the 6 h target; run p14's steps summed
  5 h 38 min. The target is therefore met or missed by the machine's pace alone, by
  the margin of about one ECO route.
- The DRT-1231 stop on the same pin is met in every run at this commit; its retry
  (6 min to find the neighbours and a second ECO route) is the largest single cost
  that a run can still cut.
