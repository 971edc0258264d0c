// ==========================================================================
// rru_link.sv -- link partition top
// ==========================================================================

module rru_link #(
  parameter int CROSSING_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic [255:0] rx_data,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_valid,
  output logic [255:0] tx_data,

  input  logic [1:0]   req_valid,
  input  logic [255:0] req_data,
  output logic         req_ready,
  output logic [1:0]   rsp_valid,
  output logic [255:0] rsp_data,
  input  logic         rsp_stop,

  output logic         link_up,
  output logic         link_retrain,
  output logic [9:0]   link_wr_ptr,
  output logic [9:0]   link_ack_ptr,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Crossing depth
  // ==========================================================================

  // The rx FIFO's writer cannot wait and sees a freed slot only after both
  // synchronizers, so it needs six slots to take every word at line rate.
  // Any other depth instantiates a module that does not exist, which stops
  // elaboration in Verilator and in read_slang. An elaboration $error would
  // be a system task, and Verilator lets it pass as a warning under
  // -Wno-fatal.
  if (CROSSING_DEPTH != 6) begin : g_depth_refused
    rru_link_crossing_depth_not_supported u_refused ();
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each domain synchronizes its own reset and the resets of the domains it
  // shares a crossing with. A FIFO side is held while either is asserted.
  logic core_rst_sync;
  logic core_rx_rst_sync;
  logic core_tx_rst_sync;
  logic rx_rst_sync;
  logic rx_core_rst_sync;
  logic tx_rst_sync;
  logic tx_core_rst_sync;
  logic ring_rst_sync;

  rru_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_sync)
  );

  rru_reset_sync u_core_rx_reset (
    .clk         (core_clk),
    .rst_n_async (rx_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rx_rst_sync)
  );

  rru_reset_sync u_core_tx_reset (
    .clk         (core_clk),
    .rst_n_async (tx_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_tx_rst_sync)
  );

  rru_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .rst_n_async (rx_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rx_rst_sync)
  );

  rru_reset_sync u_rx_core_reset (
    .clk         (rx_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rx_core_rst_sync)
  );

  rru_reset_sync u_tx_reset (
    .clk         (tx_clk),
    .rst_n_async (tx_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (tx_rst_sync)
  );

  rru_reset_sync u_tx_core_reset (
    .clk         (tx_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (tx_core_rst_sync)
  );

  rru_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_rst_sync)
  );

  // The end of an rx or tx reset alone lost the words in its FIFO. The
  // receiver then enters the error state, and the transmit side replays.
  logic core_rx_rst_before;
  logic core_tx_rst_before;
  logic rx_lost;
  logic tx_lost;

  always_ff @(posedge core_clk) begin
    core_rx_rst_before <= core_rx_rst_sync;
    core_tx_rst_before <= core_tx_rst_sync;
  end

  assign rx_lost = core_rst_sync & core_rx_rst_sync & ~core_rx_rst_before;
  assign tx_lost = core_rst_sync & core_tx_rst_sync & ~core_tx_rst_before;

  logic rx_write_rst_n;
  logic rx_read_rst_n;
  logic tx_write_rst_n;
  logic tx_read_rst_n;

  assign rx_write_rst_n = rx_rst_sync & rx_core_rst_sync;
  assign rx_read_rst_n = core_rst_sync & core_rx_rst_sync;
  assign tx_write_rst_n = core_rst_sync & core_tx_rst_sync;
  assign tx_read_rst_n = tx_rst_sync & tx_core_rst_sync;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [1:0]   request_valid;
  logic [255:0] request_data;
  logic         stop_in;

  logic         rx_word_valid;
  logic [255:0] rx_word_data;
  logic         rx_word_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         rx_fifo_full;
  logic         replay_start_seen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         rx_word_empty;

  logic [1:0]   check_rsp_valid;
  logic [255:0] check_rsp_data;
  logic         ret_valid;
  logic [9:0]   ret_rrp;
  logic         ret_pair;
  logic [9:0]   ret_rrp_first;
  logic [7:0]   ret_rtc;
  logic         retry_req_valid;
  logic [9:0]   retry_req_rrp;
  logic         train_valid;
  logic         train_ack;
  logic         train_flag21;
  logic [1:0]   train_number;
  logic [1:0]   train_echo;
  logic         train_answer;
  logic         answer_done;
  logic [1:0]   own_number;
  logic [1:0]   peer_number;
  logic         rx_error;
  logic         error_event;
  logic [9:0]   own_rrp;
  logic [7:0]   own_rtc;

  logic         state_clear;
  logic         train_flag_sent;
  logic         stop_returns;
  logic         link_state_up;
  logic         link_clear;
  logic         replay_start;
  logic         replay_start_next;
  logic         marker_retry;
  logic [9:0]   ack;
  logic [7:0]   tokens;
  logic [1:0]   tokens_spent;
  logic [9:0]   wr;
  logic         train_request;
  logic         train_heard;
  logic         train_sent;
  logic         replay_active;
  logic [7:0]   replay_latency;
  logic         replay_event;
  logic         retrain_event;
  logic [7:0]   retry_limit;
  logic         retrain_cmd;

  logic         tx_fifo_full;
  logic         tx_fifo_write;
  logic [255:0] tx_fifo_data;
  logic [255:0] tx_word_data;
  logic         tx_word_empty;

  logic         bank0_enable;
  logic         bank0_write;
  logic [7:0]   bank0_addr;
  logic [127:0] bank0_wdata;
  logic [127:0] bank0_rdata;
  logic         bank1_enable;
  logic         bank1_write;
  logic [7:0]   bank1_addr;
  logic [127:0] bank1_wdata;
  logic [127:0] bank1_rdata;

  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [15:0]  access_wdata;
  logic         access_done;
  logic [15:0]  access_rdata;
  logic         access_error;

  // ==========================================================================
  // Boundary registers toward the top
  // ==========================================================================

  // The request register loads only while req_ready is high, so that a word
  // waiting for the pipeline is kept.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync) begin
      request_valid <= 2'b00;
    end else if (req_ready) begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_ready) begin
      request_data <= req_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync) begin
      stop_in <= 1'b0;
      rsp_valid <= 2'b00;
      link_up <= 1'b0;
      link_retrain <= 1'b0;
      link_wr_ptr <= '0;
      link_ack_ptr <= '0;
    end else begin
      stop_in <= rsp_stop;
      rsp_valid <= check_rsp_valid;
      link_up <= link_state_up;
      link_retrain <= ~link_state_up;
      link_wr_ptr <= wr;
      link_ack_ptr <= ack;
    end
  end

  always_ff @(posedge core_clk) begin
    if (check_rsp_valid != 2'b00) begin
      rsp_data <= check_rsp_data;
    end
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  // PHY input register
  // The pins are timed against the ungated rx_clk, so they land on one
  // register with a short tree instead of six clock-gated FIFO slots, each
  // of which would need the whole gated insertion as hold delay.
  logic         rx_in_valid;
  logic [255:0] rx_in_data;

  always_ff @(posedge rx_clk) begin
    if (!rx_write_rst_n) begin
      rx_in_valid <= 1'b0;
    end else begin
      rx_in_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_in_data <= rx_data;
  end

  rru_cdc_fifo #(
    .WIDTH (256),
    .DEPTH (CROSSING_DEPTH)
  ) u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_write_rst_n),
    .wr_en    (rx_in_valid),
    .wr_data  (rx_in_data),
    .wr_full  (rx_fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (rx_read_rst_n),
    .rd_en    (rx_word_take),
    .rd_data  (rx_word_data),
    .rd_empty (rx_word_empty)
  );

  assign rx_word_valid = ~rx_word_empty;

  rru_rx_check u_rx_check (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .word_valid        (rx_word_valid),
    .word_data         (rx_word_data),
    .word_take         (rx_word_take),
    .state_clear       (state_clear),
    .train_flag_sent   (train_flag_sent),
    .own_number        (own_number),
    .rx_lost           (rx_lost),
    .rsp_stop          (stop_returns),
    .rsp_valid         (check_rsp_valid),
    .rsp_data          (check_rsp_data),
    .ret_valid         (ret_valid),
    .ret_rrp           (ret_rrp),
    .ret_pair          (ret_pair),
    .ret_rrp_first     (ret_rrp_first),
    .ret_rtc           (ret_rtc),
    .retry_req_valid   (retry_req_valid),
    .retry_req_rrp     (retry_req_rrp),
    .replay_start_seen (replay_start_seen),
    .train_valid       (train_valid),
    .train_ack         (train_ack),
    .train_flag21      (train_flag21),
    .train_number      (train_number),
    .train_echo        (train_echo),
    .rx_error          (rx_error),
    .error_event       (error_event),
    .own_rrp           (own_rrp),
    .own_rtc           (own_rtc)
  );

  // ==========================================================================
  // Retry control
  // ==========================================================================

  rru_retry_ctrl u_retry_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .ret_valid         (ret_valid),
    .ret_rrp           (ret_rrp),
    .ret_pair          (ret_pair),
    .ret_rrp_first     (ret_rrp_first),
    .ret_rtc           (ret_rtc),
    .retry_req_valid   (retry_req_valid),
    .retry_req_rrp     (retry_req_rrp),
    .train_valid       (train_valid),
    .train_ack         (train_ack),
    .train_flag21      (train_flag21),
    .train_number_in   (train_number),
    .train_echo_in     (train_echo),
    .rx_error          (rx_error),
    .rsp_stop          (stop_in),
    .state_clear       (state_clear),
    .stop_returns      (stop_returns),
    .train_flag_sent   (train_flag_sent),
    .retry_limit       (retry_limit),
    .retrain_cmd       (retrain_cmd),
    .replay_event      (replay_event),
    .retrain_event     (retrain_event),
    .wr                (wr),
    .tokens_spent      (tokens_spent),
    .train_sent        (train_sent),
    .answer_done       (answer_done),
    .tx_lost           (tx_lost),
    .link_up           (link_state_up),
    .link_clear        (link_clear),
    .replay_start      (replay_start),
    .replay_start_next (replay_start_next),
    .marker_retry      (marker_retry),
    .ack               (ack),
    .tokens            (tokens),
    .train_request     (train_request),
    .train_heard       (train_heard),
    .train_answer      (train_answer),
    .own_number        (own_number),
    .peer_number       (peer_number)
  );

  // ==========================================================================
  // Transmit pipeline and retry buffer
  // ==========================================================================

  rru_tx_pipe u_tx_pipe (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .in_valid          (request_valid),
    .in_data           (request_data),
    .req_ready         (req_ready),
    .link_up           (link_state_up),
    .link_clear        (link_clear),
    .replay_start      (replay_start),
    .replay_start_next (replay_start_next),
    .marker_retry      (marker_retry),
    .ack               (ack),
    .tokens            (tokens),
    .tokens_spent      (tokens_spent),
    .wr                (wr),
    .train_request     (train_request),
    .train_heard       (train_heard),
    .train_answer      (train_answer),
    .train_number      (own_number),
    .train_echo        (peer_number),
    .train_sent        (train_sent),
    .answer_done       (answer_done),
    .own_rrp           (own_rrp),
    .own_rtc           (own_rtc),
    .replay_active     (replay_active),
    .replay_latency    (replay_latency),
    .fifo_full         (tx_fifo_full),
    .fifo_write        (tx_fifo_write),
    .fifo_data         (tx_fifo_data),
    .bank0_enable      (bank0_enable),
    .bank0_write       (bank0_write),
    .bank0_addr        (bank0_addr),
    .bank0_wdata       (bank0_wdata),
    .bank0_rdata       (bank0_rdata),
    .bank1_enable      (bank1_enable),
    .bank1_write       (bank1_write),
    .bank1_addr        (bank1_addr),
    .bank1_wdata       (bank1_wdata),
    .bank1_rdata       (bank1_rdata)
  );

  rru_sram_retry u_bank0 (
    .clk    (core_clk),
    .enable (bank0_enable),
    .write  (bank0_write),
    .addr   (bank0_addr),
    .wdata  (bank0_wdata),
    .rdata  (bank0_rdata)
  );

  rru_sram_retry u_bank1 (
    .clk    (core_clk),
    .enable (bank1_enable),
    .write  (bank1_write),
    .addr   (bank1_addr),
    .wdata  (bank1_wdata),
    .rdata  (bank1_rdata)
  );

  // ==========================================================================
  // Transmit crossing and PHY output registers
  // ==========================================================================

  rru_cdc_fifo #(
    .WIDTH (256),
    .DEPTH (CROSSING_DEPTH)
  ) u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (tx_write_rst_n),
    .wr_en    (tx_fifo_write),
    .wr_data  (tx_fifo_data),
    .wr_full  (tx_fifo_full),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_read_rst_n),
    .rd_en    (~tx_word_empty),
    .rd_data  (tx_word_data),
    .rd_empty (tx_word_empty)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_read_rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= ~tx_word_empty;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_word_empty) begin
      tx_data <= tx_word_data;
    end
  end

  // ==========================================================================
  // Register ring and link registers
  // ==========================================================================

  rru_ring_node u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  rru_link_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .link_up        (link_state_up),
    .retrain_active (~link_state_up),
    .replay_active  (replay_active),
    .rx_error       (rx_error),
    .error_event    (error_event),
    .replay_event   (replay_event),
    .retrain_event  (retrain_event),
    .tokens         (tokens),
    .wr_ptr         (wr),
    .ack_ptr        (ack),
    .replay_latency (replay_latency),
    .retry_limit    (retry_limit),
    .retrain_cmd    (retrain_cmd)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched by the flow.
  assign scan_out = 4'b0000;

endmodule
