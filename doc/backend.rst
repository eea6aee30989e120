Back end
========

After the floorplan (see the floorplan document) the layout goes through five
more stages, each a Tcl script under ``flow/lib`` with the block's settings
under ``flow/lapua_toe``:

=========  ===========================  ======================================
Target     Script                       Work
=========  ===========================  ======================================
floorplan  ``floorplan.tcl``            outline, macros, rows, taps, grid,
                                        pins, scan flip-flop swap
place      ``place.tcl``                timing-driven placement, scan chains,
                                        port buffers, repair at SS
cts        ``cts.tcl``, ``clock.tcl``   clock trees, SRAM clocks, chains by
                                        clock leaf, repair at SS and FF
route      ``route.tcl``                global route, repair, detailed route
eco        ``eco.tcl``                  repair on extracted wires, reroute
final      ``final.tcl``                filler, DEF, netlist, SDC, SPEF, GDS
=========  ===========================  ======================================

``make final`` builds the base from the RTL through synthesis to the final
layout, and ``make final BLOCK=lapua_toe_strip`` the strip revision from the
base's placed netlist. ``make pin-compare``, ``make layout-targets`` and
``make final-targets`` (each with ``BLOCK`` as needed) check the results, and
``make test-scripts`` shows the project's own checks failing on bad inputs.

Each stage saves its database, DEF and netlist under
``build/<block>/<stage>/`` and reruns only when the contents of its inputs
change (the Makefile's content stamps), so ``make final`` rebuilds what an
RTL fix or a script change touches, from synthesis on. Every stage that
repairs timing writes ``timing_<round>.txt`` (worst and total negative slack
by clock and corner) and ``worst_paths_<round>.rpt`` (the ten worst paths of
each clock) after each round.

Scan
----

The synthesized netlist holds ``DFFHQNx*`` flip-flops only. At the end of the
floorplan stage ``flow/lib/scan.tcl`` replaces each by its ``SDFHx*`` twin of
the same threshold voltage and connects its ``SE`` to ``scan_en``. The twin
has more pins, so the swap makes a new instance with the old name, nets and
place. Both cells have ``QN`` only, so the functional polarity stays and
every register keeps its name. The clock gates' test enables are on
``scan_en`` in the RTL already.

Chains are stitched right after timing-driven global placement. Each scan
flip-flop's domain is the clock port found behind its clock pin, through
clock gates and buffers. The 13,961 ``clk`` flip-flops are cut into seven
slices of equal count from west to east, and the 1,445 ``ring_clk``
flip-flops form one chain. Within a slice the order runs in stripes of
2.16 um from south to north, alternating east and west. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``; chain 7 is the ``ring_clk`` chain. The
``scan_out`` ports keep the buffer that synthesis put behind them, whose
input moves from the tie cell to the chain's last ``QN``, and the tie cell is
removed. No chain ends on a synchronizer's first stage (``stage1`` of
``sync_2ff`` or ``reset_sync``, matched by name): if one comes last, it is
moved one place up.

After the clock tree is built, ``cts.tcl`` keeps each chain's flip-flops and
orders them leaf by leaf: the flip-flops of one clock leaf follow each other,
and the leaves follow in the order of the placement stitch. Two neighbours on
one leaf share their whole clock path, so the 5 % clock derates cancel and
their ``QN`` to ``SI`` hold needs no delay cell. In the run below this left
1,121 leaf changes in all eight chains; with the placement order alone,
7,585 delay cells went onto ``SI`` paths.

The strip revision starts from the base's placed netlist and keeps its
chains as they came: reordering them by the strip's own leaves changed the
scan input of 10,753 flip-flops against that netlist, which sign-off's frozen
logic item reports. The strip's chains therefore follow the base's placement
order, and shift hold on them is repaired with delay cells.

The chain file lists every scan flip-flop with its chain, position,
hierarchical name (without escapes), domain, the inversion from its ``SI`` to
its ``QN`` (always 1, since ``SDFH`` has ``QN`` only) and the number of
inversions from the scan input to its ``QN`` (position + 1, modulo 2). A
comment line per chain gives its length and parity from ``scan_in`` to
``scan_out``. Each stage from the placement on keeps the chain file beside
its netlist, so a scan flush reads the file that goes with the netlist it
simulates:

