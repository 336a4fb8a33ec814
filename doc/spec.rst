Humboldt-MLD specification
==========================

Humboldt-MLD is the decode and isolation front end of a pooled CXL memory
expander, built in ASAP7 with a 1.0 GHz core clock. Eight host ports bring
CXL.mem M2S requests, each for one of the port's logical devices (LDs). Every
host port has a partition of its own, ``mld_port``, which decodes the host
physical address (HPA) through the LD's two HDM decoders, translates it to a
device physical address (DPA), checks it against the LD's share of the device
and queues it. The top level, ``mld_top``, switches the queued requests through
an 8x4 crossbar to four memory-fabric request ports, one per DDR5 channel, and
holds the APB configuration slave.

Everything that can be seen at the ports and registers is fixed in the
interface specification. This document describes how the design meets it, and
the sizes and margins that the floorplan is built from.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 20 10

   * - level
     - module
     - copies
     - planned cells
     - SRAMs
   * - partition
     - ``mld_port``
     - ``u_port0`` to ``u_port7``
     - 22,000
     - 5
   * - top
     - ``mld_top``
     - 1
     - 18,000 of its own, 194,000 in all
     - none of its own

``mld_port`` is hardened once and placed eight times, so both levels must
build the same partition. ``NUM_LDS`` is therefore a parameter of ``mld_pkg``
and is never overridden at an instance. It stays at 8 until the first
synthesis. We then set it between 4 and 12, to the value that brings the
partition nearest 22,000 cells, and throughput does not change with it. Most
of the per-LD cost is the configuration registers (about 190 flops an LD) and
the LD's decoder fields in the D2 snapshot multiplexer, so each LD is worth
roughly 700 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything except the APB slave
   * - ``apb_clk``
     - 10 ns, asynchronous
     - 10 ns
     - APB slave

In the functional mode ``func``, ``scan_en`` and ``test_mode`` are 0. In the
scan shift mode ``shift``, both are 1 and both clocks run at 10 ns. Setup is
signed off at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty. ``core_clk`` is a quarter of the DDR5-8000
DRAM clock.

Partition
---------

Pipeline
~~~~~~~~

A header that is accepted at cycle 0 is written into the header SRAM at cycle
8. Every stage takes one cycle, and only I0 and A1 can stall.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - I0
     - Skid register of two headers and one of one beat. ``host_hdr_ready``
       and ``host_beat_ready`` come from flops.
   * - A1
     - LD checks, credit check and slot allocation, all in one cycle.
   * - D2
     - The LD's decoder fields and its ``PART_BASE`` and ``PART_SIZE`` are
       copied into the pipeline, so a request sees one snapshot even if a
       register is written meanwhile. HPA minus base for both decoders.
   * - D3
     - Range match, decoder select (decoder 0 wins), and the chunk and way
       fields from ``GRAN`` and ``WAYS``.
   * - D4, D5
     - Interleave strip. A shift for 1 to 16 ways, and a divide by 3 over
       two stages for 3, 6 and 12 ways. Way position check.
   * - D6
     - LD address: the stripped offset plus the decoder's start.
   * - D7
     - DPA = ``PART_BASE`` x 2^28 + LD address. Bounds checks, LD enable and
       reset read again, and the lowest refusal cause.
   * - Q8
     - Header SRAM write and link into the channel queue of DPA bits 9 and 8,
       or the error record and, where its beats allow, the return of the slot.

Two details of the decode are easy to get wrong. The dividend of the divide by
3 is up to 44 bits wide (an offset of up to 2^52 shifted right by 8), and the
quotient must not be truncated, because a large quotient must fail the bounds
check rather than wrap into range. The range match must be done on 25 bits,
since ``BASE`` + ``SIZE`` may pass 2^24. Decoder 1's start needs
``DEC0_SIZE`` divided by decoder 0's ways, a second, 24-bit divide by 3. It is
computed from the same snapshot in D3 to D5, beside the main divide.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - address
     - contents
   * - header SRAM
     - ``fakeregfile_64x64`` (``mld_sram_64x64``)
     - 1
     - slot
     - translated header, as ``fab_hdr_t``
   * - data SRAMs
     - ``fakeregfile_128x64`` (``mld_sram_128x64``)
     - 4
     - {slot, beat}
     - SRAM *q* holds bits 64\ *q* + 63 to 64\ *q* of each beat

