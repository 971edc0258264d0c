// ==========================================================================
// rru_top_score.sv -- scoreboard of the top bench
// ==========================================================================

`timescale 1ns/1ps

package rru_top_score;

  import rru_ref_pkg::*;

  localparam int PORTS = 8;

  // --------------------------------------------------------------------------
  // Run state and reporting
  // --------------------------------------------------------------------------

  longint cycle;
  int     errors;

  // Core cycles from an acknowledgement at the PHY to the retire of the
  // write's window entry, against the retrain as seen at the PHY. The rrp
  // reaches the partition's ack within about 15 cycles (input register, FIFO
  // write, two synchronizer stages, the checker and two stages of the retry
  // control), the entry retires 34 cycles later (section 4.4), and the
  // window sees a retrain at least 7 cycles before its first TRAIN reaches
  // tx_data but at most 17 (five stages, six FIFO words and the crossing).
  localparam longint ACK_SETTLE = 66;
  int     error_limit = 40;
  int     epoch [PORTS];

  // The fabric reuses a posted write's tag once this many later posted
  // writes of its port have been accepted, so the design must have ended
  // the write by then
  localparam int POSTED_REUSE = 32;

  // Core cycles by which the design's retrain leads the first TRAIN at the PHY
  localparam longint RETRAIN_LEAD = 20;

  function automatic void fail(string msg);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL %t: %s", $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("%t: %s", $realtime, msg);
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  class Request;
    int          port;
    logic [10:0] tag;
    logic [5:0]  cmd;
    int          lng;
    logic [33:0] addr;
    payload_t    data;
    longint      accept_cycle;
    int          accept_epoch;
    bit          sent;
    longint      sent_cycle;
    int          sent_epoch;
    logic [9:0]  frp;
    bit          acked;
    longint      acked_cycle;
    bit          done;
    bit          lost;
    bit          reissued;
    int          units;
    bit          taken;
    int          entry_delay;   // second header of a beat enters a cycle later
    bit          may_wait;      // its port's ready fell right after it
    bit          keeps_place;   // sent from an open, idle port, so it holds later requests
    longint      posted_index;  // count of its port's posted writes, this one included
    bit          tag_pending;   // posted write whose tag the port gives when it is queued
    // Values each unit may hold, per unit, taken when the request is accepted
    flit_t       prior [8][$];
    flit_t       allowed [8][$];
    // Writes of the same port to a unit of this read, accepted after it
    Request      later_writes [8][$];
  endclass

  // Acceptance order within a port: a second header of a beat follows the first
  function automatic longint order_key(Request r);
    return 2 * r.accept_cycle + longint'(r.entry_delay);
  endfunction

  class UnitSet;
    flit_t  values [$];
    Request writers [$];
    Request readers [$];
  endclass

  Request outstanding [PORTS][256];
  Request posted [PORTS][256];
  Request unsent [PORTS][$];
  Request live_posted [logic [27:0]][$];
  Request cycle_reads [$];
  Request cycle_writes [$];
  longint cycle_mark;
  UnitSet memory [logic [29:0]];

  int     trained_epoch [PORTS];   // epoch in which the far end last sent flag 22
  longint retrain_cycle [PORTS][int];   // cycle in which each epoch began
  longint posted_accepted [PORTS];
  Request unended_posted [PORTS][$];
  bit     posted_count_due [PORTS];
  Request port_writes [PORTS][$];
  Request fresh_sent [PORTS];   // first request accepted after the retrain and sent in it

  int open_total [PORTS];
  int issued_count [PORTS];
  int answered_count [PORTS];
  int error_count [PORTS];

  // A unit never written holds the far end's fill pattern
  function automatic UnitSet unit(logic [29:0] key);
    if (!memory.exists(key)) begin
      memory[key] = new;
      memory[key].values.push_back(pattern_line(key, 0));
    end
    return memory[key];
  endfunction

  function automatic void add_value(UnitSet u, flit_t v);
    foreach (u.values[i])
      if (u.values[i] === v) return;
    u.values.push_back(v);
  endfunction

  function automatic void add_allowed(Request r, int j, flit_t v);
    foreach (r.allowed[j][i])
      if (r.allowed[j][i] === v) return;
    r.allowed[j].push_back(v);
  endfunction

  function automatic void new_cycle();
    if (cycle_mark != cycle) begin
      cycle_reads.delete();
      cycle_writes.delete();
      cycle_mark = cycle;
    end
  endfunction

  function automatic logic [29:0] unit_key(logic [33:0] addr, int j);
    return addr[33:4] + 30'(j);
  endfunction

  // A posted write that may still wait at its own ingress holds no request
  // of another port, so later requests of other ports may pass it.
  function automatic bit posted_waiting(Request x);
    return is_posted(x.cmd) && x.may_wait && !x.keeps_place && !x.sent && !x.done;
  endfunction

  // Value a write puts into one unit, given by the unit's key
  function automatic bit unit_value(Request x, logic [29:0] key, output flit_t v);
    for (int k = 0; k < x.units; k++)
      if (unit_key(x.addr, k) == key) begin
        v = x.data[128 * k +: 128];
        return 1;
      end
    return 0;
  endfunction

  // A read may see what the unit holds now, the value before a write of another
  // port in the same cycle, the value before a non-posted write of another port
  // that has no response yet or a posted write that may wait at its ingress,
  // and any write of another port accepted before the read is answered, since
  // links to the cube are not ordered with each other.
  function automatic void read_accepted(Request r);
    new_cycle();
    for (int j = 0; j < r.units; j++) begin
      UnitSet u;
      u = unit(unit_key(r.addr, j));
      foreach (u.values[i]) add_allowed(r, j, u.values[i]);
      foreach (u.writers[w]) begin
        Request x;
        x = u.writers[w];
        if (x.port != r.port && (x.accept_cycle == cycle || (!is_posted(x.cmd) && !x.done) || posted_waiting(x)))
          foreach (x.prior[j][i]) add_allowed(r, j, x.prior[j][i]);
      end
      for (int w = u.readers.size() - 1; w >= 0; w--)
        if (u.readers[w].done) u.readers.delete(w);
      u.readers.push_back(r);
    end
    cycle_reads.push_back(r);
  endfunction

  function automatic void write_accepted(Request r);
    new_cycle();
    for (int j = 0; j < r.units; j++) begin
      UnitSet u;
      flit_t v;
      u = unit(unit_key(r.addr, j));
      v = r.data[128 * j +: 128];
      r.prior[j] = u.values;
      u.values.delete();
      u.values.push_back(v);
      foreach (u.writers[w]) begin
        flit_t older;
        if (u.writers[w].port != r.port && posted_waiting(u.writers[w]) &&
            unit_value(u.writers[w], unit_key(r.addr, j), older))
          add_value(u, older);
      end
      foreach (cycle_writes[i])
        if (cycle_writes[i].port != r.port)
          for (int k = 0; k < cycle_writes[i].units; k++)
            if (unit_key(cycle_writes[i].addr, k) == unit_key(r.addr, j))
              add_value(u, cycle_writes[i].data[128 * k +: 128]);
      foreach (u.readers[i])
        if (!u.readers[i].done && u.readers[i].port != r.port)
          for (int k = 0; k < u.readers[i].units; k++)
            if (unit_key(u.readers[i].addr, k) == unit_key(r.addr, j))
              add_allowed(u.readers[i], k, v);
      foreach (u.readers[i])
        if (!u.readers[i].done && u.readers[i].port == r.port)
          for (int k = 0; k < u.readers[i].units; k++)
            if (unit_key(u.readers[i].addr, k) == unit_key(r.addr, j))
              u.readers[i].later_writes[k].push_back(r);
      for (int w = u.writers.size() - 1; w >= 0; w--)
        if (u.writers[w].done && u.writers[w].accept_cycle != cycle)
          u.writers.delete(w);
      u.writers.push_back(r);
      foreach (cycle_reads[i]) begin
        Request x;
        x = cycle_reads[i];
        if (x.port != r.port)
          for (int k = 0; k < x.units; k++)
            if (unit_key(x.addr, k) == unit_key(r.addr, j))
              add_allowed(x, k, v);
      end
    end
    cycle_writes.push_back(r);
  endfunction

  // The port's ready fell right after a posted write: the write may wait at
  // its ingress, so requests of other ports accepted after it may pass it.
  function automatic void posted_waits(Request x);
    if (!posted_waiting(x)) return;
    for (int j = 0; j < x.units; j++) begin
      UnitSet u;
      flit_t v;
      u = unit(unit_key(x.addr, j));
      v = x.data[128 * j +: 128];
      foreach (u.readers[i])
        if (!u.readers[i].done && u.readers[i].port != x.port && u.readers[i].accept_cycle > x.accept_cycle)
          for (int k = 0; k < u.readers[i].units; k++)
            if (unit_key(u.readers[i].addr, k) == unit_key(x.addr, j)) begin
              foreach (x.prior[j][m]) add_allowed(u.readers[i], k, x.prior[j][m]);
              add_allowed(u.readers[i], k, v);
            end
      foreach (u.writers[i])
        if (u.writers[i].port != x.port && u.writers[i].accept_cycle > x.accept_cycle)
          add_value(u, v);
    end
  endfunction

  // Value v of unit j is the data of a write of the read's own port that
  // was accepted after the read
  function automatic bit later_value(Request r, int j, flit_t v, output Request w);
    foreach (r.later_writes[j][i]) begin
      flit_t x;
      if (unit_value(r.later_writes[j][i], unit_key(r.addr, j), x) && x === v) begin
        w = r.later_writes[j][i];
        return 1;
      end
    end
    return 0;
  endfunction

  // A write that may or may not have reached memory. Reads still open may
  // see either value, a read reissued after the write's retrain too, but
  // never a read of the same port accepted before the write.
  function automatic void write_uncertain(Request r);
    for (int j = 0; j < r.units; j++) begin
      UnitSet u;
      logic [29:0] key;
      key = unit_key(r.addr, j);
      u = unit(key);
      foreach (r.prior[j][i]) add_value(u, r.prior[j][i]);
      add_value(u, r.data[128 * j +: 128]);
      foreach (u.readers[i])
        if (!u.readers[i].done && !(u.readers[i].port == r.port && order_key(u.readers[i]) < order_key(r)))
          for (int k = 0; k < u.readers[i].units; k++)
            if (unit_key(u.readers[i].addr, k) == key) begin
              foreach (r.prior[j][m]) add_allowed(u.readers[i], k, r.prior[j][m]);
              add_allowed(u.readers[i], k, r.data[128 * j +: 128]);
            end
    end
  endfunction

  // Upstream port accepted the beat holding this request's header
  function automatic void accepted(Request r);
    r.accept_cycle = cycle;
    r.accept_epoch = epoch[r.port];
    r.units = request_lines(r.cmd);
    r.taken = 1;
    // A request with another port's tag is dropped by the design
    if (r.tag[10:8] != 3'(r.port)) return;
    issued_count[r.port]++;
    if (is_posted(r.cmd)) begin
      posted_accepted[r.port]++;
      r.posted_index = posted_accepted[r.port];
      posted[r.port][r.tag[7:0]] = r;
      live_posted[r.addr[33:6]].push_back(r);
      unended_posted[r.port].push_back(r);
      posted_count_due[r.port] = 1;
    end else begin
      if (outstanding[r.port][r.tag[7:0]] != null)
        fail($sformatf("port %0d: bench reused tag 0x%03h while outstanding", r.port, r.tag));
      outstanding[r.port][r.tag[7:0]] = r;
      open_total[r.port]++;
    end
    unsent[r.port].push_back(r);
    if (writes_memory(r.cmd)) begin
      port_writes[r.port].push_back(r);
      if (port_writes[r.port].size() > 4096) void'(port_writes[r.port].pop_front());
      write_accepted(r);
    end else begin
      read_accepted(r);
    end
  endfunction

  // A write of the read's port accepted after the read and before the
  // given cycle
  function automatic Request write_after(Request r, longint limit);
    for (int i = port_writes[r.port].size() - 1; i >= 0; i--) begin
      Request w;
      w = port_writes[r.port][i];
      if (order_key(w) <= order_key(r)) return null;
      if (w.accept_cycle < limit) return w;
    end
    return null;
  endfunction

  // Retrain epoch of the report that fails a posted write
  function automatic int report_epoch(Request r);
    return r.sent ? r.sent_epoch : r.accept_epoch;
  endfunction

  // A write of the port sent in this epoch, unacknowledged before a later
  // retrain, still waits for its ERROR code 2
  function automatic bit report_open(int port, int report);
    if (report >= epoch[port]) return 0;
    foreach (unended_posted[port][i]) begin
      Request w;
      w = unended_posted[port][i];
      if (w.sent && !w.acked && !w.done && w.sent_epoch == report) return 1;
    end
    return 0;
  endfunction

  // Posted writes of a port that the design cannot yet have ended: neither
  // failed nor acknowledged at the PHY, or failed by a report of which an
  // ERROR response has still to leave the port. The port must stop taking
  // beats while 32 of them are open, so that none outlives the fabric's
  // reuse of its tag.
  function automatic void count_unended(int port);
    for (int i = unended_posted[port].size() - 1; i >= 0; i--) begin
      Request w;
      w = unended_posted[port][i];
      if (w.acked || (w.done && !(w.lost && report_open(port, report_epoch(w)))))
        unended_posted[port].delete(i);
    end
    if (unended_posted[port].size() > POSTED_REUSE)
      fail($sformatf("port %0d: posted write tag 0x%03h accepted with %0d of the port's posted writes unended, limit %0d",
                     port, unended_posted[port][unended_posted[port].size() - 1].tag,
                     unended_posted[port].size() - 1, POSTED_REUSE));
  endfunction

  // --------------------------------------------------------------------------
  // Responses upstream
  // --------------------------------------------------------------------------

  typedef struct {
    int          port;
    flit_t       head;
    longint      deadline;
    Request      r;
  } deferred_t;

  deferred_t deferred [$];

  // Retrain of a link seen at its PHY: epochs order error responses
  function automatic void retrain(int link);
    epoch[link]++;
    retrain_cycle[link][epoch[link]] = cycle;
    for (int t = 0; t < 256; t++)
      if (posted[link][t] != null && !posted[link][t].done && !posted[link][t].acked)
        write_uncertain(posted[link][t]);

    // A reissued read runs after every write of other ports accepted before
    // the retrain. A later write of its own port forbids the reissue.
    fresh_sent[link] = null;
    for (int t = 0; t < 256; t++)
      if (outstanding[link][t] != null && !writes_memory(outstanding[link][t].cmd))
        for (int j = 0; j < outstanding[link][t].units; j++) begin
          UnitSet u;
          Request w;
          u = unit(unit_key(outstanding[link][t].addr, j));
          foreach (u.values[i])
            if (!later_value(outstanding[link][t], j, u.values[i], w))
              add_allowed(outstanding[link][t], j, u.values[i]);
        end
  endfunction

  function automatic void finish_request(Request r);
    for (int i = 0; i < unsent[r.port].size(); i++)
      if (unsent[r.port][i] == r) begin
        unsent[r.port].delete(i);
        break;
      end
    r.done = 1;
    if (!is_posted(r.cmd)) begin
      outstanding[r.port][r.tag[7:0]] = null;
      open_total[r.port]--;
    end
    answered_count[r.port]++;
  endfunction

  function automatic void check_error(int port, flit_t head, Request r, bit late);
    logic [3:0] code;
    logic [5:0] cmd;
    code = head[30:27];
    cmd = head[26:21];
    if (head[127:64] != 0)
      fail($sformatf("port %0d: ERROR for tag 0x%03h has a nonzero tail", port, hdr_tag(head)));
    if (cmd != r.cmd)
      fail($sformatf("port %0d: ERROR for tag 0x%03h names cmd 0x%02h, request was 0x%02h", port, hdr_tag(head), cmd, r.cmd));
    if (is_posted(r.cmd) && code != 2)
      fail($sformatf("port %0d: ERROR code %0d for posted write tag 0x%03h, expected 2", port, code, hdr_tag(head)));
    if (!is_posted(r.cmd) && code != 1)
      fail($sformatf("port %0d: ERROR code %0d for tag 0x%03h, expected 1", port, code, hdr_tag(head)));
    // A read is failed instead of reissued only when a write of its port
    // accepted after it was forwarded before the retrain or waited through it
    if (!is_posted(r.cmd) && r.lng == 1 && epoch[port] > r.accept_epoch &&
        write_after(r, retrain_cycle[port][epoch[port]]) == null)
      fail($sformatf("port %0d: single-flit request tag 0x%03h failed instead of reissued", port, hdr_tag(head)));
    if (epoch[port] <= r.accept_epoch) begin
      if (late)
        fail($sformatf("port %0d: ERROR for tag 0x%03h without a retrain of its link", port, hdr_tag(head)));
      else begin
        deferred_t d;
        d.port = port;
        d.head = head;
        d.deadline = cycle + 200;
        d.r = r;
        deferred.push_back(d);
        return;
      end
    end
  endfunction

  // Called every core cycle by the bench, after the edge's responses
  function automatic void tick();
    for (int p = 0; p < PORTS; p++)
      if (posted_count_due[p]) begin
        posted_count_due[p] = 0;
        count_unended(p);
      end
    for (int i = deferred.size() - 1; i >= 0; i--) begin
      if (epoch[deferred[i].port] > deferred[i].r.accept_epoch) begin
        check_error(deferred[i].port, deferred[i].head, deferred[i].r, 1);
        deferred.delete(i);
      end else if (cycle > deferred[i].deadline) begin
        check_error(deferred[i].port, deferred[i].head, deferred[i].r, 1);
        deferred.delete(i);
      end
    end
  endfunction

  function automatic void response(int port, flit_t flits[9], int lng);
    flit_t head;
    logic [5:0] cmd;
    logic [10:0] tag;
    Request r;
    head = flits[0];
    cmd = hdr_cmd(head);
    tag = hdr_tag(head);
    if (tag[10:8] != 3'(port)) begin
      fail($sformatf("port %0d: response cmd 0x%02h for tag 0x%03h of another port", port, cmd, tag));
      return;
    end
    if (cmd == CMD_ERROR && is_posted(head[26:21])) begin
      r = posted[port][tag[7:0]];
      if (r == null || r.done) begin
        fail($sformatf("port %0d: ERROR for posted tag 0x%03h with no live posted write", port, tag));
        return;
      end

      // Writes accepted at this edge are left out, since the design may
      // count the ERROR as gone as it takes them
      begin
        longint later;
        later = posted_accepted[port] - r.posted_index;
        foreach (unended_posted[port][i])
          if (unended_posted[port][i].accept_cycle == cycle && unended_posted[port][i].posted_index > r.posted_index)
            later--;
        if (later >= POSTED_REUSE)
          fail($sformatf("port %0d: ERROR code 2 names posted tag 0x%03h after %0d later posted writes of the port, which a fabric keeping the tag rule may have reused",
                         port, tag, later));
      end
      // The link's ack reaches the window within a few tens of cycles of the
      // PHY, so a write acknowledged well before the retrain has retired.
      if (r.acked && retrain_cycle[port].exists(r.sent_epoch + 1))
        note($sformatf("port %0d: ERROR code 2 for posted write tag 0x%03h acknowledged %0d cycles before its link's retrain",
                       port, tag, retrain_cycle[port][r.sent_epoch + 1] - r.acked_cycle));
      if (r.acked && retrain_cycle[port].exists(r.sent_epoch + 1) &&
          r.acked_cycle + ACK_SETTLE < retrain_cycle[port][r.sent_epoch + 1])
        fail($sformatf("port %0d: ERROR code 2 for posted write tag 0x%03h acknowledged %0d cycles before its link's retrain",
                       port, tag, retrain_cycle[port][r.sent_epoch + 1] - r.acked_cycle));
      check_error(port, head, r, 0);
      write_uncertain(r);
      r.lost = 1;
      finish_request(r);
      error_count[port]++;
      return;
    end
    r = outstanding[port][tag[7:0]];
    if (r == null) begin
      fail($sformatf("port %0d: response cmd 0x%02h for tag 0x%03h that is not outstanding", port, cmd, tag));
      return;
    end
    case (cmd)
      CMD_RD_RS: begin
        if (writes_memory(r.cmd))
          fail($sformatf("port %0d: RD_RS for write tag 0x%03h", port, tag));
        else if (lng != r.units + 1)
          fail($sformatf("port %0d: RD_RS length %0d for tag 0x%03h, expected %0d", port, lng, tag, r.units + 1));
        else begin
          payload_t p;
          p = packet_payload(flits, lng);
          for (int j = 0; j < r.units; j++) begin
            flit_t v;
            bit ok;
            v = p[128 * j +: 128];
            ok = 0;
            if (r.allowed[j].size() == 0) begin
              UnitSet u;
              u = unit(unit_key(r.addr, j));
              if (u.values.size() == 0) u.values.push_back(v);
              ok = 1;
            end
            foreach (r.allowed[j][i])
              if (r.allowed[j][i] === v) ok = 1;
            begin
              Request w;
              string how;
              how = r.reissued ? "reissued read" : "read";
              if (later_value(r, j, v, w)) begin
                fail($sformatf("port %0d: %s tag 0x%03h returned the data of write tag 0x%03h of its port, accepted after it",
                               port, how, tag, w.tag));
                ok = 1;
              end
            end
            if (!ok)
              fail($sformatf("port %0d: read tag 0x%03h addr 0x%09h unit %0d data %032h not a value the block could hold (%0d candidates, first %032h)",
                             port, tag, r.addr, j, v, r.allowed[j].size(), r.allowed[j][0]));
          end
        end
      end
      CMD_WR_RS: begin
        if (r.cmd < CMD_WR || r.cmd > CMD_WR + 7)
          fail($sformatf("port %0d: WR_RS for tag 0x%03h of cmd 0x%02h", port, tag, r.cmd));
      end
      CMD_ERROR: begin
        check_error(port, head, r, 0);
        if (writes_memory(r.cmd)) write_uncertain(r);
        r.lost = 1;
        error_count[port]++;
      end
      default:
        fail($sformatf("port %0d: response with cmd 0x%02h for tag 0x%03h", port, cmd, tag));
    endcase
    finish_request(r);
  endfunction

  // --------------------------------------------------------------------------
  // Requests seen at the PHY
  // --------------------------------------------------------------------------

  // A posted write entry retires once the far end acknowledges its last flit
  function automatic void link_acked(int link, logic [9:0] rrp, logic [9:0] max_frp);
    for (int t = 0; t < 256; t++) begin
      Request r;
      r = posted[link][t];
      if (r != null && r.sent && !r.acked && r.sent_epoch == epoch[link])
        if (10'(max_frp - rrp) <= 10'(max_frp - r.frp))
          begin
            r.acked = 1;
            r.acked_cycle = cycle;
          end
    end
  endfunction

  // A request packet left link N for the first time
  // unsure: words were lost to a tx reset since the checker last matched a
  // request, so the far end may have taken one that the checker never saw.
  function automatic bit request_sent(int link, flit_t flits[9], int lng, logic [9:0] frp, bit rebase, bit unsure);
    flit_t head;
    logic [10:0] tag;
    Request r;
    int index;
    head = flits[0];
    tag = hdr_tag(head);
    if (tag[10:8] != 3'(link)) begin
      fail($sformatf("link %0d: request for tag 0x%03h of another port sent", link, tag));
      return 0;
    end
    index = -1;
    foreach (unsent[link][i])
      if (unsent[link][i].tag == tag && index < 0) index = i;
    // Requests sent while the checker was resynchronising went by unseen
    if (index > 0 && rebase) begin
      for (int i = 0; i < index; i++) begin
        unsent[link][0].sent = 1;
        unsent[link][0].acked = 1;
        unsent[link][0].acked_cycle = cycle;
        unsent[link][0].sent_epoch = epoch[link];
        void'(unsent[link].pop_front());
      end
      index = 0;
    end
    // Requests taken before a retrain may still be failed instead of sent
    if (index > 0) begin
      bit older;
      older = 1;
      for (int i = 0; i < index; i++)
        if (unsent[link][i].accept_epoch >= epoch[link]) older = 0;
      if (!older)
        fail($sformatf("link %0d: request tag 0x%03h sent ahead of tag 0x%03h accepted before it", link, tag, unsent[link][0].tag));
    end
    if (index >= 0) begin
      r = unsent[link][index];
      unsent[link].delete(index);
      if (r.accept_epoch == epoch[link] && fresh_sent[link] == null)
        fresh_sent[link] = r;
    end else begin
      r = outstanding[link][tag[7:0]];
      if (r == null || r.lng != 1 || r.accept_epoch >= epoch[link] || (r.sent && r.sent_epoch == epoch[link])) begin
        if (unsure) return 0;
        fail($sformatf("link %0d: request cmd 0x%02h tag 0x%03h sent that the port did not issue (%s)", link, hdr_cmd(head), tag,
                       r == null ? "tag not outstanding" :
                       r.lng != 1 ? "not a single-flit request" :
                       r.accept_epoch >= epoch[link] ? "accepted after the retrain" : "already sent since the retrain"));
        return 0;
      end
      r.reissued = 1;

      // A reissue goes before every request accepted after the retrain,
      // and only for a read that no later write of its port followed into
      // the retrain
      if (fresh_sent[link] != null)
        fail($sformatf("link %0d: reissue of tag 0x%03h sent after tag 0x%03h, which was accepted after the retrain",
                       link, tag, fresh_sent[link].tag));
      begin
        Request w;
        w = write_after(r, retrain_cycle[link][epoch[link]] - RETRAIN_LEAD);
        if (w != null)
          fail($sformatf("link %0d: read tag 0x%03h reissued although write tag 0x%03h of its port, accepted after it, preceded the retrain",
                         link, tag, w.tag));
      end
    end
    if (hdr_cmd(head) != r.cmd || lng != r.lng || hdr_addr(head) != r.addr || head[63:55] != 0)
      fail($sformatf("link %0d: header of tag 0x%03h changed: %016h", link, tag, head[63:0]));
    if (lng > 1 && packet_payload(flits, lng) != r.data)
      fail($sformatf("link %0d: data of tag 0x%03h changed on the way to the PHY", link, tag));
    r.sent = 1;
    r.sent_cycle = cycle;
    r.sent_epoch = epoch[link];
    r.frp = frp;

    // A posted write of another port that entered the window's first
    // compare stage earlier holds the request until it retires. From an open
    // port a header enters two cycles after its beat, a second header of a
    // beat one more; a write whose port's ready fell right after it may have
    // waited at its ingress and is left out, unless the test sent it from an
    // open, idle port. A write of a retrained link holds until the far end
    // has sent flag 22, which link_up needs.
    if (live_posted.exists(r.addr[33:6])) begin
      Request q [$];
      q = live_posted[r.addr[33:6]];
      for (int i = q.size() - 1; i >= 0; i--) begin
        Request w;
        w = q[i];
        if (w.done || w.acked || w.lost ||
            (w.accept_epoch < epoch[w.port] && trained_epoch[w.port] >= epoch[w.port])) begin
          if (w.accept_cycle + 100000 < cycle) live_posted[r.addr[33:6]].delete(i);
          continue;
        end
        if (w.port != link && (!w.may_wait || w.keeps_place) &&
            w.accept_cycle + longint'(w.entry_delay) < r.accept_cycle + longint'(r.entry_delay))
          fail($sformatf("link %0d: tag 0x%03h to block 0x%07h (taken at cycle %0d) sent before posted write tag 0x%03h of port %0d (taken at cycle %0d, %s) retired",
                         link, tag, r.addr[33:6], r.accept_cycle, w.tag, w.port, w.accept_cycle,
                         w.sent ? $sformatf("sent with frp %0d", w.frp) : "not yet sent"));
      end
    end
    return 1;
  endfunction

  // A core reset forgets every request; writes in flight may or may not land
  function automatic void core_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (outstanding[p][t] != null) begin
          if (writes_memory(outstanding[p][t].cmd)) write_uncertain(outstanding[p][t]);
          outstanding[p][t].lost = 1;
          outstanding[p][t].done = 1;
          outstanding[p][t] = null;
        end
        if (posted[p][t] != null && !posted[p][t].done) begin
          write_uncertain(posted[p][t]);
          posted[p][t].lost = 1;
          posted[p][t].done = 1;
        end
      end
      unsent[p].delete();
      unended_posted[p].delete();
      open_total[p] = 0;
    end
    deferred.delete();
  endfunction

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  function automatic int open_requests(int port);
    return open_total[port];
  endfunction

  function automatic void final_check();
    for (int p = 0; p < PORTS; p++)
      for (int t = 0; t < 256; t++)
        if (outstanding[p][t] != null)
          fail($sformatf("port %0d: tag 0x%03h cmd 0x%02h accepted at cycle %0d has no response",
                         p, outstanding[p][t].tag, outstanding[p][t].cmd, outstanding[p][t].accept_cycle));
    foreach (deferred[i])
      check_error(deferred[i].port, deferred[i].head, deferred[i].r, 1);

    // Every posted write sent and not acknowledged before a retrain of its
    // link is failed with ERROR code 2
    for (int p = 0; p < PORTS; p++)
      for (int t = 0; t < 256; t++)
        if (posted[p][t] != null && !posted[p][t].done && posted[p][t].sent && !posted[p][t].acked &&
            posted[p][t].sent_epoch < epoch[p])
          fail($sformatf("port %0d: posted write tag 0x%03h sent at frp %0d before a retrain, unacknowledged, has no ERROR code 2",
                         p, posted[p][t].tag, posted[p][t].frp));
  endfunction

endpackage
