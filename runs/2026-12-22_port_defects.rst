Four defects at the ports: the mend, its cases and the layouts of release 2.0
=============================================================================

Four defects of the RTL were seen at the block's ports, on the released RTL
and on the ECO levels' patched RTL: the ACK timer ran on after ``ACK_TICK``
was written 0; the timer acted on an ACK-pending bit that a FLUSH or INSTALL
had just cleared; an INSTALL released segments that had parked after its
context write; and releases and age-outs of a connection waited as long as
it received one segment every two cycles, holding every ring command behind
them. Each breaks a rule of the interface specification (Registers; Register
ring and its ACK timer; Out-of-order tracker; Segment input). The mends are
RTL changes, so both revisions were laid out again from the RTL with the
released flow (generation 1.1), and the GAP ECO was applied to the new
layouts by its unchanged stage. This record gives the cases, the runs and
their figures; the causes and mends are in the commit messages named below.

Changes
-------

=========  ====================================================================
Commit     Change
=========  ====================================================================
9e61a6b    The locked review cases include the project's directed-case file
           ``tb/lapua_toe_cases.svh``.
2e25c54    ACK timer cases, seen failing on the unmended RTL.
95dc4d4    ``ack_map``: ``ACK_TICK`` at 0 ends a running scan and bars new
           timer offers; the scanner no longer offers a bit whose clear (a
           command's, or the update's) is on its way to the map.
2b6a418    ``ooo_track``, ``drain``: entries of a connection become *owed*
           to a FLUSH or INSTALL while its access is at R4; later lookups and
           joins leave owed entries out, the release sends exactly the owed
           entries not claimed and ends when none is left; the waits for a
           quiet connection are gone. Age-outs wait only for an unresolved
           gap filler that will claim the entry. Release cases, seen
           failing on the unmended RTL.
d5e1c90    The GAP ECO's RTL patch regenerated for the tracker's new header
           comment (its added and removed lines unchanged).
1d9a03e    Interface specification and plan follow the mended design.
2e2bd1a    Both changes merged: the commit whose layouts are below.
7a8c7a5    The out_path unit bench's reference follows the owed-entry
           releases (``make unit`` passes at seeds 1 to 3).
10851c8    The cases of both groups written out in the directed-case file
           itself (they were two files that it included); no case changed.
           The review run passes at seeds 1 to 3 in the simulator.
=========  ====================================================================

Directed cases
--------------

Run in the review run of the bench (``+test=review``), in the simulator at
seeds 1 to 3 on the unmended RTL (commit 9e61a6b with the cases added) and on
the mended RTL, and in sign-off's bench check of both benches on commit
2e2bd1a (``make bench``, ``make bench-eco``: 16 of 16 each).

======================  ==========================================  ==========================================
Case                    Unmended RTL                                Mended RTL
======================  ==========================================  ==========================================
ACK timer off           seed 1: 177 of 192 segments still waiting   6 TIMER requests before the readback,
(64 pending, write of   584 cycles after the readback with          none after; every segment accepted in
0 mid-scan)             ``m_ack_tready`` low; 38 TIMER requests     time (seeds 1 to 3)
                        after the readback (seeds 1 to 3 alike)
ACK timer beside        failing trials: 9 of 40 (seed 2), 2 of 40   40 of 40 trials pass (seeds 1 to 3)
FLUSH and INSTALL       (seed 3); e.g. "FLUSH after INSTALL read
                        back ack_count 0, expected 105", "two
                        FLUSHes read back ack_count 13 then 0"
3a: INSTALL, then       "2 segments parked after the INSTALL's      28 of 42 segments parked after the write,
segments                write were released FLUSHED" (seed 1, 2)    none released; fillers drain them
3b: parked before,      "3 entries released FLUSHED, expected       only the earlier entry released
``m_punt`` held         only the one parked before the write"
4a: commands during     "the command behind the first never took    184 and 92 cycles between the commands'
one segment every two   effect while 1328 segments followed it"     writes (limit 400), 1,240 segments after
cycles
4b: age-out during      "the aged entry did not leave during 3005   aged entry out 40 cycles after it was
the same traffic        cycles of traffic"                          offered (limit 400)
======================  ==========================================  ==========================================

