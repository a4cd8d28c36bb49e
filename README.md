# Gangjin-KDT

Gangjin-KDT is the Morton-order k-d tree builder of a lidar perception
accelerator. It takes tiles of up to 1,024 points on a 128-bit stream,
quantizes each point to 12 bits per axis, sorts the 36-bit Morton codes with
six radix passes between two ping-pong sets of four 256 x 64 SRAMs, and streams
out the sorted points and the node and leaf descriptors of the tree. The block
is closed flat in ASAP7 at 1.0 GHz (`core_clk`) with a 400 MHz AHB-Lite
register port (`fabric_clk`), as one level named `kdtree_builder`.

**The layout is not yet signed off for the current RTL.** Commit 6835f91 mends two
reset faults (interface specification, Resets). Run p19, `make signoff NUM_CORES=15
SIGNOFF_ARGS=--record` from a clean clone of commit 8854f70 with an empty `build/`
folder, built the frozen database of the current RTL without a stop, and its sign-off in
the same make run gives **SIGNOFF PASS kdtree_builder: 27 passed** with every own check
and its views passing (setup +30.0 ps at SS, hold +4.2 ps at FF, 59.97 mW). The kit
update's ECO of that database was still running in the same make run when this was
written, so the current RTL has no signed-off ECO database and no release yet. The port
arc table of the integration notes and the figures of the integration notes are of run
p19's frozen database. The table below and the releases are of the RTL before 6835f91
(frozen at commit 6852e11).

