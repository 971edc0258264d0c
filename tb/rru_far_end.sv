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
//   replay_pause       rx_clk cycles without a word after a replay marker (0)
//   strict             a link error from the design fails the run (1)
//   excuse_errors()    link errors are expected until the design's next
//                      replay has been followed by a good packet
//   withhold_rrp       keep sending the rrp of the moment it was set (0)
//   withhold_rtc       keep sending the rtc of the moment it was set (0)
//   mem                rru_memory handle, one may serve several far ends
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
//   bad_seq_rx(n)      next n response packets sent with a wrong seq and
//                      the current rrp, withheld or not
//   long_pret()        next PRET sent as a two-flit packet with a good CRC
//   pause_percent      chance of an idle rx word inside a packet (0)
//   hold_responses     send no responses while set (0)
//   train_interval     rx_clk cycles between TRAIN words in retrain (16)
//   first_train_delay  rx_clk cycles from retrain entry to the first TRAIN (0)
//   prompt_train       answer the first TRAIN of a retrain at once (0)
//   late_trains        copies of the last TRAIN sent right after link-up (0)
//   drop_train22(n)    next n flag-22 TRAINs received taken as bad
//   send_late_train()  send one copy of the last retrain TRAIN while up
//   send_answer()      send one TRAIN answer while up, with no reply owed
//   pret_flit1         an owed PRET goes in flit 1 behind a NULL flit (0),
//                      counted in flit1_prets
//   ignore_retries     retry requests from the design left unanswered (0)
//   hold_flag22        TRAINs of a retrain keep flag 22 clear (0)
//   train_noise        a PRET with a bad CRC between TRAINs in retrain (0)
//   keep_alive         a PRET word after 32 idle rx_clk cycles while up,
//                      not replaying and with no packet open (0)
//   lose_state()       enter retrain keeping the retrain number, as after a
//                      loss of the link state
//   wrong_echo_train() the next flag-22 TRAIN of a retrain echoes another
//                      number than the design's and does not end it
//   inject(word)       word sent as it stands, ahead of everything else,
//                      once inject_hold is clear; a wrong-echo TRAIN clears it
//   skip_frp_rx(n, k)  n response packets, after k, sent with frp one too
//                      high and the header in flit 1 behind a NULL flit
//   hit_lng_rx(n)      next n response packets sent with lng 9 in the
//                      header and the CRC of the packet as stored
//   hit_lng_tx(n)      next n write packets received taken as nine-flit
//                      writes of their kind
//   retrain_at_wrap    hold the rrp from wrap_hold flits before pointer 0
//                      for at most wrap_hold_cycles rx_clk cycles, and enter
//                      retrain once an accepted packet carries the stream
//                      past it; cleared when it acts (0)
//   wrap_hold, wrap_hold_cycles   (64, 200)
//
//   up                 link trained on this side
//   sent_final         a TRAIN with flag 22 sent in the latest retrain
//   number, peer_number   own retrain number and the design's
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
//   first_replay_word  flits of the first word after the last marker
//   requests_done      requests executed, responses_sent responses sent
//   retrains, replays_sent, retries_received, duplicates, train_answers
//   keep_alives        PRET words sent for keep_alive
//   last_train_time    time the last TRAIN word left
//   design_trains      TRAIN words received, design_answers those with
//                      flag 21 clear received while up
//   train_number_reused   retrains started by a TRAIN with the recorded
//                      number and flag 22 clear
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
  int  pause_percent  = 0;
  int  retry_limit    = 16;
  int  train_interval = 16;
  int  first_train_delay = 0;
  int  late_trains    = 0;
  int  replay_pause   = 0;
  bit  prompt_train;
  bit  truncate_replay;
  bit  strict         = 1;
  bit  withhold_rrp;
  bit  withhold_rtc;
  bit  hold_responses;
  bit  pret_flit1;
  int  ignore_retries;
  bit  hold_flag22;
  bit  train_noise;
  bit  keep_alive;
  bit  inject_hold;
  bit  retrain_at_wrap;
  int  wrap_hold      = 64;
  int  wrap_hold_cycles = 200;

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
  int  drop_train22_count;
  int  bad_seq_count;
  int  skip_frp_count;
  int  skip_frp_skip;
  int  hit_rx_count;
  int  hit_tx_count;
  bit  lose_pending;
  bit  wrong_echo_pending;
  logic [255:0] inject_words [$];
  bit  long_pret_pending;
  bit  retry_request_pending;
  bit  bad_rrp_pending;
  bit  retrain_pending;
  bit  late_train_pending;
  bit  answer_pending;
  int  tag_delay [int];

  // ==========================================================================
  // Counters
  // ==========================================================================

  bit      up;
  bit      sent_final;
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
  logic [255:0] first_replay_word;
  int      requests_done;
  int      responses_sent;
  int      retrains;
  int      replays_sent;
  int      retries_received;
  int      duplicates;
  int      cut_packets;
  int      train_answers;
  int      design_trains;
  int      design_answers;
  int      train_number_reused;
  int      flit1_prets;
  int      keep_alives;
  realtime last_train_time;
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
  flit_t       tx_buffer [512];
  logic [31:0] tx_buffer_crc [512];
  bit          tx_buffer_last [512];
  int          wr;
  int          ack;
  int          send_pointer;
  int          tokens;
  int          last_rtc;
  int          tx_seq;
  bit          replaying;
  int          replay_pointer;
  int          replay_end;
  bit          marker_pending;
  int          pause_left;
  int          retry_count;
  longint      last_marker_sent;
  response_t   responses [$];
  bit          packet_drop;
  bit          packet_corrupt;
  bit          packet_bad_seq;
  bit          packet_skip_frp;
  bit          packet_hit;
  int          packet_start;
  bit          wrap_held;
  longint      wrap_hold_end;
  int          idle_words;
  int          sent_rrp = 0;
  int          sent_rtc = 0;
  longint      sent_rtc_total;

  // receive side, from the design
  bit          rx_error;
  int          last_frp;
  int          rx_seq;
  longint      rx_rtc_total;
  longint      accepted_total;
  flit_t       frame [9];
  int          frame_count;
  int          frame_lng;
  logic [31:0] frame_crc;
  bit          design_replay;
  bit          pret_in_replay;
  flit_t       seen [1024];
  bit          boundary [1024];
  longint      replay_first_cycle = -1;
  bit          replay_wait_first;
  longint      replay_last_cycle;

  // retrain handshake, section 3.5
  logic [1:0]  number;
  logic [1:0]  peer_number;
  bit          train_seen;
  bit          got_final;
  bit          sent_flag22;
  bit          reply_owed;
  bit          design_training;
  int          late_left;
  int          train_timer;
  int          train_rtc;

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

  task automatic drop_train22(int n = 1);
    drop_train22_count += n;
  endtask

  task automatic send_late_train();
    late_train_pending = 1;
  endtask

  task automatic send_answer();
    answer_pending = 1;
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

  task automatic bad_seq_rx(int n = 1);
    bad_seq_count += n;
  endtask

  task automatic long_pret();
    long_pret_pending = 1;
  endtask

  task automatic delay_tag(int tag, int cycles);
    tag_delay[tag] = cycles;
  endtask

  task automatic lose_state();
    lose_pending = 1;
  endtask

  task automatic wrong_echo_train();
    wrong_echo_pending = 1;
  endtask

  task automatic inject(logic [255:0] word);
    inject_words.push_back(word);
  endtask

  task automatic skip_frp_rx(int n = 1, int skip = 0);
    skip_frp_count += n;
    skip_frp_skip   = skip;
    excuse          = 1;
  endtask

  task automatic hit_lng_rx(int n = 1);
    hit_rx_count += n;
    excuse        = 1;
  endtask

  task automatic hit_lng_tx(int n = 1);
    hit_tx_count += n;
    excuse        = 1;
  endtask

  // ==========================================================================
  // Retrain
  // ==========================================================================

  function automatic void clear_link(bit by_train);
    if (grant < 9)
      violation($sformatf("grant of %0d flits covers no whole packet", grant));
    up             = 0;
    sent_final     = 0;
    train_seen     = by_train;
    got_final      = 0;
    sent_flag22    = 0;
    reply_owed     = 0;
    late_left      = 0;
    train_timer    = first_train_delay;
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
    wrap_held      = 0;
    wrap_hold_end  = 0;
    rx_error       = 0;
    last_frp       = 0;
    rx_seq         = 0;
    rx_rtc_total   = longint'(grant);
    accepted_total = 0;
    design_replay  = 0;
    pret_in_replay = 0;
    sent_rrp       = 0;
    sent_rtc       = grant % 256;
    sent_rtc_total = longint'(grant);
    frame_count    = 0;
    retry_request_pending = 0;
    bad_rrp_pending       = 0;
    late_train_pending    = 0;
    answer_pending        = 0;
    responses.delete();
    foreach (boundary[i])
      boundary[i] = 0;
    boundary[0] = 1;
  endfunction

  // The number advances at every entry. A TRAIN that starts the retrain
  // counts as received in it.
  function automatic void enter_retrain(bit by_train);
    retrains++;
    number = number + 2'd1;
    clear_link(by_train);
  endfunction

  // The number stays, so the first TRAIN carries the number that the
  // design recorded, with flag 22 clear.
  function automatic void lose_link_state();
    retrains++;
    clear_link(0);
  endfunction

  function automatic void link_up();
    up          = 1;
    tokens      = train_rtc;
    last_rtc    = train_rtc;
    train_seen  = 0;
    got_final   = 0;
    sent_flag22 = 0;
    reply_owed  = 0;
    late_left   = late_trains;
  endfunction

  // A good TRAIN from the design, in flit 0 or framed while up
  function automatic void train_received(flit_t f);
    logic [1:0] peer = train_number(f);
    design_trains++;
    if (f[63:27] != '0 || f[20:10] != '0 || tail_frp(f) != '0 || tail_seq(f) != '0 || f[95])
      violation($sformatf("TRAIN fields not zero: %032h", f));
    if (f[21] && int'(tail_rtc(f)) != RX_GRANT % 256)
      violation($sformatf("TRAIN in retrain carries rtc %0d, grant is %0d", tail_rtc(f), RX_GRANT));

    if (!up) begin
      if (f[22] && drop_train22_count > 0) begin
        drop_train22_count--;
        return;
      end
      if (!train_seen || peer != peer_number) begin
        train_seen  = 1;
        peer_number = peer;
        got_final   = 0;
        sent_flag22 = 0;
        if (prompt_train)
          train_timer = 0;
      end
      if (f[22] && train_echo(f) == number) begin
        got_final = 1;
        train_rtc = int'(tail_rtc(f));
        if (sent_flag22)
          link_up();
      end
      return;
    end

    // Every TRAIN of a retrain after the flag-22 one that brought this side
    // up carries flag 22, so one with the recorded number and flag 22 clear
    // is a new retrain whose number came back to the recorded value (a core
    // reset of the design).
    if (peer != peer_number || (f[21] && !f[22])) begin
      if (!f[21])
        violation($sformatf("TRAIN with a new retrain number %0d and flag 21 clear", peer));
      if (peer != peer_number && f[22])
        violation($sformatf("TRAIN with a new retrain number %0d and flag 22 set, none received", peer));
      if (peer == peer_number)
        train_number_reused++;
      enter_retrain(1);
      peer_number = peer;
    end else if (f[21]) begin
      reply_owed = 1;
    end else begin
      design_answers++;
      if (!f[22] || train_echo(f) != number)
        violation($sformatf("TRAIN answer without flag 22 or with echo %0d, own number %0d", train_echo(f), number));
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

  function automatic void retry_received();
    retries_received++;
    if (ignore_retries > 0)
      ignore_retries--;
    else
      marker_pending = 1;
  endfunction

  function automatic void enter_error();
    frame_count = 0;
    if (!rx_error) begin
      rx_error       = 1;
      marker_pending = 1;
    end
  endfunction

  function automatic void link_error(string kind, bit cut = 0);
    link_errors++;
    if (strict && excuse == 0 && !cut)
      violation($sformatf("%s error in the design's stream", kind));
    enter_error();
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
  function automatic bit cut_short();
    for (int i = 1; i < frame_lng; i++)
      if ((good_flow(frame[i], CMD_IRTRY) && frame[i][FLAG_START]) || good_flow(frame[i], CMD_TRAIN))
        return 1;
    return 0;
  endfunction

  function automatic void flow_received(flit_t f);
    logic [5:0] cmd = hdr_cmd(f);
    int         frp = int'(tail_frp(f));
    tx_flow++;
    if (f[63:23] != '0 || f[20:10] != '0 || f[95] || (cmd == CMD_PRET && f[22:21] != '0))
      violation($sformatf("flow packet fields not zero: %032h", f));
    if (tail_seq(f) != '0 || (cmd == CMD_IRTRY && frp != 0))
      violation($sformatf("flow packet with seq or frp set: %032h", f));

    // PRET frp is the design's wr, so a PRET ahead of the last accepted
    // packet shows a loss
    if (cmd == CMD_PRET) begin
      if (wrap(frp - last_frp) != 0 && wrap(frp - last_frp) < 512) begin
        link_error($sformatf("sequence (PRET frp %0d after %0d)", frp, last_frp));
        return;
      end
      if (frp != last_frp)
        violation($sformatf("PRET frp %0d behind the last packet %0d", frp, last_frp));
      if (design_replay)
        pret_in_replay = 1;
    end
    take_returns(f);
    if (!up)
      return;
    if (cmd == CMD_IRTRY && f[FLAG_START]) begin
      design_replay  = 1;
      pret_in_replay = 0;
    end
    if (cmd == CMD_IRTRY && f[FLAG_RETRY])
      retry_received();
  endfunction

  function automatic void receive_packet(bit good);
    logic [5:0] cmd = hdr_cmd(frame[0]);
    flit_t      last = frame[frame_lng - 1];
    int         frp;
    int         start;
    flit_q_t    p;

    if (!is_flow(cmd) && corrupt_tx_count > 0) begin
      corrupt_tx_count--;
      link_errors++;
      enter_error();
      return;
    end
    if (!good) begin
      bit cut = cut_short();
      cut_packets += cut;
      link_error("CRC", cut);
      return;
    end
    if (cmd == CMD_TRAIN) begin
      train_received(frame[0]);
      return;
    end
    if (is_flow(cmd)) begin
      flow_received(frame[0]);
      return;
    end

    // retry-buffer packets
    tx_flits += frame_lng;
    if (tx_first < 0)
      tx_first = tx_cycles;
    frp   = int'(tail_frp(last));
    start = wrap(frp - frame_lng);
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
        for (int i = 0; i < frame_lng; i++)
          if (mask_tail(frame[i], i == frame_lng - 1) != mask_tail(seen[wrap(start + i)], i == frame_lng - 1))
            violation($sformatf("replayed flit at %0d differs", wrap(start + i)));
      if (pret_in_replay)
        violation("PRET inside a replay");
      pret_in_replay = 0;
      take_returns(last);
      return;
    end
    if (int'(tail_seq(last)) != rx_seq) begin
      link_error($sformatf("sequence (seq %0d, expected %0d)", tail_seq(last), rx_seq));
      return;
    end

    // Eight lost packets keep the sequence number, so the pointer is checked
    // as well and a gap is handled as a sequence error.
    if (start != last_frp) begin
      link_error($sformatf("pointer (packet from %0d to %0d after %0d)", start, frp, last_frp));
      return;
    end
    if (last[95] != 1'b0 || frame[0][63:55] != '0)
      violation($sformatf("reserved bits set in a packet with header %016h", frame[0][63:0]));
    for (int i = 0; i < frame_lng; i++) begin
      seen[wrap(start + i)] = frame[i];
      p.push_back(frame[i]);
    end
    boundary[frp]  = 1;
    design_replay  = 0;
    pret_in_replay = 0;
    if (excuse == 2)
      excuse = 0;
    rx_seq         = (rx_seq + 1) & 7;
    last_frp       = frp;
    accepted_total += frame_lng;
    if (accepted_total > sent_rtc_total)
      violation($sformatf("%0d flits sent against %0d tokens given", accepted_total, sent_rtc_total));
    rx_rtc_total += frame_lng;
    take_returns(last);
    if (up)
      execute(p);

    // Returns held near pointer 0, retrain once the stream has passed it
    if (retrain_at_wrap && up) begin
      if (wrap_hold_end == 0 && last_frp >= POINTER_MOD - wrap_hold) begin
        wrap_held     = 1;
        wrap_hold_end = rx_cycles + longint'(wrap_hold_cycles);
      end else if (wrap_hold_end != 0 && last_frp < BUFFER_FLITS) begin
        retrain_at_wrap = 0;
        enter_retrain(0);
      end
    end
  endfunction

  // Framing across words, in stream order, with the CRC folded per flit
  function automatic void receive_flit(flit_t f);
    if (frame_count == 0) begin
      if (f == '0) begin
        tx_null++;
        return;
      end
      if (hit_tx_count > 0 && (is_write(hdr_cmd(f)) || is_posted(hdr_cmd(f)))) begin
        hit_tx_count--;
        f[5:0] = f[5:0] | 6'h07;
        f[9:6] = 4'd9;
      end
      if (!framing_ok(hdr_cmd(f), hdr_lng(f))) begin
        link_error("framing");
        return;
      end
      frame_lng = hdr_lng(f);
      frame_crc = '0;
    end
    frame[frame_count] = f;
    frame_count++;
    if (frame_count < frame_lng) begin
      frame_crc = crc32_fold(frame_crc, f);
    end else begin
      flit_t body = f;
      body[127:96] = '0;
      frame_count = 0;
      receive_packet(crc32_fold(frame_crc, body) == f[127:96]);
    end
  endfunction

  function automatic void receive_word(logic [255:0] word);
    flit_t f0 = word[127:0];
    flit_t f1 = word[255:128];
    bit    marker = f1 == '0 && f0[FLAG_START] && good_flow(f0, CMD_IRTRY);

    // markers at the port, whatever the framing state
    if (marker) begin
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
      first_replay_word  = word;
    end

    // The link drops every flit that it still holds when it enters a
    // retrain, so only TRAIN words come from its first TRAIN until its
    // first one with flag 22
    if (good_flow(f0, CMD_TRAIN) && f1 == '0) begin
      if (f0[FLAG_RETRY] && !f0[FLAG_HEARD])
        design_training = 1;
      else if (f0[FLAG_HEARD])
        design_training = 0;
    end else if (design_training) begin
      violation($sformatf("word %064h sent after the design's first TRAIN of a retrain", word));
      design_training = 0;
    end

    // TRAIN in flit 0 acts in every state
    if (good_flow(f0, CMD_TRAIN)) begin
      if (frame_count > 0) begin
        cut_packets++;
        frame_count = 0;
      end
      train_received(f0);
      return;
    end
    if (!up)
      return;

    if (rx_error) begin
      if (marker) begin
        rx_error = 0;
        frame_count = 0;
        take_returns(f0);
        design_replay  = 1;
        pret_in_replay = 0;
        if (f0[FLAG_RETRY])
          retry_received();
      end
      return;
    end

    receive_flit(f0);
    if (up && !rx_error)
      receive_flit(f1);
  endfunction

  always @(posedge tx_clk) begin
    if (!rst_n) begin
      number      = '0;
      peer_number = '0;
      design_training = 0;
      clear_link(0);
      sent_log.delete();
    end else begin
      tx_cycles++;
      if (retrain_pending) begin
        retrain_pending = 0;
        enter_retrain(0);
      end
      if (lose_pending) begin
        lose_pending = 0;
        lose_link_state();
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
    if (!withhold_rrp && !wrap_held)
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
    return (!withhold_rrp && !wrap_held && sent_rrp != last_frp) || (!withhold_rtc && sent_rtc_total != rx_rtc_total);
  endfunction

  // Last flit of a packet with the returns of this send and the CRC, from
  // the CRC of the flits before it
  function automatic flit_t finish(flit_t last, logic [31:0] crc, bit corrupt);
    int rrp = return_rrp();
    int rtc = return_rtc();
    if (bad_rrp_pending) begin
      bad_rrp_pending = 0;
      rrp = wrap(rrp - 100);
    end
    last = set_tail(last, 10'(rrp), tail_frp(last), tail_seq(last), 8'(rtc));
    last[127:96] = crc32_fold(crc, last);
    if (corrupt) begin
      last[96] = ~last[96];
      last_error_time = $realtime;
    end
    return last;
  endfunction

  function automatic logic [255:0] train_word(bit flag21, bit flag22, int rtc);
    flit_t f = make_train(flag21, flag22, number, peer_number);
    f = set_tail(f, '0, '0, '0, 8'(rtc));
    f[127:96] = single_crc(f);
    return {128'h0, f};
  endfunction

  // Flit at a pointer of the retry buffer, tail filled when it ends a packet
  function automatic flit_t buffered(int pointer, output bit last);
    int slot = pointer & 511;
    last = tx_buffer_last[slot];
    if (last)
      return finish(tx_buffer[slot], tx_buffer_crc[slot], 0);
    return tx_buffer[slot];
  endfunction

  // A response becomes a retry-buffer packet
  function automatic bit start_packet();
    int          pick = -1;
    int          lng;
    logic [31:0] crc = '0;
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
      int    slot = wrap(wr + i) & 511;
      if (i == lng - 1)
        f = set_tail(f, '0, 10'(wrap(wr + lng)), 3'(tx_seq), '0);
      tx_buffer[slot]      = f;
      tx_buffer_crc[slot]  = crc;
      tx_buffer_last[slot] = i == lng - 1;
      crc = crc32_fold(crc, f);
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
    packet_bad_seq = 0;
    packet_skip_frp = 0;
    packet_hit     = 0;
    packet_start   = wrap(wr - lng);
    if (skip_frp_count > 0 && skip_frp_skip > 0) begin
      skip_frp_skip--;
    end else if (skip_frp_count > 0) begin
      skip_frp_count--;
      packet_skip_frp = 1;
    end
    if (hit_rx_count > 0 && lng > 1) begin
      hit_rx_count--;
      packet_hit = 1;
    end
    if (drop_rx_count > 0) begin
      drop_rx_count--;
      packet_drop = 1;
    end else if (corrupt_rx_count > 0 && corrupt_rx_skip > 0) begin
      corrupt_rx_skip--;
    end else if (corrupt_rx_count > 0) begin
      corrupt_rx_count--;
      packet_corrupt = 1;
    end else if (bad_seq_count > 0) begin
      bad_seq_count--;
      packet_bad_seq = 1;
    end
    return 1;
  endfunction

  // Next flit slot of the normal stream. A PRET carries wr as its frp.
  function automatic flit_t normal_flit(ref int sent, input bit allow_new, input bit pret_ok);
    bit    last;
    flit_t f;
    if (send_pointer == wr) begin
      if (!allow_new || !start_packet()) begin
        if (allow_new && pret_ok && (returns_owed() || bad_rrp_pending)) begin
          bit bad = corrupt_rx_flow_count > 0;
          if (bad)
            corrupt_rx_flow_count--;
          f = make_flow(CMD_PRET, 0, 0);
          f[83:74] = 10'(wr);
          flit1_prets += pret_flit1;
          return finish(f, '0, bad);
        end
        return '0;
      end
    end
    f = buffered(send_pointer, last);
    if (last && packet_corrupt) begin
      f[96] = ~f[96];
      last_error_time = $realtime;
    end

    // Only this send is wrong. The buffered copy keeps its seq for the replay.
    if (last && packet_bad_seq) begin
      f = set_tail(f, 10'(last_frp), tail_frp(f), tail_seq(f) + 3'd1, tail_rtc(f));
      f[127:96] = '0;
      f[127:96] = crc32_fold(tx_buffer_crc[send_pointer & 511], f);
      last_error_time = $realtime;
    end
    if (last && packet_skip_frp) begin
      f = set_tail(f, tail_rrp(f), tail_frp(f) + 10'd1, tail_seq(f), tail_rtc(f));
      f[127:96] = '0;
      f[127:96] = crc32_fold(tx_buffer_crc[send_pointer & 511], f);
      last_error_time = $realtime;
    end

    // The length is hit on the line, after the CRC was formed
    if (packet_hit && send_pointer == packet_start) begin
      f[9:6] = 4'd9;
      last_error_time = $realtime;
    end
    if (packet_drop)
      f = '0;
    send_pointer = wrap(send_pointer + 1);
    sent++;
    return f;
  endfunction

  function automatic void start_replay();
    replaying      = 1;
    replay_pointer = ack;
    replay_end     = wr;
    send_pointer   = wr;
    packet_drop    = 0;
    packet_corrupt = 0;
    packet_bad_seq = 0;
    packet_skip_frp = 0;
    packet_hit     = 0;
  endfunction

  // The next packet to start goes in flit 1 behind a NULL flit
  function automatic bit skip_frp_next();
    return skip_frp_count > 0 && skip_frp_skip == 0;
  endfunction

  function automatic logic [255:0] next_word(output bit valid);
    logic [255:0] word = '0;
    int           sent = 0;
    valid = 0;

    if (inject_words.size() > 0 && !inject_hold) begin
      valid = 1;
      return inject_words.pop_front();
    end

    // retrain: a TRAIN word every train_interval cycles
    if (!up) begin
      if (train_timer <= 0) begin
        bit flag22 = train_seen && !hold_flag22;
        valid       = 1;
        word        = train_word(1, flag22, grant);
        train_timer = train_interval;
        last_train_time = $realtime;
        if (flag22 && wrong_echo_pending) begin
          flit_t f = make_train(1, 1, number, peer_number - 2'd1);
          f = set_tail(f, '0, '0, '0, 8'(grant));
          f[127:96] = single_crc(f);
          word = {128'h0, f};
          wrong_echo_pending = 0;
          inject_hold = 0;
        end else if (flag22) begin
          sent_flag22 = 1;
          sent_final  = 1;
          if (got_final)
            link_up();
        end
      end else if (train_noise && train_timer == train_interval / 2) begin
        flit_t f = set_tail(make_flow(CMD_PRET, 0, 0), '0, '0, '0, '0);
        f[127:96] = ~single_crc(f);
        valid = 1;
        word  = {128'h0, f};
      end
      train_timer--;
      return word;
    end

    // copies of the last retrain TRAIN, as if still on the wire
    if (late_left > 0 || late_train_pending) begin
      if (late_left > 0)
        late_left--;
      else
        late_train_pending = 0;
      valid = 1;
      return train_word(1, 1, grant);
    end

    // stray answer, as if a second one were still on the wire
    if (answer_pending && send_pointer == wr && !replaying) begin
      answer_pending = 0;
      valid = 1;
      return train_word(0, 1, int'(rx_rtc_total % 256));
    end

    // answer to a TRAIN of this number: one TRAIN, then a replay from ack
    if (reply_owed && (send_pointer == wr || truncate_replay || replaying)) begin
      reply_owed = 0;
      train_answers++;
      marker_pending = 1;
      valid = 1;
      return train_word(0, 1, int'(rx_rtc_total % 256));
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
      start_replay();
      pause_left = replay_pause;
      valid = 1;
      return {128'h0, finish(make_flow(CMD_IRTRY, rx_error, 1), '0, 0)};
    end

    // retry request alone
    if (retry_request_pending && send_pointer == wr && !replaying) begin
      retry_request_pending = 0;
      retry_count++;
      retry_sent_time = $realtime;
      valid = 1;
      return {128'h0, finish(make_flow(CMD_IRTRY, 1, 0), '0, 0)};
    end

    // idle words between the marker and the replay
    if (replaying && pause_left > 0) begin
      pause_left--;
      return word;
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

    // keep-alive on a quiet link
    if (keep_alive && idle_words >= 32 && send_pointer == wr) begin
      flit_t f = make_flow(CMD_PRET, 0, 0);
      f[83:74] = 10'(wr);
      keep_alives++;
      valid = 1;
      return {128'h0, finish(f, '0, 0)};
    end

    // normal stream
    if (send_pointer == wr && $urandom_range(99) < gap_percent)
      return word;
    if (pause_percent > 0 && send_pointer != wr && $urandom_range(99) < pause_percent)
      return word;

    // PRET framed as two flits, its returns and CRC in the second
    if (long_pret_pending && send_pointer == wr && returns_owed()) begin
      flit_t head = make_flow(CMD_PRET, 0, 0);
      flit_t tail = '0;
      long_pret_pending = 0;
      head[9:6]    = 4'd2;
      tail[83:74]  = 10'(wr);
      valid = 1;
      return {finish(tail, crc32_fold('0, head), 0), head};
    end
    for (int i = 0; i < 2; i++) begin
      bit allow = send_pointer != wr || $urandom_range(99) >= null_percent;
      if (skip_frp_next() && send_pointer == wr && (i == 0 || word[127:0] != '0))
        allow = 0;
      word[128 * i +: 128] = normal_flit(sent, allow, i == 1 || !pret_flit1);
    end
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

      // A held rrp is released in time, so that a full ordering window
      // cannot stop the stream that would end the hold
      if (wrap_held && rx_cycles >= wrap_hold_end)
        wrap_held = 0;
      word = next_word(valid);
      idle_words = valid ? 0 : idle_words + 1;
      rx_valid <= valid;
      rx_data  <= valid ? word : '0;
    end
  end

endmodule
