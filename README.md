# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Layout of run R16 after the three post-route ECO rounds, the router rounds, the swap, skew, size and clock pin stages and fill, with the markers of the last router round (3,621 by the router's count)](runs/layout.png)

## Status

Release 1.1 is described in `doc/release-1.1.rst`. Neither revision is signed off. Revision A is the
block as specified. Its RTL mends six faults of release 1.0 (`runs/R15_design_faults.rst`). Its
layout, run R16, is run R15's, built from synthesis to GDS by `make signoff` with release 1.0's flow
and thread counts plus a swap stage, and then mended on the routed database by three new stages:
`make skew` (delay cells ahead of the clock gates and after the early leaf buffers, repeaters on
long port nets, hold buffers), `make size` (setup repair by sizing in place) and `make clockpins`
(far register clock pins moved to a leaf net), `runs/R16_clock_skew.rst`. Revision B was made on it
again by `make revb`, which now runs the same sizing after its own swap (run R16b).

Run R16's whole sign-off run gave SIGNOFF FAIL with 24 checks passing. `electrical` failed only
because nothing failed any more under the row for slew at tt, which is now removed; with the
updated rows `electrical` and `slack` stand open (run R16e). Routing, antenna, drc, lvs and slack are
open under their rows in `signoff/pending`. Revision B has not been made again on R16: run R16b was
stopped in its repair on its own wires for want of time, so revision B's figures below are still
those of R15b, on R15's layout, and the sizing step that `make revb` now runs has not run on it.

Each stage runs at a thread count pinned in the Makefile: synthesis to global route at 8 threads,
the detailed route at 12, each ECO round at 4, the router rounds, the swap, skew, size and clock pin
stages and the finish at 12 (revision B: its pins and port path repair at 4, its route, its ECO on
its own wires, its swap, its sizing and its finish at 8). Before the mends, a fresh clone's
`make eco`, `make polish` and `make finish` at these counts gave the kept build's databases byte for
byte (runs N2, N3 and N5); that has not been repeated on R15 or R16. On R15, synthesis to the
detailed route took 1 h 35 min, and the ECO rounds, router rounds, swap and finish about 4 h 30 min;
on R16 the skew, size and clock pin stages took 26, 28 and 24 min, and the finish 6 min.

What is closed on the mended RTL (runs T3, F2, T1, R15, R16 and R16b):

