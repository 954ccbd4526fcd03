// Write-buffer forward snapshot
module btb_wb_forward
  import btb_pkg::*;
(
  input  logic [41:0] block,
  input  logic [3:0] block_hash,
  input  logic [45:0] entry_pc [WB_ENTRIES],
  input  logic [3:0] entry_hash [WB_ENTRIES],
  input  forward_slot_t entry_view [WB_ENTRIES],
  output forward_t forward
);

  logic [WB_ENTRIES-1:0] hit;

  // compare each entry with the block and its context
  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_hit
    assign hit[i] = entry_view[i].valid & (entry_pc[i][45:4] == block) & (entry_hash[i] == block_hash);
  end

  // place the hits by slot
  // At most one entry holds a PC, so the hits of one slot never overlap and an OR selects.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      forward[s] = '0;
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (hit[i] && entry_pc[i][3:0] == 4'(s)) begin
          forward[s] = forward[s] | entry_view[i];
        end
      end
    end
  end

endmodule