===========================================  =================================
File                                         Order
===========================================  =================================
``build/<block>/place/scan_chains.txt``      as stitched on the placement; the
                                             placed netlist
                                             (``place/<block>.v``) has it
``build/<block>/cts/scan_chains.txt``, and   by clock leaf (base), as placed
the same file beside the route, eco and      (strip); the netlists of the
final netlists                               clock, routing, ECO and final
                                             stages have it
===========================================  =================================

``scan_en`` drives 15,406 ``SE`` pins and 79 clock-gate test enables. Port
buffering and ``repair_design`` with a fanout limit of 24 give it a buffer
tree. Signoff holds ``scan_en`` constant in both modes (0 in ``func``, 1 in
``shift``), so its own paths are never timed there. The flow reads the
functional constraints, lifts the case analysis on ``scan_en`` and sets a
false path from it, so that both the ``D`` and the ``SI`` paths get repaired
at every stage.

Clock trees
-----------

``clk`` and ``ring_clk`` get trees of LVT buffers (``BUFx4`` to ``BUFx16f``,
``BUFx24`` at the root), with clusters of at most 20 sinks within 30 um and a
skew limit of 25 ps, estimated with M5's resistance and capacitance
(``set_wire_rc -clock -layer M5``), where the trunks run. Clock nets route on
M4 to M7.

The SRAMs' clock pins are taken off ``clk`` before the tree is built, so that
the builder doesn't put them on a macro tree of their own and clock them
ahead of the registers. Each SRAM then gets a twin of the nearest leaf buffer
of the ungated ``clk`` tree, fed from the same net and placed by its clock
pin, so that it is clocked with the registers around it. After the tree the
constraints are read again with ``clock_tree_built`` set, so that the port
budgets count from the registers' mean clock arrival, and the clocks are
propagated.

Repair then runs at SS and FF in one session: setup with a 10 ps margin,
then hold with a 4 ps margin, with the HB delay cells freed for it. The
fakeram inputs need 50 ps of hold at every corner.

Routing
-------

Signals route on M2 to M7, with M1 for pin access only, and clocks on M4 to
M7; M8 and M9 carry the supply mesh. Global routing keeps a quarter of every
layer's tracks free and fails on overflow. It is judged before detailed
routing: the congestion report of each global route is kept
(``route/congestion_*.rpt``). Setup and hold are repaired on the global
routes, the design is routed again globally, then in detail. The kit's
technology LEF has no antenna rules, so the antenna check finds nothing to
mend; it stays in the stage for a kit that has them. The database is written
before extraction, which drops the router's patches.

The ECO stage repairs setup, hold and limits on extracted wires
(``repair_routed_timing``, three rounds, 5 ps setup and 2 ps hold margins),
which routes and extracts again after each round, then runs the router once
more over the standing wires to restore the patches that the last
extraction dropped. The final stage fills every row with ``FILLER`` and
``FILLERxp5`` cells of both threshold voltages, checks the wiring and the
router's rules, and writes the final database, DEF, netlist (without taps and
filler), SDC, SPEF and GDS. The GDS is streamed with the platform's KLayout
technology and the kit's LVT and SLVT cell layouts, merged at run time, with
the cells kept as instances. The kit has no layout for the fakeram macros,
which stay empty cells in the GDS. ``make final-targets`` holds the final
DEF and chain file to the same targets as ``make layout-targets`` does the
placement, with the routed wires checked to stay on M1 to M7.

Results
-------

Layout run of 2026-12-20, 00:40 to 00:44, ``make final`` on the synthesis of
00:39 (``OOO_ENTRIES`` = 8, netlist sha256 d40e6c52c419); slack in ps from the
flow's own timing (estimated wires up to the tree, global routes, then
extracted wires):

