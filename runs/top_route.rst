Top routing
===========

The routing stage of the top (``flow/stages/route.tcl``) ran in the make
flow on the second clock tree (top-cts-2), at eight threads.

First run
---------

Global routing, with the layer adjustments of ``flow/cxl_rx/setup.tcl``,
took 20 minutes and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1818959        375428           20.64%             0 /  0 /  0
    M3             3051237        557162           18.26%             0 /  0 /  0
    M4             3172530        556677           17.55%             0 /  0 /  0
    M5             3904629        420385           10.77%             0 /  0 /  0
    M6             2692151        360137           13.38%             0 /  0 /  0
    M7             2423560         69953            2.89%             0 /  0 /  0
    Total         17063066       2339742           13.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1529939 um

Repair on the global route's parasitics then buffered 167 long nets (288
buffers), took setup at SS from 214 failing endpoints to +10.7 ps, the
flow's margin, and added 483 hold buffers. The incremental global route
after detailed placement stopped::

    [ERROR ODB-0269] Unable to open $reports/5_global_route_congestion.rpt to write markers

The stage passed the report's path to ``global_route`` inside braces, so the
variable was never read. The first global route of the top had written no
markers, nor had any route of the partition, so the fault had not shown. The
path is now built with ``list``.

Second run
----------

The second run repeated the first to the figure up to the incremental global
route: the same wirelength, buffers, setup and hold repairs. Global routing
took 26 minutes, as it now writes its congestion markers. After the repairs
the incremental route also ended with no overflow (13.94% usage, M2 the
fullest at 20.60%), and passed four congestion markers of one track each,
all over the head buffers south of the SRAM row::

    violation type: Horizontal congestion
        comment: capacity:14 usage:15 overflow:1
        bbox = (432.0600, 120.8400) - (432.6300, 121.4100) on Layer -

The hold report on the parasitics of that route
(``build/cxl_rx/reports/5_global_route_hold.txt``) shows misses that the
hold repair just before it had cleared, down to -48.2 ps at a partition's
scan input and -47.4 ps at head-buffer registers. Their cause was not
traced; the incremental route rerouted 29,664 nets.

Detailed routing of the second run did not end: the session that ran it
ended first, and the run ended with it. Its first pass took about 55 minutes at 8 threads and 34 GB, and
left 23,366 violations, against 8,286 after the partition's first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 15396 violations.
    [INFO DRT-0199]   Number of violations = 23366.
    [INFO DRT-0195] Start 1st optimization iteration.

Third run
---------

Routing is now two stages: ``flow/stages/groute.tcl`` saves the global
route and its repairs as ``5_1_groute.odb``, and ``flow/stages/route.tcl``
routes in detail from there, so that a stopped detailed route starts again
without the global route. The stage also locks every instance that drives a
clock net while the detailed placer legalizes the repair buffers, and
repairs hold again, up to twice, if a miss is left after the incremental
route.

The cause of the second run's misses was the detailed placer: it moved cells
by up to 2.9 um to make room for the 771 repair buffers, the clock tree's
buffers among them, and the incremental route then rerouted 29,664 nets, the
clock nets of those buffers too. With the 782 clock drivers held in place
(third run, ``make route LEVEL=cxl_rx THREADS=8``), the same repairs (288
design buffers, 32 setup buffers, 483 hold buffers) left hold met after the
incremental route, and no further round was needed::

    [INFO GRT-0009] rerouting 29465 nets.
    Total         17063066       2348495           13.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1538222 um
    [INFO FLW-0041] Incremental global route: 782 clock drivers held in place.
    [INFO FLW-0042] Worst hold slack after global route round 1: 4.1 ps

    u_port7/scan_in[7] (cxl_rx_port)      348.99  353.07    4.08 (MET)

The clock's required time at that partition pin fell from 383.1 ps in the
second run to 349.0 ps here, which shows how much the moved clock buffers
had added. Global routing took 19 minutes in this run.

Detailed routing of the third run started from ``5_1_groute.odb`` and
converged to no violation in 2 h 12 min at 8 threads, 33.3 GB at its peak::

    iteration    violations    elapsed
    0            22,628        56 min
    1             2,748        54 min
    2             1,158        15 min
    3                12         6 min
    4 to 6            1 to 0    under 1 min each

    detailed route at 8 threads, 0 DRC violations

The report on the route stage's own extraction
(``build/cxl_rx/reports/5_route_summary.txt``, third run) left two setup
misses and one hold miss::

    clock     check corner    WNS ps      TNS ps  failing
    core_clk  setup SS         -20.0       -29.6        2
    core_clk  hold  SS          22.6         0.0        0
    core_clk  hold  FF          -1.9        -1.9        1
    ring_clk  hold  FF           5.3         0.0        0

    cells 77260, taps and end caps 19038, fill 0
    core 903.798 x 224.370 um, utilization 40.6%
    SLVT cells 2473, 3.2% of cells
    hold buffers 2691, 196.2 um2, 0.24% of cell area

Both setup misses start at ``u_queues/u_control/tail[0][1]_reg`` and end at
the write data of bank 0's low SRAM. The path crosses the write arbiter and
two BUFx2 with fanouts of 22 and 17, and an AO22x1 then drives 17.1 fF at a
slew of 269.6 ps (207 ps of cell delay). The SRAM's clock pin sees the
edge at 467.3 ps, 37.3 ps before the launching register's (504.6 ps).

Of the top's own sinks, core_clk reached 336.1 ps (a partition's clock
pin) to 593.1 ps at SS. The register tree starts behind twelve BUFx16f
delay buffers, which take the clock to 289.4 ps before it branches; the
partitions' pins hang before them. The flow's report counts the partition
pins as sinks, so its 257.0 ps skew is not the skew through the
partitions.

Reading the route stage's SPEF again warned of four nets and two
instances that were not found. They are two clock gates
(``u_queues/g_bank[6]`` and ``[7]``, ``u_gate/u_icg``) that the setup
repair during placement had cloned. The clones take the original's
hierarchical name behind a prefix (``clone_1_u_queues/...``), so their path
names a parent that does not exist. The ECO stage renames them without
hierarchy before anything else.

Layout after detailed routing: ``runs/img/top_route_r3.png``.

ECO on the routed database
--------------------------

