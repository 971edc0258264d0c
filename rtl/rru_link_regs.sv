// ==========================================================================
// rru_link_regs.sv -- link control, status and error counters
// ==========================================================================

module rru_link_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_done,
  output logic [15:0] access_rdata,
  output logic        access_error,

  input  logic        link_up,
  input  logic        retrain_active,
  input  logic        replay_active,
  input  logic        rx_error,
  input  logic        error_event,
  input  logic        replay_event,
  input  logic        retrain_event,
  input  logic [7:0]  tokens,
  input  logic [9:0]  wr_ptr,
  input  logic [9:0]  ack_ptr,
  input  logic [7:0]  replay_latency,

  output logic [7:0]  retry_limit,
  output logic        retrain_cmd
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_LINK_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_LINK_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_CRC_ERRORS     = 8'h02;
  localparam logic [7:0] ADDR_RETRY_COUNT    = 8'h03;
  localparam logic [7:0] ADDR_RETRAIN_COUNT  = 8'h04;
  localparam logic [7:0] ADDR_TOKENS         = 8'h05;
  localparam logic [7:0] ADDR_WR_PTR         = 8'h06;
  localparam logic [7:0] ADDR_ACK_PTR        = 8'h07;
  localparam logic [7:0] ADDR_REPLAY_LATENCY = 8'h08;

  localparam logic [7:0] RETRY_LIMIT_RESET   = 8'd8;

  logic        start;
  logic        write_ctrl;
  logic        clear_crc_errors;
  logic        clear_retry_count;
  logic        clear_retrain_count;
  logic [15:0] crc_errors;
  logic [15:0] retry_count;
  logic [15:0] retrain_count;
  logic [2:0]  count_event;
  logic [2:0]  count_clear;
  logic [15:0] count [3];
  logic [15:0] read_value;
  logic        read_error;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // access_valid stays high in the cycle of access_done, so a new access
  // starts only while done is low.
  assign start = access_valid & ~access_done;

  assign write_ctrl = start & access_write & (access_addr == ADDR_LINK_CTRL);
  assign clear_crc_errors = start & access_write & (access_addr == ADDR_CRC_ERRORS);
  assign clear_retry_count = start & access_write & (access_addr == ADDR_RETRY_COUNT);
  assign clear_retrain_count = start & access_write & (access_addr == ADDR_RETRAIN_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= start;
    end
  end

  // --------------------------------------------------------------------------
  // LINK_CTRL
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit <= RETRY_LIMIT_RESET;
    end else if (write_ctrl) begin
      retry_limit <= access_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain_cmd <= 1'b0;
    end else begin
      retrain_cmd <= write_ctrl & access_wdata[8];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  assign count_event = {retrain_event, replay_event, error_event};
  assign count_clear = {clear_retrain_count, clear_retry_count, clear_crc_errors};

  // A write clears a counter to the event of that same cycle, so that no
  // event is lost. The counters share the core reset with the retry
  // control, whose retrain after that reset raises no retrain_event, so
  // RETRAIN_COUNT leaves it out.
  for (genvar i = 0; i < 3; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (count_clear[i]) begin
        count[i] <= {15'd0, count_event[i]};
      end else if (count_event[i] && count[i] != 16'hFFFF) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  assign crc_errors = count[0];
  assign retry_count = count[1];
  assign retrain_count = count[2];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (access_addr)
      ADDR_LINK_CTRL:      read_value = {8'd0, retry_limit};
      ADDR_LINK_STATUS:    read_value = {12'd0, rx_error, replay_active, retrain_active, link_up};
      ADDR_CRC_ERRORS:     read_value = crc_errors;
      ADDR_RETRY_COUNT:    read_value = retry_count;
      ADDR_RETRAIN_COUNT:  read_value = retrain_count;
      ADDR_TOKENS:         read_value = {8'd0, tokens};
      ADDR_WR_PTR:         read_value = {6'd0, wr_ptr};
      ADDR_ACK_PTR:        read_value = {6'd0, ack_ptr};
      ADDR_REPLAY_LATENCY: read_value = {8'd0, replay_latency};
      default:             read_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_rdata <= read_value;
      access_error <= read_error;
    end
  end

endmodule
