// carmine-btb training write buffer
module btb_write_buffer
  import btb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_btb_enable,
  input  logic [15:0] cfg_index_seed,
  input  logic [15:0] cfg_tag_seed,
  input  logic train_valid,
  input  logic train_taken,
  input  logic [45:0] train_pc,
  input  logic [45:0] train_target,
  input  logic [2:0] train_type,
  input  logic [7:0] train_context,
  input  logic train_accept,
  output logic room,
  output logic empty,
  input  logic [41:0] query_block [2],
  input  logic [3:0] query_hash [2],
  output forward_t query_forward [2],
  output logic read_offer,
  output logic [2:0] read_bank,
  output logic [7:0] read_row,
  input  logic read_grant,
  output logic write_offer,
  output logic [2:0] write_bank,
  output logic [7:0] write_row,
  output logic [127:0] write_data,
  input  logic write_grant,
  input  logic [127:0] read_row_data,
  input  logic drain_next,
  input  logic walk_clear,
  input  logic walk_cancel,
  input  logic [3:0] walk_hash,
  output logic walk_rows_running,
  output logic walk_rows_done
);

  localparam int ENTRIES = WB_ENTRIES;
  localparam logic [10:0] LAST_WALK_ROW = 11'(WALK_ROWS - 1);
  localparam logic [10:0] LAST_WALK_INDEX = {LAST_WALK_ROW[7:0], LAST_WALK_ROW[10:8]};

  // read-modify-write phases
  localparam logic [1:0] READ_FIRST = 2'd0;
  localparam logic [1:0] READ_SECOND = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  // one step of every value of a hysteresis map
  function automatic logic [7:0] map_step(input logic [7:0] map, input logic taken);
    logic [7:0] stepped;
    for (int h = 0; h < 4; h++) begin
      stepped[2*h +: 2] = hyst_step(map[2*h +: 2], taken);
    end
    return stepped;
  endfunction

  // number of set bits
  function automatic logic [4:0] count_set(input logic [ENTRIES-1:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  // lowest set bit, with the lower bits ORed in doubling steps
  function automatic logic [ENTRIES-1:0] lowest_set(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  logic input_valid;
  logic input_taken;
  logic [45:0] input_pc;
  logic [45:0] input_target;
  logic [2:0] input_type;
  logic [7:0] input_context;
  logic [3:0] input_hash;
  logic [ENTRIES-1:0] input_hit;
  logic [ENTRIES-1:0] input_kept;
  logic input_kept_any;
  logic input_same;

  logic match_valid;
  logic update_valid;
  logic match_taken;
  logic [45:0] match_pc;
  logic [35:0] match_target;
  logic [2:0] match_type;
  logic [3:0] match_hash;
  logic [10:0] match_index;
  logic match_far;
  logic [ENTRIES-1:0] match;
  logic match_none;
  logic walk_drop;
  logic match_dropped;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_busy;
  logic [45:0] entry_pc [ENTRIES];
  logic [3:0] entry_hash [ENTRIES];
  logic [10:0] entry_index [ENTRIES];
  forward_slot_t entry_view [ENTRIES];
  forward_slot_t entry_past [ENTRIES];
  forward_slot_t entry_shown [ENTRIES];
  logic [ENTRIES-1:0] walk_free;
  logic [ENTRIES-1:0] walk_freed;
  logic [4:0] walk_count;
  logic write_walked;

  logic [ENTRIES-1:0] free_first;
  logic merge_kill;
  logic merge_fresh;
  logic [7:0] merge_map;
  logic [2:0] merge_kind;
  logic [35:0] merge_target;
  logic merged_kill;
  logic merged_fresh;
  logic [7:0] merged_map;
  logic created_kill;
  logic created_fresh;
  logic [7:0] created_map;
  logic write_hit;
  logic write_takeover;
  logic do_merge;
  logic do_allocate;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] entry_claim;
  logic [ENTRIES-1:0] entry_change;

  logic [ENTRIES-1:0] changed_entry;
  forward_slot_t changed_fields;

  logic [1:0] slot_busy;
  logic [1:0] slot_walker;
  logic [3:0] slot_hash [2];
  logic [1:0] slot_discard;
  logic claim_discard;
  logic [1:0] slot_phase [2];
  logic [ENTRIES-1:0] slot_entry [2];
  logic [10:0] slot_index [2];
  logic [127:0] slot_row [2];
  logic [1:0] slot_found;
  logic [1:0] slot_replace_way;
  logic [1:0] slot_row_hyst [2];
  logic [13:0] slot_tag [2];
  logic [3:0] slot_number [2];
  logic [1:0] slot_kill;
  logic [1:0] slot_fresh;
  logic [7:0] slot_map [2];
  logic [2:0] slot_kind [2];
  logic [35:0] slot_target [2];
  logic [1:0] slot_claim;
  logic [1:0] slot_release;
  logic [1:0] slot_capture;
  logic [1:0] holding_soon;
  logic new_slot;
  logic oldest;

  logic read_walker;
  logic [ENTRIES-1:0] read_entry;
  logic [3:0] read_number;
  logic [3:0] read_after;
  logic [10:0] read_index;
  logic [3:0] pointer;

  logic write_slot;
  logic [ENTRIES-1:0] write_entry;
  logic [10:0] write_index;
  logic write_next_slot;

  logic [45:0] claim_pc;
  logic [3:0] claim_hash;
  forward_slot_t claim_fields;
  logic [13:0] claim_tag;
  logic claim_merge;

  logic [3:0] free_number;
  logic [ENTRIES-1:0] same_slot [2];
  logic [ENTRIES-1:0] same_read;
  logic [1:0] new_same_slot;
  logic new_same_read;
  logic [3:0] pick_found;
  logic [3:0] pick_walker;
  logic [ENTRIES-1:0] pick_choice [4];
  logic [3:0] pick_number [4];
  logic [10:0] pick_index [4];
  logic [1:0] grants;
  logic walk_left;
  logic [10:0] walk_row;

  logic [4:0] free_count;
  logic allocate_always;
  logic [4:0] free_after;
  logic free_extra;
  logic room_if_none;
  logic room_if_accept;
  logic room_if_free;

  // training input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= train_accept;
    end
  end

  // The data is moved on in the next cycle, so it loads whenever an update is
  // presented and the late accept reaches only the valid bit.
  always_ff @(posedge clk) begin
    if (train_valid) begin
      input_taken <= train_taken;
      input_pc <= train_pc;
      input_target <= train_target;
      input_type <= train_type;
      input_context <= train_context;
    end
  end

  assign input_hash = btb_context_hash(input_context);

  // compare the waiting PC and context with every entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign input_hit[i] = entry_valid[i] & (entry_pc[i] == input_pc) & (entry_hash[i] == input_hash);
  end

  // Correct the match for the edge that ends this cycle: an entry freed by a
  // granted write loses its bit, and the entry that the update ahead
  // allocates gains one when the two PCs are equal.
  assign input_kept = input_hit & ~entry_release;
  assign input_kept_any = |(input_hit & ~write_entry) | (~write_grant & |(input_hit & write_entry));
  assign input_same = (input_pc == match_pc) & (input_hash == match_hash);

  // match register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      match_taken <= input_taken;
      match_pc <= input_pc;
      match_target <= input_target[35:0];
      match_type <= input_type;
      match_hash <= input_hash;
      match_index <= btb_index(input_pc[45:4], cfg_index_seed) ^ {7'b0, input_hash};
      match_far <= input_target[45:36] != input_pc[45:36];
      match <= input_kept | (entry_allocate & {ENTRIES{input_same}});
      match_none <= ~input_kept_any & ~(do_allocate & input_same);
    end
  end

  // With the buffer disabled the update is dropped as it leaves the register,
  // and so is an update of the walked context from the walk's clear cycle to
  // its last row write.
  assign walk_drop = walk_clear | walk_rows_running;
  assign match_dropped = walk_drop & (match_hash == walk_hash);
  assign update_valid = match_valid & cfg_btb_enable & ~match_dropped;

  assign free_first = lowest_set(~entry_valid);

  // read the matching entry
  always_comb begin
    merge_kill = 1'b0;
    merge_fresh = 1'b0;
    merge_map = 8'd0;
    merge_kind = 3'd0;
    merge_target = 36'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      merge_kill = merge_kill | (match[i] & entry_view[i].kill);
      merge_fresh = merge_fresh | (match[i] & entry_view[i].fresh);
      merge_map = merge_map | ({8{match[i]}} & entry_view[i].map);
      merge_kind = merge_kind | ({3{match[i]}} & entry_view[i].kind);
      merge_target = merge_target | ({36{match[i]}} & entry_view[i].target);
    end
  end

  // apply the update to that entry and to a new one
  always_comb begin
    if (match_far) begin
      merged_kill = 1'b1;
      merged_fresh = 1'b1;
      merged_map = MAP_IDENTITY;
      created_kill = 1'b1;
      created_fresh = 1'b1;
      created_map = MAP_IDENTITY;
    end else begin
      merged_kill = 1'b0;
      merged_fresh = merge_fresh | merge_kill;
      merged_map = map_step(merge_map, match_taken);
      created_kill = 1'b0;
      created_fresh = 1'b0;
      created_map = map_step(MAP_IDENTITY, match_taken);
    end
  end

  // merge or allocate
  // The entry written in this cycle is freed at this edge, so an update for
  // its PC takes a new entry when the write is granted and merges otherwise.
  assign write_hit = update_valid & write_offer & |(match & write_entry);
  assign write_takeover = write_hit & write_grant;
  assign do_merge = update_valid & ~match_none & ~write_takeover;
  assign do_allocate = update_valid & (match_none | write_takeover);
  assign entry_allocate = {ENTRIES{do_allocate}} & free_first;
  assign entry_release = {ENTRIES{write_grant}} & write_entry;
  assign entry_claim = {ENTRIES{read_grant}} & read_entry;

  // free every entry of the walked context in the walk's clear cycle
  for (genvar i = 0; i < ENTRIES; i++) begin : g_walk_free
    assign walk_free[i] = walk_clear & entry_valid[i] & (entry_hash[i] == walk_hash);
  end
  assign entry_change = ({ENTRIES{do_merge}} & match) | entry_allocate;

  // entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_busy <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_release & ~walk_free) | entry_allocate;
      entry_busy <= ((entry_busy & ~entry_release) | entry_claim) & ~walk_free;
    end
  end

  // entry fields
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic gate_enable;
    logic entry_clk;
    logic [45:0] pc;
    logic [3:0] hash;
    logic [10:0] index;
    logic kill;
    logic fresh;
    logic [7:0] map;
    logic [2:0] kind;
    logic [35:0] target;

    // Fields load whatever the grants do. The free entry takes the update as a
    // new entry and stays invalid unless it is allocated, and an entry that is
    // freed at this edge may take a merge that nobody reads.
    assign gate_enable = (update_valid & (match[i] | free_first[i])) | ~rst_n;

    btb_clock_gate u_clock_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (free_first[i]) begin
        pc <= match_pc;
        hash <= match_hash;
        index <= match_index;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (free_first[i]) begin
        kill <= created_kill;
        fresh <= created_fresh;
        map <= created_map;
      end else if (match[i]) begin
        kill <= merged_kill;
        fresh <= merged_fresh;
        map <= merged_map;
      end
    end

    // A far update keeps the type and target of the last near one.
    always_ff @(posedge entry_clk) begin
      if (free_first[i] || !match_far) begin
        kind <= match_type;
        target <= match_target;
      end
    end

    assign entry_pc[i] = pc;
    assign entry_hash[i] = hash;
    assign entry_index[i] = index;
    assign entry_view[i] = '{valid: entry_valid[i], kill: kill, fresh: fresh, map: map, kind: kind, target: target};
  end

  // snapshot undo register
  // The lanes compare in the cycle after their issue cycle, against the
  // entries as they stood at its start, so the entry that a merge or an
  // allocation changed at the last edge is shown with its previous fields.
  // An entry freed by a write needs no undo, because the write was granted
  // only on a bank that no lane used, and so no lane block of that cycle
  // lies in its PC's block. An entry freed by a walk's clear is shown valid
  // once more. PCs never change on a valid entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_entry <= '0;
      walk_freed <= '0;
    end else begin
      changed_entry <= entry_change;
      walk_freed <= walk_free;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      changed_fields <= '{valid: do_merge, kill: merge_kill, fresh: merge_fresh, map: merge_map, kind: merge_kind, target: merge_target};
    end
  end

  // entries at the start of the previous cycle
  for (genvar i = 0; i < ENTRIES; i++) begin : g_past
    always_comb begin
      entry_shown[i] = entry_view[i];
      entry_shown[i].valid = entry_valid[i] | walk_freed[i];
    end

    assign entry_past[i] = changed_entry[i] ? changed_fields : entry_shown[i];
  end

  // snapshot for the two lanes
  for (genvar q = 0; q < 2; q++) begin : g_query
    btb_wb_forward u_forward (
      .block(query_block[q]),
      .block_hash(query_hash[q]),
      .entry_pc(entry_pc),
      .entry_hash(entry_hash),
      .entry_view(entry_past),
      .forward(query_forward[q])
    );
  end

  // read-modify-write slots
  // A read always goes into a slot that is free at the start of the cycle.
  // A walk's clear drops the slots of its context's entries, and the read
  // granted for such an entry in that cycle.
  assign new_slot = slot_busy[0];
  assign claim_discard = walk_clear & ~read_walker & (claim_hash == walk_hash);

  for (genvar k = 0; k < 2; k++) begin : g_slot_control
    assign slot_discard[k] = walk_clear & slot_busy[k] & ~slot_walker[k] & (slot_hash[k] == walk_hash);
    assign slot_claim[k] = read_grant & ~claim_discard & (new_slot == 1'(k));
    assign slot_release[k] = write_grant & (write_slot == 1'(k));
    assign slot_capture[k] = slot_busy[k] & (slot_phase[k] == READ_SECOND);
    assign holding_soon[k] = slot_busy[k] & (slot_phase[k] != READ_FIRST);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
    end else begin
      slot_busy <= (slot_busy & ~slot_release & ~slot_discard) | slot_claim;
    end
  end

  // entry of the granted read
  always_comb begin
    claim_pc = '0;
    claim_hash = '0;
    claim_fields = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      claim_pc = claim_pc | (read_entry[i] ? entry_pc[i] : '0);
      claim_hash = claim_hash | (read_entry[i] ? entry_hash[i] : '0);
      claim_fields = claim_fields | (read_entry[i] ? entry_view[i] : '0);
    end
  end

  assign claim_tag = btb_tag(claim_pc[45:4], cfg_tag_seed);
  assign claim_merge = update_valid & |(match & read_entry);

  // Each slot keeps a copy of its entry, updated by the same merges, so that
  // the written row needs no entry select. A free slot loads the offered
  // entry in every cycle, so the late read grant only sets it busy.
  // A walker row is held as a kill that matches no way, so the row builder
  // writes back the row as captured, with the walked context's ways cleared.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [1:0] phase;
    logic walker;
    logic [ENTRIES-1:0] entry;
    logic [3:0] hash;
    logic [10:0] index;
    logic [13:0] tag;
    logic [3:0] number;
    logic kill;
    logic fresh;
    logic [7:0] map;
    logic [2:0] kind;
    logic [35:0] target;
    logic merged;
    logic row_enable;
    logic row_clk;
    logic [127:0] row;
    logic found;
    logic replace_way;
    logic [1:0] row_hyst;
    logic found_read;
    logic replace_read;
    logic [1:0] row_hyst_read;
    logic [127:0] row_read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= READ_FIRST;
      end else if (!slot_busy[k]) begin
        phase <= READ_FIRST;
      end else if (phase == READ_FIRST) begin
        phase <= READ_SECOND;
      end else if (phase == READ_SECOND) begin
        phase <= HOLD;
      end
    end

    always_ff @(posedge clk) begin
      if (!slot_busy[k]) begin
        walker <= read_walker;
        entry <= read_entry;
        hash <= claim_hash;
        index <= read_index;
        tag <= claim_tag;
        number <= claim_pc[3:0];
      end
    end

    // follow the merges into the entry
    assign merged = slot_busy[k] ? (update_valid & |(match & entry)) : claim_merge;

    always_ff @(posedge clk) begin
      if (merged) begin
        kill <= merged_kill;
        fresh <= merged_fresh;
        map <= merged_map;
      end else if (!slot_busy[k]) begin
        kill <= claim_fields.kill | read_walker;
        fresh <= claim_fields.fresh;
        map <= claim_fields.map;
      end
    end

    always_ff @(posedge clk) begin
      if (merged && !match_far) begin
        kind <= match_type;
        target <= match_target;
      end else if (!slot_busy[k]) begin
        kind <= claim_fields.kind;
        target <= claim_fields.target;
      end
    end

    // check the row as it returns, two cycles after the grant
    btb_wb_row_check u_row_check (
      .row(read_row_data),
      .tag(tag),
      .slot(number),
      .hash(hash),
      .found(found_read),
      .replace_way(replace_read),
      .row_hyst(row_hyst_read)
    );

    // clear the walked context's ways of a walker row
    for (genvar w = 0; w < 2; w++) begin : g_walk_way
      logic cleared;
      assign cleared = walker & read_row_data[64*w + WAY_VALID] & (read_row_data[64*w + WAY_HASH_LSB +: 4] == walk_hash);
      assign row_read[64*w +: 64] = read_row_data[64*w +: 64] & {64{~cleared}};
    end

    assign row_enable = slot_capture[k] | ~rst_n;

    btb_clock_gate u_clock_gate (
      .clk(clk),
      .enable(row_enable),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row <= '0;
        found <= 1'b0;
        replace_way <= 1'b0;
        row_hyst <= 2'd0;
      end else begin
        row <= row_read;
        found <= found_read & ~walker;
        replace_way <= replace_read;
        row_hyst <= row_hyst_read;
      end
    end

    assign slot_phase[k] = phase;
    assign slot_walker[k] = walker;
    assign slot_hash[k] = hash;
    assign slot_entry[k] = entry;
    assign slot_index[k] = index;
    assign slot_tag[k] = tag;
    assign slot_number[k] = number;
    assign slot_kill[k] = kill;
    assign slot_fresh[k] = fresh;
    assign slot_map[k] = map;
    assign slot_kind[k] = kind;
    assign slot_target[k] = target;
    assign slot_row[k] = row;
    assign slot_found[k] = found;
    assign slot_replace_way[k] = replace_way;
    assign slot_row_hyst[k] = row_hyst;
  end

  // oldest slot
  // A write always frees the oldest slot, so the other one takes its place,
  // and so does a walk's clear that drops the oldest slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 1'b0;
    end else if (write_grant) begin
      oldest <= ~oldest;
    end else if (slot_discard[oldest]) begin
      oldest <= ~oldest;
    end else if (slot_busy == 2'b00) begin
      oldest <= 1'b0;
    end
  end

  // next write offer
  assign write_next_slot = oldest ^ (write_grant | slot_discard[oldest]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_offer <= 1'b0;
      write_slot <= 1'b0;
      write_entry <= '0;
      write_index <= 11'd0;
    end else begin
      write_offer <= holding_soon[write_next_slot] & ~slot_discard[write_next_slot];
      write_slot <= write_next_slot;
      write_entry <= slot_entry[write_next_slot];
      write_index <= slot_index[write_next_slot];
    end
  end

  assign write_bank = write_index[2:0];
  assign write_row = write_index[10:3];

  // build the written row
  btb_wb_row_builder u_row_builder (
    .row(slot_row[write_slot]),
    .found(slot_found[write_slot]),
    .replace_way(slot_replace_way[write_slot]),
    .row_hyst(slot_row_hyst[write_slot]),
    .tag(slot_tag[write_slot]),
    .slot(slot_number[write_slot]),
    .hash(slot_hash[write_slot]),
    .kill(slot_kill[write_slot]),
    .fresh(slot_fresh[write_slot]),
    .map(slot_map[write_slot]),
    .kind(slot_kind[write_slot]),
    .target(slot_target[write_slot]),
    .written(write_data)
  );

  // new entry
  always_comb begin
    free_number = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_number = free_number | ({4{free_first[i]}} & 4'(i));
    end
  end

  // compare the rows with the rows in flight
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign same_slot[0][i] = entry_index[i] == slot_index[0];
    assign same_slot[1][i] = entry_index[i] == slot_index[1];
    assign same_read[i] = entry_index[i] == read_index;
  end

  assign new_same_slot[0] = match_index == slot_index[0];
  assign new_same_slot[1] = match_index == slot_index[1];
  assign new_same_read = match_index == read_index;
  assign read_after = read_number + 4'd1;

  // next read offer for each outcome of the two grants
  // The grants come late in the cycle, so all four offers are chosen ahead
  // and the grants only select one of them at the edge. The entry that the
  // waiting update may take is added last, because its allocation waits for
  // the PC compare. The walker's next row goes ahead of every entry.
  for (genvar g = 0; g < 4; g++) begin : g_pick
    localparam bit READ_GRANTED = g[1];
    localparam bit WRITE_GRANTED = g[0];
    logic walker_granted;
    logic walker_left;
    logic [10:0] walker_row;
    logic [10:0] walker_index;
    logic [1:0] walker_conflict;
    logic [1:0] walker_busy;
    logic walker_offer;
    logic allocated;
    logic [ENTRIES-1:0] released;
    logic [ENTRIES-1:0] busy_soon;
    logic [1:0] busy_slots;
    logic full;
    logic [ENTRIES-1:0] conflict [2];
    logic [1:0] new_conflict;
    logic [ENTRIES-1:0] blocked;
    logic [ENTRIES-1:0] eligible;
    logic new_ready;
    logic [3:0] start;
    logic found;
    logic [ENTRIES-1:0] choice;
    logic [3:0] number;
    logic [10:0] index;
    logic [ENTRIES-1:0] from_start;
    logic [ENTRIES-1:0] below_new;
    logic [ENTRIES-1:0] ahead_of_new;
    logic new_first;
    logic take_new;

    assign allocated = update_valid & (match_none | (write_hit & WRITE_GRANTED));
    assign released = WRITE_GRANTED ? write_entry : '0;
    assign busy_soon = (entry_busy & ~released) | (READ_GRANTED ? read_entry : '0);

    // walker row after this edge
    assign walker_granted = READ_GRANTED & read_walker;
    assign walker_left = ~walk_cancel & (walk_clear | (walk_left & ~(walker_granted & (walk_row == LAST_WALK_ROW))));
    assign walker_row = walk_clear ? 11'd0 : (walker_granted ? walk_row + 11'd1 : walk_row);
    assign walker_index = {walker_row[7:0], walker_row[10:8]};

    for (genvar k = 0; k < 2; k++) begin : g_busy
      logic claimed;
      assign claimed = READ_GRANTED & ~claim_discard & (new_slot == 1'(k));
      assign busy_slots[k] = (slot_busy[k] & ~slot_discard[k] & ~(WRITE_GRANTED & (write_slot == 1'(k)))) | claimed;
      assign conflict[k] = claimed ? same_read : same_slot[k];
      assign new_conflict[k] = claimed ? new_same_read : new_same_slot[k];
      assign walker_conflict[k] = busy_slots[k] & (walker_index == (claimed ? read_index : slot_index[k]));
      assign walker_busy[k] = busy_slots[k] & (claimed ? read_walker : slot_walker[k]);
    end

    assign full = &busy_slots;
    assign blocked = ({ENTRIES{busy_slots[0]}} & conflict[0]) | ({ENTRIES{busy_slots[1]}} & conflict[1]);
    assign eligible = entry_valid & ~released & ~busy_soon & ~blocked & ~walk_free & {ENTRIES{~full}};
    assign new_ready = ~full & ~(busy_slots[0] & new_conflict[0]) & ~(busy_slots[1] & new_conflict[1]);
    assign start = (READ_GRANTED & ~read_walker) ? read_after : pointer;
    assign walker_offer = walker_left & ~drain_next & ~full & ~|walker_busy & ~|walker_conflict;

    btb_wb_read_pick u_pick (
      .eligible(eligible),
      .start(start),
      .entry_index(entry_index),
      .found(found),
      .choice(choice),
      .number(number),
      .index(index)
    );

    // take the new entry when no eligible entry lies between the pointer and it
    assign from_start = {ENTRIES{1'b1}} << start;
    assign below_new = ~({ENTRIES{1'b1}} << free_number);
    assign ahead_of_new = (start <= free_number) ? (from_start & below_new) : (from_start | below_new);
    assign new_first = ~|(eligible & ahead_of_new);
    assign take_new = allocated & new_ready & new_first;

    assign pick_found[g] = walker_offer | found | (allocated & new_ready);
    assign pick_walker[g] = walker_offer;
    assign pick_choice[g] = walker_offer ? '0 : (take_new ? free_first : choice);
    assign pick_number[g] = take_new ? free_number : number;
    assign pick_index[g] = walker_offer ? walker_index : (take_new ? match_index : index);
  end

  assign grants = {read_grant, write_grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_offer <= 1'b0;
      read_walker <= 1'b0;
      read_entry <= '0;
      read_number <= 4'd0;
      read_index <= 11'd0;
    end else begin
      read_offer <= pick_found[grants];
      read_walker <= pick_walker[grants];
      read_entry <= pick_choice[grants];
      read_number <= pick_number[grants];
      read_index <= pick_index[grants];
    end
  end

  assign read_bank = read_index[2:0];
  assign read_row = read_index[10:3];

  // search pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'd0;
    end else if (read_grant && !read_walker) begin
      pointer <= read_after;
    end
  end

  // walker rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_left <= 1'b0;
      walk_row <= 11'd0;
    end else if (walk_cancel) begin
      walk_left <= 1'b0;
      walk_row <= 11'd0;
    end else if (walk_clear) begin
      walk_left <= 1'b1;
      walk_row <= 11'd0;
    end else if (read_grant && read_walker) begin
      walk_left <= walk_row != LAST_WALK_ROW;
      walk_row <= walk_row + 11'd1;
    end
  end

  assign walk_rows_running = walk_left | (|(slot_busy & slot_walker));
  assign walk_rows_done = write_grant & slot_walker[write_slot] & (write_index == LAST_WALK_INDEX);

  // free entries and room
  // Room is decided from the count after this edge against the updates in
  // both registers after it. Only the write grant and the accept are late, so
  // the compares are made for each of their values and they select last.
  assign allocate_always = update_valid & match_none;
  assign walk_count = count_set(walk_free);
  assign write_walked = |(walk_free & write_entry);
  assign free_after = free_count - 5'(allocate_always) + walk_count;
  assign free_extra = write_grant & ~slot_walker[write_slot] & ~write_hit & ~write_walked;
  assign room_if_none = free_after > 5'(input_valid);
  assign room_if_accept = free_after > 5'(input_valid) + 5'd1;
  assign room_if_free = free_after >= 5'(input_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 5'(ENTRIES);
    end else begin
      free_count <= free_after + 5'(free_extra);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else if (free_extra) begin
      room <= train_accept ? room_if_none : room_if_free;
    end else begin
      room <= train_accept ? room_if_accept : room_if_none;
    end
  end

  assign empty = ~|entry_valid & ~input_valid & ~match_valid & ~|slot_busy;

  // protocol checks
  a_read_grant: assert property (@(posedge clk) disable iff (!rst_n) read_grant |-> read_offer);
  a_write_grant: assert property (@(posedge clk) disable iff (!rst_n) write_grant |-> write_offer);
  a_accept: assert property (@(posedge clk) disable iff (!rst_n) train_accept |-> train_valid);
  a_one_per_row: assert property (@(posedge clk) disable iff (!rst_n) (&slot_busy) |-> (slot_index[0] != slot_index[1]));
  a_walker_read: assert property (@(posedge clk) disable iff (!rst_n) (read_offer && read_walker) |-> (read_entry == '0));
  a_oldest: assert property (@(posedge clk) disable iff (!rst_n) (|slot_busy) |-> slot_busy[oldest]);
  a_write_oldest: assert property (@(posedge clk) disable iff (!rst_n) write_offer |-> (write_slot == oldest));
  a_free_entry: assert property (@(posedge clk) disable iff (!rst_n) do_allocate |-> (|free_first));
  a_match_none: assert property (@(posedge clk) disable iff (!rst_n) match_valid |-> (match_none == !(|match)));

  // The registered match must equal a compare with the entries of this cycle.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match_check
    a_match_exact: assert property (@(posedge clk) disable iff (!rst_n) (match_valid && !match_dropped) |-> (match[i] == (entry_valid[i] && entry_pc[i] == match_pc && entry_hash[i] == match_hash)));
  end

endmodule