The ECO stage (``flow/stages/eco.tcl``) read the route stage's SPEF at SS
and FF and found the same misses, -20.0 ps of setup and -1.9 ps of hold.
Its setup repair swapped three cells to a faster threshold voltage and
reached +14.9 ps; its hold repair then added 236 buffers (+10.0 ps at the
flow's margin). It stripped the wires of 482 nets. Its detailed route
reprocessed the whole die in its first pass, as a full route does: 20% done
after 11 min 38 s, at 34.5 GB. At that pace the pass alone would have taken
close to an hour, so the run was stopped, and the database went on to fill,
GDS and views with ``ECO=0``, which passes it through the stage unrepaired.
The sign-off and flat timing figures below are of that database. The ECO's
routing is still to run.

ECO route
---------

A later session ran the ECO stage in full on the third run's routed
database (``make views LEVEL=cxl_rx THREADS=8``, ``ECO=1``). Its repairs were
those above, three threshold-voltage swaps and 236 hold buffers, with the
wires of 482 nets stripped, and its detailed route, as read from the stage's
log while it ran, converged to no violation at 8 threads and 37.2 GB at its
peak::

    iteration    violations    elapsed
    0                   524    50 min
    1                   227    46 min
    2 to 5    225, 1, 1, 0    a few minutes in all

The build machine was replaced before the stage had saved its database, so
neither that database nor its log remains, and its slack was not read. The
flow now repairs setup at global route with a margin of 40 ps at the top
(``route_setup_margin`` in ``flow/cxl_rx/clock.tcl``), above the fall of
30.7 ps that the third run showed, so that a routed top needs no ECO route
for setup.

Fill, GDS and flat timing
-------------------------

``make views LEVEL=cxl_rx THREADS=8 ECO=0`` wrote ``6_final.odb``, the
merged GDS and the views. Flat timing (``make -j2 flat-timing``) read the
top's final netlist and SPEF with the partition's in each ``u_portN``::

    func SS
    core_clk setup slack          -20.0        0.0  FAIL
    core_clk hold slack            22.6        0.0  PASS
    lnk0_clk hold slack            27.0        0.0  PASS
    core_clk insertion            593.1      590.0  FAIL
    core_clk skew                 200.4      100.0  FAIL
    lnk0_clk insertion            177.2      350.0  PASS
    lnk0_clk skew                  48.2       80.0  PASS

    func FF
    core_clk hold slack            -1.9        0.0  FAIL
    lnk0_clk hold slack             6.9        0.0  PASS
    ring_clk hold slack             5.3        0.0  PASS
    core_clk insertion            393.0      590.0  PASS
    core_clk skew                 132.7      100.0  FAIL

In the shift mode at SS, every slack was met and the same two clock tree
items failed (593.1 ps insertion, 200.4 ps skew); at FF, core_clk missed
hold by the same -1.9 ps and skew by 132.7 ps.

The link clocks' figures are alike at all eight ports. Hold on the link
inputs, which the top's flow leaves to flat timing, is met, at +6.9 ps at FF
through the partitions' registers. The setup and hold misses are the ones
that the ECO repairs. The core_clk tree misses its insertion cap at SS by
3.1 ps and its skew by 100.4 ps at SS and 32.7 ps at FF: the partitions'
registers come at about 430 to 470 ps, and the top's own registers and SRAMs
up to 593.1 ps, behind the twelve delay buffers. A tree that balances the
top's sinks against the partition pins, with a shorter delay chain, is the
fix; it needs the clock tree stage again.

Target checks
-------------

``make check-targets LEVEL=cxl_rx`` on ``6_final.odb`` (``ECO=0``)::

    hold_buffer_area          1.86%     10.00%  PASS  (2691 hold buffers, 196.2 of 10551.3 um2, at FF)
    slvt_cells                3.20%     25.00%  PASS  (2473 of 77236 cells)
    utilization               8.44%          -  info  (11106.5 um2 of cells and taps in 131638.5 um2 of core outside macros)
    signal_layers                M7         M7  PASS  (89113 routed nets, 0 wire elements above M7)
    supply_layers                M7         M7  PASS  (444577 special shapes, 0 above M7)

Scan shift
----------

``make scan-check LEVEL=cxl_rx THREADS=8 ECO=0`` shifted a pattern through
all 71 chains of the top's final netlist with the partitions' netlists in
place: 64 in the partitions and 7 of the top's own, up to 1,735 flops. Each
chain returned its 64 bits unchanged::

    chain 64: 1734 flops, 0 of 64 bits wrong
    chain 70: 664 flops, 0 of 64 bits wrong
    scan shift PASS

Fourth run, stopped
-------------------

On the replaced machine, ``make views LEVEL=cxl_rx THREADS=8`` took the third
clock tree (top-cts-3) into global routing with repair margins of 40 ps for
setup and 20 ps for hold. Global routing took 26 min 15 s and ended with no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1818860        376082           20.68%             0 /  0 /  0
    M3             3051237        557223           18.26%             0 /  0 /  0
    M4             3172530        550829           17.36%             0 /  0 /  0
    M5             3904629        425359           10.89%             0 /  0 /  0
    M6             2692151        366945           13.63%             0 /  0 /  0
    M7             2423560         73480            3.03%             0 /  0 /  0
    Total         17062967       2349918           13.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1533242 um

The hold repair that followed had not ended after more than an hour. A
stack trace of the running process showed it in the global router's
incremental update (``updateDirtyRoutes``) under ``makeHoldDelay``: each
hold buffer is routed again as it is added, and a 20 ps margin at FF asks
for buffers on far more endpoints than the 10 ps margin, which took 483 in
the third run. The run was stopped, and the top keeps the 10 ps hold margin
at global route; the -1.9 ps hold miss of the third run is left to the ECO
stage if it comes back.

Fifth run, to global route
--------------------------

With the hold margin back at 10 ps, ``make groute LEVEL=cxl_rx THREADS=8``
built the top again from its floorplan, as the level's clock settings are in
every stage's inputs; placement and the clock tree came out as in
top-place-4 and top-cts-3, figure for figure. Global routing took 20 min
10 s and ended with no overflow (13.75% of the derated resource, M2 the
fullest at 20.69%).

The repairs on the global route's parasitics (``build/cxl_rx/logs/5_1_groute.log``):

- slew: 342 buffers on 189 nets, 15 cells resized;
- setup at SS: 908 endpoints from -218.9 ps to +40.2 ps, the new margin, by
  219 resized cells (165 of them to a faster threshold voltage) and 41
  buffers;
- hold at FF: 1,115 endpoints from -73.8 ps to +10.0 ps with 1,661 hold
  buffers;
- after the incremental global route, hold missed by -8.1 ps at
  ``u_queues/g_port[5].u_input/entry0[19]_reg``, fed from ``u_port5``, and a
  second round added 107 hold buffers and ended at +10.0 ps.

The incremental route ended with no overflow (13.85%, M2 20.29%). On its
parasitics the worst setup slack is +4.2 ps, at the write data of bank 1's
high SRAM, so 36 ps of the margin was lost between the setup repair and
the incremental route; whether the hold buffers or the new routes took it
was not traced. The worst hold slack is +10.0 ps.
The stage saved ``5_1_groute.odb``.

Fifth run, detailed route
-------------------------

In the next session, ``make views LEVEL=cxl_rx THREADS=8`` went on from the
saved global route. Detailed routing took 2 h 34 min 28 s at 8 threads
(19 h 6 min of CPU time) with a peak of 33.1 GB, and ended with 0
violations::

    iteration 0   23,408 violations   57 min 56 s
    iteration 1    2,745              1 h 11 min 26 s
    iteration 2    1,216              18 min 9 s
    iteration 3       18              6 min 24 s
    iterations 4 to 6: 4, 1, 0
    Total wire length = 1351457 um.
    Total number of vias = 941703.

.. image:: img/top_route_r5.png
   :width: 100%

On the route stage's extraction (``build/cxl_rx/reports/5_route_summary.txt``):

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - hold SS
     - hold FF
   * - ``core_clk``
     - +1.7 ps
     - +0.6 ps
     - -24.0 ps (25 endpoints, -90.2 ps in all)
   * - ``lnk1_clk``
     - +726.0 ps
     - +31.8 ps
     - -5.0 ps (``u_port1/scan_in[2]``)
   * - ``lnk7_clk``
     - +726.5 ps
     - +39.4 ps
     - -2.3 ps
   * - other link clocks
     - +638.8 ps or more
     - +64.8 ps or more
     - +6.5 ps or more
   * - ``ring_clk``
     - +3,284.0 ps
     - +33.2 ps
     - +6.6 ps

The worst setup path runs from ``u_queues/g_port[4].u_input/buffer_empty_reg``
to the write data of bank 1's low SRAM. Setup lost 2.5 ps from the
incremental global route to the extraction, where the third run lost 30.7 ps
from its repair; the 40 ps margin at global route is what met it.

Hold at FF fell from +10.0 ps at global route to -24.0 ps. The worst path is
a scan connection with no cell on it: ``u_rsp5/out_data[1]_reg/QN`` to
``u_queues/g_head[6].u_head/entry[0][98]_reg/SI``, between two gated
branches, where the capture clock comes 78 ps after the launch clock (351.3
against 273.3 ps). The other core_clk misses, -0.9 to -6.6 ps, are at the
write data and address of bank 3's low SRAM and bank 5's SRAMs, at one
input register of port 2's queue and at ``u_status_cross/hold[141]_reg``.

The top's own report gives core_clk insertion from 337.3 ps (a partition's
pin, without the partition's own insertion) to 643.3 ps at SS, and 306.0 ps
of skew between them; 4,411 hold buffers (321.6 um2, 0.39% of the cell
area with the partitions); 79,041 cells and 40.6% utilization.

The ECO stage (``flow/stages/eco.tcl``), which now tries threshold-voltage
flavor swaps first, swapped 155 cells to a slower flavor in four rounds,
but the worst hold slack stayed at -24.0 ps, since the worst path has no
cell to swap. It then added 376 hold buffers (10 ps margin) and had 745 nets
to route again. That detailed route takes about as long as a full one at the
top (about 2 h in the third run), and with it a full ``signoff`` run did not
fit the session, so the ECO was stopped and the stage ran again with
``ECO=0``: the routed database went on unrepaired to fill, GDS and views
(top-route-5). Its misses are the ones above.

Fifth run, flat timing
----------------------

``make -j2 flat-timing THREADS=4`` on the views of the fifth run (``ECO=0``)
and the partition's third build, four sessions:

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - core_clk setup
     - +1.7 ps
     -
     - met
     -
   * - core_clk hold
     - +0.6 ps
     - -24.0 ps
     - met
     - -24.0 ps
   * - link clocks, setup and hold
     - +422.9 ps, +28.2 ps
     - hold +5.1 ps
     - met
     - met
   * - ring_clk, setup and hold
     - +3,284.0 ps, +33.2 ps
     - hold +6.6 ps
     - met
     - met
   * - core_clk insertion (590 ps)
     - 643.3 ps
     - 440.8 ps
     - 643.3 ps
     - 440.8 ps
   * - core_clk skew (100 ps)
     - 241.6 ps
     - 178.9 ps
     - 241.6 ps
     - 178.9 ps
   * - lnk0_clk to lnk7_clk insertion (350 ps) and skew (80 ps)
     - 177.3 ps, 47.2 ps
     - 112.5 ps, 32.3 ps
     - met
     - met

Flat timing agrees with the flow's extraction on every slack. The link
inputs, whose hold the top's flow leaves to this check, are met. From
``build/flat/func_SS/clocks.txt``, the core_clk sinks spread as follows at SS:

- the top's own sinks come at 309.7 to 643.3 ps, and the latest are the
  registers of ``u_credit/occupancy`` at 642.9 to 643.3 ps;
- the partitions' registers come at 473.3 to 529.6 ps;
- the earliest balanced sinks are ``u_rsp0/out_data`` registers at 401.7 ps
  (early arrival).

In the third run the latest sinks were the SRAMs at 593.1 ps. The clock
paths of this build carry buffers that the repairs added on clock nets
(``max_length40055`` and ``wire40052`` on the worst hold path's launch
clock); which stage added them, and how much of the 50 ps they explain, was
not traced.

Fifth run, target checks
------------------------

``make check-targets LEVEL=cxl_rx`` on ``6_final.odb`` of the fifth run
(``ECO=0``)::

    hold_buffer_area          3.01%     10.00%  PASS  (4411 hold buffers, 321.6 of 10691.9 um2, at FF)
    slvt_cells                3.18%     25.00%  PASS  (2516 of 79017 cells)
    utilization               8.54%          -  info  (11247.1 um2 of cells and taps in 131638.5 um2 of core outside macros)
    signal_layers                M7         M7  PASS  (90894 routed nets, 0 wire elements above M7)
    supply_layers                M7         M7  PASS  (444577 special shapes, 0 above M7)

Fifth run, scan shift
---------------------

The recipe of ``make scan-check LEVEL=cxl_rx``
(``scripts/scan_shift.py`` on the top's final netlist, with the partition's
final netlist in each port) shifted a pattern through all 71 chains, up to
1,735 flops each. Each chain returned its 64 bits unchanged::

    chain 69: 1735 flops, 0 of 64 bits wrong
    chain 70: 664 flops, 0 of 64 bits wrong
    scan shift PASS

Fifth run, ECO
--------------

After the full sign-off run on the fifth run (``ECO=0``, runs/top_signoff.rst),
the ECO stage was extended: the rails along the halo edges are connected to
the grid first (``flow/stages/edge_rails.tcl``, 440 straps on this
database), slew and capacitance misses are counted and repaired
(``repair_design`` with 20% slew and 10% capacitance margin, and a buffer
halfway to the far loads on a clock net), then setup and hold. ``make views
LEVEL=cxl_rx THREADS=8 ECO=1`` from the fifth run's routed database
(``build/cxl_rx/logs/5_2_eco.log`` of that run):

- on the route stage's extraction: setup +1.7 ps, hold -24.0 ps, 101 slew
  and 0 capacitance violations, the slew count that sign-off gave at SS;
- flavor swaps: 155 cells, no change to the worst hold slack;
- clock slew: one buffer on ``clknet_2_3_0_core_clk_regs`` (six loads, five
  SRAM clock buffers and ``clkbuf_4_13__f``) and one on
  ``clknet_1_1_0_ring_clk``;
- slew: 266 violations with the margin, 21 cells resized, 309 buffers on 253
  nets, 31 left on the estimate;
- setup: 13 endpoints, 2 buffers and 6 flavor swaps; hold: 260 endpoints,
  283 hold buffers; 1,164 nets to route again.

Detailed routing reached 8,016 violations after its first pass (52.5 min,
37.3 GB at its peak) and 1,415 after the second (about 55 min), and stopped
in the third with ``[ERROR DRT-1231] Pin u_credit/eligible\[5\]_reg/SE does
not have access point``, a scan flop that the ECO had not touched. Nothing
was saved. Two rules came of it: the signal nets of cells abutting a new or
resized cell in the same row are routed again from the start, and the
Makefile runs the stage up to three times, routing the nets of the pins that
a try stopped on again from the start (``5_2_eco_access.txt``).

Sixth run
---------

The build machine was replaced again, with an empty ``build/``. ``make views
LEVEL=cxl_rx_port THREADS=8`` rebuilt the partition (port-route-4,
runs/port_route.rst), and ``make views LEVEL=cxl_rx THREADS=8 ECO=1`` the top
from synthesis (top-route-6). Floorplan, placement and clock tree gave the
figures of top-place-4 and top-cts-3 again (-63.6 ps setup placed; +11.5 ps
setup, +14.1 ps and +3.2 ps hold after the tree). This machine ran the
stages about 2.5 times as fast: global route 12 min 46 s, detailed route
57 min.

Global route came to the same wire length as the fourth run (1,533,242 um,
no overflow), but its repairs differ from the fifth run's; why was not
traced:

- slew: 335 buffers on 180 nets, 18 cells resized;
- setup at SS: 673 endpoints from -256.8 ps to +40.9 ps, by 232 resized
  cells (186 of them to a faster flavor) and 34 buffers;
- hold at FF: 455 endpoints from -54.2 ps, 596 hold buffers; after the
  incremental route -17.6 ps, and a second round of 101 buffers ended at
  +10.0 ps.

Detailed routing ended with 0 violations in 57 min 14 s at 8 threads, with a
peak of 32.7 GB::

    iteration 0   22,308 violations   22 min 37 s
    iteration 1    2,598              25 min 6 s
    iteration 2    1,061               6 min 26 s
    iteration 3       25               2 min 21 s
    iterations 4 to 6: 3, 3, 0
    Total wire length = 1349270 um after the first pass.

.. image:: img/top_route_r6.png
   :width: 100%

On the route stage's extraction (``build/cxl_rx/reports/5_route_summary.txt``):
core_clk setup +16.1 ps at SS, hold +11.8 ps at SS and -14.2 ps at FF (one
endpoint, the same scan connection ``u_rsp5/out_data[1]_reg`` to
``u_queues/g_head[6].u_head/entry[0][98]_reg/SI`` as in the fifth run);
``lnk1_clk`` hold -4.8 ps at FF; the other clocks met. The top's own report
gives core_clk insertion 337.4 to 604.9 ps at SS (267.5 ps apart) and 262.2
to 405.6 ps at FF; 3,340 hold buffers (0.30% of the cell area with the
partitions), 2,545 SLVT cells (3.3%) and 40.6% utilization.

The ECO stage, first try (``build/cxl_rx/logs/5_2_eco_try1.log``): 440
straps onto the halo-edge rails; setup +16.1 ps, hold -14.2 ps, 88 slew and
0 capacitance violations; 33 flavor swaps for hold with no change to the
worst slack; one clock slew buffer on ``clknet_2_3_0_core_clk_regs`` (four
loads); 39 slew violations left on the estimate; 219 hold buffers; 14 cells
resized; 226 abutting neighbours; 1,401 nets to route again. Detailed
routing ran its first pass in 20 min 41 s and its second in 19 min 32 s
(peak 37.0 GB), and stopped in the third, at 1,492 violations, with
DRT-1231 on the same pin as in the fifth run,
``u_credit/eligible\[5\]_reg/SE``: the neighbour rule did not reach it. The
second try, with that pin's net routed again from the start, was running
when this record was written; its result, the final stage, the views and
a sign-off run of this database are not in this record.

Seventh run
-----------

The build machine was replaced once more, with an empty ``build/``. ``make
views LEVEL=cxl_rx_port THREADS=8`` rebuilt the partition (port-route-5,
runs/port_route.rst), whose figures moved slightly from the fourth build,
and ``make views LEVEL=cxl_rx THREADS=8 ECO=1`` the top from synthesis
(top-route-7). With the partition's new views the top no longer repeats the
sixth run: placement gave -65.2 ps of setup at SS (sixth run -63.6), and
the clock tree +9.1 ps setup, +12.0 ps hold at SS and +4.1 ps at FF (+11.5,
+14.1 and +3.2 ps), with core_clk insertion 336.9 to 572.2 ps at SS.

Global route (37 min, no overflow, 1,538,791 um after repair):

- slew: 255 buffers on 145 nets, 17 cells resized;
- setup at SS: 521 endpoints from -125.4 ps to +40.0 ps, by 142 resized
  cells (116 of them to a faster flavor) and 32 buffers;
- hold at FF: 823 endpoints, 732 hold buffers (the stage counts 1,139
  buffers added in its hold repair); after the incremental route +2.2 ps,
  so no second round ran.

Detailed routing ended with 0 violations in 1 h 1 min 36 s at 8 threads,
with a peak of 32.4 GB::

    iteration 0   23,143 violations   23 min 19 s
    iteration 1    2,826              27 min 43 s
    iteration 2    1,228               7 min 29 s
    iteration 3       13               2 min 44 s
    iterations 4 to 6: 3, 3, 0
    Total wire length = 1347110 um.

.. image:: img/top_route_r7.png
   :width: 100%

On the route stage's extraction (``build/cxl_rx/reports/5_route_summary.txt``)
the top misses setup at one endpoint and hold at FF at 10 core_clk
endpoints:

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - hold SS
     - hold FF
   * - core_clk
     - -21.0 ps (1 endpoint)
     - +17.1 ps
     - -15.6 ps (10 endpoints, -35.3 ps total)
   * - lnk1_clk
     - +723.2 ps
     - +42.0 ps
     - -3.3 ps
   * - lnk7_clk
     - +723.7 ps
     - +28.0 ps
     - -0.6 ps (2 endpoints)
   * - ring_clk
     - +3,313.3 ps
     - +33.0 ps
     - +6.5 ps

The setup miss is a bank's read, ``u_queues/g_bank[4].u_bank/u_sram_low/u_ram/rd_out[44]``
to ``u_queues/g_bank[4].u_bank/word[11]_reg/D``; the next paths start at
``u_queues/g_port[4].u_input/buffer_empty_reg`` with +14.8 ps. core_clk
insertion on the flow's extraction is 300.5 to 595.6 ps at SS (295.1 ps of
skew) and 232.6 to 397.0 ps at FF. The run has 77,887 cells, 3,352 hold
buffers (0.30% of cell area), 2,479 SLVT cells (3.2%) and 40.6%
utilization.

