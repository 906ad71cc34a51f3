Seventh flow run (run 44)
=========================

Run 44 is the first run of the mended RTL (commit ``8a99369``): the context's work register cleared in
reset, the tracker's next-level validity check and timeout, head groups that keep their status at a full
queue, 24-entry leaf queues and the element gate on the PC hash match (README, RTL freeze). It ran from
synthesis with the flow of run 42 and the 20% transition margin at global route (``GRT_SLEW_MARGIN_PCT``),
at six threads and the router at 12, with a 40 GB swap file on as a guard. The placed design is listed
as 54.08% starting utilization (runs/leaf_queue_depth.rst).

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ns)
     - hold slow / fast (ps)
     - run 42
   * - placement (ideal clocks)
     - -98.1
     - -31.9
     -
     - -77.1
   * - tree, before the SLVT swap
     - -175.6
     - -138.5
     -
     - not recorded
   * - tree, after SLVT swap and hold repair
     - -61.2
     - -2.24
     - +22.5 / +12.7
     - -149.3
   * - global route, before repair
     - -69.4
     -
     - -10.3 (slow role)
     -
   * - global route, after transition repair at a 20% margin
     - -105.4
     -
     - -11.3 (slow role)
     -
   * - global route, after two hold rounds
     - -105.4
     - -20.9
     - +23.6 / +11.8
     - -149.3

The placed worst paths moved from the tracker and extraction's queue room to the filter's lookup
(``u_filter.gen_bank[0].u_sram.u_macro/addr_in[0]`` at -98.1 ps, its slot match registers at -70.9) and
the request stage's new leaf rows (``gen_row[0..5].line_q[45]`` at -55.4). On the tree the worst paths
run from ``u_extract.s5_valid`` to the filter SRAM's address (-61.2 ps) and from ``u_extract.s5_line`` to
the clock gates of the leaf rows (-54.2 ps). No path ends on a context's element gate or ``update``
register any more.

Element gate (design review E2)
-------------------------------

Slack of each context's ``update`` D pin and element gate enable at SS, read with
``find_timing_paths`` on the stage's database (estimated wires, ideal clocks on placement and propagated
on the tree):

.. list-table::
   :header-rows: 1

   * - context
     - update D, placed
     - enable, placed
     - update D, tree
     - enable, tree
   * - 1
     - +297.1
     - +558.8
     - +207.2
     - +359.5
   * - 2
     - +227.6
     - +699.8
     - +181.3
     - +448.8
   * - 4
     - +319.0
     - +620.5
     - +234.5
     - +422.2

Run 42's tree had its worst paths on these enables at -149.3 ps. ``update`` D meets with room on the
tree, so the registered range result that the review held in reserve is not needed.

Clock budget on the tree
------------------------

``make clock-budget`` on ``4_cts.odb``:

::

    FIGURE register_latency_slow_ps mean 453.9 min 432.1 max 487.6 spread 55.4 sigma 8.3 (26068 flops)
    FAIL register insertion delay at SS 453.9 ps against a budget of 320.0 ps
    PASS register arrival spread at SS 55.4 ps against a budget of 75.0 ps
    FIGURE gate_offset_slow_ps mean 99.7 min 73.1 max 192.5 (312 gates over 21480 flops, 312 over 50.0 ps)
        192.5 ps u_extract.u_s3_gate.u_icg (519 flops, clock pin at 270.0 ps)
    FIGURE clock_pin_slew_ps 115.0 at u_filter.gen_bank[1].gen_queue[4].line_q[26]_reg/CLK (229 pins over 60 ps)

Hold repair on the tree added 14,997 cells in three rounds (run 42: 16,596).

Global route
------------

No overflow (M3 at 65.3% of its resource, M2 at 47.2%). The transition repair at a 20% margin
(``GRT_SLEW_MARGIN_PCT``) took 3,261 misses to 20, and hold needed 484 cells in two rounds:

::

    before repair: setup wns -69.4 ps, hold wns -10.3 ps (slow role), slew violations 3261
    after slew repair: setup wns -105.4 ps, hold wns -11.3 ps, slew violations 20
    after hold round 2: setup wns -105.4 ps, hold wns 4.0 ps (slow role), cells added 484

The margin cost 36 ps of setup at this stage, on the filter's slot match registers from
``u_extract.s5_valid`` and on the tracker's ``bitmap`` registers from ``u_extract.front`` (-105.2 ps), a
D-pin path that the tracker's new descriptor check joins. The stage took 1 h 13 min (run 42: 12 min),
most of it in the single-threaded ``repair_design`` with the margin. Synthesis to placement took 14.5
min and the tree stage 20 min.

First route
-----------

Two passes, as in run 42, at 12 threads under jemalloc with the swap file on:

::

    [INFO DRT-0199]   Number of violations = 68709.
    [INFO DRT-0267] cpu time = 06:53:04, elapsed time = 00:36:41, memory = 4823.93 (MB), peak = 47257.71 (MB)
    [INFO DRT-0199]   Number of violations = 19474.
    [INFO DRT-0267] cpu time = 16:39:39, elapsed time = 01:28:11, memory = 4623.27 (MB), peak = 47397.56 (MB)

Run 42 left 60,457 and 13,631. Of the 19,474, 8,635 are end-of-line keep-out, 3,948 metal spacing and
2,894 shorts. 5,905 lie within 8 um of the pin edge (run 42: 1,769) and 1,961 in the line buffer's
channel (x = 50 to 57 um; run 42: 2,262). The pin edge is now the main cause: the band of red along the
left edge in ``runs/layout.png`` is the observe and fill input registers, whose density the placement
does not yet limit. The route's peak of 47.4 GB is above run 42's 46.0 GB.

ECO stage
---------

``5_2_eco.txt``, the first line read on the extracted routed database as sign-off reads it:

::

    routed         setup_slow_ps  -198.5 setup_tns_ns   -44.21 hold_slow_ps   17.5 hold_fast_ps    3.7 slew_violations 272 cap_violations 0
    after slew     setup_slow_ps  -155.0 setup_tns_ns   -51.64 hold_slow_ps   17.5 hold_fast_ps    3.7 slew_violations 37 cap_violations 0
    after setup    setup_slow_ps   -38.9 setup_tns_ns    -0.55 hold_slow_ps   17.5 hold_fast_ps    3.7 slew_violations 35 cap_violations 0
    after hold     setup_slow_ps   -38.9 setup_tns_ns    -0.55 hold_slow_ps   19.0 hold_fast_ps    9.0 slew_violations 35 cap_violations 0
    instances added 482 resized 1184 moved 0; nets unrouted 3096; 1351 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 42
     - run 44
   * - transition misses on the routed wires
     - 4,296
     - 272
   * - setup after the first route, extracted
     - -188.9 ps, TNS -13.9 ns
     - -198.5 ps, TNS -44.2 ns
   * - hold after the first route, SS and FF
     - +5.7 and -6.1 ps
     - +17.5 and +3.7 ps
   * - cells added by the ECO (transition, hold)
     - 3,060
     - 482 (354, 128)
   * - cells resized by the ECO
     - 1,498
     - 1,184 (918 of them threshold swaps in setup repair)
   * - setup after the ECO's edits
     - -129.3 ps, TNS -1.22 ns
     - -38.9 ps, TNS -0.55 ns
   * - nets unrouted for the ECO's route
     - 4,771
     - 3,096

The transition margin at global route did what it was for: the routed wires have 272 transition misses
instead of 4,296, and the ECO adds a sixth of run 42's cells. Setup after the edits is -38.9 ps, the best
figure of any run, with the edited nets still unextracted.

ECO route
---------

