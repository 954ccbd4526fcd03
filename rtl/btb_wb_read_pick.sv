// Write-buffer read choice
module btb_wb_read_pick
  import btb_pkg::*;
(
  input  logic [WB_ENTRIES-1:0] eligible,
  input  logic [3:0] start,
  input  logic [10:0] entry_index [WB_ENTRIES],
  output logic found,
  output logic [WB_ENTRIES-1:0] choice,
  output logic [3:0] number,
  output logic [10:0] index
);

  logic [WB_ENTRIES-1:0] from_start;
  logic [2*WB_ENTRIES-1:0] ordered;
  logic [2*WB_ENTRIES-1:0] below;
  logic [2*WB_ENTRIES-1:0] first;

  // Search the entries at or after the pointer in the low half and all of
  // them in the high half, so that the first hit in the doubled vector wraps.
  assign from_start = eligible & ({WB_ENTRIES{1'b1}} << start);

  assign ordered = {eligible, from_start};

  // keep the lowest set bit, ORing the lower bits in doubling steps
  always_comb begin
    below = ordered << 1;
    for (int step = 1; step < 2 * WB_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign first = ordered & ~below;

  assign found = |eligible;
  assign choice = first[WB_ENTRIES-1:0] | first[2*WB_ENTRIES-1:WB_ENTRIES];

  // encode the choice
  always_comb begin
    number = 4'd0;
    index = 11'd0;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      number = number | ({4{choice[i]}} & 4'(i));
      index = index | ({11{choice[i]}} & entry_index[i]);
    end
  end

endmodule
