// ==========================================================================
// rru_top_port.sv -- upstream fabric port driver and response checker
// ==========================================================================

`timescale 1ns/1ps

package rru_top_port_pkg;

  import rru_ref_pkg::*;
  import rru_top_score::*;

  // Posted writes take tags from the top of the range. More tags than the
  // reuse distance let a port send posted writes back to back.
  localparam int POSTED_TAGS = 40;

  // The port's work lives in a class so that its temporaries are built only
  // when a method runs, not on every clock edge.
  class PortEngine;

    int port;

    // --------------------------------------------------------------------------
    // Controls, set by the bench
    // --------------------------------------------------------------------------

    bit          traffic;
    int          read_pct = 50;
    int          posted_pct = 0;
    bit          alternate = 1;
    bit          short_sizes;
    int          gap_pct;
    int          max_open = 200;
    bit          tag_lifo;
    bit          hold;
    bit          hold_inside;    // hold once a taken beat leaves a packet open
    int          stall_pct;
    int          stall_gap;
    int          hold_rsp;       // rsp_ready low until a beat has waited this many cycles
    int          stalls;
    int          wait_run;
    int          wait_max;
    bit          trace;
    bit          link_trained;   // far end has sent flag 22 since the last retrain
    logic [33:0] region_base;
    int          region_lines = 1024;

    // --------------------------------------------------------------------------
    // Tags and the request stream
    // --------------------------------------------------------------------------

    flit_t  rsp_flits [9];
    int     rsp_have;
    int     rsp_lng;
    int     free_tags [$];
    int     posted_next;
    Request posted_last [POSTED_TAGS];
    flit_t  stream [$];
    Request stream_head [$];
    Request directed [$];
    bit     last_was_read;
    Request watched [$];
    int     watch_left [$];

    function void reset_tags();
      free_tags.delete();
      for (int t = 0; t < 256 - POSTED_TAGS; t++) free_tags.push_back(t);
      posted_next = 0;
    endfunction

    function logic [10:0] full_tag(int t);
      return {3'(port), 8'(t)};
    endfunction

    function payload_t random_payload();
      payload_t p;
      for (int i = 0; i < 32; i++) p[32 * i +: 32] = $urandom;
      return p;
    endfunction

    function Request make_request(logic [5:0] cmd, logic [33:0] addr, int tag);
      Request r;
      r = new;
      r.port = port;
      r.cmd = cmd;
      r.lng = cmd_length(cmd, 0);
      r.addr = addr;
      r.units = request_lines(cmd);
      r.data = '0;
      if (writes_memory(cmd)) begin
        payload_t p;
        p = random_payload();
        for (int j = 0; j < r.units; j++) r.data[128 * j +: 128] = p[128 * j +: 128];
      end
      if (tag >= 0) r.tag = full_tag(tag);
      else if (is_posted(cmd)) r.tag_pending = 1;
      else r.tag = full_tag(free_tags.pop_front());
      return r;
    endfunction

    function void give_posted_tag(Request r, int t);
      r.tag = full_tag(256 - POSTED_TAGS + t);
      r.tag_pending = 0;
      posted_last[t] = r;
      posted_next = (t + 1) % POSTED_TAGS;
    endfunction

    Request last_request;

    function void get_last(output Request r);
      r = last_request;
    endfunction

    // Queue a request of the bench's choice ahead of random traffic; tag -1 takes a free one
    function void send(logic [5:0] cmd, logic [33:0] addr, int tag = -1);
      Request r;
      if (tag >= 0 && !is_posted(cmd))
        foreach (free_tags[i])
          if (free_tags[i] == tag) begin
            free_tags.delete(i);
            break;
          end
      r = make_request(cmd, addr, tag);
      directed.push_back(r);
      last_request = r;
    endfunction

    // A request with the tag given in full, even one of another port
    function void send_raw(logic [5:0] cmd, logic [33:0] addr, logic [10:0] tag);
      Request r;
      r = make_request(cmd, addr, 256 - POSTED_TAGS);
      r.tag = tag;
      directed.push_back(r);
      last_request = r;
    endfunction

    function void push_packet(Request r);
      flit_q_t p;
      p = pack_packet(make_header(r.cmd, r.lng, r.tag, r.addr), payload_lines(r.data, r.lng - 1));
      foreach (p[i]) begin
        stream.push_back(p[i]);
        stream_head.push_back(i == 0 ? r : null);
      end
    endfunction

    // A posted write's tag is used again once 32 later posted writes of
    // this port have been accepted, whatever became of the write. A tag that
    // a directed request holds for a response is skipped.
    function int free_posted_tag();
      for (int i = 0; i < POSTED_TAGS; i++) begin
        int t;
        Request old;
        t = (posted_next + i) % POSTED_TAGS;
        old = posted_last[t];
        if ((old == null || (old.taken && posted_accepted[port] - old.posted_index >= POSTED_REUSE)) &&
            outstanding[port][256 - POSTED_TAGS + t] == null)
          return t;
      end
      return -1;
    endfunction

    function int open_count();
      return 256 - POSTED_TAGS - free_tags.size();
    endfunction

    function Request random_request();
      logic [5:0] cmd;
      logic [33:0] addr;
      int k;
      int pick;
      k = short_sizes ? int'($urandom_range(0, 7)) : 7;
      pick = int'($urandom_range(0, 99));
      if (alternate) begin
        cmd = last_was_read ? 6'(CMD_WR + k) : 6'(CMD_RD + k);
        if (last_was_read && pick < posted_pct) cmd = 6'(CMD_PWR + k);
      end else if (pick < read_pct) cmd = 6'(CMD_RD + k);
      else if (pick < read_pct + posted_pct) cmd = 6'(CMD_PWR + k);
      else cmd = 6'(CMD_WR + k);
      if (is_posted(cmd) && free_posted_tag() < 0) cmd = 6'(CMD_WR + k);
      last_was_read = !writes_memory(cmd);
      addr = region_base + 34'($urandom_range(0, region_lines - 1)) * 128;
      return make_request(cmd, addr, -1);
    endfunction

    // A directed posted write waits in the queue until a tag is free
    function bit tag_ready(Request r);
      int t;
      if (!r.tag_pending) return 1;
      t = free_posted_tag();
      if (t < 0) return 0;
      give_posted_tag(r, t);
      return 1;
    endfunction

    // Keep at least two flits queued while traffic runs
    function void fill_stream();
      while (stream.size() < 2) begin
        Request r;
        if (directed.size() > 0) begin
          if (!tag_ready(directed[0])) break;
          r = directed.pop_front();
        end else if (traffic && free_tags.size() > 0 && open_count() < max_open) begin
          r = random_request();
          void'(tag_ready(r));
        end else begin
          break;
        end
        push_packet(r);
      end
    endfunction

    function bit idle();
      return stream.size() == 0 && directed.size() == 0 && open_requests(port) == 0;
    endfunction

    // A core reset loses every request; the driver starts again on a packet boundary
    function void port_reset();
      stream.delete();
      stream_head.delete();
      directed.delete();
      watched.delete();
      watch_left.delete();
      for (int t = 0; t < POSTED_TAGS; t++) posted_last[t] = null;
      reset_tags();
      rsp_have = 0;
    endfunction

    // --------------------------------------------------------------------------
    // Request beats
    // --------------------------------------------------------------------------

    function void beat_taken();
      int n;
      bit first_header;
      n = (stream.size() >= 2) ? 2 : 1;
      first_header = 0;
      for (int i = 0; i < n; i++) begin
        if (stream_head[0] != null) begin
          stream_head[0].entry_delay = (i == 1 && first_header) ? 1 : 0;
          accepted(stream_head[0]);
          if (is_posted(stream_head[0].cmd)) begin
            watched.push_back(stream_head[0]);
            watch_left.push_back(4);
          end
          first_header = (i == 0);
        end
        void'(stream.pop_front());
        void'(stream_head.pop_front());
      end
    endfunction

    // Ready low in the four cycles after a posted write: it may be waiting
    function void watch_ready(bit ready_now);
      for (int i = watched.size() - 1; i >= 0; i--) begin
        if (!ready_now && !watched[i].may_wait) begin
          watched[i].may_wait = 1;
          posted_waits(watched[i]);
        end
        watch_left[i]--;
        if (watch_left[i] == 0) begin
          watched.delete(i);
          watch_left.delete(i);
        end
      end
    endfunction

    function void take_response(logic [255:0] data);
      if (data == '0)
        fail($sformatf("port %0d: response beat with no flit", port));
      for (int k = 0; k < 2; k++) begin
        flit_t f;
        f = data[128 * k +: 128];
        if (rsp_have == 0) begin
          if (f == '0) continue;
          rsp_lng = cmd_length(hdr_cmd(f), hdr_lng(f));
          if ((hdr_cmd(f) != CMD_RD_RS && hdr_cmd(f) != CMD_WR_RS && hdr_cmd(f) != CMD_ERROR) || rsp_lng != hdr_lng(f)) begin
            fail($sformatf("port %0d: response header %016h has a bad command or length", port, f[63:0]));
            break;
          end
        end
        rsp_flits[rsp_have] = f;
        rsp_have++;
        if (rsp_have == 1 && hdr_cmd(f) == CMD_ERROR && !link_trained)
          fail($sformatf("port %0d: ERROR code %0d for tag 0x%03h before link_up rose again", port, f[30:27], hdr_tag(f)));
        if (rsp_have == rsp_lng) begin
          logic [10:0] tag;
          tag = hdr_tag(rsp_flits[0]);
          response(port, rsp_flits, rsp_lng);
          if (tag[10:8] == 3'(port) && int'(tag[7:0]) < 256 - POSTED_TAGS && outstanding[port][tag[7:0]] == null) begin
            bit listed;
            listed = 0;
            foreach (free_tags[i])
              if (free_tags[i] == int'(tag[7:0])) listed = 1;
            if (!listed) begin
              if (tag_lifo) free_tags.push_front(int'(tag[7:0]));
              else free_tags.push_back(int'(tag[7:0]));
            end
          end
          rsp_have = 0;
        end
      end
    endfunction

    // One core cycle of the request side: the beat to drive next
    function void request_cycle(bit valid_now, bit ready_now, output bit valid_next, output logic [255:0] data_next);
      if (trace && valid_now)
        $display("%t port %0d req %s", $realtime, port, ready_now ? "take" : "wait");
      watch_ready(ready_now === 1'b1);
      wait_run = (valid_now && ready_now !== 1'b1) ? wait_run + 1 : 0;
      if (wait_run > wait_max) wait_max = wait_run;
      if (valid_now && ready_now) begin
        beat_taken();
        if (hold_inside && stream.size() > 0 && stream_head[0] == null) begin
          hold = 1;
          hold_inside = 0;
        end
      end
      fill_stream();
      valid_next = 0;
      data_next = '0;
      if (stream.size() > 0 && ((valid_now && !ready_now) || (!hold && int'($urandom_range(0, 99)) >= gap_pct))) begin
        valid_next = 1;
        data_next = {(stream.size() >= 2) ? stream[1] : flit_t'(0), stream[0]};
      end
    endfunction

    // One-cycle response stalls, at least 16 cycles apart, which the
    // two-beat output buffer must absorb without an overflow. A hold set by
    // a test keeps ready low instead until one beat has waited its length.
    function bit stall_cycle(bit waiting);
      if (hold_rsp > 0) begin
        if (waiting) hold_rsp--;
        return hold_rsp > 0;
      end
      if (stall_gap > 0) stall_gap--;
      if (stall_pct == 0 || stall_gap > 0 || int'($urandom_range(0, 99)) >= stall_pct) return 0;
      stall_gap = 16;
      stalls++;
      return 1;
    endfunction

    function new(int number);
      port = number;
      region_base = 34'(number) << 26;
      reset_tags();
    endfunction

  endclass

endpackage

module rru_top_port #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [255:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [255:0] rsp_data
);

  import rru_ref_pkg::*;
  import rru_top_score::*;
  import rru_top_port_pkg::*;

  PortEngine engine = new(PORT);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
      req_data <= '0;
    end else begin
      bit valid_next;
      logic [255:0] data_next;
      engine.request_cycle(req_valid, req_ready, valid_next, data_next);
      req_valid <= valid_next;
      req_data <= data_next;
    end
  end

  always @(posedge core_clk) begin
    rsp_ready <= core_rst_n && !engine.stall_cycle(rsp_valid && !rsp_ready);
    if (!core_rst_n) begin
      engine.rsp_have = 0;
    end else if (rsp_valid && rsp_ready) begin
      if (engine.trace) $display("%t port %0d rsp %064h", $realtime, PORT, rsp_data);
      engine.take_response(rsp_data);
    end
  end

endmodule
