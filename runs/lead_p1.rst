First depth-5 pass through global routing
=========================================

Run ``lead_p1`` took the RTL of commit 6852e11 (``QUEUE_DEPTH`` 5, emitter outputs
with their ready registered at the port) through synthesis, floorplan, placement, the
clock tree and global routing with the flow scripts of commit a48c63a, at four
threads. Placement timing was read at the slow corner with ideal clocks, estimated
wires, the 5% derates and the 30 ps uncertainty, on the scan netlist with its 17 clock
gates (``build/lead/sta_place.tcl``, not committed).

Figures
-------

==============================  ==================  ==================  ==================
item                            placement           clock tree          global route
==============================  ==================  ==================  ==================
standard cells                  49,045              52,927              not read
standard-cell area              7,064 um2           7,471 um2           not read
setup WNS at SS                 +43.8 ps            +10.6 ps            +1.6 ps
setup TNS at SS                 0                   0                   0
hold (with 10 ps margin)        not repaired        +7.3 ps             +10.0 ps
hold buffers added              none                3,366               1,270
overflow                        not routed          not routed          0
==============================  ==================  ==================  ==================

The core is 189.00 x 125.28 um (die 191.16 x 127.44 um). Cells and the eight SRAMs
(5,618 um2) fill 53.6% of it at placement, taps not counted. The synthesized
netlist holds 50,905 cells.

The tool's own lines after global routing::

    Total          2986113        826574           27.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 588245 um
        final |       0 |      47 |        8 |      0 |     0 |    +0.0% |    1.560 | ...
        final |       0 |    1270 |            0 |    +0.7% |  10.006 |   0.000 | ...

Diagnosis
---------

After placement the worst path runs from the ingest quantizer register to the write
data of bank B3 (``banks[7]``), a wire across the die from the west edge to set B,
with 44 ps left. After global routing the same path class reads -135 ps before repair
and +1.6 ps after it. The clock tree of this run is the flow's second tree, whose
insertion delay on the depth-8 trial was 374 ps mean and 420 ps at most, over the
350 ps cap.

Not checked in this run
-----------------------

Detailed routing ran at four threads beside another routing run, then again from the
global-routing database at twelve threads. The router's markers fell from 27,323 after
its first pass to 5,277, 4,371 and 3,279 (part way through the fourth pass), when the
run was stopped to free the machine. It was converging, but it did not finish, so this
run has no routed database. Fast-corner hold on extracted parasitics, DRC,
LVS, power and IR drop were not run on this database.
