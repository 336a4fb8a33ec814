Humboldt-MLD interface
======================

This document gives everything that can be seen at the ports and registers of
``mld_top``, and at the ports of the partition ``mld_port``. A testbench can be
written from it alone. Widths are given for the package defaults of
``mld_pkg`` (``NUM_PORTS`` = 8, ``NUM_CHANNELS`` = 4). ``NUM_LDS`` is the number
of logical devices per host port, 4 in this design. Every clock edge named here
is a rising edge of ``core_clk`` unless the APB slave is meant.

Top-level ports
---------------

Bus ports are flat vectors. Port *p* of a per-host bus of width *w* occupies
bits ``[p*w +: w]``, and fabric port *c* likewise.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - ``host_hdr_valid``
     - in
     - 8
     - request header valid, one bit per host port
   * - ``host_hdr_ready``
     - out
     - 8
     - request header ready, driven by a flop
   * - ``host_hdr``
     - in
     - 8 x ``HDR_W``
     - request header, layout below
   * - ``host_beat_valid``
     - in
     - 8
     - write-data beat valid
   * - ``host_beat_ready``
     - out
     - 8
     - write-data beat ready, driven by a flop
   * - ``host_beat_data``
     - in
     - 8 x 256
     - write-data beat, half of a 64 B line
   * - ``fab_req_valid``
     - out
     - 4
     - fabric request transfer valid, one bit per fabric port
   * - ``fab_req_beat``
     - out
     - 4
     - beat index of the transfer (0 or 1)
   * - ``fab_req_hdr``
     - out
     - 4 x 64
     - translated header, layout below
   * - ``fab_req_data``
     - out
     - 4 x 256
     - write data of the beat; undefined for a read
   * - ``fab_req_src``
     - out
     - 4 x 3
     - host port that sent the request
   * - ``fab_credit_return``
     - in
     - 4
     - one request credit returned by the fabric
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous at the port
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control (``apb_penable`` is not read, see Registers)
   * - ``apb_paddr``
     - in
     - 16
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB completion and error
   * - ``ld_reset``
     - in
     - 8 x ``NUM_LDS``
     - LD reset, bit ``p*NUM_LDS + l`` for LD *l* of host port *p*, active high
   * - ``err_valid``
     - out
     - 8
     - error record valid, one pulse per record
   * - ``err_tag``
     - out
     - 8 x 16
     - tag of the refused request
   * - ``err_ld``
     - out
     - 8 x 4
     - LD-ID field of the refused request, as received
   * - ``err_cause``
     - out
     - 8 x 4
     - refusal cause, table below
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - scan chains; ``scan_out`` is 0 in the RTL

Host request header
-------------------

``host_hdr`` of one port is the packed struct ``mld_pkg::host_hdr_t``, most
significant field first. ``HDR_W`` is 75. The link layer uses the snoop type
and traffic class itself, so they are not carried.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 74:29
     - ``addr``
     - host physical address, HPA bits 51 to 6
   * - 28:13
     - ``tag``
     - request tag
   * - 12:9
     - ``ld``
     - LD-ID
   * - 8:5
     - ``opcode``
     - CXL.mem opcode, passed through
   * - 4
     - ``write``
     - 1 for a write (M2S RwD), which has two beats
   * - 3:2
     - ``meta_field``
     - metadata field, passed through
   * - 1:0
     - ``meta_value``
     - metadata value, passed through

Fabric request header
---------------------

``fab_req_hdr`` of one fabric port is ``mld_pkg::fab_hdr_t``. DPA bits 9 and 8
are the fabric port number and are not carried. DPA bits 5 to 0 are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:31
     - ``dpa_high``
     - device physical address, DPA bits 42 to 10
   * - 30:29
     - ``dpa_low``
     - DPA bits 7 and 6
   * - 28:0
     - ``tag`` to ``meta_value``
     - as in the host header, unchanged

Host ports
----------

