Run 25: the committed flow to GDS and a second full sign-off run
================================================================

Run 25 takes the frozen RTL (commit ``78c355a``) from synthesis to the GDS with the flow of commit
``86cea28``, on a new machine with an empty build folder, and then runs ``signoff run
signoff/bulkhead_ipf.toml`` in full. Against run 17 it brings the line buffer's new floorplan (runs 18 and
19, ``runs/line_buffer_gaps.rst``) and the SRAM grid's halo fix (run 21, ``runs/power_grid_halo.rst``)
through detailed routing for the first time. The router still runs one pass (``DRT_END_ITER = 0``).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - what was seen
     - time
   * - synthesis to placement
     - 129,751 cells after synthesis, 25,423 scan flops in eight chains of 3,177 and 3,178; setup
       -91.5 ps after placement (TNS -24 ns), as in runs 19 to 21
     - 25 minutes
   * - trunk, tree, balance and slew repair
     - 884 and 269 balance buffers; setup -341.1 ps after slew repair
     - 14 minutes
   * - hold repair and reports (``4_cts``)
     - 34,118 hold cells in three rounds (32,835, 1,263 and 20); setup -341.2 ps, hold -10.6 ps slow and
       -16.0 ps fast; 199,667 cells, SLVT 3.4%; port registers -34.9 to +14.2 ps of a 440.0 ps mean (slow)
     - 18 minutes
   * - global route
     - overflow 0, 1,711,761 um; setup -366.3 ps, TNS -295 ns; hold -32.9 ps slow and -36.8 ps fast
     - 20 minutes
   * - detailed route, one pass
     - 68,596 violations (46,940 in the report file), peak 47.6 GB
     - 1 h 54 min: pin access 15 min, pass 0 1 h 38 min
   * - final views, extraction and GDS
     - setup -374.6 ps on extracted parasitics
     - 7 minutes

The router's pass took two and a half times run 17's 39 minutes. A trial of sign-off's ``rtl`` check on
the scan-stitched database ran beside it and held 50 GB with swap, so the router waited on swap for
about half an hour until the trial was stopped (``runs/runs.rst`` gives the stopped trial no row). The
violation count is therefore no worse for the time taken: the router ran the same single pass.

The router's violations by kind and layer (from its log):

::

    Viol/Layer      M1     M2     M3     M4     M5     M6     M7   (cuts V3 to V6 aside)
    eolKeepOut       0  20277   4845   2671    327     68     73
    Recheck         18   6316   4554   1390    285     74     27
    Short            0   6181   3161    877    302    100    110
    Metal Spacing  140   1782   5806    645    211    238    266
    EOL              0   3626   1499    534     53     18     23

Two thirds lie on M2 and M3, as in runs 15 and 17.

Sign-off
--------

``signoff run signoff/bulkhead_ipf.toml --record -j 8 --out build/signoff/bulkhead_ipf`` on ``final.odb``,
``final.gds`` and ``synth.v`` of run 25, from a clean tree at ``86cea28``. The checks in the order they
ended (first lines of each, times from the start of the run):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 113 s
    PASS  bench        15 of 15 items passed, 124 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  placement    4 of 4 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  crossings    2 of 2 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  grid         7 of 7 items passed, 969 s
    OPEN  lvs          6 of 7 items passed, 1483 s
            fail shorts: 4906 shorts: VDD to VSS to _000036_ to _000053_, fill_data[10] to net54, ...
    OPEN  drc          3 of 24 items passed, 2536 s
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
            note: 52985 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  parasitics   3 of 3 items passed, 3229 s
    OPEN  electrical   7 of 13 items passed, 3230 s
            fail slew/func/SS: 7187 pins over; worst _164539_/B2 0.445 ns (at most 0.1)
            fail slew/func/TT: 360 pins over; worst _163745_/C2 0.3914 ns (at most 0.1)
            fail slew/func/FF: 235 pins over; worst _163745_/C2 0.3747 ns (at most 0.1)
    OPEN  slack        28 of 36 items passed, 3244 s
            fail setup/func/SS: -0.37461 ns (at least 0), u_request.gen_port[1].f1_line[39]_reg/QN to
                 u_filter.gen_bank[1].gen_window[10].u_gate.u_icg/ENA; 4111 of 52342 endpoints miss,
                 by 346.5 ns in all
            fail output_setup/func/SS: -0.1007 ns (at least 0), u_fill_in.data_q[318]_reg/QN to scan_out[1]
            fail hold/func/SS: -0.030624 ns (at least 0); 54 of 52342 endpoints miss
            fail hold/func/TT: -0.023765 ns (at least 0); 106 of 52342 endpoints miss
            fail hold/func/FF: -0.03207 ns (at least 0); 522 of 52342 endpoints miss
    PASS  corners      11 of 11 items passed, 3252 s
    PASS  mutants      2 of 2 items passed, 4319 s
    PASS  power        3 of 3 items passed, 7466 s
    PASS  macros       15 of 15 items passed, 7469 s
    FAIL  ir           2 of 3 items passed, 7879 s
            fail pending/drop/VSS: nothing fails under the pending row bulkhead_ipf:ir:drop/VSS: remove the row

