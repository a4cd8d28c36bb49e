# Gangjin-KDT

Gangjin-KDT is the Morton-order k-d tree builder of a lidar perception
accelerator. It takes tiles of up to 1,024 points on a 128-bit stream,
quantizes each point to 12 bits per axis, sorts the 36-bit Morton codes with
six radix passes between two ping-pong sets of four 256 x 64 SRAMs, and streams
out the sorted points and the node and leaf descriptors of the tree. The block
is closed flat in ASAP7 at 1.0 GHz (`core_clk`) with a 400 MHz AHB-Lite
register port (`fabric_clk`), as one level named `kdtree_builder`.

The design is **not signed off** by a clean run. Run p9, `make -k signoff NUM_CORES=12
SIGNOFF_ARGS=--record` from a clean clone of commit 1fec118 with an empty `build/`,
is the last clean run: it took the frozen RTL (commit 6852e11, `QUEUE_DEPTH` 5, die
191.16 x 127.44 um) to GDS and through the whole sign-off in both modes, **SIGNOFF
FAIL** with 22 checks passing. Its figures are in `runs/signoff.csv` (`--record`)
and in the run record "Run p9: make signoff from a clean checkout".

Run p10 rebuilt p9's database stage by stage on a new machine and ran the routed
repair on it (`make route-repair`, run record "Run p10: run p9's flow again with the
routed repair"); a second round of the repair at commit ba13efb then cleared what
the first left, and `make kit-eco` took a copy of that database through the kit
update (run record "Run p10: the second round of the routed repair and the kit
update's ECO"). In the run's own clone, with the testbench of commit 2ca7f28:

- frozen database, `signoff/kdtree_builder.toml`: **SIGNOFF PASS**, 27 checks, in
  both modes at every corner;
- ECO database at the updated capacitance, `signoff/kdtree_builder_eco.toml`
  (commit 74db3aa): **SIGNOFF PASS**, 28 checks, with no banned cell and 153
  changed instances (0.27%) besides 7,349 one-for-one swaps.

Every own check passes on both databases, and `make views-frozen` and `make
views-eco` built and read back the hand-off views of each. Run p10 is not a clean
`make signoff`: its stages ran at several commits (bb29ffd, 7d97b18, 7d6c1e8,
95c3a73, ba13efb), so it does not sign the design off, release 1.0 is not
declared, and `runs/signoff.csv` keeps run p9's figures. `signoff/pending` is empty.

![layout of run p10 after the second round of the routed repair: the SRAM sets as column pairs around their channels, scatter between them, ingest west and emitter east](runs/route_p10_r2.png)

## Targets and results

Figures of run p9 come from the flow and configuration of commit 1fec118 and its
sign-off `signoff run signoff/kdtree_builder.toml -j 12 --out
build/signoff/kdtree_builder --record`, and from the own checks that `make
own-checks` ran afterwards on its database. Figures of run p10 come from its
sign-off with the same command in the run's own clone after the second round of the
routed repair (commit ba13efb, testbench of commit 2ca7f28; earlier stages at
commits bb29ffd, 7d97b18, 7d6c1e8 and 95c3a73) and from `make own-checks` on the
same database (run records "Run p10: run p9's flow again with the routed repair"
and "Run p10: the second round of the routed repair and the kit update's ECO").
The ECO column comes from `make kit-eco` at commit ba13efb on a copy of that
database, `signoff run signoff/kdtree_builder_eco.toml -j 12 -D frozen=. -D
run_eco=eco --out build/signoff/kdtree_builder_eco --record` with the configuration
of commit 74db3aa, `make kit-checks` and `make own-checks-eco` (the same run
record); its port-register skew is sign-off's, since the own check reads the clock
tree stage's database, which the ECO does not change. Run p2's figures are in its run record "Run p2: the frozen RTL routed to GDS".

| target | limit | run p9 (sign-off, clean run) | run p10 frozen, after the second repair round (sign-off) | run p10 kit-update ECO, new capacitance (sign-off) | from |
|---|---|---|---|---|---|
| sustained throughput (`FIGURE tile_cycles`) | at most 5,500 cycles per tile | 4,540 | 4,540 | 4,540 | sign-off bench |
| placed standard cells | about 50,000 | 55,675 (50,897 synthesized); 2,301 hold buffers at the tree, 901 more and 748 repair buffers at global route | 55,878 (the same up to routing; the two repair rounds added 5 clock leaf, 13 data leaf, 106 repair, 1 setup and 78 hold buffers) | 56,031 (7,349 one-for-one swaps; 8 data leaf, 62 repair and 83 hold buffers added) | sign-off; flow logs |
| outline | 3:2 at 54% at the floorplan | die 191.16 x 127.44 um (24,361 um2), 54.0%; 56.9% final | the same; 57.0% final | the same; 57.5% final | floorplan; sign-off |
| setup, func, SS / TT / FF, 5% OCV | 0 | -20.3 ps on 32 endpoints / +155.0 / +218.2 ps (fails) | +47.2 / +170.5 / +230.7 ps | +22.0 / +167.2 / +228.7 ps | sign-off |
| hold, func, SS / TT / FF | 0 | +22.5 / +13.9 / +5.3 ps | +22.5 / +13.9 / +6.5 ps | +22.5 / +13.5 / +4.8 ps | sign-off |
| hold, shift, SS / TT / FF | 0 | -15.8 / -18.5 / -20.0 ps, one endpoint from `scan_en` (fails) | +22.5 / +13.9 / +5.5 ps | +22.5 / +13.5 / +4.8 ps | sign-off |
| setup, shift, SS | 0 | +577.3 ps | +577.3 ps | +608.0 ps | sign-off |
| slew | 320 ps | 55 pins over at SS on 8 nets (worst 543 ps) (fails) | none over (worst 297.2 ps at SS) | none over (worst 319.6 ps at SS) | sign-off |
| capacitance | Liberty limits | 1 pin, 25.7 fF over 23.04 fF (fails) | none over | none over | sign-off |
| clock slew at TT | 60 ps | 9 pins over, worst 140.5 ps (fails) | none over, worst 49.8 ps | none over, worst 55.6 ps | sign-off |
| port-register skew | 50 ps | passes at every corner | 42.1 ps, passes | 45.0 ps, passes | sign-off clocks |
| core clock insertion delay at SS | at most 350 ps | 243.3 to 332.3 ps, mean 270.7 ps (passes) | 242.7 to 310.2 ps, mean 268.1 ps (passes) | 246.1 to 317.9 ps, mean 272.9 ps (passes) | `insertion_delay.tcl` |
| global routing overflow | 0 | 0 (617,676 um) | 0 (617,676 um) | incremental global route, not reported | flow |
| detailed routing markers | 0 | 0 after 8 passes (3 h 52 min at 12 threads) | 0 after 8 passes (2 h 17 min at 12 threads); the repair rounds' routes 0 after 24 and after 6 passes (1 h 40 min and 1 h 0 min) | 0 after 6 passes (1 h 48 min at 12 threads), 21,076 nets routed again | flow |
| DRC | no class beyond a stock block's | none judged | none judged | none judged | sign-off |
| LVS, equivalence, RTL match | pass | pass | pass | pass (equivalence against the frozen netlist) | sign-off |
| gate-level bench on the final netlist | pass from every start | pass | pass from every start | pass from every start | sign-off |
| crossings | every crossing listed | the two reset pins unlisted in shift (fails); passes with the configuration of commit d78bf2c (`--only crossings` on run p9) | 216 crossings, passes in both modes | 216 crossings, passes in both modes (commit 74db3aa) | sign-off |
| static IR drop, bump feed points | at most 2% per rail | 1.84% | 1.84% | 1.86% | sign-off |
| power at TT on the workload | none | 60.3 mW | 60.4 mW | 60.7 mW | sign-off |
| idle standard-cell power | at most 15% of full load | 9.9% (1.517 of 15.344 mW) | 9.9% (1.519 of 15.364 mW) | 9.7% (1.528 of 15.679 mW) | `idle_power.tcl` |
| SLVT share of cells | at most 25% | 9.80% (5,458 of 55,675) | 9.88% (5,519 of 55,878) | 9.86% (5,527 of 56,031) | `slvt_share.tcl` |
| control outputs after reset | none unknown | none | none | none | `xcheck.sh` on the final netlist |
| scan shift through every chain | every bit right | 0 wrong on 8 chains (8,667 flops) | 0 wrong on 8 chains (8,667 flops) | 0 wrong on 8 chains (8,667 flops) | `scan_shift.sh` on the final netlist |
| coverage of lines and branches | 90% | 99.4% and 98.9% | 99.4% and 98.9% | 99.4% and 98.9% (same RTL) | sign-off |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (same RTL) | sign-off |
| surviving mutants | proved or killed | the proofs' environment asserted in all 12 runs of the bound testbench; 16, 23 and 106 proved at module level (commit f8ff07e) | the same, 12 runs | the same, 12 runs | `make mutant-proofs`; `make own-bound` |
| hold begun in every reachable read phase | all 10 | `make own-bound` passes in run p9's own checks (12 runs) | `make own-bound` passes in run p10's own checks (12 runs) | `make own-bound` passes (12 runs) | `make own-bound` |
| setup at SS after the kit update's capacitance | margin measured | not run (run p2: -33.9 ps, -26.2 ps from the capacitance) | +17.2 ps (+47.2 ps with the installed rules, so -30.0 ps from the capacitance; hold at FF +6.5 ps both ways, no slew miss) | +22.0 ps after the ECO | `make kit-margin`; sign-off |
| banned cells of the kit update | none in the ECO netlist | not counted | 7,349 (every one an x1 inverter) | none | `banned_cells.py` (`make kit-checks`) |
| changed instances besides one-for-one swaps | under 6% of the frozen instances | - | - | 153 (0.27% of 55,886) | `eco_count.py` (`make kit-checks`); sign-off goal |

## Closed and open

Closed: the specification and interface, the reference model, the RTL (frozen),
the testbench with coverage and mutants, constraints in both modes, scan with
eight chains, routing to GDS, the routed repair, and the whole sign-off in both
modes on run p10's database after the second repair round and on its kit-update
ECO database at the new capacitance (both SIGNOFF PASS, not a clean run). On each
every own check passes (the bound testbench, four-state reset check, scan shift on
8 chains, SLVT share, insertion delay at SS, idle power, port-register skew, and on
the ECO the banned-cell and changed-instance counts), and the hand-off views of each
are built and read back.
The clock tree's designed top (specification, Clocking) brought the clock pins over
60 ps from 90 to 9, the insertion delay from 375 ps to 332 ps and the port skew
under its limit; the routed repair's leaf buffers took the last 9 clock pins under
it. The repair's placement estimate for the nets it creates and its data leaf
buffers cleared the slew misses; the flow constraints now drop any stale cut of
`scan_en`, and the shift hold from it passes; the testbench's interconnect now
keeps to the integration notes at power-up, and the gate-level bench passes from
every start. The surviving mutants 16, 23 and 106 are proved at module level, and
the bound testbench asserts the proofs' environment and observes a hold in every
reachable read phase.

Open:

- No clean `make signoff` has been made with the flow of commit ba13efb or later. Run p10's
  stages ran at several commits (run records "Run p10: ..."), so its SIGNOFF PASS
  does not sign the design off, and `runs/signoff.csv` holds run p9's FAIL. A clean
  run takes about 45 min to global route, 2 h 17 min of detailed routing, one to
  three repair rounds of 1 h to 1 h 50 min each, then final, sign-off (15 to 30
  min), own checks and views, and then the kit update's ECO (2 h 3 min on run
  p10) with its sign-off, own checks and views, so the whole of `make signoff` is
  longer than one work period at 12 threads.
- The routed repair's router changes wires of nets it was not handed to clear its
  markers (1,069 in the first round on run p10, 76 in the second); the stage lists
  them.
- Kit update: on run p10 the ECO database gives SIGNOFF PASS and passes every own
  check, and its views are built, but it rests on the frozen database of a run that
  was not clean, so release 1.0 is not declared. The ECO's legalization of the
  wider inverters moved 2,999 cells, and its route took 21,076 nets again (1 h 48
  min of detailed routing). Its margins are thin: the worst data slew is 0.4 ps
  under the 320 ps limit (at a data leaf buffer's input) and the worst clock-pin
  slew 4.4 ps under 60 ps at TT.
- The block depends on the chip's interconnect driving `ahb_hready` high for a
  cycle during the power-up fabric reset (integration notes, Resets); an
  interconnect that feeds `ahb_hreadyout` straight back can start with a held
  transfer that is performed after the reset.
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
builds the frozen database to GDS (synthesis, floorplan, placement, clock tree,
routing, the routed repair `make route-repair`, final) and runs the sign-off
command, the own checks and the views, and `make signoff-eco` then runs the kit update's ECO on a copy (`make
kit-eco`, into `build/flow/eco`), its own sign-off configuration
(`signoff/kdtree_builder_eco.toml`), the kit update's own checks (`make kit-checks`),
the project's own checks on the ECO database (`make own-checks-eco`) and its views. `SIGNOFF_ARGS=--record`
records the figures in `runs/signoff.csv`. The stages can be run one by one with
`make synth floorplan place cts route final`. Each saves its database under
`build/flow/`, or `build/flow/NAME` with `RUN=NAME`, and sign-off then takes
`-D run=NAME`. `make feed-points` writes the sign-off power sources from the
floorplan and fails if they differ from the committed file. `make vt-eco` is the
threshold-swap repair of a routed database on its sign-off parasitics. `make eco` is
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
