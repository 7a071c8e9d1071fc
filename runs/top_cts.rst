Top clock tree
==============

The clock tree stage of the top ran twice in the make flow. The first run
(top-cts-1, on the third placement) stopped in its final detailed placement.
The second (top-cts-2, ``make route LEVEL=cxl_rx THREADS=8`` at commit
221d2f9, on a placement that make rebuilt with the same figures as the third)
met setup and hold at the flow's corners. Sessions of our own measured the
tree before repair and tried the changes in between.

First run
---------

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

Diagnosis
---------

The link inputs' hold misses at the top are not misses of the design. Each
``lnkN_flit`` input goes from its pin straight to a partition's link pin. The
specification's budget counts its minimum delay of 0 ps from the mean clock
arrival at the registers that take it, and those registers sit inside the
partition, behind its ``lnk_clk`` tree. The partition's own sign-off times
the inputs so, and passes. At the top the timer sees those registers only
through the partition's model, and ``at_mean_arrival`` in ``signoff``'s
``sdc.tcl`` leaves hardened blocks out of the mean, so it finds no register
of a link clock and counts the budget from the ideal edge. The inputs then
seem to arrive at once, while the model asks for 53.3 ps of hold at the pin.

The flow now leaves these inputs out of hold repair at the top
(``hold_released_inputs`` in ``flow/cxl_rx/clock.tcl``), and flat timing of
both levels, which finds the registers, times their hold. ``signoff`` run on
the top still reports them, and ``signoff/pending`` lists that item with a
reason that starts with ``tool:``.

Trial
-----

A copy of the clock tree stage with the link inputs released and a BUFx4 at
each SRAM clock pin (fed beside the nearest register leaf) ran in a scratch
folder on the third placement, at six threads. Setup repair took
``core_clk`` from -76.6 ps to +12.9 ps, and hold repair at FF added 2,177
buffers, 0.2% of the area with the partitions. Detailed placement then
passed. The latest ``core_clk`` sink at SS was an SRAM clock pin at 592.1 ps,
against 546.3 ps at the latest register.

Swapping the SRAM buffers in a session on a built tree gave these latest
SRAM arrivals at SS:

.. list-table::
   :header-rows: 1

   * - SRAM clock buffer
     - latest SRAM arrival
   * - BUFx12 beside the leaf buffer, driving the wire to the SRAM
     - 623.1 ps (187.6 ps slew at the pin)
   * - BUFx4 at the pin
     - 593.3 ps
   * - BUFx8 at the pin
     - 576.3 ps
   * - BUFx12 at the pin
     - 573.2 ps

The flow takes a BUFx12 at the pin.

Second run
----------

.. image:: img/top_cts_r2.png
   :width: 600

The tree builder built trees of the same sizes as in the first run, with 55
delay buffers. Each SRAM's buffer is fed 9 to 102 um from its pin, as the
nearest ungated register leaf of banks 5 to 7 stands 80 to 102 um away::

    [INFO FLW-0051] u_queues/g_bank\[7\].u_bank/u_sram_high/u_ram clocked by
      sram_clock_buffer_15 from clknet_4_11__leaf_core_clk_regs, ahead of
      clkbuf_leaf_37_core_clk_regs 101.774 um away
    [INFO RSZ-0094] Found 215 endpoints with setup violations.
    [INFO RSZ-0046] Found 1093 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2208 hold buffers.

From the stage's report (``build/cxl_rx/reports/4_cts_summary.txt``),
estimated from placement:

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - hold SS
     - hold FF
   * - ``core_clk``
     - +12.9 ps
     - +12.5 ps
     - +7.3 ps
   * - ``lnk0_clk`` to ``lnk7_clk``
     - +672.0 ps or more
     - +46.7 ps or more
     - +11.2 ps or more
   * - ``ring_clk``
     - +3,282.4 ps
     - +33.9 ps
     - +8.8 ps

``core_clk`` insertion at the top's sinks is 337.3 ps (a partition's pin) to
571.8 ps at SS, and 235.7 to 363.2 ps at FF. A partition adds 91 to 131 ps
inside at SS. Hold buffers are 2,208 (161.0 um2, 0.20% of the cell area with
the partitions). The stage has 76,460 cells and 40.5% utilization. The
free registers still wait behind twelve delay buffers, which match them to
the partitions' flops; a shorter trunk to the partitions was not tried.

