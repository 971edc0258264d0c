// ==========================================================================
// rru_link_tb.sv -- link partition bench against the far-end model
// ==========================================================================

`timescale 1ns/1ps

module rru_link_tb;

  import rru_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int LINK_HOP = 0;

  localparam int REG_LINK_CTRL      = 8'h00;
  localparam int REG_LINK_STATUS    = 8'h01;
  localparam int REG_CRC_ERRORS     = 8'h02;
  localparam int REG_RETRY_COUNT    = 8'h03;
  localparam int REG_RETRAIN_COUNT  = 8'h04;
  localparam int REG_TOKENS         = 8'h05;
  localparam int REG_WR_PTR         = 8'h06;
  localparam int REG_ACK_PTR        = 8'h07;
  localparam int REG_REPLAY_LATENCY = 8'h08;

  localparam int REPLAY_BOUND = REPLAY_BOUND_CYCLES;
  localparam int REPLAY_STAGES = 6;
  localparam int CROSSING_DEPTH = 6;

  // Marker bound at the tx port, from the word that asks for the replay
  // leaving the far end: one rx cycle onto the port, the rx pointer through
  // two synchronizer stages and a phase (3 core cycles), the checker's hold
  // of five words and its decision stages (12 core cycles allowed, as the
  // depth is not specified), E0 to E5 (6 core cycles), and the tx FIFO
  // emptying a full queue ahead of the marker, its pointer synchronizers and
  // the output register (depth plus 4 tx cycles).
  localparam int CHECK_CYCLES = 12;

  string  test = "workload";
  int     seed = 1;
  real    core_period = 1.0;
  real    rx_period = 1.28;
  real    tx_period = 1.28;
  real    ring_period = 10.0;
  real    rx_phase;
  real    tx_phase;
  real    timeout_us = 60.0;
  real    marker_bound_ns;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic         core_clk = 0;
  logic         rx_clk = 0;
  logic         tx_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 0;
  logic         rx_rst_n = 0;
  logic         tx_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         far_rst_n = 0;

  logic         rx_valid;
  logic [255:0] rx_data;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic [1:0]   req_valid = '0;
  logic [255:0] req_data = '0;
  logic         req_ready;
  logic [1:0]   rsp_valid;
  logic [255:0] rsp_data;
  logic         rsp_stop = 0;
  logic         link_up;
  logic         link_retrain;
  logic [9:0]   link_wr_ptr;
  logic [9:0]   link_ack_ptr;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  rru_link dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_rst_n),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_stop     (rsp_stop),
    .link_up      (link_up),
    .link_retrain (link_retrain),
    .link_wr_ptr  (link_wr_ptr),
    .link_ack_ptr (link_ack_ptr),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rru_far_end #(.LINK(0)) u_far (
    .tx_clk   (tx_clk),
    .tx_valid (tx_valid),
    .tx_data  (tx_data),
    .rx_clk   (rx_clk),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .rst_n    (far_rst_n)
  );

  rru_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("rx_period_ns=%f", rx_period));
    void'($value$plusargs("tx_period_ns=%f", tx_period));
    void'($value$plusargs("rx_phase_ns=%f", rx_phase));
    void'($value$plusargs("tx_phase_ns=%f", tx_phase));
    if (test == "retrain")
      timeout_us = 150.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($urandom(seed));
    marker_bound_ns = rx_period + (3 + CHECK_CYCLES + 6) * core_period + (CROSSING_DEPTH + 4) * tx_period;
  end

  initial begin
    #0.001;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(0.001 + rx_phase);
    forever #(rx_period / 2) rx_clk = ~rx_clk;
  end

  initial begin
    #(0.001 + tx_phase);
    forever #(tx_period / 2) tx_clk = ~tx_clk;
  end

  initial begin
    #0.001;
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  rru_ref_model model = new();
  int           errors;
  longint       core_cycle;
  bit           in_reset = 1;
  int           reset_cycles;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // Waits for a condition, polled each core cycle, failing after a limit
  `define WAIT_FOR(cond, limit, text) \
    begin \
      longint wait_start = core_cycle; \
      while (!(cond)) begin \
        @(posedge core_clk); \
        if (core_cycle - wait_start > (limit)) begin \
          fail($sformatf("timeout waiting for %s", text)); \
          break; \
        end \
      end \
    end

  // ==========================================================================
  // Request stream (the bench stands in for the top)
  // ==========================================================================

  typedef enum int {MIX_ALTERNATE, MIX_RANDOM, MIX_POSTED, MIX_READS, MIX_WRITES} mix_t;

  flit_q_t pending [$];
  int      position;
  bit      generate_on;
  mix_t    mix = MIX_ALTERNATE;
  bit      full_size = 1;
  int      generate_left = -1;
  int      block_count = 64;
  bit      alternate_read;
  bit      tag_busy [256];
  int      tags_in_use;
  longint  sent_flits;
  longint  ack_total;
  logic [9:0] ack_seen;
  int      requests_issued;
  int      responses_checked;
  int      salt;
  bit      word_forms;
  bit      lone_words;
  int      lines_max = 8;
  int      pause_percent;
  int      form;
  int      open_stall;

  function automatic int free_tag();
    int start = $urandom_range(255);
    for (int i = 0; i < 256; i++)
      if (!tag_busy[(start + i) & 255])
        return (start + i) & 255;
    return -1;
  endfunction

  function automatic logic [33:0] block_address();
    return 34'h1_0000_0000 + 34'($urandom_range(block_count - 1)) * 34'd128 + 34'h0_0040_0000;
  endfunction

  function automatic flit_q_t new_request(logic [5:0] kind, int lines, int tag, logic [33:0] addr);
    line_q_t data;
    salt++;
    if (kind == CMD_RD)
      return make_read(11'(tag), addr, lines);
    for (int i = 0; i < lines; i++)
      data.push_back(pattern_line(addr[33:4] + 30'(i), salt));
    return make_write(11'(tag), addr, data, kind == CMD_PWR);
  endfunction

  // Queues one request, or nothing when no tag is free
  function automatic bit push_request(logic [5:0] kind, int lines, logic [33:0] addr);
    int tag = free_tag();
    if (tag < 0)
      return 0;
    if (kind != CMD_PWR) begin
      tag_busy[tag] = 1;
      tags_in_use++;
    end
    pending.push_back(new_request(kind, lines, tag, addr));
    return 1;
  endfunction

  function automatic void generate_requests();
    logic [5:0] kind;
    int         lines;
    while (generate_on && generate_left != 0 && pending.size() < 3) begin
      int pick = $urandom_range(99);
      case (mix)
        MIX_ALTERNATE: begin
          alternate_read = !alternate_read;
          kind = alternate_read ? CMD_RD : CMD_WR;
        end
        MIX_POSTED:  kind = CMD_PWR;
        MIX_READS:   kind = CMD_RD;
        MIX_WRITES:  kind = CMD_WR;
        default:     kind = pick < 45 ? CMD_RD : (pick < 75 ? CMD_WR : CMD_PWR);
      endcase
      lines = full_size ? 8 : $urandom_range(1, lines_max);
      if (!push_request(kind, lines, block_address()))
        break;
      if (generate_left > 0)
        generate_left--;
    end
  endfunction

  // Word offered from the queue, packets back to back. With word_forms set
  // a word may instead hold a header alone in either flit or a packet's last
  // flit alone, and a packet may pause between its flits. With lone_words
  // set every header and every last flit goes alone in flit 0.
  function automatic void offer(output logic [1:0] valid, output logic [255:0] data);
    bit last;
    valid = '0;
    data  = '0;
    if (pending.size() == 0)
      return;
    last = position + 1 == pending[0].size();
    if (position > 0 && open_stall > 0) begin
      open_stall--;
      return;
    end
    if (word_forms) begin
      if (position > 0 && form < pause_percent)
        return;
      if (position == 0 && form >= 60 && form < 75) begin
        data[255:128] = pending[0][0];
        valid         = 2'b10;
        return;
      end
      if ((position == 0 || last) && form >= 75 && form < 90) begin
        data[127:0] = pending[0][position];
        valid       = 2'b01;
        return;
      end
    end
    data[127:0] = pending[0][position];
    valid       = 2'b01;
    if (lone_words && (position == 0 || last))
      return;
    if (position + 1 < pending[0].size()) begin
      data[255:128] = pending[0][position + 1];
      valid         = 2'b11;
    end else if (pending.size() > 1) begin
      data[255:128] = pending[1][0];
      valid         = 2'b11;
    end
  endfunction

  function automatic void take_flit();
    if (position == 0) begin
      string text;
      longint end_pointer = sent_flits + pending[0].size();
      text = model.issue(pending[0], is_posted(hdr_cmd(pending[0][0])) ? end_pointer : -1);
      if (text != "")
        fail(text);
      requests_issued++;
    end
    sent_flits++;
    position++;
    if (position == pending[0].size()) begin
      void'(pending.pop_front());
      position = 0;
    end
  endfunction

  // Rest of a packet in progress is dropped when the link leaves service,
  // and unsent packets give back their tags.
  int      cut_packets;

  function automatic void drop_pending();
    if (position > 0) begin
      cut_packets++;
      void'(pending.pop_front());
      position = 0;
    end
    foreach (pending[i]) begin
      int tag = int'(hdr_tag(pending[i][0])) & 255;
      if (!is_posted(hdr_cmd(pending[i][0])) && tag_busy[tag]) begin
        tag_busy[tag] = 0;
        tags_in_use--;
      end
    end
    pending.delete();
  endfunction

  // ==========================================================================
  // Core-side driver and monitors
  // ==========================================================================

  flit_q_t rsp_frame;
  longint  rsp_flits;
  int      markers_at_retrain;
  bit      was_up;
  bit      was_retrain;
  int      retrain_rises;
  int      up_rises;

  function automatic void check_response(flit_q_t p);
    string text;
    bit    matched = 0;
    while (u_far.sent_log.size() > 0) begin
      bit same = u_far.sent_log[0].flits.size() == p.size();
      if (same)
        foreach (p[i])
          if (mask_tail(p[i], i == p.size() - 1) != u_far.sent_log[0].flits[i])
            same = 0;
      if (same) begin
        void'(u_far.sent_log.pop_front());
        matched = 1;
        break;
      end
      if (u_far.sent_log[0].epoch < u_far.retrains) begin
        void'(u_far.sent_log.pop_front());
        continue;
      end
      break;
    end
    if (!matched)
      fail($sformatf("response %s is not the next packet the far end sent", packet_text(p)));
    text = model.check_response(p);
    if (text != "") begin
      fail(text);
      return;
    end
    responses_checked++;
    if (tag_busy[int'(hdr_tag(p[0])) & 255]) begin
      tag_busy[int'(hdr_tag(p[0])) & 255] = 0;
      tags_in_use--;
    end
  endfunction

  function automatic void receive_flit(flit_t f);
    if (rsp_frame.size() == 0 && !is_response(hdr_cmd(f))) begin
      fail($sformatf("rsp flit %032h does not start a response", f));
      return;
    end
    rsp_frame.push_back(f);
    if (rsp_frame.size() == hdr_lng(rsp_frame[0])) begin
      check_response(rsp_frame);
      rsp_frame.delete();
    end
  endfunction

  // Lost requests give their tags back once the link is up again. Tags of
  // requests still waiting in the queue stay taken.
  function automatic void release_lost();
    bit queued [256];
    void'(model.forget_lost(0));
    foreach (pending[i])
      queued[int'(hdr_tag(pending[i][0])) & 255] = 1;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && !queued[t] && !model.outstanding(11'(t))) begin
        tag_busy[t] = 0;
        tags_in_use--;
      end
  endfunction

  int release_cycles;

  always @(posedge core_clk) begin
    logic [1:0]   valid;
    logic [255:0] data;
    core_cycle++;

    // The release passes a two-stage synchronizer before req_ready can rise
    if (core_rst_n && release_cycles < 3) begin
      release_cycles++;
      if (req_ready === 1'b1)
        fail($sformatf("req_ready high %0d core cycles after the core reset ends", release_cycles));
    end

    if (!core_rst_n) begin
      in_reset = 1;
      release_cycles = 0;
      reset_cycles++;
      rsp_frame.delete();
      if (req_ready === 1'b1 && reset_cycles > 2)
        fail("req_ready high in core reset");
      if (rsp_valid !== '0 && reset_cycles > 2)
        fail("rsp_valid high in core reset");
    end else begin
      reset_cycles = 0;
      // accepted word
      if (req_valid != '0 && req_ready === 1'b1 && !in_reset) begin
        take_flit();
        if (req_valid == 2'b11)
          take_flit();
      end

      // responses
      if (!in_reset) begin
        rsp_flits += rsp_valid[0] + rsp_valid[1];
        if (rsp_valid[0])
          receive_flit(rsp_data[127:0]);
        if (rsp_valid[1])
          receive_flit(rsp_data[255:128]);
      end

      // link state
      if (link_retrain && !was_retrain) begin
        retrain_rises++;
        markers_at_retrain = u_far.markers;
        model.retrain(0);
        drop_pending();
      end
      if (link_up && !was_up) begin
        up_rises++;
        release_lost();
        sent_flits = 0;
        ack_total  = 0;
        ack_seen   = link_ack_ptr;
      end
      if (link_up && link_retrain)
        fail("link_up and link_retrain both high");
      if (link_up) begin
        ack_total += longint'((link_ack_ptr - ack_seen) & 10'h3FF);
        ack_seen   = link_ack_ptr;
        model.acknowledge(0, ack_total);
        if (((link_wr_ptr - link_ack_ptr) & 10'h3FF) > 10'd512)
          fail($sformatf("retry buffer holds %0d flits", (link_wr_ptr - link_ack_ptr) & 10'h3FF));
      end
      was_up      = link_up;
      was_retrain = link_retrain;
      in_reset    = 0;

      // next word, its form kept until it is taken
      if (word_forms && (req_valid == '0 || req_ready === 1'b1))
        form = $urandom_range(99);
      generate_requests();
      offer(valid, data);
      req_valid <= valid;
      req_data  <= valid == '0 ? '0 : data;
    end
  end

  // ==========================================================================
  // Receive crossing occupancy
  // ==========================================================================

  // A model of the rx FIFO's pointers after section 3.7, run on the bench's
  // own clock edges: the PHY input register, a write at every rx_clk edge,
  // a read at every core_clk edge once the write pointer has passed two
  // stages, and a full flag from two stages of the read pointer. It gives
  // the words held and the words that the writer counts.
  longint rx_written = 0;
  longint rx_read = 0;
  longint rx_read_sync [2] = '{0, 0};
  longint rx_written_sync [2] = '{0, 0};
  bit     rx_in_model = 0;
  int     rx_held_max = 0;
  int     rx_counted_max = 0;

  always @(posedge rx_clk) begin
    if (!rx_rst_n || !core_rst_n) begin
      rx_written = rx_read;
      rx_read_sync[0] = rx_read;
      rx_read_sync[1] = rx_read;
      rx_in_model = 0;
    end else begin
      int counted;
      counted = int'(rx_written - rx_read_sync[1]);
      if (rx_in_model) begin
        if (counted > rx_counted_max) rx_counted_max = counted;
        if (counted >= CROSSING_DEPTH)
          fail($sformatf("rx FIFO model full: %0d words counted by the writer", counted));
        else
          rx_written++;
      end
      rx_read_sync[1] = rx_read_sync[0];
      rx_read_sync[0] = rx_read;
      rx_in_model = rx_valid;
    end
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n || !core_rst_n) begin
      rx_read = rx_written;
      rx_written_sync[0] = rx_written;
      rx_written_sync[1] = rx_written;
    end else begin
      int held;
      held = int'(rx_written - rx_read);
      if (held > rx_held_max) rx_held_max = held;
      if (rx_read != rx_written_sync[1])
        rx_read++;
      rx_written_sync[1] = rx_written_sync[0];
      rx_written_sync[0] = rx_written;
    end
  end

  task automatic check_rx_crossing();
    note($sformatf("rx FIFO model: at most %0d words held and %0d counted by the writer, bounds %0d and %0d",
                   rx_held_max, rx_counted_max, RX_HELD_WORDS, RX_COUNTED_WORDS));
    if (rx_held_max > RX_HELD_WORDS || rx_counted_max > RX_COUNTED_WORDS)
      fail("rx FIFO model over the specification's bound");
  endtask

  // TRAIN words on tx_data, kept while watch_trains is set
  bit    watch_trains;
  flit_t trains_seen [$];

  always @(posedge tx_clk)
    if (watch_trains && tx_valid === 1'b1 && tx_data[255:128] == '0 && good_flow(tx_data[127:0], CMD_TRAIN))
      trains_seen.push_back(tx_data[127:0]);

  // PRET words on tx_data
  longint  tx_prets;
  realtime tx_pret_time;
  real     pret_gap_min = 1.0e9;
  real     pret_gap_max;

  always @(posedge tx_clk)
    if (tx_valid === 1'b1 && tx_data[255:128] == '0 && good_flow(tx_data[127:0], CMD_PRET)) begin
      if (tx_prets > 0 && ($realtime - tx_pret_time) < pret_gap_min)
        pret_gap_min = $realtime - tx_pret_time;
      if (tx_prets > 0 && ($realtime - tx_pret_time) > pret_gap_max)
        pret_gap_max = $realtime - tx_pret_time;
      tx_prets++;
      tx_pret_time = $realtime;
    end

  // tx port rules that need no far-end state
  int tx_reset_cycles;

  always @(posedge tx_clk) begin
    tx_reset_cycles = tx_rst_n ? 0 : tx_reset_cycles + 1;
    if (tx_reset_cycles > 2 && tx_valid === 1'b1)
      fail("tx_valid high in tx reset");
  end

  // ==========================================================================
  // Steps common to the tests
  // ==========================================================================

  task automatic reset_all(real length_ns = 100.0);
    core_rst_n = 0;
    rx_rst_n   = 0;
    tx_rst_n   = 0;
    ring_rst_n = 0;
    far_rst_n  = 0;
    #(length_ns);
    ring_rst_n = 1;
    rx_rst_n   = 1;
    tx_rst_n   = 1;
    core_rst_n = 1;
    #(3 * tx_period);
    far_rst_n  = 1;
  endtask

  task automatic wait_up(int limit = 4000);
    `WAIT_FOR(link_up && u_far.up, limit, "link up")
    core_wait(4);
  endtask

  task automatic quiesce(int limit = 20000);
    generate_on = 0;
    `WAIT_FOR(pending.size() == 0 && tags_in_use == 0 && link_ack_ptr == link_wr_ptr && link_up &&
              u_far.responses.size() == 0, limit, "quiet link")
    core_wait(40);
  endtask

  task automatic traffic(int count, mix_t kind = MIX_RANDOM, bit big = 0);
    mix           = kind;
    full_size     = big;
    generate_left = count;
    generate_on   = 1;
    `WAIT_FOR(generate_left == 0 && pending.size() == 0, 40 * count + 4000, "requests sent")
  endtask

  task automatic read_reg(int addr, output logic [15:0] data);
    u_ring.read(LINK_HOP, addr, data);
  endtask

  // Starts a replay in one of three ways, then checks the marker bound at
  // the tx port, the first replayed word after it and REPLAY_LATENCY.
  task automatic replay_by(string how, string what, int skip = 0, bit words = 1);
    logic [15:0] latency;
    realtime     cause;
    realtime     limit;
    int          markers = u_far.markers;
    case (how)
      "rx_crc": begin
        realtime earlier = u_far.last_error_time;
        u_far.corrupt_rx(1, skip);
        `WAIT_FOR(u_far.last_error_time != earlier, 20000, "corrupted response")
        cause = u_far.last_error_time;
      end
      "tx_crc": begin
        realtime earlier = u_far.retry_sent_time;
        u_far.corrupt_tx(1);
        `WAIT_FOR(u_far.retry_sent_time != earlier, 20000, "far end retry request")
        cause = u_far.retry_sent_time;
      end
      default: begin
        realtime earlier = u_far.retry_sent_time;
        u_far.request_retry();
        `WAIT_FOR(u_far.retry_sent_time != earlier, 20000, "retry request")
        cause = u_far.retry_sent_time;
      end
    endcase
    limit = cause + marker_bound_ns * 1ns;
    `WAIT_FOR(u_far.markers > markers && u_far.marker_time >= cause || $realtime > limit + 20ns, 1000,
              "replay marker")
    if (!(u_far.markers > markers && u_far.marker_time >= cause))
      fail($sformatf("%s: no replay marker at the tx port within %0.2f ns", what, marker_bound_ns));
    else if (u_far.marker_retry != (how == "rx_crc"))
      fail($sformatf("%s: marker retry flag %0d with the receiver %s", what, u_far.marker_retry,
                     how == "rx_crc" ? "in the error state" : "good"));
    else if (u_far.marker_time > limit)
      fail($sformatf("%s: marker %0.2f ns after the cause, bound %0.2f ns", what,
                     (u_far.marker_time - cause) / 1ns, marker_bound_ns));
    marker_checks++;
    if ((u_far.marker_time - cause) / 1ns > marker_delay_max)
      marker_delay_max = (u_far.marker_time - cause) / 1ns;
    core_wait(30);
    if (words && u_far.replay_gap > 2)
      fail($sformatf("%s: first replayed word %0d tx cycles after the marker", what, u_far.replay_gap));
    read_reg(REG_REPLAY_LATENCY, latency);
    if (int'(latency[7:0]) > replay_latency_max)
      replay_latency_max = int'(latency[7:0]);
    if (latency[7:0] < REPLAY_STAGES || latency[7:0] > REPLAY_BOUND)
      fail($sformatf("%s: REPLAY_LATENCY %0d, expected %0d to %0d", what, latency[7:0], REPLAY_STAGES,
                     REPLAY_BOUND));
    replays_checked++;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  real flits_per_cycle = -1.0;
  int  replay_latency_max = -1;
  int  replays_checked;
  int  marker_checks;
  real marker_delay_max;
  int  retrains_expected = -1;

  longint offered_cycles;
  longint stalled_cycles;

  always @(posedge core_clk)
    if (core_rst_n && link_up && req_valid != '0) begin
      offered_cycles++;
      if (req_ready !== 1'b1)
        stalled_cycles++;
    end

  task automatic measure_rate(int window);
    longint tx_idle = u_far.tx_idle;
    longint tx_null = u_far.tx_null;
    longint tx_flow = u_far.tx_flow;
    longint offered = offered_cycles;
    longint stalled = stalled_cycles;
    longint tx_start;
    longint rx_start;
    longint tx_count;
    longint rx_count;
    real    tx_rate;
    real    rx_rate;
    while (u_far.tx_first < 0 || u_far.tx_cycles < u_far.tx_first + 64)
      @(posedge tx_clk);
    tx_start = u_far.tx_cycles;
    tx_count = u_far.tx_flits;
    while (u_far.rx_first < 0 || u_far.rx_cycles < u_far.rx_first + 64)
      @(posedge rx_clk);
    rx_start = u_far.rx_cycles;
    rx_count = u_far.rx_flits;
    while (u_far.tx_cycles < tx_start + window || u_far.rx_cycles < rx_start + window)
      @(posedge core_clk);
    tx_rate = real'(u_far.tx_flits - tx_count) / real'(u_far.tx_cycles - tx_start);
    rx_rate = real'(u_far.rx_flits - rx_count) / real'(u_far.rx_cycles - rx_start);
    $display("rate: tx %0.4f (%0d flits in %0d cycles) rx %0.4f (%0d flits in %0d cycles)", tx_rate,
             u_far.tx_flits - tx_count, u_far.tx_cycles - tx_start, rx_rate, u_far.rx_flits - rx_count,
             u_far.rx_cycles - rx_start);
    $display("rate: tx idle cycles %0d, NULL slots %0d, flow flits %0d; req offered %0d cycles, %0d not ready",
             u_far.tx_idle - tx_idle, u_far.tx_null - tx_null, u_far.tx_flow - tx_flow,
             offered_cycles - offered, stalled_cycles - stalled);
    flits_per_cycle = tx_rate < rx_rate ? tx_rate : rx_rate;
  endtask

  task automatic test_workload(int window = 1536);
    generate_left = -1;
    mix           = MIX_ALTERNATE;
    full_size     = 1;
    generate_on   = 1;
    measure_rate(window);
    quiesce();
    $display("FIGURE link_flits_per_cycle %0.4f", flits_per_cycle);
  endtask

  task automatic test_replay();
    logic [15:0] value;
    int          crc_errors = 0;

    // CRC error on a response, design replays
    note("CRC error on a response, design replays");
    generate_left = -1;
    mix           = MIX_RANDOM;
    full_size     = 0;
    generate_on   = 1;
    core_wait(300);
    replay_by("rx_crc", "rx CRC error");
    crc_errors++;
    core_wait(200);

    // CRC error seen by the far end, retry request in its marker
    note("CRC error seen by the far end, retry request in its marker");
    replay_by("tx_crc", "tx CRC error");
    core_wait(200);

    // retry request alone
    note("retry request alone");
    replay_by("retry", "retry request");
    quiesce();

    // Each word of this stream moves wr by one, so the word taken just
    // before E0 leaves wr odd or even. The far end rejects a packet and so
    // needs the first replayed flit, which must be the one at its rrp.
    note("far-end errors while single-flit reads stream one a word");
    lone_words    = 1;
    lines_max     = 1;
    generate_left = -1;
    mix           = MIX_READS;
    full_size     = 0;
    generate_on   = 1;
    for (int i = 0; i < 4; i++) begin
      int found = u_far.link_errors;
      int markers = u_far.markers;
      core_wait(60 + $urandom_range(40));
      replay_by("tx_crc", $sformatf("single-flit words, far-end error %0d", i));
      if (u_far.link_errors != found + 1 || u_far.markers != markers + 1)
        fail($sformatf("single-flit words, error %0d: %0d far-end errors and %0d replays, expected one each", i,
                       u_far.link_errors - found, u_far.markers - markers));
    end
    quiesce();
    lone_words = 0;
    lines_max  = 8;

    // replay of an empty range on a quiet link
    note("replay of an empty range leaves REPLAY_LATENCY");
    begin
      logic [15:0] previous;
      int          markers = u_far.markers;
      read_reg(REG_REPLAY_LATENCY, previous);
      if (link_ack_ptr != link_wr_ptr)
        fail($sformatf("ack %0d and wr %0d differ on a quiet link", link_ack_ptr, link_wr_ptr));
      u_far.request_retry();
      `WAIT_FOR(u_far.markers > markers, 2000, "marker of an empty replay")
      core_wait(40);
      read_reg(REG_REPLAY_LATENCY, value);
      if (value != previous)
        fail($sformatf("REPLAY_LATENCY moved from %0d to %0d over an empty replay", previous, value));
    end

    // The far end leaves two retry requests unanswered, so the receiver
    // stays in the error state and must repeat its marker.
    note("receiver waiting for a replay: a marker every 64 cycles");
    begin
      int      markers = u_far.markers;
      realtime seen [3];
      real     period = 64 * core_period;
      generate_left = -1;
      mix           = MIX_READS;
      full_size     = 0;
      generate_on   = 1;
      core_wait(150);
      u_far.ignore_retries = 2;
      u_far.corrupt_rx(1);
      crc_errors++;
      for (int i = 0; i < 3; i++) begin
        `WAIT_FOR(u_far.markers > markers + i, 2000, $sformatf("replay marker %0d while the receiver waits", i))
        seen[i] = u_far.marker_time;
        if (!u_far.marker_retry)
          fail($sformatf("marker %0d while the receiver waits has no retry request", i));
      end
      for (int i = 1; i < 3; i++) begin
        real spacing = (seen[i] - seen[i - 1]) / 1ns;
        if (spacing < period - 2 * tx_period || spacing > period + 2 * tx_period)
          fail($sformatf("markers %0.2f ns apart while the receiver waits, expected %0.2f ns", spacing, period));
      end
      if (u_far.ignore_retries != 0)
        fail($sformatf("%0d retry requests not yet seen by the far end", u_far.ignore_retries));
      quiesce(40000);
    end

    // odd start pointer: returns held at an odd ack while the buffer fills
    note("odd start pointer: returns held at an odd ack while the buffer fills");
    if (!link_ack_ptr[0]) begin
      void'(push_request(CMD_RD, 1, block_address()));
      generate_on   = 1;
      generate_left = 0;
      quiesce();
    end
    if (!link_ack_ptr[0])
      fail($sformatf("ack %0d is even before the odd-start replay", link_ack_ptr));
    u_far.withhold_rrp = 1;
    traffic(12, MIX_POSTED, 0);
    core_wait(100);
    if (!((link_wr_ptr - link_ack_ptr) & 10'h001)) begin
      void'(push_request(CMD_RD, 1, block_address()));
      generate_left = 0;
      core_wait(100);
    end
    replay_by("retry", "odd start");
    core_wait(100);
    if (u_far.replay_start % 2 != 1)
      fail($sformatf("odd-start replay began at pointer %0d", u_far.replay_start));
    check_first_replay_word("odd start", (link_wr_ptr - link_ack_ptr) & 10'h3FF);
    u_far.withhold_rrp = 0;
    quiesce();

    // CRC error on the last response of a burst, transmit idle
    note("CRC error on the last response of a burst, transmit idle");
    for (int i = 0; i < 4; i++)
      void'(push_request(CMD_RD, 1, block_address()));
    generate_on   = 1;
    generate_left = 0;
    replay_by("rx_crc", "error with transmit idle", 3, 0);
    crc_errors++;
    quiesce();

    // read burst beyond the far end's tokens, then idle
    note("read burst beyond the far end's tokens, then idle");
    for (int i = 0; i < 40; i++)
      void'(push_request(CMD_RD, 8, block_address()));
    quiesce(40000);

    // lost response and a lost flow packet: no token may be lost
    note("lost response and a lost flow packet: no token may be lost");
    generate_left = 60;
    mix           = MIX_READS;
    full_size     = 1;
    generate_on   = 1;
    core_wait(200);
    begin
      int markers = u_far.markers;
      u_far.drop_rx(1);
      crc_errors++;
      `WAIT_FOR(u_far.markers > markers, 4000, "replay after a lost response")
    end
    quiesce(40000);
    begin
      int markers = u_far.markers;
      generate_left = -1;
      mix           = MIX_POSTED;
      generate_on   = 1;
      core_wait(100);
      u_far.corrupt_rx_flow(1);
      crc_errors++;
      `WAIT_FOR(u_far.markers > markers, 4000, "replay after a lost flow packet")
    end
    quiesce(40000);
    core_wait(100);
    read_reg(REG_TOKENS, value);
    if (value[7:0] != 8'(u_far.grant))
      fail($sformatf("TOKENS %0d when idle, far end granted %0d", value[7:0], u_far.grant));
    if (u_far.tokens != RX_GRANT)
      fail($sformatf("far end holds %0d tokens when idle, grant is %0d", u_far.tokens, RX_GRANT));

    // counters against the far end's view
    note("counters against the far end's view");
    read_reg(REG_CRC_ERRORS, value);
    if (value != 16'(crc_errors))
      fail($sformatf("CRC_ERRORS %0d after %0d injected errors", value, crc_errors));
    read_reg(REG_RETRY_COUNT, value);
    if (value != 16'(u_far.markers))
      fail($sformatf("RETRY_COUNT %0d, replay markers seen %0d", value, u_far.markers));

    late_start(0);
    late_start(1);
    late_start(3);
  endtask

  // After a retrain the far end sends single-flit responses, then a packet
  // with the expected seq that starts one slot after the last accepted frp,
  // behind a NULL flit. That is a sequence error: a retry request, a count
  // in CRC_ERRORS, and the packet taken only from the far end's replay.
  task automatic late_start(int singles);
    logic [15:0] crc_before;
    logic [15:0] crc_after;
    int          rises = retrain_rises;
    int          retries = u_far.retries_received;
    int          answered;
    int          replays;
    realtime     sent;
    note($sformatf("packet one slot late behind a NULL flit after %0d single-flit packets", singles));
    quiesce();
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain before a late packet start")
    if (retrains_expected >= 0)
      retrains_expected++;
    wait_up();
    read_reg(REG_CRC_ERRORS, crc_before);
    answered = responses_checked;
    u_far.skip_frp_rx(1, singles);
    for (int i = 0; i < singles; i++)
      void'(push_request(CMD_WR, 1, block_address()));
    void'(push_request(CMD_RD, 1 + singles * 2, block_address()));
    generate_on   = 1;
    generate_left = 0;
    `WAIT_FOR(u_far.skip_frp_count == 0, 2000, "late packet started")
    replays = u_far.replays_sent;
    sent    = $realtime;
    `WAIT_FOR(u_far.retries_received > retries || $realtime > sent + 1us, 2000, "retry request or its bound")
    if (u_far.retries_received == retries)
      fail($sformatf("%0d single-flit packets, then a packet one slot late: no retry request within 1 us", singles));
    if (responses_checked > answered + singles)
      fail($sformatf("%0d single-flit packets, then a packet one slot late: delivered before any replay", singles));
    `WAIT_FOR(responses_checked >= answered + singles + 1, 2000, "late packet delivered from the replay")
    if (u_far.replays_sent == replays)
      fail($sformatf("%0d single-flit packets, then a packet one slot late: delivered without a replay", singles));
    quiesce();
    read_reg(REG_CRC_ERRORS, crc_after);
    if (crc_after != crc_before + 16'd1)
      fail($sformatf("%0d single-flit packets, then a packet one slot late: CRC_ERRORS moved from %0d to %0d",
                     singles, crc_before, crc_after));
  endtask

  // Exactly 512 flits: 55 nine-flit writes, one eight-flit write, then a
  // nine-flit write whose header shares a word with the last flit before it
  task automatic fill_buffer();
    for (int i = 0; i < 55; i++)
      void'(push_request(CMD_PWR, 8, block_address()));
    void'(push_request(CMD_PWR, 7, block_address()));
    void'(push_request(CMD_PWR, 8, block_address()));
    generate_on   = 1;
    generate_left = 0;
    `WAIT_FOR(pending.size() == 0, 4000, "full retry buffer")
    core_wait(20);
  endtask

  // A header that waits in the input register for tokens or room keeps
  // req_ready low and sends nothing
  task automatic header_waits(string why, int issued, int cycles);
    longint flits;
    `WAIT_FOR(requests_issued >= issued, 2000, $sformatf("header waiting for %s taken", why))
    core_wait(4);
    flits = u_far.tx_flits;
    for (int i = 0; i < cycles; i++) begin
      if (req_ready !== 1'b0) begin
        fail($sformatf("req_ready high while a header waits for %s", why));
        break;
      end
      core_wait(1);
    end
    if (u_far.tx_flits != flits)
      fail($sformatf("%0d flits sent while a header waits for %s", u_far.tx_flits - flits, why));
  endtask

  // Replay words end exactly at wr, so an odd count starts with NULL
  task automatic check_first_replay_word(string what, int count);
    flit_t first = u_far.first_replay_word[127:0];
    if ((count % 2 == 1) != (first == '0) || u_far.first_replay_word[255:128] == '0)
      fail($sformatf("%s: replay of %0d flits begins with %032h in flit 0", what, count, first));
  endtask

  task automatic full_buffer_replay();
    int span;
    note("full-buffer replay");
    quiesce();
    u_far.withhold_rrp = 1;
    fill_buffer();
    if (((link_wr_ptr - link_ack_ptr) & 10'h3FF) != 10'd512)
      fail($sformatf("buffer holds %0d flits, expected 512", (link_wr_ptr - link_ack_ptr) & 10'h3FF));
    void'(push_request(CMD_PWR, 1, block_address()));
    header_waits("a full retry buffer", requests_issued + 1, 100);
    replay_by("retry", "full buffer");
    core_wait(400);
    check_first_replay_word("full buffer", 512);
    span = int'(u_far.replay_span);
    $display("FIGURE replay_span_cycles %0d", span);
    if (span > FULL_REPLAY_CYCLES || span < 250)
      fail($sformatf("full-buffer replay took %0d tx cycles", span));
    u_far.withhold_rrp = 0;
    quiesce();
  endtask

  // A length hit on the line to read 9 makes the receiver wait for flits
  // that a quiet sender never sends. The keep-alive PRETs of the sender
  // complete the claimed length, so the CRC fails and the packet is
  // replayed and delivered with nothing more from the top.
  localparam real HIT_BOUND_US = 2.0;

  task automatic length_hit_toward_link(int lines);
    logic [15:0] crc_before;
    logic [15:0] crc_after;
    int          retries = u_far.retries_received;
    int          answered;
    realtime     sent;
    note($sformatf("response of %0d flits with its length hit to 9, then a quiet link", lines + 1));
    quiesce();
    read_reg(REG_CRC_ERRORS, crc_before);
    answered = responses_checked;
    u_far.hit_lng_rx(1);
    void'(push_request(CMD_RD, lines, block_address()));
    generate_on   = 1;
    generate_left = 0;
    `WAIT_FOR(u_far.hit_rx_count == 0, 2000, "response with a hit length sent")
    sent = $realtime;
    `WAIT_FOR(responses_checked > answered || $realtime > sent + HIT_BOUND_US * 1us, 4000,
              "response delivered or its bound")
    if (responses_checked == answered)
      fail($sformatf("response of %0d flits, length hit to 9: not delivered within %0.1f us", lines + 1,
                     HIT_BOUND_US));
    if (u_far.retries_received == retries)
      fail($sformatf("response of %0d flits, length hit to 9: no retry request", lines + 1));
    quiesce();
    read_reg(REG_CRC_ERRORS, crc_after);
    if (crc_after != crc_before + 16'd1)
      fail($sformatf("response of %0d flits, length hit to 9: CRC_ERRORS moved from %0d to %0d", lines + 1,
                     crc_before, crc_after));
  endtask

  task automatic length_hit_toward_far_end(int lines);
    int      found = u_far.link_errors;
    int      markers = u_far.markers;
    int      answered;
    realtime sent;
    note($sformatf("write of %0d flits read as nine flits by the far end, then a quiet link", lines + 1));
    quiesce();
    answered = responses_checked;
    u_far.hit_lng_tx(1);
    void'(push_request(CMD_WR, lines, block_address()));
    generate_on   = 1;
    generate_left = 0;
    `WAIT_FOR(pending.size() == 0, 2000, "write taken")
    sent = $realtime;
    `WAIT_FOR(responses_checked > answered || $realtime > sent + HIT_BOUND_US * 1us, 4000,
              "write response delivered or its bound")
    if (u_far.hit_tx_count != 0)
      fail("no write reached the far end for its length hit");
    else if (responses_checked == answered)
      fail($sformatf("write of %0d flits, length hit to 9 toward the far end: no response within %0.1f us",
                     lines + 1, HIT_BOUND_US));
    if (u_far.link_errors == found)
      fail($sformatf("write of %0d flits, length hit to 9: the far end found no error", lines + 1));
    if (u_far.markers == markers)
      fail($sformatf("write of %0d flits, length hit to 9: no replay from the link", lines + 1));
    quiesce();
  endtask

  // Keep-alive PRETs on a quiet link leave at least 32 idle core cycles
  // after the previous FIFO write, and at most the transmit stages ahead of
  // the FIFO later. The tx side's synchronizers and output register move
  // each by up to two tx cycles.
  localparam int KEEP_ALIVE_CYCLES = 32;

  task automatic keep_alive_spacing();
    longint prets;
    real    low = (KEEP_ALIVE_CYCLES + 1) * core_period - 2 * tx_period;
    real    high = (KEEP_ALIVE_CYCLES + 1 + REPLAY_STAGES) * core_period + 2 * tx_period;
    int     errors_seen = u_far.link_errors;
    note("keep-alive PRETs on a quiet link");
    quiesce();
    core_wait(100);
    prets        = tx_prets;
    pret_gap_min = 1.0e9;
    pret_gap_max = 0.0;
    core_wait(1000);
    note($sformatf("%0d keep-alive PRETs in 1000 cycles, %0.2f to %0.2f ns apart", tx_prets - prets, pret_gap_min,
                   pret_gap_max));
    if (tx_prets - prets < 1000 / (KEEP_ALIVE_CYCLES + 1 + REPLAY_STAGES + 3))
      fail($sformatf("%0d keep-alive PRETs in 1000 idle cycles", tx_prets - prets));
    else if (pret_gap_min < low || pret_gap_max > high)
      fail($sformatf("keep-alive PRETs %0.2f to %0.2f ns apart, expected %0.2f to %0.2f ns", pret_gap_min,
                     pret_gap_max, low, high));

    note("nine-flit write held open for 200 cycles after its header");
    open_stall = 200;
    void'(push_request(CMD_WR, 8, block_address()));
    generate_on   = 1;
    generate_left = 0;
    quiesce();
    if (open_stall != 0)
      fail("write was not held open");
    if (u_far.link_errors != errors_seen)
      fail("far end found an error in a write held open after its header");
  endtask

  task automatic test_full();
    for (int lines = 1; lines <= 7; lines++)
      length_hit_toward_link(lines);
    for (int lines = 1; lines <= 7; lines += 3)
      length_hit_toward_far_end(lines);
    keep_alive_spacing();

    full_buffer_replay();

    // replay with the tx FIFO full and a nine-flit packet in flight
    note("replay with the tx FIFO full and a nine-flit packet in flight");
    generate_left = -1;
    mix           = MIX_POSTED;
    full_size     = 1;
    generate_on   = 1;
    begin
      int cut = u_far.cut_packets;
      for (int i = 0; i < 4 && u_far.cut_packets == cut; i++) begin
        core_wait(150 + $urandom_range(9));
        replay_by("retry", "full FIFO");
      end
      if (u_far.cut_packets == cut)
        fail("no replay cut a packet short with the tx FIFO full");
    end
    core_wait(300);
    replay_by("tx_crc", "full FIFO, far end error");
    quiesce();
  endtask

  task automatic ring_retrain();
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0108);
  endtask

  task automatic test_retrain();
    logic [15:0] value;
    int          rises;
    int          markers;

    // ring-started retrain with requests and responses in flight
    note("ring-started retrain with requests and responses in flight");
    generate_left = -1;
    mix           = MIX_RANDOM;
    full_size     = 0;
    generate_on   = 1;
    core_wait(300);
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain from LINK_CTRL")
    wait_up();
    core_wait(400);

    // far end answers the first TRAIN at once, so the link gets flag 22
    // before it has sent one, and a read follows as soon as the port opens
    note("flag 22 received before it is sent");
    generate_on = 0;
    quiesce();
    u_far.prompt_train = 1;
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain with a prompt far end")
    `WAIT_FOR(link_up, 2000, "link up after a prompt TRAIN")
    void'(push_request(CMD_RD, 8, block_address()));
    generate_on   = 1;
    generate_left = 0;
    wait_up();
    u_far.prompt_train = 0;
    quiesce();

    // The far end sends its flag-22 TRAIN once, before the link has sent
    // its own, and its next TRAIN would be far too late. The receiver must
    // take packets from the link's first flag-22 TRAIN on.
    note("a single flag-22 TRAIN from the far end");
    u_far.train_interval = 100;
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain with a single flag-22 TRAIN")
    wait_up();
    begin
      int answered = responses_checked;
      for (int i = 0; i < 4; i++)
        void'(push_request(CMD_RD, 8, block_address()));
      generate_on   = 1;
      generate_left = 0;
      `WAIT_FOR(responses_checked >= answered + 4, 2000, "responses after a single flag-22 TRAIN")
    end
    quiesce();
    u_far.train_interval = 16;

    // A TRAIN answer while up asks for nothing: no answer, replay or retrain.
    // The link is quiet after the retrain, so the answer's rrp of zero is
    // in range.
    note("stray TRAIN answer on a quiet link after link-up");
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain before a stray answer")
    wait_up();
    begin
      int answers = u_far.design_answers;
      int trains  = u_far.design_trains;
      markers = u_far.markers;
      u_far.send_answer();
      core_wait(300);
      if (u_far.answer_pending)
        fail("stray TRAIN answer not sent");
      if (u_far.design_trains != trains || u_far.design_answers != answers || u_far.markers != markers)
        fail($sformatf("stray TRAIN answer drew %0d TRAINs and %0d replay markers from the link",
                       u_far.design_trains - trains, u_far.markers - markers));
      if (retrain_rises != rises + 1)
        fail("stray TRAIN answer started a retrain");
    end

    // the first flag-22 TRAIN of the link is lost and the far end's copies
    // arrive after link-up: answered with a TRAIN and a replay, no retrain
    note("late TRAIN copies after link-up");
    begin
      int answers = u_far.design_answers;
      int far_retrains = u_far.retrains;
      u_far.late_trains = 2;
      u_far.drop_train22(1);
      rises = retrain_rises;
      ring_retrain();
      `WAIT_FOR(retrain_rises > rises, 2000, "retrain with late TRAIN copies")
      `WAIT_FOR(link_up, 2000, "link up with its flag-22 TRAIN lost")
      for (int i = 0; i < 4; i++)
        void'(push_request(CMD_RD, 8, block_address()));
      generate_left = 0;
      wait_up();
      quiesce();
      u_far.late_trains = 0;
      if (retrain_rises != rises + 1 || u_far.retrains != far_retrains + 1)
        fail($sformatf("late TRAIN copies started %0d retrains of the link, %0d of the far end",
                       retrain_rises - rises, u_far.retrains - far_retrains));
      if (u_far.design_answers < answers + 2)
        fail($sformatf("%0d TRAIN answers to 2 late copies", u_far.design_answers - answers));
    end
    generate_left = -1;
    generate_on   = 1;

    // far end retrains in the middle of nine-flit writes, until one cuts a
    // packet short at the link's request port
    note("far end retrains in the middle of nine-flit writes");
    mix       = MIX_WRITES;
    full_size = 1;
    begin
      int cut = cut_packets;
      for (int i = 0; i < 6 && cut_packets == cut; i++) begin
        core_wait(200 + $urandom_range(20));
        rises = retrain_rises;
        u_far.start_retrain();
        `WAIT_FOR(retrain_rises > rises, 2000, "retrain from the far end")
        wait_up();
      end
      if (cut_packets == cut)
        fail("no retrain arrived in the middle of a request packet");
    end
    core_wait(300);

    // response delayed past a retrain, its tag reused afterwards
    note("response delayed past a retrain, its tag reused afterwards");
    quiesce();
    begin
      int tag = free_tag();
      u_far.delay_tag(tag, 3000);
      tag_busy[tag] = 1;
      tags_in_use++;
      pending.push_back(new_request(CMD_RD, 8, tag, block_address()));
      for (int i = 0; i < 6; i++)
        void'(push_request(CMD_PWR, 8, block_address()));
      generate_on   = 1;
      generate_left = 0;
      core_wait(200);
      rises = retrain_rises;
      ring_retrain();
      `WAIT_FOR(retrain_rises > rises, 2000, "retrain with a delayed response")
      wait_up();
      if (tag_busy[tag])
        fail("lost tag not released after the retrain");
      tag_busy[tag] = 1;
      tags_in_use++;
      pending.push_back(new_request(CMD_RD, 1, tag, block_address()));
      generate_left = 0;
      quiesce();
      core_wait(3000);
    end

    // returned pointer out of range: retrain, never a replay
    note("returned pointer out of range: retrain, never a replay");
    generate_left = -1;
    mix           = MIX_RANDOM;
    generate_on   = 1;
    core_wait(200);
    rises   = retrain_rises;
    markers = u_far.markers;
    u_far.bad_rrp();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain from an out-of-range pointer")
    if (u_far.markers != markers)
      fail("replay marker after an out-of-range returned pointer");
    wait_up();
    core_wait(200);
    quiesce();

    // retry limit: three replays, then the next request retrains, as ack
    // does not move on an idle link
    note("retry limit");
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0003);
    rises   = retrain_rises;
    markers = u_far.markers;
    for (int i = 0; i < 6 && retrain_rises == rises; i++) begin
      u_far.request_retry();
      core_wait(150);
    end
    if (retrain_rises == rises)
      fail("no retrain at the retry limit");
    else if (markers_at_retrain - markers != 3)
      fail($sformatf("%0d replays before the retrain at a retry limit of 3", markers_at_retrain - markers));
    wait_up();
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    quiesce();

    // rsp_stop: returns stop until the next retrain
    note("rsp_stop: returns stop until the next retrain");
    generate_left = -1;
    mix           = MIX_READS;
    full_size     = 1;
    generate_on   = 1;
    core_wait(100);

    // A short pulse while the far end still holds tokens, so that flits keep
    // arriving after it falls
    rsp_stop = 1;
    core_wait(24);
    rsp_stop = 0;
    begin
      longint sent = u_far.rx_flits;
      int     last_rtc;
      core_wait(30);
      last_rtc = u_far.last_rtc;
      core_wait(600);
      if (u_far.last_rtc != last_rtc)
        fail("tokens returned after an rsp_stop pulse, before a retrain");
      if (u_far.rx_flits - sent < 16)
        fail("far end sent no responses after the rsp_stop pulse");
      rsp_stop = 1;
      core_wait(400);
      if (u_far.last_rtc != last_rtc)
        fail("tokens returned while rsp_stop is high");
    end
    rsp_stop = 0;
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 4000, "retrain after rsp_stop")
    wait_up();
    quiesce(40000);

    read_reg(REG_RETRAIN_COUNT, value);
    if (value != 16'(retrain_rises - 1))
      fail($sformatf("RETRAIN_COUNT %0d, %0d retrains seen after the one of the core reset", value,
                     retrain_rises - 1));

    lost_far_state("quiet link");
    lost_far_state_in_error();
    retry_limit_zero();
    wrong_echo_retrain();
    far_retrain_held_ack();
  endtask

  // Time from a far-end TRAIN leaving to link_retrain: the pin register and
  // the FIFO write (two rx cycles), the pointer synchronizers and a phase
  // (3 core cycles), the checker's framing and decision stages and the
  // retry control's input register (CHECK_CYCLES), and the output register
  // of link_retrain (1 core cycle).
  function automatic real train_to_retrain_ns();
    return 2 * rx_period + (3 + CHECK_CYCLES + 1) * core_period;
  endfunction

  // A far end that lost its link state sends TRAINs with the number that
  // the link recorded and flag 22 clear. That is a new retrain, never a late
  // copy, so the link must retrain at once, and its TRAINs carry flag 22
  // from the first one, as the TRAIN that started the retrain counts as
  // received in it. An answer (flag 21 clear) would bring the far end up on
  // the link's old state.
  task automatic lost_far_state(string where);
    realtime earlier = u_far.last_train_time;
    realtime sent;
    realtime bound;
    int      rises = retrain_rises;
    int      first = -1;
    note($sformatf("far end loses its link state, %s", where));
    trains_seen.delete();
    watch_trains = 1;
    u_far.lose_state();
    `WAIT_FOR(u_far.last_train_time != earlier, 400, "far end TRAIN after its state was lost")
    sent  = u_far.last_train_time;
    bound = sent + train_to_retrain_ns() * 1ns;
    `WAIT_FOR(retrain_rises > rises || $realtime > bound + 1ns, 200, "retrain or its bound")
    if (retrain_rises == rises)
      fail($sformatf("%s: no retrain within %0.2f ns of a TRAIN with the recorded number and flag 22 clear",
                     where, train_to_retrain_ns()));
    else if (link_up)
      fail($sformatf("%s: link_up high in the retrain", where));
    `WAIT_FOR(link_up && u_far.up || retrain_rises == rises && $realtime > sent + 2us, 4000,
              "link up after the far end lost its state")
    core_wait(100);
    watch_trains = 0;
    foreach (trains_seen[i]) begin
      if (!trains_seen[i][FLAG_RETRY])
        fail($sformatf("%s: TRAIN answer %032h to a TRAIN with flag 22 clear", where, trains_seen[i]));
      else if (first < 0)
        first = i;
    end
    if (first < 0)
      fail($sformatf("%s: no TRAIN with flag 21 from the link", where));
    else if (!trains_seen[first][FLAG_HEARD])
      fail($sformatf("%s: first TRAIN of the retrain %032h has flag 22 clear", where, trains_seen[first]));
    if (retrain_rises != rises + 1)
      fail($sformatf("%s: %0d retrains of the link", where, retrain_rises - rises));
    if (errors == 0) begin
      traffic(20, MIX_RANDOM, 0);
      quiesce();
    end
  endtask

  // The same TRAIN while the receiver waits in the error state for a
  // replay that the far end never sends. The retry limit is raised so
  // that the repeated markers do not retrain first.
  task automatic lost_far_state_in_error();
    logic [15:0] status;
    int          retries = u_far.retries_received;
    note("far end holds back its replay, the receiver waits in the error state");
    quiesce();
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h00FF);
    u_far.ignore_retries = 1000;
    for (int i = 0; i < 6; i++)
      void'(push_request(CMD_RD, 1, block_address()));
    generate_on   = 1;
    generate_left = 0;
    u_far.corrupt_rx(1);
    `WAIT_FOR(u_far.retries_received > retries, 4000, "retry request from the receiver in the error state")
    read_reg(REG_LINK_STATUS, status);
    if (!status[3] || !status[0])
      fail($sformatf("LINK_STATUS %04h, expected up and the receiver in the error state", status));
    lost_far_state("receiver in the error state");
    u_far.ignore_retries = 0;
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    quiesce();
  endtask

  // Retry limit zero: both ends send a TRAIN every 16 cycles and the round
  // trip is longer, so the far end's second flag-22 TRAIN crosses the
  // link's and is answered after link-up. That replay counts toward the
  // limit but starts no retrain, and nothing else asks for a retry here, so
  // the written retrain must be the only one and the link must stay up.
  localparam real LIMIT_ZERO_WINDOW_US = 40.0;
  localparam real LIMIT_ZERO_UP_US     = 35.0;

  task automatic retry_limit_zero();
    int      rises = retrain_rises;
    int      answers = u_far.design_answers;
    int      far_answers = u_far.train_answers;
    realtime start;
    realtime up_since;
    real     longest = 0.0;
    bit      was = 0;
    note("retry limit 0 with crossing TRAINs");
    quiesce();
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0100);
    start         = $realtime;
    generate_left = -1;
    mix           = MIX_RANDOM;
    full_size     = 0;
    generate_on   = 1;
    while ($realtime < start + LIMIT_ZERO_WINDOW_US * 1us) begin
      @(posedge core_clk);
      if (link_up && !was)
        up_since = $realtime;
      if (link_up && ($realtime - up_since) / 1us > longest)
        longest = ($realtime - up_since) / 1us;
      was = link_up;
      if (errors > 0)
        break;
    end
    generate_on = 0;
    note($sformatf("retry limit 0: %0d retrains in %0.0f us, longest up %0.2f us, %0d TRAIN answers from the link, %0d from the far end",
                   retrain_rises - rises, LIMIT_ZERO_WINDOW_US, longest, u_far.design_answers - answers,
                   u_far.train_answers - far_answers));
    if (retrain_rises - rises != 1)
      fail($sformatf("retry limit 0: %0d retrains in %0.0f us, only the written one expected",
                     retrain_rises - rises, LIMIT_ZERO_WINDOW_US));
    if (longest < LIMIT_ZERO_UP_US)
      fail($sformatf("retry limit 0: longest up %0.2f us in %0.0f us, expected at least %0.0f us", longest,
                     LIMIT_ZERO_WINDOW_US, LIMIT_ZERO_UP_US));
    if (u_far.design_answers == answers && u_far.train_answers == far_answers)
      fail("retry limit 0: no TRAIN crossed, the case was not exercised");
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    quiesce(40000);
  endtask

  // Two-flit response with a good CRC, seq and frp as if it were the
  // index-th packet after a retrain
  function automatic logic [255:0] stray_response(int index);
    flit_q_t p;
    p.push_back(make_header(CMD_RD_RS, 2, 11'(8'hE0 + index), 34'h1_0000_0000));
    p.push_back('0);
    p[0][127:64] = 64'hA5A5_0000_0000_0000 | 64'(index);
    p[1][63:0]   = 64'h5A5A_0000_0000_0000 | 64'(index);
    p[1] = set_tail(p[1], '0, 10'(2 * index + 2), 3'(index), 8'(RX_GRANT + 2 * index + 2));
    seal(p);
    return {p[1], p[0]};
  endfunction

  // The far end retrains with a new number, then sends a flag-22 TRAIN
  // with the link's previous number as echo, followed by three responses
  // as if it were up. Only its next TRAIN may end the retrain, so none of
  // them may leave on rsp_* or change the returns.
  task automatic wrong_echo_retrain();
    int      rises = retrain_rises;
    longint  flits;
    note("far end TRAIN with flag 22 and a wrong echo, then responses");
    quiesce();
    u_far.inject_hold = 1;
    for (int i = 0; i < 3; i++)
      u_far.inject(stray_response(i));
    u_far.wrong_echo_train();
    u_far.start_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain from the far end's new number")
    flits = rsp_flits;
    `WAIT_FOR(!u_far.wrong_echo_pending && u_far.inject_words.size() == 0, 2000, "wrong-echo TRAIN and responses sent")
    `WAIT_FOR(link_up, 2000, "link up after the far end's next TRAIN")
    if (rsp_flits != flits)
      fail($sformatf("%0d flits left on rsp_* before the retrain ended", rsp_flits - flits));
    wait_up();
    traffic(20, MIX_RANDOM, 0);
    quiesce();
    if (u_far.tokens != RX_GRANT)
      fail($sformatf("far end holds %0d tokens on an idle link after the retrain, grant is %0d", u_far.tokens,
                     RX_GRANT));
    if (u_far.inject_hold)
      fail("wrong-echo TRAIN not sent");
  endtask

  // Posted writes of this many flits in all, at most nine to a packet
  function automatic void push_posted_flits(int flits);
    while (flits >= 2) begin
      int size = flits == 10 ? 8 : (flits > 9 ? 9 : flits);
      void'(push_request(CMD_PWR, size - 1, block_address()));
      flits -= size;
    end
  endfunction

  // The far end holds its returned pointer near the end of the range while
  // wr wraps past zero, then enters a retrain. Its first TRAIN carries rrp 0,
  // which lies between ack and wr but is no returned pointer, because the
  // far end cleared its link state. link_ack_ptr must keep the far end's
  // last pointer up to and including the first cycle of link_retrain, as
  // the top freezes it there.
  localparam int HELD_ACK = 995;
  localparam int HELD_FLITS = 55;

  task automatic far_retrain_held_ack();
    logic [9:0] held;
    logic [9:0] wr_at_retrain;
    int         rises = retrain_rises;
    int         far_retrains = u_far.retrains;
    int         distance;
    note("far end retrains with its returned pointer held and wr wrapped past zero");
    quiesce();

    // ack near the end of the pointer range
    distance = (HELD_ACK - int'(link_wr_ptr)) & 10'h3FF;
    if (distance < 2)
      distance += 1024;
    push_posted_flits(distance);
    generate_on   = 1;
    generate_left = 0;
    quiesce();
    held = link_ack_ptr;

    // returns held, tokens still returned
    u_far.withhold_rrp = 1;
    push_posted_flits(HELD_FLITS);
    generate_left = 0;
    `WAIT_FOR(pending.size() == 0 && u_far.last_frp == int'(link_wr_ptr) &&
              u_far.sent_rtc_total == u_far.rx_rtc_total, 2000,
              "held writes accepted by the far end")
    core_wait(50);
    wr_at_retrain = link_wr_ptr;
    note($sformatf("ack %0d held, wr %0d", held, wr_at_retrain));
    if (link_ack_ptr != held || !link_up)
      fail($sformatf("ack %0d with the far end holding %0d", link_ack_ptr, held));
    if (((10'd0 - held) & 10'h3FF) > ((wr_at_retrain - held) & 10'h3FF))
      fail($sformatf("pointer 0 lies outside ack %0d to wr %0d, the case was not exercised", held, wr_at_retrain));

    // far end retrain, ack checked each cycle
    u_far.start_retrain();
    for (int cycle = 0; cycle < 400 && link_retrain !== 1'b1; cycle++) begin
      @(posedge core_clk);
      if (link_ack_ptr !== held) begin
        fail($sformatf("link_ack_ptr %0d %s, the far end last returned %0d", link_ack_ptr,
                       link_retrain === 1'b1 ? "in the first cycle of link_retrain" : "before link_retrain", held));
        break;
      end
    end
    u_far.withhold_rrp = 0;
    if (link_retrain !== 1'b1)
      fail("no retrain after the far end's TRAIN with a new number");
    wait_up();
    if (retrain_rises != rises + 1 || u_far.retrains != far_retrains + 1)
      fail($sformatf("%0d retrains of the link and %0d of the far end, one each expected", retrain_rises - rises,
                     u_far.retrains - far_retrains));
    traffic(20, MIX_RANDOM, 0);
    quiesce();
  endtask

  task automatic test_tokens();
    int rises;
    int issued;
    int retries;
    int prets;

    u_far.reference = model;

    // small grant: a write waits for tokens while returns are owed
    note("small grant: a write waits for tokens while returns are owed");
    u_far.grant = 32;
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain for a small grant")
    wait_up();
    u_far.withhold_rtc = 1;
    issued = requests_issued;
    // Reads go while 9 tokens remain, 24 of them, and their 216 response
    // flits need the design's returns beyond the grant of 128.
    for (int i = 0; i < 26; i++)
      void'(push_request(CMD_RD, 8, block_address()));
    void'(push_request(CMD_WR, 8, block_address()));
    for (int i = 0; i < 4; i++)
      void'(push_request(CMD_RD, 8, block_address()));
    generate_on   = 1;
    generate_left = 0;
    `WAIT_FOR(u_far.requests_done >= 26, 4000, "reads ahead of the write")
    header_waits("tokens", issued + 27, 50);
    `WAIT_FOR(u_far.responses_sent >= 24 && u_far.responses.size() == 0 && tags_in_use == 7, 8000,
              "responses while a write waits for tokens")
    if (u_far.requests_done != 26)
      fail($sformatf("far end executed %0d requests with the write waiting for tokens", u_far.requests_done));
    u_far.withhold_rtc = 0;
    quiesce(40000);

    // idle link owing returns after a burst
    note("idle link owing returns after a burst");
    retries = u_far.retries_received;
    u_far.grant = RX_GRANT;
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain for the full grant")
    wait_up();
    // The owed PRETs go in flit 1 behind a NULL flit
    prets = u_far.flit1_prets;
    u_far.pret_flit1 = 1;
    for (int i = 0; i < 4; i++)
      void'(push_request(CMD_RD, 1, block_address()));
    generate_on = 1;
    quiesce();
    core_wait(200);
    if (u_far.tokens != RX_GRANT)
      fail($sformatf("far end holds %0d tokens on an idle link", u_far.tokens));
    if (u_far.retries_received != retries)
      fail("retry request from the link while the far end sent only good PRETs");
    if (u_far.flit1_prets == prets)
      fail("no PRET sent in flit 1");
    u_far.pret_flit1 = 0;

    exact_tokens(10, 1);
    exact_tokens(9, 0);
    long_pret();
    bad_sequence_returns();
    word_form_mix();
  endtask

  // A read takes one token, then a nine-flit write meets the rest of the
  // grant: it goes with nine left and waits with eight.
  task automatic exact_tokens(int grant, bit goes);
    int rises = retrain_rises;
    int done;
    note($sformatf("grant of %0d, a read, then a nine-flit write", grant));
    u_far.grant = grant;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain for an exact grant")
    wait_up();
    u_far.withhold_rtc = 1;
    done = u_far.requests_done;
    void'(push_request(CMD_RD, 1, block_address()));
    generate_on   = 1;
    generate_left = 0;
    `WAIT_FOR(u_far.requests_done > done, 1000, "read ahead of the write")
    void'(push_request(CMD_WR, 8, block_address()));
    if (goes) begin
      `WAIT_FOR(u_far.requests_done > done + 1, 1000, "write covered by exactly its tokens")
      void'(push_request(CMD_RD, 1, block_address()));
      header_waits("tokens (none left)", requests_issued + 1, 50);
    end else begin
      header_waits("tokens (one short)", requests_issued + 1, 50);
    end
    u_far.withhold_rtc = 0;
    quiesce(40000);
    u_far.grant = RX_GRANT;
    rises = retrain_rises;
    ring_retrain();
    `WAIT_FOR(retrain_rises > rises, 2000, "retrain for the full grant")
    wait_up();
  endtask

  // A PRET with a length of two is a framing error even with a good CRC
  // over two flits, so the link asks for a retry.
  task automatic long_pret();
    int retries = u_far.retries_received;
    note("PRET of two flits from the far end");
    quiesce();
    u_far.long_pret();
    for (int i = 0; i < 2; i++)
      void'(push_request(CMD_PWR, 1, block_address()));
    generate_on = 1;
    `WAIT_FOR(!u_far.long_pret_pending, 2000, "PRET of two flits sent")
    `WAIT_FOR(u_far.retries_received > retries, 1000, "retry request after a PRET of two flits")
    quiesce();
  endtask

  // A response with a wrong seq carries an rrp past the one the far end
  // has been returning, and the link must not take it.
  task automatic bad_sequence_returns();
    for (int round = 0; round < 6; round++) begin
      logic [9:0] held;
      int         retries = u_far.retries_received;
      int         sent;
      note($sformatf("sequence error with a new rrp, round %0d", round));
      quiesce();
      held = link_ack_ptr;
      u_far.withhold_rrp = 1;
      void'(push_request(CMD_PWR, 1 + round, block_address()));
      generate_on = 1;
      `WAIT_FOR(u_far.last_frp != u_far.sent_rrp && pending.size() == 0, 1000, "write accepted")
      sent = u_far.responses_sent;
      u_far.bad_seq_rx(1);
      // odd rounds: the bad packet is a single-flit write response in flit 0
      void'(push_request(round % 2 ? CMD_WR : CMD_RD, 1, block_address()));
      for (int i = 0; i < round % 3; i++)
        void'(push_request(CMD_RD, 1, block_address()));
      void'(push_request(CMD_RD, 1 + round, block_address()));
      `WAIT_FOR(u_far.retries_received > retries || link_ack_ptr != held, 2000,
                "retry request after a sequence error")
      core_wait(100);
      if (link_ack_ptr != held)
        fail($sformatf("ack moved from %0d to %0d on a packet with a sequence error", held, link_ack_ptr));
      if (u_far.bad_seq_count != 0)
        fail("no response sent with a wrong seq");
      u_far.withhold_rrp = 0;
    end
    quiesce();
  endtask

  // Every request word form at full rate, then with pauses inside packets
  // on both sides while returns are owed
  task automatic word_form_mix();
    note("request word forms at full rate");
    word_forms = 1;
    traffic(300, MIX_RANDOM, 0);
    quiesce();
    note("request word forms with pauses inside packets");
    pause_percent = 25;
    u_far.pause_percent = 25;
    traffic(200, MIX_RANDOM, 0);
    quiesce();
    pause_percent = 0;
    u_far.pause_percent = 0;
    word_forms = 0;
  endtask

  task automatic test_ring();
    logic [15:0] value;
    bit          error;
    int          missing_hops [3] = '{LINK_HOP + 1, 5, 15};

    // reset values
    note("reset values");
    u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    u_ring.expect_read(LINK_HOP, REG_LINK_STATUS, 16'h0001, 16'h000F);
    u_ring.expect_read(LINK_HOP, REG_CRC_ERRORS, 16'h0000);
    u_ring.expect_read(LINK_HOP, REG_RETRY_COUNT, 16'h0000);
    u_ring.expect_read(LINK_HOP, REG_REPLAY_LATENCY, 16'h0000);
    u_ring.expect_read(LINK_HOP, REG_TOKENS, 16'(RX_GRANT), 16'h00FF);
    u_ring.expect_read(LINK_HOP, REG_WR_PTR, 16'(link_wr_ptr), 16'h03FF);
    u_ring.expect_read(LINK_HOP, REG_ACK_PTR, 16'(link_ack_ptr), 16'h03FF);
    u_ring.expect_read(LINK_HOP, REG_RETRAIN_COUNT, 16'h0000);

    // read and write every register
    note("read and write every register");
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h00A5);
    u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h00A5);
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    for (int addr = REG_LINK_STATUS; addr <= REG_REPLAY_LATENCY; addr++) begin
      logic [15:0] earlier;
      logic [15:0] after;
      read_reg(addr, earlier);
      u_ring.write(LINK_HOP, addr, 16'hFFFF);
      read_reg(addr, after);
      if (addr == REG_CRC_ERRORS || addr == REG_RETRY_COUNT || addr == REG_RETRAIN_COUNT) begin
        if (after != 0)
          fail($sformatf("counter %02h reads %04h after a write", addr, after));
      end else if (after != earlier && addr != REG_LINK_STATUS) begin
        fail($sformatf("read-only register %02h changed from %04h to %04h", addr, earlier, after));
      end
    end

    // counters count and clear
    note("counters count and clear");
    generate_left = -1;
    mix           = MIX_RANDOM;
    full_size     = 0;
    generate_on   = 1;
    core_wait(100);
    replay_by("rx_crc", "counter replay");
    quiesce();
    u_ring.expect_read(LINK_HOP, REG_CRC_ERRORS, 16'h0001);
    u_ring.expect_read(LINK_HOP, REG_RETRY_COUNT, 16'(u_far.markers));
    u_ring.write(LINK_HOP, REG_CRC_ERRORS, 16'h0000);
    u_ring.expect_read(LINK_HOP, REG_CRC_ERRORS, 16'h0000);
    ring_retrain();
    wait_up();
    u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    u_ring.expect_read(LINK_HOP, REG_RETRAIN_COUNT, 16'h0001);

    // unknown addresses and a hop past the last node
    note("unknown addresses and a hop past the last node");
    for (int addr = 16'h09; addr <= 16'hFF; addr += 16'h3B) begin
      u_ring.access(LINK_HOP, addr, addr & 1, 16'h1234, value, error);
      if (!error || u_ring.untaken)
        fail($sformatf("address %02h answered without the error bit", addr));
    end
    foreach (missing_hops[i]) begin
      u_ring.access(missing_hops[i], REG_LINK_CTRL, 0, '0, value, error);
      if (!u_ring.untaken)
        fail($sformatf("frame for a missing node at hop %0d was taken", missing_hops[i]));
      else if (u_ring.untaken_hop != 4'(missing_hops[i] - 1))
        fail($sformatf("frame for hop %0d came back with hop %0d", missing_hops[i], u_ring.untaken_hop));
    end

    // ring reset in mid-frame: the master sends it again
    note("ring reset in mid-frame: the master sends it again");
    fork
      u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h0008);
      begin
        #(2.5 * ring_period);
        ring_rst_n = 0;
        #60;
        ring_rst_n = 1;
      end
    join
    if (u_ring.resends == 0)
      fail("ring reset did not lose the frame in flight");

    // access while the core logic is in reset completes after it
    note("access while the core logic is in reset completes after it");
    fork
      u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h0008);
      begin
        #(1.5 * ring_period);
        core_rst_n = 0;
        #200;
        core_rst_n = 1;
      end
    join

    // write sent into a core reset takes effect after the release
    note("write sent into a core reset takes effect after it");
    core_rst_n = 0;
    fork
      u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h00A5);
      begin
        #300;
        core_rst_n = 1;
      end
    join
    u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h00A5);
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0008);

    // Core reset pulses at the minimum swept over a read, each followed at
    // once by a read of a register holding another value, so that an access
    // meets the first cycles after the release.
    note("core reset swept over an access, an access right after each");
    for (int step = 0; step < 48; step++) begin
      fork
        u_ring.expect_read(LINK_HOP, step % 2 ? REG_CRC_ERRORS : REG_LINK_CTRL, step % 2 ? 16'h0000 : 16'h0008);
        begin
          #(2.5 * step + 0.1 * (step % 5));
          core_rst_n = 0;
          #8.0;
          core_rst_n = 1;
        end
      join
      u_ring.expect_read(LINK_HOP, step % 2 ? REG_LINK_CTRL : REG_CRC_ERRORS, step % 2 ? 16'h0008 : 16'h0000);
    end
    wait_up();
    traffic(20, MIX_RANDOM, 0);
    quiesce();
  endtask

  // One domain's reset alone, at its minimum length, in mid-traffic. All
  // of them together are released each at its own minimum.
  task automatic pulse_reset(string which, real length_ns, real offset_ns);
    #(offset_ns);
    case (which)
      "core": core_rst_n = 0;
      "rx":   rx_rst_n   = 0;
      "tx":   tx_rst_n   = 0;
      "ring": ring_rst_n = 0;
      default: begin
        core_rst_n = 0;
        rx_rst_n   = 0;
        tx_rst_n   = 0;
        ring_rst_n = 0;
        far_rst_n  = 0;
      end
    endcase
    if (which == "all") begin
      #8.0;
      core_rst_n = 1;
      rx_rst_n   = 1;
      tx_rst_n   = 1;
      far_rst_n  = 1;
      #(length_ns - 8.0);
    end else begin
      #(length_ns);
    end
    core_rst_n = 1;
    rx_rst_n   = 1;
    tx_rst_n   = 1;
    ring_rst_n = 1;
  endtask

  // The core side sees the end of an rx reset through two synchronizer
  // stages, so the error state is set at the third core edge after the
  // release at the earliest, E0 two edges later and the marker stored in
  // the tx FIFO at E5. The tx side then needs two synchronizer stages and
  // its output register. A marker seen sooner skipped a synchronizer.
  task automatic marker_after_rx_release(int markers);
    realtime released = $realtime;
    realtime stored;
    int      edges = 0;
    repeat (3 + 2 + REPLAY_STAGES - 1)
      @(posedge core_clk);
    stored = $realtime;
    while (edges < 3) begin
      @(posedge tx_clk);
      if ($realtime > stored)
        edges++;
    end
    #(tx_period / 4);
    if (u_far.markers != markers)
      fail($sformatf("replay marker on tx_data %0.2f ns after an rx reset ended, sooner than its synchronizers allow",
                     (u_far.marker_time - released) / 1ns));
  endtask

  // One read on a quiet link, its word lost in a crossing by a reset of
  // that crossing alone. The link must recover by itself: a replay from ack
  // after a tx reset, the error state and a retry request after an rx reset.
  task automatic idle_crossing_reset(string which);
    logic [15:0] retries;
    logic [15:0] after;
    logic [15:0] tokens;
    int          markers = u_far.markers;
    int          retries_received = u_far.retries_received;
    int          answered = responses_checked;
    quiesce();
    read_reg(REG_RETRY_COUNT, retries);
    void'(push_request(CMD_RD, 1, block_address()));
    generate_on   = 1;
    generate_left = 0;
    if (which == "tx") begin
      `WAIT_FOR(requests_issued > 0 && pending.size() == 0, 1000, "read accepted")
      core_wait(5 + $urandom_range(3));
      pulse_reset("tx", 8.0, 0.0);
    end else begin
      int sent = u_far.responses_sent;
      `WAIT_FOR(u_far.responses_sent > sent, 1000, "response sent")
      @(posedge rx_clk);
      #(0.1);
      pulse_reset("rx", 8.0, 0.0);
      marker_after_rx_release(markers);
    end
    `WAIT_FOR(responses_checked > answered, 1000, $sformatf("response after an idle %s reset", which))
    core_wait(100);
    if (which == "tx" && u_far.markers != markers + 1)
      fail($sformatf("%0d replay markers after an idle tx reset, expected 1", u_far.markers - markers));
    if (which == "rx" && u_far.retries_received == retries_received)
      fail("no retry request from the link after an idle rx reset");
    read_reg(REG_RETRY_COUNT, after);
    if (which == "tx" && after != retries + 16'd1)
      fail($sformatf("RETRY_COUNT moved from %0d to %0d over an idle tx reset", retries, after));
    read_reg(REG_TOKENS, tokens);
    if (tokens[7:0] != 8'(u_far.grant))
      fail($sformatf("TOKENS %0d after an idle %s reset, far end granted %0d", tokens[7:0], which, u_far.grant));
  endtask

  // After a core reset the far end answers with flag 22 clear and puts a
  // bad packet between its TRAINs. The link may send its own flag 22 but
  // must stay in retrain, and the bad packets must count as nothing.
  task automatic core_reset_held_flag22();
    logic [15:0] value;
    int          retries = u_far.retries_received;
    int          rises = retrain_rises;
    note("core reset, far end holding flag 22 with bad packets between its TRAINs");
    quiesce();
    u_far.hold_flag22 = 1;
    u_far.train_noise = 1;
    pulse_reset("core", 8.0, 0.0);
    `WAIT_FOR(retrain_rises > rises && !u_far.up, 2000, "far end in retrain")
    for (int i = 0; i < 400; i++) begin
      if (link_up) begin
        fail("link up before the far end sent a TRAIN with flag 22");
        break;
      end
      core_wait(1);
    end
    u_far.hold_flag22 = 0;
    wait_up();
    u_far.train_noise = 0;
    core_wait(200);
    read_reg(REG_CRC_ERRORS, value);
    if (value != 0)
      fail($sformatf("CRC_ERRORS %0d after bad packets in retrain", value));
    if (u_far.retries_received != retries)
      fail("retry request from the link after bad packets in retrain");
    traffic(20, MIX_RANDOM, 0);
    quiesce();
  endtask

  task automatic test_resets();
    string domains [4] = '{"core", "rx", "tx", "all"};
    real   minimum [4] = '{8.0, 8.0, 8.0, 60.0};
    logic [15:0] value;

    note("crossing resets on an idle link");
    idle_crossing_reset("tx");
    idle_crossing_reset("rx");
    core_reset_held_flag22();

    // each reset alone at its minimum, swept over a transfer's cycle
    note("each reset alone at its minimum, swept over a transfer's cycle");
    for (int round = 0; round < 8; round++)
      foreach (domains[d]) begin
        generate_left = -1;
        mix           = MIX_RANDOM;
        full_size     = 0;
        generate_on   = 1;
        core_wait(80 + $urandom_range(60));
        if (domains[d] != "core" && domains[d] != "all")
          u_far.excuse_errors();
        pulse_reset(domains[d], minimum[d], 0.16 * round);

        core_wait(300);
        if (domains[d] == "core" || domains[d] == "all")
          wait_up();
        core_wait(200);
      end
    quiesce(40000);

    // ring reset alone during an access, then an access right after it
    note("ring reset alone during an access, then an access right after it");
    fork
      u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h0008);
      pulse_reset("ring", 60.0, 1.2 * ring_period);
    join
    @(posedge ring_clk);
    pulse_reset("ring", 60.0, 0.0);
    u_ring.expect_read(LINK_HOP, REG_LINK_CTRL, 16'h0008);
    u_ring.write(LINK_HOP, REG_LINK_CTRL, 16'h0008);

    // every reset together at the longest minimum
    note("every reset together at the longest minimum");
    generate_left = -1;
    generate_on   = 1;
    core_wait(150);
    pulse_reset("all", 60.0, 0.0);
    wait_up();
    read_reg(REG_CRC_ERRORS, value);
    if (value != 0)
      fail($sformatf("CRC_ERRORS %0d right after a core reset", value));
    traffic(40, MIX_RANDOM, 0);
    quiesce(40000);
  endtask

  task automatic test_random();
    generate_left = -1;
    mix           = MIX_RANDOM;
    full_size     = 0;
    block_count   = 8;
    generate_on   = 1;
    u_far.null_percent = 20;
    u_far.gap_percent  = 20;
    u_far.pause_percent = 10;
    u_far.truncate_replay = 1;
    u_far.reference = model;
    word_forms    = 1;
    pause_percent = 10;
    for (int i = 0; i < 24; i++) begin
      int pick = $urandom_range(9);
      core_wait(150 + $urandom_range(250));
      case (pick)
        0: u_far.corrupt_rx(1);
        1: u_far.corrupt_tx(1);
        2: u_far.request_retry();
        3: u_far.drop_rx(1);
        4: u_far.corrupt_rx_flow(1);
        5: begin
          int rises = retrain_rises;
          u_far.start_retrain();
          `WAIT_FOR(retrain_rises > rises, 2000, "retrain")
          wait_up();
        end
        6: u_far.response_delay = 2 + $urandom_range(40);
        default: ;
      endcase
    end
    block_count = 64;
    quiesce(60000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    realtime limit;
    #0.01;
    limit = timeout_us * 1us;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog at %0.1f us", timeout_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    begin
      automatic string text = crc_selftest();
      if (text != "")
        fail(text);
    end
    u_far.log_sent   = 1;
    u_far.keep_alive = 1;
    reset_all();
    wait_up();

    // Only the retrain of link-up is expected where no test starts one
    if (test == "workload" || test == "phases" || test == "replay" || test == "full")
      retrains_expected = 1;

    case (test)
      "workload": test_workload();
      "phases": begin
        test_workload(1024);
        full_buffer_replay();
      end
      "replay":   test_replay();
      "full":     test_full();
      "retrain":  test_retrain();
      "held_ack": far_retrain_held_ack();
      "tokens":   test_tokens();
      "ring":     test_ring();
      "resets":   test_resets();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    if (replay_latency_max >= 0) begin
      note($sformatf("worst replay latency %0d cycles over %0d replays, bound %0d", replay_latency_max,
                     replays_checked, REPLAY_BOUND));
      $display("FIGURE replay_latency_cycles %0d", replay_latency_max);
    end
    finish_run();
  end

  // The run ends shortly after its first failure, because a faulty design
  // would otherwise often wait out every limit, and mutants repeat the runs
  // many times
  localparam real STOP_AFTER_FAIL_NS = 100.0;

  bit stopping = 0;

  always @(negedge core_clk) begin
    if ((errors > 0 || u_far.violations > 0 || u_ring.failures > 0) && !stopping) begin
      stopping = 1;
      #(STOP_AFTER_FAIL_NS);
      finish_run();
    end
  end

  task automatic finish_run();
    if (retrains_expected >= 0 && retrain_rises != retrains_expected)
      fail($sformatf("%0d retrains, expected %0d", retrain_rises, retrains_expected));
    if (model.pending.size() != 0)
      fail($sformatf("%0d requests never answered", model.pending.size()));
    if (u_far.violations != 0)
      fail($sformatf("%0d link protocol faults at the far end", u_far.violations));
    if (u_far.train_number_reused != 0)
      fail($sformatf("%0d retrains of the link began with the number it had last sent",
                     u_far.train_number_reused));
    if ((test == "workload" || test == "phases") && u_far.retries_received != 0)
      fail($sformatf("%0d retry requests from the link with no error sent to it", u_far.retries_received));
    if (test == "workload" || test == "phases")
      check_rx_crossing();
    if (u_ring.failures != 0)
      fail($sformatf("%0d ring failures", u_ring.failures));
    $display("run %s: %0d requests, %0d responses checked, %0d replays checked, %0d retrains, %0d markers",
             test, requests_issued, responses_checked, replays_checked, retrain_rises, u_far.markers);
    if (marker_checks > 0)
      $display("run %s: slowest marker %0.2f ns after its cause, bound %0.2f ns", test, marker_delay_max,
               marker_bound_ns);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
