Run 17: the first full sign-off run
===================================

Run 17 takes the frozen RTL (commit ``78c355a``) through detailed routing, the final views and the GDS,
and then runs ``signoff run signoff/bulkhead_ipf.toml`` in full, with the project's own checks beside
it. The flow is that of commit ``3fb362d`` up to routing and ``1e857f9`` for the final views. Against
run 15 it changes three things:

- The tree stage no longer hangs an SRAM below another SRAM's clock buffer (the fault found in run 15).
- The router stops after its first pass (``DRT_END_ITER = 0``), so that the run reaches the GDS within
  the session.
- The final stage connects the supply pins of the clock trunk's buffers, which ``global_connect`` skips
  because they are marked do-not-touch. The first try of the final stage left those 24 pins on no net
  and was stopped before sign-off had judged the grid, and the stage now stops if any supply pin is left
  without a net.

Synthesis and placement were not run again. Their inputs were unchanged since run 15, so the stage
digests kept run 15's ``3_place.odb`` (129,751 cells after synthesis, setup -231.3 ps after placement).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - what was seen
     - time
   * - trunk, tree and latency balance
     - 610 and 235 balance buffers, register mean 396.0 ps before the balance and 436.8 ps after the
       first step (targets 438.9 and 450 ps)
     - 15 minutes for the three tree stages
   * - slew repair (``4_3_setup``)
     - setup -438.6 ps, TNS -748 ns
     -
   * - hold repair and reports (``4_cts``)
     - 31,829 hold cells in three rounds (30,578, 1,232 and 19), 56 to 59 endpoints capped by setup;
       setup -438.4 ps, hold +0.3 ps slow and -4.6 ps fast (1 endpoint), 227 transition violations,
       197,115 cells, SLVT 3.4%; port registers -13.5 to +14.4 ps of a 415.3 ps mean (slow) and -9.1 to
       +11.0 ps of 248.3 ps (fast)
     -
   * - global route
     - overflow 381 (153 on M6, 214 on M7, 12 on M4, 2 on M2), 1,710,381 um; setup -666.9 ps, TNS
       -938 ns; hold -128.6 ps slow (TNS -1.4 ns) and -133.9 ps fast (TNS -8.1 ns)
     - 12 minutes
   * - detailed route, one pass
     - 60,463 violations (the router's count; its report file stops at 10,000 a type and lists 43,505),
       peak 47.7 GB; 422,375 fillers
     - 58 minutes: pin access 7 min 17 s, pass 0 39 min 8 s
   * - final views and extraction
     - 24 supply pins connected, 58 nets renamed apart from instances; setup -682.3 ps on extracted
       parasitics
     - 4 min 47 s
   * - GDS
     - ``final.gds`` by ``def2stream.py``, SRAMs as empty cells
     - 33 s

The router's first pass repeated run 15's closely (59,801 there, 60,463 here, 39 min in both), with the
same split: two thirds on M2 and M3, and 19,000 end-of-line keep-out violations on M2.

Sign-off
--------

``signoff run signoff/bulkhead_ipf.toml --record -j 8 --out build/signoff/bulkhead_ipf`` on
``final.odb``, ``final.gds`` and ``synth.v`` of run 17, with the RTL and bench of ``1e857f9``. The checks
in the order they ended (first lines of each, times from the start of the run):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 60 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  placement    4 of 4 items passed, 823 s
    PASS  crossings    2 of 2 items passed, 1227 s
    PASS  parasitics   3 of 3 items passed, 1385 s
    FAIL  electrical   1 of 13 items passed, 1387 s
            fail slew/func/SS: 8069 pins over; worst _189386_/A 0.9005 ns (at most 0.1)
            fail capacitance/func/SS: 6 pins over; worst _162986_/Y 42.64 fF (at most 23.04)
    FAIL  slack        26 of 36 items passed, 1396 s
            fail setup/func/SS: -0.68231 ns (at least 0), u_extract.s2_head_reg/QN to
                 u_extract.s3_value[43]_reg/D; 4638 of 52340 endpoints miss, by 1040 ns in all
            fail output_setup/func/SS: -0.24323 ns (at least 0), u_fill_in.data_q[123]_reg/QN to scan_out[0]
            fail hold/func/SS: -0.12801 ns (at least 0), ... drain_slice[44]_reg/QN to
                 drain_slice[49]_reg/SI; 215 of 52340 endpoints miss
            fail setup/func/TT: -0.1682 ns (at least 0); 19 of 52340 endpoints miss
            fail hold/func/FF: -0.13316 ns (at least 0); 751 of 52340 endpoints miss
    PASS  corners      11 of 11 items passed, 1397 s
    FAIL  drc          3 of 25 items passed, 1416 s
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
            note: 50041 markers lie in 19 rules that stock blocks break too, and are not judged
    FAIL  lvs          6 of 7 items passed, 1539 s
            fail shorts: 4260 shorts: VDD to VSS to _000258_ to _000310_, ...
    PASS  macros       15 of 15 items passed, 1563 s
    PASS  mutants      2 of 2 items passed, 2696 s
    PASS  power        3 of 3 items passed, 3827 s
    PASS  exceptions   3 of 3 items passed, 5874 s
    FAIL  clocks       7 of 10 items passed, 5875 s
            fail port_skew/func/SS/clk: 0.056847 ns (at most 0.05555), u_fill_in.data_q[0]_reg/CLK
                 at 0.4613, mean 0.4045; 61 of 1199 port registers over
            fail slew/func/TT: 430.98 ps (at most 60), u_line_buffer.gen_slice[2].drain_slice[48]_reg/CLK
    PASS  constrained  19 of 19 items passed, 5875 s
    PASS  sdc          22 of 22 items passed, 5876 s
    FAIL  ir           1 of 2 items passed, 6080 s
            fail drop/VSS: 2.342 % (at most 2), 16.4 mV at wire7839 (165.888, 112.32)
    FAIL  routing      4 of 46 items passed, 8373 s

The ``rtl`` check (the proof of the final netlist against the RTL, then random cycles where the proof is
incomplete) and the project checks that close the run (``record``, ``goals``, ``faults``, ``levels``) had
not ended two hours after ``routing`` when this record was written, so the run has no verdict line and
``runs/signoff.csv`` still holds the figures of the earlier function run.

The shift mode repeats the function mode's hold, slew and capacitance failures. Power is 81.8 mW at the
signed-off period: 32.8 mW in the cells, 26.5 mW in the SRAMs' own Liberty power and 22.5 mW of the
requirement's SRAM estimates on top. VDD drops 1.49% (10.4 mV) and VSS 2.34% (16.4 mV).

The first try of the final stage, before the supply-pin fix, was started into sign-off too. That run was
stopped after three minutes, and nothing of it is reported here.

Own checks
----------

The five scripts of ``make signoff`` ran on ``final.odb`` one after the other (``make xprop``,
``scan-shift``, ``vt-share``, ``utilization`` and ``clock-layers``, each with
``VT_DATABASE=build/flow/bulkhead_ipf/final.odb``), while the sign-off command ran:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - four-state reset (``make xprop``)
     - 0 cycles with an unknown control output after reset
     - pass
   * - scan shift through the eight chains of the routed netlist
     - 0 failing chains
     - pass
   * - SLVT share of the routed cells
     - 4.00% (limit 32%)
     - pass
   * - starting utilization (``2_3_macros.odb``)
     - 52.88% (target 53%, within 0.5)
     - pass
   * - clock wire above the leaf buffers (``clock_layers.txt``)
     - 31,579.8 um on M6 and M7, 14,270.8 um of pin access, 24,204.1 um off M6 and M7 on 1,523 of 3,426
       trunk nets
     - fail

``make signoff`` itself was not run as one command. Its parts ran as listed here, on the same database,
with ``--record`` added to the sign-off command so that ``runs/signoff.csv`` holds this run's figures.

What the failures come from
---------------------------

- **Nets across the line buffer's SRAM columns.** Each column of four SRAMs is an 86 um wall on M1 to
  M4, and only M6 crosses it from side to side. The router took many crossing nets round its end instead.
  The worst setup path has a 30 um net routed in 165 um (31.9 fF on an ``AND4x1``), the worst data
  transition (900 ps) is on ``head_line[191]`` (283 um of wire, 137 um of it on M5, for loads 30 um away),
  and the worst clock pin (431 ps) and the worst hold misses are on the leaf net
  ``clknet_3_6__leaf_u_line_buffer.gen_slice[2].drain_clk``, whose registers lie 24 um from its buffer on
  the other side of the column (273 um of wire). All 49 overflow reports of global routing lie over or
  beside the two columns (x = 16 to 76 um, y below 90 um). Runs 18 and 19 put gaps between the rows, and
  run 19's global route has no overflow and -358.4 ps of setup (runs/line_buffer_gaps.rst).
- **One router pass.** The router's 60,463 violations are most of routing's markers, the DRC deck's
  rules and the 4,260 LVS shorts. A tenth of them lie under the M5 straps, where the stacks from the M2
  rails stand: binned by their distance from the strap pitch, the 0.27 um bin under the straps holds 6,808
  markers against about 2,000 in every other bin. The rest spread over the whole core.
- **No setup repair on the tree.** Setup after slew repair was -438.6 ps on estimated wires. The
  extraction adds the detours above.
- **Hold margin used up.** Hold repair leaves +0.3 ps (SS) and -4.6 ps (FF) on estimated wires, so any
  routed detour on a clock or a data net turns into a hold miss. Of the 751 endpoints that miss at FF, 324 miss
  by less than 10 ps, 421 by 10 to 50 ps and 6 by more (the slack table of sign-off's FF run).
- **Port skew.** The port registers spread -13.5 to +14.4 ps on the tree's estimated wires and up to
  56.8 ps from the mean once routed, at the fill input registers, whose leaf nets also cross the line
  buffer's left column.
- **VSS drop.** The worst point is beside the descriptor table's SRAM at the right edge. Why VSS drops
  more than VDD on a symmetric grid was not read.
- **Clock layers.** Of the 24,204.1 um of trunk wire off M6 and M7, 23,950.9 um is on 1,301 leaf nets
  that drive register clock pins as well as a clock gate, a tree buffer or a dummy load. The script counts
  any net that feeds a repeater or a gate as trunk, while the global router keeps only nets that drive no
  register clock pin on M6 and M7. The 222 nets that drive only repeaters and gates carry 253 um off
  M6 and M7 (a one-off split of the script's own count, not part of the script).

Not checked
-----------

- ``make signoff`` did not run as one command, as described above.
- The DRC deck ran on 101 of the die's 504 windows, sign-off's own sample.
- The hold misses at FF were not read path by path beyond the worst.
- The VSS drop was not read beyond the worst point.
