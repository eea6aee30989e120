Design review
=============

The plan was reviewed from the requirements and the plan with its sign-off
limits, by working concrete cases through it; the second reading's cases are
in the section below. Each row gives the
failing case, its severity, the fix now in the plan, and the test or run that
covers it. A row stays open until its result is in.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-1
     - Drained bytes never advanced ``rcv_nxt``: after a gap fill the ACK
       number stopped at the filler's end and a retransmit of drained bytes
       was delivered twice.
     - High
     - The tracker keeps each run's end, and the filler's update moves
       ``rcv_nxt`` to the end of the run inside the update loop.
     - bench run ``ooo``
     - pass: ``ooo`` (sign-off bench check, commit 846af67)
   * - DR-2
     - The segment right behind a gap filler was parked while the drain was
       pending, and nothing drained it later.
     - High
     - No "drain pending" rule: a live segment at the new ``rcv_nxt`` is
       delivered and waits behind the drain in the stalled pipeline.
     - bench run ``ooo``
     - pass: ``ooo`` (as DR-1)
   * - DR-3
     - A gap filler with a bad checksum released the parked data.
     - High
     - The drain starts only after the filler's good verdict.
     - bench runs ``ooo`` and ``csum``
     - pass: ``ooo`` and ``csum`` (as DR-1)
   * - DR-4
     - Two connections in one bank booked its single port fully, leaving
       ring and timer accesses no cycle.
     - Medium
     - Bank schedule: reads that hit a posted write skip the macro, writes
       merge, accesses use free slots, and one descriptor slot is given up
       after 16 cycles of waiting.
     - bench runs ``bankrun`` and ``workload``
     - pass: ``bankrun`` and ``workload``, 2.000 cycles per segment (as DR-1)
   * - DR-5
     - A late checksum commit overwrote a later flush, install or timer
       write on the same index.
     - High
     - A ring or timer access to an index waits while a segment of that
       index awaits its verdict.
     - bench run ``ring``
     - pass: ``ring`` (as DR-1)
   * - DR-6
     - Flush, age-out and drain raced for one parked entry and for the punt
       stream.
     - High
     - A flush waits for a drain of its connection, claimed entries are
       neither aged nor flushed, release bursts stop the pipeline at a punt
       boundary.
     - bench runs ``ring`` and ``age``
     - pass: ``ring`` and ``age`` (as DR-1)
   * - DR-7
     - Synchronous reset never reached clock-gated flip-flops, so random
       start states requested ACKs for connections never installed.
     - High
     - Every clock-gate enable includes the synchronized reset.
     - bench run ``ack``; sign-off gatesim from random starts
     - pass: bench (as DR-1) and sign-off gatesim, 24 items from random starts and all ones (whole run of 09:41 on the layout of commit fd90792)
   * - DR-8
     - Ring commands were lost at reset, during the init sweep and behind a
       flush.
     - High
     - Every addressed frame returns TAKEN or BUSY, and firmware resends
       BUSY frames.
     - bench runs ``ring`` and ``reset``
     - pass: ``ring`` and ``reset`` (as DR-1)
   * - DR-9
     - Some ports had no driver, load or budget in some modes.
     - Medium
     - A shift-mode entry for every port and a final entry for the rest.
     - sign-off ``--early`` in func and shift
     - pass: ``--early`` on the synthesized netlist (commit 0e36c20), and sdc, constrained and exceptions in func and shift in the base's whole run of 09:41
   * - DR-10
     - IR drop was to be judged at the typical corner.
     - Medium
     - The power corner is SS in the limits.
     - sign-off ``ir`` on both revisions
     - pass: base VDD 2.60%, VSS 2.65% (whole sign-off run of 09:41, layout of commit fd90792); strip VDD 2.54%, VSS 2.36% (whole run of 10:13)
   * - DR-11
     - Channels counted as placeable, and no room for macro hold cells.
     - Medium
     - Utilization over the placeable area, hold budgeted beside the macro
       pins and with scheduled macro clocks.
     - utilization script on both floorplans; strip revision routed
     - utilization 39.89% base, 47.10% strip at the floorplan; both routed with no gcell edge short of tracks and 0 router violations (layouts of commit fd90792); hold beside the SRAM pins is met with delay cells, but the SRAM clocks are not scheduled (README, open items)
   * - --
     - The cells limit (94,000) is twice the planned 47,000.
     - Low
     - Not adopted: the limit is a ceiling, and the planned size is held by
       counting cells at trial synthesis and setting ``OOO_ENTRIES``.
     - trial synthesis cell count
     - kept: 48,950 logic cells at ``OOO_ENTRIES`` = 8, against 47,000 planned

