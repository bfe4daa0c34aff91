# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Layout of run R4 after routing, with the detailed router's markers](runs/layout.png)

The block is **not signed off**. The RTL is complete at full size and follows the specification's
rules for slot cutoffs, lost chips and slot markers, the code-count noise scaling and the regenerator's
per-chip channel (review findings R12 to R20). It passes its testbench, coverage and mutant checks.
The channels between stacked macros and the rows below each macro column are closed to placement but
for the read-data flops, every macro edge lies on the routing grid, the soft-symbol FIFO sits in the
rows above `u_ws1` beside its pins, and the estimate input flops sit 22 to 47 um from their pins in the
rows above `u_cb0` (run P9). The middle west channel, which takes the port-0 pins of `u_cb2` and
`u_cb1`, is 94.06 um wide and the two beside it 52.66 um, and repair cells are kept off the macro
columns; this halved the global-route overflow to 3,399 tracks (run G16). Standard cells are held to
their Liberty's 1.5 ns slew and the SRAM inputs to 0.5 ns. A design-wide 0.5 ns had repair add
10,729 buffers after placement and fill the spine to 70 to 90%; without it the global-route overflow
falls to 460 tracks (run G17). The root clock gates stand
at the die centre and the core clock is balanced with delay cells after the tree. Each scan output is
held low by `test_mode` in mission mode (run P10).

Three passes have gone to GDS with whole sign-off runs: R1 (run R1b), R2 and R4. R4 routed the
global route of run G17 in six rounds of the detailed router, which ended at 3,299 violations and were
still halving each round (R2: 49,326 after four rounds). Its verdict and figures are in
`runs/R4_third_pass.rst`. Routing, antennas, DRC, LVS, setup and hold, the electrical rules and the
clock slew are open there, and every open item stands in `signoff/pending`. R4's flow predates the
repair on the global routes of run G19, which takes setup at global route from -0.88 to -0.35 ns.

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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | current flow: placed with ideal clocks +0.01 ns, after the tree and repair -0.017 ns, at global route with repair -0.35 ns (TNS -0.88 ns); routed third pass, whose flow had no repair on the global routes, with extracted parasitics: -2.355 ns on 752 endpoints | runs G17, G19, R4 |
| Hold at ss, tt and ff | met | routed third pass: met at ss and tt, -0.063 ns at ff on 9 endpoints | run R4 |
| Throughput (`bench_cycles_per_chip`) | at most 19.5 | 15.97 | bench run `workload`, runs B2, R4 |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, runs B2, R4 |
| Standard cells at synthesis | about 38,000 (the size check allows 1.5 times the locked 76,000) | 88,323 at five lanes, 915,792 um2 | runs S4, R4 |
| Starting utilization | 45% | 45.0% (915,792 um2 over 2,036,354 um2) | run C4 |
| Outline aspect | at most 1.3:1 | 1.13:1 (2290.34 x 2023.68 um die) | `make check-outline`, run R4 |
| Global route | no overflow | 460 tracks with standard cells held to their Liberty's slew limit (3,399 in G16, 6,999 in G15) | run G17 |
| Coverage of lines and branches | 90% | 98.6% of lines, 97.2% of branches | `make test`, runs M6, R4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 14 of 20, with the clock gating bench | `make test`, run M6 |
| Four-state reset | no control output unknown | passes, 21 outputs, on the synthesized netlist and on the final netlist of R4 | `make check-reset_four_state`, run R4 |
| Scan shift | every chain | passes, 16 chains, on the final netlist of R4 | `make check-scan_shift`, run R4 |
| Idle power | at most 15% of full load | 11.3% on the final files of R4 with extracted parasitics (14.16 of 125.35 mW) | `make check-idle_power`, run R4 |
| Core skew | 0.6 ns | with extracted parasitics on R4: 1.142 ns at ss and 0.750 at tt (fail), 0.581 at ff; the latest flops lie in the crowded spine below `u_taps` and above it | `make check-core_skew`, run R4 |
| Detailed route | no violations | 3,299 after six rounds on R4, still halving each round (R2: 49,326 after four) | run R4 |
| Antennas | none | 1,198 nets on R4; the flow repairs no antennas yet | run R4 |
| Clocks, grid, IR drop, power, parasitics | see the specification | pass on R4 but for clock slew: port register skew 0.308 ns at ss (limit 0.5), drop 0.50% on VDD and 0.47% on VSS (limit 3%), 181.9 mW; clock slew 321 ps at tt (limit 150) at four pins below `u_taps` | run R4 |
| DRC, LVS, electrical rules | see the specification | open on R4: 995 DRC errors, 195 LVS shorts, 7,579 pins over the slew limit and 803 over their capacitance limit at ss | run R4 |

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
