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
and is never overridden at an instance. The requirements accept 4 to 12 LDs
per port, set after trial synthesis to the value that brings the partition
nearest 22,000 cells, and throughput does not change with it. The flow
synthesized the partition (``make synth LEVEL=mld_port``) from commit d4df244
with only ``NUM_LDS`` changed:

.. list-table::
   :header-rows: 1

   * - ``NUM_LDS``
     - cells
   * - 4
     - 23,899
   * - 6
     - 25,810
   * - 8
     - 28,095
   * - 10
     - 30,356

Each LD costs about 1,000 cells, mostly its configuration registers (about
190 flops) and the multiplexers that read them. Even 4 LDs are above the
plan, so ``NUM_LDS`` is 4, the nearest. Later synthesis runs are kept in
``runs/``.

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
     - Skid registers of two headers and of two beats. ``host_hdr_ready``
       and ``host_beat_ready`` come from flops. Each waiting header is marked
       if its LD is disabled or in reset while it waits.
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
check rather than wrap into range. The range match subtracts the base with a
borrow bit and compares the difference with ``SIZE``, because ``BASE`` +
``SIZE`` may pass 2^24 and must not wrap. Decoder 1's start needs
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
more, whose LD has a limit of 0, or whose LD is disabled or in reset, now or
at any time while the header waited in I0. A refused header takes no slot and
no credit. It travels down the pipeline as a refused entry, so that its error
record leaves at Q8 in header order. Otherwise A1 allocates the lowest free
slot when the LD's count is below its limit and a slot is free, and stalls the
header when not. The link delivers in order, so a stalled header holds back
every header behind it. The marks from I0 matter because a header can wait
there for a long time behind one whose LD is at its limit, and a short LD
reset in that time must still refuse it.

A1 also stalls every header while the error-record FIFO holds a record, and a
write header, refused or not, while the write-order list is full. Both are
described below.

To fit A1 in one cycle, each LD's credit flags and the first free slot are
worked out a cycle ahead and corrected for the allocation in flight. A new
credit limit therefore takes effect one A1 decision after the register write.
``ENABLE``, ``ld_reset`` and a limit of 0 act at once.

The free list is a 64-bit bitmap. A slot comes back, with its LD's credit, in
three ways, and all three can happen in one cycle, even for one LD:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - return path
     - when
   * - grant path
     - a granted entry, killed or not, in the cycle after its grant, which
       for a write is the cycle in which beat 1 is read
   * - Q8 refusal
     - D7 refused a read, or a write whose two beats are already stored
   * - late beat
     - the second beat of a write that D7 refused arrives

The bitmap and the per-LD counters therefore take up to three returns a cycle
besides the allocation. Returns are registered before they reach them, so the
free list and ``HELD`` see a return two cycles after it is made. A slot given
back by the grant path can thus be allocated again no earlier than three
cycles after the grant, when its SRAM reads are done. Note that the Q8 refusal
of a write and the arrival of its last beat can fall in the same cycle. The
Q8 path then returns the slot, and the late-beat path does not.

Beats
~~~~~

Beats belong to write headers in arrival order, two per write. Every write
that leaves A1, refused or not, enters a write-order list of 16 writes, with
its slot or a mark that its beats are to be dropped. A1 holds back a write
header while the list is full. The beat at I0 is taken only when the list
holds a write that still lacks a beat, so a beat is never taken before its
write has passed the credit check. It is written to the four data SRAMs at
{slot, beat}, or dropped, and the slot's beat-present bit is set. After
beat 1 the write leaves the list. A write is offered to the crossbar only when
both of its beat-present bits are set, and a write refused at D7 returns its
slot only when both are set, so a late beat can never land in a reused slot.

Channel queues and offers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four channel queues is a linked list through a 64-entry next-slot
table, with head and tail registers. We keep the first three entries of each
queue in registers, because the offer looks three deep, and the head of the
rest of the list as well, so a grant moves the queue up without a table
lookup. Per channel the partition offers the number of issuable entries from
the head (0 to 3, stopping at the first write whose beats are not both in) and
the write flag of each. From these the arbiter knows the kind of every entry
that it may still grant before its own grants show in the offer.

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
requests lie between A1 and Q8 (one in the A1 register and six in D2 to D7),
each adding at most one record, so eight places cannot overflow even with a
KILLED record in every cycle. The oldest waiting record leaves first, then a
new refusal, then a new KILLED record, so the refusals keep their order.

LD reset and disable
~~~~~~~~~~~~~~~~~~~~

An LD is blocked while its ``ld_reset`` bit is 1 or its ``ENABLE`` is 0. A1
refuses the headers of a blocked LD, and of an LD that was blocked while the
header waited in I0. D7 reads the LD's state live, not from the D2 snapshot,
and refuses again. A queued entry cannot be recalled from its queue, so every
slot carries its LD and a killed mark. The mark is set in every cycle in which
the LD is blocked, from the cycle after the allocation (the A1 register) until
the slot is returned, and it stays set until the slot is allocated again. So
an entry that passed D7 just before the block cannot slip through at Q8, and a
request that was between A1 and D7 during a short block comes out KILLED even
if the block was over when it reached D7.