Seventh run, ECO
----------------

The ECO stage started from ``flow/cxl_rx/eco_access.txt``, the one pin that
the fifth and sixth runs' ECOs stopped on with DRT-1231, and this time ran
through in its first try. Its steps, from ``build/cxl_rx/logs/5_2_eco.log``:

- grid: 440 straps extended onto the rails along the halo edges;
- flavor swaps: 78 cells for hold, none for setup (one endpoint under
  the margin, 0 swaps);
- electrical: a slew buffer on the ring_clk net ``clknet_1_1_0_ring_clk``,
  then 254 nets buffered (308 buffers) and 17 cells resized, leaving 22
  slew misses on its own estimate (110 before);
- hold: 304 endpoints, 315 hold buffers; setup: 17 cells resized;
- 269 abutting neighbours and the seeded pin's net joined the nets to
  route again, 1,744 in all.

Its detailed route ended with 0 violations in 47 min 45 s at 8 threads,
with a peak of 39.5 GB (iterations 9,478, 1,529, 1,381, 18, 1, 1, 0).
On the extraction after the ECO (``build/cxl_rx/reports/5_2_eco_summary.txt``)
every clock meets the flow's checks:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - core_clk setup, SS
     - -21.0 ps (1 endpoint)
     - +15.9 ps
   * - core_clk hold, SS
     - +17.1 ps
     - +23.0 ps
   * - core_clk hold, FF
     - -15.6 ps (10 endpoints)
     - +9.2 ps
   * - worst link clock hold, FF
     - -3.3 ps (lnk1_clk)
     - +10.3 ps (lnk1_clk)
   * - ring_clk hold, FF
     - +6.5 ps
     - +10.3 ps
   * - slew and capacitance misses, flow's estimate
     - 110 and 0
     - 15 and 0
   * - hold buffers
     - 3,352
     - 3,667 (0.33% of cell area)
   * - SLVT cells
     - 2,479 (3.2%)
     - 2,563 (3.3%)

