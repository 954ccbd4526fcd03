// Conflict unit and bank drivers
module btb_conflict_unit
  import btb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_active,
  input  logic [7:0] sweep_row,
  input  logic head_valid,
  input  request_t head,
  output logic pop,
  input  logic read_offer,
  input  logic [2:0] read_bank,
  input  logic [7:0] read_row,
  output logic read_grant,
  input  logic write_offer,
  input  logic [2:0] write_bank,
  input  logic [7:0] write_row,
  input  logic [127:0] write_data,
  output logic write_grant,
  output logic [7:0] chip_enable,
  output logic [7:0] write_enable,
  output logic [7:0] bank_address [8],
  output logic [127:0] bank_write_data,
  output lane_t issue_lane [2],
  output logic [7:0] issue_bank [2],
  output logic [7:0] read_select,
  output logic idle
);

  logic held_valid;
  logic held_steer;
  logic held_index;
  block_t held;
  block_t head_block [2];
  logic first_on_held;
  logic second_on_held;
  logic with_held;
  logic lane_b_first;
  logic lane_b_second;
  logic head_waits;
  logic split;
  logic pair;
  logic hold_load;
  logic [7:0] select_held;
  logic [7:0] select_first;
  logic [7:0] select_second;
  logic [7:0] lane_busy;
  logic [7:0] write_decode;
  logic [7:0] read_decode;
  logic [7:0] write_select;

  assign head_block[0] = head.blocks[0];
  assign head_block[1] = head.blocks[1];

  // bank compare against the held block
  assign first_on_held = |(held.bank & head_block[0].bank);
  assign second_on_held = |(held.bank & head_block[1].bank);

  // issue table
  assign with_held = held_valid && head_valid;
  assign lane_b_first = with_held && !first_on_held;
  assign lane_b_second = with_held && first_on_held && !second_on_held;
  assign head_waits = with_held && first_on_held && second_on_held;
  assign split = head.same_bank && !head.same_row;
  assign pair = !held_valid && head_valid && !split;
  assign pop = head_valid && !head_waits;
  assign hold_load = lane_b_first || lane_b_second || (!held_valid && head_valid && split);

  // Keep a second copy of the valid bit to steer the 61-bit lane A muxes,
  // so that their fanout stays off the bank address and enable path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_steer <= 1'b0;
    end else begin
      held_valid <= hold_load;
      held_steer <= hold_load;
    end
  end

  // holding register
  always_ff @(posedge clk) begin
    if (hold_load) begin
      held <= lane_b_second ? head_block[0] : head_block[1];
      held_index <= !lane_b_second;
    end
  end

  // per-bank selects of the three blocks
  assign select_held = {8{held_valid}} & held.bank;
  assign select_first = {8{head_valid && !(held_valid && first_on_held)}} & head_block[0].bank;
  assign select_second = {8{lane_b_second || pair}} & head_block[1].bank;
  assign lane_busy = select_held | select_first | select_second;

  // lane A: the held block, else head block 0
  always_comb begin
    issue_lane[0].valid = held_valid || head_valid;
    issue_lane[0].last = held_valid;
    issue_lane[0].block = held_steer ? held_index : 1'b0;
    issue_lane[0].start = held_steer ? held.start : head_block[0].start;
    issue_lane[0].tag = held_steer ? held.tag : head_block[0].tag;
    issue_lane[0].hash = held_steer ? held.hash : head_block[0].hash;
    issue_lane[0].address = held_steer ? held.address : head_block[0].address;
  end

  assign issue_bank[0] = select_held | ({8{!held_valid && head_valid}} & head_block[0].bank);

  // lane B: a head block beside the held one, or head block 1 of a pair
  always_comb begin
    issue_lane[1].valid = lane_b_first || lane_b_second || pair;
    issue_lane[1].last = !held_valid;
    issue_lane[1].block = !lane_b_first;
    issue_lane[1].start = lane_b_first ? head_block[0].start : head_block[1].start;
    issue_lane[1].tag = lane_b_first ? head_block[0].tag : head_block[1].tag;
    issue_lane[1].hash = head_block[0].hash;
    issue_lane[1].address = lane_b_first ? head_block[0].address : head_block[1].address;
  end

  assign issue_bank[1] = ({8{lane_b_first}} & head_block[0].bank) | select_second;

  // grant the buffer the banks the lanes leave idle
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_decode[bank] = (write_bank == bank[2:0]);
      read_decode[bank] = (read_bank == bank[2:0]);
    end
  end

  // A read on the bank of a write offer is refused outright. Where the write
  // is refused too, a lane holds that bank, so the outcome is the same and
  // the read grant does not wait for the write grant.
  assign write_grant = write_offer && !sweep_active && !(|(write_decode & lane_busy));
  assign read_grant = read_offer && !sweep_active && !(|(read_decode & lane_busy)) && !(write_offer && (write_bank == read_bank));
  assign write_select = {8{write_grant}} & write_decode;
  assign read_select = {8{read_grant}} & read_decode;

  // bank drivers, idle in reset and all written with zero rows in the sweep
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      chip_enable[bank] = rst_n && (sweep_active || lane_busy[bank] || write_select[bank] || read_select[bank]);
      write_enable[bank] = rst_n && (sweep_active || write_select[bank]);
      bank_address[bank] = ({8{select_held[bank]}} & held.row) | ({8{select_first[bank]}} & head_block[0].row) | ({8{select_second[bank]}} & head_block[1].row) | ({8{write_select[bank]}} & write_row) | ({8{read_select[bank]}} & read_row) | ({8{sweep_active}} & sweep_row);
    end
  end

  assign bank_write_data = sweep_active ? 128'h0 : write_data;

  assign idle = !held_valid;

endmodule
