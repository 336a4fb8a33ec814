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
the white areas are the five SRAMs (run `route-1`).*

![mld_top revision A, routed](runs/mld_top-a22_route.png)

*`mld_top` revision A after routing and six ECO passes, metal layers M2 to
M7, with the eight partitions above the crossbar strip (run `top-a-22`,
signed off in `signoff-top-a13`). The global-route demand of its layout is
in [runs/mld_top-a21_congestion.png](runs/mld_top-a21_congestion.png).*

## Status

The figures here come from runs of commits up to a0c40c8; ecbae16 holds
the flow of the top's current layout (`top-a-22`), and the records were
last written at the commit that adds this sentence. Each figure names its run, and the run
table (runs/runs.rst) gives the commit that each run built; run records are
runs/first_pass.rst, runs/pass_2.rst to runs/pass_16.rst, runs/top_ir.rst
and runs/own_checks.rst. Every open item stands in `signoff/pending`.

Both revisions of `mld_port` sign off (`SIGNOFF PASS`). Their RTL has been
frozen since d0d11e1, and their flow has not changed since the layouts of
`signoff-port-a9` and `signoff-port-b9`; on a new machine both were built
again from the committed files (`port-a-s17`, `port-b-s17`) and sign off
again with the same figures. The GDS stage now goes by content and writes
no time stamps (963e524), and each partition is signed off on the GDS that
the top takes (`signoff-port-a11`, `signoff-port-b11`).

The top's RTL changed at 38b90d2: outputs 0 and 1 of the crossbar arbiter
now pick only with a fabric credit left for the clock in which the pick
commits, where before a pick that the credit check dropped still held its
partition and output (doc/spec.rst, Arbiter). Its constraints changed at
f2dd8ae (no driver on the clock ports while a timing view is written), and
the hand-off SDC is written per mode and corner. Revision A of the top signs off at this RTL
(`signoff-top-a13`, `SIGNOFF PASS`, 29 checks) on the layout of `top-a-22`:
`top-a-21`'s detailed route and ECO passes 1 to 4 (runs/pass_14.rst),
then pass 5, which puts a repeater on each clock net whose far loads
switched slower than 256 ps, and pass 6, which repairs the one hold path
that pass 5 left (runs/pass_15.rst). Setup reads +15.0 ps and hold
+5.6 ps, port skew 40.0 ps at FF and no pin is over the slew limit. Flat
timing across both levels passes (`own-checks-a9`).

The top of B has never been signed off: its only detailed route put signal
nets on M8 (`top-b-9`), and its best global route on M2 to M7 before this
RTL read -68.5 ps at SS (`top-b-14`, RTL 3bcdc16). B's global-route stage
at this RTL (`top-b-16`) ends with no overflow at setup +0.26 ps at SS,
hold -34.3 ps and 24 slew pins. Its detailed route from that database
(`top-b-17`, runs/pass_16.rst) keeps every signal on M2 to M7 and ends
with 0 markers after 46 iterations; routed, before repair, it reads
-175.7 ps at SS and hold -25.7 ps. Its first ECO pass had not ended when
these figures were written, and sign-off of B's top was not reached.