The worst setup paths now run from ``u_queues/g_port[4].u_input/buffer_empty_reg``
to bank 0's SRAM write data (+15.9 ps). core_clk insertion on the flow's
extraction is 297.9 to 596.0 ps at SS (298.1 ps of skew) and 233.0 to 397.6
ps at FF: the clock tree's misses stay as they were.

.. image:: img/top_eco_r7.png
   :width: 100%

The final stage filled the die (3,973,568 fill cells) and streamed the GDS,
and the views were written in four sessions, each corner in one of its own;
the two stages took 18 minutes.

Seventh run, flat timing
------------------------

``make -j2 flat-timing THREADS=2`` on the views of the seventh run (after
its ECO) and the partition's fifth build, four sessions:

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - core_clk setup
     - +15.9 ps
     -
     - +7,350.9 ps
     -
   * - core_clk hold
     - +17.1 ps
     - -0.3 ps (1 endpoint)
     - +25.3 ps
     - -0.3 ps (1 endpoint)
   * - link clocks, setup and hold
     - +435.0 ps, +28.0 ps
     - hold +5.1 ps
     - met
     - met
   * - ring_clk, setup and hold
     - +3,326.2 ps, +34.4 ps
     - hold +10.3 ps
     - met
     - +10.3 ps
   * - core_clk insertion (590 ps)
     - 596.0 ps
     - 397.6 ps
     - 596.0 ps
     - 397.6 ps
   * - core_clk skew (100 ps)
     - 229.6 ps
     - 164.6 ps
     - 229.6 ps
     - 164.6 ps
   * - lnk0_clk to lnk7_clk insertion (350 ps) and skew (80 ps)
     - 175.0 ps, 46.6 ps
     - 111.0 ps, 32.3 ps
     - met
     - met

