ECO stage on the routed database
================================

Until run 39 nothing repaired timing or transitions once the wires were routed. Run 39's sign-off read
3,985 pins over the 100 ps transition limit at SS, setup -224.8 ps on 840 endpoints and hold misses on
1 to 12 endpoints, all on the routed block's own extraction, while the last repair had seen global-route
estimates. The flow now has an ECO stage between the first route and the final views:

- ``flow/eco.tcl`` (stage ``5_2_eco``) reads the routed database with both corners' libraries, removes
  the fillers, renames nets that share an instance's name (as ``final.tcl`` does, since otherwise the
  clock nets' parasitics are not read back), extracts the wires and reads the extraction for each
  corner. It then repairs transitions and capacitance (``repair_design`` with a 10% margin, scan_en
  free), setup by sizing, pin swaps and threshold swaps only (no new buffers), and hold (``repair_timing
  -hold`` under the slow role's derates). Global routing runs incrementally across the edits. Only the new
  and resized cells are legalised, with every other cell locked, and every net on their pins loses its
  wire.
- ``flow/detail_route.tcl`` then runs as stage ``5_3_eco_route`` on that database. The router keeps the
  wires it finds: its first three passes route only the unrouted nets, and the passes after them repair
  violations anywhere, which the first route (now two passes) leaves to this stage.

Trial on run 39's database (run 43)
-----------------------------------

We ran the timing part on run 39's ``5_route.odb`` at six threads, with a hold margin of 15 ps and
without placement padding (run 39 was placed without it). The figures are the stage's own report, at SS
under the slow role's derates and at FF under the fast role's. Its first line equals run 39's sign-off
figures to the tenth of a picosecond, so the extraction and corners match sign-off's:

::

    routed      setup_slow_ps -224.8 setup_tns_ns -51.97 hold_slow_ps  -2.3 hold_fast_ps -11.6 slew_violations 3985
    after slew  setup_slow_ps -243.9 setup_tns_ns -76.88 hold_slow_ps  -2.3 hold_fast_ps -11.6 slew_violations  107
    after setup setup_slow_ps -157.3 setup_tns_ns  -4.65 hold_slow_ps -12.0 hold_fast_ps -14.7 slew_violations  112
    after hold  setup_slow_ps -157.3 setup_tns_ns  -4.65 hold_slow_ps  22.8 hold_fast_ps  15.0 slew_violations  112
    instances added 7897 resized 1829 moved 0; nets unrouted 9408; 1455 s

.. list-table::
   :header-rows: 1

   * - repair
     - cells
     - effect
   * - transitions
     - 2,972 buffers on 1,721 nets, 668 resized
     - 3,985 pins over the limit to 107, but setup -224.8 to -243.9 ps and TNS -52.0 to -76.9 ns
   * - setup
     - 1,417 resized (361 up, 1,050 threshold swaps), 104 pin swaps
     - -243.9 to -157.3 ps, TNS -76.9 to -4.65 ns, 926 to 147 endpoints
   * - hold, 15 ps margin
     - 4,925 buffers
     - 3,778 endpoints below the margin, all met

The setup repair gains far more here than anything before the route: the tree stage repairs hold only,
and the threshold swap there is bounded by its budget and its margin. The worst endpoint after it is
still context 4's element gate enable.

The hold margin of 15 ps was set while the clock nets' parasitics were still missing from an earlier
attempt of this trial, when the fast corner read -3.1 ps where sign-off reads -11.6 ps. With the clock
nets read, the stage's figures equal sign-off's, and 15 ps put buffers on 3,778 endpoints. An earlier
attempt with 5 ps inserted 24. The flow now uses 5 ps.

Not checked in this trial
-------------------------

The trial stopped at ``5_2_eco.odb``. Its route, its extraction and sign-off were not run, because the
router needs the machine's memory and run 42 was routing. The figures above are the timer's after the
edits, with the new nets unextracted, so the routed result will differ. The 107 to 112 transition
misses that the repair leaves were not read pin by pin.

Run 42
------

On run 42 the stage added 3,060 cells (2,944 transition buffers and 116 hold buffers), resized 1,498 and
unrouted 4,771 nets (runs/sixth_flow_run.rst). The ECO's route then routed those nets around the
untouched wires in its first pass, and the violations rose from the first route's 13,631 to 45,731:

::

    Completing 30% with 15127 violations.
    Completing 60% with 25420 violations.
    Completing 80% with 36287 violations.
    [INFO DRT-0199]   Number of violations = 45731.
    [INFO DRT-0267] cpu time = 06:28:51, elapsed time = 00:34:25, memory = 2966.80 (MB), peak = 46968.40 (MB)

Its next two passes, which also route only the nets without wires of their own (the ECO's), left 18,474
and 16,753 violations in 38 and 36 minutes. The fourth pass, the first to repair violations anywhere, had
just started when these records were written.

The first pass took 34 minutes and as much memory as a full pass, because the router builds every tile even
when only a few of its nets are unrouted. An ECO
of this size is not the last few fixes that the stage is meant for. Most of its cells are transition
buffers, on misses that appear only on the routed wires (107 at global route, 4,296 routed), so the
repair at global route now keeps a 20% margin under the limits (``GRT_SLEW_MARGIN_PCT``), which no run
has used yet.
