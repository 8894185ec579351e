// Bound into the testbench, the slices and the macro models, which stay as they
// are. Given a window, it dumps the design's activity over it, counts what the
// cluster did in it and ends the run at its close.

package hiz_power_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // the window in ps; an edge belongs to it when from_ps <= time < to_ps
  longint from_ps = 0;
  longint to_ps = 0;
  longint period_ps = 1;
  longint high_ps = 0;

  // the last edge of each kind before the window, in ps (-1 for none)
  longint last_macro_ps = -1;
  longint last_config_ps = -1;

  // macro probes: enabled reads, writes and clocks in the window, by instance
  longint unsigned macro_reads[string];
  longint unsigned macro_writes[string];
  longint unsigned macro_clocks[string];
  bit              macro_enabled_at[longint];

  // slice probes: port events in the window, by instance
  typedef enum int {
    QUADS, RESULTS, ACCEPTED, REJECTED, AMBIGUOUS, AMB_OUT, BS_READS, BS_WRITES, FILLS, CONFIG, GATE_OPEN, SLICE_COUNTS
  } slice_count_t;
  typedef longint unsigned slice_counts_t[SLICE_COUNTS];
  slice_counts_t slice_counts[string];

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic bit in_window();
    return now_ps() >= from_ps && now_ps() < to_ps;
  endfunction

  function automatic bit before_window();
    return now_ps() < from_ps;
  endfunction

  // rising edges of clk are numbered from 1, the first at one low phase after time zero
  function automatic longint edge_of(longint time_ps);
    return (time_ps < 0) ? -1 : (time_ps + high_ps) / period_ps;
  endfunction

endpackage

module hiz_power_macro_probe (
  input logic core_clk,
  input logic read_clk,
  input logic read_enable,
  input logic write_clk,
  input logic write_enable
);

  string name;

  initial begin
    name = $sformatf("%m");
    hiz_power_pkg::macro_reads[name] = 0;
    hiz_power_pkg::macro_writes[name] = 0;
    hiz_power_pkg::macro_clocks[name] = 0;
  end

  always @(posedge read_clk) begin
    if (read_enable && hiz_power_pkg::in_window()) begin
      hiz_power_pkg::macro_reads[name]++;
    end
  end

  always @(posedge write_clk) begin
    if (write_enable && hiz_power_pkg::in_window()) begin
      hiz_power_pkg::macro_writes[name]++;
    end
  end

  // an enable seen at an edge of the ungated clock counts, whether or not its own clock runs
  always @(posedge core_clk) begin
    if (read_enable || write_enable) begin
      if (hiz_power_pkg::in_window()) begin
        hiz_power_pkg::macro_clocks[name]++;
        hiz_power_pkg::macro_enabled_at[hiz_power_pkg::now_ps()] = 1'b1;
      end else if (hiz_power_pkg::before_window()) begin
        hiz_power_pkg::last_macro_ps = hiz_power_pkg::now_ps();
      end
    end
  end

endmodule

module hiz_power_slice_probe (
  input logic        clk,
  input logic        clk_enable,
  input logic        quad_valid,
  input logic        result_valid,
  input logic [15:0] result_data,
  input logic        amb_valid,
  input logic        bs_req_valid,
  input logic        bs_req_kind,
  input logic        bs_fill_valid,
  input logic        cfg_valid
);

  import hiz_power_pkg::*;

  string name;

  initial begin
    name = $sformatf("%m");
    for (int index = 0; index < SLICE_COUNTS; index++) begin
      slice_counts[name][index] = 0;
    end
  end

  // result_data[11:10] is the verdict: 1 accept, 2 reject, 3 ambiguous
  always @(posedge clk) begin
    if (in_window()) begin
      slice_counts[name][QUADS] += longint'(quad_valid);
      slice_counts[name][RESULTS] += longint'(result_valid);
      slice_counts[name][ACCEPTED] += longint'(result_valid && result_data[11:10] == 2'd1);
      slice_counts[name][REJECTED] += longint'(result_valid && result_data[11:10] == 2'd2);
      slice_counts[name][AMBIGUOUS] += longint'(result_valid && result_data[11:10] == 2'd3);
      slice_counts[name][AMB_OUT] += longint'(amb_valid);
      slice_counts[name][BS_READS] += longint'(bs_req_valid && !bs_req_kind);
      slice_counts[name][BS_WRITES] += longint'(bs_req_valid && bs_req_kind);
      slice_counts[name][FILLS] += longint'(bs_fill_valid);
      slice_counts[name][CONFIG] += longint'(cfg_valid);
      slice_counts[name][GATE_OPEN] += longint'(clk_enable);
    end else if (before_window() && cfg_valid) begin
      last_config_ps = now_ps();
    end
  end

