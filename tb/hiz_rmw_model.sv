module hiz_rmw_model
  import hiz_pkg::*;
  import hiz_scoreboard_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [3:0]          amb_valid,
  input  logic [4*QUAD_W-1:0] amb_data,
  output logic [3:0]          amb_credit,
  output logic                cpl_valid,
  output logic [CPL_W-1:0]    cpl_data
);

  // downstream queue of each lane, and quads taken but not completed
  int     queued[4][$];
  int     working[4][$];
  longint due[4][$];

  int     take_percent;
  bit     take_hold;
  bit     cpl_hold;
  int     cpl_budget;
  int     cpl_min;
  int     cpl_max;
  int     next_lane = 0;
  longint taken = 0;
  longint completed = 0;

  // tiles whose completions wait, passed by the completions of other tiles
  bit     parked[logic [19:0]];

  // injected messages
  cpl_t   stray_cpl[$];
  int     stray_credit[$];
  bit     reset_noise;

  // credits placed on a given clock, named by the cycle at which the bench samples them
  longint timed_cycle[$];
  int     timed_lane[$];
  bit     timed_take[$];

  initial begin
    amb_credit = '0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    take_percent = 100;
    take_hold = 1'b0;
    cpl_hold = 1'b0;
    cpl_budget = 0;
    cpl_min = 4;
    cpl_max = 12;
    reset_noise = 1'b0;
  end

  function automatic void clear();
    for (int lane = 0; lane < 4; lane++) begin
      queued[lane].delete();
      working[lane].delete();
      due[lane].delete();
    end
    stray_cpl.delete();
    stray_credit.delete();
    timed_cycle.delete();
    timed_lane.delete();
    timed_take.delete();
    parked.delete();
  endfunction

  // With take set the credit is the one of the lane's oldest queued quad, which the unit takes then.
  function automatic void credit_at(int lane, longint cycle, bit take);
    timed_cycle.push_back(cycle);
    timed_lane.push_back(lane);
    timed_take.push_back(take);
  endfunction

  function automatic int held();
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      count += queued[lane].size() + working[lane].size();
    end
    return count;
  endfunction

  function automatic bit is_parked(int tag);
    return parked.exists(board.completion(tag).tile);
  endfunction

  // quads whose completions are still to come, apart from parked tiles
  function automatic int unparked();
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (queued[lane][i]) begin
        count += !is_parked(queued[lane][i]);
      end
      foreach (working[lane][i]) begin
        count += !is_parked(working[lane][i]);
      end
    end
    return count;
  endfunction

  function automatic int lane_queued(int lane);
    return queued[lane].size();
  endfunction

  always @(posedge clk) begin
    logic [3:0] credit;
    credit = '0;
    cpl_valid <= 1'b0;
    cpl_data <= '0;
    if (!rst_n) begin
      clear();
      if (reset_noise) begin
        cpl_t noise;
        noise = '0;
        noise.tile = 20'($urandom_range(0, 1023));
        noise.meta.zmin = 24'd5;
        noise.meta.zmax = 24'd9;
        cpl_valid <= 1'b1;
        cpl_data <= noise;
        credit = 4'($urandom_range(0, 15));
      end
    end else if (enable) begin
      // arrivals
      for (int lane = 0; lane < 4; lane++) begin
        if (amb_valid[lane]) begin
          quad_t quad;
          quad = quad_t'(amb_data[QUAD_W*lane+:QUAD_W]);
          board.on_amb(lane, quad);
          if (queued[lane].size() >= CREDITS) begin
            board.error($sformatf("lane %0d sent an ambiguous quad with all %0d credits in use", lane, CREDITS));
          end
          queued[lane].push_back(int'(quad.tag));
        end
      end

      // the unit takes quads and returns their credits
      for (int lane = 0; lane < 4; lane++) begin
        if (queued[lane].size() > 0 && !take_hold && $urandom_range(1, 100) <= take_percent) begin
          working[lane].push_back(queued[lane].pop_front());
          due[lane].push_back(board.cycle + longint'($urandom_range(cpl_min, cpl_max)));
          credit[lane] = 1'b1;
          taken++;
        end
      end
      if (stray_credit.size() > 0) begin
        credit[stray_credit.pop_front()] = 1'b1;
      end
      for (int i = timed_cycle.size() - 1; i >= 0; i--) begin
        if (timed_cycle[i] == board.cycle + 1) begin
          int lane;
          lane = timed_lane[i];
          if (credit[lane]) begin
            board.error($sformatf("timed credit on lane %0d meets another credit of its clock", lane));
          end
          credit[lane] = 1'b1;
          if (timed_take[i]) begin
            if (queued[lane].size() == 0) begin
              board.error($sformatf("timed credit on lane %0d has no quad to take", lane));
            end else begin
              working[lane].push_back(queued[lane].pop_front());
              due[lane].push_back(board.cycle + longint'($urandom_range(cpl_min, cpl_max)));
              taken++;
            end
          end
          timed_cycle.delete(i);
          timed_lane.delete(i);
          timed_take.delete(i);
        end else if (timed_cycle[i] <= board.cycle) begin
          board.error($sformatf("timed credit on lane %0d for cycle %0d was set too late", timed_lane[i],
                                timed_cycle[i]));
          timed_cycle.delete(i);
          timed_lane.delete(i);
          timed_take.delete(i);
        end
      end

      // one completion a clock, in order within a lane apart from parked tiles
      if (stray_cpl.size() > 0) begin
        cpl_valid <= 1'b1;
        cpl_data <= stray_cpl.pop_front();
      end else if (!cpl_hold || cpl_budget > 0) begin
        for (int step = 0; step < 4; step++) begin
          int lane;
          int first;
          lane = (next_lane + step) % 4;
          first = 0;
          while (first < working[lane].size() && is_parked(working[lane][first])) begin
            first++;
          end
          if (first < working[lane].size() && due[lane][first] <= board.cycle
              && board.snapshot_ready(working[lane][first])) begin
            int tag;
            tag = working[lane][first];
            working[lane].delete(first);
            due[lane].delete(first);
            cpl_valid <= 1'b1;
            cpl_data <= board.completion(tag);
            board.on_cpl(tag, board.cycle + 1);
            completed++;
            if (cpl_hold) begin
              cpl_budget--;
            end
            next_lane = (lane + 1) % 4;
            break;
          end
        end
      end
    end
    amb_credit <= credit;
  end

endmodule
