// carmine-btb top level
module carmine_btb
  import btb_pkg::*;
#(
  parameter int L0_ENTRIES = 32
) (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [47:6] lookup_addr_0,
  input  logic [47:6] lookup_addr_1,
  input  logic [3:0] lookup_offset_0,
  input  logic [3:0] lookup_offset_1,
  input  logic [7:0] lookup_context,

  output logic pred_valid,
  output logic pred_hit_0,
  output logic [3:0] pred_offset_0,
  output logic [2:0] pred_type_0,
  output logic [47:2] pred_target_0,
  output logic pred_hit_1,
  output logic [3:0] pred_offset_1,
  output logic [2:0] pred_type_1,
  output logic [47:2] pred_target_1,

  output logic pred_l0_valid,
  output logic pred_l0_hit,
  output logic pred_l0_block,
  output logic [3:0] pred_l0_offset,
  output logic [2:0] pred_l0_type,
  output logic [47:2] pred_l0_target,

  input  logic train_valid,
  output logic train_ready,
  input  logic [47:2] train_pc,
  input  logic [47:2] train_target,
  input  logic [2:0] train_type,
  input  logic train_taken,
  input  logic [7:0] train_context,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // resets
  logic rst_n;
  logic ring_reset_n;

  // ring and configuration
  logic config_toggle;
  logic [7:0] config_control;
  logic [7:0] config_index_seed_low;
  logic [7:0] config_index_seed_high;
  logic [7:0] config_tag_seed_low;
  logic [7:0] config_tag_seed_high;
  logic reload_request;
  logic capture;
  logic captured_btb_enable;
  logic captured_l0_enable;
  logic [15:0] captured_index_seed;
  logic [15:0] captured_tag_seed;
  logic cfg_btb_enable;
  logic cfg_l0_enable;
  logic [15:0] cfg_index_seed;
  logic [15:0] cfg_tag_seed;
  logic accept_enable;
  logic sweep_active;
  logic [7:0] sweep_row;
  logic l0_clear;
  logic first_clear;
  logic drained;
  logic drain;
  logic drain_next;
  logic sweep_start;

  // walker
  logic walk_request;
  logic [7:0] walk_context;
  logic walk_busy;
  logic walk_clear;
  logic walk_block;
  logic [3:0] walk_hash;
  logic walk_rows_running;
  logic walk_rows_done;

  // handshakes
  logic lookup_fire;
  logic train_accept;
  logic queue_room;
  logic buffer_room;

  // queue and issue
  logic head_valid;
  request_t head;
  logic pop;
  logic read_offer;
  logic [2:0] read_bank;
  logic [7:0] read_row;
  logic read_grant;
  logic write_offer;
  logic [2:0] write_bank;
  logic [7:0] write_row;
  logic [127:0] write_data;
  logic write_grant;
  lane_t issue_lane [2];
  logic [7:0] issue_bank [2];
  logic [7:0] read_select;

  // banks and crossbar
  logic [7:0] chip_enable;
  logic [7:0] write_enable;
  logic [7:0] bank_address [8];
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data [8];
  logic [127:0] west_row [2];
  logic [127:0] east_row [2];
  logic [127:0] west_read_row;
  logic [127:0] east_read_row;
  logic issue_east [2];
  logic [41:0] query_block [2];
  logic [3:0] query_hash [2];
  forward_t query_forward [2];
  lane_t lane [2];
  logic [127:0] lane_row [2];
  forward_t lane_forward [2];
  logic [127:0] read_row_data;

  // compare and response
  logic lane_valid [2];
  logic lane_last [2];
  logic lane_block [2];
  logic [41:0] lane_address [2];
  logic [3:0] lane_hash [2];
  result_t lane_result [2];
  logic response_valid;
  result_t response [2];
  logic l0_write_valid;
  logic [41:0] l0_write_key;
  logic [3:0] l0_write_key_hash;
  logic l0_write_hit;
  logic l0_write_block;
  logic [3:0] l0_write_offset;
  logic [2:0] l0_write_type;
  logic [45:0] l0_write_target;
  logic l0_valid;
  logic l0_hit;
  logic l0_block;
  logic [3:0] l0_offset;
  logic [2:0] l0_type;
  logic [45:0] l0_target;

  // idle flags
  logic queue_idle;
  logic conflict_idle;
  logic crossbar_idle;
  logic response_idle;
  logic buffer_empty;

  // reset synchronizers
  btb_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(rst_n)
  );

  btb_reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // register ring and configuration
  btb_ring_node u_ring (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .scan_en(scan_en),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .reload_request(reload_request),
    .config_toggle(config_toggle),
    .config_control(config_control),
    .config_index_seed_low(config_index_seed_low),
    .config_index_seed_high(config_index_seed_high),
    .config_tag_seed_low(config_tag_seed_low),
    .config_tag_seed_high(config_tag_seed_high),
    .walk_busy(walk_busy),
    .walk_request(walk_request),
    .walk_context(walk_context)
  );

  btb_config_sync u_cfg (
    .clk(core_clk),
    .rst_n(rst_n),
    .config_toggle(config_toggle),
    .config_control(config_control),
    .config_index_seed_low(config_index_seed_low),
    .config_index_seed_high(config_index_seed_high),
    .config_tag_seed_low(config_tag_seed_low),
    .config_tag_seed_high(config_tag_seed_high),
    .capture(capture),
    .captured_btb_enable(captured_btb_enable),
    .captured_l0_enable(captured_l0_enable),
    .captured_index_seed(captured_index_seed),
    .captured_tag_seed(captured_tag_seed),
    .reload_request(reload_request)
  );

  assign drained = queue_idle && conflict_idle && crossbar_idle && response_idle && buffer_empty;

  btb_control u_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .capture(capture),
    .captured_btb_enable(captured_btb_enable),
    .captured_l0_enable(captured_l0_enable),
    .captured_index_seed(captured_index_seed),
    .captured_tag_seed(captured_tag_seed),
    .drained(drained),
    .cfg_btb_enable(cfg_btb_enable),
    .cfg_l0_enable(cfg_l0_enable),
    .cfg_index_seed(cfg_index_seed),
    .cfg_tag_seed(cfg_tag_seed),
    .accept_enable(accept_enable),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .l0_clear(l0_clear),
    .first_clear(first_clear),
    .drain(drain),
    .drain_next(drain_next),
    .sweep_start(sweep_start)
  );

  // context walker
  btb_walker u_walk (
    .clk(core_clk),
    .rst_n(rst_n),
    .walk_request(walk_request),
    .walk_context(walk_context),
    .drain(drain),
    .sweep_active(sweep_active),
    .sweep_start(sweep_start),
    .rows_running(walk_rows_running),
    .rows_done(walk_rows_done),
    .busy(walk_busy),
    .clear(walk_clear),
    .block(walk_block),
    .hash(walk_hash)
  );

  // Both ready outputs take the synchronized reset, so they fall at once
  // when core_rst_n is asserted and no transfer enters logic in reset.
  assign lookup_ready = queue_room && accept_enable && rst_n;
  assign train_ready = buffer_room && accept_enable && rst_n;
  assign lookup_fire = lookup_valid && lookup_ready;
  assign train_accept = train_valid && train_ready;

  // accept stage
  btb_request_queue u_queue (
    .clk(core_clk),
    .rst_n(rst_n),
    .index_seed(cfg_index_seed),
    .tag_seed(cfg_tag_seed),
    .push(lookup_fire),
    .address_0(lookup_addr_0),
    .address_1(lookup_addr_1),
    .offset_0(lookup_offset_0),
    .offset_1(lookup_offset_1),
    .context_field(lookup_context),
    .pop(pop),
    .room(queue_room),
    .head_valid(head_valid),
    .head(head),
    .idle(queue_idle)
  );

  btb_l0 #(
    .ENTRIES(L0_ENTRIES)
  ) u_l0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_btb_enable(cfg_btb_enable),
    .cfg_l0_enable(cfg_l0_enable),
    .clear(l0_clear),
    .lookup_fire(lookup_fire),
    .lookup_addr0(lookup_addr_0),
    .lookup_context(lookup_context),
    .l0_valid(l0_valid),
    .l0_hit(l0_hit),
    .l0_block(l0_block),
    .l0_offset(l0_offset),
    .l0_type(l0_type),
    .l0_target(l0_target),
    .write_valid(l0_write_valid),
    .write_key(l0_write_key),
    .write_key_hash(l0_write_key_hash),
    .write_hit(l0_write_hit),
    .write_block(l0_write_block),
    .write_offset(l0_write_offset),
    .write_type(l0_write_type),
    .write_target(l0_write_target),
    .walk_clear(walk_clear),
    .walk_block(walk_block),
    .walk_hash(walk_hash)
  );

  // training write buffer
  btb_write_buffer u_wbuf (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_btb_enable(cfg_btb_enable),
    .cfg_index_seed(cfg_index_seed),
    .cfg_tag_seed(cfg_tag_seed),
    .train_valid(train_valid),
    .train_taken(train_taken),
    .train_pc(train_pc),
    .train_target(train_target),
    .train_type(train_type),
    .train_context(train_context),
    .train_accept(train_accept),
    .room(buffer_room),
    .empty(buffer_empty),
    .query_block(query_block),
    .query_hash(query_hash),
    .query_forward(query_forward),
    .read_offer(read_offer),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_grant(read_grant),
    .write_offer(write_offer),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_grant(write_grant),
    .read_row_data(read_row_data),
    .drain_next(drain_next),
    .walk_clear(walk_clear),
    .walk_cancel(sweep_start),
    .walk_hash(walk_hash),
    .walk_rows_running(walk_rows_running),
    .walk_rows_done(walk_rows_done)
  );

  // issue stage
  btb_conflict_unit u_conflict (
    .clk(core_clk),
    .rst_n(rst_n),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .read_offer(read_offer),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_grant(read_grant),
    .write_offer(write_offer),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_grant(write_grant),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .issue_lane(issue_lane),
    .issue_bank(issue_bank),
    .read_select(read_select),
    .idle(conflict_idle)
  );

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    btb_bank_sram u_bank (
      .clk(core_clk),
      .chip_enable(chip_enable[bank]),
      .write_enable(write_enable[bank]),
      .address(bank_address[bank]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[bank])
    );
  end

  // read stage, first level
  btb_bank_group u_group_west (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .select_a(issue_bank[0][3:0]),
    .select_b(issue_bank[1][3:0]),
    .select_read(read_select[3:0]),
    .read_data(bank_read_data[0:3]),
    .group_a(west_row[0]),
    .group_b(west_row[1]),
    .group_read(west_read_row)
  );

  btb_bank_group u_group_east (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .select_a(issue_bank[0][7:4]),
    .select_b(issue_bank[1][7:4]),
    .select_read(read_select[7:4]),
    .read_data(bank_read_data[4:7]),
    .group_a(east_row[0]),
    .group_b(east_row[1]),
    .group_read(east_read_row)
  );

  // cross stage, second level
  assign issue_east[0] = |issue_bank[0][7:4];
  assign issue_east[1] = |issue_bank[1][7:4];

  btb_crossbar u_xbar (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_lane(issue_lane),
    .issue_east(issue_east),
    .issue_read_east(|read_select[7:4]),
    .west_row(west_row),
    .east_row(east_row),
    .west_read_row(west_read_row),
    .east_read_row(east_read_row),
    .query_block(query_block),
    .query_hash(query_hash),
    .query_forward(query_forward),
    .lane(lane),
    .row(lane_row),
    .forward(lane_forward),
    .read_row(read_row_data),
    .idle(crossbar_idle)
  );

  // compare stage
  btb_compare u_compare_a (
    .enable(cfg_btb_enable),
    .valid(lane[0].valid),
    .start(lane[0].start),
    .tag(lane[0].tag),
    .hash(lane[0].hash),
    .target_high(lane[0].address[41:32]),
    .row(lane_row[0]),
    .forward(lane_forward[0]),
    .result(lane_result[0])
  );

  btb_compare u_compare_b (
    .enable(cfg_btb_enable),
    .valid(lane[1].valid),
    .start(lane[1].start),
    .tag(lane[1].tag),
    .hash(lane[1].hash),
    .target_high(lane[1].address[41:32]),
    .row(lane_row[1]),
    .forward(lane_forward[1]),
    .result(lane_result[1])
  );

  // response stage
  for (genvar index = 0; index < 2; index++) begin : g_lane
    assign lane_valid[index] = lane[index].valid;
    assign lane_last[index] = lane[index].last;
    assign lane_block[index] = lane[index].block;
    assign lane_address[index] = lane[index].address;
    assign lane_hash[index] = lane[index].hash;
  end

  btb_response u_resp (
    .clk(core_clk),
    .rst_n(rst_n),
    .first_clear(first_clear),
    .lane_valid(lane_valid),
    .lane_last(lane_last),
    .lane_block(lane_block),
    .lane_address(lane_address),
    .lane_hash(lane_hash),
    .lane_result(lane_result),
    .pred_valid(response_valid),
    .pred(response),
    .write_valid(l0_write_valid),
    .write_key(l0_write_key),
    .write_key_hash(l0_write_key_hash),
    .write_hit(l0_write_hit),
    .write_block(l0_write_block),
    .write_offset(l0_write_offset),
    .write_type(l0_write_type),
    .write_target(l0_write_target),
    .idle(response_idle)
  );

  // Every prediction output takes the synchronized reset, so all of them are
  // 0 from the moment core_rst_n is asserted, as pred_valid is.
  assign pred_valid = response_valid && rst_n;
  assign pred_hit_0 = response[0].hit && rst_n;
  assign pred_offset_0 = response[0].offset & {4{rst_n}};
  assign pred_type_0 = response[0].kind & {3{rst_n}};
  assign pred_target_0 = response[0].target & {46{rst_n}};
  assign pred_hit_1 = response[1].hit && rst_n;
  assign pred_offset_1 = response[1].offset & {4{rst_n}};
  assign pred_type_1 = response[1].kind & {3{rst_n}};
  assign pred_target_1 = response[1].target & {46{rst_n}};

  assign pred_l0_valid = l0_valid && rst_n;
  assign pred_l0_hit = l0_hit && rst_n;
  assign pred_l0_block = l0_block && rst_n;
  assign pred_l0_offset = l0_offset & {4{rst_n}};
  assign pred_l0_type = l0_type & {3{rst_n}};
  assign pred_l0_target = l0_target & {46{rst_n}};

  // The synchronized reset rises only while the ready, valid and response
  // registers are low, so its clocked path to these ports changes no output.
  a_release_quiet: assert property (@(posedge core_clk) !rst_n |=> !accept_enable && !response_valid && !response[0].hit && !response[1].hit && !l0_valid);

  // Scan chains are stitched in the layout, where scan_out is reconnected.
  assign scan_out = 16'h0000;

endmodule