The flow's extraction met core_clk hold at FF by +9.2 ps, but flat timing
misses it by 0.3 ps at one endpoint, a crossing from a partition into the
top that the flow sees only through the partition's model:
``u_port3/u_core_tx/req_data[79]_reg`` to
``u_queues/g_port[3].u_input/entry0[79]_reg/D``. The launch clock reaches
the partition's register at 265.7 ps through five of the builder's delay
buffers; the capture register comes at 321.2 ps behind the register tree's
chain of 12. The data path has 69.7 ps. Every other slack is met, the link
inputs among them.

Insertion came down from 643.3 to 596.0 ps at SS, 6 ps over the cap. The
latest sinks are now bank 4's two SRAMs (596.0 and 595.8 ps), then the
``u_credit/occupancy`` registers at up to 589.2 ps; the partitions'
registers come at 444.6 to 491.6 ps and the earliest balanced sinks, the
``u_queues/u_channel1/tag`` registers, at 366.4 ps (early arrival). The
clock gates sit at 264.1 to 395.4 ps.

Seventh run, target checks and scan shift
-----------------------------------------

``make check-targets LEVEL=cxl_rx THREADS=2`` on ``6_final.odb``::

    hold_buffer_area          2.51%     10.00%  PASS  (3667 hold buffers, 267.3 of 10636.7 um2, at FF)
    slvt_cells                3.27%     25.00%  PASS  (2563 of 78487 cells)
    utilization               8.50%          -  info  (11191.8 um2 of cells and taps in 131638.5 um2 of core outside macros)
    signal_layers                M7         M7  PASS  (90364 routed nets, 0 wire elements above M7)
    supply_layers                M7         M7  PASS  (446777 special shapes, 0 above M7)

