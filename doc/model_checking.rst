Model checking
==============

Two parts of Lapua-TOE carry ordering and replay rules that are easy to get
wrong and hard to reach with a testbench: the register ring, where commands,
BUSY resends, responses and resets meet, and the context update pipeline,
where a segment reads the context at R4 and writes it at R6 or later, beside
the tracker, the drain and the releases. We describe both in Murphi and check
them exhaustively with rumur at the smallest sizes at which requests collide.
The models come from the interface specification and the design plan. The
release and age-out rules of the pipeline model, which changed with the
owed-entry releases, were also read off the tracker and replay engine RTL
(``ooo_track``, ``drain``), see "The models and the owed-entry releases".

Running the models
------------------

``make model`` runs them (the target is in ``model/murphi/model.mk``, which
also runs alone as ``make -f model/murphi/model.mk model``). It is not part of
CI. For each run, make copies the
model to ``build/murphi/`` with the run's constants changed by ``sed``,
generates C with rumur (4 threads), compiles it with ``cc -O2 -mcx16`` and
runs it under a five-minute time-out. There are two kinds of run:

- Pass runs check the rules as the specification states them, plus the
  fixes proposed below. They must end in "No error found".
- Broken-rule runs each switch off one rule, so that one check has to fail.
  They must end in that check's own message. A time-out, another error or a
  pass fails the run. This shows that every check the models make can fail.

The last line of each run goes to ``build/murphi/NAME.run``, and the full log,
with the counterexample trace where there is one, to ``build/murphi/NAME.log``.
The rumur package of the build machine is 2025.02.02.

Ring model
----------

``model/murphi/ring.m`` holds one firmware master, this node and the next node
on the ring, with frames in flight in both directions. A frame is a record
(op, status, hop, command number, firmware epoch). The node decides the status
when the header arrives and, for a TAKEN command, reserves a place in the
command queue then. The command enters the queue with the last word. Both
queues are asynchronous FIFOs. Each pointer crossing is a separate step, so the
ring side counts a freed place only once the read pointer has crossed, and the
``clk`` side sees a command only once the write pointer has. The ``clk`` side
runs the init sweep, then takes one command at a time. A command that makes a
response (FLUSH here) starts only when the response queue has room. FETCH
takes the oldest response at its header.

Firmware has three commands, each INSTALL or FLUSH (all eight mixes are
checked). It resends every BUSY frame, sends FETCH while it is owed a
response, sends one frame for the next node and one with an unlisted op, and
may reset the block once, when no frame of its own is in flight. After a reset
it starts its list again.

Checks:

- A frame comes back with a status its sender expects: TAKEN or BUSY for a
  command or FETCH, REJECTED for the unlisted op, TAKEN by the next node for
  the frame with ``hop`` 1. A NEW frame coming back is an error.
- No command is carried out twice or ahead of an earlier command of the list,
  and a command sent before a reset is never carried out after it.
- Every command that came back TAKEN is carried out or still queued.
- FETCH returns responses in command order, never one from before a reset.
- Neither queue overflows.
- From every state, a state is reachable in which every command is TAKEN and
  every response fetched (rumur liveness), and no state is without a
  successor.

Pipeline model
--------------

``model/murphi/pipeline.m`` takes one rule firing per ``clk`` cycle. The input
offers at most one descriptor per cycle, with the index, a sequence number of
0, 1 or 2 past the current ``rcv_nxt``, one or six payload beats and a good or
bad checksum. Sequence numbers are modulo 8, the window is 3, and every
segment is one sequence unit long. These parts are modelled as the design plan
states them:

- Slots in R0 to R11, at least two advancing edges apart, with descriptors
  needing R0 free of the previous segment's beats. A ring or timer access
  enters R1 only when the spacing allows and no segment of its index is
  waiting for its verdict. After waiting two cycles it takes the next
  descriptor slot (16 cycles in the design).
- One context bank holding both indices. A slot's read is issued at R2 unless
  the index hits the forwarding register or a posted write. There are two
  posted-write entries, merged by index. A posted write goes to the bank in a
  cycle without a read.
