Specification
=============

The receive manager ``cxl_rx`` takes CXL.cache device-to-host traffic from the
eight x8 devices behind the socket's four x16 root ports and hands it to the home
agent. Each port has its own partition. The partition registers the port's flits on
the port's link clock, passes write data to the write-data path beside us, and
crosses requests and responses to the 800 MHz core clock. Responses go on to the
home agent without waiting. Requests wait in per-device queues held in sixteen
SRAMs at the top and leave on two credited channels, up to two per core cycle. The
top also releases request credits to the ports and holds a node of the register
ring.

Ports, message formats, registers and ordering rules are specified in
``doc/interface.rst`` and are not repeated here.

Levels and clocks
-----------------

The block is built as eight copies of one hardened partition under a top level.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (first estimate)
     - clocks
   * - port partition
     - ``cxl_rx_port``
     - ``u_port0`` to ``u_port7``
     - 24,000 each, about 8,500 of them scan flops
     - ``core_clk``, ``lnk_clk``
   * - top
     - ``cxl_rx``
     - one
     - 20,000 own cells and 16 ``fakeram_256x64``
     - ``core_clk``, ``lnk0_clk`` to ``lnk7_clk``, ``ring_clk``

.. list-table::
   :header-rows: 1

   * - clock
     - enters at
     - period
     - uncertainty, setup and hold
     - insertion delay
     - skew
   * - ``core_clk``
     - middle of the top's north edge
     - 1.25 ns
     - 40 ps, 8 ps
     - 590 ps at most, top pin to any sink
     - 100 ps on balanced sinks
   * - ``lnkN_clk``
     - top's south edge, straight into partition N
     - 2.0 ns
     - 60 ps, 8 ps
     - 350 ps at most
     - 80 ps
   * - ``ring_clk``
     - top's west edge
     - 10 ns
     - 40 ps, 8 ps
     - no limit set
     - no limit set

All clocks are asynchronous to each other. Two modes are timed. In ``func`` the
clocks run at the periods above and ``scan_en`` is 0. In ``shift`` every clock port
carries a 10 ns clock and ``scan_en`` is 1.

Every SRAM, clock gate and synchronizer sits behind its wrapper (``sram_256x64``,
``clock_gate``, ``sync_cell``). Raw resets are synchronized in each level by
``reset_sync``, and every other flop uses a synchronous reset because ASAP7 scan
flops have no reset pin.

Data flow
---------

Traffic moves from south to north. Flits enter each partition at its south edge,
requests and responses leave its north edge toward the band of SRAMs and control
logic along the top's north edge, and the band faces the home agent.

Port partition
~~~~~~~~~~~~~~

- **Flit register.** The link side registers ``lnk_flit_valid`` and ``lnk_flit``
  every link cycle while ``lnk_rx_ready`` is 1. The header gives each of the four
  slots a type, and one slot carries one message, so a flit holds up to four
  requests and up to four responses.
- **Unpack.** In the next link cycle the header is decoded. Requests are taken in
  slot order against the credit balance. An accepted request is written to the
  next request lane in turn, and a request that finds the balance at zero is
  dropped and counted. Responses go to the response FIFO, and data headers and data
  to the write-data register.
- **Write data.** Data headers and data slots leave on ``wdp_valid``,
  ``wdp_header`` and ``wdp_data`` two link cycles after their flit, in their slot
  positions. They stay on the link clock and are not crossed.
- **Response FIFO.** One entry holds one flit's responses, four 32-bit lanes with a
  valid mask. The write pointer crosses to the core side in Gray code. The core side
  drains one entry per core cycle, which is faster than one flit per link cycle.
  With a depth that covers the synchronizer's latency the FIFO never fills and
  needs no back-pressure. The entry leaves on
  ``rsp_valid`` and ``rsp_data`` from a register.
- **Request lanes.** Four lanes of ``REQ_FIFO_DEPTH`` single 96-bit requests.
  Requests are written to the lanes in turn, so a flit with three requests writes
  three consecutive lanes and the turn moves on by three. Each lane is therefore
  written at most once per link cycle and its Gray write pointer moves by one.
  Capacity is four times the depth whatever the packing of the flits, so at least
  the 32 credits that a port can hold.
- **Core-side read.** The core side reads the lanes in the same turn, one request
  per core cycle, from the synchronized write pointers.
- **Device field.** The read request gets ``port_id`` written into bits 95:93.
  The strap is tied at the top, so the eight instances are identical.
- **SEC-DED encode.** The 8 check bits are added and the 104-bit code word is
  registered onto ``req_valid`` and ``req_data``. A word moves in a cycle with
  ``req_valid`` and ``req_ready`` both 1.
