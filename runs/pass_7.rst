Seventh pass, the routed top of B and the top's views
=====================================================

This pass routes the top of revision B, takes it through the ECO stages
to GDS and sign-off, writes the hand-off views of the top, and records what
a probe found about the clock delay buffers of A's second ECO pass. Every
figure names its run; the commit of each change is in the run table
(runs/runs.rst).

Views of the top
----------------

``views.tcl`` read no partition view at the top, so ``make views
LEVEL=mld_top`` timed the partitions as black boxes. From badfd37 it reads
each partition's view of the same corner, one corner a session as before,
and the views digest of the top counts the partition views. The partition's
own views, written again by the changed script (a session a corner,
1 thread, into a scratch folder), came out byte-identical to those of
``port-b-s4`` at SS and FF, the LEF included.

Run ``topviews-a-1`` wrote the views of the top of A from the layout of
``top-a-s10b`` with the Makefile's environment, by hand, since ``make
hand-off LEVEL=mld_top REV=a`` would rebuild A from its tree stage (A's
tree predates main's). Each session took about 80 s and 2.6 GB. The mean
register arrival of the top is 509.9 / 390.2 / 323.3 ps at SS / TT / FF;
the SS figure equals the port-register mean of ``own-checks-a4``. The
``core_clk`` pin of the FF view carries a clock-tree path of 269.6 ps
(early) to its registers.

The clock delay buffers of A's second pass, probed
--------------------------------------------------

runs/pass_6.rst left open why the leaves that the second ECO pass delayed
came about 40 ps later than that pass saw. A probe on the database of A
after its first pass (``eco_vt.odb`` of ``top-a-s9``, SPEF from the flow's
extraction, slow corner) put one BUFx12f in front of the leaf driver
``clkbuf_leaf_18_core_clk_regs`` exactly as eco.tcl does, and read the
register ``port_ld_reset[0]_reg``::

    before:  25.2  916.6 v max_length23880/Y   62.8  979.4 v clkbuf_leaf_18_core_clk_regs/Y   980.2 at the register
    after:   20.4  937.0 v eco_test_buf/Y      35.0  972.0 v clkbuf_leaf_18_core_clk_regs/Y   972.8 at the register

The register reads 7.4 ps *earlier* with a buffer more in its clock path.
The feed net lost its extracted wire in the analysis, because its load pin
changed (``report_parasitic_annotation`` went from 1 unannotated driver to
2 unannotated and 1 partially annotated), so the long wire from ``max_length23880`` and the slow edge
that it gave the leaf driver (62.8 ps against 35.0 ps) drop out; the new
buffer's own net has no wire either (``Wire capacitance: 0.000`` in
``report_net``). Moving the buffer 60 um away changed nothing in the
analysis. ``estimate_parasitics -placement`` before ``read_spef`` does not
help: ``read_spef`` leaves the new nets unannotated again. Each delayed
leaf therefore read early by its feed wire's delay at once, and by the wire
of every hop that the legalizer added to the chain; the hold repair worked
against those early clocks. The probe script is not part of the flow.

The flow has no command to annotate the lost wire delay
(``set_annotated_delay`` is not in this OpenROAD), so eco.tcl is unchanged
in this respect, and the weakness stands: a leaf delayed by the top's clock
ECO must be judged again on extracted wires, and the ECO that follows must
repair hold there.

ECO stages
----------

- ``ECO_PASSES = 1`` (badfd37) takes the first ECO pass and its
  threshold-voltage stage to the final stage. The final stage's digest
  records the choice, and ``scripts/signoff.sh`` passes
  ``TOP_ECO_PASSES`` to the top's build only; the partition always takes
  both passes.
- ``ECO_REPAIR = 0`` is documented as fill only, yet the top's clock-leaf
  mending (cabcea6) ran in it too, and its delay buffers would have forced
  a full reroute without the hold repair that follows them. From b421490 the
  clock-leaf mending runs only with ``ECO_REPAIR = 1``. The change of
  eco.tcl made the partition's stages run again (run ``port-b-s9``,
  4 threads, as ``port-b-s4``).

