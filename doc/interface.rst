Interface
=========

The receive manager takes CXL.cache device-to-host traffic from eight x8 devices and
hands requests and responses to the home agent. This document gives every port,
message format, register and ordering rule of the top level ``cxl_rx`` and of the
port partition ``cxl_rx_port``, fully enough to build a testbench from. Bit 0 is the
least significant bit everywhere. Port N (0 to 7) is served by partition ``u_portN``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.25 ns
     - queues, scheduler, credit manager, partition core sides
   * - ``lnkN_clk``
     - 2.0 ns
     - link side of partition N
   * - ``ring_clk``
     - 10 ns
     - register ring node and the ring copies of settings and status

All clocks are asynchronous to each other. In scan shift every clock port carries a
10 ns clock and ``scan_en`` is 1.

Resets are active low and asynchronous at the pins (``core_rst_n``, ``lnkN_rst_n``,
``ring_rst_n``). Each is synchronized inside the level that uses it, with assertion
taking effect at once and release two clock edges later. A reset must be held low
for at least 8 cycles of its own clock, with its clock running. At power-up every
reset is asserted together and all clocks run.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``ha_req0_valid``, ``ha_req1_valid``
     - out
     - 1
     - core
     - channel c carries a request this cycle
   * - ``ha_req0_data``, ``ha_req1_data``
     - out
     - 104
     - core
     - request code word (see Request code word)
   * - ``ha_credit_return``
     - in
     - 2
     - core
     - bit c returns one credit of channel c
   * - ``ha_trk_occ``
     - in
     - 128
     - core
     - sixteen 8-bit tracker occupancies, tracker t in bits ``8t+7:8t``
   * - ``ha_rx_ready``
     - out
     - 1
     - core
     - the core side takes credit returns
   * - ``ha_rspN_valid``
     - out
     - 4
     - core
     - response lanes of port N valid this cycle
   * - ``ha_rspN_data``
     - out
     - 128
     - core
     - four 32-bit responses, lane k in bits ``32k+31:32k``
   * - ``lnkN_clk``, ``lnkN_rst_n``
     - in
     - 1
     -
     - link clock and reset of port N
   * - ``lnkN_flit_valid``
     - in
     - 1
     - lnkN
     - a flit is present this link cycle
   * - ``lnkN_flit``
     - in
     - 544
     - lnkN
     - the flit (see Flit)
   * - ``lnkN_req_credit``
     - out
     - 2
     - lnkN
     - request credits granted to device N this cycle, 0 to 3
   * - ``lnkN_rx_ready``
     - out
     - 1
     - lnkN
     - port N takes flits
   * - ``wdpN_valid``
     - out
     - 4
     - lnkN
     - write-data slot k valid this cycle
   * - ``wdpN_header``
     - out
     - 4
     - lnkN
     - slot k is a data header (1) or data (0)
   * - ``wdpN_data``
     - out
     - 512
     - lnkN
     - slot k in bits ``128k+127:128k``
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock and reset
   * - ``ring_node_id``
     - in
     - 6
     - ring
     - node address, a strap
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring
     - message from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring
     - message to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 71
     -
     - chains ``8N`` to ``8N+7`` are partition N's (``8N+7`` on ``core_clk``, the
       others on ``lnkN_clk``), 64 to 69 the top's on ``core_clk``, 70 the top's on
       ``ring_clk``

Every output is driven from a register of its clock except ``scan_out``. Outside a
core reset, ``ha_reqC_data`` and ``ha_rspN_data`` keep their last value in cycles
in which their valid bits are 0. In a cycle with some ``ha_rspN_valid`` bits at 1,
the other lanes carry any value.

Flit
----

A flit is 544 bits: a 16-bit header, four 128-bit slots and a 16-bit CRC.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``15:0``
     - header. Bits ``3k+2:3k`` give slot k's type (k = 0 to 3), bits ``15:12`` are
       reserved
   * - ``128k+143:128k+16``
     - slot k
   * - ``543:528``
     - CRC, checked upstream and ignored here

