// Write-buffer row builder
module btb_wb_row_builder
  import btb_pkg::*;
(
  input  logic [127:0] row,
  input  logic found,
  input  logic replace_way,
  input  logic [1:0] row_hyst,
  input  logic [13:0] tag,
  input  logic [3:0] slot,
  input  logic [3:0] hash,
  input  logic kill,
  input  logic fresh,
  input  logic [7:0] map,
  input  logic [2:0] kind,
  input  logic [35:0] target,
  output logic [127:0] written
);

  logic [1:0] new_hyst;
  logic [63:0] new_way;

  // take the row's hysteresis through the map
  assign new_hyst = map_apply(map, fresh ? 2'd1 : row_hyst);

  // assemble the new way, with the context hash in the spare bits
  always_comb begin
    new_way = 64'd0;
    new_way[WAY_VALID] = 1'b1;
    new_way[WAY_TAG_LSB +: 14] = tag;
    new_way[WAY_SLOT_LSB +: 4] = slot;
    new_way[WAY_TYPE_LSB +: 3] = kind;
    new_way[WAY_HYST_LSB +: 2] = new_hyst;
    new_way[WAY_TARGET_LSB +: 36] = target;
    new_way[WAY_HASH_LSB +: 4] = hash;
  end

  // A kill with no matching way leaves the row as it was read.
  // Place the way with constant part-selects. Yosys writes a variable one back
  // as a part-select at a negative offset, which Verilator then misreads.
  always_comb begin
    written = row;
    if (!kill) begin
      if (replace_way) begin
        written[127:64] = new_way;
      end else begin
        written[63:0] = new_way;
      end
    end else if (found) begin
      if (replace_way) begin
        written[127:64] = 64'd0;
      end else begin
        written[63:0] = 64'd0;
      end
    end
  end

endmodule
