Run p20: make signoff again from a clean checkout, on a newly provided machine
==============================================================================

Run p20 is ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a clean clone of
commit d51226b, with ``build/`` a link to a new, empty folder under ``/var/cache``,
started at 14:30:59 on a newly provided machine, with ``signoff`` version 1.6d. The
RTL, constraints and flow scripts are those of run p19 (commit 8854f70): the commits
between them change only documents and the files of ``runs/``. The run rebuilds both
databases from committed files and judges them again with this machine's sign-off
command. For its first 24 min a clean-clone CI check of d51226b (``.ci/run``, 3
threads, nice 10, passed in 1,405 s) ran beside it, and a second one, of commit
51a9576 (the record of the frozen half), ran beside the ECO from 19:06 (passed in
1,207 s).

Step times
----------

==========================================  ==================  ============  =======
step                                        time                elapsed       threads
==========================================  ==================  ============  =======
synthesis                                   14:30:59-14:33:04   2 min 5 s     1
floorplan and feed points                   14:33:04-14:34:26   1 min 22 s    15
placement                                   14:34:26-14:43:55   9 min 29 s    15
clock tree                                  14:43:55-14:47:10   3 min 15 s    15
global route with repair                    14:47:10-14:56:40   9 min 30 s    15
detailed route and fill                     14:56:40-16:44:07   1 h 47 min    15
routed repair, one round                    16:44:07-17:41:25   57 min 18 s   15
frozen close: final, sign-off, own          17:41:25-18:51:14   1 h 10 min    2
checks, views (beside the ECO)
kit update's ECO to GDS                     17:41:25-19:33:53   1 h 52 min    13
ECO close: sign-off, kit checks, own        19:33:53-19:54:02   20 min 9 s    15
checks, views
whole run                                   14:30:59-19:54:02   5 h 23 min
==========================================  ==================  ============  =======

Placement and the global route took longer than in run p19 (9 min 29 s against
6 min 56 s, 9 min 30 s against 7 min 26 s) while the CI check ran beside them.

Frozen database
---------------

Every stage gave run p19's result: the detailed route's markers 33,197 / 7,138 /
6,069 / 297 / 19 / 8 / 8 / 0 after its eight passes (the first two 22 min 57 s and
29 min 28 s), and the routed repair's one round ended with ``eco_state``
reading setup +30.01 ps and hold +4.19 ps, no slew or capacitance miss.

The frozen close ran on 2 threads beside the ECO: the final stage to GDS, ``signoff
run signoff/kdtree_builder.toml -j 2 --out build/signoff/kdtree_builder --record``,
then ``make own-checks views-frozen`` as one job::

    SIGNOFF PASS kdtree_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote for ``kdtree_builder`` equal run p19's
(``runs/signoff_p19.csv``, all 28 rows): setup +30.0 / +160.4 / +229.0 ps and hold
+25.3 / +11.6 / +4.2 ps in func at SS / TT / FF, setup in shift +604.1 ps at SS,
clock slew 46.7 ps at TT, IR drop 1.84%, 59.97 mW, 54,554 placed cells, 472,474 um
of wire, 0 router violations. The own checks all pass with run p19's figures: bound
testbench (12 runs), four-state check, scan shift through 8 chains (8,737 flops),
SLVT share 7.78% (4,242 of 54,554), insertion delay at SS 238.7 to 295.8 ps (mean
264.1 ps), idle power 10.0% (1.498 of 14.996 mW), port-register check worst 38.9 ps
at SS and 41.5 ps at FF. The six Liberty models and the LEF were written and read
back (pass).

Kit update's ECO
----------------

``make kit-eco NUM_CORES=13`` gave run p19's result at each step: 7,158 banned
instances swapped one for one in size, 5,813 nets touched, 3,954 more at new or moved
cells and 344 for their access, 10,111 nets routed (detailed route markers 32,974 /
3,967 / 2,399 / 86 / 16 / 15 / 15 / 0, ended 19:27:32, with no DRT-1231 stop), 1,113
of 45,238 other nets changed by the router, and ``eco_state`` reading setup +15.69 ps,
hold +5.53 ps and no slew or capacitance miss after the one round.

The ECO close (``make signoff-eco-close``, 15 threads) gave::

    SIGNOFF PASS kdtree_builder_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote for ``kdtree_builder_eco`` equal run p19's too,
so the clone's ``runs/signoff.csv`` came out unchanged: setup +15.7 / +154.7 / +224.9
ps and hold +25.9 / +15.9 / +5.5 ps in func at SS / TT / FF, shift setup +622.5 ps at
SS, clock slew 50.6 ps at TT, IR drop 1.85%, 60.30 mW, 54,707 placed cells. Kit
checks: no banned cell in 54,715 instances; 158 changed instances besides the 7,158
swaps (153 added, 5 of another master; 0.29%, limit under 6%). Own checks on the ECO
database, all pass: bound testbench (12 runs), four-state check, scan shift through
8 chains, SLVT share 7.77% (4,252 of 54,707), insertion delay at SS 243.0 to 301.1
ps (mean 269.0 ps), idle power 9.8% (1.506 of 15.309 mW). The port-register check is
left out on the ECO database, as ``make own-checks-eco`` says. The ECO views were
built and read back (pass). The make run ended with ``make exit 0``.

Layout pictures
---------------

``make picture`` drew both final databases once the ECO stage had ended (19:40).
The frozen one is byte-for-byte the picture committed from run p19
(``runs/signoff_p19_frozen.png``).
The ECO database's picture is ``runs/signoff_p20_eco.png``, with the outline and
SRAM columns of the frozen picture.

What is open
------------

No sign-off target is missed and ``signoff/pending`` is empty. The run repeats run
p19's figures, so the open items of the README are unchanged; the run took 5 h 23
min on this machine, 16 min longer than run p19, while a CI check shared its first
24 min.
