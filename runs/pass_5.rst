Fifth pass, the top's ECO and revision B
========================================

This pass takes the routed top of revision A (``top-a-s7d``) through its
ECO stage, works the host-input hold buffers through, rebuilds the
partitions' clock branches at the top, and starts the top of revision B
from the same scan netlist.

ECO of the top, first full reroute
----------------------------------

Run ``top-a-s8`` (flow 9643557, 8 threads) repaired the routed top of
``top-a-s7d`` on its extracted wires and routed every signal net again.
The setup repair now aims 10 ps above zero at the top, since the reroute
changes the wires that signoff extracts:

::

    [INFO RSZ-0034] Found 201 slew violations.
    [INFO RSZ-0038] Inserted 133 buffers in 180 nets.
    final |  0 |  764 |  0 |  5 | 13 | +0.0% |  10.133 | ... | u_xbar.g_column\[4\].u_stage\/out_payload\[290\]_reg/D
    [INFO RSZ-0032] Inserted 1310 hold buffers.
    ECO: 1448 cells added, 688 resized, 4240 nets touched

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair
     - after it, before the reroute
   * - setup WNS, worst of SS and FF
     - -147.7 ps (389 endpoints)
     - +10.1 ps
   * - hold WNS, worst of SS and FF
     - -55.3 ps (933 endpoints)
     - +3.0 ps

The reroute took about two hours at 8 threads. It left 33,460 markers after
its first pass (32,891 on the first route), then 9,959, 8,321, 957, 209,
86, 56 and 46, and stayed between 6 and 11 through the remaining stubborn
passes, ending at 6 on M1 (4 metal spacing, 2 shorts). The fill step's
placement check then failed, so no ECO database was written:

::

    [WARNING DPL-0005] Overlap check failed (49).
     u_xbar.g_column\[0\].u_stage\/_2196_ (AND5x2_ASAP7_75t_L) overlaps u_xbar.g_column\[0\].u_stage\/_2191_ (AND5x2_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

Every existing cell is locked while repair runs, and a cell resized in
place keeps its lock, so the legalizer left 49 upsized cells on their
neighbours. The router's last markers are on exactly those cells
(``_2196_``, ``_2191_`` and ``_2256_`` in column 0). From commit b0d23af the
top unlocks its resized cells before legalizing. The partitions' ECOs
passed the same check and keep the locked legalize they were signed off
with.

Host-input hold buffers
-----------------------

Of the 5,892 hold buffers of ``top-a-s7d``, 1,930 sit on the paths from the
host pins to the partitions: 435 from the tree stage (ports 0, 3, 4 and 7)
and 1,495 more from global route (ports 3, 4, 6 and 7, with 829 on port 7
alone). One such path, worked through at FF on the routed wires before the
ECO (``route.odb`` with its extracted SPEF, ``report_checks -path_delay
min -format full_clock_expanded``):

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - reference register ``fab_req_data[208]_reg``, clock at FF
     - 294.3
   * - input delay (-min 0 from the reference)
     - 294.3
   * - pin ``host_hdr[563]`` and port buffer ``input2639``
     - +10.4
   * - three hold buffers
     - +35.4
   * - arrival at ``u_port7/host_hdr[38]``
     - 340.1
   * - partition clock pin ``u_port7/core_clk``
     - 229.0
   * - uncertainty and the view's hold arc
     - +8.0 and +67.9
   * - required
     - 304.9
   * - slack with the three buffers
     - +35.3

The port budgets count from the register nearest the top registers' mean at
every corner, and that register is 24.1 ps ahead of the mean (318.4 ps) at
FF. The view's hold arc is 67.9 ps for an insertion delay of 110.2 ps. Both
together leave a host input 4 to 6 ps of hold slack at FF when the
partition's registers sit exactly on the top's mean, so a partition whose
clock comes a few picoseconds late at the stage that repairs hold gets a
buffer on most of its host inputs, against a margin of 8 ps at the tree
stage and 5 ps at global route. On the routed wires the three partitions
without host-input buffers bear this out, their worst slack and their
registers' lateness at FF adding up to 3.7 to 5.9 ps:

.. list-table::
   :header-rows: 1

   * - partition
     - registers off the top's mean, SS / FF
     - worst host-input hold slack at FF
   * - ``u_port0`` (136 buffers)
     - -4.8 / +5.8 ps
     - +3.0 ps
   * - ``u_port1``
     - -31.6 / -18.1 ps
     - +24.0 ps
   * - ``u_port2``
     - -27.8 / -14.8 ps
     - +20.5 ps
   * - ``u_port3`` (143 buffers)
     - -7.0 / +3.6 ps
     - +5.8 ps
   * - ``u_port4`` (281 buffers)
     - +17.6 / +27.2 ps
     - -12.4 ps
   * - ``u_port5``
     - +10.0 / +15.8 ps
     - -12.1 ps
   * - ``u_port6`` (471 buffers)
     - -6.2 / +1.7 ps
     - +18.8 ps
   * - ``u_port7`` (899 buffers)
     - -4.6 / +7.3 ps
     - +29.9 ps

The cause is the partitions' clock branches. Each half of the row had one
buffer at the middle of its four clock pins, driving single wires of 40 to
125 um, and the delay chains sat at the pins. The chains were sized at SS
on the placement's estimate, where every pin came within 10 ps of its
target. On the routed wires the far branches' first stage alone takes 60.4
ps at FF (``clkdelay_u_port7_0``), and the registers spread from 31.6 ps
early to 27.2 ps late. Hold repair at global route buffered the host inputs
of ports 6 and 7 most, on that stage's parasitics, while on the routed
wires ports 4 and 5 are the late ones.

From commit dcd903a each pin is fed from its half's buffer through
repeaters at most 30 um apart, so its clock is a path of buffers, and the
delay chain stops where one more buffer would pass the target at SS or at
FF. The tree of ``top-b-4`` then reads, on the placement's estimate:

::

    Clock tree: slow, top registers' mean 461.2 ps after 9 delay buffers at the root, partition insertion 165.0 ps, latest partition pin 271.3 ps, target 296.2 ps
    Clock tree: fast, top registers' mean 285.3 ps after 9 delay buffers at the root, partition insertion 106.9 ps, latest partition pin 172.9 ps, target 178.4 ps
    Clock tree: u_port0/core_clk clock -9.2 ps from its target at SS, +4.2 ps at FF
    Clock tree: u_port6/core_clk clock -15.2 ps from its target at SS, -1.6 ps at FF

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-a-s7d`` (A, single branches)
     - ``top-b-4`` (B, repeated branches)
   * - partition pins against their target, estimate
     - -9.5 to +6.6 ps at SS
     - -15.2 to -9.2 ps at SS, -1.6 to +4.2 ps at FF
   * - hold buffers at the tree stage
     - 1,671
     - 644
   * - of them ahead of partition host pins
     - 435
     - 29

The tree of revision A was not rebuilt, so A keeps its host-input buffers
and the figures of its routed tree above. Whether B's pins keep their
balance on routed wires is measured once B is routed.

Top of revision B
-----------------

Run ``top-b-1`` placed the top of B from the scan netlist of A
(``build/mld_top/scan.v``) at density 0.60. Global placement stopped:

::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The cells outside the floorplan's regions stall near 19% overflow at
either outline. In A, at 0.60, the placer detected the divergence and went
back to a snapshot (``Revert to iter: 295 overflow: 0.194``), while in B
the step length became invalid first. Densities of 0.65 and 0.70 and
timing-driven resizing left out were tried on B's grid database, two
threads each (``top-b-2``). At 0.70 the placement diverged after 330
iterations, without resizing the top-level cells stalled at 25% overflow,
and at 0.65 the placer took the same way back as A (``Revert to iter: 293
overflow: 0.192``). The top of B now places at 0.65.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-a-s7d`` (A, 0.60)
     - ``top-b-3`` (B, 0.65)
   * - outline
     - 670 x 203.04 um
     - 670 x 183.6 um
   * - cells placed, without taps
     - 40,981
     - 40,956
   * - utilization (cells, taps and macros over the core)
     - 67.4%
     - 68.1%
   * - SLVT share
     - 4.2%
     - 4.2%
   * - setup WNS after placement repair
     - 0
     - 0

In ``top-b-3`` the clock-tree stage then stopped on an empty arrival
(``key "core_clk" not known in dictionary``), because the new chain sizing
read a pin's arrival before timing was brought up to date. After that fix
``top-b-4`` built the tree above and went on to global route.

The global route of ``top-b-4`` reached 0 overflow only after 41 extra
iterations, in 1 hour 42 minutes against 14 minutes for A, with 11.7% more
wire, and timing before repair far worse than A's:

.. list-table::
   :header-rows: 1

   * - figure, global route before repair
     - ``top-a-s7d`` (A)
     - ``top-b-4`` (B)
   * - extra iterations to 0 overflow
     - about 20
     - 41
   * - wire length
     - 1,607,801 um
     - 1,796,041 um
   * - setup WNS / TNS
     - -138.5 ps / -8.0 ns
     - -1,329.1 ps / -364.9 ns
   * - hold WNS
     - -48.8 ps
     - -610.4 ps

B's strip is 45.7 um tall against 51.6 um in A, so the four chains of 326
bits cross each column on about 11% fewer horizontal tracks, with 45% of M2
and 15% of M3 still held back for pin access. The router cleared the
overflow by long detours, and a hold miss of 610 ps points at detoured
clock nets as well. The run was stopped before its repair, since nothing
that repair could reach would have made the detours short, and no
database of it was kept. The partition's abstract obstructs M1 to M5 only,
so M6 and M7 over the partitions stay open to the top. The next step for
B is to read its congestion map after the first global route and to give
the chains room at the cause, not to repeat the run.

To see where B runs out of tracks, run ``top-b-5`` routed the same tree
database of B once more with no extra iterations and congestion allowed
(``global_route -congestion_iterations 0 -allow_congestion``, 4 threads,
about 10 minutes) and drew the demand over the offered tracks per gcell
(``scripts/congestion_png.py``, `map <mld_top-b_congestion.png>`_):

::

    M2   912044   367327   40.28%   6 / 0 /  832
    M4  1673767   778642   46.52%   4 / 0 / 1011
    M6  2172946   715624   32.93%   9 / 0 / 4519
    M7  3342124    12583    0.38%   0 / 0 /    0
    Total wirelength: 1516303 um

All of the overflow is on the horizontal layers, M6 most. Per band of the
die, 2,721 of the 6,362 overflowing tracks are in the strip (worst at x =
350 to 400 um and 250 to 300 um, columns 3 and 4), 1,036 in the south band
under columns 3 and 4 (fabric ports 1 and 2 and the configuration stage),
696 in the first rows above the strip at the partitions' south pins, and
1,900 over the partitions themselves, spread along the row, where the
abstract leaves only M6 and M7 to the top. M7 carries almost nothing. The
map draws each gcell against every track of its layers, without the
abstract's obstructions, so it shows the partitions light although M6 over
them overflows. The grid's stacked vias from the partitions' M5 straps to M8
land on M6 over every partition (``flow/settings/mld_top.tcl``, power
grid). In B's grid database they are 663 columns of 14 landings, each 0.6
um tall and about 9.8 um apart, in the same rows across the row of
partitions, so they take about 6.5% of the M6 tracks over the partitions
(counted from the special wires of ``pdn.odb``); that alone does not
explain the overflow there. These are
the places to give the chains room in B; none was changed in this pass.

.. _map <mld_top-b_congestion.png>: mld_top-b_congestion.png

ECO of the top, second full reroute
-----------------------------------

Run ``top-a-s9`` ran the ECO again on the routed top of ``top-a-s7d``
with the resized cells unlocked (flow 9643557 with b0d23af, as commit
7b00b99 of a branch, 10 threads). Main's clock tree had changed since
(dcd903a), so make would have rebuilt A from its tree stage, and the ECO,
extraction and GDS were run by hand from a worktree at 7b00b99 with the
same commands as the Makefile's. The repair gave the same figures as in
``top-a-s8`` (setup +10.1 ps, hold +3.0 ps, 1,448 cells added, 688
resized), the legalizer moved 2,136 cells by at most 36.8 um, and the
reroute ended with no marker after ten passes (33,137, 10,182, 8,922, 955,
249, 93, 37, 30, 30, 0; 1,505,663 um of wire, 809,710 vias).

The full reroute cost what the repair had won. On the extracted wires of
the new route, setup is -99.2 ps at SS and hold -1.0 ps at FF:

::

    tns max -3725.21
    wns max -99.24
    worst slack min -0.99

The worst paths run from ``u_port7/xb_kill`` through a buffer tree of 22,
51 and 114 loads (``place21526``, ``place21525``, the repair's clone
``clone30065``, 90 ps of wire on one branch) into column 7's AND4 and the
AO21 merges of columns 6, 5 and 4, to port 0's east chain register in
column 4. Every net was routed again along the global route's guides, and
these long nets came out longer than the wires that the repair had timed.

From commit 3b912b7 a stage after the ECO (``eco_vt.tcl``) takes the last
misses back by threshold voltage alone. The kit's cells of the three
threshold voltages share footprint and pins, so no wire moves: setup
repair may only swap to a faster cell, and a cell on a hold-missing path
takes the next slower one where that helps the endpoint and leaves setup
no worse. On ``top-a-s9``:

::

    [INFO RSZ-0051] Resized 172 instances: 0 up, 0 up match, 0 down, 172 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    ECO by threshold voltage: 174 cells swapped (2 for hold), setup -99.2 to -15.3 ps, hold -1.0 to 0.5 ps

Six endpoints in column 3 stay up to 15.3 ps short (TNS -38.3 ps). The
resizer found no further swap on their paths, so what remains needs larger
cells or buffers, and a route.

The first version of the stage wrote its database after extraction, and
extraction drops the router's patches from the database in memory: the
extraction of ``final.tcl`` on that database found 797,625 wires against
820,179 in the ECO's database. From commit 512bb3e the stage chooses its
swaps in one session and applies them to the routed database, as read, in
a second. Run with 4 threads on the database of ``top-a-s9`` (run
``top-a-s9 eco_vt2``, commit 512bb3e), it chose the same 174 swaps, applied
them to the routed database, and ``final.tcl`` then extracted all 820,179
wires and read setup -15.3 ps (TNS -38.3 ps) and hold +0.5 ps.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/mld_top.toml -D rev=a -j 10 --record`` (run
``signoff-top-a2``, 56 minutes) judged the layout of ``top-a-s9`` before
the threshold-voltage stage, with the views of ``port-a-s7``. It ends
``SIGNOFF FAIL``: 22 checks pass, LVS, IR and record fail only on their
pending rows, which nothing fails under any more and which are removed,
and timing, routing, DRC, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-1`` (first pass)
     - ``signoff-top-a2``
   * - setup WNS func SS / TT / FF
     - -290.6 / -106.6 / -1.1 ps
     - -99.2 / +145.6 / +263.2 ps (86 endpoints at SS, TNS -3.73 ns)
   * - hold WNS func SS / TT / FF
     - -10.2 / -2.9 / -36.5 ps
     - +6.3 / +5.6 / -1.0 ps (2 endpoints at FF); shift the same
   * - router markers (signoff's check)
     - 84,718
     - 2 items, 1 marker on M4 (VDD and ``net20507`` at (414.42, 38.05) um)
   * - DRC beyond a stock block's rules
     - 30,854 markers in 23 rules
     - 493 of M4.W.3, all inside the partitions' outlines
   * - LVS (traced)
     - 311 shorts
     - no short, no open; the GDS carries every wire of the database
   * - static IR drop, VDD / VSS
     - 5.06 / 5.52%
     - 1.35 / 1.69% (at most 2%)
   * - power (workload, TT)
     -
     - 316.3 mW
   * - core_clk port skew SS / TT / FF
     - 186 ps
     - 84.6 / 56.3 / 49.9 ps (at most 50)
   * - clock slew at TT
     - 85.3 ps
     - 225.1 ps on 200 of 7,203 clock pins, worst on ``apb_clk``
   * - pins over the slew limit, SS / TT / FF
     - 2,709 at SS
     - 34 / 26 / 46
   * - cells (signoff's count, buffers and ties aside)
     -
     - 29,516
   * - die area
     -
     - 136,040 um2

``ir_split.py`` on this report and that of ``signoff-port-a7`` passes
(run ``ir-split-a1``): every SRAM at 5.51 or 5.52 mW, the partition at
0.37%, the top at 1.69%, 2.06% together against 3%. The grid of ``ir-7``
with the wider partition straps brought the top within its share, as
``ir-8`` had estimated.

The die area, 136,040 um2 as signoff counts it, passes the locked goal of
136,100 um2 (the goals check). What the run leaves open, by class:

- Setup and slew: the ECO's full reroute, above. The threshold-voltage
  stage takes setup to -15.3 ps and hold to +0.5 ps; slew it cannot reach.
- Clocks: the port registers of the LD reset come early (``port_ld_reset``
  at 417.9 ps against a mean of 502.4 ps at SS), and ``apb_clk`` reaches
  its registers with 225 ps of slew at TT. Neither was worked through in
  this pass.
- Routing: one end-of-line marker on M4 beside a VDD shape in the strip
  that the router did not report.
- DRC: the M4.W.3 markers lie in the partitions' outlines (first at
  (243.90, 57.62) um). Whether they
  come from the partition's layout, whose own runs sample other windows, or
  from the top's shapes over it was not checked.

Sign-off after the threshold-voltage stage
------------------------------------------

``signoff-top-a3`` (configuration of 1b0d402, ``-j 12``) judged the layout
after the threshold-voltage stage. When this record was written its slack,
electrical, LVS, DRC and function checks had reported, and its IR, clock
and routing checks had not:

::

    FAIL  slack  setup/func/SS: -0.015269 ns (at least 0), u_port0/xb_channel[0] to u_xbar.g_column[3].u_stage/out_payload[1092]_reg/D; 4 of 17471 endpoints miss
    OPEN  slack        29 of 30 items passed
    OPEN  electrical   slew/func/SS: 35 pins over; worst _08992_/A 0.4918 ns (at most 0.32)
    PASS  lvs          7 of 7 items passed

Hold now passes at every corner in both modes, and setup misses only at SS
on 4 endpoints. The own flat checks on this layout (run ``own-checks-a3``,
``flat_runs.py`` with the top's sign-off netlist and SPEF and the
partition's flow SPEF, 3 threads):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS (TNS)
   * - func SS
     - +6.6 ps
     - -16.9 ps (-0.87 ns)
   * - func FF
     - +272.7 ps
     - -18.7 ps (-3.38 ns)
   * - shift SS
     - +591.1 ps
     - +9.0 ps
   * - shift FF
     - +749.3 ps
     - +2.1 ps

``clock_levels.tcl`` at SS puts ``u_port1`` 32.0 ps and ``u_port2`` 28.5 ps
ahead of the top registers' mean (502.4 ps), the other partitions between
-9.0 and +14.9 ps, so the check fails on ``u_port1``. These are the old
single clock branches of A. The flat hold misses were not yet traced.

