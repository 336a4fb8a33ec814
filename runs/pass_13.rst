Thirteenth pass, a third ECO pass of the top without clock edits
================================================================

The twelfth pass (runs/pass_12.rst) left A's top after its second ECO
pass (``top-a-18``, ``signoff-top-a8``: SIGNOFF OPEN, 28 checks pass and
none fails) with three open classes, all small: setup -24.8 ps at SS on 4
endpoints, hold -24.0 ps at FF on 7 endpoints (-12.4 ps at SS, -20.2 ps
at TT), and 5 / 0 / 6 signal pins over the 320 ps slew limit at SS / TT /
FF. This pass reads those paths on the routed layout, checks that an ECO
session times that layout as signoff does, and runs a third ECO pass that
edits no clock net. Every figure names its run; the commits are in the
run table (runs/runs.rst). The build folder of the twelfth pass was in
place.

The open paths on top-a-18 (probe-s16)
--------------------------------------

A probe in OpenROAD (8 threads) read ``top-a-18``'s final database with
the flow's Liberty (the partition's views at SS and FF), the func SDC and
``signoff-top-a8``'s SS and FF SPEF, one per corner::

    setup WNS -24.80 ps at SS, TNS -61.56 ps, hold WNS -23.95 ps at FF
    (signoff-top-a8: -24.8 ps, TNS -61.6 ps, -24.0 ps)

so the ECO session's timing of the routed wires is signoff's to the
tenth of a picosecond. The paths:

- Setup: ``u_port0/xb_channel[1]`` (clock-to-output 362.5 ps at a 21 fF
  load) through column 0's select fan-out: ``_1269_`` (AND2x6, 30 loads)
  to ``place21641``, ``wire29329`` (BUFx16f, 87 loads over 10 x 34 um),
  ``place21640`` (133.2 ps with its input wire), ``wire31429`` (32 loads
  over 80 um), the AND4 of column 0 and the AO21 gates of columns 1 to 3
  into ``out_payload[1182]``, ``[1113]`` and ``[1183]`` of column 3's
  chain register (-24.8, -17.2, -14.8 ps), and one path through
  ``xb_kill``'s fan-out into column 2 (-4.8 ps).
- Hold: ``u_cfg.u_east_stage`` scan-shift paths (``cfg_wdata[5]`` to
  ``cfg_wdata[6]/SI`` and others): launch clock at 270.3 ps through
  ``clkbuf_leaf_29_core_clk_regs``, capture at 358.6 ps through the second
  pass's trunk repeater ``eco2_clkrepeat_0`` (84.2 ps with its input
  wire); 61 ps of data delay against 88 ps of clock skew.
- Slew: the AND5 inputs of ``place21650`` (a BUFx5 for 42 loads over
  80 um), 320.0 to 323.4 ps.

What a third pass would do (probe-s16)
--------------------------------------

The same probe ran the repairs of a third pass on ``top-a-18``'s
``eco2_vt`` database with its own extraction (the pass's first steps,
stopped before the reroute; nets that the repairs edit on the placement
estimate with the signal wire RC scaled by 1.21, as in the second pass)::

    slew repair (20% margins):          35 edited nets, setup -23.7 ps
    setup margin 20 ps, hold 5 ps:      setup +20.1 ps, hold +5.1 ps
    after legalization:                 91 edited nets, setup +13.2 ps
    second round after legalization:    99 edited nets, setup +19.5 ps, hold +5.1 ps
                                        (44 cells added, 7 resized, 27 swaps, 103 nets to reroute)
    setup margin 30 ps, two rounds:     setup +19.8 ps, hold +5.1 ps, 135 nets to reroute

Legalization of the new cells takes 7 to 14 ps of setup on the estimate,
and a second round wins it back; a 30 ps margin gains 0.3 ps for a third
more nets to reroute, so the pass keeps 20 ps.

The third pass (flow 36fd226)
-----------------------------

``flow/scripts/eco_top_last.tcl`` runs after ``eco2_vt`` when
``ECO_PASSES=3`` (Makefile stages ``eco3`` and ``eco3_vt``; the partition
has no third pass). It edits no clock net: the second pass's clock edits
moved launch and capture clocks on 820 rerouted nets, and its setup fell
from +17.9 ps on the estimate to -42.4 ps after the reroute (before its
threshold-voltage stage). It repairs slew, then setup and hold in two
rounds around legalization, and reroutes only the nets that an edit
reached.