Both host channels use a valid and ready handshake: a header or beat is
transferred at a clock edge where its valid and ready are both 1. Ready comes
from a flop and can be 0 in any cycle, so the link layer must hold valid and
data until the transfer. The core reset reaches the partitions through a
synchronizer and two register stages. No header or beat is transferred
from the 6th clock edge after ``core_rst_n`` falls up to the 5th edge after it
rises, or in test mode from the 4th edge up to the 3rd. Both readies are 1
again no later than 16 cycles after ``core_rst_n`` rises, if the partition
has room. A transfer in the first 5 cycles of a core reset is lost with the
rest of the block's state, which is why the link layers are reset with the
core (see Resets).

Every write header is followed, in the same order on the beat channel, by
exactly two beats: beat 0 (bytes 0 to 31 of the line) and beat 1. A beat may be
sent before its header, or any number of cycles after it. A read has no beats.
The partition takes the beats of a write that it refuses and drops them.

A port can take one header and one beat in every cycle. Headers and beats each
wait in a register of two places in the partition, and a ready is 0 while both
of its places are full. The oldest header stalls there while its LD holds as
many slots as its credit limit, while all 64 slots of the partition are in
use, or while the partition holds an error record that it has not yet sent. A
write header also stalls while 16 earlier writes still lack a beat. A header
that the credit check will refuse waits for neither a credit nor a slot.
Because the link delivers in order, a stalled header blocks every header
behind it, of any LD, until one slot of the stalled LD drains. A beat stalls
until the write that it belongs to has passed the credit check, accepted or
refused.

Fabric ports
------------

Each fabric port carries one transfer per cycle and has no ready. A read is one
transfer with ``fab_req_beat`` = 0. A write is two transfers in consecutive
cycles on the same port, beat 0 and then beat 1, with the same header and
source. ``fab_req_src`` is the host port number, since tags and LD-IDs are unique
only within one host.

The fabric port of a request is DPA bits 9 and 8 (its DDR5 channel). Each port
holds ``FAB_CREDITS`` = 16 request credits after core reset. A request, read or
write, uses one credit, and ``fab_credit_return`` gives one back per cycle in
which it is 1. The block takes the credit when it schedules the request, a few
cycles before the first transfer leaves, so it never has more requests on a
port than the fabric has credits for. The fabric must never return more
credits than it has taken. A port stays busy in every cycle only while the
fabric returns each credit within 7 cycles of the transfer that took it: the
block's own loop from a returned credit to the port register is 9 cycles, and
together they fit in the 16 credits.

All four ports together carry 4,000 transfers per 1,000 cycles, one on every
port in every cycle, while the hosts keep every port fed. The testbench's
workload run gives such a load and measures 4,000 (run ``fn-2``). Every host
keeps 8 requests waiting at its link, spread over its 4 LDs (a credit limit of
32 each), and sends them to the four ports in turn. Host p sends its k-th
request to port (p + k) mod 4. Each request is a write with a chance of one
half, and the fabric returns each credit 1 to 4 cycles after the transfer that
took it.

When every request picks its port at random, a port can idle while no
partition holds an issuable entry for it, since a partition's 64 slots are
shared by all ports. One partition alone gets at most three requests in every
six cycles of port 0 or 1, and three in every four of port 2 or 3.

Error records
-------------

Every refused request gives exactly one error record on its host port's error
interface, a one-cycle pulse of ``err_valid`` with the request's tag, LD-ID
field and cause. There is no back-pressure, and at most one record per cycle
and port. Records of causes 1 to 7 leave in the order in which their headers
were accepted. A record of cause 8 can come between them.

.. list-table::
   :header-rows: 1

   * - ``err_cause``
     - name
     - refused when
   * - 1
     - ``LD_RANGE``
     - the LD-ID is ``NUM_LDS`` or more
   * - 2
     - ``LD_DISABLED``
     - ``LD_CTRL.ENABLE`` is 0 while the header waits in the partition's
       ingress register, at the credit check or at the bounds check
   * - 3
     - ``LD_RESET``
     - ``LD_STATUS.IN_RESET`` is 1 while the header waits in the partition's
       ingress register, at the credit check or at the bounds check
   * - 4
     - ``NO_CREDIT``
     - ``LD_CTRL.CREDIT_LIMIT`` is 0 at the credit check
   * - 5
     - ``DECODE_MISS``
     - the address matches neither enabled decoder of the LD
   * - 6
     - ``WAY``
     - the interleave way of the address is not the decoder's position
   * - 7
     - ``BOUNDS``
     - the DPA lies outside the LD's partition of the device
   * - 8
     - ``KILLED``
     - the request passed the bounds check, and its LD was disabled or in
       reset at some time between its credit check and its turn on the
       fabric port

