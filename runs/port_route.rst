Partition routing and GDS
=========================

This run continued from the clock tree of the same make flow through global
routing, antenna repair, detailed routing at eight threads, fill and the GDS
(``make finish LEVEL=cxl_rx_port THREADS=8``). Timing below is the flow's own, on
parasitics extracted with the platform's RC rules, setup at SS and hold at SS and
FF.

Global routing had no overflow on any layer. M2 was the busiest at 63% of its
resource::

    M2               82113         51537           62.76%             0 /  0 /  0
    M3              170446         83212           48.82%             0 /  0 /  0
    M4              177136         67583           38.15%             0 /  0 /  0

Detailed routing converged to 0 violations.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS at SS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
     - insertion at SS (ps)
     - skew at SS (ps)
   * - ``core_clk``
     - +20.3
     - +31.5
     - +8.9
     - 90.2 to 118.9
     - 28.7
   * - ``lnk_clk``
     - +372.2
     - +27.6
     - +5.4
     - 125.5 to 174.2
     - 48.7

Hold buffers are 2,019 cells, 147.2 um2 or 3.3% of the cell area (limit 8%), and
SLVT cells 0.5% (limit 25%). Utilization is 62.6%, against 57.7% at the floorplan.

.. image:: img/port_final_r1.png
   :width: 600

``signoff run signoff/cxl_rx_port.toml --only timing`` on this database, with its
own extraction, both modes and SS, TT and FF, passed slack, clocks, electrical,
corners, parasitics, constrained and exceptions. Its figures agree with the flow's:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func at SS
     - +20.3 ps
   * - hold slack, func at FF
     - +5.4 ps
   * - setup slack, shift at SS
     - +613.5 ps
   * - clock latency, clock skew, port skew
     - 148 ps, 21 ps, 8.8 ps

Its sdc check failed only because the configuration had no budget for the scan
ports, which stitching had just connected. The configuration now gives them.

``signoff run signoff/cxl_rx_port.toml --only layout`` on the same database
passed placement, grid and routing (no violation, open or short, nothing above M6)
and gave 8.13 mW on the workload with a static IR drop of 0.20%, against the
partition's share of 0.5%. Antenna and macros had nothing to judge.

The scan-shift check (``make scan-check``) shifted a pattern through all eight
chains of the final netlist in Icarus with the kit's cell models, and failed as it
should on a copy with the first scan input tied low (chain 7, 135 of 256 bits
wrong).

Not run on this database: function and logic checks on the netlists, DRC, LVS and
flat timing with the top. The ``lnk_clk`` hold
slack at FF (+5.4 ps) is inside the 6 ps margin that flat timing may take.

Second build
------------

The partition was built again from synthesis by ``make views LEVEL=cxl_rx_port
THREADS=8`` after changes to the shared flow: chains stitched from the edge of
their scan input, SRAM clock pins moved onto the register tree (the partition
has none), the flow's constraints without setup from ``scan_en``, and the GDS
copied among the views. The RTL and the partition's settings were unchanged.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS at SS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
     - insertion at SS (ps)
     - skew at SS (ps)
   * - ``core_clk``
     - +23.3
     - +30.0
     - +7.0
     - 90.9 to 131.0
     - 40.1
   * - ``lnk_clk``
     - +424.1
     - +23.7
     - +3.8
     - 126.1 to 173.9
     - 47.8

The worst setup path is still ``req_ready`` into the request output register.
Global routing had no overflow, with M2 at 63.0% after repair, and detailed
routing ended with 0 violations. Hold buffers are 2,038 cells, 148.6 um2 or
3.36% of the cell area, SLVT cells 0.5%, and utilization 62.5% (59.5% placed).
The eight chains hold 750 or 751 flops on ``lnk_clk`` and 623 on ``core_clk``.
Hold at FF on ``lnk_clk`` is 3.8 ps, with the 8 ps uncertainty, in the flow's
own timing.

.. image:: img/port_final_r2.png
   :width: 600

Rebuild check
-------------

