Integration notes
=================

``cxl_rx`` is delivered as one hard block of 906.390 x 226.530 um at a request FIFO
depth of 8. It contains its eight port partitions (105.462 x 71.010 um each) and
sixteen SRAMs. The north edge faces the home agent and the south edge faces the
eight port controllers and the write-data path. The ring ports are on the west edge
and the scan ports on the west and east edges. Ports, formats, registers and
ordering are specified in ``doc/interface.rst``, and the port budgets and floorplan
in ``doc/specification.rst``.

Instantiation
-------------

One instance of ``cxl_rx`` is placed without rotation, so that each edge faces its
neighbour. The module has no parameters. Port N's link pins lie on the south edge
along partition N, port 0 at the west end, and its ``ha_rspN_*`` pins lie on the
north edge above the same partition.

- ``ring_node_id[5:0]`` is a static strap, tied at chip level to the node's address
  on the register ring.
- Each partition's ``port_id`` is tied inside the block, so the device numbers 0 to
  7 need nothing from the chip.
- ``ha_rspN_*`` and ``wdpN_*`` have no back-pressure. The home agent and the
  write-data path take them in every cycle.

The neighbours' share of each port's timing is the outside budget given in the
Port budgets section of ``doc/specification.rst``.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, middle
     - ``core_clk`` at the centre, with ``ha_req0_*``, ``ha_credit_return[0]``,
       ``ha_trk_occ[63:0]`` and ``core_rst_n`` west of it, and ``ha_rx_ready``,
       ``ha_trk_occ[127:64]``, ``ha_credit_return[1]`` and ``ha_req1_*`` east of it
     - M5
   * - north, above partition N
     - ``ha_rspN_valid`` and ``ha_rspN_data``, lane by lane
     - M5
   * - south, in front of partition N
     - ``lnkN_clk``, ``lnkN_rst_n``, ``lnkN_flit*``, ``lnkN_req_credit``,
       ``lnkN_rx_ready`` and ``wdpN_*``, each on its partition pin's layer
     - as the partition
   * - west, from the partitions' top up
     - ``scan_en``, the scan ports of chains 0 to 31 (partitions 0 to 3), 64 to 66
       and 70, then ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_*``
       and ``ring_out_*``
     - M4
   * - east, from the partitions' top up
     - the scan ports of chains 67 to 69 and 32 to 63 (partitions 4 to 7)
     - M4

The exact locations are in the LEF that ``make handoff`` writes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - insertion inside the block
   * - ``core_clk``
     - uncore
     - 800 MHz
     - 10 ns
     - 590 ps at most from the pin to any sink
   * - ``lnkN_clk``
     - port N
     - 500 MHz
     - 10 ns
     - 350 ps at most
   * - ``ring_clk``
     - register ring
     - 100 MHz
     - 10 ns
     - no limit set

The clocks are asynchronous to each other. The ``core_clk`` insertion limit matches
the mesh stop and the home agent, so the chip balances its ``core_clk`` tree to our
pin on that figure.

``core_clk`` runs from the pin through a buffered H-tree to a tap in each region of
the band and to each partition's ``core_clk`` pin, which is reached ahead of the
band's registers by the partition's own insertion. The SRAM clock pins are the only
scheduled sinks; the schedule, its paths and the routed arrivals are in
``doc/skew_schedule.rst``. Every register on a port path is balanced.

Link inputs' hold
~~~~~~~~~~~~~~~~~

The link inputs' budget counts from the mean arrival of ``lnkN_clk`` at the
registers that take them, which sit inside partition N. At FF those registers are
clocked about 80 to 112 ps after the ``lnkN_clk`` pin, so the partition's timing
model asks about 53 ps of hold at its ``lnk_flit`` pins against the edge at the
pin. The budget holds when the port controller launches ``lnkN_flit_valid`` and
``lnkN_flit`` from flops whose clock arrives no earlier than the partition's link
registers do, that is, when the chip balances the controller's launch flops to our
``lnkN_clk`` pin plus the partition's link insertion. A controller clocked at our
pin's time must instead hold its outputs for at least 53 ps at FF after its
clock edge.

Resets
------

``core_rst_n``, ``lnkN_rst_n`` and ``ring_rst_n`` are active low. They may be
asserted and released at any time, since each level synchronizes them with
immediate assertion and release two edges later. A reset must be held low for at
least 8 cycles of its own clock, with that clock running. At power-up all resets are
asserted together with every clock running.

