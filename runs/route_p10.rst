Run p10: run p9's flow again with the routed repair
====================================================

Run p10 rebuilds the frozen database (RTL of commit 6852e11, ``QUEUE_DEPTH`` 5, die
191.16 x 127.44 um) stage by stage at 12 threads in a clone on a new machine, and
then runs the new routed repair stage on it. It is not a clean ``make signoff``:
synthesis, floorplan and placement ran at commit bb29ffd, the clock tree and
routing at commits 7d97b18 and 7d6c1e8 (the flow constraints that time hold from
``scan_en``, which the tree stage reads again), and the routed repair at commit
95c3a73. Synthesis, floorplan and placement do not read hold constraints, so a
clean run of the later commit would place the same cells; that was not run.

Up to detailed routing it repeats run p9 at the same thread count: the tree stage
inserted the same 2,301 hold buffers, global routing the same 748 repair buffers in
366 nets and 901 hold buffers over the same 617,676 um, and the detailed route went
through p9's marker counts. Timing scan_en's hold in the flow changed nothing before
routing, since no path from it missed hold on estimated wires; p9's miss appears
only on the routed wires.

Flow figures
------------

=======================================  ==========================================
stage                                    result
=======================================  ==========================================
synthesis                                50,905 cells
clock tree (estimate)                    setup +39.1 ps, hold +4.8 ps, 2,301 hold
                                         buffers
global route                             0 overflow, 617,676 um; 748 repair buffers
                                         in 366 nets, 901 hold buffers
detailed route                           34,068, 7,581, 6,733, 313, 22, 10, 10, 0
                                         markers in eight passes; 2 h 17 min at 12
                                         threads, 25.2 GB peak
=======================================  ==========================================

Run p9's detailed route took 3 h 52 min for the same passes; it shared the machine
with other runs after its first hour, and p10 had the machine to itself but for
continuous integration (three threads, 21 minutes).

Routed repair
-------------

``make route-repair NUM_CORES=12`` started from the route stage's database.

The clock pins at TT (``clock_leaves.tcl``, the routed wires extracted with the
platform's rules and sign-off's via resistances): 8,691 clock pins, worst slew
140.5 ps at ``scatter.queues[6].queue.entries[1][18]`` (sign-off on run p9 gave the
same pin and figure), 26 over the 50 ps target: 9 on one leaf net of scatter queue
6 (138.2 to 140.5 ps), 16 on two leaf nets of the scatter prefix registers under
bank gate 0 (50.5 to 55.7 ps), and the clock pin of bank gate 1's clock gate at 77.6 ps, which a delay
buffer of the tree drives. They got five leaf buffers (three ``BUFx8``, two
``BUFx4``).

The routed database as the repair read it (``eco.tcl``, both corners on the same
extraction): setup -20.27 ps, TNS -302.50 ps, hold +5.29 ps, 55 slew misses and 1
capacitance miss, the figures that sign-off gave run p9 (-20.3 ps, -302.5 ps, 55
pins, 1 pin). The repair found 150 slew misses against its 20% margin and 1
capacitance miss, resized 7 cells and inserted 100 buffers on 143 nets; setup repair
resized 19 cells (18 threshold swaps); hold repair found 60 endpoints below its
8 ps margin and inserted 65 hold buffers. 354 nets were touched and 493 more, at
pins of new or moved cells, lost their wires.

The router took 24 passes (9,307, 643, 351, 29, 4, 2, 2, then 1 for fifteen passes,
then 0 markers) in 1 h 40 min at 12 threads, 27.6 GB peak. It routed the 847 nets
handed to it and changed the wires of 1,069 of the 55,644 other nets to clear its
markers (listed in ``5_4_eco_changed_nets.txt``), so the stage did not keep to the
touched nets alone. Read again after routing: setup +39.60 ps, hold +0.50 ps, 21
slew misses, no capacitance miss. The whole stage took 1 h 51 min and ``make final``
5 minutes.

.. image:: route_p10.png
   :alt: routed layout of run p10 after the routed repair

The picture is drawn by ``flow/scripts/picture.py`` from the final database, as for
run p9.

Sign-off
--------

