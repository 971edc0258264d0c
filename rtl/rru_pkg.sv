// ==========================================================================
// rru_pkg.sv -- packet formats, commands and CRC-32 functions
// ==========================================================================

package rru_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int FLIT_W     = 128;
  localparam int WORD_W     = 256;
  localparam int PTR_W      = 10;
  localparam int SEQ_W      = 3;
  localparam int RTC_W      = 8;
  localparam int TAG_W      = 11;
  localparam int ADDR_W     = 34;
  localparam int RING_W     = 16;
  localparam int RX_GRANT   = 128;
  localparam int MAX_LNG    = 9;

  // ------------------------------------------------------------------------
  // Header fields, bits of a packet's first flit
  // ------------------------------------------------------------------------
  localparam int HDR_CMD_LO  = 0;
  localparam int HDR_LNG_LO  = 6;
  localparam int HDR_TAG_LO  = 10;
  localparam int HDR_ADDR_LO = 21;
  localparam int HDR_FLAG_A  = 21;
  localparam int HDR_FLAG_B  = 22;
  localparam int HDR_ERR_CMD_LO  = 21;
  localparam int HDR_ERR_CODE_LO = 27;

  // ------------------------------------------------------------------------
  // Tail fields, bits of a packet's last flit
  // ------------------------------------------------------------------------
  localparam int TAIL_RRP_LO = 64;
  localparam int TAIL_FRP_LO = 74;
  localparam int TAIL_SEQ_LO = 84;
  localparam int TAIL_RTC_LO = 87;
  localparam int TAIL_CRC_LO = 96;

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  localparam logic [5:0] CMD_NULL   = 6'h00;
  localparam logic [5:0] CMD_PRET   = 6'h01;
  localparam logic [5:0] CMD_IRTRY  = 6'h02;
  localparam logic [5:0] CMD_TRAIN  = 6'h03;
  localparam logic [5:0] CMD_RD     = 6'h08;
  localparam logic [5:0] CMD_WR     = 6'h10;
  localparam logic [5:0] CMD_PWR    = 6'h18;
  localparam logic [5:0] CMD_RD_RS  = 6'h38;
  localparam logic [5:0] CMD_WR_RS  = 6'h39;
  localparam logic [5:0] CMD_ERROR  = 6'h3E;

  localparam logic [3:0] ERR_RETRAIN_LOST = 4'd1;
  localparam logic [3:0] ERR_POSTED_LOST  = 4'd2;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // ------------------------------------------------------------------------
  // Command decode
  // ------------------------------------------------------------------------
  function automatic logic is_flow(input logic [5:0] cmd);
    return (cmd == CMD_PRET) || (cmd == CMD_IRTRY) || (cmd == CMD_TRAIN);
  endfunction

  function automatic logic is_read(input logic [5:0] cmd);
    return cmd[5:3] == 3'b001;
  endfunction

  function automatic logic is_write(input logic [5:0] cmd);
    return cmd[5:3] == 3'b010;
  endfunction

  function automatic logic is_posted(input logic [5:0] cmd);
    return cmd[5:3] == 3'b011;
  endfunction

  function automatic logic is_request(input logic [5:0] cmd);
    return is_read(cmd) || is_write(cmd) || is_posted(cmd);
  endfunction

  function automatic logic is_response(input logic [5:0] cmd);
    return (cmd == CMD_RD_RS) || (cmd == CMD_WR_RS) || (cmd == CMD_ERROR);
  endfunction

  // Length check; an unknown command fails it
  function automatic logic length_ok(input logic [5:0] cmd, input logic [3:0] lng);
    logic ok;
    ok = 1'b0;
    if (is_flow(cmd) || is_read(cmd) || (cmd == CMD_WR_RS) || (cmd == CMD_ERROR))
      ok = (lng == 4'd1);
    else if (is_write(cmd) || is_posted(cmd))
      ok = (lng == {1'b0, cmd[2:0]} + 4'd2);
    else if (cmd == CMD_RD_RS)
      ok = (lng >= 4'd2) && (lng <= 4'd9);
    return ok;
  endfunction

  // ------------------------------------------------------------------------
  // CRC-32 terms
  // ------------------------------------------------------------------------

  // CRC of one flit from a zero start, bit 127 first
  function automatic logic [31:0] crc_flit(input logic [127:0] flit);
    logic [31:0] c;
    logic        feedback;
    c = '0;
    for (int i = 127; i >= 0; i--) begin
      feedback = c[31] ^ flit[i];
      c = {c[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return c;
  endfunction

  // Running value times x^128 modulo the polynomial
  function automatic logic [31:0] crc_shift128(input logic [31:0] value);
    logic [31:0] c;
    c = value;
    for (int i = 0; i < 128; i++)
      c = {c[30:0], 1'b0} ^ (c[31] ? CRC_POLY : 32'h0);
    return c;
  endfunction

  // Block address fold for the ordering window
  function automatic logic [15:0] block_fold(input logic [33:0] addr);
    return addr[21:6] ^ {4'b0, addr[33:22]};
  endfunction

endpackage