Each reset may also be used alone. The effects are specified exactly in the Resets
section of ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``lnkN_rst_n``
     - Port N flushes. Its flits in flight, lanes, response FIFO and credits toward
       the device are discarded and ``DROPS(N)`` is cleared. Requests already queued
       at the top leave normally. Other ports carry on.
   * - ``core_rst_n``
     - Queues, head buffers, channel credits, counters and outstanding credits are
       cleared and every partition flushes. No credit is released until the ring's
       settings have reached the core again, so the limits written over the ring
       survive a core reset.
   * - ``ring_rst_n``
     - The node forwards nothing while in reset. The ring registers return to
       their reset values, which reach the core after the reset ends, so limits
       must be written again after a ring reset.

The ready outputs tell the neighbours when the block takes transfers.

.. list-table::
   :header-rows: 1

   * - output
     - low while
     - neighbour's duty
   * - ``lnkN_rx_ready``
     - port N's link side or the core side is in reset, or their flush has not
       ended
     - The port controller sends no flit while it is 0 and treats its request
       credit balance as void when it falls. A flit in the first link cycle with
       the ready at 1 is taken.
   * - ``ha_rx_ready``
     - the core side is in reset
     - The home agent sends no credit return while it is 0 and grants its channel
       credits again after it rises.

Both outputs are registered. Each falls on the first clock edge after a reset of
its own domain is asserted, and a few cycles later, after a synchronizer, when the
cause lies in another domain.

Credit protocol
---------------

Request credits flow from the block to each device, and channel credits from the
home agent to the block.

The device, through its port controller, must:

- send a request only while it holds a credit, one credit per request,
- count the credits on ``lnkN_req_credit`` (0 to 3 per link cycle) and use them
  from the next link cycle on,
- hold up to 32 credits, which is the most the block grants to one port,
- drop its balance to zero when ``lnkN_rx_ready`` falls.

A request without a credit is dropped and counted in ``DROPS(N)``. Responses and
data need no credit.

The home agent must:

- return channel credits on ``ha_credit_return[c]``, one per cycle per channel,
  starting after ``ha_rx_ready`` rises,
- keep no more than 63 credits outstanding on a channel, since the block's counter
  saturates there and flags an error,
- take every request shown on ``ha_req0_*`` and ``ha_req1_*``, which the block
  sends only against a credit,
- drive ``ha_trk_occ`` with its sixteen tracker occupancies, trackers 2d and 2d+1
  serving device d.

Scan
----

In shift mode every clock port carries 10 ns and ``scan_en`` is 1. In functional
mode ``scan_en`` is held at 0. The block has 71 chains on ``scan_in[70:0]`` and
``scan_out[70:0]``, bit i of both ports belonging to chain i. Each chain stays
within one clock domain and one level and holds about 2,000 flops or fewer.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 8N to 8N+6
     - partition N
     - ``lnkN_clk``
   * - 8N+7
     - partition N
     - ``core_clk``
   * - 64 to 69
     - top
     - ``core_clk``
   * - 70
     - top
     - ``ring_clk``

The scan ports are timed in shift mode at 10 ns, with 5 ns of each period outside
the block. The reset synchronizers are not on any chain.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - routed databases
     - both levels, for ECOs and re-extraction
   * - GDS
     - the block with its partitions
   * - LEF
     - outline, pins on their edges, supply pins on M7, blockages up to M7
   * - Liberty
     - one timing model per corner, SS for setup and SS and FF for hold
   * - netlist
     - gate-level Verilog of ``cxl_rx`` and ``cxl_rx_port`` with scan stitched
   * - SPEF
     - parasitics of both levels from the routed databases
   * - SDC
     - the ``func`` and ``shift`` constraints of the block
   * - skew schedule
     - the scheduled clock groups with their offsets and paths

``make`` builds every view from a clean checkout, running the partition first and
then the top, and writes them under ``build/``. The targets for single views are
listed in the Makefile. None of the generated views is kept in the repository.

The skew schedule is produced after the clock tree. It lists each scheduled sink
or group, its offset from the balanced latency and the path it serves. It lives in
``doc/``, and the routed arrivals that show the skew and insertion limits hold are
kept in ``runs/``.

Power
-----

The block's supply pins are on M7, its top routing layer, and the chip grid lands
on them. Inside, the top routes up to M7 and joins each partition's M6 supply
pins from M7.

Static IR drop inside the block is held within 2.5% per rail, measured from the M7
supply pins, with 3 mW per SRAM. The two levels add, so the share is 0.5% inside a
partition and 2.0% at the top. The drop of the chip grid down to our M7 pins is not
part of this budget and is held by the chip.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``cxl_rx_port``
     - 0.5%
     - 0.28% at 8.13 mW
     - port-signoff-5, the partition's sixth build
   * - ``cxl_rx``
     - 2.0%
     - 0.55% on VDD and 0.52% on VSS
     - top-signoff-5, the eighth routing run on the stock clock tree
