# Gangjin-KDT

Gangjin-KDT is the Morton-order k-d tree builder of a lidar perception
accelerator. It takes tiles of up to 1,024 points on a 128-bit stream,
quantizes each point to 12 bits per axis, sorts the 36-bit Morton codes with
six radix passes between two ping-pong sets of four 256 x 64 SRAMs, and streams
out the sorted points and the node and leaf descriptors of the tree. The block
is closed flat in ASAP7 at 1.0 GHz (`core_clk`) with a 400 MHz AHB-Lite
register port (`fabric_clk`), as one level named `kdtree_builder`, and then
taken through the late kit update by an ECO on the routed database.

The design is **signed off**. Run p19, `make signoff NUM_CORES=15
SIGNOFF_ARGS=--record` from a clean clone of commit 8854f70 with an empty
`build/` folder, built the frozen database and the kit update's ECO database in
one make run of 5 h 7 min and gave **SIGNOFF PASS kdtree_builder: 27 passed** and
**SIGNOFF PASS kdtree_builder_eco: 28 passed**, with the kit checks, every own
check and the views of both databases passing and no pending row
(`signoff/pending` is empty). The two databases and their views are release 1.1
(integration notes, Kit update). Commits after 8854f70 change only documents
and the files of `runs/`. Its figures are in `runs/signoff_p19.csv` and in
the run record "Run p19: make signoff from a clean checkout". Run p20, the same
command from a clean clone of d51226b on a newly provided machine with `signoff`
1.6d, rebuilt both databases in 5 h 23 min and gave both verdicts again with every
recorded figure equal to run p19's (run record "Run p20: make signoff again from a
clean checkout, on a newly provided machine").