The partition after the change of eco.tcl
-----------------------------------------

The change of eco.tcl made the partition's ECO stages of B run again
(``make hand-off LEVEL=mld_port REV=b NUM_THREADS=4``, run ``port-b-s9``).
Its ECO passes added the same cells as before (5, then 1), the
threshold-voltage stages did not run again because their inputs came out
byte-identical, and the final database, GDS, LEF and the three Liberty
views came out byte-identical to those of ``port-b-s4`` (sha256 of each
compared before and after). ``signoff-port-b4`` therefore still stands
for B's partition. Partition A was not built again in this pass; its
stored stages predate the placement options of 2a146aa, which change
nothing at the partition, and ``make`` would redo them from placement.

Detailed route of the top of B
------------------------------

``make route LEVEL=mld_top REV=b NUM_THREADS=10`` on the global route of
``top-b-8`` (run ``top-b-9``, flow of badfd37; the route's inputs are
those of 2a146aa) took 3 h 18 min and 23.8 GB at its peak, and ended with
0 router markers after 27 passes::

    49993 19883 18602 4316 2273 1420 1006 705 480 325 138 74 17 17 4 4 1 ... 1 0
    Total wire length = 1431968 um.
    Detailed route: 0 router markers

The route read far worse timing than global route had estimated: setup
-247.0 ps at SS (TNS -48.97 ns) and hold -20.5 ps, against -76.6 ps and
-34.8 ps on the route's estimate after repair (``top-b-8``); the worst
slew pins (up to 483.6 ps at SS against 320) are inputs of the chains'
stage modules in columns 2 to 5, at the strip's middle.

Fill only, threshold voltage, sign-off
--------------------------------------

An ECO pass with repair routes every signal wire again, which took about
two hours at A. To have a full sign-off record of B inside this pass, B's
top went to GDS without it: ``make hand-off LEVEL=mld_top REV=b
ECO_PASSES=1 ECO_REPAIR=0`` (fill only, then the threshold-voltage stage,
14 threads), which swapped 1,495 cells and took setup from -247.0 to
-59.8 ps::

    ECO: 0 cells added, 0 resized, 0 nets touched
    ECO by threshold voltage: 1495 cells swapped (0 for hold), setup -247.0 to -59.8 ps, hold -20.5 to -20.5 ps

