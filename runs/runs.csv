run,commit or state,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
place_main,"uncommitted RTL of 21:00, QUEUE_DEPTH 8",placement (ideal clocks),-81.7,-4387,+12.0,not routed,not routed,13884
cts_tree (first tree),"same database, BUFx4/8/12, SRAM clk on parent net",clock tree,+0.5,0,+6.9,not routed,not routed,not measured
cts_tree (second tree),"same database, BUFx8/12/16f, clusters 30/45 um, own SRAM clock buffers",clock tree,+0.1,0,+7.9,not routed,not routed,not measured
