Floorplan
=========

Lapua-TOE is laid out as one row of SRAM macros along the south edge with a
full-width band of standard cells above it. Data flows west to east: segments
enter on the west edge, the context banks sit under the hash and prediction
logic in the west half, the payload buffer sits under the tracker, drain and
output logic in the east half, and the output streams leave on the east edge.
The ring node talks to the ring pins on the north edge, and clocks, reset and
scan come up from the south edge through a channel between the two macro
groups.

The floorplan is built by ``make floorplan`` from the block settings
(``flow/lapua_toe/setup.tcl``) and the plan (``flow/lapua_toe/floorplan.tcl``).
The scripts find the macros and ports by query, so the outline follows the
netlist that they are given. The picture ``make floorplan-picture`` shows the
macros, pins and supply grid; ``make layout-picture`` shows the placed cells.

Macro row
---------

The eight ``fakeram_256x128`` macros (16.72 x 84 um) form four context banks,
two macros a bank, and the four ``fakeram7_256x256`` macros (33.25 x 84 um)
form the payload buffer. Every fakeram has all its signal pins on one edge,
on M4, over the full 84 um. We place the two macros of a bank, and two payload
macros, as a mirrored pair: the western one is flipped (MY), so both pin edges
face a shared pin channel. Backs of neighbouring pairs meet across a narrow
back channel. The macros block M1 to M4 only, so pins are reached from the
channel and escape north on M5 to M7 over the macros.

Macros are sorted by instance name, so each bank's two halves form one pair
and the banks run 0 to 3 from west to east. The row sits on the core's south
edge at y = 2.16 um, which puts the macros' M4 pins on the M4 tracks (the
track pitch of 0.048 um and the row height of 0.27 um meet every 2.16 um).

===================  ==========  =============================================
Gap                  Width (um)  Purpose
===================  ==========  =============================================
West core margin     1.08        core edge to the first context macro
Context pin channel  2.16        pin access of a bank, four of them
Back channel         0.54        between the backs of two pairs, four of them
Middle channel       4.32        clock, reset and scan from the south edge
Payload pin channel  4.32        pin access of a payload pair, two of them
East core margin     1.08        last payload macro to the core edge
===================  ==========  =============================================

Every channel is narrower than a row that can hold taps (14 um), so it takes
no rows and a placement blockage covers it: channels carry wires only. The
payload channels are wider than the context ones because a payload pair has
1,046 pins on the channel against 534. In two trial layouts of an earlier
synthesis of the RTL, the global router's congestion estimate found 87 tracks
of demand beyond 115 % of what detailed routing fills with ease with 3.24 um
payload channels, most of it at the payload pin edges, and 51 with 4.32 um.

Die width
---------

The row sets the width:

.. code-block:: text

   W = 1.08 + 8 x 16.72 + 4 x 2.16 + 3 x 0.54 + 4.32
            + 4 x 33.25 + 2 x 4.32 + 0.54 + 1.08      = 292.68 um

which is 5,420 sites of 0.054 um, so the die is on the placement grid with no
rounding. The core is the die less 2.16 um on the south edge and 1.08 um on
the others, 290.52 um wide.

Utilization and band height
---------------------------

Utilization is the standard-cell area over the placeable area. The placeable
area is the core less the macro footprints, their halos (2.7 um beside a
macro, 0.54 um above it) and every channel or sliver narrower than 14 um. In
this floorplan that leaves exactly the band above the macros. Taps and
endcaps are not counted as cells. Until scan insertion swaps the flip-flops,
each ``DFFHQNx1`` to ``DFFHQNx3`` counts at the area of its scan twin
``SDFHx1`` to ``SDFHx3`` (1.35 um wide against 1.08 um), so that the outline
fits the scan-inserted netlist that is placed.

The band starts at the first row above the macros and their halo
(2.16 + 84 + 0.54 = 86.70 um, rounded up to the row at 86.94 um), and its row
count follows from the cell area ``A`` and the target of 40 %:

.. code-block:: text

   rows = ceil(A / (0.40 x 290.52 x 0.27))
   H    = 86.94 + 0.27 x rows + 1.08

The script ``scripts/utilization.py`` measures the figure on the DEF. It works
out the placeable area row by row from the macros' places, fails if any row of
the DEF lies outside that area, and fails at the floorplan if the figure is
not within one point below the target (40 % here, 48 % in the strip
revision). ``tests/scripts/test_utilization.sh`` runs it on a good case and on
bad ones under ``tests/cases/utilization`` (over target, a row in a channel,
an unplaced macro, a DEF without components), each of which must fail.

Figures from the layout run of 2026-12-19 at 23:30 on the synthesis of
23:26 (RTL at its default parameters, ``OOO_ENTRIES`` = 16; netlist sha256
b3fc69957e1d), with ``make floorplan`` and ``make place``:

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Standard cells in the netlist               58,967, of which 17,468 flip-flops
Standard-cell area, flip-flops as scan      10,735 um2
Band                                        343 rows, 92.61 um
Die                                         292.68 x 180.63 um
Placeable area                              26,905 um2
Utilization at the floorplan                39.9 %
Utilization after placement and repair      41.1 % (62,986 cells)
==========================================  ===================================