.. list-table::
   :header-rows: 1

   * - type code
     - slot holds
   * - 0
     - nothing
   * - 1
     - D2H request
   * - 2
     - D2H response
   * - 3
     - data header
   * - 4
     - data
   * - 5 to 7
     - reserved, treated as 0

Within a flit, slots are taken in order 0 to 3.

Request
-------

A request slot carries the 96-bit request in slot bits ``95:0``. Slot bits
``127:96`` are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``95:93``
     - device. The partition overwrites it with its ``port_id``, whatever the device
       sent
   * - ``92:88``
     - opcode
   * - ``87:76``
     - CQID
   * - ``75``
     - NT
   * - ``74:29``
     - address bits 51 to 6
   * - ``28:0``
     - reserved, carried unchanged

The block reads only the device field. All other bits are carried unchanged.

Request code word
-----------------

The partition appends 8 check bits of an extended Hamming code, so the code word is
``{check[7:0], request[95:0]}``. Let H(j), for j = 0 to 95, be the j-th 7-bit value
in ascending order that has at least two bits set (H(0) = 3, H(1) = 5, H(2) = 6,
H(3) = 7, H(4) = 9, and so on). Then

- ``check[i]`` for i = 0 to 6 is the XOR of every ``request[j]`` for which bit i of
  H(j) is set,
- ``check[7]`` is the XOR of all 96 request bits and ``check[6:0]``.

At each bank's read port the word is checked. The syndrome ``s[6:0]`` is the
recomputed ``check[6:0]`` XOR the stored one, and ``p`` is the XOR of all 104 stored
bits.

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``s``
     - outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0
     - ``check[7]`` is flipped back, counted as corrected
   * - 1
     - one bit i set
     - ``check[i]`` is flipped back, counted as corrected
   * - 1
     - equal to H(j), j < 96
     - ``request[j]`` is flipped back, counted as corrected
   * - 1
     - any other value
     - uncorrectable, counted as uncorrected
   * - 0
     - not 0
     - uncorrectable, counted as uncorrected

A corrected word leaves on the channel corrected, check bits included. An
uncorrectable word leaves unchanged, so that the home agent sees the error too. No
request is dropped for an error.

Response
--------

A response slot carries a 32-bit response in slot bits ``31:0`` (opcode in
``31:27``, UQID in ``26:15``, the rest carried unchanged). Slot bits ``127:32`` are
ignored. Port N presents the responses of one flit in one core cycle on
``ha_rspN_valid`` and ``ha_rspN_data``: lane k holds the response of slot k. Flits
leave in arrival order. There is no back-pressure.

Write data
----------

Data headers and data slots leave on ``wdpN_*`` two link cycles after their flit is
on the pins, unchanged and in their slot positions. ``wdpN_valid[k]`` is 1 for a
slot of type 3 or 4, and ``wdpN_header[k]`` is 1 for type 3. A lane whose
``wdpN_valid`` bit is 0 is 0, and so is its ``wdpN_header`` bit.

Credits from the block to a device
----------------------------------

Device N may send a request only with a request credit. The block grants credits on
``lnkN_req_credit`` (0 to 3 a link cycle). Credits granted in link cycle t may be
used by flits from cycle t+1 on. Each request consumes one credit. The device's
balance is voided when ``lnkN_rx_ready`` falls, and the block's own count of it is
voided at the same time. No credit is granted while ``lnkN_rx_ready`` is 0.

The link side keeps the same balance (credits granted minus requests accepted). A
flit's requests are taken in slot order: while the balance is above zero a request
is accepted and the balance falls by one; a request that finds it at zero is dropped
and counted (register ``DROPS``). Responses and data of the flit are taken whatever
the balance.

The credit manager at the top releases credits to port d at most one a core cycle
and at most two a core cycle over all ports. Port d is eligible in a cycle when all
of these hold:

- ``occ(2d) + occ(2d+1) < TRK_LIMIT(d)``, with ``occ`` the registered tracker
  occupancies,
- ``outstanding(d) + fill(d) < QUEUE_LIMIT(d)``,
- ``outstanding(d) < 32``,
- port d is not flushing (see Resets), and
- the core side holds ring settings received since its last reset.

``outstanding(d)`` counts credits released and not yet returned. A credit returns
when its request enters the top's queue (a bank write or the bypass).
``fill(d)`` counts requests of device d entered and not yet issued. The two ports
picked are the first two eligible ones in round-robin order from the pick pointer,
which then moves to the port after the last one picked. With one eligible port, one
credit is released. ``outstanding`` saturates at its largest value and sets an error
flag instead of wrapping, and the same holds for the channel credit counters.

Credits from the home agent
---------------------------

Each channel has a credit counter that is 0 after a core reset, rises by one for
each cycle with ``ha_credit_return[c]`` at 1 and falls by one for each request
issued on channel c. The counter saturates at 63 and sets the error flag. The home
agent sends no credit return while ``ha_rx_ready`` is 0, and sends its channel
credits again after it rises.

Scheduling and order
--------------------

Requests of one device leave in the order that they entered its partition. Between
devices the order is free. The scheduler grants up to two devices a cycle in
round-robin order, at most one request each. The first grant goes to channel 0 and
the second to channel 1. With credit on one channel only, one request leaves, on
that channel. A request that finds its device's queue, head buffer and reads in
flight empty reaches the channel within 7 core cycles of its arrival at the top
while both channels have credit.

Where requests meet on one resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two ports write one bank in one cycle
     - rotating priority over the ports; the loser waits in its input buffer
   * - a read and a write on one bank
     - the read goes first
   * - two prefetch reads on one bank
     - rotating priority over the devices; the order between devices is free
   * - two devices for the scheduler
     - round-robin; per-device order is kept because a device gets one grant a cycle
   * - credit-release ties
     - round-robin from the pick pointer
   * - a ring write against the core's use of a setting
     - the core uses the old value until the new settings bundle arrives, then the
       new one from that cycle on
   * - a ring read against a counter update
     - the read returns the last snapshot received by the ring
   * - a response and a request in one flit
     - independent; each keeps its own order

Responses reach ``ha_rspN_*`` within 3 link cycles plus 7 core cycles of their flit
being on the pins. The partition presents a request at the top's input within 3
link cycles plus 5 core cycles of its flit, so a request that finds its device's
lanes, queue and head buffer empty reaches a channel within 3 link cycles plus 12
core cycles of its flit while both channels have credit. The partition presents a
flit's responses on ``rsp_*`` within 3 link cycles plus 6 core cycles of the flit.
These latencies are counted from the start of the link cycle in which the flit is
on the pins.

Register ring
-------------

Messages are 48 bits with a valid bit.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``47``
     - response (1) or request (0)
   * - ``46``
     - write (1) or read (0)
   * - ``45:40``
     - node
   * - ``39:32``
     - register address
   * - ``31:0``
     - data