OPEN marks a failure that stands in ``signoff/pending``. The shift mode repeats the function mode's
hold and slew failures. The ``ir`` check fails only on its pending row: VDD drops 1.49% (10.4 mV) and
VSS 1.55% (10.9 mV), against 2.34% on VSS in run 17, so the SRAM grid's halo fix holds at sign-off and the
row is removed.

The ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``routing`` and ``rtl`` checks and the project
checks that close the run had not ended 2 h 20 min after the start, when this record was written. The
timing audit of the function mode at SS had then run for over an hour on one thread, and the ``rtl``
check held about 20 GB with 20 GB more in swap. The run therefore has no
verdict line, and ``runs/signoff.csv`` still holds the figures of an earlier function run.

The ``rtl`` check was also tried alone on ``3_2_scan_chains.odb`` while the flow ran. Its ABC proof ended
45 minutes in with every point proved (``abc.rest.aig`` has no AND node left), and the check then ran on
for more than 70 minutes at up to 50 GB with swap, until it was stopped because the router waited on
swap. In run 17 the same check had run three hours past its proof. With about three hours of flow to the
GDS, a full run does not end within one working session on this machine.

The full run again, on the same database
---------------------------------------

The next session started ``signoff run signoff/bulkhead_ipf.toml --record -j 8`` on run 25's surviving
build folder in its first minute, from a clean tree at ``e6259ad`` (the same code as ``86cea28``; later
commits changed records and the pending list). The checks in the order they ended, with their times from
the start:

::

    PASS  lock 0 s, design 72 s, size 108 s, bench 163 s, structure 249 s, coverage 279 s,
          placement 396 s, crossings 606 s, equiv 676 s, gatesim 1027 s
    OPEN  lvs 1936 s        4,906 shorts, as before
    PASS  grid 2398 s
    OPEN  drc 2946 s        21 of 24 items fail, as before
    PASS  parasitics 4013 s
    OPEN  electrical 4015 s 7,187 / 360 / 235 slew pins at SS / TT / FF, as before
    OPEN  slack 4031 s      as before
    PASS  corners 4035 s, power 4306 s, mutants 5010 s, ir 5036 s (2 of 2 items), macros 9244 s
    PASS  exceptions 13890 s
    OPEN  clocks 13892 s    clock pin transition 155.6 ps at TT (limit 60 ps, 173 of 25,423 pins over) at
                            u_filter.gen_bank[1].gen_window[15].line_q[27]_reg/CLK, in both modes;
                            the port registers' skew passes
    PASS  constrained 13893 s, sdc 13895 s

``ir`` passes with the VSS row removed. The ``clocks`` row of ``signoff/pending``, which still gave run 17's
figures, now gives run 25's. The exception, clock, constraint and SDC checks ended 3 h 51 min after the start;
the timing audits that they read ran on one thread each.

``routing`` ended 4 h 34 min in, OPEN on its pending row: sign-off's checker finds 53,201 markers
(20,082 end-of-line keep-out on M2, 6,064 shorts on M2, 4,764 spacing on M3, 2,954 shorts on M3 and
others), against about 50,000 in run 17. The row now gives these figures.

The ``rtl`` check wrote its second ABC result 1 h 30 min in (``abc.cases`` holds no counterexample)
and was still in its random runs five hours in, at 9 GB with 29 GB more in swap, when this record was
written. It is the last check open, so the run has no verdict line yet; the run was left going. Beside it,
run 28's router was stopped for memory (runs/third_flow_run.rst).

The full run a third time
-------------------------

A third session started the same command on the same build folder and tree (``e6259ad``) in its first
minute, with nothing else on the machine for the first 15 minutes. Every check but ``rtl`` ended again,
with the same items and figures as above (the same 41 failing items, all OPEN on their rows), and
sooner:

