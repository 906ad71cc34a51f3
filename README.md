# bulkhead-ipf

bulkhead-ipf is the indirect-index prefetch engine that sits beside the L2 controller of one four-core
cluster. It watches retired index loads and L2 misses, learns or is told where indirect arrays live, runs
ahead of the cores through the index arrays, and asks the L2 for the lines that the indices point to. The
block is one flat level, `bulkhead_ipf`, on ASAP7 at 900 MHz to the long-life (aged) grade, with 15 SRAM
macros. It is **not signed off**: see the targets below and `signoff/pending`.

![routed layout](runs/layout.png)

Run 36 after detailed routing, drawn by `flow/layout_image.py` from its `final.odb` with the router's
violation report (`make layout-image LAYOUT_DATABASE=build/flow/bulkhead_ipf/final.odb
LAYOUT_DRC=build/flow/bulkhead_ipf/5_route_drc.rpt`): registers coloured by unit, other cells grey, the
SRAMs in blue-grey, the pins on the left edge, and the router's violations in red. The violations line up
every 4 um, on the edges of the router's work regions after its single pass (runs/fourth_flow_run.rst).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, aged, OCV | no violation at 1.111 ns | -124.5 ps at SS with extracted parasitics (628 of 52,829 endpoints, TNS -15.4 ns), met at TT and FF; output setup -41.2 ps (2 of 96 endpoints). Run 25 read -374.6 ps (4,111 endpoints, TNS -346.5 ns) | run 36, runs/fourth_flow_run.rst; run 25, runs/second_signoff_run.rst |
| hold, FF fresh and SS aged | met | -26.1 ps at SS (5 endpoints), -20.7 ps at TT (6) and -27.4 ps at FF (13) with extracted parasitics, the worst between context 4's restart and next registers; run 25 read 54, 106 and 522 endpoints | run 36 |
| SLVT share | at most 32% of cells | 7.18% of the routed cells (`make vt-share` on `final.odb`) | run 36 |
| starting utilization | 53% | 52.93% (cells and SRAMs over the core, `make utilization`) | run 36 (the same core since run 28) |
| static IR drop | within 2% per rail | VDD 1.56% (11.0 mV), VSS 1.64% (11.5 mV), sign-off `ir` | run 36 |
| clock wire above the leaf level | M6 and M7 only | 23,363.5 um off M6 and M7 on 1,644 of 3,710 trunk nets, against 29,563.0 um on them (`make clock-layers`), most of it on leaf nets that also drive a dummy load of the tree builder | run 36; run 37, a trial that removes those loads, took the off-layer clock guides at global route from 35,197 um to 2,147 um; its route was stopped before a figure on wire |
| throughput (`FIGURE requests_per_kcycle`) | at least 1,800 | 1,897 | sign-off's bench check in run 36's sign-off run |
| fill to first prefetch (`FIGURE fill_to_prefetch_cycles`) | at most 10 cycles | 21 cycles in `+test=fills`, from a next-level head group followed on the next cycles by three leaf head groups on its port. Head groups led by window repeats and passed by later fills give up to 19, one head group alone behind three repeats 11, and every other run 8. The bench prints these fills against the bound, and sign-off's goal `bench_max_fill_to_prefetch_cycles` fails on 21 and is listed in `signoff/pending`. A trial that merges the lanes with the window (run 38) reads -114.4 ps at placement, and is not taken. On this bench it gives 8 on every leaf head group but still 21 on the next-level case | sign-off's bench check on `bc7032c`; runs/fill_repeat_trial.rst |
| size | about 50,000 cells (estimate) | 130,015 cells after synthesis at `LANES` = 4, which the sign-off size check passes against the planned 100,000 (at most 1.5 times); 181,501 cells on the tree, 15,432 of them hold cells, and 559 more hold cells at global route | runs/runs.rst, run 36 |

Sign-off figures come from run 36: the RTL with the filter change after freeze (commits `7bf78aa` and
`d0e4cb3`) and the flow of commit `b08b274`, from synthesis on a new machine. Open items with their
figures are listed in `signoff/pending`.

## What is closed and open