Third run
---------

On the replaced build machine, ``make views LEVEL=cxl_rx THREADS=8`` took the
fourth placement (runs/top_place.rst) through the clock tree stage
(top-cts-3), unchanged from the second run. The tree builder built the same
trees, with 52 delay buffers, and each SRAM's buffer is fed 7 to 105 um from
its pin. From the stage's report, estimated from placement:

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - hold SS
     - hold FF
   * - ``core_clk``
     - +11.5 ps
     - +14.1 ps
     - +3.2 ps
   * - ``lnk0_clk`` to ``lnk7_clk``
     - +724.8 ps or more
     - +77.0 ps or more
     - +11.9 ps or more
   * - ``ring_clk``
     - +3,282.9 ps
     - +33.6 ps
     - +7.9 ps

``core_clk`` insertion at the top's sinks is 337.0 to 571.3 ps at SS. Hold
repair added 2,643 buffers (192.7 um2, 0.24% of the cell area with the
partitions). The stage has 76,890 cells and 40.5% utilization.

Tree trials
-----------

So that the tree could be studied while the partition was still routing, a
scratch copy of the top was placed on views written from the partition's
clock tree database, and a trimmed copy of the clock tree stage (the tree
and the SRAM buffers, then the constraints with the tree built, no repair)
ran on it in sessions of their own. Arrivals are late ones at SS, estimated
from placement; a partition adds 90 to 131 ps inside.

The stock tree, read stage by stage from the root to its leaves:

- the register tree starts behind 13 BUFx16f in series, which take the edge
  from 34 to 347 ps, about 21 ps each;
- its H-tree then reaches 375 ps at its root buffer, about 435 ps at its
  second level and 486 to 497 ps at its fourth, whose nets each feed 5 to 13
  leaf buffers spread over up to 60 um;
- the leaf buffers' inputs see the edge at 447 to 519 ps, as the wire from
  the fourth level to a far leaf takes up to 23 ps, and their outputs 33 to
  44 ps later;
- the clock gates hang on the macro tree with the partitions' pins, at 300
  to 422 ps, and their registers come at 476 to 534 ps on average, inside
  the spread of the free registers.

.. list-table::
   :header-rows: 1

   * - trial
     - registers, gated and free
     - partitions' pins
     - SRAM clock pins
   * - stock tree
     - 457.6 to 571.2 ps (median 498.5)
     - 380.5 to 419.0 ps
     - 536.1 to 590.0 ps
   * - ``-balance_levels``
     - the same to the tenth (the tool warns that the option is obsolete, CTS-0132)
     - the same
     - the same
   * - clock gates and SRAM buffers hung again, each on the ungated net whose arrival puts its sinks nearest 511 ps
     - 481.6 to 613.3 ps
     - 380.8 to 419.0 ps
     - 540.9 to 606.6 ps
   * - SRAM buffers alone hung again on register tree nets, aimed at 498.5 ps
     - 457.6 to 588.9 ps
     - 380.5 to 419.0 ps
     - 516.5 to 582.2 ps
   * - early leaves and partitions' pins delayed by BUFx16f in series, aimed at 544.6 ps (991 buffers on 455 pins)
     - 524.9 to 571.2 ps (median 542.3)
     - 420.9 to 439.7 ps
     - 536.1 to 590.0 ps
   * - each bank's two SRAM buffers fed by a BUFx16f of their own, fed 75 to 111 um away from an earlier net, then the padding
     - 532.9 to 603.7 ps (median 554.4)
     - 436.5 to 443.4 ps
     - 486.5 to 602.7 ps

