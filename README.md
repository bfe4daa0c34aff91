# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Layout of run R7 after the post-route ECO and fill, with the detailed router's 4,228 markers](runs/layout.png)

## Status

Release 1.0 is described in `doc/release-1.0.rst`. Neither revision is signed off. Revision A, the
block as specified, has gone to GDS five times. Its latest pass is run R7: run R6's placement, clock
tree and routes (flow of commit 31c2639), then the post-route ECO stage and finish at commit 853eb26,
and its whole sign-off run, recorded in `runs/signoff.csv`, at commit 853eb26. That run gives SIGNOFF OPEN: 22 checks pass, and routing, antenna, drc, lvs,
slack, clocks and electrical are open.
Revision B (soft-symbol bus on the north edge, longer port budgets) is built by `make revb` on
revision A's final database; on R7 it reached GDS with its hand-off views, its own checks pass but for
core skew, and its whole sign-off run gives SIGNOFF FAIL with revision A's open items and its
`sym_ready` port path. Every open item stands in `signoff/pending` with its figure and cause, under
revision B's name for revision B.
The figures come from the stages run one by one on a kept build (runs R6 and R7, make's input
hashes deciding what ran again); one `make signoff` from a fresh clone has not been run for this
release.

What is closed: the RTL at full size with its testbench, coverage, throughput and latency; the
floorplan, outline, utilization, pin sides and scan chains; the grid, IR drop and power; equivalence
and gate-level simulation of the final netlist; four-state reset, scan shift and idle power on R7's
netlists; the clock-port capacitance and all but two clock pins' slew (R7's ECO buffers).
What is open: the global route overflows by 767 tracks in the spine, where the placer already sees
72.8% of its rows taken before repair, so the detailed route ends with router violations (4,228 after
R7's ECO), and DRC, LVS and antennas follow from that; on R7's layout, setup at ss (-3.214 ns on 150
endpoints; R6 without the ECO: -0.868 ns on 151) and hold (-0.041 ns on 14 endpoints at ff, all into
`u_rb0`'s data pins), the electrical rules (308 pins over the slew limit and 20 over their capacitance
limit at ss), clock slew at tt at two pins (274 ps), core skew at ss (0.626 ns), and revision B's
closure. The ECO made setup and hold worse on this congested layout because the 1,187 nets that it
routed again came back much longer than the estimates that its repair used
(`runs/R7_post_route_eco.rst`).

The RTL has been frozen since commit b34ad65. The channels between stacked macros and the rows below
each macro column are closed to placement but for the read-data flops (runs P5, P9, G16). The clock
tree is built without the SRAM clock pins, which are hung on leaf buffers afterwards, from root gates
at the die centre, and the core clock is balanced with delay cells (run R6). Every port has a buffer
beside its pin. Repair holds slew and capacitance to 80% of their limits, and the global routes are
repaired for slew, setup and hold before the detailed route. The post-route ECO buffers the long
clock wires that the tree leaves and the nets that repair cannot reach, and repairs on extracted
parasitics (run R7).

## RTL freeze

The RTL is frozen as of commit b34ad65, and from here on it changes only by ECO. The runs call for no
further RTL change: setup is met after the tree and misses after routing where the flow has not yet
repaired on routed wires, and run R4 shows the column floorplan routing at this outline down to a few
thousand violations. The outline at the freeze:

| Figure | Value |
|---|---|
| Standard cells at synthesis | 88,323 cells, 915,792 um2 |
| Macros | nine SRAMs, 2,467,020 um2 |
| Core | 2,261.82 x 1,991.04 um, from (14.26, 16.32) to (2,276.08, 2,007.36) um, 4,503,374 um2 |
| Die | 2,290.34 x 2,023.68 um, 4,634,915 um2, aspect 1.13:1 |
| Starting utilization | 45.0% (915,792 um2 of cells over 2,036,354 um2 free) |

## Targets and results

Run names refer to `runs/runs.rst`, where each run has its commit and a record.

| Target | Specification | Revision A: measured | Run | Revision B: measured | Run |
|---|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | with extracted parasitics after the post-route ECO: -3.214 ns on 150 of 25,677 endpoints in func (TNS -159.7 ns), worst `u_regenerator/operand_i[9]` to `acc_i[37]`; before the ECO -0.868 ns on 151 endpoints (R6) | R7 | -3.214 ns on 162 endpoints: revision A's 150 and 12 from `sym_ready` into `u_sym_out` (worst -1.551 ns; +0.088 ns on estimates before the route) | R7 |
| Hold at ss, tt and ff | met | -0.041 ns at ff on 14 endpoints, all into `u_rb0`'s din0 (met everywhere before the ECO, R6) | R7 | revision A's -0.041 ns on 14 endpoints | R7 |
| Port budgets | 5.3 ns (revision B: `est_*` 6.7 ns, `sym_*` 7.3 ns) | met by the constraints, timed in every mode | R7 | the constraints carry 6.7 and 7.3 ns (`make check-port_budgets`, 35 and 40 ports); routed, `sym_ready` misses by 1.551 ns, its driver `u_sym_out/_1224_` at 552 fF | R7 |
| Throughput (`bench_cycles_per_chip`) | at most 19.5 | 15.97 | bench run `workload`, R7 | same RTL | - |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, R7 | same RTL | - |
| Standard cells at synthesis | about 38,000 (the size check allows 1.5 times the locked 76,000) | 88,323 at five lanes, 915,817 um2 | R7 | 1 cell resized of revision A's 102,205 (3% allows 3,066; `make check-eco_count`) | R7 |
| Starting utilization | 45% | 45.0% (915,817 um2 over 2,036,354 um2 free); the placer sees 72.8% of its own rows taken | R6 | unchanged | - |
| Outline aspect | at most 1.3:1 | 1.13:1 (2290.34 x 2023.68 um die) | `make check-outline`, R7 | unchanged, 1.13:1; frozen check passes | R7 |
| Global route | no overflow | 767 tracks (806 with the routability loop, 2,085 with padding; G17: 460) | R6, G20, G21 | 42 nets routed incrementally | R7 |
| Coverage of lines and branches | 90% | 98.7% of lines and 97.3% of branches by the main bench alone | `make test`, R7 | same RTL | - |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 14 of 20 with the clock gating bench; 24 of 30 with the main bench alone, as a release counts | M6, M7 | same RTL | - |
| Four-state reset | no control output unknown | passes, 21 outputs, on the synthesized netlist | `make check-reset_four_state`, R7 | passes, 21 outputs, on revision B's final netlist | R7 |
| Scan shift | every chain | passes, 16 chains, on the final netlist | `make check-scan_shift`, R7 | passes, 16 chains, on revision B's final netlist | R7 |
| Idle power | at most 15% of full load | 10.8% (13.894 of 128.753 mW) on the final netlist with extracted parasitics | `make check-idle_power`, R7 | 10.8% (13.894 of 128.764 mW) | R7 |
| Core skew | 0.6 ns | with extracted parasitics: 0.626 ns at ss (4.830 to 5.455 ns, fail), 0.357 at tt (2.778 to 3.134 ns), 0.261 at ff (1.894 to 2.154 ns) (R6: 0.632 at ss) | `make check-core_skew`, R7 | revision A's tree, unchanged: 0.626 ns at ss (fail), 0.357 at tt, 0.261 at ff | R7 |
| Detailed route | no violations | 4,228 after the ECO's six rounds (R6: 6,294), half in the spine beside `u_cb1` | R7 | 4,451 after one router round | R7 |
| Antennas | none | 1,173 nets; three repairs failed on this route (R6 at global route, E1, R7a with 4,550 diodes) | R7 | revision A's 1,173 nets; no soft-symbol net breaks a rule | R7 |
| DRC, LVS | clean | 971 errors in 10 rules; 170 LVS shorts and 16 wires at SRAM edges | R7 | 981 errors in 10 rules; 185 LVS shorts and 17 wires at SRAM edges | R7 |
| Sign-off checks | SIGNOFF PASS | SIGNOFF OPEN: 22 pass (lock, design, size, bench, structure, coverage, equiv, crossings, grid, parasitics, corners, placement, macros, power, gatesim, exceptions, constrained, sdc, ir, mutants, rtl, goals); open: routing, antenna, drc, lvs, slack, clocks (274 ps at two pins), electrical (308 slew and 20 capacitance pins at ss) | R7 | SIGNOFF FAIL on `signoff/blencathra_eq_eco.toml`: 23 pass (frozen among them); failed routing, antenna, drc, lvs, slack, clocks and electrical; no pending rows under revision B's name when it ran; its rows in `runs/signoff.csv` come from a second run with `--record` | R7 |

The block is flat, so there is no timing across levels to add up. The mutant bar over all modules
is met only with the clock gating bench of `tests/gating/`, which signoff counts as an extra bench;
at a release only the main bench counts, and it catches 24 of 30 (the other survivors change only
power or timing, or are equivalent at five lanes; `runs/M1_mutants.rst`).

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages to GDS, each rerun only when its inputs' content changes; `eco` buffers long clock wires and the nets that repair cannot reach, and repairs the routed block on its extracted wires (`runs/E1_post_route_eco.rst`, `runs/R7_post_route_eco.rst`) |
| `make signoff` | every stage from the sources to GDS and revision B from it, then the whole `signoff run` of each revision, `make checks` and `make checks-revb` |
| `make handoff REVISION=a` | GDS, LEF, Liberty at three corners, netlists, parasitics and the SDC of each mode in `build/handoff/a` (`REVISION=b` for the ECO), each view checked; `doc/integration.rst` tells you how to use them |
| `make check-eco-bad` | the bad case of the ECO's clock tree check, a clock buffer resized after repair |
| `make handoff-pins`, `make check-handoff-bad` | the pins of a revision by edge and layer, and the bad cases of the hand-off view check |
| `make -k checks`, `make -k checks-bad` | the project's own checks (scan shift, four-state reset, core skew, idle power, outline) and their bad cases; without `-k` make stops at the first failing check |
| `make power-sources` | the supply feed points of `signoff/power_sources.toml` from the floorplan |
| `make ci-flow` | flow checks in every mode, the floorplan and scan check, and its three bad cases |
| `make early` | `signoff run --early` on the placed database |
| `make timing-place`, `make timing-grt` | slow and fast corner timing reports |
| `make image-final` | the picture of the finished layout in `runs/layout.png`, from ORFS's final report (needs ImageMagick's `convert`) |
| `make density` | standard-cell density of the placed database in 50 um bins |
| `make grt-probe` | global route of the placed block with the base and the ECO pins, and its congestion by region |
| `make cases` | the bench cases from the reference model |
| `make revb` | revision B by ECO on revision A's final database, to GDS (`eco/README.rst`) |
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