endmodule

module hiz_power_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       s_axi_aresetn,
  input logic       scan_en,
  input logic       test_mode,
  input logic [3:0] quad_in_valid,
  input logic       quad_in_ready,
  input logic [3:0] result_valid,
  input logic       axi_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import hiz_power_pkg::*;

  real    from_ns;
  real    to_ns;
  string  vcd;
  longint edges;
  longint first_edge;
  longint quads;
  longint results;
  longint quad_clocks[5];
  longint result_clocks[5];
  longint reset_clocks;
  longint axi_clocks;
  longint test_clocks;
  longint last_reset_ps;
  longint last_axi_ps;
  longint quad_rate_since_ps;
  longint result_rate_since_ps;
  longint quad_run_in;
  longint result_run_in;
  int     prior_quads;
  int     prior_results;
  longint bench[2][6];

  initial begin
    edges = 0;
    first_edge = -1;
    quads = 0;
    results = 0;
    quad_clocks = '{default: 0};
    result_clocks = '{default: 0};
    reset_clocks = 0;
    axi_clocks = 0;
    test_clocks = 0;
    last_reset_ps = -1;
    last_axi_ps = -1;
    quad_rate_since_ps = 0;
    result_rate_since_ps = 0;
    quad_run_in = -1;
    result_run_in = -1;
    prior_quads = 0;
    prior_results = 0;
  end

  // per edge: quads taken and results given at the ports, and what may disturb the window
  always @(posedge clk) begin
    int quads_now;
    int results_now;
    quads_now = (quad_in_ready && rst_n) ? $countones(quad_in_valid) : 0;
    results_now = rst_n ? $countones(result_valid) : 0;
    if (quads_now != prior_quads) begin
      quad_rate_since_ps = now_ps();
    end
    if (results_now != prior_results) begin
      result_rate_since_ps = now_ps();
    end
    prior_quads = quads_now;
    prior_results = results_now;
    if (in_window()) begin
      if (first_edge < 0) begin
        first_edge = edge_of(now_ps());
        quad_run_in = first_edge - edge_of(quad_rate_since_ps);
        result_run_in = first_edge - edge_of(result_rate_since_ps);
      end
      edges++;
      quads += quads_now;
      results += results_now;
      quad_clocks[quads_now]++;
      result_clocks[results_now]++;
      reset_clocks += longint'(!rst_n || !s_axi_aresetn);
      axi_clocks += longint'(axi_valid);
      test_clocks += longint'(scan_en || test_mode);
    end else if (before_window()) begin
      if (!rst_n || !s_axi_aresetn) begin
        last_reset_ps = now_ps();
      end
      if (axi_valid) begin
        last_axi_ps = now_ps();
      end
    end
  end

  // the bench's own counters: quads taken, results, hits timed, and verdicts
  function automatic void bench_counters(int index);
    bench[index][0] = hiz_cluster_tb.u_quads.quads_taken;
    bench[index][1] = hiz_cluster_tb.u_shader.results_seen;
    bench[index][2] = hiz_scoreboard_pkg::board.hit_count;
    bench[index][3] = 0;
    bench[index][4] = 0;
    bench[index][5] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      bench[index][3] += hiz_scoreboard_pkg::board.accepted[lane];
      bench[index][4] += hiz_scoreboard_pkg::board.rejected[lane];
      bench[index][5] += hiz_scoreboard_pkg::board.ambiguous[lane];
    end
  endfunction

  function automatic string last_edge(longint time_ps);
    return (time_ps < 0) ? "none" : $sformatf("%0d", edge_of(time_ps));
  endfunction

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_vcd=%s", vcd)) begin
      high_ps = longint'(hiz_cluster_tb.high_ps);
      period_ps = longint'(hiz_cluster_tb.high_ps + hiz_cluster_tb.low_ps);
      // a cast from real rounds to the nearest ps
      from_ps = longint'(from_ns * 1000.0);
      to_ps = longint'(to_ns * 1000.0);
      if (to_ps <= from_ps || period_ps <= 0) begin
        $display("POWER FAIL: window %0.3f to %0.3f ns is empty", from_ns, to_ns);
        $finish;
      end
      #(from_ns * 1ns);
      $dumpfile(vcd);
      $dumpvars(0, hiz_cluster_tb.dut);
      bench_counters(0);
      #((to_ns - from_ns) * 1ns);
      bench_counters(1);
      $display("POWER window_ns %0.3f %0.3f", from_ns, to_ns);
      $display("POWER window_ps %0d %0d", from_ps, to_ps);
      $display("POWER edges %0d %0d", first_edge, first_edge + edges - 1);
      $display("POWER clocks %0d", edges);
      $display("POWER top_quads %0d %0d %0d %0d %0d %0d", quads, quad_clocks[0], quad_clocks[1], quad_clocks[2],
               quad_clocks[3], quad_clocks[4]);
      $display("POWER top_results %0d %0d %0d %0d %0d %0d", results, result_clocks[0], result_clocks[1],
               result_clocks[2], result_clocks[3], result_clocks[4]);
      $display("POWER run_in %0d %0d", quad_run_in, result_run_in);
      $display("POWER inside %0d %0d %0d", reset_clocks, axi_clocks, test_clocks);
      $display("POWER last_before %s %s %s %s", last_edge(last_reset_ps), last_edge(last_axi_ps),
               last_edge(last_config_ps), last_edge(last_macro_ps));
      $display("POWER bench %0d %0d %0d %0d %0d %0d", bench[1][0] - bench[0][0], bench[1][1] - bench[0][1],
               bench[1][2] - bench[0][2], bench[1][3] - bench[0][3], bench[1][4] - bench[0][4],
               bench[1][5] - bench[0][5]);
      $display("POWER macro_enabled_clocks %0d", macro_enabled_at.size());
      foreach (slice_counts[name]) begin
        string line;
        line = $sformatf("POWER slice %s", name);
        for (int index = 0; index < SLICE_COUNTS; index++) begin
          line = {line, $sformatf(" %0d", slice_counts[name][index])};
        end
        $display("%s", line);
      end
      foreach (macro_reads[name]) begin
        $display("POWER macro %s %0d %0d %0d", name, macro_reads[name], macro_writes[name], macro_clocks[name]);
      end
      $dumpflush;
      $finish;
    end
  end

