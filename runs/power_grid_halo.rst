Run 21: the SRAM grid's halo and the VSS rail beside the descriptor table
==========================================================================

Run 17's sign-off run failed the VSS drop (2.34%, 16.4 mV, against 2%) at (165.9, 112.3 um), while VDD
dropped 1.49%. Its ``ir/VSS.voltage.csv`` shows the cause: every pin along y = 112.32 um from x = 150 to
172 um reads the same 16.39 mV, and the VSS points elsewhere stay under 12 mV. That row is the last row of
cells below the descriptor table's SRAM (``fakeram7_64x256`` at x = 138.7 to 171.9 um, y = 114.48 to
161.28 um), whose placement halo is 2.16 um.

Cause
-----

``flow/pdn.tcl`` gives each SRAM a macro grid with the same 2.16 um halo. Inside that halo the core grid
keeps its M1 and M2 rails but drops their vias up to M5. The VSS rail at y = 112.32 um lies exactly on
the halo's edge (114.48 - 2.16), and it lost its vias too: read from ``2_5_pdn.odb`` by script, the rail
runs from x = 2.16 to 171.94 um with M2-M5 via stacks every 5.4 um up to x = 132.0 um and none from there to
the end, so the cells of that row under the SRAM's lower edge were fed along 40 um of rail. The same holds
for the rail on the halo's edge at every side of all 15 SRAMs, for VDD or VSS as the row parity falls.

Change
------

The SRAM grid's halo is now half a row (0.135 um) less than the placement halo, so its edge lies between
two rails: the rail of the last row of cells keeps its vias, and the rail inside the halo, under no cell,
is cut as before. Nothing else changed; the placement halo and the rows are as they were.

Result
------

Run 21 is run 20 (the committed flow of ``0eee163``) with that change, from the power grid to global
route, in a separate build folder. ``2_5_pdn.odb`` of run 21 has the via stacks along y = 112.32 um at
x = 137.4 to 169.8 um. The pdngen log has the same 112 warnings (PDN-0110, M4-M5 vias at SRAM pins) as
before.

The drop below was read with OpenROAD's ``analyze_power_grid`` on each database, with the timer's default
activity (not the bench's), M8 and M9 given the extraction rules' resistance, and the supply pins (the M9
straps) as sources, in a session of its own outside the flow. These are comparison figures, not
sign-off's:

.. list-table::
   :header-rows: 1

   * - database
     - VDD worst
     - VSS worst
     - VSS, row at y = 112.32 um, x > 137 um
   * - run 20, global route
     - 12.18 mV (1.74%) at (112.6, 39.7)
     - 40.39 mV (5.77%) at (171.1, 112.3)
     - 40.39 mV (42 pins)
   * - run 21, global route
     - 12.18 mV (1.74%) at (112.6, 39.7)
     - 13.05 mV (1.86%) at (112.5, 39.4)
     - 3.62 mV (42 pins)

The comparison runs at 110 mW (the default activity), against 81.8 mW in run 17's sign-off run, so the
percentages are higher than sign-off's. The hot row is gone, and VSS now drops about as much as VDD.
Sign-off's own figure for this grid waits for a routed run.

Setup and hold at placement and on the tree are as in run 20 within the tree's own spread (placed
-91.5 ps in both; tree -341.2 ps in both). At global route run 21 read -370.7 ps setup and -30.8 / -69.8 ps
hold (slow / fast) against run 20's -356.8 ps and -56.2 / -92.0 ps. The two runs' hold repair already
differs by one or two endpoints in its second round (1,293 against 1,294), so these differences are
the flow's run-to-run spread and not the grid's (see runs 19 and 20 in ``runs.rst``).
