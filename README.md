# natrolite-cxlrx

natrolite-cxlrx is the CXL.cache device-to-host receive manager of a server CPU,
built in ASAP7 for an 800 MHz core clock. Eight x8 devices each send 68-byte flits
into a port partition (`cxl_rx_port`), which unpacks requests, responses and write
data and crosses requests and responses to the core clock. The top level (`cxl_rx`)
queues requests per device in sixteen SRAMs, issues up to two a cycle to the home
agent on two credited channels, releases request credits to the ports and holds a
node of the register ring.

![Partition after routing and fill](runs/img/port_final_r3.png)

![Top after its second ECO round, twelfth run (top-route-12e2)](runs/img/top_eco2_r12.png)

The design is not signed off. The partition is: its eighth build, on the
current RTL, gave SIGNOFF PASS in a full `signoff` run (port-signoff-7,
runs/port_signoff.rst).

The top's current build is its twelfth run, on the current RTL, constraints
and flow and on the partition's eighth build. Its `core_clk` tree is built
by script (`flow/stages/clock_tree.tcl`, runs/top_cts.rst): an H-tree trunk
from the pin to each partition's column, at each layer's own width with
double spacing, region taps fed from the trunk level that matches their
depth, each clock gate at its registers, no delay buffers, leaves split
where their clock pins' slew runs high, and the SRAM clock pins on the skew
schedule (`flow/cxl_rx/skew_schedule.tcl`, doc/skew_schedule.rst). Global
routing had no overflow (top-groute-12) and detailed routing ended with no
violation (top-route-12). Two ECO rounds then repaired the routed database
(top-route-12e, top-route-12e2, runs/top_route.rst): on the flow's
extraction after them setup is met by 11.2 ps at SS and hold by 10.1 ps at
FF on `core_clk` and 9.9 ps on `ring_clk`. Flat timing of both levels
(`make -j2 flat-timing`) on that database meets every slack in func and
shift and the 590 ps cap on `core_clk` insertion (572.8 ps at SS), and
fails only `core_clk` skew (220.7 ps at SS against 100 ps,
`signoff/pending`).

