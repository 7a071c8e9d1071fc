Top sign-off
============

The top's first sign-off runs are of the routed database without its timing
ECO (``make views LEVEL=cxl_rx THREADS=8 ECO=0``, runs/top_route.rst, third
run), with the partition's signed-off views. They ran as two runs side by
side, each with its own output folder, so that the DRC deck, which is most
of a run at the top, does not hold back the rest:

- ``signoff run signoff/cxl_rx.toml --only project,function,logic,layout,timing --record --out build/signoff/top_main``
- ``signoff run signoff/cxl_rx.toml --only decks --out build/signoff/top_decks``

Together they hold every check of a full run. Neither ended with a verdict
in this session; what follows is what their logs and reports showed.

Checks that had passed
----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 182 s
            note: cells inside cxl_rx_port are not counted
    PASS  design       14 of 14 items passed, 213 s
    PASS  structure    6 of 6 items passed, 256 s
    PASS  bench        24 of 24 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 304 s
            note: compared only with scan_en = 0
    PASS  coverage     3 of 3 items passed, 312 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  placement    4 of 4 items passed, 760 s
    PASS  rtl          6 of 6 items passed, 914 s
            note: compared only with scan_en = 0

The mutant run lists six survivors, among them an inverted term in
``rtl/credit_manager.sv`` line 110 (the logic of ``u_credit.overflow``), a
reset stuck inactive in ``rtl/queue_control.sv`` line 160, and
``link_busy`` stuck at 1 in ``rtl/port_flush.sv`` line 129. They are listed
here; the benches have not yet been extended for them.

Timing, partial
---------------

The timing sessions of func SS and TT had ended. At func SS the reports
(``build/signoff/top_main/timing/func/SS``) show:

- setup: -20.0 ps and -9.7 ps at the write data of bank 0's low SRAM, from
  ``u_queues/u_control/tail[0][1]_reg``, as in the flow's and flat timing;
  the ECO repairs these, but its routing has not run;
- hold: 40 paths in the report miss, down to -48.5 ps, all from a
  ``lnkN_flit`` input into ``u_portN``. They count from the link clock's
  ideal edge against the partition model's 47.2 ps hold at its pin, the
  cause of the ``tool:`` rows in signoff/pending. Flat timing meets the
  same inputs at +27.0 ps at SS.

DRC, partial
------------

The DRC deck runs on 419 windows of the merged GDS. The decks run ended
without a verdict after 15 windows: the kernel stopped its sign-off process
for want of memory at 13:48, when that process alone held 20.8 GB beside the
other run, flat timing and the views. The decks run needs the machine to
itself. The 15 windows that had ended hold 10,563 markers, mostly via enclosure and metal spacing::

    V5.M6.AUX.2    4,603
    V4.M5.AUX.2    2,558
    M4.S.5         1,584
    V2.M3.AUX.2    1,263
    M5.S.5           320

The first window's markers lie at about x 477 to 489 um, y 109 to 118 um,
in the middle of the band. Read against the partition's full run
(runs/port_signoff.rst), whose DRC passed with 13,368 markers in 15 rules
that stock blocks also break and that ``signoff`` does not judge, these
rules are among those 15, and the markers sit on the power grid's via
stacks from M2 to M5, which the partition's grid has in the same form. They
are therefore not taken as faults of the top's own wiring; only a decks run
that ends, on the machine alone, gives the verdict. The 15 windows ran side
by side in about 3.5 minutes; at that pace the 419 windows take about 100
minutes.

Full run on the fifth routing run
---------------------------------

``signoff run signoff/cxl_rx.toml --record -j 12 --out build/signoff/cxl_rx``
ran in full (top-signoff-2; the partial runs above are the first) on the
fifth routing run (``ECO=0``, runs/top_route.rst), with
the partition's third build, in one run with the machine to itself apart
from the views, flat timing and the target checks. Its results, as printed:

::

    PASS  lock, size, design, structure, bench, equiv, coverage, gatesim,
          mutants, rtl, placement, lvs, power, drc, grid, parasitics, corners
    N/A   frozen, rebuilt, antenna
    FAIL  crossings    7 of 9 items passed, 1090 s
    FAIL  electrical   13 of 19 items passed, 8518 s
    FAIL  slack        36 of 43 items passed, 8520 s
    FAIL  ir           0 of 2 items passed, 9297 s

