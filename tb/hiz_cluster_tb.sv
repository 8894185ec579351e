module hiz_cluster_tb;
  import hiz_pkg::*;
  import hiz_ref_pkg::*;
  import hiz_scoreboard_pkg::*;
  import hiz_traffic_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLE_LIMIT = 60000;

  logic                  clk;
  logic                  s_axi_aclk;
  logic                  rst_n;
  logic                  s_axi_aresetn;

  logic [3:0]            quad_in_valid;
  logic                  quad_in_ready;
  logic [4*QUAD_W-1:0]   quad_in_data;
  logic [3:0]            result_valid;
  logic [4*RESULT_W-1:0] result_data;
  logic [3:0]            amb_valid;
  logic [4*QUAD_W-1:0]   amb_data;
  logic [3:0]            amb_credit;
  logic                  cpl_valid;
  logic [CPL_W-1:0]      cpl_data;
  logic                  l2_req_valid;
  logic                  l2_req_ready;
  logic [L2_W-1:0]       l2_req_data;
  logic                  l2_fill_valid;
  logic                  l2_fill_ready;
  logic [L2_W-1:0]       l2_fill_data;

  logic                  s_axi_awvalid;
  logic                  s_axi_awready;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr;
  logic                  s_axi_wvalid;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata;
  logic [3:0]            s_axi_wstrb;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid;
  logic                  s_axi_arready;
  logic [AXI_ADDR_W-1:0] s_axi_araddr;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;

  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hiz_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_in_valid (quad_in_valid),
    .quad_in_ready (quad_in_ready),
    .quad_in_data  (quad_in_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .amb_valid     (amb_valid),
    .amb_data      (amb_data),
    .amb_credit    (amb_credit),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  hiz_quad_driver u_quads (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_in_valid (quad_in_valid),
    .quad_in_ready (quad_in_ready),
    .quad_in_data  (quad_in_data)
  );

  hiz_shader_monitor u_shader (
    .clk          (clk),
    .enable       (rst_n),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  hiz_rmw_model u_rmw (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .amb_valid  (amb_valid),
    .amb_data   (amb_data),
    .amb_credit (amb_credit),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data)
  );

  hiz_l2_model u_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (1'b1),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data)
  );

  hiz_axi_master u_axi (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  hiz_traffic traffic;

  // results of accesses started in the background (forked processes copy automatic variables)
  bit side_write_done;
  bit side_read_done;
  logic [31:0] side_data;
  logic [1:0]  side_resp;
  logic [1:0]  side_write_resp;
  bit          stream_on = 1'b0;
  string      test_name;
  bit         running = 1'b0;
  bit         idle_reported = 1'b0;
  int         high_ps;
  int         low_ps;
  logic [31:0] ctrl_value;
  longint unsigned macro_at_ready;
  int         ready_clocks;

  // clocks: s_axi_aclk rises with every other rise of clk
  task automatic clock_loop();
    bit phase;
    phase = 1'b0;
    while (running) begin
      #(low_ps * 1ps);
      clk = 1'b1;
      phase = !phase;
      s_axi_aclk = phase;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    board.cycle++;
  end

  // watchdog, counted from the start of each run
  longint run_start = 0;
  always @(posedge clk) begin
    if (board.cycle - run_start > CYCLE_LIMIT) begin
      $display("BENCH FAIL: watchdog at cycle %0d in %s", board.cycle, test_name);
      running = 1'b0;
      $finish;
    end
  end

  // port rules around a core reset (edge R samples rst_n low first)
  int reset_edges = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2 && (quad_in_ready || l2_fill_ready)) begin
        board.error($sformatf("ready high %0d clocks into a core reset", reset_edges - 1));
      end
      if (reset_edges >= 3 && (result_valid != '0 || amb_valid != '0 || l2_req_valid)) begin
        board.error($sformatf("output valid %0d clocks into a core reset", reset_edges - 1));
      end
    end else begin
      reset_edges = 0;
    end
  end

  // l2_fill_ready may be low only from edge R to edge H + 1
  int     edges_since_reset = 0;
  int     clocks_since_fill = 1000;
  longint fills_taken = 0;
  longint fill_ready_faults = 0;
  longint requests_held = 0;
  longint fills_past_request = 0;
  always @(posedge clk) begin
    if (!l2_fill_ready && edges_since_reset > 2) begin
      fill_ready_faults++;
      if (fill_ready_faults <= 4) begin
        board.error((clocks_since_fill > 100) ? "l2_fill_ready low outside a core reset with no fill taken lately"
                    : $sformatf("l2_fill_ready low %0d clocks after a fill was taken", clocks_since_fill));
      end
    end
    if (l2_fill_valid && l2_fill_ready && rst_n) begin
      clocks_since_fill = 1;
      fills_taken++;
      fills_past_request += l2_req_valid && !l2_req_ready;
    end else if (clocks_since_fill < 1000) begin
      clocks_since_fill++;
    end
    requests_held += l2_req_valid && !l2_req_ready && l2_fill_valid;
    edges_since_reset = rst_n ? edges_since_reset + 1 : 0;
  end

  // ambiguous quads and credits at the east port, by the cycle at which they are sampled
  bit     east_log = 1'b0;
  longint amb_log[4][$];
  longint credit_log[4][$];
  always @(posedge clk) begin
    if (east_log) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (amb_valid[lane]) begin
          amb_log[lane].push_back(board.cycle);
        end
        if (amb_credit[lane]) begin
          credit_log[lane].push_back(board.cycle);
        end
      end
    end
  end

  // A run may arm this watchdog, so that a cluster that stops answering ends the run at once.
  int     stall_limit = 0;
  int     stalled = 0;
  longint results_before = 0;
  always @(posedge clk) begin
    if (stall_limit == 0 || board.in_flight == 0 || u_shader.results_seen != results_before) begin
      stalled = 0;
    end else begin
      stalled++;
    end
    results_before = u_shader.results_seen;
    if (stall_limit != 0 && stalled >= stall_limit) begin
      $display("BENCH FAIL: no result for %0d clocks with %0d quads in flight in %s (l2_req %b/%b, l2_fill %b/%b)",
               stalled, board.in_flight, test_name, l2_req_valid, l2_req_ready, l2_fill_valid, l2_fill_ready);
      running = 1'b0;
      $finish;
    end
  end

  int core_reset_axi_edges = 0;
  int axi_reset_edges = 0;
  always @(posedge s_axi_aclk) begin
    core_reset_axi_edges = rst_n ? 0 : core_reset_axi_edges + 1;
    axi_reset_edges = s_axi_aresetn ? 0 : axi_reset_edges + 1;
    if (core_reset_axi_edges >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      board.error("AXI slave ready during a core reset");
    end
    if (axi_reset_edges >= 2 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      board.error($sformatf("AXI slave active while s_axi_aresetn is low: ready %b%b%b valid %b%b", s_axi_awready,
                            s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  bit trace_axi = 1'b0;
  int trace_from = 0;
  always @(posedge s_axi_aclk) begin
    if (trace_axi && board.cycle > trace_from && board.cycle < trace_from + 200) begin
      $display("%0d aw %b/%b w %b/%b b %b/%b %b ar %b/%b r %b/%b rst %b%b", board.cycle, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready, s_axi_aresetn, rst_n);
    end
  end

  function automatic longint unsigned macro_total();
    return hiz_macro_stats_pkg::regfile_reads + hiz_macro_stats_pkg::regfile_writes + hiz_macro_stats_pkg::ram_reads
           + hiz_macro_stats_pkg::ram_writes;
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // registers
  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    u_axi.write(addr, data, strb, resp);
    if (resp != 2'b00) begin
      board.error($sformatf("AXI write to %03h answered %b", addr, resp));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp != 2'b00) begin
      board.error($sformatf("AXI read of %03h answered %b", addr, resp));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      board.error($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
    end
  endtask

  function automatic logic [31:0] ops_word(stencil_state_t st);
    return {12'd0, st.reference, st.pass_op, st.depth_fail_op, st.fail_op, st.func};
  endfunction

  function automatic logic [31:0] masks_word(stencil_state_t st);
    return {16'd0, st.write_mask, st.read_mask};
  endfunction

  function automatic logic [31:0] state_word(draw_state_t ds, int word);
    case (word)
      0: return {26'd0, ds.stencil_enable, ds.depth_write, ds.depth_test, ds.depth_func};
      1: return ops_word(ds.front);
      2: return masks_word(ds.front);
      3: return ops_word(ds.back);
      default: return masks_word(ds.back);
    endcase
  endfunction

  function automatic draw_state_t with_word(draw_state_t ds, int word, logic [31:0] value);
    draw_state_t result;
    stencil_state_t st;
    result = ds;
    case (word)
      0: begin
        result.depth_func = cmp_t'(value[2:0]);
        result.depth_test = value[3];
        result.depth_write = value[4];
        result.stencil_enable = value[5];
      end
      1, 3: begin
        st = (word == 1) ? result.front : result.back;
        st.func = cmp_t'(value[2:0]);
        st.fail_op = sop_t'(value[5:3]);
        st.depth_fail_op = sop_t'(value[8:6]);
        st.pass_op = sop_t'(value[11:9]);
        st.reference = value[19:12];
        if (word == 1) result.front = st; else result.back = st;
      end
      default: begin
        st = (word == 2) ? result.front : result.back;
        st.read_mask = value[7:0];
        st.write_mask = value[15:8];
        if (word == 2) result.front = st; else result.back = st;
      end
    endcase
    return result;
  endfunction

  function automatic logic [11:0] bank_word(int bank, int word);
    return ((bank == 0) ? REG_BANK0 : REG_BANK1) + 12'(4 * word);
  endfunction

  // software rule: a bank is written only while no quad names it
  task automatic set_bank(int bank, draw_state_t ds);
    logic [31:0] status;
    int waited;
    waited = 0;
    while ((u_quads.queued_bank(bank) != 0 || board.bank_in_flight[bank] != 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      board.error($sformatf("bank %0d never drained", bank));
    end
    reg_read(REG_STATUS, status);
    if (status[4 + bank]) begin
      board.error($sformatf("STATUS shows bank %0d busy with none of its quads in flight", bank));
    end
    for (int word = 0; word < 5; word++) begin
      reg_write(bank_word(bank, word), state_word(ds, word));
    end
    board.bank[bank] = ds;
  endtask

  task automatic set_ctrl_gating(bit disable_gates);
    ctrl_value = {30'd0, disable_gates, 1'b0};
    reg_write(REG_CTRL, ctrl_value);
    reg_expect(REG_CTRL, ctrl_value);
  endtask

  // quads
  task automatic send_on(quad_t quad, int lane);
    bundle_t bundle;
    bundle = '0;
    bundle.valid[lane] = 1'b1;
    bundle.lane[lane] = quad;
    u_quads.push(bundle);
  endtask

  task automatic send(quad_t quad);
    send_on(quad, $urandom_range(0, 3));
  endtask

  task automatic gap(int count);
    for (int i = 0; i < count; i++) begin
      u_quads.push('0);
    end
  endtask

  task automatic wait_queue(int depth);
    while (u_quads.depth() > depth) begin
      @(posedge clk);
    end
  endtask

  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while ((u_quads.depth() != 0 || board.in_flight != 0 || u_rmw.held() != 0 || u_l2.outstanding() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      board.error($sformatf("traffic did not drain: %0d quads in flight, %0d queued, %0d at the RMW unit, %0d L2 reads",
                            board.in_flight, u_quads.depth(), u_rmw.held(), u_l2.outstanding()));
    end
    clocks(40);
    board.check_drained("drain");
    if (!idle_reported) begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (!status[3]) begin
        board.error($sformatf("STATUS %02h is not idle after the traffic drained", status[5:0]));
        idle_reported = 1'b1;
      end
    end
  endtask

  // tiles
  function automatic pixels_t random_pixels(int low, int high, bit constant, logic [7:0] value);
    pixels_t pixels;
    for (int i = 0; i < 64; i++) begin
      pixels.depth[i] = 24'($urandom_range(low, high));
      pixels.stencil[i] = constant ? value : 8'($urandom_range(0, 3));
    end
    return pixels;
  endfunction

  // the L2 pair and the model start from the same surface
  task automatic preload(logic [19:0] key, pixels_t pixels, bit loose = 1'b0);
    meta_t meta;
    meta = meta_of(pixels);
    meta.plane = $urandom_range(0, 1);
    if (loose) begin
      meta.zmin = (meta.zmin > 24'd20) ? meta.zmin - 24'($urandom_range(0, 20)) : 24'd0;
      meta.zmax = (meta.zmax < 24'hff_ffeb) ? meta.zmax + 24'($urandom_range(0, 20)) : 24'hff_ffff;
    end
    board.preload(key, pixels, meta);
    u_l2.preload(key, meta);
  endtask

  function automatic meta_t truth(logic [19:0] key);
    return meta_of(board.tile(key).pixels);
  endfunction

  function automatic int clamp_int(int value);
    if (value < 0) return 0;
    if (value > DEPTH_MAX) return DEPTH_MAX;
    return value;
  endfunction

  // a quad near the tile's true bounds, in one of several relations to them
  function automatic quad_t pick_quad(logic [19:0] key, bit bank);
    meta_t meta;
    int zmin;
    int zmax;
    bit back;
    meta = truth(key);
    zmin = int'(meta.zmin);
    zmax = int'(meta.zmax);
    back = $urandom_range(0, 1);
    case ($urandom_range(0, 11))
      0, 1: return traffic.bounded(key, clamp_int(zmin - 40), clamp_int(zmin - 1), bank, back);
      2, 3: return traffic.bounded(key, clamp_int(zmax + 1), clamp_int(zmax + 40), bank, back);
      4: return traffic.bounded(key, zmin, zmax, bank, back);
      5: return traffic.bounded(key, clamp_int(zmin - 15), clamp_int(zmin + 15), bank, back);
      6: return traffic.bounded(key, clamp_int(zmax - 15), clamp_int(zmax + 15), bank, back);
      7: return traffic.flat(key, $urandom_range(0, 15), traffic.any_mask(), zmin, bank, back);
      8: return traffic.flat(key, $urandom_range(0, 15), traffic.any_mask(), zmax, bank, back);
      default: return traffic.wild(key, clamp_int(zmin - 200 + $urandom_range(0, zmax - zmin + 400)), bank, back);
    endcase
  endfunction

  // one quad on every tile, so that each is resident afterwards
  task automatic warm(logic [19:0] keys[$], bit bank);
    foreach (keys[i]) begin
      send(pick_quad(keys[i], bank));
    end
    drain();
  endtask

  // start-up
  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!quad_in_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    ready_clocks = waited;
    if (waited >= limit) begin
      board.error("quad_in_ready never rose after reset");
    end
    clocks(2);
    @(negedge clk);
    macro_at_ready = macro_total();
  endtask

  task automatic configure();
    logic [31:0] base;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'hc, 32'h3f);
    base = {4'h8, 4'($urandom_range(0, 15)), 24'h0} + 32'($urandom_range(0, 255)) * 16;
    reg_write(REG_L2_BASE, base);
    reg_expect(REG_L2_BASE, base);
    u_l2.base = base;
    if ($test$plusargs("gating_disable")) begin
      set_ctrl_gating(1'b1);
    end
  endtask

  // inputs change between edges; an AXI-side change waits for a clock before a rise of s_axi_aclk
  task automatic between_edges(bit axi_edge_next);
    @(negedge clk);
    while (axi_edge_next && s_axi_aclk) begin
      @(negedge clk);
    end
  endtask

  task automatic start(bit with_config = 1'b1);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    clocks(8);
    between_edges(1'b1);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_ready();
    if (with_config) begin
      configure();
    end
  endtask

  // core reset in mid-traffic; the partners and the model restart with it
  task automatic core_reset(int length);
    between_edges(1'b0);
    rst_n = 1'b0;
    u_rmw.reset_noise = 1'b1;
    u_l2.reset_noise = 1'b1;
    board.reset_all();
    u_quads.drop_all();
    u_l2.base = 32'h0;
    ctrl_value = 32'h0;
    clocks(length);
    between_edges(1'b0);
    rst_n = 1'b1;
    u_rmw.reset_noise = 1'b0;
    u_l2.reset_noise = 1'b0;
  endtask

  // flush, then hold L2 against the model; quads sent during it must wait
  task automatic flush_check(bit probe = 1'b0, logic [19:0] probe_key = '0);
    logic [19:0] keys[$];
    logic [31:0] status;
    longint taken_at_request;
    longint taken_before;
    bit busy_seen;
    bit done;
    int polls;
    foreach (board.tiles[key]) begin
      keys.push_back(key);
    end
    if (u_quads.depth() != 0) begin
      board.error("bench asked for a flush with quads still queued");
    end
    taken_at_request = u_quads.quads_taken;
    reg_write(REG_CTRL, ctrl_value | 32'h1);
    if (probe) begin
      send(traffic.flat(probe_key, 0, 4'hf, 100, 1'b0));
    end
    busy_seen = 1'b0;
    done = 1'b0;
    polls = 0;
    while (!done && polls < 4000) begin
      taken_before = u_quads.quads_taken;
      reg_read(REG_STATUS, status);
      polls++;
      if (status[1]) begin
        busy_seen = 1'b1;
        if (taken_before != taken_at_request) begin
          board.error("a quad was taken while the flush was busy");
        end
      end
      done = status[0];
    end
    if (!done) begin
      logic [31:0] flags;
      logic [31:0] cpl;
      reg_read(REG_ERROR, flags);
      reg_read(REG_ERR_CPL, cpl);
      board.error($sformatf("flush never finished (STATUS %02h, ERROR %0d, ERR_CPL %0d)", status[5:0], flags, cpl));
    end
    foreach (keys[i]) begin
      board.check_flushed(keys[i], u_l2.tile_meta(keys[i]));
    end
    board.forget_residency();
    $display("flush: %0d tiles checked in L2 after %0d status reads (busy seen %0d)", keys.size(), polls, busy_seen);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int touched[4];
    foreach (board.tiles[key]) begin
      if (board.tiles[key].quads > 0) begin
        touched[{key[10], key[0]}]++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      logic [11:0] base;
      base = REG_SLICE_COUNTERS + 12'(16 * s);
      reg_expect(base, 32'(board.accepted[s]));
      reg_expect(base + 12'h4, 32'(board.rejected[s]));
      reg_expect(base + 12'h8, 32'(board.ambiguous[s]));
      reg_read(base + 12'hc, value);
      if (int'(value) < touched[s]) begin
        board.error($sformatf("slice %0d counts %0d misses for %0d tiles touched", s, value, touched[s]));
      end
    end
  endtask

  task automatic check_errors(logic [2:0] flags, int cpl, int fill, int credit);
    reg_expect(REG_ERROR, 32'(flags));
    reg_expect(REG_ERR_CPL, 32'(cpl));
    reg_expect(REG_ERR_FILL, 32'(fill));
    reg_expect(REG_ERR_CREDIT, 32'(credit));
  endtask

  // no macro may be enabled while the cluster has nothing to do
  task automatic idle_window(int length);
    longint unsigned prior;
    @(negedge clk);
    prior = macro_total();
    clocks(length);
    @(negedge clk);
    if (macro_total() != prior) begin
      board.error($sformatf("%0d macro accesses in %0d idle clocks", macro_total() - prior, length));
    end
  endtask

  task automatic finish_checks(bit flush = 1'b1, logic [2:0] flags = 3'd0, int cpl = 0, int fill = 0, int credit = 0);
    drain();
    if (flush) begin
      flush_check();
    end
    reg_expect(REG_STATUS, 32'h0c | (flush ? 32'h1 : 32'h0), 32'h3f);
    check_counters();
    check_errors(flags, cpl, fill, credit);
    idle_window(150);
  endtask

  task automatic print_summary();
    $display("summary: %0d results, %0d checks, %0d exact, %0d hits timed (largest %0d clocks), %0d tiles, %0d inexact",
             u_shader.results_seen, board.checks, board.exact_checks, board.hit_count, board.max_hit_latency,
             board.tiles.size(), board.inexact_tiles);
    $display("summary: quads with the anchor off pixel 0 %0d, with a slope exponent %0d, with an exponent of 7 or more %0d",
             traffic.anchor_skips, traffic.exponent_quads, traffic.steep_quads);
    $display("summary: L2 %0d reads (at most %0d outstanding), %0d writes; RMW unit %0d quads taken, %0d completions",
             u_l2.reads, u_l2.max_outstanding, u_l2.writes, u_rmw.taken, u_rmw.completed);
    $display("summary: L2 %0d fills taken, l2_fill_ready low against its rule in %0d clocks", fills_taken,
             fill_ready_faults);
    $display("FIGURE cycles %0d", board.cycle);
  endtask

  // full-rate stream of hits with depth writes on four tiles of each slice used
  task automatic hit_stream(int slices, int bundles, string prefix);
    logic [19:0] keys[4][4];
    int high[4][4];
    logic [19:0] warm_keys[$];
    longint window[2];
    longint quads[2];
    longint lane_results[2][4];
    longint unsigned regfile[2];
    longint unsigned ram[2];
    real times[2];
    real rate;
    real slice_rate;
    int margin;
    margin = 200;
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b1));
    for (int s = 0; s < slices; s++) begin
      for (int i = 0; i < 4; i++) begin
        keys[s][i] = traffic.slice_tile(s, 4 + (i & 1), 2 + (i >> 1));
        high[s][i] = 24'hf0_0000;
        warm_keys.push_back(keys[s][i]);
      end
    end
    foreach (warm_keys[i]) begin
      send(traffic.bounded(warm_keys[i], 24'hf0_0001, 24'hf0_0010, 1'b0));
    end
    drain();
    board.max_hit_latency = 0;
    board.hit_count = 0;

    fork
      begin
        for (int k = 0; k < bundles; k++) begin
          bundle_t bundle;
          int order[4];
          for (int s = 0; s < 4; s++) begin
            order[s] = s;
          end
          order.shuffle();
          bundle = '0;
          for (int lane = 0; lane < slices; lane++) begin
            quad_t quad;
            logic [23:0] qmin;
            logic [23:0] qmax;
            int s;
            int i;
            s = (slices == 4) ? order[lane] : lane;
            i = (k + s) % 4;
            quad = traffic.bounded(keys[s][i], high[s][i] - 24, high[s][i], 1'b0);
            quad_range(quad, qmin, qmax);
            high[s][i] = int'(qmin) - 1;
            bundle.valid[(slices == 4) ? lane : order[lane]] = 1'b1;
            bundle.lane[(slices == 4) ? lane : order[lane]] = quad;
          end
          wait_queue(3);
          u_quads.push(bundle);
        end
      end
      begin
        // steady window, marked by bundles taken
        for (int edge_index = 0; edge_index < 2; edge_index++) begin
          while (u_quads.bundles_taken < ((edge_index == 0) ? margin : bundles - margin)) begin
            @(posedge clk);
          end
          @(negedge clk);
          window[edge_index] = board.cycle;
          quads[edge_index] = u_quads.quads_taken;
          times[edge_index] = $realtime;
          regfile[edge_index] = hiz_macro_stats_pkg::regfile_reads + hiz_macro_stats_pkg::regfile_writes;
          ram[edge_index] = hiz_macro_stats_pkg::ram_reads + hiz_macro_stats_pkg::ram_writes;
          for (int s = 0; s < 4; s++) begin
            lane_results[edge_index][s] = u_shader.lane_results[s];
          end
        end
      end
    join
    drain();

    rate = real'(quads[1] - quads[0]) / real'(window[1] - window[0]);
    slice_rate = 4.0;
    for (int s = 0; s < slices; s++) begin
      real lane_rate;
      lane_rate = real'(lane_results[1][s] - lane_results[0][s]) / real'(window[1] - window[0]);
      if (lane_rate < slice_rate) begin
        slice_rate = lane_rate;
      end
    end
    $display("FIGURE %squads_per_clock %0.3f", prefix, rate);
    $display("FIGURE %sslice_quads_per_clock %0.3f", prefix, slice_rate);
    $display("FIGURE %shit_latency_clocks %0d", prefix, board.max_hit_latency);
    $display("FIGURE power_from_ns %0.3f", times[0]);
    $display("FIGURE power_to_ns %0.3f", times[1]);
    $display("FIGURE regfile_accesses_per_clock %0.3f", real'(regfile[1] - regfile[0]) / real'(window[1] - window[0]));
    $display("FIGURE ram_accesses_per_clock %0.3f", real'(ram[1] - ram[0]) / real'(window[1] - window[0]));
    if (board.hit_count == 0) begin
      board.error("no hit was timed");
    end
  endtask

  // runs
  task automatic run_workload();
    hit_stream(4, 2400, "");
    finish_checks();
  endtask

  task automatic run_idle();
    real times[2];
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b1));
    set_bank(1, traffic.depth_state(CMP_GREATER, 1'b0));
    clocks(100);
    times[0] = $realtime;
    clocks(1500);
    times[1] = $realtime;
    $display("FIGURE power_from_ns %0.3f", times[0]);
    $display("FIGURE power_to_ns %0.3f", times[1]);
    reg_expect(REG_STATUS, 32'hc, 32'h3f);
    check_counters();
    check_errors(3'd0, 0, 0, 0);
    @(negedge clk);
    if (macro_total() != macro_at_ready) begin
      board.error($sformatf("%0d macro accesses after the post-reset clears of an idle cluster",
                            macro_total() - macro_at_ready));
    end
  endtask

  task automatic run_quarter();
    hit_stream(1, 2400, "quarter_");
    finish_checks();
  endtask

  // tiles of one slice set and one backing-store row, and some spread out
  function automatic void tile_pool(int per_slice, ref logic [19:0] pool[$]);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < per_slice; k++) begin
        if (k < 6) begin
          pool.push_back(traffic.slice_tile(s, 3 + 16 * k, 1));
        end else begin
          pool.push_back(traffic.slice_tile(s, 5 + 3 * k, 4 + k));
        end
      end
    end
  endfunction

  task automatic preload_pool(logic [19:0] pool[$], int percent);
    foreach (pool[i]) begin
      if ($urandom_range(1, 100) <= percent) begin
        int low;
        low = $urandom_range(0, 16000);
        preload(pool[i], random_pixels(low, low + $urandom_range(0, 3000), $urandom_range(0, 1), 8'($urandom_range(0, 3))),
                $urandom_range(0, 1));
      end
    end
  endtask

  task automatic random_traffic(logic [19:0] pool[$], int quads, bit bank);
    int sent;
    sent = 0;
    while (sent < quads) begin
      bundle_t bundle;
      int count;
      bundle = '0;
      count = $urandom_range(1, 4);
      for (int i = 0; i < count; i++) begin
        int lane;
        bit quad_bank;
        lane = $urandom_range(0, 3);
        quad_bank = ($urandom_range(0, 4) == 0) ? !bank : bank;
        if (!bundle.valid[lane]) begin
          bundle.valid[lane] = 1'b1;
          bundle.lane[lane] = pick_quad(pool[$urandom_range(0, pool.size() - 1)], quad_bank);
          sent++;
        end
      end
      wait_queue(4);
      u_quads.push(bundle);
      if ($urandom_range(0, 3) == 0) begin
        gap($urandom_range(1, 3));
      end
    end
  endtask

  // a miss in the middle of a full-rate stream to one slice
  task automatic miss_in_stream(logic [19:0] pool[$], int slice, logic [19:0] fresh);
    logic [19:0] own[$];
    foreach (pool[i]) begin
      if ({pool[i][10], pool[i][0]} == 2'(slice)) begin
        own.push_back(pool[i]);
      end
    end
    wait_queue(0);
    for (int i = 0; i < 60; i++) begin
      if (i == 30) begin
        send(pick_quad(fresh, 1'b0));
      end else begin
        send(pick_quad(own[i % own.size()], 1'b0));
      end
    end
  endtask

  task automatic run_mixed();
    logic [19:0] pool[$];
    board.latency_check = 1'b0;
    u_l2.ready_percent = 85;
    u_l2.fill_min = 6;
    u_l2.fill_max = 40;
    u_rmw.take_percent = 70;
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 40;
    tile_pool(10, pool);
    preload_pool(pool, 60);
    for (int phase = 0; phase < 8; phase++) begin
      set_bank(phase % 2, traffic.any_state());
      random_traffic(pool, 220, phase % 2);
      if (phase == 3) begin
        miss_in_stream(pool, 1, traffic.slice_tile(1, 40, 41));
      end
      if (phase == 5) begin
        miss_in_stream(pool, 2, traffic.slice_tile(2, 42, 43));
      end
    end
    finish_checks();
  endtask

  task automatic run_reset_start();
    logic [19:0] keys[$];
    logic [19:0] slice2;
    logic [19:0] slice3;
    longint taken;
    draw_state_t greater;

    // nothing until ready, then a bundle in the first clock of quad_in_ready
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    clocks(8);
    between_edges(1'b1);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    clocks(20);
    for (int s = 0; s < 4; s++) begin
      keys.push_back(traffic.slice_tile(s, 20, 20));
    end
    begin
      bundle_t bundle;
      bundle = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bundle.valid[lane] = 1'b1;
        bundle.lane[lane] = traffic.flat(keys[lane], lane, 4'hf, 5000, 1'b0);
      end
      u_quads.push(bundle);
    end
    wait_ready();
    if (u_quads.quads_taken != 4) begin
      board.error("bundle offered from reset not taken in the first clock of quad_in_ready");
    end
    $display("ready %0d clocks after reset", ready_clocks + 20);
    drain();

    // register writes to a cluster that has been idle
    clocks(300);
    configure();
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b1));
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));

    // a burst and its drain
    for (int k = 0; k < 60; k++) begin
      bundle_t bundle;
      bundle = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bundle.valid[lane] = 1'b1;
        bundle.lane[lane] = pick_quad(traffic.slice_tile(lane, 21 + (k % 3), 20), 1'b0);
      end
      wait_queue(2);
      u_quads.push(bundle);
    end
    drain();

    // a credit, a completion and a draw-state write, each to a gated slice
    slice2 = traffic.slice_tile(2, 30, 30);
    slice3 = traffic.slice_tile(3, 30, 30);
    preload(slice2, random_pixels(1000, 2000, 1'b1, 8'd0));
    preload(slice3, random_pixels(1000, 2000, 1'b1, 8'd0));
    send(traffic.bounded(slice2, 10, 20, 1'b1));
    send(traffic.bounded(slice3, 10, 20, 1'b1));
    drain();
    u_rmw.take_hold = 1'b1;
    u_rmw.cpl_hold = 1'b1;
    send(traffic.bounded(slice2, 1400, 1600, 1'b1));
    send(traffic.bounded(slice3, 1400, 1600, 1'b1));
    while (board.in_flight != 0) begin
      @(posedge clk);
    end
    clocks(300);
    u_rmw.take_hold = 1'b0;
    clocks(300);
    u_rmw.cpl_hold = 1'b0;
    clocks(300);
    check_errors(3'd0, 0, 0, 0);
    greater = traffic.depth_state(CMP_GREATER, 1'b1);
    set_bank(0, greater);
    clocks(300);
    send(traffic.bounded(slice2, 2100, 2200, 1'b0));
    send(traffic.bounded(slice3, 2100, 2200, 1'b0));
    drain();

    // every credit came back: 16 quads leave while the unit holds them all
    board.latency_check = 1'b0;
    u_rmw.take_hold = 1'b1;
    for (int i = 0; i < 17; i++) begin
      send(traffic.bounded(slice2, 1400, 1600, 1'b1));
    end
    clocks(200);
    if (u_rmw.lane_queued(2) != 16 || board.in_flight != 1) begin
      board.error($sformatf("lane 2 sent %0d ambiguous quads on 16 credits, %0d quads wait",
                            u_rmw.lane_queued(2), board.in_flight));
    end
    u_rmw.take_hold = 1'b0;
    finish_checks();
  endtask

  int tiles_made = 0;
  function automatic logic [19:0] fresh_tile(int slice);
    tiles_made++;
    return traffic.slice_tile(slice, 8 + (tiles_made % 24), 8 + tiles_made / 24);
  endfunction

  // sixteen tiles of one slice pending at once, so that every entry serves reads beyond the forwarding
  // registers (quads of one tile are sixteen clocks apart): a straddling quad takes the entry, an accepted
  // quad lowers its bounds, a quad between the two bounds must find the lowered one, and the completions
  // of two outstanding quads return one by one
  task automatic pending_reads();
    logic [19:0] keys[$];
    draw_state_t ds;
    ds = traffic.depth_state(CMP_LESS, 1'b1);
    ds.stencil_enable = 1'b1;
    ds.front.func = CMP_EQUAL;
    ds.front.reference = 8'd3;
    ds.back = ds.front;
    set_bank(0, ds);
    for (int i = 0; i < 16; i++) begin
      keys.push_back(traffic.slice_tile(2, 48 + i, 40));
      preload(keys[i], random_pixels(2000, 2000, 1'b1, 8'd3));
      u_rmw.parked[keys[i]] = 1'b1;
    end
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 12;
    foreach (keys[i]) begin
      send(traffic.make(keys[i], 0, 4'b0011, 1990 * 16, 320, 0, 0, 1'b0, 1'b0));
    end
    settle();
    foreach (keys[i]) begin
      send(traffic.flat(keys[i], 5, 4'hf, 500, 1'b0));
    end
    settle();
    foreach (keys[i]) begin
      send(traffic.flat(keys[i], 10, 4'hf, 700, 1'b0));
    end
    settle();
    u_rmw.parked.delete();
    drain();

    // retired metadata: exact bounds and a constant stencil
    foreach (keys[i]) begin
      send(traffic.flat(keys[i], 15, 4'hf, 2005, 1'b0));
    end
    foreach (keys[i]) begin
      send(traffic.flat(keys[i], 15, 4'b0001, 100, 1'b0));
    end
    drain();
    expect_exact(keys);
  endtask

  task automatic run_same_tile();
    draw_state_t less_write;
    draw_state_t greater_keep;
    less_write = traffic.depth_state(CMP_LESS, 1'b1);
    greater_keep = traffic.depth_state(CMP_GREATER, 1'b0);
    set_bank(0, less_write);
    set_bank(1, greater_keep);

    // ambiguous quad, then an accepted one of the same pixels at gaps 0 to 3
    for (int gap_clocks = 0; gap_clocks < 4; gap_clocks++) begin
      logic [19:0] key;
      int sub;
      logic [3:0] mask;
      key = fresh_tile(gap_clocks);
      preload(key, random_pixels(400, 600, 1'b1, 8'd0));
      sub = $urandom_range(0, 15);
      mask = traffic.any_mask();
      u_rmw.cpl_min = 25;
      u_rmw.cpl_max = 25;
      send(traffic.bounded(key, 450, 700, 1'b0));
      gap(gap_clocks);
      send(traffic.flat(key, sub, mask, 110, 1'b0));
      clocks(80);
      send(traffic.flat(key, sub, mask, 130, 1'b0));
      drain();
    end

    // A ambiguous, B accepted, C ambiguous, D over B's pixels, then E after the completions
    for (int round = 0; round < 4; round++) begin
      logic [19:0] key;
      int sub;
      logic [3:0] mask;
      key = fresh_tile(round);
      preload(key, random_pixels(100, 200, 1'b1, 8'd0));
      sub = $urandom_range(0, 15);
      mask = traffic.any_mask();
      u_rmw.cpl_min = 20 + 10 * round;
      u_rmw.cpl_max = 20 + 10 * round;
      send(traffic.bounded(key, 150, 250, 1'b0));
      send(traffic.flat(key, sub, mask, 15, 1'b0));
      send(traffic.bounded(key, 15, 30, 1'b0));
      gap(round);
      send(traffic.flat(key, sub, mask, 13, 1'b0));
      clocks(120);
      send(traffic.flat(key, sub, mask, 12, 1'b0));
      send(traffic.flat(key, sub, mask, 11, 1'b1));
      drain();
    end

    // completions meeting quads of their tile at every offset
    for (int latency = 4; latency < 20; latency++) begin
      logic [19:0] key;
      int low;
      key = fresh_tile(latency % 4);
      preload(key, random_pixels(1000, 2000, 1'b1, 8'd0));
      u_rmw.cpl_min = latency;
      u_rmw.cpl_max = latency;
      low = 900;
      send(traffic.bounded(key, 1500, 2500, 1'b0));
      for (int i = 0; i < 30; i++) begin
        if (i % 3 == 1) begin
          send(traffic.bounded(key, 2100, 2200, 1'b1));
        end else begin
          quad_t quad;
          logic [23:0] qmin;
          logic [23:0] qmax;
          quad = traffic.bounded(key, low - 8, low, 1'b0);
          quad_range(quad, qmin, qmax);
          low = int'(qmin) - 1;
          send(quad);
        end
      end
      drain();
    end

    // protocol model: a stale forwarding register (A plain at M, B straddling at N, C plain at N, one pixel)
    u_rmw.cpl_min = 12;
    u_rmw.cpl_max = 12;
    for (int round = 0; round < 4; round++) begin
      logic [19:0] key;
      int sub;
      int far;
      key = fresh_tile(round);
      sub = $urandom_range(0, 15);
      far = 24'hff_ffff;
      send(traffic.flat(key, sub, 4'hf, far, 1'b0));
      drain();
      send(traffic.flat(key, sub, 4'b0001, far - 100, 1'b0));
      gap(round / 2);
      send(traffic.make(key, sub, 4'b0011, longint'(far - 200) * 16, 3200, 0, 0, 1'b0, 1'b0));
      gap(round % 2);
      send(traffic.flat(key, sub, 4'b0001, far - 200, 1'b0));
      clocks(40);
      send(traffic.flat(key, sub, 4'b0001, far - 200, 1'b0));
      drain();
    end

    // protocol model: a retire meeting an accepted quad of its tile (A straddling at M, B and C plain at N)
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 4;
    for (int delay = 0; delay < 24; delay++) begin
      logic [19:0] key;
      int sub;
      int far;
      key = fresh_tile(delay % 4);
      sub = $urandom_range(0, 15);
      far = 24'hff_ffff;
      send(traffic.flat(key, sub, 4'hf, far, 1'b0));
      drain();
      send(traffic.make(key, sub, 4'b0011, longint'(far - 100) * 16, 1600, 0, 0, 1'b0, 1'b0));
      gap(delay);
      send(traffic.flat(key, sub, 4'b0001, far - 200, 1'b0));
      gap(3 + delay % 3);
      send(traffic.flat(key, sub, 4'b0001, far - 200, 1'b0));
      drain();
    end

    // protocol model: a retire that a quad of its tile every third clock would starve
    for (int round = 0; round < 2; round++) begin
      logic [19:0] key;
      int low;
      key = fresh_tile(round);
      preload(key, random_pixels(1000, 2000, 1'b1, 8'd0));
      u_rmw.cpl_min = 3 + round;
      u_rmw.cpl_max = 3 + round;
      low = 900;
      send(traffic.bounded(key, 1500, 2500, 1'b0));
      for (int i = 0; i < 40; i++) begin
        quad_t quad;
        logic [23:0] qmin;
        logic [23:0] qmax;
        quad = traffic.bounded(key, low - 4, low, 1'b0);
        quad_range(quad, qmin, qmax);
        low = int'(qmin) - 1;
        send(quad);
        gap(2);
      end
      drain();
      send(traffic.bounded(key, 2100, 2200, 1'b1));
      drain();
    end

    // a retire waiting for quads of its tile, and forwarded copies older than a completion
    for (int latency = 6; latency <= 26; latency += 4) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        logic [19:0] key;
        int low;
        key = fresh_tile(spacing + latency % 2);
        preload(key, random_pixels(1000, 2000, 1'b1, 8'd0));
        u_rmw.cpl_min = latency;
        u_rmw.cpl_max = latency;
        low = 900;
        send(traffic.bounded(key, 1500, 2500, 1'b0));
        for (int i = 0; i < 24; i++) begin
          quad_t quad;
          logic [23:0] qmin;
          logic [23:0] qmax;
          quad = traffic.bounded(key, low - 8, low, 1'b0);
          quad_range(quad, qmin, qmax);
          low = int'(qmin) - 1;
          send(quad);
          gap(spacing);
        end
        clocks(60);
        send(traffic.bounded(key, 2100, 2200, 1'b1));
        send(traffic.bounded(key, 2050, 2300, 1'b1));
        drain();
      end
    end
    pending_reads();
    finish_checks();
  endtask

  task automatic stream_to_slice(int slice, logic [19:0] keys[$], int quads, int low, int high, bit bank,
                                 output real rate);
    longint marks[2];
    longint results[2];
    fork
      begin
        for (int i = 0; i < quads; i++) begin
          wait_queue(3);
          send(traffic.bounded(keys[i % keys.size()], low, high, bank));
        end
      end
      begin
        clocks(quads / 5);
        @(negedge clk);
        marks[0] = board.cycle;
        results[0] = u_shader.lane_results[slice];
        clocks(quads / 2);
        @(negedge clk);
        marks[1] = board.cycle;
        results[1] = u_shader.lane_results[slice];
      end
    join
    rate = real'(results[1] - results[0]) / real'(marks[1] - marks[0]);
  endtask

  // quads answered and every completion that is not parked returned, with time for the retires
  task automatic settle();
    int waited;
    wait_queue(0);
    waited = 0;
    while ((board.in_flight != 0 || u_rmw.unparked() != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      board.error($sformatf("%0d quads and %0d completions outstanding beside the held entries", board.in_flight,
                            u_rmw.unparked()));
    end
    clocks(30);
  endtask

  // the flush check compares exact metadata only for tiles whose model stayed exact
  function automatic void expect_exact(logic [19:0] keys[$]);
    foreach (keys[i]) begin
      if (!board.tile(keys[i]).exact) begin
        board.error($sformatf("tile %05h of a directed case has no exact model", keys[i]));
      end
    end
  endfunction

  // one pending entry for each tile, kept while its completion is parked (bank 0 tests LESS without writes)
  task automatic hold_entries(logic [19:0] holders[$]);
    int slice;
    int counted;
    slice = {holders[0][10], holders[0][0]};
    counted = board.ambiguous[slice];
    foreach (holders[i]) begin
      u_rmw.parked[holders[i]] = 1'b1;
      send(traffic.bounded(holders[i], 1400, 1600, 1'b0));
    end
    settle();
    if (board.ambiguous[slice] - counted != holders.size()) begin
      board.error($sformatf("%0d of the %0d quads meant to hold pending entries were ambiguous",
                            board.ambiguous[slice] - counted, holders.size()));
    end
  endtask

  // protocol model: an entry freed with a quad of its tile in S1 and taken by another tile at the next edge
  // (A straddling on T takes the only free entry, its completion arrives while S3 holds plain quads of V,
  // and the retire takes the gap behind them with B straddling on U in S2 and C plain on T in S1)
  task automatic reallocated_entry(logic [19:0] pool[$], int entries);
    logic [19:0] holders[$];
    logic [19:0] used[$];
    for (int i = 0; i < entries - 1; i++) begin
      holders.push_back(pool[i]);
    end
    hold_entries(holders);
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 4;
    for (int round = 0; round < 3; round++) begin
      logic [19:0] freed;
      logic [19:0] taker;
      logic [19:0] filler;
      freed = pool[entries - 1 + 3 * round];
      taker = pool[entries + 3 * round];
      filler = pool[entries + 1 + 3 * round];
      used.push_back(freed);
      used.push_back(taker);
      send(traffic.bounded(freed, 1400, 1600, 1'b0));
      for (int i = 0; i < 13 + 2 * round; i++) begin
        send(traffic.bounded(filler, 10, 20, 1'b0));
      end
      gap(1);
      send(traffic.bounded(taker, 1400, 1600, 1'b0));
      send(traffic.flat(freed, $urandom_range(0, 15), traffic.any_mask(), int'(truth(freed).zmin) - 50, 1'b1));
      settle();
    end
    u_rmw.parked.delete();
    drain();
    expect_exact(used);
  endtask

  // protocol model: a flagged entry kept waiting by lower entries that are flagged again and again
  // All entries but five are held. S3 has a gap every six clocks, and each gap retires one flagged
  // entry. A quad of a rival tile behind the gap takes the freed entry, and its completion flags it
  // again three gaps later, so lowest-index selection would never reach the late tile's entry. A
  // retire just before the stream sets where round robin starts. The late tile's second ambiguous quad
  // comes long after its entry must have retired, and the model gives it a new entry without the first
  // entry's union. That union holds an accepted range one unit below the pixels written, so an entry
  // still waiting shows in the bounds after the second completion and in the verdict of the last quad.
  // Allocation order is not specified, so the late tile allocates after the rivals in one round and
  // before them in the other.
  task automatic starved_retire(logic [19:0] pool[$], int entries);
    logic [19:0] holders[$];
    logic [19:0] rivals[5];
    logic [19:0] fillers[4];
    logic [19:0] used[$];
    for (int i = 0; i < entries - 5; i++) begin
      holders.push_back(pool[i]);
    end
    for (int i = 0; i < 5; i++) begin
      rivals[i] = pool[entries - 5 + i];
      used.push_back(rivals[i]);
    end
    for (int i = 0; i < 4; i++) begin
      fillers[i] = pool[entries + i];
    end
    hold_entries(holders);
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 4;
    for (int round = 0; round < 2; round++) begin
      logic [19:0] late;
      quad_t opening[$];
      quad_t ambiguous;
      quad_t accepted;
      int depth;
      int sub;
      logic [3:0] mask;
      int turn;
      late = pool[entries + 4 + round];
      used.push_back(late);
      depth = int'(truth(late).zmin) - 100;
      sub = $urandom_range(0, 15);
      mask = traffic.any_mask();
      send(traffic.bounded(rivals[4], 1400, 1600, 1'b0));
      settle();

      for (int i = 0; i < 4; i++) begin
        opening.push_back(traffic.bounded(rivals[i], 1400, 1600, 1'b0));
      end
      ambiguous = traffic.bounded(late, 1400, 1600, 1'b0);
      accepted = traffic.make(late, sub, mask, longint'(depth) * 16 + 8, 0, 0, 0, 1'b0, 1'b1);
      if (round == 0) begin
        opening.push_front(accepted);
        opening.push_front(ambiguous);
      end else begin
        opening.push_back(ambiguous);
        opening.push_back(accepted);
      end
      foreach (opening[i]) begin
        send(opening[i]);
      end
      turn = 4;
      for (int position = 6; position < 96; position++) begin
        if (position % 6 == 0) begin
          gap(1);
        end else if (position == 73) begin
          send(traffic.bounded(late, 1400, 1600, 1'b0));
        end else if (position % 6 == 1 && position > 18) begin
          send(traffic.bounded(rivals[turn % 5], 1400, 1600, 1'b0));
          turn++;
        end else begin
          send(traffic.bounded(fillers[position % 4], 10, 20, 1'b0));
        end
      end
      settle();
      send(traffic.flat(late, sub, mask, depth, 1'b0));
      settle();
    end
    u_rmw.parked.delete();
    drain();
    expect_exact(used);
  endtask

  // Flagged entries while S3 holds ambiguous quads of other tiles at full rate. Thirteen tiles each
  // have two ambiguous quads that write depth, and three streamed tiles, kept pending, take the lowest
  // entries in one round and the highest in the other. The completions of the thirteen return during
  // the stream, so each entry must count down to its last completion and keep its flag until it
  // retires. An entry left behind keeps the fill's bounds in the macro, which the flush shows in L2.
  task automatic flagged_under_stream();
    for (int round = 0; round < 2; round++) begin
      logic [19:0] flagged[$];
      logic [19:0] streamed[$];
      logic [19:0] used[$];
      int waited;
      for (int i = 0; i < 16; i++) begin
        logic [19:0] key;
        key = traffic.slice_tile(0, 48 + i, 44 + round);
        preload(key, random_pixels(2000, 2000, 1'b1, 8'd0));
        u_rmw.parked[key] = 1'b1;
        if (i < 13) begin
          flagged.push_back(key);
        end else begin
          streamed.push_back(key);
        end
      end
      u_rmw.cpl_min = 4;
      u_rmw.cpl_max = 8;
      if (round == 0) begin
        foreach (streamed[i]) begin
          send(traffic.make(streamed[i], 0, 4'b0011, 1990 * 16, 320, 0, 0, 1'b0, 1'b0));
        end
      end
      foreach (flagged[i]) begin
        send(traffic.make(flagged[i], 0, 4'b0011, 1990 * 16, 320, 0, 0, 1'b0, 1'b1));
      end
      if (round == 1) begin
        foreach (streamed[i]) begin
          send(traffic.make(streamed[i], 0, 4'b0011, 1990 * 16, 320, 0, 0, 1'b0, 1'b0));
        end
      end
      settle();
      foreach (flagged[i]) begin
        send(traffic.make(flagged[i], 1, 4'b0011, 1980 * 16, 320, 0, 0, 1'b0, 1'b1));
      end
      settle();

      // 28 more quads on each streamed tile stay within a count of 31
      for (int i = 0; i < 84; i++) begin
        send(traffic.make(streamed[i % 3], $urandom_range(0, 15), 4'b0011, 1990 * 16, 320, 0, 0, 1'b0, 1'b0));
      end
      clocks(12);
      foreach (flagged[i]) begin
        u_rmw.parked.delete(flagged[i]);
      end
      waited = 0;
      while (u_quads.depth() != 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 1000) begin
        board.error($sformatf("%0d streamed quads still queued", u_quads.depth()));
      end
      u_rmw.parked.delete();
      drain();
      foreach (flagged[i]) begin
        send(traffic.flat(flagged[i], 15, 4'hf, 2005, 1'b0));
      end
      drain();
      used = flagged;
      foreach (streamed[i]) begin
        used.push_back(streamed[i]);
      end
      expect_exact(used);
    end
  endtask

  task automatic run_ambiguous();
    logic [19:0] keys[$];
    logic [19:0] pool[$];
    int entries;
    longint completed_before;
    real rate;
    real lowest;
    board.latency_check = 1'b0;
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b0));
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b1));

    // ambiguous hits at full rate with prompt credits
    lowest = 2.0;
    u_rmw.take_percent = 100;
    u_rmw.cpl_min = 6;
    u_rmw.cpl_max = 10;
    for (int pass = 0; pass < 2; pass++) begin
      int slice;
      slice = (pass == 0) ? 0 : 3;
      keys.delete();
      for (int i = 0; i < 8; i++) begin
        keys.push_back(traffic.slice_tile(slice, 2 * i, 12));
        preload(keys[i], random_pixels(1000, 2000, 1'b1, 8'd0));
        send(traffic.bounded(keys[i], 10, 20, 1'b0));
      end
      drain();
      stream_to_slice(slice, keys, 500, 1400, 1600, 1'b0, rate);
      drain();
      $display("slice %0d: %0.3f ambiguous quads per clock", slice, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE amb_quads_per_clock %0.3f", lowest);

    // every pending entry held, hits at full rate
    keys.delete();
    for (int i = 0; i < 40; i++) begin
      keys.push_back(traffic.slice_tile(1, i % 10, 6 + i / 10));
      preload(keys[i], random_pixels(1000, 2000, 1'b1, 8'd0));
      send(traffic.bounded(keys[i], 10, 20, 1'b0));
    end
    drain();
    u_rmw.cpl_hold = 1'b1;
    u_rmw.cpl_budget = 0;
    entries = 0;
    completed_before = u_rmw.completed;
    for (int i = 0; i < 34; i++) begin
      int waited;
      send(traffic.bounded(keys[i], 1400, 1600, 1'b0));
      wait_queue(0);
      waited = 0;
      while (board.in_flight != 0 && waited < 60) begin
        @(posedge clk);
        waited++;
      end
      if (board.in_flight != 0) begin
        break;
      end
      entries++;
    end
    $display("FIGURE pending_entries %0d", entries);
    $display("completions returned while held: %0d", u_rmw.completed - completed_before);
    if (entries < 16 || entries > 32) begin
      board.error($sformatf("%0d pending entries", entries));
    end

    // one completion frees an entry for the quad that waits
    u_rmw.cpl_budget = 1;
    begin
      int waited;
      waited = 0;
      while (board.in_flight != 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (board.in_flight != 0) begin
        board.error("an ambiguous quad still waits after a completion freed an entry");
      end
    end
    begin
      int lows[40];
      for (int i = 0; i < 40; i++) begin
        lows[i] = 990;
      end
      fork
        begin
          for (int i = 0; i < 300; i++) begin
            quad_t quad;
            logic [23:0] qmin;
            logic [23:0] qmax;
            int t;
            t = $urandom_range(0, 39);
            quad = traffic.bounded(keys[t], lows[t] - 2, lows[t], 1'b1);
            quad_range(quad, qmin, qmax);
            lows[t] = int'(qmin) - 1;
            wait_queue(3);
            send(quad);
          end
        end
        begin
          longint marks[2];
          longint results[2];
          clocks(60);
          @(negedge clk);
          marks[0] = board.cycle;
          results[0] = u_shader.lane_results[1];
          clocks(180);
          @(negedge clk);
          marks[1] = board.cycle;
          results[1] = u_shader.lane_results[1];
          rate = real'(results[1] - results[0]) / real'(marks[1] - marks[0]);
        end
      join
    end
    $display("FIGURE full_pending_quads_per_clock %0.3f", rate);
    pool = keys;

    // ambiguous quads with no entry squash at full rate until completions free one
    wait_queue(0);
    while (board.in_flight != 0) begin
      @(posedge clk);
    end
    begin
      longint results;
      results = u_shader.lane_results[1];
      for (int i = 0; i < 40; i++) begin
        send(traffic.bounded(keys[entries + 1 + i % 5], 1400, 1600, 1'b0));
      end
      clocks(150);
      if (u_shader.lane_results[1] != results) begin
        board.error($sformatf("%0d ambiguous quads finished with every pending entry held",
                              u_shader.lane_results[1] - results));
      end
    end
    u_rmw.cpl_hold = 1'b0;
    drain();

    // out of credits
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(traffic.slice_tile(2, 20 + i, 12));
      preload(keys[i], random_pixels(1000, 2000, 1'b1, 8'd0));
      send(traffic.bounded(keys[i], 10, 20, 1'b0));
    end
    drain();
    u_rmw.take_hold = 1'b1;
    for (int i = 0; i < 20; i++) begin
      send(traffic.bounded(keys[i % 4], 1400, 1600, 1'b0));
    end
    clocks(150);
    if (u_rmw.lane_queued(2) != 16 || board.in_flight != 4) begin
      board.error($sformatf("lane 2 sent %0d ambiguous quads on 16 credits", u_rmw.lane_queued(2)));
    end
    u_rmw.take_hold = 1'b0;
    drain();

    reallocated_entry(pool, entries);
    starved_retire(pool, entries);
    flagged_under_stream();
    finish_checks();
  endtask

  task automatic run_bundle();
    logic [19:0] keys[4][4];
    int high[4][4];
    logic [19:0] warm_keys[$];
    logic [19:0] joined[$];
    int prior_latency;
    int prior_hits;
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b1));
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        keys[s][i] = traffic.slice_tile(s, 10 + (i & 1), 10 + (i >> 1));
        high[s][i] = 24'h80_0000;
        warm_keys.push_back(keys[s][i]);
      end
    end
    warm(warm_keys, 1'b0);
    board.max_hit_latency = 0;
    for (int rep = 0; rep < 200; rep++) begin
      bundle_t bundle;
      int kind;
      int slices[4];
      bundle = '0;
      kind = rep % 6;
      for (int lane = 0; lane < 4; lane++) begin
        case (kind)
          0, 5: slices[lane] = rep % 4;
          1: slices[lane] = (lane < 2) ? 0 : 3;
          2: slices[lane] = (lane < 3) ? 1 : 2;
          3: slices[lane] = (lane < 2) ? 2 : lane - 2;
          default: slices[lane] = lane;
        endcase
      end
      if (kind == 5) begin
        // one tile and one set of pixels in every lane: later lanes lose
        int s;
        int i;
        int sub;
        logic [3:0] mask;
        s = slices[0];
        i = $urandom_range(0, 3);
        sub = $urandom_range(0, 15);
        mask = traffic.any_mask();
        for (int lane = 0; lane < 4; lane++) begin
          bundle.valid[lane] = 1'b1;
          bundle.lane[lane] = traffic.flat(keys[s][i], sub, mask, high[s][i] - 20 + 5 * lane, 1'b0);
        end
        high[s][i] = high[s][i] - 21;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          int s;
          int i;
          quad_t quad;
          logic [23:0] qmin;
          logic [23:0] qmax;
          s = slices[lane];
          i = $urandom_range(0, 3);
          quad = traffic.bounded(keys[s][i], high[s][i] - 16, high[s][i], 1'b0);
          quad_range(quad, qmin, qmax);
          high[s][i] = int'(qmin) - 1;
          bundle.valid[lane] = 1'b1;
          bundle.lane[lane] = quad;
        end
      end
      wait_queue(2);
      u_quads.push(bundle);
    end
    drain();

    // a retire due while four-quad bundles keep its tile in S1 to S3
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));
    u_rmw.cpl_min = 6;
    u_rmw.cpl_max = 6;
    for (int s = 0; s < 4; s++) begin
      send(traffic.bounded(keys[s][0], high[s][0] + 1, 24'hf0_0000, 1'b1));
      for (int k = 0; k < 12; k++) begin
        bundle_t bundle;
        bundle = '0;
        for (int lane = 0; lane < 4; lane++) begin
          quad_t quad;
          logic [23:0] qmin;
          logic [23:0] qmax;
          quad = traffic.bounded(keys[s][0], high[s][0] - 16, high[s][0], 1'b0);
          quad_range(quad, qmin, qmax);
          high[s][0] = int'(qmin) - 1;
          bundle.valid[lane] = 1'b1;
          bundle.lane[lane] = quad;
        end
        u_quads.push(bundle);
      end
      drain();
    end

    // a retire joining an accepted quad of its tile in S3, with four-quad bundles after the ambiguous quad
    // The bundles test LESS without writing, except one quad that writes a nearer depth. Its place moves
    // by one each round, so that in one round it is the quad that the retire joins, and a retire that
    // wrote the entry's metadata instead of that quad's result would lose the depth.
    u_rmw.cpl_min = 6;
    u_rmw.cpl_max = 6;
    prior_latency = board.max_hit_latency;
    prior_hits = board.hit_count;
    board.max_hit_latency = 0;
    for (int round = 0; round < 7; round++) begin
      logic [19:0] key;
      meta_t bounds;
      int near;
      int sub;
      logic [3:0] mask;
      key = keys[round % 4][1 + round / 4];
      joined.push_back(key);
      bounds = truth(key);
      near = int'(bounds.zmin);
      sub = $urandom_range(0, 15);
      mask = traffic.any_mask();
      send(traffic.bounded(key, near, int'(bounds.zmax), 1'b1));
      for (int k = 0; k < 6; k++) begin
        bundle_t bundle;
        bundle = '0;
        for (int lane = 0; lane < 4; lane++) begin
          bundle.valid[lane] = 1'b1;
          if (4 * k + lane == 11 + round) begin
            bundle.lane[lane] = traffic.flat(key, sub, mask, near - 200, 1'b0);
          end else begin
            bundle.lane[lane] = traffic.bounded(key, near - 400, near - 300, 1'b1);
          end
        end
        u_quads.push(bundle);
      end
      drain();
      send(traffic.flat(key, sub, mask, near - 150, 1'b1));
      drain();
    end
    $display("retires joining bundles: %0d hits timed, largest %0d clocks", board.hit_count - prior_hits,
             board.max_hit_latency);
    if (board.hit_count - prior_hits != 7 * 26) begin
      board.error("hits of the joined retires were not all timed");
    end
    expect_exact(joined);
    if (prior_latency > board.max_hit_latency) begin
      board.max_hit_latency = prior_latency;
    end
    $display("FIGURE bundle_hit_latency_clocks %0d", board.max_hit_latency);
    if (board.max_hit_latency < 11) begin
      board.error($sformatf("four quads for one slice took at most %0d clocks, 11 expected", board.max_hit_latency));
    end
    finish_checks();
  endtask

  task automatic run_decision();
    logic [19:0] pool[$];
    set_ctrl_gating(1'b1);
    u_rmw.take_percent = 100;
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 30;
    for (int s = 0; s < 4; s++) begin
      for (int kind = 0; kind < 6; kind++) begin
        logic [19:0] key;
        key = traffic.slice_tile(s, 30 + kind, 2);
        pool.push_back(key);
        case (kind)
          0: preload(key, random_pixels(1000, 3000, 1'b1, 8'd1));
          1: preload(key, random_pixels(1000, 3000, 1'b0, 8'd0), 1'b1);
          2: preload(key, random_pixels(5000, 5000, 1'b1, 8'd2));
          3: preload(key, random_pixels(5000, 5000, 1'b0, 8'd0));
          4: ;
          default: preload(key, random_pixels(0, 100, 1'b1, 8'd0));
        endcase
      end
    end
    for (int state = 0; state < 48; state++) begin
      draw_state_t ds;
      ds = traffic.any_state();
      if (state % 3 != 2) begin
        ds.stencil_enable = 1'b1;
      end
      if (state % 4 == 0) begin
        ds.front.fail_op = SOP_KEEP;
        ds.front.depth_fail_op = SOP_KEEP;
        ds.back.write_mask = 8'h00;
      end
      if (state % 6 == 1) begin
        ds.front.func = CMP_ALWAYS;
        ds.back.func = CMP_ALWAYS;
        ds.front.depth_fail_op = SOP_INCR;
        ds.back.depth_fail_op = SOP_INVERT;
        ds.front.write_mask = 8'hff;
        ds.back.write_mask = 8'h0f;
        ds.depth_test = 1'b1;
      end
      ds.depth_func = cmp_t'(state % 8);
      set_bank(state % 2, ds);
      for (int i = 0; i < 24; i++) begin
        wait_queue(4);
        send(pick_quad(pool[$urandom_range(0, pool.size() - 1)], state % 2));
      end
    end
    drain();
    directed_rows();
    check_decision_cover();
    stencil_only_rows();
    finish_checks();
  endtask

  // each depth function against a uniform tile, and the stencil rows that random states may miss
  task automatic directed_rows();
    logic [19:0] uniform[4];
    logic [19:0] mixed[4];
    draw_state_t ds;
    for (int s = 0; s < 4; s++) begin
      uniform[s] = traffic.slice_tile(s, 40, 3);
      mixed[s] = traffic.slice_tile(s, 41, 3);
      preload(uniform[s], random_pixels(7000, 7000, 1'b1, 8'd3));
      preload(mixed[s], random_pixels(1000, 3000, 1'b0, 8'd0));
    end
    for (int func = 0; func < 8; func++) begin
      ds = traffic.depth_state(cmp_t'(func), 1'b0);
      set_bank(func % 2, ds);
      for (int s = 0; s < 4; s++) begin
        send(traffic.flat(uniform[s], $urandom_range(0, 15), traffic.any_mask(), 6000, func % 2));
        send(traffic.flat(uniform[s], $urandom_range(0, 15), traffic.any_mask(), 7000, func % 2));
        send(traffic.flat(uniform[s], $urandom_range(0, 15), traffic.any_mask(), 8000, func % 2));
        send(traffic.make(uniform[s], $urandom_range(0, 15), 4'b0011, 6990 * 16, 320, 0, 0, 1'b0, func % 2));
      end
    end
    for (int variant = 0; variant < 4; variant++) begin
      ds = traffic.depth_state(CMP_LESS, 1'b0);
      ds.stencil_enable = 1'b1;
      ds.front.func = (variant < 2) ? CMP_NEVER : CMP_EQUAL;
      ds.front.reference = 8'd7;
      ds.front.fail_op = variant[0] ? SOP_INCR : SOP_KEEP;
      ds.front.depth_fail_op = SOP_KEEP;
      ds.front.write_mask = 8'hff;
      ds.back = ds.front;
      set_bank(variant % 2, ds);
      for (int s = 0; s < 4; s++) begin
        send(traffic.flat(uniform[s], $urandom_range(0, 15), traffic.any_mask(), 8000, variant % 2));
        send(traffic.flat(mixed[s], $urandom_range(0, 15), traffic.any_mask(), 5000, variant % 2));
      end
    end
    drain();
  endtask

  // a stencil change alone must reach the macro, and an empty quad must change nothing; the quads
  // that read the tiles again come after a drain, so they read the macro
  task automatic stencil_only_rows();
    logic [19:0] changed[4];
    logic [19:0] untouched[4];
    draw_state_t incr;
    draw_state_t equal;
    incr = traffic.depth_state(CMP_LESS, 1'b0);
    incr.stencil_enable = 1'b1;
    incr.front.func = CMP_ALWAYS;
    incr.front.pass_op = SOP_INCR;
    incr.front.write_mask = 8'hff;
    incr.back = incr.front;
    equal = incr;
    equal.front.func = CMP_EQUAL;
    equal.front.reference = 8'd3;
    equal.front.pass_op = SOP_KEEP;
    equal.back = equal.front;
    set_bank(0, incr);
    set_bank(1, equal);
    for (int s = 0; s < 4; s++) begin
      changed[s] = traffic.slice_tile(s, 42, 3);
      untouched[s] = traffic.slice_tile(s, 43, 3);
      preload(changed[s], random_pixels(7000, 7000, 1'b1, 8'd3));
      preload(untouched[s], random_pixels(7000, 7000, 1'b1, 8'd3));
      send(traffic.flat(untouched[s], $urandom_range(0, 15), 4'hf, 8000, 1'b1));
      send(traffic.flat(changed[s], $urandom_range(0, 15), 4'hf, 8000, 1'b1));
    end
    drain();
    for (int s = 0; s < 4; s++) begin
      send(traffic.flat(untouched[s], $urandom_range(0, 15), 4'b0000, 6000, 1'b0));
      send(traffic.flat(changed[s], $urandom_range(0, 15), traffic.any_mask(), 6000, 1'b0));
    end
    drain();
    for (int s = 0; s < 4; s++) begin
      send(traffic.flat(untouched[s], $urandom_range(0, 15), traffic.any_mask(), 6000, 1'b1));
      send(traffic.flat(changed[s], $urandom_range(0, 15), traffic.any_mask(), 6000, 1'b1));
    end
    drain();
  endtask

  task automatic check_decision_cover();
    string names[3];
    names[0] = "fail";
    names[1] = "pass";
    names[2] = "unknown";
    for (int st = 0; st < 3; st++) begin
      for (int dt = 0; dt < 3; dt++) begin
        $display("decision row stencil %-7s depth %-7s: accept %0d reject %0d ambiguous %0d", names[st], names[dt],
                 board.rows[st][dt][VERDICT_ACCEPT], board.rows[st][dt][VERDICT_REJECT],
                 board.rows[st][dt][VERDICT_AMBIGUOUS]);
      end
    end
    for (int dt = 0; dt < 3; dt++) begin
      if (board.rows[TEST_FAIL][dt][VERDICT_REJECT] + board.rows[TEST_FAIL][dt][VERDICT_AMBIGUOUS] == 0) begin
        board.error($sformatf("no quad met a failing stencil test with depth %s", names[dt]));
      end
      if (board.rows[TEST_UNKNOWN][dt][VERDICT_AMBIGUOUS] == 0) begin
        board.error($sformatf("no quad met an unknown stencil test with depth %s", names[dt]));
      end
    end
    if (board.rows[TEST_FAIL][TEST_PASS][VERDICT_REJECT] + board.rows[TEST_FAIL][TEST_UNKNOWN][VERDICT_REJECT]
        + board.rows[TEST_FAIL][TEST_FAIL][VERDICT_REJECT] == 0
        || board.rows[TEST_FAIL][TEST_PASS][VERDICT_AMBIGUOUS] + board.rows[TEST_FAIL][TEST_UNKNOWN][VERDICT_AMBIGUOUS]
        + board.rows[TEST_FAIL][TEST_FAIL][VERDICT_AMBIGUOUS] == 0
        || board.rows[TEST_PASS][TEST_FAIL][VERDICT_REJECT] == 0
        || board.rows[TEST_PASS][TEST_FAIL][VERDICT_AMBIGUOUS] == 0
        || board.rows[TEST_PASS][TEST_PASS][VERDICT_ACCEPT] == 0
        || board.rows[TEST_PASS][TEST_UNKNOWN][VERDICT_AMBIGUOUS] == 0
        || board.rows[TEST_UNKNOWN][TEST_FAIL][VERDICT_REJECT] == 0
        || board.rows[TEST_UNKNOWN][TEST_FAIL][VERDICT_AMBIGUOUS] == 0) begin
      board.error("a row of the decision table was not reached");
    end
    for (int func = 0; func < 8; func++) begin
      $display("depth function %0d: fail %0d pass %0d unknown %0d", func, board.depth_outcomes[func][TEST_FAIL],
               board.depth_outcomes[func][TEST_PASS], board.depth_outcomes[func][TEST_UNKNOWN]);
      for (int dt = 0; dt < 3; dt++) begin
        bit possible;
        possible = !((func == CMP_NEVER && dt != TEST_FAIL) || (func == CMP_ALWAYS && dt != TEST_PASS));
        if (possible && board.depth_outcomes[func][dt] == 0) begin
          board.error($sformatf("depth function %0d never gave %s", func, names[dt]));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (board.anchors[p] == 0) begin
        board.error($sformatf("no quad anchored at pixel %0d", p));
      end
    end
    $display("anchor pixels %0d %0d %0d %0d", board.anchors[0], board.anchors[1], board.anchors[2], board.anchors[3]);
    for (int e = 0; e < 16; e++) begin
      if (board.exponents[e] == 0) begin
        board.error($sformatf("no quad with slope exponent %0d", e));
      end
    end
  endtask

  task automatic run_core_reset();
    logic [19:0] pool[$];
    logic [31:0] id_value;
    logic [1:0] id_resp;
    logic [1:0] write_resp;
    logic [31:0] counts[3];
    longint reset_cycle;
    cpl_t stray;
    board.latency_check = 1'b0;
    u_l2.fill_min = 20;
    u_l2.fill_max = 60;
    u_rmw.take_percent = 80;
    u_rmw.cpl_min = 10;
    u_rmw.cpl_max = 60;
    tile_pool(7, pool);
    preload_pool(pool, 50);
    set_bank(0, traffic.any_state());
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b1));

    for (int round = 0; round < 2; round++) begin
      random_traffic(pool, 150 + 100 * round, round % 2);
      while (u_l2.outstanding() == 0 && board.in_flight > 0) begin
        @(posedge clk);
      end
      fork
        u_axi.write(bank_word(1, 0), 32'h19, 4'hf, side_write_resp);
      join_none
      clocks(2 + round);
      reset_cycle = board.cycle;
      core_reset(4 + 4 * round);
      fork
        u_axi.read(REG_ID, side_data, side_resp);
      join_none
      for (int k = 0; k < 4; k++) begin
        send(traffic.flat(traffic.slice_tile(k, 50, 50 + round), k, 4'hf, 7000, 1'b0));
      end
      wait_ready();
      while (!u_axi.idle()) begin
        @(posedge clk);
      end
      id_value = side_data;
      id_resp = side_resp;
      write_resp = side_write_resp;
      if (u_quads.quads_taken == 0) begin
        board.error("no quad taken after the core reset");
      end
      if (id_value != ID_VALUE || id_resp != 2'b00) begin
        board.error($sformatf("ID read across the core reset gave %08h, %b", id_value, id_resp));
      end
      if (write_resp != 2'b00 && write_resp != 2'b10) begin
        board.error($sformatf("write cut by the core reset answered %b", write_resp));
      end
      $display("core reset %0d: ready after %0d clocks, cut write answered %b", round, ready_clocks, write_resp);
      // a write taken after the reset is a new write; one taken before shows nothing
      reg_expect(bank_word(1, 0), (write_resp == 2'b00 && u_axi.last_aw_cycle > reset_cycle) ? 32'h19 : 32'h0);
      check_errors(3'd0, 0, 0, 0);
      drain();
      configure();
      tile_pool(7, pool);
      preload_pool(pool, 50);
      set_bank(0, traffic.any_state());
      set_bank(1, traffic.depth_state(CMP_LESS, 1'b1));
    end
    random_traffic(pool, 200, 1'b0);
    drain();

    // injected errors: a fill with no read, a credit beyond 16, a completion with no entry
    reg_write(REG_ERROR, 32'h7);
    reg_read(REG_ERR_CPL, counts[0]);
    reg_read(REG_ERR_FILL, counts[1]);
    reg_read(REG_ERR_CREDIT, counts[2]);
    u_l2.stray_fill.push_back({board.clear_meta, board.clear_meta});
    clocks(30);
    check_errors(3'b010, counts[0], counts[1] + 1, counts[2]);
    u_rmw.stray_credit.push_back(2);
    clocks(30);
    check_errors(3'b110, counts[0], counts[1] + 1, counts[2] + 1);
    stray = '0;
    stray.tile = traffic.slice_tile(3, 60, 60);
    stray.meta = board.clear_meta;
    u_rmw.stray_cpl.push_back(stray);
    clocks(30);
    check_errors(3'b111, counts[0] + 1, counts[1] + 1, counts[2] + 1);
    reg_write(REG_ERROR, 32'h5);
    reg_expect(REG_ERROR, 32'h2);
    reg_write(REG_ERROR, 32'h7, 4'h0);
    reg_expect(REG_ERROR, 32'h2);
    reg_write(REG_ERROR, 32'h2);
    random_traffic(pool, 100, 1'b1);
    finish_checks(1'b1, 3'd0, counts[0] + 1, counts[1] + 1, counts[2] + 1);
  endtask

  // Four tiles fill one set in way order, the first is touched again, and a fifth tile misses. The
  // way touched last before the miss, and the fill before it, must stay resident.
  task automatic victim_choice();
    for (int s = 0; s < 4; s++) begin
      logic [19:0] tiles[5];
      logic [11:0] misses;
      logic [31:0] first;
      logic [31:0] last;
      misses = REG_SLICE_COUNTERS + 12'(16 * s) + 12'hc;
      for (int k = 0; k < 5; k++) begin
        tiles[k] = traffic.slice_tile(s, 3 + 16 * k, 9);
      end
      for (int k = 0; k < 4; k++) begin
        send(traffic.bounded(tiles[k], 100, 200, 1'b1));
        drain();
      end
      send(traffic.bounded(tiles[0], 100, 200, 1'b1));
      drain();
      send(traffic.bounded(tiles[4], 100, 200, 1'b1));
      drain();
      reg_read(misses, first);
      send(traffic.bounded(tiles[0], 100, 200, 1'b1));
      drain();
      send(traffic.bounded(tiles[3], 100, 200, 1'b1));
      drain();
      reg_read(misses, last);
      if (last != first) begin
        board.error($sformatf("slice %0d: %0d misses on the two ways used last before a replacement", s,
                              last - first));
      end
    end
  endtask

  task automatic run_flush();
    logic [19:0] resident[$];
    logic [19:0] misses[$];
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b1));
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));
    victim_choice();

    // a flush requested with fills outstanding and tiles pending
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 2; i++) begin
        resident.push_back(traffic.slice_tile(s, 12 + i, 3));
        preload(resident[$], random_pixels(1000, 2000, 1'b1, 8'd0));
      end
      misses.push_back(traffic.slice_tile(s, 14, 3));
    end
    warm(resident, 1'b1);
    u_rmw.cpl_hold = 1'b1;
    for (int i = 0; i < 8; i += 2) begin
      send(traffic.bounded(resident[i], 1400, 1600, 1'b1));
    end
    foreach (resident[i]) begin
      send(traffic.bounded(resident[i], 900, 950, 1'b0));
    end
    u_l2.fill_hold = 1'b1;
    foreach (misses[i]) begin
      send(traffic.bounded(misses[i], 100, 200, 1'b0));
    end
    wait_queue(0);
    while (u_l2.outstanding() == 0) begin
      @(posedge clk);
    end
    fork
      begin
        clocks(300);
        u_l2.fill_hold = 1'b0;
        clocks(300);
        u_rmw.cpl_hold = 1'b0;
      end
    join_none
    flush_check(1'b1, traffic.slice_tile(1, 60, 61));
    drain();
    foreach (resident[i]) begin
      send(pick_quad(resident[i], $urandom_range(0, 1)));
    end
    drain();

    // both halves of one backing-store word evicted together, and a read miss on the same index behind them
    for (int offset = 0; offset < 4; offset++) begin
      logic [19:0] left[5];
      logic [19:0] right[5];
      int tx;
      int ty;
      tx = 2 * (5 + offset);
      ty = 2 * (2 + offset);
      for (int k = 0; k < 4; k++) begin
        left[k] = traffic.key_of(tx + 32 * k, ty);
        right[k] = traffic.key_of(tx + 32 * k + 1, ty);
      end
      left[4] = traffic.key_of(tx + ((offset == 3) ? 160 : 128), ty);
      right[4] = traffic.key_of(tx + ((offset == 3) ? 161 : 129), ty);
      for (int k = 0; k < 4; k++) begin
        bundle_t bundle;
        bundle = '0;
        bundle.valid = 4'b0011;
        bundle.lane[0] = traffic.bounded(left[k], 3000 - 100 * offset, 3010 - 100 * offset, 1'b0);
        bundle.lane[1] = traffic.bounded(right[k], 3100 - 100 * offset, 3110 - 100 * offset, 1'b0);
        u_quads.push(bundle);
        drain();
      end
      send_on(traffic.bounded(left[4], 500, 600, 1'b0), 0);
      gap(offset % 3);
      send_on(traffic.bounded(right[4], 500, 600, 1'b0), 1);
      drain();
      send(pick_quad(left[0], 1'b0));
      send(pick_quad(right[0], 1'b0));
      drain();
    end
    $display("L2: %0d writes, %0d of them with one half", u_l2.writes, u_l2.partial_writes);
    finish_checks();
  endtask

  task automatic run_axi_reset();
    logic [19:0] keys[$];
    int high[16];
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] cut_value;
    logic [1:0] cut_resp;
    logic [31:0] base;
    draw_state_t bank0;
    bank0 = traffic.depth_state(CMP_GREATER, 1'b0);
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b1));
    set_bank(0, bank0);
    reg_read(REG_L2_BASE, base);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        keys.push_back(traffic.slice_tile(s, 16 + i, 16));
        high[4 * s + i] = 24'hc0_0000;
      end
    end
    warm(keys, 1'b1);

    // bank 1 streams all along
    stream_on = 1'b1;
    fork
      while (stream_on) begin
        int t;
        quad_t quad;
        logic [23:0] qmin;
        logic [23:0] qmax;
        t = $urandom_range(0, 15);
        quad = traffic.bounded(keys[t], high[t] - 10, high[t], 1'b1);
        quad_range(quad, qmin, qmax);
        high[t] = int'(qmin) - 1;
        wait_queue(2);
        send(quad);
      end
    join_none
    clocks(40);

    // busy flags while bank 1 has quads in flight
    for (int i = 0; i < 3; i++) begin
      reg_read(REG_STATUS, value);
      if (!value[5] || value[4]) begin
        board.error($sformatf("STATUS %02h with only bank 1 in flight", value[5:0]));
      end
    end

    // bank 0 rewritten while bank 1 is busy, then used
    bank0 = traffic.depth_state(CMP_LEQUAL, 1'b0);
    set_bank(0, bank0);
    for (int i = 0; i < 16; i++) begin
      send(traffic.bounded(keys[i], 1000, 2000, 1'b0));
    end

    // s_axi_aresetn at a write's handshake, and while it waits for its response
    while (u_quads.queued_bank(1'b0) != 0 || board.bank_in_flight[0] != 0) begin
      @(posedge clk);
    end
    for (int cut = 0; cut < 2; cut++) begin
    old_word = state_word(bank0, 2);
    new_word = old_word ^ 32'h0000_5a00;
    side_write_done = 1'b0;
    side_read_done = 1'b0;
    fork
      begin
        u_axi.write(bank_word(0, 2), new_word, 4'hf, side_write_resp);
        side_write_done = 1'b1;
      end
    join_none
    repeat (cut + 2) @(posedge s_axi_aclk);
    between_edges(1'b1);
    s_axi_aresetn = 1'b0;
    repeat (3) @(posedge s_axi_aclk);
    fork
      begin
        u_axi.read(bank_word(0, 2), side_data, side_resp);
        side_read_done = 1'b1;
      end
    join_none
    between_edges(1'b1);
    s_axi_aresetn = 1'b1;
    // the forked accesses copy their results one edge after the bus goes idle
    wait (side_write_done && side_read_done);
    value = side_data;
    resp = side_resp;
    cut_resp = side_write_resp;
    if (resp != 2'b00 || (value != old_word && value != new_word)) begin
      board.error($sformatf("bank 0 word 2 reads %08h (%b) after a write cut by s_axi_aresetn", value, resp));
    end
    bank0 = with_word(bank0, 2, value);
    board.bank[0] = bank0;
    $display("write cut by s_axi_aresetn: answered %b, %0s", cut_resp, (value == new_word) ? "took effect" : "dropped");
    end

    // s_axi_aresetn during a read, then a read in the first cycle after
    fork
      u_axi.read(REG_L2_BASE, cut_value, cut_resp);
    join_none
    @(posedge s_axi_aclk);
    between_edges(1'b1);
    s_axi_aresetn = 1'b0;
    repeat (2) @(posedge s_axi_aclk);
    between_edges(1'b1);
    side_read_done = 1'b0;
    fork
      begin
        u_axi.read(REG_L2_BASE, side_data, side_resp);
        side_read_done = 1'b1;
      end
    join_none
    s_axi_aresetn = 1'b1;
    wait (side_read_done);
    value = side_data;
    resp = side_resp;
    if (resp != 2'b00 || value != base) begin
      board.error($sformatf("L2_BASE reads %08h (%b) after s_axi_aresetn", value, resp));
    end

    // write and read of one register in the same clock
    begin
      logic [31:0] read_back;
      logic [1:0] write_result;
      logic [1:0] read_result;
      new_word = 32'h0000_33cc;
      u_axi.write_and_read(bank_word(0, 4), new_word, read_back, write_result, read_result);
      if (read_back != new_word || write_result != 2'b00 || read_result != 2'b00) begin
        board.error($sformatf("read beside a write returned %08h", read_back));
      end
      bank0 = with_word(bank0, 4, new_word);
      board.bank[0] = bank0;
    end

    // byte strobes, unmapped and read-only addresses
    reg_write(bank_word(0, 1), 32'hffff_ffff, 4'b0010);
    new_word = (state_word(bank0, 1) & 32'hffff_00ff) | 32'h0000_ff00;
    reg_expect(bank_word(0, 1), new_word);
    bank0 = with_word(bank0, 1, new_word);
    board.bank[0] = bank0;
    reg_expect(12'h0f0, 32'h0);
    reg_write(12'h0f4, 32'h1234_5678);
    reg_expect(12'h0f4, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_CTRL, 32'h1, 4'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h3);
    for (int i = 0; i < 16; i++) begin
      send(traffic.bounded(keys[i], 0, 3000, 1'b0));
    end
    clocks(200);
    stream_on = 1'b0;
    finish_checks();
  endtask

  // tree pseudo-LRU: the victim is the way not used last within the half not used last
  function automatic int plru_victim_of(int uses[$]);
    int last_half;
    int last_in_half[2];
    last_half = 0;
    last_in_half = '{0, 0};
    foreach (uses[i]) begin
      last_half = uses[i] >> 1;
      last_in_half[uses[i] >> 1] = uses[i] & 1;
    end
    return 2 * (1 - last_half) + (1 - last_in_half[1 - last_half]);
  endfunction

  task automatic read_misses(output logic [31:0] counts[4]);
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_SLICE_COUNTERS + 12'(16 * s) + 12'hc, counts[s]);
    end
  endtask

  // Four tiles fill an empty set in way order, some ways are used again, and a fifth tile misses. The
  // uses leave the last use in either way of either half, so every tree bit decides one of the cases.
  // Afterwards the three other ways must hit and the expected victim must miss, seen in MISSES.
  task automatic victim_positions();
    int reuse[6][2];
    reuse = '{'{-1, -1}, '{0, 3}, '{1, 2}, '{0, -1}, '{2, 1}, '{3, 1}};
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));
    for (int c = 0; c < 6; c++) begin
      logic [19:0] tiles[4][5];
      int uses[$];
      int victim;
      string order_text;
      logic [31:0] first[4];
      logic [31:0] kept[4];
      logic [31:0] taken[4];
      for (int way = 0; way < 4; way++) begin
        uses.push_back(way);
      end
      for (int i = 0; i < 2; i++) begin
        if (reuse[c][i] >= 0) begin
          uses.push_back(reuse[c][i]);
        end
      end
      victim = plru_victim_of(uses);
      order_text = "";
      foreach (uses[i]) begin
        order_text = {order_text, $sformatf("%0d", uses[i])};
      end
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 5; k++) begin
          tiles[s][k] = traffic.slice_tile(s, c + 16 * k, 25);
        end
      end

      // an empty set fills its ways in order
      foreach (uses[i]) begin
        for (int s = 0; s < 4; s++) begin
          send(traffic.flat(tiles[s][uses[i]], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
        end
      end
      for (int s = 0; s < 4; s++) begin
        send(traffic.flat(tiles[s][4], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
      end
      drain();

      read_misses(first);
      for (int way = 0; way < 4; way++) begin
        for (int s = 0; s < 4; s++) begin
          if (way != victim) begin
            send(traffic.flat(tiles[s][way], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
          end
        end
      end
      drain();
      read_misses(kept);
      for (int s = 0; s < 4; s++) begin
        send(traffic.flat(tiles[s][victim], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
      end
      drain();
      read_misses(taken);
      for (int s = 0; s < 4; s++) begin
        if (kept[s] != first[s] || taken[s] != kept[s] + 1) begin
          board.error($sformatf("slice %0d, ways used %s: %0d misses on the ways kept and %0d on way %0d, expected 0 and 1",
                                s, order_text, kept[s] - first[s], taken[s] - kept[s], victim));
        end
      end
    end
  endtask

  // ways of the sixteen sets in use on every slice, and the order in which each set used them
  logic [19:0] victim_ways[4][16][4];
  int          victim_uses[16][$];

  // fresh tiles fill the empty sets of one row in way order
  task automatic fill_sets(int row);
    for (int k = 0; k < 16; k++) begin
      victim_uses[k].delete();
      for (int way = 0; way < 4; way++) begin
        for (int s = 0; s < 4; s++) begin
          victim_ways[s][k][way] = traffic.slice_tile(s, k + 16 * way, 32 + row);
          preload(victim_ways[s][k][way], uniform_pixels(24'd2000, 8'd0));
          send(traffic.flat(victim_ways[s][k][way], $urandom_range(0, 15), 4'hf, 100, 1'b1));
        end
        victim_uses[k].push_back(way);
      end
    end
    settle();
  endtask

  // In each of the sixteen full sets the tile of one way takes an entry with an ambiguous quad whose
  // completion is parked, two hits move the tree to the target way, and a fifth tile misses. With
  // the pending tile on the tree's way the choice among the others is free, and otherwise the tree's
  // way is the victim. Afterwards the pending tile and the fifth tile must hit, and off the tree so
  // must the two other ways, seen in MISSES. After the retires, a quad at the pending tile's zmax
  // fails on its bounds and one at 5000 passes on the fifth tile's.
  task automatic victim_round(int round, int row, int target, bit on_tree, ref logic [19:0] used[$]);
    logic [19:0] fifth[4][16];
    int held[16];
    int tree[16];
    logic [31:0] filled[4];
    logic [31:0] missed[4];
    logic [31:0] kept[4];
    int counted[4];

    foreach (counted[s]) begin
      counted[s] = board.ambiguous[s];
    end
    for (int k = 0; k < 16; k++) begin
      int order[3];
      held[k] = on_tree ? target : (target + 1 + k % 3) % 4;
      order = '{held[k], target ^ 1, target ^ 2};
      for (int s = 0; s < 4; s++) begin
        logic [19:0] key;
        key = victim_ways[s][k][held[k]];
        u_rmw.parked[key] = 1'b1;
        send(traffic.make(key, 0, 4'b0011, longint'(truth(key).zmin - 10) * 16, 320, 0, 0, 1'b0, 1'b1));
      end
      for (int i = 1; i < 3; i++) begin
        for (int s = 0; s < 4; s++) begin
          send(traffic.flat(victim_ways[s][k][order[i]], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
        end
      end
      foreach (order[i]) begin
        victim_uses[k].push_back(order[i]);
      end
      tree[k] = plru_victim_of(victim_uses[k]);
    end
    settle();
    foreach (counted[s]) begin
      if (board.ambiguous[s] - counted[s] != 16) begin
        board.error($sformatf("round %0d, slice %0d: %0d of the 16 quads meant to hold entries were ambiguous",
                              round, s, board.ambiguous[s] - counted[s]));
      end
    end

    // the fifth tiles miss, then the ways that must stay hit
    read_misses(filled);
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 4; s++) begin
        fifth[s][k] = traffic.slice_tile(s, k + 16 * (4 + round), 32 + row);
        preload(fifth[s][k], uniform_pixels(24'd8000, 8'd0));
        send(traffic.flat(fifth[s][k], $urandom_range(0, 15), traffic.any_mask(), 5000, 1'b1));
        used.push_back(fifth[s][k]);
        used.push_back(victim_ways[s][k][held[k]]);
      end
    end
    settle();
    read_misses(missed);
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 4; s++) begin
        send(traffic.flat(victim_ways[s][k][held[k]], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
        send(traffic.flat(fifth[s][k], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
        if (held[k] != tree[k]) begin
          victim_ways[s][k][tree[k]] = fifth[s][k];
          for (int way = 0; way < 4; way++) begin
            if (way != held[k] && way != tree[k]) begin
              send(traffic.flat(victim_ways[s][k][way], $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
            end
          end
        end
      end
      victim_uses[k].push_back(tree[k]);
      victim_uses[k].push_back(held[k]);
      victim_uses[k].push_back(tree[k]);
      for (int way = 0; way < 4; way++) begin
        if (held[k] != tree[k] && way != held[k] && way != tree[k]) begin
          victim_uses[k].push_back(way);
        end
      end
    end
    settle();
    read_misses(kept);
    for (int s = 0; s < 4; s++) begin
      if (missed[s] - filled[s] != 16 || kept[s] != missed[s]) begin
        board.error($sformatf("round %0d, slice %0d: %0d misses for 16 fifth tiles and %0d on the ways kept",
                              round, s, missed[s] - filled[s], kept[s] - missed[s]));
      end
    end

    u_rmw.parked.delete();
    drain();
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 4; s++) begin
        send(traffic.flat(fifth[s][k], $urandom_range(0, 15), traffic.any_mask(), 5000, 1'b1));
        send(traffic.flat(victim_ways[s][k][held[k]], $urandom_range(0, 15), traffic.any_mask(),
                          int'(truth(victim_ways[s][k][held[k]]).zmax), 1'b1));
      end
      victim_uses[k].push_back(tree[k]);
      victim_uses[k].push_back(held[k]);
    end
    drain();
  endtask

  // A pending tile is never the victim, and otherwise the tree chooses. Each round holds every
  // entry of every slice, one for each set, and over the rounds the pending tile and the tree's way
  // go through all four ways. Rounds 0 to 2 put the pending tile on the tree's way, each in the fresh
  // sets of one row, because the victim is not known afterwards. Rounds 3 to 6 put it on another way
  // in the sets of row 0, whose ways stay known because the tree's way is the victim, and round 7 puts
  // it on the tree's way 3 there. Rows 0, 2, 4 and 6 must be empty here. The run comes to this case
  // after a reset or a flush, and store_tags and victim_positions keep to odd rows.
  task automatic pending_victims();
    logic [19:0] used[$];
    int latency[2];
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));

    // Fills return after two clocks here to keep the run's 384 misses per slice well inside the
    // watchdog. The victim choice does not depend on the fill latency.
    latency = '{u_l2.fill_min, u_l2.fill_max};
    u_l2.fill_min = 2;
    u_l2.fill_max = 2;
    for (int round = 0; round < 3; round++) begin
      fill_sets(2 + 2 * round);
      victim_round(round, 2 + 2 * round, round, 1'b1, used);
    end
    fill_sets(0);
    for (int round = 3; round < 7; round++) begin
      victim_round(round, 0, round - 3, 1'b0, used);
    end
    victim_round(7, 0, 3, 1'b1, used);
    u_l2.fill_min = latency[0];
    u_l2.fill_max = latency[1];
    expect_exact(used);
  endtask

  // Tiles 256 apart in x share a backing-store index and differ in one tag bit. Each such pair is
  // read in both orders, and the second tile must be read from L2 and decide on its own bounds.
  task automatic store_tags();
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));
    for (int order = 0; order < 2; order++) begin
      longint reads;
      reads = u_l2.reads;
      for (int s = 0; s < 4; s++) begin
        logic [19:0] near;
        logic [19:0] far;
        near = traffic.slice_tile(s, 40 + order, 17 + 2 * s);
        far = traffic.slice_tile(s, 168 + order, 17 + 2 * s);
        preload(near, uniform_pixels(24'd1000, 8'd0));
        preload(far, uniform_pixels(24'd8000, 8'd0));
        send(traffic.flat(order ? far : near, $urandom_range(0, 15), traffic.any_mask(), 5000, 1'b1));
        send(traffic.flat(order ? near : far, $urandom_range(0, 15), traffic.any_mask(), 5000, 1'b1));
      end
      drain();
      if (u_l2.reads - reads != 8) begin
        board.error($sformatf("%0d L2 reads for 8 tiles in 8 backing-store words", u_l2.reads - reads));
      end
    end
  endtask

  task automatic run_replacement();
    store_tags();
    victim_positions();
    pending_victims();
    finish_checks();
  endtask

  // a completion with no entry on each slice in turn, then on all four in consecutive clocks
  task automatic stray_completions();
    logic [31:0] count;
    logic [31:0] prior;
    logic [31:0] flags;
    reg_read(REG_ERR_CPL, prior);
    for (int s = 0; s < 5; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (s == 4 || lane == s) begin
          cpl_t stray;
          stray = '0;
          stray.tile = traffic.slice_tile(lane, 62, 62 + s);
          stray.meta = board.clear_meta;
          u_rmw.stray_cpl.push_back(stray);
        end
      end
      clocks(30);
      reg_read(REG_ERR_CPL, count);
      reg_read(REG_ERROR, flags);
      if (count - prior != ((s == 4) ? 4 : 1) || flags != 32'h1) begin
        board.error($sformatf("%s: ERR_CPL rose by %0d, ERROR reads %0h", (s == 4) ? "stray completions on every slice"
                              : $sformatf("a stray completion on slice %0d", s), count - prior, flags));
      end
      prior = count;
    end
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0);
  endtask

  // 32 ambiguous quads of one tile with their completions held: the count stops at 31, and the last
  // quad waits in its slice until a completion returns
  task automatic count_limit();
    logic [19:0] keys[4];
    int counted[4];
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));
    // the hit limit leaves out a quad that waits for its entry
    board.latency_check = 1'b0;
    for (int s = 0; s < 4; s++) begin
      counted[s] = board.ambiguous[s];
      keys[s] = traffic.slice_tile(s, 50, 50);
      preload(keys[s], uniform_pixels(24'd2000, 8'd0));
      u_rmw.parked[keys[s]] = 1'b1;
    end
    for (int i = 0; i < 32; i++) begin
      for (int s = 0; s < 4; s++) begin
        send(traffic.make(keys[s], i % 16, 4'b0011, 1990 * 16, 320, 0, 0, 1'b0, 1'b1));
      end
    end
    wait_queue(0);
    clocks(400);
    for (int s = 0; s < 4; s++) begin
      if (board.expected[s].size() != 1 || board.ambiguous[s] - counted[s] != 31) begin
        board.error($sformatf("slice %0d: %0d ambiguous results and %0d quads waiting with 31 completions held",
                              s, board.ambiguous[s] - counted[s], board.expected[s].size()));
      end
    end
    u_rmw.parked.delete();
    drain();
    board.latency_check = 1'b1;
  endtask

  // Each entry's live bounds are read at zmax after allocation, after an accepted update and after
  // the last completion. A quad at exactly zmax fails LESS, so any other upper bound changes its
  // verdict. Sixteen tiles per slice take every entry, each at its own depth, so that no entry can
  // pass for another, and quads of one tile are 64 apart. A tile outside the table is decided last
  // before the completions return, so that no completion meets its own tile in S3.
  task automatic live_bounds();
    logic [19:0] keys[4][16];
    int depth[16];
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b1));
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b0));
    for (int i = 0; i < 16; i++) begin
      depth[i] = 2000 + 100 * i;
      for (int s = 0; s < 4; s++) begin
        keys[s][i] = traffic.slice_tile(s, 48 + i, 52);
        preload(keys[s][i], uniform_pixels(24'(depth[i]), 8'd0));
        u_rmw.parked[keys[s][i]] = 1'b1;
      end
    end
    for (int step = 0; step < 5; step++) begin
      for (int i = 0; i < 16; i++) begin
        for (int s = 0; s < 4; s++) begin
          case (step)
            0: send(traffic.make(keys[s][i], 0, 4'b0011, longint'(depth[i] - 10) * 16, 320, 0, 0, 1'b0, 1'b1));
            2: send(traffic.flat(keys[s][i], $urandom_range(0, 15), traffic.any_mask(), depth[i] - 1000, 1'b0));
            default: send(traffic.flat(keys[s][i], $urandom_range(0, 15), traffic.any_mask(), depth[i], 1'b1));
          endcase
        end
      end
      settle();
      if (step == 3) begin
        for (int s = 0; s < 4; s++) begin
          send(traffic.flat(traffic.slice_tile(s, 47, 52), $urandom_range(0, 15), traffic.any_mask(), 100, 1'b1));
        end
        settle();
        u_rmw.parked.delete();
        drain();
      end
    end
    drain();
    begin
      logic [19:0] used[$];
      foreach (keys[s, i]) begin
        used.push_back(keys[s][i]);
      end
      expect_exact(used);
    end
  endtask

  task automatic run_pending_table();
    stray_completions();
    count_limit();
    live_bounds();
    finish_checks(1'b1, 3'd0, 8);
  endtask

  // retire starvation and round robin on slice 0
  localparam int RETIRE_BOUND = 16 * (8 + 4);
  localparam int RETIRE_LEAD = 4;

  logic [19:0] retire_fillers[4];
  logic [19:0] retire_pool[$];
  int          rivals_drawn = 0;

  function automatic logic [19:0] next_rival();
    logic [19:0] key;
    key = retire_pool[rivals_drawn % retire_pool.size()];
    rivals_drawn++;
    return key;
  endfunction

  function automatic quad_t straddling(logic [19:0] key);
    return traffic.bounded(key, 1400, 1600, 1'b0);
  endfunction

  function automatic quad_t below(logic [19:0] key);
    return traffic.bounded(key, 10, 20, 1'b0);
  endfunction

  // The waiting tile opens with an ambiguous quad and an accepted quad whose range reaches one unit
  // below the depth it writes. The entry keeps that range in its union until it retires.
  function automatic void waiting_quads(logic [19:0] key, output int depth, output int sub, output logic [3:0] mask,
                                        output quad_t quads[2]);
    depth = int'(truth(key).zmin) - 100;
    sub = $urandom_range(0, 15);
    mask = traffic.any_mask();
    u_rmw.parked[key] = 1'b1;
    quads[0] = straddling(key);
    quads[1] = traffic.make(key, sub, mask, longint'(depth) * 16 + 8, 0, 0, 0, 1'b0, 1'b1);
  endfunction

  // The waiting entry is flagged four clocks after its completion is at the port, and a quad queued
  // now reaches S3 eight clocks later, so the second quad finds the entry after RETIRE_BOUND clocks of
  // waiting at the earliest.
  function automatic bit second_due(logic [19:0] key);
    tile_model t;
    t = board.tile(key);
    return t.cpl_cycle.size() != 0 && board.cycle + RETIRE_LEAD >= t.cpl_cycle[0] + RETIRE_BOUND;
  endfunction

  // An entry that retired in time was freed before the second ambiguous quad, whose completion then
  // gives the tile's exact bounds, and a quad one unit below the written depth is accepted. An entry
  // still flagged took the second quad with its old union, and that quad is ambiguous.
  task automatic check_waiting(logic [19:0] key, int depth, int sub, logic [3:0] mask, string where);
    int accepted;
    drain();
    accepted = board.accepted[0];
    send(traffic.flat(key, sub, mask, depth, 1'b0));
    drain();
    if (board.accepted[0] != accepted + 1) begin
      board.error($sformatf("%s: flagged tile %05h did not retire within %0d clocks", where, key, RETIRE_BOUND));
    end
  endtask

  // MC-7: four joiners are made pending, completed and joined by an accepted quad of their tile in
  // turn, one join every six clocks, while the waiting entry is flagged. Each join comes 17 quads
  // after its joiner's ambiguous quad, a few clocks after the completion flags the entry, so that the
  // first joins already come before a held gap. A held gap in a full-rate stream leaves gaps behind
  // it through the intake buffer's ready loop, and every gap would retire some flagged entry.
  task automatic joined_retires(logic [19:0] waiting, logic [19:0] joiners[4], int open_frame);
    quad_t opening[2];
    int depth;
    int sub;
    logic [3:0] mask;
    int left;
    waiting_quads(waiting, depth, sub, mask, opening);
    if (open_frame < 0) begin
      send(opening[0]);
      send(opening[1]);
    end
    left = -1;
    for (int slot = 0; left != 0; slot++) begin
      int frame;
      int position;
      frame = slot / 6;
      position = slot % 6;
      wait_queue(3);
      if (slot == 60) begin
        u_rmw.parked.delete(waiting);
      end
      if (position == 0 && frame >= 3) begin
        send(below(joiners[(frame + 1) % 4]));
      end else if (position == 1) begin
        send(straddling(joiners[frame % 4]));
      end else if (frame == open_frame && position < 4) begin
        send(opening[position - 2]);
      end else if (left < 0 && second_due(waiting)) begin
        send(straddling(waiting));
        left = 18;
      end else begin
        send(below(retire_fillers[slot % 4]));
      end
      if (left > 0) begin
        left--;
      end
    end
    check_waiting(waiting, depth, sub, mask, "joined retires");
  endtask

  // Round robin through every entry. The waiting tile takes the given entry and fifteen rivals the
  // others. S3 then has a gap every six clocks, and the ambiguous quad of a new tile right behind
  // each gap takes the entry that the gap freed, so all sixteen entries stay in use and those ahead
  // of the round-robin start stay flagged. A choice that passes over one entry keeps it waiting.
  task automatic rotating_retires(int entry);
    logic [19:0] waiting;
    logic [19:0] rivals[15];
    quad_t opening[2];
    int depth;
    int sub;
    logic [3:0] mask;
    int left;
    int position;
    int frames;
    bit started;
    waiting = traffic.slice_tile(0, entry, 1);
    foreach (rivals[i]) begin
      rivals[i] = next_rival();
      u_rmw.parked[rivals[i]] = 1'b1;
    end
    waiting_quads(waiting, depth, sub, mask, opening);
    for (int i = 0; i < entry; i++) begin
      send(straddling(rivals[i]));
    end
    send(opening[0]);
    send(opening[1]);
    for (int i = entry; i < 15; i++) begin
      send(straddling(rivals[i]));
    end
    wait_queue(0);
    while (board.in_flight != 0) begin
      @(posedge clk);
    end

    // the first gap comes after the first flag, so that every gap retires an entry
    started = 1'b0;
    position = 0;
    frames = 0;
    left = -1;
    for (int slot = 0; left != 0; slot++) begin
      wait_queue(3);
      if (slot == 8) begin
        u_rmw.parked.delete(rivals[0]);
      end
      if (!started && board.tile(rivals[0]).cpl_cycle.size() != 0) begin
        started = 1'b1;
        for (int i = 1; i < 15; i++) begin
          u_rmw.parked.delete(rivals[i]);
        end
      end
      if (!started || position > 1) begin
        send(below(retire_fillers[slot % 4]));
      end else if (position == 0) begin
        gap(1);
      end else if (left < 0 && second_due(waiting)) begin
        send(straddling(waiting));
        left = 18;
      end else begin
        send(straddling(next_rival()));
      end
      if (started) begin
        position = (position + 1) % 6;
        frames += (position == 0);
        if (frames == 4 && position == 0) begin
          u_rmw.parked.delete(waiting);
        end
      end
      if (left > 0) begin
        left--;
      end
    end
    check_waiting(waiting, depth, sub, mask, $sformatf("round robin at entry %0d", entry));
  endtask

  // The last flagged entry of a slice is retired by a join in the clock that sets the starvation hold.
  // The retire must end the hold as well, because the pending table's gate closes once S3 is empty and
  // a hold kept there stops S1 for good.
  localparam int JOIN_FIRST = 10;
  localparam int JOIN_LAST = 26;

  // counted by the white-box checks of the project's own runs, which also set white_box
  int held_joins[4] = '{default: 0};
  bit white_box = 1'b0;

  // Each slice opens an entry with an ambiguous quad and streams hits of other tiles behind it, one a
  // clock, so that only a join or a held gap retires the entry. With completions 4 clocks after the RMW
  // unit takes a quad, the entry is flagged 13 clocks after the ambiguous quad is in S3, the hold is set
  // in the 20th clock and the held gap retires the entry in the 24th. The joining hit takes each
  // position from 10 to 26 in turn, and nothing follows it for eight clocks. The quad sent then must
  // get its result.
  task automatic joins_at_hold();
    logic [19:0] keys[$];
    for (int s = 0; s < 4; s++) begin
      keys.push_back(traffic.slice_tile(s, 12, 0));
      for (int i = 0; i < 4 && s > 0; i++) begin
        keys.push_back(traffic.slice_tile(s, i, 0));
      end
    end
    foreach (keys[i]) begin
      preload(keys[i], random_pixels(1000, 2000, 1'b1, 8'd0));
    end
    foreach (keys[i]) begin
      send(below(keys[i]));
    end
    drain();

    for (int s = 0; s < 4; s++) begin
      logic [19:0] key;
      int reached;
      key = traffic.slice_tile(s, 12, 0);
      reached = held_joins[s];
      for (int position = JOIN_FIRST; position <= JOIN_LAST; position++) begin
        int waited;
        send(straddling(key));
        for (int i = 1; i < position; i++) begin
          send(below(traffic.slice_tile(s, i % 4, 0)));
        end
        send(below(key));
        gap(8);
        send(below(traffic.slice_tile(s, 0, 0)));
        wait_queue(0);
        waited = 0;
        while ((board.in_flight != 0 || u_rmw.held() != 0) && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 200) begin
          board.error($sformatf("slice %0d: %0d quads without a result after a join at position %0d", s,
                                board.in_flight, position));
          return;
        end
      end
      if (white_box && held_joins[s] == reached) begin
        board.error($sformatf("slice %0d: no join retired the last flagged entry in the clock that sets the hold", s));
      end
    end
  endtask

  task automatic run_retire_starve();
    logic [19:0] joiners[4];
    logic [19:0] keys[$];
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b0));
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b1));
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 4;
    for (int i = 0; i < 4; i++) begin
      retire_fillers[i] = traffic.slice_tile(0, i, 0);
      joiners[i] = traffic.slice_tile(0, 4 + i, 0);
      keys.push_back(retire_fillers[i]);
      keys.push_back(joiners[i]);
    end
    for (int i = 0; i < 64; i++) begin
      retire_pool.push_back(traffic.slice_tile(0, i % 16, 2 + i / 16));
      keys.push_back(retire_pool[i]);
    end
    for (int i = 0; i < 16; i++) begin
      keys.push_back(traffic.slice_tile(0, i, 1));
    end
    keys.push_back(traffic.slice_tile(0, 8, 0));
    keys.push_back(traffic.slice_tile(0, 9, 0));
    foreach (keys[i]) begin
      preload(keys[i], random_pixels(1000, 2000, 1'b1, 8'd0));
    end
    foreach (keys[i]) begin
      send(below(keys[i]));
    end
    drain();

    joined_retires(traffic.slice_tile(0, 8, 0), joiners, -1);
    joined_retires(traffic.slice_tile(0, 9, 0), joiners, 4);
    for (int entry = 0; entry < 16; entry++) begin
      rotating_retires(entry);
    end
    joins_at_hold();
    finish_checks();
  endtask

  // partners as after reset, for a run that follows another in one simulation
  function automatic void partner_defaults();
    u_l2.ready_percent = 100;
    u_l2.fill_min = 6;
    u_l2.fill_max = 20;
    u_l2.fill_hold = 1'b0;
    u_l2.ready_off_with_fill = 1'b0;
    u_rmw.take_percent = 100;
    u_rmw.take_hold = 1'b0;
    u_rmw.cpl_hold = 1'b0;
    u_rmw.cpl_budget = 0;
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 12;
    u_rmw.parked.delete();
    board.latency_check = 1'b1;
  endfunction

  // error counters at the start of a run, with ERROR cleared
  task automatic error_counts(output logic [31:0] counts[3]);
    reg_write(REG_ERROR, 32'h7);
    reg_read(REG_ERR_CPL, counts[0]);
    reg_read(REG_ERR_FILL, counts[1]);
    reg_read(REG_ERR_CREDIT, counts[2]);
  endtask

  // L2 fill port: eight bundles of cold misses, one quad a slice, each fill 20 clocks after its header
  task automatic cold_bundles();
    longint reads;
    u_l2.fill_min = 20;
    u_l2.fill_max = 20;
    u_l2.ready_percent = 100;
    reads = u_l2.reads;
    for (int k = 0; k < 8; k++) begin
      bundle_t bundle;
      bundle = '0;
      for (int s = 0; s < 4; s++) begin
        bundle.valid[s] = 1'b1;
        bundle.lane[s] = pick_quad(traffic.slice_tile(s, 4 * k + s, 30), 1'b0);
      end
      u_quads.push(bundle);
    end
    drain();
    if (u_l2.reads - reads != 32) begin
      board.error($sformatf("%0d L2 reads for 32 cold misses", u_l2.reads - reads));
    end
  endtask

  // Eight tiles of each slice share one cache set, and each backing-store index holds two of their
  // pairs, so that dirty pairs are written back and written around while fills return. L2 keeps
  // l2_req_ready low in every clock in which it offers a fill.
  task automatic held_requests();
    logic [19:0] pool[$];
    longint writes;
    longint partial;
    longint held;
    longint taken;
    u_l2.ready_off_with_fill = 1'b1;
    u_l2.fill_min = 1;
    u_l2.fill_max = 6;
    u_rmw.take_percent = 70;
    u_rmw.cpl_min = 4;
    u_rmw.cpl_max = 30;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        pool.push_back(traffic.slice_tile(s, 3 + 16 * k, 5));
      end
    end
    preload_pool(pool, 50);
    writes = u_l2.writes;
    partial = u_l2.partial_writes;
    held = requests_held;
    taken = fills_past_request;
    for (int phase = 0; phase < 4; phase++) begin
      set_bank(phase % 2, (phase < 2) ? traffic.depth_state(CMP_LESS, 1'b1) : traffic.any_state());
      for (int i = 0; i < 100; i++) begin
        bundle_t bundle;
        bundle = '0;
        for (int lane = 0; lane < 4; lane++) begin
          bundle.valid[lane] = 1'b1;
          bundle.lane[lane] = pick_quad(pool[$urandom_range(0, pool.size() - 1)], phase % 2);
        end
        wait_queue(4);
        u_quads.push(bundle);
      end
    end
    drain();
    $display("held requests: %0d L2 writes (%0d of one half), %0d clocks with a beat behind a fill, %0d fills then",
             u_l2.writes - writes, u_l2.partial_writes - partial, requests_held - held, fills_past_request - taken);
    if (u_l2.writes - writes == u_l2.partial_writes - partial || u_l2.partial_writes == partial
        || requests_held - held < 20) begin
      board.error("the traffic did not write pairs back and around with beats held behind fills");
    end
  endtask

  task automatic run_l2_fill();
    logic [31:0] counts[3];
    partner_defaults();
    stall_limit = 3000;
    error_counts(counts);
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b1));
    cold_bundles();
    held_requests();
    finish_checks(1'b1, 3'd0, counts[0], counts[1], counts[2]);
    stall_limit = 0;
  endtask

  // The walk may not start while the completion is held. Its first sign at the ports is an L2 beat,
  // because the traffic before the flush request has settled.
  task automatic flush_held(int length, logic [19:0] owed);
    logic [31:0] status;
    longint ends;
    longint beats;
    bit busy_seen;
    ends = board.cycle + length;
    beats = u_l2.reads + u_l2.writes;
    busy_seen = 1'b0;
    while (board.cycle < ends) begin
      reg_read(REG_STATUS, status);
      busy_seen |= status[1];
      if (status[0] || status[3]) begin
        board.error($sformatf("STATUS %02h during a flush with the completion of tile %05h held", status[5:0], owed));
        break;
      end
    end
    if (!busy_seen) begin
      board.error("flush_busy never seen during a flush held by a completion");
    end
    if (u_l2.reads + u_l2.writes != beats) begin
      board.error($sformatf("the flush sent %0d L2 requests with the completion of tile %05h held",
                            u_l2.reads + u_l2.writes - beats, owed));
    end
  endtask

  task automatic flush_end();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[0] && polls < 4000) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (!status[0]) begin
      board.error($sformatf("flush never finished (STATUS %02h)", status[5:0]));
    end
    foreach (board.tiles[key]) begin
      board.check_flushed(key, u_l2.tile_meta(key));
    end
    board.forget_residency();
  endtask

  // Tile T of slice s has an accepted quad and then an ambiguous one whose completion the RMW unit
  // holds. Completions for tiles of the same slice with no entry must be dropped without standing for
  // T's, so that STATUS.idle stays 0 and a flush waits for T's completion. T's pair sits at
  // backing-store index 0 or 64, among the first rows that a flush walk writes to L2.
  task automatic stray_while_owed(int slice, int strays);
    logic [19:0] owed;
    logic [31:0] prior;
    logic [31:0] value;
    int sub;
    int ambiguous;
    owed = traffic.slice_tile(slice, 0, 8);
    sub = $urandom_range(0, 15);
    ambiguous = board.ambiguous[slice];
    u_rmw.parked[owed] = 1'b1;
    send(traffic.flat(owed, sub, 4'b0001, 24'h10_0000, 1'b1));
    send(traffic.flat(owed, sub, 4'hf, 24'h80_0000, 1'b0));
    settle();
    if (board.ambiguous[slice] != ambiguous + 1) begin
      board.error($sformatf("slice %0d: the quad meant to leave tile %05h owed was not ambiguous", slice, owed));
    end

    reg_read(REG_ERR_CPL, prior);
    for (int i = 0; i < strays; i++) begin
      cpl_t stray;
      stray = '0;
      stray.tile = traffic.slice_tile(slice, 57 + i % 2, 56 + i / 2);
      stray.meta = board.clear_meta;
      u_rmw.stray_cpl.push_back(stray);
    end
    clocks(30);
    reg_read(REG_ERR_CPL, value);
    if (value - prior != 32'(strays)) begin
      board.error($sformatf("slice %0d: ERR_CPL rose by %0d for %0d completions with no entry", slice, value - prior,
                            strays));
    end
    reg_expect(REG_ERROR, 32'h1);
    clocks(200);
    reg_read(REG_STATUS, value);
    if (value[3]) begin
      board.error($sformatf("slice %0d: STATUS %02h shows idle with the completion of tile %05h owed", slice,
                            value[5:0], owed));
    end
    reg_write(REG_ERROR, 32'h1);

    // the flush waits for T's completion
    reg_write(REG_CTRL, ctrl_value | 32'h1);
    flush_held(2000, owed);
    u_rmw.parked.delete(owed);
    flush_end();
    reg_expect(REG_ERR_CPL, prior + 32'(strays));
    reg_expect(REG_ERROR, 32'h0);
  endtask

  // completions with no entry for slices that owe nothing leave the count of owed completions at zero
  task automatic stray_unowed();
    logic [31:0] prior;
    logic [31:0] value;
    logic [19:0] keys[4];
    reg_read(REG_ERR_CPL, prior);
    for (int i = 0; i < 8; i++) begin
      cpl_t stray;
      stray = '0;
      stray.tile = traffic.slice_tile(i % 4, 60 + i / 4, 57);
      stray.meta = board.clear_meta;
      u_rmw.stray_cpl.push_back(stray);
    end
    clocks(30);
    reg_expect(REG_ERR_CPL, prior + 32'd8);
    reg_expect(REG_ERROR, 32'h1);
    reg_write(REG_ERROR, 32'h1);
    clocks(200);
    reg_read(REG_STATUS, value);
    if (!value[3]) begin
      board.error($sformatf("STATUS %02h is not idle after completions with no entry and none owed", value[5:0]));
    end

    // one owed completion on each slice, then none
    for (int s = 0; s < 4; s++) begin
      keys[s] = traffic.slice_tile(s, 56, 58);
      u_rmw.parked[keys[s]] = 1'b1;
      send(traffic.flat(keys[s], 0, 4'b0001, 24'h10_0000, 1'b1));
      send(traffic.flat(keys[s], 0, 4'hf, 24'h80_0000, 1'b0));
    end
    settle();
    clocks(200);
    reg_read(REG_STATUS, value);
    if (value[3]) begin
      board.error($sformatf("STATUS %02h shows idle with four completions owed", value[5:0]));
    end
    u_rmw.parked.delete();
    drain();
    clocks(200);
    reg_read(REG_STATUS, value);
    if (!value[3]) begin
      board.error($sformatf("STATUS %02h is not idle once every completion has returned", value[5:0]));
    end
  endtask

  task automatic run_stray_cpl();
    logic [31:0] counts[3];
    partner_defaults();
    error_counts(counts);
    set_bank(1, traffic.depth_state(CMP_LESS, 1'b1));
    set_bank(0, traffic.depth_state(CMP_GREATER, 1'b1));
    for (int s = 0; s < 4; s++) begin
      stray_while_owed(s, 1 + s);
    end
    stray_unowed();
    finish_checks(1'b1, 3'd0, counts[0] + 18, counts[1], counts[2]);
  endtask

  // cycle at which the bench saw a quad taken
  task automatic wait_taken(int tag, output longint taken);
    int waited;
    waited = 0;
    while (board.by_tag[tag].accepted == 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    taken = board.by_tag[tag].accepted;
    if (taken == 0) begin
      board.error($sformatf("quad %0d was not taken", tag));
    end
  endtask

  // With the RMW unit taking nothing, 16 of 17 ambiguous quads leave on every lane.
  task automatic full_credits(logic [19:0] keys[4], string where);
    board.latency_check = 1'b0;
    u_rmw.take_hold = 1'b1;
    for (int i = 0; i < 17; i++) begin
      bundle_t bundle;
      bundle = '0;
      for (int s = 0; s < 4; s++) begin
        bundle.valid[s] = 1'b1;
        bundle.lane[s] = traffic.bounded(keys[s], 1400, 1600, 1'b0);
      end
      u_quads.push(bundle);
    end
    wait_queue(0);
    clocks(150);
    for (int s = 0; s < 4; s++) begin
      if (u_rmw.lane_queued(s) != 16) begin
        board.error($sformatf("%s: lane %0d sent %0d ambiguous quads on 16 credits", where, s, u_rmw.lane_queued(s)));
      end
    end
    u_rmw.take_hold = 1'b0;
    drain();
    board.latency_check = 1'b1;
  endtask

  // An ambiguous hit leaves on lane s in clock X with the lane holding all 16 credits and the RMW unit
  // taking nothing. An excess credit in clock X + offset must be dropped at once for offsets up to 0,
  // and for offset 1 it is the quad's own credit and must be taken. A quad of another lane leaves in
  // the same clock, and its credit comes in the clock after.
  task automatic credit_case(logic [19:0] keys[4], int lane, int offset, int latency);
    int partner;
    quad_t own;
    quad_t other;
    bundle_t bundle;
    longint taken;
    longint leave;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] flags;
    int dropped;
    string where;
    partner = (lane + 1 + (offset + 4) % 3) % 4;
    dropped = (offset <= 0) ? 1 : 0;
    where = $sformatf("lane %0d, credit in X%s%0d", lane, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
    reg_write(REG_ERROR, 32'h4);
    reg_read(REG_ERR_CREDIT, first);
    u_rmw.take_hold = 1'b1;
    own = traffic.bounded(keys[lane], 1400, 1600, 1'b0);
    other = traffic.bounded(keys[partner], 1400, 1600, 1'b0);
    bundle = '0;
    bundle.valid = 4'b0011;
    bundle.lane[0] = own;
    bundle.lane[1] = other;
    for (int s = 0; s < 4; s++) begin
      amb_log[s].delete();
      credit_log[s].delete();
    end
    east_log = 1'b1;
    u_quads.push(bundle);
    wait_taken(int'(own.tag), taken);
    leave = taken + latency;
    u_rmw.credit_at(lane, leave + offset, offset > 0);
    u_rmw.credit_at(partner, leave + 1, 1'b1);
    while (board.cycle <= leave + 2) begin
      @(negedge clk);
    end
    east_log = 1'b0;

    // the port saw what the case meant
    for (int s = 0; s < 4; s++) begin
      longint quads[$];
      longint credits[$];
      if (s == lane || s == partner) begin
        quads.push_back(leave);
      end
      if (s == lane) begin
        credits.push_back(leave + offset);
      end else if (s == partner) begin
        credits.push_back(leave + 1);
      end
      if (amb_log[s] != quads || credit_log[s] != credits) begin
        board.error($sformatf("%s: lane %0d had %0d quads and %0d credits at the port, not as planned around X = %0d",
                              where, s, amb_log[s].size(), credit_log[s].size(), leave));
      end
    end

    reg_read(REG_ERR_CREDIT, second);
    reg_read(REG_ERROR, flags);
    if (second - first != 32'(dropped) || flags != 32'(dropped << 2)) begin
      board.error($sformatf("%s: ERR_CREDIT rose by %0d and ERROR reads %0h at once, expected %0d and %0h", where,
                            second - first, flags, dropped, dropped << 2));
    end
    reg_write(REG_ERROR, 32'h4);

    // the quad's own credit when the unit takes it
    u_rmw.take_hold = 1'b0;
    drain();
    reg_read(REG_ERR_CREDIT, third);
    reg_read(REG_ERROR, flags);
    if (third != second || flags != 32'h0) begin
      board.error($sformatf("%s: the quad's own credit raised ERR_CREDIT by %0d and left ERROR at %0h", where,
                            third - second, flags));
    end
    full_credits(keys, where);
  endtask

  task automatic run_credit_edge();
    logic [31:0] counts[3];
    logic [19:0] keys[4];
    longint taken;
    int latency;
    quad_t probe;
    partner_defaults();
    error_counts(counts);
    set_bank(0, traffic.depth_state(CMP_LESS, 1'b0));
    for (int s = 0; s < 4; s++) begin
      keys[s] = traffic.slice_tile(s, 24, 24);
      preload(keys[s], random_pixels(1000, 2000, 1'b1, 8'd0));
      send(traffic.bounded(keys[s], 10, 20, 1'b0));
    end
    drain();
    full_credits(keys, "start");

    // departure clock of a lone ambiguous hit, counted from the edge that took it
    for (int s = 0; s < 4; s++) begin
      amb_log[s].delete();
    end
    east_log = 1'b1;
    probe = traffic.bounded(keys[0], 1400, 1600, 1'b0);
    send_on(probe, 0);
    wait_taken(int'(probe.tag), taken);
    drain();
    east_log = 1'b0;
    latency = (amb_log[0].size() == 1) ? int'(amb_log[0][0] - taken) : 0;
    $display("an ambiguous hit is sampled at the port %0d clocks after the edge that took it", latency);
    if (latency == 0) begin
      board.error("the lone ambiguous hit did not leave on lane 0");
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = -4; offset <= 1; offset++) begin
        credit_case(keys, lane, offset, latency);
      end
    end
    finish_checks(1'b1, 3'd0, counts[0], counts[1], counts[2] + 20);
  endtask

  initial begin
    real period_ns;
    int seed;
    string runs[$];
    string next_run;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ctrl_value = 32'h0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    runs.push_back(test_name);
    // a second run in the same simulation keeps the sign-off's bench within its twelve runs
    if ($value$plusargs("then=%s", next_run)) begin
      runs.push_back(next_run);
      test_name = {test_name, " then ", next_run};
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    board = new;
    traffic = new;
    trace_axi = $test$plusargs("trace_axi");
    trace_from = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    board.trace = $test$plusargs("trace_quads");
    running = 1'b1;
    fork
      clock_loop();
    join_none
    $display("run %s, seed %0d, clock %0d ps", test_name, seed, high_ps + low_ps);

    if (runs[0] != "reset_start") begin
      start();
    end
    // Each run is forked as a process of its own and joined at once: the
    // simulator then compiles each run's tasks as a function of its own, not all
    // runs as one (a single function of 20 MB of C++ took 25 minutes).
    foreach (runs[r]) begin
      run_start = board.cycle;
      case (runs[r])
        "workload": fork run_workload(); join
        "idle": fork run_idle(); join
        "quarter": fork run_quarter(); join
        "mixed": fork run_mixed(); join
        "reset_start": fork run_reset_start(); join
        "same_tile": fork run_same_tile(); join
        "ambiguous": fork
          begin
            run_ambiguous();
            run_retire_starve();
          end
        join
        "bundle": fork run_bundle(); join
        "decision": fork
          begin
            run_decision();
            run_replacement();
          end
        join
        "core_reset": fork run_core_reset(); join
        "flush": fork
          begin
            run_flush();
            run_pending_table();
          end
        join
        "axi_reset": fork run_axi_reset(); join
        "l2_fill": fork run_l2_fill(); join
        "stray_cpl": fork run_stray_cpl(); join
        "credit_edge": fork run_credit_edge(); join
        default: board.error($sformatf("no run named %s", runs[r]));
      endcase
    end

    print_summary();
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", board.errors, test_name);
    end
    running = 1'b0;
  end

endmodule
