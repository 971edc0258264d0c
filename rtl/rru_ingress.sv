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
  output logic         order_read,
  output logic         order_write,
  output logic [7:0]   order_tag,

  output logic         query_valid,
  output logic         query_follows,
  output logic         query_posted,
  output logic [15:0]  query_fold,
  output logic [7:0]   query_tag,
  output logic [2:0]   query_kind,
  output logic [9:0]   query_slot,
  input  logic         result_pass,

  input  logic [1:0]   posted_end,
  input  logic [1:0]   report_pending,

  output logic [1:0]   tag_error
);

  localparam logic [2:0] PORT_BITS = 3'(PORT);

  function automatic logic [3:0] packet_length(input logic [3:0] lng);
    return (lng == 4'd0) ? 4'd1 : lng;
  endfunction

  function automatic logic [1:0] flit_count(input logic [1:0] keep);
    return {1'b0, keep[0]} + {1'b0, keep[1]};
  endfunction

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  // The beat moves through four registers: P at the north edge, Q, R and
  // the head H, which drives the link. Header positions are numbered from
  // the oldest: 0 and 1 are H's flits, 2 and 3 R's, 4 and 5 Q's, 6 and 7
  // P's. A beat needs the fourth register because a header queried in P
  // reaches H only as its result comes back.
  //
  // A query goes to the window for the oldest open header, and its result
  // is registered here, three cycles after the query. Queries of one port
  // stay in order: a second one may follow the query of the previous cycle
  // only, because the window passes it only if that one passed.
  //
  // No query is made from a retrain until the rebuild walk has released
  // the port. Headers that passed before the retrain count as forwarded,
  // so their flits are dropped at H up to the first header still open,
  // which waits with everything behind it and goes on after the walk.
  //
  // A header in flit 1 of the beat that ends the packet open at the
  // retrain was taken while the port was closed, so it must go after the
  // reissues. That flit stays parked in P while flit 0 moves on, and the
  // reissues enter flit 0 of P ahead of it until the port opens.
  logic hold;
  logic lost;
  logic flush;

  assign hold  = link_retrain | ~port_release;
  assign flush = lost | link_retrain;

  // ------------------------------------------------------------------------
  // P: north-edge register
  // ------------------------------------------------------------------------
  logic         p_valid;
  logic [255:0] p_data;
  logic         p_reissue;
  logic         p_parked;
  logic         p_late;
  logic         p_stay;
  logic         p_split;
  logic         p_valid_next;
  logic         open_q;
  logic [1:0]   p_ok;
  logic [1:0]   p_fly;
  logic         accept;

  // Framing of the beat against the packet open at the port
  logic [3:0] owed;
  logic       dropping;
  logic [1:0] p_keep;
  logic [1:0] p_head;
  logic [1:0] p_bad;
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
    p_bad    = '0;
    p_bad[0] = header0 && p_data[20:18] != PORT_BITS;
    drop0    = header0 ? p_bad[0] : dropping;
    rest     = header0 ? packet_length(p_data[9:6]) - 4'd1 : owed - 4'd1;
    header1  = 1'b0;
    present1 = 1'b1;
    drop1    = drop0;
    if (rest != 4'd0) begin
      rest = rest - 4'd1;
    end else if (p_data[133:128] == CMD_NULL) begin
      present1 = 1'b0;
    end else begin
      header1  = 1'b1;
      p_bad[1] = p_data[148:146] != PORT_BITS;
      drop1    = p_bad[1];
      rest     = packet_length(p_data[137:134]) - 4'd1;
    end
    owed_next     = rest;
    dropping_next = drop1;
    if (p_reissue || p_parked) begin
      p_keep = {~p_reissue, p_reissue};
      p_head = {~p_reissue, 1'b0};
      p_bad  = 2'b00;
    end else begin
      p_keep = {present1 & ~drop1, ~drop0};
      p_head = {header1 & ~p_bad[1], header0 & ~p_bad[0]};
    end
  end

  // ------------------------------------------------------------------------
  // Q: middle register
  // ------------------------------------------------------------------------
  logic         q_valid;
  logic [255:0] q_data_n;
  logic [255:0] q_data;
  logic [1:0]   q_keep;
  logic [1:0]   q_head;
  logic [1:0]   q_ok;
  logic [1:0]   q_fly;

  // Q and H hold the beat inverted, which saves an inverter a bit between
  // the inverted-output library flops.
  assign q_data = ~q_data_n;

  // ------------------------------------------------------------------------
  // R: second middle register
  // ------------------------------------------------------------------------
  logic         r_valid;
  logic [255:0] r_data;
  logic [1:0]   r_keep;
  logic [1:0]   r_head;
  logic [1:0]   r_ok;
  logic [1:0]   r_fly;

  // ------------------------------------------------------------------------
  // H: head register toward the link
  // ------------------------------------------------------------------------
  // A flit 1 left behind when flit 0 goes alone is offered in flit 0 of the
  // link word from here, so the register itself never shifts.
  logic         h_valid;
  logic [255:0] h_data_n;
  logic [255:0] h_data;
  logic [1:0]   h_keep;
  logic [1:0]   h_head;
  logic [1:0]   h_ok;
  logic [1:0]   h_fly;
  logic         h_shifted;

  assign h_data    = ~h_data_n;
  assign h_shifted = h_keep == 2'b10;

  assign link_req_data[127:0]   = h_shifted ? h_data[255:128] : h_data[127:0];
  assign link_req_data[255:128] = h_data[255:128];

  // ------------------------------------------------------------------------
  // Header states over the eight positions
  // ------------------------------------------------------------------------
  logic       issued1;
  logic       issued2;
  logic       issued3;
  logic       result_q;
  logic [7:0] head_all;
  logic [7:0] ok_all;
  logic [7:0] fly_all;
  logic [7:0] result_hit;
  logic [7:0] ok_now;
  logic [7:0] fly_now;
  logic [1:0] h_open;

  assign head_all = {p_valid ? p_head & p_keep : 2'b00,
                     q_valid ? q_head & q_keep : 2'b00,
                     r_valid ? r_head & r_keep : 2'b00,
                     h_valid ? h_head & h_keep : 2'b00};
  assign ok_all   = {p_ok, q_ok, r_ok, h_ok} & head_all;
  assign fly_all  = {p_fly, q_fly, r_fly, h_fly} & head_all;

  // Results come back in query order, so each belongs to the oldest header
  // in flight.
  always_ff @(posedge clk) begin
    result_q <= result_pass;
  end

  assign result_hit = issued3 ? lowest_one(fly_all) : 8'b0;
  assign ok_now     = ok_all | (result_q ? result_hit : 8'b0);
  assign fly_now    = fly_all & ~result_hit;
  assign h_open     = head_all[1:0] & ~ok_now[1:0] & ~fly_now[1:0];

  // ------------------------------------------------------------------------
  // Choice of the header to query
  // ------------------------------------------------------------------------
  // The choice is made from the registered states alone, so that the
  // window's result of this cycle does not reach the query path; a header
  // that fails is asked again a cycle later. H's flit 1 is queried only
  // once it is offered in flit 0 of the link word. Q's flit 0 and both of
  // R's flits wait until they reach H, which keeps the header mux small.
  logic [7:0] askable;
  logic [7:0] open_before;
  logic [7:0] choose;
  logic       allowed;
  logic       chosen;

  assign askable     = {~p_late, 1'b1, 2'b10, 2'b00, h_shifted, 1'b1};
  assign open_before = head_all & ~ok_all & ~fly_all;
  assign choose      = lowest_one(open_before) & askable;
  assign chosen      = choose != 8'b0;

  // After a query of the previous cycle, the next may follow it only if
  // no older header is open again. Otherwise a query waits until the query
  // three cycles back has passed and no later one is in flight. The window
  // would judge it alone and could pass it ahead of an older header that
  // fails, and a retrain must find the passed headers oldest at the port.
  assign allowed = issued1 ? ((lowest_one(head_all & ~ok_all) & fly_all) != 8'b0)
                           : (~issued2 & (~issued3 | result_q));

  // Header fields of the chosen position
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] subject;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  subject_cmd;
  logic [3:0]  subject_length;
  logic        subject_posted;
  logic        subject_push;
  logic        go;
  logic        push1;
  logic        push2;
  logic        push3;
  logic        push_held;
  logic [2:0]  pushes_due;
  logic [2:0]  push_room;

  assign subject = ({64{choose[0] | choose[1]}} & link_req_data[63:0])
                   | ({64{choose[5]}} & q_data[191:128])
                   | ({64{choose[6]}} & p_data[63:0])
                   | ({64{choose[7]}} & p_data[191:128]);

  assign subject_cmd    = subject[5:0];
  assign subject_length = packet_length(subject[9:6]);
  assign subject_posted = is_posted(subject_cmd);
  assign subject_push   = ~subject_posted;
  assign lookup_tag     = subject[17:10];

  // Every non-posted query in flight and a held write need room, counted
  // as if the queue had no grant until they arrive.
  assign pushes_due = 3'(issued1 & push1) + 3'(issued2 & push2)
                      + 3'(issued3 & push3) + 3'(push_held);
  assign push_room  = 3'(push_space) + 3'd1;

  assign go = chosen & allowed & ~hold & ~lost & ~lookup_pending
              & (~subject_push | push_room > pushes_due);

  // Flits ahead of the header that the link has not yet taken
  logic [9:0] sent;
  logic [1:0] h_count;
  logic [1:0] r_count;
  logic [1:0] q_count;
  logic [9:0] ahead;

  assign h_count = h_valid ? flit_count(h_keep) : 2'd0;
  assign r_count = r_valid ? flit_count(r_keep) : 2'd0;
  assign q_count = q_valid ? flit_count(q_keep) : 2'd0;

  always_comb begin
    ahead = sent;
    if (choose[5])
      ahead = ahead + 10'(h_count) + 10'(r_count) + 10'(q_keep[0]);
    if (choose[6] || choose[7])
      ahead = ahead + 10'(h_count) + 10'(r_count) + 10'(q_count);
    if (choose[7])
      ahead = ahead + 10'(p_keep[0]);
  end

  assign query_valid   = go;
  assign query_follows = issued1;
  assign query_posted  = subject_posted;
  assign query_fold    = block_fold(subject[54:21]);
  assign query_tag     = subject[17:10];
  assign query_kind    = subject_cmd[2:0];
  assign query_slot    = ahead + 10'(subject_length);

  // Every queried header is written into the header bank; a later rewrite
  // of the same row carries the same header.
  assign header_write_valid = go;
  assign header_write_tag   = subject[17:10];
  assign header_write_data  = subject;

  // ------------------------------------------------------------------------
  // Queries in flight and tag state writes
  // ------------------------------------------------------------------------
  logic [7:0]  push_tag1;
  logic [11:0] push_state1;
  logic [7:0]  push_tag2;
  logic [11:0] push_state2;
  logic [7:0]  push_tag3;
  logic [11:0] push_state3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued1 <= 1'b0;
      issued2 <= 1'b0;
      issued3 <= 1'b0;
    end else begin
      issued1 <= go;
      issued2 <= issued1;
      issued3 <= issued2;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      push1       <= subject_push;
      push_tag1   <= subject[17:10];
      push_state1 <= {subject_length, subject_cmd, subject_length == 4'd1, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (issued1) begin
      push2       <= push1;
      push_tag2   <= push_tag1;
      push_state2 <= push_state1;
    end
  end

  always_ff @(posedge clk) begin
    if (issued2) begin
      push3       <= push2;
      push_tag3   <= push_tag2;
      push_state3 <= push_state2;
    end
  end

  // Tag state is written for a request that passed. A write that finds the
  // tag pipeline's queue full waits in the held register and goes before
  // any later one, so that the two-entry queue serves three queries in
  // flight.
  logic        landing;
  logic        no_space;
  logic [7:0]  push_held_tag;
  logic [11:0] push_held_state;

  assign landing    = issued3 & push3 & result_q;
  assign no_space   = push_space == 2'd0;
  assign push_valid = (push_held | landing) & ~no_space;
  assign push_tag   = push_held ? push_held_tag : push_tag3;
  assign push_state = push_held ? push_held_state : push_state3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_held <= 1'b0;
    end else if (landing) begin
      push_held <= push_held | no_space;
    end else if (!no_space) begin
      push_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (landing && (push_held || no_space)) begin
      push_held_tag   <= push_tag3;
      push_held_state <= push_state3;
    end
  end

  // Forwarding order toward the tag pipeline: a passed read, or a passed
  // write (posted or not), in the order of the results
  logic forwarded;

  assign forwarded = issued3 & result_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read  <= 1'b0;
      order_write <= 1'b0;
    end else begin
      order_read  <= forwarded & is_read(push_state3[7:2]);
      order_write <= forwarded & (is_write(push_state3[7:2]) | is_posted(push_state3[7:2]));
    end
  end

  always_ff @(posedge clk) begin
    order_tag <= push_tag3;
  end

  logic [7:0] fly_set;
  logic [7:0] fly_next;

  assign fly_set  = go ? choose : 8'b0;
  assign fly_next = fly_now | fly_set;

  // ------------------------------------------------------------------------
  // H: words offered to the link
  // ------------------------------------------------------------------------
  logic [1:0] release_ok;
  logic [1:0] offer;
  logic       taken;
  logic       h_leave;
  logic       h_split;

  assign release_ok = h_keep & (~h_head | ok_now[1:0]);

  // Flit 0 goes alone only when the header in flit 1 is open, so that a
  // link word is not split while that header's result is on its way.
  always_comb begin
    case (h_keep)
      2'b11:   offer = {release_ok[0] & release_ok[1], release_ok[0] & ~fly_now[1]};
      2'b01:   offer = {1'b0, release_ok[0]};
      2'b10:   offer = {1'b0, release_ok[1]};
      default: offer = 2'b00;
    endcase
    if (!h_valid || flush)
      offer = 2'b00;
  end

  assign link_req_valid = offer;
  assign taken          = link_req_ready & (offer != 2'b00);
  assign h_split        = taken & (h_keep == 2'b11) & (offer == 2'b01);

  // After a retrain, flits of passed headers and their data are dropped in
  // order; a header still in flight stalls the drop and an open one ends it.
  logic [1:0] droppable;
  logic [1:0] dropped;
  logic       found;
  logic       drop_all;
  logic       drop_first;

  assign droppable = h_keep & (~h_head | ok_now[1:0]);

  always_comb begin
    dropped = 2'b00;
    found   = 1'b0;
    if (h_valid && flush) begin
      if (h_keep[0]) begin
        dropped[0] = droppable[0];
        found      = h_open[0];
        if (droppable[0] && h_keep[1]) begin
          dropped[1] = droppable[1];
          found      = h_open[1];
        end
      end else if (h_keep[1]) begin
        dropped[1] = droppable[1];
        found      = h_open[1];
      end
    end
  end

  assign drop_all   = h_valid & flush & ((dropped | ~h_keep) == 2'b11);
  assign drop_first = h_valid & flush & (h_keep == 2'b11) & (dropped == 2'b01);
  assign h_leave    = (taken & ~h_split) | drop_all;

  // ------------------------------------------------------------------------
  // Pipeline flow
  // ------------------------------------------------------------------------
  logic h_free;
  logic r_free;
  logic r_advance;
  logic q_free;
  logic q_advance;
  logic p_consume;
  logic p_advance;

  assign h_free    = ~h_valid | h_leave;
  assign r_advance = r_valid & h_free;
  assign r_free    = ~r_valid | r_advance;
  assign q_advance = q_valid & r_free;
  assign q_free    = ~q_valid | q_advance;
  assign p_consume = p_valid & ~p_stay & ((p_keep == 2'b00) | q_free);
  assign p_advance = p_consume & ((p_keep & {~p_split, 1'b1}) != 2'b00);

  assign accept        = up_req_valid & up_req_ready;
  assign reissue_ready = ~p_valid | p_stay;

  // Parking of a header taken while the port was closed
  assign p_split = p_valid & p_late & ~p_reissue & ~p_parked & (owed == 4'd1)
                   & (p_data[133:128] != CMD_NULL) & (p_data[148:146] == PORT_BITS);
  assign p_stay  = p_parked & ~p_reissue & p_late;

  // P
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= p_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_parked <= 1'b0;
      p_late   <= 1'b0;
    end else begin
      if (p_consume)
        p_parked <= p_split | (p_parked & p_reissue);
      if (accept)
        p_late <= ~open_q;
      else if (port_open)
        p_late <= 1'b0;
    end
  end

  // A reissued header enters flit 0 from the header bank during the walk,
  // when no upstream beat is taken in.
  always_ff @(posedge clk) begin
    if (accept) begin
      p_data[255:128] <= up_req_data[255:128];
    end
    if (accept || reissue_load) begin
      p_data[127:64] <= up_req_data[127:64];
      p_data[63:0]   <= reissue_load ? reissue_header : up_req_data[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept || reissue_load) begin
      p_reissue <= reissue_load;
    end else if (p_consume) begin
      p_reissue <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || reissue_load) begin
      p_ok  <= 2'b00;
      p_fly <= 2'b00;
    end else begin
      p_ok  <= ok_now[7:6];
      p_fly <= fly_next[7:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed     <= '0;
      dropping <= 1'b0;
    end else if (p_consume && !p_reissue && !p_parked) begin
      owed     <= owed_next;
      dropping <= dropping_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= '0;
    end else begin
      tag_error <= p_consume ? p_bad : 2'b00;
    end
  end

  // Q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= (q_valid & ~q_advance) | p_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (p_advance) begin
      q_data_n <= ~p_data;
      q_keep   <= p_keep & {~p_split, 1'b1};
      q_head   <= p_head & {~p_split, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (p_advance) begin
      q_ok  <= ok_now[7:6];
      q_fly <= fly_next[7:6];
    end else begin
      q_ok  <= ok_now[5:4];
      q_fly <= fly_next[5:4];
    end
  end

  // R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= (r_valid & ~r_advance) | q_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (q_advance) begin
      r_data <= q_data;
      r_keep <= q_keep;
      r_head <= q_head;
    end
  end

  always_ff @(posedge clk) begin
    if (q_advance) begin
      r_ok  <= ok_now[5:4];
      r_fly <= fly_next[5:4];
    end else begin
      r_ok  <= ok_now[3:2];
      r_fly <= fly_next[3:2];
    end
  end

  // H
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= (h_valid & ~h_leave) | r_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (r_advance) begin
      h_data_n <= ~r_data;
      h_head   <= r_head;
    end
  end

  always_ff @(posedge clk) begin
    if (r_advance)
      h_keep <= r_keep;
    else if (h_split || drop_first)
      h_keep <= 2'b10;
  end

  always_ff @(posedge clk) begin
    if (r_advance) begin
      h_ok  <= ok_now[3:2];
      h_fly <= fly_next[3:2];
    end else begin
      h_ok  <= ok_now[1:0];
      h_fly <= fly_next[1:0];
    end
  end

  // Flits taken by the link since the last retrain; the link's write
  // pointer counts the same flits.
  always_ff @(posedge clk) begin
    if (!rst_n || link_retrain) begin
      sent <= '0;
    end else if (taken) begin
      sent <= sent + 10'(flit_count(offer));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= flush & ~found & ~idle;
    end
  end

  // ------------------------------------------------------------------------
  // Port ready
  // ------------------------------------------------------------------------
  // The port takes a beat when one of the four registers is free at the
  // start of the cycle or H leaves whole in it. Both parts are registered
  // ahead, so only the link's ready and one gate stand before the pin. The
  // mode follows port_open a cycle late, and a beat taken in that cycle
  // waits like any request.
  logic       q_valid_next;
  logic       r_valid_next;
  logic       h_valid_next;
  logic [1:0] h_keep_next;
  logic [1:0] h_unresolved_next;
  logic [1:0] h_fly_next;
  logic [3:0] owed_after;
  logic       room_q;
  logic       closed_q;
  logic       whole_q;
  logic       whole_if_pass_q;
  logic       whole;

  assign p_valid_next = (p_valid & (~p_consume | p_split | (p_reissue & p_parked)))
                        | accept | reissue_load;
  assign q_valid_next = (q_valid & ~q_advance) | p_advance;
  assign r_valid_next = (r_valid & ~r_advance) | q_advance;
  assign h_valid_next = (h_valid & ~h_leave) | r_advance;
  assign owed_after   = (p_consume && !p_reissue && !p_parked) ? owed_next : owed;

  always_comb begin
    logic [1:0] head_next;
    logic [1:0] ok_next;
    if (r_advance) begin
      h_keep_next = r_keep;
      head_next   = r_head;
      ok_next     = ok_now[3:2];
      h_fly_next  = fly_next[3:2];
    end else begin
      h_keep_next = (h_split || drop_first) ? 2'b10 : h_keep;
      head_next   = h_head;
      ok_next     = ok_now[1:0];
      h_fly_next  = fly_next[1:0];
    end
    h_unresolved_next = head_next & h_keep_next & ~ok_next;
  end

  // Posted writes accepted and not yet ended
  // A posted header is counted in its first cycle in Q, and it ends when
  // the window retires or removes its entry or its error response leaves
  // (posted_end). The beat arriving in Q and the one in P next cycle are
  // not yet counted, so the port takes a beat only while the count, these
  // two and that beat stay within 32.
  logic       q_fresh;
  logic       posted_in;
  logic [5:0] posted_open;
  logic [5:0] posted_open_next;
  logic       posted_room;
  logic [5:0] reported_left;
  logic [5:0] reported_end;
  logic       reports_done;

  // Ends of reported writes
  // The window reports a link's entries in scan order, not in the order
  // accepted, so their ends are kept apart and applied only once no report
  // of the link is due and no error response waits in the egress. Both
  // flags clear no earlier than the last response's end arrives here.
  assign reports_done = report_pending == 2'b00;
  assign reported_end = reports_done ? reported_left + 6'(posted_end[1]) : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || reports_done) begin
      reported_left <= '0;
    end else begin
      reported_left <= reported_left + 6'(posted_end[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_fresh <= 1'b0;
    end else begin
      q_fresh <= p_advance;
    end
  end

  assign posted_in = q_fresh
                     & ((q_head[0] & q_keep[0] & is_posted(q_data[5:0]))
                        | (q_head[1] & q_keep[1] & is_posted(q_data[133:128])));
  assign posted_open_next = posted_open + 6'(posted_in) - 6'(posted_end[0]) - reported_end;

  // The count is early and the pipeline flow late, so the flow only selects
  always_comb begin
    if (p_advance && p_valid_next)
      posted_room = posted_open_next < 6'd30;
    else if (p_advance || p_valid_next)
      posted_room = posted_open_next < 6'd31;
    else
      posted_room = posted_open_next < 6'd32;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_open <= '0;
    end else begin
      posted_open <= posted_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q          <= 1'b0;
      room_q          <= 1'b0;
      closed_q        <= 1'b0;
      whole_q         <= 1'b0;
      whole_if_pass_q <= 1'b0;
    end else begin
      open_q          <= port_open & ~link_retrain;
      room_q          <= posted_room
                         & (~p_valid_next | ~q_valid_next | ~r_valid_next | ~h_valid_next);
      closed_q        <= posted_room & ~p_valid_next & (owed_after != 4'd0);
      whole_q         <= posted_room & h_valid_next & (h_unresolved_next == 2'b00);
      whole_if_pass_q <= posted_room & h_valid_next & issued2
                         & ((h_unresolved_next == 2'b01 && h_fly_next[0])
                            || (h_unresolved_next == 2'b10 && h_fly_next[1]));
    end
  end

  // The result of this cycle belongs to H's one open header when H has a
  // header in flight and a query was made three cycles ago.
  assign whole = (whole_q | (whole_if_pass_q & result_q)) & ~flush;

  assign up_req_ready = open_q ? (room_q | (whole & link_req_ready)) : closed_q;

  // ------------------------------------------------------------------------
  // Status toward the tag pipeline
  // ------------------------------------------------------------------------
  assign settled = ~issued1 & ~issued2 & ~issued3 & ~push_held;
  assign idle    = ~q_valid & ~r_valid & ~h_valid & settled
                   & ((~p_valid & (owed == 4'd0)) | p_stay);

endmodule
