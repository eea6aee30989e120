Trial synthesis and the tracker depth
=====================================

Runs: ``make synth`` with ``SYNTH_PARAMETERS=OOO_ENTRIES=N`` on 2026-12-19
between 23:05 and 23:32, on the RTL of those times (before the context
path's access lane), LVT and SLVT at SS, ``--threads 4``. Logic cells are
counted as sign-off counts them (buffers and ties aside) by
``scripts/cell_count.py``.

=============  ===========  =================  ===========
OOO_ENTRIES    Logic cells  Payload macros     RTL as of
=============  ===========  =================  ===========
8              46,254       2                  23:32
12             53,126       3                  23:32
16             59,250       4                  23:31
20             62,208       5                  23:05
24             67,530       6                  23:05
=============  ===========  =================  ===========

Each entry costs about 1,450 cells, most of it the 256-bit descriptor that
the entry stores and its read multiplexer. Eight entries come nearest the
planned 47,000 cells, so ``OOO_ENTRIES`` is 8 and the payload buffer has two
macros (ten macros in all, against twelve planned at 16 entries).

By unit at 8 entries (23:45 synthesis): ``rx_pipe`` 14,372 logic cells
(``payload_dly`` 6,098, ``ctx_mem`` 2,856, ``ctx_update`` 1,553, ``predict``
1,418, ``csum`` 1,285, ``rx_in`` 887, ``conn_hash`` 115), ``out_path`` 21,476
(``ooo_track`` 10,261, ``tx_out`` 7,937, ``drain`` 2,007), ``ctrl_path``
10,397 (``ack_map`` 5,208, ``cmd_ctrl`` 1,842, command FIFO 1,480, ``ring_node``
1,076, response FIFO 622). Flip-flops: 14,703 against the plan's 10,600.

After the access lane (synthesis of 2026-12-20 00:54, the netlist of every
later layout) the count is 48,950 logic cells and 15,407 flip-flops, 4.1%
over the plan; 12 entries would be about 55,800. The estimate met 1.0 GHz
with 4 ps to spare, and 1.6% of the cells are SLVT.
