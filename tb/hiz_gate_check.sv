// White-box checks of the RTL for the project's own bench runs (make bench). They name
// signals inside the design, which the sign-off's bench must not, so this file is not
// among the bench files of designs/*.json and is bound into the bench from here.
module hiz_gate_check;
  import hiz_scoreboard_pkg::*;

  initial begin
    hiz_cluster_tb.white_box = 1'b1;
  end

  // clock gates against their rules, judged by the edges each gate passes while scan_en is low
  logic [20:0] gate_clock;
  logic [3:0]  entry_rule;
  logic [3:0]  plane_rule;
  logic [3:0]  pending_rule;
  logic [3:0]  service_rule;
  logic [3:0]  delivery;
  logic [3:0]  slice_needs;
  logic        root_needs;
  logic        forced_open;
  string       gate_names[21];

  assign gate_clock[0] = hiz_cluster_tb.dut.gclk;
  assign forced_open = !hiz_cluster_tb.rst_n || !hiz_cluster_tb.dut.core_rst_n || !hiz_cluster_tb.dut.clears_done || hiz_cluster_tb.dut.gating_disable;
  assign root_needs = (hiz_cluster_tb.quad_in_ready && hiz_cluster_tb.rst_n && (|hiz_cluster_tb.quad_in_valid)) || hiz_cluster_tb.cpl_valid || (hiz_cluster_tb.l2_fill_valid && hiz_cluster_tb.l2_fill_ready)
                   || (|hiz_cluster_tb.amb_credit) || (|hiz_cluster_tb.dut.i0_valid) || hiz_cluster_tb.dut.cpl_in_valid || (|hiz_cluster_tb.dut.credit_in) || hiz_cluster_tb.dut.outputs_busy
                   || hiz_cluster_tb.dut.store_busy || hiz_cluster_tb.dut.l2_busy || hiz_cluster_tb.dut.axi_pending || hiz_cluster_tb.dut.flush_busy || (|delivery);
  assign delivery = hiz_cluster_tb.dut.xbar_valid | hiz_cluster_tb.dut.route_valid | hiz_cluster_tb.dut.credit_valid | hiz_cluster_tb.dut.slice_fill_valid | hiz_cluster_tb.dut.cfg_valid;
  assign slice_needs = hiz_cluster_tb.dut.quad_waiting | hiz_cluster_tb.dut.busy_capture | hiz_cluster_tb.dut.send_next | hiz_cluster_tb.dut.route_next | hiz_cluster_tb.dut.credit_next
                     | hiz_cluster_tb.dut.fill_next | hiz_cluster_tb.dut.cfg_next | delivery;

