// ==========================================================================
// rru_top_regs.sv -- top registers behind the ring node
// ==========================================================================

module rru_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata,
  output logic        access_error,

  input  logic [7:0]  overflow_event,
  input  logic [15:0] tag_error_event,
  input  logic [7:0]  spurious_event,
  input  logic [5:0]  window_count
);

  localparam logic [7:0]  ADDR_TOP_ID       = 8'h00;
  localparam logic [7:0]  ADDR_OVERFLOW     = 8'h01;
  localparam logic [7:0]  ADDR_TAG_ERRORS   = 8'h02;
  localparam logic [7:0]  ADDR_SPURIOUS_RSP = 8'h03;
  localparam logic [7:0]  ADDR_WINDOW_COUNT = 8'h04;
  localparam logic [7:0]  ADDR_SCRATCH      = 8'h05;

  localparam logic [15:0] TOP_ID = 16'h5252;

  // ------------------------------------------------------------------------
  // Event inputs, registered where they arrive from the slices
  // ------------------------------------------------------------------------
  logic [7:0] overflow_q;
  logic [15:0] tag_error_q;
  logic [7:0] spurious_q;
  logic [5:0] window_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q  <= '0;
      tag_error_q <= '0;
      spurious_q  <= '0;
    end else begin
      overflow_q  <= overflow_event;
      tag_error_q <= tag_error_event;
      spurious_q  <= spurious_event;
    end
  end

  always_ff @(posedge clk) begin
    window_count_q <= window_count;
  end

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++)
      sum = sum + {4'b0, bits[i]};
    return sum;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [4:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {12'b0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ------------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------------
  logic start;
  logic write_strobe;

  // One access per rising edge of access_valid; done answers it a cycle later
  assign start        = access_valid & ~access_done;
  assign write_strobe = start & access_write;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  logic [7:0]  overflow;
  logic [15:0] tag_errors;
  logic [15:0] spurious_rsp;
  logic [15:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else if (write_strobe && access_addr == ADDR_OVERFLOW) begin
      overflow <= (overflow & ~access_wdata[7:0]) | overflow_q;
    end else begin
      overflow <= overflow | overflow_q;
    end
  end

  // Counters clear on any write and saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_errors <= '0;
    end else if (write_strobe && access_addr == ADDR_TAG_ERRORS) begin
      tag_errors <= '0;
    end else if (tag_error_q != 16'h0000) begin
      tag_errors <= saturating_add(tag_errors, count_ones(tag_error_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spurious_rsp <= '0;
    end else if (write_strobe && access_addr == ADDR_SPURIOUS_RSP) begin
      spurious_rsp <= '0;
    end else if (spurious_q != 8'h00) begin
      spurious_rsp <= saturating_add(spurious_rsp, count_ones({8'h00, spurious_q}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_strobe && access_addr == ADDR_SCRATCH) begin
      scratch <= access_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Read data and completion
  // ------------------------------------------------------------------------
  logic [15:0] read_value;
  logic        known;

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    case (access_addr)
      ADDR_TOP_ID:       read_value = TOP_ID;
      ADDR_OVERFLOW:     read_value = {8'h00, overflow};
      ADDR_TAG_ERRORS:   read_value = tag_errors;
      ADDR_SPURIOUS_RSP: read_value = spurious_rsp;
      ADDR_WINDOW_COUNT: read_value = {10'h000, window_count_q};
      ADDR_SCRATCH:      read_value = scratch;
      default:           known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_rdata <= read_value;
      access_error <= ~known;
    end
  end

endmodule
