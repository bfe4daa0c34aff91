# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Layout of run R14q, release 1.0 before the mends of six faults, after the three post-route ECO rounds, the router rounds and fill, with the markers of the last router round (3,071 by the router's count)](runs/layout.png)

## Status

Release 1.1 is described in `doc/release-1.1.rst`. Neither revision is signed off. Revision A is the
block as specified. Its RTL mends six faults of release 1.0 (`runs/R15_design_faults.rst`), and its
new layout, run R15, is built from synthesis by `make signoff` with the same flow and thread counts
as release 1.0's. R15 has so far passed two post-route ECO rounds
(`make eco` and `make eco2`, at commit e8870c1). After the first, on the flow's extraction at ss,
setup missed by -0.759 ns on 149 endpoints with 35 slew and 9 capacitance pins over their limits, and
the router left 44,466 violations. After the second, setup misses by -0.893 ns on 120 endpoints (TNS
-27.41 ns), 82 pins are over the slew limit and 14 over their capacitance limit, hold is met, and the
router leaves 5,373 violations. `make signoff` goes on from the router rounds (`polish`), then the
third round, the finish, the whole sign-off runs and revision B.

The last layout that ran through sign-off is run R14q, of the RTL before the mends (commit 4943c28).
Its whole run gave SIGNOFF OPEN with 23 checks passing and routing, antenna, drc, lvs, slack and
electrical open, and revision B on it (run R14b) gave 24 passes with the same open classes and
`sym_ready` missing by -0.507 ns. Those figures stand in the table below and in `signoff/pending`,
marked as R14q's and R14b's, until R15 and revision B on it have run.

Each stage runs at a thread count pinned in the Makefile: synthesis to global route at 8 threads,
the detailed route at 12, each ECO round at 4, the router rounds at 12 and the finish at 12
(revision B: its pins and port path repair at 4, its route, its ECO on its own wires and its finish
at 8). Before the mends, a fresh clone's `make eco`, `make polish` and `make finish` at these counts
gave the kept build's databases byte for byte (runs N2, N3 and N5). On R15, synthesis to the
detailed route took 1 h 35 min.

What is closed on the mended RTL (runs T3, F2, T1 and C28):

- the RTL at full size with its testbench, coverage, throughput at five lanes and latency, and a test
  that catches each of the six faults;
- the floorplan, outline, pin sides and scan chains, held by CI's floorplan check on the placed
  block (46.3% utilization in the freeze's outline).

What was closed on release 1.0's layout (R14q), and has still to be shown on R15's:

- the grid, IR drop and power;
- equivalence and gate-level simulation of the final netlist;
- four-state reset, scan shift, core skew and idle power (core skew 0.586 ns at ss on R14q, inside
  0.6 by 14 ps);
- hold in every mode at every corner;
- every clock item of sign-off;
- the electrical rules at tt and ff.

What is open:

- The layout of the mended RTL, run R15, has not yet reached GDS, so no sign-off run, revision B or
  own check has run on it.
- The global route overflows in the spine (749 tracks on R15, 767 on R14q), where on R14q the
  placer already saw 72.8% of its rows taken before repair. On R14q the detailed route therefore
  ended with router violations (3,071 by the router's count, 2,923 sign-off findings), and DRC (677
  errors), LVS (110 shorts) and antennas (1,183 nets) followed from that.
- On R14q, setup at ss missed by -0.510 ns on 92 endpoints, and 51 pins were over the slew limit and
  10 over their capacitance limit at ss. Revision B's `sym_ready` port path missed by -0.507 ns on
  R14b.
- Throughput at seven and eight lanes (T1), which the regenerator limits to 12 cycles a chip.
- At a release the main testbench alone catches 24 of 30 mutants over all modules (26 needed). The
  six it misses change only clock-gate enables, or are equivalent or timing-only at the ports
  (`runs/M8_control_survivors.rst`).

Every post-route round (R7, R8, R11, R12a, R12b, R13, R14) repaired to zero in its own timer and
missed once routed. Probes R14p and R14e show why (`runs/R14_third_eco_round.rst`): in the full
spine the legalizer moves most resized cells more than 5 um, so the ECO gives them their old
masters back, but its timer keeps the resizer's Steiner estimate on their nets. The next step is in
the ECO: read the wires again after each put-back, make room for resized cells as for new ones, and
run `repair_design` in each pass.

The channels between stacked macros and the rows below each macro column are closed to placement
but for the read-data flops (runs P5, P9, G16). The clock tree is built without the SRAM clock
pins, which are hung on leaf buffers afterwards, from root gates at the die centre, and the core
clock is balanced with delay cells (run R6). Every port has a buffer beside its pin. Repair holds
slew and capacitance to 80% of their limits, and the global routes are repaired for slew, setup and
hold before the detailed route. The post-route ECO buffers the long clock wires that the tree leaves
and the nets that repair cannot reach, repairs on extracted parasitics, and puts back each resized
cell that the legalizer would move more than 5 um (runs R7 and R8). It moves register clock pins
that hang far from a tree net's driver to leaf buffers, and sends new cells that the legalizer moved
far back to the resizer's place, with the cells beside them shifted by at most 5 um (runs R11 and
R12b).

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

