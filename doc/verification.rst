Lapua-TOE verification
======================

The top-level testbench drives ``lapua_toe`` at its ports and checks every
output against a reference model written from the interface specification.
Nothing in the bench looks inside the design, so the same bench runs on the
RTL and on netlists. The one exception, ``tb/reset/whitebox.sv``, is not part
of the bench: it is added to the bench's file list only for a build of its
own (see Reset scenarios), since it reads signals inside the RTL.

Structure
---------

=========================  ===================================================
File                       Contents
=========================  ===================================================
``model/lapua_model_pkg``  reference model: hash, header prediction, context
                           update, tracker with run ends, checksum and length
                           verdict, replay format, ring commands and their
                           responses, ACK requests
``tb/lapua_tb_pkg``        stimulus builders: tuples steered to an index,
                           segments with a solved header sum, context words
``tb/lapua_toe_tb``        clocks, the two resets, west driver, east monitors
                           and scoreboard, ring driver and monitor, watchdog
``tb/lapua_toe_tests``     the runs, included into the bench
``tb/reset``               port checks around the resets (in every run), the
                           reset run's scenarios and their helpers, and
                           the white-box checks of the reset handover
                           (``whitebox.sv``, outside the bench's file list)
``tb/lapua_toe_review``    the review run: one task per case of the second
                           reading of the plan, each in ``tb/review``
=========================  ===================================================

The model works at transaction level. It takes segments in the order the west
port accepts them and ring commands in the order the node takes them (the
bench applies a command to the model when its frame comes back TAKEN). Its
tracker holds ``OOO_ENTRIES`` entries, 8 as the interface specification
(Out-of-order tracker) gives it; the bench sets no parameter of the design. For
each segment it records the beats expected on ``m_dlv`` or ``m_punt``. For a
segment that fills a gap, the drained run follows it in the expected
delivered stream, each entry as its original descriptor and payload with
``tkeep`` rebuilt and ``replay`` set.

FULL window. The interface specification (Out-of-order tracker) keeps a
drained entry in use until its segment has been sent, and lets a segment that
reaches prediction in that time be either parked or punted ``FULL``. The model
counts the entries drained behind each gap filler as in use until the cycle
in which the last replayed beat of that drain is seen on ``m_dlv``. A segment
whose descriptor was accepted before that cycle, which the entries in use
alone would park but which those drained entries would make ``FULL``, is open:
the model parks it for the moment and expects its ``FULL`` punt as a possible
next live punt. The first live punt descriptor seen after the ones ahead of it
settles the outcome: the segment's own ``FULL`` descriptor means punted (the
entry leaves the tracker and the punt is compared exactly), any other means
parked (the optional punt is dropped; with a bad checksum the segment is
then counted in ``PARK_DROPS``). If none comes, the segment counts as
parked once ``m_punt`` has been idle for 300 cycles in which no east stream
was stalled; an ``AGED`` release of its entry also settles it as parked. While
an outcome is open, later segments, ring commands taken and ACK requests are
held in the order seen and reach the model once it is settled, so every other
outcome stays exact. A wrong settlement fails the run (a ``FULL`` punt after
it was taken as parked is an unexpected live punt; a parked entry that the
design punted leaves a drain or release missing). With ``+no_full_window`` the
model counts drained entries free at the gap filler's commit, as if there were
no window; this is for showing the check fail only.

Clocks and resets. ``clk`` takes its period from ``+period_ns``; ``ring_clk``
runs at 4 ns with its edges 0.37 ns off the ``clk`` grid, so the two domains
are asynchronous. ``scan_en`` and ``scan_in`` are held at zero. The bench
drives ``rst_n`` and ``ring_rst_n`` as separate ports. At the start of every
run, and in the review run's reset test, both are held low for 40 ``clk``
cycles (ten ring cycles) and released together at a falling ``clk`` edge, and
``s_axis_tready`` must then stay low for at least 256 cycles. Only the reset
run drives one of them alone.

West driver. Segments are queued with an optional gap. ``s_axis_tvalid``
never falls while a beat is on offer. Null bytes (``tkeep`` low) carry random
data. A good segment gets the header sum that brings its total to 16'hFFFF; a
bad one gets any other sum that fails the check.

East scoreboard. Every beat on ``m_dlv`` and ``m_punt`` is compared with the
model in ``tdata`` (bytes with ``tkeep`` high), ``tkeep``, ``tlast`` and
``tuser``. The delivered stream and the live punts are compared in exact order.
Released segments (AGED and FLUSHED, ``replay`` set on a punt) may come in any
order relative to live punts, so they are matched as a set, and each must
arrive with its beats together. The AXI4-Stream master rules are checked on
all three streams: ``tvalid`` is never withdrawn and a beat on offer never
changes.

ACK requests. COUNT requests are exact. A TIMER request may fall between any
two commits of its connection, so the bench finds its point from its
acknowledgment number, which grows with every data commit, and checks that
the connection had an ACK pending there and that no COUNT request was due
first. A request for an index that was never installed fails the run
(DR-7). When the timer is on at the end of a run, no connection may still
have an ACK pending.

Ring. Frames are sent one at a time, each after the one before has come back,
except in the reset run, the F5 test and the ackmap run's install burst,
which send frames back to back. The
monitor notes the time at which each returned header leaves ``ring_o``, so the
bench knows the ring edge at which the node saw it. The bench checks that
every word comes back on ``ring_o`` exactly one ``ring_clk`` cycle after it
went in, and checks the
returned frame: status, the hop count for frames for other nodes, unchanged
data, and for a taken FETCH the response (index, tag and eight words) against
the model's response queue. BUSY frames are resent. Outside the runs that
provoke BUSY, a BUSY on anything but FETCH fails the run.

Port checks around the resets. Every run judges the ports against both
resets, from ``rst_n``, ``ring_rst_n`` and the outputs alone. The bench keeps
the last four samples of each reset at the edges of its own clock, and takes
a side to be in reset from the cycle after the second edge that samples its
reset low, as the two-flop synchronizer of the interface specification
(Reset) has it.

=========================  ====================================================
Check                      Rule
=========================  ====================================================
``s_axis_tready``          Low from the first cycle of the synchronized reset
                           through the 256-cycle sweep after the last edge
                           that sampled ``rst_n`` low.
``m_*_tvalid``             Low while the ``clk`` side is in reset, up to the
                           third edge after ``rst_n`` was last sampled low.
East streams               ``tvalid`` is never withdrawn from a beat on offer,
                           and the beat (on ``m_ack`` the word) does not change
                           while on offer. On ``m_dlv`` and ``m_punt`` a
                           segment starts with a descriptor, no descriptor
                           comes inside a segment, and the verdict flag is set
                           only on the beat with ``tlast``. The host-queue
                           model behind these rules is reset with the block,
                           so it forgets a segment cut by the reset.
``ring_o_valid``, ``sof``  Low while the ring side is in reset.
Frame marker               After a ring reset, nothing is forwarded before the
                           next word with ``ring_i_sof`` high.
Forwarding                 Every ring word leaves ``ring_o`` one ring cycle
                           after it came in. A header changes only in its hop
                           count, its status and, for a taken FETCH, its index
                           and tag; other words change only in a taken FETCH.
Next node                  A model of the next node on the ring takes only
                           whole frames (a header and eight words in
                           consecutive valid cycles). A header inside a frame,
                           a word outside a frame that the node did not receive
                           that way, or a frame cut while the ring side is up
                           fails the run.
=========================  ====================================================

The older checks of the bench stay as well: while ``rst_n`` is held low,
east ``tvalid`` and ``s_axis_tready`` are low from its fourth ``clk`` edge,
and while ``ring_rst_n`` is held low, ``ring_o_valid`` is low from its fourth
ring edge.

Races. Where the specification fixes only the set of legal outcomes, the bench
checks a property or settles the order from what it sees:

- A flush or install landing during long segments of its own index (DR-5):
  outputs are held, the number of segments delivered before the command is
  read from them, the model then replays that order, and all held outputs and
  the readback are compared exactly. A further segment then shows that no late
  commit undid the command.
