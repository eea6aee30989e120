Floorplan
=========

Lapua-TOE is laid out as one row of SRAM macros along the south edge, a
full-width band of standard cells above it, and a block of standard-cell rows
east of the macro row. Data flows west to east: segments enter on the west
edge, the context banks sit under the hash and prediction logic in the west,
the payload buffer sits in the middle of the row under the tracker and drain,
and the output logic fills the east block next to the east edge, where the
output streams leave. The ring node talks to the ring pins on the north edge,
and clocks, resets and scan come up from the south edge through a channel
between the two macro groups.

The floorplan is built by ``make floorplan`` from the block settings
(``flow/lapua_toe/setup.tcl``), the outline procedures
(``flow/lib/outline.tcl``) and the plan (``flow/lapua_toe/floorplan.tcl``).
The scripts find the macros and ports by query. The outline itself is frozen
(``design(die_size)``, see Outline and east block), and the macro row, rows
and pins are laid out inside it. ``make floorplan-picture`` draws the macros,
pins and supply grid; ``make layout-picture`` draws the placed cells.

Macro row
---------

The eight ``fakeram_256x128`` macros (16.72 x 84 um) form four context banks,
two macros a bank, and the two ``fakeram7_256x256`` macros (33.25 x 84 um)
form the payload buffer at ``OOO_ENTRIES`` = 8. Every fakeram has all its
signal pins on one edge, on M4, over the full 84 um. We place the two macros
of a bank, and the two payload macros, as a mirrored pair: the western one is
flipped (MY), so both pin edges face a shared pin channel. Backs of
neighbouring pairs meet across a narrow back channel. The macros block M1 to
M4 only, so pins are reached from the channel and escape north on M5 to M7
over the macros.

Macros are sorted by instance name, so each bank's two halves form one pair
and the banks run 0 to 3 from west to east. The row sits on the core's south
edge at y = 2.16 um, which puts the macros' M4 pins on the M4 tracks (the
track pitch of 0.048 um and the row height of 0.27 um meet every 2.16 um).

===================  ==========  =============================================
Gap                  Width (um)  Purpose
===================  ==========  =============================================
West core margin     1.08        core edge to the first context macro
Context pin channel  2.16        pin access of a bank, four of them
Back channel         0.54        between the backs of two pairs, three of them
Middle channel       4.32        clock, reset and scan from the south edge
Payload pin channel  4.32        pin access of the payload pair
East halo            2.70        payload pair to the east block's rows
===================  ==========  =============================================

The row ends 220.24 um from the die's west edge:

.. code-block:: text

   1.08 + 8 x 16.72 + 4 x 2.16 + 3 x 0.54 + 4.32 + 2 x 33.25 + 4.32 = 220.24 um

Every channel inside the row is narrower than a row that can hold taps
(14 um), so it takes no rows and a placement blockage covers it: channels
carry wires only. The payload channel is wider than the context ones because
the payload pair has 1,046 pins on it against 534.

Outline and east block
----------------------

The outline is about twice as wide as tall. With two payload macros the row is
only 220 um long, so a 2:1 outline is wider than the row, and we give the
space east of the payload pair to standard-cell rows from the core's south
edge up to the band (the east block). The placer puts most of the output path
there (69 % of ``tx_out``'s cells in the layout run of 2026-12-20 at 00:40,
with parts of the tracker and the delay line), between the payload macros and
the east edge, where the punt and ACK pins now sit beside it instead of beside
a macro. The alternative, a row-wide die with only the band above it, would be
about 1.2:1 at this cell area.

