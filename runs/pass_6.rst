Sixth pass, the last misses of the top of A and the grid of B
==============================================================

This pass traces the misses that ``signoff-top-a2`` and ``signoff-top-a3``
left at the top of revision A to their causes, mends them by a second ECO
pass on the routed database, and gives the top of revision B its routing
layers back. Every figure names its run; the commit of each change is in
the run table (runs/runs.rst).

Partitions on the current flow
------------------------------

The partitions were signed off before the threshold-voltage stage existed
(``signoff-port-a7``, ``signoff-port-b3``). ``make final views gds`` on
main (runs ``port-a-s8`` and ``port-b-s4``, 4 threads) ran that stage on
both: it found nothing to swap, and the views that it wrote were
byte-identical to those of the signed-off layouts::

    ECO by threshold voltage: 0 cells swapped (0 for hold), setup 32.0 to 32.0 ps, hold 7.7 to 7.7 ps
    ECO by threshold voltage: 0 cells swapped (0 for hold), setup 39.3 to 39.3 ps, hold 7.9 to 7.9 ps

DRC: M4.W.3 inside the partitions
---------------------------------

``signoff-top-a2`` reported 493 markers of M4.W.3 ("M4 vertical width may
not be an even integer multiple of its minimum width"), all above
y = 51.6 um, inside the partitions' outlines, and the partitions' own runs
had drawn no window over them. Reading the top's GDS with KLayout at the
first markers, (243.90, 57.62) and (80.10, 57.62) um, finds the same shape
each time: the M4 enclosure, 0.216 x 0.096 um, of a via cell
``VIA_via4_5_216_96_2_1_250_58`` placed in ``mld_port`` at (67.992, 6.0) um,
that is inside the partition's own layout::

    243.9 57.62 mld_port@r0 *1 176.016,51.62 / VIA_via4_5_216_96_2_1_250_58@r0 *1 67.992,6
    [(('mld_port', 'VIA_via4_5_216_96_2_1_250_58'), 477)]

The partition holds 477 of these vias, at x = 3.192, 3.48, 8.592, 67.992
and 68.28 um: the grid generator's arrays of two cut rows (rule
``M5_M4widePWR0p864``) that join each SRAM's M4 supply bars, 0.096 um high,
to the M5 straps. Their M4 enclosure is 96 nm high, four times the layer's
24 nm minimum, which the rule forbids. The straps everywhere else use the
same rule's one-row via (``via4_5_216_32_1_1_250_58``, 32 nm of M4).

Fix (commit 8b77f6e): the final stage replaces every via whose M4
enclosure is an even multiple of the minimum width by the same rule's
one-row via at the same centre. Its shapes lie inside the old ones on M4,
V4 and M5, so no spacing changes; each SRAM supply bar keeps one cut per
strap crossing.

Clock leaves of the top of A
----------------------------

Port skew
~~~~~~~~~

signoff's clocks check holds every register on a port path within 50 ps of
their mean at each corner. ``signoff-top-a2`` put 520 of 1,537 port
registers outside it at SS. Its sink arrivals (``timing/func/SS/sta.tsv``)
grouped by register name show two populations::

    fab_req_data   1024 mean 516.3 min 485.0 max 561.8
    fab_req_hdr     256 mean 517.4 min 486.0 max 560.6
    err_tag         128 mean 421.7 min 420.0 max 424.0
    port_ld_reset    32 mean 419.0 min 417.9 max 421.1
    err_ld           32 mean 423.2 min 421.5 max 424.1
    err_cause        32 mean 423.4 min 421.6 max 424.1

The 232 registers of the error outputs and of the LD resets hang on eight
leaves of the ungated register tree, about 95 ps ahead of the fabric port
registers behind their port clock gates. The tree stage pads early leaves
against the mean of all registers on the placement's estimate; on the
routed wires these leaves stay early.

Apb_clk slew
~~~~~~~~~~~~

``apb_clk`` reached ``apb_write_data[12]_reg`` with 217 ps of slew at SS on
the flow's extraction (225 ps at TT in signoff). The tree's eight leaf
buffers all stood at x = 91.9 um, in the channel between partitions 0 and
1, while their 73 registers sit at x = 167 to 173 um, in the channel
between partitions 1 and 2: each leaf drove its registers over 75 um of
wire.