::

    PASS  lock 0 s, size 68 s, design 101 s, bench 129 s, structure 142 s, coverage 283 s, grid 310 s,
          equiv 334 s, placement 340 s, gatesim 659 s
    OPEN  lvs 1559 s
    PASS  power 1998 s
    OPEN  drc 2350 s, electrical 3442 s
    PASS  parasitics 3442 s
    OPEN  slack 3458 s
    PASS  corners 3466 s, crossings 3568 s, ir 3694 s, mutants 4191 s, macros 7690 s,
          exceptions 11894 s
    OPEN  clocks 11894 s
    PASS  constrained 11895 s, sdc 11896 s
    OPEN  routing 14946 s

The ``rtl`` check wrote its ABC result 1 h 18 min in, again with every point proved (``abc.rest.aig``
has no AND node, and ``abc.cases`` holds no counterexample). Its process then ran on one thread at 15 to
26 GB, and it had not ended 5 h 15 min after the start (four hours after the proof), when these records
were written. That makes three full runs on this database, in three sessions, whose ``rtl`` check ran
past the proof for three to four hours and more without a result. The run was left going, beside run
28's detailed route; it has no verdict line yet.

Against run 17
--------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted parasitics)
     - run 17
     - run 25
   * - setup at SS
     - -682.3 ps, 4,638 endpoints, TNS -1,040 ns
     - -374.6 ps, 4,111 endpoints, TNS -346.5 ns
   * - setup at TT
     - -168.2 ps, 19 endpoints
     - met
   * - output setup at SS
     - -243.2 ps, 5 endpoints
     - -100.7 ps, 3 endpoints
   * - hold at SS, TT and FF
     - -128.0, -129.9 and -133.2 ps (215, 310 and 751 endpoints)
     - -30.6, -23.8 and -32.1 ps (54, 106 and 522 endpoints)
   * - pins over the 100 ps transition limit at SS, TT and FF
     - 8,069, 947 and 649 (worst 900.5 ps)
     - 7,187, 360 and 235 (worst 445.0 ps)
   * - outputs over the capacitance limit
     - 6
     - none
   * - router violations after one pass
     - 60,463
     - 68,596
   * - LVS shorts
     - 4,260
     - 4,906

The setup, hold and transition figures follow the line buffer's gaps: the long detours round the SRAM
columns that set run 17's worst paths and worst transitions are gone. The router's count rose by 13%.

What the failures come from
---------------------------

- **Clock gate enables.** The worst setup path ends on the enable of a filter window's clock gate. The
  gate's clock pin is reached at 276 ps, the launching ``f1_line`` register at 472 ps (behind its own gate
  and five balance buffers), and the path has 22 cells in 1.23 ns. This is the group that runs 22 to 24
  tried (``runs/clock_gate_enables.rst``).
- **Hold cells on shift paths.** Of the 19,752 pins at the end of a hold chain in ``4_cts.odb``, 15,411
  are scan inputs (``SDFHx1`` SI), 3,353 data inputs and 988 SRAM inputs (a one-off count by script, not
  a flow report). The chains are stitched by location before the tree exists, so neighbours in a chain
  often hang on different leaf nets, whose latencies differ at the fast corner. The 34,118 hold cells are
  17% of the cells on the tree. Run 26 reorders the chains after the tree (``runs/scan_reorder.rst``).
- **One router pass.** The router's violations account for routing, DRC and the LVS shorts.

Own checks
----------

The five scripts of ``make signoff`` ran on ``final.odb`` of run 25 beside the sign-off command
(``make xprop``, ``vt-share``, ``utilization``, ``clock-layers`` and ``scan-shift``, each with
``VT_DATABASE=build/flow/bulkhead_ipf/final.odb``):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - four-state reset (``make xprop``)
     - 0 cycles with an unknown control output after reset
     - pass
   * - scan shift through the eight chains of the routed netlist
     - 0 failing chains, 25,423 flops
     - pass
   * - SLVT share of the routed cells
     - 3.97% (limit 32%)
     - pass
   * - starting utilization (``2_3_macros.odb``)
     - 52.88% (target 53%, within 0.5)
     - pass
   * - clock wire above the leaf buffers (``clock_layers.txt``)
     - 28,948.1 um on M6 and M7, 14,877.0 um of pin access, 25,740.6 um off M6 and M7 on 1,631 of 3,768
       trunk nets
     - fail

``make signoff`` itself was not run as one command: its parts ran as listed here, on the same database.
The layout picture in the README (``runs/layout.png``) is run 25's ``final.odb`` with the router's
violation report.

Not checked
-----------

- The DRC deck ran on 101 of the die's 504 windows, sign-off's own sample.
- The hold misses were not read path by path beyond the worst.
