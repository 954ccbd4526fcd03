// Request queue and accept-stage hash
module btb_request_queue
  import btb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] index_seed,
  input  logic [15:0] tag_seed,
  input  logic push,
  input  logic [41:0] address_0,
  input  logic [41:0] address_1,
  input  logic [3:0] offset_0,
  input  logic [3:0] offset_1,
  input  logic [7:0] context_field,
  input  logic pop,
  output logic room,
  output logic head_valid,
  output request_t head,
  output logic idle
);

  logic [3:0] hash;
  logic [10:0] index_0;
  logic [10:0] index_1;
  logic [10:0] index_difference;
  request_t incoming;
  logic tail_valid;
  request_t tail;
  logic advance;
  logic head_valid_next;
  logic tail_valid_next;

  // hash both blocks, with the context in index bits [3:0]
  assign hash = btb_context_hash(context_field);
  assign index_0 = btb_index(address_0, index_seed) ^ {7'b0, hash};
  assign index_1 = btb_index(address_1, index_seed) ^ {7'b0, hash};

  always_comb begin
    incoming.blocks[0].address = address_0;
    incoming.blocks[0].start = offset_0;
    incoming.blocks[0].row = index_0[10:3];
    incoming.blocks[0].tag = btb_tag(address_0, tag_seed);
    incoming.blocks[0].hash = hash;
    incoming.blocks[1].address = address_1;
    incoming.blocks[1].start = offset_1;
    incoming.blocks[1].row = index_1[10:3];
    incoming.blocks[1].tag = btb_tag(address_1, tag_seed);
    incoming.blocks[1].hash = hash;
    for (int number = 0; number < BANKS; number++) begin
      incoming.blocks[0].bank[number] = (index_0[2:0] == number[2:0]);
      incoming.blocks[1].bank[number] = (index_1[2:0] == number[2:0]);
    end
  end

  // Compare the folded addresses without the seed and the context hash, which
  // both blocks share and which cancel out of the difference, to keep them off
  // the pin-to-flag path.
  assign index_difference = btb_index(address_0 ^ address_1, 16'h0000);
  assign incoming.same_bank = (index_difference[2:0] == 3'b000);
  assign incoming.same_row = (index_difference == 11'h000);

  // shift the tail into the head as the head leaves
  assign advance = !head_valid || pop;
  assign head_valid_next = advance ? (tail_valid || push) : head_valid;
  assign tail_valid_next = advance ? (tail_valid && push) : (tail_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      room <= !tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (tail_valid || push)) begin
      head <= tail_valid ? tail : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (tail_valid || (head_valid && !pop))) begin
      tail <= incoming;
    end
  end

  assign idle = !head_valid;

endmodule
