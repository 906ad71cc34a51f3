Router memory: the allocator
============================

Run 36's router held 46.2 GB at its peak in the first pass at 14 threads, so the route needed swap on a
48 GB machine. Its log shows the memory growing with the share of tiles done, not with time, and staying
up after the pass:

::

    Completing 10% with 0 violations.      memory = 17643.77 (MB)
    Completing 20% with 0 violations.      memory = 30623.54 (MB)
    Completing 100% with 50200 violations. memory = 45478.73 (MB)
    [INFO DRT-0267] cpu time = 05:57:05, elapsed time = 00:29:10, memory = 45191.79 (MB), peak = 46213.88 (MB)

The installed router builds the tiles of one checkerboard colour as a batch, routes them, and keeps
every tile's results until the whole batch ends. The memory of a pass therefore follows the size of a
batch, a quarter of the die here, and not the thread count. When a batch ends its tiles are freed, but
glibc's allocator kept the pages.

Probes
------

We ran the router's first pass on run 36's ``5_1_grt.odb`` three times side by side at four threads, with
the flow's other settings, and stopped each about 28 minutes in. Only the allocator and the maze log
(``-output_maze``, which the flow never read) differ.

.. list-table::
   :header-rows: 1

   * - probe
     - pin access
     - after track assignment
     - 10% of pass 0
     - 20% of pass 0
     - after the first batch (28 min)
     - peak
   * - glibc, maze log
     - 17 min 04 s
     - 4,449 MB
     - stopped in pass 0's first minute
     -
     -
     -
   * - glibc, no maze log
     - 17 min 06 s
     - 4,479 MB
     - 15,157 MB
     - 26,372 MB
     - 30.6 GB resident
     - 31.3 GB and rising
   * - jemalloc, no maze log
     - 13 min 13 s
     - 2,042 MB
     - 14,330 MB
     - 26,440 MB
     - 6.9 GB resident
     - 28.8 GB

A batch takes about the same memory under both allocators, but jemalloc returns it when the batch ends,
so the pass's peak is one batch (28.8 GB) and not the sum that glibc kept. Pin access was also 23% faster
under jemalloc. The maze log changed nothing before the pass, and it is no longer written.

The flow now runs the router with ``LD_PRELOAD`` of Debian's ``libjemalloc2``, which ``make setup``
installs, at 12 threads. The thread count does not change a batch's size.

Run 39
------

Run 39's first route ran under jemalloc with swap turned off and with two other flow runs of four threads
beside it. The memory of the first pass rose and fell with its batches:

::

    Completing 20% with 0 violations.      memory = 28759.80 (MB)
    Completing 30% with 14476 violations.  memory = 12451.32 (MB)
    Completing 50% with 14476 violations.  memory = 35194.74 (MB)
    Completing 60% with 27305 violations.  memory = 22353.88 (MB)
    Completing 70% with 27305 violations.  memory = 38436.19 (MB)

Its third batch was still growing at 42.7 GB resident, with 48.3 GB in use on the machine, when the
kernel killed it 27 minutes into the pass (``Out of memory: Killed process 1879 (openroad.bin)
total-vm:50654608kB, anon-rss:42776396kB``). The batches are not alike, and the third, the largest seen,
came close to the machine's 47 GB on its own. The allocator removed the sum of
batches that glibc kept, but not the size of the largest batch, so the memory target of a route on 48 GB
without swap is not met. The route was started again with the swap files of earlier runs on, as a guard,
and its figures are in runs/fifth_flow_run.rst. What makes a tile's results this large has not been
traced. A batch holds a quarter of the die's tiles, and the installed router has no setting for the batch
size.

What a batch holds
------------------

The installed router (OpenROAD 26Q2) builds every tile of one checkerboard colour as a batch, up to 1,024
tiles, and frees none of them until the batch ends. A tile is 7 by 7 global-route cells (about 4 um
square here) and reads the shapes of a 2 um ring around it, so a tile's data covers four times its own
area. At 303 by 485 cells the die has about 3,080 tiles, so a batch holds about 770, and at 28.8 to
42.7 GB that is 37 to 55 MB a tile. The first pass's tile size, the ring and the batch size are fixed in
the router, and the single-step interface that takes a tile size cannot be used past one pass, since
every step runs as the first pass.

If the memory were pages that jemalloc holds after they are freed, returning them at once would lower
it. We ran the first pass again on run 39's global route at eight threads under jemalloc with
``MALLOC_CONF=dirty_decay_ms:0,muzzy_decay_ms:0`` and stopped it after its first tenth:

.. list-table::
   :header-rows: 1

   * - probe
     - threads
     - pin access and track assignment
     - 10% of pass 0
   * - jemalloc, default decay (earlier probe)
     - 4
     - 13 min 13 s
     - 14,330 MB
   * - jemalloc, no decay
     - 8
     - 11 min 54 s
     - 16,576 MB resident

The memory is the tiles' live data, not freed pages, so no allocator setting lowers the peak. The route
still needs about 46 GB at its largest batch, and the flow keeps the swap files on as a guard while it
runs. A route on 48 GB without swap is not met, and what is left is fewer instances on the die or a
router with a batch size setting. Run 39 has 184,867 instances, 17,926 of them hold cells. Synthesis
maps every flop to one with an inverted output only, and in run 42's netlist 17,392 of the 24,222
inverters sit on a flop's output. Why the logic mapping keeps them has not been traced.
