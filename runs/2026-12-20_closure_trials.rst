Closure trials: SRAM clock schedule, chain order, routing hot spots
===================================================================

Runs: the layouts of commit e104e34 rebuilt with ``make final`` on
2026-12-20 (base 13:36 to 13:49 with synthesis, strip 13:41 to 13:45), their
``measure`` reports, and trial stages run on copies of their databases in a
scratch build folder (the layout tool at 6 or 8 threads, 13:55 to 14:35). The trials
ran on the RTL of that commit, before the reset change; the figures below are
the flow's own, from placement-estimated wires at the clock-tree stage and
from its own extraction on the routed layouts. Each trial changed one script
as named and took the stage's database of the run before it.

Starting point (layouts of commit e104e34)
------------------------------------------

``make measure`` on the two routed layouts (own extraction; SS is the latest
arrival, FF the earliest):

======================================================  ==========  ==========
Figure                                                  Base        Strip
======================================================  ==========  ==========
hold delay cells (HB) in the layout                     4,027       12,894
HB cells within four cells upstream of an SRAM input    592         566
clk arrival, registers, SS                              346.3-367.3 293.1-321.1
clk arrival, SRAM clock pins, SS                        365.6-379.8 320.5-327.6
clk arrival, registers, FF                              180.6-195.0 148.4-168.4
clk arrival, SRAM clock pins, FF                        188.7-201.8 162.7-168.4
context SRAM inputs: hold at FF, address / data         13.6 / 18.4 15.0 / 15.7
context SRAM inputs: setup at SS, address / data        66.4 / 84.7 53.0 / 55.8
context SRAM read data: setup at SS                     215.0       241.5
payload SRAM inputs: hold at FF, address / data         19.4 / 13.4 22.2 / 8.7
global route, tracks over the adjusted capacity, all    442         76
  of which over the context pin channels                364         49
  of which beside the payload macros                    58          16
======================================================  ==========  ==========

The SRAM clock pins arrived 5 to 20 ps after the earliest register that
launches into them, so hold at their 50 ps pin hold was bought with delay
cells. The context pin channels are x 0 to 145.1 um, y 80 to 100.4 um (the
top of the macro row and the band's lowest rows); "beside the payload
macros" is x from 145.1 um, y below the band (``scripts/congestion_regions.py``
on ``route/congestion_2_repair.rpt``).

SRAM clock schedule
-------------------

``cts.tcl`` hung each SRAM's clock on a twin of its nearest leaf buffer, fed
from that leaf's input net. The trials moved the twin up the tree and sized
it, aiming at an offset ahead of the launching registers' earliest clock at
FF (``schedule_macro_clocks``).

A target of 40 ps (FF) gave pin hold slacks of +37 to +57 ps before repair,
far more than needed, and it loaded the upper tree nets: the registers' SS
arrival rose by about 50 ps. The shortest launch-to-pin delays at FF,
read back from those slacks, were 57 ps (payload) to 103 ps (context). A
target of 20 ps, with the twin at most three levels above its leaf, then
gave at the clock-tree stage, after repair (base):

==================================================  ==========  ==========
Figure (clock-tree stage, base)                     Before      Scheduled
==================================================  ==========  ==========
HB cells in the layout                              670         451
HB cells within four cells of an SRAM input         not read    0
context SRAM inputs: hold at FF, address / data     12.0 / 14.1 41.9 / 34.2
context SRAM inputs: setup at SS, address / data    67.2 / 37.6 82.3 / 113.2
context SRAM read data: setup at SS                 166.8       229.1
payload SRAM inputs: hold at FF, address / data     18.7 / 15.6 27.3 / 24.7
clk arrival, registers, SS                          378.5-397.3 378.4-402.6
==================================================  ==========  ==========

Setup into the context SRAMs improved because the delay cells left their
write paths. Global route on the scheduled trial read 437 tracks over the
adjusted capacity (442 before): the schedule did not move the hot spots.

Strip: chain order and clock leaves
-----------------------------------

The strip keeps the base's chains as they stand (frozen logic). A count of
neighbouring pairs on the chains of the base's placement against the leaves
of its clock tree (base database of commit e104e34): of 15,495 pairs, 4,680
shared a leaf and 9,898 lay under different clock gates. The placement
stitch took flip-flops in stripes across the die regardless of clock gate, so
most shift paths ran between branches of the tree; the base reorders its
chains by leaf after the tree, the strip may not.

===================================================  ==============  ===============
Trial (strip, clock-tree stage)                      Leaf changes    Hold cells
                                                     along chains    inserted
===================================================  ==============  ===============
chains as before, placement seeded from the base     10,922          7,494
chains by clock gate, placement seeded from the base 3,528           1,028
chains by clock gate, own placement                  not counted     173
===================================================  ==============  ===============

Chains stitched within each clock gate (``gated_serpentine``) left 166 of the
base's 15,495 pairs under different gates and 11,890 on one leaf. Two other
trials were dropped: seeding the strip's placement from the base's (the band
scaled to the strip's height) cost the strip 37 ps of setup at the tree stage
(+12.7 against +49.8 ps) and six times the hold cells; and moving registers
to their chain predecessor's leaf after the tree (within 10 or 20 um) saved
no hold cells and spread the ring_clk arrivals from 3.5 to 20.6 ps.

Routing hot spots
-----------------

On the scheduled trial, 255 of the 437 tracks over the adjusted capacity
were on M7 (vertical), on the edges between gcells in the top 6 um of the
context macros at x 60 to 110 um (the SRAM pin nets coming down over the
macros into the pin channels). Two cures were tried at global route:

* a partial placement blockage (50%, soft) over the band's lowest 4.32 um
  above the context macros: 410 tracks in all, 355 over the context pin
  channels (354 before). It did not move the hot spot and was dropped;
* M7 derated by 15% instead of 25% (first global route of the trial
  database): 298 tracks (316 at 25%), 128 of them still on M7. This changes
  the capacity model, not the demand, and was not adopted.

A region adjustment can only lower capacity further (the router's
``set_global_routing_region_adjustment`` cuts capacity), so M7 cannot be
given more room over the macros alone.