Each macro has one read and one write port, so the beat writes, the Q8 header
write and the egress reads never compete. The header word leaves out DPA bits
9 and 8, because the channel queue that holds the slot implies them.

Credits and slots
~~~~~~~~~~~~~~~~~

Credits follow the token scheme of the switching reference (Uso, *Réseaux à
haut débit : commutateurs*, section 4.2.3), with the partition's 64 slots in
place of buffers. Each LD has a credit limit (``LD_CTRL.CREDIT_LIMIT``, where
more than 64 counts as 64) and a count of the slots that it holds
(``LD_STATUS.HELD``). A1 first refuses a header whose LD-ID is ``NUM_LDS`` or
more, or whose LD is disabled, in reset, or has a limit of 0. A refused header
takes no slot and no credit. It travels down the pipeline as a refused entry,
so that its error record leaves at Q8 in header order. Otherwise A1 allocates
the lowest free slot when the LD's count is below its limit and a slot is
free, and stalls the header when not. The link delivers in order, so a stalled
header holds back every header behind it.

The free list is a 64-bit bitmap. A slot comes back, with its LD's credit, in
three ways, and all three can happen in one cycle, even for one LD:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - return path
     - when
   * - grant path
     - the last transfer of a request leaves the partition (a read's only
       transfer, a write's beat 1), or a killed entry is granted
   * - Q8 refusal
     - D7 refused a read, or a write whose two beats are already stored
   * - late beat
     - the second beat of a write that D7 refused arrives

The bitmap and the per-LD counters therefore take up to three returns a cycle
besides the allocation. Note that the Q8 refusal of a write and the arrival of
its last beat can fall in the same cycle. The slot must then be returned by
exactly one of the two paths, and never by neither.

Beats
~~~~~

Beats belong to write headers in arrival order, two per write. A1 appends
every write, refused or not, to a 16-entry write-order list, with its slot or
a mark that its beats are to be dropped, and a write header stalls while the
list is full. The beat at I0 is taken only when
the list holds a write that still lacks a beat, so a beat is never taken
before its write has passed the credit check. It is written to the four data SRAMs at
{slot, beat}, and the slot's beat-present bit is set. After beat 1 the entry
leaves the list. Each slot has two beat-present bits. A write is offered to
the crossbar only when both are set, and a write refused at D7 returns its
slot only when both are set, so a late beat can never land in a reused slot.

Channel queues and offers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four channel queues is a linked list through a 64-entry next-slot
table, with head and tail registers. We keep the first three entries of each
queue in registers, because the offer looks three deep. Per channel the
partition offers the number of issuable entries from the head (0 to 3,
stopping at the first write whose beats are not both in) and the write flag of
each. From these the arbiter knows the kind of every entry that it may still
grant before its own grants show in the offer.

When its grant register holds a grant in cycle *g*, the partition takes the
head of that channel, which is gone from the offers from *g* + 1. It reads
the header SRAM and beat 0 in cycle *g*, beat 1 in *g* + 1, and puts the
transfer on ``xb_*`` in *g* + 2 and *g* + 3 from registers at its south edge.

Error records
~~~~~~~~~~~~~

Records come from two places, the Q8 refusals in header order and the KILLED
records of granted entries, and leave one a cycle with no back-pressure. When
both arrive in one cycle, one of them waits in an 8-entry FIFO, and A1 takes
no header while the FIFO holds any record. At that point at most seven
requests lie between A1 and Q8, each adding at most one record, so eight places
cannot overflow even with a KILLED record in every cycle. For the host this is
the error-record stall of the interface specification.

LD reset and disable
~~~~~~~~~~~~~~~~~~~~

An LD is blocked while its ``ld_reset`` bit is 1 or its ``ENABLE`` is 0. A1
refuses a blocked LD's headers, and D7 reads the LD's state live, not from the
D2 snapshot, and refuses again. A queued entry cannot be recalled from its
queue, so every slot carries its LD and a killed mark. In every cycle in which
the LD is blocked, each slot that it holds is marked, whether its entry is
queued or still between A1 and Q8, so an entry that passed D7 just before the
block cannot slip through at Q8. The mark is cleared when the slot is
allocated again. A killed entry stays in its queue and is offered as before. When it is granted, the partition drives
``xb_kill`` in place of ``xb_valid``, so nothing is sent and the arbiter gets
the fabric credit back, and the partition sends a ``KILLED`` record and
returns the slot. A killed write still waits for both of its beats, for the
reason given under Beats.

The ``ld_reset`` pin is registered at the east edge, again at mid-row, and
in the partition, so the partition sees a bit that was sampled high at edge
*t* from cycle *t* + 3. An entry granted before then still goes out, at the
latest with beat 1 of a write on the fabric port in cycle *t* + 7, within the
8 cycles of the interface specification. An entry granted in the partition
from cycle *t* + 3 on is killed. ``LD_STATUS.DRAINED`` reads 1 when the LD
holds no slot. Software must wait for it before it gives the LD's memory to
another owner. Without the kill rule, writes queued before an LD
reset could reach memory after the range had been reassigned.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - job
   * - ``mld_arbiter``
     - four per-output round-robin arbiters and the fabric credit counts
   * - ``mld_xbar``
     - one multiplexer chain per output along the strip, with a register at
       mid-row, a delay register beside each partition and a register at
       each fabric port
   * - ``mld_apb``
     - APB slave on ``apb_clk`` and its crossing to ``core_clk``
   * - ``mld_cfg``
     - configuration bus master on ``core_clk``, registered at both ends
   * - ``mld_ld_ctrl``
     - ``ld_reset`` out to the partitions, error records in, registered at
       the east edge

Arbiter
~~~~~~~

The arbiter follows the parallel iterative matching of the switching reference
(section 4.2.2), made sequential so that the match is maximal. Offers are
registered beside the arbiter and grants beside each partition, so each of
these long wires has a cycle of its own. Four picks in series do not fit in a
cycle at SS, so the picks for one issue cycle are spread over two cycles. The
first stage picks outputs 0 and 1, and the second stage picks outputs 2 and 3
with the first stage's partitions masked. While the second stage works on
issue cycle *a*, the first stage already works on *a* + 1.

This overlap is a hazard for writes, because a write holds its partition and
its output for two cycles. A write that the second stage grants for *a* is
not yet known to the first stage picking for *a* + 1, which could take the same
partition. We close this with a write permission that alternates between the
odd and the even partitions, swapping every three cycles. Outputs 2 and 3 may
give a write only to a partition of the open half, or to one that outputs 0
and 1 do not ask for in that cycle. Outputs 0 and 1 in turn keep away from the
partitions of the open half that offer a write on channel 2 or 3. Writes of
outputs 0 and 1 are known to both stages of the next issue cycle in time. So
each partition is granted at most once per issue cycle and never in a write's
second cycle, and a write's output is not granted again in that cycle either.
Three cycles is longer than a write, so a write that waits for its half finds
its partition and its output free once the half opens.

Each pick is round robin over the partitions. With a fixed order of outputs, a
lone host would always be taken by the first output it offers to, and its
requests for a later output would starve. A claim pointer therefore walks the
32 partition-output pairs. It stays on a pair that has an entry and a credit
until that pair is granted, and moves on at once from a pair with nothing to
send. A pair that has waited 63 cycles gets the first claim, so its partition
is kept from the other outputs and the round robin of its output starts at it.
We wait before claiming because a binding claim can leave another output idle
for a cycle at full load, and there the round robin alone serves every pair
well within the wait.

The offers the arbiter sees are three cycles old. It keeps its own grants of
the last three issue cycles per partition and channel and subtracts them from
each offer, so one partition and channel can be granted in back-to-back cycles
and a stale offer is never granted twice. A grant also needs a fabric credit
on its output. Each output starts with ``FAB_CREDITS`` = 16 after core reset,
loses one per granted request (read or write), and gains one for each cycle
with ``fab_credit_return`` and each ``xb_kill``.

Crossbar
~~~~~~~~

Each output has a multiplexer chain along the strip that picks up the
partitions' ``xb_*`` transfers (320 bits of header and beat), so no column is
crossed by more than 4 x 320 bits. A partition that is more than about 330 um
of wire from a fabric port reaches it through a register at mid-row. Every
transfer must reach its port register a fixed number of cycles after its
grant, or two transfers granted in consecutive cycles could meet there. We
therefore give each partition a 325-bit delay register beside it in the strip,
clock-gated, which its transfers pass on their way to the outputs whose
chains they join after the mid-row register. Every transfer then crosses
exactly one strip register and the port register, and appears on
``fab_req_*`` in cycle *g* + 4. This costs about 2,600 flops in the top. The
port register also appends ``fab_req_src``, carried from the grant down a
matching delay line, since tags and LD-IDs are unique only per host.

APB slave and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each APB access crosses to ``core_clk`` by a four-phase handshake. The APB
side latches address, write flag and data into holding registers and raises a
request, which the core side sees through a two-flop synchronizer. The core
side does the access over the configuration bus, latches the read data and
raises an acknowledge, which returns through another two-flop synchronizer.
The APB side then completes the access and drops its request, and the core
side drops its acknowledge. The holding registers and the read data register
are never reset, so a reset of one side cannot change what the other side is
still using. Only the request and acknowledge flops are reset.

A copy of the core reset, synchronized into the APB domain, ends every access
that is in progress when it asserts, or that starts while it is asserted, at
once with ``apb_pslverr`` = 1. The configuration bus sends a one-cycle
``cfg_req`` to the addressed partition and gets ``cfg_ack`` one cycle after the
partition captured it. The ``ID`` register and the address checks that give
``apb_pslverr`` sit in ``mld_cfg``. An APB write has taken effect in the
partition when the acknowledge is raised, so a header accepted after the
access has completed sees the new value.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous at the top ports. Each goes
through a two-flop reset synchronizer that asserts at once and releases on
the second edge of its own clock. These are the only flops in the block with
an asynchronous reset. Everything else uses a synchronous reset, since no
ASAP7 scan flop has an asynchronous one. The core reset is sent to the
partitions through one register stage in the strip, and each partition
captures its ``core_rst_n`` in a flop. Every core flop is therefore in reset
from at most 3 cycles after ``core_rst_n`` falls until at most 5 cycles after
it rises.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum length
     - what it must cover
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 5 ``apb_clk`` cycles, whichever is longer
     - the core pipeline and the APB side's request
   * - ``apb_rst_n``
     - 5 ``apb_clk`` cycles
     - the core side's acknowledge

The core needs only a few of its 64 cycles. A synchronous reset clears every
stage of the pipeline at the same edge, so the length does not depend on the
pipeline depth, and the synchronizer holds its output low for 2 cycles past
the pin, so a pulse of a few cycles reaches every flop through the two
distribution registers. The APB side sets the rest. It sees the core reset at most 3 ``apb_clk`` edges after ``core_rst_n``
falls, ends the access in progress and drops its request on the next edge, and
the request must be low at the core's synchronizer before the core leaves
reset. Otherwise the core would carry out a stale access after the reset. That
is 4 ``apb_clk`` cycles, and 5 leave a cycle of margin. 64 core cycles cover
these 50 ns at the nominal clocks with room to spare, so a system that times
the reset in core cycles alone is also safe. The host link layers and the
fabric are reset with the core, as the interface specification requires.

An APB reset alone leaves the core and its traffic untouched. An access
already seen by the core is finished there, from the held address and data,
so it has taken effect in full, and one that the core has not seen has no
effect at all. The request falls at the first ``apb_clk`` edge of the reset.
The core sees that within 2 ``core_clk`` cycles and drops its acknowledge,
and the APB side sees the acknowledge low 2 ``apb_clk`` edges later. The
handshake is idle again after 4 ``apb_clk`` cycles, and 5 leave a cycle of
margin. An access that starts before the APB side has left reset is held
with ``apb_pready`` low until it has.

No port takes a transfer while the logic behind it is in reset. Both host
readies are 0 during core reset and come back within 16 cycles after it,
``fab_req_valid`` is 0, and ``fab_credit_return`` is ignored.

Scan
----

Scan is inserted into the synthesized netlist before floorplanning, in a
planned order, so one netlist serves both revisions. Every flop becomes an
SDFH flop. Since the SDFH cells have only QN, the chains invert. Clock gates
are ASAP7 ICG cells behind ``mld_clock_gate``, with their test enable on
``scan_en``. The SRAM wrappers hold both macro ports idle while
``test_mode`` is 1. Chains never mix clocks, and no chain ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - chain
     - contents
   * - partition ``scan_in[3:0]``
     - four chains on ``core_clk``, about 900 flops each if a sixth of the
       cells are flops
   * - top ``scan_in[3:0]``
     - chain *k* runs through chain *k* of ``u_port0``, then ``u_port1`` and
       so on to ``u_port7``, and leaves on ``scan_out[k]``
   * - top ``scan_in[4]``
     - the top's own ``core_clk`` flops
   * - top ``scan_in[5]``
     - the top's ``apb_clk`` flops

Floorplan
---------

The die is a rectangle. From north to south it holds a 4 um margin for the
host-port buffers, a row of the eight partitions, and the top strip. Partition
*i* sits under host port *i*. The arbiter is at the centre of the strip, the
APB slave and its synchronizers at the west end, and the LD and error
registers at the east end, next to their pins. The four fabric ports sit on
the south edge at 1/8, 3/8, 5/8 and 7/8 of the width, so each port is central
to the quarter of the row that it mostly serves. ``core_clk`` and
``core_rst_n`` enter at the south centre. All figures below are estimates at
0.15 um2 a cell until the first synthesis.

Partition outline
~~~~~~~~~~~~~~~~~

The width is set by the partition's south edge, which carries 471 pins (348 to
the crossbar, 78 for configuration, 25 for errors, 8 LD resets, clock, reset
and 10 scan pins). At every third M5 track (0.144 um) they take 68 um, and a
width of 72 um leaves 2 um at each corner. The 335 host pins on the north edge
take 64 um at every fourth track.