A killed entry stays in its queue and is offered as before. When it is
granted, the partition drives ``xb_kill`` for one cycle in place of
``xb_valid``, with ``xb_beat`` at 0. The second cycle of a killed write has
neither ``xb_valid`` nor ``xb_kill``. Nothing is sent, the arbiter gets the
fabric credit back, and the partition sends a ``KILLED`` record and returns
the slot. A killed write still waits for both of its beats, for the reason
given under Beats.

The ``ld_reset`` pin is registered at the east edge and again in the
partition, and a write that clears ``ENABLE`` acts at the edge where the
partition's register takes it. The egress checks the LD once more in the
cycle after the grant, as it registers the transfer, and an entry that passes
that check still goes out, with a write's beat 1 a cycle after its beat 0.
Every later one is killed. How many cycles after a block its last transfer
can start on a fabric port is given once, in the interface specification (LD
reset and disable). ``LD_STATUS.DRAINED`` reads 1 when the LD holds no slot. Software must wait for it before it gives the LD's
memory to another owner. Without the kill rule, writes queued before an LD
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
     - per output, two multiplexer chains that run along the strip from the
       end partitions and meet in the register at the output's fabric port,
       built from one stage module per partition column
   * - ``mld_apb``
     - APB slave on ``apb_clk``, with the address decode, the ``ID``
       register and the crossing to ``core_clk``
   * - ``mld_cfg``
     - configuration bus master on ``core_clk``, registered at both ends and
       in a stage module for each half of the row
   * - ``mld_ld_ctrl``
     - ``ld_reset`` out to the partitions, error records in, registered at
       the east edge

Arbiter
~~~~~~~

The arbiter follows the parallel iterative matching of the switching reference
(section 4.2.2), made sequential so that the match is maximal. Offers are
registered beside the arbiter and grants beside each partition, so each of
these long wires has a cycle of its own. Four picks in series do not fit in a
cycle at SS, so the picks for one issue cycle are spread over two cycles.
Outputs 0 and 1 pick three clocks ahead of their issue cycle and outputs 2
and 3 two clocks ahead, with the partitions that outputs 0 and 1 took for
that issue cycle masked. The picks of outputs 0 and 1 wait in registers and
take their credit one clock after the pick, so all four grants of an issue
cycle leave the arbiter together. No clock holds more than two picks in
series.

This overlap is a hazard for writes, because a write holds its partition and
its output for two cycles. A write that outputs 2 and 3 grant for issue cycle
*a* also occupies its partition in *a* + 1. Because outputs 0 and 1 pick a
clock earlier, their picks for *a* + 1 are already in a register when outputs
2 and 3 pick for *a*, and outputs 2 and 3 give no write to a partition that
outputs 0 and 1 hold for *a* + 1. Writes of outputs 0 and 1 are known to both
stages of the next issue cycle in time. So each partition is granted at most
once per issue cycle and never in a write's second cycle, and a write's
output is not granted again in that cycle either. An earlier version closed
the hazard with write permissions that alternated between the odd and the
even partitions. Traces of the workload showed every idle fabric cycle in the
measured window caused by that mask, which left a free output idle while a
free partition offered it a write. The workload measured 3,999 transfers per
1,000 cycles with it and 4,000 after this change (sign-off bench, commit
342ec18).

Each pick is round robin over the partitions. With a fixed order of outputs, a
lone host would always be taken by the first output it offers to, and its
requests for a later output would starve. A claim pointer therefore walks the
32 partition-output pairs. It stays on a pair that has an entry and a credit
until that pair is granted, and moves on at once from a pair with nothing to
send. A pair that has waited 63 cycles gets the first claim, so its partition
is kept from the other outputs and the round robin of its output starts at it.
The claim ages the pair, not its oldest entry, and it is released only when
its pick shows in the commit a clock later, so a second entry of the pair can
be picked in that clock and leave with the first one.
We wait before claiming because a claim that binds at once takes its partition
from the other outputs, which can leave an output idle at full load, while the
round robin alone serves every pair well within the wait.

The claim bounds the wait of every pair. The pointer stays on a pair for at
most 63 cycles before the claim binds. A bound claim of output 0 or 1 acts in
its first clock unless a write picked just before blocks the pick for up to
two clocks, and the pick shows in the commit one clock later, so these 16
pairs hold the pointer for at most 67 cycles. Outputs 2 and 3 see the claim
two clocks late, so their 16 pairs hold it for at most 69. The pointer thus
returns to a pair within 16 x 67 + 16 x 69 = 2,176 cycles, and with the few
cycles from the grant to the fabric port register, a partition with a waiting
request for a port gets a transfer on it at least once in every 2,200 cycles.
This needs a credit on the output whenever the pointer comes to the pair, as
a pair without one is passed at once, and that holds while the fabric returns
each credit within 7 cycles.

