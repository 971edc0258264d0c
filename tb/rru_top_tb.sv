// ==========================================================================
// rru_top_tb.sv -- top-level testbench of rru_top
// ==========================================================================

`timescale 1ns/1ps

module rru_top_tb;

  import rru_ref_pkg::*;
  import rru_top_score::*;

  localparam int LINKS = 8;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test = "workload";
  int    seed = 1;
  real   period_ns = 1.0;
  real   drift = 0.0008;
  int    window_ns = 1500;
  int    watchdog_ns = 0;
  bit    keep_going;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("drift=%f", drift));
    void'($value$plusargs("window_ns=%d", window_ns));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic             core_clk = 0;
  logic             ring_clk = 0;
  logic [LINKS-1:0] rx_clk = '0;
  logic [LINKS-1:0] tx_clk = '0;

  initial begin
    #0.1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // PHY clocks start at spread phases and drift apart by a few parts in a
  // thousand, so every link sweeps its phase against core_clk during a run.
  for (genvar n = 0; n < LINKS; n++) begin : phy_clocks
    initial begin
      real half;
      #0.2;
      half = 0.64 * (1.0 + drift * (real'(n) - 3.5));
      #(0.16 * real'(n));
      forever #(half) rx_clk[n] = ~rx_clk[n];
    end

    initial begin
      real half;
      #0.2;
      half = 0.64 * (1.0 - drift * (real'(n) - 3.5));
      #(0.08 + 0.11 * real'(n));
      forever #(half) tx_clk[n] = ~tx_clk[n];
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic             core_rst_n = 0;
  logic             ring_rst_n = 0;
  logic [LINKS-1:0] rx_rst_n = '0;
  logic [LINKS-1:0] tx_rst_n = '0;
  logic             far_rst_n = 0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         up_req_valid [LINKS];
  logic         up_req_ready [LINKS];
  logic [255:0] up_req_data [LINKS];
  logic         up_rsp_valid [LINKS];
  logic         up_rsp_ready [LINKS];
  logic [255:0] up_rsp_data [LINKS];
  logic         phy_rx_valid [LINKS];
  logic [255:0] phy_rx_data [LINKS];
  logic         phy_tx_valid [LINKS];
  logic [255:0] phy_tx_data [LINKS];
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic [33:0]  scan_out;

`define RRU_TOP_SLICE(N) \
    .up``N``_req_valid  (up_req_valid[N]), \
    .up``N``_req_ready  (up_req_ready[N]), \
    .up``N``_req_data   (up_req_data[N]), \
    .up``N``_rsp_valid  (up_rsp_valid[N]), \
    .up``N``_rsp_ready  (up_rsp_ready[N]), \
    .up``N``_rsp_data   (up_rsp_data[N]), \
    .phy``N``_rx_clk    (rx_clk[N]), \
    .phy``N``_rx_rst_n  (rx_rst_n[N]), \
    .phy``N``_rx_valid  (phy_rx_valid[N]), \
    .phy``N``_rx_data   (phy_rx_data[N]), \
    .phy``N``_tx_clk    (tx_clk[N]), \
    .phy``N``_tx_rst_n  (tx_rst_n[N]), \
    .phy``N``_tx_valid  (phy_tx_valid[N]), \
    .phy``N``_tx_data   (phy_tx_data[N]),

  rru_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    `RRU_TOP_SLICE(0)
    `RRU_TOP_SLICE(1)
    `RRU_TOP_SLICE(2)
    `RRU_TOP_SLICE(3)
    `RRU_TOP_SLICE(4)
    `RRU_TOP_SLICE(5)
    `RRU_TOP_SLICE(6)
    `RRU_TOP_SLICE(7)
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (34'h0),
    .scan_out   (scan_out)
  );