The recipe of ``make scan-check LEVEL=cxl_rx``, run by hand on the final
netlist so that make would not weigh the stage stamps, shifted a pattern
through all 71 chains, each of which returned its 64 bits unchanged
(``scan shift PASS``, chain 69 with 1,735 flops the longest).

Eighth run
----------

The build machine was replaced once more, with an empty ``build/``. ``make
views LEVEL=cxl_rx_port THREADS=8`` rebuilt the partition (port-route-6,
runs/port_route.rst), equal to its fourth build, and ``make views
LEVEL=cxl_rx THREADS=8 ECO=1`` the top from synthesis (top-route-8), with the
ECO's new crossing hold margin (``eco_crossing_hold_margin``, 10 ps, in
``flow/cxl_rx/clock.tcl``). Up to detailed routing the run repeats the fifth
run (top-route-5) figure for figure: placement -63.6 ps, the clock tree
+11.5 ps setup and +14.1 and +3.2 ps hold, core_clk insertion 337.0 to 571.3
ps at SS; global route (51 min) with the same repairs (342 slew buffers,
908 setup endpoints from -218.9 ps, 1,661 and 107 hold buffers) and no
overflow; detailed routing with 0 violations in 1 h 0 min 48 s (peak
32.9 GB), the same 23,408 violations after the first pass and 1,351,457 um
of wire. Its layout picture is byte for byte the fifth run's
(img/top_route_r5.png). On the route stage's extraction: core_clk setup
+1.7 ps at SS, hold +0.6 ps at SS and -24.0 ps at FF (25 endpoints),
``lnk1_clk`` -5.0 ps and ``lnk7_clk`` -2.3 ps at FF; core_clk insertion 337.3
to 643.3 ps at SS; 79,041 cells, 4,411 hold buffers, 2,516 SLVT cells (3.2%),
40.6% utilization. So the top's runs on this machine's kind follow the
fifth run, and the seventh run's lower insertion (595.6 ps on its
extraction) came with the partition's fifth build.

Eighth run, ECO
---------------

From ``build/cxl_rx/logs/5_2_eco.log``:

- grid: 440 straps extended onto the rails along the halo edges;
- crossing hold margin: 10 ps more hold uncertainty at 2,912 clock pins
  that partition outputs reach;
- before: setup +1.7 ps, hold -24.0 ps (with the margin), 101 slew
  violations;
- flavor swaps for hold: 139 cells in four rounds, with 2,024 endpoints
  under the 10 ps margin left, nearly all of them crossings under the added
  margin;
- electrical: clock slew buffers on ``clknet_2_3_0_core_clk_regs`` (six
  loads) and ``clknet_1_1_0_ring_clk``, leaving 31 slew misses on the
  flow's estimate;
- hold: 2,742 hold buffers (the seventh run's ECO, without the margin,
  added 315); setup: 27 cells resized;
- 1,118 abutting neighbours and the seeded pin's net joined the nets to
  route again: 7,993 nets in all.


The ECO's detailed route ran through in its first try, with 0 violations in
50 min 27 s (peak 37.0 GB; 12,592 violations after the first pass, 1,666
after the second). The final stage then wrote fill and GDS, and the views
were written one corner per session.

.. image:: img/top_eco_r8.png
   :width: 100%

After the ECO, on its own extraction (``build/cxl_rx/reports/5_2_eco_summary.txt``,
without the crossing margin):

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - hold SS
     - hold FF
   * - core_clk
     - -22.5 ps (1 endpoint)
     - +8.7 ps
     - -8.7 ps (3 endpoints, -19.0 ps in all)
   * - lnk0_clk to lnk7_clk
     - +655.0 ps or more
     - +62.2 ps or more
     - +10.6 ps or more
   * - ring_clk
     - +3,288.7 ps
     - +34.9 ps
     - +10.0 ps

The ECO closed the 25 hold misses and both link-clock misses, and slew
misses on the flow's estimate fell from 101 to 2, but it left a setup miss
that the routed database did not have, and three hold misses:

- setup: ``u_queues/g_bank[7].u_bank/u_sram_low/u_ram/rd_out[44]`` to
  ``u_queues/g_bank[7].u_bank/uncorrected_reg/D``, -22.5 ps. The SRAM's
  clock comes at 627.8 ps behind ``sram_clock_buffer_16`` (115.9 ps on its
  own), the capture register at 473.7 ps on another branch of the register
  tree, and the check logic ends in two wire buffers
  (``wire44943``, ``wire44942``, BUFx2 with 104 and 118 ps of slew) to the
  register. Before the ECO the same bank's read paths met; the ECO resized
  27 cells for setup but routed 7,993 nets again, and which of them slowed
  this path was not traced.
- hold at FF: three scan connections into registers that the crossing
  margin covers, ``u_queues/g_port[0].u_input/entry0[53]_reg`` to
  ``entry0[54]_reg`` (-8.7 ps), ``g_port[0]...entry0[73]_reg`` to
  ``g_port[1]...entry0[53]_reg`` (-7.5 ps), and
  ``u_queues/g_head[2].u_head/entry[0][18]_reg`` to ``entry[0][24]_reg``
  (-2.8 ps). The repair met them on the incremental global route's
  estimate; the detailed route's wires took it back.

core_clk insertion on the flow's extraction is 336.6 to 628.0 ps at SS
(291.4 ps apart) and 261.4 to 421.8 ps at FF. The run has 82,096 cells,
7,153 hold buffers (0.64% of the cell area with the partitions), 2,609 SLVT
cells (3.2%) and 40.7% utilization. The crossing margin cost 2,742 hold
buffers and about a quarter more routing than the seventh run's ECO. A second
ECO round on this database, for the three hold misses and the setup miss,
was not run: it would cost another detailed route of about 50 minutes.