An offer shows a grant only some cycles after the pick that made it: the pick
is registered, the grant is registered again beside the partition, the
partition updates its offer register, and the arbiter registers the offer. The
arbiter therefore keeps its own picks per partition and channel and subtracts
those that the offer cannot show yet, the picks of the last three issue
cycles for outputs 2 and 3 and of the last five for outputs 0 and 1, which
pick earlier. So one partition and channel can be granted in
back-to-back cycles, and a stale offer is never granted twice. Because an
offer shows three entries, one partition alone gets at most three grants in
every six issue cycles of outputs 0 and 1 and in every four of outputs 2 and 3.

A pick also needs a fabric credit on its output. Each output starts with
``FAB_CREDITS`` = 16 after core reset and takes one for each request that it
picks, read or write. It gets one back for each cycle with
``fab_credit_return``, registered at the fabric port and again at the arbiter,
and for each ``xb_kill`` when the kill reaches the fabric port register.
Outputs 0 and 1 take the credit in the clock after the pick, so they pick only
when a credit will be left for that clock. This look-ahead counts the returns
as they leave the fabric port register, a clock before the arbiter's own
register has them, so it adds no cycle to the credit loop, and a pick of
theirs is never dropped for want of a credit. From a returned
credit to the port register of the transfer that uses it is 9 cycles for
outputs 0 and 1 and 8 for outputs 2 and 3. This sets the 7-cycle credit
return under which the interface specification keeps a port busy in every
cycle.

Crossbar
~~~~~~~~

Fabric port *c* sits on the south edge at (2\ *c* + 1)/8 of the width, so at
x = 84, 251, 419 and 586 um, and partition *i* is centred at x = 48 + 82\ *i*
um. Each output has a west chain that starts at partition 0 and an east chain
that starts at partition 7. Both run toward the output's port, and they meet
in its port register, which drives ``fab_req_*``. A partition puts its
transfer onto the chain of the transfer's channel, and because the arbiter
grants an output to one partition at a time, each stage only ORs its term
into the chain, with the term's payload masked by its valid bit. A chain
carries 326 bits: valid, kill, the partition's number (which leaves as
``fab_req_src``, since tags and LD-IDs are unique only per host), the beat
index, the 64-bit header and the 256-bit beat. Exactly one chain per output
crosses any column, and nothing gathers at mid-row.

Every partition column of the strip holds one stage module,
``mld_xbar_stage``, kept as a module of its own by synthesis so that the
chains stay chains and the floorplan can place each stage under its
partition. It holds the column's AND-OR stage of every output's chain, the
chain registers that belong to the column, and the column's delay register.
Each chain has one register. A long chain registers in the column nearest its
middle, and a short one in its last column, beside the port, where the port
register is 36 to 39 um away.

.. list-table::
   :header-rows: 1
   :widths: 9 11 15 15 18 16 16

   * - output
     - port
     - west chain
     - east chain
     - chain registers
     - longest run from a register to the port
     - through the delay register
   * - 0
     - 84 um
     - partition 0
     - partitions 7 to 1
     - west in column 0, east in column 4
     - 292 um, 3 stages
     - partitions 1, 2, 3
   * - 1
     - 251 um
     - partitions 0 to 2
     - partitions 7 to 3
     - west in column 2, east in column 5
     - 207 um, 2 stages
     - partitions 3, 4
   * - 2
     - 419 um
     - partitions 0 to 4
     - partitions 7 to 5
     - west in column 2, east in column 5
     - 207 um, 2 stages
     - partitions 3, 4
   * - 3
     - 586 um
     - partitions 0 to 6
     - partition 7
     - west in column 3, east in column 7
     - 292 um, 3 stages
     - partitions 4, 5, 6

The segments ahead of the long chains' registers are 246 um and 4 stages
(outputs 0 and 3) and 164 um and 3 stages (outputs 1 and 2), and the short
chains' segments are at most 164 um and 3 stages. A transfer that a
partition registers on ``xb_*`` in cycle *x* is in a chain register, or in
its column's delay register, in *x* + 1 and in the port register in *x* + 2, which is *g* + 4 counted from the
partition's grant register, as before. A partition that joins a chain after
the chain's register would reach the port a cycle early and could meet a
transfer granted a cycle before it to a partition further up the chain. So
such a partition (the last column of the table) puts its transfer into its
column's delay register first, and joins the chain from there a cycle later.
A partition sends at most one transfer per cycle, so one delay register per
column, in columns 1 to 6, serves every output. It holds the beat index,
header and beat, and a valid and kill bit per output that it serves.