- The compare at R4, the outcome at R5 and the new word at R6. The verdict
  shows in the cycle after the last beat enters R3, and a DELIVER commits at
  R6 or at that verdict, whichever is later.
- A two-entry tracker. The R3 lookup sees the resolutions shown in the same
  cycle, and while the pipeline is stopped the slot at R4 is looked up again
  in every cycle. PARK reserves an entry at R5, and a good resolution makes
  it valid. The payload counts as written when the last beat leaves R10.
- The drain of the claimed run behind a good gap filler, one entry per stalled
  cycle.
- One command, either a FLUSH (``ACC_CLEAR``, its release, then
  ``ACC_INSTALL`` at the read-back ``rcv_nxt`` and the install's own release)
  or an INSTALL of a connection in use, and one timer access.
- The owed-entry releases. While a FLUSH's or INSTALL's access is at R4, every
  entry of its index becomes owed. Lookups leave owed entries out of the run
  hit, and a run never joins owed and other entries, so only a gap filler
  predicted before the write can claim an owed entry. A release job sends,
  one per stalled cycle, the owed entries that are written, not claimed and
  not in the run of an unresolved gap filler. Claimed owed entries leave in
  their drains. The release completes, without stopping the pipeline, when no
  owed entry is left, and entries parked after the write stay parked.
- Age-out of any valid entry that is not claimed, not owed, written, and not
  in the run that an unresolved gap filler will claim. It does not wait for
  other segments of the connection. A release job that could start goes
  first.

The context word is reduced to ``fast_path`` and ``rcv_nxt``. Beside the
design, the model keeps a reference context that takes each decided write in
slot order, and the end of the bytes delivered for each index.

Checks:

- The word used at R4 equals the reference, and no earlier writer of the index
  is still undecided (every context reader sees every earlier writer).
- Every byte is delivered once and in order. A good delivered segment or a
  drained entry must start at the end of the bytes delivered so far.
- At rest, ``rcv_nxt`` equals the end of the delivered bytes (DR-1), and the
  bank with its posted writes equals the reference.
- At rest, no valid entry starts at ``rcv_nxt`` (no stranded entry, DR-2) and
  no claimed entry is left.
- A drain sends exactly the run that its gap filler claimed, in sequence
  order (DR-3 shows up here when the claim ignores the verdict).
- A commit is never older than a write already made to its index (DR-5). A
  write marks every older slot of that index with a commit still pending.
- A release never frees a claimed entry (DR-6). No drain, release or age-out
  reads a slot before its payload is written.
- Beside the owed flag, the model marks each segment, and the entry it parks,
  as predicted before or after the open command's write. A release never
  sends an entry parked after the write, and a claim takes an owed entry only
  for a gap filler predicted before the write.
- An aged entry is never owed. A run hit used at R4 is still the run that the
  lookup found.
- At rest, no owed entry is left, so every release has completed with all
  that it owed sent or drained.
- The posted writes and the slot table never overflow, and no slot leaves with
  its commit undecided.
- Deadlock: once every budget is spent, the model starts over from reset, so a
  state whose every rule leaves it unchanged is a deadlock (rumur
  ``stuttering``). The access-sized run also proves that rest is reachable
  from every state, and rest includes a completed release.

Two sizes are run. A first run with two indices, four segments and both
accesses had explored 52 million states when the five-minute limit stopped it,
so the model is split:

=======================  ===========================================================
Run                      Size
=======================  ===========================================================
``pipeline_segments``    one index, five segments, no ring or timer access
``pipeline_access``      two indices in one bank, two segments, one FLUSH with its
                         install or one INSTALL, one timer access
=======================  ===========================================================

Results
-------

From the ``make model`` run of 2026-12-23 on the build machine, 4 threads,
on the model with the owed-entry releases. The whole target took 10 min 19 s,
most of it compiling the 21 verifiers. The time below is the verifier's own. A
broken-rule run stops at its first error, and since rumur's threads reach it
in a different order each time, its state count changes from run to run.

==================================  ===================  ==========  ===========  =====
Run                                 Result               States      Rules fired  Time
==================================  ===================  ==========  ===========  =====
``ring``                            no error             223,920     752,536      3 s
``pipeline_segments``               no error             7,239,749   13,739,360   76 s
``pipeline_access``                 no error             2,362,561   3,650,721    151 s
``ring_window2``                    counterexample (F5)  2,789       5,474        0 s
``ring_late_fetch``                 counterexample (F6)  51,200      156,656      0 s
``ring_reset_in_flight``            counterexample (F7)  2,084       4,063        0 s
``pipeline_r6_only``                counterexample (F1)  3,648       3,647        0 s
``pipeline_retained_r6``            counterexample (F2)  153,429     174,975      1 s
``pipeline_early_release``          counterexample (F3)  59,235      66,555       0 s
``pipeline_no_run_advance``         counterexample       707,208     827,784      5 s
``pipeline_park_behind_drain``      counterexample       132,380     155,277      1 s
``pipeline_claim_on_bad``           counterexample       2,433,035   3,659,625    21 s
``pipeline_access_no_wait``         counterexample       102,603     113,106      0 s
``pipeline_flush_no_wait``          counterexample       637,282     849,070      3 s
``pipeline_no_lookup_again``        counterexample       69,099      75,901       0 s
``pipeline_owed_at_write``          counterexample       992,990     1,419,294    5 s
``pipeline_release_stuck``          counterexample       666,759     864,718      3 s
``pipeline_release_not_owed``       counterexample       507,338     681,540      2 s
``pipeline_release_done_early``     counterexample       58,550      67,056       0 s
``pipeline_age_owed``               counterexample       11,759      12,757       0 s
``pipeline_age_protected``          counterexample       22,104      24,392       0 s
==================================  ===================  ==========  ===========  =====

``pipeline_access`` is the run nearest its time limit. It took 151 s here, and
143 to 195 s in three earlier runs of that day on versions of the model that
differ from this one only in checks, with the same state count, so it uses up
to two thirds of the five minutes. All but about 16 s of it is the liveness
proof, which runs on one thread. After this run, each broken-rule verifier was
run 12 more times, and each ended in its own check every time.

Before the model was changed, the target was run twice on the unchanged model
on 2026-12-23, the second time with ``make -k``. Both runs gave the states and
rules of the pass runs of 2026-12-19 (``ring`` 223,920 states and 752,536
rules, ``pipeline_segments`` 6,349,863 and 11,401,492, ``pipeline_access``
1,399,094 and 2,096,663, in 62 to 109 s). In the first run,
``pipeline_access_no_wait`` ended in "release reads a slot before its payload
is written" instead of its own check, so the target failed. Of six further
runs of that verifier, five ended in its own check and one in "release of an
entry claimed by a drain". Without the access wait, an entry of the index
could become valid or claimed after that model's release had started, and that
release took every entry of the index it found. In the second run every run
ended as expected. With the current release, which sends only written and
unclaimed entries, those two checks are reached only with their own rules
switched off. While the model was being changed,
``pipeline_release_done_early`` once ended in "no parked entry stranded at
rcv_nxt", since an owed entry left over can also be stranded, so the check for
owed entries at rest now comes first.

The models and the owed-entry releases
--------------------------------------

Since the run of 2026-12-23, ``model/murphi/pipeline.m`` encodes the release
and age-out rules of the owed-entry releases, as the tracker and replay engine
RTL carry them out and the design plan states them (sections "Releases for
flush and install" and "Ageing"). The earlier rules are no longer in the
model. Age-out does not wait for the other segments of the connection, and a
release neither waits for the drains of its connection nor frees every entry
of the index that it finds. The checks on the new rules rest on the
before-or-after mark of each segment and entry, which the model keeps apart
from the owed flag, so they do not take the rule they check for granted.

These simplifications remain:

- An INSTALL on its own writes back the ``rcv_nxt`` it finds at R4, with
  ``fast_path`` set, so that the delivered-byte checks hold across it. An
  INSTALL that moves ``rcv_nxt`` is checked only at the end of a FLUSH, and
  nothing is owed to that one, since every segment behind the ``ACC_CLEAR``
  is punted.
- One command a run. A release that meets entries parked after an earlier
  command's write, and two commands of one index in flight, are not checked.
- An access has a slot of its own, two advancing edges behind the slot
  ahead. The tracker's marking of an entry allocated in the cycle of the mark
  and the paired access (in the slot of a descriptor on another bank) are
  therefore not exercised. An owed entry that is allocated but not yet valid
  is never reached either, since an access waits for the verdicts of its
  index (a probe that forbids it held over the access-sized state space).
- Runs are computed from the entries. A run ends where an owed entry meets
  one that is not owed, which stands for the rule that the two never join.
- Release and age jobs start in a cycle of free choice, which stands for the
  wait for ``m_punt`` to be between segments. A release completes at the end
  of a cycle in which no owed entry is left. The one-cycle delay before the
  replay engine counts a request is not modelled.
- The model protects the run of every gap filler with a run hit that is not
  yet resolved, including one whose resolution comes with its outcome. The
  design protects a gap filler with a late verdict through ``claim_wait``, and
  one resolved with its outcome through the search's wait for settled
  outcomes. The release's own protection test never decides anything in the
  model, since the access waits for the verdicts of its index, so every gap
  filler of the index is resolved before its release opens (a probe that
  forbids a protected owed entry while a release is open held).
- The lookup counts a claimed entry for overlap, and the design leaves it
  out. A segment at a claimed entry's sequence number is behind ``rcv_nxt``
  at R4 and punted either way (a probe at R4 held in both sizes), and the
  model keeps no punt codes.

The probes named here were run once on 2026-12-23, each on a copy of the model
with one invariant or assert added, and are not part of ``make model``.
Others, each seen to fail on the access-sized model, showed that the pass run
reaches the cases that the new rules are about: a written entry parked after
the write while the release is open, a release job running beside such an
entry, an owed entry claimed by an earlier gap filler, a protected entry, an
INSTALL's release that sends an owed entry, a release or an age-out while a
later segment of the connection is between R3 and R5 or has an outcome still
to resolve (the age-out also in the segment-only size), and rest after an
INSTALL with an entry still parked.

What the models leave out
-------------------------

- The ACK side: ``ack_count``, the threshold, the ACK-pending map and the ACK
  request queue. A timer access is a write of the word it read, so the models
  check its order but not ACK contents.
- East backpressure, the skid buffers and the one-cycle delay of the
  registered stall. A drain or release stops the pipeline in the next cycle,
  and a replayed segment takes one cycle.
- Segment lengths in bytes, partial overlaps, and segments before ``rcv_nxt``
  or beyond the window (every generated sequence number is 0 to 2 past the
  reference ``rcv_nxt``). The hash, the NO_CONN tuple check and the other punt
  reasons, which never change the context, are left out too.
- Three of the four banks. The two indices share one bank, which is the
  worst case for the bank schedule. The 16-cycle access wait is cut to two.
- Age counters, ``AGE_LIMIT`` and ``AGE_SHIFT``. Age-out is a free choice
  among the entries that the age-out rule allows.
- The tracker's stored run ends. The model computes a run from the entries.
- In the ring: WRITE_REG and READ_REG (READ_REG queues a response like FLUSH),
  the ring words between header and last word, a reset of the ``ring_clk``
  side alone, and frames lost when the ring side is in reset.

Findings
--------

The pass runs check the fixes proposed in this section. Each finding gives the
trace from its broken-rule run, what it means for the specification, and the
bench test it should become. Traces are in ``build/murphi/NAME.log``.

F1: Context at R4 is stale when the forwarding register is the R6 register only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_r6_only``. Segment A (``rcv_nxt`` 0, one payload beat) is
delivered, and after one idle cycle segment B with the same sequence number
follows. B is three cycles behind A. B issues its read at R2 while A is at R5,
so it reads the old word (``rcv_nxt`` 0). A's write is posted at R6 and goes to
the bank while B is at R3. When B reaches R4, A is at R7 and R6 is empty, so
B's compare uses ``rcv_nxt`` 0 and B is delivered a second time. The design
plan (sections Pipeline and Context accesses) names the R6 register as the
forwarding path and lets a read skip the macro only on a hit at R2. It says
nothing of a write that lands between a slot's R2 and its R4.

Bench test: one connection. Segment A at ``rcv_nxt`` with one payload beat,
then an idle gap of 0, 1, 2 and 3 cycles, then (a) a retransmission of A with
a good checksum, which must be punted with WINDOW, and (b) the next in-order
segment, which must be delivered, not parked. After each case ``rcv_nxt`` must
equal the end of the delivered bytes.

F2: Keeping the last R6 word is not enough either
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_retained_r6``. Connection X on one index delivers a segment
with six payload beats, so its verdict comes after its R6. An access to the
other index in the same bank is granted during X's payload (in the trace, the
ACC_INSTALL that ends a flush of that index). Segment S on X follows right
after X's last beat. S issues its read at R2 in the cycle in which X's verdict
shows. X's commit is not posted yet, so S reads the old word. X's commit is
posted at that edge and written to the bank while S is at R3. The access
reaches R6 before S reaches R4 and replaces X's word in the forwarding
register, so S compares with the stale ``rcv_nxt``.

Proposed specification text (design plan, Context accesses): "A slot takes its
context word at R4 from, newest first, the forwarding register when the write
of its slot is decided, the posted write to its index, and its read data. Every
write into a context bank also replaces the read data of a slot of the same
index between R2 and R4. A commit that waited for its verdict is posted when
the verdict shows." The pass runs use this rule (``BYPASS`` 1).

Bench test: connections X and Y on two indices of one bank. X sends an
in-order segment of six or more payload beats with a good checksum, followed
at once by the next in-order segment S of X. An access to Y (a timer tick with
Y pending, or an INSTALL of Y) is placed during X's payload. Repeat with the
access at each cycle of X's payload. S must be delivered and ``rcv_nxt`` of X
must end at S's end.

F3: A release can read a payload slot before the parked segment is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_early_release``. Segment P parks with a good verdict. Its entry
becomes valid at its resolution (R5), while its beats are still in R5 to R10.
Age-out picks the entry at once and reads the slot before P's payload is
written. None of the exclusions of the plan of that time applied, since the
entry was not claimed and no segment of the connection was between R3 and an
unresolved outcome. The
trace is an age-out, but a flush can do the same: its ACC_CLEAR waits only for
P's verdict, so its release can start about five cycles later, when P's last
beat is near R9. The design plan (section Releases) and the interface
specification (Out-of-order tracker) do not cover this.

Proposed specification text (design plan, Releases): "An entry is released by
age-out, flush or install only after the last beat of its segment has been
written to the payload slot. A release waits for that without stopping the
pipeline." The pass runs use this rule.

Bench test: AGE_SHIFT 0 and AGE_LIMIT 1. First park and drain a segment in
every slot, so the slots hold known old data. Then park a two-beat segment P
with no gap filler after it. P must appear on ``m_punt`` with code AGED, with
its own descriptor and payload. Repeat with a FLUSH of P's index sent so that
its ACC_CLEAR follows P's verdict at once. P must then appear with code
FLUSHED and its own payload.

F4: A drain must send its own run, not every claimed entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This came from the first writing of the pipeline model, whose drain sent every
claimed entry of its connection. With ``rcv_nxt`` 0, entry [1] is parked. Gap
filler G [0] (six beats) claims it. Segment P [3] parks behind G, and segment
N [2] follows. N is delivered with a run hit on [3], and its resolution claims
[3] while G's drain is running and N waits in the stopped pipeline. A drain
that takes every claimed entry sends [3] before N. The design plan gives the
run's length (``lk_run_count``), so the specification holds if the drain sends
exactly that many entries. We propose to say so in the plan (section Beats or
Releases): "A drain sends the entries of its own run, ``lk_run_count`` of them.
A run claimed by a later segment of the same connection waits for that
segment." The model's drain now ends at its gap filler's run end.

Bench test: the sequence above. ``m_dlv`` must carry G, [1], N, [3] in that
order, and ``rcv_nxt`` must end at 4 (in units of the segment length).

F5: Ring commands are carried out in the order they are TAKEN, not sent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``ring_window2`` (firmware with two command frames in flight). Command 0
reaches the node during the init sweep and returns BUSY. Command 1, right
behind it, arrives after the sweep, is TAKEN and is carried out. Command 0 is
resent and carried out after command 1. A full command queue that empties
between the two frames has the same effect. With INSTALL then FLUSH of one
index, the flush would act before the install. The interface specification
(Register ring) says a TAKEN command "is carried out in order with every other
command", which firmware may read as the order of sending.

Proposed specification text (interface specification, Register ring):
"Commands are carried out in the order in which the node takes them. A BUSY
frame that firmware resends is carried out after every command taken before
it. Firmware that needs two commands in order sends the second only after the
first has returned TAKEN." The pass run uses a firmware with one command frame
in flight.

Bench test: during the init sweep, send INSTALL of index i and FLUSH of index
i back to back, timed so that the first returns BUSY and the second TAKEN.
Resend the first. The FLUSH response must show the word before the install,
and the connection must end up installed. Repeat with a full command queue in
place of the sweep.

F6: Firmware that fetches late can stop the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``ring_late_fetch`` (firmware sends all its commands before its first
FETCH). Three FLUSH commands: the first is carried out and its response fills
the response queue. The second is taken but cannot start without room for its
response, so it holds the command queue. The third returns BUSY for ever, and
firmware never fetches. The interface specification gives neither queue depth,
nor the rule that a command waits for response room, nor what firmware must do
to keep the ring moving.

Proposed specification text (interface specification, Register ring): the
depths of the command and response queues, and "A command that queues a
response starts only when the response queue has room. Firmware fetches
whenever a response is owed to it, or a BUSY command may stay BUSY." The model
uses depth 1 for both queues.

Bench test: send FLUSH commands without FETCH until one returns BUSY, and
count how many were taken (it must match the stated depths). Then send one
FETCH. The BUSY command must be taken when resent after that, and every
response must come back in command order.

F7: Frames in flight across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``ring_reset_in_flight`` (firmware resets the block with a frame in
flight). An INSTALL frame is on the ring when ``rst_n`` is asserted. It reaches
the node after the init sweep, is TAKEN and carried out, although firmware
started its list over at the reset and will send the INSTALL again. In the model's
reading of the reset, a command TAKEN just before it is also dropped with the
command queue, though its frame says TAKEN. The interface specification (Reset) says only that
waiting responses are lost.

Proposed specification text (interface specification, Reset): "A reset
discards the commands taken and not yet carried out, and the responses
waiting. A frame that reaches the node after the init sweep is handled like
any other. Firmware resets the block only with no frame of its own in flight,
or else waits for every such frame to return and treats a TAKEN status on it
as carried out after the reset." The pass run uses the first form.

Bench test: send an INSTALL frame and assert ``rst_n`` while the frame is
still upstream of the node. Sweep the reset time across the frame's passage.
A frame that returns TAKEN after the sweep must have taken effect (a segment
of that tuple is delivered). One that returns BUSY, or whose header reached the
node before the reset, must have left no trace (the segment is punted with
NO_CONN).

Rules that the models confirm
-----------------------------

Each rule below is stated in the design plan. With it switched off, the named
check fails in its broken-rule run, and with it on, the pass runs hold.

================================  ======  ==========================================
Run                               Review  Check that fails
================================  ======  ==========================================
``pipeline_no_run_advance``       DR-1    rcv_nxt equals the end of delivered bytes
``pipeline_park_behind_drain``    DR-2    no parked entry stranded at rcv_nxt
``pipeline_claim_on_bad``         DR-3    drain out of sequence order
``pipeline_access_no_wait``       DR-5    late commit overwrites a later write
``pipeline_flush_no_wait``        DR-6    release of an entry claimed by a drain
================================  ======  ==========================================

In ``pipeline_access_no_wait`` the check that a slot reads only after every
earlier commit of its index is decided is relaxed for accesses, so that the
run reaches the overwrite itself. For DR-6 the model now follows the
owed-entry release: the release leaves a claimed owed entry to its drain and
completes only once that drain has sent it. ``pipeline_flush_no_wait`` lets
the release take a claimed owed entry, and in its trace a gap filler
predicted before a FLUSH claims the entry that the FLUSH's release then
frees. The bench tests for these rules are the ones listed with each item in
the design review.

The rules of the owed-entry releases (design plan, "Releases for flush and
install", "Ageing" and "Lookup") each have a broken-rule run too:

==================================  ============================================  =======================================
Run                                 Rule switched off (what the run does)         Check that fails
==================================  ============================================  =======================================
``pipeline_owed_at_write``          entries become owed at the access's R4 (the   claim of an owed entry by a segment
                                    run marks them one cycle later, at the        predicted after the write
                                    write)
``pipeline_release_stuck``          a release job sends the owed entries that     deadlock (stuttering)
                                    it can (the run never starts one)
``pipeline_release_not_owed``       a release sends owed entries only (the run    release of an entry parked after the
                                    sends any entry of the index)                 write
``pipeline_release_done_early``     a release completes when no owed entry is     no owed entry left at rest
                                    left (the run completes once nothing can be
                                    sent)
``pipeline_age_owed``               age-out skips owed entries                    aged entry owed to a flush or install
``pipeline_age_protected``          age-out skips the run of an unresolved gap    claimed run differs from the committed
                                    filler                                        rcv_nxt
``pipeline_no_lookup_again``        the slot at R4 is looked up again while the   run hit on a run that has changed
                                    pipeline is stopped                           since its lookup
==================================  ============================================  =======================================

In the traces of the run of 2026-12-23, ``pipeline_owed_at_write`` delivers
a gap filler behind an INSTALL with a run hit on an entry parked before it,
because its lookup came in the cycle between the access's R4 and its write.
In ``pipeline_release_not_owed`` the release job starts only after a segment
parked behind an INSTALL has been written, and it sends that entry together
with the owed one. In ``pipeline_release_done_early`` the INSTALL's release
completes while its owed entry is not yet written, and the entry then stays,
left out of lookups and age-out. ``pipeline_age_owed`` ages an entry between
the FLUSH's mark at R4 and its write, where the release opens. In
``pipeline_age_protected`` and ``pipeline_no_lookup_again`` an entry of a run
ages out while a gap filler with a hit on that run waits for its resolution
or is at R4. The ``pipeline_age_protected`` trace uses a one-beat gap filler,
whose resolution the model shows one cycle after its outcome. In the design
that resolution comes with the outcome and the search's wait covers it, so
the trace stands for the late-verdict case that ``claim_wait`` protects.

These counterexamples have not been turned into bench tests. The bench's
directed release cases (commit 2b6a418) were written for the same rules from
sequences of their own, and whether they reach these traces has not been
checked.

Decisions made in writing the models
------------------------------------

- "Awaits its checksum verdict" (design plan, Context accesses) is taken to
  cover a segment of the index from R0 until its verdict shows, not only one
  past R6 with its commit pending.
- A resolution is seen by the R3 lookup in the same cycle. A commit, and the
  write it posts, is seen from the next cycle.
- The forwarding register also carries PUNT and PARK slots (their word is
  unchanged). Its word is used only once the slot's write is decided. For a
  bad verdict it supplies the old word.
- A segment counts as predicted after a command's write when it reaches R4
  after the command's access has. That is where it first sees the command's
  word.
- A release job stops the pipeline for one cycle per entry it sends, and one
  more to find nothing left. A release with nothing owed completes without
  stopping the pipeline.
- Only owed entries are sent, and an owed entry not yet written keeps the
  release open without holding back the others, as in the RTL and the design
  plan (sections "The ready flag", "Replay engine" and "Releases for flush
  and install").
- A reset of ``rst_n`` resets both sides together. The ``clk`` side alone is
  busy only during its init sweep.
- The ring side counts a freed command queue place only once the read pointer
  has crossed, and it takes a command only when it has seen the end of the
  sweep.
