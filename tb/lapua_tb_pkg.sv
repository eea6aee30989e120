// Stimulus builders of the top-level testbench
package lapua_tb_pkg;
  import lapua_model_pkg::*;

  class tb_conn;
    bit [95:0] tuple;
    bit [9:0]  index;
    bit [31:0] nxt;
    bit [15:0] wnd;
  endclass

  class stimulus;
    static function bit [255:0] random256();
      bit [255:0] v;
      for (int i = 0; i < 8; i++) v[32*i +: 32] = $urandom();
      return v;
    endfunction

    // Random tuple steered to an index through the low bits of the destination port
    static function tb_conn new_conn(int index, bit [31:0] start, bit [15:0] wnd);
      tb_conn c;
      bit [9:0] h;
      c = new();
      c.tuple = random256()[95:0];
      h = hash_index(c.tuple);
      c.tuple[89:80] = c.tuple[89:80] ^ h ^ 10'(index);
      c.index = hash_index(c.tuple);
      c.nxt = start;
      c.wnd = wnd;
      return c;
    endfunction

    static function bit [95:0] colliding_tuple(tb_conn c);
      bit [95:0] t;
      bit [9:0]  h;
      t = random256()[95:0];
      h = hash_index(t);
      t[89:80] = t[89:80] ^ h ^ c.index;
      return t;
    endfunction

    static function bit [255:0] ctx_word(tb_conn c, bit fast, bit [7:0] count);
      bit [255:0] w;
      w = random256();
      w[95:0] = c.tuple;
      w[127:96] = c.nxt;
      w[143:128] = c.wnd;
      w[199:192] = count;
      w[200] = fast;
      return w;
    endfunction

    // The header sum is solved so that a good segment totals 16'hFFFF
    static function tcp_segment make_segment(bit [95:0] tuple, bit [31:0] seq, int len,
                                             bit [8:0] flags, bit [1:0] opt, bit good);
      tcp_segment s;
      bit [255:0] d;
      bit [15:0]  sum;
      int         n;
      s = new();
      d = random256();
      d[95:0] = tuple;
      d[127:96] = seq;
      d[168:160] = flags;
      d[207:192] = 16'(len);
      d[209:208] = opt;
      n = beats_for_len(len);
      for (int i = 0; i < n; i++) begin
        s.data.push_back(random256());
        s.keep.push_back(i == n - 1 ? keep_for_len(len) : 32'hFFFF_FFFF);
      end
      sum = s.payload_sum()[15:0];
      d[239:224] = ~sum;
      s.desc = d;
      if (!good) begin
        do begin
          s.desc[239:224] = ~sum ^ 16'($urandom_range(1, 16'hFFFF));
        end while (s.verdict());
      end
      if (s.verdict() != good) $fatal(1, "segment builder verdict");
      s.gap = 0;
      return s;
    endfunction

    static function tcp_segment next_segment(tb_conn c, int len, bit good);
      tcp_segment s;
      s = make_segment(c.tuple, c.nxt, len, 9'h018, 2'd0, good);
      if (good) c.nxt = c.nxt + 32'(len);
      return s;
    endfunction

    static function tcp_segment at_offset(tb_conn c, int offset, int len, bit good);
      return make_segment(c.tuple, c.nxt + 32'(offset), len, 9'h018, 2'd0, good);
    endfunction
  endclass

endpackage
