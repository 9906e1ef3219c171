====================
MCRS design review
====================

The plan was reviewed against the requirements before any design work, by
reviewers who took no part in it. They worked concrete cases through the plan
by reading and arithmetic and reported only faults they could show. A second
review of the agreed design found six more cases (R15 to R20), the model
check of the ordering rules found five (M1 to M5, counterexamples C1 to C5
of *MCRS block specification*), and the testbench found one (B1). Every fix below is part of *MCRS block specification* and *MCRS
interface*.

A test named "bench run NAME" is the testbench run selected by the plusarg
``+test=NAME``. Every run starts from seed 1 unless ``+seed`` gives another.
Release 1.0 had the twelve runs below. The runs that releases 1.1 to 2.0
added are listed under *Testbench* in *MCRS block specification*.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - workload
     - both channels at full rate across 600 ns of skew, at +100 ppm and
       then -100 ppm, with throughput of at least 49.9 Gb/s each way and no
       idle inside a burst
   * - zero_skew
     - zero skew, ``clk_rx1`` swept over a full receive period each way, and
       the worst receive latency against 20 ns
   * - skew
     - 600 ns of skew with each channel trailing, a channel restarting from
       reset on idles, a clock stop with a long receive reset, and the
       merge wait limit
   * - rx_errors
     - CRC, position, lost-slot and overrun faults on both channels, each
       receive clock stopped, a short receive reset, and elastic overflow
       with ``clk_core`` held
   * - rx_outage
     - both channels silent for 1.5 ms of positions, then one channel dead
       while the other stays aligned on idles
   * - reset_core
     - a core reset in mid-traffic, with a register read across it and a
       grant and a read offered inside it
   * - reset_tx
     - a transmit reset inside a 10,000-slot grant, then a short one before
       a grant
   * - reset_rx_reg
     - receive resets of each channel, overlapping receive resets, and
       register resets inside a read and while ``reg_ack`` is high
   * - grants
     - nonzero MPCP time, a full grant queue with a time load, a load past a
       queued start, and late, past and zero-length grants
   * - tx_phases
     - multi-envelope grants after time loads at 16 phases of ``clk_tx``
   * - tx_links
     - overlapping links, links that run dry or have no data, illegal
       quanta, hold-off across grant starts, and ``clk_core`` held in
       mid-burst
   * - registers
     - reset values, write limits, read-only and unmapped addresses,
       ``STATUS``, ``TX_POSITION`` and counters read while they count

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - R1
     - A grant of 500 slots is cut into two envelopes. The second is
       released by core time 643 ns after the first against 642.56 ns of
       line time, so in about half the transmit-clock phases its pointer
       misses an edge. An idle goes out between them, the second header
       names slot 1251 but leaves on slot 1252, and the far end drops the
       envelope as a position mismatch.
     - serious
     - The allocator fills every granted slot with a header, payload or
       idle. Only a burst's first entry waits for its start, and the rest
       follows at one entry per transmit cycle.
     - bench run tx_phases: multi-envelope grants (``ENVELOPE_MAX`` 37)
       after time loads at 16 ``clk_tx`` phases, every header checked
       against the slot count from its burst's first header, every slot
       within 2 of the transmit position, and ``TX_UNDERRUNS`` at 0
   * - R2
     - Grants for LLID 5 on channel 0 and LLID 9 on channel 1 overlap, so
       consecutive MAC quanta alternate between two envelopes, and the MAC
       port carried no LLID.
     - serious
     - The block names the link of every quantum it asks for
       (``mac_tx_llid``), now as a request (R15).
     - bench run tx_links: overlapping grants of LLID 5 and 9, a MAC model
       that tags each quantum with its link, every tag checked against the
       LLID of the header before it
   * - R3
     - The transmit position started at core reset and could not be
       loaded. After a core reset alone, or once the MPCP sets its time
       from the OLT, a grant with start 400,500 leaves about 1 ms late.
     - serious
     - The MPCP loads its time into the transmit position (now on its own
       ports, R18). The core and transmit PLLs share one reference.
     - bench run grants: MPCP time nonzero and then stepped past a queued
       start, and bench run reset_core: a core reset alone, with every
       burst's first header within 2 slots of its start
   * - R4
     - At 600 ns skew the leading deskew buffer holds 234 entries. When the
       lagging channel stops, the 21 spare entries fill in 55 ns, and the
       planned 600 ns silence rule loses about 212 quanta of the healthy
       channel. After a core reset the planned 1 us start-up wait needs 391
       entries.
     - serious
     - A merge head that has waited 625 ns makes one channel unaligned:
       the waiting channel if both are aligned and its alignment began
       later, else the channel waited for (B1). The same bound ends the
       wait after a reset. A receive domain in reset counts as dead at
       once. A full buffer drops the quantum, counts it and unaligns the
       channel.
     - bench run skew: at 600 ns skew with channel 0 early, ``clk_rx1``
       stopped for 300 ns and then ``rst_rx1_n`` held for 2 us, and the
       merge wait limit reached four times by channel 1 headers 1,000
       positions back.
       bench run reset_core: a core reset inside a 4,000-quantum envelope of
       channel 1. No aligned quantum lost or reordered
   * - R5
     - Counted from the PCS launch edge, with a separate input register and
       the cycle in which channel 1 follows channel 0 out, the receive path
       reaches 20.1 to 21.8 ns against the 20 ns limit.
     - serious
     - The elastic entry is written on the sampling edge, and the budget is
       counted pin to pin with both channels' paths side by side (17.2 ns).
       An SRAM bypass for an empty deskew buffer is the remedy if the
       measured figure passes 19 ns.
     - bench run zero_skew: phase of ``clk_rx0`` against ``clk_rx1`` swept
       over a full period both ways, worst quantum over both channels
   * - R6
     - A column of two macros needs 42 + 14 + 42 = 98 um against a core
       height of 99.6 um, and a depth of 12 brings the core down to 97.6 um.
     - serious
     - The deskew pairs go in the north corners and the transmit pairs on
       the south edge inboard of them, so no macro sits above another.
     - floorplan check in CI and the early sign-off run on the placed
       design, reporting every macro gap and the tap rule
   * - R7
     - A core reset in mid-burst clears the crossing FIFO with its
       burst-end entry, so the enable stays high. A transmit reset held for
       1 us lets about 95 quanta without a header go out after the grant
       has ended.
     - serious
     - Either reset ends the burst at once. The egress starts a burst only
       on a burst-start entry, and the buffer discards and counts envelopes
       whose start has passed.
     - bench run reset_core and bench run reset_tx: ``rst_core_n`` alone
       and ``rst_tx_n`` alone for 1 us in mid-grant, with checks that the
       enable is never high outside a granted window and that every burst
       opens with a header
   * - R8
     - ``rst_rx0_n`` held for 10 cycles in mid-envelope loses about 15
       slots. The checker, not reset, takes the next slot as the first
       missing one, merges the rest of the envelope 15 positions early and
       passes the next header to the MAC as payload.
     - serious
     - Lost slots and the first entry after a FIFO reset are marked. A mark,
       or more than two receive periods without a slot, unaligns the
       channel.
     - bench run rx_errors: at 600 ns skew in mid-envelope, each receive
       clock stopped for 200 ns and ``rst_rx0_n`` held for 20 cycles, with
       order checked and the envelope counted as dropped
   * - R9
     - A grant offered during a 1 us core reset is taken by a port without
       a ready, and neither queued nor counted. Quanta that arrive during
       their own domain's reset could not be counted as planned.
     - serious
     - ``grant_ready`` is registered, low in reset and while either queue is
       full. It falls one core cycle after the reset begins, so a grant
       taken at that one edge is still lost, as *MCRS interface* states.
       The specification states that quanta arriving in their own domain's
       reset are not counted.
     - bench run reset_core: a grant offered during the core reset and
       taken only once ``grant_ready`` rises
   * - R10
     - Transmit and receive events (underrun, overflow, lost slots) had no
       crossing into the core-domain counters.
     - minor
     - Each event crosses by a toggle synchronizer.
     - bench run tx_links: ``clk_core`` held for 100 ns in mid-burst and
       ``TX_UNDERRUNS`` read. bench run rx_errors: lost slots and elastic
       overruns read back
   * - R11
     - Receive clocks with opposite offsets drift the skew by 0.2 ns per us,
       so a long workload would overflow the deskew buffer.
     - minor
     - Both channels carry the one slot rate of the OLT. Short-term offsets
       only move the skew, which stays within 600 ns.
     - bench run workload: +100 ppm on both clocks, then -100 ppm on both.
       bench run zero_skew: +100 ppm against -100 ppm
   * - R12
     - The unaligned flag can overtake the channel's last good quantum that
       is still in the deskew write.
     - minor
     - The loss of alignment travels down the deskew path as a marker.
     - bench run rx_errors: header CRC errors on the trailing channel
   * - R13
     - A long outage of both channels wraps the 20-bit position compare.
     - minor
     - The last delivered position is cleared once both channels have been
       unaligned for 625 ns without a break (M2).
     - bench run rx_outage: both channels silent for 1.5 ms of positions,
       then traffic
   * - R14
     - A core reset between the acknowledge and its capture on the register
       side can change the read data.
     - minor
     - The read data register is not cleared by a core reset until the
       request falls.
     - bench run reset_core: ``rst_core_n`` asserted as ``reg_ack`` rises
       on an ID read, and a read started inside the core reset
   * - R15
     - A MAC that fetches from one queue per link cannot follow
       ``mac_tx_llid`` cycle by cycle when two links interleave.
     - serious
     - The MAC port is a request and answer port with a fixed latency of two
       core cycles, and a request keeps its slot and is never reassigned.
     - bench run tx_links: the R2 case with a MAC model that answers
       exactly two cycles after each request
   * - R16
     - Channel 1 lags by 600 ns and is receiving idles without having
       aligned. Channel 0 starts an envelope and is released at once, so
       channel 1's first envelope, which starts at earlier positions, finds
       them already passed and loses about 230 quanta.
     - serious
     - A channel that is STARTING (unaligned since its last reset) makes
       the other channel wait until that channel has passed 244 positions
       (``SKEW_SPAN``) further on. A FAULTED channel is not waited for
       (B1).
     - bench run skew: channel 1 restarted from a receive reset 600 ns
       behind channel 0 and on idles before its first header, with none of
       its first envelope dropped
   * - R17
     - After a transmit reset in mid-burst the rest of the burst has no
       burst-start entry, so the egress drops it or the buffer blocks.
     - serious
     - The buffer resyncs after a transmit reset. It discards envelopes
       whose start has passed, and the first header kept becomes a new burst
       released for its own start.
     - bench run reset_tx: ``rst_tx_n`` for 1 us inside a 10,000-slot
       grant, with the rest of the grant sent as a burst that opens with a
       header at its own start and ``TX_DISCARDS`` checked
   * - R18
     - A time load that shared the grant handshake is held off by
       ``grant_ready`` while a queue is full, and then sets a stale time.
     - serious
     - The time load has its own ports (``grant_time_load``,
       ``grant_time``), sampled at every edge out of core reset.
     - bench run grants: time load while channel 0's queue is full, with
       every later burst following the loaded time
   * - R19
     - A link with no data stalls the MAC port, and with it the allocator,
       so the other channel's link is blocked too.
     - serious
     - The MAC answers "no data". The envelope closes and its channel sends
       32 idle slots before a new envelope. The other channel goes on.
     - bench run tx_links: LLID 7 without data beside LLID 9, and LLID 5
       running dry beside LLID 9
   * - R20
     - One channel stays aligned on idles during a long outage of the
       other, so the clear of R13 never happens and the position compare
       wraps.
     - minor
     - The last delivered position is also cleared after 10 us without a
       delivery.
     - bench run rx_outage: channel 0 aligned on idles while channel 1 is
       off for 1.5 ms of positions, then traffic on both
   * - M1
     - Both channels are aligned at zero skew. Channel 0's payload at
       position 1 is delivered, then channel 1's payload at position 1
       reaches its head and is dropped as "not after" the last delivered
       position, so an aligned quantum is lost wherever both channels carry
       payload (C1).
     - serious
     - The merge keeps the channel of the last delivered quantum too, and
       drops a head only if it does not come after that quantum in
       (position, channel) order.
     - ``make model``, and bench run zero_skew and bench run workload, in
       which both channels carry payload at every position
   * - M2
     - Channel 0 is in receive reset and channel 1 leads by 2 positions and
       delivers (1, 1). ``rst_rx1_n`` asserts, both channels are unaligned
       and the last delivered position is cleared. Channel 0 realigns and
       delivers (1, 0) after (1, 1) (C2).
     - serious
     - The last delivered position is cleared only after both channels have
       been unaligned or dead for 625 ns without a break. The 10 us quiet
       clear stays.
     - ``make model``, and bench run reset_rx_reg: ``rst_rx0_n`` asserted
       while the trailing channel 1 is still in reset, then both released,
       three times at different overlaps
   * - M3
     - The last request of a grant is answered "no data", and the hold-off
       outlasts the grant. The channel's next grant begins with the
       hold-off still running, its first slot is an idle, and the burst
       opens without a header (C3).
     - serious
     - A grant's first slot always carries a header, and the hold-off is
       cleared there.
     - ``make model``, and bench run tx_links: grants of a link without
       data followed by abutting and nearby grants of the same channel
   * - M4
     - Both channels run at full load with a skew of 2 positions. The merge
       compares a head only with the other channel's head register, so it
       waits while the other channel's next quantum sits in its read
       register. The merge falls below line rate and the leading deskew
       buffer overflows (C4).
     - serious
     - A head is not held back by the other channel's read pipeline when
       the last payload that left the other head was at or after p - 1
       (channel 0) or p (channel 1) and that channel has passed the same
       position.
     - ``make model``, and bench run workload: both channels at full rate
       across 600 ns of skew, at least 49.9 Gb/s on receive
   * - M5
     - Channel 1's payload at position 15 waits in the deskew write queue
       for its write slot, while channel 0's head at 0 is released because
       channel 1 is empty and has passed 15, so the merge can release past
       a quantum it cannot yet see (C5).
     - serious
     - The passed position reaches the merge 3 core cycles after the
       checker register, after the entry's write slot.
     - ``make model``, and bench run zero_skew: order and latency checked
       while ``clk_rx1`` is swept over a full period each way against
       ``clk_rx0``
   * - B1
     - A channel loses alignment by an in-band fault while it leads by
       600 ns. The merge waits for it over the whole ``SKEW_SPAN``, so the
       healthy trailing channel builds a backlog of up to ``SKEW_SPAN``
       entries that it drains at one read per two core cycles. The faulted
       channel's first head after realigning reaches the 625-cycle wait
       first, and the timeout drops the healthy channel's quanta.
     - serious
     - The checker reports an unaligned channel as STARTING until its first
       alignment after a reset and as FAULTED after a fault. The merge
       passes a FAULTED channel at once like a DEAD one, and a timeout
       falls on the channel whose alignment began later. The faulted
       channel pays for its fault.
     - bench run rx_errors (CRC, lost-slot, overrun and position faults on
       the leading channel 0 at 600 ns skew) and bench run reset_rx_reg
       (receive resets of either channel at 600 ns skew), each at several
       seeds (``+seed``). Before the fix rx_errors failed at seed 1 and
       reset_rx_reg at seeds 2 and 3

