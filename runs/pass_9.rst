Ninth pass, M6 over the partitions
==================================

The eighth pass (runs/pass_8.rst) left one question open: the global
router counted 4 of the 9 M6 tracks per 0.57 um gcell over the partitions,
where the crossbar chains of revision B leave the strip and cross the
partitions' south ends, and no rule was found that takes the other five.
This pass finds the rule, gives the tracks back in the flow, and judges
the change at global route on both revisions. Every figure names its run;
the commit of each change is in the run table (runs/runs.rst).

The rule
--------

OpenROAD's global router (``grt``, source file ``GlobalRouter.cpp``,
functions ``findTransitionLayers`` and ``adjustTransitionLayers``) marks a
routing layer as a transition layer where the landing of its default via
from the layer below is wider than 0.8 of its track pitch, and halves that
layer's capacity (``floor(cap * 0.5)``) in every gcell under a macro
obstruction on the layer below, so that the detailed router has room for
wide vias into the macro. The partition's abstract obstructs M1 to M5 over
its whole outline (``write_abstract_lef -bloat_occupied_layers``), so M6 is
halved over every partition, from 9 to 4 tracks per gcell: the 2,172,946
M6 resources with the partitions against 3,320,802 without them that the
eighth pass measured. The partition draws nothing on M6 and has no pin on
it, so no via into the partition is ever needed there; the only M6 shapes
over the partitions are the top grid's stacked-via landings.

The change (7cf551a)
--------------------

``flow/scripts/grt_capacity.tcl`` applies the level's layer adjustments as
before and, at the top, sets M6's adjustment to -1.0 (the router doubles
the layer's capacity, which it allows for negative adjustments) and then a
region adjustment of 0.5 on M6 over everything that is not a partition:
the strip, the north margin, the channels and the east and west margins.
M6 then counts 8 of its 9 tracks over the partitions and 9 elsewhere. The
global-route stage, the ECO stage and the threshold-voltage stage call it,
since the database keeps the layer adjustments but the region adjustments
live only in the session. The regions stop 1 um short of the east die
edge: a region that reaches the last gcell column, which has no horizontal
edge, underflows there (GRT-0113, ``cap 0, reducedCap 65531``; 7 warnings
with the north margin's region reaching the edge and none at 669 um, probe
runs of the first route).

A region's first row and column of gcells are reduced by the router's own
edge rule (``computeRegionAdjustments``), which takes half the region's
tracks in the first gcell from the doubled count, so those gcells count up
to 13 M6 tracks where 9 exist. That is one gcell column at the west edge of
each channel and one row at the partitions' south edge, over 0.57 um each.

Probes on the tree of top-b-12
------------------------------

Two probes ran from the clock-tree database of ``top-b-12`` (flow 882059b
but one comment of the settings), with the partition views of
``port-b-s10``, before the change was put into the stages:

- ``probe-s11 first route``: the first global route alone, with M6 doubled
  and the regions at 0.5 (an earlier form of the regions, which reached the
  east edge and gave the underflow warnings above). No overflow after 7
  extra iterations in 3 min 18 s, 1,577,860 um of wire (1,638,752 um in
  ``top-b-12``), setup -176.5 ps at SS before repair against -230.1 ps in
  ``top-b-12``, hold -122.9 ps.
- ``probe-s11 grt``: the global-route stage by hand with the change as
  committed (grt_capacity.tcl of 7cf551a): setup -136.3 ps at SS, TNS
  -16.2 ns, hold -18.9 ps, largest legalization displacement 6.4 um.
  Its database and log were lost with the machine. Its last printed
  figures are exactly those that ``top-b-13`` prints at the end of its
  stage, after setup and hold repair and the route that follows (next
  section), so it most likely ended the stage; the figures are not counted
  twice.

The worst path of the first probe starts at ``u_port7/xb_valid``, passes
the load-slew buffers and column 7's AND4x1 gate, then column 6's and
column 5's AO21x1 gates, and ends at column 4's ``out_payload[39]_reg``.
The AO21x1 stages are unbuffered and drive chain links of about 21 fF that
cross a column each, at 250 to 350 ps of slew.

