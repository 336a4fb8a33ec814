Eleventh pass, the top's ECO stage on its own script
====================================================

The tenth pass (runs/pass_10.rst) left A's top after one ECO pass at
-47.8 ps of setup and -81.8 ps of hold at SS (``signoff-top-a5``) and named
three faults of the ECO stage: the clock step sized its delay chains on a
feed net timed without its extraction, the repairs timed the nets that
they made without wires, and the full reroute after the repairs moved the
untouched chain wires by tens of picoseconds. This pass gives the top an
ECO script of its own that mends all three, adds a clock step for the
leaves over the clock-pin slew limit, and runs it from ``top-a-15``'s
detailed route. Every figure names its run; the commits are in the run
table (runs/runs.rst). The build folder of the tenth pass was in place.

The partitions' ECO script and their rebuild (port-a-s12, port-b-s12)
---------------------------------------------------------------------

The clock-step fix of 80d5646 changed ``flow/scripts/eco.tcl``, which both
levels ran, so the partitions' ECO stages had lost their digests with it
although their path through the script was untouched. From 9774e1f the
top runs ``flow/scripts/eco_top.tcl`` and ``eco.tcl`` holds the
partitions' path alone (its top branch removed, nothing else changed; the
Makefile picks the script by level). Both partitions' ECO stages then ran
again through make at 4 threads, the count of their first ECO pass in
``port-a-s11`` and ``port-b-s11``::

    make views LEVEL=mld_port REV=a NUM_THREADS=4      (then make gds)
    make eco_vt LEVEL=mld_port REV=b NUM_THREADS=4

Both first-pass databases (``eco.odb``) came out byte-identical to those of
``port-a-s11`` and ``port-b-s11`` (MD5 94b75c12... and 6f156ee7...), so the
threshold-voltage stages after them kept their digests and did not run.
A's second pass (``eco2``, whose digest counts the script) ran again;
its result is below. B's second pass ran at 10 threads in ``port-b-s11``
and was not run again in this pass (see the open items).

The top's ECO script (9774e1f)
------------------------------

``eco_top.tcl`` keeps the stage's order (extraction in a session of its
own, clock step, ``repair_design``, setup and hold repair, legalization,
detailed route, fill) and changes five things, each from a run:

- Every cell is recorded and locked before the clock step, with every
  net's pins. The nets that the reroute takes are the signal and clock
  nets of new, resized and moved cells and every net whose pins changed
  (a buffer taken out, inputs swapped). Only their wires are removed; the
  router's incremental mode (iterations 0 to 2 route only nets without
  wires, the rest are obstacles) routes them among the kept wires.
- Every net first gets the placement estimate and the extraction then
  replaces it; the repairs re-estimate each net that they edit. In
  ``top-a-15`` they had timed such nets with no wire at all (EST-0027).
- The clock step's edited nets (55 delay buffers' nets, the feed nets in
  front of them, the split leaves and the moved buffers' nets: 110 nets)
  are left out of a second read of the extraction and estimated one by
  one after it.
- Clock leaves whose worst register pin reads over 65 ps at SS (about
  53 ps at TT, where the limit is 60 ps; on the over-limit pins of
  ``signoff-top-a5`` the TT slew is 0.81 of the SS slew) are split in two
  along their longer side, a second buffer of the same cell taking the far
  half of the registers, each buffer at the centre of its half.
- The delay chains are sized once, before any edit (80d5646).