``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12 ECO_PASSES=3`` (flow
36fd226, run ``top-a-19``) ran only the new stages: the pass took 45 min
(repairs 8 min, incremental route 34 min, peak 28.0 GB), its
threshold-voltage stage, final, views and GDS 5 min more::

    extracted before the pass:          setup -24.80 ps, TNS -61.56 ps, hold -23.95 ps
    slew repair:                        35 edited nets, setup -23.7 ps
    round 1 (legalized):                91 edited nets, setup +13.2 ps, hold +5.1 ps
    round 2 (legalized):                99 edited nets, setup +19.5 ps, hold +5.1 ps
    edits:                              44 cells added, 7 resized, 27 swaps, 5 moved, 103 nets touched
    incremental route:                  3,087 markers after the first pass, 498, 286, 13, 6, 5, 5, 0
    after the reroute (eco3_vt):        setup -31.5 ps, hold +5.1 ps
    threshold-voltage stage:            17 cells swapped, setup -15.6 ps
    final stage:                        setup -15.55 ps at SS, TNS -64.78 ps, hold +5.10 ps,
                                        no slew, capacitance or fan-out miss

Hold met: the 18 hold buffers on the scan-shift inputs routed as
estimated (within 0.1 ps each). Setup lost 51 ps to the reroute. The worst
path (-15.6 ps) is ``u_port0/xb_kill`` through ``_1262_`` (INVx11) and the
select buffers to ``wire31504``, a BUFx16f that the pass's slew repair
added for 51 AND5 inputs of column 0's stage: 89.5 ps of wire to the
farthest input, at 269 ps of slew, into column 2's ``out_payload[532]``.

The estimate against the route on the pass's new nets (probe-s16)
-----------------------------------------------------------------

A probe (3 threads) read ``top-a-19``'s final database with its
extraction, then with the placement estimate at the pass's wire RC, and
compared for each of the 44 cells that the pass added the worst wire delay
from its output to a load and the worst load slew::

    net (driver)         loads  box (um)      worst wire delay (ps)       load slew (ps)
                                              extracted  est. 1.21  1.51  extracted  est. 1.21
    net31503 (wire31504)  51    52.6 x 8.9    91.9       55.8       73.6  313.4      189.4
    net31510 (wire31511)  28    65.4 x 31.6   84.8       63.7       89.4  269.7      202.8
    net31509 (wire31510)  28    69.7 x 7.8    83.8       54.1       74.3  272.2      174.3
    net31507 (wire31508)  40    51.1 x 7.8    80.4       50.6       66.2  266.4      165.4
    net31506 (wire31507)  40    49.8 x 7.8    73.8       48.8       63.8  243.5      159.7
    net31504 (wire31505)  24    66.2 x 1.9    58.4       36.0       49.5  192.3      118.4
    net31502 (load_slew31503) 25 29.9 x 1.7   37.8       16.9       21.9  127.4       64.7
    11 nets of 12 to 51 loads                 525.8      352.6     561.1
    all 44 new nets                           714.8      500.6     688.4  (1.82: 909.5)

The 18 hold buffers' one-load nets are estimated within 0.1 ps, and 8 of
the 10 one-load long-wire repeaters (28 to 65 um) within 2 ps; two of them
route 10 ps over (``wire31494``, ``wire31492``: 15.1 and 14.5 ps against
4.5 ps). The nets of many loads along one or two rows of column 0 route
with about 1.5 times their estimated wire delay at 1.21, and their loads'
slew reads 1.4 to 1.7 times the estimate. Over
the whole layout the estimate at 1.21 reads setup -223.2 ps, against
-15.6 ps extracted: no one scale fits every net, and only the edited nets
are estimated in an ECO pass.

The fourth pass (flow 2398199)
------------------------------

``flow/scripts/eco_top_repair.tcl`` (``ECO_PASSES=4``, stages ``eco4`` and
``eco4_vt``) takes the third pass's steps on ``top-a-19``'s ``eco3_vt``
database with the edited nets estimated at 1.51 times the platform's
wire RC (``ECO_WIRE_SCALE``), the scale at which the estimate of the third
pass's new nets came nearest their extraction (688.4 ps against 714.8 ps
in all, 561.1 against 525.8 ps on the nets of many loads). The third
pass's script stays as it is, so that its stage keeps its digest.

``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12 ECO_PASSES=4`` (flow
2398199, run ``top-a-20``) ran the new stages only: the pass took 37 min
(repairs 7 min, incremental route 30 min, peak 28.7 GB), its
threshold-voltage stage, final, views and GDS 9 min more::

    extracted before the pass:          setup -15.55 ps, hold +5.10 ps
    slew repair:                        75 edited nets, setup -3.7 ps
    round 1 (legalized):                86 edited nets, setup +17.2 ps, hold +5.1 ps
    round 2 (legalized):                86 edited nets, setup +21.1 ps, hold +5.1 ps
    edits:                              43 cells added, 3 resized, 48 swaps, 2 moved, 91 nets touched
    incremental route:                  4,227 markers after the first pass, 432, 227, 24, 0
    after the reroute (eco4_vt):        setup +12.6 ps, hold +5.1 ps (no swap needed)
    final stage:                        setup +12.62 ps at SS, TNS 0, hold +5.10 ps,
                                        no slew, capacitance or fan-out miss

