Fifteenth pass, clock nets of the top and the partition's GDS
==============================================================

The top's layout of the fourteenth pass (``top-a-21``) failed its sign-off
(``signoff-top-a11``) on three checks: levels, slew on one clock net, and
port skew at FF (runs/pass_14.rst). This pass fixes the GDS rule behind
the first, adds two ECO passes to the routed top for the others, and
changes the workload run so that its figure is measured under a load that
keeps every fabric port fed. The build folder of the last session was
still there, so the passes start from ``top-a-21``'s databases. Every
figure names its run, and the commits are in the run table (runs/runs.rst).

Partition GDS
-------------

``make hand-off LEVEL=mld_top`` makes the partition's GDS, and its rule
went by file dates. The checkout is laid anew each session, so the rule
wrote the file again, and KLayout puts the time into a GDS header, so the
new file differed from the one that ``signoff-port-a10`` had judged. From
963e524 the GDS stage has a content digest like the other stages, and
``gds.py`` writes no time stamps. Two runs of ``gds.py`` on the same DEF
gave byte-identical files (sha256 ``7cec6f34...``), and the make then
left the file alone.

The partition was signed off on that file (``signoff-port-a11``, ``-j 3``,
``--record``): SIGNOFF PASS, 28 checks, with the figures of
``signoff-port-a10`` (setup +31.2 ps at SS, hold +8.8 ps at FF, IR 0.42%,
38.2 mW).

Clock nets of the top
---------------------

Both clock faults sit on nets that the second ECO pass fed with its
clock-split buffers, and no later pass edits a clock net. ``net23916``
(driven by ``max_length23917``, a BUFx16f) has 12 loads over 194 um, and
its far four switch at 360 to 387 ps at SS. Output 0's port registers hang
on ``clkbuf_leaf_49_core_clk_regs``, whose input is 171 um from its driver
at the end of ``net23914`` (304 ps at SS), so they were clocked 56 ps after
the port registers' mean at FF.

The fifth pass (``eco_top_clock.tcl``, 43309bc) gives every clock net whose
loads switch slower than 256 ps at SS (80% of the 320 ps limit) a repeater
of the driver's own cell, placed at the centre of those loads, which move
to it. The rest of the pass is the fourth pass's repairs and the reroute
of the touched nets in a session of its own. A probe on the final database
of ``top-a-21`` with ``signoff-top-a11``'s parasitics, the edited nets
estimated, compared two places for the repeater:

.. list-table::
   :header-rows: 1

   * - repeater placed at
     - worst load slew of the three nets
     - output 0's port registers (SS)
     - setup / hold before repair
   * - none (``top-a-21``)
     - 387.1 ps
     - 566.7 ps
     - +18.2 / +4.1 ps
   * - centre of the slow loads
     - 148.2 ps
     - 507.4 ps
     - +2.2 / -5.2 ps
   * - slow load nearest the driver
     - 126.4 ps
     - 500.3 ps
     - -10.6 / -5.1 ps

The pass takes the centre. In ``make hand-off LEVEL=mld_top REV=a
NUM_THREADS=12`` (run ``top-a-22``, from ``eco4_vt``) it found the same
three nets::

    net23920 (wire23921), 6 loads up to 312.5 ps -> eco5_clkrepeat_0
    net23916 (max_length23917), 4 loads up to 387.1 ps -> eco5_clkrepeat_1
    net23914 (wire23915), 2 loads up to 304.3 ps -> eco5_clkrepeat_2
    after the clock edit:  setup +2.2 ps, hold -5.2 ps (estimate)
    round 2:               setup +11.0 ps, hold +5.3 ps
      (16 cells added, 4 resized, 62 threshold-voltage swaps, 40 nets)
    route, one run:        0 markers after 8 iterations
      (2,604, 294, 190, 14, 13, 9, 9, 0), 40 min, peak 24.1 GB
    threshold-voltage stage: no swap
    final stage:           setup +14.98 ps, hold -6.37 ps, TNS 0

The timing checks of sign-off on that layout (``signoff-top-a12-timing``,
``--only corners,parasitics,slack,clocks,electrical``, ``-j 8``) agree
with the final stage. Electrical passes, 13 of 13 items, so no pin is over
the slew limit. One hold path misses at FF in both modes::

    fail hold/func/FF: -0.006366 ns, u_xbar.g_column[5].u_stage/
      g_delay.enable_q_reg/QN to ...g_output[3].g_late.kill_q_reg/SI;
      1 of 17475 endpoints miss

Clocks pass, 16 of 16 items. Port skew reads 22.4 / 31.8 / 40.3 ps at
SS / TT / FF against 50 ps (35.2 / 49.2 / 56.0 ps in ``signoff-top-a11``),
and output 0's ``port_valid_q_reg`` is still the latest port register at
FF, 40.3 ps after the mean.

