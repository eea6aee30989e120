Lapua-TOE integration
=====================

Lapua-TOE is a hard block with its own supply mesh, two clock trees and ten
SRAM macros inside. It is delivered in two outlines from one scan-inserted
netlist, ``lapua_toe`` (294.84 x 147.42 um) and ``lapua_toe_strip``
(294.84 x 137.43 um), and the chip takes whichever fits its floorplan. Both
are the same macro to the chip: the LEF macro, the Liberty cell and the GDS
top cell are all named ``lapua_toe``, and only the outline, the north pins
and the layout inside differ. The parser abuts the west edge, the host queue
sits across a channel east, the register ring runs along the north edge, and
clocks, resets and scan come up from the south edge.

The interface specification gives the function of every port (section
Ports) and the full behaviour of both resets (section Reset).

Pins
----

Every signal pin sits on the die edge, spread evenly over a span in bus and
bit order, each on a routing track of its layer, with the two layers of an
edge taken in turn. The hand-off's pin file (``pins/<block>.pins.txt``, see
Hand-off views) lists one shape a line:

.. code-block:: text

   # port direction edge layer x_um y_um shape_x0 shape_y0 shape_x1 shape_y1 (x, y: the shape's centre)
   clk input south M5 147.2760 0.0420 147.264 0.000 147.288 0.084
   m_ack_tdata[0] output east M6 294.8050 72.0160 294.770 72.000 294.840 72.032

Pins on M4 and M5 are 0.024 um wide and 0.084 um deep, pins on M6 and M7
0.032 um wide and 0.070 um deep. Spans below are the pin centres of the base
revision, along the edge:

=====  ======================================  ======  ======  ====================
Edge   Ports, in order                         Pins    Layers  Span (um)
=====  ======================================  ======  ======  ====================
West   ``s_axis_*``                            291     M4, M6  y 88.044 to 136.140
East   ``m_punt_*``                            309     M4, M6  y 3.276 to 71.772
East   ``m_ack_*``                             62      M4, M6  y 72.016 to 85.548
East   ``m_dlv_*``                             309     M4, M6  y 87.996 to 136.140
North  ``ring_i_*``                            34      M5, M7  x 103.068 to 146.768
North  ``ring_o_*``                            34      M5, M7  x 148.092 to 191.760
South  ``scan_in[0:7]``                        8       M5, M7  x 145.500 to 146.704
South  ``scan_en``                             1       M5      x 146.892
South  ``rst_n``                               1       M7      x 147.088
South  ``clk``                                 1       M5      x 147.276
South  ``ring_clk``                            1       M7      x 147.408
South  ``ring_rst_n``                          1       M5      x 147.612
South  ``scan_out[0:7]``                       8       M5, M7  x 147.792 to 149.052
=====  ======================================  ======  ======  ====================

The south pins come up the channel between the context and the payload
macros (x 145.1 to 149.42 um). West and east pins are spread up to
136.206 um in both revisions, so that they need not move in the strip
revision.

The strip revision offers the chip a strip of 37 placement rows, 9.99 um, at
the north edge. That is 0.78 um more than a sixteenth of the base height,
the fewest whole rows at which the strip revision starts at the 48 %
utilization of the targets (floorplan document, section "Strip revision").
Release 1.0 had a strip of 34 rows (9.18 um). In the strip revision only the
north edge moves. It is 9.99 um lower (137.43 um against 147.42 um), and the
68 north pins move down with it, each on the same layer, at the same x and
in the same order. The 291 west, 680 east and 21 south pins keep their layer
and shape exactly, as in release 1.0, and the highest west and east pins end
about 1.2 um below the strip revision's north edge. ``scripts/pin_compare.py``
holds the two pin files to that rule, with a clearance of 1.0 um between a
side pin and the north edge, in the strip's hand-off (check
``pin_compare``); ``make pin-compare`` on the two floorplans of commit
1593166 (2026-12-21) reported ``north_edge_shift_um 9.990`` and PASS.

