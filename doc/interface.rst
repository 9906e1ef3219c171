==============
MCRS interface
==============

This document gives every port and register of the MCRS block and the
protocols on them, with the outcome wherever two requests meet on one address
or resource. Formats, constants and the internal rules that these outcomes
follow from are in *MCRS block specification*. Cycle n of a clock is the
period that begins at its rising edge n. An input is sampled at a rising edge
of its clock and an output changes just after one.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_tx``
     - in
     - 1
     -
     - transmit clock of both channels, 390.625 MHz
   * - ``clk_rx0``
     - in
     - 1
     -
     - recovered receive clock of channel 0, 390.625 MHz +/-100 ppm
   * - ``clk_rx1``
     - in
     - 1
     -
     - recovered receive clock of channel 1, 390.625 MHz +/-100 ppm
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - transmit domain reset, active low
   * - ``rst_rx0_n``
     - in
     - 1
     - async
     - receive 0 domain reset, active low
   * - ``rst_rx1_n``
     - in
     - 1
     - async
     - receive 1 domain reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``mac_tx_ready``
     - out
     - 1
     - ``clk_core``
     - request for one quantum of link ``mac_tx_llid`` in this cycle
   * - ``mac_tx_llid``
     - out
     - 16
     - ``clk_core``
     - link of the request, meaningful while ``mac_tx_ready`` is 1
   * - ``mac_tx_valid``
     - in
     - 1
     - ``clk_core``
     - answer two cycles after a request: 1 for a quantum, 0 for no data
   * - ``mac_tx_data``
     - in
     - 64
     - ``clk_core``
     - answer data
   * - ``mac_tx_ctrl``
     - in
     - 8
     - ``clk_core``
     - answer control bits, bit n for byte n
   * - ``mac_rx_valid``
     - out
     - 1
     - ``clk_core``
     - one received quantum in this cycle
   * - ``mac_rx_data``
     - out
     - 64
     - ``clk_core``
     - received data
   * - ``mac_rx_ctrl``
     - out
     - 8
     - ``clk_core``
     - received control bits
   * - ``mac_rx_llid``
     - out
     - 16
     - ``clk_core``
     - LLID of the envelope the quantum came in
   * - ``grant_valid``
     - in
     - 1
     - ``clk_core``
     - grant offered
   * - ``grant_ready``
     - out
     - 1
     - ``clk_core``
     - grant can be taken, registered
   * - ``grant_channel``
     - in
     - 1
     - ``clk_core``
     - channel of the grant
   * - ``grant_start``
     - in
     - 20
     - ``clk_core``
     - first slot of the grant, as a transmit position
   * - ``grant_length``
     - in
     - 16
     - ``clk_core``
     - slots in the grant, 1 to 65535
   * - ``grant_llid``
     - in
     - 16
     - ``clk_core``
     - LLID of the grant's envelopes
   * - ``grant_time_load``
     - in
     - 1
     - ``clk_core``
     - load ``grant_time`` into the transmit position
   * - ``grant_time``
     - in
     - 20
     - ``clk_core``
     - MPCP time in quanta
   * - ``pcs_rx0_valid``
     - in
     - 1
     - ``clk_rx0``
     - slot carries a quantum, 0 for a lost slot
   * - ``pcs_rx0_data``
     - in
     - 64
     - ``clk_rx0``
     - received data, channel 0
   * - ``pcs_rx0_ctrl``
     - in
     - 8
     - ``clk_rx0``
     - received control bits, channel 0
   * - ``pcs_rx1_valid``
     - in
     - 1
     - ``clk_rx1``
     - slot carries a quantum, 0 for a lost slot
   * - ``pcs_rx1_data``
     - in
     - 64
     - ``clk_rx1``
     - received data, channel 1
   * - ``pcs_rx1_ctrl``
     - in
     - 8
     - ``clk_rx1``
     - received control bits, channel 1
   * - ``pcs_tx0_enable``
     - out
     - 1
     - ``clk_tx``
     - burst on (laser on), channel 0
   * - ``pcs_tx0_data``
     - out
     - 64
     - ``clk_tx``
     - transmit data, channel 0
   * - ``pcs_tx0_ctrl``
     - out
     - 8
     - ``clk_tx``
     - transmit control bits, channel 0
   * - ``pcs_tx1_enable``
     - out
     - 1
     - ``clk_tx``
     - burst on (laser on), channel 1
   * - ``pcs_tx1_data``
     - out
     - 64
     - ``clk_tx``
     - transmit data, channel 1
   * - ``pcs_tx1_ctrl``
     - out
     - 8
     - ``clk_tx``
     - transmit control bits, channel 1
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - four-phase acknowledge, registered
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - shift
     - 1 in test, domain resets follow the ports directly
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs

Every clocked input goes first to a flop and every clocked output comes from a
flop. Outputs take their reset values no later than the fourth rising edge of
their own clock after their reset port falls.


MAC transmit
============

The port is a request and answer port with a fixed latency of two core
cycles. The block drives a request, and the MAC answers it without any
handshake of its own.

