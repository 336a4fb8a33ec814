Workload throughput: one idle fabric cycle in 12,000
====================================================

The sign-off bench's workload run (``signoff run signoff/mld_top.toml --only
bench``) first measured 3,999 transfers per 1,000 cycles once ``NUM_LDS`` was
set to 4, against a locked goal of at least 4,000::

    cycle 18955: workload: 11999 transfers in 3000 cycles, 8000 requests finished in the window
    FIGURE fabric_per_kcycle 3999

At ``NUM_LDS`` = 8 the same bench had measured 4,000, only because its random
sequence differed.

Diagnosis
---------

We traced every idle fabric port inside the measured window in a scratch copy
of the RTL with probes, back to the arbiter's issue cycle five clocks earlier,
and recorded why each output passed over each partition.

.. list-table::
   :header-rows: 1

   * - seed
     - idle port-cycles
     - caused by the odd/even write mask
     - other
   * - 1
     - 1
     - 1
     - 0
   * - 2
     - 3
     - 3
     - 0
   * - 3
     - 28
     - 24
     - 4

In the seed-1 case, partitions 1, 3, 5 and 7 offered a write on channel 2
while the even partitions held the write permission, partitions 0 and 2 were
in a write's second cycle, and 4 and 6 offered nothing. A free partition
offered a write to a free output, and the mask left the output idle. The
starvation claim never bound in the workload, and fabric credits (8 to 10 in
hand) never ran out. The four other idles of seed 3 came when channel 3 was
nearly empty across the block.

Fix
---

Commit 342ec18 makes outputs 0 and 1 pick a clock earlier than outputs 2 and
3, so their picks for the following issue cycle are in a register when
outputs 2 and 3 pick, and outputs 2 and 3 give no write to those partitions.
The odd/even sets are gone. No clock holds more than two picks in series.

.. list-table::
   :header-rows: 1

   * - workload run
     - before
     - after
   * - ``NUM_LDS`` 4, seeds 1, 2, 3
     - 3,999, 3,999, 3,990
     - 4,000, 4,000, 4,000
   * - ``NUM_LDS`` 8, seeds 1, 2, 3
     - 4,000 each
     - 4,000 each

Left open
---------

Over a 200,000-cycle window (scratch runs) the new arbiter still gives 3,985
to 3,991 per 1,000 cycles. Almost all of these idles come when a channel holds
fewer than 10 entries in the whole block, because the hosts pick channels at
random and the arbiter has nothing to grant. A single partition sending only
reads to channel 0 or 1 now reaches 500 transfers per 1,000 cycles, against
600 before, because the longer in-flight window meets the offer depth of 3.
The arbiter alone, synthesized at SS with LVT cells and no wires, has a worst
register-to-register path of 623 ps. Placed timing is in the placement records.
