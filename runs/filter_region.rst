Filter registers held near their banks
======================================

After run 11's placement (LVT logic, see ``runs/lvt_and_hold.rst``) 197 of the 200 worst setup endpoints lay
in the filter, and every one of the 40 worst paths started at the lanes' ``s5_line`` register:

::

    slack_ps logic buffers length_um startpoint endpoint
    -231.3 9 28 589 u_extract.s5_line[126]_reg/CLK u_filter.gen_bank[1].u_sram.u_macro/addr_in[0]
    -231.2 13 26 504 u_extract.s5_line[126]_reg/CLK u_filter.gen_bank[1].row_valid[187]_reg/D

The filter's registers sat at x = 103 to 167 um and y = 167 to 268 um (10th to 90th percentile), beside
the request stage, while its banks stand at y = 58 um below the descriptor table and the lanes at y = 8 to
94 um. The lane-to-filter paths measure 490 to 590 um from cell to cell, with 26 to 28 buffers, although the
lanes' registers and the filter banks are less than 100 um apart. The route of a single path across the
core was not drawn.

Run 12 repeated run 11's placement with the filter's 2,769 registers added to an OpenDB region over the
lower right of the core (x = 96 to 172 um, y = 20 to 150 um), made with ``odb::dbRegion_create`` and
``addInst`` but without a group. The result was identical to run 11 to the last digit (WNS -231.3 ps, TNS
-522,601.5 ps, 4,094 failing endpoints), and the placer's log initialises only the top-level region:

::

    [INFO GPL-0032] ---- Initialize Region: Top-level

so the global placer reads a region only through a group (``dbGroup``), and the change was not kept. With a
group the placer places the group's cells inside the region on their own, and the filter's combinational
logic, which synthesis flattened without names, stays outside the group. Not tried yet: a
group that also holds the logic cones of the filter's registers, or a register stage between the lanes and
the filter in the RTL, which adds a cycle to the fill-to-prefetch latency (8 cycles measured against the
bound of 10, and the open edge-11 case of the review table would reach 12).

Run 14 tried the group. The filter's 2,769 registers went into ``dbGroup`` ``filter_group`` on a region of
38 x 76 um (x = 100 to 138 um, y = 36 to 112 um) beside the filter banks and the lanes, and the placer
initialised it as its own region:

::

    [INFO GPL-0032] ---- Initialize Region: filter_group
    [INFO GPL-0015] Region area:                  2888.000 um^2

After global placement, before any buffering or repair, setup was twice as far off as without the group
(WNS -1,614 ps and TNS -2,417 ns, against -801 ps and -1,242 ns for run 11 at the same point). The run was
stopped there to free memory for run 10's detailed routing, so its repaired figure is not known.