- **Credit crossing.** The core side counts the credits it receives on
  ``credit_in`` in a running count. The count steps by at most one per core cycle,
  so it crosses to the link side in Gray code with one bit changing per step. The
  link side sends the difference between the synchronized count and the credits
  already sent, 0 to 3 per link cycle, on ``lnk_req_credit`` from a register at the
  south edge. The link side's credit balance uses the same count.
- **Drop count.** The link side accumulates dropped requests in binary, up to four
  per flit, saturating at 16 bits. A Gray count follows the binary count by one step
  per link cycle, so only one bit changes between samples. During a burst of drops
  the Gray count lags, and it catches up once the burst ends. The core side
  synchronizes it and presents it on ``drop_count``.
- **Flush.** The core side reports a reset or flush on ``flushing`` and waits for
  ``credits_cleared`` from the top before it leaves the flush (see Resets and
  flushes).

Top
~~~

- **Input buffers.** Each port has a two-entry input buffer. The second entry takes
  the word that was already on its way when ``req_ready`` fell, so the ready can be
  registered over the long wire to the partition.
- **Queue layout.** Eight per-device queues of 256 entries share eight banks, 2,048
  entries in all. Entry k of device d lives in bank k mod 8 at row 32d + k div 8,
  so a device's consecutive requests walk across the banks. A bank is two
  ``fakeram_256x64`` side by side, 128 bits wide. A row holds the 104-bit code word,
  a 16-bit arrival tag (the core-cycle count at enqueue) and 8 spare bits.
- **Write crossbar.** The crossbar arbitrates the eight input buffers into SRAM
  setup in one cycle. On each bank a prefetch read goes first, then the writers by
  rotating priority over the ports, one access per bank per cycle. A loser stays in
  its input buffer. An armed error injection inverts bits of the next code word
  written into a bank.
- **Prefetch reads.** Each device's head buffer is refilled from its queue, at most
  one read per bank per cycle. Reads are decided from registered state, and a
  head-buffer slot counts as reserved from the cycle its read is issued.
- **Bank output register.** The read word is checked and corrected by SEC-DED at
  the bank's read port and captured in a register after the check. Corrected and
  uncorrectable words are counted there. In the next cycle the word is steered from
  its bank register to its device's head buffer.
- **Head buffers.** Each device has a five-entry head buffer (derived below).
- **Bypass.** A request goes straight from its input buffer into the head buffer
  only when its device's queue, head buffer and prefetch reads in flight are all
  empty. A bypassed request counts as entered for credit return and fill, and an
  armed injection does not apply to it.
- **Scheduler.** Up to two devices are granted per cycle in round-robin order, one
  request each. The first grant goes to channel 0 and the second to channel 1. With
  credit on one channel only, one request leaves on that channel. At issue the
  16-bit arrival tag gives the request's residence, and the largest residence of
  each device is kept. A device's waiting requests are counted by the turn of the
  cycle count in which they arrived (this one, the one before, earlier), and since
  they leave in order, a request of an earlier turn, or of the one before whose tag
  the count has reached again, has waited 65,536 cycles or more and saturates the
  residence at 65,535.
- **Channels.** ``ha_req0_*`` and ``ha_req1_*`` carry the 104-bit code word from a
  register. Each channel's credit counter is 0 after a core reset, counts up on
  ``ha_credit_return[c]`` and down on each issue, and saturates at 63 with an error
  flag.
- **Credit manager loop.** Each core cycle the credit manager compares the sixteen
  registered tracker occupancies against the tracker limits, checks each port's
  outstanding credits and queue fill against its queue limit and against 32, leaves
  out ports that are flushing, picks up to two eligible ports in round-robin order
  and updates the outstanding counters and the pick pointer. The whole loop closes
  in one cycle, because each release depends on the previous one, and it sets the
  clock. After a core reset nothing is released until a
  settings bundle that the ring loaded after the reset has arrived. Each partition's ``credit_in`` leaves a register and
  crosses up to about 600 um of the top.
- **Ring node and crossings.** The node forwards foreign messages through one
  register and answers its own. Limits, error injection and the ring copies of the
  status live on ``ring_clk``. The ring sends the whole settings bundle to the core
  and the core sends the whole status bundle to the ring, each through a toggle
  handshake with ``sync_cell`` synchronizers, as soon as the previous transfer is
  acknowledged. A change reaches the other side within 6 ring cycles (48 core
  cycles). Events are counted and saturated in their own domain, and only counter
  values cross. The settings bundle marks each arming write to ``INJECT``, up to
  seven waiting, so the core arms one injection per write. The ring may have loaded
  the first bundle that the core takes after its reset before the reset ended, so
  the core takes it only as the reference for the sequence bit, and its settings
  are valid from the second.