Hanging sinks again loads the nets that they are hung on: in the third trial
eight head-buffer gates hung on one delay buffer of the register tree's
chain, which made every free register later, and in the fourth eight SRAM
buffers on one second-level net; in the bank trial the unbuffered wires of
75 to 111 um to the banks' buffers loaded the second-level nets, and every
sink came later. The padding trial halved the spread of the
registers and partitions, from 457.6 to 590.0 ps over all balanced sinks to
511 to 590 ps, partitions' flops counted, but the SRAMs, fed 55 ps behind a
fourth-level net, stay the latest sinks and the insertion maximum. The flow
keeps the stock tree for this run, as the padding leaves the latest sink at
the 590 ps cap and its 991 buffers would need their own timing repair; a tree
that feeds each bank's SRAMs from an earlier net through a buffer of their
own, with the early leaves and partitions padded, is the next step. A last
trial hung the 16 SRAM clock pins on one net behind a buffer after the
register tree's delay chain (348.7 ps) and called the tree builder a second
time on that net alone (``-clk_nets``); the builder stopped in its
characterization (CTS-0065, normalized values outside its table), and
again with ``-distance_between_buffers 100``. With ``-wire_unit 20`` it built
the tree, but the SRAMs, 16 sinks spread over the band's 900 um, came at
539.8 to 745.8 ps (median 656.6 ps) behind a root at 376.4 ps. A tree of the
SRAMs' own therefore needs a trunk laid out by script along the SRAM row,
with the builder or its own buffers only at the banks.

Balancing trials on the seventh placement
-----------------------------------------

While the seventh routing run went on, a scratch copy of the clock tree
stage ran on a copy of its ``3_place.odb`` at four threads, with the tree,
the SRAM buffers and the constraints read with the tree built, and no
repair. Arrivals are late ones at SS from placement; a partition's flops
count its own 90.3 to 130.8 ps. Skew is the latest late arrival less the
earliest early one over all balanced sinks, as flat timing counts it.

The paths showed the cause of the spread. The builder hangs the 28 clock
gates on its macro tree with the partitions' pins. The eight ``g_head``
gates stand 30 to 55 um from the port, but their clock runs out to
x = 260 um and back through four or five stages, and their 600-register
trees put them latest (487 to 536 ps). The builder then delays everything
else to match, with 13 BUFx16f in series ahead of the register tree and
up to 6 ahead of single gates and pins (51 delay buffers). The SRAM
buffers hang 9 to 104 um from fourth-level nets and come 25 to 55 ps after
the registers of the same net.

.. list-table::
   :header-rows: 1

   * - trial
     - registers, free
     - partitions' flops
     - SRAM clock pins
     - latest
     - skew
   * - stock tree
     - 499.5 to 550.4 ps
     - 462.0 to 526.8 ps
     - 522.9 to 574.9 ps
     - 574.9 ps
     - 198.3 ps
   * - ``-delay_buffer_derate 0.0``
     - the same
     - the same
     - the same
     - 574.9 ps
     - 198.3 ps
   * - delay buffers removed, late gates on a chain beside the port, banks
       fed from a chain on the SRAM row, groups and early leaves padded
     - 444.7 to 482.2 ps
     - 423.7 to 475.6 ps
     - 433.2 to 453.8 ps
     - 482.2 ps
     - 110.7 ps

At FF the balanced tree gave 87.6 ps of skew against 128.5 ps for the
stock tree. The balancing (``top_cts_balance.patch``, a new
``clock_balance.tcl`` sourced by the clock tree stage) adds 548 clock
buffers net, 536 of them BUFx8 leaf pads. It meets the 590 ps cap by
more than 100 ps and misses the skew limit by 10.7 ps at SS. Before any
repair it misses setup by 168.5 ps at SS over 536 endpoints, mostly SRAM
write data: the stock tree clocked the SRAMs about 33 ps after the
registers that launch into them, and the balanced tree about 24 ps before.
Clocking the SRAMs 40 ps later recovered 43 ps of setup and raised skew to
120.3 ps. Hold missed by 74.7 ps at SS and 68.2 ps at FF before repair.

We did not use the patch in the seventh run. The full stage with repair,
routing and flat timing of such a tree were not run. Not tried either:
the plan's M6/M7 trunk from the port to the partitions, which would lower
the partitions' pins (333 to 345 ps on the builder's macro tree) and with
them every balanced sink, and removing placement's repair buffers from the
clock net, which put ports 4 to 7 about 20 ps after ports 0 to 3. The
patch's messages reuse FLW numbers 52 to 54 of the ECO stage and need new
ones before it joins the flow.

Designed tree on the eighth placement
-------------------------------------

