# bulkhead-ipf

bulkhead-ipf is the indirect-index prefetch engine that sits beside the L2 controller of one four-core
cluster. It watches retired index loads and L2 misses, learns or is told where indirect arrays live, runs
ahead of the cores through the index arrays, and asks the L2 for the lines that the indices point to. The
block is one flat level, `bulkhead_ipf`, on ASAP7 at 900 MHz to the long-life (aged) grade, with 15 SRAM
macros. It is **not signed off**: see the targets below and `signoff/pending`.

![routed layout](runs/layout.png)

Run 44's routed block, drawn by `flow/layout_image.py` from its `final.odb` with the ECO route's violation
report (`make layout-image LAYOUT_DATABASE=build/flow/bulkhead_ipf/final.odb
LAYOUT_DRC=build/flow/bulkhead_ipf/5_3_eco_route_drc.rpt`): registers coloured by unit, other cells grey,
the SRAMs in blue-grey, the pins on the left edge, and the router's 15,468 remaining violations in red.
14,330 of them lie in one patch of the pin edge, within 20 um of the pins and between y = 160 and 240 um,
on the detector's registers (brown) beside the pins of observe ports 1 to 3, and 758 elsewhere along the
pin edge; the rest of the die holds 380, 290 of them in the line buffer's channel
(runs/seventh_flow_run.rst).

## Targets