- **Response stage.** A partition's responses pass through one top register and
  leave on ``ha_rspN_*`` above that partition. They never enter the queues.
- **Regional clock gates.** The top gates its clock per bank, per head buffer, per
  channel output and per response stage, 26 ``clock_gate`` instances in all. Each
  enable comes from a register.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - how it is met
   * - issue rate
     - 2 requests per core cycle
     - two grants per cycle, head buffers refilled ahead
   * - rate of one port
     - 1 request per core cycle
     - 32 credits against a round trip of 20 to 25 cycles, five-entry head buffers
   * - empty-queue request, top input to channel
     - 7 core cycles
     - bypass into the head buffer, round-robin wait of at most 4 cycles
   * - response, link pins to ``ha_rspN_*``
     - 3 link cycles plus 7 core cycles
     - budget below

The testbench's ``workload`` run prints ``FIGURE port_requests_per_kcycle`` (one
port alone over 1,000 steady-state core cycles, target 1,000) and ``FIGURE
issued_per_kcycle`` (all ports busy and both channels credited, target 2,000).

Credit round trip
~~~~~~~~~~~~~~~~~

A credit leaves the credit manager, reaches the device, comes back as a request and
is returned when the request enters the queue. Link cycles are counted at 1.6 core
cycles.

.. list-table::
   :header-rows: 1

   * - step
     - link cycles
     - core cycles
   * - release register at the top
     -
     - 1
   * - running count in the partition
     -
     - 1
   * - Gray count to the link side, phase and two-flop synchronizer
     - 3
     -
   * - ``lnk_req_credit`` register
     - 1
     -
   * - credit usable from the next link cycle
     - 1
     -
   * - flit to the top's input (see Latency budgets)
     - 3
     - 5
   * - input buffer and queue entry, where the credit returns
     -
     - 2
   * - outstanding count seen by the next pick
     -
     - 1
   * - total
     - 8 (12.8 core cycles)
     - 10

The loop takes about 23 core cycles plus the device's own turnaround, so we plan
on 20 to 25. To send one request per core cycle a port needs as many credits in
flight as the loop is long, and the cap of 32 leaves seven or more cycles for the
device's turnaround and for lost write arbitration. One request per core cycle is
1.6 per link cycle, which a flit of four slots and 0 to 3 credits per link cycle
both carry. The partition's lanes hold at least 32 requests at every depth, so the
rate does not depend on ``REQ_FIFO_DEPTH``.

The banks carry the two-per-cycle rate with room to spare. At most two credits are
released per cycle, so on average at most two writes arrive, and at most two
requests issue, so at most two prefetch reads are needed. Four accesses a cycle
fall on eight banks, and a device's consecutive entries sit in consecutive banks.

Head buffer depth
~~~~~~~~~~~~~~~~~

A head-buffer slot is busy from the cycle its read is issued until the cycle after
its grant, when the read decision sees the slot free again.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t
     - read issued, slot reserved, address into the SRAM
   * - t+1
     - SRAM output, SEC-DED check and correction, bank output register
   * - t+2
     - bank to device selection, head-buffer write
   * - t+3
     - grant, word into the channel register, slot freed
   * - t+4
     - registered state shows the slot free to the next read decision

One slot thus serves one grant every four cycles, and four slots sustain one grant
per cycle for one device. A prefetch read that loses its bank to another device's
read in the same cycle comes one cycle late, and the fifth entry absorbs that cycle.
Three entries would hold one device to three grants in four cycles, about 750
requests per thousand cycles.

Latency budgets
~~~~~~~~~~~~~~~

An empty-queue request is counted from the cycle its word is in the top's input
buffer.

.. list-table::
   :header-rows: 1

   * - core cycle
     - step
   * - 1
     - word in the input buffer
   * - 2
     - bypass write into the head buffer
   * - 3 to 6
     - round-robin wait, at most four cycles since eight devices share two grants
   * - 7
     - channel register drives ``ha_req0_*`` or ``ha_req1_*``

The response budget of 3 link plus 7 core cycles is spent as follows.