The stock tree was replaced by a tree built by script
(``flow/stages/clock_tree.tcl``, settings in ``flow/cxl_rx/clock.tcl``). It finds
every ``core_clk`` sink by query, sorts it into a region tap, and builds an H-tree
trunk of BUFx16f from the pin to each partition's column. The builder makes only
the local trees below the taps and gates. Each trial below ran the stage on a copy
of the eighth placement at eight threads, up to the SRAM clock drivers and without
repair (``CLOCK_TREE_ONLY``), in ``/var/cache/natrolite-cxlrx/trial/ctsN``.
Arrivals are late ones at SS on estimated wires. A partition's flops come 90 to
131 ps after its pin.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - partitions' pins
     - top registers
     - outcome
   * - cts1
     - every tap on its column's node
     - 340 to 355 ps
     - 377 to 662 ps
     - the trunk takes 310 ps to the columns (six stages of 40 to 60 ps); head
       buffers' registers at a median of 610 ps, 230 ps below their taps
   * - cts2
     - each tap moved to the trunk net that best met a target, any distance
     - 380 to 567 ps
     - 378 to 809 ps
     - long wires to a few trunk nets loaded the trunk; rejected
   * - cts3
     - a trunk level for each region, nearest net
     - 360 to 392 ps
     - 384 to 598 ps
     - head buffers 392 to 449 ps; a bank tap of six gates 499 to 598 ps; the
       SRAM buffers fed 50 to 131 um away came 46 to 92 ps late
   * - cts4
     - banks' taps per bank, north column nodes, a driver between each bank's
       SRAMs fed in two passes
     - 340 to 401 ps
     - 386 to 597 ps
     - channels 565 to 588 ps on branch nodes; two bank gates cloned by the
       builder reach 575 and 597 ps
   * - cts5
     - choice among a region's levels at any distance, fixed latencies
     - 383 to 463 ps
     - 409 to 722 ps
     - trunk nets overloaded again; rejected
   * - cts6
     - choice within 120 um, 0.5 ps per um of wire
     - 357 to 413 ps
     - 409 to 585 ps
     - taps of one to twelve registers 60 ps early; two banks on column nodes
       545 to 585 ps
   * - cts7
     - small taps joined to a larger tap of their column, latency measured per
       tap, banks on branch nodes only
     - 357 to 404 ps
     - 414 to 602 ps
     - the two cloned bank gates still hung behind the builder's wire buffers
   * - cts8
     - each cloned gate gets a tap of its own
     - 357 to 422 ps
     - 415 to 551 ps
     - taken into the flow

In cts8 the balanced latency (mean over the top's 10,411 ``core_clk`` registers)
is 470.2 ps, the target set by the partitions' flops is 489.2 ps, and no delay
buffer was added. The earliest groups are the head buffers' registers (415 to
476 ps) and the channels' (424 to 448 ps). Both hang on the north nodes, which are
fed from the repeaters, one level ahead of the columns. The next later net gives
them about 100 ps more, so the trunk has no level that lands them at the target.
The latest registers are bank 3's (537 to 551 ps) and the response stage over
column 2 (546 to 550 ps). The channels' output registers are port registers, and
at 430 ps they lie about 60 ps under the port registers' mean.

The picture of cts8's tree (``make clock-picture``) showed the SRAM driver of
bank 7 fed from a ``ring_clk`` leaf, as the candidate feeds took every ungated
clock net. The feeds are now limited to ``core_clk`` nets, and the stage stops if
an SRAM pin is not clocked from the ``core_clk`` port.

Ninth run, clock tree stage
---------------------------

.. image:: img/top_clock_r9.png
   :width: 600

``make groute LEVEL=cxl_rx THREADS=8`` at commit 5935b06 rebuilt the ninth
floorplan and placement (the same as the eighth, as only the clock settings
changed) and ran the designed tree with repair (top-cts-9). The picture
(``make clock-picture DB=build/cxl_rx/4_cts.odb``) shows the trunk in yellow, the
taps in cyan, the gates in orange and the SRAM drivers in magenta. The SRAM drivers
were fed 66 to 145 um from their pins, and bank 0's came from a ``ring_clk`` net
before the feeds were limited to ``core_clk``::

    [INFO FLW-0068] Tap points, pass 2: target 489.2 ps at SS
    [INFO FLW-0063] Balanced latency at SS: 470.2 ps over 10411 registers
    [INFO RSZ-0094] Found 206 endpoints with setup violations.
    [INFO RSZ-0046] Found 916 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2080 hold buffers.

