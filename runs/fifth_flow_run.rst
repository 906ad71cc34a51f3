Run 39: the fixed outline, the router under jemalloc, and three router passes
=============================================================================

Run 39 builds the RTL of run 36 with the flow of commit ``6a5106d`` and three router passes (``bbb0ab2``): the die
fixed at 172.800 x 276.480 um (exactly 1.6:1), run 37's clock net split, the scan enable nets repaired
after every setup repair, and the detailed router under jemalloc for three passes at 12 threads. The
synthesized netlist is run 36's (its digest did not change), so the run starts at the floorplan.

Outline
-------

The first floorplan of the fixed die had a core ring of 1.728 um at the sides and 1.620 um at the bottom
and top (53.04%). ``check_floorplan.py`` then failed on the eight line-buffer SRAMs, which stand on the
core's bottom edge at y = 1.620 um, off the M4 tracks:

::

    FAIL macro u_line_buffer.gen_bank[0].u_sram.u_macro: MY at 23.328 1.620, off the site or M4 track grid

A height on both the 0.27 um rows and the 0.048 um M4 tracks is a multiple of 2.16 um, so the ring became
2.16 um at the bottom and top and 1.296 um at the sides (52.98%). That first attempt was stopped at
global route; it read -83.8 ps placed and -173.0 ps on the tree. The check on the die's figures was seen
to fail once, on a copy of the settings with the old width (``FAIL DIE_WIDTH_UM setting against the
database: 174.528``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 36
     - run 39
   * - die
     - 174.528 x 276.750 um (1.586:1), 48,300.6 um2
     - 172.800 x 276.480 um (1.600:1), 47,775.7 um2
   * - core
     - 170.208 x 272.430 um
     - 170.208 x 272.160 um
   * - starting utilization
     - 52.93%
     - 52.98%

Placement and the tree
----------------------

Placement reads -130.8 ps (TNS -58.6 ns, 1,481 endpoints) against run 36's -36.0 ps. To find whether the
scan enable repair in ``flow/place.tcl`` caused it, we placed run 39's scan-stitched database again with
run 36's ``place.tcl``: the result was the same to the last figure (-130.8 ps, -58,591.6 ps, 159,966
cells). The loss comes from the global placement of the new die. The worst placed paths are long:

::

    slack_ps logic buffers length_um startpoint endpoint
    -130.8 14 18 584 u_context.gen_context[4].address[4]_reg/CLK u_context.gen_context[4].update_reg/D
    -122.2 18 12 393 u_extract.front_valid_reg/CLK u_tracker.st_head[8]_reg/D

The tree stage reads -202.7 ps (TNS -33.2 ns, 620 endpoints) after hold repair, with the same two
classes on top: the extraction's front registers into the tracker's carry and allocation clock gates,
and context 4's address registers into its element gate. Hold repair placed 17,926 cells (run 36:
15,432). The port registers spread over 20.8 ps at SS, within the 55.5 ps limit.

The scan enable pins of the gate copies, 349 ps at sign-off in run 36, no longer appear among the tree's
transition violations (run 36's tree listed eight SE pins, run 39's none). Of run 39's 251 transition
violations on the tree, 129 are on clock pins.

Global route
------------

Global route ends with no overflow. Its slew repair takes the violations from 3,263 to 145, and the two
hold rounds add 800 cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS slow / fast (ps)
   * - placed
     - -130.8
     - -58.6
     - not measured
   * - tree
     - -202.7
     - -33.2
     - -6.5 / -13.0
   * - global route
     - -206.1
     - -46.8
     - -11.9 / -20.4

Detailed route
--------------

The first route of run 39 ran with swap off and with two four-thread runs beside it. The kernel killed
it 27 minutes into the first pass, at 42.7 GB resident (runs/router_memory.rst). The second route ran
with the old swap files on as a guard.

The router ran 2 h 11 min in all: pin access 4 min 47 s, then three passes at 12 threads.

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - peak memory (log)
   * - 0
     - 38 min 47 s
     - 63,118
     - 42.1 GB
   * - 1
     - 52 min 42 s
     - 15,901
     - 45.5 GB
   * - 2
     - 39 min 13 s
     - 13,965
     - 45.5 GB

The kernel's high-water mark of the process was 46.6 GB, in the second or third pass. Swap held 1 to 2
GB while other runs shared the machine. The third pass removed only 12% of what the second left, so more
passes of this router on this placement will not end the route within a working day.

The violations after passes 1 and 2 (``5_route_drc.rpt-1.rpt`` and ``-2.rpt``) were read by
``flow/route_density.py``, which bins them in 10 um squares against the cell density there, and by
``flow/route_cells.py``, which sorts them by the cells under them. After pass 2:

::

    cell density (%)  bins  violations  per bin
      0 to  50          102         264      2.6
     50 to  60           52        1471     28.3
     60 to  70          193        5904     30.6
     70 to  80           77        4392     57.0
     80 to  90           25        1922     76.9

    worst bins: x_um y_um density_pct violations main_unit main_kinds
        50     40  73.0    840 u_line_buffer Lef58EolKeepOut M4 124, Lef58EolKeepOut M3 103, ...
        50     50  70.4    501 u_line_buffer Lef58EolKeepOut M4 69, Lef58EolKeepOut M2 57, ...
         0    200  82.2    488 u_observe_in Lef58EolKeepOut M4 87, Lef58EolKeepOut M2 84, ...

    touches                 violations  share_pct  cell_share_pct
    logic                         7762       55.6            40.5
    flop                          2579       18.5            14.4
    buffer or inverter            2204       15.8            31.9
    hold chain buffer              967        6.9            10.5
    clock buffer                   752        5.4             2.5
    SRAM edge (1 um)                23        0.2             0.0