.. list-table::
   :header-rows: 1

   * - side
     - step
     - cycles
   * - link
     - flit register, unpack, FIFO write with the Gray pointer
     - 3
   * - core
     - phase of the crossing
     - up to 1
   * - core
     - two-flop synchronizer
     - 2
   * - core
     - FIFO read
     - 1
   * - core
     - partition output register
     - 1
   * - core
     - top response register driving ``ha_rspN_*``
     - 1
   * - core
     - margin
     - 1

A request reaches the top's input within 3 link plus 5 core cycles of its flit.
The link side takes 3 cycles up to the lane write. The core side takes up to 1
cycle of phase, 2 for the synchronizer, 1 for the lane read and 1 for the device
field, encoder and output register. With the 7 cycles at the top, a request that
finds everything empty reaches a channel within 3 link plus 12 core cycles.

Resets and flushes
------------------

The reset rules, the flush sequence and the ready outputs are specified exactly in
the Resets and Ready outputs sections of ``doc/interface.rst``. The plan behind them
is short.

- No pointer or count that crosses between clocks is reset from one side while the
  other side uses it. A reset of either side starts a flush of the request lanes,
  the response FIFO and the credit count, and both sides leave it through a
  handshake. Both sides set their lane turn to lane 0 in every flush.
- A port is not eligible for credits from the start of its flush until its end. The
  top clears its outstanding count only after the port's output stage, its input
  buffer and the credit registers toward it have emptied, and then raises
  ``credits_cleared``. The partition waits for it.
- After a core reset no credit is released until the settings bundle has reached
  the core, so the configured limits apply from the first credit.
- ``lnkN_rx_ready`` and ``ha_rx_ready`` are registered and low while the logic
  behind them is in reset or flushing.
- The outstanding-credit and channel-credit counters saturate and set a sticky
  error flag instead of wrapping.

Clocking
--------

Core clock
~~~~~~~~~~

``core_clk`` enters at the middle of the north edge. The top's tree is built by
script (``flow/stages/clock_tree.tcl`` with its settings in
``flow/cxl_rx/clock.tcl``), and the stock builder makes only the local trees below
its taps. Its parts are:

- A root buffer at the pin drops to a trunk line midway between the partitions'
  north edge and the SRAM row. From there an H-tree of BUFx16f, with a repeater on
  each branch longer than 150 um, ends over each partition's ``core_clk`` pin. Each
  column over the SRAM row gets a second node north of the row. The trunk nets carry
  a rule of twice the spacing at each layer's own width on M5 to M7, and clock
  wires are estimated on M6. The width tables of these layers allow nothing between
  one and five times the layer's width (M5 0.024 and 0.12 um, M6 and M7 0.032 and
  0.16 um), and a wire of a width off the table leaves a Rect Only violation
  wherever it meets a via. As a guard, the first ECO round gives any rule whose
  width leaves such violations in the route's DRC report the layer's own width
  there, keeps its spacing, and routes its nets again.
- Every ``core_clk`` sink is found by query and sorted into a region by instance
  name: partitions, head buffers' gates, channels' gates, banks' gates, response
  stages' gates, input buffers and crossbar, credit manager, the core side of the
  ring crossings, and the remaining queue registers. A region gets a tap in each
  column it covers, and a bank gets a tap of its own.
- Each clock gate is placed at the centre of its registers (outside the SRAMs) and
  driven straight by its tap, so that it heads its local tree. A gate that the
  builder clones gets a tap and a local tree of its own.
- The partitions' taps hang on their columns' nodes, the latest trunk nets. Every
  other tap is fed from the trunk net, among the levels that its region allows and
  within 180 um, that brings the median of its registers nearest the partitions'
  flops. Gates with deep trees (head buffers, channels) take the north nodes, which
  are fed from the repeaters, each through a repeater of its own on the trunk line
  since the feed runs about 150 um. No delay buffers are added.
- A leaf whose clock pins see more than 55 ps of slew at SS on the estimated wires
  is split in two, each half driven from its centre by a copy of the leaf's
  buffer fed from the same net. The estimate runs a wire straight across an SRAM,
  so the second ECO round gives a leaf's sinks that lie across an SRAM from their
  driver a copy of the driver on their side.
- Each bank's two SRAM clock pins share a BUFx16f driver between them, fed from the
  ungated ``core_clk`` net, among those that clock no register or partition
  straight, that brings them nearest their scheduled offset.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - insertion cap, top pin to any sink
     - 590 ps
   * - cap before the 5% OCV late derate, 590 / 1.05
     - 562 ps
   * - latest balanced sink aimed at
     - about 520 ps
   * - of which inside a partition
     - 90 to 131 ps
   * - balanced skew limit
     - 100 ps
   * - port registers from their mean, every corner
     - 62.5 ps
   * - late offset allowed
     - 100 ps, (470 + 100) x 1.05 = 599 ps at the latest
   * - early offset allowed
     - 150 ps

