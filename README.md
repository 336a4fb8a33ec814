# Humboldt-MLD

Humboldt-MLD is the decode and isolation front end of a pooled CXL memory
expander, in ASAP7 at a 1.0 GHz core clock. Each of eight host ports has its
own partition (`mld_port`), which decodes CXL.mem requests through the HDM
decoders of their logical device (LD), translates them to device physical
addresses, refuses what an LD may not reach, and queues the rest in SRAM. The
top level (`mld_top`) switches the queues through an 8x4 crossbar to four
memory-fabric ports, one per DDR5 channel, and holds the APB configuration
slave. The partition is hardened once and placed eight times.

![mld_port revision A, routed](runs/mld_port-a_route.png)

*`mld_port` revision A after routing, metal layers M2 (blue) to M5 (yellow);
the white areas are the five SRAMs. Run `route-1`, signed off in
`signoff-port-3`.*

![mld_top revision A after its fourth ECO pass](runs/mld_top-a20_route.png)

*`mld_top` revision A after its fourth ECO pass, M2 to M7 (run `top-a-20`,
flow 2398199, signed off in `signoff-top-a10`).*

## Status

The README is at the commit that last changed it; each row names its run
and the commit that the run built. Both revisions of `mld_port` sign off
(`SIGNOFF PASS` in `signoff-port-a8` and `signoff-port-b4`, and in their
release runs `release-port-a` and `release-port-b`; rebuilt at 7cf551a on a
new machine, `signoff-port-a9` and `signoff-port-b9` pass with the same
figures), on the layouts of the
current flow (cd3848a: second ECO pass, and the SRAM supply vias that
broke M4.W.3 replaced; B's partition came out byte-identical under the
ECO scripts of this pass, `port-b-s9`). The top of A signs off after
four ECO passes on its route (`SIGNOFF PASS` in `signoff-top-a10`, layout
of `top-a-20`, flow 2398199; the thirteenth pass, below), and the own
checks pass on that layout. The top of B is not signed off. Before the
thirteenth pass, A's best timing was that of the first ECO pass with its
threshold-voltage stage (`signoff-top-a3`: setup -15.3 ps at SS on 4
endpoints, hold met); a second ECO pass (`top-a-s10b`, `signoff-top-a4`) cleared the M4.W.3
markers and halved the slew misses, but left setup at -29.0 ps and hold at
-40.8 ps. The top of B was routed once, with signals on M8, to 0 router markers (`top-b-9`), and went
to GDS without the ECO pass that repairs and routes again (fill only, then
its threshold-voltage stage); its sign-off `signoff-top-b1` failed on
setup (-59.8 ps), hold (-12.4 ps), slew, clocks, and on routing, DRC and
LVS markers that the ECO stage's own extraction made by dropping the
route's patches. With that fixed (70e4996), `signoff-top-b2` passes LVS
and 24 checks, and shows what remains: B routes 3,302 signal nets on M8,
which the requirements keep for power (the top routes on M1 to M7), and
the M8 spacing markers come from those wires. From 882059b the flow routes
B on M2 to M7 again, with 30% of M2 held back in B instead of 45%: B's
global route then ends without overflow (`top-b-10`), but reads setup
-276.1 ps at SS after repair and the full route that follows, so no
detailed route of B on M2 to M7 was started (runs/pass_8.rst). The ninth
pass (runs/pass_9.rst, flow 7cf551a) found why the global router counted 4
of the 9 M6 tracks over the partitions (its transition-layer rule halves a
layer over macros that obstruct the layer below) and gives them back in
the flow. On a new machine both partitions were rebuilt from the committed
files and sign off again with the same figures (`signoff-port-a9`,
`signoff-port-b9`); A's top reads -39.0 ps at global route after repair and
the full route (`top-a-13`, against -75.8 ps in `top-a-s7d`); B's top
reads -136.3 ps after repair and the full route that follows (`top-b-13`,
against -180.7 ps in `top-b-12`), still too far for a detailed route. A
second round of slew and setup repair in the incremental mode after that
full route (flow 5222352) meets setup at A's global route (+0.13 ps, hold
-17.3 ps, `top-a-14`) and took B to -12.9 ps by hand (`probe-s12`). The
tenth pass (runs/pass_10.rst) ran B's stage with it through make
(`top-b-14`: -68.5 ps, TNS -0.23 ns, hold -18.9 ps, no overflow) and took
A from `top-a-14` through detailed route (0 router markers), one repairing
ECO pass and sign-off (`top-a-15`, `signoff-top-a5`): the extraction of
the route read -135.5 ps where global route had read +0.13 ps, the ECO's
repair reached +9.9 ps and +3.0 ps hold, and its reroute took 83 ps of
setup and 85 ps of hold back (final stage and `signoff-top-a5`: -47.8 ps,
hold -81.8 ps at SS; routing and DRC clean on the top for the first time,
IR 1.69%).
Probes of that pass (`probe-s13`) found the causes: global route's
estimate reads the chains' M4 and M6 wires about 15% low in capacitance,
the ECO's repairs time the nets that they make without wires, and the
ECO's clock step strips the extraction of the net that it edits, so that
it put eight delay buffers (156 ps) where it meant 28.6 ps. The eleventh
pass (runs/pass_11.rst, flow 9774e1f) gives the top an ECO script of its
own (`flow/scripts/eco_top.tcl`; the partitions keep `eco.tcl`, whose
rebuilt first passes came out byte-identical): it reroutes only the nets
that an edit reached, times new and edited nets on an estimate, sizes the
delay chains from a routed buffer's delay and splits the clock leaves over
the slew limit. On `top-a-15`'s route (`top-a-16`) the reroute took 9
passes to 0 markers (30 before), hold after it is -11.3 ps (-81.8 ps
before), but setup is -51.6 ps at SS after the threshold-voltage stage:
the reroute still took 114 ps from the repair's +10.2 ps, and a probe found
the estimate that the repairs use reads the critical nets' wire
capacitance 21 to 28% low. Its sign-off (`signoff-top-a6`) passes 26 checks, routing, DRC, LVS and IR among them, and the port-register skew at every corner (33.7 / 32.2 / 39.0 ps); it fails on setup at SS, hold at TT and FF (-0.8 and -11.3 ps), clock-pin slew at TT (85.7 ps on 33 pins, from 126) and signal slew (9 / 0 / 19 pins).
The twelfth pass (runs/pass_12.rst, flow fc658d7 to 586f03b) adds a
second ECO pass with a script of its own (`eco_top_refine.tcl`): leaves
over the clock-pin slew limit are split into parts of at most 40 um, the
nets that the repairs edit are estimated with wire RC scaled by the
measured ratio to the extraction (1.21; clock nets on M5), cells whose
threshold voltage alone changed keep their wires, and a clock trunk whose
far loads read over 200 ps gets a repeater for them. Its first run
(`top-a-17`, `signoff-top-a7`) meets clock-pin slew (52.0 ps, no pin over)
and the port-register skew at every corner, and takes setup to -24.7 ps
(the reroute of 840 touched nets took 57 ps, against 114 ps before), but
hangs three split buffers on one trunk, whose eastern loads then read
376 ps of slew and whose registers miss hold by 44.7 ps at FF; with the
repeater (`top-a-18`, `signoff-top-a8`: SIGNOFF OPEN, 28 checks pass,
clocks among them, none fails, slack and electrical open) hold is -24.0 ps
at FF on 7 endpoints, setup -24.8 ps at SS on 4, and 5 / 0 / 6 slew pins
remain at SS / TT / FF, all on column 0's select fan-out (one buffer of
fan-out 87), which also carries the worst setup path of every pass since
`top-a-15`. Flat timing and the clock-level check ran on `top-a-17`'s
layout (`own-checks-a5`): the clock levels pass (-8.7 to +6.4 ps), flat
hold fails as signoff's does.
The thirteenth pass (runs/pass_13.rst, flow 36fd226 and 2398199) adds a
third and a fourth ECO pass that edit no clock net and repair slew, setup
and hold on the extracted wires in two rounds around legalization. A
probe showed that an ECO session times `top-a-18`'s layout exactly as
signoff does (-24.80 ps, hold -23.95 ps). The third pass (`top-a-19`)
met hold (+5.1 ps) and every slew limit, but its reroute took 51 ps of
setup from the estimate (-15.6 ps after its threshold-voltage stage): its
new nets of 12 to 51 loads along column 0's rows routed with 1.49 times
the wire delay that the estimate at 1.21 times the platform's wire RC gave
them (`probe-s16`). The fourth pass estimates the nets that it edits at
1.51 times that RC, where the third pass's new nets came nearest their
extraction; its reroute took 8.5 ps of +21.1 ps (`top-a-20`). Its
sign-off (`signoff-top-a9`, with `--record`) passed every check and failed
only on the two pending rows that nothing failed under any more; with the
rows removed `signoff-top-a10` gives SIGNOFF PASS: setup +12.6 / +188.6 /
+278.2 ps and hold +22.2 / +12.4 / +5.1 ps at SS / TT / FF in both modes,
no pin over the slew or capacitance limits, port-register skew 33.8 /
32.1 / 40.3 ps, clock-pin slew 53.3 ps, 0 router and DRC markers, LVS
clean, IR 1.69%. Flat timing across both levels passes at both corners in
both modes (`own-checks-a7`: setup +19.2 / +273.0 ps, hold +16.1 / +0.9 ps
in func at SS / FF), as do the clock levels, IR split, layout figures and
the scan-shift and reset simulations on the routed netlists
(`sims-final-5`). Records:
runs/first_pass.rst, runs/pass_2.rst to runs/pass_13.rst, runs/top_ir.rst,
runs/own_checks.rst and [the run table](runs/runs.rst). Integration notes
are in doc/integration.rst. Every miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| `mld_port` A, sign-off | SIGNOFF PASS | PASS, 28 checks, 6 not applicable; release run PASS, 29 checks | `signoff-port-a8` (layout of `port-a-s8`, flow cd3848a, RTL d0d11e1), `release-port-a` |
| `mld_port` A, setup WNS func SS / TT / FF | 0 or better | +31.2 / +211.5 / +252.0 ps | `signoff-port-a8` |
| `mld_port` A, hold WNS func SS / TT / FF | 0 or better (6 ps kept at FF for flat timing) | +28.6 / +18.1 / +8.8 ps (shift the same) | `signoff-port-a8` |
| `mld_port` A, DRC and router markers | none | 0 and 0 | `signoff-port-a8` |
| `mld_port` A, static IR drop | 1% (share of 3%) | 0.42% (0.37% before the one-row SRAM vias) | `signoff-port-a8` |
| `mld_port` A and B, SRAM power counted for IR | at least 4 mW each | 5.51 to 5.52 mW (Liberty, workload) | `signoff-port-5`, `ir_split.py` |
| `mld_port` A, power (workload, TT) | | 38.2 mW, SRAMs 27.6 mW | `signoff-port-a8` |
| `mld_port` A, clock slew, port skew | 60 ps, 50 ps | 48.7 ps, 20.2 ps | `signoff-port-a8` |
| `mld_port` A, die area | at most 10,700 um2 | 10,614 um2 (72 x 147.42 um) | `signoff-port-a8` |
| `mld_port` B, sign-off | SIGNOFF PASS | PASS, 28 checks, 6 not applicable; release run PASS, 29 checks | `signoff-port-b4` (layout of `port-b-s4`, flow cd3848a), `release-port-b` |
| `mld_port` B, setup / hold WNS func SS / TT / FF | 0 or better | setup +42.7 / +195.1 / +235.6 ps, hold +26.0 / +17.3 / +8.0 ps | `signoff-port-b4` |
| `mld_port` B, DRC, router markers, IR drop, power | none, none, 1%, | 0, 0, 0.42%, 38.3 mW | `signoff-port-b4` |
| `mld_port` B, die area | at most 9,740 um2 | 9,642 um2 (72 x 133.92 um) | `signoff-port-b4` |
| partition utilization, revision B | 56% within a point | 56.5% (signoff's count); A 51.0% | `signoff-port-b4`, `signoff-port-a8` |
| pin comparison, `mld_port` A against B | pass | pass, 802 signal pins | `pins-port-1` |
| pin comparison, `mld_top` A against B | pass | pass, 4,319 signal pins (101 west, 1,306 south, 232 east, 2,680 north), final databases of `top-a-s10b` and `top-b-9` | `pins-top-2` |
| `mld_top` A, sign-off | SIGNOFF PASS | SIGNOFF PASS after the fourth ECO pass (`signoff-top-a10`, layout of `top-a-20`, flow 2398199): 30 checks pass (slack, electrical, clocks, record, routing, DRC, LVS, IR, power, equivalence, bench, mutants among them), 4 not applicable (frozen, antenna, rebuilt, faults). The same layout with `--record` (`signoff-top-a9`): SIGNOFF FAIL only on the pending rows of slack and electrical, under which nothing failed any more (rows removed); 27 checks pass. Before: SIGNOFF OPEN after the second ECO pass with the trunk repeater (`signoff-top-a8`, layout of `top-a-18`, flow 586f03b): 28 checks pass (clocks, record, routing, DRC, LVS, IR, power, equivalence, bench, mutants among them), none fails; slack and electrical open. SIGNOFF FAIL after its first run (`signoff-top-a7`, layout of `top-a-17`, flow fc658d7): 27 checks pass (record, routing, DRC, LVS, IR, power, equivalence, bench, mutants among them); clocks failed only on its stale pending row (clock-pin slew and port skew met; row removed); slack and electrical open. SIGNOFF FAIL after one pass of `eco_top.tcl` on the route of `top-a-15` (`signoff-top-a6`, layout of `top-a-16`, flow 9774e1f): 26 checks pass (routing, DRC, LVS, IR, power, equivalence, bench, mutants among them); record failed (setup and hold moved from the figures recorded from `signoff-top-a4`, not recorded again); slack, clocks and electrical open. After one ECO pass of eco.tcl on that route (`signoff-top-a5`): 24 checks pass (LVS, IR, power, equivalence, bench, mutants, grid, macros among them); routing and DRC found no miss and failed only on their stale pending rows (removed after the run); record failed (cell area and hold differ from the figures recorded from `signoff-top-a4`, not recorded again); slack, clocks and electrical open. After the second ECO pass of the seventh pass: 24 checks pass; routing, DRC, slack, clocks and electrical open | `signoff-top-a10`; `signoff-top-a9`; `signoff-top-a8`; `signoff-top-a7`; `signoff-top-a6`; `signoff-top-a5` (layout of `top-a-15`, flow 5222352, RTL 3bcdc16); `signoff-top-a4` (layout of `top-a-s10b`, flow cabcea6 with the SDC of dc6e953); `signoff-top-a2` |
| `mld_top` A, setup WNS func SS / TT / FF | 0 or better | +12.6 / +188.6 / +278.2 ps, TNS 0 at every corner; shift +495.8 / +634.3 / +713.0 ps (`signoff-top-a10`, layout of `top-a-20`; after the third pass -15.6 ps at SS in the final stage, `top-a-19`). Before: -24.7 ps at SS on 3 endpoints (TNS -56.5 ps) after the second ECO pass, TT and FF pass (`signoff-top-a7`); -24.8 ps at SS on 4 endpoints (TNS -61.6 ps) with the trunk repeater (`signoff-top-a8`); best -15.3 ps at SS on 4 endpoints (TNS -38.3 ps), TT and FF pass; -29.0 ps at SS on 3 endpoints after the second pass; -99.2 ps before the first threshold-voltage stage; -47.8 ps at SS on 5 endpoints (TNS -131.4 ps) after one ECO pass on the route of `top-a-15`, TT and FF pass; -51.6 ps at SS on 7 endpoints (TNS -196.2 ps) after one pass of `eco_top.tcl` on it, TT and FF pass | `signoff-top-a3` (layout of `top-a-s9 eco_vt2`, flow 512bb3e); `signoff-top-a4`; `signoff-top-a2`; `signoff-top-a5` (layout of `top-a-15`, flow 5222352); `signoff-top-a6` (layout of `top-a-16`, flow 9774e1f); `signoff-top-a7` (layout of `top-a-17`); `signoff-top-a8` (layout of `top-a-18`, flow 586f03b); `signoff-top-a10` (layout of `top-a-20`, flow 2398199) |
| `mld_top` A, hold WNS func SS / TT / FF | 0 or better | +22.2 / +12.4 / +5.1 ps, TNS 0, shift the same (`signoff-top-a10`). Before: -10.8 / -31.8 / -44.7 ps (2 / 8 / 28 endpoints, both modes) after the second ECO pass (`signoff-top-a7`), behind an overloaded clock trunk; -12.4 / -20.2 / -24.0 ps (1 / 2 / 7 endpoints, both modes) with the trunk repeater (`signoff-top-a8`); passes at every corner in both modes after the first pass; -39.7 / -37.4 / -40.8 ps (6 / 25 / 85 endpoints) after the second; -81.8 / -68.6 / -62.3 ps (13 / 21 / 103 endpoints, both modes) in `signoff-top-a5`, behind the clock step's delay chains; +3.8 / -0.8 / -11.3 ps (0 / 1 / 14 endpoints, both modes) in `signoff-top-a6` | `signoff-top-a3`; `signoff-top-a4`; `signoff-top-a5`; `signoff-top-a6`; `signoff-top-a7`; `signoff-top-a8`; `signoff-top-a10` |
| `mld_top` A, router markers, DRC | none, no rule beyond a stock block's | 0 router markers and DRC clean (`signoff-top-a10`, layout of `top-a-20`); 0 router markers and DRC clean in `signoff-top-a7` (layout of `top-a-17`); 0 router markers and DRC clean (`signoff-top-a6`, layout of `top-a-16`, and `signoff-top-a5`, layout of `top-a-15`; both pending rows removed); before: M4.W.3 gone (the partition's SRAM supply vias, 493 markers in `signoff-top-a2`), 2 M4.S.1 markers and 1 router marker (beside VDD) at one router patch in the strip (`signoff-top-a4`) | `signoff-top-a10`; `signoff-top-a7`; `signoff-top-a5`; `signoff-top-a4` |
| `mld_top` A, LVS, power | clean, | no short or open; 316.6 mW (workload, TT; 316.8 mW in `signoff-top-a5`, 317.0 mW in `signoff-top-a4`) | `signoff-top-a10`; `signoff-top-a5`; `signoff-top-a4` |
| `mld_top` A, port skew SS / TT / FF, clock slew | 50 ps, 60 ps | 33.8 / 32.1 / 40.3 ps and 53.3 ps with no clock pin over at TT (pass, `signoff-top-a10`); 33.8 / 32.2 / 40.4 ps and 51.3 ps with no clock pin over at TT (pass, `signoff-top-a8`); 33.1 / 37.6 / 46.2 ps and 52.0 ps with no clock pin over at TT (pass, `signoff-top-a7`, second ECO pass); 33.7 / 32.2 / 39.0 ps (pass); 85.7 ps on 33 clock pins at TT (`signoff-top-a6`, 16 leaves split by the ECO); 56.4 / 48.2 / 47.6 ps (4 registers over at SS); 100.7 ps on 126 clock pins at TT (`signoff-top-a5`); after the second pass 55.8 / 53.2 / 52.4 ps (156, 2, 2 registers over) and 159.1 ps on 154 pins; before it 84.6 / 56.3 / 49.9 ps and 225.1 ps on 200 pins (`apb_clk`) | `signoff-top-a10`; `signoff-top-a8`; `signoff-top-a7`; `signoff-top-a6`; `signoff-top-a5`; `signoff-top-a4`; `signoff-top-a2` |
| `mld_top` A, pins over the slew limit SS / TT / FF | none | 0 / 0 / 0, worst 277.6 / 282.0 / 293.3 ps against 320 ps, and no pin over the capacitance limit (`signoff-top-a10`); 17 / 11 / 17 in `signoff-top-a7` (6 on the eastern loads of one clock trunk); 5 / 0 / 6 in `signoff-top-a8` (column 0's select fan-out, up to 322.7 ps at SS and 323.4 ps at FF); 16 / 13 / 21 (35 / 26 / 46 after the first pass); 12 / 12 / 43 in `signoff-top-a5`; 9 / 0 / 19 in `signoff-top-a6` | `signoff-top-a4`; `signoff-top-a3`; `signoff-top-a5`; `signoff-top-a6`; `signoff-top-a7`; `signoff-top-a8`; `signoff-top-a10` |
| `mld_top` A, die area | at most 136,100 um2 | 136,037 um2 (670 x 203.04 um) | `signoff-top-a10`, `signoff-top-a4` |
| `mld_top` B, sign-off | SIGNOFF PASS | SIGNOFF FAIL without the repairing ECO pass: 24 checks pass (equivalence with the one synthesized netlist, LVS, bench, mutants, gate-level simulation, crossings, grid, IR, power among them); routing (signal nets on M8), DRC (M8 spacing), slack, clocks and electrical fail; in `signoff-top-b1` 23 passed and LVS failed too | `signoff-top-b2` (layout of `top-b-9` after `ECO_PASSES=1 ECO_REPAIR=0` with the patches kept, flow 70e4996, by hand); `signoff-top-b1` (flow b421490) |
| `mld_top` B, setup / hold WNS func SS / TT / FF | 0 or better | setup -59.8 ps at SS (21 endpoints, TNS -0.365 ns); hold -10.3 / -6.8 / -12.4 ps (1 / 1 / 8 endpoints); -247.0 ps setup on the routed wires before the threshold-voltage stage | `signoff-top-b1`, `top-b-9` |
| `mld_top` B, detailed route | 0 markers | 0 router markers after 27 passes (49,993 after the first) | `top-b-9` (flow badfd37, 10 threads) |
| `mld_top` B, routing, DRC and LVS in sign-off | top on M1 to M7, no marker, clean | LVS clean; no routing marker, but 3,302 signal nets on M8; DRC 1,339 M8 spacing markers (M8.S.2, S.4, S.5) between those wires; before the fix, 11,440 routing markers, 4,748 DRC markers and 9 M2 ends missing from the GDS, from the patches that the ECO stage's extraction dropped | `signoff-top-b2`; `signoff-top-b1` |
| `mld_top` B, pins over the slew limit, port skew, clock slew | none, 50 ps, 60 ps | 3,040 pins at SS (worst 483.6 ps); 59.3 ps at SS (3 of 1,537 registers over); 97.1 ps at TT on 156 pins | `signoff-top-b1` |
| `mld_top` B, static IR drop, power | 2% (share of 3%), | 1.70%, with the partition's 0.42% 2.11% of 3%; 317.7 mW | `signoff-top-b1`, `ir-split-b1` |
| `mld_top` B, die area | at most 123,850 um2 and 91% of A's height | 123,012 um2 (670 x 183.6 um, 90.4% of A's height) | `signoff-top-b1` |
| flat timing, B, func SS / FF | 0 or better | setup -36.5 / +269.7 ps, hold -10.3 / -23.5 ps; shift hold -10.3 / -5.0 ps | `own-checks-b1` (layout of `signoff-top-b1`) |
| partition clock arrival off the top's mean, B | 30 ps (ours) | -9.4 to +5.8 ps at SS, -6.2 to +6.9 ps at FF (pass) | `own-checks-b1` |
| `mld_top` A, global route of the chain crossbar | no overflow, strip spread along the row | 0 overflow with 45% of M2 and 15% of M3 held back; 4 to 17% of the strip's cells per tenth of the row ([map](runs/mld_top-a_congestion.png)) | `top-a-s7d` (flow c28ae62, RTL 3bcdc16) |
| `mld_top` A, setup / hold WNS at global route | 0 or better | with M6 counted at its tracks over the partitions: -122.9 ps before repair, +1.1 ps after setup repair, -39.0 ps (TNS -0.52 ns), hold -17.3 ps and 52 slew pins after the full reroute that follows; before (flow c28ae62): +0.015 ps after repair, -75.8 ps (TNS -1.51 ns) and hold -61.9 ps after the full reroute | `top-a-13` (make, flow 7cf551a); `top-a-s7d` |
| `mld_top` A, setup / hold WNS at global route with the second round of repair | 0 or better | setup +0.13 ps (TNS 0), hold -17.3 ps, 9 slew pins (worst 328.4 ps) at the end of the stage | `top-a-14` (make, flow 5222352) |
| `mld_top` A, setup / hold WNS after detailed route, extracted | 0 or better | -135.5 ps (TNS -14.95 ns), hold -20.7 ps, 0 router markers; global route's estimate on the same paths +6.2 ps (wire capacitance 15 to 16% low on M4 and M6) | `top-a-15` (make, flow 5222352, 12 threads), `probe-s13` |
| `mld_top` A, hold buffers | what the worked host-input path explains | routed top of `top-a-20`: 7,077 cells named `hold*` (tree, global route and the four ECO passes; not worked through again); 5,892 (1,671 at the tree, 4,221 at global route), 1,930 of them on host-input paths; explained by the partitions' clock branches (host inputs keep 4 to 6 ps of hold slack at FF with a partition on the top's mean) | `top-a-s7d`, runs/pass_5.rst |
| `mld_top` B, hold buffers at the tree | | 1,663 with the flow's derate of the partitions' early delays (dc6e953); 644, 29 of them on host-input paths, without it | `top-b-8`; `top-b-4` (flow 05727c1) |
| `mld_top` A, detailed route | 0 markers | 0 router markers after 12 passes (32,891 after the first; 80,757 in `top-trial`) | `top-a-s7d` (flow c28ae62) |
| `mld_top` A, ECO reroute | 0 markers | 0 router markers after 8 and 5 passes of the third and fourth passes' incremental reroutes of 103 and 91 touched nets (`top-a-19`, `top-a-20`, flow 36fd226 and 2398199, 34 and 30 min); 0 router markers after 12 and 10 passes of the second pass's incremental reroute of 840 and 820 touched nets (`top-a-17`, `top-a-18`, flow fc658d7 and 586f03b, 1 h 19 min and 1 h 9 min); 0 router markers after 9 passes of the incremental reroute of 4,546 touched nets (`top-a-16`, flow 9774e1f, 1 h 19 min; 30 passes and 2 h 15 min for the full reroute of `top-a-15`); 0 after 10 passes (`top-a-s9`); in `top-a-s8` 6 M1 markers on 49 overlapping resized cells | `top-a-s9` (flow 9643557 with b0d23af), `top-a-s8`; `top-a-17`, `top-a-18`; `top-a-19`, `top-a-20` |
| `mld_top` B, placement and global route | no overflow on M1 to M7, strip spread along the row | not met on M2 to M7: 0 overflow after 17 extra iterations with 30% of M2 held back, 1,661,103 um; setup -240.2 ps before repair, -276.1 ps (TNS -37.9 ns), hold -69.3 ps and 477 slew pins after repair and the full route; a second repair on that route, -286.2 ps (probe); with 45% held back 41 extra iterations and -1,329 ps (`top-b-4`); with M8 open to signals -76.6 ps after repair (`top-b-8`, breaks the requirements); 3 to 17% of the strip's cells per tenth of the row ([map](runs/mld_top-b10_congestion.png); M2 to M7 with no extra iteration in `top-b-5`: [map](runs/mld_top-b_congestion.png)) | `top-b-10` (flow 882059b but one comment of the settings, tree of `top-b-8`, by hand); `top-b-12` (make, flow 882059b but one comment of the settings): no overflow after 12 extra iterations (13 min 33 s), 1,638,752 um, setup -230.1 ps before repair, -180.7 ps (TNS -11.4 ns), hold -26.7 ps and 382 slew pins after repair and the full route; `top-b-13` (make, flow 7cf551a, M6 counted at its tracks over the partitions): no overflow after 7 extra iterations, 1,577,860 um, setup -176.5 ps before repair, +0.037 ps after setup repair, -136.3 ps (TNS -16.2 ns), hold -18.9 ps and 297 slew pins after the full route that follows repair ([map](runs/mld_top-b13_congestion.png)); a second round of slew and setup repair in the incremental mode on that database, by hand: -12.9 ps (TNS -13.3 ps), hold -15.2 ps, 14 slew pins (`probe-s12`, best figure, by hand); the same round in the flow (make, 5222352): -68.5 ps (TNS -0.23 ns), hold -18.9 ps, 40 slew pins, no overflow (`top-b-14`) |
| `mld_top` A, static IR drop | 2% (share of 3%) | 1.69% (11.8 mV, the larger rail); with the partition's 0.42%, 2.10% of 3% (`signoff-top-a10`; `ir_split.py` on `signoff-top-a9`, `own-checks-a7`); 1.35 / 1.69% (VDD / VSS); with the partition's 0.42%, 2.10% of 3%; 1.69% (11.8 mV, the larger rail) in `signoff-top-a5` | `signoff-top-a10`, `own-checks-a7`; `signoff-top-a4`, `ir-split-a2`; `signoff-top-a5` |
| flat timing across both levels, func SS / FF | 0 or better | setup +19.2 / +273.0 ps, hold +16.1 / +0.9 ps; shift setup +495.8 / +713.0 ps, hold +24.0 / +4.0 ps (pass, `own-checks-a7`, layouts of `signoff-top-a9` and `signoff-port-a9`); before: with the trunk repeater setup -3.0 / +266.6 ps, hold -12.4 / -24.0 ps, shift hold -12.4 / -24.0 ps (fails, `own-checks-a6`); after the first run of the second ECO pass setup -2.8 / +266.7 ps, hold -10.8 / -44.7 ps, shift hold -10.8 / -44.7 ps (fails); after the first pass setup +6.6 / +272.7 ps, hold -16.9 / -18.7 ps, shift passes; after the second setup -5.3 / +250.3 ps, hold -39.7 / -44.2 ps, shift hold -39.7 / -45.2 ps | `own-checks-a3` (layout of `top-a-s9 eco_vt2`); `own-checks-a4` (layout of `top-a-s10b`, flow netlists and SPEF); `own-checks-a5` (layouts of `signoff-top-a7` and `signoff-port-a9`); `own-checks-a6` (layouts of `signoff-top-a8` and `signoff-port-a9`); `own-checks-a7` |
| partition clock arrival off the top's mean | 30 ps (ours) | A after the fourth ECO pass: -7.8 to +2.2 ps at SS, +1.7 to +7.1 ps at FF (pass, `own-checks-a7`); A with the trunk repeater: -7.9 to +2.2 ps at SS, +1.7 to +7.1 ps at FF (pass, `own-checks-a6`); after the first run of the second ECO pass: -8.7 to +1.3 ps at SS, +1.0 to +6.4 ps at FF (pass); before, A at SS: u_port1 -37.7 ps, u_port2 -36.6 ps, the others -18.5 to +2.4 ps (fails; -32.0 and -28.5 ps before the second pass moved the top's mean later); B's tree -13.6 to -7.6 ps at SS and -3.3 to +2.4 ps at FF from its targets on the placement's estimate | `own-checks-a4`, `own-checks-a3`, `top-b-8`; `own-checks-a5`; `own-checks-a6`; `own-checks-a7` |
| top registers' clock arrival off their mean | 30 ps at the port registers | -22 to +43 ps at SS (5th to 95th percentile), latest +69 ps; not yet met | `top-a-s6` |
| sustained throughput, workload run (every host keeps 8 requests waiting over its 4 LDs, each to a port drawn at random and a write with a chance of one half; the fabric returns each credit 1 to 4 cycles after its transfer) | 4,000 fabric transfers per 1,000 cycles | 4,000 | `fn-1` (commit 38b90d2 with the bench of 5982157) |
| header in to header SRAM write | 8 cycles or fewer | 8 (stages I0 to Q8) | by construction, doc/spec.rst |
| cells per partition | about 22,000 | 22,891 synthesized (signoff's count), 26,731 routed with taps | `signoff-port-a7` |
| top-level cells of its own | about 18,000 | 30,804 synthesized with the chain crossbar (21,118 in the eight stages) | synthesis at 3bcdc16 |
| SRAMs | 40 | 40 (5 per partition) | |
| SLVT share | 28% of cells or less | partition 10.1%, top 4.2% placed; top of A 6.3% routed (`top-a-20`); top of B 8.7% routed | `layout_figures.tcl` on `port-a-s6`; placement report of `top-a-s7d`; `layout_figures.tcl` on `top-b-9` (`own-checks-b1`) |
| channels between partitions | 12 um or less | 10 um | floorplan |
| mutants caught | 85% of 30, 70% of 20 | partition 29 of 30, 20 of 20; top 29 of 30, 19 of 20 | `signoff-port-a7`, `ci-9` |
| RTL line and branch coverage | 90% | top 99.7% and 99.4% | `ci-9` |
| scan chains flushed, control outputs known after reset | own scripts | 10 chains pass; 13 outputs known; the same on the routed netlists of `top-a-20` and `port-a-s11` (`sims-final-5`) and of `top-a-18` (`sims-final-4`); the same on the routed netlists of both levels of A and of B | `make scan-sim`, `make reset-sim` at 3bcdc16; `REV=a` (`sims-final-3`); `REV=b` (`sims-final-b1`, layouts of `top-b-9` and `port-b-s4`); `sims-final-4`; `sims-final-5` |

## Closed

The specification, interface specification, design review (with the
second review's C1 to C5) and integration notes; the Python reference model
and its decode cases; the full-size RTL of both levels with `NUM_LDS` set
from the cell count, the partition frozen at d0d11e1 and the top at 3bcdc16
(doc/spec.rst, RTL freeze); the testbench with its twelve runs, coverage and
mutants; constraints by level and mode; the flow from synthesis to GDS and
views and the hand-off files (`make hand-off`); both revisions of the
partition at their final outlines, signed off and release-checked, with
their pins compared; the top's pins compared on the final databases of
both revisions (`pins-top-2`); the top of B's LVS and its static IR drop on its layout with signals on M8
within its share (`signoff-top-b2`, `signoff-top-b1`); the own checks of B that passed there (clock levels,
scan shift, reset, SLVT, channels, IR split, pins);
the scan-shift and reset simulations, on the scan netlists and on the
routed netlists of both levels of A; the top's grid, whose static IR drop
sits within its 2% share (`signoff-top-a2`); the top's LVS
(`signoff-top-a4`); the M4.W.3 markers, traced to the partition's SRAM
supply vias and removed; the top of revision A, signed off after four
ECO passes (`signoff-top-a10`, layout of `top-a-20`, flow 2398199: setup,
hold, slew, capacitance, clocks, routing, DRC, LVS and IR among its
checks), with flat timing across both levels, clock levels, IR split,
layout figures and the scan-shift and reset simulations on that layout
(`own-checks-a7`, `sims-final-5`), and its hand-off views (`make hand-off
LEVEL=mld_top REV=a ECO_PASSES=4`); and CI.

## Open

- Revision A's top rests on a route whose global route ran at 4 threads
  (`top-a-14`) and whose detailed route and ECO passes ran at 12
  (`top-a-15` to `top-a-20`); `make signoff REV=a` from a clean clone at
  another thread count was not run and may route differently
  (runs/pass_10.rst). Every top layout since `top-a-13` comes from `make`
  on main; the earlier ones, built partly by hand (`top-a-s9`,
  `top-a-s10b`), were lost with their machine. The worst setup path (+12.6 ps at SS) still runs
  through column 0's select fan-out (an AND2x6 of fan-out 30 and buffers of
  fan-out 87 and 32), which no stage of the flow limits; the ECO passes
  mend it on the routed wires only (runs/pass_12.rst, runs/pass_13.rst).
  Hold at FF has 5.1 ps at the top (scan-shift paths in
  `u_cfg.u_east_stage`) and 0.9 ps in flat timing (`own-checks-a7`). The
  ICG clock pins of two long leaves of the row tree read 91 to 92 ps at TT
  on `top-a-16` (probe-s15); signoff does not count them, and they were not
  read again on `top-a-20`.
- The top of revision B has no route on M2 to M7, which the requirements
  ask for (its only route, `top-b-9`, has 3,302 signal nets on M8, and
  `signoff-top-b2` fails `routing/top_layer` and DRC on 1,339 M8 spacing
  markers). Three attempts at global route stand (runs/pass_8.rst): 45% of
  M2 held back (`top-b-4`, -1,329 ps before repair), 30% held back
  (`top-b-10`, -276.1 ps after repair and the full route; `top-b-12` from
  `make`, -180.7 ps), and a second repair on that route (-286.2 ps). The
  global router counted 4 of the 9 M6 tracks over the partitions (its
  transition-layer rule, runs/pass_9.rst); with that given back (7cf551a)
  B reads -136.3 ps at global route (`top-b-13`), its best figure, though
  within the 80 ps by which one full route differs from the next (before
  repair -176.5 ps and TNS -26.7 ns, against -230.1 ps and -59.2 ns). Setup
  repair reaches +0.037 ps on the first route's parasitics, and the full
  route that follows takes the 136 ps back on chain links driven by x1
  cells over the partitions' south ends. A second round of repair in the
  incremental mode on that route took B to -12.9 ps by hand (`probe-s12`);
  the flow has it from 5222352, and B's global-route stage with it reads
  -68.5 ps through make (`top-b-14`), so no detailed route of B was started. B's placement also
  stopped under its target overflow by 0.0003 only and diverged when
  rerun (`top-b-11`); it stops at 0.22 from 882059b.
- The layout of B with signals on M8 (`top-b-9`) is not closed either. Its route
  read setup -247.0 ps at SS against -76.6 ps at global route; the ECO pass
  that repairs and routes again was not run on it (about two hours at A),
  so it went to GDS after a fill-only ECO and its threshold-voltage stage
  (`signoff-top-b1`: setup -59.8 ps, hold -12.4 ps, 3,040 slew pins,
  port skew 59.3 ps, clock slew 97.1 ps, and flat timing -36.5 ps setup and
  -23.5 ps hold). Its routing, DRC and LVS markers came from the ECO
  stage's extraction, which dropped the route's patches; eco.tcl extracts
  in a session of its own from 70e4996, and gds.py guards the wire ends
  (05e3913). The views of the top of B and Release 1.0 (below) are open
  with it.
- The top's closure after detailed route rests on four ECO passes, each
  repairing on the extracted wires and rerouting only the nets that it
  touched; the reroutes took 114, 57 to 60, 51 and 8.5 ps of setup from
  the repairs' estimates (`top-a-16` to `top-a-20`). The estimate reads
  nets of many loads low and long nets on upper layers high, so no single
  wire scale fits every net (`probe-s14`, `probe-s15`, `probe-s16`); the
  fourth pass's 1.51 was measured on the third pass's new nets only.
  Global route's estimate still reads the M4 and M6 chain wires about 15%
  low (a top met at global route read -135.5 ps once routed, `top-a-15`);
  no correction of it was judged. B's top has not been through any of the
  ECO passes.
- B's partition: the change of `eco.tcl` in 80d5646 and 9774e1f (its top
  branch only) left every ECO digest of both partitions stale; A's stages
  ran again and came out byte-identical (`port-a-s12`), B's first pass too
  (`port-b-s12`), and B's second pass, run again at 10 threads
  (`port-b-s16`), came out byte-identical as well, so nothing after it ran
  and its final DEF equals `signoff-port-b9`'s layout.