Fix
~~~

The second ECO pass (commit cabcea6) reads the routed database after the
first pass and its threshold-voltage stage, extracts it, and at the top:

- finds the registers on port paths (back from each output and forward
  from each input through cells of one input), groups them by clock leaf,
  and puts delay buffers in front of every leaf more than 15 ps ahead of
  the mean of the other port registers, until it is within half a buffer
  of that mean at SS or FF;
- moves every leaf buffer of the tree builder that stands more than 20 um
  from its loads to their centre, and legalizes;
- repairs slew with 20% margins and setup with 20 ps of margin (the first
  pass used 10% and 10 ps, and its full reroute took about 110 ps back),
  then hold;
- routes every signal wire again along the global route, as the first
  pass does.

Run ``top-a-s10`` (the database of ``top-a-s9 eco_vt2``, flow of commit
cabcea6, 10 threads) was killed by the kernel's out-of-memory handler in
its route's second pass, at 26.5 GB, while both partitions were routing
beside it. Run ``top-a-s10b`` repeated it with the SDC of commit dc6e953,
so its hold repair also covers the flat-timing gap of the partitions'
views (below)::

    ECO clock: 1534 port registers of core_clk on 58 leaves, mean 502.0 ps at slow, 516.6 ps without the early leaves, 417.9 to 561.8 ps
    ECO clock: leaf clknet_leaf_18_core_clk_regs (driver clkbuf_leaf_18_core_clk_regs) from 418.0 to 521.0 ps at SS
    ECO clock: 110 delay buffers in front of early port register leaves
    ECO clock: clkbuf_3_6__f_apb_clk moves 135.1 um to the centre of its 13 loads
    ECO clock: 9 clock buffers moved
    [INFO RSZ-0034] Found 315 slew violations.
    [INFO RSZ-0038] Inserted 239 buffers in 284 nets.
    final |  0 |  54 |  0 |  0 |  8 | +0.0% |  20.059 | ... | u_xbar.g_column\[3\].u_stage\/out_payload\[1095\]_reg/D
    [INFO RSZ-0046] Found 633 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 825 hold buffers.
    ECO: 1064 cells added, 90 resized, 2183 nets touched

The flow's extraction gives the same port-register mean as signoff (502.0
against 502.4 ps) and the same earliest register (417.9 ps), so the leaves
were judged on figures that match the check.

The partitions go through the same second pass. Each found one endpoint
under the partition's 8 ps hold margin at FF (7.7 ps in A, 7.9 ps in B),
inserted one hold buffer and routed again.

Flat hold at the partitions' outputs
------------------------------------

``own-checks-a3`` missed hold in flat timing by 18.7 ps at FF (TNS
-3.38 ns), on paths from the partitions' crossbar registers to the delay
registers of the top's columns, where the top's own timing with the views
passed. One path worked through at FF with the flow's SPEF (the view of
``port-a-s7`` at the top, and flat):

.. list-table::
   :header-rows: 1

   * - ``u_port6/xb_data[148]_reg`` to ``u_xbar.g_column[6].u_stage/delay_data_q[148]_reg``
     - top with the view
     - flat
   * - partition clock pin
     - 195.7 ps
     - 195.7 ps
   * - data at the column register
     - 377.2 ps (181.5 ps arc of the view from the pin)
     - 360.2 ps (register clock 298.9 ps, then 61.3 ps)
   * - capture clock, hold time
     - 365.6 + 8.0 + 5.3 ps
     - 365.6 + 8.0 + 5.3 ps
   * - slack
     - +1.3 ps
     - -18.7 ps

The view's clock-to-output arc is 17.0 ps longer than the flat path from
the same pin. A Liberty arc has one delay for early and late timing, and
the view holds the late one; the top applies its early derate to that.
Sign-off reads the views as written, so the top can pass there and fail
flat. The flow's sessions of the top now take the partitions' early delays
at 0.855 instead of 0.95 (commit dc6e953), which covers the 17 ps on this
path, so that the tree and ECO stages repair hold against it. The second
ECO pass of A (``top-a-s10b``) repaired 633 hold endpoints with 825 buffers
under it, where the killed ``top-a-s10``, before that commit, had found
114.

