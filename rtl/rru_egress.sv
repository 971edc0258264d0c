// ==========================================================================
// rru_egress.sv -- response stream and output buffer
// ==========================================================================

module rru_egress
  import rru_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      link_rsp_valid,
  input  logic [255:0]    link_rsp_data,
  output logic            link_rsp_stop,
  input  logic            link_retrain,

  output logic            up_rsp_valid,
  input  logic            up_rsp_ready,
  output logic [255:0]    up_rsp_data,

  output logic [1:0]      set_valid,
  output logic [1:0][7:0] set_tag,

  input  logic            walk_error_valid,
  output logic            walk_error_ready,
  input  logic [7:0]      walk_error_tag,
  input  logic [5:0]      walk_error_cmd,
  input  logic            walk_error_posted,
  input  logic            window_error_valid,
  output logic            window_error_ready,
  input  logic [7:0]      window_error_tag,
  input  logic [2:0]      window_error_kind,

  output logic            posted_left,
  output logic            window_error_pending,
  output logic            overflow
);

  localparam logic [2:0] PORT_BITS = 3'(PORT);

  // Only the low 31 bits of an error response are not zero
  function automatic logic [30:0] error_fields(input logic [7:0] tag, input logic [5:0] cmd,
                                               input logic [3:0] code);
    return {code, cmd, PORT_BITS, tag, 4'd1, CMD_ERROR};
  endfunction

  // ------------------------------------------------------------------------
  // Boundary register
  // ------------------------------------------------------------------------
  // An error response is written into flit 0 in a cycle when the link
  // delivers nothing. Its bits above 30 are not loaded but masked at the
  // output, which saves the multiplexer on them.
  logic [1:0]   in_valid;
  logic         in_error;
  logic         in_posted;
  logic [255:0] in_data;
  logic         insert;
  logic         take_window;
  logic [30:0]  insert_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= '0;
      in_error  <= 1'b0;
      in_posted <= 1'b0;
    end else begin
      in_valid  <= insert ? 2'b01 : link_rsp_valid;
      in_error  <= insert;
      in_posted <= take_window;
    end
  end

  always_ff @(posedge clk) begin
    in_data[255:31] <= link_rsp_data[255:31];
    in_data[30:0]   <= insert ? insert_fields : link_rsp_data[30:0];
  end

  // ------------------------------------------------------------------------
  // Packet framing of the link's flits
  // ------------------------------------------------------------------------
  logic [3:0] remaining;
  logic [3:0] remaining_next;
  logic [1:0] in_header;

  always_comb begin
    logic [3:0] owed;
    logic [3:0] length;
    owed      = remaining;
    in_header = '0;
    for (int k = 0; k < 2; k++) begin
      length = (in_data[128*k+6 +: 4] == 4'd0) ? 4'd1 : in_data[128*k+6 +: 4];
      if (in_valid[k] && !in_error) begin
        in_header[k] = (owed == 4'd0);
        owed         = in_header[k] ? length - 4'd1 : owed - 4'd1;
      end
    end
    remaining_next = owed;
  end

  // A packet cut by a retrain would block the error responses, so a
  // partial packet is abandoned after a quiet spell during a retrain.
  logic [2:0] quiet_count;
  logic       abandon;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_retrain || in_valid != 2'b00) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign abandon = (quiet_count == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      remaining <= '0;
    end else begin
      remaining <= remaining_next;
    end
  end

  // Pending-retire bits are set as a response header enters
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      set_valid[k] = in_header[k] && is_response(in_data[128*k +: 6]);
      set_tag[k]   = in_data[128*k+10 +: 8];
    end
  end

  // ------------------------------------------------------------------------
  // Error responses between the link's packets
  // ------------------------------------------------------------------------
  logic idle_slot;
  logic take_walk;
  logic prefer_window;

  assign idle_slot   = link_rsp_valid == 2'b00 && remaining_next == 4'd0;
  assign take_window = idle_slot && window_error_valid && !window_error_ready
                       && (prefer_window || !walk_error_valid || walk_error_ready);
  assign take_walk   = idle_slot && walk_error_valid && !walk_error_ready && !take_window;
  assign insert      = take_window | take_walk;

  always_comb begin
    if (take_window)
      insert_fields = error_fields(window_error_tag, {CMD_PWR[5:3], window_error_kind},
                                   ERR_POSTED_LOST);
    else
      insert_fields = error_fields(walk_error_tag, walk_error_cmd,
                                   walk_error_posted ? ERR_POSTED_LOST : ERR_RETRAIN_LOST);
  end

  // The ready outputs are registered, so each source sees its flit taken a
  // cycle later and is skipped in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_error_ready   <= 1'b0;
      window_error_ready <= 1'b0;
      prefer_window      <= 1'b0;
    end else begin
      walk_error_ready   <= take_walk;
      window_error_ready <= take_window;
      if (take_walk)
        prefer_window <= 1'b1;
      else if (take_window)
        prefer_window <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------------
  // The boundary register drives the port while the buffer is empty. A beat
  // that the port does not take at once goes into the buffer, which holds
  // two and is read in order. The buffer stores the beat inverted, because
  // the library flop has only an inverted output and a straight copy would
  // cost an inverter a bit.
  logic [1:0][255:0] buffer_data_n;
  logic [1:0][1:0]   buffer_valid;
  logic [1:0]        buffer_error;
  logic [1:0]        buffer_posted;
  logic [1:0]        buffer_count;
  logic              buffer_head;
  logic              buffer_tail;
  logic              in_beat;
  logic              direct;
  logic              pop;
  logic              push;
  logic              drop;

  assign in_beat     = in_valid != 2'b00;
  assign direct      = buffer_count == 2'd0;
  assign buffer_tail = buffer_head ^ buffer_count[0];

  assign pop          = ~direct & up_rsp_ready;
  assign push         = in_beat & (~direct | ~up_rsp_ready);
  assign drop         = push & (buffer_count == 2'd2) & ~pop;

  // The port valid is a register of its own, loaded with the next state
  // of the boundary register and the buffer, so no logic follows it.
  logic [1:0] buffer_count_next;

  assign buffer_count_next = buffer_count + {1'b0, push & ~drop} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_head  <= 1'b0;
      up_rsp_valid <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (pop)
        buffer_head <= ~buffer_head;
      up_rsp_valid <= insert | (link_rsp_valid != 2'b00) | (buffer_count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && !drop && buffer_tail == 1'(e)) begin
        buffer_data_n[e] <= ~in_data;
        buffer_valid[e]  <= in_valid;
        buffer_error[e]  <= in_error;
        buffer_posted[e] <= in_posted;
      end
    end
  end

  // Port data: one AND-OR per bit, the selects carrying the flit valids
  logic [2:0] select_low;
  logic [2:0] select_high;
  logic [2:0] select_upper;
  logic [2:0] source_valid0;
  logic [2:0] source_valid1;
  logic [2:0] source_error;
  logic [2:0] source_on;

  assign source_on     = {~direct & buffer_head, ~direct & ~buffer_head, direct};
  assign source_valid0 = {buffer_valid[1][0], buffer_valid[0][0], in_valid[0]};
  assign source_valid1 = {buffer_valid[1][1], buffer_valid[0][1], in_valid[1]};
  assign source_error  = {buffer_error[1], buffer_error[0], in_error};
  assign select_low    = source_on & source_valid0;
  assign select_upper  = source_on & source_valid0 & ~source_error;
  assign select_high   = source_on & source_valid1;

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      logic [2:0] select;
      if (b < 31)
        select = select_low;
      else if (b < 128)
        select = select_upper;
      else
        select = select_high;
      up_rsp_data[b] = (select[0] & in_data[b]) | (select[1] & ~buffer_data_n[0][b])
                       | (select[2] & ~buffer_data_n[1][b]);
    end
  end

  // A window's error response has left the port, or was dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_left <= 1'b0;
    end else begin
      posted_left <= (in_posted & ((direct & up_rsp_ready) | drop))
                     | (pop & buffer_posted[buffer_head]);
    end
  end

  // A window's error response stands in the boundary register or the buffer
  // after this cycle. It clears in the cycle in which posted_left marks the
  // last one gone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_error_pending <= 1'b0;
    end else begin
      window_error_pending <= take_window
                              | (in_posted & push & ~drop)
                              | (~direct & ~pop & buffer_posted[buffer_head])
                              | (buffer_count == 2'd2 & buffer_posted[~buffer_head]);
    end
  end

  // ------------------------------------------------------------------------
  // Overflow: the beat is dropped and token return stops until a retrain
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow      <= 1'b0;
      link_rsp_stop <= 1'b0;
    end else begin
      overflow <= drop;
      if (link_retrain)
        link_rsp_stop <= 1'b0;
      else if (drop)
        link_rsp_stop <= 1'b1;
    end
  end

endmodule