- Both partitions were rebuilt on a new machine at 7cf551a from the
  committed files and sign off with the figures of before
  (`signoff-port-a9`, `signoff-port-b9`).
- The partition views give one clock-to-output delay for early and late
  timing, 17 ps above the flat path at FF on the worked path; the flow's
  sessions of the top derate the partitions' early delays to 0.855 to
  repair against that (dc6e953), while sign-off reads the views as written
  (runs/pass_6.rst).
- `final.tcl` passes the physical-only cells to `write_verilog
  -remove_cells`, yet the routed netlists still list the tap and filler
  cells; the gate-level checks leave them out by name.
- Two makes of the two revisions started together both saw the shared scan
  netlist's digest change and redid scan insertion once; the netlist came
  out byte-identical, but the digest of a shared netlist is not locked.
- Two mutants survive in the top's run: the partition's `slot_beat0` and
  `~xb_kill` in column 2's transfer term, both redundant logic
  (doc/spec.rst, RTL freeze).

## Release 1.0

Not made. A release run is `make signoff` for both revisions from a clean
clone; it needs a signed-off top of both revisions, and the top of B is not
signed off (`signoff-top-b2`, whose signal routing on M8 breaks the
requirements; no route of B on M2 to M7 exists). `signoff run --release`
passes at `mld_port` in both revisions (`release-port-a`,
`release-port-b`, layouts of `port-a-s8` and `port-b-s4`) and at `mld_top`
in revision A (`release-top-a`, layout of `top-a-20`, configuration of
7e35bee: SIGNOFF PASS, 30 checks pass, 4 not applicable). `make signoff
REV=a` from a clean clone was not run: the top's detailed route takes
about two hours and its four ECO passes about three at 12 threads, and
its global route in `top-a-14` ran at 4 threads.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `mld_pkg.sv` holds `NUM_LDS` |
| `sim/` | our own simulation models of the kit SRAMs and clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | decode cases from the model, and the scan-shift and four-state reset simulations |
| `flow/` | Yosys and OpenROAD scripts per stage, settings and the SDC of each level |
| `designs/`, `signoff/` | what the sign-off command reads, with the locked limits |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and
GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Use

    make ci                                  # test command: the checks of every landing
    make place LEVEL=mld_port REV=a          # synthesis, scan, floorplan, grid, placement
    make place LEVEL=mld_top REV=b           # builds the partition's views of the same revision first
    make gds LEVEL=mld_port REV=a            # on to clock tree, routes, ECO, extraction and GDS
    make views LEVEL=mld_port REV=a          # LEF and Liberty at SS, TT and FF, from the routed block
    make hand-off LEVEL=mld_top REV=a NUM_THREADS=12   # views, SDC per mode and corner, SPEF per corner and GDS
                                             # (the top takes four ECO passes, ECO_PASSES=4, and was routed at 12 threads)
    make scan-sim reset-sim                  # scan shift and four-state reset on the scan netlists
    make scan-sim reset-sim REV=a            # the same on the routed netlists of revision a
    make signoff REV=a                       # both levels, signoff run at each, then the own checks

