# Gangjin-KDT

Gangjin-KDT is the Morton-order k-d tree builder of a lidar perception
accelerator. It takes tiles of up to 1,024 points on a 128-bit stream,
quantizes each point to 12 bits per axis, sorts the 36-bit Morton codes with
six radix passes between two ping-pong sets of four 256 x 64 SRAMs, and streams
out the sorted points and the node and leaf descriptors of the tree. The block
is closed flat in ASAP7 at 1.0 GHz (`core_clk`) with a 400 MHz AHB-Lite
register port (`fabric_clk`), as one level named `kdtree_builder`.

![routed layout of run p2: the SRAM sets as column pairs around their channels, scatter between them, ingest west and emitter east](runs/route_p2.png)

The design is **not signed off**. The last whole sign-off is that of the routed
run p2, in both modes: SIGNOFF OPEN, with 25 checks passing and drc, slack, clocks
and electrical failing, each miss listed in `signoff/pending`. The flow has changed
since p2 to remove those misses. Run p8, the first `make signoff` of the current flow
from a clean checkout with an empty `build/` (commit ab722bd, `NUM_CORES=12`), had
passed global routing with no overflow and was in its fifth detailed-route pass
at 197 markers when this README was last written (see Closed and open). The RTL is frozen at commit 6852e11
with `QUEUE_DEPTH` 5 and a die of 191.16 x 127.44 um.

## Targets and results

Figures of run p2 come from the flow of commit 5253cf0 on the frozen RTL and
from `signoff run signoff/kdtree_builder.toml -D run=p2 --out build/signoff/p2`
with the configuration of commit 7e53773, run again with the pending list of
commit c852cb3 as `--out build/signoff/p2b` (run record "Run p2: the frozen RTL routed
to GDS"). Figures of run p8 are the flow's own, before detailed routing, and none of
them is a sign-off figure (run record "Clock trees of runs p6, p7 and p6b"; p8's
synthesis, placement and tree are those of p6, figure for figure).

| target | limit | run p2 (sign-off) | run p8 (flow, before routing) | from |
|---|---|---|---|---|
| sustained throughput (`FIGURE tile_cycles`) | at most 5,500 cycles per tile | 4,540 | not run | sign-off bench |
| placed standard cells | about 50,000 | 54,713 with clock tree and repair (50,897 synthesized) | 50,905 synthesized; 2,301 hold buffers at the tree, 901 more and 748 repair buffers at global route | sign-off; flow logs |
| outline | 3:2 at 54% at the floorplan | die 191.16 x 127.44 um (24,361 um2), 54.0% | the same, 55.2% after placement | floorplan |
| setup, func, SS, 5% OCV | 0 | -7.7 ps, 2 endpoints (fails) | +9.4 ps at global route (estimated wires) | sign-off; flow |
| hold, func, SS / TT / FF | 0 | +25.7 / +12.2 / -1.8 ps (fails at FF) | repaired at global route, not read | sign-off |
| hold, shift, SS / FF | 0 | -65.5 / -47.7 ps at the chain heads (fails) | not read | sign-off |
| setup, shift, SS | 0 | +604 ps | not read | sign-off |
| slew and capacitance | Liberty and SDC limits | 48 pins over the 320 ps slew limit at SS (fails) | 390 slew misses repaired at global route | sign-off; flow |
| clock slew at TT | 60 ps | 237 ps at one register, 90 pins over (fails) | 75 pins over 55 ps at the tree stage (estimate) | sign-off; own estimate |
| port-register skew | 50 ps | 52.7 ps at `emitter.done` (fails) | 32.9 ps at FF (tree stage estimate) | sign-off; `port_skew.tcl` |
| core clock insertion delay at SS | at most 350 ps | 260 to 375 ps, mean 316 ps (fails) | at most 336.6 ps (tree stage estimate); 369.7 ps latest arrival on global routes (p6b) | `insertion_delay.tcl` |
| global routing overflow | 0 | 0 | 0 (617,676 um) | flow |
| detailed routing markers | 0 | 0 after 8 passes | 34,068, 7,581, 6,733, 313 after four passes; not finished | flow |
| DRC | no class beyond a stock block's | 32 markers of M7.W.2 (fails) | not run | sign-off |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | not run | sign-off |
| crossings | every crossing listed | 216 in 6 entries, pass | not run | sign-off |
| static IR drop, bump feed points | at most 2% per rail | 1.82% (12.7 mV) | not run | sign-off |
| power at TT on the workload | none | 60.0 mW (45.0 mW of it SRAMs at 3 mW each plus Liberty) | not run | sign-off |
| idle standard-cell power | at most 15% of full load | 9.5% (1.42 of 14.99 mW) | not run | `idle_power.tcl` |
| SLVT share of cells | at most 25% | 9.75% | not run | `slvt_share.tcl` |
| control outputs after reset | none unknown | none | not run | `xcheck.sh` on the final netlist |
| scan shift through every chain | every bit right | 0 wrong on 8 chains (8,667 flops) | not run | `scan_shift.sh` on the final netlist |
| coverage of lines and branches | 90% | 99.4% and 98.9% | not run | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | not run | sign-off |
| surviving mutants | proved or killed | 16, 23 and 106 proved at module level, environment asserted in all 12 runs | | `make mutant-proofs` and `make own-bound`, commit f8ff07e |
| hold begun in every reachable read phase | all 10 | all 10 | | `make own-bound` in CI, commit f8ff07e |
| setup at SS after the kit update's capacitance | margin measured | -33.9 ps (-26.2 ps from the capacitance) | not run | `make kit-margin`, run p2 |

The function checks (bench, coverage, mutants, the bound testbench) ran again in CI
on a clean clone of commit c8625a4 and passed (28 minutes).

## Closed and open

Closed: the specification and interface, the reference model, the RTL (frozen),
the testbench with coverage and mutants, constraints in both modes, scan with
eight chains, routing to GDS, and the whole sign-off run on the routed database in
both modes. LVS, equivalence, the RTL match, the gate-level bench, crossings,
structure, power and IR drop pass on run p2. The hand-off views are built by `make
views` and read back (run p2). The surviving mutants 16, 23 and 106 are proved at
module level, and the bound testbench asserts the proofs' environment on the
block's own instances and observes a hold in every reachable read phase.

Since run p2 the flow carries the fixes of the clock tree, the M7 straps, the scan
ports and the fanout (commit 23dc5f2 and later). Clock nets are routed on M4 to M7
at twice the minimum spacing: the deck's legal wide widths overflowed global
routing on the current placement (runs p6 and p7), and moving the tree buffers to
their sinks cost 83 ps of insertion on global routes (run p7), so neither is used.

Open, each listed in `signoff/pending` where sign-off measures it:

- Run p8 has not finished. Its detailed route converged like p2's: 34,068,
  7,581, 6,733 and 313 markers after its first four passes (p2: 31,265, 7,368,
  6,508, 372), about four hours at 12 threads with other runs beside it for the
  first two hours, and its fifth pass stood at 197 markers at 30% when the work
  period ended, which stopped it. No sign-off, own check or layout picture of the
  current flow exists yet, so every miss of run p2 stays open in `signoff/pending`
  and no target of the closure is shown met on sign-off parasitics.
- Clock tree: at the tree stage run p8 passes the insertion and port-skew scripts
  (estimated wires), but on global routes of the same tree the latest arrival at SS
  is 369.7 ps (run p6b), and 75 clock pins are over 55 ps at TT at the tree stage.
  The top of the tree is still the builder's H-tree inside each gate group.
- `make eco`, the routed repair stage, routes only the nets it touches and now
  judges a net by its pin shapes, so that the kit update's in-place swaps keep their
  wires. On a copy of run p2 (run record "Routed repair on run p2") the kit update
  touched 8,860 nets and held M2 wires over the pins of moved and new cells added
  14,223 more; its detailed route was stopped in its first pass at 19 GB beside
  run p8's. It has not finished on any database, so `make signoff-eco` (the kit
  update's ECO, its sign-off configuration, own checks and views, now part of
  `make signoff`) does not finish either. `make vt-eco` repairs setup by threshold
  swaps without routing (run record "Threshold-swap repair on run p2").
