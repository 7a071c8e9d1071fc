Top clock tree
==============

The clock tree stage of the top ran in the make flow (``make views
LEVEL=cxl_rx THREADS=8``) on the third placement and stopped in its final
detailed placement. Sessions of our own on the same placement measured the tree
before repair. Nothing of the top is routed yet.

Flow run
--------

The tree builder put the partitions' clock pins and the 28 clock gates on one
macro tree and the 3,349 free registers on another, and balanced them with
delay buffers::

    [INFO CTS-0098] Clock net "core_clk"
    [INFO CTS-0099]  Sinks 36
    [INFO CTS-0100]  Leaf buffers 14
    [INFO CTS-0101]  Average sink wire length 473.36 um
    [INFO CTS-0098] Clock net "core_clk_regs"
    [INFO CTS-0099]  Sinks 3349
    [INFO CTS-0100]  Leaf buffers 114
    [INFO CTS-0037] Total number of delay buffers: 55

Setup repair took ``core_clk`` from -210.2 ps to +11.0 ps at SS. Hold repair at
FF started from -96.9 ps (TNS -214,924.7 ps) and reached +1.0 ps with 26,945
hold buffers, 2.4% of the area with the partitions. Detailed placement then
could not place 2,855 cells, nearly all hold buffers, and the stage stopped::

    [INFO RSZ-0032] Inserted 26945 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The run also showed a fault of the flow: an SRAM's clock pin was hung on a
``ring_clk`` leaf, since the nearest ungated leaf of any clock was taken. The
flow now takes a leaf of the SRAM's own clock that clocks flops.

Tree before repair
------------------

A session on the third placement built the tree as the flow does, SRAM pins
included, and read it with the flow's constraints before any repair.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - latest
   * - SS
     - 339.3 ps at ``u_port0/core_clk``
     - 627.9 ps at an SRAM clock pin of bank 3
   * - FF
     - 237.1 ps at a bank output register
     - 424.6 ps at the same SRAM clock pin

A partition adds 91 to 131 ps inside at SS, so its flops sit at about 430 to
470 ps. The free registers wait behind twelve delay buffers in series, about
160 ps at FF, to meet them. Each SRAM's clock pin hangs on a register leaf up
to 53 um away, and that wire took 85.7 ps at FF on the worst one, which is
where the latest arrival comes from.

Hold at FF before repair, by endpoint:

.. list-table::
   :header-rows: 1

   * - endpoint
     - under -40 ps
     - -40 to -20 ps
     - -20 to 0 ps
   * - partition pins (link inputs)
     - 4,139
     - 68
     - 3
   * - register D pins
     - 129
     - 22
     - 48
   * - scan inputs
     - 2
     - 10
     - 114
   * - SRAM address and write data
     - 1
     - about 20
     - about 60

On the second placement, whose chains ran by location alone, the scan inputs
had 2,062 violations at FF with a tree built the same way. Keeping each
clock-gate group together on a chain took them to 126.

The link inputs dominate. Each partition's model asks 53.3 ps of hold at its
link pins at FF, the partition's own ``lnk_clk`` insertion less its input path,
while the top's link inputs arrive about 12 ps after the ideal edge::

    12.1   data arrival time  (lnk0_flit[289] to u_port0/lnk_flit[289])
    68.5   data required time
   -56.4   slack (VIOLATED)

The partition's own constraints count these budgets from the mean arrival at
its registers, so its sign-off passes, but the top's timer sees those
registers only through the model, and counts from the ideal edge. About four
hold buffers for each of the 4,360 link inputs must then fit in the eight rows
under the partitions, and they do not.

A trial in a scratch copy of the repository timed the partition's link
inputs against its clock pin (``set_input_delay -clock lnk_clk``, no reference
register) and ran its flow through the clock tree (``make cts
LEVEL=cxl_rx_port THREADS=4``). Setup held (+12.2 ps ``core_clk``, +372.0 ps
``lnk_clk``), but hold repair at FF added 6,112 buffers, 445.6 um2 or 9.45% of
the cell area, against the partition's 8%, and utilization rose to 66.7%. That
change alone does not fit the partition's budget. A second trial that also
offered the kit's hold cells to hold repair (``hold_buffer_cells``, as the top
does) gave the same figures to the cell, so the repair took none of them. A
third, which offered them from the start of the clock tree stage, before the
resizer's first use, also placed no hold cell and gave the same figures.

Next
----

- Move the link inputs' hold out of the top's eight rows: time the
  partition's link inputs against its clock pin with the kit's hold cells in
  its repair, or lower the partition's ``lnk_clk`` insertion at its flit
  registers, or widen the rows under the partitions. The trial above bounds
  the first.
- Give each SRAM clock pin a clock buffer of its own beside the pin.
- Build the ``core_clk`` trunk to the partitions with fewer levels, so that
  the free registers need no chain of delay buffers; the plan's balanced
  latency of 440 ps leaves about 340 ps to a partition's pin at SS, against
  339.3 ps measured at the nearest one.