Rebuild on a new machine
------------------------

The build folder of the earlier sessions was gone with its machine, so
both levels were rebuilt from main at 7cf551a with make (``NUM_THREADS``
4, except partition B's second ECO pass and B's top, which ran at 10
threads after the 4-thread run was stopped by hand to free the cores
sooner). The partitions' stages re-ran from synthesis; their sign-off runs
``signoff-port-a9`` and ``signoff-port-b9`` end SIGNOFF PASS with the same
figures as ``signoff-port-a8`` and ``signoff-port-b4`` (29 checks pass;
setup +31.2 and +42.7 ps at SS, hold +8.8 and +8.0 ps at FF, 38.2 and
38.3 mW, wire 179,051 and 183,196 um). Revision B's first global route at
the top (``top-b-13``) came out with the same wire length and slacks as the
probe on ``top-b-12``'s tree (1,577,860 um, -176.5 ps, -122.9 ps), so the
tree was rebuilt the same.

Revision A at global route (top-a-13)
-------------------------------------

``make grt LEVEL=mld_top REV=a`` from synthesis, the first global route of A's
top since ``top-a-s7d`` (flow c28ae62). The whole global-route stage took
12 minutes.

- First route: no overflow after 6 extra iterations, 1,558,993 um; M6
  3,463,787 resources, 21.4% used. Setup -122.9 ps, hold -40.7 ps.
- ``repair_design``: 88 buffers on 137 nets (140 slew violations).
- Setup repair from -90.2 ps to +1.1 ps by 32 resizes (29 of them to a
  lower threshold voltage) and one removed buffer; hold repair from
  -39.8 ps with 3,226 buffers (2,022 at the tree).
