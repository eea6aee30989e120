Lapua-TOE design plan
=====================

Lapua-TOE is the receive fast path of the DPU's TCP offload engine. It takes
each segment from the parser as a descriptor beat plus payload beats on a
256-bit AXI4-Stream, runs header prediction against a 1,024-entry connection
table, checks the TCP checksum as the payload streams through, and sends the
segment east either to the host queue (delivered) or to firmware (punted).
In-window segments that arrive early are parked in a small tracker and drained
behind the segment that fills their gap. One instance serves one 200G port,
at 1.0 GHz in ASAP7. What is visible at the ports and registers is given in
"Lapua-TOE interface"; this page covers the inside.

Clocks and reset
----------------

``clk`` (1.0 GHz) runs everything but the ring node, which runs on
``ring_clk`` (250 MHz, asynchronous). Two asynchronous FIFOs with Gray-coded
pointers carry commands from the ring into ``clk`` and responses back.

Each clock domain has its own reset: ``rst_n`` for the ``clk`` side and
``ring_rst_n`` for the ``ring_clk`` side, each asserted asynchronously from
outside and sampled by a two-flop synchronizer in its own domain (``rst`` and
``ring_rst``, active high). Every flip-flop resets synchronously, since ASAP7
scan flip-flops have no asynchronous reset. Every clock-gate enable in the
block is ORed with the synchronized reset or with a clear derived from it, so
that gated flip-flops see the reset too.

Either reset can be asserted alone, in mid-traffic, because the DPU's two
instances share one daisy-chained ring: a core reset of one instance must not
cut the ring for the other, and the ring master resets the ring without
stopping segment traffic. The rules are these:

- Each side's synchronized reset reaches the other side through a two-flop
  synchronizer (``ring_rst`` directly, ``rst`` as the ``clk`` side's ready
  flag, which is low from the first edge in reset).
- While the ``clk`` side is in reset or its init sweep, the ring node passes
  frames for other nodes exactly as before, and frames for this node return
  BUSY.
- While the ``ring_clk`` side is in reset, ``ring_o_valid`` is low, ``ring_i``
  is not read, and segment traffic on the ``clk`` side goes on.
- Both FIFOs are emptied whenever either side is in reset, and neither side
  writes one until it sees the other side out of reset. Commands taken but not
  started and responses not yet fetched are discarded, and a command already
  started completes without a response.
- Registers keep their values through a ring reset alone and return to their
  reset values with the ``clk`` side.
- A FIFO end is cleared by its own side's reset and held clear until the
  other side has seen that reset, through a handshake, so a pulse shorter than
  a ``ring_clk`` cycle still empties both ends.
- A command enters the command FIFO only if the ``clk`` side was seen ready
  (out of reset and sweep) from its frame's header to its last word.
- A FETCH whose header left TAKEN ends with its data intact: the response
  storage is not cleared under a FETCH in progress, and a header that reaches
  the node once its ring side has seen the ``clk`` side not ready returns BUSY.
- After ``ring_rst_n`` the node forwards nothing until the next frame marker
  (``ring_i_sof``), and a frame whose ``ring_i_valid`` falls before its end is
  not taken.
- ``rst_n`` is the reset of the block's stream interfaces: the parser's output
  and the host queue's inputs are reset with it (AXI4-Stream reset), so a
  segment cut by it is discarded on both sides.
- No port accepts a transfer while the logic behind it is in reset.
  ``s_axis_tready`` falls at the first ``clk`` edge that samples ``rst``
  high, so a beat offered in the cycle in which ``rst`` rises is taken and
  dropped with the reset. The parser is in reset by then under the rule above,
  so that beat belongs to a segment both sides discard.

"Link between the two sides" under "Ring and control" gives the handshake.

Pipeline
--------

Cycle Rn is the register n advancing edges after the west input register R0.
The pipeline advances as a whole on ``adv``, the inverse of the registered
stall broadcast. A descriptor occupies a *slot* in the context path, and a
context access rides in the same slot on a second lane when its bank differs
from the descriptor's, or takes a slot alone. Slots are at least two
advancing edges apart, so the update of one slot reaches the compare of the
next two cycles later.

=====  ==============  ======================================================
Stage  Unit            Work
=====  ==============  ======================================================
R0     rx_in           input register, framing, slot pacing
R1     conn_hash       index from the 4-tuple; first checksum stage; slot
                       injection for ring and timer accesses
R2     ctx_mem         bank address register beside the macros; tracker
                       request
R3     ctx_mem         macro cycle; checksum verdict of a last beat
                       registered here
R4     ctx_mem         read register; tracker results registered
R5     predict         outcome registered (``dec_*``)
R6     ctx_update      new context word registered (forwarding register);
                       write posted when the verdict is good
R7-R9  payload_dly     beats carried with their tags
R10    payload_dly     last register of the delay line (``r10_beat``)
R11    tx_out          east output registers, with a skid buffer each
=====  ==============  ======================================================

Unit contract
-------------

These rules bind the three groups of units (``rx_pipe``, ``out_path`` and
``ctrl_path``) to one another. Signal names are those of ``rtl/lapua_toe.sv``.

Stall
~~~~~

``out_path`` owns the stall flip-flop. ``adv`` is high in a cycle in which
every pipeline register from R0 to R10, and every stage register that moves
with them in any group, loads its next value at the coming edge. When ``adv``
is low they all hold. ``stall_next`` is the value the stall flip-flop takes at
the coming edge, so ``rx_in`` can drive ``s_axis_tready`` from a flip-flop and
never accept a beat at an edge where R0 holds.

The stall rises for east backpressure (a stream holding two or more beats in
its output register and skid buffer, so that ``tready`` itself, which arrives
late in the cycle, never feeds the stall), for an ACK request queue with four
or fewer free places, and for a drain or a release burst, which stop the
pipeline at a segment boundary of their stream and hold it until the replayed
segments are out. A context macro read that was issued before the stall is
still captured.

Context accesses
~~~~~~~~~~~~~~~~

``ctrl_path`` raises ``acc_req`` with ``acc_op``, ``acc_index`` and
``acc_wdata`` and holds them until ``acc_grant``, a one-cycle pulse at the
advancing edge at which the access enters R1, in the access lane of a slot.
``rx_pipe`` pairs it with the descriptor entering R1 when their banks differ,
or gives it a slot of its own when the slot spacing allows, never while a
segment of the same index awaits its checksum verdict, and gives up a
descriptor slot to an access that has waited 16 cycles for a slot (the
context path section says which cycles count). The access reads its own bank
at R2 to R4 like a segment, and at R6 it writes:

- ``ACC_INSTALL``: ``acc_wdata``.
- ``ACC_CLEAR``: the word with ``fast_path`` clear.
- ``ACC_TIMER``: the word with ``ack_count`` clear. When the word had
  ``fast_path`` set and ``ack_count`` over zero, an ACK request with reason
  TIMER is sent. The ACK-pending bit is cleared in every case.

``acc_done`` pulses once for each access as its R6 word is registered, with
the op, the index and the new word (``acc_done_word``).

Tracker lookup
~~~~~~~~~~~~~~

