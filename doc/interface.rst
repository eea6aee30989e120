Lapua-TOE interface
===================

Lapua-TOE sees segments from the parser on its west port, sends delivered
segments, punted segments and ACK requests east, and takes its commands from
a register ring on the north edge. This page gives everything that is visible
at the ports and in the registers, so that a testbench can be written from it.
All multi-byte fields are little-endian in ``tdata`` bit order unless a table
says otherwise: field bits ``[h:l]`` are ``tdata[h:l]``.

Ports
-----

=====================  ====  =========  ============================================
Port                   Dir   Width      Meaning
=====================  ====  =========  ============================================
``clk``                in    1          core clock, 1.0 GHz
``ring_clk``           in    1          ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``         in    1          ``ring_clk`` side reset, active low,
                                        asynchronous assertion
``rst_n``              in    1          ``clk`` side reset, active low,
                                        asynchronous assertion
``scan_en``            in    1          scan shift enable
``scan_in``            in    8          scan chain inputs
``scan_out``           out   8          scan chain outputs
``s_axis_tdata``       in    256        segment beats
``s_axis_tkeep``       in    32         byte enables
``s_axis_tlast``       in    1          last beat of a segment
``s_axis_tvalid``      in    1
``s_axis_tready``      out   1          driven by a flip-flop
``m_dlv_tdata``        out   256        delivered segments
``m_dlv_tkeep``        out   32
``m_dlv_tlast``        out   1
``m_dlv_tuser``        out   18         annotation, see below
``m_dlv_tvalid``       out   1
``m_dlv_tready``       in    1
``m_punt_tdata``       out   256        punted segments
``m_punt_tkeep``       out   32
``m_punt_tlast``       out   1
``m_punt_tuser``       out   18
``m_punt_tvalid``      out   1
``m_punt_tready``      in    1
``m_ack_tdata``        out   60         ACK request word
``m_ack_tvalid``       out   1
``m_ack_tready``       in    1
``ring_i_data``        in    32         ring word, in ``ring_clk``
``ring_i_valid``       in    1
``ring_i_sof``         in    1          first word of a frame
``ring_o_data``        out   32
``ring_o_valid``       out   1
``ring_o_sof``         out   1
=====================  ====  =========  ============================================

Scan chains 0 to 6 hold ``clk`` flip-flops and chain 7 holds ``ring_clk``
flip-flops. In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread.
Every stream follows AXI4-Stream: a beat moves in a cycle in which ``tvalid``
and ``tready`` are both high, and a master never withdraws ``tvalid`` or
changes a beat it is offering.

Segment input
-------------

A segment is one descriptor beat followed by ``ceil(payload_len / 32)``
payload beats, and ``s_axis_tlast`` is high on its last beat. The descriptor
beat must have ``tkeep`` all ones. Payload byte ``k`` of a beat is
``tdata[8k+7:8k]`` and the first payload byte of the segment is byte 0 of the
first payload beat. Every payload beat but the last has ``tkeep`` all ones,
and the last keeps its low ``payload_len mod 32`` bytes (all 32 when the
remainder is 0).

Descriptor beat:

===========  =================  ===============================================
Bits         Field              Meaning
===========  =================  ===============================================
``31:0``     ``src_ip``         IPv4 source address (the peer)
``63:32``    ``dst_ip``         IPv4 destination address (this host)
``79:64``    ``src_port``       TCP source port
``95:80``    ``dst_port``       TCP destination port
``127:96``   ``seq``            sequence number
``159:128``  ``ack``            acknowledgment number
``168:160``  ``flags``          FIN 160, SYN 161, RST 162, PSH 163, ACK 164,
                                URG 165, ECE 166, CWR 167, NS 168
``175:169``  reserved           carried, not interpreted
``191:176``  ``window``         peer's advertised window
``207:192``  ``payload_len``    TCP payload bytes, 0 to 65,535
``209:208``  ``opt_kind``       0 no options, 1 timestamp only, 2 or 3 other
``223:210``  reserved           carried, not interpreted
``239:224``  ``hdr_sum``        parser's 16-bit one's-complement sum of the
                                pseudo-header and the TCP header, checksum
                                field included
``255:240``  reserved           carried, not interpreted
===========  =================  ===============================================

The block accepts a descriptor at most every second cycle, and payload beats
in every cycle. ``s_axis_tready`` is low while the ``clk`` side's reset or
the init sweep is in progress, while the pipeline is stopped, in the cycle after a descriptor
when the next beat would be a descriptor, and for one descriptor slot given to
a waiting ring or timer access.