Eighth run, flat timing
-----------------------

``make -j1 flat-timing THREADS=2`` on the views of the eighth run (after its
ECO) and the partition's sixth build, four sessions, one at a time beside
the sign-off runs (top-signoff-4):

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - core_clk setup
     - -22.5 ps (1 endpoint)
     -
     - +7,291.8 ps
     -
   * - core_clk hold
     - +8.7 ps
     - -8.7 ps (3 endpoints)
     - +8.7 ps
     - -8.7 ps (3 endpoints)
   * - link clocks, setup and hold
     - +422.9 ps, +28.2 ps
     - hold +5.1 ps
     - met
     - hold +5.1 ps
   * - ring_clk, setup and hold
     - +3,288.7 ps, +34.9 ps
     - hold +10.0 ps
     - met
     - hold +10.0 ps
   * - core_clk insertion (590 ps)
     - 628.0 ps
     - 421.8 ps
     - 628.0 ps
     - 421.8 ps
   * - core_clk skew (100 ps)
     - 229.3 ps
     - 160.4 ps
     - 229.3 ps
     - 160.4 ps
   * - lnk0_clk to lnk7_clk insertion (350 ps) and skew (80 ps)
     - 176.6 ps or less, 47.2 ps or less
     - 111.9 ps, 32.3 ps
     - met
     - met

Flat timing now gives the same misses as the flow's extraction: the setup
miss of bank 7's read and the three scan connections at FF. The five worst
hold paths at FF (``build/flat/func_FF/hold_core_clk.txt``) hold no
crossing from a partition, and the fifth has +7.3 ps, so the crossing
hold margin closed the seventh run's crossing miss (-0.3 ps). The
worst scan connection,
``u_queues/g_port[0].u_input/entry0[53]_reg`` to ``entry0[54]_reg/SI``, is
captured at 372.3 ps behind a leaf net of 30 loads whose wire to the pin
takes 16.8 ps (slew 54.5 ps), against 8 ps of uncertainty and 8 ps of hold
time. Insertion is 628.0 ps at SS, above the seventh run's 596.0 ps,
because this run stands on the partition's fourth-build views like the
fifth run, whose extraction gave 643.3 ps before its ECO.

Eighth run, target checks and scan shift
----------------------------------------

``make check-targets LEVEL=cxl_rx THREADS=2`` on ``6_final.odb``::

    hold_buffer_area          4.78%     10.00%  PASS  (7153 hold buffers, 521.5 of 10917.1 um2, at FF)
    slvt_cells                3.18%     25.00%  PASS  (2609 of 82072 cells)
    utilization               8.71%          -  info  (11472.2 um2 of cells and taps in 131638.5 um2 of core outside macros)
    signal_layers                M7         M7  PASS  (93949 routed nets, 0 wire elements above M7)
    supply_layers                M7         M7  PASS  (446777 special shapes, 0 above M7)

The recipe of ``make scan-check LEVEL=cxl_rx``, run by hand on the final
netlist so that make would not weigh the stage stamps, shifted a pattern
through all 71 chains, each of which returned its 64 bits unchanged
(``scan shift PASS``, chain 69 with 1,735 flops the longest).

Eighth run, second ECO round
----------------------------

The first ECO round left one setup miss, three hold misses and two slew
misses (above). A second round (``flow/stages/eco2.tcl``, stage
``5_3_eco2``, top-route-8e2) repairs them on the first round's database and
extraction, with the level's margins and without the grid repair and the
crossing hold margin, and routes again only the nets that it changes and
their neighbours'. It was run on ``build/cxl_rx/5_2_eco.odb`` of the eighth
run, at 8 threads, twice.

The first try, beside the top's full sign-off run (top-signoff-5), repaired
setup to the level's 10 ps margin. From its log:

- before: setup -22.5 ps (1 endpoint under 10 ps), hold -8.7 ps at FF (17
  endpoints under 10 ps), 2 slew misses on the extraction;
- repair_design buffered 26 nets under the 20% slew margin (24 buffers),
  but left both misses: it judges each net on its own estimate, which knows
  nothing of the routed wires. ``u_port4/scan_in[5]`` is driven by a
  BUFx16f 106 um away over an M2 wire along the die's south edge, and
  ``ha_rsp4_valid[3]`` by its output buffer 147 um below the port. The round
  therefore splits such a wire with a buffer halfway (``long_wire_buffer``),
  and both nets got one;
- setup: after repair_design the bank 7 read path stood at +6.0 ps on the
  estimate, and one flavor swap took it to +13.6 ps; hold: 19 hold buffers;
- 46 cells added or resized, 130 nets routed again; detailed route 1 h 2
  min (beside the sign-off run, with 19 GB swapped), 0 violations.

On its own extraction, setup missed by -9.0 ps at the same endpoint, hold
met (+3.7 ps at FF) and no pin missed the slew limit. The buffer that
repair_design had put on the read path had no wires in the estimate: it
gained 28.5 ps there and about 13.5 ps once routed. The try's database was
lost to the stage's own failure after its reports (its script was edited
while it ran), so the round was run again with setup repaired to the
level's margin for repairs ahead of detailed routing (``route_setup_margin``,
40 ps), as it stands in the flow now:

- repair_timing worked on 7 endpoints under 40 ps and swapped 63 cells to a
  faster flavor (``RSZ-0051``: 63 VT), to +40.3 ps on the estimate; the same
  24 slew buffers, 2 long-wire buffers and 19 hold buffers;
- 107 cells added or resized (62 resized), 48 abutting neighbours, 305 nets
  routed again;
- detailed route 49 min 8 s at 8 threads (peak 37.1 GB), 1,149 violations
  after the first pass, 140 after the second, 0 after the fourth.

.. image:: img/top_eco2_r8.png
   :width: 100%

On the round's extraction (``build/cxl_rx/reports/5_3_eco2_summary.txt``):

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS
     - hold SS
     - hold FF
   * - core_clk
     - +39.8 ps
     - +32.3 ps
     - +3.7 ps
   * - lnk0_clk to lnk7_clk
     - +655.0 ps or more
     - +62.2 ps or more
     - +10.6 ps or more
   * - ring_clk
     - +3,288.6 ps
     - +34.9 ps
     - +10.0 ps

