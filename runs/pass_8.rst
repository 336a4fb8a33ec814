Eighth pass, the top of B back on M2 to M7
==========================================

The seventh pass routed the top of revision B with signals on M8
(``signoff-top-b2``: 3,302 nets on M8, 1,339 M8 spacing markers), which the
requirements keep for power; the top routes on M1 to M7. This pass takes
B's signals back to M2 to M7, finds where B's global route runs short of
tracks, changes the flow where it can be justified, and judges the result
at global route, as the flow's rule is for detailed routes. No detailed
route of B was started in this pass (one takes about 3 h 20 min at 10
threads, ``top-b-9``), and no sign-off of the top was run. Every figure
names its run; the commit of each change is in the run table
(runs/runs.rst).

Where B's global route runs short
---------------------------------

All probes in this section read the tree database of ``top-b-8``
(``cts.odb``, placement of 2a146aa) and routed it with
``set_routing_layers -signal M2-M7 -clock M4-M7``, without timing loaded,
4 threads each (run ``top-b-10``, probes). A route with no extra iteration
(``global_route -congestion_iterations 0 -allow_congestion``) wrote
10,001 overflowing gcells (the report's limit); summed over those::

    strip (y under 44.7 um)                      9,133 tracks over
    partitions' south ends (y 44.7 to 62 um)     12,700 tracks over
    higher over the partitions                      664 tracks over

The nets named most often in the overflowing gcells are the chain links
between stage columns (``u_xbar.in_payload``, 84,898 mentions), then
``cfg_wdata`` (8,360) and the stage modules' own nets. The links leave the
full strip and run over the partitions' south ends on M6, and there the
global router offers 4 tracks per 0.57 um gcell where M6 has 9:

- the gcells over a partition read a capacity of 4 in the congestion
  report, and the layer usage that the database keeps reads 5.0 of 9 on
  M6 in the gcells read (rows at y = 100 to 105 um across x = 250 to
  340 um, a column at x = 300 um), also far from any net;
- M6 resources are 2,172,946 with the partitions placed and 3,320,802 with
  the eight partition instances removed from the database (probe), with
  the grid's special wires removed they stay 2,172,946 (probe);
- the partition's abstract obstructs M1 to M5 only (no M6 in its LEF).

Which rule of the global router takes the five tracks was not found; the
detailed router reads the same abstract, which leaves M6 over the
partitions open except for the grid's stacked-via landings (6.5% of the tracks, runs/pass_5.rst). The global
route therefore treats the partitions' south ends as full long before the
detailed router would.

Offering more of M2 in B
------------------------

The flow holds back 45% of M2 and 15% of M3 for pin access (run
``top-trial``, where every track offered left 80,757 markers on M2 to M4
in the strip). B's strip has 11% fewer horizontal tracks than A's. The
same probe with 60 extra iterations allowed:

.. list-table::
   :header-rows: 1

   * - M2 held back
     - result
   * - 45%
     - ended without the congestion warning or report, after more than 80 minutes of extra
       iterations (the process ran from 08:35 to between 09:55 and 10:58;
       ``top-b-4``, on an older placement: 41 iterations, 1 h 42 min)
   * - 30%
     - no overflow after 18 extra iterations, 15 min in all, 1,661,937 um
   * - 20%
     - ended without the congestion warning or report, in under 25
       minutes (not timed more closely)

From this pass revision B holds back 30% of M2 (``grt_layer_adjustments``
in ``flow/settings/mld_top.tcl``), and both revisions route signals on M2
to M7 (``routing_layers``).

Global route of B on M2 to M7 (``top-b-10``)
--------------------------------------------

The flow's global-route stage (``grt.tcl``, critical nets 10%, 4 threads)
on the same tree database, with the settings above (those of 882059b but
the comment on M2's hold-back), run by hand with the Makefile's environment
into its own folder:

::

    Total overflow 0 after 17 extra iterations, routing 19 min 33 s
    Total wirelength: 1661103 um          (top-b-8 on M2 to M8: 1,496,634 um)
    before repair:  setup WNS -240.2 ps, TNS -48.0 ns, hold WNS -100.0 ps
    repair_design:  2,785 slew violations, 5,250 buffers in 2,734 nets, 602 resized
    repair_timing -setup (frozen SPEF): -226.3 ps to +0.1 ps, 133 resized, 2 buffers
    repair_timing -hold:  4,921 endpoints, -100.3 ps to +5.0 ps, 4,020 hold buffers
    legalize:       max displacement 37.7 um
    after the full global route again:  setup WNS -276.1 ps, TNS -37.9 ns, hold WNS -69.3 ps

The full global route after repair gave the time back and more. The worst
path starts at ``u_port7/xb_kill`` and runs through columns 7, 6 and 5
into column 4's chain register; an AO21x1 in column 5 drives 28.8 fF of
unbuffered wire to column 4 (slew 463.8 ps, 207 ps of cell and 75 ps of
wire delay), a link that repair had timed on the first route's
parasitics and that the full route after repair laid anew. 477 pins read over
the slew limit, worst 728.4 ps at ``u_ld_ctrl.err_tag_mid[70]_reg/D``.
That is not timing nearly met, so no detailed route followed; one that the
chain started on its own was stopped at once.

The demand of this route over the tracks of each gcell (``make
congestion``'s script, ``scripts/congestion_png.py``, on ``grt.odb``;
`map <mld_top-b10_congestion.png>`_) is highest in the stage regions of
columns 2 to 5 under the partitions' south edges, where the guides ask for
up to 169% of a gcell's tracks as the map counts them (all tracks, no
obstruction), while the south band under them stays lighter; the strip's
cells spread 3, 7, 7, 15, 17, 12, 11, 10, 13 and 6% per tenth of the row,
west to east.

.. _map <mld_top-b10_congestion.png>: mld_top-b10_congestion.png

A probe then tried a second repair on the rerouted global route of
``top-b-10`` (probe script outside the flow, 4 threads): it routed
``grt.odb`` again (critical nets 10%), froze the parasitics in a SPEF as
``grt.tcl`` does, ran ``repair_design`` and ``repair_timing -setup``, and
routed in full once more::

    routed again, before the second repair:  setup WNS -196.5 ps, TNS -24.1 ns, hold -70.9 ps
    repair_design:  561 slew violations, 546 buffers, 105 resized
    repair_timing -setup:  439 endpoints, -188.9 ps to +0.005 ps, 244 resized, 5 buffers
    after the second full route:  setup WNS -286.2 ps, TNS -10.4 ns, hold -94.6 ps, 320 slew pins (worst 742.6 ps)

The same database read -276.1 ps at the end of the stage and -196.5 ps
when routed again, so one full global route differs from the next by some
80 ps on the worst path. The second repair cut TNS from -24.1 to -10.4 ns
but left WNS where it was: each full route detours other links. The
probe's last estimate also warned of missing routes to pins on 119 nets
(EST-0026, 1,001 warnings), which the flow's stage does not show, so its
last figures are less certain than the stage's.

The placement of B, again
-------------------------

To check that ``make`` gives the same database as the hand run, a clean
clone of 3ffb1ce with the settings above ran ``make views LEVEL=mld_port
REV=b`` and then the top's stages, 4 threads each (runs ``top-b-11`` and
``top-b-12``). The clone took ``flow/settings/mld_top.tcl`` before the
last edit of its comment on M2's hold-back, so its settings differ from
those of 882059b in that comment only, and ``top-b-12``'s place.tcl is
882059b's; the Tcl values are the same. Since the digests count the
comment, ``make`` on main runs B's top again from synthesis. The partition's ECO stages ran again (eco.tcl changed in
70e4996) and its views came out byte-identical to main's; the top's scan
netlist too. The top's placement did not: it followed ``top-b-8`` to
iteration 160, its half-wire length differed in the seventh digit from
iteration 170 on (the one change in its inputs that we know of is the
top routing layer that the floorplan stores, now M7), its
overflow reached 0.2039 at iteration 360 and turned back up, where
``top-b-8`` had reached 0.1997 at iteration 348 and stopped under its
target of 0.20, and the step length failed::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The stop at 0.20 had left 0.0003 to spare. From 882059b B's placement
stops at an overflow of 0.22 (``flow/scripts/place.tcl``), where both runs
were still falling, and the legalizer takes the rest. ``top-b-12`` then
placed (iteration 339, overflow 0.2165; 38,298 cells without taps,
utilization 68.3%, SLVT 5.6%, largest legalizer move 39.8 um), built its
tree (333 clock buffers, 2,143 hold buffers; partition clock pins -19.9 to
-5.9 ps from their targets at SS, -3.1 to +5.3 ps at FF) and went to
global route:

::

    Total overflow 0 after 12 extra iterations, routing 13 min 33 s
    Total wirelength: 1638752 um
    before repair:  setup WNS -230.1 ps, TNS -59.2 ns, hold WNS -135.6 ps

so ``make`` reaches the same state as the hand run of ``top-b-10`` (no
overflow, about -230 to -240 ps before repair) from committed files. Its
repair and the full route after it::

    repair_design:  2,924 slew violations, 5,589 buffers in 2,876 nets, 607 resized
    repair_timing -setup (frozen SPEF): -170.8 ps to +0.5 ps, 382 resized, 8 buffers, 1 clone
    repair_timing -hold:  2,895 endpoints, -136.1 ps to -62.1 ps, 581 hold buffers
        [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    after the full global route again:  setup WNS -180.7 ps, TNS -11.4 ns, hold WNS -26.7 ps
    382 pins over the slew limit, worst 912.2 ps at u_cfg.u_east_stage/_174_/A2

The full route after repair again took back what repair had won, less
than in ``top-b-10`` (-180.7 against -276.1 ps); the two runs differ in
placement and tree, and one full route differs from the next by tens of
picoseconds, so the difference says little about either.

What stays open
---------------

- The top of B has no route on M2 to M7. Three attempts at global route
  stand: 45% of M2 held back (``top-b-4``: no overflow after 41 extra
  iterations, setup -1,329 ps before repair), 30% held back (``top-b-10``:
  -276.1 ps after repair and the full route), and a second repair on that
  route (probe: -286.2 ps). ``top-b-12`` repeats the second from ``make``
  (-180.7 ps, TNS -11.4 ns, hold -26.7 ps, the best figure).
  The cause is the strip's height: four chains of 326 bits cross every
  column on 11% fewer tracks than in A, the links then detour over the
  partitions' south ends, where the global router counts 4 of 9 M6 tracks,
  and each full route after repair detours other links. A change of the
  floorplan (the strip's logic that is not the crossbar moved out of it, or
  the chains' links laid over the partitions on M6 by rule, or stage
  regions that reach down into the south band where no port register or
  configuration stage sits, since the band's tracks stay lighter) is the next
  step, judged at global route; the flow's rule keeps the detailed route
  until timing is nearly met there.
- B's only routed layout is still ``top-b-9`` (signals on M8), whose
  figures (``signoff-top-b2``) stand in the README for what they show; it
  breaks the requirements and is not for hand-off.
- The global router's M6 capacity over the partitions (4 of 9 tracks per
  gcell, with no M6 in the partition's abstract) is unexplained.
