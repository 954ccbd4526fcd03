// L0 prediction array
module btb_l0 #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_btb_enable,
  input  logic        cfg_l0_enable,
  input  logic        clear,
  input  logic        lookup_fire,
  input  logic [41:0] lookup_addr0,
  input  logic [7:0]  lookup_context,
  output logic        l0_valid,
  output logic        l0_hit,
  output logic        l0_block,
  output logic [3:0]  l0_offset,
  output logic [2:0]  l0_type,
  output logic [45:0] l0_target,
  input  logic        write_valid,
  input  logic [41:0] write_key,
  input  logic [3:0]  write_key_hash,
  input  logic        write_hit,
  input  logic        write_block,
  input  logic [3:0]  write_offset,
  input  logic [2:0]  write_type,
  input  logic [45:0] write_target,
  input  logic        walk_clear,
  input  logic        walk_block,
  input  logic [3:0]  walk_hash
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  typedef struct packed {
    logic        block;
    logic [3:0]  offset;
    logic [2:0]  kind;
    logic [45:0] target;
  } payload_t;

  logic [ENTRIES-1:0]      valid_q;
  logic [41:0]             entry_key [ENTRIES];
  logic [3:0]              entry_hash [ENTRIES];
  payload_t                entry_payload [ENTRIES];
  logic [POINTER_BITS-1:0] pointer_q;

  logic                    read_enable;
  logic [ENTRIES-1:0]      read_key_match;
  logic [ENTRIES-1:0]      read_hash_match;
  logic [ENTRIES-1:0]      read_select;
  logic                    read_hit;
  logic                    out_valid_q;
  logic                    out_hit_q;
  logic [ENTRIES-1:0]      out_select_q;
  payload_t                out_payload;

  logic                    write_enable;
  logic                    write_blocked;
  logic                    write_fill;
  payload_t                write_payload;
  logic [ENTRIES-1:0]      write_match;
  logic                    write_found;
  logic [ENTRIES-1:0]      free_select;
  logic                    free_found;
  logic [ENTRIES-1:0]      pointer_select;
  logic [ENTRIES-1:0]      new_select;
  logic                    replace;
  logic [ENTRIES-1:0]      fill;
  logic [ENTRIES-1:0]      fill_late_q;
  payload_t                fill_payload_q;
  logic [ENTRIES-1:0]      drop;
  logic [ENTRIES-1:0]      walk_drop;

  // match the lookup key in every entry
  assign read_enable = lookup_fire & cfg_btb_enable & cfg_l0_enable;

  // The stored hash is compared with the two context halves XORed into it,
  // beside the address compare, so the key compare does not get deeper.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_read
    assign read_key_match[entry] = entry_key[entry] == lookup_addr0;
    assign read_hash_match[entry] = (entry_hash[entry] ^ lookup_context[3:0]) == lookup_context[7:4];
    assign read_select[entry] = read_enable & valid_q[entry] & read_key_match[entry] & read_hash_match[entry];
  end

  assign read_hit = |read_select;

  // register the answer
  // Only the one-hot select is registered from the pins, and the fields are
  // read through it in the next cycle, which keeps the wide select off the
  // input path. The fields of a fill are written a cycle after its key for the
  // same reason, so they still show the entry at the start of the lookup cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_hit_q <= 1'b0;
      out_select_q <= '0;
    end else begin
      out_valid_q <= lookup_fire;
      out_hit_q <= read_hit;
      out_select_q <= read_select;
    end
  end

  // Keys are unique, so at most one entry is selected and a plain AND-OR
  // replaces a priority mux. Without a hit the select is zero, and so are the fields.
  always_comb begin
    out_payload = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      out_payload = out_payload | (entry_payload[entry] & {$bits(payload_t){out_select_q[entry]}});
    end
  end

  // The synchronized reset is asserted asynchronously, so the outputs are gated with it to fall at once rather than at the next edge.
  assign l0_valid = out_valid_q & rst_n;
  assign l0_hit = out_hit_q & rst_n;
  assign l0_block = out_payload.block & rst_n;
  assign l0_offset = out_payload.offset & {4{rst_n}};
  assign l0_type = out_payload.kind & {3{rst_n}};
  assign l0_target = out_payload.target & {46{rst_n}};

  // match the write key
  assign write_enable = write_valid & cfg_btb_enable & cfg_l0_enable;
  assign write_payload = {write_block, write_offset, write_type, write_target};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_write_match
    assign write_match[entry] = valid_q[entry] & (entry_key[entry] == write_key) & (entry_hash[entry] == write_key_hash);
  end

  // A walk turns every write of its context into an invalidation until its
  // last rows have left the pipeline.
  assign write_blocked = walk_block & (write_key_hash == walk_hash);
  assign write_fill = write_hit & ~write_blocked;

  assign write_found = |write_match;

  // The lowest invalid entry is the lowest zero bit of valid_q, isolated as ~v & (v + 1).
  assign free_select = ~valid_q & (valid_q + ENTRIES'(1));
  assign free_found = ~&valid_q;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pointer
    assign pointer_select[entry] = (pointer_q == POINTER_BITS'(entry));
  end

  assign new_select = free_found ? free_select : pointer_select;
  assign replace = write_enable & write_fill & ~write_found & ~free_found;

  // fill on a hit, drop on a miss
  assign fill = {ENTRIES{write_enable & write_fill}} & (write_found ? write_match : new_select);
  assign drop = {ENTRIES{write_enable & ~write_fill}} & write_match;

  // invalidate the walked context a cycle after the walk's start
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_walk_drop
    assign walk_drop[entry] = walk_clear & (entry_hash[entry] == walk_hash);
  end

  // update the valid bits
  // A fill can take an entry of the walked context as its new entry, so it
  // goes ahead of the walk's clear.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~drop & ~walk_drop) | fill;
    end
  end

  // step the replacement pointer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pointer_q <= '0;
    end else if (replace) begin
      pointer_q <= (pointer_q == LAST_ENTRY) ? '0 : pointer_q + POINTER_BITS'(1);
    end
  end

  // hold a fill's fields for their write a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_late_q <= '0;
    end else begin
      fill_late_q <= fill;
    end
  end

  // The fields load on every write, since the fill decision comes late.
  always_ff @(posedge clk) begin
    if (write_enable) begin
      fill_payload_q <= write_payload;
    end
  end

  // Key and payload flops have no reset. An entry is read only through its valid bit, so their contents never reach an output before a fill.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        gated_clk;
    logic        payload_clk;
    logic [41:0] key_q;
    logic [3:0]  hash_q;
    payload_t    payload_q;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[entry] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_q <= write_key;
      hash_q <= write_key_hash;
    end

    btb_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (fill_late_q[entry] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload_q <= fill_payload_q;
    end

    assign entry_key[entry] = key_q;
    assign entry_hash[entry] = hash_q;
    assign entry_payload[entry] = payload_q;
  end

endmodule