The architecture planned about 6,000 um2 of cells, which gives a band of
192 rows (51.84 um) and a die of 292.68 x 139.86 um, near 2:1. The netlist
has 1.65 times as many flip-flops as planned (17,468 against about 10,600), so
its die is 1.62:1.

Strip revision
--------------

``lapua_toe_strip`` takes whole rows off the top of the band: a sixteenth of
the base height, rounded to rows (42 rows, 11.34 um, in the run above, for a
die of 292.68 x 169.29 um). Its floorplan
(``flow/lapua_toe_strip/floorplan.tcl``) computes the base outline from the
same netlist, lowers the north edge by the strip and then runs the base plan,
so west, east and south pins are placed from the base figures and land on the
same coordinates. The same cells over the shorter band read

.. code-block:: text

   40 % x rows / (rows - strip rows)

which is 48.0 % at the planned 6,000 um2 (32 of 192 rows) and 45.5 % in the
run above (42 of 343 rows), since a taller band loses a smaller share to a
strip of a sixteenth of the height. The strip floorplan's utilization check
therefore fails on this netlist.

``scripts/pin_compare.py`` compares the two floorplans: every west, east and
south pin on the same layer with the same shape, every north pin on the same
layer and x, moved down by exactly the strip and in the same order, no pin
off its die, and no west or east pin within the strip or 2 um of it.
``make pin-compare`` runs it on both floorplans, and
``tests/scripts/test_pin_compare.sh`` shows it failing on a moved west pin,
swapped north pins, north pins left behind and a west pin inside the strip.

Pins
----

Pins are spread evenly over a span of their edge, in bus and bit order, each
on the nearest free track of its layer. West and east pins stay below the top
sixteenth of the base height plus 2 um (167.29 um in the run above), so that
they survive the strip. Pins beside the macro row are on M6 alone, since the
macros block M4.

=================  =====================================  ======  =================
Edge               Ports, south to north or west to east  Layers  Span (um)
=================  =====================================  ======  =================
West               ``s_axis_*`` (291)                     M4, M6  87.94 to 167.29
East, band         ``m_dlv_*`` (309)                      M4, M6  87.94 to 167.29
East, macro row    ``m_punt_*``, ``m_ack_*`` (371)        M6      3.16 to 85.66
North              ``ring_i_*``, ``ring_o_*`` (68)        M5, M7  90 um, centred
South              ``scan_in``, ``scan_en``, ``rst_n``,   M5, M7  middle channel
                   ``clk``, ``ring_clk``, ``scan_out``
                   (20)
=================  =====================================  ======  =================

The densest span is the east macro row, one pin every 0.22 um, which is three
and a half M6 tracks. South pins sit in the middle channel only, clear of the
macros' pin channels.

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
runs ``check_power_grid`` on both nets. Static IR drop has not been analysed
yet.

Taps and rows
-------------

``TAPCELL_ASAP7_75t_L`` is placed as the tap and at both ends of every row,
with a tap distance of 25 um, inside the kit's 30 um. Rows are cut around the
macros with the halos above, and pieces narrower than 14 um are dropped, so no
short row beside a macro is left without taps.

Hold near the macro pins
------------------------

Every macro input needs about 50 ps of hold, which repair meets with delay
cells near the pins. The pins run the full height of the channel, so the
nearest cells stand in the band right above the channel's mouth. We keep no
blockage there: the band's first row starts 0.78 um above the macros, and the
channel blockages end at that row.

Placement
---------

``make place`` runs timing-driven global placement at a target density of
0.55, ``repair_design``, detailed placement and ``improve_placement`` at the
SS corner (LVT and SLVT libraries, macros from their typical views) with the
functional constraints. A separate report step then times the placement with
ideal clocks, writes the ten worst endpoints of each path group, and runs a
trial global route.

=========================================  ===================================
Figure (run above)                         Value
=========================================  ===================================
Worst setup slack, ``clk``                 +72 ps
Worst setup slack, ``ring_clk``            +1,620 ps
Worst slack of the bounded paths           +413 ps
Total negative slack                       0
Slew, capacitance and fanout violations    none after repair
SLVT share                                 3.6 % of cells, taps excluded
Trial global route                         no overflow left
Die above 100 % of easy routing            1.0 %, against what detailed
                                           routing fills with ease
Tightest area                              mouth of a context pin channel,
                                           118 %
=========================================  ===================================

The ten worst ``clk`` endpoints are all in the tracker's run lookup
(``lk_run_end``, ``lk_run_count``, ``run_end``), fed from the prediction
stage's decision registers, with 72 to 81 ps of slack.

The bounded paths are the clock-domain crossings and the reset input, which
the constraints bound to one core period. These figures come before the scan
swap, the clock tree and hold repair, and with ideal clocks.