Time-load change (release 1.1)
==============================

The plan of the time-load change was reviewed against the requirements,
the specification and RTL of the transmit path of release 1.0, and the
sign-off command's notes on frozen layouts and ECOs, by reading only. Four
findings were taken into the change. A fifth, that the ECO's configuration
would need a locked limits file of its own name, was checked and does not
hold: a configuration that includes the locked limits passes the lock check.
The runs named below are runs of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - E1
     - A grant of 500 slots with headers every 38 slots takes a load back
       of 20 at slot S + 30. The later headers leave 20 positions early in
       the new count, and up to 24 entries are already in the crossing FIFO
       on the ``clk_tx`` side. Cutting the burst would need a new crossing.
     - serious
     - A burst whose first header is released finishes unchanged for every
       load. The buffer releases the rest of a burst without further
       checks, as in 1.0.
     - bench runs time_load_back and time_load_burst: loads back of 1 to
       1,000 inside a long burst, at its first and last slots and with its
       header released but not yet out; every slot of both ports checked,
       each released burst whole and unshifted
   * - E2
     - A finished 50-slot burst waits 150 positions ahead and the time is
       loaded back by 120, so d = 270. Release 1.0 discards the burst at
       once, and its grant was already taken from the queue.
     - serious
     - A buffered burst is discarded only once its start lies behind the
       position read the shorter way round (d of 2\ :sup:`19` or more).
     - bench runs time_load_back and time_load_burst (the buffered burst
       with loads back of 1 to 1,000, released at its start and
       ``TX_DISCARDS`` unchanged), and time_load_wide (bursts left
       2\ :sup:`19` - 1 and 300,150 ahead, then a forward load)
   * - E3
     - Loading P - 100 is a load back of 100 and a forward load of
       1,048,476 at once, and two loads back of 32, 20 positions apart,
       leave a lead of 268, which 1.0 already mishandles.
     - serious
     - Loads are read modulo 2\ :sup:`20`. The "as in 1.0" case is tied to
       the allocator's lead staying within ``GRANT_LEAD``. The MPCP keeps
       every load within 2\ :sup:`19` either way, which replaces the second
       weakness of 1.0.
     - bench runs time_load_pairs (two loads back of 32, 20 apart, at nine
       points) and time_load_wide (loads of 2\ :sup:`19` - 1 either way,
       2\ :sup:`19` and 2\ :sup:`19` + 1)
   * - E5
     - The router and the repairs touch more than the patch, and the 1.0
       margins are small (setup +77.3 ps on the allocator's position
       facts, hold +6.6 ps at FF on a scan hop), so a few picoseconds moved
       at a leaf fail sign-off.
     - serious
     - The ECO's goals on added, removed and moved cells and rerouted nets
       are set from a trial round with a stated margin. After routing,
       the whole design is timed in both modes at SS and FF with the
       sign-off parasitics, and a repair round adds cells only.
     - run 10: trial round figures, repair round, and the sign-off timing
       of both modes at SS and FF

