// ==========================================================================
// rru_far_end.sv -- cube end of one link, link layer and memory
// ==========================================================================
//
// Controls for the bench, used hierarchically on the instance:
//
//   grant              tokens given at link-up in the TRAIN rtc (128)
//   response_delay     rx_clk cycles from a request to its response (8)
//   gap_percent        chance of an idle rx word between packets (0)
//   null_percent       chance of a NULL flit slot between packets (0)
//   retry_limit        replays and retry requests before a retrain (16)
//   truncate_replay    cut a packet in progress when a replay starts (0)
//   strict             a link error from the design fails the run (1)
//   excuse_errors()    link errors are expected until the design's next
//                      replay has been followed by a good packet
//   withhold_rrp       keep sending the rrp of the moment it was set (0)
//   withhold_rtc       keep sending the rtc of the moment it was set (0)
//   mem                rru_memory handle, may be shared by several far ends
//   reference          rru_ref_model handle, checks execution order (null)
//
//   corrupt_rx(n, k)   bad CRC on n response packets, after k good ones
//   corrupt_rx_flow(n) bad CRC on the next n flow packets sent
//   drop_rx(n)         next n response packets sent as NULL flits (lost)
//   corrupt_tx(n)      next n request packets received taken as bad CRC
//   request_retry()    send an IRTRY with the retry request flag alone
//   bad_rrp()          next packet returns a pointer outside the range
//   start_retrain()    enter retrain, discarding pending work
//   delay_tag(tag, n)  hold the response of this tag n extra cycles
//   hold_responses     send no responses while set (0)
//
//   up                 link trained on this side
//   violations         protocol faults found in the design's stream
//   link_errors        CRC, framing and sequence errors received
//   tx_cycles          tx_clk cycles, tx_flits flits of request packets
//                      received whole with a good CRC, replays included
//   rx_cycles          rx_clk cycles, rx_flits response flits sent (first time)
//   tx_first, rx_first cycle of the first packet flit each way since reset
//   tx_idle, tx_null, tx_flow   tx_clk cycles without a word, NULL flit
//                      slots and flow packets on tx_data while up
//   markers, marker_time, marker_cycle   replay markers seen on tx_data
//   marker_retry       retry request flag of the last marker seen
//   replay_gap         tx_clk cycles from the last marker to the next word
//   replay_span        tx_clk cycles, first to last replayed word, last replay
//   replay_start       pointer of the first packet after the last marker
//   requests_done      requests executed, responses_sent responses sent
//   retrains, replays_sent, retries_received, duplicates
//   cut_packets        packets cut short by a replay or retrain start
//   retry_sent_time    time the last IRTRY with a retry request left
//   last_error_time    time the last corrupted packet's last word left
//
//   log_sent           keep sent_log, the response packets in send order (0)
//   sent_log           packets with tails masked, each with its retrain epoch
//
// Responses to requests received before a retrain are discarded when the
// far end enters it.

