Clock tree insertion delay
==========================

The tree was built twice on one placed database (QUEUE_DEPTH 8) and once more on the
QUEUE_DEPTH 5 placement, each time with the SDC sourced again after the tree and timing
repaired at both corners. Latencies are read at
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

Third tree (QUEUE_DEPTH 5)
--------------------------

The second settings were carried over to the QUEUE_DEPTH 5 placement, where they gave a
mean insertion of 382 ps and a largest of 411 ps, again on the ungated registers. Their
clock path shows where it goes::

     2   17.27   76.80   32.03   32.03 ^ core_clk (in)
     1    3.78   13.54   34.30   66.33 ^ delaybuf_12_core_clk/Y (BUFx16f_ASAP7_75t_L)
     ...  (twelve delay buffers in a chain)
     1    3.79   10.07   21.22  301.68 ^ delaybuf_23_core_clk/Y (BUFx16f_ASAP7_75t_L)
     1    3.03    9.51   20.94  322.62 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)

The tree builder pads the ungated registers to the latency of the gated branches, and
the gated branches start with two H-tree buffers on the pin's net in front of the root
gate, which is that net's only gated sink. The flow now drives the root gate straight
from the pin, removes as much padding as the two buffers delayed (53 ps saved, 32 ps of
padding removed in this run, one delay buffer more with the rounding now used), and
makes the root gate an ICGx4, since the RTL's ICGx1 drives the whole root net::

    post_cts: root gate 53.0 ps earlier, padding 32.3 ps shorter
    core_clk slow registers 8402: min 272.4 mean 313.4 max 355.8 ps (p5 293.3 p95 332.8)

====================================  ===========  ============
item (QUEUE_DEPTH 5)                  second tree  third tree
====================================  ===========  ============
mean insertion at SS                  382 ps       313 ps
largest insertion at SS               411 ps       356 ps
SRAM input hold at FF (worst)         +11 ps       +11 ps
hold buffers                          3,536        3,388
setup WNS after repair                +11.9 ps     +7.1 ps
====================================  ===========  ============

The third tree is the flow's. Its largest insertion is still the ungated group, 6 ps over
the target in this run, which the rounding of the padding removal is meant to close.

Not checked: routed parasitics, clock slew at the typical corner, and the shift mode.
