// ==========================================================================
// rru_tx_pipe.sv -- transmit pipeline and replay path
// ==========================================================================

module rru_tx_pipe
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Request word
  input  logic [1:0]   in_valid,
  input  logic [255:0] in_data,
  output logic         req_ready,

  // Link control
  input  logic         link_up,
  input  logic         link_clear,
  input  logic         replay_start,
  input  logic         replay_start_next,
  input  logic         marker_retry,
  input  logic [9:0]   ack,
  input  logic [7:0]   tokens,
  output logic [1:0]   tokens_spent,
  output logic [9:0]   wr,
  input  logic         train_request,
  input  logic         train_heard,
  input  logic         train_answer,
  input  logic [1:0]   train_number,
  input  logic [1:0]   train_echo,
  output logic         train_sent,
  output logic         answer_done,
  input  logic [9:0]   own_rrp,
  input  logic [7:0]   own_rtc,
  output logic         replay_active,
  output logic [7:0]   replay_latency,

  // Transmit crossing FIFO
  input  logic         fifo_full,
  output logic         fifo_write,
  output logic [255:0] fifo_data,

  // Retry buffer banks
  output logic         bank0_enable,
  output logic         bank0_write,
  output logic [7:0]   bank0_addr,
  output logic [127:0] bank0_wdata,
  input  logic [127:0] bank0_rdata,
  output logic         bank1_enable,
  output logic         bank1_write,
  output logic [7:0]   bank1_addr,
  output logic [127:0] bank1_wdata,
  input  logic [127:0] bank1_rdata
);

  // ==========================================================================
  // CRC-32 as matrices over the flit bits
  // ==========================================================================

  // Row j of each matrix, bits j*N+N-1 to j*N, selects the input bits whose
  // XOR gives CRC bit j.
  // The rows are balanced XOR trees after synthesis, which the unrolled
  // bit-serial form does not guarantee.

  function automatic logic [32*128-1:0] flit_matrix();
    logic [31:0] column;
    flit_matrix = '0;
    for (int i = 0; i < 128; i++) begin
      column = crc_flit(128'd1 << i);
      for (int j = 0; j < 32; j++) begin
        flit_matrix[j*128 + i] = column[j];
      end
    end
  endfunction

  function automatic logic [32*32-1:0] shift_matrix(input int flits);
    logic [31:0] column;
    shift_matrix = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int k = 0; k < flits; k++) begin
        column = crc_shift128(column);
      end
      for (int j = 0; j < 32; j++) begin
        shift_matrix[j*32 + i] = column[j];
      end
    end
  endfunction

  localparam logic [32*128-1:0] FLIT_MATRIX     = flit_matrix();
  localparam logic [32*32-1:0]  SHIFT128_MATRIX = shift_matrix(1);
  localparam logic [32*32-1:0]  SHIFT256_MATRIX = shift_matrix(2);

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  typedef struct packed {
    logic [1:0] start;
    logic [1:0] last;
    logic [3:0] rem;
  } frame_t;

  function automatic logic [3:0] header_length(input logic [3:0] field);
    return (field == 4'd0) ? 4'd1 : field;
  endfunction

  // Flits still owed of the packet in progress, taken flit by flit
  function automatic frame_t frame_word(input logic [3:0] rem, input logic [1:0] valid,
                                        input logic [255:0] data);
    logic [1:0] start;
    logic [1:0] last;
    logic [3:0] left;
    logic [3:0] length;
    start = 2'b00;
    last = 2'b00;
    left = rem;
    for (int i = 0; i < 2; i++) begin
      if (valid[i]) begin
        start[i] = (left == 4'd0);
        length = start[i] ? header_length(data[128*i + HDR_LNG_LO +: 4]) : left;
        last[i] = (length == 4'd1);
        left = length - 4'd1;
      end
    end
    return {start, last, left};
  endfunction

  function automatic logic [127:0] flow_flit(input logic [5:0] cmd, input logic flag_a,
                                             input logic flag_b);
    logic [127:0] flit;
    flit = '0;
    flit[HDR_CMD_LO +: 6] = cmd;
    flit[HDR_LNG_LO +: 4] = 4'd1;
    flit[HDR_FLAG_A] = flag_a;
    flit[HDR_FLAG_B] = flag_b;
    return flit;
  endfunction

  // Tail of a stored flit: frp and seq, return fields and CRC zero
  function automatic logic [127:0] stamp_tail(input logic [127:0] flit, input logic [9:0] frp,
                                              input logic [2:0] seq);
    logic [127:0] result;
    result = flit;
    result[127:64] = '0;
    result[TAIL_FRP_LO +: 10] = frp;
    result[TAIL_SEQ_LO +: 3] = seq;
    return result;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic         word_fresh;
  logic [1:0]   wait_valid;
  logic [255:0] wait_data;
  logic [1:0]   wait_valid_next;
  logic         head_waiting;
  logic [1:0]   head_valid;
  logic [255:0] head_data;
  frame_t       head_frame;
  logic [3:0]   length0;
  logic [3:0]   length1;
  logic         cover0;
  logic         cover1;
  logic         go;
  logic [1:0]   word_valid;
  logic [1:0]   word_count;
  logic         word_all;
  logic [2:0]   seq;
  logic [2:0]   seq_flit1;
  logic [9:0]   frp_flit1;
  logic [3:0]   rem;
  logic [127:0] stamped0;
  logic [127:0] stamped1;
  logic [127:0] lane_first;
  logic         stamp;
  logic         lone_header;
  logic         hold;
  logic         flush;

  logic [9:0]   free;
  logic [16:0]  covered;
  logic         header_hold;
  logic         ready_next;

  logic         reading;
  logic         reading_next;
  logic [8:0]   words_left;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   span_less_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         span_odd;
  logic         first_read;
  logic         read_issue;
  logic         replay_busy;
  logic [7:0]   read_row0;
  logic [7:0]   read_row1;
  logic         step0;
  logic         step1;
  logic         read_done;
  logic         read_first;
  logic         read_null0;
  logic         read_swap;
  logic [255:0] read_word;

  logic [9:0]   returned_rrp;
  logic [7:0]   returned_rtc;
  logic [9:0]   sent_rrp;
  logic [7:0]   sent_rtc;
  logic         owed;
  logic         train_insert;
  logic         answer_insert;
  logic         answer_in_flight;
  logic         e2_next_answer;
  logic         e2_answer;
  logic         e3_answer;
  logic         e4_answer;
  logic         e5_answer;
  logic         skid_answer;
  logic         output_answer;
  logic [5:0]   idle_count;
  logic         keep_alive;
  logic         pret_insert;

  logic         e2_load;
  logic [255:0] e2_next_data;
  logic [1:0]   e2_next_valid;
  logic [1:0]   e2_next_start;
  logic [1:0]   e2_next_last;
  logic         e2_next_frame;
  logic         e2_next_first;
  logic         e2_next_shift;
  logic [255:0] e2_data;
  logic [1:0]   e2_valid;
  logic [1:0]   e2_start;
  logic [1:0]   e2_last;
  logic         e2_frame;
  logic         e2_first;
  logic         e2_shift;
  logic [1:0]   e2_lane_valid;
  logic [255:0] e2_lane_data;

  frame_t       replay_frame;
  logic [3:0]   replay_rem;
  logic [1:0]   e3_next_start;
  logic [1:0]   e3_next_last;
  logic [255:0] e3_next_data;
  logic [255:0] e3_data;
  logic [1:0]   e3_valid;
  logic [1:0]   e3_start;
  logic [1:0]   e3_last;
  logic         e3_first;

  logic [31:0]  term0;
  logic [31:0]  term1;
  logic [31:0]  term_word;
  logic [255:0] e4_data;
  logic [1:0]   e4_valid;
  logic [1:0]   e4_start;
  logic [1:0]   e4_last;
  logic         e4_first;
  logic [31:0]  e4_term0;
  logic [31:0]  e4_term1;
  logic [31:0]  e4_term_word;

  logic [31:0]  crc_value;
  logic [31:0]  crc_times128;
  logic [31:0]  crc_times256;
  logic [31:0]  crc0;
  logic [31:0]  crc1;
  logic [31:0]  crc_next;
  logic [255:0] e5_next_data;
  logic [255:0] e5_data;
  logic [1:0]   e5_valid;
  logic         e5_first;

  logic [255:0] skid_data;
  logic         skid_valid;
  logic         skid_first;
  logic         skid_next;
  logic         output_first;

  logic         latency_running;
  logic [7:0]   latency_count;

  // ==========================================================================
  // Input word and waiting word
  // ==========================================================================

  // The boundary register takes a word whenever req_ready is high, which is
  // decided a cycle before the word is seen. A word that cannot leave whole
  // is therefore moved into the waiting register, and req_ready stays low
  // while that register is in use.

  assign hold = skid_valid;
  assign flush = replay_start | link_clear;
  assign replay_busy = replay_start | reading | read_done;
  assign go = link_up & ~link_clear & ~replay_busy & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      word_fresh <= 1'b0;
    end else if (req_ready) begin
      word_fresh <= 1'b1;
    end else if (!head_waiting) begin
      word_fresh <= 1'b0;
    end
  end

  assign head_waiting = wait_valid != 2'b00;

  always_comb begin
    if (head_waiting) begin
      head_valid = wait_valid;
      head_data = wait_data;
    end else begin
      head_valid = word_fresh ? in_valid : 2'b00;
      head_data = in_data;
    end
  end

  // ==========================================================================
  // Token and room check at each header
  // ==========================================================================

  // A header leaves only when tokens and free slots cover its whole packet,
  // and a header in flit 1 also the flit ahead of it. Every count is
  // compared from the registers alone, so the header only selects a result.
  assign free = 10'd512 - (wr - ack);

  always_comb begin
    for (int k = 0; k < 17; k++) begin
      covered[k] = (tokens >= 8'(k)) & (free >= 10'(k));
    end
  end

  assign head_frame = frame_word(rem, head_valid, head_data);
  assign length0 = header_length(head_data[HDR_LNG_LO +: 4]);
  assign length1 = header_length(head_data[128 + HDR_LNG_LO +: 4]);

  // Headers also wait while a TRAIN answer is due, so that it finds a gap
  // between packets.
  assign header_hold = train_answer;
  assign cover0 = ~head_frame.start[0] | (covered[{1'b0, length0}] & ~header_hold);
  assign cover1 = ~head_frame.start[1] | (covered[{1'b0, length1} + {4'd0, head_valid[0]}] & ~header_hold);

  assign word_valid[0] = go & head_valid[0] & cover0;
  assign word_valid[1] = go & head_valid[1] & cover1 & (word_valid[0] | ~head_valid[0]);
  assign word_count = {1'b0, word_valid[0]} + {1'b0, word_valid[1]};
  assign word_all = word_valid == head_valid;
  assign stamp = word_valid != 2'b00;

  // A header alone in flit 0 whose packet goes on in the next word leaves
  // in flit 1 behind a NULL, because a NULL may not stand inside a packet.
  assign lone_header = (head_valid == 2'b01) & head_frame.start[0] & ~head_frame.last[0];

  // Flits that stay go to, or remain in, the waiting register
  assign wait_valid_next = head_valid & ~word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      wait_valid <= 2'b00;
    end else begin
      wait_valid <= wait_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_waiting) begin
      wait_data <= in_data;
    end
  end

  // ==========================================================================
  // Stamping
  // ==========================================================================

  assign seq_flit1 = seq + {2'd0, word_valid[0] & head_frame.last[0]};
  assign frp_flit1 = wr + (word_valid[0] ? 10'd2 : 10'd1);

  always_comb begin
    stamped0 = head_data[127:0];
    stamped1 = head_data[255:128];
    if (head_frame.last[0]) begin
      stamped0 = stamp_tail(head_data[127:0], wr + 10'd1, seq);
    end
    if (head_frame.last[1]) begin
      stamped1 = stamp_tail(head_data[255:128], frp_flit1, seq_flit1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      wr <= '0;
      rem <= '0;
      seq <= '0;
    end else if (stamp) begin
      wr <= wr + {8'd0, word_count};
      rem <= word_all ? head_frame.rem : 4'd0;
      seq <= seq_flit1 + {2'd0, word_valid[1] & head_frame.last[1]};
    end
  end

  assign tokens_spent = word_count;

  // ==========================================================================
  // Request ready
  // ==========================================================================

  assign ready_next = link_up & ~link_clear & ~replay_start_next & ~reading_next & ~read_issue
                    & ~skid_next & (wait_valid_next == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Replay read
  // ==========================================================================

  // Words of a replay pair the slots so that the last word ends at wr. An odd
  // span therefore starts with a NULL flit 0, which lies between packets, and
  // normal words continue without a gap in the packet at wr.
  assign span_odd = ack[0] ^ wr[0];
  assign span_less_one = wr + ~ack;
  assign first_read = replay_start & ~link_clear & (ack != wr);
  assign read_issue = first_read | (reading & ~replay_start & ~link_clear & ~skid_next);

  always_comb begin
    reading_next = reading;
    if (link_clear) begin
      reading_next = 1'b0;
    end else if (replay_start) begin
      reading_next = (ack != wr) & (span_less_one[9:1] != 9'd0);
    end else if (read_issue) begin
      reading_next = (words_left != 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= reading_next;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      words_left <= span_less_one[9:1];
    end else if (read_issue) begin
      words_left <= words_left - 9'd1;
    end
  end

  // Bank address pins: a register or an increment of one, then a mux
  always_comb begin
    if (replay_start) begin
      bank0_addr = ack[8:1] + {7'd0, ack[0]};
      bank1_addr = ack[8:1];
    end else if (reading) begin
      bank0_addr = read_row0;
      bank1_addr = read_row1;
    end else begin
      bank0_addr = wr[8:1] + {7'd0, wr[0]};
      bank1_addr = wr[8:1];
    end
  end

  // The bank of flit 0 in the first word of an odd span is not read, so its
  // row does not advance.
  assign step0 = ~(replay_start & span_odd & ~wr[0]);
  assign step1 = ~(replay_start & span_odd & wr[0]);

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_row0 <= bank0_addr + {7'd0, step0};
      read_row1 <= bank1_addr + {7'd0, step1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_first <= first_read;
      read_null0 <= first_read & span_odd;
    end
    if (replay_start) begin
      read_swap <= wr[0];
    end
  end

  // Retry buffer pins
  // The first flit that leaves goes to slot wr, a second one to wr + 1
  assign lane_first = word_valid[0] ? stamped0 : stamped1;
  assign bank0_write = wr[0] ? (word_valid[0] & word_valid[1]) : stamp;
  assign bank1_write = wr[0] ? stamp : (word_valid[0] & word_valid[1]);
  assign bank0_enable = bank0_write | read_issue;
  assign bank1_enable = bank1_write | read_issue;
  assign bank0_wdata = wr[0] ? stamped1 : lane_first;
  assign bank1_wdata = wr[0] ? lane_first : stamped1;

  assign read_word = read_swap ? {bank0_rdata, bank1_rdata} : {bank1_rdata, bank0_rdata};

  // ==========================================================================
  // Flow packets
  // ==========================================================================

  always_ff @(posedge clk) begin
    returned_rrp <= own_rrp;
    returned_rtc <= own_rtc;
  end

  assign owed = (returned_rrp != sent_rrp) | (returned_rtc != sent_rtc);
  // A TRAIN goes every 16 cycles in retrain, and once as the answer to a
  // TRAIN of the recorded number while up, between packets
  assign answer_insert = link_up & ~link_clear & train_answer & ~answer_in_flight & ~replay_busy & ~hold
                       & ~stamp & (rem == 4'd0) & (e2_valid == 2'b00);

  // One answer at a time: the replay after it drops the stages behind E1
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear || replay_start) begin
      answer_in_flight <= 1'b0;
    end else if (answer_insert) begin
      answer_in_flight <= 1'b1;
    end
  end
  assign train_insert = (~link_up & ~link_clear & train_request & ~hold) | answer_insert;
  assign train_sent = train_insert;

  // Keep-alive after 32 cycles without a FIFO write
  // Without it a receiver that waits for the flits of a packet whose length
  // field was hit on the line would wait on a quiet link for ever. The count
  // also restarts at the insertion, so that one PRET on its way to the FIFO
  // is not followed by more.
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear || fifo_write || pret_insert) begin
      idle_count <= '0;
    end else if (!idle_count[5]) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  assign keep_alive = idle_count[5];

  // A PRET goes only between packets of the top. A word in E2 carries the
  // returns at E3 if it holds a tail, so a PRET waits one cycle behind it.
  assign pret_insert = link_up & ~link_clear & ~replay_busy & ~hold & ~stamp & (rem == 4'd0)
                     & (owed | keep_alive) & (e2_valid == 2'b00);

  // ==========================================================================
  // E2: stamped, replayed or flow word
  // ==========================================================================

  always_comb begin
    e2_next_data = '0;
    e2_next_valid = 2'b00;
    e2_next_start = 2'b00;
    e2_next_last = 2'b00;
    e2_next_frame = 1'b0;
    e2_next_first = 1'b0;
    e2_next_answer = 1'b0;
    e2_next_shift = 1'b0;
    if (replay_start) begin
      e2_next_data[127:0] = flow_flit(CMD_IRTRY, marker_retry, 1'b1);
      e2_next_valid = 2'b01;
      e2_next_start = 2'b01;
      e2_next_last = 2'b01;
    end else if (read_done) begin
      e2_next_data = read_word;
      e2_next_valid = {1'b1, ~read_null0};
      e2_next_frame = 1'b1;
      e2_next_first = read_first;
    end else if (stamp) begin
      e2_next_data = {stamped1, stamped0};
      e2_next_valid = word_valid;
      e2_next_start = head_frame.start & word_valid;
      e2_next_last = head_frame.last & word_valid;
      e2_next_shift = lone_header;
    end else if (train_insert) begin
      e2_next_data[127:0] = flow_flit(CMD_TRAIN, ~link_up, train_heard | link_up);
      e2_next_data[24:23] = train_number;
      e2_next_data[26:25] = train_echo;
      e2_next_answer = link_up;
      e2_next_valid = 2'b01;
      e2_next_start = 2'b01;
      e2_next_last = 2'b01;
    end else if (pret_insert) begin
      e2_next_data[127:0] = flow_flit(CMD_PRET, 1'b0, 1'b0);
      e2_next_data[TAIL_FRP_LO +: 10] = wr;
      e2_next_valid = 2'b01;
      e2_next_start = 2'b01;
      e2_next_last = 2'b01;
    end
  end

  assign e2_load = replay_start | ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      e2_valid <= 2'b00;
      e2_shift <= 1'b0;
    end else if (e2_load) begin
      e2_valid <= e2_next_valid;
      e2_shift <= e2_next_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_load) begin
      e2_data <= e2_next_data;
      e2_start <= e2_next_start;
      e2_last <= e2_next_last;
      e2_frame <= e2_next_frame;
      e2_first <= e2_next_first;
      e2_answer <= e2_next_answer;
    end
  end

  // ==========================================================================
  // E3: framing of replayed words, rrp and rtc
  // ==========================================================================

  assign replay_frame = frame_word(replay_rem, e2_valid, e2_data);

  // Lone header moved into flit 1
  assign e2_lane_valid = e2_shift ? 2'b10 : e2_valid;
  assign e2_lane_data = e2_shift ? {e2_data[127:0], 128'd0} : e2_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      replay_rem <= '0;
    end else if (!hold && e2_frame && e2_valid != 2'b00) begin
      replay_rem <= replay_frame.rem;
    end
  end

  assign e3_next_start = e2_frame ? replay_frame.start : (e2_shift ? 2'b10 : e2_start);
  assign e3_next_last = e2_frame ? replay_frame.last : e2_last;

  always_comb begin
    e3_next_data = e2_lane_data;
    for (int i = 0; i < 2; i++) begin
      if (!e2_lane_valid[i]) begin
        e3_next_data[128*i +: 128] = '0;
      end else if (e3_next_last[i]) begin
        e3_next_data[128*i + TAIL_RRP_LO +: 10] = returned_rrp;
        e3_next_data[128*i + TAIL_RTC_LO +: 8] = returned_rtc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      sent_rrp <= '0;
      sent_rtc <= '0;
    end else if (!hold && (e2_lane_valid & e3_next_last) != 2'b00) begin
      sent_rrp <= returned_rrp;
      sent_rtc <= returned_rtc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e3_valid <= 2'b00;
    end else if (!hold) begin
      e3_valid <= e2_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      e3_data <= e3_next_data;
      e3_start <= e3_next_start;
      e3_last <= e3_next_last;
      e3_first <= e2_first;
      e3_answer <= e2_answer;
    end
  end

  // ==========================================================================
  // E4: CRC terms per flit and per word
  // ==========================================================================

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      term0[j] = ^(e3_data[127:0] & FLIT_MATRIX[j*128 +: 128]);
      term1[j] = ^(e3_data[255:128] & FLIT_MATRIX[j*128 +: 128]);
    end
  end

  // The word term reuses the flit 0 term, which costs depth but saves a
  // second 256-bit XOR matrix.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      term_word[j] = ^(term0 & SHIFT128_MATRIX[j*32 +: 32]) ^ term1[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e4_valid <= 2'b00;
    end else if (!hold) begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      e4_data <= e3_data;
      e4_start <= e3_start;
      e4_last <= e3_last;
      e4_first <= e3_first;
      e4_answer <= e3_answer;
      e4_term0 <= term0;
      e4_term1 <= term1;
      e4_term_word <= term_word;
    end
  end

  // ==========================================================================
  // E5: fold with the running packet value, CRC insertion
  // ==========================================================================

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_times128[j] = ^(crc_value & SHIFT128_MATRIX[j*32 +: 32]);
      crc_times256[j] = ^(crc_value & SHIFT256_MATRIX[j*32 +: 32]);
    end
  end

  always_comb begin
    crc0 = e4_start[0] ? e4_term0 : (crc_times128 ^ e4_term0);
    if (e4_start[1]) begin
      crc1 = e4_term1;
    end else if (!e4_valid[0]) begin
      crc1 = crc_times128 ^ e4_term1;
    end else if (e4_start[0]) begin
      crc1 = e4_term_word;
    end else begin
      crc1 = crc_times256 ^ e4_term_word;
    end
  end

  always_comb begin
    crc_next = crc_value;
    if (e4_valid[1]) begin
      crc_next = crc1;
    end else if (e4_valid[0]) begin
      crc_next = crc0;
    end
  end

  always_comb begin
    e5_next_data = e4_data;
    if (e4_valid[0] && e4_last[0]) begin
      e5_next_data[TAIL_CRC_LO +: 32] = crc0;
    end
    if (e4_valid[1] && e4_last[1]) begin
      e5_next_data[128 + TAIL_CRC_LO +: 32] = crc1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      crc_value <= '0;
    end else if (!hold) begin
      crc_value <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e5_valid <= 2'b00;
    end else if (!hold) begin
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      e5_data <= e5_next_data;
      e5_first <= e4_first;
      e5_answer <= e4_answer;
    end
  end

  // ==========================================================================
  // Skid register and FIFO write
  // ==========================================================================

  // The FIFO full flag steers only the skid register, the read issue and
  // req_ready. The stages before it hold on the registered skid_valid.
  always_comb begin
    if (flush) begin
      skid_next = 1'b0;
    end else if (skid_valid) begin
      skid_next = fifo_full;
    end else begin
      skid_next = (e5_valid != 2'b00) & fifo_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= e5_data;
      skid_first <= e5_first;
      skid_answer <= e5_answer;
    end
  end

  assign fifo_write = ~flush & ~fifo_full & (skid_valid | (e5_valid != 2'b00));
  assign fifo_data = skid_valid ? skid_data : e5_data;
  assign output_first = skid_valid ? skid_first : e5_first;
  assign output_answer = skid_valid ? skid_answer : e5_answer;

  // The replay that follows a TRAIN answer starts once the answer is in
  // the FIFO, because the replay start drops the words behind E1.
  assign answer_done = fifo_write & output_answer;

  // ==========================================================================
  // Replay latency
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      latency_running <= 1'b0;
    end else if (replay_start) begin
      latency_running <= 1'b1;
    end else if (fifo_write && output_first) begin
      latency_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      latency_count <= 8'd1;
    end else if (latency_running && latency_count != 8'hFF) begin
      latency_count <= latency_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_latency <= '0;
    end else if (latency_running && fifo_write && output_first) begin
      replay_latency <= (latency_count == 8'hFF) ? 8'hFF : latency_count + 8'd1;
    end
  end

  assign replay_active = replay_busy;

endmodule