Time-load fix (release 1.2)
===========================

The plan of the time-load fix was reviewed against the requirements, the
1.1 specification, RTL, patch, run record and sign-off configuration, by
reading only, once through the function of the fix and once through the
ECO's process and budgets. Eight findings were taken into the fix. Three
minor ones are not in the table: the full sweep runs as a step of its own in
``make signoff``, outside the sign-off configuration and CI (L6); the record
of run 10 is corrected where it said that the repair resized three patch
cells (L7); and the cost of the 1.1 patch on the paths it reads is "at least
35 ps", since run 07's +77.3 ps lay on another path than run 10's +42.4 ps
(L8). The bench runs named below are runs of the testbench, and the sweep
is its run ``+test=load_sweep``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - L1
     - A released burst at lead 224 takes a forward load of 193. The lead
       falls to 31, the idle takes T + 224 and the grant goes on at
       T + 225 in the new count, but the released part keeps leaving in the
       old count until T + 417, so sending the new header would cut it.
     - serious
     - The rest of the grant is sent only where no released burst of its
       channel still leaves after the new header's slot, and is discarded
       and counted otherwise. At the waiting lead that holds. From a low
       lead the old burst ends about 13 slots after the new header's slot,
       which the buffer then releases late: not fixed, listed as
       ``sweep_low_forward``.
     - sweep kinds waiting_forward (passes) and low_forward (fails at 15 to
       300 on releases 1.0 to 1.2)
   * - L2
     - Seven loads back of 32, 40 positions apart, inside a 2,000-slot
       released burst at lead 224 each hold the allocator 33 positions
       while the line takes 33 entries, and the buffered lead over the line
       ends at -7.
     - serious
     - Deadlines of a released burst are taken against the line count, and
       a released burst whose lead over the line falls below
       ``MIN_AHEAD`` ends as at a load back (idle at p, grant resumed at
       p + 3).
     - bench runs load_fix_sequence and time_load_32; sweep kinds sequence,
       waiting_back and low_back (all pass on 1.2; on 1.1 they fail)
   * - L3
     - A grant from T + 100 and a forward load of 193: 125 entries stand
       ahead of the resumed header, and the read side passes one every
       second core cycle, so the header reaches the head after its slot.
     - serious
     - Confirmed by trace (the header reached the head at T + 295). The
       skip in the buffer is estimated above the size of a gate-level
       change and left for an RTL release, with the cause and the measured
       loss in the specification.
     - bench run time_load_forward_begun and sweep kind begun_forward,
       both listed misses of releases 1.0 to 1.2
   * - L4
     - A buffer in series with an old next value costs 49 to 73 ps at SS
       on the changed endpoints, against +42.4 ps on the deadline compare.
     - serious
     - Only registers read at QN go through buffers of the patch's own,
       and the 1.1 loads on those nets move behind them. Old next values
       meet the patch in one SLVT gate. The repair may resize the 1.2
       patch's own cells.
     - run 11: worst paths at SS and FF against runs 07 and 10
   * - L5
     - Nothing checks that the rebuilt 1.1 layout equals run 10, so the
       1.2 rounds could start from another layout.
     - serious
     - ``runs/10_routed_def.sha256``, checked by ``make
       time-load-def-check`` before the 1.2 rounds start.
     - run 11: the check in ``make signoff``