- the RTL at full size with its testbench, coverage, throughput at five lanes and latency, and a test
  that catches each of the six faults (sign-off's `faults` check);
- the floorplan, outline, pin sides and scan chains (46.3% utilization in the freeze's outline);
- the grid, IR drop (0.50%) and power (182.4 mW);
- equivalence and gate-level simulation of the final netlist, and every clock item of sign-off;
- hold in every mode at every corner, and no pin over its slew or capacitance limit at tt or ff;
- core skew: 0.526 ns at ss, 0.348 at tt and 0.266 at ff (`make check-core_skew` on R16; R15 missed
  with 0.838 at ss);
- scan shift, four-state reset, idle power (11.4%) and SRAM pin slew by the project's own checks,
  which all pass on R16 (`make -k checks`).

What is open:

- The global route overflows in the spine (749 tracks on R15), so the detailed route ends with
  router violations (3,621 by the router's count on R16, 3,443 sign-off findings), and DRC (942
  errors), LVS (120 shorts and a wire at an SRAM's edge) and antennas (1,219 nets) follow. The
  skew and size stages routed 919 and 558 nets afresh in the spine, and each of these figures is
  higher than R15's (3,212, 3,040, 792, 104 and 1,215).
- Setup at ss misses by -0.432 ns on 21 endpoints inside the regenerator (TNS -1.94 ns; R15: -0.794
  ns on 116, R14q before the mends: -0.510 ns on 92). Revision B
  on R15 (R15b): -1.179 ns on 122 endpoints; not yet made again on R16.
- 96 pins are over the slew limit and 10 over their capacitance limit at ss in every mode (R15: 91
  and 12). R15b had 47 and 12,
  and one slew pin at tt.
- Throughput at seven and eight lanes (T1), which the regenerator limits to 12 cycles a chip.
- At a release the main testbench alone catches 24 of 30 mutants over all modules (26 needed). The
  six it misses change only clock-gate enables, or are equivalent or timing-only at the ports
  (`runs/M8_control_survivors.rst`).

Every post-route ECO round (R7, R8, R11, R12a, R12b, R13, R14, R15) repaired to zero in its own timer
and missed once routed. Probes R14p and R14e show why (`runs/R14_third_eco_round.rst`): in the full
spine the legalizer moves most resized cells more than 5 um, so the ECO gives them their old
masters back, but its timer keeps the resizer's Steiner estimate on their nets. The size stage of
R16 avoids both: it only sizes up, keeps a larger master where the cells beside it in its row can
shift by at most 5 um, and reads the extracted wires again after each round. Its last round gave
-0.426 ns on 19 endpoints on those wires, and -0.430 ns once its 558 nets were routed and extracted.
The worst path still runs through a `buf_1` driving nine loads that it left as it was.

The channels between stacked macros and the rows below each macro column are closed to placement
but for the read-data flops (runs P5, P9, G16). The clock tree is built without the SRAM clock
pins, which are hung on leaf buffers afterwards, from root gates at the die centre, and the core
clock is balanced with delay cells (run R6). After routing, the skew stage shifts each gated branch
with a delay cell ahead of its gate and delays the leaf buffers still early (run R16), since no long
clock net can be routed afresh in the spine without coming out slow (run R16a). Every port has a
buffer beside its pin. Repair holds slew and capacitance to 80% of their limits, and the global
routes are repaired for slew, setup and hold before the detailed route. The post-route ECO buffers
the long clock wires that the tree leaves and the nets that repair cannot reach, repairs on
extracted parasitics, and puts back each resized cell that the legalizer would move more than 5 um
(runs R7 and R8). It moves register clock pins that hang far from a tree net's driver to leaf
buffers, and sends new cells that the legalizer moved far back to the resizer's place, with the
cells beside them shifted by at most 5 um (runs R11 and R12b).

## RTL and outline

The RTL was frozen at commit b34ad65 for layouts R4 to R14q. Commits c35f79f to f2bcbd9 then mended
six faults found at the ports (`runs/R15_design_faults.rst`), and the block was laid out again from
synthesis (run R15). The outline stays the one fixed at the freeze, as the locked goal on the die
area requires, so the mends raise the starting utilization:

| Figure | At the freeze (R4) | After the mends (R15, C28) |
|---|---|---|
| Standard cells at synthesis | 88,323 cells, 915,792 um2 | 90,399 cells, 943,147 um2 |
| Macros | nine SRAMs, 2,467,020 um2 | unchanged |
| Core | 2,261.82 x 1,991.04 um, from (14.26, 16.32) to (2,276.08, 2,007.36) um, 4,503,374 um2 | unchanged |
| Die | 2,290.34 x 2,023.68 um, 4,634,915 um2, aspect 1.13:1 | unchanged |
| Starting utilization | 45.0% (915,792 um2 of cells over 2,036,354 um2 free) | 46.3% (943,147 um2 over 2,036,354 um2) |

## Targets and results

Run names refer to `runs/runs.rst`, where each run has its commit and a record. R16 is revision A
of the mended RTL, R15's layout mended by the skew, size and clock pin stages
(`runs/R16_clock_skew.rst`), and R15b is revision B on R15 (`runs/R15_design_faults.rst`); revision B
has not been made again on R16. Figures of R14q and
R14b, release 1.0's layout before the mends, are in `doc/release-1.0.rst`.

| Target | Specification | Revision A: measured | Run | Revision B: measured | Run |
|---|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | -0.432 ns on 21 of 26,109 endpoints in func (TNS -1.94 ns), worst `u_regenerator/operand_new[0]` to `acc_i[1]`, with sign-off's parasitics after the ECO rounds, the swap, skew, size and clock pin stages; R15 before these stages: -0.794 ns on 116; R14q before the mends: -0.510 ns on 92 | R16 | -1.179 ns on 122 endpoints (TNS -33.41 ns), worst inside the regenerator; `sym_ready` meets its 7.3 ns budget by 0.500 ns in an OpenROAD session on sign-off's database and parasitics | R15b |
| Hold at ss, tt and ff | met | met in every mode at every corner (worst 0.031 ns at ff; R15: 0.101) | R16 | met in every mode at every corner | R15b |
| Port budgets | 5.3 ns (revision B: `est_*` 6.7 ns, `sym_*` 7.3 ns) | met by the constraints, timed in every mode | R16 | the constraints carry 6.7 and 7.3 ns (`make check-port_budgets`, 35 and 40 ports); `sym_ready` -0.629 ns before its repair and +0.122 after it on estimates | R15b |
| Throughput (`bench_cycles_per_chip`) | at most 16.0 (80 complex MACs a chip on the five lanes built, 4.7 Mcps) | 15.97 | bench run `workload`, T3, R16 | same RTL | - |
| Throughput by lane count | one chip per 80/LANES cycles: 4.7 Mcps at five lanes, 5.4 at six, 6.6 at seven, 7.5 at eight | five lanes 15.99 cycles a chip (4.69 Mcps) and six 13.58 (5.52) are met; seven (12.12 cycles, 6.19 Mcps) and eight (12.00, 6.25 Mcps) miss, because the regenerator takes 12 cycles a chip with its three complex multipliers (four would take it to 8); no sign-off check builds another lane count, so this miss has no row in `signoff/pending` | `make lanes-throughput`, T1 | same RTL | - |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, T3, R16 | same RTL | - |
| Standard cells at synthesis | about 38,000 (the size check allows 1.5 times the locked 76,000) | 90,399 at five lanes, 943,147 um2; 80,582 without buffers and ties, as sign-off's size check counts | R15, R16 | 22 cells added, moved or resized against revision A's final database, 0.02% (3% allowed; `make check-eco_count`) | R15b |
| Starting utilization | 45% | 46.3% (943,147 um2 over 2,036,354 um2 free) in the freeze's outline | `make check-outline`, R16 | unchanged | - |
| Outline aspect | at most 1.3:1 | 1.132:1 (2290.34 x 2023.68 um die) | `make check-outline`, R16 | unchanged; `frozen` passes | R15b |
| Global route | no overflow | 749 tracks (767 on R14q before the mends) | R15 | the soft-symbol and port-path nets routed incrementally | R15b |
| Coverage of lines and branches | 90% | 98.8% of lines and 97.2% of branches by the main bench alone | `make test`, T3; R16 | same RTL | - |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 with the clock gating bench; 24 of 30 and 17 of 20 with the main bench alone, as a release counts | M8, T3, R16 | same RTL | - |
| Four-state reset | no control output unknown | passes, 21 outputs, on the synthesized netlist | `make check-reset_four_state`, R16 | passes, 21 outputs, on revision B's final netlist | R15b |
| Scan shift | every chain | passes, 16 chains, on the final netlist | `make check-scan_shift`, R16 | passes, 16 chains, on revision B's final netlist | R15b |
| Idle power | at most 15% of full load | 11.4% (14.428 of 126.387 mW) on the final netlist with extracted parasitics (R15: 11.2%) | `make check-idle_power`, R16 | 11.2% (14.111 of 125.923 mW) | R15b |
| Core skew | 0.6 ns | passes: 0.524 ns at ss (4.738 to 5.262 ns), 0.348 at tt and 0.266 at ff (R15: 0.838 at ss) | `make check-core_skew`, R16 | revision A's tree, unchanged: 0.840 ns at ss, 0.531 at tt, 0.386 at ff | R15b |
| Detailed route | no violations | 3,621 by the router's count after the clock pin stage's rounds; sign-off's count 3,443 (R15: 3,212 and 3,040) | R16 | 2,999 by the router's count; sign-off's count 2,841 with 780 shorts | R15b |
| Antennas | none | 1,219 nets (R15: 1,215); three repairs failed on this route before the mends (R6 at global route, E1, R7a with 4,550 diodes) | R16 | 1,213 nets; no soft-symbol net breaks a rule | R15b |
| DRC, LVS | clean | 942 errors in 8 rules; 120 LVS shorts and one wire at an SRAM's edge (R15: 792, 104 and the same wire) | R16 | 775 errors in 7 rules; 108 LVS shorts and the same wire | R15b |
| Electrical at ss, tt, ff | no pin over its limits | 96 slew and 10 capacitance pins at ss in each mode, none at tt or ff (R15: 91 and 12 at ss, one slew pin at tt) | R16 | 47 slew and 12 capacitance pins at ss, one slew pin at tt | R15b |
| Sign-off checks | SIGNOFF PASS | SIGNOFF FAIL: 24 pass (lock, design, size, structure, bench, crossings, equiv, coverage, placement, grid, parasitics, corners, power, exceptions, constrained, clocks, sdc, ir, macros, gatesim, rtl, mutants, goals, faults); failed: electrical, only on the row for slew at tt, under which nothing failed any more and which is now removed; open: routing, antenna, drc, lvs, slack; with the updated rows electrical and slack stand open (R16e) | R16, R16e | on `signoff/blencathra_eq_eco.toml`: SIGNOFF FAIL, 24 pass (frozen among them); failed: electrical; open: routing, antenna, drc, lvs, slack | R15b |

The block is flat, so there is no timing across levels to add up. The mutant bar over all modules
is met only with the clock gating bench of `tests/gating/`, which signoff counts as an extra bench;
at a release only the main bench counts, and it catches 24 of 30 (the other survivors change only
power or timing, or are equivalent at five lanes; `runs/M1_mutants.rst`, `runs/M8_control_survivors.rst`).

## What you need

- `signoff`, the installed sign-off command of this machine. The project's sign-off is
  `signoff run signoff/blencathra_eq.toml`, and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys (with `read_slang`) and KLayout.
- The sky130A PDK in `$PDK_ROOT`, with `sky130_fd_sc_hd` and `sky130_sram_macros`.
- Verilator 5 for the testbench, Icarus Verilog for the four-state check, Python 3 with NumPy for
  the reference model.

## Running

| Command | What it does |
|---|---|
| `make ci` | the test command: `make test`, the flow through placement with its checks, and `make early` |
| `make test` | `signoff run` of lock, design, bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `polish`, `eco3`, `polish3`, `swap`, `skew`, `size`, `clockpins`, `finish` | the flow stages to GDS, each rerun only when its inputs' content changes and each at its pinned thread count; `eco` buffers long clock wires and the nets that repair cannot reach, moves register clock pins that hang far from a tree net to leaf buffers, repairs the routed block on its extracted wires, puts back resized cells that the legalizer moves far, and makes room for far new cells (`runs/E1_post_route_eco.rst`, `runs/R7_post_route_eco.rst`, `runs/R8_eco_put_back.rst`, `runs/R11_eco_room_clock_pins.rst`); `eco2` runs the same repair again on the first round's routed database and its extracted wires, and `polish` runs six more router rounds in a session of their own (`runs/R13_second_eco_round.rst`); `eco3` and `polish3` repeat both on `polish`'s result (`runs/R14_third_eco_round.rst`); `swap` gives each cell that an ECO round put on a master of `DONT_USE_CELLS` an allowed master of the same width, pins and functions and routes its nets afresh (`runs/R15_design_faults.rst`); `skew` puts delay cells ahead of the clock gates and after the early leaf buffers, repeaters on long single-load nets over the slew limit, and hold buffers; `size` repairs setup by sizing up in place, with the cells beside a resized cell shifted at most 5 um in its row; `clockpins` moves register clock pins that hang far from a clock net's driver to a leaf net (`runs/R16_clock_skew.rst`); `finish` runs ORFS's `do-finish` and `do-gds` |
| `make signoff` | every stage from the sources to GDS and revision B from it, then the whole `signoff run` of each revision with `--record` (which writes `runs/signoff.csv`; `SIGNOFF_RECORD=` leaves it as it is), `make checks` and `make checks-revb` |
| `make handoff REVISION=a` | GDS, LEF, Liberty at three corners, netlists, parasitics and the SDC of each mode in `build/handoff/a` (`REVISION=b` for the ECO), each view checked; `doc/integration.rst` tells you how to use them |
| `make check-eco-bad`, `make check-swap-bad` | the bad case of the ECO's clock tree check, a clock buffer resized after repair, and that of the swap stage, a cell that no allowed master can replace |
| `make put-back-probe`, `make eco-reread-probe` | probes of the ECO's timer on the kept databases: the parasitics of cells resized and put back, and an ECO round that reads the extracted wires again after each legalization (`runs/R14_third_eco_round.rst`); neither is a stage, and both belong to the layout before the mends: run them at commit 4943c28, where their default cell and databases are R13q's and R14q's |
| `make arcs REVISION=a`, `make check-arc-table-bad` | the table of boundary arcs of a revision's timing views in `build/handoff/REVISION/arcs.rst`, and the bad case of its script |
| `make handoff-pins`, `make check-handoff-bad` | the pins of a revision by edge and layer, and the bad cases of the hand-off view check |
| `make -k checks`, `make -k checks-bad` | the project's own checks (scan shift, four-state reset, core skew, SRAM pin slew, idle power, outline) and their bad cases; without `-k` make stops at the first failing check |
| `make power-sources` | the supply feed points of `signoff/power_sources.toml` from the floorplan |
| `make ci-flow` | flow checks in every mode, the floorplan and scan check, and its three bad cases |
| `make early` | `signoff run --early` on the placed database |
| `make timing-place`, `make timing-grt` | slow and fast corner timing reports |
| `make image-final` | the picture of the finished layout in `runs/layout.png`, from ORFS's final report (needs ImageMagick's `convert`) |
| `make density` | standard-cell density of the placed database in 50 um bins |
| `make grt-probe` | global route of the placed block with the base and the ECO pins, and its congestion by region |
| `make cases` | the bench cases from the reference model |
| `make lanes-throughput` | the top-level bench at `LANES` 5 to 8 on a draining backlog, and the cycles a chip of each (run T1) |
| `make revb` | revision B by ECO on revision A's final database, with a repair on its own extracted wires after its route, to GDS (`eco/README.rst`) |
| `make signoff-revb` | revision B, then its whole `signoff run` of `signoff/blencathra_eq_eco.toml` in `build/signoff/revb` |
| `make -k checks-revb`, `make checks-revb-bad` | the own checks on revision B's final files, and the bad cases of its pin edge, ECO count and port budget checks |

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `blencathra_eq` |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model, estimates and case generator |
| `tests/cases/` | bench cases written by the model, and bad inputs of the floorplan check |
| `tests/unit/` | unit benches of the blocks |
| `tests/floorplan/` | the floorplan and scan check |
| `tests/checks/` | the project's own checks beside sign-off |
| `tests/gating/` | the clock gating bench, an extra bench of the top |
| `constraints/` | SDC by mode |
| `flow/` | ORFS settings and the floorplan, pin, grid, scan, placement and routing scripts |
| `eco/` | revision B: the ECO scripts, their make targets and the port budgets |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | plan, interface, design review, integration |
| `runs/` | the table of runs, their records and the layout picture |
