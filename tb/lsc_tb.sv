`timescale 1ns / 1ps

module lsc_tb #(
  parameter int COAL_DEPTH = 40
);
  import lsc_tb_pkg::*;

  localparam int WORDS      = 2048;
  localparam int MAX_CYCLES = 300000;
  localparam int MAX_PRINTS = 40;

  // CLOCKS AND RESETS
  real   clk_period_ns = 7.518;
  real   reg_period_ns = 20.0;
  logic  clk = 1'b0;
  logic  reg_clk = 1'b0;
  logic  rst_n = 1'b0;
  logic  reg_rst_n = 1'b0;
  logic  test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.3 ns late so that the two clocks do not start aligned.
  initial begin
    #3.3;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // PORTS
  logic        rec_valid [2];
  logic [55:0] rec_data  [2];
  logic        rec_ready [2];
  logic        ld_valid  [2];
  logic [11:0] ld_addr   [2];
  logic        ld_ready  [2];
  logic        ld_rvalid [2];
  logic [31:0] ld_rdata  [2];
  logic        ld_rerr   [2];
  logic        rollback  [2];
  logic        rp_req = 1'b0;
  logic        rp_we = 1'b0;
  logic [7:0]  rp_addr = 8'd0;
  logic [31:0] rp_wdata = 32'd0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        sm_commit;
  logic        sm_mismatch;
  logic        sm_corrected;
  logic        sm_uncorrectable;
  logic        sm_protocol;
  logic [7:0]  scan_out;

  lsc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .a_rec_valid      (rec_valid[0]),
    .a_rec_ready      (rec_ready[0]),
    .a_rec_data       (rec_data[0]),
    .a_ld_valid       (ld_valid[0]),
    .a_ld_ready       (ld_ready[0]),
    .a_ld_addr        (ld_addr[0]),
    .a_ld_rvalid      (ld_rvalid[0]),
    .a_ld_rdata       (ld_rdata[0]),
    .a_ld_rerr        (ld_rerr[0]),
    .a_rollback       (rollback[0]),
    .b_rec_valid      (rec_valid[1]),
    .b_rec_ready      (rec_ready[1]),
    .b_rec_data       (rec_data[1]),
    .b_ld_valid       (ld_valid[1]),
    .b_ld_ready       (ld_ready[1]),
    .b_ld_addr        (ld_addr[1]),
    .b_ld_rvalid      (ld_rvalid[1]),
    .b_ld_rdata       (ld_rdata[1]),
    .b_ld_rerr        (ld_rerr[1]),
    .b_rollback       (rollback[1]),
    .rp_req           (rp_req),
    .rp_we            (rp_we),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .sm_commit        (sm_commit),
    .sm_mismatch      (sm_mismatch),
    .sm_corrected     (sm_corrected),
    .sm_uncorrectable (sm_uncorrectable),
    .sm_protocol      (sm_protocol),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int    seed = 1;
  int    cycle = 0;
  int    errors = 0;
  bit    monitor_on = 1'b0;
  bit    trace_on = 1'b0;            // +trace: TRACE lines of records, loads and outcomes for the Python model

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(2.0e6);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_PRINTS)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
  endtask

  function automatic string core_name(int core);
    return core == 0 ? "A" : "B";
  endfunction

  // CONFIGURATION SEEN BY THE MODEL
  logic [6:0]  region = 7'd0;
  int          canon_len = 0;
  int          retry_limit = 4;
  int          inj_target = INJ_NONE;
  logic [63:0] inj_mask = 64'd0;
  bit          inj_armed = 1'b0;
  bit          inj_written [2];        // both-logs target already applied to this core
  bit          faults_seen = 1'b0;
  int          fault_window_end = -1;

  // MEMORY VIEWS
  logic [31:0] view [2][WORDS];        // what each core's loads return
  logic [3:0]  view_known [2][WORDS];
  logic [31:0] image [WORDS];          // TCM after every agreed interval
  logic [3:0]  image_known [WORDS];
  int          tcm_state [WORDS];      // 0 clean, 1 single error, 2 uncorrectable
  logic [31:0] tcm_raw [WORDS];
  bit          tcm_written [WORDS];
  int          tcm_pending [WORDS];
  int          next_state [WORDS];     // state once every decided interval is written
  logic [31:0] next_raw [WORDS];
  bit          next_written [WORDS];
  logic [31:0] frame_verified [2][128];  // value of the last agreed interval that wrote the word
  bit          frame_known [2][128];

  // INTERVAL STATE
  Interval     intervals [2][int];
  int          current_interval [2];
  int          restart_base = 0;
  bit          in_rollback [2];
  int          restart_at [2];          // handshake of the last restart marker that counted
  int          renewed_at [2];          // first cycle of a rollback that began while the core was in one
  bit          dropping [2];
  bit          rollback_pending = 1'b0;
  bit          protocol_pending = 1'b0;
  int          protocol_cut_lo = 0;     // markers before this cycle are decided
  int          protocol_cut_hi = 0;     // markers from this cycle on are dropped
  Decision     protocol_entry;
  int          hold_wait [2];           // interval whose decision the last held record waits for
  bit          check_due [2];           // erroneous record waiting behind a held one
  int          check_handshake [2];
  int          check_delay [2];         // 1 for a store that can never proceed
  int          release_lo [int];        // first stage-1 cycle of a record behind a record held for the interval
  int          release_hi [int];
  bit          hold_retry = 1'b0;
  int          hold_from = -1;
  bit          hold_unc = 1'b0;
  bit          hold_unc_due = 1'b0;
  int          hold_unc_from = -1;
  int          retry_count = 0;
  logic [31:0] last_crc [2];
  logic [15:0] last_seq = 16'd0;
  logic [15:0] seq_next = 16'd1;

  Decision     commit_queue[$];
  Decision     rollback_queue[$];
  Decision     verify_queue[$];
  Decision     decisions[$];
  LoadItem     in_flight [2][$];
  LoadItem     loads[$];
  bit          keep_loads = 1'b0;

  // PIN EXPECTATIONS
  int          pin_state [2];
  int          fall_at [2];
  int          mismatch_pulse_at = -1;
  int          protocol_pulse_at = -1;
  bit          last_sm_commit = 1'b0;
  bit          last_sm_uncorrectable = 1'b0;
  int          reset_release = -100;
  bit          in_reset = 1'b1;
  realtime     rst_release_time = 0;
  int          reset_start = 0;

  // EVENT COUNTS
  int          count_mismatch = 0;
  int          count_commit = 0;
  int          count_rollback = 0;
  int          rollbacks_started = 0;
  int          count_protocol = 0;
  int          pin_corrected = 0;
  int          pin_uncorrectable = 0;

  // DRIVERS
  logic [55:0] record_queue [2][$];
  int          record_gap [2][$];
  int          record_flag [2][$];
  int          gap_left [2];
  logic [11:0] load_queue [2][$];
  int          load_gap [2][$];
  int          load_gap_left [2];
  int          auto_load [2];             // 0 off, 1 any bank, 2 banks of one parity per core
  int          auto_frame_pct = 0;
  int          auto_frame_range = 4;
  bit          auto_restart [2];
  int          restart_gap_min = 0;
  int          restart_gap_max = 0;
  int          hot_words[$];
  int          record_log [2][$];       // handshake cycle of every record
  int          load_log [2][$];         // handshake cycle of every load

  // MEASUREMENT
  bit          measuring = 1'b0;
  int          valid_cycles [2];
  int          accepted [2];
  bit          rec_stall [2][MAX_CYCLES];
  int          canon_handshake [2][$];

  // ------------------------------------------------------------------
  // MODEL RESET
  // ------------------------------------------------------------------

  task automatic model_reset();
    foreach (commit_queue[i])
      foreach (commit_queue[i].tcm_word[j]) begin
        image_known[commit_queue[i].tcm_word[j]] = 4'h0;
        tcm_written[commit_queue[i].tcm_word[j]] = 1'b0;
      end
    for (int w = 0; w < WORDS; w++) begin
      tcm_pending[w] = 0;
      if (!tcm_written[w])
        tcm_state[w] = 0;
      next_state[w] = tcm_state[w];
      next_raw[w] = tcm_raw[w];
      next_written[w] = tcm_written[w];
    end
    for (int x = 0; x < 2; x++) begin
      for (int w = 0; w < WORDS; w++) begin
        view[x][w] = image[w];
        view_known[x][w] = image_known[w];
      end
      for (int i = 0; i < 128; i++)
        frame_known[x][i] = 1'b0;
      intervals[x].delete();
      current_interval[x] = 0;
      in_rollback[x] = 1'b0;
      restart_at[x] = -1;
      renewed_at[x] = -1;
      dropping[x] = 1'b0;
      in_flight[x].delete();
      pin_state[x] = 0;
      fall_at[x] = -1;
      last_crc[x] = 32'd0;
      hold_wait[x] = -1;
      check_due[x] = 1'b0;
      gap_left[x] = -1;
      load_gap_left[x] = -1;
    end
    commit_queue.delete();
    rollback_queue.delete();
    verify_queue.delete();
    restart_base = 0;
    rollback_pending = 1'b0;
    protocol_pending = 1'b0;
    release_lo.delete();
    release_hi.delete();
    hold_retry = 1'b0;
    hold_from = -1;
    hold_unc = 1'b0;
    hold_unc_due = 1'b0;
    hold_unc_from = -1;
    retry_count = 0;
    last_seq = 16'd0;
    region = 7'd0;
    canon_len = 0;
    retry_limit = 4;
    inj_target = INJ_NONE;
    inj_mask = 64'd0;
    inj_armed = 1'b0;
    inj_written = '{1'b0, 1'b0};
    count_mismatch = 0;
    count_commit = 0;
    count_rollback = 0;
    count_protocol = 0;
    pin_corrected = 0;
    pin_uncorrectable = 0;
    mismatch_pulse_at = -1;
    protocol_pulse_at = -1;
  endtask

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      image[w] = 32'd0;
      image_known[w] = 4'h0;
      tcm_state[w] = 0;
      tcm_raw[w] = 32'd0;
      tcm_written[w] = 1'b0;
    end
    for (int x = 0; x < 2; x++) begin
      rec_valid[x] = 1'b0;
      rec_data[x] = 56'd0;
      ld_valid[x] = 1'b0;
      ld_addr[x] = 12'd0;
      auto_load[x] = 0;
      auto_restart[x] = 1'b1;
      valid_cycles[x] = 0;
      accepted[x] = 0;
    end
    model_reset();
  end

  // ------------------------------------------------------------------
  // MODEL OF LOADS
  // ------------------------------------------------------------------

  // The window for pulses from never-written words only grows.
  function automatic void extend_fault_window(int last_cycle);
    if (last_cycle > fault_window_end)
      fault_window_end = last_cycle;
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] known);
    return {{8{known[3]}}, {8{known[2]}}, {8{known[1]}}, {8{known[0]}}};
  endfunction

  task automatic load_issued(int core, logic [11:0] address);
    LoadItem item = new;
    int w;
    item.core = core;
    item.issued = cycle;
    item.address = address;
    item.expect_rerr = 1'b0;
    item.other_known = 4'h0;
    if (address[11]) begin
      item.frame = 1'b1;
      item.expect_data = frame_verified[core][address[6:0]];
      item.expect_known = frame_known[core][address[6:0]] ? 4'hF : 4'h0;
      item.check_rerr = 1'b1;
    end else begin
      w = address[10:0];
      item.expect_data = view[core][w];
      item.expect_known = view_known[core][w];
      // Whether stores after a protocol error still reach the buffer before the
      // rollback is not specified, so loads in that window are not judged.
      if (dropping[core])
        item.expect_known = 4'h0;
      item.check_rerr = tcm_written[w] && tcm_pending[w] == 0;
      // A word never written since power-up may hold any code word.
      if (!tcm_written[w])
        extend_fault_window(cycle + 100);
      item.expect_rerr = tcm_state[w] == 2;
      if (tcm_state[w] == 2 || next_state[w] == 2) begin
        // The bytes forwarded from this core's buffer are not visible here,
        // so either the raw TCM word or the core's view is accepted.
        item.other_data = item.expect_data;
        item.other_known = item.expect_known;
        item.has_other = 1'b1;
        item.expect_data = tcm_state[w] == 2 ? tcm_raw[w] : next_raw[w];
        item.expect_known = 4'hF;
      end
    end
    in_flight[core].push_back(item);
    if (keep_loads)
      loads.push_back(item);
  endtask

  task automatic load_answered(int core);
    LoadItem item;
    logic [31:0] mask;
    logic [31:0] other_mask;
    bit data_ok;
    if (in_flight[core].size() == 0) begin
      fail($sformatf("core %s load response with no load outstanding", core_name(core)));
      return;
    end
    item = in_flight[core].pop_front();
    item.answered = cycle;
    item.got_data = ld_rdata[core];
    item.got_rerr = ld_rerr[core];
    mask = byte_mask(item.expect_known);
    other_mask = byte_mask(item.other_known);
    data_ok = ((item.got_data & mask) == (item.expect_data & mask));
    if (!data_ok && item.has_other)
      data_ok = ((item.got_data & other_mask) == (item.other_data & other_mask));
    if (!data_ok)
      fail($sformatf("core %s load %s%0d issued %0d: data %08x, expected %08x (bytes %b) or %08x (bytes %b)",
                     core_name(core), item.frame ? "frame " : "word ", item.frame ? item.address[6:0] : item.address[10:0],
                     item.issued, item.got_data, item.expect_data, item.expect_known, item.other_data, item.other_known));
    if (item.check_rerr && item.got_rerr != item.expect_rerr)
      fail($sformatf("core %s load of %03x issued %0d: rerr %0d, expected %0d",
                     core_name(core), item.address, item.issued, item.got_rerr, item.expect_rerr));
  endtask

  // ------------------------------------------------------------------
  // MODEL OF RECORDS
  // ------------------------------------------------------------------

  function automatic Interval open_interval(int core);
    if (!intervals[core].exists(current_interval[core]))
      intervals[core][current_interval[core]] = new;
    return intervals[core][current_interval[core]];
  endfunction

  function automatic int canon_limit();
    return canon_len > 128 ? 128 : canon_len;
  endfunction

  function automatic bit is_closing_marker(int core, logic [55:0] record);
    return record[55:54] == REC_MARKER && !record[16] && !in_rollback[core] && !dropping[core] && !hold_retry && !hold_unc;
  endfunction

  // Interval whose decision this record waits for in the first stage, or -1. Only the
  // first frame record of an interval waits, for the interval before it. The interval
  // limits stop the port before the handshake instead.
  function automatic int held_for(int core, logic [55:0] record);
    Interval open;
    int id;
    open = open_interval(core);
    id = -1;
    if (record[55:54] == REC_FRAME && open.frame_index.size() == 0)
      id = current_interval[core] - 1;
    return id >= restart_base ? id : -1;
  endfunction

  // First cycle of a record in the first stage, as a range. A record taken behind a
  // held one enters only after it, so not before the release of the interval it waits for.
  function automatic bit stage_entry(int core, int handshake, output int first, output int last);
    int id;
    id = hold_wait[core];
    first = handshake + 1;
    last = handshake + 1;
    if (id < 0)
      return 1'b1;
    if (!release_lo.exists(id))
      return 1'b0;
    if (release_lo[id] > first)
      first = release_lo[id];
    if (release_hi[id] > last)
      last = release_hi[id];
    return 1'b1;
  endfunction

  task automatic open_case(string what);
    fail($sformatf("%s, which the interface note leaves open; the test must keep clear of it", what));
  endtask

  task automatic record_accepted(int core, logic [55:0] record, int flag);
    Interval open;
    bit error;
    bit known;
    int first;
    int last;
    int hold;
    logic [31:0] kept;
    int w;
    int other;

    other = 1 - core;
    if (hold_retry || hold_unc)
      return;

    // Leaving a rollback
    if (in_rollback[core]) begin
      if (record[55:54] == REC_MARKER && record[16] && cycle != renewed_at[core]) begin
        in_rollback[core] = 1'b0;
        restart_at[core] = cycle;
        current_interval[core] = restart_base;
        fall_at[core] = cycle + 2;
      end
      return;
    end
    if (dropping[core])
      return;

    // Protocol rules. A flagged store can never proceed, and it is checked in the cycle
    // after it enters the first stage.
    error = 1'b0;
    case (record[55:54])
      REC_STORE:  error |= record[53:50] == 4'h0 || record[49:43] != region;
      REC_FRAME:  error |= record[38:32] < canon_limit() && int'(record[38:32]) != open_interval(core).canon_sent.size();
      REC_MARKER: error |= record[16];
      default: ;
    endcase
    check_delay[core] = flag[0] && !error ? 1 : 0;
    error |= flag[0];
    known = stage_entry(core, cycle, first, last);
    hold = held_for(core, record);
    if (error) begin
      if (known)
        protocol_error(core, first + check_delay[core], last + check_delay[core], cycle);
      else begin
        // Checked only once the record ahead is released by a decision or write still to come
        check_due[core] = 1'b1;
        check_handshake[core] = cycle;
        dropping[core] = 1'b1;
      end
      return;
    end
    if (hold >= 0)
      hold_wait[core] = hold;

    open = open_interval(core);
    open.records++;
    case (record[55:54])
      REC_STORE: begin
        bit bad;
        bad = 1'b0;
        if (inj_armed && inj_target == INJ_LOG_A + core) begin
          inj_armed = 1'b0;
          bad = bit_count(inj_mask) == 2;
        end
        if (inj_armed && inj_target == INJ_BOTH && !inj_written[core]) begin
          inj_written[core] = 1'b1;
          inj_armed = !inj_written[other];
          bad = bit_count(inj_mask) == 2;
        end
        open.stores.push_back(record);
        open.store_cycle.push_back(cycle);
        open.store_bad.push_back(bad);
        w = record[42:32];
        view[core][w] = merge_bytes(view[core][w], record[31:0], record[53:50]);
        view_known[core][w] |= record[53:50];
        hot_words.push_back(w);
        if (hot_words.size() > 64)
          void'(hot_words.pop_front());
      end
      REC_ID:
        open.crc = crc_step(open.crc, record[31:0]);
      REC_FRAME: begin
        kept = record[31:0];
        if (inj_armed && inj_target == INJ_FRAME_A + core) begin
          inj_armed = 1'b0;
          kept ^= inj_mask[31:0];
        end
        if (record[38:32] < canon_limit()) begin
          open.canon_sent.push_back(record[31:0]);
          open.canon_kept.push_back(kept);
          open.canon_cycle.push_back(cycle);
          canon_handshake[core].push_back(cycle);
        end
        open.frame_index.push_back(record[38:32]);
        open.frame_data.push_back(kept);
      end
      REC_MARKER: begin
        int id;
        id = current_interval[core];
        open.seq = record[15:0];
        open.closed = 1'b1;
        open.marker_cycle = cycle;
        // A marker held itself is decided as if it entered when it moves on.
        if (hold >= 0 && !release_lo.exists(hold))
          known = 1'b0;
        else if (hold >= 0) begin
          if (release_lo[hold] - 1 > first)
            first = release_lo[hold] - 1;
          if (release_hi[hold] > last)
            last = release_hi[hold];
        end
        open.marker_stage_lo = known ? first : -1;
        open.marker_stage_hi = known ? last : -1;
        last_crc[core] = open.crc;
        current_interval[core]++;
        if (!rollback_pending && intervals[other].exists(id) && intervals[other][id].closed) begin
          if (!protocol_pending || cycle < protocol_cut_lo)
            decide(id, core);
          else if (cycle < protocol_cut_hi)
            open_case($sformatf("interval %0d closed in a cycle in which the erroneous record may not yet be checked", id));
        end
      end
    endcase
  endtask

  // The erroneous record is checked in one of cycles first_check to last_check.
  // Markers accepted before that cycle still close intervals that are decided.
  task automatic protocol_error(int core, int first_check, int last_check, int handshake);
    Decision d;
    int latest;
    dropping[core] = 1'b1;
    if (rollback_pending && last_check > handshake + 1)
      open_case("protocol error checked behind a held record while a mismatch rollback is due");
    if (rollback_pending && !protocol_pending) begin
      rollback_queue[$].also_protocol = 1'b1;
      protocol_pending = 1'b1;
    end
    if (rollback_pending || protocol_pending)
      return;
    protocol_pending = 1'b1;
    protocol_cut_lo = first_check;
    protocol_cut_hi = last_check;
    latest = last_check - 1;
    foreach (decisions[i])
      if (decisions[i].marker_cycle > latest - 8)
        latest = decisions[i].marker_cycle + 5;
    d = new;
    d.kind = DEC_PROTOCOL;
    d.interval = current_interval[core];
    d.marker_cycle = handshake;
    d.later_core = core;
    d.lo = first_check + 1;
    d.hi = latest + 12;
    protocol_entry = d;
    rollback_queue.push_back(d);
    decisions.push_back(d);
  endtask

  task automatic decide(int id, int later);
    Interval ia;
    Interval ib;
    Interval later_interval;
    Decision d;
    bit agree;

    ia = intervals[0][id];
    ib = intervals[1][id];
    d = new;
    d.interval = id;
    d.marker_cycle = cycle;
    d.later_core = later;
    d.seq = ia.seq;
    agree = 1'b1;

    // Stores, with the leading core's copy read back from its log
    if (ia.stores.size() != ib.stores.size())
      agree = 1'b0;
    else
      foreach (ia.stores[i]) begin
        if (ia.stores[i] != ib.stores[i])
          agree = 1'b0;
        if (ia.store_cycle[i] < ib.store_cycle[i] && ia.store_bad[i])
          agree = 1'b0;
        if (ib.store_cycle[i] < ia.store_cycle[i] && ib.store_bad[i])
          agree = 1'b0;
      end
    if (ia.crc != ib.crc)
      agree = 1'b0;
    if (ia.canon_sent.size() != ib.canon_sent.size())
      agree = 1'b0;
    else
      foreach (ia.canon_sent[i]) begin
        if (ia.canon_cycle[i] < ib.canon_cycle[i]) begin
          if (ia.canon_kept[i] != ib.canon_sent[i])
            agree = 1'b0;
        end else if (ib.canon_cycle[i] < ia.canon_cycle[i]) begin
          if (ib.canon_kept[i] != ia.canon_sent[i])
            agree = 1'b0;
        end else if (ia.canon_sent[i] != ib.canon_sent[i])
          agree = 1'b0;
      end
    if (ia.seq != ib.seq)
      agree = 1'b0;

    // A store bad in both logs and compared live stops the commit.
    if (agree)
      foreach (ia.stores[i])
        if (ia.store_bad[i] && ib.store_bad[i])
          d.hold_unc = 1'b1;

    if (agree && d.hold_unc) begin
      d.kind = DEC_AGREE;
      retry_count = 0;
      d.stores = ia.stores.size();
      foreach (ia.stores[i])
        image_known[ia.stores[i][42:32]] = 4'h0;
      hold_unc_due = 1'b1;
      commit_queue.push_back(d);
    end else if (agree) begin
      d.kind = DEC_AGREE;
      retry_count = 0;
      d.stores = ia.stores.size();
      d.all_full = 1'b1;
      d.engine_idle = commit_queue.size() == 0;
      d.lo = cycle + 5 + d.stores;
      foreach (ia.stores[i]) begin
        logic [55:0] s;
        int w;
        int state;
        logic [31:0] raw;
        s = ia.stores[i];
        w = s[42:32];
        if (s[53:50] != 4'hF)
          d.all_full = 1'b0;
        image[w] = merge_bytes(image[w], s[31:0], s[53:50]);
        image_known[w] |= s[53:50];
        if (s[53:50] == 4'hF || next_state[w] != 2) begin
          state = 0;
          raw = image[w];
        end else begin
          state = 2;
          raw = merge_bytes(next_raw[w], s[31:0], s[53:50]);
        end
        // A merge into a word never written since power-up reads an arbitrary code word.
        if (s[53:50] == 4'hF)
          next_written[w] = 1'b1;
        else if (!next_written[w])
          d.blind_merge = 1'b1;
        if (inj_armed && inj_target == INJ_TCM) begin
          inj_armed = 1'b0;
          state = bit_count(inj_mask & 64'h7F_FFFF_FFFF) == 1 ? 1 : 2;
          raw ^= inj_mask[31:0];
        end
        next_state[w] = state;
        next_raw[w] = raw;
        tcm_pending[w]++;
        d.tcm_word.push_back(w);
        d.tcm_state.push_back(state);
        d.tcm_raw.push_back(raw);
        d.tcm_written.push_back(next_written[w]);
      end
      for (int x = 0; x < 2; x++) begin
        Interval own;
        own = intervals[x][id];
        foreach (own.frame_index[i]) begin
          d.frame_index[x].push_back(own.frame_index[i]);
          d.frame_data[x].push_back(own.frame_data[i]);
        end
      end
      // A queued interval merges only once the drain ahead of it has ended.
      if (d.blind_merge && d.engine_idle)
        extend_fault_window(cycle + 5 * d.stores + 100);
      commit_queue.push_back(d);
      verify_queue.push_back(d);
    end else begin
      d.kind = DEC_MISMATCH;
      d.lo = cycle + 5;
      d.hi = cycle + 5;
      // A protocol error still to be checked shares this rollback.
      if (protocol_pending) begin
        d.also_protocol = 1'b1;
        void'(rollback_queue.pop_back());
        foreach (decisions[i])
          if (decisions[i] == protocol_entry) begin
            decisions.delete(i);
            break;
          end
      end
      rollback_pending = 1'b1;
      rollback_queue.push_back(d);
    end
    if (protocol_pending && !rollback_pending && protocol_entry.hi < cycle + 17)
      protocol_entry.hi = cycle + 17;
    decisions.push_back(d);

    // Release of a record held for this decision. The decision is on the pins 5 cycles after the
    // later marker's handshake, 6 at most, and the note leaves open whether the held record moves
    // on in the cycle before that or in that cycle. A record behind it therefore enters the first
    // stage 4 to 6 cycles after the later marker did, and every cycle of that range is accepted.
    later_interval = later == 0 ? ia : ib;
    if (later_interval.marker_stage_lo < 0)
      open_case($sformatf("later marker of interval %0d taken behind a record held for an undecided interval", id));
    release_lo[id] = later_interval.marker_stage_lo + 4;
    release_hi[id] = later_interval.marker_stage_hi + 6;
    for (int x = 0; x < 2; x++)
      if (hold_wait[x] == id)
        deferred_check(x);

    intervals[0].delete(id);
    intervals[1].delete(id);
  endtask

  task automatic deferred_check(int core);
    int first;
    int last;
    if (!check_due[core] || !stage_entry(core, check_handshake[core], first, last))
      return;
    check_due[core] = 1'b0;
    protocol_error(core, first + check_delay[core], last + check_delay[core], check_handshake[core]);
  endtask

  // ------------------------------------------------------------------
  // MODEL ACTIONS SEEN AT THE PINS
  // ------------------------------------------------------------------

  task automatic frame_verify(Decision d);
    for (int x = 0; x < 2; x++) begin
      foreach (d.frame_index[x][i]) begin
        frame_verified[x][d.frame_index[x][i]] = d.frame_data[x][i];
        frame_known[x][d.frame_index[x][i]] = 1'b1;
      end
      foreach (in_flight[x][i])
        if (in_flight[x][i].frame) begin
          in_flight[x][i].other_data = frame_verified[x][in_flight[x][i].address[6:0]];
          in_flight[x][i].other_known = frame_known[x][in_flight[x][i].address[6:0]] ? 4'hF : 4'h0;
          in_flight[x][i].has_other = 1'b1;
        end
    end
  endtask

  task automatic start_rollback(Decision d);
    int highest;
    d.seen = cycle;
    rollback_pending = 1'b0;
    protocol_pending = 1'b0;
    highest = 0;
    for (int x = 0; x < 2; x++) begin
      if (check_due[x] && d.kind != DEC_PROTOCOL && !d.also_protocol)
        open_case("mismatch rollback while an erroneous record waits behind a held one");
      check_due[x] = 1'b0;
      hold_wait[x] = -1;
      pin_state[x] = 1;
      fall_at[x] = -1;
      // A restart marker taken in the cycle before does not count, and neither does one taken
      // in this cycle while the core is still in the old rollback.
      renewed_at[x] = (in_rollback[x] || restart_at[x] == cycle - 1) ? cycle : -1;
      in_rollback[x] = 1'b1;
      dropping[x] = 1'b0;
      foreach (in_flight[x][i])
        if (!in_flight[x][i].frame) begin
          in_flight[x][i].other_data = image[in_flight[x][i].address[10:0]];
          in_flight[x][i].other_known = image_known[in_flight[x][i].address[10:0]];
          in_flight[x][i].has_other = 1'b1;
        end
      for (int w = 0; w < WORDS; w++) begin
        view[x][w] = image[w];
        view_known[x][w] = image_known[w];
      end
      foreach (intervals[x][id])
        if (id >= highest)
          highest = id + 1;
      if (current_interval[x] >= highest)
        highest = current_interval[x] + 1;
      intervals[x].delete();
      if (auto_restart[x]) begin
        record_queue[x].delete();
        record_gap[x].delete();
        record_flag[x].delete();
        gap_left[x] = -1;
        record_queue[x].push_back(marker_rec(16'hFFFF, 1'b1));
        record_gap[x].push_back(restart_gap_min + (restart_gap_max > restart_gap_min ? $urandom % (restart_gap_max - restart_gap_min + 1) : 0));
        record_flag[x].push_back(0);
      end
    end
    restart_base = highest;
    rollbacks_started++;
    count_rollback++;
    if (d.kind == DEC_MISMATCH) begin
      count_mismatch++;
      mismatch_pulse_at = cycle;
    end
    if (d.kind == DEC_PROTOCOL || d.also_protocol) begin
      count_protocol++;
      protocol_pulse_at = cycle;
    end
    retry_count++;
    if (retry_limit != 0 && retry_count >= retry_limit) begin
      hold_retry = 1'b1;
      hold_from = cycle;
    end
  endtask

  task automatic start_hold_unc();
    hold_unc = 1'b1;
    hold_unc_from = cycle;
    for (int x = 0; x < 2; x++) begin
      pin_state[x] = 1;
      fall_at[x] = -1;
      in_rollback[x] = 1'b1;
      dropping[x] = 1'b0;
    end
  endtask

  task automatic commit_seen();
    Decision d;
    if (last_sm_commit)
      fail("sm_commit high in two consecutive cycles");
    if (commit_queue.size() == 0) begin
      fail("sm_commit with no agreed interval outstanding");
      return;
    end
    d = commit_queue.pop_front();
    d.seen = cycle;
    if (d.hold_unc)
      fail("sm_commit for an interval whose store is uncorrectable in both logs");
    if (cycle < d.lo)
      fail($sformatf("sm_commit of interval with %0d stores in cycle %0d after its later marker, earliest %0d",
                     d.stores, cycle - d.marker_cycle, d.lo - d.marker_cycle));
    foreach (d.tcm_word[i]) begin
      int w;
      w = d.tcm_word[i];
      tcm_pending[w]--;
      tcm_state[w] = d.tcm_state[i];
      tcm_raw[w] = d.tcm_raw[i];
      tcm_written[w] = d.tcm_written[i];
    end
    count_commit++;
    last_seq = d.seq;
    if (commit_queue.size() > 0 && commit_queue[0].blind_merge)
      extend_fault_window(cycle + 5 * commit_queue[0].stores + 100);
  endtask

  // ------------------------------------------------------------------
  // MONITOR AND DRIVER, ONE PASS PER CYCLE AT THE FALLING EDGE
  // ------------------------------------------------------------------

  function automatic logic [11:0] pick_load(int core);
    int w;
    if (auto_frame_pct > 0 && int'($urandom % 100) < auto_frame_pct)
      return {1'b1, 4'($urandom), 7'($urandom % auto_frame_range)};
    if (hot_words.size() > 0 && $urandom % 4 != 0)
      w = hot_words[$urandom % hot_words.size()];
    else
      w = $urandom % WORDS;
    if (auto_load[core] == 2)
      w[0] = core[0];
    return {1'b0, 11'(w)};
  endfunction

  task automatic observe();
    bit rising;

    // Frame words of agreed intervals become verified with the decision at the pins
    while (verify_queue.size() > 0 && cycle >= verify_queue[0].marker_cycle + 5)
      frame_verify(verify_queue.pop_front());

    for (int x = 0; x < 2; x++)
      if (ld_rvalid[x]) begin
        if (trace_on)
          $display("TRACE V %0d %0d %08x %0d", cycle, x, ld_rdata[x], ld_rerr[x]);
        load_answered(x);
      end
    if (trace_on && (sm_commit || sm_mismatch || sm_protocol))
      $display("TRACE S %0d %0d %0d %0d", cycle, sm_commit, sm_mismatch, sm_protocol);

    // A commit and a rollback in one cycle leave the retry count at 1, so the commit goes first.
    if (sm_commit)
      commit_seen();

    // Rollback rise. One that begins while an output is still high shows only by its sm_ pulse.
    // A protocol rollback counted when HOLD_UNC begins still shows by its sm_protocol pulse.
    rising = rollback[0] && rollback[1] &&
             (!(pin_state[0] || pin_state[1]) ||
              ((sm_mismatch || sm_protocol) && !hold_retry && (!hold_unc || rollback_queue.size() > 0)));
    if (rising && hold_unc_due && !hold_unc && (rollback_queue.size() == 0 || (!sm_mismatch && !sm_protocol))) begin
      start_hold_unc();
      rising = 1'b0;
    end
    if (rollback_queue.size() > 0) begin
      Decision d;
      int limit;
      d = rollback_queue[0];
      limit = d.hi;
      // A marker taken behind a record that a second-copy read holds is decided in cycle 6.
      if (d.kind == DEC_MISMATCH && d.marker_cycle + 1 < MAX_CYCLES)
        for (int x = 0; x < 2; x++)
          if (rec_stall[x][d.marker_cycle + 1] && d.marker_cycle + 6 > limit)
            limit = d.marker_cycle + 6;
      if (rising && cycle >= d.lo) begin
        if (cycle > limit)
          fail($sformatf("rollback %0d cycles after the %s, limit %0d", cycle - d.marker_cycle,
                         d.kind == DEC_MISMATCH ? "later marker" : "protocol error", limit - d.marker_cycle));
        void'(rollback_queue.pop_front());
        start_rollback(d);
      end else if (cycle > limit + 20) begin
        fail($sformatf("no rollback for the %s in cycle %0d", d.kind == DEC_MISMATCH ? "mismatch" : "protocol error", d.marker_cycle));
        void'(rollback_queue.pop_front());
        start_rollback(d);
      end
    end

    // Resynchronize after a rollback that nothing explains, to limit follow-on errors
    if (rollback[0] && rollback[1] && !pin_state[0] && !pin_state[1] && !hold_retry && !hold_unc) begin
      Decision d;
      fail("rollback with no mismatch or protocol error behind it");
      d = new;
      d.kind = DEC_MISMATCH;
      d.marker_cycle = cycle;
      start_rollback(d);
    end

    for (int x = 0; x < 2; x++) begin
      if (fall_at[x] == cycle && !hold_retry && !hold_unc)
        pin_state[x] = 0;
      if (rollback[x] != pin_state[x]) begin
        fail($sformatf("%s_rollback is %0d, expected %0d", x == 0 ? "a" : "b", rollback[x], pin_state[x]));
        pin_state[x] = rollback[x];
      end
    end

    // Fault outputs
    if (sm_mismatch != (cycle == mismatch_pulse_at))
      fail($sformatf("sm_mismatch is %0d", sm_mismatch));
    if (hold_retry && cycle > hold_from) begin
      if (!sm_protocol)
        fail("sm_protocol low in the retry hold");
    end else if (!(hold_retry && cycle == hold_from) && sm_protocol != (cycle == protocol_pulse_at))
      fail($sformatf("sm_protocol is %0d", sm_protocol));
    if (sm_corrected) begin
      pin_corrected++;
      if (!faults_seen && cycle > fault_window_end)
        fail("sm_corrected without any injected error");
    end
    if (sm_uncorrectable) begin
      // The hold counts once however long its level lasts.
      if (!(hold_unc_due && last_sm_uncorrectable))
        pin_uncorrectable++;
      if (!faults_seen && cycle > fault_window_end)
        fail("sm_uncorrectable without any injected error");
    end
    if (hold_unc && cycle > hold_unc_from && !sm_uncorrectable)
      fail("sm_uncorrectable low in the uncorrectable hold");
    last_sm_commit = sm_commit;
    last_sm_uncorrectable = sm_uncorrectable;
  endtask

  task automatic drive();
    bit load_fire [2];
    bit record_fire [2];
    bit closing [2];

    for (int x = 0; x < 2; x++) begin
      // Loads
      if (auto_load[x] != 0 && load_queue[x].size() == 0) begin
        load_queue[x].push_back(pick_load(x));
        load_gap[x].push_back(0);
      end
      // Records
      rec_valid[x] = 1'b0;
      if (record_queue[x].size() > 0) begin
        if (gap_left[x] < 0)
          gap_left[x] = record_gap[x][0];
        if (gap_left[x] > 0)
          gap_left[x]--;
        else if (!record_flag[x][0][2] || pin_state[x]) begin
          rec_valid[x] = 1'b1;
          rec_data[x] = record_queue[x][0];
        end
      end

      // A load with gap -1 goes out together with the next record flagged for it.
      ld_valid[x] = 1'b0;
      if (load_queue[x].size() > 0) begin
        if (load_gap[x][0] < 0) begin
          if (rec_valid[x] && record_flag[x][0][1]) begin
            ld_valid[x] = 1'b1;
            ld_addr[x] = load_queue[x][0];
          end
        end else begin
          if (load_gap_left[x] < 0)
            load_gap_left[x] = load_gap[x][0];
          if (load_gap_left[x] > 0)
            load_gap_left[x]--;
          else begin
            ld_valid[x] = 1'b1;
            ld_addr[x] = load_queue[x][0];
          end
        end
      end
      if (!rec_valid[x])
        rec_data[x] = {$urandom, $urandom};

      load_fire[x] = ld_valid[x] && ld_ready[x];
      record_fire[x] = rec_valid[x] && rec_ready[x];
      if (cycle < MAX_CYCLES)
        rec_stall[x][cycle] = !rec_ready[x];
      if (measuring && rec_valid[x]) begin
        valid_cycles[x]++;
        if (record_fire[x])
          accepted[x]++;
      end
    end

    // A paired load that missed its record goes out on its own.
    for (int x = 0; x < 2; x++)
      if (record_fire[x] && record_flag[x][0][1] && !load_fire[x] && load_queue[x].size() > 0 && load_gap[x][0] < 0)
        load_gap[x][0] = 0;

    // Loads are ordered ahead of stores of the same cycle.
    for (int x = 0; x < 2; x++)
      if (load_fire[x]) begin
        if (trace_on)
          $display("TRACE L %0d %0d %03x", cycle, x, ld_addr[x]);
        load_issued(x, ld_addr[x]);
        load_log[x].push_back(cycle);
        void'(load_queue[x].pop_front());
        void'(load_gap[x].pop_front());
        load_gap_left[x] = -1;
      end

    // Closing markers go ahead of the other core's records of the same cycle.
    for (int x = 0; x < 2; x++)
      closing[x] = record_fire[x] && is_closing_marker(x, rec_data[x]);
    for (int pass = 0; pass < 2; pass++)
      for (int x = 0; x < 2; x++)
        if (record_fire[x] && (pass == 0) == closing[x]) begin
          if (trace_on)
            $display("TRACE R %0d %0d %014x", cycle, x, rec_data[x]);
          record_accepted(x, rec_data[x], record_flag[x][0]);
          record_log[x].push_back(cycle);
          void'(record_queue[x].pop_front());
          void'(record_gap[x].pop_front());
          void'(record_flag[x].pop_front());
          gap_left[x] = -1;
        end
  endtask

  always @(negedge clk) begin
    if (!rst_n || in_reset) begin
      for (int x = 0; x < 2; x++) begin
        if (monitor_on && cycle > reset_start && (rec_ready[x] || ld_ready[x]))
          fail($sformatf("core %s ready high during rst_n", core_name(x)));
        if (monitor_on && cycle > reset_start && (ld_rvalid[x] || rollback[x]))
          fail($sformatf("core %s rvalid or rollback high during rst_n", core_name(x)));
        ld_valid[x] = 1'b0;
        rec_valid[x] = 1'b0;
      end
      if (monitor_on && cycle > reset_start && (sm_commit || sm_mismatch || sm_corrected || sm_uncorrectable || sm_protocol))
        fail("sm_ output high during rst_n");
    end else begin
      if (monitor_on && cycle == reset_release + 3)
        for (int x = 0; x < 2; x++)
          if (!rec_ready[x] || !ld_ready[x])
            fail($sformatf("core %s ready still low in the third cycle after rst_n", core_name(x)));
      if (monitor_on)
        observe();
      drive();
    end
  end

  // ------------------------------------------------------------------
  // REGISTER PORT
  // ------------------------------------------------------------------

  task automatic reg_transfer(bit write, logic [7:0] index, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
    int waited;
    @(negedge reg_clk);
    rp_addr = index;
    rp_we = write;
    rp_wdata = wdata;
    rp_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!rp_ack && waited < 400);
    ok = rp_ack;
    rdata = rp_rdata;
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!ok || rp_ack)
      fail($sformatf("register port handshake stuck at index %02x", index));
  endtask

  // One process owns the register port and serves requests in order.
  bit          request_write[$];
  logic [7:0]  request_index[$];
  logic [31:0] request_data[$];
  int          requests_done = 0;
  int          requests_made = 0;
  logic [31:0] request_result;
  bit          request_ok;

  initial
    forever begin
      @(negedge reg_clk);
      if (request_index.size() > 0) begin
        logic [31:0] rdata;
        bit ok;
        reg_transfer(request_write[0], request_index[0], request_data[0], rdata, ok);
        void'(request_write.pop_front());
        void'(request_index.pop_front());
        void'(request_data.pop_front());
        request_result = rdata;
        request_ok = ok;
        requests_done++;
      end
    end

  task automatic reg_access(bit write, logic [7:0] index, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
    int ticket;
    request_write.push_back(write);
    request_index.push_back(index);
    request_data.push_back(wdata);
    requests_made++;
    ticket = requests_made;
    while (requests_done < ticket)
      @(posedge reg_clk);
    rdata = request_result;
    ok = request_ok;
  endtask

  task automatic reg_write(logic [7:0] index, logic [31:0] value);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, index, value, unused, ok);
    if (ok)
      reg_written(index, value);
  endtask

  task automatic reg_read(logic [7:0] index, output logic [31:0] value);
    bit ok;
    reg_access(1'b0, index, 32'd0, value, ok);
  endtask

  task automatic reg_expect(logic [7:0] index, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] got;
    reg_read(index, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("register %02x reads %08x, expected %08x (mask %08x)", index, got, value, mask));
  endtask

  task automatic reg_written(logic [7:0] index, logic [31:0] value);
    if (trace_on)
      $display("TRACE W %0d %02x %08x", cycle, index, value);
    case (index)
      REG_REGION:        region = value[6:0];
      REG_CANON_LEN:     canon_len = value[7:0];
      REG_RETRY_LIMIT:   retry_limit = value[7:0];
      REG_MISMATCH:      count_mismatch = 0;
      REG_CORRECTED:     pin_corrected = 0;
      REG_UNCORRECTABLE: pin_uncorrectable = 0;
      REG_PROTOCOL:      count_protocol = 0;
      REG_COMMIT:        count_commit = 0;
      REG_ROLLBACK:      count_rollback = 0;
      REG_INJ_MASK_LO:   inj_mask[31:0] = value;
      REG_INJ_MASK_HI:   inj_mask[63:32] = value;
      REG_INJ_CTRL: begin
        inj_target = value[2:0];
        inj_armed = value[3];
        inj_written = '{1'b0, 1'b0};
        if (value[3])
          faults_seen = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic inject(int target, logic [63:0] mask);
    reg_write(REG_INJ_MASK_LO, mask[31:0]);
    reg_write(REG_INJ_MASK_HI, mask[63:32]);
    reg_write(REG_INJ_CTRL, 32'(target) | 32'h8);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    reg_read(REG_MISMATCH, value);
    if (value[15:0] != count_mismatch) fail($sformatf("%s: MISMATCH_COUNT %0d, expected %0d", where, value[15:0], count_mismatch));
    reg_read(REG_CORRECTED, value);
    if (value[15:0] != pin_corrected) fail($sformatf("%s: CORRECTED_COUNT %0d, sm_corrected was high in %0d cycles", where, value[15:0], pin_corrected));
    reg_read(REG_UNCORRECTABLE, value);
    if (value[15:0] != pin_uncorrectable) fail($sformatf("%s: UNCORRECTABLE_COUNT %0d, expected %0d", where, value[15:0], pin_uncorrectable));
    reg_read(REG_PROTOCOL, value);
    if (value[15:0] != count_protocol) fail($sformatf("%s: PROTOCOL_COUNT %0d, expected %0d", where, value[15:0], count_protocol));
    reg_read(REG_COMMIT, value);
    if (value[15:0] != count_commit) fail($sformatf("%s: COMMIT_COUNT %0d, expected %0d", where, value[15:0], count_commit));
    reg_read(REG_ROLLBACK, value);
    if (value[15:0] != count_rollback) fail($sformatf("%s: ROLLBACK_COUNT %0d, expected %0d", where, value[15:0], count_rollback));
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    logic [31:0] expect_value;
    reg_read(REG_STATUS, value);
    expect_value = {16'd0, 8'(retry_count), 3'd0, 1'b0, 1'(pin_state[1]), 1'(pin_state[0]), hold_unc, hold_retry};
    if (value[15:0] != expect_value[15:0])
      fail($sformatf("%s: STATUS %04x, expected %04x", where, value[15:0], expect_value[15:0]));
    reg_expect(REG_LAST_SEQ, {16'd0, last_seq});
    reg_expect(REG_CRC_A, last_crc[0]);
    reg_expect(REG_CRC_B, last_crc[1]);
  endtask

  // ------------------------------------------------------------------
  // STIMULUS HELPERS
  // ------------------------------------------------------------------

  task automatic ticks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Payload bits that a record type does not use are ignored, so each core gets its own random ones.
  task automatic push_record(int core, logic [55:0] record, int gap = 0, int flag = 0);
    logic [55:0] noise;
    noise = {$urandom, $urandom};
    case (record[55:54])
      REC_ID:     record[53:32] = noise[53:32];
      REC_FRAME:  record[53:39] = noise[53:39];
      REC_MARKER: record[53:17] = noise[53:17];
      default: ;
    endcase
    record_queue[core].push_back(record);
    record_gap[core].push_back(gap);
    record_flag[core].push_back(flag);
  endtask

  task automatic push_both(logic [55:0] record);
    push_record(0, record);
    push_record(1, record);
  endtask

  task automatic push_list(int core, logic [55:0] records[$], int first_gap = 0);
    foreach (records[i])
      push_record(core, records[i], i == 0 ? first_gap : 0);
  endtask

  task automatic push_load(int core, int w, int gap = 0);
    load_queue[core].push_back({1'b0, 11'(w)});
    load_gap[core].push_back(gap);
  endtask

  task automatic push_frame_load(int core, int index, int gap = 0);
    load_queue[core].push_back({1'b1, 4'($urandom), 7'(index)});
    load_gap[core].push_back(gap);
  endtask

  function automatic logic [55:0] store(int w, logic [31:0] data, logic [3:0] strobes = 4'hF);
    return store_rec(strobes, {region, 11'(w)}, data);
  endfunction

  function automatic logic [15:0] take_seq();
    seq_next++;
    return seq_next - 16'd1;
  endfunction

  // Distinct random words, optionally restricted to one bank
  function automatic void pick_words(int count, int bank, ref int words[$]);
    bit used [WORDS] = '{default: 1'b0};
    int w;
    words.delete();
    while (words.size() < count) begin
      w = $urandom % WORDS;
      if (bank >= 0)
        w = {w[10:3], 3'(bank)};
      if (!used[w]) begin
        used[w] = 1'b1;
        words.push_back(w);
      end
    end
  endfunction

  // Stores and block IDs mixed, then frame records after at least `lead`
  // records so that a leading core is not held by the frame rule.
  function automatic void make_interval(ref logic [55:0] records[$], input int stores, input int ids,
                                        input int canon, input int extra_frames, input int partial_pct,
                                        input int lead, input bit distinct, input int bank = -1);
    int words[$];
    int body;
    int placed_stores;
    int placed_ids;
    logic [15:0] seq;
    records.delete();
    pick_words(distinct ? stores : (stores + 1) / 2 + 1, bank, words);
    placed_stores = 0;
    placed_ids = 0;
    body = stores + ids;
    for (int i = 0; i < body; i++) begin
      bit do_store;
      do_store = placed_ids >= ids || (placed_stores < stores && int'($urandom % body) < stores);
      if (do_store) begin
        int w;
        logic [3:0] strobes;
        w = distinct ? words[placed_stores] : words[$urandom % words.size()];
        strobes = int'($urandom % 100) < partial_pct ? 4'($urandom % 15 + 1) : 4'hF;
        records.push_back(store(w, $urandom, strobes));
        placed_stores++;
      end else begin
        records.push_back(id_rec($urandom));
        placed_ids++;
      end
    end
    while (records.size() < lead)
      records.push_back(id_rec($urandom));
    for (int i = 0; i < canon; i++)
      records.push_back(frame_rec(7'(i), $urandom));
    for (int i = 0; i < extra_frames; i++)
      records.push_back(frame_rec(7'(canon_limit() + ($urandom % (128 - canon_limit()))), $urandom));
    seq = take_seq();
    records.push_back(marker_rec(seq, 1'b0));
  endfunction

  // Change one record of the copy so that the interval mismatches
  function automatic void spoil(ref logic [55:0] records[$], input int kind);
    int found[$];
    int i;
    case (kind)
      0, 1, 2, 3: found = records.find_index() with (item[55:54] == REC_STORE);
      4:          found = records.find_index() with (item[55:54] == REC_ID);
      5:          found = records.find_index() with (item[55:54] == REC_FRAME && item[38:32] < canon_limit());
      default:    found = records.find_index() with (item[55:54] == REC_MARKER);
    endcase
    if (found.size() == 0) begin
      records.insert(0, id_rec(32'hBAD0BAD0));
      return;
    end
    i = found[$urandom % found.size()];
    case (kind)
      0: records[i][31:0] = records[i][31:0] ^ (32'h1 << ($urandom % 32));
      1: records[i][42:32] = records[i][42:32] ^ 11'(1 << ($urandom % 11));
      2: records[i][53:50] = records[i][53:50] == 4'hF ? 4'h7 : 4'hF;
      3: records.delete(i);
      4: records[i][31:0] = ~records[i][31:0];
      5: records[i][31:0] = records[i][31:0] ^ 32'h0001_0000;
      default: records[i][15:0] = records[i][15:0] + 16'd1;
    endcase
  endfunction

  // Loads keep running while they are generated automatically, so they count only otherwise.
  function automatic bit busy();
    bit loads_busy;
    loads_busy = load_queue[0].size() > 0 || load_queue[1].size() > 0 || in_flight[0].size() > 0 || in_flight[1].size() > 0;
    return record_queue[0].size() > 0 || record_queue[1].size() > 0 || (commit_queue.size() > 0 && !hold_unc) ||
           rollback_queue.size() > 0 || verify_queue.size() > 0 || (loads_busy && auto_load[0] == 0 && auto_load[1] == 0);
  endfunction

  task automatic wait_quiet(int extra = 8);
    int waited;
    waited = 0;
    while (busy() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("not quiet after 20000 cycles: records %0d/%0d loads %0d/%0d commits %0d rollbacks %0d",
                     record_queue[0].size(), record_queue[1].size(), in_flight[0].size(), in_flight[1].size(),
                     commit_queue.size(), rollback_queue.size()));
    ticks(extra);
  endtask

  task automatic wait_room(int limit = 48);
    while (record_queue[0].size() > limit || record_queue[1].size() > limit)
      @(posedge clk);
  endtask

  // Read back every listed word from both cores
  task automatic load_words(int words[$]);
    foreach (words[i]) begin
      push_load(0, words[i]);
      push_load(1, words[i]);
    end
    wait_quiet();
  endtask

  task automatic stop_loads();
    auto_load[0] = 0;
    auto_load[1] = 0;
    auto_frame_pct = 0;
  endtask

  task automatic configure(int canon, int retry = 4);
    reg_write(REG_CANON_LEN, 32'(canon));
    if (retry != 4)
      reg_write(REG_RETRY_LIMIT, 32'(retry));
  endtask

  // ------------------------------------------------------------------
  // RESETS
  // ------------------------------------------------------------------

  task automatic clk_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_start = cycle;
    in_reset = 1'b1;
    if (trace_on)
      $display("TRACE X %0d", cycle);
    model_reset();
    repeat (length) @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    reset_release = cycle;
    in_reset = 1'b0;
  endtask

  task automatic reg_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets(int clk_cycles, int reg_cycles);
    fork
      clk_reset(clk_cycles);
      reg_reset(reg_cycles);
    join
  endtask

  // ------------------------------------------------------------------
  // FIGURES
  // ------------------------------------------------------------------

  bit bank_busy [8][MAX_CYCLES];

  task automatic report_figures();
    int rate [2];
    int load_max;
    int decide_max;
    int overhead_max;
    int clean_loads;
    int decide_samples;
    int overhead_samples;
    int last_answer [2];
    int previous_pulse;

    // Record rate, lower of the two ports
    for (int x = 0; x < 2; x++)
      rate[x] = valid_cycles[x] == 0 ? 0 : (accepted[x] * 100) / valid_cycles[x];
    $display("INFO records: A %0d of %0d valid cycles, B %0d of %0d", accepted[0], valid_cycles[0], accepted[1], valid_cycles[1]);

    // Commit windows by bank
    for (int b = 0; b < 8; b++)
      for (int t = 0; t < MAX_CYCLES; t++)
        bank_busy[b][t] = 1'b0;
    foreach (decisions[i]) begin
      Decision d;
      d = decisions[i];
      if (d.kind != DEC_AGREE || d.stores == 0 || d.seen < 0)
        continue;
      if (d.seen == d.marker_cycle + d.stores + 5)
        foreach (d.tcm_word[j]) begin
          if (d.marker_cycle + 5 + j < MAX_CYCLES)
            bank_busy[d.tcm_word[j] % 8][d.marker_cycle + 5 + j] = 1'b1;
        end
      else
        for (int t = d.marker_cycle + 1; t <= d.seen && t < MAX_CYCLES; t++)
          for (int b = 0; b < 8; b++)
            bank_busy[b][t] = 1'b1;
    end

    // Loads that met no contention
    load_max = 0;
    clean_loads = 0;
    last_answer[0] = -100;
    last_answer[1] = -100;
    foreach (loads[i]) begin
      LoadItem l;
      bit clean;
      l = loads[i];
      if (l.answered < 0)
        continue;
      clean = last_answer[l.core] <= l.issued + 4;
      last_answer[l.core] = l.answered;
      for (int t = l.issued - 2; t <= l.issued + 1; t++)
        if (t >= 0 && rec_stall[l.core][t])
          clean = 1'b0;
      if (l.frame) begin
        foreach (canon_handshake[1 - l.core][j])
          if (canon_handshake[1 - l.core][j] >= l.issued - 4 && canon_handshake[1 - l.core][j] <= l.issued + 2)
            clean = 1'b0;
      end else begin
        int bank;
        bank = l.address[2:0];
        if (bank_busy[bank][l.issued + 1])
          clean = 1'b0;
        for (int j = (i > 8 ? i - 8 : 0); j < loads.size() && j < i + 8; j++) begin
          LoadItem o;
          o = loads[j];
          if (o.core != l.core && !o.frame && o.address[2:0] == bank && o.answered >= 0 &&
              o.issued + 1 <= l.issued + 1 && o.answered - 4 >= l.issued + 1)
            clean = 1'b0;
          if (o.core != l.core && !o.frame && o.address[2:0] == bank && o.issued == l.issued)
            clean = 1'b0;
        end
      end
      if (clean) begin
        clean_loads++;
        if (l.answered - l.issued > load_max)
          load_max = l.answered - l.issued;
        if (l.answered - l.issued != 5)
          fail($sformatf("core %s load issued %0d without contention answered after %0d cycles",
                         core_name(l.core), l.issued, l.answered - l.issued));
      end
    end

    // Decisions at the pins and commit overhead
    decide_max = 0;
    overhead_max = 0;
    decide_samples = 0;
    overhead_samples = 0;
    previous_pulse = -100;
    foreach (decisions[i]) begin
      Decision d;
      d = decisions[i];
      if (d.seen < 0)
        continue;
      if (d.kind == DEC_MISMATCH) begin
        decide_samples++;
        if (d.seen - d.marker_cycle > decide_max)
          decide_max = d.seen - d.marker_cycle;
      end else if (d.kind == DEC_AGREE) begin
        bit waited;
        waited = 1'b0;
        foreach (loads[j])
          if (!loads[j].frame && loads[j].answered - loads[j].issued > 5 &&
              loads[j].issued + 1 <= d.marker_cycle + 4 && loads[j].answered - 5 >= d.marker_cycle + 1)
            waited = 1'b1;
        if (d.stores == 0 && d.engine_idle && previous_pulse <= d.marker_cycle + 3) begin
          decide_samples++;
          if (d.seen - d.marker_cycle > decide_max)
            decide_max = d.seen - d.marker_cycle;
        end
        if (d.stores > 0 && d.all_full && d.engine_idle && previous_pulse <= d.marker_cycle && !waited) begin
          overhead_samples++;
          if (d.seen - d.marker_cycle - d.stores > overhead_max)
            overhead_max = d.seen - d.marker_cycle - d.stores;
          if (d.seen != d.marker_cycle + d.stores + 5)
            fail($sformatf("interval of %0d full stores with the commit engine idle: sm_commit in cycle %0d, expected %0d",
                           d.stores, d.seen - d.marker_cycle, d.stores + 5));
        end
        previous_pulse = d.seen;
      end
    end
    $display("INFO samples: %0d loads without contention, %0d decisions, %0d commits", clean_loads, decide_samples, overhead_samples);
    if (clean_loads == 0 || decide_samples == 0 || overhead_samples == 0)
      fail("a figure has no samples");
    $display("FIGURE record_rate_pct %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
    $display("FIGURE load_latency_cycles %0d", load_max);
    $display("FIGURE decide_latency_cycles %0d", decide_max);
    $display("FIGURE commit_overhead_cycles %0d", overhead_max);
  endtask

  // ------------------------------------------------------------------
  // TESTS
  // ------------------------------------------------------------------

  task automatic wait_rollback_end();
    int waited;
    waited = 0;
    while ((rollback_queue.size() > 0 || in_rollback[0] || in_rollback[1] || pin_state[0] || pin_state[1]) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail("rollback not left within 5000 cycles");
  endtask

  // Wait for the next rollback to start and for both cores to leave it
  task automatic wait_rollback_done();
    int waited;
    int started;
    started = rollbacks_started;
    waited = 0;
    while (rollbacks_started == started && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail("no rollback within 5000 cycles");
    wait_rollback_end();
  endtask

  task automatic set_offset(inout int offset, input int target, output int gap_a, output int gap_b);
    gap_a = 0;
    gap_b = 0;
    if (target > offset)
      gap_b = target - offset;
    else
      gap_a = offset - target;
    offset = target;
  endtask

  // Full rate on both ports with loads every cycle, in phases
  task automatic test_workload();
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    int offset;
    int gap_a;
    int gap_b;

    configure(3);
    keep_loads = 1'b1;
    auto_load[0] = 2;
    auto_load[1] = 2;
    auto_frame_pct = 8;
    auto_frame_range = 3;
    restart_gap_min = 2;
    restart_gap_max = 2;
    measuring = 1'b1;
    offset = 0;

    // Back-to-back intervals of 30 distinct full words
    for (int k = 0; k < 30; k++) begin
      make_interval(records, 30, 2, 3, 0, 0, 0, 1'b1);
      set_offset(offset, k % 5 == 0 ? int'($urandom % 5) : offset, gap_a, gap_b);
      push_list(0, records, gap_a);
      push_list(1, records, gap_b);
      wait_room(60);
    end

    // Intervals without stores
    for (int k = 0; k < 12; k++) begin
      make_interval(records, 0, 10, 2, 0, 0, 0, 1'b1);
      set_offset(offset, k % 4 == 0 ? int'($urandom % 5) : offset, gap_a, gap_b);
      push_list(0, records, gap_a);
      push_list(1, records, gap_b);
      wait_room(60);
    end

    // Short store intervals
    for (int k = 0; k < 12; k++) begin
      make_interval(records, 4 + $urandom % 10, 6, 2, 0, 0, 0, 1'b1);
      push_list(0, records);
      push_list(1, records);
      wait_room(60);
    end

    // Mismatches, each after a committed interval
    for (int k = 0; k < 8; k++) begin
      make_interval(records, 20, 4, 3, 0, 0, 0, 1'b1);
      push_list(0, records);
      push_list(1, records);
      make_interval(records, 10, 4, 3, 0, 0, 0, 1'b1);
      spoiled = records;
      spoil(spoiled, k % 7);
      push_list(0, records);
      push_list(1, spoiled);
      wait_rollback_done();
      wait_room(0);
    end

    // More full-rate intervals after the rollbacks
    for (int k = 0; k < 6; k++) begin
      make_interval(records, 30, 2, 3, 0, 0, 0, 1'b1);
      push_list(0, records);
      push_list(1, records);
      wait_room(60);
    end

    wait_room(0);
    measuring = 1'b0;
    stop_loads();
    wait_quiet();
    check_counters("workload");
    report_figures();
  endtask

  // Random intervals, offsets, mismatches and loads against the scoreboard
  task automatic test_random();
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    int offset;
    int gap_a;
    int gap_b;
    int canon;
    int words[$];

    canon = $urandom % 5;
    configure(canon, 0);
    auto_load[0] = 1;
    auto_load[1] = 1;
    auto_frame_pct = 5;
    auto_frame_range = 8;
    restart_gap_max = 4;
    offset = 0;
    for (int k = 0; k < 160; k++) begin
      int choice;
      int stores;
      int sent_canon;
      choice = $urandom % 100;
      stores = choice < 10 ? 0 : $urandom % 41;
      sent_canon = canon == 0 ? 0 : $urandom % (canon + 1);
      make_interval(records, stores, $urandom % 4, sent_canon, $urandom % 3, 30, 8, $urandom % 2, -1);
      spoiled = records;
      if (choice >= 85)
        spoil(spoiled, $urandom % 7);
      set_offset(offset, k % 3 == 0 ? int'($urandom % 7) : offset, gap_a, gap_b);
      if ($urandom % 2) begin
        push_list(0, records, gap_a);
        push_list(1, spoiled, gap_b);
      end else begin
        push_list(0, spoiled, gap_a);
        push_list(1, records, gap_b);
      end
      if (choice >= 85) begin
        wait_rollback_done();
        offset = 0;
      end
      wait_room(40);
    end
    stop_loads();
    wait_quiet();
    pick_words(64, -1, words);
    foreach (hot_words[i])
      words.push_back(hot_words[i]);
    load_words(words);
    check_counters("random");
    check_status("random");
  endtask

  // Both cores are rolled back by an error of the other core, which then leaves first and errs
  // again so that the new rollback begins in cycle `start` after the core's restart marker. Only
  // such an error can begin a rollback this early. The core sends a store behind the marker and
  // a second restart marker in the first cycle from cycle 2 on in which its output is high.
  task automatic restart_race(int core, int start);
    logic [55:0] bad;
    logic [55:0] records[$];
    bit level [$];
    bit pulse [$];
    int words[$];
    int other;
    int first;
    int window;
    int handshake;
    int begins;

    other = 1 - core;
    bad = store_rec(4'hF, {region ^ 7'h11, 11'd3}, 32'h3);
    pick_words(1, -1, words);
    push_record(other, bad);
    while (!pin_state[core])
      @(posedge clk);
    ticks(4);

    // The rollback of the second error begins in cycle 6 after its handshake.
    first = record_log[core].size();
    push_record(other, marker_rec(16'h0, 1'b1));
    push_record(other, bad, 4);
    push_record(core, marker_rec(16'h0, 1'b1), 11 - start);
    push_record(core, store(words[0], 32'hBAD0_0000 | 32'(start)));
    push_record(core, marker_rec(16'h0, 1'b1), 0, 4);
    @(negedge clk);
    window = cycle;
    repeat (24) begin
      level.push_back(rollback[core]);
      pulse.push_back(sm_protocol);
      @(negedge clk);
    end

    if (record_log[core].size() < first + 3) begin
      fail($sformatf("records of core %s not taken around the new rollback", core_name(core)));
      return;
    end
    handshake = record_log[core][first];
    if (handshake - window + 6 > level.size()) begin
      fail($sformatf("restart marker of core %s taken too late to be checked", core_name(core)));
      return;
    end
    begins = -1;
    foreach (pulse[i])
      if (pulse[i] && begins < 0)
        begins = window + i;
    if (begins - handshake != start)
      fail($sformatf("new rollback in cycle %0d after the restart marker of core %s, planned %0d",
                     begins - handshake, core_name(core), start));
    // High until cycle 2 after the second restart marker, which is taken in cycle 2, or in
    // cycle 3 when the output falls in cycle 2
    if (record_log[core][first + 2] - handshake != (start == 3 ? 3 : 2))
      fail($sformatf("second restart marker of core %s in cycle %0d after the first, new rollback in cycle %0d",
                     core_name(core), record_log[core][first + 2] - handshake, start));
    for (int c = 0; c < 6; c++)
      if (level[handshake + c - window] != (start == 3 ? c != 2 && c < 5 : c < 4))
        fail($sformatf("%s_rollback is %0d in cycle %0d after the restart marker, new rollback in cycle %0d",
                       core == 0 ? "a" : "b", level[handshake + c - window], c, start));

    // The other core leaves too, and both commit over the dropped store
    push_record(other, marker_rec(16'h0, 1'b1));
    wait_rollback_end();
    records.push_back(store(words[0], 32'h600D_0000 | 32'(start)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
    load_words(words);
  endtask

  // Every kind of mismatch with either core leading, then protocol errors
  task automatic test_mismatch();
    logic [55:0] base[$];
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    int words[$];
    int found[$];
    int lags[$] = '{0, 1, 3, 12, 30};

    configure(4);
    auto_load[0] = 1;
    auto_load[1] = 1;
    auto_frame_pct = 5;
    auto_frame_range = 4;

    for (int kind = 0; kind < 8; kind++)
      for (int lead = 0; lead < 2; lead++) begin
        make_interval(base, 8, 2, 4, 0, 0, 0, 1'b1);
        push_list(0, base);
        push_list(1, base);
        make_interval(records, 8, 2, 4, 1, 30, 0, 1'b1);
        spoiled = records;
        if (kind == 7) begin
          found = spoiled.find_last_index() with (item[55:54] == REC_FRAME && item[38:32] == 7'd3);
          spoiled.delete(found[0]);
        end else
          spoil(spoiled, kind);
        if (lead == 0) begin
          push_list(0, records);
          push_list(1, spoiled, 3);
        end else begin
          push_list(0, records, 3);
          push_list(1, spoiled);
        end
        wait_rollback_done();
      end

    // Records sent during the rollback are dropped, restart late
    auto_restart[0] = 1'b0;
    auto_restart[1] = 1'b0;
    make_interval(records, 6, 1, 4, 0, 0, 0, 1'b1);
    spoiled = records;
    spoil(spoiled, 0);
    push_list(0, records);
    push_list(1, spoiled);
    while (!pin_state[0])
      @(posedge clk);
    for (int x = 0; x < 2; x++) begin
      pick_words(4, -1, words);
      foreach (words[i])
        push_record(x, store(words[i], $urandom));
      push_record(x, store(0, 32'h1, 4'h0));
      push_record(x, frame_rec(7'd2, 32'h5));
      push_record(x, marker_rec(16'h1234, 1'b0));
      push_record(x, marker_rec(16'h0, 1'b1), 5 + 7 * x);
    end
    wait_rollback_end();
    make_interval(records, 6, 1, 4, 0, 0, 0, 1'b1);
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
    auto_restart[0] = 1'b1;
    auto_restart[1] = 1'b1;

    // Protocol errors of core A in interval k+1, with B's marker of k early or late
    for (int kind = 0; kind < 4; kind++)
      for (int late = 0; late < 2; late++) begin
        logic [55:0] bad;
        make_interval(base, 5, 2, 4, 0, 0, 0, 1'b1);
        make_interval(records, 5, 2, 4, 0, 0, 0, 1'b1);
        case (kind)
          0: bad = store_rec(4'hF, {region + 7'd1, 11'd5}, 32'h1);
          1: bad = store(5, 32'h1, 4'h0);
          2: bad = frame_rec(7'd2, 32'h7);
          default: bad = marker_rec(16'h0, 1'b1);
        endcase
        spoiled = records;
        spoiled.insert(2, bad);
        push_list(0, base);
        push_list(0, spoiled);
        push_list(1, base, late ? 30 : 0);
        push_list(1, records);
        wait_rollback_done();
        wait_quiet();
      end

    stop_loads();
    wait_quiet();

    // New rollback in cycles 0 to 3 after a restart marker, with the retry hold off because
    // the protocol errors above leave the retry count at 2
    reg_write(REG_RETRY_LIMIT, 32'd0);
    auto_restart[0] = 1'b0;
    auto_restart[1] = 1'b0;
    for (int core = 0; core < 2; core++)
      for (int start = 0; start < 4; start++)
        restart_race(core, start);
    auto_restart[0] = 1'b1;
    auto_restart[1] = 1'b1;
    reg_write(REG_RETRY_LIMIT, 32'd4);
    check_counters("new rollback after a restart marker");

    // A protocol error while a mismatch rollback is on its way shares that rollback
    make_interval(records, 4, 2, 0, 0, 0, 0, 1'b1);
    spoiled = records;
    spoil(spoiled, 0);
    records.push_back(store_rec(4'hF, {region ^ 7'h11, 11'd3}, 32'h3));
    spoiled.push_back(id_rec(32'h3));
    for (int i = 0; i < 4; i++) begin
      records.push_back(id_rec(32'(i)));
      spoiled.push_back(id_rec(32'(i)));
    end
    push_list(0, records);
    push_list(1, spoiled);
    wait_rollback_done();
    wait_quiet();
    check_counters("protocol error behind a mismatch");

    // The agreeing decision clears the retry count, not the end of its drain
    pick_words(40, -1, words);
    wide_interval(records, words, 40);
    push_list(0, records);
    push_list(1, records);
    make_interval(records, 2, 4, 0, 0, 0, 0, 1'b1);
    spoiled = records;
    spoil(spoiled, 4);
    push_list(0, records);
    push_list(1, spoiled);
    wait_rollback_done();
    wait_quiet();
    check_status("rollback during a drain");

    // Protocol error beside the other marker
    reg_write(REG_RETRY_LIMIT, 32'd0);
    for (int erring = 0; erring < 2; erring++)
      for (int delta = -2; delta <= 2; delta++) begin
        int first;
        int marker;
        make_interval(base, 6, 2, 0, 0, 0, 0, 1'b1);
        make_interval(records, 4, 2, 0, 0, 0, 0, 1'b1);
        records[0] = store_rec(4'hF, {region ^ 7'h05, 11'd9}, 32'h9);
        first = record_log[erring].size() + base.size();
        marker = record_log[1 - erring].size() + base.size() - 1;
        push_list(erring, base, delta < -1 ? -delta - 1 : 0);
        push_list(erring, records);
        push_list(1 - erring, base, delta >= -1 ? delta + 1 : 0);
        wait_rollback_done();
        wait_quiet();
        if (record_log[1 - erring][marker] - record_log[erring][first] != delta)
          fail($sformatf("marker %0d cycles after the protocol error, planned %0d",
                         record_log[1 - erring][marker] - record_log[erring][first], delta));
      end

    reg_write(REG_RETRY_LIMIT, 32'd4);

    // Short third interval held at the port
    for (int leader = 0; leader < 2; leader++)
      for (int length = 0; length < 7; length++)
        for (int shape = 0; shape < 2; shape++) begin
          int wide_words[$];
          pick_words(shape ? 12 : 4, -1, wide_words);
          wide_interval(base, wide_words, shape ? 12 : 4);
          push_list(leader, base);
          push_list(1 - leader, base, 20);
          for (int k = 0; k < 3; k++) begin
            records.delete();
            for (int i = 0; i < (k == 1 ? length : 3 * shape); i++)
              records.push_back(i % 2 ? id_rec($urandom) : store(wide_words[i], $urandom));
            records.push_back(marker_rec(take_seq(), 1'b0));
            push_list(0, records);
            push_list(1, records);
          end
          wait_quiet();
        end

    // Marker at the end of a drain
    for (int stores = 6; stores <= 12; stores += 6)
      for (int length = stores - 3; length <= stores + 8; length++)
        for (int lag = 0; lag <= 3; lag += 3) begin
          int wide_words[$];
          pick_words(stores + 1, -1, wide_words);
          wide_interval(base, wide_words, stores, 0);
          push_list(0, base);
          push_list(1, base, lag);
          records.delete();
          records.push_back(store(wide_words[stores], $urandom));
          records.push_back(marker_rec(take_seq(), 1'b0));
          push_list(0, records);
          push_list(1, records);
          records.delete();
          for (int i = 0; i < length; i++)
            records.push_back(id_rec($urandom));
          records.push_back(marker_rec(take_seq(), 1'b0));
          push_list(0, records);
          push_list(1, records);
          wait_quiet();
        end

    // Empty intervals at the interval limits
    for (int leader = 0; leader < 2; leader++)
      foreach (lags[i]) begin
        int wide_words[$];
        pick_words(leader ? 40 : 16, -1, wide_words);
        wide_interval(base, wide_words, leader ? 40 : 16);
        push_list(leader, base);
        push_list(1 - leader, base, lags[i]);
        for (int k = 0; k < 5; k++) begin
          records.delete();
          if (k == 4)
            records.push_back(store(wide_words[k], 32'(k)));
          records.push_back(marker_rec(take_seq(), 1'b0));
          push_list(0, records);
          push_list(1, records);
        end
        wait_quiet();
        load_words(wide_words[0:4]);
      end

    make_interval(records, 4, 1, 4, 0, 0, 0, 1'b1);
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
    check_counters("mismatch");
    check_status("mismatch");
  endtask

  // Partial stores merged in the buffer, across intervals and in the TCM
  task automatic test_partial();
    logic [55:0] records[$];
    int words[$];

    configure(0);

    // Known base for every word used
    pick_words(24, -1, words);
    records.delete();
    foreach (words[i])
      records.push_back(store(words[i], $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
    load_words(words);

    hot_words.delete();
    foreach (words[i])
      hot_words.push_back(words[i]);
    auto_load[0] = 1;
    auto_load[1] = 1;

    // Byte stores to few words, both cores, with one core an interval ahead
    for (int k = 0; k < 40; k++) begin
      int count;
      count = 1 + $urandom % 12;
      records.delete();
      for (int i = 0; i < count; i++)
        records.push_back(store(words[$urandom % 6], $urandom, 4'($urandom % 15 + 1)));
      for (int i = 0; i < 5; i++)
        records.push_back(id_rec(32'(k)));
      records.push_back(marker_rec(take_seq(), 1'b0));
      push_list(0, records);
      push_list(1, records, k % 8 == 0 ? 12 : 0);
      wait_room(30);
    end

    // Forwarding merge over two open intervals of A
    stop_loads();
    wait_quiet();
    records.delete();
    records.push_back(store(words[0], 32'h11111111, 4'b0001));
    records.push_back(store(words[1], 32'h22222222, 4'b1000));
    for (int i = 0; i < 5; i++)
      records.push_back(id_rec(32'(i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    records.push_back(store(words[0], 32'h33333333, 4'b0010));
    records.push_back(store(words[0], 32'h44444444, 4'b0011));
    records.push_back(store(words[1], 32'h55555555, 4'b0100));
    for (int i = 0; i < 5; i++)
      records.push_back(id_rec(32'(i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    for (int i = 0; i < 6; i++) begin
      push_load(0, words[0], i == 0 ? 3 : 1);
      push_load(0, words[1]);
      push_load(1, words[0], 2);
    end
    ticks(30);
    push_list(1, records);
    wait_quiet();
    load_words(words);
    check_counters("partial");
  endtask

  // One interval with a single store, each core after its own delay
  task automatic single_store_interval(int w, logic [31:0] data, int lag_a = 0, int lag_b = 0, logic [3:0] strobes = 4'hF);
    logic [55:0] records[$];
    records.push_back(store(w, data, strobes));
    for (int i = 0; i < 5; i++)
      records.push_back(id_rec(32'(w + i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records, lag_a);
    push_list(1, records, lag_b);
  endtask

  task automatic expect_pulses(string what, int corrected_before, int unc_before, int corrected_lo, int corrected_hi,
                               int unc_lo, int unc_hi);
    int corrected;
    int unc;
    corrected = pin_corrected - corrected_before;
    unc = pin_uncorrectable - unc_before;
    if (corrected < corrected_lo || corrected > corrected_hi)
      fail($sformatf("%s: sm_corrected high in %0d cycles, expected %0d to %0d", what, corrected, corrected_lo, corrected_hi));
    if (unc < unc_lo || unc > unc_hi)
      fail($sformatf("%s: sm_uncorrectable high in %0d cycles, expected %0d to %0d", what, unc, unc_lo, unc_hi));
  endtask

  task automatic check_disarmed(int target);
    reg_expect(REG_INJ_CTRL, 32'(target), 32'hF);
  endtask

  // Single and double errors through the injection registers
  task automatic test_errors();
    int words[$];
    int c0;
    int u0;
    logic [63:0] masks[$];
    int lags[$];
    int rises;
    logic [55:0] records[$];
    logic [55:0] spoiled[$];

    configure(2);
    pick_words(12, -1, words);

    // TCM single error in a data bit, then in a check bit
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_TCM, 64'h20);
    single_store_interval(words[0], 32'hA5A5_0F0F);
    wait_quiet();
    check_disarmed(INJ_TCM);
    push_load(0, words[0]);
    push_load(1, words[0], 3);
    wait_quiet();
    expect_pulses("TCM single data bit", c0, u0, 2, 2, 0, 0);

    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_TCM, 64'h8_0000_0000);
    single_store_interval(words[1], 32'h1234_5678);
    wait_quiet();
    push_load(0, words[1]);
    wait_quiet();
    expect_pulses("TCM single check bit", c0, u0, 1, 1, 0, 0);

    // TCM double error reported by every load
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_TCM, 64'h0002_0008);
    single_store_interval(words[2], 32'hCAFE_F00D);
    wait_quiet();
    push_load(0, words[2]);
    push_load(1, words[2], 3);
    wait_quiet();
    expect_pulses("TCM double", c0, u0, 0, 0, 2, 2);

    // Partial store over a TCM double error keeps the word uncorrectable
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_TCM, 64'h4_0000_0001);
    single_store_interval(words[3], 32'h0BAD_BEEF);
    wait_quiet();
    single_store_interval(words[3], 32'h0000_5500, 0, 0, 4'b0010);
    wait_quiet();
    push_load(0, words[3]);
    push_load(1, words[3], 3);
    wait_quiet();
    expect_pulses("merge over a double error", c0, u0, 0, 0, 3, 3);

    // Partial store over a single error is corrected and written clean
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_TCM, 64'h100);
    single_store_interval(words[4], 32'h7777_7777);
    wait_quiet();
    single_store_interval(words[4], 32'h0000_0099, 0, 0, 4'b0001);
    wait_quiet();
    push_load(0, words[4]);
    push_load(1, words[4], 3);
    wait_quiet();
    expect_pulses("merge over a single error", c0, u0, 1, 1, 0, 0);

    // Log single errors, read by the compare when the core leads
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_LOG_A, 64'h80);
    single_store_interval(words[5], 32'h5555_AAAA, 0, 4);
    wait_quiet();
    check_disarmed(INJ_LOG_A);
    load_words('{words[5]});
    expect_pulses("log A single, A leading", c0, u0, 1, 2, 0, 0);

    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_LOG_B, 64'h1_0000_0000_0000);
    single_store_interval(words[6], 32'h6666_9999, 4, 0);
    wait_quiet();
    check_disarmed(INJ_LOG_B);
    load_words('{words[6]});
    expect_pulses("log B single, B leading", c0, u0, 1, 2, 0, 0);

    // Log double error in the leading copy fails the compare
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_LOG_A, 64'h0100_0000_0000_0004);
    single_store_interval(words[7], 32'h0F0F_F0F0, 0, 4);
    wait_rollback_done();
    wait_quiet();
    // The commit engine may read the entry ahead of the decision, which finds it once more.
    expect_pulses("log A double, A leading", c0, u0, 0, 0, 1, 2);

    // Log double error in the trailing copy of log A, read again from log B
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_LOG_A, 64'h0000_0000_0300_0000);
    single_store_interval(words[8], 32'h1357_9BDF, 4, 0);
    wait_quiet();
    check_disarmed(INJ_LOG_A);
    load_words('{words[8]});
    expect_pulses("log A double, A trailing", c0, u0, 0, 0, 1, 1);

    // The trailing copy in log B is never read
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_LOG_B, 64'h0000_0000_0300_0000);
    single_store_interval(words[9], 32'h2468_ACE0, 0, 4);
    wait_quiet();
    check_disarmed(INJ_LOG_B);
    load_words('{words[9]});
    expect_pulses("log B double, B trailing", c0, u0, 0, 0, 0, 0);

    // Both copies bad. Only one target can be armed at a time, so the copy
    // of the leading core is the first to be read, by the compare.
    c0 = pin_corrected; u0 = pin_uncorrectable;
    inject(INJ_LOG_A, 64'h0000_0000_0000_0011);
    records.delete();
    records.push_back(store(words[10], 32'h0A0A_0A0A));
    for (int i = 0; i < 5; i++)
      records.push_back(id_rec(32'(i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    while (record_queue[0].size() > 0)
      @(posedge clk);
    inject(INJ_LOG_B, 64'h0000_0000_0000_0011);
    push_list(1, records);
    wait_rollback_done();
    wait_quiet();
    expect_pulses("both log copies bad", c0, u0, 0, 0, 1, 3);

    // Frame word corrupted in the leading core fails the canonical compare
    inject(INJ_FRAME_A, 64'h10);
    records.delete();
    for (int i = 0; i < 4; i++)
      records.push_back(id_rec(32'(i)));
    records.push_back(frame_rec(7'd0, 32'h0000_1000));
    records.push_back(frame_rec(7'd1, 32'h0000_2000));
    records.push_back(frame_rec(7'd9, 32'h0000_3000));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records, 6);
    wait_rollback_done();
    wait_quiet();
    check_disarmed(INJ_FRAME_A);

    // Corrupted in the trailing core, the compare passes and the verified frame keeps the flip
    inject(INJ_FRAME_A, 64'h10);
    records[$] = marker_rec(take_seq(), 1'b0);
    push_list(0, records, 6);
    push_list(1, records);
    wait_quiet();
    inject(INJ_FRAME_B, 64'h8000_0000);
    records[$] = marker_rec(take_seq(), 1'b0);
    push_list(0, records);
    push_list(1, records, 6);
    wait_quiet();
    for (int i = 0; i < 10; i++) begin
      push_frame_load(0, i);
      push_frame_load(1, i);
    end
    wait_quiet();
    check_disarmed(INJ_FRAME_B);

    load_words(words);
    check_counters("errors");

    // Single error in every TCM bit
    for (int position = 0; position < 39; position++) begin
      c0 = pin_corrected; u0 = pin_uncorrectable;
      inject(INJ_TCM, 64'h1 << position);
      single_store_interval(words[11], $urandom);
      wait_quiet();
      push_load(0, words[11]);
      push_load(1, words[11], 3);
      wait_quiet();
      expect_pulses($sformatf("TCM single error in bit %0d", position), c0, u0, 2, 2, 0, 0);
    end

    // TCM double errors
    for (int position = 0; position < 39; position += 2) begin
      c0 = pin_corrected; u0 = pin_uncorrectable;
      inject(INJ_TCM, (64'h1 << position) | (64'h1 << ((position + 17) % 39)));
      single_store_interval(words[11], $urandom);
      wait_quiet();
      push_load(0, words[11]);
      push_load(1, words[11], 3);
      wait_quiet();
      expect_pulses($sformatf("TCM double error in bits %0d and %0d", position, (position + 17) % 39), c0, u0, 0, 0, 2, 2);
    end

    // Uncorrectable leading log copy
    // The masks flip only check and spare bits, so only the compare read can fail the interval.
    reg_write(REG_RETRY_LIMIT, 32'd0);
    masks = '{64'h0600_0000_0000_0000, 64'h8100_0000_0000_0000, 64'h5000_0000_0000_0000};
    lags = '{0, 1, 2, 3, 4, 6, 9, 14};
    foreach (lags[i])
      for (int leader = 0; leader < 2; leader++) begin
        c0 = pin_corrected; u0 = pin_uncorrectable;
        inject(INJ_LOG_A + leader, masks[(i + leader) % 3]);
        records.delete();
        for (int j = 0; j < 3; j++)
          records.push_back(store(words[j], $urandom));
        for (int j = 0; j < 4; j++)
          records.push_back(id_rec(32'(j)));
        records.push_back(marker_rec(take_seq(), 1'b0));
        push_list(leader, records);
        push_list(1 - leader, records, lags[i]);
        if (lags[i] > 0)
          wait_rollback_done();
        wait_quiet();
        check_disarmed(INJ_LOG_A + leader);
        // With both in one cycle the commit reads log A alone, unless the compare holds it.
        if (lags[i] > 0)
          expect_pulses($sformatf("log %s uncorrectable, leading by %0d", core_name(leader), lags[i]), c0, u0, 0, 0, 1, 2);
        else
          expect_pulses($sformatf("log %s uncorrectable, same cycle", core_name(leader)), c0, u0, 0, 0, 0, 1);
      end
    reg_write(REG_RETRY_LIMIT, 32'd4);
    load_words(words[0:2]);

    // Commit re-read beside a compare read
    for (int trailer = 0; trailer < 2; trailer++)
      for (int lag = 2; lag < 7; lag += 2) begin
        logic [55:0] wide[$];
        int wide_words[$];
        c0 = pin_corrected; u0 = pin_uncorrectable;
        inject(INJ_LOG_A + trailer, 64'h0000_0000_0300_0000);
        records.delete();
        records.push_back(store(words[lag], $urandom));
        for (int j = 0; j < 5; j++)
          records.push_back(id_rec(32'(j)));
        records.push_back(marker_rec(take_seq(), 1'b0));
        pick_words(30, -1, wide_words);
        wide_interval(wide, wide_words, 30);
        push_list(trailer, records, lag);
        push_list(trailer, wide);
        push_list(1 - trailer, records);
        push_list(1 - trailer, wide);
        wait_quiet();
        check_disarmed(INJ_LOG_A + trailer);
        expect_pulses($sformatf("log %s trailing copy bad, next interval compared", core_name(trailer)), c0, u0, 0, 0,
                      trailer == 0 ? 1 : 0, 1);
        load_words(wide_words);
      end

    // Queued commit re-reading log A
    c0 = pin_corrected; u0 = pin_uncorrectable;
    begin
      logic [55:0] wide[$];
      int wide_words[$];
      pick_words(40, -1, wide_words);
      wide_interval(wide, wide_words, 40);
      push_list(0, wide);
      push_list(1, wide);
      inject(INJ_LOG_B, 64'h0000_0000_0300_0000);
      records.delete();
      records.push_back(store(words[3], $urandom));
      for (int j = 0; j < 5; j++)
        records.push_back(id_rec(32'(j)));
      records.push_back(marker_rec(take_seq(), 1'b0));
      push_list(0, records);
      push_list(1, records);
      records.delete();
      for (int j = 0; j < 44; j++)
        records.push_back(store(wide_words[j % 4], $urandom));
      records.push_back(marker_rec(take_seq(), 1'b0));
      push_list(0, records);
      push_list(1, records, 3);
      wait_quiet();
      check_disarmed(INJ_LOG_B);
      expect_pulses("log B copy read by a queued commit", c0, u0, 0, 0, 0, 1);
      load_words(wide_words[0:3]);
    end

    // Both-logs target with the cores apart
    reg_write(REG_RETRY_LIMIT, 32'd0);
    for (int first = 0; first < 2; first++) begin
      logic [31:0] value;
      c0 = pin_corrected; u0 = pin_uncorrectable;
      inject(INJ_BOTH, 64'h0000_0000_0000_0101);
      single_store_interval(words[4], $urandom, first ? 200 : 0, first ? 0 : 200);
      ticks(20);
      reg_read(REG_INJ_CTRL, value);
      if (value[3:0] != 4'(8 + INJ_BOTH))
        fail($sformatf("INJ_CTRL %01x after the first log was written, expected both logs still armed", value[3:0]));
      wait_rollback_done();
      wait_quiet();
      check_disarmed(INJ_BOTH);
      expect_pulses($sformatf("both logs bad, %s first", core_name(first)), c0, u0, 0, 0, 1, 3);
    end
    reg_write(REG_RETRY_LIMIT, 32'd4);
    check_counters("errors");

    // Uncorrectable hold
    uncorrectable_hold(words[0], rises);
    // The commit's read of log A may be a pulse of its own ahead of the hold.
    if (rises < 1 || rises > 2)
      fail($sformatf("sm_uncorrectable rose %0d times for one store bad in both logs", rises));
    clk_reset(4);
    ticks(6);
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF);
    configure(2);
    single_store_interval(words[0], 32'h600D_0B07);
    wait_quiet();
    load_words(words[0:2]);
    check_counters("after the uncorrectable hold");
  endtask

  // Store bad in both logs, sent in one cycle
  task automatic uncorrectable_hold(int w, output int rises);
    int first_a;
    int first_b;
    int u0;
    int commits;
    int waited;
    logic [31:0] value;

    first_a = record_log[0].size();
    first_b = record_log[1].size();
    u0 = pin_uncorrectable;
    commits = count_commit;
    inject(INJ_BOTH, 64'h0600_0000_0000_0000);
    single_store_interval(w, 32'h0B07_0B07);
    waited = 0;
    while (!hold_unc && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (!hold_unc)
      fail("no uncorrectable hold after a store bad in both logs");
    if (record_log[0][first_a] != record_log[1][first_b])
      fail("the store bad in both logs was not sent by both cores in one cycle");
    ticks(40);
    check_disarmed(INJ_BOTH);
    reg_read(REG_STATUS, value);
    if (value[3:0] != 4'b1110)
      fail($sformatf("STATUS %04x in the uncorrectable hold, expected HOLD_UNC and both rollbacks", value[15:0]));
    reg_expect(REG_UNCORRECTABLE, 32'(pin_uncorrectable));
    reg_expect(REG_COMMIT, 32'(commits));
    if (count_commit != commits)
      fail("sm_commit pulsed for the held interval");
    rises = pin_uncorrectable - u0;
  endtask

  // Interval of `count` distinct full words, the first `count` of `words`
  function automatic void wide_interval(ref logic [55:0] records[$], input int words[$], input int count, input int ids = 2);
    records.delete();
    for (int i = 0; i < count; i++)
      records.push_back(store(words[i], $urandom));
    for (int i = 0; i < ids; i++)
      records.push_back(id_rec($urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
  endfunction

  function automatic bit stalled(int core, int from, int to);
    for (int t = from; t <= to; t++)
      if (t >= 0 && t < MAX_CYCLES && rec_stall[core][t])
        return 1'b1;
    return 1'b0;
  endfunction

  // Buffer depth, log and interval limits
  task automatic test_limits();
    logic [55:0] records[$];
    logic [55:0] short_records[$];
    int words[$];
    int first;
    int marker_b;

    configure(0);
    pick_words(COAL_DEPTH + 8, -1, words);

    // Exactly COAL_DEPTH distinct words at full rate, no stall
    first = record_log[0].size();
    wide_interval(records, words, COAL_DEPTH);
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
    if (stalled(0, record_log[0][first], record_log[0][$]) || stalled(1, record_log[1][first], record_log[1][$]))
      fail("record port stalled during an interval of exactly COAL_DEPTH words");
    load_words(words[0:COAL_DEPTH - 1]);

    // A store to a new word at a full buffer waits aside, and a load of it sees it
    wide_interval(records, words, COAL_DEPTH + 1, 6);
    push_list(0, records);
    push_list(1, records, 20);
    push_load(0, words[COAL_DEPTH], COAL_DEPTH + 3);
    push_load(0, words[0]);
    push_load(0, words[COAL_DEPTH]);
    wait_quiet();
    load_words(words);

    // Over the depth, with a second store held behind the waiting one
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      wide_interval(records, words, COAL_DEPTH + 2, 4);
      for (int x = 0; x < 2; x++)
        foreach (records[i])
          push_record(x, records[i], 0, i == COAL_DEPTH + 1 ? 1 : 0);
      wait_rollback_done();
      wait_quiet();
    end
    single_store_interval(words[1], 32'h0101_0101);
    wait_quiet();

    // Over-depth store beside the other core's marker of the interval before
    // The second store behind the waiting one is checked two cycles after its handshake. It
    // is taken two cycles after the store that goes aside, since P is occupied then. The store
    // just before the one that goes aside merges, so it costs no cycle.
    // A marker of the other core accepted in that cycle is dropped, one accepted earlier is
    // decided. The first word of the last entry group is stored again just before the waiting
    // store, so the full test sees an entry whose fields are still being written. Each round
    // commits five intervals, which moves the open buffer tag on by one.
    reg_write(REG_RETRY_LIMIT, 32'd0);
    for (int round = 0; round < 4; round++) begin
      for (int erring = 0; erring < 2; erring++)
        for (int delta = -1; delta <= 2; delta++) begin
          int bad;
          int marker;
          make_interval(short_records, 0, 3, 0, 0, 0, 0, 1'b1);
          wide_interval(records, words, COAL_DEPTH + 2, 4);
          records.insert(COAL_DEPTH, store(words[COAL_DEPTH - 8], $urandom));
          bad = record_log[erring].size() + short_records.size() + COAL_DEPTH + 2;
          marker = record_log[1 - erring].size() + short_records.size() - 1;
          push_list(erring, short_records);
          foreach (records[i])
            push_record(erring, records[i], 0, i == COAL_DEPTH + 2 ? 1 : 0);
          push_list(1 - erring, short_records, COAL_DEPTH + 3 + delta);
          wait_rollback_done();
          wait_quiet();
          if (record_log[1 - erring][marker] - record_log[erring][bad] != delta)
            fail($sformatf("marker %0d cycles after the over-depth store, planned %0d",
                           record_log[1 - erring][marker] - record_log[erring][bad], delta));
        end
      single_store_interval(words[2], 32'(round));
      wait_quiet();
    end
    reg_write(REG_RETRY_LIMIT, 32'd4);

    // R1 aliasing with long k, short k+1, then k+2 to a word of k and to a new word
    pick_words(48, -1, words);
    wide_interval(records, words, 40);
    push_list(0, records);
    push_list(1, records);
    short_records.delete();
    short_records.push_back(store(words[41], 32'h4141_4141));
    for (int i = 0; i < 5; i++)
      short_records.push_back(id_rec(32'(i)));
    short_records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, short_records);
    push_list(1, short_records);
    short_records.delete();
    short_records.push_back(store(words[3], 32'h0303_0303));
    short_records.push_back(store(words[44], 32'h4444_4444));
    for (int i = 0; i < 5; i++)
      short_records.push_back(id_rec(32'(i)));
    short_records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, short_records);
    push_list(1, short_records, 60);
    for (int i = 0; i < 40; i++) begin
      push_load(0, words[3], i == 0 ? 50 : 1);
      push_load(0, words[44]);
      push_load(1, words[3], i == 0 ? 50 : 1);
    end
    wait_quiet();
    load_words('{words[3], words[41], words[44]});

    // R8 one-store interval decided while a 40-store interval drains
    pick_words(41, -1, words);
    wide_interval(records, words, 40);
    push_list(0, records);
    push_list(1, records);
    single_store_interval(words[40], 32'h0808_0808);
    wait_quiet();
    load_words(words);

    // Three undecided intervals per core, with decided intervals still draining
    pick_words(48, -1, words);
    first = record_log[0].size();
    marker_b = record_log[1].size() + 43 + 12;
    wide_interval(records, words, 40);
    push_list(0, records);
    push_list(1, records);
    wide_interval(records, words[40:47], 8, 4);
    push_list(0, records);
    push_list(1, records, 40);
    for (int k = 0; k < 3; k++) begin
      wide_interval(records, words[k * 4 : k * 4 + 3], 4, 4);
      push_list(0, records);
      push_list(1, records);
    end
    wait_quiet();
    // No record of interval k+3 is taken before the decision of k.
    if (record_log[0][first + 43 + 13 + 9 + 9] <= record_log[1][marker_b] + 4)
      fail($sformatf("core A accepted the first record of interval k+3 in cycle %0d, B closed k in cycle %0d",
                     record_log[0][first + 43 + 13 + 9 + 9], record_log[1][marker_b]));
    load_words(words);

    // First store of k+4 behind a buffer full of k
    // The first store of interval k+4 finds every entry taken by k and a store of k+1 waiting
    // aside. That is no deadlock, because the drain of k frees the entries, so the store
    // waits and no rollback follows.
    pick_words(COAL_DEPTH + 2, -1, words);
    for (int leader = 0; leader < 2; leader++) begin
      int rollbacks;
      int store_b;
      rollbacks = rollbacks_started;
      store_b = record_log[1].size() + 2 * COAL_DEPTH + 1 + 7 + 2 * 6;
      records.delete();
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < COAL_DEPTH; i++)
          records.push_back(store(words[i], $urandom));
      records.push_back(marker_rec(take_seq(), 1'b0));
      push_list(leader, records);
      push_list(1 - leader, records, 5);
      single_store_interval(words[COAL_DEPTH], $urandom);
      for (int k = 0; k < 2; k++) begin
        records.delete();
        for (int i = 0; i < 5; i++)
          records.push_back(id_rec($urandom));
        records.push_back(marker_rec(take_seq(), 1'b0));
        push_list(0, records);
        push_list(1, records);
      end
      records.delete();
      records.push_back(store(words[COAL_DEPTH + 1], $urandom));
      records.push_back(store(words[0], $urandom));
      for (int i = 0; i < 4; i++)
        records.push_back(id_rec($urandom));
      records.push_back(marker_rec(take_seq(), 1'b0));
      push_list(0, records);
      push_list(1, records);
      wait_quiet();
      if (rollbacks_started != rollbacks)
        fail("rollback after a store of k+4 met a buffer full of interval k");
      if (!stalled(1, record_log[1][store_b], record_log[1][store_b + 2]))
        fail("core B did not wait with its first store of k+4 while interval k drained");
      load_words(words);
    end

    // Log full, with A an interval ahead and stalled at 256 stores in flight
    pick_words(20, -1, words);
    first = record_log[0].size();
    for (int k = 0; k < 2; k++) begin
      records.delete();
      for (int i = 0; i < (k == 0 ? 200 : 100); i++)
        records.push_back(store(words[i % 20], $urandom, i % 3 == 0 ? 4'b0110 : 4'hF));
      for (int i = 0; i < 4; i++)
        records.push_back(id_rec(32'(i)));
      records.push_back(marker_rec(take_seq(), 1'b0));
      push_list(0, records);
      push_list(1, records, k == 0 ? 120 : 0);
    end
    push_load(0, words[0], 250);
    push_load(0, words[1]);
    wait_quiet();
    if (!stalled(0, record_log[0][first], record_log[0][$]))
      fail("core A did not stall with 256 stores in its log");
    load_words(words);

    // Log full, two intervals ahead
    for (int leader = 0; leader < 2; leader++) begin
      int sizes[3] = '{150, 60, 200};
      for (int k = 0; k < 3; k++) begin
        records.delete();
        for (int i = 0; i < sizes[k]; i++)
          records.push_back(store(words[(i + 7 * k) % 20], $urandom, i % 5 == 0 ? 4'b1001 : 4'hF));
        for (int i = 0; i < 4; i++)
          records.push_back(id_rec(32'(i)));
        records.push_back(marker_rec(take_seq(), 1'b0));
        push_list(leader, records);
        push_list(1 - leader, records, k == 0 ? 200 : (k == 1 ? 150 : 0));
      end
      wait_quiet();
      load_words(words);
    end

    // An interval of more than 256 stores can never complete
    records.delete();
    for (int i = 0; i < 260; i++)
      records.push_back(store(words[i % 10], $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    for (int x = 0; x < 2; x++)
      foreach (records[i])
        push_record(x, records[i], 0, i == 256 ? 1 : 0);
    wait_rollback_done();
    wait_quiet();
    single_store_interval(words[2], 32'h0202_0202);
    wait_quiet();

    // Repeated over-depth intervals reach the retry limit
    check_counters("limits");
    pick_words(COAL_DEPTH + 2, -1, words);
    for (int r = 0; r < 4; r++) begin
      wide_interval(records, words, COAL_DEPTH + 2, 4);
      for (int x = 0; x < 2; x++)
        foreach (records[i])
          push_record(x, records[i], 0, i == COAL_DEPTH + 1 ? 1 : 0);
      if (r < 3)
        wait_rollback_done();
      else
        while (!hold_retry)
          @(posedge clk);
      ticks(20);
    end
    auto_restart[0] = 1'b0;
    auto_restart[1] = 1'b0;
    ticks(20);
    single_store_interval(words[0], 32'hDEAD_0000);
    push_load(0, words[0], 20);
    wait_quiet();
    check_status("retry hold");
    check_counters("retry hold");
    clk_reset(4);
    ticks(6);
    auto_restart[0] = 1'b1;
    auto_restart[1] = 1'b1;
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF);
    reg_expect(REG_RETRY_LIMIT, 32'd4);
    single_store_interval(words[0], 32'h600D_0000);
    wait_quiet();
    load_words('{words[0]});
    check_counters("after reset");
  endtask

  // Cases where requests meet on one resource
  task automatic test_order();
    logic [55:0] records[$];
    logic [55:0] next_records[$];
    logic [55:0] spoiled[$];
    int words[$];
    int bank_words[$];
    int side_words[$];
    int first;
    int index;
    int marker_b;
    logic [15:0] seq;
    int found[$];

    configure(4);

    // Frame hold with A leading and starting interval k+1 with frame records
    pick_words(8, -1, words);
    make_interval(records, 8, 2, 4, 2, 0, 0, 1'b1);
    next_records.delete();
    for (int i = 0; i < 4; i++)
      next_records.push_back(frame_rec(7'(i), 32'hF000_0000 + i));
    for (int i = 0; i < 6; i++)
      next_records.push_back(id_rec(32'(i)));
    next_records.push_back(marker_rec(take_seq(), 1'b0));
    first = record_log[0].size();
    marker_b = record_log[1].size() + records.size() - 1;
    push_list(0, records);
    push_list(0, next_records);
    push_list(1, records, 15);
    push_list(1, next_records);
    for (int i = 0; i < 30; i++)
      push_frame_load(0, i % 4, 1);
    wait_quiet();
    index = first + records.size();
    if (record_log[0][index + 2] < record_log[1][marker_b] + 5)
      fail($sformatf("core A frame records of k+1 accepted in cycle %0d, interval k decided after %0d",
                     record_log[0][index + 2], record_log[1][marker_b] + 4));
    for (int i = 0; i < 8; i++) begin
      push_frame_load(0, i);
      push_frame_load(1, i);
    end
    wait_quiet();

    // A load waits for its bank behind a commit while a store of the same cycle updates the buffer
    pick_words(31, 0, bank_words);
    single_store_interval(bank_words[30], 32'h1111_0000);
    wait_quiet();
    for (int core = 0; core < 2; core++)
      for (int partial = 0; partial < 2; partial++) begin
        wide_interval(records, bank_words, 30, 2);
        push_list(0, records);
        push_list(1, records);
        next_records.delete();
        for (int i = 0; i < 8; i++)
          next_records.push_back(id_rec(32'(i)));
        next_records.push_back(store(bank_words[30], partial ? 32'h0000_3333 : 32'h2222_0000 + 32'(core << 24),
                                     partial ? 4'b0011 : 4'hF));
        for (int i = 0; i < 4; i++)
          next_records.push_back(id_rec(32'(i)));
        next_records.push_back(marker_rec(take_seq(), 1'b0));
        first = record_log[core].size() + records.size();
        for (int i = 0; i < next_records.size(); i++)
          push_record(core, next_records[i], 0, next_records[i][55:54] == REC_STORE ? 2 : 0);
        push_list(1 - core, next_records);
        keep_loads = 1'b1;
        push_load(core, bank_words[30], -1);
        while (load_queue[core].size() > 0)
          @(posedge clk);
        keep_loads = 1'b0;
        wait_quiet();
        if (load_log[core][$] != record_log[core][first + 8])
          fail($sformatf("core %s load and store of the same cycle did not meet", core_name(core)));
        if (loads.size() > 0 && loads[$].answered - loads[$].issued <= 5)
          fail($sformatf("core %s load beside the draining commit did not wait for its bank", core_name(core)));
        loads.delete();
      end
    load_words('{bank_words[30]});

    // The load ahead leaves its bank in the last write of interval k, so the next start of a
    // commit is held only by the load that moves up behind it. That load reads a word that
    // interval k+1 overwrites with a store accepted in the same cycle as the load.
    pick_words(29, 1, side_words);
    for (int core = 0; core < 2; core++) begin
      Decision drained;
      records.delete();
      for (int i = 0; i < 29; i++)
        records.push_back(store(side_words[i], $urandom));
      records.push_back(store(bank_words[29], $urandom));
      records.push_back(id_rec($urandom));
      records.push_back(id_rec($urandom));
      seq = take_seq();
      records.push_back(marker_rec(seq, 1'b0));
      push_list(0, records);
      push_list(1, records);
      next_records.delete();
      for (int i = 0; i < 8; i++)
        next_records.push_back(id_rec(32'(i)));
      next_records.push_back(store(bank_words[30], 32'h6666_0000 + 32'(core)));
      for (int i = 0; i < 4; i++)
        next_records.push_back(id_rec(32'(i)));
      next_records.push_back(marker_rec(take_seq(), 1'b0));
      first = record_log[core].size() + records.size();
      for (int i = 0; i < next_records.size(); i++)
        push_record(core, next_records[i], 0, (i == 6 || i == 8) ? 2 : 0);
      push_list(1 - core, next_records);
      keep_loads = 1'b1;
      push_load(core, side_words[28], -1);
      push_load(core, bank_words[30], -1);
      while (load_queue[core].size() > 0)
        @(posedge clk);
      keep_loads = 1'b0;
      wait_quiet();
      if (load_log[core][$] != record_log[core][first + 8])
        fail($sformatf("core %s second load and the store of interval k+1 did not meet", core_name(core)));
      drained = null;
      foreach (decisions[i])
        if (decisions[i].kind == DEC_AGREE && decisions[i].seq == seq)
          drained = decisions[i];
      if (loads.size() != 2 || drained == null)
        fail($sformatf("core %s loads or interval k missing from the record", core_name(core)));
      else if (loads[0].answered != drained.seen + 3)
        fail($sformatf("core %s first load answered %0d cycles after sm_commit of interval k, planned 3",
                       core_name(core), loads[0].answered - drained.seen));
      loads.delete();
    end
    load_words('{bank_words[30], side_words[28]});

    // Protocol error of A in the cycle of B's marker of the earlier interval
    for (int late = 0; late < 2; late++) begin
      make_interval(records, 6, 2, 0, 0, 0, 0, 1'b1);
      next_records = records;
      next_records[0] = store_rec(4'hF, {region ^ 7'h40, 11'd9}, 32'h9);
      first = record_log[0].size() + records.size();
      marker_b = record_log[1].size() + records.size() - 1;
      push_list(0, records);
      push_list(0, next_records);
      push_list(1, records, 1 + late);
      wait_rollback_done();
      wait_quiet();
      if (record_log[0][first] != record_log[1][marker_b] - late)
        fail("protocol error and marker did not meet as planned");
    end

    // sm_commit pulses in order, empty intervals behind store intervals
    for (int k = 0; k < 6; k++) begin
      make_interval(records, 6 + k, 0, 0, 0, 0, 6, 1'b1);
      push_list(0, records);
      push_list(1, records);
      for (int e = 0; e < 3; e++) begin
        make_interval(records, 0, 5, 0, 0, 0, 0, 1'b1);
        push_list(0, records);
        push_list(1, records);
      end
    end
    wait_quiet();

    // A marker behind a store that waits aside is decided on time
    pick_words(COAL_DEPTH + 2, -1, words);
    for (int agree = 0; agree < 2; agree++) begin
      wide_interval(records, words, COAL_DEPTH, 0);
      push_list(0, records);
      push_list(1, records);
      next_records.delete();
      next_records.push_back(store(words[COAL_DEPTH + agree], 32'h5A5A_0000 + agree));
      next_records.push_back(marker_rec(take_seq(), 1'b0));
      spoiled = next_records;
      if (!agree)
        spoiled[0][0] = ~spoiled[0][0];
      push_list(0, next_records);
      push_list(1, spoiled);
      if (!agree)
        wait_rollback_done();
      wait_quiet();
    end
    load_words(words);

    // R6 frame loads every cycle while the canonical words are compared
    configure(64);
    for (int k = 0; k < 2; k++) begin
      make_interval(records, 4, 2, 64, 4, 0, 0, 1'b1);
      auto_load[0] = 1;
      auto_load[1] = 1;
      auto_frame_pct = 100;
      auto_frame_range = 64;
      push_list(0, records, k * 8);
      push_list(1, records, 8 - k * 8);
      wait_room(0);
      stop_loads();
      wait_quiet();
    end
    for (int i = 0; i < 64; i += 7) begin
      push_frame_load(0, i);
      push_frame_load(1, i);
    end
    wait_quiet();

    // All 128 words canonical
    configure(128);
    for (int k = 0; k < 3; k++) begin
      make_interval(records, 3, 2, 128, 0, 0, 0, 1'b1);
      spoiled = records;
      if (k == 2) begin
        found = spoiled.find_first_index() with (item[55:54] == REC_FRAME && item[38:32] == 7'd100);
        spoiled[found[0]][31:0] = ~spoiled[found[0]][31:0];
      end
      auto_load[0] = 1;
      auto_load[1] = 1;
      auto_frame_pct = 50;
      auto_frame_range = 128;
      push_list(0, records, k == 1 ? 8 : 0);
      push_list(1, spoiled, k == 1 ? 0 : 8);
      if (k == 2)
        wait_rollback_done();
      wait_room(0);
      stop_loads();
      wait_quiet();
    end
    for (int i = 64; i < 128; i++) begin
      push_frame_load(0, i);
      push_frame_load(1, i);
    end
    wait_quiet();

    // Every frame word of both cores
    configure(2);
    seq = take_seq();
    for (int x = 0; x < 2; x++) begin
      int order[$];
      records.delete();
      records.push_back(frame_rec(7'd0, 32'hC0DE_0000));
      records.push_back(frame_rec(7'd1, 32'hC0DE_0001));
      for (int i = 2; i < 128; i++)
        order.push_back(i);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom % (i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i])
        records.push_back(frame_rec(7'(order[i]), {x == 0 ? 8'hA0 : 8'hB0, 8'(order[i]), 16'($urandom)}));
      for (int i = 0; i < 4; i++)
        records.push_back(id_rec(32'(i)));
      records.push_back(marker_rec(seq, 1'b0));
      push_list(x, records);
    end
    wait_quiet();
    for (int i = 0; i < 128; i++) begin
      push_frame_load(0, i);
      push_frame_load(1, 127 - i);
    end
    wait_quiet();
    check_counters("order");
  endtask

  // Every register, the counters and their clears
  task automatic test_regs();
    logic [31:0] patterns[$];
    logic [31:0] value;
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    int words[$];
    bit busy_seen;
    int clear_order[$];

    // Reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_REGION, 32'd0);
    reg_expect(REG_CANON_LEN, 32'd0);
    reg_expect(REG_RETRY_LIMIT, 32'd4);
    reg_expect(REG_STATUS, 32'd0);
    reg_expect(REG_LAST_SEQ, 32'd0);
    reg_expect(REG_CRC_A, 32'd0);
    reg_expect(REG_CRC_B, 32'd0);
    for (int i = REG_MISMATCH; i <= REG_ROLLBACK; i++)
      reg_expect(8'(i), 32'd0);
    reg_expect(REG_INJ_CTRL, 32'd0);
    reg_expect(REG_INJ_MASK_LO, 32'd0);
    reg_expect(REG_INJ_MASK_HI, 32'd0);

    // Read-write registers keep their own bits
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(REG_REGION, patterns[i]);
      reg_write(REG_CANON_LEN, patterns[i]);
      reg_write(REG_RETRY_LIMIT, patterns[i]);
      reg_write(REG_INJ_MASK_LO, patterns[i]);
      reg_write(REG_INJ_MASK_HI, patterns[i]);
      reg_write(REG_INJ_CTRL, patterns[i] & 32'h8);
      reg_expect(REG_REGION, patterns[i] & 32'h7F);
      reg_expect(REG_CANON_LEN, patterns[i] & 32'hFF);
      reg_expect(REG_RETRY_LIMIT, patterns[i] & 32'hFF);
      reg_expect(REG_INJ_MASK_LO, patterns[i]);
      reg_expect(REG_INJ_MASK_HI, patterns[i]);
      reg_expect(REG_INJ_CTRL, patterns[i] & 32'h8, 32'hF);
    end
    for (int target = 0; target < 6; target++) begin
      reg_write(REG_INJ_CTRL, 32'(target));
      reg_expect(REG_INJ_CTRL, 32'(target), 32'hF);
    end
    reg_write(REG_INJ_CTRL, 32'd0);
    reg_write(REG_RETRY_LIMIT, 32'd4);

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_LAST_SEQ, 32'hFFFF_FFFF);
    reg_write(REG_CRC_A, 32'hFFFF_FFFF);
    reg_write(REG_CRC_B, 32'hFFFF_FFFF);
    check_status("read-only writes");

    // Unlisted indexes read 0
    for (int i = 8'h0E; i < 256; i++) begin
      if (i >= 8'h10 && i <= 8'h12)
        continue;
      reg_write(8'(i), 32'hFFFF_FFFF);
      reg_expect(8'(i), 32'd0);
    end

    // Read data holds over a write
    reg_read(REG_ID, value);
    reg_write(REG_REGION, 32'd0);
    if (rp_rdata != ID_VALUE)
      fail($sformatf("rp_rdata changed by a write to %08x", rp_rdata));

    // REGION selects the checked region
    reg_write(REG_REGION, 32'h25);
    reg_write(REG_CANON_LEN, 32'd3);
    pick_words(6, -1, words);
    make_interval(records, 6, 3, 3, 1, 20, 0, 1'b1);
    push_list(0, records);
    push_list(1, records, 2);
    wait_quiet();
    load_words(words);
    check_status("region");
    records[0] = store_rec(4'hF, {7'h00, 11'd12}, 32'h12);
    records[$] = marker_rec(take_seq(), 1'b0);
    push_list(0, records);
    push_list(1, records);
    wait_rollback_done();
    wait_quiet();

    // CANON_LEN above 128 acts as 128
    reg_write(REG_CANON_LEN, 32'd200);
    make_interval(records, 2, 1, 3, 0, 0, 0, 1'b1);
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
    records[$ - 1] = frame_rec(7'd127, 32'h7F);
    records[$] = marker_rec(take_seq(), 1'b0);
    push_list(0, records);
    push_list(1, records);
    wait_rollback_done();
    wait_quiet();
    reg_write(REG_CANON_LEN, 32'd3);

    // Status during a rollback
    auto_restart[0] = 1'b0;
    auto_restart[1] = 1'b0;
    make_interval(records, 3, 1, 3, 0, 0, 0, 1'b1);
    spoiled = records;
    spoil(spoiled, 4);
    push_list(0, records);
    push_list(1, spoiled);
    while (!pin_state[1])
      @(posedge clk);
    ticks(10);
    check_status("rollback");
    push_record(0, marker_rec(16'd0, 1'b1));
    ticks(10);
    check_status("A restarted");
    push_record(1, marker_rec(16'd0, 1'b1));
    wait_rollback_end();
    auto_restart[0] = 1'b1;
    auto_restart[1] = 1'b1;

    // COMMIT_BUSY while a long interval drains
    pick_words(COAL_DEPTH, -1, words);
    wide_interval(records, words, COAL_DEPTH, 0);
    busy_seen = 1'b0;
    push_list(0, records);
    push_list(1, records);
    while (record_queue[1].size() > 0)
      @(posedge clk);
    while (commit_queue.size() > 0) begin
      reg_read(REG_STATUS, value);
      if (value[4])
        busy_seen = 1'b1;
    end
    if (!busy_seen)
      fail("STATUS.COMMIT_BUSY never seen during a drain of 48 words");
    wait_quiet();
    check_status("after drain");

    // Corrected and uncorrectable events
    inject(INJ_TCM, 64'h1);
    single_store_interval(words[0], 32'h0C0C_0C0C);
    wait_quiet();
    load_words('{words[0]});
    inject(INJ_TCM, 64'h3);
    single_store_interval(words[1], 32'h0D0D_0D0D);
    wait_quiet();
    load_words('{words[1]});
    check_counters("counters");

    // Each clear takes only its own counter
    clear_order = '{REG_COMMIT, REG_MISMATCH, REG_CORRECTED, REG_ROLLBACK, REG_UNCORRECTABLE, REG_PROTOCOL};
    foreach (clear_order[i]) begin
      reg_write(8'(clear_order[i]), $urandom);
      check_counters($sformatf("clear %02x", clear_order[i]));
    end
    single_store_interval(words[2], 32'h0E0E_0E0E);
    wait_quiet();
    check_counters("after clears");
    check_status("end");
  endtask

  // Register write that records when the acknowledge rose
  realtime ack_rise_time;
  always @(posedge rp_ack) begin
    ack_rise_time = $realtime;
    if (monitor_on && !rst_n)
      fail("rp_ack rose during rst_n");
  end

  // Check that no acknowledge is given while reg_rst_n is low
  bit reg_reset_seen = 1'b0;
  always @(negedge reg_clk) begin
    if (monitor_on && !reg_rst_n && reg_reset_seen && rp_ack)
      fail("rp_ack high during reg_rst_n");
    reg_reset_seen = !reg_rst_n;
  end

  task automatic start_traffic(int intervals);
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    for (int k = 0; k < intervals; k++) begin
      make_interval(records, $urandom % 20, 2, canon_limit(), 1, 20, 8, 1'b1);
      spoiled = records;
      if ($urandom % 6 == 0)
        spoil(spoiled, $urandom % 7);
      push_list(0, records, $urandom % 3);
      push_list(1, spoiled, $urandom % 3);
    end
  endtask

  task automatic after_reset_access();
    logic [55:0] records[$];
    int w;
    // Requests from the first cycle after the release, ready by the third
    w = $urandom % WORDS;
    records.delete();
    records.push_back(store(w, $urandom));
    for (int i = 0; i < 5; i++)
      records.push_back(id_rec(32'(i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records);
    push_load(0, w);
    push_load(1, w);
    wait_quiet();
    load_words('{w});
  endtask

  task automatic flush_drivers();
    for (int x = 0; x < 2; x++) begin
      record_queue[x].delete();
      record_gap[x].delete();
      record_flag[x].delete();
      load_queue[x].delete();
      load_gap[x].delete();
    end
  endtask

  task automatic reset_mid_traffic(bit clk_side, bit reg_side, int clk_length, int reg_length);
    auto_load[0] = 1;
    auto_load[1] = 1;
    start_traffic(6);
    ticks(20 + $urandom % 150);
    if (clk_side) begin
      flush_drivers();
      stop_loads();
    end
    if (clk_side && reg_side)
      both_resets(clk_length, reg_length);
    else if (clk_side)
      clk_reset(clk_length);
    else
      reg_reset(reg_length);
    if (clk_side)
      after_reset_access();
    else begin
      // Register access in the first reg_clk cycle after the release
      reg_expect(REG_CANON_LEN, 32'(canon_len));
      stop_loads();
      wait_quiet();
    end
    check_counters("after reset");
    check_status("after reset");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [31:0] got;
    bit ok;
    int words[$];

    configure(2);

    // Each reset alone in mid-traffic, then both together at minimum length
    reset_mid_traffic(1'b1, 1'b0, 4, 4);
    configure(2);
    reset_mid_traffic(1'b0, 1'b1, 4, 4);
    reset_mid_traffic(1'b1, 1'b1, 4, 4);
    configure(2);
    reset_mid_traffic(1'b1, 1'b1, 4 + $urandom % 8, 4 + $urandom % 4);

    // A request during a long rst_n is not acknowledged before the release
    fork
      begin
        clk_reset(40);
      end
      begin
        ticks(3);
        reg_access(1'b0, REG_RETRY_LIMIT, 32'd0, got, ok);
        if (!ok || ack_rise_time < rst_release_time)
          fail("register access acknowledged during rst_n");
        if (got != 32'd4)
          fail($sformatf("RETRY_LIMIT read %0d after rst_n", got));
      end
    join

    // rst_n in each cycle of a write transfer
    for (int offset = 0; offset < 34; offset++) begin
      realtime assert_time;
      realtime write_ack_time;
      value = 32'h40 + offset;
      fork
        reg_access(1'b1, REG_REGION, value, got, ok);
        begin
          @(posedge rp_req);
          repeat (offset) @(negedge clk);
          assert_time = $realtime;
          clk_reset(4);
        end
      join
      write_ack_time = ack_rise_time;
      if (!ok)
        fail($sformatf("write interrupted by rst_n at offset %0d never completed", offset));
      reg_read(REG_REGION, got);
      // Near the acknowledge edge the synchronizer decides, so both values pass there.
      if (write_ack_time < assert_time - reg_period_ns) begin
        if (got != 32'd0)
          fail($sformatf("offset %0d: REGION %02x after a write acknowledged before rst_n", offset, got));
      end else if (write_ack_time > assert_time + reg_period_ns) begin
        if (got != (value & 32'h7F))
          fail($sformatf("offset %0d: REGION %02x, write interrupted by rst_n not performed again", offset, got));
      end
      reg_write(REG_REGION, 32'd0);
    end

    // reg_rst_n in each cycle of a write transfer
    for (int offset = 0; offset < 12; offset++) begin
      value = 32'h20 + offset;
      fork
        reg_access(1'b1, REG_CANON_LEN, value, got, ok);
        begin
          @(posedge rp_req);
          repeat (offset) @(negedge reg_clk);
          reg_reset(4);
        end
      join
      if (!ok)
        fail($sformatf("write interrupted by reg_rst_n at offset %0d never completed", offset));
      reg_expect(REG_CANON_LEN, value);
      reg_written(REG_CANON_LEN, value);
    end

    // Both resets at minimum length from a random start, with traffic afterwards
    configure(2);
    auto_load[0] = 1;
    auto_load[1] = 1;
    start_traffic(4);
    ticks($urandom % 200);
    flush_drivers();
    stop_loads();
    both_resets(4, 4);
    after_reset_access();
    pick_words(16, -1, words);
    start_traffic(6);
    wait_quiet();
    load_words(words);
    check_counters("reset");

    // Resets with test_mode high
    set_test_mode(1'b1);
    after_reset_access();
    reg_expect(REG_RETRY_LIMIT, 32'd4);
    configure(2);
    reset_mid_traffic(1'b1, 1'b0, 4, 4);
    configure(2);
    reset_mid_traffic(1'b0, 1'b1, 4, 4);
    reset_mid_traffic(1'b1, 1'b1, 4, 4);
    fork
      clk_reset(20);
      begin
        ticks(3);
        reg_access(1'b0, REG_ID, 32'd0, got, ok);
        if (!ok || ack_rise_time < rst_release_time)
          fail("register access acknowledged during rst_n with test_mode high");
        if (got != ID_VALUE)
          fail($sformatf("ID read %08x after rst_n with test_mode high", got));
      end
    join
    set_test_mode(1'b0);
    after_reset_access();
    check_counters("test_mode");
    check_status("test_mode");
  endtask

  // test_mode changes only inside both resets
  task automatic set_test_mode(bit value);
    fork
      clk_reset(12);
      reg_reset(6);
      begin
        wait (!rst_n && !reg_rst_n);
        #(clk_period_ns);
        test_mode = value;
      end
    join
  endtask

  // Protocol errors held behind an interval-limit stall. A record taken behind the held
  // one is checked only once that one moves on with the decision of k, 5 to 7 cycles
  // after the other core's marker of k. The other core closes k+1 one, four or seven
  // records after k, so its marker falls before or after that check and never inside it.
  task automatic test_held();
    logic [55:0] base[$];
    logic [55:0] spoiled[$];
    int found[$];
    int errors_before;

    configure(4, 0);
    errors_before = errors;

    // The illegal store is the held record, the one taken behind it, or a later one.
    for (int erring = 0; erring < 2; erring++)
      for (int shape = 0; shape < 4; shape++)
        for (int position = 0; position < 4; position++) begin
          logic [55:0] second[$];
          logic [55:0] third[$];
          int lag;
          make_interval(base, 16, 2, 0, 0, 0, 0, 1'b1);
          if (shape == 2) begin
            make_interval(second, 3, 2, 2, 0, 0, 0, 1'b1);
            found = second.find_first_index() with (item[55:54] == REC_FRAME);
            second.delete(found[0]);
            second.insert(0, frame_rec(7'd0, 32'hF0));
            spoiled = second;
            spoiled.insert(position, store_rec(4'hF, {region ^ 7'h21, 11'd7}, 32'h7));
          end else begin
            make_interval(second, shape == 0 ? 3 : 0, shape == 1 ? 0 : 3, 0, 0, 0, 0, 1'b1);
            make_interval(third, 4, 3, 0, 0, 0, 0, 1'b1);
            spoiled = third;
            spoiled.insert(position, store_rec(4'hF, {region ^ 7'h21, 11'd7}, 32'h7));
          end
          lag = 12 + $urandom % 30;
          push_list(erring, base);
          push_list(erring, shape == 2 ? spoiled : second);
          if (shape != 2)
            push_list(erring, spoiled);
          push_list(1 - erring, base, lag);
          push_list(1 - erring, second);
          if (shape != 2)
            push_list(1 - erring, third);
          wait_rollback_done();
          wait_quiet();
          // Start the next case from reset once the design and the model disagree.
          if (errors > errors_before) begin
            clk_reset(4);
            ticks(6);
            configure(4, 0);
            errors_before = errors;
          end
        end

    check_counters("held protocol errors");
  endtask

  // Streams and outcomes written by the Python reference model
  logic [63:0] model_stream_a [0:4095];
  logic [63:0] model_stream_b [0:4095];
  logic [31:0] model_summary [0:511];
  logic [35:0] model_image [0:WORDS - 1];
  logic [35:0] model_frames [0:255];

  task automatic push_model_stream(int core, int length);
    int gap;
    for (int i = 0; i < length; i++) begin
      logic [63:0] entry;
      entry = core == 0 ? model_stream_a[i] : model_stream_b[i];
      gap = 0;
      if (i > 0) begin
        logic [63:0] previous;
        previous = core == 0 ? model_stream_a[i - 1] : model_stream_b[i - 1];
        if (previous[55:54] == REC_MARKER)
          gap = $urandom % 4;
      end
      push_record(core, entry[55:0], gap, int'(entry[63:56]));
    end
  endtask

  task automatic test_model();
    int decision_count;
    int words[$];

    $readmemh("tests/cases/model_a.hex", model_stream_a);
    $readmemh("tests/cases/model_b.hex", model_stream_b);
    $readmemh("tests/cases/model_summary.hex", model_summary);
    $readmemh("tests/cases/model_image.hex", model_image);
    $readmemh("tests/cases/model_frames.hex", model_frames);

    reg_write(REG_REGION, model_summary[2]);
    reg_write(REG_CANON_LEN, model_summary[3]);
    reg_write(REG_RETRY_LIMIT, model_summary[11]);
    auto_restart[0] = 1'b0;
    auto_restart[1] = 1'b0;
    auto_load[0] = 1;
    auto_load[1] = 1;
    auto_frame_pct = 5;
    auto_frame_range = 16;
    push_model_stream(0, model_summary[0]);
    push_model_stream(1, model_summary[1]);
    wait_room(0);
    stop_loads();
    wait_quiet();

    // Bench model against the Python model
    decision_count = model_summary[4];
    if (decisions.size() != decision_count)
      fail($sformatf("%0d decisions, the Python model has %0d", decisions.size(), decision_count));
    foreach (decisions[i])
      if (i < decision_count && decisions[i].kind != int'(model_summary[16 + i]))
        fail($sformatf("decision %0d is %0d, the Python model has %0d", i, decisions[i].kind, model_summary[16 + i]));
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] mask;
      mask = byte_mask(model_image[w][35:32]);
      if (image_known[w] != model_image[w][35:32] || (image[w] & mask) != (model_image[w][31:0] & mask))
        fail($sformatf("TCM word %03x: bench %08x (bytes %b), Python %08x (bytes %b)",
                       w, image[w], image_known[w], model_image[w][31:0], model_image[w][35:32]));
      if (model_image[w][35:32] != 4'h0)
        words.push_back(w);
    end
    for (int x = 0; x < 2; x++)
      for (int i = 0; i < 128; i++) begin
        logic [35:0] entry;
        entry = model_frames[x * 128 + i];
        if (frame_known[x][i] != entry[32] || (entry[32] && frame_verified[x][i] != entry[31:0]))
          fail($sformatf("core %s verified frame word %0d differs from the Python model", core_name(x), i));
      end

    // Design against both
    load_words(words);
    for (int i = 0; i < 128; i++) begin
      push_frame_load(0, i);
      push_frame_load(1, i);
    end
    wait_quiet();
    reg_expect(REG_LAST_SEQ, model_summary[5]);
    reg_expect(REG_CRC_A, model_summary[6]);
    reg_expect(REG_CRC_B, model_summary[7]);
    reg_expect(REG_COMMIT, model_summary[8]);
    reg_expect(REG_MISMATCH, model_summary[9]);
    reg_expect(REG_ROLLBACK, model_summary[10]);
    check_counters("model");
    check_status("model");
  endtask

  // ------------------------------------------------------------------
  // DECISION LATENCY, HELD STORES AND RESTART TIMING
  // ------------------------------------------------------------------

  // Pins by cycle
  bit pin_rollback [2][MAX_CYCLES];
  bit pin_commit [MAX_CYCLES];
  bit pin_mismatch [MAX_CYCLES];
  bit pin_protocol [MAX_CYCLES];

  always @(negedge clk)
    if (cycle < MAX_CYCLES) begin
      pin_rollback[0][cycle] = rollback[0];
      pin_rollback[1][cycle] = rollback[1];
      pin_commit[cycle] = sm_commit;
      pin_mismatch[cycle] = sm_mismatch;
      pin_protocol[cycle] = sm_protocol;
    end

  // First rollback pulse in from..to, or -1
  function automatic int first_rollback(int from, int to);
    for (int t = from; t <= to && t < MAX_CYCLES; t++)
      if (pin_mismatch[t] || pin_protocol[t])
        return t;
    return -1;
  endfunction

  function automatic void commit_pulses(int from, int to, ref int pulses[$]);
    pulses.delete();
    for (int t = from; t <= to && t < MAX_CYCLES; t++)
      if (pin_commit[t])
        pulses.push_back(t);
  endfunction

  // A mismatch may be decided in cycle 6 after the later marker, where the model's limit is
  // cycle 5.
  task automatic allow_sixth_cycle();
    foreach (rollback_queue[i])
      if (rollback_queue[i].kind == DEC_MISMATCH && rollback_queue[i].hi < rollback_queue[i].marker_cycle + 6)
        rollback_queue[i].hi = rollback_queue[i].marker_cycle + 6;
  endtask

  task automatic drop_records(int core);
    record_queue[core].delete();
    record_gap[core].delete();
    record_flag[core].delete();
    gap_left[core] = -1;
  endtask

  task automatic expect_count(logic [7:0] index, string name, int value, string where);
    logic [31:0] got;
    reg_read(index, got);
    if (got[15:0] != value)
      fail($sformatf("%s: %s %0d, expected %0d", where, name, got[15:0], value));
  endtask

  task automatic expect_retry_count(int value, string where);
    logic [31:0] got;
    reg_read(REG_STATUS, got);
    if (got[15:8] != value)
      fail($sformatf("%s: STATUS.RETRY_COUNT %0d, expected %0d", where, got[15:8], value));
  endtask

  // Retry count and event counters from zero
  task automatic fresh_counts();
    single_store_interval($urandom % WORDS, $urandom);
    wait_quiet();
    reg_write(REG_MISMATCH, 32'd0);
    reg_write(REG_PROTOCOL, 32'd0);
    reg_write(REG_COMMIT, 32'd0);
    reg_write(REG_ROLLBACK, 32'd0);
  endtask

  // Fresh start after a disagreement with the model
  task automatic start_clean(inout int errors_before, input int canon);
    if (errors == errors_before)
      return;
    flush_drivers();
    clk_reset(4);
    ticks(6);
    configure(canon, 0);
    auto_restart[0] = 1'b1;
    auto_restart[1] = 1'b1;
    errors_before = errors;
  endtask

  // Three empty intervals, core B ten cycles ahead
  task automatic marker_burst(int third, bit differ);
    logic [15:0] seq [3];
    int first_a;
    int first_b;
    int markers [3];
    int pulses[$];
    int pulse;
    int limit;

    for (int i = 0; i < 3; i++)
      seq[i] = take_seq();
    first_a = record_log[0].size();
    first_b = record_log[1].size();
    for (int i = 0; i < 3; i++)
      push_record(1, marker_rec(seq[i], 1'b0));
    push_record(0, marker_rec(seq[0], 1'b0), 12);
    push_record(0, marker_rec(seq[1], 1'b0));
    push_record(0, marker_rec(seq[2] ^ 16'(differ), 1'b0), third - 2);
    while (record_log[0].size() < first_a + 3)
      @(posedge clk);
    allow_sixth_cycle();
    if (differ)
      wait_rollback_done();
    wait_quiet();

    for (int i = 0; i < 3; i++)
      markers[i] = record_log[0][first_a + i];
    if (markers[1] != markers[0] + 1 || markers[2] != markers[0] + third || record_log[1][first_b + 2] != markers[0] - 10) begin
      fail($sformatf("markers of k+2 in cycles %0d (A) and %0d (B) after core A's marker of k, planned %0d and -10",
                     markers[2] - markers[0], record_log[1][first_b + 2] - markers[0], third));
      return;
    end

    // Decision deadlines
    if (differ) begin
      pulse = first_rollback(markers[0], markers[2] + 60);
      if (pulse < 0 || pulse > markers[2] + 6)
        fail($sformatf("rollback of interval k+2 (sequence numbers differ) in cycle %0d after the later marker, expected at most 6",
                       pulse - markers[2]));
    end else begin
      commit_pulses(markers[0], markers[2] + 60, pulses);
      if (pulses.size() != 3)
        fail($sformatf("%0d sm_commit pulses for three agreeing empty intervals", pulses.size()));
      else
        for (int i = 0; i < 3; i++) begin
          limit = markers[i] + 6;
          if (i > 0 && pulses[i - 1] + 2 > limit)
            limit = pulses[i - 1] + 2;
          if (pulses[i] > limit)
            fail($sformatf("sm_commit of empty interval k+%0d in cycle %0d after the later marker, expected at most %0d (6, or two after the previous pulse)",
                           i, pulses[i] - markers[i], limit - markers[i]));
        end
    end
  endtask

  // Long interval, then four empty ones in step
  task automatic long_then_empty();
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    int words[$];
    int first [2];
    int later;
    int pulse;

    pick_words(8, -1, words);
    for (int i = 0; i < 18; i++)
      records.push_back(store(words[i % 8], $urandom));
    for (int i = 0; i < 5; i++)
      records.push_back(marker_rec(take_seq(), 1'b0));
    spoiled = records;
    spoiled[$][15:0] = spoiled[$][15:0] ^ 16'h1;
    for (int x = 0; x < 2; x++)
      first[x] = record_log[x].size() + records.size() - 1;
    push_list(0, records);
    push_list(1, spoiled);
    while (record_log[0].size() <= first[0] || record_log[1].size() <= first[1])
      @(posedge clk);
    allow_sixth_cycle();
    wait_rollback_done();
    wait_quiet();

    later = record_log[0][first[0]] > record_log[1][first[1]] ? record_log[0][first[0]] : record_log[1][first[1]];
    pulse = first_rollback(later, later + 60);
    if (pulse < 0 || pulse > later + 6)
      fail($sformatf("rollback of the last of four empty intervals after an interval of 18 stores in cycle %0d after the later marker, expected at most 6",
                     pulse - later));
  endtask

  task automatic test_late_decision();
    configure(0, 0);
    for (int differ = 0; differ < 2; differ++)
      for (int third = 2; third <= 5; third++)
        marker_burst(third, differ[0]);
    long_then_empty();
    long_then_empty();
    check_counters("late decision");
    check_status("late decision");
  endtask

  // Loads behind a store held at the record port
  task automatic held_store_loads(int shape, int words[$]);
    logic [55:0] records[$];
    int targets[$];
    int first;
    int first_load;
    int held;
    string kind;

    records.push_back(store(words[0], $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    if (shape == 0) begin
      records.push_back(frame_rec(7'(5 + $urandom % 100), $urandom));
      kind = "the record behind the first frame record of k+1";
    end else begin
      records.push_back(marker_rec(take_seq(), 1'b0));
      kind = "the first record of k+2";
    end
    records.push_back(store(words[1], $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    targets = '{words[2], words[1], words[0], words[3]};

    first = record_log[0].size();
    first_load = load_log[0].size();
    loads.delete();
    keep_loads = 1'b1;
    push_list(0, records);
    foreach (targets[i])
      push_load(0, targets[i], i == 0 ? 6 : 2);
    push_list(1, records, 100);
    wait_quiet();
    keep_loads = 1'b0;

    // The store is taken behind the held record, or waits at the port until that record
    // moves on. Either way every load is answered in cycle 5.
    held = record_log[0][first + 3];
    if (loads.size() != 4)
      fail($sformatf("%0d of 4 loads recorded", loads.size()));
    foreach (loads[i])
      if (loads[i].answered - loads[i].issued != 5)
        fail($sformatf("core A load of word %0d, issued %0d cycles after a store held as %s, answered in cycle %0d, expected 5",
                       loads[i].address[10:0], loads[i].issued - held, kind, loads[i].answered - loads[i].issued));
    loads.delete();
  endtask

  task automatic test_held_load();
    logic [55:0] records[$];
    int words[$];

    configure(4, 0);

    // Words above 1023, one per bank, with known values
    for (int i = 0; i < 4; i++)
      words.push_back(1024 + 8 * ($urandom % 128) + i);
    wide_interval(records, words, 4, 0);
    push_list(0, records);
    push_list(1, records);
    wait_quiet();

    held_store_loads(0, words);
    held_store_loads(1, words);
    load_words(words);
    check_counters("held load");
  endtask

  // Rollback output low from cycle 2 after the restart marker
  task automatic expect_fall(int handshake, string what);
    if (!pin_rollback[0][handshake + 1])
      fail($sformatf("%s: a_rollback low in cycle 1 after the restart marker", what));
    for (int c = 2; c < 6; c++)
      if (pin_rollback[0][handshake + c]) begin
        fail($sformatf("%s: a_rollback high in cycle %0d after the restart marker, expected low from cycle 2", what, c));
        break;
      end
  endtask

  // One rollback, counted once
  task automatic expect_single_rollback(int start, int last, bit protocol, string what);
    int extra;
    extra = first_rollback(start + 1, last);
    if (extra >= 0)
      fail($sformatf("%s: second rollback in cycle %0d after the first (sm_mismatch %0d, sm_protocol %0d), which no core caused",
                     what, extra - start, pin_mismatch[extra], pin_protocol[extra]));
    expect_count(REG_MISMATCH, "MISMATCH_COUNT", 1, what);
    expect_count(REG_PROTOCOL, "PROTOCOL_COUNT", protocol, what);
    expect_count(REG_ROLLBACK, "ROLLBACK_COUNT", 1, what);
    expect_retry_count(1, what);
  endtask

  // Restart marker in the first rollback cycle, behind a held frame record
  task automatic restart_behind_frame();
    logic [15:0] seq;
    int first;
    int start;
    int handshake;

    fresh_counts();
    seq = take_seq();
    first = record_log[0].size();
    push_record(0, store(1, 32'h1));
    push_record(0, marker_rec(seq, 1'b0));
    push_record(0, frame_rec(7'd9, $urandom));
    push_record(1, store(1, 32'h2), 12);
    push_record(1, marker_rec(seq, 1'b0));
    while (!pin_state[0])
      @(posedge clk);

    // A core whose output is still high in cycle 2 after its restart marker sends another one.
    push_record(0, marker_rec(16'h0, 1'b1), 1, 4);
    ticks(40);
    drop_records(0);
    wait_rollback_end();
    wait_quiet();

    // The marker is taken in the first cycle of the rollback, or waits at the port while the
    // frame record is held. The output falls in cycle 2 after its own handshake.
    start = first_rollback(record_log[0][first], record_log[0][first] + 40);
    handshake = record_log[0][first + 3];
    if (start < 0 || handshake < start) begin
      fail($sformatf("restart marker behind the frame record taken in cycle %0d of the rollback", handshake - start));
      return;
    end
    expect_fall(handshake, "restart marker in the first cycle of the rollback behind a held frame record");
    expect_single_rollback(start, start + 40, 1'b0, "restart behind a held frame record");
  endtask

  // Restart marker behind a dropped store that waits for a lookup
  // The load reads the word of a store of the decided interval k that waits aside for a
  // buffer entry, so it waits for that store.
  task automatic restart_behind_lookup();
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    int words[$];
    int first;
    int first_load;
    int start;
    int handshake;

    fresh_counts();
    pick_words(COAL_DEPTH + 2, -1, words);
    for (int i = 0; i < COAL_DEPTH; i++)
      records.push_back(store(words[i], $urandom));
    records.push_back(store(words[COAL_DEPTH], $urandom));
    for (int i = 0; i < COAL_DEPTH; i++)
      records.push_back(store(words[i], $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    records.push_back(id_rec(32'h1));
    records.push_back(marker_rec(take_seq(), 1'b0));
    spoiled = records;
    spoiled[$ - 1] = id_rec(32'h2);
    auto_restart[0] = 1'b0;
    push_list(0, records);
    push_list(1, spoiled);
    while (!pin_state[0])
      @(posedge clk);

    first = record_log[0].size();
    first_load = load_log[0].size();
    push_load(0, words[COAL_DEPTH]);
    push_record(0, store(words[COAL_DEPTH + 1], $urandom));
    push_record(0, marker_rec(16'h0, 1'b1));
    push_record(0, marker_rec(16'h0, 1'b1), 1, 4);
    ticks(COAL_DEPTH + 60);
    drop_records(0);
    auto_restart[0] = 1'b1;
    if (pin_state[0] || in_rollback[0])
      push_record(0, marker_rec(16'h0, 1'b1));
    wait_rollback_end();
    wait_quiet();

    start = first_rollback(record_log[0][first] - 2, record_log[0][first]);
    handshake = record_log[0][first + 1];
    if (start < 0 || load_log[0][first_load] != start + 1 || record_log[0][first] != start + 1 || handshake != start + 2) begin
      fail("load, dropped store and restart marker not accepted in cycles 1, 1 and 2 of the rollback");
      return;
    end
    expect_fall(handshake, "restart marker behind a dropped store waiting for a load's lookup");
    expect_single_rollback(start, start + COAL_DEPTH + 60, 1'b0, "restart behind a lookup");
  endtask

  // Restart marker outside a rollback, `early` cycles before one
  // The marker waits behind a held frame record and is checked only in the rollback, so it
  // does not count. The model rules such an error open, so it is told to ignore the marker,
  // and sm_protocol may come with sm_mismatch or not.
  task automatic restart_before_rollback(int early);
    logic [15:0] seq;
    int first;
    int start;
    int handshake;
    int leave;
    int waited;
    bit protocol;

    fresh_counts();
    seq = take_seq();
    first = record_log[0].size();
    push_record(0, store(2, 32'h1));
    push_record(0, marker_rec(seq, 1'b0));
    push_record(0, frame_rec(7'd9, $urandom));
    push_record(0, marker_rec(16'h0, 1'b1), 13 - early);
    push_record(1, store(2, 32'h2), 10);
    push_record(1, marker_rec(seq, 1'b0));
    while (record_log[0].size() < first + 3)
      @(posedge clk);
    dropping[0] = 1'b1;

    waited = 0;
    do begin
      @(posedge clk);
      #0.1;
      waited++;
    end while (!sm_mismatch && !sm_protocol && waited < 100);
    protocol = sm_protocol;
    if (sm_mismatch && sm_protocol) begin
      protocol_pulse_at = cycle;
      count_protocol++;
    end
    @(posedge clk);
    push_record(0, marker_rec(16'h0, 1'b1), 1, 4);
    ticks(40);
    drop_records(0);
    wait_rollback_end();
    wait_quiet();

    start = first_rollback(record_log[0][first], record_log[0][first] + 40);
    handshake = record_log[0][first + 3];
    if (start < 0) begin
      fail("no rollback after the restart marker sent outside a rollback");
      return;
    end

    // A marker that waited at the port behind the held frame record until the rollback is
    // taken in the rollback, and leaves it.
    if (handshake >= start) begin
      expect_fall(handshake, $sformatf("restart marker sent %0d cycles before a rollback and taken in it", early));
      expect_single_rollback(start, start + 40, protocol, $sformatf("restart marker sent in cycle -%0d of a rollback", early));
      return;
    end
    if (start - handshake != early) begin
      fail($sformatf("rollback in cycle %0d after the restart marker sent outside a rollback, planned %0d", start - handshake, early));
      return;
    end
    if (record_log[0].size() < first + 5) begin
      fail("core A's restart marker of the rollback not accepted");
      return;
    end
    leave = record_log[0][first + 4];
    for (int c = start; c < leave + 2; c++)
      if (!pin_rollback[0][c]) begin
        fail($sformatf("a_rollback low in cycle %0d of a rollback, before cycle 2 after core A's restart marker of cycle %0d; the one sent in cycle -%0d must not count",
                       c - start, leave - start, early));
        break;
      end
    expect_fall(leave, $sformatf("restart marker of a rollback that began in cycle %0d after one sent outside a rollback", early));
    expect_single_rollback(start, start + 40, protocol, $sformatf("restart marker in cycle -%0d of a rollback", early));
  endtask

  task automatic test_late_restart();
    int errors_before;

    configure(0, 0);
    errors_before = errors;
    restart_behind_frame();
    start_clean(errors_before, 0);
    restart_behind_lookup();
    start_clean(errors_before, 0);
    for (int early = 1; early <= 3; early++) begin
      restart_before_rollback(early);
      start_clean(errors_before, 0);
    end
    check_counters("late restart");
    check_status("late restart");
  endtask

  // Protocol error checked in cycle `check` after the markers of a mismatch
  task automatic error_beside_mismatch(int check);
    logic [15:0] seq;
    int w;
    int first;
    int other;
    int marker;
    int start;
    string what;

    fresh_counts();
    w = $urandom % WORDS;
    seq = take_seq();
    first = record_log[0].size();
    other = record_log[1].size();
    push_record(0, store(w, 32'h1));
    push_record(0, marker_rec(seq, 1'b0));
    push_record(0, store_rec(4'hF, {region ^ 7'h09, 11'(w)}, 32'h3), check - 2);
    push_record(1, store(w, 32'h2));
    push_record(1, marker_rec(seq, 1'b0));
    wait_rollback_done();
    wait_quiet();

    what = $sformatf("protocol error checked in cycle %0d after the markers of a mismatching interval", check);
    marker = record_log[0][first + 1];
    if (record_log[1][other + 1] != marker || record_log[0][first + 2] != marker + check - 1) begin
      fail($sformatf("%s: records not accepted as planned", what));
      return;
    end
    start = first_rollback(marker, marker + 40);
    if (start < 0) begin
      fail($sformatf("%s: no rollback", what));
      return;
    end
    if (start != marker + 5 || !pin_mismatch[start] || !pin_protocol[start])
      fail($sformatf("%s: rollback in cycle %0d with sm_mismatch %0d and sm_protocol %0d, expected cycle 5 with both high",
                     what, start - marker, pin_mismatch[start], pin_protocol[start]));
    expect_single_rollback(start, start + 40, 1'b1, what);
  endtask

  task automatic test_error_cycle4();
    int errors_before;

    configure(0, 0);
    errors_before = errors;
    for (int check = 2; check <= 4; check++) begin
      error_beside_mismatch(check);
      start_clean(errors_before, 0);
    end
    check_counters("error in cycle 4");
    check_status("error in cycle 4");
  endtask

  // Protocol error while core B's marker of k waits behind its first frame record of k
  task automatic error_behind_hold_case(bit differ, int late);
    logic [15:0] seq_before;
    logic [15:0] seq;
    logic [31:0] value;
    int w;
    int first [2];
    int base;
    int start;
    int pulses[$];
    string what;

    fresh_counts();
    w = $urandom % WORDS;
    value = $urandom;
    seq_before = take_seq();
    seq = take_seq();
    for (int x = 0; x < 2; x++)
      first[x] = record_log[x].size();
    push_record(1, store(w, value));
    push_record(1, marker_rec(seq_before, 1'b0));
    push_record(1, frame_rec(7'(2 + $urandom % 100), $urandom));
    push_record(1, marker_rec(seq, 1'b0));
    push_record(0, store(w, value));
    push_record(0, marker_rec(seq_before, 1'b0), 5);
    push_record(0, marker_rec(seq ^ 16'(differ), 1'b0));
    push_record(0, store_rec(4'hF, {region ^ 7'h30, 11'(w)}, 32'h5), late);
    wait_rollback_done();
    ticks(40);

    what = $sformatf("store outside the region in cycle %0d while core B's marker of k waits behind its frame record", 7 + late);
    if (differ)
      what = {what, ", sequence numbers of k differ"};
    // Core B's marker of k is taken behind its held frame record, or waits at the port until
    // that record moves on. Interval k is decided only when both its markers were taken
    // before the erroneous store is checked, in the cycle after its handshake.
    base = record_log[1][first[1] + 1];
    if (record_log[0][first[0]] != base - 1 || record_log[1][first[1] + 2] != base + 1 ||
        record_log[0][first[0] + 1] != base + 5 || record_log[0][first[0] + 2] != base + 6 ||
        record_log[0][first[0] + 3] != base + 7 + late) begin
      fail($sformatf("%s: records not accepted as planned", what));
      return;
    end
    start = first_rollback(base, base + 60);
    if (start < 0) begin
      fail($sformatf("%s: no rollback", what));
      return;
    end
    commit_pulses(base, start, pulses);
    if (record_log[1][first[1] + 3] > record_log[0][first[0] + 3]) begin
      if (pulses.size() != 1)
        fail($sformatf("%s, B's marker taken after the check: %0d sm_commit pulses up to the rollback, expected 1 (k-1)",
                       what, pulses.size()));
      if (pin_mismatch[start] || !pin_protocol[start])
        fail($sformatf("%s, B's marker taken after the check: rollback with sm_mismatch %0d and sm_protocol %0d, expected sm_protocol alone",
                       what, pin_mismatch[start], pin_protocol[start]));
      reg_read(REG_LAST_SEQ, value);
      if (value[15:0] != seq_before)
        fail($sformatf("%s: LAST_SEQ %04x, expected %04x", what, value[15:0], seq_before));
      expect_count(REG_COMMIT, "COMMIT_COUNT", 1, what);
      expect_count(REG_MISMATCH, "MISMATCH_COUNT", 0, what);
      expect_count(REG_PROTOCOL, "PROTOCOL_COUNT", 1, what);
      expect_count(REG_ROLLBACK, "ROLLBACK_COUNT", 1, what);
      return;
    end
    if (differ) begin
      if (!pin_mismatch[start] || !pin_protocol[start])
        fail($sformatf("%s: rollback in cycle %0d with sm_mismatch %0d and sm_protocol %0d, expected interval k decided with both high",
                       what, start - base, pin_mismatch[start], pin_protocol[start]));
    end else begin
      if (pulses.size() != 2)
        fail($sformatf("%s: %0d sm_commit pulses up to the rollback, expected 2 (k-1 and k)", what, pulses.size()));
      if (pin_mismatch[start] || !pin_protocol[start])
        fail($sformatf("%s: rollback in cycle %0d with sm_mismatch %0d and sm_protocol %0d, expected sm_protocol alone",
                       what, start - base, pin_mismatch[start], pin_protocol[start]));
    end
    reg_read(REG_LAST_SEQ, value);
    if (value[15:0] != (differ ? seq_before : seq))
      fail($sformatf("%s: LAST_SEQ %04x, expected %04x", what, value[15:0], differ ? seq_before : seq));
    expect_count(REG_COMMIT, "COMMIT_COUNT", differ ? 1 : 2, what);
    expect_count(REG_MISMATCH, "MISMATCH_COUNT", differ ? 1 : 0, what);
    expect_count(REG_PROTOCOL, "PROTOCOL_COUNT", 1, what);
    expect_count(REG_ROLLBACK, "ROLLBACK_COUNT", 1, what);
  endtask

  task automatic test_error_behind_hold();
    int errors_before;

    configure(2, 0);
    errors_before = errors;
    for (int differ = 0; differ < 2; differ++)
      for (int late = 0; late < 2; late++) begin
        error_behind_hold_case(differ[0], late);
        if (errors == errors_before)
          wait_quiet();
        start_clean(errors_before, 2);
      end
    check_counters("error behind a hold");
    check_status("error behind a hold");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "late_decision") begin
      test_late_decision();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "held_load") begin
      test_held_load();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "late_restart") begin
      test_late_restart();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "error_cycle4") begin
      test_error_cycle4();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "error_behind_hold") begin
      test_error_behind_hold();
      test_finished = 1'b1;
    end
  end


  // ------------------------------------------------------------------
  // PORT TESTS
  // ------------------------------------------------------------------

  // Cycle `target` has begun and its falling edge, where the drivers act, is still ahead.
  task automatic reach_cycle(int target);
    while (cycle < target) begin
      @(posedge clk);
      #(clk_period_ns / 8.0);
    end
  endtask

  task automatic expect_cycle(string what, int got, int planned);
    if (got != planned)
      fail($sformatf("%s accepted in cycle %0d, planned %0d", what, got, planned));
  endtask

  function automatic string word_name(int index);
    return $sformatf("W%0d", index + 1);
  endfunction

  // Core B closes interval k in step with core A and opens k+1 with a frame record, which is
  // held until k is decided. `plan_records` and `plan_loads` give one letter for each cycle
  // from cycle 1 after B's marker of k: f frame record, s byte 0 of W1, S all of W1, t bytes 1
  // and 2 of W2, x a store outside the region, and loads a, b and c of W2, W1 and W3. Records
  // that the port does not take behind the held frame record wait there, so the answer of
  // each load follows from the handshakes that did happen.
  task automatic lost_load_case(string form, string plan_records, string plan_loads, int words[$]);
    logic [55:0] records[$];
    logic [31:0] seen [5];
    logic [31:0] expect_data;
    int          expect_word[$];
    logic [55:0] later_stores[$];         // B's stores after its marker of k, before the illegal one
    int          later_index[$];
    int          pushed;
    int          planned_loads[$];
    int          first_record;
    int          first_load;
    int          start;
    int          error_at;
    int          waited;
    bit          protocol_seen;
    bit          erred;
    bit          broken;

    // Known TCM words, then interval k of both cores
    records.delete();
    foreach (words[i]) begin
      seen[i] = 32'h1111_1111 * (i + 1);
      records.push_back(store(words[i], seen[i]));
    end
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records);
    wait_quiet();

    records.delete();
    records.push_back(store(words[1], 32'hA2A2_A2A2));
    records.push_back(store(words[3], 32'hA4A4_A4A4, 4'b1100));
    records.push_back(store(words[0], 32'hA1A1_A1A1));
    records.push_back(store(words[4], 32'hA5A5_A5A5));
    foreach (records[i])
      foreach (words[j])
        if (records[i][42:32] == words[j][10:0])
          seen[j] = merge_bytes(seen[j], records[i][31:0], records[i][53:50]);
    records.push_back(marker_rec(take_seq(), 1'b0));

    start = cycle + 8;
    reach_cycle(start - 4);
    first_record = record_log[1].size() + 4;
    first_load = load_log[1].size();
    push_list(0, records);
    push_list(1, records);
    pushed = 0;
    keep_loads = 1'b1;
    loads.delete();
    erred = 1'b0;
    error_at = -1;

    // A load is ordered ahead of a store of its own cycle.
    for (int i = 0; i < plan_records.len() || i < plan_loads.len(); i++) begin
      byte record_letter;
      byte load_letter;
      record_letter = i < plan_records.len() ? plan_records[i] : ".";
      load_letter = i < plan_loads.len() ? plan_loads[i] : ".";
      reach_cycle(start + 1 + i);
      if (load_letter != ".") begin
        int w;
        w = load_letter == "a" ? 1 : load_letter == "b" ? 0 : 2;
        push_load(1, words[w]);
        planned_loads.push_back(start + 1 + i);
        expect_word.push_back(w);
      end
      if (record_letter != ".") begin
        logic [55:0] record;
        case (record_letter)
          "f":     record = frame_rec(7'd5, 32'hF5F5_F5F5);
          "s":     record = store(words[0], 32'h0000_00B1, 4'b0001);
          "S":     record = store(words[0], 32'hB1B1_B1B1);
          "t":     record = store(words[1], 32'h00B2_B200, 4'b0110);
          default: record = store_rec(4'hF, {region ^ 7'h11, 11'd3}, 32'h3);
        endcase
        // Stores after the illegal one are dropped with their interval.
        pushed++;
        if (record_letter == "x") begin
          erred = 1'b1;
          error_at = i + 1;
        end else if (!erred && record[55:54] == REC_STORE) begin
          later_stores.push_back(record);
          later_index.push_back(first_record + pushed);
        end
        push_record(1, record);
      end
    end

    // Every load answered, the protocol rollback, and both cores out of it again
    protocol_seen = 1'b0;
    waited = 0;
    while ((in_flight[1].size() > 0 || !protocol_seen || record_queue[1].size() > 0 || rollback[0] || rollback[1]) &&
           waited < 400) begin
      @(posedge clk);
      #(clk_period_ns / 8.0);
      if (sm_protocol && rollback[0] && rollback[1])
        protocol_seen = 1'b1;
      waited++;
    end
    keep_loads = 1'b0;

    // Each load sees the TCM word under every store of core B taken before it
    broken = 1'b0;
    foreach (expect_word[i]) begin
      LoadItem item;
      int handshake;
      item = i < loads.size() ? loads[i] : null;
      if (item == null || item.answered < 0) begin
        fail($sformatf("%s: core B load of %s in cycle %0d never answered (400 cycles), expected every load answered in request order",
                       form, word_name(expect_word[i]), planned_loads[i] - start));
        broken = 1'b1;
        continue;
      end
      handshake = load_log[1][first_load + i];
      expect_data = seen[expect_word[i]];
      foreach (later_stores[r])
        if (later_index[r] < record_log[1].size() && record_log[1][later_index[r]] < handshake &&
            later_stores[r][42:32] == words[expect_word[i]][10:0])
          expect_data = merge_bytes(expect_data, later_stores[r][31:0], later_stores[r][53:50]);
      if (item.got_data != expect_data)
        fail($sformatf("%s: core B load of %s in cycle %0d answered with %08x, expected %08x, the TCM word under the core's older stores",
                       form, word_name(expect_word[i]), handshake - start, item.got_data, expect_data));
    end
    if (!protocol_seen) begin
      fail($sformatf("%s: no protocol rollback for the store outside the region in cycle %0d", form, error_at));
      broken = 1'b1;
    end
    if (record_queue[1].size() > 0 || rollback[1]) begin
      fail($sformatf("%s: core B did not restart within 400 cycles (rec_ready %0d, b_rollback %0d), expected its restart marker accepted",
                     form, rec_ready[1], rollback[1]));
      broken = 1'b1;
    end

    if (broken) begin
      clk_reset(4);
      ticks(6);
      configure(2, 0);
      return;
    end

    // Both cores go on after the restart
    single_store_interval(words[2], 32'hC3C3_C3C3);
    wait_quiet();
    load_words(words);
  endtask

  // Protocol-error stores that skip an older load's buffer lookup
  task automatic test_lost_load();
    int words[$];
    int one[$];

    configure(2, 0);
    restart_gap_min = 12;
    restart_gap_max = 12;
    for (int bank = 1; bank <= 5; bank++) begin
      pick_words(1, bank, one);
      words.push_back(one[0]);
    end

    // The illegal store and the second of two loads of W3 and W1 meet in cycle 10.
    lost_load_case("load beside the illegal store", "fs....St.x", "..ab....cb", words);

    // The illegal store leaves the first stage while the loads of cycles 3 and 4 still owe
    // their lookup, and a load and two stores follow it.
    lost_load_case("illegal store behind waiting loads", "fs....x.tt", "..ab....c.", words);

    restart_gap_min = 0;
    restart_gap_max = 0;
    check_counters("lost load");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "lost_load") begin
      test_lost_load();
      test_finished = 1'b1;
    end
  end

  // One interval over the buffer depth, the same records in the same cycles from both cores:
  // stores to new words in cycles 0 to COAL_DEPTH, so the last one waits aside, a load of
  // that word in COAL_DEPTH + 2, a store to the first word in COAL_DEPTH + 3, then the marker.
  // The second store waits for the load and the load for the store waiting aside.
  task automatic stuck_load_round(int words[$], bit hold_due, output bit broken, input bit [1:0] loaded = 2'b11);
    int          start;
    int          first [2];
    int          first_load [2];
    int          waited;
    bit          protocol_seen;
    logic [15:0] seq;

    seq = take_seq();
    start = cycle + 4;
    reach_cycle(start);
    for (int x = 0; x < 2; x++) begin
      first[x] = record_log[x].size();
      first_load[x] = load_log[x].size();
      foreach (words[i])
        push_record(x, store(words[i], 32'h5100_0000 | 32'(i)));
      // Flag 1 names the store that the model takes as the erroneous record, as for the
      // interval over the depth in the limits test. Without the load it merges and goes on.
      push_record(x, store(words[0], 32'h5200_0000), 2, loaded[x] ? 1 : 0);
      push_record(x, marker_rec(seq, 1'b0));
    end
    reach_cycle(start + COAL_DEPTH + 2);
    for (int x = 0; x < 2; x++)
      if (loaded[x])
        push_load(x, words[COAL_DEPTH]);

    // The protocol error at the pins, both loads answered, and both cores out of the rollback
    // unless the retry hold is due
    protocol_seen = 1'b0;
    waited = 0;
    while (waited < 300 && (!protocol_seen || in_flight[0].size() > 0 || in_flight[1].size() > 0 ||
                            (!hold_due && (rollback[0] || rollback[1])))) begin
      @(posedge clk);
      #(clk_period_ns / 8.0);
      if (sm_protocol && rollback[0] && rollback[1])
        protocol_seen = 1'b1;
      waited++;
    end

    for (int x = 0; x < 2; x++) begin
      if (record_log[x].size() > first[x] + COAL_DEPTH + 1) begin
        expect_cycle($sformatf("core %s store to a new word at a full buffer", core_name(x)),
                     record_log[x][first[x] + COAL_DEPTH] - start, COAL_DEPTH);
        expect_cycle($sformatf("core %s store behind the load", core_name(x)),
                     record_log[x][first[x] + COAL_DEPTH + 1] - start, COAL_DEPTH + 3);
      end
      if (load_log[x].size() > first_load[x])
        expect_cycle($sformatf("core %s load", core_name(x)), load_log[x][first_load[x]] - start, COAL_DEPTH + 2);
    end

    broken = 1'b0;
    if (!protocol_seen) begin
      fail($sformatf("no protocol error within 300 cycles of an interval of %0d words whose store in cycle %0d waits for a load of the store waiting aside, expected sm_protocol and a rollback of both cores",
                     COAL_DEPTH + 1, COAL_DEPTH + 3));
      broken = 1'b1;
    end
    for (int x = 0; x < 2; x++)
      if (in_flight[x].size() > 0) begin
        fail($sformatf("core %s load of cycle %0d not answered within 300 cycles, expected every load answered",
                       core_name(x), COAL_DEPTH + 2));
        broken = 1'b1;
      end
    if (!hold_due && (rollback[0] || rollback[1])) begin
      fail("cores still in the protocol rollback 300 cycles after the interval");
      broken = 1'b1;
    end
  endtask

  // An interval over the buffer depth that deadlocks through a load is a protocol error, and
  // sent again it reaches the retry hold.
  task automatic test_stuck_load();
    int words[$];
    bit broken;

    configure(0, 2);
    restart_gap_min = 12;
    restart_gap_max = 12;
    pick_words(COAL_DEPTH + 1, -1, words);

    stuck_load_round(words, 1'b0, broken);
    if (!broken) begin
      stuck_load_round(words, 1'b1, broken);
      ticks(20);
      if (!hold_retry)
        fail("no retry hold after the second protocol error with RETRY_LIMIT 2");
      check_status("retry hold");
      check_counters("retry hold");
    end

    // The load on one core only, so that each lane must find the deadlock by itself
    for (int x = 0; x < 2; x++) begin
      clk_reset(4);
      ticks(6);
      configure(0, 0);
      stuck_load_round(words, 1'b0, broken, 2'(1 << x));
      wait_quiet();
    end

    // The words commit after the reset.
    clk_reset(4);
    ticks(6);
    configure(0, 0);
    single_store_interval(words[COAL_DEPTH], 32'h5300_0000);
    wait_quiet();
    load_words(words);
    restart_gap_min = 0;
    restart_gap_max = 0;
    check_counters("stuck load");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "stuck_load") begin
      test_stuck_load();
      test_finished = 1'b1;
    end
  end

  // Verified frame words of both cores over rst_n. Two intervals write every word and a third
  // rewrites about half of them, so each half of the frame memory holds verified copies.
  task automatic test_reset_frame();
    logic [55:0] records[$];
    logic [31:0] verified [2][128];
    int          order[$];
    int          wrong [2];
    int          shown;
    logic [15:0] seq;

    configure(0);
    for (int k = 0; k < 3; k++) begin
      order.delete();
      for (int i = 0; i < 128; i++)
        if (k < 2 || $urandom % 2)
          order.push_back(i);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom % (i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      seq = take_seq();
      for (int x = 0; x < 2; x++) begin
        records.delete();
        foreach (order[i]) begin
          logic [31:0] value;
          value = {x == 0 ? 4'hA : 4'hB, 4'(k), 8'(order[i]), 16'($urandom)};
          verified[x][order[i]] = value;
          records.push_back(frame_rec(7'(order[i]), value));
        end
        records.push_back(marker_rec(seq, 1'b0));
        push_list(x, records);
      end
    end
    wait_quiet();

    // Before the reset the model checks every word.
    for (int i = 0; i < 128; i++) begin
      push_frame_load(0, i);
      push_frame_load(1, 127 - i);
    end
    wait_quiet();

    clk_reset(4);
    ticks(6);

    keep_loads = 1'b1;
    loads.delete();
    for (int i = 0; i < 128; i++) begin
      push_frame_load(0, i);
      push_frame_load(1, 127 - i);
    end
    wait_quiet();
    keep_loads = 1'b0;

    wrong = '{0, 0};
    shown = 0;
    foreach (loads[i]) begin
      LoadItem item;
      int index;
      item = loads[i];
      index = item.address[6:0];
      if (item.got_data != verified[item.core][index]) begin
        wrong[item.core]++;
        if (shown < 4)
          fail($sformatf("core %s frame load of word %0d after rst_n returned %08x, expected %08x, its last verified value",
                         core_name(item.core), index, item.got_data, verified[item.core][index]));
        shown++;
      end
    end
    if (loads.size() != 256)
      fail($sformatf("%0d of 256 frame loads answered after rst_n", loads.size()));
    if (wrong[0] + wrong[1] > 0)
      fail($sformatf("frame loads after rst_n: %0d of 128 of core A and %0d of 128 of core B differ from the last verified value",
                     wrong[0], wrong[1]));

    // A frame word written after the reset is verified as usual.
    records.delete();
    records.push_back(frame_rec(7'd9, 32'h0F0F_0009));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
    push_frame_load(0, 9);
    push_frame_load(1, 9);
    wait_quiet();
    check_counters("reset frame");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "reset_frame") begin
      test_reset_frame();
      test_finished = 1'b1;
    end
  end

  // TCM BANK INPUTS
  // The bench does not reach into the design. The bank inputs are watched by
  // lsc_tcm_pin_watch, which the port runs bind into the TCM and which reports through the
  // package. Without it the watch is off and the reset test fails.

  // rst_n falls `percent` of a period after a rising edge, with the current write noted.
  task automatic reset_in_cycle(int percent, output bit writing, output int address);
    @(posedge clk);
    #(clk_period_ns * percent / 100.0);
    writing = tcm_watch.commit_write;
    address = tcm_watch.commit_address;
    rst_n = 1'b0;
    reset_start = cycle;
    in_reset = 1'b1;
    if (trace_on)
      $display("TRACE X %0d", cycle);
    model_reset();
    repeat (4) @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    reset_release = cycle;
    in_reset = 1'b0;
  endtask

  // rst_n during a commit write at three points of the cycle. The TCM inputs must hold until
  // the next edge. The commit engine takes the reset two edges later, so the two words after
  // the interrupted one may still be written, with their agreed values, and no other word
  // may change.
  task automatic test_reset_commit();
    int          percents[3] = '{10, 50, 90};
    int          words[$];
    logic [31:0] old_value [40];
    logic [31:0] new_value [24];
    logic [55:0] records[$];

    configure(0);
    pick_words(40, -1, words);
    if (!tcm_watch.bound) begin
      fail("the TCM bank inputs are not watched (lsc_tcm_pin_watch is not bound)");
      return;
    end
    tcm_watch.on = 1'b1;
    foreach (percents[p]) begin
      int marker_index;
      int marker_cycle;
      int address;
      int interrupted;
      bit writing;

      // Known content of every word
      tcm_watch.changes = 0;
      records.delete();
      foreach (words[i]) begin
        old_value[i] = $urandom;
        records.push_back(store(words[i], old_value[i]));
      end
      records.push_back(marker_rec(take_seq(), 1'b0));
      push_list(0, records);
      push_list(1, records);
      wait_quiet();

      // An interval of 24 full words, with rst_n during its 9th, 13th or 17th write
      records.delete();
      for (int i = 0; i < 24; i++) begin
        new_value[i] = $urandom;
        records.push_back(store(words[i], new_value[i]));
      end
      records.push_back(marker_rec(take_seq(), 1'b0));
      marker_index = record_log[1].size() + 24;
      push_list(0, records);
      push_list(1, records);
      while (record_log[1].size() <= marker_index)
        @(posedge clk);
      marker_cycle = record_log[1][marker_index];
      reach_cycle(marker_cycle + 12 + 4 * p);
      reset_in_cycle(percents[p], writing, address);
      interrupted = -1;
      for (int i = 0; i < 24; i++)
        if (words[i] == address)
          interrupted = i;
      if (!writing || interrupted < 0)
        fail($sformatf("rst_n at %0d%% of the cycle fell outside a commit write of the interval (write %0d, word %03x)",
                       percents[p], writing, address));
      ticks(6);
      if (tcm_watch.changes > 0)
        fail($sformatf("rst_n at %0d%% of the cycle during the commit write of word %03x: TCM bank %0d inputs changed %0.3f ns after the rising clk edge (%0d changes in all), expected every bank input to change only at a rising clk edge",
                       percents[p], address, tcm_watch.first_bank, tcm_watch.first_delay, tcm_watch.changes));

      // Words written before the reset hold the new value, the word of the interrupted write
      // and the two after it either value, and every other word its old one.
      keep_loads = 1'b1;
      loads.delete();
      foreach (words[i]) begin
        push_load(0, words[i]);
        push_load(1, words[i]);
      end
      wait_quiet();
      keep_loads = 1'b0;
      foreach (loads[j]) begin
        int i;
        logic [31:0] got;
        i = 0;
        foreach (words[w])
          if (words[w] == loads[j].address[10:0])
            i = w;
        got = loads[j].got_data;
        if (i < interrupted && got != new_value[i])
          fail($sformatf("rst_n at %0d%%: core %s load of word %03x returned %08x, expected %08x, written before the reset",
                         percents[p], core_name(loads[j].core), words[i], got, new_value[i]));
        else if (i >= interrupted && i <= interrupted + 2 && got != old_value[i] && got != new_value[i])
          fail($sformatf("rst_n at %0d%%: core %s load of word %03x of the interrupted write returned %08x, expected %08x or %08x",
                         percents[p], core_name(loads[j].core), words[i], got, old_value[i], new_value[i]));
        else if (i > interrupted + 2 && got != old_value[i])
          fail($sformatf("rst_n at %0d%%: core %s load of word %03x, not written before the reset, returned %08x, expected %08x",
                         percents[p], core_name(loads[j].core), words[i], got, old_value[i]));
      end
      if (loads.size() != 2 * words.size())
        fail($sformatf("rst_n at %0d%%: %0d of %0d loads answered", percents[p], loads.size(), 2 * words.size()));
      configure(0);
    end
    tcm_watch.on = 1'b0;
    check_counters("reset commit");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "reset_commit") begin
      test_reset_commit();
      test_finished = 1'b1;
    end
  end

  // Both cores in step at one record per cycle: a long interval followed by three short ones,
  // twenty times over. Buffer and log stay nearly empty, so neither port may stall.
  task automatic test_short_intervals();
    logic [55:0] records[$];
    int          words[$];
    int          first [2];
    int          long_marker[$];
    int          sent;

    configure(0);
    pick_words(20, -1, words);
    records.delete();
    for (int group = 0; group < 20; group++) begin
      for (int i = 0; i < 18; i++)
        records.push_back(store(words[i % 8], $urandom));
      long_marker.push_back(records.size());
      records.push_back(marker_rec(take_seq(), 1'b0));
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 5; i++)
          records.push_back(i % 2 ? id_rec($urandom) : store(words[8 + (4 * k + i) % 12], $urandom));
        records.push_back(marker_rec(take_seq(), 1'b0));
      end
    end
    sent = records.size();
    for (int x = 0; x < 2; x++) begin
      first[x] = record_log[x].size();
      push_list(x, records);
    end
    wait_quiet();

    for (int x = 0; x < 2; x++) begin
      int from;
      int to;
      int low;
      int first_low;
      from = record_log[x][first[x]];
      to = record_log[x][first[x] + sent - 1];
      low = 0;
      first_low = -1;
      for (int t = from; t <= to; t++)
        if (rec_stall[x][t]) begin
          if (first_low < 0)
            first_low = t;
          low++;
        end
      if (low > 0) begin
        int group;
        int marker;
        group = 0;
        for (int g = 0; g < 20; g++)
          if (record_log[x][first[x] + long_marker[g]] < first_low)
            group = g;
        marker = record_log[x][first[x] + long_marker[group]];
        fail($sformatf("core %s rec_ready low in %0d of the %0d cycles of %0d records, first in cycle %0d after the marker of the long interval of group %0d, expected no stall",
                       core_name(x), low, to - from + 1, sent, first_low - marker, group));
      end
    end
    if (record_log[0][first[0] + sent - 1] != record_log[1][first[1] + sent - 1])
      fail("the two cores did not stay in step");
    load_words(words);
    check_counters("short intervals");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "short_intervals") begin
      test_short_intervals();
      test_finished = 1'b1;
    end
  end

  // Both cores in step at one record per cycle, each also sending a load every cycle. Six
  // intervals, each begun with the buffer empty: COAL_DEPTH full-word stores to distinct
  // words, then 8 to 24 records that are full-word stores to those words (about one in
  // seven a block ID instead), then the marker. After the COAL_DEPTH-th store no entry is
  // free, but each later store merges into an entry of its own interval, so neither port
  // may stall.
  task automatic test_merge_rate();
    logic [55:0] records[$];
    int          words[$];
    int          others[$];
    int          first [2];
    int          sent;
    int          extra;

    configure(0);
    for (int interval = 0; interval < 6; interval++) begin
      pick_words(COAL_DEPTH, -1, words);
      pick_words(16, -1, others);
      records.delete();
      foreach (words[i])
        records.push_back(store(words[i], $urandom));
      extra = 8 + $urandom % 17;
      for (int i = 0; i < extra; i++)
        records.push_back(($urandom % 7 == 0) ? id_rec($urandom) : store(words[$urandom % COAL_DEPTH], $urandom));
      records.push_back(marker_rec(take_seq(), 1'b0));
      sent = records.size();
      for (int x = 0; x < 2; x++) begin
        first[x] = record_log[x].size();
        for (int i = 0; i < sent + 16; i++)
          push_load(x, (i % 2) ? words[$urandom % COAL_DEPTH] : others[$urandom % 16]);
        push_list(x, records);
      end
      wait_quiet();

      for (int x = 0; x < 2; x++) begin
        int from;
        int to;
        int low;
        int first_low;
        if (record_log[x].size() < first[x] + sent) begin
          fail($sformatf("merge rate interval %0d: core %s took %0d of %0d records",
                         interval, core_name(x), record_log[x].size() - first[x], sent));
          continue;
        end
        from = record_log[x][first[x]];
        to = record_log[x][first[x] + sent - 1];
        low = 0;
        first_low = -1;
        for (int t = from; t <= to; t++)
          if (rec_stall[x][t]) begin
            if (first_low < 0)
              first_low = t;
            low++;
          end
        if (low > 0 || to - from + 1 != sent)
          fail($sformatf("merge rate interval %0d (%0d words, %0d more records and the marker): core %s took its %0d records in %0d cycles with rec_ready low in %0d, first in cycle %0d after its first record, expected one record per cycle",
                         interval, COAL_DEPTH, extra, core_name(x), sent, to - from + 1, low, first_low - from));
      end
      if (record_log[0].size() >= first[0] + sent && record_log[1].size() >= first[1] + sent &&
          record_log[0][first[0]] != record_log[1][first[1]])
        fail($sformatf("merge rate interval %0d: the two cores did not start in step", interval));
      load_words(words);
    end
    check_counters("merge rate");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "merge_rate") begin
      test_merge_rate();
      test_finished = 1'b1;
    end
  end

  // Core `leader` closes intervals k, k+1 and k+2 and is held at the k+3 limit when k
  // mismatches. Records taken in the rollback belong to no interval and are not held by the
  // limit, so six markers of empty intervals and the restart marker go at full rate.
  task automatic rollback_at_limit(int leader);
    logic [55:0] records[$];
    logic [55:0] spoiled[$];
    int          words[$];
    int          first;
    int          marker;
    int          start;
    int          restart;
    int          low;
    int          first_low;
    string       what;

    what = $sformatf("core %s held at the k+3 limit in a rollback", core_name(leader));
    fresh_counts();
    pick_words(1, -1, words);
    records.push_back(store(words[0], $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    spoiled = records;
    spoiled[0][31:0] = ~spoiled[0][31:0];
    for (int k = 0; k < 2; k++)
      records.push_back(marker_rec(take_seq(), 1'b0));

    // Markers and restart marker offered from the first cycle of the rollback
    auto_restart[leader] = 1'b0;
    first = record_log[leader].size() + records.size();
    marker = record_log[1 - leader].size() + spoiled.size() - 1;
    push_list(leader, records);
    for (int i = 0; i < 6; i++)
      push_record(leader, marker_rec(16'($urandom), 1'b0), 0, 4);
    push_record(leader, marker_rec(16'h0, 1'b1), 0, 4);
    push_list(1 - leader, spoiled, 20);
    wait_rollback_done();
    auto_restart[leader] = 1'b1;
    wait_quiet();

    if (record_log[leader].size() < first + 7 || record_log[1 - leader].size() <= marker) begin
      fail($sformatf("%s: records not accepted", what));
      return;
    end
    start = first_rollback(record_log[1 - leader][marker], record_log[1 - leader][marker] + 10);
    if (start < 0) begin
      fail($sformatf("%s: no rollback after the mismatch of interval k", what));
      return;
    end
    restart = record_log[leader][first + 6];
    low = 0;
    first_low = -1;
    for (int t = start + 1; t <= restart; t++)
      if (rec_stall[leader][t]) begin
        if (first_low < 0)
          first_low = t;
        low++;
      end
    if (low > 0)
      fail($sformatf("%s: rec_ready low in %0d of cycles 1 to %0d of the rollback, first in cycle %0d, expected high from cycle 1",
                     what, low, restart - start, first_low - start));
    if (record_log[leader][first] > start + 1 || restart != record_log[leader][first] + 6)
      fail($sformatf("%s: markers accepted from cycle %0d of the rollback and the restart marker in cycle %0d, expected cycles 1 and 7 at the latest",
                     what, record_log[leader][first] - start, restart - start));
    expect_single_rollback(start, start + 40, 1'b0, what);

    // Agreeing interval after the restart
    make_interval(records, 4, 1, 0, 0, 0, 0, 1'b1);
    push_list(0, records);
    push_list(1, records);
    wait_quiet();
  endtask

  task automatic test_rollback_limit();
    configure(0);
    for (int leader = 0; leader < 2; leader++)
      rollback_at_limit(leader);
    check_counters("rollback at the interval limit");
    check_status("rollback at the interval limit");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "rollback_limit") begin
      test_rollback_limit();
      test_finished = 1'b1;
    end
  end

  // Both cores load two words of one bank in one cycle, with the commit idle, three rounds
  // over the eight banks. The load of the core whose turn it is comes back in cycle 5 and
  // the other one later, and the bank's turn then passes to the other core. The first
  // winner is known to be core A only when nothing has loaded since rst_n.
  task automatic test_bank_turns(bit from_reset);
    logic [55:0] records[$];
    int          picked[$];
    int          word_a [8];
    int          word_b [8];
    int          winner [8];
    int          delay [2];
    int          won;
    int          expected;

    stop_loads();
    for (int bank = 0; bank < 8; bank++) begin
      pick_words(2, bank, picked);
      word_a[bank] = picked[0];
      word_b[bank] = picked[1];
      records.push_back(store(word_a[bank], $urandom));
      records.push_back(store(word_b[bank], $urandom));
    end
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records);
    wait_quiet();

    keep_loads = 1'b1;
    for (int round = 0; round < 3; round++)
      for (int bank = 0; bank < 8; bank++) begin
        loads.delete();
        push_load(0, word_a[bank]);
        push_load(1, word_b[bank]);
        wait_quiet(2);
        if (loads.size() != 2 || loads[0].issued != loads[1].issued) begin
          fail($sformatf("bank %0d round %0d: the two loads were not accepted in one cycle", bank, round));
          continue;
        end
        foreach (loads[i])
          delay[loads[i].core] = loads[i].answered - loads[i].issued;
        if (delay[0] == 5 && delay[1] > 5)
          won = 0;
        else if (delay[1] == 5 && delay[0] > 5)
          won = 1;
        else begin
          fail($sformatf("bank %0d round %0d: loads of A and B answered in cycles %0d and %0d, expected one in cycle 5 and the other later",
                         bank, round, delay[0], delay[1]));
          continue;
        end
        expected = round > 0 ? 1 - winner[bank] : from_reset ? 0 : won;
        if (won != expected)
          fail($sformatf("bank %0d round %0d: core %s load answered in cycle 5 and core %s load in cycle %0d, expected core %s first (turn %s)",
                         bank, round, core_name(won), core_name(1 - won), delay[1 - won], core_name(expected),
                         round > 0 ? "passed on from the last conflict at the bank" : "of core A after rst_n"));
        winner[bank] = won;
      end
    keep_loads = 1'b0;
    loads.delete();
    check_counters("bank turns");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "bank_turns") begin
      test_bank_turns(1'b1);
      test_finished = 1'b1;
    end
  end

  // Interval k stores one word `repeats` times, so its single buffer entry is freed only by
  // the last write of its drain. Interval k+1 takes every other entry with distinct words,
  // then store X finds no free entry and waits aside, and store Y is held behind it, either
  // for an entry of its own or, as a store that merges, behind a load of X's word taken in
  // its cycle. Both cores send the same records in the same cycles, and the marker of k+1
  // is offered in the cycle after Y. Once the port has taken it, it must be decided in
  // cycle 6 at the latest.
  task automatic entry_hold_case(bit through_load, bit differ);
    logic [55:0] records[$];
    logic [31:0] aside_value;
    logic [15:0] seq;
    int          words[$];
    int          repeats;
    int          stores;
    int          held_word;
    int          first [2];
    int          marker_k [2];
    int          handshake [2][3];
    int          marker;
    int          pulses[$];
    int          rollback_at;
    int          paired;
    string       form;

    form = "store held for an entry";
    if (through_load)
      form = "store held through a load";
    form = {form, differ ? ", sequence numbers differ" : ", agreeing"};
    repeats = COAL_DEPTH + 8;
    stores = COAL_DEPTH + 1;
    pick_words(COAL_DEPTH + 2, -1, words);
    aside_value = $urandom;
    held_word = through_load ? words[1] : words[COAL_DEPTH + 1];
    loads.delete();
    keep_loads = 1'b1;

    // Interval k
    records.delete();
    for (int i = 0; i < repeats; i++)
      records.push_back(store(words[0], 32'hC000_0000 | 32'(i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    for (int x = 0; x < 2; x++) begin
      marker_k[x] = record_log[x].size() + repeats;
      first[x] = marker_k[x] + 1;
      push_list(x, records);
    end

    // Interval k+1
    // A load of X's word goes with X, ordered ahead of it, or with Y, which then waits for it.
    records.delete();
    for (int i = 1; i < COAL_DEPTH; i++)
      records.push_back(store(words[i], $urandom));
    records.push_back(store(words[COAL_DEPTH], aside_value));
    records.push_back(store(held_word, $urandom));
    seq = take_seq();
    for (int x = 0; x < 2; x++) begin
      foreach (records[i])
        push_record(x, records[i], 0, (i == COAL_DEPTH - 1 + through_load) ? 2 : 0);
      push_record(x, marker_rec(seq ^ 16'(differ && x == 1), 1'b0));
      push_load(x, words[COAL_DEPTH], -1);
    end

    // Loads behind the marker
    while (record_log[0].size() <= first[0] + COAL_DEPTH + 1 || record_log[1].size() <= first[1] + COAL_DEPTH + 1)
      @(posedge clk);
    for (int x = 0; x < 2; x++) begin
      push_load(x, words[COAL_DEPTH]);
      push_load(x, held_word);
      push_load(x, words[0]);
    end
    if (differ)
      wait_rollback_done();
    wait_quiet();
    keep_loads = 1'b0;

    // Handshakes of X, Y and the marker
    for (int x = 0; x < 2; x++)
      for (int i = 0; i < 3; i++)
        handshake[x][i] = record_log[x][first[x] + COAL_DEPTH - 1 + i];
    if (handshake[0][0] != handshake[1][0] || handshake[0][1] != handshake[1][1] ||
        handshake[0][1] != handshake[0][0] + 1 || handshake[0][2] != handshake[1][2]) begin
      fail($sformatf("%s: X, Y and the marker taken in cycles %0d, %0d, %0d (A) and %0d, %0d, %0d (B), planned X and Y in a row and each record in the same cycle on both cores",
                     form, handshake[0][0], handshake[0][1], handshake[0][2], handshake[1][0], handshake[1][1], handshake[1][2]));
      return;
    end
    marker = handshake[0][2];
    rollback_at = first_rollback(marker, marker + 400);
    commit_pulses(record_log[0][marker_k[0]], marker + 400, pulses);
    $display("INFO %s: marker taken %0d cycles after Y, %0d after the sm_commit of k; rollback in cycle %0d, sm_commit of k+1 in cycle %0d after the marker",
             form, marker - handshake[0][1], pulses.size() > 0 ? marker - pulses[0] : -1,
             rollback_at < 0 ? -1 : rollback_at - marker, pulses.size() > 1 ? pulses[1] - marker : -1);
    if (pulses.size() == 0) begin
      fail($sformatf("%s: no sm_commit pulse for k", form));
      return;
    end

    // The last write of k frees the only entry that X can take, in the cycle before k's
    // sm_commit. Y then moves on, and the port takes the marker in the next cycle.
    if (marker > pulses[0] + 2)
      fail($sformatf("%s: marker taken in cycle %0d after the sm_commit of k, expected cycle 2 at the latest",
                     form, marker - pulses[0]));

    // Decision
    if (differ) begin
      if (rollback_at < 0 || rollback_at > marker + 6)
        fail($sformatf("%s: rollback in cycle %0d after the marker, expected cycle 6 at the latest",
                       form, rollback_at < 0 ? -1 : rollback_at - marker));
      else if (!pin_mismatch[rollback_at] || pin_rollback[0][rollback_at - 1] || pin_rollback[1][rollback_at - 1] ||
               !pin_rollback[0][rollback_at] || !pin_rollback[1][rollback_at])
        fail($sformatf("%s: in cycle %0d after the marker sm_mismatch %0d, a_rollback %0d to %0d, b_rollback %0d to %0d, expected a mismatch rollback",
                       form, rollback_at - marker, pin_mismatch[rollback_at], pin_rollback[0][rollback_at - 1],
                       pin_rollback[0][rollback_at], pin_rollback[1][rollback_at - 1], pin_rollback[1][rollback_at]));
      if (pulses.size() != 1)
        fail($sformatf("%s: %0d sm_commit pulses from the marker of k, expected 1 for k alone", form, pulses.size()));
    end else begin
      // The port takes the marker only once Y has moved on, after k's last write, so the
      // commit engine is idle at the decision and the pulse follows it by the interval's
      // own stores and five cycles.
      if (rollback_at >= 0)
        fail($sformatf("%s: rollback in cycle %0d after the marker of an agreeing interval", form, rollback_at - marker));
      if (pulses.size() != 2)
        fail($sformatf("%s: %0d sm_commit pulses from the marker of k, expected 2", form, pulses.size()));
      else if (pulses[1] > marker + stores + 6)
        fail($sformatf("%s: sm_commit of k+1 (%0d full stores) in cycle %0d after the marker, expected cycle %0d at the latest",
                       form, stores, pulses[1] - marker, stores + 6));
      else if (pulses[0] >= marker + 5)
        fail($sformatf("%s: sm_commit of k in cycle %0d after the marker of k+1, so the commit engine was not idle at its decision",
                       form, pulses[0] - marker));
    end

    // Loads
    paired = -1;
    foreach (loads[i]) begin
      if (loads[i].answered < 0)
        fail($sformatf("%s: core %s load of word %03x issued in cycle %0d after the marker never answered",
                       form, core_name(loads[i].core), loads[i].address[10:0], loads[i].issued - marker));
      if (paired < 0 && loads[i].core == 0 && loads[i].issued == handshake[0][1])
        paired = i;
    end
    if (loads.size() != 8)
      fail($sformatf("%s: %0d of 8 loads taken", form, loads.size()));
    if (through_load) begin
      if (paired < 0)
        fail($sformatf("%s: no load of core A taken with Y", form));
      else if (loads[paired].got_data != aside_value)
        fail($sformatf("%s: core A load of X's word taken with Y answered with %08x, expected %08x from X",
                       form, loads[paired].got_data, aside_value));
    end
    loads.delete();
    load_words(words);
  endtask

  // Interval k fills the log, or all of it but one place, with stores of one word, sent by
  // both cores in the same cycles, and stays there until its commit begins. Store X of k+1,
  // or store Y behind it where one place was left, is then held until the commit writes the
  // first store of k, and the marker of k+1 is offered in the next cycle. Once the port has
  // taken it, it must be decided in cycle 6 at the latest.
  task automatic log_hold_case(bit one_free, bit differ);
    logic [55:0] records[$];
    logic [15:0] seq;
    int          words[$];
    int          repeats;
    int          stores;
    int          first [2];
    int          handshake [2][2];
    int          marker_k;
    int          marker;
    int          pulses[$];
    int          rollback_at;
    string       form;

    form = one_free ? "store held for the last log place" : "store held for a full log";
    form = {form, differ ? ", sequence numbers differ" : ", agreeing"};
    repeats = one_free ? 255 : 256;
    stores = one_free ? 2 : 1;
    pick_words(3, -1, words);

    // Interval k
    records.delete();
    for (int i = 0; i < repeats; i++)
      records.push_back(store(words[0], 32'hA000_0000 | 32'(i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    for (int x = 0; x < 2; x++) begin
      first[x] = record_log[x].size();
      push_list(x, records);
    end

    // Interval k+1
    records.delete();
    for (int i = 0; i < stores; i++)
      records.push_back(store(words[1 + i], $urandom));
    seq = take_seq();
    for (int x = 0; x < 2; x++) begin
      push_list(x, records);
      push_record(x, marker_rec(seq ^ 16'(differ && x == 1), 1'b0));
    end
    if (differ)
      wait_rollback_done();
    wait_quiet();

    // Handshakes of the marker of k, the held store and the marker of k+1
    for (int x = 0; x < 2; x++) begin
      handshake[x][0] = record_log[x][first[x] + repeats + stores];
      handshake[x][1] = record_log[x][first[x] + repeats + stores + 1];
    end
    marker_k = record_log[0][first[0] + repeats];
    if (record_log[1][first[1] + repeats] != marker_k || handshake[0][0] != handshake[1][0] ||
        handshake[0][1] != handshake[1][1]) begin
      fail($sformatf("%s: marker of k, held store and marker of k+1 taken in cycles %0d, %0d, %0d (A) and %0d, %0d, %0d (B), planned each record in the same cycle on both cores",
                     form, marker_k, handshake[0][0], handshake[0][1], record_log[1][first[1] + repeats],
                     handshake[1][0], handshake[1][1]));
      return;
    end
    marker = handshake[0][1];
    rollback_at = first_rollback(marker_k, marker + 400);
    commit_pulses(marker_k, marker + 400, pulses);
    $display("INFO %s: held store taken in cycle %0d and the marker of k+1 in cycle %0d after the marker of k; rollback in cycle %0d after the marker of k+1",
             form, handshake[0][0] - marker_k, marker - marker_k, rollback_at < 0 ? -1 : rollback_at - marker);

    // Decision
    if (differ) begin
      if (rollback_at < 0 || rollback_at > marker + 6)
        fail($sformatf("%s: rollback in cycle %0d after the marker, expected cycle 6 at the latest",
                       form, rollback_at < 0 ? -1 : rollback_at - marker));
      else if (!pin_mismatch[rollback_at] || pin_rollback[0][rollback_at - 1] || pin_rollback[1][rollback_at - 1] ||
               !pin_rollback[0][rollback_at] || !pin_rollback[1][rollback_at])
        fail($sformatf("%s: in cycle %0d after the marker sm_mismatch %0d, a_rollback %0d to %0d, b_rollback %0d to %0d, expected a mismatch rollback",
                       form, rollback_at - marker, pin_mismatch[rollback_at], pin_rollback[0][rollback_at - 1],
                       pin_rollback[0][rollback_at], pin_rollback[1][rollback_at - 1], pin_rollback[1][rollback_at]));
      if (pulses.size() != 1)
        fail($sformatf("%s: %0d sm_commit pulses from the marker of k, expected 1 for k alone", form, pulses.size()));
    end else begin
      // The drain of k hides the decision of k+1, so only the outcome is checked here.
      if (rollback_at >= 0)
        fail($sformatf("%s: rollback in cycle %0d after the marker of an agreeing interval", form, rollback_at - marker));
      if (pulses.size() != 2)
        fail($sformatf("%s: %0d sm_commit pulses from the marker of k, expected 2", form, pulses.size()));
    end
    load_words(words);
  endtask

  task automatic test_held_marker();
    configure(0, 0);
    for (int through_load = 0; through_load < 2; through_load++)
      for (int differ = 0; differ < 2; differ++)
        entry_hold_case(through_load[0], differ[0]);
    for (int one_free = 0; one_free < 2; one_free++)
      for (int differ = 0; differ < 2; differ++)
        log_hold_case(one_free[0], differ[0]);
    check_counters("held marker");
    check_status("held marker");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "held_marker") begin
      test_held_marker();
      test_finished = 1'b1;
    end
  end

  // Interval k-1 stores one word of bank X `repeats` times, so its drain holds that bank
  // long after k and k+1 are decided. Both cores load word L of bank X during the drain, in
  // the cycle before store S of k to L, and wait for the bank. Interval k agrees, and k+1
  // is rolled back while both loads still wait, by a mismatch or by a store of core A
  // outside the region. S is younger than the loads and k is not dropped, so they must
  // return the value of L from before k.
  task automatic rollback_load_case(bit protocol);
    logic [55:0] records[$];
    logic [55:0] spoiled;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          picked[$];
    int          other[$];
    int          drain_word;
    int          load_word;
    int          other_word;
    int          repeats;
    int          first [2];
    int          marker;
    int          planned [6];
    int          rollback_at;
    int          pulses[$];
    string       pulse_list;
    string       form;

    form = protocol ? "rollback of k+1 by a protocol error" : "rollback of k+1 by a mismatch";
    repeats = 32;
    pick_words(2, $urandom % 8, picked);
    drain_word = picked[0];
    load_word = picked[1];
    pick_words(1, (drain_word + 1 + $urandom % 7) % 8, other);
    other_word = other[0];
    old_value = $urandom;
    new_value = ~old_value;

    // Known value of L
    records.delete();
    records.push_back(store(load_word, old_value));
    records.push_back(store(other_word, $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    push_list(0, records);
    push_list(1, records);
    wait_quiet();

    // Interval k-1, then the load with a block ID, S and the marker of k, then k+1
    records.delete();
    for (int i = 0; i < repeats; i++)
      records.push_back(store(drain_word, 32'hD000_0000 | 32'(i)));
    records.push_back(marker_rec(take_seq(), 1'b0));
    records.push_back(id_rec($urandom));
    records.push_back(store(load_word, new_value));
    records.push_back(marker_rec(take_seq(), 1'b0));
    records.push_back(store(other_word, $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    loads.delete();
    keep_loads = 1'b1;
    for (int x = 0; x < 2; x++) begin
      first[x] = record_log[x].size();
      foreach (records[i]) begin
        spoiled = records[i];
        if (i == repeats + 4 && x == 0)
          spoiled = protocol ? store_rec(4'hF, {region + 7'd1, 11'(other_word)}, records[i][31:0])
                             : store(other_word, ~records[i][31:0]);
        push_record(x, spoiled, i == repeats + 1 ? 6 : 0, i == repeats + 1 ? 2 : 0);
      end
      push_load(x, load_word, -1);
    end
    wait_rollback_done();
    wait_quiet();
    keep_loads = 1'b0;

    // Handshakes: marker of k-1 in cycle 0, then the loads, S, the marker of k, the store
    // of k+1 and its marker in cycles 7 to 11 on both cores
    marker = record_log[0][first[0] + repeats];
    planned = '{0, 7, 8, 9, 10, 11};
    for (int x = 0; x < 2; x++)
      foreach (planned[i]) begin
        int index;
        index = first[x] + repeats + i;
        if (record_log[x][index] - marker != planned[i]) begin
          fail($sformatf("%s: core %s record %0d after the marker of k-1 taken in cycle %0d, planned %0d",
                         form, core_name(x), index - first[x] - repeats, record_log[x][index] - marker, planned[i]));
          return;
        end
      end
    if (loads.size() != 2 || loads[0].issued != marker + 7 || loads[1].issued != marker + 7) begin
      fail($sformatf("%s: %0d loads taken, planned one of each core in cycle 7", form, loads.size()));
      return;
    end

    // The case holds only if the rollback comes while the loads still wait.
    rollback_at = first_rollback(marker, marker + 200);
    commit_pulses(marker, marker + 200, pulses);
    pulse_list = "";
    foreach (pulses[i])
      pulse_list = {pulse_list, $sformatf(" %0d", pulses[i] - marker)};
    foreach (loads[i])
      $display("INFO %s: core %s load taken in cycle %0d answered in cycle %0d with %08x, rollback in cycle %0d, sm_commit in cycles%s (cycle 0 is the marker of k-1)",
               form, core_name(loads[i].core), loads[i].issued - marker, loads[i].answered - marker, loads[i].got_data,
               rollback_at - marker, pulse_list);
    if (rollback_at < 0) begin
      fail($sformatf("%s: no rollback", form));
      return;
    end
    if (pulses.size() != 2)
      fail($sformatf("%s: %0d sm_commit pulses, expected 2 for k-1 and k", form, pulses.size()));
    foreach (loads[i]) begin
      if (loads[i].answered <= rollback_at)
        fail($sformatf("%s: core %s load answered in cycle %0d, before the rollback in cycle %0d, so it did not wait through it",
                       form, core_name(loads[i].core), loads[i].answered - marker, rollback_at - marker));
      else if (loads[i].got_data != old_value)
        fail($sformatf("%s: core %s load of word %03x taken in cycle 7 answered in cycle %0d with %08x, expected %08x from before k (%08x is the younger store S of k, taken in cycle 8)",
                       form, core_name(loads[i].core), load_word, loads[i].answered - marker, loads[i].got_data,
                       old_value, new_value));
    end
    loads.delete();
    picked.push_back(other_word);
    load_words(picked);
  endtask

  task automatic test_rollback_load();
    configure(0, 0);
    for (int protocol = 0; protocol < 2; protocol++)
      rollback_load_case(protocol[0]);
    check_counters("rollback load");
    check_status("rollback load");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "rollback_load") begin
      test_rollback_load();
      test_finished = 1'b1;
    end
  end

  // Core A sends a store outside the region in cycle 0, and core B a second erroneous record
  // in cycle `lag`: a store outside the region or a restart marker outside a rollback. Every
  // interval is decided, so the rollback belongs to core A's error alone and is on the pins
  // in cycle 5 after its check, whichever cycle core B's error is checked in.
  task automatic second_error_case(int lag, bit restart);
    logic [55:0] second;
    int          w;
    int          first [2];
    int          base;
    int          start;
    int          rise;
    int          extra;
    string       form;
    string       what;

    fresh_counts();
    w = $urandom % WORDS;
    second = restart ? marker_rec(take_seq(), 1'b1) : store_rec(4'hF, {region ^ 7'h21, 11'(w)}, $urandom);
    for (int x = 0; x < 2; x++)
      first[x] = record_log[x].size();
    push_record(0, store_rec(4'hF, {region ^ 7'h12, 11'(w)}, $urandom));
    push_record(1, second, lag);
    wait_rollback_done();
    wait_quiet();

    if (restart)
      form = "restart marker outside a rollback";
    else
      form = "store outside the region";
    what = $sformatf("store outside the region of core A in cycle 0, %s of core B in cycle %0d", form, lag);
    base = record_log[0][first[0]];
    if (record_log[1][first[1]] != base + lag) begin
      fail($sformatf("%s: core B's record accepted in cycle %0d", what, record_log[1][first[1]] - base));
      return;
    end

    // Pins in cycle 6 after core A's handshake
    start = first_rollback(base, base + 40);
    if (start < 0) begin
      fail($sformatf("%s: no rollback", what));
      return;
    end
    if (start != base + 6 || pin_mismatch[start])
      fail($sformatf("%s: sm_protocol in cycle %0d with sm_mismatch %0d, expected cycle 6 with sm_protocol alone",
                     what, start - base, pin_mismatch[start]));
    for (int x = 0; x < 2; x++) begin
      rise = base;
      while (rise < base + 40 && !pin_rollback[x][rise])
        rise++;
      if (rise != base + 6)
        fail($sformatf("%s: %s_rollback rises in cycle %0d, expected cycle 6", what, x == 0 ? "a" : "b", rise - base));
    end

    // One rollback, counted once
    extra = first_rollback(start + 1, start + 40);
    if (extra >= 0)
      fail($sformatf("%s: second rollback in cycle %0d", what, extra - base));
    expect_count(REG_MISMATCH, "MISMATCH_COUNT", 0, what);
    expect_count(REG_PROTOCOL, "PROTOCOL_COUNT", 1, what);
    expect_count(REG_ROLLBACK, "ROLLBACK_COUNT", 1, what);
    expect_retry_count(1, what);
  endtask

  // Cycle in which HOLD_UNC raises the rollback outputs, counted from the later marker of
  // an interval whose single store is bad in both logs
  task automatic hold_delay_of(output int delay);
    int first [2];
    int marker;

    fresh_counts();
    for (int x = 0; x < 2; x++)
      first[x] = record_log[x].size();
    inject(INJ_BOTH, 64'h0600_0000_0000_0000);
    single_store_interval($urandom % WORDS, $urandom);
    while (record_log[0].size() < first[0] + 7 || record_log[1].size() < first[1] + 7)
      @(posedge clk);
    marker = record_log[0][first[0] + 6];
    reach_cycle(marker + 300);
    delay = hold_unc ? hold_unc_from - marker : -1;
    if (delay < 0)
      fail("no HOLD_UNC within 300 cycles of a store bad in both logs");
    $display("INFO HOLD_UNC raises the rollback outputs in cycle %0d after the marker", delay);
    hold_reset();
  endtask

  task automatic hold_reset();
    flush_drivers();
    clk_reset(4);
    ticks(6);
    configure(0, 0);
    auto_restart[0] = 1'b1;
    auto_restart[1] = 1'b1;
  endtask

  // Interval k's single store is bad in both logs, and core A sends a store outside the
  // region after k's marker, timed so that HOLD_UNC raises both rollback outputs in cycle
  // `rise` after core A's handshake, after its check and before the protocol rollback. The
  // hold is not a rollback, so sm_protocol must still pulse in cycle 6 with the counts of
  // one protocol rollback.
  task automatic hold_beside_error(int rise, int delay);
    int    w;
    int    first [2];
    int    marker;
    int    base;
    int    start;
    int    extra;
    string what;

    what = $sformatf("store outside the region of core A in cycle 0, HOLD_UNC from cycle %0d", rise);
    if (delay <= rise) begin
      fail($sformatf("%s: HOLD_UNC in cycle %0d after the marker leaves no room for core A's store", what, delay));
      return;
    end
    fresh_counts();
    w = $urandom % WORDS;
    for (int x = 0; x < 2; x++)
      first[x] = record_log[x].size();
    inject(INJ_BOTH, 64'h0600_0000_0000_0000);
    single_store_interval(w, $urandom);
    while (record_log[0].size() < first[0] + 7 || record_log[1].size() < first[1] + 7)
      @(posedge clk);
    marker = record_log[0][first[0] + 6];
    reach_cycle(marker + delay - rise);
    push_record(0, store_rec(4'hF, {region ^ 7'h12, 11'(w)}, $urandom));
    while (record_log[0].size() < first[0] + 8)
      @(posedge clk);
    base = record_log[0][first[0] + 7];
    reach_cycle(base + 40);

    // Plan
    if (record_log[0][first[0]] != record_log[1][first[1]] || record_log[1][first[1] + 6] != marker) begin
      fail($sformatf("%s: interval k not taken in the same cycles on both cores", what));
      hold_reset();
      return;
    end
    if (!hold_unc || hold_unc_from != base + rise) begin
      fail($sformatf("%s: HOLD_UNC in cycle %0d after core A's handshake, planned %0d (core A's store %0d cycles after the marker)",
                     what, hold_unc ? hold_unc_from - base : -1, rise, base - marker));
      hold_reset();
      return;
    end

    // sm_protocol in cycle 6 after core A's handshake
    start = first_rollback(base, base + 40);
    if (start < 0)
      fail($sformatf("%s: no sm_protocol pulse", what));
    else if (start != base + 6 || pin_mismatch[start] || !pin_protocol[start])
      fail($sformatf("%s: sm_protocol %0d and sm_mismatch %0d in cycle %0d, expected sm_protocol alone in cycle 6",
                     what, pin_protocol[start], pin_mismatch[start], start - base));
    else if (pin_protocol[start - 1] || pin_protocol[start + 1])
      fail($sformatf("%s: sm_protocol high beside cycle 6, expected one pulse", what));
    for (int x = 0; x < 2; x++)
      for (int t = base + rise; t < base + 40; t++)
        if (!pin_rollback[x][t]) begin
          fail($sformatf("%s: %s_rollback low in cycle %0d in HOLD_UNC", what, x == 0 ? "a" : "b", t - base));
          break;
        end

    // One rollback, counted once
    if (start >= 0) begin
      extra = first_rollback(start + 1, start + 40);
      if (extra >= 0)
        fail($sformatf("%s: second rollback in cycle %0d", what, extra - base));
    end
    expect_count(REG_MISMATCH, "MISMATCH_COUNT", 0, what);
    expect_count(REG_PROTOCOL, "PROTOCOL_COUNT", 1, what);
    expect_count(REG_ROLLBACK, "ROLLBACK_COUNT", 1, what);
    expect_retry_count(1, what);
    hold_reset();
  endtask

  task automatic test_second_error();
    int errors_before;

    configure(0, 0);
    errors_before = errors;
    for (int restart = 0; restart < 2; restart++)
      for (int lag = 0; lag <= 3; lag++) begin
        second_error_case(lag, restart[0]);
        start_clean(errors_before, 0);
      end
    check_counters("second error");
    check_status("second error");
  endtask

  // The hold forms use error injection, which the trace model does not follow, so the
  // bench runs them in run errors and not in run held. HOLD_UNC lasts until rst_n, so
  // every hold form ends in a reset.
  task automatic test_second_error_hold();
    int delay;

    configure(0, 0);
    hold_delay_of(delay);
    for (int rise = 3; rise <= 5; rise++)
      hold_beside_error(rise, delay);
    check_counters("second error in HOLD_UNC");
    check_status("second error in HOLD_UNC");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "second_error") begin
      test_second_error();
      test_second_error_hold();
      test_finished = 1'b1;
    end
  end

  // Interval k of core A takes every buffer entry with words below 1024 and stays
  // undecided, so store X, the first of k+1, waits aside. Core A then loads four words
  // above 1023 that hold known values, three cycles apart. In the first form core B sends
  // the same records 100 cycles after the first load, and core A also sends store Y of k+1
  // to another such word W with a load of W in its cycle, loads W again and then loads X's
  // word. In the second form both cores send k in step with its first store bad in both
  // logs, core A alone sends X with strobes 0110, and the loads come 10 cycles into HOLD_UNC,
  // the last of them a load of X's word, which takes X's bytes over the TCM word in cycle 5.
  task automatic aside_load_case(bit in_hold, int low[$], int high[$]);
    logic [55:0] records[$];
    logic [55:0] aside_store;
    logic [55:0] held_store;
    logic [55:0] next_marker;
    logic [31:0] old_value [5];
    logic [31:0] aside_old;
    logic [31:0] expect_data[$];
    int          planned[$];
    int          timed;
    int          first [2];
    int          aside;
    int          held;
    int          start;
    int          waited;
    string       form;

    form = in_hold ? "loads in HOLD_UNC" : "loads with the other core idle";
    foreach (old_value[i]) begin
      old_value[i] = image[high[i]];
      if (image_known[high[i]] != 4'hF)
        fail($sformatf("%s: word %03x has no known value", form, high[i]));
    end

    // Interval k, X and, in the first form, Y and the marker of k+1
    records.delete();
    for (int i = 0; i < COAL_DEPTH; i++)
      records.push_back(store(low[i], $urandom));
    records.push_back(marker_rec(take_seq(), 1'b0));
    aside_store = in_hold ? store(low[COAL_DEPTH], $urandom, 4'b0110) : store(low[COAL_DEPTH], $urandom);
    aside_old = image[low[COAL_DEPTH]];
    if (in_hold && image_known[low[COAL_DEPTH]] != 4'hF)
      fail($sformatf("%s: X's word %03x has no known value", form, low[COAL_DEPTH]));
    held_store = store(high[4], $urandom);
    next_marker = marker_rec(take_seq(), 1'b0);
    if (in_hold)
      inject(INJ_BOTH, 64'h0600_0000_0000_0000);
    for (int x = 0; x < 2; x++)
      first[x] = record_log[x].size();
    loads.delete();
    keep_loads = 1'b1;
    push_list(0, records);
    push_record(0, aside_store);
    if (in_hold)
      push_list(1, records);

    while (record_log[0].size() <= first[0] + COAL_DEPTH + 1)
      @(posedge clk);
    aside = record_log[0][first[0] + COAL_DEPTH + 1];

    // Loads, each planned in a cycle counted from X or from the start of the hold
    if (in_hold) begin
      waited = 0;
      while (!hold_unc && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (!hold_unc)
        fail($sformatf("%s: no HOLD_UNC within 300 cycles of a store bad in both logs", form));
      if (record_log[0][first[0]] != record_log[1][first[1]])
        fail($sformatf("%s: the store bad in both logs was not taken in one cycle on both ports", form));
      start = hold_unc ? hold_unc_from : cycle;
      planned = {10, 13, 16, 19, 22};
    end else begin
      start = aside;
      planned = {3, 6, 9, 12, 15, 17, 20};
    end
    timed = in_hold ? 5 : 6;
    foreach (planned[i]) begin
      reach_cycle(start + planned[i]);
      push_load(0, i < 4 ? high[i] : (i < 6 && !in_hold) ? high[4] : low[COAL_DEPTH]);
      if (i == 4 && !in_hold) begin
        push_record(0, held_store);
        push_record(0, next_marker);
      end
    end

    // Core B follows 100 cycles after the first load in the first form.
    if (!in_hold) begin
      reach_cycle(start + planned[0] + 100);
      push_list(1, records);
      push_record(1, aside_store);
      push_record(1, held_store);
      push_record(1, next_marker);
      wait_quiet();
    end else begin
      waited = 0;
      while (waited < 300 && (loads.size() < planned.size() || loads[planned.size() - 1].answered < 0)) begin
        @(posedge clk);
        #(clk_period_ns / 8.0);
        waited++;
      end
      flush_drivers();
      clk_reset(4);
      ticks(6);
      configure(0, 0);
    end
    keep_loads = 1'b0;

    // Every load but the last of the first form in cycle 5, each with its word's value
    if (loads.size() != planned.size())
      fail($sformatf("%s: %0d of %0d loads taken", form, loads.size(), planned.size()));
    for (int i = 0; i < 4; i++)
      expect_data.push_back(old_value[i]);
    if (in_hold)
      expect_data.push_back({aside_old[31:24], aside_store[23:8], aside_old[7:0]});
    if (!in_hold && loads.size() == planned.size()) begin
      held = record_log[0][first[0] + COAL_DEPTH + 2];
      for (int i = 4; i < 6; i++)
        expect_data.push_back(loads[i].issued > held ? held_store[31:0] : old_value[4]);
      expect_data.push_back(aside_store[31:0]);
    end
    foreach (loads[i]) begin
      string name;
      name = i < 4 ? $sformatf("of word %03x", loads[i].address[10:0])
           : (i == 4 && !in_hold) ? "of W in the cycle of Y" : i == 5 ? "of W after Y" : "of X's word";
      if (loads[i].issued - start != planned[i])
        fail($sformatf("%s: core A load %s taken in cycle %0d, planned %0d", form, name,
                       loads[i].issued - start, planned[i]));
      if (loads[i].answered < 0) begin
        fail($sformatf("%s: core A load %s taken in cycle %0d never answered", form, name, loads[i].issued - start));
        continue;
      end
      if (i < timed && loads[i].answered - loads[i].issued != 5)
        fail($sformatf("%s: core A load %s answered in cycle %0d after its handshake, expected 5 (X taken %0d cycles before it)",
                       form, name, loads[i].answered - loads[i].issued, loads[i].issued - aside));
      if (i < expect_data.size() && loads[i].got_data != expect_data[i])
        fail($sformatf("%s: core A load %s answered with %08x, expected %08x", form, name, loads[i].got_data, expect_data[i]));
    end
    if (!in_hold && loads.size() == planned.size())
      $display("INFO %s: the load of X's word taken in cycle %0d after X answered in cycle %0d after its handshake",
               form, loads[6].issued - aside, loads[6].answered - loads[6].issued);
    loads.delete();
  endtask

  task automatic test_aside_load();
    logic [55:0] records[$];
    int words[$];
    int low[$];
    int high[$];

    configure(0, 0);
    pick_words(WORDS, -1, words);
    foreach (words[i])
      if (words[i] < 1024 && low.size() <= COAL_DEPTH)
        low.push_back(words[i]);
      else if (words[i] >= 1024 && high.size() < 5)
        high.push_back(words[i]);

    // Known values above 1023
    wide_interval(records, high, 5, 0);
    push_list(0, records);
    push_list(1, records);
    wait_quiet();

    aside_load_case(1'b0, low, high);
    load_words(high);
    aside_load_case(1'b1, low, high);
    load_words(high);
    load_words(low);
    check_counters("aside load");
    check_status("aside load");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "aside_load") begin
      test_aside_load();
      test_finished = 1'b1;
    end
  end


  // ------------------------------------------------------------------
  // MAIN
  // ------------------------------------------------------------------

  // Each test runs in its own process to keep the generated code of one process small.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mismatch") begin
      test_mismatch();
      test_late_restart();
      test_rollback_limit();
      test_rollback_load();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "partial") begin
      test_partial();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_aside_load();
      test_second_error_hold();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "limits") begin
      test_limits();
      test_stuck_load();
      test_lost_load();
      test_short_intervals();
      test_merge_rate();
      test_late_decision();
      test_held_marker();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "order") begin
      test_order();
      test_bank_turns(1'b0);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regs") begin
      test_regs();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset") begin
      test_reset();
      test_reset_frame();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "held") begin
      test_held();
      test_held_load();
      test_error_cycle4();
      test_error_behind_hold();
      test_second_error();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "model") begin
      test_model();
      test_finished = 1'b1;
    end
  end


  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace_on = $test$plusargs("trace");
    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);

    both_resets(6, 4);
    monitor_on = 1'b1;
    ticks(4);
    case (test_name)
      "workload", "random", "mismatch", "partial", "errors", "limits", "order", "regs", "reset", "held", "model":
        test_started = 1'b1;
      "lost_load", "stuck_load", "reset_frame", "reset_commit", "short_intervals",
      "late_decision", "held_load", "late_restart", "error_cycle4", "error_behind_hold",
      "rollback_limit", "bank_turns", "held_marker", "rollback_load", "aside_load", "second_error",
      "merge_rate":
        test_started = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1'b1;
      end
    endcase
    wait (test_finished);

    stop_loads();
    wait_quiet(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
