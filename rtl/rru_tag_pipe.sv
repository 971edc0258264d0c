// ==========================================================================
// rru_tag_pipe.sv -- pending-retire bitmap, tag state and rebuild walk
// ==========================================================================

module rru_tag_pipe
  import rru_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            link_up,
  input  logic            link_retrain,
  input  logic            ingress_settled,
  input  logic            ingress_idle,
  output logic            port_release,
  output logic            port_open,

  input  logic [1:0]      set_valid,
  input  logic [1:0][7:0] set_tag,

  input  logic [7:0]      lookup_tag,
  output logic            lookup_pending,

  input  logic            push_valid,
  input  logic [7:0]      push_tag,
  input  logic [11:0]     push_state,
  output logic [1:0]      push_space,

  input  logic            order_read,
  input  logic            order_write,
  input  logic [7:0]      order_tag,

  input  logic            header_write_valid,
  input  logic [7:0]      header_write_tag,
  input  logic [63:0]     header_write_data,

  input  logic            reissue_ready,
  output logic            reissue_load,
  output logic [63:0]     reissue_header,

  output logic            error_valid,
  input  logic            error_ready,
  output logic [7:0]      error_tag,
  output logic [5:0]      error_cmd,
  output logic            error_posted,

  output logic            spurious
);

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_WAIT,
    PHASE_WALK,
    PHASE_RELEASE,
    PHASE_REISSUE,
    PHASE_OPEN
  } phase_t;

  typedef enum logic [2:0] {
    STEP_READ,
    STEP_EVAL,
    STEP_HEADER,
    STEP_LOAD,
    STEP_ZERO,
    STEP_ERROR,
    STEP_MARK
  } step_t;

  phase_t     phase;
  step_t      step;
  logic [7:0] index;
  logic       walking;
  logic       link_down;

  assign link_down = link_retrain | ~link_up;
  assign walking   = phase == PHASE_WALK || phase == PHASE_REISSUE;

  // ------------------------------------------------------------------------
  // Pending-retire bitmap
  // ------------------------------------------------------------------------
  logic [15:0][15:0] bitmap;
  logic              writeback_valid;
  logic [7:0]        writeback_tag;

  logic [15:0] set0_row;
  logic [15:0] set0_column;
  logic [15:0] set1_row;
  logic [15:0] set1_column;
  logic [15:0] clear_row;
  logic [15:0] clear_column;
  logic        clearing;
  logic [7:0]  clear_index;
  logic [7:0]  clear_tag;

  // The bitmap has no reset: the clear after a core reset walks its bits
  // through the clear port together with the tag bank rows.
  assign clearing  = phase == PHASE_CLEAR;
  assign clear_tag = clearing ? clear_index : writeback_tag;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      set0_row[i]     = set_valid[0] && set_tag[0][7:4] == 4'(i);
      set0_column[i]  = set_tag[0][3:0] == 4'(i);
      set1_row[i]     = set_valid[1] && set_tag[1][7:4] == 4'(i);
      set1_column[i]  = set_tag[1][3:0] == 4'(i);
      clear_row[i]    = (writeback_valid || clearing) && clear_tag[7:4] == 4'(i);
      clear_column[i] = clear_tag[3:0] == 4'(i);
    end
  end

  // A set wins over a clear of the same bit
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        bitmap[r][c] <= (set0_row[r] & set0_column[c]) | (set1_row[r] & set1_column[c])
                        | (bitmap[r][c] & ~(clear_row[r] & clear_column[c]));
  end

  assign lookup_pending = bitmap[lookup_tag[7:4]][lookup_tag[3:0]];

  // ------------------------------------------------------------------------
  // Reads that no write of the port has followed
  // ------------------------------------------------------------------------
  // A read's bit is set when it passes the window check and every bit is
  // cleared when a write passes after it, in the order of the port. Only
  // a marked read whose bit is still set may be reissued, because the far
  // end may have performed a later write to its block already.
  logic [15:0][15:0] read_unpassed;
  logic [15:0]       order_row;
  logic [15:0]       order_column;
  logic              walk_unpassed;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      order_row[i]    = order_read && order_tag[7:4] == 4'(i);
      order_column[i] = order_tag[3:0] == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        read_unpassed[r][c] <= (order_row[r] & order_column[c])
                               | (read_unpassed[r][c] & ~order_write & ~clearing);
  end

  // ------------------------------------------------------------------------
  // Lowest set bit, over two cycles
  // ------------------------------------------------------------------------
  // The group flags are a cycle old, so a candidate may name a bit that has
  // just been cleared; the retire grant waits two cycles after each read.
  // No candidate is formed during the clear, whose bits are not yet valid.
  logic [15:0] group_any;
  logic [3:0]  low_group;
  logic [15:0] group_bits;
  logic [3:0]  low_bit;
  logic        candidate_valid;
  logic [7:0]  candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int r = 0; r < 16; r++)
        group_any[r] <= |bitmap[r];
    end
  end

  always_comb begin
    low_group = '0;
    for (int r = 15; r >= 0; r--)
      if (group_any[r])
        low_group = 4'(r);
    group_bits = bitmap[low_group];
    low_bit = '0;
    for (int c = 15; c >= 0; c--)
      if (group_bits[c])
        low_bit = 4'(c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (group_bits != 16'h0000) & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= {low_group, low_bit};
  end

  // ------------------------------------------------------------------------
  // Request writes, two entries
  // ------------------------------------------------------------------------
  logic [1:0][7:0]  queue_tag;
  logic [1:0][11:0] queue_state;
  logic [1:0]       queue_count;
  logic             queue_head;
  logic             grant_request;
  logic             queue_tail;

  assign queue_tail = queue_head ^ queue_count[0];

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_tag[queue_tail]   <= push_tag;
      queue_state[queue_tail] <= push_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push_valid} - {1'b0, grant_request};
      if (grant_request)
        queue_head <= ~queue_head;
    end
  end

  // Free entries after this cycle's grant
  assign push_space = 2'd2 - queue_count + {1'b0, grant_request};

  // ------------------------------------------------------------------------
  // Bank arbitration
  // ------------------------------------------------------------------------
  // The clear runs first after a reset. Otherwise a write-back takes the
  // cycle after its read, then a walk access, and retire reads alternate
  // with request writes when both wait.
  logic [1:0] retire_wait;
  logic       retire_turn;
  logic       retire_wanted;
  logic       walk_read_wanted;
  logic       walk_zero_wanted;
  logic       grant_retire;
  logic       grant_walk_read;
  logic       grant_walk_zero;
  logic       bank_free;

  assign bank_free        = phase != PHASE_CLEAR && !writeback_valid;
  assign retire_wanted    = candidate_valid && retire_wait == 2'd0;
  assign walk_read_wanted = walking && step == STEP_READ && !link_down;
  assign walk_zero_wanted = walking && (step == STEP_ZERO || step == STEP_MARK);

  always_comb begin
    grant_retire    = 1'b0;
    grant_request   = 1'b0;
    grant_walk_read = 1'b0;
    grant_walk_zero = 1'b0;
    if (bank_free) begin
      if (walk_read_wanted)
        grant_walk_read = 1'b1;
      else if (walk_zero_wanted)
        grant_walk_zero = 1'b1;
      else if (retire_wanted && (retire_turn || queue_count == 2'd0))
        grant_retire = 1'b1;
      else if (queue_count != 2'd0)
        grant_request = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_turn <= 1'b0;
      retire_wait <= '0;
    end else begin
      if (grant_retire)
        retire_turn <= 1'b0;
      else if (grant_request)
        retire_turn <= 1'b1;
      if (grant_retire)
        retire_wait <= 2'd2;
      else if (retire_wait != 2'd0)
        retire_wait <= retire_wait - 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Tag bank
  // ------------------------------------------------------------------------
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_addr;
  logic [12:0] tag_wdata;
  logic [11:0] walk_state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] tag_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    tag_enable = 1'b1;
    tag_write  = 1'b1;
    tag_addr   = clear_index;
    tag_wdata  = '0;
    if (phase == PHASE_CLEAR) begin
      tag_addr = clear_index;
    end else if (writeback_valid) begin
      tag_addr  = writeback_tag;
      tag_wdata = {1'b0, tag_rdata[11:1], 1'b0};
    end else if (grant_retire) begin
      tag_write = 1'b0;
      tag_addr  = candidate;
    end else if (grant_request) begin
      tag_addr  = queue_tag[queue_head];
      tag_wdata = {1'b0, queue_state[queue_head]};
    end else if (grant_walk_read || grant_walk_zero) begin
      tag_write = grant_walk_zero;
      tag_addr  = index;
      tag_wdata = (step == STEP_MARK) ? {1'b1, walk_state} : 13'b0;
    end else begin
      tag_enable = 1'b0;
      tag_write  = 1'b0;
    end
  end

  rru_sram_tag u_tag_bank (
    .clk    (clk),
    .enable (tag_enable),
    .write  (tag_write),
    .addr   (tag_addr),
    .wdata  ({21'b0, tag_wdata}),
    .rdata  (tag_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      spurious        <= 1'b0;
    end else begin
      writeback_valid <= grant_retire;
      spurious        <= writeback_valid & ~tag_rdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_retire)
      writeback_tag <= candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= '0;
    end else if (phase == PHASE_CLEAR) begin
      clear_index <= clear_index + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Header bank
  // ------------------------------------------------------------------------
  // Read data goes straight to the ingress, which registers it in the
  // cycle it is valid.
  logic grant_header;

  assign grant_header = phase == PHASE_REISSUE && step == STEP_HEADER && reissue_ready
                        && !header_write_valid;

  rru_sram_hdr u_header_bank (
    .clk    (clk),
    .enable (header_write_valid | grant_header),
    .write  (header_write_valid),
    .addr   (header_write_valid ? header_write_tag : index),
    .wdata  (header_write_data),
    .rdata  (reissue_header)
  );

  assign reissue_load = phase == PHASE_REISSUE && step == STEP_LOAD;

  // ------------------------------------------------------------------------
  // Rebuild walk
  // ------------------------------------------------------------------------
  // The first walk answers the lost requests and only marks the ones to
  // reissue (bit 12). Requests that waited at the ingress then go out, and
  // a second walk reissues the marked tags behind them, because a reissue
  // cannot pass a waiting request in the ingress pipeline. A marked read
  // that a write of its port has followed, also one of those that waited,
  // is answered with an error by the second walk instead.
  logic       retire_idle;
  logic       walk_skip;
  logic       walk_next;
  logic       reissue_due;

  assign retire_idle = !candidate_valid && !writeback_valid && group_any == '0;

  always_ff @(posedge clk) begin
    if (step == STEP_EVAL)
      walk_state <= tag_rdata[11:0];
  end

  always_ff @(posedge clk) begin
    walk_unpassed <= read_unpassed[index[7:4]][index[3:0]];
  end

  assign walk_skip = phase == PHASE_WALK ? !tag_rdata[0] : !(tag_rdata[0] && tag_rdata[12]);
  assign walk_next = step == STEP_EVAL && walk_skip
                     || step == STEP_LOAD
                     || step == STEP_MARK && grant_walk_zero
                     || step == STEP_ERROR && error_ready;

  always_ff @(posedge clk) begin
    if (phase == PHASE_WAIT)
      reissue_due <= 1'b0;
    else if (step == STEP_MARK && grant_walk_zero)
      reissue_due <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      step  <= STEP_READ;
      index <= '0;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          if (clear_index == 8'hFF)
            phase <= PHASE_WAIT;
        end

        // Responses that arrived before the retrain retire first, and the
        // ingress must have handed over every request it took in.
        PHASE_WAIT: begin
          step  <= STEP_READ;
          index <= '0;
          if (!link_down && retire_idle && queue_count == 2'd0 && ingress_settled)
            phase <= PHASE_WALK;
        end

        PHASE_RELEASE: begin
          step  <= STEP_READ;
          index <= '0;
          if (link_down)
            phase <= PHASE_WAIT;
          else if (ingress_idle)
            phase <= PHASE_REISSUE;
        end

        // A retrain stops a walk only between tags
        PHASE_WALK, PHASE_REISSUE: begin
          if (link_down && step == STEP_READ) begin
            phase <= PHASE_WAIT;
          end else begin
            case (step)
              STEP_READ: begin
                if (grant_walk_read)
                  step <= STEP_EVAL;
              end
              STEP_EVAL: begin
                if (walk_skip)
                  step <= STEP_READ;
                else if (phase == PHASE_REISSUE)
                  step <= walk_unpassed ? STEP_HEADER : STEP_ZERO;
                else if (tag_rdata[1])
                  step <= STEP_MARK;
                else
                  step <= STEP_ZERO;
              end
              STEP_HEADER: begin
                if (grant_header)
                  step <= STEP_LOAD;
              end
              STEP_LOAD: begin
                step <= STEP_READ;
              end
              STEP_ZERO: begin
                if (grant_walk_zero)
                  step <= STEP_ERROR;
              end
              STEP_MARK: begin
                if (grant_walk_zero)
                  step <= STEP_READ;
              end
              STEP_ERROR: begin
                if (error_ready)
                  step <= STEP_READ;
              end
              default: begin
                step <= STEP_READ;
              end
            endcase
            // The mark of the last tag sets reissue_due only at this edge
            if (walk_next) begin
              index <= index + 8'd1;
              if (index == 8'hFF)
                phase <= (phase == PHASE_WALK && (reissue_due || step == STEP_MARK))
                         ? PHASE_RELEASE : PHASE_OPEN;
            end
          end
        end

        default: begin
          if (link_down)
            phase <= PHASE_WAIT;
        end
      endcase
    end
  end

  assign port_release = phase == PHASE_RELEASE || phase == PHASE_REISSUE || phase == PHASE_OPEN;
  assign port_open    = phase == PHASE_OPEN;
  assign error_valid  = walking && step == STEP_ERROR && !error_ready;
  assign error_tag    = index;
  assign error_cmd    = walk_state[7:2];
  assign error_posted = is_posted(walk_state[7:2]);

endmodule
