// Bound into the testbench and the macro models, which stay as they are. Given a
// window, it dumps the design's activity over it and ends the run at its close.

package hiz_power_pkg;

  longint unsigned clock_index;
  bit              enabled[longint unsigned];

endpackage

module hiz_power_macro_probe (
  input logic enable
);

  always @(posedge hiz_cluster_tb.clk) begin
    if (enable) begin
      hiz_power_pkg::enabled[hiz_power_pkg::clock_index] = 1'b1;
    end
  end

endmodule

module hiz_power_probe (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  real             from_ns;
  real             to_ns;
  string           vcd;
  longint unsigned first_clock;
  longint unsigned regfile[2];
  longint unsigned ram[2];
  int              enabled_clocks;

  // clock count, stepped between edges so that the macro probes read it steady
  always @(negedge clk) begin
    hiz_power_pkg::clock_index++;
  end

  function automatic longint unsigned regfile_accesses();
    return hiz_macro_stats_pkg::regfile_reads + hiz_macro_stats_pkg::regfile_writes;
  endfunction

  function automatic longint unsigned ram_accesses();
    return hiz_macro_stats_pkg::ram_reads + hiz_macro_stats_pkg::ram_writes;
  endfunction

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_vcd=%s", vcd)) begin
      if (to_ns <= from_ns) begin
        $display("POWER FAIL: window %0.3f to %0.3f ns is empty", from_ns, to_ns);
        $finish;
      end
      #(from_ns * 1ns);
      $dumpfile(vcd);
      $dumpvars(0, hiz_cluster_tb.dut);
      first_clock = hiz_power_pkg::clock_index;
      regfile[0] = regfile_accesses();
      ram[0] = ram_accesses();
      #((to_ns - from_ns) * 1ns);
      regfile[1] = regfile_accesses();
      ram[1] = ram_accesses();
      enabled_clocks = 0;
      foreach (hiz_power_pkg::enabled[index]) begin
        if (index >= first_clock && index < hiz_power_pkg::clock_index) begin
          enabled_clocks++;
        end
      end
      $display("POWER window_ns %0.3f %0.3f", from_ns, to_ns);
      $display("POWER clocks %0d", hiz_power_pkg::clock_index - first_clock);
      $display("POWER regfile_accesses %0d", regfile[1] - regfile[0]);
      $display("POWER ram_accesses %0d", ram[1] - ram[0]);
      $display("POWER macro_enabled_clocks %0d", enabled_clocks);
      $dumpflush;
      $finish;
    end
  end

endmodule

bind hiz_cluster_tb hiz_power_probe u_power_probe (.clk(clk));
bind fakeregfile_128x64 hiz_power_macro_probe u_power_probe (.enable(ren_in | wen_in));
bind fakeram_256x128 hiz_power_macro_probe u_power_probe (.enable(ce_in));