=======================  =========  ===========  ==========  ===========
Stage, round             Setup SS   Setup FF     Hold SS     Hold FF
=======================  =========  ===========  ==========  ===========
place, after repair      +99.6      not timed    not timed   not timed
cts, after the tree      +26.5      +202         -2.7        -22.6
cts, after repair        +30.8      +221         +12.3       +4.4
route, global            -1.1       +217         +11.6       +0.7
route, after repair      +48.9      +225         +21.4       +0.8
route, detailed          +59.2      +242         +23.6       +2.3
eco and final            +59.2      +242         +26.8       +11.4
=======================  =========  ===========  ==========  ===========

The figures are those of ``clk``; ``ring_clk`` has +1,661 ps of setup and
+12.5 ps of hold at FF in the final layout, and total negative slack is 0 at
both corners in every round from the tree on.

=========================================  ===================================
Figure (run above)                         Value
=========================================  ===================================
Die, core                                  294.30 x 147.15 um,
                                           292.14 x 143.91 um
Standard cells, synthesized                48,942, of which 15,406
                                           flip-flops
Standard cells, final                      59,094 (1,159 clock cells, 3,771
                                           HB delay cells, 1.9 % SLVT)
Utilization, floorplan and final           39.8 % and 43.8 %
``clk`` tree, estimated                    latency 287 to 309 ps at SS,
                                           skew 22 ps
``ring_clk`` tree, estimated               latency 246 to 253 ps at SS,
                                           skew 7 ps
SRAM clock pins                            up to 355 ps at SS, about 50 ps
                                           after the registers
Global route                               no overflow; 386 tracks over the
                                           kept quarter on 326 gcell edges,
                                           all within the layers' capacity;
                                           tightest spot the mouth of a
                                           context pin channel, 113 % of what
                                           detailed routing fills with ease
Detailed route                             0 violations, 0 wiring faults
=========================================  ===================================

The netlist of 00:54 (sha256 d76bc478ea7f, 15,407 flip-flops, after RTL
fixes) then went through ``make final`` twice. In the first run (01:01 to
01:06, ECO hold margin 2 ps) sign-off read +1.1 ps of hold at FF where the
flow read +4.4 ps (see below), so the ECO hold margin went up to 5 ps for the
second run (01:38 to 01:40; ``make final BLOCK=lapua_toe_strip`` 01:40 to
01:41). Figures of the second run:

=========================================  ===============  ===============
Figure                                     Base             Strip
=========================================  ===============  ===============
Utilization, floorplan                     39.8 %           47.1 %
Utilization, final                         44.2 %           49.6 %
Standard cells, final                      60,532           59,197
HB delay cells, clock cells                4,696, 1,101     3,986, 1,037
SLVT share                                 0.7 %            1.2 %
Setup SS, ``clk``, placement               +79.0 ps         +87.8 ps
Setup SS and FF, ``clk``, final            +100.3, +256 ps  +69.0, +240 ps
Hold SS and FF, ``clk``, final             +31.0, +11.6 ps  +22.3, +8.3 ps
``ring_clk`` final setup SS, hold FF       +1,693, +14 ps   +1,670, +14 ps
``clk`` tree, estimated at SS              297 to 315 ps,   293 to 309 ps,
                                           skew 18 ps       skew 16 ps
Global route, over the kept quarter        421 tracks on    174 tracks on
                                           353 edges        162 edges
Detailed route                             0 violations     0 violations
=========================================  ===============  ===============

Both global routes ended without overflow, every edge within the layers'
capacity, and the strip's pin comparison with the base passed.

Strip revision
--------------

``make final BLOCK=lapua_toe_strip`` runs the same stages on the strip
outline (see the floorplan document), from the base's placed scan-inserted
netlist: the flip-flops are scan flops already, the chains and port buffers
stay as the base stitched them, and the chain file is the base's. The clock
stage orders the chains by the strip's own clock leaves. The run of
2026-12-20, 00:45 to 00:51, took the base placement of netlist d40e6c52c419:

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
Die                                        294.30 x 137.97 um
Utilization, floorplan and final           47.0 % and 49.5 % (58,492 cells)
Setup SS, ``clk``, placement and final     +89.1 ps, +72.9 ps
Setup FF, ``clk``, final                   +248 ps
Hold SS and FF, ``clk``, final             +23.9 ps, +3.4 ps
Hold FF, ``clk``, after detailed routing   -1.6 ps, mended by the ECO stage
``ring_clk``, final                        setup +1,615 ps, hold FF +12.3 ps
``clk`` and ``ring_clk`` trees             287 to 304 ps, skew 18 ps; 277 to
                                           289 ps, skew 11 ps (estimated, SS)