Pass 1 gave the same picture (3.7, 30.2, 36.6, 62.2 and 83.0 violations a bin over the same bands).
The violations follow the local cell density. A bin over 70% carries about twice the violations of one
at 60 to 70%, and the worst bins are the line buffer's channel between its two SRAM columns (x = 50 um,
y = 30 to 80 um) and the strip along the pin edge, where the observe and fill input registers stand at
78 to 83%. End-of-line keep-out on M2 to M4 is the largest kind. Logic cells and flops draw more than their
share, hold chains and plain buffers less, and the SRAM pin edges almost none. The clock nets held to
M6 and M7 are not a cause here: M6, V6 and M7 carry 264 of the 13,965 markers (1.9%). The fixes that follow are in
placement: a lower density limit or cell padding in the pin-edge strip and in the line buffer's
channel, judged by the first two passes' counts on the same global route.

Stage times
-----------

Times come from the databases' write times, memory from a once-a-minute sample of the machine's used
memory, which includes the other runs beside the flow (up to three runs of two to four threads), and from
the router's own log. The flow ran at six threads and the router at 12.

.. list-table::
   :header-rows: 1

   * - stages
     - end
     - time
     - memory in use, most
   * - floorplan, pins, SRAMs, taps, grid, scan swap (synthesis reused)
     - 20:14:45
     - under 1 min
     - 5.3 GB (machine)
   * - global placement, scan stitch, placement and repair
     - 20:25:53
     - 11 min
     - 5.3 GB (machine)
   * - trunk, tree, reorder, SLVT swap, hold repair
     - 20:44:09
     - 18 min
     - 12.2 GB (machine)
   * - global route with slew and hold repair
     - 21:04:39
     - 20.5 min
     - 12.9 GB (machine)
   * - detailed route, three passes, and fill (second attempt, from 21:46)
     - 00:02:58
     - 2 h 17 min
     - 46.6 GB (router)
   * - final views and GDS
     - 00:08:10
     - 5 min
     - 3.9 GB (machine)

Without the killed first route, the floorplan to GDS took about 3 h 10 min. Synthesis was reused and is
not in these times.

Final views and sign-off
------------------------

``flow/final.tcl`` reads -224.8 ps setup at SS with its own extraction (TNS -52.0 ns). We then ran the
sign-off command on every check but ``rtl``, at commit ``eac5672``, whose RTL has the tracker change of
``c64d1ac``, so that the function checks judge that RTL and the layout checks run 39's database:

::

    signoff run signoff/bulkhead_ipf.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,
        structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
        parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults
        --out build/signoff/run39 -j 12

    PASS  bench        15 of 15 items passed, 68 s
    PASS  gatesim      24 of 24 items passed, 339 s
    OPEN  drc          3 of 18 items passed, 801 s
    OPEN  lvs          6 of 7 items passed, 869 s
    PASS  mutants      2 of 2 items passed, 1219 s
    OPEN  electrical   7 of 13 items passed, 1338 s
    OPEN  slack        28 of 36 items passed, 1350 s
    PASS  ir           2 of 2 items passed, 1352 s

The gate-level simulation of run 39's netlist passes the bench of the changed RTL, including its new
ranged and fills phases. Lock, size, structure, design, grid, equiv, coverage, crossings, placement,
macros, power, parasitics and corners pass as well.

.. list-table::
   :header-rows: 1

   * - figure
     - run 36
     - run 39
   * - setup at SS, extracted
     - -124.5 ps, 628 endpoints
     - -224.8 ps, 840 endpoints, TNS -51.9 ns
   * - output setup at SS
     - -41.2 ps (``scan_out[0]``)
     - -84.0 ps (``scan_out[0]``)
   * - hold at SS, TT and FF
     - -26.1, -20.7 and -27.4 ps
     - -2.3, -2.8 and -11.6 ps (1, 1 and 12 endpoints)
   * - pins over 100 ps at SS, TT and FF
     - 4,032, 43 and 38 (worst 349.4 ps)
     - 3,985, 49 and 39 (worst 198.8 ps)
   * - router violations
     - 62,714 after one pass
     - 13,965 after three
   * - DRC items failed on rules that stock blocks do not break
     - 20 of 23
     - 15 of 18
   * - LVS shorts
     - 4,727
     - 870
   * - IR drop VDD and VSS
     - 1.56% and 1.64%
     - 1.56% and 1.64%
   * - trunk clock wire off M6 and M7
     - 23,363.5 um
     - 2,304.3 um on 344 of 2,202 nets
   * - SLVT share
     - 7.18%
     - 10.17%

The project's scripts on the routed database: ``make vt-share`` passes at 10.17%, ``make utilization``
at 52.98%, ``make scan-shift`` passes on all eight chains (25,665 flops), ``make clock-layers`` fails at
2,304.3 um, and ``make clock-budget`` on the tree fails its budgets (478.2 ps mean, 91.3 ps spread,
196.0 ps gate offset, 296 clock pins over 60 ps). ``make handoff RUN=39`` built every view
(runs/handoff_views.rst).

What was not run
----------------

- Sign-off's ``rtl`` check, left out as explained in ``signoff/pending``. ``make rtl-equiv`` was not run:
  run 39's synthesized netlist is of the RTL before ``c64d1ac``, so a run at main's RTL would compare
  two different designs.
- The routing, clocks, sdc, constrained, exceptions, levels, goals and faults checks had not reported when
  these records were written, 36 minutes into the sign-off run, with the timing audits of both modes
  still running on one thread each. In run 36 they reported two to two and a half hours in. So this run
  has no figure of its own on clock pin transition or routing, and no verdict line.
- The outline's and router's changes were not judged separately: placement alone was rerun with run
  36's ``place.tcl``.
