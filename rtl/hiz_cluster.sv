module hiz_cluster
  import hiz_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3:0]               quad_in_valid,
  output logic                     quad_in_ready,
  input  logic [4*QUAD_W-1:0]      quad_in_data,

  output logic [3:0]               result_valid,
  output logic [4*RESULT_W-1:0]    result_data,

  output logic [3:0]               amb_valid,
  output logic [4*QUAD_W-1:0]      amb_data,
  input  logic [3:0]               amb_credit,

  input  logic                     cpl_valid,
  input  logic [CPL_W-1:0]         cpl_data,

  output logic                     l2_req_valid,
  input  logic                     l2_req_ready,
  output logic [L2_W-1:0]          l2_req_data,
  input  logic                     l2_fill_valid,
  output logic                     l2_fill_ready,
  input  logic [L2_W-1:0]          l2_fill_data,

  input  logic                     s_axi_aclk,
  input  logic                     s_axi_aresetn,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_W-1:0]    s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_W-1:0]    s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic                  gclk;
  logic                  core_rst_n;
  logic [SLICES-1:0]     slice_rst_n;
  logic                  root_enable;
  logic [SLICES-1:0]     slice_enable;
  logic [SLICES-1:0]     slice_tick;
  logic [SLICES-1:0]     slice_hold_idle;
  logic                  clears_done;

  // slice ports
  logic [SLICES-1:0]     slice_quad_ready;
  logic [SLICES-1:0]     slice_result_valid;
  logic [RESULT_W-1:0]   slice_result_data [SLICES];
  logic [SLICES-1:0]     slice_amb_valid;
  logic [QUAD_W-1:0]     slice_amb_data [SLICES];
  logic [SLICES-1:0]     slice_req_valid;
  logic [BS_REQ_W-1:0]   slice_req_data [SLICES];
  logic [SLICES-1:0]     slice_req_ready;
  logic [SLICES-1:0]     slice_fill_valid;
  logic [BS_FILL_W-1:0]  slice_fill_data [SLICES];
  logic [SLICES-1:0]     slice_status_busy;
  logic [SLICES-1:0]     slice_status_error;
  logic [SLICE_CHAINS-1:0] slice_scan_out [SLICES];
  logic [SLICES-1:0]     busy_capture;
  logic [SLICES-1:0]     error_capture;

  // crossbar
  logic [SLICES-1:0]     xbar_valid;
  logic [QUAD_W-1:0]     xbar_data [SLICES];
  logic [SLICES-1:0]     send_next;
  logic [SLICES-1:0]     xbar_bank;
  logic [3:0]            i0_valid;
  logic [3:0]            i0_bank;
  logic [SLICES-1:0]     quad_waiting;
  logic [SLICES-1:0]     ready_seen;
  logic                  port_capture;

  // completions and credits
  logic                  cpl_in_valid;
  cpl_t                  cpl_in_data;
  logic [3:0]            credit_in;
  logic [SLICES-1:0]     route_next;
  logic [SLICES-1:0]     route_valid;
  logic [CPL_W-1:0]      route_data [SLICES];
  logic [SLICES-1:0]     rmw_idle;
  logic [SLICES-1:0]     credit_next;
  logic [SLICES-1:0]     credit_valid;
  logic [SLICES-1:0]     credit_dropped;
  logic [SLICES-1:0]     result_capture_valid;
  result_t               result_capture_data [SLICES];
  logic [SLICES-1:0]     amb_capture_valid;
  logic [SLICES-1:0]     result_leaving;
  logic                  outputs_busy;

  // backing store and L2
  logic [SLICES-1:0]     fill_next;
  logic                  push_valid;
  logic [115:0]          push_data;
  logic                  push_read;
  logic                  push_ready;
  logic                  fill_valid;
  logic [115:0]          fill_data;
  logic                  fill_take;
  logic                  fill_error;
  logic                  store_walk_start;
  logic                  store_walk_done;
  logic                  store_clear_done;
  logic [SLICES-1:0]     miss_captured;
  logic                  store_busy;
  logic                  store_idle;
  logic                  l2_busy;
  logic                  l2_reads_idle;

  // registers
  logic                  request_toggle;
  logic                  request_write;
  logic [AXI_ADDR_W-1:2] request_addr;
  logic [31:0]           request_wdata;
  logic [3:0]            request_wstrb;
  logic                  acknowledge_toggle;
  logic [31:0]           core_rdata;
  logic                  axi_pending;
  logic                  gating_disable;
  logic [31:0]           l2_base;
  logic                  flush_request;
  logic                  cfg_flush_request;
  logic                  cfg_flush_grant;
  logic [SLICES-1:0]     cfg_next;
  logic [SLICES-1:0]     cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr [SLICES];
  logic [31:0]           cfg_data [SLICES];
  logic                  flush_busy;
  logic                  flush_done;
  logic [1:0]            bank_busy;
  logic                  bank_empty;
  logic                  quiet;
  logic                  idle;
  logic                  top_busy;
  logic                  port_activity;
  logic [SLICES-1:0]     deliver_next;
  logic [SLICES-1:0]     deliver_now;

  // resets and root gate
  hiz_reset_reg u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  hiz_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .clk_out (gclk)
  );

  // input registers
  hiz_top_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .cpl_valid    (cpl_valid),
    .cpl_data     (cpl_data),
    .amb_credit   (amb_credit),
    .cpl_in_valid (cpl_in_valid),
    .cpl_in_data  (cpl_in_data),
    .credit_in    (credit_in)
  );

  hiz_top_crossbar u_crossbar (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .root_tick        (root_enable),
    .accept_enable    (clears_done && !flush_busy),
    .quad_in_valid    (quad_in_valid),
    .quad_in_ready    (quad_in_ready),
    .quad_in_data     (quad_in_data),
    .slice_quad_ready (slice_quad_ready),
    .xbar_valid       (xbar_valid),
    .xbar_data        (xbar_data),
    .xbar_bank        (xbar_bank),
    .send_next        (send_next),
    .i0_valid         (i0_valid),
    .i0_bank          (i0_bank),
    .quad_waiting     (quad_waiting),
    .ready_seen       (ready_seen),
    .port_capture     (port_capture)
  );

  hiz_top_cpl_router u_cpl_router (
    .gclk         (gclk),
    .core_rst_n   (core_rst_n),
    .cpl_in_valid (cpl_in_valid),
    .cpl_in_data  (cpl_in_data),
    .amb_captured (amb_capture_valid),
    .cpl_dropped  (error_capture),
    .route_next   (route_next),
    .cpl_valid    (route_valid),
    .cpl_data     (route_data),
    .rmw_idle     (rmw_idle)
  );

  hiz_top_outputs u_outputs (
    .gclk                (gclk),
    .core_rst_n          (core_rst_n),
    .slice_tick          (slice_tick),
    .slice_result_valid  (slice_result_valid),
    .slice_result_data   (slice_result_data),
    .slice_amb_valid     (slice_amb_valid),
    .slice_amb_data      (slice_amb_data),
    .credit_in           (credit_in),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .amb_valid           (amb_valid),
    .amb_data            (amb_data),
    .credit_next         (credit_next),
    .credit_valid        (credit_valid),
    .credit_dropped      (credit_dropped),
    .result_capture_valid (result_capture_valid),
    .result_capture_data (result_capture_data),
    .amb_capture_valid   (amb_capture_valid),
    .result_leaving      (result_leaving),
    .busy                (outputs_busy)
  );

  hiz_top_bank_busy u_bank_busy (
    .gclk           (gclk),
    .core_rst_n     (core_rst_n),
    .i0_valid       (i0_valid),
    .i0_bank        (i0_bank),
    .send           (xbar_valid),
    .send_bank      (xbar_bank),
    .result_leaving (result_leaving),
    .bank_busy      (bank_busy),
    .empty          (bank_empty)
  );

  hiz_top_backing u_backing (
    .gclk            (gclk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .slice_tick      (slice_tick),
    .slice_req_valid (slice_req_valid),
    .slice_req_data  (slice_req_data),
    .slice_req_ready (slice_req_ready),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_data (slice_fill_data),
    .fill_next       (fill_next),
    .l2_base         (l2_base),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_read       (push_read),
    .push_ready      (push_ready),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_take       (fill_take),
    .flush_start     (store_walk_start),
    .flush_done      (store_walk_done),
    .clear_done      (store_clear_done),
    .miss_captured   (miss_captured),
    .busy            (store_busy),
    .idle            (store_idle)
  );

  hiz_top_l2 u_l2 (
    .clk           (clk),
    .gclk          (gclk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .root_tick     (root_enable),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_read     (push_read),
    .push_ready    (push_ready),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_take     (fill_take),
    .fill_error    (fill_error),
    .busy          (l2_busy),
    .reads_idle    (l2_reads_idle)
  );

  hiz_top_axi_slave u_axi_slave (
    .aclk               (s_axi_aclk),
    .aresetn            (s_axi_aresetn),
    .core_reset         (!rst_n || !core_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .core_rdata         (core_rdata)
  );

  hiz_top_regfile u_regfile (
    .gclk               (gclk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .core_rdata         (core_rdata),
    .axi_pending        (axi_pending),
    .gating_disable     (gating_disable),
    .l2_base            (l2_base),
    .flush_request      (flush_request),
    .cfg_flush_request  (cfg_flush_request),
    .cfg_flush_grant    (cfg_flush_grant),
    .cfg_next           (cfg_next),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .flush_done         (flush_done),
    .flush_busy         (flush_busy),
    .clears_done        (clears_done),
    .idle               (idle),
    .bank_busy          (bank_busy),
    .cpl_error          (error_capture),
    .fill_error         (fill_error),
    .credit_error       (credit_dropped),
    .result_captured    (result_capture_valid),
    .result_data        (result_capture_data),
    .miss_captured      (miss_captured)
  );

  hiz_top_flush u_flush (
    .gclk              (gclk),
    .core_rst_n        (core_rst_n),
    .flush_request     (flush_request),
    .quiet             (quiet),
    .cfg_flush_grant   (cfg_flush_grant),
    .store_walk_done   (store_walk_done),
    .l2_idle           (!l2_req_valid),
    .cfg_flush_request (cfg_flush_request),
    .store_walk_start  (store_walk_start),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done)
  );

  // slice status, captured near each slice
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      busy_capture <= '0;
      error_capture <= '0;
      clears_done <= 1'b0;
    end else begin
      busy_capture <= slice_status_busy;
      error_capture <= slice_status_error & slice_tick;
      clears_done <= store_clear_done && (&ready_seen);
    end
  end

  // cluster activity
  always_comb begin
    deliver_next = send_next | route_next | credit_next | fill_next | cfg_next;
    deliver_now = xbar_valid | route_valid | credit_valid | slice_fill_valid | cfg_valid;
    port_activity = port_capture || cpl_valid || (l2_fill_valid && l2_fill_ready) || (|amb_credit);
    top_busy = (|i0_valid) || cpl_in_valid || (|credit_in) || outputs_busy || store_busy || l2_busy
            || axi_pending || flush_busy || (|deliver_now);
    quiet = !(|i0_valid) && !(|xbar_valid) && !(|busy_capture) && (&slice_hold_idle) && (&rmw_idle)
         && store_idle && !(|deliver_now) && bank_empty && !cpl_in_valid && !(|credit_in) && !outputs_busy;
    idle = quiet && !l2_busy && l2_reads_idle && !flush_busy && clears_done;
  end

  hiz_top_gate_ctrl u_gate_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .clears_done     (clears_done),
    .gating_disable  (gating_disable),
    .port_activity   (port_activity),
    .top_busy        (top_busy),
    .quad_waiting    (quad_waiting),
    .slice_busy      (busy_capture),
    .deliver_next    (deliver_next),
    .deliver_now     (deliver_now),
    .root_enable     (root_enable),
    .slice_enable    (slice_enable),
    .slice_tick      (slice_tick),
    .slice_hold_idle (slice_hold_idle)
  );

  // partitions, west to east
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    hiz_reset_reg u_slice_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .rst_n_out (slice_rst_n[s])
    );
  end

  hiz_slice u_slice0 (
    .clk          (gclk),
    .clk_enable   (slice_enable[0]),
    .rst_n        (slice_rst_n[0]),
    .quad_valid   (xbar_valid[0]),
    .quad_ready   (slice_quad_ready[0]),
    .quad_data    (xbar_data[0]),
    .result_valid (slice_result_valid[0]),
    .result_data  (slice_result_data[0]),
    .amb_valid    (slice_amb_valid[0]),
    .amb_data     (slice_amb_data[0]),
    .amb_credit   (credit_valid[0]),
    .cpl_valid    (route_valid[0]),
    .cpl_data     (route_data[0]),
    .bs_req_valid (slice_req_valid[0]),
    .bs_req_ready (slice_req_ready[0]),
    .bs_req_data  (slice_req_data[0]),
    .bs_fill_valid (slice_fill_valid[0]),
    .bs_fill_data (slice_fill_data[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_data     (cfg_data[0]),
    .status_busy  (slice_status_busy[0]),
    .status_error (slice_status_error[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[0])
  );

  hiz_slice u_slice1 (
    .clk          (gclk),
    .clk_enable   (slice_enable[1]),
    .rst_n        (slice_rst_n[1]),
    .quad_valid   (xbar_valid[1]),
    .quad_ready   (slice_quad_ready[1]),
    .quad_data    (xbar_data[1]),
    .result_valid (slice_result_valid[1]),
    .result_data  (slice_result_data[1]),
    .amb_valid    (slice_amb_valid[1]),
    .amb_data     (slice_amb_data[1]),
    .amb_credit   (credit_valid[1]),
    .cpl_valid    (route_valid[1]),
    .cpl_data     (route_data[1]),
    .bs_req_valid (slice_req_valid[1]),
    .bs_req_ready (slice_req_ready[1]),
    .bs_req_data  (slice_req_data[1]),
    .bs_fill_valid (slice_fill_valid[1]),
    .bs_fill_data (slice_fill_data[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_data     (cfg_data[1]),
    .status_busy  (slice_status_busy[1]),
    .status_error (slice_status_error[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[1])
  );

  hiz_slice u_slice2 (
    .clk          (gclk),
    .clk_enable   (slice_enable[2]),
    .rst_n        (slice_rst_n[2]),
    .quad_valid   (xbar_valid[2]),
    .quad_ready   (slice_quad_ready[2]),
    .quad_data    (xbar_data[2]),
    .result_valid (slice_result_valid[2]),
    .result_data  (slice_result_data[2]),
    .amb_valid    (slice_amb_valid[2]),
    .amb_data     (slice_amb_data[2]),
    .amb_credit   (credit_valid[2]),
    .cpl_valid    (route_valid[2]),
    .cpl_data     (route_data[2]),
    .bs_req_valid (slice_req_valid[2]),
    .bs_req_ready (slice_req_ready[2]),
    .bs_req_data  (slice_req_data[2]),
    .bs_fill_valid (slice_fill_valid[2]),
    .bs_fill_data (slice_fill_data[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_data     (cfg_data[2]),
    .status_busy  (slice_status_busy[2]),
    .status_error (slice_status_error[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[2])
  );

  hiz_slice u_slice3 (
    .clk          (gclk),
    .clk_enable   (slice_enable[3]),
    .rst_n        (slice_rst_n[3]),
    .quad_valid   (xbar_valid[3]),
    .quad_ready   (slice_quad_ready[3]),
    .quad_data    (xbar_data[3]),
    .result_valid (slice_result_valid[3]),
    .result_data  (slice_result_data[3]),
    .amb_valid    (slice_amb_valid[3]),
    .amb_data     (slice_amb_data[3]),
    .amb_credit   (credit_valid[3]),
    .cpl_valid    (route_valid[3]),
    .cpl_data     (route_data[3]),
    .bs_req_valid (slice_req_valid[3]),
    .bs_req_ready (slice_req_ready[3]),
    .bs_req_data  (slice_req_data[3]),
    .bs_fill_valid (slice_fill_valid[3]),
    .bs_fill_data (slice_fill_data[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_data     (cfg_data[3]),
    .status_busy  (slice_status_busy[3]),
    .status_error (slice_status_error[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out[3])
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
