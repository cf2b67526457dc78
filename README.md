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

The block is **not signed off**. `signoff` gives **SIGNOFF PASS** on main,
but one of the project's own checks fails: the hit stream costs 65.7 % of
full load against 50 % (`scripts/power_ratios`, DR-24, DR-31). Three
different attempts have missed that limit (the last is run 30,
`runs/30_single_registration.rst`), and it stands in `signoff/pending` with
its figure and cause. Run 38 takes run 37's routed database, whose tree
stage sizes the clock buffers and turns the balance chains into delay lines,
through the hold-buffer stage that judges hold at both corners, GDS, views
and every `signoff` group (`runs/38_hold_both_corners.rst`). The data macros
are grouped by half round the two channels with a clock spine between the
pairs (specification section 8). Detailed routing ends by itself with no
violation, and setup meets by 18.02 ps at SS and hold by 6.08 ps at FF after
the two ECO stages. Release 1.3 is handed off from run 38's database.
Releases 1.2 (run 36), 1.1 (run 29) and 1.0 (run 22) came before it.

![Run 38, routed](runs/images/run38_final.png)

## Targets and results

Each result names the run that measured it. Run 38 is described in
`runs/38_hold_both_corners.rst`, run 37 in `runs/37_tree_trial.rst`, run 36
in `runs/36_register_port_reset.rst`, runs 28 and 29 in
`runs/28_hold_closure.rst`, runs 26 and 27 in
`runs/26_port_branches.rst`, runs 24 and 25 in
`runs/24_routing_to_the_end.rst`, run 22 (release 1.0) in
`runs/22_release.rst`, and the other runs in `runs/index.rst`. Power ratios
come from `scripts/power_ratios` on the routed netlist with its extracted
parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.1765 ns, 5 % OCV, 25 ps uncertainty | -46.61 ps after the tree; -47.45 ps on global-route estimates; routed and extracted -7.4 ps before the ECO stage and +17.8 ps after it (`signoff` +18.02 ps, `fetch_buffer.head[1]` to a clock gate's enable); met | run 38, 36f378c (`signoff` slack) |
| Hold, every corner, both modes | 8 ps uncertainty | +6.08 ps at FF (`fetch_data[0]` to `fetch_buffer.data[2][0]`), +13.68 ps at TT, +8.37 ps at SS (data macro way 3, half 1 to `op_store.aligner.ops[4][60]`); met in both modes, above the 5 ps margin aimed at FF | run 38, 36f378c (`signoff` slack) |
| Removal and recovery | met in both modes | met | run 38, 36f378c (`signoff` slack) |
| Routing | no overflow, no router violation, signals on M1 to M7 | global route: no overflow (27.25 % usage); detailed route ends by itself after 5 passes with no violation (54.5 min on 8 threads, run 37), and the four hold buffers of the ECO stage route clean in one attempt | run 38, 36f378c (`signoff` routing) |
| DRC | no class beyond a stock block's | no judged rule fails in the windows drawn | run 38, 36f378c (`signoff` drc) |
| LVS | no short or open | none; every database wire is in the GDS | run 38, 36f378c (`signoff` lvs) |
| Clock slew | at most 60 ps at TT | 38.2 ps at the register and macro clock pins; 229.3 ps at the input of `clkbuf_macro_0` on the macro tree, fed from a delay line (`scripts/clock_tree_report.tcl`; run 40: 130.9 ps with no macro fed from a delay line, not released) | run 38, 36f378c (`signoff` clocks) |
| Port skew | within the port budgets | 36.9, 44.2 and 50.8 ps at SS, TT and FF against 58.8 ps, 0 of 1,569 port registers over (run 36: 51.1, 36.2 and 28.9 ps) | run 38, 36f378c (`signoff` clocks) |
| Signal slew | at most 320 ps at SS | no pin over (worst 318.0 ps) | run 38, 36f378c (`signoff` electrical) |
| Hit throughput | 4 ops a cycle | 4.000 ops a cycle | run 38, 36f378c (`signoff` bench, `hits`) |
| Hit latency | at most 6 cycles | 6 cycles | run 38, 36f378c (`signoff` bench, `hits`) |
| Size | 45,000 to 55,000 cells | 44,493 standard cells synthesized; 54,887 routed with taps, with 1,658 hold buffers from the tree stage, 182 from global route and 4 from the ECO stage (run 36: 1,262 in all) | run 38, 36f378c |
| Outline | die 40,640 to 40,650 um2, 2:1, long edge south | die 285.12 x 142.56 um (40,646.7 um2), core 276.48 x 138.24 um | run 38, 36f378c (`make check-final`, `signoff` goals) |
| Utilization | 54 % at RTL freeze | 53.79 % placed before taps (run 36, the same placement); 56.17 % routed with taps, before fill | run 38, 36f378c |
| SLVT share | at most 25 % | 0 % of 54,887 cells with taps (RVT and LVT only) | run 38, 36f378c (`make check-final`) |
| Scan | full scan, 16 chains | 9,408 of 9,410 registers in 16 chains: 15 of 623 or 624 on `clk`, 55 on `hclk`; the two reset synchronizer flops left out | run 38, 36f378c (`make check-final`) |
| Clock gating | at least 95 %, unit and bank gates | 98.92 % behind a gate; 6 unit gates on `clk` within 15.3 um of its pin, 158 bank gates, 3 bank gates on the free-running clock | run 38, 36f378c (`make check-final`) |
| Equivalence of the routed netlist | every register and output | passes | run 38, 36f378c (`signoff` equiv) |
| Data-macro enables | hitting way's two only, none idle | one way's pair or none in every cycle of the 4,500 full-load, 600 idle and 271 hit-stream cycles | run 38, 36f378c (`scripts/power_ratios`) |
| Idle power | at most 15 % of full load | 12.4 % at TT (1.850 of 14.907 mW), 14.6 % at SS (judged at TT) | run 38, 36f378c (`scripts/power_ratios`) |
| Hit-stream power | at most 50 % of full load | 65.7 % at TT (9.799 of 14.907 mW), 66.5 % at SS; misses (DR-24, DR-31) after three attempts, the last in run 30 (placed 0.680 against 0.617) | run 38, 36f378c (`scripts/power_ratios`) |
| Static IR drop | 2.4 % at full-load power | VDD 2.2569 %, VSS 0.8564 %, with each tag macro at 0.75 mW (specification section 10.3), 18 bumps a rail and M5 and M6 straps at 1.08 um over the tag macros | run 38, 36f378c (`signoff` ir) |
| Memory BIST on the netlist | passes | passes on run 38's final netlist with good models (BIST_FAIL 000), and two cases of stuck bits in one tag macro and one data macro of each half each show exactly those macros (122 and 848) | run 38, 36f378c (`make bist-netlist-sim`) |
| Scan shift on the netlist | every chain shifts | 16 chains pass | run 38, 36f378c (`make scan-shift-sim`) |
| No unknown control output after reset | none | none in 600 cycles (Icarus, four-state, RTL) | run 38, 36f378c (`make reset-xcheck`) |
| Bench | every run passes | 16 of 16 items pass, the `reset_read` run with its first-served-edge check included; the same bench passes on run 38's synthesized and final netlists (24 of 24 items) | run 38, 36f378c (`signoff` bench and gatesim) |
| Bench coverage | 90 % of lines and branches | passes (100 % of lines and branches) | run 38, 36f378c (`signoff` coverage) |
| Mutants | 26 of 30, 14 of 20 in control | passes, 30 of 30 and 19 of 20 in control; one survivor in the default draw (control mutant 92, `tag_lookup.sv`); other draws in the known weaknesses | run 38, 36f378c (`signoff` mutants) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 groups pass, lock included (run 36 at 8865ae9: SIGNOFF PASS, 28 groups) | run 38, 36f378c |

## Power figures

The windows come from the bench's `workload` and `hits` runs on run 38's
routed netlist, with its extracted parasitics and built clock tree, by
`scripts/power_ratios`. Full load is the miss stream (four-wide decode, a
fill every other cycle, lookups going on), idle is rename stalled with the
queue full, and the hit stream has every window hitting with the decoder
idle. Standard-cell power is split into the clock network, the registers and
the combinational logic, in mW, and the ratios are judged at TT.

| Window | Cycles | Clock (TT) | Registers (TT) | Logic (TT) | Cells TT | Ratio TT | Cells SS | Ratio SS | SRAM estimate |
|---|---|---|---|---|---|---|---|---|---|
| Full load | 4,500 | 4.039 | 3.535 | 7.333 | 14.907 | 1.000 | 12.126 | 1.000 | 5.500 |
| Idle | 600 | 1.633 | 0.197 | 0.020 | 1.850 | 0.124 (limit 0.15) | 1.766 | 0.146 | 0.000 |
| Hit stream | 271 | 2.987 | 2.178 | 4.634 | 9.799 | 0.657 (limit 0.50) | 8.061 | 0.665 | 5.647 |

Release 1.2 (run 36) took 15.900, 2.354 and 10.620 mW at TT and 12.975,
2.211 and 8.765 mW at SS, so run 38 is lower in every window, by 0.993 mW in
full load and 0.504 mW in idle at TT. The saving is in the clock network,
whose delay lines and sized buffers replace the balance chains, and it is
partly spent on the 1,844 hold buffers (0.329 mW in full load, against
0.182 mW for run 36's 1,262). The SRAM column is an estimate, 2.5 mW for each 64x256 data
macro and 1.2 mW for each 64x64 tag macro enabled every cycle, scaled by the
enable rates counted in each window (data 1.000 and tag 2.500 macro-cycles a
cycle at full load). By unit, the op store takes 3.316 mW of the hit stream,
the queue 3.101 mW, the fetch buffer 1.137 mW and the decoder 0.008 mW. The
clock network above the bank gates takes 1.731, 1.553 and 1.635 mW in full
load, idle and the hit stream. Where the hit stream's power goes, and a
trial of four more power rules that moved the placed ratio only from 0.617
to 0.613, are in `runs/26_port_branches.rst`. `signoff`'s power group reads
58.69 mW for the full-load window at TT in run 38, because it adds the kit
Liberty's macro power. With that power and each tag macro at 0.75 mW, the
static drop is 2.2569 % on VDD and 0.8564 % on VSS (run 38), with the bump
alignment of `doc/integration.rst` section 2.2.

## Release 1.3

Release 1.3, tagged `v1.3`, is handed off from run 38's routed database. Its
RTL is release 1.2's (88b910e). Its flow differs from release 1.2's in two
stages. The tree stage sizes the clock buffers and builds delay lines in
place of the tree builder's balance chains (`flow/cts.tcl`, as at de1d963),
and the hold-buffer ECO stage judges hold at SS as well as at FF (8bdf79d).
Run 38 took run 37's routed database, which a clean clone built with that
tree stage, from the hold-buffer stage to the views and every `signoff`
group in a clone at 36f378c. Later commits change only the records and the
documents. Against release 1.2 it spends 6.2 % less standard-cell power in
full load at TT and 21.4 % less in idle, meets setup by 18.02 ps and hold by
6.08 ps at FF, and carries 1,844 hold buffers instead of 1,262. The views are
the same set as release 1.2's.

The release is **not signed off**. `signoff` gives SIGNOFF PASS, and the hit
stream costs 65.7 % of full load against 50 % after three attempts
(`signoff/pending`, runs 26 and 30). The clock network above the bank gates
still takes 1.55 to 1.73 mW at TT, above the 1.4 mW aimed at, and idle
12.4 % of full load at TT, above the 12 % aimed at (14.6 % at SS meets the
15 % aimed at). Run 38 took its stages up to the swap stage from run 37. Run
39, one `make signoff THREADS=8` in a clean clone at e2fc43c, rebuilt the same
database: every figure in `runs/signoff.csv`, the cell count and the power
windows came out equal to run 38's.

## Release 1.2

Release 1.2, tagged `v1.2`, is handed off from run 36's routed database. Its
RTL is that of 88b910e, whose register port keeps the counter snapshot, the
access fields and the injection selects through a reset of the other domain
(see the RTL freeze below), and its flow inputs are release 1.1's. Run 36
built the block in a clean clone at 88b910e and ran `make signoff` at
8865ae9, and later commits change only the records, the documents and the
report scripts. Against release 1.1 it meets hold by 5.29 ps at FF instead of
2.05 ps, carries 1,262 hold buffers instead of 2,534, and spends less
standard-cell power in every window at TT and SS. `make views` writes the
hand-off views under `build/flow/views`: GDS beside them in `build/flow`,
LEF, a Liberty model for each of SS, TT and FF, the netlist with and without
physical cells, SPEF, the constraints of each mode and the pin order.

The release is **not signed off**. `signoff` gives SIGNOFF PASS, and the hit
stream costs 66.8 % of full load against 50 % after three attempts
(`signoff/pending`, runs 26 and 30). The clock network above the bank gates
still takes 2.06 to 2.30 mW at TT, above the 1.4 mW aimed at, and idle
14.8 % of full load at TT and 17.0 % at SS, above the 12 % and 15 % aimed at
(run 36). Its hold-buffer stage judges hold at FF only, which let run 37's
tree stage miss hold at SS.

## Release 1.1

Release 1.1 is commit fd4af11, tagged `v1.1`, handed off from run 29's
routed database. Its flow inputs are those of 1caac1f, at
which run 29 ran one `make signoff` in a clean clone. Later commits change
only the final report (0060b48), the records and the documents, and run 32
rebuilt the block at f52a932 from run 29's ECO database with the same
`runs/signoff.csv`. `make views` writes the hand-off views under
`build/flow/views`: GDS beside them in `build/flow`, LEF, a Liberty model for
each of SS, TT and FF, the netlist with and without physical cells, SPEF,
the constraints of each mode and the pin order.

The release is **not signed off**. `signoff` gives SIGNOFF PASS, and these
items stay open:

- The hit stream costs 66.8 % of full load against 50 % after three
  attempts (`signoff/pending`, runs 26 and 30).
- Hold meets at FF by 2.05 ps, below the 5 ps aimed at for a top-level
  extraction (run 31).
- A read served just before a core reset can end OKAY with 0, which release
  1.2 mends.

## Release 1.0

Release 1.0 is commit 38c2306, tagged `v1.0`. Its figures are those of run
22 (`runs/22_release.rst`), made in a clean clone of main:
`make build/flow/12_detail_route.odb THREADS=14 ROUTE_END_ITERATION=1` at
75f3a5f, then `make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`
at 38c2306, which adds the ECO stage and `make compare-views` and changes no
input of the earlier stages. Placement through detailed routing gave run 21's
figures exactly, on another thread count, and a whole `make signoff` at
38c2306 has not been repeated from a clean checkout.

The release is **not signed off**. It went on from the best routed
database of its day, with these items open:

- Detailed routing was stopped after two passes (`ROUTE_END_ITERATION=1`)
  for the working day's time, so routing, DRC and LVS fail and the signal
  slew misses lie on wires of the unfinished routing. Run 23 took the same
  global route on without a pass limit. Its passes left 29,593, 6,214,
  5,039, 358, 47, 16, 15 and 15 violations, and it was stopped after 2 hours
  23 minutes, levelled at 15 in the east channel mouth and on VSS rails
  (`runs/22_release.rst`).
- Setup misses by 4.3 ps on the enables of the queue's bank gates, which
  sit at a leaf of the queue's tree and take their enable about 210 ps early.
- Hold misses by 0.15 ps on one scan input, fed straight from the previous
  flop of its chain with no cell between, whose clock arrives 50 ps earlier.
- Clock slew reaches 105 ps at TT, because some leaf buffers of the tree sit
  40 to 65 um from their registers (`runs/22_release.rst`).
- VDD drop is 2.95 % against 2.4 %.
- The hit stream costs 66.2 % of full load against 50 %.

## After release 1.0

Main has moved on from the release with these changes, each measured in
`runs/24_routing_to_the_end.rst` or `runs/26_port_branches.rst`:

- Detailed routing: the double-spacing rule comes off the bank gates' clock
  trees (324 nets). From run 22's global route, the router then ended by
  itself with no violation after 8 passes in 57 minutes (run 24), and routing,
  DRC and LVS pass.
- ECO stage: where no data cell is left to swap, the clock buffer of the
  capturing register (setup) or the launching one (hold) takes RVT, judged on
  the whole block; scan flops that drive a pin over the slew limit may take
  LVT. Run 24: setup -5.0 to +2.6 ps, hold -0.2 to +1.9 ps, both of which
  pass in `signoff`.
- M5 and M6 straps at a 1.08 um pitch over the tag macros: VDD drop 2.948 %
  (run 24) to 2.1993 % (run 25).
- Leaf buffers beside registers further than 25 um from their clock driver:
  clock slew 105.3 ps (run 24) to 41.8 ps (run 25). Fed from the tree
  buffer's own output, they put the queue's credit and redirect registers 87
  ps after the port registers' mean in run 25, which broke port skew and
  hold from input ports.
- Port-register branches (`runs/26_port_branches.rst`): a leaf buffer of
  port registers more than 50 um from its feed is fed through repeaters from
  the upstream tree net whose measured arrival comes closest to the
  registers' median less 15 ps. Port skew 86.7 ps (run 25) to 44.8 ps at SS
  (run 26), and hold from input ports -14.5 to -9.5 ps at FF. Run 27 also
  branches the west group, whose fence register set run 26's hold miss.
- Hold-buffer ECO stage (`flow/eco_hold.tcl`): hold misses that no swap can
  mend get buffers at their endpoints, placed and routed incrementally. On a
  copy of run 25's database it took hold from -13.4 to +5.3 ps with 17
  buffers, and `signoff`'s slack group passed on it. In run 27 its routing
  stopped on DRT-1231 at a scan flop's enable pin that no buffer touched,
  and after that scan-enable net was rerouted the router settled on 9 to 11
  markers in three tries.
- ECO stages on the extraction (`runs/28_hold_closure.rst`): both stages
  read the routed block's extraction before the constraints, so the port
  budgets' reference register is the one that `signoff` chooses (run 27: the
  credit inputs read +0.7 ps in the flow and -1.9 ps in `signoff`), and the
  clock-buffer swaps walk up to four buffers through clock gates. Run 28:
  hold at FF -4.9 to +2.05 ps with 12 clock buffers to RVT and 2 hold
  buffers, setup +10.08 ps, SIGNOFF PASS; run 29 the same from a clean
  clone. The final report (`flow/report_final.tcl`) opens the block the same
  way, since read the old way it gave hold at FF -2.6 ps on run 29's
  database where `signoff` gave +2.05 ps.

`runs/signoff.csv` holds the figures that run 29 recorded, the same as runs
28 and 32.

## RTL freeze

The RTL was frozen at commit 8456ffe (the RTL of run 11). Every later RTL
change has a reason from a report, a review or a failing test, as listed
below. `QUEUE_DEPTH` is 24.

| Commit | Change | Reason |
|---|---|---|
| dc8fa07 | BIST compares each data half once after the way select, one way a pass (2,560 cycles) | design review DR-29: 4 x 256 compares in each channel |
| 9d93e90 | Queue and register-port unit gates close when idle | those gates were tied open and could not stop their branches in idle |
| 638682c | Every unit gate enable is reset OR one awake register | the unit gates stay under the `clk` pin, where an enable formed after several registers missed (run 12: -6.0 ps) |
| 11380e2, 01fbcf4, 2ab727f, bdac7e1, 7f5d547 | Hit-stream power rules: queue write selects closed while groups bypass, line-register slots loaded only below the op count, pseudo-LRU banks gated, decoder input held | power report on run 15's routed netlist (hit stream 65.8 %, DR-24); reviewed as DR-30 to DR-32 |
| d9dd683 | Event registers of the counters load in every cycle | run 18's clock tree: -396 ps on a root-level gate's enable |
| 428b984 | Decoder port of the fetch buffer written with generate-time selects, same logic | `make reset-xcheck`: Icarus refused the loop-indexed bit-select |
| 88b910e | Register port: no reset on the counter snapshot, the access fields and the injection selects; the selects read 0 until the first `INJECT` write after `hresetn` | bench run `reset_read`: a read of `REFETCHES` served just before a core reset ended OKAY with 0, because the reset cleared the snapshot while the fabric still completed the read under the lagging acknowledge (interface specification, sections 8.2 and 9.3); a fabric reset cleared the access fields and selects in the same way while the core could still sample them |

The RTL is frozen again at commit 88b910e. The
outline is the one that 54 % utilization gave in run 09 and is now fixed in
`flow/settings.tcl`: a 2:1 rectangle with its long edge south.

The outline is given below.

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 285.12 | 142.56 | 40,646.7 |
| Core | 276.48 | 138.24 | 38,220.6 |

Synthesis gives the cells below by unit, counted in the hierarchy before the
netlist is flattened (run 22, Yosys, RVT and LVT at SS; areas include the
macros of their unit). The flat netlist has 44,536 standard cells and the 12
macros.

| Unit | Cells | Area (um2) |
|---|---|---|
| Op store (8 data macros, line registers, aligner, fill buffer) | 23,371 | 15,523.0 |
| Queue and error control | 7,203 | 1,195.3 |
| Decoder | 5,525 | 665.9 |
| Fetch buffer | 4,394 | 756.8 |
| Tag lookup (4 tag macros) | 2,792 | 1,237.0 |
| Register port | 1,059 | 143.6 |
| BIST controller | 175 | 22.3 |
| Unit clock gates, reset synchronizer and top-level logic | 75 | 9.6 |
| Total | 44,594 | 19,553.3 |

Placement (run 22) has 53.80 % utilization before taps. The routed block has
50,459 standard cells, 55,221 with taps, and fills 56.38 % of the core without
fillers.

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
| `make checks` | reset X check, scan shift simulation, BIST simulation and power ratios with data-macro enables on the netlist (the final one once it exists); on the routed netlist the power ratios also give the clock network by level and the hold buffers by class, and the clock tree report runs |
| `make hold-buffer-report` | hold buffers of the final database by class (input ports, scan paths, macro pins, between units, rest), with the clock arrival difference that each class repairs (`scripts/hold_buffer_report.tcl`) |
| `make clock-tree-report` | clock network of the final database by level: cells, span, power estimate at TT, insertion delay by unit and worst clock slew (`scripts/clock_tree_report.tcl`, which also reads a database of any stage from the tree on) |
| `make cts route final views report-final` | clock tree, routing with the ECO stage, GDS, hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, pin order), and timing, clock, power and picture reports |
| `make compare-views` | each Liberty model against flat timing of the final database at its corner, and the LEF pins against the pin order |
| `make check-final` | the floorplan, layer, scan and clock-gate checks on the routed database |
| `make signoff` | everything from a clean checkout to GDS, then every `signoff` group, `make check-final` and `make checks`; `THREADS` sets the flow's threads (8), `SIGNOFF_JOBS` the cores of `signoff`, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`; it exits with an error at `make checks` while `scripts/power_ratios` fails on the hit stream (`signoff/pending`) |

