Partition clock tree and global route, first trial
==================================================

Run ``cts-1`` took ``mld_port`` revision A from its ``place-2`` database
through the new ``cts`` and ``grt`` stages (``make grt LEVEL=mld_port
REV=a``, commit 0f9b42c), at SS only. The tree is built
with clock wires rated on M5 and a BUFx12f root. The ten SRAM clock pins come
off the clock before the tree and each joins the leaf net of its nearest
ungated flop afterwards.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - register insertion delay
     - register skew
     - overflow
   * - placement (``place-2``)
     - +1.2 ps
     - 0
     - +12.0 ps
     - ideal
     - ideal
     -
   * - clock tree
     - -22.6 ps
     - -90.5 ps
     - +19.6 ps
     - 201 to 273 ps
     - 72 ps
     -
   * - global route
     - -112.6 ps
     - -2,536 ps
     - +18.3 ps
     - 206 to 280 ps
     - 74 ps
     - 0 on every layer

The tree added 615 clock buffers and 407 dummy loads, and hold repair 847
buffers. Global routing used M2 30.3%, M3 47.9%, M4 7.5% and M5 8.3%.

Diagnosis
---------

Every failing path starts at the partition's ``core_rst_n`` port::

    core_rst_n -> input buffer -> place2830 (BUFx16f, fanout 97) -> NAND2 -> u_regs.g_ld[*].u_bank_gate.u_icg/ENA

The port's 600 ps budget counts from the mean register arrival, about
250 ps, while the configuration banks' clock gates sit near the root at
about 112 ps, so these paths lose about 135 ps. After global route the same
net has 125 ps of wire and 376 ps of slew, and its loads are most of the 94
slew violations. This is the interface rule that every south port is
captured in a flop, which the partition breaks for its reset.

Next
----

Register ``core_rst_n`` at the partition's edge (an RTL change, with the
reset timing of the interface moved by one edge), and repair timing after
global route on its parasitics before detailed routing. FF hold was not
repaired or reported, because the flow loads SS only. Revision B and the top
were not run.
