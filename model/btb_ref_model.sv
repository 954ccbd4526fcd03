// carmine_btb reference model
package btb_ref_model_pkg;
  import btb_pkg::*;

  typedef struct packed {
    logic        lookup_valid;
    logic [41:0] lookup_addr_0;
    logic [41:0] lookup_addr_1;
    logic [3:0]  lookup_offset_0;
    logic [3:0]  lookup_offset_1;
    logic [7:0]  lookup_context;
    logic        train_valid;
    logic [45:0] train_pc;
    logic [45:0] train_target;
    logic [2:0]  train_type;
    logic        train_taken;
    logic [7:0]  train_context;
  } core_inputs_t;

  typedef struct packed {
    logic        lookup_ready;
    logic        train_ready;
    logic        pred_valid;
    logic        pred_hit_0;
    logic [3:0]  pred_offset_0;
    logic [2:0]  pred_type_0;
    logic [45:0] pred_target_0;
    logic        pred_hit_1;
    logic [3:0]  pred_offset_1;
    logic [2:0]  pred_type_1;
    logic [45:0] pred_target_1;
    logic        pred_l0_valid;
    logic        pred_l0_hit;
    logic        pred_l0_block;
    logic [3:0]  pred_l0_offset;
    logic [2:0]  pred_l0_type;
    logic [45:0] pred_l0_target;
  } core_outputs_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] data;
  } ring_outputs_t;

  typedef struct packed {
    logic        hit;
    logic [3:0]  offset;
    logic [2:0]  kind;
    logic [45:0] target;
  } block_result_t;

  typedef struct packed {
    logic [1:0][41:0]     addr;
    logic [1:0][3:0]      start;
    logic [1:0][2:0]      bank;
    logic [1:0][7:0]      row;
    logic [1:0][13:0]     tag;
    logic [3:0]           hash;
    block_result_t [1:0]  result;
    logic [1:0]           done;
    logic                 has_prev;
    logic [41:0]          prev_key;
    logic [3:0]           prev_hash;
  } lookup_request_t;

  typedef struct packed {
    logic         valid;
    logic [45:0]  pc;
    logic [3:0]   hash;
    logic         kill;
    logic         fresh;
    logic [7:0]   map;
    logic [2:0]   kind;
    logic [35:0]  target;
    logic         busy;
    logic [63:0]  read_cycle;
    logic [127:0] row_read;
  } wb_entry_t;

  typedef struct packed {
    logic        valid;
    logic [41:0] key;
    logic [3:0]  hash;
    logic        block;
    logic [3:0]  slot;
    logic [2:0]  kind;
    logic [45:0] target;
  } l0_entry_t;

  typedef struct packed {
    logic        valid;
    logic [45:0] pc;
    logic [3:0]  hash;
    logic [45:0] target;
    logic [2:0]  kind;
    logic        taken;
  } update_t;

  // one walker row reading or holding
  typedef struct packed {
    logic         valid;
    logic [2:0]   bank;
    logic [7:0]   row;
    logic [10:0]  number;
    logic [63:0]  read_cycle;
    logic [127:0] row_read;
  } walk_row_t;

  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [3:0] REVISION = 4'd2;
  localparam int REQUEST_SLOTS = 16;
  localparam int WALK_ROWS = BANKS * ROWS;
  localparam int WALK_TAIL = 6;

  // context hash of the final revision
  function automatic logic [3:0] context_hash(logic [7:0] context_field);
    return context_field[3:0] ^ context_field[7:4];
  endfunction

  class btb_ref_model;

    int l0_entries;
    bit trace;

    // reset inputs and synchronizers
    bit core_rst_n;
    bit ring_rst_n;
    bit [1:0] core_sync;
    bit [1:0] ring_sync;

    // ring node
    logic [1:0]  ring_control;
    logic [15:0] ring_index_seed;
    logic [15:0] ring_tag_seed;
    bit          ring_toggle;
    bit          ring_first;
    bit [2:0]    reload_sync;
    bit          frame_data_next;
    bit          frame_served;
    bit          frame_write;
    bit [2:0]    frame_address;
    ring_outputs_t ring_out;
    logic [7:0]  ring_walk_context;
    bit          ring_walk_request;
    bit [1:0]    busy_sync;

    // configuration in the core
    bit [1:0]    toggle_sync;
    bit          toggle_seen;
    bit          reload;
    bit          core_first;
    logic [1:0]  control;
    logic [15:0] index_seed;
    logic [15:0] tag_seed;
    bit          pending;
    logic [1:0]  pending_control;
    logic [15:0] pending_index_seed;
    logic [15:0] pending_tag_seed;
    bit          sweep_active;
    int          sweep_row;

    // walker
    bit [1:0]    walk_request_sync;
    bit          walk_busy;
    bit          walk_running;
    logic [3:0]  walk_hash;
    int          walk_next_row;
    walk_row_t   walk_rows [2];
    bit          walk_clear_due;
    bit          walk_written_all;
    longint      walk_last_write;
    longint      walk_start_cycle;

    // table
    logic [127:0] sram [BANKS][ROWS];

    // lookup pipeline
    lookup_request_t    requests [REQUEST_SLOTS];
    int          next_id;
    int          queue_ids [$];
    bit          held_valid;
    int          held_id;
    int          held_block;
    longint      response_cycles [$];
    int          response_ids [$];
    bit          response_valid;
    int          response_id;

    // training
    update_t     input_reg;
    update_t     match_reg;
    wb_entry_t   wb [WB_ENTRIES];
    int          wb_pointer;

    // L0
    l0_entry_t   l0 [];
    int          l0_pointer;
    bit          l0_have_last;
    logic [41:0] l0_last_key;
    logic [3:0]  l0_last_hash;

    // registered outputs
    core_outputs_t out_reg;
    longint        cycle;

    // coverage of corner cases
    int unsigned coverage [string];
    int          last_write_bank;
    int          last_write_row;
    longint      last_write_cycle;

    function new(int l0_size = 32);
      l0_entries = l0_size;
      l0 = new[l0_size];
      core_rst_n = 0;
      ring_rst_n = 0;
      core_sync = 0;
      ring_sync = 0;
      ring_toggle = 0;
      toggle_sync = 0;
      toggle_seen = 0;
      busy_sync = 0;
      walk_request_sync = 0;
      foreach (sram[b, r]) sram[b][r] = '0;
      reset_ring();
      reset_core();
      cycle = 0;
      last_write_cycle = -10;
    endfunction

    function void note_case(string name);
      if (coverage.exists(name)) coverage[name]++;
      else coverage[name] = 1;
    endfunction

    function int unsigned covered(string name);
      return coverage.exists(name) ? coverage[name] : 0;
    endfunction

    // asynchronous assertion of the resets
    function void set_core_rst_n(bit value);
      core_rst_n = value;
      if (!value) core_sync = 0;
    endfunction

    function void set_ring_rst_n(bit value);
      ring_rst_n = value;
      if (!value) ring_sync = 0;
    endfunction

    function bit core_released();
      return core_sync[1];
    endfunction

    function bit ring_released();
      return ring_sync[1];
    endfunction

    // outputs, gated with the synchronized resets
    function core_outputs_t core_outputs();
      return core_sync[1] ? out_reg : '0;
    endfunction

    function ring_outputs_t ring_outputs();
      return ring_sync[1] ? ring_out : '0;
    endfunction

    // hashing with the applied seeds and the context hash
    function logic [10:0] index_of(logic [41:0] block, logic [3:0] hash);
      return btb_index(block, index_seed) ^ {7'b0, hash};
    endfunction

    function logic [2:0] bank_of(logic [41:0] block, logic [3:0] hash);
      logic [10:0] index;
      index = index_of(block, hash);
      return index[2:0];
    endfunction

    function logic [7:0] row_of(logic [41:0] block, logic [3:0] hash);
      logic [10:0] index;
      index = index_of(block, hash);
      return index[10:3];
    endfunction

    function logic [13:0] tag_of(logic [41:0] block);
      return btb_tag(block, tag_seed);
    endfunction

    // way fields
    function logic [63:0] way_of(logic [127:0] row, int way);
      return way ? row[127:64] : row[63:0];
    endfunction

    function int matching_way(logic [127:0] row, logic [13:0] tag, logic [3:0] slot, logic [3:0] hash);
      for (int way = 0; way < 2; way++) begin
        logic [63:0] entry;
        entry = way_of(row, way);
        if (entry[WAY_VALID] && entry[WAY_TAG_LSB +: 14] == tag && entry[WAY_SLOT_LSB +: 4] == slot
            && entry[3:0] == hash) return way;
      end
      return -1;
    endfunction

    function logic [1:0] written_hyst(wb_entry_t entry, logic [127:0] row, logic [13:0] tag);
      int way;
      logic [1:0] hyst;
      way = matching_way(row, tag, entry.pc[3:0], entry.hash);
      hyst = 2'd1;
      if (way >= 0 && !entry.fresh) begin
        logic [63:0] bits;
        bits = way_of(row, way);
        hyst = bits[WAY_HYST_LSB +: 2];
      end
      return map_apply(entry.map, hyst);
    endfunction

    // ring reset state
    function void reset_ring();
      ring_control = CONTROL_RESET;
      ring_index_seed = '0;
      ring_tag_seed = '0;
      ring_toggle = 0;
      ring_first = 1;
      reload_sync = 0;
      frame_data_next = 0;
      frame_served = 0;
      frame_write = 0;
      frame_address = 0;
      ring_out = '0;
      ring_walk_context = '0;
      ring_walk_request = 0;
    endfunction

    // core reset state
    function void clear_l0();
      foreach (l0[i]) l0[i] = '0;
      l0_pointer = 0;
      l0_have_last = 0;
      l0_last_key = '0;
      l0_last_hash = '0;
    endfunction

    function void clear_walk();
      walk_busy = 0;
      walk_running = 0;
      walk_hash = '0;
      walk_next_row = 0;
      walk_rows[0] = '0;
      walk_rows[1] = '0;
      walk_clear_due = 0;
      walk_written_all = 0;
      walk_last_write = 0;
    endfunction

    function void reset_core();
      queue_ids.delete();
      held_valid = 0;
      held_id = 0;
      held_block = 0;
      response_cycles.delete();
      response_ids.delete();
      response_valid = 0;
      response_id = 0;
      next_id = 0;
      input_reg = '0;
      match_reg = '0;
      foreach (wb[i]) wb[i] = '0;
      wb_pointer = 0;
      clear_l0();
      clear_walk();
      sweep_active = 1;
      sweep_row = 0;
      pending = 0;
      reload = 0;
      core_first = 1;
      control = CONTROL_RESET;
      index_seed = '0;
      tag_seed = '0;
      out_reg = '0;
    endfunction

    function logic [7:0] ring_register(bit [2:0] address);
      case (address)
        3'd0: return {6'b0, ring_control};
        3'd1: return ring_index_seed[7:0];
        3'd2: return ring_index_seed[15:8];
        3'd3: return ring_tag_seed[7:0];
        3'd4: return ring_tag_seed[15:8];
        3'd5: return {REVISION, 3'b0, reload_sync[1]};
        3'd6: return ring_walk_context;
        3'd7: return {7'b0, ring_walk_request || busy_sync[1]};
        default: return 8'h00;
      endcase
    endfunction

    // one ring_clk edge
    function void ring_step(bit in_valid, logic [7:0] in_data);
      bit in_reset;
      bit flip;
      bit busy_seen;
      bit walk_ignored;
      in_reset = !ring_sync[1];
      ring_sync = ring_rst_n ? {ring_sync[0], 1'b1} : 2'b00;

      // The busy synchronizer has no reset and keeps sampling through the ring reset.
      busy_seen = busy_sync[1];
      if (in_reset) begin
        busy_sync = {busy_sync[0], walk_busy};
        reset_ring();
        return;
      end

      // toggle after reset and on a reload request
      flip = ring_first || (reload_sync[1] && !reload_sync[2]);
      ring_first = 0;

      // frames
      ring_out.valid = in_valid;
      ring_out.data = in_valid ? in_data : 8'h00;
      if (!in_valid) begin
        frame_data_next = 0;
      end else if (!frame_data_next) begin
        frame_data_next = 1;
        frame_served = 0;
        if (in_data[7:4] == 4'd0) begin
          frame_served = 1;
          frame_write = in_data[3];
          frame_address = in_data[2:0];
          ring_out.data = {4'hf, in_data[3:0]};
          note_case("ring_frame_served");
        end else if (in_data[7:4] != 4'hf) begin
          ring_out.data = {in_data[7:4] - 4'd1, in_data[3:0]};
          note_case("ring_frame_forwarded");
        end else begin
          note_case("ring_frame_passed");
        end
      end else begin
        frame_data_next = 0;
        if (frame_served && frame_write) begin
          walk_ignored = ring_walk_request || busy_seen;
          case (frame_address)
            3'd0: ring_control = in_data[1:0];
            3'd1: ring_index_seed[7:0] = in_data;
            3'd2: ring_index_seed[15:8] = in_data;
            3'd3: ring_tag_seed[7:0] = in_data;
            3'd4: ring_tag_seed[15:8] = in_data;
            3'd6: if (!walk_ignored) ring_walk_context = in_data;
            3'd7: if (!walk_ignored && in_data[0]) ring_walk_request = 1;
            default: ;
          endcase
          if (frame_address >= 3'd6 && walk_ignored) note_case("walk_write_ignored");
          if (frame_address <= 3'd4) flip = 1;
          note_case("ring_write");
        end else if (frame_served) begin
          ring_out.data = ring_register(frame_address);
          note_case("ring_read");
        end
      end
      if (flip) ring_toggle = !ring_toggle;
      if (busy_seen && ring_walk_request) begin
        ring_walk_request = 0;
        note_case("walk_request_cleared");
      end
      reload_sync = {reload_sync[1:0], reload};
      busy_sync = {busy_sync[0], walk_busy};
    endfunction

    // lookup result of one block in its issue cycle
    function block_result_t lookup_block(logic [41:0] addr, logic [3:0] start, logic [2:0] bank,
                                         logic [7:0] row, logic [13:0] tag, logic [3:0] hash);
      block_result_t result;
      logic [127:0] data;
      int snapshot [SLOTS];
      data = sram[bank][row];
      result = '0;
      foreach (snapshot[s]) snapshot[s] = -1;
      foreach (wb[i]) begin
        if (wb[i].valid && wb[i].pc[45:4] == addr && wb[i].hash == hash) snapshot[wb[i].pc[3:0]] = i;
      end
      if (!control[0]) return result;

      for (int slot = int'(start); slot < SLOTS; slot++) begin
        if (snapshot[slot] >= 0) begin
          wb_entry_t entry;
          logic [1:0] hyst;
          entry = wb[snapshot[slot]];
          if (entry.kill) continue;
          hyst = written_hyst(entry, data, tag);
          if (hyst[1]) begin
            result.hit = 1;
            result.offset = slot[3:0];
            result.kind = entry.kind;
            result.target = {addr[41:32], entry.target};
            note_case("hit_from_buffer");
            return result;
          end
        end else begin
          for (int way = 0; way < 2; way++) begin
            logic [63:0] bits;
            bits = way_of(data, way);
            if (bits[WAY_VALID] && bits[WAY_TAG_LSB +: 14] == tag && bits[WAY_SLOT_LSB +: 4] == slot[3:0]
                && bits[3:0] == hash && bits[WAY_HYST_LSB + 1]) begin
              result.hit = 1;
              result.offset = slot[3:0];
              result.kind = bits[WAY_TYPE_LSB +: 3];
              result.target = {addr[41:32], bits[WAY_TARGET_LSB +: 36]};
              note_case("hit_from_row");
              return result;
            end
          end
        end
      end
      return result;
    endfunction

    // issue one block in a lane
    function void issue(int id, int block);
      lookup_request_t request;
      request = requests[id % REQUEST_SLOTS];
      request.result[block] = lookup_block(request.addr[block], request.start[block], request.bank[block],
                                           request.row[block], request.tag[block], request.hash);
      request.done[block] = 1;
      if (walk_running && walk_hash == request.hash) note_case("walked_context_lookup_in_walk");
      if (last_write_cycle == cycle - 1 && last_write_bank == int'(request.bank[block])
          && last_write_row == int'(request.row[block]) && held_valid && held_id == id && held_block == block) begin
        note_case("held_block_row_written_in_hold_cycle");
      end
      requests[id % REQUEST_SLOTS] = request;
      if (request.done == 2'b11) begin
        response_cycles.push_back(cycle + 4);
        response_ids.push_back(id);
      end
    endfunction

    // build a written row
    function logic [127:0] written_row(wb_entry_t entry);
      logic [127:0] row;
      logic [13:0] tag;
      logic [63:0] bits;
      int way;
      row = entry.row_read;
      tag = tag_of(entry.pc[45:4]);
      way = matching_way(row, tag, entry.pc[3:0], entry.hash);
      if (entry.kill) begin
        if (way == 0) row[63:0] = '0;
        if (way == 1) row[127:64] = '0;
        return row;
      end
      bits = '0;
      bits[WAY_VALID] = 1;
      bits[WAY_TAG_LSB +: 14] = tag;
      bits[WAY_SLOT_LSB +: 4] = entry.pc[3:0];
      bits[WAY_TYPE_LSB +: 3] = entry.kind;
      bits[WAY_HYST_LSB +: 2] = written_hyst(entry, row, tag);
      bits[WAY_TARGET_LSB +: 36] = entry.target;
      bits[3:0] = entry.hash;
      if (way < 0) begin
        logic [63:0] way0;
        logic [63:0] way1;
        way0 = row[63:0];
        way1 = row[127:64];
        if (!way0[WAY_VALID]) way = 0;
        else if (!way1[WAY_VALID]) way = 1;
        else begin
          way = (way1[WAY_HYST_LSB +: 2] < way0[WAY_HYST_LSB +: 2]) ? 1 : 0;
          note_case("write_replaces_valid_way");
        end
      end
      if (way == 0) row[63:0] = bits;
      else row[127:64] = bits;
      return row;
    endfunction

    // a walker row as written: every valid way of the walked hash cleared
    function logic [127:0] walked_row(logic [127:0] row);
      for (int way = 0; way < 2; way++) begin
        logic [63:0] bits;
        bits = way_of(row, way);
        if (bits[WAY_VALID] && bits[3:0] == walk_hash) begin
          if (way == 0) row[63:0] = '0;
          else row[127:64] = '0;
          note_case("walk_clears_way");
        end
      end
      return row;
    endfunction

    // one update acting on a buffer entry
    function void apply_update(int index, update_t update);
      wb_entry_t entry;
      entry = wb[index];
      if (update.target[45:36] != update.pc[45:36]) begin
        entry.kill = 1;
        entry.fresh = 1;
        entry.map = MAP_IDENTITY;
        note_case("far_update");
      end else begin
        if (entry.kill) entry.fresh = 1;
        entry.kill = 0;
        entry.kind = update.kind;
        entry.target = update.target[35:0];
        for (int h = 0; h < 4; h++) entry.map[2*h +: 2] = hyst_step(entry.map[2*h +: 2], update.taken);
      end
      wb[index] = entry;
    endfunction

    // apply a configuration
    function void apply_config(logic [1:0] new_control, logic [15:0] new_index_seed, logic [15:0] new_tag_seed,
                               bit may_sweep);
      if (may_sweep && !sweep_active && (new_index_seed != index_seed || new_tag_seed != tag_seed)) begin
        sweep_active = 1;
        sweep_row = 0;
        note_case("seed_change_sweep");
      end
      control = new_control;
      index_seed = new_index_seed;
      tag_seed = new_tag_seed;
      clear_l0();
      note_case("config_applied");
    endfunction

    function int free_entries();
      int count;
      count = 0;
      foreach (wb[i]) if (!wb[i].valid) count++;
      return count;
    endfunction

    // The bench waits for its own traffic with the walker's rows left out.
    function bit drained(bit with_walker = 1);
      if (queue_ids.size() != 0 || held_valid || response_ids.size() != 0 || response_valid) return 0;
      if (input_reg.valid || match_reg.valid) return 0;
      foreach (wb[i]) if (wb[i].valid) return 0;
      if (with_walker) foreach (walk_rows[i]) if (walk_rows[i].valid) return 0;
      return 1;
    endfunction

    // row of a read-modify-write in flight
    function bit row_in_flight(logic [2:0] bank, logic [7:0] row);
      foreach (wb[j]) begin
        if (wb[j].valid && wb[j].busy && bank_of(wb[j].pc[45:4], wb[j].hash) == bank
            && row_of(wb[j].pc[45:4], wb[j].hash) == row) return 1;
      end
      foreach (walk_rows[j]) begin
        if (walk_rows[j].valid && walk_rows[j].bank == bank && walk_rows[j].row == row) return 1;
      end
      return 0;
    endfunction

    function int rmw_in_flight();
      int count;
      count = 0;
      foreach (wb[i]) if (wb[i].valid && wb[i].busy) count++;
      foreach (walk_rows[i]) if (walk_rows[i].valid) count++;
      return count;
    endfunction

    // one core_clk edge
    function void core_step(core_inputs_t in);
      bit in_reset;
      bit lookup_fire;
      bit train_fire;
      bit capture;
      bit was_sweeping;
      bit was_drained;
      bit walk_seen;
      bit walk_take;
      bit walk_busy_fall;
      bit walk_drop;
      bit walk_l0_block;
      logic [3:0] walked_hash;
      bit [7:0] lane_banks;
      int write_index;
      int write_walk;
      int read_index;
      bit read_walk;
      core_outputs_t next;

      in_reset = !core_sync[1];
      core_sync = core_rst_n ? {core_sync[0], 1'b1} : 2'b00;

      // configuration toggle, followed during reset
      capture = !in_reset && (toggle_sync[1] != toggle_seen);
      toggle_seen = toggle_sync[1];
      toggle_sync = {toggle_sync[0], ring_toggle};

      // walk request, also followed during reset
      walk_seen = walk_request_sync[1];
      walk_request_sync = {walk_request_sync[0], ring_walk_request};

      if (in_reset) begin
        if (walk_running) note_case("walk_dropped_by_core_reset");
        reset_core();
        cycle++;
        return;
      end

      if (core_first) begin
        reload = 1;
        core_first = 0;
      end

      was_drained = drained();
      lookup_fire = in.lookup_valid && out_reg.lookup_ready;
      train_fire = in.train_valid && out_reg.train_ready;
      next = '0;

      // walker start and the windows of its L0 block and update drop, which open in the cycle after the start
      walk_take = walk_seen && !walk_busy && !pending && !sweep_active;
      walk_busy_fall = walk_busy && !walk_running && !walk_seen;
      walked_hash = walk_hash;
      walk_l0_block = walk_running;
      walk_drop = walk_running && !walk_written_all;
      if (walk_seen && !walk_take && !walk_busy && (pending || sweep_active)) note_case("walk_start_waits");
      if (walk_running && pending) note_case("walk_paused_by_drain");

      // L0 read for the accepted request
      if (lookup_fire) begin
        next.pred_l0_valid = 1;
        if (control == 2'b11) begin
          foreach (l0[i]) begin
            if (l0[i].valid && l0[i].key == in.lookup_addr_0 && l0[i].hash == context_hash(in.lookup_context)) begin
              next.pred_l0_hit = 1;
              next.pred_l0_block = l0[i].block;
              next.pred_l0_offset = l0[i].slot;
              next.pred_l0_type = l0[i].kind;
              next.pred_l0_target = l0[i].target;
              note_case("l0_hit");
            end
          end
        end
      end

      // conflict unit
      lane_banks = '0;
      begin
        bit head_present;
        int head_id;
        lookup_request_t head;
        bit next_held_valid;
        int next_held_id;
        int next_held_block;
        bit pop;
        head_present = queue_ids.size() != 0;
        head_id = head_present ? queue_ids[0] : 0;
        head = requests[head_id % REQUEST_SLOTS];
        next_held_valid = 0;
        next_held_id = 0;
        next_held_block = 0;
        pop = 0;
        if (held_valid) begin
          lookup_request_t held;
          held = requests[held_id % REQUEST_SLOTS];
          lane_banks[held.bank[held_block]] = 1;
          issue(held_id, held_block);
          if (head_present) begin
            if (head.bank[0] != held.bank[held_block] || head.bank[1] != held.bank[held_block]) begin
              int lane_block;
              lane_block = (head.bank[0] != held.bank[held_block]) ? 0 : 1;
              lane_banks[head.bank[lane_block]] = 1;
              issue(head_id, lane_block);
              next_held_valid = 1;
              next_held_id = head_id;
              next_held_block = 1 - lane_block;
              pop = 1;
              note_case(lane_block == 0 ? "held_beside_block_0" : "held_beside_block_1");
              if (head.bank[0] == head.bank[1] && head.row[0] == head.row[1]) note_case("same_row_pair_beside_held");
            end else begin
              note_case("head_waits");
            end
          end else begin
            note_case("held_issues_alone");
          end
        end else if (head_present) begin
          pop = 1;
          lane_banks[head.bank[0]] = 1;
          lane_banks[head.bank[1]] = 1;
          if (head.bank[0] != head.bank[1]) begin
            issue(head_id, 0);
            issue(head_id, 1);
          end else if (head.row[0] == head.row[1]) begin
            issue(head_id, 0);
            issue(head_id, 1);
            note_case("same_row_pair_shared");
          end else begin
            issue(head_id, 0);
            next_held_valid = 1;
            next_held_id = head_id;
            next_held_block = 1;
            note_case("same_bank_pair_held");
          end
        end
        if (pop) void'(queue_ids.pop_front());
        held_valid = next_held_valid;
        held_id = next_held_id;
        held_block = next_held_block;
      end

      // write offer: the holding entry or walker row whose read was granted first
      write_index = -1;
      write_walk = -1;
      begin
        longint oldest;
        logic [2:0] bank;
        oldest = -1;
        foreach (wb[i]) begin
          if (wb[i].valid && wb[i].busy && longint'(wb[i].read_cycle) + 3 <= cycle
              && (oldest < 0 || longint'(wb[i].read_cycle) < oldest)) begin
            oldest = longint'(wb[i].read_cycle);
            write_index = i;
          end
        end
        foreach (walk_rows[i]) begin
          if (walk_rows[i].valid && longint'(walk_rows[i].read_cycle) + 3 <= cycle
              && (oldest < 0 || longint'(walk_rows[i].read_cycle) < oldest)) begin
            oldest = longint'(walk_rows[i].read_cycle);
            write_walk = i;
            write_index = -1;
          end
        end
        if (write_index >= 0) bank = bank_of(wb[write_index].pc[45:4], wb[write_index].hash);
        if (write_walk >= 0) bank = walk_rows[write_walk].bank;
        if ((write_index >= 0 || write_walk >= 0) && lane_banks[bank]) begin
          if (write_walk >= 0) note_case("walk_write_blocked_by_lane");
          else note_case("write_blocked_by_lane");
          write_index = -1;
          write_walk = -1;
        end
      end

      // read offer: the walker's next row goes ahead of the buffer's entries
      read_index = -1;
      read_walk = 0;
      begin
        int busy_count;
        logic [2:0] bank;
        logic [2:0] walk_bank;
        logic [7:0] walk_row;
        bit walk_offer;
        busy_count = rmw_in_flight();
        walk_bank = walk_next_row / ROWS;
        walk_row = walk_next_row % ROWS;
        walk_offer = 0;
        if (walk_running && cycle >= walk_start_cycle + 2 && walk_next_row < WALK_ROWS && !pending
            && !walk_rows[0].valid && !walk_rows[1].valid && busy_count < 2) begin
          if (row_in_flight(walk_bank, walk_row)) note_case("walk_waits_for_row");
          else walk_offer = 1;
        end
        if (walk_offer) begin
          read_walk = 1;
          bank = walk_bank;
        end else if (busy_count < 2) begin
          for (int k = 0; k < WB_ENTRIES; k++) begin
            int i;
            bit walker_row;
            i = (wb_pointer + k) % WB_ENTRIES;
            if (!wb[i].valid || wb[i].busy) continue;
            walker_row = 0;
            foreach (walk_rows[j]) begin
              if (walk_rows[j].valid && walk_rows[j].bank == bank_of(wb[i].pc[45:4], wb[i].hash)
                  && walk_rows[j].row == row_of(wb[i].pc[45:4], wb[i].hash)) walker_row = 1;
            end
            if (row_in_flight(bank_of(wb[i].pc[45:4], wb[i].hash), row_of(wb[i].pc[45:4], wb[i].hash))) begin
              note_case(walker_row ? "read_waits_for_walker_row" : "read_waits_for_row");
              continue;
            end
            read_index = i;
            break;
          end
          if (read_index >= 0) bank = bank_of(wb[read_index].pc[45:4], wb[read_index].hash);
        end
        if (read_walk || read_index >= 0) begin
          bit write_on_bank;
          write_on_bank = 0;
          if (write_index >= 0 && bank_of(wb[write_index].pc[45:4], wb[write_index].hash) == bank) write_on_bank = 1;
          if (write_walk >= 0 && walk_rows[write_walk].bank == bank) write_on_bank = 1;
          if (lane_banks[bank]) begin
            note_case(read_walk ? "walk_read_blocked_by_lane" : "read_blocked_by_lane");
            read_index = -1;
            read_walk = 0;
          end else if (write_on_bank) begin
            note_case(read_walk ? "walk_read_blocked_by_write" : "read_blocked_by_write");
            read_index = -1;
            read_walk = 0;
          end
        end
      end

      // match register into the buffer
      begin
        int merge_index;
        int free_index;
        merge_index = -1;
        free_index = -1;
        foreach (wb[i]) begin
          if (wb[i].valid && wb[i].pc == match_reg.pc && wb[i].hash == match_reg.hash) merge_index = i;
          if (!wb[i].valid && free_index < 0) free_index = i;
        end

        // grant the read and the write
        if (read_index >= 0) begin
          wb[read_index].busy = 1;
          wb[read_index].read_cycle = cycle;
          wb[read_index].row_read = sram[bank_of(wb[read_index].pc[45:4], wb[read_index].hash)]
                                        [row_of(wb[read_index].pc[45:4], wb[read_index].hash)];
          wb_pointer = (read_index + 1) % WB_ENTRIES;
        end
        if (read_walk) begin
          int free_row;
          free_row = walk_rows[0].valid ? 1 : 0;
          walk_rows[free_row].valid = 1;
          walk_rows[free_row].bank = walk_next_row / ROWS;
          walk_rows[free_row].row = walk_next_row % ROWS;
          walk_rows[free_row].number = walk_next_row;
          walk_rows[free_row].read_cycle = cycle;
          walk_rows[free_row].row_read = sram[walk_next_row / ROWS][walk_next_row % ROWS];
          walk_next_row++;
          if (capture) note_case("walk_read_in_capture_cycle");
          note_case("walk_row_read");
        end
        if (write_index >= 0) begin
          logic [2:0] bank;
          logic [7:0] row;
          bank = bank_of(wb[write_index].pc[45:4], wb[write_index].hash);
          row = row_of(wb[write_index].pc[45:4], wb[write_index].hash);
          sram[bank][row] = written_row(wb[write_index]);
          if (walk_clear_due && wb[write_index].hash == walk_hash) note_case("walk_clear_in_write_cycle");
          wb[write_index] = '0;
          last_write_bank = bank;
          last_write_row = row;
          last_write_cycle = cycle;
        end
        if (write_walk >= 0) begin
          sram[walk_rows[write_walk].bank][walk_rows[write_walk].row] = walked_row(walk_rows[write_walk].row_read);
          if (walk_rows[write_walk].number == WALK_ROWS - 1) begin
            walk_written_all = 1;
            walk_last_write = cycle;
          end
          walk_rows[write_walk] = '0;
          note_case("walk_row_written");
        end

        if (match_reg.valid && control[0] && walk_drop && match_reg.hash == walked_hash) begin
          note_case("walk_update_dropped");
        end else if (match_reg.valid && control[0]) begin
          if (merge_index >= 0 && merge_index == write_index) begin
            merge_index = -1;
            note_case("update_in_write_cycle");
          end
          if (merge_index >= 0) begin
            if (wb[merge_index].busy) begin
              if (longint'(wb[merge_index].read_cycle) + 3 <= cycle) note_case("merge_into_holding");
              else note_case("merge_into_reading");
            end else begin
              note_case("merge_into_waiting");
            end
            apply_update(merge_index, match_reg);
          end else if (free_index < 0) begin
            note_case("update_lost_buffer_full");
          end else begin
            wb[free_index] = '0;
            wb[free_index].valid = 1;
            wb[free_index].pc = match_reg.pc;
            wb[free_index].hash = match_reg.hash;
            wb[free_index].map = MAP_IDENTITY;
            apply_update(free_index, match_reg);
          end
        end else if (match_reg.valid) begin
          note_case("update_dropped");
        end
      end
      match_reg = input_reg;
      input_reg = '0;
      if (train_fire) begin
        input_reg.valid = 1;
        input_reg.pc = in.train_pc;
        input_reg.hash = context_hash(in.train_context);
        input_reg.target = in.train_target;
        input_reg.kind = in.train_type;
        input_reg.taken = in.train_taken;
      end

      // accept a request into the queue
      if (lookup_fire) begin
        lookup_request_t request;
        request = '0;
        request.addr[0] = in.lookup_addr_0;
        request.addr[1] = in.lookup_addr_1;
        request.start[0] = in.lookup_offset_0;
        request.start[1] = in.lookup_offset_1;
        request.hash = context_hash(in.lookup_context);
        for (int b = 0; b < 2; b++) begin
          request.bank[b] = bank_of(request.addr[b], request.hash);
          request.row[b] = row_of(request.addr[b], request.hash);
          request.tag[b] = tag_of(request.addr[b]);
        end
        request.has_prev = l0_have_last;
        request.prev_key = l0_last_key;
        request.prev_hash = l0_last_hash;
        l0_have_last = 1;
        l0_last_key = in.lookup_addr_0;
        l0_last_hash = request.hash;
        requests[next_id % REQUEST_SLOTS] = request;
        queue_ids.push_back(next_id);
        next_id++;
      end

      // L0 write from the response shown in this cycle
      if (response_valid) begin
        lookup_request_t shown;
        shown = requests[response_id % REQUEST_SLOTS];
        if (shown.has_prev && control == 2'b11) begin
          int found;
          bit may_fill;
          found = -1;
          foreach (l0[i]) if (l0[i].valid && l0[i].key == shown.prev_key && l0[i].hash == shown.prev_hash) found = i;
          may_fill = 1;
          if (shown.hash != shown.prev_hash) begin
            may_fill = 0;
            note_case("l0_context_change");
          end
          if (walk_l0_block && shown.prev_hash == walked_hash) begin
            may_fill = 0;
            note_case("l0_write_in_walk");
          end
          if (may_fill && (shown.result[0].hit || shown.result[1].hit)) begin
            int slot;
            block_result_t first;
            first = shown.result[0].hit ? shown.result[0] : shown.result[1];
            slot = found;
            if (slot < 0) foreach (l0[i]) if (!l0[i].valid && slot < 0) slot = i;
            if (slot < 0) begin
              slot = l0_pointer;
              l0_pointer = (l0_pointer + 1) % l0_entries;
              note_case("l0_replace");
            end
            if (found >= 0) note_case("l0_overwrite");
            l0[slot].valid = 1;
            l0[slot].key = shown.prev_key;
            l0[slot].hash = shown.prev_hash;
            l0[slot].block = !shown.result[0].hit;
            l0[slot].slot = first.offset;
            l0[slot].kind = first.kind;
            l0[slot].target = first.target;
          end else if (found >= 0) begin
            l0[found].valid = 0;
            note_case("l0_invalidate");
            if (!may_fill) note_case(shown.hash != shown.prev_hash ? "l0_context_change_invalidate"
                                                                   : "l0_walk_fill_blocked");
          end
        end
      end

      // In the cycle after the start, drop the walked context's buffer entries and L0 entries.
      if (walk_clear_due) begin
        walk_clear_due = 0;
        foreach (wb[i]) begin
          if (wb[i].valid && wb[i].hash == walk_hash) begin
            note_case(wb[i].busy ? "walk_frees_busy_entry" : "walk_frees_waiting_entry");
            wb[i] = '0;
          end
        end
        foreach (l0[i]) begin
          if (l0[i].valid && l0[i].hash == walk_hash) begin
            l0[i].valid = 0;
            note_case("walk_clears_l0_entry");
          end
        end
        if (rmw_in_flight() != 0) note_case("walk_start_beside_rmw");
      end

      // walker start, finish and busy flag
      if (walk_take) begin
        if (capture) note_case("walk_start_in_capture_cycle");
        walk_busy = 1;
        walk_running = 1;
        walk_hash = context_hash(ring_walk_context);
        walk_next_row = 0;
        walk_clear_due = 1;
        walk_written_all = 0;
        walk_start_cycle = cycle;
        note_case("walk_started");
      end else if (walk_running && walk_written_all && cycle == walk_last_write + WALK_TAIL) begin
        walk_running = 0;
        note_case("walk_finished");
      end
      if (walk_busy_fall) begin
        walk_busy = 0;
        note_case("walk_busy_fell");
      end
      if (capture && walk_running && rmw_in_flight() != 0) note_case("walk_row_in_flight_at_capture");

      // configuration capture and apply
      was_sweeping = sweep_active;
      if (pending && was_drained) begin
        pending = 0;
        apply_config(pending_control, pending_index_seed, pending_tag_seed, 1);
        note_case("config_applied_after_drain");
        if (walk_running && sweep_active && !was_sweeping) begin
          walk_running = 0;
          note_case("walk_ended_by_sweep");
        end else if (walk_running) begin
          note_case("walk_resumes_after_apply");
        end
      end
      if (capture) begin
        reload = 0;
        pending = 1;
        pending_control = ring_control;
        pending_index_seed = ring_index_seed;
        pending_tag_seed = ring_tag_seed;
        if (was_sweeping) note_case("config_captured_in_sweep");
        else note_case("config_captured");
      end

      // clear sweep
      if (was_sweeping) begin
        for (int b = 0; b < BANKS; b++) sram[b][sweep_row] = '0;
        if (sweep_row == ROWS - 1) sweep_active = 0;
        else sweep_row++;
      end

      // response register for the next cycle
      response_valid = 0;
      if (response_cycles.size() != 0 && response_cycles[0] == cycle + 1) begin
        lookup_request_t shown;
        void'(response_cycles.pop_front());
        response_id = response_ids.pop_front();
        response_valid = 1;
        shown = requests[response_id % REQUEST_SLOTS];
        next.pred_valid = 1;
        next.pred_hit_0 = shown.result[0].hit;
        next.pred_offset_0 = shown.result[0].offset;
        next.pred_type_0 = shown.result[0].kind;
        next.pred_target_0 = shown.result[0].target;
        next.pred_hit_1 = shown.result[1].hit;
        next.pred_offset_1 = shown.result[1].offset;
        next.pred_type_1 = shown.result[1].kind;
        next.pred_target_1 = shown.result[1].target;
      end

      // ready outputs for the next cycle
      next.lookup_ready = !sweep_active && !pending && queue_ids.size() < 2;
      next.train_ready = !sweep_active && !pending && free_entries() > (input_reg.valid ? 1 : 0) + (match_reg.valid ? 1 : 0);
      if (!next.lookup_ready && !sweep_active && !pending) note_case("queue_full");
      if (!next.train_ready && !sweep_active && !pending) note_case("buffer_full");
      out_reg = next;
      cycle++;
    endfunction

  endclass

endpackage
