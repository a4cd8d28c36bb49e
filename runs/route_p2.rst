Run p2: the frozen RTL routed to GDS
====================================

Run p2 took the RTL of commit 6852e11 (the frozen RTL, ``QUEUE_DEPTH`` 5) through
``make synth floorplan place cts route final RUN=p2 NUM_CORES=8`` with the flow of
commit 5253cf0: the denser power grid, the SLVT clock tree and gates, and the repair
margins of 40 ps setup and 20% slew and capacitance. The GDS was streamed with the
flow's GDS step, which ``make final`` now includes. The stages took 3 h 5 min at 8
threads, 2 h 8 min of it in detailed routing.

Flow figures
------------

=======================================  ==========================================
stage                                    result
=======================================  ==========================================
synthesis                                50,905 cells, 12,032 um2
floorplan                                7,160.2 um2 cells (flops at SDFHx1 size),
                                         5,617.9 um2 macros, core 189.00 x 125.28 um,
                                         54.0%
clock tree, after repair (estimate)      setup +49.0 ps, hold +6.3 ps, 2,689 hold
                                         buffers; root gate 43.8 ps earlier
insertion delay (own script, estimate)   270 to 363 ps, mean 317 ps
global route                             0 overflow, 609,508 um; after repair setup
                                         +41.3 ps, hold -29.7 ps (emitter.done SI)
detailed route                           31,265, 7,368, 6,508, 372, 10, 1, 1, 0
                                         markers in eight passes
flow's static drop at SS (M9 pins fed)   1.83% on VDD, 1.65% on VSS
=======================================  ==========================================

The detailed router needed two more passes than on the old grid, with most markers
on M2 to M4 in its third pass (2,029 end-of-line keep-outs on M2, 1,166 spacing
markers on M3). The M2 to M5 via stacks of the denser M5 straps take lower-metal
tracks, so the grid costs routing time but not routability.

Sign-off
--------

The whole sign-off, in both modes, ran on this database as
``signoff run signoff/kdtree_builder.toml -j 6 -D run=p2 --out build/signoff/p2
--record``.
It took 30 minutes at six jobs and ended in SIGNOFF FAIL, 24 checks passed::

    FAIL  electrical   slew/func/SS: 48 pins over; worst _53269_/A1 0.4646 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.007721 ns, ingest.quantized_pair[7]$_DFF_P_/QN to
                       banks[5].bank.write_data[25]$_DFF_P_/D; 2 of 17919 endpoints miss
                       hold/func/FF: -0.001776 ns, tile_ctrl.ingest_cycles[6] to emitter.done/SI
                       hold/shift/SS: -0.065491 ns, scan_in[6] to emitter.delta_store[3][1]/SI;
                       8 of 17916 endpoints miss
    FAIL  clocks       port_skew/func/SS/core_clk: 0.052665 ns (at most 0.05), emitter.done/CLK
                       slew/func/TT: 236.67 ps (at most 60), emitter.done/CLK; 90 of 8667 pins over
    FAIL  drc          rule/M7.W.2: 32 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
    PASS  lvs, equiv, rtl, gatesim, structure, crossings, routing, power, ir, and the rest

=======================================  ==========================================
item                                     run p2 (sign-off)
=======================================  ==========================================
setup, func SS / TT / FF                 -7.7 / +134.6 / +193.9 ps
hold, func SS / TT / FF                  +25.7 / +12.2 / -1.8 ps
hold, shift SS / FF                      -65.5 / -47.7 ps
placed cells                             54,713 (7,648.8 um2), 56.5% of the core
wire length, vias                        504,283 um, 717,074
power at TT on the workload              60.0 mW, 45.0 mW of it in the SRAMs
static drop, bump feed points            1.82% (12.7 mV)
clock latency (mean, SS), port skew      316 ps, 52.7 ps
=======================================  ==========================================

With the misses listed in the pending list (commit c852cb3), the run was made
again as ``--out build/signoff/p2b`` (18 minutes at nine jobs)::

    SIGNOFF OPEN kdtree_builder (not signed off): 25 passed; open: drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts on the same database and parasitics: scan shift pass,
four-state check pass, SLVT share 9.75%, idle standard-cell power 9.5% of full load (1.42 of 14.99
mW), port skew before routing pass (worst 45.9 ps), insertion delay 260 to 375 ps
at SS (fails, limit 350 ps).

Diagnosis
---------

- The chain-head hold misses come from the flow constraints of this run, which
  inherited the functional cut of every path from ``scan_in``. The flow SDC now
  times hold from ``scan_in`` and to ``scan_out``.
- ``emitter.done`` is placed 100 um west of the emitter, near the logic that
  reads it, and the tree builder hung its clock pin on a trunk net whose other
  loads are leaf buffers at the east side. That one pin sets the clock slew at TT,
  the port skew and one of the two SI hold misses. It needs a leaf buffer of its
  own next to it.
- The M7 straps were widened to 1.088 um for the drop, over the deck's 0.64 um
  maximum width. At 0.544 um the drop will rise above this run's 1.82%, so the
  pitch must shrink instead.
- The setup paths and the slew misses are few and small enough for repair on the
  routed database.

ECO run p2e
-----------

``make eco RUN=p2e`` (commit 7e53773) started from a copy of run p2's routed
database. On extracted wires it read setup -7.72 ps and hold -83.87 ps, then
inserted 104 slew buffers and 141 hold buffers, resized 6 cells, and found 1,308
nets touched. Its incremental global route then gave every net a guide (616,874
guides), and the detailed router routed all of them again over the old wires::

    Completing 30% with 1001608 violations.
    elapsed time = 00:09:24, memory = 26330.48 (MB).

The run was stopped there, and ``make signoff`` goes from route to final until
the stage routes only the touched nets.

The scan shift simulation (Icarus, the final netlist) shifted zeros, a walking
one, ones, a walking zero and alternating bits through all eight chains with 0 wrong bits (chains 0 to 6 of 1,200 to
1,195 flops on ``core_clk``, chain 7 of 272 flops on ``fabric_clk``).