After the last changes to the shared flow, which give the partition no new
setting, the partition was built again from the committed files in a folder of
its own (``make views LEVEL=cxl_rx_port THREADS=8 BUILD=...``). Synthesis, the
floorplan database and the scan chains came out byte for byte the same, and
the clock tree stage's report was the same in every figure. In placement six
cells took the other mirror orientation, and the final figures moved by up to
1.4 ps: setup +22.7 ps on ``core_clk`` and +418.7 ps on ``lnk_clk`` at SS, hold
+6.9 and +5.2 ps at FF, 2,039 hold buffers (3.36%). The signed-off database is
the second build's; a rebuild by ``make`` is this close to it but not the same,
and needs a sign-off run of its own.

Third build
-----------

The build machine was replaced, and ``make views LEVEL=cxl_rx_port THREADS=8``
rebuilt the partition from the committed files into an empty ``build/``
(port-route-3). Its figures, from the final stage's report
(``build/cxl_rx_port/reports/6_final_summary.txt``):

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS at SS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
     - insertion at SS (ps)
     - skew at SS (ps)
   * - ``core_clk``
     - +23.0
     - +30.5
     - +7.3
     - 90.3 to 130.8
     - 40.5
   * - ``lnk_clk``
     - +422.9
     - +25.2
     - +5.1
     - 127.0 to 173.8
     - 46.8

Detailed routing ended with 0 violations and 137,848 um of wire. The ECO
stage found no miss on the routed database and changed nothing. Hold buffers
are 2,038 cells (148.6 um2, 3.36% of the cell area), SLVT cells 164 (0.5%),
and utilization 62.5%. As in the rebuild check above, the figures are within
1.3 ps of the second build's but not the same, so this
database has a sign-off run of its own (runs/port_signoff.rst), and the top's
fourth placement stands on its views.

.. image:: img/port_final_r3.png
   :width: 600

Fourth build
------------

The build machine was replaced again, and ``make views LEVEL=cxl_rx_port
THREADS=8`` rebuilt the partition from the committed files into an empty
``build/`` in about 20 minutes (port-route-4). The final stage's report gave
the third build's figures to the tenth of a picosecond: setup +23.0 ps on
``core_clk`` and +422.9 ps on ``lnk_clk`` at SS, hold +7.3 and +5.1 ps at FF,
insertion 90.3 to 130.8 ps (core_clk) and 127.0 to 173.8 ps (lnk_clk) at SS,
30,449 cells, 2,038 hold buffers (3.36%), 164 SLVT cells (0.5%) and 62.5%
utilization. The ECO stage, which now also connects rails along halo edges
and repairs slew, found nothing to do (0 straps, no miss). The top's sixth
run stands on this build's views.

Fifth build
-----------

The build machine was replaced again, and ``make views LEVEL=cxl_rx_port
THREADS=8`` rebuilt the partition from the committed files into an empty
``build/`` in 26 minutes (port-route-5). The final stage's report
(``build/cxl_rx_port/reports/6_final_summary.txt``) came close to the fourth
build's but not to the tenth: setup +24.4 ps on ``core_clk`` (fourth build
+23.0) and +435.0 ps on ``lnk_clk`` (+422.9) at SS, hold +7.4 ps (core_clk)
and +5.1 ps (lnk_clk) at FF, insertion 90.2 to 130.4 ps (core_clk) and 126.3
to 172.6 ps (lnk_clk) at SS, 30,450 cells, 2,039 hold buffers (3.36%), 164
SLVT cells (0.5%), 4,418.5 um2 and 62.5% utilization. Global routing had no
overflow and detailed routing 0 violations. The worst setup paths start at
``req_ready`` as before. The ECO stage found nothing to do (0 straps, no
miss). Where the one-cell difference from the fourth build arises was not
traced. The top's seventh run stands on this build's views.

Sixth build
-----------