The height follows from the utilization of 56% that revision B must meet,
counted as sign-off counts it, cells and macros over the core:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - 22,000 cells as placed at 0.15 um2
     - 3,300 um2
   * - clock tree, hold buffers (about five on each of the 400 SRAM inputs)
       and repair after placement, about 15%
     - 500 um2
   * - well taps
     - 40 um2
   * - one ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 234 um2
   * - four ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 1,124 um2
   * - total
     - 5,198 um2

At 56% this needs 9,280 um2, which at 72 um is 128.9 um. We round up to whole
rows of 0.27 um, so revision B's partition is 72 x 129.6 um (55.7%). Revision
A's is 10% taller, 72 x 142.6 um (50.6%).

The macros' pins lie on one long edge, on M4. The four data SRAMs stand in two
columns of two against the east and west core edges, flush with the edge so
that no short rows are left beside them, with their pins facing inward (the
east column in R0, the west column mirrored). The header SRAM stands above
the east column, so the east column is 95.2 um tall and the west one 67.2 um.
The columns are placed 17.2 um above the south edge in B and 23.7 um in A,
which centres the east column. Logic fills the 55.3 um between the columns,
from ingress at the north edge to the egress registers at the south edge,
with room beside the macro pins for their hold buffers. Partitions route
signals on M1 to M5.

