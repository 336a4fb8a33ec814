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

## Status

The README is at the commit that last changed it; each row names its run
and the commit that the run built. Both revisions of `mld_port` sign off
(`SIGNOFF PASS`, runs `signoff-port-a7` and `signoff-port-b3`, rebuilt from
an empty build folder on flow c65981d). The top of revision A is not signed
off. Its rebuilt layout (chain crossbar with self-clearing chain
registers, RTL 3bcdc16; ECO run `top-a-s9`) passes LVS, IR drop, power,
equivalence and the function checks in `signoff-top-a2`, and misses setup
by 99.2 ps at SS, hold by 1.0 ps at FF, port skew, clock slew, 80 pins of
data slew, one routing marker and one DRC rule. A threshold-voltage stage
after the ECO (`top-a-s9 eco_vt2`) brings that to setup -15.3 ps at SS on
4 endpoints with hold met everywhere (`signoff-top-a3`, whose IR, clock
and routing checks had not reported at this commit). The
top of revision B is placed and has a clock tree, but its global route
needed long detours and was stopped (`top-b-4`); its congestion is mapped
(`top-b-5`). Records: runs/first_pass.rst, runs/pass_2.rst to
runs/pass_5.rst, runs/top_ir.rst, runs/own_checks.rst and [the run
table](runs/runs.rst). Integration notes are in doc/integration.rst. Every
miss stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| `mld_port` A, sign-off | SIGNOFF PASS | PASS, 28 checks, 6 not applicable | `signoff-port-a7` (layout of flow c65981d, RTL d0d11e1) |
| `mld_port` A, setup WNS func SS / TT / FF | 0 or better | +32.0 / +206.1 / +248.4 ps | `signoff-port-a7` |
| `mld_port` A, hold WNS func SS / TT / FF | 0 or better (6 ps kept at FF for flat timing) | +29.3 / +18.1 / +7.7 ps (shift the same) | `signoff-port-a7` |
| `mld_port` A, DRC and router markers | none | 0 and 0 | `signoff-port-a7` |
| `mld_port` A, static IR drop | 1% (share of 3%) | 0.37% | `signoff-port-a7` |
| `mld_port` A and B, SRAM power counted for IR | at least 4 mW each | 5.51 to 5.52 mW (Liberty, workload) | `signoff-port-5`, `ir_split.py` |
| `mld_port` A, power (workload, TT) | | 38.2 mW, SRAMs 27.6 mW | `signoff-port-a7` |
| `mld_port` A, clock slew, port skew | 60 ps, 50 ps | 48.7 ps, 20.1 ps | `signoff-port-a7` |
| `mld_port` A, die area | at most 10,700 um2 | 10,614 um2 (72 x 147.42 um) | `signoff-port-a7` |
| `mld_port` B, sign-off | SIGNOFF PASS | PASS, 28 checks, 6 not applicable | `signoff-port-b3` (layout of flow c65981d) |
| `mld_port` B, setup / hold WNS func SS / TT / FF | 0 or better | setup +39.3 / +195.3 / +235.7 ps, hold +26.5 / +17.1 / +7.9 ps | `signoff-port-b3` |
| `mld_port` B, DRC, router markers, IR drop, power | none, none, 1%, | 0, 0, 0.37%, 38.3 mW | `signoff-port-b3` |
| `mld_port` B, die area | at most 9,740 um2 | 9,642 um2 (72 x 133.92 um) | `signoff-port-b3` |
| partition utilization, revision B | 56% within a point | 56.5% (signoff's count); A 51.0% | `signoff-port-b3`, `signoff-port-a7` |
| pin comparison, `mld_port` A against B | pass | pass, 802 signal pins | `pins-port-1` |
| pin comparison, `mld_top` A against B | pass | not run: no top of B | |
| `mld_top` A, sign-off | SIGNOFF PASS | FAIL: 22 checks pass (LVS, IR, power, equivalence, bench, mutants among them); timing, routing, DRC, clocks and slew open | `signoff-top-a2` (layout of `top-a-s9`, flow 9643557 with b0d23af, RTL 3bcdc16) |
| `mld_top` A, setup WNS func SS / TT / FF | 0 or better | -15.3 ps at SS on 4 endpoints (TNS -38.3 ps), TT and FF pass; -99.2 / +145.6 / +263.2 ps before the threshold-voltage stage | `signoff-top-a3` (layout of `top-a-s9 eco_vt2`, flow 512bb3e); `signoff-top-a2` |
| `mld_top` A, hold WNS func SS / TT / FF | 0 or better | passes at every corner in both modes; +6.3 / +5.6 / -1.0 ps before the threshold-voltage stage | `signoff-top-a3`; `signoff-top-a2` |
| `mld_top` A, router markers, DRC | none, no rule beyond a stock block's | 1 M4 end-of-line marker; 493 M4.W.3 markers inside the partitions' outlines | `signoff-top-a2` |
| `mld_top` A, LVS, power | clean, | no short or open; 316.3 mW (workload, TT) | `signoff-top-a2` |
| `mld_top` A, port skew SS / TT / FF, clock slew | 50 ps, 60 ps | 84.6 / 56.3 / 49.9 ps; 225.1 ps on 200 clock pins (`apb_clk`) | `signoff-top-a2` |
| `mld_top` A, pins over the slew limit SS / TT / FF | none | 34 / 26 / 46 | `signoff-top-a2` |
| `mld_top` A, die area | at most 136,100 um2 | 136,040 um2 (670 x 203.04 um) | `signoff-top-a2` |
| `mld_top` A, global route of the chain crossbar | no overflow, strip spread along the row | 0 overflow with 45% of M2 and 15% of M3 held back; 4 to 17% of the strip's cells per tenth of the row ([map](runs/mld_top-a_congestion.png)) | `top-a-s7d` (flow c28ae62, RTL 3bcdc16) |
| `mld_top` A, setup / hold WNS at global route | 0 or better | setup +0.015 ps after repair on the route's parasitics; -75.8 ps (TNS -1.51 ns) and hold -61.9 ps after the full reroute that follows | `top-a-s7d` |
| `mld_top` A, hold buffers | what the worked host-input path explains | 5,892 (1,671 at the tree, 4,221 at global route), 1,930 of them on host-input paths; explained by the partitions' clock branches (host inputs keep 4 to 6 ps of hold slack at FF with a partition on the top's mean) | `top-a-s7d`, runs/pass_5.rst |
| `mld_top` B, hold buffers at the tree | | 644, 29 of them on host-input paths, with repeated partition branches | `top-b-4` (flow 05727c1) |
| `mld_top` A, detailed route | 0 markers | 0 router markers after 12 passes (32,891 after the first; 80,757 in `top-trial`) | `top-a-s7d` (flow c28ae62) |
| `mld_top` A, ECO reroute | 0 markers | 0 router markers after 10 passes (`top-a-s9`); in `top-a-s8` 6 M1 markers on 49 overlapping resized cells | `top-a-s9` (flow 9643557 with b0d23af), `top-a-s8` |
| `mld_top` B, placement and global route | no overflow | placed at density 0.65 (40,956 cells, 68.1%, SLVT 4.2%); 0 overflow only after 41 extra iterations, setup -1,329 ps before repair, stopped | `top-b-3`, `top-b-4` (flow 05727c1) |
| `mld_top` A, static IR drop | 2% (share of 3%) | 1.35 / 1.69% (VDD / VSS); with the partition's 0.37%, 2.06% of 3% | `signoff-top-a2`, `ir-split-a1` |
| flat timing across both levels, func SS / FF | 0 or better | setup +6.6 / +272.7 ps, hold -16.9 / -18.7 ps; shift passes | `own-checks-a3` (layout of `top-a-s9 eco_vt2`) |
| partition clock arrival off the top's mean | 30 ps (ours) | at SS u_port1 -32.0 ps and u_port2 -28.5 ps, the others -9.0 to +14.9 ps (fails on u_port1); B's tree -15.2 to -9.2 ps at SS and -1.6 to +4.2 ps at FF on the placement's estimate | `own-checks-a3`, `top-b-4` |
| top registers' clock arrival off their mean | 30 ps at the port registers | -22 to +43 ps at SS (5th to 95th percentile), latest +69 ps; not yet met | `top-a-s6` |
| sustained throughput | 4,000 fabric transfers per 1,000 cycles | 4,000 | `signoff-port-a7`, `ci-9` |
| header in to header SRAM write | 8 cycles or fewer | 8 (stages I0 to Q8) | by construction, doc/spec.rst |
| cells per partition | about 22,000 | 22,891 synthesized (signoff's count), 26,731 routed with taps | `signoff-port-a7` |
| top-level cells of its own | about 18,000 | 30,804 synthesized with the chain crossbar (21,118 in the eight stages) | synthesis at 3bcdc16 |
| SRAMs | 40 | 40 (5 per partition) | |
| SLVT share | 28% of cells or less | partition 10.1%, top 4.2% placed | `layout_figures.tcl` on `port-a-s6`; placement report of `top-a-s7d` |
| channels between partitions | 12 um or less | 10 um | floorplan |
| mutants caught | 85% of 30, 70% of 20 | partition 29 of 30, 20 of 20; top 29 of 30, 19 of 20 | `signoff-port-a7`, `ci-9` |
| RTL line and branch coverage | 90% | top 99.7% and 99.4% | `ci-9` |
| scan chains flushed, control outputs known after reset | own scripts | 10 chains pass; 13 outputs known; the same on the routed netlists of both levels of A; on the routed partition of B, 4 chains and 7 outputs | `make scan-sim`, `make reset-sim` at 3bcdc16; `REV=a` (`sims-final-2`, 0e9dd4f); `--rev b` on `mld_port` (`sims-final-1`) |

## Closed

The specification, interface specification, design review (with the
second review's C1 to C5) and integration notes; the Python reference model
and its decode cases; the full-size RTL of both levels with `NUM_LDS` set
from the cell count, the partition frozen at d0d11e1 and the top at 3bcdc16
(doc/spec.rst, RTL freeze); the testbench with its twelve runs, coverage and
mutants; constraints by level and mode; the flow from synthesis to GDS and
views; both revisions of the partition at their final outlines, signed off,
with their pins compared; the scan-shift and reset simulations, on the
scan netlists and on the routed partition netlists; the top's grid, whose
static IR drop now sits within its 2% share, and the top's LVS, both in
`signoff-top-a2`; and CI.

## Open

- The top of revision A is not closed (`signoff-top-a2`, runs/pass_5.rst).
  The ECO repairs setup to +10.1 ps and hold to +3.0 ps on the routed
  wires, but the full reroute that follows costs about 110 ps of setup and
  brings back 80 pins of slew. The threshold-voltage stage (512bb3e)
  takes setup to -15.3 ps and hold to +0.5 ps without a route; the rest
  needs larger cells and a route of only the touched nets, which failed at
  the top in `top-a-s7d`'s first ECO and was not worked through.
- Clocks of A: the LD reset port registers come early (port skew 84.6 ps at
  SS), and `apb_clk` has 225 ps of slew at TT. The partitions' old clock
  branches put their registers 31.6 ps early to 27.2 ps late about the
  top's mean on the routed wires and cost 1,930 hold buffers on host
  inputs; the repeated branches of dcd903a apply to B and to any rebuild of
  A. On the new top the flat clock-level check fails on `u_port1` (32.0 ps
  early at SS) and flat timing misses hold by 16.9 / 18.7 ps at SS / FF in
  func (`own-checks-a3`); the hold misses were not yet traced.
- One routing marker (M4 beside VDD) and 493 M4.W.3 DRC markers inside the
  partitions' outlines, not yet traced.
- The top of A was built by hand with the Makefile's commands: its ECO
  from a worktree at flow 9643557 with the ECO fix (7b00b99), and its
  threshold-voltage stage, extraction and GDS from main at 512bb3e,
  because main's clock tree changed after A's tree stage. `make` on main
  rebuilds A from the tree stage.
- The top of revision B needs room for the chains: its strip is 11% lower
  than A's, and its first global route overflowed 6,362 horizontal tracks,
  mostly on M6 in the strip and over the partitions (`top-b-5`). Its
  global route cleared that only by long detours (`top-b-4`). Routing,
  ECO and sign-off of B, the top's pin comparison, the views of the top
  and Release 1.0 all wait for it.
- `final.tcl` passes the physical-only cells to `write_verilog
  -remove_cells`, yet the routed netlists still list the tap and filler
  cells; the gate-level checks leave them out by name.
- Two mutants survive in the top's run: the partition's `slot_beat0` and
  `~xb_kill` in column 2's transfer term, both redundant logic
  (doc/spec.rst, RTL freeze).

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
    make hand-off LEVEL=mld_top REV=a        # views, SDC per mode, SPEF per corner and GDS of one level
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
| SDC per mode | `build/L-R/views/L_func.sdc`, `L_shift.sdc` |
| DEF | `build/L-R/final.def` |
