Runs 15 and 16: the first routed runs
=====================================

Run 15 takes the frozen RTL (commit ``78c355a``) from synthesis to detailed routing on a new machine,
whose build folder started empty, with flow commits ``65e2310`` and ``d46f878``. Against run 13 it
changes four things:

- The fast corner's hold is read under the fast role's late derates (1.05 on cells, 1.10 on the SRAMs)
  in the hold repair and the stage reports, as sign-off reads it. The flow had read both corners with the
  slow role's 1.1025, so it repaired fast-corner hold that sign-off does not see.
  ``flow/clock_load.tcl`` reads both roles' figures from the SDC (``corner_derates``).
- Setup repair on the tree is left out (``CTS_REPAIR = hold``). It works only on the worst endpoint and
  took about 55 minutes in runs 11 and 13, which kept those runs from reaching the router within a day.
  Slew repair still runs, now in a stage of its own (``4_3_setup``).
- The detailed-route session reads only the database, without the libraries and the timer, runs on 14
  threads, and writes its log to standard output, which is flushed line by line.
- Only fillers go in after routing. The kit's decap cells carry first-metal shapes that can break spacing
  to the router's wires once it is done, and placed before it they took run 10's router out of memory.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - what was seen
     - time
   * - synthesis
     - 129,751 cells, 25,423 flops (the same netlist as runs 11 to 14)
     - about 5 minutes
   * - floorplan to placement and repair
     - core 169.8 x 271.6 um, 52.88%; setup -231.3 ps, TNS -523 ns, 4,094 endpoints; 159,476 cells
       (the same figures as run 11)
     - 23 minutes for ``make place``
   * - trunk, tree and latency balance
     - 610 and 235 balance buffers; register mean arrival 396.0 ps before the balance, 450 ps target
     - 6 minutes
   * - slew repair (``4_3_setup``)
     - setup -438.6 ps, TNS -748 ns
     - 3 minutes
   * - hold repair and reports (``4_cts``)
     - see below
     - 10 minutes
   * - global route
     - see below
     - 12 minutes

The tree stage
--------------

Before hold repair, on ``4_2_tree.odb`` with estimated wires (``make diag`` style session, 15 ps margin):

.. list-table::
   :header-rows: 1

   * - corner and derates
     - endpoints within 15 ps of a hold miss
     - delay asked for, summed
   * - slow, slow role (late 1.1025)
     - 12,176
     - 266 ns
   * - fast, slow role (late 1.1025), as runs 11 and 13 read it
     - 22,198
     - 428 ns
   * - fast, fast role (late 1.05), as sign-off reads it
     - 19,656
     - 300 ns

Hold repair then took three rounds (30,906, 1,329 and 32 cells, 32,267 in all, against 44,082 in run 13)
and left 58 endpoints where setup slack capped the chain. The stage's report (``4_cts_timing.txt``,
estimated wires, each corner under its own derates):

::

    setup_slow_wns_ps -438.4      setup_slow_tns_ps -751585
    hold_slow_wns_ps 0.3          hold_fast_wns_ps -4.6     hold_violations_fast 1
    max_slew_violations 207       cells 197553              cells_SLvt_pct 3.4
    port registers, slow: mean 415.3 ps, -13.5 to +14.4 ps; fast: mean 248.3 ps, -9.1 to +11.0 ps
    max_clock_pin_slew_ps 135.7 at u_filter.gen_bank[1].gen_window[2].line_q[30]_reg/CLK

Setup is 153 ps worse than run 13's -285.1 ps, since the worst endpoint was not repaired. As in run 13,
the 20 worst paths start at the request stage's ``f1_line`` registers and end on the enables of the
filter's clock gates (window and queue gates, some of them cloned).

The netlist checks of sign-off that need no routing ran on a copy of ``4_cts.odb`` whose 58 nets that
share a name with an instance were renamed as ``flow/final.tcl`` does
(``signoff run ... -D stage=4_cts_named --only equiv,crossings,structure,size``): equiv 6 of 6, crossings
2 of 2, structure 7 of 7 and size 2 of 2 items passed, in 86 s, and gatesim (``--only gatesim``) passed
24 of 24 items in 312 s. The scan shift simulation
(``make scan-shift`` on the same copy) passed through all eight chains of 3,177 and 3,178 flops, with no
wrong bit at ``scan_out`` or in any flop.

Global route
------------

``flow/route.tcl`` (15 extra iterations): total overflow 412 (194 on M6, 209 on M7, 7 on M4, 2 on M2, at
most 4 a gcell), 1,713,665 um of wire on 191,753 nets. On global-route parasitics:

::

    setup_slow_wns_ps -479.5     setup_slow_tns_ps -910289
    hold_slow_wns_ps -121.1      hold_slow_tns_ps -1352     (127 endpoints)
    hold_fast_wns_ps -126.5      hold_fast_tns_ps -7122

The hold misses are mostly 10 to 15 ps, in the line buffer's slices and the fill input register, where
the 15 ps margin of the tree stage was used up. The worst five are on one leaf net:
``clknet_3_6__leaf_u_line_buffer.gen_slice[2].drain_clk`` drives five registers 24 um from its buffer,
yet carries 52.9 fF on the global route (about 12 fF on the placement estimate), so the edge at
``drain_slice[49]_reg/CLK`` is 421 ps slow and 140 ps late. The global router took that leaf net a long
way round; why was not read.

Found on the way: SRAM clocks in series
---------------------------------------

