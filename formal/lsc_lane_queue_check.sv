// Marker and decision queue of one lane: bounds and contents of the closed-interval queue.
module lsc_lane_queue_check (
  input logic       rst_n,
  input logic       marker_effect,
  input logic       decision_commit,
  input logic       decision_rollback,
  input logic [1:0] closed_count,
  input logic [8:0] write_pointer,
  input logic [8:0] second_end
);

  always_comb begin
    if (rst_n) begin
      assert (closed_count <= 2'd2);

      // The 2'b11 arm, a marker and a commit in one cycle, only meets one closed interval
      if (marker_effect && decision_commit && !decision_rollback) begin
        assert (closed_count == 2'd1);
      end

      // With two closed intervals no record of the third one passes, so the second end
      // stays at the write pointer
      if (closed_count == 2'd2) begin
        assert (!marker_effect);
        assert (second_end == write_pointer);
      end
    end
  end

endmodule

bind lsc_lane lsc_lane_queue_check u_queue_check (
  .rst_n             (rst_n),
  .marker_effect     (marker_effect),
  .decision_commit   (decision_commit),
  .decision_rollback (decision_rollback),
  .closed_count      (closed_count),
  .write_pointer     (write_pointer),
  .second_end        (closed_end[1])
);