Row and strip
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size
     - set by
   * - partitions
     - 8 x 72 um
     - the south pins
   * - channels
     - 7 x 10 um
     - the top's clock branches and repeaters, within the 12 um limit
   * - east and west margins
     - 2 x 12 um
     - the side pins' wires down to the strip
   * - die width
     - 670 um
     -
   * - north margin
     - 4 um
     - a buffer for each host input
   * - strip
     - 50 um in A
     - the crossbar's tracks

The east margin carries the 264 LD-reset and error wires from their pins down
to the registers in the strip. 12 um holds 250 M5 and 187 M7 tracks, of which
they use 60%. The west margin carries the 101 APB and scan wires. The north
margin holds about 2,700 buffers, 235 um2 or a tenth of its area, in 14 rows,
and the jogs between the die pins and the partition pins.

The strip is sized by routing, not cells. The top's 18,000 planned cells and
the 2,600 flops of the delay registers take about 3,100 um2, 9% of the strip. At mid-row each output chain carries 320 bits, so 1,280
horizontal wires cross the row. The strip runs them on M4 (0.048 um pitch)
and M6 (0.064 um), which give 36.5 tracks per um of height. Leaving 30% for
the strip's own logic, the power vias and pin access, 1,280 wires need 50 um.
M6 over the partitions, which route only up to M5, takes any overflow.