From the stage's report (``build/cxl_rx/reports/4_cts_summary.txt``), estimated
from placement, against the third run of the stock tree:

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-3, stock tree
     - top-cts-9, designed tree
   * - ``core_clk`` setup WNS at SS
     - +11.5 ps
     - +17.7 ps
   * - ``core_clk`` hold WNS at SS / FF
     - +14.1 / +3.2 ps
     - +16.1 / +5.7 ps
   * - latest ``core_clk`` sink at SS / FF
     - 571.3 ps / not read
     - 549.3 / 360.7 ps
   * - hold buffers
     - 2,643 (192.7 um2, 0.24%)
     - 2,080 (151.6 um2, 0.19%)
   * - cells, utilization
     - 76,890, 40.5%
     - 76,621, 40.5%
   * - delay buffers in the tree
     - 52
     - 0

The worst setup paths end at an SRAM's write data (+17.7 ps, bank 0), at bank 7's
``uncorrected_reg`` from its SRAM's read data (+19.0 ps), and at a channel's data
register (+19.0 ps). The clock gates' enables
(``build/cxl_rx/reports/4_cts_clock_gates.txt``) have at least +24.0 ps of setup
at SS (``u_channel1``) and +100.5 ps of hold at FF (bank 2).

Port registers, read in a session of our own on ``4_cts.odb`` at one corner at a
time (1,399 ``core_clk`` registers that take a top input or drive a top output,
scan and clock ports left out):

.. list-table::
   :header-rows: 1

   * - corner
     - mean
     - credit manager
     - channels
     - response stages
     - over 62.5 ps from the mean
   * - SS
     - 489.4 ps
     - 466.0 to 517.6 ps
     - 423.7 to 494.6 ps
     - 447.8 to 549.3 ps
     - 49
   * - FF
     - 315.6 ps
     - 309.8 to 346.9 ps
     - 271.8 to 330.7 ps
     - 284.2 to 351.7 ps
     - 0

At SS the channels' registers, on the north nodes, are up to 65.7 ps early, and
the response stage over column 2 (fed from a north column node, as no branch node
lies within 120 um) is the latest. The routed top on the stock tree had 119 of
1,404 port registers over the limit (top-signoff-5). Clock-pin slew at TT has not
been read on this tree yet.

The trial databases of cts6 to cts8 were then reviewed for faults with concrete
cases (``doc/design_review.rst``, rows T1 to T9). The fixes: a trunk rule on every
layer from M5 to M7 (M6 had none), no repair of long clock wires by the builder,
which had put nine SLVT buffers on trunk nets, a local tree for each cloned gate
(each clone had driven 16 flops with 205 to 228 ps of slew at TT), gates and taps
kept off the SRAMs, SRAM drivers fed only from nets that clock no register or
partition straight, schedule patterns matched as in flat timing, and a tap reach
of 180 um. A second call of the builder, for the clones, stopped in its
characterization (CTS-0065) until it was given ``-wire_unit 20``.

Tenth clock tree stage
----------------------

.. image:: img/top_clock_r10.png
   :width: 600

``make groute LEVEL=cxl_rx THREADS=8`` at commit 8b87583 ran floorplan and
placement again (the clock settings changed, and placement came out as before)
and the clock tree stage (top-cts-10). The trial cts9 gave the same arrivals::

    [INFO FLW-0068] Tap points, pass 2: target 496.8 ps at SS
    [INFO FLW-0063] Balanced latency at SS: 475.3 ps over 10411 registers
    [INFO RSZ-0094] Found 356 endpoints with setup violations.
    [INFO RSZ-0046] Found 997 endpoints with hold violations.

