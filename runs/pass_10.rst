Tenth pass, detailed route of A's top with the second round
===========================================================

The ninth pass (runs/pass_9.rst) ended with A's top met at global route
(``top-a-14``, +0.13 ps at SS, flow 5222352) and B's second round of
repair run only by hand (``probe-s12``). This pass runs B's global-route
stage with that round through make, takes A from ``top-a-14`` through
detailed route, the ECO stage and sign-off, and measures how far the
global route's parasitic estimate lies from the extraction of the routed
wires. Every figure names its run; the commits are in the run table
(runs/runs.rst). The build folder of the ninth pass was still in place,
so both tops started from the databases that pass left (A's global route
of ``top-a-14``; B's clock tree of ``top-b-13``).

Revision B at global route with the second round (top-b-14)
-----------------------------------------------------------

``make grt LEVEL=mld_top REV=b NUM_THREADS=3`` (flow 5222352). The
partition's global-route stage ran again, since its digest counts
grt.tcl, and its database came out byte-identical, so nothing after it
ran. The top's stage took 1 h 32 min::

    first route (as top-b-13):        setup WNS -176.51 ps, TNS -26.68 ns, hold -122.91 ps
    first round (as top-b-13):        4,532 buffers in 2,365 nets; 424 hold buffers (RSZ-0064)
    after the full route that follows: setup WNS -136.34 ps (as top-b-13)
    second repair_design:             464 slew violations, 774 buffers in 461 nets, 56 resized
    second repair_timing -setup:      427 endpoints, -121.9 ps to +0.040 ps on the
                                      resizer's estimate (376 resized, 326 of them to a
                                      lower threshold voltage; 7 buffers removed, 2 inserted)
    at the end of the stage:          setup WNS -68.52 ps, TNS -227.1 ps, hold -18.93 ps,
                                      40 pins over the slew limit (worst 414.9 ps,
                                      column 5's stage), no overflow

The first route and the first round repeat ``top-b-13`` to the digit, so
the stage is deterministic at a fixed thread count. The second round
keeps less of what it wins than in ``probe-s12`` (-12.9 ps): there it
followed a full route that read -103.1 ps, here the stage's own full
route at -136.3 ps, and ending the incremental mode moved 68 ps back.

Revision A: detailed route (top-a-15)
-------------------------------------

``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12 ECO_PASSES=1`` (flow
5222352) from the global route of ``top-a-14`` (4 threads there; the
detailed router's result depends on its own thread count, so 12 is the
count of this run). The detailed route took 2 h 7 min and ended with 0
router markers (95 after the 5th pass, 23, 23, 8, 0); the router's peak
was 23.8 GB.

The ECO stage's extraction of the routed wires then read::

    setup WNS -135.52 ps at SS, TNS -14.95 ns (348 endpoints), hold -20.67 ps

against +0.13 ps and -17.3 ps at the end of global route. The 30 worst
endpoints are the chain registers of columns 3 and 4 (port 0's and 1's
east chains) and one fabric-port register.

Global route's estimate against the extraction (probe-s13)
----------------------------------------------------------

A probe script outside the flow read the same 30 endpoints' worst paths
twice: on ``top-a-14``'s ``grt.odb`` with ``estimate_parasitics
-global_routing`` (the estimate that the global-route stage repairs
against), and on ``top-a-15``'s ``route.odb`` with the SPEF that the ECO
stage extracted from it. A second script compared the wire capacitance of
every tenth signal net (5,235 nets) in the same two ways. Findings:

- On the worst path (``u_port7/xb_channel[1]`` through column 7's AND4x1,
  column 6's and column 5's AO21x1 and their BUFx2 links, to column 4's
  ``out_payload[40]_reg``) the slack went from +6.2 to -135.5 ps: 115 ps in
  the data path and 28 ps in the clocks (launch at ``u_port7`` 13.7 ps
  later, capture at column 4's register 14.3 ps earlier). The BUFx2 links
  drive 22.7 and 25.1 fF extracted against 18.4 and 17.8 fF estimated, and
  the wire delay into the AND4x1 from the 84-load buffer doubled (42.1 to
  85.1 ps).
- Over the 30 paths the stage loads are 11% larger extracted than
  estimated (5,423 against 4,877 fF) and the wire delays into input pins
  35% longer (5,244 against 3,888 ps).
- Over the 5,235 nets the extracted wire capacitance is 9.6% above the
  estimate; by the layer that carries most of a net's guides (nets over
  2 fF): M2 0.96, M3 1.05, M4 1.16, M5 1.10, M6 1.15. The crossbar chains
  run on M4 and M6 (the floorplan's layer plan), so the estimate is
  lowest exactly where the top's critical paths run.

The platform's layer resistances and capacitances (its ``setRC.tcl``,
correlated on other designs) are what both the global-route stage and
the ECO's own estimate use; only the ECO stage and signoff see extracted
wires. The gap is why a top met at global route reads -135 ps once
routed, and why the ECO stage, which repairs against the extraction, is
where the top's setup is closed.

Revision A: the ECO stage (top-a-15)
------------------------------------

The ECO stage (``ECO_PASSES=1``: one repairing pass and its
threshold-voltage stage, then the final stage) on the routed database:

- Clock step: 1,534 port registers of ``core_clk`` on 58 leaves, mean
  484.6 ps at SS (499.2 ps without the early leaves); 93 delay buffers
  (BUFx12f) in front of 14 early leaves, each leaf planned to come within
  7 ps of the target at SS; 11 clock buffers moved to the centre of their
  loads (7 of them ``apb_clk`` buffers, up to 136.5 um).
- ``repair_design``: 165 slew violations, 88 buffers in 137 nets, 45
  resized.
- Setup repair on the extracted wires (10 ps margin): 348 endpoints,
  -132.2 ps to +9.9 ps, 789 resized (689 of them to a lower threshold
  voltage), 1 buffer.
- Hold repair (3 ps margin): 800 endpoints, -39.4 ps to +3.0 ps with 807
  buffers.
- In all 896 cells added, 717 resized and 3,251 nets touched; every signal
  wire removed and routed again along the guides: 30,346 markers after the
  first pass, 0 after the 30th, 2 h 15 min at 12 threads.

After the reroute the threshold-voltage stage extracted the wires again::

    after the reroute:               setup WNS -72.9 ps (99 endpoints), hold -81.8 ps
    threshold-voltage stage:         268 swaps (84 for hold), setup -47.8 ps, hold -81.8 ps
    final stage (extracted):         setup WNS -47.79 ps, TNS -131.4 ps, hold -81.83 ps (SS)

so the pass that the repair left at +9.9 ps and +3.0 ps lost 83 ps of
setup and 85 ps of hold in its own reroute.

Where the hold went: the delay buffers of the clock step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold path (final stage, SS) runs from
``u_xbar.g_column[5].u_stage/g_output[1].g_register.kill_q_reg`` on leaf
31 to ``valid_q_reg`` beside it on leaf 30, whose driver now sits behind
eight delay buffers ``eco_clkdelay_67`` to ``_74``: 156 ps at SS (36.8 ps
for the first, 16.4 to 18.5 ps for each of the others), where the clock
step had planned to move leaf 30 from 465.6 to 494.2 ps, by 28.6 ps. 286
of the lines in the final stage's hold report at SS name an
``eco_clkdelay`` buffer. The step adds one buffer at a time and reads the
leaf's arrival again after each, but the new buffers' nets have no
parasitics in that session (the ECO reads the route's SPEF; OpenROAD warns
EST-0027 and uses no wire), so on average each buffer read about 3.6 ps
there, and the loop stopped at eight.

A probe (``probe-s13 clk``) on the route's database and SPEF repeated the
step's edit on leaf 30 by hand::

    leaf 30 register clock at SS, before:     458.8 ps
    after the first delay buffer:             380.1 ps
    after the second:                         395.5 ps
    after the third:                          410.8 ps

The first buffer takes the leaf driver's place on the feed net
(``clkbuf_2_1_0_core_clk_regs``, 17 loads, 80 fF), whose SPEF no longer
matches its pins, and the session then times that net without its wire:
the leaf reads 79 ps earlier, not later, and every later buffer adds
15.4 ps. The same numbers came with ``estimate_parasitics -placement`` run
before the SPEF was read, so the estimate does not fill the gap. The loop
therefore chases an arrival that its own first edit moved, and the other
leaves on an edited feed net read early too, which may be why 14 leaves
got 93 buffers (not measured leaf by leaf). The clock step is wrong at its measure, not at its target. The same kind of miss was seen after the
second ECO pass of the seventh pass (``signoff-top-a4``, hold -40.8 ps
into registers whose leaves that pass had delayed).

Where the setup went: estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe (``probe-s13 mix``) timed the ECO stage's rerouted database
(``eco.odb``) three ways::

    global route's estimate for every net:                    setup -6.96 ps, hold -77.89 ps
    the route's extraction over that estimate (nets the ECO
      made keep the estimate):                                setup -14.09 ps, hold -7.18 ps
    the reroute's own extraction (threshold-voltage stage):   setup -72.9 ps, hold -81.8 ps

