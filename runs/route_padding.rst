Placement padding for the router
================================

Run 39's router left its violations on flops, clock buffers and clock gates out of proportion to their
number (``flow/route_cells.py`` on the second pass's report):

::

    touches                 violations  share_pct  cell_share_pct
    logic                         8589       54.0            40.5
    flop                          3117       19.6            14.4
    buffer or inverter            2534       15.9            31.9
    hold chain buffer             1106        7.0            10.5
    clock buffer                   883        5.6             2.5
    clock gate                      95        0.6             0.2

Most were end-of-line keep-out on M2 and spacing on M3 where the pins are reached, and they grew with
the local cell density. Global placement pads every cell by one site on each side, but every
legalisation after it packed the cells edge to edge again. Since run 42 each legalisation keeps one free
site on each side of the scan flops, the clock gates and the tree's buffers (``flow/padding.tcl``, masters
in ``PLACE_PAD_MASTERS``). The clock trunk's buffers and gates are fixed where the trunk script puts
them and keep no padding: padded, ten of them failed the legaliser's check in run 42's first tree stage.

Result
------

Run 42 has the RTL of ``c64d1ac`` and the scan chain ends, so its netlist differs from run 39's, and the
comparison is of two runs on the same outline, not of one netlist with and without padding. Both rows are
the second pass (pass 1), whose violations no longer sit on the tiles' edges.

.. list-table::
   :header-rows: 1

   * - 
     - run 39
     - run 42
   * - instances in the router
     - 184,867
     - 184,675
   * - pass 0: time, violations
     - 38.8 min, 63,118
     - 29.4 min, 60,457
   * - pass 1: time, violations
     - 52.7 min, 15,901
     - 45.3 min, 13,631
   * - on flops
     - 3,117
     - 2,389
   * - on clock buffers
     - 883
     - 654
   * - on clock gates
     - 95
     - 54
   * - on other logic
     - 8,589
     - 7,953
   * - per 10 um bin at 70 to 80% density
     - 62.2 (77 bins)
     - 48.9 (106 bins)
   * - per 10 um bin at 80 to 90% density
     - 83.0 (25 bins)
     - 42.1 (15 bins)
   * - largest batch
     - 46.6 GB
     - 46.0 GB

The violations on the padded cells fell by a quarter, and those in the densest bins by half, while the
logic cells, which are not padded, changed by 7%. Run 39's route shared the machine with other runs in
its first pass, so its times are not a fair comparison. The worst bins are still the line buffer's
channel (614 and 542 violations in two bins at x = 50 um) and the pin edge at y = 200 to 230 um, where
the end-of-line keep-out is on M2 to M4 at the SRAM and port pins. Neither was changed in this run.

After the second pass, 1,769 of the 13,631 violations lie at x = 3 to 8 um, beside the port pins, and
2,262 at x = 50 to 57 um, in the line buffer's channel, where both SRAM columns face their pins. The
picture in the README (``runs/layout.png``) shows them.