``signoff run signoff/mld_top.toml -D rev=b -j 12 --record`` on that
layout (run ``signoff-top-b1``) ends ``SIGNOFF FAIL``: 23 checks pass
(among them equivalence with the one synthesized netlist, bench, mutants,
gate-level simulation, crossings, grid, IR, power, SDC and goals), and
routing, DRC, LVS, slack, clocks and electrical fail::

    fail setup/func/SS: -0.059806 ns (at least 0), u_port7/xb_valid to u_xbar.g_column[4].u_stage/out_payload[60]_reg/D; 21 of 17471 endpoints miss, by 0.365 ns in all
    fail hold/func/SS: -0.010282 ns (at least 0), u_arbiter.kind_q[58]_reg/QN to u_arbiter.kind_q[59]_reg/SI; 1 of 17467 endpoints miss, by 0.01028 ns in all
    fail hold/func/FF: -0.012399 ns (at least 0), u_xbar.g_column[5].u_stage/out_payload[647]_reg/QN to u_xbar.g_column[5].u_stage/out_payload[648]_reg/SI; 8 of 17467 endpoints miss, by 0.04077 ns in all
    fail slew/func/SS: 3040 pins over; worst u_xbar.g_column[4].u_stage/_3468_/A 0.4836 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.059251 ns (at most 0.05), arbiter_rst_n_q_reg/CLK at 0.4268, mean 0.486; 3 of 1537 port registers over
    fail slew/func/TT: 97.082 ps (at most 60), u_arbiter.kind_q[87]_reg/CLK; 156 of 7203 pins over
    fail rules/Corner_Spacing/M3: 4979 in .../routing/violations.txt
    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 262.194 4.743 um, ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The remaining figures: static IR drop 1.70% (``ir_split.py`` with the
partition's 0.42%: 2.11% of 3%, pass), 317.7 mW, die area 123,012 um2
(goal at most 123,850), hold at TT -6.8 ps on 1 endpoint. Routing counted
11,392 corner-spacing markers on M2 to M7 and 48 of end-of-line and
spacing rules; DRC counted 823 of M2.S.6 and 3,659 of M3.S.6 (corner to
corner), 256 of M8.A.1 (M8 area), 6 of M4.S.2, 2 of M8.L.1, 1 of M8.S.2 and
1 of M2.S.2, all beyond a stock block's rules.

Routing and DRC: patches lost in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router had reported 0 markers. The DEF of the routed database holds
103,893 patches (``RECT`` in the routes of NETS); the final DEF of B holds
none. eco.tcl ran ``extract_parasitics`` in the session that writes its
database, and the extraction drops the patches of every wire that it
reads; at A
every ECO pass routed all signal wires again afterwards, which made new
patches, but the fill-only stage of B kept the extracted wires. One of the
M8 area markers read in the GDS: an M8 jog between two VIA78 at y =
33.876 um from x = 388.156 to 388.324 um, 6,720 nm2 with its via
enclosures under the 7,520 nm2 of M8.A.1, the kind of shape that a patch
enlarges. From 70e4996 eco.tcl extracts in a child session
(``flow/scripts/extract.tcl``) and reads only the SPEF, so its own
database keeps the patches; eco_vt.tcl already wrote its database from a
session without extraction, and final.tcl writes database and DEF before
it extracts.

LVS: wire ends lost in the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 9 M2 shapes missing from the GDS sit at wire ends that the router
wrote with an explicit extension of 0 three nanometres past the point
before, for example ``( 262269 4743 ) ( 262200 * ) ( 262197 * 0 )``. The
database draws each segment as its own rectangle with half a width of
extension at each end, so the segment ending at x = 262.200 um reaches
262.191 um; KLayout draws the points as one path that ends at the last
point's extension, at 262.197 um (the GDS read back with KLayout: M2 from
262.197 to 262.278 um). From 05e3913 gds.py writes every route that has an
explicit end within half a width of the point before, or an explicit
extension inside a path, one segment a path: 257 routes of the top of B,
none in either partition or in the top of A, whose DEFs stream unchanged.
The GDS of B streamed so reads M2 from 262.191 um at the first marker, and
from 344.271 and 152.751 um at the next two.

The same extraction made these ends: in the database written without it
(below) the net ``_00944_`` holds the short piece as a path of its own,
``NEW M2 ( 262197 4743 0 ) ( 262200 * )``, which KLayout draws as the
database does, and gds.py splits no route of it (``gds: 0 routes with
short ends written one segment a path``). The split stays in gds.py as a
guard, since it changes nothing where the DEF is drawn alike.

Own checks on B
~~~~~~~~~~~~~~~

On the layouts of ``signoff-top-b1`` and ``port-b-s4`` (run
``own-checks-b1``, 8 to 12 threads):

- ``compare_pins.tcl`` passes at both levels on the final databases of A
  (``top-a-s10b``, ``port-a-s8``) and B: 802 signal pins of the partition
  and 4,319 of the top (101 west, 1,306 south, 232 east, 2,680 north), run
  ``pins-top-2``.
- ``make scan-sim reset-sim REV=b`` (run ``sims-final-b1``): 10 chains
  flushed and 13 control outputs known after reset, on the routed netlists.
- ``layout_figures.tcl``: SLVT 4,066 of 46,965 cells at the top (8.7%),
  channels 9.98 to 10.03 um; pass.
- ``ir_split.py`` (run ``ir-split-b1``): top 1.70%, partition 0.42%,
  2.11% of 3%, SRAMs 5.51 to 5.52 mW; pass.