`build/` holds every generated file and is never committed. A clean clone ran
`make ci` to the end in 21.5 minutes on 15 cores (d9dd683), and in 7.9
minutes with an empty `HOME` beside run 39's placement (e2fc43c).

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

- The hit-stream power misses its limit (DR-24, DR-31): 65.7 % of full load
  on run 38's routed netlist at TT (66.8 % on run 36's and run 29's, 66.7 % on
  run 26's, 66.1 % on run 25's, 65.8 % on run 15's, before the hit-stream
  power rules). Each hit loads every op into a line register and again into a
  head register, the fetch buffer captures windows whose hit is not yet
  known, and the clock network above the bank gates costs 1.64 mW of the hit
  stream. Three attempts missed the limit: the five landed power rules, four
  more rules tried in run 26 (placed ratio 0.617 to 0.613), and run 30's
  trial of lines held at the data macro outputs (0.617 to 0.680). In that
  trial 186 of 189 line reads found their way still holding a line, so the
  ops were copied into spill registers anyway, and without the copies the hit
  stream fell to 2.16 ops a cycle.
  The bound behind the miss (DR-37): power common to both windows, about 8 mW
  at TT, exceeds the about 6 mW that only full load spends (the decoder and
  the fill path), by too much for any hit-only saving found. A revision with
  a lookahead fetch capture and hit groups driven from the line registers
  reached only 52.1 % by its own estimates, could not skip the capture of a
  window with a failing chunk, and left no margin in the op output budget;
  it was withdrawn and not built (DR-33 to DR-36).