The launching register sits on a leaf behind ``eco5_clkrepeat_0`` and is
clocked earlier than before, and the fifth pass repaired hold on the
estimate of the clock nets that it had just edited. The sixth pass
(``eco_top_hold.tcl``, ecbae16) repairs hold alone on the extracted wires
of the fifth pass's route and reroutes the touched nets.

Workload load
-------------

The workload run drew each request's fabric port at random, and its
figure of 4,000 transfers per 1,000 cycles came from a 3,000-cycle window.
Under that load a port can idle while the requests for it wait in front
of slot allocation, because the partitions' 64 slots are full of entries
for the other ports. Over a window of 12,000 cycles after 2,000 of
warm-up, a copy of the bench outside the repository (``probe-31``) measured 47,916,
48,000 and 47,832 transfers at seeds 1 to 3 (3,993, 4,000 and 3,986 per
1,000 cycles). With every host sending its requests to the four ports in
turn (host p's k-th request to port (p + k) mod 4), the same copy gave
48,000 at each seed.

From 4ff3946 the workload run sends in turn (the traffic generator's
``channels_in_turn``, off for every other run), and the interface
specification gives 4,000 for that load. The bench passes with
``fabric_per_kcycle`` 4,000 (``bench-31``), and the other eleven runs
print the same lines as before. The function group passes with the
coverage and mutant figures of ``fn-1`` (``fn-2``: lines 99.7%, branches
99.4%, mutants 29 of 30 and 19 of 20, the same two survivors). No RTL or
layout changed.

In ``make hand-off LEVEL=mld_top REV=a NUM_THREADS=6`` (the same run,
``top-a-22``, from ``eco5_vt``)::

    pass 6, hold repair on the estimate: setup +15.0 ps, hold +5.6 ps
      (3 cells added, 6 nets touched)
    route, one run:        0 markers after 6 iterations
      (25, 27, 22, 5, 5, 0), 54 min at 6 threads, peak 22.0 GB
    threshold-voltage stage: no swap
    final stage:           setup +15.00 ps, hold +5.58 ps, TNS 0

Sign-off
--------

``signoff-top-a13`` (``signoff run signoff/mld_top.toml -D rev=a -j 12
--record``, 63 min) ends SIGNOFF PASS, 29 checks, with frozen, antenna,
rebuilt and faults not applicable. The levels check reads
``signoff-port-a11``'s PASS on the same GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-a11`` (after pass 4)
     - ``signoff-top-a13`` (after pass 6)
   * - setup func SS / TT / FF
     - +18.2 ps at SS
     - +15.0 / +188.0 / +276.6 ps
   * - hold func SS / TT / FF
     - passes
     - +22.3 / +11.5 / +5.6 ps (shift the same)
   * - pins over the slew limit
     - 4 (worst 384.7 ps)
     - none (worst 262.1 ps at FF)
   * - port skew SS / TT / FF
     - 35.2 / 49.2 / 56.0 ps
     - 22.7 / 31.4 / 40.0 ps
   * - clock slew at TT
     - 53.9 ps
     - 53.9 ps
   * - IR drop, power
     - passes
     - 1.69% (2.10% with the partition), 316.6 mW

The own checks of this layout pass. Flat timing and clock levels
(``own-checks-a9``, ``flat_runs.py`` at 3 threads on the layouts of
``signoff-top-a13`` and ``signoff-port-a11``) read func setup +20.4 /
+270.7 ps and hold +17.9 / +5.4 ps at SS / FF, shift hold +22.3 / +5.4 ps,
and partition clock arrival -4.3 to +9.3 ps at SS and +1.3 to +12.0 ps at
FF off the top registers' mean. ``ir_split.py`` on ``signoff-port-a11``
and ``signoff-top-a13`` passes (0.42% and 1.69%, 2.10% together, every
SRAM at 5.51 to 5.52 mW). ``layout_figures.tcl`` on the final database
passes (68.07%, SLVT 6.7%, channels 9.98 to 10.03 um), and ``make scan-sim
reset-sim REV=a`` on the routed netlists passes (``sims-a22``).
`Picture <mld_top-a22_route.png>`__ of the final GDS, M2 to M7.

Revision B's partition GDS was written again without time stamps and
signed off on that file (``signoff-port-b11``, PASS, 28 checks, the
figures of ``signoff-port-b10``). The top of B keeps its global route of
``top-b-16`` and was not routed in this pass, because its detailed route
and the top of A's ECO routes need about 25 GB each and do not fit in the
machine's memory together.

The release run of the top of A (``release-top-a2``, ``signoff run
--release``, ``-j 10``, 69 min) passes on the same layout, 30 checks with
the record check (17 of 17 items) among them.
