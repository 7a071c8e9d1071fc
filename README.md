# natrolite-cxlrx

natrolite-cxlrx is the CXL.cache device-to-host receive manager of a server CPU,
built in ASAP7 for an 800 MHz core clock. Eight x8 devices each send 68-byte flits
into a port partition (`cxl_rx_port`), which unpacks requests, responses and write
data and crosses requests and responses to the core clock. The top level (`cxl_rx`)
queues requests per device in sixteen SRAMs, issues up to two a cycle to the home
agent on two credited channels, releases request credits to the ports and holds a
node of the register ring.

![Partition after routing and fill](runs/img/port_final_r3.png)

The design is not signed off. The partition is: the full `signoff` runs of
its third to seventh builds gave SIGNOFF PASS (runs/port_signoff.rst).
The top's last routed build is its eighth routing run, on the partition's
sixth build, with two timing ECO rounds, fill, GDS and views
(runs/top_route.rst). On the second round's extraction (top-route-8e2), in
flat timing of both levels and in `signoff`'s slack and electrical checks,
it meets setup (+39.8 ps at SS) and, but for the link inputs of the `tool:`
rows (below), hold (+3.7 ps at FF). Its full `signoff` run on the first
round's database (top-signoff-5, runs/top_signoff.rst) gave SIGNOFF FAIL:
DRC, LVS, routing, IR drop, power, crossings and the functional and logic
checks pass, slack and electrical are open under their pending rows, and
the clocks check fails on port-register skew (76.4 ps against 62.5) and
clock-pin slew at TT (80.9 ps against 60). Flat timing misses the core_clk
insertion cap (627.8 ps at SS against 590) and its skew limit (228.6 ps
against 100). All four misses come from the stock builder's tree.

