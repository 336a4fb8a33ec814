Fourteenth pass, the arbiter's credit look-ahead and a new top layout
====================================================================

Three faults reached the top after its sign-off in the thirteenth pass
(runs/pass_13.rst). One is in the top's RTL, two in the hand-off files.
This pass fixes them, adds the two bench checks that show the RTL fault,
and starts a new layout of the top from the one synthesized netlist. The
machine was new, so the build folder was empty: the routed database of
``top-a-20`` that an ECO would patch was gone, and its rebuild would take
as long as a new layout of the fixed netlist, so the top is laid out again
instead. Both partitions were built again from the committed files. Every figure names its run, and the
commits are in the run table (runs/runs.rst).

Dropped picks in the arbiter
----------------------------

Outputs 0 and 1 of the arbiter pick a clock before their credit check,
and the check dropped a pick for which no credit was left. The dropped
pick still acted as a pick. It took its partition from output 1 in the
same clock, kept writes of outputs 2 and 3 away from the partition, and as
a write it blocked the output's next pick (``pick_write_q``) and its
partition for both outputs (``early_busy``). While port 0 had no credit,
output 0 picked the partition of its waiting requests in every clock, and
every one of those picks did all of this.

The bench's two new checks (commit 5982157, run ``bench-3`` on the old
arbiter) show both effects::

    BENCH FAIL cycle 16751: credit loop: fabric port 1, credit returned in
      cycle 16740, request in the port register in cycle 16750, limit 16749
    rate: fabric port 1, reads, busy in 2% of cycles with reads waiting for
      port 0 and 50% without

Ports 0 and 1 took 10 cycles for 15 and 16 of 56 single returns, and a
lone host's stream to port 1, 2 or 3 fell to 2 or 3% while reads for port
0 waited on no credit.

The fix (38b90d2) moves the credit check in front of the pick. Outputs 0
and 1 pick only when a credit will be left for the clock in which the
pick commits: the count that clock starts from, plus the returns leaving
the fabric port register and the kill returns in this clock, less the
pick that commits now. The count is decoded into two flags (zero, one) a
clock ahead, so the pick path gains only a few gates from the return
flops. No pick is ever dropped, so every place that counts a pick counts
one that leaves, and the loop keeps its 9 and 8 cycles. Two assertions
check that every pick of the first pair finds its credit a clock later and
that the decoded count is the one that clock starts from.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``bench-3``, old arbiter)
     - after (``fn-1``, 38b90d2)
   * - credit loop, ports 0 / 1 / 2 / 3
     - 10 / 10 / 8 / 8 cycles (15 and 16 of 56 late)
     - 9 / 9 / 8 / 8 cycles
   * - port 1, lone host, reads, port 0 held
     - 2% (50% with port 0 idle)
     - 50%
   * - ports 2 and 3, half writes, port 0 held
     - 3% (100% with port 0 idle)
     - 100%
   * - ``fabric_per_kcycle``
     - 4,000
     - 4,000
   * - mutants, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survivors)

The function group (``fn-1``: lock, design, bench, coverage, mutants)
passes on 38b90d2 with the bench of 5982157, lines 99.7% and branches
99.4% covered. The top synthesizes to 30,864 cells, 60 more than at
3bcdc16. The partition's RTL and netlist are not touched.

Hand-off files
--------------

``mld_top.sdc`` put its BUFx4 driving cell on every input, the two clock
ports among them, and never read ``::writing_timing_view``, so the top's
Liberty views counted that driver into every arc. From f2dd8ae the clock
ports get their driver only outside a view session, as in the partition's
SDC. ``hand_off.tcl`` wrote each mode's SDC with the typical corner's SRAM
derates (0.90 early, 1.10 late) where the specification's corners want
1.45 late at SS and 0.72 early at FF. It now writes one SDC for each mode
and corner, each in a session of its own with that corner's Liberty.

A probe read the top's SDC on its scan netlist with and without
``::writing_timing_view`` (``sdccheck-s17``). Outside a view session both
clock ports get the driver, and inside one neither does (2,763 and 2,761
``set_driving_cell`` lines). The partitions' hand-off SDC files of each
corner (``port-a-s17``, ``port-b-s17``) derate the SRAMs by 0.90 and 1.45 at
SS, 0.90 and 1.10 at TT, and 0.72 and 1.10 at FF, with their checks at 1.10.
The top's views and hand-off SDC at this RTL are written only at the end of
its layout, which this pass has not reached.

Interface figures
-----------------