`build/` may be a link to a cache folder. Each stage is redone when the content
of its inputs changes, and `NUM_THREADS` (default 4) pins the thread count.

## Hand-off

`make hand-off LEVEL=L REV=R` (and `make signoff REV=R`, for both levels)
leaves the hand-off files of level `L` and revision `R` here; nothing built
is committed:

| file | where |
|---|---|
| GDS | `build/L-R/final.gds` |
| LEF abstract | `build/L-R/views/L.lef` |
| Liberty at SS, TT and FF, each written in a session of its own without a driver on the clock | `build/L-R/views/L_slow.lib`, `L_typical.lib`, `L_fast.lib` |
| insertion delay of the registers per corner | `build/L-R/views/L_slow.latency` and so on |
| final netlist | `build/L-R/final.v` |
| SPEF per corner (one extraction: ASAP7 has one set of RC rules) | `build/L-R/views/L_SS.spef`, `L_TT.spef`, `L_FF.spef` |
| SDC per mode and corner, each with that corner's SRAM derates | `build/L-R/views/L_func_SS.sdc`, `L_func_TT.sdc`, `L_func_FF.sdc`, `L_shift_SS.sdc`, `L_shift_TT.sdc`, `L_shift_FF.sdc` |
| DEF | `build/L-R/final.def` |
