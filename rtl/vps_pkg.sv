// Shared field positions of the syntax word and the record descriptor.
package vps_pkg;

  // SYNTAX WORD
  localparam logic [3:0] SYN_CTU   = 4'd1;
  localparam logic [3:0] SYN_SPLIT = 4'd2;
  localparam logic [3:0] SYN_CU    = 4'd3;

  localparam logic [2:0] SPLIT_QT   = 3'd0;
  localparam logic [2:0] SPLIT_BT_H = 3'd1;
  localparam logic [2:0] SPLIT_BT_V = 3'd2;
  localparam logic [2:0] SPLIT_TT_H = 3'd3;
  localparam logic [2:0] SPLIT_TT_V = 3'd4;

  localparam logic [1:0] PRED_INTER = 2'd0;
  localparam logic [1:0] PRED_INTRA = 2'd1;
  localparam logic [1:0] PRED_IBC   = 2'd2;

  localparam logic [1:0] ISP_NONE = 2'd0;
  localparam logic [1:0] ISP_HOR  = 2'd1;
  localparam logic [1:0] ISP_VER  = 2'd2;

  localparam logic [6:0] MODE_LM   = 7'd81;
  localparam logic [6:0] MODE_LM_L = 7'd82;
  localparam logic [6:0] MODE_LM_T = 7'd83;

  // RECORD DESCRIPTOR
  localparam logic [1:0] COMP_Y    = 2'd1;
  localparam logic [1:0] COMP_C    = 2'd2;
  localparam logic [1:0] COMP_YC   = 2'd3;

  typedef struct packed {
    logic [11:0] seq;       // 63:52
    logic        above_prev;  // 51
    logic        ctu_last;  // 50
    logic        last;      // 49
    logic        first;     // 48
    logic        slot;      // 47
    logic [1:0]  vpdu;      // 46:45
    logic        ctu;       // 44
    logic        dual;      // 43
    logic        cclm;      // 42
    logic [1:0]  part;      // 41:40
    logic [1:0]  isp;       // 39:38
    logic        ciip;      // 37
    logic [6:0]  mode;      // 36:30
    logic [1:0]  pred;      // 29:28
    logic [5:0]  h_m1;      // 27:22
    logic [5:0]  w_m1;      // 21:16
    logic [6:0]  y;         // 15:9
    logic [6:0]  x;         // 8:2
    logic [1:0]  comp;      // 1:0
  } desc_t;

endpackage
