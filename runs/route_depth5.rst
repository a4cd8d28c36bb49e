First routed run at QUEUE_DEPTH 5
=================================

The RTL at QUEUE_DEPTH 5 was taken through the whole flow to ``6_final.odb`` in
``build/flow``, with the first tree settings (the committed tree came later, see
``cts_tree.rst``). Timing was read at the slow corner with the parasitics that the final
step extracted (OpenRCX, the platform's rules).

.. image:: place_depth5.png
   :width: 600

Results
-------

======================================  ================================
item                                    value
======================================  ================================
synthesized standard cells              50,580
placed standard cells (no taps)         48,523
routed standard cells (no fill, taps)   57,066 (9,490 repair buffers, 1,749 clock buffers)
core / utilization at floorplan         189.00 x 125.28 um / 53.8%
setup at SS after placement, ideal      WNS +92.7 ps
setup at SS after the tree, estimated   WNS +25.9 ps, 4,682 hold buffers
global route                            no overflow, 26% of resources, 556 mm
detailed route                          0 violations after 6 iterations, 458 mm, 681,384 vias
setup at SS, extracted                  WNS -43.4 ps, TNS -765 ps
hold, both corners, extracted           +1.0 ps
max slew misses, extracted              204 (worst 375 ps against 320)
core_clk insertion at SS, extracted     mean 426 ps, largest 573 ps
SRAM input hold at FF, extracted        +17 ps worst
flow's own static drop (SS, 87 mW)      5.7% on VDD, 5.7% on VSS
run time, 8 threads                     129 min to routing (detailed route 96 min, 21.6 GB)
======================================  ================================

Worst paths by unit pair, extracted::

    scatter -> scatter.queues[*]   -43.4   50  scatter.read_set/QN -> scatter.queues[6].queue.entries[1][33]/D
    ingest -> banks[*]             -25.2    1  ingest.quantized_pair[2]/QN -> banks[5].bank.write_data[13]/D
    scatter -> scatter.set1         -7.4    3  scatter.hold/QN -> scatter.set1.counts[12][20]/D

Diagnosis
---------

The worst path is repaired on estimated wires and then routed longer. It ends with an
INVx1 driving 15.3 fF with 237 ps of slew, and a second INVx1 on the same path drives
19.9 fF at 220 ps. Routing added 45 ps to a path that global routing had left with +2 ps,
and the same gap shows as 204 slew misses, none of which any step after detailed routing
repairs. The launch clock is also 53 ps later than the capture clock on it. The fix in the
flow is margin where the estimate is used: the setup margin is now 40 ps and slew and
capacitance are repaired with 20% to spare. These margins also hold the setup slack that
the kit update's extra wire capacitance will take.

The insertion delay grew by about 45 ps from the estimate to extraction with this tree.

The flow's drop analysis places its sources where the flow chooses and uses the flow's own
activity, so its 5.7% is no sign-off figure. The drop peaks in the channel of set A and the
scatter region between the sets, which hold the densest logic. Sign-off with the bumps as
sources has not been run, and the feed points are not written out yet.

Not checked
-----------

The committed tree and margins are not yet routed (a run with them was started in
``build/flow/run2``). No sign-off timing, DRC, LVS or IR run was made on this database,
and the shift mode was not read after routing.