``make eco-route`` on ``5_2_eco.odb``: five passes (``ECO_DRT_END_ITER`` = 4) at 12 threads under
jemalloc, 3 h 15 min in the router, peak 46.9 GB, with at most 1.9 GB of the swap file in use:

::

    [INFO DRT-0199]   Number of violations = 67764.     pass 0, 39.8 min
    [INFO DRT-0199]   Number of violations = 36071.     pass 1, 44.0 min
    [INFO DRT-0199]   Number of violations = 32489.     pass 2, 44.0 min
    [INFO DRT-0199]   Number of violations = 17152.     pass 3, 46.5 min
    [INFO DRT-0199]   Number of violations = 15468.     pass 4, 21.3 min

The first pass on the routed database took the 19,474 violations of the first route to 67,764, as in run
42 (13,631 to 45,731), and the repairing passes brought them to 15,468. Where they lie, read from
``5_3_eco_route_drc.rpt`` by the lower left corner of each marker:

.. list-table::
   :header-rows: 1

   * - place
     - violations
   * - within 8 um of the pin edge (x < 8 um)
     - 12,623
   * - within 20 um of the pin edge
     - 15,088
   * - of those, between y = 160 and 240 um
     - 14,330
   * - the line buffer's channel (x = 50 to 57 um)
     - 290
   * - the rest of the die
     - 90

By kind: 6,124 end-of-line keep-out, 5,177 shorts, 1,513 metal spacing, 1,322 end-of-line spacing and
1,050 cut spacing; by layer M3 5,583, M4 3,350, M2 3,007 and M5 1,848. Away from the pin edge the ECO's
repairing passes cleared the die: the line buffer's channel fell from 1,961 to 290, and the rest of the die
holds 90. What is left is one patch of the pin edge, 3 to 9 um in from the pins and between y = 160 and
240 um, beside the pins of observe ports 1 to 3 (``obs1_value`` to ``obs3_value`` in
``flow/pin_order.txt``). The nets named most often in those markers are cell nets, hold-buffer nets
(7,184 markers), the detector's ``entries`` registers (1,783), the observe ports' value and address nets
and their registers, and the leaf clock nets of the detector's window gates (778).

The layout picture (``runs/layout.png``, drawn from ``final.odb`` with ``5_3_eco_route_drc.rpt``) shows
the same patch in red, on the detector's registers (brown), which the placer put in a band along the pin
edge from y = 160 to 240 um. On the placed database (``3_place.odb``, cells counted by centre in bins of
2 x 20 um, the top bin left out as it holds only a few rows) the column 2 to 4 um from the pins stands
at 92 to 110% of the bins' area along the whole edge, with the fill and observe input registers (550 and
467 flops) and 463 port buffers, and the columns from 4 to 14 um at 46 to 77%, with one bin at 94% (x = 4
to 6 um, y = 160 to 180 um), holding the context and detector registers.

Final views
-----------

``flow/final.tcl`` on ``5_3_eco_route.odb``, with its own extraction at SS:

::

    setup_wns_ps -308.5
    setup_tns_ps -28711.5

The ECO's edits had read -38.9 ps (TNS -0.55 ns) with the edited nets unextracted. The routed and
extracted result is worse, and its worst paths run through the patch at the pin edge:

- ``obs1_addr[34]`` to ``u_observe_in.obs_addr_q[82]``, -308.5 ps: the input port drives 45.3 fF (182 ps
  of transition at the pin) to its port buffer, and the path then takes a repeater and five hold
  buffers (about 300 ps) to the register;
- ``u_observe_in.obs_pc_hash_q[13]`` and ``[1]`` to the detector's ``gen_load[0..1].elem64`` and
  ``value`` registers, -184.5 to -169.7 ps, through a ``BUFx12f`` stage of 246.9 ps on a long wire;
- ``u_context.gen_context[2].address[12]`` to ``update``, -216.9 ps, through a repeater of 271.8 ps on
  48.4 fF.

The wire delays of 250 to 270 ps on single stages are the rerouted nets of the congested patch, which the
ECO's estimate did not see.

