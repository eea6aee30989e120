Second reading of the plan: five cases, one RTL change, new layouts
===================================================================

Runs: the top-level bench, run ``review`` (simulator build at -O0 of the
bench, seeds 1 to 3 and 7), 2026-12-20 05:00 to 08:00; the layouts of both
revisions from commit 8856740 (``make final``, base 06:14 to 06:35 with synthesis, strip
06:30 to 06:38); the base's partial sign-off run of 04:47 on the layout of
commit 0e36c20 (``--only sdc,constrained,exceptions,clocks,ir,drc``).

Cases
-----

Each case of the second reading became a task of the ``review`` run
(``doc/verification.rst``, "Second-reading cases"):

=====  ==========================================  ==========================
Case   Directed test                               Result on the design
=====  ==========================================  ==========================
DR-12  aged entry inside a run, filler swept       pass, design unchanged
DR-13  FLUSH and INSTALL beside segments of their  pass, design unchanged
       index, swept by one cycle
DR-14  pure ACKs at threshold 1 and under timer    pass, design unchanged
       scans
DR-15  frames for other nodes behind a FLUSH and   pass, design unchanged
       READ_REG completing on an idle ring
DR-16  newer then older ACK                        failed: ``snd_una`` read
                                                   back at the older ACK
=====  ==========================================  ==========================

DR-16 was fixed in ``ctx_update`` (commit 2491e1b): ``snd_una`` and
``snd_wnd`` change only when ``ack - snd_una`` has bit 31 clear. The eleven
earlier runs pass with the fix and the model's matching rule. Every check of
the new tests was run once against a copy of the RTL carrying its case's
fault, and failed.

Layout of the changed RTL
-------------------------

================================  ==================  ==================
Flow figure (own extraction)      Base                Strip
================================  ==================  ==================
die                               294.84 x 147.42 um  294.84 x 138.24 um
utilization at the floorplan      39.89%              47.10%
utilization final                 43.86%              51.78%
setup at SS, func                 +42.5 ps            +20.2 ps
hold at FF / SS                   +9.2 / +24.8 ps     +8.2 / +23.6 ps
clk insertion, registers          346.3 to 367.3 ps   293.1 to 321.1 ps
clk insertion, SRAM clock pins    365.6 to 379.8 ps   320.5 to 327.6 ps
ring_clk insertion                250.8 to 257.5 ps   239.2 to 251.4 ps
routed wire, signal + clock       790.9 mm            767.3 mm
================================  ==================  ==================

The die grew by 0.54 x 0.27 um, since the floorplan sizes the outline from
the synthesized cell area at 40%. Connectivity against the synthesized
netlist: 0 cells changed at every stage of both revisions, once the check
read CKINVDC cells (which repair now uses in inverter pairs) as inverters.
Scan flush on both final netlists: 8 chains, PASS. The strip keeps the base's
chain order, so its sign-off frozen logic item no longer fails.

Global route
------------

Global routing ends with no gcell edge short of tracks in either revision,
but over the capacity adjusted by 25% on M2 to M7 on 346 edges (442 tracks)
in the base and 336 (420) in the strip; the router then routes with 0
violations. The edges over the adjusted capacity lie in two places: the
west end of the logic band above the context macros (x 71 and 103 um, y 87
to 93 um), on nets of ``rx_in``, ``ctx_mem`` and the context bank
wrappers, and a short column at x 187 um near the south
edge beside the payload macros, on ``out_path`` nets. To try next: a
partial placement blockage over the context macros' pin edge so that the
fan-out spreads upward, and M7 less derated there (it carries 21% of its
resource).

Worst paths
-----------

The flow's worst setup paths at SS on the final base layout (own
extraction) run from the replay engine's selected entry (``u_drain.sel_slot``)
through the decode and the mux of that entry's stored end into the current
point (``u_drain.job_cur``, +51.0 ps), and into the write data of context
bank 2 (+57.5 ps). On the first, three things add up: a hold buffer
(HB3, 87.5 ps) that repair put on ``sel_slot``'s output for a hold path of
another load, two slew buffers on the 15-load select net, and a launch clock
39.5 ps later than the capture clock. To try next: hold repair at the
hold-critical load pins rather than at the driver, and a duplicate of the
select register for the ``job_cur`` mux.

Sign-off runs of 08:03 and the slew fix
---------------------------------------

The whole runs started at 08:03 on these layouts (base with ``--record``,
strip alongside) were stopped at 09:37 and 09:24 once they had shown the one
miss that called for a new layout. Until then the base had passed lock,
size, design, structure, equiv, lvs, crossings, placement, grid, coverage,
bench (16 items, the review run included), rtl, parasitics, corners, slack
(36 items), macros, power, routing, gatesim (24 items) and ir; the strip
lock, size, design, structure, frozen (the chain order kept), lvs,
placement, equiv, grid, crossings, parasitics, slack (36) and corners. Both
failed electrical on one pin each: slew at SS of 0.3214 ns (base,
``hold57228``) and 0.3327 ns (strip, ``hold19928``) against 0.32 ns, on a
hold buffer (HB1xp67) that drives a context SRAM's input pin. The flow's own
extraction had read both under the limit. The ECO stage now repairs slew to
288 ps, 90% of the limit (commit fd90792); both pins became BUFx2 cells,
and the flow's setup and hold figures did not move. The whole runs were
started again on the new layouts (strip 09:29, base 09:41). The strip's run
of 09:29 read the pending list before its electrical rows were taken out, and
reported those rows with nothing failing under them (its slew items
themselves passed); it was stopped at 10:13 and started again.

Whole runs on the final layouts
-------------------------------

Base, ``signoff run signoff/lapua_toe.toml --record`` from 09:41: SIGNOFF
PASS, 28 checks passed, ``runs/signoff.csv`` written. Strip, ``signoff run
signoff/lapua_toe_strip.toml`` from 10:13: 29 checks passed and record
failed, as the run was made without ``--record`` (pending row). Excerpts are
in ``runs/signoff``.

Partial sign-off of the earlier layout
--------------------------------------

On the layout of commit 0e36c20: sdc (23 items), constrained (19),
exceptions (3), clocks (16), ir and drc passed. Static IR drop at SS: VDD
2.45% (15.4 mV) at a context SRAM, VSS 2.34% (14.8 mV), against 3%; the DRC
deck ran on 90 of the die's 450 windows with no violation.

Bench build time
----------------

The simulator compiles the bench's run code as one function, and the
review tasks first doubled its C++ (3.9 to 9.3 MB). The compile time grows
faster than the size: 580 s for 3.9 MB and 1,130 s for 5.6 MB at -O1 on this
machine. The review tasks now build each sequence at one call site, and
the per-case run names were dropped in favour of the one ``review`` run.