- The clock network above the bank gates costs 1.55 to 1.73 mW at TT in the
  three windows of release 1.3's block (run 38), against the 1.4 mW aimed at,
  and idle costs 12.4 % of full load at TT against the 12 % aimed at. The
  unit trunks take 0.94 mW of it in full load and the delay lines 0.35 mW.
  The sized tree clocks the macros and the units further apart than release
  1.2's: its 1,844 hold buffers include 534 at macro pins and 244 between
  units (run 36: 0 and 18), and they cost 0.329 mW in full load. The tree
  stage, the global-route repair and the swap stage judge hold at FF only,
  and the RVT delay lines slow more at SS than the LVT trunk, so only the
  last ECO stage sees hold at SS (four buffers in run 38). A step that clocks
  the input registers ahead of the mean did not reach its target (run 34).
  Records: `runs/33_power_recovery.rst`, `runs/37_tree_trial.rst` and
  `runs/38_hold_both_corners.rst`.
- The tree report gives a clock slew of 229.3 ps at the input of
  `clkbuf_macro_0`, on the macro tree above the clock pins (run 38).
  `signoff` judges the register and macro clock pins, where the worst is
  38.2 ps. That buffer, beside tag way 0 on the west edge, is fed from a
  delay line's BUFx2 RVT across 135 um, and a second one across 122 um took
  197 ps (run 39, global route). Run 40 fed no macro from a delay line. The
  worst slew fell to 130.9 ps and the hold buffers from 1,844 to 1,284, but
  setup fell to +11.56 ps and hold to +1.42 ps, on the `rst_n` removal check
  in shift mode at SS, under the 5 ps aimed at. So the change stays out of
  main (`runs/40_macro_feed.rst`).