Probe runs of the stage (``probe-s14``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco_top.tcl`` ran five times outside make, at 8 threads, on a copy of
``top-a-15``'s ``route.odb`` with the partition views of ``port-a-s11``.
The first four stopped at faults that only the run showed, each mended
before the next:

1. ``ODB-0359``: a leaf buffer to be moved was locked by the record.
2. The split test read the pin slew, already in picoseconds, through a
   unit conversion and split all 254 leaves; and the SPEF filter looked
   for names without the SPEF's escapes of dots (88 of 631 nets found).
   The filter now compares names without escapes and fails where a net of
   the record is missing from the SPEF.
3. ``EST-0104`` (inconsistent parasitics state) at ``repair_design``: the
   clock step's edits left nets on the estimator's list of edited nets,
   which only the placement estimate clears (the global-route estimate of
   this OpenROAD does not).
4. ``RSZ-0074`` at ``repair_design``: with global route's estimate as the
   source, the routes that global route takes from the database's guides
   miss pins of some nets (1,000 ``EST-0026`` warnings), and an edited
   leaf read no wire (2.8 fF for eight registers; its registers 113 ps
   early, hold -70.4 ps). The stage therefore uses the placement estimate.
   A fifth fault was found in the same report: reading a SPEF replaces
   every estimate of the corner, so the edited nets are estimated one by
   one after the second read (``est::estimate_parasitic_net``; a probe on
   leaf 30 read 458.8, 477.6, 493.2 and 508.7 ps with zero to three delay
   buffers, against 380.1 ps after the first buffer without the estimate).

The fifth probe ran the stage as committed up to the detailed route::

    extraction of the route (as top-a-15):   setup -135.52 ps, TNS -14.95 ns, hold -20.67 ps
    clock step:                              55 delay buffers on 13 leaves, 16 leaves split
                                             (72.4 to 114.5 ps at SS), 7 clock buffers moved
    after the step (edited nets estimated):  setup -135.52 ps, hold -85.27 ps (FF; at SS the
                                             worst are apb_clk registers behind moved leaf
                                             buffers, -46.7 ps, and error registers on delayed
                                             leaves, -33.8 ps)
    repair_design:                           165 slew violations, 90 buffers in 127 nets, 45 resized
    setup repair (10 ps margin):             344 endpoints, -132.25 to +10.20 ps, 297 resized
                                             (279 to a lower threshold voltage), 5 buffers
    hold repair (3 ps margin):               1,108 endpoints, -85.27 to +3.00 ps, 841 buffers
    ECO summary:                             1,952 cells added, 332 resized, 23 moved, 4,546 nets touched

Its detailed route ran 10 minutes into the 0th iteration (30% of the
workers, 4,206 markers, against 11,039 at that point of ``top-a-15``'s
full reroute) at 23.5 GB, beside both partitions' ECO stages, when the
kernel's out-of-memory killer ended it (the probe had been given the
highest out-of-memory score, so that the partitions' stages were spared).

Revision A: the ECO stage through make (top-a-16)
-------------------------------------------------

When both partitions' stages had ended (``port-a-s12``; A's views
byte-identical), ``make hand-off LEVEL=mld_top REV=a NUM_THREADS=12
ECO_PASSES=1`` ran the top's ECO stage of 9774e1f on ``top-a-15``'s route,
then the threshold-voltage, final, views and GDS stages. Up to the
detailed route it repeated the fifth probe to the digit (the figures
above). The ECO stage took 1 h 27 min, its detailed route 1 h 19 min at
12 threads (peak 27.3 GB)::

    router markers after each pass:   14,080  1,816  1,231  143  28  27  17  17  0
    full reroute of top-a-15's pass:  30,346  8,875 ... 0 after the 30th pass (2 h 15 min)

    after the reroute (threshold-voltage stage's extraction):  setup -104.0 ps, hold -11.3 ps
    threshold-voltage stage:                                    566 swaps (2 for hold), setup -51.6 ps
    final stage (extracted):                                    setup WNS -51.58 ps, TNS -196.2 ps,
                                                                hold -11.30 ps (SS)

Against ``top-a-15`` (full reroute, the old clock step) the hold after
the reroute is -11.3 ps, not -81.8 ps: the delay chains are now sized from
a routed buffer's delay and the edited nets are estimated, so the hold
repair aims where the reroute lands. Setup is not better: the reroute
took 114 ps back from the repair's +10.2 ps (83 ps in ``top-a-15``), so
keeping the untouched wires did not keep the slack. The worst path
(-51.6 ps) runs from ``u_port0/xb_channel[1]`` through column 0's select
fan-out (an AND2x4 driving 30 loads, then buffers of 87 and 44 loads whose
wire delays are 78.7 and 88.6 ps, slew 269.4 ps at the AND4x2 input) and
the AO21 links of columns 1 to 3 into column 3's ``out_payload[1182]_reg``:
port 0's east chain, the same endpoints as in ``top-a-15``.

A probe (``probe-s14 est``, one thread) read the nets of the 90 worst
setup paths of the final stage (394 nets) twice, extracted and with the
placement estimate that the repairs use for the nets that they edit::

    wire capacitance, 394 nets:                extracted 3,486.9 fF, estimated 2,888.7 fF (1.21)
    the 151 nets over 10 fF:                   extracted 2,972.5 fF, estimated 2,315.3 fF (1.28)
    worst setup slack, every net estimated:    -151.5 ps (extracted: -51.6 ps)

So the estimate reads these nets' wire capacitance 21 to 28% low while
its resistance is high enough that a design timed on it alone reads 100 ps
worse than extracted: the estimate is not a scaled copy of the extraction,
and a repair that times 4,546 touched nets on it does not aim where the
router puts them. The 332 resized cells are among the touched nets (their
nets are estimated again during the repair and routed again after it),
though 279 of the setup repair's 297 only changed threshold voltage, whose cells share
footprint and pins: those wires could have been kept, as the
threshold-voltage stage keeps them. That is the next change to make and
to judge by probe, not yet in the flow.

Sign-off of A's layout (signoff-top-a6)
---------------------------------------

``signoff run signoff/mld_top.toml -D rev=a -j 12 --out
build/signoff-top-a6`` on the layout of ``top-a-16`` (the partitions'
layout of ``port-a-s11``, rebuilt byte-identical in ``port-a-s12``),
1 h 29 min::

    SIGNOFF FAIL mld_top-a (not signed off): 26 passed; failed: record;
        open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    FAIL  record       15 of 17 items passed
            fail hold_slack_ns: -0.011305, recorded as -0.040762 (within 0.02)
            fail setup_slack_ns: -0.051576, recorded as -0.029044 (within 0.02)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 85.702 ps (at most 60), u_arbiter.kind_q[85]_reg/CLK; 33 of 7203 pins over
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 9 pins over; worst u_cfg.u_west_stage/_219_/Y 0.3438 ns (at most 0.32)
            fail slew/func/FF: 19 pins over; worst u_xbar.g_column[0].u_stage/_2251_/D 0.334 ns
    OPEN  slack        25 of 30 items passed
            fail setup/func/SS: -0.051576 ns, u_port0/xb_channel[1] to
                 u_xbar.g_column[3].u_stage/out_payload[1182]_reg/D; 7 of 17471 endpoints miss, by 0.1962 ns in all
            fail hold/func/TT: -0.000752 ns, u_cfg.u_east_stage/cfg_wdata[5]_reg/QN to cfg_wdata[6]_reg/SI; 1 endpoint
            fail hold/func/FF: -0.011305 ns, the same path; 14 of 17467 endpoints miss, by 0.08549 ns in all
    PASS  routing, drc (0 markers), lvs, ir, grid, power, equiv, bench, gatesim, mutants, crossings, corners

(shift mode: the same slew and hold items; its setup passes). Against
``signoff-top-a5`` on the same route: clocks now fail only on clock-pin
slew (85.7 ps on 33 pins, from 100.7 ps on 126) and the port-register
skew passes at every corner (33.7 / 32.2 / 39.0 ps at SS / TT / FF, from
56.4 / 48.2 / 47.6 ps); hold misses by 11.3 ps at FF on 14 endpoints (from
-81.8 ps at SS on 13 and -62.3 ps at FF on 103); slew misses 9 / 0 / 19 pins
(from 12 / 12 / 43); setup is 3.8 ps worse (-51.6 against -47.8 ps, 7
endpoints against 5). Routing and DRC stay clean. Other figures: static IR
drop 1.69% (11.8 mV, VSS), 316.6 mW, 48,805 placed cells, cell area
6,141.4 um2, utilization 67.9%, 1,495,851 um of wire, die 136,036.8 um2.
The record check compares with the figures recorded from
``signoff-top-a4``; this run was not recorded, since its setup is worse
than that run's.

What this pass leaves
---------------------

- Setup of A's top after the ECO: the reroute of the touched nets still
  takes about 110 ps from what the repair sees. The next change is to keep
  the wires of cells that only changed threshold voltage (279 of the setup
  repair's 297 resized cells), to read the extraction again for every net
  whose wire is kept before each repair, and to judge that by a probe of
  the stage on ``top-a-15``'s route before a make run.
- Clock-pin slew at TT (85.7 ps on 33 pins) after the leaf split; the
  split limit of 65 ps at SS was set from the TT/SS ratio of the worst
  pins, and a lower limit or a split in more than two is the next attempt.
- Slew on column 0's chain inputs and the configuration stages' outputs
  (9 pins at SS, 19 at FF), not changed by this pass.
- B's partition from its second ECO pass (10 threads in ``port-b-s11``),
  then B's top; no step of B's top was run in this pass.
