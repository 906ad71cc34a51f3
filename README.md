# bulkhead-ipf

bulkhead-ipf is the indirect-index prefetch engine that sits beside the L2 controller of one four-core
cluster. It watches retired index loads and L2 misses, learns or is told where indirect arrays live, runs
ahead of the cores through the index arrays, and asks the L2 for the lines that the indices point to. The
block is one flat level, `bulkhead_ipf`, on ASAP7 at 900 MHz to the long-life (aged) grade, with 15 SRAM
macros. It is **not signed off**: see the targets below and `signoff/pending`.

![routed layout](runs/layout.png)

Run 17 after detailed routing, drawn by `flow/layout_image.py` from its `final.odb` with the router's
violation report (`make layout-image LAYOUT_DATABASE=build/flow/bulkhead_ipf/final.odb
LAYOUT_DRC=build/flow/bulkhead_ipf/5_route_drc.rpt`): registers coloured by unit, other cells grey, the
SRAMs in blue-grey, the pins on the left edge, and the router's violations in red.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, aged, OCV | no violation at 1.111 ns | -682.3 ps at SS with extracted parasitics (4,638 endpoints), -168.2 ps at TT (run 17); with the line buffer's new floorplan -91.5 ps after placement and -358.4 ps at global route, against -231.3 and -666.9 ps (run 19) | run 17, runs/full_signoff_run.rst; run 19, runs/line_buffer_gaps.rst |
| hold, FF fresh and SS aged | met | -128.0 ps at SS (215 endpoints) and -133.2 ps at FF (751 endpoints) with extracted parasitics | run 17 |
| SLVT share | at most 32% of cells | 4.00% of the routed cells (`make vt-share` on `final.odb`) | run 17 |
| starting utilization | 53% | 52.88% (cells and SRAMs over the core, `make utilization`) | run 17's floorplan (the same core as runs 11 and 19) |
| static IR drop | within 2% per rail | VDD 1.49% (10.4 mV), VSS 2.34% (16.4 mV) at 81.8 mW | run 17, sign-off `ir` |
| clock wire above the leaf level | M6 and M7 only | 24,204.1 um off M6 and M7 on 1,523 of 3,426 trunk nets (`make clock-layers`), 23,950.9 um of it on nets that also drive register clock pins | run 17 |
| throughput (`FIGURE requests_per_kcycle`) | at least 1,800 | 1,897 | bench `+test=workload`; sign-off's bench check in run 17 (`runs/signoff.csv`) |
| fill to first prefetch (`FIGURE fill_to_prefetch_cycles`) | at most 10 cycles | 8 cycles | bench, largest over all runs; run 17 |
| size | about 50,000 cells (estimate) | 129,751 cells after synthesis at `LANES` = 4, which the sign-off size check passes against the planned 100,000 (at most 1.5 times); 197,115 cells on run 17's tree, 31,829 of them hold cells | runs/runs.rst, run 17 |

Figures come from the frozen RTL (commit `78c355a`) with the flow of run 17 (commits `3fb362d` and
`1e857f9`) unless the row says otherwise. Since commit `0eee163` the flow has run 19's floorplan, which
has been taken to global route only. Open items with their figures are listed in `signoff/pending`.

## What is closed and open

- RTL freeze: the RTL is frozen at commit `78c355a`. A later RTL change needs a reason from a report, a
  review or a failing test, and is recorded in the run table.
- Run 17 is the first full pass: synthesis to GDS, then `signoff run signoff/bulkhead_ipf.toml` in full and
  the five scripts of `make signoff` on the routed database (runs/full_signoff_run.rst). Its `rtl` check had
  not ended when these records were written, so the run has no verdict line yet. It passes the
  function, logic, placement, grid, macro, power, parasitics, corners, SDC, constrained-path and
  exception checks. It fails setup and hold, slew and capacitance, clock slew
  and port skew, IR drop on VSS, routing, DRC and LVS. The router ran one pass and left 60,463
  violations, which account for the routing, DRC and LVS failures. Every failing item stands in
  `signoff/pending` with its figure.