| target | specification | measured | run |
|---|---|---|---|
| function group of the top: bench, coverage, mutants | pass | pass: 12 runs, 16 items; lines 99.7%, branches 99.4%; mutants 29 of 30 and 19 of 20 | `fn-2` (bench of 4ff3946), `signoff-top-a13` |
| sustained throughput, workload run (every host keeps 8 requests waiting over its 4 LDs and sends them to the four ports in turn, each a write with a chance of one half; the fabric returns each credit 1 to 4 cycles after its transfer) | 4,000 fabric transfers per 1,000 cycles | 4,000 | `fn-2` |
| credit loop after a drought, ports 0 / 1 / 2 / 3 | 9 / 9 / 8 / 8 cycles | at most 9 / 9 / 8 / 8 over 56 single returns each (xbar run) | `fn-1` |
| one host alone on port 1, 2 or 3 while port 0 has no credit | the rate with port 0 idle | equal: port 1 50% (reads) and 75% (half writes), ports 2 and 3 75% and 100% (starve run) | `fn-1` |
| header in to header SRAM write | 8 cycles or fewer | 8 (stages I0 to Q8) | by construction, doc/spec.rst |
| `mld_port` A, sign-off | SIGNOFF PASS | PASS, 28 checks on the GDS that the top takes; release run PASS on the layout of `port-a-s8` | `signoff-port-a11`, `release-port-a` |
| `mld_port` A, setup / hold WNS func SS / TT / FF | 0 or better (6 ps of hold kept at FF for flat timing) | setup +31.2 / +211.5 / +252.0 ps, hold +28.6 / +18.1 / +8.8 ps (shift the same) | `signoff-port-a10` |
| `mld_port` A, DRC and router markers, static IR drop, power (workload, TT) | none, none, 1% (share of 3%) | 0, 0, 0.42%, 38.2 mW (SRAMs 27.6 mW) | `signoff-port-a10` |
| `mld_port` A, clock slew, port skew | 60 ps, 50 ps | 48.7 ps, 20.2 ps | `signoff-port-a8` |
| `mld_port` A, die area, utilization | at most 10,700 um2 | 10,614 um2 (72 x 147.42 um), 51.0% | `signoff-port-a8` |
| `mld_port` B, sign-off | SIGNOFF PASS | PASS, 28 checks on the GDS written without time stamps; release run PASS on the layout of `port-b-s4` | `signoff-port-b11`, `release-port-b` |
| `mld_port` B, setup / hold WNS func SS / TT / FF | 0 or better | setup +42.7 / +195.1 / +235.6 ps, hold +26.0 / +17.3 / +8.0 ps | `signoff-port-b10` |
| `mld_port` B, DRC and router markers, static IR drop, power | none, none, 1% | 0, 0, 0.42%, 38.3 mW | `signoff-port-b10` |
| `mld_port` B, die area, utilization | at most 9,740 um2, 56% within a point | 9,642 um2 (72 x 133.92 um), 56.5% | `signoff-port-b4` |
| SRAM power counted for IR, per partition | at least 4 mW | 5.51 to 5.52 mW (Liberty, workload) | `signoff-port-5`, `ir_split.py` |
| pin comparison, A against B | pass | `mld_port` pass, 802 signal pins; `mld_top` pass, 4,319 signal pins, final databases of `top-a-s10b` and `top-b-9` | `pins-port-1`, `pins-top-2` |
| `mld_top` A, sign-off | SIGNOFF PASS | PASS, 29 checks, 4 not applicable (frozen, antenna, rebuilt, faults); release run PASS | `signoff-top-a13` (layout of `top-a-22`, RTL 38b90d2, flow ecbae16), `release-top-a2` |
| the same, setup / hold WNS func SS / TT / FF | 0 or better | setup +15.0 / +188.0 / +276.6 ps, hold +22.3 / +11.5 / +5.6 ps, TNS 0; shift setup +471.0 / +602.0 / +679.6 ps, hold the same | `signoff-top-a13` |
| the same, slew and capacitance, port skew SS / TT / FF, clock slew | none over, 50 ps, 60 ps | no pin over (worst 262.1 ps at FF against 320 ps), 22.7 / 31.4 / 40.0 ps, 53.9 ps | `signoff-top-a13` |
| the same, router markers, DRC, LVS, static IR drop, power | none, none, clean, 2% (share of 3%) | 0, 0, clean, 1.69% (2.10% with the partition's 0.42%), 316.6 mW | `signoff-top-a13`, `ir_split.py` on it and `signoff-port-a11` |
| the same, flat timing across both levels, func SS / FF | 0 or better | setup +20.4 / +270.7 ps, hold +17.9 / +5.4 ps; shift hold +22.3 / +5.4 ps | `own-checks-a9` |
| the same, partition clock arrival off the top's mean | 30 ps (ours) | -4.3 to +9.3 ps at SS, +1.3 to +12.0 ps at FF | `own-checks-a9` |
| `mld_top` A, die area | at most 136,100 um2 | 136,037 um2 (670 x 203.04 um) | floorplan, `signoff-top-a13` |
| `mld_top` B, sign-off | SIGNOFF PASS | not reached: global route +0.26 ps at SS, hold -34.3 ps, no overflow; detailed route on M2 to M7 with 0 markers, -175.7 ps at SS and hold -25.7 ps before repair; ECO passes unfinished | `top-b-16`, `top-b-17` |
| `mld_top` B, die area | at most 123,850 um2 and 91% of A's height | 123,012 um2 (670 x 183.6 um, 90.4% of A's height) | floorplan, `signoff-top-b1` |
| cells per partition | about 22,000 | 22,891 synthesized (signoff's count), 26,731 routed with taps | `signoff-port-a7` |
| top-level cells of its own | about 18,000 | 30,864 synthesized (22,118 in the eight crossbar stages) | `make synth` at 38b90d2 |
| SRAMs | 40 | 40 (5 per partition) | |
| SLVT share | 28% of cells or less | partition 10.1%; top of A 6.7% routed (`top-a-22`) | `layout_figures.tcl` on `port-a-s6` and `top-a-22` |
| channels between partitions | 12 um or less | 10 um | floorplan |
| scan chains flushed, control outputs known after reset | own scripts | 10 chains pass, 13 outputs known, on the scan netlists of 38b90d2 and on the routed netlists of A | `sims-s17`, `sims-a22` |

## Closed

The specification, interface specification, design review and integration
notes; the Python reference model and its decode cases; the full-size RTL
of both levels with `NUM_LDS` set from the cell count, the partition frozen
at d0d11e1 and the top at 38b90d2 (doc/spec.rst, RTL freeze); the
testbench with its twelve runs, coverage and mutants, and its checks of
the credit loop and of a lone host's rate beside a port without credits;
constraints by level and mode; the flow from synthesis to GDS, views and
the hand-off files (`make hand-off`); both revisions of the partition,
signed off and release-checked, with their pins compared; and CI.

## Open

- The top's ECO passes after detailed route were shaped on the layouts of
  the RTL before (`top-a-15` to `top-a-20`, runs/pass_11.rst to
  runs/pass_13.rst) and took `top-a-21` to sign-off only with a fifth and
  a sixth pass (runs/pass_15.rst). Their reroutes lose setup against the
  repairs' estimates, because the estimate reads nets of many loads low
  and long nets on upper layers high, and global route's estimate reads
  the M4 and M6 chain wires about 15% low. A clock net that a pass edits
  is estimated on M5, so hold on its registers moves after the reroute
  (6.4 ps short after pass 5).
- The top of revision B has never had a detailed route on M2 to M7, which
  the requirements ask for (M8 and M9 carry power only). Its best global
  route on M2 to M7 read -68.5 ps at SS, TNS -0.23 ns, hold -18.9 ps with no
  overflow (`top-b-14`, RTL 3bcdc16; runs/pass_8.rst to runs/pass_10.rst
  give the three attempts and the cause, B's strip 11% shorter for the same
  chains). Its only detailed route (`top-b-9`) routed 3,302 signal nets on
  M8 and fails sign-off on them (`signoff-top-b2`). At this RTL, B has
  placement, clock tree and global route (`top-b-16`: no overflow, setup
  +0.26 ps at SS, hold -34.3 ps, 24 slew pins). Its detailed route
  (`top-b-17`) ends with 0 markers and reads -175.7 ps at SS and hold
  -25.7 ps before repair; its first ECO pass had not ended when these
  figures were written, and no later pass, final stage or sign-off of
  B's top has run at this RTL, and flat timing of B stands failed on the old
  layout (`own-checks-b1`).
- A write that starts at the 1st or 2nd `apb_clk` edge after `apb_rst_n`
  falls reaches the partition twice with the same data, and a zero-wait
  access there completes during the reset (doc/interface.rst, Resets;
  `probe-s17`). The interface specification states it, and the RTL is
  unchanged.
- The partition views give one clock-to-output delay for early and late
  timing, 17 ps above the flat path at FF on the worked path; the flow's
  sessions of the top derate the partitions' early delays to 0.855 to
  repair against that, while sign-off reads the views as written
  (runs/pass_6.rst).
- `final.tcl` passes the physical-only cells to `write_verilog
  -remove_cells`, yet the routed netlists still list the tap and filler
  cells; the gate-level checks leave them out by name.
- The digest of the netlist that both revisions share is not locked, so two
  makes started together can both redo synthesis or scan insertion. It
  happened twice, and both times the netlist came out byte-identical
  (runs/pass_14.rst).
- Two mutants survive in the top's run: the partition's `slot_beat0` and
  `~xb_kill` in column 2's transfer term, both redundant logic
  (doc/spec.rst, RTL freeze).

## Release 1.0

Not made. A release run is `make signoff` for both revisions from a clean
clone, and it needs a signed-off top of both revisions. The top of A signs
off at this RTL, also under the release bars (`signoff-top-a13`,
`release-top-a2`), and the top of B does not.
`signoff run --release` passes at `mld_port` in both revisions
(`release-port-a`, `release-port-b`).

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
                                             # (the top takes six ECO passes, ECO_PASSES=6; top-a-21 was routed and
                                             # took passes 1 to 5 at 12 threads, pass 6 at NUM_THREADS=6; its third
                                             # pass ran with ECO3_ROUTE_EXTRA_NETS=net23883, the net that its first
                                             # route stopped on, which changes only the run time)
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