- ``flat_runs.py``: the clock-level check passes (each partition -9.4 to
  +5.8 ps from the top's mean at SS, -6.2 to +6.9 ps at FF, against 30), so
  the repeated partition branches of B's tree (dcd903a) hold on the routed
  wires; flat timing fails as the top does::

    flat_timing: func slow (propagated clocks): setup WNS -36.5 ps TNS -117.7 ps, hold WNS -10.3 ps TNS -10.3 ps, 0 loaded nets unannotated
    flat_timing: func fast (propagated clocks): setup WNS 269.7 ps TNS 0.0 ps, hold WNS -23.5 ps TNS -1763.0 ps, 0 loaded nets unannotated
    flat_timing: shift slow (propagated clocks): setup WNS 543.1 ps TNS 0.0 ps, hold WNS -10.3 ps TNS -10.3 ps, 0 loaded nets unannotated
    flat_timing: shift fast (propagated clocks): setup WNS 757.7 ps TNS 0.0 ps, hold WNS -5.0 ps TNS -19.1 ps, 0 loaded nets unannotated

.. figure:: mld_top-b_route.png

   The top of revision B after its fill-only ECO, M2 to M7 (the layout of
   ``top-b-9`` with its patches, streamed by gds.py at 05e3913), drawn by
   scripts/gds_png.py with the arguments of ``make picture``. The chains
   run on M4 and M6 along the strip; M8, not drawn, carries signals in B.

The fill-only ECO again, with the patches
-----------------------------------------

``eco.tcl`` of 70e4996, ``eco_vt.tcl``, ``final.tcl`` and ``gds.py`` on
``top-b-9``, run by hand with the Makefile's environment (14 threads;
``ECO_REPAIR=0 ECO_PASSES=1``), because ``make`` would first have run the
partition's ECO stages again under the changed script. The extraction in
its own session read the same parasitics (setup -247.0 ps, hold -20.5 ps
on the route), the stage changed no cell, and the written database holds
the route's 103,893 patches; the threshold-voltage stage made the same
1,495 swaps (setup -247.0 to -59.8 ps). Its sign-off is run
``signoff-top-b2``.

``signoff run signoff/mld_top.toml -D rev=b -j 12 --record`` on it (run
``signoff-top-b2``) ends ``SIGNOFF FAIL`` with 24 checks passing: LVS is
clean, and routing reports no marker of any rule. Slack, electrical and
clocks read as in ``signoff-top-b1`` (the parasitics are the same), and two
failures remain that the lost patches had hidden::

    fail top_layer: 3302 nets above M7: _00265_ on M8 at 354.000 59.156 um, _02074_ on M8 at 591.952 45.716 um, ... and 3297 more
    fail rule/M8.S.4: 32 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm : 60nm' at (384.56, 36.44) in mld_top, ...
    fail rule/M8.S.5: 1306 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (379.98, 31.48) in mld_top, ...
    fail rule/M8.S.2: 1 of 'Min. spacing between two M8' edges, when one of the edges is < 80 nm and the other is >= 80 nm : 43nm' at (499.92, 42.32) in mld_top

The requirements give the top M1 to M7 and keep M8 and M9 for power. The
sixth pass opened M8 to B's signals (b11d202) to end the global-route
overflow of B's shorter strip (6,362 edges on M2 to M7 in ``top-b-5``),
and the limits hold the top to M7, so this layout of B cannot sign off,
and the router's M8 spacing beside the grid's M8 straps fails the deck as
well. B's top needs a route on M2 to M7, which means changing what made
the strip overflow (its height, the chains' layers, or the placement
density) from the floorplan on. That was not started in this pass; the
ECO pass with repair on the M8 route was not run either, since it could
not lead to a sign-off.

The views of this layout (run ``topviews-b-1``, one corner a session) give
486.0 / 373.5 / 310.9 ps as the top's mean register arrival at SS / TT /
FF; they belong to a layout that breaks the layer rule. The own checks on
it repeat those of ``own-checks-b1`` (run ``own-checks-b2``: pins of both
levels, scan, reset, SLVT and IR split pass; the clock-level check passes
at SS and FF; flat timing gives the same figures as ``own-checks-b1`` in
both modes and at both corners).
