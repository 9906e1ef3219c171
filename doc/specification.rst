=========================
MCRS block specification
=========================

The MCRS block is the two-channel multi-channel reconciliation sublayer of a
50G EPON ONU MAC. On transmit it takes quanta from the MAC, cuts them into
envelopes that fit each channel's upstream grant, and sends each channel's
bursts to its PCS at 25 Gb/s. On receive it takes one quantum per slot from
each channel's PCS, checks every envelope header, absorbs up to 600 ns of skew
between the channels and rebuilds a single MAC stream in position order.

The block is implemented flat in ASAP7 on a 1.0 GHz core clock. It contains
eight SRAM macros and, at the FIFO depth chosen under memories, 37,490
standard cells after synthesis (13,669 of them flops), before scan, taps,
clock trees and repair. The
envelope scheme follows the multi-channel reconciliation sublayer of IEEE Std
802.3ca-2020 (Clause 143) in outline, but the header layout, the code values
and all timing below are this block's own.

Ports, registers and the protocols seen at the boundary are specified in the
companion document *MCRS interface*. Clock sources, port budgets and the
hand-off views are in *MCRS integration notes*.

Stream format
=============

A quantum is 64 data bits and 8 control bits. Byte n is ``data[8n+7:8n]`` and
its control bit is ``ctrl[n]``. Payload quanta pass through the block
unchanged.

.. list-table:: Quantum kinds
   :header-rows: 1
   :widths: 15 40 45

   * - Kind
     - Control and data
     - Use
   * - Idle
     - ``ctrl = 8'hFF``, ``data = 64'h0707_0707_0707_0707``
     - fills a slot that carries nothing
   * - Header
     - ``ctrl = 8'h01``, ``data[7:0] = 8'hE6`` (``HEADER_CODE``)
     - opens an envelope
   * - Payload
     - anything else
     - MAC data

The header carries four fields in bytes 1 to 7.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Bits
     - Meaning
   * - llid
     - ``data[23:8]``
     - logical link ID of the envelope
   * - position
     - ``data[43:24]``
     - position of the header's own slot, modulo 2\ :sup:`20`
   * - length
     - ``data[55:44]``
     - payload slots that follow the header (0 to 4095)
   * - crc8
     - ``data[63:56]``
     - CRC-8 over ``data[55:8]``

The CRC uses the polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07) with an
initial value of 0, no reflection and no final XOR. It is computed over the
48-bit value ``data[55:8]``, most significant bit (``data[55]``) first. The
function ``header_crc`` in the package ``mcrs_pkg`` is the reference.

Every slot of a channel has a position, and the position advances by one per
channel-clock cycle. Payload quantum k of an envelope (k = 1 to length) sits
at the header's position plus k. A payload slot may carry an idle quantum, and
that slot is then not delivered on receive. Positions are 20 bits wide and
wrap. Position a is *after* position b when (a - b) mod 2\ :sup:`20` lies in
1 to 2\ :sup:`19` - 1.

Ordering rule
-------------

The MAC stream is ordered by position, and at equal position channel 0 comes
before channel 1. The allocator fills slots in this order on transmit, and the
merge releases quanta in this order on receive. Because the two channels are
interleaved quantum by quantum, the receive side can deliver a quantum as soon
as the other channel has passed its position, which keeps the receive latency
within 20 ns while both channels carry traffic.


Transmit path
=============

The transmit path runs in the core domain up to the transmit crossings, and
in the ``clk_tx`` domain from there to the PCS ports.

.. list-table:: Transmit constants
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - ``MAC_ANSWER_LATENCY``
     - 2 cycles
     - core cycles from a MAC request to its answer
   * - ``GRANT_LEAD``
     - 256 positions
     - least time between a grant's arrival and its start
   * - ``AHEAD``
     - 224 positions
     - farthest the allocator runs ahead of the transmit position
   * - ``MIN_AHEAD``
     - 32 positions
     - least lead of the allocator, below which it jumps forward
   * - ``CLOSE_LEAD``
     - 24 positions
     - an envelope closes when the transmit position reaches its header
       position minus this
   * - ``NODATA_HOLDOFF``
     - 32 slots
     - idle slots a channel makes after a "no data" answer
   * - ``ENVELOPE_MAX``
     - 192 (1 to 200)
     - most payload slots in an envelope, set by register
   * - ``RELEASE_LEAD``
     - 4 positions
     - positions before its start at which a burst's first header is
       released

Transmit position
-----------------

The transmit position (``mcrs_tx_timer``) is a 20-bit integer with a 6-bit
fraction. It advances by 25/64 of a position every core cycle, which is
exactly the ratio of 390.625 MHz to 1.0 GHz. The core and transmit PLLs share
the ONU reference, so the count tracks the transmit line. The MPCP loads its
own time in quanta through ``grant_time_load`` and ``grant_time``, which sets
the integer part and clears the fraction. After a core reset the position is
0 and marked as not loaded (``STATUS`` bit 2). Grant start times count in this
position.

The load is registered at the port and lands one cycle later with one step
already added, so the position matches a load taken straight from the port.
*MCRS interface* gives the position as a function of time, from which every
burst's timing can be predicted.

Grant queue
-----------

``mcrs_grant_queue`` holds four grants per channel in arrival order. The MPCP
must send each channel's grants in start order, without overlap, and at least
``GRANT_LEAD`` positions before their start. A grant of length 0 is dropped
and counted in ``TX_LATE_GRANTS``.

Allocator
---------

``mcrs_tx_alloc`` walks positions p in order and, at each p, channel 0 before
channel 1. It takes at most one (p, c) step per core cycle. Positions where
neither channel's head grant is active can be passed over without one cycle
each. Before each position it takes its lead over the transmit position,
lead = (p - position) mod 2\ :sup:`20`, and acts on it as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Lead (positions)
     - Allocator
   * - 32 to 223
     - steps
   * - 224 to 256
     - waits (``AHEAD`` to ``GRANT_LEAD``)
   * - any other
     - ends any burst it is building, closes the open envelope, and jumps
       to the transmit position plus ``MIN_AHEAD`` (see *Time loads*)

In normal operation the lead stays between 32 and 256, because the
allocator steps faster than the position advances and waits once it is 224
ahead.

At a step (p, c) whose position lies in channel c's head grant, the allocator
makes exactly one entry for channel c:

* With no open envelope and no hold-off, it makes a header slot. The entry is
  reserved, the envelope opens with the grant's LLID and header position p,
  and the header is written when the envelope closes.
* With an open envelope, it makes a payload slot and issues a MAC request for
  the envelope's LLID.
* During a hold-off, it makes an idle slot.

An envelope closes on the first of these events:

* its payload count reaches ``ENVELOPE_MAX`` or is already past it, so an
  ``ENVELOPE_MAX`` written at or below the open envelope's count closes it
  at its next payload slot,
* the grant's last slot,
* its deadline, when the transmit position reaches the header position minus
  ``CLOSE_LEAD`` (for a burst already on the line, also when the line count
  reaches it, see *Time loads*),
* a "no data" answer to one of its requests.

Each request keeps the slot it was given, and an answer is written into that
slot whenever it arrives. The ingress registers the answer at the port and
again after the header-code check, so the allocator sees it four cycles after
its request. When a "no data" answer closes the envelope, the channel's
requests of those four cycles are already made and stay in it. There are two
at most, because a channel steps every second cycle. Each channel therefore
keeps two envelope records, the open one and the one still waiting for
answers. The header is requested in the cycle after the close, with the length
counted at the close, and is written into its reserved entry at the buffer's
next free write slot. Answers to the envelope's last requests reach the
allocator up to five cycles after the close and are written into their own
slots when they arrive. The length field counts every payload slot assigned to
the envelope, including slots whose answer was "no data" and which therefore
carry an idle. After a "no data" answer to a request of its open envelope,
channel c makes ``NODATA_HOLDOFF`` idle slots before it opens a new envelope,
so an empty link costs its own grant 32 slots and never holds up the other
channel. A "no data" answer for an envelope that has already closed, by its
count, its grant's last slot or its deadline, starts no hold-off, and the next
header follows as usual.

A grant's first slot is a burst start and always carries a header. A
hold-off still running from the previous grant is cleared there. Its last
slot is the burst end and closes the open envelope. Every slot of the grant
gets an entry (header, payload or idle), so a burst has one entry for every
granted slot and the position of every header can be counted from the
burst's first slot.

Abutting grants of one channel go out as one burst. The grant queue marks a
grant as abutting when its start is the slot after the last slot of the
channel's previous grant, and it flags the head grant as continued
(``head_continued``) while the grant queued behind it abuts it. The
continued grant's last slot still closes its envelope but does not end the
burst, and the next grant opens with an ordinary header, which is not a
burst start. The flag is seen only if the next grant is already queued when
the allocator reaches the last slot, which on-time grants ensure because
``GRANT_LEAD`` exceeds ``AHEAD``.

A grant whose start is already behind the allocator when it reaches the head
of its queue is late. Its slots before the allocator's position are lost, the
first slot reached opens the burst, and ``TX_LATE_GRANTS`` counts the grant.

Time loads
----------

