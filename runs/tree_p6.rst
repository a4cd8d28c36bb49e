Clock trees of runs p6, p7 and p6b
==================================

Run p6 was the first ``make signoff NUM_CORES=12`` from a clean clone of commit
ce2aee2 (the flow with the fanout limit in placement, the clock gates at ``ICGx4``,
clusters of 40 within 60 um, wide tree nets split, far registers on leaf buffers of
their own, and clock wires of 0.12 um on M4 and M5 and 0.16 um on M6 and M7). Runs p7
and p6b took p6's placement through the tree stage again with a changed
``post_cts.tcl``. All three are judged here before detailed routing, with the
project's scripts on the tree-stage database (placement estimate, the platform's
clock wire RC) and on global routes of the same database (``estimate_parasitics
-global_routing``, no repair). No figure here is a sign-off figure.

Placement of p6: 55.2% of the 189.00 x 125.28 um core; placement repair fixed 10 slew
misses with 21 buffers and found no fanout miss, since the limit of 24 was met in
global placement.

Tree stage
----------

=========================================  ======  ======
quantity (tree stage, placement estimate)  p6      p7
=========================================  ======  ======
largest insertion at SS, midpoint (ps)     336.7   320.0
its late arrival (ps)                      367.9   346.4
port registers off the mean, worst (ps)    32.9    22.0
clock pins over 55 ps at TT                75      37
worst clock pin slew at TT (ps)            185.4   95.4
setup WNS after the tree's repair (ps)     +39.1   +46.0
hold WNS after the tree's repair (ps)      +4.8    -0.1
hold buffers                               2,301   2,254
=========================================  ======  ======

On p6 the worst clock slew was on the inputs of ten emitter leaf buffers, fed by one
branch buffer (``clkbuf_3_7__f_emitter.clk``, ``BUFx16f``) that the builder had left
at its H-tree point, 30 um from the box of its sinks. Run p7 therefore moved each tree
buffer that stood more than 10 um from the centre of its sinks to that centre, leaves
first, in four passes (62 moves). Both trees passed the insertion and port-skew
scripts at this stage.

Global routes
-------------

Both p6 and p7 then ran the flow's global route with the legal wide clock widths.
Neither finished: the first route needed all 30 extra iterations and kept its
overflow, and the router then took the rule off one clock net at a time (GRT-0273)
and repeated its extra iterations for each. Both runs were stopped there, p6 after
about 25 minutes in that loop.

The p7 and p6b trees were then routed globally for the measurement only, with other
rules on M4 to M7 (ps, late arrivals of the core clock's registers):

=========================================  =========  =========  ===========  ============
tree and clock rule                        latest SS  median SS  pins > 50    pins > 50
                                                                 ps at SS     ps at TT
=========================================  =========  =========  ===========  ============
p7, legal widths                           not read   not read   not read     not read
p7, twice the minimum spacing              452.7      327.0      135          91
p7, no rule                                not read   not read   not read     101
p6b, twice the minimum spacing             369.7      313.8      185          not read
=========================================  =========  =========  ===========  ============

Twice the minimum spacing routed with no overflow after 13 extra iterations, in 4.5
minutes, 615,757 um on p7's tree. On p7, the latest arrivals were all in the scatter
unit's stage-4 subtree: its second-level buffers stood together 30 um from their
parent, whose own sinks then fed leaves back near the parent, and the moves had put
the branch buffers on centres that legalization shifted by up to 12 um. The moves cut
the clock pins over 50 ps but cost 83 ps on the latest arrival, which the insertion
limit cannot spare, so they were taken out. Run p6b is p6's tree (without the moves)
on the same placement; its latest arrival is in bank 5's write-data registers.

The flow now routes clock nets at twice the minimum spacing on M4 to M7 with the
minimum width, and ``post_cts.tcl`` is that of p6 and p6b. The clean
``make signoff`` that follows is run p8.
