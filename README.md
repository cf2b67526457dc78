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

![Placed layout](runs/images/place.png)

The design is **not signed off**. The open items stand in `signoff/pending`.

## Targets and results

Each result names the run that measured it (runs are recorded in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.1765 ns, 5 % OCV, 25 ps uncertainty | WNS +14.8 ps placed, ideal clocks; open after the clock tree | run 05 |
| Hold at FF | 8 ps uncertainty | WNS +19.4 ps placed, ideal clocks | run 05 |
| Hit throughput | 4 ops a cycle | 4.000 ops a cycle | bench `+test=hits` |
| Hit latency | at most 6 cycles | 6 cycles | bench `+test=hits` |
| Size | 45,000 to 55,000 cells | 45,879 synthesized; 51,491 placed, taps included | run 05 |
| Utilization | 54 % | 54.98 % placed | run 05 |
| Outline | 2:1, long edge south | core 276.48 x 138.24 um, die 285.12 x 142.56 um | run 05 |
| SLVT share | at most 25 % | 0 % (RVT 95.6 %, LVT 4.4 %) | run 05 |
| Scan | full scan | 9,369 scan flops on 16 chains; the two reset synchronizer flops excluded | run 05 |
| Clock-gated flops | at least 95 % | every flop but the reset synchronizer's behind a unit gate; 120 gates | synthesis, run 05 |
| Data-macro enables | hitting way's two only, none idle | RTL assertion held in every bench run | bench, all runs |
| Idle and hit-stream power | at most 15 % and 50 % of full load | not measured yet | none |
| Static IR drop | 2.4 % at full-load power | not measured yet | none |
| Bench coverage | 90 % lines and branches | 100 % lines, 99.8 % branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (default draw) | signoff mutants |
| Sign-off | SIGNOFF PASS | not reached | none |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants by `signoff`, the flow through global placement with its constraint, macro and supply checks, `signoff --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, macros, pins, scan swap, power grid, placement and scan stitching |
| `make report` | placed timing, congestion and the layout picture under `build/flow/reports` |
| `make cts route final views` | clock tree, routing, GDS and hand-off views |
| `make signoff` | everything from a clean checkout to GDS, then every `signoff` group |

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking bench and reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
