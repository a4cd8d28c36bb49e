# Gangjin-KDT

Gangjin-KDT is the Morton-order k-d tree builder of a lidar perception
accelerator. It takes tiles of up to 1,024 points on a 128-bit stream,
quantizes each point to 12 bits per axis, sorts the 36-bit Morton codes with
six radix passes between two ping-pong sets of four 256 x 64 SRAMs, and streams
out the sorted points and the node and leaf descriptors of the tree. The block
is closed flat in ASAP7 at 1.0 GHz (`core_clk`) with a 400 MHz AHB-Lite
register port (`fabric_clk`), as one level named `kdtree_builder`.

![routed layout of run p2: the SRAM sets as column pairs around their channels, scatter between them, ingest west and emitter east](runs/route_p2.png)

The design is **not signed off**. The whole sign-off of the routed run p2, in
both modes, ends in SIGNOFF OPEN: 25 checks pass, and drc, slack, clocks and
electrical fail, each miss listed in `signoff/pending`. The RTL is frozen at commit
6852e11 with `QUEUE_DEPTH` 5 and a die of 191.16 x 127.44 um.

## Targets and results

Figures of run p2 come from the flow of commit 5253cf0 on the frozen RTL and
from `signoff run signoff/kdtree_builder.toml -D run=p2 --out build/signoff/p2`
with the configuration of commit 7e53773, run again with the pending list of
commit c852cb3 as `--out build/signoff/p2b` (record `runs/route_p2.rst`).

| target | limit | result | from |
|---|---|---|---|
| sustained throughput (`FIGURE tile_cycles`) | at most 5,500 cycles per tile | 4,540 | sign-off bench, run p2 |
| placed standard cells | about 50,000 | 54,713 with clock tree and repair (50,897 synthesized) | sign-off, run p2 |
| outline | 3:2 at 54% at the floorplan | die 191.16 x 127.44 um (24,361 um2), 54.0% | floorplan of run p2 |
| setup, func, SS, 5% OCV, extracted | 0 | -7.7 ps, 2 endpoints (fails) | sign-off, run p2 |
| hold, func, SS / TT / FF | 0 | +25.7 / +12.2 / -1.8 ps (fails at FF) | sign-off, run p2 |
| hold, shift, SS / FF | 0 | -65.5 / -47.7 ps at the chain heads (fails) | sign-off, run p2 |
| setup, shift, SS | 0 | +604 ps | sign-off, run p2 |
| slew and capacitance | Liberty and SDC limits | 48 pins over the 320 ps slew limit at SS (fails) | sign-off, run p2 |
| clock slew at TT | 60 ps | 237 ps at one register, 90 pins over (fails) | sign-off, run p2 |
| port-register skew | 50 ps | 52.7 ps at `emitter.done` (fails) | sign-off, run p2 |
| detailed routing markers | 0 | 0 after 8 passes | flow and sign-off, run p2 |
| DRC | no class beyond a stock block's | 32 markers of M7.W.2 (fails) | sign-off, run p2 |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | sign-off, run p2 |
| crossings | every crossing listed | 216 in 6 entries, pass | sign-off, run p2 |
| static IR drop, bump feed points | at most 2% per rail | 1.82% (12.7 mV) | sign-off, run p2 |
| power at TT on the workload | none | 60.0 mW (45.0 mW of it SRAMs at 3 mW each plus Liberty) | sign-off, run p2 |
| idle standard-cell power | at most 15% of full load | 9.5% (1.42 of 14.99 mW) | `idle_power.tcl`, run p2 |
| core clock insertion delay at SS | at most 350 ps | 260 to 375 ps, mean 316 ps (fails) | `insertion_delay.tcl`, run p2 |
| SLVT share of cells | at most 25% | 9.75% | `slvt_share.tcl`, run p2 |
| control outputs after reset | none unknown | none | `xcheck.sh` on the final netlist, run p2 |
| scan shift through every chain | every bit right | 0 wrong on 8 chains (8,667 flops) | `scan_shift.sh` on the final netlist, run p2 |
| coverage of lines and branches | 90% | 99.4% and 98.9% | sign-off, run p2 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off, run p2 |

## Closed and open

Closed: the specification and interface, the reference model, the RTL (frozen),
the testbench with coverage and mutants, constraints in both modes, scan with
eight chains, the clock tree, routing to GDS, and the whole sign-off run on the
routed database in both modes. LVS, equivalence, the RTL match, the gate-level
bench, crossings, structure, power and IR drop pass. `make ci` passed on a clean
clone of commit c852cb3 (23 minutes at four threads). The commits after it change
only the README, the run records, the specification and the clock-gate model of
the netlist benches, which CI does not run.

Open, each listed in `signoff/pending`:

- Setup misses by 7.7 ps on two paths from ingest to the write data of bank 5.
- Hold misses at the eight chain heads in shift (-65 ps), because the flow
  constraints of run p2 cut every path from `scan_in`. The flow SDC now times
  hold there. Two SI paths into `emitter.done` miss hold by 1.8 ps at FF.
- 48 pins miss the 320 ps slew limit at SS.
- `emitter.done` sits 100 um from the emitter, and the tree hung it on a trunk
  net. Its clock pin sees 237 ps of slew at TT, which is over the 60 ps limit at
  90 pins, and it arrives 52.7 ps from the mean, which is over the 50 ps port
  skew limit.
- The M7 straps (1.088 um) break the 0.64 um maximum width of M7 (32 DRC
  markers). They must be 0.544 um, which will raise the drop from its 1.82%.
- The insertion delay reaches 375 ps at SS, over the 350 ps limit, in the
  scatter queues and the emitter.
- `make eco` repairs the routed database, but its detailed route rerouted every
  net on run p2e and was stopped, so it is not yet part of `make signoff`.
- The worst-emission tiles alone take 5,504 (the bench's own) and 5,537 (the
  model's case) cycles. The 5,500 target is on the sustained workload, which
  meets it, but a stream of such tiles would not.
- Three mutants survive. Two are proved equivalent at module level by
  `make mutant-proofs` under assumptions on their environment, and the third has
  simulation evidence only (specification, Surviving mutants).
- The kit update ECO has not started.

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
lock,design,bench,coverage,mutants`, the flow through placement with the
constraint and floorplan checks, and the early sign-off on the placed database.

`make signoff` rebuilds the level from a clean checkout to GDS and runs the
sign-off command and the own checks. The stages can be run one by one with
`make synth floorplan place cts route final`. Each saves its database under
`build/flow/`, or `build/flow/NAME` with `RUN=NAME`, and sign-off then takes
`-D run=NAME`. `make feed-points` writes the sign-off power sources from the
floorplan and fails if they differ from the committed file. `make eco` is the
repair stage on the routed database (not yet usable, see above). `make
mutant-proofs` runs the module-level proofs of the surviving mutants, outside CI.
