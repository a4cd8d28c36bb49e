# Gangjin-KDT

Gangjin-KDT is the Morton-order k-d tree builder of a lidar perception
accelerator. It takes tiles of up to 1,024 points on a 128-bit stream,
quantizes each point to 12 bits per axis, sorts the 36-bit Morton codes with
six radix passes between two ping-pong sets of four 256 x 64 SRAMs, and streams
out the sorted points and the node and leaf descriptors of the tree. The block
is closed flat in ASAP7 at 1.0 GHz (`core_clk`) with a 400 MHz AHB-Lite
register port (`fabric_clk`), as one level named `kdtree_builder`.

![placed layout](runs/place_depth5.png)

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
| SLVT share of cells | at most 25% | 8.3% | own script, clock-tree database of the depth-8 trial |
| core clock insertion delay at SS | at most 350 ps | 385 to 536 ps (fails) | own script, clock-tree database of the depth-8 trial |
| coverage of lines and branches | 90% | passes | `signoff --only coverage`, commit 6852e11 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 54eb397 |

Routing, the sign-off command on a routed database, idle power, static IR drop
and the kit update ECO have not been run to completion yet.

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
