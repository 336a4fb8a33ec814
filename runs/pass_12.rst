Twelfth pass, a second ECO pass of the top on its own script
=============================================================

The eleventh pass (runs/pass_11.rst) left A's top after one pass of
``eco_top.tcl`` (``top-a-16``, ``signoff-top-a6``) with setup -51.6 ps at
SS on 7 endpoints, hold -11.3 ps at FF on 14 scan-shift endpoints, 33
register clock pins over the 60 ps slew limit at TT and 9 / 0 / 19 signal
pins over the slew limit at SS / TT / FF; routing, DRC, LVS, IR and the
port-register skew passed. This pass reads where the clock-pin slew comes
from, measures the estimate that the repairs use on that layout, and runs
a second ECO pass with a script of its own on ``top-a-16``'s database
after its threshold-voltage stage. Every figure names its run; the
commits are in the run table (runs/runs.rst). The build folder of the
eleventh pass was in place.

The clock pins over the limit (probe-s15)
-----------------------------------------

A probe in OpenSTA (four threads) read ``signoff-top-a6``'s layout and TT
SPEF with the func SDC and listed every clock net with a load pin over
55 ps at TT. The 33 register pins lie on five leaves::

    net                            pins over  worst (TT)  driver, input slew   registers' box
    net23892 (apb_clk)             15         68.5 ps     wire23893 BUFx16f,   4.9 x 46.2 um, driver
                                                          59.8 ps              40 um south of them
    clknet_leaf_33_core_clk_regs   9          63.9 ps     BUFx8, 256.0 ps      84.1 x 9.7 um, 30 registers
    clknet_leaf_41_core_clk_regs   6          85.7 ps     BUFx8, 16.6 ps       72.6 x 28.1 um, 11 registers
    clknet_leaf_40_core_clk_regs   2          60.7 ps     BUFx8, 14.6 ps       78.2 x 30.2 um, 15 registers
    clknet_eco_clksplit_7          1          65.2 ps     BUFx8, 245.6 ps      81.4 x 40.8 um, 15 registers

Leaves 41 and 40 are halves of the first pass's splits: halves of equal
count along the longer side still spanned the whole leaf where its
registers sit in two clusters. ``wire23893`` is a wire repeater of the
tree builder that drives a leaf; the first pass's clock step moved only
``clkbuf_*`` buffers. Leaf 33 and the split buffer beside it hang on
``clknet_2_1_0_core_clk_regs``, a BUFx12f with 18 loads over 110 x 113 um
(its four eastern loads 80 um from the driver, 61 ps of wire delay from
the nearest load to the farthest, 256 ps of slew at TT). In the same
probe, resizing that driver to BUFx16f moved its slew by 7 ps, and
BUFx16f on the leaves left leaf 41 at 77.3 ps: the wires, not the
drivers, set these slews. The probe also listed ICG clock pins on two
long leaves (``clknet_leaf_5_core_clk`` and ``clknet_leaf_2_core_clk``,
92.0 and 91.7 ps), which signoff's clocks check does not count among the
7,203 clock pins; this pass leaves them as they are.

The estimate against the extraction (probe-s15)
-----------------------------------------------

A second probe (four threads) read ``top-a-16``'s final database twice,
with its extraction and with the placement estimate with the platform's
wire RC that the repairs use for the nets they edit::

    every 20th signal net (2,494):        extracted 3,707.9 fF, estimated 3,189.1 fF (1.163)
    of them, the nets over 10 fF:         1.226
    all 609 clock nets:                   extracted 361.3 fF, estimated 303.6 fF (1.190)
    of them, the nets over 10 fF:         1.322
    (probe-s14, the 394 nets of the 90 worst setup paths: 1.21)

The platform's clock wire figures are 51 ohm/um and 0.145 fF/um, where the
tree stage (``cts.tcl``) estimates on M5 (19 ohm/um, 0.172 fF/um).

The second pass's script (eco_top_refine.tcl)
---------------------------------------------

The Makefile runs ``flow/scripts/eco_top_refine.tcl`` for the top's second
ECO pass (``eco2``, from ``eco_vt.odb``), with the record, lock, SPEF
filter and net comparison of ``eco_top.tcl`` moved to
``flow/scripts/eco_nets.tcl``; ``eco_top.tcl`` keeps its own copies, so
that the first pass's stage keeps its digest (it takes 1 h 27 min at 12
threads). The stage differs from the first pass in these points:

- No delay buffers: the port-register skew passes at every corner.
- A leaf over 65 ps at SS (about 53 ps at TT) is split into parts of at
  most 40 um along its longer side, each part driven by a buffer of the
  same cell at its centre; a leaf no longer than that whose driver stands
  over 20 um from its registers' centre gets its driver moved. Any buffer
  that drives only registers counts as a leaf driver, wire repeaters
  included (the partitions' pin buffers aside).
- Signal nets that the repairs create or edit are estimated with the
  platform's signal wire resistance and capacitance scaled by 1.21, and
  clock nets on M5, as in the tree stage.
- A cell whose threshold voltage alone changed keeps its wires: the kit's
  three flavours of a cell share pins and outline.
- The hold repair keeps 5 ps (3 ps in the first pass, which ended at
  -11.3 ps at FF after its reroute).

Two runs of the stage stopped before the one through make that counts,
each for a cause that it showed:

1. The clock nets estimated with the platform's clock figures scaled by
   1.32 (the first form of the script) put 139.7 ps of wire delay and
   421.5 ps of slew at ``wire23893``'s input once it had moved 44 um: hold
   -115.5 ps at FF on the estimate (a probe of the clock step, eight
   threads). That run also stopped at ``global_route -end_incremental``
   with GRT-0116 (overflow left after 332 slew and 212 hold buffers). From
   then on clock nets are estimated on M5, and the incremental global
   route writes its overflow to a report and leaves it to the detailed
   route, whose markers the stage and signoff count.
2. The second run moved ``clkbuf_leaf_33_core_clk_regs`` 20.2 um to the
   centre of its 30 registers, where the first pass had moved it 20.4 um
   and the legalizer had put it back. It was stopped at the repairs; from
   then on a leaf longer than one part is split, and only a compact leaf
   has its driver moved.

Revision A: the second pass through make (top-a-17)
---------------------------------------------------

``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12 ECO_PASSES=2`` at
fc658d7 found the first pass's stages and the partition's views current
and ran the second pass's stages from ``top-a-16``'s ``eco_vt.odb``, then
the final, views and GDS stages. The ECO stage took 1 h 28 min, its
detailed route 1 h 19 min at 12 threads (peak 27.9 GB)::

    extraction of top-a-16's layout:          setup -51.58 ps, TNS -196.2 ps, hold -11.30 ps
    clock step:                               7 leaves split (8 new buffers), 1 driver moved
                                              (wire23893, 43.9 um); 23 edited nets on the estimate
    after the step:                           setup -51.58 ps, TNS -218.0 ps, hold -37.14 ps
    repair_design (20% margins):              249 slew violations, 332 buffers in 228 nets, 35 resized
    setup repair (20 ps margin):              204 endpoints, to +14.66 ps; 246 resized (197 of them
                                              threshold voltage only), 1 buffer, 4 pin swaps
    hold repair (5 ps margin):                29 endpoints, 46 buffers, to +5.04 ps
    ECO summary:                              387 cells added, 84 resized, 175 threshold-voltage
                                              swaps (wires kept), 39 moved, 840 nets touched
    router markers after each pass:           12,472  1,576  1,048  160  59  38  33  33  3  3  3  0
    after the reroute (threshold-voltage stage's extraction):
                                              setup -42.0 ps, hold -44.7 ps
    threshold-voltage stage:                  30 swaps (14 for hold), setup -24.7 ps
    final stage (extracted):                  setup WNS -24.68 ps, TNS -56.5 ps (SS, 4 endpoints),
                                              hold -44.70 ps (FF); 17 pins over the slew limit at SS

The reroute took 57 ps of setup from the repair's +14.66 ps, against 114 ps
in the first pass, on 840 touched nets against 4,546. A probe of the final
database at TT (OpenSTA, the views stage's TT SPEF) reads no register clock
pin over 60 ps (worst 52.0 ps, ``u_xbar.g_column[4].u_stage/delay_data_q[203]_reg``),
against 33 pins up to 85.7 ps before.

Hold and the slew misses come from one clock net. ``clknet_2_1_0_core_clk_regs``
now has 20 loads over 181 x 113 um: the first pass hung one split buffer
on it, this pass two more, 80 to 90 um east of its driver. Its routed wire
runs 420 um (M5 197 um, M6 96 um, M4 84 um, M2 36 um) through 215 vias, and
its eastern loads read 355 to 376 ps of slew at SS (6 of the 17 pins over
the limit) and 456 ps of arrival at SS against 346 ps at its western
``clkpad_0``. The worst hold path at FF (-44.7 ps) ends in
``u_cfg.u_east_stage/answer_err_reg``, clocked through that net
(117.7 ps of wire delay at FF to ``eco_clkdelay_44``) and launched from a
register on another branch. The other 11 pins over the slew limit are
column 0's chain inputs (``u_xbar.g_column[0].u_stage/_2251_/D`` and
others, 321.5 to 331.2 ps), which neither pass's ``repair_design`` mended.

A probe of the trunk (probe-s15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``top-a-17``'s final database (fillers removed, the flow's slow and
fast corners, its extraction, the edited nets on the placement estimate
with clock nets on M5; one thread each), the six eastern loads of
``clknet_2_1_0_core_clk_regs`` (those 80 to 90 um east of its driver) got
a BUFx12f at their centre, in two forms::

                                  setup (SS)   hold (FF)   eastern loads' slew   their arrival (SS)
    as routed                     -24.7 ps     -44.7 ps    355 to 376 ps         452 to 460 ps
    repeater fed from the trunk   -24.7 ps     +5.0 ps     52 to 57 ps           418 to 422 ps
    second driver, trunk's feed   -24.7 ps     -3.4 ps     52 to 57 ps           379 to 383 ps

The repeater leaves the trunk's western loads where they were (345.3 and
360.0 ps at ``clkpad_0`` and ``clkpad_62``, against 346.0 and 362.5 ps)
and moves the eastern subtrees 37 ps earlier; a second driver moves them
76 ps and the western ones 19 ps later. From d6e2570 the second pass's
clock step gives such loads a repeater before it splits leaves: on a
clock net that drives only buffers, the loads over 200 ps at SS, if at
least two and within 80 um of each other, get a BUFx12f at their centre,
fed from the trunk. The second pass then ran again through make from
``top-a-16``'s ``eco_vt.odb``, with the first run's databases kept aside
for this record. Its first start held the slow loads to 60 um and left
the trunk as it was (on ``top-a-16``'s layout its five loads over 200 ps
lie within 15 x 64 um); it was stopped before its detailed route, and the
limit is 80 um from then on (``top-a-18``).

Sign-off of the first run's layout (signoff-top-a7)
---------------------------------------------------

``signoff run signoff/mld_top.toml -D rev=a -j 12 --out
build/signoff-top-a7`` on the layout of ``top-a-17`` (the partitions'
layout of ``port-a-s11``), 1 h 34 min, beside the second run of the
stage for most of it::

    SIGNOFF FAIL mld_top-a (not signed off): 27 passed; failed: clocks;
        open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row mld_top-a:clocks: remove the row
            pass slew/func/TT: 51.989 ps (at most 60), u_xbar.g_column[4].u_stage/delay_data_q[203]_reg/CLK;
                 0 of 7203 pins over
            pass port_skew/func core_clk: 33.1 / 37.6 / 46.2 ps at SS / TT / FF (at most 50)
    OPEN  slack        23 of 30 items passed
            fail setup/func/SS: -0.024676 ns, u_port0/xb_channel[1] to
                 u_xbar.g_column[3].u_stage/out_payload[1182]_reg/D; 3 of 17471 endpoints miss, by 0.05646 ns in all
            fail hold/func/SS, TT, FF: -10.8 / -31.8 / -44.7 ps on 2 / 8 / 28 endpoints,
                 u_cfg.u_east_stage/answer_data[31]_reg/QN to u_cfg.u_east_stage/answer_err_reg/SI
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS, TT, FF: 17 / 11 / 17 pins over; worst eco2_clksplit_5/A 376.0 ps at SS
    PASS  record (17 of 17), routing, drc, lvs, ir (1.35% VDD, 1.69% VSS), grid, power (316.6 mW),
          equiv, bench, gatesim, mutants, crossings, corners, parasitics, placement, macros

(shift mode: the same hold and slew items.) Against ``signoff-top-a6``:
clock-pin slew now passes (52.0 ps, no pin over, from 85.7 ps on 33 pins),
so the clocks check fails only on its stale pending row, which is removed;
setup is -24.7 ps on 3 endpoints (from -51.6 ps on 7); hold is worse
(-44.7 ps at FF on 28 endpoints, from -11.3 ps on 14), and the slew misses
are 17 / 11 / 17 (from 9 / 0 / 19), both behind the trunk above. Other
figures: 49,192 placed cells, cell area 6,202.6 um2, utilization 67.9%,
1,496,863 um of wire, 0 router markers.

Revision A: the second pass with the trunk repeater (top-a-18)
--------------------------------------------------------------

``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12 ECO_PASSES=2`` at
586f03b ran the second pass again from ``top-a-16``'s ``eco_vt.odb``. The
ECO stage took 1 h 17 min, its detailed route 1 h 9 min at 12 threads
(peak 28.1 GB), beside ``signoff-top-a7`` for its first hour::

    clock step:                   clknet_2_1_0_core_clk_regs: 5 loads over 200 ps at SS (15.0 x 64.0 um)
                                  get repeater eco2_clkrepeat_0; then the same 7 leaf splits and 1 move
                                  as top-a-17; 24 edited nets on the estimate
    after the step:               setup -51.58 ps, hold -11.00 ps (-37.14 ps in top-a-17)
    repair_design:                249 slew violations, 332 buffers in 228 nets, 35 resized
    setup repair:                 200 endpoints, to +17.94 ps; 321 resized (267 threshold voltage only)
    hold repair:                  22 endpoints, 26 buffers, to +5.29 ps
    ECO summary:                  368 cells added, 89 resized, 243 threshold-voltage swaps, 40 moved,
                                  820 nets touched
    router markers:               13,428  1,753  1,083  176  82  58  23  23  8  0
    after the reroute:            setup -42.4 ps, hold -24.0 ps
    threshold-voltage stage:      19 swaps, setup -24.8 ps
    final stage (extracted):      setup WNS -24.80 ps, TNS -61.6 ps (SS, 7 endpoints), hold -23.95 ps
                                  (FF, 8 endpoints), 6 pins over the slew limit at SS (320.0 to 323.4 ps)

The repeater took the trunk's slew off the limit (174 ps at its input at
FF) and hold from -44.7 to -24.0 ps. The hold misses left are scan-shift
paths in ``u_cfg.u_east_stage`` (``cfg_wdata[5]_reg`` to
``cfg_wdata[6]_reg/SI`` the worst): their capture clock runs through the
rerouted trunk, which reads 58.1 ps of wire delay to the repeater at FF,
more than the estimate on which the hold repair placed its two buffers.
The setup misses are the path of every pass since ``top-a-15``:
``u_port0/xb_channel[1]`` through column 0's select fan-out, an AND2x6 of
fan-out 30 and buffers of fan-out 87, 13 and 32, whose wires take 36.0,
82.6 and 45.6 ps at SS, into the AO21 links of columns 1 to 3. The six
slew misses are the same column-0 nets (``_2251_/D`` and five ``E`` pins
of AND5 cells). No stage of the flow limits fan-out (signoff notes that
neither Liberty nor the SDC does), and a fan-out of 87 over a column's
length is what neither pass's ``repair_design`` nor its setup repair
undoes on the routed database.