* In every cycle n with ``mac_tx_ready`` = 1 the block requests one quantum
  of link ``mac_tx_llid``. There is at most one request per cycle, and
  requests in consecutive cycles may name different links.
* In cycle n + 2 the MAC must answer. ``mac_tx_valid`` = 1 gives the quantum
  on ``mac_tx_data`` and ``mac_tx_ctrl``. ``mac_tx_valid`` = 0 means that the
  link has no data.
* ``mac_tx_valid``, ``mac_tx_data`` and ``mac_tx_ctrl`` in a cycle that
  answers no request are ignored.
* Every request keeps the slot it was given when it was made, whatever
  happens to its envelope before the answer arrives. It is never reassigned.
* The MAC must answer "no data" rather than send an idle quantum. An idle
  sent with ``mac_tx_valid`` = 1 goes out as payload and is not delivered by
  the far end.
* A quantum with ``ctrl`` = ``8'h01`` and byte 0 equal to ``8'hE6`` would read
  as a header. Its byte 0 is replaced by ``8'hFE`` and it counts in
  ``TX_ILLEGAL``.

``mac_tx_ready`` is 0 while the core is in reset and while no envelope is
open.


MAC receive
===========

In every cycle with ``mac_rx_valid`` = 1 the block delivers one payload
quantum on ``mac_rx_data`` and ``mac_rx_ctrl``, with the LLID of its envelope
on ``mac_rx_llid``. The MAC always accepts. Headers, idles, and payload slots
that carry an idle are never delivered.

Quanta are delivered in (position, channel) order: by position, and at equal
position channel 0 before channel 1. No quantum is delivered twice. At zero
skew each quantum is driven on ``mac_rx_data`` at most 20 ns after the
receive-clock edge on which the PCS launched it. With skew, a quantum of the
leading channel also waits until the trailing channel has passed its
position, which adds up to the skew.

Every payload quantum of a channel that stays aligned (no fault and no
receive reset on it) and whose skew to the other channel is within 600 ns is
delivered, whatever faults or resets hit the other channel. A channel that
is hit loses quanta as follows, and every lost quantum that reached the
checker counts in ``RX_DROPPED``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event on the channel
     - Quanta that channel may lose
   * - bad CRC, position mismatch, lost slot, silence, full deskew buffer
     - from the fault until its next good header. If it trails the other
       channel, also its quanta at or before the last delivered (position,
       channel) once it has realigned, up to about the skew (240
       positions).
   * - receive reset, channel trailing when it restarts
     - from the reset until its first header after the reset
   * - receive reset, channel leading when it restarts
     - from the reset until its first header after the reset, then until
       the other channel's backlog has drained (up to about 2.5 us after
       that header), then up to one more envelope until its next header
   * - core reset, on both channels
     - from the reset until its first header after the reset. The channel
       that leads then also loses as for a receive reset of a channel
       leading when it restarts.

``RX_TIMEOUTS`` stays 0 in traffic without faults and for a fault of the
trailing channel. It rises by 0 or 1 for each restart of a leading channel,
and after a core reset it may count one timeout. For a fault of the leading
channel, faults on both channels, a stopped core clock or a skew beyond
600 ns the count is free.


Grant and time load
===================

Grants
------

A grant is taken at a rising edge of ``clk_core`` where ``grant_valid`` and
``grant_ready`` are both 1, and ``grant_channel``, ``grant_start``,
``grant_length`` and ``grant_llid`` are sampled at that edge. The MPCP holds
the grant and its fields until it is taken.

``grant_ready`` is registered. It is 0 while the core is in reset and while
either channel's queue holds four grants, whichever channel the offered grant
is for. It is 1 in a cycle only if both queues have room, so outside a core
reset a grant taken while ``grant_ready`` is 1 is never lost. While both
queues have room it is 1 at least every second cycle. ``TX_GRANTS0``
and ``TX_GRANTS1`` count taken grants.

``grant_ready`` and ``mac_tx_ready`` fall one core cycle after the core
domain enters reset, that is just after the third rising edge of
``clk_core`` after ``rst_core_n`` falls, or the fourth if the fall lies in the
setup window. A grant offered at that edge, with ``grant_ready`` still 1, is
taken by the handshake and then lost in the reset without being counted. A
MAC request made in the same cycle is lost likewise, and its answer is
ignored.

The MPCP must send each channel's grants in start order, without overlap, and
at least 256 positions (``GRANT_LEAD``) before their start. Start order is
taken in the count at the time a grant is sent, against the earlier grants of
the channel whose start the position has not yet reached. A grant whose start
the position has passed does not bind a later one, even where a load back has
since carried that start ahead again. A grant sent against this order may
make the block discard an earlier grant of its channel that is still waiting.
A grant of length 0 is taken, dropped and counted in ``TX_LATE_GRANTS``.

Time load
---------

At every rising edge of ``clk_core`` at which the core is out of reset and
``grant_time_load`` is 1, the transmit position becomes ``grant_time`` with
its fraction cleared, and ``STATUS`` bit 2 is set. The load does not depend on
``grant_valid`` or ``grant_ready``. If a load of time T is sampled at core
edge 0, the transmit position after edge n is T + floor(25n/64), modulo
2\ :sup:`20`, for every n from 1 up to the next load. A load at or after the third rising edge of
``clk_core`` after ``rst_core_n`` rises is always taken. A load at the first or
second edge may fall in reset and be ignored, and ``STATUS`` bit 2 shows
whether it was taken.

