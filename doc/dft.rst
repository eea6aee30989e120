Lapua-TOE design for test
=========================

Every flip-flop of the block is a mux-scan flip-flop (``SDFHx*``), and every
RTL clock gate is an ``ICGx1_ASAP7_75t_L`` whose ``SE`` pin takes ``scan_en``,
so all gated flip-flops clock during shift. The flops are swapped to their
scan twins after the floorplan and stitched after the first global
placement, by location and grouped by clock gate within each slice (backend
document, section "Scan chains"). The stitching writes the chain file
``build/lapua_toe/place/scan_chains.txt`` beside the placed netlist, and the
base's clock tree step reorders it by clock leaf into
``build/lapua_toe/cts/scan_chains.txt``. The strip revision keeps the base's
placement order, so its chain file holds the same flip-flops on each chain in
another order.

Chains
------

There are eight chains, one clock domain each, so no chain needs a lockup
latch.

=====  ============  ====================================  ================
Chain  Domain        Ports                                 Flip-flops
=====  ============  ====================================  ================
0-6    ``clk``       ``scan_in[0:6]``, ``scan_out[0:6]``   2,009 (chains 0,
                                                           2, 4) or 2,010
7      ``ring_clk``  ``scan_in[7]``, ``scan_out[7]``       1,447
=====  ============  ====================================  ================

The lengths are those of the final chain files of both revisions in
release 2.0 (15,514 flip-flops; release 1.1 had 15,509, chains of 2,008 or
2,009). The flush runs of 00:55 and 01:02 below read an earlier
netlist of 15,407 flip-flops, whose chains held 1,994 or 1,995 and 1,445.

The kit's scan flip-flop has only the ``QN`` output, so each stage inverts.
The chain file gives, for every flip-flop, its chain, its position (0 next to
``scan_in``), its domain, whether ``SI`` to ``QN`` inverts, and the parity of
inversions from ``scan_in`` to its ``QN``. The parity of the last flip-flop is
the parity seen at ``scan_out``.

Chain flush
-----------

``make scan-flush`` simulates the stitched netlist at gate level in Verilator.
Cell models are written at run time into ``build/dft/scan/cells.v`` by
``scripts/cell_models.py``, which reads the kit's Liberty (TT, LVT and SLVT)
for the cells the netlist uses. The Liberty reader leaves out the clock gate,
so its model comes from ``tb/cells``, and the SRAM macros use the models in
``tb/macros``; their outputs don't matter during shift.

``tests/scan/scan_bench.py`` reads the netlist and the chain file and writes
the bench's chain table. It fails on a missing or unparsed chain file, a
chain count that differs from the width of ``scan_in`` and ``scan_out``,
gaps or repeats in the positions, a chain that mixes domains, a listed
flip-flop that isn't in the netlist, and a scan flip-flop on no chain.

The bench (``tests/scan/scan_flush_tb.sv``) holds ``scan_en`` high, holds
both resets (``rst_n`` and ``ring_rst_n``) high and so inactive, as the
shift constraints do, and runs ``clk`` and ``ring_clk`` together at the
10 ns shift period. Flip-flops start
from random values. Each chain gets its own stream of the longest chain's
length plus 64 bits: a 16-bit marker that carries the chain number, 48 bits
of ``0011`` repeated, then a PRBS15 sequence seeded by the chain number. The
bench checks that every ``scan_out`` shows its stream after exactly the
chain's length, inverted where the chain file says so, on every shift from
then to the end. Because the marker is not periodic and differs between
chains, a chain that is shorter or longer by any number of flops, or that
ends on another chain's output, fails (the generator checks this property
for every length up to the chain's own). After the last two shifts the bench
also reads every flip-flop's ``QN`` net and compares it with the bit that its
listed position should hold. The flops then hold the PRBS part, so a flop
whose listed position is wrong by any offset is likely to disagree, and a
fault is reported by chain, position and instance name.

``SCAN_NETLIST`` selects another netlist; its chain file is taken from the
same folder. ``tests/scripts/test_scan_flush.sh`` shows the flush failing on
a netlist copy with two links of chain 2 swapped and one scan input of
chain 5 rewired, on a chain file with one chain left out, on a chain file
with one chain's output parity flipped, and on a missing chain file.

