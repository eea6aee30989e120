Strip revision at 37 rows
=========================

Release 1.0 laid the strip revision out with a strip of a sixteenth of the
height, 34 rows (9.18 um), and started at 47.50 % utilization against the
48 % of the targets. The strip is now given to the flow as a whole number of
rows, the fewest that reach 48 %: 37 rows (9.99 um), die 294.84 x 137.43 um
(floorplan document, section "Strip revision"). The side pins' top became a
fixed figure of the pin plan so that no west or east pin moves (review
finding DR-31).

Runs
----

* ``make final`` for the base and then for the strip on the working tree of
  commit 1593166, 2026-12-21 04:21 to 04:31, seven threads of the layout
  tool a stage. The base floorplan and final DEFs came out identical by
  sha256 to release 1.0's (``540dec7a...`` and ``68926dd9...``). A first
  try with the side pins' top rounded to 136.206 um moved two pins by one
  track (``s_axis`` at y 125.532 to 125.484 um and an east pin at 126.780 to
  126.732 um) and changed the base's DEF; the figure is kept as release 1.0
  computed it, 136.20625 um.
* ``make floorplan``, ``final-targets``, ``pin-compare``, ``measure``,
  ``connectivity`` and ``scan-flush`` on the strip (04:32 to 04:38): all
  PASS, starting utilization 48.05 %, north edge moved by 9.990 um.
* ``signoff run signoff/lapua_toe_strip.toml --record -j 10``, 04:39 to
  06:47: SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults
  and record N/A), bench of commit c7fd15d (16 of 16, gate level 24 of 24).
  Excerpt in ``runs/signoff/lapua_toe_strip.txt``. An ``--only ir`` run
  beside it (04:32 to 05:23) read the same IR figures.

The base revision was not run through sign-off again: its layout is
release 1.0's, byte for byte.

Before and after
----------------

Sign-off figures come from the whole runs (34 rows: the recording run of
2026-12-20 17:56 on commit 509e244; 37 rows: the run above), the others
from the flow on the same layouts.

=============================================  ===============  ===============
Figure                                         34 rows          37 rows
=============================================  ===============  ===============
Die                                            294.84 x 138.24  294.84 x 137.43
Starting utilization (``utilization.py``)      47.50 %          48.05 %
Final utilization (``utilization.py``)         49.37 %          50.95 %
Standard cells, final, macros not counted      59,358           62,694
Hold delay cells (``make measure``)            2,645            5,331
Hold delay cells at SRAM inputs                1                48
Setup WNS at SS, sign-off                      +43.3 ps         +28.0 ps
Hold WNS at FF, sign-off                       +7.9 ps          +8.6 ps
Static IR drop, VDD / VSS, sign-off            2.45 / 2.04 %    2.45 / 2.05 %
Power at SS, workload run, sign-off            78.16 mW         79.66 mW
Tracks over the derated capacity (global)      271              221
Router violations                              0                0
Wire length, sign-off                          774.63 mm        792.14 mm
``clk`` registers at SS (``make measure``)     274.8 to 302.0   356.1 to 385.3
``clk`` registers at FF                        136.7 to 155.1   184.4 to 203.6
``ring_clk`` registers at SS                   265.3 to 277.3   290.2 to 297.5
``clk`` tree depth (buffers, pin to register)  6 to 7           8 to 11
Layout, floorplan to final                     about 5 min      4 min 20 s
Whole sign-off run                             65 min           128 min
=============================================  ===============  ===============

The two whole runs are not alike in load: the run of 17:56 ran alone at
14 threads, and this one at ten threads beside other work (synthesis and
bench builds of the next change, and the ``--only ir`` run).

What changed and why
--------------------

IR drop is set by the context macros' supply pins (the worst point is at
``g_bank[2].u_ram.u_high`` in both layouts), not by the band, so three rows
less did not move it. The extra M5 pair east of the payload macros, which
cured the 3.07 % of the strip layout before release 1.0, still holds the
east rows at the regular figure.

The tracks over the derated capacity fell from 271 to 221. They remain at
the context macros' pin edge, as before; the hot spot list of
``route/congestion_2_repair.rpt`` names the same regions.

The clock tree is the one figure that grew. The tree builder placed the
top of the ``clk`` tree further east than in the 34-row strip (first branch
point at x 191.6, y 94.0 um against x 147.3, y 87.5 um), because the
band lost rows while the east block did not, so the registers' centre moved
east. The wire from the ``clk`` pin to that point is long enough that the
builder put a buffer on it, and that buffer landed at the south-west corner
of the east block (x 223.9, y 2.4 um). The tree then came out 8 to 11
levels deep against 6 to 7, so every register's clock arrives about 80 ps
later at SS. Skew stayed small (29 ps over the registers at SS), and setup
and hold are met. Two trials on copies of the placed database did not
change it: a root buffer placed by hand at the band's foot above the pin,
with the tree built from its output net (``-clk_nets``), left the tree
unbalanced (skew of 725 ps), and ``-distance_between_buffers 150`` gave the
same tree. The deeper tree costs hold delay cells (5,331 against 2,645; we
take the longer clock paths below the branch points, which carry the 5 %
OCV derate, to be the cause, but did not trace it path by path) and about
1.5 mW at SS. The trials were not adopted and the tree stays as
the builder made it; the chip sees the later insertion in the strip's
Liberty arcs and in the integration notes' table.

Not run
-------

The strip's hand-off views were not rebuilt in these runs; the release run
does that. DRC ran on the sample of 84 of the strip's 420 windows, as the
deck is set up to.