On the placement of the tenth run, with estimated wires at SS and before timing
repair (top-cts-11), the trunk reaches the column nodes at about 310 ps, six
BUFx16f stages of 40 to 60 ps each. The partitions' pins then come at 356 to 405 ps
and their flops 90 to 131 ps later, and the band's registers at 430 to 547 ps, with
a mean of 477 ps. The head buffers' registers are the earliest (430 to 485 ps) and
bank 3's the latest (533 to 547 ps), as its gate is fed over about 120 um from a
branch node. Routed figures are in ``runs/top_cts.rst``, ``runs/top_route.rst``
and ``doc/skew_schedule.rst``.

The partition is closed against its own insertion of 90 to 131 ps, which the top's
taps count in, since a partition built to other latency targets upsets the top's
balance (ICC clock tree synthesis: core settings and optimization in practice,
section 5.3).

Link and ring clocks
~~~~~~~~~~~~~~~~~~~~

Each ``lnkN_clk`` enters its partition at the south edge and stays inside it. We
aim near 200 ps against the cap of 350 ps, with 80 ps skew. ``ring_clk`` enters at
the west edge and drives only the ring node and the ring side of the crossings at
the west end of the band.

Useful skew
~~~~~~~~~~~

Every sink pulled late spends the insertion cap, and every sink pulled early costs
hold at FF. We therefore fix a failing path in RTL or placement first and schedule
only what remains, on named groups only. Port registers, the flops that drive or
take a port of either level, are never scheduled.

.. list-table::
   :header-rows: 1

   * - group
     - direction and bound
     - path it serves
   * - SRAM clock pins
     - late, at most 100 ps
     - address and write data from the write crossbar into SRAM setup, while
       the read path through SEC-DED ends at the bank output register
   * - top input buffers
     - early up to 150 ps or late up to 100 ps
     - the request wire from the partitions (late) or the crossbar into SRAM
       setup (early)
   * - regional clock gates
     - late only, up to 100 ps and no later than their own sinks
     - the gate enables

The regional clock gates are where hold fails first at FF. A gate's clock pin
sits upstream of its sinks and so arrives earlier than the registers that launch
its enable, the enable comes from a nearby register through little logic, and the
gate's latch has a conservative hold window. At FF these short paths are at their
fastest (reg2icg violations in clock tree synthesis: causes, mechanisms and fixes in
ICC2 and Innovus, section 1.3). A gate is therefore never pulled early, nor is a
register that launches a gate enable. Moving a gate toward the latency of its own
sinks helps both its enable setup and its hold (same document, section 4.1).
Useful skew serves only as a repair for named paths, never as a free global setting
(ICC clock tree synthesis: core settings and optimization in practice, section 4.2).

The schedule is the file ``flow/cxl_rx/skew_schedule.tcl``, which the tree script
reads. It gives each scheduled group its pins, its offset at SS from the balanced
latency, the path it serves and the reason. Flat timing measures each group's
offset on the routed database against the plan (20 ps tolerance at SS) and the
150 ps limit at every corner, leaves the group out of the balanced skew, and fails
if a port register is scheduled. It holds one group, the SRAM clock pins at
+30 ps, which the routed slacks on both sides of the SRAMs have still to confirm.

Floorplan
---------

Partition
~~~~~~~~~

We assume an average ASAP7 cell area of 0.214 um2 in the partition, from 8,500 scan
flops of about 0.36 um2 (``SDFHx1``) and 15,500 other cells of about 0.13 um2. The
core then follows from the cell count.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area, 24,000 x 0.214 um2
     - 5,136 um2
   * - core area at 58% utilization
     - 8,855 um2
   * - 3:2 outline, width sqrt(8,855 x 1.5) by two thirds of it
     - about 115 x 77 um

Flits and write data enter and leave on the south edge and the core-side pins face
north. Logic runs from south to north: flit and write-data registers along the south
edge, the request lanes and response FIFO in the middle, and the read side, encoder
and output registers along the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - partition ports
     - pins
   * - south
     - ``lnk_clk``, ``lnk_rst_n``, ``lnk_flit_valid``, ``lnk_flit[543:0]``,
       ``lnk_req_credit[1:0]``, ``lnk_rx_ready``, ``wdp_valid[3:0]``,
       ``wdp_header[3:0]``, ``wdp_data[511:0]``
     - 1,070
   * - north
     - ``core_clk``, ``core_rst_n``, ``port_id[2:0]``, ``req_valid``,
       ``req_data[103:0]``, ``req_ready``, ``rsp_valid[3:0]``, ``rsp_data[127:0]``,
       ``credit_in``, ``flushing``, ``credits_cleared``, ``drop_count[15:0]``
     - 262
   * - west
     - ``scan_en``, ``scan_in[7:0]``
     - 9
   * - east
     - ``scan_out[7:0]``
     - 8