Before repair, on estimated wires at SS (cts9), the registers came at 418 to
557 ps and the partitions' pins at 366 to 415 ps. The earliest registers are the
head buffers' (418 to 479 ps) and the channels' (427 to 451 ps), on the north
nodes. The latest are bank 3's (542 to 557 ps), fed over 124 um from a branch
node. The clones' registers now come with the rest (502 to 508 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-9
     - top-cts-10
   * - ``core_clk`` setup WNS at SS
     - +17.7 ps
     - +11.1 ps
   * - ``core_clk`` hold WNS at SS / FF
     - +16.1 / +5.7 ps
     - +16.2 / +4.4 ps
   * - latest ``core_clk`` sink at SS / FF
     - 549.3 / 360.7 ps
     - 539.7 / 359.8 ps
   * - hold buffers
     - 2,080 (151.6 um2, 0.19%)
     - 2,273 (165.7 um2, 0.20%)
   * - gate enable, worst setup at SS / hold at FF
     - +24.0 / +100.5 ps
     - +17.2 (``u_channel1``) / +119.2 ps
   * - port registers over 62.5 ps from their mean, SS / FF
     - 49 / 0
     - 56 / 0

The worst setup paths end at SRAM write data (+11.1 ps, bank 7, from an input
buffer's ``buffer_empty_reg``) and at a channel's data register (+12.3 ps).

Port registers at SS (1,399, read as for top-cts-9): mean 491.1 ps, credit manager
484.5 to 516.2 ps, channels 425.1 to 503.1 ps, response stages 478.7 to 526.1 ps.
Every one of the 56 over the limit is a channel register, up to 66.0 ps early. At
FF none is over (mean 316.9 ps, 272.4 to 350.7 ps). The channels' gates need a
trunk point about 20 ps later than the north nodes give. Clock-pin slew at TT and
the routed arrivals have not been read for this tree.

Tree on the ninth run's global routes
-------------------------------------

The ninth run's global routes (top-groute-9) were read in scratch sessions
before any change, at one corner each:

- Port registers at SS: 1,399, mean 468.6 ps, none over 62.5 ps from the mean. The
  channels' registers came at 415.8 to 465.7 ps, the earliest 52.8 ps under the
  mean. The routed tree is about 25 ps faster than the estimate at placement, as
  the trunk's wide wires run on M5 to M7.
- Clock-pin slew at TT: 17 of 11,105 pins over 60 ps. Nine are bank 3's
  ``word`` registers at 91 to 93 ps, on one leaf of ten pins that lies in the
  channel between two SRAMs; the others are a leaf of the credit manager
  (``tracker_ok``, 64.7 ps), spread over 100 um, and two leaves of the head
  buffers 0 and 4 (60.0 to 63.9 ps).
- SRAM write data at SS: bank 6's worst path (-59.6 ps) starts at an input
  buffer's ``buffer_empty_reg`` and runs through the write arbiter and a fanout
  tree of three placement buffers to the bank's write-data multiplexers. After
  the hold buffers and the incremental route, one net of that tree
  (``net30832``, a BUFx5 with 17 loads up to 52 um away) carried 114.1 ps of wire
  delay and 345.5 ps of slew at its far end. The OCV derate adds about 45 ps,
  since the launching register and the SRAM hang on opposite halves of the
  H-tree below the centre buffer. Banks 0 and 1 miss for the same path (-35.1 and
  -3.9 ps); their read paths have 186 to 194 ps of setup and bank 6's 56.5 ps.

Trials on the ninth placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top registers
     - outcome
   * - cts10
     - north nodes fed from the branch1 nodes
     - not read
     - the north taps' inputs came 108 ps later and the balanced latency rose
       from 475 to 538 ps, as the branch1 nodes took the north nodes' load;
       rejected
   * - cts11
     - a repeater on each north node's feed longer than 150 um
     - 430 to 547 ps
     - channels 461 to 484 ps; the head buffers' southern tap took the new
       repeater (440 to 475 ps)
   * - cts12
     - no tap on the north feeds' repeaters; leaves over 70 ps at SS split
     - 430 to 547 ps
     - head buffers 430 to 493 ps, channels 446 to 470 ps; the slews read for
       the split were stale (cloned gates' leaves at 351 ps, 10 ps in fact)
   * - cts13
     - leaves over 55 ps at SS split
     - not read
     - 46 splits on stale slews; rejected
   * - cts14
     - the timer's delays brought up to date before the slews are read
     - 430 to 547 ps
     - 7 leaves split (head buffers, a channel, the credit manager); taken
   * - cts15
     - sinks across an SRAM from their leaf's driver get a driver on their side
     - not read
     - 28 leaves split and 16 drivers moved; on a global route no clock pin over
       53.7 ps at TT; taken into the second ECO round instead (below)

Each north node's feed from its repeater runs about 150 um (some 100 um up
across the SRAM row and 55 to 60 um along the trunk line), so by the trunk's own
rule it gets a repeater, which brings the north nodes one stage later. The
repeaters on those feeds stand on the trunk line and feed only the north nodes.

The leaf step (``clock_leaf_slew``, 55 ps at SS) splits a leaf at the median of
its sinks along its wider side, with a copy of its driver fed from the same net,
so that both halves keep the leaf's latency. In cts14 it split seven leaves. The
worst leaf left has one register at 64.0 ps, on a net of the head buffer 7's tree
that also drives buffers, so a split does not serve it.

Eleventh clock tree stage
-------------------------

.. image:: img/top_clock_r11.png
   :width: 600

``make groute LEVEL=cxl_rx THREADS=8 ECO=1`` at commit f5c91bb ran floorplan
and placement again (placement came out as before) and the clock tree stage
(top-cts-11), with the arrivals of cts14::

    [INFO FLW-0077] 7 leaf nets split for slew over 55.0 ps at SS; the worst leaf, clknet_2_0__leaf_u_queues\/g_head\[7\].u_head\/gated_clk with 1 sinks, has 64.0 ps
    [INFO FLW-0068] Tap points, pass 2: target 486.1 ps at SS
    [INFO FLW-0063] Balanced latency at SS: 476.7 ps over 10411 registers

Before repair, on estimated wires at SS, the registers came at 430 to 547 ps
(418 to 557 ps in top-cts-10). The head buffers' registers are the earliest (430
to 485 ps) and bank 3's the latest (533 to 547 ps), since its gate is fed over
about 120 um from a branch node.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-10
     - top-cts-11
   * - ``core_clk`` setup WNS at SS
     - +11.1 ps
     - +11.8 ps
   * - ``core_clk`` hold WNS at SS / FF
     - +16.2 / +4.4 ps
     - +16.6 / +4.4 ps
   * - latest ``core_clk`` sink at SS / FF
     - 539.7 / 359.8 ps
     - 529.9 / 355.2 ps
   * - hold buffers
     - 2,273
     - 2,084
   * - gate enable, worst setup at SS / hold at FF
     - +17.2 / +119.2 ps
     - +16.6 (``u_channel1``) / +117.4 ps

