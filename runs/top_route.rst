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
