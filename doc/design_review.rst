Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows DR1 to DR11
are the faults found then. Rows C1 to C5 come from a second reading of the revised
plan. Every fix below is in ``doc/specification.rst`` or ``doc/interface.rst``. The
table names the test or run that covers each case and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 28 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR1
     - Credits sent as one-cycle pulses on ``core_clk`` can fall between two
       samples of the 2 ns link clock, so the port loses credits and stops at 32
       outstanding. Retimed to one pulse per link cycle the port is held to 0.625
       requests per core cycle, and a credit register in the band, about 640 um
       from ``lnk0_req_credit``, misses the 800 ps budget.
     - high
     - The partition keeps a running count of credits on ``core_clk``, crosses it
       in Gray code and sends 0 to 3 credits per link cycle from a ``lnkN_clk``
       register at its south edge. The link side's balance uses the same count.
     - ``workload`` (``port_requests_per_kcycle``), the bench check that credits
       granted equal requests received plus credits held by the port model, port
       budgets in sign-off timing
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI; the partition's port budgets pass its sign-off timing, the top's are open
   * - DR2
     - A core reset alone clears the read pointer of a FIFO whose write pointer
       stands at 13, so 13 old requests are issued again. Clearing the write
       pointer on a link reset changes several Gray bits at once.
     - high
     - No crossing pointer or count is reset from one side alone. A reset starts a
       flush in which the reader discards its entries and takes the stable
       synchronized write pointer, and both sides leave through a handshake. This
       covers the request lanes, the response FIFO and the credit count.
     - ``core_reset`` and ``link_reset`` in mid-traffic with the scoreboard failing
       on any lost, repeated or invented request or response, the Murphi message
       model with resets
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI; the message model passed when last run (``doc/models.rst``)
   * - DR3
     - Port 5 is reset with requests in its output stage and in the top's input
       buffer. Its outstanding count is zeroed, their returns then wrap it, and the
       port is never eligible again. After a core reset alone the device still
       holds 32 credits while the count restarts at zero, so 64 requests can be in
       flight.
     - high
     - The count is cleared only after the port's output stage and input buffer
       have drained. Credits in flight toward the port are discarded in the flush.
       Counters saturate and flag an error. A core reset lowers every
       ``lnkN_rx_ready``, which voids the device's credits.
     - ``link_reset`` with requests in the input buffer, ``core_reset`` with
       credits held by the port model, both checking the count afterwards
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI
   * - DR4
     - Credit returns sent while our synchronized core reset is still active are
       lost, credits held before a core reset alone never come back, and a flit in
       the first link cycle after ``lnkN_rst_n`` rises is dropped with its
       responses.
     - high
     - Registered ``lnkN_rx_ready`` and ``ha_rx_ready`` are low during reset and
       flush. Nothing is sent to the block while they are low, and the home agent
       grants its channel credits again after ``ha_rx_ready`` rises.
     - ``core_reset``, ``link_reset`` and ``ring_reset`` with an access in the
       first cycle after the reset ends (refused) and in the first cycle after the
       ready rises (taken), ``channel_credits``
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI
   * - DR5
     - Status counters kept in the ring domain see each event through a handshake
       of about 24 core cycles, so a burst of errors or drops is under-counted. A
       ring reset with the handshake idle counts an error that never happened.
     - medium
     - Events are counted and saturated in their own domain and only counter
       values cross. The partition's drop count reaches the core as a Gray count.
     - ``ecc`` with an injection burst compared with the counter read over the
       ring, ``ring_reset`` followed by a read of every status counter
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI
   * - DR6
     - R0 is bypassed and granted, R1 is written and its prefetch read is in the
       SEC-DED stage when R2 finds the queue and head buffer empty. R2 is bypassed
       and lands beside or ahead of R1.
     - high
     - A request is bypassed only when its device's queue, head buffer and every
       prefetch read in flight are empty. Slots count as reserved from the read's
       issue.
     - ``order`` with a two-request flit, a one-cycle gap and a one-request flit
       on one port, the Murphi pipeline model
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI; the pipeline model passed when last run (``doc/models.rst``)
   * - DR7
     - With one flit per FIFO entry, 32 credits keep a port below 8 entries only
       for full flits. Eight ports waking together with sixteen two-request flits
       each, drained at 0.5 to 0.75 requests per cycle through the shared banks,
       fill about 10 entries, and the link cannot be stalled.
     - high
     - The request FIFO is four lanes of single requests written in turn, so each
       lane pointer moves by one per link cycle and capacity is four times the
       depth, at least 32 for every depth from 8 to 24.
     - ``workload`` with an eight-port wake-up burst of two-request flits after
       every port has banked 32 credits, checking that no request is lost
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI
   * - DR8
     - A two-entry head buffer refilled from registered state holds each slot for
       three cycles (read, SEC-DED, grant), so a single port settles near 667
       requests per thousand cycles.
     - medium
     - Head buffers with reserved slots counted. Three entries were planned, and
       five since C3.
     - ``workload`` (``port_requests_per_kcycle``)
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI, at 1,000 requests per 1,000 core cycles
   * - DR9
     - 96 request bits, 8 check bits and 3 device bits make 107, not 104, so
       requests of two devices leave on the channels with nothing to tell them
       apart.
     - medium
     - The device number occupies bits 95:93 of the request and is written by the
       partition before the SEC-DED encoder.
     - the scoreboard's check of the device field of every issued request, in
       ``order`` and ``random``
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI
   * - DR10
     - The trunk to partitions 0 and 7 is 550 to 610 um, so the balanced latency
       is about 420 ps at best, and 420 + 150 ps with 5% OCV is about 599 ps, over
       the 590 ps cap. With the platform's average clock wire RC the edge
       partitions reach 650 to 700 ps before any schedule.
     - high
     - An M6/M7 spine with a wide rule and large buffers, clock wire RC set from
       those layers, a balanced target of 440 ps or less and late offsets of about
       100 ps at most. Offsets in the band are preferably early.
     - the project's own insertion and skew script on routed arrivals at SS, the
       skew schedule
     - open: the script exists (``make flat-timing``), and its figures on the routed top are in the README
   * - DR11
     - A 1,000 um top fits partitions up to a depth of about 16. At depth 24 a
       partition is about 132 x 88 um and the row 1,126 um.
     - medium
     - The depth is set after the first synthesis, and the top's outline is then
       derived from the partition as eight widths and seven channels of 10 um or
       less at about 4:1.
     - the floorplan check script in CI
     - passes on the partition in CI; the top is checked by hand (``runs/top_place.rst``)
   * - C1
     - A credit released to a port while it flushes is discarded with the flush
       but stays counted as outstanding, so the count never returns to zero and
       the port hangs.
     - high
     - A port is not eligible from the start of its flush until its end. Its
       outstanding count is cleared after its output stage, its input buffer and
       the credit registers toward it have emptied, and the partition waits for
       ``credits_cleared`` before it leaves the flush.
     - ``link_reset`` with a long link reset, the Murphi message model
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI; the message model passed when last run
   * - C2
     - After six requests the lane turn stands at lane 2. A core reset alone sets
       the reader's turn to lane 0 while the writer stays at lane 2, so the next
       request waits in lane 2 unseen and later ones leave out of order.
     - high
     - Both sides set their lane turn to lane 0 in every flush.
     - ``core_reset`` with six requests, the reset, then one request
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI
   * - C3
     - The read path through SEC-DED leaves no time to steer the word to its
       device's head buffer in the same cycle. With a stage added, a slot is busy
       for four cycles and three entries hold one port to about 750 requests per
       thousand cycles.
     - high
     - A register after each bank's SEC-DED check and five-entry head buffers,
       four to cover the four busy cycles and one for a lost bank.
     - ``workload`` (``port_requests_per_kcycle``), the Murphi pipeline model
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI; the pipeline model passed when last run
   * - C4
     - After a core reset the credit manager runs on the default limits until
       the ring's settings arrive, so a port whose queue limit is 0 receives
       credits.
     - medium
     - No credit is released until the settings bundle has reached the core after
       its reset.
     - ``core_reset`` with ``LIMIT(3)`` set to a queue limit of 0
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI
   * - C5
     - Up to four requests of one flit can be dropped together. A Gray count
       stepping by four changes several bits at once, so the core side can sample
       a count that never existed.
     - medium
     - The link side accumulates drops in binary, and the Gray count follows it by
       one step per link cycle.
     - ``no_credit`` reading ``DROPS`` repeatedly
     - passes: every named run passes in the partition's full sign-off run (``runs/port_signoff.rst``) and in CI

