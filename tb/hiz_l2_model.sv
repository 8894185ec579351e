module hiz_l2_model
  import hiz_pkg::*;
  import hiz_ref_pkg::*;
  import hiz_scoreboard_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            l2_req_valid,
  output logic            l2_req_ready,
  input  logic [L2_W-1:0] l2_req_data,
  output logic            l2_fill_valid,
  input  logic            l2_fill_ready,
  output logic [L2_W-1:0] l2_fill_data
);

  logic [31:0]  base;
  logic [115:0] pairs[logic [18:0]];

  // reads in request order, with the data they saw
  logic [115:0] read_data[$];
  longint       read_due[$];

  bit           data_next = 1'b0;
  logic [18:0]  write_key;
  logic [1:0]   write_mask;
  bit           header_last = 1'b0;

  int           ready_percent;
  int           fill_min;
  int           fill_max;
  bit           fill_hold;
  bit           ready_off_with_fill;
  bit           fill_offered;
  bit           reset_noise;
  logic [115:0] stray_fill[$];
  bit           stray_now = 1'b0;
  bit           in_reset = 1'b0;

  longint       reads = 0;
  longint       writes = 0;
  longint       partial_writes = 0;
  int           max_outstanding = 0;

  initial begin
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    base = 32'h0;
    ready_percent = 100;
    fill_min = 6;
    fill_max = 20;
    fill_hold = 1'b0;
    ready_off_with_fill = 1'b0;
    reset_noise = 1'b0;
  end

  function automatic logic [115:0] cleared_pair();
    return {board.clear_meta, board.clear_meta};
  endfunction

  function automatic logic [18:0] pair_of(logic [19:0] key);
    return {key[19:10], key[9:1]};
  endfunction

  function automatic void clear();
    pairs.delete();
    read_data.delete();
    read_due.delete();
    stray_fill.delete();
    data_next = 1'b0;
    header_last = 1'b0;
    stray_now = 1'b0;
  endfunction

  function automatic logic [115:0] pair_data(logic [18:0] pair_key);
    if (pairs.exists(pair_key)) begin
      return pairs[pair_key];
    end
    return cleared_pair();
  endfunction

  function automatic meta_t tile_meta(logic [19:0] key);
    logic [115:0] pair;
    meta_t meta;
    pair = pair_data(pair_of(key));
    if (key[0]) begin
      meta = pair[115:58];
    end else begin
      meta = pair[57:0];
    end
    return meta;
  endfunction

  function automatic void preload(logic [19:0] key, meta_t meta);
    logic [115:0] pair;
    pair = pair_data(pair_of(key));
    if (key[0]) begin
      pair[115:58] = meta;
    end else begin
      pair[57:0] = meta;
    end
    pairs[pair_of(key)] = pair;
  endfunction

  function automatic int outstanding();
    return read_data.size();
  endfunction

  function automatic logic [18:0] decode(logic [63:0] address);
    logic [31:0] offset;
    offset = address[63:32] - base;
    if (offset[3:0] != 4'd0 || offset >= 32'h0080_0000) begin
      board.error($sformatf("L2 address %08h outside the surface at %08h", address[63:32], base));
    end
    return offset[22:4];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      in_reset = 1'b1;
      l2_req_ready <= 1'b0;
      l2_fill_valid <= reset_noise;
      l2_fill_data <= reset_noise ? {12'd0, cleared_pair()} : '0;
    end else if (in_reset) begin
      // the partner leaves reset with nothing outstanding
      in_reset = 1'b0;
      l2_fill_valid <= 1'b0;
      l2_fill_data <= '0;
      l2_req_ready <= 1'b1;
    end else if (enable) begin
      // fill beat taken
      if (l2_fill_valid && l2_fill_ready) begin
        if (stray_now) begin
          stray_now = 1'b0;
        end else begin
          void'(read_data.pop_front());
          void'(read_due.pop_front());
        end
      end

      // request beat taken
      if (header_last && !l2_req_valid) begin
        board.error("L2 write header not followed at once by its data beat");
      end
      header_last = 1'b0;
      if (l2_req_valid && l2_req_ready) begin
        if (data_next) begin
          logic [115:0] pair;
          data_next = 1'b0;
          if (l2_req_data[127:116] != '0) begin
            board.error("L2 write data beat has bits above 115 set");
          end
          pair = pair_data(write_key);
          if (write_mask[0]) begin
            pair[57:0] = l2_req_data[57:0];
          end
          if (write_mask[1]) begin
            pair[115:58] = l2_req_data[115:58];
          end
          pairs[write_key] = pair;
          writes++;
          if (write_mask != 2'b11) begin
            partial_writes++;
          end
        end else begin
          logic [18:0] key;
          if (l2_req_data[31:4] != '0 || l2_req_data[127:64] != '0) begin
            board.error($sformatf("L2 header %032h has reserved bits set", l2_req_data));
          end
          key = decode(l2_req_data[63:0]);
          if (board.trace) begin
            $display("%0d L2 header %b mask %b address %08h", board.cycle, l2_req_data[1:0], l2_req_data[3:2],
                     l2_req_data[63:32]);
          end
          case (l2_req_data[1:0])
            L2_KIND_READ: begin
              read_data.push_back(pair_data(key));
              read_due.push_back(board.cycle + longint'($urandom_range(fill_min, fill_max)));
              reads++;
              if (read_data.size() > 4) begin
                board.error("L2 has more than 4 reads outstanding");
              end
              if (read_data.size() > max_outstanding) begin
                max_outstanding = read_data.size();
              end
            end
            L2_KIND_WRITE: begin
              data_next = 1'b1;
              header_last = 1'b1;
              write_key = key;
              write_mask = l2_req_data[3:2];
              if (write_mask == 2'b00) begin
                board.error("L2 write with an empty half mask");
              end
            end
            default: board.error($sformatf("L2 header kind %b", l2_req_data[1:0]));
          endcase
        end
      end

      // next fill beat, in request order
      l2_req_ready <= $urandom_range(1, 100) <= ready_percent;
      fill_offered = l2_fill_valid && !l2_fill_ready;
      if (!fill_offered) begin
        l2_fill_valid <= 1'b0;
        l2_fill_data <= '0;
        if (stray_fill.size() > 0 && read_data.size() == 0) begin
          stray_now = 1'b1;
          fill_offered = 1'b1;
          l2_fill_valid <= 1'b1;
          l2_fill_data <= {12'd0, stray_fill.pop_front()};
        end else if (read_data.size() > 0 && read_due[0] <= board.cycle && !fill_hold) begin
          fill_offered = 1'b1;
          l2_fill_valid <= 1'b1;
          l2_fill_data <= {12'd0, read_data[0]};
        end
      end

      // requests wait in every clock in which a fill is offered
      if (ready_off_with_fill) begin
        l2_req_ready <= !fill_offered;
      end
    end
  end

endmodule
