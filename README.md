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
off: its last `signoff run` (`signoff-top-1`) is of the first pass, and the
rebuilt top (chain crossbar with self-clearing chain registers, RTL
3bcdc16) has been routed with 0 router markers (`top-a-s7d`, 12 passes of
the detailed router). Its ECO repaired setup and hold on extracted
parasitics, but the reroute of only the touched nets failed and was
stopped, so the top has no GDS or `signoff run` yet (runs/pass_4.rst). The top of revision B is not built. Records:
runs/first_pass.rst, runs/pass_2.rst, runs/pass_3.rst, runs/pass_4.rst,
runs/top_ir.rst, runs/own_checks.rst and [the run table](runs/runs.rst).
Integration notes are in doc/integration.rst. Every miss stands in
`signoff/pending`.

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
| `mld_top` A, sign-off | SIGNOFF PASS | FAIL on the first pass; the rebuilt top not yet run | `signoff-top-1` (RTL d0d11e1) |
| `mld_top` A, setup / hold WNS, first pass | 0 or better | -290.6 / -36.5 ps | `signoff-top-1` |
| `mld_top` A, global route of the chain crossbar | no overflow, strip spread along the row | 0 overflow with 45% of M2 and 15% of M3 held back; 4 to 17% of the strip's cells per tenth of the row ([map](runs/mld_top-a_congestion.png)) | `top-a-s7d` (flow c28ae62, RTL 3bcdc16) |
| `mld_top` A, setup / hold WNS at global route | 0 or better | setup +0.015 ps after repair on the route's parasitics; -75.8 ps (TNS -1.51 ns) and hold -61.9 ps after the full reroute that follows | `top-a-s7d` |
| `mld_top` A, hold buffers | what the worked host-input path explains | 5,892 (1,671 at the tree, 4,221 at global route), 399 of them on partition host inputs; not yet explained | `top-a-s7d` |
| `mld_top` A, detailed route | 0 markers | 0 router markers after 12 passes (32,891 after the first; 80,757 in `top-trial`) | `top-a-s7d` (flow c28ae62) |
| `mld_top` A, static IR drop | 2% (share of 3%) | 5.52% first pass; 2.58 / 2.90% (VDD / VSS) with the new top grid, 1.36 / 1.70% estimated with the wider partition straps; signoff's figure needs a routed top | `signoff-top-1`, `ir-7`, `ir-8` |
| flat timing across both levels, func SS / FF | 0 or better | setup -550.4 / -180.7 ps, hold -20.0 / -54.3 ps (first pass) | `own-checks-1` |
| partition clock arrival off the top's mean | 30 ps (ours) | 73.9 ps first pass; -1.3 to +2.8 ps at SS and +10.6 to +16.5 ps at FF on the global route's wires | `own-checks-1`, `top-a-s6` |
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
| scan chains flushed, control outputs known after reset | own scripts | 10 chains pass; 13 outputs known | `make scan-sim`, `make reset-sim` at 3bcdc16 |

## Closed

The specification, interface specification, design review (with the
second review's C1 to C5) and integration notes; the Python reference model
and its decode cases; the full-size RTL of both levels with `NUM_LDS` set
from the cell count, the partition frozen at d0d11e1 and the top at 3bcdc16
(doc/spec.rst, RTL freeze); the testbench with its twelve runs, coverage and
mutants; constraints by level and mode; the flow from synthesis to GDS and
views; both revisions of the partition at their final outlines, signed off,
with their pins compared; the scan-shift and reset simulations; and CI.

## Open

- The top of revision A is not closed. The chain crossbar's registers now
  clear themselves, so no valid bit masks a payload (RTL 3bcdc16), and the
  top's global route holds back M2 and M3 tracks for pin access, where the
  trial detailed route had failed. `top-a-s7d` reached global route with
  no overflow and setup met on the repair's parasitics, and its detailed
  route ended with 0 router markers. The full reroute after repair leaves
  setup -75.8 ps and hold -61.9 ps on the global route's parasitics, and
  -147.7 / -55.3 ps extracted. The ECO repaired both (+0.1 / +3.0 ps before
  rerouting), but its reroute of only the touched nets counted over three
  million markers and was stopped; `eco.tcl` now routes the whole top
  again, as the partition does. ECO,
  `signoff run` (timing, DRC, LVS, IR of the new grid), flat timing and the
  clock-level check of the rebuilt top are still to run.
- Hold buffers at the top rose to 5,892 (`top-a-s7d`) from 870
  (`top-a-s6`), 399 of them on partition host inputs; the cause is not yet
  worked through.
- The top's own registers still spread too far for the 30 ps port skew on
  the last measurement (`top-a-s6`); not measured on the new tree.
- A lower placement density at the top was tried and failed (`top-a-s7a`,
  runs/pass_4.rst).
- Two mutants survive in the top's run: the partition's `slot_beat0` and
  `~xb_kill` in column 2's transfer term, both redundant logic
  (doc/spec.rst, RTL freeze).
- Revision B of the top waits for the top of A, and with it the top's pin
  comparison and the release.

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
    make views LEVEL=mld_port REV=a          # partition LEF and Liberty at SS, TT and FF, from the routed block
    make scan-sim reset-sim                  # scan shift and four-state reset on the scan netlists
    make scan-sim reset-sim REV=a            # the same on the routed netlists of revision a
    make signoff REV=a                       # both levels, signoff run at each, then the own checks

`build/` may be a link to a cache folder. Each stage is redone when the content
of its inputs changes, and `NUM_THREADS` (default 4) pins the thread count.
