// ==========================================================================
// rru_cdc_fifo.sv -- clock crossing FIFO with Johnson-coded pointers
// ==========================================================================

module rru_cdc_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 6
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // Each pointer is a DEPTH-bit Johnson counter. Its 2*DEPTH states change
  // one bit per step, the wrap included, and state s+DEPTH is the complement
  // of state s, so full is a compare against the inverted read pointer.

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH-1:0] wr_ptr;
  logic [DEPTH-1:0] wr_ptr_next;
  logic [DEPTH-1:0] wr_slot;
  logic [DEPTH-1:0] rd_ptr_at_wr;
  logic             push;

  logic [DEPTH-1:0] rd_ptr;
  logic [DEPTH-1:0] rd_ptr_next;
  logic [DEPTH-1:0] rd_slot;
  logic [DEPTH-1:0] wr_ptr_at_rd;
  logic             pop;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  rru_sync #(
    .WIDTH (DEPTH)
  ) u_rd_ptr_sync (
    .clk      (wr_clk),
    .clear    (~wr_rst_n),
    .async_in (rd_ptr),
    .sync_out (rd_ptr_at_wr)
  );

  assign wr_full = (wr_ptr == ~rd_ptr_at_wr);
  assign push = wr_en & ~wr_full;
  assign wr_ptr_next = {wr_ptr[DEPTH-2:0], ~wr_ptr[DEPTH-1]};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
    end else if (push) begin
      wr_ptr <= wr_ptr_next;
    end
  end

  // Slot decode: slot k is marked by the boundary between bits k-1 and k
  always_comb begin
    wr_slot[0] = ~(wr_ptr[DEPTH-1] ^ wr_ptr[0]);
    for (int k = 1; k < DEPTH; k++) begin
      wr_slot[k] = wr_ptr[k-1] ^ wr_ptr[k];
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    always_ff @(posedge wr_clk) begin
      if (push && wr_slot[k]) begin
        storage[k] <= wr_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  rru_sync #(
    .WIDTH (DEPTH)
  ) u_wr_ptr_sync (
    .clk      (rd_clk),
    .clear    (~rd_rst_n),
    .async_in (wr_ptr),
    .sync_out (wr_ptr_at_rd)
  );

  assign rd_empty = (rd_ptr == wr_ptr_at_rd);
  assign pop = rd_en & ~rd_empty;
  assign rd_ptr_next = {rd_ptr[DEPTH-2:0], ~rd_ptr[DEPTH-1]};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
    end else if (pop) begin
      rd_ptr <= rd_ptr_next;
    end
  end

  always_comb begin
    rd_slot[0] = ~(rd_ptr[DEPTH-1] ^ rd_ptr[0]);
    for (int k = 1; k < DEPTH; k++) begin
      rd_slot[k] = rd_ptr[k-1] ^ rd_ptr[k];
    end
  end

  // Head word, one-hot select
  always_comb begin
    rd_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      rd_data = rd_data | (storage[k] & {WIDTH{rd_slot[k]}});
    end
  end

endmodule