Run names refer to `runs/runs.rst`, where each run has its commit and a record. Figures of runs
R14q, R14b, R14r and R14rb are of release 1.0's RTL, before the mends of six faults. The layout of
the mended RTL, run R15, has not reached the stages that give them.

| Target | Specification | Revision A: measured | Run | Revision B: measured | Run |
|---|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | R15 after its second ECO round, on the flow's extraction: -0.893 ns on 120 endpoints (TNS -27.41 ns; after the first round -0.759 ns on 149). Before the mends, R14q with extracted parasitics after the three ECO rounds and the router rounds: with extracted parasitics after the three ECO rounds and the router rounds: -0.510 ns on 92 of 25,677 endpoints in func (TNS -15.77 ns), worst `u_regenerator/operand_new[2]` to `acc_q[38]` through two `clkdlybuf4s15_2` delay cells on data nets; after two rounds -0.608 ns (R13q), after the first -4.319 ns (R12b); before any ECO -0.868 ns on 151 endpoints (R6, R11) | R15; R14q | -0.507 ns on 88 endpoints (TNS -13.19 ns); 6 of them from `sym_ready` into `u_sym_out`, worst -0.507 ns (R13b: -0.415 ns on 7); the worst other path -0.496 ns inside the regenerator | R14b |
| Hold at ss, tt and ff | met | met in every mode at every corner | R14q | met in every mode at every corner | R14b |
| Port budgets | 5.3 ns (revision B: `est_*` 6.7 ns, `sym_*` 7.3 ns) | met by the constraints, timed in every mode | R14q | the constraints carry 6.7 and 7.3 ns (`make check-port_budgets`, 35 and 40 ports); routed, `sym_ready` misses by up to 0.507 ns on 6 endpoints | R14b |
| Throughput (`bench_cycles_per_chip`) | at most 16.0 (80 complex MACs a chip on the five lanes built, 4.7 Mcps) | 15.97 | bench run `workload`, T3 | same RTL | - |
| Throughput by lane count | one chip per 80/LANES cycles: 4.7 Mcps at five lanes, 5.4 at six, 6.6 at seven, 7.5 at eight | five lanes 15.99 cycles a chip (4.69 Mcps) and six 13.58 (5.52) are met; seven (12.12 cycles, 6.19 Mcps) and eight (12.00, 6.25 Mcps) miss, because the regenerator takes 12 cycles a chip with its three complex multipliers (four would take it to 8); no sign-off check builds another lane count, so this miss has no row in `signoff/pending` | `make lanes-throughput`, T1 | same RTL | - |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, T3 | same RTL | - |
| Standard cells at synthesis | about 38,000 (the size check allows 1.5 times the locked 76,000) | 90,399 at five lanes, 943,147 um2 (88,323 and 915,792 um2 at the freeze) | R15 | 28 cells added, moved or resized against revision A's final database, 0.03% (3% allowed; `make check-eco_count`); sign-off counts 5 added, 17 resized and 14 moved | R14b |
| Starting utilization | 45% | 46.3% (943,147 um2 over 2,036,354 um2 free) in the freeze's outline; 45.0% at the freeze | `make ci-flow`, C28; R6 | unchanged | - |
| Outline aspect | at most 1.3:1 | 1.13:1 (2290.34 x 2023.68 um die) | `make check-outline`, R14q | unchanged, 1.13:1; frozen check passes | R14b |
| Global route | no overflow | 749 tracks (before the mends: 767 on R6 and R11; 806 with the routability loop, 2,085 with padding; G17: 460) | R15; R6, R11, G20, G21 | the soft-symbol and port-path nets routed incrementally | R8, R14b |
| Coverage of lines and branches | 90% | 98.8% of lines and 97.2% of branches by the main bench alone | `make test`, T3 | same RTL | - |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 with the clock gating bench; 24 of 30 and 17 of 20 with the main bench alone, as a release counts | M8, T3 | same RTL | - |
| Four-state reset | no control output unknown | passes, 21 outputs, on the synthesized netlist | `make check-reset_four_state`, R14q | passes, 21 outputs, on revision B's final netlist | R14b |
| Scan shift | every chain | passes, 16 chains, on the final netlist | `make check-scan_shift`, R14q | passes, 16 chains, on revision B's final netlist | R14b |
| Idle power | at most 15% of full load | 10.8% (13.876 of 128.606 mW) on the final netlist with extracted parasitics | `make check-idle_power`, R14q | 10.8% (13.877 of 128.619 mW) | R14b |
| Core skew | 0.6 ns | with the flow's extracted parasitics: 0.586 ns at ss (4.697 to 5.283 ns), 0.380 at tt and 0.283 at ff, which pass; the tree is R12b's, since the later rounds skip the clock step | `make check-core_skew`, R14q | revision A's tree, unchanged: 0.586 ns at ss, 0.381 at tt, 0.283 at ff | R14b |
| Detailed route | no violations | R15: 8,234 by the router's count after the route stage, 44,466 after the first ECO round's router and 5,373 after the second's. Before the mends, R14q: 3,071 by the router's count after the router rounds, most of them in the spine beside `u_cb1`; sign-off's count 2,923 (R13q: 3,353) | R15; R14q | 2,707 by the router's count after the rounds of its repair on its own wires; sign-off's count 2,572 (R13b: 3,456) | R14b |
| Antennas | none | 1,183 nets; three repairs failed on this route (R6 at global route, E1, R7a with 4,550 diodes) | R14q | 1,180 nets; no soft-symbol net breaks a rule | R14b |
| DRC, LVS | clean | 677 errors in 10 rules; 110 LVS shorts and three wires at SRAM edges (R13q: 834, 154 and two) | R14q | 640 errors in 10 rules; 113 LVS shorts and three wires at SRAM edges | R14b |
| Sign-off checks | SIGNOFF PASS | SIGNOFF OPEN: 23 pass (lock, design, size, bench, structure, coverage, equiv, crossings, grid, parasitics, corners, placement, macros, power, gatesim, clocks, exceptions, constrained, sdc, ir, mutants, rtl, goals); open: routing, antenna, drc, lvs, slack, electrical (51 slew and 10 capacitance pins at ss, none at tt or ff); release run (R14r): SIGNOFF FAIL, with `mutants` (24 of 30 by the main bench) and the six open items failing, as a release requires; `record` passes | R14q, R14r | on `signoff/blencathra_eq_eco.toml`: 24 pass (frozen among them); open: routing, antenna, drc, lvs, slack and electrical (44 slew and 7 capacitance pins at ss, none at tt or ff), each with its row under revision B's name; release run (R14rb): SIGNOFF FAIL, 24 pass (frozen, clocks and record among them), with `mutants` and the six open items failing | R14b, R14rb |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `polish`, `eco3`, `polish3`, `finish` | the flow stages to GDS, each rerun only when its inputs' content changes and each at its pinned thread count; `eco` buffers long clock wires and the nets that repair cannot reach, moves register clock pins that hang far from a tree net to leaf buffers, repairs the routed block on its extracted wires, puts back resized cells that the legalizer moves far, and makes room for far new cells (`runs/E1_post_route_eco.rst`, `runs/R7_post_route_eco.rst`, `runs/R8_eco_put_back.rst`, `runs/R11_eco_room_clock_pins.rst`); `eco2` runs the same repair again on the first round's routed database and its extracted wires, and `polish` runs six more router rounds in a session of their own (`runs/R13_second_eco_round.rst`); `eco3` and `polish3` repeat both on `polish`'s result (`runs/R14_third_eco_round.rst`) |
| `make signoff` | every stage from the sources to GDS and revision B from it, then the whole `signoff run` of each revision, `make checks` and `make checks-revb` |
| `make handoff REVISION=a` | GDS, LEF, Liberty at three corners, netlists, parasitics and the SDC of each mode in `build/handoff/a` (`REVISION=b` for the ECO), each view checked; `doc/integration.rst` tells you how to use them |
| `make check-eco-bad` | the bad case of the ECO's clock tree check, a clock buffer resized after repair |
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