A probe bench on the RTL of 38b90d2 (``probe-s17``: Verilator, 12
``apb_clk`` phase offsets, every figure the same in each; not committed)
measured the figures that the interface specification gained in df03265.
The APB wait states (3, and 4 back to back), the cycles of the credit and
bounds checks (the cycle after the transfer edge and six after that), and
the completion of accesses held by an APB reset (9th edge, 10th for a
setup at the 6th cycle after the rise) agree. Two did not, and d6efcdd
states what the RTL gives:

- The host readies return at the 5th edge after ``core_rst_n`` rises, not
  the 4th. In test mode a header is still taken at the 3rd edge after the
  fall, and the readies return at the 3rd edge after the rise.
- An access that starts at the 1st or 2nd ``apb_clk`` edge after
  ``apb_rst_n`` falls is taken before the synchronized reset arrives. An
  access with no wait state completes at once, and an LD access is cut
  off and runs again after the reset, so a write can reach the partition
  twice with the same data.

The late synchronizer cases (4 wait states, 5 back to back) did not arise
at the nominal clocks, where the acknowledge reaches the APB side 2.0 to
3.0 ns before the edge that samples it, so those figures were not seen.

Partitions rebuilt
------------------

Both partitions were built by make from synthesis to views and GDS, at the
thread counts of their signed-off layouts (A at 4 threads, B at 4 up to its
first threshold-voltage stage and 10 after). The final stage read the
slack of those layouts (setup +31.23 and +42.74 ps, hold +8.75 and
+7.99 ps), and their signoff runs pass with the figures of before
(``signoff-port-a10``, ``signoff-port-b10``: 29 checks, IR 0.42%, 38.2 and
38.3 mW).

Two events touched the partitions' build state, and neither changed a file
that a partition stage reads. The clock-tree change of 56726b9 rewrote the
partitions' CTS digests, though the changed lines run only where a level
has partition clock pins, which the partition has not. Later, two top
makes started together raced on the shared synthesis digest and
synthesized the partition again, byte-identical (the SHA-256 of
``synth.v`` equals the one in ``scan.digest``). In both cases the dates of
the digest and netlist were set back behind their outputs by hand, so no
partition stage ran again. The race is the open item on the shared
netlist's digest (README, Open).

The new top layout
------------------

``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12`` (run ``top-a-21``)
builds the top of A from the new netlist, 30,864 cells after synthesis
(30,804 at 3bcdc16). Placement met setup after repair (-117.0 ps before it,
at ``u_arbiter.channel_q[5]_reg/D``, +0.34 ps after). The arbiter's paths
now lead at placement, where the chains led before.

The first clock tree stopped on the stage's own guard::

    Clock tree: slow, top registers' mean 477.8 ps after 8 delay buffers at
      the root, partition insertion 169.6 ps, latest partition pin 274.0 ps,
      target 308.2 ps
    Clock tree: u_port3/core_clk clock -20.2 ps from its target at SS, -3.1 ps at FF
    Error: cts.tcl, 379 Clock tree: u_port3 clock -20.2 ps (SS) and -3.1 ps (FF)
      from its target

The delay chain ahead of each partition clock pin stopped as soon as one
corner came within half a buffer of its target, and the partition's
insertion delay scales from SS to FF unlike the top's buffers, so SS was
left 20 ps early. B's tree from the same netlist (``top-b-16``) left three
pins at -17.6 to -19.4 ps at SS the same way. From 56726b9 the chain grows
while one more buffer brings the larger of the two corners' misses nearer
the target (B's tree after the change: -7.9 to -1.9 ps at SS and +2.1 to
+7.9 ps at FF):

.. list-table::
   :header-rows: 1

   * - pin
     - before (SS / FF)
     - after (SS / FF)
   * - ``u_port0``
     - (not reached)
     - -2.7 / +7.8 ps
   * - ``u_port3``
     - -20.2 / -3.1 ps
     - -4.5 / +6.5 ps
   * - ``u_port4``
     - (not reached)
     - -4.4 / +6.4 ps
   * - all eight
     -
     - -8.7 to -2.7 ps at SS, +1.9 to +7.8 ps at FF, 32 delay buffers

The tree then met setup on the placement estimate (+0.009 ps after
repair, 115 endpoints before) and hold (+7.9 ps after 2,828 hold buffers,
against 2,022 at the tree of ``top-a-13``).

