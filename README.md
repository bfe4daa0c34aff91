# Blencathra-EQ

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one with a 40-tap fractionally
spaced filter, despreads its 15 HS-DSCH codes at SF16, regenerates stream one and subtracts it from
the received samples, then equalizes and despreads the residual for stream two. A tap solver turns the
channel estimates into both streams' taps once per slot. It is one flat sky130hd block
(`sky130_fd_sc_hd`) with nine SRAM macros at 75 MHz.

![Placed layout](runs/layout.png)

The block is **not signed off**. The RTL is complete at full size and passes its testbench, coverage
and mutant checks. The flow has reached detailed placement with setup repair, where the slow corner
is met to within 0.01 ns with ideal clocks. Clock tree, routing, GDS and the whole sign-off run are
still to come, and every open item stands in `signoff/pending`. Global route of the placed block
overflows by about 66,000 tracks, nearly all where nets cross the SRAM columns (runs G1 and G2), so
the floorplan needs wider channels or the plan's three-row arrangement before routing.

## Targets and results

Run names refer to `runs/runs.rst`, where each run has its commit and a record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C | 13.333 ns | placed, ideal clocks: worst slack -0.01 ns, total -0.02 ns | run P4 |
| Throughput (`bench_cycles_per_chip`) | at most 19.5 | 15.97 | bench run `workload`, run B1 |
| Stream-two latency (`bench_stream2_latency_chips`) | at most 48 | 45.19 | bench run `workload`, run B1 |
| Standard cells at synthesis | about 38,000 (ceiling 76,000) | 86,327 at five lanes, 897,954 um2 | run S2 |
| Starting utilization | 45% | 45.0% (61% after scan and placement repair) | runs P3, P4 |
| Outline aspect | at most 1.3:1 | 1.27:1 (2417.76 x 1901.28 um die) | floorplan of run P3 |
| Coverage of lines and branches | 90% | passes | `make test`, run M1 |
| Mutants caught | 26 of 30, 14 of 20 in control | passes, 10 survivors listed in `runs/M1_mutants.rst` | `make test`, run M3 |
| Hold, every mode and corner with parasitics, skew, port budgets, idle power, IR drop, DRC, LVS, ECO | see the specification | not yet run | |

The block is flat, so there is no timing across levels to add up.

## What you need

- `signoff`, the installed sign-off command of this machine. The project's sign-off is
  `signoff run signoff/blencathra_eq.toml`, and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys (with `read_slang`) and KLayout.
- The sky130A PDK in `$PDK_ROOT`, with `sky130_fd_sc_hd` and `sky130_sram_macros`.
- Verilator 5 for the testbench, Python 3 with NumPy for the reference model.

## Running

| Command | What it does |
|---|---|
| `make ci` | the test command: `make test`, the flow through placement with its checks, and `make early` |
| `make test` | `signoff run` of lock, design, bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `grt` | the flow stages, each rerun only when its inputs' content changes |
| `make ci-flow` | flow checks in every mode, the floorplan and scan check, and its two bad cases |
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
| `constraints/` | SDC by mode |
| `flow/` | ORFS settings and the floorplan, pin, grid, scan, placement and routing scripts |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | plan, interface, design review |
| `runs/` | the table of runs, their records and the layout picture |
