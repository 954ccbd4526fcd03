// Write-buffer row check
module btb_wb_row_check
  import btb_pkg::*;
(
  input  logic [127:0] row,
  input  logic [13:0] tag,
  input  logic [3:0] slot,
  input  logic [3:0] hash,
  output logic found,
  output logic replace_way,
  output logic [1:0] row_hyst
);

  logic [63:0] way [2];
  logic [1:0] way_valid;
  logic [1:0] way_hyst [2];
  logic [1:0] way_match;

  // split the row into its ways
  assign way[0] = row[63:0];
  assign way[1] = row[127:64];

  // match the branch in each way
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_valid[w] = way[w][WAY_VALID];
    assign way_hyst[w] = way[w][WAY_HYST_LSB +: 2];
    assign way_match[w] = way_valid[w] & (way[w][WAY_TAG_LSB +: 14] == tag) & (way[w][WAY_SLOT_LSB +: 4] == slot) & (way[w][WAY_HASH_LSB +: 4] == hash);
  end

  assign found = |way_match;

  // pick the way to replace or clear
  always_comb begin
    if (way_match[0]) begin
      replace_way = 1'b0;
    end else if (way_match[1]) begin
      replace_way = 1'b1;
    end else if (!way_valid[0]) begin
      replace_way = 1'b0;
    end else if (!way_valid[1]) begin
      replace_way = 1'b1;
    end else begin
      replace_way = way_hyst[1] < way_hyst[0];
    end
  end

  // hysteresis of the matching way, 1 when none matches
  always_comb begin
    if (way_match[0]) begin
      row_hyst = way_hyst[0];
    end else if (way_match[1]) begin
      row_hyst = way_hyst[1];
    end else begin
      row_hyst = 2'd1;
    end
  end

endmodule