``rx_pipe`` presents the segment slots at R3 (``lk3_*``) and R4 (``lk4_*``):
the connection index, ``seq`` and ``end = seq + payload_len``. ``out_path``
registers the results in every cycle, for the slot that will be at R4 after
the coming edge (the R3 slot when ``adv`` is high, the R4 slot when it is
low), from the tracker as it stands in that cycle, including a resolution
(``res_*``) shown in that same cycle. The results are:

- ``lk_overlap``: a valid entry of the connection overlaps ``[seq, end)``.
- ``lk_run_hit``: a valid entry of the connection starts at ``end``;
  ``lk_run_end`` is the end of its run and ``lk_run_count`` the number of
  entries in the run.
- ``lk_free``: at least one entry is free and not allocated to an unresolved
  PARK.

Outcome and resolution
~~~~~~~~~~~~~~~~~~~~~~

``dec_*`` are the R5 registers of a segment slot (``dec_valid`` is high for
exactly one cycle per segment, the cycle after the edge that loaded R5 for
it). ``res_*`` report, in a one-cycle pulse, each segment whose outcome is PARK,
or DELIVER with ``dec_run_hit``, once both its outcome and its checksum
verdict are known. For a PARK, ``res_good`` high allocates the entry; for a
DELIVER, it claims the run for a drain. Resolutions come in segment order,
and the verdict of a segment is registered at R3 of its last beat, so a
resolution always shows before the next segment's results are registered at
R4.

Beats
~~~~~

``r10_beat`` is the R10 register. Every beat of a segment carries its route
(``ROUTE_DELIVER``, ``ROUTE_PUNT`` or ``ROUTE_PARK``), ``desc`` and ``last``.
The descriptor beat carries ``code`` and ``index``. The last beat carries
``verdict`` high and ``good``. ``drain_follows`` is high on every beat of a
delivered segment that had ``dec_run_hit``, so the drain follows its last beat
when ``good`` is high. ``out_path`` takes the beat at each advancing edge:
delivered and punted beats go to their output register, parked beats are
written to word ``k`` of the segment's payload slot (the descriptor beat to
the tracker entry).

ACK requests and the ACK-pending map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ackreq_valid`` pulses once for each ACK request, in trigger order, and the
queue in ``tx_out`` takes it. ``am_valid`` pulses with ``am_set`` high when a
commit sets a connection's ACK-pending bit, and low when a commit clears it.

Releases
~~~~~~~~

For a flush or install, ``rel_conn`` is the command's index. While the
command's ``ACC_CLEAR`` or ``ACC_INSTALL`` access is at R4 (``rel_mark``:
``rx_pipe``'s access lane at R4 and ``acc_op`` not ``ACC_TIMER``), the
tracker marks the entries of ``rel_conn`` as owed to it. ``ctrl_path`` raises
``rel_req`` after the access is done and holds it until ``rel_done``.
``out_path`` sends each owed entry that is not claimed to ``m_punt`` with code
``FLUSHED``, lets the drains send the claimed ones, and pulses ``rel_done``
when no owed entry is left. Releases for age-out skip entries claimed for a
drain, owed entries, and the entries of the run that an unresolved gap
filler will claim.

Tracker and east outputs
------------------------

``out_path`` holds the out-of-order tracker (``ooo_track``), the payload
buffer (``payload_buf``), the replay engine (``drain``) and the east outputs
with the stall flip-flop (``tx_out``). The tracker answers the lookups of
``rx_pipe`` and keeps the parked segments. The replay engine sends a claimed
run to ``m_dlv`` and released entries to ``m_punt``, always with the pipeline
stopped. The east outputs register every beat once more at R11, each stream
behind its own skid buffer. The top level builds the group with
``OOO_ENTRIES`` = 8. The modules and the unit bench default to 16.

Tracker entries
~~~~~~~~~~~~~~~

=============  ==========  ===================================================
Field          Bits        Meaning
=============  ==========  ===================================================
``valid``      1           holds a parked segment, set at a good resolution
``alloc``      1           taken at a PARK outcome, resolution still to come
``claimed``    1           claimed by a good gap filler, waiting for its drain
``ready``      1           the last payload beat is in the payload slot
``conn``       10          connection index
``seq_start``  32          ``seq`` of the segment
``seq_end``    32          ``seq + payload_len``
``run_end``    32          end of the run the entry belongs to
``run_left``   SLOT_W + 1  entries from this one to the end of its run, itself
                           included
``age``        8           age steps since insertion, saturates at 255
``desc``       256         the descriptor beat as it left R10
=============  ==========  ===================================================

An entry is free when neither ``valid`` nor ``alloc`` is set. ``conn``,
``seq_start`` and ``seq_end`` share one clock gate per entry. They load only
at allocation, which loads ``conn`` alone from ``dec_conn``, and at insertion.
``desc`` has its own clock gate and loads when the parked descriptor beat is
at R10. A run is not kept as a list: every member carries the run's end and
its distance to it, so an insertion or a free updates all members of a run in
one cycle through a compare of ``run_end``.

Lookup
~~~~~~

In every cycle the tracker looks up the slot that will be at R4 after the
coming edge: ``lk3_*`` when ``adv`` is high, ``lk4_*`` when it is low. One
compare against all entries, in one cycle, feeds the ``lk_*`` registers. While
the pipeline is stopped, the R4 slot is looked up again in every cycle. The
result that R5 takes at an advancing edge therefore reflects the tracker as it
stood in the cycle before that edge.

An entry is *live* when it is valid, not claimed, and not claimed in this same
cycle. The results are:

- ``lk_overlap``: a live entry of the connection starts before ``end`` and
  ends after ``seq`` (both modulo 2^32), or the entry inserted in this cycle
  does. A zero-length segment (``seq == end``) never overlaps.
- ``lk_run_hit``: a live entry of the connection starts at ``end``, or the
  entry inserted in this cycle does. ``lk_run_end`` is that entry's
  ``run_end`` and ``lk_run_count`` its ``run_left``. For a segment that
  overlaps nothing, the hit entry starts its run, since an entry in front of
  it would overlap the segment. When the hit is the entry inserted in this
  cycle, or the insertion joins the hit entry's run at its end, both are given
  as they will be after the insertion.
- ``lk_free``: at least two entries are free, or one is and no allocation
  takes it in this cycle, or a bad resolution or a replay free releases one at
  this edge.

``lk_overlap`` and ``lk_run_hit`` are gated with the slot's valid, and
``lk_run_end`` and ``lk_run_count`` are not. The resolution shown in the same
cycle is forwarded in two ways: an insertion through the compare of ``res_*``
beside the entries, and a claim by removing the claimed entries from the live
set. Frees are not forwarded, since they happen only while the pipeline is
stopped, and the result is looked up again before the pipeline moves. An
allocated entry has no range until its resolution. The contract keeps the next
segment's lookup behind that resolution.

Allocation, insertion and drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``dec_valid`` cycle of a PARK outcome, the lowest-numbered free entry
is allocated. This sets ``alloc``, clears ``claimed`` and ``ready`` and loads
``conn``. The exception is a resolution with ``res_good`` low in that same
cycle. ``pend_slot`` keeps the entry number for a later resolution. The
tracker does not check for an empty free set of its own: a PARK outcome relies
on ``lk_free``.

