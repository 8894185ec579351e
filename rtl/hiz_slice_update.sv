module hiz_slice_update
  import hiz_pkg::*;
  import hiz_slice_pkg::*;
#(
  parameter int ENTRIES = 24,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               s3_valid,
  input  tile_t              s3_tile,
  input  meta_t              s3_meta,
  input  quad_state_t        s3_state,
  input  logic [7:0]         s3_reference_masked,
  input  logic [2:0]         s3_loose_change,
  input  logic               s3_empty,
  input  logic [ENTRIES-1:0] s3_match,
  input  logic [ENTRIES-1:0] entry_valid,
  input  logic               s3_near,
  input  logic               s3_near_cpl,
  input  logic [23:0]        qmin,
  input  logic [23:0]        qmax,
  input  logic               point,
  input  quad_t              s3_quad,

  input  logic               cpl_forward_valid,
  input  meta_t              cpl_forward_meta,
  input  logic               cpl_change,
  input  tile_t              cpl_tile,
  input  logic               pending_full,
  input  logic               cpl_valid,
  input  logic               free_any,
  input  logic [INDEX_W-1:0] free_index,
  input  logic               credit,

  input  logic               retire_fire,
  input  tile_t              retire_tile,
  input  meta_t              retire_meta,
  input  logic               fill_write,
  input  tile_t              fill_tile,
  input  meta_t              fill_meta,

  output logic               squash,
  output logic               commit,
  output logic               accept,
  output logic               ambiguous,
  output logic               allocate,
  output logic [ENTRIES-1:0] pending_select,
  output meta_t              meta_next,
  output logic               depth_written,
  output logic               stencil_cleared,
  output logic               update_write,

  output forward_t           forward1,
  output forward_t           forward2,
  output logic               allocated,
  output logic [INDEX_W-1:0] allocated_index,
  output tile_t              allocated_tile,

  output logic               result_valid,
  output result_t            result_data,
  output logic               amb_valid,
  output quad_t              amb_data,
  output logic               credits_full,
  output logic               hold_issue
);

  // A retire can free the entry at the edge that brings the quad into S3. The quad
  // then keeps the retired metadata of its snapshot and takes its tile as not pending.
  logic pending;

  always_comb begin
    pending_select = s3_match & entry_valid;
    if (s3_near && allocated) begin
      pending_select[allocated_index] = 1'b1;
    end
  end

  assign pending = |pending_select;

  // newest metadata
  meta_t source;

  always_comb begin
    if (s3_near && forward1.valid) begin
      source = forward1.meta;
    end else if (s3_near_cpl && cpl_forward_valid) begin
      source = cpl_forward_meta;
    end else begin
      source = s3_meta;
    end
  end

  verdict_t verdict;
  logic     changed;

  hiz_slice_decide u_decide (
    .meta             (source),
    .state            (s3_state),
    .qmin             (qmin),
    .qmax             (qmax),
    .point            (point),
    .reference_masked (s3_reference_masked),
    .loose_change     (s3_loose_change),
    .empty            (s3_empty),
    .verdict          (verdict),
    .meta_next        (meta_next),
    .changed          (changed),
    .depth_written    (depth_written),
    .stencil_cleared  (stencil_cleared)
  );

  // resources of an ambiguous quad
  logic [4:0] credits;
  logic       credit_ok;

  assign credit_ok = credits != 5'd0;
  assign accept = verdict == VERDICT_ACCEPT;
  assign ambiguous = verdict == VERDICT_AMBIGUOUS;
  assign squash = s3_valid & ambiguous & ~(credit_ok & (pending ? ~pending_full : free_any));
  assign commit = s3_valid & ~squash;
  assign allocate = ambiguous & ~pending;
  assign update_write = commit & changed & ~pending & ~ambiguous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credits + 5'(credit) - 5'(commit & ambiguous);
    end
  end

  assign credits_full = credits == 5'(CREDITS);

  // resource wait at issue
  logic wait_credit;
  logic wait_entry;
  logic wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_credit <= 1'b0;
      wait_entry <= 1'b0;
      wait_count <= 1'b0;
    end else if (squash) begin
      wait_credit <= ~credit_ok;
      wait_entry <= ~pending & ~free_any;
      wait_count <= pending & pending_full;
    end else begin
      if (credit_ok) begin
        wait_credit <= 1'b0;
      end
      if (free_any) begin
        wait_entry <= 1'b0;
      end
      if (cpl_valid) begin
        wait_count <= 1'b0;
      end
    end
  end

  assign hold_issue = wait_credit | wait_entry | wait_count;

  // forwarding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward1.valid <= 1'b0;
      forward2.valid <= 1'b0;
    end else begin
      if (s3_valid) begin
        forward1.valid <= commit & ~(cpl_change & (cpl_tile == s3_tile));
      end else begin
        forward1.valid <= retire_fire | fill_write;
      end
      forward2.valid <= forward1.valid & ~(cpl_change & (cpl_tile == forward1.tile));
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      forward1.tile <= s3_tile;
      forward1.meta <= meta_next;
    end else if (retire_fire) begin
      forward1.tile <= retire_tile;
      forward1.meta <= retire_meta;
    end else if (fill_write) begin
      forward1.tile <= fill_tile;
      forward1.meta <= fill_meta;
    end
    forward2.tile <= forward1.tile;
    forward2.meta <= forward1.meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= commit & allocate;
    end
    allocated_index <= free_index;
    allocated_tile <= s3_tile;
  end

  // S4 port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      amb_valid <= 1'b0;
    end else begin
      result_valid <= commit;
      amb_valid <= commit & ambiguous;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      result_data.tag <= s3_quad.tag;
      result_data.verdict <= verdict;
      result_data.shade_mask <= accept ? s3_quad.mask : 4'd0;
    end
    if (commit && ambiguous) begin
      amb_data <= s3_quad;
    end
  end

endmodule
