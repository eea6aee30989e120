Clock tree of both revisions: designed top, HB cells for hold only
==================================================================

Runs of 2026-12-21 (from 19:45) for the change of the plan's section
"Changes after release 1.0", "Clock tree of both revisions (flow generation 1.3, not released)",
and its review (design review, DR-35 to DR-40). Layout tool laypnr 0.25.0 at
8 threads for every stage; the layouts of generation 1.3 were built with
``make final FLOW_GENERATION=1.3`` in a separate build folder and measured
with ``make measure``; release 1.1's layouts were rebuilt at the default
generation (byte for byte the same as release 1.1's manifests) and measured
with the same script. Every figure below names its source; "flow" figures
are the flow's own timing on its own extraction, with the functional
constraints' derate of 0.95 early and 1.05 late.

Diagnosis on the released layouts
---------------------------------

HB delay cells by the repair that placed them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage of the flow now keeps a record of its HB cells with the call that
placed them (``hb_cells.txt`` beside the stage's database,
``flow/lib/hb_census.tcl``). Rebuilding release 1.1's layouts and release
1.2's ECO levels at the default generation (identical by sha256 to their
manifests) gave the record of the released layouts. A call that repairs
setup and hold at once (release 1.1's routed repair, release 1.2's ECO
repair) is told apart by the names that the repair gives its cells
(``hold*`` from hold repair, ``rebuffer*`` from setup repair).

=============================  ============  ============  ============  ============
Stage, call (kind)             Base 1.1      Strip 1.1     Base ECO 1.2  Strip ECO 1.2
=============================  ============  ============  ============  ============
cts, hold repair               570           599           as released   as released
route, setup repair            17            232           as released   as released
route, hold repair             2,804         2,902         as released   as released
eco, routed repair: hold       285           1,597         as released   as released
eco, routed repair: other      0             1             as released   as released
GAP ECO, repair_design         --            --            0             2
GAP ECO, repair_timing: setup  --            --            19            20
GAP ECO, repair_timing: hold   --            --            0             1
GAP ECO, repair_timing: other  --            --            0             1
All HB cells                   3,676         5,331         3,695         5,355
Placed by a setup or           17            233           36            256
electrical repair
=============================  ============  ============  ============  ============

The ECO levels' rows add to their released level's. The base's 17
route-stage cells are 15 cells that the setup call sized into HB masters and 2 from its own hold passes; the strip's 232
are 144 ``rebuffer`` cells (67 in chains after the ``s_axis`` data and keep
ports, 77 splitting nets of the context memory's bank logic, the context
update, prediction and the tracker), 68 ``hold*`` cells from the setup
call's own hold passes, 13 ``load_slew``, 6 port buffers and 1 ``fanout``;
25 of the 232 are earlier cells sized into HB.

The hand-placed root of 725 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reproduced on the strip's placed database of release 1.1
(``runs/trials/clock_top_trial.tcl``, ``EXP_MODE=clknets``): a ``BUFx24``
root at the foot of the band above the middle channel and the builder run
with ``-clk_nets`` on the root's net gave 761 ps of spread at SS over the
``clk`` registers (406 to 1,168 ps). The builder's help says of
``-clk_nets``: "nets behind gates and buffers on them stay as they are".
11,400 of the 14,062 ``clk`` registers hang behind the 79 clock gates, whose
nets kept the fanout trees that the placement's electrical repair had built
(3 to 21 buffers deep); the 2,662 ungated registers got a tree 22 buffers
deep, balanced against nothing; ``ring_clk``, not listed, got no tree at all
(1,187 to 2,930 ps). Listing the 79 gated nets as well
(``EXP_MODE=clknets_all``) built them but did not balance them with the
root's net: gated registers at 384 to 526 ps, ungated at 278 to 288 ps, 248
ps of spread. The structure was not at fault; the way the tree was asked
for was.

