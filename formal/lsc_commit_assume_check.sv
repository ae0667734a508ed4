// Decisions of the lanes and the compare that the commit engine equivalence proof assumes.
`ifndef PROOF_GROUP
`define PROOF_GROUP 0
`endif

module lsc_commit_assume_check #(
  parameter int PROOF_GROUP = 0          // 0 the properties, 1 to 5 one helper group, 6 the properties alone
) (
  input logic clk,
  input logic rst_n
);

  // PIN FOLLOWERS AND ENGINE GROUPS

  logic [8:0] commit_pointer;
  logic [8:0] decided_end;
  logic [2:0] unretired_count;
  logic       decide_agree;
  logic [1:0] property_held;
  logic [7:0] queue_held;

  assign commit_pointer = u_commit.commit_pointer;
  assign decided_end = u_commit.u_pins_check.decided_end;
  assign unretired_count = u_commit.u_pins_check.unretired_count;
  assign decide_agree = u_compare.decide_agree;
  assign property_held = u_commit.u_pins_check.property_held;
  assign queue_held = u_commit.u_pins_check.queue_held;

  // DECISION COUNTS

  logic       decision_commit;
  logic       decision_rollback;
  logic [1:0] a_closed;
  logic [1:0] b_closed;
  logic [1:0] closed_both;
  logic [8:0] decision_held;

  assign decision_commit = u_compare.decision_commit;
  assign decision_rollback = u_compare.decision_rollback;
  assign a_closed = u_compare.a_closed;
  assign b_closed = u_compare.b_closed;
  assign closed_both = u_compare.closed_both;

  always_comb begin
    decision_held = '1;
    if (rst_n) begin
      decision_held[0] = !(decision_commit && decision_rollback);
      decision_held[1] = !(decide_agree && u_compare.decide_rollback);
      decision_held[2] = u_lane_a.decided_count == u_lane_b.decided_count;
      decision_held[3] = u_lane_a.retired_count == u_lane_b.retired_count;
      decision_held[4] = unretired_count == 3'(u_lane_a.decided_count + 3'(decision_commit) - u_lane_a.retired_count);
      decision_held[5] = 2'(u_compare.decide_stage1) + 2'(u_compare.decide_stage2) <= closed_both;
      decision_held[6] = !decision_rollback || (!u_compare.decide_stage1 && !u_compare.decide_stage2);
      decision_held[7] = !u_compare.poisoned || u_compare.poison_age <= 2'd2;
      decision_held[8] = !u_compare.poisoned || ((!u_compare.decide_stage1 || u_compare.poison_age == 2'd0)
                                                && (!u_compare.decide_stage2 || u_compare.poison_age <= 2'd1));
    end
  end

  // LANE INTERVALS

  logic [7:0] lane_held;

  always_comb begin
    lane_held = '1;
    if (rst_n) begin
      lane_held[0] = u_lane_a.open_span == 3'(u_lane_a.closed_count) && u_lane_a.closed_count <= 2'd2;
      lane_held[1] = u_lane_b.open_span == 3'(u_lane_b.closed_count) && u_lane_b.closed_count <= 2'd2;
      lane_held[2] = 3'(u_lane_a.closed_count) == 3'(a_closed) + 3'(u_lane_a.marker_valid) + 3'(decision_commit);
      lane_held[3] = 3'(u_lane_b.closed_count) == 3'(b_closed) + 3'(u_lane_b.marker_valid) + 3'(decision_commit);
      lane_held[4] = u_lane_a.retire_span <= 3'd4;
      lane_held[5] = u_lane_b.retire_span <= 3'd4;
      lane_held[6] = !(u_lane_a.retire_span == 3'd4 || u_lane_a.open_span == 3'd2) || u_lane_a.first_record;
      lane_held[7] = !(u_lane_b.retire_span == 3'd4 || u_lane_b.open_span == 3'd2) || u_lane_b.first_record;
    end
  end

  // LANE A LOG POINTERS

  logic [8:0] agreed_distance;
  logic [8:0] write_distance;
  logic [8:0] rollback_distance;
  logic [8:0] oldest_distance;
  logic [8:0] newest_distance;
  logic [5:0] pointer_held;

  assign agreed_distance = decided_end - commit_pointer;
  assign write_distance = u_lane_a.write_pointer - commit_pointer;
  assign rollback_distance = u_lane_a.rollback_point - commit_pointer;
  assign oldest_distance = u_lane_a.closed_end[0] - commit_pointer;
  assign newest_distance = u_lane_a.closed_end[1] - commit_pointer;

  always_comb begin
    pointer_held = '1;
    if (rst_n) begin
      pointer_held[0] = write_distance <= 9'd256;
      if (decision_commit) begin
        pointer_held[1] = u_lane_a.closed_end[0] == decided_end;
      end else begin
        pointer_held[1] = u_lane_a.rollback_point == decided_end;
      end
      pointer_held[2] = rollback_distance <= write_distance;
      if (u_lane_a.closed_count != 2'd0) begin
        pointer_held[3] = rollback_distance <= oldest_distance && oldest_distance <= write_distance;
      end
      if (u_lane_a.closed_count == 2'd2) begin
        pointer_held[4] = oldest_distance <= newest_distance && newest_distance <= write_distance;
      end
      pointer_held[5] = agreed_distance <= write_distance;
    end
  end

  // MARKER SUMMARIES

  // The compare keeps lane A's closed ends in its summary slots, after the one just
  // decided and before the one still on its way as marker_valid.
  logic [2:0] summary_held;

  always_comb begin
    summary_held = '1;
    if (rst_n) begin
      if (u_lane_a.marker_valid) begin
        summary_held[0] = u_lane_a.marker_pointer == u_lane_a.closed_end[u_lane_a.closed_count - 2'd1];
      end
      for (int position = 0; position < 2; position++) begin
        if (2'(position) < a_closed) begin
          summary_held[1 + position] = u_compare.a_pointer[u_compare.decided_parity ^ position[0]]
                                     == u_lane_a.closed_end[2'(position) + 2'(decision_commit)];
        end
      end
    end
  end

  // REACHED DECISIONS

  // The bounded run must reach an agreement with three agreed intervals waiting, and one
  // whose end differs from a decided end that the engine has not reached yet.
  always_comb begin
    if (PROOF_GROUP == 6 && rst_n) begin
      cover (decide_agree && unretired_count == 3'd3);
      cover (decide_agree && decided_end != commit_pointer && u_compare.decide_end_pointer != decided_end);
    end
  end

  // PROOF

  // Each helper group is proven in a task of its own and takes the other groups, the
  // properties among them, as they held in the cycle before. This is sound by induction
  // over the cycles. The properties then take every helper group in the same cycle. The
  // engine's group is proven on lsc_commit alone (lsc_commit_pins_check).
  logic [5:0] group_held;
  logic [5:0] group_before = '1;

  assign group_held = {&summary_held, &pointer_held, &queue_held, &lane_held, &decision_held, &property_held};

  always_ff @(posedge clk) begin
    group_before <= group_held;
  end

  always_comb begin
    for (int group = 0; group <= 5; group++) begin
      if (PROOF_GROUP == group || (PROOF_GROUP == 6 && group == 0)) begin
        assert (group_held[group]);
      end else if (PROOF_GROUP == 0) begin
        assume (group_held[group]);
      end else if (PROOF_GROUP <= 5) begin
        assume (group_before[group]);
      end
    end
  end

endmodule

bind lsc lsc_commit_assume_check #(
  .PROOF_GROUP (`PROOF_GROUP)
) u_commit_assume_check (
  .clk   (clk),
  .rst_n (sync_rst_n)
);