``signoff run signoff/kdtree_builder.toml -j 12 --out build/signoff/kdtree_builder
--record`` in the run's clone (its ``runs/signoff.csv`` is not this repository's,
which keeps run p9's record) took 14 minutes: SIGNOFF FAIL, 23 checks passing,
gatesim, slack, clocks and electrical failing.

=======================================  ==========================================
item                                     run p10 after the routed repair (run p9)
=======================================  ==========================================
setup, func, SS / TT / FF                +37.4 / +152.8 / +217.1 ps (-20.3 / +155.0
                                         / +218.2)
hold, func, SS / TT / FF                 +22.5 / +13.2 / +0.5 ps (+22.5 / +13.9 /
                                         +5.3)
hold, shift, SS / TT / FF                -19.9 / -22.5 / -23.1 ps, the same SE pin
                                         from ``scan_en`` (-15.8 / -18.5 / -20.0)
slew, SS / TT / FF                       21 / 18 / 16 pins over 320 ps, worst 408 ps
                                         (55 / 29 / 29, worst 543 ps)
capacitance                              none over (1 pin)
clock-pin slew at TT                     worst 49.8 ps, none over 60 ps (9 pins,
                                         worst 140.5 ps)
port-register skew                       42.4 ps (passes)
gatesim on the final netlist             fails from one of the four starts (seed 3)
                                         in all 11 tests (passed)
equivalence, RTL match, LVS, DRC,        pass
routing, IR drop (1.84%), power
(60.4 mW)
placed cells                             55,845 (55,675)
=======================================  ==========================================

The repair met setup, the clock-pin slew and the capacitance limit, and the pending
rows for those items now have nothing under them.

Three items stay open:

- Slew: 21 pins at SS over 320 ps, up to 408 ps, most of them inputs of cells on
  nets that the repair buffered or that the router changed. The repair estimates a
  net that it creates from placement, and the routed wires in the centre strip are
  longer again. A second round of the stage on this database has not been run.
- Hold from ``scan_en``: the stage's SDC still cut the path. Read by
  ``read_sdc`` on top of the SDC of the stage before, the flow constraints add
  exceptions and never remove one, and this run's placement SDC came from synthesis
  at commit bb29ffd, before the flow constraints timed scan_en's hold: its
  ``set_false_path -from [get_ports {scan_en}]`` went on through the tree stage,
  global routing (``5_1_grt.sdc`` holds it beside the new setup-only cut) and the
  routed repair. With the flow constraints of commit 7d97b18 on sign-off's FF
  parasitics, the path reads -23.08 ps, as sign-off has it. A clean run synthesizes
  from the new constraints and carries no such cut; none has been run.
- Gatesim: from the random start of seed 3 every test fails with ``hreadyout`` held
  at 0 from the first checked fabric cycle; the other starts, the synthesized
  netlist and equivalence pass. Run p9's final netlist passed the same starts. The
  cause has not been found.

Own checks
----------

``make own-checks NUM_CORES=6`` on the repaired database, after its sign-off: every
check passes. The bound testbench passes its 12 runs with the proof assumptions
asserted and the hold phases observed; the four-state check passes on the RTL and on
the final netlist; the scan shift passes on 8 chains (8,667 flops); 5,519 of 55,845
cells are SLVT (9.88%); the insertion delay at SS in func is 242.6 to 310.4 ps, mean
268.0 ps; idle power is 1.519 of 15.363 mW (9.9%); port-register skew passes.

The kit update's ECO (``make kit-eco NUM_CORES=8``) started on this database when
its sign-off ended and stopped with signal 11 in its first timing update after the
swaps, in ``sta::ArrivalVisitor::enqueueRefPinInputDelays``, the timer's seeding of
the input delays that count from a register's clock pin (``-reference_pin``). The
swaps change the masters of registers, so a reference pin that the timer kept from
before them is the likely cause; that is not confirmed, and the stage is not yet
mended.

Continuation
------------

The three open items above were cleared on the same database later: a second round
of the routed repair (slew and the hold from ``scan_en``) and a testbench whose
interconnect keeps to the integration notes at power-up (gatesim). See the run
record "Run p10: the second round of the routed repair and the kit update's ECO".
