First placement at QUEUE_DEPTH 8
================================

The first complete netlist (QUEUE_DEPTH 8) was taken through synthesis, floorplan,
scan replacement, chain stitching and placement with the flow as committed. Timing
was read at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the functional
constraints with ``scan_en`` left free, and placement parasitics.

.. image:: place_main.png
   :width: 600

The SRAMs (blue) stand in two sets of two columns, set A left and set B right of the
centre. Scan flops are red, buffers yellow, clock gates green and other logic grey.

Results
-------

======================================  ================
item                                    value
======================================  ================
synthesized standard cells              61,570
placed standard cells (no taps)         58,247
scan flops (SDFHx1, LVT)                9,836
repair buffers after placement          3,566
SLVT share of cells                     7.9%
core                                    197.64 x 131.76 um
utilization (cells and SRAMs)           53.3%
WNS / TNS at SS, ideal clocks           -81.7 ps / -4,387 ps
run time to placement, 8 threads        about 14 min
======================================  ================

Worst paths by unit pair (slack at SS, endpoints within 120 ps)::

    node_out_ready -> emitter                        -81.7    794  node_out_ready -> emitter.probe[12]/D
    tile_ctrl -> scatter.queues[*]                     2.9   3116  tile_ctrl.main_mask0[2]/QN -> scatter.queues[6].queue.entries[1][66]/D
    ingest -> banks[*]                                34.7    122  ingest.quantized_pair[2]/QN -> banks[0].bank.write_data[30]/D
    pt_out_ready -> emitter                           61.9    344  pt_out_ready -> emitter.point_store[0][73]/D

Diagnosis
---------

Only one path group fails. ``node_out_ready`` enters at 500 ps and passes about a
dozen levels of emitter logic (stack and probe control) before its register, and
``pt_out_ready`` does the same with 62 ps to spare. Both break the rule that every
input is registered at its edge, and the fix belongs in the emitter (a registered
ready, with a skid register on each output stream), not in the flow.

The skew masks fan out from tile control in the south strip to the bank decode of
all eight queues in both channels, 3,116 endpoints with 3 ps left before the clock
tree. The masks are static for a tile, so a registered copy inside the scatter unit
takes the long wire out of the cycle.

Not checked in this run
-----------------------

Clock tree, routing, fast-corner hold and the early sign-off were run on later
databases (see ``cts_tree.rst``). The QUEUE_DEPTH trial is in ``queue_depth.rst``.