The outline was derived, when the RTL was frozen, from the cell area ``A``
(flip-flops at their scan twins' area), the target utilization of 40 % and
the aspect ratio of 2. For a band of ``n`` rows:

.. code-block:: text

   H = 86.94 + 0.27 x n + 1.08                     die height
   W = 2 x H, rounded up to the 0.054 um site       die width
   P = (W - 2.16) x 0.27 x n                       band area
     + (W - 1.08 - 222.94) x (86.94 - 2.16)        east block area

and ``n`` is the smallest count for which ``P`` reaches ``A / 0.40``. The band
starts at the first row above the macros and their 0.54 um halo
(2.16 + 84 + 0.54 = 86.70 um, rounded up to the row at 86.94 um). The east
block starts 2.70 um (the halo) east of the payload pair and is dropped if it
comes out narrower than 14 um.

That gave ``n`` = 220, and the outline is now frozen at those figures:
294.84 x 147.42 um (86.94 + 0.27 x 220 + 1.08 = 147.42 um high, and twice
that wide, 5,460 sites). The floorplan takes ``design(die_size)`` as it
stands, checks that the band comes out a whole number of rows and that the
macro row fits, and only reports the utilization against the frozen outline.
A later change of the netlist moves the utilization, not the outline.

Utilization
-----------

Utilization is the standard-cell area over the placeable area. The placeable
area is the core less the macro footprints, their halos (2.7 um beside a
macro, 0.54 um above it) and every channel or sliver narrower than 14 um. In
this floorplan that leaves the band and the east block. Taps, endcaps and
filler are not counted as cells. Until scan insertion swaps the flip-flops,
each ``DFFHQNx1`` to ``DFFHQNx3`` counts at the area of its scan twin
``SDFHx1`` to ``SDFHx3`` (1.35 um wide against 1.08 um); the floorplan stage
makes the swap itself, so the DEF it writes already holds the scan flops.

The script ``scripts/utilization.py`` measures the figure on the DEF. It works
out the placeable area row by row from the macros' places and fails if any
row of the DEF lies outside that area. ``make floorplan`` and ``make place``
report the figure; ``make layout-targets`` reports the starting figure
against the target (40 % here, 48 % in the strip revision) and holds the
die to the frozen outline. ``tests/scripts/test_utilization.sh`` runs the
script on a good case and on bad ones under ``tests/cases/utilization``.

Figures of the current layouts (``make final``, 2026-12-20, base 14:53 to
14:57, ``OOO_ENTRIES`` = 8), from the floorplan stage's outline report and
``scripts/utilization.py`` on the floorplan, placement and final DEFs:

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Standard cells in the netlist               50,661, of which 15,509 flip-flops
Standard-cell area, flip-flops as scan      9,400 um2
Band                                        220 rows, 59.40 um
East block                                  70.82 x 84.78 um, 6,004 um2
Die                                         294.84 x 147.42 um (2.0:1)
Core                                        292.68 x 144.18 um
Placeable area                              23,389 um2
Utilization at the floorplan                40.19 %
Utilization after placement and repair      42.04 % (55,785 cells)
Utilization of the final layout             43.78 % (60,159 cells)
==========================================  ===================================

The starting figure is 0.19 points over the 40 % target, because the reset
change (one reset per clock domain) added cells after the outline was
frozen.

Strip revision
--------------

``lapua_toe_strip`` takes whole rows off the top of the band. The strip is
given to the flow as a number of rows (``design(strip_rows)``, 37 rows,
9.99 um), and the die is 294.84 x 137.43 um (40,520 um2). Its floorplan
(``flow/lapua_toe_strip/floorplan.tcl``) works the base outline out again
from the same frozen figures, lowers the north edge by the strip, checks the
result against its own outline (``design(strip_die_size)``) and then runs
the base plan, so west, east and south pins land on the base coordinates.

The strip revision is reimplemented from the base's scan-inserted netlist as
the base placement wrote it (``build/lapua_toe/place/lapua_toe.v``), with its
scan chains and port and repair buffers, not from a new synthesis. The strip
comes entirely off the band, so for ``n`` rows the same netlist reads:

.. code-block:: text

   utilization = A' / (P - 0.27 x n x (W - 2.16))

where ``A'`` is that netlist's cell area (9,832.9 um2, 55,785 cells), ``P``
the base's placeable area (23,389.3 um2) and ``W - 2.16`` the row length
(292.68 um), so each row of strip takes 79.0 um2 of placeable area.
``scripts/utilization.py`` on the two strip floorplans gives the first and
last rows of this table, and the formula the others:

====================  ================  ===========  ====================
Strip                 Placeable area    Starting     Source
====================  ================  ===========  ====================
34 rows (9.18 um)     20,702.5 um2      47.50 %      floorplan of release 1.0
36 rows (9.72 um)     20,544.5 um2      47.86 %      formula
37 rows (9.99 um)     20,465.4 um2      48.05 %      floorplan of 1593166
====================  ================  ===========  ====================

The specification asks for 48 % after a strip of about a sixteenth of the
height. A sixteenth, rounded to rows, is 34 rows and reads 47.50 %, and 36
rows still fall short, so the strip is the fewest whole rows that reach
48 %, 37, which is 0.78 um more than a sixteenth (about a fifteenth). ``make
floorplan BLOCK=lapua_toe_strip`` holds the figure to 48 % as a floor
(``--floor`` of ``scripts/utilization.py``, with no ceiling), and ``make
final-targets`` does the same. The synthesized netlist alone would read
45.9 % over the 37-row outline: the east block is not cut by the strip, so a
strip of ``n`` rows takes far less than ``n`` rows' share of the placeable
area.

``scripts/pin_compare.py`` compares the two floorplans: every west, east and
south pin on the same layer with the same shape, every north pin on the same
layer and x, moved down by exactly the strip and in the same order, no pin off
its die, and no west or east pin within 1.0 um of the strip revision's north
edge. The clearance is passed in every call (``PIN_NORTH_CLEARANCE`` in the
Makefile, which the hand-off uses too). ``make pin-compare`` runs it on both
floorplans and ``make handoff`` on the two revisions' pin files, and
``tests/scripts/test_pin_compare.sh`` shows it failing on a moved west pin,
swapped north pins, north pins left behind, a west pin 0.85 um below the
strip's edge and a call without the clearance.

Pins
----

Pins are spread evenly over a span of their edge, in bus and bit order, each
on the nearest free track of its layer. West and east band pins are spread up
to a fixed height, ``design(side_pin_top)``, 136.206 um (136.20625 um in the
script). Release 1.0 derived that figure from a sixteenth of the base height
plus 2 um; it is now part of the pin plan, so a taller strip moves no side
pin. Rounded to 136.206 um it would move two pins by one track. Under the
37-row strip the highest side pins end about 1.2 um below the north edge.

=================  ======================================  ======  =================
Edge               Ports, south to north or west to east   Layers  Span (um)
=================  ======================================  ======  =================
West               ``s_axis_*`` (291)                      M4, M6  87.94 to 136.21
East, band         ``m_dlv_*`` (309)                       M4, M6  87.94 to 136.21
East, east block   ``m_punt_*``, ``m_ack_*`` (371)         M4, M6  3.16 to 85.66
North              ``ring_i_*``, ``ring_o_*`` (68)         M5, M7  90 um, centred
South              ``scan_in``, ``scan_en``, ``rst_n``,    M5, M7  middle channel
                   ``clk``, ``ring_clk``, ``ring_rst_n``,
                   ``scan_out`` (21)
=================  ======================================  ======  =================

The densest span is the band's west edge, one pin every 0.166 um, which is
seven M4 or five M6 tracks per pin on each layer. South pins sit in the
middle channel only, clear of the macros' pin channels. Beside the east
block the punt and ACK pins use M4 as well as M6, since no macro blocks M4
there.

Supply grid
-----------

Cells get rails on M1 and M2 along the rows. Straps on M5, M6 and M7 join them
to a mesh on M8 and M9, and the M9 straps are the block's supply pins, where
the grid is fed. The macros' supply pins are M4 bars across their width, so
the M5 straps that cross a macro take vias down to them.

=====  ===========  ===========  ============  ===============================
Layer  Direction    Width (um)   Pitch (um)    Connection down
=====  ===========  ===========  ============  ===============================
M1     rails        0.018        0.54          cell pins
M2     rails        0.018        0.54          M1
M5     vertical     0.12         10.8          M2; macro M4 bars
M6     horizontal   0.288        10.8          M5
M7     vertical     0.544        21.6          M6, cut pitch 0.08
M8     horizontal   1.6          21.6          M7, cut pitch 0.08
M9     vertical     1.6          21.6          M8, cut pitch 0.114
=====  ===========  ===========  ============  ===============================

The cut pitches keep the stacked vias on V6 to V8 apart by the rule deck's
spacing, which the grid generator's default arrays break. The floorplan stage
runs ``check_power_grid`` on both nets. Sign-off's static IR drop figures
are in the integration document, section Supply.

Taps and rows
-------------

``TAPCELL_ASAP7_75t_L`` is placed as the tap and at both ends of every row,
with a tap distance of 25 um, inside the kit's 30 um. Rows are cut around the
macros with the halos, and pieces narrower than 14 um are dropped, so no
short row beside a macro is left without taps. The east block's rows are
70 um long and get taps like the band's.

Hold near the macro pins
------------------------

Every macro input needs 50 ps of hold. The SRAM clock schedule meets most of
it by clocking each SRAM ahead of the registers that launch into it (backend
document, section "SRAM clock schedule"), and repair adds delay cells near the
pins where a path is still short (10 within four cells of an SRAM input in the
current base layout, 1 in the strip layout of 17:54). The pins run the full
height of the channel, so the nearest cells stand in the band right above the
channel's mouth, or in the east block for the east payload macro. We keep no blockage
there: the band's first row starts 0.78 um above the macros, and the channel
blockages end at that row.

Placement
---------

``make place`` runs timing-driven global placement at a target density of
0.55, stitches the scan chains by clock gate in the order of that placement
(see the backend document, section "Scan chains"), buffers the ports, runs
``repair_design`` with a fanout limit of 24 and setup repair, and legalizes,
at the SS corner with the functional constraints. The placer's own buffering
is turned off (``-keep_resize_below_overflow 0``): in a first trial it strung
the context banks' capture select, which fans out to 256 read-data
multiplexers across 145 um, into a chain of 40 buffers (600 ps), which setup
repair could not undo (-208 ps). With the placer leaving the netlist alone,
the fanout limit gives that net a tree.

=========================================  ===================================
Figure (current base layout)               Value
=========================================  ===================================
Worst setup slack, ``clk``                 +75.8 ps
Worst setup slack, ``ring_clk``            +1,788 ps
Total negative slack                       0
Port buffers                               338 inputs, 720 outputs
SLVT share of the final netlist            2.9 % of cells
=========================================  ===================================

``make layout-targets`` holds the placed design and the settings to the
floorplan and scan targets (``scripts/check_layout_targets.py``): the die
at the frozen outline, the starting utilization reported against the
target, no cell in a macro's keep-out, a placement blockage on
every channel, each pin on its edge and clear of the strip, mirrored macro
pairs, eight scan chains with their clock domains and stitching as the DEF
has them, and signal and clock layers within M1 to M7.
``tests/scripts/test_check_layout_targets.sh`` shows it failing on eleven bad
inputs under ``tests/cases/layout_targets``, whose DEFs
``make_cases.py`` there writes.