The global-route stage (4 min 28 s of global routing, 8 extra iterations)
ends with no overflow on M2 to M7 (M4 42.5%, M6 21.3% of their resources)
and 1,575,730 um of wire::

    before repair:                setup -174.8 ps at SS
    first round (slew, setup):    -65.0 ps, TNS -7.30 ns; 2,297 hold buffers
    second round (incremental):   -16.3 ps, TNS -16.3 ps, hold -2.4 ps
    slew:                         14 pins over 320 ps (worst 378.9 ps, column 1)

The worst path at the end of the stage runs, as on the old layouts, from
column 0's select fan-out (``place21632``, a BUFx10 of 37 loads, and
``wire29156``, a BUFx16f of 41) along the chain links of columns 1 to 3
into ``u_xbar.g_column[3].u_stage/out_payload[988]_reg``. The old RTL's
global route ended at +0.13 ps and hold -17.3 ps (``top-a-14``).
Demand is spread along the strip (5 to 17% of its cells per tenth of the
row, `map <mld_top-a21_congestion.png>`_).

Detailed route started from this database. It was still running when the
records of this pass were written (29,451 markers after its first pass and
8,919 after its second, 1 h 16 min in), and the ECO passes, final stage, views,
sign-off and own checks of the new layout are still to run. B's
global-route stage at this RTL (``top-b-16``, 3 threads) ran beside it: its
placement and tree (partition pins -7.9 to -1.9 ps at SS, +2.1 to +7.9 ps at
FF, hold +7.9 ps after 1,321 hold buffers) and a global route that read
-215.0 ps at SS (TNS -54.7 ns) before repair; its repair was running when
this was written.

Detailed route and the first ECO passes of ``top-a-21``
-------------------------------------------------------