The MPCP must keep every load within 2\ :sup:`19` positions of the position it
replaces, either way. A load from T to T' is a load back of
k = (T - T') mod 2\ :sup:`20` when k is 1 to 2\ :sup:`19` - 1, and a forward
load otherwise, so a grant queued j positions ahead is j + k ahead after a
load back of k. The outcome of each kind of load is given under *Where
requests meet*.

Time loads must be at least 16 core cycles apart. A forward load that makes
the allocator jump ends the bursts it builds, and a load back of more than
224 positions within about two core cycles, before the allocator's next
step, moves the walk back over the ended bursts. The block was not checked
for loads closer together. The MPCP's frames that carry time loads come far
further apart than 16 core cycles.

A buffered burst start that the position reaches (0 positions ahead, or
behind) stays passed, wherever it waits in the buffer. A later load back
does not make it wait again, so the burst is discarded and each of its
envelopes counted in ``TX_DISCARDS``.

A burst is released at most 4 positions (``RELEASE_LEAD``) before its
start, and only if its first header can reach the PCS port at its own slot.
It is never cut once released, because cutting it would break the lengths
of its envelopes. It keeps leaving in the count it was released in. After a
forward load of f taken between its release and its last slot, its
remaining slots leave f positions later than the positions they name in the
new count, so its last slot can leave up to f slots after the end of its
grant, with ``pcs_txN_enable`` still at 1. For several forward loads during
one burst, f is their sum less the loads back taken in that time. On the
PON those late slots fall into the interval that the OLT leaves after this
ONU's grant before the next burst on that channel. A forward load taken
while a burst is released must therefore not exceed the guard interval, in
positions, that the OLT leaves between the end of that grant and the next
ONU's grant on the same channel. If a larger load is needed, take it while
no burst of either channel is released, that is with both
``pcs_txN_enable`` at 0 and no grant starting within the next 4 positions.
Your own next grant on the channel is never overlapped. If the late tail
still holds the line at its start, its burst is discarded and each of its
envelopes counted in ``TX_DISCARDS``. A grant that the block is still
building then goes on with a new header at the first of its slots that the
line can send it at.


PCS transmit
============

Each channel has ``pcs_txN_enable``, ``pcs_txN_data`` and ``pcs_txN_ctrl``,
driven from flops on ``clk_tx``.

* Outside a burst the enable is 0 and the data is the idle quantum.
* A burst carries one entry per ``clk_tx`` cycle with the enable at 1. Its
  first entry is a header, and a grant of L slots that is on time gives a
  burst of exactly L entries (abutting grants are the exception below).
* The header that opens the burst for a grant with start S is driven while
  the transmit position lies between S - 2 and S + 2. It lands within about
  one position of slot S, and the phase of ``clk_tx`` against ``clk_core``
  decides where. The block cannot see that phase. A header that directly
  follows the channel's previous burst in the crossing FIFO is held one
  ``clk_tx`` cycle for the idle cycle between the bursts, so it can land up
  to one slot later, still inside that window.
* Every header inside a burst carries the position of its own slot, counted
  from the burst's first header at one position per ``clk_tx`` cycle, and is
  followed by exactly as many payload entries as its length field gives. The
  idle entries of a "no data" hold-off and the idle that ends a burst early
  follow outside any envelope.
* The cycle after the burst's last entry has the enable at 0.
* A grant that starts in the slot after the previous grant of its channel
  abuts it. Abutting grants are sent as one burst: the enable stays at 1, and
  the later grant's first slot carries a header directly after the earlier
  grant's last slot.
* If the crossing FIFO runs empty inside a burst, the egress drives the idle
  quantum with the enable at 1 and counts an underrun in ``TX_UNDERRUNS``.
  The idles come in addition to the burst's entries, so the rest of the
  burst leaves late, its headers are off their slots, and the far end
  realigns on them. Underruns happen only while the core clock stalls.

Every burst opens with a header. The enable is never 1 outside a granted
window, except for the slots by which an underrun or a forward time load
has delayed a burst (see *Time load*).


PCS receive
===========

Each rising edge of ``clk_rxN`` is one slot. ``pcs_rxN_valid``,
``pcs_rxN_data`` and ``pcs_rxN_ctrl`` are sampled at that edge and written
straight into the elastic FIFO. ``pcs_rxN_valid`` = 0 marks a lost slot,
whose data is ignored and which counts in ``RX_LOST_SLOTS``. There is no
backpressure. Slots that arrive while the channel's receive domain or the
core is in reset are dropped and not counted.

The channel aligns on its first header with a good CRC and stays aligned while
each header's position equals the count of slots since the previous header. A
bad CRC, a position mismatch, a lost slot, a restart after reset, or more than
6 core cycles without a slot takes the channel out of alignment until its
next good header. ``STATUS`` bits 0 and 1 show the alignment of each channel.

Silence is counted in core cycles after the crossing. At the port, a pause
of ``clk_rxN`` of one slot (5.12 ns between edges) never counts as silence, a
pause of three slots or more always does, and a pause of two slots may. A
pause that does not count leaves the slots after it numbered on from before
it until the next header, which then counts in ``RX_POSITION_ERRORS``.


Register port
=============

The port is a four-phase handshake on ``clk_reg``.

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``. It must hold all four stable until ``reg_ack`` rises.
#. The block performs the access in the core domain and raises ``reg_ack``.
   After a read ``reg_rdata`` is valid from the rise of ``reg_ack``.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The host may raise ``reg_req`` for the next
   access only after it has seen ``reg_ack`` at 0.

While the core is out of reset, ``reg_ack`` rises no later than 8 ``clk_reg``
cycles after the edge that first samples ``reg_req`` at 1, and falls no later
than 8 cycles after the edge that first samples it at 0. Once ``reg_ack`` has
risen it stays at 1 until ``reg_req`` falls, and ``reg_rdata`` does not change
while ``reg_ack`` is 1, whatever the core does in that time.

Broken handshakes
-----------------

The rules above give no outcome when the host breaks them. The port acts only
on the levels of ``reg_req`` that ``clk_reg`` edges sample, so a pulse or a
gap that no edge samples is not seen at all. The outcomes below are those of
the design. The cycle counts were measured in the registers and reg_drop
testbench runs, with ``clk_core`` running.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - ``reg_req`` falls before ``reg_ack`` has risen
     - The access is not withdrawn. It is performed once, with the
       ``reg_write``, ``reg_addr`` and ``reg_wdata`` sampled on the edge after
       the one that first saw ``reg_req`` at 1, so they must be held up to
       that edge. It completes in the core with ``reg_ack`` held at 0,
       because the port sends no acknowledge that the host did not ask for.
       A dropped read does not load ``reg_rdata``, which keeps its value.
       You may raise the next request at once. It starts once the core's
       acknowledge of the dropped access has fallen, is performed once with
       its own fields, and ``reg_ack`` still rises within 8 cycles of the
       edge that first samples it at 1. The worst case is exactly 8.
   * - ``reg_req`` falls on the edge at which ``reg_ack`` rises
     - The port decides on the level that the previous edge sampled, so the
       access completes and is acknowledged as in normal operation, with
       ``reg_rdata`` loaded for a read. ``reg_ack`` then falls as for any
       request that has dropped.
   * - ``reg_req`` rises again before ``reg_ack`` has fallen
     - The host must not do this. The new request waits for the old
       handshake. ``reg_ack`` falls 4 cycles after the edge that sampled
       ``reg_req`` at 0, as if the request had stayed low, and rises again
       4 cycles later for the new access, which is performed once with its
       own fields. A host that takes the old ``reg_ack`` as the answer to the
       new request reads the old data.

A request dropped while the core is in reset has not been simulated, and its
outcome is not specified.

Releases 1.0 to 1.2 answered a dropped request with one late ``reg_ack``
pulse, and loaded ``reg_rdata`` for a dropped read. The registers testbench
run checked for that pulse. Any rule that sends such a pulse has an edge at
which the next request takes it as its own acknowledge. With write A sampled
at edge 1 and ``reg_req`` low at edge 2, the pulse was high at edge 5, so a
write B first sampled at edge 5 saw ``reg_ack`` high, dropped its request and
was lost. Release 2.0 therefore sends no pulse. The registers run checks
that none comes, and the reg_drop run raises the next request on each of
edges 1 to 8 after the drop. This is a change of the specification.

Registers
---------

Addresses are word addresses. Counters are 32 bits wide and wrap, and a core
reset sets them to 0. A write to a read-only or unmapped address is
acknowledged and ignored. A read of an unmapped address returns 0. Reads have
no side effects.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4D435253
     - block identifier ("MCRS")
   * - 0x001
     - ``ENVELOPE_MAX``
     - RW
     - 192
     - bits [7:0], most payload slots per envelope. A write takes bits
       [7:0]: 0 stores 1, and 201 to 255 store 200. Bits [31:8] read as 0.
   * - 0x002
     - ``SCRATCH``
     - RW
     - 0
     - 32-bit scratch register
   * - 0x003
     - ``STATUS``
     - RO
     - 0
     - bit 0 channel 0 aligned, bit 1 channel 1 aligned, bit 2 transmit
       position loaded
   * - 0x004
     - ``TX_POSITION``
     - RO
     - 0
     - bits [19:0], the transmit position
   * - 0x010, 0x011
     - ``TX_GRANTS0``, ``TX_GRANTS1``
     - RO
     - 0
     - grants taken
   * - 0x012, 0x013
     - ``TX_ENVELOPES0``, ``TX_ENVELOPES1``
     - RO
     - 0
     - envelope headers written
   * - 0x014, 0x015
     - ``TX_DISCARDS0``, ``TX_DISCARDS1``
     - RO
     - 0
     - envelopes discarded because their start had passed
   * - 0x016, 0x017
     - ``TX_UNDERRUNS0``, ``TX_UNDERRUNS1``
     - RO
     - 0
     - idle slots sent because the crossing FIFO was empty in a burst
       (see below for a stopped core clock)
   * - 0x018
     - ``TX_LATE_GRANTS``
     - RO
     - 0
     - late or zero-length grants
   * - 0x019
     - ``TX_PARITY_ERRORS``
     - RO
     - 0
     - transmit buffer parity errors
   * - 0x01A
     - ``TX_ILLEGAL``
     - RO
     - 0
     - MAC quanta whose header code was replaced
   * - 0x020, 0x021
     - ``RX_HEADERS0``, ``RX_HEADERS1``
     - RO
     - 0
     - good headers written to the deskew buffer
   * - 0x022, 0x023
     - ``RX_CRC_ERRORS0``, ``RX_CRC_ERRORS1``
     - RO
     - 0
     - headers with a bad CRC
   * - 0x024, 0x025
     - ``RX_POSITION_ERRORS0``, ``RX_POSITION_ERRORS1``
     - RO
     - 0
     - good headers whose position disagreed with the count
   * - 0x026, 0x027
     - ``RX_LOST_SLOTS0``, ``RX_LOST_SLOTS1``
     - RO
     - 0
     - slots with ``pcs_rxN_valid`` at 0, and elastic FIFO overflows
   * - 0x028, 0x029
     - ``RX_RESTARTS0``, ``RX_RESTARTS1``
     - RO
     - 0
     - restart marks after a receive or core reset
   * - 0x02A, 0x02B
     - ``RX_DELIVERED0``, ``RX_DELIVERED1``
     - RO
     - 0
     - quanta delivered to the MAC
   * - 0x02C, 0x02D
     - ``RX_DROPPED0``, ``RX_DROPPED1``
     - RO
     - 0
     - payload quanta dropped (unaligned, older than the last delivered,
       deskew buffer full, past the envelope's length), and good headers
       that arrive at a full deskew buffer
   * - 0x02E
     - ``RX_TIMEOUTS``
     - RO
     - 0
     - merge waits that reached 625 ns
   * - 0x02F
     - ``RX_PARITY_ERRORS``
     - RO
     - 0
     - deskew buffer parity errors

Every counted event is counted exactly once, with one exception. Underruns
and elastic FIFO overflows cross into the core by toggle synchronizers, and
while the core clock is stopped several of them can merge, so
``TX_UNDERRUNS`` and the overflow share of ``RX_LOST_SLOTS`` rise by at least
one for each run of such events, not by one per event. Events of one counter
in the same core cycle from different units add up.


Scan
====

In the ``shift`` mode every clock port runs at 10 ns, ``scan_en`` and
``test_mode`` are 1 and every reset port is held at 1. Chain k shifts from
``scan_in[k]`` to ``scan_out[k]`` by one flop per rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Domain
   * - 0 to 9
     - ``clk_core``
     - core
   * - 10, 11
     - ``clk_rx0``
     - receive 0
   * - 12, 13
     - ``clk_rx1``
     - receive 1
   * - 14
     - ``clk_tx``
     - transmit
   * - 15
     - ``clk_reg``
     - register

``scan_in`` is sampled and ``scan_out`` changes at the rising edge of the
chain's clock. The RTL drives ``scan_out`` at 0 until the chains are
stitched. Once they are, each ``scan_out`` follows the last flop of its chain
in every mode, so you should ignore it outside the shift mode. Chain lengths are fixed by the stitching and listed with the
hand-off views.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Grant offered while a grant queue is full
     - ``grant_ready`` is 0, for a grant of either channel. The grant is
       not taken and not counted. It is taken at the first edge at which
       ``grant_ready`` is 1 again.
   * - Time load while a grant queue is full
     - The time is loaded, because the time load has its own ports and is
       never held off. Queued grants keep their start positions, which are
       then compared with the new time. The MPCP must keep every load
       within 2\ :sup:`19` positions either way (see *Time load*).
   * - Time load in the same cycle as a grant is taken
     - Both are taken. The grant's start is compared with the newly loaded
       time.
   * - Time load that leaves the allocator 32 to 256 positions ahead
       (a small step either way)
     - The allocator steps on, or waits while it is 224 or more ahead.
       Buffered bursts are released against the new time. A burst already
       released keeps leaving in the count it was released in, and its
       envelopes close 24 positions before the line reaches their headers.
       If loads back hold the allocator so long that such a burst's
       buffered lead over the line would fall below 32, that channel's burst
       ends: an idle burst-end entry at the allocator's position p, slots
       p + 1 and p + 2 idle, and the rest of the grant opens a new burst at
       p + 3. The allocator does not move, and the other channel's burst
       goes on in its own slots. A begun burst whose start header the
       transmit buffer discards ends that channel's burst in the same way,
       at the channel's next step, and the discarded part is counted in
       ``TX_DISCARDS``. The buffer discards such a header when a forward
       load has passed it, when passed bursts skipped ahead of it bring it
       to the head too late, or when a burst released before the load still
       holds the line at its slot. A forward load that carries the start
       behind the position ends the burst at once.
   * - Time load that leaves the allocator fewer than 32 positions ahead,
       or 2\ :sup:`19` or more, modulo 2\ :sup:`20` (a forward load)
     - The allocator closes any burst it is building with an idle
       burst-end entry at its position p and jumps to the new position plus
       32. The rest of a grant it had begun opens a new burst with a header
       at the first slot reached, but not before p + 3, and is not counted
       as late. A grant whose last slot is p + 1 or p + 2 sends nothing
       more, and a grant whose start the jump passes is counted in
       ``TX_LATE_GRANTS``. A burst already released finishes unchanged, up
       to f slots late (see *Time load*). Every buffered burst whose start
       lies behind the new position, read the shorter way round, is
       discarded without being sent, and each of its envelopes is counted
       in ``TX_DISCARDS``. The rest of the begun grant is sent at its own
       slots. Where a burst
       released before the load still holds the line at the slot of its
       new header, that header is discarded and counted, the allocator ends
       the burst again and resumes 3 positions on, and so on until a header
       can leave at its slot. The rest of the grant is then sent, less p to
       p + 2 and the discarded part at each end.
   * - Time load that leaves the allocator 257 to 2\ :sup:`19` - 1
       positions ahead (a load back)
     - The allocator closes any burst it is building with an idle
       burst-end entry, which takes the slot at the allocator's position p,
       and jumps to the new position plus 32. Positions are built once:
       slots p + 1 and p + 2 stay idle with the enable low, and the rest of
       a grant it had begun goes on at p + 3 with a header that opens a new
       burst. The grant is not counted as late. A burst already released
       finishes unchanged. Buffered bursts are kept and each is released at
       its start in the new count, but for a start that the position had
       already reached (see *Time load*). Grants taken after the load are
       sent in the positions they name.

   * - Grant arriving late (start behind the allocator when the grant
       reaches the head of its queue)
     - Its slots before the allocator's position are not sent. The first
       slot the allocator reaches opens the burst with a header, and
       ``TX_LATE_GRANTS`` counts the grant once. A grant with every slot
       passed sends nothing and is counted once.
   * - MAC answer after its envelope's deadline
     - The answer fills the slot its request was given. The envelope's
       length, counted when it closed, includes that slot.
   * - "No data" answer while later requests of the same envelope are
       outstanding
     - The envelope closes. The slots already requested stay in it and are
       filled by their own answers, data or idle. The channel then sends 32
       idle slots before its next header. The other channel is not affected.
       A "no data" answer for an envelope that has already closed, by its
       count, its grant's last slot or its deadline, starts no hold-off, and
       the next header follows as usual.
   * - "No data" hold-off still running when the channel's next grant
       starts
     - The hold-off is cleared, and the grant's first slot carries a
       header.
   * - Requests of both channels, or of two links, in consecutive cycles
     - Each answer belongs to the request two cycles before it, whatever its
       channel or link.
   * - Allocator at the same position on both channels
     - Channel 0's slot is filled first, so its MAC request comes first.
   * - ``ENVELOPE_MAX`` written while an envelope is open
     - The order is free: the open envelope closes at the old or at the new
       limit, and a new limit at or below its payload count closes it at its
       next payload slot. Every envelope opened after ``reg_ack`` rises uses
       the new value.
   * - Register read in the core cycle in which its counter increments
     - The read returns the value before the increment. The increment is
       kept and shows on the next read.
   * - Receive heads of both channels at the same position
     - Channel 0's quantum is delivered first.
   * - Deskew buffer full
     - The arriving quantum is dropped and counted in ``RX_DROPPED``, the
       channel is taken out of alignment, and its marker is written as soon
       as there is room. Quanta already in the buffer are delivered in order.
   * - Merge head waits 625 ns for the other channel
     - ``RX_TIMEOUTS`` counts once. If both channels are aligned and the
       waiting channel's alignment began later, the waiting channel is
       treated as unaligned: its head and its payload up to its next header
       are dropped and counted, and the other channel is delivered without
       waiting. In every other case the other channel is treated that way,
       and the waiting head is delivered.
   * - Channel regains alignment behind the last delivered quantum
     - Its quanta that do not come after the last delivered quantum in
       (position, channel) order are dropped and counted. A quantum of
       channel 1 at the position channel 0 has just delivered is not
       dropped.
   * - Receive reset of one channel while the other holds buffered quanta
     - Buffered quanta of both channels are still compared head to head and
       delivered in order. Once the reset channel's deskew buffer is empty,
       the other channel is held back as the ``rst_rxN_n`` row under
       *Reset in mid-transfer* gives.
   * - Both channels out of alignment at once
     - The last delivered quantum is kept until both have stayed out of
       alignment for 625 ns, so a lagging channel that realigns sooner
       cannot deliver behind it.
   * - Elastic FIFO overflow (core stalled)
     - The slot is dropped, the next entry carries the lost mark, and
       ``RX_LOST_SLOTS`` counts it.
   * - Parity error on a buffer read
     - Counted in ``TX_PARITY_ERRORS`` or ``RX_PARITY_ERRORS``. The data
       passes as read.


Resets
======

Each reset port acts on its own domain and on both sides of every crossing
FIFO of that domain, except that ``rst_tx_n`` leaves the core-side write
pointers of the transmit crossing FIFOs as they stand. The clock of the
domain must run while its reset is asserted. Each reset port must be held
low across at least two rising edges of its own clock, and ``rst_core_n``
for at least 10 ns, so that the transmit and receive sides of the crossings
see a core reset too. The domain enters and leaves reset on the second
rising edge of its clock after the port changes, or the third if the change
falls in the setup window.

Release cycle
-------------

The table counts rising edges of the domain clock from the first edge that
samples the reset port at 1, which is edge 1. The second synchronizer flop
takes the 1 on edge 2. Every flop of the domain resets synchronously, so it
still sees the reset on edge 2 and takes its first input on edge 3, and a
registered output keeps its reset value up to edge 3 and can change just
after it. If the port rises in the setup window of edge 1, every edge below
comes one later.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - First transfer taken
     - First output change
   * - core
     - A time load on edge 3. Loads on edges 1 and 2 are ignored and leave
       ``STATUS`` bit 2 at 0. A grant offered across the release is taken on
       edge 4, the first edge that sees ``grant_ready`` at 1.
     - ``grant_ready`` rises just after edge 3. ``mac_tx_ready`` and
       ``mac_rx_valid`` stay 0 at least up to edge 3.
   * - tx
     - The egresses read the crossing FIFOs from edge 7, because the
       transmit side of the crossings stays in reset four edges longer than
       the rest of the domain. The FIFOs are empty after the reset and the
       next burst waits for its grant's start.
     - ``pcs_txN_enable`` stays 0 and the data idle at least up to edge 7.
       The first burst opens with a header at its start.
   * - rx0, rx1
     - The slot sampled on edge 3 is the first one written, with the
       restart mark. Slots on edges 1 and 2 are dropped and not counted. A
       lost slot on edge 3 counts in ``RX_LOST_SLOTS``, and a good header on
       edge 3 aligns the channel at once.
     - The domain has no output of its own. Its quanta reach ``mac_rx_*``
       through the core.
   * - reg
     - ``reg_req`` sampled on edge 3 starts an access.
     - ``reg_ack`` stays 0 up to edge 7. For a request held across the
       release it rises just after edge 7, because the request and the
       acknowledge each cross a two-flop synchronizer.

The entry into reset follows the same count. Edges 1 and 2 after the port
falls still act normally, the domain's registered outputs take their reset
values just after edge 3. The receive slot on edge 2 is still written to the
elastic FIFO but never read, because the reset clears the FIFO's core side
first, so the last receive slot that counts is the one on edge 1. That slot
is still checked and counted, but like every quantum of the channel from the
reset on, its quantum falls under the losses that *MAC receive* lists for a
receive reset.

The far side of each crossing FIFO takes the near domain's synchronized
reset through a second two-flop synchronizer on the far clock, so it acts on
the third far-clock edge after the near domain's reset changes. Two of these
show at the ports:

* ``u_core_reset_tx_sync``: the PCS enables fall just after the third
  ``clk_tx`` edge after the core domain enters reset, which lies within 8
  ``clk_tx`` cycles of ``rst_core_n`` falling.
* ``u_core_reset_rx0_sync`` and ``u_core_reset_rx1_sync``: after a core
  reset, the first receive slot written, with the restart mark, is the one
  on the third ``clk_rxN`` edge after the core domain leaves reset on
  ``clk_core`` edge 2.

``u_rx0_reset_core_sync`` and ``u_rx1_reset_core_sync`` clear the core side
of their elastic FIFOs two to three core cycles after the receive domain
changes. Their release is not visible at the ports, because the core side is
out of reset before the receive side has written its first entry. Their
entry shows only in the cycle from which the merge holds the other channel
for the channel in reset. ``u_tx_reset_core_sync`` carries the transmit
reset to the transmit buffers and to the core side of the transmit crossing
FIFOs in the same time. It holds off their writes but leaves their write
pointers as they stand. Both sides of the transmit crossings hold a
transmit reset longer than the port: the transmit side for 4 ``clk_tx``
edges after the domain leaves reset, and the core side for 12 core cycles
after ``u_tx_reset_core_sync`` releases. An entry that the core side wrote
before it saw the reset is therefore dropped on the transmit side, however
short the reset, and the first entry written after the reset reaches a
transmit side that keeps it.

Reset in mid-transfer
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - ``rst_core_n``
     - ``mac_tx_ready``, ``grant_ready`` and ``mac_rx_valid`` fall, one core
       cycle after the domain enters reset (see grants). Answers
       to requests made before the reset are ignored and their quanta are
       lost. Queued grants and buffered envelopes are lost. Both PCS enables
       fall within 8 ``clk_tx`` cycles of the port falling, so a burst ends
       early. Receive quanta in flight are lost and not counted. Registers
       return to their reset values. After the reset both channels align at
       their next good header, and the payload of an envelope already in
       progress is dropped and counted.
   * - ``rst_tx_n``
     - Both PCS enables fall and the data becomes idle. From the reset on,
       each transmit buffer discards every envelope at its head whose header
       position is not 4 to 2\ :sup:`19` - 1 positions ahead of the
       transmit position (``TX_DISCARDS``). Each header is judged when it
       reaches the head, and the entries ahead of it are discarded one a
       read slot (about 1.3 a position), so a header that is 4 or more ahead
       at the reset can still be discarded. A header is kept if it is still
       4 or more ahead once the entries before it are gone and the reset
       has ended. The first kept header opens a new burst at its own start,
       and the rest of its grant follows. The discarding also ends once the
       reset has ended and the buffer holds nothing more to read, since
       every entry that the reset found has then been judged. Later bursts
       are released as in normal operation. If the reset discards the start
       of the burst that the allocator is still building, that burst ends
       at the channel's next step p and the grant goes on at p + 3, as
       *MCRS block specification* describes under "Ending a burst". The
       allocator, the MAC port and the grant port carry on.
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - The channel counts as dead from the reset until its first slot
       after it. Quanta of the channel already past the elastic FIFO are
       delivered in order. In that time a quantum of the other channel is
       delivered only once the reset channel's line, taken to run on with
       the skew it had while both channels were aligned plus 4 positions,
       has passed its position. Until both channels have been aligned
       together after a core reset, that skew is taken as 244 positions.
       The reset channel's first envelope after the restart therefore does
       not fall behind a delivered quantum. The other channel is held in
       the same way while it is in reset itself, and the line then runs on
       at the nominal slot rate, so in either order of two overlapping
       resets the channel that restarts trailing keeps its first envelope.
       After the reset the first slot carries the restart
       mark (``RX_RESTARTS``), and the channel stays unaligned until its
       next good header, while the other channel waits for it as a starting
       channel. The rest of the interrupted envelope is dropped and counted
       in ``RX_DROPPED``, and the losses of a channel that restarts ahead of
       the other are listed under MAC receive.
   * - ``rst_reg_n``
     - ``reg_ack`` falls. An access already started in the core domain
       completes there, and its acknowledge is lost. The host must start the
       access again after the reset.

Register access during each reset
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - core
     - A new access gets no acknowledge until the core leaves reset. It is
       then performed against the reset values, so a read returns the reset
       value and a write takes effect. An access whose acknowledge had risen
       keeps ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls. For a
       write whose acknowledge had not yet risen the order is free: the
       register holds the written value or its reset value afterwards.
   * - tx, rx0, rx1
     - Accesses proceed normally. Counters keep their values, and
       ``STATUS`` shows the reset channel as unaligned.
   * - reg
     - ``reg_ack`` is 0 and no access starts. If ``reg_req`` is still 1 when
       the register domain leaves reset, the access is performed once more,
       which has no side effect because reads change nothing.

First access after each reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome of an access in the first cycle after the domain leaves reset
   * - core
     - A grant offered is taken once ``grant_ready`` rises. A time load is
       taken. A register access completes with reset values. The first MAC
       request comes only after a grant's start is within reach of the
       allocator.
   * - tx
     - The egresses start with the enable at 0. The next burst opens with a
       header at its start.
   * - rx0, rx1
     - The first slot is written with the restart mark. A good header in
       that slot aligns the channel at once.
   * - reg
     - A request is accepted and completes as in normal operation.


Earlier releases
================

The ports, pins, register map and counters are the same in every release.
The outcomes at the boundary that changed are these. *MCRS block
specification* gives each release's commit, level and run, with the misses
it listed.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Release
     - Outcome
     - Changed because
   * - 1.0
     - A load back that left the allocator more than 256 positions ahead
       discarded the buffered bursts and built the begun grant again from
       the new position plus 32. A load of more than 2\ :sup:`19` was
       listed as an open weakness.
     - Rebuilt bursts could overlap older ones on the PON. Release 1.1 keeps
       buffered bursts, resumes the begun grant at p + 3 and reads every
       load modulo 2\ :sup:`20` under the 2\ :sup:`19` rule.
   * - 1.1
     - A load back of about 24 to 32 positions during a released burst
       could make it underrun.
     - The envelopes closed against the new time while the burst left in
       the old count. Release 1.2 closes them against the line.
   * - 1.2
     - A burst whose lead over the line fell low ended both channels'
       bursts. A forward load over a begun grant whose first part was still
       buffered lost the rest of the grant, and after a forward jump inside
       a burst released at a low lead the grant's new burst left about 13
       slots late. Where a burst released before a forward load held the
       line at the new header's slot, the rest of the begun grant was
       discarded. A dropped register request was answered by a late
       ``reg_ack`` pulse.
     - The other channel lost three granted slots, the buffer passed a
       discarded burst too slowly, the release did not see the crossing
       FIFO, granted slots that the line could still carry were lost, and
       the late pulse could be taken by the next request. Release 2.0 ends
       the low channel alone, ends and skips passed bursts, releases only
       what the line can send at its slot, ends and resumes a begun grant
       until a header can leave, and sends no pulse.