The flow now builds the top's core_clk tree by script
(`flow/stages/clock_tree.tcl`, runs/top_cts.rst): an H-tree trunk from the
pin to each partition's column, region taps fed from the trunk level that
matches their depth, each clock gate at its registers, no delay buffers,
leaves split where their clock pins' slew runs high, and the SRAM clock pins
on the skew schedule (`flow/cxl_rx/skew_schedule.tcl`, doc/skew_schedule.rst).
The build machine was replaced, and the eleventh run rebuilt both levels
from the committed files: the partition's seventh build signs off again
(port-signoff-6), and the top has been through the clock tree stage
(top-cts-12: latest sink 529.8 ps at SS, setup +11.9 ps, hold +2.4 ps at FF,
estimated from placement) and global routing (top-groute-11: no overflow,
one write-data miss of -17.8 ps that the first ECO round is to repair,
runs/top_route.rst), and was in detailed routing when these figures were
written. Its detailed route converges slowly for a known cause: the trunk's
rule doubles M5's width to 0.048 um, which M5's width table does not allow,
and every joint of such a wire with a via breaks the layer's rectangle-only
rule; the first ECO round now gives that rule M5's own width and routes the
trunk again. On the global routes 17 clock pins, all bank 3's registers
across an SRAM from their leaf's driver, are over 60 ps of slew at TT; the
second ECO round moves such sinks to a driver of their own. No routed,
extracted or signed-off figure of the designed tree exists yet, so every
routed figure below is still the eighth run's on the stock tree. RTL, bench,
protocol models and constraints are complete, and the RTL is frozen (see
below).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| requests from one port | 1,000 per 1,000 core cycles | 1,000 | bench, workload run |
| requests issued | 2,000 per 1,000 core cycles | 2,000 | bench, workload run |
| RTL lines and branches covered | 90% | 99.5% and 98.4% (top bench) | `signoff --only coverage`, commit 13fb798 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30 (open, `signoff/pending`), 18 of 20 | `signoff --only mutants`, commit 13fb798 |
| mutants caught, partition | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | runs/port_signoff.rst, eighth build (port-signoff-7) |
| partition size | 24,000 cells | 27,065 cells at depth 8 | runs/port_depth.rst |
| partition outline | 3:2 at 58% | 103.302 x 68.850 um core, 57.7% placed, 62.5% routed | runs/port_route.rst |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +24.4 ps, hold +5.1 ps | runs/port_signoff.rst, seventh build (port-signoff-6) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks fails (port-register skew, clock-pin slew at TT); slack and electrical open under pending rows; 26 checks pass | full `signoff` run, top-signoff-5, on the first ECO round |
| lnk_clk insertion and skew | 350 ps, 80 ps | 172.6 ps, 46.3 ps at SS | runs/port_route.rst, seventh build (port-route-7) |
| partition share of core_clk insertion | about 100 ps | 90.2 to 130.4 ps at SS | runs/port_route.rst, seventh build (port-route-7) |
| hold buffers, partition | under 8% of cell area | 3.36% | runs/port_route.rst, seventh build (port-route-7) |
| SLVT cells, partition | under 25% | 0.5% | runs/port_route.rst, seventh build (port-route-7) |
| partition static IR drop | 0.5% (share of 2.5%) | 0.28% at 8.13 mW | runs/port_signoff.rst, seventh build (port-signoff-6) |
| top static IR drop | 2% (share of 2.5%) | 0.55% on VDD (3.83 mV), 0.52% on VSS (3.62 mV) | full `signoff` run, top-signoff-5 |
| transition, top | 0.25 ns | 0 pins over after the second ECO round; 2 over before it, up to 0.308 ns (u_port4/scan_in[5]) | `signoff --only parasitics,slack,electrical`, top-signoff-6; full run, top-signoff-5 |
| clock-pin slew at TT, top | 60 ps (sign-off's) | 72 of 11,077 pins over, up to 80.9 ps | full `signoff` run, top-signoff-5 |
| port-register skew, top | 5% of the period, 62.5 ps (sign-off's) | 119 of 1,404 registers over at func SS, up to 76.4 ps | full `signoff` run, top-signoff-5 |
| top outline | 4:1, channels of 10 um or less | 906.390 x 226.530 um die, 8.586 um channels | runs/top_place.rst |
| top placed setup at SS | within about 5% of 1,250 ps | -63.6 ps core_clk, +832.5 ps link clocks | runs/top_place.rst, fourth run |
| top after clock tree, designed tree | setup at SS, hold at SS and FF | +11.9 ps setup, +17.7 ps hold at SS, +2.4 ps hold at FF, 2,090 hold buffers, estimated from placement | runs/top_cts.rst, top-cts-12 |
| core_clk tree before routing, designed tree | 590 ps insertion, 100 ps skew, port registers within 62.5 ps | latest sink 529.9 ps at SS, 355.2 ps at FF; registers 430 to 547 ps at SS before repair (117 ps), estimated from placement; on the global routes no port register over 62.5 ps from the mean at SS (the earliest, a credit manager register, 34.9 ps under it) | runs/top_cts.rst, top-cts-11 and top-groute-10 |
| clock-pin slew at TT, designed tree | 60 ps (sign-off's) | on the global routes, 17 of 11,109 pins over, up to 92.1 ps, all bank 3's registers across an SRAM from their leaf's driver | runs/top_route.rst, top-groute-11, a probe session |
| top routed, flow's extraction, after the second ECO round | setup at SS, hold at SS and FF | +39.8 ps setup at SS, +32.3 ps hold at SS, +3.7 ps hold at FF (core_clk; link clocks +10.6 ps or more); 0 router violations | runs/top_route.rst, top-route-8e2 |
| top routed, flow's extraction, after the first ECO round | setup at SS, hold at SS and FF | -22.5 ps setup at SS (1 endpoint), +8.7 ps hold at SS, -8.7 ps hold at FF (core_clk, 3 endpoints; link clocks +10.6 ps or more); 0 router violations | runs/top_route.rst, eighth run |
| top routed, flow's extraction, before the ECO rounds | setup at SS, hold at SS and FF | +1.7 ps setup at SS, -24.0 ps hold at FF (core_clk, 25 endpoints; lnk1_clk -5.0 ps); 0 router violations | runs/top_route.rst, eighth run |
| flat timing, func and shift | setup at SS, hold at SS and FF | +39.8 ps setup at SS, +3.7 ps hold at FF (core_clk), link clocks met (hold +5.1 ps at FF) | runs/top_route.rst, top-route-8e2 |
| core_clk insertion through the partitions | 590 ps | 627.8 ps at SS, 421.5 ps at FF: missed at SS | runs/top_route.rst, top-route-8e2, flat timing |
| core_clk skew, balanced sinks | 100 ps | 228.6 ps at SS, 159.5 ps at FF: missed | runs/top_route.rst, top-route-8e2, flat timing |
| lnk_clk insertion and skew, flat | 350 ps, 80 ps | 176.2 ps, 47.1 ps at SS | runs/top_route.rst, top-route-8e2, flat timing |
| hold buffers, top | under 10% of cell area | 7,172 buffers, 4.79% of the top's own cell area at FF | `make check-targets` recipe, top-route-8e2 |
| SLVT cells, top | under 25% | 3.26% (2,679 of 82,117 cells) | `make check-targets` recipe, top-route-8e2 |
| scan chains, top | every chain shifts, about 2,000 flops or fewer | 71 chains (64 in the partitions, 7 of the top's own, up to 1,735 flops), 0 of 64 bits wrong in each | `make scan-check LEVEL=cxl_rx` recipe, top-route-8e2 |
| routing layers, top | signal and supply up to M7 | M7 and M7, nothing above | `make check-targets` recipe, top-route-8e2 |
| top utilization | reported, no limit | 8.72% of the core outside macros; 40.7% with the macros counted as cells | `make check-targets` recipe, runs/top_route.rst, top-route-8e2 |
| top size | about 54,000 own cells planned (40,000 locked as a ceiling) | 53,727 synthesized (11,077 flops), 73,500 placed with buffers | doc/specification.rst, Planned size; runs/top_place.rst |

The partition's figures in the runs records are the flow's own timing on
parasitics that the flow extracted, and its sign-off figures are `signoff`'s.

The top's link inputs go straight to the partitions' link pins. `signoff`
counts a port budget from the mean clock arrival at the registers, but leaves
hardened blocks out of that mean, so at the top it counts the link inputs
from the ideal edge, while the partitions' models ask for about 53 ps of hold
at those pins at FF. The specification's budget counts from the registers
inside the partitions. The flow therefore leaves these inputs out of hold
repair at the top, `signoff/pending` lists the item with a reason that starts
with `tool:`, and the project's flat timing of both levels (`make -j2
flat-timing`), which finds the registers, stands in for it. On the routed
levels of the eighth routing run after its second ECO round (top-route-8e2) it found the link clocks' hold met, +5.1 ps at FF (runs/top_route.rst).

Not yet measured: the designed tree after routing (clock-pin slew at TT,
routed insertion and skew, the schedule's offsets), and a full `signoff`
run of the top after its second ECO round. That round's slack and
electrical checks ran (top-signoff-6); the other checks stand as the full
run on the first round's database measured them.

## Known weaknesses

These mutants survive the bench. Each was worked through by reading the RTL,
the specification and the interface, and the bench was not extended for
them, since none changes what the top's ports show in a way that the
specification defines. With the first of them the top's draw over all
modules catches 25 of 30 against the bar of 26, which `signoff/pending`
lists:

| mutant | why the bench does not see it |
|---|---|
| `queue_residence.sv:56`, the earlier group's decrement stuck at 0 | it acts only after a request of the earlier group has left, and that request has saturated `RESIDENCE(d)` at 65,535, which stays until a core reset clears it together with the counts |
| `ring_settings_cross.sv:95`, the first-capture flag set in cycles without a capture | after a core reset a bundle is always waiting, so the first capture comes in the first cycle after the release, before the flag is set; it differs only when the ring's request toggles within the synchronizer's two cycles of the release |
| `credit_manager.sv:110`, overflow term inverted | a device's outstanding count stays at 32 or below, so the overflow bit cannot be set from the ports |
| `queue_control.sv:160`, bank reset stuck inactive | only the first winner of the read priority after a reset changes, and the interface leaves that order free |
| `rsp_stage.sv:17`, a term of the clock gate's enable (valid or reset) stuck at 1 | the stage is clocked when idle, which costs power and changes no output |
| `reset_sync.sv:12`, port 0's link reset stage stuck at 1 | the link reset releases one link edge early, inside a flush whose length is not specified |
| `port_flush.sv:129`, `link_busy` stuck at 1 | the flag is low only while the core side is still in reset |
| `port_flush.sv:205`, `flushing` cleared in core reset (partition) | the partition's `flushing` output is not seen at the top's ports during a reset; a watcher bound to the partition caught it, but the design check forbids a bench that reaches inside the design |
| `port_flush.sv:178` and `:187`, flush counter and done flag (partition) | the flush takes a cycle less or more, and its length is not specified |
| `port_core_tx.sv:44`, lane turn's reset stuck inactive (partition) | every flush resets the turn before a lane is read |

The bench has these further limits:

- The core-reset case with limits written during the reset runs at the
  nominal clocks only. It sees stale limits only when the flush ends before
  fresh settings arrive, which held in all eight of its resets.
- `RESIDENCE` is checked against the wait from flit to channel within a
  window of 3 link cycles plus 7 core cycles, the partition's share, which the
  pins do not show.
- Verilator 5.046 wakes every concurrent caller of an event control on
  `lnk_clk[p]`, with `p` a task argument, on the last caller's port, and does
  not compile `wait fork`. The bench uses neither.

## RTL freeze

The RTL is frozen. An RTL change needs a reason from a report, a review or a
failing test, and comes with a bench case that fails without it. The outlines at freeze are:

| level | die | core |
|---|---|---|
| `cxl_rx_port` | 105.462 x 71.010 um | 103.302 x 68.850 um |
| `cxl_rx` | 906.390 x 226.530 um | 903.798 x 224.370 um |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM model for simulation |
| `tb/` | the self-checking top-level bench and its reference model |
| `model/` | Murphi models of the credit protocol and the queue pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow on OpenROAD and the Yosys script, with a folder of settings per level |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, integration notes, models and review table |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `mk/`, `tests/` | own checks, CI rules and their test inputs |

## Tools

The build needs Yosys (with `read_slang`), OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, as installed on the build machine. Sign-off is the installed `signoff` command, which the project needs and
does not contain. `make model` needs the Debian package `rumur`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make -j3 ci

It runs the lock, design, bench, mutant and coverage checks of `signoff` at both
levels, the partition through placement with its early sign-off and the
floorplan check, the top's synthesis with its early sign-off, the four-state
reset simulation, and the tests that show the project's own checks failing on
bad inputs. Three runs from a clean clone
took 9 to 16 minutes on the build machine, the longest while other runs
shared it.

The flow is driven by make, one level at a time, with a saved database after
each stage. A stage is rebuilt only when the content of its inputs changes.

| command | result |
|---|---|
| `make place LEVEL=cxl_rx_port` | synthesis, scan swap, floorplan and placement |
| `make finish LEVEL=cxl_rx_port` | clock tree, global routing with its repairs (`groute`), detailed routing (`route`), the hold ECO on the routed database (`eco`), fill and GDS |
| `make views LEVEL=cxl_rx_port` | LEF, GDS, netlist and one Liberty model a corner for the top |
| `make views LEVEL=cxl_rx` | the top to GDS and views, on the partition's views, with a second ECO round on the first round's database (`eco2`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of both levels in `build/handoff`, with `MANIFEST.txt` (with `HANDOFF_VIEWS=0`, from the views as they stand, without bringing the flow up to date) |
| `make scan-check LEVEL=...` | shifts a pattern through every chain of the final netlist, the partitions' included at the top |
| `make check-targets LEVEL=...` | hold-buffer and SLVT shares, layers, utilization and the partition's link clock tree on the routed database |
| `make hold-buffers` | the hold-buffer share of both levels against their limits, as a table in `build/reports/hold_buffers.rst` |
| `make -j2 flat-timing` | both levels timed flat in OpenSTA, both modes at SS and FF, with `core_clk` insertion through the partitions |
| `make schedule-table SCHEDULE_RUN=name` | the routed arrivals of every clock and the skew schedule's groups, with the worst path on each side, from the func sessions of flat timing, as `doc/skew_schedule_table.rst` |
| `make xcheck` | the four-state simulation: no control output unknown after reset |
| `make signoff` | every level to GDS, the `signoff` command at each, and the project's own checks (hours; outside CI) |
| `make model` | the Murphi models (outside CI) |

Each own check has a `test-` target that feeds it a bad input and requires it
to fail. Build outputs go to `build/`, which may be a link to a cache folder.
