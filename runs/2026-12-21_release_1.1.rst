Release 1.1: the strip of 37 rows, both revisions from a clean clone
=====================================================================

Run: ``make release SIGNOFF_JOBS=6`` in a fresh ``git clone`` of commit
23f93b2 with an empty build folder, started 2026-12-21 06:48:47 and ended
09:41:01. It ran synthesis, both layouts, the pin comparison, the layout
targets, ``make measure``, the connectivity check of every stage, the scan
flush of both final netlists, the four-state reset test and the hand-off
views of both revisions (manifests written 07:08 and 07:09), and then the
whole runs ``signoff run signoff/NAME.toml --release --out
build/signoff/NAME -j 6`` of both revisions side by side from 07:10. The
machine also ran two ECO layout trials and a bench build at four threads
or less in other folders meanwhile.

What the build gave
-------------------

The base's final DEF is identical by sha256 to release 1.0's
(``68926dd9...``), and the strip's to the layout that the strip's recording
run of 04:39 read (``5c8ea859...``, the 37-row strip of commit 1593166).

Project scripts, as printed::

    pin_compare: PASS                         (north edge 9.990 um lower, 1.0 um clearance)
    layout_targets: PASS                      (base, utilization_start_pct 40.19)
    layout_targets: PASS                      (strip, utilization_start_pct 48.05, floor 48)
    netlist_connectivity: PASS                (twelve stage netlists)
    SCAN FLUSH PASS: 8 chains, 2073 shifts    (base, final netlist)
    SCAN FLUSH PASS: 8 chains, 2073 shifts    (strip, final netlist)
    RESET X PASS
    handoff_manifest: 39 files, 10 checks passed, commit 23f93b23b50c
    handoff_manifest: 40 files, 11 checks passed, commit 23f93b23b50c

The manifests are in ``runs/release-1.1/`` (written by
``scripts/handoff_manifest.py``).

Sign-off, release bars
----------------------

Verdict lines, as printed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lapua_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lapua_toe_strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ``report.json`` have ``"release": true`` and an empty ``not_run``
list. The record check compared the main figures with ``runs/signoff.csv``
(base: the recording run of 2026-12-20 16:11; strip: that of 2026-12-21
04:39), and every figure came out equal:

=====================  ==========================  ==========================
Figure                 ``lapua_toe``               ``lapua_toe_strip``
=====================  ==========================  ==========================
setup slack, SS        +40.9 ps                    +28.0 ps
hold slack, FF         +9.2 ps                     +8.6 ps
static IR drop         VDD 2.45%, VSS 2.07%        VDD 2.45%, VSS 2.05%
power (workload, SS)   78.14 mW                    79.66 mW
wire length            797.95 mm                   792.14 mm
mutants                30 of 30, 20 of 20          30 of 30, 20 of 20
coverage               lines 99.8%, branches 99.4% lines 99.8%, branches 99.4%
bench, gate level      16 of 16, 24 of 24          16 of 16, 24 of 24
DRC deck               0 violations, 90 of 450     0 violations, 84 of 420
                       windows                     windows
=====================  ==========================  ==========================

The whole runs took 144 minutes (base) and 151 minutes (strip) side by
side at six threads each. Both read the committed bench of commit c7fd15d,
with the reset scenarios added after release 1.0.

Excerpts: ``runs/signoff/lapua_toe.release-1.1.txt`` and
``runs/signoff/lapua_toe_strip.release-1.1.txt``. The two runs printed into
one log; their lines were told apart by each check line's time in its own
``report.json``.

What stays open
---------------

The strip's ``clk`` tree is deeper than release 1.0's strip (run record of
the 37-row strip). DRC ran on the deck's sample of windows. The rest is
under "Open items" in the README.
