// ==========================================================================
// rru_tag_pipe.sv -- pending-retire bitmap, tag state and rebuild walk
// ==========================================================================

module rru_tag_pipe (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            link_up,
  input  logic            link_retrain,
  output logic            port_open,

  input  logic [1:0]      retire_set_valid,
  input  logic [1:0][7:0] retire_set_tag,
  output logic [255:0]    pending_map,

  input  logic            tag_write_valid,
  input  logic [7:0]      tag_write_tag,
  input  logic [11:0]     tag_write_state,
  output logic            tag_write_ready,

  input  logic            header_write_valid,
  input  logic [7:0]      header_write_tag,
  input  logic [63:0]     header_write_data,

  output logic            reissue_valid,
  output logic [63:0]     reissue_header,
  input  logic            reissue_ready,

  output logic            error_valid,
  input  logic            error_ready,
  output logic [7:0]      error_tag,
  output logic [5:0]      error_cmd,

  output logic            spurious
);

  typedef enum logic [1:0] {
    PHASE_CLEAR,
    PHASE_WAIT,
    PHASE_WALK,
    PHASE_OPEN
  } phase_t;

  typedef enum logic [2:0] {
    STEP_READ,
    STEP_DATA,
    STEP_EVAL,
    STEP_ZERO,
    STEP_ERROR,
    STEP_REISSUE
  } step_t;

  phase_t     phase;
  step_t      step;
  logic [7:0] index;
  logic       link_down;

  assign link_down = link_retrain | ~link_up;

  // ------------------------------------------------------------------------
  // Pending-retire bitmap and the lowest set bit
  // ------------------------------------------------------------------------
  logic [255:0] bitmap;
  logic         candidate_valid;
  logic [7:0]   candidate;
  logic         writeback_valid;
  logic [7:0]   writeback_tag;

  function automatic logic [255:0] decode(input logic valid, input logic [7:0] tag);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] lines;
    for (int i = 0; i < 16; i++) begin
      high[i] = valid && tag[7:4] == 4'(i);
      low[i]  = tag[3:0] == 4'(i);
    end
    for (int t = 0; t < 256; t++)
      lines[t] = high[t / 16] & low[t % 16];
    return lines;
  endfunction

  logic [255:0] set_lines;
  logic [255:0] clear_lines;

  assign set_lines   = decode(retire_set_valid[0], retire_set_tag[0])
                       | decode(retire_set_valid[1], retire_set_tag[1]);
  assign clear_lines = decode(writeback_valid, writeback_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap <= '0;
    end else begin
      bitmap <= set_lines | (bitmap & ~clear_lines);
    end
  end

  assign pending_map = bitmap;

  // Lowest set bit, found per group of sixteen and then across groups
  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bitmap[16*g +: 16];
      group_low[g] = '0;
      for (int b = 15; b >= 0; b--)
        if (bitmap[16*g + b])
          group_low[g] = 4'(b);
    end
  end

  logic [3:0] low_group;

  always_comb begin
    low_group = '0;
    for (int g = 15; g >= 0; g--)
      if (group_any[g])
        low_group = 4'(g);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= {low_group, group_low[low_group]};
  end

  // ------------------------------------------------------------------------
  // Request write buffer
  // ------------------------------------------------------------------------
  logic        request_pending;
  logic [7:0]  request_tag;
  logic [11:0] request_state;
  logic        grant_request;

  assign tag_write_ready = ~request_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (tag_write_valid) begin
      request_pending <= 1'b1;
    end else if (grant_request) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write_valid) begin
      request_tag   <= tag_write_tag;
      request_state <= tag_write_state;
    end
  end

  // ------------------------------------------------------------------------
  // Bank arbitration: clear, then write-back, then requests or walk
  // alternating with retire reads
  // ------------------------------------------------------------------------
  logic [1:0] retire_wait;
  logic       retire_wanted;
  logic       other_wanted;
  logic       walk_read_wanted;
  logic       walk_zero_wanted;
  logic       grant_retire;
  logic       grant_walk_read;
  logic       grant_walk_zero;
  logic       retire_turn;

  assign retire_wanted    = candidate_valid && retire_wait == 2'd0 && phase != PHASE_CLEAR
                            && !writeback_valid;
  assign walk_read_wanted = phase == PHASE_WALK && step == STEP_READ && !link_down
                            && !header_write_valid;
  assign walk_zero_wanted = phase == PHASE_WALK && step == STEP_ZERO;
  assign other_wanted     = request_pending || walk_read_wanted || walk_zero_wanted;

  always_comb begin
    grant_retire    = 1'b0;
    grant_request   = 1'b0;
    grant_walk_read = 1'b0;
    grant_walk_zero = 1'b0;
    if (phase != PHASE_CLEAR && !writeback_valid) begin
      if (retire_wanted && (retire_turn || !other_wanted)) begin
        grant_retire = 1'b1;
      end else if (request_pending) begin
        grant_request = 1'b1;
      end else if (walk_read_wanted) begin
        grant_walk_read = 1'b1;
      end else if (walk_zero_wanted) begin
        grant_walk_zero = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_turn <= 1'b0;
    end else if (grant_retire) begin
      retire_turn <= 1'b0;
    end else if (other_wanted && !writeback_valid) begin
      retire_turn <= 1'b1;
    end
  end

  // A candidate is stale for two cycles after its read, until the cleared
  // bit has passed through the bitmap and the search register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_wait <= '0;
    end else if (grant_retire) begin
      retire_wait <= 2'd3;
    end else if (retire_wait != 2'd0) begin
      retire_wait <= retire_wait - 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Tag bank
  // ------------------------------------------------------------------------
  logic [7:0]  clear_index;
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_addr;
  logic [33:0] tag_wdata;
  logic [33:0] tag_rdata;
  logic        walk_read_pending;
  logic        spurious_check;
  logic        tag_outstanding_q;

  always_comb begin
    tag_enable = 1'b1;
    tag_write  = 1'b1;
    tag_addr   = clear_index;
    tag_wdata  = '0;
    if (phase == PHASE_CLEAR) begin
      tag_addr = clear_index;
    end else if (writeback_valid) begin
      tag_addr  = writeback_tag;
      tag_wdata = {tag_rdata[33:1], 1'b0};
    end else if (grant_retire) begin
      tag_write = 1'b0;
      tag_addr  = candidate;
    end else if (grant_request) begin
      tag_addr  = request_tag;
      tag_wdata = {22'b0, request_state};
    end else if (grant_walk_read) begin
      tag_write = 1'b0;
      tag_addr  = index;
    end else if (grant_walk_zero) begin
      tag_addr  = index;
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
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid   <= 1'b0;
      walk_read_pending <= 1'b0;
      spurious_check    <= 1'b0;
      spurious          <= 1'b0;
    end else begin
      writeback_valid   <= grant_retire;
      walk_read_pending <= grant_walk_read;
      spurious_check    <= writeback_valid;
      spurious          <= spurious_check & ~tag_outstanding_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_retire)
      writeback_tag <= candidate;
  end

  always_ff @(posedge clk) begin
    if (writeback_valid)
      tag_outstanding_q <= tag_rdata[0];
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
  logic        header_enable;
  logic [7:0]  header_addr;
  logic [63:0] header_rdata;

  assign header_enable = header_write_valid | grant_walk_read;
  assign header_addr   = header_write_valid ? header_write_tag : index;

  rru_sram_hdr u_header_bank (
    .clk    (clk),
    .enable (header_enable),
    .write  (header_write_valid),
    .addr   (header_addr),
    .wdata  (header_write_data),
    .rdata  (header_rdata)
  );

  // ------------------------------------------------------------------------
  // Rebuild walk
  // ------------------------------------------------------------------------
  logic [7:0]  walk_state;
  logic        retire_idle;

  assign retire_idle = !candidate_valid && retire_wait == 2'd0 && !writeback_valid
                       && bitmap == '0;

  always_ff @(posedge clk) begin
    if (walk_read_pending) begin
      walk_state     <= tag_rdata[7:0];
      reissue_header <= header_rdata;
    end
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
        PHASE_WAIT: begin
          step  <= STEP_READ;
          index <= '0;
          if (!link_down && retire_idle)
            phase <= PHASE_WALK;
        end
        // A retrain stops the walk only between tags, so that every tag's
        // error response or reissue is either sent or left for the next walk.
        PHASE_WALK: begin
          if (link_down && step == STEP_READ) begin
            phase <= PHASE_WAIT;
          end else begin
            case (step)
              STEP_READ: begin
                if (grant_walk_read)
                  step <= STEP_DATA;
              end
              STEP_DATA: begin
                step <= STEP_EVAL;
              end
              STEP_EVAL: begin
                if (!walk_state[0])
                  step <= STEP_READ;
                else if (walk_state[1])
                  step <= STEP_REISSUE;
                else
                  step <= STEP_ZERO;
              end
              STEP_ZERO: begin
                if (grant_walk_zero)
                  step <= STEP_ERROR;
              end
              STEP_ERROR: begin
                if (error_ready)
                  step <= STEP_READ;
              end
              STEP_REISSUE: begin
                if (reissue_ready)
                  step <= STEP_READ;
              end
              default: begin
                step <= STEP_READ;
              end
            endcase
            if (step == STEP_EVAL && !walk_state[0]
                || step == STEP_ERROR && error_ready
                || step == STEP_REISSUE && reissue_ready) begin
              index <= index + 8'd1;
              if (index == 8'hFF)
                phase <= PHASE_OPEN;
            end
          end
        end
        PHASE_OPEN: begin
          if (link_down)
            phase <= PHASE_WAIT;
        end
        default: begin
          phase <= PHASE_WAIT;
        end
      endcase
    end
  end

  assign port_open     = (phase == PHASE_OPEN);
  assign error_valid   = (phase == PHASE_WALK) && (step == STEP_ERROR) && !error_ready;
  assign reissue_valid = (phase == PHASE_WALK) && (step == STEP_REISSUE) && !reissue_ready;
  assign error_tag     = index;
  assign error_cmd     = walk_state[7:2];

endmodule
