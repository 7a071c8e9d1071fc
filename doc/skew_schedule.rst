Skew schedule of the top's core_clk tree
========================================

This note gives the top's skew schedule: which clock sinks the tree script
clocks away from the balanced latency on purpose, by how much, for which
path, and what the paths on both sides of each scheduled group gain and pay
for it. It also gives the routed clock arrivals that the schedule is judged
against. The clocking part of ``doc/specification.rst`` gives the tree's
plan and budgets.

The schedule
------------

The schedule is the file ``flow/cxl_rx/skew_schedule.tcl``. The clock tree
stage (``flow/stages/clock_tree.tcl``) reads it, and so does flat timing
(``scripts/flat_timing.tcl``), which measures each group on the routed
database. Each group names its clock pins by pattern, its offset at SS from
the balanced latency (positive is later), the path it serves and the
reason. The measured offset must lie within 20 ps of the planned one at SS
(``skew_schedule_tolerance``), and within 150 ps of the balanced latency at
every corner.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - planned offset at SS
     - path it serves
     - reason
   * - ``sram_clocks``
     - the 16 SRAM clock pins, ``u_queues/g_bank*.u_bank/u_sram_*/u_ram/clk``
     - +30 ps
     - address and write data from the write arbiter and the bank registers
       into the SRAMs' setup
     - the SRAMs' setup time and the write crossbar's depth make these the
       longest paths into the SRAMs, while the paths out of them, read data
       through SEC-DED into the bank output registers, end on registers
       that are balanced

No other sink is scheduled. The specification allows the top's input
buffers and the regional clock gates to be scheduled as well (clocking
section, "Useful skew"); neither is, because no path has yet asked for it.

Why the SRAMs are late
----------------------

The balancing trial on the seventh placement (runs/top_cts.rst, "Balancing
trials on the seventh placement") missed setup by 168.5 ps at SS before repair over 536 endpoints,
mostly SRAM write data. The stock tree had clocked the SRAMs about 33 ps
after the registers that launch into them; the balanced tree clocked them
about 24 ps before. Clocking the SRAMs 40 ps later in that trial recovered
43 ps of setup. The schedule keeps that offset by name, at +30 ps, so that
it no longer depends on where a builder happens to hang the SRAMs.

Each sink pulled late spends the insertion cap: at +30 ps on a balanced
latency near 480 ps at SS, the SRAM pins stay near 510 ps, under the 590 ps
cap with the 5% late derate (562 ps before it). Setup into the SRAMs gains
the 30 ps and hold into them at FF pays it; setup out of them, read data
into the bank output registers, pays it, and hold out of them gains it.

What justifies the offset
-------------------------

Flat timing (``make flat-timing``) reports for each scheduled group, in
``clocks.txt`` of each session, the worst path into the group and the worst
path out of it: setup at SS and hold at FF, each with its slack and with the
slack it would have without the offset (the offset taken off the group's
clock arrival). ``make schedule-table SCHEDULE_RUN=NAME`` turns the func
sessions at SS and FF into ``doc/skew_schedule_table.rst``, a generated
table that names the run and the checkout and that this note includes once
a final routed database of the designed tree exists. The table holds:

- for ``core_clk`` and each ``lnkN_clk``, at SS and FF: the sinks and how
  many are balanced, the earliest and latest balanced sink, the skew over
  the balanced sinks against 100 ps (80 ps for the link clocks), and the
  largest insertion from the top's pin through the partitions against
  590 ps (350 ps for the link clocks);
- for each group, at SS and FF: the balanced latency, the planned offset,
  the measured offset (median and range over its pins), the worst path into
  and out of the group with and without the offset, and the number of port
  registers in the group;
- the start and end of each of those worst paths.

``make test-schedule-table`` cuts the path out of the group from a report
and checks that the generator then stops; it runs in ``make signoff``.

Routed arrivals
---------------

The table below is generated from the flat timing of the twelfth run's
final database after its two ECO rounds (top-route-12e2, runs/top_route.rst).
The SRAM clock pins arrive 39.0 ps after the balanced latency at SS
(median; +13.2 to +59.1 ps) against the planned +30 ps, and the worst path
into them, a write-data pin of bank 1, meets setup by 11.2 ps, which it
would miss by 27.8 ps without the offset. Hold into the SRAMs at FF keeps
11.0 ps. The insertion cap is met (572.8 ps at SS); the skew over the
balanced sinks is not (220.7 ps at SS, 158.6 ps at FF, against 100 ps), an
open item in ``signoff/pending``: it comes from the top's own registers,
the bank word registers behind the SRAMs latest and the channel data
registers earliest, not from the scheduled group.

.. include:: skew_schedule_table.rst

Port registers are never scheduled
----------------------------------

Port registers are kept out of every group in two ways. Flat timing, which
reads both levels' netlists flat, finds each register that a top input
reaches or that reaches a top output, tracing through the partitions'
pins (``port_registers`` in ``scripts/flat_procs.tcl``), and fails if any
of them is in a group (the last column of the group table).
``make test-flat-schedule-port`` runs flat timing with a schedule that
names the credit manager's occupancy registers, and checks that it then
fails with "occupancy port registers"; it runs in ``make signoff``. The one
group in the schedule names SRAM clock pins only, and an SRAM is no port
register.
