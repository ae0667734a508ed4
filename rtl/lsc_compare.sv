// Entry, frame and signature compare of the two cores, and the interval decision.
module lsc_compare (
  input  logic        clk,
  input  logic        rst_n,

  // CORE A RECORD EVENTS
  input  logic        a_store_valid,
  input  logic [7:0]  a_store_index,
  input  logic [55:0] a_store_record,
  input  logic        a_frame_valid,
  input  logic        a_frame_canonical,
  input  logic [6:0]  a_frame_index,
  input  logic [31:0] a_frame_data,
  input  logic        a_marker_valid,
  input  logic [15:0] a_marker_sequence,
  input  logic [31:0] a_marker_crc,
  input  logic [8:0]  a_marker_pointer,
  input  logic [7:0]  a_marker_canon_count,
  input  logic        a_protocol_error,
  input  logic        a_protocol_check,
  input  logic [1:0]  a_markers_waiting,  // accepted markers still before R1, one cycle ago

  // CORE B RECORD EVENTS
  input  logic        b_store_valid,
  input  logic [7:0]  b_store_index,
  input  logic [55:0] b_store_record,
  input  logic        b_frame_valid,
  input  logic        b_frame_canonical,
  input  logic [6:0]  b_frame_index,
  input  logic [31:0] b_frame_data,
  input  logic        b_marker_valid,
  input  logic [15:0] b_marker_sequence,
  input  logic [31:0] b_marker_crc,
  input  logic [8:0]  b_marker_pointer,
  input  logic [7:0]  b_marker_canon_count,
  input  logic        b_protocol_error,
  input  logic        b_protocol_check,
  input  logic [1:0]  b_markers_waiting,
  input  logic        hold,              // the lanes drop every record

  // LOG AND FRAME READS
  output logic        a_log_read,
  output logic        b_log_read,
  output logic [7:0]  log_read_address,
  input  logic [63:0] a_log_read_data,
  input  logic [63:0] b_log_read_data,
  output logic        a_frame_read,
  output logic        b_frame_read,
  output logic [6:0]  frame_read_index,
  input  logic [31:0] a_frame_read_data,
  input  logic [31:0] b_frame_read_data,

  // COMMIT SECOND READS
  input  logic        commit_reread_a,   // the commit engine reads this log in this cycle
  input  logic        commit_reread_b,
  output logic        a_record_stall,
  output logic        b_record_stall,

  // DECISION, IN THE CYCLE BEFORE THE PINS
  output logic        decide_agree,
  output logic [8:0]  decide_end_pointer,
  output logic [15:0] decide_sequence,
  output logic        decide_mismatch,
  output logic        decide_protocol,
  output logic        decide_rollback,

  // DECISION, ONE CYCLE LATER
  output logic        decision_commit,
  output logic        decision_rollback,

  // ERROR EVENTS
  output logic        compare_corrected,
  output logic        compare_uncorrectable
);

  // EVENTS

  // Events seen in the cycle of the rollback pulse come from records of dropped intervals.
  logic a_store;
  logic b_store;
  logic a_canon;
  logic b_canon;
  logic a_marker;
  logic b_marker;
  logic error_now;

  assign a_store = a_store_valid & ~decision_rollback;
  assign b_store = b_store_valid & ~decision_rollback;
  assign a_canon = a_frame_valid & a_frame_canonical & ~decision_rollback;
  assign b_canon = b_frame_valid & b_frame_canonical & ~decision_rollback;
  assign a_marker = a_marker_valid & ~decision_rollback;
  assign b_marker = b_marker_valid & ~decision_rollback;
  assign error_now = (a_protocol_error | b_protocol_error) & ~decision_rollback;

  // STORE ORDER

  // store_ahead counts core A's logged stores minus core B's since the last rollback. Store i
  // is compared when the second core logs it, against the first core's log entry i, which
  // was written at an earlier edge. Stores logged by both in one cycle are compared live.
  logic signed [9:0] store_ahead;
  logic              a_trails;
  logic              b_trails;
  logic              want_read_a;
  logic              want_read_b;
  logic              store_live;

  assign a_trails = store_ahead < 0;
  assign b_trails = store_ahead > 0;
  assign want_read_b = a_store & a_trails;
  assign want_read_a = b_store & b_trails;
  assign store_live = a_store & b_store & (store_ahead == 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_ahead <= '0;
    end else if (decision_rollback) begin
      store_ahead <= '0;
    end else begin
      store_ahead <= store_ahead + 10'(a_store) - 10'(b_store);
    end
  end

  // DEFERRED READ

  // In a cycle in which the commit engine reads a log for a second copy, a compare read of
  // that log waits one cycle. The trailing core is stalled for that cycle, so the wait
  // never meets another read or moves a decision.
  logic        deferred_valid;
  logic        deferred_from_b;
  logic [7:0]  deferred_index;
  logic [55:0] deferred_record;
  logic        defer_now;
  logic        read_a;
  logic        read_b;

  assign defer_now = (want_read_a & commit_reread_a) | (want_read_b & commit_reread_b);
  assign read_a = (want_read_a & ~commit_reread_a) | (deferred_valid & ~deferred_from_b);
  assign read_b = (want_read_b & ~commit_reread_b) | (deferred_valid & deferred_from_b);

  assign a_record_stall = commit_reread_b & a_trails;
  assign b_record_stall = commit_reread_a & b_trails;

  assign a_log_read = read_a;
  assign b_log_read = read_b;

  always_comb begin
    if (deferred_valid) begin
      log_read_address = deferred_index;
    end else if (want_read_a) begin
      log_read_address = b_store_index;
    end else begin
      log_read_address = a_store_index;
    end
  end

  // STORE COMPARE PIPELINE

  // Stage 1 reads, stage 2 captures beside the macro, stage 3 carries and corrects, and the
  // compare is made in the cycle after stage 3.
  logic        store1_valid;
  logic        store1_live;
  logic        store1_equal;
  logic        store1_from_b;
  logic [55:0] store1_record;
  logic        store2_valid;
  logic        store2_live;
  logic        store2_equal;
  logic        store2_from_b;
  logic [55:0] store2_record;
  logic        store3_valid;
  logic        store3_live;
  logic        store3_equal;
  logic        store3_uncorrectable;
  logic [55:0] store3_record;
  logic [55:0] store3_data;
  logic        store_mismatch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] read_corrected;           // the spare bit is not compared
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_corrected_flag;
  logic        read_uncorrectable;

  lsc_secded64 u_read_code (
    .encode_data          (57'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .encode_check         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .decode_word          (store2_from_b ? b_log_read_data : a_log_read_data),
    .decode_data          (read_corrected),
    .decode_corrected     (read_corrected_flag),
    .decode_uncorrectable (read_uncorrectable)
  );

  assign compare_corrected = store2_valid & ~store2_live & read_corrected_flag;
  assign compare_uncorrectable = store2_valid & ~store2_live & read_uncorrectable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
      store1_valid <= 1'b0;
      store2_valid <= 1'b0;
      store3_valid <= 1'b0;
    end else if (decide_rollback) begin
      deferred_valid <= 1'b0;
      store1_valid <= 1'b0;
      store2_valid <= 1'b0;
      store3_valid <= 1'b0;
    end else begin
      deferred_valid <= defer_now;
      store1_valid <= read_a | read_b | store_live;
      store2_valid <= store1_valid;
      store3_valid <= store2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (defer_now) begin
      deferred_from_b <= want_read_b;
      deferred_index <= want_read_a ? b_store_index : a_store_index;
      deferred_record <= want_read_a ? b_store_record : a_store_record;
    end
    store1_live <= store_live & ~deferred_valid;
    store1_equal <= a_store_record == b_store_record;
    store1_from_b <= read_b;
    if (deferred_valid) begin
      store1_record <= deferred_record;
    end else begin
      store1_record <= want_read_a ? b_store_record : a_store_record;
    end
    store2_live <= store1_live;
    store2_equal <= store1_equal;
    store2_from_b <= store1_from_b;
    store2_record <= store1_record;
    store3_live <= store2_live;
    store3_equal <= store2_equal;
    store3_uncorrectable <= read_uncorrectable;
    store3_record <= store2_record;
    store3_data <= read_corrected[55:0];
  end

  assign store_mismatch = store3_valid & (store3_live ? ~store3_equal
                                                      : (store3_uncorrectable | (store3_data != store3_record)));

  // FRAME ORDER

  // Frame records of a core always belong to the oldest undecided interval, so the
  // canonical counts restart at every decision.
  logic signed [8:0] frame_ahead;
  logic              want_frame_a;
  logic              want_frame_b;
  logic              frame_live;
  logic              any_decision;

  assign want_frame_b = a_canon & (frame_ahead < 0);
  assign want_frame_a = b_canon & (frame_ahead > 0);
  assign frame_live = a_canon & b_canon & (frame_ahead == 0);

  assign a_frame_read = want_frame_a;
  assign b_frame_read = want_frame_b;
  assign frame_read_index = want_frame_a ? b_frame_index : a_frame_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ahead <= '0;
    end else if (any_decision || decision_rollback) begin
      frame_ahead <= '0;
    end else begin
      frame_ahead <= frame_ahead + 9'(a_canon) - 9'(b_canon);
    end
  end

  // FRAME COMPARE PIPELINE

  logic        frame1_valid;
  logic        frame1_live;
  logic        frame1_equal;
  logic        frame1_from_b;
  logic [31:0] frame1_data;
  logic        frame2_valid;
  logic        frame2_live;
  logic        frame2_equal;
  logic        frame2_from_b;
  logic [31:0] frame2_data;
  logic        frame3_valid;
  logic        frame3_live;
  logic        frame3_equal;
  logic [31:0] frame3_data;
  logic [31:0] frame3_word;
  logic        frame_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame1_valid <= 1'b0;
      frame2_valid <= 1'b0;
      frame3_valid <= 1'b0;
    end else if (decide_rollback) begin
      frame1_valid <= 1'b0;
      frame2_valid <= 1'b0;
      frame3_valid <= 1'b0;
    end else begin
      frame1_valid <= want_frame_a | want_frame_b | frame_live;
      frame2_valid <= frame1_valid;
      frame3_valid <= frame2_valid;
    end
  end

  always_ff @(posedge clk) begin
    frame1_live <= frame_live;
    frame1_equal <= a_frame_data == b_frame_data;
    frame1_from_b <= want_frame_b;
    frame1_data <= want_frame_a ? b_frame_data : a_frame_data;
    frame2_live <= frame1_live;
    frame2_equal <= frame1_equal;
    frame2_from_b <= frame1_from_b;
    frame2_data <= frame1_data;
    frame3_live <= frame2_live;
    frame3_equal <= frame2_equal;
    frame3_data <= frame2_data;
    frame3_word <= frame2_from_b ? b_frame_read_data : a_frame_read_data;
  end

  assign frame_mismatch = frame3_valid & (frame3_live ? ~frame3_equal : (frame3_word != frame3_data));

  // INTERVAL SUMMARIES

  // Each core holds at most three closed, undecided intervals, so its summaries sit in
  // four slots indexed by interval number.
  logic [1:0]  decided_slot;
  logic [2:0]  a_closed;
  logic [2:0]  b_closed;
  logic [15:0] a_sequence [4];
  logic [31:0] a_crc [4];
  logic [8:0]  a_pointer [4];
  logic [7:0]  a_canon_count [4];
  logic [15:0] b_sequence [4];
  logic [31:0] b_crc [4];
  logic [8:0]  b_pointer [4];
  logic [7:0]  b_canon_count [4];
  logic [1:0]  a_slot;
  logic [1:0]  b_slot;

  assign a_slot = decided_slot + a_closed[1:0];
  assign b_slot = decided_slot + b_closed[1:0];

  always_ff @(posedge clk) begin
    if (a_marker) begin
      a_sequence[a_slot] <= a_marker_sequence;
      a_crc[a_slot] <= a_marker_crc;
      a_pointer[a_slot] <= a_marker_pointer;
      a_canon_count[a_slot] <= a_marker_canon_count;
    end
    if (b_marker) begin
      b_sequence[b_slot] <= b_marker_sequence;
      b_crc[b_slot] <= b_marker_crc;
      b_pointer[b_slot] <= b_marker_pointer;
      b_canon_count[b_slot] <= b_marker_canon_count;
    end
  end

  // DECISION SCHEDULE

  // An interval closes in the cycle its later marker event arrives and is decided two
  // cycles later, when the compares of its last records are done. Closes and decisions
  // are thus one to one and in interval order.
  logic [2:0] closed_both;
  logic [2:0] closed_both_next;
  logic       closes;
  logic [1:0] close_slot;
  logic       poisoned;
  logic [1:0] poison_age;
  logic       decide_stage1;
  logic       decide_stage2;
  logic [1:0] slot_stage1;
  logic       summary_equal;

  assign closed_both = (a_closed < b_closed) ? a_closed : b_closed;
  assign closed_both_next = ((a_closed + 3'(a_marker)) < (b_closed + 3'(b_marker))) ? (a_closed + 3'(a_marker))
                                                                                      : (b_closed + 3'(b_marker));
  assign closes = closed_both_next != closed_both;
  assign close_slot = decided_slot + closed_both[1:0];

  // Intervals whose two markers were accepted before a protocol error is checked are still
  // decided. The other core's markers that were accepted by then but still wait in its lane
  // are owed: the intervals that they close after the error are decided too.
  logic signed [3:0] a_lead;
  logic [2:0]        a_owed_new;
  logic [2:0]        b_owed_new;
  logic [2:0]        owed;

  assign a_lead = signed'({1'b0, a_closed} + 4'(a_marker)) - signed'({1'b0, b_closed} + 4'(b_marker));
  assign a_owed_new = (a_lead <= 0) ? 3'd0 : (3'(a_lead) < 3'(b_markers_waiting)) ? 3'(a_lead) : 3'(b_markers_waiting);
  assign b_owed_new = (a_lead >= 0) ? 3'd0 : (3'(-a_lead) < 3'(a_markers_waiting)) ? 3'(-a_lead) : 3'(a_markers_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_stage1 <= 1'b0;
      decide_stage2 <= 1'b0;
    end else if (decide_rollback) begin
      decide_stage1 <= 1'b0;
      decide_stage2 <= 1'b0;
    end else begin
      decide_stage1 <= closes & (~poisoned | (owed != 3'd0));
      decide_stage2 <= decide_stage1;
    end
  end

  always_ff @(posedge clk) begin
    slot_stage1 <= close_slot;
    summary_equal <= (a_sequence[slot_stage1] == b_sequence[slot_stage1])
                   & (a_crc[slot_stage1] == b_crc[slot_stage1])
                   & (a_pointer[slot_stage1] == b_pointer[slot_stage1])
                   & (a_canon_count[slot_stage1] == b_canon_count[slot_stage1]);
  end

  // DECISION

  logic mismatch_seen;
  logic mismatch_now;
  logic agree;
  logic protocol_due;

  assign mismatch_now = store_mismatch | frame_mismatch;
  assign agree = summary_equal & ~mismatch_seen & ~mismatch_now;
  assign protocol_due = poisoned & (poison_age == 2'd2) & (owed == 3'd0) & ~decide_stage1 & ~decide_stage2;

  assign decide_agree = decide_stage2 & agree;
  assign decide_mismatch = decide_stage2 & ~agree;
  // A record checked in the cycle of a mismatch decision is served by that rollback. Its
  // registered event arrives in the rollback's first cycle, where it is ignored.
  assign decide_protocol = protocol_due | (decide_mismatch & (poisoned | error_now | a_protocol_check | b_protocol_check));
  // The same as a mismatch or protocol decision, without the unregistered protocol checks,
  // which only add to a mismatch.
  assign decide_rollback = decide_mismatch | protocol_due;
  assign any_decision = decide_stage2 | protocol_due;

  assign decide_end_pointer = a_pointer[decided_slot];
  assign decide_sequence = a_sequence[decided_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_seen <= 1'b0;
      poisoned <= 1'b0;
      poison_age <= 2'd0;
      owed <= 3'd0;
      decided_slot <= 2'd0;
      a_closed <= 3'd0;
      b_closed <= 3'd0;
      decision_commit <= 1'b0;
      decision_rollback <= 1'b0;
    end else begin
      decision_commit <= decide_agree;
      decision_rollback <= decide_rollback;
      mismatch_seen <= (mismatch_seen | mismatch_now) & ~any_decision;

      // A second error or a hold drops the markers still owed. The age counts on through
      // them, so the protocol rollback keeps the cycle of the first error's check.
      if (decide_rollback) begin
        poisoned <= 1'b0;
        owed <= 3'd0;
      end else if (error_now && !poisoned) begin
        poisoned <= 1'b1;
        poison_age <= 2'd0;
        owed <= (a_protocol_error & b_protocol_error) ? 3'd0 : a_protocol_error ? a_owed_new : b_owed_new;
      end else if (poisoned) begin
        if (poison_age != 2'd2) begin
          poison_age <= poison_age + 2'd1;
        end
        if (error_now || hold) begin
          owed <= 3'd0;
        end else if (closes && owed != 3'd0) begin
          owed <= owed - 3'd1;
        end
      end

      if (decision_rollback) begin
        a_closed <= 3'd0;
        b_closed <= 3'd0;
      end else begin
        a_closed <= a_closed + 3'(a_marker) - 3'(decide_agree);
        b_closed <= b_closed + 3'(b_marker) - 3'(decide_agree);
      end

      if (decide_agree) begin
        decided_slot <= decided_slot + 2'd1;
      end
    end
  end

endmodule