- The tree builder balances its branches with chains of delay buffers judged
  before the clock nets are repaired, which left run 19's register median at
  801 ps at SS and run 20's free-running branch 200 ps after the other units.
  The flow now trims each chain to the median of all registers (runs 21 and
  22: 21 of 136 delay buffers removed, median 669 ps). The clock gates that
  sit at a leaf of their unit's tree with a branch of their own below it still
  take their enable about 210 ps early, which leaves the queue's bank gates
  20 to 30 ps short at global route (runs 22 and 25), on paths whose logic
  cells are all LVT already. After routing, the ECO stage meets them by
  delaying the capturing clock buffers (run 25: +9.0 ps).
- The tree builder put the free-running tree's last buffers in the middle of
  the core while its registers lie along the edges. Leaf buffers cure the
  clock slew (42.4 ps, run 26) and port-register branches the port skew,
  but the placement estimate still puts a branch's registers about 40 ps
  earlier than they come once routed (run 26), so the branches aim 15 ps
  ahead of the median.
- The release GDS (run 22) comes from two detailed-routing passes and carries
  shorts. Later runs route to the end (runs 24 and 25).
- The hold-buffer ECO stage routes its buffers incrementally, and the
  router rechecks pin access over the whole block. In runs 27 and 28 and the
  trial between them it stopped on DRT-1231 at the scan-enable pin of
  `op_store.aligner.ops[3][4]`, which no buffer touches. Rerouting that net
  served in run 28 and in the trial (18 and then 0 violations), and left 9 to
  11 markers in run 27 with its 9 buffers. The cause of the stop is not known.