- Age-out: an AGED release is matched to its parked entry and must come
  between ``(AGE_LIMIT - 1)`` and ``AGE_LIMIT`` age steps (plus the punt
  stream's wait) after the segment was parked.
- A flush timed against a parked segment (F3): outputs are held; a live
  NO_CONN punt of the segment shows that the flush came first, otherwise the
  segment was parked first and must come back FLUSHED with its own payload.
- Frames around the sweep's end (reset run, F5, F7): BUSY before the end and
  TAKEN from 16 ring cycles after it are required; in between the bench
  applies what came back TAKEN, in order, and resends the BUSY INSTALL and
  FLUSH frames, so that the model follows the order the node took.
- A segment in the FULL window (described above): parked or ``FULL``, as the
  design shows.

Besides the exact comparisons, these property checks run wherever they
apply: no two descriptors are accepted in consecutive cycles; every in-order
beat of the workload reaches the output register 11 cycles after the input
register took it (offered in the 12th cycle after its acceptance); every ring word
returns one ring cycle after it went in; the port checks around the resets
(above); in the reset run, a frame for this node that reaches it before the sweep ends comes
back BUSY, and one that reaches it more than 16 ring cycles after the sweep
ends comes back TAKEN; in bankrun the
slot loss stays within one descriptor slot per access, every flush response
is ready within four FETCH frames, and a timer access on the index of
back-to-back long segments gets in at the end of the segment after the one it
waited for (below); in the ackmap run every pending connection gets exactly
one TIMER request per scan and a connection with a count but no ACK pending
gets none; in the ring run the DR-5 commands must land
inside the long segments and the DR-6 flush must be taken while its drain is
still to come, so that the races are exercised at all.

Every run has a watchdog, prints a summary, and ends with BENCH PASS only
when no check failed and every expected beat, release, ACK request and
response was seen. The first 20 failures are printed (``+errors_shown=N``
sets the number), and the first five failures of the ring rules around the
resets are printed beyond that.

Runs
----

==============  ===============================================================
Run             What it checks
==============  ===============================================================
workload        32 connections over four banks, in-order traffic with ring
                traffic (register reads and writes, installs and flushes of
                other indices) and the ACK timer on. Exact scoreboard. Prints
                the figures below and checks every in-order beat's latency.
ooo             Parking, gap fill and drain: a run of three (DR-1, with a
                retransmit of drained bytes punted WINDOW and COUNT ACKs that
                cover drained bytes), full-size segments back to back behind a
                gap filler (DR-2), a bad gap filler then its good retransmit
                (DR-3), two runs of one connection, shuffled traffic with
                repeats on four connections, a segment right behind a delivered
                one of its connection 0 to 3 idle cycles apart, as a good
                retransmission (WINDOW) and as the next in-order segment (F1),
                and a later run claimed while a drain runs (F4: ``m_dlv``
                carries G, [1], N, [3]). Exact.
punts           Every punt code, each flag alone, options, both window edges,
                overlap on both sides, UNPARKABLE (zero length, over 2,048
                bytes), hash collision, sequence wrap (delivery, parking and
                drain across 2^32, window edge across it), segments up to
                5,000 bytes in order, tracker full (FULL, STATUS reads 8).
                Exact.
csum            Bad checksum on delivered, parked (dropped, PARK_DROPS),
                gap-filling and punted segments; length mismatch (short, long,
                wrong last ``tkeep``, payload on a zero-length descriptor).
                Exact.
backpressure    Random ready on all three east streams, and ready held low
                mid-segment, mid-drain, during a release burst and on the ACK
                stream until the ACK queue stops the pipeline. Exact.
ring            Register reset values, read-only and unlisted addresses,
                REJECTED ops, frames for other nodes and non-NEW frames, FETCH
                with nothing waiting, install and flush readback, full command
                queue behind a held flush (BUSY, then resent, DR-8), flush and
                install landing during long segments (DR-5, settled order,
                then exact), timer scans during long segments (DR-5 for the
                ACK count), flush during a pending drain (DR-6). FLUSH
                commands with no FETCH until one comes back BUSY: seven must
                be taken (two carried out into the response queue of two, one
                waiting in the command processor, four in the command queue),
                the eighth BUSY, then one FETCH lets the BUSY one be taken on
                resend and every response comes back in command order
                (F6). INSTALL, FETCH and FLUSH of one index sent back to back
                at a full command queue: the INSTALL comes back BUSY, the
                FLUSH taken, the resent INSTALL runs after it (F5).
ack             COUNT at thresholds 1, 3 and 6 with drains and a preloaded
                count, TIMER alone, both together on twelve connections, with
                traffic for never-installed tuples (DR-7).
bankrun         Four connections rotating in one bank at one minimum-size
                segment every two cycles, with installs, flushes and register
                reads in that bank and the timer on (DR-4): the burst may lose
                at most one descriptor slot per context access, each flush
                response must be fetched within four FETCH frames, and the
                scoreboard stays exact, so no posted write was lost. Then
                three connections of one bank: long in-order segments (6 to 8
                payload beats) of X, each followed at once by the next segment
                of X, with timer scans (every 37 cycles, ``ACK_THRESHOLD`` 0)
                and installs of the other two indices landing at varying
                cycles of X's payload (F2). Exact, with X's context read back.
                Then the access wait on an open index: X sends 120 in-order
                segments of 1,280 bytes (40 payload beats) back to back, V
                (one bit below X in the same word of the ACK-pending map) a
                short segment after every sixth, ``ACK_THRESHOLD`` 0 and
                ``ACK_TICK`` 500, so each scan takes V, then X while an X
                segment is open. The design plan (Input and slot pacing) has
                such an access count its wait once a descriptor of its index
                has passed it, and give up one descriptor position after 16
                counted cycles, so it gets in at the end of the segment after
                the one it waited for. The check: of the X segments that X's
                TIMER request acknowledges, at most one may have had its
                descriptor accepted more than 16 cycles (the margin for V's
                request to leave on ``m_ack`` after X's wait began) after V's
                TIMER request. At least one scan must meet an X segment open
                across that point, or the run fails as not exercised.
reset           First, up to 16 resets of both sides together mid-traffic,
                ``rst_n`` and ``ring_rst_n`` low for 8, 9 or 12 ring cycles
                (32 ns at the least) at a random phase. A segment is on offer
                from the first ``clk`` cycle after the ``clk`` side's reset
                ends: ``s_axis_tready`` must stay low until the sweep ends (at
                least 256 cycles, at most six cycles more), and the segment is
                taken in the first cycle with it high. Frames go back to back
                from the first ring cycle after the ring side's reset ends:
                BUSY while the sweep runs, TAKEN from 16 ring cycles after its
                end; INSTALL frames among them take effect only if TAKEN (F7),
                and INSTALL and FLUSH pairs of one index straddle the sweep's
                end, so that a BUSY INSTALL is resent after its FLUSH was
                taken (F5). An INSTALL taken just before the reset and a
                response not fetched leave no trace. The loop stops after the
                fourth reset once a pair has been seen both split and taken
                together, and fails if none split (with at most eight resets,
                seed 23 split none). Then the reset scenarios below, each
                with one reset alone, both overlapping, one of the cases
                DR-17 to DR-24, or a stopped ``ring_clk``.
age             Age-out with AGE_SHIFT 4 and AGE_LIMIT 5, age-out behind a
                punt stream kept busy by live punts (DR-6), a long age step
                with the entries drained instead, and age-out off. Then every
                payload slot is filled and drained, and segments parked with
                ``AGE_SHIFT`` 0 and ``AGE_LIMIT`` 1 must age out with their own
                payload; FLUSH frames timed 0 to 114 cycles ahead of a parked
                segment must release it with code FLUSHED and its own payload,
                or punt it NO_CONN when the flush came first (F3, settled
                order). Last, an age-out beside a flush: with ``AGE_SHIFT`` 0
                an entry of A ages out a fixed number of cycles after its
                park, and ``AGE_LIMIT`` 55 to 95 steps that point one cycle
                at a time across the arrival of a FLUSH of F, which has one
                parked entry. Each time both must come out, A's entry
                ``AGED`` and F's ``FLUSHED``, the flush response must be
                fetched, and no entry may stay parked.
ackmap          The whole ACK-pending map and the timer scan. All 1,024
                indices are installed by 1,024 INSTALL frames back to back,
                one connection each (tuple steered to the index), each with a
                preloaded ``ack_count`` of 1 to 200 and a random window; BUSY
                frames are resent. Timer scans then must send nothing, since
                an install clears the ACK-pending bit. Two rounds follow, each
                with ``ACK_THRESHOLD`` 0: one segment to 960 connections in
                shuffled order, back to back, leaving out two indices of each
                map word (at places that move from word to word and differ
                between the rounds), then ``ACK_TICK`` 300 for 1,500 cycles
                and off: exactly one TIMER request with the right ack and
                window for every connection that had data, none for those
                left out, no ACK pending afterwards, and nothing from the
                later ticks.
review          The five cases of the second reading of the plan (DR-12 to
                DR-16), each with checks of its own from the ports besides
                the model comparison. Age run end: ``[3000,4000)`` parked,
                then ``[2000,3000)``, the older entry aged out
                (``AGE_SHIFT`` 0, so cycle-exact), then the gap filler
                ``[1000,2000)``: the aged entry leaves once (AGED or
                drained), ``m_dlv`` carries the filler and what is left of
                the run in order, exactly one COUNT ACK at the end of what
                was delivered, and ``rcv_nxt`` read back (or the next live
                segment) agrees; also with the aged entry in the middle of
                three, and with the filler swept from 14 cycles before the
                age-out to 40 after. Pure ACK: threshold 1, pure ACKs alone,
                six back to back and behind data on each verdict timing are
                delivered and raise no ACK request; at threshold 4 the
                count read back is that of the data alone; timer scans send
                no TIMER request for a connection that had only pure ACKs.
                Access beside segment: FLUSH and INSTALL of an index swept
                by phase across three streams on that index (back-to-back
                minimum-size segments, segments with payload, and a mix with
                another bank); every segment after the access's completion
                is punted after a FLUSH and takes the installed word after an
                INSTALL, and a second readback shows no later write. Ring
                pass: a FLUSH and a READ_REG carried out on an idle ring
                leave ``ring_o`` idle for 150 ring cycles; trains of frames
                for nodes 1 and 2 and FETCH frames right behind a FLUSH,
                with the flush's completion stepped one ring cycle at a time
                (train delay, then parked bytes that lengthen the release),
                pass word for word with ``hop`` less one, and exactly one
                FETCH per FLUSH is TAKEN, BUSY before. Old ACK: newer then
                older pure ACK back to back and apart, data with an older
                ACK, an equal ACK, across the 32-bit wrap and at half the
                space; ``snd_una``, ``snd_wnd`` and ``rcv_nxt`` read back.
                East registers after a reset: a delivered and a NO_CONN
                segment leave their last beats in the ``m_dlv`` and
                ``m_punt`` output registers, both resets follow, and
                ``tdata``, ``tkeep``, ``tlast`` and ``tuser`` of both streams
                must then read zero, since every flip-flop is reset
                (interface specification, Reset). ACK timer (directed cases
                of later fixes, ``tb/lapua_toe_cases.svh``): threshold 0, 64 connections
                pending, ``ACK_TICK`` written 0 and read back at the first
                TIMER request, then ``m_ack_tready`` held low: 192 in-order
                segments pass within two cycles each plus 200, and at most
                one TIMER request leaves after the readback; threshold 255,
                40 trials with ``ACK_TICK`` 1 to 30 and a wait of up to
                ``ACK_TICK`` + 20 cycles after one segment, then two FLUSHes
                (the same word; ``ack_count`` as counted when no TIMER
                request left) or an INSTALL with ``ack_count`` 105 and a
                FLUSH (105 read back, no TIMER request on the new word).
                Releases (directed cases of later fixes, ``tb/lapua_toe_cases.svh``;
                ``+release_case=`` 3a, 3b, 4a or 4b runs one group): 3a,
                FLUSH then INSTALL with window 30000, two good 100-byte
                segments at ``rcv_nxt`` + 300 and + 500 offered 30 to 70
                cycles (in steps of 2) after the INSTALL is posted: none is
                released FLUSHED, the tracker holds exactly those that did
                not punt NO_CONN, gap fillers then drain them in order, and
                at least one segment of the sweep parked after the write;
                3b, one entry parked before an INSTALL, ``m_punt`` held low
                with a NO_CONN punt waiting, the same two segments offered
                200 cycles after the INSTALL and ``m_punt`` freed 300 cycles
                later: the earlier entry alone leaves FLUSHED, the two later
                ones stay parked, and a later FLUSH releases both; 4a, 1,500
                zero-length segments of one index, one every second cycle,
                with FLUSH, READ_REG 0 and INSTALL of that index (or an
                INSTALL with ``fast_path`` clear, then one with it set)
                posted among them: every segment reaches the east
                ports, the last command's write shows in the outcomes within
                400 cycles of the first's while the traffic goes on, and the
                model takes the commands where the outcomes changed; 4b,
                ``AGE_SHIFT`` 2 and ``AGE_LIMIT`` 4, one parked segment
                followed by 1,500 zero-length segments of its connection:
                its AGED release leaves during the traffic, within 400
                cycles of the offer. Tracker slots and access grant
                (directed cases of later fixes, ``tb/lapua_toe_cases.svh``):
                ``OOO_ENTRIES`` segments of one connection parked at once
                with ``AGE_SHIFT`` 4 and ``AGE_LIMIT`` 6, every one of them
                leaves ``AGED``; an INSTALL of C as the last command, one
                entry of C parked, a TIMER request of another connection
                (``ACK_TICK`` 8), then C's gap filler: the parked entry is
                drained on ``m_dlv`` within 400 cycles; twice, a FLUSH
                posted amid 18 back-to-back 34-beat segments of its index
                takes effect (first NO_CONN punt) at most three segments
                after those that had left the east ports when it returned
                TAKEN.
==============  ===============================================================

Reset scenarios
---------------

The reset run's second part drives each reset at a chosen point of the
traffic. Every scenario first sets up what the reset should discard or keep
(connections installed, commands carried out, responses waiting), then puts
a train of frames on the ring, and drives the resets at ring edges counted
from the train's start. ``rst_n`` always moves clear of the ``clk`` edges.
After the resets, every frame for another node must come back whole with
one hop less (unless the ring side's own reset cut it), the sweep is watched
as in the first part whenever ``rst_n`` was driven, no response may survive
the reset, the registers are read back against the model in the scenarios
that sent register commands, and segments of the connections from before the
reset are sent again. ``+scenario=NAME`` runs every case of
one scenario and skips the first part, which is useful for seeing a check
fail on a faulty design; ``+case=K`` with it runs only the scenario's case
K, counted from 0 in the order of the table (the check that both DR-18
branches were taken is then left out).

White-box checks. Two fixes of the design review change nothing at the ports
(DR-20's capture abort and DR-24's clear from the first edge in reset, see
Design-review findings), so no port check can fail without them. For those
two, ``tb/reset/whitebox.sv`` binds a module into ``lapua_toe_tb`` that reads
signals of ``u_ctrl_path`` by hierarchical reference and fails the run
through the bench's own ``fail``. It is not in the bench's file list in
``design.json`` (the sign-off bench may not reach inside the design, and
gate-level simulation runs the same bench on netlists), so it runs only in a
build that adds it after the bench's files: ``make bench-whitebox``
(``tests/whitebox/whitebox.mk``, run in CI) builds the bench unoptimized with
the design's files, the bench's files, ``tb/reset/whitebox.sv``,
``tb/macros/*.sv`` and ``tb/cells/*.sv``, runs ``+test=reset`` at seed 1 and
passes on BENCH PASS together with the module's closing line "white-box:
checks reached", which it prints only if a DR-20 capture abort, a second
``clk``-side start and reads of both queues all occurred. Its checks:

- DR-20: the ring node may be in its capture mode after a ring edge only if
  ``link_up`` was high at that edge ("ring node still capturing a command
  after a ring edge at which the link was down").
- DR-24, handover: when ``clk_up`` rises, the ring side's write pointer of
  the command queue and its read pointer of the response queue are zero.
- DR-24, transfer: every entry that the clk side reads from the command
  queue is the oldest one that the ring side wrote since the reader's last
  clear, unchanged; an entry written while the reader is being cleared is
  void. The response queue is held to the same rule in the other direction.

The module prints at the end how often a capture met the link down, how
often ``clk_up`` rose, and the entries written (and void) and read on each
queue. The rule that an entry written during the reader's clear is void is
the bench's reading of the handshake (interface specification, Reset: both
queues are emptied whenever either side is in reset), not a figure of the
specification.

=====================  =====  ==============================================
Scenario               Cases  Reset and checks
=====================  =====  ==============================================
``SC_CLK_ALONE``       2      DR-17. A flush readback waits and a train of
                              16 frames (a FETCH, READ_REG frames, an
                              INSTALL, the rest for other nodes) passes.
                              ``rst_n`` falls at word 1 to 8 of the FETCH,
                              low for 8 to 50 ``clk`` cycles, or at word 4
                              of the frame after it, low for 3 cycles.
                              Frames for other nodes pass whole; frames for
                              this node are BUSY from five ring cycles after
                              ``rst_n`` fell until the sweep ends (at least
                              two of them) and TAKEN from 16 ring cycles
                              after it; the FETCH taken before the reset
                              comes back whole; a command taken before the
                              ring side saw the reset has no effect.
``SC_RING_ALONE``      2      DR-17. Two responses wait and a READ_REG, a
                              WRITE_REG and an INSTALL are taken behind
                              them. ``ring_rst_n`` falls for one ring edge
                              only (short, the earlier ring-side case) or
                              for 18 edges from inside a FETCH, so that a
                              whole WRITE_REG passes during it (long).
                              Segments flow on throughout; the waiting
                              commands and responses are gone; a READ_REG
                              reaching the node at the third ring edge after
                              the release is BUSY or TAKEN, and TAKEN within
                              16 ring cycles; the registers keep their
                              values.
``SC_CLK_PULSE``       1      The earlier ``clk``-side case: a 3.2 ns
                              ``rst_n`` pulse between two ring edges, with a
                              READ_REG right behind it and one inside the
                              sweep. The second must come back BUSY. A
                              command TAKEN before the ring side sees the
                              reset must have no effect, as the interface
                              specification (Reset) requires.
``SC_OVERLAP``         2      Both resets, overlapping, released in either
                              order. A READ_REG at the first ring edge after
                              the ring side's release is BUSY before the
                              sweep's end and TAKEN within 16 ring cycles of
                              the sweep's end or of the ring side's release,
                              whichever is later.
``SC_FETCH_RESET``     9      DR-18. A flush readback waits. ``rst_n`` falls
                              at word 2 of a FETCH (two cases) or 1 to 7
                              ring cycles before its header reaches the node
                              (seven cases), low for 8 to 40 ``clk`` cycles.
                              A FETCH whose header left TAKEN must come back
                              whole. One reaching the node up to 20 ns (five
                              ring cycles) after ``rst_n`` fell comes back
                              TAKEN with the waiting response whole, or BUSY
                              with its nine words as sent but the status;
                              one reaching it later must come back BUSY so.
                              Each case prints when the header reached the
                              node and the branch it took; the run fails
                              unless one case took the BUSY branch and one
                              the TAKEN branch with the header after
                              ``rst_n`` fell.
``SC_SHORT_PULSE``     12     DR-19. After an INSTALL, a WRITE_REG, a
                              READ_REG and a FETCH have moved both queues'
                              pointers, ``rst_n`` is low for 1 to 12 ``clk``
                              cycles at phases spread over the ring cycle.
                              No command runs again and no response
                              survives.
``SC_TAKEN_RESET``     4      DR-20. A WRITE_REG or INSTALL comes back TAKEN,
                              and ``rst_n`` falls one or three ring cycles
                              after its header, before its last word, for 8
                              ``clk`` cycles. The command must have no
                              effect.
``SC_MID_SEGMENT``     2      DR-21. Long segments under random ready;
                              ``rst_n`` falls while ``m_dlv`` (or
                              ``m_punt``) is half through a segment with
                              ``tready`` low, for 8 to 32 cycles. At least
                              one segment must be cut on that stream, and
                              the stream checks above must hold across it.
``SC_RING_MID_FRAME``  2      DR-22. A train of twelve frames for other
                              nodes, in one case with a WRITE_REG for this
                              node as the fourth; ``ring_rst_n`` low for 2
                              to 5 ring edges from 1 to 4 words into the
                              fourth frame. Frames wholly before or after
                              the reset pass whole, the next node sees no
                              part of a cut frame, and the cut WRITE_REG has
                              no effect.
``SC_CUT_FRAMES``      1      DR-22. A WRITE_REG whose ``ring_i_valid`` falls
                              for three cycles after five data words and
                              then brings the other three, an INSTALL cut
                              before its last word, and a frame for another
                              node. Neither cut frame is taken.
``SC_FLUSH_LINK``      1      DR-23. A FLUSH of a connection with three
                              parked segments while ``m_punt_tready`` is
                              low; ``ring_rst_n`` low across 3 ring edges
                              during its releases, ``m_punt`` released 20
                              ring cycles after the reset. The FLUSH puts
                              its segments out, and the next FETCH comes
                              back BUSY: no response was written.
``SC_SLOW_RING``       1      DR-24. ``ring_clk`` at a 12 ns period for the
                              case, ``ring_rst_n`` low across exactly one
                              ring edge. The link comes up, the next FETCH
                              is BUSY, every register reads its value, at
                              12 ns and again back at 4 ns. The fix itself
                              is judged by the white-box checks only.
``SC_RING_STOP``       6      Stopped ``ring_clk`` (interface specification,
                              Reset). The clock is held low from a falling
                              edge after word 1 to 7 of a frame has reached
                              the node, for the length of a train of 24
                              segments of two installed connections (0.66
                              to 1.16 us, see Results), which must all be taken
                              at one beat in three cycles at
                              least, and every output as the model has it.
                              No reset (0): every frame of the train (the
                              FETCH stopped in, a WRITE_REG, a READ_REG,
                              frames for other nodes) comes back whole and
                              TAKEN. ``rst_n`` low and high in the stop,
                              with a FETCH stopped in after word 7 or 3 (1)
                              or a WRITE_REG after word 7 (4): the sweep
                              runs and segments follow it with the ring
                              stopped; the FETCH ends whole, the WRITE_REG
                              never runs; a frame behind them reaching the
                              node at ring edge k after the restart is BUSY
                              or TAKEN and discarded up to k = 5, BUSY from
                              6 until the link is up, and TAKEN and carried
                              out from 17. ``ring_rst_n`` falling in the
                              stop and rising 18 edges after the restart
                              (2): the frame stopped in is cut and the next
                              lost, two waiting responses and a READ_REG, a
                              WRITE_REG and an INSTALL queued behind them
                              are gone, the registers are kept, and a
                              READ_REG at the third edge after the release
                              is BUSY or TAKEN, and TAKEN within 16 ring
                              cycles. ``ring_rst_n`` low and high inside
                              the stop, with no edge to sample it (3):
                              missed (every frame as with no reset) or a
                              reset in full.
=====================  =====  ==============================================

The run prints a line for each scenario (word, low time, frames BUSY, frames
taken and lost, status of the first frame; for ``SC_FETCH_RESET`` when the
FETCH's header reached the node and its branch; for ``SC_RING_STOP`` the
length of the stop, its outcome and each frame behind it with its ring edge
after the restart and its status) and at the end the number of DR-18 FETCH
frames that came back TAKEN and whole or BUSY, the ``SC_RING_STOP`` frames
taken and discarded or BUSY after a restart, and the segments and frames cut
by the resets.

Figures
-------

The workload run prints the figures that the goals of the specification's
limits read:

- ``cycles_per_segment``: segments with one payload beat, back to back, over
  800 segments: cycles between the first and last descriptor acceptance over
  the number of segments less one.
- ``bits_per_cycle``: 40 segments of 2,048 bytes back to back: 256 times the
  beats accepted over the cycles from the first to the last acceptance.
- ``latency_max`` and ``latency_min``: for every in-order beat of the run
  (no drain, release or backpressure there), the cycles from the clock edge
  at which the west port accepts the beat to the edge at which it is launched
  on the east port, so the count runs from the west input register to the
  east output register.

Design-review findings
----------------------

Results are from the runs listed under Results below.

=======  ===================================================  ==============
Finding  Shown by                                             Result
=======  ===================================================  ==============
DR-1     bench run ooo (drain of a run of three, retransmit   pass
         of drained bytes, COUNT ACK at the run end)
DR-2     bench run ooo (full-size segments behind a gap       pass
         filler)
DR-3     bench runs ooo and csum (bad gap filler, then good   pass
         retransmit)
DR-4     bench runs bankrun (bound and exact scoreboard) and  pass
         workload (throughput figures with ring and timer
         traffic on)
DR-5     bench run ring (flush, install and timer scans       pass (each
         during long segments of the same index) and          landed after
         bankrun (F2)                                         4 of 8)
DR-6     bench runs ring (flush during a pending drain) and   pass
         age (age-out while every segment is punted)
DR-7     bench runs ack, ackmap and workload (no ACK          pass (bench);
         request for an index never installed, or with no     gate-level
         ACK pending); sign-off gate-level simulation from    not run here
         random starts
DR-8     bench runs ring (full command queue) and reset       pass
         (frames during and after the init sweep)
DR-9     sign-off flow run: ``signoff run --early`` on both   not run here
         revisions (constraints in both modes)
DR-10    sign-off flow run: IR drop at SS on both revisions   not run here
DR-11    flow runs: the utilization script on both            not run here
         floorplans and the strip revision routed without
         overflow
DR-17    reset: ``SC_CLK_ALONE``, ``SC_RING_ALONE``,          pass
         ``SC_CLK_PULSE``, ``SC_OVERLAP``; port checks of
         every run
DR-18    reset: ``SC_FETCH_RESET``, its check that both       pass (BUSY in
         branches were taken; ``SC_RING_STOP`` (a FETCH       4 of 9 cases)
         stopped in across ``rst_n``)
DR-19    reset: ``SC_SHORT_PULSE``                            pass
DR-20    reset: ``SC_TAKEN_RESET``, ``SC_RING_STOP``;         pass; fault
         white-box check (not in the sign-off bench)          seen by the
                                                              white-box
                                                              check only
DR-21    reset: ``SC_MID_SEGMENT``; stream checks of every    pass
         run
DR-22    reset: ``SC_RING_MID_FRAME``, ``SC_CUT_FRAMES``;     pass
         next-node model of every run
DR-23    reset: ``SC_FLUSH_LINK``                             pass
DR-24    reset: ``SC_SLOW_RING``; white-box checks (not in    pass; fault
         the sign-off bench)                                  seen by the
                                                              white-box
                                                              checks only
DR-28    reset: ``SC_RING_STOP`` (a WRITE_REG TAKEN at the    pass
         second ring edge after a restart, and a WRITE_REG
         stopped in, across ``rst_n``, discarded)
=======  ===================================================  ==============

Each reset check was seen to fail on a copy of the RTL with a fault, built
into the bench in place of the repository's file, but for ``SC_SLOW_RING``.
Without the DR-23 fix, ``SC_FLUSH_LINK`` failed with "a response survived the
reset (FETCH came back 1)", the FETCH before it having returned the FLUSH's
readback. Without the DR-24 fix, ``SC_SLOW_RING`` still passes its port
checks: the words the ``clk`` side then pops from the cleared queue decode as
no-ops and leave no trace at the ports. The logs of those runs are not kept
in the repository.

The checks added for DR-18's BUSY branch, the stopped ring clock and the
white-box checks were run on the repository's RTL (simulator build at -O0 of
the bench with ``tb/reset/whitebox.sv`` added, the reset run with
``+verilator+seed+1``: BENCH PASS, the lines quoted under Results) and on one
RTL copy of ``ring_node``, ``cmd_ctrl`` and ``rx_pipe`` in which each fault
below is switched on by a plusarg of its own (with none on, the reset run
passes as on the repository's RTL). Each fault was run with
``+scenario=NAME`` and, where named, ``+case=K``:

=========================================  ====================================
Fault in the RTL copy (scenario run)       Check seen failing
=========================================  ====================================
Capture abort removed (DR-20)              "white-box: DR-20: ring node still
(``SC_TAKEN_RESET``; also the whole run)   capturing a command after a ring
                                           edge at which the link was down",
                                           4 times (22 in the whole reset
                                           run); no port check failed
Ring side's queue ends cleared only once   "white-box: DR-24: clk side came up
the link is down, as before DR-24          with the ring side's command write
(``SC_SLOW_RING``; also the whole run)     pointer at 2 and response read
                                           pointer at 0", and 8 times "clk side
                                           read a command-queue entry that the
                                           ring side never wrote since the
                                           last clear (op 0)"; no port check
                                           failed
Ring side seeing the ``clk`` side's        "frame reaching the node 23.6 ns
ready flag four ring cycles late           after rst_n fell and 244.1 ns before
(``SC_FETCH_RESET``)                       the sweep's end came back 1", and
                                           "DR-18: no SC_FETCH_RESET case took
                                           the BUSY branch"
A BUSY FETCH with its data words replaced  "returned frame word 1: expected
(``SC_FETCH_RESET``, case 7: the header    dda53848, seen 9eb4d5cc" (words 2
23.4 ns after ``rst_n`` fell)              to 8 seen 00000000), and the
                                           ``ring_o`` data rule
Response storage cleared by the ``clk``    "SC_RING_STOP (1, 7): FETCH taken
reset (DR-18) (``SC_RING_STOP``, case 1)   across the reset, word 8 00000000",
                                           and the white-box response-queue
                                           rule
Registers reset by ``ring_rst_n``          ``AGE_SHIFT`` read back 0x0a where
(``SC_RING_STOP``, case 4)                 7 was due ("FETCH word 1: expected
                                           00000007, seen 0000000a")
Command queue's write end not cleared      "SC_RING_STOP (4, 7): a response
when the link drops, the handshake         survived the reset (FETCH came back
answered as if it were (DR-19)             1)", register reads then returning
(``SC_RING_STOP``, case 3)                 0x21 (the WRITE_REG stopped in, run
                                           after the reset), and the white-box
                                           DR-24 checks
Segment intake waiting for the link to     "s_axis_tready never rose after
the ring side after a reset                reset", then the watchdog
(``SC_RING_STOP``, case 1)
=========================================  ====================================

The same RTL copy with the DR-18 storage clear failed ``SC_FETCH_RESET`` case
0 with "FETCH taken across the reset, word 2 00000000". With the capture
abort removed, the white-box check failed in the two ``SC_TAKEN_RESET`` cases
whose reset falls one ring cycle after the header and in the ``SC_RING_STOP``
cases 1 and 3 (a frame TAKEN at the second ring edge after the restart); the
cases with the reset three ring cycles after the header did not meet it.

=========================================  ====================================
Fault in the RTL copy                      Check seen failing
=========================================  ====================================
One reset for both domains (DR-17)         "frame for another node lost"
Ring side returning BUSY too early         status of frames for this node
                                           around the reset
Response storage cleared by the ``clk``    "FETCH taken across the reset, word
reset (DR-18)                              3 00000000"
Link up late after a reset                 frames for this node BUSY after
                                           the link had to be up
Node cutting a frame on ``ring_o``         next-node model
Registers reset by ``ring_rst_n``          register readback after a ring
                                           reset
``clk`` side never seeing the ring reset   ring commands after the ring reset
Outputs not low in the first cycle of      ``s_axis_tready`` and ``m_*_tvalid``
the synchronized reset                     rules
``s_axis_tready`` not reset                ``s_axis_tready`` rule
Skid buffer count not reset (DR-21)        east stream checks
``tvalid`` withdrawn                       "tvalid withdrawn from a beat on
                                           offer"
Beat changed while on offer                "beat changed while on offer"
``ring_o_valid`` high in reset             ``ring_o`` valid and sof rule
Forwarding before the frame marker         frame-marker rule
Header sent inside a frame                 "next node: header inside a frame"
One end of a FIFO not emptied (DR-19)      a stale READ_REG response returned,
                                           ``ACK_THRESHOLD`` rewritten to 0x14
Capture abort removed (DR-20)              only with the held write end also
                                           removed: ``AGE_SHIFT`` read back 6
Words of a cut frame taken (DR-22)         register read back 0x37
=========================================  ====================================

Second-reading cases
--------------------

Each check of the review run was seen to fail once on a copy of the RTL with
the fault that its case describes, built into the bench in place of the
repository's file: an ``ooo_track`` that never splits a run at a free (ACK at
4000 where 3000 was due, ``rcv_nxt`` read back 4000); a ``ctx_update`` that
counts zero-length segments (one to 18 extra ACK requests); the
``ctx_update`` before the older-ACK rule (``snd_una`` read back at the older
ACK); an ``rx_in`` that grants an access alone beside a descriptor entering
R0 (a segment after the FLUSH delivered on the fast path, a second readback
that differs from the first, the installed word not read back) or one edge
after a descriptor slot (a segment after the FLUSH delivered); a
``ring_node`` that sends a readback frame when a response arrives on an idle
ring (a word originated with none on ``ring_i``, words left on ``ring_o``,
a passing frame's words changed). Results are from the bench runs named in
the README.

=======  ===================================================  ==============
Case     Shown by                                             Result
=======  ===================================================  ==============
DR-12    review: age run end                                  pass
DR-13    review: access beside segment                        pass
DR-14    review: pure ACK                                     pass
DR-15    review: ring pass                                    pass
DR-16    review: old ACK (fails on the earlier RTL)           pass
=======  ===================================================  ==============

Weaknesses of these tests, as found while writing them:

- Ageing with ``AGE_SHIFT`` 0 is cycle-exact, so every seed meets the same
  boundary cycles; seeds change indices and data, not timing.
- The model releases every parked entry of a connection as FLUSHED when the
  FLUSH is taken; an age-out that lands first makes the bench report an AGED
  release with no parked entry. The age run end test waits for leftover
  entries to age out before it flushes, so it avoids this race rather than
  covering it.
- Some checks of the access and ring tests were never seen to fail on a
  bad input: a FLUSH readback with the fast-path bit set, a readback
  ``rcv_nxt`` off a segment boundary, a segment before the flushed
  ``rcv_nxt`` punted, an unexpected punt code, a descriptor seen twice or
  never, a dropped ring word, and the sweeps' own coverage checks.
- No check sees the grant edge itself: the bench stays at the ports, so
  "no descriptor slot one edge after an access slot" is shown only by its
  effects. The minimum-size stream has no gap for a lone access, so only the
  multi-beat stream can show an access granted beside a descriptor; an
  INSTALL hides a lost commit one edge ahead of it, since the install
  overwrites it.
- The ring sweep puts the taken FETCH at 8 of the 12 places in its train of
  frames, not all of them.
- A pure ACK that set only the ACK-pending bit, without the count, would
  still send no TIMER request, since the scan also needs a count above zero;
  the timer check catches a raised count, not a lone pending bit.

Directed cases of later fixes
-----------------------------

The ACK timer and release cases of the review run (``tb/lapua_toe_cases.svh``) were each
seen failing on the RTL before the fix they test and passing after it
(``poppy sim``, ``+test=review``: the ACK timer cases at seeds 1, 2 and 3,
the release cases at seeds 1 and 2 before and 1 to 3 after). Weaknesses of
these cases, as found while writing them:

- Release 3a sweeps the offer by clock cycles after the INSTALL is posted on
  the ring, but the cycle of the INSTALL's write follows the ``ring_clk``
  phase, so which delays straddle the write, and whether a segment lands
  right behind the access, changes from run to run. The case requires only
  that some segment of the sweep parked after the write.
- The specification bounds a FLUSH or INSTALL at 150 x ``OOO_ENTRIES``
  cycles from its write (1,200 at this design's 8 entries) by reasoning
  (that many entries of 2,048 bytes and one live punted segment of 2,048
  bytes), not by a measurement. The cases check 400 cycles with small
  segments (100-byte entries, zero-length traffic) at 8 entries, so that
  worst case is not run, and no run uses another depth.
- The ACK timer case beside FLUSH and INSTALL is random: 40 trials with the
  tick and the wait drawn. On the RTL before the fix it failed at all three
  seeds, but at seed 3 in only 2 of the 40 trials, so a seed or a shorter
  run could pass a faulty design.
- The scanner's clearing mask has registered terms (``upd_clr_*`` and
  ``upd_am_*``, a clear applied at the next edge). Nothing shows that the
  cases reach a scan load while such a clear is in the update registers, so
  those terms may not be reached.
- In release 4a the READ_REG's response is not timed directly: only the
  INSTALL behind it shows that the commands moved on, and the response is
  fetched after the traffic.

The tracker slot and access grant cases (``cases_slots``) answer three
mutants that survived sign-off's mutants check of 2026-12-22 on the RTL of
commit 2e2bd1a. Each was seen failing on a copy of the RTL with that one
mutation and passing on the RTL and on the ECO levels' patched RTL and bench
(``poppy sim``, ``+test=review``, seeds 1, 2 and 3):

- all slots age (mutant 8, slot 7 never an age candidate): 7 of 8 entries
  left ``AGED``;
- timer beside a parked entry (mutant 23, a TIMER access at R4 marks the
  entries of the last command's index owed): the entry was not drained
  behind its gap filler;
- access under long segments (mutant 11, the access wait count no longer
  saturates at 16): the FLUSH took effect 7 or 8 segments later than on the
  RTL.

Weaknesses of these cases, as found while writing them:

- The access case works only because 34 beats is more than 32 counted
  cycles a segment; with 33-beat segments the mutant's wrapped count still
  reaches 16 at the first boundary and the case passes on it. The bound is
  counted from the FLUSH's TAKEN frame, so the ring and command queue
  latency is inside it.
- The timer case reads another connection, not C: on the ECO levels a
  segment of C with an entry parked sends a GAP request, which clears C's
  ACK-pending bit, so C itself is never read by the timer there.
- Mutant 9 (every drain and age job computes ``job_done`` as a flush job
  does) has no case. Its extra ``rel_done`` pulse comes at the end of a
  drain or age job whose last search saw no owed entry left. The pipeline
  is stopped from the cycle after a job starts to the first cycle after it
  ends, so no access reaches R4 or R6 and no entry is allocated meanwhile,
  and the owed entries can only decrease; a command's owed entries are
  all marked at R4, before its release is requested. So the pulse ends a
  release only when none of its owed entries is left, as ``flush_empty``
  would in the next idle cycle. It can come one cycle earlier, or before
  an age job that starts in that idle cycle instead of after it; the
  specification fixes neither timing, so no port check against the
  specification can fail on it.

Sign-off's coverage check on the RTL with the owed-entry releases and the ACK
timer fix, with these cases in the review run (``signoff run
signoff/lapua_toe.toml --only coverage``, 2026-12-22 21:36, three threads
beside other runs, 2,466 s): pass, lines 99.82 % (1,106 of 1,108), branches
99.41 % (508 of 511). The uncovered places are the earlier ones
(``cmd_ctrl.sv`` lines 193 and 194, the state machine's default;
``ctx_update.sv`` line 96, the count's saturation; ``drain.sv`` line 256,
its ``else``); none lies on a line that the two fixes added or changed.

Model-checking findings
-----------------------

Each finding of the model checking (its bench test as described there) is a
directed test in an existing run.

=======  ===================================================  ==============
Finding  Test                                                 Result
=======  ===================================================  ==============
F1       ooo: segment A with one or two payload beats, then   pass
         after 0 to 3 idle cycles its good retransmission
         (WINDOW) and the next in-order segment (delivered)
F2       bankrun: timer and install accesses to two other     pass
         indices of X's bank during X's long segments, each
         followed at once by the next segment of X
F3       age: slots filled and drained, then parked segments  pass
         aged out at once (``AGE_SHIFT`` 0, ``AGE_LIMIT`` 1)
         and flushed right behind their verdict, each with
         its own payload
F4       ooo: [1] parked, G [0] drains it, P [3] parks, N     pass
         [2] delivered; ``m_dlv`` carries G, [1], N, [3]
F5       ring (full command queue) and reset (sweep):         pass
         INSTALL BUSY, FLUSH of the same index TAKEN,
         INSTALL resent; the FLUSH response shows the word
         before the install
F6       ring: FLUSH with no FETCH until BUSY; seven taken    pass
         (two carried out, one in the processor, four
         queued), the eighth BUSY, then FETCH unblocks them
         in order
F7       reset: INSTALL frames reaching the node during and   pass
         after the sweep take effect only when TAKEN; one
         taken just before the reset leaves no trace; an
         INSTALL in the train of ``SC_CLK_ALONE`` and one
         TAKEN just ahead of ``rst_n`` (``SC_TAKEN_RESET``)
=======  ===================================================  ==============

Mutant survivors
----------------

The sign-off mutant check on the bench of ten runs caught 25 of the 30
mutants drawn over all modules (26 needed) and 18 of the 20 drawn in control
logic. Each survivor and the test that now answers it, as seen with a bench
build whose RTL copy lets a plusarg switch each of these mutants on (the
repository's RTL unchanged, runs without a seed):

=========================================  ==================================
Survivor                                   Answer and result
=========================================  ==================================
ACK-pending map: bit 117 can never be      ackmap: after the install burst
cleared once any update of its word has    every connection holds a count
come (the bit's next value stuck at 1)     and no ACK pending, so a scan must
                                           send nothing; the mutant sends a
                                           TIMER request for index 117. Fails
Timer scan: bit 12 of a word ignored by    ackmap: the request goes to bit 0
the priority encoder                       of the word instead; TIMER for an
                                           index with no ACK pending, and
                                           index 12 left pending. Fails
Update hit of map word 24 stuck at 1       ackmap: every set also sets the
(control draw)                             same bit of word 24; TIMER for
                                           indices 768 to 799 left out of the
                                           round. Fails
Update hit of map word 25 stuck at 0       ackmap: indices 800 to 831 never
(control draw)                             pending; 930 TIMER requests for
                                           960, the rest left pending. Fails
Replay engine: the FLUSH case match        age (age-out beside a flush): an
stuck at 1 for ``job_done``, so an         age-out that starts in the
age-out job that ends beside a waiting     flush's first cycle ends the
flush ends that flush too, before its      flush; F's entry later ages out
entries are sent                           ``AGED`` and its ``FLUSHED``
                                           release never comes. Fails
Access wait count: ``acc_starved`` stuck   bankrun (access on the open
at 0 in the counter's hold, so the count   index): X's timer access gets in
wraps after 32 and the forced slot can     after two of X's 40-beat segments
be missed                                  began behind it. Fails
Reset term of the clock-gate enable of     review (east registers after a
``m_punt``'s output register, entry 0      reset): the register keeps the
                                           last punted beat through the
                                           reset, where every flip-flop must
                                           be reset (interface specification,
                                           Reset); "m_punt after a reset ...
                                           expected zero". Caught by
                                           sign-off's mutant check (below),
                                           not in the plusarg build
=========================================  ==================================

``signoff run signoff/lapua_toe.toml --only mutants`` on the bench of eleven
runs (output ``build/tb4/mutants``, same draw): the mutants check passed, 29
of 30 caught over all modules (26 needed) and 20 of 20 in control logic (14
needed), every run passing with no mutant on. The whole sign-off run of
2026-12-20 09:41, on the bench of twelve runs (the review run added) and the
RTL of commit 2491e1b, gave the same: 29 of 30 and 20 of 20. The map-bit, scanner and both
map-word mutants were caught by ackmap, the ``job_done`` mutant by age, the
access-wait mutant by bankrun. The one survivor then was the ``m_punt``
clock-gate reset term above, which the review run's reset test
(``tb/review/punt_gate_reset.svh``) now catches. A run of
``signoff run signoff/lapua_toe.toml --only mutants`` on the tree as committed
after that test was added found 0 of 50 mutants surviving.

The access-wait check leans on a figure the interface specification does not
give: the 16-cycle margin between the grant of V's timer access and its
request on ``m_ack`` against the start of X's wait. With 40-beat segments
(41 cycles each) the check tells one segment from two whenever an X segment is
open across that point, which the run requires of at least one scan (8 or 9
of 10 scans over seeds 1 to 100).

Results
-------

The runs below were built by the simulator with the options the sign-off
bench check uses, on the RTL as listed in ``design.json`` at the time of the
run, with ``+period_ns=1``. With the bench of ten runs, each run was made
without a seed and with ``+seed=1`` to ``+seed=100``; ooo and backpressure
also with ``+seed=101`` to ``+seed=500``: 1,810 runs, all passing. The bench
of eleven runs (ackmap added, bankrun and age extended) was then built again
and run without a seed: all eleven pass; ackmap, bankrun and age also with
``+seed=1`` to ``+seed=100``, the other eight with ``+seed=1`` to
``+seed=10``. The eight runs whose code did not change gave the same
summaries without a seed as before. Run times are the simulator's own: about
0.1 to 0.9 seconds a run, about 4 seconds for all eleven (ackmap 0.9 s, 65
microseconds of simulated time).

==============  ======  ======================================================
Run             Result  Notes (bench of eleven runs, run without a seed)
==============  ======  ======================================================
workload        pass    1,040 segments, 10,730 in-order beats timed, 412 ACK
                        requests (158 COUNT, 254 TIMER); seeds 1 to 100 pass
ooo             pass    253 segments, 77 parked, runs of up to 3 drained;
                        seeds 1 to 500 pass, none meeting the FULL window
punts           pass    FULL returned with 8 entries in use (STATUS reads 8),
                        every code seen; seeds 1 to 100 pass
csum            pass    22 segments; seeds 1 to 100 pass
backpressure    pass    230 segments, 33 replays under random ready, no
                        segment in the FULL window; seeds 1 to 500 pass. The
                        FULL window was met in seeds 202, 206, 241 and 314
                        only: 9 segments, 3 punted FULL (all in seed 241) and
                        6 parked (settled by a later live punt in 206, 241
                        and 314, by the idle rule in 202)
ring            pass    F6: seven FLUSH commands taken, the eighth BUSY and
                        taken on its first resend after one FETCH, every
                        response in command order. DR-5 flush and install
                        each landed after 4 of 8 long segments, DR-6 flush
                        taken with 3 delivered segments to come, F5 split on
                        the second attempt (FLUSH 15 ring cycles behind the
                        FETCH). Seeds 1 to 100 pass
ack             pass    118 ACK requests (21 COUNT, 97 TIMER); seeds 1 to
                        100 pass
bankrun         pass    900 segments in 1,848 cycles with about 23 context
                        accesses; F2 with 120 long segments; access on the
                        open index: 10 scans judged, 8 with an X segment open
                        across the limit, X's request at most one segment
                        behind (0 or 1 over seeds 1 to 100, 8 or 9
                        scans telling); seeds 1 to 100 pass
reset           pass    One shared reset, at most eight resets: 7 resets; in
                        each, the sweep ended at the 260th ``clk`` edge
                        after ``rst_n`` rose, 7 frames came back BUSY inside
                        the sweep and the last BUSY came at most 10.5 ring
                        cycles after its end (over 419 resets of seeds 1 to
                        100); F5 split in 1 to 5 resets a seed. With the
                        split resets and the scenarios, see below
age             pass    F3: 16 segments aged out at once with their own
                        payload, 8 of 20 timed flushes came after the park;
                        age-out beside a flush over ``AGE_LIMIT`` 55 to 95,
                        every entry released with its code; seeds 1 to 100
                        pass
ackmap          pass    1,024 INSTALL frames back to back in 9,218 ring
                        cycles, none BUSY; no TIMER request from the scans
                        after the installs; each round 960 connections with
                        data and 960 TIMER requests, answered in 8,892
                        cycles; seeds 1 to 100 pass
==============  ======  ======================================================

``signoff run signoff/lapua_toe.toml --only design,bench`` on the same files
(it adds ``+verilator+seed+1`` and no ``+seed``): verdict SIGNOFF PARTIAL (not
signed off, every other check not run), the design check passed (14 of 14
items), the bench check passed (14 of 14 items, all ten runs BENCH PASS, F6
seven taken, no segment in the FULL window). Its ten runs took 1.19 seconds of
simulation. Its counts differ a little from the table (its workload run timed
10,334 in-order beats, its reset run made 5 resets), its figures are the
same.

The same command on the bench of eleven runs (output ``build/tb4/bench``):
verdict SIGNOFF PARTIAL (not signed off, every other check not run), the
design check passed (14 of 14 items, 11 runs of at most 12), the bench check
passed (15 of 15 items, all eleven runs BENCH PASS). Its eleven runs took
4.1 seconds of simulation on a loaded machine; ackmap and bankrun printed the
same lines as without a seed (960 TIMER requests in each round; 10 scans
judged, 8 telling, at most one segment behind). Figures: cycles per segment
2, bits per cycle 256, latency 11 to 11.

The bench with split resets (twelve runs, the reset run with its scenarios,
the review run with its reset test) was checked with the same command:
the bench check passed with 16 of 16 items. Its twelve
runs took 5.2 seconds of simulation together:

==============  ========
Run             Time (s)
==============  ========
workload        0.25
ooo             0.17
punts           0.05
csum            0.04
backpressure    0.10
ring            0.22
ack             0.13
bankrun         0.20
reset           0.68
age             0.45
ackmap          0.91
review          2.18
==============  ========

On this bench the reset run also passed with ``+seed=2`` to ``+seed=69``.
Before the loop of the first part was raised to 16 resets, seed 23 ran eight
resets without an INSTALL and FLUSH pair split across the sweep's end.
With the scenarios as they now stand (nine ``SC_FETCH_RESET`` cases, six
``SC_RING_STOP`` cases), the reset run on the repository's RTL with
``+verilator+seed+1`` (simulator build at -O0 with the white-box checks
added) passed, and so did the other eleven runs of that build; the reset
run also passed with ``+seed=2`` to ``+seed=25``. In ``SC_FETCH_RESET`` the
FETCH headers reached the node 7.6 and 6.6 ns before ``rst_n`` fell (TAKEN,
whole), and 0.5, 5.6 and 11.2 ns after it (TAKEN, whole) and 15.7, 19.2,
22.0 and 24.2 ns after it (BUSY): 5 TAKEN and whole, 4 BUSY, of 9 (3 or 4
BUSY in each of seeds 2 to 25). In ``SC_RING_STOP`` the clock stood for 657
to 1,156 ns (705 to 1,066 ns in the sign-off run below, whose stops and
``rst_n`` low times differ while every status and edge count is the same);
after the restarts that followed a ``rst_n`` pulse, the two
frames reaching the node at the second ring edge came back TAKEN and were
discarded, as was the WRITE_REG stopped in, those at edges 6, 11 and 15 came
back BUSY, and those from edge 20 on TAKEN and carried out; the
``ring_rst_n`` pulse inside a stop was missed. The white-box module counted
5 captures that met the link down, 47 rises of ``clk_up``, and on the
command queue 431 entries written (1 void) and 424 read; run alone, the
case of the WRITE_REG stopped in wrote the one void entry.

``signoff run signoff/lapua_toe.toml --only lock,design,bench`` on these
files (the bench without the white-box checks, built by the sign-off tool):
verdict SIGNOFF PARTIAL (not signed off, every other check not run); lock 2
of 2, design 14 of 14 and bench 16 of 16 items passed, all twelve runs BENCH
PASS; figures cycles per segment 2, bits per cycle 256, latency 11 to 11. Its
reset run printed the same ``SC_FETCH_RESET`` lines as above (5 TAKEN and
whole, 4 BUSY, of 9) and took 0.89 s of 73 us simulated; the twelve runs
took 4.7 s together on a loaded machine.

The reset run's status rules were seen to fail on a bad input: with
``+sweep_skew_ns=80`` (the bench takes the sweep's end 80 ns late) frames
taken after the true end fail as "before the sweep's end", and with
``+sweep_skew_ns=-80`` the BUSY frames just after the end fail as "more than
16 ring cycles after".

Figures from the workload run (bench of eleven runs, no seed, and the same
from its sign-off bench check):

====================  ========  ====================
Figure                Value     Goal
====================  ========  ====================
cycles_per_segment    2.000     at most 2.0
bits_per_cycle        256.0     at least 256
latency_max           11        at most 11
latency_min           11        spread 0
====================  ========  ====================

ECO levels: GAP requests
------------------------

The levels ``lapua_toe_eco`` and ``lapua_toe_strip_eco`` carry the GAP
requests of release 1.2 (interface specification, GAP requests). The
released bench stays as it is; the ECO's bench is a patch,
``eco/gap_ack.tb.patch``, which ``make eco-source`` applies with the RTL
patch to a copy under ``build/eco/src`` and describes in
``build/eco/design.json``. ``make bench-eco`` runs sign-off's bench check on
that copy, and CI runs it beside the released bench.

The patch changes the model so that it sends a GAP request for a good PARK
with ``rcv_nxt`` and ``rcv_wnd`` as prediction read them, and for a good
DELIVER with payload on a connection that had parked data at prediction,
with the new ``rcv_nxt``, clearing ``ack_count`` and the ACK-pending bit.
Entries claimed by a drain do not count as parked, and nothing is sent at
``ACK_THRESHOLD`` 0. COUNT and GAP requests are matched exactly; a TIMER
request may repeat a GAP request's number. The west driver can hold a
segment's payload back for a set number of cycles after its descriptor,
which the new cases use to make short segments get their verdict late.

The new cases run at the end of the ``ack`` run (the design description
holds its twelve runs already), and each can run alone:

==============  ==============================================================
Case            Checks
==============  ==============================================================
``gap_park``    Parks of 20 bytes (verdict at R6) and 100 bytes (late) each
                give GAP at ``rcv_nxt`` with the installed window; readback
                shows ``ack_count`` and ``rcv_nxt`` unchanged and no TIMER
                follows. A bad park, a pure ACK and the punts send nothing;
                at threshold 0 neither a park nor a fill sends anything.
``gap_fill``    At threshold 255, the exact sequence GAP x, GAP x, GAP x+400
                (part of a gap filled), GAP x+1500 (drain), GAP x+3500.
``gap_order``   Per-connection order with early and late verdicts back to
                back, one connection and two interleaved; in-order latency
                stays at 11 cycles beside GAP traffic.
``gap_access``  FLUSH, INSTALL and a timer scan while a parked segment's
                payload is held back: the GAP request carries the old
                ``rcv_nxt`` and leaves before the FLUSHED release and before
                the TIMER request with the same number.
``gap_dr29``    DR-29: 1 and 32 bytes, early and late, and 2,048 bytes late;
                each request carries the unchanged ``rcv_nxt`` and the
                context reads back as before the park.
``gap_dr30``    DR-30: three GAP requests at 1000, then one at 2000 for the
                first resend and one at 6000 for the drain.
``gap_dr32``    DR-32: threshold 0, timer off, ``m_ack_tready`` held low; 120
                out-of-order segments all leave and ``m_ack_tvalid`` never
                rises. At threshold 2 the same traffic gives at least one GAP
                request per parked segment.
==============  ==============================================================

The existing ``age_run_end`` review case counted one COUNT request; in the
patch it expects the GAP requests that the change adds.

Each of the seven cases fails on the released RTL with the patched bench
(for example ``gap_dr30``: "C to E parked: 0 ACK requests for idx 284,
expected 3"), and all twelve runs pass on the patched RTL, in a Verilator
build at -O0 of 2026-12-21 (about 1,030 s to build; the twelve runs take
about 34.5 s against sign-off's limit of 40 s per run, the ``ack`` run 2.6 s
against 0.7 s). At seeds 1 to 5 all twelve runs and ``gap`` passed. Mutants
of the patched RTL built by hand, outside sign-off's mutant check, were each
caught: GAP without the threshold gate, a park's word with ``rcv_nxt`` at
the segment's end, a park's word with the peer's ``snd_una``, claimed
entries counted as parked, GAP not clearing the count, a park setting the
ACK-pending bit, and COUNT in place of GAP. Sign-off's bench check on the
ECO level (``make bench-eco``, 2026-12-21 07:37, three threads beside other
runs) passed 16 of 16 items in 1,846 s, with the workload figures unchanged
(2 cycles per segment, 256 bits per cycle, latency 11 to 11). The whole
recording runs of both ECO levels (2026-12-21 14:22, ``runs/signoff/``)
passed the bench again (16 of 16 each), the mutant check (30 of 30 and 20
of 20 caught on each level), coverage (lines 99.82 %, 1,107 of 1,109;
branches 99.41 %, 508 of 511; the same uncovered lines as the released RTL's
in ``cmd_ctrl.sv`` and ``drain.sv``, and ``ctx_update.sv``'s uncovered
branch, now at line 101) and the gate-level check on the ECO levels'
synthesized netlist (24 of 24). Sign-off draws its mutants from the whole
patched RTL: of the 50 (the same draw on both levels) one lies on a line
that the RTL patch adds (``ctx_update.sv`` line 116, ``count_request``
inverted in ``count_request | gap_request``, caught by the ``csum`` run),
counted against the patch's added lines in ``mutants.csv``. The hand-built
mutants above remain the mutants of the change itself.

The PARK forward of DR-34 has a white-box check, since a PARK's forwarded
word reaches the ports only through a later segment of its connection, and
only where it changes that segment's outcome. The patch adds
``tb/eco/park_forward_check.svh``, a module bound into ``rx_pipe`` that
carries the context word read at R4 along with its slot and asserts, in
every cycle in which R6 holds a PARK's word with the forward flag set, that
all 256 bits equal that word. Like ``tb/reset/whitebox.sv`` it is not in the
ECO's bench file list, because the sign-off bench may not reach inside the
design and gate-level simulation runs it on flat netlists. It has the
include suffix only because ``eco/eco_design.py`` refuses any other new
bench file; nothing includes it. A run in which no PARK forwarded its word
fails in the module's final block, so only the five runs that forward one
are used. That failure is an error line in the log, after BENCH PASS, and
the simulator's exit status stays 0, so the log must be read; a failed
assertion stops the run with status 1.

The check was run in a Verilator build (``--binary --timing``, split and
compiled at -O1 as sign-off does) of the ECO's design files, its bench
files, the checker, ``tb/macros/*.sv`` and ``tb/cells/*.sv``, taken from a
copy written by ``make eco-source ECO_BUILD=DIR``. Each run was started
as sign-off starts it, for example
``bench +verilator+seed+1 +test=ooo +period_ns=1``. On the patched RTL
(build of 2026-12-21, 1,800 s beside other jobs) the five runs pass with 127 PARK words forwarded and 4,349
cycles checked: ooo 6, punts 2, backpressure 3, ack 10 and age 106. The
other seven runs forward none, and their bench checks pass. The assertion
was seen to fail on an RTL copy in which a plusarg puts fields that a
delivery writes into a PARK's word (with no plusarg the five runs pass as
above). "Run on" means the same run again with
``+verilator+error+limit+100000``, which lets it go past the assertion:

=========================================  ====================================
Fault in the RTL copy                      Check seen failing
=========================================  ====================================
A PARK's R6 word is the word a delivery    The assertion, at the first PARK
writes: ``rcv_nxt`` at the segment's end,  forward of each of the five runs
``ack_count`` stepped, ``snd_una`` and     (``ooo`` at 633 ns: "park forward:
``snd_wnd`` moved                          index 32 forwards an R6 word that
(``+park_fault_written``)                  is not the word read at prediction
                                           (seen/read: rcv_nxt
                                           94396e11/94396ce5, rcv_wnd
                                           ffff/ffff, snd_una
                                           70976acd/fe2d418d, ack_count
                                           0/1)"). Run on, the bench's GAP
                                           checks fail too.
A PARK's R6 word carries the peer's        The assertion in ooo, backpressure,
``snd_una`` and ``snd_wnd`` only           ack and age (``ooo`` at 633 ns,
(``+park_fault_snd_una``)                  "snd_una 70976acd/fe2d418d"), not
                                           in punts, whose PARKs carry no
                                           newer ACK. Run on, the bench passes
                                           ooo and backpressure and fails ack
                                           and age.
=========================================  ====================================

Weaknesses of these cases:

- Two rules cannot be seen at the ports: that a GAP request clears the
  ACK-pending bit (it also clears the count, and the timer needs a count
  above zero), and that the late lane neither writes nor forwards a park's
  word (with this RTL the word equals the context as read).
- DR-32's threshold-0 half passes on the released RTL by construction; the
  case fails there only through its threshold-2 half. The threshold-0 check
  was seen failing on a patched RTL without the threshold gate.
- The released RTL already makes ring and timer accesses wait for an open
  segment's verdict, so ``gap_access`` fails on it only for the missing GAP
  words; no mutant of the wait rule was built.
- A PARK meeting a paired access in the same cycle (the second event of a
  cycle in the event path) was not reached by any case; only the
  equivalence proof of the ECO netlists covers that path.
- The full-window park branch is reached once a run, by timing; the case
  fails if the window is never reached, not if nothing is parked in it.
- The PARK forward check is run by hand: no make target or CI stream runs
  it, and it names ``rx_pipe`` signals, so a rename there breaks its build,
  not the bench. It covers the descriptor lane's forward only. PARKs whose
  verdict comes late use the late lane and are not checked by it.

Open points
-----------

- The unit benches under ``tb/unit`` test each unit against stand-ins for
  its neighbours, not at the block's ports. ``make unit`` (in CI as
  ``ci-unit``) runs them at seeds 1 to 3 (``tests/unit/README.rst``). Both
  failures on the released RTL were in the benches' own references and are
  mended: ``rx_pipe_tb`` moved ``snd_una`` and ``snd_wnd`` on an ACK older
  than ``snd_una`` (interface specification, "Header prediction", "Context
  update"), and ``ctrl_path_tb`` expected a frame cut by a ring reset to go
  on after it (interface specification, "Reset", "``ring_rst_n`` alone").
  ``rx_pipe_tb`` and ``ctrl_path_tb`` build their unit with 16 tracker
  entries where the design has 8. ``out_path_tb`` follows the owed-entry
  releases: its access lane drives ``rel_mark`` at R4 as the top level does,
  and its reference tracker keeps owed entries and run ends. It cannot reach
  the ``alloc`` term of ``rel_left`` (an owed entry allocated but not yet
  inserted), since an access waits for the verdicts of its index; a copy of
  ``ooo_track`` without that term passed it.

- The access-wait check in bankrun takes its 16-cycle margin (V's request on
  ``m_ack`` against the start of X's wait) from the bench, not from the
  specification; a design whose timer request leaves more than 16 cycles
  after the next access's wait began would fail it falsely. On the RTL, X's
  request was at most one segment behind over seeds 1 to 100.
- The mutants named under Mutant survivors, the ``m_punt`` clock-gate term
  excepted, were each seen to fail with a bench build whose RTL copy switches
  them on by plusarg. In that build the plusarg
  of the scanner mutant (bit 12) also switched on the map-bit mutant (bit
  117), as the simulator matches plusargs by prefix; the scanner mutant was
  seen alone in an earlier build of ackmap (without the scans after the
  install burst), where it failed with TIMER requests for indices 0 and 512
  with no ACK pending and index 12 left pending.
- ``ack_count`` past 255: the interface specification (Context update) says
  only that the count grows; the design stops it at 255, the model wraps it
  in 8 bits. No run reaches it (``ACK_THRESHOLD`` 0 with a count preloaded
  near 255 would), so neither choice is checked. The sign-off coverage check
  on the bench of ten runs reported lines 99.81 % (1,074 of 1,076) and
  branches 99.39 % (489 of 492); the branches not reached are this
  saturation, the unused state code of the command processor, and the end
  state of the replay engine waiting on a beat still being issued or a free
  still pending. The bench of twelve runs, in the whole sign-off run of
  2026-12-20 09:41, reached lines 99.81 % (1,075 of 1,077) and branches
  99.39 % (491 of 494); the lines not reached are the command processor's
  default state, and the branches the same three as above.

- The FULL window is met only under the backpressure run's random ready (4 of
  500 seeds); no directed test provokes it, and the ooo run, the punts run's
  tracker-full test and the age run never met it over their seeds. Both
  outcomes were seen: punted ``FULL`` in seed 241, parked in seeds 202, 206,
  241 and 314.
- The FULL window check was seen to fail on a bad input: with
  ``+no_full_window`` (drained entries free at the gap filler's commit) the
  backpressure run with ``+seed=241`` fails as the model did before the
  window: index 825, segment seq ``f499a3bb`` accepted at cycle 1,368, parked
  by the model, punted ``FULL`` by the design (on ``m_punt`` at cycle 1,451),
  then the COUNT ACK for index 825 expected ``f499a4aa`` and seen ``f499a3bb``
  at cycle 1,566.
- Choices the bench makes in the FULL window, not fixed by the interface
  specification: the entries of a drain count as in use until the last
  replayed beat of the whole drain is seen, even where the design may free
  each entry as its own replay is sent (so the model allows either outcome
  slightly longer than the design needs); a segment's place in the window is
  taken from the cycle its descriptor was accepted; with no live punt to
  settle it, a segment counts as parked after 300 cycles of ``m_punt`` idle
  with no east stream stalled.
- While an outcome is open, the model lags the design: a test that reads the
  model's state directly (its response count or a context word) between
  ``wait_quiet`` calls sees it as it was before the open segment. None of the
  runs failed on this, but a FETCH skipped for that reason would show as a
  failure, not be hidden. Segments settled by hand in the DR-5 and F3 tests
  (outputs held, order settled) go to the model without this hold; no
  segment in those tests meets the window.
- The ooo failure seen once with an earlier build of the bench (a delivered
  segment of index 325 ending where a parked entry started, not followed by
  it) did not recur in ooo over seeds 1 to 500 with this bench. Its symptom
  is that of a segment in the FULL window punted ``FULL`` by the design while
  the model parked it, which the model now allows, but that was not shown for
  the ooo case.
- Reset scenarios, weaknesses as found while writing them:

  - DR-20's capture abort still changes nothing at the ports: with it
    removed alone, every port check of the whole reset run passes. It is
    seen failing only by the white-box check, which the sign-off bench does
    not run (it runs only in ``make bench-whitebox``, in CI), and
    which names RTL signals (``mode``, ``link_up``): a rename in the RTL
    breaks that build, not the bench. The link cannot drop and come back
    within one frame (the ring side counts eight cycles of a ready ``clk``
    side before the link is up), which is why the ports cannot show it.
  - DR-24 likewise: seen failing only by the white-box checks, and in the
    whole reset run only in ``SC_SLOW_RING``: no reset at the 4 ns ring clock,
    the ring resets inside ``SC_RING_STOP`` included, met the fault. A ring
    clock stopped right after the first edge of a one-edge ring reset would
    meet it at 4 ns; no case does that.
  - DR-18's BUSY branch is now reached (4 of 9 cases at seed 1) and its
    coverage is checked. Which of the two outcomes a FETCH reaching the node
    within five ring cycles of ``rst_n`` falling takes is not checked: both
    are allowed, and the ring side saw the reset between 11.2 and 15.7 ns at
    seed 1, so a design that saw it later but within the five cycles passes.
  - The DR-18 exactness check of a BUSY FETCH (nine words as sent but the
    status) was seen failing only with a fault that replaces the data words;
    a fault that changes only the BUSY header's other fields was not tried.
  - Some checks were never seen failing alone: DR-18's "header left TAKEN
    but not whole", some of the status checks around a reset, "m_ack: word
    changed while on offer", and the bench's own setup checks (such as a
    segment that the reset did not cut, a DR-18 header on the wrong side of
    the fall of ``rst_n``, a ring edge during a stop or a first edge after it
    off the grid).
  - ``SC_RING_STOP`` stopped the clock at first by forcing the bench's
    ``ring_clk`` low. Sign-off's gate-level check (``signoff run
    signoff/lapua_toe.toml --only gatesim``, 2026-12-20 22:38, on the
    release's synthesized and final netlists) then failed the reset run on
    both netlists with "bench: first ring edge 3.00 ns after ring_clk was
    let go, expected 1.0": that build let the force go at another phase of
    the free-running clock, while the RTL builds did not. The stop now holds
    the clock generator itself (``ring_hold`` in ``lapua_toe_tb``), which
    keeps the clock low at its edge times. The same gate-level check then
    passed (``--only gatesim``, 23:47, 24 of 24 items, every run BENCH PASS
    on both netlists). ``SC_SLOW_RING`` still slows the clock by force,
    which leaves no check of its phase. Both were tried in
    this simulator only; the bench checks that no ring edge came in the stop
    and that the first came 1 ns after the release. The stops are under 1.2 us long, at 4 ns
    around them, and only at the points named in the table (not, for
    instance, inside the few ring cycles of a ring reset already seen).
  - Where the interface specification says nothing, ``SC_RING_STOP`` reads it
    so: the windows "at most five ``ring_clk`` cycles after ``rst_n`` falls"
    and "16 ``ring_clk`` cycles after the sweep" are taken as the fifth and
    the 17th ring edge after the restart when ``rst_n`` and the sweep fell in
    the stop; a frame stopped in is a frame of consecutive ring cycles, so
    it must end whole; segments flow because ``s_axis_tready`` is low only
    for the causes that the interface specification lists (Segment input),
    none of which is the ring clock;
    the rate of one beat in three cycles is the bench's.
  - Not tested: that a command TAKEN before the ring clock stops is carried
    out while it stands, its response waiting for the clock (interface
    specification, Reset). Read from the RTL, the ring side writes the
    command queue at the edge that takes the last word, and the ``clk`` side
    reads the queue in ``clk`` behind the synchronized write pointer; no run
    checks it.
  - The outcome "reset in full" of a ``ring_rst_n`` pulse inside a stop is
    allowed and has checks of its own (the FETCH cut, no response left), but
    the design never takes it (its synchronizer samples only at ring edges),
    so those checks never ran.
  - The check that segments flow during a stop was seen failing only with a
    fault (intake waiting for the ring link after a reset) that every other
    ``clk`` reset of the run would also catch.
  - ``SC_SLOW_RING`` (DR-24): its port checks never failed on the fault,
    which leaves no trace at the ports. Nothing checks that ``ring_clk``
    really ran at 12 ns there but the logged 12.0 ns low time of
    ``ring_rst_n``, and the slow clock is made by forcing the bench's
    ``ring_clk``, which was tried in this simulator only.
  - In ``SC_FLUSH_LINK`` (DR-23), that the FLUSH was still releasing during
    the reset is inferred from ``m_punt`` being held from before the FLUSH
    until after the link was up, not watched inside the design.
  - Which frames of ``SC_RING_MID_FRAME`` must come back whole is worked out
    from exact edge counts at the fixed 4.0 ns ring clock; another period
    would need that arithmetic redone.
  - The bench's host-queue model stays in reset until the third ``clk`` edge
    after ``rst_n`` was last sampled low, and its parser until one edge
    after. These are choices of the bench, not figures from the
    specification.
  - The check that every ``m_*_tvalid`` stays low one edge past the
    synchronized reset rests on every flip-flop being reset (interface
    specification, Reset).

- Frames across a reset: the first part of the reset run sends its frames
  after the release, across the sweep and the 16 cycles after it, and takes
  one INSTALL TAKEN just before the reset. Frames in flight across a reset,
  which F7 as written in the model checking asks for, are in the scenarios:
  an INSTALL in the train of ``SC_CLK_ALONE``, an INSTALL or WRITE_REG TAKEN
  just ahead of ``rst_n`` in ``SC_TAKEN_RESET``, and frames cut by the ring
  reset or on ``ring_i`` in ``SC_RING_MID_FRAME`` and ``SC_CUT_FRAMES``.
- The F3 flush timing is fixed by the clocks' phases: over seeds 1 to 100 the
  same 8 of 20 flushes came after the park. The F2 accesses land at cycles of
  X's payload chosen by the timer's phase and random gaps; which cycles were
  hit is not recorded.
- The bench compiles slowly (about six minutes on a loaded machine, most of it
  in the C++ compiler).
- Choices made where the specification leaves room: the latency count runs
  from the accepting edge to the launching edge (register to register); a
  register read returns zero outside its field; a READ_REG may come back BUSY
  while the response queue is full, so the bench keeps at most three
  responses waiting; the sweep is
  taken to end when ``s_axis_tready`` first rises, and a frame reaching the
  node within 2 ns before that may come back either way.
