Runs
====

Every run that decided something, newest last. Records: ``sizing.rst``,
``throughput.rst``, ``placement.rst``, ``cts.rst``, ``route.rst``, ``own_checks.rst``, ``first_pass.rst``, ``pass_2.rst``, ``pass_3.rst``, ``pass_4.rst``, ``pass_5.rst``, ``pass_6.rst``, ``pass_7.rst``, ``pass_8.rst``, ``pass_9.rst``, ``pass_10.rst``, ``pass_11.rst``, ``pass_12.rst``, ``pass_13.rst``, ``top_ir.rst``. Timing is at SS with OCV before clock trees, and worst of SS and FF from
the tree on. Area is the core utilization (cells, taps and SRAMs over the
core) unless the row says otherwise. Overflow and DRC count are blank where
the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level, rev
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``sizing``
     - d4df244, ``NUM_LDS`` 4 to 10
     - ``mld_port``
     - synthesis
     -
     -
     -
     -
     -
     - 23,899 to 30,356 cells
   * - ``bench-1``
     - 81cde1e to a57f129
     - ``mld_top``
     - RTL bench, mutants
     -
     -
     -
     -
     -
     - 25 of 30, 13 of 20 caught
   * - ``bench-2``
     - 1a30e8f
     - ``mld_top``
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     - 29 of 30, 19 of 20 caught; 4,000 per kcycle
   * - ``place-1``
     - working files before e716d03
     - ``mld_port`` A
     - placement
     - +14.8 ps
     - 0
     - +12.2 ps
     - 0 (trial)
     -
     - 52.4%
   * - ``place-1``
     - working files before e716d03
     - ``mld_port`` B
     - placement
     - +19.0 ps
     - 0
     - +11.8 ps
     - 0 (trial)
     -
     - 57.5%
   * - ``place-1``
     - working files before e716d03
     - ``mld_top`` A
     - placement
     - -41.2 ps
     - -41.2 ps
     - +18.4 ps
     - 47,837 (trial)
     -
     - 65.1%
   * - ``place-1``
     - working files before e716d03
     - ``mld_top`` B
     - placement
     - -47.2 ps
     - -47.2 ps
     - +21.1 ps
     -
     -
     - 65.3%
   * - ``place-2``
     - 95ba3bd
     - ``mld_port`` A
     - placement
     - +1.2 ps
     - 0
     - +12.0 ps
     - 
     - 
     - 52.4%
   * - ``place-2``
     - 95ba3bd
     - ``mld_port`` B
     - placement
     - +9.9 ps
     - 0
     - +11.8 ps
     - 
     - 
     - 57.5%
   * - ``place-2``
     - 95ba3bd
     - ``mld_top`` A
     - placement
     - +1.0 ps
     - 0
     - +13.6 ps
     - 
     - 
     - 65.1%
   * - ``place-2``
     - 95ba3bd
     - ``mld_top`` B
     - placement
     - +1.7 ps
     - 0
     - +13.6 ps
     - 
     - 
     - 65.4%
   * - ``ci-1``
     - 95ba3bd
     - both
     - CI on a clean clone
     - 
     - 
     - 
     - 
     - 
     - 7 of 7 steps pass; 29 of 30, 19 of 20 mutants
   * - ``cts-1``
     - 0f9b42c
     - ``mld_port`` A
     - global route
     - -112.6 ps
     - -2,536 ps
     - +18.3 ps
     - 0
     -
     - 27,835 cells
   * - ``route-1``
     - 4cc31e5 (RTL d0d11e1)
     - ``mld_port`` A
     - detailed route
     - +55.5 ps (SS and FF, global route)
     - 0
     - +5.0 ps (SS and FF, global route)
     - 0
     - 0 router markers before the ECO
     - 27,914 cells after the tree
   * - ``route-1``, ECO and final
     - 4cc31e5 (RTL d0d11e1)
     - ``mld_port`` A
     - GDS and views
     - +38.4 ps (SS and FF, extracted)
     - 0
     - +3.6 ps
     - 0
     - 0 router markers; 12 ECO hold buffers
     - 26,449 cells placed with taps
   * - ``signoff-port-1``
     - 6501362
     - ``mld_port`` A
     - ``signoff run``
     - +38.4 ps
     - 0
     - +3.6 ps
     -
     - 0
     - FAIL: mutants 24 of 30, gatesim starve, structure
   * - ``signoff-port-2``
     - c97e92d
     - ``mld_port`` A
     - ``signoff run --record``
     - +38.4 ps
     - 0
     - +3.6 ps
     -
     - 0
     - FAIL: gatesim starve only
   * - ``signoff-port-3``
     - d7f7ea8
     - ``mld_port`` A
     - ``signoff run``
     - +38.4 ps
     - 0
     - +3.6 ps
     -
     - 0
     - SIGNOFF PASS
   * - ``top-route-1``
     - f659b72 (RTL d0d11e1)
     - ``mld_top`` A
     - global route
     - -149.9 ps (SS and FF)
     - -24.8 ns
     - -23.9 ps
     - congestion left after the last incremental route
     -
     - 43,504 cells after the tree
   * - ``ci-2``
     - 06ca92b
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 517 s)
   * - ``top-route-2``
     - ff7ffc0 (RTL d0d11e1)
     - ``mld_top`` A
     - detailed route, 5 passes
     -
     -
     -
     -
     - 34,701 router markers
     -
   * - ``ci-3``
     - 36a63d5
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 622 s)
   * - ``signoff-top-1``
     - 489cb29 (layout of ``top-route-2``)
     - ``mld_top`` A
     - ``signoff run``
     - -290.6 ps (SS)
     - -156.7 ns
     - -36.5 ps (FF)
     -
     - 84,718 router markers; 30,854 deck markers in 268 of 1,340 windows
     - SIGNOFF FAIL: 21 checks pass; crossings (listed since), ir, drc, lvs, clocks, electrical, record fail; routing, slack open
   * - ``top-cross``
     - a6024ff
     - ``mld_top`` A
     - ``signoff run --only crossings``
     -
     -
     -
     -
     -
     - crossings pass, 8 of 8 items
   * - ``own-checks-1``
     - cdd20a1 (outputs of ``signoff-top-1`` and ``signoff-port-3``)
     - both, A
     - flat timing, clock levels, layout figures, IR split
     - -550.4 ps flat (func SS)
     - -153.4 ns
     - -54.3 ps flat (func FF)
     -
     -
     - FAIL: flat timing, clock levels, IR split of the top; layout figures pass
   * - ``ci-4``
     - 9fb48fb
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 508 s)
   * - ``chain-1``
     - 9d6df2c (side branch, not merged)
     - ``mld_top`` A
     - first global route, stopped
     -
     -
     -
     - 1,264 after 2 iterations; still overflowing after 16
     -
     - 22,862 cells synthesized; dropped (``pass_2.rst``)
   * - ``tree-2``
     - 870d6c2 and its trials
     - ``mld_top`` A
     - clock tree
     -
     -
     -
     -
     -
     - partition pin slew 294.0 to 82.8 ps; 3,871 hold buffers
   * - ``grt-adjust-*``
     - 3d6497d with cluster limits
     - ``mld_top`` A
     - first global route, no repair
     - -274.4 ps (none held back)
     - -109.0 ns
     - -138.5 ps
     - 0 with no tracks held back
     -
     - tracks held back: see ``pass_2.rst``
   * - ``top-route-3``
     - 870d6c2 (RTL d0d11e1)
     - ``mld_top`` A
     - global route, stopped by GRT-0228 in setup repair
     - -385.2 ps before repair, -249.9 ps after slew repair
     - -153.5 ns
     - -92.8 ps
     - 0 after 10 extra iterations
     -
     - 43,889 cells after the tree (3,871 hold buffers)
   * - ``ci-5``
     - 782df78
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 464 s)
   * - ``top-route-4``
     - 5ad7669 (RTL d0d11e1)
     - ``mld_top`` A
     - global route with repair
     - -271.0 ps (SS and FF)
     - -70.6 ns
     - -28.0 ps
     - 0 in the first route
     -
     - 9,896 hold buffers (3,871 at the tree, 6,025 at global route)
   * - ``ci-6``
     - e40e0fb
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 480 s)
   * - ``port-a-s5``
     - 9b33b4d
     - ``mld_port`` A
     - ECO (crashed)
     - -206.4 ps
     - -457.0 ns
     - +3.8 ps
     -
     - 0 after route
     - ``scan_en`` timed at 1 ns from 600 ps, a 20-buffer chain into 3,700 scan-enable pins; setup repair crashed (signal 11)
   * - ``port-a-s5b``
     - 9470b47
     - ``mld_port`` A
     - GDS and views
     - +48.4 ps
     - 0
     - +9.3 ps
     -
     - 0
     - 72 x 147.42 um
   * - ``signoff-port-4``
     - 9470b47
     - ``mld_port`` A
     - sign-off
     -
     -
     -
     -
     -
     - FAIL: drc and lvs on a GDS of the old outline (``make views`` writes none); 26 checks pass
   * - ``signoff-port-5``
     - 9470b47
     - ``mld_port`` A
     - sign-off
     - +48.4 ps
     - 0
     - +9.3 ps
     -
     - 0
     - PASS, 28 checks; IR 0.68%, 38.2 mW, 51.0% routed
   * - ``ir-0`` to ``ir-8``
     - 5ef1b54, 44e49ad
     - ``mld_top`` A
     - signoff ir on the first-pass top with each grid
     -
     -
     -
     -
     -
     - 3.32/3.62% (first-pass grid) to 2.58/2.90% (new grid), 1.36/1.70% estimated with 0.216 um partition straps (``top_ir.rst``)
   * - ``cts-probe-1`` to ``-3``
     - 9470b47
     - ``mld_top`` A
     - tree on ``top-route-4``'s placement, before repair
     -
     -
     -
     -
     -
     - partition pins 294 to 298 ps against 300 at SS; 2 host inputs miss hold at FF (-1.0 ps)
   * - ``top-trial``
     - 65920aa with the first trial trees
     - ``mld_top`` A (partition of 72 x 136.08 um)
     - global route with repair
     - -14.5 ps
     - -27 ps
     - -25.9 ps
     - 0
     -
     - chain crossbar; 44,663 cells placed, 1,744 hold buffers at the tree and 2,708 at global route
   * - ``port-a-s6``
     - 5db531a
     - ``mld_port`` A
     - GDS and views
     - +32.0 ps
     - 0
     - +7.7 ps
     -
     - 0
     - 0.216 um straps
   * - ``signoff-port-6``
     - 5db531a
     - ``mld_port`` A
     - sign-off
     - +32.0 ps
     - 0
     - +7.7 ps
     -
     - 0
     - PASS, 28 checks; IR 0.37%, 38.2 mW, 51.0% routed
   * - ``ci-7``
     - 03bc7f0
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 519 s, 8 min 39 s in all)
   * - ``top-a-s6``
     - 8cde766 (RTL 861f190)
     - ``mld_top`` A
     - global route with repair
     - -84.5 ps (SS and FF)
     - -6.85 ns
     - -18.0 ps
     - 0
     -
     - 67.7% with the partitions; 870 hold buffers (696 at the tree, 174 at global route)
   * - ``port-b-s6``
     - 5db531a
     - ``mld_port`` B
     - GDS and views
     - +42.2 ps
     - 0
     - +6.5 ps
     -
     - 0
     - 72 x 133.92 um; 56.5% routed (``layout_figures.tcl``)
   * - ``signoff-port-b1``
     - 5db531a
     - ``mld_port`` B
     - sign-off
     - +42.2 ps
     - 0
     - +6.5 ps
     -
     - 0
     - FAIL: electrical, 5 pins over the 320 ps slew limit at FF (worst 322.5 ps); 27 checks pass; IR 0.37%, 38.3 mW
   * - ``port-a-s7``
     - c65981d
     - ``mld_port`` A
     - GDS and views (new machine, empty build folder)
     - +32.0 ps
     - 0
     - +7.7 ps
     -
     - 0
     - 51.0% routed; ECO added 4 hold buffers
   * - ``signoff-port-a7``
     - c65981d
     - ``mld_port`` A
     - sign-off
     - +32.0 ps
     - 0
     - +7.7 ps
     -
     - 0
     - PASS, 28 checks; figures equal to ``signoff-port-6``
   * - ``port-b-s7``
     - c65981d
     - ``mld_port`` B
     - GDS and views
     - +39.3 ps
     - 0
     - +7.9 ps
     -
     - 0
     - ECO repaired 3 slew misses; 56.5% routed
   * - ``signoff-port-b2``
     - c65981d
     - ``mld_port`` B
     - sign-off
     - +39.3 ps
     - 0
     - +7.9 ps
     -
     - 0
     - FAIL: only the pending row for the slew misses, which had nothing left under it
   * - ``signoff-port-b3``
     - 7943c9a (layout of c65981d)
     - ``mld_port`` B
     - sign-off
     - +39.3 ps
     - 0
     - +7.9 ps
     -
     - 0
     - PASS, 28 checks; IR 0.37%, 38.3 mW, 56.5%
   * - ``pins-port-1``
     - 7943c9a
     - ``mld_port`` A and B
     - pin comparison
     -
     -
     -
     -
     -
     - pass, 802 signal pins
   * - ``top-a-s7a``
     - c65981d (RTL 3bcdc16), density 0.45
     - ``mld_top`` A
     - placement
     - -2,362 ps
     - -3,743 ns
     -
     -
     -
     - 81,991 cells, 40,916 wire buffers; stopped
   * - ``top-a-s7b``
     - density 0.6, a fifth of M4 to M7 held back
     - ``mld_top`` A
     - global route
     -
     -
     -
     - 2,602 after 10 extra iterations
     -
     - stopped
   * - ``ci-9``
     - 84b5906
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 504 s)
   * - ``top-a-s7c``
     - 84b5906 (M2 and M3 held back)
     - ``mld_top`` A
     - global route, hold repair on live route parasitics
     - +0.1 ps before hold repair
     -
     - -48.8 ps before repair
     - 0
     -
     - stopped after 40 minutes in hold repair
   * - ``top-a-s7d``
     - c28ae62 (RTL 3bcdc16)
     - ``mld_top`` A
     - global route with repair on frozen parasitics
     - -75.8 ps after the full reroute
     - -1.51 ns
     - -61.9 ps
     - 0
     -
     - 40,981 cells placed; 1,671 hold buffers at the tree, 4,221 at global route
   * - ``top-a-s7d route``
     - c28ae62 (RTL 3bcdc16)
     - ``mld_top`` A
     - detailed route
     -
     -
     -
     -
     - 0 router markers after 12 passes
     - 1,502,951 um of wire, 799,999 vias
   * - ``ci-10``
     - 998e0d6
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 833 s beside the top's route)
   * - ``top-a-s8``
     - 9643557 (RTL 3bcdc16)
     - ``mld_top`` A
     - ECO on the routed top, full reroute
     - +10.1 ps before the reroute
     - 0 before the reroute
     - +3.0 ps before the reroute
     -
     - 6 router markers (M1) after 64 passes; placement check failed, no database
     - 49 resized cells on locked neighbours; 1,448 cells added, 688 resized
   * - ``top-b-1``
     - 9643557 (RTL 3bcdc16)
     - ``mld_top`` B
     - global placement at 0.60, stopped (GPL-0305)
     -
     -
     -
     -
     -
     -
   * - ``top-b-2``
     - 9643557, density by hand
     - ``mld_top`` B
     - global placement trials at 0.65, 0.70 and without timing-driven resizing
     -
     -
     -
     -
     -
     - 0.65 goes back to its iteration-293 snapshot as A does; the others diverge or stall
   * - ``top-b-3``
     - dcd903a
     - ``mld_top`` B
     - placement; clock tree stopped on an empty arrival
     - 0
     - 0
     -
     -
     -
     - 40,956 cells, 68.1%, SLVT 4.2%
   * - ``top-b-4``
     - 05727c1
     - ``mld_top`` B
     - clock tree with repeated partition branches, then global route
     -
     -
     -
     -
     -
     - partition pins -15.2 to -9.2 ps at SS, -1.6 to +4.2 ps at FF from target (estimate); 644 hold buffers, 29 ahead of host pins
   * - ``top-b-4 grt``
     - 05727c1
     - ``mld_top`` B
     - global route before repair; stopped
     - -1,329.1 ps
     - -364.9 ns
     - -610.4 ps
     - 0 after 41 extra iterations
     -
     - 1,796,041 um of global-route wire (A: 1,607,801)
   * - ``top-b-5``
     - 05727c1
     - ``mld_top`` B
     - global route of ``top-b-4``'s tree, no extra iterations, congestion allowed (diagnosis)
     -
     -
     -
     - 6,362 (M6 4,519, M4 1,011, M2 832)
     -
     - 1,516,303 um of global-route wire; map ``mld_top-b_congestion.png``
   * - ``sims-final-1``
     - 4601428 (merged in 6cf6ab6)
     - ``mld_port`` A and B
     - scan shift and four-state reset on the routed netlists (``--rev a``, ``--rev b``)
     -
     -
     -
     -
     -
     - 4 chains and 7 control outputs pass in each; ``--break`` and ``--no-reset`` fail as they must; 160,312 fillers and 1,631 taps left out by name in A
   * - ``ci-11``
     - 6cf6ab6
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 480 s beside the top's ECO)
   * - ``top-a-s9``
     - 9643557 with b0d23af (branch commit 7b00b99), by hand
     - ``mld_top`` A
     - ECO with resized cells unlocked, full reroute, extraction, GDS
     - -99.2 ps after the reroute (+10.1 before)
     - -3.73 ns
     - -1.0 ps (+3.0 before)
     -
     - 0 router markers after 10 passes
     - 1,448 cells added, 688 resized; 1,505,663 um of wire, 809,710 vias
   * - ``top-a-s9 eco_vt``
     - 3b912b7 (first version), on the database of ``top-a-s9``
     - ``mld_top`` A
     - threshold-voltage ECO
     - -15.3 ps
     - -38.3 ps
     - +0.5 ps
     -
     -
     - 174 cells swapped, 2 of them for hold; its database had lost the router's patches, so it was not used (512bb3e)
   * - ``signoff-top-a2``
     - layout of ``top-a-s9`` before the threshold-voltage stage; configuration of 5504ec7
     - ``mld_top`` A
     - signoff run --record
     - -99.2 ps (SS)
     - -3.73 ns
     - -1.0 ps (FF)
     -
     - 1 routing marker; 493 DRC markers of M4.W.3
     - FAIL: 22 pass; IR 1.35 / 1.69%, LVS clean, 316.3 mW, port skew 84.6 ps, clock slew 225.1 ps
   * - ``ir-split-a1``
     - 5504ec7
     - both, A
     - ir_split.py on ``signoff-port-a7`` and ``signoff-top-a2``
     -
     -
     -
     -
     -
     - pass: 0.37% + 1.69% = 2.06% of 3%, SRAMs 5.51 to 5.52 mW
   * - ``top-a-s9 eco_vt2``
     - 512bb3e, on the database of ``top-a-s9``
     - ``mld_top`` A
     - threshold-voltage ECO in two sessions, extraction, GDS
     - -15.3 ps
     - -38.3 ps
     - +0.5 ps
     -
     -
     - 174 swaps applied to the routed database; 820,179 wires extracted
   * - ``sims-final-2``
     - 0e9dd4f, routed netlists of ``top-a-s9 eco_vt2`` and ``port-a-s7``
     - both, A
     - make scan-sim reset-sim REV=a
     -
     -
     -
     -
     -
     - 10 chains flushed and 13 control outputs known after reset, on the routed netlists of both levels
   * - ``signoff-top-a3``
     - layout of ``top-a-s9 eco_vt2``; configuration of 1b0d402
     - ``mld_top`` A
     - signoff run (not ended when recorded)
     - -15.3 ps (SS, 4 endpoints)
     - -38.3 ps
     - passes
     -
     -
     - slew 35 / 26 / 46 pins over; LVS clean
   * - ``own-checks-a3``
     - 1b0d402
     - both, A
     - flat_runs.py on ``signoff-top-a3``'s netlist and SPEF
     - func SS / FF +6.6 / +272.7 ps
     - 0
     - func SS / FF -16.9 / -18.7 ps; shift +9.0 / +2.1 ps
     -
     -
     - clock_levels at SS: u_port1 -32.0 ps, u_port2 -28.5 ps off the top's mean (limit 30)
   * - ``ci-13``
     - e97c4b4
     - both
     - CI on a clean clone
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (function group 434 s beside the top's sign-off)
   * - ``port-a-s8``, ``port-b-s4``
     - 8b77f6e to cd3848a
     - ``mld_port`` A, B
     - make final views gds: threshold-voltage stage, second ECO pass, final with the via replacement
     - +31.2 / +42.7 ps (flow, SS)
     - 0
     - +8.8 / +8.0 ps
     -
     -
     - threshold-voltage stage 0 swaps; second pass 1 hold buffer each and a full reroute; 477 vias replaced in each
   * - ``signoff-port-a8``
     - layout of ``port-a-s8``; configuration of cd3848a
     - ``mld_port`` A
     - signoff run --record
     - +31.2 ps
     - 0
     - +8.8 ps (FF)
     -
     - 0
     - PASS, 28 checks; IR 0.42%; 38.2 mW; 51.0%
   * - ``signoff-port-b4``
     - layout of ``port-b-s4``; configuration of cd3848a
     - ``mld_port`` B
     - signoff run --record
     - +42.7 ps
     - 0
     - +8.0 ps (FF)
     -
     - 0
     - PASS, 28 checks; IR 0.42%; 38.3 mW; 56.5%
   * - ``release-port-a``
     - layout of ``port-a-s8``
     - ``mld_port`` A
     - signoff run --release
     -
     -
     -
     -
     -
     - SIGNOFF PASS, 29 checks
   * - ``pins-top-1``
     - cd3848a
     - ``mld_top`` A against B
     - compare_pins.tcl on ``top-a-s9``'s final database and the floorplan of B (``top-b-3``)
     -
     -
     -
     -
     -
     - pass, 4,319 signal pins (101 west, 1,306 south, 232 east, 2,680 north)
   * - ``top-a-s10``
     - cabcea6 (SDC of 97e705f)
     - ``mld_top`` A
     - second ECO pass on ``top-a-s9 eco_vt2``; killed in its route by the out-of-memory handler
     -
     -
     -
     -
     -
     - 374 cells added, 95 resized, 135 hold buffers before the kill
   * - ``top-a-s10b``
     - cabcea6 with the SDC of dc6e953
     - ``mld_top`` A
     - second ECO pass, route, threshold-voltage stage, final, GDS
     - -29.0 ps (flow, SS)
     - -41.5 ps
     - -39.7 ps (flow, with the derate of dc6e953)
     -
     - 0 router markers
     - 110 clock delay buffers, 9 leaf buffers moved, 1,064 cells added; repair +20.1 ps, -51.3 ps after the reroute; 86 swaps
   * - ``top-b-6``, ``top-b-7``
     - b11d202, dc6e953
     - ``mld_top`` B
     - placement, GPL-0305 both times
     -
     -
     -
     -
     -
     - first with timing-driven resizing kept (+59.8%), then at the 0.193 stall
   * - ``top-b-8``
     - 2a146aa
     - ``mld_top`` B
     - placement, tree, global route
     - -76.6 ps (route estimate)
     - -1.68 ns
     - -34.8 ps
     - 0 (3 extra iterations)
     -
     - 1,496,634 um; 1,663 hold buffers at the tree; strip cells 4 to 18% per tenth of the row
   * - ``release-port-b``
     - layout of ``port-b-s4``
     - ``mld_port`` B
     - signoff run --release
     -
     -
     -
     -
     -
     - SIGNOFF PASS, 29 checks
   * - ``signoff-top-a4``
     - layout of ``top-a-s10b``; configuration of f44c432
     - ``mld_top`` A
     - signoff run --record
     - -29.0 ps (SS, 3 endpoints)
     - -41.5 ps
     - -39.7 / -37.4 / -40.8 ps (SS / TT / FF)
     -
     - 2 M4.S.1; 1 routing marker
     - SIGNOFF OPEN, 24 checks pass; slew 16 / 13 / 21 pins over; port skew 55.8 ps, clock slew 159.1 ps; IR 1.35 / 1.69%; 317.0 mW; M4.W.3 gone
   * - ``own-checks-a4``
     - f44c432
     - both, A
     - flat_runs.py on the flow netlists and SPEF of ``top-a-s10b`` and ``port-a-s8``
     - func SS / FF -5.3 / +250.3 ps
     - -5.3 ps
     - func SS / FF -39.7 / -44.2 ps; shift -39.7 / -45.2 ps
     -
     -
     - clock_levels at SS: u_port1 -37.7 ps, u_port2 -36.6 ps off the top's mean (limit 30)
   * - ``sims-final-3``
     - f44c432, routed netlists of ``top-a-s10b`` and ``port-a-s8``
     - both, A
     - make scan-sim reset-sim REV=a
     -
     -
     -
     -
     -
     - 10 chains flushed and 13 control outputs known after reset
   * - ``ir-split-a2``
     - 20a7cd7
     - both, A
     - ir_split.py on ``signoff-port-a8`` and ``signoff-top-a4``
     -
     -
     -
     -
     -
     - pass: 0.42% + 1.69% = 2.10% of 3%, SRAMs 5.51 to 5.52 mW
   * - ``ci-15``
     - 8b4fe3e
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``top-b-8 route``
     - 2a146aa
     - ``mld_top`` B
     - detailed route, stopped in its third pass
     -
     -
     -
     -
     - 44,574, then 19,466 markers
     - 6 threads
   * - ``topviews-a-1``
     - badfd37, layout of ``top-a-s10b``
     - ``mld_top`` A
     - views.tcl at SS, TT and FF (a session each, 2 threads), hand_off.tcl per mode
     -
     -
     -
     -
     -
     - LEF, Liberty and SDC written; mean register arrival 509.9 / 390.2 / 323.3 ps at SS / TT / FF
   * - ``ci-16``
     - bc9c932
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``port-b-s9``
     - b421490
     - ``mld_port`` B
     - make hand-off, 4 threads (ECO stages again after the change of eco.tcl)
     - +42.7 ps
     -
     -
     -
     - 0
     - final database, GDS, LEF and Liberty byte-identical to ``port-b-s4``
   * - ``top-b-9``
     - badfd37 (route inputs of 2a146aa)
     - ``mld_top`` B
     - detailed route, 10 threads, 3 h 18 min, 23.8 GB
     - -247.0 ps
     - -48.97 ns
     - -20.5 ps
     -
     - 0 router markers after 27 passes
     - 1,431,968 um of wire
   * - ``top-b-9 fill``
     - b421490
     - ``mld_top`` B
     - make hand-off ECO_PASSES=1 ECO_REPAIR=0, 14 threads: fill only, threshold-voltage stage (1,495 swaps), final, views, GDS
     - -59.8 ps
     - -0.365 ns
     - -20.5 ps
     -
     -
     - the ECO stage's extraction dropped the route's 103,893 patches
   * - ``signoff-top-b1``
     - b421490, layout of ``top-b-9 fill``
     - ``mld_top`` B
     - signoff run --record, -j 12
     - -59.8 ps
     - -0.365 ns
     - -12.4 ps
     -
     - 11,440 routing, 4,748 DRC markers beyond a stock block's
     - SIGNOFF FAIL, 23 checks pass; IR 1.70%, 317.7 mW, 123,012 um2
   * - ``own-checks-b1``
     - b421490, layouts of ``signoff-top-b1`` and ``port-b-s4``
     - both, B
     - flat_runs.py, layout_figures.tcl, ir_split.py (``ir-split-b1``), make scan-sim reset-sim REV=b (``sims-final-b1``), compare_pins.tcl (``pins-top-2``)
     - flat -36.5 ps
     - -117.7 ps
     - flat -23.5 ps
     -
     -
     - clock levels pass (-9.4 to +6.9 ps); 10 chains, 13 outputs, SLVT 8.7%, IR 2.11% of 3%, pins of both levels pass
   * - ``ci-17``
     - a573f67
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``signoff-top-b2``
     - 70e4996, layout of ``top-b-9 fill`` with the patches kept (by hand)
     - ``mld_top`` B
     - signoff run --record, -j 12
     - -59.8 ps
     - -0.365 ns
     - -12.4 ps
     -
     - 0 routing markers; 1,339 M8 spacing (DRC)
     - SIGNOFF FAIL, 24 checks pass, LVS clean; 3,302 signal nets on M8, above the top's M7
   * - ``topviews-b-1``, ``own-checks-b2``
     - 70e4996, layout of ``signoff-top-b2``
     - ``mld_top`` B, both
     - views.tcl per corner, hand_off.tcl per mode; the own checks of ``own-checks-b1`` again
     -
     -
     -
     -
     -
     - mean register arrival 486.0 / 373.5 / 310.9 ps at SS / TT / FF; checks as in ``own-checks-b1``
   * - ``ci-18``
     - d0234df
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``top-b-10`` probes
     - 3ffb1ce with B's signals on M2 to M7, tree of ``top-b-8``
     - ``mld_top`` B
     - global route without timing (``global_route -congestion_iterations``), 4 threads each
     -
     -
     -
     - with no extra iteration 10,001 gcells over (report limit); 60 allowed: 45% of M2 held back clean after more than 80 min, 30% after 18 iterations (15 min), 20% in under 25 min
     -
     - M6 over the partitions counted at 4 of 9 tracks per gcell (resources 2,172,946; 3,320,802 without the partitions)
   * - ``top-b-10``
     - 882059b but one comment of the settings, tree of ``top-b-8`` (by hand, Makefile environment)
     - ``mld_top`` B
     - global route stage on M2 to M7, 30% of M2 held back, 4 threads
     - -276.1 ps (-240.2 ps before repair)
     - -37.9 ns
     - -69.3 ps
     - 0 after 17 extra iterations
     -
     - 1,661,103 um; 5,250 repair buffers, 4,020 hold buffers; 477 slew pins after the full route; no detailed route (timing not nearly met)
   * - ``top-b-10`` repair probe
     - 882059b, ``grt.odb`` of ``top-b-10``
     - ``mld_top`` B
     - routed again, second repair_design and setup repair, routed in full again (probe script, 4 threads)
     - -286.2 ps (-196.5 ps when routed again)
     - -10.4 ns
     - -94.6 ps
     - 0
     -
     - 546 buffers, 244 resized; 320 slew pins; EST-0026 on 119 nets
   * - ``top-b-11``
     - 3ffb1ce with the settings of 882059b but one comment (clean clone, make)
     - ``mld_port`` B, ``mld_top`` B
     - partition views again (byte-identical), top placement
     -
     -
     -
     -
     -
     - GPL-0305: overflow 0.2039 at iteration 360, then rising; ``top-b-8`` had stopped at 0.1997
   * - ``top-b-12``
     - 882059b but one comment of the settings (clean clone, make, 4 threads)
     - ``mld_top`` B
     - placement (overflow 0.22), tree, global route
     - -180.7 ps (-230.1 ps before repair)
     - -11.4 ns
     - -26.7 ps
     - 0 after 12 extra iterations
     -
     - 38,298 cells, 68.3%, SLVT 5.6%; 2,143 hold buffers at the tree, 581 at global route (RSZ-0064, hold left at -62.1 ps on the frozen SPEF); 5,589 repair buffers; 1,638,752 um; 382 slew pins
   * - ``ci-19``
     - 149319c
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``ci-20``
     - b9e646f
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``probe-s11`` first route
     - 882059b with an earlier form of grt_capacity.tcl, tree of ``top-b-12``
     - ``mld_top`` B
     - first global route only, M6 counted at 8 of 9 tracks over the partitions
     - -176.5 ps (before repair)
     -
     - -122.9 ps
     - 0 after 7 extra iterations
     -
     - 1,577,860 um; 3 min 18 s; 7 GRT-0113 underflow warnings (region at the east die edge)
   * - ``probe-s11`` grt
     - 7cf551a (grt.tcl by hand), tree of ``top-b-12``, views of ``port-b-s10``
     - ``mld_top`` B
     - global-route stage to ``repair_design`` and legalization (ended by the machine's restart in setup repair)
     - -136.3 ps
     - -16.2 ns
     - -18.9 ps
     - 0
     -
     - largest legalization displacement 6.4 um
   * - ``port-a-s11``, ``port-b-s11``
     - 7cf551a (make on a new machine, 4 threads; B's second ECO pass and its later stages at 10 threads)
     - ``mld_port`` A and B
     - synthesis to views and GDS
     -
     -
     -
     -
     -
     - rebuilt from committed files after the machine was replaced; signed off the same as before (next rows)
   * - ``signoff-port-a9``
     - layout of ``port-a-s11``; configuration of 7cf551a
     - ``mld_port`` A
     - signoff run
     - +31.2 ps
     - 0
     - +8.8 ps (FF)
     -
     - 0
     - PASS, 29 checks; IR 0.42%; 38.2 mW; the figures of ``signoff-port-a8``
   * - ``signoff-port-b9``
     - layout of ``port-b-s11``; configuration of 7cf551a
     - ``mld_port`` B
     - signoff run
     - +42.7 ps
     - 0
     - +8.0 ps (FF)
     -
     - 0
     - PASS, 29 checks; IR 0.42%; 38.3 mW; the figures of ``signoff-port-b4``
   * - ``top-a-13``
     - 7cf551a (make, 4 threads)
     - ``mld_top`` A
     - placement, tree, global route (stage of 12 min)
     - -39.0 ps (-122.9 ps before repair)
     - -0.52 ns
     - -17.3 ps
     - 0 after 6 extra iterations
     -
     - 1,558,993 um; M6 3,463,787 resources, 21.4% used; 2,022 hold buffers at the tree, 3,226 at global route; 88 repair buffers; 52 slew pins (worst 478 ps, column 0)
   * - ``top-b-13``
     - 7cf551a (make; 4 threads to the partition's first ECO pass, then 10)
     - ``mld_top`` B
     - placement, tree, global route (stage of 1 h 32 min, 1 h 6 min in ``repair_design``)
     - -136.3 ps (-176.5 ps before repair; +0.037 ps after setup repair on the first route's frozen parasitics, before the full route that follows)
     - -16.2 ns
     - -18.9 ps
     - 0 after 7 extra iterations
     -
     - best figure of B on M2 to M7 at global route; 1,577,860 um; M6 3,136,490 resources, 23.0% used; 4,532 repair buffers on 2,365 nets, 424 hold buffers at global route (RSZ-0064 at -43.2 ps); 297 slew pins; strip 3 to 15% per tenth of the row (`map <mld_top-b13_congestion.png>`_)
   * - ``ci-21``
     - 48bc455
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``probe-s12``
     - 401faad, probe script outside the flow, ``grt.odb`` of ``top-b-13``, 4 threads
     - ``mld_top`` B
     - global route again in full, then a second ``repair_design`` and setup repair in the incremental mode and its end (no hold repair, no database written)
     - -12.9 ps (-103.1 ps after the full route, before the second repair)
     - -13.3 ps
     - -15.2 ps
     - 0
     -
     - 766 buffers in 450 nets, 337 resized; 14 slew pins (worst 347.4 ps); 1,640,653 um
   * - ``top-a-14``
     - 5222352 (make, 4 threads; tree of ``top-a-13``)
     - ``mld_top`` A
     - global route with the second round of slew and setup repair (stage of 13 min)
     - +0.13 ps (-39.0 ps after the full route, before the second round)
     - 0
     - -17.3 ps
     - 0 after 6 extra iterations
     -
     - second round: 9 buffers in 80 nets, 76 resized; 9 slew pins (worst 328.4 ps, ``u_cfg.u_east_stage``); the partition's global route ran again and came out byte-identical; strip 4 to 16% per tenth of the row (`map <mld_top-a14_congestion.png>`_)
   * - ``ci-22``
     - 13ce01c
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``top-b-14``
     - 5222352 (make, 3 threads; tree of ``top-b-13``)
     - ``mld_top`` B
     - global route with the second round of slew and setup repair (run of 1 h 32 min)
     - -68.5 ps (-136.3 ps after the full route, as ``top-b-13``; +0.040 ps on the resizer's estimate before the end of the incremental mode)
     - -0.23 ns
     - -18.9 ps
     - 0
     -
     - second round: 774 buffers in 461 nets, 56 resized for slew, 376 resized for setup; 40 slew pins (worst 414.9 ps, column 5's stage); first route and first round equal to ``top-b-13``
   * - ``top-a-15``
     - 5222352 (make, 12 threads; global route of ``top-a-14``)
     - ``mld_top`` A
     - detailed route (2 h 7 min), ECO stage
     - -135.5 ps after the detailed route (extracted, ECO stage's first report)
     - -14.95 ns
     - -20.7 ps
     -
     - 0 router markers
     - ECO: 896 cells added, 717 resized, 3,251 nets touched; setup repair to +9.9 ps and hold to +3.0 ps on the extracted wires before its full reroute
   * - ``probe-s13``
     - 5222352, probe scripts outside the flow, 1 to 3 threads
     - ``mld_top`` A
     - the 30 worst endpoints of ``top-a-15``'s route, and every tenth signal net, estimated on ``top-a-14``'s global route and extracted on ``top-a-15``'s route
     - +6.2 ps estimated, -135.5 ps extracted (worst path)
     -
     -
     -
     -
     - extracted over estimated wire capacitance 1.096 on 5,235 nets (M4 1.16, M6 1.15 by main layer); the 30 paths' stage loads 1.11 and wire delays 1.35
   * - ``ci-23``
     - 80d5646
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``signoff-top-a5``
     - layout of ``top-a-15`` (flow 5222352), configuration of 80d5646
     - ``mld_top`` A
     - signoff run, ``-j 12``
     - -47.8 ps (func SS; TT, FF and shift pass)
     - -131.4 ps
     - -81.8 / -68.6 / -62.3 ps (SS / TT / FF)
     -
     - DRC clean
     - LVS, grid, power, equivalence, bench, gate simulation, mutants, crossings, parasitics and corners pass; slew 12 / 12 / 43 pins; the rest in runs/pass_10.rst
   * - ``ci-24``
     - bb40c2e
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``port-a-s12``
     - 9774e1f (make, 4 threads; the partition's ECO stages after eco.tcl lost its top branch)
     - ``mld_port`` A
     - first and second ECO pass again (digests changed with eco.tcl), views
     -
     -
     -
     -
     -
     - ``eco.odb``, ``eco2.odb`` and every view byte-identical to ``port-a-s11`` (MD5); the threshold-voltage and final stages kept their digests and did not run
   * - ``port-b-s12``
     - 9774e1f (make, 4 threads)
     - ``mld_port`` B
     - first ECO pass again
     -
     -
     -
     -
     -
     - ``eco.odb`` byte-identical to ``port-b-s11``; the second pass (10 threads in ``port-b-s11``) not run again, so B's stages from ``eco2`` on are stale
   * - ``probe-s14``
     - eco_top.tcl of 9774e1f and four earlier states of it, outside make, 8 threads; route of ``top-a-15``
     - ``mld_top`` A
     - the top's ECO stage up to its detailed route, five runs
     - +10.20 ps after setup repair (the run as committed)
     -
     - +3.00 ps after hold repair
     -
     -
     - four runs stopped at faults of the script (ODB-0359, the slew unit and SPEF names, EST-0104, RSZ-0074), each mended; the fifth ended by the out-of-memory killer 10 min into its detailed route (runs/pass_11.rst)
   * - ``top-a-16``
     - 9774e1f (make, 12 threads; route of ``top-a-15``)
     - ``mld_top`` A
     - ECO stage with incremental reroute (1 h 27 min, route 1 h 19 min), threshold-voltage stage, final, views, GDS
     - -51.6 ps (func SS, final stage; -104.0 ps after the reroute)
     - -196.2 ps
     - -11.3 ps
     -
     - 0 router markers after 9 passes (14,080 after the first)
     - ECO: 55 delay buffers on 13 leaves, 16 leaves split, 1,952 cells added, 332 resized, 23 moved, 4,546 nets touched; repair to +10.2 ps setup and +3.0 ps hold before the reroute; 566 threshold-voltage swaps after it
   * - ``ci-25``
     - 9774e1f
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass (1,005 s over the steps)
   * - ``signoff-top-a6``
     - layout of ``top-a-16`` (flow 9774e1f), configuration of 9774e1f
     - ``mld_top`` A
     - signoff run, ``-j 12`` (1 h 29 min)
     - -51.6 ps (func SS; TT, FF and shift pass)
     - -196.2 ps
     - +3.8 / -0.8 / -11.3 ps (SS / TT / FF)
     -
     - DRC clean, 0 router markers
     - SIGNOFF FAIL, 26 pass (routing, DRC, LVS, IR 1.69%, power 316.6 mW among them); port skew 33.7 / 32.2 / 39.0 ps (pass); clock slew 85.7 ps at TT on 33 pins; slew 9 / 0 / 19 pins; record fails (not recorded)
   * - ``ci-26``
     - 346e26c
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``ci-27``
     - d4ed5f3
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``probe-s15``
     - d4ed5f3 to 586f03b, probe scripts outside the flow, 1 to 8 threads
     - ``mld_top`` A
     - clock-pin slew at TT on ``signoff-top-a6``'s layout; extracted against estimated wire capacitance on ``top-a-16``; the second pass's clock step; a repeater or a second driver for the trunk of ``top-a-17``
     - -24.7 ps (repeater and second driver alike)
     -
     - +5.0 ps with the repeater, -3.4 ps with a second driver (-44.7 ps as routed)
     -
     -
     - 33 register pins over 60 ps on five leaves; wire capacitance 1.163 on every 20th signal net (1.226 over 10 fF), 1.190 on all clock nets (1.322 over 10 fF) (runs/pass_12.rst)
   * - ``top-a-17``
     - fc658d7 (make, 12 threads; first pass of ``top-a-16``)
     - ``mld_top`` A
     - second ECO pass (``eco_top_refine.tcl``, 1 h 28 min, route 1 h 19 min), threshold-voltage, final, views, GDS
     - -24.7 ps (func SS, final stage; -42.0 ps after the reroute)
     - -56.5 ps
     - -44.7 ps
     -
     - 0 router markers after 12 passes (12,472 after the first)
     - 7 leaves split, 1 leaf driver moved; 387 cells added, 84 resized, 175 threshold-voltage swaps with wires kept, 840 nets touched; repair to +14.66 ps setup and +5.04 ps hold before the reroute
   * - ``signoff-top-a7``
     - layout of ``top-a-17`` (flow fc658d7), configuration of fc658d7
     - ``mld_top`` A
     - signoff run, ``-j 12`` (1 h 34 min)
     - -24.7 ps (func SS; TT, FF and shift pass)
     - -56.5 ps
     - -10.8 / -31.8 / -44.7 ps (SS / TT / FF)
     -
     - DRC clean, 0 router markers
     - SIGNOFF FAIL, 27 pass (record, routing, DRC, LVS, IR 1.69%, power 316.6 mW among them); clocks fail only on the stale pending row (clock-pin slew 52.0 ps, 0 of 7,203 pins over; port skew 33.1 / 37.6 / 46.2 ps); slew 17 / 11 / 17 pins
   * - ``own-checks-a5``
     - layouts of ``signoff-top-a7`` and ``signoff-port-a9``, scripts of fc658d7
     - both A
     - ``flat_runs.py`` (flat timing and clock levels), 2 threads
     - -2.8 ps (func SS)
     - -2.8 ps
     - -10.8 / -44.7 ps (SS / FF)
     -
     -
     - flat timing fails (hold); clock levels pass: partitions -8.7 to +1.3 ps at SS and +1.0 to +6.4 ps at FF off the top registers' mean; ``ir_split.py`` passes (2.10% of 3%); ``layout_figures.tcl`` on ``top-a-18`` passes (SLVT 6.1%, channels 9.98 to 10.03 um, utilization 67.93%)
   * - ``top-a-18``
     - 586f03b (make, 12 threads; first pass of ``top-a-16``)
     - ``mld_top`` A
     - second ECO pass with the trunk repeater (1 h 17 min, route 1 h 9 min), threshold-voltage, final, views, GDS
     - -24.8 ps (func SS, final stage; -42.4 ps after the reroute)
     - -61.6 ps
     - -24.0 ps
     -
     - 0 router markers after 10 passes (13,428 after the first)
     - 1 trunk repeater, 7 leaves split, 1 leaf driver moved; 368 cells added, 89 resized, 243 threshold-voltage swaps with wires kept, 820 nets touched; 6 slew pins at SS (column 0's select fan-out) (`picture <mld_top-a18_route.png>`_)
   * - ``ci-28``
     - 63d7eef
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``sims-final-4``
     - routed netlists of ``top-a-18`` and ``port-a-s11``, scripts of 57373a0
     - both A
     - ``make scan-sim REV=a NUM_THREADS=3``, ``make reset-sim REV=a``
     -
     -
     -
     -
     -
     - 10 of 10 chains flushed; 13 of 13 control outputs known after reset
   * - ``ci-29``
     - a747fa4
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``own-checks-a6``
     - layouts of ``signoff-top-a8`` and ``signoff-port-a9``, scripts of a747fa4
     - both A
     - ``flat_runs.py`` (flat timing and clock levels), 2 threads
     - -3.0 ps (func SS)
     - -3.0 ps
     - -12.4 / -24.0 ps (SS / FF)
     -
     -
     - flat timing fails (hold); clock levels pass: partitions -7.9 to +2.2 ps at SS and +1.7 to +7.1 ps at FF off the top registers' mean
   * - ``signoff-top-a8``
     - layout of ``top-a-18`` (flow 586f03b), configuration of 63d7eef
     - ``mld_top`` A
     - signoff run, ``-j 12`` (1 h 15 min)
     - -24.8 ps (func SS; TT, FF and shift pass)
     - -61.6 ps
     - -12.4 / -20.2 / -24.0 ps (SS / TT / FF)
     -
     - DRC clean, 0 router markers
     - SIGNOFF OPEN, 28 pass (clocks, record, routing, DRC, LVS, IR 1.69%, power 316.6 mW among them), slack and electrical open; port skew 33.8 / 32.2 / 40.4 ps, clock-pin slew 51.3 ps; slew 5 / 0 / 6 pins (column 0's select fan-out)
   * - ``ci-30``
     - 250f7ca
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``probe-s16``
     - layout of ``top-a-18``, flow 586f03b; layout of ``top-a-19``, flow 36fd226 (probes outside the flow)
     - ``mld_top`` A
     - ECO session's timing of ``signoff-top-a8``'s SPEF; the third pass's repairs stopped before the reroute (margins 20 and 30 ps, one and two rounds); ``top-a-19``'s new nets extracted against the estimate at 1.21, 1.51 and 1.82
     - -24.80 ps (as ``signoff-top-a8``)
     - -61.56 ps
     - -23.95 ps
     -
     -
     - repairs: +19.5 ps setup, +5.1 ps hold on the estimate after two rounds at 20 ps, 103 nets to reroute (+19.8 ps and 135 nets at 30 ps); nets of 12 to 51 loads route with 1.49 times their estimated wire delay at 1.21 (525.8 against 352.6 ps), 0.94 times at 1.51
   * - ``port-b-s16``
     - afca1b8 with the Makefile of 36fd226 (partition stages unchanged; make, 10 threads)
     - ``mld_port`` B
     - ``make hand-off LEVEL=mld_port REV=b NUM_THREADS=10 ECO_PASSES=2``: second ECO pass, whose digest was stale, then views
     -
     -
     -
     -
     -
     - the second pass's database came out byte-identical, so nothing after it ran; final DEF equal to ``signoff-port-b9``'s layout
   * - ``top-a-19``
     - 36fd226 (make, 12 threads; second pass of ``top-a-18``)
     - ``mld_top`` A
     - third ECO pass, no clock edit (45 min, route 34 min), threshold-voltage, final, views, GDS
     - -15.6 ps (func SS, final stage; -31.5 ps after the reroute)
     - -64.8 ps
     - +5.1 ps
     -
     - 0 router markers after 8 passes (3,087 after the first)
     - 44 cells added, 7 resized, 27 threshold-voltage swaps, 103 nets touched; hold met; no slew, capacitance or fan-out miss in the final stage's report
   * - ``top-a-20``
     - 2398199 (make, 12 threads; third pass of ``top-a-19``)
     - ``mld_top`` A
     - fourth ECO pass, no clock edit, edited nets at 1.51 times the wire RC (37 min, route 30 min), threshold-voltage, final, views, GDS
     - +12.6 ps (func SS, final stage; +12.6 ps after the reroute)
     - 0
     - +5.1 ps
     -
     - 0 router markers after 5 passes (4,227 after the first)
     - 43 cells added, 3 resized, 48 threshold-voltage swaps, 91 nets touched; no slew, capacitance or fan-out miss in the final stage's report; ``layout_figures.tcl`` passes (utilization 67.94%, SLVT 6.3%, channels 9.98 to 10.03 um) (`picture <mld_top-a20_route.png>`__)
   * - ``sims-final-5``
     - routed netlists of ``top-a-20`` and ``port-a-s11``, scripts of 8dc8b11
     - both A
     - ``make scan-sim REV=a NUM_THREADS=3``, ``make reset-sim REV=a``
     -
     -
     -
     -
     -
     - 10 of 10 chains flushed; 13 of 13 control outputs known after reset
   * - ``signoff-top-a9``
     - layout of ``top-a-20`` (flow 2398199), configuration of 8dc8b11
     - ``mld_top`` A
     - signoff run, ``-j 12``, ``--record`` (59 min)
     - +12.6 ps (func SS; TT +188.6, FF +278.2 ps)
     - 0
     - +22.2 / +12.4 / +5.1 ps (SS / TT / FF)
     -
     - DRC clean, 0 router markers
     - SIGNOFF FAIL, 27 pass; slack and electrical failed only on their pending rows, under which nothing failed (rows removed); figures written to runs/signoff.csv; 0 slew and capacitance pins over (worst 293.3 ps at FF); port skew 33.8 / 32.1 / 40.3 ps, clock-pin slew 53.3 ps; IR 1.69%, 316.6 mW
   * - ``own-checks-a7``
     - layouts of ``signoff-top-a9`` and ``signoff-port-a9``; ``top-a-20``'s final database; scripts of 8dc8b11
     - both A
     - ``flat_runs.py`` (flat timing and clock levels), 3 threads; ``ir_split.py`` on ``signoff-port-a9`` and ``signoff-top-a9``; ``layout_figures.tcl``
     - +19.2 ps (func SS; FF +273.0 ps)
     - 0
     - +16.1 / +0.9 ps (func SS / FF; shift +24.0 / +4.0 ps)
     -
     -
     - flat timing passes in both modes at both corners; clock levels pass (partitions -7.8 to +2.2 ps at SS, +1.7 to +7.1 ps at FF off the top registers' mean); IR split passes (2.10% of 3%, SRAMs 5.51 to 5.52 mW); layout figures pass
   * - ``signoff-top-a10``
     - layout of ``top-a-20`` (flow 2398199), configuration of 8dc8b11 with the rows of A's slack and electrical removed, as in 7e35bee
     - ``mld_top`` A
     - signoff run, ``-j 12`` (62 min)
     - +12.6 ps (func SS; TT +188.6, FF +278.2 ps)
     - 0
     - +22.2 / +12.4 / +5.1 ps (SS / TT / FF)
     -
     - DRC clean, 0 router markers
     - SIGNOFF PASS, 30 pass, 4 not applicable (frozen, antenna, rebuilt, faults); record passes against the figures of ``signoff-top-a9``
   * - ``ci-31``
     - 7e35bee
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``release-top-a``
     - layout of ``top-a-20`` (flow 2398199), configuration of 7e35bee
     - ``mld_top`` A
     - ``signoff run --release``, ``-j 6`` (72 min, beside ``signoff-top-a10``)
     - +12.6 ps (func SS)
     - 0
     - +5.1 ps (FF)
     -
     - DRC clean, 0 router markers
     - SIGNOFF PASS under the release bars, 30 pass, 4 not applicable (frozen, antenna, rebuilt, faults)
   * - ``ci-32``
     - 68ed338
     - both
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - 6 of 6 steps pass
   * - ``bench-3``
     - 5982157 on the arbiter of f3a7996, then on that of 38b90d2
     - ``mld_top``
     - RTL bench (``signoff run --only design,bench``, 4 threads)
     -
     -
     -
     -
     -
     - old arbiter: xbar and starve fail (credit loop 10 cycles on ports 0 and 1 for 15 and 16 of 56 returns; port 1 at 2% beside a port without credits); new arbiter: 16 of 16 items pass; twelve runs 22.2 s
   * - ``fn-1``
     - 38b90d2 with the bench of 5982157
     - ``mld_top``
     - function group (lock, design, bench, coverage, mutants), ``-j 3``
     -
     -
     -
     -
     -
     - PARTIAL, 5 of 5 pass; ``fabric_per_kcycle`` 4,000; lines 99.7%, branches 99.4%; mutants 29 of 30, 19 of 20
   * - ``probe-s17``
     - RTL of 38b90d2, probe bench outside the repository (Verilator, 12 ``apb_clk`` phases)
     - ``mld_top``
     - interface figures of doc/interface.rst
     -
     -
     -
     -
     -
     - APB wait states, check cycles and APB-reset completion agree; reset windows of the host readies and the APB reset's first two edges differ (stated from d6efcdd)
   * - ``sims-s17``
     - 38b90d2 (``make scan-sim reset-sim NUM_THREADS=3``)
     - both
     - scan shift and four-state reset on the scan netlists
     -
     -
     -
     -
     -
     - 10 chains pass; 13 control outputs known after reset
   * - ``sdccheck-s17``
     - f2dd8ae, probe script outside the repository, scan netlist of the top and B's partition views
     - ``mld_top``
     - ``write_sdc`` of the top's SDC with and without ``::writing_timing_view``
     -
     -
     -
     -
     -
     - driver on ``core_clk`` and ``apb_clk`` outside a view session, on neither inside one (2,763 and 2,761 ``set_driving_cell`` lines)
   * - ``port-a-s17``, ``port-b-s17``
     - f3a7996, whose partition inputs d6efcdd keeps (make on a new machine; A at 4 threads, B at 4 threads to ``eco_vt`` and 10 after, as in ``port-a-s11`` and ``port-b-s16``); hand-off SDC by the ``hand_off.tcl`` of f2dd8ae
     - ``mld_port`` A and B
     - synthesis to views, GDS and the hand-off files
     - +31.23 / +42.74 ps (final stage)
     - 0
     - +8.75 / +7.99 ps
     -
     - 0
     - the final stage's slack of ``port-a-s11`` and ``port-b-s16``; hand-off SDC per mode and corner written (SRAM derates 0.90 / 1.45 at SS, 0.90 / 1.10 at TT, 0.72 / 1.10 at FF)
   * - ``signoff-port-b10``
     - layout of ``port-b-s17``; configuration of d6efcdd
     - ``mld_port`` B
     - signoff run, ``-j 3``
     - +42.7 ps
     - 0
     - +8.0 ps (FF)
     -
     - 0
     - PASS, 29 checks; IR 0.42%; 38.3 mW; the figures of ``signoff-port-b9``
   * - ``signoff-port-a10``
     - layout of ``port-a-s17``; configuration of d6efcdd
     - ``mld_port`` A
     - signoff run, ``-j 3``
     - +31.2 ps
     - 0
     - +8.8 ps (FF)
     -
     - 0
     - PASS, 29 checks; IR 0.42%; 38.2 mW; the figures of ``signoff-port-a9``
