// ==========================================================================
// rru_ingress.sv -- request stream, tag and ordering checks
// ==========================================================================

module rru_ingress
  import rru_pkg::*;
#(
  parameter int PORT  = 0,
  parameter int DEPTH = 4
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
  input  logic         port_open,

  input  logic [255:0] pending_map,
  output logic         tag_write_valid,
  output logic [7:0]   tag_write_tag,
  output logic [11:0]  tag_write_state,
  input  logic         tag_write_ready,
  output logic         header_write_valid,
  output logic [7:0]   header_write_tag,
  output logic [63:0]  header_write_data,
  input  logic         reissue_valid,
  input  logic [63:0]  reissue_header,
  output logic         reissue_ready,

  output logic         query_valid,
  output logic [15:0]  query_fold,
  output logic         query_posted,
  output logic         subject_posted,
  output logic [7:0]   query_tag,
  output logic [5:0]   query_cmd,
  input  logic         result_valid,
  input  logic         result_pass,
  input  logic [4:0]   result_entry,
  output logic         commit_valid,
  output logic         commit_keep,
  output logic [4:0]   commit_entry,
  output logic         slot_valid,
  output logic [4:0]   slot_entry,
  output logic [9:0]   slot_ptr,
  output logic         window_flush,

  output logic         tag_error
);

  localparam int BEAT_W = $clog2(DEPTH);
  localparam int MARK_DEPTH = 2 * DEPTH;
  localparam int MARK_W = $clog2(MARK_DEPTH);
  localparam logic [2:0] PORT_BITS = 3'(PORT);

  function automatic logic [BEAT_W-1:0] next_beat(input logic [BEAT_W-1:0] index);
    return (index == BEAT_W'(DEPTH - 1)) ? '0 : index + BEAT_W'(1);
  endfunction

  function automatic logic [MARK_W-1:0] mark_step(input logic [MARK_W-1:0] index, input logic [1:0] step);
    logic [MARK_W:0] sum;
    sum = {1'b0, index} + (MARK_W+1)'(step);
    return (sum >= (MARK_W+1)'(MARK_DEPTH)) ? MARK_W'(sum - (MARK_W+1)'(MARK_DEPTH)) : sum[MARK_W-1:0];
  endfunction

  function automatic logic [3:0] packet_length(input logic [3:0] lng);
    return (lng == 4'd0) ? 4'd1 : lng;
  endfunction

  logic hold;

  // Requests are neither checked nor forwarded while the port is held
  assign hold = ~port_open | link_retrain;

  // ------------------------------------------------------------------------
  // North-edge register
  // ------------------------------------------------------------------------
  logic         in_valid;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= up_req_valid & up_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (up_req_valid && up_req_ready)
      in_data <= up_req_data;
  end

  // ------------------------------------------------------------------------
  // Framing of the beat against the packet open at the port
  // ------------------------------------------------------------------------
  logic [3:0] port_owed;
  logic [1:0] in_present;
  logic [1:0] in_header;
  logic [1:0] in_last;
  logic [3:0] owed_after;

  always_comb begin
    logic [3:0] owed;
    in_present[0] = 1'b1;
    in_header[0]  = (port_owed == 4'd0);
    owed          = in_header[0] ? packet_length(in_data[9:6]) - 4'd1 : port_owed - 4'd1;
    in_last[0]    = (owed == 4'd0);
    if (owed != 4'd0) begin
      in_present[1] = 1'b1;
      in_header[1]  = 1'b0;
      owed          = owed - 4'd1;
    end else if (in_data[133:128] == CMD_NULL) begin
      in_present[1] = 1'b0;
      in_header[1]  = 1'b0;
    end else begin
      in_present[1] = 1'b1;
      in_header[1]  = 1'b1;
      owed          = packet_length(in_data[137:134]) - 4'd1;
    end
    in_last[1] = in_present[1] && (owed == 4'd0);
    owed_after = owed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_owed <= '0;
    end else if (in_valid) begin
      port_owed <= owed_after;
    end
  end

  // ------------------------------------------------------------------------
  // Beat queue and the queue of header positions in it
  // ------------------------------------------------------------------------
  logic [DEPTH-1:0][255:0] beat_data;
  logic [DEPTH-1:0][1:0]   beat_present;
  logic [DEPTH-1:0][1:0]   beat_header;
  logic [DEPTH-1:0][1:0]   beat_last;
  logic [BEAT_W-1:0]       beat_write;
  logic [BEAT_W-1:0]       beat_read;
  logic [BEAT_W:0]         beat_count;
  logic                    beat_pop;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      beat_data[beat_write]    <= in_data;
      beat_present[beat_write] <= in_present;
      beat_header[beat_write]  <= in_header;
      beat_last[beat_write]    <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= '0;
      beat_read  <= '0;
      beat_count <= '0;
    end else begin
      if (in_valid)
        beat_write <= next_beat(beat_write);
      if (beat_pop)
        beat_read <= next_beat(beat_read);
      beat_count <= beat_count + (BEAT_W+1)'(in_valid) - (BEAT_W+1)'(beat_pop);
    end
  end

  // Each mark names the beat and flit of a header still to be checked
  logic [MARK_DEPTH-1:0][BEAT_W:0] mark;
  logic [MARK_W-1:0]               mark_write;
  logic [MARK_W-1:0]               mark_read;
  logic [MARK_W:0]                 mark_count;
  logic                            mark_pop;
  logic [1:0]                      mark_push;

  assign mark_push = in_valid ? in_header : 2'b00;

  always_ff @(posedge clk) begin
    if (mark_push == 2'b11) begin
      mark[mark_write]                  <= {beat_write, 1'b0};
      mark[mark_step(mark_write, 2'd1)] <= {beat_write, 1'b1};
    end else if (mark_push != 2'b00) begin
      mark[mark_write]                  <= {beat_write, mark_push[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_write <= '0;
      mark_read  <= '0;
      mark_count <= '0;
    end else begin
      mark_write <= mark_step(mark_write, {1'b0, mark_push[0]} + {1'b0, mark_push[1]});
      mark_read  <= mark_step(mark_read, {1'b0, mark_pop});
      mark_count <= mark_count + (MARK_W+1)'(mark_push[0]) + (MARK_W+1)'(mark_push[1])
                    - (MARK_W+1)'(mark_pop);
    end
  end

  // ------------------------------------------------------------------------
  // Port ready
  // ------------------------------------------------------------------------
  // Room is kept for the beat in the north-edge register and for one more.
  // While the port is held it takes in only the rest of a packet that is
  // open at the port, one beat at a time so that its end is always seen.
  logic [3:0]      port_owed_next;
  logic            ready_next;

  assign port_owed_next  = in_valid ? owed_after : port_owed;

  // The link's ready reaches this only through beat_pop, as the last select
  logic [BEAT_W+1:0] beats_held;
  logic              room_if_pop;
  logic              room_if_stay;

  assign beats_held   = (BEAT_W+2)'(beat_count) + (BEAT_W+2)'(in_valid)
                        + (BEAT_W+2)'(up_req_valid & up_req_ready);
  assign room_if_pop  = beats_held <= (BEAT_W+2)'(DEPTH);
  assign room_if_stay = beats_held < (BEAT_W+2)'(DEPTH);

  always_comb begin
    ready_next = beat_pop ? room_if_pop : room_if_stay;
    if (hold)
      ready_next = ready_next && port_owed_next != 4'd0 && !(up_req_valid && up_req_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_req_ready <= 1'b0;
    end else begin
      up_req_ready <= ready_next;
    end
  end

  // ------------------------------------------------------------------------
  // Header under check
  // ------------------------------------------------------------------------
  logic        subject_valid;
  logic [63:0] subject;
  logic        subject_pending;
  logic        subject_done;
  logic        load_subject;
  logic [BEAT_W:0] load_mark;
  logic [63:0] load_header;

  // The next header comes from the queue of marks, or straight from the
  // north-edge register when no other header waits, which saves a cycle.
  logic [MARK_W:0] marks_left;

  assign marks_left = mark_count - (MARK_W+1)'(subject_done);

  logic        load_direct;
  logic [63:0] direct_header;

  assign direct_header = in_header[0] ? in_data[63:0] : in_data[191:128];

  always_comb begin
    load_subject = 1'b0;
    load_direct  = 1'b0;
    load_mark    = mark[mark_step(mark_read, {1'b0, subject_done})];
    load_header  = beat_data[load_mark[BEAT_W:1]][128*load_mark[0] +: 64];
    if (!subject_valid || subject_done) begin
      if (marks_left != '0) begin
        load_subject = 1'b1;
      end else if (in_valid && in_header != 2'b00) begin
        load_subject = 1'b1;
        load_direct  = 1'b1;
        load_header  = direct_header;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subject_valid <= 1'b0;
    end else if (load_subject) begin
      subject_valid <= 1'b1;
    end else if (subject_done) begin
      subject_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_subject)
      subject <= load_header;
  end

  // The pending-retire bit of a header taken straight from the north-edge
  // register is looked up as it loads, so that posted and other requests
  // of an idle port reach the window equally soon. A header from the queue
  // of marks has its bit a cycle after it loads, which keeps the lookup
  // off the path from the window's result.
  logic pending_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_known <= 1'b0;
    end else begin
      pending_known <= load_direct | (subject_valid & ~subject_done);
    end
  end

  logic [7:0] lookup_tag;

  assign lookup_tag = load_direct ? direct_header[17:10] : subject[17:10];

  always_ff @(posedge clk) begin
    subject_pending <= pending_map[lookup_tag];
  end

  logic [5:0]  subject_cmd;
  logic [3:0]  subject_length;
  logic [10:0] subject_tag;
  logic        subject_tag_ok;
  logic        posted_command;

  assign subject_cmd    = subject[5:0];
  assign subject_length = packet_length(subject[9:6]);
  assign subject_tag    = subject[20:10];
  assign subject_tag_ok = (subject_tag[10:8] == PORT_BITS);
  assign posted_command = is_posted(subject_cmd);

  // Asks the window for an entry before the first query
  assign subject_posted = subject_valid & posted_command;

  // ------------------------------------------------------------------------
  // Checks: one query to the window at a time
  // ------------------------------------------------------------------------
  logic query_wait;
  logic tag_write_ok;
  logic commit;
  logic cancel;
  logic drop_tag;

  assign tag_write_ok = tag_write_ready & ~tag_write_valid;

  // A posted write's query takes an entry, so it waits until the pending
  // bit is known; other requests check the bit when the result returns.
  assign query_valid  = subject_valid && subject_tag_ok && !hold && !query_wait
                        && (subject_posted ? pending_known && !subject_pending : tag_write_ok);
  assign query_fold   = block_fold(subject[54:21]);
  assign query_posted = subject_posted;
  assign query_tag    = subject_tag[7:0];
  assign query_cmd    = subject_cmd;

  assign drop_tag = subject_valid && !subject_tag_ok && !hold;
  assign commit   = query_wait && result_valid && result_pass && !hold
                    && pending_known && !subject_pending;
  assign cancel   = query_wait && result_valid && result_pass && subject_posted && !commit;

  assign subject_done = commit | drop_tag;
  assign mark_pop     = subject_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_wait <= 1'b0;
    end else if (query_valid) begin
      query_wait <= 1'b1;
    end else if (result_valid) begin
      query_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid       <= 1'b0;
      tag_write_valid    <= 1'b0;
      header_write_valid <= 1'b0;
      tag_error          <= 1'b0;
    end else begin
      commit_valid       <= (commit || cancel) && subject_posted;
      tag_write_valid    <= commit && !subject_posted;
      header_write_valid <= commit;
      tag_error          <= drop_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (commit || cancel) begin
      commit_keep       <= commit;
      commit_entry      <= result_entry;
      tag_write_tag     <= subject_tag[7:0];
      tag_write_state   <= {subject_length, subject_cmd, subject_length == 4'd1, 1'b1};
      header_write_tag  <= subject_tag[7:0];
      header_write_data <= subject;
    end
  end

  // ------------------------------------------------------------------------
  // Decisions, in header order
  // ------------------------------------------------------------------------
  logic [MARK_DEPTH-1:0]      decision_forward;
  logic [MARK_DEPTH-1:0]      decision_posted;
  logic [MARK_DEPTH-1:0][4:0] decision_entry;
  logic [MARK_W-1:0]          decision_write;
  logic [MARK_W-1:0]          decision_read;
  logic [MARK_W:0]            decision_count;
  logic [1:0]                 decision_pop;
  logic [1:0]                 decision_taken;

  // A retrain turns every decided packet not yet forwarded into a drop
  always_ff @(posedge clk) begin
    for (int k = 0; k < MARK_DEPTH; k++) begin
      if (subject_done && decision_write == MARK_W'(k)) begin
        decision_forward[k] <= commit;
        decision_posted[k]  <= subject_posted;
        decision_entry[k]   <= result_entry;
      end else if (link_retrain) begin
        decision_forward[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_write <= '0;
      decision_read  <= '0;
      decision_count <= '0;
    end else begin
      decision_write <= mark_step(decision_write, {1'b0, subject_done});
      decision_read  <= mark_step(decision_read, decision_taken);
      decision_count <= decision_count + (MARK_W+1)'(subject_done) - (MARK_W+1)'(decision_taken);
    end
  end

  // ------------------------------------------------------------------------
  // Forwarding of the head beat
  // ------------------------------------------------------------------------
  // Every next state below assumes that the output word is free. The link's
  // req_ready only enables the update, as advance, so it reaches nothing but
  // enables and the last select of the port ready.
  logic         advance;
  logic         first_done;
  logic         dropping;
  logic         posted_open;
  logic [4:0]   posted_entry;

  logic [255:0] head_data;
  logic [1:0]   head_present;
  logic [1:0]   head_header;
  logic [1:0]   head_last;

  assign head_data    = beat_data[beat_read];
  assign head_present = beat_present[beat_read];
  assign head_header  = beat_header[beat_read];
  assign head_last    = beat_last[beat_read];

  logic [1:0]       take;
  logic [1:0]       send;
  logic [1:0]       send_posted_last;
  logic [1:0][4:0]  send_entry;
  logic             dropping_next;
  logic             posted_open_next;
  logic [4:0]       posted_entry_next;

  always_comb begin
    logic [MARK_W-1:0] next_decision;
    logic              used;
    logic              blocked;
    take              = '0;
    send              = '0;
    send_posted_last  = '0;
    send_entry        = '0;
    decision_pop      = '0;
    dropping_next     = dropping;
    posted_open_next  = posted_open;
    posted_entry_next = posted_entry;
    used              = 1'b0;
    next_decision     = decision_read;
    blocked           = beat_count == '0;
    for (int k = 0; k < 2; k++) begin
      if (!blocked && head_present[k] && !(k == 0 && first_done)) begin
        next_decision = mark_step(decision_read, {1'b0, used});
        if (head_header[k]) begin
          if (decision_count > (MARK_W+1)'(used)) begin
            take[k]           = 1'b1;
            dropping_next     = !decision_forward[next_decision];
            posted_open_next  = decision_posted[next_decision];
            posted_entry_next = decision_entry[next_decision];
            used              = 1'b1;
            decision_pop      = decision_pop + 2'd1;
          end else begin
            blocked = 1'b1;
          end
        end else begin
          take[k] = 1'b1;
        end
        if (take[k]) begin
          send[k]             = !dropping_next;
          send_posted_last[k] = posted_open_next && head_last[k];
          send_entry[k]       = posted_entry_next;
        end
      end
    end
  end

  logic beat_done;

  assign beat_done      = (first_done || take[0]) && (!head_present[1] || take[1]);
  assign beat_pop       = beat_done & advance;
  assign decision_taken = advance ? decision_pop : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_done   <= 1'b0;
      dropping     <= 1'b0;
      posted_open  <= 1'b0;
    end else begin
      if (link_retrain)
        dropping <= 1'b1;
      else if (advance)
        dropping <= dropping_next;
      if (advance) begin
        if (beat_done)
          first_done <= 1'b0;
        else if (take[0])
          first_done <= 1'b1;
        posted_open <= posted_open_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      posted_entry <= posted_entry_next;
  end

  // ------------------------------------------------------------------------
  // Reissue during the rebuild walk
  // ------------------------------------------------------------------------
  logic held_valid;
  logic take_reissue;

  assign take_reissue = reissue_valid && !reissue_ready && hold && !link_retrain
                        && !held_valid && send == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_ready <= 1'b0;
    end else begin
      reissue_ready <= take_reissue & advance;
    end
  end

  // ------------------------------------------------------------------------
  // Packing into words of two flits
  // ------------------------------------------------------------------------
  logic         held_last;
  logic         held_posted;
  logic [4:0]   held_entry;
  logic [127:0] held_flit;

  logic [1:0]   count_in;
  logic [127:0] first_flit;
  logic         first_last;
  logic         first_posted;
  logic [4:0]   first_entry;
  logic [127:0] second_flit;
  logic         second_last;
  logic         second_posted;
  logic [4:0]   second_entry;

  always_comb begin
    count_in      = {1'b0, send[0]} + {1'b0, send[1]};
    first_flit    = send[0] ? head_data[127:0] : head_data[255:128];
    first_last    = send[0] ? head_last[0] : head_last[1];
    first_posted  = send[0] ? send_posted_last[0] : send_posted_last[1];
    first_entry   = send[0] ? send_entry[0] : send_entry[1];
    second_flit   = head_data[255:128];
    second_last   = head_last[1];
    second_posted = send_posted_last[1];
    second_entry  = send_entry[1];
    if (take_reissue) begin
      count_in     = 2'd1;
      first_flit   = {64'b0, reissue_header};
      first_last   = 1'b1;
      first_posted = 1'b0;
    end
  end

  // A packet's last flit goes out alone only when the link has no word in
  // hand; otherwise it waits for the next packet's first flit, because a
  // single-flit word costs a whole word slot on the link.
  logic         output_idle;
  logic         push;
  logic [1:0]   push_valid;
  logic [255:0] push_data;
  logic         push_posted;
  logic         push_position;
  logic [4:0]   push_entry;
  logic         keep_valid;
  logic         keep_last;
  logic         keep_posted;
  logic [4:0]   keep_entry;
  logic [127:0] keep_flit;

  assign output_idle = (link_req_valid == 2'b00);

  always_comb begin
    push          = 1'b0;
    push_valid    = 2'b11;
    push_data     = {first_flit, held_flit};
    push_posted   = held_posted | first_posted;
    push_position = ~held_posted;
    push_entry    = held_posted ? held_entry : first_entry;
    keep_valid    = 1'b0;
    keep_last     = second_last;
    keep_posted   = second_posted;
    keep_entry    = second_entry;
    keep_flit     = second_flit;
    if (held_valid) begin
      case (count_in)
        2'd0: begin
          push          = held_last && output_idle;
          push_valid    = 2'b01;
          push_data     = {128'b0, held_flit};
          push_posted   = held_posted;
          push_position = 1'b0;
          keep_valid    = ~push;
          keep_last     = held_last;
          keep_posted   = held_posted;
          keep_entry    = held_entry;
          keep_flit     = held_flit;
        end
        2'd1: begin
          push = 1'b1;
        end
        default: begin
          push       = 1'b1;
          keep_valid = 1'b1;
        end
      endcase
    end else begin
      case (count_in)
        2'd0: begin
          push = 1'b0;
        end
        2'd1: begin
          push          = first_last && output_idle;
          push_valid    = 2'b01;
          push_data     = {128'b0, first_flit};
          push_posted   = first_posted;
          push_position = 1'b0;
          push_entry    = first_entry;
          keep_valid    = ~push;
          keep_last     = first_last;
          keep_posted   = first_posted;
          keep_entry    = first_entry;
          keep_flit     = first_flit;
        end
        default: begin
          push          = 1'b1;
          push_data     = {second_flit, first_flit};
          push_posted   = first_posted | second_posted;
          push_position = ~first_posted;
          push_entry    = first_posted ? first_entry : second_entry;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_retrain) begin
      held_valid <= 1'b0;
    end else if (advance) begin
      held_valid <= keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      held_last   <= keep_last;
      held_posted <= keep_posted;
      held_entry  <= keep_entry;
      held_flit   <= keep_flit;
    end
  end

  // ------------------------------------------------------------------------
  // Output word toward the link
  // ------------------------------------------------------------------------
  // A word is taken when valid and req_ready are both high, so the word
  // stays in place until then and req_ready is used in the cycle it is seen.
  logic       accept;
  logic       head_posted;
  logic       head_position;
  logic [4:0] head_entry;

  assign accept  = (link_req_valid != 2'b00) && link_req_ready;
  assign advance = (link_req_valid == 2'b00) || link_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || link_retrain) begin
      link_req_valid <= 2'b00;
    end else if (advance) begin
      link_req_valid <= push ? push_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      link_req_data <= push_data;
      head_posted   <= push && push_posted;
      head_position <= push_position;
      head_entry    <= push_entry;
    end
  end

  // ------------------------------------------------------------------------
  // Write pointer of the link and the slots of posted writes
  // ------------------------------------------------------------------------
  logic [9:0] link_write;
  logic [9:0] link_write_next;

  assign link_write_next = link_write + (link_req_valid == 2'b11 ? 10'd2 : 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || link_retrain) begin
      link_write <= '0;
    end else if (accept) begin
      link_write <= link_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= accept && head_posted;
    end
  end

  // The slot is the pointer after the write's last flit
  always_ff @(posedge clk) begin
    if (accept && head_posted) begin
      slot_entry <= head_entry;
      slot_ptr   <= link_write + (head_position ? 10'd2 : 10'd1);
    end
  end

  // ------------------------------------------------------------------------
  // Window flush at the start of a retrain, after the last commit
  // ------------------------------------------------------------------------
  logic retrain_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain_seen <= 1'b0;
      window_flush <= 1'b0;
    end else begin
      retrain_seen <= link_retrain;
      window_flush <= link_retrain & ~retrain_seen;
    end
  end

endmodule