Layouts
-------

``make final`` of both revisions on commit 2e2bd1a, 2026-12-22 21:16 to
21:35 (synthesis, then the base in about 11 minutes and the strip in about
6, eight threads), and ``make eco-layout`` of both ECO levels on them
(21:36 to 21:46). The same commit rebuilt the base in a second build folder
at 21:50 with a database and DEF identical by sha256. Before it, the
unmended RTL (commit 9e61a6b) rebuilt release 1.1's base byte for byte on
this machine (sha256 of the database, DEF and GDS against the release 1.1
manifest, ``scripts/layout_identity.py``, 20:23 to 20:35).

=============================  =================  =================  =================  =================
Figure (flow)                  Base, release 1.1  Base, 2e2bd1a      Strip, release     Strip, 2e2bd1a
                                                                     1.1
=============================  =================  =================  =================  =================
Cells at synthesis             50,661             50,790             same netlist       same netlist
Flip-flops                     15,509             15,514
Utilization at the start       40.19 %            40.16 %            48.05 %            48.06 %
Utilization placed             43.78 %            44.01 %            50.95 %            49.89 %
Setup at SS (flow, clk)        +33.2 ps           +18.4 ps                              +52.6 ps
Hold at FF (flow, clk)         +9.3 ps            +9.3 ps                               +9.0 ps
clk registers at SS            270.7 to 304.5 ps  332.6 to 364.9 ps  356.1 to 385.3 ps  328.9 to 367.1 ps
clk registers at FF            138.6 to 159.4 ps  172.9 to 196.9 ps  184.4 to 203.6 ps  166.3 to 194.3 ps
clk tree depth (buffers)                          7 to 10            8 to 11            6 to 9
SRAM clock leads at FF                            16.4 to 19.2 ps                       6.3 to 22.0 ps
HB delay cells                 3,676              3,815 (180 by      5,331              2,904 (136 by
                                                  setup repair)                         setup repair)
Wire length                    797.95 mm          796.9 mm (flow)    792.14 mm          773.8 mm (flow)
=============================  =================  =================  =================  =================

