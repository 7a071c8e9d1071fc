Partition sign-off
==================

``signoff run signoff/cxl_rx_port.toml --record`` ran in full on the
partition's second build (``port-route-2``), in modes ``func`` and ``shift`` at
SS, TT and FF, and ended with::

    SIGNOFF PASS cxl_rx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first full run on the same database failed structure and crossings only. Its
20 unread inputs are the reserved header bits 15:12 and the CRC field 543:528
of the flit, which the interface leaves unread. The 4,090 crossings were not
yet listed. Both are now in ``signoff/cxl_rx_port.toml``, each with its reason:
the reset synchronizers, the Gray pointers and counts, the flush handshake, and
the FIFO storage qualified by the synchronized pointers.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, worst mode and corner
     - +23.2 ps
   * - hold slack, worst mode and corner
     - +6.9 ps
   * - power on the workload
     - 8.13 mW (2.11 mW in the clock)
   * - static IR drop
     - 0.28% (share 0.5%)
   * - utilization
     - 62.5% of a 103.302 x 68.850 um core
   * - wire, router violations
     - 137,802 um, 0
   * - lines, branches covered
     - 99.2%, 99.1%
   * - mutants caught
     - 29 of 30, 17 of 20 in control logic

Its notes say what it left out. The DRC deck ran on 36 of the die's 88
windows, and 13,368 markers in 15 rules that stock blocks also break were not
judged. The kit has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins. Equivalence and the netlist comparison held ``scan_en`` at 0. The
power comes from a run without cell delays, so glitch power is left out. The
mutant survivors are a constant in the flush settle count, a guard in the
flush exit and two reset terms.

Sign-off of the third build
---------------------------

On the replaced build machine, ``signoff run signoff/cxl_rx_port.toml --record
-j 6 --out build/signoff/port_full`` ran in full on the partition's third build
(port-route-3, runs/port_route.rst) in 24 minutes, beside the top's clock tree
stage, and ended with::

    SIGNOFF PASS cxl_rx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, worst mode and corner
     - +22.9 ps
   * - hold slack, worst mode and corner
     - +5.1 ps
   * - power on the workload
     - 8.13 mW (2.11 mW in the clock)
   * - static IR drop
     - 0.28% on VDD, 0.20% on VSS (share 0.5%)
   * - wire, router violations
     - 137,849 um, 0
   * - lines, branches covered
     - 99.2%, 99.1%

Its notes are those of the first run: the DRC deck ran on 36 of the 88
windows, and 13,367 markers in 15 rules that stock blocks also break were
not judged. The same four mutants survive (README, Known weaknesses). The
top's fourth placement and later stages stand on this build's views.

Sign-off of the fourth build
----------------------------

``signoff run signoff/cxl_rx_port.toml --record -j 6 --out
build/signoff/port_full_r4`` ran in full on the fourth build (port-route-4)
beside the top's global route, and ended with::

    SIGNOFF PASS cxl_rx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its 18 recorded figures are the third build's, so ``runs/signoff.csv`` did not
change: setup +22.9 ps, hold +5.1 ps, 8.13 mW, 1.3785e+05 um of wire and
4,418.5 um2 of cell area among them.

Sign-off of the fifth build
---------------------------

``signoff run signoff/cxl_rx_port.toml --record -j 6 --out
build/signoff/port_full_r5`` ran in full on the fifth build (port-route-5,
port-signoff-4) beside the top's clock tree, in 11 minutes, and ended with::

    SIGNOFF PASS cxl_rx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Five of its 18 recorded figures moved in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth build
     - fifth build
   * - setup slack
     - +22.9 ps
     - +24.4 ps
   * - hold slack
     - +5.1 ps
     - +5.1 ps (5.095 against 5.075)
   * - power
     - 8.128 mW
     - 8.127 mW
   * - cell area
     - 4,418.45 um2
     - 4,418.53 um2
   * - wire length
     - 137,849 um
     - 137,903 um

