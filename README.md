# op_cache: decoded-op cache and fetch buffer

op_cache sits between the instruction cache and rename of one core of a
radiation-tolerant RV64GC processor. It takes 32-byte fetch windows, looks each
one up in a 64-set, 4-way cache of decoded 64-bit ops, and sends up to four ops a
cycle to rename. Misses are decoded four instructions a cycle and fill the
cache. Parity errors on fetch data, cached ops and queue entries mark the op as
possibly incorrect, following "Techniques to Reduce the Soft Error Rate of a
High-Performance Microprocessor" (section 4.2), and the block refetches from the
marked op when it becomes the oldest. An AHB-Lite port holds the enables, error
counters, parity injection and a March C- BIST over all 12 SRAM macros. The
block is implemented flat in ASAP7 at 850 MHz.

![Placed layout, run 05](runs/images/place.png)

The design is **not signed off**. It is placed with timing met before the
clock tree. The clock tree, routing, GDS, power and IR are open, and no whole
`signoff` run has been made yet.

## Targets and results

Each result names the run that measured it. Flow runs are recorded in `runs/`;
bench figures come from `signoff run signoff/op_cache.toml --only bench`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.1765 ns, 5 % OCV, 25 ps uncertainty | +14.8 ps placed with ideal clocks; -83.6 ps after the clock tree | runs 05, 08 |
| Hold at FF | 8 ps uncertainty | +19.4 ps placed with ideal clocks; +3.8 ps after the clock tree | runs 05, 08 |
| Routing | no overflow, signals on M1 to M7 | global route with no overflow (28.2 % usage); detailed route unfinished | run 08 |
| Hit throughput | 4 ops a cycle | 4.000 ops a cycle | bench `hits` |
| Hit latency | at most 6 cycles | 6 cycles | bench `hits` |
| Size | 45,000 to 55,000 cells | 45,879 synthesized; 51,491 placed, taps included | run 05 |
| Utilization | 54 % | 54.98 % placed | run 05 |
| Outline | 2:1, long edge south | core 276.48 x 138.24 um, die 285.12 x 142.56 um | run 05 |
| SLVT share | at most 25 % | 0 % (RVT 95.6 %, LVT 4.4 %) | run 05 |
| Scan | full scan | 9,369 scan flops on 16 chains (15 of 621 on `clk`, 54 on `hclk`); the two reset synchronizer flops left out; shift simulation passes on every chain | run 05, `make scan-shift-sim` |
| Clock-gated flops | at least 95 % | 99.57 % behind a clock gate; 6 unit gates and 114 bank gates | run 05, `make check-floorplan` |
| Data-macro enables | hitting way's two only, none idle | RTL assertions held in every bench run; enable counts per workload not measured | bench |
| Idle and hit-stream power | at most 15 % and 50 % of full load | not measured | none |
| Static IR drop | 2.4 % at full-load power | not measured | none |
| Memory BIST on the netlist | passes | passes on the placed netlist; fail bits seen with a stuck model bit | `make bist-netlist-sim` |
| No unknown control output after reset | none | none in 600 cycles (Icarus, four-state, RTL) | `make reset-xcheck` |
| Bench on the netlists | passes from random and all-ones starts | passes on the synthesized and the placed netlist (22 items); equivalence of the two proved; crossings and structure pass | `signoff --only gatesim,size,equiv,crossings,structure` with the placed database standing in for the final one |
| Bench coverage | 90 % of lines and branches | 100 % lines, 99.8 % branches | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 17 of 20 (default draw) | signoff `mutants` |
| Sign-off | SIGNOFF PASS | not reached | none |

`QUEUE_DEPTH` is 24. The synthesized block has 45,879 cells at that depth and
51,491 after placement with taps. A synthesis of the queue unit alone (Yosys, RVT SS, outside the flow) gives
5,507, 6,490 and 7,305 cells at depths 16, 24 and 32, so 24 stays nearest the planned
50,000 once placement and the clock tree are counted.

The block has one port more than the plan: `redirect_translated`, which keeps
lines filled under one translation mode from hitting under the other (see
`doc/design_review.rst`, DR-13).

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off, and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants by `signoff`, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the stitched database, the floorplan check and the reset X check |
| `make place` | synthesis, floorplan, macros, pins, scan swap, power grid, global placement, scan stitching and detailed placement |
| `make report` | placed timing, congestion and the layout picture under `build/flow/reports` |
| `make checks` | reset X check, scan shift simulation and BIST simulation on the netlist |
| `make cts route final views` | clock tree, routing, GDS and hand-off views |
| `make signoff` | everything from a clean checkout to GDS, then every `signoff` group |

`build/` holds every generated file and is never committed. A clean clone ran
`make ci` to the end in about 25 minutes on 15 cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking bench and reference model |
| `tests/` | test tops and cell models of the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and the layout picture |

## Known weaknesses

- Timing after the clock tree is open (run 08): -83.6 ps of setup, limited
  by bank-gate enables, and -463 ps setup and -268 ps hold on global-route
  estimates, not yet explained. Run 06's larger loss came from registers
  that run 03's placement had left untimed.
- The queue and register-port unit clock gates are tied open, because those
  units sample pins and synchronizers every cycle. OpenSTA passes no edge
  through a gate whose enable is held at 1, so the flow times those two gates
  with their enable taken as unknown; `signoff` times them as they are.
- Tag parity errors and BIST failures cannot be produced by the bench, which
  may not replace the macro models, so `TAG_ERRORS` and the BIST fail path are
  tested only by the BIST netlist simulation's stuck-bit models.
- Counter saturation at 65,535 events is excluded from coverage, with its
  reason in `signoff/op_cache.toml`.