The strip's extra hold cells, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 run record took the 5 % derate on the strip's longer clock
paths to be the cause. The route and eco databases of both revisions were
timed again (extracted as the routed repair does, FF hold, all endpoints;
1,432 register pairs timed on both revisions). No endpoint of either
revision misses the 5 ps margin before the routed repair: its 1,597 cells
in the strip (285 in the base) pad endpoints that the repair judges to meet
hold "too narrowly for coupling and variation" (RSZ-9495), 1,754 endpoints
in the strip against 308 in the base. For the 1,364 padded strip endpoints
whose register pair exists in the base, the mean FF hold slack falls from
23.4 to 13.7 ps: 5.0 ps because the base's paths carry 623 route-stage HB
cells where the strip's carry 19, 4.4 ps of clock skew (half of it nominal,
half, 2.2 ps, the derate on a clock path 100.5 ps long below the common
point against 76.5 ps), 1.3 ps of other data delay, and 0.9 ps back from
the hold time. The derate explains about 2.2 of the 9.75 ps. The pairs split
high in the deeper tree, and the strip's scan links (the base's placement
order, frozen) cross clock leaves 3,625 times against 1,193 in the base.
laypnr does not document its padding rule; a fit (slack under 8 ps plus
0.08 times the capture clock's delay below the common point) misses 294 of
the strip's 1,500 padded endpoints.

Trials at the tree stage
------------------------

On the placed databases of release 1.1 (unchanged by this change), with the
trial script above, judged on placement-estimated wires right after the
tree, before the SRAM schedule (``clk`` registers; spread and mean at SS,
depth in buffers from the pin):

=======================================  ========  ===========  =========  ==========
Trial (strip unless named)               Spread    Mean         Depth      Regions
                                         SS, ps    SS, ps                  apart, SS
=======================================  ========  ===========  =========  ==========
builder from the port (release 1.1)      11.6      396.9        7 to 11    1.4
root placed, ``-clk_nets`` on its net    761.3     858.4        3 to 22    91.4
the same, 79 gated nets listed too       247.9     415.9        5 to 11    56.6
root kept by ``set_dont_touch``, tree    10.6      405.0        7 to 9     0.3
from the port (first buffer again at
the east block's corner)
clock from the root's output,            16.6      358.4        6 to 9     2.7
``-root_buf`` kept
the same, base                           12.3      404.6        8 to 10    1.9
clock from the root's output, no         16.9      324.3        5 to 7     0.2
``-root_buf`` (taken)
the same, base                           16.8      336.4        5 to 7     1.9
the same, ``-distance_between_buffers``  14.4      368.7        6 to 9     1.4
100
the same, clusters of 30 within 40 um    21.6      337.3        5 to 7     1.2
builder from the port, base (release     18.1      304.6        5 to 6     0.5
1.1)
=======================================  ========  ===========  =========  ==========

With ``-root_buf`` the builder adds a root buffer of its own under the
designed one and a top of fan-out 1 and 2, two levels more. The flow takes
the clock from the root's output for the build, without ``-root_buf``.

Layouts of generation 1.3
-------------------------

Five layout runs of both revisions, each judged on its routed layout before
the next. Figures from ``make measure`` and the final stage's timing (flow),
base / strip:

=========================  =============  =============  =============  =============  =============
Figure                     A              B              C              D              E (taken)
=========================  =============  =============  =============  =============  =============
Spread SS, ps              30.1 / 30.8    27.9 / --      28.4 / 30.6    29.4 / 31.3    28.0 / 26.7
Spread FF, ps              17.9 / 18.1    17.7 / --      17.2 / 16.9    17.6 / 18.0    17.8 / 13.8
Regions apart SS, ps       6.7 / 12.3     6.5 / --       6.3 / 11.2     6.6 / 11.7     7.3 / 7.1
Regions apart FF, ps       3.3 / 5.9      3.1 / --       3.2 / 5.2      3.2 / 5.6      3.6 / 3.1
Mean insertion SS, ps      288.1 / 277.0  286.2 / --     287.2 / 277.3  287.1 / 276.4  287.6 / 279.3
HB cells                   3,300 / 2,828  3,368 / --     3,380 / 2,727  3,377 / 2,719  3,297 / 2,925
Setup SS, flow, ps         45.8 / 62.1    26.2 / --      28.8 / 50.3    52.9 / 86.6    60.0 / 84.9
Hold FF, flow, ps          6.0 / 6.4      6.6 / --       6.5 / 8.0      6.8 / 7.0      7.2 / 7.5
=========================  =============  =============  =============  =============  =============

- A: the designed top and the HB rule.
- B: A, the port's net given the builder's rule, and every SRAM twin at the
  driver of the net it taps. It failed in the strip: no trial brought
  ``g_bank[0].u_high`` ahead of its launching registers (``cts: no trial
  clocks ... ahead of its launching registers``); the base's setup fell by
  20 ps with no change to the repair.
- C: A, the port's rule, a twin at the driver only where that brings its
  SRAM within 5 ps of the schedule, and the drivers of tapped nets sized back
  toward their registers' arrival after the tree (no size did better than
  the builder's on the strip's most tapped net).
- D: C with the routing stage's setup repair aimed at 40 ps and the routed
  repair's at 50 ps, since setup had moved by 20 ps between A, B and C on the
  checksum accumulator paths (``u_csum.group_sum``, ``u_csum.acc``) with no
  change to the repair. Its whole sign-off runs were started and stopped
  after 39 minutes, when E was ready.
- E: D with twins that may stay at their pin on a feeder: a copy of the
  tapped net's driver beside it, fed from the net above, which carries the
  twins' wires in place of the tapped net. Feeder and driver trials within
  5 ps of the schedule are taken before pin trials.

The band-west lag came from the SRAM schedule. In D the strip's regions
were 0.2 ps apart right after the tree, 8.6 ps after the twins were hung
and scheduled (up to six of them on one level-3 band-west net, 2,431
registers under it 13.2 ps later at SS), and 11.7 ps on the routed layout
(tree stage's ``clock regions`` log lines). In E the strip's five twins on
that net hang on one feeder: 3.6 ps apart after the schedule, 7.1 ps on the
routed layout. The base keeps 7.3 ps on the routed layout (5.6 after its
schedule): band west lies 7 ps behind band east there, as in release 1.1
(11.8 ps), which routing adds to.

Before and after
----------------

Release 1.1 (built again, identical) against E; flow figures:

============================================ =============== =============== =============== ===============
Figure                                       Base 1.1        Base 1.3        Strip 1.1       Strip 1.3
============================================ =============== =============== =============== ===============
``clk`` depth, buffers pin to register       5 to 6          5 to 7          7 to 11         5 to 7
``clk`` registers, SS, ps (min to max)       270.7-304.5     272.3-300.3     356.1-385.3     267.9-294.6
spread / mean, SS, ps                        33.8 / 285.3    28.0 / 287.6    29.2 / 366.5    26.7 / 279.3
``clk`` registers, FF, ps (min to max)       138.6-159.4     136.9-154.7     184.4-203.6     136.0-149.8
spread / mean, FF, ps                        20.8 / 147.1    17.8 / 146.9    19.2 / 192.1    13.8 / 141.6
region means SS: band west, band east,       293.9, 282.1,   291.9, 284.7,   373.6, 364.3,   283.6, 278.8,
east block, ps                               279.6           286.2           363.2           276.5
region means apart, SS / FF, ps              14.2 / 4.3      7.3 / 3.6       10.4 / 5.5      7.1 / 3.1
SRAM clock pins, SS, ps                      220.2-240.8     226.5-244.5     318.3-328.3     207.5-241.2
``ring_clk`` registers, SS, ps               247.3-253.7     251.8-257.2     290.2-297.5     296.2-302.9
HB cells (setup or electrical)               3,676 (17)      3,297 (0)       5,331 (233)     2,925 (0)
HB cells within four cells of an SRAM input  10              0               48              0
setup SS / hold FF, flow, ps                 33.2 / 9.3      60.0 / 7.2      30.6 / 8.6      84.9 / 7.5
wire, signal / clock, mm                     758.4 / 40.4    761.7 / 40.5    756.2 / 36.8    739.8 / 35.6
tracks over the derated capacity (global,    374             376             221             207
after the routing stage's repair)
============================================ =============== =============== =============== ===============

Sign-off figures (setup, hold, power, IR drop) follow the recording runs
below.

Sign-off of the layouts of E
----------------------------

A clean clone of commit 6be129c with an empty build folder for the layout
stages (synthesis, floorplan and placement copied from E's folder, whose
stages the generation does not touch) rebuilt all four layouts of E
identical by sha256 to ``runs/generation-1.3/layouts.sha256`` (``make
final`` and ``make eco-layout`` with ``FLOW_GENERATION=1.3``, 2026-12-22
00:36 to 01:00).

Whole recording runs (``signoff run signoff/LEVEL.toml --record -j 7``) of
both revisions on the layouts of E, from 21:14, side by side and, from
21:32 and 22:50, beside the ECO levels' runs; each in the build folder of
the generation 1.3 layouts (sha256 in ``runs/generation-1.3/layouts.sha256``,
rows in ``runs/generation-1.3/signoff.csv``, excerpts in
``runs/signoff/LEVEL.generation-1.3.txt``). Both ended SIGNOFF PASS at
23:31: base 28 checks passed, strip 29 (the record check does not apply to
a recording run; the release runs of release 1.1 passed 29 and 30 with it).
Release 1.1's figures are those of its release runs.

=======================================  ============  ============  ============  ============
Sign-off figure                          Base 1.1      Base 1.3 (E)  Strip 1.1     Strip 1.3 (E)
=======================================  ============  ============  ============  ============
setup, SS (func), ps                     +40.9         +59.4         +28.0         +90.1
hold, FF (func), ps                      +9.2          +7.2          +8.6          +7.3
power, SS, workload, mW                  78.14         78.76         79.66         78.40
IR drop, VDD / VSS, %                    2.45 / 2.07   2.49 / 2.25   2.45 / 2.05   2.45 / 2.04
port skew, ``clk``, SS, ps               14.6          6.5           16.5          12.8
cell area, um2                           10,239        10,244        10,427        10,261
wire length, mm                          798.0         801.3         792.1         774.5
DRC (sampled windows), router            0, 0          0, 0          0, 0          0, 0
=======================================  ============  ============  ============  ============

Against the aims: setup at SS of at least +40.9 ps is met on both (+59.4,
+90.1), and hold at FF is met on both; power at SS is below release 1.1's
on the strip (78.40 against 79.66 mW) and above it on the base (78.76
against 78.14 mW, missed). Hold at FF is 2.0 and 1.3 ps lower than release
1.1's on the base and the strip: met, but lower, so by the issue's rule
(a revision worse than release 1.1 on setup, hold, HB cells or power is
not released) neither revision is released as it stands. The base's power
follows its threshold voltages: the routing stage's repair, aimed at 40 ps,
left 4,503 SLVT cells in its final netlist against 1,755 in release 1.1
(the strip 2,511 against 4,454), while its HB cells fell from 3,676 to
3,297. The flow's setup figure and sign-off's agree within 0.6 ps on the
base (+60.0 and +59.4) and differ by 5.2 ps on the strip (+84.9 and +90.1),
so the 40 and 50 ps margins overshoot the aim by about 18 ps on the base.

Where the base's power went
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own power report (``report_power -corner SS`` on each final
layout with its extraction, default switching activity, not the workload
that sign-off uses) follows sign-off's direction: release 1.1's base 109 mW
and E's 110 mW, release 1.1's strip 107 mW and E's 106 mW. On the base the
combinational cells take 1.0 mW more (39.8 to 40.8 mW, their leakage 0.42
to 0.56 mW) and the clock network 0.37 mW more (7.57 to 7.94 mW); sequential
cells and macros are unchanged. On the strip the clock network takes 1.1 mW
less (8.14 to 7.05 mW). The base's excess thus comes mostly from the setup
repair's threshold swaps and sizing toward the 40 ps margin, and a third
of it from its tree.

Run F (a trial, not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To bring the base's power and both hold slacks back to release 1.1's, F
lowers the routing stage's setup margin to 25 ps and the routed repair's to
45 ps, lets the routed repair's setup call give slack back for area
(``-recover``) and aims its hold at 11 ps on extracted wires (5 before),
in a build folder of its own. By the flow: base setup +51.0 ps, hold at FF
+13.3 ps, 4,236 SLVT cells (4,503 in E), HB cells 4,601 (3,297 in E, the
aim at most 3,676), mean insertion 287.4 ps, regions 7.0 ps apart at SS;
strip setup +63.3 ps, hold +13.0 ps, HB cells 5,614 (2,925 in E), mean
insertion 278.4 ps, regions 8.2 ps apart. The routed repair's hold call
found 69 endpoints of the base under 11 ps and padded them with 1,298
cells.
The hold margin costs 1,300 HB cells; ``-recover`` gave back little, the
slack being within 10 ps of the margin. F was not signed off and not
adopted.

Run G, on the base alone, lowers only the margins (20 ps at the routing
stage, 40 ps in the routed repair, hold margin 5 ps as in E): setup +51.0
ps, hold at FF +8.4 ps, 4,195 SLVT cells, HB cells 3,827 (the routed
repair's hold call padded 527 where E's padded none), and the flow's power
report 111 mW against E's 110 mW. Lower margins alone did not bring the
base's power down; G was not signed off and not adopted.

ECO levels on the new layouts
-----------------------------

``make eco-layout FLOW_GENERATION=1.3`` on the layouts of E (flow; the
last two columns on D's layouts, before the cell guard below):

============================================  =============  =============  =============  =============
Figure                                        Base ECO, E    Strip ECO, E   Base ECO, D    Strip ECO, D
============================================  =============  =============  =============  =============
cells added / moved / removed                 525 / 0 / 0    520 / 0 / 0    562 / 0 / 0    520 / 0 / 0
repair: cells added; HB cells placed          6; 0           8; 0           41; 0          9; 0
nets rerouted (the stage's count)             540            582            551            590
changed paths, setup SS: released / patched   64.4 / 22.0    108.6 / -34.9  62.0 / 16.9    98.7 / -25.8
design setup SS / hold FF, ps                 26.2 / 7.2     30.1 / 7.7     22.5 / 6.8     35.0 / 7.0
released level's setup SS, ps                 60.0           84.9           52.9           86.6
router check                                  0 violations   0 violations   0 violations   0 violations
HB cells placed by the ECO                    0              0              --             --
============================================  =============  =============  =============  =============

On E's ECO levels ``make eco-measure`` reads: ``clk`` mean insertion at SS
287.8 and 279.6 ps, regions 7.1 ps apart on both, SRAM leads at FF 16.6 to
26.5 ps and 15.8 to 33.7 ps, HB cells 3,297 and 2,925 (all from hold
repair, none from the ECO; release 1.2's ECO levels placed 19 and 24, 36 and
256 of the levels' HB cells by setup or electrical repair), signal wire
771.6 and 751.8 mm (+1.3 % and +1.6 % over their released levels). The
project's checks on them: equivalence with the patched RTL (scan enable at
0) EQUIVALENT on both (82 and 83 s), connectivity against the released
netlists PASS, layout targets with the HB record PASS, scan flush through
all 8 chains PASS on all four generation 1.3 netlists (2,073 shifts on the
base and strip, 2,074 on the ECO levels).

The ECO's repair aims at its released level's setup slack and may only size
and add cells on its own nets (no start cell moves or changes). On D's base
it stopped at +24.1 ps on the late-verdict lane's word
(``u_ctx_update.late_word[180]``) with 37 buffers and 107 sizings, the
repair judging further steps not worth their area (RSZ-9933); on the strip
its setup repair changed nothing after the electrical repair. A trial with a
higher price on period (``set_opt_config -area_per_period 20``) ended at the
same +24.1 ps on D's base and took 579 cells, over the goal of 571; it was
not kept. On E's base the setup repair reached +44.7 ps but took the cells
added to 576: the ECO script now runs its setup repair as a trial
(``begin_trial``) and, when the cells added would pass 561 (the goal less
10 left for hold repair), takes it back and repairs again by sizing alone,
which gave 525 cells and +26.2 ps. In release 1.2, with the released levels
at +33.2 and +30.6 ps, the ECO ended within 0.5 ps of them; with the
released levels now at +60.0 and +84.9 ps, it ends 33.8 and 54.8 ps below.
The plan's aim for the ECO levels (within 2 ps) is missed; the ECO levels'
own goals (cells added at most 571, moved 0, removed 0) are met.

Recording run of the base ECO level (``signoff run
signoff/lapua_toe_eco.toml --record -j 4``, from 21:32 beside the other
runs, 2026-12-22 01:36): SIGNOFF PASS, 29 checks passed, frozen 5 of 5 at 0
changes, goals 8 of 8 (cells added 525, moved 0, removed 0), nets rerouted
1,081; setup at SS +35.1 ps on the late-verdict lane's word
(``u_ctx_update.late_word[180]``), 24.3 ps below its released level's
+59.4 ps; hold at FF +7.2 ps; power at SS 78.96 mW; IR drop 2.49 %
(excerpt ``runs/signoff/lapua_toe_eco.generation-1.3.txt``). The strip ECO
level's recording run, started at 22:50 with three threads, had not ended
when this record was written; it is to be run again.

Generation 1.3 on the RTL of release 2.0 (flow only)
-----------------------------------------------------

The RTL changed after these runs (release 2.0, run record of the four port
defects). ``make final FLOW_GENERATION=1.3`` and ``make measure`` of both
revisions on the mended RTL (commit 09d7397, whose RTL is 2e2bd1a's), in a
build folder of their own, 2026-12-23 00:22 to 00:31; no sign-off run, and
the layouts are not kept. Flow figures against release 2.0's layouts
(generation 1.1, same RTL):

==============================  ================  ================  ================  ================
Figure (flow)                   Base, 2.0         Base, gen. 1.3    Strip, 2.0        Strip, gen. 1.3
==============================  ================  ================  ================  ================
Setup at SS (clk)               +18.4 ps          +57.2 ps          +52.6 ps          +64.9 ps
Hold at FF (clk)                +9.3 ps           +7.7 ps           +9.0 ps           +6.0 ps
clk registers, mean at SS       345.0 ps          295.8 ps          339.8 ps          282.3 ps
clk spread at SS / FF           32.3 / 24.0 ps    24.1 / 15.6 ps    38.2 / 28.0 ps    30.8 / 13.6 ps
clk tree depth (buffers)        7 to 10           6 to 9            6 to 9            5 to 7
HB cells (by setup repair)      3,815 (180)       2,642 (0)         2,904 (136)       3,409 (0)
SRAM clock leads at FF          16.4 to 19.2 ps   10.3 to 18.1 ps   6.3 to 22.0 ps    19.1 to 33.1 ps
==============================  ================  ================  ================  ================

As on the earlier RTL, the generation's trees are shallower and earlier and
place no HB cell by setup repair, and its hold slack at FF is lower than the
released flow's on both revisions (here by 1.6 and 3.0 ps), which the
change's rule does not allow in a release. Power was not compared.
