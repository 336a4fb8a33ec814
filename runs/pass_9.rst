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
  committed (grt_capacity.tcl of 7cf551a). After ``repair_design`` and
  legalization (largest displacement 6.4 um): setup -136.3 ps at SS, TNS
  -16.2 ns, hold -18.9 ps, before setup and hold repair and the full route.
  The run ended with the session's machine in setup repair, so it has no
  final figure.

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
