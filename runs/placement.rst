Placement of both levels at SS
==============================

Both levels were taken through synthesis, scan insertion, floorplan, power
grid and timing-driven placement with repair (``make place``), and timed at
SS (0.63 V, 100 C) with 5% OCV on cells and nets, the SRAM derates and 30 ps
of setup uncertainty. Clocks are ideal, since no tree is built yet. Each
level has a run ``place-1`` (the flow's first complete pass, from its working
files before commit e716d03, on the RTL of commit 342ec18) and ``place-2``
(commit 95ba3bd).

First pass
----------

The partition met timing in both revisions, and the top fell short by one
path::

    Startpoint: err_cause[0]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: err_cause[0] (output port clocked by core_clk)
                         -450.0  520.0   output external delay
                                 -41.2   slack (VIOLATED)

``mld_ld_ctrl`` registered each partition's error record once, next to the
east pins, so the record of partition 0 crossed about 600 um of the row
between two flops. A trial global route of the placed top (outside the flow)
also gave 47,837 overflows, at x = 250 to 400 um in the strip and just north
of it (M2 17,959, M4 16,598, M6 13,105).

Fixes
-----

- The error records take a second register stage (commit e716d03), so each
  record has a cycle to reach the east edge after the first.
- With that stage in, the placer still put the records' last registers close
  to the partitions, and the path got worse (-54.9 ps). A fence of the east
  margin for those registers failed legalization (DPL-0036), because port
  and repair buffers joined no group. Moving the registers to their pins
  after global placement left their output inverters behind (-516.6 ps).
  The registers are now held next to their pins while global placement
  runs and released for legalization (``flow/scripts/place.tcl``), so the
  placer builds their output cones around them.
- The top's scan data ports get 100 ps outside in functional mode instead
  of none, which early sign-off requires (commit 95ba3bd).
- The SRAM derate no longer eases the SRAMs' hold checks (the early check
  derate was 0.90, which sign-off's early run rejected), and the partition
  views of the top now carry the 5% OCV of every other cell.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level and revision
     - WNS
     - TNS
     - worst hold
     - cells placed
     - utilization
     - SLVT
   * - ``place-1``
     - ``mld_port`` A
     - +14.8 ps
     - 0
     - +12.2 ps
     - 24,475
     - 52.4%
     - 11.0%
   * - ``place-1``
     - ``mld_port`` B
     - +19.0 ps
     - 0
     - +11.8 ps
     - 24,448
     - 57.5%
     - 11.0%
   * - ``place-1``
     - ``mld_top`` A
     - -41.2 ps
     - -41.2 ps
     - +18.4 ps
     - 27,246
     - 65.1%
     - 6.6%
   * - ``place-1``
     - ``mld_top`` B
     - -47.2 ps
     - -47.2 ps
     - +21.1 ps
     - 27,162
     - 65.3%
     - 6.6%
   * - ``place-2``
     - ``mld_port`` A
     - +1.2 ps
     - 0
     - +12.0 ps
     - 24,445
     - 52.4%
     - 11.0%
   * - ``place-2``
     - ``mld_port`` B
     - +9.9 ps
     - 0
     - +11.8 ps
     - 24,466
     - 57.5%
     - 11.0%
   * - ``place-2``
     - ``mld_top`` A
     - +1.0 ps
     - 0
     - +13.6 ps
     - 27,579
     - 65.1%
     - 6.4%
   * - ``place-2``
     - ``mld_top`` B
     - +1.7 ps
     - 0
     - +13.6 ps
     - 27,604
     - 65.4%
     - 6.6%

Utilization counts cells, taps and SRAMs over the core, as sign-off does.
The partition's worst paths in ``place-2`` run from its ``core_rst_n`` port
through the configuration registers' load logic (+1.2 ps to ``u_regs`` in
A); the top's from partition 7's crossbar and configuration outputs to the
mid-row registers (+1.0 ps in A) and to the configuration read registers
(+1.7 ps in B). Both levels meet setup at placement with almost no margin, so
the clock tree's skew and the routed wires will decide the next pass.

Not run or left open
--------------------

- Hold is reported at SS only, and no fast corner was timed.
- Shift mode cannot be timed in the flow: with the clock gates' test enable
  held at 1, OpenSTA leaves 2,174 partition endpoints unconstrained.
- The partition's views are written before its clock tree, with clock wires
  and clock gates at zero delay.
- The top's picture shows the crossbar's registers gathered around the die
  centre instead of beside the fabric ports at one and seven eighths of the
  width. Together with the six buses that cross the strip there, this is the
  likely cause of the overflow above, which ``place-2`` did not measure again.
- The partition's ``core_rst_n`` reaches flops through logic, against the
  interface rule that a south port is captured in a flop.

.. image:: mld_port-a_place.png

``mld_port`` revision A, ``place-2``: SRAMs grey, flops coloured by unit
(beat ingress at the north edge, decode, allocation, queue toward the
south edge), other cells light grey.
