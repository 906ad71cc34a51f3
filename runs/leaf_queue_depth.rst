Leaf queue depth and starting utilization
=========================================

The workload case used to put the line of pair j on port j mod 2, so every group of four words gave one
leaf to each port. With each pair's port drawn at random, as the specification now states the workload,
the RTL of ``70f81f9`` gave 1,679 requests per kcycle against the goal of 1,800.

Cause
-----

A probe on the extraction's queue room showed the leaf queues holding about 1.5 real entries on average
while a quarter of the groups were cut to fewer lanes. The count is conservative by design: a group claims
entries for all its words on both ports when it is taken, gives back the surplus once its lanes and then
the port bits of its sums are known, and the rest a cycle after the request stage writes its leaves. At
one group a cycle the claims in flight hold about 14 entries a port, and an ordinary group's lane j needed
j + 4 more, so with 20 entries a full group could not be taken at full rate, and because the rule checks
both ports, one port's backlog stopped every lane.

Change
------

- An ordinary group's lane j needs j + 2 free entries instead of j + ``LANES`` (commit ``4409197``).
- The leaf queue holds 24 entries a port instead of 20 (``LEAF_QUEUE_DEPTH`` in ``rtl/ipf_pkg.sv``).

Figures
-------

Requests per kcycle of ``+test=workload``, built with Verilator from scratch copies of the RTL and of the
case with eight other seeds for the ports (not kept). The committed case, seed 11, is measured by
sign-off's bench check.

.. list-table::
   :header-rows: 1

   * - RTL
     - random ports, mean of 8 draws (lowest)
     - alternating ports
     - committed case
   * - ``70f81f9``
     - 1,672 (1,636)
     - 1,897
     - 1,679
   * - first head group mend (``97e033b``, ``98d6a0a``), 20 entries, lane j needs j + 2
     - 1,746 (1,715)
     - 1,952
     - not measured
   * - the same with 24 entries
     - 1,853 (1,801)
     - 1,872
     - 1,895
   * - every cut-short head group mended (``2f43244`` to ``118b6a0``), 24 entries
     - not measured
     - not measured
     - 1,895

Starting utilization
--------------------

``make utilization`` on the synthesized netlist (2_3_macros.odb of a build of its own):

::

    RTL of 70f81f9 (run 42)                                 53.42%
    context and tracker mends                               FIGURE start_utilization_percent 53.44
    first head group mend and 24-entry leaf queues          FIGURE start_utilization_percent 53.88
    every cut-short head group mended                       FIGURE start_utilization_percent 54.08
    FAIL utilization 54.08% is not within 0.5 of 53.0%

The 24 entries cost about 0.44 points and the mended head groups 0.25. At 20 entries the netlist would
still read about 53.6%, over the tolerance, and the workload would miss its goal. The die cannot grow to
absorb them: exactly 1.6:1 with whole 0.432 um steps across and whole rows up, the next die after
172.8 x 276.48 um is 183.6 x 293.76 um (53,934 um2), past the die-area goal of 48,400 um2. We keep the
24 entries, since the throughput goal is the block's measure of done, and list the starting utilization
in ``signoff/pending`` (``start_utilization``), which ``make check-floorplan`` reports as open.

Not checked
-----------

- The draws other than the committed one were run on scratch copies and are not kept.
- The timing cost of the 344 extra flops in the request stage and of the mends was judged in run 44
  (runs/seventh_flow_run.rst), not by module synthesis.
