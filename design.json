{
  "top": "lapua_toe",
  "files": [
    "rtl/lapua_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_in.sv",
    "rtl/conn_hash.sv",
    "rtl/csum.sv",
    "rtl/ctx_bank_ram.sv",
    "rtl/ctx_mem.sv",
    "rtl/predict.sv",
    "rtl/ctx_update.sv",
    "rtl/payload_dly.sv",
    "rtl/rx_pipe.sv",
    "rtl/ooo_track.sv",
    "rtl/payload_ram.sv",
    "rtl/payload_buf.sv",
    "rtl/drain.sv",
    "rtl/skid_buffer.sv",
    "rtl/sync_fifo.sv",
    "rtl/tx_out.sv",
    "rtl/out_path.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/cmd_ctrl.sv",
    "rtl/ack_map.sv",
    "rtl/ctrl_path.sv",
    "rtl/lapua_toe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lapua_toe_tb",
    "files": ["model/lapua_model_pkg.sv", "tb/lapua_tb_pkg.sv", "tb/lapua_toe_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=ooo", "+test=punts", "+test=csum", "+test=backpressure",
                 "+test=ring", "+test=ack", "+test=bankrun", "+test=reset", "+test=age", "+test=ackmap",
                 "+test=review"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lapua_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/lapua_toe.func.sdc", "flow/constraints/lapua_toe.shift.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