Checksum
~~~~~~~~

Payload beats are summed as big-endian 16-bit words: word ``i`` of a beat is
``{tdata[16i+7:16i], tdata[16i+15:16i+8]}``, and a byte with ``tkeep`` low
counts as zero. The verdict is good when the one's-complement sum of
``hdr_sum`` and every payload word, with end-around carry, is ``16'hFFFF``,
and the segment's beats agree with ``payload_len`` (beat count and the last
beat's ``tkeep``). Otherwise it is bad. A segment whose beats disagree with
its length is treated exactly as a checksum failure.

Connection table
----------------

The 1,024-entry context table is indexed by

.. code-block:: text

   x     = src_ip ^ dst_ip ^ {src_port, dst_port}
   index = x[9:0] ^ x[19:10] ^ x[29:20] ^ {8'b0, x[31:30]}

Firmware installs a connection at that index. Two tuples with one index
cannot both be installed, and segments of the one not installed are punted.

Context word (256 bits, written whole by an install, returned whole by a
flush):

===========  ================  ================================================
Bits         Field             Meaning
===========  ================  ================================================
``95:0``     tuple             as descriptor bits 95:0
``127:96``   ``rcv_nxt``       next expected sequence number
``143:128``  ``rcv_wnd``       receive window in bytes
``175:144``  ``snd_una``       last acknowledgment number received
``191:176``  ``snd_wnd``       last window received
``199:192``  ``ack_count``     data segments since the last ACK request
``200``      ``fast_path``     connection installed and established
``255:201``  reserved          kept as written
===========  ================  ================================================

After reset every entry reads zero, so every segment is punted with
``NO_CONN`` until its connection is installed.

Header prediction
-----------------

For each segment the context at its index is read (with every earlier update
applied) and one outcome is chosen, in this order. Sequence comparisons are
modulo 2^32: ``a`` is before ``b`` when ``(a - b)`` is negative as a 32-bit
signed number. ``end = seq + payload_len`` and ``edge = rcv_nxt + rcv_wnd``.

====  =============  ====  ===================================================
Step  Outcome        Code  Condition
====  =============  ====  ===================================================
1     PUNT           1     ``fast_path`` clear or tuple differs (``NO_CONN``)
2     PUNT           2     ACK clear, or any of FIN, SYN, RST, URG, ECE, CWR,
                           NS set (``FLAGS``)
3     PUNT           3     ``opt_kind`` 2 or 3 (``OPTIONS``)
4     PUNT           4     ``seq`` before ``rcv_nxt``, or ``end`` after
                           ``edge`` (``WINDOW``)
5     PUNT           6     the range ``[seq, end)`` overlaps parked data of
                           the connection (``OVERLAP``)
6     DELIVER              ``seq == rcv_nxt``
7     PUNT           7     ``payload_len`` 0 or over 2,048 (``UNPARKABLE``)
8     PUNT           5     no free tracker entry (``FULL``)
9     PARK                 otherwise
====  =============  ====  ===================================================

Punt codes 9 (``AGED``) and 10 (``FLUSHED``) mark parked segments released to
firmware. Codes 0, 8 and 11 to 15 are not used.

Context update
~~~~~~~~~~~~~~

Only a DELIVER with a good verdict changes the context. It sets ``snd_una``
to ``ack`` and ``snd_wnd`` to ``window`` when ``ack`` is not older than
``snd_una`` in 32-bit sequence space, that is when ``ack - snd_una`` taken
modulo 2^32 has bit 31 clear. An older ``ack``, from a reordered segment,
leaves both fields as they are. When ``payload_len`` is over zero the
DELIVER also moves ``rcv_nxt`` and counts the segment:

- If parked entries of the connection start at ``end``, ``rcv_nxt`` moves to
  the end of that run of adjacent entries, and the run is drained behind the
  segment. Otherwise ``rcv_nxt = end``.
- ``ack_count`` grows by one plus the number of drained entries, stopping
  at 255, and the connection's ACK-pending bit is set.
- When the new ``ack_count`` is at least ``ACK_THRESHOLD`` (and that register is
  not zero), an ACK request with reason COUNT is sent, ``ack_count`` is
  cleared and the ACK-pending bit is cleared.
- In release 1.2, a DELIVER on a connection that has parked data at its
  prediction sends a GAP request instead, whatever ``ack_count`` is, and
  clears ``ack_count`` and the ACK-pending bit in the same way (see GAP
  requests below).

A DELIVER with ``payload_len`` 0 carries only an acknowledgment. It leaves
``rcv_nxt``, ``ack_count`` and the ACK-pending bit as they are and requests
no ACK, since TCP does not acknowledge a segment that carries only an ACK;
two ends that both use this block thus never answer each other's ACKs.

A PARK with a good verdict takes a tracker entry and stores the segment, and
in release 1.2 it also sends a GAP request. A PARK with a bad verdict is
dropped and counted in ``PARK_DROPS``. Neither changes the context, and a
PUNT never does.

Out-of-order tracker
~~~~~~~~~~~~~~~~~~~~

The tracker holds ``OOO_ENTRIES`` parked segments (8 in this design), each
with its connection, range, descriptor beat and a 2,048-byte payload slot.
Entries of one connection never overlap. A run is a set of entries of one
connection that are adjacent in sequence space.

When a delivered segment drains a run, the run's segments follow it on
``m_dlv`` immediately, in sequence order, each as its original descriptor beat
and payload beats, before any later beat on ``m_dlv``. A delivered segment
with a bad verdict drains nothing, and the run stays parked.

A drained entry stays in use until its segment has been sent, because its
payload slot is read for the replay. A segment that reaches prediction after
the drain's gap filler but before the drain has been sent can therefore find
the tracker full (``FULL``) where it would otherwise be parked. The outcome of
such a segment is either of the two.

Every ``2^AGE_SHIFT`` cycles each entry's age grows by one. An entry whose age
reaches ``AGE_LIMIT`` (when that register is not zero) is released to
``m_punt`` with code ``AGED``, unless a drain has claimed it, a gap filler
whose checksum verdict is still to come will claim it, or it was parked by a
segment predicted before the write of a FLUSH or INSTALL of its index that has
not yet completed, which releases it. It does not wait for other segments of its connection. The
order of released segments on ``m_punt``, among themselves and relative to
live punts, is free, but each segment's beats stay together. An entry
released to ``m_punt`` (aged or flushed) stays in use until its segment has
been sent, as a drained one does.

Output streams
--------------

Delivered and punted segments keep the input format. ``tuser``:

==========  ============  =====================================================
Bits        Field         Meaning
==========  ============  =====================================================
``3:0``     ``code``      punt code on a punt descriptor beat, else 0
``4``       ``desc``      1 on a descriptor beat
``5``       ``replay``    1 on every beat of a segment sent from the tracker
                          (drained, aged or flushed)
``6``       ``verdict``   1 on the last beat of a segment
``7``       ``good``      on the last beat: the checksum verdict; else 0
``17:8``    ``index``     connection index on a descriptor beat, else 0
==========  ============  =====================================================

A replayed segment's verdict is always good, since only good segments are
parked. Its descriptor beat and payload equal the parked segment's, with
``tkeep`` rebuilt from ``payload_len``.

In-order latency: with no drain, release, ring stall or east backpressure in
the way, every beat of a delivered or punted segment appears on its east port
12 cycles after the cycle in which it was accepted on the west port, 11 cycles
from the input register to the output register.

ACK request word (``m_ack_tdata``):

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
``9:0``    ``index``   connection index
``41:10``  ``ack``     acknowledgment number to send (``rcv_nxt``)
``57:42``  ``window``  window to advertise (``rcv_wnd``)
``59:58``  ``reason``  1 COUNT, 2 TIMER, 3 GAP (release 1.2)
=========  ==========  ========================================================

ACK requests of one connection leave in the order their triggers happened.
The trigger of a COUNT or GAP request is its segment's good verdict, and that
of a TIMER request is the timer's read of the context. Segments of one
connection reach their verdicts in the order they were accepted.

GAP requests
~~~~~~~~~~~~

TCP's receiver asks for an ACK at once when a segment arrives out of order
and when a segment fills all or part of a gap (RFC 5681, section 4.2). Release
1.2 does so with reason 3, GAP. It is made as an ECO on the released layouts,
and only its levels ``lapua_toe_eco`` and ``lapua_toe_strip_eco`` send GAP
requests. The released levels ``lapua_toe`` and ``lapua_toe_strip`` never
do, and keep the rules above without this section.

GAP requests are sent only while ``ACK_THRESHOLD`` is not zero, as read at
the segment's prediction, in the same way as COUNT requests. A segment
predicted before a write of zero to the register can still send its
request after the write (at most two such requests). A timer read started
before a write of zero to ``ACK_TICK`` takes effect can still send its
TIMER request after it (at most one, see the ACK timer under Register
ring). Once both writes have taken effect, the block offers no ACK request
beyond these three, fewer than the four that reach the ACK queue's stall
level, so firmware that makes its own ACKs may leave ``m_ack_tready`` low.

A connection has parked data at a segment's prediction when the tracker holds
an entry of it that the ``OVERLAP`` check of step 5 compares against. Entries
claimed by an earlier gap filler's drain no longer count, and an entry that
an age-out, FLUSH or INSTALL is releasing to ``m_punt`` may count or not
until it has left. With ``ACK_THRESHOLD`` over zero:

- A PARK with a good verdict sends a GAP request with ``rcv_nxt`` and
  ``rcv_wnd`` as its prediction read them, so that the ACK number is the
  first missing byte. The context, ``ack_count`` and the ACK-pending bit do
  not change.
- A DELIVER with a good verdict and ``payload_len`` over zero, on a
  connection with parked data at its prediction, sends its request with
  reason GAP whatever ``ack_count`` is, whether it drains a run or fills only
  part of a gap. The request carries the new ``rcv_nxt`` (the end of the
  drained run, if any), and ``ack_count`` and the ACK-pending bit are cleared
  as for a COUNT request.
- A PARK with a bad verdict, a PUNT, and a DELIVER on a connection without
  parked data behave as in release 1.0.

For example, with ``rcv_nxt`` at 1000, the segments [1000, 2000) and
[2000, 3000) are lost, and [3000, 4000), [4000, 5000) and [5000, 6000) are
parked: three GAP requests with ACK number 1000 leave. The resent
[1000, 2000) is delivered and drains nothing, and sends one GAP request with
ACK number 2000. The resent [2000, 3000) then drains the three parked
segments and sends one GAP request with ACK number 6000.

A FLUSH or INSTALL of a connection never runs between a PARK's prediction
and its GAP request, because ring and timer accesses wait for the verdict
(Register ring). A PARK leaves the ACK-pending bit as it is, so a later
TIMER request can repeat a GAP request's ACK number, which the sender counts
as one more duplicate ACK. This is allowed. GAP requests add no latency of
their own, and the delivered and punt streams carry the same beats as in
release 1.0. While ``m_ack_tready`` is low, ACK requests of every reason wait
in the block and, as in release 1.0, act as east backpressure.

Register ring
-------------

The ring runs in ``ring_clk``. A frame is exactly nine words in consecutive
valid cycles: a header with ``sof`` high, then data words 1 to 8. Frames that
are not for this node, and every frame once handled, leave on ``ring_o``
exactly one ``ring_clk`` cycle after they arrive.

Header word:

==========  ==========  =======================================================
Bits        Field       Meaning
==========  ==========  =======================================================
``3:0``     ``op``      1 INSTALL, 2 FLUSH, 3 WRITE_REG, 4 READ_REG, 5 FETCH
``5:4``     ``status``  0 NEW, 1 TAKEN, 2 BUSY, 3 REJECTED
``9:6``     ``hop``     nodes to pass before the target
``19:10``   ``index``   connection index or register address
``31:20``   ``tag``     firmware's own, returned unchanged (see FETCH)
==========  ==========  =======================================================

A frame with status other than NEW passes unchanged. A NEW frame with ``hop``
over zero passes with ``hop`` less one. A frame whose ``ring_i_valid`` falls
before its last word ends there: the words that arrived have passed, and the
node does not take it. A frame that comes back to the ring master with fewer
than nine words has an unknown outcome: its header may read TAKEN although
this node dropped it, or a node after this one may have cut a frame that
this node carried out (a FETCH then has popped its response). Firmware reads
back the connection or register concerned before it sends such a command
again; an INSTALL is not safe to resend blindly. A NEW frame with ``hop``
zero is for this node:

- It becomes BUSY when the node can't take it: the ``clk`` side is in reset
  or in its init sweep, or the command queue is full, or (for FETCH) no
  response is waiting.
- It becomes REJECTED for an ``op`` not listed.
- Otherwise it becomes TAKEN, and the command is carried out in order with
  every other command. Firmware resends BUSY frames.

Commands:

=============  ===============================================================
op             Action
=============  ===============================================================
INSTALL        Words 1 to 8 (word 1 is context bits 31:0) are written as the
               context word at ``index``. The entries of that index parked by
               segments predicted before the write are released to ``m_punt``
               with code ``FLUSHED``, but for those that a drain has already
               claimed, which the drain sends on ``m_dlv``; the ACK-pending
               bit is cleared.
FLUSH          ``fast_path`` at ``index`` is cleared. Segments of that index
               already past prediction leave, a drain of that index ends,
               the entries of that index parked by segments predicted before
               the write are released with code ``FLUSHED`` (but for those
               that a drain has already claimed), the ACK-pending
               bit is cleared, and the context
               word (with ``fast_path`` clear) is queued as a response.
WRITE_REG      Word 1 is written to the register at ``index``.
READ_REG       The register at ``index`` is queued as a response in word 1.
FETCH          The oldest response is removed from the queue and written
               into the frame: header ``index`` and ``tag`` become the
               command's, and words 1 to 8 its data (zero beyond the data).
=============  ===============================================================

Commands are carried out one at a time in the order the node takes them, so
a resent BUSY frame runs after every command taken before it. A segment
predicted after an INSTALL's or FLUSH's write is handled under the new
context; if it parks, it stays parked until a gap filler drains it, it ages
out, or a later FLUSH or INSTALL releases it. A FLUSH or INSTALL waits only
for the segments predicted before its write and for ``m_punt``, never for
later segment traffic: with every east ``tready`` high it completes within
150 x ``OOO_ENTRIES`` cycles of its write (1,200 at the 8 entries of this
design; that many entries of 2,048 bytes drained or released, each a
descriptor and 64 payload beats at one beat a cycle, behind one live punted
segment of 2,048 bytes on ``m_punt``), and the commands behind it then
start. Firmware that
needs two commands in order sends the second only after the first has
returned TAKEN. Up to five commands can wait, four in the command queue and
one in the command processor, and the response queue holds two responses. A
FLUSH or READ_REG starts only when the response queue has room, and the
commands behind it wait, so firmware must FETCH whenever a response is owed.

A ring or timer access to an index waits while a segment of that index
awaits its checksum verdict, so that a later commit can't overwrite it.

Registers:

=======  ==================  ====  =======  ==================================
Address  Name                R/W   Reset    Meaning
=======  ==================  ====  =======  ==================================
0        ``ACK_THRESHOLD``   RW    2        data segments per COUNT request,
                                            bits 7:0, 0 turns it off
1        ``ACK_TICK``        RW    0        cycles between timer ticks, bits
                                            23:0, 0 turns the timer off
2        ``AGE_LIMIT``       RW    0        age at release, bits 7:0, 0 off
3        ``AGE_SHIFT``       RW    10       age step ``2^AGE_SHIFT`` cycles,
                                            bits 3:0
4        ``PARK_DROPS``      R     0        parked segments dropped for a bad
                                            verdict, bits 15:0
5        ``STATUS``          R     --       bit 0 init done, bits 12:8 tracker
                                            entries in use
=======  ==================  ====  =======  ==================================

Writes to read-only or unlisted addresses are ignored, and reads of unlisted
addresses return zero.

ACK timer: every ``ACK_TICK`` cycles a scan starts over the ACK-pending map.
For each pending connection it reads the context through the update path,
sends an ACK request with reason TIMER, clears ``ack_count`` and clears the
bit. A tick that comes while a scan is running is dropped. The scan reads
only connections whose bit is set with every earlier update applied: a
timer read of a connection that comes before an INSTALL or FLUSH of it
sends its request on the old context, and the command's word then stands;
after the command, the connection is read only once a later segment has
set its bit again. A write of zero to ``ACK_TICK`` ends a running scan
when it takes effect, and no timer read starts after that. A timer read
already started then can still send its TIMER request, so at most one
TIMER request leaves after the write, even after a READ_REG of
``ACK_TICK`` has returned zero.

Reset
-----

The block has one reset per clock domain: ``rst_n`` for the ``clk`` side and
``ring_rst_n`` for the ``ring_clk`` side. Both are active low and may be
asserted asynchronously. Each is synchronized into its own domain by a
two-flop synchronizer, and every flip-flop resets synchronously, so a side
enters reset two to three edges of its clock after its reset falls and leaves
it two to three edges after the reset rises. A pulse that no edge of its
clock samples may be missed; a pulse that one edge samples resets that side
in full. Either reset can be asserted alone, at any time and in mid-traffic,
because the DPU's two instances share one ring: a reset of one instance's
``clk`` side must not cut the ring for the other, and the ring master resets
the ring without stopping segment traffic. At power-up both resets are
asserted, each for at least four edges of its clock, and they may end in
either order.

The handover between the sides relies on the clocks' ratio in one place: the
``clk`` side stops reading the command queue within three ``clk`` cycles of
seeing a ring reset, and the ring side clears the queue's storage at its
first edge in reset. ``clk`` runs at 1 GHz and ``ring_clk`` at 250 MHz or
slower; a ``ring_clk`` faster than about 330 MHz leaves no margin there. A
stopped ``ring_clk`` is allowed: the windows below are counted in
``ring_clk`` edges, not in time, so after a long stop they close only once
the clock runs again. A command whose last word was taken before ``ring_clk``
stops is carried out, and its response waits for the clock.

Each side's reset also reaches the other side through a two-flop
synchronizer. The two command and response queues between the sides are
emptied whenever either side is in reset, and neither side writes to them
again until it has seen the other side out of reset. A reset that the other
side has not yet seen still empties both ends, however short it was.

=====================================  ==========================================
While in reset                         Behaviour
=====================================  ==========================================
``clk`` side (``rst_n``)               ``s_axis_tready`` and every ``m_*_tvalid``
                                       are low. Frames for other nodes pass as
                                       before, and frames for this node return
                                       BUSY.
``ring_clk`` side (``ring_rst_n``)     ``ring_o_valid`` is low and ``ring_i`` is
                                       not read, so frames through the node are
                                       cut. Segments flow as before.
=====================================  ==========================================

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` is also the reset of the block's stream interfaces. The parser's
output and the host queue's inputs must be reset with it (AXI4-Stream reset),
so that a segment cut by the reset is discarded on both sides, and the first
beat after the reset is a descriptor. ``s_axis_tready`` and every
``m_*_tvalid`` are low in every cycle in which the synchronized reset is
high, from its first cycle on, so no beat is transferred on any stream while
the ``clk`` side is in reset.

After its reset ends, the ``clk`` side clears the whole context table in
256 cycles (the init sweep), with ``s_axis_tready`` low, and then accepts
segments. Registers return to their reset values, and the tracker and the
ACK-pending map are empty. Commands that were taken but not yet started and
responses not yet fetched are discarded. Frames for this node return BUSY
from the moment the ring side sees the reset (at most five ``ring_clk``
cycles after ``rst_n`` falls) until the sweep has ended and each side has seen
the other ready, at most 16 ``ring_clk`` cycles after the sweep.

In the few ring cycles before the ring side sees the reset, the node still
takes frames:

- A command whose header returns TAKEN is discarded. If the ring side sees
  the reset before the frame's last word, the command is never queued;
  otherwise it is emptied with the queue. It never runs after the reset.
- A FETCH whose header arrives returns TAKEN with the oldest response that was
  waiting at the reset, unchanged, or BUSY if none was waiting.
- A FETCH whose header left TAKEN before the reset ends with its data intact.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

Segment traffic on the ``clk`` side goes on. Registers, the context table,
the tracker and the ACK-pending map keep their values. Commands taken but not
yet started and responses not yet fetched are discarded. A command that the
``clk`` side has already started completes (its context access and releases
take place) without its response, even when it lasts longer than the link
takes to come back up (a FLUSH whose releases wait on ``m_punt_tready``).
``ring_o_valid`` and ``ring_o_sof`` are low in every cycle in which the
synchronized ring reset is high, from its first cycle on.

After the reset the node forwards nothing until the next word with
``ring_i_sof`` high, so that the next node never sees the rest of a frame cut
by the reset. From that word on, frames pass as usual. Frames for this node
return BUSY until each side has seen the other out of reset, at most 16
``ring_clk`` cycles after ``ring_rst_n`` rises.

Both resets
~~~~~~~~~~~

With both resets asserted, the block does what each of them does. When
``rst_n`` ends first, the ``clk`` side runs its init sweep and then takes
segments while the ring side is still in reset, and frames for this node
return BUSY once ``ring_rst_n`` has ended, until the link is up. When
``ring_rst_n`` ends first, the node passes frames for other nodes from the
next frame marker on, and frames for this node return BUSY until the sweep
has ended and the link is up. In both orders, the first frame for this node
that returns TAKEN is carried out normally, even if firmware sent it before
the resets.
