# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Layout of run R17 after the three post-route ECO rounds, the router rounds, the swap, skew, size, clock pin, drv and finalroute stages and fill, with the markers of the last router round (2,502 by the router's count)](runs/layout.png)

## Status

Release 1.1 is described in `doc/release-1.1.rst`. Neither revision is signed off. Revision A is the
block as specified. Its RTL mends six faults of release 1.0 (`runs/R15_design_faults.rst`). Its
layout, run R17, is run R15's, built from synthesis to GDS by `make signoff` with release 1.0's flow
and thread counts plus a swap stage, and then mended on the routed database by five stages:
`make skew` (delay cells ahead of the clock gates and after the early leaf buffers, repeaters on
long port nets, hold buffers), `make size` (setup repair by sizing in place) and `make clockpins`
(far register clock pins moved to a leaf net), which made run R16 (`runs/R16_clock_skew.rst`), then
`make drv` (slew and capacitance repair by sizing in place) and `make finalroute` (router rounds 0
to 8 in a session of their own), which made R17 (`runs/R17_design_rule_sizing.rst`). Revision B was
made again on R17 by `make revb` (run R17b), which now runs the sizing and the design rule sizing
after its own swap.

Run R17's whole sign-off run gave SIGNOFF OPEN with 24 checks passing: routing, antenna, drc, lvs,
electrical and slack are open under their rows in `signoff/pending`, and no check failed. Revision B's whole run (R17b, `signoff/blencathra_eq_eco.toml`) gave SIGNOFF OPEN with 24 checks passing, `frozen` among them, and the same six open.

Each stage runs at a thread count pinned in the Makefile: synthesis to global route at 8 threads,
the detailed route at 12, each ECO round at 4, the router rounds, the swap, skew, size and clock pin
stages and the finish at 12, the design rule sizing at 8 and its router rounds at 12 (revision B: its
pins and port path repair at 4, its route, its ECO on its own wires, its swap, its sizing, its design
rule sizing and its finish at 8). Before the mends, a fresh clone's `make eco`, `make polish` and
`make finish` at these counts gave the kept build's databases byte for byte (runs N2, N3 and N5);
that has not been repeated on R15, R16 or R17. The finalroute stage gave the same router counts in
each round of two runs (R17). On R15, synthesis to the detailed route took 1 h 35 min, and the ECO
rounds, router rounds, swap and finish about 4 h 30 min; on R16 the skew, size and clock pin stages
took 26, 28 and 24 min, on R17 the drv and finalroute stages 28 and 45 min, and the finish 6 min.

What is closed on the mended RTL (runs T3, F2, T1, R15, R16, R17 and R17b):