The south edge needs a pin every 97 nm on the built core of 103.3 um. The pins lie
on M5 tracks clear of the supply straps, spread evenly in flit order, so that each
flit bit sits between the write-data bits that it becomes.

At ``REQ_FIFO_DEPTH`` 8 the partition maps to about 25,400 cells and 4,100 um2
after the scan swap, rather than the 24,000 cells and 5,136 um2 assumed above, and
the built core is 103.3 x 68.9 um at 57.7% (run records, partition placement).

Top
~~~

The top's outline follows from the partition row: eight partition widths and seven
channels of 10 um or less, 8 x 115 + 7 x 10 = 990 um, so about 1,000 x 250 um at a
depth of 16 and an aspect near 4:1. At a depth of 24 the partition grows to about
132 x 88 um and the top to about 1,130 x 285 um. The top's own cells, 53,727 in
synthesis (see Planned size), take 7,616 um2, so the height is set by the partition
row, the SRAM band and the wiring between them, not by cell area.

- The partitions sit in a row on the south edge, port 0 on the west, with their link
  pins on the top's south edge. Each top link pin lies on the track and layer of the
  partition pin that it feeds.
- The band on the north edge holds the eight banks in one row at the centre. The
  ``fakeram_256x64`` is 16.72 x 42 um with all of its signal pins on one 42 um edge
  on M4. The two macros of a bank are mirrored about a shared pin channel, so that
  their pins face each other. The macros of the row take 8 x 33.4 = 268 um of
  width before pin channels and spacing.
- South of the SRAM row lie the input buffers and the write crossbar.
- North of it lie the read ports, bank output registers, head buffers, scheduler,
  credit manager and channel output registers, against the home-agent pins.
- The response stage of port N sits above partition N, under its ``ha_rspN_*``
  pins. The ring node sits at the west end of the band near its pins.
- The space between the band and the partitions carries the request, response and
  credit wires and their repeaters.

.. list-table::
   :header-rows: 1

   * - edge
     - top ports
   * - north
     - ``core_clk``, ``core_rst_n``, ``ha_req0_*``, ``ha_req1_*``,
       ``ha_credit_return[1:0]``, ``ha_trk_occ[127:0]``, ``ha_rx_ready`` at the
       centre, ``ha_rspN_*`` above partition N
   * - south
     - ``lnkN_clk``, ``lnkN_rst_n``, ``lnkN_flit_valid``, ``lnkN_flit[543:0]``,
       ``lnkN_req_credit[1:0]``, ``lnkN_rx_ready``, ``wdpN_*`` on partition N's edge
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_node_id[5:0]``, ``ring_in_*``,
       ``ring_out_*``
   * - west and east
     - ``scan_en``, ``scan_in[70:0]``, ``scan_out[70:0]``

The north edge carries 1,399 pins on 1,000 um and the south edge 8 x 1,070 pins
within the partitions' widths.

Power
-----

Static IR drop is held within 2.5% per rail, computed with 3 mW per SRAM. Since the
drops of the two levels add, the limit is shared as 0.5% inside a partition and
2.0% at the top.

- Partitions route on M1 to M6 and bring their supply pins out on M6.
- The top routes up to M7 and joins the partitions from M7 straps over their M6
  pins. The SRAM supply pins are M4 stripes across each macro and are joined from
  the top's grid above them.
- SLVT cells stay under 25% of the cells at each level.
- Hold buffers stay under 8% of cell area in a partition and under 10% at the top,
  measured at FF. The share per level is recorded in ``runs/``.

Port budgets
------------

Budgets are the input and output delays outside the level, in ``func`` mode, against
the clock named. The top's budgets come from the requirements. The remaining ones
are derived here.