- The kit update ECO has not been run to the end: its technology, swap script,
  own checks and sign-off configuration exist (`make kit`, `kit-swap`,
  `kit-checks`, `kit-margin`, `kit-eco`; specification, Kit update). On run p2 at
  the new capacitance setup at SS falls by 26 ps and hold at FF by 7.5 ps.
- The closing run has not been recorded with `--record`; `make signoff
  SIGNOFF_ARGS=--record` now does so.
- The worst-emission tiles alone take 5,504 (the bench's own) and 5,537 (the
  model's case) cycles. The 5,500 target is on the sustained workload, which
  meets it, but a stream of such tiles would not.
- The proofs of mutants 16, 23 and 106 are module-level. Their environment is
  asserted in simulation of the twelve runs, not proved at the top level.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kdtree_builder` |
| `tb/` | self-checking testbench (`kdt_tb`), SRAM model, scan and four-state benches |
| `model/` | reference model of the specification and the generator of `tests/cases/` |
| `doc/` | specification, interface specification, integration notes, design review |
| `flow/` | constraints by mode, ORFS configuration and hook scripts |
| `scripts/` | the project's own checks beyond the sign-off command |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
KLayout, Verilator, Icarus Verilog and Python 3, and for `make mutant-proofs`
SymbiYosys with ABC and Yices. Nothing is fetched at build time.

## Commands

The test command, which continuous integration runs:

    make ci

It runs the model self-test, `signoff run signoff/kdtree_builder.toml --only
lock,design,bench,coverage,mutants`, the bound testbench (`make own-bound`), the
flow through placement with the constraint and floorplan checks, and the early
sign-off on the placed database.

`make signoff` rebuilds the level from a clean checkout: `make signoff-frozen`
builds the frozen database to GDS and runs the sign-off command, the own checks and
the views, and `make signoff-eco` then runs the kit update's ECO on a copy (`make
kit-eco`, into `build/flow/eco`), its own sign-off configuration
(`signoff/kdtree_builder_eco.toml`), its own checks and views. `SIGNOFF_ARGS=--record`
records the figures in `runs/signoff.csv`. The stages can be run one by one with
`make synth floorplan place cts route final`. Each saves its database under
`build/flow/`, or `build/flow/NAME` with `RUN=NAME`, and sign-off then takes
`-D run=NAME`. `make feed-points` writes the sign-off power sources from the
floorplan and fails if they differ from the committed file. `make vt-eco` is the
threshold-swap repair of a routed database on its sign-off parasitics, and `make
eco` the routed repair stage (not yet run to the end, see above). `make views` builds the
hand-off views (GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC and
pin order) of a signed-off database into `build/views/`. `make kit` builds the
kit update's technology into `build/kit/`, and `make kit-margin`, `kit-swap` and
`kit-checks` use it. `make mutant-proofs` runs the module-level proofs of the
surviving mutants, outside CI.