Partitions signed off again
---------------------------

The second ECO pass and the final stage's via replacement changed both
partitions' layouts, so both were signed off again (``signoff run
signoff/mld_port.toml -D rev=R -j 3 --record``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-port-a8``
     - ``signoff-port-b4``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup WNS func SS / TT / FF
     - +31.2 / +211.5 / +252.0 ps
     - +42.7 / +195.1 / +235.6 ps
   * - hold WNS func SS / TT / FF
     - +28.6 / +18.1 / +8.8 ps
     - +26.0 / +17.3 / +8.0 ps
   * - static IR drop VDD / VSS
     - 0.42 / 0.31%
     - 0.42 / 0.31%
   * - power (workload, TT)
     - 38.2 mW
     - 38.3 mW
   * - utilization, die area
     - 51.0%, 10,614 um2
     - 56.5%, 9,642 um2

The drop of VDD rose from 0.37% to 0.42% at the header SRAM
(``u_header_sram``), where each supply bar now has one cut per strap
crossing instead of two; it stays within the partition's 1%.

Top B: placement
----------------

On the views of ``port-b-s4`` the placer of the top of B stopped twice on
GPL-0305 at density 0.65. In ``top-b-6`` its first timing-driven step, at
iteration 160 and an overflow of 0.635, ran repair_design on the
half-spread cells and kept the result::

    [INFO GPL-0101]    Iter: 160, overflow: 0.635, keep resizer changes at: 1, HPWL: 1092241218
    [INFO RSZ-0038] Inserted 2442 buffers in 816 nets.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 899.455 um^2 (+59.77%)

The cells outside the regions then stayed between 0.59 and 0.88 overflow
until the step length failed at iteration 3,090. With that resizing kept
virtual (``-keep_resize_below_overflow 0``, ``top-b-7``) the overflow came
down to 0.193 by iteration 298, the same stall at which A's placer reverts
to its snapshot, and the step length failed after it. With both settings
and a target overflow of 0.20 (commit 2a146aa), ``top-b-8`` ended global
placement at iteration 348.

Top B: global route with M8
---------------------------

With M8 open to signals (commit b11d202), the first global route of B
(run ``top-b-8``, 4 threads) needed 3 extra iterations, where ``top-b-4``
needed 41 and ``top-b-5``'s first pass overflowed 6,362 edges, and ended
with no overflow::

    M4              1673767        647505           38.69%             0 /  0 /  0
    M6              2172946        608446           28.00%             0 /  0 /  0
    M8              2204934        307026           13.92%             0 /  0 /  0
    Total          13669729       2447495           17.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1496634 um

The wire length is 1,496,634 um, against 1,796,041 um for the detoured
route of ``top-b-4``, and setup on the route's parasitics before repair is
-79.4 ps (TNS -6.64 ns), against -1,329 ps there. The stage's repair
(1,987 buffers on 1,033 nets for slew, setup, 105 hold buffers) and its
full reroute leave setup at -76.6 ps (TNS -1.68 ns) and hold at -34.8 ps
on the estimate, the same state in which A's route started (-75.8 ps after
its full reroute in ``top-a-s7d``). The tree stage put 1,663 hold buffers
on B (644 in ``top-b-4``), the increase coming from the flow's derate of
the partitions' early delays (commit dc6e953).

The congestion map (``make congestion LEVEL=mld_top REV=b``,
runs/mld_top-b_congestion.png) shows each column's stage region warm and
no band holding most of the strip: 4, 9, 7, 14, 18, 14, 11, 9, 12 and 4% of
the strip's 37,954 cells per tenth of the row, west to east.

Top A after the second pass
---------------------------

The reroute of ``top-a-s10b`` (10 threads) went from 29,129 markers after
its first pass to 9,924, 8,991, 45, 11, 11 and 0. On the rerouted wires the
flow read setup -51.3 ps and hold -41.4 ps, where the repair had left
+20.1 ps and +3.0 ps; the threshold-voltage stage then swapped 86 cells
(66 for hold) and left setup at -29.0 ps on 4 endpoints and hold at
-39.7 ps::

    ECO by threshold voltage: 86 cells swapped (66 for hold), setup -51.3 to -29.0 ps, hold -41.4 to -39.7 ps

