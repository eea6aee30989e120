Release 1.0: both revisions from a clean clone, sign-off with the release bars
===============================================================================

Run: ``make release SIGNOFF_JOBS=7`` in a fresh ``git clone`` of commit
90a3d12 with an empty build folder, started 2026-12-20 20:25:54 and ended
22:31:16. It ran, in this order: synthesis (20:26), the base layout (final
at 20:29), the strip layout from the base placement (final at 20:33), the pin
comparison, the layout-target checks of both routed layouts, ``make
measure`` and the connectivity check of every stage of both revisions, the
scan flush of both final netlists, the four-state reset test, the hand-off
views of both revisions with their checks (manifests written 20:43 and
20:45), and then the whole runs ``signoff run signoff/NAME.toml --release
--out build/signoff/NAME -j 7`` of both revisions side by side from 20:45.

What the build gave
-------------------

Both final DEFs are identical, byte for byte (sha256), to the layouts that
the recording runs read: the base to the layout of commit 938b50d, the strip
to that of commit 509e244 (``68926dd9...`` and ``d9e0fb9f...``). The flow
therefore repeats exactly at its fixed thread counts, and the commits since
(documents, checks, the bench of commit 7fcf0a7 and the Makefile) left the
layouts unchanged.

Project scripts, as printed::

    pin_compare: PASS
    layout_targets: PASS                      (base: utilization_start_pct 40.19, target 40.00)
    layout_targets: PASS                      (strip: utilization_start_pct 47.50, target 48.00)
    netlist_connectivity: PASS                (twelve stage netlists)
    SCAN FLUSH PASS: 8 chains, 2073 shifts    (base, final netlist, 208 s)
    SCAN FLUSH PASS: 8 chains, 2073 shifts    (strip, final netlist, 174 s)
    RESET X PASS
    handoff_manifest: 39 files, 10 checks passed, commit 90a3d123b192
    handoff_manifest: 40 files, 11 checks passed, commit 90a3d123b192

The manifests are kept in ``runs/release-1.0/`` (written by
``scripts/handoff_manifest.py``; the views themselves are built files and not
committed).

Sign-off, release bars
----------------------

Verdict lines, as printed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lapua_toe_strip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lapua_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of both runs has ``"release": true`` and an empty
``not_run`` list. The record check compares the run's main figures with
``runs/signoff.csv`` (the recording runs of 16:11 and 17:56); every figure
came out equal:

=====================  ==========================  ==========================
Figure                 ``lapua_toe``               ``lapua_toe_strip``
=====================  ==========================  ==========================
setup slack, SS        +40.9 ps                    +43.3 ps
hold slack, FF         +9.2 ps                     +7.9 ps
static IR drop         VDD 2.45%, VSS 2.07%        VDD 2.45%, VSS 2.04%
power (workload, SS)   78.14 mW                    78.16 mW
wire length            797.95 mm                   774.63 mm
mutants                30 of 30, 20 of 20          30 of 30, 20 of 20
coverage               lines 99.8%, branches 99.4% lines 99.8%, branches 99.4%
DRC deck               0 violations, 90 of 450     0 violations, 84 of 420
                       windows                     windows
=====================  ==========================  ==========================

The whole runs took 105 minutes (base) and 104 minutes (strip) side by side
at seven threads each. Unlike the recording runs, both read the committed
bench of commit 7fcf0a7, with the DR-23 and DR-24 scenarios (bench 16 of 16,
gate-level simulation 24 of 24 on both).

Excerpts: ``runs/signoff/lapua_toe.release.txt`` and
``runs/signoff/lapua_toe_strip.release.txt``. The two runs printed into one
log; their lines were told apart by each check line's time in its own
``report.json``.

What stays open
---------------

Sign-off passed with the release bars, so both revisions are signed off.
One target of the specification is missed and stays listed in
``signoff/pending`` (a row of the project's own, under no sign-off check):
the strip's starting utilization, 47.50% against 48%. The other open items
are those of the README's "Open items".

After the release
-----------------

Runs on the release's layouts and netlists, with the commits after it:

- ``signoff run signoff/NAME.toml --only drc --seed 2`` and ``--seed 3``
  on both revisions (22:44 to 00:09, three threads each): ``PASS  drc  3 of
  3 items passed`` in all four runs, each on another draw of 90 of 450
  (base) or 84 of 420 (strip) windows.
- ``signoff run signoff/lapua_toe.toml --only gatesim`` at 22:38 with the
  new reset scenarios (``SC_RING_STOP``, nine ``SC_FETCH_RESET`` cases):
  ``FAIL  gatesim  22 of 24 items passed``; ``synth/test=reset`` and
  ``final/test=reset`` failed at every seed with "bench: first ring edge
  3.00 ns after ring_clk was let go, expected 1.0". The bench stopped the
  ring clock by forcing it low, and the gate-level build let the force go at
  another phase of the free-running clock than the RTL builds. The stop now
  holds the clock generator (``ring_hold``); the rerun at 23:47 gave ``PASS
  gatesim  24 of 24 items passed``, and the white-box reset run
  (``make bench-whitebox``, 837 s) passed on the same bench.
- ``.ci/run`` on a clean clone of commit 466b343 with an empty HOME (22:41
  to 23:13, the five CI streams side by side): ``ci: every step passed``,
  1,937 s.
- ``.ci/run`` on a clean clone of commit e52ba21 (the bench with the hold),
  2026-12-21 00:26 to 01:00 with nothing else running: ``ci: every step
  passed``, 1,979 s (mutants 1,978 s, coverage 1,829 s, bench 1,755 s, flow
  991 s, white-box 933 s).
