Sixteenth pass, detailed route of revision B's top
==================================================

The top of revision B had placement, clock tree and global route at the RTL
of 38b90d2 (``top-b-16``: no overflow, setup +0.26 ps at SS, hold -34.3 ps,
24 slew pins; runs/pass_15.rst and the run table). Its detailed route had
waited because it and the top of A's ECO routes did not fit in memory
together. With A signed off (``signoff-top-a13``), this pass routes B.

Run
---

``make hand-off LEVEL=mld_top REV=b NUM_THREADS=12`` at a0c40c8 (run
``top-b-17``). The build folder of the last session was still there, and
every stage up to the global route kept its digest, so the make started at
the detailed route, from ``top-b-16``'s global-route database. Nothing else
that needs much memory ran beside it.

Markers after each of the router's iterations, read from the make's log::

    0-9     47,678  23,692  23,034  8,785  5,382  3,872  2,959  2,278  1,804  1,449
    10-19      643     389     302    197    135    117     98    159    105     77
    20-29       48      45      42     39     33     33     33     12     12      9
    30-39        9       9       3      3      3      2      2      2      2      2
    40-46        2       2       2      1      1      1      0

The top of A started at 29,451 and reached 0 after 27 iterations in
2 h 33 min (``top-a-21``). B started 62% higher and reached 0 after 46 iterations, in
about 5 h 12 min, with a peak of 33.9 GB (A: about 25 GB).
That agrees with the cause given for B's earlier global routes: the strip
is 11% shorter for the same four chains of 326 bits, so each column is
crossed on fewer tracks.

After iteration 45 the log gives 1,519,482 um of wire: M2 259,734, M3
258,931, M4 395,068, M5 149,254, M6 407,019 and M7 49,474 um, and none on
M8 or M9. This is the first route of B that keeps every signal on M2 to
M7, as the requirements ask; ``top-b-9``, the only earlier one, put 3,302
nets on M8.

Routed result and the first ECO pass
------------------------------------

The router reached 0 markers after iteration 46, and the stage wrote its
database at 08:50 UTC, 5 h 14 min after the make started. The make went on
to ECO pass 1 (``eco_top.tcl``). Its log gives the routed timing, read
with the routed wires' extracted parasitics before any repair::

    routed, before repair:  setup -175.68 ps at SS, TNS -32.52 ns,
                            hold -25.71 ps
    the top of A at the same point (top-a-21): -120.51 ps, TNS -13.02 ns,
                            hold -19.72 ps
    pass 1's repairs:       4,069 cells added, 785 resized, 23 moved,
                            9,671 nets touched

Pass 1's reroute of those nets had not ended when these records were
written (08:58 UTC), so no repaired figure of B exists yet. ECO passes 2
to 6, the final stage, the views, the hand-off files, the GDS and sign-off
of B's top were not reached. Each stage has its own digest, so a later run
of the same make starts from the last database written.

Open
----

- ``top_b`` and ``release_1_0`` stay in signoff/pending, with this run
  added to the ``top_b`` row.
- ``flat_timing_b`` stays failed on the old layout (``own-checks-b1``).