Reset from unknown state
------------------------

``make reset-x`` runs the RTL in the four-state simulator from an unknown
state (``tests/reset_x/reset_x_tb.sv``). The bench first checks that the
control outputs are unknown before the first clock edge, so that the run
starts from X. It drives ``rst_n`` and ``ring_rst_n`` together from one
signal and holds them unknown for 10 ns, low for eight ``ring_clk`` cycles
(the interface specification, section Reset, asks for at least four edges
of each clock), and high for 400 ``clk`` cycles, past the 256-cycle init
sweep. Data inputs are driven unknown throughout, since their valid is
low.

We take the control outputs to be the handshake and framing bits whose value
matters in every cycle: ``s_axis_tready``, ``m_dlv_tvalid``,
``m_punt_tvalid``, ``m_ack_tvalid``, ``ring_o_valid`` and ``ring_o_sof``.
From the fourth edge of its clock after the resets fall (two synchronizer
flops and the output register, plus one), each must be known at every
falling edge of its clock to the end of the run. They must also be low
until two edges after the resets rise. ``tlast``, ``tuser`` and ``tkeep`` of
each stream and ``ring_o_data`` must be known whenever their valid is high,
and may be unknown otherwise. At the end ``s_axis_tready`` must be high,
which shows that the sweep finished.

The design's own assertions are turned off until the reset has acted,
because their ``disable iff (rst)`` is itself unknown before the reset
synchronizers fill.

``tests/scripts/test_reset_x.sh`` shows the test failing on a copy of the
context memory's RTL without the reset of the sweep address (the init sweep
then never ends in four states, and ``s_axis_tready`` stays unknown), and on
a missing RTL file.

Results
-------

Runs of 2026-12-20, on this machine with four build threads and other jobs
running beside them. Most of a flush run is the build (cell models, then
Verilator and an unoptimized C++ build). The 2,059 shifts take half a second.

=================================================  ======  =====================
Run                                                Time    Result
=================================================  ======  =====================
``make scan-flush``, placed netlist (00:55 UTC)    222 s   pass, 8 of 8 chains,
                                                           no flop mismatch
``make scan-flush SCAN_NETLIST=`` the clock-tree   229 s   pass, 8 of 8 chains,
stage's netlist (01:02 UTC), its reordered chains          no flop mismatch
``make reset-x``                                   1 s     pass, 428 ``clk`` and
                                                           105 ``ring_clk``
                                                           checks, 0 errors
``tests/scripts/test_scan_flush.sh``               461 s   every bad input fails
``tests/scripts/test_reset_x.sh``                  1 s     every bad input fails
=================================================  ======  =====================

On the broken netlist, chain 2 (flops 100 and 200 swapped) showed 32
``scan_out`` mismatches and 1,898 flop mismatches, the first at position 102,
and chain 5 (flop 500 fed from flop 400's scan input) showed 34 and 1,541,
the first at position 500, the rewired flop itself. The other six chains had
none. With the parity of chain 1's last flop flipped in the chain file, all
64 ``scan_out`` bits of chain 1 mismatched. With the sweep address reset removed, ``s_axis_tready`` was unknown
from the third ``clk`` edge after the reset ended.

Open points
-----------

- The reset test runs the RTL, where an ``if`` on an unknown reset takes
  its ``else`` branch, so it can pass where a netlist would stay unknown. A
  four-state run of the netlist with the same bench has not been done.
- The reset test drives no traffic, so the data qualifiers (``tlast``,
  ``tuser``, ``tkeep``, ``ring_o_data``) were never checked with their valid
  high.
- The flush does not check that each chain's flip-flops belong to the
  domain that the chain file gives, since both clocks run together. On the
  current final netlists (base of commit 938b50d, run at 15:55; strip of
  commit 509e244, run at 18:05; 15,509 flip-flops each) it passed on 8
  chains in a run of 2,073 shifts.
- The reset test asserts and releases both resets together, so a reset of
  one side alone from an unknown state is not run there.
- The clock-tree step resizes the clock gates (``ICGx2`` to ``ICGx8DC``, LVT
  and SLVT). The project's own gate model covers ``ICGx1_ASAP7_75t_L`` only,
  so the flush writes a model of every latch-based gate that the Liberty
  lists.
