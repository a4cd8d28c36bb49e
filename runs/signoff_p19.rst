Run p19: make signoff from a clean checkout
===========================================

Run p19 is ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a clean clone of
commit 8854f70, with ``build/`` a link to a new, empty folder under ``/var/cache``,
started at 02:47:38 at the start of a work period with nothing else running on the
machine. It is the first run of the RTL with the mended resets (commit 6835f91) that
builds both databases by one make command without a stop. It gave **SIGNOFF PASS
kdtree_builder: 27 passed** and **SIGNOFF PASS kdtree_builder_eco: 28 passed**,
with the kit checks, every own check and the views of both databases passing, and ended with ``make exit 0`` after 5 h 7 min 2 s. Its
recorded figures are ``runs/signoff_p19.csv`` (the clone's ``runs/signoff.csv``).

Step times
----------

==========================================  ==================  ============  =======
step                                        time                elapsed       threads
==========================================  ==================  ============  =======
synthesis                                   02:47:41-02:49:39   1 min 58 s    1
floorplan and feed points                   02:49:39-02:50:38   59 s          15
placement                                   02:50:38-02:57:34   6 min 56 s    15
clock tree                                  02:57:34-03:00:37   3 min 3 s     15
global route with repair                    03:00:37-03:08:03   7 min 26 s    15
detailed route and fill                     03:08:03-04:47:21   1 h 39 min    15
routed repair, one round                    04:47:21-05:44:06   56 min 45 s   15
frozen close: final, sign-off, own          05:44:06-07:05:59   1 h 21 min    2
checks, views (beside the ECO)
kit update's ECO to GDS                     05:44:06-07:39:50   1 h 55 min    13
ECO close: sign-off, kit checks, own        07:39:50-07:54:40   14 min 50 s   15
checks, views
whole run                                   02:47:38-07:54:40   5 h 7 min
==========================================  ==================  ============  =======

Frozen database
---------------

The frozen half repeats run p18's steps with the same flow scripts, and gives
the same results at each stage: 574,546 um of global route with 148 repair
buffers, the detailed route's markers 33,197 / 7,138 / 6,069 / 297 / 19 / 8 / 8 / 0
after its eight passes (25,971,332 KB at its peak), and the routed repair's one round with
1 clock pin over 50 ps at TT (57.6 ps), 1 data net over 300 ps (309.0 ps), 2 data
leaf, 49 repair and 38 hold buffers, 871 nets routed again and 678 other nets
changed by the router, after which ``eco_state`` read setup +30.01 ps and hold +4.19
ps. The machine did the work more slowly than in run p18: the detailed route took
1 h 39 min against 1 h 24 min, and the repair 56 min 45 s against 48 min, for the
same markers pass by pass.

The frozen close ran on 2 threads beside the ECO: the final stage to GDS
(05:44:06 to 05:47:38), ``signoff run signoff/kdtree_builder.toml -j 2 --out
build/signoff/kdtree_builder --record`` (05:47:38 to 06:49:21), then ``make
own-checks views-frozen`` as one job (to 07:05:59)::

    SIGNOFF PASS kdtree_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its report equals run p18's: of the 133 figures of the two ``report.json`` files only
the RTL simulation time differs, and all 255 check items have the same status and
text: setup +30.0 / +160.4 / +229.0 ps and hold
+25.3 / +11.6 / +4.2 ps in func at SS / TT / FF, setup in shift +604.1 ps at SS,
worst slew 281.5 ps and capacitance 15.54 of 23.04 fF, clock slew 46.7 ps at TT,
port skew 18.6 ps on ``core_clk`` at SS, IR drop 1.84% (VSS), 59.97 mW, 54,554
placed cells, 472,474 um of wire, 0 routing violations, gate-level bench 24 of 24,
mutants 27 of 30 and 19 of 20. The own checks in the same close all pass with run
p18's figures: bound testbench (12 runs), four-state check on the RTL and the final
netlist, scan shift through 8 chains (8,737 flops), SLVT share 7.78% (4,242 of
54,554), insertion delay at SS 238.7 to 295.8 ps (mean 264.1 ps), idle power 10.0%
(1.498 of 14.996 mW), port-register check worst 38.9 ps at SS and 41.5 ps at FF on
the tree stage's estimate. The views took 5 min 21 s and the six Liberty models and
the LEF read back (pass). The layout picture (``runs/signoff_p19_frozen.png``,
``make picture``) is identical to the one drawn from run p18's database.

Kit update's ECO
----------------

``make kit-eco NUM_CORES=13`` swapped 7,158 banned instances one for one (every
one in size, none in flavour only), then added 1 data leaf buffer (one net at 301.0
ps), 64 repair and 88 hold buffers, and routed 10,111 nets again (5,813 touched,
3,954 at new or moved cells, 344 for their access). Its detailed route took 1 h 41
min (05:53:50 to 07:34:46) with markers 32,974 / 3,967 / 2,399 / 86 / 16 / 15 / 15 / 0
and ran through the third pass without the DRT-1231 stop of runs p13 to p15, so the
stage's retry did not run. The router changed 1,113 of 45,238 other nets.
``eco_state`` read setup +15.69 ps, hold +5.53 ps and no slew or capacitance miss
after the one round.

The ECO close (``make signoff-eco-close``, 15 threads) gave::

    SIGNOFF PASS kdtree_builder_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +15.7 / +154.7 / +224.9 ps and hold +25.9 / +15.9 / +5.5 ps in func at
SS / TT / FF, shift setup +622.5 ps at SS, worst slew 307.2 ps, capacitance 16.46 of
23.04 fF, clock slew 50.6 ps at TT, port skew 18.7 ps on ``core_clk`` at SS, IR drop
1.85%, 60.30 mW, 54,707 placed cells, 0 routing violations and shorts, frozen check 0
changes, 153 cells added and removed (goal at most 3,282). Kit checks: no banned cell
in 54,715 instances, 158 changed instances besides the 7,158 swaps (0.29% of 54,562,
limit under 6%). Own checks on the ECO database, all pass: bound testbench (12
runs), four-state check, scan shift through 8 chains, SLVT share 7.77% (4,252 of
54,707), insertion delay at SS 243.0 to 301.1 ps (mean 269.0 ps), idle power 9.8%
(1.506 of 15.309 mW). The port-register check is left out on the ECO database, as
``make own-checks-eco`` says. The ECO views were built and read back (pass).

Beside the ECO, once the frozen close had freed its two threads, two jobs ran: a
clean-clone CI check of commit f6ab786 (``.ci/run``, 3 threads, nice 10,
07:12 to 07:30, passed in 1,057 s) and ``make kit-margin NUM_CORES=2`` on the frozen
database (07:30:21 to 07:34:48)::

    kit_margin installed SS setup 30.0 ps
    kit_margin updated SS setup 4.2 ps
    kit_margin updated FF hold 4.1 ps

so at the updated capacitance the frozen database of the current RTL keeps 4.2 ps of
setup at SS (the RTL before the reset mend missed by 3.6 ps).

What is open
------------

No sign-off target is missed and ``signoff/pending`` is empty. The ECO keeps 5.5 ps
of hold at FF. No layout picture of the ECO database was drawn. The open items of
the README (placement density, router changes to other nets, the ``ahb_hready``
condition at power-up, the worst-emission tiles, module-level mutant proofs) are
unchanged by this run.