![layout of run p19's frozen database: the SRAM sets as column pairs around their channels, scatter between them, ingest west and emitter east](runs/signoff_p19_frozen.png)

The frozen design is **signed off**. Run p11, `make -k signoff NUM_CORES=14
SIGNOFF_ARGS=--record` from a clean clone of commit 0f85432 with no `build/` folder,
took the frozen RTL (commit 6852e11, `QUEUE_DEPTH` 5, die 191.16 x 127.44 um) to GDS
through synthesis, placement, the clock tree, routing, two rounds of the routed
repair and the final stage, and its sign-off `signoff run signoff/kdtree_builder.toml`
gave **SIGNOFF PASS kdtree_builder: 27 passed** in both modes at every corner, with
no pending row (`signoff/pending` is empty). Every own check of `make own-checks`
passed in the same make run, and `make views-frozen` built its hand-off views (GDS,
LEF, Liberty for func and shift at SS, TT and FF, each corner in its own session,
netlist, SPEF per corner, SDC per mode, pin order) and read the six Liberty models
back (pass). Its figures are in `runs/signoff.csv` (`--record`) and
in the run record "Run p11: make signoff from a clean checkout".

The kit update's ECO database gives **SIGNOFF PASS kdtree_builder_eco: 28 passed**
at the updated capacitance, with its own checks and views. Run p12, a clean clone of
commit 94c9675, rebuilt run p11's frozen database with the same 27 sign-off figures, and
`make kit-eco` then built the ECO database from it (run records "Run p12: held nets
in the routed repair of the whole design" and "Run p12: the kit update's ECO on a
make-built frozen database"). **Release 1.0** is run p12's frozen and ECO databases
and their views. The design is not signed off by one
`make signoff` run: run p12 built both databases by make at one commit, but in
several make commands over two work periods, because the whole of `make signoff`
took about 9 hours on this machine by run p12's step times, longer than a work period.

Run p14 (run record "Run p14: make signoff from a clean checkout, stopped in the
routed repair and resumed") built and signed off both databases in one work period:
`make signoff NUM_CORES=15 SIGNOFF_ARGS=--record` from a clean clone of commit 9addda2
reached the routed database in 2 h 0 min and stopped 2 min into the routed repair
(signal 11 in the timer, mended in commit 548fa4e); the rest of the recipe then ran
by hand at 548fa4e in the same clone. It gave **SIGNOFF PASS kdtree_builder: 27
passed** and **SIGNOFF PASS kdtree_builder_eco: 28 passed**, with the kit checks,
every own check and the views of both databases passing. Its steps took 5 h 38 min
in all, but it is two make commands, not one `make signoff`, so **release 1.1 is not
declared** and release 1.0 stays the release. Run p15 (run record "Run p15: make
signoff from a clean checkout, stopped by a machine shutdown in the ECO"), one clean
`make signoff` at commit d8556b8, signed off the frozen database in the same make run
with run p14's figures and was then ended in the kit update's ECO by a shutdown of the
machine. Run p16 (run record "Run p16: make signoff from a clean checkout on a slower
machine, and a trial of the ECO's access check"), the same command at d8556b8 on a
newly provided machine, built the same frozen database and signed it off in the same
make run (**SIGNOFF PASS kdtree_builder: 27 passed**, figures equal to run p14's, own
checks and views passing), but that machine did the work 1.3 to 1.45 times as slowly
as run p14's, so its ECO half was stopped at the start and its cores went to a trial
of the ECO's route.

## Targets and results

The frozen column is run p11, from commit 0f85432: its sign-off in the same make run
(`signoff run signoff/kdtree_builder.toml -j 14 --out build/signoff/kdtree_builder
--record`) and the own checks that `make own-checks` ran after it, also in that make
run (run record "Run p11: make signoff from a clean checkout"). The ECO column is
run p12's kit update: `make kit-eco NUM_CORES=10` at commit 94c9675 on a copy of run
p12's frozen database, whose sign-off figures equal run p11's, then `make signoff-eco-close
NUM_CORES=14 SIGNOFF_ARGS=--record` (`signoff run signoff/kdtree_builder_eco.toml -j
14 -D frozen=. -D run_eco=eco --out build/signoff/kdtree_builder_eco --record`, `make
kit-checks`, `make own-checks-eco`, `make views-eco`) in the same clone (run record
"Run p12: the kit update's ECO on a make-built frozen database"). Run p10's ECO and runs p9 and p10's frozen figures are in their run records.

| target | limit | run p11 frozen, clean `make signoff` (sign-off) | run p12 kit-update ECO from its frozen database, new capacitance (sign-off) | from |
|---|---|---|---|---|
| sustained throughput (`FIGURE tile_cycles`) | at most 5,500 cycles per tile | 4,540 | 4,540 | sign-off bench |
| placed standard cells | about 50,000 | 55,718 (50,897 synthesized); 2,303 hold buffers at the tree, 1,300 more and 704 repair buffers at global route; the two repair rounds added 7 clock leaf, 25 data leaf, 83 repair and 93 hold buffers | 55,881 (7,353 one-for-one swaps; 15 data leaf, 59 repair and 89 hold buffers added to the frozen 55,718) | sign-off; flow logs |
| outline | 3:2 at 54% at the floorplan | die 191.16 x 127.44 um (24,361 um2), 54.0%; 56.9% final | the same (frozen check: ports, pins, pin order and outline unchanged) | floorplan; sign-off |
| setup, func, SS / TT / FF, 5% OCV | 0 | +25.6 / +162.3 / +224.7 ps | +15.1 / +158.7 / +220.4 ps | sign-off |
| hold, func, SS / TT / FF | 0 | +21.6 / +13.3 / +8.0 ps | +23.0 / +14.0 / +4.8 ps | sign-off |
| hold, shift, SS / TT / FF | 0 | +21.6 / +13.3 / +8.0 ps | +23.0 / +14.0 / +4.8 ps | sign-off |
| setup, shift, SS | 0 | +582.0 ps | +606.6 ps | sign-off |
| slew | 320 ps | none over (worst 294.3 ps at SS) | none over (worst 306.3 ps at SS) | sign-off |
| capacitance | Liberty limits | none over (worst 15.34 of 23.04 fF) | none over (worst 17.21 of 23.04 fF) | sign-off |
| clock slew at TT | 60 ps | none over, worst 48.3 ps | none over, worst 52.9 ps | sign-off |
| port-register skew | 50 ps | 19.3 ps (core_clk, SS), passes at every corner | 19.2 ps (core_clk, SS), passes at every corner | sign-off clocks |
| core clock insertion delay at SS | at most 350 ps | 242.3 to 315.2 ps, mean 262.6 ps (passes) | 246.4 to 323.4 ps, mean 267.2 ps (passes) | `insertion_delay.tcl` |
| global routing overflow | 0 | 0 (612,785 um) | incremental global route, not reported | flow |
| detailed routing markers | 0 | 0 after 8 passes (1 h 54 min at 14 threads); the repair rounds' routes 0 after 7 and after 4 passes (1 h 5 min and 46 min) | 0 after 8 passes (3 h 8 min at 10 threads), 21,094 nets routed again | flow |
| DRC | no class beyond a stock block's | none judged | none judged | sign-off |
| LVS, equivalence, RTL match | pass | pass | pass (equivalence against the frozen netlist) | sign-off |
| gate-level bench on the final netlist | pass from every start | pass (24 of 24) | pass (24 of 24) | sign-off |
| crossings | every crossing listed | 216 crossings, passes in both modes | 216 crossings, passes in both modes | sign-off |
| static IR drop, bump feed points | at most 2% per rail | 1.84% | 1.87% | sign-off |
| power at TT on the workload | none | 60.3 mW | 60.6 mW | sign-off |
| idle standard-cell power | at most 15% of full load | 9.9% (1.518 of 15.285 mW) | 9.8% (1.526 of 15.592 mW) | `idle_power.tcl` |
| SLVT share of cells | at most 25% | 9.88% (5,504 of 55,718) | 9.88% (5,519 of 55,881) | `slvt_share.tcl` |
| control outputs after reset | none unknown | none | none | `xcheck.sh` on the final netlist |
| scan shift through every chain | every bit right | 0 wrong on 8 chains (8,667 flops) | 0 wrong on 8 chains (8,667 flops) | `scan_shift.sh` on the final netlist |
| coverage of lines and branches | 90% | 99.4% and 98.9% | 99.4% and 98.9% (same RTL) | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (same RTL) | sign-off |
| surviving mutants | proved or killed | the proofs' environment asserted in all 12 runs of the bound testbench; 16, 23 and 106 proved at module level (commit f8ff07e) | the same, 12 runs | `make mutant-proofs`; `make own-bound` |
| hold begun in every reachable read phase | all 10 | `make own-bound` passes (12 runs) | `make own-bound` passes (12 runs) | `make own-bound` |
| setup at SS after the kit update's capacitance | margin measured | +25.6 ps with the installed rules, -3.6 ps with the updated ones (`make kit-margin` on run p12's frozen database, whose sign-off figures equal run p11's) | +15.1 ps after the ECO | `make kit-margin`; sign-off |
| banned cells of the kit update | none in the ECO netlist | 7,353 found by the ECO's swap step in run p12's frozen database, every one an x1 inverter | none | `banned_cells.py` (`make kit-checks`) |
| changed instances besides one-for-one swaps | under 6% of the frozen instances | - | 169 (0.30% of 55,726): 163 added buffers and 6 cells of another flavour or size; sign-off goal 163 added and removed (at most 3,282) | `eco_count.py` (`make kit-checks`); sign-off goal |

## Closed and open

Closed: the specification and interface, the reference model, the RTL (frozen at
6852e11, changed since only by the reset mend of 6835f91) and its reset tests,
the testbench with coverage and mutants, constraints in both modes, scan with
eight chains, routing to GDS, the routed repair, and the frozen database: run p11,
one clean `make signoff`, gave SIGNOFF PASS with no pending row, and every own
check passes on it (the bound testbench, four-state reset check, scan shift on 8
chains, SLVT share, insertion delay at SS, idle power, port-register skew). The kit
update: the ECO database that make builds from the frozen one gives SIGNOFF PASS at
the new capacitance with every own check and the kit checks passing (run p12), and
the views of both databases are built; they are release 1.0. The port-register check
is not run on the ECO database, since it reads the tree stage's database, which the
ECO copies from the frozen run; the ECO column's port skew is its sign-off figure.
The port arc table of the integration notes is generated from run p19's frozen
views (`make port-arcs`).
The clock tree's designed top (specification, Clocking) brought the clock pins over
60 ps from 90 to 9, the insertion delay from 375 ps to 332 ps and the port skew
under its limit; the routed repair's leaf buffers took the last clock pins under
it. The repair's placement estimate for the nets it creates and its data leaf
buffers cleared the slew misses; the flow constraints time the shift hold from
`scan_en`, which passes; the testbench's interconnect keeps to the integration notes
at power-up, and the gate-level bench passes. The surviving mutants 16, 23 and 106
are proved at module level, and the bound testbench asserts the proofs'
environment and observes a hold in every reachable read phase.

Open:

- The layout of the RTL of commit 6835f91: run p19's kit update ECO and its
  sign-off had not ended when this was written. The table below stays that of the
  RTL before 6835f91.
- One `make signoff` run: the design is not signed off in that sense, and release
  1.1 is not declared. Run p14 built and signed off both databases in one work
  period, but it stopped at signal 11 in its first routed repair round and was
  resumed after the mend (commit 548fa4e), so it is two make commands. Its steps
  took 5 h 37 min 48 s on 15 cores with nothing else running (to the routed database
  2 h 0 min 35 s, routed repair 51 min 25 s, kit update's ECO 2 h 29 min 18 s on 13
  threads beside the frozen close's 57 min on 2, ECO close 16 min 10 s), under the
  6 h target by the sum of its steps; one run without a stop has not been made. The
  ECO's route stopped once at a pin without access point (DRT-1231, the pin of run
  p13's trial) and the stage's retry routed the whole ECO again, which cost 57 min.
  The retry's second route runs in the same session and carried the first route's
  4,185 markers, which its later passes could not clear; sign-off's own check of the
  layout found 0 violations, but the stage itself reads no marker count. Run p12
  built the frozen and the ECO databases by make at one commit (94c9675), but by
  several make commands over two work periods. Its step times at 14 threads: 2 h 29
  min to the routed database, 1 h 23 min and 1 h 14 min for the two routed repair
  rounds, 3 h 28 min for the kit update's ECO to GDS on 10 threads beside the frozen
  close (1 h 10 min on 4), and 39 min for the ECO's sign-off, own checks and views:
  about 9 h in all, longer than a work period. The trials of run p13 (run record
  "Run p13: run-time trials for one make signoff") cut it at the causes that the logs
  show: the routed repair closes the frozen database in one round, the kit update's
  ECO hands the router about 10,600 nets in place of 21,094, the frozen close gets 2
  threads and the ECO the other 13. From step times taken beside other work they
  projected about 6 h 20 min; run p14 measured the steps alone. Run p15, at commit
  d8556b8 with nothing else running, took 9 to 31% longer than run p14 in the long
  steps for the same markers and figures, a pace at which the whole run would take
  about 6 h 45 min; a machine shutdown ended it in the ECO's retry route, after its
  frozen half had signed off. Run p16, at the same commit on a newly provided machine,
  reached the routed repair's result in 3 h 52 min (run p14: 2 h 52 min) with the
  same markers and figures and signed off the frozen half; the whole run would have
  taken about 7 h 30 min to 7 h 50 min there, so its ECO half was stopped. Whether
  the 6 h target is met thus depends on the machine's pace, and the largest cut left
  is the ECO's DRT-1231 retry.
- The ECO's DRT-1231 stop has a cause read from run p16's database: the kept wire of
  `net10348` ends on the M2 shape of `tile_ctrl.lfsr[12]$_DFF_P_/SI` 93 nm from the
  pin's preferred access point, on a line of the global-route grid where a tile of
  the third pass begins, and the router finds no access point of the pin in that
  tile. A trial of a change that routes such nets again ahead of the ECO's route
  (383 nets, and 3 whose pin's access point changed) ran through without a stop (0 markers in 7 passes, 1 h 52 min at 13 threads),
  and the trial's ECO database gave SIGNOFF PASS kdtree_builder_eco: 28 passed with
  the kit checks, own checks and views passing (setup +17.7 ps at SS, hold +5.2 ps
  at FF). The change is commit 7cba0d8; it also runs in the frozen routed repair,
  and no frozen database or `make signoff` run has been built with it, so the
  figures of this README stay those of commit d8556b8 and earlier.
- A placement density of 0.58 with layer adjustments (run p13) spread the global
  route over M4 to M6 but added 8% of wire and 23% of hold buffers, and its repair's
  global route stopped (GRT-0183); the route stage is unchanged, and its first pass
  leaves about 34,000 markers.
- Release 1.0's ECO leaves 4.8 ps of hold at FF and 15.1 ps of setup at SS (run
  p14's ECO: 5.3 ps and 19.7 ps); the frozen
  database alone would miss setup at SS by 3.6 ps at the new capacitance (`make
  kit-margin`).
- The routed repair's router changes wires of nets it was not handed to clear its
  markers (802 in run p11's first round and 114 in its second, 896 in run p13's one
  round, 896 and 1,268 in run p14's repair round and ECO); the stage lists them. Held nets (`ECO_HOLD_NETS=1`) would stop that, but
  they stalled the router at 74 markers in run p12 and did not shorten its first
  passes, so they are off.
- The block depends on the chip's interconnect driving `ahb_hready` high for a
  cycle during the power-up fabric reset (integration notes, Resets); an
  interconnect that feeds `ahb_hreadyout` straight back can start with a held
  transfer that is performed after the reset.
- The worst-emission tiles alone take 5,504 (the bench's own tile, 1,387
  descriptors) and 5,537 (the model's case, 1,469 descriptors) cycles from first
  beat to last descriptor. The 5,500 target is on the sustained workload. A
  stream of the model's case at full rate with both outputs ready overlaps each
  emission with the next tile's ingest and completes a tile every 5,036 core
  cycles at `QUEUE_DEPTH` 5 (bench run `structured`, `FIGURE
  worst_stream_tile_cycles`, mean of the last eight of ten tiles, on the RTL of
  commit 6835f91), against about 5,080 in the specification's cycle budget. No
  limit is set on this figure.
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

`make signoff` rebuilds the level from a clean checkout. It builds the frozen
database through the routed repair (`make signoff-frozen-db`: synthesis, floorplan,
placement, clock tree, routing, `make route-repair`), then starts the kit update's
ECO on a copy of it (`make kit-eco`, into `build/flow/eco`) and, beside it, closes the
frozen database (`make signoff-frozen-close`: final stage to GDS, the sign-off
command, the own checks and the views, logged in `build/signoff_frozen_close.log`).
When both have ended it runs the ECO's own sign-off configuration
(`signoff/kdtree_builder_eco.toml`), the kit update's own checks (`make kit-checks`),
the project's own checks on the ECO database (`make own-checks-eco`) and its views
(`make signoff-eco-close`). Each half's thread count is fixed when it starts: the
close runs on `CLOSE_CORES` threads (2) and the ECO on the rest of `NUM_CORES`,
because the ECO's route is the longer half (run p12's close took 70 min on 4 threads
and then left them idle for two hours), and only one router runs at a time, since one
holds up to 28 GB. After each sign-off the own checks and views run as parallel make
jobs, `NUM_CORES`/2 of them: one in the frozen close on 2 threads, where they run one
after the other, and seven in the ECO's close. The release command is `make signoff NUM_CORES=15
SIGNOFF_ARGS=--record` from a clean checkout. `make signoff-frozen` and `make signoff-eco` run the two
halves one after the other. `SIGNOFF_ARGS=--record`
records the figures in `runs/signoff.csv`. The stages can be run one by one with
`make synth floorplan place cts route final`. Each saves its database under
`build/flow/`, or `build/flow/NAME` with `RUN=NAME`, and sign-off then takes
`-D run=NAME`. `make feed-points` writes the sign-off power sources from the
floorplan and fails if they differ from the committed file. `make vt-eco` is the
threshold-swap repair of a routed database on its sign-off parasitics; no step of
`make signoff` uses it, and it last ran on run p2's database at commit 37743b7 (run
record "Threshold-swap repair on run p2"). `make eco` is
the routed repair stage that `make route-repair` (with leaf buffers for the clock
pins over 50 ps at TT and the data pins over 300 ps) and `make kit-eco` (with the
kit update's swaps) run in rounds until `flow/scripts/eco_state.py` reads no slack
below 0 and no slew or capacitance miss, three at most; `make route-repair-round
ROUND=N` runs one round from the current database. The stage repairs on extracted
wires and routes again the nets whose pins changed and those whose M1 or M2 wires
lie on pins of new or moved cells; its router can change other nets to clear its
markers, and the stage lists those (specification, Routed repair). `make views` builds the
hand-off views (GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC and
pin order) of a signed-off database into `build/views/`. `make kit` builds the
kit update's technology into `build/kit/`, and `make kit-margin`, `kit-swap` and
`kit-checks` use it. `make mutant-proofs` runs the module-level proofs of the
surviving mutants, outside CI.