Global route                               no overflow; 467 tracks over the
                                           kept quarter on 393 gcell edges,
                                           all within capacity; tightest
                                           spot 114 %
Detailed route                             0 violations, 0 wiring faults
Pin comparison with the base               PASS, north edge 9.180 um lower
=========================================  ===================================

Sign-off
--------

``signoff run signoff/lapua_toe.toml --only
slack,electrical,clocks,placement,routing -j 8`` ran four times on the base,
each on the final layout of one of the runs above.

The second run (output in ``build/pnr_scratch/so2``, 32 minutes beside
other work) took the final layout of the run of 00:40 to 00:44 above.
Placement (4 of 4 items), electrical (13 of 13), routing (6 of 6) and clocks
(16 of 16) passed. Its figures: clock latency 269 ps, clock skew 35 ps, port
skew 9.6 ps, clock slew 28.5 ps at typical, 786 mm of signal wire, 726,521
vias and no router violation.

Slack failed in every run only in the ``shift`` mode's setup: ``rst_n`` to
the reset synchronizers' first stages, -1.37 ns at SS. The shift constraints
give ``rst_n`` an input delay of 2,000 ps, as every port has in that mode,
under the same 1,000 ps maximum delay as in ``func``, so the path misses by
construction, whatever the layout. Every other slack item passed; in the
second run:

=======  =============  ============  ===========
Corner   Setup (func)   Hold (func)   Hold (shift)
=======  =============  ============  ===========
SS       +66.5 ps       +29.5 ps      +29.5 ps
TT       +197 ps        +18.8 ps      +18.8 ps
FF       +245 ps        +10.6 ps      +10.6 ps
=======  =============  ============  ===========

These are within 7 ps of the flow's own figures (+59.2 ps setup at SS,
+11.4 ps hold at FF). The fakeram paths rest on the typical-only macro views,
so they are estimates.

A third run (``build/pnr_scratch/so3``, 28 minutes) took the first base
layout of the netlist of 00:54 (01:06). Placement, electrical, routing and
clocks passed, and slack failed as above; in ``func`` it read +104 ps of
setup and +30.2 ps of hold at SS, +210 ps and +17.9 ps at TT, and +265 ps and
+1.1 ps at FF, with a clock latency of 275 ps, skew of 33 ps, port skew of
11 ps, clock slew of 31 ps and 797 mm of wire. The hold at FF was 3.3 ps
below the flow's own figure, so the ECO hold margin went from 2 to 5 ps.

A fourth run (``build/pnr_scratch/so4``) took the layout of that second run
(01:38 to 01:40). Placement, electrical and routing passed and slack failed
only as above; in ``func`` it read +104 ps of setup and +30.2 ps of hold at SS,
+209 ps and +17.9 ps at TT, and +258 ps and +10.0 ps at FF. Its clocks
item had not ended when this was written.

The first run (``build/pnr_scratch/so1``, 22 minutes) took the final layout
of the run of 00:09, on the netlist of 23:45 (14,703 flip-flops). Placement,
electrical, routing (6 of 6) and clocks (16 of 16) passed and slack failed as
above; in ``func`` it read +60 ps of setup and +28.9 ps of hold at SS, and
+10.2 ps of hold at FF, with a clock latency of 263 ps, skew of 31 ps, port
skew of 14 ps, clock slew of 26.6 ps, 739 mm of wire and no router
violation. That layout had the SRAM clocks fed from one leaf's net for all
eight context macros (373 ps at SS), a 10 ps hold margin and chains in
placement order, and carried 14,943 HB delay cells (67,588 cells); the run
above replaced all three.

Not run yet on these layouts: the rest of sign-off (equivalence, crossings,
power and IR drop, DRC and LVS among them), a scan flush simulation, and the
strip revision's sign-off. The netlist changed under these runs as the RTL
got fixes; each figure names the run that made it.
