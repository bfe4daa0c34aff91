# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Layout after the global route of run G15](runs/layout.png)

The block is **not signed off**. The RTL is complete at full size and follows the specification's
rules for slot cutoffs, lost chips and slot markers, the code-count noise scaling and the regenerator's
per-chip channel (review findings R12 to R20). It passes its testbench, coverage and mutant checks.
The channels between stacked macros and the rows below each macro column are closed to placement but
for the read-data flops, every macro edge lies on the routing grid, the soft-symbol FIFO sits in the
rows above `u_ws1` beside its pins, and the estimate input flops sit 22 to 47 um from their pins in the
rows above `u_cb0` (run P9). Placement meets setup at the slow corner with ideal clocks. The root clock
gates stand at the die centre and the core clock is balanced with delay cells after the tree, which
brings core skew to 0.380 ns at the slow corner (run K7). The global route after the tree still
overflows by 6,999 tracks (run G15). In the probe of the same placement, 91% of the overflow lay in
and beside the channel between `u_cb2` and `u_cb1` (run P9).

A first pass went to GDS on the earlier placement and tree (run R1). Its detailed route ended with
70,891 violations, and most of its markers lie in the rows that the flow now closes. Its whole sign-off run was
still running when this record was made. What it had judged by then is in `runs/R1_first_pass.rst`.
Every open item stands in `signoff/pending`. RTL freeze is not declared, because no whole sign-off run
has yet completed.

## Targets and results

Run names refer to `runs/runs.rst`, where each run has its commit and a record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | placed, ideal clocks: worst slack +0.02 ns; -0.54 ns (TNS -17.65 ns) at global route with propagated clocks | runs P9, G15 |
| Throughput (`bench_cycles_per_chip`) | at most 19.5 | 15.97 | bench run `workload`, run B2 |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, run B2 |
| Standard cells at synthesis | about 38,000 (ceiling 76,000) | 88,323 at five lanes, 915,792 um2 | run S4 |
| Starting utilization | 45% | 45.0% (915,792 um2 over 2,036,354 um2) | run C4 |
| Outline aspect | at most 1.3:1 | 1.13:1 (2290.34 x 2023.68 um die) | `make check-outline`, runs R1, P9 |
| Global route | no overflow | 6,999 tracks after the tree, with the rows below the macro columns closed (21,933 before, G14) | run G15 |
| Coverage of lines and branches | 90% | 98.6% of lines, 97.2% of branches | `make test`, run M6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 14 of 20, with the clock gating bench | `make test`, run M6 |
| Four-state reset | no control output unknown | passes, 21 outputs, on the synthesized netlist; on the final netlist of the first pass the five control outputs pass and 15 of the 16 `scan_out` pins stay unknown | `make check-reset_four_state`, runs K1, R1 |
| Scan shift | every chain | passes, 16 chains, on the final netlist of the first pass and on the placed netlist of the current flow | `make check-scan_shift`, runs R1, P9 |
| Idle power | at most 15% of full load | 10.8% with the balanced tree (estimate: placement parasitics) | `make check-idle_power`, run K4 |
| Core skew | 0.6 ns | 0.380 ns at ss, 0.251 at tt, 0.205 at ff with placement parasitics; 2.004 ns at ss on the routed first pass, whose tree predates the bounded balance | `make check-core_skew`, runs K7, R1 |
| Setup and hold after the clock tree | met at ss and ff | setup +0.011 ns, hold +0.100 ns with 812 hold buffers, estimated parasitics | run K7 |
| Detailed route | no violations | 70,891 after six rounds on the first pass | run R1 |
| Antennas | none | 1,148 nets on the first pass | run R1 |
| Hold and setup in every mode and corner with parasitics, DRC, LVS, ECO | see the specification | not yet judged: the whole run of the first pass had not reached these checks; its clock checks fail on the old tree (port register skew 1.27 ns at ss) and its drop check on a buffer cut off from the grid | run R1 |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages to GDS, each rerun only when its inputs' content changes |
| `make signoff` | every stage from the sources to GDS, then the whole `signoff run` and `make checks` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, parasitics and SDC in `build/handoff` |
| `make -k checks`, `make -k checks-bad` | the project's own checks (scan shift, four-state reset, core skew, idle power, outline) and their bad cases; without `-k` make stops at the first failing check |
| `make power-sources` | the supply feed points of `signoff/power_sources.toml` from the floorplan |
| `make ci-flow` | flow checks in every mode, the floorplan and scan check, and its three bad cases |
| `make early` | `signoff run --early` on the placed database |
| `make timing-place`, `make timing-grt` | slow and fast corner timing reports |
| `make grt-probe` | global route of the placed block with the base and the ECO pins, and its congestion by region |
| `make cases` | the bench cases from the reference model |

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
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | plan, interface, design review |
| `runs/` | the table of runs, their records and the layout picture |