The session after this pass's landing found the build folder intact and
ran ``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12`` again. Only the
detailed route reran (the digests of every earlier stage matched), with the
same marker counts pass by pass as the run that had died (29,451, 8,919,
7,263, 652, 176, 87, 76); it ended with 0 markers after 27 passes, in
2 h 33 min. The ECO stages then ran in order (figures at SS, from each
stage's log)::

    routed:                            setup -120.5 ps, hold -19.7 ps
    pass 1 (3,636 cells added, 324 resized, 7,891 nets touched),
      threshold-voltage stage (564 swaps): setup -78.2 ps, hold -10.1 ps
    pass 2 (332 cells added, 88 resized, 742 nets touched),
      threshold-voltage stage (162 swaps): setup -25.6 ps, hold -40.1 ps
    pass 3, repairs on the estimate:    setup +11.4 ps, hold +3.6 ps
    pass 3, detailed route:             stopped, DRT-1231, pin
      u_xbar.g_column[1].u_stage/delay_data_q[69]_reg/SE has no access point

The third pass's script (``eco_top_last.tcl``) reroutes only the nets it
edited, and the pin that the router could not reach lies beside them. Its
nets are not destroyed and rerouted with the edited ones, which is the
change that the stage needs before it runs again; it was not made or run.
The fourth pass, final stage, views, hand-off files and sign-off of the new
layout have not run. B's global-route stage (``top-b-16``) finished with
no overflow at setup +0.26 ps at SS, hold -34.3 ps after its second round
(+5.0 ps after the first round's 4,145 hold buffers) and 24 slew pins
(worst 394.8 ps); `map <mld_top-b16_congestion.png>`_. B was not
detailed-routed, since two routes of the top do not fit in memory together.

The third ECO pass of ``top-a-21`` in a route session of its own
----------------------------------------------------------------

The next session first made ``eco_top_last.tcl`` catch DRT-1231, destroy
the wires of the unreachable pin's net as well and call ``detailed_route``
again in the same session (93a4e2e). The stage reran from ``eco2_vt``
with the same repairs as before (122 cells added, 26 resized, 101
threshold-voltage swaps, 9 moved, 324 nets touched; +11.4 ps, hold
+3.6 ps on the estimate) and stopped on the same pin 32 minutes into the
route (net ``net23883``, 22 pins). The second ``detailed_route`` of that
session then stood at 378 markers from its fifth iteration to its 64th,
each iteration taking under a second, so the router did not work on them;
and the stage failed at the end because ``tee`` was given the router's
options unsubstituted (ODB-0269 on the marker report). The first route
of the pass, in a clean session, had read 459 markers after its second
iteration, against 1,751 and 1,482 in passes 1 and 2, which then reached
0.

The route of passes 3 and 4 now runs in a session of its own
(``eco_route.tcl``, driven by ``eco_route_run.tcl``, 1790242): the pass
writes its database after the incremental global route, the child session
destroys the wires of the listed nets, routes, places the fillers and
writes the pass's database; after DRT-1231 the pin's net joins the list
and the route starts again from the same database, so the routed result
depends only on the final list. ``ECO3_ROUTE_EXTRA_NETS`` puts known nets
on the list from the start; it is not part of the stage's digest for that
reason. ``make eco3_vt LEVEL=mld_top REV=a NUM_THREADS=12
ECO3_ROUTE_EXTRA_NETS=net23883`` gave (figures at SS from the logs)::

    pass 3, repairs on the estimate:  setup +11.4 ps, hold +3.6 ps (as before)
    pass 3, route (one run, 325 nets): 0 markers after 7 iterations
      (4,575, 469, 306, 16, 1, 1, 0), 43 min, peak 24.8 GB
    threshold-voltage stage:          setup -2.8 ps before, +5.3 ps after
                                      4 swaps; hold -2.1 ps (unchanged)

The fourth pass (``eco_top_repair.tcl``, with the same route session)
then ran from ``eco3_vt`` with ``make hand-off LEVEL=mld_top REV=a
NUM_THREADS=12``, on to the final stage, views, hand-off SDC per mode and
corner, SPEF and GDS (figures at SS from the logs)::

    pass 4, repairs on the estimate (wire RC x 1.51):
      after slew repair -10.7 ps; round 1 +5.5 ps, hold +4.3 ps;
      round 2 +20.1 ps, hold +4.3 ps
      (83 cells added, 36 resized, 164 threshold-voltage swaps, 17 moved,
      215 nets touched)
    pass 4, route (one run, no DRT-1231): 0 markers after 7 iterations
      (9,264, 1,056, 724, 30, 17, 17, 0)
    threshold-voltage stage:          no swap; setup +18.2 ps, hold +4.1 ps
    final stage:                      setup +18.17 ps, hold +4.08 ps, TNS 0

`Picture <mld_top-a21_route.png>`__ of the final GDS, M2 to M7.

Sign-off of this layout (``signoff-top-a11``, ``signoff run
signoff/mld_top.toml -D rev=a -j 12 --record``, 66 min) ends SIGNOFF FAIL,
26 checks passed, on three checks. Levels: no run of ``mld_port`` has
judged the partition's GDS, which ``make hand-off`` wrote again at 20:00
(``make gds LEVEL=mld_port``): the GDS rule still goes by file dates, the
checkout is laid anew each session, and the written GDS is not the file
that ``signoff-port-a10`` judged. The rule needs the content digests of
the other stages, and the partition a sign-off run on the GDS that the top
takes.
Clocks: port skew at FF 56.0 ps against 50 ps in func, 2 of 1,537 port
registers over, worst ``u_xbar.g_output[0].port_valid_q_reg/CLK`` at
368.1 ps against a mean of 312.1 ps (SS and TT pass). Electrical: 4 pins over the 320 ps slew limit in every mode and corner,
worst ``eco2_clksplit_5/A`` at 384.7 ps (SS) and ``eco2_clksplit_2/A``
at 365.2 ps. Both are BUFx8 clock buffers that the second pass added
(``eco_top_refine.tcl``); their input net ``net23916`` is a clock net of
12 pins driven by one BUFx16f (``max_length23917``, at x = 303.8 um) and
spans 194 um along the strip (x = 304.6 to 498.8 um), with
``eco2_clksplit_5`` at its far end. Passes 3 and 4 edit no clock net, so
nothing after the second pass limits that net's slew; in ``top-a-20``
the same checks read no pin over (worst 293.3 ps, ``signoff-top-a10``).
Setup and hold (slack, 30 of 30 items), DRC, LVS, IR, power, placement,
exceptions, constrained, sdc, goals and the function group pass. The own checks of this layout
(``own-checks-a8``, ``flat_runs.py`` at 3 threads on the layouts of
``signoff-top-a11`` and ``signoff-port-a10``) pass: flat timing func setup
+19.0 / +268.9 ps and hold +11.7 / +2.8 ps at SS / FF, shift hold the same;
partition clock arrival -6.5 to +7.1 ps at SS and -0.7 to +10.0 ps at FF
off the top registers' mean; ``layout_figures.tcl`` on the final database
passes (utilization 68.07%, SLVT 6.5%, channels 9.98 to 10.03 um); and
``make scan-sim reset-sim REV=a`` on the routed netlists passes (10
chains, 13 control outputs; run ``sims-a21``).

The net needs a repeater (or a split of its far pins), and the clock of
output 0's port registers needs bringing to its group's mean, before the
top of this RTL can sign off: scripted edits of those clock nets on the
routed database, their reroute, the final stage, views and a new sign-off,
which did not fit in the session.
