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
     - A release never frees a claimed entry: a claimed entry owed to a
       FLUSH or INSTALL leaves in its drain, and the release completes when
       no owed entry is left; claimed entries are neither aged nor flushed,
       release bursts stop the pipeline at a punt boundary.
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
       says that the threshold is read at prediction. The ECO's bench patch
       adds an assertion that a PARK's forwarded R6 word equals the word
       read, as a white-box check outside the sign-off bench
       (``tb/eco/park_forward_check.svh``).
     - shadow compare of every R4 compare and ACK number against a copy of
       the context table, bound to the patched RTL, on the twelve runs and
       five mixed stress seeds; a mutant whose PARK word moves ``rcv_nxt``.
       The assertion on the five runs that forward a PARK's word, and on an
       RTL copy whose PARK word is the word a delivery writes (must fail)
     - pass: 26,262 compares with 0 errors (1,737 known-verdict PARKs, 871
       descriptor and 83 access compares took a PARK's forwarded word); the
       mutant gave 9 errors in the ``ooo`` run. The shadow checker is not
       part of the bench. Assertion (2026-12-21): pass, 127 PARK words
       forwarded at seed 1; with the written word, ``ooo`` at seed 1
       stopped at 633 ns with "park forward: index 32 forwards an R6 word
       that is not the word read at prediction (seen/read: rcv_nxt
       94396e11/94396ce5, ...)". Run by hand, not in CI (verification,
       ECO levels: GAP requests)

Clock tree of both revisions (flow generation 1.3, not released)
-----------------------------------------------------------------

