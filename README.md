# bulkhead-ipf

bulkhead-ipf is the indirect-index prefetch engine that sits beside the L2 controller of one four-core
cluster. It watches retired index loads and L2 misses, learns or is told where indirect arrays live, runs
ahead of the cores through the index arrays, and asks the L2 for the lines that the indices point to. The
block is one flat level, `bulkhead_ipf`, on ASAP7 at 900 MHz to the long-life (aged) grade, with 15 SRAM
macros. It is **not signed off**: see the targets below and `signoff/pending`.

![placed layout](runs/layout.png)

Run 15 after the clock tree and hold repair, drawn by `flow/layout_image.py` from its `4_cts.odb` (the
command of `make layout-image`): registers coloured by unit, the SRAMs in blue-grey, the pins on the left
edge.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, aged, OCV | no violation at 1.111 ns | -231.3 ps after placement (ideal clock, estimated wires); -438.4 ps on the built tree without setup repair and -479.5 ps at global route (run 15); -285.1 ps with repair of the worst endpoint (run 13). Not yet measured with extracted parasitics | runs 11, 13 and 15, runs/first_routed_run.rst |
| hold, FF fresh and SS aged | met | +0.3 ps (SS aged) and -4.6 ps (FF, 1 endpoint) after hold repair on the tree (estimated wires); -121.1 ps (SS aged) and -126.5 ps (FF) on global-route parasitics, 127 endpoints at SS | run 15, runs/first_routed_run.rst |
| SLVT share | at most 32% of cells | 3.4% on run 15's tree (the tree stage's report); 3.64% by `scripts/vt_share.py` on run 13's tree | runs 13 and 15 |
| starting utilization | 53% | 52.88% (cells and SRAMs over the core) | run 11's floorplan, `make check-floorplan` in CI |
| static IR drop | within 2% per rail | not measured: no run has finished detailed routing | runs/first_routed_run.rst |
| clock wire above the leaf level | M6 and M7 only | not measured on routed wires; 94.6% of the guide length above the leaf buffers on M6 and M7 in a global route of run 8's tree | runs/clock_tree.rst |
| throughput (`FIGURE requests_per_kcycle`) | at least 1,800 | 1,897 | bench `+test=workload`, CI on 556e4b5; sign-off function checks (`runs/signoff.csv`) |
| fill to first prefetch (`FIGURE fill_to_prefetch_cycles`) | at most 10 cycles | 8 cycles | bench, largest over all runs, CI on 556e4b5 |
| size | about 50,000 cells (estimate) | 129,751 cells after synthesis at `LANES` = 4; the sign-off size check passes against the planned 100,000 (at most 1.5 times); 197,553 cells on run 15's tree, 32,267 of them hold cells | runs/runs.rst, runs 10, 11 and 15 |

Figures come from the frozen RTL (commit `78c355a`) with the flow of runs 11, 13 and 15 unless the row
says otherwise.
Open items with their figures are listed in `signoff/pending`.

## What is closed and open

- RTL freeze: the RTL is frozen at commit `78c355a`. A later RTL change needs a reason from a report, a
  review or a failing test, and is recorded in the run table.
- Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review
  table with both reviews and the review of the Vt change (`doc/design_review.rst`), the reference model,
  the RTL at `LANES` = 4, the self-checking bench with its twelve runs, the constraints for both modes, and
  the flow from synthesis through global routing with its own checks. The detailed-route, final-view, GDS
  and hand-off stages are written and have not yet completed a run.
- Run 15 rebuilt everything from synthesis on an empty build folder and reached detailed routing. The
  router took 39, 67 and 52 minutes for its first three passes and left 59,801, 14,059 and 11,475
  violations. It was stopped there because it could not end within the session. It held 42 to 48 GB
  with up to 24 GB more in swap, since it keeps the results of up to 1,024 tiles until each batch ends.
  Two thirds of the violations are on M2 and M3, where the cells are reached, and the cells, taps and
  SRAMs cover 70.5% of the core on the tree with its hold chains (52.9% on the floorplan). The route stage now stops the router after its first pass (`DRT_END_ITER` = 0), so that a
  run reaches the GDS and the full sign-off run with the router's violations listed. Run 16 was meant to
  do that on run 15's global route, repeated its first pass exactly, ran into a second pass by a wrong
  setting and was stopped.
