// Coalescing buffer that holds one core's uncommitted store words, merged per interval.
module lsc_coal_buf #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // R0 COPIES
  input  logic [10:0] record_address_next,
  input  logic [2:0]  open_tag_next,
  input  logic [2:0]  oldest_tag_next,

  // R1 MATCH AND UPDATE
  input  logic        store_request,     // R1 store that may update the buffer
  output logic        store_hit,         // R1 address has an entry of its interval
  output logic        entry_free,        // from the entry flops, without the match
  input  logic [10:0] store_address,
  input  logic [3:0]  store_strobes,
  input  logic [31:0] store_data,
  input  logic [7:0]  store_index,
  output logic        pending_full,
  output logic        pending_stuck,
  output logic [10:0] pending_address,   // word of the store in P
  output logic [3:0]  pending_strobes,
  output logic [31:0] pending_data,

  // LOOKUP
  input  logic [10:0] lookup_address_next,
  input  logic        lookup_enable,
  output logic [31:0] forward_data,      // cycle after lookup_enable
  output logic [3:0]  forward_mask,

  // RELEASE AND DROP
  input  logic        release_valid,
  input  logic [7:0]  release_index,
  input  logic        drop_valid,
  input  logic [7:0]  drop_tags
);

  localparam int GROUPS = DEPTH / 8;

  // Lowest set bit of eight, as a one-hot vector
  function automatic logic [7:0] lowest_of_eight(logic [7:0] value);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      below[bit_index] = below[bit_index - 1] | value[bit_index - 1];
    end
    return value & ~below;
  endfunction

  // GROUP COPIES

  // Each group of eight entries has its own registered copy of the R1 address, the open
  // tag and the lookup address, so no net of the match cycle drives more than eight
  // comparators.
  logic [10:0] match_address [GROUPS];
  logic [2:0]  match_tag [GROUPS];
  logic [10:0] lookup_address [GROUPS];
  logic [2:0]  oldest_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        match_tag[group] <= 3'd0;
      end
      oldest_tag <= 3'd0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        match_tag[group] <= open_tag_next;
      end
      oldest_tag <= oldest_tag_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      match_address[group] <= record_address_next;
      lookup_address[group] <= lookup_address_next;
    end
  end

  // ENTRIES

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] write_pending;       // fields are written at the end of this cycle
  logic [10:0]      entry_address [DEPTH];
  logic [2:0]       entry_tag [DEPTH];
  logic [3:0]       entry_strobes [DEPTH];
  logic [31:0]      entry_data [DEPTH];
  logic [7:0]       entry_index [DEPTH];

  // R2 WRITE COPIES

  logic [10:0] write_address [GROUPS];
  logic [2:0]  write_tag [GROUPS];
  logic [3:0]  write_strobes [GROUPS];
  logic [31:0] write_data [GROUPS];
  logic [7:0]  write_index [GROUPS];
  logic        write_merge [GROUPS];     // a coalesce keeps the other strobes

  // PENDING STORE P

  logic        pending_valid;
  logic [2:0]  pending_tag;
  logic [7:0]  pending_index;

  assign pending_full = pending_valid;

  // R1 MATCH

  // An entry allocated in the previous cycle still holds stale fields, so its match uses
  // the group's R2 copy instead.
  logic [GROUPS-1:0] write_match;
  logic [DEPTH-1:0]  entry_hit;

  for (genvar group = 0; group < GROUPS; group++) begin : match_group
    assign write_match[group] = (write_address[group] == match_address[group]) & (write_tag[group] == match_tag[group]);
    for (genvar slot = 0; slot < 8; slot++) begin : match_entry
      localparam int ENTRY = group * 8 + slot;
      assign entry_hit[ENTRY] = valid[ENTRY] & (write_pending[ENTRY] ? write_match[group]
                                                                      : (entry_address[ENTRY] == match_address[group])
                                                                        & (entry_tag[ENTRY] == match_tag[group]));
    end
  end

  assign store_hit = |entry_hit;

  // ALLOCATE SELECT

  logic [DEPTH-1:0]  free;
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] group_first;
  logic [DEPTH-1:0]  allocate;
  logic              any_free;

  assign free = ~valid;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group] = |free[group*8 +: 8];
      group_first[group] = group_free[group] & ~below;
      below = below | group_free[group];
    end
    for (int group = 0; group < GROUPS; group++) begin
      allocate[group*8 +: 8] = lowest_of_eight(free[group*8 +: 8]) & {8{group_first[group]}};
    end
  end

  assign any_free = |group_free;
  assign entry_free = any_free;

  // UPDATE

  logic store_go;
  logic store_allocate;
  logic store_to_pending;
  logic pending_dropped;
  logic pending_written;
  logic pending_enter;
  logic [DEPTH-1:0] write_enable;

  // A store that needs a new entry while P is occupied is held by the lane, which sees
  // store_hit. One that hits coalesces even then.
  assign store_go = store_request & (store_hit | ~pending_valid);
  assign store_allocate = store_go & ~store_hit & any_free;
  assign store_to_pending = store_go & ~store_hit & ~any_free;

  assign pending_dropped = drop_valid & drop_tags[pending_tag];
  assign pending_written = release_valid & (release_index == pending_index);
  assign pending_enter = pending_valid & any_free & ~store_go & ~pending_dropped & ~pending_written;

  assign write_enable = ({DEPTH{store_go}} & entry_hit) | ({DEPTH{store_allocate | pending_enter}} & allocate);

  // RELEASE AND DROP

  logic [DEPTH-1:0] release_hit;
  logic [DEPTH-1:0] drop_hit;

  for (genvar group = 0; group < GROUPS; group++) begin : release_group
    for (genvar slot = 0; slot < 8; slot++) begin : release_entry
      localparam int ENTRY = group * 8 + slot;
      assign release_hit[ENTRY] = release_valid & ~write_pending[ENTRY] & (entry_index[ENTRY] == release_index);
      assign drop_hit[ENTRY] = drop_valid & drop_tags[write_pending[ENTRY] ? write_tag[group] : entry_tag[ENTRY]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      write_pending <= '0;
      pending_valid <= 1'b0;
    end else begin
      valid <= (valid & ~release_hit & ~drop_hit) | ({DEPTH{store_allocate | pending_enter}} & allocate);
      write_pending <= write_enable;
      if (store_to_pending) begin
        pending_valid <= 1'b1;
      end else if (pending_enter || pending_dropped || pending_written) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_to_pending) begin
      pending_address <= store_address;
      pending_tag <= match_tag[0];
      pending_strobes <= store_strobes;
      pending_data <= store_data;
      pending_index <= store_index;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (store_go || pending_enter) begin
        write_address[group] <= pending_enter ? pending_address : store_address;
        write_tag[group] <= pending_enter ? pending_tag : match_tag[group];
        write_strobes[group] <= pending_enter ? pending_strobes : store_strobes;
        write_data[group] <= pending_enter ? pending_data : store_data;
        write_index[group] <= pending_enter ? pending_index : store_index;
        write_merge[group] <= store_go & store_hit;
      end
    end
  end

  // ENTRY WRITE

  // Fields are written one cycle after the match, under the entry's own clock gate, which
  // is enabled from a flop. Unstrobed bytes keep their value.
  for (genvar group = 0; group < GROUPS; group++) begin : write_group
    for (genvar slot = 0; slot < 8; slot++) begin : write_entry
      localparam int ENTRY = group * 8 + slot;
      logic entry_clk;

      lsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_pending[ENTRY]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [10:0] stored_address;
      logic [2:0]  stored_tag;
      logic [7:0]  stored_index;
      logic [3:0]  stored_strobes;
      logic [31:0] stored_data;

      always_ff @(posedge entry_clk) begin
        stored_address <= write_address[group];
        stored_tag <= write_tag[group];
        stored_index <= write_index[group];
        stored_strobes <= write_strobes[group] | (stored_strobes & {4{write_merge[group]}});
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (write_strobes[group][byte_index]) begin
            stored_data[byte_index*8 +: 8] <= write_data[group][byte_index*8 +: 8];
          end
        end
      end

      assign entry_address[ENTRY] = stored_address;
      assign entry_tag[ENTRY] = stored_tag;
      assign entry_index[ENTRY] = stored_index;
      assign entry_strobes[ENTRY] = stored_strobes;
      assign entry_data[ENTRY] = stored_data;
    end
  end

  // DEADLOCK CHECK

  // The buffer is full of the open interval when no entry is free and every entry carries
  // the next cycle's open tag. The check is registered, which is exact because while it holds
  // no entry can be freed, none allocated and no marker can pass. The full test is
  // registered once for each tag value and the registered open tag selects among them
  // after the edge, because the next open tag depends on this cycle's buffer match through
  // the record hold and left no time for the reduction behind it.
  logic [7:0][DEPTH-1:0] tag_entry;
  logic [7:0]            all_of_tag;
  logic [7:0]            full_of_tag;
  logic [2:0]            stuck_tag;
  logic                  full_of_open;

  for (genvar group = 0; group < GROUPS; group++) begin : stuck_group
    for (genvar slot = 0; slot < 8; slot++) begin : stuck_entry
      localparam int ENTRY = group * 8 + slot;
      for (genvar tag = 0; tag < 8; tag++) begin : stuck_tag_entry
        assign tag_entry[tag][ENTRY] = (write_pending[ENTRY] ? write_tag[group] : entry_tag[ENTRY]) == 3'(tag);
      end
    end
  end

  for (genvar tag = 0; tag < 8; tag++) begin : stuck_reduce
    assign all_of_tag[tag] = &tag_entry[tag];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_of_tag <= '0;
      stuck_tag <= 3'd0;
    end else begin
      full_of_tag <= {8{~any_free}} & all_of_tag;
      stuck_tag <= open_tag_next;
    end
  end

  assign full_of_open = full_of_tag[stuck_tag];

  assign pending_stuck = pending_valid & full_of_open;

  // LOOKUP MATCH

  // The entries' strobes and tags as they stand after this edge: an entry with a write
  // pending takes its group's R2 copy, merged with its own strobes on a coalesce. The
  // byte classes of the forwarding rank are formed from them in the match cycle and
  // registered, so the cycle after the match only ranks the classes and selects data
  // (the rank and select of one cycle missed setup by 1.18 ns at the slow corner in run r12).
  logic [GROUPS-1:0] write_lookup;
  logic [DEPTH-1:0]  lookup_match;
  logic [DEPTH-1:0]  lookup_hit;
  logic [2:0]        lookup_oldest;      // oldest unfinished interval at the match
  logic [3:0]        next_strobes [DEPTH];
  logic [2:0]        next_tag [DEPTH];
  logic [31:0]       class_has_next;     // [byte*8 + tag]
  logic [31:0]       class_has;

  for (genvar group = 0; group < GROUPS; group++) begin : lookup_group
    assign write_lookup[group] = write_address[group] == lookup_address[group];
    for (genvar slot = 0; slot < 8; slot++) begin : lookup_entry
      localparam int ENTRY = group * 8 + slot;
      assign lookup_match[ENTRY] = valid[ENTRY] & (write_pending[ENTRY] ? write_lookup[group]
                                                                        : entry_address[ENTRY] == lookup_address[group]);
      assign next_tag[ENTRY] = write_pending[ENTRY] ? write_tag[group] : entry_tag[ENTRY];
      assign next_strobes[ENTRY] = write_pending[ENTRY]
                                 ? write_strobes[group] | (entry_strobes[ENTRY] & {4{write_merge[group]}})
                                 : entry_strobes[ENTRY];
    end
  end

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : class_byte
    for (genvar tag = 0; tag < 8; tag++) begin : class_tag
      logic [DEPTH-1:0] holders;
      for (genvar entry = 0; entry < DEPTH; entry++) begin : holder
        assign holders[entry] = lookup_match[entry] & next_strobes[entry][byte_index]
                              & (next_tag[entry] == 3'(tag));
      end
      assign class_has_next[byte_index*8 + tag] = lookup_enable & (|holders);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= '0;
      class_has <= '0;
    end else begin
      lookup_hit <= lookup_match & {DEPTH{lookup_enable}};
      class_has <= class_has_next;
    end
  end

  // The rank uses the oldest interval of the match cycle. An entry freed at that edge may
  // belong to an interval that retires with it, and its tag would then rank as the youngest.
  always_ff @(posedge clk) begin
    lookup_oldest <= oldest_tag;
  end

  // FORWARDING

  // One cycle after the match the entries hold exactly the stores older than the load,
  // and class_has tells which intervals hold each byte among the matching entries. For
  // each byte the youngest such interval wins, ranked by age from the oldest unfinished
  // interval. A word has at most one entry per interval, so the winner of each byte is
  // unique and one AND-OR over the entries gives its data.
  logic [DEPTH*4-1:0]  strobes_flat;
  logic [DEPTH*3-1:0]  tags_flat;
  logic [DEPTH*32-1:0] data_flat;
  logic [31:0]         class_wins;       // [byte*8 + tag]
  logic [DEPTH*4-1:0]  select;           // [entry*4 + byte]

  for (genvar entry = 0; entry < DEPTH; entry++) begin : flatten
    assign strobes_flat[entry*4 +: 4] = entry_strobes[entry];
    assign tags_flat[entry*3 +: 3] = entry_tag[entry];
    assign data_flat[entry*32 +: 32] = entry_data[entry];
  end

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : rank_byte
    for (genvar tag = 0; tag < 8; tag++) begin : rank_tag
      logic [7:0] younger;

      // A class wins a byte when it has the byte and no younger class does.
      for (genvar other = 0; other < 8; other++) begin : rank_other
        assign younger[other] = class_has[byte_index*8 + other]
                              & ((3'(other) - lookup_oldest) > (3'(tag) - lookup_oldest));
      end

      assign class_wins[byte_index*8 + tag] = class_has[byte_index*8 + tag] & ~(|younger);
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : pick
      assign select[entry*4 + byte_index] = lookup_hit[entry] & strobes_flat[entry*4 + byte_index]
                                          & class_wins[byte_index*8 + tags_flat[entry*3 +: 3]];
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : data_bit
      logic [DEPTH-1:0] terms;
      for (genvar entry = 0; entry < DEPTH; entry++) begin : term
        assign terms[entry] = data_flat[entry*32 + byte_index*8 + bit_index] & select[entry*4 + byte_index];
      end
      assign forward_data[byte_index*8 + bit_index] = |terms;
    end

    assign forward_mask[byte_index] = |class_has[byte_index*8 +: 8];
  end

endmodule
