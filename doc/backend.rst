Back end
========

The layout flow takes one scan-inserted netlist through two outlines. The
base revision (``lapua_toe``) starts from synthesis. Its floorplan stage swaps
every flip-flop for its scan twin, and its placement stage stitches the chains
and buffers the ports. The strip revision (``lapua_toe_strip``) takes the
base's placed netlist and chain file as they stand and reimplements them on
the shorter outline, so both revisions hold the same logic, the same chains
and the same port buffers, and sign-off's frozen-logic item can compare them.

Each stage is a Tcl script under ``flow/lib`` that ``make`` runs in the
layout tool. The block's settings are in ``flow/lapua_toe`` (``setup.tcl``,
``floorplan.tcl``, ``clock.tcl``, ``eco.tcl``), and the strip revision's
files in ``flow/lapua_toe_strip`` source the base's and change only what
differs. Every stage saves its database, DEF and netlist under
``build/<block>/<stage>/``, and reruns only when the contents of its inputs
change (the Makefile's content stamps). A stage that repairs timing writes
``timing_<round>.txt`` (worst and total negative slack by clock and corner)
and ``worst_paths_<round>.rpt`` after each round.

Release 1.0 (commit 90a3d12) was built by ``make release`` on a clean clone
(2026-12-20, 20:25 to 22:31). Both final DEFs came out identical in sha256 to
the layouts named below (base of commit 938b50d, strip of commit 509e244):
the flow repeats exactly at its fixed thread counts, so the figures of this
document are the release's. The release runs (``signoff run --release``)
gave SIGNOFF PASS on both, with every figure equal to the recording runs'
(run record *Release 1.0: both revisions from a clean clone, sign-off with
the release bars*).

==========  ===============================  =========================================
Target      Script                           Work
==========  ===============================  =========================================
floorplan   ``floorplan.tcl``,               frozen outline, macro row, rows and taps,
            ``outline.tcl``, ``pdn.tcl``     channel blockages, supply grid, pins,
                                             scan flip-flop swap (base)
place       ``place.tcl``                    timing-driven placement, chains stitched
                                             (base), port buffers, repair at SS
cts         ``cts.tcl``, ``clock.tcl``       clock trees, SRAM clock schedule, chains
                                             by clock leaf (base), repair at SS and FF
route       ``route.tcl``                    global route, repair on its wires, global
                                             route again, detailed route
eco         ``eco.tcl``                      repair on extracted wires, router pass
final       ``final.tcl``                    filler, DEF, netlist, SDC, GDS, SPEF
measure     ``measure.tcl``                  clock insertion per tree and corner, SRAM
                                             paths, delay cells, wire length
handoff     ``tools/handoff.mk``             the views for the chip and their checks
eco-layout  ``eco/lapua_toe_eco.tcl``        the GAP request ECO on a released final
                                             layout (section "ECO stage")
==========  ===============================  =========================================

``make final`` builds the base from the RTL to the final layout, and ``make
final BLOCK=lapua_toe_strip`` the strip revision from the base's placement.
``make measure``, ``make final-targets``, ``make pin-compare`` and ``make
connectivity`` (each with ``BLOCK`` as needed) read the results. The hand-off
views, their checks and what the chip team needs from them are described in
the integration document.

Frozen outline
--------------

The outlines were frozen with the RTL and are set in the block settings as
``design(die_size)``, 294.84 x 147.42 um for the base, and
``design(strip_die_size)``, 294.84 x 137.43 um for the strip revision (a
strip of ``design(strip_rows)``, 37 rows, since release 1.0's 34). The
base figures are those that the synthesized cell area gave at the 40 %
starting utilization and an aspect ratio of 2 when the RTL was frozen (see
the floorplan document). The floorplan stage takes them as they stand,
checks that the band above the macro row holds a whole number of rows
(220 in the base) and that the strip revision comes out at exactly its
frozen figures, and only reports the utilization against them.
``make final-targets`` fails on any other die.

=============================  ================  ================
Figure                         Base              Strip
=============================  ================  ================
Die                            294.84 x 147.42   294.84 x 137.43
Core                           292.68 x 144.18   292.68 x 134.19
Placeable area                 23,389.3 um2      20,465.4 um2
Standard cells, floorplan      50,661            55,785
Utilization, floorplan         40.19 %           48.05 %
Target at the start            40 %              48 % (a floor)
Utilization, final layout      43.78 %           50.95 %
=============================  ================  ================

The utilization figures come from ``scripts/utilization.py`` on the floorplan
and final DEFs of the current layouts (base ``make final`` of 2026-12-20
14:53 to 14:57, rebuilt identical on 2026-12-21; strip of 2026-12-21 04:27
to 04:31 on commit 1593166), with the arguments that ``make floorplan``
gives it. The strip's final figure is the one that ``make final-targets``
measured with that script on its final DEF (run of 04:33). The base starts 0.19 points over its target because the
reset change (one reset per clock domain, DR-17 to DR-22 of the design review,
section "Reset of one domain alone") added cells after the outline was frozen.
The layouts of the run record *Second reading of the plan: five cases, one RTL
change, new layouts* started at 39.89 %. The strip revision starts from the
base's placed netlist, whose port and repair buffers add 4.6 % to the cell
area, on an outline whose strip comes off the logic band only. With the
34 rows of release 1.0 it started half a point under its target; the strip
is now the fewest whole rows that reach 48 %. The floorplan document
derives both.

Floorplan
---------

``compute_outline`` places the eight context macros west and the two payload
macros east in mirrored pairs whose pin edges face a shared channel, and puts
the logic band above the macro row and a block of rows east of the payload
pair. ``tapcell`` cuts the rows around the macros with a halo of 2.7 um
beside and 0.54 um above them, drops every piece narrower than 14 um, and
places taps every 25 um (the kit allows 30). Every channel inside the macro
row is narrower than 14 um, so it gets a placement blockage and carries wires
only. The supply grid (``pdn.tcl``) has rails on M1 and M2, straps on M5 to
M7 and a mesh on M8 and M9, whose M9 straps are the block's supply pins. Pins
are placed by edge from the port lists in the settings. The floorplan
document gives the sizes and their reasons.

The strip revision's grid has one M5 supply pair more than the base's, at
x 224.16 um (``design(pdn_extra_m5_x)`` in ``flow/lapua_toe_strip/setup.tcl``,
which ``pdn.tcl`` reads, commit 509e244). The strip's whole sign-off run of
2026-12-20 16:11 on the earlier strip layout (commit 938b50d) passed every
check but the IR drop: 3.07 % static drop on ``VDD`` (19.4 mV, against the
specification's limit of 3 %, 18.9 mV) at x 223.56, y 73.71 um. That is the
west end of the rows east of the payload macros. Those rows start just past
the regular M5 pair at 222.48 um, which lies in the macro halo and feeds no
rail, so the first cells of each row hung at the end of rails fed from the
east only. The extra pair lands on those rails at their west end. The base
keeps its grid without the extra pair: its whole run of 16:11 passed the IR
check at 2.45 % (``VDD``) and 2.07 % (``VSS``). The integration document
gives the IR figures, and the README the sign-off outcome of the new strip
layout.

In the base revision the stage ends by swapping each ``DFFHQNx*`` for the
``SDFHx*`` of the same size and threshold voltage, with ``SE`` on
``scan_en`` at once, so that placement and repair see its full load. The
strip revision's netlist holds scan flip-flops already
(``design(frozen_netlist)``).

Placement
---------

Placement runs timing-driven at a target density of 0.55 with the
functional constraints at SS. We keep the placer's own buffering off
(``-keep_resize_below_overflow 0``), because in an early trial it strung the
context banks' capture select (256 loads across 145 um) into a chain of 40
buffers that setup repair could not undo. Repair builds that net a fanout
tree instead, with a fanout limit of 24. Every repair in the flow runs with
``set_opt_config -keep_logic 1``, which sizes cells and adds buffers but never
restructures logic, so ``make connectivity`` can hold every synthesized logic
cell against each stage's netlist.

The base revision stitches its scan chains right after global placement (see
Scan chains below) and then buffers the ports. Setup is repaired with no
margin here, because the clock tree changes every path and the clock-tree
stage repairs again at both corners.

Clock trees
-----------

``clk`` and ``ring_clk`` get trees of LVT buffers (``BUFx4`` to ``BUFx16f``,
``BUFx24`` at the root), clusters of at most 20 sinks within 30 um, and a
skew target of 25 ps. The target is half of what sign-off allows the
registers on port paths away from their mean clock arrival (5 % of the
period, 50 ps for ``clk``), so that repair and routing can move arrivals
without spending the port budgets. The wires are estimated with M5's
resistance and capacitance (``set_wire_rc -clock -layer M5``), where the
trunks run, since the platform's default estimate for clock wires is far
more resistive than M5. Clock nets route on M4 to M7.

We take the SRAMs' clock pins off ``clk`` before the build, because the
builder would otherwise put them on a macro tree of their own, and hang them
back on the register tree afterwards (next section). The constraints
are read again once the tree exists, with ``clock_tree_built`` set, so that
the port budgets count from the registers' mean clock arrival, and the clocks
are propagated. Repair then runs at SS and FF in one run of the layout tool,
setup with a 10 ps margin and then hold with a 4 ps margin, with the HB delay
cells (which the don't-use list otherwise bars) freed for the hold repair. The
first global route takes 12 ps of setup at SS from the base and 26 ps from the
strip revision on the current layouts (26.5 to 14.2 ps and 48.5 to 22.2 ps).
The 10 ps margin covers most of the base's loss and not the strip's, and setup
is repaired again on the global routes and on the extracted wires.

Designed top of the clk tree (flow generation 1.3)
--------------------------------------------------

The flow has two generations, chosen by ``FLOW_GENERATION`` (make passes it
to every stage; a stage's content stamp names it when it is not 1.1). The
default, 1.1, builds release 1.1's layouts and release 1.2's ECO levels
byte for byte: the builder sets the top of each tree itself, and the HB
delay cells are free for every repair after the tree. Generation 1.3
designs the top of the ``clk`` tree and keeps the HB cells for hold repair
(run record *Clock tree of both revisions*):

- ``flow/lib/clock_top.tcl`` derives the root's place from the floorplan's
  figures (``compute_outline``: the middle channel between the macro groups
  and the foot of the band), the same in both revisions: a ``BUFx24``
  (``design(clock_roots)`` in the clock script) at x 146.448, y 86.940 um,
  where the pin's wire comes up the channel, which takes no cells. The
  root drives every load that the port drove.
- For the build the clock is taken from the root's output (a
  ``create_clock`` on its pin with the same period), and the builder runs
  without ``-root_buf``, so it builds one tree under the root over every
  sink, the 11,400 registers behind the 79 clock gates included, and
  balances them as one net. The constraints are read again after it. The
  port's net gets the non-default rule that the builder gave the root's
  net. ``ring_clk`` is built in the same call from its port; without
  ``-root_buf`` the builder picks its root buffer (``BUFx8`` on the base,
  ``BUFx4`` on the strip, where release 1.1 had ``BUFx24``), and its
  registers come about 4 and 6 ps later at SS.
- The SRAM schedule's search stops below the root (``designed_net``): the
  port's net and the root's net are never offered to a twin, and the stage
  stops if a chosen twin would hang on one. A twin may stand at the driver
  of the net it taps instead of at its SRAM's pin, or stay at its pin on a
  feeder (``clock_feeder_*``: a copy of the tapped net's driver beside it,
  fed from the net above, made for the first twin that takes it and shared
  by later ones); such trials are taken where they bring the SRAM within
  ``design(macro_clock_tolerance_ps)`` = 5 ps of the schedule, so that the
  tapped net carries one input, not the wires to the SRAMs. Feeders that no
  twin takes come out again. After the schedule the driver of each net
  still tapped is sized back toward its registers' mean arrival after the
  tree.
- The tree stage logs the registers' spread, region means and depth after
  the tree, after the schedule, after the sizing and after repair
  (``clock regions`` lines). ``make measure`` reports the same on the
  routed layout: for each clock the spread and mean at SS and FF, each
  region's (band west, band east, east block, split at the middle channel
  and the foot of the band) mean, how far apart the means lie, and the
  depth in buffers from the pin.
- HB cells serve only the hold repair: setup and electrical repair run
  with them on the don't-use list, in calls of their own, at the tree
  stage, the routing stage, the routed repair (a ``-skip_hold`` call, then
  a hold call whose setup moves are threshold swaps) and in the GAP ECO.
  ``flow/lib/hb_census.tcl`` records every HB cell with the stage and call
  that placed it (``hb_cells.txt`` beside each stage's database); a stage
  whose record does not match its layout stops. ``make measure`` counts
  them by stage, call and kind, and ``make final-targets`` (with
  ``FLOW_GENERATION=1.3``, and ``eco-layout-targets``) fails on an HB cell
  that a setup or electrical repair placed.
- The routing stage's setup repair aims at 40 ps and the routed repair's
  at 50 ps (``design(route_setup_margin_1_3)``,
  ``design(eco_setup_margin_1_3)``), since sign-off read setup at SS 7.7 ps
  above the flow on release 1.1's base and 2.6 ps below it on its strip,
  and the aim is release 1.1's base figure at sign-off on both revisions.

``make clock-picture`` draws the top three levels of the ``clk`` tree over
the floorplan (``scripts/clock_tree_picture.py``).

.. image:: images/clock_top_lapua_toe_strip.png
   :width: 100%

The strip revision's ``clk`` tree of generation 1.3, three levels: root
(red) at the channel's head, then its drivers (orange) and theirs (blue).
Release 1.1's strip began at a buffer in the south-west corner of the east
block (``images/clock_top_lapua_toe_strip.release-1.1.png``).

SRAM clock schedule
-------------------

The SRAM library (the kit's fakeram, with a typical view only, so that every
figure on these paths is an estimate) gives 50 ps of setup and 50 ps of hold
at every input pin and 218 ps from clock to read data. The SDC doubles the
cell derate on the macros to 10 % (0.90 early, 1.10 late) for the same
reason. Hold at the SRAM inputs binds at FF, where the paths into them are
shortest.

``cts.tcl`` hangs each SRAM's clock pin on a twin of the nearest leaf buffer
of the ungated ``clk`` tree, fed from that leaf's input net and placed just
above the macro at the pin's x. ``schedule_macro_clocks`` then moves the twin
up the tree, at most three levels (``design(macro_clock_levels)``), and tries
each tree buffer size at each level. It keeps the trial whose pin arrival at
FF comes nearest to ``design(macro_clock_offset_ps)`` = 20 ps ahead of the
earliest register that launches into that SRAM, and never one later than that
register.

We derive the offset from the hold budget. A hold check at an SRAM input is
met when the delay from the launching register's clock pin to the SRAM pin
exceeds the pin's hold less the offset, with the flow's margins on top:

.. code-block:: text

   launch-to-pin delay at FF  >  50 ps (hold) + 8 ps (hold uncertainty)
                                 + 4 ps (repair margin) - offset
                              =  62 ps - offset

The shortest launch-to-pin delays at FF, read back from the pin hold slacks
of a trial on the earlier layout (run record *Closure trials: SRAM clock
schedule, chain order, routing hot spots*), were 57 ps into the payload
macros and 103 ps into the context macros. With the SRAM pins clocked at
the registers' time, the payload inputs would miss by about 5 ps before any
routing detour, and they took delay cells instead. An offset of 20 ps
lowers the need to 42 ps and leaves about 15 ps of margin on the shortest
path. A trial at 40 ps gave far more than that and loaded the upper tree nets
so that the registers' SS arrival rose by about 50 ps (same record).

The offset is not free at SS. The tree's delay there is about 1.9 times that
at FF (register arrivals of 270.7 to 304.5 ps at SS against 138.6 to 159.4 ps
at FF on the current base layout, ``build/lapua_toe/final/measure.txt``), so
the 20 ps at FF cost the SRAM address and write data paths about 38 ps of
setup at SS. Their slack before the schedule was 66 ps (address) and 85 ps
(data) on the base layout of commit e104e34, with the hold delay cells still
in those paths, and the schedule takes those cells out. The read path out of
the context SRAMs gains the same 38 ps, since its launch moves earlier.

The stage writes ``build/<block>/cts/macro_clock_schedule.txt``, one line an
SRAM with the launching registers' earliest arrival, the pin's arrival and
the chosen net and buffer. On the current layouts every pin lands 17.1 to
22.9 ps (base) and 17.1 to 25.9 ps (strip) ahead of its launching registers
at FF. ``make measure`` then reads on the final layouts:

==========================================  ===============  ===============  ===============  ===============
Figure (flow's own extraction)              Base before      Base now         Strip before     Strip now
==========================================  ===============  ===============  ===============  ===============
HB delay cells in the layout                4,027            3,676            12,894           2,645
HB cells within four cells of SRAM inputs   592              10               566              1
``clk`` at the registers, FF (ps)           180.6 to 195.0   138.6 to 159.4   148.4 to 168.4   136.7 to 155.1
``clk`` at the SRAM clock pins, FF (ps)     188.7 to 201.8   113.9 to 124.8   162.7 to 168.4   117.3 to 124.1
Context SRAM hold at FF, address / data     13.6 / 18.4      35.0 / 45.1      15.0 / 15.7      29.2 / 42.5
Payload SRAM hold at FF, address / data     19.4 / 13.4      29.9 / 23.1      22.2 / 8.7       22.7 / 40.2
Context SRAM setup at SS, address / data    66.4 / 84.7      92.4 / 120.1     53.0 / 55.8      106.4 / 112.9
Payload SRAM setup at SS, address / data    not read         246.7 / 515.9    not read         210.5 / 543.5
Read from the context SRAMs, setup at SS    215.0            301.4            241.5            463.9
Read from the payload SRAMs, setup at SS    not read         349.9            not read         381.8
==========================================  ===============  ===============  ===============  ===============

Slacks are in ps. "Before" is the layouts of commit e104e34 as the closure
trials record gives them; "now" is ``build/lapua_toe/final/measure.txt`` and
``build/lapua_toe_strip/final/measure.txt`` (``make measure`` on the base
layout of 14:57 and the strip layout of 17:54, commit 509e244). The RTL
differs between the two (the reset change came in between), and the chains
changed too (next section), so the total delay cell counts move for more than one reason. The
count near the SRAM inputs and the SRAM slacks are where the schedule acts.

Scan chains
-----------

Chains are stitched by clock domain right after global placement
(``stitch_scan_chains`` in ``flow/lib/scan.tcl``). A flip-flop's domain is the
clock port behind its clock pin, traced through clock gates, buffers and
inverters. The ``clk`` flip-flops are cut into seven slices of equal count
from west to east, and the ``ring_clk`` flip-flops form chain 7. Within a
slice the flip-flops are ordered in a serpentine over stripes 2.16 um high,
south to north, and then grouped by clock gate. The flip-flops of one gate's
output (or of the ungated clock) follow each other, and the groups come in the
order of their first member (``gated_serpentine``). Neighbours on a chain then
share a branch of the tree, and since the tree builder clusters each gate's
registers by place, most of them share a leaf as well. A synchronizer's first
stage is never left at a chain's end, where the scan output would load it.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and the ``scan_out``
port keeps the buffer that synthesis put behind it.

After the tree, the base reorders each chain leaf by leaf
(``reorder_chains_by_leaf``). Neighbours on one leaf share their whole clock
path, so the 5 % clock derates cancel and their shift hold needs no delay
cell. On the current base this left 1,222 leaf changes in all eight chains
and removed 4 buffers that the new stitch left idle. The strip revision may
not reorder, because its logic is frozen to the base's, so it keeps the
placement order, and a shift path between two leaves gets delay cells. The
grouping by clock gate is what keeps that count low:

==============================================  ==========  ==========
Figure (final netlists, ``build/*/final/*.v``)  Base        Strip
==============================================  ==========  ==========
Standard cells                                  60,159      59,358
Scan flip-flops                                 15,509      15,509
HB delay cells                                  3,676       2,645
HB delay cells on shift paths                   115         345
==============================================  ==========  ==========

The netlists are the base's final layout of 2026-12-20 14:57 and the strip's
of 17:54 (commit 509e244). With the 10 SRAM macros the strip holds 59,368
instances, 1.3 % fewer than the base's 60,169. The shift-path count takes each
scan input and follows it back through buffers, inverters and delay cells to
the flip-flop that feeds it, and counts each delay cell met once (a tracing
script run on both final netlists on 2026-12-20, which is not part of the
repository). With the earlier stitch, which took flip-flops in stripes
regardless of clock gate, the strip's layout of commit e104e34 had 12,894 HB
cells against the base's 4,027. In the trials of the closure trials record
(section "Strip: chain order and clock leaves"), the strip's clock-tree stage
inserted 7,494 delay cells with the old stitch, 1,028 with the gate-grouped
stitch on a placement seeded from the base's, and 173 with the gate-grouped
stitch on its own placement, which is the flow as it stands.

The chain file (``scan_chains.txt``) lists each flip-flop with its chain,
position, hierarchical name, domain, the inversion from ``SI`` to ``QN``
(always 1, as ``SDFH`` has ``QN`` only) and the inversions counted from the
scan input. Every stage from the placement on keeps the file that matches
its netlist: the placement order in ``place/``, the leaf order (base) or the
placement order (strip) in ``cts/`` and the later stages. The design for
test document covers the chain flush.

``scan_en`` reaches every ``SE`` pin and the 79 clock gates' test enables.
Sign-off holds it constant in both modes (0 in ``func``, 1 in ``shift``), so
its own paths are never timed there. The flow reads the functional
constraints, lifts the case analysis on ``scan_en`` and sets a false path
from it, so that both ``D`` and ``SI`` paths get hold repair at every stage,
while electrical repair sizes its tree.

Routing
-------

Signals route on M2 to M7, with M1 for pin access only, and clocks on M4 to
M7. M8 and M9 carry the supply mesh. Global routing derates every layer's
tracks by 25 % and fails on a gcell edge short of tracks. Setup (5 ps margin)
and hold (4 ps) are repaired on the global routes, and the design is routed
globally again before detailed routing. Hold at FF reads lower on the first
global routes than on the placement estimate (+1.5 against +6.3 ps in the
base), and the repair at this point inserts 2,787 delay cells in the base,
most of the 3,676 in its final layout. The kit's technology LEF has no
antenna rules, so ``check_antennas`` finds nothing to mend, and it stays for
a kit that has them. The database is written
before extraction, which drops the router's patches.

The global routes end with no gcell edge short of tracks, but some edges
are over the derated capacity. ``scripts/congestion_regions.py`` sums the
report of the second global route (``route/congestion_2_repair.rpt``) by
region. On the current layouts (base route of 2026-12-20 14:55, strip route
of 17:53, commit 509e244), with the context pin channels taken as x 0
to 145.1 um, y 80 to 100.44 um (the top of the macro row and the band's
lowest rows) and the payload side as x 145.1 to 294.84 um, y 0 to 86.94 um:

===========================  ===================  ===================
Edges over (tracks over)     Base                 Strip
===========================  ===================  ===================
Whole die                    274 (374)            261 (271)
Context pin channels         204 (304), 175 of    66 (72), 58 of them
                             them vertical        vertical
Payload side                 68 (68)              182 (185)
===========================  ===================  ===================

In the base, 231 of the 374 tracks are on M7 (the router's final congestion
table in ``route/route.log``), where the closure trials found the SRAM pin
nets coming down over the context macros into their pin channels. The
same record shows that the SRAM clock schedule did not move these spots (437
tracks against 442), and that two cures were tried and not adopted: a soft
placement blockage over the band's lowest rows above the context macros
(the spot stayed), and M7 derated by 15 % instead of 25 % (fewer tracks
counted over, but that changes the capacity model, not the demand). The
detailed router ends with 0 violations on both revisions.

Routed repair and final stage
-----------------------------

The ECO stage extracts the routed wires and runs ``repair_routed_timing``
for three rounds with 5 ps margins for setup and hold, rerouting and
extracting after each round, then runs the router once more over the
standing wires to restore the patches that the last extraction dropped. The
hold margin is 5 ps because a sign-off run once read hold at FF 3.3 ps below
the flow's figure (run table in ``runs/``, run of 2026-12-20 01:06). The
stage also sets a maximum transition of 288 ps, 90 % of the cells' 320 ps
limit at SS, because sign-off's extraction read two hold buffers that drive
context SRAM pins at 321.4 and 332.7 ps where the flow had read them under
the limit (run record *Second reading of the plan: five cases, one RTL
change, new layouts*, section "Sign-off runs of 08:03 and the slew fix").

The final stage fills every row with ``FILLER`` and ``FILLERxp5`` cells of
both threshold voltages, checks the router's rules and the wiring, and
writes the final database, DEF, netlist (taps and filler left out), SDC,
SPEF and GDS. The GDS merges the kit's LVT and SLVT cell layouts at run
time. The kit has no layout for the fakeram macros, which stay empty cells.
``make final-targets`` holds the final DEF and chain file to the floorplan
and scan targets, with the routed wires checked to stay on M1 to M7.

Results
-------

Worst slack of ``clk`` in ps at each round, from the flow's own timing
(placement-estimated wires up to the tree, global routes, then extracted
wires) on the current layouts (``make final``, 2026-12-20, base 14:53 to
14:57, strip 17:50 to 17:55 on commit 509e244):

========================  ==================  ==================
Stage, round              Base, setup SS /    Strip, setup SS /
                          hold FF             hold FF
========================  ==================  ==================
place, after repair       +75.8 / not timed   +68.2 / not timed
cts, after the tree       -126.4 / -6.6       +21.1 / -25.3
cts, after repair         +26.5 / +6.3        +48.5 / +5.2
route, first global       +14.2 / +1.5        +22.2 / +2.6
route, after repair       +29.1 / +8.0        +33.1 / +6.6
route, detailed           +33.2 / +8.1        +39.7 / -1.9
eco and final             +33.2 / +9.3        +39.7 / +8.0
========================  ==================  ==================

Total negative slack is 0 at both corners in the final rounds, and
``ring_clk`` has more than 1.7 ns of setup slack at SS and 13.8 ps (base)
and 10.5 ps (strip) of hold at FF.

=========================================  ================  ================
Figure (current layouts)                   Base              Strip
=========================================  ================  ================
``clk`` at the registers, SS               270.7 to 304.5    274.8 to 302.0
                                           ps                ps
``ring_clk`` at the registers, SS          247.3 to 253.7    265.3 to 277.3
                                           ps                ps
Routed wire, signal and clock              758.4 and 40.4    739.9 and 35.6
                                           mm                mm
Detailed route                             0 violations,     0 violations,
                                           0 wiring faults   0 wiring faults
=========================================  ================  ================

Insertion delays at both corners for every clock and sink kind are in the
integration document. Sign-off figures of the layouts are in the README.
The strip column is release 1.0's strip of 34 rows; the strip of 37 rows
(release 1.1) has its figures in the run record *Strip revision at 37 rows*.

ECO stage: GAP requests
-----------------------

Release 1.2 adds the GAP requests of the interface specification (section
"GAP requests") to both released layouts as an ECO: the frozen RTL and flow
scripts stay as they are, and ``make final`` still rebuilds the released
databases. The change lives in ``eco/``:

=============================  ================================================
File                           Content
=============================  ================================================
``gap_ack.rtl.patch``          the RTL change against the frozen RTL (two new
                               flip-flops, ``lk_parked`` and ``dec_parked``)
``gap_ack.tb.patch``           the bench and model change against the locked
                               bench (seven directed cases)
``eco.mk``, ``eco_design.py``  ``make eco-source`` (the patches applied to a
                               copy in ``build/eco/src`` with its own design
                               description) and ``make eco-synth`` (the
                               patched RTL synthesized as the released RTL is:
                               the ECO levels' equivalence reference)
``gap_ack_delta.sv`` and       the patch module: the logic that the change
``gap_ack_delta.sdc``          adds, with the released registers and nets it
                               reads and drives as ports
``gap_ack.map``                each port of the patch module, as a register
                               by name (its output or ``D`` pin) or a clock
                               gate's enable, found by query on the layout
``eco_patch.py``               the patch module's netlist and map turned into
                               the ECO script's data
``lapua_toe_eco.tcl``,         the ECO stage, and its procedures
``lib/eco_cells.tcl``
``eco_layout.mk``              ``make eco-layout BLOCK=lapua_toe_eco`` or
                               ``BLOCK=lapua_toe_strip_eco`` and the checks
                               of the ECO layouts
=============================  ================================================

The patch module is synthesized alone at SS with the flow's libraries and
don't-use list (``tools/synth_patch.tcl``): 509 gates and the two
flip-flops. ``make eco-cells`` counts what the whole patched netlist adds to
the released synthesized netlist. The ECO stage then runs in the layout tool
on a copy of the released level's final database:

1. Timing of the released layout at SS and FF on its own extraction, at the
   endpoints that the patch changes (the ``D`` pins and clock gate enables
   whose nets it replaces) and through the register outputs it reads.
2. The patch's gates and the two scan flip-flops (``SDFHx1``) are made and
   connected by the map. A register output with less than 100 ps of setup
   slack at SS gets one new pin beside its net: a buffer stands in for its
   new readers (6 such buffers on the base, 16 on the strip).
3. Each new cell is placed in filler space at the weighted mean of its
   nets' pins, the cells that drive moved ``D`` pins first; filler comes out
   where a cell goes, and no placed logic cell moves.
4. Each new flip-flop takes its clock from the leaf net of the nearest
   register behind the same clock gate (or on the ungated tree) as the
   register its logic sits beside, and is stitched into the nearest place of
   a chain of that clock domain; the chain file is written anew.
5. The touched nets lose their wires and are routed again (global and
   detailed, incremental), the design is extracted, and the changed paths
   are timed (``timing_1_patched.txt``).
6. Repair of the new cells and touched nets only, at SS and FF, with margins
   of the released layout's worst setup slack at SS and hold slack at FF, so
   that the change costs no slack that repair can win back; the start cells
   are locked around it, because repair otherwise legalizes what it sizes up
   by moving placed cells. Filler within 2 um of each new cell comes out
   first, so that what repair adds settles close by.
7. The router runs again over the standing wires, the rows are filled,
   placement, routing rules and wiring are checked, and the database, DEF,
   GDS, netlist, SDC, SPEF and chain file are written as the final stage
   writes them, named for the level (the design inside keeps its name). The
   stage fails if a start cell moved or was removed, a net is unrouted or the
   router reports a violation.

``eco_report.txt`` lists every added cell with its place and the counts,
``eco_timing.txt`` the changed endpoints' slack before, after the patch and
after repair, and ``timing_*.txt`` the design's worst slack at each step.
``make eco-checks`` runs the project's scripts on both ECO layouts:

=============================  ================================================
Target                         Holds
=============================  ================================================
``eco-layout-equivalence``     the ECO netlist against the patched RTL, scan
                               enable at 0 (formal equivalence)
``eco-layout-scan``            the scan flush through every chain of the ECO
                               netlist with its chain file
``eco-layout-targets``         the released level's floorplan targets on the
                               ECO DEF: die, macros, side pins, chains
``eco-layout-connectivity``    every released logic cell kept, an input changed
                               only where an ECO cell now drives it
                               (``netlist_connectivity.py --eco-prefix``)
``eco-pin-compare``            each ECO level's die and pins exactly its
                               released level's (``pin_compare.py
                               --same-outline``), and the strip's ECO against
                               the base's ECO as the strip against the base
``eco-reset-x``                the four-state reset test on the patched RTL
``eco-measure``                the flow's clock, SRAM path, delay cell and
                               wire figures on the ECO layout
=============================  ================================================

Each ECO level has its own sign-off configuration
(``signoff/lapua_toe_eco.toml``, ``signoff/lapua_toe_strip_eco.toml``) with
the specification's limits of that name, the patched design and its
synthesized netlist, a [frozen] table whose start is the released layout
(ports, pins, pin order, outline and placement kept) and the ECO's own goals:
no start cell moved, none removed, at most 571 cells added (the patch's 511
at synthesis and 60 of repair). The run record *GAP requests: the ECO on both
released layouts* gives the cells, their places, the nets rerouted and the
timing before and after. Sign-off's recording runs of both ECO levels
(2026-12-21 14:22) gave SIGNOFF PASS with 29 checks passed each, the frozen
check's five items at 0 changes, 542 and 560 cells added and 0 moved.
