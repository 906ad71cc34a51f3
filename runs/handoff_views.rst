Hand-off views of run 36
========================

We ran ``make handoff RUN=36`` at commit a0451b2 on run 36's routed database (``final.odb``, its
``final.spef``, ``final.lef`` and ``final.gds``). It wrote every view into ``build/handoff/`` in 9 min
23 s, with 3.1 GB at its peak (one openroad session at a time, four threads). The views are the GDS, the
abstract, two netlists, SPEF for SS, TT and FF, the SDC of each mode, six Liberty models, the pin order,
the clock-layer report and the model checks below. ``MANIFEST`` names the run, the commit and each
file's checksum.

Timing models
-------------

Each corner is timed in its own openroad session on the routed database and ``final.spef``, with the
functional SDC read without the port driver (``TIMING_VIEW``). The aged corner is SS at the slow role's
derates, the fresh ones TT and FF at 5% OCV.

OpenSTA's ``write_timing_model`` moves the port delays, the port loads and the derates aside while it
times the ports, so its model is that of an underated block. Read back against the flat timing of the
same session, that model was optimistic at every timed port, on inputs and outputs alike:

.. list-table:: Model slack less flat slack, ``write_timing_model`` alone (ps)
   :header-rows: 1

   * - interface (timed ports)
     - SS aged setup
     - SS aged hold
     - TT fresh setup
     - TT fresh hold
     - FF fresh setup
     - FF fresh hold
   * - fill (557)
     - +33.2 to +47.6
     - +45.3 to +54.9
     - +19.4 to +24.8
     - +19.8 to +25.2
     - +15.4 to +19.5
     - +15.9 to +19.9
   * - miss (51)
     - +34.6 to +43.6
     - +47.0 to +51.6
     - +19.8 to +23.2
     - +20.5 to +23.6
     - +16.0 to +18.3
     - +16.4 to +18.8
   * - observe (492)
     - +32.0 to +44.6
     - +44.7 to +51.6
     - +18.8 to +23.4
     - +19.3 to +23.7
     - +15.1 to +18.4
     - +15.5 to +18.8
   * - credits (2)
     - +47.8 to +48.6
     - +47.9
     - +24.7 to +25.0
     - +21.5
     - +19.7 to +20.0
     - +17.3 to +17.4
   * - requests (88)
     - +38.2 to +70.8
     - +54.8 to +78.2
     - +10.7 to +22.1
     - +40.0 to +55.9
     - +9.5 to +18.1
     - +31.2 to +42.8
   * - scan (16)
     - +31.0 to +83.8
     - +45.8 to +79.6
     - +10.5 to +29.1
     - +19.9 to +57.9
     - +9.5 to +23.6
     - +16.0 to +44.3
   * - reset (1)
     - +43.8
     - +48.3
     - +24.4
     - +21.4
     - +19.9
     - +17.4

The outputs' hold error is the larger one because the writer keeps only the latest clock-to-output of
each arc, and Liberty has one delay an arc. At SS the latest and earliest clock-to-output of
``req1_addr[19]`` are 941.0 and 782.3 ps, so a single view would put the block's outputs 159 ps late
in a hold check at the top.

The fix is in ``flow/timing_model.tcl`` and ``flow/timing_model_derate.py``. The session reads each
port's derated arrival and slack before it writes the model. The setup and hold value of every input
arc, the clock tree delays and the clock-to-output tables are then rewritten from them, in two views a
corner: a late view with the latest clock-to-output for setup, and an early view with the earliest for
hold (``read_liberty -max`` and ``-min``). A clock-to-output table keeps the load slope of the tool's
table, shifted so that OpenSTA, reading the model back at the flat load (5 fF), gives the flat arrival.
Our first shift used the underated flat arrival as its base and left the request outputs 13.4 to 14.0
ps pessimistic in setup and 10.9 to 12.0 ps optimistic in hold at SS, because the tool's table is built
from the driving cell's first arc and does not meet the flat arrival at 5 fF. The supplies, which the
tool writes as plain inputs, become ``pg_pin`` groups.

Read back through ``flow/model_check.tcl``, the hand-off views give the flat slack at all 1,207 timed
ports at every corner (0.0 ps). Since the views are written from the same session's figures, this shows
that the rewrite and the read-back are right. It is no independent measurement. Some ports at SS aged:

.. list-table:: SS aged, slack (ps)
   :header-rows: 1

   * - port
     - check
     - flat
     - hand-off views
     - ``write_timing_model``
   * - ``fill_data[174]``
     - setup
     - 211.4
     - 211.4
     - 259.0
   * - ``fill_data[415]``
     - hold
     - 32.2
     - 32.2
     - 77.5
   * - ``miss_addr[34]``
     - hold
     - 37.8
     - 37.8
     - 85.0
   * - ``obs1_value[28]``
     - setup
     - 90.3
     - 90.3
     - 134.7
   * - ``obs0_addr[40]``
     - hold
     - 38.3
     - 38.3
     - 83.6
   * - ``req1_credit``
     - setup
     - 155.8
     - 155.8
     - 204.4
   * - ``req1_addr[19]``
     - setup
     - 32.8
     - 32.8
     - 103.6
   * - ``req1_addr[6]``
     - hold
     - 106.0
     - 106.0
     - 161.1
   * - ``scan_out[0]``
     - setup
     - -41.2
     - -41.2
     - 42.7
   * - ``scan_in[3]``
     - hold
     - 18.6
     - 18.6
     - 64.6
   * - ``rst_n``
     - hold
     - 65.7
     - 65.7
     - 114.0

The flat figures are our own, from the model sessions, not sign-off's. They agree with sign-off where
both report the same item: the output setup of ``scan_out[0]`` at SS is -41.2 ps in both. The full
tables per corner are ``model_check_*.txt`` in the hand-off folder.

Because the derates are in the models, the top must not derate the block's instance again. The clock
tree delays in the models are 330.2 to 509.8 ps at SS aged, 250.2 to 369.9 ps at TT and 205.8 to 308.4
ps at FF (rising edge, registers and SRAM clock pins).

Other views
-----------

- SPEF: the kit has one set of extraction rules, so SS, TT and FF share one extraction. ``final.spef``
  equals sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` of run 36 except for the date line.
- SDC: ``write_sdc`` output of each mode at SS aged, with the driver. The port delays refer to the
  register nearest the mean clock arrival by ``-reference_pin``, as in the flat analysis.
- Netlists: ``bulkhead_ipf.v`` leaves out the 438,951 fillers and 6,610 taps, which have no Liberty
  view. ``bulkhead_ipf_lvs.v`` keeps them and the supply connections.
- Pin order: ``flow/pin_order.py`` writes the 1,217 pins from the bottom of the edge, with layer and
  height, and stops if the database has left the order of ``flow/pin_order.txt``. ``make pin-order``
  passed against the abstract, and ``make pin-order-fails`` failed as it must on two swapped neighbours
  (``FAIL pin order: pin 3 is fill_data[4] in the file and fill_data[3] in the abstract``).
- Clock layers: the report goes with the views and fails as in run 36's sign-off records, with
  23,363.5 um of trunk wire off M6 and M7 on 1,644 of 3,710 trunk nets.

Not checked
-----------

- The models are read back by OpenSTA only, and Yosys parses the SS aged view. No other timer read them.
- Each check value is scalar, so the models ignore the input slew, and the flat figures are at an ideal
  port slew. The top's driver slew into the first cells was not measured.
- Away from 5 fF the clock-to-output follows the tool's table. We did not time the flat block at
  other loads.
- No model covers the shift mode. ``scan_en`` is held by case analysis, and ``obs*_addr[1:0]`` are
  unread, so these nine inputs have no arcs.
- The LVS netlist, the SDC files and the copied GDS were not run through LVS, a timer or DRC here.

Run 39
------

``make handoff RUN=39`` ran on run 39's routed database at commit ``eac5672`` with uncommitted record
files in the tree, which the MANIFEST marks as ``eac5672-dirty``. Every view was written. The hand-off
models equal flat timing at every timed port at SS, TT and FF, and the tool's own models are again
optimistic, at SS by +33.9 to +84.3 ps in setup and +45.5 to +84.8 ps in hold. The pin order matches
the abstract, and the clock-layer report fails at 2,304.3 um off M6 and M7. The abstract now has the
fixed outline (172.800 x 276.480 um). Port ``obs2_value[26]`` has -24.8 ps of setup at SS in flat timing,
which the model carries.
