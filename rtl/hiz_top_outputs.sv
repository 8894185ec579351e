module hiz_top_outputs
  import hiz_pkg::*;
(
  input  logic                  gclk,
  input  logic                  core_rst_n,
  input  logic [SLICES-1:0]     slice_tick,

  input  logic [SLICES-1:0]     slice_result_valid,
  input  logic [RESULT_W-1:0]   slice_result_data [SLICES],
  input  logic [SLICES-1:0]     slice_amb_valid,
  input  logic [QUAD_W-1:0]     slice_amb_data [SLICES],
  input  logic [3:0]            credit_in,

  output logic [3:0]            result_valid,
  output logic [4*RESULT_W-1:0] result_data,
  output logic [3:0]            amb_valid,
  output logic [4*QUAD_W-1:0]   amb_data,

  output logic [SLICES-1:0]     credit_next,
  output logic [SLICES-1:0]     credit_valid,
  output logic [SLICES-1:0]     credit_dropped,
  output logic [SLICES-1:0]     result_capture_valid,
  output result_t               result_capture_data [SLICES],
  output logic [SLICES-1:0]     amb_capture_valid,
  output logic [SLICES-1:0]     result_leaving,
  output logic                  busy
);

  logic [QUAD_W-1:0]   amb_capture_data [SLICES];
  logic [SLICES-1:0]   result_repeat_valid;
  logic [RESULT_W-1:0] result_repeat_data [SLICES];
  logic [SLICES-1:0]   result_captured;
  logic [SLICES-1:0]   amb_captured;
  logic [SLICES-1:0]   amb_repeat_valid;
  logic [QUAD_W-1:0]   amb_repeat_data [SLICES];
  logic [4:0]          credits [SLICES];
  logic [SLICES-1:0]   amb_departed;
  logic [5:0]          credits_held [SLICES];

  // A slice port holds its value until the slice clock ticks again. credit_in is one
  // clock behind the port, and the counter has by then counted the departures of that
  // port clock and the next (amb_departed and amb_valid); the lane held all its credits
  // at the port if the counter with those two added back is full.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      result_captured[s] = slice_result_valid[s] && slice_tick[s];
      amb_captured[s] = slice_amb_valid[s] && slice_tick[s];
      credits_held[s] = 6'(credits[s]) + 6'(amb_valid[s]) + 6'(amb_departed[s]);
      credit_dropped[s] = credit_in[s] && credits_held[s] == 6'(CREDITS);
      credit_next[s] = credit_in[s] && !credit_dropped[s];
    end
  end

  assign result_leaving = result_repeat_valid;

  // capture, repeater and east output valids
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      result_capture_valid <= '0;
      amb_capture_valid <= '0;
      result_repeat_valid <= '0;
      amb_repeat_valid <= '0;
      result_valid <= '0;
      amb_valid <= '0;
      amb_departed <= '0;
      credit_valid <= '0;
    end else begin
      result_capture_valid <= result_captured;
      amb_capture_valid <= amb_captured;
      result_repeat_valid <= result_capture_valid;
      amb_repeat_valid <= amb_capture_valid;
      result_valid <= result_repeat_valid;
      amb_valid <= amb_repeat_valid;
      amb_departed <= amb_valid;
      credit_valid <= credit_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (result_captured[s]) begin
        result_capture_data[s] <= result_t'(slice_result_data[s]);
      end
      if (amb_captured[s]) begin
        amb_capture_data[s] <= slice_amb_data[s];
      end
      if (result_capture_valid[s]) begin
        result_repeat_data[s] <= result_capture_data[s];
      end
      if (amb_capture_valid[s]) begin
        amb_repeat_data[s] <= amb_capture_data[s];
      end
      if (result_repeat_valid[s]) begin
        result_data[s*RESULT_W +: RESULT_W] <= result_repeat_data[s];
      end
      if (amb_repeat_valid[s]) begin
        amb_data[s*QUAD_W +: QUAD_W] <= amb_repeat_data[s];
      end
    end
  end

  // credit filter, one counter a lane
  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        credits[s] <= 5'(CREDITS);
      end else if (credit_next[s] && !amb_repeat_valid[s]) begin
        credits[s] <= credits[s] + 5'd1;
      end else if (!credit_next[s] && amb_repeat_valid[s]) begin
        credits[s] <= credits[s] - 5'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (core_rst_n && amb_repeat_valid[s]) begin
        assert (credits[s] != 5'd0 || credit_next[s]);
      end
    end
  end

  assign busy = (|result_capture_valid) || (|amb_capture_valid) || (|result_repeat_valid)
             || (|amb_repeat_valid) || (|result_valid) || (|amb_valid) || (|amb_departed)
             || (|credit_valid);

endmodule
