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
  input  logic [PORTS-1:0]       query_follows,
  input  logic [PORTS-1:0]       query_posted,
  input  logic [PORTS-1:0][15:0] query_fold,
  input  logic [PORTS-1:0][7:0]  query_tag,
  input  logic [PORTS-1:0][2:0]  query_kind,
  input  logic [PORTS-1:0][9:0]  query_slot,
  output logic [PORTS-1:0]       result_pass,

  input  logic [PORTS-1:0]       link_up,
  input  logic [PORTS-1:0]       link_retrain,
  input  logic [PORTS-1:0][9:0]  link_ack_ptr,
  input  logic [PORTS-1:0][9:0]  link_wr_ptr,

  output logic [PORTS-1:0]       error_valid,
  input  logic [PORTS-1:0]       error_ready,
  output logic [7:0]             error_tag,
  output logic [2:0]             error_kind,
  output logic [PORTS-1:0]       posted_end,
  output logic [PORTS-1:0]       reporting,

  output logic [5:0]             count
);

  localparam int INDEX_W = $clog2(ENTRIES);

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_LIVE,
    ENTRY_ERROR,
    ENTRY_ACKED
  } entry_state_t;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  entry_state_t [ENTRIES-1:0]       state;
  logic         [ENTRIES-1:0][15:0] fold;
  logic         [ENTRIES-1:0][2:0]  link;
  logic         [ENTRIES-1:0][7:0]  tag;
  logic         [ENTRIES-1:0][2:0]  kind;
  logic         [ENTRIES-1:0][9:0]  slot;

  // ------------------------------------------------------------------------
  // Entry write, one cycle after allocation
  // ------------------------------------------------------------------------
  logic               write_valid;
  logic [INDEX_W-1:0] write_index;
  logic [15:0]        write_fold;
  logic [2:0]         write_link;
  logic [7:0]         write_tag;
  logic [2:0]         write_kind;
  logic [9:0]         write_slot;

  // ------------------------------------------------------------------------
  // First compare stage: queries registered at the input
  // ------------------------------------------------------------------------
  // Queries are registered before the compare, because the ingresses
  // stand up to 350 um away and the wire and the compare do not fit in one
  // cycle.
  logic [PORTS-1:0]       query_valid_q;
  logic [PORTS-1:0]       query_follows_q;
  logic [PORTS-1:0]       query_posted_q;
  logic [PORTS-1:0][15:0] query_fold_q;
  logic [PORTS-1:0][7:0]  query_tag_q;
  logic [PORTS-1:0][2:0]  query_kind_q;
  logic [PORTS-1:0][9:0]  query_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid_q <= '0;
    end else begin
      query_valid_q <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    query_follows_q <= query_follows;
    query_posted_q  <= query_posted;
    query_fold_q    <= query_fold;
    query_tag_q     <= query_tag;
    query_kind_q    <= query_kind;
    query_slot_q    <= query_slot;
  end

  // ------------------------------------------------------------------------
  // Every entry in use against every query, into the second stage
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]       stage_valid;
  logic [PORTS-1:0]       stage_follows;
  logic [PORTS-1:0]       stage_posted;
  logic [PORTS-1:0][15:0] stage_fold;
  logic [PORTS-1:0][7:0]  stage_tag;
  logic [PORTS-1:0][2:0]  stage_kind;
  logic [PORTS-1:0][9:0]  stage_slot;
  logic [PORTS-1:0]       stage_hit;
  logic [PORTS-1:0]       entry_hit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      entry_hit[p] = write_valid && write_fold == query_fold_q[p];
      for (int i = 0; i < ENTRIES; i++)
        if (state[i] != ENTRY_FREE && fold[i] == query_fold_q[p])
          entry_hit[p] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= query_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_follows <= query_follows_q;
    stage_posted  <= query_posted_q;
    stage_fold    <= query_fold_q;
    stage_tag     <= query_tag_q;
    stage_kind    <= query_kind_q;
    stage_slot    <= query_slot_q;
    stage_hit     <= entry_hit;
  end

  // ------------------------------------------------------------------------
  // Second compare stage: result and at most one allocation
  // ------------------------------------------------------------------------
  // The entry allocated in the previous cycle was not yet in the entries
  // when this stage's queries were compared, so it is compared here. A
  // query that follows its port's query of the previous cycle passes only
  // if that one passed, which keeps a port's requests in order.
  logic [PORTS-1:0] last_pass;
  logic [PORTS-1:0] clear_of_match;
  logic [PORTS-1:0] candidate;
  logic [2:0]       turn;
  logic             winner_found;
  logic [2:0]       winner;
  logic             allocate;

  logic [ENTRIES-1:0] available;
  logic [INDEX_W-1:0] first_available;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      available[i] = state[i] == ENTRY_FREE && !(write_valid && write_index == INDEX_W'(i));
    first_available = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (available[i])
        first_available = INDEX_W'(i);
  end

  // A posted write that passed the compare but got no entry, because
  // another port won the cycle or the window was full, keeps its place:
  // its port holds the fold until the write is allocated, and later
  // requests of other ports to that block wait. The held write itself,
  // asked again, passes the other ports' held folds, which are as old.
  logic [PORTS-1:0]       held;
  logic [PORTS-1:0][15:0] held_fold;
  logic [PORTS-1:0]       held_hit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_hit[p] = 1'b0;
      if (!(held[p] && stage_posted[p] && !stage_follows[p]))
        for (int q = 0; q < PORTS; q++)
          if (q != p && held[q] && held_fold[q] == stage_fold[p])
            held_hit[p] = 1'b1;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      clear_of_match[p] = !stage_hit[p] && !held_hit[p]
                          && !(write_valid && write_fold == stage_fold[p])
                          && (!stage_follows[p] || last_pass[p]);
      candidate[p]      = stage_valid[p] && stage_posted[p] && clear_of_match[p];
    end
  end

  always_comb begin
    logic [2:0] port;
    winner_found = 1'b0;
    winner       = turn;
    for (int k = PORTS - 1; k >= 0; k--) begin
      port = turn + 3'(k);
      if (candidate[port]) begin
        winner_found = 1'b1;
        winner       = port;
      end
    end
    allocate = winner_found && available != '0;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      result_pass[p] = stage_valid[p] && clear_of_match[p]
                       && (!stage_posted[p] || (allocate && winner == 3'(p)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      last_pass   <= '0;
      turn        <= '0;
    end else begin
      write_valid <= allocate;
      last_pass   <= result_pass;
      if (allocate)
        turn <= winner + 3'd1;
    end
  end

  // The write stage loads every cycle and counts only with write_valid, so
  // that its registers need no clock gate behind the allocation decision.
  always_ff @(posedge clk) begin
    write_index <= first_available;
    write_fold  <= stage_fold[winner];
    write_link  <= winner;
    write_tag   <= stage_tag[winner];
    write_kind  <= stage_kind[winner];
    write_slot  <= stage_slot[winner];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n || (allocate && winner == 3'(p)))
        held[p] <= 1'b0;
      else if (candidate[p])
        held[p] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (candidate[p])
        held_fold[p] <= stage_fold[p];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_valid && write_index == INDEX_W'(i)) begin
        fold[i] <= write_fold;
        link[i] <= write_link;
        tag[i]  <= write_tag;
        kind[i] <= write_kind;
        slot[i] <= write_slot;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Retire and error scan, one entry a cycle
  // ------------------------------------------------------------------------
  // The slot is set at allocation, when the write may still wait behind a
  // full retry buffer, so it can lie ahead of ack by up to 512 flits plus
  // its lead over wr. A slot counts as ahead while it lies after ack and
  // at most SLOT_LEAD past wr, and any other slot has been passed, however
  // far ack moved in one step.
  // A slot leads the wr seen here by 26 flits at most: 4 that the partition
  // has taken but not yet written, 7 ahead of the header in the ingress and
  // a length field of up to 15.
  localparam logic [9:0] SLOT_LEAD = 10'd26;

  // Pointers from before a retrain
  // The partition clears ack a cycle after link_retrain rises. A pointer
  // taken in the cycle in which the retrain starts was returned for the
  // stream before it, because a TRAIN with flag 21 returns none. The copy
  // taken in the first cycle that shows the link down therefore holds the
  // link's last ack. It stays frozen for 33 cycles at least, one whole scan, so that
  // every live entry of the link is judged on it even after a short retrain.
  logic [PORTS-1:0]      link_down;
  logic [PORTS-1:0]      frozen;
  logic [PORTS-1:0][5:0] frozen_count;
  logic [PORTS-1:0][9:0] held_ack;
  logic [PORTS-1:0][9:0] held_wr;
  logic [PORTS-1:0][9:0] judge_ack;
  logic [PORTS-1:0][9:0] judge_wr;

  assign link_down = link_retrain | ~link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen       <= '0;
      frozen_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        frozen[p] <= link_down[p] | (frozen[p] && frozen_count[p] != 6'd0);
        if (link_down[p] && !frozen[p])
          frozen_count[p] <= 6'd33;
        else if (frozen_count[p] != 6'd0)
          frozen_count[p] <= frozen_count[p] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!frozen[p]) begin
        held_ack[p] <= link_ack_ptr[p];
        held_wr[p]  <= link_wr_ptr[p];
      end
    end
  end

  logic [PORTS-1:0][9:0] ahead_end;
  logic [PORTS-1:0]      ahead_wraps;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      judge_ack[p]   = frozen[p] ? held_ack[p] : link_ack_ptr[p];
      judge_wr[p]    = frozen[p] ? held_wr[p] : link_wr_ptr[p];
      ahead_end[p]   = judge_wr[p] + SLOT_LEAD;
      ahead_wraps[p] = ahead_end[p] < judge_ack[p];
    end
  end

  logic [INDEX_W-1:0] scan;
  logic               scan_written;
  entry_state_t       scan_state;
  logic [2:0]         scan_link;
  logic [9:0]         scan_slot;
  logic               scan_after_ack;
  logic               scan_within_end;
  logic               scan_ahead;
  logic               scan_retire;
  logic               scan_judge;
  logic               scan_remove;
  logic               scan_report;

  logic               error_busy;
  logic [2:0]         error_link;
  logic               error_taken;

  // The entry being written stands as it will once written
  assign scan_written  = write_valid && write_index == scan;
  assign scan_state    = scan_written ? ENTRY_LIVE : state[scan];
  assign scan_link     = scan_written ? write_link : link[scan];
  assign scan_slot     = scan_written ? write_slot : slot[scan];
  assign scan_after_ack  = scan_slot > judge_ack[scan_link];
  assign scan_within_end = scan_slot <= ahead_end[scan_link];
  assign scan_ahead      = ahead_wraps[scan_link] ? (scan_after_ack | scan_within_end)
                                                  : (scan_after_ack & scan_within_end);
  assign scan_retire     = scan_state == ENTRY_LIVE && !link_down[scan_link]
                           && !frozen[scan_link] && !scan_ahead;
  assign scan_judge      = scan_state == ENTRY_LIVE && frozen[scan_link];
  assign scan_remove     = scan_state == ENTRY_ACKED && !link_down[scan_link];
  assign scan_report     = scan_state == ENTRY_ERROR && !error_busy && !link_down[scan_link];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else begin
      scan <= scan + INDEX_W'(1);
    end
  end

  // ------------------------------------------------------------------------
  // Error responses for entries lost in a retrain, one at a time
  // ------------------------------------------------------------------------
  assign error_taken = error_busy && error_ready[error_link];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_busy <= 1'b0;
    end else if (scan_report) begin
      error_busy <= 1'b1;
    end else if (error_taken) begin
      error_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_report) begin
      error_link <= scan_link;
      error_tag  <= tag[scan];
      error_kind <= kind[scan];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      error_valid[p] = error_busy && error_link == 3'(p) && !error_ready[p];
  end

  // ------------------------------------------------------------------------
  // Entry states
  // ------------------------------------------------------------------------
  // A retrain leaves each live entry of its link live until the scan judges
  // it on the frozen pointers. One that ack had passed is acknowledged and
  // leaves without a report, any other turns into an error report. Both
  // wait until the link is up again. An entry written during the retrain
  // is an error report at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++)
        state[i] <= ENTRY_FREE;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        case (state[i])
          ENTRY_FREE: begin
            if (write_valid && write_index == INDEX_W'(i)) begin
              if (link_retrain[write_link])
                state[i] <= ENTRY_ERROR;
              else if (!(scan_retire && scan == INDEX_W'(i)))
                state[i] <= ENTRY_LIVE;
            end
          end
          ENTRY_LIVE: begin
            if (scan_judge && scan == INDEX_W'(i))
              state[i] <= scan_ahead ? ENTRY_ERROR : ENTRY_ACKED;
            else if (scan_retire && scan == INDEX_W'(i))
              state[i] <= ENTRY_FREE;
          end
          ENTRY_ACKED: begin
            if (scan_remove && scan == INDEX_W'(i))
              state[i] <= ENTRY_FREE;
          end
          default: begin
            if (scan_report && scan == INDEX_W'(i))
              state[i] <= ENTRY_FREE;
          end
        endcase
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
      count <= count + {5'b0, allocate} - {5'b0, scan_retire | scan_remove | scan_report};
    end
  end

  // Posted writes that end here, for each port's count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_end <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        posted_end[p] <= (scan_retire || scan_remove) && scan_link == 3'(p);
    end
  end

  // Links with an error report still to come
  // A frozen link counts too, because the scan may yet judge one of its
  // live entries an error. Its ingress keeps the ends of reported writes
  // until this clears, so that no later write ends before an earlier one.
  logic [PORTS-1:0] report_due;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      report_due[p] = error_busy && error_link == 3'(p);
      for (int i = 0; i < ENTRIES; i++)
        if (state[i] == ENTRY_ERROR && link[i] == 3'(p))
          report_due[p] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reporting <= '0;
    end else begin
      reporting <= report_due | frozen;
    end
  end

endmodule