Figures are run 44's sign-off run unless the row says otherwise: the RTL of commit `8a99369` (the fault
mends and the 24-entry leaf queues) through the flow of commit `b3eda4c` to GDS, including the ECO stage,
judged by `signoff run` at commit `ba6550f` (runs/seventh_flow_run.rst). The RTL on main is that of
run 48 (`87e0d65`), whose layout has not yet been signed off; rows marked run 48 come from it
(runs/ninth_flow_run.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, aged, OCV | no violation at 1.111 ns | -308.5 ps at SS with extracted parasitics (424 of 53,638 endpoints, TNS -28.71 ns), -74.7 ps at TT (2 endpoints), met at FF (+23.3 ps); the shift mode meets. The worst paths run through the routing patch at the pin edge: from the input `obs1_addr[34]` (45.3 fF on the port net, then five hold buffers) to its register, and into a context's `update` register and the detector's load registers, each through one wire stage of 250 to 270 ps | run 44 |
| hold, FF fresh and SS aged | met | met in both modes at every corner: +19.5 ps at SS, +19.6 ps at TT and +9.1 ps at FF | run 44 |
| SLVT share | at most 32% of cells | 9.46% of the routed cells (`make vt-share` on `final.odb`) | run 44 |
| starting utilization | 53% | **55.47%** for the RTL on main, with its fault mends, 24-entry leaf queues, per-port head queue room and the first lines of ranged head groups (run 47: 54.55%, run 44: 54.08%), listed in `signoff/pending` (`start_utilization`), which `make check-floorplan` reports as open and `make utilization` fails. The die is the largest that the outline rules and the die-area goal allow (runs/leaf_queue_depth.rst). The frozen netlist read 52.98% (run 39) | run 48 |
| die | exactly 1.6:1, at most 48,400 um2 | 172.800 x 276.480 um, 47,775.7 um2 (`make check-floorplan`) | run 44 |
| static IR drop | within 2% per rail | VDD 1.56% (10.9 mV), VSS 1.63% (11.4 mV), sign-off `ir` | run 44 |
| clock wire above the leaf level | M6 and M7 only | 1,955.7 um off M6 and M7 on 462 of 2,026 trunk nets (`make clock-layers` on `final.odb`) | run 44 |
| clock insertion delay, spread and gate offsets at SS (`make clock-budget`) | 320, 75 and 50 ps (specification) | 453.9 ps mean, 55.4 ps spread (met), a gate's clock pin up to 192.5 ps before its flops' mean, on the tree; 229 clock pins over 60 ps there. Gate copies among their flops (run 40) met every budget but the mean (350.9 ps) and lost 45 ps of setup, so they are not in the flow (runs/clock_budget.rst) | run 44's tree |
| throughput (`FIGURE requests_per_kcycle`) | at least 1,800 | 1,895 with each pair's line on a port drawn at random (1,853 on average over eight other draws, the lowest 1,801; runs/leaf_queue_depth.rst) | sign-off's bench check in run 44's sign-off run |
| fill to first prefetch (`FIGURE fill_to_prefetch_cycles`) | at most 10 cycles | 21 cycles in `+test=fills`, from a next-level head group followed on the next cycles by three leaf head groups on its port. Head groups led by window repeats and passed by later fills give up to 19, one head group alone behind three repeats 11, `+test=ranged` 9 (a carried pair whose first line the window drops, so that its second line goes in the next group), and every other run 8. Sign-off's goal `bench_max_fill_to_prefetch_cycles` fails on 21 and is listed in `signoff/pending`; three structures have missed it (design review F1 to F6) | sign-off's bench check in run 44's sign-off run |
| size | about 50,000 cells (estimate) | 133,861 cells after synthesis at `LANES` = 4, which the sign-off size check passes against the planned 100,000 (at most 1.5 times); 162,299 placed, 14,997 hold cells on the tree. The RTL on main gives 139,703 at the flow's synthesis (run 48; run 47's read 135,826 and run 44's 133,846 there) | run 44 |
| detailed route | no violation, on the machine's 48 GB | 15,468 router violations after the ECO's route (five passes, 3 h 15 min, peak 46.9 GB), 19,474 after the first route's two passes (1 h 28 min, peak 47.4 GB) | run 44, runs/router_memory.rst |
| routing, DRC and LVS | clean | no open net; sign-off's routing check counts 15,379 rule markers and 4,807 shorts, DRC fails 17 of its 20 items (1,167 markers) on rules that stock blocks do not break, and LVS finds 229 shorts (run 39: 870), all at the router's unresolved violations | run 44 |
| clock pin transition | at most 60 ps | 129.1 ps at TT, 154 of 26,068 clock pins over, in both modes | run 44 |

## What is closed and open

- RTL freeze: the RTL was frozen at commit `78c355a`. A later change needs a reason from a report, a
  review or a failing test, and is recorded in the run table. The RTL on main (`87e0d65`, laid out by
  run 48) has two changes after run 44's `8a99369`, each with bench phases that failed before it:
  - a head group waits only for the queues of the ports that its elements use, so that a port without
    credits and with a full head queue no longer holds back the other port's head words, and a ranged or
    next-level head group that meets a full queue or too few tracker entries keeps its head status, guard
    and port priority for what it owes (`fills` phases 26 to 31, `ranged` phases 6 to 11,
    runs/eighth_flow_run.rst);
  - a ranged head group holds the pairs of its first `LANES` asked elements and sends the first line of
    each before any walk, so that a leading pair that gives no line no longer makes the group's first
    request wait for another line's walk (`ranged` phases 12 and 13: edge 56 and 19 before, 8 after;
    runs/ninth_flow_run.rst).

  The RTL of run 44 has these changes after run 42, each with a bench phase that failed before it:
  - a context's work register is cleared in reset, so a reset of one low edge stops it (`reset` phases
    5 to 12);
  - a next-level request whose descriptor is invalid takes no entry and reaches no port, and an entry
    times out at its stated edge whatever its descriptor read (`config` phases 11 and 12);
  - a head group cut short by a full leaf or head queue keeps its head status, guard and port priority
    for the words it owes (`fills` phases 23 to 25);
  - the leaf queues hold 24 entries a port and an ordinary group's lane j needs j + 2 free entries, for
    the workload with random ports (1,679 before, 1,895 after; runs/leaf_queue_depth.rst);
  - the element gate opens on the PC hash match alone (design review E1 to E5, `edges` phase 7).

  Earlier changes after freeze: the filter's window and write queue (`7bf78aa`, `d0e4cb3`,
  runs/filter_spare_slots.rst) and the tracker's merge compares (`c64d1ac`, runs/tracker_enables.rst).
- Outline: the die is fixed at 172.800 x 276.480 um, exactly 1.6:1 and 47,775.7 um2 against the
  die-area goal of 48,400 um2, with the derivation in the specification ("Outline at RTL freeze").
  `make check-floorplan` holds it.
