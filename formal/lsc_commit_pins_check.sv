// Decisions and retirements at the commit engine's pins, and the engine's interval queue.
`ifndef PROOF_GROUP
`define PROOF_GROUP 0
`endif

module lsc_commit_pins_check #(
  parameter int PROOF_GROUP = 0          // 3 proves the queue group with lsc_commit as top
) (
  input logic       clk,
  input logic       rst_n,
  input logic       decide_agree,
  input logic [8:0] decide_end_pointer,
  input logic [8:0] commit_pointer,
  input logic       interval_retired,
  input logic [8:0] commit_pointer_next,
  input logic       write_now,
  input logic       interval_push,
  input logic [1:0] interval_head,
  input logic [2:0] interval_count,
  input logic [8:0] interval_end [4],
  input logic [8:0] head_end,
  input logic [8:0] agreed_end,
  input logic       at_head_end,
  input logic [2:0] pulse_pending,
  input logic [2:0] write_state
);

  localparam logic [2:0] MERGE_WAIT = 3'd2;
  localparam logic [2:0] MERGE_WRITE = 3'd3;

  // PIN FOLLOWERS

  // These follow the decided end and the agreed intervals not yet retired from the pins,
  // as the equivalence miter does.
  logic [8:0] decided_end;
  logic [2:0] unretired_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_end <= 9'd0;
      unretired_count <= 3'd0;
    end else begin
      if (decide_agree) begin
        decided_end <= decide_end_pointer;
      end
      unretired_count <= unretired_count + 3'(decide_agree) - 3'(interval_retired);
    end
  end

  // PROPERTIES

  logic [1:0] property_held;             // [0] decided end, [1] waiting intervals

  always_comb begin
    property_held = '1;
    if (rst_n && decide_agree) begin
      property_held[0] = 9'(decide_end_pointer - commit_pointer) >= 9'(decided_end - commit_pointer);
      property_held[1] = unretired_count < 3'd4;
    end
  end

  // INTERVAL QUEUE

  logic [8:0] head_distance;
  logic [8:0] end_distance [4];          // interval end of each slot, seen from the commit pointer
  logic [1:0] interval_position [4];     // place of each slot after the head interval
  logic [7:0] queue_held;

  assign head_distance = head_end - commit_pointer;

  // The end distances are kept in flops of their own, as in the equivalence miter, because
  // the solver stalls on an ordering of recomputed ones.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (rst_n && interval_push && interval_head + interval_count[1:0] == 2'(slot)) begin
        end_distance[slot] <= decide_end_pointer - commit_pointer_next;
      end else begin
        end_distance[slot] <= end_distance[slot] - 9'(rst_n && write_now);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      interval_position[slot] = 2'(slot) - interval_head;
    end
  end

  always_comb begin
    queue_held = '1;
    if (rst_n) begin
      queue_held[0] = agreed_end == decided_end;
      queue_held[1] = unretired_count <= 3'd4 && interval_count <= 3'd4;
      queue_held[2] = 4'(interval_count) + 4'(pulse_pending) <= 4'(unretired_count);
      if (interval_count == 3'd0) begin
        queue_held[3] = agreed_end == commit_pointer;
      end else begin
        queue_held[3] = at_head_end == (head_distance == 9'd0);
        queue_held[4] = interval_end[interval_head + 2'(interval_count - 3'd1)] == agreed_end;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (3'(interval_position[slot]) < interval_count) begin
          queue_held[5] &= end_distance[slot] == 9'(interval_end[slot] - commit_pointer);
          for (int later = 0; later < 4; later++) begin
            if (interval_position[slot] < interval_position[later] && 3'(interval_position[later]) < interval_count) begin
              queue_held[6] &= end_distance[slot] <= end_distance[later];
            end
          end
        end
      end
      if (write_state inside {MERGE_WAIT, MERGE_WRITE}) begin
        queue_held[7] = interval_count != 3'd0 && !at_head_end;
      end
    end
  end

  // PROOF OF THE ENGINE ALONE

  // With the engine as top, its inputs are free but for the two properties, taken as they
  // held in the cycle before. The properties themselves are proved on lsc.
  logic       started = 1'b0;
  logic [1:0] property_before = '1;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    property_before <= property_held;
  end

  always_comb begin
    if (PROOF_GROUP == 3) begin
      if (!started) begin
        assume (!rst_n);
      end
      assume (&property_before);
      assert (&queue_held);
    end
  end

endmodule

bind lsc_commit lsc_commit_pins_check #(
  .PROOF_GROUP (`PROOF_GROUP)
) u_pins_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .decide_agree        (decide_agree),
  .decide_end_pointer  (decide_end_pointer),
  .commit_pointer      (commit_pointer),
  .interval_retired    (interval_retired),
  .commit_pointer_next (commit_pointer_next),
  .write_now           (write_now),
  .interval_push       (interval_push),
  .interval_head       (interval_head),
  .interval_count      (interval_count),
  .interval_end        (interval_end),
  .head_end            (head_end),
  .agreed_end          (agreed_end),
  .at_head_end         (at_head_end),
  .pulse_pending       (pulse_pending),
  .write_state         (write_state)
);
