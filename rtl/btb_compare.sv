// Lane compare stage
module btb_compare
  import btb_pkg::*;
(
  input  logic enable,
  input  logic valid,
  input  logic [3:0] start,
  input  logic [13:0] tag,
  input  logic [3:0] hash,
  input  logic [9:0] target_high,
  input  logic [127:0] row,
  input  forward_t forward,
  output result_t result
);

  logic live;
  logic [15:0] at_or_after;
  logic [63:0] way [2];
  logic [1:0] way_matches;
  logic [1:0] way_taken;
  logic [15:0] way_slot [2];
  logic [15:0] way_candidate [2];
  logic [15:0] entry_candidate;
  logic [15:0] candidate;
  logic [15:0] first;
  logic [15:0] valid_entry;
  logic [15:0] take_entry;
  logic [1:0] take_way;
  logic [2:0] kind;
  logic [35:0] target;
  logic hit;

  assign live = enable && valid;

  // slot filter
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      at_or_after[slot] = (slot[3:0] >= start);
    end
  end

  // tag and context compare and slot decode of both ways
  for (genvar index = 0; index < 2; index++) begin : g_way
    assign way[index] = row[64*index +: 64];
    assign way_matches[index] = way[index][WAY_VALID] && (way[index][WAY_TAG_LSB +: 14] == tag) && (way[index][WAY_HASH_LSB +: 4] == hash);
    assign way_taken[index] = way[index][WAY_HYST_LSB + 1];

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        way_slot[index][slot] = (way[index][WAY_SLOT_LSB +: 4] == slot[3:0]);
      end
    end

    // A way is dropped where the snapshot holds its slot, because the entry
    // there supersedes it.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign way_candidate[index][slot] = live && way_matches[index] && way_taken[index] && way_slot[index][slot] && at_or_after[slot] && !forward[slot].valid;
    end
  end

  // snapshot entries, with the hysteresis they will be written with
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic matched_0;
    logic matched_1;
    logic written_taken;

    assign matched_0 = way_matches[0] && way_slot[0][slot];
    assign matched_1 = way_matches[1] && way_slot[1][slot];

    always_comb begin
      if (forward[slot].fresh || !(matched_0 || matched_1)) begin
        written_taken = forward[slot].map[3];
      end else if (matched_0) begin
        written_taken = forward[slot].map[2 * way[0][WAY_HYST_LSB +: 2] + 1];
      end else begin
        written_taken = forward[slot].map[2 * way[1][WAY_HYST_LSB +: 2] + 1];
      end
    end

    assign entry_candidate[slot] = live && forward[slot].valid && !forward[slot].kill && at_or_after[slot] && written_taken;
  end

  assign candidate = entry_candidate | way_candidate[0] | way_candidate[1];
  assign hit = |candidate;

  // Find the lowest candidate slot with one reduction per slot, so that
  // synthesis builds a balanced tree rather than a ripple chain.
  always_comb begin
    first[0] = candidate[0];
    for (int slot = 1; slot < SLOTS; slot++) begin
      first[slot] = candidate[slot] && !(|(candidate & ((16'h0001 << slot) - 16'h0001)));
    end
  end

  // Pick the winner's fields. An entry wins wherever the snapshot slot is
  // valid, since no way can be a candidate there.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_valid
    assign valid_entry[slot] = forward[slot].valid;
  end

  assign take_entry = first & valid_entry;
  assign take_way[0] = |(first & way_candidate[0]);
  assign take_way[1] = |(first & way_candidate[1]) && !take_way[0];

  always_comb begin
    kind = ({3{take_way[0]}} & way[0][WAY_TYPE_LSB +: 3]) | ({3{take_way[1]}} & way[1][WAY_TYPE_LSB +: 3]);
    target = ({36{take_way[0]}} & way[0][WAY_TARGET_LSB +: 36]) | ({36{take_way[1]}} & way[1][WAY_TARGET_LSB +: 36]);
    for (int slot = 0; slot < SLOTS; slot++) begin
      kind = kind | ({3{take_entry[slot]}} & forward[slot].kind);
      target = target | ({36{take_entry[slot]}} & forward[slot].target);
    end
  end

  // encode the slot and rebuild the target
  always_comb begin
    result.offset = 4'h0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result.offset = result.offset | ({4{first[slot]}} & slot[3:0]);
    end
  end

  assign result.hit = hit;
  assign result.kind = kind;
  assign result.target = {{10{hit}} & target_high, target};

endmodule