A header that meets no stall is at the credit check in the cycle after the
edge that transferred it, and at the bounds check six cycles after that.
Where several causes hold, the lowest number is reported. For example, a
request refused at the credit check with ``NO_CREDIT`` whose LD is disabled
by the time it reaches the bounds check is reported as ``LD_DISABLED``. A
refused request never appears on a fabric port and takes no fabric credit. A
refused write's beats are taken from the host and never leave.

Registers
---------

The APB slave has 16-bit byte addresses and 32-bit registers. Reserved bits
read 0 and ignore writes. An access ends with ``apb_pslverr`` = 1, and has no
effect, when its address is not word aligned, names no register, names an LD
of ``NUM_LDS`` or more, writes a read-only register, or arrives while the core
side is in reset (see Resets).

The slave starts an access on ``apb_psel`` in whichever phase it first sees
it and never reads ``apb_penable``. An access that ends with an error, and a
read of ``ID``, complete with no wait state. Every other access crosses to
the core clock. Its request passes a two-flop synchronizer, the core side
takes 6 ``core_clk`` cycles from the synchronized request to its
acknowledge, and the acknowledge passes a two-flop synchronizer back. A
write has taken effect in the partition 2 ``core_clk`` cycles before the
acknowledge. At the nominal clocks the core side's part is shorter than one
``apb_clk`` cycle, so an access that starts two or more ``apb_clk`` cycles
after the previous one completed has 3 wait states, or 4 when a
synchronizer's first stage resolves late. One that starts in the cycle
after the previous one completed waits one cycle more for the previous
acknowledge to fall (4 wait states for back-to-back accesses, 5 when a
synchronizer's first stage resolves late). ``apb_pslverr`` and
``apb_prdata`` are valid only in the cycle with ``apb_pready`` = 1, and
``apb_prdata`` only for a read that ends without error.

.. list-table::
   :header-rows: 1

   * - address
     - register
   * - ``0x8000``
     - ``ID``, read only
   * - ``p*0x1000 + l*0x100 + offset``
     - register of LD *l* on host port *p*, offsets below

``ID`` reads ``{8'h01, FAB_CREDITS[7:0], NUM_CHANNELS[3:0], NUM_PORTS[3:0], NUM_LDS[7:0]}``,
which is 0x0110_4804 with 4 LDs.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 10 48

   * - offset
     - register
     - bits
     - reset
     - meaning
   * - 0x00
     - ``LD_CTRL``
     - 0 ``ENABLE``
     - 0
     - the LD takes requests
   * -
     -
     - 14:8 ``CREDIT_LIMIT``
     - 0
     - most slots the LD may hold; above 64 counts as 64
   * - 0x04
     - ``LD_STATUS``, read only
     - 0 ``IN_RESET``
     -
     - the LD's ``ld_reset`` as seen by the partition
   * -
     -
     - 1 ``DRAINED``
     -
     - the LD holds no slot
   * -
     -
     - 14:8 ``HELD``
     -
     - slots held by the LD
   * - 0x08
     - ``PART_BASE``
     - 14:0
     - 0
     - DPA bits 42 to 28 of the LD's partition of the device
   * - 0x0C
     - ``PART_SIZE``
     - 15:0
     - 0
     - size of that partition, in 256 MB units
   * - 0x10, 0x20
     - ``DEC0_BASE``, ``DEC1_BASE``
     - 23:0
     - 0
     - HPA bits 51 to 28 of the decoder's base
   * - 0x14, 0x24
     - ``DEC0_SIZE``, ``DEC1_SIZE``
     - 23:0
     - 0
     - decoder size, in 256 MB units
   * - 0x18, 0x28
     - ``DEC0_SKIP``, ``DEC1_SKIP``
     - 14:0
     - 0
     - DPA skip ahead of the decoder, in 256 MB units
   * - 0x1C, 0x2C
     - ``DEC0_CTRL``, ``DEC1_CTRL``
     - 3:0 ``WAYS``
     - 0
     - interleave ways: 0, 1, 2, 3, 4 for 1, 2, 4, 8, 16 ways; 8, 9, 10 for 3, 6, 12 ways
   * -
     -
     - 6:4 ``GRAN``
     - 0
     - interleave granularity, 256 B shifted left by ``GRAN`` (0 to 6)
   * -
     -
     - 11:8 ``POSITION``
     - 0
     - this device's way position in the interleave set
   * -
     -
     - 16 ``ENABLE``
     - 0
     - the decoder takes part in the match

A ``WAYS`` code outside the list, or ``GRAN`` 7, makes the decoder match
nothing.

Address decode and translation
------------------------------

For a request of LD *l* at host address HPA (bits 5 to 0 zero), each decoder
*n* of LD *l* is tried. A decoder matches when it is enabled and
``BASE*2^28 <= HPA < (BASE + SIZE)*2^28``. If both match, decoder 0 is used. If
none matches, the request is refused with ``DECODE_MISS``.

With the matching decoder's fields, let ``W`` be its number of ways and
``g = 8 + GRAN``. For 1, 2, 4, 8 and 16 ways ``k = log2(W)``, and for 3, 6
and 12 ways ``k = log2(W/3)``.

- offset ``o = HPA - BASE*2^28``, and chunk ``c = o >> g``
- for 1 to 16 ways: ``way = c mod 2^k`` and ``q = c >> k``
- for 3, 6 and 12 ways: ``way = (c mod 2^k) + 2^k * ((c >> k) mod 3)`` and
  ``q = (c >> k) div 3``
- ``way`` different from ``POSITION`` refuses the request with ``WAY``
- the offset within the decoder is ``q*2^g + (o mod 2^g)``
- decoder 0 starts at ``DEC0_SKIP`` and decoder 1 at
  ``DEC0_SKIP + floor(DEC0_SIZE / W0) + DEC1_SKIP``, all in 256 MB units, where
  ``W0`` is decoder 0's number of ways (1 for a code outside the list),
  whether or not decoder 0 is enabled
- the LD address is the decoder's start times 2^28 plus its offset. If it is
  ``PART_SIZE*2^28`` or more, the request is refused with ``BOUNDS``
- the DPA is ``PART_BASE*2^28`` plus the LD address. If it is 2^43 or more, the
  request is refused with ``BOUNDS``
- the request goes to fabric port DPA[9:8]

Software must program each ``SIZE`` as a multiple of the decoder's ways for
the whole decoder to be reachable. Example: LD 2 of a port has decoder 0 at
base 4 (1 GB), size 12, 3 ways, ``GRAN`` 0, position 1, skip 0, and
``PART_BASE`` 8, ``PART_SIZE`` 16. A read of HPA 0x4000_0500 has
``o = 0x500``, ``c = 5``, way 2, and is refused with ``WAY``. HPA 0x4000_0400
has ``c = 4``, way 1, ``q = 1``, LD address 0x100, DPA 0x8000_0100, and goes to
fabric port 1.

Credits and slots
-----------------

Each partition has 64 slots. Each LD has a count of the slots it holds
(``LD_STATUS.HELD``). A header of LD *l* is accepted past the credit check when
*l* is in range, enabled and not in reset, was neither disabled nor in reset
while it waited in the ingress register, its ``CREDIT_LIMIT`` is not 0, its
count is below the limit and a slot is free. It then holds that slot until its
last transfer leaves the partition for the fabric, until its refusal after the
credit check has been reported and, for a write, both of its beats have
arrived, or until its ``KILLED`` record is sent. A header refused at the
credit check takes no slot. Lowering a limit below the count stalls the LD
until the count is below the new limit. ``HELD`` is read through APB, which
takes long enough that, once the LD is blocked, a read that shows
``DRAINED`` = 1 completes only after every transfer of the LD has left its
fabric port.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - two requests of one host to one line
     - they go to one fabric port, in the order of their headers
   * - requests of one host to one fabric port
     - they leave in the order of their headers, refused ones left out
   * - requests of one host to different fabric ports
     - order free
   * - two hosts to one DPA
     - order free; each transfer names its host in ``fab_req_src``
   * - several partitions to one fabric port
     - one transfer per cycle; every partition with a waiting request for
       the port gets a transfer on it at least once in every 2,200 cycles,
       while the port gets each credit back within 7 cycles; order free
       otherwise
   * - a write's two beats
     - consecutive cycles on one port, never interleaved with another request
   * - error records of one host
     - as under Error records
   * - a configuration write and requests in flight
     - order free: each request is decoded with one consistent set of decoder
       fields, either all old or all new. Requests accepted on ``host_hdr``
       after the write has completed on APB see the new value
   * - LD reset or disable against queued and in-flight requests
     - see LD reset and disable
   * - an APB access against either reset
     - see Resets

LD reset and disable
--------------------

An LD is blocked while its ``ld_reset`` bit is 1 or its ``ENABLE`` is 0. A
transfer of the LD can still start on a fabric port for a few cycles after
the block, counted from the edge below. A write's beat 1 is a transfer of its
own and comes last, one cycle after its beat 0.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - block
     - counted from the ``core_clk`` edge at which
     - last transfer of the LD starts
   * - ``ld_reset`` bit
     - the block's east-edge register samples the bit high
     - 4 cycles later
   * - ``ENABLE`` cleared
     - the partition's register takes the APB write
     - 3 cycles later, before the APB access completes

For example, the east-edge register samples ``ld_reset`` of LD 2 of host 5
high at edge 100. A write of that LD that was granted just before the
partition saw the reset can have beat 0 on its fabric port from edge 103 and
beat 1 from edge 104, and no transfer of the LD starts from edge 105 on. A
read starts at edge 103 at the latest.

Every request of the LD that is still in the partition then is refused: at
the credit check or the bounds check with ``LD_RESET`` or ``LD_DISABLED``, and
once queued with ``KILLED``. This holds for a block of any length, even one
cycle as the partition sees it. The partition sees ``ld_reset`` one cycle
after the east-edge register samples it, as ``LD_STATUS.IN_RESET`` shows. A
``KILLED`` request keeps its slot until its turn on the fabric port comes,
which it then leaves unused; its fabric credit is kept. A killed write still
waits for both of its beats. Software reassigns the LD's memory only after
``LD_STATUS.DRAINED`` reads 1. Registers keep their values through an LD
reset.

Resets
------

``core_rst_n`` resets the logic on ``core_clk``, and ``apb_rst_n`` the APB
slave. Each is synchronized inside the block, so it must be held low for its
minimum length with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 5 ``apb_clk`` cycles, whichever is longer
   * - ``apb_rst_n``
     - 5 ``apb_clk`` cycles

A core reset clears every request in the block, every register and the fabric
credit counts. The host link layers and the fabric must be reset with it: the
link layers drop every header and beat that they have not yet transferred, and
the fabric drops its queued requests and restores its credits. No side sends
until all have left reset. Likewise ``fab_req_valid`` and ``err_valid`` can
still pulse in the first 5 cycles after ``core_rst_n`` falls, and are 0 from
the 6th edge on. The APB side sees the core reset from at most 3 ``apb_clk``
edges after ``core_rst_n`` falls until at most 3 edges after it rises. An
access that starts while the APB side sees the core reset, or that is still
waiting for the core side when the APB side first sees it, ends with
``apb_pslverr`` = 1 and has no effect. An access that completes in the window
before the APB side sees the reset ends normally, and the reset then clears
whatever it wrote.

An APB reset alone leaves the core side and its traffic untouched. An access
cut short by it has either taken effect in full or not at all. An access
that arrives during an APB reset, or in the first 6 ``apb_clk`` cycles after
``apb_rst_n`` rises, waits with ``apb_pready`` at 0 and then completes
normally, by the 10th ``apb_clk`` edge after ``apb_rst_n`` rises or after the
wait states given under Registers, whichever is later. The APB reset reaches
the slave through a two-flop synchronizer, so an access that starts at the
1st or 2nd ``apb_clk`` edge after ``apb_rst_n`` falls is still taken. One with
no wait state (a read of ``ID``, or one that ends with an error) completes at
once, and an LD access is cut off and runs again after the reset, so a write
can reach the partition twice with the same data.

In test mode (``test_mode`` = 1) both resets bypass their synchronizers, so
that a tester controls them straight from their pins: the block is in reset
from the 3rd clock edge after a reset pin falls and leaves it at the 3rd edge
after it rises. The minimum lengths above still apply.

Only the control outputs are reset: ``host_hdr_ready``, ``host_beat_ready``,
``fab_req_valid`` and ``err_valid`` by the core reset, and ``apb_pready`` and
``apb_pslverr`` by the APB reset. ``fab_req_beat``, ``fab_req_hdr``,
``fab_req_data``, ``fab_req_src``, ``err_tag``, ``err_ld``, ``err_cause`` and
``apb_prdata`` are not reset. They are unknown until first used and are
meaningful only with their valid or ``apb_pready``.

Partition ports
---------------

``mld_port`` is placed eight times. Every port on its south edge is driven by
a flop or captured in one, with at most a buffer between, so the top can spend
most of the cycle on wire. On the north edge, ``host_hdr`` and
``host_beat_data`` go straight to flops, while the two valid inputs pass the
skid registers' push logic (about five gates) inside the 440 ps that the
partition's constraints leave them. ``host_*``, ``ld_reset``,
``scan_en`` and ``test_mode`` are as at the top, for one host port.
``scan_in`` and ``scan_out`` are 4 bits, and ``scan_out`` is 0 in the RTL.
``core_rst_n`` is synchronous to ``core_clk``, driven by a register in the
top. The other ports face the top's crossbar, configuration bus and error
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``xb_offer_count``
     - out
     - 4 x 2
     - per channel, the number of issuable entries at the head of its queue (0 to 3)
   * - ``xb_offer_write``
     - out
     - 4 x 3
     - per channel, bit *i* is the write flag of entry *i* from the head
   * - ``xb_grant``, ``xb_grant_channel``
     - in
     - 1, 2
     - grant of the head entry of one channel queue
   * - ``xb_valid``
     - out
     - 1
     - transfer valid
   * - ``xb_kill``
     - out
     - 1
     - the granted entry was killed, so nothing is sent and the fabric credit
       goes back. One pulse, in place of beat 0, with ``xb_beat`` = 0
   * - ``xb_channel``, ``xb_beat``
     - out
     - 2, 1
     - fabric port and beat index of the transfer
   * - ``xb_hdr``, ``xb_data``
     - out
     - 64, 256
     - header and beat
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1 each
     - one-cycle register access request
   * - ``cfg_addr``
     - in
     - 10
     - ``{ld[3:0], word[5:0]}``, word = offset / 4
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - completion, one cycle after the request was captured
   * - ``err_valid``, ``err_tag``, ``err_ld``, ``err_cause``
     - out
     - 1, 16, 4, 4
     - error records, as at the top

An entry is issuable when it is a read, or a write with both beats stored.
Offers count issuable entries from the head, stopping at the first that is not.
Let cycle *g* be the cycle in which the partition's grant register holds a
grant. The granted entry is the head of that channel; it is gone from the
offer outputs from cycle *g+1*; its transfer is on ``xb_*`` in cycle *g+2*, and
beat 1 of a write in cycle *g+3*. ``xb_channel``, ``xb_beat``, ``xb_hdr`` and
``xb_data`` are meaningful only in a cycle with ``xb_valid`` or ``xb_kill``,
and the second cycle of a killed write has neither. The top must not grant a
partition in the cycle after it granted a write there, and must grant only
entries that were offered. ``cfg_addr`` words 12 and above, an LD of
``NUM_LDS`` or more, and a write of ``LD_STATUS`` give ``cfg_err``.