![layout of run p19's frozen database: the SRAM sets as column pairs around their channels, scatter between them, ingest west and emitter east](runs/signoff_p19_frozen.png)

![layout of run p20's ECO database, drawn the same way](runs/signoff_p20_eco.png)

## Targets and results

Both columns are run p19 at commit 8854f70. The frozen column is its sign-off
`signoff run signoff/kdtree_builder.toml` and `make own-checks`, the ECO column
`signoff run signoff/kdtree_builder_eco.toml`, `make kit-checks` and `make
own-checks-eco`, all in that make run, and `make kit-margin` run beside it.

| target | limit | frozen database | kit-update ECO, new capacitance | from |
|---|---|---|---|---|
| sustained throughput (`FIGURE tile_cycles`) | at most 5,500 cycles per tile | 4,540 | 4,540 | sign-off bench |
| placed standard cells | about 50,000 | 54,554 (50,941 synthesized) | 54,707 (7,158 one-for-one swaps, 153 added) | sign-off; `eco_count.py` |
| outline | 3:2 at 54% at the floorplan | die 191.16 x 127.44 um (24,361 um2), 54.1%; 56.4% final | the same (frozen check: ports, pins, pin order and outline unchanged) | floorplan; sign-off |
| setup, func, SS / TT / FF, 5% OCV | 0 | +30.0 / +160.4 / +229.0 ps | +15.7 / +154.7 / +224.9 ps | sign-off |
| hold, func and shift, SS / TT / FF | 0 | +25.3 / +11.6 / +4.2 ps | +25.9 / +15.9 / +5.5 ps | sign-off |
| setup, shift, SS | 0 | +604.1 ps | +622.5 ps | sign-off |
| slew | 320 ps | none over (worst 281.5 ps at SS) | none over (worst 307.2 ps at SS) | sign-off |
| capacitance | Liberty limits | none over (worst 15.54 of 23.04 fF) | none over (worst 16.46 of 23.04 fF) | sign-off |
| clock slew at TT | 60 ps | none over, worst 46.7 ps | none over, worst 50.6 ps | sign-off |
| port-register skew | 50 ps | 18.6 ps (`core_clk`, SS) | 18.7 ps (`core_clk`, SS) | sign-off |
| port-register check, every register | 50 ps | worst 38.9 ps at SS and 41.5 ps at FF, on the tree stage's estimate | not run (reads the tree stage's database, which the ECO copies) | `port_skew.tcl` |
| core clock insertion delay at SS | at most 350 ps | 238.7 to 295.8 ps, mean 264.1 ps | 243.0 to 301.1 ps, mean 269.0 ps | `insertion_delay.tcl` |
| global routing overflow | 0 | 0 (574,546 um) | incremental, not reported | flow |
| detailed routing markers | 0 | 0 after 8 passes (1 h 39 min at 15 threads), the repair round's route 0 after 5 passes | 0 after 8 passes (1 h 41 min at 13 threads), 10,111 nets routed again | flow |
| routing violations, shorts, opens | 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| DRC | no class beyond a stock block's | none judged | none judged | sign-off |
| LVS, equivalence, RTL match | pass | pass | pass (equivalence against the frozen netlist) | sign-off |
| gate-level bench on the final netlist | pass from every start | pass (24 of 24) | pass (24 of 24) | sign-off |
| crossings | every crossing listed | 216, pass in both modes | 216, pass in both modes | sign-off |
| static IR drop, bump feed points | at most 2% per rail | 1.84% | 1.85% | sign-off |
| power at TT on the workload | none | 59.97 mW | 60.30 mW | sign-off |
| idle standard-cell power | at most 15% of full load | 10.0% (1.498 of 14.996 mW) | 9.8% (1.506 of 15.309 mW) | `idle_power.tcl` |
| SLVT share of cells | at most 25% | 7.78% (4,242 of 54,554) | 7.77% (4,252 of 54,707) | `slvt_share.tcl` |
| control outputs after reset | none unknown | none | none | `xcheck.sh` on the final netlist |
| scan shift through every chain | every bit right | 0 wrong on 8 chains (8,737 flops) | 0 wrong on 8 chains | `scan_shift.sh` on the final netlist |
| coverage of lines and branches | 90% | 99.4% and 98.9% | the same RTL | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | the same RTL | sign-off |
| surviving mutants | proved or killed | 16, 23 and 106 proved at module level (`make mutant-proofs` at commit 6835f91), their environment asserted in all 12 runs of the bound testbench | the same | `make mutant-proofs`; `make own-bound` |
| hold begun in every reachable read phase | all 10 | `make own-bound` passes (12 runs) | the same | `make own-bound` |
| setup at SS after the kit update's capacitance | margin measured | +30.0 ps with the installed rules, +4.2 ps with the updated ones (`make kit-margin` on the frozen database, run beside the ECO) | +15.7 ps after the ECO | `make kit-margin`; sign-off |
| banned cells of the kit update | none in the ECO netlist | 7,158 found by the ECO's swap step | none | `banned_cells.py` |
| changed instances besides one-for-one swaps | under 6% of the frozen instances | - | 158 (0.29% of 54,562 frozen instances); sign-off goal 153 added and removed (at most 3,282) | `eco_count.py`; sign-off goal |

## Closed and open

Closed: the specification and interface, the reference model, the RTL and its
testbench with coverage and mutants, constraints in both modes, scan with eight
chains, the frozen database and the kit update's ECO database, both signed off by
run p19 with every own check and the kit checks passing, and the hand-off views of
both. The port arc table of the integration notes is generated from run p19's
frozen views (`make port-arcs`).

Open:

- The kit update's ECO keeps 5.5 ps of hold at FF and 15.7 ps of
  setup at SS. At the new capacitance the frozen database alone keeps 4.2 ps of
  setup at SS (`make kit-margin` on run p19's frozen database, run beside its ECO).
- The route stage's first detailed-route pass leaves about 33,000 markers, and the
  router needs eight passes and 1 h 39 min at 15 threads to clear them. A
  placement density of 0.58 (run p13) spread the global route over M4 to M6 but added 8% of
  wire and 23% of hold buffers, and its repair's global route stopped (GRT-0183), so
  the placement is unchanged.
- The routed repair's router changes wires of nets that it was not handed to clear
  its markers (678 nets in run p19's frozen repair, 1,113 in its ECO). The
  stage lists them. Held nets (`ECO_HOLD_NETS=1`) would stop that, but they stalled
  the router at 74 markers in run p12 and did not shorten its first passes, so
  they are off.
- `make signoff` took 5 h 7 min in run p19 and 5 h 23 min in run p20 (with a CI
  check beside its first 24 min). On another machine run p16 took 1.3 to
  1.45 times as long as run p14 for the same steps, so the run time depends on the
  machine.
- The block depends on the chip's interconnect driving `ahb_hready` high for a
  cycle during the power-up fabric reset (integration notes, Resets); an
  interconnect that feeds `ahb_hreadyout` straight back can start with a held
  transfer that is performed after the reset.
- The worst-emission tiles alone take 5,504 (the bench's own tile, 1,387
  descriptors) and 5,537 (the model's case, 1,469 descriptors) cycles from first
  beat to last descriptor. The 5,500 target is on the sustained workload. A stream
  of the model's case at full rate with both outputs ready completes a tile every
  5,036 core cycles (`FIGURE worst_stream_tile_cycles`, mean of the last eight of
  ten tiles, run p19's sign-off bench), against about 5,080 in the
  specification's cycle budget. No limit is set on this figure.
- The proofs of mutants 16, 23 and 106 are module-level. Their environment is
  asserted in simulation of every run of the testbench, not proved at the top level.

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

The release command rebuilds the level from a clean checkout:

    make signoff NUM_CORES=15 SIGNOFF_ARGS=--record

It builds the frozen database through the routed repair (`make
signoff-frozen-db`: synthesis, floorplan, placement, clock tree, routing, `make
route-repair`), then starts the kit update's ECO on a copy of it (`make kit-eco`,
into `build/flow/eco`) and, beside it, closes the frozen database (`make
signoff-frozen-close`: final stage to GDS, the sign-off command, the own checks and
the views, logged in `build/signoff_frozen_close.log`). When both have ended it runs
the ECO's sign-off configuration (`signoff/kdtree_builder_eco.toml`), the kit
update's checks (`make kit-checks`), the own checks on the ECO database (`make
own-checks-eco`) and its views (`make signoff-eco-close`). The close runs on
`CLOSE_CORES` threads (2) and the ECO on the rest of `NUM_CORES`, because the ECO's
route is the longer half, and only one router runs at a time, since one holds up to
28 GB. `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`. `make
signoff-frozen` and `make signoff-eco` run the two halves one after the other.

The stages can be run one by one with `make synth floorplan place cts route final`.
Each saves its database under `build/flow/`, or `build/flow/NAME` with `RUN=NAME`,
and sign-off then takes `-D run=NAME`. `make eco` is the routed repair stage that
`make route-repair` (with leaf buffers for the clock pins over 50 ps at TT and the
data pins over 300 ps) and `make kit-eco` (with the kit update's swaps) run in
rounds until `flow/scripts/eco_state.py` reads no slack below 0 and no slew or
capacitance miss, three at most; `make route-repair-round ROUND=N` runs one round.
The stage repairs on extracted wires and routes again the nets whose pins changed
and those whose M1 or M2 wires lie on pins of new or moved cells (specification,
Routed repair).

`make views` builds the hand-off views (GDS, LEF, Liberty for each mode and corner,
netlist, SPEF, SDC and pin order) of the signed-off databases into `build/views/`,
and `make port-arcs RUN_NAME=NAME` the port arc table of the integration notes from
the frozen views. `make feed-points` writes the sign-off power sources from the
floorplan and fails if they differ from the committed file. `make kit` builds the
kit update's technology into `build/kit/`, and `make kit-margin`, `kit-swap` and
`kit-checks` use it. `make mutant-proofs` runs the module-level proofs of the
surviving mutants, outside CI. `make picture PLACED=DATABASE WORK=FOLDER` draws a
layout picture.

`make vt-eco`, the threshold-swap repair of a routed database on its sign-off
parasitics, is used by no step of `make signoff`. It last ran on run p2's database
at commit 37743b7 (run record "Threshold-swap repair on run p2").