On the global routes of the tenth run (top-groute-10, runs/top_route.rst) the
1,399 port registers at SS have a mean of 463.9 ps and none is over 62.5 ps from
it. The earliest is the credit manager's ``occupancy[106]_reg`` (429.0 ps, 34.9 ps
under the mean), and the channels' come at 437.9 to 466.7 ps.

Clock-pin slew at TT on those routes: 18 of 11,105 pins over 60 ps. Seventeen are
bank 3's ``word`` registers, 9 at 108 to 110 ps and 8 at 67 to 69 ps, and one is a
head buffer's (61.9 ps). The first leaf's driver stands in the pin channel of bank
3, and its nine registers in the 4.3 um gap east of the bank's low SRAM. The
estimate at placement runs the wire straight across the SRAM; the global router
takes it on M2 and M3 round the SRAM's north end, about 75 um. The split by slew
cannot see this, as the estimate is short.

A rule for such leaves was tried in the tree stage (cts15): a leaf's sinks across
an SRAM from their driver get a copy of the driver at their centre, or the driver
moves there when no sink stays on its side. It found 44 leaves, among them eight
of bank 3 and five of bank 0, and on a global route of cts15's tree (one TT
session, no repair) no clock pin was over 53.7 ps, bank 3's ``word[95]_reg`` at
9.8 ps. The tenth run was by then in detailed routing, so the same rule was put
into its second ECO round (``flow/stages/eco2.tcl``, commit 3b88008), where the
copy is fed from the driver's own input net; in a scratch session on
top-groute-10 it found and moved 43 leaves. The tree stage keeps the split by
slew alone until the next rebuild of the top.

Twelfth clock tree stage
------------------------

