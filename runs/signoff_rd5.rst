First whole sign-off run (route_depth5 database)
================================================

``signoff run signoff/kdtree_builder.toml -j 4 --out build/signoff/rd5`` was run on
the routed database of run route_depth5 (RTL of 21:49, before the emitter's
registered readies, first tree settings, old power grid), with the configuration
of commit 591f47e. It took 34 minutes. The run was made to find what the
configuration and the flow still lack before the routed run of the current RTL,
so its logic results against the RTL do not count.

::

    FAIL  structure    30 constant outputs not listed ..., 18 unread inputs not listed ...
    ERROR drc          files.gds: there is no file .../6_final.gds
    FAIL  electrical   slew/func/SS: 204 pins over; worst _76239_/B2 0.375 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.043362 ns, scatter.read_set$_DFFE_PP_/QN to scatter.queues[6]...
                       hold/shift/SS: -0.056052 ns, scan_in[0] to banks[0].bank.read_data[1]$_DFF_P_/SI
    FAIL  crossings    unlisted/func: 216 crossings with no [[crossing]] entry
    FAIL  clocks       slew/func/TT: 73.085 ps (at most 60), scatter.stage4_payload1[1]$_DFF_P_/CLK
    FAIL  rtl          outputs: 2 of 234 outputs differ from the RTL: pt_out_data[62], pt_out_data[63]
    PASS  ir           (fed over the M9 pins, no power sources given)
    ERROR record       runs/signoff.csv has no row for kdtree_builder

Passed: lock, design, bench, coverage (99.4% lines, 98.9% branches), mutants (93%,
95% control), gatesim, size, equiv, placement, macros, grid, routing, power, ir,
corners, parasitics, sdc, constrained, exceptions, goals.

Causes and fixes
----------------

- ``rtl`` fails because the layout is older than the RTL. It needs the routed run
  of the current RTL.
- The flow's ``final`` stage did not stream the GDS. ``make final`` now runs the
  flow's GDS step too.
- The constant outputs and unread inputs are those that the interface
  specification fixes (reserved descriptor bits, bit 63 of each record, lane 0's
  keep and valid bits, ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``,
  ``pt_in_keep[0]``). They are listed under ``[[allow]]`` with their reasons.
- The 216 crossings fall in six groups (two reset pins, the released states of the
  two resets, the handshake toggles, the configuration copy and the status
  snapshot). Each group is listed under ``[[crossing]]`` by its scheme.
- The hold misses in shift are the chain heads. The functional constraints cut
  every path from ``scan_in``, and the flow's constraints inherited the cut, so
  no stage repaired hold there. The flow's constraints now time hold from
  ``scan_in`` and to ``scan_out``.
- The setup miss, the slew misses and the clock slew at TT belong to the older
  tree and margins. The routed run of the current RTL (p2) shows where they stand.

Figures
-------

=================================  ===================
item                               rd5
=================================  ===================
power at TT on the workload         60.6 mW (45.0 mW macros)
static drop, fed over the M9 pins   1.95% (13.6 mV)
clock latency at SS (mean)          426 ps
port skew                           43 ps
die                                 191.16 x 127.44 um
=================================  ===================

The drop of 1.95% was read with the whole M9 strap set as the source. With the
accelerator's bumps as the only feed points the same grid would drop more, so the
grid was made denser and the bump landing points became the power sources
(specification, Power grid).

Not run: drc and lvs (no GDS).