The top is not signed off. A full `signoff` run of the twelfth run's final
database (top-signoff-8, 4 h 12 min, runs/top_signoff.rst) gave SIGNOFF
FAIL: 24 checks passed, among them DRC, LVS, routing, IR drop (0.50%),
power, the SDC audits and port-register skew (51.6 ps at SS against
62.5 ps); setup is met in func and shift at every corner (+11.2 ps at SS).
Open under their `signoff/pending` rows: hold at the 4,200 link inputs of
the `tool:` rows (below), down to -56.3 ps at FF; one pin over the
transition limit, the ring clock's root buffer input (312.2 ps at SS
against 250 ps); 4 of 11,334 clock pins over the 60 ps clock-pin slew at
TT (65.2 ps); the top mutant draw (25 of 30). Failed: rtl, on the names of
flops of register arrays that synthesis widened into words, which the
final stage now renames to the RTL's (`scripts/array_names.py`); on the
renamed database, rtl and equiv pass (top-signoff-8n); and clocks, on the
pending row for port-register skew under which nothing failed any more,
now removed.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| requests from one port | 1,000 per 1,000 core cycles | 1,000 | bench, workload run |
| requests issued | 2,000 per 1,000 core cycles | 2,000 | bench, workload run |
| RTL lines and branches covered | 90% | 99.5% and 98.4% (top bench) | runs/top_signoff.rst, top-signoff-8 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30 (open, `signoff/pending`), 18 of 20 | runs/top_signoff.rst, top-signoff-8 |
| mutants caught, partition | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | runs/port_signoff.rst, eighth build (port-signoff-7) |
| partition size | 24,000 cells | 27,063 cells at depth 8 | port-signoff-7 (synthesis); runs/port_depth.rst |
| partition outline | 3:2 at 58% | 103.302 x 68.850 um core, 57.7% placed, 62.5% routed | runs/port_route.rst |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +28.1 ps, hold +5.6 ps | runs/port_signoff.rst, eighth build (port-signoff-7) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: rtl failed on widened arrays' flop names (passes on the renamed database, top-signoff-8n), clocks on a stale pending row; open: link-input hold (`tool:` rows), one pin over the transition limit, 4 clock pins over 60 ps at TT, mutants 25 of 30 | runs/top_signoff.rst, top-signoff-8 |
| lnk_clk insertion and skew | 350 ps, 80 ps | 171.0 ps, 47.9 ps at SS | runs/port_route.rst, eighth build (port-route-8) |
| partition share of core_clk insertion | about 100 ps | 89.1 to 121.1 ps at SS | runs/port_route.rst, eighth build (port-route-8) |
| hold buffers, partition | under 8% of cell area | 3.34% | runs/port_route.rst, eighth build (port-route-8) |
| SLVT cells, partition | under 25% | 0.7% | runs/port_route.rst, eighth build (port-route-8) |
| partition static IR drop | 0.5% (share of 2.5%) | 0.22% at 8.10 mW | runs/port_signoff.rst, eighth build (port-signoff-7) |
| top static IR drop | 2% (share of 2.5%) | 0.50% on VDD, 0.41% on VSS | runs/top_signoff.rst, top-signoff-8 |
| transition, top | 0.25 ns | one pin over: `clkbuf_0_ring_clk/A` at 312.2 ps at SS (open, `signoff/pending`) | runs/top_signoff.rst, top-signoff-8 |
| clock-pin slew at TT, top | 60 ps (sign-off's) | 4 of 11,334 pins over, up to 65.2 ps (bank 4's `word[105]` to `word[108]` registers; open, `signoff/pending`) | runs/top_signoff.rst, top-signoff-8 |
| port-register skew, top | 5% of the period, 62.5 ps (sign-off's) | 51.6 ps at SS, 41.0 ps at TT, 35.7 ps at FF (core_clk, 1,406 port registers) | runs/top_signoff.rst, top-signoff-8 |
| top outline | 4:1, channels of 10 um or less | 906.390 x 226.530 um die, 8.586 um channels | runs/top_place.rst |
| top placed setup at SS | within about 5% of 1,250 ps | -57.2 ps core_clk (17 endpoints, residence counts) | runs/top_cts.rst, "Thirteenth clock tree stage" |
| top after clock tree | setup at SS, hold at SS and FF | +10.0 ps setup, +14.6 ps hold at SS, +7.5 ps hold at FF, 2,249 hold buffers, estimated from placement | runs/top_cts.rst, top-cts-13 |
| core_clk tree before routing | 590 ps insertion, 100 ps skew, port registers within 62.5 ps | latest sink 567.5 ps at SS, 369.2 ps at FF, balanced latency 483.2 ps over 10,668 registers, estimated from placement | runs/top_cts.rst, top-cts-13 |
| top routed, flow's extraction, after the ECO rounds | setup at SS, hold at SS and FF | +11.2 ps setup at SS, +16.9 ps hold at SS, +10.1 ps hold at FF (core_clk), +9.9 ps (ring_clk); link clocks +664.8 ps setup, +10.6 ps hold at FF; 0 router violations | runs/top_route.rst, top-route-12e2 |
| top routed, flow's extraction, before the ECO rounds | setup at SS, hold at SS and FF | -21.0 ps setup at SS (2 SRAM write-data endpoints), +14.4 ps hold at SS, -3.1 ps hold at FF (2 endpoints); link clocks +664.4 ps setup, +7.8 ps hold at FF; 0 router violations | runs/top_route.rst, top-route-12 |
| flat timing, func and shift | setup at SS, hold at SS and FF | every slack met: core_clk +11.2 ps setup at SS, +5.6 ps hold at FF; link clocks +403.4 ps setup, +6.5 ps hold at FF; shift: setup +3,208.1 ps or more at SS, hold +5.6 ps at FF | `make -j2 flat-timing` on top-route-12e2, runs/top_route.rst |
| core_clk insertion through the partitions | 590 ps | 572.8 ps at SS, 392.6 ps at FF | flat timing on top-route-12e2; doc/skew_schedule.rst |
| core_clk skew, balanced sinks | 100 ps | 220.7 ps at SS, 158.6 ps at FF (open, `signoff/pending`) | flat timing on top-route-12e2; doc/skew_schedule.rst |
| lnk_clk insertion and skew, flat | 350 ps, 80 ps | 173.5 ps, 48.2 ps at SS | flat timing on top-route-12e2 |
| hold buffers, top | under 10% of cell area | 3.79% (5,845 buffers, 426.1 of 11,236.7 um2 at FF) | `make check-targets LEVEL=cxl_rx` on top-route-12e2 |
| SLVT cells, top | under 25% | 3.55% (2,955 of 83,219 cells) | `make check-targets LEVEL=cxl_rx` on top-route-12e2 |
| scan chains, top | every chain shifts, about 2,000 flops or fewer | 71 chains through both levels (58,338 flops) shift 64 bits each without error; longest 1,778 flops | `make scan-check LEVEL=cxl_rx` on top-route-12e2 |
| routing layers, top | signal and supply up to M7 | M7 (0 wire or supply shape above it) | `make check-targets LEVEL=cxl_rx` on top-route-12e2 |
| top utilization | reported, no limit | 40.9% with the macros counted as cells | runs/top_route.rst, top-route-12e2 |
| top size | about 54,000 own cells planned (40,000 locked as a ceiling) | 55,838 synthesized (11,334 flops), 83,243 after the ECO rounds with buffers | doc/specification.rst, Planned size; `build/cxl_rx/reports/synth_stat.txt` and runs/top_route.rst, top-route-12e2 |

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
flat-timing`), which finds the registers, stands in for it. On the twelfth run
it meets these paths with +26.4 ps at SS and +6.5 ps at FF (top-route-12e2).

The renames change instance names only: the renamed final DEF equals the
earlier one line for line once the renames are applied (compared by
script). Of top-signoff-8's checks, only the logic checks and gatesim were
run again on the renamed database (top-signoff-8n); the others read no
renamed name and were not run again. No full run has judged the renamed
database.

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
| `make finish LEVEL=cxl_rx_port` | clock tree, global routing with its repairs (`groute`), detailed routing (`route`), the hold ECO on the routed database (`eco`), the RTL's element names on the flops of register arrays that synthesis widened into words (`1_synth_names.v` and the final database), fill and GDS |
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