On the replaced machine, ``make views LEVEL=cxl_rx THREADS=8 ECO=1`` at commit
9ee1572 rebuilt the top on the partition's seventh build (port-route-7) into an
empty ``build/``: synthesis, floorplan and placement, and the clock tree stage
(top-cts-12) in 10 minutes. The tree script is the eleventh stage's, so the
rule for sinks across an SRAM stays in the second ECO round. The stage's lines::

    [INFO FLW-0077] 4 leaf nets split for slew over 55.0 ps at SS; the worst leaf, clknet_leaf_24_u_queues\/g_head\[4\].u_head\/gated_clk with 20 sinks, has 53.6 ps
    [INFO FLW-0068] Tap points, pass 2: target 486.1 ps at SS
    [INFO FLW-0063] Balanced latency at SS: 476.5 ps over 10411 registers

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-11
     - top-cts-12
   * - ``core_clk`` setup WNS at SS
     - +11.8 ps
     - +11.9 ps
   * - ``core_clk`` hold WNS at SS / FF
     - +16.6 / +4.4 ps
     - +17.7 / +2.4 ps
   * - latest ``core_clk`` sink at SS / FF
     - 529.9 / 355.2 ps
     - 529.8 / 355.2 ps
   * - hold buffers
     - 2,084
     - 2,090 (0.19% of cell area)
   * - gate enable, worst setup at SS / hold at FF
     - +16.6 (``u_channel1``) / +117.4 ps
     - +17.3 (``u_channel1``) / +117.0 ps (``u_rsp5``)
   * - cell area, taps and end caps included
     - 82,227 um2
     - 82,227.5 um2

The worst setup paths after the stage end at SRAM write data (+11.9 ps, bank 0
``wd_in[16]`` from ``u_control/tail[0][1]_reg``). Figures are from
``build/cxl_rx/reports/4_cts_summary.txt`` and ``4_cts_clock_gates.txt``.

Thirteenth clock tree stage
---------------------------

The top was built again from the mended RTL on the partition's eighth build
(``make groute LEVEL=cxl_rx THREADS=8`` at commit 67f68c9 with 5b0699e's
tree script). The tree script now makes the trunk rule at each layer's own
width (M5 0.024 um, M6 and M7 0.032 um) with the spacing doubled, so that no
trunk wire has a width off its layer's width table.

Placement first gave -187.2 ps at SS, from the channel's tag register through
the new residence saturation into ``u_residence/residence[54]_reg``. The
residence is now compared with the device maximum a cycle later (commit
67f68c9), and placement gave -57.2 ps (17 endpoints, the worst
``u_residence/earlier_count[3][8]_reg`` from the channel's device register),
which the stage's repair closed. The stage's lines (top-cts-13)::

    [INFO FLW-0077] 15 leaf nets split for slew over 55.0 ps at SS; the worst leaf, clknet_leaf_26_u_queues\/g_head\[4\].u_head\/gated_clk with 20 sinks, has 52.2 ps
    [INFO FLW-0068] Tap points, pass 2: target 490.0 ps at SS
    [INFO FLW-0063] Balanced latency at SS: 483.2 ps over 10668 registers

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-12
     - top-cts-13
   * - ``core_clk`` setup WNS at SS
     - +11.9 ps
     - +10.0 ps
   * - ``core_clk`` hold WNS at SS / FF
     - +17.7 / +2.4 ps
     - +14.6 / +7.5 ps
   * - latest ``core_clk`` sink at SS / FF
     - 529.8 / 355.2 ps
     - 567.5 / 369.2 ps
   * - balanced latency at SS
     - 476.5 ps over 10,411 registers
     - 483.2 ps over 10,668 registers
   * - hold buffers
     - 2,090 (0.19% of cell area)
     - 2,249 (0.20%)
   * - cell area, taps and end caps included
     - 82,227.5 um2
     - 82,605.6 um2

The latest sink is 37.7 ps later than in top-cts-12 and the balanced latency
6.7 ps later; the trunk's wires at one width instead of two have about twice
the resistance, which is the likely part of it, but the sink and its path were
not traced at this stage. The worst setup paths end at ``u_channel1``'s gate
enable (+10.0 ps) and at bank 5's SRAM write data. Figures are from
``build/cxl_rx/reports/4_cts_summary.txt``.