- Hold meets by 6.08 ps at FF in run 38 (5.29 ps in run 36), and met by only
  2.05 ps in runs 28 and 29 with release 1.1's flow. The margin is what the
  ECO stages left, not a target of the flow. Global routing repairs hold on estimates that put the routed tree
  9 to 39 ps late on different branches (`runs/28_hold_closure.rst`), and
  run 31's attempt to raise the ECO stage's hold target to 5 ps left router
  markers on a scan input in the south pin band (`runs/31_hold_margin.rst`).
- The IR figure counts the kit Liberty's clock-pin energy of the tag macros
  (about 4.6 mW each) on top of the specification's 1.2 mW for a 64x64
  macro enabled every cycle. OpenSTA gives the 12 macros 38.3 mW of run 25's
  full-load window from the kit Liberty, against the specification's 5.5 mW
  estimate, and `signoff` reads 59.27 mW in all.
- In the bench's idle window the fetch, lookup and decoder unit gates stay
  open while those units hold windows or lines waiting for queue space, so
  idle power rests on the bank gates and the queue and register-port gates.
- The Liberty models keep only the latest path to each output: at FF their
  earliest output arrival is 12 to 181 ps later than flat timing (`op_valid[0]`
  the most, run 22), which hides hold at rename's inputs
  (`doc/integration.rst` section 8.1).
