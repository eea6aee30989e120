// Unit testbench of the control path, with stand-ins for rx_pipe and out_path
`timescale 1ns/1ps

module ctrl_path_tb;
  import lapua_pkg::*;

  localparam int unsigned OOO_ENTRIES = 16;
  localparam int unsigned TRK_W = $clog2(OOO_ENTRIES) + 1;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst = 1'b1;
  logic ring_rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Ring half period drifts slowly against clk
  real ring_half = 2.0;
  always begin
    #(ring_half);
    ring_clk = ~ring_clk;
  end

  // DUT
  logic [31:0]      ring_i_data = '0;
  logic             ring_i_valid = 1'b0;
  logic             ring_i_sof = 1'b0;
  logic [31:0]      ring_o_data;
  logic             ring_o_valid;
  logic             ring_o_sof;
  logic             init_done;
  logic             acc_req;
  acc_op_t          acc_op;
  logic [9:0]       acc_index;
  logic [255:0]     acc_wdata;
  logic             acc_grant = 1'b0;
  logic             acc_done = 1'b0;
  acc_op_t          acc_done_op = ACC_TIMER;
  logic [9:0]       acc_done_index = '0;
  logic [255:0]     acc_done_word = '0;
  logic             res_valid = 1'b0;
  route_t           res_route = ROUTE_NONE;
  logic             res_good = 1'b0;
  logic             am_valid = 1'b0;
  logic [9:0]       am_index = '0;
  logic             am_set = 1'b0;
  logic [7:0]       reg_ack_threshold;
  logic [7:0]       reg_age_limit;
  logic [3:0]       reg_age_shift;
  logic [TRK_W-1:0] trk_used = 5'd3;
  logic             rel_req;
  logic [9:0]       rel_conn;
  logic             rel_done = 1'b0;

  ctrl_path #(
    .OOO_ENTRIES (OOO_ENTRIES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
    .ring_i_data       (ring_i_data),
    .ring_i_valid      (ring_i_valid),
    .ring_i_sof        (ring_i_sof),
    .ring_o_data       (ring_o_data),
    .ring_o_valid      (ring_o_valid),
    .ring_o_sof        (ring_o_sof),
    .init_done         (init_done),
    .acc_req           (acc_req),
    .acc_op            (acc_op),
    .acc_index         (acc_index),
    .acc_wdata         (acc_wdata),
    .acc_grant         (acc_grant),
    .acc_done          (acc_done),
    .acc_done_op       (acc_done_op),
    .acc_done_index    (acc_done_index),
    .acc_done_word     (acc_done_word),
    .res_valid         (res_valid),
    .res_route         (res_route),
    .res_good          (res_good),
    .am_valid          (am_valid),
    .am_index          (am_index),
    .am_set            (am_set),
    .reg_ack_threshold (reg_ack_threshold),
    .reg_age_limit     (reg_age_limit),
    .reg_age_shift     (reg_age_shift),
    .trk_used          (trk_used),
    .rel_req           (rel_req),
    .rel_conn          (rel_conn),
    .rel_done          (rel_done)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, msg);
  endtask

  // Outputs are judged from the second cycle of a reset on
  logic rst_d = 1'b0;
  logic rst_q = 1'b0;

  always @(posedge clk) begin
    rst_d <= rst;
    rst_q <= rst & rst_d;
  end

  // Init sweep stand-in: init_done 256 cycles after rst ends
  int init_count = 0;

  always @(posedge clk) begin
    if (rst) begin
      init_count <= 0;
    end else if (init_count < 256) begin
      init_count <= init_count + 1;
    end
  end

  assign init_done = ~rst & (init_count == 256);

  // Context model and access log
  typedef struct {
    int      cycle;
    acc_op_t op;
    int      index;
    logic [255:0] wdata;
  } access_t;

  logic [255:0] ctx [1024];
  access_t      granted [$];
  int           clk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // ACK-map update driver, one update a cycle
  typedef struct {
    int   index;
    logic set;
  } am_update_t;

  am_update_t am_queue [$];

  always @(posedge clk) begin
    if (am_queue.size() > 0) begin
      am_update_t u;
      u = am_queue.pop_front();
      am_valid <= 1'b1;
      am_index <= u.index[9:0];
      am_set <= u.set;
    end else begin
      am_valid <= 1'b0;
    end
  end

  // Access port stand-in: grant after 1 to 4 cycles, done 5 cycles later
  int           grant_wait = -1;
  int           done_wait = -1;
  acc_op_t      held_op;
  logic [9:0]   held_index;
  logic [255:0] held_wdata;
  logic         req_seen = 1'b0;
  logic         timer_clears = 1'b1;
  int           outstanding = 0;

  always @(posedge clk) begin
    acc_grant <= 1'b0;
    acc_done <= 1'b0;
    if (rst) begin
      grant_wait <= -1;
      done_wait <= -1;
      req_seen <= 1'b0;
      outstanding <= 0;
      if (acc_req & rst_q) begin
        fail("acc_req high in reset");
      end
    end else begin
      if (acc_req & ~req_seen & ~acc_grant) begin
        req_seen <= 1'b1;
        held_op <= acc_op;
        held_index <= acc_index;
        held_wdata <= acc_wdata;
        grant_wait <= 1 + int'($urandom_range(3));
        if (outstanding != 0) begin
          fail("second access requested before the first is done");
        end
      end else if (acc_req & req_seen) begin
        if ((acc_op != held_op) || (acc_index != held_index)
            || ((acc_op == ACC_INSTALL) && (acc_wdata != held_wdata))) begin
          fail("access request changed before its grant");
        end
      end

      if (grant_wait > 0) begin
        grant_wait <= grant_wait - 1;
      end else if (grant_wait == 0) begin
        access_t a;
        acc_grant <= 1'b1;
        grant_wait <= -1;
        req_seen <= 1'b0;
        outstanding <= outstanding + 1;
        done_wait <= 5;
        a.cycle = clk_cycle;
        a.op = held_op;
        a.index = int'(held_index);
        a.wdata = held_wdata;
        granted.push_back(a);
      end

      if (done_wait > 0) begin
        done_wait <= done_wait - 1;
      end else if (done_wait == 0) begin
        access_t a;
        logic [255:0] word;
        a = granted[granted.size() - 1];
        done_wait <= -1;
        outstanding <= outstanding - 1;
        word = ctx[a.index];
        case (a.op)
          ACC_INSTALL: word = a.wdata;
          ACC_CLEAR:   word[C_FAST_PATH] = 1'b0;
          default: begin
            word[C_ACK_COUNT +: 8] = 8'd0;
            if (timer_clears) begin
              am_update_t u;
              u.index = a.index;
              u.set = 1'b0;
              am_queue.push_back(u);
            end
          end
        endcase
        ctx[a.index] = word;
        acc_done <= 1'b1;
        acc_done_op <= a.op;
        acc_done_index <= a.index[9:0];
        acc_done_word <= word;
      end
    end
  end

  // Release stand-in
  int   rel_wait = -1;
  logic rel_hold = 1'b0;
  int   released [$];
  int   rel_cycle [$];

  always @(posedge clk) begin
    rel_done <= 1'b0;
    if (rst) begin
      rel_wait <= -1;
      if (rel_req & rst_q) begin
        fail("rel_req high in reset");
      end
    end else if (rel_req & ~rel_done) begin
      if (rel_wait < 0) begin
        rel_wait <= 3 + int'($urandom_range(6));
      end else if (rel_wait > 0) begin
        if (!rel_hold) begin
          rel_wait <= rel_wait - 1;
        end
      end else begin
        rel_done <= 1'b1;
        rel_wait <= -1;
        released.push_back(int'(rel_conn));
        rel_cycle.push_back(clk_cycle);
      end
    end
  end

  // Ring monitor: every word leaves one ring_clk cycle after it arrives.
  // Two exceptions follow the ring reset (Lapua-TOE interface, "Reset",
  // "ring_rst_n alone"; Lapua-TOE design plan, "Ring node"): ring_o_valid is
  // low in every cycle of the reset, from its first cycle on, and after the
  // reset nothing leaves until the next word with ring_i_sof high.
  logic        prev_valid = 1'b0;
  logic        marker_seen = 1'b0;
  logic        prev_sof = 1'b0;
  logic [31:0] prev_data = '0;
  int          fetch_words = 0;
  logic [31:0] out_words [$];
  logic        out_sofs [$];
  logic        ring_started = 1'b0;

  always @(posedge ring_clk) begin
    ring_started <= 1'b1;
    if (ring_started && (ring_o_valid != (prev_valid & ~ring_rst))) begin
      fail($sformatf("ring_o_valid %0b, expected %0b", ring_o_valid, prev_valid & ~ring_rst));
    end
    if (ring_started && ring_o_valid && (ring_o_sof != prev_sof)) begin
      fail("ring_o_sof not one cycle after ring_i_sof");
    end
    if (ring_started && ring_o_valid) begin
      out_words.push_back(ring_o_data);
      out_sofs.push_back(ring_o_sof);
      if (ring_o_sof) begin
        fetch_words <= ((ring_o_data[3:0] == OP_FETCH) && (ring_o_data[5:4] == ST_TAKEN)
                        && (prev_data[5:4] == ST_NEW)) ? 8 : 0;
      end else if (fetch_words > 0) begin
        fetch_words <= fetch_words - 1;
      end else if (ring_o_data != prev_data) begin
        fail("ring data word changed in passing");
      end
    end
    prev_valid <= ring_i_valid & ~ring_rst & (marker_seen | ring_i_sof);
    if (ring_rst) begin
      marker_seen <= 1'b0;
    end else if (ring_i_valid & ring_i_sof) begin
      marker_seen <= 1'b1;
    end
    prev_sof <= ring_i_sof;
    prev_data <= ring_i_data;
  end

  // Ring frames
  typedef struct {
    logic [3:0]   op;
    logic [1:0]   status;
    logic [3:0]   hop;
    logic [9:0]   index;
    logic [11:0]  tag;
    logic [255:0] data;
    int           words;
  } frame_t;

  function automatic logic [31:0] header(input frame_t f);
    return {f.tag, f.index, f.hop, f.status, f.op};
  endfunction

  task automatic send_frame(input frame_t f, output frame_t o);
    out_words.delete();
    out_sofs.delete();
    for (int k = 0; k < 9; k++) begin
      @(posedge ring_clk) #0.1;
      ring_i_valid <= 1'b1;
      ring_i_sof <= (k == 0);
      ring_i_data <= (k == 0) ? header(f) : f.data[32 * (k - 1) +: 32];
    end
    @(posedge ring_clk) #0.1;
    ring_i_valid <= 1'b0;
    ring_i_sof <= 1'b0;
    ring_i_data <= $urandom;
    @(posedge ring_clk) #0.1;
    @(posedge ring_clk) #0.1;
    o.words = out_words.size();
    o.data = '0;
    if (o.words > 0) begin
      o.op = out_words[0][3:0];
      o.status = out_words[0][5:4];
      o.hop = out_words[0][9:6];
      o.index = out_words[0][19:10];
      o.tag = out_words[0][31:20];
      if (!out_sofs[0]) begin
        fail("frame left without sof on its header");
      end
      for (int k = 1; k < o.words && k < 9; k++) begin
        o.data[32 * (k - 1) +: 32] = out_words[k];
      end
    end
  endtask

  function automatic frame_t make_frame(input logic [3:0] op, input logic [9:0] index,
                                        input logic [11:0] tag, input logic [255:0] data);
    frame_t f;
    f.op = op;
    f.status = ST_NEW;
    f.hop = 4'd0;
    f.index = index;
    f.tag = tag;
    f.data = data;
    f.words = 9;
    return f;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int k = 0; k < 8; k++) begin
      w[32 * k +: 32] = $urandom;
    end
    return w;
  endfunction

  // Sends a frame for this node and checks the status and the unchanged fields
  task automatic command(input logic [3:0] op, input logic [9:0] index, input logic [11:0] tag,
                         input logic [255:0] data, input logic [1:0] expect_status,
                         input string what);
    frame_t f;
    frame_t o;
    f = make_frame(op, index, tag, data);
    send_frame(f, o);
    if (o.words != 9) begin
      fail($sformatf("%s: %0d words came back", what, o.words));
    end else if (o.status != expect_status) begin
      fail($sformatf("%s: status %0d, expected %0d", what, o.status, expect_status));
    end else if ((o.op != op) || (o.hop != 4'd0)) begin
      fail($sformatf("%s: header changed", what));
    end else if ((op != OP_FETCH || o.status != ST_TAKEN)
                 && ((o.index != index) || (o.tag != tag) || (o.data != data))) begin
      fail($sformatf("%s: frame contents changed", what));
    end
  endtask

  // Fetches one response, retrying while BUSY
  task automatic fetch(output frame_t o, input string what);
    frame_t f;
    f = make_frame(OP_FETCH, 10'h3ff, 12'hfff, random_word());
    for (int tries = 0; tries < 50; tries++) begin
      send_frame(f, o);
      if (o.status == ST_TAKEN) begin
        return;
      end
      if (o.status != ST_BUSY) begin
        fail($sformatf("%s: FETCH status %0d", what, o.status));
        return;
      end
    end
    fail($sformatf("%s: no response came", what));
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] value);
    frame_t o;
    logic [11:0] tag;
    tag = 12'(address) ^ 12'h5a0;
    command(OP_READ_REG, address, tag, random_word(), ST_TAKEN, "READ_REG");
    fetch(o, "READ_REG");
    if ((o.index != address) || (o.tag != tag) || (o.op != OP_FETCH)) begin
      fail($sformatf("READ_REG %0d: response header index %0d tag %h", address, o.index, o.tag));
    end
    if (o.data[255:32] != '0) begin
      fail("READ_REG: response words 2 to 8 not zero");
    end
    value = o.data[31:0];
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [31:0] value);
    logic [255:0] data;
    data = random_word();
    data[31:0] = value;
    command(OP_WRITE_REG, address, 12'h123, data, ST_TAKEN, "WRITE_REG");
  endtask

  task automatic expect_reg(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %0d read %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic clk_cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic ring_cycles(input int n);
    repeat (n) @(posedge ring_clk);
    #0.1;
  endtask

  // Waits for 100 cycles with no map update, access or release in flight
  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 100) begin
      @(posedge clk) #0.1;
      if ((am_queue.size() > 0) || am_valid || acc_req || (outstanding != 0) || rel_req) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  function automatic bit same_list(input int a [$], input int b [$]);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] != b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit in_list(input int value, input int b [$]);
    foreach (b[i]) begin
      if (b[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic reset_clk_side();
    @(posedge clk) #0.1;
    rst <= 1'b1;
    clk_cycles(5);
    rst <= 1'b0;
  endtask

  task automatic wait_link();
    wait (init_done);
    ring_cycles(16);
  endtask

  // Timer scan: the timer accesses granted in [from, now) in order
  task automatic timer_accesses(input int from, output int list [$]);
    list.delete();
    foreach (granted[i]) begin
      if ((granted[i].cycle >= from) && (granted[i].op == ACC_TIMER)) begin
        list.push_back(granted[i].index);
      end
    end
  endtask

  // Watchdog
  initial begin
    #100us;
    $display("BENCH ABORT: watchdog");
    $finish;
  end

  // Tests
  initial begin : tests
    frame_t f;
    frame_t o;
    logic [255:0] word;
    logic [31:0] value;
    int start;
    int list [$];
    int expected [$];
    int set_bits [$];

    foreach (ctx[i]) begin
      ctx[i] = '0;
    end

    // Frames in ring reset are not seen
    ring_cycles(3);
    f = make_frame(OP_READ_REG, 10'd0, 12'h001, random_word());
    f.hop = 4'd2;
    send_frame(f, o);
    if (o.words != 0) begin
      fail("frame came out during ring reset");
    end

    // Ring out of reset, a frame in its first cycle; clk side still in reset
    @(posedge ring_clk) #0.1;
    ring_rst <= 1'b0;
    f = make_frame(OP_INSTALL, 10'd9, 12'hab1, random_word());
    f.hop = 4'd5;
    send_frame(f, o);
    if (o.words != 9 || o.hop != 4'd4 || o.status != ST_NEW || o.index != 10'd9 || o.data != f.data) begin
      fail("pass-through in the first cycle after ring reset");
    end
    command(OP_INSTALL, 10'd7, 12'h002, random_word(), ST_BUSY, "INSTALL in clk reset");
    command(OP_FETCH, 10'd7, 12'h003, random_word(), ST_BUSY, "FETCH in clk reset");
    command(OP_WRITE_REG, 10'd1, 12'h003, random_word(), ST_BUSY, "WRITE_REG in clk reset");
    command(4'd0, 10'd7, 12'h004, random_word(), ST_REJECTED, "op 0 in clk reset");

    // clk side out of reset, with a map update and a drop in its first cycle
    @(negedge clk) #0.1;
    am_queue.push_back('{index: 37, set: 1'b1});
    @(posedge clk) #0.1;
    rst <= 1'b0;
    ring_half = 2.003;
    res_valid <= 1'b1;
    res_route <= ROUTE_PARK;
    res_good <= 1'b0;
    @(posedge clk) #0.1;
    res_valid <= 1'b0;
    command(OP_READ_REG, 10'd5, 12'h005, random_word(), ST_BUSY, "READ_REG in init sweep");
    command(OP_FLUSH, 10'd5, 12'h006, random_word(), ST_BUSY, "FLUSH in init sweep");
    wait_link();

    // Reset values
    if (reg_ack_threshold != 8'd2 || reg_age_limit != 8'd0 || reg_age_shift != 4'd10) begin
      fail("register outputs not at reset values");
    end
    command(OP_FETCH, 10'd1, 12'h007, random_word(), ST_BUSY, "FETCH with no response");
    expect_reg(REG_ACK_THRESHOLD, 32'd2, "reset value");
    expect_reg(REG_ACK_TICK, 32'd0, "reset value");
    expect_reg(REG_AGE_LIMIT, 32'd0, "reset value");
    expect_reg(REG_AGE_SHIFT, 32'd10, "reset value");
    expect_reg(REG_PARK_DROPS, 32'd1, "drop in the first cycle after reset");
    expect_reg(REG_STATUS, 32'h0000_0301, "status");
    expect_reg(10'd6, 32'd0, "unlisted address");
    expect_reg(10'd1023, 32'd0, "unlisted address");

    // Rejected ops and passing frames
    for (int op = 6; op < 16; op += 3) begin
      command(4'(op), 10'd3, 12'h008, random_word(), ST_REJECTED, "unlisted op");
    end
    command(4'd0, 10'd3, 12'h009, random_word(), ST_REJECTED, "op 0");
    for (int s = 1; s < 4; s++) begin
      f = make_frame(OP_INSTALL, 10'd11, 12'h00a, random_word());
      f.status = 2'(s);
      send_frame(f, o);
      if (o.words != 9 || o.status != 2'(s) || o.hop != 4'd0 || o.data != f.data) begin
        fail("handled frame did not pass unchanged");
      end
    end
    f = make_frame(OP_FETCH, 10'd12, 12'h00b, random_word());
    f.hop = 4'd15;
    send_frame(f, o);
    if (o.words != 9 || o.status != ST_NEW || o.hop != 4'd14 || o.data != f.data || o.tag != 12'h00b) begin
      fail("hop decrement");
    end
    if (granted.size() != 0) begin
      fail("access from a frame that was not taken");
    end

    // Register writes
    write_reg(REG_ACK_THRESHOLD, 32'hffff_ff35);
    write_reg(REG_AGE_LIMIT, 32'h0000_0177);
    write_reg(REG_AGE_SHIFT, 32'hffff_fff3);
    write_reg(REG_PARK_DROPS, 32'h0000_1234);
    write_reg(REG_STATUS, 32'hffff_ffff);
    write_reg(10'd200, 32'hffff_ffff);
    expect_reg(REG_ACK_THRESHOLD, 32'h35, "written");
    expect_reg(REG_AGE_LIMIT, 32'h77, "written");
    expect_reg(REG_AGE_SHIFT, 32'h3, "written");
    expect_reg(REG_PARK_DROPS, 32'd1, "read-only");
    expect_reg(REG_STATUS, 32'h0000_0301, "read-only");
    if (reg_ack_threshold != 8'h35 || reg_age_limit != 8'h77 || reg_age_shift != 4'h3) begin
      fail("register outputs after writes");
    end

    // Parked-segment drops
    for (int i = 0; i < 40; i++) begin
      @(posedge clk) #0.1;
      res_valid <= (i % 3) != 2;
      res_route <= (i % 4 == 1) ? ROUTE_DELIVER : ROUTE_PARK;
      res_good <= (i % 5) == 0;
    end
    @(posedge clk) #0.1;
    res_valid <= 1'b0;
    begin
      int drops = 1;
      for (int i = 0; i < 40; i++) begin
        if (((i % 3) != 2) && (i % 4 != 1) && ((i % 5) != 0)) begin
          drops++;
        end
      end
      trk_used <= 5'd16;
      expect_reg(REG_PARK_DROPS, 32'(drops), "drop count");
      expect_reg(REG_STATUS, 32'h0000_1001, "status with 16 entries");
    end

    // INSTALL: access, then release, then its ACK-pending bit is clear
    am_queue.push_back('{index: 100, set: 1'b1});
    am_queue.push_back('{index: 101, set: 1'b1});
    word = random_word();
    start = clk_cycle;
    command(OP_INSTALL, 10'd100, 12'h111, word, ST_TAKEN, "INSTALL");
    wait_quiet();
    if (granted.size() != 1 || granted[0].op != ACC_INSTALL || granted[0].index != 100
        || granted[0].wdata != word) begin
      fail("INSTALL access");
    end
    if (released.size() != 1 || released[0] != 100) begin
      fail("INSTALL release");
    end else if (rel_cycle[0] < granted[0].cycle + 5) begin
      fail("INSTALL release before its access was done");
    end
    if (ctx[100] != word) begin
      fail("INSTALL word");
    end

    // FLUSH: clear access, release, then the word comes back
    ctx[100][C_ACK_COUNT +: 8] = 8'd4;
    word = ctx[100];
    word[C_FAST_PATH] = 1'b0;
    command(OP_FLUSH, 10'd100, 12'h222, random_word(), ST_TAKEN, "FLUSH");
    command(OP_READ_REG, REG_AGE_SHIFT, 12'h333, random_word(), ST_TAKEN, "READ_REG behind FLUSH");
    wait_quiet();
    if (granted.size() != 2 || granted[1].op != ACC_CLEAR || granted[1].index != 100) begin
      fail("FLUSH access");
    end
    if (released.size() != 2 || released[1] != 100) begin
      fail("FLUSH release");
    end
    fetch(o, "FLUSH");
    if (o.index != 10'd100 || o.tag != 12'h222 || o.data != word || o.status != ST_TAKEN) begin
      fail("FLUSH response");
    end
    fetch(o, "READ_REG behind FLUSH");
    if (o.index != REG_AGE_SHIFT || o.tag != 12'h333 || o.data != 256'h3) begin
      fail("response order");
    end
    command(OP_FETCH, 10'd1, 12'h007, random_word(), ST_BUSY, "FETCH after the queue ran dry");

    // Timer scan over exactly the set bits; 100 was cleared by INSTALL
    set_bits = '{0, 5, 31, 32, 37, 101, 255, 256, 511, 640, 641, 700, 1022, 1023};
    foreach (set_bits[i]) begin
      if (set_bits[i] != 37 && set_bits[i] != 101) begin
        am_queue.push_back('{index: set_bits[i], set: 1'b1});
      end
    end
    am_queue.push_back('{index: 500, set: 1'b1});
    am_queue.push_back('{index: 500, set: 1'b0});
    am_queue.push_back('{index: 800, set: 1'b1});
    am_queue.push_back('{index: 800, set: 1'b0});
    wait_quiet();
    start = clk_cycle;
    write_reg(REG_ACK_TICK, 32'd1500);
    expect_reg(REG_ACK_TICK, 32'd1500, "written");
    clk_cycles(2500);
    write_reg(REG_ACK_TICK, 32'd0);
    wait_quiet();
    timer_accesses(start, list);
    if (!same_list(list, set_bits)) begin
      fail($sformatf("timer scan requested %0d indices, expected %0d", list.size(), set_bits.size()));
      foreach (list[i]) begin
        if (!in_list(list[i], set_bits)) begin
          $display("  index %0d requested, its bit was not set", list[i]);
          break;
        end
      end
    end

    // Ticks during a scan are dropped; bits stay set so each scan sees all
    timer_clears = 1'b0;
    set_bits = '{3, 64, 65, 66, 99, 128, 333, 334, 900, 1000};
    foreach (set_bits[i]) begin
      am_queue.push_back('{index: set_bits[i], set: 1'b1});
    end
    wait_quiet();
    start = clk_cycle;
    write_reg(REG_ACK_TICK, 32'd30);
    clk_cycles(600);
    write_reg(REG_ACK_TICK, 32'd0);
    wait_quiet();
    timer_accesses(start, list);
    if (list.size() < 2 * set_bits.size()) begin
      fail($sformatf("only %0d timer accesses in repeated scans", list.size()));
    end
    foreach (list[i]) begin
      if (list[i] != set_bits[i % set_bits.size()]) begin
        fail($sformatf("scan restarted or skipped: access %0d was %0d", i, list[i]));
        break;
      end
    end
    timer_clears = 1'b1;
    foreach (set_bits[i]) begin
      am_queue.push_back('{index: set_bits[i], set: 1'b0});
    end
    wait_quiet();

    // Commands and a running scan share the access port
    foreach (set_bits[i]) begin
      am_queue.push_back('{index: set_bits[i], set: 1'b1});
    end
    wait_quiet();
    start = clk_cycle;
    write_reg(REG_ACK_TICK, 32'd40);
    command(OP_INSTALL, 10'd64, 12'h444, random_word(), ST_TAKEN, "INSTALL during a scan");
    command(OP_INSTALL, 10'd900, 12'h445, random_word(), ST_TAKEN, "INSTALL during a scan");
    clk_cycles(800);
    write_reg(REG_ACK_TICK, 32'd0);
    wait_quiet();
    begin
      int timer_count [1024];
      int install_count = 0;
      foreach (timer_count[i]) begin
        timer_count[i] = 0;
      end
      foreach (granted[i]) begin
        if (granted[i].cycle >= start) begin
          if (granted[i].op == ACC_TIMER) begin
            timer_count[granted[i].index]++;
          end else begin
            install_count++;
          end
        end
      end
      if (install_count != 2) begin
        fail("installs during a scan");
      end
      foreach (set_bits[i]) begin
        if (timer_count[set_bits[i]] > 1) begin
          fail($sformatf("index %0d requested %0d times", set_bits[i], timer_count[set_bits[i]]));
        end
        if ((set_bits[i] != 64) && (set_bits[i] != 900) && (timer_count[set_bits[i]] != 1)) begin
          fail($sformatf("index %0d not requested during the installs", set_bits[i]));
        end
      end
      timer_accesses(start, list);
      foreach (list[i]) begin
        if (!in_list(list[i], set_bits)) begin
          fail($sformatf("timer access for %0d, whose bit was never set", list[i]));
        end
      end
    end

    // Full command queue: the first INSTALL holds in its release
    rel_hold = 1'b1;
    start = granted.size();
    command(OP_INSTALL, 10'd1, 12'h501, random_word(), ST_TAKEN, "INSTALL held");
    for (int i = 0; i < 4; i++) begin
      command(OP_WRITE_REG, REG_AGE_LIMIT, 12'h502, 256'(i + 1), ST_TAKEN, "queued command");
    end
    command(OP_WRITE_REG, REG_AGE_LIMIT, 12'h503, 256'h9, ST_BUSY, "full queue");
    command(OP_FLUSH, 10'd2, 12'h504, random_word(), ST_BUSY, "full queue");
    command(OP_FETCH, 10'd2, 12'h505, random_word(), ST_BUSY, "FETCH with the queue full and no response");
    rel_hold = 1'b0;
    wait_quiet();
    expect_reg(REG_AGE_LIMIT, 32'd4, "last queued write");

    // Full response queue: the third read waits, and the write behind it too
    command(OP_READ_REG, REG_ACK_THRESHOLD, 12'h511, random_word(), ST_TAKEN, "first read");
    command(OP_READ_REG, REG_AGE_SHIFT, 12'h512, random_word(), ST_TAKEN, "second read");
    command(OP_READ_REG, REG_AGE_LIMIT, 12'h513, random_word(), ST_TAKEN, "third read");
    command(OP_WRITE_REG, REG_AGE_LIMIT, 12'h514, 256'h21, ST_TAKEN, "write behind the reads");
    clk_cycles(100);
    if (reg_age_limit != 8'd4) begin
      fail("write went ahead of a waiting response");
    end
    fetch(o, "first read");
    if (o.tag != 12'h511 || o.data != 256'h35) begin
      fail("first read response");
    end
    fetch(o, "second read");
    if (o.tag != 12'h512 || o.data != 256'h3) begin
      fail("second read response");
    end
    fetch(o, "third read");
    if (o.tag != 12'h513 || o.data != 256'h4) begin
      fail("third read response");
    end
    clk_cycles(20);
    if (reg_age_limit != 8'h21) begin
      fail("write behind the reads");
    end
    command(OP_FETCH, 10'd0, 12'h515, random_word(), ST_BUSY, "FETCH after three responses");

    // clk-side reset in mid-traffic: responses and registers are lost
    command(OP_READ_REG, REG_ACK_THRESHOLD, 12'h601, random_word(), ST_TAKEN, "READ_REG before reset");
    clk_cycles(40);
    am_queue.push_back('{index: 77, set: 1'b1});
    rel_hold = 1'b1;
    command(OP_FLUSH, 10'd77, 12'h602, random_word(), ST_TAKEN, "FLUSH before reset");
    fork
      begin
        ring_cycles(3);
        reset_clk_side();
      end
      command(OP_INSTALL, 10'd78, 12'h603, random_word(), ST_TAKEN, "INSTALL meeting a clk reset");
    join
    rel_hold = 1'b0;
    command(OP_INSTALL, 10'd79, 12'h604, random_word(), ST_BUSY, "INSTALL in the sweep after reset");
    command(OP_FETCH, 10'd79, 12'h605, random_word(), ST_BUSY, "FETCH in the sweep after reset");
    start = granted.size();
    wait_link();
    if (reg_ack_threshold != 8'd2 || reg_age_limit != 8'd0 || reg_age_shift != 4'd10) begin
      fail("registers after clk reset");
    end
    command(OP_FETCH, 10'd1, 12'h606, random_word(), ST_BUSY, "FETCH after clk reset");
    if (granted.size() != start) begin
      fail("access after clk reset from a command taken before it");
    end
    expect_reg(REG_AGE_LIMIT, 32'd0, "after clk reset");
    expect_reg(REG_PARK_DROPS, 32'd0, "after clk reset");

    // ACK map is clear after reset: a scan requests nothing
    start = clk_cycle;
    write_reg(REG_ACK_TICK, 32'd100);
    clk_cycles(400);
    write_reg(REG_ACK_TICK, 32'd0);
    wait_quiet();
    timer_accesses(start, list);
    if (list.size() != 0) begin
      fail($sformatf("%0d timer accesses after reset, the first for %0d", list.size(), list[0]));
    end

    // Ring reset in mid-frame, then a frame in the first cycle after it
    command(OP_READ_REG, REG_AGE_SHIFT, 12'h701, random_word(), ST_TAKEN, "READ_REG before ring reset");
    clk_cycles(50);
    fork
      begin
        ring_cycles(4);
        ring_rst <= 1'b1;
        ring_cycles(3);
        ring_rst <= 1'b0;
      end
      // The header and word 1 leave. Word 2 is held low in the reset's
      // first cycle, words 3 to 5 arrive in reset, and words 6 to 8 come
      // after it without a frame marker, so none of them leaves.
      begin
        f = make_frame(OP_INSTALL, 10'd80, 12'h702, random_word());
        send_frame(f, o);
        if (o.words != 2) begin
          fail($sformatf("%0d words left around a ring reset, expected 2", o.words));
        end
      end
    join
    @(posedge ring_clk) #0.1;
    ring_rst <= 1'b1;
    @(posedge ring_clk) #0.1;
    ring_rst <= 1'b0;
    command(OP_WRITE_REG, REG_AGE_LIMIT, 12'h703, 256'h5, ST_BUSY, "frame in the first cycle after ring reset");
    ring_cycles(20);
    command(OP_FETCH, 10'd1, 12'h704, random_word(), ST_BUSY, "response lost with ring reset");
    write_reg(REG_AGE_LIMIT, 32'h66);
    expect_reg(REG_AGE_SHIFT, 32'd10, "clk registers kept over a ring reset");
    expect_reg(REG_AGE_LIMIT, 32'h66, "after ring reset");

    wait_quiet();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