``signoff run signoff/mld_top.toml -D rev=a -j 10 --record`` on this
layout (run ``signoff-top-a4``, configuration of f44c432, the partition of
``signoff-port-a8``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-a3`` (first pass)
     - ``signoff-top-a4`` (second pass)
   * - setup WNS func SS
     - -15.3 ps, 4 endpoints
     - -29.0 ps, 3 endpoints (TNS -41.5 ps)
   * - hold WNS func SS / TT / FF
     - met
     - -39.7 / -37.4 / -40.8 ps (6 / 25 / 85 endpoints)
   * - pins over the slew limit SS / TT / FF
     - 35 / 26 / 46
     - 16 / 13 / 21
   * - DRC beyond a stock block's rules
     - 493 of M4.W.3 (``signoff-top-a2``)
     - 2 of M4.S.1 at (311.82, 11.09) um, in the strip; none of M4.W.3
   * - LVS
     - clean
     - clean

The worst hold paths end at registers whose clock leaves the pass delayed:
``u_xbar.g_column[5].u_stage/g_output[2].g_register.kill_q_reg`` is clocked
at 594.3 ps at SS against 421.4 ps at the register that feeds it, and the
scan path into ``u_cfg.u_east_stage/answer_data[23]_reg`` at 599.4 ps
against 423.6 ps (flat run ``own-checks-a4``, same figures). The pass chose
its delay buffers and repaired hold with the new buffers' nets unextracted
(``EST-0027``: no estimated parasitics, wire-load models), and placed
every delay buffer at its leaf driver; the legalizer spread them and the
route gave the chains real wires, so the delayed leaves came later than the
repair saw, by about 40 ps. The next pass must estimate the new nets from
placement, or insert delay only where the legalizer keeps the chain together.

The clocks check of ``signoff-top-a4``::

    fail port_skew/func/SS/core_clk: 0.055839 ns (at most 0.05), u_xbar.g_output[3].credit_q_reg/CLK at 0.5657, mean 0.5099; 156 of 1537 port registers over
    fail slew/func/TT: 159.12 ps (at most 60), u_arbiter.kind_q[90]_reg/CLK; 154 of 7203 pins over

The port skew fell from 84.6 to 55.8 ps at SS (520 to 156 registers over)
and the early error and LD-reset registers no longer set it; the late end
is now the credit register of fabric port 3. The worst clock slew is no
longer on ``apb_clk``: ``kind_q[90]_reg`` hangs on the tree builder's leaf
``clknet_leaf_31_core_clk_regs``, whose 30 registers sit in two channels
between partitions, at x = 386 to 419 um and at x = 496 to 499 um, with the
buffer at (427.7, 50.2) um. The pass moves only leaf buffers far from the
centre of their loads; a leaf whose loads are split between two channels
has its centre between them, and needs splitting instead. Not done.

.. figure:: mld_top-a_route_s10b.png

   The top of revision A after its second ECO pass (run ``top-a-s10b``),
   M2 to M7, drawn from its GDS by scripts/gds_png.py with the arguments of
   ``make picture``. The strip's chains run on M4 and M6 along the whole row.

Sign-off of ``signoff-top-a4`` ends ``SIGNOFF OPEN``: 24 checks pass, and
routing (the one patch above), DRC, slack, clocks and electrical stay open.
The static IR drop is 1.35 / 1.69% (VDD / VSS), 2.10% of 3% with the
partition's 0.42% (``ir_split.py``, run ``ir-split-a2``), and the block
draws 317.0 mW. Scan shift (10 chains) and four-state reset (13 outputs)
pass on the routed netlists of ``top-a-s10b`` and ``port-a-s8``
(``make scan-sim reset-sim REV=a``, run ``sims-final-3``).

Top B: first detailed route
---------------------------

``make route LEVEL=mld_top REV=b NUM_THREADS=6`` on the database of
``top-b-8`` left 44,574 markers after its first pass and 19,466 after its
second (A's first route: 32,891 after its first pass, 0 after twelve). It
was stopped in its third pass at the end of this session's work, so B has
no routed database, and its ECO, sign-off and own checks are still to run.

