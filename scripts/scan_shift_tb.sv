// Scan shift bench
`timescale 1ns/10ps

module scan_shift_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Hold both resets asserted, so that the reset synchronizers, which are on
  // no chain, stay known while the chains shift.
  carmine_btb dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (1'b0),
    .ring_rst_n      (1'b0),
    .lookup_valid    (1'b0),
    .lookup_ready    (),
    .lookup_addr_0   ('0),
    .lookup_addr_1   ('0),
    .lookup_offset_0 ('0),
    .lookup_offset_1 ('0),
    .lookup_context  ('0),
    .pred_valid      (),
    .pred_hit_0      (),
    .pred_offset_0   (),
    .pred_type_0     (),
    .pred_target_0   (),
    .pred_hit_1      (),
    .pred_offset_1   (),
    .pred_type_1     (),
    .pred_target_1   (),
    .pred_l0_valid   (),
    .pred_l0_hit     (),
    .pred_l0_block   (),
    .pred_l0_offset  (),
    .pred_l0_type    (),
    .pred_l0_target  (),
    .train_valid     (1'b0),
    .train_ready     (),
    .train_pc        ('0),
    .train_target    ('0),
    .train_type      ('0),
    .train_taken     (1'b0),
    .train_context   ('0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // shift clocks, both at 100 MHz
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  `include "chains.svh"

  localparam int PHASE = 2 * LONGEST;
  localparam int READS = 16;
  localparam int RANDOM = LONGEST + READS;
  localparam int TOTAL = 2 * PHASE + RANDOM;

  int out_errors [16];
  int flop_errors [16];
  int checked_flops [16];
  int shifted;

  // Random bits from a 16-bit LFSR, for the last phase
  logic random_bits [RANDOM];
  initial begin
    logic [15:0] lfsr;
    lfsr = 16'hace1;
    for (int t = 0; t < RANDOM; t++) begin
      random_bits[t] = lfsr[0];
      lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
    end
  end

  // Ones at the triangular positions 0, 1, 3, 6, 10 and so on, in zeros, then
  // the complement. The gaps grow by one, so a chain of the wrong length can't
  // line up with the expected sequence. Random bits follow, because the walking
  // patterns leave most flops with equal values and can't tell two apart.
  function automatic logic pattern_bit(input int t);
    int gap;
    int position;
    logic one;
    if (t >= 2 * PHASE) return random_bits[t - 2 * PHASE];
    one = 1'b0;
    position = 0;
    gap = 1;
    while (position <= t % PHASE) begin
      if (position == t % PHASE) one = 1'b1;
      position += gap;
      gap += 1;
    end
    return t < PHASE ? one : ~one;
  endfunction

  // Compare one flop with the bit shifted into its place
  task automatic check_flop(input int chain, input int position, input logic value, input logic invert);
    logic expected;
    if (shifted - 1 - position < 0) return;
    expected = pattern_bit(shifted - 1 - position) ^ invert;
    checked_flops[chain] += 1;
    if (value !== expected) begin
      if (flop_errors[chain] < 3)
        $display("scan_shift: chain %0d position %0d after %0d shifts holds %b, expected %b",
                 chain, position, shifted, value, expected);
      flop_errors[chain] += 1;
    end
  endtask

  initial begin
    int failed;
    logic expected;

    $display("scan_shift: shifting %0d cycles through 16 chains, longest %0d: ones in zeros, zeros in ones, random bits",
             TOTAL, LONGEST);
    scan_in = {16{pattern_bit(0)}};
    for (shifted = 1; shifted <= TOTAL; shifted++) begin
      @(posedge core_clk);
      @(negedge core_clk);

      // check each chain output
      for (int chain = 0; chain < 16; chain++) begin
        if (shifted >= LENGTH[chain]) begin
          expected = pattern_bit(shifted - LENGTH[chain]) ^ OUT_INVERT[chain];
          if (scan_out[chain] !== expected) begin
            if (out_errors[chain] < 3)
              $display("scan_shift: chain %0d after %0d shifts shows %b, expected %b",
                       chain, shifted, scan_out[chain], expected);
            out_errors[chain] += 1;
          end
        end
      end

      // Read every flop at the end of each walking phase, and after each of
      // the last shifts, so that each flop shows its own 16 random bits.
      if (shifted == PHASE || shifted == 2 * PHASE || shifted > TOTAL - READS) begin
        if (shifted <= 2 * PHASE || shifted == TOTAL)
          $display("scan_shift: %0d shifts done, reading every flop", shifted);
        check_all_flops();
      end

      if (shifted < TOTAL) scan_in = {16{pattern_bit(shifted)}};
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < 16; chain++) begin
      $display("scan_shift: chain %0d length %0d %s: %0d output errors, %0d of %0d flop reads wrong",
               chain, LENGTH[chain],
               (out_errors[chain] == 0 && flop_errors[chain] == 0 && checked_flops[chain] == (2 + READS) * LENGTH[chain]) ? "PASS" : "FAIL",
               out_errors[chain], flop_errors[chain], checked_flops[chain]);
      if (out_errors[chain] != 0 || flop_errors[chain] != 0 || checked_flops[chain] != (2 + READS) * LENGTH[chain])
        failed += 1;
    end
    $display("scan_shift: %0d passed, %0d failed", 16 - failed, failed);
    if (failed != 0) $error("scan_shift: %0d chains failed", failed);
    $finish;
  end

endmodule