endmodule

bind hiz_cluster_tb hiz_power_probe u_power_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axi_aresetn (s_axi_aresetn),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .quad_in_valid (quad_in_valid),
  .quad_in_ready (quad_in_ready),
  .result_valid  (result_valid),
  .axi_valid     (s_axi_awvalid | s_axi_wvalid | s_axi_bvalid | s_axi_arvalid | s_axi_rvalid)
);

bind hiz_slice hiz_power_slice_probe u_power_probe (
  .clk           (clk),
  .clk_enable    (clk_enable),
  .quad_valid    (quad_valid),
  .result_valid  (result_valid),
  .result_data   (result_data),
  .amb_valid     (amb_valid),
  .bs_req_valid  (bs_req_valid),
  .bs_req_kind   (bs_req_data[0]),
  .bs_fill_valid (bs_fill_valid),
  .cfg_valid     (cfg_valid)
);

bind fakeregfile_128x64 hiz_power_macro_probe u_power_probe (
  .core_clk     (hiz_cluster_tb.clk),
  .read_clk     (rclk),
  .read_enable  (ren_in),
  .write_clk    (wclk),
  .write_enable (wen_in)
);

bind fakeram_256x128 hiz_power_macro_probe u_power_probe (
  .core_clk     (hiz_cluster_tb.clk),
  .read_clk     (clk),
  .read_enable  (ce_in && !we_in),
  .write_clk    (clk),
  .write_enable (ce_in && we_in)
);
