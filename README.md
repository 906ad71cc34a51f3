# bulkhead-ipf

bulkhead-ipf is the indirect-index prefetch engine that sits beside the L2 controller of one four-core
cluster. It watches retired index loads and L2 misses, learns or is told where indirect arrays live, runs
ahead of the cores through the index arrays, and asks the L2 for the lines that the indices point to. The
block is one flat level, `bulkhead_ipf`, on ASAP7 at 900 MHz to the long-life (aged) grade, with 15 SRAM
macros. It is **not signed off**: see the targets below and `signoff/pending`.

![routed layout](runs/layout.png)

Run 25 after detailed routing, drawn by `flow/layout_image.py` from its `final.odb` with the router's
violation report (`make layout-image LAYOUT_DATABASE=build/flow/bulkhead_ipf/final.odb
LAYOUT_DRC=build/flow/bulkhead_ipf/5_route_drc.rpt`): registers coloured by unit, other cells grey, the
SRAMs in blue-grey, the pins on the left edge, and the router's violations in red.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, aged, OCV | no violation at 1.111 ns | -374.6 ps at SS with extracted parasitics (4,111 endpoints, TNS -346.5 ns), met at TT; output setup -100.7 ps (3 endpoints). The current flow and RTL (run 28, not routed): -175.9 ps at global route (TNS -45.3 ns), against -366.3 ps for run 25 at that stage | run 25, runs/second_signoff_run.rst; run 28, runs/third_flow_run.rst |
| hold, FF fresh and SS aged | met | -30.6 ps at SS (54 endpoints), -23.8 ps at TT (106) and -32.1 ps at FF (522) with extracted parasitics; run 28: -22.9 ps at SS and -39.0 ps at FF at global route | run 25; run 28 |
| SLVT share | at most 32% of cells | 3.97% of the routed cells (`make vt-share` on `final.odb`); run 28: 6.1% of the cells on the tree (the flow's own count) | run 25; run 28 |
| starting utilization | 53% | 52.88% (cells and SRAMs over the core, `make utilization`); run 28's floorplan: 52.93% (`floorplan.txt`) | run 25 (the same core since run 11); run 28 |
| static IR drop | within 2% per rail | VDD 1.49% (10.4 mV), VSS 1.55% (10.9 mV), sign-off `ir` with the SRAM grid's halo fix; run 17 read 2.34% on VSS before it | run 25, runs/second_signoff_run.rst |
| clock wire above the leaf level | M6 and M7 only | 25,740.6 um off M6 and M7 on 1,631 of 3,768 trunk nets, against 28,948.1 um on them (`make clock-layers`) | run 25 |
| throughput (`FIGURE requests_per_kcycle`) | at least 1,800 | 1,897, the same with the filter change | bench `+test=workload` (`runs/signoff.csv` holds the figures of an earlier function run); sign-off's bench check passed in run 25 and on the filter change |
| fill to first prefetch (`FIGURE fill_to_prefetch_cycles`) | at most 10 cycles | 11 cycles, from the head groups behind three window repeats in `+test=fills`, which the bench times and prints against the bound. Sign-off's goal `bench_max_fill_to_prefetch_cycles` fails on 11 and is listed in `signoff/pending`. Behind two repeats 10 cycles, in every other run 8 | sign-off `--only bench,goals` on this RTL (bench 15 of 15 passed, goals open); run 25 and the filter change gave 8 before the repeat cases were timed |
| size | about 50,000 cells (estimate) | 130,015 cells after synthesis at `LANES` = 4 (run 28; 129,751 before the filter change), which the sign-off size check passes against the planned 100,000 (at most 1.5 times); 181,501 cells on run 28's tree, 15,432 of them hold cells (run 25: 199,667 and 34,118) | runs/runs.rst, runs 25 and 28 |

Sign-off figures come from the frozen RTL (commit `78c355a`) with the flow of commit `86cea28` (run 25).
Run 28 is the RTL with the filter change after freeze and the current flow; it reached global route, and
its detailed route was stopped. Open items with their figures are listed in `signoff/pending`.

## What is closed and open

- RTL freeze: the RTL is frozen at commit `78c355a`. A later RTL change needs a reason from a report, a
  review or a failing test, and is recorded in the run table. One such change has been made: the
  filter's window and write queue (commits `7bf78aa` and `d0e4cb3`), for run 25's sign-off setup report,
  whose worst paths ended on the window's clock gate enables (runs/filter_spare_slots.rst). The bench
  gives the same figures, and sign-off's design, bench, coverage and mutant checks pass on it.
- Run 25 is the second full pass: synthesis to GDS with the committed flow of `86cea28`, then
  `signoff run signoff/bulkhead_ipf.toml` in full and the five scripts of `make signoff` on the routed
  database (runs/second_signoff_run.rst). The full sign-off run was started again on the same database
  at the start of two later sessions, so that its long checks could end. Both times every check but `rtl`
  ended, with the same items and figures (routing last, after 4 h 9 min the second time). `rtl` proves
  every point 1 h 20 to 1 h 30 min in, and then runs on for four hours and more without a result, so no run
  has a verdict line yet. It passes the function, logic, placement, grid,
  parasitics, corner, mutant, power, macro, IR, exception, constraint and SDC checks, and fails setup and hold,
  slew, clock pin slew, routing, DRC and LVS, each listed in `signoff/pending`.
- Run 28 takes the filter change and three flow changes (runs/third_flow_run.rst): the scan chains are
  reordered by leaf clock net after the tree (hold cells 34,118 to 15,432), the cells of failing paths are
  swapped to SLVT on the tree (runs/vt_swap.rst, run 27), and slew and hold are repaired again on
  global-route parasitics. Placement reads -36.0 ps (run 25: -91.5 ps), the tree -111.9 ps (-341.2 ps)
  and global route -175.9 ps (-366.3 ps). Its detailed route, beside the sign-off run, was stopped at 80%
  of the first pass (43,091 violations then) when memory and swap ran out.
- The worst setup paths now end on the tracker's carry and allocation clock gates, from the extraction's
  `front` registers, whose clock pins are reached about 150 ps before the launching registers'. Three
  trials have not fixed this, and none is adopted. Splitting each clock gate's registers into parts of
  at most 16 with a gate copy each (run 29) read -146.2 ps at global route with hold met, but 1,704
  transition violations, and parts of at most 12 (run 30) read worse on the tree (runs/gate_clone.rst).
  Moving the late part of three gates' write conditions onto the registers' data (run 31) turned each
  select into a buffer tree and read -192.7 ps already at placement (runs/clock_gate_data_select.rst).
- Detailed routing is the longest stage, and one pass leaves 43,000 to 69,000 violations, which account
  for the routing, DRC and LVS failures. Run 28's detailed route was started again beside the third
  sign-off run, and had no result when these records were written. A full route did not end within a session in run 15 (three
  passes, 11,475 violations left). The router and the sign-off run's `rtl` check do not fit in memory side
  by side (about 48 and 55 GB).
- The clock-layer script fails, and most of the off-layer wire is on leaf nets that also drive a clock
  gate or a tree buffer: the global router routes any net that drives a register clock pin on every layer.
  Two trials split such nets after the tree (runs/clock_net_split.rst). Moving the registers to a buffer
  of their own (run 32) took the off-layer guides at global route from 37,241 to 5,264 um but broke the
  port registers' spread (64.2 ps against 55.5 ps). Moving the gates and tree buffers up a level (run 33)
  kept the spread and the tree's slack, but overflowed M6 and M7 in one cell of the line buffer at global
  route. Neither is adopted yet.
- CI (`make ci`) on a clean checkout of `d616500`, with the fill-bound bench cases, passed: 3 passed,
  0 failed (the lock, design, bench, coverage and mutant checks, the flow through placement with its
  checks and the early sign-off, and the four-state reset check). Later commits change only records, the
  README and the pending list.
- Open: timing closure, the router's convergence, the clock layers, a full sign-off run with a verdict
  line, the sign-off of the RTL with the filter change, and the head groups behind three window repeats,
  which miss the fill bound by one cycle and fail sign-off's fill latency goal. The design is **not signed
  off**.

## Running it

The test command is `make ci`. It runs the sign-off command on the lock, the design description, the bench,
the mutants and coverage, takes the flow through global placement with its checks, runs the early sign-off
on the placed database, and runs the four-state reset check. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs |
| `make place` | synthesis, floorplan, pins, SRAM placement, taps, power grid, scan, placement and repair |
| `make cts` | the clock trunk, the tree below its taps and clock gates, the latency balance, the scan chains reordered by leaf clock net (`flow/scan_reorder.py`), slew repair, the SLVT swap of the cells on failing paths (`flow/vt_swap.tcl`; and setup repair of the worst endpoint when `CTS_REPAIR` names it), hold repair by buffer chains (`flow/hold_fix.tcl`) with each corner read under its own derates, and the tree's reports |
| `make route` | global route, slew repair and two rounds of hold chains on global-route parasitics, each with an incremental global route, one pass of detailed route, then fillers (no decaps: see `flow/detail_route.tcl`) |
| `make final` | net names, extracted parasitics, DEF, netlists, abstract LEF and the GDS |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, netlist, SPEF, SDC, aged and fresh Liberty, pin order, clock-layer report |
| `make cases` | rewrites the bench cases in `tests/cases/` from the reference model |
| `make xprop` | four-state Icarus run: no control output is unknown after reset |
| `make vt-share` | SLVT share of the placed cells |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | Verilator shift through the eight chains of the netlist written from `final.odb`: each chain's length at `scan_out` and every flop's content, QN inversions included, against the chain order traced on the database reordered after the clock tree (`scripts/scan_order.py`) |
| `make utilization` | standard-cell and SRAM area over the core area, on the macro-placed floorplan (target 53%) |
| `make clock-layers` | clock wire of `final.odb` by layer, trunk (the `clk` net and every net feeding a repeater or clock gate) apart from leaf nets, with wire below M6 within 1 um of a pin of the net (a standard cell's outline) counted as pin access; writes the clock-layer report `clock_layers.txt` |
| `make rtl-equiv` | proves `synth.v` equal to the RTL (Yosys and ABC), cut at every register, clock gate and SRAM, as a stand-in for sign-off's `rtl` check, which gives no result on this block (`runs/rtl_equivalence.rst`) |
| `make signoff` | from a committed tree: the flow to GDS, `signoff run signoff/bulkhead_ipf.toml` and the six scripts above (xprop, scan shift, SLVT share, utilization, clock layers, RTL equivalence) |

Each of the project's scripts has a `-fails` target that feeds it a bad input (no reset, an SLVT limit of
1%, a swapped pin pair, a cut and a swapped scan chain, doubled cell area, M3 on the clock trunk, an OR2
in place of an AND2 in the netlist) and passes only when the script fails.

Tools needed: the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` signs the
block off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Build output goes to `build/`. Detailed
routing held 42 to 48 GB in runs 15 and 17, with up to 24 GB more in swap in later passes, so the machine
needs about 70 GB of memory and swap together.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the SRAM models |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated bench cases and the four-state check |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | the OpenROAD and Yosys stages and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table and the records of runs that decided something |