Release 1.1's columns are from the README of release 1.2 (flow and sign-off
figures as listed there); the new columns are from ``build/*/final/measure.txt``
and ``timing_1_final.txt`` of these layouts. The base's worst setup paths
at SS are in the checksum accumulator (``u_csum.acc``, +18.4 ps), the
context lookup's end (``r2_end``) and the tracker lookup's run count
(``lk_run_count``, +25.2 ps, which now also compares each entry with the
released connection). The base's ``clk`` tree came out about 60 ps later than
release 1.1's and one to three buffers deeper; the strip's tree came out
shallower and earlier than its release 1.1 tree, with 2,427 fewer HB
cells. Nothing in the flow changed: the difference comes from the netlist
(129 cells more) and the placement that follows from it; the tree builder's
choices were not traced further.

ECO levels
----------

The ECO stage applied the unchanged GAP patch module (509 gates and two
flip-flops) to each new layout:

======================================  =================  =======================
Figure (ECO stage)                      ``lapua_toe_eco``  ``lapua_toe_strip_eco``
======================================  =================  =======================
Cells added (goal at most 571)          563                563
Cells removed, moved                    0, 0               0, 0
Nets rerouted (stage's count)           540                527
Router violations                       0                  0
Setup at SS: released level, patched,   +33.0, -67.2,      +67.3, -31.9,
after repair (ECO endpoints)            +3.6 ps            +51.5 ps
Hold at FF after repair                 +25.5 ps           +29.8 ps
======================================  =================  =======================

The base ECO's repair, aiming at the released level's own slack (18.4 ps),
stopped at +3.6 ps ("unable to repair all setup violations", 31 cells added
by the repair): its
worst path runs from the payload delay line through the update's
late-verdict word logic to ``u_ctx_update.r6_word[155]``, and on it stand
three HB1 hold cells that the released layout's own hold repair placed
before the ECO's ``eco_gap_0430``; the ECO may not change or remove cells of
the released layout.

Project checks
--------------

On these layouts (commit 2e2bd1a, 21:47 to 22:10): pin comparison PASS;
final layout targets PASS on both revisions (start utilization 40.16 % and
48.06 %, 0.16 and 0.06 points over the targets); netlist connectivity PASS;
scan flush PASS (8 chains, 2,074 shifts; 2,075 on the ECO levels); four-state
reset test PASS (428 ``clk`` and 105 ``ring_clk`` checks); ``make
eco-checks``: equivalence of each ECO layout's netlist with the patched RTL,
scan flush, layout targets, connectivity, pin comparisons and the patched
RTL's reset test, all PASS.

Sign-off
--------

Whole recording runs in the build folder of the layouts above (commit
2e2bd1a): ``signoff run signoff/lapua_toe.toml --record -j 7`` and the same
for ``lapua_toe_strip``, side by side from 2026-12-22 21:36; the two ECO
levels with ``-j 4`` from 21:59 beside them. Excerpts in
``runs/signoff/*.release-2.0.txt``.

======================  =========================  =========================
Figure (sign-off)       ``lapua_toe``              ``lapua_toe_strip``
======================  =========================  =========================
Verdict                 SIGNOFF PASS, 28 checks    SIGNOFF PASS, 29 checks
                        (00:12)                    (00:14)
Setup at SS, TT, FF     +20.2, +142.8, +211.3 ps   +55.0, +173.2, +231.2 ps
Setup at SS, shift      +696.6 ps                  +725.7 ps
Hold at FF, TT, SS      +9.2, +13.4, +24.5 ps      +8.9, +14.4, +24.9 ps
Power at SS, workload   78.62 mW                   78.53 mW
IR drop VDD, VSS        2.47 %, 2.15 %             2.45 %, 2.05 %
Wire length             796.12 mm                  772.89 mm
DRC                     0 (90 of 450 windows)      0 (84 of 420 windows)
Bench, gate level       16 of 16, 24 of 24         16 of 16, 24 of 24
Coverage                lines 99.82 %, branches    the same
                        99.41 %
Mutants                 26 of 30, control 20 of    the same draw and
                        20                         verdicts
======================  =========================  =========================

Against release 1.1's record (``runs/signoff.csv`` before these runs): the
base's setup slack at SS fell from +40.9 to +20.2 ps (its worst paths are in
the checksum accumulator, the context lookup's end and the tracker lookup's
run count) and its power rose from 78.14 to 78.62 mW with a ``clk`` tree
about 60 ps later; the strip's setup rose from +28.0 to +55.0 ps and its
power fell from 79.66 to 78.53 mW with 2,427 fewer HB cells. Hold at FF is
within 0.3 ps of release 1.1's on both.

The four surviving mutants: bit 7 of the tracker's age candidates stuck at
0 (slot 7 never ages), the replay engine's flush case match stuck at 1 in
its done flag, the access starvation count of ``rx_in`` not saturating, and
``rel_mark`` set by TIMER accesses too. The first, third and fourth now
have directed cases that catch them (commit f87af93, verification
document); the second is explained there and listed as a survivor.
Sign-off's mutants check on the bench with these cases (``signoff run
signoff/lapua_toe.toml --only mutants -j 6``, commit 1cee708, 2026-12-23
01:05 to 01:54, a folder of its own) caught 29 of 30 and 20 of 20 control
mutants; the drain mutant is the only survivor.

The ECO levels' first runs (``-j 4``, from 2026-12-22 21:59, beside the
base's and strip's) passed every check they reached but had not ended at
01:25, while compiling their gate-level benches, and were stopped. They were
run again in the same build folder, with the layouts checked first against
``runs/release-2.0/layouts.sha256`` (all twelve files OK) and the patched RTL
and bench made again by ``make eco-source`` on commit 7c654be (the patched
RTL equal to that of the first runs): ``signoff run
signoff/lapua_toe_eco.toml --record -j 7`` and the same for
``lapua_toe_strip_eco``, side by side from 2026-12-23 03:21. From 03:42 to
05:57 two runs of base and strip with the release bars (``--release -j 4``)
ran beside them and were stopped unfinished, since the four runs together
left the ECO levels' runs at 15 and 19 passed checks of their 29 after two and a half
hours. Excerpts in ``runs/signoff/*_eco.release-2.0.txt``.

======================  =========================  =========================
Figure (sign-off)       ``lapua_toe_eco``          ``lapua_toe_strip_eco``
======================  =========================  =========================
Verdict                 SIGNOFF PASS, 29 checks    SIGNOFF PASS, 29 checks
                        (06:24)                    (06:22)
Frozen                  5 of 5, 0 changes          5 of 5, 0 changes
Goals                   563 cells added, 0         563, 0, 0
                        removed, 0 moved
Setup at SS, TT, FF     +17.4, +143.0, +211.3 ps   +55.0, +170.8, +230.8 ps
Setup at SS, shift      +696.6 ps                  +725.7 ps
Hold at FF, TT, SS      +9.7, +14.0, +25.5 ps      +8.9, +14.4, +24.9 ps
Power at SS, workload   78.81 mW                   78.73 mW
IR drop VDD, VSS        2.47 %, 2.15 %             2.45 %, 2.05 %
Wire length             805.93 mm                  785.23 mm
Routing                 0 opens of 63,460 nets     0 opens of 62,502 nets
DRC                     0 (90 of 450 windows)      0 (84 of 420 windows)
Bench, gate level       16 of 16, 24 of 24         16 of 16, 24 of 24
Coverage                lines 99.82 %, branches    the same
                        99.42 %
Mutants                 29 of 30, control 20 of    the same draw and
                        20                         verdicts
======================  =========================  =========================

The base ECO's worst setup path at SS is the changed path that the ECO
stage's repair left at +3.6 ps in the flow's timing, from the payload delay
line to ``u_ctx_update.r6_word[155]``; sign-off puts it at +17.4 ps. The
strip ECO's worst setup and hold paths are those of the strip, at the same
slack. Against release 1.2's ECO levels (``runs/signoff.csv`` before these
runs): setup at SS +39.3 to +17.4 ps on the base ECO and +28.5 to +55.0 ps
on the strip ECO, following their released levels; hold at FF +8.0 to +9.7
and +8.6 to +8.9 ps; power 78.35 to 78.81 and 79.88 to 78.73 mW. The
mutants check on the patched bench with the directed cases caught 29 of 30,
the drain survivor again. ``runs/signoff.csv`` now holds the rows of all
four levels of release 2.0.

Release views in a clean clone
------------------------------

``make release-views`` in a fresh clone of commit ab79893 with an empty
build folder, 2026-12-23 06:33 to 07:14, at low priority beside the runs
with the release bars below: synthesis, both revisions from the RTL, the
ECO stage on both, every project check of ``make signoff-build`` (pin
comparison, final layout targets, measures, connectivity, scan flush of both
revisions, four-state reset test and ``make eco-checks``) and the hand-off
views of all four levels, every check PASS. All twelve files listed in
``runs/release-2.0/layouts.sha256`` were equal to the ones that the
recording runs read. The manifests are ``runs/release-2.0/*.manifest.txt``
(39, 40, 40 and 41 files; 10, 11, 11 and 12 view checks PASS).

Runs with the release bars
--------------------------

First attempt. ``signoff run signoff/lapua_toe.toml --release -j 7`` and the
same for ``lapua_toe_strip``, side by side in the build folder of the
recording runs from 2026-12-23 06:31, on commit caf918c, whose bench has the
directed cases as they stand (the recording runs of base and strip read the
bench of commit 2e2bd1a). Neither ended: both were stopped at 08:59, with
every check they had ended passed and none failed (15 checks on the base,
17 on the strip, among them the strip's bench, 16 of 16). From about 07:40
both were compiling their gate-level and coverage benches, single-threaded
compiles of 30 to 45 minutes each.

Second attempt, 2026-12-23, in the same build folder, whose twelve layout
files were equal to ``runs/release-2.0/layouts.sha256`` (12 of 12 OK at
11:50 and again at 15:25). Each run is ``signoff run signoff/LEVEL.toml
--release --out build/signoff/LEVEL_release``. Commit 724e965 differs from
99c58bb in documents only.

=======================  ===========================  ===========================================
Level                    Started                      Result
=======================  ===========================  ===========================================
``lapua_toe``            11:56, ``-j 7``, 99c58bb     SIGNOFF PASS at 14:55 (10,728 s): 29 checks,
                                                      record 20 of 20; setup +20.2 ps at SS, hold
                                                      +9.2 ps at FF, 78.62 mW, IR drop 2.47 %
                                                      (VDD); mutants 29 of 30 (the drain
                                                      survivor), control 20 of 20; coverage
                                                      99.82 % of lines, 99.41 % of branches
``lapua_toe_strip_eco``  13:24, ``-j 5``, 724e965     SIGNOFF PASS at 16:57 (12,783 s): 30 checks,
                                                      record 20 of 20, frozen 5 of 5 at 0
                                                      changes, goals 8 of 8 (563 cells added, 0
                                                      removed, 0 moved); setup +55.0 ps, hold
                                                      +8.9 ps, 78.73 mW, IR drop 2.45 %; mutants
                                                      29 of 30 (the drain survivor)
``lapua_toe_strip``      11:56, ``-j 7``, 99c58bb     killed at 13:33 by the kernel's
                                                      out-of-memory killer, 18 checks passed and
                                                      none failed; started again at 14:17
                                                      (``-j 4``, 724e965), stopped unfinished at
                                                      17:27 with 10 checks passed and none
                                                      failed, compiling its activity bench
``lapua_toe_eco``        13:24, ``-j 5``, 724e965     killed at 13:35 by the out-of-memory
                                                      killer, 5 checks passed and none failed;
                                                      started again at 14:17 (``-j 4``), stopped
                                                      unfinished at 17:27 with 14 checks passed
                                                      and none failed, compiling its gate-level
                                                      bench
=======================  ===========================  ===========================================

The kills: from 13:24 four runs ran side by side. The ECO levels' runs were
started while base and strip were in single-threaded compiles with eleven
cores idle. Each run's own process holds 6 to 7 GB, and its timing checks
start several timing processes of about 2.5 GB each; together they passed
the machine's 47 GB, and the kernel killed the two largest processes, the
runs of the strip and of the base ECO. A swap file of 24 GB was then added
to the machine (14:16; it is not part of the repository). Sampled every 5 s
from 14:17, memory in use peaked at 45.8 GB (14:26) and no swap was used.
Release 2.0 thus has runs with the release bars that passed for two of its
four levels; the strip and the base ECO have none that ended.

Bound on a FLUSH or INSTALL
---------------------------

The interface specification (Register ring) gave the bound on a FLUSH or
INSTALL with every east ``tready`` high as 1,200 cycles of its write. That
figure holds only at the 8 entries of this design: the tracker's depth
``OOO_ENTRIES`` is a parameter of the top level, and the requirements accept
8 to 24 entries. The reasoning behind the figure counts the owed entries,
each a descriptor and 64 payload beats at one beat a cycle, behind one live
punted segment, so it grows with the depth. The specification now gives the
bound as 150 x ``OOO_ENTRIES`` cycles (1,200 at 8), and the verification
plan and the README's open items follow. This is a change to the documents
alone: no case was run for it, and no case measures the bound at any depth.

Pictures
--------

``make doc-images`` and ``make eco-images`` on these layouts (2026-12-22
23:05): the routed base and strip, and the ECO cells (red) over each ECO
level's placement.

.. image:: ../doc/images/lapua_toe.png

.. image:: ../doc/images/lapua_toe_strip.png

.. image:: ../doc/images/lapua_toe_eco.cells.png

.. image:: ../doc/images/lapua_toe_strip_eco.cells.png