- After the full route that follows: setup -39.0 ps (TNS -0.52 ns), hold
  -17.3 ps, 52 pins over the slew limit (worst 478 ps, column 0's stage).
  The eighth pass's figures for A at this stage were +0.015 ps after repair
  and -75.8 ps and -61.9 ps hold after the full route (``top-a-s7d``).

The worst path runs from ``u_port0/xb_kill`` through an inverter and a
buffer tree of fanout 110 and 42 (123 ps slew) to column 0's AND5x1, then
column 1's and column 2's AO21x2 gates into column 2's
``out_payload[522]_reg``: the same kill and valid fan-out into the first
column that limited A after its ECO passes (``signoff-top-a4``).

Revision B at global route (top-b-13)
-------------------------------------

``make grt LEVEL=mld_top REV=b`` from synthesis (10 threads from the
partition's second ECO pass on). The global-route stage took 1 h 32 min,
1 h 6 min of it in ``repair_design``.

- First route: no overflow after 7 extra iterations in 4 min 27 s,
  1,577,860 um (1,638,752 um in ``top-b-12``); M6 3,136,490 resources
  (2,172,946 in the eighth pass), 23.0% used. Setup -176.5 ps, TNS
  -26.7 ns, hold -122.9 ps (``top-b-12``: -230.1 ps).
- ``repair_design``: 2,426 slew violations, 4,532 buffers on 2,365 nets and
  434 resizes (A: 88 buffers on 137 nets). Each buffer makes the resizer
  ask for the new nets' parasitics, which reroutes the changed nets in the
  incremental global route and recounts the overflow of the whole grid (a
  stack read with gdb in the 67th minute: ``RepairDesign::makeRepeater``,
  ``EstimateParasitics::ensureWireParasitic``,
  ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::getOverflow3D``);
  that is where the stage's time goes.
- Setup repair from -134.4 ps to +0.037 ps on 309 endpoints (221 resizes,
  192 of them to a lower threshold voltage, 2 buffers, 1 clone); hold
  repair from -122.0 ps to -43.2 ps with 424 buffers, where the 40% buffer
  limit stopped it (RSZ-0064). At the top both run on the first route's
  parasitics frozen in a SPEF, with new nets estimated from placement
  (``grt_reroute_after_timing_repair``, set since ``top-a-s7c`` because
  hold repair in the incremental mode did not end), and a full global
  route follows them.
- After that full route: setup -136.3 ps (TNS
  -16.2 ns), hold -18.9 ps, 297 pins over the slew limit (worst 514.8 ps at
  ``_11674_/B``). This is B's best figure on M2 to M7 at global route,
  44.4 ps better than ``top-b-12`` (-180.7 ps, TNS -11.4 ns; the TNS is
  worse, with more endpoints just short). One full global route of the
  same database differs from the next by some 80 ps on the worst path
  (runs/pass_8.rst), so the 44 ps alone say little. The first route,
  before any repair, is the steadier measure of the change: setup
  -176.5 ps against -230.1 ps, TNS -26.7 ns against -59.2 ns, hold
  -122.9 ps against -135.6 ps, 1,577,860 um against 1,638,752 um, after 7
  extra iterations against 12.

The worst path runs along one chain from column 3 to column 6 and into
port 3's ``fab_req_data[923]_reg``: in each column an INVx1 and an
OAI21x1 (the chain's AND-OR stage as the synthesized netlist maps it)
drive the link to the next column, 17 to 24 fF at 198 to 275 ps of slew,
and the two wire buffers before the port register came from
``repair_design``. Setup repair had brought every endpoint to +0.037 ps on
the first route's frozen parasitics, so the 136 ps are lost in the full
route that follows, which routes every net again: the chain links are
rerouted longer where the partitions' south ends carry most of the
demand.

The congestion map of ``top-b-13``
(`picture <mld_top-b13_congestion.png>`_, ``scripts/congestion_png.py``:
route guides per gcell against the tracks of M2 to M7, without the
partitions' obstructions, so a gcell over a partition shows more
headroom than it has) shows the demand of the chain links over the south
ends of partitions 1 to 6, heaviest in columns 3 to 6, with the worst
gcell at 172% of its tracks by that count. The strip's cells spread 3, 8,
6, 14, 15, 13, 12, 10, 13 and 6% per tenth of the row (``top-b-12``: 3, 7,
7, 15, 17, 12, 11, 10, 13 and 6%).

A second repair on the full route (probe-s12)
---------------------------------------------

A probe (a script of its own, not part of the flow; 4 threads) read
``top-b-13``'s ``grt.odb`` with the flow's layers, capacities and
constraints, routed it globally again in full as ``grt.tcl`` does, and then
repaired once more in the incremental mode: ``repair_design`` with the
stage's 10% margins and ``repair_timing -setup``, then legalization and
the end of the incremental mode. It did not repair hold and did not write
a database::

    routed again in full:  1,640,653 um, setup WNS -103.1 ps, TNS -11.1 ns, hold -15.2 ps
    repair_design:  455 slew violations, 766 buffers in 450 nets, 54 resized
    repair_timing -setup:  376 endpoints, -89.2 ps to +0.8 ps, 337 resized (290 to a lower
                           threshold voltage), 2 buffers, 6 removed, 2 pin swaps
    legalization:  largest displacement 2.8 um
    after the end of the incremental mode:  setup WNS -12.9 ps, TNS -13.3 ps, hold -15.2 ps,
                                            14 pins over the slew limit (worst 347.4 ps)

Two things follow. The same database routed again in a fresh session
reads -103.1 ps where the stage had ended at -136.3 ps, one more measure
of the spread between full routes. And the second repair keeps what it
wins: it works in the incremental mode, which reroutes only the nets it
changes (766 buffers and 337 cells, where the stage's first repair
inserted 4,532 buffers and resized 655 cells), so the chain links stay
where repair left them (-12.9 ps against +0.8 ps before), where the stage
routes every net again after its repair. The eighth pass's second repair ended
with a full route instead (-286.2 ps), which moved every link again. The
worst path left is the kind seen before: ``u_port0/xb_kill`` through its
buffer tree to column 0's AND4x1, then column 1's to column 3's AO21x1
gates, with column 2's AO21x1 driving 19.8 fF at 310.5 ps of slew.

The second round in the flow (5222352, top-a-14)
------------------------------------------------

``grt.tcl`` now runs, at the top, after the full route that follows the
first repair: ``repair_design`` with the same margins and ``repair_timing
-setup`` in the incremental mode, legalization and the end of that mode,
the steps of ``probe-s12``. Hold is left to the first round and to the
ECO stage, as in the probe. ``make grt LEVEL=mld_top REV=a`` (4 threads,
as ``top-a-13``) then ran the global-route stage of A again from the same
tree. The partition's global-route stage ran again too, since the digest
counts grt.tcl; its database came out byte-identical, so nothing after it
ran. The stage took 13 minutes::

    after the full route (as top-a-13):  setup WNS -39.0 ps, hold -17.3 ps
    second repair_design:  81 slew violations, 9 buffers in 80 nets, 1 resized
    second repair_timing -setup:  37 endpoints, -39.0 ps to +0.13 ps, 75 resized (71 to a lower
                                  threshold voltage)
    legalization:  largest displacement 0.3 um
    at the end of the stage:  setup WNS +0.13 ps (TNS 0), hold -17.3 ps,
                              9 pins over the slew limit (worst 328.4 ps, u_cfg.u_east_stage)

The congestion map of ``top-a-14`` (`picture <mld_top-a14_congestion.png>`_,
made the same way as B's) keeps the chains' demand in the strip, with
little over the partitions' south ends; the worst gcell is at 131% of its
tracks by the map's count, and the strip's cells spread 4, 8, 6, 14, 16,
13, 12, 8, 14 and 5% per tenth of the row.

Setup at A's global route is met for the first time after the full route
(``top-a-s7d``: -75.8 ps; ``top-a-13``: -39.0 ps). B's stage with the
second round has not been run with ``make``: its first round alone takes
about 1 h 30 min, longer than this session had left. Its figure is the
probe's -12.9 ps, on a route that differs from the stage's own.

Decision
--------

-136.3 ps at the end of the flow's global-route stage of 7cf551a is not
nearly met, so no detailed route of B was started from it (the flow's
rule: detailed routing only with no overflow and timing nearly met). The
probe's -12.9 ps is nearly met; its steps are in the flow from 5222352,
and B's stage is to be run with them before its detailed route. No
detailed route of A was started either: with A met at global route, its
route (about 3 h 20 min) and ECO stages would not have ended in the
session. A's detailed route with the flow of 7cf551a (``make hand-off
LEVEL=mld_top REV=a``, 10 threads), started after ``top-a-13``, was
stopped by hand after 1 h 34 min when grt.tcl changed; no figure of it is
used.

The M6 change stays in the flow: it is right for both
revisions (the partitions draw nothing on M6), it gave B 44 ps at this
stage (within the route-to-route spread, and 54 ps and half the TNS
before repair), where it is the only change of the flow since
``top-b-12``, and it
takes nothing from signoff's checks. A's -39.0 ps against -75.8 ps in
``top-a-s7d`` follows many other changes of the flow since c28ae62, so it
is not counted for this change alone.

What this pass leaves, in the order it would be tried:

- ``make grt LEVEL=mld_top REV=b`` with the second round (5222352), judged
  at global route; then B's detailed route on M2 to M7, its ECO stages and
  sign-off, and the same for A from ``top-a-14``.
- The chain links are driven by x1 cells of the one synthesized netlist,
  which B may not resynthesize; sizing them up is the resizer's to do and
  is measured at global route, not assumed.
- The repair of slew takes an hour in B because each buffer reroutes its
  nets at once; repairing slew on the placement's estimate before the
  first route would shorten the stage but change what is repaired, so it
  is a change to be judged, not a speed-up.