The read path from the SRAM now ends at the register after the SEC-DED check
(``uncorrected_reg`` of each bank), so SRAM clock pins may be scheduled late for
the setup of their address and write data.

Clock tree of the top
---------------------

The designed ``core_clk`` tree of the top (``flow/stages/clock_tree.tcl``) changed
the architecture, so it was reviewed in the same way on its trial databases (cts6
to cts8, estimated wires, before repair). Rows T1 to T9 are the faults found. The
trial cts9 and the ninth run's clock tree stage (top-cts-10, ``runs/top_cts.rst``)
carry the fixes; routed figures are not in yet.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 28 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - One bank's SRAM clock driver was fed from a ``ring_clk`` leaf in every
       trial, so the timer treated its address path as a crossing with a
       1,250 ps bound and no hold check.
     - high
     - Feeds are limited to nets that trace to the ``core_clk`` pin without a
       gate, and the stage stops if an SRAM pin is not clocked from that pin.
     - cts9, top-cts-10 (FLW-0070 lines)
     - every bank's driver on a ``core_clk`` net
   * - T2
     - Balanced registers spread 136 to 187 ps at SS before routing (cts7, cts8),
       over the 100 ps limit, with the latest at 601.7 ps in cts7 (clones).
     - high
     - Clones get taps and local trees (T6); the tap reach was raised to 180 um
       so that the response stage over column 2 reaches a branch node. The head
       buffers' and channels' gates stay on the north nodes, since the trunk has
       no level between them and the columns.
     - cts9, top-cts-10, top-cts-11; flat timing on the routed top
     - open: 418 to 557 ps in cts9 (139 ps); 430 to 547 ps in top-cts-11
       (117 ps), with a repeater on each north node's feed
   * - T3
     - ``u_rsp2``'s 132 port registers sat +70.2 to +74.0 ps from the port
       registers' mean at SS (cts8); ``ha_trk_occ`` hold was -99.2 ps at FF
       before repair.
     - high
     - The 180 um reach puts ``u_rsp2`` on a branch node (522.9 ps median in
       cts9); the flow's hold repair covers the inputs.
     - cts9, top-groute-10; ``signoff`` clocks check on the routed top
     - open until routed: the channels' registers were the farthest, about 68 ps
       early at SS in cts9; on top-groute-10's global routes none of the 1,399
       port registers is over 62.5 ps from the mean at SS, the earliest 34.9 ps
       under it
   * - T4
     - ``u_channel1``'s gate enable missed its clock-gating setup by 22.8 ps
       before repair (cts8), as the gate is clocked 254 ps ahead of the
       scheduler register that launches its enable.
     - high
     - Setup repair after the tree; the enable report of every gate at SS and FF
       is part of the stage.
     - ``build/cxl_rx/reports/4_cts_clock_gates.txt``
     - +24.0 ps after repair in top-cts-9; not yet read after routing
   * - T5
     - The builder's repair of long clock wires put nine SLVT buffers on trunk
       nets, so the inner columns' partition pins came 40 to 60 ps after the
       outer ones.
     - medium
     - The builder's wire repair is off; the trunk keeps its own repeaters.
     - cts9
     - open: the pins still spread 366 to 415 ps, from the taps' loads on the
       inner columns' nodes
   * - T6
     - The builder cloned two bank gates, and each clone drove 16 flops with no
       tree, 205 to 228 ps of slew at TT.
     - medium
     - Each clone gets a tap and a local tree from a second call of the builder.
     - cts9 (clones' registers 502 to 508 ps); top-groute-10
     - on top-groute-10's global routes, no clock pin of a clone's registers is
       among the 18 over 60 ps at TT, all of which lie on bank 3's and a head
       buffer's leaves
   * - T7
     - SRAM offsets missed the +30 ps plan by up to 30 ps, and two SRAM drivers
       hung on a partition's pin net through 143 um of wire.
     - medium
     - Drivers are fed only from nets that clock no register or partition
       straight; flat timing checks each offset against the plan.
     - cts9; flat timing on the routed top
     - open
   * - T8
     - The trunk's rule named M5 and M7 only, so M6, where the trunk runs, had
       none.
     - low
     - The rule covers every routing layer from M5 to M7.
     - cts9 log (no ODB-1003 warning for M5 to M7)
     - fixed
   * - T9
     - The stage matched schedule patterns with brackets as character classes,
       unlike flat timing, and would give such a pin no offset.
     - low
     - Brackets in a pattern stand for themselves in both.
     - a pattern with ``g_bank[3]`` tried in ``tclsh``
     - fixed

