Humboldt-MLD integration
========================

The chip places ``mld_top`` as one hard block. It holds a row of eight
``mld_port`` partitions, each hardened once and placed under its host port,
above a strip of top logic (crossbar, arbiter, APB slave and LD control)
along the south edge. Both revisions are built from one synthesized,
scan-inserted netlist, and revision B is shorter with the same width and pin
plan. The partition signs off in both revisions (``signoff-port-a8`` for A,
``signoff-port-b4`` for B, and their release runs; ``signoff-port-a11``
and ``signoff-port-b11`` on the GDS files that the top takes). The top of A
signs off at the RTL of 38b90d2 (``signoff-top-a13``, layout of
``top-a-22``, flow ecbae16), and the figures of the top below come from
that run unless they name another. The top of B has not been signed off:
its only route (``top-b-9``) carries signals on M8, and no route of B on M2
to M7 exists.

Outline
-------

============================  ========================  ========================
item                          revision A                revision B
============================  ========================  ========================
top die                       670 x 203.04 um           670 x 183.6 um
partition                     72 x 147.42 um            72 x 133.92 um
strip under the row           51.62 um                  45.68 um
partition utilization         51.0%                     56.5%
signal routing layers (top)   M2 to M7                  M2 to M7 (flow); M2 to M8 in ``top-b-9``
============================  ========================  ========================

The outlines are those of ``top-a-s9`` (die area 136,040 um2 in
``signoff-top-a2``) and of the floorplan of ``top-b-8``. Partition figures
come from ``signoff-port-a8`` and ``signoff-port-b4``. The only routed
top of B (``top-b-9``, ``signoff-top-b2``) routes signals on M8 as well,
between the grid's M8 strap pairs. The requirements give the top M1 to M7
and keep M8 and M9 for power, so that layout breaks them (routing/top_layer,
3,302 nets) and is not for hand-off. From the eighth pass (runs/pass_8.rst)
the flow routes B's signals on M2 to M7 again; no route of B on those
layers exists yet. The chip's own wiring stays off M2 to M9 over the block
in both revisions. The
partitions sit 4 um under the north edge, 10 um apart, with 12 um margins
east and west (partition *i* starts at about x = 12 + 82\ *i* um). Top die
heights are whole steps of 2.16 um.

Pins
----

Host pins stand on the north edge straight above the partition pins that
they feed. Fabric pins sit in four groups on the south edge, one per DDR5
channel. Side pins hang from the north edge at four M4 tracks (0.192 um) a
pin, starting 6 um below it. The positions below are those of the floorplan
of ``top-a-s6``, whose pin placement is unchanged since.

============================  =====  =====  =====  ==================================
group                         edge   layer  pins   position
============================  =====  =====  =====  ==================================
``host_*``                    north  M5     2,680  over the partition pins, 335 a port
``fab_*`` of port *c*         south  M5     326    x = (2\ *c* + 1)/8 of 670 um, +/-73.75 um
``core_clk``, ``core_rst_n``  south  M5     2      within 1 um of x = 335 um
APB and scan                  west   M4     101    6.0 to 25.4 um below the north edge
``ld_reset``, ``err_*``       east   M4     232    6.0 to 50.5 um below the north edge
============================  =====  =====  =====  ==================================

A fabric group holds the port's bits of ``fab_req_valid``, ``fab_req_beat``,
``fab_req_src``, ``fab_req_hdr``, ``fab_req_data`` and
``fab_credit_return``, centred at x = 83.75, 251.25, 418.75 and 586.25 um
for ports 0 to 3. Signal pins are 0.024 by 0.096 um.

Between A and B, north, east and west pins keep their coordinates from the
north-west corner, and south pins keep their x positions. For the top this
holds by construction, because the width is the same, the partitions hang
4 um under the north edge in both revisions and the side pins are placed from
the north edge. The comparison passes for the partitions on all 802 signal
pins (``pins-port-1``) and for the top on all 4,319 signal pins, between the
final database of ``top-a-s9`` and the floorplan of B, where B's pins are
placed and fixed (``pins-top-1``); B has no final database yet.

Inside the top, each partition has 335 host pins on its north edge and 467
pins on its south edge, all on M5, with the same x and north offset in both
revisions (views of ``port-a-s7`` and ``port-b-s7``). Its ``core_clk`` pin
is at the middle of its south edge.

Power
-----

The block has one supply pair, VDD and VSS. The supply pins of the top are
its M9 straps, 1.6 um wide, one VDD and one VSS strap every 5 um with 0.4 um
between them, running north to south over the full height of the core, at
the same x in both revisions. The chip grid must join every strap along its
length, because signoff treats each whole strap as a pin and counts the drop
of the top from there. A chip grid that feeds the straps only near one end
adds a drop that no figure below includes. The block leaves no routing layer
free over its area.

