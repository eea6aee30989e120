  // A reordered older ACK must leave snd_una and snd_wnd alone (interface specification,
  // "Context update"). Each step installs a known word, sends segments with chosen ack and
  // window fields, flushes and reads the word back through a FETCH of its own.

  task automatic old_ack_readback(bit [9:0] index, output bit [255:0] word);
    ring_request req;
    command(OP_FLUSH, index, random256());
    req = new();
    req.frame = new_frame(OP_FETCH, 10'($urandom()), random256());
    req.addressed = 1'b1;
    req.resend = 1'b1;
    ring_post(req);
    word = '0;
    if (req.returned == null || req.status != ST_TAKEN) begin
      fail("old ACK: the readback FETCH was not taken");
      return;
    end
    for (int i = 0; i < 8; i++) word[32*i +: 32] = req.returned.word[i + 1];
  endtask

  function automatic tcp_segment old_ack_segment(tb_conn c, int len, bit [31:0] ack, bit [15:0] window);
    tcp_segment s;
    s = next_segment(c, len);
    s.desc[159:128] = ack;
    s.desc[191:176] = window;
    return s;
  endfunction

  typedef struct {
    string     name;
    bit [31:0] una;
    bit [15:0] wnd;
    int        count;
    bit [31:0] ack[2];
    bit [15:0] window[2];
    int        len[2];
    bit [31:0] want_una;
    bit [15:0] want_wnd;
  } old_ack_case_t;

  // Installs una and wnd, sends the case's segments and checks the word read back. The cases
  // run in one loop, so that the simulator builds this sequence once.
  task automatic old_ack_step(tb_conn c, old_ack_case_t k);
    bit [255:0] w;
    bit [31:0]  want_nxt;
    w = ctx_word(c);
    w[175:144] = k.una;
    w[191:176] = k.wnd;
    command(OP_INSTALL, c.index, w);
    for (int i = 0; i < k.count; i++) send(old_ack_segment(c, k.len[i], k.ack[i], k.window[i]));
    want_nxt = c.nxt;
    wait_quiet();
    old_ack_readback(c.index, w);
    if (w[175:144] != k.want_una || w[191:176] != k.want_wnd)
      fail($sformatf("old ACK, %s: snd_una %08h snd_wnd %04h read back, expected %08h %04h",
                     k.name, w[175:144], w[191:176], k.want_una, k.want_wnd));
    if (w[127:96] != want_nxt)
      fail($sformatf("old ACK, %s: rcv_nxt %08h read back, expected %08h", k.name, w[127:96], want_nxt));
    if (w[200] != 1'b0) fail($sformatf("old ACK, %s: fast path still set after the flush", k.name));
  endtask

  task automatic review_old_ack();
    tb_conn        c;
    bit [31:0]     una;
    old_ack_case_t cases[$];
    c = conn_in_bank(2);
    una = $urandom();

    // newer then older pure ACK, back to back, so the second reads the first's forwarded word
    cases.push_back('{"pure ACKs 6000 then 5000", una, 16'h1111, 2, '{una + 6000, una + 5000},
                      '{16'h6666, 16'h5555}, '{0, 0}, una + 6000, 16'h6666});

    // the same apart, so the second reads the table
    cases.push_back('{"newer pure ACK alone", una, 16'h1111, 1, '{una + 6000, 0}, '{16'h6666, 0}, '{0, 0},
                      una + 6000, 16'h6666});
    cases.push_back('{"older pure ACK alone", una + 6000, 16'h6666, 1, '{una + 5000, 0}, '{16'h5555, 0}, '{0, 0},
                      una + 6000, 16'h6666});

    // data with an older ACK still moves rcv_nxt, not snd_una
    cases.push_back('{"data with an older ACK", una, 16'h1111, 2, '{una - 1, una + 300}, '{16'h2222, 16'h3333},
                      '{100, 64}, una + 300, 16'h3333});

    // equal ACK: a window update
    cases.push_back('{"equal ACK", una, 16'h1111, 1, '{una, 0}, '{16'h7777, 0}, '{0, 0}, una, 16'h7777});

    // across the wrap of the 32-bit space
    cases.push_back('{"newer across the wrap", 32'hFFFF_FF00, 16'h1111, 2, '{32'h0000_0100, 32'hFFFF_FFF0},
                      '{16'h4444, 16'h5555}, '{0, 40}, 32'h0000_0100, 16'h4444});

    // half the space apart: bit 31 of the difference set counts as older
    cases.push_back('{"half the space behind", una, 16'h1111, 1, '{una + 32'h8000_0000, 0}, '{16'h8888, 0},
                      '{0, 0}, una, 16'h1111});
    cases.push_back('{"just under half ahead", una, 16'h1111, 1, '{una + 32'h7FFF_FFFF, 0}, '{16'h9999, 0},
                      '{0, 0}, una + 32'h7FFF_FFFF, 16'h9999});

    foreach (cases[i]) old_ack_step(c, cases[i]);
  endtask