- the RTL at full size with its testbench, coverage, throughput at five lanes and latency, and a test
  that catches each of the six faults (sign-off's `faults` check);
- the floorplan, outline, pin sides and scan chains (46.3% utilization in the freeze's outline);
- the grid, IR drop (0.50%) and power (182.4 mW);
- equivalence and gate-level simulation of the final netlist, and every clock item of sign-off;
- hold in every mode at every corner on both revisions, and on revision A no pin over its slew or
  capacitance limit at tt or ff;
- core skew: 0.524 ns at ss, 0.348 at tt and 0.265 at ff (`make check-core_skew` on R17; R15 missed
  with 0.838 at ss); revision B keeps that tree: 0.526 ns at ss (R17b);
- scan shift, four-state reset, idle power (11.4%) and SRAM pin slew by the project's own checks,
  which all pass on R17 (`make -k checks`). On revision B they all pass too, with its pin edges, ECO count (267 cells, 0.26%) and port budgets (`make -k checks-revb`, R17b).

What is open:

- The global route overflows in the spine (749 tracks on R15), so the detailed route ends with
  router violations: 2,502 by the router's count on R17 and 2,392 sign-off findings, with 574 DRC
  errors and 84 LVS shorts (release 1.0's R14q: 2,923, 677 and 110). One wire touches an SRAM's
  inner met2 at its edge (R14q: three). Revision B: 2,297 findings, 589 DRC errors, 108 LVS shorts and the same wire (R14b: 2,572, 640 and 113).
- 1,217 nets break an antenna rule on R17 (R14q: 1,183), 1,113 of them on met3; no repair has run
  on this route since three failed before the mends (R6, E1, R7a). Revision B: 1,233 nets (R14b: 1,180).
- Setup at ss misses by -0.432 ns on 22 endpoints inside the regenerator (TNS -2.03 ns; R15: -0.794
  ns on 116, R14q before the mends: -0.510 ns on 92). Revision B (R17b) misses by -2.281 ns on 54 endpoints from `sym_ready`: its incremental global route took that port net, 73 um from pin to buffer, around the north-east of the die (496 fF, 2.0 ns of slew at the buffer), and no later stage routes it afresh (`eco/README.rst`); R15b: -1.179 ns, R14b: -0.507 ns.
- 39 pins are over the slew limit and 5 over their capacitance limit at ss in every mode on R17
  (R16: 96 and 10; R14q: 51 and 10). The drv stage left three drivers for want of room in their rows
  (`u_slot_timer/_2887_`, `_2647_` and `clkskew_repeater_510994`), and skipped the flip-flops
  `u_smp_in/u_fifo/beat_data[28]`, `[8]` and `[6]`, which drive 21 of the pins: it looks up each
  driver in the database by the timer's name, which lacks the escapes of names with brackets, so it
  sizes no cell whose name holds one. Revision B has 18 slew and 5 capacitance pins at ss, and two slew pins at tt (`input7974/A` and `sym_data[26]`), on the soft-symbol port nets of that detour.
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

Run names refer to `runs/runs.rst`, where each run has its commit and a record. R17 is revision A
of the mended RTL, R15's layout mended by the skew, size and clock pin stages
(`runs/R16_clock_skew.rst`) and the drv and finalroute stages, and R17b is revision B made on R17
(`runs/R17_design_rule_sizing.rst`). Figures of R14q and R14b, release 1.0's layout before the
mends, are in `doc/release-1.0.rst`.

| Target | Specification | Revision A: measured | Run | Revision B: measured | Run |
|---|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | -0.432 ns on 22 of 26,109 endpoints in func (TNS -2.03 ns), worst `u_regenerator/operand_new[0]` to `acc_i[1]`, with sign-off's parasitics after the ECO rounds, the swap, skew, size, clock pin, drv and finalroute stages; R15 before the last five stages: -0.794 ns on 116; R14q before the mends: -0.510 ns on 92 | R17 | -2.281 ns on 54 endpoints (TNS -76.09 ns), worst `sym_ready` to `u_sym_out/sym_data[0]`: the incremental global route took the port net 73 um long around the north-east of the die (496 fF, 2.0 ns of slew at its buffer), and no later stage routes it afresh; R15b: -1.179 ns on 122, R14b: -0.507 ns on 88 | R17b |
| Hold at ss, tt and ff | met | met in every mode at every corner (worst 0.031 ns at ff; R15: 0.101) | R17 | met in every mode at every corner (worst 0.098 ns) | R17b |
| Port budgets | 5.3 ns (revision B: `est_*` 6.7 ns, `sym_*` 7.3 ns) | met by the constraints, timed in every mode | R17 | the constraints carry 6.7 and 7.3 ns (`make check-port_budgets`, 35 and 40 ports); `sym_ready` +0.094 ns after its repair on estimates, -2.281 ns once routed (see above) | R17b |
| Throughput (`bench_cycles_per_chip`) | at most 16.0 (80 complex MACs a chip on the five lanes built, 4.7 Mcps) | 15.97 | bench run `workload`, T3, R17 | same RTL | - |
| Throughput by lane count | one chip per 80/LANES cycles: 4.7 Mcps at five lanes, 5.4 at six, 6.6 at seven, 7.5 at eight | five lanes 15.99 cycles a chip (4.69 Mcps) and six 13.58 (5.52) are met; seven (12.12 cycles, 6.19 Mcps) and eight (12.00, 6.25 Mcps) miss, because the regenerator takes 12 cycles a chip with its three complex multipliers (four would take it to 8); no sign-off check builds another lane count, so this miss has no row in `signoff/pending` | `make lanes-throughput`, T1 | same RTL | - |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, T3, R17 | same RTL | - |
| Standard cells at synthesis | about 38,000 (the size check allows 1.5 times the locked 76,000) | 90,399 at five lanes, 943,147 um2; 80,582 without buffers and ties, as sign-off's size check counts | R15, R17 | 267 cells added, moved or resized against revision A's final database, 0.26% (3% allowed; `make check-eco_count`) | R17b |
| Starting utilization | 45% | 46.3% (943,147 um2 over 2,036,354 um2 free) in the freeze's outline | `make check-outline`, R17 | unchanged | - |
| Outline aspect | at most 1.3:1 | 1.132:1 (2290.34 x 2023.68 um die) | `make check-outline`, R17 | unchanged; `frozen` passes | R17b |
| Global route | no overflow | 749 tracks (767 on R14q before the mends) | R15 | the soft-symbol and port-path nets routed incrementally, 14,400 um for 40 nets; `sym_ready`'s guides span 758 by 499 um | R17b |
| Coverage of lines and branches | 90% | 98.8% of lines and 97.2% of branches by the main bench alone | `make test`, T3; R17 | same RTL | - |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 with the clock gating bench; 24 of 30 and 17 of 20 with the main bench alone, as a release counts | M8, T3, R17 | same RTL | - |
| Four-state reset | no control output unknown | passes, 21 outputs, on the synthesized netlist | `make check-reset_four_state`, R17 | passes, 21 outputs, on revision B's final netlist | R17b |
| Scan shift | every chain | passes, 16 chains, on the final netlist | `make check-scan_shift`, R17 | passes, 16 chains, on revision B's final netlist | R17b |
| Idle power | at most 15% of full load | 11.4% (14.427 of 126.387 mW) on the final netlist with extracted parasitics (R15: 11.2%) | `make check-idle_power`, R17 | 11.4% (14.438 of 126.437 mW) | R17b |
| Core skew | 0.6 ns | passes: 0.524 ns at ss (4.737 to 5.261 ns), 0.348 at tt and 0.265 at ff (R15: 0.838 at ss) | `make check-core_skew`, R17 | revision A's tree: 0.526 ns at ss (4.739 to 5.265 ns), 0.348 at tt, 0.264 at ff | R17b |
| Detailed route | no violations | 2,502 by the router's count after the finalroute stage's rounds; sign-off's count 2,392 (R16: 3,621 and 3,443; R14q before the mends: sign-off's count 2,923) | R17 | 2,515 by the router's count after its design rule sizing's rounds (no finalroute stage); sign-off's count 2,297 (R15b: 2,841; R14b: 2,572) | R17b |
| Antennas | none | 1,217 nets (R16: 1,219; R14q: 1,183); three repairs failed on this route before the mends (R6 at global route, E1, R7a with 4,550 diodes) | R17 | 1,233 nets, `sym_ready` among them (R14b: 1,180) | R17b |
| DRC, LVS | clean | 574 errors in 7 rules; 84 LVS shorts and one wire at an SRAM's edge (R16: 942, 120 and the same wire; R14q: 677, 110 and three wires) | R17 | 589 errors in 8 rules; 108 LVS shorts and the same wire (R14b: 640, 113 and three wires) | R17b |
| Electrical at ss, tt, ff | no pin over its limits | 39 slew and 5 capacitance pins at ss in each mode, none at tt or ff (R16: 96 and 10; R14q: 51 and 10) | R17 | 18 slew and 5 capacitance pins at ss, five slew pins and two capacitance pins on the soft-symbol port nets; two slew pins at tt, `input7974/A` at 1.984 ns and `sym_data[26]` at 1.842 ns (R14b: 44 and 7 at ss) | R17b |
| Sign-off checks | SIGNOFF PASS | SIGNOFF OPEN: 24 pass (lock, design, size, structure, bench, crossings, equiv, coverage, placement, grid, parasitics, corners, power, exceptions, constrained, clocks, sdc, ir, macros, gatesim, rtl, mutants, goals, faults); open under their rows: routing, antenna, drc, lvs, electrical, slack; none failed | R17 | on `signoff/blencathra_eq_eco.toml`: SIGNOFF OPEN, 24 pass (frozen among them); open under their rows: routing, antenna, drc, lvs, electrical, slack | R17b |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `polish`, `eco3`, `polish3`, `swap`, `skew`, `size`, `clockpins`, `drv`, `finalroute`, `finish` | the flow stages to GDS, each rerun only when its inputs' content changes and each at its pinned thread count; `eco` buffers long clock wires and the nets that repair cannot reach, moves register clock pins that hang far from a tree net to leaf buffers, repairs the routed block on its extracted wires, puts back resized cells that the legalizer moves far, and makes room for far new cells (`runs/E1_post_route_eco.rst`, `runs/R7_post_route_eco.rst`, `runs/R8_eco_put_back.rst`, `runs/R11_eco_room_clock_pins.rst`); `eco2` runs the same repair again on the first round's routed database and its extracted wires, and `polish` runs six more router rounds in a session of their own (`runs/R13_second_eco_round.rst`); `eco3` and `polish3` repeat both on `polish`'s result (`runs/R14_third_eco_round.rst`); `swap` gives each cell that an ECO round put on a master of `DONT_USE_CELLS` an allowed master of the same width, pins and functions and routes its nets afresh (`runs/R15_design_faults.rst`); `skew` puts delay cells ahead of the clock gates and after the early leaf buffers, repeaters on long single-load nets over the slew limit, and hold buffers; `size` repairs setup by sizing up in place, with the cells beside a resized cell shifted at most 5 um in its row; `clockpins` moves register clock pins that hang far from a clock net's driver to a leaf net (`runs/R16_clock_skew.rst`); `drv` gives each driver of a pin over its slew or capacitance limit the next drive strength of its cell family, in the size stage's rows and room, and `finalroute` runs router rounds 0 to 8 on its result in a session of their own (`runs/R17_design_rule_sizing.rst`); `finish` runs ORFS's `do-finish` and `do-gds` |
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
| `make revb` | revision B by ECO on revision A's final database, with a repair on its own extracted wires after its route, then the swap, the sizing in place and the design rule sizing of revision A, to GDS (`eco/README.rst`) |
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