- Run 15's tree-stage netlist, hold chains included, passes sign-off's equivalence, crossings, structure,
  size and gate-level simulation (24 of 24) checks and the scan shift simulation through all eight chains.
- Hold repair now reads the fast corner under the fast role's derates, as sign-off does. That cut the hold
  cells from 44,082 (run 13) to 32,267 (run 15). Setup repair on the tree is left out for now.
- CI (`make ci`) on clean checkouts of `65e2310` and `f66a4d9` passed (the second in 19 minutes): the bench passes all twelve runs
  (1,897 requests per kcycle, fill to first prefetch 8 cycles), coverage reaches 99.7% of lines and 99.1%
  of branches with no exclusion, the mutant check catches 27 of 30 over all modules and 19 of 20 in
  control logic (bars 26 and 14), and the early sign-off passes on the globally placed database.
- The flow maps logic, flops and the clock to LVT since run 11 (the plan had RVT first): placed setup went
  from -315.0 to -231.3 ps and the clock latency from about 580 to 415 ps. Hold is repaired by our own
  script (`flow/hold_fix.tcl`) with chains of `BUFx2`, because the resizer's hold repair did not finish on
  this size.
- Run 10 (the RVT flow) reached detailed routing. Its first try was stopped by the kernel at 42 GB with
  fillers in the router's view, so fill now goes in after routing. The second try still held 41 to 43 GB
  and had not finished after nearly three hours, so a swap file was added to the machine (it is not part
  of the repository). No run has a routed database yet. Sign-off's function checks pass on the frozen
  RTL (figures in `runs/signoff.csv`), and its netlist checks passed on run 10's tree-stage database
  (equivalence, crossings, gate-level simulation 24 of 24, structure, size).
- Run 15 reached global route with setup -479.5 ps and hold -121.1 ps on its parasitics, and 412 gcells
  of overflow, most of it on M6 and M7. The worst hold misses hang on one leaf clock net that the global
  router took a long way round.
- A fault of the tree stage was found in run 15: SRAMs could hang below another SRAM's clock buffer, which
  clocked the detector's bank 3 SRAM 195 ps after the register mean. The tree stage is corrected. A trial
  of it on run 15's placement brought that SRAM to 82 ps after the mean, and no full run has it yet.
- Open: setup (the lanes' long paths into the filter and the filter window's clock gate enables), hold at
  the fast corner where setup caps the chain, data and clock pin transition, the clock-layer figure on
  routed wires, detailed routing (the router's run time and memory on this size), GDS, IR, DRC, LVS, the
  full sign-off run and `make signoff`, and the head-group timing case listed in the review table. Each
  stands in `signoff/pending` with its figure.
- The design is **not signed off**.

## Running it

The test command is `make ci`. It runs the sign-off command on the lock, the design description, the bench,
the mutants and coverage, takes the flow through global placement with its checks, runs the early sign-off
on the placed database, and runs the four-state reset check. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs |
| `make place` | synthesis, floorplan, pins, SRAM placement, taps, power grid, scan, placement and repair |
| `make cts` | the clock trunk, the tree below its taps and clock gates, the latency balance, slew repair (and setup repair of the worst endpoint when `CTS_REPAIR` names it), hold repair by buffer chains (`flow/hold_fix.tcl`) with each corner read under its own derates, and the tree's reports |
| `make route` | global route, detailed route, then fillers (no decaps: see `flow/detail_route.tcl`) |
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
routing held 42 to 48 GB in run 15 with up to 24 GB more in swap, so the machine needs about 70 GB of
memory and swap together.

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