- RTL freeze: the RTL is frozen at commit `78c355a`. A later RTL change needs a reason from a report, a
  review or a failing test, and is recorded in the run table. Two such changes have been made: the
  filter's window and write queue (commits `7bf78aa` and `d0e4cb3`), for run 25's sign-off setup report,
  whose worst paths ended on the window's clock gate enables (runs/filter_spare_slots.rst), and the
  tracker's merge compare, split from its source select for the tracker's gate enables in runs 36 and 39
  (runs/tracker_enables.rst). The second keeps every register's value in every cycle, and raises the
  starting utilization to 53.42% on the same outline.
- Run 36 is the third full pass: synthesis to GDS with the committed flow, `signoff run
  signoff/bulkhead_ipf.toml` in full and the scripts of `make signoff` on the routed database
  (runs/fourth_flow_run.rst).
  It passes the function, logic, placement, grid, macro, power, IR, corner, parasitic, crossing,
  exception, constraint and SDC checks, and fails setup and hold, slew, clock pin slew, routing, DRC and
  LVS, each listed in `signoff/pending`. Setup at SS reads -124.5 ps on 628 endpoints (run 25: -374.6 ps
  on 4,111). The `rtl` check and the project checks (goals, faults, levels and record) had not
  reported when these records were written, three hours after the start.
- Sign-off's `rtl` check has not given a result in any run. It proves every point within about an hour,
  and then runs on for hours without a line in its log, past 50 GB with swap, so no run has a verdict
  line. This is listed in `signoff/pending` as a fault of the command (`tool:`). In its place,
  `make rtl-equiv` proves the synthesized netlist equal to the RTL at all 53,647 compared points
  (runs/rtl_equivalence.rst), and sign-off's `equiv` check proves the final netlist equal to the
  synthesized one.
- Global route: run 36's first global route overflowed M6 and M7, the only layers of the nets above the
  leaf buffers, where the capacity cut meant for pin access on the lower layers also applied. The cut now
  leaves M6 and M7 alone (`b08b274`). The route then has no overflow and reads -103.4 ps after its
  repairs, against -137.7 ps in run 35, the same code before the fix.
- The worst setup paths end on the tracker's carry and allocation clock gates and a context's element
  gate, from the extraction's `front` registers. The gate's clock pin is reached about 160 ps before the
  launching register's, since the gate sits above the tree of its own registers. Three trials have not
  fixed this, and none is adopted. Splitting each clock gate's registers into parts of at most 16 with a
  gate copy each (run 29) read -146.2 ps at global route with hold met, but 1,704 transition violations,
  and parts of at most 12 (run 30) read worse on the tree (runs/gate_clone.rst). Moving the late part of
  three gates' write conditions onto the registers' data (run 31) turned each select into a buffer tree
  and read -192.7 ps already at placement (runs/clock_gate_data_select.rst). A second merge compare in
  the tracker, for the walk output, and the extraction request's valid registered in the tracker take
  the placed WNS from -130.8 to -84.7 ps and TNS from -58.6 to -19.9 ns against run 39, and the carry
  gates' enables from -94.6 to -14.7 ps with ideal clocks. No tree has been built on it yet, and the
  allocation gates (-59.5 ps with ideal clocks) are estimated to still miss on the tree
  (runs/tracker_enables.rst).
- Detailed routing runs one pass, which leaves 44,000 to 69,000 violations and accounts for the routing,
  DRC and LVS failures. In run 36 over half of them lie on the edges of the router's work regions, which
  later passes move, so the next step is a route with more passes. Run 37's route with three passes, beside the sign-off run,
  was stopped in its second pass when swap ran out (63,842 violations after the first).
- The clock-layer script fails. Most of the off-layer wire is on leaf nets that also drive a dummy load
  or a tree buffer: the global router routes any net that drives a register clock pin on every layer.
  Run 37 removes the tree builder's dummy loads after the tree, which leaves no clock net above the leaf
  buffers with a register load, and takes the off-layer clock guides at global route from 35,197 to
  2,147 um with the same timing (runs/clock_net_split.rst). Its commit, `1bf5e4b`, goes into the flow
  with the next routed run.
- CI (`make ci`) on a clean checkout of `d616500` passed: 3 passed, 0 failed (the lock, design, bench,
  coverage and mutant checks, the flow through placement with its checks and the early sign-off, and the
  four-state reset check). Sign-off's bench, coverage and mutant checks pass again in run 36's run.
- Open: timing closure, the router's convergence, the clock layers, a full sign-off run with a verdict
  line, and the head groups behind three window repeats, which miss the fill bound by one cycle and fail
  sign-off's fill latency goal. The design is **not signed off**.