With the nets that existed before the ECO read from the route's
extraction and the new ones estimated, setup stays within 24 ps of what
the repair left; only the reroute's own extraction shows the 83 ps. The
ECO's repair saw its new buffers' nets without wires (EST-0027), so part
of the loss is those nets; the rest is the rerouting of nets that the ECO
did not touch, which the probe cannot separate.

Sign-off of A's layout (signoff-top-a5)
---------------------------------------

``signoff run signoff/mld_top.toml -D rev=a -j 12 --out
build/signoff-top-a5`` on the layout of ``top-a-15`` (the partitions'
layout of ``port-a-s11``), 1 h 30 min. Its verdict line and the lines
that decide it::

    SIGNOFF FAIL mld_top-a (not signed off): 24 passed; failed: routing, drc, record;
        open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row mld_top-a:routing: remove the row
    FAIL  record       15 of 17 items passed
            fail cell_area_um2: 6074.5, recorded as 6266.4 (within 125)
            fail hold_slack_ns: -0.081833, recorded as -0.040762 (within 0.02)
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.056378 ns (at most 0.05),
                 u_xbar.g_output[2].credit_q_reg/CLK at 0.5496, mean 0.4933; 4 of 1537 port registers over
            fail slew/func/TT: 100.66 ps (at most 60), u_ld_ctrl.err_tag_mid[20]_reg/CLK; 126 of 7203 pins over
    PASS  ir           2 of 2 items passed

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row mld_top-a:drc: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 12 pins over; worst u_cfg.u_east_stage/_213_/Y 0.3324 ns (at most 0.32)
            fail slew/func/FF: 43 pins over; worst u_xbar.g_column[0].u_stage/_2251_/D 0.3489 ns (at most 0.32)
    OPEN  slack        23 of 30 items passed
            fail setup/func/SS: -0.047785 ns (at least 0), u_port0/xb_channel[1] to
                 u_xbar.g_column[3].u_stage/out_payload[1182]_reg/D; 5 of 17471 endpoints miss, by 0.1314 ns in all
            fail hold/func/SS: -0.081833 ns (at least 0), ...g_register.kill_q_reg/QN to
                 ...g_register.valid_q_reg/SI; 13 of 17467 endpoints miss, by 0.4466 ns in all
            fail hold/func/TT: -0.06855 ns; 21 endpoints miss
            fail hold/func/FF: -0.062299 ns; 103 endpoints miss, by 1.492 ns in all
    PASS  corners      11 of 11 items passed