Static IR drop was 0.28% on VDD (1.94 mV) and 0.20% on VSS (1.41 mV),
both at ``clkbuf_1_1__f_core_clk``.

Sixth build
-----------

``signoff run signoff/cxl_rx_port.toml --record -j 6 --out
build/signoff/cxl_rx_port_s13`` ran in full on the sixth build
(port-signoff-5, runs/port_route.rst) beside the top's first stages, and gave
SIGNOFF PASS in 12 minutes: 26 checks passed, and frozen, macros, antenna,
rebuilt, levels, goals, faults and record had nothing to judge. Its figures
equal the fourth build's run: setup +22.9 ps, hold +5.1 ps (5.075), 8.128 mW,
4,418.45 um2 of cells and 137,849 um of wire; ``runs/signoff.csv`` took them.
Static IR drop was 0.28% on VDD (1.94 mV) and 0.20% on VSS (1.41 mV), both at
``clkbuf_1_1__f_core_clk``. The mutant run lists the same three survivors
as before (README, "Known weaknesses").

Seventh build
-------------

``signoff run signoff/cxl_rx_port.toml --record --out
build/signoff/cxl_rx_port`` (signoff 1.6d) ran in full on the seventh build
(port-signoff-6, runs/port_route.rst) beside the top's first stages, and gave
SIGNOFF PASS in 8 minutes: 27 checks passed, and frozen, macros, antenna,
rebuilt, levels, faults and record had nothing to judge::

    SIGNOFF PASS cxl_rx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +24.4 ps at SS, hold +5.1 ps at FF (5.095), 8.127 mW,
4,418.53 um2 of cells and 137,903 um of wire; ``runs/signoff.csv`` took
them. Static IR drop was 0.28% (1.94 mV). ``make check-targets`` on the same
build gave 3.36% hold buffers at FF, 0.54% SLVT cells, no signal or supply
shape above M6, and ``lnk_clk`` insertion 172.6 ps and skew 46.3 ps at SS.
The first scan-shift check was cut off by the rebuild that its make call
started (runs/port_route.rst, "Seventh build"). ``make scan-check
test-scan-check LEVEL=cxl_rx_port THREADS=8`` on the rebuilt, identical
build then shifted 256 bits through each of the 8 chains (623 to 751 flops)
with no bit wrong, and failed as it should on the netlist with its first
scan input tied low (121 of 256 bits wrong on chain 7).

Eighth build
------------

``signoff run signoff/cxl_rx_port.toml --record --out
build/signoff/cxl_rx_port`` (signoff 1.6d) ran in full on the eighth build
(port-signoff-7, runs/port_route.rst), with the bench of commit 2fee83a,
beside the top's detailed route, and gave SIGNOFF PASS in about 12 minutes:
27 checks passed, and frozen, macros, antenna, rebuilt, levels, faults and
record had nothing to judge::

    SIGNOFF PASS cxl_rx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +28.1 ps at SS, hold +5.6 ps at FF, 8.095 mW, 4,414.15 um2
of cells and 136,297 um of wire; ``runs/signoff.csv`` took them. Static IR
drop was 0.22% (1.54 mV). The shift mode now holds the scan ports to a 5 ns
floor, which the partition's constraints meet (setup in shift +622.1 ps at
SS). Mutants: 29 of 30 over all modules and 18 of 20 in control logic; lines
99.2% and branches 98.2%. ``make scan-check check-targets LEVEL=cxl_rx_port
THREADS=8`` on the same build shifted 256 bits through each of the 8 chains
(623 to 751 flops) with no bit wrong, and gave 3.34% hold buffers at FF,
0.74% SLVT cells, no signal or supply shape above M6, and ``lnk_clk``
insertion 171.0 ps and skew 47.9 ps at SS. A first full run on the same build
with the bench before the new cases (port_signoff_7 folder) also passed.
The bench changed again after this run (commit 13fb798, the
top's residence case); its function checks at this level run in CI.