RTL release (release 2.0)
=========================

The design of release 2.0 was reviewed against the requirements, the 1.2
specification, RTL, patches, run records and sign-off configuration, by
reading only, once through operation under time loads and once through
limits, errors and budgets. The cycle counts were traced by hand, not
simulated. Seven faults were taken into the release. The rows below are
numbered within this section and are not the model-check rows M1 to M5
above. Each is covered by run 12, the sign-off run of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - M1
     - Seven loads back of 32, 40 positions apart. Channel 0's burst is
       released before the first, channel 1's after the fourth. Channel
       0's lead over the line falls below 32 with the walk near lead 240,
       and release 1.2 moves the shared walk to the position plus 32. Ending
       channel 0 alone while the walk moves would leave channel 1 building
       about 208 positions twice or, with its positions masked, flagged low
       at once or underrunning.
     - serious
     - The walk does not move. The low channel alone puts its idle at p,
       masks p + 1 and p + 2 and opens at p + 3, and the other channel is
       untouched. The jump to the position plus 32 stays for leads outside
       32 to 256. The time-load model has the jump and the per-channel
       resume.
     - bench run line_lead_single (channel 0 ends once, channel 1 never,
       and every position of channel 1 is built once), load_fix_sequence,
       the sweep's sequence kind, ``make model`` (replays C6 to C8), run 12
   * - M2
     - A grant begun at T + 100 with the walk at T + 224 takes a forward
       load of 97 to 192. The lead stays at 32 or more, so no idle ends the
       burst. Its passed start is discarded, and the rest of the burst runs
       on to the grant's end and is passed one entry every second cycle
       (201 to 222 slots lost at loads of 124 to 140 in run 11).
     - serious
     - The allocator ends a begun burst whose start a forward load passes
       before its release, or whose start header the buffer reports as
       discarded, whatever the lead, with an idle at p, and the grant
       resumes at p + 3. The idle is the end of the skip. A resumed header
       that a burst released before the load holds back is discarded in
       turn, and the allocator ends and resumes again until one can leave
       at its slot.
     - bench run forward_skip_begun (loads of 96 to 2\ :sup:`19` - 1 over a
       begun grant), sweep kind begun_forward, ``make model`` (replay C9),
       run 12
   * - M3
     - A finished 100-slot burst at T + 20 waits behind the head, a grant
       is begun at T + 130, and a forward load of 193 comes. The older burst
       alone takes 200 cycles, 78 positions, to pass, so the resumed header
       at T' + 32 is discarded as in release 1.2. Up to about 20 bursts can
       wait per channel.
     - serious
     - Every buffer entry carries a lap tag, a header mark and an end mark,
       and the read side skips every discarded burst, up to eight entries a
       cycle. Each buffer keeps the start positions of the next sixteen
       bursts in a queue, so a skip judges the next burst passed from its
       record and runs on into it without reading its header, and short
       passed bursts also go at up to eight entries a cycle. A start that
       arrives with the queue full, or behind one that did, is only
       counted, and its header is read to the head and judged there.
       Before the queue was added the utilization at the floorplan was
       56.77%, and with it 58.91% in run 12, above the 53.5 to 54.5%
       estimated (listed as ``utilization_plan``).
     - bench runs time_load_forward_begun and forward_skip_stacked (this
       case, and ten finished 10-slot bursts ahead of the begun grant),
       sweep kinds stacked_forward and many_forward, run 12
   * - M4
     - The begun grant's start header is written and waits. The load lands
       at cycle 0 and the end of the skip is known at cycle 2 or 3, but the
       ending idle is written at about cycle 10, behind the new read
       pointer. One lap later the stale mark lets the read side push the old
       idle into a reserved header's slot, which ends that burst, and the
       late write leaves a new stale mark.
     - serious
     - The skip never passes an entry that is not yet written. A channel
       writes its entries in slot order, so every later write of the burst
       lands at or ahead of the read pointer. The skip follows the writes
       rather than wait for the end entry, because a discarded resumed burst
       can be longer than the 240 entries the allocator writes ahead, and
       the wait would stall it. An assertion checks that no write lands in
       the entries that the last skip passed.
     - the assertion in every bench run, bench runs forward_skip_begun and
       forward_skip_tail, ``make model`` (replay C10), run 12
   * - M5
     - Released burst A has 40 slots to go, begun grant B is buffered from
       T + 60, and a forward load of 200 comes. The skip clears B's part by
       slot 15, and the resumed header is released at d = 4 behind A's
       last 12 entries in the crossing FIFO, so it leaves about 9 slots
       late. The allocator's released flag and line count cover only the
       burst it builds.
     - serious
     - The buffer releases a burst-start header only if it lands at its
       own slot. The ``clk_tx`` edges it needs, max(n + 1, 3) for a
       crossing FIFO fill of n counted on the core side with the
       synchronizer's lag, plus one when the position steps at the next
       core edge, must fit within its lead. Otherwise the burst is
       discarded and counted, and the next header is judged as a start.
       The phase of ``clk_tx``, which the core cannot see, still sets
       where within about one position of its slot the header lands.
     - bench runs forward_low_release (loads of 14, 15, 50 and 300 inside a
       burst released at a low lead) and forward_skip_tail (this case at
       loads of 150, 193 and 200), sweep kinds low_forward and
       many_forward, ``make model`` (replay C11), run 12
   * - M6
     - A burst at lead 45 at its grant's last slot takes a forward load of
       50. Its last slot leaves 50 positions past the grant in the new
       count.
     - serious
     - The specification states the bound, up to f slots for a forward
       load of f, and the interface guide gives the MPCP's rule for it. A
       released burst is not cut, because that would break the lengths of
       its envelopes.
     - bench run forward_tail_bound (this case, and loads of 14 and 300
       and a 300-slot burst), with the bound checked on both channels,
       run 12
   * - M7
     - Write A is sampled at edge 1 and ``reg_req`` is low at edge 2. The
       late pulse is decided from the edge-4 sample and is high at edge 5.
       Write B, first sampled at edge 5, sees ``reg_ack`` high, drops its
       request and is lost. Any rule that still sends the late pulse has
       such an edge.
     - serious
     - The port sends no ``reg_ack`` that the host did not ask for. A
       dropped request completes in the core with ``reg_ack`` low, and the
       next request starts once the core's acknowledge has fallen, within
       the eight-edge bound (met with no edge to spare). The registers
       run's check of one pulse is a stated change of the specification.
     - bench run reg_drop (the next write or read raised on each of edges
       1 to 8 after a dropped write or read, and a drop with ``clk_core``
       held), bench run registers (no ``reg_ack`` for a dropped request),
       run 12