`define SLICE_GATES(s) \
  assign gate_clock[4 * s + 1] = hiz_cluster_tb.dut.u_slice``s.clk_slice; \
  assign gate_clock[4 * s + 2] = hiz_cluster_tb.dut.u_slice``s.clk_plane; \
  assign gate_clock[4 * s + 3] = hiz_cluster_tb.dut.u_slice``s.clk_pending; \
  assign gate_clock[4 * s + 4] = hiz_cluster_tb.dut.u_slice``s.clk_service; \
  assign plane_rule[s] = hiz_cluster_tb.dut.u_slice``s.s1_valid || hiz_cluster_tb.dut.u_slice``s.s2_valid; \
  assign pending_rule[s] = !hiz_cluster_tb.dut.u_slice``s.reset_n || hiz_cluster_tb.dut.u_slice``s.s3_valid || hiz_cluster_tb.dut.u_slice``s.cpl_valid_q \
                        || (|(hiz_cluster_tb.dut.u_slice``s.u_pending.valid & hiz_cluster_tb.dut.u_slice``s.u_pending.marked)) || hiz_cluster_tb.dut.u_slice``s.starve_hold; \
  assign service_rule[s] = !hiz_cluster_tb.dut.u_slice``s.reset_n || !hiz_cluster_tb.dut.u_slice``s.u_service.idle || hiz_cluster_tb.dut.u_slice``s.s2_valid \
                        || hiz_cluster_tb.dut.u_slice``s.flush_start || hiz_cluster_tb.dut.u_slice``s.bs_req_valid_q;

  // the L2 fill queue's entry gates take their enable from the port in the clock before
  // the edge: the entry at the write pointer, while the queue is not full
  assign gate_clock[20:17] = hiz_cluster_tb.dut.u_l2.entry_clk;
  for (genvar e = 0; e < 4; e++) begin : g_entry_rule
    assign entry_rule[e] = hiz_cluster_tb.l2_fill_valid && hiz_cluster_tb.dut.u_l2.fill_write == 2'(e)
                         && hiz_cluster_tb.dut.u_l2.fill_count != 3'd4;
  end

  `SLICE_GATES(0)
  `SLICE_GATES(1)
  `SLICE_GATES(2)
  `SLICE_GATES(3)
`undef SLICE_GATES

  initial begin
    gate_names[0] = "dut.u_root_gate";
    for (int s = 0; s < 4; s++) begin
      gate_names[4 * s + 1] = $sformatf("dut.u_slice%0d.u_entry_gate", s);
      gate_names[4 * s + 2] = $sformatf("dut.u_slice%0d.u_plane_gate", s);
      gate_names[4 * s + 3] = $sformatf("dut.u_slice%0d.u_pending_gate", s);
      gate_names[4 * s + 4] = $sformatf("dut.u_slice%0d.u_service_gate", s);
    end
    for (int e = 0; e < 4; e++) begin
      gate_names[17 + e] = $sformatf("dut.u_l2.g_entry[%0d].u_gate", e);
    end
  end

  // The root and slice enables are registers on the ungated clock, so their terms open the gate for
  // the edge after the clock in which they hold. A delivery that is due opens its slice one clock
  // ahead, and one made keeps it open for four more edges. The unit enables come from the slice's
  // registers of the same clock.
  always @(posedge hiz_cluster_tb.clk) begin
    static bit         root_terms = 1'b1;
    static logic [3:0] slice_terms = '1;
    static logic [3:0] delivered[4] = '{default: '0};
    static logic [3:0] slice_open[2] = '{default: '1};
    static logic       root_open[2] = '{default: 1'b1};
    static int         edges = 0;
    logic [3:0]  slice_now;
    logic        root_now;
    logic [20:0] expected;
    logic [20:0] passed;
    bit          functional;

    for (int s = 0; s < 4; s++) begin
      slice_now[s] = slice_terms[s] || delivered[0][s] || delivered[1][s] || delivered[2][s] || delivered[3][s];
    end
    root_now = root_terms || (|slice_now) || (|slice_open[0]) || ((|slice_open[1]) && root_open[1]);
    expected[0] = root_now;
    for (int s = 0; s < 4; s++) begin
      expected[4 * s + 1] = slice_now[s];
      expected[4 * s + 2] = plane_rule[s];
      expected[4 * s + 3] = pending_rule[s];
      expected[4 * s + 4] = service_rule[s];
    end
    expected[20:17] = entry_rule;
    functional = !hiz_cluster_tb.scan_en;

    root_terms = forced_open || root_needs;
    slice_terms = {4{forced_open}} | slice_needs;
    delivered[3] = delivered[2];
    delivered[2] = delivered[1];
    delivered[1] = delivered[0];
    delivered[0] = delivery;
    slice_open[1] = slice_open[0];
    slice_open[0] = slice_now;
    root_open[1] = root_open[0];
    root_open[0] = root_now;

    #1ps;
    passed = gate_clock;
    edges++;
    if (functional && edges > 3 && passed != expected) begin
      for (int g = 0; g < 21; g++) begin
        if (passed[g] != expected[g]) begin
          board.error($sformatf("%s %s", gate_names[g],
                                passed[g] ? "passed an edge while its rule holds it closed"
                                          : "passed no edge while its rule holds it open"));
        end
      end
    end
  end


  logic [3:0] held_join;

`define HELD_JOIN(s) \
  assign held_join[s] = hiz_cluster_tb.dut.u_slice``s.s3_valid && hiz_cluster_tb.dut.u_slice``s.u_pending.retire_fire \
                     && hiz_cluster_tb.dut.u_slice``s.u_pending.starve_count == 3'd7 \
                     && $onehot(hiz_cluster_tb.dut.u_slice``s.u_pending.valid & hiz_cluster_tb.dut.u_slice``s.u_pending.marked);

  `HELD_JOIN(0)
  `HELD_JOIN(1)
  `HELD_JOIN(2)
  `HELD_JOIN(3)
`undef HELD_JOIN

  always @(posedge hiz_cluster_tb.clk) begin
    for (int s = 0; s < 4; s++) begin
      hiz_cluster_tb.held_joins[s] += int'(held_join[s]);
    end
  end

endmodule

bind hiz_cluster_tb hiz_gate_check u_gate_check ();
