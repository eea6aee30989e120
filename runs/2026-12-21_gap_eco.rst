GAP requests: the ECO on both released layouts
==============================================

Release 1.2 adds the GAP requests of the interface specification (section
"GAP requests") to the released layouts of ``lapua_toe`` (release 1.0 and
1.1) and ``lapua_toe_strip`` (release 1.1) as an ECO. The frozen RTL, bench
and flow stay as they are; the RTL and bench changes are the patches in
``eco/``, and the layout change is the ECO stage ``eco/lapua_toe_eco.tcl`` on
each released final database (back-end document, section "ECO stage: GAP
requests"). The two new levels are ``lapua_toe_eco`` and
``lapua_toe_strip_eco``.

Runs
----

* ``make eco-source eco-synth eco-cells`` and ``make eco-layout
  BLOCK=lapua_toe_eco`` and ``BLOCK=lapua_toe_strip_eco`` on commit 0bf95cc,
  2026-12-21 09:30 to 09:37 (the ECO stage takes 81 s and 79 s in the layout
  tool at eight threads). The figures below are from these layouts.
* ``make release-views`` (``make signoff-build``, the hand-off views of all
  four levels and the released layouts' identity with release 1.1) on a
  fresh clone of commit 6222270 with an empty build folder, 2026-12-21 14:08
  to 14:54. It rebuilt both released layouts from the RTL and both ECO
  layouts on them; every DEF came out identical by sha256 to those of 09:37
  (``lapua_toe_eco.def`` ``88e2d399...``, ``lapua_toe_strip_eco.def``
  ``e0fec67f...``), and ``make eco-checks`` passed (section "Checks of the
  project's scripts"). Hand-off: 40 and 41 files with 11 and 12 view checks
  PASS for the ECO levels; the released levels' views equal release 1.1's
  but for the logs' time stamps.
* The same layouts, rebuilt in the working folder from 14:08 to 14:21
  (DEFs identical by sha256; commits 2105370 to 6222270 in that time change
  documents and one make target only), are the ones that the recording runs
  read: ``signoff run signoff/lapua_toe_eco.toml --record -j 7`` and the same
  for ``lapua_toe_strip_eco``, side by side from 14:22 (section
  "Sign-off"). Earlier recording runs, started at 10:23, ended with the
  machine before their verdicts and are not used.

What the change adds
--------------------

The patch module ``eco/gap_ack_delta.sv`` holds the logic that the RTL patch
adds, with the released registers and nets it reads and drives as ports.
Synthesized alone at SS with the flow's libraries and don't-use list
(``tools/synth_patch.tcl``) it has 509 gates and two flip-flops,
``u_out_path.u_ooo_track.lk_parked`` (the tracker lookup's parked-data flag)
and ``u_rx_pipe.u_predict.dec_parked`` (its copy with the prediction). The
whole patched RTL, synthesized as the released RTL is (``make eco-synth``,
the ECO levels' equivalence reference), against the released synthesized
netlist (``make eco-cells``, ``build/lapua_toe_eco/synth/cell_delta.txt``):

==========================  ===========  ===========  ===========
Figure (synthesis)          Released     Patched      Added
==========================  ===========  ===========  ===========
Standard cells              50,661       50,468       -193
Flip-flops                  15,509       15,511       +2
SLVT share                  2.65 %       2.12 %       -0.53 points
Cell area, macros out       8,269.8 um2  8,257.4 um2  -12.4 um2
==========================  ===========  ===========  ===========

Synthesis of the whole RTL restructures units that the patches leave alone
too (``u_out_path.u_tx_out`` alone comes out 241 cells smaller, with the
ACK queue's reason bits now driven by the patch), so the whole-netlist
count is no measure of the ECO; the patch module's 511 cells are.

The ECO stage
-------------

Figures from ``build/<level>/final/eco_report.txt``, ``eco_cells.txt`` and
``eco.log``; sign-off's own counts of the same change are in section
"Sign-off".

===================================================  ===============  ===============
Figure                                               ``lapua_toe_     ``lapua_toe_
                                                     eco``            strip_eco``
===================================================  ===============  ===============
Cells added                                          542              560
- patch gates                                        509              509
- patch flip-flops (``SDFHx1``)                      2                2
- buffers before critical register outputs           6                16
- repair: ``load_slew`` buffers                      5                10
- repair: ``rebuffer`` cells (HB1xp67 of them)       20 (19)          22 (20)
- repair: ``hold`` cells                             0                1
Cells removed, start cells moved, resized            0, 0, 0          0, 0, 0
HB delay cells added (any repair)                    19               23 and 1 HB2
Filler taken out, placed again                       14,874, 13,042   14,958, 13,088
Nets touched, new, rerouted (flow)                   992, 542, 582    974, 560, 541
Nets unrouted, router violations, wiring faults      0, 0, 0          0, 0, 0
===================================================  ===============  ===============

The buffers before critical register outputs are the ECO's own: where a
register output that the patch reads has less than 100 ps of setup slack at
SS (16 on the base, 25 on the strip), it gets one new pin beside its net,
and a buffer stands in for its new readers where there are several, or
where its one reader also reads another critical net (6 and 16 buffers).
Repair ran on the new cells and touched nets only, at SS
and FF, with margins of the released layout's worst slack (base 33.2 ps
setup, 9.3 ps hold; strip 30.6 and 8.6 ps). It placed its HB cells as
``rebuffer`` cells; only one cell, on the strip, came from the hold repair
itself.

New flip-flops, their clocks and chains (``eco.log``):

=======================  ==============  =========================  =====================
Level                    Flip-flop       Clock net                  Chain, after position
=======================  ==============  =========================  =====================
``lapua_toe_eco``        ``lk_parked``   ``clknet_leaf_229_clk``    3, 1,685
``lapua_toe_eco``        ``dec_parked``  ``clknet_leaf_169_clk``    3, 1,297
``lapua_toe_strip_eco``  ``lk_parked``   ``clknet_leaf_100_clk``    3, 1,685
``lapua_toe_strip_eco``  ``dec_parked``  ``clknet_leaf_134_clk``    0, 595
=======================  ==============  =========================  =====================

Where the cells went
--------------------

.. image:: ../doc/images/lapua_toe_eco.cells.release-1.2.png

*lapua_toe_eco: the 542 added cells in red (drawn 0.6 um larger on each
side so that single cells show), the released logic cells grey, the SRAM
macros green; made by make eco-images (scripts/eco_picture.py) from the ECO
DEF of 09:35.*

.. image:: ../doc/images/lapua_toe_strip_eco.cells.release-1.2.png

*lapua_toe_strip_eco: the 560 added cells, drawn the same way.*

On the base the cells sit in four groups in the logic band, as their nets
pull them (the units of the released cells on each added cell's nets,
counted by x in 20 um bins from the ECO netlist and ``eco_report.txt``):
x 60 to 120 um, 155 cells on the nets of the context update and the
prediction; x 120 to 180 um, 169 cells, mostly the context update's; x 180
to 220 um, 100 cells beside the ACK queue of ``u_tx_out`` and the
prediction; x 220 to 260 um, 118 cells of the out-of-order tracker and its
out-path logic. The strip's groups lie in the same order across its
shorter band. No placed logic cell moved; each new cell took filler sites
near its target (0.04 to 0.97 um from it for the cells that the log
lists).

Timing before and after
-----------------------

Flow's timing on its own extraction (``eco_timing.txt``, ``timing_*.txt``),
worst slack in ps. "Changed endpoints" are the ``D`` pins and clock gate
enables whose nets the patch replaces, with the new flip-flops' ``D`` pins
once they exist; "released" is the released layout before the ECO,
"patched" after the patch is placed and routed and before repair, "final"
after repair.

===========================================  =========  =========  =========  =========  =========  =========
Figure                                       Base:      patched    final      Strip:     patched    final
                                             released                         released
===========================================  =========  =========  =========  =========  =========  =========
Changed endpoints, setup SS                  +62.6      -28.4      +34.3      +73.0      -25.0      +51.5
Changed endpoints, hold FF                   +18.7      +25.4      +25.3      +17.2      +30.7      +30.7
New cells, setup SS                                     -28.4      +34.3                 -25.0      +51.5
New cells, hold FF                                      +9.6       +9.5                  +1.4       +21.6
Design ``clk``, setup SS (WNS)               +33.2      -28.4      +32.7      +30.6      -25.0      +30.1
Design ``clk``, setup SS (failing paths)     0          16         0          0          57         0
Design ``clk``, hold FF (WNS)                +9.3       +9.6       +9.5       +8.6       +1.4       +8.6
===========================================  =========  =========  =========  =========  =========  =========

The design's worst setup slack is 0.5 ps lower than the released layout's on
both levels, on paths that the repair margins aim at but do not reach; hold
is unchanged at FF. ``ring_clk`` keeps more than 1.75 ns of setup slack and
its hold slack (13.8 and 10.9 ps).

Flow's measures (``make eco-measure`` against ``make measure`` on the
released layouts, the same extraction):

==========================================  ===============  ===============  ===============  ===============
Figure                                      ``lapua_toe``    ``lapua_toe_     ``lapua_toe_     ``lapua_toe_
                                                             eco``            strip``          strip_eco``
==========================================  ===============  ===============  ===============  ===============
``clk`` registers at SS (ps)                270.7 to 304.5   270.7 to 304.6   356.1 to 385.3   356.3 to 386.3
``clk`` registers at FF (ps)                138.6 to 159.4   138.7 to 159.5   184.4 to 203.6   184.6 to 204.4
``clk`` SRAM clock pins at SS (ps)          220.2 to 240.8   220.3 to 240.8   318.3 to 328.3   318.8 to 329.2
``ring_clk`` registers at SS (ps)           247.3 to 253.7   247.3 to 253.7   290.2 to 297.5   290.2 to 297.5
HB delay cells                              3,676            3,695            5,331            5,355
HB delay cells at SRAM inputs               10               10               48               48
Wire, signal and clock (mm)                 758.36, 40.43    768.21, 40.44    756.21, 36.79    768.09, 36.80
==========================================  ===============  ===============  ===============  ===============

The signal wire grew by 9.85 mm (1.3 %) on the base and 11.88 mm (1.6 %) on
the strip: the patch's nets join registers across the band (the reason and
word selects run from the tracker to the ACK queue), and the touched nets
were routed again around the standing wires.

Checks of the project's scripts
-------------------------------

``make eco-checks`` in the release build (clean clone of commit 6222270,
14:08 to 14:54; the working tree's run of 10:26 to 10:45 gave the same
verdicts and counts):

==========================  ====================================  ====================================
Check                       ``lapua_toe_eco``                     ``lapua_toe_strip_eco``
==========================  ====================================  ====================================
Pins kept                   PASS, 0 pins changed                  PASS, 0 pins changed
Pin comparison to the base                                        PASS against ``lapua_toe_eco``,
ECO                                                               north edge 9.990 um lower
Layout targets              PASS (start 40.19 %, placed 44.01 %)  PASS (start 48.05 %, placed 51.22 %)
Connectivity                PASS: 42,680 cells, 0 missing,        PASS: 42,680 cells, 0 missing,
                            205 rewired by ECO cells              205 rewired by ECO cells
Scan flush                  PASS, 8 chains, 2,075 shifts          PASS, 8 chains, 2,074 shifts
Equivalence (scan_en 0)     EQUIVALENT, 75 s                      EQUIVALENT, 77 s
==========================  ====================================  ====================================

The four-state reset test on the patched RTL (``make eco-reset-x``) passed:
428 ``clk`` and 105 ``ring_clk`` checks, 0 errors.

Sign-off
--------

Recording runs, ``signoff run signoff/<level>.toml --record --out
build/signoff/<level> -j 7``, both side by side from 2026-12-21 14:22 on
the layouts rebuilt at 14:08 to 14:21 (section "Runs"). Verdict lines, as
printed::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lapua_toe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lapua_toe_strip_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base ECO's run ended at 16:42 (140 minutes), the strip ECO's at 16:37
(135 minutes). Their figures are the rows ``lapua_toe_eco`` and
``lapua_toe_strip_eco`` of ``runs/signoff.csv`` (commit b269e37), and the
excerpts are ``runs/signoff/lapua_toe_eco.txt`` and
``runs/signoff/lapua_toe_strip_eco.txt``. Against the released levels'
recorded figures:

======================  ================  ================  ================  ================
Figure (sign-off)       ``lapua_toe``     ``lapua_toe_      ``lapua_toe_      ``lapua_toe_
                                          eco``             strip``           strip_eco``
======================  ================  ================  ================  ================
setup slack, SS         +40.9 ps          +39.3 ps          +28.0 ps          +28.5 ps
setup slack, TT, FF     +172.8, +231.8    +159.6, +222.3    +155.6, +222.9    +155.1, +221.6
hold slack, FF          +9.2 ps           +8.0 ps           +8.6 ps           +8.6 ps
hold slack, TT, SS      +13.7, +24.8      +14.2, +25.6      +12.5, +23.5      +12.9, +24.1
static IR drop          VDD 2.45 %,       VDD 2.45 %,       VDD 2.45 %,       VDD 2.45 %,
                        VSS 2.07 %        VSS 2.07 %        VSS 2.05 %        VSS 2.05 %
power (workload, SS)    78.14 mW          78.35 mW          79.66 mW          79.88 mW
wire length             797.95 mm         807.80 mm         792.14 mm         804.01 mm
timed endpoints         66,904            66,912            66,904            66,912
bench, gate level       16 of 16,         16 of 16,         16 of 16,         16 of 16,
                        24 of 24          24 of 24          24 of 24          24 of 24
mutants                 30 of 30,         30 of 30,         30 of 30,         30 of 30,
                        20 of 20          20 of 20          20 of 20          20 of 20
coverage, lines and     99.8 %, 99.4 %    99.82 %, 99.41 %  99.8 %, 99.4 %    99.82 %, 99.41 %
branches                                  (1,107 of 1,109,                    (the same)
                                          508 of 511)
DRC deck                0 violations,     0 violations,     0 violations,     0 violations,
                        90 of 450         90 of 450         84 of 420         84 of 420
                        windows           windows           windows           windows
======================  ================  ================  ================  ================

The base ECO's worst hold path at FF starts at the new flip-flop
``u_out_path.u_ooo_track.lk_parked`` and ends at the scan input of the
next register of its chain (+8.0 ps, against +9.5 ps by the flow's own
extraction); its worst setup path at SS is a checksum path of the released
netlist (``u_csum.beat_sum[0]`` to ``u_csum.acc[14]``), +39.3 ps. On the
strip ECO the worst paths are the released strip's. The worst slew at SS
on both ECO levels is at an ECO cell's input (base ``eco_gap_0770/A``
280.3 ps, strip ``eco_gap_0656/A3`` 260.8 ps, limit 320 ps).

The frozen check and the ECO goals, as the reports give them:

=====================================  ===================  ===================
Item                                   ``lapua_toe_eco``    ``lapua_toe_strip_
                                                            eco``
=====================================  ===================  ===================
frozen: ports, pins, pin order         0 changes each       0 changes each
frozen: outline, placement             0 changes each       0 changes each
``cells_added`` (goal: at most 571)    542                  560
``cells_removed`` (goal: 0)            0                    0
``cells_moved`` (goal: 0)              0                    0
``cells_resized``                      0                    0
``nets_rerouted``                      1,136                1,117
=====================================  ===================  ===================

The [frozen] start is the released level's final DEF.

Sign-off's ``nets_rerouted`` counts more nets than the ECO stage's own
count of 582 and 541 rerouted nets: the stage counts the released nets it
routed again, apart from its 542 and 560 new nets; the sums (1,124 and
1,101) are 12 and 16 below sign-off's figures. The nets that make up the
difference are read out in section "Nets rerouted: sign-off against the
stage".

The DRC deck ran on its sample of windows, as for the released levels.
Read once from the extents of the window layouts that the runs left in
their ``drc`` folders (each window's diffusion shapes), the windows hold
324 of the base ECO's 542 added cells and 242 of the strip ECO's 560 by
their placement origin, and neither new flip-flop. A second draw of
windows, ``signoff run signoff/<level>.toml --only drc --seed 2 -j 3`` on
both ECO layouts (2026-12-21, 17:47 to 18:34 and 18:31, at low priority
beside the release runs), ran the deck on 90 and 84 other windows with 0
violations (2,793 s and 2,648 s). With both draws, 476 of the base ECO's
542 cells and 355 of the strip ECO's 560 lie in a window that the deck ran
on, with ``lk_parked`` on the base and ``dec_parked`` on the strip. The
other ECO cells were checked by the router's own rule check (0 violations)
and sign-off's routing check only.

Release runs
------------

In the fresh clone of the release build, pulled to commit b269e37 (the
recording runs' rows of ``runs/signoff.csv``; it changes documents and
``runs/`` only), ``make -j2 signoff-run-lapua_toe_eco
signoff-run-lapua_toe_strip_eco SIGNOFF_RUN_FLAGS=--release
SIGNOFF_JOBS=7`` from 2026-12-21 16:43, on the layouts that ``make
release-views`` had built there. Verdict lines, as printed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lapua_toe_strip_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lapua_toe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ``report.json`` have ``"release": true`` and an empty ``not_run``
list. The strip ECO's run ended at 18:53 (130 minutes), the base ECO's at
18:57 (134 minutes); their figures lines equal the recording runs'. The
two runs printed into one log; the excerpts
``runs/signoff/lapua_toe_eco.release-1.2.txt`` and
``runs/signoff/lapua_toe_strip_eco.release-1.2.txt`` take each run's lines
by its check times in its ``report.json`` (``scripts/signoff_excerpt.py
--name``). The released levels take no release run: their layouts, rebuilt
in the same clone, are identical by sha256 to release 1.1's
(``scripts/layout_identity.py``), whose release runs passed.

Nets rerouted: sign-off against the stage
-----------------------------------------

Sign-off's help gives ``nets_rerouted`` only as a figure of the [frozen]
check, which "compares the final layout with its start" (``signoff help
logic``, section "frozen"); it does not say when a net counts as rerouted.
Its closing notes on ECOs say that "the router also moves neighbours and
the clock trunks" (``signoff help closing``, section "ECOs"). The stage
counts a released net as rerouted when the length or the shape count of
its database wire changed between the start and the end of the stage
(``eco_wire_signature`` and ``eco_report`` in ``eco/lib/eco_cells.tcl``).
It prints only the counts, not the nets (``eco_report.txt``, ``eco.log``).

The nets were compared on 2026-12-21 with ``scripts/eco_net_diff.py``, one
thread for each level (73 s and 69 s, 1.8 GB each). The script reads the
NETS and SPECIALNETS sections of both DEFs, with their COMPONENTS, PINS and
VIAS and the kit's LEFs, and sorts every net into one of these classes:
new, removed, identical, or changed (its routing statements are not
written the same)::

    L=$FLOW_HOME/platforms/asap7/lef
    python3 scripts/eco_net_diff.py build/lapua_toe/final/lapua_toe.def \
      build/lapua_toe_eco/final/lapua_toe_eco.def \
      --lef $L/asap7_tech_1x_201209.lef --lef $L/asap7sc7p5t_28_L_1x_220121a.lef \
      --lef $L/asap7sc7p5t_28_R_1x_220121a.lef --lef $L/asap7sc7p5t_28_SL_1x_220121a.lef \
      --lef $L/asap7sc7p5t_28_SRAM_1x_220121a.lef --lef $L/fakeram_256x128.lef \
      --lef $L/fakeram7_256x256.lef \
      --stage-report build/lapua_toe_eco/final/eco_report.txt --list base_nets.tsv

The strip used the same command with its own DEFs and report. The DEFs were
the released layouts rebuilt at 14:08 to 14:21 (sha256 ``68926dd9...`` and
``5c8ea859...``) and the ECO layouts of section "Runs" (``88e2d399...``,
``e0fec67f...``). They are byte for byte the ``start.def`` and
``final.def`` that the recording runs wrote in
``build/signoff/<level>/frozen/`` (compared with ``cmp``). The reports of
those runs are still on this machine, with ``nets_rerouted`` 1,136 and
1,117 in their ``report.json``.

==============================================  ===============  ===============
Nets (script's count)                           ``lapua_toe_     ``lapua_toe_
                                                eco``            strip_eco``
==============================================  ===============  ===============
Start, ECO layout                               62,388, 62,930   64,923, 65,483
New                                             542              560
Removed                                         0                0
Changed, with other pins                        448              412
Changed, same pins: segments or vias            139              141
Changed, same pins: the router's patches only   7                4
Identical (supply nets: 2 of 2 identical)       61,794           64,366
New and changed                                 1,136            1,117
Sign-off's ``nets_rerouted``                    1,136            1,117
Stage's new and rerouted                        542 + 582        560 + 541
Changed, length and shape count kept            12               16
==============================================  ===============  ===============

Sign-off's figure equals the number of new nets plus the released nets
whose routing statements differ, on both levels. Patch-only changes count:
without them the sum would fall short by 7 and 4. The help does not state
this rule; it is inferred from the match on both levels. No net's wiring
changed only in the order of its statements, so nothing here shows whether
sign-off would count such a net.

The stage's count misses the changed nets whose length and shape count
stay the same. To confirm this, the stage's own two figures
(``[$wire getLength]`` and ``[$wire count]`` of each net) were written from
all four DEFs by a throw-away Tcl script in a scratch folder outside the
repository (``laypnr -no_splash -no_init -threads 1 -exit``, 2 to 3 s per
DEF). The script reads the seven LEFs and the DEF, then prints these two
figures for every net of ``[ord::get_db_block] getNets``. Compared start
against end, these figures give 542 new and 582 rerouted on the base and
560 and 541 on the strip, which are the stage's counts. The changed nets
whose figures stay the same are exactly the 12 and 16 that the script
lists with their length and shape count kept (its own figures from the
DEF). None of these nets gained or lost a pin, none is a supply net, and
the filler changes touch no net's wiring. In every one, a jog, a via stack,
a pin access or a patch moved, and the path length and the number of
shapes stayed the same. The last column is the distance from the removed
wiring to the nearest wiring of a new net on the same layer (centre lines;
the M2 pitch is 0.036 um). The route that moved each net, after the patch
or after repair, is not recorded and was not read out.

``lapua_toe_eco`` (12 nets):

=========================================  =========================================  ==============================================  =========================
Net                                        Driver                                     Change                                          New wire beside it (um)
=========================================  =========================================  ==============================================  =========================
``_0266_``                                 ``u_cmd_ctrl.cmd_data[233]`` QN, SDFHx2    M5 to M7 via stack 0.128 um north               ``net64452`` M6, 0
``_0597_``                                 ``u_ctx_update.r6_word[114]`` QN, SDFHx1   jog of two M4 runs from M5 to M3, 0.351 um      ``eco_gap_net_0032`` M4,
                                                                                      west                                            0.036
``_0645_``                                 ``u_ctx_update.late_word[114]`` QN,        M4 to M6 via stack 0.096 um east                ``eco_gap_net_0032`` M6,
                                           SDFHx1                                                                                     0.064
``_2677_``                                 ``_3960_/Y``, AO22x2                       M2 patch to the other side of its via           ``eco_gap_net_0023`` M2,
                                                                                                                                      0.250
``net55549``                               ``load_slew55549/Y``, BUFx10               M5 to M7 via stack 0.128 um south               ``eco_gap_net_0032`` M6, 0
``net56806``                               ``load_slew56806/Y``, BUFx24               M7 jog of two M6 runs 0.064 um west             ``eco_gap_net_0032`` M6,
                                                                                                                                      0.092
``net60808``                               ``hold60808/Y``, HB1xp67                   M3 jog of two M2 runs 0.216 um west             ``eco_gap_net_0088`` M2,
                                                                                                                                      0.027
``u_out_path._3679_``                      ``u_out_path._4915_/Y``, INVx1             M3 jog, M2 to M4, 0.216 um east                 ``eco_gap_net_0172`` M4,
                                                                                                                                      0.576
``u_ooo_track._04987_``                    ``u_ooo_track._12486_/Y``, OR5x1           M3 jog of two M4 runs 0.180 um west             ``eco_gap_net_0253`` M4,
                                                                                                                                      0.036
``u_ack_queue._0670_``                     ``u_ack_queue._1661_/Y``, AO221x2          M3 jog, M2 to M4, 0.108 um east                 ``eco_gap_net_0032`` M2,
                                                                                                                                      0.036
``u_ctx_update._0011_``                    ``u_ctx_update._1028_/Y``, OA21x2          M3 jog of two M2 runs 0.432 um east             ``eco_gap_net_0032`` M3,
                                                                                                                                      0.027
``u_payload_dly._04482_``                  ``u_payload_dly._07495_/Y``, NOR2x1        jog of two M4 runs from M3 to M5, 0.237 um      ``eco_gap_net_0173`` M3,
                                                                                      west                                            0.031
=========================================  =========================================  ==============================================  =========================

``lapua_toe_strip_eco`` (16 nets):

=========================================  =========================================  ==============================================  =========================
Net                                        Driver                                     Change                                          New wire beside it (um)
=========================================  =========================================  ==============================================  =========================
``_2819_``                                 ``_4102_/Y``, INVx1                        jog of two M3 runs from M4 to M2, 0.363 um      ``eco_gap_net_0008`` M3,
                                                                                      south                                           0.208
``net7057``                                ``load_slew7057/Y``, BUFx2                 M3 to M7 via stack with its patches 0.192 um    ``net14642`` M6, 0
                                                                                      south
``net7453``                                ``rebuffer7453/Y``, INVx1                  M3 jog of two M2 runs 0.576 um west             ``eco_gap_net_0141`` M2, 0
``net7485``                                ``rebuffer7485/Y``, INVx2                  M4 jog of two M3 runs 0.096 um north            ``eco_gap_net_0138`` M4, 0
``net8165``                                ``rebuffer8165/Y``, INVx3                  M3 jog, M2 to M4, 0.144 um east                 ``eco_gap_net_0022`` M3,
                                                                                                                                      0.072
``u_out_path._3517_``                      ``u_out_path._4753_/Y``, INVx3             M4 jog, M3 to M5, 0.288 um south                ``eco_gap_net_0175`` M5,
                                                                                                                                      0.068
``u_out_path._3669_``                      ``u_out_path._4905_/Y``, INVx2             M2 patch to the other side of its via           ``eco_gap_net_0177`` M2,
                                                                                                                                      0.189
``u_out_path._3921_``                      ``u_out_path._5157_/Y``, INVx1             M3 to M5 via stack 0.192 um south, an M4 patch  ``eco_gap_net_0263`` M3,
                                                                                      to the other side                               0.288
``u_out_path._4155_``                      ``u_out_path._5391_/Y``, AND5x1            jog of two M4 runs from M5 to M3, 0.063 um      ``eco_gap_net_0273`` M5,
                                                                                      west                                            0.048
``u_ooo_track._00382_``                    ``u_ooo_track.unres_conn[8]`` QN, SDFHx1   access to ``_12422_`` pin B1 (M1 to M3) 0.072   ``eco_gap_net_0175`` M3,
                                                                                      um north along the pin                          1.606
``u_ooo_track._00943_``                    ``u_ooo_track._08482_/Y``, AND4x2          M4 jog, M3 to M5, 0.048 um north                ``eco_gap_net_0148`` M3,
                                                                                                                                      0.036
``u_ooo_track._01271_``                    ``u_ooo_track._08810_/Y``, INVx1           access to ``_09617_`` pin B2 (M1 to M3) 0.072   ``eco_gap_net_0286`` M3,
                                                                                      um north along the pin                          0.036
``u_ack_queue._0543_``                     ``u_ack_queue._1534_/Y``, AO221x2          M3 jog, M2 to M4, 0.108 um west                 ``net14643`` M2, 0.036
``u_ctx_update._0997_``                    ``u_ctx_update._2011_/Y``, AND2x2          M5 jog of two M4 runs 0.192 um east             ``eco_gap_net_0055`` M5,
                                                                                                                                      0.012
``u_predict._0045_``                       ``u_predict._2049_/Y``, AO221x1            M4 patch to the other side of its via           ``eco_gap_net_r6_word_d_81``
                                                                                                                                      M4, 0.084
``u_predict._0441_``                       ``u_predict._2445_/Y``, AO221x1            M3 to M5 via stack with its patch 0.192 um      ``eco_gap_net_0121`` M4,
                                                                                      south                                           0.036
=========================================  =========================================  ==============================================  =========================

Net and driver names are shortened to their last two levels; the ``--list``
files give them in full. ``net64452``, ``net14642`` and ``net14643`` are
nets of the repair's new cells, and the ``eco_gap_net_*`` nets are the
patch's nets. Twenty-seven of the 28 changes lie within 0.6 um of a new
net's wiring on their layer, most of them one or two tracks away, or on
the very place that the old wiring held (distance 0). That is the router's
pass over standing wires next to new ones. Three changes are patches that
moved to the other side of their via (and a fourth moved along with a
stack, on ``_3921_``). These nets come under the stage's note that the
extraction drops the router's patches before the second route: a patch is
put back, but not always on the side where it stood. This is consistent
with what was read, not shown. On ``_01271_`` the pin's cell ``_09617_``
abuts the new cell ``eco_gap_0765`` in the row below. ``_00382_`` is the
one change with no new cell or new wire within 1.4 um. Its access point
onto ``_12422_`` moved along the pin, and why the router moved it was not
read out. No change comes from a filler, a supply net or a pin that the
ECO added.

The 12 and 16 nets are thus rerouted by sign-off's rule and are not
counted by the stage's signature, and they explain the difference exactly.
The stage's ``nets_rerouted`` is a lower bound on the nets whose wiring
changed; sign-off's figure is the full count of the same change.
``tests/scripts/test_eco_net_diff.sh`` checks the script on a pair of small
DEFs. The script fails on a missing NETS section, an unparsable line, an
unknown keyword, a count that disagrees, a malformed point, an unknown via,
a pin of an unknown cell, a malformed supply wire, a stage report without
its counts and a missing file. The test passed (24 cases, 3 s).