Own checks on the first run's layout (own-checks-a5)
----------------------------------------------------

``scripts/checks/flat_runs.py --rev a --threads 2`` on the netlists and
SPEF of ``signoff-top-a7`` and ``signoff-port-a9`` (both levels flat,
propagated clocks)::

    func slow:   setup WNS -2.8 ps (TNS -2.8 ps), hold WNS -10.8 ps (TNS -13.7 ps)      FAIL
    func fast:   setup WNS +266.7 ps, hold WNS -44.7 ps (TNS -818.2 ps)                  FAIL
    shift slow:  setup WNS +495.8 ps, hold WNS -10.8 ps                                  FAIL
    shift fast:  setup WNS +713.1 ps, hold WNS -44.7 ps (TNS -789.5 ps)                  FAIL
    clock levels, each partition's mean arrival off the top registers' mean (limit 30 ps):
        slow: -8.7 to +1.3 ps (pass)     fast: +1.0 to +6.4 ps (pass)

The hold misses are those of ``signoff-top-a7``; flat setup reads 21.9 ps
better than signoff's at SS, which times the partitions by their views.
The clock-level check passes for the first time on A (it failed on
``u_port1`` and ``u_port2`` in ``own-checks-a4``), so its pending row is
removed. In the same run, ``scripts/checks/ir_split.py`` on
``signoff-port-a9`` and ``signoff-top-a7`` passed (partition 0.42%, top
1.69%, together 2.10% of 3%; each SRAM 5.51 to 5.52 mW, at least 4 mW),
and ``scripts/checks/layout_figures.tcl`` on ``top-a-18``'s final database
passed (utilization 67.93%, channels 9.98 to 10.03 um, end margins 12.00
and 11.97 um, SLVT 3,023 of 49,173 cells, 6.1%). On ``top-a-18``'s and
``port-a-s11``'s routed netlists, ``make scan-sim REV=a NUM_THREADS=3``
flushed all 10 chains (4 of the partition's in four-state Icarus, 6 of
the top's in Verilator from ones and from a random start) and ``make
reset-sim REV=a`` found all 13 control outputs of both levels known after
reset (run ``sims-final-4``). Flat timing on ``top-a-18``'s layout is
below (``own-checks-a6``).

Sign-off of the second run's layout (signoff-top-a8)
----------------------------------------------------

``signoff run signoff/mld_top.toml -D rev=a -j 12 --out
build/signoff-top-a8`` on the layout of ``top-a-18`` (the partitions'
layout of ``port-a-s11``), 1 h 15 min, beside a CI run for 20 minutes::

    SIGNOFF OPEN mld_top-a (not signed off): 28 passed; open: slack, electrical;
        not applicable: frozen, antenna, rebuilt, faults
    OPEN  slack        23 of 30 items passed
            fail setup/func/SS: -0.024799 ns, u_port0/xb_channel[1] to
                 u_xbar.g_column[3].u_stage/out_payload[1182]_reg/D; 4 of 17471 endpoints miss, by 0.06156 ns in all
            fail hold/func/SS, TT, FF: -12.4 / -20.2 / -24.0 ps on 1 / 2 / 7 endpoints,
                 u_cfg.u_east_stage/cfg_wdata[5]_reg/QN to u_cfg.u_east_stage/cfg_wdata[6]_reg/SI
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS, FF: 5 / 6 pins over (TT passes); worst u_xbar.g_column[0].u_stage/_2251_/D
                 322.7 ps at SS, 323.4 ps at FF
    PASS  clocks: port skew 33.8 / 32.2 / 40.4 ps at SS / TT / FF (at most 50); clock-pin slew 51.3 ps at TT,
          0 of 7,203 pins over
    PASS  record, routing (0 markers), drc, lvs, ir (1.35% VDD, 1.69% VSS), grid, power (316.6 mW), equiv,
          bench, gatesim, mutants, crossings, corners, parasitics, placement, macros, levels, goals

(shift mode: the same hold and slew items.) This is the best sign-off of
A's top so far by the count of checks (28 passed, no check failed, two
open): against ``signoff-top-a7`` hold improves from -44.7 to -24.0 ps at
FF (7 endpoints from 28), the slew misses from 17 / 11 / 17 to 5 / 0 / 6
pins, all on column 0's select fan-out, and setup stays at -24.8 ps on the
same path. Other figures: 49,173 placed cells, cell area 6,201.5 um2,
utilization 67.9%, 1,497,040 um of wire, die 136,036.8 um2. Flat timing on
this layout (``own-checks-a6``, ``flat_runs.py`` at 2 threads on the
netlists and SPEF of ``signoff-top-a8`` and ``signoff-port-a9``): func setup
-3.0 / +266.6 ps at SS / FF, hold -12.4 / -24.0 ps, shift hold -12.4 /
-24.0 ps (fails); the clock-level check passes (partitions -7.9 to +2.2 ps
at SS and +1.7 to +7.1 ps at FF off the top registers' mean).

What this pass leaves
---------------------

- Setup of A's top: -24.8 ps at SS on 4 endpoints (``signoff-top-a8``), on
  the path through column 0's select
  fan-out (fan-out 87 on one buffer, 82.6 ps of wire), the path of every
  pass since ``top-a-15``, and the six slew misses on the same nets. The
  cause sits before the route: no stage limits fan-out. The next attempt
  is a fan-out limit in the flow's repairs from placement on (or a copy of
  the select gate per half column), judged at placement and global route
  before a route is started; a routed-database ECO cannot restructure a
  net of 87 loads without rerouting the chains around it.
- Hold at FF (-24.0 ps on 7 scan-shift endpoints in ``u_cfg.u_east_stage``,
  ``signoff-top-a8``)
  behind the rerouted clock trunk, whose wire the estimate reads short;
  the trunk itself comes from the tree stage (one BUFx12f for 18 loads
  over 110 x 113 um), and a tree built with a limit on a trunk net's span
  would not need the repeater.
- The ICG clock pins on two long leaves of the row tree (91 to 92 ps at
  TT), which signoff does not count among the clock pins.
- B's partition from its second ECO pass, then B's top; no step of B was
  run in this pass.