.. list-table::
   :header-rows: 1

   * - top ports
     - direction
     - clock
     - outside
     - source
   * - ``ha_trk_occ``
     - in
     - ``core_clk``
     - 560 ps
     - requirements
   * - ``ha_credit_return``
     - in
     - ``core_clk``
     - 560 ps
     - same source and edge as the tracker counts
   * - ``ha_req0_*``, ``ha_req1_*``, ``ha_rspN_*``
     - out
     - ``core_clk``
     - 500 ps
     - requirements
   * - ``ha_rx_ready``
     - out
     - ``core_clk``
     - 500 ps
     - same neighbour as the channels
   * - ``lnkN_flit_valid``, ``lnkN_flit``
     - in
     - ``lnkN_clk``
     - 700 ps
     - requirements
   * - ``lnkN_req_credit``
     - out
     - ``lnkN_clk``
     - 800 ps
     - requirements
   * - ``lnkN_rx_ready``, ``wdpN_*``
     - out
     - ``lnkN_clk``
     - 800 ps
     - same edge and clock as the credits
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 5 ns
     - requirements

The partition's link pins abut the top's south edge, so its link-side budgets equal
the top's. Its core-side outputs leave a register and are given 950 ps outside of
the 1,250 ps cycle, 300 ps inside. Its core-side inputs come from top registers
across up to about 600 um of wire with repeaters, so they are given 900 ps outside
and 350 ps inside.

.. list-table::
   :header-rows: 1

   * - partition ports
     - direction
     - clock
     - outside
     - inside
   * - ``lnk_flit_valid``, ``lnk_flit``
     - in
     - ``lnk_clk``
     - 700 ps
     - 1,300 ps
   * - ``lnk_req_credit``, ``lnk_rx_ready``, ``wdp_*``
     - out
     - ``lnk_clk``
     - 800 ps
     - 1,200 ps
   * - ``req_valid``, ``req_data``, ``rsp_valid``, ``rsp_data``, ``flushing``,
       ``drop_count``
     - out
     - ``core_clk``
     - 950 ps
     - 300 ps
   * - ``req_ready``, ``credit_in``, ``credits_cleared``
     - in
     - ``core_clk``
     - 900 ps
     - 350 ps

Resets enter asynchronously and go only to their synchronizers. ``port_id`` and
``ring_node_id`` are static straps. In ``shift`` the scan ports of both levels are
timed at 10 ns against the clock of their chain, with half the period, 5 ns,
outside.

Modes and scan
--------------

In ``shift`` every clock port carries a 10 ns clock and ``scan_en`` is 1. The
``test_enable`` of every ``clock_gate`` is ``scan_en``, so the gates are open
during shift. Flops are swapped to ``SDFH`` cells after synthesis and stitched by
location after global placement. A chain stays within one clock domain and one
level and holds about 2,000 flops or fewer. The reset synchronizers are the only
flops left out of scan. The partition has eight chains, 0 to 6 on ``lnk_clk`` and 7
on ``core_clk``. The top has 71, numbered as in ``doc/interface.rst``, with
partition N's chains as 8N to 8N+7, six chains of its own on ``core_clk`` and one on
``ring_clk``.

Request FIFO depth
------------------

``REQ_FIFO_DEPTH`` is planned at 16 and may be set anywhere from 8 to 24 after the
first synthesis, since the partition's size moves most with it while throughput does
not. The top's outline is then derived from the partition as above.

The first synthesis mapped the partition to 25,438 cells at depth 8, 38,644 at 16
and 53,361 at 24, without buffers and ties, so the depth is set to 8, nearest the
24,000-cell estimate. Four lanes of eight hold 32 requests, exactly the credits
that a port can have outstanding, which is the least that the credit protocol
allows.

Planned size
------------

The ``cells`` figures locked in ``signoff/cxl_rx_port.limits.toml`` (48,000) and
``signoff/cxl_rx.limits.toml`` (40,000) are ceilings, not plans. Each is twice the
level's first estimate under Levels and clocks, because synthesis settings alone can
move a cell count by half. Sign-off holds a level's synthesized cells to 1.5 times
its figure. At the top the count leaves out the SRAMs and the partitions.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - locked figure
     - sign-off limit
     - planned cells
     - planned flops
   * - ``cxl_rx_port``
     - 24,000
     - 48,000
     - 72,000
     - 27,065
     - 5,880
   * - ``cxl_rx``
     - 20,000 own cells
     - 40,000
     - 60,000
     - 53,727 own cells
     - 11,077

The partition is planned at ``REQ_FIFO_DEPTH`` 8, the accepted depth nearest its
estimate (see Request FIFO depth), and its 27,065 cells include 1,703 buffers and
5 ties. The top is planned at about 54,000 own cells and 11,000 flops, well above
its first estimate. That leaves about 6,300 cells under its sign-off limit. The
head buffers, the input buffers and the banks with their SEC-DED checks take two
thirds of its cells, since each holds or steers whole code words.