A good PARK resolution inserts the segment into the entry allocated in the
same cycle when the resolution comes beside ``dec_valid``, and otherwise into
``pend_slot``. The insertion sets ``valid``, clears ``alloc``, loads the range
from ``res_seq`` and ``res_end``, clears ``age`` and sets the run fields as
described below. A bad PARK resolution after ``dec_valid`` clears ``alloc`` of
``pend_slot``. Any resolution shown beside ``dec_valid`` belongs to that
segment, since a late verdict shows at R3, and no later descriptor can be at
R5 then.

A four-entry park queue holds the entry number and a drop flag of every PARK
outcome, from its ``dec_valid`` until its last beat leaves R10. The drop flag
is set for an outcome that took no entry, and for a bad resolution that comes
later. At each advancing edge the parked descriptor beat at R10 is written to
``desc`` of the head's entry. Payload beat ``k`` (counted from 0 after the
descriptor) goes to word ``k`` of that entry's payload slot. The last beat
pops the queue and sets ``ready``, unless the segment is dropped. A dropped
segment's beats are written as well, into the slot it held or would have
taken. That slot is free by then, and a later owner's beats come after. Four
is the most the queue holds: parked segments are at least two beats long, so
when a PARK outcome at R5 is pushed, at most three others can still have their
last beats at R6, R8 and R10. There is no full check.

Run ends and joins
~~~~~~~~~~~~~~~~~~

At the insertion of ``[s, e)``:

- Right neighbour: a valid, unclaimed entry of the connection that starts at
  ``e``. The new entry takes that entry's ``run_end`` and its ``run_left``
  plus one. Without one, it takes ``run_end = e`` and ``run_left = 1``.
- Left run: every valid, unclaimed entry of the connection whose ``run_end``
  is ``s`` takes the new entry's ``run_end`` and adds the new entry's
  ``run_left`` to its own.

Both updates are made in the same cycle, so a segment that fills the gap
between two runs joins them. Claimed entries take no part, so a segment parked
right at the end of a claimed run starts a run of its own.

At the free of an entry, the entries in front of it in its run are the valid
entries of the connection with the same ``run_end`` and a larger ``run_left``.
Their ``run_end`` becomes the freed entry's start, and they subtract its
``run_left``. The entries behind the freed one keep their values. A drained
entry has no entries in front of it, since a run is drained from its start. An
aged or flushed entry in the middle of a run splits the run in two.

Claims and the claim queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

A good DELIVER resolution with ``res_run_hit`` sets ``claimed`` on every
valid, unclaimed entry of the connection whose ``run_end`` equals
``res_run_end``, which is the whole run. The same pulse pushes ``{res_conn,
res_end, res_run_end}`` into the claim queue, a four-word ``sync_fifo`` in
``drain``. The queue is popped when the drain starts. A claimed entry is left
out of lookups, does not age and is never released, but it still counts as in
use. A claim is pushed at the filler's resolution, at R5 at the earliest. It
is popped when the filler's last beat is at R10 at an advancing edge. Fillers
are at least two beats long, so at most four claims wait at once: last beats
at R4, R6 and R8, plus one at R10 held by a stall. The queue has no full
check.

Ageing
~~~~~~

A 15-bit timer runs freely from reset. The age step comes in every cycle in
which the timer's low ``AGE_SHIFT`` bits are all ones, that is, every
``2^AGE_SHIFT`` cycles, and in every cycle when ``AGE_SHIFT`` is 0. Only
valid, unclaimed and ready entries age, and ``age`` stops at 255. An insertion
clears ``age``. The first step after the last payload beat is written
therefore comes 1 to ``2^AGE_SHIFT`` cycles later.

Two registers stand between an age and its release:

- ``aged``: ``AGE_LIMIT`` is not zero and ``age >= AGE_LIMIT``.
- ``age_cand``: ``aged``, less owed entries and protected entries. An entry
  is protected while an unresolved claim will take it: ``claim_wait`` is high
  from the cycle after the ``dec_valid`` of a DELIVER with a run hit whose
  resolution did not come beside it, until its resolution, and meanwhile
  ``res_*`` show that segment; the protected entries are those that the claim
  compare (``res_conn`` and ``res_run_end``) matches.

``age_any`` is high when a candidate is still valid, unclaimed, ready and not
owed. An aged entry is thus skipped while it is claimed or owed, while its
payload is not yet written, and while an unresolved gap filler will claim it.
It does not wait for other segments of its connection: a segment at R3 or R4
is looked up again while the replay engine holds the pipeline, so its result
already reflects the free. The release itself is a job of the replay engine.

The ready flag
~~~~~~~~~~~~~~

An entry is inserted at its resolution, while its beats are still in the delay
line: the resolution comes at ``dec_valid`` or when the verdict shows at R3 of
the last beat. ``ready`` is cleared at allocation, insertion and free, and set
at the edge that writes the last payload beat. A valid entry that is not ready
does not age, is not an age candidate, is not found by a flush, and, if it is
owed, keeps the release of its connection open, since a release completes
only when no owed entry is left. So no entry is sent to ``m_punt`` before its last
payload beat has been written. The drain search does not test ``ready``: the
entries of a claimed run were parked ahead of their filler, so their beats
left R10 before the filler's last beat started the drain.

Releases for flush and install
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry has an ``owed`` flag. In every cycle in which ``rel_mark`` is
high, every valid or allocated entry of ``rel_conn`` becomes owed, and so does
the entry that a PARK outcome of ``rel_conn`` allocates in that cycle. The
access enters R4 at an advancing edge; the segment in the slot ahead of it
shows its ``dec_valid`` in the next cycle, and every earlier segment of the
index has its outcome and, since the access waited for its verdict, its
resolution. So the owed entries are exactly those parked by segments predicted
before the write. A segment behind the access has its lookup after that edge.
From then on the lookup leaves owed entries (and, in the ``rel_mark`` cycles,
every entry of ``rel_conn``) out of the run hit, the inserted entry is left
out of the run hit when it is owed, and no insertion joins an owed entry to a
run or an owed insertion to another entry. Owed entries still count for
overlap, so runs of owed and other entries never share an end, and a claim of
a later segment never takes an owed entry. A claim of an earlier segment may;
the entry then leaves in its drain. ``owed`` is cleared at allocation (unless
set there), at a bad resolution and at the free.

The tracker gives the engine two flags:

- ``rel_any``, registered: an owed, valid, unclaimed, ready entry exists that
  no unresolved claim protects.
- ``rel_left``: an owed entry is valid or allocated.

The engine counts ``rel_req`` from its second cycle on; the request is then
*open* until ``rel_done``.

- Open with no owed entry left: in idle, ``rel_done`` pulses in the next
  cycle. The pipeline does not stop.
- Open with ``rel_any``: a flush job, described below. ``rel_done`` pulses as
  the engine returns to idle when the search finds nothing and no owed entry
  is left. Owed entries still not ready, claimed (their drain sends them) or
  protected end the job without ``rel_done``, and the request waits.

