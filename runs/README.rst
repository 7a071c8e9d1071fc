Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV and the
specification's uncertainties. Before the clock tree, clocks are ideal and wires are
estimated from placement. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS core_clk / lnk_clk (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - `port-depth <port_depth.rst>`_
     - cxl_rx_port
     - synthesis at depths 8, 16, 24
     - not timed
     -
     -
     -
     -
     - 3,673 / 5,537 / 7,597
   * - `port-place-1 <port_place.rst>`_
     - cxl_rx_port
     - detailed placement
     - -397.8 / +425.0
     - -2,495.6
     - +11.7
     - not routed
     - not routed
     - 4,101
   * - `port-place-2 <port_place.rst>`_
     - cxl_rx_port
     - detailed placement
     - +5.4 / +352.2
     - 0
     - +11.8
     - not routed
     - not routed
     - 4,101
   * - `port-cts-1 <port_cts.rst>`_
     - cxl_rx_port
     - clock tree, repaired
     - +10.0 / +330.9
     - 0
     - +6.5 (FF)
     - not routed
     - not routed
     - 4,415
   * - `port-route-1 <port_route.rst>`_
     - cxl_rx_port
     - detailed route, fill, GDS
     - +20.3 / +372.2
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 4,422
   * - `port-route-2 <port_route.rst>`_
     - cxl_rx_port
     - second build: detailed route, fill, GDS, views
     - +23.3 / +424.1
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 4,419
   * - `port-signoff-1 <port_signoff.rst>`_
     - cxl_rx_port
     - full sign-off of port-route-2: SIGNOFF PASS
     - +23.2 (worst)
     - 0
     - +6.9 (worst)
     - 0
     - 0 router violations
     - 4,418
   * - `port-route-3 <port_route.rst>`_
     - cxl_rx_port
     - third build, on the replaced machine: detailed route, fill, GDS, views
     - +23.0 / +422.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 4,419
   * - `port-signoff-2 <port_signoff.rst>`_
     - cxl_rx_port
     - full sign-off of port-route-3: SIGNOFF PASS
     - +22.9 (worst)
     - 0
     - +5.1 (worst)
     - 0
     - 0 router violations
     - 4,419
   * - `port-route-4 <port_route.rst>`_
     - cxl_rx_port
     - fourth build, on a replaced machine: detailed route, fill, GDS, views
     - +23.0 / +422.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 4,419
   * - `port-signoff-3 <port_signoff.rst>`_
     - cxl_rx_port
     - full sign-off of port-route-4: SIGNOFF PASS, figures as port-signoff-2
     - +22.9 (worst)
     - 0
     - +5.1 (worst)
     - 0
     - 0 router violations
     - 4,419
   * - `port-route-5 <port_route.rst>`_
     - cxl_rx_port
     - fifth build, on a replaced machine: detailed route, fill, GDS, views
     - +24.4 / +435.0
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 4,419
   * - `port-signoff-4 <port_signoff.rst>`_
     - cxl_rx_port
     - full sign-off of port-route-5: SIGNOFF PASS
     - +24.4 (worst)
     - 0
     - +5.1 (worst)
     - 0
     - 0 router violations
     - 4,419
   * - `port-route-6 <port_route.rst>`_
     - cxl_rx_port
     - sixth build, on a replaced machine: detailed route, fill, GDS, views; equal to port-route-4
     - +23.0 / +422.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 4,418
   * - `port-signoff-5 <port_signoff.rst>`_
     - cxl_rx_port
     - full sign-off of port-route-6: SIGNOFF PASS
     - +22.9 (worst)
     - 0
     - +5.1 (worst)
     - 0
     - 0 router violations
     - 4,418
   * - `port-route-7 <port_route.rst>`_
     - cxl_rx_port
     - seventh build, on a replaced machine of 15 cores: detailed route, fill, GDS, views; equal to port-route-5
     - +24.4 / +435.0
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 4,418
   * - `port-signoff-6 <port_signoff.rst>`_
     - cxl_rx_port
     - full sign-off of port-route-7 (signoff 1.6d): SIGNOFF PASS
     - +24.4 (worst)
     - 0
     - +5.1 (worst)
     - 0
     - 0 router violations
     - 4,419
   * - `port-route-8 <port_route.rst>`_
     - cxl_rx_port
     - eighth build, mended write-data register: detailed route, fill, GDS, views
     - +27.9 / +403.4
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 4,414
   * - `port-signoff-7 <port_signoff.rst>`_
     - cxl_rx_port
     - full sign-off of port-route-8 (signoff 1.6d): SIGNOFF PASS
     - +28.1 (worst)
     - 0
     - +5.6 (worst)
     - 0
     - 0 router violations
     - 4,414
   * - `top-place-1 <top_place.rst>`_
     - cxl_rx
     - detailed placement
     - -668.2 / -1,136.7, both from scan_en
     - -1,002,441.7
     - +12.1
     - not routed
     - not routed
     - 81,162 with partitions
   * - `top-place-2 <top_place.rst>`_
     - cxl_rx
     - detailed placement; global route in a session of its own
     - -96.4 / +817.7
     - -1,442.1
     - +12.0
     - 0 at global route
     - not routed
     - 81,158 with partitions
   * - `top-place-3 <top_place.rst>`_
     - cxl_rx
     - detailed placement
     - -64.1 / +833.1
     - -500.1
     - +12.2
     - not routed
     - not routed
     - 81,185 with partitions
   * - `top-cts-1 <top_cts.rst>`_
     - cxl_rx
     - clock tree; stopped in detailed placement after hold repair
     - +11.0 after repair
     - 0
     - -96.9 (FF) before repair
     - not routed
     - not routed
     - 2.4% more in 26,945 hold buffers
   * - `top-cts-2 <top_cts.rst>`_
     - cxl_rx
     - clock tree, repaired; link inputs left to flat timing for hold
     - +12.9 / +672.0
     - 0
     - +7.3 (FF)
     - not routed
     - not routed
     - 81,587 with partitions, 2,208 hold buffers
   * - `top-route-1 <top_route.rst>`_
     - cxl_rx
     - global route and repair; stopped at the incremental global route (ODB-0269)
     - +10.7 after repair at global route
     - 0
     - +10.0 (FF) after repair
     - 0
     - not routed
     - 288 buffers and 483 hold buffers more
   * - `top-route-2 <top_route.rst>`_
     - cxl_rx
     - as top-route-1, then detailed routing; not ended when recorded
     - +10.7 after repair at global route
     - 0
     - -48.2 at the incremental global route
     - 0
     - 23,366 after the first pass
     - as top-route-1
   * - `top-route-3 <top_route.rst>`_
     - cxl_rx
     - global route saved as a stage, clock drivers locked; detailed routing to 0 violations; fill and GDS with ``ECO=0``
     - -20.0 / +424.1 (flat timing)
     - -29.6
     - -1.9 (FF)
     - 0
     - 0 from the router; 10,563 deck markers in the first 15 of 419 windows
     - 81,698 with partitions, 2,691 hold buffers
   * - `top-place-4 <top_place.rst>`_
     - cxl_rx
     - detailed placement, on the views of port-route-3
     - -63.6 / +832.5
     - -504.8
     - +12.2
     - not routed
     - not routed
     - 81,184 with partitions
   * - `top-cts-3 <top_cts.rst>`_
     - cxl_rx
     - clock tree, repaired, on top-place-4
     - +11.5 / +724.8
     - 0
     - +3.2 (FF)
     - not routed
     - not routed
     - 81,616 with partitions, 2,643 hold buffers
   * - `top-route-4 <top_route.rst>`_
     - cxl_rx
     - global route of top-cts-3 with a 20 ps hold margin; stopped in hold repair after more than an hour
     - not read
     - not read
     - not read
     - 0
     - not routed
     - as top-cts-3
   * - `top-route-5 <top_route.rst>`_
     - cxl_rx
     - global route with a 40 ps setup margin, detailed route, fill, GDS, views; ECO stopped, built on with ``ECO=0``
     - +1.7 / +638.8
     - 0
     - -24.0 (FF, 25 endpoints)
     - 0
     - 0 router violations
     - 81,839 with partitions, 4,411 hold buffers
   * - `top-signoff-2 <top_signoff.rst>`_
     - cxl_rx
     - full signoff run on top-route-5 (``ECO=0``); no verdict when recorded
     - +1.7 / met
     - 0
     - -59.1 at link inputs (tool), -24.0 core_clk (FF)
     - 0
     - DRC and LVS PASS
     - as top-route-5
   * - `top-route-6 <top_route.rst>`_
     - cxl_rx
     - rebuilt from synthesis on a replaced machine: detailed route; ECO's first try stopped on DRT-1231, second try running when recorded
     - +16.1 / +686.5
     - 0
     - -14.2 (FF, 1 endpoint)
     - 0
     - 0 router violations
     - 81,759 with partitions, 3,340 hold buffers
   * - `top-cts-trial-7 <top_cts.rst>`_
     - cxl_rx
     - clock balancing trials on the seventh placement, not used
     - -168.5 before repair (balanced tree)
     -
     - -68.2 (FF, before repair)
     - not routed
     - not routed
     - 548 clock buffers added
   * - `top-route-7 <top_route.rst>`_
     - cxl_rx
     - rebuilt from synthesis on a replaced machine: detailed route, ECO in its first try, fill, GDS, views
     - +15.9 / +581.9 (after the ECO; -21.0 before)
     - 0
     - +9.2 (FF); flat timing -0.3 (FF, 1 endpoint)
     - 0
     - 0 router violations
     - 81,783 with partitions, 3,667 hold buffers
   * - `top-signoff-3 <top_signoff.rst>`_
     - cxl_rx
     - full signoff run on top-route-7; DRC, LVS, crossings, power and functional checks PASS; timing, electrical and ir not printed when recorded
     - not printed
     -
     - not printed
     - 0
     - DRC and LVS PASS
     - as top-route-7
   * - `top-route-8 <top_route.rst>`_
     - cxl_rx
     - rebuilt from synthesis on a replaced machine, equal to top-route-5 up to detailed route; ECO with the crossing hold margin, fill, GDS, views
     - -22.5 / +655.0 (after the ECO; +1.7 before)
     - -22.5
     - -8.7 (FF, 3 scan connections); flat timing the same
     - 0
     - 0 router violations
     - 82,064 with partitions, 7,153 hold buffers
   * - `top-signoff-4 <top_signoff.rst>`_
     - cxl_rx
     - signoff in parts on top-route-8 (--only groups, no verdict): function, logic and layout printed, timing in part; ir, routing and LVS PASS; DRC not printed
     - -22.5 (func SS)
     -
     - -8.7 core_clk; -59.1 link inputs (tool: rows)
     - 0
     - LVS PASS, DRC not printed
     - as top-route-8
   * - `top-route-8e2 <top_route.rst>`_
     - cxl_rx
     - second ECO round on top-route-8's ECO database: 107 cells added or resized, 305 nets routed again; fill, GDS, views
     - +39.8 / +655.0
     - 0
     - +3.7 (FF); flat timing +3.7 (FF)
     - 0
     - 0 router violations
     - 82,141 with partitions, 7,172 hold buffers
   * - `top-signoff-5 <top_signoff.rst>`_
     - cxl_rx
     - full signoff run on top-route-8 (first ECO round): SIGNOFF FAIL on clocks (port-register skew, clock-pin slew at TT); slack and electrical open; DRC, LVS, routing, ir, power PASS
     - -22.5 (func SS)
     -
     - -59.1 link inputs (tool: rows); -8.7 core_clk (FF)
     - 0
     - DRC and LVS PASS
     - as top-route-8
   * - `top-signoff-6 <top_signoff.rst>`_
     - cxl_rx
     - signoff --only parasitics,slack,electrical on top-route-8e2 (no verdict): electrical PASS, slack OPEN, hold misses only at the link inputs (tool: rows)
     - +39.8 (func SS)
     -
     - -59.1 link inputs (tool: rows) only
     - 0
     - not run
     - as top-route-8e2
   * - `top-cts-9 <top_cts.rst>`_
     - cxl_rx
     - designed core_clk tree by script, repaired, on the ninth placement; an SRAM driver on ring_clk found afterwards
     - +17.7 / +671.5
     - 0
     - +5.7 (FF)
     - not routed
     - not routed
     - 81,672 with partitions, 2,080 hold buffers
   * - `top-cts-10 <top_cts.rst>`_
     - cxl_rx
     - designed tree with the review's fixes, repaired; 56 channel port registers up to 66 ps early at SS
     - +11.1 / +671.5
     - 0
     - +4.4 (FF)
     - not routed
     - not routed
     - 81,683 with partitions, 2,273 hold buffers
   * - `top-groute-9 <top_route.rst>`_
     - cxl_rx
     - global route of top-cts-10 with its repairs; not taken to detailed route
     - -59.6 (bank 6 SRAM write data) / not read
     - not read
     - +5.1
     - 0
     - not routed
     - not read
   * - `top-cts-11 <top_cts.rst>`_
     - cxl_rx
     - designed tree with repeaters on the north feeds and leaves split for slew, repaired
     - +11.8 / +671.5
     - 0
     - +4.4 (FF)
     - not routed
     - not routed
     - 82,227 with partitions, 2,084 hold buffers
   * - `top-groute-10 <top_route.rst>`_
     - cxl_rx
     - global route of top-cts-11 with its repairs; taken to detailed route, which the machine's replacement ended
     - +27.4 (bank 0 SRAM write data) / not read
     - 0
     - +8.5 (FF)
     - 0
     - not routed
     - not read
   * - `top-cts-12 <top_cts.rst>`_
     - cxl_rx
     - eleventh run, on a replaced machine and the partition's seventh build: designed tree as top-cts-11, repaired
     - +11.9 / +671.0
     - 0
     - +2.4 (FF)
     - not routed
     - not routed
     - 82,228
   * - `top-groute-11 <top_route.rst>`_
     - cxl_rx
     - global route of top-cts-12 with its repairs; taken to detailed route with one setup miss
     - -17.8 (bank 1 SRAM write data) / not read
     - not read
     - +8.1 (FF)
     - 0
     - not routed
     - not read
   * - `top-cts-13 <top_cts.rst>`_
     - cxl_rx
     - clock tree stage on the mended RTL, trunk rule at each layer's own width; latest sink 567.5 ps at SS
     - +10.0 / +658.4
     - 0
     - +7.5 (FF)
     - not routed
     - not routed
     - 82,051
   * - `top-groute-12 <top_route.rst>`_
     - cxl_rx
     - global route of top-cts-13 with its repairs; taken to detailed route with three setup misses
     - -11.7 (bank 2 SRAM write data) / not read
     - not read
     - +10.0 (FF)
     - 0
     - not routed
     - not read
   * - `top-route-12 <top_route.rst>`_
     - cxl_rx
     - detailed route of top-groute-12, clean in five iterations (1 h 20 min)
     - -21.0 / +664.4
     - -38.1
     - -3.1 (FF)
     - 0
     - 0
     - 82,184
   * - `top-route-12e <top_route.rst>`_
     - cxl_rx
     - first ECO round on top-route-12: 33 flavour swaps, 2,389 hold buffers, 7,167 nets routed again, clean in one try with the pin list of the first try's DRT-1231
     - -4.6 / +664.8
     - -4.6
     - -16.1 (ring_clk, FF)
     - 0
     - 0
     - 82,380
   * - `top-route-12e2x <top_route.rst>`_
     - cxl_rx
     - second ECO round with 47 clock leaves moved across SRAMs; not kept (core_clk insertion 608.8 ps at SS)
     - -26.5 / +664.8
     - -262.3
     - -46.0 (FF)
     - 0
     - 0
     - 82,422
   * - `top-route-12e2 <top_route.rst>`_
     - cxl_rx
     - second ECO round on top-route-12e, no clock leaf moved: 88 cells added or resized, 283 nets routed again; fill, GDS, views
     - +11.2 / +664.8
     - 0
     - +9.9 (ring_clk, FF)
     - 0
     - 0
     - 82,383
   * - `top-signoff-7 <top_signoff.rst>`_
     - cxl_rx
     - signoff in parts on top-route-12e2 (no verdict): slack OPEN (hold misses only at the link inputs, tool: rows), electrical FAIL (clkbuf_0_ring_clk/A 312.2 ps), placement, grid, power, macros, LVS, ir PASS; clocks and routing not ended
     - +11.2 (func SS)
     -
     - -56.3 link inputs (tool: rows) only
     - 0
     - not run
     - as top-route-12e2
   * - `top-signoff-8 <top_signoff.rst>`_
     - cxl_rx
     - full signoff run on top-route-12e2 (SIGNOFF FAIL): rtl FAIL (widened arrays' flop names), clocks FAIL (stale port-skew row; 4 clock pins at up to 65.2 ps at TT), slack, electrical, mutants OPEN; DRC, LVS, routing, ir, power, SDC audits PASS
     - +11.2 (func SS)
     -
     - -56.3 link inputs (tool: rows) only
     - 0
     - 0 (deck on 419 of 2,093 windows)
     - 11,237
   * - `top-signoff-8n <top_signoff.rst>`_
     - cxl_rx
     - final stage with the array renames (4,531 flops) on a copy of top-route-12e2; signoff --only logic,gatesim: size, structure, equiv, crossings, rtl, gatesim PASS
     - as top-route-12e2
     -
     - as top-route-12e2
     - 0
     - not run
     - as top-route-12e2
