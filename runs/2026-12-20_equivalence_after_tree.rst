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

Tracing the fan-in of ``u_ctrl_path.u_cmd_ctrl.reg_age_shift[0]`` in both
netlists showed that the final one no longer depends on
``u_cmd_ctrl.cmd_index[2]``. In the placed netlist the AND4 gate
``u_cmd_ctrl._1197_`` takes ``cmd_index[2]`` through the repair buffer
``load_slew51804``; in the netlist after the clock-tree stage the same input
is on the output of ``cmd_op[1]``. Replaying the clock-tree stage step by step
placed the change in its setup repair: the chains reordered by clock leaf were
still right, and ``repair_timing -setup`` moved the loads. The same repair
with ``-skip_remap`` or with ``-skip_buffer_removal`` left the gate on
``net51804``.

Fix
---

Every repair in the flow now runs under ``set_opt_config -keep_logic 1``: it
sizes cells and adds or removes buffers, and never rebuilds cones of logic.
The layout was rebuilt from the placement with this setting, and the
equivalence check was run on it again (see the run table).

Not run
-------

The root cause inside the layout tool's logic rebuilding was not isolated
further; the flow avoids the step instead.
