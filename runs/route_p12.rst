Run p12: held nets in the routed repair of the whole design
============================================================

Run p12 is ``make -k signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clean clone of
commit 94c9675 with no ``build/`` folder, started at 20:41. That commit made held nets
(``ECO_HOLD_NETS=1``, specification, Routed repair) the default of the routed repair
and of the kit update's ECO, and had ``make signoff`` run the kit update's ECO beside
the frozen final stage, sign-off, own checks and views. The run was stopped at 01:01
in the ninth pass of its first repair round's detailed route, which had stalled at 74
markers. It gave no sign-off and no ECO database. Held nets are off by default again
since.

Flow to the routed database
---------------------------

Up to the routed repair the run repeats run p11 line for line (run record "Run p11:
make signoff from a clean checkout"), as the stages and the thread count are the same:
global route 0 overflow, 612,785 um, 704 repair buffers in 348 nets, 8 setup buffers,
1,300 hold buffers; detailed route markers 33,998 / 7,381 / 6,703 / 390 / 28 / 2 / 2 /
0 in eight passes, 1 h 48 min 22 s at 14 threads (1,299% processor use), 26.1 GB
peak. The route stage ended at 23:10.

First repair round with held nets
---------------------------------

The round's edits and repair repeat run p11's first round: 48 clock pins over 50 ps
at TT (worst 86.3 ps) and 7 clock leaf buffers; 13 data nets with pins over 300 ps
and 24 data leaf buffers; 125 slew misses against the 20% margin, 80 buffers in 120
nets and 5 resized cells; 1 setup endpoint; 86 hold buffers. The stage then routed
393 touched nets and 634 more at pins of new or moved cells, and held the other
54,764 signal nets as special wiring.

=====  ==========  =================  ==============================
pass   markers     elapsed, 14 thr.   processor time
=====  ==========  =================  ==============================
1      10,336      20 min 58 s        4 h 37 min
2      3,946       23 min 23 s        5 h 12 min
3      3,010       17 min 7 s         3 h 47 min
4      502         14 min 56 s        3 h 16 min
5      132         6 min 39 s         1 h 19 min
6      85          3 min 13 s         26 min
7      74          4 min 25 s         11 min
8      74          2 min 44 s         8 min
=====  ==========  =================  ==============================

Run p11's first round, without held nets, from the same database with the same edits,
went 9,956 / 646 / 341 / 6 / 1 / 1 / 0 in seven passes (1 h 4 min 35 s, the first two
46 min); run p12's first two passes took 44 min 21 s. The held wires therefore saved
no time in the passes that cover the whole die, and the router could not clear the
markers that lie against them: after pass 8 the 74 markers were on M2 (11 shorts, 3
spacing, 4 end-of-line, 18 end-of-line keep-out), M3 (3 shorts, 19 spacing, 2
end-of-line, 6 keep-out), V3 (2 cut spacing), M4 (3 shorts, 2 spacing) and M6 (1
short). The peak memory was 29.0 GB, as without held nets. The figure that made held
nets the default, a ninth of the processor time in the first pass on a copy of run
p10's database, was read at 70% of that pass on 2 threads, and the whole pass here
did not repeat it.

Held nets are therefore off by default again (``ECO_HOLD_NETS ?= 0``); the option
stays for a later look at the markers it leaves.

What follows in the same clone
------------------------------

``make route-repair NUM_CORES=14 ECO_HOLD_NETS=0`` was started at 01:01 on the same
clone, from the route stage's database; it is not part of the make signoff run. Its
first round repeated run p11's first round line for line: the same edits and repair,
393 touched nets and 634 more at pins of new or moved cells, and markers 9,956 / 646 /
341 / 6 / 1 / 1 / 0 in seven passes (the first 25 min 45 s at 14 threads), 802 of
55,326 other nets changed by the router, and the same reading after routing (setup
+14.93 ps, hold +3.73 ps, 1 slew miss, no capacitance miss). The round ended at
02:24; its second round had only begun when the work period ended.