Each register bank has its own clock gate (``mld_clock_gate``) in the module
that holds its flops: every chain register, every delay register and every
port register. A gate is clocked ahead of its flops, so an enable that came
along the chain in the same cycle would reach it too late (the first pass's
mid-row gates, fed that way, missed setup by 325 ps). Each gate's enable is
therefore a flop beside it, loaded a cycle ahead from the arbiter's grant
pipeline. The arbiter delays its grant register by two cycles, per output
and partition, with a write's second beat a cycle later (``transfer_next``),
and once more, per output, for the port registers (``port_next``). So a
chain register's gate is open in every cycle in which a partition ahead of
it on the chain has a granted transfer on ``xb_*``, a delay register's in
every cycle in which its own partition has one for an output that it joins
late, and a port register's in every cycle in which one of these reaches the
port register's input. Only the valid and kill bits, the enable and clear
flops and the credit-return flop are reset, and they run on the ungated
clock. The payload flops have no reset.

A chain register clears itself, so that the next column can OR it into the
chain without a mask. Beside its gate sits a second flop, ``clear_q``, which
repeats the enable flop a cycle later, and the gate opens on either of them.
In the cycle after every load the register therefore loads again, and it
takes either the next transfer or zeros, because the chain ahead of a
register is all zeros unless a transfer is on it. For example, a read that
partition 6 sends on output 0 in cycle 50 is in the east chain register in
column 4 in cycle 51, and in cycle 52 that register holds zeros unless one
of partitions 7 to 4 sent on output 0 in cycle 51. Run ``top-a-s6`` asked for
this. Its chain registers were masked by their valid bit in the next
column, so each valid bit drove 324 gates there, and the worst setup path at
global route (-84.5 ps at SS) ran from
``u_xbar.g_column[3].u_stage/g_output[3].g_register.valid_q_reg`` through
that fanout and three more columns to port 3's register. Now the valid bit
drives only its own chain bit.

Nothing else leaves a payload in an idle chain register. Every term that
joins a chain is masked by its own valid bit: a partition's transfer by
``xb_valid`` without ``xb_kill``, and a delay register's by its valid bit for
that output. A kill opens the gate but carries no payload, so the register
loads zeros, and so does the second cycle of a killed write, which opens the
gate with neither ``xb_valid`` nor ``xb_kill``. The argument needs every
transfer to pass its register while the gate is open. A transfer that missed
its gate would leave a stale payload behind, which the assertion below on
idle chain registers catches.

Reset sets ``clear_q``, so the gate is open all through a reset. Every
unit's reset register is one edge behind the same tree register, so the
edge that first resets the crossbar also clears the partitions' ``xb_valid``
and ``xb_kill`` and the delay registers' valid bits. The chain is then all
zeros, and the next edge loads them into every chain register, whether or not
the reset is still asserted. One cycle of reset at the crossbar is enough,
far inside the core reset's minimum length of 64 cycles. Until that edge the
payload flops are unknown (at power-up) or hold scan data (after a shift),
so functional traffic starts after a core reset, as it must anyway.

The port register loads the OR of its two chains whenever its gate opens, so
its valid bits select nothing. Both chains are zero unless they carry a
transfer, and the arbiter grants an output to one partition at a time. The
arbiter cannot tell a transfer from an ``xb_kill``, which is decided in the
partition, so a kill opens the gates too. An ``xb_kill`` travels the same
path with its valid bit clear and no payload, so the fabric sees
``fab_req_valid`` low with a payload of zeros, and the arbiter gets the
credit back from the port register. Otherwise the payload holds the last
transfer while ``fab_req_valid`` is low. The interface specification makes
``fab_req_*`` meaningful only with ``fab_req_valid``.

The delay registers keep their mask. A column's delay register serves up to
three outputs (columns 3 and 4 serve three each), so its payload must still
be steered to one output by that output's valid bit, and a clear would not
remove the mask. Its valid bits each drive 324 gates, but inside their own
column, and its longest run to a port is 210 um (column 4 to port 3, or
column 3 to port 0), against 292 um from a long chain's register.

Assertions check that no stage and no port register takes two sources in one
cycle, that each port shows the transfer of ``xb_*`` two cycles earlier,
from the partition that sent it, and that a chain register's payload is
zero in every cycle in which its valid bit is low once the reset has been
seen.

The first full pass built the crossbar as one OR over the partitions with a
register at mid-row, and flat synthesis made it AO22 trees beside those
registers. 82% of the strip's cells then sat in a 250 um band at the centre,
all eight payloads ran there side by side, and the router left 35,000 to
85,000 markers in the band (``runs/first_pass.rst``). A trial with the chains
kept as modules but still meeting at mid-row (``runs/pass_2.rst``, attempt 1)
carried the transfers of each output back from mid-row to its port, so six
buses crossed the strip between an inner port and mid-row. With the chains
meeting at their own port, no column carries more than the four chains.