DRC and routing are clean on the top's GDS for the first time: the only
failing item of each is the pending row that no longer has a miss under
it, and both rows are removed. The record check compares with the
figures recorded from ``signoff-top-a4`` (``--record``); this run was not
recorded, since its hold is worse. Other figures of the run: static IR
drop 1.69% (11.8 mV), 316.8 mW, 47,842 placed cells, 1,492,087 um of wire,
utilization 67.8%, die 136,036.8 um2; port skew at TT and FF 48.2 and
47.6 ps (pass). Setup misses only in the functional mode at SS. The misses are
the two that the ECO pass made: the reroute's setup loss on the chains into
columns 3 and 4, and the hold misses behind the clock step's delay
chains. The slew misses are the chains of column 0 and the configuration
bus's east stage, as after the earlier passes.

Decision and what this pass leaves
----------------------------------

A's top after one repairing ECO pass is further from sign-off than the
best layout so far (``signoff-top-a3``, -15.3 ps at SS, hold met), and a
second pass (``eco2``, a full reroute of about 2 h 15 min at 12 threads,
then the final stage and sign-off) could not end within the session. No
detailed route of B was started: -68.5 ps at the end of its global route
is not nearly met, and the estimate there is, by ``probe-s13``, about
140 ps kinder than the extraction on the chains.

The causes found, in the order they would be fixed:

- The ECO stage's clock step measures each delay buffer in a session
  where its first edit strips the feed net's extraction
  (``probe-s13 clk``). From the commit after this record's first commit,
  eco.tcl reads each leaf's shortfall once, before any edit, and sets the
  number of buffers from one delay buffer's delay at a routed load (16.5 ps
  at SS, 9.8 ps at FF, the final stage of ``top-a-15``): leaf 30 gets
  1 buffer, not 8 (its FF shortfall, 4.6 ps, binds). A probe ran eco.tcl of 80d5646 up to the end of its
  clock step on ``top-a-15``'s route (``probe-s13 ecotest``, 4 threads):
  55 delay buffers on 13 leaves (the old loop: 93 on 14), leaf 30 33.6 ps
  short at SS and 4.6 ps at FF and given 1 buffer, the eight leaves 94 to
  100 ps short at SS given 5 or 6. The change has not yet run through a
  repair, a reroute and sign-off. The repairs
  that follow the step in the same session still time each edited feed
  net without its wire, so the clock arrivals that they see under such a
  net stay early by up to some tens of picoseconds; that is not mended.
- The ECO's repairs time the nets that they make or split without wires
  (EST-0027). The repairs need an estimate for those nets (global route's,
  in the incremental mode that the stage opens) so that they aim at what
  the reroute will give.
- The global route's estimate reads M4 and M6 wires, where the chains run,
  15 to 16% low in capacitance, and the chain paths' wire delays 35% low.
  A correction of the estimate on those layers, measured from this route,
  would let the global-route stage repair toward the routed figure; it
  changes both revisions' stages and is to be judged at global route.