.. list-table::
   :header-rows: 1

   * - revision
     - die
     - partition
     - strip
     - partition utilization
   * - A
     - 670 x 196.6 um
     - 72 x 142.6 um
     - 50.0 um
     - 50.6%
   * - B
     - 670 x 178.9 um
     - 72 x 129.6 um
     - 45.3 um
     - 55.7%

Clock and power
~~~~~~~~~~~~~~~

The top's clock tree counts each partition's insertion delay from its timing
view, so top and partition registers are balanced. Port budgets count from
the mean clock arrival at the port registers, which must lie within 30 ps of
the mean, so the insertion delay cancels out of them. The partitions' grid
ends in M5 straps, which are their supply pins. The top routes signals on M1
to M7 and carries power on M8 and M9, with via stacks through M6 and M7 onto
the partition straps. The static IR drop limit of 3% per rail, with each SRAM
at 4 mW, is split into 2% in the partition and 1% in the top, because the two
drops add.

Revision B
----------

Revision B gives up the south 9% of the block's height for a patrol-scrub
buffer in the fabric below. Each partition and the strip become 9% shorter,
and widths stay. In B the strip holds 1,650 tracks, so about 120 of the
crossbar wires move onto M6 over the south ends of the partitions. North, east
and west pins keep their coordinates from the north-west corner, and south
pins keep their x positions. The east and west pins therefore sit within the
band of the partitions in both revisions, between 10 and 120 um from the north
edge. B starts from the same scan-inserted netlist as A, redoes placement,
repair, clock tree and routing, and is proved equivalent to that netlist. A
script compares the pins of the two revisions.