The top synthesizes to 30,864 cells (``make synth`` on commit 38b90d2), of
which the eight stages hold 22,118 and the two configuration stages 466.
At commit 3bcdc16 it was 30,804. With the chain registers masked in the next
column it was 33,806, with
21,025 in the stages, and with the first pass's crossbar 17,703. The port registers' priority multiplexers gave way to
an OR2 per bit, about 4,100 cells fewer, while columns 3 and 4 grew by about
540 cells each, because ABC now maps each late output's merge there as an
OAI21 with an inverter on the upstream chain bit. ABC sees a kept module's
ports as block ports and answered them with SLVT cells (29% of the top's
cells), so the kept modules are mapped without SLVT. The top's share is
5.6% after synthesis (2.1% before the change), most of it in the port
registers' OR2 cells.

Instance names
~~~~~~~~~~~~~~

In the scan-inserted netlist and the databases built from it, the cells of a
kept module are named after its instance, a ``/`` and their own name, and
registers after the signal that they drive, with ``_reg`` appended. The
floorplan finds the crossbar and configuration stages by these names.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - object
     - names
   * - stage of column *i*
     - ``u_xbar.g_column[i].u_stage``, its cells ``u_xbar.g_column[i].u_stage/*``
   * - chain register of output *c* in column *i*
     - payload ``.../out_payload[k]_reg`` for *k* = 324\ *c* to 324\ *c* +
       323 (column 0 has no source bits, which are 0 there); valid, kill, gate
       enable and clear ``.../g_output[c].g_register.valid_q_reg``,
       ``kill_q_reg``, ``enable_q_reg`` and ``clear_q_reg``; gate
       ``.../g_output[c].g_register.u_gate.u_icg``
   * - delay register of column *i* (1 to 6)
     - payload ``.../delay_data_q[*]_reg``, ``.../delay_hdr_q[*]_reg`` and
       ``.../delay_beat_q_reg``; valid and kill per output
       ``.../g_delay.g_output[c].g_late.valid_q_reg`` and ``kill_q_reg``;
       gate enable ``.../g_delay.enable_q_reg``; gate
       ``.../g_delay.u_gate.u_icg``
   * - port register of output *c*
     - payload ``fab_req_data[*]_reg``, ``fab_req_hdr[*]_reg``,
       ``fab_req_src[*]_reg`` and ``fab_req_beat[c]_reg``, at the bits of
       port *c*; ``u_xbar.g_output[c].port_valid_q_reg``, ``port_kill_q_reg``,
       ``credit_q_reg`` and gate enable ``enable_q_reg``; gate
       ``u_xbar.g_output[c].u_port_gate.u_icg``
   * - configuration stages
     - ``u_cfg.u_west_stage`` (partitions 0 to 3) and ``u_cfg.u_east_stage``
       (partitions 4 to 7), their cells ``u_cfg.u_west_stage/*`` and
       ``u_cfg.u_east_stage/*``

Here ``...`` stands for ``u_xbar.g_column[i].u_stage/``. Columns 2 and 5
hold two chain registers each, columns 0, 3, 4 and 7 one each, and columns 1
and 6 none.

APB slave and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave starts an access on ``apb_psel`` in whichever phase it first
sees it, so it does not need ``apb_penable`` and does not read it. It decodes
the address on the APB side. A bad address, the ``ID`` register and any access
while it sees the core in reset are answered there, in the next ``apb_clk``
cycle, without a crossing, so no bad access ever reaches the core.

Every other access crosses to ``core_clk`` by a four-phase handshake. The APB
side latches address, write flag and data into holding registers and raises a
request, which the core side sees through a two-flop synchronizer. The core
side does the access over the configuration bus, latches the read data and
raises an acknowledge, which returns through another two-flop synchronizer.
The APB side then completes the access and drops its request, and the core
side drops its acknowledge. A new access waits until the APB side has seen
the acknowledge fall. The holding registers and the read data register are
never reset, so a reset of one side cannot change what the other side is
still using. Only the request and acknowledge flops are reset.

The core reset pin, synchronized into the APB domain, ends every access that
is in progress when it asserts, or that starts while it is asserted, at once
with ``apb_pslverr`` = 1.

The configuration bus master ``mld_cfg`` sends a one-cycle ``cfg_req`` for
the addressed partition, with address and data, to the stage of that
partition's half of the row, ``u_cfg.u_west_stage`` for partitions 0 to 3 or
``u_cfg.u_east_stage`` for partitions 4 to 7. The stage registers them and
drives its four partitions. The partition captures the request and answers
with ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` one cycle later. A partition's
read data follows its held address in every cycle, so the stage registers
only the word of the partition that acknowledged, and the master ORs the
answers of the two halves. With the master's registers beside the arbiter at
the centre of the strip, and each stage near the middle of its half (about
x = 171 and 499 um), no configuration wire spans more than half the row in a
cycle. The first pass, without the stages, missed setup by 202.7 ps on the way
out to partitions 5 to 7 and by 215.1 ps on the way back. The wires from the
APB slave at the west end to the master cross clock domains, and the
constraints bound them to one ``core_clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - a configuration access on the core side
   * - 0
     - the master sees the synchronized request
   * - 1
     - the master's ``cfg_req``, address and data registers
   * - 2
     - the stage's registers, at the partition's pins
   * - 3
     - the partition's capture register
   * - 4
     - the partition's registers hold a write's new value, and ``cfg_ack``
       is set
   * - 5
     - the stage holds the answer
   * - 6
     - the master holds the read data and error and raises the acknowledge

So an access takes 6 ``core_clk`` cycles from the request to the acknowledge,
2 more than before the stages. An APB write has taken effect in the partition
when the acknowledge is raised, so a header accepted after the access has
completed sees the new value. The partition's configuration registers have
no reset of their own. Core reset opens their clock gates and loads zeros
through the write path.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous at the top ports. Each
passes a two-flop synchronizer on its own clock, which ``test_mode`` bypasses
so that scan controls the reset. No flop in the block has an asynchronous
reset, since no ASAP7 scan flop has one, so the synchronizer delays both edges
of a reset. The core reset then passes one register that spans half the row
and a register beside each top unit, or inside each partition at its south
edge, which drives that unit's reset. The partition's own register gives its
reset fan-out a whole cycle. Each unit's reset therefore follows the pin by at most 5
``core_clk`` edges, on both edges of the reset (2 in the synchronizer, 1 more
if its first flop goes metastable, and 2 in the tree). The host readies fall,
and ``fab_req_valid`` and ``err_valid`` stop, at most 6 edges after
``core_rst_n`` falls. The readies come back at most 6 edges after it rises.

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
     - the APB side's request

The core needs only a few of its 64 cycles. Every core flop is reset at the
same edge, so the length does not depend on the pipeline depth, and a pulse
that the synchronizer samples low once reaches every unit through the tree.
The crossbar's chain registers, whose payload flops have no reset, load
zeros at the edge after the first (Crossbar), so they need no more. The APB
side sets the rest. It sees the core reset at most 3 ``apb_clk`` edges
after ``core_rst_n`` falls, ends the access in progress and drops its request
on the next edge, and the request must be low at the core's synchronizer
before the core leaves reset. Otherwise the core would carry out a stale
access after the reset. That is 4 ``apb_clk`` cycles, and 5 leave a cycle of
margin. 64 core cycles cover these 50 ns at the nominal clocks with room to
spare, so a system that times the reset in core cycles alone is also safe.
The host link layers and the fabric are reset with the core, as the interface
specification requires.

An APB reset alone leaves the core and its traffic untouched. An access
already seen by the core is finished there, from the held address and data,
so it has taken effect in full, and one that the core has not seen has no
effect at all. The synchronized APB reset falls at most 3 ``apb_clk`` edges
after the pin and the request at the next edge, so 5 cycles leave one of
margin. Nothing else rests on the length. During the reset and for two
``apb_clk`` cycles after it, the slave starts no access, so that both of its
synchronizers hold sampled values. The acknowledge synchronizer leaves reset
at 1, so the first access also waits until an acknowledge left over from a
cut access has fallen. An access that arrives meanwhile is held with
``apb_pready`` low.

No port takes a transfer while the logic behind it is in reset. The host
readies are 0 while the partition is in reset, ``fab_req_valid`` is 0 and
``fab_credit_return`` is ignored while the crossbar and arbiter are.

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
     - four chains on ``core_clk``, about 1,000 flops each if a sixth of
       the cells are flops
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
``core_rst_n`` enter at the south centre. The figures below are estimates at
0.15 um2 a cell, from the planned cell counts.

Partition outline
~~~~~~~~~~~~~~~~~

The width is set by the partition's south edge, which carries 467 pins (348 to
the crossbar, 78 for configuration, 25 for errors, 4 LD resets, clock, reset
and 10 scan pins). At every third M5 track (0.144 um) they take 67 um, and a
width of 72 um leaves about 2.4 um at each corner. The 335 host pins on the
north edge take 64 um at every fourth track.

The height follows from the utilization of 56% that revision B must meet,
counted as sign-off counts it: cells, taps and SRAMs over the core of the
routed partition. The clock tree, hold buffers and repair add about a tenth
to the synthesized area, so we size the height from the routed partition of
the first pass, in which signoff counted 5,274 um2 (run ``signoff-port-3``;
3,466 um2 of synthesized cells and 1,358 um2 of SRAMs before placement).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - revision B
     - revision A
   * - core needed at 56%
     - 9,418 um2
     -
   * - core height at a core width of 70.92 um (0.54 um margins)
     - 132.8 um
     -
   * - die height on the 0.54 um pitch (A: B plus 10%, rounded up)
     - 133.92 um
     - 147.42 um
   * - outline
     - 72 x 133.92 um, 9,642 um2
     - 72 x 147.42 um, 10,614 um2
   * - routed area over the core
     - 56.0%
     - 50.8%

The outlines stay under the area goals of the sign-off limits, 9,740 um2 for
B and 10,700 um2 for A. ``flow/settings/mld_port.tcl`` holds the routed area
and the floorplan computes the height from it, and the floorplan check in CI
holds the placed partition under the routed figure and that figure within a
point of 56% (B) or 50.9% (A).

The macros' pins lie on one long edge, on M4. The four data SRAMs stand in two
columns of two against the east and west core edges, flush with the edge so
that no short rows are left beside them, with their pins facing inward (the
east column in R0, the west column mirrored). The header SRAM stands above
the east column, so the east column is 95.2 um tall and the west one 67.2 um.
The columns stand 5.4 um above the core's south edge, so that the south pins
under them have a channel to the logic. Logic fills the 55.3 um between the columns,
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
     - 51.6 um in A
     - the crossbar's tracks

The east margin carries the 232 LD-reset and error wires from their pins down
to the registers in the strip. 12 um holds 250 M5 and 187 M7 tracks, of which
they use 53%. The west margin carries the 101 APB and scan wires. The north
margin holds about 2,700 buffers, 235 um2 or a tenth of its area, in 14 rows,
and the jogs between the die pins and the partition pins.

The strip is sized by routing, not cells. The top's 18,000 planned cells take
about 2,700 um2, 8% of the strip. One 326-bit chain per output crosses any
column, 1,304 horizontal wires. The strip runs them on M4 (0.048 um pitch) and
M6 (0.064 um), which give 36.5 tracks per um of height. Leaving 30% for the
strip's own logic, the power vias and pin access, 1,304 wires need 51 um. M6
over the partitions, which route only up to M5, takes any overflow. The
synthesized top has about 34,000 cells (see Crossbar), about 4,500 um2, still
under a seventh of the strip.

Each crossbar stage is placed in the strip under its partition, and the
configuration stages near the middle of their halves of the row. Placement
and routing of the top will show whether the strip's height holds.

.. list-table::
   :header-rows: 1

   * - revision
     - die
     - partition
     - strip
     - routed partition utilization
   * - A
     - 670 x 203.04 um, 136,037 um2
     - 72 x 147.42 um
     - 51.6 um
     - 50.8%
   * - B
     - 670 x 183.6 um, 123,012 um2
     - 72 x 133.92 um
     - 45.7 um
     - 56.0%

Die heights are whole multiples of 2.16 um (rows and M4 tracks), so that
side pins keep their offsets from the north edge. A is the 4 um north margin,
the partition and a strip of 50 um, rounded up to 94 steps. B is the same
with a strip of 45.5 um (91% of 50), rounded up to 85 steps, which is 90.4%
of A's height, the nearest step at or under 91%. Both stay under the area
goals of the sign-off limits, 136,100 um2 for A and 123,850 um2 for B.

Clock and power
~~~~~~~~~~~~~~~

The top's clock tree counts each partition's insertion delay from its timing
view, so top and partition registers are balanced. Port budgets count from
the mean clock arrival at the port registers, which must lie within 30 ps of
the mean, so the insertion delay cancels out of them.

The tree builder clocks the top's own registers. The partitions' clock pins
are left out of its sinks and get a small tree of their own from the clock
port: a buffer at the port, one for each half of the row at the middle of
its four pins, and a leaf buffer at each pin, with repeaters at most 80 um
apart. Delay buffers in front of each leaf bring its pin to the top
registers' mean less the partition's insertion delay at SS (the view's
``mld_port_slow.latency``, 170.5 ps for ``port-a-s6``), so the partition's
registers are clocked with the top's. Where a pin cannot be that early, the
whole top tree is delayed at the port instead. The builder balances a clock
gate's subtree against ungated leaves only roughly, so leaves that come
more than 10 ps ahead of the registers' mean get delay buffers too. For
example, in run ``top-a-s6`` the top's registers averaged 466 ps at SS after
nine delay buffers at the port, the partition pins were clocked at 296 to
299 ps against a target of 295.4 ps, and the partitions' registers came
within 3 ps of the top's mean.

The partitions' grid ends in M5 straps, 0.216 um wide, which are their
supply pins. The top routes signals on M1 to M7 and carries power on M8 and
M9 (M9 every 5 um, M8 in pairs about 10 um apart, with one pair's gap at the
partitions' mid-height), with single-cut via stacks through M6 and M7 onto
the partition straps. signoff joins each partition to the grid at the
middle of its straps, so that is where most of its current leaves them
(``runs/top_ir.rst``). The static IR drop limit of 3% per rail, with each SRAM
at 4 mW, is split into 1% in the partition and 2% in the top, because the two
drops add and the top carries all eight partitions' current over M8 and M9.

signoff counts each SRAM at the power that its Liberty gives on the
workload. In the partition's sign-off run ``signoff-port-3`` that was 5.51 to
5.52 mW for each of the five SRAMs (``power/instances.tsv``), above the 4 mW
of the limit, so the check is no looser than the specification.
``scripts/checks/ir_split.py`` holds each level to its share and fails where
an SRAM instance draws less than 4 mW.

Revision B
----------

Revision B gives up the south 9% of the block's height for a patrol-scrub
buffer in the fabric below. Each partition and the strip become 9% shorter,
and widths stay. In B the strip holds 1,650 tracks, about 1,150 of them for
the crossbar, so about 800 of its wires move onto M6 over the south ends of
the partitions. North, east and west pins keep their coordinates from the
north-west corner, and south pins keep their x positions. The east and west
pins therefore sit within the band of the partitions in both revisions,
between 10 and 120 um from the north edge. B starts from the same
scan-inserted netlist as A, redoes placement, repair, clock tree and routing,
and is proved equivalent to that netlist. A script compares the pins of the
two revisions.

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
     - every host sends reads and writes to the four channels in turn, equal
       tags across hosts, with the load of the interface specification
       (Fabric ports). Prints ``FIGURE fabric_per_kcycle N``, which must reach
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
       LD's range is reprogrammed. Blocks of LDs with requests queued on
       every channel are timed against the deadline of the interface
       specification, and every transfer of a blocked LD is checked against it.
   * - ``order``
     - reads and writes of one host to one line and to two channels, lone
       requests per channel
   * - ``starve``
     - one host alone with traffic for several outputs, and unequal loads.
       Then one host alone streams to port 1, 2 or 3 while reads for port 0
       wait on no credit, and must get the rate that it gets with port 0 idle
       (reads 50% of ports 0 and 1, 75% of ports 2 and 3, within 5 points).
   * - ``xbar``
     - each output shared by a partition that joins its chain ahead of the
       chain's register stage and one that joins after it, so that the two
       are granted back to back in both orders, with reads, writes and killed
       entries. Prints the pairs of each order per output and fails when an
       output or a partition has too few. Then, after 1,500 cycles without
       credits and with reads and writes waiting on every port, credits come
       back one at a time, and each must bring a transfer into the port
       register within the credit loop (9 cycles on ports 0 and 1, 8 on ports
       2 and 3).
   * - ``reset_core``, ``reset_apb``, ``reset_both``
     - each reset at its minimum length, alone and together, in mid-traffic,
       from a random start and in each phase of the APB handshake, and an
       access in the first cycle after it ends
   * - ``apb``
     - every register, the ``apb_pslverr`` cases and the ``ID`` word

RTL freeze
----------

The partition's RTL is frozen at commit d0d11e1, the RTL of the first full
pass to GDS at both levels. The last changes before that freeze came from
that pass: the partition registers its core reset at its south edge (run
``cts-1`` missed setup by 112.6 ps on the unregistered reset port), and
assertions start once reset has been low for eight cycles (signoff's gate
simulation failed from random start states).

The top's RTL freeze moves to commit 861f190, which brings in the crossbar
of chains meeting at their own fabric port and the staged configuration bus.
The first pass's router and timing reports asked for it. The crossbar was
synthesized as AO22 trees at mid-row, where the router left 34,701 to 84,718
markers between x = 200 and 450 um and the mid-row clock gates missed setup
by 325 ps, and the configuration bus missed setup by about 200 ps (202.7 ps
out to partitions 5 to 7 and 215.1 ps back). The delay registers answer
design review C2, without which a partition that joins a chain after its
register would reach the port a cycle early. The partition's netlist is
byte-identical with this change.

The top's RTL freeze then moves to commit 3bcdc16, in which the chain
registers clear themselves and the port registers load the OR of their two
chains. The global route of run ``top-a-s6`` asked for it: setup missed by
84.5 ps at SS, and the worst paths started at a chain register's valid bit
(``u_xbar.g_column[3].u_stage/g_output[3].g_register.valid_q_reg``), which
masked the register's 324 payload bits in the next column. The partition's
RTL is not touched, and its synthesized and scan netlists are byte-identical
with this change.

The top's RTL freeze then moves to commit 38b90d2, in which outputs 0 and 1
of the arbiter pick only with a credit left for the clock in which the pick
commits (Arbiter, above). The partition's RTL is not touched.

The surviving partition mutant on ``slot_beat0`` stays. The flag is read (it
feeds the channel queues' presence test and so ``xb_offer_count``), but it is
redundant, because beat 1 of a write is always stored after beat 0 and the
beat-1 flag implies it. Removing it would change the frozen partition's
netlist, so it is kept and the mutant stays listed.

A second mutant survives in the top's run of commit 3bcdc16 (the same count
as before, 29 of 30 caught). It holds ``~xb_kill`` at 0 in the ``transfer``
term of column 2's stage (``rtl/mld_xbar_stage.sv``). A partition never
raises ``xb_valid`` and ``xb_kill`` in the same cycle, so the term is
redundant and no stimulus at the ports can tell the mutant apart. It stays
listed. Whether the same mutant survived before this change was not rerun.

Any later change to ``rtl/`` names, in its commit, the report, review row or
failing test that asks for it, and reruns the back end of every level that
it touches.
