// Commit engine before and after 9d0e500 on the same inputs, with every output compared.
module lsc_commit_equiv #(
  parameter int PROOF_GROUP = 0           // 0 compares the engines, 1 to 5 prove one property group
) (
  input logic        clk,
  input logic        rst_n,
  input logic        decide_agree,
  input logic [8:0]  decide_end_pointer,
  input logic [15:0] decide_sequence,
  input logic        decision_rollback,
  input logic        a_store_valid,
  input logic [8:0]  a_store_index,
  input logic        b_store_valid,
  input logic [8:0]  b_store_index,
  input logic        compare_a_log_read,
  input logic [63:0] a_log_read_data,
  input logic [63:0] b_log_read_data,
  input logic        a_load_block_same,
  input logic        a_load_block_next,
  input logic        b_load_block_same,
  input logic        b_load_block_next,
  input logic [38:0] tcm_read_data
);

  // RESET AND POWER-UP

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The two engines stand for one chip, so the flops without a reset start with the same
  // contents in both. Without this the TCM address and last sequence differ after reset.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_prev.merge_word == u_new.merge_word);
      assume (u_prev.merge_uncorrectable == u_new.merge_uncorrectable);
      assume (u_prev.k1_from_b == u_new.k1_from_b);
      assume (u_prev.k1_index == u_new.k1_index);
      assume (u_prev.k2_from_b == u_new.k2_from_b);
      assume (u_prev.k2_index == u_new.k2_index);
      assume (u_prev.entry_index == u_new.entry_index);
      assume (u_prev.entry_address == u_new.entry_address);
      assume (u_prev.entry_strobes == u_new.entry_strobes);
      assume (u_prev.entry_data == u_new.entry_data);
      assume (u_prev.entry_bad == u_new.entry_bad);
      assume (u_prev.entry_from_b == u_new.entry_from_b);
      assume (u_prev.interval_end == u_new.interval_end);
      assume (u_prev.interval_sequence == u_new.interval_sequence);
    end
  end

  // ENGINES

  logic        prev_a_log_read,           new_a_log_read;
  logic        prev_b_log_read,           new_b_log_read;
  logic [7:0]  prev_log_read_address,     new_log_read_address;
  logic        prev_reread_a,             new_reread_a;
  logic        prev_reread_b,             new_reread_b;
  logic [2:0]  prev_drain_interval,       new_drain_interval;
  logic        prev_tcm_write,            new_tcm_write;
  logic        prev_tcm_read,             new_tcm_read;
  logic [10:0] prev_tcm_address,          new_tcm_address;
  logic [38:0] prev_tcm_data,             new_tcm_data;
  logic        prev_release_valid,        new_release_valid;
  logic [7:0]  prev_release_index,        new_release_index;
  logic [8:0]  prev_commit_pointer,       new_commit_pointer;
  logic        prev_interval_retired,     new_interval_retired;
  logic        prev_commit_done,          new_commit_done;
  logic [15:0] prev_last_sequence,        new_last_sequence;
  logic        prev_sequence_valid,       new_sequence_valid;
  logic        prev_commit_busy,          new_commit_busy;
  logic        prev_hold_unc,             new_hold_unc;
  logic        prev_commit_corrected,     new_commit_corrected;
  logic        prev_commit_uncorrectable, new_commit_uncorrectable;

  lsc_commit_prev u_prev (
    .*,
    .a_log_read           (prev_a_log_read),
    .b_log_read           (prev_b_log_read),
    .log_read_address     (prev_log_read_address),
    .reread_a             (prev_reread_a),
    .reread_b             (prev_reread_b),
    .drain_interval       (prev_drain_interval),
    .tcm_write            (prev_tcm_write),
    .tcm_read             (prev_tcm_read),
    .tcm_address          (prev_tcm_address),
    .tcm_data             (prev_tcm_data),
    .release_valid        (prev_release_valid),
    .release_index        (prev_release_index),
    .commit_pointer       (prev_commit_pointer),
    .interval_retired     (prev_interval_retired),
    .commit_done          (prev_commit_done),
    .last_sequence        (prev_last_sequence),
    .sequence_valid       (prev_sequence_valid),
    .commit_busy          (prev_commit_busy),
    .hold_unc             (prev_hold_unc),
    .commit_corrected     (prev_commit_corrected),
    .commit_uncorrectable (prev_commit_uncorrectable)
  );

  lsc_commit u_new (
    .*,
    .a_log_read           (new_a_log_read),
    .b_log_read           (new_b_log_read),
    .log_read_address     (new_log_read_address),
    .reread_a             (new_reread_a),
    .reread_b             (new_reread_b),
    .drain_interval       (new_drain_interval),
    .tcm_write            (new_tcm_write),
    .tcm_read             (new_tcm_read),
    .tcm_address          (new_tcm_address),
    .tcm_data             (new_tcm_data),
    .release_valid        (new_release_valid),
    .release_index        (new_release_index),
    .commit_pointer       (new_commit_pointer),
    .interval_retired     (new_interval_retired),
    .commit_done          (new_commit_done),
    .last_sequence        (new_last_sequence),
    .sequence_valid       (new_sequence_valid),
    .commit_busy          (new_commit_busy),
    .hold_unc             (new_hold_unc),
    .commit_corrected     (new_commit_corrected),
    .commit_uncorrectable (new_commit_uncorrectable)
  );

  // ENVIRONMENT

  // The decided end and the count of agreed intervals not yet retired are followed here
  // from the pins, as the lanes and the compare see them.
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
      unretired_count <= unretired_count + 3'(decide_agree) - 3'(new_interval_retired);
    end
  end

  always_comb begin
    if (rst_n && decide_agree) begin
      // lsc_compare DECISION sends lane A's marker pointer, and lsc_lane LOG POINTERS starts that write pointer at the last decided end and only counts it up
      assume (9'(decide_end_pointer - new_commit_pointer) >= 9'(decided_end - new_commit_pointer));
      // lsc_lane STALL RULES: limit_hold keeps a new interval out while four closed intervals wait for interval_retired
      assume (unretired_count < 3'd4);
    end
  end

  // OUTPUTS

  always_comb begin
    if (PROOF_GROUP == 0) begin
      assert (prev_a_log_read == new_a_log_read);
      assert (prev_b_log_read == new_b_log_read);
      assert (prev_log_read_address == new_log_read_address);
      assert (prev_reread_a == new_reread_a);
      assert (prev_reread_b == new_reread_b);
      assert (prev_drain_interval == new_drain_interval);
      assert (prev_tcm_write == new_tcm_write);
      assert (prev_tcm_read == new_tcm_read);
      assert (prev_tcm_address == new_tcm_address);
      assert (prev_tcm_data == new_tcm_data);
      assert (prev_release_valid == new_release_valid);
      assert (prev_release_index == new_release_index);
      assert (prev_commit_pointer == new_commit_pointer);
      assert (prev_interval_retired == new_interval_retired);
      assert (prev_commit_done == new_commit_done);
      assert (prev_last_sequence == new_last_sequence);
      assert (prev_sequence_valid == new_sequence_valid);
      assert (prev_commit_busy == new_commit_busy);
      assert (prev_hold_unc == new_hold_unc);
      assert (prev_commit_corrected == new_commit_corrected);
      assert (prev_commit_uncorrectable == new_commit_uncorrectable);
    end
  end

  // STATE OF BOTH ENGINES

  // Every flop the two engines share holds the same value in both.
  always_comb begin
    if (PROOF_GROUP == 0) begin
      assert (u_prev.write_state == u_new.write_state);
      assert (u_prev.merge_wait == u_new.merge_wait);
      assert (u_prev.merge_word == u_new.merge_word);
      assert (u_prev.merge_uncorrectable == u_new.merge_uncorrectable);
      assert (u_prev.begun == u_new.begun);
      assert (u_prev.hold_unc == u_new.hold_unc);
      assert (u_prev.drain_step == u_new.drain_step);
      assert (u_prev.read_pointer == u_new.read_pointer);
      assert (u_prev.a_written == u_new.a_written);
      assert (u_prev.b_written == u_new.b_written);
      assert (u_prev.k1_valid == u_new.k1_valid);
      assert (u_prev.k1_reread == u_new.k1_reread);
      assert (u_prev.k1_from_b == u_new.k1_from_b);
      assert (u_prev.k1_index == u_new.k1_index);
      assert (u_prev.k2_valid == u_new.k2_valid);
      assert (u_prev.k2_reread == u_new.k2_reread);
      assert (u_prev.k2_from_b == u_new.k2_from_b);
      assert (u_prev.k2_index == u_new.k2_index);
      assert (u_prev.queue_head == u_new.queue_head);
      assert (u_prev.queue_count == u_new.queue_count);
      assert (u_prev.entry_index == u_new.entry_index);
      assert (u_prev.entry_address == u_new.entry_address);
      assert (u_prev.entry_strobes == u_new.entry_strobes);
      assert (u_prev.entry_data == u_new.entry_data);
      assert (u_prev.entry_bad == u_new.entry_bad);
      assert (u_prev.entry_from_b == u_new.entry_from_b);
      assert (u_prev.interval_end == u_new.interval_end);
      assert (u_prev.interval_sequence == u_new.interval_sequence);
      assert (u_prev.interval_head == u_new.interval_head);
      assert (u_prev.interval_count == u_new.interval_count);
      assert (u_prev.agreed_end == u_new.agreed_end);
      assert (u_prev.at_head_end == u_new.at_head_end);
      assert (u_prev.pulse_last == u_new.pulse_last);
      assert (u_prev.pulse_pending == u_new.pulse_pending);
    end
  end

  // WRITE STATES OF THE ENGINE

  localparam logic [2:0] MERGE_WAIT = 3'd2;
  localparam logic [2:0] MERGE_WRITE = 3'd3;
  localparam logic [2:0] REREAD_ISSUE = 3'd4;
  localparam logic [2:0] REREAD_WAIT = 3'd5;

  // QUEUE PROPERTIES

  // These hold in one engine and carry the output comparison through induction. Each
  // group is a single flag, so that it can be proven on its own further down.
  logic       reread_held;               // second-copy log and index match the head entry
  logic       occupancy_held;            // queue and reads in flight fit the four entries
  logic       order_held;                // entries follow the commit pointer in log order
  logic       interval_held;             // interval ends in log order up to the decided end
  logic       head_held;                 // head entry stays while merged or read again

  logic       queue_valid_1;             // first stage holds a queued read
  logic       queue_valid_2;
  logic [8:0] head_distance;             // head interval end, seen from the commit pointer
  logic [8:0] end_distance [4];          // interval end of each slot, seen from the commit pointer
  logic [1:0] interval_position [4];     // place of each slot after the head interval

  assign queue_valid_1 = u_new.k1_valid & ~u_new.k1_reread;
  assign queue_valid_2 = u_new.k2_valid & ~u_new.k2_reread;
  assign head_distance = u_new.head_end - u_new.commit_pointer;

  // The end distances are kept in flops of their own rather than recomputed from the
  // pointers, because the solver stalls on a modular compare of recomputed ones.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (rst_n && u_new.interval_push && u_new.interval_head + u_new.interval_count[1:0] == 2'(slot)) begin
        end_distance[slot] <= decide_end_pointer - u_new.commit_pointer_next;
      end else begin
        end_distance[slot] <= end_distance[slot] - 9'(rst_n && u_new.write_now);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      interval_position[slot] = 2'(slot) - u_new.interval_head;
    end
  end

  always_comb begin
    reread_held = 1'b1;
    if (u_new.write_state == REREAD_ISSUE) begin
      reread_held = (u_new.reread_from_b == ~u_new.entry_from_b[u_new.queue_head])
                  && (u_new.reread_index == u_new.entry_index[u_new.queue_head]);
    end
  end

  // The queue and the reads in flight never hold more than four entries, so no push
  // lands on the head entry.
  always_comb begin
    occupancy_held = 4'(u_new.queue_count) + 4'(queue_valid_1) + 4'(queue_valid_2) <= 4'd4;
    if (u_new.k1_reread || u_new.k2_reread) begin
      occupancy_held &= u_new.write_state == REREAD_WAIT;
    end
    occupancy_held &= !(u_new.k1_reread && u_new.k2_reread);
  end

  // Entries follow the commit pointer in log order, then the reads in flight.
  always_comb begin
    order_held = 1'b1;
    for (int position = 0; position < 4; position++) begin
      if (3'(position) < u_new.queue_count) begin
        order_held &= u_new.entry_index[u_new.queue_head + 2'(position)] == u_new.commit_pointer + 9'(position);
      end
    end
    if (queue_valid_2) begin
      order_held &= u_new.k2_index == u_new.commit_pointer + 9'(u_new.queue_count);
    end
    if (queue_valid_1) begin
      order_held &= u_new.k1_index == u_new.commit_pointer + 9'(u_new.queue_count) + 9'(queue_valid_2);
    end
    order_held &= u_new.read_pointer == u_new.commit_pointer + 9'(u_new.queue_count) + 9'(queue_valid_1) + 9'(queue_valid_2);
  end

  // A rollback keeps every entry up to the decided end, so it never drops the head entry
  // of an unfinished interval.
  always_comb begin
    interval_held = (u_new.interval_count <= 3'd4)
                  && (4'(u_new.interval_count) + 4'(u_new.pulse_pending) <= 4'(unretired_count))
                  && (unretired_count <= 3'd4)
                  && (decided_end == u_new.agreed_end);
    if (u_new.interval_count == 3'd0) begin
      interval_held &= u_new.agreed_end == u_new.commit_pointer;
    end else begin
      interval_held &= u_new.at_head_end == (head_distance == 9'd0);
      interval_held &= u_new.interval_end[u_new.interval_head + 2'(u_new.interval_count - 3'd1)] == u_new.agreed_end;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(interval_position[slot]) < u_new.interval_count) begin
        interval_held &= end_distance[slot] == 9'(u_new.interval_end[slot] - u_new.commit_pointer);
        for (int later = 0; later < 4; later++) begin
          if (interval_position[slot] < interval_position[later] && 3'(interval_position[later]) < u_new.interval_count) begin
            interval_held &= end_distance[slot] <= end_distance[later];
          end
        end
      end
    end
  end

  always_comb begin
    head_held = 1'b1;
    if (u_new.write_state inside {MERGE_WAIT, MERGE_WRITE, REREAD_ISSUE, REREAD_WAIT}) begin
      head_held = (u_new.queue_count != 3'd0) && (u_new.interval_count != 3'd0) && !u_new.at_head_end;
    end
  end

  // PROOF

  // Each group is proven in a task of its own, which takes the other groups as they held
  // in the cycle before. This is sound by induction over time and keeps every solver call
  // small. The comparison (PROOF_GROUP 0) then takes every group as given.
  logic [5:1] group_held;
  logic [5:1] group_before = '1;

  assign group_held = {head_held, interval_held, order_held, occupancy_held, reread_held};

  always_ff @(posedge clk) begin
    group_before <= group_held;
  end

  always_comb begin
    for (int group = 1; group <= 5; group++) begin
      if (PROOF_GROUP == group) begin
        assert (group_held[group]);
      end else if (PROOF_GROUP == 0) begin
        assume (group_held[group]);
      end else begin
        assume (group_before[group]);
      end
    end
  end

endmodule
