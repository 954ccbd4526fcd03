// carmine-btb shared types
package btb_pkg;

  // sizes
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int WB_ENTRIES = 16;
  localparam int SLOTS = 16;

  // entry fields within a 64-bit way
  localparam int WAY_VALID = 63;
  localparam int WAY_TAG_LSB = 49;
  localparam int WAY_SLOT_LSB = 45;
  localparam int WAY_TYPE_LSB = 42;
  localparam int WAY_HYST_LSB = 40;
  localparam int WAY_TARGET_LSB = 4;
  localparam int WAY_HASH_LSB = 0;

  // walker rows, bank by bank
  localparam int WALK_ROWS = BANKS * ROWS;

  // one slot of a write-buffer snapshot
  typedef struct packed {
    logic valid;
    logic kill;
    logic fresh;
    logic [7:0] map;
    logic [2:0] kind;
    logic [35:0] target;
  } forward_slot_t;

  typedef forward_slot_t [SLOTS-1:0] forward_t;

  // bank and row of a block address
  function automatic logic [10:0] btb_index(input logic [41:0] block, input logic [15:0] seed);
    logic [10:0] folded;
    folded = block[10:0] ^ block[21:11] ^ block[32:22] ^ {2'b00, block[41:33]};
    return folded ^ seed[10:0] ^ {6'b0, seed[15:11]};
  endfunction

  // partial tag of a block address
  function automatic logic [13:0] btb_tag(input logic [41:0] block, input logic [15:0] seed);
    logic [13:0] folded;
    folded = block[24:11] ^ block[38:25] ^ {11'b0, block[41:39]};
    return folded ^ seed[13:0] ^ {12'b0, seed[15:14]};
  endfunction

  // context hash, joined to index bits [3:0]
  function automatic logic [3:0] btb_context_hash(input logic [7:0] context_field);
    return context_field[3:0] ^ context_field[7:4];
  endfunction

  // one hysteresis step
  function automatic logic [1:0] hyst_step(input logic [1:0] hyst, input logic taken);
    if (taken) begin
      return (hyst == 2'd3) ? 2'd3 : hyst + 2'd1;
    end
    return (hyst == 2'd0) ? 2'd0 : hyst - 2'd1;
  endfunction

  // apply a hysteresis map
  function automatic logic [1:0] map_apply(input logic [7:0] map, input logic [1:0] hyst);
    return map[2*hyst +: 2];
  endfunction

  localparam logic [7:0] MAP_IDENTITY = 8'b11_10_01_00;

  // one block of a request, hashed at accept
  typedef struct packed {
    logic [41:0] address;
    logic [3:0] start;
    logic [7:0] bank;
    logic [7:0] row;
    logic [13:0] tag;
    logic [3:0] hash;
  } block_t;

  // request queue entry
  typedef struct packed {
    block_t [1:0] blocks;
    logic same_bank;
    logic same_row;
  } request_t;

  // block travelling in lane A or B
  typedef struct packed {
    logic valid;
    logic last;
    logic block;
    logic [3:0] start;
    logic [13:0] tag;
    logic [3:0] hash;
    logic [41:0] address;
  } lane_t;

  // prediction for one block
  typedef struct packed {
    logic hit;
    logic [3:0] offset;
    logic [2:0] kind;
    logic [45:0] target;
  } result_t;

endpackage