- Faults in the macros are modelled only as a read data bit stuck at 0 or 1
  in every word of one macro, planted through the models' own fault packages.
  The bench and the BIST netlist simulation name the faulty macro by the
  generate-block names of its way and half (`data_memory_way[w].half[h]`,
  `tag_memory_way[w]`), so a renamed block makes those tests fail rather than
  pass unchecked. Coupling, address-decoder and write faults are not tested.
- The tag parity test finds which way holds each line by experiment, and it
  relies on four fills into a swept set taking four different ways and on the
  same fill order giving the same ways in every set, which the specification's
  pseudo-LRU tree gives but does not state. The replacement-order check of the
  hits run relies on the same property: it finds the way of the first fill
  into swept set 63 and expects that way in every other set after each sweep.
- A tree whose update ignores `touch_valid` in the last set of its bank (a
  mutant of `replacement`) cannot be seen at the ports. Without a touch, the
  bank clock opens only while the sweep clears one of the bank's four sets,
  and the sweep clears the last set after the other three, so every stray
  update is cleared. In the other three sets the same fault leaves the tree
  touched after its clear, which the replacement-order check finds. The
  argument rests on the RTL's sweep order, and no test is written for it.
- Counter saturation at 65,535 events is excluded from coverage, with its
  reason in `signoff/op_cache.toml`.