- Run 44 is the first layout of the mended RTL, from synthesis to GDS through the ECO stage, and its
  sign-off run is the block's current sign-off figure (runs/seventh_flow_run.rst). The run's checks were
  split in two, each with its own output folder: lock, design, coverage and mutants, and then every other
  check but `rtl` on the final database.
  - Passed: lock, design, bench (15 of 15), coverage, mutants (two survivors, runs/mutant_survivors.rst),
    size, equiv, structure, crossings, gate-level simulation of the final netlist (24 of 24), placement,
    macros, grid, power, IR, corners and parasitics; frozen, rebuilt and antenna have nothing to judge.
    The clock, constraint and exception audits pass but for clock pin transition: `sdc` (22 of 22),
    `constrained` (19 of 19) and `exceptions` (3 of 3), and `clocks` 8 of 10.
  - Open, each listed in `signoff/pending` and none failing outside it: setup at SS and TT, transitions
    (253 pins over 100 ps at SS), clock pin transition (154 pins over 60 ps at TT), routing (no open
    net, 15,379 rule markers and 4,807 shorts), DRC (17 of 20 items), LVS (229 shorts) and the fill
    bound goal. `levels` and `faults` have nothing to judge.
  - The project's scripts on run 44: `make vt-share` (9.46%), `make scan-shift` (eight chains of 3,258
    and 3,259 flops, none failing), `make xprop` and `make rtl-equiv` (54,477 of 54,477 points proved)
    pass; `make clock-layers` (1,955.7 um) and `make utilization` (54.08%) fail, both listed.
- The pin edge is the block's open cause. After the ECO's five passes, 14,330 of the 15,468 router
  violations lie in one patch beside the pins of observe ports 1 to 3, where the placer packed the
  observe input registers, their hold buffers and the detector's registers against the 1,218 pins of the
  left edge (a pin every 0.219 um). The same patch holds the worst setup paths, whose nets the router
  detoured (one stage of 250 to 270 ps, 45.3 fF on a port net), and 203 of the 253 transition misses.
  Away from it the ECO's route left 380 violations on the whole die, and setup after the ECO's edits read
  -38.9 ps before the route. The fix is a density limit along the pin edge at global placement: a trial
  on run 44's netlist (run 45, placement only) takes the strip from 53 to 80% density to 28 to 42% and
  placed setup from -98.1 to -69.6 ps (TNS -31.9 to -9.71 ns), and is in the flow from run 46 on
  (`PIN_EDGE_REGION_UM`, runs/seventh_flow_run.rst).
- Runs 46 and 47 laid out the head-group mend (runs/eighth_flow_run.rst). Run 46 (`f79e248`) reached
  the global route with an overflow of 116 in the strip beside line buffer bank 0. Run 47 (`269c5e2`)
  found the word ports in the slices, and its global route did not converge: an ad-hoc global route read
  an overflow of 3,486, nearly all around line buffer banks 0 and 2, where the placer had packed the
  strip between the die edge and the left column to 58% (83% in the densest 5 um tile).
- Run 48 lays out the RTL on main (`87e0d65`) with the strip widened from 21.6 to 30.24 um
  (runs/ninth_flow_run.rst). Its global route converged with no overflow (34.47% of the routing
  resources used, 1.756 Mum of wire). Setup reads -148.1 ps placed (TNS -88.6 ns), -117.1 ps on the tree
  (TNS -30.3 ns) and -192.1 ps after the global route's repair (TNS -89.4 ns), with hold met at both
  corners. The worst paths run from the extraction's S5 registers through the request stage to the filter
  SRAMs (run 47's worst family, now 544 um of path) and from the job register through the take to the
  tracker's bitmaps and the new first-line marks, whose 256 flops deepened the take's buffer tree. The
  clock spread on the tree is 112.9 ps (run 47: 88.1), since the wider strip drew part of contexts 0, 1
  and 4 down the left edge. A density limit on the strip was tried at placement and made setup worse
  (-166.0 ps), so it is not in the flow. The detailed route's first pass took 1 h 12 min, peaked at
  47.0 GB and left 73,320 violations; the second pass was stopped at 20% to write these records, so no
  routed database, ECO or sign-off exists for this RTL yet. `runs/layout_run48_grt.png` draws run 48's
  global-routed database.
- The tree stage's hold rounds now legalise with a search of 1000 by 200 um (`4f14fe7`): run 46's first
  try stopped with DPL-0036 on three slice flops in the strip beside bank 0, which the hold chains pack
  to about 75%.
- ECO route: the first pass on the routed database took the first route's 19,474 violations to 67,764,
  and the next four brought them to 15,468, in 3 h 15 min. The ECO's setup gain (-198.5 to -38.9 ps
  before its route) did not survive the route, since the repaired nets in the patch were rerouted
  around it.