GDS: ``make final`` wrote ``final.gds`` (klayout, 36 s).

Sign-off
--------

The sign-off run was split in two, each with its own output folder, at commit ``ba6550f`` (the RTL and
flow of run 44, the tree clean):

::

    signoff run signoff/bulkhead_ipf.toml --only lock,design,coverage,mutants -j 6 --out build/signoff/run44_function
    signoff run signoff/bulkhead_ipf.toml --only bench,size,equiv,gatesim,structure,crossings,frozen,placement,
        macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
        exceptions,rebuilt,levels,goals,faults -j 10 --out build/signoff/run44

The first started when the ECO's route ended, beside the final views; the second when the GDS was
written. ``rtl`` was left out (``signoff/pending``), so neither run gives a verdict line. The checks in the
order they ended, with times from the start of each run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 1107 s

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 87 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  placement    4 of 4 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  crossings    2 of 2 items passed, 262 s
    PASS  grid         7 of 7 items passed, 277 s
    PASS  gatesim      24 of 24 items passed, 517 s
    OPEN  drc          3 of 20 items passed, 973 s
    OPEN  lvs          6 of 7 items passed, 1055 s
    PASS  power        3 of 3 items passed, 1208 s
    PASS  macros       15 of 15 items passed, 1311 s
    OPEN  electrical   7 of 13 items passed, 1472 s
    PASS  parasitics   3 of 3 items passed, 1478 s
    OPEN  slack        34 of 36 items passed, 1482 s
    PASS  corners      11 of 11 items passed, 1483 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  exceptions   3 of 3 items passed, 3978 s
    PASS  constrained  19 of 19 items passed, 3979 s
    OPEN  clocks       8 of 10 items passed, 3980 s
    PASS  sdc          22 of 22 items passed, 3980 s
    OPEN  routing      4 of 39 items passed, 5419 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PARTIAL bulkhead_ipf (not signed off): 16 passed; open: routing, drc, lvs, slack, clocks,
        electrical, goals; ...

Every item that failed is on the pending list, and nothing failed outside it. There is no verdict line,
since ``rtl`` was left out and the checks ran in two parts. The routing check finds no open net and 15,379 rule markers
(end-of-line keep-out 6,124, shorts 5,233, metal spacing 1,405, end-of-line spacing 1,321, cut spacing
1,049, cut shorts 247) with 4,807 shorts; the DRC deck's 17 failing items hold 1,167 markers. The clocks
check fails only clock pin transition: 154 of 26,068 pins over 60 ps at TT, the worst 129.1 ps at
``u_filter.gen_bank[1].gen_queue[0].line_q[33]_reg/CLK``. Sign-off's figures line gives 82.1 mW of power
on the workload and 1.42 m of wire.

