// ==========================================================================
// rru_retry_ctrl.sv -- pointers, tokens, replay and retrain control
// ==========================================================================

module rru_retry_ctrl
  import rru_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Receive checker
  input  logic       ret_valid,
  input  logic [9:0] ret_rrp,
  input  logic       ret_pair,
  input  logic [9:0] ret_rrp_first,
  input  logic [7:0] ret_rtc,
  input  logic       retry_req_valid,
  input  logic [9:0] retry_req_rrp,
  input  logic       train_valid,
  input  logic       train_ack,
  input  logic       train_flag21,
  input  logic [1:0] train_number_in,
  input  logic [1:0] train_echo_in,
  input  logic       rx_error,
  input  logic       rsp_stop,
  output logic       state_clear,
  output logic       stop_returns,
  output logic       train_flag_sent,

  // Link registers
  input  logic [7:0] retry_limit,
  input  logic       retrain_cmd,
  output logic       replay_event,
  output logic       retrain_event,

  // Transmit pipeline
  input  logic [9:0] wr,
  input  logic [1:0] tokens_spent,
  input  logic       train_sent,
  input  logic       answer_done,
  input  logic       tx_lost,
  output logic       link_up,
  output logic       link_clear,
  output logic       replay_start,
  output logic       replay_start_next,
  output logic       marker_retry,
  output logic [9:0] ack,
  output logic [7:0] tokens,
  output logic       train_request,
  output logic       train_heard,
  output logic       train_answer,
  output logic [1:0] own_number,
  output logic [1:0] peer_number
);

  localparam logic [5:0] MARKER_PERIOD_LAST = 6'd63;
  localparam logic [3:0] TRAIN_PERIOD_LAST  = 4'd15;

  logic       ret_valid_q;
  logic [7:0] ret_rtc_q;
  logic       retry_req_q;
  logic       train_valid_q;
  logic       train_ack_q;
  logic       train_flag21_q;
  logic [1:0] train_number_q;
  logic [1:0] train_echo_q;
  logic       train_matches;
  logic       answer_due;
  logic [1:0] answers_owed;
  logic       reset_before;
  logic       rx_error_q;
  logic       rx_error_before;

  logic [9:0] pointer_in;
  logic       range_wraps;
  logic       above_ack;
  logic       below_wr;
  logic       range_test;
  logic       first_wraps;
  logic       first_above_ack;
  logic       first_below;
  logic       first_test;
  logic [9:0] pointer;
  logic       pointer_new;
  logic       pointer_valid;
  logic       in_range;
  logic [9:0] ack_next;
  logic       ack_take;
  logic       ack_moves;
  logic       range_fault;
  logic [7:0] rtc_seen;
  logic [7:0] token_gain;
  logic [8:0] token_sum;
  logic [7:0] retries;
  logic [7:0] retries_base;
  logic [5:0] marker_timer;
  logic       marker_due;
  logic       error_start;
  logic       retry_wanted;
  logic       replay_wanted;
  logic       limit_hit;
  logic       retrain_start;
  logic [3:0] train_timer;
  logic       final_now;
  logic       final_heard;
  logic [7:0] final_rtc;
  logic [7:0] first_tokens;
  logic       train_done;
  logic       train_restart;

  // ==========================================================================
  // Receive checker results and the returned pointer's range, registered
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      retry_req_q <= 1'b0;
      train_valid_q <= 1'b0;
      rx_error_q <= 1'b0;
      rx_error_before <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
      retry_req_q <= retry_req_valid;
      train_valid_q <= train_valid;
      rx_error_q <= rx_error;
      rx_error_before <= rx_error_q;
    end
  end

  always_ff @(posedge clk) begin
    ret_rtc_q <= ret_rtc;
    train_ack_q <= train_ack;
    train_flag21_q <= train_flag21;
    train_number_q <= train_number_in;
    train_echo_q <= train_echo_in;
  end

  // The rrp of the latest good packet of the cycle is the newest, so it is
  // preferred over the retry request's own.
  assign pointer_in = ret_valid ? ret_rrp : retry_req_rrp;

  // The range test runs a cycle ahead against the ack of the next cycle, as
  // three compares of a circular interval instead of two subtractions.
  assign range_wraps = ack_next > wr;
  assign above_ack = pointer_in >= ack_next;
  assign below_wr = pointer_in <= wr;
  assign range_test = range_wraps ? (above_ack | below_wr) : (above_ack & below_wr);

  // With two packets in a word, the first one's pointer must lie between
  // ack and the second one's.
  assign first_wraps = ack_next > ret_rrp;
  assign first_above_ack = ret_rrp_first >= ack_next;
  assign first_below = ret_rrp_first <= ret_rrp;
  assign first_test = first_wraps ? (first_above_ack | first_below) : (first_above_ack & first_below);

  always_ff @(posedge clk) begin
    pointer <= pointer_in;
    in_range <= range_test & (~(ret_valid & ret_pair) | first_test);
    pointer_new <= pointer_in != ack_next;
  end

  assign pointer_valid = link_up & (ret_valid_q | retry_req_q);
  assign ack_take = pointer_valid & in_range;
  assign ack_moves = ack_take & pointer_new;
  assign range_fault = pointer_valid & ~in_range;

  // ==========================================================================
  // Replay and retrain decisions
  // ==========================================================================

  assign error_start = rx_error_q & ~rx_error_before;
  assign marker_due = rx_error_q & (marker_timer == MARKER_PERIOD_LAST);
  assign retry_wanted = link_up & (error_start | marker_due | (retry_req_q & in_range));
  assign replay_wanted = retry_wanted | (link_up & (answer_done | tx_lost));
  assign retries_base = ack_moves ? 8'd0 : retries;

  // The replays after a TRAIN answer and after a tx reset count toward the
  // limit, but only a retry request that meets it starts a retrain.
  assign limit_hit = retry_wanted & (retries_base >= retry_limit);

  // While up, a TRAIN with a new retrain number or with flag 22 clear
  // starts a retrain. One with the recorded number and flags 21 and 22 set
  // shows that the far end missed the link's flag 22, and is answered with
  // a TRAIN and a replay. Its flag 22 counts only when it echoes the link's
  // own number.
  assign train_matches = train_echo_q == own_number;
  assign train_restart = link_up & train_valid_q & ((train_number_q != peer_number) | ~train_ack_q);
  assign answer_due = link_up & train_valid_q & (train_number_q == peer_number) & train_flag21_q & train_ack_q;
  assign retrain_start = retrain_cmd | train_restart | range_fault | limit_hit;
  assign replay_start_next = replay_wanted & ~retrain_start;

  // The retrain ends once a TRAIN with flag 22 has been received and one
  // has been sent, in either order.
  assign final_now = ~link_up & train_valid_q & train_ack_q & train_matches;
  assign train_done = ~link_up & (final_now | final_heard) & train_flag_sent;
  assign first_tokens = final_now ? ret_rtc_q : final_rtc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
      link_clear <= 1'b1;
      replay_start <= 1'b0;
      retrain_event <= 1'b0;
    end else begin
      link_clear <= retrain_start;
      replay_start <= replay_start_next;
      retrain_event <= retrain_start;
      if (retrain_start) begin
        link_up <= 1'b0;
      end else if (train_done) begin
        link_up <= 1'b1;
      end
    end
  end

  assign state_clear = link_clear;
  assign replay_event = replay_start;
  assign marker_retry = rx_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n || retrain_start) begin
      retries <= '0;
    end else begin
      retries <= retries_base + {7'd0, replay_start_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || retrain_start || replay_start_next || !rx_error_q) begin
      marker_timer <= '0;
    end else if (marker_timer != MARKER_PERIOD_LAST) begin
      marker_timer <= marker_timer + 6'd1;
    end
  end

  // ==========================================================================
  // Acknowledged pointer and tokens
  // ==========================================================================

  assign token_gain = ret_valid_q ? (ret_rtc_q - rtc_seen) : 8'd0;
  assign token_sum = {1'b0, tokens} - {7'd0, tokens_spent} + {1'b0, token_gain};

  // Cleared with wr, a cycle after the retrain starts
  always_comb begin
    ack_next = ack;
    if (link_clear) begin
      ack_next = '0;
    end else if (ack_take) begin
      ack_next = pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= '0;
    end else begin
      ack <= ack_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      tokens <= '0;
      rtc_seen <= '0;
    end else if (train_done) begin
      tokens <= first_tokens;
      rtc_seen <= first_tokens;
    end else if (link_up) begin
      tokens <= token_sum[8] ? 8'hFF : token_sum[7:0];
      if (ret_valid_q) begin
        rtc_seen <= ret_rtc_q;
      end
    end
  end

  // ==========================================================================
  // Retrain handshake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_heard <= 1'b0;
      train_flag_sent <= 1'b0;
      final_heard <= 1'b0;
    end else if (retrain_start) begin
      train_heard <= train_restart;
      train_flag_sent <= 1'b0;
      final_heard <= 1'b0;
    end else if (!link_up) begin
      if (train_valid_q && train_matches) begin
        train_heard <= 1'b1;
      end
      if (train_sent && train_heard) begin
        train_flag_sent <= 1'b1;
      end
      if (final_now) begin
        final_heard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_now) begin
      final_rtc <= ret_rtc_q;
    end
  end

  // Retrain numbers: the own one advances at every entry into retrain, and
  // the far end's is that of the last good TRAIN received. The own number
  // has no reset and also advances when a core reset ends, because the far
  // end takes a TRAIN of its recorded number as a late copy.
  always_ff @(posedge clk) begin
    reset_before <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (retrain_start || (rst_n && !reset_before)) begin
      own_number <= own_number + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_number <= 2'd0;
    end else if (train_valid_q) begin
      peer_number <= train_number_q;
    end
  end

  // Every late copy gets its own answer. An answer counts once it is in
  // the FIFO, so that one dropped by another replay is sent again.
  always_ff @(posedge clk) begin
    if (!rst_n || retrain_start) begin
      answers_owed <= 2'd0;
    end else if (answer_due && !answer_done && answers_owed != 2'd3) begin
      answers_owed <= answers_owed + 2'd1;
    end else if (!answer_due && answer_done) begin
      answers_owed <= answers_owed - 2'd1;
    end
  end

  assign train_answer = answers_owed != 2'd0;

  // A TRAIN word goes out at once on entry and then every 16 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || retrain_start) begin
      train_timer <= TRAIN_PERIOD_LAST;
    end else if (train_sent) begin
      train_timer <= '0;
    end else if (train_timer != TRAIN_PERIOD_LAST) begin
      train_timer <= train_timer + 4'd1;
    end
  end

  assign train_request = ~link_up & (train_timer == TRAIN_PERIOD_LAST);

  // ==========================================================================
  // Token return stop
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || retrain_start) begin
      stop_returns <= 1'b0;
    end else if (rsp_stop) begin
      stop_returns <= 1'b1;
    end
  end

endmodule
