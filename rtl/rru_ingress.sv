// ==========================================================================
// rru_ingress.sv -- request stream, tag and ordering checks
// ==========================================================================

module rru_ingress
  import rru_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_req_valid,
  output logic         up_req_ready,
  input  logic [255:0] up_req_data,

  output logic [1:0]   link_req_valid,
  output logic [255:0] link_req_data,
  input  logic         link_req_ready,
  input  logic         link_retrain,
  input  logic         port_release,
  input  logic         port_open,
  output logic         settled,
  output logic         idle,

  output logic [7:0]   lookup_tag,
  input  logic         lookup_pending,
  output logic         push_valid,
  output logic [7:0]   push_tag,
  output logic [11:0]  push_state,
  input  logic [1:0]   push_space,
  output logic         header_write_valid,
  output logic [7:0]   header_write_tag,
  output logic [63:0]  header_write_data,
  input  logic         reissue_load,
  input  logic [63:0]  reissue_header,
  output logic         reissue_ready,

  output logic         query_valid,
  output logic         query_follows,
  output logic         query_posted,
  output logic [15:0]  query_fold,
  output logic [7:0]   query_tag,
  output logic [2:0]   query_kind,
  output logic [9:0]   query_slot,
  input  logic         result_pass,

  output logic [1:0]   tag_error
);

  localparam logic [2:0] PORT_BITS = 3'(PORT);

  localparam logic [1:0] AT_C0 = 2'd0;
  localparam logic [1:0] AT_C1 = 2'd1;
  localparam logic [1:0] AT_C2 = 2'd2;

  function automatic logic [3:0] packet_length(input logic [3:0] lng);
    return (lng == 4'd0) ? 4'd1 : lng;
  endfunction

  function automatic logic [1:0] flit_count(input logic [1:0] keep);
    return {1'b0, keep[0]} + {1'b0, keep[1]};
  endfunction

  // No query is made from a retrain until the rebuild walk has released
  // the port. Headers that passed before the retrain count as forwarded,
  // so their flits are dropped at C2 up to the first header still open,
  // which waits with everything behind it and goes on after the walk.
  // Queries stay off while flits are dropped, so that no header passing
  // later is taken for a lost one.
  logic hold;
  logic lost;

  assign hold = link_retrain | ~port_release;

  // ------------------------------------------------------------------------
  // C0: north-edge register
  // ------------------------------------------------------------------------
  logic         c0_valid;
  logic [255:0] c0_data;
  logic         c0_reissue;
  logic         c0_second;
  logic [1:0]   c0_ok;
  logic         accept;

  // Framing of the beat against the packet open at the port
  logic [3:0] owed;
  logic       dropping;
  logic [1:0] c0_keep;
  logic [1:0] c0_head;
  logic [1:0] c0_bad;
  logic [3:0] owed_next;
  logic       dropping_next;

  always_comb begin
    logic       header0;
    logic       header1;
    logic       present1;
    logic       drop0;
    logic       drop1;
    logic [3:0] rest;
    header0  = owed == 4'd0;
    c0_bad   = '0;
    c0_bad[0] = header0 && c0_data[20:18] != PORT_BITS;
    drop0    = header0 ? c0_bad[0] : dropping;
    rest     = header0 ? packet_length(c0_data[9:6]) - 4'd1 : owed - 4'd1;
    header1  = 1'b0;
    present1 = 1'b1;
    drop1    = drop0;
    if (rest != 4'd0) begin
      rest = rest - 4'd1;
    end else if (c0_data[133:128] == CMD_NULL) begin
      present1 = 1'b0;
    end else begin
      header1   = 1'b1;
      c0_bad[1] = c0_data[148:146] != PORT_BITS;
      drop1     = c0_bad[1];
      rest      = packet_length(c0_data[137:134]) - 4'd1;
    end
    owed_next     = rest;
    dropping_next = drop1;
    if (c0_reissue) begin
      c0_keep = 2'b01;
      c0_head = 2'b00;
      c0_bad  = 2'b00;
    end else begin
      c0_keep = {present1 & ~drop1, ~drop0};
      c0_head = {header1 & ~c0_bad[1], header0 & ~c0_bad[0]};
    end
  end

  // Pipeline flow; the link's req_ready enters only here
  logic c0_hold;
  logic c0_consume;
  logic c0_advance;
  logic c1_valid;
  logic c1_free;
  logic c1_advance;
  logic c2_wait;
  logic c2_tail;
  logic c2_free;

  assign c2_free    = ~c2_wait & ~c2_tail & (link_req_valid == 2'b00 | link_req_ready);
  assign c1_free    = ~c1_valid | c2_free;
  assign c1_advance = c1_valid & c2_free;

  // A beat with two headers stays a second cycle, one query each
  assign c0_hold    = c0_valid & (c0_head == 2'b11) & ~c0_second & ~hold;
  assign c0_consume = c0_valid & ~c0_hold & (c0_keep == 2'b00 | c1_free);
  assign c0_advance = c0_consume & (c0_keep != 2'b00);

  // Until the port opens, it takes in only the rest of the packet open at
  // the port, one beat at a time.
  always_comb begin
    if (port_open && !link_retrain)
      up_req_ready = ~c0_valid | c0_consume;
    else
      up_req_ready = ~c0_valid & (owed != 4'd0);
  end

  assign accept        = up_req_valid & up_req_ready;
  assign reissue_ready = ~c0_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= (c0_valid & ~c0_consume) | accept | reissue_load;
    end
  end

  // A reissued header enters flit 0 from the header bank during the walk,
  // when no upstream beat is taken in.
  always_ff @(posedge clk) begin
    if (accept || reissue_load) begin
      c0_data[255:64] <= up_req_data[255:64];
      c0_data[63:0]   <= reissue_load ? reissue_header : up_req_data[63:0];
      c0_reissue      <= reissue_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed     <= '0;
      dropping <= 1'b0;
    end else if (c0_consume && !c0_reissue) begin
      owed     <= owed_next;
      dropping <= dropping_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= '0;
    end else begin
      tag_error <= c0_consume ? c0_bad : 2'b00;
    end
  end

  // Every header is written into the header bank from here; a later
  // rewrite of the same row carries the same header.
  logic header_second;

  assign header_second      = c0_second | ~c0_head[0];
  assign header_write_valid = c0_valid & (header_second ? c0_head[1] : c0_head[0]);
  assign header_write_data  = header_second ? c0_data[191:128] : c0_data[63:0];
  assign header_write_tag   = header_write_data[17:10];

  // ------------------------------------------------------------------------
  // Query in flight and its result
  // ------------------------------------------------------------------------
  logic       fly_valid;
  logic [1:0] fly_stage;
  logic       fly_flit;
  logic       fly_push;
  logic       passed;
  logic [1:0] pass_line;
  logic [1:0] fly_line;
  logic [1:0] fly_c0;
  logic [1:0] fly_c1;
  logic [1:0] fly_c2;

  assign passed    = fly_valid & result_pass;
  assign fly_line  = fly_flit ? 2'b10 : 2'b01;
  assign pass_line = passed ? fly_line : 2'b00;
  assign fly_c0    = (fly_valid && fly_stage == AT_C0) ? fly_line : 2'b00;
  assign fly_c1    = (fly_valid && fly_stage == AT_C1) ? fly_line : 2'b00;
  assign fly_c2    = (fly_valid && fly_stage == AT_C2) ? fly_line : 2'b00;

  logic [1:0] c1_keep;
  logic [1:0] c1_head;
  logic [1:0] c1_ok;
  logic [1:0] c2_keep;
  logic [1:0] c2_head;
  logic [1:0] c2_ok;
  logic [1:0] c0_ok_now;
  logic [1:0] c1_ok_now;
  logic [1:0] c2_ok_now;

  assign c0_ok_now = c0_ok | (fly_stage == AT_C0 ? pass_line : 2'b00);
  assign c1_ok_now = c1_ok | (fly_stage == AT_C1 ? pass_line : 2'b00);
  assign c2_ok_now = c2_ok | (fly_stage == AT_C2 ? pass_line : 2'b00);

  // ------------------------------------------------------------------------
  // Choice of the header to query
  // ------------------------------------------------------------------------
  // Only the oldest header that is neither decided nor in flight is
  // queried. A header in C1 that is still open waits until it reaches C2.
  logic [1:0] open_c0;
  logic [1:0] open_c1;
  logic [1:0] open_c2;
  logic       choose_c2;
  logic       choose_c0;
  logic       choose_flit;

  assign open_c0 = c0_valid ? c0_head & ~c0_ok & ~fly_c0 : 2'b00;
  assign open_c1 = c1_valid ? c1_head & ~c1_ok & ~fly_c1 : 2'b00;
  assign open_c2 = c2_wait ? c2_head & ~c2_ok & ~fly_c2 : 2'b00;

  always_comb begin
    choose_c2   = 1'b0;
    choose_c0   = 1'b0;
    choose_flit = 1'b0;
    if (c2_wait) begin
      // A query follows only the one in flight for the header before it
      choose_c2   = open_c2[0] ? ~fly_valid : open_c2[1] & (~fly_valid | fly_c2[0]);
      choose_flit = ~open_c2[0];
    end else if (!c2_tail && open_c1 == 2'b00 && !hold && (c0_hold || c0_advance)) begin
      choose_c0   = open_c0[0] | (open_c0[1] & ~c0_hold);
      choose_flit = ~open_c0[0];
    end
  end

  // Header fields of the chosen position
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] subject;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  subject_cmd;
  logic [3:0]  subject_length;
  logic        subject_posted;
  logic        subject_push;
  logic        go;

  always_comb begin
    case ({choose_c2, choose_flit})
      2'b00:   subject = c0_data[63:0];
      2'b01:   subject = c0_data[191:128];
      2'b10:   subject = link_req_data[63:0];
      default: subject = link_req_data[191:128];
    endcase
  end

  assign subject_cmd    = subject[5:0];
  assign subject_length = packet_length(subject[9:6]);
  assign subject_posted = is_posted(subject_cmd);
  assign lookup_tag     = subject[17:10];

  assign subject_push = ~subject_posted;
  assign go           = (choose_c2 | choose_c0) & ~hold & ~lost & ~lookup_pending
                        & (~subject_push | push_space > {1'b0, fly_push});

  // Flits ahead of the header that are not yet counted
  logic [9:0] sent;
  logic [9:0] ahead;

  always_comb begin
    ahead = sent;
    if (choose_c0 && c1_valid)
      ahead = ahead + 10'(flit_count(c1_keep));
    if (choose_flit)
      ahead = ahead + 10'(choose_c2 ? c2_keep[0] : c0_keep[0]);
  end

  assign query_valid   = go;
  assign query_follows = fly_valid;
  assign query_posted  = subject_posted;
  assign query_fold    = block_fold(subject[54:21]);
  assign query_tag     = subject[17:10];
  assign query_kind    = subject_cmd[2:0];
  assign query_slot    = ahead + 10'(subject_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fly_valid <= 1'b0;
      fly_push  <= 1'b0;
    end else begin
      fly_valid <= go;
      fly_push  <= go & subject_push;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      fly_stage  <= choose_c2 ? AT_C2 : (c0_hold ? AT_C0 : AT_C1);
      fly_flit   <= choose_flit;
      push_tag   <= subject[17:10];
      push_state <= {subject_length, subject_cmd, subject_length == 4'd1, 1'b1};
    end
  end

  // Tag state is written for a request that passed
  assign push_valid = passed & fly_push;

  // ------------------------------------------------------------------------
  // C0 decisions and the double-header cycle
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_second <= 1'b0;
      c0_ok     <= '0;
    end else if (accept || reissue_load) begin
      c0_second <= 1'b0;
      c0_ok     <= '0;
    end else begin
      c0_second <= c0_second | c0_hold;
      c0_ok     <= c0_ok_now;
    end
  end

  // ------------------------------------------------------------------------
  // C1: middle register
  // ------------------------------------------------------------------------
  logic [255:0] c1_data_n;
  logic [255:0] c1_data;

  // C1 holds the beat inverted, which saves an inverter a bit on each copy
  // between the inverted-output library flops.
  assign c1_data = ~c1_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= (c1_valid & ~c1_advance) | c0_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_advance) begin
      c1_data_n <= ~c0_data;
      c1_keep <= c0_keep;
      c1_head <= c0_head;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_advance)
      c1_ok <= c0_ok_now;
    else
      c1_ok <= c1_ok_now;
  end

  // ------------------------------------------------------------------------
  // C2: output register toward the link
  // ------------------------------------------------------------------------
  // A beat whose flit 0 was dropped moves flit 1 down. A beat with an open
  // header in flit 0 waits here with its valids low until the header
  // passes. An open header in flit 1 must not hold back flit 0, whose write
  // it may be waiting for, so flit 0 is offered alone and flit 1 then moves
  // down and waits.
  logic         shift;
  logic [1:0]   load_keep;
  logic [1:0]   load_head;
  logic [1:0]   load_ok;
  logic [1:0]   load_open;
  logic [1:0]   wait_open;
  logic         tail_move;
  logic         send;
  logic [1:0]   send_keep;
  logic         next_wait;
  logic         next_tail;
  logic         next_lost;

  assign shift     = c1_keep == 2'b10;
  assign load_keep = shift ? 2'b01 : c1_keep;
  assign load_head = shift ? {1'b0, c1_head[1]} : c1_head;
  assign load_ok   = shift ? {1'b0, c1_ok_now[1]} : c1_ok_now;
  assign load_open = load_head & ~load_ok;
  assign wait_open = c2_head & ~c2_ok_now;
  assign tail_move = c2_tail & (link_req_valid == 2'b00 | link_req_ready);

  always_comb begin
    send      = 1'b0;
    send_keep = load_keep;
    next_wait = c2_wait;
    next_tail = c2_tail;
    if (c1_advance) begin
      next_wait = load_open[0];
      next_tail = ~load_open[0] & load_open[1];
      send      = ~load_open[0];
      send_keep = load_open[1] ? 2'b01 : load_keep;
    end else if (c2_wait && !wait_open[0]) begin
      next_wait = 1'b0;
      next_tail = wait_open[1];
      send      = 1'b1;
      send_keep = wait_open[1] ? 2'b01 : c2_keep;
    end else if (tail_move) begin
      next_wait = 1'b1;
      next_tail = 1'b0;
    end
    if (lost || link_retrain)
      send = 1'b0;
    next_lost = (lost | link_retrain) & ~next_wait & ~next_tail & ~idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_req_valid <= 2'b00;
      c2_wait        <= 1'b0;
      c2_tail        <= 1'b0;
      lost           <= 1'b0;
    end else begin
      c2_wait <= next_wait;
      c2_tail <= next_tail;
      lost    <= next_lost;
      if (link_retrain)
        link_req_valid <= 2'b00;
      else if (send)
        link_req_valid <= send_keep;
      else if (link_req_ready)
        link_req_valid <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance) begin
      link_req_data[127:0]   <= shift ? c1_data[255:128] : c1_data[127:0];
      link_req_data[255:128] <= load_keep[1] ? c1_data[255:128] : 128'b0;
      c2_keep                <= load_keep;
      c2_head                <= load_head;
    end else if (tail_move) begin
      link_req_data[127:0]   <= link_req_data[255:128];
      c2_keep                <= 2'b01;
      c2_head                <= {1'b0, c2_head[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance)
      c2_ok <= load_ok;
    else if (tail_move)
      c2_ok <= {1'b0, c2_ok_now[1]};
    else
      c2_ok <= c2_ok_now;
  end

  // Flits sent since the last retrain; the link's write pointer counts the
  // same flits.
  always_ff @(posedge clk) begin
    if (!rst_n || link_retrain) begin
      sent <= '0;
    end else if (send) begin
      sent <= sent + 10'(flit_count(send_keep));
    end
  end

  assign settled = ~fly_valid;
  assign idle    = ~c0_valid & ~c1_valid & ~c2_wait & ~c2_tail & (link_req_valid == 2'b00) & ~fly_valid
                   & (owed == 4'd0);

endmodule