One fresh reading of the change, from the requirements, the plan and the
flow as released, found four serious faults and one minor; the plan's
section "Changes after release 1.0", "Clock tree of both revisions (flow
generation 1.3, not released)", takes the fixes. The implementation departs from that
section in several points (the SRAM twins' places and feeders, the builder's
root buffer and ``ring_clk``, the port net's rule, the raised setup margins,
the routed repair's two calls, the census's rules and the ECO repair); a
second fresh reading of them found DR-40 to DR-48. Flow figures are from the
layouts built with ``FLOW_GENERATION=1.3`` on 2026-12-21 (``make final``
and ``make measure``, run E of the run record of the change, 21:05 to
21:12 on the code of commit 44a65ca), release 1.1's from ``make measure``
on its layouts rebuilt byte for byte the same evening.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-35
     - Regional subtrees were never balanced against each other. Three
       first-level drivers (band west, band east, east block), each given to
       the builder as a net of its own, are balanced only inside each net;
       the regions differ in size and port registers sit in all three, so a
       region 20 ps off the mean takes 20 ps from the port budgets and every
       path across a region edge. The one trial of a hand-placed root gave
       725 ps of skew, unexplained.
     - High
     - One tree built by the builder under the designed root over every
       sink; no regional drivers. The 725 ps trial was reproduced first
       (761 ps at SS on the strip's placed database): with ``-clk_nets``
       the builder builds only the listed net, and "nets behind gates and
       buffers on them stay as they are" (its help); 11,400 of the 14,062
       ``clk`` registers sit behind the 79 clock gates, whose nets kept the
       fanout trees of the placement's electrical repair (3 to 21 buffers
       deep, arrivals of 406 to 1,168 ps), and ``ring_clk`` got no tree.
       Listing the gated nets too built them but left them 100 ps behind
       the ungated registers (248 ps of spread). The tree is now built with
       the clock taken from the root's output, so the builder balances the
       gated branches with the rest (16.9 ps of spread at SS before the SRAM
       schedule).
     - ``make measure``: region means and whole-clock spread at SS and FF
       on both revisions; sign-off's port skew
     - flow (run E): spread 28.0 / 17.8 ps (base) and 26.7 / 13.8 ps
       (strip) at SS / FF, region means 7.3 / 3.6 and 7.1 / 3.1 ps apart;
       sign-off's port skew: see the run record
   * - DR-36
     - The SRAM schedule could hang clock twins on the designed nets. With a
       designed root and a shallow tree, the search up to three nets above a
       twin's leaf can reach the root's net, whose load then moves a whole
       region after it was balanced.
     - High
     - The search stops below the designed root: the port's net and the
       root's net are never offered to a twin, and the stage stops with an
       error if a chosen twin hangs on one.
     - the flow's SRAM clock report (``cts/macro_clock_schedule.txt``) lists
       no twin on a designed net; SRAM pins 20 ps ahead at FF
     - pass: no twin on ``clk`` or ``clk_root_net`` in either revision
       (SRAM clock reports of run E); on the routed layouts the SRAMs lead
       their launching registers by 16.5 to 26.6 ps (base) and 15.7 to
       33.6 ps (strip) at FF (DR-41)
   * - DR-37
     - The aims failed as written or could pass falsely: a 25 ps skew aim
       that release 1.1's own trees miss, read per net from the builder's
       log; a mean aim blind to one region early and one late; fewer HB
       cells than the strip's 5,331; a setup aim silent on the ECO levels.
     - High
     - Aims on the whole-clock spread at SS and FF no wider than release
       1.1's base (33.8 and 20.8 ps), region means within 10 ps, HB cells
       at most the base's 3,676, each naming the levels it binds; the ECO
       levels keep their own targets. ``make measure`` reports the regions,
       their means, the depth and the HB cells by the repair that placed
       them.
     - the run record's before-and-after table
     - the run record's tables: flow figures of the five layout runs and of
       release 1.1, and sign-off figures of the recording runs of run E's
       base and strip (SIGNOFF PASS, 2026-12-21 23:31). Against the aims:
       spread, region means, depth, HB cells, setup and hold met on both;
       the base's mean insertion (287.6 against 285.3 ps) and its power
       (78.76 against 78.14 mW) missed
   * - DR-38
     - Releases 1.1 and 1.2 could no longer be rebuilt once the shared
       scripts (``cts.tcl``, the routing stage, the ECO repair) changed.
     - High
     - The designed top and the HB rule sit behind the flow's generation
       setting (``FLOW_GENERATION``, default 1.1); a stage's content stamp
       names the generation when it is not 1.1.
     - rebuild of the released layouts at the default on the final scripts
     - pass for the layouts: at the default generation, ``make final`` and
       ``make eco-layout`` on the scripts of commit 5a90d6a (2026-12-21,
       21:33 to 21:40) rebuilt all four released levels identical by sha256
       (odb, DEF, GDS) to release 1.1's and 1.2's manifests; the committed
       scripts of commit 31230e5 rebuilt generation 1.3's layouts of run D
       identical in a clean clone, and those of commit 6be129c rebuilt all
       four layouts of run E that the recording runs signed off identical
       by sha256 in a clean clone (00:36 to 01:00). The clean-clone
       ``make release-views`` was not run
   * - DR-39
     - The ECO was not "the same script": its repair ran electrical, setup
       and hold repair with HB cells freed, so release 1.2's evidence does
       not carry over.
     - Low
     - The ECO script's repair calls change (electrical, setup with HB
       cells barred, then hold); both ECO levels get whole new sign-off
       runs.
     - whole recording and release runs of both ECO levels; a DRC draw
       over the added cells
     - in part: the base ECO level's recording run on generation 1.3's
       layouts passed (SIGNOFF PASS, 29 checks, 2026-12-22 01:36; cells
       added 525); the strip ECO's recording run, both release runs and the
       DRC draw over the added cells are still to run
   * - DR-40
     - The SRAM twins still load the tree after it was balanced, and the
       sizing of the tapped nets' drivers does not take the load back. On
       the strip six twins hang on one level-3 band-west net
       (``clknet_3_3__f``), four of them at their SRAM's pin because no
       trial at the driver came within the 5 ps tolerance; its 2,431
       registers end 13.2 ps (SS) and 7.0 ps (FF) later than right after
       the tree, and the sizing keeps its ``BUFx16f``. One of the strip's
       three tapped drivers and none of the base's five changed size; the
       base's worst tapped net (``clknet_3_0_0``, four twins at the pin)
       stays 8.9 ps late at SS. The strip's regions, 0.2 ps apart at SS
       after the tree, are 8.3 ps apart after the schedule and 11.7 ps on
       the routed layout, over the 10 ps aim; the schedule alone takes the
       whole-clock spread at SS from 16.9 to 31.3 ps (base 16.8 to 27.4),
       close to the 33.8 ps aim (tree stage's log and SRAM clock report of
       the generation 1.3 layouts of 2026-12-21).
     - High
     - The schedule weighs what a twin does to the tree: each trial is
       scored by its SRAM's distance from the target and by the shift of
       the mean clock arrival of the registers under the tapped net and its
       parent at SS and FF; a trial that moves them by more than 3 ps is
       taken only when no other keeps the SRAM within the tolerance. Where
       the load stays, the twins of one net hang on a buffer of their own
       beside the tapped net's driver, fed from the net above, or the
       untapped siblings are sized or padded to match (the plan's "by
       sizing or padding"). The clock stage fails when a tapped net's
       registers end more than 5 ps from their arrival after the tree.
     - ``make measure``: region means within 10 ps at SS and FF on both
       revisions; the tree stage's log: every tapped net within 3 ps of its
       arrival after the tree, region means after the schedule
     - fixed in part by feeders (run E of the run record): the strip's
       band-west lag after the schedule 3.6 ps (8.3 in run D); on the routed
       layouts region means 7.3 / 3.6 ps (base) and 7.1 / 3.1 ps (strip)
       apart at SS / FF, within the 10 ps aim. The stage check on a tapped
       net's shift is not made
   * - DR-41
     - The schedule's leads are estimates that the routed layout does not
       keep, most for twins at the driver. Such a twin drives 19 to 40 um of
       wire to its SRAM (a twin at the pin about 1.5 um), priced at the tree
       stage on placement estimates. On the routed layouts, timed with
       their own parasitics, the SRAMs with a twin at the driver lead their
       launching registers at FF by 22.0 to 27.6 ps (base) and 28.3 to
       32.2 ps (strip), against 15.4 to 23.2 and 15.2 to 19.9 ps in the
       SRAM clock report: up to 13.1 ps more than scheduled, beyond the
       20 ps schedule and its 5 ps tolerance; twins at the pin moved by
       3 ps at most (16.1 to 20.7 ps). The SRAM clocks at SS spread over
       31.6 ps on the strip (release 1.1: 10.0) and 27.3 ps on the base
       (20.5); each ps of extra lead comes off setup into the SRAM's inputs
       and goes to hold. The preference takes a driver trial up to 5 ps off
       the target before a pin trial nearer it (base ``g_bank[2].u_low`` at
       15.4 ps). The SRAM clock report, which DR-36's test reads, gives each
       lead at that SRAM's own trial, before later twins on the same net and
       the drivers' sizing, and nothing checks the lead on the routed
       layout. Slew at the SRAM clock pins is not at fault: 33 to 47 ps at
       SS behind a twin at the driver, 64 ps at most behind any twin.
     - Medium
     - The twins' output wires are priced as they will be routed (the layer
       estimate that the tree's trunks get, or global routes of the twin
       nets) before a trial is chosen, and a driver trial is preferred only
       when it is at least as near the target as the best pin trial.
       ``make measure`` reports each SRAM's lead over its launching
       registers at FF on the routed layout, with 15 to 25 ps as the aim;
       the SRAM clock report says that its leads are trial estimates.
     - ``make measure`` on both revisions: every SRAM's lead at FF within
       15 to 25 ps; setup into the SRAM inputs at SS and hold at FF beside
       release 1.1's
     - measured, not fixed: ``make measure`` reports each SRAM's lead at
       FF on the routed layout (``sram_clock_lead``): 16.5 to 26.6 ps
       (base), 15.7 to 33.6 ps (strip, where the two ``g_bank[3]`` SRAMs with
       twins at the driver lead by 32.8 and 33.6 ps), against 17.2 to 28.4
       and 15.0 to 20.8 ps in release 1.1; setup into the SRAM inputs at
       sign-off: see the run record
   * - DR-42
     - The tapped drivers' sizing guards the schedule only in part. It
       refuses a size that makes an SRAM on the same net later than its
       launching registers, read once before the sizes are tried, so a
       sizing that moves those registers as well is judged against stale
       figures; SRAMs whose twins tap another net but whose launching
       registers sit under the resized net are not looked at; and the bound
       is 0 ps, not the 20 ps schedule. Case: an SRAM 20 ps ahead, its twin
       on net A, its launching registers under net B; B's driver one size
       up brings them 8 ps earlier and the SRAM is 12 ps ahead, which no
       check sees. Not seen in the generation 1.3 layouts (one driver
       resized; every SRAM 16.1 ps or more ahead on the routed layouts).
     - Low
     - After each size tried, every SRAM's launching registers are read
       again and each SRAM's lead must stay within the schedule's tolerance
       (15 to 25 ps at FF), not merely above 0; the tree stage's log gives
       each SRAM's lead after the sizing.
     - a trial run that forces a driver two sizes up: the stage refuses it;
       the tree stage's log lists every SRAM's lead after the sizing
     - open
   * - DR-43
     - ``ring_clk`` does not keep its tree. Built in the same call without
       ``-root_buf``, it still gets a root buffer, of the builder's choice:
       ``BUFx8`` on the base and ``BUFx4`` on the strip, against
       ``BUFx24`` in release 1.1 (final DEF, ``clkbuf_0_ring_clk``); the
       clock stage's comment says it gets none. Its registers come 4.8
       (base) and 7.1 ps (strip) later at SS on average, depth 4 and 5 (4
       and 5 to 6), spread 5.7 and 5.1 ps (6.4 and 7.3), slew at the root's
       output 43 ps at SS (27 to 29). No failing case found: the crossings
       are bounded with ``-ignore_clock_latency`` and have no hold check,
       the ring ports' budgets follow the ring tree's mean arrival, and
       ``ring_clk`` setup at SS has 1.7 ns of slack; but the plan says
       ``ring_clk`` keeps its tree.
     - Low
     - The plan's section and the integration notes state the change with
       these figures, and the comment is corrected; if release 1.1's tree
       is wanted, ``ring_clk`` gets a designed root too, placed where
       release 1.1's builder put it (``-root_buf`` is no cure: it adds a
       second root under the designed one, run record of the change).
     - the final DEF's ``ring_clk`` root; ``make measure`` ``ring_clk``
       rows on both revisions; sign-off crossings and the ring ports'
       timing
     - stated, not changed: the plan's section, the back-end document and
       the clock stage's comment give ``ring_clk``'s root buffer of the
       builder's choice and its later arrival; no designed root for it
   * - DR-44
     - The raised setup margins (40 ps in the routing stage, 50 ps in the
       routed repair) rest on thin ground and cost cells. The offsets they
       answer (sign-off 7.7 ps above the flow on release 1.1's base, 2.6 ps
       below on its strip) come from one pair of layouts, and the flow's
       setup moved by 20 ps between runs with no change to the repair (run
       record of the change). Needed by those offsets: about +33 (base) and
       +44 ps (strip) in the flow; reached: +52.9 and +86.6 ps. The routing
       stage took the base from -28.3 ps on global routes to +40.2 ps after
       its repair; the routed repair found +52.9 and +86.5 ps at its start
       and did nothing, so its 50 ps had no effect on these layouts. SLVT
       cells in the base's final netlist rose from 1,755 to 3,062 (strip
       4,454 to 2,195; 5.1 % and 3.7 % of cells against the 28 % cap), and
       flow hold at FF fell from 9.3 to 6.8 ps (strip 8.6 to 7.0); power
       at SS against release 1.1's is not yet known. The margins also raise
       the ECO's repair margin, which is the released level's slack
       (DR-45).
     - Medium
     - The margins are set from sign-off of the generation 1.3 layouts, not
       from release 1.1's offsets: if sign-off setup clears +40.9 ps with
       room, they come down per revision (a trial at 20 and 25 ps); the
       record gives SLVT count and power at SS with each setting.
     - sign-off setup and power at SS on both revisions; SLVT count of the
       final netlists; a layout run at lower margins beside it
     - confirmed in part by sign-off (recording runs of run E's
       layouts): setup at SS +59.4 ps on the base (flow +60.0) and +90.1 ps
       on the strip (flow +84.9); the base's power at SS 78.76 mW, above
       release 1.1's 78.14 mW, with 4,503 SLVT cells against 1,755; the
       strip's 78.40 mW, below its 79.66. Open: margins per revision, and a
       trial that keeps hold at FF at release 1.1's figure without more HB
       cells (run F, margins 25 / 45 ps and a hold margin of 11 ps on
       extracted wires, took the base to 4,601 HB cells; run record)
   * - DR-45
     - The ECO cannot meet the plan's aim that its repair end within 2 ps
       of its released level's setup slack, and spends cells trying. The
       ECO repair aims at the released level's flow slack, now +52.9 (base)
       and +86.6 ps (strip) after the raised margins, and may change only
       its own cells and nets. Base: the patch leaves +16.9 ps, the setup
       repair (HB cells barred) reaches +24.1 ps with 37 buffers and 107
       sizings and stops (RSZ-9933), and the level ends at +22.5 ps, 30.4
       ps below its released level; strip: +35.0 ps, 51.6 ps below. In
       release 1.2 both ended 0.5 ps below. Cells added: 562 of the 571 of
       the goal on the base (release 1.2: 542), 41 from repair (25); a trial
       with a higher price on period added 579 (run record of the change).
       Moved 0 and removed 0 hold. The split hold call also warns on both
       levels (RSZ-0064), its margin being the released hold slack itself.
     - High
     - The ECO's setup aim is fixed before the release runs at a figure its
       own cells can reach: either its repair may size (not move) start
       cells on the paths through its cells, with the netlist comparison
       accepting a changed master on those cells by name, or the plan's aim
       becomes a fixed sign-off figure (for instance no worse than release
       1.2's ECO levels) instead of the released level's slack, and the
       repair's margin follows that figure so that it stops spending cells
       on an aim it cannot reach.
     - the ECO levels' recording runs: sign-off setup at SS against the
       chosen aim; cells added against 571, moved and removed 0
     - in part: in run E the base ECO took 576 cells (over 571) chasing
       +60.0 ps, so its setup repair now runs as a trial, made again
       without new buffers when it would take the cells added past 561 (the
       goal less 10 for hold repair). The aim of ending within 2 ps of the
       released level's slack stays missed (run record, "ECO levels on the
       new layouts"); the plan's aim is not changed here
   * - DR-46
     - The routed repair's second call frees the HB cells for a call that
       still makes setup moves, and it has not been exercised: on the
       generation 1.3 layouts neither call found setup or hold to repair
       (the strip's first call mended two slews). A
       ``repair_timing -setup`` call makes hold and electrical moves of its
       own (release 1.1's routing-stage setup call placed HB cells named
       ``hold*``, 2 and 68, ``load_slew*``, 10 and 13, ``output*``,
       ``input*`` and ``fanout*``; the clock stage's setup call of
       generation 1.3 inserted 3 hold buffers). The layout tool's help says
       that ``-sequence`` limits the kinds of setup moves and
       ``-repair_args`` reach ``repair_timing -setup``; it does not say
       whether those passes follow it, and the routed repair's rerouting of
       late nets on faster layers is not skipped. An HB cell from such a
       pass is recorded as hold (the call's kind) and passes the target
       check. At a 50 ps margin the swaps would turn every cell on paths
       under 50 ps to SLVT, and the call's hold repair can take setup slack
       that only swaps may give back.
     - Medium
     - Hold on extracted wires is repaired in a call with no setup part
       (``repair_timing -hold`` on the extracted parasitics, then the
       router, as the ECO script does), or the second call's setup margin
       is 0; the census refuses, in a hold call, a new HB cell whose name
       is not ``hold*``.
     - the routed repair run on a database with work for it (run C's, at
       +28.8 ps, or D's with a 60 ps margin): setup after each call, the
       second call's swaps, the names of the HB cells it places; a census
       case with a ``load_slew*`` HB cell in a hold call, seen to fail
     - exercised in run F (run record), on the base with a hold margin of
       11 ps: the hold call found 69 endpoints under it and placed 1,302 HB
       cells (1,298 inserted, 6 sized), every new one named ``hold*`` (none
       unresolved in the census), with setup held at +51.0 ps; its setup part
       had no work above its margin, so a threshold swap by it was not seen.
       Still open: a hold call with no setup part at all
   * - DR-47
     - The census attributes some cells by call or name rather than by
       move. A call that sizes an existing cell into an HB master keeps the
       cell's old name, and hold repair does this to port buffers: the hold
       calls of generation 1.3 turned 69 ``input*`` cells into HB cells at
       the base's clock stage (221 hold buffers inserted, 290 HB cells
       recorded) and 75 at the strip's routing stage; in a mixed call the
       name rule records such a cell as ``setup_or_electrical`` (one in
       release 1.1's strip routed repair). A setup call's own hold passes
       are counted as setup (68 of the 232 cells of release 1.1's strip
       routing stage), so the figures "placed by a setup or electrical
       repair" (17, 233, 36, 256) count hold passes too. In generation 1.3
       those passes insert non-HB hold buffers, which no HB figure counts.
       No cell escapes: every save compares the record with the layout.
     - Low
     - The record names the move where it is known: ``hold*`` cells count
       as hold in any call; an existing cell sized into HB is recorded as
       sized by its call, with its former master; a mixed call's other
       cells are "unresolved", not guessed; the release 1.1 table splits
       the setup calls' hold passes.
     - census cases in the layout tool on a small netlist (an ``input*``
       cell sized into HB in a mixed call, a ``hold*`` cell from a setup
       call), each giving the expected kind and failing the target check
       where it should
     - in part: a cell sized into an HB master is recorded as
       ``CALL/sized``, and a new HB cell of a hold call not named ``hold*``
       as ``unresolved``, which ``make measure`` counts and the target check
       fails; the setup calls' own hold passes in release 1.1's figures are
       not split
   * - DR-48
     - The documents name one departure where the flow has several. The
       review's introduction says that the implementation departs from the
       plan's section in one point; the plan's subsection names the twin at
       the driver and the clock taken from the root's output, but not the
       tapped drivers' sizing, the port net's rule, ``ring_clk``'s smaller
       root buffer (DR-43), the 40 and 50 ps setup margins (DR-44), the
       routed repair's second call with HB cells free and threshold swaps
       only (DR-46), nor the ECO repair's split and its margin rule
       (DR-45), though the plan says that setup and electrical repair run
       with HB cells barred, in calls of their own.
     - Low
     - Each departure goes into the plan's subsection with its reason, and
       the review's introduction names them.
     - the plan's subsection read against the change to the flow
     - done: the plan's subsection names each departure with its reason,
       and the review's introduction points to DR-40 to DR-48
