module hiz_top_cpl_router
  import hiz_pkg::*;
(
  input  logic                  gclk,
  input  logic                  core_rst_n,

  input  logic                  cpl_in_valid,
  input  cpl_t                  cpl_in_data,
  input  logic [SLICES-1:0]     amb_captured,
  input  logic [SLICES-1:0]     cpl_dropped,

  output logic [SLICES-1:0]     route_next,
  output logic [SLICES-1:0]     cpl_valid,
  output logic [CPL_W-1:0]      cpl_data [SLICES],
  output logic [SLICES-1:0]     rmw_idle
);

  logic [1:0] owner;
  logic [CPL_W-19:0] route_word [SLICES];
  logic [9:0] outstanding [SLICES];

  assign owner = {cpl_in_data.tile.ty[0], cpl_in_data.tile.tx[0]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      route_next[s] = cpl_in_valid && owner == 2'(s);
      rmw_idle[s] = outstanding[s] == '0;
      cpl_data[s] = {18'd0, route_word[s]};
    end
  end

  // register near the owning slice
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      cpl_valid <= '0;
    end else begin
      cpl_valid <= route_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (route_next[s]) begin
        route_word[s] <= {cpl_in_data.meta, cpl_in_data.tile};
      end
    end
  end

  // Ambiguous quads still owed a completion: up by each quad that leaves, down by each
  // completion routed to the slice, and up again by each completion that the slice
  // reports dropped (no entry), which was counted down when it was routed. The count
  // is modulo 2^10 and dips below 0 between a stray completion's routing and its
  // report, so rmw_idle is true only at exactly 0.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        outstanding[s] <= '0;
      end else begin
        outstanding[s] <= outstanding[s] + 10'(amb_captured[s]) + 10'(cpl_dropped[s])
                        - 10'(route_next[s]);
      end
    end
  end

endmodule
