// White-box check of the pending table's retire order for the project's own bench runs (make bench).
// It names signals inside the design, which the sign-off's bench must not, so it is bound into the
// bench from here like hiz_gate_check.
module hiz_retire_order #(
  parameter int SLICE = 0,
  parameter int ENTRIES = 16,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input logic               clk,
  input logic               rst_n,
  input logic               s3_valid,
  input logic [ENTRIES-1:0] ready,
  input logic [ENTRIES-1:0] valid,
  input logic [INDEX_W-1:0] start
);
  // the bench's time unit and precision, so that the 1 ps wait below is 1 ps in every simulator
  timeunit 1ns;
  timeprecision 1ps;

  import hiz_scoreboard_pkg::*;

  int                 own_start = 0;
  int                 retires = 0;
  int                 gap_retires = 0;
  int                 split_retires = 0;
  logic [ENTRIES-1:0] split_choices = '0;

  // The design's start is compared before the edge and the entry freed is read 1 ps after it, from
  // the valid flags, so that the design's own choice signals play no part in the check.
  always @(posedge clk) begin
    logic [ENTRIES-1:0] ready_before;
    logic [ENTRIES-1:0] valid_before;
    logic [ENTRIES-1:0] freed;
    logic [ENTRIES-1:0] expected;
    bit                 empty_s3;
    bit                 below;
    bit                 at_or_after;
    int                 choice;
    int                 retired;
    string              s3_state;

    if (!rst_n) begin
      own_start = 0;
    end else begin
      ready_before = ready;
      valid_before = valid;
      empty_s3 = !s3_valid;
      if (int'(start) != own_start) begin
        board.error($sformatf("slice %0d: retire start %0d, expected %0d", SLICE, start, own_start));
      end

      // first entry able to retire at or after the start, wrapping
      choice = -1;
      for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
        if (ready_before[(own_start + offset) % ENTRIES]) begin
          choice = (own_start + offset) % ENTRIES;
        end
      end
      below = 1'b0;
      at_or_after = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (ready_before[i]) begin
          if (i >= own_start) begin
            at_or_after = 1'b1;
          end else begin
            below = 1'b1;
          end
        end
      end

      #1ps;
      freed = valid_before & ~valid;
      expected = '0;
      if (choice >= 0) begin
        expected[choice] = 1'b1;
      end

      if (freed != expected) begin
        if (empty_s3) begin
          s3_state = "S3 empty";
        end else begin
          s3_state = "joined";
        end
        board.error($sformatf("slice %0d: entries %b freed, the rule takes entry %0d (able to retire %b, start %0d, %s)",
                              SLICE, freed, choice, ready_before, own_start, s3_state));
      end

      if (choice >= 0) begin
        retires++;
        retired = choice;
        if ($onehot(freed)) begin
          retired = $clog2(freed);
        end
        if (below && at_or_after) begin
          split_retires++;
          split_choices[choice] = 1'b1;
        end

        // A joined retire leaves the start where it is. After a wrong choice the start follows the entry
        // actually freed, so that each wrong retire gives one error and not a run of start errors.
        if (empty_s3) begin
          gap_retires++;
          own_start = (retired + 1) % ENTRIES;
        end
      end
    end
  end

  // These lines follow the verdict, so they start with "- " like the simulator's closing report,
  // which the bench's verdict rule skips.
  final begin
    $display("- retire order, slice %0d: %0d retires, %0d into an empty S3, %0d with entries able to retire below and at or after the start",
             SLICE, retires, gap_retires, split_retires);
    $display("- retire order, slice %0d: entries taken in those retires %b", SLICE, split_choices);
  end

endmodule

module hiz_retire_check;

  initial begin
    if ($bits(hiz_cluster_tb.dut.u_slice0.u_pending.valid) != 16) begin
      $fatal(1, "retire check: the pending table has %0d entries, the check is built for 16",
             $bits(hiz_cluster_tb.dut.u_slice0.u_pending.valid));
    end
  end

`define RETIRE_ORDER(s) \
  hiz_retire_order #(.SLICE(s), .ENTRIES(16)) u_slice``s ( \
    .clk      (hiz_cluster_tb.dut.u_slice``s.u_pending.clk), \
    .rst_n    (hiz_cluster_tb.dut.u_slice``s.u_pending.rst_n), \
    .s3_valid (hiz_cluster_tb.dut.u_slice``s.s3_valid), \
    .ready    (hiz_cluster_tb.dut.u_slice``s.u_pending.retire_ready), \
    .valid    (hiz_cluster_tb.dut.u_slice``s.u_pending.valid), \
    .start    (hiz_cluster_tb.dut.u_slice``s.u_pending.retire_start) \
  );

  `RETIRE_ORDER(0)
  `RETIRE_ORDER(1)
  `RETIRE_ORDER(2)
  `RETIRE_ORDER(3)
`undef RETIRE_ORDER

endmodule

bind hiz_cluster_tb hiz_retire_check u_retire_check ();
