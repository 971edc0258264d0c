// ==========================================================================
// rru_top.sv -- top level: slices, ordering window, ring, partitions
// ==========================================================================

module rru_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         up0_req_valid,
  output logic         up0_req_ready,
  input  logic [255:0] up0_req_data,
  output logic         up0_rsp_valid,
  input  logic         up0_rsp_ready,
  output logic [255:0] up0_rsp_data,
  input  logic         up1_req_valid,
  output logic         up1_req_ready,
  input  logic [255:0] up1_req_data,
  output logic         up1_rsp_valid,
  input  logic         up1_rsp_ready,
  output logic [255:0] up1_rsp_data,
  input  logic         up2_req_valid,
  output logic         up2_req_ready,
  input  logic [255:0] up2_req_data,
  output logic         up2_rsp_valid,
  input  logic         up2_rsp_ready,
  output logic [255:0] up2_rsp_data,
  input  logic         up3_req_valid,
  output logic         up3_req_ready,
  input  logic [255:0] up3_req_data,
  output logic         up3_rsp_valid,
  input  logic         up3_rsp_ready,
  output logic [255:0] up3_rsp_data,
  input  logic         up4_req_valid,
  output logic         up4_req_ready,
  input  logic [255:0] up4_req_data,
  output logic         up4_rsp_valid,
  input  logic         up4_rsp_ready,
  output logic [255:0] up4_rsp_data,
  input  logic         up5_req_valid,
  output logic         up5_req_ready,
  input  logic [255:0] up5_req_data,
  output logic         up5_rsp_valid,
  input  logic         up5_rsp_ready,
  output logic [255:0] up5_rsp_data,
  input  logic         up6_req_valid,
  output logic         up6_req_ready,
  input  logic [255:0] up6_req_data,
  output logic         up6_rsp_valid,
  input  logic         up6_rsp_ready,
  output logic [255:0] up6_rsp_data,
  input  logic         up7_req_valid,
  output logic         up7_req_ready,
  input  logic [255:0] up7_req_data,
  output logic         up7_rsp_valid,
  input  logic         up7_rsp_ready,
  output logic [255:0] up7_rsp_data,

  input  logic         phy0_rx_clk,
  input  logic         phy0_rx_rst_n,
  input  logic         phy0_rx_valid,
  input  logic [255:0] phy0_rx_data,
  input  logic         phy0_tx_clk,
  input  logic         phy0_tx_rst_n,
  output logic         phy0_tx_valid,
  output logic [255:0] phy0_tx_data,
  input  logic         phy1_rx_clk,
  input  logic         phy1_rx_rst_n,
  input  logic         phy1_rx_valid,
  input  logic [255:0] phy1_rx_data,
  input  logic         phy1_tx_clk,
  input  logic         phy1_tx_rst_n,
  output logic         phy1_tx_valid,
  output logic [255:0] phy1_tx_data,
  input  logic         phy2_rx_clk,
  input  logic         phy2_rx_rst_n,
  input  logic         phy2_rx_valid,
  input  logic [255:0] phy2_rx_data,
  input  logic         phy2_tx_clk,
  input  logic         phy2_tx_rst_n,
  output logic         phy2_tx_valid,
  output logic [255:0] phy2_tx_data,
  input  logic         phy3_rx_clk,
  input  logic         phy3_rx_rst_n,
  input  logic         phy3_rx_valid,
  input  logic [255:0] phy3_rx_data,
  input  logic         phy3_tx_clk,
  input  logic         phy3_tx_rst_n,
  output logic         phy3_tx_valid,
  output logic [255:0] phy3_tx_data,
  input  logic         phy4_rx_clk,
  input  logic         phy4_rx_rst_n,
  input  logic         phy4_rx_valid,
  input  logic [255:0] phy4_rx_data,
  input  logic         phy4_tx_clk,
  input  logic         phy4_tx_rst_n,
  output logic         phy4_tx_valid,
  output logic [255:0] phy4_tx_data,
  input  logic         phy5_rx_clk,
  input  logic         phy5_rx_rst_n,
  input  logic         phy5_rx_valid,
  input  logic [255:0] phy5_rx_data,
  input  logic         phy5_tx_clk,
  input  logic         phy5_tx_rst_n,
  output logic         phy5_tx_valid,
  output logic [255:0] phy5_tx_data,
  input  logic         phy6_rx_clk,
  input  logic         phy6_rx_rst_n,
  input  logic         phy6_rx_valid,
  input  logic [255:0] phy6_rx_data,
  input  logic         phy6_tx_clk,
  input  logic         phy6_tx_rst_n,
  output logic         phy6_tx_valid,
  output logic [255:0] phy6_tx_data,
  input  logic         phy7_rx_clk,
  input  logic         phy7_rx_rst_n,
  input  logic         phy7_rx_valid,
  input  logic [255:0] phy7_rx_data,
  input  logic         phy7_tx_clk,
  input  logic         phy7_tx_rst_n,
  output logic         phy7_tx_valid,
  output logic [255:0] phy7_tx_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 0 and 1 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]  scan_out
);

  localparam int PORTS = 8;

  // ------------------------------------------------------------------------
  // Port groups as arrays
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]        up_req_valid;
  logic [PORTS-1:0]        up_req_ready;
  logic [PORTS-1:0][255:0] up_req_data;
  logic [PORTS-1:0]        up_rsp_valid;
  logic [PORTS-1:0]        up_rsp_ready;
  logic [PORTS-1:0][255:0] up_rsp_data;

  assign up_req_valid = {up7_req_valid, up6_req_valid, up5_req_valid, up4_req_valid,
                         up3_req_valid, up2_req_valid, up1_req_valid, up0_req_valid};
  assign up_req_data  = {up7_req_data, up6_req_data, up5_req_data, up4_req_data,
                         up3_req_data, up2_req_data, up1_req_data, up0_req_data};
  assign up_rsp_ready = {up7_rsp_ready, up6_rsp_ready, up5_rsp_ready, up4_rsp_ready,
                         up3_rsp_ready, up2_rsp_ready, up1_rsp_ready, up0_rsp_ready};

  assign up0_req_ready = up_req_ready[0];
  assign up1_req_ready = up_req_ready[1];
  assign up2_req_ready = up_req_ready[2];
  assign up3_req_ready = up_req_ready[3];
  assign up4_req_ready = up_req_ready[4];
  assign up5_req_ready = up_req_ready[5];
  assign up6_req_ready = up_req_ready[6];
  assign up7_req_ready = up_req_ready[7];

  assign up0_rsp_valid = up_rsp_valid[0];
  assign up1_rsp_valid = up_rsp_valid[1];
  assign up2_rsp_valid = up_rsp_valid[2];
  assign up3_rsp_valid = up_rsp_valid[3];
  assign up4_rsp_valid = up_rsp_valid[4];
  assign up5_rsp_valid = up_rsp_valid[5];
  assign up6_rsp_valid = up_rsp_valid[6];
  assign up7_rsp_valid = up_rsp_valid[7];

  assign up0_rsp_data = up_rsp_data[0];
  assign up1_rsp_data = up_rsp_data[1];
  assign up2_rsp_data = up_rsp_data[2];
  assign up3_rsp_data = up_rsp_data[3];
  assign up4_rsp_data = up_rsp_data[4];
  assign up5_rsp_data = up_rsp_data[5];
  assign up6_rsp_data = up_rsp_data[6];
  assign up7_rsp_data = up_rsp_data[7];

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  rru_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_sync_n)
  );

  rru_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_rst_sync_n)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  assign scan_out[1:0] = 2'b00;

  // ------------------------------------------------------------------------
  // Ring path and top registers
  // ------------------------------------------------------------------------
  logic [PORTS:0][15:0] ring_hop;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [15:0] access_rdata;
  logic        access_error;

  rru_ring_node u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync_n),
    .ring_in      (ring_in),
    .ring_out     (ring_hop[0]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  assign ring_out = ring_hop[PORTS];

  logic [PORTS-1:0]      overflow_event;
  logic [PORTS-1:0][1:0] tag_error_event;
  logic [PORTS-1:0]      spurious_event;
  logic [5:0]            window_count;

  rru_top_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .overflow_event  (overflow_event),
    .tag_error_event (tag_error_event),
    .spurious_event  (spurious_event),
    .window_count    (window_count)
  );

  // ------------------------------------------------------------------------
  // Ordering window
  // ------------------------------------------------------------------------
  logic [PORTS-1:0]       query_valid;
  logic [PORTS-1:0]       query_follows;
  logic [PORTS-1:0]       query_posted;
  logic [PORTS-1:0][15:0] query_fold;
  logic [PORTS-1:0][7:0]  query_tag;
  logic [PORTS-1:0][2:0]  query_kind;
  logic [PORTS-1:0][9:0]  query_slot;
  logic [PORTS-1:0]       result_pass;
  logic [PORTS-1:0]       window_error_valid;
  logic [PORTS-1:0]       window_error_ready;
  logic [7:0]             window_error_tag;
  logic [2:0]             window_error_kind;
  logic [PORTS-1:0]       window_posted_end;
  logic [PORTS-1:0]       window_reporting;

  logic [PORTS-1:0]       link_up_q;
  logic [PORTS-1:0]       link_retrain_q;
  logic [PORTS-1:0][9:0]  link_ack_ptr_q;
  logic [PORTS-1:0][9:0]  link_wr_ptr_q;

  rru_order_window u_window (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .query_valid   (query_valid),
    .query_follows (query_follows),
    .query_posted  (query_posted),
    .query_fold    (query_fold),
    .query_tag     (query_tag),
    .query_kind    (query_kind),
    .query_slot    (query_slot),
    .result_pass   (result_pass),
    .link_up       (link_up_q),
    .link_retrain  (link_retrain_q),
    .link_ack_ptr  (link_ack_ptr_q),
    .link_wr_ptr   (link_wr_ptr_q),
    .error_valid   (window_error_valid),
    .error_ready   (window_error_ready),
    .error_tag     (window_error_tag),
    .error_kind    (window_error_kind),
    .posted_end    (window_posted_end),
    .reporting     (window_reporting),
    .count         (window_count)
  );

  // ------------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------------
  logic [PORTS-1:0][1:0]   link_req_valid;
  logic [PORTS-1:0][255:0] link_req_data;
  logic [PORTS-1:0]        link_req_ready;
  logic [PORTS-1:0][1:0]   link_rsp_valid;
  logic [PORTS-1:0][255:0] link_rsp_data;
  logic [PORTS-1:0]        link_rsp_stop;
  logic [PORTS-1:0]        link_up;
  logic [PORTS-1:0]        link_retrain;
  logic [PORTS-1:0][9:0]   link_ack_ptr;
  logic [PORTS-1:0][9:0]   link_wr_ptr;

  for (genvar n = 0; n < PORTS; n++) begin : g_slice

    // Boundary registers of the link status
    always_ff @(posedge core_clk) begin
      link_up_q[n]      <= link_up[n];
      link_retrain_q[n] <= link_retrain[n];
      link_ack_ptr_q[n] <= link_ack_ptr[n];
      link_wr_ptr_q[n]  <= link_wr_ptr[n];
    end

    // Slice nets
    logic            ingress_ready;
    logic            ingress_idle;
    logic            ingress_settled;
    logic            port_release;
    logic            rsp_valid;
    logic            port_open;
    logic [7:0]      lookup_tag;
    logic            lookup_pending;
    logic            push_valid;
    logic [7:0]      push_tag;
    logic [11:0]     push_state;
    logic [1:0]      push_space;
    logic            order_read;
    logic            order_write;
    logic [7:0]      order_tag;
    logic            header_write_valid;
    logic [7:0]      header_write_tag;
    logic [63:0]     header_write_data;
    logic            reissue_ready;
    logic            reissue_load;
    logic [63:0]     reissue_header;
    logic [1:0]      set_valid;
    logic [1:0][7:0] set_tag;
    logic            walk_error_valid;
    logic            walk_error_ready;
    logic [7:0]      walk_error_tag;
    logic [5:0]      walk_error_cmd;
    logic            walk_error_posted;
    logic            posted_left;
    logic            window_error_pending;

    // Each slice has its own copy of the core reset synchronizer, placed
    // with the slice, so that its reset tree stays local.
    logic slice_rst_n;

    rru_reset_sync u_reset_sync (
      .clk         (core_clk),
      .rst_n_async (core_rst_n),
      .test_mode   (test_mode),
      .rst_n_sync  (slice_rst_n)
    );

    // The port outputs come from registers that reset synchronously, so
    // both are low from the first clock edge in reset. The fabric is reset
    // with the core, so a beat taken at that edge is lost with it.
    assign up_req_ready[n] = ingress_ready;
    assign up_rsp_valid[n] = rsp_valid;

    rru_ingress #(.PORT(n)) u_ingress (
      .clk                (core_clk),
      .rst_n              (slice_rst_n),
      .up_req_valid       (up_req_valid[n]),
      .up_req_ready       (ingress_ready),
      .up_req_data        (up_req_data[n]),
      .link_req_valid     (link_req_valid[n]),
      .link_req_data      (link_req_data[n]),
      .link_req_ready     (link_req_ready[n]),
      .link_retrain       (link_retrain_q[n]),
      .port_release       (port_release),
      .port_open          (port_open),
      .settled            (ingress_settled),
      .idle               (ingress_idle),
      .lookup_tag         (lookup_tag),
      .lookup_pending     (lookup_pending),
      .push_valid         (push_valid),
      .push_tag           (push_tag),
      .push_state         (push_state),
      .push_space         (push_space),
      .header_write_valid (header_write_valid),
      .header_write_tag   (header_write_tag),
      .header_write_data  (header_write_data),
      .reissue_load       (reissue_load),
      .reissue_header     (reissue_header),
      .reissue_ready      (reissue_ready),
      .order_read         (order_read),
      .order_write        (order_write),
      .order_tag          (order_tag),
      .query_valid        (query_valid[n]),
      .query_follows      (query_follows[n]),
      .query_posted       (query_posted[n]),
      .query_fold         (query_fold[n]),
      .query_tag          (query_tag[n]),
      .query_kind         (query_kind[n]),
      .query_slot         (query_slot[n]),
      .result_pass        (result_pass[n]),
      .posted_end         ({posted_left, window_posted_end[n]}),
      .report_pending     ({window_error_pending, window_reporting[n]}),
      .tag_error          (tag_error_event[n])
    );

    rru_tag_pipe u_tag_pipe (
      .clk                (core_clk),
      .rst_n              (slice_rst_n),
      .link_up            (link_up_q[n]),
      .link_retrain       (link_retrain_q[n]),
      .ingress_settled    (ingress_settled),
      .ingress_idle       (ingress_idle),
      .port_release       (port_release),
      .port_open          (port_open),
      .set_valid          (set_valid),
      .set_tag            (set_tag),
      .lookup_tag         (lookup_tag),
      .lookup_pending     (lookup_pending),
      .push_valid         (push_valid),
      .push_tag           (push_tag),
      .push_state         (push_state),
      .push_space         (push_space),
      .order_read         (order_read),
      .order_write        (order_write),
      .order_tag          (order_tag),
      .header_write_valid (header_write_valid),
      .header_write_tag   (header_write_tag),
      .header_write_data  (header_write_data),
      .reissue_ready      (reissue_ready),
      .reissue_load       (reissue_load),
      .reissue_header     (reissue_header),
      .error_valid        (walk_error_valid),
      .error_ready        (walk_error_ready),
      .error_tag          (walk_error_tag),
      .error_cmd          (walk_error_cmd),
      .error_posted       (walk_error_posted),
      .spurious           (spurious_event[n])
    );

    rru_egress #(.PORT(n)) u_egress (
      .clk                  (core_clk),
      .rst_n                (slice_rst_n),
      .link_rsp_valid       (link_rsp_valid[n]),
      .link_rsp_data        (link_rsp_data[n]),
      .link_rsp_stop        (link_rsp_stop[n]),
      .link_retrain         (link_retrain_q[n]),
      .up_rsp_valid         (rsp_valid),
      .up_rsp_ready         (up_rsp_ready[n]),
      .up_rsp_data          (up_rsp_data[n]),
      .set_valid            (set_valid),
      .set_tag              (set_tag),
      .walk_error_valid     (walk_error_valid),
      .walk_error_ready     (walk_error_ready),
      .walk_error_tag       (walk_error_tag),
      .walk_error_cmd       (walk_error_cmd),
      .walk_error_posted    (walk_error_posted),
      .window_error_valid   (window_error_valid[n]),
      .window_error_ready   (window_error_ready[n]),
      .window_error_tag     (window_error_tag),
      .window_error_kind    (window_error_kind),
      .posted_left          (posted_left),
      .window_error_pending (window_error_pending),
      .overflow             (overflow_event[n])
    );
  end

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------
  // Written out one by one rather than in a generate loop, because each
  // link's PHY ports are separate named ports of the top (phyN_*), and the
  // floorplan, constraints and sign-off name the hardened instances
  // u_link0 to u_link7.
  rru_link u_link0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy0_rx_clk),
    .rx_rst_n     (phy0_rx_rst_n),
    .rx_valid     (phy0_rx_valid),
    .rx_data      (phy0_rx_data),
    .tx_clk       (phy0_tx_clk),
    .tx_rst_n     (phy0_tx_rst_n),
    .tx_valid     (phy0_tx_valid),
    .tx_data      (phy0_tx_data),
    .req_valid    (link_req_valid[0]),
    .req_data     (link_req_data[0]),
    .req_ready    (link_req_ready[0]),
    .rsp_valid    (link_rsp_valid[0]),
    .rsp_data     (link_rsp_data[0]),
    .rsp_stop     (link_rsp_stop[0]),
    .link_up      (link_up[0]),
    .link_retrain (link_retrain[0]),
    .link_wr_ptr  (link_wr_ptr[0]),
    .link_ack_ptr (link_ack_ptr[0]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[0]),
    .ring_out     (ring_hop[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:2]),
    .scan_out     (scan_out[5:2])
  );

  rru_link u_link1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy1_rx_clk),
    .rx_rst_n     (phy1_rx_rst_n),
    .rx_valid     (phy1_rx_valid),
    .rx_data      (phy1_rx_data),
    .tx_clk       (phy1_tx_clk),
    .tx_rst_n     (phy1_tx_rst_n),
    .tx_valid     (phy1_tx_valid),
    .tx_data      (phy1_tx_data),
    .req_valid    (link_req_valid[1]),
    .req_data     (link_req_data[1]),
    .req_ready    (link_req_ready[1]),
    .rsp_valid    (link_rsp_valid[1]),
    .rsp_data     (link_rsp_data[1]),
    .rsp_stop     (link_rsp_stop[1]),
    .link_up      (link_up[1]),
    .link_retrain (link_retrain[1]),
    .link_wr_ptr  (link_wr_ptr[1]),
    .link_ack_ptr (link_ack_ptr[1]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[1]),
    .ring_out     (ring_hop[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9:6]),
    .scan_out     (scan_out[9:6])
  );

  rru_link u_link2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy2_rx_clk),
    .rx_rst_n     (phy2_rx_rst_n),
    .rx_valid     (phy2_rx_valid),
    .rx_data      (phy2_rx_data),
    .tx_clk       (phy2_tx_clk),
    .tx_rst_n     (phy2_tx_rst_n),
    .tx_valid     (phy2_tx_valid),
    .tx_data      (phy2_tx_data),
    .req_valid    (link_req_valid[2]),
    .req_data     (link_req_data[2]),
    .req_ready    (link_req_ready[2]),
    .rsp_valid    (link_rsp_valid[2]),
    .rsp_data     (link_rsp_data[2]),
    .rsp_stop     (link_rsp_stop[2]),
    .link_up      (link_up[2]),
    .link_retrain (link_retrain[2]),
    .link_wr_ptr  (link_wr_ptr[2]),
    .link_ack_ptr (link_ack_ptr[2]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[2]),
    .ring_out     (ring_hop[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[13:10]),
    .scan_out     (scan_out[13:10])
  );

  rru_link u_link3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy3_rx_clk),
    .rx_rst_n     (phy3_rx_rst_n),
    .rx_valid     (phy3_rx_valid),
    .rx_data      (phy3_rx_data),
    .tx_clk       (phy3_tx_clk),
    .tx_rst_n     (phy3_tx_rst_n),
    .tx_valid     (phy3_tx_valid),
    .tx_data      (phy3_tx_data),
    .req_valid    (link_req_valid[3]),
    .req_data     (link_req_data[3]),
    .req_ready    (link_req_ready[3]),
    .rsp_valid    (link_rsp_valid[3]),
    .rsp_data     (link_rsp_data[3]),
    .rsp_stop     (link_rsp_stop[3]),
    .link_up      (link_up[3]),
    .link_retrain (link_retrain[3]),
    .link_wr_ptr  (link_wr_ptr[3]),
    .link_ack_ptr (link_ack_ptr[3]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[3]),
    .ring_out     (ring_hop[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[17:14]),
    .scan_out     (scan_out[17:14])
  );

  rru_link u_link4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy4_rx_clk),
    .rx_rst_n     (phy4_rx_rst_n),
    .rx_valid     (phy4_rx_valid),
    .rx_data      (phy4_rx_data),
    .tx_clk       (phy4_tx_clk),
    .tx_rst_n     (phy4_tx_rst_n),
    .tx_valid     (phy4_tx_valid),
    .tx_data      (phy4_tx_data),
    .req_valid    (link_req_valid[4]),
    .req_data     (link_req_data[4]),
    .req_ready    (link_req_ready[4]),
    .rsp_valid    (link_rsp_valid[4]),
    .rsp_data     (link_rsp_data[4]),
    .rsp_stop     (link_rsp_stop[4]),
    .link_up      (link_up[4]),
    .link_retrain (link_retrain[4]),
    .link_wr_ptr  (link_wr_ptr[4]),
    .link_ack_ptr (link_ack_ptr[4]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[4]),
    .ring_out     (ring_hop[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[21:18]),
    .scan_out     (scan_out[21:18])
  );

  rru_link u_link5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy5_rx_clk),
    .rx_rst_n     (phy5_rx_rst_n),
    .rx_valid     (phy5_rx_valid),
    .rx_data      (phy5_rx_data),
    .tx_clk       (phy5_tx_clk),
    .tx_rst_n     (phy5_tx_rst_n),
    .tx_valid     (phy5_tx_valid),
    .tx_data      (phy5_tx_data),
    .req_valid    (link_req_valid[5]),
    .req_data     (link_req_data[5]),
    .req_ready    (link_req_ready[5]),
    .rsp_valid    (link_rsp_valid[5]),
    .rsp_data     (link_rsp_data[5]),
    .rsp_stop     (link_rsp_stop[5]),
    .link_up      (link_up[5]),
    .link_retrain (link_retrain[5]),
    .link_wr_ptr  (link_wr_ptr[5]),
    .link_ack_ptr (link_ack_ptr[5]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[5]),
    .ring_out     (ring_hop[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[25:22]),
    .scan_out     (scan_out[25:22])
  );

  rru_link u_link6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy6_rx_clk),
    .rx_rst_n     (phy6_rx_rst_n),
    .rx_valid     (phy6_rx_valid),
    .rx_data      (phy6_rx_data),
    .tx_clk       (phy6_tx_clk),
    .tx_rst_n     (phy6_tx_rst_n),
    .tx_valid     (phy6_tx_valid),
    .tx_data      (phy6_tx_data),
    .req_valid    (link_req_valid[6]),
    .req_data     (link_req_data[6]),
    .req_ready    (link_req_ready[6]),
    .rsp_valid    (link_rsp_valid[6]),
    .rsp_data     (link_rsp_data[6]),
    .rsp_stop     (link_rsp_stop[6]),
    .link_up      (link_up[6]),
    .link_retrain (link_retrain[6]),
    .link_wr_ptr  (link_wr_ptr[6]),
    .link_ack_ptr (link_ack_ptr[6]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[6]),
    .ring_out     (ring_hop[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[29:26]),
    .scan_out     (scan_out[29:26])
  );

  rru_link u_link7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (phy7_rx_clk),
    .rx_rst_n     (phy7_rx_rst_n),
    .rx_valid     (phy7_rx_valid),
    .rx_data      (phy7_rx_data),
    .tx_clk       (phy7_tx_clk),
    .tx_rst_n     (phy7_tx_rst_n),
    .tx_valid     (phy7_tx_valid),
    .tx_data      (phy7_tx_data),
    .req_valid    (link_req_valid[7]),
    .req_data     (link_req_data[7]),
    .req_ready    (link_req_ready[7]),
    .rsp_valid    (link_rsp_valid[7]),
    .rsp_data     (link_rsp_data[7]),
    .rsp_stop     (link_rsp_stop[7]),
    .link_up      (link_up[7]),
    .link_retrain (link_retrain[7]),
    .link_wr_ptr  (link_wr_ptr[7]),
    .link_ack_ptr (link_ack_ptr[7]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_hop[7]),
    .ring_out     (ring_hop[8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[33:30]),
    .scan_out     (scan_out[33:30])
  );

endmodule
