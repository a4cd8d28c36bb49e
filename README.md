# Gangjin-KDT

Gangjin-KDT is the Morton-order k-d tree builder of a lidar perception
accelerator. It takes tiles of up to 1,024 points on a 128-bit stream,
quantizes each point to 12 bits per axis, sorts the 36-bit Morton codes with
six radix passes between two ping-pong sets of four 256 x 64 SRAMs, and streams
out the sorted points and the node and leaf descriptors of the tree. The block
is closed flat in ASAP7 at 1.0 GHz (`core_clk`) with a 400 MHz AHB-Lite
register port (`fabric_clk`), as one level named `kdtree_builder`.

![placed layout of run route_depth5 at QUEUE_DEPTH 5: the two SRAM sets as column pairs around their channels](runs/place_depth5.png)

The design is **not signed off**. The status below names the run and commit of
every figure.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| sustained throughput (`FIGURE tile_cycles`) | at most 5,500 cycles per tile | 4,540 | bench run workload, commit 54eb397 |
| placed standard cells | about 50,000 | 49,045 (`QUEUE_DEPTH` 5) | flow run lead_p1, RTL of commit 6852e11 |
| setup at SS after placement (ideal clocks, 5% derate, 30 ps uncertainty) | WNS no worse than about -50 ps | +43.8 ps, TNS 0 | flow run lead_p1 |
| setup and hold after the clock tree and global routing (flow's estimate) | 0 | setup +1.6 ps, hold +10 ps | flow run lead_p1 |
| global routing overflow | 0 | 0 | flow run lead_p1 |
| detailed routing markers | 0 | 0 after 6 passes | flow run route_depth5 (RTL of the emitter before commit 6852e11) |
| setup at SS on extracted parasitics (flow's extraction) | 0 | WNS -43.4 ps, TNS -765 ps, hold +1.0 ps | flow run route_depth5 |
| SLVT share of cells | at most 25% | 8.3% | own script, clock-tree database of the depth-8 trial |
| core clock insertion delay at SS | at most 350 ps | 385 to 536 ps (fails) | own script, clock-tree database of the depth-8 trial |
| coverage of lines and branches | 90% | passes | `make ci` on a clean clone, commit 22097c3 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 54eb397 |

## Closed and open

Closed: the specification and interface, the reference model, the full RTL at
`QUEUE_DEPTH` 5, the testbench with coverage and mutants, constraints in both
modes, and the flow through placement and global routing with setup and hold
met on estimated parasitics. `make ci` passed on a clean clone of commit
22097c3, and the early sign-off passes lock, taps, constrained, exceptions and
sdc on its placed database.

Open, each listed in `signoff/pending` where it has a key:

- One depth-5 run (route_depth5, `runs/route_depth5.rst`) routed clean, but on
  an RTL whose emitter still used its ready inputs directly, and it misses setup
  by 43 ps after extraction with 204 slew misses. The flow now keeps 40 ps of
  setup and 20% of slew and capacitance in hand at repair (commit ffc91ae);
  no run with those margins has finished routing. Detailed routing of run
  lead_p1 (current RTL) was converging (3,279 markers in its fourth pass) when
  it was stopped. No whole sign-off run exists, so slack on sign-off's own
  extraction, DRC, LVS, power, IR drop, equivalence and gate-level simulation
  are unmeasured. The flow's own static drop estimate on route_depth5 is 5.7%,
  against the 2% limit, so the grid will likely need strengthening.
- The core clock insertion delay is over its 350 ps cap: 313 ps mean and
  356 ps largest on estimated wires with the third tree, and 426 ps mean and
  573 ps largest after extraction with the first tree (route_depth5).
- Idle power has no figure, since it needs the full-load power of a whole
  sign-off run.
- RTL freeze and the frozen outline are not declared, and the kit update ECO
  has not started.
- The worst-emission tiles alone take 5,504 (the bench's own) and 5,537 (the
  model's case) cycles. The 5,500 target is
  on the sustained workload, which meets it, but a stream of such tiles would
  not.
- Three mutants survive. Each is argued unobservable at the outputs (the
  emitter's boundary queue is written at even entries only by first deltas, the
  stack's position column is never read for split bits below 4, and a queue
  never fills its last slot). These are arguments, not proofs.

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
Verilator, Icarus Verilog and Python 3. Nothing is fetched at build time.

## Commands

The test command, which continuous integration runs:

    make ci

It runs the model self-test, `signoff run signoff/kdtree_builder.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the
constraint and floorplan checks, and the early sign-off on the placed database.

`make signoff` rebuilds the level from a clean checkout to GDS and runs the
sign-off command and the own checks. The stages can be run one by one with
`make synth floorplan place cts route final`; each saves its database under
`build/flow/`.
