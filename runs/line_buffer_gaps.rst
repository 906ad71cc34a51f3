Runs 18 and 19: gaps between the line buffer's SRAM rows
========================================================

Run 17's worst setup paths, its worst transitions and its worst clock pin all sit on nets that cross a
column of line-buffer SRAMs. Each column holds four ``fakeram7_128x64`` (16.72 x 21.6 um) that abut from
y = 2.16 to 88.56 um, and fakeram blocks M1 to M4, so M6 is the only horizontal layer that crosses a
column. The router took many such nets round the end of the column instead. On run 17's ``final.odb``:

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - distance between pins
     - routed wire
   * - ``head_line[191]``
     - ``INVx1`` at x = 9.6 um, two loads at x = 40 to 42 um
     - 30 um
     - 283 um (137 um on M5, 14 um on M6)
   * - ``_053044_`` (``AND4x1`` in the worst setup path)
     - x = 49.0 and 78.7 um
     - 30 um
     - 165 um, 31.9 fF
   * - ``clknet_3_6__leaf_u_line_buffer.gen_slice[2].drain_clk``
     - buffer at x = 38.0 um, four registers at x = 14 um
     - 24 um
     - 273 um (the clock pin at 431 ps)

``head_line[191]`` carries the worst data transition of run 17 (900 ps at SS), and ``_053044_`` the worst
setup path (-682.3 ps).

Change
------

``flow/macros.py`` can now space the rows of both columns (``LINE_BUFFER_ROW_GAP_UM``, on the 2.16 um
grid). Run 18 set 4.32 um, which the two SRAMs' halos fill, so each gap is a routing channel with about
90 M4 tracks and 100 M2 tracks across the column. The columns then reach y = 101.52 um. Everything else
was run 17's flow (commit ``1e857f9``) in a separate build folder, from synthesis's netlist on.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 and 17 (rows abut)
     - run 18 (4.32 um gaps)
   * - setup after placement and repair
     - -231.3 ps, TNS -523 ns, 4,094 endpoints
     - -123.4 ps, TNS -81 ns, 2,037 endpoints
   * - worst placed path
     - ``u_extract.s5_line[126]`` to the filter's bank 1
     - ``u_context.gen_context[11].address[13]`` to ``update``
   * - latency balance
     - 610 and 235 buffers, target 450.0 ps
     - 762 and 253 buffers, target 465.3 ps
   * - setup on the tree after slew repair
     - -438.6 ps, TNS -748 ns
     - -303.7 ps, TNS -196 ns
   * - hold repair, first round
     - 30,578 cells for 19,634 endpoints
     - 34,714 cells for 20,346 endpoints
   * - legalization after hold repair
     - clean
     - failed on 150 instances (DPL-0036)

The failed instances all lie within x < 20 um and y < 30 um, the bottom-left corner between the core edge
and the left column, and are registers of slice 0 of the line buffer with their repeaters and hold cells.
The run stopped there, so the gaps have no global-route or routed figure yet.

That corner is the bottom of the strip between the core edge and the left column (x = 2.16 to 16.2 um),
which holds the fill input registers beside their pins. Cell area over the strip's area below y = 30 um,
read from the databases by script:

.. list-table::
   :header-rows: 1

   * - database
     - run 17
     - run 18
   * - ``3_place.odb``
     - 62%
     - 71%
   * - ``4_3_setup.odb`` (before hold repair)
     - 69%
     - 76%

With the gaps the strip takes more cells, and hold repair then has no room there. The same strip is at 66
to 68% higher up in run 17.

The first two tries of the tree stage stopped on a fault of ``flow/cts.tcl``, which did not expect a
dummy load of the tree builder to be a buffer (a buffer that drives no net). The fix is in commit
``197aed0``. Run 17's tree had no such dummy load, so it is unchanged by the fix.

Run 19: a wider strip at the edge
---------------------------------

Run 19 kept the 4.32 um gaps and started the columns 21.6 um from the core edge instead of 16.2 um
(``LINE_BUFFER_EDGE_UM``), so that the strip for the fill input registers is 19.4 um wide instead of
14 um. Its cells then cover 67 to 69% of the strip after placement, and hold repair legalized. It ran
to global route, in the same build folder as run 18.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (rows abut, strip 14 um)
     - run 19 (4.32 um gaps, strip 19.4 um)
   * - setup after placement and repair
     - -231.3 ps, TNS -523 ns
     - -91.5 ps, TNS -24 ns, 1,161 endpoints
   * - setup on the tree after slew repair
     - -438.6 ps, TNS -748 ns
     - -341.1 ps, TNS -154 ns
   * - hold cells
     - 31,829 (three rounds)
     - 34,119 (32,835, 1,265 and 19)
   * - tree stage report (estimated wires)
     - setup -438.4 ps; hold +0.3 ps slow, -4.6 ps fast (1 endpoint); 227 transition violations;
       197,115 cells
     - setup -341.2 ps; hold -10.7 ps slow (4 endpoints), -16.0 ps fast (8); 211 transition
       violations; 199,668 cells
   * - port registers, slow corner
     - -13.5 to +14.4 ps of a 415.3 ps mean
     - -34.9 to +14.2 ps of a 440.0 ps mean (limit 55.5 ps)
   * - global-route overflow
     - 381 (153 on M6, 214 on M7)
     - 0
   * - setup at global route
     - -666.9 ps, TNS -938 ns
     - -358.4 ps, TNS -304 ns
   * - hold at global route
     - -128.6 ps slow (TNS -1.4 ns), -133.9 ps fast (TNS -8.1 ns)
     - -45.2 ps slow (TNS -2.2 ns), -44.9 ps fast (TNS -13.3 ns)

The worst paths at global route now run from the request stage's ``f1_line`` registers to the enables
of the filter's clock gates, as on run 17's tree, and no longer through the line buffer. The gaps and the
wider strip are now the flow's settings (``flow/config.mk``). Run 19 has not been routed, so its
routed, extracted and sign-off figures are still to come, and run 17 remains the only full run. The port
registers' spread grew from 27.9 to 49.1 ps, close to the 55.5 ps limit, and the hold misses at global
route are smaller but more numerous at the fast corner.