The MPCP must keep every time load within 2\ :sup:`19` positions either way.
A load from T to T' is read modulo 2\ :sup:`20`: a load back of
k = (T - T') mod 2\ :sup:`20` when k is 1 to 2\ :sup:`19` - 1, and a forward
load otherwise. A grant queued j positions ahead is then j + k ahead after a
load back of k, and compares with the position as a signed difference. Once
j + k reaches 2\ :sup:`19`, the grant, a buffered burst or the allocator's own
walk reads as passed, and the load acts as a forward load. Because the
allocator runs up to 256 positions ahead, every load back of up to
2\ :sup:`19` - 257 keeps what is queued and buffered, except a buffered
burst whose start the position had already reached (see *Transmit buffer and
release*).

A load changes the allocator's lead by the same amount. A lead below 32
comes from a reset, a stall or a forward load, and a lead above 256 from a
load back. A lead of 257 to 2\ :sup:`19` - 1 is read as a load back, and a
lead of 2\ :sup:`19` or more means that the position has passed the walk.
Only a walk at most ``GRANT_LEAD`` ahead may wait, because a longer wait
would make an on-time grant late, and grants that the MPCP sends after a
load back must still be met. For a lead outside 32 to 256 the allocator
therefore ends every burst it is building, as below, and jumps to the
transmit position plus ``MIN_AHEAD``. The slots jumped over are not sent,
and a grant whose start the jump passes is late. Grants that the MPCP sends
after the load are walked in the positions they name.

The position that the jump adds ``MIN_AHEAD`` to is the transmit position
before its last step. A load lands with its step already added, and the
position steps again two core edges later. The jump is taken one or two
edges after the load, as the allocator's phase falls, so without this rule
it would land on the new position plus ``MIN_AHEAD`` or one position later.
Where the position steps at the jump or just before it, the walk lands with
a lead of ``MIN_AHEAD`` - 1. That lead is not a new forward load: from a
jump on, the walk goes on from the landing while its lead stays at
``MIN_AHEAD`` - 1, and any other lead ends this allowance. A grant whose
last slot is the landing is therefore sent there (release 2.2), except where
the jump ended that grant's burst at p and the landing is p + 1 or p + 2
(see *Ending a burst*). Release 2.1 jumped from the position at the jump and
read that lead as a new forward load, so at such a landing it sent nothing
of the grant and counted no discard of the header that the buffer would have
discarded.

Ending a burst
~~~~~~~~~~~~~~

A channel's burst is ended by an idle burst-end entry that takes the grant's
slot at the walk's position p, and the open envelope closes. The channel keeps
p in its envelope position with a resume flag. While the flag is set, the
channel's head grant is not covered at positions up to p + 2, read the shorter
way round, so that no position is built twice. Slots p + 1 and p + 2 stay idle
with the enable low, because the resumed header is released by the transmit
position while the ending idle leaves with the older burst, and the two can be
a slot apart. The grant goes on at p + 3 with a header, which opens a new
burst, and is not counted as late. The flag is set for every end, by a load
back, a forward jump or the channel itself, but a grant whose start a forward
jump passed is still counted as late. The flag clears at the first step that
covers the head grant, or that passes it when no abutting grant follows.
Between abutting grants the idle takes the first slot of the next grant, which
then opens at its fourth slot. When the idle takes the last slot of a grant
that an abutting grant continues, the flag stays set across the two, and the
next grant opens at its third slot.

A burst is ended in this way in four cases:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Case
     - Channels
     - Walk
   * - lead of 257 to 2\ :sup:`19` - 1 (load back)
     - every channel building a burst
     - jumps to the position plus ``MIN_AHEAD``, and each ended grant
       resumes at p + 3
   * - lead below 32 or of 2\ :sup:`19` or more (forward)
     - every channel building a burst
     - jumps to the position plus ``MIN_AHEAD``, and each ended grant goes
       on with a header at the first slot the walk reaches, but not before
       p + 3
   * - the burst's start header is discarded by the buffer, or a forward
       load has carried the start behind the position before its release
     - that channel alone
     - does not move if the lead stays within 32 to 256. The grant resumes
       at p + 3, or at the first slot reached after a jump if that is later
   * - the burst is released and its lead over the line has fallen below
       ``MIN_AHEAD`` (below)
     - that channel alone
     - does not move, and the other channel is left untouched

The transmit buffer reports every burst start that leaves it, released or
discarded, at its head or passed by a skip (``start_resolved`` with
``start_sent``), in the order the headers were requested. The report that
leaves no other start waiting belongs to the burst being built. A release
marks that burst released, and a discard ends it by the third case at the
channel's next decision slot p, whatever the lead. The buffer discards a
start that a forward load has passed, one whose header reaches the head too
late because passed bursts were being skipped ahead of it, and one that the
line cannot send at its slot (see *Transmit buffer and release*). Where a
forward load carries the start behind the position before the release, the
allocator does not wait for the report and ends the burst at once. With a
lead that stays within 32 to 256 nothing else would end the burst, and the
discarded start would take the rest of the grant with it.

A resumed header can in turn be discarded, when a burst released before the
load still holds the line at its slot. The allocator then ends the burst
again and resumes three positions on, and so on until a header can leave at
its slot. The rest of the grant is then sent. Each end loses the part built
since the last discarded header and the positions p to p + 2.

The testbench holds a forward load taken with the walk at p to the bounds
below, with T' the new position. A burst that the channel released
before the load takes the line up to its last slot b in the new count, and h
is b - T' + 1, or 0 if no such burst leaves after T'.

.. list-table:: Bounds of a forward load
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Bound
   * - release bound B of a buffered start with n entries ahead of it
     - max(``RELEASE_LEAD``, h) + 3 + n / 12.8 positions, rounded up. The
       header is judged no earlier than ``RELEASE_LEAD`` or h positions
       before its slot, the entries ahead of it are taken as skipped at
       five a core cycle (12.8 a position), and the crossing FIFO and the
       egress need 3 positions more. A start at least B ahead of T' is sent
       at its own slot.
   * - finished burst with its start less than B ahead
     - may be discarded whole, each envelope counted
   * - begun grant with its start less than B ahead, no jump
     - sent whole, or ended and resumed as if its start had been passed
   * - begun grant whose start is passed or ended as above, no jump
     - opens from p + 3 to p + r + 3, where r = 1.28 B + 1 rounded up (the
       walk builds a position every two core cycles below ``AHEAD``)
   * - begun grant after a jump
     - opens at the landing, the new position plus ``MIN_AHEAD`` or one
       position later, or at p + 3 if that is later, where p holds the idle
       that ended its burst. A grant whose last slot is p + 1 or p + 2 sends
       nothing more, and any other grant whose last slot is the landing
       opens there.
   * - grant resumed behind the released burst
     - opens from b + 4 to b + m + 10, where m is the lead after the load
       plus 0.28 of the positions from the new position to b + 3, rounded
       up, and at most ``AHEAD``. Between two ends of such a grant lie at
       least the lead after the load less 3 positions, and never fewer
       than 4

Bursts on the line
~~~~~~~~~~~~~~~~~~

A burst whose first header has been released finishes unchanged, whatever the
position does, because cutting it would break the lengths of its envelopes. It
keeps leaving in the count that it was released in. For each channel the
allocator keeps the start position of the burst it builds and a released flag,
set when the buffer reports the release of that burst's start header and
cleared when the channel's next burst starts. A forward load that moves the
position past the start before then leaves the flag clear, and the burst is
ended by the third case above. From the release on, the channel keeps a line
count. It advances with the transmit position's
steps, ignores time loads and never falls behind the position, so it tells
which slot the line is sending in the count that the burst left in.

* While the burst is released, its open envelope also closes when the line
  count reaches the header position minus ``CLOSE_LEAD``, so every header of
  a burst on the line is written before the line reads it. The deadline on
  the transmit position still applies, so after a forward load an envelope
  closes early, never late. A transmit reset does not restart the line
  count, so after a load back of k the envelopes of a burst that the reset
  restarted at a kept header close up to k slots early until that burst
  ends.
* When the burst's buffered lead over the line, (p - line count), falls below
  ``MIN_AHEAD``, the burst is ended by the fourth case above. This happens
  when loads back within ``GRANT_LEAD`` add up (seven loads back of 32, 40
  positions apart, inside a released burst at lead 224: each holds the
  allocator 32 positions while the line takes 32 entries), and the line
  would otherwise empty the buffer. The walk stays where it is, so the
  other channel's burst goes on in its own slots.

After a forward load of f, a burst released before the load leaves up to f
slots later than its positions in the new count, and its last slot up to f
slots past the end of its grant. For several forward loads during one
burst, f is their sum less the loads back. *MCRS interface* gives the rule
that the MPCP must keep for this.

Transmit buffer and release
---------------------------

Each channel has one ``mcrs_tx_buffer``, a 256-entry ring on one data macro
and one control macro. Every entry has three marks in flops beside the
macros: a lap tag, a header mark and a burst-end mark, set when the entry is
written. An entry counts as written while its lap tag equals the lap of the
read pointer, so moving the read pointer clears nothing, and every entry
behind it waits for the next lap. Entries become readable in order. A
reserved header that has not yet been written stops the read side. For the
burst-start header at the head, with position S, the buffer takes
d = (S - position) mod 2\ :sup:`20`.

* When d is at most ``RELEASE_LEAD`` (4), the header is released if it
  lands at its own slot, and the burst is discarded otherwise (below).
* When d is 2\ :sup:`19` or more, the start lies behind the position, read
  the shorter way round, and the burst is discarded.
* Otherwise the header waits. After a load back, d can exceed
  ``GRANT_LEAD``, and the burst then waits for its start in the new count,
  unless the position had already reached that start (below).

A released header reaches the PCS port on ``clk_tx`` edge max(n + 1, 3),
that is on the third edge, or one edge after the n entries still in the
crossing FIFO if that is later. The buffer takes d against the position in
one core cycle and decides in the next. If the position steps at the core
edge between the two, it was already at least 39/64 of the way to that step
when d was taken, and the header needs one edge more. A flop on bit 0 of the
position shows the step. The header is released only if max(n + 1, 3)
edges, plus one after a step, fit within d, so a header with d below 3 is
always discarded. The fill n is counted on the core side, where the read
pointer arrives through the synchronizer, and can read up to two entries
high, which only errs towards a discard. The rule cannot see the phase of
``clk_tx`` against the core clock, which decides where within about one
position of slot S the header lands. In traces it landed from 1.2 slots
before to 0.5 slots after slot S when released at d = 4, and from 0.2
before to 1.1 after when released at d = 3. Once released, the rest of the
burst follows as fast as the crossing FIFO takes it, and the header leaves
the PCS port while the transmit position lies between S - 2 and S + 2.

Behind a burst's last entry still in the crossing FIFO, the egress holds the
header one ``clk_tx`` cycle for the idle between the bursts (see *Crossing
and egress*). The release rule does not count that edge, because the fill
can already read two entries high, and counting the edge as well would
discard on-time bursts that closely follow another. Such a header can
therefore leave one edge later than max(n + 1, 3), at most one slot late,
and still inside the window of S - 2 to S + 2.

After a discard, the next header is judged as a burst start. A header does
not fit when a forward load leaves an older burst of the channel still
leaving after the new burst's start, or when it reaches the head late
behind a skip.

The read side drops a discarded burst without sending it. Entries already
read behind the discarded header are dropped at the head. Once no read is in
flight, the read pointer moves over the burst's written entries, in one core
cycle up to the end of the group of eight entries that it points into, and
stops after the burst-end entry. Each header that is dropped or passed counts
in ``TX_DISCARDS``, one a cycle, and the skip pauses while 128 or more
counts wait.

To pass short bursts quickly, each buffer also keeps a queue of the next
sixteen burst starts. The 20-bit start position of each burst-start header
is recorded as the header arrives from the allocator. A start that arrives
with the queue full, or while an earlier start that was not recorded still
waits, is only counted. Starts leave in order, at the head or in a skip
step, so the first record always belongs to the next start after the read
pointer. The first two records are judged passed in every cycle, with the
same position compare as the head.

A start that the position has reached (d = 0 or behind) stays passed until
it leaves the buffer, wherever it waits and whether or not it is recorded,
so a later load back does not make it wait again. Such a burst is
discarded, and its envelopes count in ``TX_DISCARDS``. Without this, a load
back of nearly 2\ :sup:`19` would carry the start that far ahead, and it
would hold the head with every later burst of the channel behind it.

Each buffer keeps this history in a map of its waiting starts that the
position has not reached. The map has one slot for each pair of positions
modulo 256, picked by bits 7 to 1 of the start. A slot holds an open flag,
bit 0 of the start and its owner, the entry that holds the start's header.
A burst start is taken into the map in the cycle after its header arrives
from the allocator. Its slot's bit 0 and owner are written, and the slot is
opened if the start lies ahead of the position in both cycles.

In every cycle the map closes the slots whose start the position reaches.
Every start not yet reached lies within 223 positions below the newest start
taken, because the allocator builds a burst at most 223 positions ahead and
each channel's grants come in start order against its grants not yet reached
(see *MCRS interface*, "Grants"). A slot's start is therefore the newest
start less the slot's distance below it. While the position lies at most 255
below the newest start, it reaches every start from its own low byte down.
While the newest start lies 2\ :sup:`19` or more ahead of the position, the
position reaches every start from its own low byte up to the newest, and the
whole map once that lead is 2\ :sup:`19` + 255 or more. At any other lead no
start is reached. The slots closed thus form one run round the map, found
from the two low bytes and the lead alone.

Starts not yet reached are at least two positions apart, because abutting
grants go out as one burst, so no two of them share a slot. A start written
into a slot takes it over from the start there, which must then have been
reached. A start has therefore been reached since it was written exactly when
its slot is closed or owned by another entry, however many loads come while
it waits. The buffer judges the map as the entry is read, with the read's
own address, and keeps the result while the entry waits at the head, where
its own compare with the position sees any later pass. The head's discard
and the resync's keep use it for burst-start headers. The two judged records
use the position alone, so a start that a load back has carried ahead again
stops the skip, and the head discards it on the slow path.

When a skip step reaches a burst end and the next start's record is judged
passed, the skip runs on into that burst instead of stopping. That start is
reported to the allocator as discarded, and its envelopes count in
``TX_DISCARDS`` like the rest. When the next start is judged passed and the
group of eight from the read pointer holds at most one burst end, a step
goes over that end to the first entry not yet written, or to the end of the
group. A group with two or more burst ends is passed one end per step.
Where the next start has no record, or its record is not judged passed, the
skip stops after the burst end, and that start's header is read to the head
and judged there. For a passed burst without a record this is the slow path.

Every burst start that leaves the buffer is reported to the allocator
(``start_resolved``, with ``start_sent`` for a release): a start header
released or discarded at the head, including one dropped in a resync or
inside a dropped burst, and each start that a skip step runs over.

The skip never passes an entry that is not yet written. A channel's entries
are written in slot order, so every later write of the burst lands at or
ahead of the read pointer and is skipped in turn, and no write leaves a mark
behind the pointer for the next lap of the ring. The skip does not wait for
the burst's end entry to be written. A resumed burst that is discarded can be
longer than the 240 entries that the allocator may write ahead of the read
pointer, so waiting for its end would stall the allocator, and the end would
never come. Following the writes gives the same guarantee without the wait.
An assertion in simulation checks that no write lands in the entries that
the last skip passed, unless the entry before it already holds the next lap
of the ring.

The skip passes up to eight entries a core cycle, within a long burst and
across short passed bursts whose starts are recorded. This is well above
the five a cycle that the earliest header to be sent after a forward load
needs. Such a header lies at least ``MIN_AHEAD`` positions ahead and is
released ``RELEASE_LEAD`` positions before its slot, which leaves 28
positions, 71 core cycles, and five entries a cycle pass a full ring of 256
entries in 52 cycles. On the slow path the start header of a passed burst is
read to the head and discarded there before its skip begins, about 10 core
cycles a burst.

Once a burst-start header is released, the rest of the burst follows
without further checks, so a burst on the line finishes unchanged whatever
the position does. A transmit reset puts the buffer in resync, in which it
discards from its head every entry up to a header with d of at least 4 and
below 2\ :sup:`19`, and keeps that header as a burst start once the reset
has ended. Once the reset has ended, the resync also ends as soon as the
buffer holds nothing readable, since every entry that the reset found has
then been judged. The rules above apply from then on.

A full buffer makes the allocator wait, which cannot happen in normal
operation because the allocator is at most 224 positions ahead.

Earlier releases
----------------

Releases 1.1 and 1.2 were gate-level changes of the routed 1.0 layout, and
release 2.0 writes their rules and the fixes below into the RTL. Each
release is rebuilt and signed off from its own commit.

.. list-table::
   :header-rows: 1
   :widths: 9 11 19 7 54

   * - Release
     - Commit
     - Level
     - Run
     - Listed misses of the time-load rule
   * - 1.0
     - ``fb27234``
     - ``mcrs``
     - 07
     - none in its bench. Its specification listed two weaknesses: a load
       back beyond ``GRANT_LEAD`` and a load of more than 2\ :sup:`19`
   * - 1.1
     - ``d00d441``
     - ``mcrs_time_load``
     - 10
     - bench runs time_load_32 and time_load_forward_begun
   * - 1.2
     - ``afa9360``
     - ``mcrs_load_fix``
     - 11
     - bench run time_load_forward_begun, sweep kinds begun_forward and
       low_forward

Release 2.0 is level ``mcrs``, run 12, and has no listed miss.

Release 1.0 discarded every buffered burst-start header with d above
``GRANT_LEAD`` and had no resume flag. A load back that left the allocator
more than 256 positions ahead discarded bursts that the new count could
still send, and rebuilt the positions of a begun grant, which could overlap
bursts still in the buffer and collide on the PON. Release 1.1 read loads
modulo 2\ :sup:`20` under the MPCP's rule of 2\ :sup:`19` either way,
discarded only passed bursts, and added the resume flag.

Releases 1.0 and 1.1 took the close deadline against the transmit position
alone. A load back of about 24 to 32 positions during a released burst
moved the deadline back with the count, so a header was written after the
line needed it, and the burst underran. Release 1.2 added the line count,
the deadline on it, and the end of a released burst whose lead over the line
falls low. That end moved the shared walk back to the position plus
``MIN_AHEAD``, so the other channel's burst ended at the same p and lost
three granted slots. Release 2.0 ends the low channel alone and keeps the
walk.

In releases 1.0 to 1.2 the buffer discarded a passed burst entry by entry.
It read one entry every second core cycle, because reads and writes
alternate on the single-port macros, so a forward load over a begun grant
whose first part still waited in the buffer passed the entries ahead of the
resumed header at about 1.3 a position. The header reached the head after
its slot and was discarded with the rest of the grant. With a lead that
stayed within 32 to 256 the allocator did not end the passed burst at all.
The release rule did not see the entries already in the crossing FIFO, so
after a forward jump inside a burst released at a low lead the grant's new
burst was released behind the old one and left about 13 slots late. Where
a burst released before a forward load still held the line at the slot of a
begun grant's new header, releases 1.1 and 1.2 discarded the rest of that
grant. Release 2.0 ends the passed burst, skips every passed burst, judges
the release against the crossing FIFO, and ends and resumes a begun grant
until one of its headers can leave at its slot, so the rest of the grant is
sent.

Crossing and egress
-------------------

Each channel has one ``mcrs_tx_cdc``, a ``FIFO_DEPTH``-entry flop array
written in the core domain and read through a ``clk_tx`` mux. An entry holds
``{burst_end, burst_start, ctrl[7:0], data[63:0]}`` (74 bits).

``mcrs_tx_egress`` sends an idle with ``pcs_txN_enable`` low outside a burst.
A burst starts only on a burst-start entry at the FIFO head and sends one
entry per ``clk_tx`` cycle with the enable high. It ends after the burst-end
entry. A burst-start entry that directly follows a burst-end entry is held
one cycle, so the enable is low for at least one cycle between two bursts.
A non-start entry at the head outside a burst is dropped.

An empty FIFO inside a burst sends an idle with the enable high and counts an
underrun in ``TX_UNDERRUNS``, one for each idle slot. The idles are sent in
addition to the entries and do not stand in for late ones, so after an
underrun the rest of the burst leaves late and its headers are off their
slots. The far end sees position mismatches and realigns on those headers.
Underruns happen only if the core clock stalls, since the buffer's read slots
outpace ``clk_tx``. The underrun event crosses to the core by a toggle
synchronizer.

MAC quanta that would read as a header (``ctrl = 8'h01`` with byte 0 equal to
``8'hE6``) are illegal. The ingress replaces byte 0 by ``8'hFE`` and counts the
quantum in ``TX_ILLEGAL``.


Receive path
============

.. list-table:: Receive constants
   :header-rows: 1
   :widths: 25 20 55

   * - Name
     - Value
     - Meaning
   * - ``SILENCE_CYCLES``
     - 6 core cycles
     - longest gap between slots before a channel counts as dead
   * - ``SKEW_SPAN``
     - 244 positions
     - how far a channel runs on before a STARTING channel is no longer
       waited for
   * - ``MERGE_WAIT_CYCLES``
     - 625 core cycles
     - longest wait of a merge head for the other channel
   * - ``DELIVERY_IDLE_CYCLES``
     - 10,000 core cycles
     - time without a delivery after which the last delivered position is
       cleared

Elastic FIFO
------------

Each channel has one ``mcrs_rx_elastic``, a ``FIFO_DEPTH``-entry flop array.
Every receive-clock cycle out of reset writes one entry on the edge that
samples the PCS port: ``{restart, lost, ctrl[7:0], data[63:0]}`` (74 bits),
where lost is the inverse of ``pcs_rxN_valid``. The first entry written after
a FIFO reset carries the restart mark. The write pointer crosses into the core
domain, where a read mux and read register take one entry per core cycle. The
core reads 2.56 times faster than the channel writes, so the FIFO overflows
only if the core stalls. An overflow drops the slot and sets the lost mark on
the next entry written.

Header checker
--------------

``mcrs_rx_header_check`` takes one entry per slot and does the CRC check and
position compare in one core cycle. While the channel is aligned, every slot
(payload, idle, header or lost) advances the expected position by one.

* A header with a good CRC keeps an aligned channel aligned when its position
  equals the expected one, and aligns an unaligned channel at its own
  position. An aligned channel whose header position disagrees writes a
  marker, counts ``RX_POSITION_ERRORS`` and realigns at the header's position.
* A header with a bad CRC, a lost slot, a restart mark, or more than
  ``SILENCE_CYCLES`` without a slot makes the channel unaligned and writes one
  marker for that loss of alignment. The events count in ``RX_CRC_ERRORS``,
  ``RX_LOST_SLOTS`` and ``RX_RESTARTS``.
* While unaligned, payload is dropped (``RX_DROPPED``) and idles are ignored.
* Payload beyond the envelope's length is dropped and counted in
  ``RX_DROPPED`` without unaligning the channel.

Good headers written to the deskew buffer count in ``RX_HEADERS``. A good
header that arrives at a full deskew buffer is dropped and counts in
``RX_DROPPED`` instead. Headers, and payload with its 12-bit offset k from
the header, are written to the deskew buffer. Idles are not.
The marker travels down the deskew path behind the channel's last good
quantum, so the merge sees the loss of alignment in order.

The checker gives the merge a state for its channel and the position of the
last slot it has passed on, idle slots included. That position is timed so
that every quantum at or before it is already visible to the merge. A receive
reset writes a marker at once if the channel was aligned, and the checker
reports DEAD until the first slot after the reset.

A channel whose slots arrive but which is unaligned is STARTING or FAULTED.
It is STARTING from a receive reset (seen as the reset itself or as the
restart mark) or a core reset until it first shows ALIGNED. Once it has
shown ALIGNED, any later loss of alignment makes it FAULTED: a bad CRC, a
position mismatch (the channel realigns at once, but is FAULTED until its
header is in the deskew buffer), a lost slot, a full deskew buffer, or
silence. A silent channel is DEAD while no slots come and FAULTED when they
resume, and only a reset makes it STARTING again. The codes are in
``mcrs_pkg``.

.. list-table:: Channel states seen by the merge
   :header-rows: 1
   :widths: 15 10 75

   * - State
     - Code
     - Meaning
   * - DEAD
     - 0
     - the receive domain is in reset, or no slot for more than
       ``SILENCE_CYCLES``
   * - STARTING
     - 1
     - slots arrive, and the channel has not been aligned since its last
       reset
   * - ALIGNED
     - 2
     - slots arrive, the last good header set the position and that header
       is in the deskew buffer
   * - FAULTED
     - 3
     - slots arrive, and the channel lost its alignment by a fault

Deskew buffer
-------------

Each channel has one ``mcrs_rx_deskew``, a 256-entry ring on one data macro
and one control macro. A full buffer drops the arriving quantum, counts it in
``RX_DROPPED`` and makes the channel unaligned. The marker is written as soon
as there is room.

Merge
-----

``mcrs_rx_merge`` holds one prefetched head per channel. A header at the head
sets that channel's current LLID and header position and is consumed. A marker
at the head makes that channel unaligned for the merge and is consumed in its
own cycle. Neither releases anything by itself, and a header or marker at one
head is consumed before the other head is compared with it.

The merge keeps the position and the channel of the last quantum it
delivered. A payload head of channel c at position p (header position plus
offset) is dropped and counted in ``RX_DROPPED`` when (p, c) does not come
after that quantum in (position, channel) order, that is when p is before the
last position, or p equals it and either c is 0 or the last channel was 1.

Otherwise the head is released to the MAC by the following rules, where o is
the other channel. When o has a payload head at position q, the two heads are
compared whatever o's state, and c's head is released if q is after p, or q
equals p and c is 0. This keeps a quantum that o received while aligned from
being overtaken when o then resets. When o holds no payload (its head and its
deskew buffer are empty), c's head is released according to o's state:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - o is
     - c's head at p is released when
   * - DEAD, but not since a receive reset, or FAULTED
     - at once
   * - ALIGNED
     - o's checker has passed p - 1 (for c = 0) or p (for c = 1)
   * - STARTING
     - c's own checker has passed p + ``SKEW_SPAN`` while c is ALIGNED
   * - in receive reset, or DEAD since one, or STARTING since one while c
       has not been ALIGNED since a receive reset of its own
     - o's restart line has passed p - 1 (for c = 0) or p (for c = 1)

An ALIGNED channel o whose head is empty but whose read pipeline still holds
entries does not hold c back either, if o has passed p - 1 (c = 0) or p
(c = 1) and the last payload that left o's head was at or after that
position, because o's later entries can only come after it.

The STARTING rule covers a channel that starts or restarts after a reset, so
that a trailing channel's first envelope is delivered whole. Any header of o
at or before p must have arrived by the time channel c passes p + 244,
because 600 ns of skew is 234.4 positions. If o is still unaligned then,
none of its quanta can precede p.

The last row holds c from the core cycle in which o's synchronized receive
reset reaches the merge until o leaves DEAD at its first slot after the
reset, and the STARTING rule then takes over. If c has had a receive reset
as well and is not yet ALIGNED again, the row holds until either channel is
ALIGNED. Without it, c's backlog of about the skew would be delivered during
the reset, and o's first envelope after the restart would be dropped as
older than the last delivered quantum.
For each channel the merge keeps the skew by which its checker trails the
other's while both are ALIGNED, plus a margin of 4 positions. The skew is
``SKEW_SPAN`` from a core reset until both channels are first ALIGNED
together, and it keeps its last value while either is not ALIGNED. o's
restart line is c's checker position less o's skew, that is the position
that o's line would have passed had it run on with that skew, so c waits
about as long as o trailed it, plus the margin. While c is not ALIGNED, its
checker position stands still, and the restart line runs on by itself at
the nominal slot rate, 25 positions in 64 core cycles. A channel that is in
reset itself is therefore held behind the other channel's restart line like
an ALIGNED one, and neither channel is delivered past a position that a
channel in reset can still bring after its restart. The 4-position margin
covers the 100 ppm between a receive clock and the nominal rate for over
100 us. With a skew near 600 ns the
wait leaves the leading channel's deskew buffer near full. When both
channels restart close together, a good header of that channel can then
arrive at a full deskew buffer, and it is dropped and counted in
``RX_DROPPED``.

A FAULTED channel is not waited for, because a wait of up to ``SKEW_SPAN``
for it would leave the healthy channel a backlog that it drains at one read
per two core cycles, too slowly to clear before the faulted channel's first
head after realigning reaches the 625-cycle wait.
The fault's cost therefore falls on the channel that had the fault.

A payload head that has waited ``MERGE_WAIT_CYCLES`` times out, and
``RX_TIMEOUTS`` counts the timeout once. The merge then treats one channel as
unaligned until that channel's next header reaches its head. Its payload
heads until then are dropped and counted in ``RX_DROPPED``, and the other
channel's heads are released without waiting. The channel treated as
unaligned is chosen as follows:

* If both channels are ALIGNED and the waiting channel c began its current
  alignment after o did (it realigned or started more recently), c loses,
  starting with the head that waited.
* If both channels have had a receive reset and neither is ALIGNED again
  since, c loses in the same way, so that the channel that restarts behind
  it keeps its first envelope.
* In every other case, o loses, and c's waiting head is released.

A registered flag in the merge remembers which channel began its alignment
later. It is clear while either channel is unaligned, and neither channel
is flagged if both align in the same cycle.

The merge releases at most one quantum per core cycle. Its output register
drives ``mac_rx_valid``, ``mac_rx_data``, ``mac_rx_ctrl`` and ``mac_rx_llid``,
and ``RX_DELIVERED0`` and ``RX_DELIVERED1`` count the quanta. A channel that
regains alignment joins after the last quantum delivered, and its older quanta
are dropped and counted.

The last delivered quantum is forgotten in two cases. The first is when both
channels have been unaligned or dead for ``MERGE_WAIT_CYCLES`` without a break
(the count restarts whenever either channel is aligned). A clear at the moment
both channels drop out is not safe, because a lagging channel that then
realigns would deliver behind a quantum already sent. After 625 ns any
channel that realigns has passed every delivered position. The second is when
nothing has been delivered for ``DELIVERY_IDLE_CYCLES`` (10 us), which keeps
the compare from wrapping while one channel stays aligned but idle during an
outage of the other.


Model checking
==============

The ordering rules of the merge and the allocator, and the allocator's and
buffer's rules under time loads, are model-checked in Murphi by three models
in ``model/``. You run them with ``make model``, which is not part of CI.
``make -C model replay`` brings back each rule as first written, or as an
earlier release had it, and must find each counterexample below again.

.. list-table:: Models and results
   :header-rows: 1
   :widths: 18 42 14 10 16

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``mcrs_messages``
     - 24 positions, skew 2, deskew depth 4, envelopes of 0 to 2 payload
       slots, 2 faults. Grants of 4 slots, ``ENVELOPE_MAX`` 3, hold-off 2
     - 2,100,155
     - 202 s
     - no error
   * - ``mcrs_merge_pipeline``
     - 16 positions, skew 2, deskew depth 5, write queue 2, passed delay 3,
       two slots per five core cycles
     - 585,780
     - 18 s
     - no error
   * - ``mcrs_tx_loads``
     - ``MIN_AHEAD`` 4, ``AHEAD`` 6, ``GRANT_LEAD`` 7, ``RELEASE_LEAD`` 1.
       One grant of 8 slots per channel, two time loads of 1 to 9 either
       way, three bursts per channel
     - 7,061,197
     - 306 s
     - no error

Times are on two threads. The message model works at message level. On
receive it has two lines with a bounded skew, a checker and a deskew buffer
per channel and the merge's release, drop, timeout and clear rules, with up
to two faults per run in any mix of a bad CRC, a lost slot and a receive
reset. The 625-cycle wait may fire once a blocked head has waited 3 slots of
its own line and must fire before the fifth. On transmit it walks two
back-to-back grants per channel with any pair of LLIDs, with answers seen
three cycles after their request, "no data" answers, the envelope close and
the hold-off. The model takes three cycles where the RTL takes four (see
*Allocator*). This is a known difference, and the model was not checked
again with four. The pipeline model works cycle by cycle on the receive side
with both channels aligned, from the checker register through the deskew
slots, the read register and the head registers to the merge's output
register. The time-load model works position by position on the transmit
side. The allocator takes two or three steps per position and follows the
lead rule, the jumps, the resume flag, both single-channel ends and the
line count. The buffer holds each channel's bursts in build order and
applies the release rule with the line's remaining entries, the skip of
discarded bursts over their written entries, and the discard of a burst that
the line cannot send at its slot. The line sends each released burst in its
own count, with its header at its slot or one slot late, which stands for
the phase of ``clk_tx`` that the release rule cannot see.

The models check (position, channel) order at the MAC, that no quantum
written while its channel was aligned is dropped, that none is delivered
twice, that nothing deadlocks and every buffer can drain, that the merge
never releases past a quantum of the other channel still in its checker
register or write queue, and on transmit that every answer belongs to a live
envelope of its LLID, every burst starts with a header and at most two
envelope records per channel are in use. Under time loads the time-load
model checks that no position of a channel is built twice, that a channel
gives up a granted slot only for a jump of the walk or a cause of its own,
that no released burst underruns, that every released header leaves at its
slot with an idle slot after the channel's previous burst, that no burst is
discarded with slots written after its start had passed, that with loads
back only no burst is refused at its slot, that no entry is written into a
burst already skipped, and that every grant ends and every burst leaves or
is discarded.

.. list-table:: Counterexamples to rules as first written or of an earlier release
   :header-rows: 1
   :widths: 7 30 43 20

   * - ID
     - Replay switch
     - What broke
     - Review row
   * - C1
     - ``DROP_BY_POSITION_ONLY``
     - channel 1's payload at the position channel 0 just delivered is
       dropped
     - M1
   * - C2
     - ``CLEAR_AT_ONCE``
     - the last delivered position is cleared as both channels drop out, and
       a lagging channel then delivers out of order
     - M2
   * - C3
     - ``HOLDOFF_ACROSS_GRANTS``
     - a hold-off runs into the next grant, whose burst opens with an idle
     - M3
   * - C4
     - ``HEAD_ONLY`` (pipeline)
     - the merge waits while the other channel's next quantum is in its
       read register, falls below line rate and lets the leading deskew
       buffer overflow
     - M4
   * - C5
     - ``PASS_DELAY`` 2 (pipeline)
     - a head is released on a passed position that runs ahead of a
       quantum still waiting in the other channel's write queue
     - M5
   * - C6
     - ``SHARED_LINE_END`` (time loads)
     - release 1.2's line-lead end moves the walk and ends the other
       channel's burst, which gives up a granted slot for a cause not its own
     - 2.0 M1
   * - C7
     - ``MOVE_WALK`` (time loads)
     - the low channel ends alone but the walk still moves to the position
       plus ``MIN_AHEAD``, and the other channel's released burst lacks the
       positions that the walk passes over and underruns
     - 2.0 M1
   * - C8
     - ``NO_MASK`` (time loads)
     - after a load back beyond ``GRANT_LEAD`` a resumed grant opens at
       p + 1, right after the ending idle, and its burst is refused though
       no forward load came
     - 2.0 M1
   * - C9
     - ``NO_FORWARD_END`` (time loads)
     - a begun burst whose start a forward load passed runs on, and slots
       written after the load are discarded with it
     - 2.0 M2
   * - C10
     - ``SKIP_BEFORE_END`` (time loads)
     - a skip passes entries of a discarded burst not yet written, and its
       ending idle lands behind the read side
     - 2.0 M4
   * - C11
     - ``RELEASE_IGNORES_LINE`` (time loads)
     - a header is released while the old burst still holds the line and
       leaves after its slot
     - 2.0 M5

The rules above are the corrected ones. Comparing two payload heads before
the other channel's state is a decision the models use, not a
counterexample: at message level, releasing on DEAD first shows no fault,
because the merge drains before a line moves, so that choice rests on the
pipeline timing.

Note what the models leave out. They use positions modulo 24 and 16, a skew
of 2 positions and deskew depths of 4 and 5, and the 10 us quiet clear is
scaled down. The message model still has the single LIVE state and the
timeout rule as first written, so the STARTING and FAULTED rules and the
choice of the later-aligned channel at a timeout are covered by the
testbench only (review row B1). The pipeline model has no headers, markers,
faults, timeouts or drops, and both lines run at exactly two slots per five
core cycles. Silence, position mismatches, payload past an envelope's length
and parity errors are not modelled. The message model has no transmit
position, lead rule, close deadline, late grants, full transmit buffer,
release or egress. The time-load model has those it needs, at burst level.
It has no envelopes, MAC answers, headers written late, abutting or queued
grants, entry-level buffer or written marks, start queue, crossing FIFO
depth or skip rate, and no transmit reset. Its headers never leave before
their slot, though the RTL's can land about one slot early (see *Transmit
buffer and release*). Its allocator ends a burst for a start passed
by a forward load, but not for the buffer's report of a discarded start, so
the repeated end and resume of a grant behind a released burst is covered by
the testbench only. Its loads stay far inside 2\ :sup:`19`, so the reading of
a load the shorter way round is not modelled. It takes a second load only
after the allocator has decided a whole position on the first. With two
loads closer together (``CLOSE_LOADS``) it finds a position built twice: a
forward load ends a channel's burst and jumps the walk, and a load back
before the channel's next step moves the walk back over the ended burst,
whose channel has no resume flag. At full size that needs a load back of
more than 224 positions within about two core cycles of a forward load that
jumps the walk, which the interface excludes by keeping loads at least 16
core cycles apart. The RTL sets the resume flag for every end by a forward
jump, where the model sets it only for a burst whose start the load passed,
and neither this case nor a landing on p + 1 or p + 2 was checked again in
the model. The depths of the full-size buffers are derived under
budgets below.


Testbench
=========

The testbench is ``tb/mcrs_tb.sv``, with its reference models in
``tb/mcrs_model.sv``. Each run is chosen by ``+test=NAME``, and
``tb/runs.txt`` lists all 33 runs: the twelve of release 1.0, the fourteen
time-load runs of releases 1.1 and 1.2, and the seven runs of release 2.0.
``make bench-all`` runs every one of them, and CI and ``make signoff`` do
the same. The sign-off configuration runs release 1.0's twelve from
``design.json`` and twelve more as its extra bench: reg_drop,
forward_skip_begun, time_load_forward, forward_low_release,
forward_skip_tail, forward_tail_bound, line_lead_single,
time_load_forward_begun, time_load_32, load_fix_leads, forward_skip_stacked
and load_fix_sequence. It also runs the 25 landing runs of the load sweep
(the sizes that land the walk from two slots before a grant's last slot to
two past it, in five kinds) and, as benches of their own, the 27 port-level
runs of ``tests/bench``. ``tests/bench/runs.txt`` lists those runs and
``+test=reset_core`` with the checks bound inside the design, which only
``make bench-all`` runs, since a sign-off bench may not reach inside the
design. A run that fails stays in and must be listed in
``signoff/pending`` as ``bench_RUN``, which makes it a listed miss.

Release 1.0's twelve runs are listed with what they cover in *MCRS design
review*. The release edges of *MCRS interface*, the broken register
handshakes and opposite receive clock offsets are checked by the phases
below, which were added to existing runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Phase
   * - every run
     - The start releases the core with a time load on edges 1 and 2, which
       must leave ``STATUS`` bit 2 clear, then the transmit domain, then both
       receive domains with lost slots on edges 1 to 3, of which only the
       third may count, and then the register domain under a read of ``ID``,
       whose ``reg_ack`` must rise on edge 7. After every reset the core,
       transmit and register outputs are checked at their reset values up
       to their release edge, and from edge 3 of the reset on.
   * - reset_core
     - A time load on edge 3 after the release must be taken, and the grant
       offered in the reset must be taken on edge 4. On each receive channel
       the slot on the third ``clk_rxN`` edge after core edge 2 must be the
       first written, and a burst on the line must end on the third
       ``clk_tx`` edge after core edge 2 of the reset.
   * - reset_tx
     - ``pcs_tx0_enable`` in mid-burst stays 1 for two ``clk_tx`` edges after
       ``rst_tx_n`` falls and is 0 from edge 3.
   * - reset_rx_reg
     - Each of the two single receive resets is entered just after a known
       edge with lost slots on edges 1 to 3, of which only the first may
       count, and released with lost slots on edges 1 and 2 and a header on
       edge 3, which must align the channel. A read of ``SCRATCH`` held
       across a register reset must be acknowledged on edge 7.
   * - registers
     - ``reg_req`` dropped one edge after it rose, for a write and a read,
       must leave ``reg_ack`` low for the next 20 edges, and the write must
       be performed. ``reg_req`` raised again one edge after it fell must see
       ``reg_ack`` fall within 8 edges and rise again within 8 more, and
       complete as a new access.
   * - skew
     - Channel 1 trails by 600 ns at full rate, with ``clk_rx0`` at +100 ppm
       and ``clk_rx1`` at -100 ppm for 123 us and then the reverse for
       123 us, so that the skew grows by 24.6 ns to the deskew span and
       comes back. Every quantum is checked for loss, duplication and order.
       At seed 1 the skew went from 599.85 to 624.45 ns, and 193,063 quanta
       were delivered with none dropped and no merge timeout.

The registers run checked one late ``reg_ack`` pulse for a dropped request
up to release 1.2. Release 2.0 sends none, a change of the specification
whose reason is given in *MCRS interface*.

Two further checks read signals inside the design, because they show at
no port. The project's own runs define ``MCRS_TB_INSIDE`` for them, and the
sign-off bench leaves them out, since it may not reach inside.

* After ``rst_rx0_n`` or ``rst_rx1_n`` falls, the channel's elastic FIFO
  must write on ``clk_rxN`` edges 1 and 2 and not on edge 3. After it
  rises, the FIFO must not write on edges 1 and 2 and must write on edge 3.
* The core's view of the transmit and receive resets
  (``u_tx_reset_core_sync``, ``u_rx0_reset_core_sync`` and
  ``u_rx1_reset_core_sync``) must change just after the second core edge
  past the domain's edge 2, for each fall and rise of the port. A core edge
  in the same time step as the domain's edge 2 may take it one edge
  earlier, and the run notes it.

The assertions of the RTL are live in every run, among them the checks that
no transmit-buffer write lands in the entries that the last skip passed, and
that every burst start leaving the buffer had a record in its start queue or
was counted as unrecorded.

``make bench-cases`` runs four bad designs from ``tests/cases/bench_*``
against the run that must catch each of them: a register port that answers
a dropped request (reg_drop), one that holds the next request off too long
(reg_drop), a receive 0 reset taken from its port without the synchronizer
(reset_rx_reg) and a core view of the transmit reset taken from its port
(reset_tx). Each must fail with the message in its ``expect`` file.

Release 1.1 added ten time-load runs. The reference model checks every slot
of both PCS transmit ports after each load: positions sent once, each
released burst whole and unshifted, each burst-start header in its window,
the resumed grant at p + 3, and every counter.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Loads and points
   * - time_load_back
     - loads back of 1 to 1,000 with one channel idle, with a finished
       50-slot burst buffered 150 ahead, at a grant's last slot, just past it
       and between abutting grants, the other channel inside a long burst
   * - time_load_burst
     - loads back inside a long burst on both channels, at a burst's first
       slot, and with a header released but not yet out
   * - time_load_pairs
     - two loads back of 32, 20 positions apart, at nine points
   * - time_load_wide
     - loads back of 2\ :sup:`19` - 1, forward loads of 2\ :sup:`19` - 1 and
       2\ :sup:`19`, a load of 2\ :sup:`19` + 1, and buffered bursts left far
       ahead and brought back by a forward load
   * - time_load_keep
     - loads back of 33 and 257 with no grant begun, buffered bursts kept
   * - time_load_far
     - a load back of 300,000 that splits a burst, and one of
       2\ :sup:`19` - 257
   * - time_load_resume
     - loads back of 33 to 1,000 with a begun grant, at a burst's last slot,
       and at the last slot of a grant that an abutting grant continues
   * - time_load_forward
     - forward loads of 100, 193, 194 and 300 inside a long burst and
       between abutting grants: every granted position built once but the
       idle and the positions jumped over, and ``TX_LATE_GRANTS`` exact
   * - time_load_32
     - a load back of 32 at nine points. It underran a released burst on
       releases 1.0 and 1.1, and passes from release 1.2 on
   * - time_load_forward_begun
     - forward loads of 193 and 194 while a begun grant's first part waits
       in the buffer. Releases 1.0 to 1.2 built the rest of the grant but
       discarded its envelopes in the buffer. It passes on release 2.0

Release 1.2 added four runs. load_fix_leads loads the time so that the walk
is left 32, 223, 224, 256 and 257 positions ahead. load_fix_back_low and
load_fix_back_waiting load back by 23 to 216 positions inside a burst
released at a low lead or at the waiting lead, and load_fix_sequence makes
seven loads back of 32, 40 positions apart, which must end the burst on each
channel exactly once.

Release 2.0 adds seven runs. Each forward-load run checks every grant of
both channels against the bounds under *Time loads*, and the positions built
against the grants, less p to p + 2 for each end.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - forward_skip_begun
     - forward loads of 96, 97, 123, 124, 150, 192, 193, 196, 197, 300 and
       2\ :sup:`19` - 1 on both channels while a grant begun 100 ahead waits
       in the buffer: the passed part skipped and counted, and the rest of
       the grant sent from p + 3 or from the landing of a jump
   * - forward_skip_stacked
     - the same loads with a finished 100-slot burst buffered 20 ahead of a
       grant begun 130 ahead, and then with ten finished 10-slot bursts
       buffered from 4 ahead of it, one every 12 positions
   * - forward_low_release
     - forward loads of 14, 15, 50 and 300 inside a burst released at a low
       lead: a header that cannot leave at its slot behind the burst on the
       line is discarded and counted, and the grant opens at its first
       header that can
   * - forward_skip_tail
     - forward loads of 200, 193 and 150 with a released burst 40 slots from
       its end and a grant begun 60 ahead: the begun part skipped while the
       released burst still leaves, and the grant ended and resumed until a
       header can leave at its slot
   * - forward_tail_bound
     - forward loads of 50 and 14 over a 60-slot burst, 50 over a 300-slot
       burst and 300 over a 60-slot burst, each released at a low lead,
       with the burst's last slot 45 ahead: that slot must leave after
       the end of its grant and no more than f + 3 positions past it in the
       new count, which allows the header's window of 2 positions and one
       more
   * - line_lead_single
     - seven loads back of 32, 40 positions apart, inside a 2,000-slot burst
       of channel 0 at the waiting lead, with a 1,250-slot grant of channel
       1 from 32 ahead (released after the fourth load) and from 150 ahead
       (not yet released at the seventh): channel 0 ends exactly once,
       channel 1 never, and every position of channel 1 is built once
   * - reg_drop
     - a write or a read dropped one edge after it rose, and the next write
       or read first sampled on each of edges 1 to 8 after the drop (32
       cases), and a write and a read dropped with ``clk_core`` held for
       40 ns: no ``reg_ack`` before the next request's own, that one within
       8 edges of its first sample, the right read data held while
       ``reg_ack`` is 1, ``reg_ack`` low within 8 edges of the next drop,
       and each access performed once

The load sweep (``+test=load_sweep``) covers the range of a load by its
structure. Its range plan (``make sweep SWEEP_PLAN=range``) takes every size
from 1 to 2,400 of eight kinds of load, that is the sweep's longest grant of
2,000 slots, the allocator's largest lead of 256 and a margin; above that,
every power of two from 2\ :sup:`12` to 2\ :sup:`18` and its neighbours by 1
and 2, and 2\ :sup:`19` - 2 and 2\ :sup:`19` - 1, the largest load of
either direction; and the nine sequences of loads back. That is 19,505
cases, each judged on both channels. ``make sweep`` alone runs sizes 1 to
300, and ``make signoff`` runs the range plan as a step of its own, outside
the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Loads
   * - waiting_back, waiting_forward
     - back and forward inside a long burst with the walk waiting at 224
   * - low_back, low_forward
     - back and forward inside a burst released at a low lead
   * - begun_back, begun_forward
     - back and forward over a begun grant with its first part buffered
   * - stacked_forward
     - forward with a finished 100-slot burst buffered ahead of a begun
       grant
   * - many_forward
     - forward with ten finished 10-slot bursts buffered ahead of a begun
       grant
   * - sequence
     - nine sequences of loads back inside a released burst, among them
       seven of 32, 40 positions apart, ten of 24 and fourteen of 16

The sweep tables every case by kind, size and channel, with the slots of the
begun grant that each forward load over it lost. A size that fails must be
listed in ``signoff/pending`` as ``sweep_KIND_SIZE`` with its message. The
sweep fails on a failing size that is not listed, on a listed size that
passes on both channels, on a listed size that no plan runs, and on a case
without a result.

Forward loads that land the walk next to the end of a grant are run one
size a run by the sign-off configuration's bench: for begun_forward,
waiting_forward, stacked_forward, many_forward and low_forward, landings
from two slots before the grant's last slot to two slots past it, on both
channels. The first four kinds take their jump before the position's step
after the load, low_forward after it. The back kinds are left out, because
a load back makes the walk jump only when every queued grant reads as
passed.

The bench runs from a copy of ``tb/`` patched by ``tests/bench/tb.patch``,
whose hunks each cite the rule of this specification that the locked
reference states otherwise: the rest of a begun grant at p + 3 after a jump
that lands on p + 1 or p + 2, and a good header of the leading channel that
the overlapping receive resets of reset_rx_reg may drop at a full deskew
buffer. Every run passes on that copy. The range sweep passes every size up
to 2,400 in every kind, and lists 35 larger sizes: 33 loads near
2\ :sup:`18` and 2\ :sup:`19` that need the position to run farther than the
testbench waits for it (400 us of simulated time), and two loads back of
2\ :sup:`19` - 2 and 2\ :sup:`19` - 1 over a burst released at a low lead.
These two leave the walk more than 2\ :sup:`19` behind, so by *Time loads*
they act as forward loads, and the testbench expects the rest of the grant
where a load back would put it.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Unit
     - Domain
     - Job
   * - ``mcrs_tx_ingress``
     - core
     - MAC transmit port, answer register, illegal code check
   * - ``mcrs_grant_queue``
     - core
     - four grants per channel, ``grant_ready``
   * - ``mcrs_tx_timer``
     - core
     - transmit position and its time load
   * - ``mcrs_tx_alloc``
     - core
     - slot assignment, envelope cuts, MAC requests
   * - ``mcrs_tx_header``
     - core
     - header quantum and CRC-8
   * - ``mcrs_tx_buffer`` (2)
     - core
     - envelope buffer, burst release, skip of discarded bursts, resync
       after a transmit reset, map of the starts not yet reached
   * - ``mcrs_tx_cdc`` (2)
     - core to tx
     - crossing FIFO
   * - ``mcrs_tx_egress`` (2)
     - tx
     - PCS transmit port, burst enable, idle fill
   * - ``mcrs_rx_elastic`` (2)
     - rx to core
     - elastic FIFO, lost and restart marks
   * - ``mcrs_rx_header_check`` (2)
     - core
     - CRC check, position compare, alignment state
   * - ``mcrs_rx_deskew`` (2)
     - core
     - deskew buffer
   * - ``mcrs_rx_merge``
     - core
     - release in (position, channel) order, MAC receive port
   * - ``mcrs_reg_port``
     - reg
     - four-phase register handshake
   * - ``mcrs_regs``
     - core
     - configuration and counters

Every SRAM, clock gate, synchronizer and reset select sits behind a wrapper
(``mcrs_sram_data``, ``mcrs_sram_ctrl``, ``mcrs_clock_gate``, ``mcrs_sync``
and ``mcrs_reset_sync``), and no other module instantiates a kit cell or
macro. The constants above and the CRC function are in ``mcrs_pkg``. All
clocked ports are registered at the boundary: every clocked input goes first to
a flop (the PCS receive data goes straight into its elastic entry), and every
clocked output comes from a flop.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 22 22 31

   * - Buffer
     - Data macro
     - Control macro
     - Access
   * - transmit, per channel
     - ``fakeram_256x64``
     - ``fakeram7_256x34``
     - core clock, even cycles write, odd cycles read
   * - deskew, per channel
     - ``fakeram_256x64``
     - ``fakeram7_256x34``
     - core clock, write and read alternate, channels in opposite phase

Each access slot gives 500 M accesses per second each way against 390.625 M
needed. A short write queue in flops sits in front of each transmit buffer.
Read data appears after the rising edge that samples an enabled access and is
registered next to the macros before it reaches the merge mux or the crossing
FIFO. Byte parity is even parity over each data byte.

.. list-table:: Control word of the transmit buffer
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [7:0]
     - ``ctrl[7:0]``
   * - [15:8]
     - byte parity
   * - [18:16]
     - kind: {burst_end, burst_start, header}
   * - [19]
     - parity over [18:0]
   * - [33:20]
     - zero

.. list-table:: Control word of the deskew buffer
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [7:0]
     - ``ctrl[7:0]``
   * - [15:8]
     - byte parity
   * - [17:16]
     - kind: 0 payload, 1 header, 2 marker
   * - [29:18]
     - payload offset k
   * - [30]
     - parity over [29:0]
   * - [33:31]
     - zero

A parity error on a read is counted (``TX_PARITY_ERRORS`` or
``RX_PARITY_ERRORS``) and the data is passed on as read.

The kit's SRAM models are typical-only. Timing carries a 10% derate on the
macros, and every figure that rests on SRAM timing or power is an estimate.

The elastic and transmit-crossing FIFOs are flop arrays of ``FIFO_DEPTH``
entries, each entry with its own clock gate. ``FIFO_DEPTH`` is 24. The
accepted range was 12 to 24, and the trial synthesis picked the depth whose
netlist comes nearest 50,000 placed instances. Every step of eight entries
adds about 1,200 flops and 1,700 cells over the four FIFOs, and even at 24
the netlist stays below that count, so the top of the range was taken.

.. list-table:: Trial synthesis at the slow corner
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``FIFO_DEPTH``
     - Cells
     - Flops
     - Area (um\ :sup:`2`)
     - SLVT cells
   * - 12
     - 31,967
     - 10,081
     - 9,363
     - 2.7%
   * - 16
     - 34,107
     - 11,265
     - 9,837
     - 2.2%
   * - 24
     - 37,490
     - 13,669
     - 10,692
     - 2.4%

The fakeram model in the kit
ORs a write into the old contents, so the project's simulation models of the
macros (``tb/models``) write plainly.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 35

   * - Clock
     - Functional period
     - Frequency
     - Source
   * - ``clk_core``
     - 1.000 ns
     - 1.0 GHz
     - ONU core PLL
   * - ``clk_tx``
     - 2.560 ns
     - 390.625 MHz
     - transmit PLL, both channels
   * - ``clk_rx0``, ``clk_rx1``
     - 2.5597 ns (timing)
     - 390.625 MHz +/-100 ppm
     - each channel's SerDes
   * - ``clk_reg``
     - 10.000 ns
     - 100 MHz
     - board

All five clocks are asynchronous to each other. Both receive channels carry
the OLT's one slot rate, so over time the two receive clocks run at the same
frequency, anywhere within 100 ppm of nominal, and only their phase differs. A
short-term difference moves the skew, which must stay within 600 ns. The
block has two modes. In ``func`` the clocks run as above. In ``shift`` every
clock port runs at 10 ns, ``scan_en`` and ``test_mode`` are 1, and the resets
are held inactive. There are no generated or divided clocks. The constraints
are written in ps, as the ASAP7 libraries require.

Reset synchronization
---------------------

Each domain has its own active-low reset port. ``mcrs_reset_sync`` shifts the
port level through two plain flops clocked by the domain clock, and every flop
in the domain uses a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. A domain therefore sees its reset only while its clock
runs, and the least reset width in *MCRS interface* makes sure that both
sides of every crossing see it. In ``test_mode`` the domain reset follows the
port directly.

The test-mode select is made of two kit cells inside ``mcrs_reset_sync``, an
inverter on ``test_mode`` and an OAI22 that gives the active-high domain reset
as NOT((``test_mode`` OR stage 2) AND (NOT ``test_mode`` OR bypass)). With
``test_mode`` low the inverted input holds the bypass off, so a raw reset port
reaches only the first flop of its own synchronizer. An inferred mux would not
do this, because synthesis keeps a mux on an asynchronous input free of
glitches and adds the consensus term, through which the port reaches every
register of its domain.

A synchronizer on the far side of a crossing FIFO takes the other domain's
synchronized reset into its chain and that domain's reset port on its bypass,
which carry the same level in test mode. Keep the bypass on a port if you
change the select. Synthesis does not carry the case value of ``test_mode``
through the kept inverter and times the bypass as live, so a synchronized
reset there would form a path from one domain's register into the other
domain's registers that no clock relation can meet. The constraints bound
every path from a reset port at 1 ns, which covers the bypass pins in
synthesis.

Each elastic FIFO is cleared on both sides when either of its domains is in
reset, and each side takes its own reset or the other side's reset through a
synchronizer. Each side of a transmit crossing FIFO is held in either reset
in the same way, but only a core reset clears the core-side write pointer,
from the third core cycle of the reset on. The transmit side, which takes
the core reset through a synchronizer, stays in reset until after the core
reset has ended. While in reset the read side reads nothing and follows the
write pointer as it arrives, so it drops every entry that reaches it in that
time. A transmit reset holds the core side, which then takes no entry, but
leaves its write pointer as it stands, because a short transmit reset could
end before a cleared pointer had crossed, and the read side would then read
the old entries again.

The core side sees a transmit reset up to three core cycles after the
transmit side, and goes on writing until then. The write pointer of such an
entry reaches the read side up to three ``clk_tx`` edges later, which for a
reset of two or three edges can be after the reset has ended. The read side
therefore stays in reset for ``TX_RESET_TAIL`` (4) ``clk_tx`` edges after
the transmit reset, which covers an entry written three core cycles after
the reset began, with an edge to spare. The core side, the transmit buffers'
resync included, stays in reset for ``TX_RESET_CORE_TAIL`` (12) core cycles
after it sees the reset end, so that its first entry after the reset
reaches the read side at least one ``clk_tx`` edge after the read side
leaves reset. Its write pointer takes at least one core cycle and one
``clk_tx`` cycle to cross, and 12 core cycles plus those exceed the 4
``clk_tx`` edges (10.24 ns) by over one edge. No entry written before the
core side saw the reset reaches the line after it, and no entry written
after the reset is dropped.

The receive crossings need no such tail. A receive reset clears the write
side of an elastic FIFO at once and its core side two or three core cycles
later, both to the same pointer code, and the zeroed write pointer reaches
the core side only after the core side has entered reset. The register
crossing is a level handshake, in which a new request waits for the core's
acknowledge of the last one to fall, so an acknowledge that crosses after a
short reset of either side is never taken for a new access. No port
accepts a transfer while the logic behind it is in reset.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - Effect
   * - core
     - Every core-domain unit returns to its reset state: grant queues
       empty, transmit position 0 and not loaded, allocator idle, transmit
       and deskew buffers empty, merge idle, configuration registers at
       their defaults and counters at 0. Both transmit-crossing FIFOs and
       both elastic FIFOs are cleared on both sides. ``mac_tx_ready``,
       ``grant_ready`` and ``mac_rx_valid`` are 0. The egresses end any
       burst at once. Receive quanta are dropped and not counted. A register
       access waits without an acknowledge until the core leaves reset.
   * - tx
     - Both egresses end any burst at once (enable low, idle data). The
       read side of both transmit-crossing FIFOs drops what reaches it, and
       the core side takes no entry but keeps its write pointer. Each
       transmit buffer enters resync. It discards from its head every entry
       up to the next envelope header with d from 4 to 2\ :sup:`19` - 1 (d
       as for a release) and counts each discarded header in
       ``TX_DISCARDS``. The first header kept becomes a burst start and is
       released for its own start. The resync also ends once the reset has
       ended and the buffer holds nothing readable, and the release rules
       apply from then on. The allocator carries on. If the resync discards
       the start of the burst that it is building, that burst is ended by
       the third case under *Ending a burst*.
   * - rx0, rx1
     - That channel's elastic FIFO is cleared on both sides. The checker
       reports the channel as DEAD from the first core cycle in which it
       sees the synchronized reset until the first slot after the reset.
       In that time the merge delivers the other channel only behind the
       reset channel's restart line, so that the reset channel's first
       envelope after the restart is delivered whole (see *Merge*). The
       first entry written after the reset carries the restart mark. The
       mark takes the channel out of alignment before the slot itself is
       checked, so a good header in that slot realigns the channel at once,
       and any other slot leaves it unaligned until its next good header.
       From its first slot until it is ALIGNED the channel is STARTING, so
       the other channel goes on waiting for it under the ``SKEW_SPAN``
       rule.
   * - reg
     - The register port returns to idle with ``reg_ack`` low. An access
       that has already started in the core domain completes there, and its
       acknowledge is lost.

Quanta that arrive while their own domain is in reset are not counted,
because no counter can see them.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Crossing
     - Scheme
     - Constraint and reason
   * - Gray write and read pointers of the two elastic and two
       transmit-crossing FIFOs (eight buses)
     - two-flop synchronizer (``mcrs_sync``)
     - max delay 1.0 ns and bit spread at most 150 ps, because one bit may
       change per cycle and the receiving side must see a code no older than
       one cycle
   * - FIFO entries read through the other domain's mux
     - qualified by the synchronized pointer
     - max delay 1.0 ns, because an entry is read as soon as its pointer has
       passed two flops
   * - register request and acknowledge
     - two-flop synchronizer
     - max delay 1.0 ns, asynchronous levels
   * - register address, write data and read data
     - held stable by the handshake
     - max delay 1.0 ns, because the levels are stable for at least two
       cycles of the receiving clock before use
   * - underrun and overflow events to the core counters
     - toggle flop, two-flop synchronizer, edge detect
     - max delay 1.0 ns, single toggling bit. While the core clock is
       stopped, several toggles can merge into one, so these counters show
       at least one count for each run of events rather than one per event
   * - resets, and each FIFO's reset into the other domain
     - ``mcrs_reset_sync`` or ``mcrs_sync``
     - max delay 1.0 ns, asynchronous level

Each pointer counts modulo 2 x ``FIFO_DEPTH`` in a reflected Gray code. For a
depth that is not a power of two the middle 2 x ``FIFO_DEPTH`` codes of the
next larger reflected sequence are used, so consecutive codes differ in one
bit, across the wrap as well. The Gray source register and the first
synchronizer stage of each bus are placed as a group close to their FIFO
array. All counters live in the core domain, so only event toggles cross.

The register read data register is not cleared by a core reset until
``reg_req`` falls, so a read whose acknowledge is on its way keeps its data.


Floorplan
=========

The outline was derived from the netlist frozen with the RTL. The standard
cells are counted as they will be after the scan swap, with every plain flop
at the area of its scan twin, and the eight macros are added. The sum at 53%
utilization gives the core area, and the core is a 2:1 rectangle with its
long edges north and south, rounded up to whole rows.

.. list-table:: Outline derivation at ``FIFO_DEPTH`` 24
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - standard cells after the scan swap (13,677 flops)
     - 7,512 um\ :sup:`2`
   * - 4 x ``fakeram_256x64`` (16.72 x 42 um)
     - 2,809 um\ :sup:`2`
   * - 4 x ``fakeram7_256x34`` (8.93 x 42 um)
     - 1,500 um\ :sup:`2`
   * - cells and macros
     - 11,821 um\ :sup:`2`
   * - core at 53%
     - 22,303 um\ :sup:`2`
   * - 2:1 core, rounded up to 392 rows of 0.27 um
     - 211.68 x 105.84 um
   * - margin, 8 rows north and south, 4.32 um east and west
     - 2.16 um and 4.32 um
   * - die
     - 220.32 x 110.16 um (24,270.45 um\ :sup:`2`)

The die is 2:1 as well, and the core's lower-left corner (4.32, 2.16) lies on
both the row grid and the M4 track grid. The outline is fixed at RTL freeze,
so ``flow/floorplan.tcl`` holds these figures as numbers. It still counts the
cells of the netlist it is given and prints the utilization that they reach
in the fixed core (52.76% for the frozen netlist), beside the number of rows
that the netlist alone would ask for, so that you can see a netlist outgrow
the outline. The sign-off limits hold the die area between 24,260 and
24,280 um\ :sup:`2`.

.. code-block:: text

                 north: MAC transmit | grant, clk_core | MAC receive
      +-------------+------------------------------------+-------------+
      | RX0    RX0  | ingress, allocator, grant queue,   | RX1    RX1  |
      | data   ctl  | timer, merge, registers, counters  | ctl    data |
      |-------------+                                    +-------------|
    W | reg port       header check 0     header check 1    scan, test | E
      | elastic 0 +------------+            +------------+  elastic 1  |
      |           | TX0    TX0 | tx buffer, | TX1    TX1 |             |
      |           | data   ctl | cdc,       | ctl   data |             |
      |           |            | egress     |            |             |
      +-----------+------------+------------+------------+-------------+
          south: RX0                TX0 | clk_tx | TX1              RX1

The deskew pairs are placed in the north-west and north-east corners, flush
with the core edges and next to the merge. The transmit pairs are placed on
the south edge, inboard of the deskew pairs, so no macro sits above another.
Each elastic FIFO is placed in the south corner below its channel's deskew
pair, over its PCS receive pins, and the PCS transmit pins lie between the
two transmit pairs, next to the crossing FIFOs.

In each pair the data macro is the outer column and the control macro the
inner one, with a 14 um routing channel between them that holds no standard
cells. The fakeram pins all lie on one vertical edge on M4, so every macro
faces the core: MY on the west half and R0 on the east half. The outer
macro's pins reach the core through the channel and over the inner macro,
because the macro obstructions cover M1 to M4 and M5 to M7 route over them.
``flow/macros.tcl`` finds the macros by master and unit and places them as
follows. The inner column is snapped to the 0.054 um site grid away from the
outer one, so the channel never shrinks below 14 um, and the y coordinate is
snapped to the 0.048 um M4 track grid.

.. list-table:: Macro placement (lower-left corner, um)
   :header-rows: 1
   :widths: 34 22 10 17 17

   * - Instance
     - Master
     - Orient
     - x
     - y
   * - ``u_rx_deskew0.u_data.u_macro``
     - ``fakeram_256x64``
     - MY
     - 4.320
     - 65.712
   * - ``u_rx_deskew0.u_ctrl.u_macro``
     - ``fakeram7_256x34``
     - MY
     - 35.046
     - 65.712
   * - ``u_rx_deskew1.u_ctrl.u_macro``
     - ``fakeram7_256x34``
     - R0
     - 175.770
     - 65.712
   * - ``u_rx_deskew1.u_data.u_macro``
     - ``fakeram_256x64``
     - R0
     - 198.740
     - 65.712
   * - ``u_tx_buffer0.u_data.u_macro``
     - ``fakeram_256x64``
     - MY
     - 44.010
     - 2.160
   * - ``u_tx_buffer0.u_ctrl.u_macro``
     - ``fakeram7_256x34``
     - MY
     - 74.736
     - 2.160
   * - ``u_tx_buffer1.u_ctrl.u_macro``
     - ``fakeram7_256x34``
     - R0
     - 136.080
     - 2.160
   * - ``u_tx_buffer1.u_data.u_macro``
     - ``fakeram_256x64``
     - R0
     - 159.050
     - 2.160

Each transmit pair starts at the inner edge of the deskew pair above it,
snapped to the site grid, which leaves 52.41 um between the two transmit
pairs. Every macro has a 2 um keep-out. Every gap between a macro and the
core edge or another macro is either closed or at least 14 um wide, so its
rows get tap cells, and the macro script stops if the gap between the
transmit pairs falls below 14 um. The rest of the core is one standard-cell
region.

Pins
----

``flow/pins.tcl`` spreads each group of ports evenly over its span, on the
0.048 um track grid, and stops on any port left without a place. Spans are
measured along the edge from the die's lower-left corner. The register port's
pins are placed twice. They first take the 24 um band below the deskew pair's
keep-out, and once the fences exist ``flow/regions.tcl`` spreads them again
over the register port's own strip, which starts above the receive elastic
FIFO fence. Every register of the port then stands within 30 um of its pin.

.. list-table::
   :header-rows: 1
   :widths: 10 44 9 9 28

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Layer
     - Span (um)
   * - north
     - ``mac_tx_*``, first half of ``grant_*``, ``clk_core``,
       ``rst_core_n``, second half of ``grant_*``, ``mac_rx_*``
     - 257
     - M5
     - 45.97 to 173.81, between the deskew pairs
   * - south
     - ``pcs_rx0_*`` with ``clk_rx0`` and ``rst_rx0_n`` in their middle
     - 75
     - M5
     - 4.32 to 41.97, below elastic 0
   * - south
     - ``pcs_tx0_*``
     - 73
     - M5
     - 85.62 to 108.89
   * - south
     - ``clk_tx``, ``rst_tx_n``
     - 2
     - M5
     - 108.89 to 110.89, the die's centre
   * - south
     - ``pcs_tx1_*``
     - 73
     - M5
     - 110.89 to 134.16
   * - south
     - ``pcs_rx1_*`` with ``clk_rx1`` and ``rst_rx1_n`` in their middle
     - 75
     - M5
     - 177.81 to 215.46, below elastic 1
   * - west
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - 79
     - M4
     - 48.95 to 62.24, over the register port strip, above elastic 0 and
       below the deskew pair's keep-out
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - M4
     - 37.73 to 61.73

The MAC groups put their control bits toward the middle of the north edge,
where their logic is. The densest groups, the register port and each PCS
transmit group, use about one track in six on their span.


Power grid
==========

The grid uses M1 and M2 rails along the rows, M5 and M6 straps over cells and
macros, sparse M7 straps, and M8 and M9 straps with the block's supply pins on
M9. The macros' supply pins are horizontal on M4 and are reached by the M5
straps over them. Signals route on M1 to M7 only.

Static IR drop is limited to 2% of the supply on each rail, at the power of
the workload run. The macros are taken at 1.5 mW for each ``fakeram_256x64``
and 1.0 mW for each ``fakeram7_256x34``, which gives 10 mW for all eight. This
macro figure is an estimate.


Clock trees
===========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Insertion delay (limit / aim)
     - Skew in the domain (limit / aim)
   * - ``clk_core``
     - 350 / 300 ps
     - 80 / 60 ps
   * - ``clk_tx``
     - 350 / 300 ps
     - 80 / 60 ps
   * - ``clk_rx0``, ``clk_rx1``
     - 350 / 300 ps
     - 80 / 60 ps
   * - ``clk_reg``
     - not limited
     - 80 / 60 ps

The insertion limit comes from the neighbors (MAC, MPCP and PCS), which
balance their trees to the same value. ``clk_core`` is built as a trunk from
the die centre on M5 to M7 with double-width wires, and the SRAM clock pins
are hung on the register tree after it is built, so macros and flops are
balanced. ``clk_tx``, ``clk_rx0`` and ``clk_rx1`` are local trees near the
south edge. No useful skew is taken on the SRAM paths, because the deskew
macros alternate writes and reads at 1 GHz with the merge mux behind their
read data and the insertion limit leaves no room to borrow.


Scan
====

The block has full scan with 16 chains, each in one clock domain. Flops are
swapped to scan flops after the floorplan and stitched by location after
global placement. Clock gates take ``scan_en`` on their test enable. No chain
ends on the first stage of a synchronizer. The SRAM macros are not on a chain.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Domain
     - Shift clock
   * - ``scan_in[9:0]`` to ``scan_out[9:0]``
     - core
     - ``clk_core``
   * - ``scan_in[11:10]`` to ``scan_out[11:10]``
     - receive 0
     - ``clk_rx0``
   * - ``scan_in[13:12]`` to ``scan_out[13:12]``
     - receive 1
     - ``clk_rx1``
   * - ``scan_in[14]`` to ``scan_out[14]``
     - transmit
     - ``clk_tx``
   * - ``scan_in[15]`` to ``scan_out[15]``
     - register
     - ``clk_reg``

The RTL ties ``scan_out`` low until the chains are stitched.


Budgets
=======

Receive latency
---------------

The latency runs at zero skew from the receive-clock edge on which the PCS
launches a quantum to the ``clk_core`` edge on which the block drives it on
``mac_rx_data``. The quantum's own path and the other channel's arrival run
side by side, and the later of the two decides. The limit is 20 ns.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12 12

   * - Step
     - ns
     - Total
     - Note
   * - launch to the sampling edge, which writes the elastic entry and
       advances the write pointer
     - 2.56
     - 2.56
     -
   * - pointer flight and first synchronizer stage (2.0), second stage (1.0)
     - 3.00
     - 5.56
     -
   * - empty test, read mux, read register
     - 1.00
     - 6.56
     -
   * - header check
     - 1.00
     - 7.56
     -
   * - deskew write slot and write, hidden behind the next row
     - 2.00
     - 9.56
     - estimate
   * - other channel's same position known (receive phase 2.56,
       synchronizer 1.0)
     -
     - 11.12
     -
   * - merge decision
     - 1.00
     - 12.12
     -
   * - read slot, SRAM read, read register
     - 3.00
     - 15.12
     - estimate
   * - channel 0's quantum at the same position leaves first
     - 1.00
     - 16.12
     -
   * - merge mux, output register, clock to output
     - 1.10
     - 17.22
     -

