package hiz_ref_pkg;
  import hiz_pkg::*;

  localparam int DEPTH_MAX = 24'hff_ffff;

  typedef enum logic [1:0] {
    TEST_FAIL    = 2'd0,
    TEST_PASS    = 2'd1,
    TEST_UNKNOWN = 2'd2
  } test_t;

  // per-pixel truth of one tile, pixel index = 8*y + x
  typedef struct packed {
    logic [63:0][7:0]  stencil;
    logic [63:0][23:0] depth;
  } pixels_t;

  // metadata change of one quad, as a pending entry unites them
  typedef struct packed {
    logic        bounds;
    logic [23:0] zmin;
    logic [23:0] zmax;
    logic        clear_plane;
    logic        clear_const;
  } change_t;

  localparam change_t NO_CHANGE = '{bounds: 1'b0, zmin: 24'd0, zmax: 24'd0, clear_plane: 1'b0, clear_const: 1'b0};

  function automatic int anchor_of(logic [3:0] mask);
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic logic [23:0] clamp_depth(longint value);
    if (value < 0) begin
      return 24'd0;
    end
    if (value > longint'(DEPTH_MAX)) begin
      return 24'(DEPTH_MAX);
    end
    return 24'(value);
  endfunction

  // plane depth of pixel p in sixteenths, exact
  function automatic longint pixel_sixteenths(quad_t quad, int p);
    int anchor;
    longint slope_x;
    longint slope_y;
    anchor = anchor_of(quad.mask);
    slope_x = longint'($signed(quad.dzdx)) <<< quad.slope_exp;
    slope_y = longint'($signed(quad.dzdy)) <<< quad.slope_exp;
    return longint'(quad.z0) + longint'((p & 1) - (anchor & 1)) * slope_x
           + longint'((p >> 1) - (anchor >> 1)) * slope_y;
  endfunction

  // stored depth, rounded half up and clamped
  function automatic logic [23:0] pixel_depth(quad_t quad, int p);
    return clamp_depth((pixel_sixteenths(quad, p) + 8) >>> 4);
  endfunction

  function automatic void quad_range(quad_t quad, output logic [23:0] qmin, output logic [23:0] qmax);
    longint low;
    longint high;
    longint widen;
    bit first;
    first = 1'b1;
    low = 0;
    high = 0;
    for (int p = 0; p < 4; p++) begin
      if (quad.mask[p]) begin
        longint d;
        d = pixel_sixteenths(quad, p);
        if (first || d < low) begin
          low = d;
        end
        if (first || d > high) begin
          high = d;
        end
        first = 1'b0;
      end
    end
    widen = (quad.slope_exp == 0) ? 0 : (longint'(1) <<< quad.slope_exp);
    qmin = clamp_depth((low - widen) >>> 4);
    qmax = clamp_depth((high + widen + 15) >>> 4);
  endfunction

  // incoming FUNC stored
  function automatic bit compare(cmp_t func, int unsigned incoming, int unsigned stored);
    case (func)
      CMP_NEVER:    return 1'b0;
      CMP_LESS:     return incoming < stored;
      CMP_EQUAL:    return incoming == stored;
      CMP_LEQUAL:   return incoming <= stored;
      CMP_GREATER:  return incoming > stored;
      CMP_NOTEQUAL: return incoming != stored;
      CMP_GEQUAL:   return incoming >= stored;
      default:      return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_op(sop_t op, logic [7:0] value, logic [7:0] reference);
    case (op)
      SOP_KEEP:      return value;
      SOP_ZERO:      return 8'd0;
      SOP_REPLACE:   return reference;
      SOP_INCR:      return (value == 8'hff) ? value : value + 8'd1;
      SOP_DECR:      return (value == 8'h00) ? value : value - 8'd1;
      SOP_INVERT:    return ~value;
      SOP_INCR_WRAP: return value + 8'd1;
      default:       return value - 8'd1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_new(stencil_state_t st, sop_t op, logic [7:0] value);
    return (value & ~st.write_mask) | (stencil_op(op, value, st.reference) & st.write_mask);
  endfunction

  function automatic stencil_state_t face_state(draw_state_t ds, logic back_facing);
    return back_facing ? ds.back : ds.front;
  endfunction

  function automatic test_t depth_test(draw_state_t ds, logic [23:0] qmin, logic [23:0] qmax, meta_t meta);
    logic [23:0] zmin;
    logic [23:0] zmax;
    zmin = meta.zmin;
    zmax = meta.zmax;
    if (!ds.depth_test) begin
      return TEST_PASS;
    end
    case (ds.depth_func)
      CMP_NEVER: return TEST_FAIL;
      CMP_LESS: begin
        if (qmax < zmin) return TEST_PASS;
        if (qmin >= zmax) return TEST_FAIL;
      end
      CMP_LEQUAL: begin
        if (qmax <= zmin) return TEST_PASS;
        if (qmin > zmax) return TEST_FAIL;
      end
      CMP_GREATER: begin
        if (qmin > zmax) return TEST_PASS;
        if (qmax <= zmin) return TEST_FAIL;
      end
      CMP_GEQUAL: begin
        if (qmin >= zmax) return TEST_PASS;
        if (qmax < zmin) return TEST_FAIL;
      end
      CMP_EQUAL: begin
        if (qmin == qmax && qmax == zmin && zmin == zmax) return TEST_PASS;
        if (qmax < zmin || qmin > zmax) return TEST_FAIL;
      end
      CMP_NOTEQUAL: begin
        if (qmax < zmin || qmin > zmax) return TEST_PASS;
        if (qmin == qmax && qmax == zmin && zmin == zmax) return TEST_FAIL;
      end
      default: return TEST_PASS;
    endcase
    return TEST_UNKNOWN;
  endfunction

  function automatic test_t stencil_test(draw_state_t ds, logic back_facing, meta_t meta);
    stencil_state_t st;
    st = face_state(ds, back_facing);
    if (!ds.stencil_enable) begin
      return TEST_PASS;
    end
    if (meta.const_stencil) begin
      return compare(st.func, st.reference & st.read_mask, meta.stencil & st.read_mask) ? TEST_PASS : TEST_FAIL;
    end
    if (st.func == CMP_NEVER) begin
      return TEST_FAIL;
    end
    if (st.func == CMP_ALWAYS) begin
      return TEST_PASS;
    end
    return TEST_UNKNOWN;
  endfunction

  // whether an operation leaves the tile's stencil as it is
  function automatic bit op_keeps(draw_state_t ds, stencil_state_t st, sop_t op, meta_t meta);
    if (!ds.stencil_enable) begin
      return 1'b1;
    end
    if (meta.const_stencil) begin
      return stencil_new(st, op, meta.stencil) == meta.stencil;
    end
    return op == SOP_KEEP || st.write_mask == 8'd0;
  endfunction

  function automatic verdict_t decide(draw_state_t ds, quad_t quad, meta_t meta);
    stencil_state_t st;
    logic [23:0] qmin;
    logic [23:0] qmax;
    test_t depth;
    test_t stencil;
    if (quad.mask == 4'd0) begin
      return VERDICT_REJECT;
    end
    st = face_state(ds, quad.back_facing);
    quad_range(quad, qmin, qmax);
    depth = depth_test(ds, qmin, qmax, meta);
    stencil = stencil_test(ds, quad.back_facing, meta);
    case (stencil)
      TEST_FAIL: begin
        return op_keeps(ds, st, st.fail_op, meta) ? VERDICT_REJECT : VERDICT_AMBIGUOUS;
      end
      TEST_PASS: begin
        if (depth == TEST_FAIL) begin
          return op_keeps(ds, st, st.depth_fail_op, meta) ? VERDICT_REJECT : VERDICT_AMBIGUOUS;
        end
        return (depth == TEST_PASS) ? VERDICT_ACCEPT : VERDICT_AMBIGUOUS;
      end
      default: begin
        if (depth == TEST_FAIL && op_keeps(ds, st, st.fail_op, meta) && op_keeps(ds, st, st.depth_fail_op, meta)) begin
          return VERDICT_REJECT;
        end
        return VERDICT_AMBIGUOUS;
      end
    endcase
  endfunction

  // change that a decided quad makes to its tile
  function automatic change_t change_of(draw_state_t ds, quad_t quad, meta_t meta, verdict_t verdict);
    change_t change;
    stencil_state_t st;
    logic [23:0] qmin;
    logic [23:0] qmax;
    test_t depth;
    test_t stencil;
    bit writes_depth;
    bit stencil_fail_path;
    bit depth_fail_path;
    bit pass_path;
    change = NO_CHANGE;
    st = face_state(ds, quad.back_facing);
    quad_range(quad, qmin, qmax);
    writes_depth = ds.depth_test && ds.depth_write;
    if (verdict == VERDICT_ACCEPT) begin
      stencil_fail_path = 1'b0;
      depth_fail_path = 1'b0;
      pass_path = 1'b1;
    end else if (verdict == VERDICT_AMBIGUOUS) begin
      depth = depth_test(ds, qmin, qmax, meta);
      stencil = stencil_test(ds, quad.back_facing, meta);
      stencil_fail_path = stencil != TEST_PASS;
      depth_fail_path = stencil != TEST_FAIL && depth != TEST_PASS;
      pass_path = stencil != TEST_FAIL && depth != TEST_FAIL;
    end else begin
      return change;
    end
    if (pass_path && writes_depth) begin
      change.bounds = 1'b1;
      change.zmin = qmin;
      change.zmax = qmax;
      change.clear_plane = 1'b1;
    end
    if ((stencil_fail_path && !op_keeps(ds, st, st.fail_op, meta))
        || (depth_fail_path && !op_keeps(ds, st, st.depth_fail_op, meta))
        || (pass_path && !op_keeps(ds, st, st.pass_op, meta))) begin
      change.clear_const = 1'b1;
    end
    return change;
  endfunction

  function automatic meta_t apply_change(meta_t meta, change_t change);
    meta_t result;
    result = meta;
    if (change.bounds) begin
      if (change.zmin < result.zmin) begin
        result.zmin = change.zmin;
      end
      if (change.zmax > result.zmax) begin
        result.zmax = change.zmax;
      end
    end
    if (change.clear_plane) begin
      result.plane = 1'b0;
    end
    if (change.clear_const) begin
      result.const_stencil = 1'b0;
    end
    return result;
  endfunction

  function automatic change_t unite(change_t a, change_t b);
    change_t result;
    result = a;
    if (b.bounds) begin
      if (!result.bounds || b.zmin < result.zmin) begin
        result.zmin = b.zmin;
      end
      if (!result.bounds || b.zmax > result.zmax) begin
        result.zmax = b.zmax;
      end
      result.bounds = 1'b1;
    end
    result.clear_plane = a.clear_plane | b.clear_plane;
    result.clear_const = a.clear_const | b.clear_const;
    return result;
  endfunction

  // metadata equality; the stencil value counts only on a constant tile
  function automatic bit meta_same(meta_t a, meta_t b);
    if (a.zmin != b.zmin || a.zmax != b.zmax || a.plane != b.plane || a.const_stencil != b.const_stencil) begin
      return 1'b0;
    end
    return !a.const_stencil || a.stencil == b.stencil;
  endfunction

  function automatic string meta_text(meta_t meta);
    if (meta.const_stencil) begin
      return $sformatf("[%0d,%0d] plane %0d stencil %0d", meta.zmin, meta.zmax, meta.plane, meta.stencil);
    end
    return $sformatf("[%0d,%0d] plane %0d stencil mixed", meta.zmin, meta.zmax, meta.plane);
  endfunction

  function automatic int pixel_index(quad_t quad, int p);
    int x;
    int y;
    x = 2 * int'(quad.qx[1:0]) + (p & 1);
    y = 2 * int'(quad.qy[1:0]) + (p >> 1);
    return 8 * y + x;
  endfunction

  function automatic pixels_t uniform_pixels(logic [23:0] depth, logic [7:0] stencil);
    pixels_t pixels;
    for (int i = 0; i < 64; i++) begin
      pixels.depth[i] = depth;
      pixels.stencil[i] = stencil;
    end
    return pixels;
  endfunction

  // exact effect of a quad on its covered pixels
  function automatic void apply_pixels(draw_state_t ds, quad_t quad, inout pixels_t pixels,
                                       output bit all_pass, output bit all_fail_kept);
    stencil_state_t st;
    st = face_state(ds, quad.back_facing);
    all_pass = 1'b1;
    all_fail_kept = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (quad.mask[p]) begin
        int index;
        logic [7:0] stencil;
        logic [7:0] stencil_next;
        logic [23:0] depth;
        logic [23:0] incoming;
        bit stencil_pass;
        bit depth_pass;
        sop_t op;
        index = pixel_index(quad, p);
        stencil = pixels.stencil[index];
        depth = pixels.depth[index];
        incoming = pixel_depth(quad, p);
        stencil_pass = !ds.stencil_enable || compare(st.func, st.reference & st.read_mask, stencil & st.read_mask);
        depth_pass = !ds.depth_test || compare(ds.depth_func, incoming, depth);
        if (!stencil_pass) begin
          op = st.fail_op;
        end else if (!depth_pass) begin
          op = st.depth_fail_op;
        end else begin
          op = st.pass_op;
        end
        stencil_next = ds.stencil_enable ? stencil_new(st, op, stencil) : stencil;
        if (stencil_pass && depth_pass) begin
          all_fail_kept = 1'b0;
          if (ds.depth_test && ds.depth_write) begin
            pixels.depth[index] = incoming;
          end
        end else begin
          all_pass = 1'b0;
        end
        if (stencil_next != stencil) begin
          all_fail_kept = 1'b0;
        end
        pixels.stencil[index] = stencil_next;
      end
    end
  endfunction

  // exact metadata of a tile, as the read-modify-write unit returns it
  function automatic meta_t meta_of(pixels_t pixels);
    meta_t meta;
    meta.zmin = pixels.depth[0];
    meta.zmax = pixels.depth[0];
    meta.stencil = pixels.stencil[0];
    meta.const_stencil = 1'b1;
    meta.plane = 1'b0;
    for (int i = 1; i < 64; i++) begin
      if (pixels.depth[i] < meta.zmin) begin
        meta.zmin = pixels.depth[i];
      end
      if (pixels.depth[i] > meta.zmax) begin
        meta.zmax = pixels.depth[i];
      end
      if (pixels.stencil[i] != meta.stencil) begin
        meta.const_stencil = 1'b0;
      end
    end
    if (!meta.const_stencil) begin
      meta.stencil = 8'd0;
    end
    return meta;
  endfunction

  // conservative-bounds invariant of a metadata word against the pixels
  function automatic bit meta_covers(meta_t meta, pixels_t pixels);
    for (int i = 0; i < 64; i++) begin
      if (pixels.depth[i] < meta.zmin || pixels.depth[i] > meta.zmax) begin
        return 1'b0;
      end
      if (meta.const_stencil && pixels.stencil[i] != meta.stencil) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [19:0] tile_key(quad_t quad);
    return {quad.qy[11:2], quad.qx[11:2]};
  endfunction

  function automatic int slice_of(quad_t quad);
    return {quad.qy[2], quad.qx[2]};
  endfunction

endpackage
