// Record intake, store log, frame memory and load pipeline of one core.
module lsc_lane #(
  parameter int         COAL_DEPTH   = 48,
  parameter logic [2:0] LOG_TARGET   = 3'd1,
  parameter logic [2:0] FRAME_TARGET = 3'd3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RECORD PORT
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [55:0] rec_data,

  // LOAD PORT
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [11:0] ld_addr,
  output logic        ld_rvalid,
  output logic [31:0] ld_rdata,
  output logic        ld_rerr,

  // CONFIGURATION AND INJECTION
  input  logic [6:0]  region,
  input  logic [7:0]  canon_len,
  input  logic [2:0]  inject_target,
  input  logic        inject_arm,
  input  logic [63:0] inject_mask,
  output logic        inject_done,

  // RECORD EVENTS, REGISTERED AT THE END OF R1
  output logic        store_valid,
  output logic [8:0]  store_index,
  output logic [55:0] store_record,
  output logic        frame_valid,
  output logic        frame_canonical,
  output logic [6:0]  frame_index,
  output logic [31:0] frame_data,
  output logic        marker_valid,
  output logic [15:0] marker_sequence,
  output logic [31:0] marker_crc,
  output logic [8:0]  marker_pointer,
  output logic [7:0]  marker_canon_count,
  output logic        protocol_error,
  output logic        protocol_check,    // the same event in its check cycle, unregistered
  output logic [1:0]  markers_waiting,   // accepted closing markers not yet out of R1

  // DECISIONS AND ROLLBACK
  input  logic        decision_commit,   // registered, one cycle after the decision flops
  input  logic        decision_rollback,
  input  logic        hold,
  output logic        rollback_keep,     // rollback pin stays high

  // LOG AND FRAME READS
  input  logic        compare_log_read,
  input  logic [7:0]  compare_log_address,
  input  logic        commit_log_read,
  input  logic [7:0]  commit_log_address,
  output logic [63:0] log_read_data,
  input  logic        compare_frame_read,
  input  logic [6:0]  compare_frame_index,
  output logic [31:0] frame_read_data,
  input  logic        record_stall,

  // COMMIT PROGRESS
  input  logic [8:0]  commit_pointer,
  input  logic        release_valid,
  input  logic [7:0]  release_index,
  input  logic        interval_retired,
  input  logic [3:0]  drain_interval,    // next interval the commit engine begins
  output logic        load_block_same,   // a load holds the start of the drain interval
  output logic        load_block_next,   // the same for the interval after it

  // TCM LOADS
  output logic        load_request,
  output logic [10:0] load_address,
  input  logic        load_grant,
  input  logic [38:0] load_data,
  output logic        load_corrected,
  output logic        load_uncorrectable
);

  localparam logic [1:0]  KIND_STORE  = 2'b00;
  localparam logic [1:0]  KIND_BLOCK  = 2'b01;
  localparam logic [1:0]  KIND_FRAME  = 2'b10;
  localparam logic [1:0]  KIND_MARKER = 2'b11;
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [2:0]  TARGET_BOTH_LOGS = 3'd6;
  localparam int          FORWARD_DEPTH = 5;

  // CRC-32 of one block ID, least significant byte first, without the final inversion
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] data);
    logic [31:0] value;
    value = crc ^ data;
    for (int step = 0; step < 32; step++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  // RECORD INTAKE

  // R0 holds the record that is in R1. The second register catches the record accepted
  // in the cycle in which R0 is held by a second-copy read, because ready only falls one
  // cycle later.
  logic        record_valid;
  logic [55:0] record;
  logic        second_valid;
  logic [55:0] second;
  logic        record_accept;
  logic        record_load;
  logic        record_advance;
  logic [55:0] record_next;
  logic        second_valid_next;
  logic        store_accepted;           // a store was accepted in the previous cycle
  logic        record_in_rollback;       // accepted while the core was in rollback
  logic        second_in_rollback;
  logic        accept_in_rollback;
  logic        port_full;                // the next record could not pass R1 in time

  assign record_accept = rec_valid & rec_ready;
  assign record_load = ~record_valid | record_advance;
  assign record_next = record_load ? (second_valid ? second : rec_data) : record;
  assign second_valid_next = record_load ? (second_valid & record_accept) : (second_valid | record_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      second_valid <= 1'b0;
      rec_ready <= 1'b0;
      store_accepted <= 1'b0;
    end else begin
      if (record_load) begin
        record_valid <= second_valid | record_accept;
      end
      second_valid <= second_valid_next;
      rec_ready <= ~second_valid_next & ~port_full;
      store_accepted <= record_accept & (rec_data[55:54] == KIND_STORE);
    end
  end

  always_ff @(posedge clk) begin
    record <= record_next;
    record_in_rollback <= record_load ? (second_valid ? second_in_rollback : accept_in_rollback) : record_in_rollback;
    if (record_accept && (second_valid || !record_load)) begin
      second <= rec_data;
      second_in_rollback <= accept_in_rollback;
    end
  end

  // R1 DECODE

  logic       is_store;
  logic       is_block;
  logic       is_frame;
  logic       is_marker;
  logic       is_restart;
  logic       store_legal;
  logic [7:0] record_frame_index;
  logic       canonical;

  assign is_store = record_valid & (record[55:54] == KIND_STORE);
  assign is_block = record_valid & (record[55:54] == KIND_BLOCK);
  assign is_frame = record_valid & (record[55:54] == KIND_FRAME);
  assign is_marker = record_valid & (record[55:54] == KIND_MARKER);
  assign is_restart = is_marker & record[16];
  assign store_legal = (record[49:43] == region) & (record[53:50] != 4'd0);
  assign record_frame_index = {1'b0, record[38:32]};
  assign canonical = record_frame_index < canon_len;

  // INTERVAL STATE

  // Intervals are counted modulo 16. Open is the interval of the record in R1, decided the
  // oldest undecided one and retired the oldest one not yet written into the TCM.
  logic [3:0] open_count;
  logic [3:0] decided_count;
  logic [3:0] retired_count;
  logic [3:0] open_span;
  logic [3:0] retire_span;
  logic       first_record;              // no record of the open interval has passed R1
  logic       rollback_mode;
  logic       error_mode;
  logic       dropping;
  logic [31:0] crc;
  logic [7:0] canon_count;

  assign open_span = open_count - decided_count;
  assign retire_span = open_count - retired_count;
  // The first cycle of a rollback drops records too, so that nothing accepted before it
  // is still held in R1 when the core's restart marker arrives.
  assign dropping = rollback_mode | error_mode | hold | decision_rollback;
  assign accept_in_rollback = rollback_mode | decision_rollback;

  // LOG POINTERS

  logic [8:0] write_pointer;
  logic [8:0] open_start;                // log index of the open interval's first store
  logic [8:0] rollback_point;            // end of the last decided interval
  logic [8:0] closed_end [3];            // ends of closed, undecided intervals
  logic [1:0] closed_count;
  logic       log_full;
  logic       log_stuck;

  logic [1:0] closed_slot;

  assign closed_slot = closed_count - 2'(decision_commit);
  assign log_full = (write_pointer[7:0] == commit_pointer[7:0]) & (write_pointer[8] != commit_pointer[8]);
  assign log_stuck = open_start == commit_pointer;

  // STALL RULES

  logic pending_full;
  logic pending_stuck;
  logic store_hit;
  logic entry_free;
  logic lookup_owed;
  logic limit_hold;
  logic frame_hold;
  logic base_hold;
  logic lookup_hold;
  logic needs_entry;
  logic store_blocked;
  logic store_stuck;
  logic error_found;
  logic store_hold;
  logic record_held;

  assign limit_hold = record_valid & first_record & ((open_span >= 4'd3) | (retire_span >= 4'd8));
  assign frame_hold = is_frame & (open_span != 4'd0);
  assign base_hold = ~dropping & (limit_hold | frame_hold | (record_valid & record_stall));

  // A store may not update the buffer while a load accepted before it still waits for its
  // lookup. A store that is dropped or erroneous leaves the buffer as it is, so it goes on
  // and takes the waiting loads' stamps along (see LOAD SLOTS).
  assign lookup_hold = is_store & lookup_owed & ~dropping & ~error_found;

  // A store that needs a new entry while P is occupied waits. One that hits goes on,
  // unless it waits for a load that itself waits for P.
  assign needs_entry = pending_full & ~store_hit;
  assign store_blocked = needs_entry | log_full;
  assign store_stuck = (pending_stuck & (~store_hit | lookup_owed)) | (log_full & log_stuck);

  // A record that is wrong in itself is taken as an error in its first cycle in R1, even
  // while an interval limit holds it, so the intervals decided before the rollback are
  // those closed before the record was accepted. A store that can never proceed is taken
  // one cycle after that is found, from a flop, because the buffer hit behind the finding
  // arrives too late for the error's fanout into both lanes, the compare and the registers.
  // The store is held in the meantime, and nothing can free it.
  logic intrinsic_error;
  logic stuck_seen;

  assign intrinsic_error = (is_store & ~store_legal)
                         | (is_frame & canonical & (record_frame_index != canon_count))
                         | is_restart;
  assign error_found = ~dropping & (intrinsic_error | stuck_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stuck_seen <= 1'b0;
    end else begin
      stuck_seen <= record_valid & is_store & store_stuck & ~base_hold & ~dropping & ~error_found;
    end
  end

  assign store_hold = is_store & store_blocked;
  assign record_held = lookup_hold | (~error_found & (base_hold | (~dropping & store_hold)));
  assign record_advance = record_valid & ~record_held;

  // RECORD EFFECTS

  // A record in R1 in the cycle of a rollback pulse is dropped with its interval.
  logic effect;
  logic store_effect;
  logic block_effect;
  logic frame_effect;
  logic marker_effect;
  logic error_now;
  logic release_now;
  logic rollback_renewed;                // a rollback pulse came while already in rollback
  logic canon_effect;
  logic store_request;

  // Only a store can wait for the buffer or a lookup, so the other records' effects are
  // formed without the buffer match.
  logic other_effect;

  assign effect = record_advance & ~dropping & ~error_found;
  assign other_effect = record_valid & ~base_hold & ~dropping & ~error_found;
  assign store_effect = effect & is_store;
  assign block_effect = other_effect & is_block;
  assign frame_effect = other_effect & is_frame;
  assign marker_effect = other_effect & is_marker;
  assign canon_effect = frame_effect & canonical;
  assign error_now = record_valid & error_found;
  assign protocol_check = error_now;
  assign store_request = is_store & store_legal & ~dropping & ~base_hold & ~lookup_owed & ~log_full;

  // A restart marker counts only when it was accepted in a rollback. It does not count
  // when a new rollback comes in the cycle in which it reaches R1 or in the cycle before,
  // while the core was still in the old one. The output then stays high and the core
  // sends another restart marker.
  assign release_now = record_advance & is_restart & record_in_rollback & rollback_mode & ~hold
                     & ~decision_rollback & ~rollback_renewed;

  // INTERVAL AND ROLLBACK REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= 4'd0;
      decided_count <= 4'd0;
      retired_count <= 4'd0;
      first_record <= 1'b1;
      rollback_mode <= 1'b0;
      error_mode <= 1'b0;
      crc <= CRC_INIT;
      canon_count <= 8'd0;
      rollback_renewed <= 1'b0;
    end else begin
      if (decision_rollback) begin
        open_count <= decided_count;
        first_record <= 1'b1;
        crc <= CRC_INIT;
        canon_count <= 8'd0;
      end else begin
        if (marker_effect) begin
          open_count <= open_count + 4'd1;
          first_record <= 1'b1;
          crc <= CRC_INIT;
          canon_count <= 8'd0;
        end else if (effect) begin
          first_record <= 1'b0;
        end
        if (block_effect) begin
          crc <= crc_step(crc, record[31:0]);
        end
        if (canon_effect) begin
          canon_count <= canon_count + 8'd1;
        end
      end
      if (decision_commit) begin
        decided_count <= decided_count + 4'd1;
      end
      if (interval_retired) begin
        retired_count <= retired_count + 4'd1;
      end
      rollback_mode <= decision_rollback | (rollback_mode & ~release_now);
      rollback_renewed <= decision_rollback & rollback_mode;
      error_mode <= (error_mode | error_now) & ~decision_rollback;
    end
  end

  assign rollback_keep = (decision_rollback | rollback_mode) & ~release_now;

  // LOG POINTER REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      open_start <= 9'd0;
      rollback_point <= 9'd0;
      closed_end[0] <= 9'd0;
      closed_end[1] <= 9'd0;
      closed_end[2] <= 9'd0;
      closed_count <= 2'd0;
    end else begin
      if (decision_rollback) begin
        write_pointer <= rollback_point;
        open_start <= rollback_point;
        closed_count <= 2'd0;
      end else begin
        if (store_effect) begin
          write_pointer <= write_pointer + 9'd1;
        end
        if (marker_effect) begin
          open_start <= write_pointer;
        end

        // Markers queue the end of their interval until its decision.
        if (decision_commit) begin
          closed_end[0] <= closed_end[1];
          closed_end[1] <= closed_end[2];
        end
        if (marker_effect) begin
          closed_end[closed_slot] <= write_pointer;
        end
        closed_count <= closed_count + 2'(marker_effect) - 2'(decision_commit);
      end
      if (decision_commit) begin
        rollback_point <= closed_end[0];
      end
    end
  end

  // R1 EVENT REGISTERS

  logic [6:0] log_check;
  logic       log_inject;
  logic [7:0] frame_write_address;
  logic [127:0] frame_select;            // half that holds each word's verified copy
  logic [127:0] frame_pending;           // word written in the undecided interval
  logic       frame_inject;
  logic       log_inject_now;
  logic       frame_inject_now;

  assign log_inject_now = store_effect & inject_arm
                        & ((inject_target == LOG_TARGET) | (inject_target == TARGET_BOTH_LOGS));
  assign frame_inject_now = frame_effect & inject_arm & (inject_target == FRAME_TARGET);
  assign inject_done = log_inject_now | frame_inject_now;

  lsc_secded64 u_log_code (
    .encode_data          ({1'b0, record}),
    .encode_check         (log_check),
    .decode_word          (64'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .decode_data          (),
    .decode_corrected     (),
    .decode_uncorrectable ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  logic [6:0] store_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      frame_valid <= 1'b0;
      marker_valid <= 1'b0;
      protocol_error <= 1'b0;
      markers_waiting <= 2'd0;
      log_inject <= 1'b0;
      frame_inject <= 1'b0;
    end else begin
      store_valid <= store_effect;
      frame_valid <= frame_effect;
      marker_valid <= marker_effect;
      protocol_error <= error_now;
      markers_waiting <= {1'b0, is_marker & ~record[16] & ~record_advance & ~dropping}
                       + {1'b0, second_valid & (second[55:54] == KIND_MARKER) & ~second[16] & ~dropping};
      log_inject <= log_inject_now;
      frame_inject <= frame_inject_now;
    end
  end

  always_ff @(posedge clk) begin
    if (store_effect) begin
      store_index <= write_pointer;
      store_record <= record;
      store_check <= log_check;
    end
    if (frame_effect) begin
      frame_canonical <= canonical;
      frame_index <= record[38:32];
      frame_data <= record[31:0];
      frame_write_address <= {~frame_select[record[38:32]], record[38:32]};
    end
    if (marker_effect) begin
      marker_sequence <= record[15:0];
      marker_crc <= crc;
      marker_pointer <= write_pointer;
      marker_canon_count <= canon_count;
    end
  end

  // FRAME COPIES

  // Each word has its own verified half. A frame record writes the other half and marks the
  // word pending, and an agreement makes every pending copy the verified one.
  // The verified halves are kept over rst_n, like the frame memory itself. Only the words
  // of the interrupted interval are forgotten.
  always_ff @(posedge clk) begin
    if (decision_commit) begin
      frame_select <= frame_select ^ frame_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= '0;
    end else begin
      if (decision_commit || decision_rollback) begin
        frame_pending <= '0;
      end else if (frame_effect) begin
        frame_pending[record[38:32]] <= 1'b1;
      end
    end
  end

  // STORE LOG

  logic [63:0] log_write_word;
  logic        log_read_enable;
  logic [7:0]  log_read_address;
  logic [31:0] log_lo_dout;
  logic [31:0] log_hi_dout;

  // The flip is applied behind the event register so the compare still sees the true record.
  assign log_write_word = {store_check, 1'b0, store_record} ^ (inject_mask & {64{log_inject}});
  assign log_read_enable = compare_log_read | commit_log_read;
  assign log_read_address = compare_log_read ? compare_log_address : commit_log_address;

  lsc_sram_2p u_log_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (store_valid),
    .write_address (store_index[7:0]),
    .write_data    (log_write_word[31:0]),
    .read_enable   (log_read_enable),
    .read_address  (log_read_address),
    .read_data     (log_lo_dout)
  );

  lsc_sram_2p u_log_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (store_valid),
    .write_address (store_index[7:0]),
    .write_data    (log_write_word[63:32]),
    .read_enable   (log_read_enable),
    .read_address  (log_read_address),
    .read_data     (log_hi_dout)
  );

  // DOUT is captured every cycle, since it holds the last read between accesses.
  logic [31:0] log_lo_capture;
  logic [31:0] log_hi_capture;

  always_ff @(posedge clk) begin
    log_lo_capture <= log_lo_dout;
    log_hi_capture <= log_hi_dout;
  end

  assign log_read_data = {log_hi_capture, log_lo_capture};

  // COALESCING BUFFER

  logic [2:0]  open_tag_next;
  logic [2:0]  oldest_tag_next;
  logic [2:0]  undecided_span;
  logic [7:0]  drop_tags;
  logic [10:0] lookup_address_next;
  logic        lookup_fire;
  logic [31:0] forward_data;
  logic [3:0]  forward_mask;
  logic [10:0] pending_address;
  logic [3:0]  pending_strobes;
  logic [31:0] pending_data;

  always_comb begin
    open_tag_next = open_count[2:0];
    if (decision_rollback) begin
      open_tag_next = decided_count[2:0];
    end else if (marker_effect) begin
      open_tag_next = open_count[2:0] + 3'd1;
    end
  end

  assign oldest_tag_next = retired_count[2:0] + {2'd0, interval_retired};

  // A rollback frees the entries of every undecided interval that has a record. The open
  // interval is left out while it is empty, because its tag may still be in use by the
  // oldest interval in the drain.
  assign undecided_span = open_span[2:0] + {2'd0, ~first_record};

  always_comb begin
    for (int tag = 0; tag < 8; tag++) begin
      drop_tags[tag] = (3'(tag) - decided_count[2:0]) < undecided_span;
    end
  end

  lsc_coal_buf #(
    .DEPTH (COAL_DEPTH)
  ) u_coal_buf (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .record_address_next (record_next[42:32]),
    .open_tag_next       (open_tag_next),
    .oldest_tag_next     (oldest_tag_next),
    .store_request       (store_request),
    .store_hit           (store_hit),
    .entry_free          (entry_free),
    .store_address       (record[42:32]),
    .store_strobes       (record[53:50]),
    .store_data          (record[31:0]),
    .store_index         (write_pointer[7:0]),
    .pending_full        (pending_full),
    .pending_stuck       (pending_stuck),
    .pending_address     (pending_address),
    .pending_strobes     (pending_strobes),
    .pending_data        (pending_data),
    .lookup_address_next (lookup_address_next),
    .lookup_enable       (lookup_fire),
    .forward_data        (forward_data),
    .forward_mask        (forward_mask),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .drop_valid          (decision_rollback),
    .drop_tags           (drop_tags)
  );

  // FRAME MEMORY

  logic [31:0] frame_write_word;
  logic        frame_read_enable;
  logic [7:0]  frame_read_address;
  logic [31:0] frame_dout;
  logic [31:0] frame_capture;
  logic [1:0]  slot_valid;
  logic [1:0]  slot_frame;
  logic [1:0][10:0] slot_address;

  assign frame_write_word = frame_data ^ (inject_mask[31:0] & {32{frame_inject}});

  // The frame compare reads the new copy and wins the port. A frame load reads the verified
  // copy.
  assign frame_read_enable = compare_frame_read | (slot_valid[0] & slot_frame[0]);
  assign frame_read_address = compare_frame_read ? {~frame_select[compare_frame_index], compare_frame_index}
                                                 : {frame_select[slot_address[0][6:0]], slot_address[0][6:0]};

  lsc_sram_2p u_frame (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (frame_valid),
    .write_address (frame_write_address),
    .write_data    (frame_write_word),
    .read_enable   (frame_read_enable),
    .read_address  (frame_read_address),
    .read_data     (frame_dout)
  );

  always_ff @(posedge clk) begin
    frame_capture <= frame_dout;
  end

  assign frame_read_data = frame_capture;

  // LOAD SLOTS

  // Slot 0 is the load in L1 and slot 1 the one accepted while slot 0 waits. Each load
  // carries a stamp, the count of its core's stores accepted before it (modulo 8). Its
  // buffer lookup happens once. The buffer then holds every older store that has left R1,
  // and the older stores still in R1 or in the second register are read from there. Only
  // a store that waits in P for an entry keeps the younger loads of its word waiting, and
  // only outside the holds. In the retry hold and in HOLD_UNC the commit may free no entry
  // for it, so such a load looks up at once and takes that store's bytes from P.
  logic [1:0][2:0] slot_stamp;
  logic [1:0][3:0] slot_interval;         // interval open at the port when accepted
  logic [1:0]  slot_looked;
  logic [1:0]  slot_aside;               // same word as the store in P
  logic [2:0]  stores_before;            // stores accepted up to two cycles ago
  logic [2:0]  stores_applied;           // stores that have left R1
  logic [2:0]  stores_visible;
  logic [1:0]  due;
  logic        head_advance;
  logic        load_accept;
  logic        shift;
  logic [1:0]  looked_now;
  logic [1:0]  owed;
  logic [2:0]  stamp_new;
  logic [3:0]  interval_new;

  assign stores_visible = stores_applied - {2'd0, pending_full};
  assign stamp_new = stores_before + {2'd0, store_accepted};

  for (genvar slot = 0; slot < 2; slot++) begin : stamp_check
    assign due[slot] = slot_valid[slot] & ~slot_looked[slot]
                     & ((slot_stamp[slot] == stores_visible) | ~pending_full | ~slot_aside[slot] | hold);
  end

  // The word match with P is registered with the slots, against the word that P holds in
  // the next cycle, so the lookup decision only reads a flop. P can only be loaded while it
  // is empty, and then from R1.
  logic [10:0] aside_word_next;
  logic [1:0]  aside_match;
  logic        aside_port;

  assign aside_word_next = pending_full ? pending_address : record[42:32];
  assign aside_port = ld_addr[10:0] == aside_word_next;

  for (genvar slot = 0; slot < 2; slot++) begin : aside_check
    assign aside_match[slot] = slot_address[slot] == aside_word_next;
  end

  // Slots whose interval is agreed, by age from the oldest interval not yet written
  logic [1:0] slot_agreed;

  for (genvar slot = 0; slot < 2; slot++) begin : agreed_check
    assign slot_agreed[slot] = (slot_interval[slot] - retired_count) < (decided_count - retired_count);
  end

  assign lookup_fire = due[0] | (slot_looked[0] & due[1]);
  assign looked_now[0] = slot_looked[0] | due[0];
  assign looked_now[1] = slot_looked[1] | (slot_looked[0] & due[1]);

  // The store in R1 is younger than a load whose stamp equals the count of stores that have
  // left R1. It waits while such a load has not made its lookup by the end of this cycle.
  for (genvar slot = 0; slot < 2; slot++) begin : lookup_owed_check
    assign owed[slot] = slot_valid[slot] & ~looked_now[slot] & (slot_stamp[slot] == stores_applied);
  end

  assign lookup_owed = |owed;

  // A store that leaves R1 without touching the buffer moves the stamp of every load that
  // still waits for exactly the stores before it, since the buffer it sees is unchanged.
  logic            quiet_store;
  logic [1:0][2:0] slot_stamp_now;

  assign quiet_store = record_advance & is_store & ~effect;

  for (genvar slot = 0; slot < 2; slot++) begin : stamp_move
    assign slot_stamp_now[slot] = slot_stamp[slot] + {2'd0, quiet_store & owed[slot]};
  end

  assign load_request = slot_valid[0] & ~slot_frame[0] & looked_now[0];
  assign load_address = slot_address[0];
  assign head_advance = slot_valid[0] & (slot_frame[0] ? ~compare_frame_read : load_grant);
  assign load_accept = ld_valid & ld_ready;
  assign shift = head_advance | ~slot_valid[0];

  // Markers accepted before the load but still in R0 or the second register count towards
  // its interval. Restart markers do not open an interval.
  assign interval_new = open_count + {3'd0, is_marker & ~record[16]}
                      + {3'd0, second_valid & (second[55:54] == KIND_MARKER) & ~second[16]};


  // PORT LIMITS

  // The interval limits and the frame hold are applied before the handshake, since ready
  // comes from a flop. Ready falls when the next record taken could be held by an interval
  // limit, and behind a frame record that will be held. Counts are taken before this
  // cycle's decision, which costs a cycle at most.
  logic [3:0] port_interval;             // interval of the next record taken
  logic [3:0] r1_interval;               // interval of the record in R1
  logic [3:0] second_interval;
  logic       marker_taken;
  logic       frame_taken;
  logic       limit_full;
  logic       frame_wait;

  assign marker_taken = record_accept & (rec_data[55:54] == KIND_MARKER) & ~rec_data[16];
  assign frame_taken = record_accept & (rec_data[55:54] == KIND_FRAME);
  assign r1_interval = open_count;
  assign second_interval = open_count + {3'd0, is_marker & ~record[16]};
  assign port_interval = interval_new + {3'd0, marker_taken};

  assign limit_full = (~dropping & ((port_interval - decided_count) >= 4'd3))
                    | ((port_interval - retired_count) >= 4'd8);
  assign frame_wait = ~dropping & ((is_frame & (r1_interval != decided_count))
                                 | (second_valid & (second[55:54] == KIND_FRAME) & (second_interval != decided_count))
                                 | (frame_taken & (interval_new != decided_count)));

  // Store holds at the port
  // A store held in R1 for a buffer entry, the log or a load's lookup can wait for the
  // other core, so no record is taken behind it. Ready falls for the next cycle whenever
  // the store in R1 then could be held: while P is occupied, while the buffer has no free
  // entry and the store in R1 needs a new one (it finds no entry of its interval for its
  // word), while the log is full or will be after the store in R1, or while a load waits
  // for its lookup. A store that merges into an entry of its interval does not lower
  // ready, so an interval of COAL_DEPTH words keeps the full rate. The term is off
  // while the store next in R1 is sure to be dropped, so a core in rollback still reaches
  // its restart marker at full rate.
  logic [8:0] log_used;
  logic       log_near_full;
  logic       drop_next;                 // the record in R1 next cycle will be dropped
  logic       store_risk;
  logic       store_next;                // a store is in R1 in the next cycle
  logic       store_wait;

  assign log_used = write_pointer - commit_pointer;
  assign log_near_full = ~release_valid & (log_used[8] | ((log_used[7:0] == 8'hFF) & is_store));
  assign drop_next = hold | error_mode | decision_rollback | (rollback_mode & ~is_restart);
  assign store_risk = ~drop_next & (pending_full | (is_store & ~entry_free & ~store_hit) | log_near_full | lookup_owed);

  // record_held and store_hit arrive late, behind the buffer match. record_held only gates
  // the last term, and store_hit only the buffer term of store_risk.
  assign store_next = (record_accept & (rec_data[55:54] == KIND_STORE))
                    | (second_valid & (second[55:54] == KIND_STORE))
                    | (is_store & record_held);
  assign store_wait = store_next & store_risk;

  assign port_full = limit_full | frame_wait | store_wait;

  // Next slot contents
  logic [1:0]  slot_valid_next;
  logic [1:0]  slot_frame_next;
  logic [1:0]  slot_looked_next;
  logic [1:0]  slot_aside_next;
  logic [1:0][10:0] slot_address_next;
  logic [1:0][2:0] slot_stamp_next;
  logic [1:0][3:0] slot_interval_next;

  // Both outcomes of the shift are formed first, because the shift follows the bank grant,
  // which arrives late from the arbiter, and it then only selects between them.
  logic [1:0][1:0]       case_valid;
  logic [1:0][1:0]       case_frame;
  logic [1:0][1:0]       case_looked;
  logic [1:0][1:0]       case_aside;
  logic [1:0][1:0][10:0] case_address;
  logic [1:0][1:0][2:0]  case_stamp;
  logic [1:0][1:0][3:0]  case_interval;
  logic [1:0][1:0]       case_agreed;

  for (genvar shifted = 0; shifted < 2; shifted++) begin : slot_case
    always_comb begin
      case_valid[shifted] = slot_valid;
      case_frame[shifted] = slot_frame;
      case_looked[shifted] = looked_now;
      case_aside[shifted] = aside_match;
      case_address[shifted] = slot_address;
      case_stamp[shifted] = slot_stamp_now;
      case_interval[shifted] = slot_interval;
      case_agreed[shifted] = slot_agreed;
      if (shifted == 1) begin
        case_valid[shifted][0] = slot_valid[1] | load_accept;
        case_frame[shifted][0] = slot_valid[1] ? slot_frame[1] : ld_addr[11];
        case_looked[shifted][0] = slot_valid[1] ? looked_now[1] : ld_addr[11];
        case_aside[shifted][0] = slot_valid[1] ? aside_match[1] : aside_port;
        case_address[shifted][0] = slot_valid[1] ? slot_address[1] : ld_addr[10:0];
        case_stamp[shifted][0] = slot_valid[1] ? slot_stamp_now[1] : stamp_new;
        case_interval[shifted][0] = slot_valid[1] ? slot_interval[1] : interval_new;
        case_agreed[shifted][0] = slot_valid[1] & slot_agreed[1];
        case_valid[shifted][1] = slot_valid[1] & load_accept;
      end else begin
        case_valid[shifted][1] = slot_valid[1] | load_accept;
      end
      if (load_accept && (slot_valid[1] || shifted == 0)) begin
        case_frame[shifted][1] = ld_addr[11];
        case_looked[shifted][1] = ld_addr[11];
        case_aside[shifted][1] = aside_port;
        case_address[shifted][1] = ld_addr[10:0];
        case_stamp[shifted][1] = stamp_new;
        case_interval[shifted][1] = interval_new;
        case_agreed[shifted][1] = 1'b0;
      end

      // Loads in flight at a rollback are treated as older than every new interval. One
      // whose interval is already agreed keeps it, because it still holds that interval's
      // start.
      if (decision_rollback) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (!case_agreed[shifted][slot]) begin
            case_interval[shifted][slot] = decided_count;
          end
        end
      end
    end
  end

  assign slot_valid_next = case_valid[shift];
  assign slot_frame_next = case_frame[shift];
  assign slot_looked_next = case_looked[shift];
  assign slot_aside_next = case_aside[shift];
  assign slot_address_next = case_address[shift];
  assign slot_stamp_next = case_stamp[shift];
  assign slot_interval_next = case_interval[shift];

  // START BLOCK

  // A looked-up TCM load holds the start of every interval that it was accepted before,
  // so that interval's stores cannot reach the TCM ahead of the load's read. The test is
  // registered from the slots' next state for both the current drain interval and the
  // one after it, and the commit engine picks one with its own registered drain step.
  // This keeps the slots and the far lane out of the commit's write decision.
  logic [1:0][1:0] blocking_same;       // [shifted][slot]
  logic [1:0][1:0] blocking_next;

  for (genvar shifted = 0; shifted < 2; shifted++) begin : start_case
    for (genvar slot = 0; slot < 2; slot++) begin : start_block
      logic [3:0] ahead_same;
      logic [3:0] ahead_next;
      logic       held;
      assign ahead_same = case_interval[shifted][slot] - drain_interval;
      assign ahead_next = case_interval[shifted][slot] - drain_interval - 4'd1;
      assign held = case_valid[shifted][slot] & ~case_frame[shifted][slot] & case_looked[shifted][slot];
      assign blocking_same[shifted][slot] = held & ~((ahead_same != 4'd0) & ~ahead_same[3]);
      assign blocking_next[shifted][slot] = held & ~((ahead_next != 4'd0) & ~ahead_next[3]);
    end
  end

  // No clear here: these reach the TCM write enable through the commit engine, and a clear
  // would change them between edges. They follow the cleared slots at the next edge.
  always_ff @(posedge clk) begin
    load_block_same <= |blocking_same[shift];
    load_block_next <= |blocking_next[shift];
  end

  // The lookup address copies in the buffer follow the next load to be looked up. It is
  // taken from the slots before they shift, because the shift waits for the bank grant,
  // which depends on the other lane's request across the die.
  assign lookup_address_next = (slot_valid[0] & ~looked_now[0]) ? slot_address[0]
                             : (slot_valid[1] & ~looked_now[1]) ? slot_address[1]
                                                                : ld_addr[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_looked <= 2'b00;
      ld_ready <= 1'b0;
      stores_before <= 3'd0;
      stores_applied <= 3'd0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_looked <= slot_looked_next;
      ld_ready <= ~slot_valid_next[1];
      stores_before <= stamp_new;
      if (record_advance && is_store) begin
        stores_applied <= stores_applied + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_frame <= slot_frame_next;
    slot_aside <= slot_aside_next;
    slot_address <= slot_address_next;
    slot_stamp <= slot_stamp_next;
    slot_interval <= slot_interval_next;
  end

  // HELD STORES

  // Older stores not yet out of R1 at the lookup: R1 is the first of them and the second
  // register the next. They rank above every buffer entry, and the second above R1. In a
  // hold an older store of the load's word may still wait in P. No store to that word has
  // entered the buffer after it, so its bytes rank above every entry and below R1.
  logic [2:0]  lookup_stamp;
  logic [10:0] lookup_address;
  logic [2:0]  stores_ahead;
  logic        second_is_store;
  logic        r1_older;
  logic        second_older;
  logic [3:0]  r1_bytes;
  logic [3:0]  second_bytes;
  logic [3:0]  held_mask;
  logic [31:0] held_data;
  logic        lookup_aside;
  logic        pending_older;
  logic [3:0]  pending_bytes;

  assign lookup_stamp = due[0] ? slot_stamp[0] : slot_stamp[1];
  assign lookup_address = due[0] ? slot_address[0] : slot_address[1];
  assign stores_ahead = lookup_stamp - stores_applied;
  assign second_is_store = second_valid & (second[55:54] == KIND_STORE);
  assign r1_older = is_store & store_legal & ~dropping & ((stores_ahead == 3'd1) | (stores_ahead == 3'd2));
  assign second_older = second_is_store & (second[49:43] == region) & ~dropping
                      & ((stores_ahead - {2'd0, is_store}) == 3'd1);
  assign lookup_aside = due[0] ? slot_aside[0] : slot_aside[1];
  assign pending_older = pending_full & lookup_aside & (lookup_stamp != stores_visible);

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : held_byte
    assign r1_bytes[byte_index] = r1_older & record[50 + byte_index] & (record[42:32] == lookup_address);
    assign second_bytes[byte_index] = second_older & second[50 + byte_index] & (second[42:32] == lookup_address);
    assign pending_bytes[byte_index] = pending_older & pending_strobes[byte_index];
    always_ff @(posedge clk) begin
      if (lookup_fire) begin
        held_mask[byte_index] <= r1_bytes[byte_index] | second_bytes[byte_index] | pending_bytes[byte_index];
        held_data[byte_index*8 +: 8] <= second_bytes[byte_index] ? second[byte_index*8 +: 8]
                                      : r1_bytes[byte_index] ? record[byte_index*8 +: 8]
                                                             : pending_data[byte_index*8 +: 8];
      end
    end
  end

  // FORWARDED BYTES

  // The buffer gives the bytes one cycle after the lookup. They wait here, in load order,
  // until their load reaches L4.
  logic                     forward_push;
  logic                     forward_pop;
  logic [2:0]               forward_write;
  logic [2:0]               forward_read;
  logic [35:0]              forward_queue [FORWARD_DEPTH];
  logic [35:0]              forward_head;
  logic [31:0]              merged_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_push <= 1'b0;
      forward_write <= 3'd0;
      forward_read <= 3'd0;
    end else begin
      forward_push <= lookup_fire;
      if (forward_push) begin
        forward_write <= (forward_write == 3'(FORWARD_DEPTH - 1)) ? 3'd0 : forward_write + 3'd1;
      end
      if (forward_pop) begin
        forward_read <= (forward_read == 3'(FORWARD_DEPTH - 1)) ? 3'd0 : forward_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_push) begin
      forward_queue[forward_write] <= {forward_mask | held_mask, merged_forward};
    end
  end

  assign forward_head = forward_queue[forward_read];

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : forward_merge
    assign merged_forward[byte_index*8 +: 8] = held_mask[byte_index] ? held_data[byte_index*8 +: 8]
                                                                     : forward_data[byte_index*8 +: 8];
  end

  // L2 TO L4

  logic        stage2_valid;
  logic        stage2_frame;
  logic        stage3_valid;
  logic        stage3_frame;
  logic        stage4_valid;
  logic        stage4_frame;
  logic [31:0] stage4_frame_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= head_advance;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_frame <= slot_frame[0];
    stage3_frame <= stage2_frame;
    stage4_frame <= stage3_frame;
    stage4_frame_word <= frame_capture;
  end

  // L4 CORRECTION AND MERGE

  logic        tcm_load;
  logic [31:0] tcm_word;
  logic        tcm_corrected;
  logic        tcm_uncorrectable;
  logic [31:0] merged_word;

  lsc_secded39 u_load_code (
    .encode_data          (32'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .encode_check         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .decode_word          (load_data),
    .decode_data          (tcm_word),
    .decode_corrected     (tcm_corrected),
    .decode_uncorrectable (tcm_uncorrectable)
  );

  assign tcm_load = stage4_valid & ~stage4_frame;
  assign forward_pop = tcm_load;
  assign load_corrected = tcm_load & tcm_corrected;
  assign load_uncorrectable = tcm_load & tcm_uncorrectable;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : merge
    assign merged_word[byte_index*8 +: 8] = forward_head[32 + byte_index] ? forward_head[byte_index*8 +: 8]
                                                                          : tcm_word[byte_index*8 +: 8];
  end

  // RESPONSE REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_rvalid <= 1'b0;
      ld_rerr <= 1'b0;
    end else begin
      ld_rvalid <= stage4_valid;
      ld_rerr <= load_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    ld_rdata <= stage4_frame ? stage4_frame_word : merged_word;
  end

endmodule
