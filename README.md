# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Layout of run R6 after routing and fill, with the detailed router's markers](runs/layout.png)

## Status

Release 1.0 is described in `doc/release-1.0.rst`. Neither revision is signed off. Revision A, the
block as specified, has gone to GDS four times. Its latest pass is run R6, whose layout comes from the
flow of commit 31c2639 and whose sign-off ran at commit 2d47825. Its whole sign-off run had not ended when
this release was written. Of its 34 checks, drc, frozen, rebuilt, levels, goals, faults and record had
not reported after 58 minutes. Of the 27 that had, 21 pass and the six open ones are all in
`signoff/pending`. `runs/signoff.csv` is therefore still R4's. Revision B
(soft-symbol bus on the north edge, longer port budgets) is built by an ECO script on revision A's
final database; its first session ran on R6's final database (run E2), where the 40 soft-symbol pins moved to the north edge and sign-off's frozen check passed, but its detailed route, GDS, views and sign-off run have not been made. Every open item stands in `signoff/pending` with its figure and cause.

What is closed: the RTL at full size with its testbench, coverage, throughput and latency; the
floorplan, outline, utilization, pin sides and scan chains; the grid, IR drop and power; four-state
reset on the synthesized netlist and scan shift on the final netlist; hold in every mode at every
corner; the hand-off views of revision A (`make handoff`, run H1 on R4's layout).
What is open: the global route overflows by 767 tracks in the spine, where the placer already sees
72.8% of its rows taken before repair, so the detailed route ends with router violations, and DRC,
LVS and antennas follow from that; setup at ss (-0.868 ns on 151 endpoints), the electrical rules (328 pins over the slew limit and 16 over their capacitance limit at ss), clock slew at tt at four pins (322 ps), core skew at ss (0.632 ns), and revision B's route, views and sign-off.

The RTL has been frozen since commit b34ad65. The channels between stacked macros and the rows below
each macro column are closed to placement but for the read-data flops (runs P5, P9, G16). The clock
tree is built without the SRAM clock pins, which are hung on leaf buffers afterwards, from root gates
at the die centre, and the core clock is balanced with delay cells (run R6). Every port has a buffer
beside its pin. Repair holds slew and capacitance to 80% of their limits, and the global routes are
repaired for slew, setup and hold before the detailed route.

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
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | with extracted parasitics: -0.868 ns on 151 of 25,677 endpoints in func (TNS -42.43 ns), worst in `u_despreader`; -0.008 ns on one endpoint at global route after repair (R4: -2.355 ns routed) | R6 | the port paths meet their budgets after the ECO's first session (sym_ready +0.065 ns); not routed | E2 |
| Hold at ss, tt and ff | met | met in every mode at every corner with extracted parasitics (R4: -0.063 ns at ff) | R6 | port paths at least 0.135 ns; not routed | E2 |
| Port budgets | 5.3 ns (revision B: `est_*` 6.7 ns, `sym_*` 7.3 ns) | met by the constraints, timed in every mode | R6 | the functional mode's constraints carry 6.7 and 7.3 ns (`make check-port_budgets`); sign-off's locked 5.3 ns entries bind there | E2 |
| Throughput (`bench_cycles_per_chip`) | at most 19.5 | 15.97 | bench run `workload`, R6 | same RTL | - |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, R6 | same RTL | - |
| Standard cells at synthesis | about 38,000 (the size check allows 1.5 times the locked 76,000) | 88,323 at five lanes, 915,817 um2 | R6 | 1 cell resized of 102,036 (3% allows 3,061) | E2 |
| Starting utilization | 45% | 45.0% (915,817 um2 over 2,036,354 um2 free); the placer sees 72.8% of its own rows taken | R6 | unchanged | - |
| Outline aspect | at most 1.3:1 | 1.13:1 (2290.34 x 2023.68 um die) | `make check-outline`, R6 | unchanged, frozen check passes | E2 |
| Global route | no overflow | 767 tracks (806 with the routability loop, 2,085 with padding; G17: 460) | R6, G20, G21 | 42 nets routed incrementally | E2 |
| Coverage of lines and branches | 90% | 98.7% of lines and 97.3% of branches by the main bench alone | `make test`, R6 | same RTL | - |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 14 of 20 with the clock gating bench; 24 of 30 with the main bench alone, as a release counts | M6, M7 | same RTL | - |
| Four-state reset | no control output unknown | passes, 21 outputs, on the synthesized netlist | `make check-reset_four_state`, R6 | passes on the trial netlist | E2 |
| Scan shift | every chain | passes, 16 chains, on the final netlist | `make check-scan_shift`, R6 | passes, 16 chains, on the trial netlist | E2 |
| Idle power | at most 15% of full load | not finished on R6 in this session (the bench of the 290,274-cell final netlist was still simulating); 11.3% on R4 (14.16 of 125.35 mW) | `make check-idle_power`, R6 | not run | - |
| Core skew | 0.6 ns | with extracted parasitics: 0.632 ns at ss (5.649 to 6.282 ns, fail), 0.385 at tt (3.159 to 3.544 ns), 0.284 at ff (2.129 to 2.413 ns) (R4: 1.142 at ss) | `make check-core_skew`, R6 | tree unchanged | - |
| Detailed route | no violations | 6,294 after six rounds (R4: 3,299), half in the spine beside `u_cb1` | R6 | not routed | E2 |
| Antennas | none | 1,173 nets (R4: 1,198); repair at global route did not end on this route, and the ECO that repairs them did not run to its end (E1) | R6 | not routed | - |
| Sign-off checks | SIGNOFF PASS | pass: lock, design, size, structure, bench, coverage, equiv, gatesim, crossings, mutants, placement, grid, macros, parasitics, corners, power, ir, sdc, constrained, exceptions; open: antenna, electrical, slack, clocks, routing, lvs (276 shorts); drc, frozen, rebuilt, levels, goals, faults and record had not reported | R6 | `frozen` passes (clock tree, logic, outline, ports); whole run not made | E2 |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages to GDS, each rerun only when its inputs' content changes; `eco` repairs the routed block on its extracted wires (`runs/E1_post_route_eco.rst`) |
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