The detector's bank 3 SRAM was clocked at 609.8 ps at the slow corner against a register mean of
415 ps. Its clock runs through three SRAM clock buffers in a row (``clock_sram_2``, ``_3`` and ``_5``):
``flow/cts.tcl`` hangs each SRAM on the nearest leaf net below its tap, and it counted a net that already
drove an SRAM (through that SRAM's own buffer) as a leaf, so later SRAMs hung below earlier ones' buffers.
This is the 330 ps lateness of the detector's SRAM clocks that run 11's record left unexplained. The
fix skips SRAMs and their clock buffers when it looks for a leaf. Run 15 keeps the chain; the fix was
tried on a copy of run 15's placement and trunk (``make cts``, estimated wires):

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - with the fix
   * - detector bank 0 to 3 SRAM clocks, slow corner
     - 508.7, 559.3, 489.8, 609.8 ps
     - 509.5, 508.6, 489.8, 497.1 ps
   * - hold cells
     - 32,267
     - 31,829
   * - setup, hold slow, hold fast
     - -438.4, +0.3, -4.6 ps
     - -438.4, +0.3, -4.6 ps
   * - transition violations
     - 207
     - 227

The detector's SRAMs still arrive 75 to 95 ps after the register mean (415.3 ps), because each hangs
below a leaf buffer with a buffer of its own, 21 to 56 um from its clock pin.

Detailed route
--------------

The router ran on 14 threads with only the database loaded (197,568 instances, 191,812 nets, 1,858,924
guides on a gcell grid of 305 x 484 at 0.57 um). Pin access took 7 minutes and 1.9 GB.

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - router's memory
   * - 0
     - 38 min 45 s
     - 59,801 (19,000 of them end-of-line keep-out on M2)
     - 46.2 GB, peak 47.8 GB
   * - 1
     - 67 min 2 s
     - 14,059
     - 45.9 GB, with up to 24 GB more in swap
   * - 2
     - 51 min 47 s
     - 11,475
     - 42.4 GB, with about 22 GB more in swap

The run was stopped at the start of pass 3, after 2 hours 45 minutes of routing, because it could not
end within the session: the violations fell by 76% in pass 1 but only 18% in pass 2, and each pass took
most of an hour. So run 15, too, has no routed database, and everything after detailed routing (final
views, GDS, extracted timing, IR, DRC, LVS, the full sign-off run) is still unmeasured.

Pass 0 left these violations, by layer (the router's own table):

::

    Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl         0      0      0      0    829      0    236      0     42      0    287      0
    EOL               0   3200      0   1228      0    388      0     53      0     36      0     39
    Metal Spacing   119   1656      0   4673      0    513      0    260      0    321      0    316
    Recheck          22   4993      0   4080      0   1451      0    360      0    158      0     50
    Short             0   4970    219   2669     63    678     17    284      1    146     20    125
    eolKeepOut        0  18954      0   3950      0   1925      0    267      0     69      0    132

Two thirds of them are on M2 and M3, where the cells' pins are reached. The likely cause is the cell
density. Cells, taps and SRAMs cover 52.9% of the core on the floorplan, 62.9% after placement and repair
and 70.5% on the tree with its hold chains; standard cells alone fill 65.5% of the core outside the SRAMs
(areas from the LEF sizes in ``2_3_macros.odb``, ``3_place.odb`` and ``4_cts.odb``). The violations were
not read by region, so the link is not measured.

Why the router needs so much memory
-----------------------------------

The router's memory rose steeply in the first part of pass 0 (18.2 GB at 10%, 31.5 GB at 20%, 36.4 GB at
30%) and then by 1 to 4 GB at each later step. The router's source (``FlexDR::processWorkersBatch``) runs
the tiles of one batch, up to 1,024, in parallel and keeps every tile's results until the whole batch
ends. This die has 305 x 484 gcells, about 3,000 tiles of 7 x 7 gcells a pass, so a batch holds several
hundred tiles at about 50 MB each, whatever the thread count. The growth after the first batch, and the
20 GB or more that went to swap in passes 1 and 2 while the router reported 42 to 46 GB, points to
memory that is freed but not given back. A short trial with fewer malloc arenas
(``MALLOC_ARENA_MAX=4``) is noted at the end. The machine had 47 GB and two 40 GB swap files, which are not
part of the repository; the second was added during pass 1.

Run 16: one router pass
-----------------------

Since a full route could not end within a session, the route stage was set to stop the router after its
first pass (flow commit ``fbbf636``), so that a routed database with its violations could go through the
final views, the GDS and the sign-off run. Run 16 is that stage on run 15's global route. Its first pass
repeated run 15's exactly (59,801 violations, 39 min 28 s, peak 47.7 GB), and the run then went on into a
second pass, because the router counts its last pass from 0 (``-droute_end_iter 1`` runs passes 0 and 1,
as a route of a small block with 0 and with 1 showed). The second pass could not end in time for the final
views, so the run was stopped 5 minutes into it, and the stage now passes 0 (commit ``95e0243``).

Not checked
-----------

- No run has a routed database yet, so extracted timing, IR, DRC, LVS, the clock-layer report on routed
  wires, the full sign-off run and ``make signoff`` are still unmeasured.
- The violations of pass 0 were not read by region, so the link to the local cell density is a likely
  cause and not a measured one.
- ``MALLOC_ARENA_MAX=4`` was tried on the router for a few minutes: its pin access kept only 6 to 9 of
  its 14 threads busy, against all 14 without it (another job held one core), so the trial was stopped
  before any memory figure could be compared.