- Clock budget: the mean insertion delay (453.9 ps against 320), the gate offsets (192.5 ps against 50)
  and clock pin transition (229 pins over 60 ps on the tree) are open. The spread meets (55.4 ps).
- The fill bound has missed three structures: run 38's window merge (placed timing), the early lane
  compare (area) and an age order at the port select, whose floor is 17 cycles for three head groups
  led by three repeats under any select order (design review F1 to F6). The best figure stays 21 cycles.
- Sign-off's `rtl` check has not given a result in any run: it proves every point within about an hour
  and then runs on for hours past 40 GB, in six tries with the command at 1.6d. It is listed as a fault
  of the command (`tool:`). It was not tried on run 44: the ECO's route and then the sign-off run held the
  machine until an hour before this record was written, less than the check has run in any try. `make rtl-equiv` stands
  in for the synthesized netlist (runs/rtl_equivalence.rst), and sign-off's `equiv` check proves the
  final netlist equal to it.
- Hand-off: `make handoff RUN=N` builds the views for chip integration, with per-corner timing models
  whose derated figures match flat timing at every port (runs/handoff_views.rst, on run 39). It was not
  run on run 44. The integration notes (doc/integration.rst) and the interface's meeting points
  (doc/interface.rst) are written; the interface lists the meeting points that no bench phase shows and
  the weaknesses of the RTL found by reading and probes (packets on every cycle starve the tracker and
  the detector, a fill that serves an entry early does not cancel its request, a request taken in the
  cycle of its refused descriptor read still leaves, a straddle merge overwrites a carried value, the
  rest of a ranged head group's pair holds its tracker entry until the walk slot and its second line's
  head queue are free, a ranged head group whose first lines the window drops waits for the walk slot for
  its next request, and at `LANES` = 6 the cut-short head groups of `fills` phase 23 miss the fill bound).
- CI (`.ci/run` with an empty HOME) on a clean clone of `772106f` passed in 33 minutes: 3 passed,
  0 failed (lock, design, bench, coverage, mutants in 1,972 s, the flow through placement with the pin
  edge cap and its checks, the starting utilization reported as open, the early sign-off and the
  four-state reset check). It ran beside run 48's detailed route (on `87e0d65` beside the tree stage it
  took 28 minutes), so both are past the 20 minutes that CI aims at, the mutant check the longest. Later
  commits change records and the README only.
- Open: timing closure, a route that ends clean within the machine's memory, the clock budget, the fill
  bound, the starting utilization and the release. The design is **not signed off**.


## Running it

The test command is `make ci`. It runs the sign-off command on the lock, the design description, the bench,
the mutants and coverage, takes the flow through global placement with its checks, runs the early sign-off
on the placed database, and runs the four-state reset check. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs |
| `make place` | synthesis, floorplan, pins, SRAM placement, taps, power grid, scan, global placement with a density cap on the pin edge beside the observe ports, placement and repair |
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
held 46 GB. A batch still peaks at 46 to 47.4 GB (run 44), so the router needs the 48 GB machine to
itself, with swap as a guard: run 39's first route was killed at 42.7 GB with other work beside it
(runs/router_memory.rst), and run 44's routes used at most 1.9 GB of swap. Run 44 took 14.5 min from
synthesis to placement, 20 min for the tree, 1 h 13 min for global route (most of it in the transition
repair at a 20% margin), 1 h 28 min for the first route's two passes, 22 min for the ECO's edits, 3 h
20 min for the ECO's route (five passes), and 6 min for the final views and the GDS: about 7 h 5 min in
all at six threads, the router at 12 (runs/seventh_flow_run.rst). Run 48 took 22 min from synthesis to
placement, 30 min for the tree, 1 h 34 min for the global route and 1 h 12 min for the router's first pass
(runs/ninth_flow_run.rst). Run 44's sign-off run without `rtl` gave
every layout and timing check but the audits within 26 minutes at 10 cores, and the function checks
(mutants the longest) within 19 minutes at 6. The timing audits (clocks, sdc, constrained,
exceptions) ended at 66 minutes and the routing check at 90 minutes.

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
