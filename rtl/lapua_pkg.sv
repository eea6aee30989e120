// Shared types and codes
package lapua_pkg;

  // Descriptor beat fields
  localparam int unsigned D_SRC_IP   = 0;
  localparam int unsigned D_DST_IP   = 32;
  localparam int unsigned D_SRC_PORT = 64;
  localparam int unsigned D_DST_PORT = 80;
  localparam int unsigned D_SEQ      = 96;
  localparam int unsigned D_ACK      = 128;
  localparam int unsigned D_FLAGS    = 160;
  localparam int unsigned D_WINDOW   = 176;
  localparam int unsigned D_LEN      = 192;
  localparam int unsigned D_OPT      = 208;
  localparam int unsigned D_HDR_SUM  = 224;

  // TCP flag bits within the flags field
  localparam int unsigned F_FIN = 0;
  localparam int unsigned F_SYN = 1;
  localparam int unsigned F_RST = 2;
  localparam int unsigned F_PSH = 3;
  localparam int unsigned F_ACK = 4;
  localparam int unsigned F_URG = 5;
  localparam int unsigned F_ECE = 6;
  localparam int unsigned F_CWR = 7;
  localparam int unsigned F_NS  = 8;

  // Context word fields
  localparam int unsigned C_RCV_NXT   = 96;
  localparam int unsigned C_RCV_WND   = 128;
  localparam int unsigned C_SND_UNA   = 144;
  localparam int unsigned C_SND_WND   = 176;
  localparam int unsigned C_ACK_COUNT = 192;
  localparam int unsigned C_FAST_PATH = 200;

  // Punt codes
  localparam logic [3:0] PUNT_NO_CONN    = 4'd1;
  localparam logic [3:0] PUNT_FLAGS      = 4'd2;
  localparam logic [3:0] PUNT_OPTIONS    = 4'd3;
  localparam logic [3:0] PUNT_WINDOW     = 4'd4;
  localparam logic [3:0] PUNT_FULL       = 4'd5;
  localparam logic [3:0] PUNT_OVERLAP    = 4'd6;
  localparam logic [3:0] PUNT_UNPARKABLE = 4'd7;
  localparam logic [3:0] PUNT_AGED       = 4'd9;
  localparam logic [3:0] PUNT_FLUSHED    = 4'd10;

  // ACK request reasons
  localparam logic [1:0] ACK_COUNT = 2'd1;
  localparam logic [1:0] ACK_TIMER = 2'd2;

  // Beat routes in the delay line
  typedef enum logic [1:0] {
    ROUTE_NONE    = 2'd0,
    ROUTE_DELIVER = 2'd1,
    ROUTE_PUNT    = 2'd2,
    ROUTE_PARK    = 2'd3
  } route_t;

  // Context accesses that ring commands and the ACK timer put into the update path
  typedef enum logic [1:0] {
    ACC_TIMER   = 2'd0,
    ACC_INSTALL = 2'd1,
    ACC_CLEAR   = 2'd2
  } acc_op_t;

  // Ring frame header
  localparam logic [3:0] OP_INSTALL   = 4'd1;
  localparam logic [3:0] OP_FLUSH     = 4'd2;
  localparam logic [3:0] OP_WRITE_REG = 4'd3;
  localparam logic [3:0] OP_READ_REG  = 4'd4;
  localparam logic [3:0] OP_FETCH     = 4'd5;

  localparam logic [1:0] ST_NEW      = 2'd0;
  localparam logic [1:0] ST_TAKEN    = 2'd1;
  localparam logic [1:0] ST_BUSY     = 2'd2;
  localparam logic [1:0] ST_REJECTED = 2'd3;

  // Register addresses
  localparam logic [9:0] REG_ACK_THRESHOLD = 10'd0;
  localparam logic [9:0] REG_ACK_TICK      = 10'd1;
  localparam logic [9:0] REG_AGE_LIMIT     = 10'd2;
  localparam logic [9:0] REG_AGE_SHIFT     = 10'd3;
  localparam logic [9:0] REG_PARK_DROPS    = 10'd4;
  localparam logic [9:0] REG_STATUS        = 10'd5;

  // One beat in the delay line, with its steering tags
  typedef struct packed {
    logic         valid;
    logic         desc;
    logic         last;
    route_t       route;
    logic [3:0]   code;
    logic [9:0]   index;
    logic         drain_follows;
    logic         verdict;
    logic         good;
    logic [31:0]  keep;
    logic [255:0] data;
  } beat_t;

  // Command from the ring, as queued for the clk side
  typedef struct packed {
    logic [3:0]   op;
    logic [9:0]   index;
    logic [11:0]  tag;
    logic [255:0] data;
  } ring_cmd_t;

endpackage