Verification
------------

The reference model (``model/mld_model.py``) implements the decode of the
interface specification with plain integers, and a behavioural model of the
partitions and the top. It is not cycle accurate. It reads a trace of what the
testbench drove and saw, and checks every transfer and error record against
the outcomes that the interface allows, where the timing of a configuration
write, an LD reset or a core reset leaves a choice. ``model/gen_cases.py``
writes the 512 decode cases of ``tests/cases/decode_cases.hex`` from the
model. The top-level testbench is written from this specification and the
interface specification by a different author from the RTL, and tests the
partitions where they stand.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it does
   * - ``workload``
     - every host loads every channel with reads and writes, equal tags
       across hosts. Prints ``FIGURE fabric_per_kcycle N``, which must reach
       4,000, and gives the activity for power.
   * - ``cases``
     - drives the decode cases through one partition and compares cause, DPA
       and fabric port
   * - ``errors``
     - every refusal cause, LD-IDs at and above ``NUM_LDS``, limit 0 and
       disabled LDs, each followed by traffic of other LDs
   * - ``beats``
     - beats 0 to 20 cycles behind their headers, and refused writes whose
       beats come late
   * - ``ldreset``
     - LD resets and disables in mid-traffic, then ``DRAINED`` before the
       LD's range is reprogrammed
   * - ``order``
     - reads and writes of one host to one line and to two channels, lone
       requests per channel
   * - ``starve``
     - one host alone with traffic for several outputs, and unequal loads
   * - ``reset_core``, ``reset_apb``, ``reset_both``
     - each reset at its minimum length, alone and together, in mid-traffic,
       from a random start and in each phase of the APB handshake, and an
       access in the first cycle after it ends
   * - ``apb``
     - every register, the ``apb_pslverr`` cases and the ``ID`` word
