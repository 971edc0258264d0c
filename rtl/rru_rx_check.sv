// ==========================================================================
// rru_rx_check.sv -- receive framing, CRC, sequence and duplicate check
// ==========================================================================

module rru_rx_check
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  output logic         word_take,

  input  logic         state_clear,
  input  logic         train_flag_sent,
  input  logic [1:0]   own_number,
  input  logic         rx_lost,
  input  logic         rsp_stop,

  output logic [1:0]   rsp_valid,
  output logic [255:0] rsp_data,

  output logic         ret_valid,
  output logic [9:0]   ret_rrp,
  output logic         ret_pair,
  output logic [9:0]   ret_rrp_first,
  output logic [7:0]   ret_rtc,
  output logic         retry_req_valid,
  output logic [9:0]   retry_req_rrp,
  output logic         replay_start_seen,
  output logic         train_valid,
  output logic         train_ack,
  output logic         train_flag21,
  output logic [1:0]   train_number,
  output logic [1:0]   train_echo,
  output logic         rx_error,
  output logic         error_event,
  output logic [9:0]   own_rrp,
  output logic [7:0]   own_rtc
);

  // ==========================================================================
  // CRC matrices
  // ==========================================================================

  // The package functions are evaluated here on unit vectors only. Each
  // output bit then becomes one balanced XOR over a constant mask, because
  // the bit-serial form synthesizes to a chain about 80 gates deep.

  function automatic logic [32*128-1:0] flit_masks(input int times);
    logic [31:0] column;
    flit_masks = '0;
    for (int i = 0; i < 128; i++) begin
      column = crc_flit(128'(1) << i);
      for (int n = 0; n < times; n++) begin
        column = crc_shift128(column);
      end
      for (int j = 0; j < 32; j++) begin
        flit_masks[j*128 + i] = column[j];
      end
    end
  endfunction

  function automatic logic [32*32-1:0] shift_masks(input int times);
    logic [31:0] column;
    shift_masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'(1) << i;
      for (int n = 0; n < times; n++) begin
        column = crc_shift128(column);
      end
      for (int j = 0; j < 32; j++) begin
        shift_masks[j*32 + i] = column[j];
      end
    end
  endfunction

  // Bit j of a term is the XOR of the input bits under row j of its mask
  localparam logic [32*128-1:0] FLIT_MASK         = flit_masks(0);
  localparam logic [32*128-1:0] FLIT_SHIFT1_MASK  = flit_masks(1);
  localparam logic [32*32-1:0]  SHIFT1_MASK       = shift_masks(1);
  localparam logic [32*32-1:0]  SHIFT2_MASK       = shift_masks(2);

  // Word slots of the response buffer; a 9-flit packet that starts in
  // flit 1 holds five words
  localparam int SLOTS = 5;

  // ==========================================================================
  // Types
  // ==========================================================================

  // Flit roles of one word under one framing
  typedef struct packed {
    logic       head0;
    logic       body0;
    logic       last0;
    logic       bad0;
    logic       head1;
    logic       body1;
    logic       last1;
    logic       bad1;
    logic [3:0] length0;
    logic [3:0] length1;
  } roles_t;

  // Roles, and the flits still owed after the word with their packet length
  typedef struct packed {
    roles_t     roles;
    logic [3:0] owed;
    logic [3:0] length;
  } frame_t;

  function automatic frame_t frame_word(
    input logic [3:0] owed_in,
    input logic [3:0] length_in,
    input logic [1:0] nonzero,
    input logic [1:0] length_good,
    input logic [3:0] lng0,
    input logic [3:0] lng1
  );
    frame_t     f;
    logic [3:0] owed_mid;
    logic [3:0] length_mid;
    f = '0;

    // flit 0
    if (owed_in == 4'd0) begin
      f.roles.head0 = nonzero[0];
      f.roles.bad0 = nonzero[0] & ~length_good[0];
      f.roles.last0 = nonzero[0] & length_good[0] & (lng0 == 4'd1);
      owed_mid = (nonzero[0] & length_good[0]) ? lng0 - 4'd1 : 4'd0;
      length_mid = lng0;
    end else begin
      f.roles.body0 = 1'b1;
      f.roles.last0 = (owed_in == 4'd1);
      owed_mid = owed_in - 4'd1;
      length_mid = length_in;
    end
    f.roles.length0 = length_mid;

    // flit 1
    if (owed_mid == 4'd0) begin
      f.roles.head1 = nonzero[1];
      f.roles.bad1 = nonzero[1] & ~length_good[1];
      f.roles.last1 = nonzero[1] & length_good[1] & (lng1 == 4'd1);
      f.owed = (nonzero[1] & length_good[1]) ? lng1 - 4'd1 : 4'd0;
      f.length = lng1;
    end else begin
      f.roles.body1 = 1'b1;
      f.roles.last1 = (owed_mid == 4'd1);
      f.owed = owed_mid - 4'd1;
      f.length = length_mid;
    end
    f.roles.length1 = f.length;
    return f;
  endfunction

  // Duplicate test: frp not after the last accepted one
  function automatic logic not_after(input logic [9:0] last, input logic [9:0] frp);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] distance;
    /* verilator lint_on UNUSEDSIGNAL */
    distance = last - frp;
    return ~distance[9];
  endfunction

  // Continuity test: the packet starts exactly at base. A NULL flit ahead
  // of its header is not stored and does not move the start.
  function automatic logic starts_at(input logic [9:0] base, input logic [9:0] start);
    return start == base;
  endfunction

  // ==========================================================================
  // Stage 0: input register
  // ==========================================================================

  logic         in_valid;
  logic [255:0] in_data;

  assign word_take = word_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= word_take;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      in_data <= word_data;
    end
  end

  // ==========================================================================
  // Stage 1: CRC terms and framing
  // ==========================================================================

  // Per flit: low is the CRC of bits 95:0, and term_last the term of a
  // packet's last flit with the received CRC folded in, so that a good
  // packet checks to zero. A flit that is not last has its full term:
  // flit 1 as it is, flit 0 already times x^128, both taken straight from
  // the flit bits.

  logic [1:0][31:0] low_crc;
  logic [31:0]      high_crc1;
  logic [1:0][31:0] in_term_last;
  logic [31:0]      in_term1_full;

  logic [1:0][5:0]  in_cmd;
  logic [1:0][3:0]  in_lng;
  logic [1:0]       in_nonzero;
  logic [1:0]       in_length_good;
  logic             in_standalone_good;
  logic             in_marker;
  logic             in_train;
  logic [31:0]      in_term0_shifted;

  logic             rx_retrain;
  logic             final_seen;
  logic             retrain_exit;
  logic             clear_q;
  logic [3:0]       owed_a;
  logic [3:0]       length_a;
  logic [3:0]       owed_b;
  logic [3:0]       length_b;
  logic             take_b;
  logic [3:0]       start_owed;
  logic [3:0]       start_length;
  frame_t           frame_a;
  frame_t           frame_b;

  logic             err_state;
  logic             exit_last;
  logic             exit_prev;
  logic             exit_now;
  logic             marker_exit;
  logic             train_final;
  logic             train_exit;

  logic             f_valid;
  logic [255:0]     f_data;
  roles_t           f_frame_a;
  roles_t           f_frame_b;
  logic [31:0]      f_term0_last;
  logic [31:0]      f_term1_last;
  logic [31:0]      f_term1_full;
  logic [31:0]      f_term0_shifted;
  logic             f_marker;
  logic             f_train;
  logic [1:0]       f_flow;
  logic [1:0]       f_irtry;
  logic [1:0]       f_pret;
  logic [1:0]       f_train_cmd;

  logic             c_valid;
  logic             c_marker;

  for (genvar k = 0; k < 2; k++) begin : g_term
    for (genvar j = 0; j < 32; j++) begin : g_bit
      assign low_crc[k][j] = ^(in_data[k*128 +: 96] & FLIT_MASK[j*128 +: 96]);
    end
    assign in_term_last[k] = low_crc[k] ^ in_data[k*128 + 96 +: 32];
  end

  for (genvar j = 0; j < 32; j++) begin : g_term_full
    assign high_crc1[j] = ^(in_data[128 + 96 +: 32] & FLIT_MASK[j*128 + 96 +: 32]);
    assign in_term0_shifted[j] = ^(in_data[127:0] & FLIT_SHIFT1_MASK[j*128 +: 128]);
  end

  assign in_term1_full = low_crc[1] ^ high_crc1;

  for (genvar k = 0; k < 2; k++) begin : g_header
    assign in_cmd[k] = in_data[k*128 + HDR_CMD_LO +: 6];
    assign in_lng[k] = in_data[k*128 + HDR_LNG_LO +: 4];
    assign in_nonzero[k] = |in_data[k*128 +: 128];
    assign in_length_good[k] = length_ok(in_cmd[k], in_lng[k]);
  end

  // Flit 0 checked as a packet of its own, for the error and retrain states
  assign in_standalone_good = (in_term_last[0] == 32'd0) & (in_lng[0] == 4'd1);
  assign in_marker = in_standalone_good & (in_cmd[0] == CMD_IRTRY) & in_data[HDR_FLAG_B];
  assign in_train = in_standalone_good & (in_cmd[0] == CMD_TRAIN);

  // Every word is framed twice: (a) continuing the stream, and (b) from a
  // packet boundary, which is right for the word after the one that ends
  // the error state. Stage 3 decides two words later, so take_b tells
  // whether the previous word is decided under (b), in which case the
  // stream goes on from that framing. It is the exit of the word before
  // the previous one, wherever that word is now.
  always_comb begin
    if (c_valid && f_valid) begin
      take_b = exit_now;
    end else if (c_valid || f_valid) begin
      take_b = exit_last;
    end else begin
      take_b = exit_prev;
    end
  end

  always_comb begin
    if (rx_retrain && !retrain_exit) begin
      start_owed = 4'd0;
      start_length = 4'd0;
    end else if (take_b) begin
      start_owed = owed_b;
      start_length = length_b;
    end else begin
      start_owed = owed_a;
      start_length = length_a;
    end
  end

  assign frame_a = frame_word(start_owed, start_length, in_nonzero, in_length_good, in_lng[0], in_lng[1]);
  assign frame_b = frame_word(4'd0, 4'd0, in_nonzero, in_length_good, in_lng[0], in_lng[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= state_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_clear) begin
      owed_a <= 4'd0;
      length_a <= 4'd0;
      owed_b <= 4'd0;
      length_b <= 4'd0;
    end else if (in_valid) begin
      owed_a <= frame_a.owed;
      length_a <= frame_a.length;
      owed_b <= frame_b.owed;
      length_b <= frame_b.length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      f_data <= in_data;
      f_frame_a <= frame_a.roles;
      f_frame_b <= frame_b.roles;
      f_term0_last <= in_term_last[0];
      f_term1_last <= in_term_last[1];
      f_term1_full <= in_term1_full;
      f_term0_shifted <= in_term0_shifted;
      f_marker <= in_marker;
      f_train <= in_train;
      f_flow <= {is_flow(in_cmd[1]), is_flow(in_cmd[0])};
      f_irtry <= {in_cmd[1] == CMD_IRTRY, in_cmd[0] == CMD_IRTRY};
      f_pret <= {in_cmd[1] == CMD_PRET, in_cmd[0] == CMD_PRET};
      f_train_cmd <= {in_cmd[1] == CMD_TRAIN, in_cmd[0] == CMD_TRAIN};
    end
  end

  // ==========================================================================
  // Stage 2: CRC fold and check
  // ==========================================================================

  logic [31:0]  crc_a;
  logic [31:0]  crc_b;
  logic [31:0]  crc_run;
  logic [31:0]  crc_shift1;
  logic [31:0]  crc_shift2;
  logic [31:0]  carry_a;
  logic [31:0]  check0_a;
  logic [31:0]  check1_a;
  logic [31:0]  check1_b;
  logic [31:0]  next_a;
  logic [31:0]  next_b;
  logic [9:0]   f_frp0;
  logic [9:0]   f_frp1;
  logic [9:0]   last_frp;
  logic [9:0]   start0_a;
  logic [9:0]   start1_a;
  logic [9:0]   start0_b;
  logic [9:0]   start1_b;
  logic [3:0]   start0_hit_a;
  logic [3:0]   start1_hit_a;
  logic [3:0]   start0_hit_b;
  logic [3:0]   start1_hit_b;

  logic [255:0] c_data;
  logic         use_b;
  roles_t       c_frame;
  logic [1:0]   c_crc_good;
  logic         c_train;
  logic         c_train_echo;
  logic [1:0]   c_flow;
  logic [1:0]   c_irtry;
  logic [1:0]   c_pret;
  logic [1:0]   c_train_cmd;
  logic [3:0]   c_dup0;
  logic [3:0]   c_dup1;
  logic         c_dup1_own;
  logic [3:0]   c_start0;
  logic [3:0]   c_start1;
  logic         c_start1_own;
  logic [9:0]   c_frp0;
  logic [9:0]   c_frp1;

  for (genvar j = 0; j < 32; j++) begin : g_crc_shift
    assign crc_shift1[j] = ^(crc_run & SHIFT1_MASK[j*32 +: 32]);
    assign crc_shift2[j] = ^(crc_run & SHIFT2_MASK[j*32 +: 32]);
  end

  // Running value after flit 0 shifted once more; zero when flit 0 starts
  // the packet
  assign carry_a = f_frame_a.body0 ? crc_shift2 ^ f_term0_shifted : f_term0_shifted;

  assign check0_a = f_frame_a.head0 ? f_term0_last : crc_shift1 ^ f_term0_last;
  assign check1_a = f_frame_a.head1 ? f_term1_last : carry_a ^ f_term1_last;
  assign next_a = f_frame_a.head1 ? f_term1_full : carry_a ^ f_term1_full;

  // Framing (b) never continues a packet in flit 0
  assign check1_b = f_frame_b.head1 ? f_term1_last : f_term0_shifted ^ f_term1_last;
  assign next_b = f_frame_b.head1 ? f_term1_full : f_term0_shifted ^ f_term1_full;

  always_ff @(posedge clk) begin
    if (f_valid) begin
      crc_a <= next_a;
      crc_b <= next_b;
    end
  end

  // Running value for the word now in stage 1, picked as it enters stage 2
  // so that the choice of framing stays off the fold
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (take_b) begin
        crc_run <= f_valid ? next_b : crc_b;
      end else begin
        crc_run <= f_valid ? next_a : crc_a;
      end
    end
  end

  // Duplicate tests against every value that the last accepted frp can
  // hold when stage 3 takes this word: unchanged, either frp of the word
  // in stage 3, or cleared. Stage 3 picks one from its own last decision.
  assign f_frp0 = f_data[TAIL_FRP_LO +: 10];
  assign f_frp1 = f_data[128 + TAIL_FRP_LO +: 10];

  // Start of the packet that ends in each flit, under both framings, tested
  // against the same four bases. Flit 1 also against flit 0's frp.
  assign start0_a = f_frp0 - {6'd0, f_frame_a.length0};
  assign start1_a = f_frp1 - {6'd0, f_frame_a.length1};
  assign start0_b = f_frp0 - {6'd0, f_frame_b.length0};
  assign start1_b = f_frp1 - {6'd0, f_frame_b.length1};

  assign start0_hit_a = {starts_at(10'd0, start0_a), starts_at(c_frp1, start0_a),
                         starts_at(c_frp0, start0_a), starts_at(last_frp, start0_a)};
  assign start1_hit_a = {starts_at(10'd0, start1_a), starts_at(c_frp1, start1_a),
                         starts_at(c_frp0, start1_a), starts_at(last_frp, start1_a)};
  assign start0_hit_b = {starts_at(10'd0, start0_b), starts_at(c_frp1, start0_b),
                         starts_at(c_frp0, start0_b), starts_at(last_frp, start0_b)};
  assign start1_hit_b = {starts_at(10'd0, start1_b), starts_at(c_frp1, start1_b),
                         starts_at(c_frp0, start1_b), starts_at(last_frp, start1_b)};

  // Framing (b) is used for the word after the one that ends the error
  // state, decided in stage 3 now or before
  assign use_b = c_valid ? exit_now : exit_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      c_data <= f_data;
      if (use_b) begin
        c_frame <= f_frame_b;
        c_crc_good <= {check1_b == 32'd0, f_term0_last == 32'd0};
        c_start0 <= start0_hit_b;
        c_start1 <= start1_hit_b;
        c_start1_own <= starts_at(f_frp0, start1_b);
      end else begin
        c_frame <= f_frame_a;
        c_crc_good <= {check1_a == 32'd0, check0_a == 32'd0};
        c_start0 <= start0_hit_a;
        c_start1 <= start1_hit_a;
        c_start1_own <= starts_at(f_frp0, start1_a);
      end
      c_marker <= f_marker;
      c_train <= f_train;
      c_train_echo <= f_data[25 +: 2] == own_number;
      c_flow <= f_flow;
      c_irtry <= f_irtry;
      c_pret <= f_pret;
      c_train_cmd <= f_train_cmd;
      c_dup0 <= {not_after(10'd0, f_frp0), not_after(c_frp1, f_frp0), not_after(c_frp0, f_frp0), not_after(last_frp, f_frp0)};
      c_dup1 <= {not_after(10'd0, f_frp1), not_after(c_frp1, f_frp1), not_after(c_frp0, f_frp1), not_after(last_frp, f_frp1)};
      c_dup1_own <= not_after(f_frp0, f_frp1);
    end
  end

  // ==========================================================================
  // Stage 3: decision
  // ==========================================================================

  logic        normal;
  logic        error_mode;
  logic        retrain_mode;
  logic        accept0_q;
  logic        accept1_q;
  logic [3:0]  length0_q;
  logic [3:0]  length1_q;
  logic        dup_base_clear;
  logic        dup_base_frp1;
  logic        dup_base_frp0;
  logic [2:0]  expected_seq;
  logic [2:0]  expected_seq_next;
  logic [2:0]  c_seq0;
  logic [2:0]  c_seq1;
  logic        stop_latched;
  logic        stop;
  logic [7:0]  rx_rtc;

  logic        flow0;
  logic        flow1;
  logic        good0;
  logic        good1;
  logic        behind0;
  logic        behind1;
  logic        lost0;
  logic        lost1;
  logic        seq_ok0;
  logic        seq_ok1;
  logic        start_ok0;
  logic        start_ok1;
  logic        order_error0;
  logic        order_error1;
  logic        error0;
  logic        error1;
  logic        accept0;
  logic        accept1;
  logic        return0;
  logic        return1;
  logic        reset_train0;
  logic        reset_train1;
  logic        give0;
  logic        give1;
  logic        error_now;
  logic        retry0;
  logic        retry1;
  logic        replay0;
  logic        replay1;
  logic        train0;
  logic        train1;

  assign c_frp0 = c_data[TAIL_FRP_LO +: 10];
  assign c_frp1 = c_data[128 + TAIL_FRP_LO +: 10];
  assign c_seq0 = c_data[TAIL_SEQ_LO +: 3];
  assign c_seq1 = c_data[128 + TAIL_SEQ_LO +: 3];

  assign retrain_mode = c_valid & rx_retrain;
  assign error_mode = c_valid & ~rx_retrain & err_state;
  assign normal = c_valid & ~rx_retrain & ~err_state;

  assign dup_base_clear = clear_q;
  assign dup_base_frp1 = ~clear_q & accept1_q;
  assign dup_base_frp0 = ~clear_q & ~accept1_q & accept0_q;
  assign expected_seq_next = expected_seq + 3'd1;

  // A packet that starts at the last accepted frp lies after it, so it is
  // never a duplicate. The accept terms therefore leave the duplicate test
  // out, which keeps it off the longest path of this stage.

  // Packet ending in flit 0
  assign flow0 = c_frame.head0 & c_flow[0];
  assign good0 = c_frame.last0 & c_crc_good[0];
  assign behind0 = dup_base_clear ? c_dup0[3] : dup_base_frp1 ? c_dup0[2] : dup_base_frp0 ? c_dup0[1] : c_dup0[0];
  assign start_ok0 = dup_base_clear ? c_start0[3] : dup_base_frp1 ? c_start0[2] : dup_base_frp0 ? c_start0[1] : c_start0[0];
  assign lost0 = flow0 & c_pret[0] & ~behind0;
  assign seq_ok0 = (c_seq0 == expected_seq);
  assign order_error0 = (~flow0 & ~behind0 & ~(seq_ok0 & start_ok0)) | lost0;
  assign error0 = c_frame.bad0 | (c_frame.last0 & ~c_crc_good[0]) | (good0 & order_error0);
  assign accept0 = good0 & ~flow0 & seq_ok0 & start_ok0;
  assign return0 = good0 & ~order_error0;

  // Packet ending in flit 1, after the effect of the one in flit 0
  assign flow1 = c_frame.head1 & c_flow[1];
  assign good1 = c_frame.last1 & c_crc_good[1];
  assign behind1 = accept0 ? c_dup1_own : dup_base_clear ? c_dup1[3] : dup_base_frp1 ? c_dup1[2] : dup_base_frp0 ? c_dup1[1] : c_dup1[0];
  assign start_ok1 = accept0 ? c_start1_own : dup_base_clear ? c_start1[3] : dup_base_frp1 ? c_start1[2] : dup_base_frp0 ? c_start1[1] : c_start1[0];
  assign lost1 = flow1 & c_pret[1] & ~behind1;
  assign seq_ok1 = accept0 ? (c_seq1 == expected_seq_next) : (c_seq1 == expected_seq);
  assign order_error1 = (~flow1 & ~behind1 & ~(seq_ok1 & start_ok1)) | lost1;
  assign error1 = ~error0 & (c_frame.bad1 | (c_frame.last1 & ~c_crc_good[1]) | (good1 & order_error1));
  assign accept1 = ~error0 & good1 & ~flow1 & seq_ok1 & start_ok1;
  assign return1 = ~error0 & good1 & ~order_error1;

  // A TRAIN with flag 21 comes from a far end that has cleared its link
  // state, so its rrp and rtc are dropped. Taken, its rrp could move ack in
  // the cycle in which the same TRAIN starts a retrain.
  assign reset_train0 = flow0 & c_train_cmd[0] & c_data[HDR_FLAG_A];
  assign reset_train1 = flow1 & c_train_cmd[1] & c_data[128 + HDR_FLAG_A];
  assign give0 = return0 & ~reset_train0;
  assign give1 = return1 & ~reset_train1;

  assign error_now = normal & (error0 | error1);
  // The error state ends at a replay marker in flit 0, the retrain at a
  // TRAIN with flag 22 that echoes the link's own number, once the link has
  // sent its own flag 22. Either way the next word starts at a packet
  // boundary. The echo is compared in stage 2 to keep it off the framing
  // path. The own number changes only as a retrain starts, and the clear
  // that follows drops any decision made against the old one.
  assign marker_exit = error_mode & c_marker;
  assign train_final = retrain_mode & c_train & c_train_echo & c_data[HDR_FLAG_B];
  assign train_exit = train_final & train_flag_sent;
  assign exit_now = marker_exit | train_exit;

  // Flow packet flags
  assign retry0 = normal & return0 & flow0 & c_irtry[0] & c_data[HDR_FLAG_A];
  assign retry1 = normal & return1 & flow1 & c_irtry[1] & c_data[128 + HDR_FLAG_A];
  assign replay0 = normal & return0 & flow0 & c_irtry[0] & c_data[HDR_FLAG_B];
  assign replay1 = normal & return1 & flow1 & c_irtry[1] & c_data[128 + HDR_FLAG_B];
  assign train0 = normal & return0 & flow0 & c_train_cmd[0];
  assign train1 = normal & return1 & flow1 & c_train_cmd[1];

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || state_clear) begin
      err_state <= 1'b0;
    end else if (error_now || (rx_lost && !rx_retrain)) begin
      err_state <= 1'b1;
    end else if (marker_exit) begin
      err_state <= 1'b0;
    end
  end

  // Normal packets are taken again from the word after the TRAIN with
  // flag 22, or from the cycle in which the link has sent its own flag 22
  // when that comes later. The far end sends none before it has received
  // that TRAIN, so no word behind it is dropped.
  assign retrain_exit = train_exit | (rx_retrain & final_seen & train_flag_sent);

  always_ff @(posedge clk) begin
    if (!rst_n || state_clear) begin
      rx_retrain <= 1'b1;
      final_seen <= 1'b0;
    end else begin
      if (retrain_exit) begin
        rx_retrain <= 1'b0;
      end
      if (train_final) begin
        final_seen <= 1'b1;
      end
    end
  end

  // Exit flags of the last two words, read by the framing stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_last <= 1'b0;
      exit_prev <= 1'b0;
    end else if (c_valid) begin
      exit_last <= exit_now;
      exit_prev <= exit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_clear) begin
      expected_seq <= 3'd0;
    end else if (normal) begin
      expected_seq <= expected_seq + {2'd0, accept0} + {2'd0, accept1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_clear) begin
      last_frp <= 10'd0;
    end else if (normal && accept1) begin
      last_frp <= c_frp1;
    end else if (normal && accept0) begin
      last_frp <= c_frp0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept0_q <= 1'b0;
      accept1_q <= 1'b0;
    end else begin
      // A packet taken in the clearing cycle belongs to the old count
      accept0_q <= normal & accept0 & ~state_clear;
      accept1_q <= normal & accept1 & ~state_clear;
    end
  end

  always_ff @(posedge clk) begin
    length0_q <= c_frame.length0;
    length1_q <= c_frame.length1;
  end

  // Returned tokens, one cycle after the decision
  assign stop = stop_latched | rsp_stop;

  always_ff @(posedge clk) begin
    if (!rst_n || state_clear) begin
      stop_latched <= 1'b0;
    end else if (rsp_stop) begin
      stop_latched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_clear) begin
      rx_rtc <= 8'(RX_GRANT);
    end else if (!stop) begin
      rx_rtc <= rx_rtc + (accept0_q ? {4'd0, length0_q} : 8'd0) + (accept1_q ? {4'd0, length1_q} : 8'd0);
    end
  end

  assign own_rrp = last_frp;
  assign own_rtc = rx_rtc;
  assign rx_error = err_state;

  // --------------------------------------------------------------------------
  // Event outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_pair <= 1'b0;
      retry_req_valid <= 1'b0;
      replay_start_seen <= 1'b0;
      train_valid <= 1'b0;
      error_event <= 1'b0;
    end else begin
      ret_valid <= (normal & (give0 | give1)) | marker_exit | (retrain_mode & c_train);
      ret_pair <= normal & give0 & give1;
      retry_req_valid <= retry0 | retry1 | (marker_exit & c_data[HDR_FLAG_A]);
      replay_start_seen <= replay0 | replay1 | marker_exit;
      train_valid <= train0 | train1 | ((retrain_mode | error_mode) & c_train);
      error_event <= error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (normal && give1) begin
      ret_rrp <= c_data[128 + TAIL_RRP_LO +: 10];
      ret_rtc <= c_data[128 + TAIL_RTC_LO +: 8];
    end else begin
      ret_rrp <= c_data[TAIL_RRP_LO +: 10];
      ret_rtc <= c_data[TAIL_RTC_LO +: 8];
    end
  end

  // Both packets of a word return a pointer, and each must be in range
  always_ff @(posedge clk) begin
    ret_rrp_first <= c_data[TAIL_RRP_LO +: 10];
  end

  always_ff @(posedge clk) begin
    if (retry1) begin
      retry_req_rrp <= c_data[128 + TAIL_RRP_LO +: 10];
    end else begin
      retry_req_rrp <= c_data[TAIL_RRP_LO +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (train1) begin
      train_ack <= c_data[128 + HDR_FLAG_B];
      train_flag21 <= c_data[128 + HDR_FLAG_A];
      train_number <= c_data[128 + 23 +: 2];
      train_echo <= c_data[128 + 25 +: 2];
    end else begin
      train_ack <= c_data[HDR_FLAG_B];
      train_flag21 <= c_data[HDR_FLAG_A];
      train_number <= c_data[23 +: 2];
      train_echo <= c_data[25 +: 2];
    end
  end

  // ==========================================================================
  // Response buffer
  // ==========================================================================

  // Words wait here until every packet with a flit in them is decided.
  // Only the packet in progress can be undecided, so its flits carry a
  // wait bit and one decision settles them all.

  logic [255:0]         slot_data [SLOTS];
  logic [SLOTS-1:0]     slot_used;
  logic [SLOTS-1:0][1:0] slot_wait;
  logic [SLOTS-1:0][1:0] slot_good;
  logic [2:0]           slot_wr;
  logic [2:0]           slot_rd;
  logic [1:0]           word_good;
  logic [1:0]           word_wait;
  logic                 enqueue;
  logic                 carry_on;
  logic                 settle;
  logic                 settle_accept;
  logic                 dequeue;

  assign word_good[0] = (c_frame.last0 & accept0) | (~c_frame.last0 & c_frame.last1 & c_frame.body1 & accept1);
  assign word_good[1] = c_frame.last1 & accept1;
  assign word_wait[0] = (c_frame.head0 | c_frame.body0) & ~c_frame.bad0 & ~c_frame.last0 & ~c_frame.last1;
  assign word_wait[1] = (c_frame.head1 | c_frame.body1) & ~c_frame.bad1 & ~c_frame.last1;
  assign enqueue = normal & (|word_good | |word_wait);

  // Any word that does not carry the packet in progress on settles it.
  // The packet is accepted only when it ends in this word. A word taken
  // in the error or retrain state drops it.
  assign carry_on = normal & c_frame.body0 & ~c_frame.last0 & ~c_frame.last1;
  assign settle = c_valid & ~carry_on;
  assign settle_accept = normal & c_frame.body0 & (c_frame.last0 ? accept0 : accept1);

  assign dequeue = slot_used[slot_rd] & (slot_wait[slot_rd] == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wr <= 3'd0;
      slot_rd <= 3'd0;
    end else begin
      if (enqueue) begin
        slot_wr <= (slot_wr == 3'(SLOTS - 1)) ? 3'd0 : slot_wr + 3'd1;
      end
      if (dequeue) begin
        slot_rd <= (slot_rd == 3'(SLOTS - 1)) ? 3'd0 : slot_rd + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_used[i] <= 1'b0;
        slot_wait[i] <= 2'b00;
        slot_good[i] <= 2'b00;
      end else if (enqueue && slot_wr == 3'(i)) begin
        slot_used[i] <= 1'b1;
        slot_wait[i] <= word_wait;
        slot_good[i] <= word_good;
      end else begin
        if (dequeue && slot_rd == 3'(i)) begin
          slot_used[i] <= 1'b0;
        end
        if (settle) begin
          slot_wait[i] <= 2'b00;
        end
        if (settle && settle_accept) begin
          slot_good[i] <= slot_good[i] | slot_wait[i];
        end
      end
    end

    // Every word is written into the free slot at slot_wr before its
    // decision, to keep the decision off the enables of 256 flops. Only
    // enqueue claims the slot; otherwise the next word overwrites it.
    always_ff @(posedge clk) begin
      if (c_valid && slot_wr == 3'(i)) begin
        slot_data[i] <= c_data;
      end
    end
  end

  // Head word straight from its slot; the partition registers it at the
  // boundary
  assign rsp_valid = dequeue ? slot_good[slot_rd] : 2'b00;
  assign rsp_data = slot_data[slot_rd];

endmodule