Clocks
------

``clk`` (1 GHz) and ``ring_clk`` (250 MHz) are asynchronous to each other and
meet only at the ring node's Gray-coded FIFOs and two-flop synchronizers
inside the block. Each has its own tree from its south pin. The chip should
balance its own clock sinks on block ports to the block's register arrivals
below. The port budgets count from the mean clock arrival at the block's
registers, and the Liberty models carry the insertion in their arcs.

=========  ============  ====================  ===============  ===============
Revision   Clock         Sinks                 SS (ps)          FF (ps)
=========  ============  ====================  ===============  ===============
Base       ``clk``       14,067 registers      332.6 to 364.9   172.9 to 196.9
Base       ``clk``       10 SRAM clock pins    287.7 to 306.6   155.8 to 158.4
Base       ``ring_clk``  1,447 registers       249.5 to 254.3   124.5 to 129.6
Strip      ``clk``       14,067 registers      328.9 to 367.1   166.3 to 194.3
Strip      ``clk``       10 SRAM clock pins    272.5 to 309.5   149.4 to 167.0
Strip      ``ring_clk``  1,447 registers       261.2 to 271.5   129.0 to 140.0
=========  ============  ====================  ===============  ===============

The figures are the rising edge at each clock pin from the block's port,
with propagated clocks on the flow's own extraction (``make measure`` on the
layouts of release 2.0, commit 2e2bd1a, 2026-12-22,
``build/<block>/final/measure.txt``). The SRAM clock pins are clocked 16 to
19 ps (base) and 6 to 22 ps (strip) ahead of the registers that launch into
them at FF, on purpose
(backend document, section "SRAM clock schedule").

The two revisions' mean ``clk`` register arrival lies 5.2 ps apart at SS
(345.0 and 339.8 ps) and 5.0 ps at FF (181.3 and 176.3 ps), so one balance
of the chip's clock serves either revision to about 5 ps. The trees are 7
to 10 (base) and 6 to 9 (strip) buffers deep. Release 1.1's layouts, on the
RTL before release 2.0, had the base's tree at 270.7 to 304.5 ps (SS) and
the strip's at 356.1 to 385.3 ps, 8 to 11 buffers deep (run record of the
37-row strip); the base's tree of release 2.0 arrives about 60 ps later
than release 1.1's, the strip's about 25 ps earlier.

Layouts of flow generation 1.3 (not released; built on the RTL before
release 2.0) design
the top of the ``clk`` tree: a root buffer at the foot of the band above the
middle channel, the same in both revisions, and one tree under it (backend
document, "Designed top of the clk tree"). Their insertion, by the same
measure on the layouts of 2026-12-21 21:12 (base) and 21:11 (strip), commit 44a65ca:

=========  ============  ====================  ===============  ===============
Revision   Clock         Sinks                 SS (ps)          FF (ps)
=========  ============  ====================  ===============  ===============
Base       ``clk``       14,062 registers      272.3 to 300.3   136.9 to 154.7
Base       ``clk``       10 SRAM clock pins    226.5 to 244.5   115.6 to 125.5
Base       ``ring_clk``  1,447 registers       251.8 to 257.2   121.1 to 128.1
Strip      ``clk``       14,062 registers      267.9 to 294.6   136.0 to 149.8
Strip      ``clk``       10 SRAM clock pins    207.5 to 241.2   106.4 to 124.3
Strip      ``ring_clk``  1,447 registers       296.2 to 302.9   143.7 to 151.1
=========  ============  ====================  ===============  ===============

The two revisions' mean ``clk`` register arrival then lies 8.3 ps apart at
SS (287.6 and 279.3 ps) and 5.3 ps at FF (146.9 and 141.6 ps), against 81.2
and 45.0 ps in release 1.1, so one balance of the chip's clock serves
either revision to about 8 ps. They are not figures of any released
layout.

Port budgets
------------

