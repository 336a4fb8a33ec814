Partition size and NUM_LDS
==========================

The plan puts about 22,000 cells in each partition and lets ``NUM_LDS`` be set
between 4 and 12 after the first synthesis. We synthesized ``mld_port`` with
the flow's own script (``make synth LEVEL=mld_port``) at four settings of
``NUM_LDS``, on the RTL of commit d4df244 with only the package changed, each
in a scratch copy of the repository.

.. list-table::
   :header-rows: 1

   * - ``NUM_LDS``
     - cells after synthesis
     - against 22,000
   * - 4
     - 23,899
     - +8.6%
   * - 6
     - 25,810
     - +17.3%
   * - 8
     - 28,095
     - +27.7%
   * - 10
     - 30,356
     - +38.0%

Each LD costs about 1,000 to 1,130 cells, mostly its configuration registers
and its share of the D2 snapshot multiplexer. The rest of the partition (the
64-slot queue, its tables, the decode pipeline and the skid registers) does
not depend on ``NUM_LDS`` and already comes to about 19,700 cells. The
smallest accepted setting, 4, comes nearest, so ``mld_pkg`` sets
``NUM_LDS = 4`` from commit 6b13c2b on. Nothing was cut or padded to reach the
figure, and the remaining 8.6% stands as the partition's measured size.

A flat scratch synthesis by the RTL's author (abc to LVT cells only, without
the flow's settings) had counted 21,450 cells at ``NUM_LDS`` = 8. The flow's
script keeps registers apart and maps with three threshold flavours, and its
count is the one we use.

Not run: the placed cell count at each setting. Only ``NUM_LDS`` = 4 was
placed (see placement records).
