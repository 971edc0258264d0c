// ==========================================================================
// rru_order_window.sv -- posted-write ordering window of all links
// ==========================================================================

module rru_order_window #(
  parameter int PORTS   = 8,
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [PORTS-1:0]       query_valid,
  input  logic [PORTS-1:0][15:0] query_fold,
  input  logic [PORTS-1:0]       query_posted,
  input  logic [PORTS-1:0]       subject_posted,
  input  logic [PORTS-1:0][7:0]  query_tag,
  input  logic [PORTS-1:0][5:0]  query_cmd,
  output logic [PORTS-1:0]       result_valid,
  output logic [PORTS-1:0]       result_pass,
  output logic [PORTS-1:0][4:0]  result_entry,

  input  logic [PORTS-1:0]       commit_valid,
  input  logic [PORTS-1:0]       commit_keep,
  input  logic [PORTS-1:0][4:0]  commit_entry,
  input  logic [PORTS-1:0]       slot_valid,
  input  logic [PORTS-1:0][4:0]  slot_entry,
  input  logic [PORTS-1:0][9:0]  slot_ptr,
  input  logic [PORTS-1:0]       flush,

  input  logic [PORTS-1:0]       link_up,
  input  logic [PORTS-1:0]       link_retrain,
  input  logic [PORTS-1:0][9:0]  link_ack_ptr,

  output logic [PORTS-1:0]       error_valid,
  input  logic [PORTS-1:0]       error_ready,
  output logic [7:0]             error_tag,
  output logic [5:0]             error_cmd,

  output logic [5:0]             count
);

  localparam int GROUPS = ENTRIES / 8;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_ALLOC,
    ENTRY_LIVE,
    ENTRY_ERROR
  } entry_state_t;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  entry_state_t [ENTRIES-1:0]       state;
  logic         [ENTRIES-1:0][15:0] fold;
  logic         [ENTRIES-1:0][2:0]  link;
  logic         [ENTRIES-1:0][7:0]  tag;
  logic         [ENTRIES-1:0][5:0]  cmd;
  logic         [ENTRIES-1:0][9:0]  slot;
  logic         [ENTRIES-1:0]       slot_known;

  logic [ENTRIES-1:0] compared;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      compared[i] = (state[i] == ENTRY_ALLOC) || (state[i] == ENTRY_LIVE);
  end

  // ------------------------------------------------------------------------
  // First compare stage: entries and the posted writes in the second stage
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]              second_valid;
  logic [PORTS-1:0][15:0]        second_fold;
  logic [PORTS-1:0]              second_alloc;
  logic [PORTS-1:0][7:0]         second_tag;
  logic [PORTS-1:0][5:0]         second_cmd;
  logic [PORTS-1:0][GROUPS-1:0]  second_group_hit;
  logic [PORTS-1:0][PORTS-1:0]   second_stage_match;
  logic [PORTS-1:0]              allocated;

  logic [PORTS-1:0][GROUPS-1:0]  group_hit;
  logic [PORTS-1:0][PORTS-1:0]   stage_match;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_hit[p][g] = 1'b0;
        for (int i = 8*g; i < 8*g + 8; i++)
          if (compared[i] && fold[i] == query_fold[p])
            group_hit[p][g] = 1'b1;
      end
      for (int q = 0; q < PORTS; q++)
        stage_match[p][q] = (q != p) && second_valid[q] && second_alloc[q]
                            && second_fold[q] == query_fold[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= '0;
    end else begin
      second_valid <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      second_fold[p]      <= query_fold[p];
      second_alloc[p]     <= query_posted[p];
      second_tag[p]       <= query_tag[p];
      second_cmd[p]       <= query_cmd[p];
      second_group_hit[p] <= group_hit[p];
      second_stage_match[p] <= stage_match[p];
    end
  end

  // ------------------------------------------------------------------------
  // Second stage: result and allocation from the port's reserved entry
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]      reserve_valid;
  logic [PORTS-1:0][4:0] reserve_entry;
  logic [PORTS-1:0]      clear_of_match;
  logic [PORTS-1:0]      allocate;
  logic [PORTS-1:0]      pass;

  // A posted write of the second stage counts against a later query only
  // once it has taken its entry. Counting every posted query would let
  // three ports writing one block fail each other in turn for ever.
  //
  // A posted write that finds no free entry keeps its place: while it
  // waits, the queries of every port that is not itself waiting for an
  // entry fail, so that nothing checked after it passes it.
  logic [PORTS-1:0] starving;
  logic [PORTS-1:0] starved;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      clear_of_match[p] = (second_group_hit[p] == '0)
                          && (second_stage_match[p] & allocated) == '0
                          && (starving[p] || starving == '0);
      allocate[p]       = second_valid[p] && second_alloc[p] && clear_of_match[p] && reserve_valid[p];
      starved[p]        = second_valid[p] && second_alloc[p] && clear_of_match[p] && !reserve_valid[p];
      pass[p]           = clear_of_match[p] && (!second_alloc[p] || reserve_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starving <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (starved[p])
          starving[p] <= 1'b1;
        else if (second_valid[p] || flush[p])
          starving[p] <= 1'b0;
      end
    end
  end

  // The result leaves from the second stage; the ingress registers what it
  // decides on it.
  assign result_valid = second_valid;
  assign result_pass  = pass;
  assign result_entry = reserve_entry;

  // ------------------------------------------------------------------------
  // Reservations: one free entry per port that asks, refilled one a cycle
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]   want;
  logic [ENTRIES-1:0] reserved;
  logic [ENTRIES-1:0] available;
  logic               any_available;
  logic [4:0]         first_available;
  logic [2:0]         turn;
  logic               refill;
  logic [2:0]         refill_port;

  always_comb begin
    reserved = '0;
    for (int p = 0; p < PORTS; p++)
      if (reserve_valid[p])
        reserved[reserve_entry[p]] = 1'b1;
    for (int i = 0; i < ENTRIES; i++)
      available[i] = (state[i] == ENTRY_FREE) && !reserved[i];
    any_available   = |available;
    first_available = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (available[i])
        first_available = 5'(i);
  end

  always_comb begin
    logic [2:0] candidate;
    refill      = 1'b0;
    refill_port = turn;
    for (int k = PORTS - 1; k >= 0; k--) begin
      candidate = turn + 3'(k);
      if (want[candidate] && !reserve_valid[candidate]) begin
        refill      = any_available;
        refill_port = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want          <= '0;
      reserve_valid <= '0;
      turn          <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (subject_posted[p] && !reserve_valid[p])
          want[p] <= 1'b1;
        else if (refill && refill_port == 3'(p))
          want[p] <= 1'b0;
        if (allocate[p])
          reserve_valid[p] <= 1'b0;
        else if (refill && refill_port == 3'(p))
          reserve_valid[p] <= 1'b1;
      end
      if (refill)
        turn <= refill_port + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (refill && refill_port == 3'(p))
        reserve_entry[p] <= first_available;
  end

  // ------------------------------------------------------------------------
  // Error responses for entries lost in a retrain, one at a time
  // ------------------------------------------------------------------------
  logic       error_busy;
  logic [4:0] error_entry;
  logic [2:0] error_link;
  logic       error_taken;
  logic       any_error;
  logic [4:0] first_error;

  always_comb begin
    any_error   = 1'b0;
    first_error = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (state[i] == ENTRY_ERROR) begin
        any_error   = 1'b1;
        first_error = 5'(i);
      end
  end

  assign error_taken = error_busy && error_ready[error_link];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_busy <= 1'b0;
    end else if (error_taken) begin
      error_busy <= 1'b0;
    end else if (!error_busy && any_error) begin
      error_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!error_busy) begin
      error_entry <= first_error;
      error_link  <= link[first_error];
      error_tag   <= tag[first_error];
      error_cmd   <= cmd[first_error];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      error_valid[p] = error_busy && error_link == 3'(p) && !error_ready[p];
  end

  // ------------------------------------------------------------------------
  // Entry updates
  // ------------------------------------------------------------------------
  logic [PORTS-1:0] link_ok;

  assign link_ok = link_up & ~link_retrain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++)
        state[i] <= ENTRY_FREE;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [9:0] distance;
        /* verilator lint_on UNUSEDSIGNAL */
        distance = link_ack_ptr[link[i]] - slot[i];
        case (state[i])
          ENTRY_FREE: begin
            for (int p = 0; p < PORTS; p++)
              if (allocate[p] && reserve_entry[p] == 5'(i))
                state[i] <= ENTRY_ALLOC;
          end
          ENTRY_ALLOC: begin
            for (int p = 0; p < PORTS; p++)
              if (commit_valid[p] && commit_entry[p] == 5'(i))
                state[i] <= commit_keep[p] ? ENTRY_LIVE : ENTRY_FREE;
          end
          ENTRY_LIVE: begin
            if (slot_known[i] && link_ok[link[i]] && !distance[9])
              state[i] <= ENTRY_FREE;
            else if (flush[link[i]])
              state[i] <= ENTRY_ERROR;
          end
          default: begin
            if (error_taken && error_entry == 5'(i))
              state[i] <= ENTRY_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (allocate[p] && reserve_entry[p] == 5'(i)) begin
          fold[i] <= second_fold[p];
          link[i] <= 3'(p);
          tag[i]  <= second_tag[p];
          cmd[i]  <= second_cmd[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (state[i] == ENTRY_FREE) begin
        slot_known[i] <= 1'b0;
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          if (slot_valid[p] && slot_entry[p] == 5'(i)) begin
            slot_known[i] <= 1'b1;
            slot[i]       <= slot_ptr[p];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entries in use
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      logic [5:0] used;
      used = '0;
      for (int i = 0; i < ENTRIES; i++)
        used = used + {5'b0, state[i] != ENTRY_FREE};
      count <= used;
    end
  end

endmodule
