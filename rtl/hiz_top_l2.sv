module hiz_top_l2
  import hiz_pkg::*;
#(
  parameter int FILLS = 4
) (
  input  logic              clk,
  input  logic              gclk,
  input  logic              rst_n,
  input  logic              core_rst_n,
  input  logic              root_tick,
  input  logic              scan_en,

  input  logic              push_valid,
  input  logic [115:0]      push_data,
  input  logic              push_read,
  output logic              push_ready,

  output logic              l2_req_valid,
  input  logic              l2_req_ready,
  output logic [L2_W-1:0]   l2_req_data,
  input  logic              l2_fill_valid,
  output logic              l2_fill_ready,
  input  logic [L2_W-1:0]   l2_fill_data,

  output logic              fill_valid,
  output logic [115:0]      fill_data,
  input  logic              fill_take,
  output logic              fill_error,

  output logic              busy,
  output logic              reads_idle
);

  logic            out_read;
  logic            out_valid;
  logic [115:0]    l2_req_beat;
  logic            out_free;
  logic            beat_sent;
  logic            read_sent;
  logic [2:0]      reads_out;
  logic            fill_capture;
  logic            fill_keep;
  logic            fill_leave;
  logic [115:0]    fills [FILLS];
  logic [1:0]      fill_write;
  logic [1:0]      fill_read;
  logic [2:0]      fill_count;
  logic [1:0]      fill_drops;
  logic [FILLS-1:0] entry_clk;

  // request beats, in order, straight into the port register
  assign out_free = !out_valid || l2_req_ready;
  assign push_ready = out_free;
  assign beat_sent = out_valid && l2_req_ready;
  assign l2_req_data = {12'd0, l2_req_beat};
  assign read_sent = beat_sent && out_read;

  // the port valid has a twin for the internal loads
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      l2_req_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (out_free) begin
      l2_req_valid <= push_valid;
      out_valid <= push_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (out_free && push_valid) begin
      l2_req_beat <= push_data;
      out_read <= push_read;
    end
  end

  // Fill queue, ungated, one entry for each read that may be outstanding, so that a fill
  // is taken at every edge whatever the backing store and the request channel do. A
  // fill is kept if a read taken by L2 has no fill yet (reads_out counts reads that
  // the backing store has not filled, fill_count the fills it has not taken);
  // otherwise it is dropped and counted, one drop at each root clock tick. Kept fills
  // never exceed the reads outstanding, so the queue is never full when a kept fill
  // arrives, and l2_fill_ready is low only in a reset.
  assign fill_capture = l2_fill_valid && l2_fill_ready && rst_n;
  assign fill_keep = fill_capture && reads_out != 3'(fill_count);
  assign fill_leave = root_tick && fill_count != '0 && fill_take;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      l2_fill_ready <= 1'b0;
      fill_write <= '0;
      fill_read <= '0;
      fill_count <= '0;
      fill_drops <= '0;
    end else begin
      l2_fill_ready <= 1'b1;
      if (fill_keep) begin
        fill_write <= fill_write + 2'd1;
      end
      if (fill_leave) begin
        fill_read <= fill_read + 2'd1;
      end
      fill_count <= fill_count + 3'(fill_keep) - 3'(fill_leave);
      fill_drops <= fill_drops + 2'(fill_capture && !fill_keep) - 2'(root_tick && fill_drops != '0);
    end
  end

  // Each entry has a clock gate of its own on the ungated clock. The entry at the write
  // pointer takes the fill data at every edge with a fill offered while the queue is not
  // full, kept or not: that entry holds no kept fill then, and only a kept fill moves the
  // write pointer. The gate's enable is thus the port's valid and a registered term.
  for (genvar e = 0; e < FILLS; e++) begin : g_entry
    hiz_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (l2_fill_valid && fill_write == 2'(e) && fill_count != 3'(FILLS)),
      .scan_en (scan_en),
      .clk_out (entry_clk[e])
    );

    logic [115:0] held;

    always_ff @(posedge entry_clk[e]) begin
      held <= l2_fill_data[115:0];
    end

    assign fills[e] = held;
  end

  assign fill_valid = fill_count != '0;
  assign fill_data = fills[fill_read];
  assign fill_error = fill_drops != '0;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      reads_out <= '0;
    end else begin
      reads_out <= reads_out + 3'(read_sent) - 3'(fill_valid && fill_take);
    end
  end

  assign busy = out_valid || fill_count != '0 || fill_drops != '0;
  assign reads_idle = reads_out == '0;

  always_ff @(posedge gclk) begin
    if (core_rst_n) begin
      assert (!(read_sent && reads_out == 3'd4));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && core_rst_n) begin
      assert (!(fill_keep && fill_count == 3'(FILLS)));
      assert (!(fill_capture && !fill_keep && fill_drops == 2'd3));
    end
  end

endmodule