## Running it

The test command is `make ci`. It runs the sign-off command on the lock, the design description, the bench,
the mutants and coverage, takes the flow through global placement with its checks, runs the early sign-off
on the placed database, and runs the four-state reset check. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs |
| `make place` | synthesis, floorplan, pins, SRAM placement, taps, power grid, scan, placement and repair |
| `make cts` | the clock trunk, the tree below its taps and clock gates, the latency balance, the scan chains reordered by leaf clock net, each ending on its flop nearest its `scan_out` pin (`flow/scan_reorder.py`), slew repair, the SLVT swap of the cells on failing paths (`flow/vt_swap.tcl`; and setup repair of the worst endpoint when `CTS_REPAIR` names it), hold repair by buffer chains (`flow/hold_fix.tcl`) with each corner read under its own derates, and the tree's reports |
| `make route` | global route, slew repair and two rounds of hold chains on global-route parasitics, each with an incremental global route, one pass of detailed route, then fillers (no decaps: see `flow/detail_route.tcl`) |
| `make final` | net names, extracted parasitics, DEF, netlists, abstract LEF and the GDS |
| `make handoff RUN=N` | the hand-off views of the routed database in `build/handoff/`, with a `MANIFEST` that names run N, the commit and each file's checksum: GDS, abstract LEF, netlists without and with fillers (`bulkhead_ipf.v`, `bulkhead_ipf_lvs.v`), SPEF for SS, TT and FF, SDC for `func` and `shift`, Liberty models at SS aged and at TT and FF fresh (a late view for setup and an early one for hold, each corner in its own session, `flow/timing_model.tcl`), the pin order with its comparison against the LEF, the clock-layer report, and each model against the flat timing of its corner (`runs/handoff_views.rst`) |
| `make pin-order` | the hand-off pin order (`flow/pin_order.py`, from the routed database) against the pin positions of the hand-off LEF |
| `make setup` | installs `libjemalloc2` for the detailed router when it is missing |
| `make cases` | rewrites the bench cases in `tests/cases/` from the reference model |
| `make xprop` | four-state Icarus run: no control output is unknown after reset |
| `make vt-share` | SLVT share of the placed cells |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | Verilator shift through the eight chains of the netlist written from `final.odb`: each chain's length at `scan_out` and every flop's content, QN inversions included, against the chain order traced on the database reordered after the clock tree (`scripts/scan_order.py`) |
| `make utilization` | standard-cell and SRAM area over the core area, on the macro-placed floorplan (target 53%) |
| `make clock-layers` | clock wire of `final.odb` by layer, trunk (the `clk` net and every net feeding a repeater or clock gate) apart from leaf nets, with wire below M6 within 1 um of a pin of the net (a standard cell's outline) counted as pin access; writes the clock-layer report `clock_layers.txt` |
| `make clock-budget` | register insertion delay and spread at SS, each clock gate's clock pin against its flops' mean, clock pin transition and hold cells on `4_cts.odb` (or `CLOCK_DATABASE=`), against the budgets of the specification (`scripts/clock_budget.tcl`) |
| `make rtl-equiv` | proves `synth.v` equal to the RTL (Yosys and ABC), cut at every register, clock gate and SRAM, as a stand-in for sign-off's `rtl` check, which gives no result on this block (`runs/rtl_equivalence.rst`) |
| `make signoff` | from a committed tree: the flow to GDS, `signoff run signoff/bulkhead_ipf.toml` and the six scripts above (xprop, scan shift, SLVT share, utilization, clock layers, RTL equivalence) |

Each of the project's scripts has a `-fails` target that feeds it a bad input (no reset, an SLVT limit of
1%, a swapped pin pair in the floorplan and in the hand-off pin order, a cut and a swapped scan chain, doubled cell area, M3 on the clock trunk, an OR2
in place of an AND2 in the netlist) and passes only when the script fails.

Tools needed: the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` signs the
block off), OpenROAD and its OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and Debian's `libjemalloc2`, which `make setup`
installs. Build output goes to `build/`. The detailed router runs under jemalloc, which returns each
batch of routed tiles to the system when the batch ends; under glibc's allocator run 36's first pass
held 46 GB, and under jemalloc a batch peaks at about 29 GB (runs/router_memory.rst). The flow is meant to
run on 48 GB without swap.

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