- One mutant of the default draw survives: the hit-queue term of the lookup
  unit's busy signal stuck at 0 (`tag_lookup.sv`, control mutant 92). It
  cannot change the lookup gate's enable. The term matters only in a cycle in
  which the hit queue holds an entry and every other wake term is low. The
  fetch term is then low, so `fetch_ready` is low, no window is left after the
  cycle and the fetch hold is high. A sweep, a pending command and a BIST each
  keep their own term high. A fenced flush or an invalidate request in its
  first cycle does not, but `fetch_ready` can then be low only because the
  fetch buffer held three windows or more in the cycle before. Those windows
  are all looked up and none is in the compare stage, so they wait behind a
  miss at the head, and that miss keeps the decoder's busy term high until its
  last group is taken. The argument rests on the RTL, and the mutant check
  left the mutant undecided.
- The other draws were run on b4845fb with `--seed`. Seed 2 catches 27 of 30
  and 17 of 20 in control, seed 3 30 of 30 and 19 of 20, and seed 4 26 of 30
  and 19 of 20. They leave the survivors below. None of them changes an output
  in a way that the specification forbids, so no test is written for them. Two
  change only a cycle that the specification leaves open (seed 2, 13 and 101);
  the others change no output at all. The arguments rest on the RTL and on the
  specification's statement that the windows in flight never share a set
  (section 4.4).