A budget is the time the chip's logic and wires may take outside the block,
counted from the clock edge at the block's registers. For an input it is
the input delay (the data arrives that late after the edge), for an output
the output delay (the chip needs that much of the cycle after the port). The
figures are the specification's (``signoff/lapua_toe.limits.toml``) and are
set in ``flow/constraints/lapua_toe.func.sdc`` and ``.shift.sdc``. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` in the constraints.

Functional mode (``func``), ``clk`` at 1,000 ps and ``ring_clk`` at 4,000 ps,
with 30 ps of setup and 8 ps of hold uncertainty:

====================================  ============  ===========  ===========  ====
Ports                                 Clock         Input (ps)   Output (ps)  Load
====================================  ============  ===========  ===========  ====
West, ``s_axis_*``                    ``clk``       0 to 450     0 to 450     2 fF
East, ``m_*``                         ``clk``       0 to 500     0 to 500     8 fF
North, ``ring_i_*``, ``ring_o_*``     ``ring_clk``  0 to 1,600   0 to 1,600   4 fF
``ring_rst_n``                        ``ring_clk``  0 to 1,600
``rst_n``                             ``clk``       0 to 500
``scan_in[0:6]``, ``scan_out[0:6]``   ``clk``       0 to 500     0 to 500     4 fF
``scan_in[7]``, ``scan_out[7]``       ``ring_clk``  0 to 500     0 to 500     4 fF
``scan_en``                           held at 0
====================================  ============  ===========  ===========  ====

``rst_n`` is asserted asynchronously and enters the ``clk`` side through a
two-flop synchronizer, so it has a 1,000 ps maximum delay from the port and
no hold check. The crossings between ``clk`` and ``ring_clk`` are bounded to
1,000 ps inside the block and have no hold check, and nothing of them
reaches a port.

Shift mode (``shift``), both clocks at 10,000 ps (100 MHz): every port has
0 to 2,000 ps in and out, a fifth of the shift period, against its own
clock (chain 7, the ring ports and ``ring_rst_n`` on ``ring_clk``, everything
else on ``clk``), with a 4 fF load on every output. ``scan_en`` is held at 1,
and ``rst_n`` and ``ring_rst_n`` are held at 1 (inactive).

Resets
------

The block has one reset per clock domain, ``rst_n`` for the ``clk`` side and
``ring_rst_n`` for the ``ring_clk`` side. Both are active low and may be
asserted asynchronously. Inside, each goes through a two-flop synchronizer
to flip-flops that reset synchronously, so a side enters reset two to three
edges of its clock after its reset falls and leaves it two to three edges
after the reset rises. A pulse that no edge of its clock samples may be
missed.

At power-up both resets must be asserted, each for at least four edges of
its own clock, with both clocks running. They may be released in either
order. After ``rst_n`` is released the ``clk`` side clears its context table
in 256 cycles, with ``s_axis_tready`` low, and then takes segments.

Either reset may also be asserted alone at any time, because two instances
of the block share one ring. A reset of one instance's ``clk`` side must not
cut the ring for the other, and the ring master resets the ring without
stopping segment traffic. ``rst_n`` is also the reset of the block's stream
interfaces, so the parser's output and the host queue's inputs must be reset
with it (AXI4-Stream reset). ``ring_rst_n`` comes from the ring master with
the ring ports' budget.

While the tester shifts scan data, both resets must be held high.

Scan
----

Every flip-flop is a mux-scan flip-flop on one of eight chains, and every
clock gate is held open while ``scan_en`` is high. Each chain holds one
clock domain, so no chain needs a lockup latch.

==========  ============  ===============  ================  =======  ==========
Chain       Clock         Scan input       Scan output       Length   Inversions
==========  ============  ===============  ================  =======  ==========
0, 2, 4     ``clk``       ``scan_in[i]``   ``scan_out[i]``   2,009    odd
1, 3, 5, 6  ``clk``       ``scan_in[i]``   ``scan_out[i]``   2,010    even
7           ``ring_clk``  ``scan_in[7]``   ``scan_out[7]``   1,447    odd
==========  ============  ===============  ================  =======  ==========

The lengths are those of both revisions' final chain files
(``build/<block>/final/scan_chains.txt``) in release 2.0; the scan flush
read them on 2026-12-22 (``make scan-flush``, 2,074 shift cycles, PASS). The kit's scan flip-flop has only
the inverting output, so every stage inverts, and a chain of odd length
returns its data inverted at ``scan_out``. The chain file gives each
flip-flop's position and the parity of inversions from ``scan_in`` to its
output. The two revisions hold the same flip-flops on each chain in a
different order (the base reorders its chains by clock leaf, the strip
revision keeps the placement order), so each needs its own chain file.

To shift, ``scan_en`` is driven high and both ``clk`` and ``ring_clk`` run at
up to 100 MHz with both resets held high. The constraints do not relate the
two shift clocks, so they may come from one source or two. A full load of
the longest chain takes 2,010 shift cycles, 20.10 us at 100 MHz. The design
for test document describes the chain flush that checks the chains on the
netlist.

Supply
------

The block has one supply net pair, ``VDD`` and ``VSS``. Its pins are the top
two layers of its mesh:

=====  ===========  ==========================================================
Layer  Direction    Pin shapes
=====  ===========  ==========================================================
M9     vertical     14 ``VDD`` straps at x = 8.28 + 21.6 k um and 14 ``VSS``
                    straps at x = 5.68 + 21.6 k um (k = 0 to 13), 1.6 um wide,
                    the full height of the die
M8     horizontal   straps 1.6 um wide at a 21.6 um pitch (``VDD`` at
                    y = 9.36 + 21.6 k um, ``VSS`` at y = 6.76 + 21.6 k um),
                    with pin shapes where they meet the west and east edges:
                    7 of each in the base, 6 ``VDD`` and 7 ``VSS`` in the
                    strip revision
=====  ===========  ==========================================================

The chip's grid should land on the M9 straps along their length. Below the
mesh, straps on M5 to M7 and rails on M1 and M2 feed the cells, and the M5
straps take vias down to the SRAMs' M4 supply bars.

The strip revision has one M5 supply pair more than the base, at
x 224.16 um (commit 509e244), which changes nothing on M8 and M9. The
strip's whole sign-off run of 2026-12-20 16:11 on its earlier layout (commit
938b50d) passed every check but the IR drop, which read 3.07 % on ``VDD``
(19.4 mV, over the 18.9 mV limit) at x 223.56, y 73.71 um. That is the west
end of the rows east of the payload macros: they start just past the regular
M5 pair at 222.48 um, which lies in the macro halo and feeds no rail. The
extra pair feeds those rails at their west end. The base's grid is unchanged,
and its whole run of 16:11 passed the IR check.

The specification gives each SRAM a fixed power, which sign-off adds to each
instance in its power and IR analyses, 4.0 mW for each ``fakeram7_256x256``
(two, the payload buffer) and 2.5 mW for each ``fakeram_256x128`` (eight,
the context banks), 28 mW in all. The static IR drop limit is 3 % of the
supply on each rail at SS (0.63 V, so 18.9 mV). Sign-off feeds each net at
the block's M9 pins, so its figure is the drop inside the block, and the
rest of the 3 % is what the chip's grid may take up to those pins:

===============  ==============================  ===========  ===========  ===========
Layout           Figure                          Value        VDD          VSS
===============  ==============================  ===========  ===========  ===========
Base             Power at SS, workload run       78.62 mW
Base             Static IR drop in the block                  2.47 %       2.15 %
                                                              (15.5 mV)    (13.6 mV)
Base             Left for the chip's grid                     0.53 %       0.85 %
                                                              (3.4 mV)     (5.3 mV)
Strip            Power at SS, workload run       78.53 mW
Strip            Static IR drop in the block                  2.45 %       2.05 %
                                                              (15.4 mV)    (12.9 mV)
Strip            Left for the chip's grid                     0.55 %       0.95 %
                                                              (3.5 mV)     (6.0 mV)
Base ECO         Power at SS, workload run       78.81 mW
Base ECO         Static IR drop in the block                  2.47 %       2.15 %
                                                              (15.5 mV)    (13.6 mV)
Strip ECO        Power at SS, workload run       78.73 mW
Strip ECO        Static IR drop in the block                  2.45 %       2.05 %
                                                              (15.4 mV)    (12.9 mV)
===============  ==============================  ===========  ===========  ===========

The figures come from the recording runs of release 2.0's layouts, which
ended SIGNOFF PASS: base and strip from 2026-12-22 21:36 (commit 2e2bd1a),
the ECO levels from 2026-12-23 03:21 (commit 7c654be, the same layouts). The
ECO levels' worst drop is at the same places as their released levels'. The supply grid
has not changed since release 1.0: an earlier strip layout, built before the
strip's extra M5 pair at the west end, failed the IR check on ``VDD`` at
3.07 % (whole sign-off run of 2026-12-20 16:11, commit 938b50d), and the
pair has been in every strip layout since (commit 509e244).

Routing layers and keep-outs
----------------------------

========  ====================================  ================================
Layers    Inside the block                      For the chip
========  ====================================  ================================
M1        pin access, cell rails                no wire over the outline
M2, M3    signal wiring (M2 rails too)          no wire over the outline
M4        signal and clock wiring, west and     no wire over the outline, pins
          east pins, the SRAMs' pins and        reached from outside the edge
          supply bars
M5 to M7  signal and clock wiring, north and    no wire over the outline, pins
          south pins (M5, M7), west and east    reached from outside the edge
          pins (M6), supply straps
M8, M9    supply mesh only                      the chip's supply, landing on
                                                the block's straps
========  ====================================  ================================

The block's signals and clocks stay on M1 to M7, as the specification
requires, and M8 and M9 carry power only. The abstract obstructs the block's
own shapes on each layer rather than the whole outline, so the gaps between
them would look free to the chip's router. The block's timing, extraction
and IR figures were made with no foreign wire inside the outline, so we ask
the chip to put a routing blockage over the whole outline on M1 to M7, to
keep its signals off M8 and M9 over the block, and to place no cell inside
it.

Hand-off views
--------------

The views are built from a revision's final layout with ``make handoff``,
first for the base and then for the strip revision, whose pin comparison
reads the base's pin file:

.. code-block:: text

   make final BLOCK=lapua_toe          (if the layout is not built yet)
   make handoff BLOCK=lapua_toe
   make final BLOCK=lapua_toe_strip
   make handoff BLOCK=lapua_toe_strip

``make handoff`` reads the final stage as it stands and never rebuilds it.
Each run empties ``build/<block>/handoff`` and writes it anew:

================  ==============================================================
Folder            Content
================  ==============================================================
``layout/``       the final routed layout with its filler (``<block>.odb``,
                  ``.def``, ``.gds``), copied unchanged
``lef/``          the abstract (``<block>.lef``): outline, every pin with its
                  shapes, supply pins, obstructions of each layer
``lib/``          the timing model of the ``func`` mode at SS, TT and FF
                  (``<block>.SS.lib`` and so on), each from its own tool run,
                  with the constraints it was written from
                  (``<block>.func.SS.sdc`` and so on)
``netlist/``      ``<block>.v`` for simulation and equivalence, without taps and
                  filler, and ``<block>.routed.v`` with every instance as
                  routed and the supply connections, for LVS
``spef/``         the flow's own extraction of the routed wires at each corner
                  (``<block>.SS.spef`` and so on)
``sdc/``          the two modes' constraints as committed
                  (``lapua_toe.func.sdc``, ``lapua_toe.shift.sdc``) and the copy
                  that the models were written from
                  (``lapua_toe.func.model.sdc``)
``pins/``         the signal pins as a table (``<block>.pins.txt``) and as a DEF
                  of pins only (``<block>.pins.def``)
``scan/``         the scan chains of this revision
                  (``<block>.scan_chains.txt``)
``check/``        the report of each check below
``manifest.txt``  every file with its SHA-256 and size, the sources, commit and
                  work-tree state, the command, its start and end, and the tool
                  versions
================  ==============================================================

The model copy of the functional SDC gives no driving cell to the clock
ports, because the model writer would otherwise count that cell into every
arc of the model. Each corner's model is written in a tool run that loads
that corner alone, so that the fast model carries the fast clock-to-output.

Every view is checked against what it came from, and ``manifest.txt`` is
written last, and only when every check has passed. The run also fails if
the final layout or chain file changed while it ran.

===============  =============================================================
Check            Holds
===============  =============================================================
``lef``          the abstract to the routed DEF: outline, every pin with its
                 direction and exact shapes, supply pins on M8 and M9, and
                 obstructions over the macros, every cell and every point of
                 the signal wiring
``pins``         both pin files to the routed DEF, pin by pin and shape by
                 shape
``netlist``      both netlists to the routed DEF: components, ports, each net's
                 pins, and every supply pin on a supply port
``scan``         the chain file to the netlist: positions, each link from
                 ``QN`` to the next ``SI``, the ``scan_in`` and ``scan_out``
                 ports, and each flip-flop's clock from its chain's domain
``spef``         each corner's SPEF to the netlist, net by net and pin by pin
``liberty``      each corner's model to the netlist and the ``func``
                 constraints: a pin for every port, setup and hold arcs on
                 every timed input, clock-to-output arcs on every timed
                 output, the corner's operating point, and a faster
                 clock-to-output than the next slower corner's model
``pin_compare``  (strip revision) the strip's pins against the base's, as
                 described under Pins
===============  =============================================================

The strip's hand-off of 2026-12-20 14:58 passed every check and wrote its
manifest. The base's run of 14:56 passed every check but has no manifest,
and its layout copy differs from the base's final layout, which was rebuilt
at 14:57. Both runs took the final layouts built before the current ones,
whose pins are the same as the current ones, shape for shape (the DEFs' pin
sections compared on 2026-12-20, for the strip also its current layout of
17:54, commit 509e244, against the earlier one). No hand-off run of the
current strip layout is given here.

ECO levels: GAP requests
------------------------

Release 1.2 adds GAP requests (interface specification, section "GAP
requests") as an ECO on the two released layouts. The chip takes one of
four levels; each ECO level has the outline, pins and placement of its
released level and adds cells into its filler space:

=======================  =====================  ==============================
Level                    Outline (um)           ACK request reasons
=======================  =====================  ==============================
``lapua_toe``            294.84 x 147.42        1 COUNT, 2 TIMER
``lapua_toe_strip``      294.84 x 137.43        1 COUNT, 2 TIMER
``lapua_toe_eco``        294.84 x 147.42        1 COUNT, 2 TIMER, 3 GAP
``lapua_toe_strip_eco``  294.84 x 137.43        1 COUNT, 2 TIMER, 3 GAP
=======================  =====================  ==============================

For firmware
~~~~~~~~~~~~

On the ECO levels the ACK request word's ``reason`` field may read 3 (GAP):
a segment was parked out of order, or a delivered segment filled all or part
of a gap. Firmware sends one ACK for it with the ``ack`` and ``window``
fields as given, at once, as it does for a COUNT request: the ACK after a
PARK carries the first missing byte and is a duplicate ACK for the sender,
which it counts towards fast retransmit. A later TIMER request may repeat a
GAP request's ACK number; that ACK is one more duplicate and is allowed.
Firmware that makes its own ACKs writes 0 to ``ACK_THRESHOLD``, which turns
GAP requests off together with COUNT requests, and may then leave
``m_ack_tready`` low with ``ACK_TICK`` at 0 too. Firmware that runs on both
released and ECO levels treats reason 3 as it treats reason 1. The released
levels never send reason 3, and nothing else at the ports changes: the
delivered and punt streams carry the same beats, and no latency changes.

Views, clocks and timing
~~~~~~~~~~~~~~~~~~~~~~~~

- Pins: each ECO level's die and every signal pin, its layer and shape, are
  its released level's (hand-off check ``pins_kept``; sign-off's frozen check
  on ports, pins, pin order, outline and placement). The strip's ECO keeps
  the base ECO's pins as the strip keeps the base's (check
  ``pin_compare``). The LEF abstracts differ from the released ones only in
  the obstructions (a diff of the hand-off abstracts, 2026-12-21).
- Clocks: the ECO adds no clock buffer and moves no cell. Its two
  flip-flops hang on existing leaf nets of the ``clk`` tree, each beside a
  register of the same clock gate. The insertion at the registers is within
  1.0 ps of the released level's (``make eco-measure``, the flow's
  extraction, on the ECO layouts of release 2.0, 2026-12-22, against
  ``make measure`` on the released levels' layouts):

  =========================  ====================  ===============  ===============
  Level                      ``clk`` sinks         SS (ps)          FF (ps)
  =========================  ====================  ===============  ===============
  ``lapua_toe_eco``          14,069 registers      332.9 to 365.2   172.9 to 197.0
  ``lapua_toe_eco``          10 SRAM clock pins    287.8 to 306.8   155.9 to 158.4
  ``lapua_toe_strip_eco``    14,069 registers      329.4 to 368.0   166.4 to 194.9
  ``lapua_toe_strip_eco``    10 SRAM clock pins    273.3 to 310.5   150.1 to 167.6
  =========================  ====================  ===============  ===============

  ``ring_clk`` reads within 0.3 ps of the released levels (the ECO adds
  nothing on its side).
- Scan: the two flip-flops join ``clk`` chains, so the ECO levels' chain
  files differ from the released ones. On ``lapua_toe_eco`` chain 2 holds
  2,010 flip-flops (now even inversions) and chain 3 holds 2,011 (now odd);
  on ``lapua_toe_strip_eco`` chain 2 holds 2,011 (still odd). A full load
  takes 2,011 shift cycles on both (scan flush of 2026-12-22, PASS). The test
  program reads each level's own chain file from its hand-off.
- Timing: the port budgets and constraints are the released ones. The
  timing models of the ECO levels are written from their own layouts; the
  chip should time with the models of the level it takes. On release 2.0's
  layouts the ECO levels' recording runs (2026-12-23 03:21, SIGNOFF PASS)
  give worst setup slack at SS of +17.4 ps on the base ECO, on a changed
  path into ``u_ctx_update.r6_word[155]``, against +20.2 ps on the base, and
  +55.0 ps on the strip ECO, as on the strip; worst hold slack at FF is
  +9.7 and +8.9 ps, against +9.2 and +8.9 ps. The ECO stage's own report
  puts the changed paths at +3.6 ps (base) and +51.5 ps (strip) at SS.

The ECO levels' views are built as the released ones are, into
``build/<level>/handoff/``, named for the level. The design inside keeps the
module name ``lapua_toe``, as the GDS top cell and the model's cell do, so a
chip holds one level only:

.. code-block:: text

   make eco-layout BLOCK=lapua_toe_eco          (builds the released layout first if needed)
   make handoff BLOCK=lapua_toe_eco
   make eco-layout BLOCK=lapua_toe_strip_eco
   make handoff BLOCK=lapua_toe_strip_eco

Estimates and gaps
------------------

The SRAM macros are the kit's fakeram abstracts. Their Liberty files have a
typical view only (0.7 V, 25 C), which the flow and the models read at every
corner with a 10 % cell derate, so every timing figure on a path into or out
of an SRAM, in the models too, is an estimate. They have no layout, so the
block's GDS holds them as empty cells, and the chip's GDS must bring in
their layouts. DRC and LVS took them as black boxes at their LEF pins (see
the README).

The Liberty models cover the ``func`` mode. Shift timing at the chip is run
on the hand-off netlist with its SPEF and the shift constraints.