The request waits for nothing else. Owed entries not yet ready have their last
beat ahead of the access, at R6 to R10 when ``rel_req`` rises; owed claimed
entries belong to drains whose fillers are ahead of the access. With the east
streams ready, the wait is bounded by those entries and one live punted
segment on ``m_punt``, whatever the segment traffic behind the access.

Replay engine
~~~~~~~~~~~~~

``drain`` is a four-state machine (idle, find, send, end) with three jobs, in
this priority:

=====  ======  ===========================================================
Job    Stream  Starts in idle when
=====  ======  ===========================================================
drain  m_dlv   at an advancing edge, R10 holds the last beat of a delivered
               segment with ``drain_follows`` and ``good``, and a claim
               waits; the claim is popped into the job's connection,
               current point (the filler's end) and end (the run end)
flush  m_punt  no drain starts, the release request is open with entries,
               and ``m_punt`` is between segments after the coming edge
age    m_punt  no drain or flush starts, ``age_any``, and ``m_punt`` is
               between segments after the coming edge
=====  ======  ===========================================================

``m_punt`` is between segments after the coming edge in two cases: R10 holds
the last beat of a live punted segment at an advancing edge, or no punted beat
moves at this edge and ``punt_mid`` is low. ``punt_mid`` is a register in
``tx_out`` that is high while a live punted segment is open on ``m_punt``. The
engine raises ``eng_stall`` in the cycle a job starts and keeps it up until it
is back in idle. The edge at the start still advances, so the filler's last
beat enters ``m_dlv``, or the last live punted beat enters ``m_punt``, at that
edge. The pipeline holds from the next cycle on, and no live beat comes
between the segment and its replay.

The find state waits while ``dec_valid`` or ``res_valid`` is high or was high
in the previous cycle, while the pipeline advanced in the previous cycle, and
while a free is pending. It then takes the lowest-numbered match:

- drain: a valid, claimed entry of the job's connection that starts at the
  current point. The engine sends it if it is found and the current point is
  not the run end. Otherwise it goes to the end state.
- flush: an owed, valid, unclaimed, ready entry that no unresolved claim
  protected in the previous cycle. When nothing is found and no owed entry is
  left, the job is complete.
- age: a valid, unclaimed, ready age candidate of any connection that is not
  owed.

After each entry the current point moves to the entry's end, and the engine
searches again. A flush job thus sends every owed entry that it can take in
one burst, and an age job sends every candidate.

The send state issues the descriptor beat, then ``ceil(payload_len / 32)``
payload words, with ``payload_len`` taken from the stored descriptor. It
issues one beat per cycle while the target buffer's count plus the beat in the
issue register is at most two. The target buffer is ``m_dlv`` for a drain and
``m_punt`` for a release. Beat ``k`` of the entry, counting the descriptor as
beat 0, reads word ``k - 1`` of the slot, issued together with the beat. The
issue register holds the beat's tags while the macro output arrives in the
next cycle. The beat is formed in that cycle and lands in the buffer at the
following edge. The end state waits until the issue register is empty and no
free is pending. It then returns to idle and pulses ``rel_done`` for a
completed flush. The buffer thus never has to hold more than its three words.

Replayed beats:

==========  ==================================================================
Field       Value
==========  ==================================================================
``tdata``   ``desc`` of the entry, then its payload words
``tkeep``   all ones on the descriptor and on every payload beat but the last;
            the last keeps its low ``payload_len mod 32`` bytes, all 32 when
            the remainder is 0
``tlast``   on the last payload beat
``tuser``   ``code`` 0 (drain), 9 ``AGED`` or 10 ``FLUSHED`` on the descriptor;
            ``desc`` on the descriptor; ``replay`` on every beat; ``verdict``
            and ``good`` on the last beat; ``index`` (the entry's ``conn``) on
            the descriptor
==========  ==================================================================

Free of a replayed entry
~~~~~~~~~~~~~~~~~~~~~~~~

The issue of an entry's last beat raises ``free_req``. The tracker copies the
entry number, ``conn``, ``seq_start``, ``run_end`` and ``run_left`` into a
pending-free register. It applies the free in the first cycle with no
resolution shown: this clears ``valid``, ``claimed`` and ``ready`` and splits
the run in front of the entry. The find and end states wait for the free, so
the pipeline moves again only when every replayed entry is free.

A drained entry therefore stays in use from its claim until its last beat is
issued, and the issue happens while the pipeline is stopped. Consider a
segment that reaches R5 after its filler's resolution and before the filler's
last beat has reached R10. For that segment, the claimed entries do not count
for overlap and run hit, but they still count as in use. If they leave no free
entry, the segment is punted with ``FULL`` where it could otherwise have been
parked. This is the case that the interface specification allows in its
section "Out-of-order tracker". Segments decided after the drain find those
entries free.

East outputs
~~~~~~~~~~~~

Each of ``m_dlv`` and ``m_punt`` has a three-entry ``skid_buffer`` of 307-bit
words (``tdata``, ``tkeep``, ``tlast`` and ``tuser``). Entry 0 is the output
register, and entries 1 and 2 are the skid entries behind it. A pop shifts the
entries down, and a new word goes to the first entry left empty after the pop.
Each entry has its own clock gate, enabled on a load, and ``tvalid`` is the
count of held words being non-zero. At each advancing edge the R10 beat enters
the buffer of its route, and a parked beat goes to the tracker. ``tuser`` of a
live beat carries ``code`` on a punted descriptor, ``desc``, ``replay`` low,
``verdict`` on the last beat, ``good`` as the last beat's ``good`` and
``index`` on the descriptor. Replayed beats use the same buffer inputs and
land only while the pipeline is stopped, so they never meet a live beat.

Stall sources, ORed into ``stall_next`` (forced low in reset) and registered
as ``stall``, with ``adv = ~stall``:

==============  ===========================================================
Source          Condition
==============  ===========================================================
``m_dlv``       two or more words held (a skid entry in use)
``m_punt``      two or more words held
ACK queue       four or more words held, so four or fewer places free
replay engine   a job starts in this cycle or is running
==============  ===========================================================

The stall is formed from the registered counts, not from ``tready``. The
functional-mode constraints give the east ``tready`` inputs an input delay of
half the cycle. ``adv`` fans out to every stage register of the three groups,
and that path does not fit in the other half. ``tready`` only steers the pop:
the count and the shift enables of the entries. The stall therefore sees a
refusal late. In a steady flow the count stays at one. If a beat is refused in
cycle ``c``, the pipeline still advances at the next edge, because the count
was one in ``c``. The count of two that this gives raises the stall one cycle
later, after one more edge. So two beats can land behind a refused one, and
the buffer holds three.

The ACK request queue in ``tx_out`` is an eight-word ``sync_fifo``: a head
register, which drives ``m_ack_tdata`` and ``m_ack_tvalid``, and a body of
seven words. ``m_ack_tready`` only steers the head and the read pointer. A
word goes straight to the head only when both the head and the body are empty,
so a push in the cycle of a pop takes one cycle longer to reach the head. The
queue takes one push per cycle and never refuses one. A count of four raises
``stall_next``, and the edge at the end of that cycle is the last advancing
edge. One request can come in that cycle. After the last advancing edge, at
most two more follow: an R6 or late-verdict commit, and the event held in
``ctx_update`` (see "Update and commit"). Without pops the count thus reaches
seven at most, with the eighth place spare. This is an argument from the
commit timing. No assertion checks the queue for overflow.

Payload slots
~~~~~~~~~~~~~

Each entry's payload slot is 64 words of 256 bits, which is 2,048 bytes. Slot
``s`` is in macro ``s / 4`` at addresses ``64 * (s mod 4)`` to ``64 * (s mod
4) + 63``. The macros are ``OOO_ENTRIES / 4`` single-port 256 x 256 macros
behind the ``payload_ram`` wrapper, two in the built design. A macro takes a
park write or a replay read in a cycle, and the write wins. They never meet:
park writes happen only at advancing edges and replay reads only while the
pipeline is stopped. The read data is selected by a register that holds the
macro number of the previous read. The descriptor beats are not in the macros:
they are held in the ``desc`` flip-flops of the entries.

Deviations from the unit contract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Stall: east backpressure stops the pipeline only when a stream holds two or
  more words. A refused beat alone in the output register does not stop it.
  The second skid entry takes the beat that arrives meanwhile.
- Releases: ``out_path`` marks the entries owed to a flush or install when
  the command's access is at R4 (``rel_mark``, an input beside ``rel_conn``),
  and waits while an owed entry is not yet ready or is claimed.
  ``rel_req`` counts from its second cycle.
- Age-out releases also skip entries whose payload is not yet written, and
  owed entries. The unresolved-claim protection is sampled one cycle before
  the search.
  Against the interface specification: only ready, unclaimed entries age, the
  age stops at 255, and the first step after insertion can come after a single
  cycle, because the timer runs freely.
- ``lk_free`` also counts as free an entry that a replay free releases at the
  coming edge.
- A stall from the replay engine can also come from an age job that finds no
  candidate when it searches. The pipeline then stops for a few cycles and
  nothing is sent.

The unit bench of ``out_path`` drives the group from a behavioural R0 to R10
pipeline with a reference tracker. It compares every ``lk_*`` result at the R5
load, every east beat, and the ACK words. It checks the stall rule on
``m_dlv``, ages against the claim protection, owed entries and ``AGE_LIMIT``,
flushed entries against the owed ones, and ``trk_used``. East ``tready`` is
random. Its pipeline has an access lane whose FLUSH or INSTALL access drives
``rel_mark`` at R4 and ``rel_req`` after R6, and it shows an unresolved
outcome on ``res_*`` as the context update does. Its reference frees a
drained entry when the filler's last beat leaves R10. That matches the
design, because the pipeline stands still until the free. The bench defaults
to 16 entries; ``make unit`` runs it at seeds 1 to 3.

Ring and control
----------------

``ctrl_path`` holds the ring node in ``ring_clk``, two asynchronous FIFOs, the
command controller and the ACK-pending map in ``clk``. Commands cross in a
four-entry FIFO of ``ring_cmd_t`` words, responses in a two-entry FIFO of
index, tag and 256 data bits. Both FIFOs keep binary and Gray pointers in
their own domain, pass the Gray pointer through ``sync_2ff`` stages, write
their storage in the writer's clock (one clock gate per entry) and read an
entry only behind the synchronized write pointer. Besides the FIFO words and
their Gray pointers, three level signals cross, each through ``sync_2ff``:
``ring_rst`` and the ring side's ``ring_up`` flag into ``clk``, and the
``clk`` side's ready flag ``clk_up`` into ``ring_clk``. Nothing else crosses.

Ring node
~~~~~~~~~

Every valid word on ``ring_i`` is registered once and leaves on ``ring_o``
in the next ``ring_clk`` cycle, also words outside any frame, which pass
unchanged. The one exception follows a ring reset: until the first word with
``ring_i_sof`` high, nothing leaves, so the next node never takes the rest of
a frame that the reset cut. The node counts the words of a frame from its
header and decides the status from the header word alone:

================================================  ==========================
Header                                            Leaves as
================================================  ==========================
status not NEW                                    unchanged
NEW, ``hop`` over zero                            ``hop`` less one
NEW, ``hop`` zero, ``op`` not 1 to 5              REJECTED
NEW, ``hop`` zero, link down                      BUSY
INSTALL to READ_REG, command FIFO full            BUSY
FETCH, response FIFO empty                        BUSY
otherwise                                         TAKEN
================================================  ==========================

REJECTED comes before BUSY, because resending an unknown ``op`` can never
help. A taken command reserves its FIFO entry at the header (only one frame is
in flight at a time) and is written together with word 8. A taken FETCH
carries the oldest response's index and tag in its header and the response
data in words 1 to 8, and pops that response with word 8. A header that
arrives inside a frame starts a new frame, and a command still being collected
is dropped. So is a frame whose ``ring_i_valid`` falls before word 8: the
count returns to zero, a command being collected is not written, and a FETCH
does not pop its response. Both only happen on a broken ring or around a
reset of the node before ours. A command is also dropped when the link goes
down in any cycle from its header to word 8, even if it is up again at word 8.

Link between the two sides
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three flags carry the link. ``clk_up`` is the ``clk`` side's ready flag, a
flip-flop cleared by ``rst``. ``ring_up`` is a ``ring_clk`` flip-flop that is
high while either FIFO end on the ring side is live. ``ring_rst`` itself
also crosses into ``clk``. The ring side calls the link up (``link_up``)
eight ``ring_clk`` cycles after it sees ``clk_up``, and only then takes
frames. Its FIFO ends are clear while the link is down, except that a FETCH
in progress keeps its response entry until its word 8.

The ``clk`` side raises ``clk_up`` eight cycles after all of these hold: it
is out of reset and done with its init sweep, it sees no ring reset, and it
has seen ``ring_up`` low since its own reset. Its FIFO ends are clear while
``clk_up`` is low or a ring reset is seen. The last condition is the
handshake. After a ``clk`` reset the ring side sees ``clk_up`` fall, drops
the link, lets a FETCH in progress finish, clears its ends and drops
``ring_up``, and only then can ``clk_up`` rise again. A reset too short for
any ``ring_clk`` edge thus still empties both ends, because ``clk_up`` stays
low until the ring side has answered.

The command FIFO's read end on the ``clk`` side is cleared at the first edge
in reset, so no command queued before the reset is started. The response
FIFO's write end keeps its pointer and storage until the ``clk`` side has
seen ``ring_up`` low, because a cleared pointer would show the ring side a
changed write pointer, and it would take an old entry as a new response. No
response is written meanwhile. A FETCH whose header arrives in the few
cycles before the ring side sees the reset therefore returns the oldest
response waiting at the reset, unchanged, or BUSY, and a FETCH already in
progress ends with its data.

A ring reset clears the ring side's ends. The ``clk`` side sees ``ring_rst``
within three cycles and clears its ends at once, before the ring pointers
change. The ring side clears its pointers one ``ring_clk`` cycle after
``ring_rst`` rises, and its storage at the first edge in reset, so the
``clk`` side reads no command word that is being cleared. ``clk_up`` then
falls for at least eight ``clk`` cycles, which the ring side sees after its
reset, so the ring side never links on a ready flag older than its reset.
These two margins rest on the stated clock ratio (``clk`` four times
``ring_clk``).

So every command that was queued but not started, and every response, is
lost with either reset, as the interface specification states. That
includes a command whose frame was TAKEN but had not ended when the link
fell. Frames for this node return BUSY until the link is up again, about 11
``ring_clk`` cycles after ``ring_rst`` falls or after the init sweep ends:
two synchronizers, eight ``clk`` cycles of settling and eight ``ring_clk``
cycles of settling. A command already started on the ``clk`` side runs to
its end across a ring reset, and its response is then dropped.

Commands
~~~~~~~~

``cmd_ctrl`` takes one command at a time from the FIFO and finishes it before
the next:

- INSTALL: an ``ACC_INSTALL`` access with the eight words as the context word.
  At its ``acc_done`` the ACK-pending bit of the index is cleared, then
  ``rel_req`` is held until ``rel_done``.
- FLUSH: an ``ACC_CLEAR`` access. At its ``acc_done`` the bit is cleared and
  ``acc_done_word`` is kept, then the release follows as for INSTALL, and the
  word is queued as the response only after ``rel_done``. A FLUSH response in
  the queue thus means that the parked entries of that index are already on
  their way to ``m_punt``.
- WRITE_REG and READ_REG: one cycle. A read queues the register in word 1 and
  zeros in words 2 to 8, with the command's index and tag.

The ACK-pending bit is cleared at ``acc_done`` rather than after the
release, because a segment that commits after the install may set it again,
and a late clear would lose that ACK request. A response waits for room in its
FIFO, and later commands wait behind it; the ACK timer does not. Without a
link the response is dropped instead, so no command waits for a ring that is
in reset.

Registers are reset by ``rst`` alone, so they keep their values through a
ring reset.

Registers: writes take only the bits the register has (a write of
``32'hFFFFFFFF`` to ``ACK_THRESHOLD`` reads back ``32'hFF``). ``PARK_DROPS``
counts ``res_valid`` with ``res_route`` PARK and ``res_good`` low, one cycle
after the resolution, and wraps at 2^16. A write to ``ACK_TICK`` restarts the
tick counter.

Context accesses
~~~~~~~~~~~~~~~~

One access is outstanding at a time, from ``acc_req`` until its ``acc_done``.
When both the command controller and the scanner want the port, they take
turns. ``acc_wdata`` is the command's data register, which holds still while
an install waits for its grant; it has no meaning for the other two ops.

ACK-pending map and timer
~~~~~~~~~~~~~~~~~~~~~~~~~

Updates from ``am_*`` and the install and flush clears are registered once and
then applied, one of each per cycle, so that each fans out to the 1,024 bits
from a flip-flop. Within one cycle a set of a bit wins over a clear of the same
bit. Each 32-bit word has its own clock gate, enabled by ``rst`` or an update
of that word.

The tick counter loads ``ACK_TICK`` and counts down, ticking every
``ACK_TICK`` cycles; the first tick comes ``ACK_TICK`` + 1 cycles after a write.
A tick starts a scan if none is running. The scan reads word 0 to word 31 in
turn, two cycles a word, into a pending mask, and offers the lowest pending
bit for an ``ACC_TIMER`` access. A bit leaves the mask when the access
requester takes it, when the map bit is cleared meanwhile, or as soon as a
clear of it is on its way to the map, at an update port or in the update
registers; so no index is requested twice in one scan, and, with one access
outstanding, never before its earlier access is done. An install's or
flush's clear reaches the map two edges after ``acc_done``, and the command
controller frees the access port one edge after it: the mask has dropped the
bit by then, so the timer never reads a connection after a command that
cleared its bit. A bit set in a word the scan has passed waits for the next
scan. An empty scan takes 64 cycles. While ``ACK_TICK`` is 0 the scanner
offers nothing and a running scan ends; the one timer access that the
requester may have taken before the write still runs.

Context path
------------

The context path (``rx_pipe``) carries every beat from R0 to R10 and every
slot from R1 to R6. A slot is the context work that enters R1 at one
advancing edge. It has two lanes: the descriptor lane, for the descriptor
that enters R1 at that edge, and the access lane, for a context access
granted at that edge. Either lane or both may be used, and when both are,
they are on different banks. Beats and slots move together on ``adv``, so a
descriptor and its slot are always at the same stage, and the slot reads the
descriptor's fields from the beat register beside it. Two slots are never in
adjacent stages, and this fact carries most of the rules below. Since at
most one access is outstanding, the access lane takes its index, op and
data from the registers loaded at the grant (``held_index``, ``held_op``,
``held_wdata``), which hold until the access is done.

Input and slot pacing
~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` is a flip-flop loaded with ``init_done & ~stall_next``, less
the two pacing conditions below as they stand after the coming edge, so it is
high only in cycles in which ``adv`` is high. The descriptor is the first
beat after reset or after a beat with ``tlast``. When a descriptor is also the
last beat, tready stays low until the next advancing edge has moved it out
of R0, so the next descriptor enters R1 two advancing edges later.
Because the ready flip-flop has a synchronous reset, it falls at the first
edge in reset, one cycle after ``rst`` rises.

An access is granted at an advancing edge when no access is outstanding
(one at a time, from the grant to ``acc_done``) and it can go in one of two
ways. ``acc_op``, ``acc_index`` and ``acc_wdata`` are registered at the
grant.

Paired, in the access lane of the descriptor's slot, when R0 holds a
descriptor whose bank differs from the access's bank. The descriptor's bank
is bits 1:0 of its index, which the hash forms from the R0 register as an
XOR of twelve bits each, so the grant is decided in the cycle before the
descriptor enters R1.

Alone, in a slot of its own, when all of these hold:

- no slot entered R1 at the previous advancing edge, and R0 holds no
  descriptor;
- the beat taken at that edge can't be a descriptor: tready is low, or the
  current segment's last beat has not been taken yet;
- the current segment, if its last beat has not been taken yet, is on
  another index.

The last rule is how the context path applies "a ring or timer access waits
while a segment on that index awaits its verdict". A segment whose last beat
was taken before the grant edge has its verdict registered at R3 no later
than the access reaches R3, so its commit is forwarded to the access's
compare and no commit of it can land after the access's write. A segment
whose last beat is still to come is the only one that could commit late,
and the access waits for it. A paired access needs no such test: the only
segment whose last beat can still be missing is the one whose descriptor is
in R0, and the access is on another bank, so on another index. Every earlier
segment has its last beat at R1 or beyond, one stage further on than for an
access alone.

A waiting access gets a descriptor position of its own in two cases: at once
when no beat was taken in the current cycle (the input is idle), and after
16 counted cycles of waiting. tready is then low at the next segment
boundary until the grant. A cycle counts when the pipeline advances, the
access is not granted and no access is outstanding, and either no segment is
open on the access's index (the descriptor in R0 is the open one when it is
not also the last beat) or a descriptor has already entered R1 without the
access since it began to wait. So the count runs only while the access could
have gone in but found neither a free slot nor a descriptor on another bank,
and waiting for a segment of its own index that was open before it counts
only after a descriptor has passed it over. With connections on all four
banks a paired grant comes within a few descriptors, and the back-to-back
minimum-size stream loses no slot to accesses; in a stream of full-size
segments an access on the open segment's index rides with the next
descriptor when that is on another bank, or goes alone during the next
segment's payload. In the worst case, with every descriptor on the access's
bank, the 16 counted cycles end in one descriptor position given up, the
bounded loss that the architecture allows for that case. Without the
passed-over rule, an access on the index of back-to-back segments of one
connection would count one cycle per segment and wait up to 16 segments;
with it, it gets in at the end of the segment after the one it waited for.

Checksum
~~~~~~~~

``csum`` sums the masked big-endian words in three steps: four 18-bit group
sums at R1, the 20-bit beat sum at R2, and at R3 the accumulator, which takes
``hdr_sum`` on the descriptor and adds the beat sum's two halves with a
one's-complement carry-save stage and an end-around-carry adder. The verdict
tests the carry-save pair for a sum of ``16'hFFFF`` without waiting for the
adder. The length check counts payload beats down from
``ceil(payload_len / 32)`` at R2 and compares the last beat's ``tkeep`` with
the mask that ``payload_len`` gives. A descriptor that is also the last beat
is good when ``payload_len`` is 0 and ``hdr_sum`` is ``16'hFFFF``.

The verdict belongs to the newest descriptor at R3 or beyond. At most one
slot waits for a verdict at any time, since a segment's verdict is
registered before the next descriptor reaches R3, and that slot takes the
verdict as it moves on.

Context table schedule
~~~~~~~~~~~~~~~~~~~~~~

Each lane of a slot issues its read at the slot's R2 to R3 edge, which is
always an advancing edge, from the R2 address register (the descriptor
lane) or ``held_index`` (the access lane). The macro output is captured at
the next edge into that lane's read register whether or not the pipeline
advances; the register is free then, since the stage after the slot holds no
slot. The two reads of a slot go to different banks, so a bank still sees at
most one read per two advancing edges. Each bank takes, at each edge, the
first of:

=====  ===============================================================
Order  Access
=====  ===============================================================
1      the read of a lane of the R2 slot, unless its index matches a
       waiting R6 write of either lane
2      the write of the descriptor lane's R6 word
3      the write of the access lane's R6 word
4      the write of the late-verdict word
=====  ===============================================================

A read that matches a waiting R6 write is not sent to the macro: the lane's
read register takes that R6 word at the next edge instead. A read that
matches a pending late-verdict write goes to the macro, and the compare
takes the late-verdict word. Both R6 registers load at every slot, so they
always hold the two lanes of the newest slot past R5, on two different
banks. Each R6 write therefore finds its cycle before R6 is loaded again,
because no two consecutive edges both carry a read and the other lane's
write is on another bank; an assertion in ``ctx_update`` reports an R6 load
while either write still waits. During the init sweep every bank writes zero
at addresses 0 to 255, and no slot enters R1 until ``init_done``.

Each lane's compare at R4 takes, in this order, the descriptor lane's R6
word if it committed on the lane's index, the access lane's R6 word if it is
on the lane's index, the late-verdict word if it committed on the same index
and no later commit replaced it, and the lane's read register. The two R6
words are on different banks, so at most one of them matches. A write that
lands in a bank after a lane's read was issued and before its compare is
always one of these: an R6 word still in its register, since only the slot
two edges ahead can reload R6 and its words are then the newer ones, or the
late-verdict word.

Update and commit
~~~~~~~~~~~~~~~~~

R5 holds the outcome and the compared context word of each lane; the new
words are computed from them and registered at R6 for every slot. The
descriptor lane takes ``ack`` and ``window`` into ``snd_una`` and
``snd_wnd`` only when the 32-bit difference ``ack - snd_una`` has bit 31
clear, so a reordered older ACK leaves both unchanged; it moves ``rcv_nxt``
and counts the segment only when ``payload_len`` is over zero. A
delivered segment whose verdict is known by the R5 to R6 edge commits at R6
(writes, and sends its ACK request and ACK-pending update in R6's first
cycle). One whose verdict comes later is also copied into the late-verdict
register and commits in the cycle the verdict shows, if good. An access
always commits at R6, and ``acc_done`` pulses in R6's first cycle with the
access lane's word. A commit at R6 of either lane on the late-verdict word's
index cancels that word's write and its forwarding, because the newer word
already contains it.

ACK requests and ACK-pending updates come from three sources: the
descriptor lane's R6 commit, the access lane's R6 word (``ACC_TIMER`` only)
and the late-verdict commit. The ports carry one of each per cycle, so a
one-entry queue in ``ctx_update`` takes the second of two events that fall
in one cycle and sends it in the next cycle, before anything else. One entry
is enough:

- A late commit never falls in the cycle of a descriptor lane's R6 commit.
  When the verdict of the late segment shows, its last beat is at R3, so
  every descriptor behind it is at R2 or before, and the late segment itself
  made no commit at R6.
- Two accesses' R6 cycles are at least six cycles apart, since the next
  access is granted after ``acc_done`` at the earliest and then needs five
  advancing edges to R6.
- So two events in one cycle are a descriptor and the access paired with it,
  or an access alone and a late commit, and three never fall together. In
  the next cycle there is no event: no other access, no slot at R6 (slots
  are two advancing edges apart), and no late commit, which would need a
  segment whose last beat reaches R3 while a descriptor behind it is at R6,
  or a second late segment one cycle after the first's last beat.

The two events of one cycle are always for different connections: the lanes
of a slot are on different banks, and an access on the late segment's index
is granted only after its last beat was taken, so it reaches R6 at least
three cycles after that verdict. The access lane's event goes out first and
the descriptor's waits; beside a late commit the access's waits. A held
event leaves before the next commit of its connection (two advancing edges
later at the earliest) and before the ``acc_done`` of an install or flush of
its index, so ACK requests and ACK-pending updates of one connection leave
in the order of their triggers and never stall the pipeline. Assertions in
``ctx_update`` report three events in a cycle, an event while the queue is
full, and two events of one connection in one cycle. ``am_*`` pulses for
data commits and ``ACC_TIMER`` accesses only; the ACK-pending bit of an
install or flush is cleared in ``ctrl_path``.

Resolutions are sent in the cycle ``dec_valid`` is high when the verdict is
known by then, else in the cycle the verdict shows. Either way the next
segment's lookup results have not yet been registered.

Late-verdict write
~~~~~~~~~~~~~~~~~~

The late-verdict write has the lowest priority in its bank, and when one bank
carries a read and an R6 write every two cycles it can wait several cycles.
Reads in that time are correct, since the compare forwards the late-verdict
word while it is the newest on its index. The register must be written
before the next late-verdict segment loads it. That segment has at least four
payload beats, during which no descriptor slot enters, and the late segment
before it made no R6 write. Between the verdict and the next load the bank
sees at most the one read of the next late segment's slot (its two lanes are
on different banks) and the R6 write of one access, since at most one is
outstanding, so it has at least two free cycles. This is an argument, not a
proof: an assertion in ``ctx_update`` reports a load while the write still
waits, and the unit testbench has not seen it fire, including a run with
five connections in one bank at full rate.

Changes after release 1.0
-------------------------

Release 1.0 signed off both revisions with a strip of 34 rows and the ACK
rules above. Two changes follow, each in a release of its own, and the
released configurations stay buildable.

Strip height (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip is given to the flow as a whole number of rows, 37 (9.99 um),
the fewest at which the strip revision starts at 48 %. The strip
revision's die is 294.84 x 137.43 um. North pins move down with the edge and
keep their order, and west, east and south pins keep their exact places: the
side pins' top is a fixed figure of the pin plan, 136.206 um, and the pin
comparison holds every side pin 1.0 um below the strip revision's north
edge. The netlist, limits, bench and macro row do not change, and neither
does the base revision. The floorplan document derives the row count.

Immediate ACK requests at a gap (release 1.2, an ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block parks an out-of-order segment and asks for an ACK only by count or
by timer, so a sender behind it sees no duplicate ACK and recovers a lost
segment only at its retransmission timeout. TCP's receiver rules (RFC 5681,
section 4.2) ask for an immediate ACK when an out-of-order segment arrives
and when a segment fills all or part of a gap. The change adds reason 3
``GAP`` to the ACK request word, sent only while ``ACK_THRESHOLD`` is not
zero:

- a PARK with a good verdict requests an ACK with ``rcv_nxt`` and
  ``rcv_wnd`` as prediction read them, and changes neither the context nor
  ``ack_count`` nor the ACK-pending bit;
- a DELIVER with a good verdict and payload, on a connection that had a
  parked entry at prediction, requests with reason ``GAP`` whatever
  ``ack_count`` is, carries the new ``rcv_nxt`` and clears ``ack_count`` and
  the ACK-pending bit as a COUNT request does;
- a PARK with a bad verdict, a PUNT and a DELIVER with nothing parked behave
  as before.

A PARK's request leaves through the event slot that the segment would use as
a DELIVER. In the R6 lane a good PARK whose verdict is known there sets the
descriptor lane's forward flag: its R6 word, which for a PARK is the context
exactly as read (``rcv_nxt``, ``ack_count``, ``snd_una`` and ``snd_wnd``
unchanged), is forwarded to later compares on its index and is not
written. In the late-verdict lane a PARK carries the event only, with no
write and no forward. The first form of this change had the R6 lane carry
the event only too, which needs a flip-flop more; forwarding is safe because
the word equals the context and the macro, and every later slot reloads R6
before it can commit (design review, section "Changes after release 1.0",
DR-34). Whether a segment's connection has parked data is looked up with
the tracker at R2 to R4 (``lk_parked``) and held at R5 (``dec_parked``),
which stays valid at R6 and at a late verdict since the next descriptor is
always behind. These are the change's two new flip-flops. The interface
specification gives the rules in full.

The change is made as an ECO on the routed databases of the released
revisions (the strip's of release 1.1): the RTL and bench changes are
patches in ``eco/`` that make applies to a copy, and a script adds the
logic to each database. Its new flip-flops are scan flip-flops in the
nearest ``clk`` chain of their clock gate, no placed cell moves, and the
rows are filled again after an incremental route. The levels
``lapua_toe_eco`` and ``lapua_toe_strip_eco`` have sign-off configurations
of their own.

Clock tree of both revisions (flow generation 1.3, not released)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 left the top of the ``clk`` tree to the tree builder, which sets
it at the centre of the sinks. Three rows less moved that centre east in the
strip revision, the wire from the pin got a buffer at the corner of the east
block, and the strip's tree came out 8 to 11 buffers deep against the base's
6 to 7, its registers clocked about 80 ps later at SS, with 5,331 HB cells
against the base's 3,676. Separately, the routing stage and the ECO script
freed the HB delay cells before their setup repair, so rebuffering placed
them as buffers on setup paths.

- The top of the ``clk`` tree is designed. The clock stage places the root
  buffer (``BUFx24``) at the foot of the band above the middle channel
  between the macro groups, where the pin's wire comes up the channel that
  takes no cells, at a point derived from the floorplan's figures, the same
  in both revisions. The builder builds one tree under it over every sink,
  gated or not, so that one net is balanced as a whole: for the build, the
  clock is taken from the root's output, and the builder is not given a
  root buffer of its own. No first-level drivers by region are placed. The
  port's net gets the builder's non-default rule, as the builder's own top
  net had it in release 1.1.
- The SRAM clock schedule (each SRAM 20 ps ahead of its launching registers
  at FF) stays, but its search for a higher net stops below the root: the
  port's net and the root's net are never offered to a twin, and the stage
  stops if a twin would hang on one. Twins hung at their SRAM's pins loaded
  the nets they tapped after the builder had balanced them (up to six on
  one band-west net, its registers 13 ps later), so a twin may also stand at
  the driver of the net it taps, or stay at its pin on a feeder (a copy of
  that driver beside it, fed from the net above); such trials are taken
  where they bring the SRAM within 5 ps of the schedule, and the drivers of
  nets still tapped are sized back toward their registers' arrival.
  ``ring_clk`` keeps a tree from its port, built in the same call; its root
  buffer is the builder's choice (``BUFx8`` and ``BUFx4`` in place of
  ``BUFx24``), and its registers come about 4 and 6 ps later at SS.
- HB delay cells serve only the hold repair, at every stage of the flow and
  in the ECO script: setup and electrical repair run with them on the
  don't-use list, in calls of their own. Each stage records every HB cell
  with the call that placed it, and the layout target check fails on one
  placed by a setup or electrical repair. The routed repair runs a call
  without hold repair, then a hold call whose own setup moves are held to
  threshold swaps, which cannot make an HB cell; the ECO's repair runs
  electrical repair, setup repair and hold repair in three calls.
- The routing stage's setup repair aims at 40 ps and the routed repair's at
  50 ps (5 ps in release 1.1), so that sign-off setup at SS reaches release
  1.1's base figure on both revisions: sign-off read 7.7 ps above the flow
  on release 1.1's base and 2.6 ps below it on its strip.
- The base's layout changes with its tree, so all four levels are laid out
  again: base and strip from the frozen netlist with release 1.1's pins,
  outline, macro row and supply grid, then the GAP ECO on the new layouts.
  Netlist, limits, bench and the ECO patches do not change.
- Until a release takes them, the designed top and the HB rule sit behind
  the flow's generation setting (``FLOW_GENERATION=1.3``); the default
  (1.1) is the released flow, which built release 2.0's layouts and, on
  the RTL of their commits, rebuilds release 1.1's layouts and release
  1.2's ECO levels byte for byte.

The aims, measured by the flow on the routed layouts of both revisions, and
their results are in the design review (DR-35 to DR-39) and the run record
of the change.
