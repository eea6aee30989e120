Equivalence of the routed netlist after the clock tree
======================================================

Run: ``signoff run signoff/lapua_toe.toml`` (whole, ``-j 8``), started
2026-12-20 02:11 on the layout of 02:07 (commit 4f2e256, synthesis of 00:54).

What failed
-----------

``equiv`` found 206 of 15,407 registers whose next state differs from the
synthesized netlist::

   FAIL  equiv        5 of 6 items passed
         fail registers: 206 of 15407 registers' next states differ from the
         synthesised netlist: u_ctrl_path.u_ack_map.scan_active, ...

They sit in the command controller (``cmd_data``, ``cmd_index``, the
registers), the ACK timer, the drain engine and the tracker's lookup.

Diagnosis
---------

Tracing the fan-in of ``u_ctrl_path.u_cmd_ctrl.reg_age_shift[0]`` showed that
the final netlist no longer depends on ``u_cmd_ctrl.cmd_index[2]``. To find
the step, a new own check (``scripts/netlist_connectivity.py``) compares each
logic cell's inputs, traced back through buffers, delay cells and inverters,
with the synthesized netlist. Replaying the clock-tree stage step by step
with it: the netlist after the tree was clean, and the netlist after
``reorder_chains_by_leaf`` was not (37 cells changed on the layout of 02:48).

The reorder took as the chain's tail the last buffer behind the
``scan_out`` port whose input was the old last flip-flop's output. Where
placement repair had put a load buffer between that flip-flop and the port's
own buffer, the load buffer matched, and moving its input to the new last
flip-flop moved every functional load behind it (for example
``load_slew49401`` went from ``cmd_index[9]`` to ``cmd_tag[2]``).

Fix
---

The tail is now the port's own buffer; a load buffer behind it keeps its
input. After the fix the same replay gives ``cells_changed 0`` against
41,762 logic cells. ``make connectivity`` checks every stage of a block, and
``make signoff`` runs it for both revisions.

Before and after
----------------

=========================================  ==============  ==============
Figure                                     02:07 layout    after the fix
=========================================  ==============  ==============
Connectivity, netlist after the reorder    37 cells off    0
Sign-off ``equiv``, registers that differ  206             see run table
=========================================  ==============  ==============
