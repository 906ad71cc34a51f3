Run 18: gaps between the line buffer's SRAM rows
================================================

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

The gap stays 0 in ``flow/config.mk`` for now. The placed figures show that the crossing limits timing
well before routing, so the next run should take the gaps again with a wider strip at the edge
(``LINE_BUFFER_EDGE_UM``, now 16.2 um).