Under M9 lie M8 straps (0.8 um, in pairs about 10 um apart, with the gap of
one pair at the partitions' mid-height). Single-cut stacks through M6 and M7
join M8 to the 0.12 um M5 straps of the strip and to the supply pins of each
partition, which are 13 VDD and 13 VSS straps on M5, 0.216 um wide and
5.4 um apart, over the height of the partition core.

The static IR drop limit is 3% per rail with each SRAM counted at 4 mW or
more. It is split into 1% in the partition and 2% in the top, because the
two drops add and the top carries all eight partitions' current.

==========  ======  ================================  ===============================
level       budget  revision A                        revision B
==========  ======  ================================  ===============================
partition   1%      0.42% (``signoff-port-a8``)       0.42% (``signoff-port-b4``)
top         2%      1.69% (``signoff-top-a13``)       open
block       3%      2.10% (``ir_split.py`` on         open
                    ``signoff-port-a11`` and
                    ``signoff-top-a13``)
==========  ======  ================================  ===============================

The block draws 316.6 mW on the workload at TT (``signoff-top-a13``). The
partition's drop rose from 0.37% to 0.42% when its SRAM supply vias went
from two rows of cuts to one (M4.W.3, runs/pass_6.rst).

Clocks
------

==============  ========  ========  ============  ==============================
clock           func      shift     pin           domain
==============  ========  ========  ============  ==============================
``core_clk``    1.0 ns    10 ns     south centre  everything but the APB slave
``apb_clk``     10 ns     10 ns     west          APB slave
==============  ========  ========  ============  ==============================

``apb_clk`` (100 MHz) is asynchronous to ``core_clk`` (1 GHz), and the block
makes the crossing itself. Sign-off uses 30 ps setup and 8 ps hold
uncertainty, with setup at SS (0.63 V, 100 C) and 5% OCV, and hold at SS and
FF.

The clock tree of the top drives each partition clock pin early by the
partition's insertion delay at SS, so that the partition registers run with
those of the top. The insertion delays are read from the partition views.

======  =====================  =====================
corner  A (``port-a-s8``)      B (``port-b-s4``)
======  =====================  =====================
SS      169.6 ps               165.0 ps
TT      131.3 ps               127.9 ps
FF      109.5 ps               106.9 ps
======  =====================  =====================

The insertion delay of the top itself, from the ``core_clk`` pin to the
mean of its port registers, is 493.4 / 375.8 / 310.1 ps at SS / TT / FF on
the signed-off top of A (``signoff-top-a13``, layout of ``top-a-22``). Its
views' latency files give 476.8 / 365.0 / 302.4 ps, because the views are
written with no driving cell on the clock port. On the routed top of B
the port registers' mean is 486.0 ps at SS (``signoff-top-b1``). Port
budgets count from the mean clock arrival at the port registers, so the
chip must clock its side of each interface that much after the pin.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the
pins. Each passes a two-flop synchronizer on its own clock, so both clocks
must run while a reset is held. Each pin is bound to one period of its
synchronizer's clock (1 ns and 10 ns) from the pin to the first flop, with
no hold check. ``ld_reset`` is an ordinary synchronous input per LD and is
listed under Port budgets.

==============  ===============================================  ==============
reset           minimum length                                   clears
==============  ===============================================  ==============
``core_rst_n``  64 ``core_clk`` and 5 ``apb_clk`` cycles,        core logic
                whichever is longer
``apb_rst_n``   5 ``apb_clk`` cycles                             APB slave
==============  ===============================================  ==============

The host readies are 0, and ``fab_req_valid`` and ``err_valid`` stop, from
the 6th ``core_clk`` edge after ``core_rst_n`` falls. The readies return no
later than 16 cycles after it rises. The host link layers and the fabric
must be reset with the core. An APB reset alone leaves the core and its
traffic untouched, and an access that arrives in the first 6 ``apb_clk``
cycles after ``apb_rst_n`` rises waits with ``apb_pready`` low.

A core reset must follow scan test before any functional traffic. After a
shift, the payload flops of the crossbar's chain registers hold scan data,
because they have no reset. A core reset with the clock running loads zeros
into them at the edge after the first reset edge. Both resets should be held
for at least their minimum lengths once ``scan_en`` and ``test_mode`` are
back at 0, since the flops of the APB slave hold scan data too.

Scan and test
-------------

The block is timed in two modes. In ``func``, ``scan_en`` and ``test_mode``
are 0. In ``shift`` both are 1 and both clocks run at 10 ns (100 MHz). No
other combination is timed. ``test_mode`` holds the SRAM ports idle and
makes both resets bypass their synchronizers, so that the tester drives them
from the pins. The block is then in reset from the 3rd clock edge after a
reset pin falls until the 3rd edge after it rises. Clock gates take their
test enable from ``scan_en``. Every flop is an SDFH flop, which has only a
QN output, so the chains invert.

================  ============  ======  ===================================================
top chain         clock         flops   path
================  ============  ======  ===================================================
``scan_in[0:3]``  ``core_clk``  9,552   chain *k* of ``u_port0`` to ``u_port7``, 8 x 1,194
``scan_in[4]``    ``core_clk``  7,113   own flops of the top on ``core_clk``
``scan_in[5]``    ``apb_clk``   90      own flops of the top on ``apb_clk``
================  ============  ======  ===================================================

Each partition has four chains of 1,194 flops (the scan netlist of
``port-a-s7`` and ``port-b-s7``, 4,776 registers in ``signoff-port-a7``).
The top chains are from its scan insertion at RTL 3bcdc16, the netlist of
``top-a-s7a``. The longest chain takes 9,552 shift cycles, 95.5 us at 10 ns,
in both revisions.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the port registers. Minimum delays are 0. Every port is timed
with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

=====================================  =====  ============  =======  =======
ports of ``mld_top``                   edge   clock         input    output
=====================================  =====  ============  =======  =======
``host_*``                             north  ``core_clk``  400 ps   400 ps
``fab_req_*``                          south  ``core_clk``           500 ps
``fab_credit_return``                  south  ``core_clk``  450 ps
``ld_reset``, ``err_*``                east   ``core_clk``  450 ps   450 ps
``apb_p*``                             west   ``apb_clk``   4.5 ns   4.5 ns
``scan_in[0:4]``, ``scan_out[0:4]``,   west   ``core_clk``  100 ps   100 ps
``scan_en``, ``test_mode``
``scan_in[5]``, ``scan_out[5]``        west   ``apb_clk``   100 ps   100 ps
every port in shift                           10 ns         4 ns     4 ns
=====================================  =====  ============  =======  =======

The scan ports keep only 100 ps outside in func, because nothing samples
them there and ``scan_out`` follows the last flop of a chain across the row.
Shift mode holds every port to 40% of its 10 ns period.

Inside the top, the partition host ports have 440 ps in and out (400 ps plus
about 30 ps of port buffer and 4 um of wire), and every partition south port
600 ps, for up to 300 um of top wire. In shift they have 4 ns.

Estimates and open figures
--------------------------

The SRAMs of the kit (``fakeregfile_64x64`` and ``fakeregfile_128x64``, five
per partition) have a typical Liberty view only. The constraints scale their
delays by 1.45 at SS and 0.72 at FF, and by at least 10% either way at every
corner, and make their setup and hold checks 10% larger. Every timing path
that touches an SRAM is therefore an estimate, both in the sign-off of the
partition and in the partition views that the top reads. The hand-off SDC is
written once per mode and corner (``L_func_SS.sdc`` and so on), each with
that corner's factors, so a chip must read the SDC of the corner that it
times.

SRAM power is counted from Liberty on the workload. In ``signoff-port-a7``
and ``signoff-port-b3`` each SRAM draws 5.51 to 5.52 mW, 27.6 mW of the
38.2 mW (A) or 38.3 mW (B) of a partition. That is above the 4 mW of the IR
limit, and the IR figures are no looser than the limit.

The top of A meets timing, slew, clocks, routing and DRC in
``signoff-top-a13`` (setup +15.0 ps at SS, hold +5.6 ps at FF), and flat
timing across both levels passes on it (``own-checks-a9``: hold +5.4 ps
at FF, the smallest margin). Also open are the timing, clocks, slew and
routing of the top of B (``signoff-top-b1``: setup -59.8 ps, hold -12.4 ps,
without its repairing ECO pass) and flat timing on B (``own-checks-b1``). The pins of both levels
match between A and B on the final databases (``pins-top-2``). The
partition views carry one clock-to-output delay for early and late timing, 17 ps above the flat path
at FF on the path worked through in runs/pass_6.rst; a chip that times the
block by its views alone reads hold at the partition outputs that much too
well.

Revision B against A
--------------------

=================================  ===================  ===================
figure                             A                    B
=================================  ===================  ===================
partition sign-off                 ``signoff-port-a8``  ``signoff-port-b4``
verdict                            PASS, 28 checks      PASS, 28 checks
setup WNS, func SS / TT / FF       +31.2 / +211.5 /     +42.7 / +195.1 /
                                   +252.0 ps            +235.6 ps
hold WNS, func SS / TT / FF        +28.6 / +18.1 /      +26.0 / +17.3 /
                                   +8.8 ps              +8.0 ps
port register skew (limit 50 ps)   20.2 ps              26.1 ps
clock slew (limit 60 ps)           48.7 ps              48.5 ps
partition power, workload          38.2 mW              38.3 mW
=================================  ===================  ===================

B gives up the south part of the block for a patrol-scrub buffer in the
fabric below. Its top is planned at 90.4% of the height of A (the nearest
2.16 um step at or under 91%), and the partitions and the strip shrink by
about that share. Widths, pin positions, M9 straps, chains and netlist stay
the same. In the shorter strip the crossbar chains did not fit on M2 to M7
(6,362 overflowing edges in ``top-b-5``), so B's top was routed with
signals on M8 between the grid's strap pairs (``top-b-8``, no overflow),
which the requirements do not allow. With 30% of M2 held back instead of
45%, B's global route on M2 to M7 ends without overflow (``top-b-10``), but
its timing after repair reads -276.1 ps at SS, so a route of B on M2 to M7
is open (runs/pass_8.rst). The partition
of B has a 4.6 ps shorter insertion delay at SS, which the top takes from
its view.