The DRC deck passed (3 of 3 items, 5,522 s into the run), as did LVS (7 of
7). Each failure:

- crossings: ``core_rst_n`` and ``lnk*_rst_n`` reach the partitions' reset
  pins, which are no flip-flops; their first synchronizer stage is inside
  the partition. ``signoff/cxl_rx.toml`` now takes those pins as crossings
  of scheme ``other`` with that reason, and ``signoff run
  signoff/cxl_rx.toml --only crossings --out build/signoff/top_crossings``
  then passed, 9 of 9, with the entry printed as not verified.
- electrical: 101 pins at SS, 22 at TT and 21 at FF are over the 0.25 ns
  transition limit, in both modes, up to 0.336 ns at
  ``u_queues/g_bank[7].u_bank/_0864_/C``, 0.322 ns at the
  ``ha_rsp4_valid[3]`` output, 0.303 ns at ``u_port4/scan_in[5]`` and 0.295
  ns at ``sram_clock_buffer_12/A``. The flow repairs slew at global route
  only.
- slack: setup is met in every mode and corner (+1.7 ps at func SS, as in
  the flow and flat timing). Hold misses at the 4,200 ``lnkN_flit`` inputs
  into the partitions, -48.7 ps at SS, -55.7 ps at TT and -59.1 ps at FF,
  counted from the link clocks' ideal edges (the ``tool:`` rows in
  signoff/pending; flat timing meets them). At FF there are also the 27
  core_clk hold misses of the flow's extraction, down to -24.0 ps, which
  the stopped ECO repairs. The row for the third run's setup miss no longer
  has anything under it and was removed.