No pin misses the slew or capacitance limit on the flow's extraction. The
worst setup paths are now SRAM writes from the port buffers' flags (+39.8
and +43.4 ps) and bank 6's read (+43.8 ps); bank 7's read is no longer
among the three worst. core_clk insertion is 337.2 to 627.8 ps at SS and
262.0 to 421.5 ps at FF, as before the round: the round changes no clock
net. The run has 82,141 cells, 7,172 hold buffers (0.64% of the cell area),
2,679 SLVT cells (3.3%) and 40.7% utilization.

Eighth run, second ECO round, final stage and checks
----------------------------------------------------

The top's full sign-off run (top-signoff-5) was reading ``build/cxl_rx``'s
final database and GDS, so the round's final stage and views were made in a
folder of their own (``LEVEL=cxl_rx BUILD=FOLDER LAST_ECO=5_3_eco2`` on
``flow/stages/final.tcl``, then ``flow/stages/views.tcl``), from the
round's database. On that folder, ``make -j2 flat-timing TOP=FOLDER
FLAT=FOLDER/flat THREADS=2``, with the partition's sixth build:

.. list-table::
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - core_clk setup
     - +39.8 ps
     -
     - +7,291.2 ps
     -
   * - core_clk hold
     - +30.5 ps
     - +3.7 ps
     - +30.5 ps
     - +3.7 ps
   * - link clocks, setup and hold
     - +422.9 ps, +28.2 ps
     - hold +5.1 ps
     - +7,218.7 ps, +28.2 ps
     - hold +5.1 ps
   * - ring_clk, setup and hold
     - +3,288.6 ps, +34.9 ps
     - hold +10.0 ps
     - +3,288.6 ps, +34.9 ps
     - hold +10.0 ps
   * - core_clk insertion (590 ps)
     - 627.8 ps
     - 421.5 ps
     - 627.8 ps
     - 421.5 ps
   * - core_clk skew (100 ps)
     - 228.6 ps
     - 159.5 ps
     - 228.6 ps
     - 159.5 ps
   * - lnk0_clk to lnk7_clk insertion (350 ps) and skew (80 ps)
     - 176.2 ps or less, 47.1 ps or less
     - 112.3 ps or less, 32.3 ps
     - met
     - met

Flat timing now meets every slack of both modes at SS and FF. The worst
hold path at FF is the scan connection ``u_queues/g_head[2].u_head/entry[0][18]_reg``
to ``entry[0][24]_reg`` (+3.7 ps), which missed by -2.8 ps before the
round; the next four lie inside the partitions (+7.3 ps). What flat timing
still misses is the clock tree's insertion at SS and its skew, which the
round does not touch.

``make check-targets LEVEL=cxl_rx TARGETS_DB=FOLDER/6_final.odb
TARGETS_SPEF=FOLDER/6_final.spef THREADS=2``::

    hold_buffer_area          4.79%     10.00%  PASS  (7172 hold buffers, 522.8 of 10920.6 um2, at FF)
    slvt_cells                3.26%     25.00%  PASS  (2679 of 82117 cells)
    utilization               8.72%          -  info  (11475.8 um2 of cells and taps in 131638.5 um2 of core outside macros)
    signal_layers                M7         M7  PASS  (93994 routed nets, 0 wire elements above M7)
    supply_layers                M7         M7  PASS  (446777 special shapes, 0 above M7)

``scripts/scan_shift.py`` on the folder's final netlist, with the
partition's netlist and chains, as in the recipe of ``make scan-check
LEVEL=cxl_rx``: ``scan shift PASS``, all 71 chains returned their 64 bits.

Ninth run, global route on the designed tree
--------------------------------------------

``make groute LEVEL=cxl_rx THREADS=8`` at commit 8b87583 routed top-cts-10
globally (top-groute-9) in 8 minutes, with no overflow on any layer (13.9% of the
resources used, M2 20.4%, M7 3.4%). Setup at SS on the global routes started at
-77.4 ps (521 endpoints, SRAM write data of bank 0) and the repair took it to
+40.0 ps, the level's margin; hold repair then added 314 buffers, and the worst
hold slack after the round was +5.1 ps. After the hold buffers and the
incremental route, the stage's end report
(``build/cxl_rx/reports/5_global_route_setup.txt``) reads::

    u_queues/g_bank[6].u_bank/u_sram_low/u_ram/wd_in[42] (fakeram_256x64) 1599.24 1658.84  -59.60 (VIOLATED)
    u_queues/g_bank[6].u_bank/u_sram_high/u_ram/wd_in[9] (fakeram_256x64) 1599.50 1659.04  -59.54 (VIOLATED)

Bank 6's SRAMs were clocked +30.4 and +31.9 ps after the balanced latency, as
planned (the sixteen pins came at +12.8 to +44.4 ps). Setup at bank 6's write data
is 59.6 ps short, so the run did not go on to detailed routing. The next run needs
bank 6's write data path and its SRAM offset worked out on both sides (the read
path into ``uncorrected_reg`` had +19.0 ps after the tree), and the channels'
gates a later trunk point (runs/top_cts.rst, tenth clock tree stage).

Tenth run, global route
-----------------------

``make groute LEVEL=cxl_rx THREADS=8 ECO=1`` at commit f5c91bb routed top-cts-11
globally (top-groute-10) in 40 minutes. The first routing needed 22 of its 50
extra iterations and then had no overflow on any layer (13.9% of the resources
used, M2 20.8%, M7 3.0%). The repairs at global route:

- slew: 397 buffers on 210 nets, 22 cells resized;
- setup: from -113.3 ps (493 endpoints, an input buffer's ``buffer_empty_reg``)
  to +41.1 ps, with 53 buffers and 298 cells resized, 245 of them to another Vt;
- hold: 428 buffers, and +8.5 ps at FF after the incremental route.

The stage's end report, after the hold buffers and the incremental route::

    u_queues/g_bank[0].u_bank/u_sram_low/u_ram/wd_in[44] (fakeram_256x64) 1607.45 1580.06   27.39 (MET)
    u_queues/g_head[1].u_head/entry[0][419]_reg/D (SDFHx1_ASAP7_75t_L)  269.96  278.49    8.53 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - top-groute-9
     - top-groute-10
   * - overflow
     - 0
     - 0
   * - setup WNS at SS before / after repair / at the end
     - -77.4 / +40.0 / -59.6 ps
     - -113.3 / +41.1 / +27.4 ps
   * - hold WNS at FF at the end
     - +5.1 ps
     - +8.5 ps
   * - hold buffers at global route
     - 314
     - 428

In the ninth run the end's miss was bank 6's write data, whose fanout net lost
114 ps to a longer route after the hold buffers (runs/top_cts.rst). This time no
endpoint misses at the end, so the run went on to detailed routing.