The figures below are counted from the synthesized netlists, before the scan swap
and placement. The top's is ``build/cxl_rx/1_synth.v`` of its eighth run
(top-route-8), and the partition's is ``build/cxl_rx_port/1_synth.v`` of its sixth
build (port-route-6). Both netlists keep the hierarchy, and each cell is counted
under its instance path. Cells include buffers, ties and clock gates (``ICGx1``).
Flops are the ``DFFHQNx1`` and ``DFFASRHQNx1`` cells, and clock gates are counted
apart from them. Both totals equal the ``synth_cells`` that sign-off recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - top unit
     - instances
     - cells
     - flops
     - clock gates
   * - input buffers
     - ``u_queues/g_port[0..7].u_input``
     - 8,088
     - 1,712
     - 0
   * - write crossbar arbitration
     - ``u_queues/u_write_arbiter``
     - 875
     - 64
     - 0
   * - bank write select, SRAM control and bank output register
     - ``u_queues/g_bank[0..7].u_bank`` without ``u_check``
     - 7,832
     - 976
     - 8
   * - SEC-DED check
     - ``u_queues/g_bank[0..7].u_bank.u_check``
     - 4,000
     - 0
     - 0
   * - queue indices and prefetch reads
     - ``u_queues/u_control``
     - 3,504
     - 496
     - 0
   * - head buffers
     - ``u_queues/g_head[0..7].u_head``
     - 15,728
     - 4,872
     - 8
   * - scheduler
     - ``u_queues/u_scheduler``
     - 293
     - 24
     - 0
   * - channel output registers
     - ``u_queues/u_channel0``, ``u_channel1``
     - 1,550
     - 248
     - 2
   * - residence
     - ``u_queues/u_residence``
     - 1,313
     - 128
     - 0
   * - error injection
     - ``u_queues/u_inject``
     - 343
     - 9
     - 0
   * - arrival tag count and queue glue
     - ``u_queues``
     - 91
     - 16
     - 0
   * - credit manager
     - ``u_credit``
     - 2,120
     - 305
     - 0
   * - response stages
     - ``u_rsp0`` to ``u_rsp7``
     - 2,184
     - 1,056
     - 8
   * - ring node
     - ``u_ring_node``
     - 303
     - 49
     - 0
   * - ring registers
     - ``u_ring_registers``
     - 1,474
     - 157
     - 0
   * - settings crossing
     - ``u_settings_cross``
     - 1,197
     - 316
     - 0
   * - status crossing
     - ``u_status_cross``
     - 2,567
     - 602
     - 0
   * - corrected and uncorrected counts
     - ``u_corrected``, ``u_uncorrected``
     - 240
     - 40
     - 0
   * - reset synchronizers, ring running flag and top glue
     - ``u_core_reset``, ``u_ring_reset``, ``u_ring_running``, ``cxl_rx``
     - 25
     - 7
     - 0
   * - total
     -
     - 53,727
     - 11,077
     - 26

The partition has no clock gates. Its request lanes take over half of its cells.

.. list-table::
   :header-rows: 1

   * - partition unit
     - instance
     - cells
     - flops
   * - flit register, unpack and write data
     - ``u_link_rx``
     - 3,493
     - 1,054
   * - request lanes
     - ``u_request_lanes``
     - 14,929
     - 3,096
   * - response FIFO
     - ``u_response_fifo``
     - 5,781
     - 1,218
   * - core-side read, SEC-DED encode and output register
     - ``u_core_tx``
     - 1,876
     - 306
   * - credit crossing
     - ``u_credit_cross``
     - 400
     - 73
   * - drop count
     - ``u_drop_count``
     - 445
     - 95
   * - flush
     - ``u_flush``
     - 116
     - 31
   * - reset synchronizers and glue
     - ``u_core_reset``, ``u_lnk_reset``, ``cxl_rx_port``
     - 25
     - 7
   * - total
     -
     - 27,065
     - 5,880

Sign-off corners
----------------

Setup is signed off at SS, 0.63 V and 100 C, and hold at SS and at FF, with 5% OCV
and the uncertainties given under Levels and clocks. The SRAM views are typical
only, so their arcs carry a 10% derate, and every figure that rests on them is
marked as an estimate.

Protocol models
---------------

The credit and queue protocol is model-checked in Murphi before the FIFO, queue and
credit-manager RTL is written. One model covers the messages between port,
partition FIFO, queue, scheduler and home agent, and one the credit manager's and
queue's pipeline cycle by cycle. They are described in ``doc/models.rst``, with what
they check, what their writer had to decide and what they leave out, and they run
with ``make model``.