The budget leaves 2.8 ns, so no stage can be added on this path. If the
measured figure passes 19 ns, a bypass around the SRAM for an empty deskew
buffer is the planned remedy. The zero-skew testbench run sweeps the phase of
``clk_rx0`` against ``clk_rx1`` over a full period in both directions and
reports the worst quantum over both channels.

Throughput
----------

Each channel carries one quantum per 2.56 ns slot, 25 Gb/s of 64-bit
quanta, so both channels together carry 781.25 M quanta per second (50 Gb/s)
on the line, headers included. The MAC transmit port can take 1,000 M quanta
per second, and the allocator makes one slot entry per core cycle against
781.25 M needed. The merge releases one quantum per core cycle, because the
two channels' read slots are in opposite phase. The workload run must reach
at least 49.9 Gb/s line-side on transmit and on receive, over a window of
continuous traffic at 600 ns skew and +/-100 ppm.

Buffer depths
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Buffer
     - Derivation
   * - deskew, 256 entries
     - 600 ns of skew is 234.4 quanta at 2.56 ns, which leaves 21 entries
       for the pipeline. The buffer fills in about 650 ns of line time,
       once the entries in the write path are allowed for.
   * - merge wait, 625 ns
     - lies between the 604 ns that 600 ns of skew and the pipeline need
       and the 650 ns that fill the buffer, so the merge never waits longer
       than the buffer holds. ``SKEW_SPAN`` (244 positions, 624.6 ns) is
       the same bound counted in positions.
   * - transmit buffer, 256 entries
     - holds at most ``AHEAD`` (224) positions of one channel, leaving 32
       entries for the write queue and the entries on their way into the
       crossing.
   * - envelope length, at most 200
     - ``ENVELOPE_MAX`` is limited to ``AHEAD`` - ``CLOSE_LEAD``. The walk
       stands 223 or 224 positions ahead of the transmit position, so an
       envelope that opens there reaches its deadline after 198 or 199
       payload slots, as the phase of its channel falls. A larger
       ``ENVELOPE_MAX`` is cut there by the deadline.
   * - grant lead, 256 positions
     - larger than ``AHEAD``, so an on-time grant is queued before the
       allocator reaches its start.
   * - elastic and crossing FIFOs, 24 entries
     - a pointer round trip takes about 3 receive cycles and the reader is
       faster than the writer, so the elastic FIFO holds a few entries. The
       transmit crossing runs full inside a burst, since the buffer's read
       slots (500 M per second) outpace ``clk_tx``. Any depth from 12 up
       covers this, and 24 was set by the instance count (see memories).
   * - silence, 6 core cycles
     - longer than two receive periods (5.12 ns), so pointer jitter alone
       never marks a channel DEAD.
   * - deskew beyond the head, 246 entries
     - while the other channel is STARTING, or in receive reset or DEAD
       since one, a channel must hold up to ``SKEW_SPAN`` + 2 entries beyond
       its head without loss, which 256 entries allow. The restart line
       waits about the skew plus 4 positions, so at a skew near 600 ns
       little room is left (see *Merge*).
   * - delivery idle, 10 us
     - the quiet clear (3,906 positions) plus the longest head wait (245)
       plus the skew (235) is 4,386 positions, far below the 524,287 at
       which the position compare would wrap.