The reroute took 8.5 ps of the estimate's +21.1 ps, against 51 ps in the
third pass at 1.21. The worst setup path is the one of every pass since
``top-a-15``, ``u_port0`` through column 0's select fan-out into column 3's
``out_payload[1182]`` (+12.6 ps); the next are a column 3 register into
the fabric-port register ``fab_req_data[917]`` (+19.2 ps) and ``u_port0``
into column 2's ``out_payload[574]`` (+20.4 ps). Layout figures
(``layout_figures.tcl`` on ``top-a-20``'s final database): utilization
67.94%, channels 9.98 to 10.03 um, SLVT 6.3% of 49,260 cells; pass.

Sign-off of the fourth pass (signoff-top-a9, signoff-top-a10)
-------------------------------------------------------------

``signoff run signoff/mld_top.toml -D rev=a -j 12 --record --out
build/signoff-top-a9`` on ``top-a-20``'s layout (configuration of 8dc8b11,
59 min)::

    SIGNOFF FAIL mld_top-a (not signed off): 27 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row mld_top-a:electrical: remove the row
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row mld_top-a:slack: remove the row
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Every timing and electrical item passed; the two checks failed only on
their pending rows, which this pass removes. The figures (report.json)::

    setup WNS func SS / TT / FF     +12.6 / +188.6 / +278.2 ps (shift +495.8 / +634.3 / +713.0 ps)
    hold WNS func SS / TT / FF      +22.2 / +12.4 / +5.1 ps (shift the same)
    slew, worst SS / TT / FF        277.6 / 282.0 / 293.3 ps at u_xbar.g_column[0].u_stage/_1829_/B
                                    (at most 320 ps), 0 pins over; capacitance 0 pins over
    port-register skew SS / TT / FF 33.8 / 32.1 / 40.3 ps (at most 50), clock-pin slew 53.3 ps at TT
    router markers, DRC             0, 0 (130,893 markers in 23 rules that stock blocks break)
    IR drop                         1.69% (11.8 mV); power 316.6 mW (workload, TT)
    cells, utilization, die         49,260 placed, 67.94%, 670 x 203.04 um (136,036.8 um2)

The worst setup endpoint is ``u_port0/xb_channel[0]`` into column 3's
``out_payload[1182]``, the worst hold endpoints scan-shift paths of
``u_cfg.u_east_stage`` at FF and of column 5's chain register at SS.

Own checks on the signed-off layout (own-checks-a7, sims-final-5)
-----------------------------------------------------------------

``flat_runs.py`` (3 threads) on the netlists and SPEF of
``signoff-top-a9`` and ``signoff-port-a9``::

    mode and corner | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold TNS (ps) | result
    func slow       | 19.2           | 0.0            | 16.1          | 0.0           | pass
    func fast       | 273.0          | 0.0            | 0.9           | 0.0           | pass
    shift slow      | 495.8          | 0.0            | 24.0          | 0.0           | pass
    shift fast      | 713.0          | 0.0            | 4.0           | 0.0           | pass
    clock levels: partitions -7.8 to +2.2 ps at SS and +1.7 to +7.1 ps at FF
                  off the top registers' mean (at most 30 ps): pass

``ir_split.py`` on the reports of ``signoff-port-a9`` and
``signoff-top-a9``: partition 0.42%, top 1.69%, together 2.10% of 3%, each
SRAM 5.51 to 5.52 mW (at least 4 mW): pass. ``make scan-sim REV=a`` and
``make reset-sim REV=a`` on the routed netlists of ``top-a-20`` and the
partition (``sims-final-5``): 10 of 10 chains flushed, 13 of 13 control
outputs known after reset.

What this pass leaves
---------------------

- Flat hold at FF has 0.9 ps (func) and the top's own hold 5.1 ps, both
  on scan-shift paths; the worst setup path (+12.6 ps) still runs through
  column 0's select fan-out, which no stage before the route limits.
- The layout was routed at 12 threads from a global route run at 4
  (``top-a-14``); a clean ``make signoff REV=a`` at another thread count
  was not run.
- B's top: no step of B's top was run in this pass; its global route
  (``top-b-14``, -68.5 ps) stands, and its stages up to it are current
  under this flow (their digests unchanged).

With the two rows removed, ``signoff run signoff/mld_top.toml -D rev=a -j
12 --out build/signoff-top-a10`` on the same layout (configuration of
8dc8b11 with those two rows removed, as in 7e35bee; 62 min, beside the
release run below)::

    SIGNOFF PASS mld_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed

with the figures of ``signoff-top-a9`` to the digit (setup +12.618 ps,
hold +5.098 ps, 316.65 mW, 1,498,601 um of wire).

The release run, ``signoff run signoff/mld_top.toml -D rev=a --release -j
6 --out build/release-top-a`` on the same layout (configuration of
7e35bee, 72 min)::

    SIGNOFF PASS mld_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