- The worst setup paths, the worst transitions and the worst clock pin of run 17 are on nets that cross a
  column of line-buffer SRAMs, which only M6 can cross. Run 18 put 4.32 um between the SRAM rows, and its
  hold repair could not legalize the crowded strip at the edge. Run 19 also moved the columns 21.6 um
  from the edge: setup went from -231.3 to -91.5 ps after placement and from -666.9 to -358.4 ps at
  global route, with no overflow (381 in run 17). These are now the flow's settings, not yet routed
  (runs/line_buffer_gaps.rst).
- Detailed routing is the longest stage: one pass took 39 minutes and 47.7 GB on 14 threads. A full route
  did not end within a session in run 15 (three passes, 11,475 violations left).
- The clock-layer script fails, and 99% of the off-layer wire is on leaf nets that also drive a clock gate
  or a tree buffer: the global router routes any net that drives a register clock pin on every layer.
- New bench phases in the `filter` and `single` runs catch mutants 29 and 106 of the default draw, which
  had survived (runs/mutant_survivors.rst).
- CI (`make ci`) on clean checkouts of `a1db7e7` and `0eee163` (run 19's floorplan) passed, the second
  in 19 minutes: 3 passed, 0 failed. The bench
  passes all twelve runs (1,897 requests per kcycle, fill to first prefetch 8 cycles), coverage reaches
  99.7% of lines and 99.1% of branches with no exclusion, the mutant check catches 28 of 30 over all
  modules and 20 of 20 in control logic (bars 26 and 14), and the early sign-off passes on the globally
  placed database. Later commits change only records, the README, the review table and the pending list.
- Open: a routed run and a full sign-off run on run 19's floorplan, timing closure, the router's
  convergence, the clock layers, IR drop on VSS, and the head-group timing case listed in the review
  table. The design is **not signed off**.

## Running it

The test command is `make ci`. It runs the sign-off command on the lock, the design description, the bench,
the mutants and coverage, takes the flow through global placement with its checks, runs the early sign-off
on the placed database, and runs the four-state reset check. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs |
| `make place` | synthesis, floorplan, pins, SRAM placement, taps, power grid, scan, placement and repair |
| `make cts` | the clock trunk, the tree below its taps and clock gates, the latency balance, slew repair (and setup repair of the worst endpoint when `CTS_REPAIR` names it), hold repair by buffer chains (`flow/hold_fix.tcl`) with each corner read under its own derates, and the tree's reports |
| `make route` | global route, one pass of detailed route, then fillers (no decaps: see `flow/detail_route.tcl`) |
| `make final` | net names, extracted parasitics, DEF, netlists, abstract LEF and the GDS |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, netlist, SPEF, SDC, aged and fresh Liberty, pin order, clock-layer report |
| `make cases` | rewrites the bench cases in `tests/cases/` from the reference model |
| `make xprop` | four-state Icarus run: no control output is unknown after reset |
| `make vt-share` | SLVT share of the placed cells |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | Verilator shift through the eight chains of the netlist written from `final.odb`: each chain's length at `scan_out` and every flop's content, QN inversions included, against the chain order traced on the stitched database (`scripts/scan_order.py`) |
| `make utilization` | standard-cell and SRAM area over the core area, on the macro-placed floorplan (target 53%) |
| `make clock-layers` | clock wire of `final.odb` by layer, trunk (the `clk` net and every net feeding a repeater or clock gate) apart from leaf nets, with wire below M6 within 1 um of a pin of the net (a standard cell's outline) counted as pin access; writes the clock-layer report `clock_layers.txt` |
| `make signoff` | from a committed tree: the flow to GDS, `signoff run signoff/bulkhead_ipf.toml` and the five scripts above (xprop, scan shift, SLVT share, utilization, clock layers) |

Each of the project's scripts has a `-fails` target that feeds it a bad input (no reset, an SLVT limit of
1%, a swapped pin pair, a cut and a swapped scan chain, doubled cell area, M3 on the clock trunk) and
passes only when the script fails.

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
