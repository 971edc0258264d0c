// ==========================================================================
// rru_egress.sv -- response stream, packing and output buffer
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

  output logic [1:0]      retire_set_valid,
  output logic [1:0][7:0] retire_set_tag,

  input  logic            walk_error_valid,
  output logic            walk_error_ready,
  input  logic [7:0]      walk_error_tag,
  input  logic [5:0]      walk_error_cmd,
  input  logic            window_error_valid,
  output logic            window_error_ready,
  input  logic [7:0]      window_error_tag,
  input  logic [5:0]      window_error_cmd,

  output logic            overflow
);

  localparam logic [2:0] PORT_BITS = 3'(PORT);

  function automatic logic [127:0] error_flit(input logic [7:0] tag, input logic [5:0] cmd,
                                              input logic [3:0] code);
    logic [127:0] flit;
    flit        = '0;
    flit[5:0]   = CMD_ERROR;
    flit[9:6]   = 4'd1;
    flit[20:10] = {PORT_BITS, tag};
    flit[26:21] = cmd;
    flit[30:27] = code;
    return flit;
  endfunction

  // ------------------------------------------------------------------------
  // Boundary registers
  // ------------------------------------------------------------------------
  logic [1:0]   in_valid;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= link_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= link_rsp_data;
  end

  // ------------------------------------------------------------------------
  // Packet framing of the link's flits
  // ------------------------------------------------------------------------
  logic [3:0]       remaining;
  logic [3:0]       remaining_next;
  logic [1:0]       in_header;
  logic [1:0]       in_last;
  logic [1:0][3:0]  flit_length;

  always_comb begin
    logic [3:0] owed;
    owed      = remaining;
    in_header = '0;
    in_last   = '0;
    for (int k = 0; k < 2; k++) begin
      flit_length[k] = (in_data[128*k+6 +: 4] == 4'd0) ? 4'd1 : in_data[128*k+6 +: 4];
      if (in_valid[k]) begin
        in_header[k] = (owed == 4'd0);
        owed         = in_header[k] ? flit_length[k] - 4'd1 : owed - 4'd1;
        in_last[k]   = (owed == 4'd0);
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

  // ------------------------------------------------------------------------
  // Pending-retire bits, set as a response header enters
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_set_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++)
        retire_set_valid[k] <= in_valid[k] & in_header[k] & is_response(in_data[128*k +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      retire_set_tag[k] <= in_data[128*k+10 +: 8];
  end

  // ------------------------------------------------------------------------
  // Error responses merged between the link's packets
  // ------------------------------------------------------------------------
  logic idle_slot;
  logic take_walk;
  logic take_window;
  logic prefer_window;

  assign idle_slot   = (in_valid == 2'b00) && (remaining == 4'd0);
  assign take_window = idle_slot && window_error_valid && !window_error_ready
                       && (prefer_window || !walk_error_valid || walk_error_ready);
  assign take_walk   = idle_slot && walk_error_valid && !walk_error_ready && !take_window;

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
  // Packing into beats of two flits
  // ------------------------------------------------------------------------
  logic         held_valid;
  logic         held_last;
  logic [127:0] held_flit;

  logic [1:0]   count_in;
  logic [127:0] first_flit;
  logic         first_last;
  logic [127:0] second_flit;
  logic         second_last;

  // Incoming flits in order, flit 1 alone counting as the first; an error
  // response takes a cycle in which the link delivers nothing
  always_comb begin
    count_in    = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
    first_flit  = in_valid[0] ? in_data[127:0] : in_data[255:128];
    first_last  = in_valid[0] ? in_last[0] : in_last[1];
    second_flit = in_data[255:128];
    second_last = in_last[1];
    if (take_window) begin
      count_in   = 2'd1;
      first_flit = error_flit(window_error_tag, window_error_cmd, ERR_POSTED_LOST);
      first_last = 1'b1;
    end else if (take_walk) begin
      count_in   = 2'd1;
      first_flit = error_flit(walk_error_tag, walk_error_cmd, ERR_RETRAIN_LOST);
      first_last = 1'b1;
    end
  end

  logic         push;
  logic [255:0] push_data;
  logic         keep_valid;
  logic         keep_last;
  logic [127:0] keep_flit;

  always_comb begin
    push       = 1'b0;
    push_data  = {first_flit, held_flit};
    keep_valid = 1'b0;
    keep_last  = second_last;
    keep_flit  = second_flit;
    if (held_valid) begin
      case (count_in)
        2'd0: begin
          push       = held_last;
          push_data  = {128'b0, held_flit};
          keep_valid = ~held_last;
          keep_last  = held_last;
          keep_flit  = held_flit;
        end
        2'd1: begin
          push      = 1'b1;
          push_data = {first_flit, held_flit};
        end
        default: begin
          push       = 1'b1;
          push_data  = {first_flit, held_flit};
          keep_valid = 1'b1;
        end
      endcase
    end else begin
      case (count_in)
        2'd0: begin
          push = 1'b0;
        end
        2'd1: begin
          push       = first_last;
          push_data  = {128'b0, first_flit};
          keep_valid = ~first_last;
          keep_last  = first_last;
          keep_flit  = first_flit;
        end
        default: begin
          push      = 1'b1;
          push_data = {second_flit, first_flit};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_last <= keep_last;
    held_flit <= keep_flit;
  end

  // ------------------------------------------------------------------------
  // Output buffer, two beats, head on the port
  // ------------------------------------------------------------------------
  logic         buffer_valid;
  logic [255:0] buffer_data;
  logic         pop;
  logic         full;

  assign pop  = up_rsp_valid & up_rsp_ready;
  assign full = up_rsp_valid & buffer_valid & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_rsp_valid <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      if (!up_rsp_valid || pop) begin
        up_rsp_valid <= buffer_valid | push;
        buffer_valid <= buffer_valid & push;
      end else begin
        buffer_valid <= buffer_valid | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!up_rsp_valid || pop) begin
      if (buffer_valid)
        up_rsp_data <= buffer_data;
      else if (push)
        up_rsp_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (buffer_valid ? pop : (up_rsp_valid && !pop)))
      buffer_data <= push_data;
  end

  // ------------------------------------------------------------------------
  // Overflow: the beat is dropped and token return stops until a retrain
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow      <= 1'b0;
      link_rsp_stop <= 1'b0;
    end else begin
      overflow <= push & full;
      if (link_retrain)
        link_rsp_stop <= 1'b0;
      else if (push && full)
        link_rsp_stop <= 1'b1;
    end
  end

endmodule
