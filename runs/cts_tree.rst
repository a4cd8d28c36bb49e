Clock tree on the QUEUE_DEPTH 8 placement
=========================================

The tree was built twice on the same placed database (QUEUE_DEPTH 8), with the SDC
sourced again after the tree and timing repaired at both corners. Latencies are read at
the slow corner on estimated wires, from the ``core_clk`` pin to every register clock pin.

First tree
----------

Stock cluster settings and BUFx4, BUFx8 and BUFx12, with each SRAM clock pin joined to
the net one level above the leaf net of its port registers. The tool's own lines::

    core_clk slow registers 9656: min 342.3 mean 407.0 max 509.7 ps
    1    2.25   12.40   26.10   97.99 ^ clkbuf_1_0__f_core_clk/Y (BUFx8_ASAP7_75t_L)
    2    2.60   34.89   27.64  125.63 ^ root_gate.icg/GCLK (ICGx1_ASAP7_75t_L)
    12  55.93   93.92   41.67  390.25 ^ clkbuf_3_6__f_bank_gates[0].gate.gated_clk/Y (BUFx8_ASAP7_75t_L)
               188.45   79.67  469.92 ^ banks[0].bank.memory.macro/clk (fakeram_256x64)
    [INFO RSZ-0032] Inserted 3259 hold buffers.

Two faults show. BUFx8 stages that drive a dozen branches over long wires leave slews of
90 ps, and the next stage then takes 130 ps. The SRAM clock pin, hung on that heavily
loaded net far from its driver, sees 188 ps of slew, which no clock slew limit allows.

Second tree
-----------

BUFx8, BUFx12 and BUFx16f, clusters of up to 30 sinks within 45 um, and a BUFx8 of its
own beside each SRAM clock pin, fed from the net two levels above the leaf net of its port
registers. The SRAM then still arrives about one buffer ahead of its port registers, and
its pin sees a short net::

    core_clk slow registers 9656: min 341.7 mean 374.1 max 419.5 ps
    1   25.39   48.32   65.27  383.30 ^ sram_clock_buffer_0/Y (BUFx8_ASAP7_75t_L)
                36.55    2.58  385.88 ^ banks[0].bank.memory.macro/clk (fakeram_256x64)
    banks[0].bank.memory.macro/addr_in[0] (fakeram_256x64)  253.51  267.55   14.04 (MET)
    [INFO RSZ-0032] Inserted 1464 hold buffers.

====================================  ===========  ============
item                                  first tree   second tree
====================================  ===========  ============
mean insertion at SS                  407 ps       374 ps
largest insertion at SS               510 ps       420 ps
SRAM clock pin slew at SS             188 ps       37 ps
SRAM input hold at FF (worst)         +9 ps        +11 ps
hold buffers                          3,259        1,464
setup WNS after repair                +0.5 ps      +0.1 ps
====================================  ===========  ============

The second settings are the flow's. The insertion delay is still over the 350 ps target.
The largest latencies are the ungated tile-control registers, which the tree builder pads
to the gated branches. On the gated side, the pin's own net to the root gate carries two
H-tree buffers (about 55 ps) although the gate is its only sink, the ICGx1 root gate drives
the root net with 68 ps of slew, and three buffer levels follow each gate. Those three are
the next changes to try.

Not checked: routed parasitics, clock slew at the typical corner, and the shift mode.
