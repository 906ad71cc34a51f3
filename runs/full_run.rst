First full run to GDS
=====================

Run 10 takes the frozen RTL (commit 78c355a) from synthesis to GDS with every stage of the flow, and then
through the whole sign-off run. It is the first run with a clock tree, routing and extracted timing, and
its result is dirty by design: timing repair was left out after the placement stage so that the run
reached the end within the day.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what was seen
   * - synthesis
     - 129,784 cells, 25,423 flops, 17,610 um2 of cells
   * - floorplan
     - core 168.9 x 270.3 um, 53.12% (cells and SRAMs over the core)
   * - placement and repair
     - setup WNS -315.0 ps, TNS -933 ns, 6,044 failing endpoints, 167,269 cells, 64% after repair
   * - clock trunk and tree
     - 12 trunk buffers, 26 register taps and 21 gate taps, 339 groups raised to the block's mean by 251
       buffers; 5,331 clock cells
   * - tree stage, no timing repair
     - setup WNS -601.4 ps (slow), hold WNS -133.7 ps (slow) and -108.0 ps (fast), 8,749 hold endpoints;
       port registers -12.3 to +28.0 ps from the mean arrival (limit 55.5 ps); worst clock pin transition
       129.7 ps against 60 ps
   * - global route
     - first day: 51 gcells of horizontal overflow left after 15 extra iterations, 30 of them in two
       columns at x = 56 to 62 um, beside the right-hand column of line-buffer banks. Second day, without
       the slew repair after it: total overflow 272 (141 on M6, 124 on M7, 7 on M4, at most 4 in a
       gcell), 1,585,294 um of wire, setup -637.9 ps and hold -141.2 ps on global-route parasitics, 44
       minutes
   * - detailed route
     - first try stopped by the kernel at 42 GB with the fillers placed; second try, fill after routing,
       holds about 36 GB (see below)
   * - GDS
     - not reached

Why timing repair was left out
------------------------------

The tree stage first ran with setup repair of every failing endpoint's worst path and hold repair with a
15 ps margin. On 172,000 cells the setup repair took about 30 minutes, and hold repair was still working
through its 8,800 endpoints after another 35 minutes. A stack sample showed it inside the setup-slack
check that hold repair makes for every buffer:

::

    #4  rsz::RepairHold::repairEndHold(...)  in  sta::Sta::worstSlack(sta::MinMax const*)

Hold repair without that check (``-allow_setup_violations``) sat in the same call. The tree and route
stage now names its repairs in ``CTS_REPAIR``, empty for this run, and the misses are judged by
sign-off below. Hold repair by our own script came with run 11 (``runs/lvt_and_hold.rst``).

Global route
------------

The first global route of the tree stage's database was still removing overflow after 40 minutes and more
than 17 extra iterations, against 11 for a trial of the run-8 netlist with the stock tree builder. The
router now stops after 15 extra iterations (``GRT_CONGESTION_ITERATIONS``) and leaves the rest to the
detailed router.

The route stage then repaired slew on global-route parasitics, as the stock flow does, and had not
finished after 50 minutes. A stack sample showed every repeater that ``repair_design`` added rerouting the
dirty nets and recounting the overflow:

::

    grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    rsz::RepairDesign::makeRepeater(...)

Slew is now repaired only at the tree stage, and ``flow/route.tcl`` writes the database straight after
global routing (commit ``79053ef``). ``ROUTE_REPAIR`` went with it.

Detailed route
--------------

The first detailed route ran with the fillers and decaps already placed (332,028 instances) and was
stopped by the kernel while routing:

::

    Out of memory: Killed process 12563 (openroad.bin) total-vm:43458624kB, anon-rss:42433928kB

Fill now goes in after the router (commit ``2860499``), as the stock flow does it. The second try has
about 190,000 instances. Its pin access took about 23 minutes at eight threads and 3.3 GB, and the memory
then rose by about 2 GB a minute through track assignment and the first routing pass before it levelled
at about 36 GB. The machine has 47 GB, so a 40 GB swap file was added to it for this run.

The second try had not finished when the session ended, after about 2 h 50 min. Its log is written in
4 kB blocks, and the last block, written at 16:36, ends in the guide setup, so the router had written
less than one block in more than two hours of routing passes. Its memory stood at 41 to 43 GB, with up to
6 GB in swap. So run 10 still has no routed database, GDS, extracted timing or sign-off run beyond the
function checks, which passed on the frozen RTL (lock, design, bench, coverage, mutants; figures in
``runs/signoff.csv``).

Sign-off checks on the tree stage's database
--------------------------------------------

The full sign-off run needs the routed database. Ahead of it, the checks that read only the netlist ran
on the tree stage's database (``signoff run ... -D stage=4_cts_named``), after its nets were renamed apart
from the trunk's buffers as ``flow/final.tcl`` now does:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - PASS, 6 of 6 items (compared with scan_en = 0, scan outputs not compared), 132 s
   * - crossings
     - PASS, 2 of 2 items, 143 s
   * - structure
     - FAIL at first, 8 unread inputs (``obsN_addr[1:0]``). The observe ports carry byte addresses and the
       contexts work in 32-bit words, so the bits are listed under ``[[allow]]`` with that reason, and the
       check then passed, 7 of 7 items, 95 s
   * - gatesim
     - PASS, 24 of 24 items (all twelve runs on both netlists, from random starts and all ones), 475 s
   * - size
     - PASS, 129,784 cells after synthesis against at most 1.5 times the planned 100,000
   * - rtl
     - no result: still running after more than an hour when the session ended

The first try of these checks stopped in Yosys, which could not read the netlist:

::

    ERROR: Cannot add cell `\clock_branch_0' because a signal with the same name was already created

because the trunk script names each buffer and its output net alike. The final stage renames 59 such nets.

Own scripts on run 10:

- ``make utilization``: 53.12% on the macro-placed floorplan, PASS.
- ``make vt-share`` on the tree stage's database: 4.55% SLVT, PASS.
- ``make scan-shift`` on the tree stage's netlist: eight chains of 3,177 and 3,178 flops, every length and
  every flop right, PASS.
- ``make clock-layers``: not run, there are no routed wires yet.

Not checked
-----------

- Timing repair after the tree, and any ECO on the routed database.
- The stock-tree trial of run 8's netlist was stopped in detailed routing; it served only to try the
  route stage's scripts.
