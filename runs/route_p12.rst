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

Second round and the frozen close
---------------------------------

The next work period went on in the same clone at 02:50 with the steps that ``make
signoff`` runs after the first round, each by its own make command with
``ECO_HOLD_NETS=0``: ``make route-repair-round ROUND=2 NUM_CORES=14``, then ``make
signoff-frozen-close NUM_CORES=4 SIGNOFF_ARGS=--record`` beside ``make kit-eco
NUM_CORES=10`` (run record "Run p12: the kit update's ECO on a make-built frozen
database"). The database is therefore built by make at one commit from a clean clone,
but not by one make run.

The second round gave run p11's second-round figures again (78 nets routed, four
passes, 114 other nets changed, setup +25.64 ps, hold +8.02 ps).

=======================================  ==========================================
step                                     result
=======================================  ==========================================
routed database as read (SS and FF)      setup -8.96 ps (43 endpoints, worst
                                         ``emitter.point_skid[113]``), hold +3.73 ps,
                                         1 slew miss
clock pins at TT                         8,691 read, worst 48.3 ps, none over 50 ps
data pins over 300 ps                    138,354 read, worst 343.4 ps, on 1 net
                                         (``net6229``); 1 ``BUFx4f`` leaf buffer
repair                                   40 slew misses against the 20% margin, 3
                                         buffers; setup 33 cells resized (28 by
                                         threshold), +25.90 ps; hold 7 endpoints, 7
                                         hold buffers
routing                                  29 touched nets and 49 more at pins of new
                                         or moved cells; markers 515, 37, 13, 0 in
                                         four passes (28 min 49 s and 28 min 7 s in
                                         the first two, 59 min 46 s in all at 14
                                         threads, 28.2 GB peak); 114 of 56,286
                                         other nets changed by the router
read again after routing                 setup +25.64 ps, hold +8.02 ps, no slew or
                                         capacitance miss; ``eco_state.py``: nothing
                                         left to repair
=======================================  ==========================================

The round ended at 04:03. ``make signoff-frozen-close`` then ran the final stage,
``signoff run signoff/kdtree_builder.toml -j 4 --out build/signoff/kdtree_builder
--record``, ``make own-checks`` and ``make views-frozen`` on 4 threads, beside the
kit update's ECO on the other 10:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 459 s
   PASS  gatesim      24 of 24 items passed, 1860 s
   PASS  drc          3 of 3 items passed, 2107 s
   SIGNOFF PASS kdtree_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 27 figures that ``--record`` wrote equal run p11's in ``runs/signoff.csv`` line for
line (setup slack 25.642 ps, hold slack 8.016 ps, 7,739.28 um2 of cells, 60.27 mW).
The own checks all pass with run p11's figures: the bound testbench's 12 runs, the
four-state check on the RTL and the final netlist, the scan shift on 8 chains (8,667
flops), 5,504 of 55,718 cells SLVT (9.88%), insertion delay at SS 242.3 to 315.2 ps
(mean 262.6 ps), idle power 1.518 of 15.285 mW (9.9%), port registers within 32.9 ps
of ``core_clk``'s mean arrival and 9.8 ps of ``fabric_clk``'s. The views were built
and each read back. The sign-off ended at 04:46 and the views at 05:14.
