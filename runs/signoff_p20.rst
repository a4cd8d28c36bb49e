Run p20: make signoff again from a clean checkout, on a newly provided machine
==============================================================================

Run p20 is ``make signoff NUM_CORES=15 SIGNOFF_ARGS=--record`` in a clean clone of
commit d51226b, with ``build/`` a link to a new, empty folder under ``/var/cache``,
started at 14:30:59 on a newly provided machine, with ``signoff`` version 1.6d. The
RTL, constraints and flow scripts are those of run p19 (commit 8854f70): the commits
between them change only documents and the files of ``runs/``. The run rebuilds both
databases from committed files and judges them again with this machine's sign-off
command. For its first 24 min a clean-clone CI check of d51226b (``.ci/run``, 3
threads, nice 10, passed in 1,405 s) ran beside it.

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
kit update's ECO to GDS                     17:41:25-           running       13
==========================================  ==================  ============  =======

Placement and the global route took longer than in run p19 (9 min 29 s against
6 min 56 s, 9 min 30 s against 7 min 26 s) while the CI check ran beside them.

Frozen database
---------------

Every stage gave run p19's result: the detailed route's markers 33,197 / 7,138 /
6,069 / 297 / 19 / 8 / 8 / 0 after its eight passes (the first two 22 min 57 s and
29 min 28 s),
and the routed repair's one round ended with ``eco_state`` reading setup +30.01 ps
and hold +4.19 ps, no slew or capacitance miss.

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

The ECO half (``make kit-eco NUM_CORES=13``, then ``make signoff-eco-close``) had not
ended when this part of the record was written.