`undef RRU_TOP_SLICE

  // ==========================================================================
  // Fabric ports, far ends and link checkers
  // ==========================================================================

  bit          port_idle [LINKS];
  bit          port_held [LINKS];
  bit          far_up [LINKS];
  int          port_stalls [LINKS];
  int          port_wait_max [LINKS];
  int          far_violations [LINKS];
  int          far_responses [LINKS];
  int          far_requests [LINKS];
  int          far_retries [LINKS];
  longint      far_retry_time [LINKS];
  longint      far_error_time [LINKS];
  longint      marker_time [LINKS];
  int          replays_seen [LINKS];
  longint      fresh_seen [LINKS];
  logic [9:0]  tx_wr [LINKS];
  int          replay_start [LINKS];
  int          full_replays [LINKS];
  int          span_max [LINKS];
  int          gap_max [LINKS];
  int          trains [LINKS];
  int          truncations [LINKS];
  longint      meter [LINKS][4];
  longint      tokens_left [LINKS];
  logic [9:0]  rx_rrp [LINKS];
  int          far_grant [LINKS];

  int trace_link = -1;
  initial void'($value$plusargs("trace=%d", trace_link));

  for (genvar n = 0; n < LINKS; n++) begin : slice
    initial begin
      port.engine.trace = (trace_link == n);
      monitor.engine.trace = (trace_link == n);
    end

    rru_top_port #(.PORT(n)) port (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .req_valid  (up_req_valid[n]),
      .req_ready  (up_req_ready[n]),
      .req_data   (up_req_data[n]),
      .rsp_valid  (up_rsp_valid[n]),
      .rsp_ready  (up_rsp_ready[n]),
      .rsp_data   (up_rsp_data[n])
    );

    rru_far_end #(.LINK(n)) far (
      .tx_clk   (tx_clk[n]),
      .tx_valid (phy_tx_valid[n]),
      .tx_data  (phy_tx_data[n]),
      .rx_clk   (rx_clk[n]),
      .rx_valid (phy_rx_valid[n]),
      .rx_data  (phy_rx_data[n]),
      .rst_n    (far_rst_n)
    );

    // The cube keeps the keep-alive rule of the link layer
    initial far.keep_alive = 1;

    rru_top_monitor #(.LINK(n)) monitor (
      .tx_clk   (tx_clk[n]),
      .tx_rst_n (tx_rst_n[n] && core_rst_n),
      .tx_valid (phy_tx_valid[n]),
      .tx_data  (phy_tx_data[n]),
      .rx_clk   (rx_clk[n]),
      .rx_rst_n (rx_rst_n[n] && core_rst_n),
      .rx_valid (phy_rx_valid[n]),
      .rx_data  (phy_rx_data[n])
    );

    // Status copied for the test sequences, which index links at run time
    always @(negedge core_clk) begin
      port.engine.link_trained = far.sent_final;
      if (far.sent_final) trained_epoch[n] = epoch[n];
      port_idle[n] = port.engine.idle();
      port_held[n] = port.engine.hold;
      far_up[n] = far.up;
      port_stalls[n] = port.engine.stalls;
      port_wait_max[n] = port.engine.wait_max;
      far_violations[n] = far.violations;
      far_responses[n] = far.responses_sent;
      far_requests[n] = far.requests_done;
      far_retries[n] = far.retries_received;
      far_retry_time[n] = longint'(far.retry_sent_time * 1000.0);
      far_error_time[n] = longint'(far.last_error_time * 1000.0);
      marker_time[n] = longint'(monitor.engine.last_marker_time * 1000.0);
      replays_seen[n] = monitor.engine.replays;
      fresh_seen[n] = monitor.engine.fresh_flits;
      tx_wr[n] = monitor.engine.max_frp;
      replay_start[n] = monitor.engine.last_replay_start;
      full_replays[n] = monitor.engine.full_replays;
      span_max[n] = monitor.engine.span_max;
      gap_max[n] = monitor.engine.marker_gap_max;
      trains[n] = monitor.engine.trains_seen;
      truncations[n] = monitor.engine.truncations;
      meter[n][0] = monitor.engine.tx_flits;
      meter[n][1] = monitor.engine.tx_cycles;
      meter[n][2] = monitor.engine.rx_flits;
      meter[n][3] = monitor.engine.rx_cycles;
      tokens_left[n] = monitor.engine.tokens_total - monitor.engine.fresh_flits;
      rx_rrp[n] = monitor.engine.rrp_seen;
      far_grant[n] = far.grant;
    end

    // No port accepts a transfer while the logic behind it is in reset
    int reset_cycles;
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        reset_cycles++;
        if (reset_cycles > 2 && up_req_ready[n] === 1'b1)
          fail($sformatf("port %0d: req_ready high during core reset", n));
      end else begin
        reset_cycles = 0;
      end
    end
  end

  // Run-time link index to a slice
`define ON_LINK(N, ACTION) \
  case (N) \
    0: slice[0].ACTION; \
    1: slice[1].ACTION; \
    2: slice[2].ACTION; \
    3: slice[3].ACTION; \
    4: slice[4].ACTION; \
    5: slice[5].ACTION; \
    6: slice[6].ACTION; \
    default: slice[7].ACTION; \
  endcase

  rru_ring_master ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // Core cycles counted from time so that every process sees one value per cycle
  always @(negedge core_clk) begin
    cycle = longint'($realtime / period_ns);
    tick();
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int TOP_ID         = 'h00;
  localparam int OVERFLOW       = 'h01;
  localparam int TAG_ERRORS     = 'h02;
  localparam int SPURIOUS_RSP   = 'h03;
  localparam int WINDOW_COUNT   = 'h04;
  localparam int SCRATCH        = 'h05;

  localparam int LINK_CTRL      = 'h00;
  localparam int LINK_STATUS    = 'h01;
  localparam int CRC_ERRORS     = 'h02;
  localparam int RETRY_COUNT    = 'h03;
  localparam int RETRAIN_COUNT  = 'h04;
  localparam int TOKENS         = 'h05;
  localparam int WR_PTR         = 'h06;
  localparam int ACK_PTR        = 'h07;
  localparam int REPLAY_LATENCY = 'h08;

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Every port has raised req_ready at least once
  realtime open_wait_max = 0;
  realtime drain_wait_max = 0;

  // The ports open within about 1.0 us of a reset or retrain, and a drain
  // ends within about 0.3 us, in every run of seeds 1 to 7, so both wait
  // at most 5 us
  task automatic wait_open(int limit_ns = 5000);
    realtime start;
    bit open;
    bit seen_ready [LINKS];
    start = $realtime;
    open = 0;
    for (int n = 0; n < LINKS; n++) seen_ready[n] = 0;
    while (!open && $realtime - start < limit_ns) begin
      @(posedge core_clk);
      open = 1;
      for (int n = 0; n < LINKS; n++) begin
        if (up_req_ready[n] === 1'b1) seen_ready[n] = 1;
        if (!seen_ready[n]) open = 0;
      end
    end
    if ($realtime - start > open_wait_max) open_wait_max = $realtime - start;
    if (!open) begin
      string closed;
      closed = "";
      for (int n = 0; n < LINKS; n++)
        if (!seen_ready[n]) closed = {closed, $sformatf(" %0d", n)};
      fail($sformatf("ports%s not open %0d ns after reset or retrain", closed, limit_ns));
    end
  endtask

  task automatic traffic(int n, bit on);
    `ON_LINK(n, port.engine.traffic = on)
  endtask

  task automatic traffic_all(bit on);
    for (int n = 0; n < LINKS; n++) traffic(n, on);
  endtask

  task automatic send(int n, logic [5:0] cmd, logic [33:0] addr, int tag = -1);
    `ON_LINK(n, port.engine.send(cmd, addr, tag))
  endtask

  // Returns settled at the PHY: the far end has acknowledged every flit
  // sent and given back every token. The design takes them in, and the
  // window retires the entries, within SETTLE_CYCLES more.
  localparam int SETTLE_CYCLES = 60;

  function automatic bit link_settled(int n);
    return rx_rrp[n] == tx_wr[n] && tokens_left[n] == longint'(far_grant[n]);
  endfunction

  // Waits for the returns of the links in mask, at most limit cycles
  task automatic settle(bit [LINKS-1:0] mask, int limit);
    int waited;
    bit settled;
    waited = 0;
    settled = 0;
    while (!settled && waited < limit - SETTLE_CYCLES) begin
      settled = 1;
      for (int n = 0; n < LINKS; n++)
        if (mask[n] && !link_settled(n)) settled = 0;
      if (!settled) begin
        core_cycles(4);
        waited += 4;
      end
    end
    core_cycles(settled ? SETTLE_CYCLES : limit - waited);
  endtask

  // Every accepted request answered and every port quiet
  task automatic drain(int limit_ns = 5000);
    realtime start;
    bit quiet;
    traffic_all(0);
    start = $realtime;
    quiet = 0;
    while (!quiet && $realtime - start < limit_ns) begin
      core_cycles(16);
      quiet = 1;
      for (int n = 0; n < LINKS; n++)
        if (!port_idle[n]) quiet = 0;
    end
    if ($realtime - start > drain_wait_max) drain_wait_max = $realtime - start;
    if (!quiet)
      for (int n = 0; n < LINKS; n++)
        if (!port_idle[n])
          fail($sformatf("port %0d: %0d requests still open %0d ns into the drain", n, open_requests(n), limit_ns));
    settle('1, 200);
  endtask

  task automatic reg_read(int hop, int addr, output logic [15:0] data);
    ring.read(hop, addr, data);
  endtask

  task automatic reg_expect(int hop, int addr, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    ring.expect_read(hop, addr, expected, mask);
  endtask

  // Unknown address: the frame returns with done and error set
  task automatic reg_unknown(int hop, int addr, bit write);
    logic [15:0] data;
    bit error;
    ring.access(hop, addr, write, 16'h1234, data, error);
    if (!error)
      fail($sformatf("ring: hop %0d address 0x%02h is unknown but returned no error", hop, addr));
  endtask

  // Counters of the top after a clean run
  task automatic check_top_counters();
    reg_expect(0, TAG_ERRORS, 16'h0000);
    reg_expect(0, SPURIOUS_RSP, 16'h0000);
    reg_expect(0, OVERFLOW, 16'h0000);
    reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
  endtask

  // Returned tokens add up once a link is quiet
  task automatic check_tokens(int n, int grant);
    reg_expect(n + 1, TOKENS, 16'(grant % 256), 16'h00FF);
  endtask

  // Pointers at the registers against those seen at the PHY
  task automatic check_pointers(int n);
    reg_expect(n + 1, WR_PTR, 16'(tx_wr[n]), 16'h03FF);
    reg_expect(n + 1, ACK_PTR, 16'(tx_wr[n]), 16'h03FF);
  endtask

  // Core cycles from E0 to the edge that stores the first replayed word in
  // the tx FIFO, as REPLAY_LATENCY counts them
  localparam int REPLAY_BOUND = REPLAY_BOUND_CYCLES;

  int latency_max = -1;
  int latency_reads = 0;

  // A replay of an empty range leaves the register as it was, so only a
  // replay that read the retry buffer must show a value in range
  // Every link has shown this many retrains at tx_data, at most limit cycles
  task automatic wait_trains(int count, int limit);
    int waited;
    bit seen;
    waited = 0;
    seen = 0;
    while (!seen && waited < limit) begin
      seen = 1;
      for (int n = 0; n < LINKS; n++)
        if (trains[n] < count) seen = 0;
      if (!seen) begin
        core_cycles(4);
        waited += 4;
      end
    end
  endtask

  task automatic read_replay_latency(int n, bit replayed = 1);
    logic [15:0] value;
    reg_read(n + 1, REPLAY_LATENCY, value);
    note($sformatf("link %0d: REPLAY_LATENCY %0d", n, value[7:0]));
    if (!replayed) return;
    latency_reads++;
    if (int'(value[7:0]) > latency_max) latency_max = int'(value[7:0]);
    if (value[7:0] == 8'd0 || int'(value[7:0]) > REPLAY_BOUND)
      fail($sformatf("link %0d: first replayed word in the tx FIFO %0d cycles after E0, bound %0d",
                     n, value[7:0], REPLAY_BOUND));
  endtask

  // The marker must reach tx_data within a bound set by the crossings: the
  // request crosses rx (3 core cycles and an rx word), the checker holds a
  // word for up to 6 cycles, E0 to E5 takes 5, and the marker can wait behind
  // six FIFO words and three tx cycles of synchronizer and output register.
  localparam real MARKER_BOUND_NS = 48.0;

  task automatic expect_replay(int n, int seen, longint since_ps, string what, int limit_ns = 2000);
    realtime start;
    start = $realtime;
    while (replays_seen[n] == seen && $realtime - start < limit_ns) core_cycles(1);
    if (replays_seen[n] == seen) begin
      fail($sformatf("link %0d: no replay marker after %s", n, what));
      return;
    end
    core_cycles(4);
    if (since_ps > 0) begin
      real delay;
      delay = real'(marker_time[n] - since_ps) / 1000.0;
      note($sformatf("link %0d: marker %0.1f ns after %s", n, delay, what));
      if (delay > MARKER_BOUND_NS)
        fail($sformatf("link %0d: replay marker %0.1f ns after %s, bound %0.0f ns", n, delay, what, MARKER_BOUND_NS));
    end
  endtask

  task automatic wait_idle_link(int n, int limit_ns = 5000);
    realtime start;
    start = $realtime;
    traffic(n, 0);
    while (!port_idle[n] && $realtime - start < limit_ns) core_cycles(8);
    if (!port_idle[n]) fail($sformatf("port %0d: not idle after %0d ns", n, limit_ns));
    settle(LINKS'(1) << n, 300);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset at its minimum length; the fabric forgets its requests with it
  task automatic pulse_core_reset(real length_ns = 8.0);
    core_rst_n = 0;
    core_reset();
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.port_reset())
    end
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic pulse_rx_reset(int n, real length_ns = 8.0);
    rx_rst_n[n] = 0;
    #(length_ns);
    rx_rst_n[n] = 1;
  endtask

  task automatic pulse_tx_reset(int n, real length_ns = 8.0);
    tx_rst_n[n] = 0;
    #(length_ns);
    tx_rst_n[n] = 1;
  endtask

  task automatic pulse_ring_reset(real length_ns = 60.0);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  task automatic power_on(bit open = 1);
    #1.0;
    for (int n = 1; n < LINKS; n++) begin
      `ON_LINK(n, far.mem = slice[0].far.mem)
    end
    #20.0;
    far_rst_n = 1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    core_rst_n = 1;
    #60.0;
    ring_rst_n = 1;
    if (open) wait_open();
  endtask

  // ==========================================================================
  // Workload: 128-byte reads and writes on every port, line rate measured
  // ==========================================================================

  localparam int WORKLOAD_WAIT_LIMIT = 32;

  task automatic run_workload();
    real lowest;
    string lowest_at;
    int retries_before [LINKS];
    int trains_before [LINKS];

    // No error is injected, so no link may ask for a retry or retrain
    for (int n = 0; n < LINKS; n++) begin
      retries_before[n] = far_retries[n];
      trains_before[n] = trains[n];
    end

    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.alternate = 1)
      `ON_LINK(n, port.engine.max_open = 200)
    end
    traffic_all(1);
    core_cycles(100);
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, monitor.engine.measure = 1)
      `ON_LINK(n, port.engine.wait_max = 0)
    end
    #(window_ns);
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, monitor.engine.measure = 0)
    end
    core_cycles(2);
    lowest = 10.0;
    lowest_at = "";
    for (int n = 0; n < LINKS; n++) begin
      real tx_rate;
      real rx_rate;
      tx_rate = real'(meter[n][0]) / real'(meter[n][1]);
      rx_rate = real'(meter[n][2]) / real'(meter[n][3]);
      note($sformatf("link %0d: %0.3f tx and %0.3f rx flits per PHY cycle, longest request wait %0d cycles",
                     n, tx_rate, rx_rate, port_wait_max[n]));
      if (tx_rate < lowest) begin
        lowest = tx_rate;
        lowest_at = $sformatf("link %0d tx", n);
      end
      if (rx_rate < lowest) begin
        lowest = rx_rate;
        lowest_at = $sformatf("link %0d rx", n);
      end
    end
    $display("FIGURE link_flits_per_cycle %0.3f", lowest);
    note($sformatf("lowest rate on %s", lowest_at));

    // Nothing here makes a request wait at its ingress: the regions of the
    // ports are apart, no write is posted, and a tag comes back some 24
    // responses after it was freed, long after its retire, because retire
    // reads alternate with request writes. req_ready is therefore low only
    // for a second header or while the link is full, a few cycles at most.
    for (int n = 0; n < LINKS; n++)
      if (port_wait_max[n] > WORKLOAD_WAIT_LIMIT)
        fail($sformatf("port %0d: a request beat waited %0d cycles in the workload, limit %0d",
                       n, port_wait_max[n], WORKLOAD_WAIT_LIMIT));

    // Posted writes and short requests mixed in
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.posted_pct = 30)
      `ON_LINK(n, port.engine.short_sizes = 1)
    end
    #600;
    drain();
    check_top_counters();
    for (int n = 0; n < LINKS; n += 7) begin
      check_tokens(n, 128);
      check_pointers(n);
    end
    for (int n = 0; n < LINKS; n++) begin
      if (far_retries[n] != retries_before[n])
        fail($sformatf("link %0d: %0d retry requests in a run without errors", n, far_retries[n] - retries_before[n]));
      if (trains[n] != trains_before[n])
        fail($sformatf("link %0d: %0d retrains in a run without errors", n, trains[n] - trains_before[n]));
    end
  endtask

  // ==========================================================================
  // Replay: CRC errors both ways, retry requests, odd start, full buffer
  // ==========================================================================

  task automatic run_replay();
    int seen;
    int full_before;
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.max_open = 64)
    end

    // Link 7 carries 9-flit writes only, so its tx FIFO is full and a packet
    // is in flight whenever its replay starts.
    slice[7].port.engine.alternate = 0;
    slice[7].port.engine.read_pct = 0;
    slice[5].port.engine.traffic = 0;
    for (int n = 0; n < LINKS; n++)
      if (n != 3 && n != 4 && n != 5) traffic(n, 1);
    core_cycles(300);

    // CRC error toward the design, then from it, then a retry request alone
    for (int round = 0; round < 1; round++) begin
      seen = replays_seen[0];
      slice[0].far.corrupt_rx(1);
      core_cycles(40);
      expect_replay(0, seen, far_error_time[0], "a bad CRC received");
      read_replay_latency(0);

      seen = replays_seen[1];
      slice[1].far.corrupt_tx(1);
      expect_replay(1, seen, 0, "a packet refused by the far end");
      read_replay_latency(1);

      seen = replays_seen[2];
      slice[2].far.request_retry();
      core_cycles(20);
      expect_replay(2, seen, far_retry_time[2], "a retry request");
      read_replay_latency(2);

      seen = replays_seen[7];
      slice[7].far.corrupt_tx(1);
      expect_replay(7, seen, 0, "a refused packet behind a full tx FIFO");
      read_replay_latency(7);
    end

    // A response lost on the wire: its tokens come back with the next one
    slice[0].far.drop_rx(1);
    core_cycles(200);

    // Errors both ways at once, and a retry request during a replay
    slice[6].far.corrupt_rx(1);
    slice[6].far.corrupt_tx(1);
    core_cycles(200);
    seen = replays_seen[6];
    slice[6].far.request_retry();
    core_cycles(30);
    slice[6].far.request_retry();
    expect_replay(6, seen, 0, "two retry requests");
    read_replay_latency(6);

    // Full buffer: 512 flits unacknowledged, then a retry request
    wait_idle_link(3);
    slice[3].far.withhold_rrp = 1;
    send(3, 6'(CMD_WR + 6), 34'h0_0300_0000);
    for (int i = 1; i <= 56; i++) send(3, 6'(CMD_WR + 7), 34'h0_0300_0000 + 34'(i) * 128);
    begin
      realtime start;
      longint base;
      base = fresh_seen[3];
      start = $realtime;
      while (fresh_seen[3] - base < 512 && $realtime - start < 3000) core_cycles(8);
      core_cycles(100);
      note($sformatf("link 3: %0d flits held for the full-buffer replay", fresh_seen[3] - base));
    end
    seen = replays_seen[3];
    full_before = full_replays[3];
    slice[3].far.request_retry();
    core_cycles(20);
    expect_replay(3, seen, far_retry_time[3], "a retry request with a full buffer");
    for (int waited = 0; waited < 600 && full_replays[3] == full_before; waited += 4) core_cycles(4);
    read_replay_latency(3);
    slice[3].far.withhold_rrp = 0;
    if (full_replays[3] == 0)
      fail("link 3: no replay of a full 512-flit buffer seen at tx_data");

    // Odd start pointer: one read acknowledged, a write held, then a retry
    wait_idle_link(4);
    send(4, 6'(CMD_RD + 7), 34'h0_0400_0000);
    wait_idle_link(4);
    slice[4].far.withhold_rrp = 1;
    send(4, 6'(CMD_WR + 7), 34'h0_0400_0080);
    core_cycles(100);
    seen = replays_seen[4];
    slice[4].far.request_retry();
    core_cycles(20);
    expect_replay(4, seen, far_retry_time[4], "a retry request at an odd pointer");
    core_cycles(100);
    slice[4].far.withhold_rrp = 0;
    read_replay_latency(4);
    if (replay_start[4] % 2 == 0)
      fail($sformatf("link 4: replay started at even slot %0d", replay_start[4]));

    // Idle link owing returns: a read burst past the grant, the last
    // response corrupted while the design has nothing to send
    begin
      int base;
      slice[5].far.hold_responses = 1;
      for (int i = 0; i < 20; i++) send(5, 6'(CMD_RD + 7), 34'h0_0500_0000 + 34'(i) * 128);
      while (far_requests[5] < 20) core_cycles(8);
      base = far_responses[5];
      slice[5].far.hold_responses = 0;
      while (far_responses[5] < base + 19) @(posedge rx_clk[5]);
      slice[5].far.corrupt_rx(1);
    end
    wait_idle_link(5);
    read_replay_latency(5, 0);
    retire_waits(5);

    drain();
    check_tokens(0, 128);
    check_tokens(1, 20);
    check_tokens(5, 128);
    for (int n = 0; n < LINKS; n++)
      if (gap_max[n] > 2)
        fail($sformatf("link %0d: first replayed word %0d tx cycles after the marker", n, gap_max[n]));
    note($sformatf("worst replay latency %0d cycles over %0d replays, full-buffer replay %0d tx cycles",
                   latency_max, latency_reads, span_max[3]));
    if (latency_max >= 0) $display("FIGURE replay_latency_cycles %0d", latency_max);
    if (span_max[3] > 0) $display("FIGURE replay_span_cycles %0d", span_max[3]);
    headers_wait_for_tokens();
  endtask

  // ==========================================================================
  // Retire time: a read that reuses a tag as soon as its response has left
  // the port waits at the ingress until the tag has retired
  // ==========================================================================

  localparam int RETIRE_BURST = 16;
  localparam int RETIRE_JITTER = 3;

  // Cycles from asking for a read on this tag until the link sends it
  task automatic timed_read(int n, logic [33:0] addr, int tag, output longint taken, output Request r);
    longint asked;
    asked = cycle;
    send(n, CMD_RD, addr, tag);
    `ON_LINK(n, port.engine.get_last(r))
    while (!r.sent && cycle - asked < 2000) core_cycles(1);
    taken = r.sent ? r.sent_cycle - asked : 2000;
  endtask

  task automatic wait_answered(Request r);
    for (int waited = 0; !r.done && waited < 2000; waited++) core_cycles(1);
  endtask

  // A read on a free tag gives the path from the port to the PHY. A read
  // that reuses the tag of a lone response, and one that reuses the
  // highest of sixteen responses answered back to back, lowest tags
  // retiring first, must leave no later than the path and the retire time.
  task automatic retire_waits(int n);
    Request reads [$];
    Request probe;
    Request again;
    longint path;
    longint taken;
    longint waited;
    int     limit;
    int     done_before;
    logic [33:0] base;
    base = 34'h0_0580_0000;

    timed_read(n, base, RETIRE_BURST, path, probe);
    wait_answered(probe);
    timed_read(n, base + 34'h40, RETIRE_BURST, taken, again);
    waited = taken - path;
    limit = retire_bound(0) + RETIRE_JITTER;
    note($sformatf("link %0d: path %0d cycles; a read reusing a lone tag waited %0d more, limit %0d",
                   n, path, waited, limit));
    if (waited > limit)
      fail($sformatf("link %0d: read reusing a lone tag waited %0d cycles for its retire, limit %0d", n, waited, limit));
    wait_answered(again);

    done_before = far_requests[n];
    `ON_LINK(n, far.hold_responses = 1)
    for (int i = 0; i < RETIRE_BURST; i++) begin
      Request r;
      send(n, CMD_RD, base + 34'h1000 + 34'(i) * 64, i);
      `ON_LINK(n, port.engine.get_last(r))
      reads.push_back(r);
    end
    while (far_requests[n] < done_before + RETIRE_BURST) core_cycles(4);
    `ON_LINK(n, far.hold_responses = 0)
    wait_answered(reads[RETIRE_BURST - 1]);
    timed_read(n, base + 34'h2000, RETIRE_BURST - 1, taken, again);
    waited = taken - path;
    limit = retire_bound(RETIRE_BURST - 1) + RETIRE_JITTER;
    note($sformatf("link %0d: a read reusing the highest of %0d tags answered back to back waited %0d cycles, limit %0d",
                   n, RETIRE_BURST, waited, limit));
    if (waited > limit)
      fail($sformatf("link %0d: read reusing the highest of %0d tags waited %0d cycles for its retire, limit %0d",
                     n, RETIRE_BURST, waited, limit));
    wait_idle_link(n);
  endtask

  // With the far end's returns frozen, each port spends its link's tokens
  // exactly and then sends a write of three or four flits. Its header must
  // wait for tokens in the link while the rest of the packet stands in the
  // link's input, with nothing behind it at the port.
  task automatic headers_wait_for_tokens();
    Request waiting [LINKS];
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, far.withhold_rtc = 1)
    end
    core_cycles(100);
    for (int n = 0; n < LINKS; n++) begin
      int          tokens;
      logic [33:0] addr;
      tokens = int'(tokens_left[n]);
      addr = 34'h0_0800_0000 + 34'(n) * 34'h10000;
      for (int i = 0; i < tokens / 9; i++) send(n, 6'(CMD_WR + 7), addr + 34'(i) * 128);
      for (int i = 0; i < tokens % 9 / 2; i++) send(n, 6'(CMD_WR + 0), addr + 34'h8000 + 34'(i) * 128);
      send(n, 6'(CMD_WR + 1 + n % 2), addr + 34'hC000);
      `ON_LINK(n, port.engine.get_last(waiting[n]))
    end
    core_cycles(200);
    for (int n = 0; n < LINKS; n++) begin
      if (waiting[n].sent)
        fail($sformatf("link %0d: write sent with %0d tokens left", n, tokens_left[n]));
      `ON_LINK(n, far.withhold_rtc = 0)
    end
    core_cycles(150);
    for (int n = 0; n < LINKS; n++)
      if (!waiting[n].sent) fail($sformatf("link %0d: write still waits after tokens returned", n));
    drain();
  endtask

  // ==========================================================================
  // Retrain with requests and responses in flight
  // ==========================================================================

  task automatic run_retrain();
    int errors_before [LINKS];
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.posted_pct = 20)
      `ON_LINK(n, port.engine.max_open = 48)
    end
    slice[2].port.engine.alternate = 0;
    slice[2].port.engine.read_pct = 0;
    slice[3].port.engine.alternate = 0;
    slice[3].port.engine.read_pct = 20;
    slice[3].port.engine.posted_pct = 80;
    slice[5].port.engine.tag_lifo = 1;
    slice[5].port.engine.max_open = 4;
    slice[5].port.engine.short_sizes = 1;
    ring.write(7, LINK_CTRL, 16'h0002);
    traffic_all(1);
    core_cycles(400);

    // Posted writes left unacknowledged on link 3 are failed with code 2
    slice[3].far.withhold_rrp = 1;
    core_cycles(200);

    // Responses delayed past the retrain on link 4 are discarded by the far end
    for (int t = 0; t < 256; t++) slice[4].far.delay_tag(4 * 256 + t, 3000);
    core_cycles(100);

    for (int n = 0; n < LINKS; n++) errors_before[n] = error_count[n];
    fork
      ring.write(1, LINK_CTRL, 16'h0108);
      slice[1].far.start_retrain();
      ring.write(3, LINK_CTRL, 16'h0108);
      slice[3].far.start_retrain();
      slice[4].far.start_retrain();
      slice[5].far.start_retrain();
      begin
        slice[6].far.withhold_rrp = 1;
        repeat (3) begin
          slice[6].far.request_retry();
          core_cycles(150);
        end
      end
      slice[7].far.bad_rrp();
    join
    core_cycles(100);
    slice[3].far.withhold_rrp = 0;
    slice[6].far.withhold_rrp = 0;
    for (int t = 0; t < 256; t++) slice[4].far.tag_delay.delete(4 * 256 + t);
    wait_trains(1, 1000);
    wait_open();
    core_cycles(600);
    drain();

    for (int n = 0; n < LINKS; n++) begin
      if (trains[n] < 1)
        fail($sformatf("link %0d: no retrain seen at tx_data", n));
      note($sformatf("port %0d: %0d error responses", n, error_count[n] - errors_before[n]));
    end
    if (error_count[3] == errors_before[3])
      fail("port 3: no ERROR code 2 for posted writes lost in the retrain");
    reg_expect(7, LINK_STATUS, 16'h0001, 16'h000F);
    ring.write(7, LINK_CTRL, 16'h0008);
    // The far end discards unsent responses at retrain and the top's own
    // ERROR responses are not counted
    reg_expect(0, SPURIOUS_RSP, 16'h0000);
    reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
    rebuild_order();
  endtask

  // ==========================================================================
  // Rebuild order: reads held in the cube through a retrain by register
  // ==========================================================================

  // rx_clk cycles that a held response waits, far past the retrain that
  // discards it
  localparam int HELD_RESPONSE = 6000;
  localparam int REISSUE_WAIT = 3000;

  function automatic logic [33:0] rebuild_block(int n, int line);
    return 34'h0_0A00_0000 + 34'(n) * 34'h10000 + 34'(line) * 128;
  endfunction

  task automatic held_read(int n, logic [33:0] addr, int tag, output Request r);
    send(n, CMD_RD, addr, tag);
    `ON_LINK(n, port.engine.get_last(r))
    `ON_LINK(n, far.delay_tag(int'(r.tag), HELD_RESPONSE))
  endtask

  task automatic wait_request_sent(Request r, int limit);
    for (int waited = 0; !r.sent && waited < limit; waited += 4) core_cycles(4);
    if (!r.sent) fail($sformatf("port %0d: request tag 0x%03h not sent within %0d cycles", r.port, r.tag, limit));
  endtask

  task automatic retrain_by_register(int n);
    int trains_before;
    trains_before = trains[n];
    ring.write(n + 1, LINK_CTRL, 16'h0108);
    for (int waited = 0; trains[n] == trains_before && waited < 2000; waited += 4) core_cycles(4);
    if (trains[n] == trains_before) fail($sformatf("link %0d: no retrain after LINK_CTRL.retrain", n));
  endtask

  task automatic wait_link_up(int n);
    for (int waited = 0; !far_up[n] && waited < 3000; waited += 8) core_cycles(8);
    if (!far_up[n]) fail($sformatf("link %0d: not up 3000 cycles after its retrain", n));
  endtask

  // The only read to reissue holds the given tag, by default 0xff, the
  // walk's last step
  task automatic reissue_last_tag(int n, int tag = 255, int line = 0);
    Request read;
    held_read(n, rebuild_block(n, line), tag, read);
    wait_request_sent(read, 500);
    core_cycles(40);
    retrain_by_register(n);
    wait_link_up(n);
    for (int waited = 0; !read.reissued && waited < REISSUE_WAIT; waited += 4) core_cycles(4);
    if (!read.reissued) begin
      fail($sformatf("port %0d: read tag 0x%03h, the only one to reissue, not reissued %0d cycles after link-up",
                     n, read.tag, REISSUE_WAIT));
      return;
    end
    wait_answered(read);
    if (!read.done)
      fail($sformatf("port %0d: read tag 0x%03h not answered after its reissue", n, read.tag));
    else if (read.lost)
      fail($sformatf("port %0d: read tag 0x%03h failed after its reissue", n, read.tag));
  endtask

  // A read held in the cube, then a write of its port to the same block,
  // acknowledged or waiting at the ingress behind a posted write of port
  // holder. The cube may have performed the write, so a reissue could
  // return its data: the read must be failed with ERROR code 1 instead.
  task automatic write_after_held_read(int n, logic [5:0] cmd, int holder);
    Request read;
    Request write;
    Request blocking;
    logic [33:0] block;
    block = rebuild_block(n, 1);
    held_read(n, block, -1, read);
    wait_request_sent(read, 500);

    // Later write to the same block
    if (holder >= 0) begin
      `ON_LINK(holder, far.withhold_rrp = 1)
      send(holder, CMD_PWR, block);
      `ON_LINK(holder, port.engine.get_last(blocking))
      wait_request_sent(blocking, 500);
    end
    send(n, cmd, block);
    `ON_LINK(n, port.engine.get_last(write))
    if (holder >= 0) begin
      core_cycles(60);
      if (write.sent)
        fail($sformatf("port %0d: write left ahead of an unacknowledged posted write of port %0d to its block", n, holder));
    end else begin
      wait_finished('{write}, 600);
    end

    // Retrain, then the read's answer
    retrain_by_register(n);
    if (holder >= 0) begin
      wait_link_up(n);
      core_cycles(200);
      `ON_LINK(holder, far.withhold_rrp = 0)
    end
    wait_finished('{read, write}, 4000);
    if (!read.done)
      fail($sformatf("port %0d: read tag 0x%03h held through a retrain has no answer", n, read.tag));
    else if (read.reissued)
      fail($sformatf("port %0d: read tag 0x%03h reissued, although write tag 0x%03h of its port to the same block followed it into the retrain",
                     n, read.tag, write.tag));
    else if (!read.lost)
      fail($sformatf("port %0d: read tag 0x%03h answered without ERROR code 1 after the retrain", n, read.tag));
    if (write.lost && holder >= 0)
      fail($sformatf("port %0d: write tag 0x%03h waiting at the ingress failed in the retrain", n, write.tag));
    else if (write.lost)
      fail($sformatf("port %0d: write tag 0x%03h acknowledged before the retrain failed in it", n, write.tag));
  endtask

  // A posted write whose header stands in flit 1 of the beat that ends the
  // packet open at the retrain was accepted after the retrain began, and
  // must reach the cube after the reissues. The open packet is a write of
  // the port, so the read before it is failed, or it carries another port's
  // tag, so nothing of it is forwarded and the read is reissued.
  task automatic header_after_open_packet(int n, bit foreign);
    Request read;
    Request write;
    logic [33:0] block;
    block = rebuild_block(n, 2);

    // Read, open packet, posted write
    `ON_LINK(n, port.engine.hold_inside = 1)
    held_read(n, block, -1, read);
    if (foreign) begin
      `ON_LINK(n, port.engine.send_raw(6'(CMD_WR + 2), rebuild_block(n, 3), {3'((n + 1) % LINKS), 8'h20}))
    end else begin
      send(n, 6'(CMD_WR + 2), rebuild_block(n, 3));
    end
    send(n, CMD_PWR, block);
    `ON_LINK(n, port.engine.get_last(write))
    wait_request_sent(read, 500);
    for (int waited = 0; !port_held[n] && waited < 200; waited++) core_cycles(1);
    if (!port_held[n]) fail($sformatf("port %0d: packet not left open for the retrain", n));

    // Rest of the packet offered during the retrain
    core_cycles(40);
    retrain_by_register(n);
    `ON_LINK(n, port.engine.hold = 0)
    wait_finished('{read, write}, 4000);
    if (!write.taken)
      fail($sformatf("port %0d: posted write behind the open packet not taken", n));
    else if (write.accept_epoch <= read.accept_epoch)
      fail($sformatf("port %0d: posted write tag 0x%03h taken before the retrain", n, write.tag));
    if (!read.done)
      fail($sformatf("port %0d: read tag 0x%03h held through a retrain has no answer", n, read.tag));
    else if (read.reissued && (!write.sent || write.sent_cycle < read.sent_cycle))
      fail($sformatf("port %0d: posted write tag 0x%03h, taken with the end of the open packet, left before the reissue of read tag 0x%03h",
                     n, write.tag, read.tag));
    else if (!read.reissued && !read.lost)
      fail($sformatf("port %0d: read tag 0x%03h answered although the cube held its response", n, read.tag));
  endtask

  task automatic rebuild_order();
    fork
      reissue_last_tag(0);
      write_after_held_read(1, 6'(CMD_WR), -1);
      write_after_held_read(2, 6'(CMD_PWR), -1);
      write_after_held_read(3, 6'(CMD_WR), 4);
      header_after_open_packet(5, 0);
      header_after_open_packet(6, 1);
    join
    drain();
    reg_expect(0, SPURIOUS_RSP, 16'h0000);
    reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
    reissue_every_link();
  endtask

  // Each slice reissues a read from its own header bank, on a row that
  // differs from slice to slice
  function automatic int reissue_tag(int n);
    return 'h30 + 'h17 * n;
  endfunction

  task automatic reissue_every_link();
    fork
      begin
        for (int n = 0; n < LINKS; n++) begin
          fork
            automatic int link = n;
            reissue_last_tag(link, reissue_tag(link), 4);
          join_none
        end
        wait fork;
      end
    join
    drain();
  endtask

  // ==========================================================================
  // Ordering window
  // ==========================================================================

  // Every read answered and every posted write acknowledged, then the time
  // the window needs to retire the entries; at most limit cycles in all
  function automatic bit finished(Request r);
    return is_posted(r.cmd) ? (r.acked || r.done) : r.done;
  endfunction

  task automatic wait_finished(Request list [$], int limit);
    int  waited;
    bit  all_done;
    waited = 0;
    all_done = 0;
    while (!all_done && waited < limit - SETTLE_CYCLES) begin
      all_done = 1;
      foreach (list[i]) if (!finished(list[i])) all_done = 0;
      if (!all_done) begin
        core_cycles(4);
        waited += 4;
      end
    end
    core_cycles(all_done ? SETTLE_CYCLES : limit - waited);
  endtask

  // Posted write on one port, a read of its block on another port a fixed
  // number of cycles later
  task automatic posted_then_read(int writer, int reader, int apart, logic [33:0] addr);
    Request write_request;
    Request read_request;
    `ON_LINK(writer, port.engine.hold = 1)
    `ON_LINK(reader, port.engine.hold = 1)
    send(writer, 6'(CMD_PWR + 7), addr);
    `ON_LINK(writer, port.engine.get_last(write_request))
    send(reader, 6'(CMD_RD + 7), addr);
    `ON_LINK(reader, port.engine.get_last(read_request))
    core_cycles(4);
    @(posedge core_clk);
    `ON_LINK(writer, port.engine.hold = 0)
    core_cycles(apart);
    `ON_LINK(reader, port.engine.hold = 0)
    wait_finished('{write_request, read_request}, 250);
    note($sformatf("posted write on port %0d at cycle %0d, read on port %0d at cycle %0d (asked %0d apart)",
                   writer, write_request.accept_cycle, reader, read_request.accept_cycle, apart));
  endtask

  // The window allocates one entry a cycle, so six of the seven writes wait
  // for theirs and must still hold the reads. A lone posted write of port
  // late goes first, so that its write of the round is likely to be
  // allocated last, and the reader asks for that block first.
  task automatic seven_writers(int reader, int late, logic [33:0] base);
    Request writes [LINKS];
    Request round [$];
    int     first;
    first = -1;
    send(late, 6'(CMD_PWR + 0), base + 34'h800);
    core_cycles(30);
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.hold = 1)
    end
    for (int n = 0; n < LINKS; n++)
      if (n != reader) begin
        send(n, 6'(CMD_PWR + 7), base + 34'(n) * 128);
        `ON_LINK(n, port.engine.get_last(writes[n]))
        writes[n].keeps_place = 1;
        round.push_back(writes[n]);
        if (first < 0) first = n;
      end
    for (int k = -1; k < LINKS; k++) begin
      int n;
      n = k < 0 ? late : k;
      if (n != reader && !(k >= 0 && n == late)) begin
        Request r;
        send(reader, 6'(CMD_RD + 7), base + 34'(n) * 128);
        `ON_LINK(reader, port.engine.get_last(r))
        round.push_back(r);
      end
    end
    core_cycles(4);
    @(posedge core_clk);
    for (int n = 0; n < LINKS; n++) begin
      if (n != reader) `ON_LINK(n, port.engine.hold = 0)
    end
    core_cycles(1);
    `ON_LINK(reader, port.engine.hold = 0)
    wait_finished(round, 300);
    for (int n = 0; n < LINKS; n++)
      if (n != reader && writes[n].accept_cycle != writes[first].accept_cycle)
        fail($sformatf("port %0d: posted write taken at cycle %0d, port %0d's at cycle %0d",
                       n, writes[n].accept_cycle, first, writes[first].accept_cycle));
    check_allocation_order(reader, late, writes);
  endtask

  // The window allocates writes that pass its check in one cycle in
  // rotating port order from the port after the last one allocated, here
  // the late port. Each write leaves its link after the one allocated
  // before it, give or take the crossing of two different tx clocks.
  localparam int ORDER_JITTER = 2;

  task automatic check_allocation_order(int reader, int late, Request writes [LINKS]);
    bit    ports [8];
    int    order [$];
    string seen;
    for (int n = 0; n < LINKS; n++) ports[n] = (n != reader);
    allocation_order(late, ports, order);
    seen = "";
    foreach (order[i]) begin
      seen = {seen, $sformatf(" %0d@%0d", order[i], writes[order[i]].sent_cycle - writes[order[0]].sent_cycle)};
      if (!writes[order[i]].sent)
        fail($sformatf("port %0d: posted write of the round not sent", order[i]));
      else if (i > 0 && writes[order[i]].sent_cycle + ORDER_JITTER < writes[order[i - 1]].sent_cycle)
        fail($sformatf("port %0d: posted write allocated after port %0d's left its link %0d cycles before it",
                       order[i], order[i - 1], writes[order[i - 1]].sent_cycle - writes[order[i]].sent_cycle));
    end
    note($sformatf("posted writes in allocation order, port@cycle:%s", seen));
  endtask

  localparam int READ_LINK [7] = '{4, 5, 6, 7, 5, 6, 4};
  localparam int READ_LINE [7] = '{7, 7, 7, 7, 0, 1, 2};

  function automatic logic [33:0] full_block(int n, int line);
    return 34'h0_2000_0000 + 34'(n) * 34'h10000 + 34'(line) * 128;
  endfunction

  task automatic hold_posted(int n, logic [33:0] addr, ref Request held [$]);
    Request r;
    send(n, 6'(CMD_PWR + 7), addr);
    `ON_LINK(n, port.engine.get_last(r))
    held.push_back(r);
  endtask

  task automatic wait_sent(Request held [$], int limit);
    bit all_sent;
    wait_all_sent(held, limit, all_sent);
    if (!all_sent) fail($sformatf("posted writes with acknowledgements held not sent within %0d cycles", limit));
  endtask

  task automatic run_order();
    logic [15:0] count;
    Request extra_write;
    Request held_read;
    Request held [$];
    Request held_reads [$];

    // One and two cycles apart, both directions between port pairs
    posted_then_read(0, 1, 1, 34'h0_1000_0000);
    posted_then_read(1, 0, 2, 34'h0_1000_0400);
    posted_then_read(2, 5, 1, 34'h0_1000_0800);
    posted_then_read(6, 3, 2, 34'h0_1000_0C00);

    // Same block, same cycle: either order is allowed
    posted_then_read(4, 7, 0, 34'h0_1000_1000);

    // Posted writes on seven idle ports in one cycle, and reads of their
    // blocks on the eighth from the next cycle on, each port reading once
    // and each port's write held longest once
    for (int reader = LINKS - 1; reader >= 0; reader--)
      seven_writers(reader, (reader + 1) % LINKS, 34'h0_1000_3000 + 34'(LINKS - 1 - reader) * 34'h1000);

    // Writes on two ports to one block in turn, then reads from a third
    for (int i = 0; i < 8; i++) begin
      send(i % 2, 6'(CMD_PWR + 7), 34'h0_1000_2000);
      core_cycles(int'($urandom_range(1, 3)));
    end
    core_cycles(10);
    send(2, 6'(CMD_RD + 7), 34'h0_1000_2000);
    slice[2].port.engine.get_last(held_read);
    wait_finished('{held_read}, 400);

    // Full window: acknowledgements held on links 4 to 7. The last write of
    // links 4 to 6 goes alone once the others are sent, so that the last
    // entries to be allocated are known.
    for (int n = 4; n < 8; n++) begin
      `ON_LINK(n, far.withhold_rrp = 1)
    end
    core_cycles(20);
    for (int n = 4; n < 8; n++)
      for (int i = 0; i < 8; i++)
        if (i < 7 || n == 7) hold_posted(n, full_block(n, i), held);
    wait_sent(held, 3000);
    for (int n = 4; n < 7; n++) begin
      hold_posted(n, full_block(n, 7), held);
      wait_sent(held, 500);
    end
    core_cycles(100);
    reg_read(0, WINDOW_COUNT, count);
    note($sformatf("window holds %0d entries", count[5:0]));
    if (count[5:0] != 32) fail($sformatf("WINDOW_COUNT %0d with 32 posted writes held", count[5:0]));

    // A 33rd posted write waits, and so do reads of held blocks from seven
    // ports, the blocks of the last three writes among them
    send(7, 6'(CMD_PWR + 7), 34'h0_2100_0000);
    slice[7].port.engine.get_last(extra_write);
    for (int n = 0; n < 7; n++) begin
      Request r;
      send(n, 6'(CMD_RD + 7), full_block(READ_LINK[n], READ_LINE[n]));
      `ON_LINK(n, port.engine.get_last(r))
      held_reads.push_back(r);
    end
    core_cycles(300);
    if (extra_write.sent) fail("port 7: a posted write left while the window was full");
    foreach (held_reads[i])
      if (held_reads[i].sent)
        fail($sformatf("port %0d: a read left ahead of a held posted write to block 0x%07h", i, held_reads[i].addr[33:6]));
    for (int n = 4; n < 8; n++) begin
      `ON_LINK(n, far.withhold_rrp = 0)
    end

    // Retrain of a link with four unacknowledged posted writes to different
    // blocks behind an acknowledged one. Their entries hold reads of the
    // first and last block from other ports until link_up rises, and then
    // each write, and no other, gets one ERROR code 2.
    held.push_back(extra_write);
    foreach (held_reads[i]) held.push_back(held_reads[i]);
    wait_finished(held, 400);
    begin
      Request flushed [$];
      Request acknowledged;
      Request last_read;
      int     trains_before;
      int     errors_before;
      logic [15:0] entries;
      send(0, 6'(CMD_PWR + 1), 34'h0_2200_0400);
      slice[0].port.engine.get_last(acknowledged);
      while (!acknowledged.acked) core_cycles(4);
      core_cycles(100);
      slice[0].far.withhold_rrp = 1;
      slice[0].far.first_train_delay = 600;
      for (int i = 0; i < 4; i++) begin
        Request r;
        send(0, 6'(CMD_PWR + 3), 34'h0_2200_0000 + 34'(i) * 34'h1040);
        slice[0].port.engine.get_last(r);
        flushed.push_back(r);
      end
      wait_sent(flushed, 500);
      core_cycles(20);
      errors_before = error_count[0];
      trains_before = trains[0];
      ring.write(1, LINK_CTRL, 16'h0108);
      while (trains[0] == trains_before) core_cycles(1);
      send(1, 6'(CMD_RD + 3), flushed[0].addr);
      slice[1].port.engine.get_last(held_read);
      send(2, 6'(CMD_RD + 3), flushed[3].addr);
      slice[2].port.engine.get_last(last_read);
      core_cycles(40);
      reg_read(0, WINDOW_COUNT, entries);
      if (slice[0].far.sent_final)
        note("link 0 came up before the window could be read");
      else if (entries[5:0] != 4)
        fail($sformatf("WINDOW_COUNT %0d during a retrain with four posted writes held", entries[5:0]));
      if (!slice[0].far.sent_final) begin
        if (held_read.sent) fail("port 1: read left while link 0 retrains with a posted write to its block");
        if (last_read.sent) fail("port 2: read left while link 0 retrains with a posted write to its block");
      end
      slice[0].far.withhold_rrp = 0;
      while (!slice[0].far.up) core_cycles(8);
      slice[0].far.first_train_delay = 0;
      wait_finished(flushed, 300);
      foreach (flushed[i])
        if (!flushed[i].done || !flushed[i].lost)
          fail($sformatf("port 0: no ERROR code 2 for posted write tag 0x%03h held through a retrain", flushed[i].tag));
      if (acknowledged.lost)
        fail($sformatf("port 0: ERROR code 2 for acknowledged posted write tag 0x%03h", acknowledged.tag));
      if (error_count[0] - errors_before != 4)
        fail($sformatf("port 0: %0d ERROR responses for four posted writes lost in a retrain", error_count[0] - errors_before));
      if (!held_read.sent || !last_read.sent)
        fail("ports 1 and 2: reads still held after link 0 came up");
    end

    // A write waiting at its ingress when its own link retrains goes on
    // after the port opens and is answered, never failed
    core_cycles(200);
    begin
      Request holder;
      Request waiting;
      int     trains_before;
      slice[0].far.withhold_rrp = 1;
      send(0, 6'(CMD_PWR + 1), 34'h0_2300_0000);
      slice[0].port.engine.get_last(holder);
      while (!holder.sent) core_cycles(4);
      send(1, 6'(CMD_WR + 1), 34'h0_2300_0000);
      slice[1].port.engine.get_last(waiting);
      core_cycles(60);
      if (waiting.sent)
        fail("port 1: write left ahead of an unacknowledged posted write to its block");
      trains_before = trains[1];
      ring.write(2, LINK_CTRL, 16'h0108);
      while (trains[1] == trains_before) core_cycles(1);
      while (!slice[1].far.up) core_cycles(8);
      core_cycles(400);
      slice[0].far.withhold_rrp = 0;
      wait_finished('{waiting}, 400);
      if (!waiting.done || waiting.lost)
        fail($sformatf("port 1: write waiting at its ingress through a retrain %s",
                       waiting.lost ? "was failed" : "got no response"));
    end

    // Random traffic across shared blocks
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.region_base = 34'h0_3000_0000)
      `ON_LINK(n, port.engine.region_lines = 16)
      `ON_LINK(n, port.engine.alternate = 0)
      `ON_LINK(n, port.engine.read_pct = 50)
      `ON_LINK(n, port.engine.posted_pct = 50)
      `ON_LINK(n, port.engine.max_open = 16)
    end
    traffic_all(1);
    #1500;
    drain();
    reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.traffic = 0)
    end
    posted_bursts();
    short_retrain(5);

    // A long acknowledgement on link 2, then a full count of posted writes
    // on port 3, both links retrained together
    begin
      Request acknowledged;
      long_acknowledgement(2, 5, acknowledged);
      fork
        posted_tag_limit(3);
        begin
          core_cycles(300);
          retrain_by_register(2);
        end
      join
      if (acknowledged.lost)
        fail($sformatf("port 2: ERROR code 2 for posted write tag 0x%03h acknowledged long before the retrain",
                       acknowledged.tag));
    end
    drain();
    reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
  endtask

  // ==========================================================================
  // Window retire after a long acknowledgement, posted write count
  // ==========================================================================

  // Nine-flit writes behind a posted write, so that ack passes its slot by
  // more than 255 flits in one step
  localparam int LONG_ACK_WRITES = 37;
  localparam int LONG_ACK_PATH = 40;

  task automatic long_acknowledgement(int a, int b, output Request write);
    Request      bulk [$];
    Request      read;
    bit          all_sent;
    longint      acked_at;
    logic [15:0] entries;
    logic [33:0] block;
    block = 34'h0_2600_0000;
    wait_idle_link(a);

    // Posted write and bulk writes, pointer held
    `ON_LINK(a, far.withhold_rrp = 1)
    send(a, CMD_PWR, block);
    `ON_LINK(a, port.engine.get_last(write))
    bulk.push_back(write);
    for (int i = 0; i < LONG_ACK_WRITES; i++) begin
      Request r;
      send(a, 6'(CMD_WR + 7), block + 34'h1000 + 34'(i) * 128);
      `ON_LINK(a, port.engine.get_last(r))
      bulk.push_back(r);
    end
    wait_all_sent(bulk, 3000, all_sent);
    if (!all_sent) fail($sformatf("port %0d: writes with acknowledgements held not sent", a));

    // Read of the same block from another port
    send(b, CMD_RD, block);
    `ON_LINK(b, port.engine.get_last(read))
    core_cycles(100);
    if (read.sent)
      fail($sformatf("port %0d: read left ahead of an unacknowledged posted write of port %0d to its block", b, a));

    // The far end returns its pointer: ack jumps past the posted write
    `ON_LINK(a, far.withhold_rrp = 0)
    for (int waited = 0; rx_rrp[a] != tx_wr[a] && waited < 500; waited++) core_cycles(1);
    acked_at = cycle;
    note($sformatf("link %0d: ack passes posted write tag 0x%03h by %0d flits at once", a, write.tag,
                   10'(tx_wr[a] - write.frp)));
    while (!read.sent && cycle - acked_at < 1000) core_cycles(1);
    if (!read.sent)
      fail($sformatf("port %0d: read of block 0x%07h still waits 1000 cycles after ack passed the posted write to it",
                     b, block[33:6]));
    else if (read.sent_cycle - acked_at > ACK_SETTLE + LONG_ACK_PATH)
      fail($sformatf("port %0d: read of block 0x%07h sent %0d cycles after ack passed the posted write, limit %0d",
                     b, block[33:6], read.sent_cycle - acked_at, ACK_SETTLE + LONG_ACK_PATH));
    else
      note($sformatf("port %0d: read sent %0d cycles after ack passed the posted write", b, read.sent_cycle - acked_at));

    // Window empty within the retire time
    while (cycle - acked_at < ACK_SETTLE) core_cycles(1);
    reg_read(0, WINDOW_COUNT, entries);
    if (entries[5:0] != 0)
      fail($sformatf("WINDOW_COUNT %0d from %0d cycles after link %0d's ack passed its last posted write",
                     entries[5:0], ACK_SETTLE, a));
    bulk.push_back(read);
    wait_finished(bulk, 1000);
  endtask

  // With its link's acknowledgements held, a port takes 32 posted writes
  // and then stops. Each ERROR code 2 of the retrain then names a write
  // whose tag the fabric has not yet reused. The 32nd write has three
  // flits, so that its packet is open at the retrain and the header of the
  // 33rd stands in flit 1 of the beat that ends it. That beat may go in
  // once some of the ERROR responses have left, and the ERROR of each
  // older write must have left before.
  localparam int POSTED_FLOOD = 40;
  localparam int REPORT_HOLD = 12;

  task automatic hold_last_error(int a, Request writes [$]);
    int reported;
    int left;
    reported = 0;
    foreach (writes[i]) reported += writes[i].sent && !writes[i].acked && writes[i].sent_epoch < epoch[a];
    left = reported;
    for (int waited = 0; left > 1 && waited < 2000; waited++) begin
      core_cycles(1);
      left = reported;
      foreach (writes[i]) left -= writes[i].lost;
    end
    if (left == 1) `ON_LINK(a, port.engine.hold_rsp = REPORT_HOLD)
  endtask

  task automatic posted_tag_limit(int a);
    Request writes [$];
    int     taken;
    `ON_LINK(a, far.withhold_rrp = 1)
    for (int i = 0; i < POSTED_FLOOD; i++) begin
      Request r;
      send(a, i == POSTED_REUSE - 1 ? 6'(CMD_PWR + 1) : CMD_PWR, 34'h0_3100_0000 + 34'(i) * 64);
      `ON_LINK(a, port.engine.get_last(r))
      writes.push_back(r);
    end

    // Port stops at the reuse distance
    core_cycles(300);
    taken = 0;
    foreach (writes[i]) taken += writes[i].taken;
    note($sformatf("port %0d: %0d posted writes taken with link %0d's acknowledgements held", a, taken, a));
    if (taken != POSTED_REUSE)
      fail($sformatf("port %0d: %0d posted writes taken with its link's acknowledgements held, expected %0d",
                     a, taken, POSTED_REUSE));

    // Retrain fails the writes sent. The fabric holds back the report's
    // last ERROR response for a few cycles, so that it waits in the egress
    // buffer while the port could take the beat behind the 32nd write.
    retrain_by_register(a);
    `ON_LINK(a, far.withhold_rrp = 0)
    hold_last_error(a, writes);
    wait_finished(writes, 4000);
    foreach (writes[i])
      if (writes[i].sent && writes[i].sent_epoch < epoch[a] && !writes[i].acked && !writes[i].lost)
        fail($sformatf("port %0d: posted write tag 0x%03h unacknowledged at the retrain has no ERROR code 2", a, writes[i].tag));
      else if (writes[i].accept_epoch == epoch[a] && writes[i].lost)
        fail($sformatf("port %0d: posted write tag 0x%03h taken after the retrain failed", a, writes[i].tag));
  endtask

  // ==========================================================================
  // Posted writes back to back
  // ==========================================================================

  // A port takes a beat with one header every cycle, as a header may be
  // queried as the follower of the previous cycle's query, and the window
  // allocates one entry a cycle. Two-flit posted writes on one port at a
  // time therefore leave the link at one a tx_clk cycle, once the first
  // has left.
  localparam int POSTED_BURST = 16;
  localparam int BURST_SLACK = 8;

  function automatic logic [33:0] burst_block(int n, int i);
    return 34'h0_2800_0000 + 34'(n) * 34'h10000 + 34'(i) * 64;
  endfunction

  task automatic wait_all_sent(Request list [$], int limit, output bit all_sent);
    int waited;
    waited = 0;
    all_sent = 0;
    while (!all_sent && waited < limit) begin
      core_cycles(4);
      waited += 4;
      all_sent = 1;
      foreach (list[i]) if (!list[i].sent) all_sent = 0;
    end
  endtask

  task automatic posted_bursts();
    real tx_period;
    int  limit;
    tx_period = 1.28 * (1.0 + drift * 3.5);
    limit = int'($ceil(real'(POSTED_BURST - 1) * tx_period / period_ns)) + BURST_SLACK;
    for (int n = 0; n < LINKS; n++) begin
      Request writes [$];
      bit     all_sent;
      `ON_LINK(n, port.engine.hold = 1)
      for (int i = 0; i < POSTED_BURST; i++) begin
        Request r;
        send(n, CMD_PWR, burst_block(n, i));
        `ON_LINK(n, port.engine.get_last(r))
        writes.push_back(r);
      end
      @(posedge core_clk);
      `ON_LINK(n, port.engine.hold = 0)
      wait_all_sent(writes, 400, all_sent);
      if (!all_sent) begin
        fail($sformatf("port %0d: burst of %0d posted writes not sent", n, POSTED_BURST));
      end else begin
        longint span;
        span = writes[POSTED_BURST - 1].sent_cycle - writes[0].sent_cycle;
        note($sformatf("port %0d: %0d posted writes accepted over %0d cycles, sent over %0d", n, POSTED_BURST,
                       writes[POSTED_BURST - 1].accept_cycle - writes[0].accept_cycle, span));
        if (span > longint'(limit))
          fail($sformatf("port %0d: %0d two-flit posted writes left link %0d over %0d core cycles, limit %0d",
                         n, POSTED_BURST, n, span, limit));
      end
      core_cycles(40);
    end
  endtask

  // ==========================================================================
  // Retrain shorter than one window scan
  // ==========================================================================

  // The cube starts a retrain in the middle of a burst of posted writes and
  // answers the link's first TRAIN at once, so that the link is up again
  // before the window has visited every entry. The burst is long enough
  // that the port still takes writes when the retrain starts, so queries in
  // flight then allocate entries during the retrain, and writes
  // acknowledged but not yet retired leave without a response. Every write
  // must end acknowledged or with ERROR code 2.
  localparam int SHORT_BURST = 40;
  localparam int SHORT_START = 6;

  task automatic short_retrain(int n);
    Request writes [$];
    int     trains_before;
    longint started;
    `ON_LINK(n, far.prompt_train = 1)
    `ON_LINK(n, port.engine.hold = 1)
    for (int i = 0; i < SHORT_BURST; i++) begin
      Request r;
      send(n, CMD_PWR, burst_block(n, 32 + i));
      `ON_LINK(n, port.engine.get_last(r))
      writes.push_back(r);
    end
    @(posedge core_clk);
    `ON_LINK(n, port.engine.hold = 0)
    for (int waited = 0; !writes[SHORT_START].sent && waited < 400; waited++) core_cycles(1);
    trains_before = trains[n];
    `ON_LINK(n, far.start_retrain())
    for (int waited = 0; trains[n] == trains_before && waited < 400; waited++) core_cycles(1);
    started = cycle;
    for (int waited = 0; !far_up[n] && waited < 400; waited++) core_cycles(1);
    note($sformatf("link %0d: cube up %0d cycles after the link's first TRAIN reached it", n, cycle - started));
    `ON_LINK(n, far.prompt_train = 0)
    wait_finished(writes, 1000);
    foreach (writes[i])
      if (!finished(writes[i]))
        fail($sformatf("port %0d: posted write tag 0x%03h neither acknowledged nor failed after a short retrain", n, writes[i].tag));
  endtask

  // ==========================================================================
  // Retrain by the cube across the pointer wrap
  // ==========================================================================

  // A two-flit posted write takes slots 995 and 996 with ack equal to wr,
  // and nine-flit writes behind it carry wr past 1024. The cube refuses the
  // posted write and, with its retry limit at 0, retrains at once. Its
  // TRAIN carries rrp 0, which lies between the link's ack and wr but
  // acknowledges nothing.
  localparam int WRAP_SLOT   = 995;
  localparam int WRAP_WRITES = 8;
  localparam int WRAP_WAIT   = 2000;

  function automatic logic [33:0] wrap_block(int n, int line);
    return 34'h0_0C00_0000 + 34'(n) * 34'h10000 + 34'(line) * 128;
  endfunction

  // Requests that bring wr to the slot, then all answered and acknowledged
  task automatic fill_to_slot(int n, int slot);
    int gap;
    int line;
    gap = (slot - int'(tx_wr[n])) & (POINTER_MOD - 1);
    line = 16;
    while (gap > 0) begin
      int size;
      size = gap >= 11 ? 9 : (gap == 10 ? 5 : gap);
      send(n, size == 1 ? 6'(CMD_RD) : 6'(CMD_WR + size - 2), wrap_block(n, line));
      gap -= size;
      line++;
    end
    core_cycles(2);
    wait_idle_link(n);
  endtask

  task automatic refused_write_at_wrap(int n);
    Request     write;
    Request     others [$];
    int         trains_before;
    logic [9:0] highest;
    fill_to_slot(n, WRAP_SLOT);
    if (tx_wr[n] != 10'(WRAP_SLOT) || rx_rrp[n] != 10'(WRAP_SLOT))
      fail($sformatf("link %0d: wr %0d and returned pointer %0d before the posted write, expected both %0d",
                     n, tx_wr[n], rx_rrp[n], WRAP_SLOT));

    // Pointer frozen, tokens still returned, the posted write refused
    `ON_LINK(n, far.withhold_rrp = 1)
    `ON_LINK(n, far.retry_limit = 0)
    `ON_LINK(n, far.corrupt_tx(1))
    send(n, CMD_PWR, wrap_block(n, 0));
    `ON_LINK(n, port.engine.get_last(write))
    for (int i = 0; i < WRAP_WRITES; i++) begin
      Request r;
      send(n, 6'(CMD_WR + 7), wrap_block(n, 1 + i));
      `ON_LINK(n, port.engine.get_last(r))
      others.push_back(r);
    end

    // Retrain, and the highest frp sent before it
    trains_before = trains[n];
    highest = tx_wr[n];
    for (int waited = 0; trains[n] == trains_before && waited < 1000; waited++) begin
      highest = tx_wr[n];
      core_cycles(1);
    end
    `ON_LINK(n, far.withhold_rrp = 0)
    `ON_LINK(n, far.retry_limit = 16)
    if (trains[n] == trains_before) begin
      fail($sformatf("link %0d: no retrain after the cube refused a posted write with its retry limit at 0", n));
      return;
    end
    note($sformatf("link %0d: posted write tag 0x%03h sent with frp %0d, highest frp %0d before the retrain",
                   n, write.tag, write.frp, highest));
    if (!write.sent || write.frp != 10'(WRAP_SLOT + 2))
      fail($sformatf("link %0d: posted write tag 0x%03h not sent at slot %0d before the retrain", n, write.tag, WRAP_SLOT));

    // ERROR code 2 once the link is up again
    wait_link_up(n);
    others.push_back(write);
    wait_finished(others, WRAP_WAIT);
    if (write.acked)
      fail($sformatf("port %0d: posted write tag 0x%03h refused by the cube counted as acknowledged", n, write.tag));
    else if (!write.done || !write.lost)
      fail($sformatf("port %0d: posted write tag 0x%03h in slots %0d and %0d, refused by the cube before a retrain whose TRAIN carried rrp 0, has no ERROR code 2 %0d cycles after link-up",
                     n, write.tag, WRAP_SLOT, WRAP_SLOT + 1, WRAP_WAIT));
  endtask

  // Random traffic with posted writes, and a cube on every link that holds
  // its returned pointer from 64 flits before pointer 0 and retrains once
  // an accepted packet carries its stream past it. The links start from
  // staggered pointers, so that their holds do not fill the window at once.
  localparam int WRAP_TRAFFIC_NS = 2000;

  function automatic int wrap_start(int n);
    return POINTER_MOD - 160 - 32 * n;
  endfunction

  task automatic wrap_retrain_traffic();
    int      trains_before [LINKS];
    int      errors_before [LINKS];
    bit      retrained [LINKS];
    int      left;
    realtime start;
    fork
      begin
        for (int n = 0; n < LINKS; n++) begin
          fork
            automatic int link = n;
            fill_to_slot(link, wrap_start(link));
          join_none
        end
        wait fork;
      end
    join

    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.alternate = 0)
      `ON_LINK(n, port.engine.read_pct = 20)
      `ON_LINK(n, port.engine.posted_pct = 40)
      `ON_LINK(n, port.engine.short_sizes = 1)
      `ON_LINK(n, port.engine.max_open = 32)
      `ON_LINK(n, far.retrain_at_wrap = 1)
      trains_before[n] = trains[n];
      errors_before[n] = error_count[n];
      retrained[n] = 0;
    end
    traffic_all(1);

    // Traffic stops on each link at its retrain
    left = LINKS;
    start = $realtime;
    while (left > 0 && $realtime - start < WRAP_TRAFFIC_NS) begin
      core_cycles(4);
      for (int n = 0; n < LINKS; n++)
        if (!retrained[n] && trains[n] != trains_before[n]) begin
          retrained[n] = 1;
          left--;
          traffic(n, 0);
        end
    end
    traffic_all(0);
    for (int n = 0; n < LINKS; n++)
      if (!retrained[n]) begin
        fail($sformatf("link %0d: no retrain at the pointer wrap within %0d ns", n, WRAP_TRAFFIC_NS));
        `ON_LINK(n, far.retrain_at_wrap = 0)
      end
    wait_open();
    drain();
    for (int n = 0; n < LINKS; n++)
      note($sformatf("port %0d: %0d error responses after a retrain at the pointer wrap", n, error_count[n] - errors_before[n]));
    reg_expect(0, SPURIOUS_RSP, 16'h0000);
    reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
  endtask

  task automatic run_wrap_retrain();
    fork
      begin
        for (int n = 0; n < LINKS; n++) begin
          fork
            automatic int link = n;
            refused_write_at_wrap(link);
          join_none
        end
        wait fork;
      end
    join
    drain();
    reg_expect(0, SPURIOUS_RSP, 16'h0000);
    reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
    wrap_retrain_traffic();
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  function automatic logic [15:0] test_limit(int n);
    return 16'(8'h21 + 8'(n * 7));
  endfunction

  // Reset value, an unknown address, and a retry limit of the link's own
  // that a write to a read-only register must leave alone
  task automatic link_registers(int n);
    reg_expect(n + 1, LINK_CTRL, 16'h0008);
    reg_unknown(n + 1, 'h09 + n, 0);
    ring.write(n + 1, LINK_CTRL, test_limit(n));
    ring.write(n + 1, TOKENS, 16'h0000);
    reg_expect(n + 1, LINK_CTRL, test_limit(n));
  endtask

  // The retrain bit reads back zero, the limit stays, and RETRAIN_COUNT
  // counts one retrain and clears when written
  task automatic register_retrains();
    int trains_before [LINKS];
    for (int n = 0; n < LINKS; n++) trains_before[n] = trains[n];
    for (int n = 0; n < LINKS; n++) ring.write(n + 1, LINK_CTRL, 16'h0100 | test_limit(n));
    for (int n = 0; n < LINKS; n++) begin
      realtime start;
      start = $realtime;
      while (trains[n] == trains_before[n] && $realtime - start < 2000) core_cycles(8);
      if (trains[n] == trains_before[n]) fail($sformatf("link %0d: no retrain after LINK_CTRL.retrain", n));
    end
    wait_open();
    for (int n = 0; n < LINKS; n++) begin
      reg_expect(n + 1, LINK_CTRL, test_limit(n));
      reg_expect(n + 1, RETRAIN_COUNT, 16'h0001);
      reg_expect(n + 1, TOKENS, 16'h0080, 16'h00FF);
      ring.write(n + 1, RETRAIN_COUNT, 16'h0000);
      ring.write(n + 1, LINK_CTRL, 16'h0008);
    end
    reg_expect(8, RETRAIN_COUNT, 16'h0000);
    reg_expect(8, LINK_STATUS, 16'h0001, 16'h000F);
  endtask

  task automatic run_ring();
    logic [15:0] value;

    // Top registers, while the ports open after power-on
    fork
      wait_open();
      begin
        reg_expect(0, TOP_ID, 16'h5252);
        ring.write(0, TOP_ID, 16'h0000);
        reg_expect(0, TOP_ID, 16'h5252);
        reg_expect(0, SCRATCH, 16'h0000);
        ring.write(0, SCRATCH, 16'hA5A5);
        reg_expect(0, SCRATCH, 16'hA5A5);
        reg_expect(0, OVERFLOW, 16'h0000);
        ring.write(0, OVERFLOW, 16'h00FF);
        reg_expect(0, OVERFLOW, 16'h0000);
        reg_expect(0, WINDOW_COUNT, 16'h0000, 16'h003F);
        ring.write(0, SPURIOUS_RSP, 16'h0000);
        reg_expect(0, SPURIOUS_RSP, 16'h0000);
        reg_unknown(0, 'h06, 0);
      end
    join

    // A request with another port's tag is dropped and counted
    slice[0].port.engine.send_raw(6'(CMD_RD + 7), 34'h0_0000_0000, 11'h105);
    slice[0].port.engine.send_raw(6'(CMD_WR + 7), 34'h0_0000_0080, 11'h7FF);
    core_cycles(100);
    reg_expect(0, TAG_ERRORS, 16'h0002);
    ring.write(0, TAG_ERRORS, 16'h0000);
    reg_expect(0, TAG_ERRORS, 16'h0000);

    // Every register of every link, then a retrain by register on each
    for (int n = 0; n < LINKS; n++) link_registers(n);
    ring.write(8, RETRY_COUNT, 16'h0000);
    reg_expect(8, RETRY_COUNT, 16'h0000);
    reg_expect(8, REPLAY_LATENCY, 16'h0000, 16'h00FF);
    register_retrains();

    // Counters move with traffic and errors, then clear when written
    traffic(2, 1);
    core_cycles(100);
    slice[2].far.corrupt_rx(1);
    core_cycles(200);
    reg_read(3, CRC_ERRORS, value);
    if (value == 0) fail("link 2: CRC_ERRORS did not count an injected error");
    reg_read(3, RETRY_COUNT, value);
    if (value == 0) fail("link 2: RETRY_COUNT did not count a replay");
    ring.write(3, CRC_ERRORS, 16'h0000);
    reg_expect(3, CRC_ERRORS, 16'h0000);

    // A retrain by register: the bit reads back zero and the counter moves
    ring.write(3, LINK_CTRL, 16'h0108);
    reg_expect(3, LINK_CTRL, 16'h0008);
    wait_open();
    reg_read(3, RETRAIN_COUNT, value);
    if (value == 0) fail("link 2: RETRAIN_COUNT did not count a retrain");
    traffic(2, 0);

    // Ring reset at its minimum length with a frame in flight, then an
    // access in the first ring cycle after the reset ends
    fork
      reg_expect(0, SCRATCH, 16'hA5A5);
      begin
        repeat (3) @(posedge ring_clk);
        pulse_ring_reset();
      end
    join
    reg_expect(0, TOP_ID, 16'h5252);
    ring.write(8, LINK_CTRL, 16'h0008);
    drain();
    check_tokens(2, 128);
  endtask

  // ==========================================================================
  // Core reset alone, in mid-traffic; returned pointer out of range
  // ==========================================================================

  // A ring read of SCRATCH with a core reset started at swept points of the
  // access. Once the reset has begun before the read is answered, the answer
  // may be the value before the reset or the reset value, and a later read
  // must give the reset value.
  localparam real RESET_OFFSETS_NS [4] = '{40.0, 50.0, 58.0, 66.0};

  task automatic ring_during_core_reset();
    foreach (RESET_OFFSETS_NS[step]) begin
      logic [15:0] value;
      realtime     sent;
      realtime     answered;
      realtime     reset_at;
      ring.write(0, SCRATCH, 16'h5A00 + 16'(step));
      @(negedge ring_clk);
      fork
        begin
          sent = $realtime;
          reg_read(0, SCRATCH, value);
          answered = $realtime;
        end
        begin
          #(RESET_OFFSETS_NS[step]);
          reset_at = $realtime;
          pulse_core_reset();
        end
      join
      note($sformatf("SCRATCH read %04h, reset %0.1f ns and answer %0.1f ns after the frame", value,
                     reset_at - sent, answered - sent));
      if (value != 16'h0000 && value != 16'h5A00 + 16'(step))
        fail($sformatf("ring: SCRATCH read %04h across a core reset", value));
      reg_expect(0, SCRATCH, 16'h0000);
    end
    wait_open();
  endtask

  task automatic run_core_reset();
    logic [15:0] value;
    traffic_all(1);
    core_cycles(500);

    // SCRATCH holds its write until the core reset clears it
    ring.write(0, SCRATCH, 16'hC3C3);
    for (int round = 0; round < 2; round++) begin
      traffic_all(1);
      core_cycles(300 + round * 37);
      #(0.25 * real'(round));
      fork
        pulse_core_reset(8.0 + 0.33 * real'(round));
        if (round == 0) reg_expect(0, SCRATCH, 16'h0000);
      join
      wait_open();
      core_cycles(300);
    end

    ring_during_core_reset();

    // Far end returns a pointer outside the range: a retrain, never a replay
    slice[7].far.strict = 0;
    begin
      int trains_at_start;
      int waited;
      trains_at_start = trains[7];
      slice[7].far.bad_rrp();
      waited = 0;
      while (trains[7] == trains_at_start && waited < 1500) begin
        core_cycles(4);
        waited += 4;
      end
    end
    wait_open();
    core_cycles(300);
    drain();
    check_tokens(0, 128);
    check_tokens(7, 128);
  endtask

  // ==========================================================================
  // PHY resets alone, in mid-traffic
  // ==========================================================================

  // One read on a quiet link whose word a crossing reset may lose: the link
  // replays from ack after a tx reset, and asks for a replay after an rx reset
  task automatic idle_crossing_reset(int n, bit rx);
    int seen;
    int retries;
    int sent;
    wait_idle_link(n);
    seen = replays_seen[n];
    retries = far_retries[n];
    sent = far_responses[n];
    send(n, CMD_RD, 34'h0_0600_0000 + 34'(n) * 34'h10000);
    if (rx) begin
      while (far_responses[n] == sent) @(posedge rx_clk[n]);
      @(posedge rx_clk[n]);
      #0.1;
      pulse_rx_reset(n);
    end else begin
      core_cycles(10 + int'($urandom_range(0, 3)));
      pulse_tx_reset(n);
    end
    wait_idle_link(n, 2000);
    if (!rx && replays_seen[n] == seen)
      fail($sformatf("link %0d: no replay after a tx reset on an idle link", n));
    if (rx) begin
      if (far_retries[n] == retries)
        fail($sformatf("link %0d: no retry request after an rx reset on an idle link", n));
    end
    check_tokens(n, 128);
  endtask

  task automatic run_phy_reset();
    idle_crossing_reset(2, 0);
    idle_crossing_reset(6, 1);
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, far.strict = 0)
    end
    traffic_all(1);
    core_cycles(400);
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < LINKS; n++) begin
        fork
          automatic int link = n;
          automatic int step = round;
          begin
            #(0.13 * real'(link) + 0.41 * real'(step));
            if (link < 4) pulse_rx_reset(link);
            else pulse_tx_reset(link);
          end
        join_none
      end
      core_cycles(600);
    end

    // Both PHY resets of one link together, at the minimum length
    fork
      pulse_rx_reset(0);
      pulse_tx_reset(0);
      pulse_rx_reset(5);
    join
    core_cycles(600);
    drain();
    reg_expect(1, LINK_STATUS, 16'h0001, 16'h000F);
  endtask

  // ==========================================================================
  // Resets at their minimum lengths, alone and together, from random states
  // ==========================================================================

  task automatic run_resets();
    traffic_all(1);
    core_cycles(300);
    for (int round = 0; round < 4; round++) begin
      real offset;
      offset = real'($urandom_range(0, 1279)) / 1000.0;
      #(offset);
      case (round)
        0: fork
             pulse_core_reset(8.0);
             pulse_ring_reset(60.0);
           join
        1: fork
             pulse_core_reset(8.0);
             for (int n = 0; n < LINKS; n++) begin
               automatic int link = n;
               fork
                 pulse_rx_reset(link);
                 pulse_tx_reset(link);
               join_none
             end
           join
        2: begin
             for (int n = 0; n < LINKS; n++) begin
               `ON_LINK(n, far.strict = 0)
             end
             for (int n = 0; n < LINKS; n++) begin
               automatic int link = n;
               fork
                 begin
                   #(0.16 * real'(link));
                   pulse_tx_reset(link);
                 end
               join_none
             end
             core_cycles(30);
           end
        default: begin
             pulse_ring_reset(60.0);
             reg_expect(0, TOP_ID, 16'h5252);
           end
      endcase
      wait_open();
      core_cycles(400);
    end
    drain();
    reg_expect(8, LINK_STATUS, 16'h0001, 16'h000F);
  endtask

  // ==========================================================================
  // Error paths of every link and slice
  // ==========================================================================

  // Retrain of link N by one of four causes
  task automatic retrain_link(int n, int cause);
    case (cause % 4)
      0: ring.write(n + 1, LINK_CTRL, 16'h0108);
      1: `ON_LINK(n, far.start_retrain())
      2: begin
           `ON_LINK(n, far.withhold_rrp = 1)
           ring.write(n + 1, LINK_CTRL, 16'h0001);
           `ON_LINK(n, far.request_retry())
           core_cycles(100);
           `ON_LINK(n, far.request_retry())
         end
      default: begin
           `ON_LINK(n, far.strict = 0)
           `ON_LINK(n, far.bad_rrp())
         end
    endcase
  endtask

  task automatic wait_retrains(int previous [LINKS], string what);
    for (int n = 0; n < LINKS; n++) begin
      realtime start;
      start = $realtime;
      while (trains[n] == previous[n] && $realtime - start < 3000) core_cycles(8);
      if (trains[n] == previous[n]) fail($sformatf("link %0d: no retrain after %s", n, what));
    end
  endtask

  // A CRC error inside a stream of read responses, the far end cutting its
  // packet in progress for the replay and pausing after the marker. The
  // receiver takes the next word from a packet boundary, so each error
  // costs one retry request.
  task automatic error_exits();
    int retries_at [LINKS];
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.alternate = 0)
      `ON_LINK(n, port.engine.read_pct = 100)
      `ON_LINK(n, port.engine.max_open = 32)
      `ON_LINK(n, far.truncate_replay = 1)
      `ON_LINK(n, far.replay_pause = 2)
    end
    traffic_all(1);
    core_cycles(100);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < LINKS; n++) begin
        retries_at[n] = far_retries[n];
        `ON_LINK(n, far.corrupt_rx(1, round + n % 3))
      end
      core_cycles(150);
      for (int n = 0; n < LINKS; n++)
        if (far_retries[n] - retries_at[n] != 1)
          fail($sformatf("link %0d: %0d retry requests for one CRC error in a response stream", n, far_retries[n] - retries_at[n]));
    end
    drain();
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, far.truncate_replay = 0)
      `ON_LINK(n, far.replay_pause = 0)
    end
  endtask

  // Every link has sent this many retry requests since previous and every
  // port is idle again, then the returns settle; at most limit cycles
  task automatic wait_recovered(int previous [LINKS], int count, int limit);
    int waited;
    bit recovered;
    waited = 0;
    recovered = 0;
    while (!recovered && waited < limit - SETTLE_CYCLES) begin
      recovered = 1;
      for (int n = 0; n < LINKS; n++)
        if (far_retries[n] - previous[n] < count || !port_idle[n] || !link_settled(n)) recovered = 0;
      if (!recovered) begin
        core_cycles(4);
        waited += 4;
      end
    end
    core_cycles(recovered ? SETTLE_CYCLES : limit - waited);
  endtask

  task automatic run_links();
    int previous [LINKS];
    logic [15:0] value;

    error_exits();

    // Framing error on idle links: a PRET of two flits with a good CRC,
    // sent while a write's returns are owed
    for (int n = 0; n < LINKS; n++) begin
      previous[n] = far_retries[n];
      `ON_LINK(n, far.long_pret())
      send(n, 6'(CMD_WR + 1), 34'h0_0700_0000 + 34'(n) * 34'h10000);
    end
    wait_recovered(previous, 1, 400);
    for (int n = 0; n < LINKS; n++)
      if (far_retries[n] == previous[n])
        fail($sformatf("link %0d: no retry request after a PRET of two flits", n));

    // CRC error on idle links with the first two retry requests left
    // unanswered: the marker goes out again every 64 cycles while the
    // receiver waits
    for (int n = 0; n < LINKS; n++) begin
      previous[n] = far_retries[n];
      `ON_LINK(n, far.ignore_retries = 2)
      `ON_LINK(n, far.corrupt_rx(1))
      send(n, 6'(CMD_RD + 1), 34'h0_0700_0000 + 34'(n) * 34'h10000);
    end
    wait_recovered(previous, 3, 500);
    for (int n = 0; n < LINKS; n++)
      if (far_retries[n] - previous[n] < 3)
        fail($sformatf("link %0d: %0d retry requests in 500 cycles with two left unanswered",
                       n, far_retries[n] - previous[n]));

    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.alternate = 0)
      `ON_LINK(n, port.engine.read_pct = 40)
      `ON_LINK(n, port.engine.posted_pct = 5)
      `ON_LINK(n, port.engine.short_sizes = 1)
      `ON_LINK(n, port.engine.max_open = 40)
      `ON_LINK(n, port.engine.stall_pct = 5)
    end
    traffic_all(1);
    core_cycles(300);

    // Retrain of every link with posted writes unacknowledged and, on odd
    // links, the responses of every tag held back. Acknowledgements are
    // held only briefly before each retrain. With +full_buffer they are held
    // on every link long enough to fill the retry buffers, so that headers
    // wait in the links' input registers when the retrains start.
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, far.first_train_delay = 200)
      if (n % 2 == 1)
        for (int t = 0; t < 256; t++) `ON_LINK(n, far.delay_tag(n * 256 + t, 3000))
      if ($test$plusargs("full_buffer")) `ON_LINK(n, far.withhold_rrp = 1)
    end
    core_cycles($test$plusargs("full_buffer") ? 600 : 100);
    for (int n = 0; n < LINKS; n++) previous[n] = trains[n];
    for (int n = 0; n < LINKS; n++) begin
      realtime start;
      `ON_LINK(n, far.withhold_rrp = 1)
      core_cycles(int'($urandom_range(40, 80)));
      retrain_link(n, n);
      start = $realtime;
      while (trains[n] == previous[n] && $realtime - start < 1000) core_cycles(4);
      `ON_LINK(n, far.withhold_rrp = 0)
      if (n == 3) begin
        for (int k = 0; k < LINKS; k++) begin
          `ON_LINK(k, port.engine.posted_pct = 0)
        end
      end
    end
    wait_retrains(previous, "the first round of causes");
    for (int n = 2; n < LINKS; n += 4) ring.write(n + 1, LINK_CTRL, 16'h0008);
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, far.withhold_rrp = 0)
      `ON_LINK(n, far.tag_delay.delete())
    end
    wait_open();
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, far.first_train_delay = 0)
    end
    core_cycles(600);

    // Second round on write-heavy traffic, so that retrains fall inside
    // request and response packets
    for (int n = 0; n < LINKS; n++) begin
      `ON_LINK(n, port.engine.read_pct = 20)
      `ON_LINK(n, port.engine.short_sizes = 0)
    end
    core_cycles(300);
    for (int n = 0; n < LINKS; n++) previous[n] = trains[n];
    for (int n = 0; n < LINKS; n++) begin
      retrain_link(n, n + 1);
      core_cycles(int'($urandom_range(3, 29)));
    end
    wait_retrains(previous, "the second round of causes");
    for (int n = 1; n < LINKS; n += 4) begin
      ring.write(n + 1, LINK_CTRL, 16'h0008);
      `ON_LINK(n, far.withhold_rrp = 0)
    end
    wait_open();

    // The counters only grow from here, so they are read while the traffic
    // runs on and drains, which the ring would otherwise add to the run
    fork
      begin
        core_cycles(600);
        drain();
      end
      for (int n = 0; n < LINKS; n++) begin
        reg_read(n + 1, CRC_ERRORS, value);
        if (value < 2) fail($sformatf("link %0d: CRC_ERRORS %0d after a framing and a CRC error", n, value));
        reg_read(n + 1, RETRAIN_COUNT, value);
        if (value < 2) fail($sformatf("link %0d: RETRAIN_COUNT %0d after two retrains", n, value));
      end
    join
    for (int n = 0; n < LINKS; n++)
      if (port_stalls[n] == 0) fail($sformatf("port %0d: no response stall", n));
    check_top_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #0.01;
    note($sformatf("test %s seed %0d core_clk %0.3f ns", test, seed, period_ns));

    // Far end of link 1 grants few tokens, so requests wait on tokens while
    // returns are owed both ways
    if (test == "replay") slice[1].far.grant = 20;
    power_on(test != "ring");
    case (test)
      "workload":     run_workload();
      "replay":       run_replay();
      "retrain": begin
        run_retrain();
        run_wrap_retrain();
      end
      "order":        run_order();
      "ring":         run_ring();
      "core_reset":   run_core_reset();
      "phy_reset":    run_phy_reset();
      "resets":       run_resets();
      "links":        run_links();
      "wrap_retrain": run_wrap_retrain();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    final_check();
    total = errors + ring.failures;
    for (int n = 0; n < LINKS; n++) total += far_violations[n];
    note($sformatf("longest wait for open ports %0.0f ns, longest drain %0.0f ns", open_wait_max, drain_wait_max));
    for (int n = 0; n < LINKS; n++)
      note($sformatf("port %0d: %0d requests, %0d responses, %0d errors; link %0d: %0d replays, %0d retrains, %0d packets cut by a marker",
                     n, issued_count[n], answered_count[n], error_count[n], n, replays_seen[n], trains[n], truncations[n]));
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Each test's watchdog lies about 1.5 times past its longest run over
  // seeds 1 to 7, so that a design that hangs is not simulated for long
  function automatic int test_limit_ns(string name);
    case (name)
      "workload":     return 8000;
      "replay":       return 10000;
      "retrain":      return 21000;
      "order":        return 20000;
      "ring":         return 40000;
      "core_reset":   return 14000;
      "phy_reset":    return 9000;
      "resets":       return 14000;
      "links":        return 21000;
      "wrap_retrain": return 9000;
      default:        return 40000;
    endcase
  endfunction

  initial begin
    #0.02;
    if (watchdog_ns == 0) watchdog_ns = test_limit_ns(test);
    #(real'(watchdog_ns) - 0.02);
    fail($sformatf("watchdog: test %s still running at %0d ns", test, watchdog_ns));
    finish_run();
  end

  // The run ends shortly after its first failure, because a faulty design
  // would otherwise often run on to the watchdog, and mutants repeat the runs
  // many times
  localparam real STOP_AFTER_FAIL_NS = 100.0;

  bit stopping = 0;

  always @(negedge core_clk) begin
    int total;
    total = errors + ring.failures;
    for (int n = 0; n < LINKS; n++) total += far_violations[n];
    if (total > 0 && !stopping && !keep_going) begin
      stopping = 1;
      #(STOP_AFTER_FAIL_NS);
      finish_run();
    end
  end

endmodule