`timescale 1ns/1ps

module rru_far_end #(
  parameter int LINK = 0
) (
  input  logic         tx_clk,
  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  input  logic         rx_clk,
  output logic         rx_valid,
  output logic [255:0] rx_data,
  input  logic         rst_n
);

  import rru_ref_pkg::*;

  // ==========================================================================
  // Controls
  // ==========================================================================

  int  grant          = RX_GRANT;
  int  response_delay = 8;
  int  gap_percent    = 0;
  int  null_percent   = 0;
  int  retry_limit    = 16;
  bit  truncate_replay;
  bit  strict         = 1;
  bit  withhold_rrp;
  bit  withhold_rtc;
  bit  hold_responses;

  rru_memory    mem;
  rru_ref_model reference;
  bit           log_sent;

  typedef struct {
    flit_q_t flits;
    int      epoch;
  } logged_t;

  logged_t      sent_log [$];

  int  corrupt_rx_count;
  int  corrupt_rx_skip;
  int  excuse;
  int  corrupt_rx_flow_count;
  int  drop_rx_count;
  int  corrupt_tx_count;
  bit  retry_request_pending;
  bit  bad_rrp_pending;
  bit  retrain_pending;
  int  tag_delay [int];

  // ==========================================================================
  // Counters
  // ==========================================================================

  bit      up;
  int      violations;
  int      link_errors;
  longint  tx_cycles;
  longint  rx_cycles;
  longint  tx_flits;
  longint  rx_flits;
  longint  tx_first = -1;
  longint  tx_idle;
  longint  tx_null;
  longint  tx_flow;
  longint  rx_first = -1;
  int      markers;
  realtime marker_time;
  longint  marker_cycle;
  bit      marker_retry;
  longint  replay_gap;
  longint  replay_span;
  int      replay_start = -1;
  bit      replay_start_wait;
  int      requests_done;
  int      responses_sent;
  int      retrains;
  int      replays_sent;
  int      retries_received;
  int      duplicates;
  int      cut_packets;
  realtime retry_sent_time;
  realtime last_error_time;

  // ==========================================================================
  // Link state
  // ==========================================================================

  typedef struct {
    flit_q_t flits;
    longint  ready;
  } response_t;

  // transmit side, toward the design
  flit_t     tx_buffer [512];
  int        tx_buffer_first [512];
  bit        tx_buffer_last [512];
  int        wr;
  int        ack;
  int        send_pointer;
  int        tokens;
  int        last_rtc;
  int        tx_seq;
  bit        replaying;
  int        replay_pointer;
  int        replay_end;
  bit        marker_pending;
  int        retry_count;
  longint    last_marker_sent;
  response_t responses [$];
  bit        packet_drop;
  bit        packet_corrupt;
  int        sent_rrp = 0;
  int        sent_rtc = 0;
  longint    sent_rtc_total;

  // receive side, from the design
  bit        rx_error;
  int        last_frp;
  int        rx_seq;
  longint    rx_rtc_total;
  longint    accepted_total;
  flit_q_t   framing;
  bit        design_replay;
  flit_t     seen [1024];
  bit        boundary [1024];
  longint    replay_first_cycle = -1;
  bit        replay_wait_first;
  longint    replay_last_cycle;

  // retrain handshake
  bit        heard;
  bit        heard_final;
  bit        sent_final;
  int        train_timer;
  int        train_rtc;

  initial begin
    if (mem == null)
      mem = new();
  end

  function automatic int wrap(int value);
    return value & (POINTER_MOD - 1);
  endfunction

  function automatic void violation(string text);
    violations++;
    $display("BENCH FAIL far end %0d at %0t: %s", LINK, $realtime, text);
  endfunction

  // ==========================================================================
  // Bench controls
  // ==========================================================================

  task automatic corrupt_rx(int n = 1, int skip = 0);
    corrupt_rx_count += n;
    corrupt_rx_skip   = skip;
    excuse            = 1;
  endtask

  task automatic excuse_errors();
    excuse = 1;
  endtask

  task automatic corrupt_rx_flow(int n = 1);
    corrupt_rx_flow_count += n;
    excuse                 = 1;
  endtask

  task automatic drop_rx(int n = 1);
    drop_rx_count += n;
    excuse         = 1;
  endtask

  task automatic corrupt_tx(int n = 1);
    corrupt_tx_count += n;
    excuse            = 1;
  endtask

  task automatic request_retry();
    retry_request_pending = 1;
    excuse                = 1;
  endtask

  task automatic bad_rrp();
    bad_rrp_pending = 1;
  endtask

  task automatic start_retrain();
    retrain_pending = 1;
  endtask

  task automatic delay_tag(int tag, int cycles);
    tag_delay[tag] = cycles;
  endtask

  // ==========================================================================
  // Retrain
  // ==========================================================================

  function automatic void enter_retrain(bit heard_one);
    up             = 0;
    retrains++;
    heard          = heard_one;
    heard_final    = 0;
    sent_final     = 0;
    train_timer    = 0;
    wr             = 0;
    ack            = 0;
    send_pointer   = 0;
    tokens         = 0;
    last_rtc       = 0;
    tx_seq         = 0;
    replaying      = 0;
    marker_pending = 0;
    retry_count    = 0;
    packet_drop    = 0;
    packet_corrupt = 0;
    rx_error       = 0;
    last_frp       = 0;
    rx_seq         = 0;
    rx_rtc_total   = longint'(grant);
    accepted_total = 0;
    design_replay  = 0;
    sent_rrp       = 0;
    sent_rtc       = grant % 256;
    sent_rtc_total = longint'(grant);
    retry_request_pending = 0;
    bad_rrp_pending = 0;
    framing.delete();
    responses.delete();
    foreach (boundary[i])
      boundary[i] = 0;
    boundary[0] = 1;
  endfunction

  function automatic void check_up();
    if (!up && heard_final && sent_final) begin
      up       = 1;
      tokens   = train_rtc;
      last_rtc = train_rtc;
    end
  endfunction

  // ==========================================================================
  // Returns from the design
  // ==========================================================================

  function automatic void take_returns(flit_t tail_flit);
    int rrp = int'(tail_rrp(tail_flit));
    int rtc = int'(tail_rtc(tail_flit));
    if (wrap(rrp - ack) <= wrap(wr - ack)) begin
      if (rrp != ack)
        retry_count = 0;
      ack = rrp;
    end else begin
      if (strict)
        violation($sformatf("returned pointer %0d outside %0d..%0d", rrp, ack, wr));
      enter_retrain(0);
      return;
    end
    tokens  += (rtc - last_rtc) & 255;
    last_rtc = rtc;
  endfunction

  function automatic void link_error(string kind, bit cut = 0);
    link_errors++;
    if (strict && excuse == 0 && !cut)
      violation($sformatf("%s error in the design's stream", kind));
    framing.delete();
    if (!rx_error) begin
      rx_error       = 1;
      marker_pending = 1;
    end
  endfunction

  // ==========================================================================
  // Receive: packets from the design
  // ==========================================================================

  function automatic void execute(flit_q_t p);
    flit_q_t   answer;
    response_t r;
    int        tag = int'(hdr_tag(p[0]));
    if (!is_request(hdr_cmd(p[0]))) begin
      violation($sformatf("design sent %s", packet_text(p)));
      return;
    end
    if (reference != null) begin
      string text = reference.executed(hdr_tag(p[0]), hdr_cmd(p[0]));
      if (text != "")
        violation(text);
    end
    answer = mem.execute(p);
    requests_done++;
    if (answer.size() == 0)
      return;
    r.flits = answer;
    r.ready = rx_cycles + response_delay;
    if (tag_delay.exists(tag)) begin
      r.ready += tag_delay[tag];
      tag_delay.delete(tag);
    end
    responses.push_back(r);
  endfunction

  // A replay or a retrain that starts inside a packet leaves it short, and
  // its marker or TRAIN is then framed as data of that packet.
  function automatic bit cut_short(flit_q_t p);
    for (int i = 1; i < p.size(); i++)
      if ((good_single(p[i], CMD_IRTRY) && p[i][FLAG_START]) || good_single(p[i], CMD_TRAIN))
        return 1;
    return 0;
  endfunction

  function automatic void receive_packet(flit_q_t p);
    logic [5:0] cmd = hdr_cmd(p[0]);
    flit_t      last = p[p.size() - 1];
    int         frp;
    int         start;
    bit         bad_crc = !crc_ok(p);

    if (!is_flow(cmd) && corrupt_tx_count > 0) begin
      corrupt_tx_count--;
      link_errors++;
      framing.delete();
      if (!rx_error) begin
        rx_error       = 1;
        marker_pending = 1;
      end
      return;
    end
    if (bad_crc) begin
      bit cut = cut_short(p);
      cut_packets += cut;
      link_error("CRC", cut);
      return;
    end

    // flow packets
    if (is_flow(cmd)) begin
      tx_flow++;
      if (p[0][63:23] != '0 || p[0][20:10] != '0 || (cmd == CMD_PRET && p[0][22:21] != '0))
        violation($sformatf("flow packet fields not zero: %032h", p[0]));
      if (cmd == CMD_TRAIN) begin
        if (!p[0][FLAG_HEARD])
          enter_retrain(1);
        return;
      end
      take_returns(last);
      if (!up)
        return;
      if (cmd == CMD_IRTRY && p[0][FLAG_START])
        design_replay = 1;
      if (cmd == CMD_IRTRY && p[0][FLAG_RETRY]) begin
        retries_received++;
        marker_pending = 1;
      end
      return;
    end

    // retry-buffer packets
    tx_flits += p.size();
    if (tx_first < 0)
      tx_first = tx_cycles;
    frp   = int'(tail_frp(last));
    start = wrap(frp - p.size());
    if (replay_start_wait) begin
      replay_start_wait = 0;
      replay_start      = start;
    end
    if (wrap(last_frp - frp) < 512) begin
      duplicates++;
      if (replay_first_cycle >= 0) begin
        replay_last_cycle = tx_cycles;
        replay_span       = replay_last_cycle - replay_first_cycle + 1;
      end
      if (!design_replay)
        violation($sformatf("duplicate frp %0d outside a replay", frp));
      else if (!boundary[start])
        violation($sformatf("replayed packet starts at %0d, no packet boundary", start));
      else
        foreach (p[i])
          if (mask_tail(p[i], i == p.size() - 1) != mask_tail(seen[wrap(start + i)], i == p.size() - 1))
            violation($sformatf("replayed flit at %0d differs", wrap(start + i)));
      take_returns(last);
      return;
    end
    if (int'(tail_seq(last)) != rx_seq) begin
      link_error("sequence");
      return;
    end

    // Eight lost packets keep the sequence number, so the pointer is checked
    // as well and a gap is handled as a sequence error.
    if (start != last_frp) begin
      link_error($sformatf("pointer (packet from %0d to %0d after %0d)", start, frp, last_frp));
      return;
    end
    if (last[95] != 1'b0 || p[0][63:55] != '0)
      violation($sformatf("reserved bits set in %s", packet_text(p)));
    foreach (p[i])
      seen[wrap(start + i)] = p[i];
    boundary[frp] = 1;
    design_replay  = 0;
    if (excuse == 2)
      excuse = 0;
    rx_seq         = (rx_seq + 1) & 7;
    last_frp       = frp;
    accepted_total += p.size();
    if (accepted_total > sent_rtc_total)
      violation($sformatf("%0d flits sent against %0d tokens given", accepted_total, sent_rtc_total));
    rx_rtc_total += p.size();
    take_returns(last);
    if (up)
      execute(p);
  endfunction

  // Framing across words, in stream order
  function automatic void receive_flit(flit_t f);
    if (framing.size() == 0) begin
      if (f == '0) begin
        tx_null++;
        return;
      end
      if (!framing_ok(hdr_cmd(f), hdr_lng(f))) begin
        link_error("framing");
        return;
      end
    end
    framing.push_back(f);
    if (framing.size() == hdr_lng(framing[0])) begin
      flit_q_t p = framing;
      framing.delete();
      receive_packet(p);
    end
  endfunction

  function automatic bit good_single(flit_t f, logic [5:0] cmd);
    flit_q_t p;
    p.push_back(f);
    return hdr_cmd(f) == cmd && hdr_lng(f) == 1 && crc_ok(p);
  endfunction

  function automatic void receive_word(logic [255:0] word);
    flit_t f0 = word[127:0];
    flit_t f1 = word[255:128];

    // markers at the port, whatever the framing state
    if (good_single(f0, CMD_IRTRY) && f0[FLAG_START] && f1 == '0) begin
      markers++;
      marker_retry      = f0[FLAG_RETRY];
      replay_start_wait = 1;
      if (excuse == 1)
        excuse = 2;
      marker_time  = $realtime;
      marker_cycle = tx_cycles;
      replay_wait_first = 1;
    end else if (replay_wait_first) begin
      replay_wait_first  = 0;
      replay_first_cycle = tx_cycles;
      replay_gap         = tx_cycles - marker_cycle;
    end

    if (!up) begin
      if (good_single(f0, CMD_TRAIN)) begin
        heard = 1;
        if (f0[FLAG_HEARD]) begin
          heard_final = 1;
          train_rtc   = int'(tail_rtc(f0));
        end
        check_up();
      end
      return;
    end

    if (rx_error) begin
      if (good_single(f0, CMD_TRAIN) && !f0[FLAG_HEARD]) begin
        enter_retrain(1);
        return;
      end
      if (good_single(f0, CMD_IRTRY) && f0[FLAG_START]) begin
        rx_error = 0;
        framing.delete();
        take_returns(f0);
        design_replay = 1;
        if (f0[FLAG_RETRY]) begin
          retries_received++;
          marker_pending = 1;
        end
      end
      return;
    end

    receive_flit(f0);
    if (up && !rx_error)
      receive_flit(f1);
  endfunction

  always @(posedge tx_clk) begin
    if (!rst_n) begin
      up = 0;
      enter_retrain(0);
    end else begin
      tx_cycles++;
      if (retrain_pending) begin
        retrain_pending = 0;
        enter_retrain(0);
      end
      if (up && !tx_valid)
        tx_idle++;
      if (tx_valid)
        receive_word(tx_data);
    end
  end

  // ==========================================================================
  // Transmit: words toward the design
  // ==========================================================================

  function automatic int return_rrp();
    if (!withhold_rrp)
      sent_rrp = last_frp;
    return sent_rrp;
  endfunction

  function automatic int return_rtc();
    if (!withhold_rtc) begin
      sent_rtc       = int'(rx_rtc_total % 256);
      sent_rtc_total = rx_rtc_total;
    end
    return sent_rtc;
  endfunction

  function automatic bit returns_owed();
    return (!withhold_rrp && sent_rrp != last_frp) || (!withhold_rtc && sent_rtc_total != rx_rtc_total);
  endfunction

  // Tail of a packet's last flit, with the returns and CRC of this send
  function automatic flit_t finish(flit_q_t p, bit corrupt);
    int rrp = return_rrp();
    int rtc = return_rtc();
    flit_t last = p[p.size() - 1];
    if (bad_rrp_pending) begin
      bad_rrp_pending = 0;
      rrp = wrap(rrp - 100);
    end
    last = set_tail(last, 10'(rrp), tail_frp(last), tail_seq(last), 8'(rtc));
    p[p.size() - 1] = last;
    seal(p);
    last = p[p.size() - 1];
    if (corrupt) begin
      last[96] = ~last[96];
      last_error_time = $realtime;
    end
    return last;
  endfunction

  function automatic flit_t single(flit_t f, bit corrupt);
    flit_q_t p;
    p.push_back(f);
    return finish(p, corrupt);
  endfunction

  // Flit at a pointer of the retry buffer, tail filled when it ends a packet
  function automatic flit_t buffered(int pointer, output bit last);
    int    slot  = pointer & 511;
    int    first = tx_buffer_first[slot];
    flit_t f     = tx_buffer[slot];
    last = tx_buffer_last[slot];
    if (last) begin
      flit_q_t p;
      for (int q = first; q != wrap(pointer + 1); q = wrap(q + 1))
        p.push_back(tx_buffer[q & 511]);
      return finish(p, 0);
    end
    return f;
  endfunction

  // A response becomes a retry-buffer packet
  function automatic bit start_packet();
    int pick = -1;
    int lng;
    if (hold_responses)
      return 0;
    foreach (responses[i])
      if (responses[i].ready <= rx_cycles) begin
        pick = i;
        break;
      end
    if (pick < 0)
      return 0;
    lng = responses[pick].flits.size();
    if (tokens < lng || wrap(wr - ack) + lng > BUFFER_FLITS)
      return 0;
    for (int i = 0; i < lng; i++) begin
      flit_t f = responses[pick].flits[i];
      if (i == lng - 1)
        f = set_tail(f, '0, 10'(wrap(wr + lng)), 3'(tx_seq), '0);
      tx_buffer[wrap(wr + i) & 511]       = f;
      tx_buffer_first[wrap(wr + i) & 511] = wr;
      tx_buffer_last[wrap(wr + i) & 511]  = i == lng - 1;
    end
    if (log_sent) begin
      logged_t entry;
      foreach (responses[pick].flits[i])
        entry.flits.push_back(mask_tail(responses[pick].flits[i], i == lng - 1));
      entry.epoch = retrains;
      sent_log.push_back(entry);
    end
    responses.delete(pick);
    wr      = wrap(wr + lng);
    tokens -= lng;
    tx_seq  = (tx_seq + 1) & 7;
    responses_sent++;
    packet_drop    = 0;
    packet_corrupt = 0;
    if (drop_rx_count > 0) begin
      drop_rx_count--;
      packet_drop = 1;
    end else if (corrupt_rx_count > 0 && corrupt_rx_skip > 0) begin
      corrupt_rx_skip--;
    end else if (corrupt_rx_count > 0) begin
      corrupt_rx_count--;
      packet_corrupt = 1;
    end
    return 1;
  endfunction

  // Next flit slot of the normal stream
  function automatic flit_t normal_flit(ref int sent, input bit allow_new);
    bit    last;
    flit_t f;
    if (send_pointer == wr) begin
      if (!allow_new || !start_packet()) begin
        if (allow_new && (returns_owed() || bad_rrp_pending)) begin
          bit bad = corrupt_rx_flow_count > 0;
          if (bad)
            corrupt_rx_flow_count--;
          return single(make_flow(CMD_PRET, 0, 0), bad);
        end
        return '0;
      end
    end
    f = buffered(send_pointer, last);
    if (last && packet_corrupt) begin
      f[96] = ~f[96];
      last_error_time = $realtime;
    end
    if (packet_drop)
      f = '0;
    send_pointer = wrap(send_pointer + 1);
    sent++;
    return f;
  endfunction

  function automatic logic [255:0] train_word();
    flit_t f = make_flow(CMD_TRAIN, 1, heard);
    f = set_tail(f, '0, '0, '0, 8'(grant % 256));
    f[127:96] = '0;
    begin
      flit_q_t p;
      p.push_back(f);
      seal(p);
      f = p[0];
    end
    return {128'h0, f};
  endfunction

  function automatic logic [255:0] next_word(output bit valid);
    logic [255:0] word = '0;
    int           sent = 0;
    valid = 0;

    // retrain: a TRAIN word every 16 cycles
    if (!up) begin
      if (train_timer == 0) begin
        valid       = 1;
        word        = train_word();
        train_timer = 16;
        if (heard) begin
          sent_final = 1;
          check_up();
        end
      end
      train_timer--;
      return word;
    end

    // repeated marker while waiting for the design's replay
    if (rx_error && rx_cycles - last_marker_sent >= 64)
      marker_pending = 1;

    // replay marker, unless a packet is still going out
    if (marker_pending && (send_pointer == wr || truncate_replay || replaying)) begin
      marker_pending = 0;
      replays_sent++;
      retry_count++;
      last_marker_sent = rx_cycles;
      if (rx_error) begin
        retry_sent_time = $realtime;
        if (excuse == 0)
          excuse = 1;
      end
      if (retry_count >= retry_limit) begin
        enter_retrain(0);
        return word;
      end
      replaying      = 1;
      replay_pointer = ack;
      replay_end     = wr;
      send_pointer   = wr;
      packet_drop    = 0;
      packet_corrupt = 0;
      valid = 1;
      return {128'h0, single(make_flow(CMD_IRTRY, rx_error, 1), 0)};
    end

    // retry request alone
    if (retry_request_pending && send_pointer == wr && !replaying) begin
      retry_request_pending = 0;
      retry_count++;
      retry_sent_time = $realtime;
      valid = 1;
      return {128'h0, single(make_flow(CMD_IRTRY, 1, 0), 0)};
    end

    // replayed words, NULL after the last flit
    if (replaying) begin
      bit last;
      valid = 1;
      for (int i = 0; i < 2; i++)
        if (replay_pointer != replay_end) begin
          word[128 * i +: 128] = buffered(replay_pointer, last);
          replay_pointer = wrap(replay_pointer + 1);
        end
      if (replay_pointer == replay_end)
        replaying = 0;
      return word;
    end

    // normal stream
    if (send_pointer == wr && $urandom_range(99) < gap_percent)
      return word;
    for (int i = 0; i < 2; i++)
      word[128 * i +: 128] = normal_flit(sent, send_pointer != wr || $urandom_range(99) >= null_percent);
    valid = word != '0;
    if (sent > 0) begin
      rx_flits += sent;
      if (rx_first < 0)
        rx_first = rx_cycles;
    end
    return word;
  endfunction

  always @(posedge rx_clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data  <= '0;
    end else begin
      bit           valid;
      logic [255:0] word;
      rx_cycles++;
      word = next_word(valid);
      rx_valid <= valid;
      rx_data  <= valid ? word : '0;
    end
  end

endmodule
