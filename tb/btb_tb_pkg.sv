// carmine_btb testbench helpers
package btb_tb_pkg;
  import btb_pkg::*;

  // xorshift generator, the same sequence in every simulator
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : int'(next() % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // block address with a chosen bank, row and tag under the given seeds and context hash
  function automatic logic [41:0] make_block(int bank, int row, logic [13:0] tag, logic [16:0] high,
                                             logic [15:0] index_seed, logic [15:0] tag_seed,
                                             logic [3:0] hash = 4'h0);
    logic [41:0] block;
    logic [10:0] index;
    index = {row[7:0], bank[2:0]} ^ {7'b0, hash};
    block = '0;
    block[41:25] = high;
    block[24:11] = tag ^ block[38:25] ^ {11'b0, block[41:39]} ^ tag_seed[13:0] ^ {12'b0, tag_seed[15:14]};
    block[10:0] = index ^ block[21:11] ^ block[32:22] ^ {2'b00, block[41:33]} ^ index_seed[10:0]
                  ^ {6'b0, index_seed[15:11]};
    return block;
  endfunction

  function automatic int bank_of_block(logic [41:0] block, logic [15:0] index_seed, logic [3:0] hash = 4'h0);
    logic [10:0] index;
    index = btb_index(block, index_seed) ^ {7'b0, hash};
    return int'(index[2:0]);
  endfunction

  function automatic int row_of_block(logic [41:0] block, logic [15:0] index_seed, logic [3:0] hash = 4'h0);
    logic [10:0] index;
    index = btb_index(block, index_seed) ^ {7'b0, hash};
    return int'(index[10:3]);
  endfunction

  function automatic logic [3:0] hash_of(logic [7:0] context_field);
    return context_field[3:0] ^ context_field[7:4];
  endfunction

  // targets in the same 256 GiB window as the branch, or outside it
  function automatic logic [45:0] near_target(logic [45:0] pc, logic [35:0] low);
    return {pc[45:36], low};
  endfunction

  function automatic logic [45:0] far_target(logic [45:0] pc, logic [35:0] low);
    return {pc[45:36] ^ 10'h155, low};
  endfunction

endpackage
