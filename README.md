# bulkhead-ipf

bulkhead-ipf is the indirect-index prefetch engine that sits beside the L2 controller of one four-core
cluster. It watches retired index loads and L2 misses, learns or is told where indirect arrays live, runs
ahead of the cores through the index arrays, and asks the L2 for the lines that the indices point to. The
block is one flat level, `bulkhead_ipf`, on ASAP7 at 900 MHz to the long-life (aged) grade, with 15 SRAM
macros. It is **not signed off**: see the targets below and `signoff/pending`.

![routed layout](runs/layout.png)

Run 44 after the two passes of its first route, drawn by `flow/layout_image.py` from its `5_route.odb`
with the router's violation report (`make layout-image LAYOUT_DATABASE=build/flow/bulkhead_ipf/5_route.odb
LAYOUT_DRC=build/flow/bulkhead_ipf/5_route_drc.rpt`): registers coloured by unit, other cells grey, the
SRAMs in blue-grey, the pins on the left edge, and the router's 19,474 remaining violations in red. Nearly
a third of them lie within 8 um of the pin edge (5,905), over the observe and fill input registers, and
1,961 in the line buffer's channel between its two SRAM columns (x = 50 to 57 um, bottom left)
(runs/seventh_flow_run.rst).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, aged, OCV | no violation at 1.111 ns | -224.8 ps at SS with extracted parasitics (840 of 52,828 endpoints, TNS -51.9 ns), met at TT and FF; output setup -84.0 ps (2 of 96 endpoints, `scan_out[0]`). Run 44, not signed off: -198.5 ps extracted after its first route (TNS -44.2 ns), -38.9 ps (TNS -0.55 ns) after the ECO's edits, before their route and with the edited nets unextracted | run 39, runs/fifth_flow_run.rst; run 44, runs/seventh_flow_run.rst |
| hold, FF fresh and SS aged | met | -2.3 ps at SS (1 endpoint), -2.8 ps at TT (1) and -11.6 ps at FF (12) with extracted parasitics, all between context 4's restart and next registers; run 36 read 5, 6 and 13 endpoints. Run 44: +17.5 ps at SS and +3.7 ps at FF extracted after its first route, +19.0 and +9.0 ps after the ECO's 128 hold buffers | run 39; run 44 |
| SLVT share | at most 32% of cells | 10.17% of the routed cells (`make vt-share` on `final.odb`) | run 39 |
| starting utilization | 53% | 52.98% on the fixed outline for the frozen netlist; **54.08%** for the RTL now on main, with its fault mends and 24-entry leaf queues, listed in `signoff/pending` (`start_utilization`), which `make check-floorplan` reports as open. The die is the largest that the outline rules and the die-area goal allow (runs/leaf_queue_depth.rst) | run 39; run 44 |
| die | exactly 1.6:1, at most 48,400 um2 | 172.800 x 276.480 um, 47,775.7 um2 (`make check-floorplan`) | run 39 |
| static IR drop | within 2% per rail | VDD 1.56% (10.9 mV), VSS 1.64% (11.5 mV), sign-off `ir` | run 39 |
| clock wire above the leaf level | M6 and M7 only | 2,304.3 um off M6 and M7 on 344 of 2,202 trunk nets (`make clock-layers`), against 23,363.5 um in run 36 before the clock net split | run 39 |
| clock insertion delay, spread and gate offsets at SS (`make clock-budget`) | 320, 75 and 50 ps (specification) | 478.2 ps mean, 91.3 ps spread, a gate's clock pin up to 196.0 ps before its flops' mean, on the tree; 296 clock pins over 60 ps. Run 42's tree: 475.3, 67.3 and 198.1 ps, 374 pins over 60 ps | run 39's tree; run 42's tree; run 40, a trial with gate copies: 350.9, 70.6 and 47.1 ps (runs/clock_budget.rst) |
| throughput (`FIGURE requests_per_kcycle`) | at least 1,800 | 1,895 with each pair's line on a port drawn at random (1,853 on average over eight other draws, the lowest 1,801; runs/leaf_queue_depth.rst) | sign-off's bench check on the RTL of run 44 |
| fill to first prefetch (`FIGURE fill_to_prefetch_cycles`) | at most 10 cycles | 21 cycles in `+test=fills`, from a next-level head group followed on the next cycles by three leaf head groups on its port. Head groups led by window repeats and passed by later fills give up to 19, one head group alone behind three repeats 11, and every other run 8. The bench prints these fills against the bound, and sign-off's goal `bench_max_fill_to_prefetch_cycles` fails on 21 and is listed in `signoff/pending`. A filter change for the repeats was reviewed and not taken (design review F1 to F3) | sign-off's bench check; doc/design_review.rst |
| size | about 50,000 cells (estimate) | 130,015 cells after synthesis at `LANES` = 4, which the sign-off size check passes against the planned 100,000 (at most 1.5 times); 182,992 cells on the tree, 17,926 of them hold cells | run 39 |
| detailed route | no violation, on the machine's 48 GB | 13,965 router violations after three passes (2 h 11 min); the router's largest batch held 46.6 GB. Run 42: 13,631 after two passes (1 h 17 min), 46.0 GB; its ECO route had not ended. Run 44: 19,474 after two passes (1 h 28 min), 47.4 GB | run 39, run 42, run 44, runs/router_memory.rst, runs/route_padding.rst |

Sign-off figures come from run 39: the RTL of run 36 (with the filter change after freeze, commits
`7bf78aa` and `d0e4cb3`) and the flow of commit `bbb0ab2`, from the floorplan on. The sign-off run was made
at commit `eac5672`, whose RTL has the tracker change of `c64d1ac`: its function checks (bench,
coverage, mutants, gate-level simulation of run 39's netlist) judge that RTL, and its layout checks run
39's database. Open items with their figures are listed in `signoff/pending`.

## What is closed and open

- RTL freeze: the RTL is frozen at commit `78c355a`. A later RTL change needs a reason from a report, a
  review or a failing test, and is recorded in the run table. Since run 42 the RTL has these changes, each
  with a bench phase that failed before it:
  - a context's work register is cleared in reset, so a reset of one low edge stops it (`reset` phases
    5 to 12);
  - a next-level request whose descriptor is invalid takes no entry and reaches no port, and an entry
    times out at its stated edge whatever its descriptor read (`config` phases 11 and 12);
  - a head group cut short by a full leaf or head queue keeps its head status, guard and port priority
    for the words it owes (`fills` phases 23 to 25);
  - the leaf queues hold 24 entries a port and an ordinary group's lane j needs j + 2 free entries, for
    the workload with random ports (1,679 before, 1,895 after; runs/leaf_queue_depth.rst);
  - the element gate opens on the PC hash match alone (design review E1 to E5, `edges` phase 7).

  They are all in run 44. Earlier changes after freeze: the
  filter's window and write queue (commits `7bf78aa` and `d0e4cb3`, for run 25's sign-off setup report,
  runs/filter_spare_slots.rst), and the tracker's merge compares (`c64d1ac`, for the path reports of runs
  36 and 39, whose worst paths ran from the extraction's front registers into the tracker's clock gate
  enables). The second takes placement from -130.8 to -84.7 ps at 53.42% starting utilization
  (run 41, runs/tracker_enables.rst). It is on main but in no routed run yet: run 39's layout is of the
  RTL before it.
- Outline: the die is fixed at 172.800 x 276.480 um, exactly 1.6:1 and 47,775.7 um2 against the
  die-area goal of 48,400 um2, with the derivation in the specification ("Outline at RTL freeze").
  `make check-floorplan` holds it. On the new die, placement reads -130.8 ps where run 36's die gave
  -36.0 ps with the same netlist and flow (runs/fifth_flow_run.rst), so the timing below is worse than
  run 36's.
- Run 39 is the first full pass on the fixed outline: from the floorplan (synthesis reused) to GDS, a
  sign-off run of every check but `rtl` and the scripts of `make signoff` (runs/fifth_flow_run.rst). It
  passes the function, logic, placement, grid, macro, power, IR, corner, parasitic and crossing checks,
  and fails setup and hold, slew, DRC and LVS, each listed in `signoff/pending`.
  The routing, clock, constraint, exception, goal, level and fault checks had not reported when these
  records were written, so the run has no verdict line.
- Detailed route: the router now runs three passes under jemalloc, which returns each batch's memory when
  it ends (runs/router_memory.rst). Run 39's passes took 38.8, 52.7 and 39.2 minutes and
  left 63,118, 15,901 and 13,965 violations. A single batch still peaks at 42 to 46.6 GB, so
  the route does not fit 48 GB without swap: run 39's first route was killed by the kernel at 42.7 GB
  with other work beside it, and the second ran with swap on as a guard. After the second pass the
  violations follow the cell density (3.7 a 10 um bin below 50% density, 62 at 70 to 80%, 83 at 80 to
  90%), with the worst bins in the line buffer's channel and along the pin edge (observe and fill
  input registers at 78 to 83%). Those are the placement fixes to make before a route that ends.
- The worst setup paths still end on the tracker's carry and allocation clock gates and context 4's
  element gate. The gate's clock pin is reached up to 196 ps before its flops' mean (`make
  clock-budget`, against a budget of 50 ps derived in the specification). Gate copies among their flops
  (run 40) met every clock budget but the mean insertion delay (350.9 against 320 ps), halved the hold
  cells and cleared clock pin slew, but lost 45 ps of setup at global route, so they are not in the flow
  (runs/clock_budget.rst).
- Each scan chain now ends on the flop nearest its own `scan_out` pin (3.8 to 5.8 um on run 39's
  placement, against up to 237.6 um), for the output setup that failed in run 36. It is in the flow
  from the next run (runs/scan_reorder.rst).
- The fill bound: the bench now drives fills on consecutive cycles, and the worst case is 21 cycles
  against 10. A change that checks each head group's first lanes against the window a stage earlier was
  reviewed before any RTL was written and not taken (design review F1 to F3), and so was a port select
  by age (F4 to F6).
- Sign-off's `rtl` check has not given a result in any run: it proves every point within about an hour
  and then runs on for hours past 50 GB. It is listed as a fault of the command (`tool:`), and it was not
  tried again in run 39, because the machine was not free of the router for the hour it needs. `make
  rtl-equiv` stands in for the synthesized netlist (runs/rtl_equivalence.rst), and sign-off's `equiv`
  check proves the final netlist equal to it.
- Hand-off: `make handoff RUN=N` builds the views for chip integration, with per-corner timing models
  whose derated figures match flat timing at every port (runs/handoff_views.rst). The integration notes
  (doc/integration.rst) and the interface's meeting points (doc/interface.rst) are written; the
  interface lists the meeting points that no bench phase shows and the weaknesses of the RTL found by
  reading and probes (packets on every cycle starve the tracker and the detector, a fill that serves an
  entry early does not cancel its request, a request taken in the cycle of its refused descriptor read
  still leaves, a straddle merge overwrites a carried value, and ranged and next-level head groups that
  cannot be taken go on as ordinary groups).
- CI (`.ci/run` with an empty HOME) on a clean clone of `1cb38ca` passed in 18 minutes: 3 passed, 0 failed (lock, design, bench 15 of 15, coverage, mutants with two survivors re-examined in runs/mutant_survivors.rst, the flow through placement with its checks, the starting utilization reported as open, the early sign-off and the four-state reset check). Later commits change records, pending rows, the README and the layout picture only.
- Run 42 (runs/sixth_flow_run.rst) is the first full run of the RTL of `c64d1ac`, from synthesis, with
  placement padding on flops, clock gates and clock buffers (runs/route_padding.rst), the scan chains
  ending at their pins, a first route of two passes and the new ECO stage (runs/eco_stage.rst). Setup at
  SS reads -77.1 ps placed, -149.3 ps on the tree and at global route, and -188.9 ps (TNS -13.9 ns)
  extracted after the first route, against run 39's -224.8 ps (TNS -52.0 ns). The first route left
  13,631 violations after two passes (run 39: 15,901 after its second), with a quarter fewer on the
  padded cells. The ECO's edits read -129.3 ps (TNS -1.22 ns), hold met and 124 transition misses
  (from 4,296) before the ECO's route, with the edited nets unextracted. The ECO's route took the
  violations from 13,631 to 45,731 in its first pass and back to 16,753 in its third, passes which route
  only the nets that the edits touched, and had not ended when these records were written, so run 42 has no final views and no sign-off run.
  Most of the ECO's cells were transition buffers for misses that appear only on the routed wires, so
  the global-route repair now keeps a 20% margin (not yet in a run). The ECO's first attempt had lost
  the router's patch shapes to the extraction, which now runs in a session of its own.
- Run 44 (runs/seventh_flow_run.rst) is the first run of the mended RTL, from synthesis, with the 20%
  transition margin at global route. Setup at SS reads -98.1 ps placed, -61.2 ps on the tree (run 42:
  -149.3), -105.4 ps at global route after the margin's repair, and -198.5 ps (TNS -44.2 ns) extracted
  after the first route, with hold met at both corners and 272 transition misses (run 42: 4,296). The
  ECO's edits then read -38.9 ps (TNS -0.55 ns) with 482 added cells (run 42: 3,060). The first route
  left 19,474 violations after two passes, 5,905 of them within 8 um of the pin edge. The ECO's route was
  running when these records were written, so run 44 has no final views and no sign-off run, and the
  sign-off figures above are still run 39's.
- The worst paths of run 42 end on the contexts' element gate enables, through their 46-bit range
  compares and about 400 ps of wire repeaters. The gate now opens on the PC hash match alone, since every
  read of the element registers waits for the update register (design review E1 to E5, commit
  `80949d1`).
- The fill bound has now missed three structures: run 38's window merge (placed timing), the early lane
  compare (area) and an age order at the port select, whose floor is 17 cycles for three head groups
  led by three repeats under any select order (design review F4 to F6). The best figure stays 21 cycles.
- Open: timing closure, a route that ends within the machine's memory, the clock budget, the fill bound
  and the release. The design is **not signed off**.

## Running it

The test command is `make ci`. It runs the sign-off command on the lock, the design description, the bench,
the mutants and coverage, takes the flow through global placement with its checks, runs the early sign-off
on the placed database, and runs the four-state reset check. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs |
| `make place` | synthesis, floorplan, pins, SRAM placement, taps, power grid, scan, placement and repair |
| `make cts` | the clock trunk, the tree below its taps and clock gates, the latency balance, the scan chains reordered by leaf clock net, each ending on its flop nearest its `scan_out` pin (`flow/scan_reorder.py`), slew repair, the SLVT swap of the cells on failing paths (`flow/vt_swap.tcl`; and setup repair of the worst endpoint when `CTS_REPAIR` names it), hold repair by buffer chains (`flow/hold_fix.tcl`) with each corner read under its own derates, and the tree's reports |
| `make route` | global route, slew repair and two rounds of hold chains on global-route parasitics, each with an incremental global route, two passes of detailed route under jemalloc, then fillers (no decaps: see `flow/detail_route.tcl`) |
| `make eco` | the ECO stage's edits on the routed database: extraction in its own session (`flow/eco_extract.tcl`), then transition, setup (sizing and threshold swaps) and hold repair on it, legalisation of the edited cells only, and the touched nets unrouted (`flow/eco.tcl`, runs/eco_stage.rst) |
| `make eco-route` | the router on the ECO's database, keeping the untouched wires, with `ECO_DRT_END_ITER` + 1 passes, then fillers |
| `make final` | from the ECO's routed database: net names, extracted parasitics, DEF, netlists, abstract LEF and the GDS |
| `make handoff RUN=N` | the hand-off views of the routed database in `build/handoff/`, with a `MANIFEST` that names run N, the commit and each file's checksum: GDS, abstract LEF, netlists without and with fillers (`bulkhead_ipf.v`, `bulkhead_ipf_lvs.v`), SPEF for SS, TT and FF, SDC for `func` and `shift`, Liberty models at SS aged and at TT and FF fresh (a late view for setup and an early one for hold, each corner in its own session, `flow/timing_model.tcl`), the pin order with its comparison against the LEF, the clock-layer report, and each model against the flat timing of its corner (`runs/handoff_views.rst`) |
| `make pin-order` | the hand-off pin order (`flow/pin_order.py`, from the routed database) against the pin positions of the hand-off LEF |
| `make setup` | installs `libjemalloc2` for the detailed router when it is missing |
| `make cases` | rewrites the bench cases in `tests/cases/` from the reference model |
| `make xprop` | four-state Icarus run: after reset, a script of packets, loads, misses, fills and credits with known payloads under high valid bits and unknown ones elsewhere, and no control output unknown through it (`make xprop-fails` also needs a failure without reset and with `fill_valid` unknown) |
| `make vt-share` | SLVT share of the placed cells |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | Verilator shift through the eight chains of the netlist written from `final.odb`: each chain's length at `scan_out` and every flop's content, QN inversions included, against the chain order traced on the database reordered after the clock tree (`scripts/scan_order.py`) |
| `make utilization` | standard-cell and SRAM area over the core area, on the macro-placed floorplan (target 53%) |
| `make clock-layers` | clock wire of `final.odb` by layer, trunk (the `clk` net and every net feeding a repeater or clock gate) apart from leaf nets, with wire below M6 within 1 um of a pin of the net (a standard cell's outline) counted as pin access; writes the clock-layer report `clock_layers.txt` |
| `make clock-budget` | register insertion delay and spread at SS, each clock gate's clock pin against its flops' mean, clock pin transition and hold cells on `4_cts.odb` (or `CLOCK_DATABASE=`), against the budgets of the specification (`scripts/clock_budget.tcl`) |
| `make rtl-equiv` | proves `synth.v` equal to the RTL (Yosys and ABC), cut at every register, clock gate and SRAM, as a stand-in for sign-off's `rtl` check, which gives no result on this block (`runs/rtl_equivalence.rst`) |
| `make signoff` | from a committed tree: the flow to GDS, `signoff run signoff/bulkhead_ipf.toml` and the six scripts above (xprop, scan shift, SLVT share, utilization, clock layers, RTL equivalence) |

Each of the project's scripts has a `-fails` target that feeds it a bad input (no reset, a valid input left unknown, an SLVT limit of
1%, a swapped pin pair in the floorplan and in the hand-off pin order, a cut and a swapped scan chain, doubled cell area, M3 on the clock trunk, an OR2
in place of an AND2 in the netlist) and passes only when the script fails.

Tools needed: the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` signs the
block off), OpenROAD and its OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and Debian's `libjemalloc2`, which `make setup`
installs. Build output goes to `build/`. The detailed router runs under jemalloc, which returns each
batch of routed tiles to the system when the batch ends; under glibc's allocator run 36's first pass
held 46 GB. Run 39's largest batch still held 46.6 GB, so the router needs the 48 GB machine to itself,
and swap as a guard: its first route was killed at 42.7 GB with other work beside it
(runs/router_memory.rst). Run 42 took 4 min for synthesis, 15 min to placement, about 15 min for the tree, 12 min for global route, 1 h 17 min for the first route's two passes and 20 min for the ECO's edits (runs/sixth_flow_run.rst). From the floorplan to GDS, run 39 took about 3 h 10 min, 2 h 17 min of it in
the router and fill, and the sign-off run without `rtl` gave its layout and timing checks within 23 minutes at 12 cores. Its
timing audits, which took about two hours in run 36, had not ended when these records were written.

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
