Closure: one reset per domain, scheduled SRAM clocks, whole sign-off runs
==========================================================================

Runs: the layouts of commit 938b50d (``make final``, base 14:53 to 14:57 with
synthesis, strip 14:57 to 15:00), sign-off runs with ``--only`` on them
(14:58 to 15:45), the whole runs ``signoff run signoff/NAME.toml --record``
of both revisions started at 16:11, and the strip layout of commit 509e244
(``make final``, 17:50 to 17:55) with its whole run started at 17:56. The
whole runs read a copy of the tree taken at 16:10, whose bench lacked the
DR-23 and DR-24 scenarios and two later changes of the DR-17 and DR-18
scenarios (commit 7fcf0a7 has them); the strip's run of 17:56 read the bench
of commit 7fcf0a7.

What changed
------------

The RTL gained one reset per clock domain (DR-17 to DR-22) and the two fixes
of their own review (DR-23, DR-24); the flow schedules each SRAM's clock
20 ps (FF) ahead of its launching registers and stitches the scan chains
within each clock gate; the outline is frozen. The trials behind the flow
changes are in "Closure trials: SRAM clock schedule, chain order, routing
hot spots".

Partial runs
------------

``--only slack,clocks,electrical,sdc,constrained,exceptions,crossings,structure,corners,parasitics``
(and ``frozen`` for the strip) passed on both layouts of commit 938b50d: the
ports now driven through the reset synchronizers (DR-27) met their budgets,
and the clock check's port registers stayed within their window (port skew
14.6 ps base, 21.6 ps strip, against 50 ps).

Whole runs of 16:11
-------------------

The base ended SIGNOFF PASS, 28 checks passed::

    PASS  slack        36 of 36 items passed, 4219 s
    PASS  ir           2 of 2 items passed, 4946 s
    PASS  gatesim      24 of 24 items passed, 5671 s
    PASS  mutants      2 of 2 items passed, 5907 s
    SIGNOFF PASS lapua_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The strip failed ir alone::

    FAIL  ir           1 of 2 items passed, 5579 s
            fail drop/VDD: 3.0746 % (at most 3), 19.4 mV at u_rx_pipe.u_payload_dly._08115_ (223.56, 73.71)
    SIGNOFF FAIL lapua_toe_strip (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record

Diagnosis: the worst cell sits at the west end of the rows east of the
payload macros. Those rows start at x 222.966 um; the regular M5 pair nearest
them is at 222.48 um, inside the macros' halo, where no M2 rail runs, so it
feeds none of them, and their first cells hang 9.7 um from the next pair at
233.28 um on rails fed from one side. The base has the same geometry and its
worst VSS cell is in the same place (2.07%, 13.0 mV at x 223.263, y 79.92),
but the strip's denser placement (69% of the core against 64%) pushed VDD
over the limit. The earlier strip layout of commit fd90792 read 2.54% there.

Fix: ``pdn.tcl`` adds M5 pairs at the positions of ``design(pdn_extra_m5_x)``,
and the strip sets one at x 224.16 um (commit 509e244). The base keeps its
signed-off grid.

================================  ===================  ===================
Figure (strip)                    Commit 938b50d       Commit 509e244
================================  ===================  ===================
static drop VDD (sign-off)        3.07 % (19.4 mV)     2.45 % (15.4 mV)
static drop VSS (sign-off)        2.84 % (17.9 mV)     2.04 % (12.9 mV)
setup at SS, flow extraction      +66.5 ps             +39.7 ps
hold at FF, flow extraction       +9.9 ps              +8.0 ps
cells (10 macros included)        60,983               59,368
HB delay cells                    4,320                2,645
================================  ===================  ===================

Whole run of 17:56 (strip)
--------------------------

The strip, with the extra pair and the bench of commit 7fcf0a7, ended
SIGNOFF PASS, 29 checks passed (frozen logic and ports included)::

    PASS  slack        36 of 36 items passed, 556 s
    PASS  bench        16 of 16 items passed, 2354 s
    PASS  ir           2 of 2 items passed, 3737 s
            drop/VDD 2.447 % (at most 3), 15.4 mV at u_rx_pipe.u_ctx_mem.g_bank[2].u_ram.u_high (81.72, 44.064)
    SIGNOFF PASS lapua_toe_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst VDD point moved from the rows east of the payload macros to a
context SRAM, where the base's worst point is too. The run took 65 minutes
at ``-j 14`` alone on the machine, against about 98 minutes for each of the
two runs of 16:11 side by side at ``-j 7``.

Not run: a ``--release`` run of either revision (it needs a whole run of its
own after the recording run), and a whole run of the base with the bench of
commit 7fcf0a7 (the strip's run read it; bench, coverage, mutants and
gate-level simulation passed there).
