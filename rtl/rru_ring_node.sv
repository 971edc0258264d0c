// ==========================================================================
// rru_ring_node.sv -- register ring stage and core handshake
// ==========================================================================

module rru_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [2:0] {
    RING_PASS,
    RING_TAKE_DATA,
    RING_REQUEST,
    RING_RELEASE,
    RING_SEND_COMMAND,
    RING_SEND_DATA
  } ring_state_t;

  ring_state_t ring_state;
  logic        data_next;
  logic        request;
  logic        ack_at_ring;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [15:0] hold_data;
  logic        hold_error;

  logic        in_start;
  logic        in_write;
  logic        in_done;
  logic        in_error;
  logic [3:0]  in_hop;
  logic [7:0]  in_addr;
  logic        in_command;
  logic        in_take;

  logic        request_at_core;
  logic        ack;
  logic        capture;
  logic [15:0] response_data;
  logic        response_error;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  assign in_start = ring_in[15];
  assign in_write = ring_in[14];
  assign in_done = ring_in[13];
  assign in_error = ring_in[12];
  assign in_hop = ring_in[11:8];
  assign in_addr = ring_in[7:0];

  // The word after a command word is its data word, whatever its bit 15
  assign in_command = in_start & ~data_next;
  assign in_take = in_command & ~in_done & (in_hop == 4'd0);

  rru_sync u_ack_sync (
    .clk      (ring_clk),
    .clear    (~ring_rst_n),
    .async_in (ack),
    .sync_out (ack_at_ring)
  );

  // A node that holds a frame sends idle words in place of whatever it
  // receives until its reply has left.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_PASS;
      ring_out <= '0;
      data_next <= 1'b0;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_PASS: begin
          data_next <= in_command;
          if (in_take) begin
            ring_out <= '0;
            ring_state <= RING_TAKE_DATA;
          end else if (in_command && !in_done) begin
            ring_out <= {in_start, in_write, in_done, in_error, in_hop - 4'd1, in_addr};
          end else begin
            ring_out <= ring_in;
          end
        end
        RING_TAKE_DATA: begin
          ring_out <= '0;
          data_next <= 1'b0;
          ring_state <= RING_REQUEST;
        end
        RING_REQUEST: begin
          ring_out <= '0;
          if (!request && !ack_at_ring) begin
            request <= 1'b1;
          end
          if (request && ack_at_ring) begin
            request <= 1'b0;
            ring_state <= RING_RELEASE;
          end
        end
        RING_RELEASE: begin
          ring_out <= '0;
          if (!ack_at_ring) begin
            ring_state <= RING_SEND_COMMAND;
          end
        end
        RING_SEND_COMMAND: begin
          ring_out <= {1'b1, hold_write, 1'b1, hold_error, 4'd0, hold_addr};
          ring_state <= RING_SEND_DATA;
        end
        RING_SEND_DATA: begin
          ring_out <= hold_data;
          ring_state <= RING_PASS;
        end
        default: begin
          ring_out <= '0;
          ring_state <= RING_PASS;
        end
      endcase
    end
  end

  // Frame held for the access
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_PASS && in_take) begin
      hold_write <= in_write;
      hold_addr <= in_addr;
    end
  end

  // A read returns the core's data, a write returns the written data
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_TAKE_DATA) begin
      hold_data <= ring_in;
    end else if (ring_state == RING_REQUEST && request && ack_at_ring && !hold_write) begin
      hold_data <= response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_REQUEST && request && ack_at_ring) begin
      hold_error <= response_error;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  rru_sync u_request_sync (
    .clk      (core_clk),
    .clear    (~core_rst_n),
    .async_in (request),
    .sync_out (request_at_core)
  );

  assign capture = request_at_core & ~ack & ~access_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      ack <= 1'b0;
    end else if (access_done) begin
      access_valid <= 1'b0;
      ack <= 1'b1;
    end else if (!request_at_core) begin
      ack <= 1'b0;
    end else if (capture) begin
      access_valid <= 1'b1;
    end
  end

  // Ring-side frame copied once the request is seen, so that nothing in
  // the core domain reads a ring register directly.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_done) begin
      response_data <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