Clock insertion, skew and Gray buses
------------------------------------

The limits are 350 ps insertion and 80 ps skew per domain, with 300 ps and
60 ps as the aim, as listed under clock trees. Each of the eight Gray pointer
buses must have a datapath delay of at most 1.0 ns and a spread of arrival
across its bits of at most 150 ps at the slow corner. The pointer delay of
2.0 ns in the latency budget includes this 1.0 ns. A script over the routed
database reports insertion delay and skew for every clock and the delay and
spread of every Gray bus.

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

RTL freeze
==========

The RTL is frozen at commit ``621b72d``, with ``FIFO_DEPTH`` 24 and the outline
above (core 211.68 x 105.84 um in 392 rows, die 220.32 x 110.16 um). From there on the
floorplan takes these figures as fixed instead of deriving them from each
netlist, and every RTL change needs a reason from a report, a review or a
failing test, named in its commit.

One change has been made since the freeze, in commit ``3f9ce20``. The
test-mode reset select is built from kit cells behind ``mcrs_reset_sync``, and
its bypass takes a reset port directly, because the plain mux let the raw
reset ports reach functional registers through its consensus term, which a
crossing review would reject. Equivalence with the frozen RTL holds with
``scan_en`` at 0, and the record is ``runs/08_reset_select.rst``.