Second reading
--------------

A second reading of the plan against the requirements raised five cases. Each
became a directed test in the bench run ``review`` and was run on the design
as it stood; a case that failed was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-12
     - An aged entry leaves the run in front of it holding the old run end,
       so a later gap filler moves ``rcv_nxt`` over bytes that were never
       delivered.
     - High
     - None needed: the free of a released entry sets the run end of the
       entries in front of it to its start, and releases run with the
       pipeline stopped, so no lookup sees the old end ("Run ends and
       joins", "Free of a replayed entry").
     - ``review_age_run_end``: the case as stated, the aged entry in the
       middle of three, and the filler swept from 14 cycles before to 36
       after the age-out
     - pass, design unchanged: bench run ``review`` (whole sign-off run of 09:41)
   * - DR-13
     - A ring access one stage ahead of a segment on its index lands its
       word too late for the segment's compare, and the segment's write
       replaces the flush or install.
     - High
     - None needed: an access travels only in a slot, paired with a
       descriptor on another bank or alone, and two slots are never in
       adjacent stages, so forwarding from R6 to R4 covers every reader
       ("Context path", "Context table schedule").
     - ``review_access_beside_segment``: FLUSH and INSTALL swept by one
       cycle across streams on their index
     - pass, design unchanged: bench run ``review`` (whole sign-off run of 09:41)
   * - DR-14
     - Pure ACKs count as data to acknowledge, so two ends exchange ACKs
       without end.
     - High
     - None needed: the count, the ACK-pending bit and COUNT requests move
       only for ``payload_len`` over zero; the interface specification now
       says so in "Context update".
     - ``review_pure_ack``: threshold 1, pure ACKs alone, back to back and
       behind data, and timer scans
     - pass, design unchanged: bench run ``review`` (whole sign-off run of 09:41)
   * - DR-15
     - A readback frame sent by the node collides with a passing frame,
       which the ring cannot hold.
     - High
     - None needed: the node never starts a frame; responses leave only in
       FETCH frames that firmware sends, BUSY while none is ready ("Ring
       node").
     - ``review_ring_pass``: frames for other nodes right behind a FLUSH and
       a READ_REG that complete on an idle ring
     - pass, design unchanged: bench run ``review`` (whole sign-off run of 09:41)
   * - DR-16
     - A reordered older pure ACK moves the stored peer acknowledgment and
       window back.
     - Medium
     - ``snd_una`` and ``snd_wnd`` change only when ``ack - snd_una`` has
       bit 31 clear (``ctx_update``, model and both specifications).
     - ``review_old_ack``: newer then older ACK back to back and apart, data
       with an older ACK, equal ACK, across the wrap, half the space
     - fails on the earlier ``ctx_update`` (``snd_una`` read back at the older ACK); passes with the fix: bench run ``review`` (whole sign-off run of 09:41)

Reset of one domain alone
-------------------------

The block first had one reset for both clock domains. A later finding (DR-17)
gave each domain its own reset, and one reading of that change from the
requirements and the plan raised five more cases (DR-18 to DR-22). Each fix
is in the plan ("Clocks and reset", "Link between the two sides") and in the
interface specification (Reset).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-17
     - The DPU's two instances share the ring. A core reset of instance 0
       while an INSTALL for instance 1 passes through it also reset instance
       0's ring side, so the frame vanished with no status, and a reset of one
       domain alone could not be asserted at all.
     - High
     - One reset per domain (``rst_n``, ``ring_rst_n``), each side's reset
       synchronized into the other, the ring node passing frames while only
       the ``clk`` side is in reset, both FIFOs emptied while either side is
       in reset.
     - reset run: ``SC_CLK_ALONE`` (two cases), ``SC_RING_ALONE`` (long and
       short), ``SC_CLK_PULSE``, ``SC_OVERLAP`` (both orders), and the port
       checks of every run; sign-off crossings with both reset entries
     - pass; the single shared reset, put back in a copy of the RTL, lost
       the frame for the other node
   * - DR-18
     - A FETCH header leaves TAKEN with a flush readback and ``rst_n`` falls
       at word 2. The ``clk`` reset cleared the response storage, so words 4
       to 8 left as zero.
     - High
     - The response FIFO's write pointer and storage are cleared only after
       the ring side has been seen with its ends clear, which waits for a
       FETCH in progress. A header that reaches the node once the ring side
       has seen the ``clk`` side not ready returns BUSY.
     - reset run: ``SC_FETCH_RESET`` (nine cases; the run fails unless one
       case comes back BUSY and one TAKEN with its header after ``rst_n``
       fell)
     - pass (seed 1: five TAKEN and whole, four BUSY); the old storage
       clear failed with zeros from word 3, a ready flag seen four cycles
       late failed with no case taking the BUSY branch
   * - DR-19
     - ``rst_n`` low for 2 ns with no ``ring_clk`` edge inside. The ``clk``
       side zeroed its pointers while the ring side kept its write pointer,
       so three executed commands ran again.
     - High
     - Handshake: the ``clk`` side's ready flag rises again only after the
       ring side has been seen with both of its ends clear, so every ``clk``
       reset empties both ends.
     - reset run: ``SC_SHORT_PULSE`` (twelve cases)
     - pass; a ring side that answered the handshake without emptying its
       write end re-ran a READ_REG and a WRITE_REG
   * - DR-20
     - An INSTALL header is TAKEN, the ``clk`` side is in reset from 2 to
       10 ns, and the last word arrives after it. The INSTALL was written after
       a reset that should have discarded it.
     - High
     - A command is written only if the link stayed up from its header to
       its last word: a link that drops in any cycle of the frame ends the
       capture.
     - reset run: ``SC_TAKEN_RESET`` (four cases); the white-box reset run
       (``make bench-whitebox``): the ring node captures after a ring edge
       only if the link was up at that edge
     - pass; the capture abort removed alone changes nothing at the ports,
       and fails the white-box check (Verification, White-box checks)
   * - DR-21
     - A core reset in mid-segment under backpressure dropped ``m_dlv_tvalid``
       at beat 5 of 10, so the host queue joined the next segment onto the
       cut one, and the parser resumed mid-segment.
     - High
     - ``rst_n`` is the reset of the stream interfaces: the parser's output
       and the host queue's inputs are reset with it. The block's side was
       already so (a descriptor first after it); ``s_axis_tready`` and every
       ``m_*_tvalid`` are now also gated by the synchronized reset, so they
       are low from its first cycle.
     - reset run: ``SC_MID_SEGMENT`` (two cases) and the stream checks of
       every run, whose parser and host-queue models are reset with the block
     - pass; skid counts not reset, a withdrawn ``tvalid`` and a changed beat
       each failed
   * - DR-22
     - A frame for the other node passes ours while our ring side is in
       reset for three edges. The other node took it with three words missing.
     - Low
     - After a ring reset the node forwards nothing until the next frame
       marker, and a frame whose ``ring_i_valid`` falls before its end is not
       taken.
     - reset run: ``SC_RING_MID_FRAME`` (two cases), ``SC_CUT_FRAMES``, and
       the next-node model of every run
     - pass; forwarding before the next marker and a cut frame taken each
       failed

The implementation departs from the plan's reset rules in a few places: the
``clk`` side's reset reaches the ring side as its ready flag, the ring
reset's direction rests on the clocks' ratio, the stream and ring outputs
are also gated by the synchronized reset itself, and the response queue is
cleared by the handshake rather than by ``rst``. Those parts had a reading
of their own from the requirements and the plan, with a random two-clock
simulation of the ring node and its queues at ring clock periods of 2 to
25 ns and with stopped ring clocks (a scratch bench, not part of the
project). It found:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-23
     - A FLUSH pops, ``ring_rst_n`` pulses during its releases, and
       ``m_punt_tready`` holds the releases longer than the link takes to
       recover. The FLUSH then wrote its response after the reset, so the
       next FETCH returned a readback that the reset should have discarded.
     - Medium
     - ``cmd_ctrl`` marks a command live when it pops and clears the mark
       whenever the link is down; a command that is no longer live ends
       without writing its response.
     - reset run: ``SC_FLUSH_LINK``
     - pass; without the fix the next FETCH returned the FLUSH's readback
   * - DR-24
     - With a ring clock slower than about 8.5 ns, a one-edge ring reset let
       the ``clk`` side come back up before the ring side had cleared its
       write pointer, so the ``clk`` side popped eight never-written entries
       (harmless only because cleared storage decodes as a no-op).
     - Low
     - The ring side clears both of its queue ends from its first edge in
       reset.
     - reset run: ``SC_SLOW_RING`` (``ring_clk`` at 12 ns for the case);
       the white-box reset run: the ring side's queue ends are clear when
       the ``clk`` side comes up, and no entry is read that was not written
       since the last clear
     - pass; the copy without the fix passes the port checks, as the popped
       words leave no trace at the ports, and fails both white-box checks
   * - DR-25
     - With a ring clock faster than about 330 MHz, the ``clk`` side's last
       read of the command queue can meet the ring side's storage clear, and
       a torn word can be read.
     - Low
     - The interface specification bounds ``ring_clk`` at 250 MHz with
       ``clk`` at 1 GHz (Reset).
     - none: a torn sample cannot be shown in RTL simulation
     - stated bound
   * - DR-26
     - A frame cut by a reset can come back to the ring master marked TAKEN
       although this node dropped it, or short although a node took it.
     - Low
     - The interface specification states that a frame returning with fewer
       than nine words has an unknown outcome, and what firmware does then
       (Register ring).
     - none (specification)
     - specified
   * - DR-27
     - ``s_axis_tready``, every ``m_*_tvalid``, ``ring_o_valid`` and
       ``ring_o_sof`` are now a flip-flop ANDed with the synchronized reset,
       so the reset synchronizers sit on port paths.
     - Low
     - None in the RTL; timing of those ports is judged by sign-off.
     - sign-off slack, clocks and electrical on both revisions
     - pass: slack, clocks and electrical passed in the whole runs of
       2026-12-20 16:11 on both revisions (port skew 14.6 ps base and
       21.6 ps strip in the runs with ``--only`` of 14:58, against 50 ps)
   * - DR-28
     - After a stopped ``ring_clk`` restarts, the windows of the reset
       rules close only as ring edges come, so a WRITE_REG was taken and
       discarded 1.2 us after a ``clk`` reset.
     - Low
     - The interface specification counts those windows in ``ring_clk``
       edges and allows a stopped ``ring_clk`` (Reset).
     - reset run: ``SC_RING_STOP`` (six cases: a stop with no reset, a
       ``rst_n`` pulse inside a stop with a FETCH or a WRITE_REG paused, a
       ``ring_rst_n`` across or inside a stop)
     - specified; pass, windows counted in ring edges after the restart

Changes after release 1.0
-------------------------

Two changes follow release 1.0: a taller strip (release 1.1) and immediate
ACK requests at a gap (release 1.2, an ECO on the released layouts). Both
were read in the same way, from the requirements, the plan and the released
interface specification. Each fix is in the plan ("Changes after release
1.0") and, where it shows at the ports, in the interface specification (GAP
requests). Results stay pending until the test has run on the levels
``lapua_toe_eco`` and ``lapua_toe_strip_eco`` or on the new strip.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-29
     - A parked segment's GAP request acknowledged the missing bytes. With
       ``rcv_nxt`` at 1000, [2000, 3000) is parked with a good verdict. The
       event slots took the ACK number from the word that a delivered
       segment would write, which holds 3000, so the sender took 1000 to
       2999 as received, never resent 1000 to 1999, and the connection hung.
       The late-verdict lane would also have written that word into the
       context.
     - High
     - A PARK's request carries ``rcv_nxt`` and ``rcv_wnd`` as its
       prediction read them, since a parked segment's word is the context as
       read. In the late-verdict lane a PARK carries its request only, with
       no write and no forwarding.
     - bench: parked segments of 1, 32 and 2,048 bytes, with the verdict
       known at R6 and late; each GAP request carries the unchanged
       ``rcv_nxt``, and the context reads back unchanged
     - pass: sign-off's bench check on ``lapua_toe_eco`` (``make bench-eco``,
       2026-12-21 07:37, 16 of 16 items); the case fails on the released RTL
       with the patched bench
   * - DR-30
     - A delivery that filled part of a gap sent no ACK. [1000, 2000) and
       [2000, 3000) are lost and three later segments are parked (three GAP
       requests with ACK number 1000). The resent [1000, 2000) is delivered
       and drains nothing, ``ack_count`` 1 is below the threshold 2 and the
       timer is off, so [2000, 3000) came back only at the sender's
       retransmission timeout.
     - Medium
     - A DELIVER with a good verdict and payload sends a GAP request
       whenever its connection had parked data at its prediction, whether it
       drains or not.
     - bench: that sequence; the first resend gives one GAP request with
       ACK number 2000, the second drains the three parked segments and
       gives one with 6000
     - pass: sign-off's bench check on ``lapua_toe_eco`` (``make bench-eco``,
       2026-12-21 07:37, 16 of 16 items); the case fails on the released RTL
       with the patched bench
   * - DR-31
     - A taller strip moved the west and east pins. The flow spread the side
       pins up to a top derived from the strip (147.42 - 9.214 - 2.0 =
       136.206 um). At 37 rows with a 1.0 um margin the top became
       136.43 um, the pitch of the 291 west pins grew by 0.00077 um, and
       about 250 of them landed on other tracks, so the pin comparison
       reported moved pins. A strip given as a fraction (1/15) also rounded
       to 36 rows, which gives 47.86% against the 48% target.
     - High
     - The side pins' top is a fixed figure of the pin plan, 136.206 um,
       no longer derived from the strip. The strip is given as 37 rows, and
       the comparison's 1.0 um clearance to the north edge is passed
       explicitly wherever it runs.
     - pin comparison of the base against the new strip, and once with a
       side pin moved into the clearance (must fail)
     - pass: ``make pin-compare`` on the floorplans of commit 1593166
       (north edge 9.990 um lower); ``tests/scripts/test_pin_compare.sh``
       fails a west pin 0.85 um below the edge. The figure had to be kept
       at 136.20625 um: rounded to 136.206 um it moved two pins by a track
   * - DR-32
     - GAP requests could stop a block whose firmware makes its own ACKs.
       With ``ACK_THRESHOLD`` and ``ACK_TICK`` at zero, release 1.0 never
       offers an ACK request, so the host may hold ``m_ack_tready`` low.
       Four parked or draining segments would queue four GAP requests,
       reach the ACK queue's stall level, and stop ``s_axis_tready``,
       ``m_dlv`` and ``m_punt`` for good.
     - High
     - GAP requests are sent only while ``ACK_THRESHOLD`` is not zero, as
       the interface specification states (GAP requests).
     - bench: threshold 0 with ``m_ack_tready`` held low under out-of-order
       traffic; the streams keep moving and no request is offered
     - pass: sign-off's bench check on ``lapua_toe_eco`` (``make bench-eco``,
       2026-12-21 07:37, 16 of 16 items); the case fails on the released RTL
       with the patched bench
   * - DR-33
     - The ECO's new flip-flops had no scan step. The change needs new
       flip-flops (the parked-data flag of the tracker lookup and its copy
       at R5). Placed and routed only, a scan flip-flop off every chain
       fails the layout target check, and a plain flip-flop breaks full scan
       unseen.
     - High
     - New flip-flops are scan flip-flops, stitched into the nearest
       ``clk`` chain of their clock gate, and the chain description and the
       scan view are rewritten.
     - scan flush through every chain, and the equivalence proof (scan
       enable at 0), on both ECO netlists
     - pass: ``make eco-checks`` in the release build of 2026-12-21
       (clean clone of commit 6222270): scan flush of 8 chains, 2,075 and
       2,074 shifts; both ECO netlists EQUIVALENT to the patched RTL (75 s
       and 77 s)
   * - DR-34
     - Review of the departure from the plan's first form of the change: a
       good PARK whose verdict is known at R6 forwards its word through the
       descriptor lane's forward flag instead of carrying the event only.
       Worked cases: a late DELIVER then a known PARK then a DELIVER on one
       index; a known DELIVER then a PARK; PARK then DELIVER and PARK then
       PARK, early and late; a late DELIVER, a late PARK on another index
       and an access alone; INSTALL, FLUSH and TIMER on the PARK's index; a
       threshold write; drains, age-out and east stalls; reset; bank
       conflicts; two events in a cycle. No failing case: the forwarded word
       equals the context and the macro, and every later slot reloads R6
       before it can commit. The safety rests on a PARK's R6 word being the
       context exactly as read, which no check guards. Also found: the
       threshold is read at prediction, so a request can leave after a
       write of zero, which the specification did not say.
     - Low
     - The plan states the forward and why it is safe; the specification
       says that the threshold is read at prediction. Not done: an
       assertion that a PARK's R6 word equals the word read.
     - shadow compare of every R4 compare and ACK number against a copy of
       the context table, bound to the patched RTL, on the twelve runs and
       five mixed stress seeds; a mutant whose PARK word moves ``rcv_nxt``
     - pass: 26,262 compares with 0 errors (1,737 known-verdict PARKs, 871
       descriptor and 83 access compares took a PARK's forwarded word); the
       mutant gave 9 errors in the ``ooo`` run. The checker is not part of
       the bench
