Design review
=============

The plan was reviewed once, from the requirements and the plan with its
sign-off limits, by working concrete cases through it. Each row gives the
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
     - pass: bench (as DR-1) and sign-off gatesim, 22 items from random starts and all ones (whole run of 03:11 on the layout of commit 0e36c20)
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
     - pass: ``--early`` on the synthesized netlist, sdc, constrained and exceptions clean in func and shift (commit 0e36c20)
   * - DR-10
     - IR drop was to be judged at the typical corner.
     - Medium
     - The power corner is SS in the limits.
     - sign-off ``ir`` on both revisions
     - see the README (whole sign-off of the base); strip revision not run
   * - DR-11
     - Channels counted as placeable, and no room for macro hold cells.
     - Medium
     - Utilization over the placeable area, hold budgeted beside the macro
       pins and with scheduled macro clocks.
     - utilization script on both floorplans; strip revision routed
     - utilization 39.8% base, 47.1% strip at the floorplan; strip routed with no overflow and no router violations (layout of 03:04 to 03:20, commit 0e36c20)
   * - --
     - The cells limit (94,000) is twice the planned 47,000.
     - Low
     - Not adopted: the limit is a ceiling, and the planned size is held by
       counting cells at trial synthesis and setting ``OOO_ENTRIES``.
     - trial synthesis cell count
     - kept: 48,950 logic cells at ``OOO_ENTRIES`` = 8, against 47,000 planned
