module hiz_slice_lookup
  import hiz_pkg::*;
  import hiz_slice_pkg::*;
#(
  parameter int ENTRIES = 24,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               s1_valid,
  input  logic [2:0]         s1_index,
  input  quad_t              s1_quad,
  input  logic [ENTRIES-1:0] s1_match,
  input  logic [ENTRIES-1:0] entry_valid,
  input  logic               squash,

  input  logic [63:0]        tag_word,
  input  meta_t              data_word [WAYS],
  input  forward_t           forward1,
  input  forward_t           forward2,
  output logic [ENTRIES-1:0] pending_select,
  input  meta_t              pending_meta,
  input  draw_state_t        bank [2],
  input  logic               allocated,
  input  logic [INDEX_W-1:0] allocated_index,
  input  tile_t              allocated_tile,
  input  logic               cpl_valid,
  input  tile_t              cpl_tile,

  output logic               s2_valid,
  output tile_t              s2_tile,
  output logic               miss,

  output logic               s3_valid,
  output logic [2:0]         s3_index,
  output tile_t              s3_tile,
  output logic [1:0]         s3_way,
  output meta_t              s3_meta,
  output quad_state_t        s3_state,
  output logic [7:0]         s3_reference_masked,
  output logic [2:0]         s3_loose_change,
  output logic               s3_empty,
  output logic [ENTRIES-1:0] s3_match,
  output logic               s3_near,
  output logic               s3_near_cpl
);

  // S2 registers
  logic [2:0] s2_index;
  logic [3:0] s2_mask;
  logic       s2_bank;
  logic       s2_back;
  logic [ENTRIES-1:0] s2_match;
  logic [ENTRIES-1:0] s2_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~squash & ~miss;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_index <= s1_index;
      s2_tile <= {s1_quad.qy[11:2], s1_quad.qx[11:2]};
      s2_mask <= s1_quad.mask;
      s2_bank <= s1_quad.bank;
      s2_back <= s1_quad.back_facing;
      s2_match <= s1_match;
    end
  end

  // tag compare
  logic [WAYS-1:0] hit;
  logic [1:0]      hit_way;
  meta_t           way_meta;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit[w] = tag_word[WAY_WORD_W*w+WAY_VALID] & (tag_word[WAY_WORD_W*w +: KEY_W] == tile_key(s2_tile));
      if (hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign miss = s2_valid & ~(|hit);

  always_comb begin
    way_meta = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_meta = way_meta | (data_word[w] & {META_W{hit[w]}});
    end
  end

  // drop an entry retired at the last edge, add the allocation of the last edge
  always_comb begin
    s2_pending = s2_match & entry_valid;
    if (allocated && allocated_tile == s2_tile) begin
      s2_pending[allocated_index] = 1'b1;
    end
  end

  assign pending_select = s2_pending;

  // newest metadata in S2
  logic  near1;
  logic  near2;
  meta_t snapshot;

  assign near1 = forward1.valid & (forward1.tile == s2_tile);
  assign near2 = forward2.valid & (forward2.tile == s2_tile);

  always_comb begin
    if (near1) begin
      snapshot = forward1.meta;
    end else if (near2) begin
      snapshot = forward2.meta;
    end else if (|s2_pending) begin
      snapshot = pending_meta;
    end else begin
      snapshot = way_meta;
    end
  end

  // bank and face state
  draw_state_t    drawn;
  stencil_state_t side;
  quad_state_t    state;
  logic [2:0]     loose;

  assign drawn = bank[s2_bank];
  assign side = s2_back ? drawn.back : drawn.front;

  always_comb begin
    state.depth_func = drawn.depth_func;
    state.depth_test = drawn.depth_test;
    state.depth_write = drawn.depth_write;
    state.stencil_enable = drawn.stencil_enable;
    state.stencil_func = side.func;
    state.fail_op = side.fail_op;
    state.depth_fail_op = side.depth_fail_op;
    state.pass_op = side.pass_op;
    state.reference_value = side.reference;
    state.read_mask = side.read_mask;
    state.write_mask = side.write_mask;
  end

  assign loose[2] = drawn.stencil_enable & (side.fail_op != SOP_KEEP) & (|side.write_mask);
  assign loose[1] = drawn.stencil_enable & (side.depth_fail_op != SOP_KEEP) & (|side.write_mask);
  assign loose[0] = drawn.stencil_enable & (side.pass_op != SOP_KEEP) & (|side.write_mask);

  // S3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~miss & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_index <= s2_index;
      s3_tile <= s2_tile;
      s3_way <= hit_way;
      s3_meta <= snapshot;
      s3_state <= state;
      s3_reference_masked <= side.reference & side.read_mask;
      s3_loose_change <= loose;
      s3_empty <= s2_mask == 4'd0;
      s3_match <= s2_pending;
      s3_near <= s3_valid & (s3_tile == s2_tile);
      s3_near_cpl <= cpl_valid & (cpl_tile == s2_tile);
    end
  end

  logic unused_fields;
  assign unused_fields = ^{s1_quad[111:108], s1_quad[105:38], s1_quad[9:0]};

endmodule