| Draw and mutant | Change | Why no port check can catch it |
|---|---|---|
| seed 2, 2 | `queue_awake` loads 1 outside reset (`op_cache.sv`) | The queue gate stays open. Wherever the unmutated gate closes, the queue has no credit, a full queue and an empty head, and no queue register changes on the extra edge. At release the flop holds 1 in both designs, because the credit counter is reset at the first reset edge and its credit term is high at the second. In test mode a reset of one edge can cost the queue its first edge after reset, which only delays `in_ready` while the sweep holds fetch off. |
| seed 2, 13 | the fill buffer counts as drained with a line staged (`fill_buffer.sv`) | A drain that ends with a staged line ends one cycle early. Nothing else is in flight, so the line lands in that cycle and is still swept or still precedes the BIST. Only the rise of `fetch_ready` after the command moves one cycle earlier, and the specification does not fix the fill's cycle against the ports, so cycle d of section 10.2 cannot be found from the ports. |
| seed 2, 19 | bank 6 of the pseudo-LRU trees clocked on the inverted lookup clock (`clock_gate.sv`) | Sets 24 to 27 take each update at the falling edge of the access cycle instead of the next rising edge. A tree is read only when a line takes its fill buffer slot, so the half cycle shows only if a line of a set takes its slot in the cycle in which a read or fill of the same set updates it. The windows in flight never share a set, and a flush ends the older stream's reads and fills at least five cycles before the new stream's first slot. |
| seed 2, 90 | the queue's direct flag without `group_valid[0]` (`op_queue.sv`) | Groups are contiguous from slot 0, so the flag rises only in a cycle with no group. Nothing is taken or written then, and only `pending_line` loads 0. It is read only while `pending` is set, in the cycle after a direct group with a marked op, when `pending` holds the flag low. |
| seed 2, 95 | `write_is[4]` stuck at 1 in `room_after` (`op_queue.sv`) | The added term implies the selected one, because a read never exceeds the queue count and the count cannot wrap. Equal in every reachable state. |
| seed 2, 101 | `shift_room[4]` inverted for two ops written and two read (`op_queue.sv`) | `in_ready` is high only with at most 20 ops queued, so the inverted term can only refuse a group that had room, and the next cycle accepts it. The queue stalls its input for one cycle. The specification says that the queue takes a group only when it has room for four ops, not that it takes every such group. |
| seed 3, 91 | set 21's clear compare inverted (`replacement.sv`) | Set 21 is cleared when the sweep is at sets 20, 22 and 23 instead of 21. The last of these comes after set 21's own turn, and no tree is read or touched during a sweep, so every tree is zero when the sweep ends, as before. |
| seed 4, 10 | the BIST enables way 2 half 1 in every pass (`data_memory.sv`) | The macro runs the March elements of the other ways' passes too. Its reads reach no compare outside its own pass, because the way select picks the way under test, and March C- starts by writing every word and leaves every word at zero. Only the rule that the other six data macros stay off during a pass (section 10.2) is broken, and no port shows it. The RTL's enable assertion looks at the way select, not at the macro pin. |
| seed 4, 27 | bit 3 of the second record's op count forced to 1 in the record update for a take that ends four lines (`line_aligner.sv`) | That update is never selected, for the reason given for seed 4, 31. The mutant check set the mutant aside on the bench of 9c0b61c, and its proof stopped at the time limit on the bench of 0ae3ce3, so it now counts as a survivor. |
| seed 4, 29 | one aligner select of slot 2 inverted (`line_aligner.sv`) | The added select needs three records with exactly two ops, which leaves slot 2 without an op, so only an invalid slot's data changes. The selected case needs four joined records in which the first three hold two ops, and every record holds at least one. |
| seed 4, 31 | the arriving line is not appended when a group ends four lines (`line_aligner.sv`) | A group ends four lines only if four joined records hold at most four ops. Four joined records always include a line A that is neither the oldest record nor the first window's, and such a line holds eight ops. |
| seed 4, 96 | one hit-queue entry left out of the fill hazard (`tag_lookup.sv`) | A fill and a lookup waiting for its data read never share a set, because the windows in flight are consecutive windows of one stream and a flush discards every staged fill. The hazard terms of the hit queue are never high. |