The build machine was replaced again, and ``make views LEVEL=cxl_rx_port
THREADS=8`` rebuilt the partition from the committed files into an empty
``build/`` in 21 minutes (port-route-6). The final stage's report gave the
fourth build's figures to the tenth of a picosecond, not the fifth's: setup
+23.0 ps on ``core_clk`` and +422.9 ps on ``lnk_clk`` at SS, hold +7.3 ps
(core_clk) and +5.1 ps (lnk_clk) at FF, insertion 90.3 to 130.8 ps
(core_clk) and 127.0 to 173.8 ps (lnk_clk) at SS, 30,449 cells, 2,038 hold
buffers (3.36%), 164 SLVT cells (0.5%), 4,418.5 um2 and 62.5% utilization.
The ECO stage found nothing to do. Of the three builds on replaced machines
at eight threads, the fourth and sixth agree and the fifth differs by one
cell; what differs between those machines was not traced. The top's eighth
run stands on this build's views.

Seventh build
-------------

The build machine was replaced again, now one of 15 cores, and ``make views
LEVEL=cxl_rx_port THREADS=8`` rebuilt the partition from the committed files
into an empty ``build/`` in 25 minutes (port-route-7). The final stage's
report gave the fifth build's figures to the tenth of a picosecond: setup
+24.4 ps on ``core_clk`` and +435.0 ps on ``lnk_clk`` at SS, hold +7.4 ps
(core_clk) and +5.1 ps (lnk_clk) at FF, insertion 90.2 to 130.4 ps
(core_clk) and 126.3 to 172.6 ps (lnk_clk) at SS, 30,450 cells, 2,039 hold
buffers (3.36%), 164 SLVT cells (0.5%), 4,418.5 um2 and 62.5% utilization.
The ECO stage found nothing to do. A make call with ``THREADS=4`` on the
same build then ran placement, the clock tree and global routing again at
four threads, since the thread count is part of those stages' stamps; it was
stopped in detailed routing, and ``make views LEVEL=cxl_rx_port THREADS=8``
ran the stages again from placement. Its routed and final databases and every
view came out byte for byte as the first time (md5 sums compared), so the
build repeats exactly at eight threads on this machine. The top's eleventh
run stands on this build's views.

Eighth build
------------

The eighth build carries the mended write-data register of ``port_link_rx``
(``wdp_data`` cleared from the first edge of a link reset). The build machine
was replaced again, and ``make views LEVEL=cxl_rx_port THREADS=8`` built the
partition from the committed files into an empty ``build/`` in 27 minutes
(port-route-8; detailed routing 15 minutes). The final stage's report:

.. code-block:: text

   clock     check corner    WNS ps
   core_clk  setup SS          27.9
   core_clk  hold  SS          25.5
   core_clk  hold  FF           5.6
   lnk_clk   setup SS         403.4
   lnk_clk   hold  SS          26.4
   lnk_clk   hold  FF           6.5

   clock     corner  insertion min  insertion max     skew
   core_clk  SS            89.1 ps       121.1 ps  32.0 ps
   lnk_clk   SS           123.2 ps       171.0 ps  47.9 ps

   cells 30399, area of cells 4414.2 um2, utilization 62.5%
   SLVT cells 226, 0.7% of cells
   hold buffers 2021, 147.3 um2, 3.34% of cell area

.. list-table::
   :header-rows: 1

   * - figure
     - seventh build
     - eighth build
   * - setup, core_clk / lnk_clk at SS
     - +24.4 / +435.0 ps
     - +27.9 / +403.4 ps
   * - hold, core_clk / lnk_clk at FF
     - +7.4 / +5.1 ps
     - +5.6 / +6.5 ps
   * - core_clk insertion at SS
     - 90.2 to 130.4 ps
     - 89.1 to 121.1 ps
   * - lnk_clk insertion and skew at SS
     - 126.3 to 172.6 ps, 46.3 ps
     - 123.2 to 171.0 ps, 47.9 ps
   * - cells, hold buffers, SLVT
     - 30,450, 2,039 (3.36%), 164
     - 30,399, 2,021 (3.34%), 226

The detailed route ended with 0 violations, and the ECO stage found no miss
and changed nothing. The worst setup paths still start at ``req_ready``. The
top's twelfth run stands on this build's views.