- ir: static drop is 2.56% on VDD (17.9 mV at
  ``clkbuf_4_8__f_core_clk_regs``) and 6.54% on VSS (45.8 mV at
  ``input4574``, at the die's south-east corner) against 2%, with ideal
  supplies on the 95 M7 pin shapes of each net.

Power passed, 12 of 12 items. The mutant run lists the same survivors as
before (README, "Known weaknesses").

When this record was written, 2 h 58 min into the run, it had not printed
its verdict: an audit session of the func SS timing had run for 22 minutes,
and macros, routing, clocks, sdc, constrained, exceptions, levels, goals and
faults had not printed. Their results, the verdict and ``runs/signoff.csv``
(written by ``--record`` at the end) are not in this record.

The session ended before the run did, and the run ended with it, so it
never printed its verdict and ``runs/signoff.csv`` got no rows from it. In
the next session, ``signoff run signoff/cxl_rx.toml -j 4 --only
macros,routing,clocks,sdc,constrained,exceptions,levels,goals,faults --out
build/signoff/top_rest`` was started on the same database for the checks
that had not printed; it was stopped after 46 minutes, before it had
printed any, to leave memory to the ECO's detailed route
(runs/top_route.rst, "Fifth run, ECO"). The machine was then replaced,
and this database, its sign-off folder and its voltage files went with it.

IR drop, traced
---------------

The voltage files of the ``ir`` check (``build/signoff/cxl_rx/ir/VSS.voltage.csv``
and ``VDD.voltage.csv``) were read by row. Every point over 2% lies on one
of two rails:

- VSS: 1,367 points over 14 mV, all on the rail at y = 3.24 um, the top
  rail of the strip of port buffer rows under the partitions. The rails
  below it, at 1.08 to 2.70 um, stay under 0.3 mV. The worst points are
  between x = 0 and 100 um and between 800 and 906 um, the two ends of the
  strip, where no channel between partitions is near.
- VDD: 230 points over 14 mV, all on the rail at y = 76.41 um, the first
  rail above the partitions, between x = 500 and 550 um. The rails at 75.87
  and 76.95 um stay under 2.4 mV.

A look at the routed database (``5_2_eco.odb`` of the fifth run) gives the
cause. The strip's VSS M5 straps end at y = 2.723 um, with their last via
stack on the 2.70 um rail; the 3.24 um rail is the edge of the partitions'
1.08 um halo, and pdngen, which ends the core grid's straps at the halo,
gives it no via stack under any partition. The VDD straps above the
partitions start at 76.927 um in the same way, one rail short of the
76.41 um rail, which is the halo's upper edge. Each of those rails is fed
only through its 18 nm M1 and M2 followpins from the channels between
partitions, up to 110 um away.

The ECO stage now connects such rails (``flow/stages/edge_rails.tcl``): a
core M5 strap that ends one rail pitch short of a followpin of its own net
is extended onto it, and its last via stack, M2 to M5 with its M3 fill, is
copied there. On the fifth run it extended 440 straps: 184 onto the VSS
rail at 3.24 um, 184 onto the VDD rail at 76.41 um, 64 onto the VSS rail at
130.68 um under the SRAM row's halo, and 8 at the ends of the SRAM row.

Full run on the seventh routing run
-----------------------------------

``signoff run signoff/cxl_rx.toml --record -j 10 --out build/signoff/cxl_rx_r7``
was started in full (top-signoff-3) on the seventh routing run after its
ECO (runs/top_route.rst), with the partition's fifth build, beside flat
timing, the target checks and the scan shift. Its results, as printed:

::

    PASS  lock, size, design, structure, bench, equiv, coverage, gatesim,
          mutants, rtl, crossings, lvs, grid, drc, placement, parasitics,
          corners, power
    N/A   frozen, rebuilt, antenna

DRC (3 of 3 items) and LVS (7 of 7) passed on the seventh run's GDS, as did
crossings, 9 of 9, with the partitions' reset pins taken as crossings of
scheme ``other``. The mutant run lists the same survivors as before
(README, "Known weaknesses"). Power passed, 12 of 12 items.

When this record was written, 1 h 44 min into the run, electrical, slack,
ir, macros, routing, clocks, sdc, constrained, exceptions, levels, goals
and faults had not printed, and an audit session of the func SS timing had
run for 31 minutes. The run has no verdict here, ``runs/signoff.csv`` got
no rows from it, and the ``tool:`` rows for the link inputs' hold were not
tried again. The log of the ``ir`` check's VDD session
(``build/signoff/cxl_rx_r7/ir/VDD.log``), read by hand, gives a worst
static drop of 4.25 mV, 0.61% on VDD, against 2.56% on the fifth run
before the rails along the halo edges were connected; the check had not
printed its own figure, and the VSS session had not started.

Eighth run, sign-off in parts
-----------------------------

The seventh run's database went with the replaced machine before its full
run printed a verdict, and a full run of the top takes longer than a
rebuild leaves in a session. The eighth routing run (runs/top_route.rst)
was therefore judged by ``signoff run signoff/cxl_rx.toml --only GROUPS``
in parts (top-signoff-4), each with its own ``--out``, side by side on
``6_final.odb`` and ``6_final.gds`` after the ECO, with the partition's
sixth build:

- ``--only function -j 3 --out build/signoff/cxl_rx_r8_function``, started
  before the final stage;
- ``--only project,logic,gatesim -j 2 --out build/signoff/cxl_rx_r8_logic``;
- ``--only timing -j 5 --out build/signoff/cxl_rx_r8_timing``;
- ``--only layout -j 3 --out build/signoff/cxl_rx_r8_layout``;
- ``--only decks -j 3 --out build/signoff/cxl_rx_r8_decks``.

Runs with ``--only`` are no sign-off and give no verdict, and none of them
was run with ``--record``. Their results, as printed:

::

    PASS  design, bench, coverage, mutants          (function run)
    PASS  lock, size, structure, equiv, crossings,
          rtl, gatesim, levels                       (logic run)
    N/A   frozen, rebuilt, faults
    ERROR goals, record                              (logic run)
    PASS  parasitics, corners                        (timing run)
    OPEN  electrical   13 of 19 items passed
    FAIL  slack        35 of 42 items passed
    PASS  placement, grid, macros, power, routing    (layout run)
    N/A   antenna
    FAIL  ir           2 of 3 items passed
    PASS  lvs          7 of 7 items passed           (second decks run)

The function run's own gatesim failed for want of ``6_final.odb``, which
did not yet exist; the logic run ran it again on the final netlist and it
passed, 24 of 24. Goals and record are errors of the split alone: goals
reads the bench's figures, which only the function run measured, and
record compares with rows of ``runs/signoff.csv`` that only a full run
with ``--record`` writes. Each failure:

- slack: setup misses at func SS by -22.5 ps at one endpoint, bank 7's read
  into ``u_queues/g_bank[7].u_bank/uncorrected_reg`` (the ECO's setup miss,
  a new row in signoff/pending). Hold misses at the 4,200 ``lnkN_flit``
  inputs into the partitions, -48.5 ps at SS, -55.7 ps at TT and -59.1 ps
  at FF in both modes, counted from the link clocks' ideal edges: the
  ``tool:`` rows, tried again with signoff 1.6d and failing as before,
  while flat timing meets the link clocks (+5.1 ps at FF). At FF (and two of
  them at TT) the items also hold the three core_clk scan connections that
  the ECO left, down to -8.7 ps, as on the flow's extraction and in flat
  timing.
- electrical: 2 pins over the 0.25 ns transition limit at SS and TT and 1 at
  FF, in both modes: the partition pin ``u_port4/scan_in[5]`` (0.308 ns at
  SS) and the ``ha_rsp4_valid[3]`` output (0.297 ns). The fifth run, without
  an ECO, had 101 at SS. The item is open under its pending row.
- ir: both drops pass, 3.83 mV (0.55%) on VDD and 3.62 mV (0.52%) on VSS
  against 2%, with ideal supplies on the 95 M7 pin shapes of each net; the
  check fails only the pending row ``cxl_rx:ir:drop/*``, under which nothing
  fails any more, and that row was removed. The fifth run, before the ECO
  connected the rails along the halo edges, gave 2.56% and 6.54%.

Routing passed, 5 of 5 items, for the first time at the top: 0 of 94,013
signal nets open, 0 shorts, 0 violations of the technology LEF's rules and
nothing above M7 (75 minutes into the layout run). Power passed, 12 of 12
items: 166.6 mW on the workload, 149.7 mW of it in macros, with each
partition counted at the 8.128 mW of its own run. Crossings passed 9 of 9, levels 1 of 1 (the partition's
run port-signoff-5), and the mutant run lists the same survivors as
before (README, "Known weaknesses").

The decks run was stopped by the kernel for want of memory 15 minutes in,
after 9 of its 419 DRC windows: its own process had grown to 26.9 GB beside
the other runs. Once the layout run had ended, ``signoff run
signoff/cxl_rx.toml --only decks -j 8 --out build/signoff/cxl_rx_r8_decks2``
started again (04:06 UTC). It passed LVS, 7 of 7 items in 1,098 s, on the
eighth run's GDS (metal and vias traced to the cells' pins, as the kit has no
LVS deck; the SRAMs and partitions taken at their LEF pins). Its DRC had
ended 151 of 419 windows when this was recorded, 31 minutes in, and had not
printed; DRC of the eighth run's GDS is therefore not measured here, and the
seventh run's GDS passed it (above). Nor had the timing run printed clocks,
sdc, constrained and exceptions: its audit session of the func SS timing
had run for 74 minutes.

Eighth run, full sign-off run
-----------------------------

The eighth run's ``build/`` was kept on the same machine, so ``signoff run
signoff/cxl_rx.toml --record -j 14 --out build/signoff/cxl_rx_full`` ran in
full on the eighth run's final database and GDS after its first ECO round
(top-signoff-5), with the partition's sixth build and its run
port-signoff-5, from 04:54 UTC. The second ECO round (runs/top_route.rst)
ran beside it: it wrote only its own stage's files in ``build/cxl_rx``, and
its final stage ran in a folder of its own, so the run's files stayed as
they were. As printed:

::

    PASS  lock, size, structure, design, bench, equiv, coverage, gatesim,
          mutants, rtl
    PASS  lvs          7 of 7 items passed, 2230 s
    PASS  crossings    9 of 9 items passed, 2896 s
    PASS  placement    4 of 4 items passed, 3459 s
    PASS  drc          3 of 3 items passed, 3801 s
    PASS  grid         7 of 7 items passed, 4310 s
    PASS  power        12 of 12 items passed, 4604 s
    PASS  parasitics, corners
    OPEN  electrical   13 of 19 items passed, 4911 s
    OPEN  slack        35 of 42 items passed, 4912 s
    PASS  exceptions   3 of 3 items passed, 13117 s
    FAIL  clocks       13 of 16 items passed, 13117 s
    PASS  constrained, sdc, macros
    PASS  ir           2 of 2 items passed, 13645 s
    PASS  routing      5 of 5 items passed, 14781 s
    PASS  levels, goals
    N/A   frozen, rebuilt, antenna, faults
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cxl_rx (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It is the first run of the top that printed a verdict, and the first in
which every check of the timing group printed. It ended at 09:04 UTC, 4 h 10
min after it started. The single-threaded audit sessions of the shift and
func modes at SS took 67 and 59 minutes; the routing check's tile sessions
waited for the other checks' slots.

- slack and electrical: open, each failing item under its pending row: the
  first round's setup miss (-22.5 ps at bank 7's read), the link inputs'
  hold (``tool:`` rows, -48.5 ps at SS, -55.7 ps at TT and -59.1 ps at FF
  at the 4,200 ``lnkN_flit`` inputs, tried again with signoff 1.6d and failing
  as before), the three scan connections at FF, and 2 pins over the
  transition limit.
- clocks: three items fail that no earlier run of the top had printed, and
  that stand in no pending row:

  - ``port_skew/func/SS/core_clk``: the registers on port paths must be
    clocked within 5% of the period (62.5 ps) of their mean; 119 of the
    1,404 are not, the worst ``u_credit/occupancy[34]_reg`` at 560.3 ps
    against a mean of 483.9 ps (+76.4 ps);
  - ``slew/func/TT`` and ``slew/shift/TT``: clock-pin slew at TT must be 60 ps
    or less; 72 of 11,077 clock pins are over, the worst
    ``u_queues/g_head[7].u_head/entry[0][65]_reg/CLK`` at 80.9 ps.

  Both follow from the core_clk tree that the pending row
  ``cxl_rx_core_clk_insertion`` (now ``cxl_rx_core_clk_skew``) describes, and neither ECO round changes
  a clock net that these pins hang on.
- DRC passed on 419 of the die's 2,093 windows, the run's own sample
  (``--seed`` draws others), with 159,389 markers in 17 rules that stock
  blocks break too and that it does not judge. LVS passed, metal and vias
  traced to the cells' pins (the kit has no LVS deck).
- ir: 0.55% on VDD and 0.52% on VSS against 2%, static, with ideal
  supplies on the 95 M7 pin shapes of each net. Power passed, 12 of 12:
  166.6 mW on the workload.
- routing: 0 opens and 0 shorts, as in the layout run of top-signoff-4.
  Levels passed on the partition's run port-signoff-5, and goals on the
  bench's figures (1,000 requests per 1,000 cycles from a port, 2,000
  issued).
- record: the run wrote the top's first 18 rows of ``runs/signoff.csv``
  (setup -22.5 ps, hold -59.1 ps, 166.638 mW, 53,727 synthesized cells),
  which later full runs are compared with.

The two clocks items were added to signoff/pending with their figures
once the run had ended; the run itself found them in no row, hence FAIL
and not OPEN.

Eighth run, second ECO round, timing in part
--------------------------------------------

The second ECO round's final database and GDS (top-route-8e2) were judged
in their own folder by ``signoff run signoff/cxl_rx.toml -D top=FOLDER
--only parasitics,slack,electrical -j 4 --out
build/signoff/cxl_rx_r8e2_timing`` (top-signoff-6), with the pending rows of
the first round. A run with ``--only`` gives no verdict. As printed:

::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row cxl_rx:electrical:slew/*: remove the row
    FAIL  slack        36 of 43 items passed
            fail pending/setup/func/SS: nothing fails under the pending row cxl_rx:slack:setup/func/SS: remove the row
            fail hold/func/SS, hold/shift/SS: -48.5 ps, lnk4_flit[54] to u_port4/lnk_flit[54]; 4200 of 27579 endpoints miss
            fail hold/func/TT, hold/shift/TT: -55.7 ps, 4200 endpoints
            fail hold/func/FF, hold/shift/FF: -59.1 ps, 4200 endpoints

So in ``signoff`` too the round met setup (+39.8 ps at func SS, the
flow's figure) and left no pin over the transition limit, and the only hold misses are the 4,200 link inputs of the
``tool:`` rows; the three scan connections no longer miss at TT or FF. The
two rows under which nothing fails were removed from signoff/pending, and
the hold rows now describe the link inputs alone. Clocks, the audits and
the other groups were not run on this database; its clock nets are those
of the first round, whose clocks check fails (above).

The same command was run again with the new rows (``--out
build/signoff/cxl_rx_r8e2_timing2``, -j 8, 29 min)::

    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        36 of 42 items passed
    SIGNOFF PARTIAL cxl_rx (not signed off): 2 passed; open: slack

Each failing slack item is a link-input hold item under its ``tool:`` row.

Twelfth run, in parts (top-signoff-7)
-------------------------------------

The twelfth run's final database, GDS and views after its second ECO round
(top-route-12e2, runs/top_route.rst), with the partition's eighth build and
its run port-signoff-7, were judged by three ``signoff run
signoff/cxl_rx.toml --only ...`` runs side by side from 01:53 UTC, each
with its own ``--out``, since a full run of the top takes about four hours.
A run with ``--only`` gives no verdict that signs off.

Timing (``--only parasitics,corners,slack,electrical -j 6 --out
build/signoff/top_timing``, 35 min). As printed, with the pending rows'
reasons cut::

    PASS  parasitics   3 of 3 items passed, 2101 s
    FAIL  electrical   13 of 19 items passed, 2101 s
            fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clk/A 0.3122 ns (at most 0.25)
            fail slew/func/TT: 1 pins over; worst clkbuf_0_ring_clk/A 0.2802 ns (at most 0.25)
            fail slew/func/FF: 1 pins over; worst clkbuf_0_ring_clk/A 0.2671 ns (at most 0.25)
            fail slew/shift/SS, TT, FF: the same pin
    OPEN  slack        36 of 42 items passed, 2102 s
            fail hold/func/SS: -0.048154 ns (at least 0), lnk5_flit_valid to u_port5/lnk_flit_valid; 4200 of 28091 endpoints miss
            fail hold/func/TT: -0.053678 ns, 4200 endpoints
            fail hold/func/FF: -0.056321 ns, lnk4_flit[9] to u_port4/lnk_flit[9]; 4200 endpoints
            fail hold/shift/SS, TT, FF: the same
    PASS  corners      11 of 11 items passed, 2102 s
    figures: period_ns=1.25 setup_slack_ns=0.011214 hold_slack_ns=-0.056321

- slack: setup is met in both modes at every corner, +11.2 ps at func SS
  (the flow's figure). The shift mode is timed with the 5 ns scan budgets.
  The only hold misses are the 4,200 link inputs of the ``tool:`` rows,
  tried again with signoff 1.6d and failing as before (-48.2, -53.7 and
  -56.3 ps at SS, TT and FF, where the eighth run gave -48.5, -55.7 and
  -59.1 ps); flat timing of both levels meets them (+26.4 ps at SS, +6.5 ps
  at FF, runs/top_route.rst).
- electrical: one pin over the 0.25 ns transition limit, the input of the
  ring clock's root buffer. The ``ring_clk`` port stands on the die's left
  edge (x 0, y 90.5 um, M4) and ``clkbuf_0_ring_clk`` at (309.7, 144.7) um
  (read from the second round's database), so the port's driver sees over
  360 um of wire. The flow's electrical repair leaves clock nets alone and
  both ECO rounds reported this one pin left. It stands in
  ``signoff/pending`` (``cxl_rx:electrical:slew/*``) since this run;
  closing it needs a buffer beside the port ahead of the tree, in the clock
  tree stage, and the level routed again.

Layout (``--only placement,macros,grid,routing,power,ir,lvs,levels,goals
-j 4 --out build/signoff/top_layout``, started after the target checks at
02:10): placement (4 of 4), grid (7 of 7), power (12 of 12; each partition
counted with the 8.095 mW of port-signoff-7), macros (11 of 11) and LVS (7
of 7, metal and vias traced to the cells' pins, the kit having no LVS deck)
passed by 02:47, and ir (2 of 2: 0.50% on VDD and 0.41% on VSS, static,
with ideal supplies on the 95 M7 pin shapes of each net, from
``build/signoff/top_layout/ir/*.log``) at 03:10; routing, levels and goals
had not printed when this was recorded at 03:12.

Clocks (``--only clocks,sdc,constrained,exceptions -j 4 --out
build/signoff/top_clocks``, started after flat timing at 02:05): its six
timing sessions ended by 02:40, and its single-threaded audit sessions
(about an hour each on the eighth run) were running when this was
recorded, so clock-pin slew at TT, port-register skew, the SDC, constrained
and exceptions checks have no figure on the twelfth run here. DRC, the
function and logic checks on the final netlist and the record were not run.

Twelfth run, full run (top-signoff-8)
-------------------------------------

``signoff run signoff/cxl_rx.toml --record -j 14 --out
build/signoff/cxl_rx`` judged the twelfth run's final database, GDS and
views after its second ECO round (top-route-12e2), with the partition's
eighth build (port-signoff-7), from 03:32 UTC. Most of its 4 h 12 min went
to two single-threaded audit sessions of the SDC (func SS 72 min, shift
SS 72 min) and to the routing check's strips. As printed, with the
pending rows' reasons cut::

    PASS  lock, size, structure, equiv, design, bench, coverage, gatesim,
          crossings, placement, drc, lvs, grid, macros, parasitics,
          corners, power, exceptions, constrained, sdc, ir,
          routing, levels, goals
    N/A   rebuilt, frozen, antenna, faults
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    FAIL  rtl          4 of 6 items passed, 430 s
            fail registers: 424 of 10906 registers' next states differ from the RTL: u_credit.room[1][0], ...
            fail macros: 992 of 5728 macro inputs differ from the RTL: u_queues.g_bank[7].u_bank.u_sram_low.u_ram/addr_in[0], ...
            note: 404 registers of the RTL have no partner: u_queues.u_residence.current_count[7][7], ...
            note: 404 registers of the final netlist have no partner: u_credit.outstanding[0][0], u_credit.outstanding[0][10]_reg, ...
    OPEN  mutants      1 of 2 items passed, 452 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  electrical   13 of 19 items passed, 4001 s
            fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clk/A 0.3122 ns (at most 0.25)
            fail slew/func/TT, FF and shift/SS, TT, FF: the same pin, 0.2802 ns at TT, 0.2671 ns at FF
    OPEN  slack        36 of 42 items passed, 4001 s
            fail hold/func/SS: -0.048154 ns (at least 0), lnk5_flit_valid to u_port5/lnk_flit_valid; 4200 of 28091 endpoints miss
            fail hold/func/TT: -0.053678 ns, 4200 endpoints
            fail hold/func/FF: -0.056321 ns, lnk4_flit[9] to u_port4/lnk_flit[9]; 4200 endpoints
            fail hold/shift/SS, TT, FF: the same
    FAIL  clocks       14 of 17 items passed, 12960 s
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row cxl_rx:clocks:port_skew/func/SS/core_clk: remove the row
            fail slew/func/TT: 65.175 ps (at most 60), u_queues/g_bank[4].u_bank/word[105]_reg/CLK; 4 of 11334 pins over
            fail slew/shift/TT: the same
    figures: ... synth_cells=55814 cell_area_um2=11237 wire_length_um=1.3585e+06 power_mw=167.77
             period_ns=1.25 setup_slack_ns=0.011214 hold_slack_ns=-0.056321 timed_endpoints=67374
    SIGNOFF FAIL cxl_rx (not signed off): 24 passed; failed: rtl, clocks; open: mutants, slack, electrical

What each failure is:

- rtl: the check pairs the final netlist's registers with the RTL's by
  name. Synthesis (OPT_MEM_WIDEN, 24 arrays in the synthesis log) merges
  the elements of small register arrays into wide words and names the
  flops after the words, so that ``u_credit/room[1][0]_reg`` holds element
  2 of ``room`` and ``u_credit/outstanding[0][10]_reg`` bit 4 of element 1;
  404 registers found no partner and 424 registers' next states, and 992
  SRAM inputs fed from them, could not be proved. It is a fault of the
  netlist's names, not of its logic: equiv (final netlist against the
  synthesised one) and gatesim (the bench on both netlists) passed. The
  final stage now gives those flops their RTL element names (commit
  3d2c2c3, ``1_synth_names.v`` for the synthesised netlist, and the same
  renames on the routed database before fill), and sign-off compares the
  netlists under these names (``synth = "$top/1_synth_names.v"``).
  Run on the twelfth run's database through the new final stage (4,531
  flops renamed; a copy of the build, ``build/cxl_rx_r12n``), ``--only
  logic,gatesim`` (top-signoff-8n, below) passes rtl (6 of 6) and equiv.
- mutants: the five survivors of the pending row and of the README's
  Known weaknesses, as before.
- electrical: the ring clock's root buffer input, as in top-signoff-7.
- slack: only the 4,200 link inputs of the ``tool:`` rows, as in
  top-signoff-7; setup is met in both modes at every corner.
- clocks: port-register skew now passes (51.6 ps at SS, 41.0 ps at TT, 35.7 ps
  at FF on ``core_clk`` over 1,406 port registers, against 62.5 ps), so
  its pending row
  (``cxl_rx:clocks:port_skew/func/SS/core_clk``, from the eighth run) is
  removed. Clock-pin slew at TT fails at 4 of the 11,334 clock pins,
  bank 4's ``word[105]_reg`` to ``word[108]_reg`` at 63.8 to 65.2 ps
  (``timing/func/TT/sta.tsv``), where the eighth run had 72 pins up to
  80.9 ps. The four are the only sinks of
  ``clknet_4_5__leaf_u_queues/g_bank[4].u_bank/gated_clk``, whose
  ``BUFx16f`` leaf buffer stands at (453.1, 136.4) um, about 25 um right
  of and 22 um below them (read from ``6_final.def``). The pending row
  ``cxl_rx:clocks:slew/*`` carries these figures.

DRC passed on 419 of the die's 2,093 windows that the deck drew, with
157,438 markers in 17 rules that stock blocks break too, not judged; LVS
traced the GDS's metal and vias to the cells' pins (the kit has no LVS
deck). Static IR drop passed (2 of 2).

The renamed database (top-signoff-8n)
-------------------------------------

The final stage with the array renames was run on a copy of the twelfth
run's build (``make finish LEVEL=cxl_rx BUILD=build/cxl_rx_r12n
THREADS=8``, stamps of the earlier stages unchanged, about 15 min). Its DEF is
the earlier final DEF line for line once the 4,531 renames are applied to
the earlier one (compared by script, sorted lines), so only instance names
changed. ``signoff run CONFIG --only logic,gatesim -D top=build/cxl_rx_r12n -j 3``,
with CONFIG a copy of signoff/cxl_rx.toml whose ``synth`` entry names
``1_synth_names.v`` (the entry that the configuration now has), as
printed::

    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    6 of 6 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  crossings    9 of 9 items passed, 232 s
    PASS  rtl          6 of 6 items passed, 285 s
    PASS  gatesim      24 of 24 items passed, 427 s
    figures: synth_cells=55814

A run with ``--only`` gives no verdict. The other checks of top-signoff-8
were not run again on the renamed database; they read no instance name
that the renames change (no pattern in signoff/cxl_rx.toml or the SDC
names a renamed array). The partition has no widened array: its final
stage with the renames (0 flops) wrote the same database and DEF byte for
byte as its eighth build (compared with cmp on a copy), so its views were
not written again.