The node forwards every message that is a response or addressed to another node,
one ``ring_clk`` cycle later and unchanged. A request addressed to
``ring_node_id`` is answered in its place one cycle later: the response bit is set,
the other fields are kept, and the data is the register's value after the access. A
write to a read-only or unused address changes nothing. An unused address reads 0.
Bits outside the fields read 0, and each field reads back as written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x00``
     - ``ID``
     - RO
     - ``0xC1D20001``
     - fixed identification
   * - ``0x10`` + d
     - ``LIMIT(d)``
     - RW
     - ``0x01FF0100``
     - ``8:0`` ``QUEUE_LIMIT(d)``, at most 256 (larger values act as 256);
       ``24:16`` ``TRK_LIMIT(d)``
   * - ``0x20``
     - ``INJECT``
     - RW
     - 0
     - ``1:0`` mode (0 off, 1 one bit, 2 two bits, 3 off); ``14:8`` bit position
       b (0 to 103, larger values act as b mod 104). Each write with a mode of 1 or 2
       arms one injection. An arming write made while seven earlier ones still
       wait for a settings bundle arms nothing. Waiting arming writes are sent one
       per settings bundle, each with the mode and bit position that ``INJECT``
       holds when that bundle is sent, and one sent with mode 0 or 3 arms nothing
   * - ``0x30``
     - ``CORRECTED``
     - RO
     - 0
     - ``15:0`` corrected words, saturating. Cleared by a core reset
   * - ``0x31``
     - ``UNCORRECTED``
     - RO
     - 0
     - ``15:0`` uncorrectable words, saturating. Cleared by a core reset
   * - ``0x32``
     - ``ERRORS``
     - RO
     - 0
     - ``7:0`` outstanding-credit counter of port d saturated; ``9:8`` channel
       credit counter c saturated. Sticky until a core reset
   * - ``0x40`` + d
     - ``DROPS(d)``
     - RO
     - 0
     - ``15:0`` requests from device d dropped for want of a credit, saturating.
       Counted on the link side and cleared by every flush of port d, so by a
       link reset of port d or a core reset. The count crosses to the core one
       step a link cycle, so a burst of n drops is shown in full at most n link
       cycles after it began, plus the crossing
   * - ``0x50`` + d
     - ``RESIDENCE(d)``
     - RO
     - 0
     - ``15:0`` largest queue residence of device d in core cycles, from entry at
       the top to issue, saturating. Cleared by a core reset

An armed injection is applied to the next request code word written into a bank
SRAM (a bypassed request is not affected): bit b is inverted for mode 1, and bits b
and (b+1) mod 104 for mode 2. It is then disarmed. At most one injection is armed
at a time, so an arming write that reaches the core while one is still armed
replaces it. When several banks are written
in that cycle, the lowest-numbered bank takes it.

Residence counts core cycles from the cycle in which a request enters its queue (a
bank write or the bypass) to the cycle in which it is on ``ha_reqC_*``, so it is at
least 2. A channel's saturation flag is set when a credit return arrives with the
counter at 63 and nothing issued on that channel in the cycle.

Settings and status cross between the ring and the core continuously. The ring
sends the whole settings bundle (limits, injection mode and bit, and a sequence bit
that the ring inverts in one bundle for each waiting arming write, within the limit
given in the ``INJECT`` row) and the core the whole
status bundle (counters, flags, residences), each as soon as the previous transfer
was acknowledged. A change therefore reaches the other side within 6 ring cycles
(48 core cycles), apart from the lag of ``DROPS`` given in the register table. Status counters count in the domain of their event and saturate there.

Ready outputs
-------------

.. list-table::
   :header-rows: 1

   * - output
     - 0 while
   * - ``lnkN_rx_ready``
     - port N's link side is in reset, or the core side is in reset, or the flush
       between them has not ended
   * - ``ha_rx_ready``
     - the top's core side is in reset

Both are registered, so they fall one cycle of their own clock after a reset of
their own domain is synchronized, and ``lnkN_rx_ready`` falls a synchronizer delay
(at most 4 link cycles) after a core reset is, and in that window it can also rise,
when an earlier flush ends. A flit taken in that window is discarded by the flush,
and the credit that it used is void, and its requests without credit are not
counted in ``DROPS``. Its write-data slots
still leave on ``wdpN_*`` unless the link side itself is in reset. A flit that arrives
while ``lnkN_rx_ready`` is 0 is ignored whole. A flit in the first link cycle with
``lnkN_rx_ready`` at 1 is taken.

Resets
------

No pointer or count that crosses between clocks is reset from one side alone. A
reset of either side of a partition starts a flush of its request lanes, its
response FIFO and its credit count:

1. The side in reset raises its flush flag. The link side stops writing the lanes
   and the response FIFO and lowers ``lnkN_rx_ready``. The core side stops reading
   and ignores released credits.
2. The reader of each crossing discards its entries and, once the writer's pointer
   has been stable for the synchronizer's latency, takes it as its own. Both sides
   set their lane turn to lane 0.
3. The core side waits until the top has cleared the port's outstanding credits.
   Both sides then leave the flush through a handshake, and ``lnkN_rx_ready`` rises.

At power-up, with every domain in reset, all pointers start at zero.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``lnkN_rst_n`` alone
     - port N's flits in flight, lanes, response FIFO and credits in flight toward
       the device are discarded, and ``DROPS(N)`` is cleared. The port is not
       eligible from the start of its flush until its end. The top clears
       ``outstanding(N)`` once the port's output stage and input buffer have drained
       into the queues and no released credit is on its way. Requests already queued
       leave normally
   * - ``core_rst_n``
     - queues, head buffers, channel credits, the core's counters (``CORRECTED``,
       ``UNCORRECTED``, ``ERRORS``, ``RESIDENCE``), every ``DROPS`` and the
       outstanding credits are cleared, every ``lnkN_rx_ready`` falls, all partitions flush and
       ``ha_rx_ready`` falls. No credit is released until the ring's settings have
       reached the core again. The armed injection is disarmed, and an arming write
       made shortly before the reset may be lost
   * - ``ring_rst_n`` alone
     - the ring registers return to their reset values and the node forwards
       nothing while in reset. After it ends, the defaults reach the core, and the
       ring copies of the status refill from the core. Arming writes not yet sent to
       the core are lost, and an armed injection stays armed

Partition ports
---------------

``cxl_rx_port`` has no parameters that the top sets. Its link ports face south and
its core ports north.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lnk_clk``, ``lnk_rst_n``
     - in
     - 1
     -
     - link clock and raw link reset
   * - ``lnk_flit_valid``, ``lnk_flit``
     - in
     - 1, 544
     - lnk
     - as ``lnkN_flit_valid`` and ``lnkN_flit``
   * - ``lnk_req_credit``, ``lnk_rx_ready``
     - out
     - 2, 1
     - lnk
     - as ``lnkN_req_credit`` and ``lnkN_rx_ready``
   * - ``wdp_valid``, ``wdp_header``, ``wdp_data``
     - out
     - 4, 4, 512
     - lnk
     - as ``wdpN_*``
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and raw core reset
   * - ``port_id``
     - in
     - 3
     -
     - device number, tied at the top
   * - ``req_valid``, ``req_data``
     - out
     - 1, 104
     - core
     - request code word toward the top's input buffer
   * - ``req_ready``
     - in
     - 1
     - core
     - registered at the top; a word moves in a cycle with valid and ready both 1.
       ``req_valid`` and ``req_data`` hold while ``req_ready`` is 0
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 4, 128
     - core
     - one flit's responses, with no back-pressure
   * - ``credit_in``
     - in
     - 1
     - core
     - one request credit released to this port in this cycle
   * - ``flushing``
     - out
     - 1
     - core
     - the core side is in reset or in a flush
   * - ``credits_cleared``
     - in
     - 1
     - core
     - the top has cleared this port's outstanding credits since ``flushing`` rose.
       It falls two core cycles after ``flushing`` falls, so it can still be 1 in the
       first cycle of a flush that follows at once
   * - ``drop_count``
     - out
     - 16
     - core
     - ``DROPS`` of this port in binary, carried from the link side in Gray code
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     -
     - chains 0 to 6 on ``lnk_clk``, chain 7 on ``core_clk``

The request lanes are four FIFOs of ``REQ_FIFO_DEPTH`` requests each. Requests are
written to them in turn, so that each lane takes at most one request a link cycle,
and the core side reads them in the same turn, one request a core cycle. Their
capacity is four times the depth, at least the 32 credits that a port can hold.