Worst slack by mode and corner (the first path of each of sign-off's reports):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - -308.5 ps (424 of 53,638 endpoints, TNS -28.71 ns)
     - +19.5 ps
   * - func, TT
     - -74.7 ps (2 endpoints)
     - +19.6 ps
   * - func, FF
     - +23.3 ps
     - +9.1 ps
   * - shift, SS / TT / FF
     - +6,190.5 / +6,388.1 / +6,455.5 ps
     - +19.5 / +19.6 / +9.1 ps

Against run 39, the last earlier sign-off run, hold now meets at every corner (run 39: 1, 1 and 12
endpoints), the LVS shorts fell from 870 to 229, and the DRC deck fails 17 of 20 items against 15 of 18.
Setup is 84 ps worse at its worst point (run 39: -224.8 ps) and better in total (TNS -28.7 against
-51.9 ns, 424 against 840 endpoints). The slew item fails on 253 pins at SS, 136 at TT and 110 at FF
(run 39: 3,985, 49 and 39), the worst 810.0 ps at ``wire20450/A``. Of the 253 at SS, 192 cell pins lie
at x < 20 um and y = 150 to 250 um and 11 are pins of observe ports 1 and 2, 14 lie elsewhere, and 36
register pins were not found by name by the script that located them. IR drop is 1.56% on VDD and 1.63%
on VSS.

The project's scripts on run 44's final database (``make`` with ``VT_DATABASE`` set to ``final.odb``):

::

    PASS vt-share       SLVT share 9.46% is at most 32.00%
    FAIL clock-layers   trunk wire off M6 and M7: 1955.7 um, on 462 of 2026 trunk nets
    PASS scan-shift     eight chains of 3,258 and 3,259 flops (26,068), none failing
    FAIL utilization    54.08% is not within 0.5 of 53.0%   (listed: start_utilization)
    PASS xprop
    PASS rtl-equiv      netlist equal to the RTL at 54477 of 54477 points

``make handoff`` was not run on run 44, and sign-off's ``rtl`` check was not tried: the ECO's route held
the memory, and the sign-off run followed it until an hour before this record was written, less than
the ``rtl`` check has run in any try.

Pin edge trial (run 45, placement only)
---------------------------------------

The patch at the pin edge holds the router's violations, the worst setup paths and most transition
misses of run 44, so the next placement limits the cell density there. Global placement now gets a
blockage with a density limit (``create_blockage -max_density``) over the strip of the pin edge beside
the observe ports, ``PIN_EDGE_REGION_UM`` = 1.296 130.0 16.0 256.0 (x0 y0 x1 y1, the core's left edge
to 16 um, y = 130 to 256 um), at ``PIN_EDGE_MAX_DENSITY_PCT`` = 45, and removes it once the cells are
spread (``flow/global_place.tcl``). A first try that kept the blockage stopped in the first legalisation
(DPL-0036 on 160 cells, port buffers among them): the legaliser takes a blockage with a density limit as
a full one.

Run 45 took run 44's synthesis, floorplan and scan flops, and ran ``make 3_place.odb`` with the new
global placement into a build folder of its own. Placed timing at SS (ideal clocks, estimated wires):

.. list-table::
   :header-rows: 1

   * - figure
     - run 44
     - run 45
   * - after global placement, before repair
     - -807.6 ps
     - -756.1 ps
   * - placed WNS
     - -98.1 ps
     - -69.6 ps
   * - placed TNS
     - -31.9 ns
     - -9.71 ns
   * - failing endpoints
     - 1,288
     - 561
   * - cells
     - 162,299
     - 162,822

The worst placed paths are the same as run 44's, from ``u_extract.s5_valid`` to the filter SRAM's address
and slot match registers (-69.6 ps). Cell area over bin area on the placed databases, cells counted by
centre in bins of 4 x 20 um (rows: x from the die's edge; columns: y):

::

    run 44   y:  100  120  140  160  180  200  220  240
    x  0-4        58   58   58   59   59   54   58   53
    x  4-8        73   71   62   80   75   72   72   63
    x  8-12       69   59   64   65   66   69   64   61
    x 12-16       63   62   60   60   60   58   63   59
    x 16-20       62   61   63   64   65   67   63   70

    run 45   y:  100  120  140  160  180  200  220  240
    x  0-4        60   42   32   33   29   30   33   34
    x  4-8        75   54   35   41   31   42   29   39
    x  8-12       69   54   31   34   37   40   30   38
    x 12-16       64   42   28   34   34   35   30   36
    x 16-20       71   70   67   66   68   69   67   64

Between y = 140 and 260 um the strip falls from 53 to 80% to 28 to 42%, while the next column (x = 16 to
20 um) stays at 64 to 69%, so the cells that left it are spread further into the die. Below y = 120 um the
edge is unchanged. ``make check-floorplan``
passes on run 45's placed database but for the starting utilization, which is listed. Whether the
router clears the patch, and what global route and the tree read, is for the next full run, which
did not fit after run 44's sign-off (about seven hours from synthesis to GDS).