Area and power recovery (release 2.1)
=====================================

The plan of release 2.1 was reviewed against release 2.0's RTL, scripts, run
records and sizing figures, by reading and arithmetic only. Four findings were
taken into the release. Each is covered by run 13, the sign-off run of release
2.1 (``runs/13_area_power_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - A1
     - A clock gate opened only by writes misses a synchronous reset. The
       transmit buffer's ``written_lap`` marks are set to ones by the reset
       and otherwise change only on a write. With no traffic after power-up
       their gate never opens, so ``head_written`` and the read side's
       pending count stay unknown up to ``pcs_tx0_enable``, and after a core
       reset in traffic the marks keep the old lap.
     - serious
     - Every gate's enable covers each event that changes its flops: the
       reset opens the mark groups, the register unit's counters, the
       scratch and envelope registers and the grant queue's slot tracking.
       Marks are gated in the skip's groups of eight entries, 32 gates a
       buffer instead of 256.
     - the four-state reset check (``make reset-xcheck``, every control
       output and all 32 registers known after reset) and its failing cases
       ``xcheck_counter_gate_open`` and ``xcheck_ack_stuck``, bench run
       reset_core, run 13
   * - A2
     - The clock report expects Gray codes of 6 bits, which only depths 17
       to 32 give, so at a depth of 16 or less it fails on all eight buses.
       The depth was also written separately in the RTL and the synthesis
       make include, where a mismatch fails equivalence.
     - moderate
     - The depth is set once, as the default of ``FIFO_DEPTH`` in
       ``rtl/mcrs.sv``. Synthesis, the reference synthesis for equivalence
       and the clock report read it there, and the report takes the Gray
       width as clog2(2 D).
     - clock report at depth 24 (6 bits) and its failing case
       ``clock_report_wrong_width``, equivalence, run 13
   * - A3
     - The sizing figures point to the wrong depth. Run 01 gives per eight
       entries what its table gives per four, and the plan's estimate adds
       the 3,900 tap cells to a placed count that already leaves them out
       (release 2.0 placed 54,385 cells besides its 3,900 taps).
     - moderate
     - Run 01 carries a note with the per-entry figures. The depth is chosen
       on the 2.1 netlist, with the placed count taken as the synthesized
       cells times the layout's own ratio, confirmed at placement and on the
       final layout.
     - the depth table of run 13
   * - A4
     - CI cannot return to about 20 minutes by the flop count alone, since
       the sign-off bench with coverage and mutants takes 18 of its 28
       minutes and the early check 6, in sequence.
     - minor
     - ``make check`` runs the bench chain beside the layout chain
       (synthesis, placement, equivalence, the early check and the floorplan
       check), with each step's time printed, and gives the bench step 7
       cores.
     - CI's step times on a clean checkout, run 13

Forward-load ECO (release 2.2)
==============================

The plan of release 2.2 was reviewed against release 2.1's RTL, scripts, run
records and the ECO rules of releases 1.1 and 1.2, by reading only. Five
findings were taken into the release. The rows are numbered within this
section and are not the time-load rows E1 to E5 above. Row E6 is a rule that
the specification lacked, found by the landing runs of this release and
written before the RTL was made to follow it. Each is covered by run 14, the
sign-off run of release 2.2 (``runs/14_forward_load_eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - E1
     - The ECO can lose the timing floors on paths that it never touched.
       Release 2.1 had 9.3 ps of setup above the +77.3 ps floor and 0.2 ps
       of hold above the +5.8 ps floor, and the patches of 1.1 and 1.2 each
       lost most of their margin on unchanged paths, through extra load on
       shared registers and on loaded clock leaves.
     - serious
     - After each round the whole design is timed by sign-off's own slack
       check in both modes at SS, TT and FF on its extracted parasitics.
       The first trial round read the transmit position and the walk
       straight from their registers and took the worst setup path through
       them from +174.2 to +78.5 ps, so each of those 40 inputs now reaches
       the patch through a buffer at its register. The repair round repairs
       only ends below its margins (80 ps setup, 6 ps hold). The two new
       flops hang on a core leaf of the allocator's header registers, off
       2.1's worst paths.
     - the trial round's and the final round's whole-design timing, run 14
   * - E2
     - A patch cut from a fresh synthesis misses the clock-gate enables and
       pairs too few registers.
     - serious
     - The gate-level patch reads the 2.1 netlist's own QN and D pins and
       is spliced into 2.1's synthesis. It changes no clock-gate enable:
       ``behind``, ``walk`` and both new flops are on the free-running core
       clock. The new flops ``landed`` and ``stepped`` are scan flops in a
       core chain, with their reset in the D logic.
     - equivalence of the spliced netlist with the patched RTL, the rtl
       check, scan shift through all 16 chains and the four-state reset
       check, run 14
   * - E3
     - Editing ``rtl/`` and ``tb/`` in place would make a clean checkout
       build a new layout instead of the signed-off 2.1 database.
     - serious
     - ``rtl/``, ``tb/``, ``flow/`` and ``constraints/`` stay as at
       d62b2b1. make rebuilds 2.1 and checks its routed DEF against the
       digest of run 13 (``runs/13_routed_def.sha256``) before the ECO
       starts. The patch, the runs and the ECO's scripts live in
       ``eco/forward_load/``, and level ``mcrs_forward_load`` has its own
       configuration with the locked limits, a [frozen] table and goals.
     - the release run from a clean checkout, the frozen group, the digest
       check and its failing case ``release21_def_changed``, run 14
   * - E4
     - The side of the fix could be chosen by preference. A model change
       that also accepts "nothing sent" would pass the four runs and hide
       an RTL that drops the last slot and miscounts a discard.
     - serious
     - The walk was traced on both channels (begun_forward 567: load
       15142 to 15709, landing 15741, the grant's last slot). The walk
       reached the landing, read the lead of 31 left by the position's
       step at the jump as a new forward load and jumped again, so the RTL
       broke the rule that a grant goes on at the first slot the walk
       reaches. The RTL is fixed, the model is unchanged and ``tb/`` stays
       locked.
     - the four runs and the 25 landing runs on both channels, of which
       the five at the grant's last slot fail on 2.1
       (``make forward-load-bench-cases``), run 14
   * - E5
     - A sweep miss listed by kind hides every other failure of that kind,
       and a row under which nothing fails is never flagged.
     - moderate
     - Misses are listed as ``sweep_KIND_SIZE`` with their message. The
       sweep fails on an unlisted failing size, on a listed size that
       passes, and on a listed size that no plan runs. Sizes stay inside
       their direction's range, up to 2\ :sup:`19` - 1.
     - the range sweep in ``make signoff`` and its failing case
       ``sweep_pending_wrong``, run 14
   * - E6
     - Where the jump after a forward load is taken after the position's
       step (the allocator's other phase, as in low_forward), the walk
       lands one position late. For a grant whose last slot is the landing
       the bounds (the landing or one later) and the jump rule disagree,
       and release 2.1 sent nothing there (low_forward 1161).
     - moderate
     - Rule written first in the specification (*Time loads*): the jump
       adds ``MIN_AHEAD`` to the transmit position before its last step, so
       both phases land on the new position plus ``MIN_AHEAD``. The RTL
       follows it with the one-bit ``stepped`` register. The model already
       expected the header at the landing.
     - landing run low_forward 1161 (fails on 2.1), the range sweep, run 14

Port faults of release 2.2 (release 2.3)
========================================

Eight faults were seen at the ports of release 2.2 with input that *MCRS
interface* allows, at ``FIFO_DEPTH`` 24 and for most also at 12. Each was
traced to its cause in the RTL and mended there, in ``rtl/`` with the
forward-load fix of 2.2 folded in, and the block was laid out again. The
rows are numbered within this section (P1 to P8). Each test is a port-level
run of ``tests/bench`` that fails on 2.2 and passes on 2.3, and a bad design
in ``tests/cases/bench_*`` that undoes only that mend and must fail the
run. Run 16 (``runs/15_port_fault_release.rst``) ran them all.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - P1
     - A transmit reset held for two or three ``clk_tx`` edges replays old
       crossing-FIFO entries: the last burst is sent again, header and all,
       hundreds of positions after its slot. The core side cleared its write
       pointer for a transmit reset as well, and the cleared pointer crossed
       back only after the transmit side had left reset.
     - serious
     - ``mcrs_tx_cdc`` clears the write pointer for a core reset alone,
       during which the transmit side stays in reset until the cleared
       pointer has crossed. A transmit reset holds the write side only. The
       receive elastic FIFOs were read for the same pattern: each side
       clears its own pointer and synchronizer in its own reset, and a
       reset of either domain reaches the write side before the read side
       leaves reset (``rst_core_n`` is held for at least 10 ns), so they
       were left as they are.
     - ``mcrs_reset_cases +case=tx_reset_least_width`` (each reset port at
       its least legal width); bad design ``bench_tx_reset_clears_pointer``
   * - P2
     - A receive reset of the trailing channel loses its first envelope
       after the restart: the merge released the other channel at once for
       a channel in reset, so its backlog ran ahead of every position that
       the reset channel could bring.
     - serious
     - ``mcrs_rx_merge`` waits for a channel in reset, or DEAD since one,
       as if its line ran on with the skew it had while both were aligned
       (``SKEW_SPAN`` before they first were). The interface's loss bound
       stands, and its sentences on not waiting for a reset channel were
       corrected. At a skew near 600 ns with overlapping resets, the wait can
       fill the leading channel's deskew buffer and drop one good header,
       which *MCRS interface* states.
     - ``mcrs_reset_cases +case=rx_reset_trailing``; bad design
       ``bench_rx_reset_not_waited``
   * - P3
     - A forward jump and then a load back of 2\ :sup:`19` - 1 or
       2\ :sup:`19` - 2 stops a channel for about 1.3 ms: a start that the
       position had reached turned into a start nearly 2\ :sup:`19`
       positions ahead and held the head of the buffer.
     - serious
     - ``mcrs_tx_buffer`` keeps a reached start passed, so a load back
       cannot move it ahead (release 2.4 extends this to every buffered
       start, see Q2).
     - ``mcrs_line_cases +case=jump_then_back_524287``, ``_524286`` and
       their ``released_`` forms with the bursts on the line; bad design
       ``bench_tx_reached_start_waits``
   * - P4
     - Two bursts of one channel leave with no idle cycle between them:
       after a short grant with the next one slot later, and after a
       forward load whose resumed header followed a released burst.
     - moderate
     - ``mcrs_tx_egress`` holds a burst start that follows a burst's last
       entry for one ``clk_tx`` cycle. The release rule stays at the entries
       in the crossing FIFO (max(3, fill + 1)): the header is then at most
       one slot late and inside its window.
     - ``mcrs_line_cases +case=pairs_one_slot_apart`` and
       ``+case=released_tail_gap``; bad design ``bench_tx_bursts_abut``
   * - P5
     - The transmit buffer's skip assertion fires on a legal write of the
       allocator's next lap, after a forward load with a released burst on
       the line leaves the ring nearly full.
     - minor
     - The assertion takes a write whose preceding entry already holds the
       next lap as a next-lap write.
     - ``mcrs_line_cases +case=released_tail_skip``; bad design
       ``bench_tx_skip_check_next_lap``
   * - P6
     - ``ENVELOPE_MAX`` written below the open envelope's payload count
       leaves it open until its deadline.
     - moderate
     - ``mcrs_tx_alloc`` closes on a count at or past ``ENVELOPE_MAX`` - 1.
     - ``mcrs_alloc_cases +case=envelope_max_lowered``; bad design
       ``bench_tx_close_on_equal``
   * - P7
     - After a transmit reset, a forward load over the first begun grant
       opens its rest about 75 positions late: the resync held until a
       kept header reached the head, and dropped the passed burst entry by
       entry instead of skipping it.
     - moderate
     - The resync ends once the buffer holds nothing that the reset found
       there.
     - ``mcrs_reset_cases +case=tx_reset_forward_load``; bad design
       ``bench_tx_resync_held``
   * - P8
     - A forward load that leaves the walk's lead at 31 over a begun grant
       builds the rest's header on p + 1, behind the ending idle; the buffer
       discards it and the rest opens 38 positions late.
     - moderate
     - Every end that the walk takes sets the resume flag, so the rest
       goes on at p + 3. The specification's bound for a begun grant after
       a jump says so, and the bench's patched copy expects it.
     - ``mcrs_alloc_cases +case=resume_after_landing``; bad design
       ``bench_tx_jump_no_resume``


Port faults of release 2.3 (release 2.4)
========================================

Three mends of release 2.3 left cases of their own faults, seen at the
ports of 2.3 with input that *MCRS interface* allows, at ``FIFO_DEPTH`` 24
and 12. Each was mended at its cause in ``rtl/``, and the block was laid out
again. The rows are numbered within this section (Q1 to Q3). Each test is a
port-level run of ``tests/bench`` that fails on 2.3 and passes on 2.4, and a
bad design in ``tests/cases/bench_*`` that undoes only that mend and must
fail the run. Runs 18 to 21 (``runs/18_restart_release.rst``) ran them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - Q1
     - Receive resets of both channels at once: the channel that restarts
       trailing loses its first envelope. While both were in reset, the
       leading channel was DEAD and so not held, and its backlog was
       delivered past the trailing channel's restart line, which stood
       still because it follows the leading channel's checker.
     - serious
     - ``mcrs_rx_merge`` holds a channel that is in reset itself behind
       the other's restart line, and the line runs on at the nominal slot
       rate while the channel it follows is not ALIGNED. While both
       channels have been reset and neither is ALIGNED again, the restart
       rule stays in force, and a head that times out is lost by its own
       channel.
     - ``mcrs_reset_cases +case=rx_reset_both_trailing_later`` and
       ``+case=rx_reset_both_leading_later``; bad design
       ``bench_rx_reset_dead_passes``. ``+case=rx_reset_both_late_header``
       bounds the held channel's wait when the other restarts first and
       sends its first header late; bad designs
       ``bench_rx_restart_flag_short`` and ``bench_rx_restart_flag_short1``
   * - Q2
     - A buffered burst start that a time load put behind the position, and
       that waited behind a released burst or behind the first two start
       records, read as about 2\ :sup:`19` ahead by the time it reached the
       head after a load back, and stopped its channel.
     - serious
     - Every buffered start stays passed once the position has reached it.
       The head judges a burst start by the buffer's record of the
       positions seen since the start was written as well as by the
       position. That record is now the map of S1.
     - ``mcrs_line_cases +case=passed_behind_released_back``,
       ``+case=reached_then_back_524287`` and
       ``+case=passed_unrecorded_back``; bad designs
       ``bench_tx_reached_elsewhere`` and ``bench_tx_map_near_run_lost``.
       ``+case=eras_after_skips`` runs starts that skips cross
   * - Q3
     - A transmit reset of two or three ``clk_tx`` edges that enters as a
       burst start is released leaves the enable at 1 past the grant.
       Entries written by the core side before it saw the reset crossed
       after the reset had ended, and the buffer's resync dropped what
       followed them.
     - serious
     - The transmit side of the crossings stays in reset 4 ``clk_tx``
       edges after the transmit reset, and the core side 12 core cycles
       after it sees the reset end. The receive and register crossings were
       read for the same window and need no tail. The tail and P1's pointer
       rule now each keep a short reset from replaying old entries, so the
       bad design ``bench_tx_reset_clears_pointer`` of P1 undoes both.
     - ``mcrs_tx_cases +case=tx_reset_short_at_start``; bad design
       ``bench_tx_reset_no_tail``


Port fault of release 2.4 (release 2.5)
=======================================

The mend of Q2 left a case of its own fault, seen at the ports of 2.4 with
input that *MCRS interface* allows, at ``FIFO_DEPTH`` 24 and 12. It was
mended at its cause in ``rtl/``, and the block was laid out again. The test
is a port-level run of ``tests/bench`` that fails on 2.4 and passes on 2.5,
and a bad design in ``tests/cases/bench_*`` that undoes the mend and must
fail the run. Runs 22 to 25 (``runs/22_arc_release.rst``) ran them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - R1
     - Three small loads back while short starts wait behind released
       bursts, a forward load past them and a load back of 2\ :sup:`19` - 1:
       the four eras of the transmit timer all held starts, the current era
       started again, and its starts read as about 2\ :sup:`19` ahead and
       stopped both channels.
     - serious
     - The eras are gone. The history no longer depends on the number of
       loads back; S1 gives the map that keeps it now.
     - ``mcrs_line_cases +case=reached_after_three_backs`` and
       ``+case=reached_after_many_backs``; bad design
       ``bench_tx_map_far_run_lost`` (on S1's run).
       ``+case=passed_then_back_repeated`` and
       ``+case=two_loads_back_524287`` repeat loads back while starts
       wait


Port fault of release 2.5 (release 2.6)
=======================================

The mend of R1 left a case of its own fault, seen at the ports of 2.5 with
input that *MCRS interface* allows, at ``FIFO_DEPTH`` 24 and 12. It was
mended at its cause in ``rtl/``, and the block was laid out again. The tests
are port-level runs of ``tests/bench`` that fail on 2.5 and pass on 2.6, and
bad designs in ``tests/cases/bench_*`` that undo parts of the mend and must
fail a run. Runs 26 to 31 (``runs/26_map_release.rst``) ran them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - S1
     - A start that a load back of nearly 2\ :sup:`19` read as behind the
       position while an earlier start still waited was released at its
       slot once a later grant made the buffer start its arc again without
       a fold. Two arcs and a folded count cannot keep every start's
       history, because reached and waiting starts can alternate in the
       buffer with each such load back.
     - serious
     - The arcs are gone. Each transmit buffer keeps a map of its waiting
       starts not yet reached, one slot for each pair of positions modulo
       256, owned by the header's entry. Each cycle closes the run of slots
       that the position reaches, and a start reads as reached unless it
       still owns an open slot.
     - ``mcrs_line_cases +case=later_start_reached_first`` (the traced
       input), ``+case=two_waits_two_passes`` and
       ``+case=passes_between_waits``; bad design
       ``bench_tx_map_far_run_lost``. ``+case=three_starts_one_position``
       writes three starts at one position; bad design
       ``bench_tx_map_owner_ignored``. ``+case=neighbour_start_after_pass``
       shares a slot between a reached start and a later one.
       ``+case=passed_below_newest_back`` and
       ``+case=passed_below_newest_every_slot`` pass starts at every slot
       below the newest start; bad designs ``bench_tx_map_near_run_lost``,
       ``bench_tx_map_run_above_lost`` and ``bench_tx_map_slot_stuck``.
       The map's assertion fails ``bench_tx_map_check``
