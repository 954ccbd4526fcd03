// Four-state reset bench
`timescale 1ns/100fs

module xprop_tb;

  localparam real CORE_HALF = 0.5355;
  localparam real RING_HALF = 5.0;

  // Control outputs must be known from this many cycles of their own clock
  // after their domain's reset is asserted.
  localparam int CORE_KNOWN_AFTER = 1;
  localparam int RING_KNOWN_AFTER = 1;

  // cycles of traffic after each reset
  localparam int RUN_CYCLES = 900;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic lookup_valid = 1'b0;
  logic [47:6] lookup_addr_0 = '0;
  logic [47:6] lookup_addr_1 = '0;
  logic [3:0] lookup_offset_0 = '0;
  logic [3:0] lookup_offset_1 = '0;
  logic train_valid = 1'b0;
  logic [47:2] train_pc = '0;
  logic [47:2] train_target = '0;
  logic [2:0] train_type = '0;
  logic train_taken = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;

  wire lookup_ready;
  wire train_ready;
  wire pred_valid;
  wire pred_hit_0;
  wire [3:0] pred_offset_0;
  wire [2:0] pred_type_0;
  wire [47:2] pred_target_0;
  wire pred_hit_1;
  wire [3:0] pred_offset_1;
  wire [2:0] pred_type_1;
  wire [47:2] pred_target_1;
  wire pred_l0_valid;
  wire pred_l0_hit;
  wire pred_l0_block;
  wire [3:0] pred_l0_offset;
  wire [2:0] pred_l0_type;
  wire [47:2] pred_l0_target;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [15:0] scan_out;

  carmine_btb dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_addr_0   (lookup_addr_0),
    .lookup_addr_1   (lookup_addr_1),
    .lookup_offset_0 (lookup_offset_0),
    .lookup_offset_1 (lookup_offset_1),
    .lookup_context  (8'h00),
    .pred_valid      (pred_valid),
    .pred_hit_0      (pred_hit_0),
    .pred_offset_0   (pred_offset_0),
    .pred_type_0     (pred_type_0),
    .pred_target_0   (pred_target_0),
    .pred_hit_1      (pred_hit_1),
    .pred_offset_1   (pred_offset_1),
    .pred_type_1     (pred_type_1),
    .pred_target_1   (pred_target_1),
    .pred_l0_valid   (pred_l0_valid),
    .pred_l0_hit     (pred_l0_hit),
    .pred_l0_block   (pred_l0_block),
    .pred_l0_offset  (pred_l0_offset),
    .pred_l0_type    (pred_l0_type),
    .pred_l0_target  (pred_l0_target),
    .train_valid     (train_valid),
    .train_ready     (train_ready),
    .train_pc        (train_pc),
    .train_target    (train_target),
    .train_type      (train_type),
    .train_taken     (train_taken),
    .train_context   (8'h00),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // clocks, the ring one started apart from the core
  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // judging state
  string phase = "start";
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  bit core_observed = 1'b0;
  int core_wait = 0;
  int ring_wait = 0;

  // results by phase
  string phases [$];
  int unknown_errors [string];
  int zero_errors [string];
  int core_samples [string];
  int ring_samples [string];
  int responses [string];
  int hits [string];
  int l0_hits [string];
  int ring_beats [string];
  int unknown_seen [string];
  real first_unknown [string];

  function automatic void note(ref int errors [string], input string message);
    if (!errors.exists(phase)) errors[phase] = 0;
    if (errors[phase] < 5) $display("xprop: %.3f ns, %s: %s", $realtime, phase, message);
    errors[phase] += 1;
  endfunction

  function automatic void begin_phase(input string name);
    phase = name;
    phases.push_back(name);
    unknown_errors[name] = 0;
    zero_errors[name] = 0;
    core_samples[name] = 0;
    ring_samples[name] = 0;
    responses[name] = 0;
    hits[name] = 0;
    l0_hits[name] = 0;
    ring_beats[name] = 0;
    $display("xprop: %.3f ns, %s", $realtime, name);
  endfunction

  // Count unknown core controls after a lone core reset from X without
  // judging them, because the ring that configures the core is unknown.
  always @(negedge core_clk) begin
    if (core_observed && $isunknown({lookup_ready, train_ready, pred_valid, pred_hit_0, pred_hit_1, pred_l0_valid, pred_l0_hit})) begin
      if (!unknown_seen.exists(phase)) begin
        unknown_seen[phase] = 0;
        first_unknown[phase] = $realtime;
      end
      unknown_seen[phase] += 1;
    end
  end

  // check the core outputs in the middle of each core_clk cycle
  always @(negedge core_clk) begin
    if (core_wait > 0) core_wait -= 1;
    else if (core_judged) begin
      core_samples[phase] += 1;
      responses[phase] += pred_valid === 1'b1;
      hits[phase] += (pred_hit_0 === 1'b1) + (pred_hit_1 === 1'b1);
      l0_hits[phase] += pred_l0_hit === 1'b1;

      // control outputs
      if ($isunknown({lookup_ready, train_ready, pred_valid, pred_hit_0, pred_hit_1, pred_l0_valid, pred_l0_hit}))
        note(unknown_errors, $sformatf("core control unknown: lookup_ready %b train_ready %b pred_valid %b pred_hit %b%b pred_l0_valid %b pred_l0_hit %b",
             lookup_ready, train_ready, pred_valid, pred_hit_1, pred_hit_0, pred_l0_valid, pred_l0_hit));

      // prediction zero rules
      if (pred_valid === 1'b0 && ({pred_hit_0, pred_hit_1} !== 2'b00 || {pred_offset_0, pred_type_0, pred_target_0,
          pred_offset_1, pred_type_1, pred_target_1} !== '0))
        note(zero_errors, "pred_* not 0 while pred_valid is low");
      if (pred_hit_0 === 1'b0 && {pred_offset_0, pred_type_0, pred_target_0} !== '0)
        note(zero_errors, $sformatf("block 0 payload %h while pred_hit_0 is low", {pred_offset_0, pred_type_0, pred_target_0}));
      if (pred_hit_1 === 1'b0 && {pred_offset_1, pred_type_1, pred_target_1} !== '0)
        note(zero_errors, $sformatf("block 1 payload %h while pred_hit_1 is low", {pred_offset_1, pred_type_1, pred_target_1}));
      if (pred_hit_0 === 1'b1 && $isunknown({pred_offset_0, pred_type_0, pred_target_0}))
        note(zero_errors, "block 0 payload unknown on a hit");
      if (pred_hit_1 === 1'b1 && $isunknown({pred_offset_1, pred_type_1, pred_target_1}))
        note(zero_errors, "block 1 payload unknown on a hit");

      // L0 zero rules
      if (pred_l0_valid === 1'b0 && ({pred_l0_hit, pred_l0_block, pred_l0_offset, pred_l0_type, pred_l0_target} !== '0))
        note(zero_errors, "pred_l0_* not 0 while pred_l0_valid is low");
      if (pred_l0_hit === 1'b0 && {pred_l0_block, pred_l0_offset, pred_l0_type, pred_l0_target} !== '0)
        note(zero_errors, "L0 payload not 0 while pred_l0_hit is low");
      if (pred_l0_hit === 1'b1 && $isunknown({pred_l0_block, pred_l0_offset, pred_l0_type, pred_l0_target}))
        note(zero_errors, "L0 payload unknown on a hit");
    end
  end

  // check the ring outputs in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (ring_wait > 0) ring_wait -= 1;
    else if (ring_judged) begin
      ring_samples[phase] += 1;
      ring_beats[phase] += ring_out_valid === 1'b1;
      if ($isunknown(ring_out_valid))
        note(unknown_errors, "ring_out_valid unknown");
      if (ring_out_valid === 1'b0 && ring_out_data !== 8'h00)
        note(zero_errors, $sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
    end
  end

  // Drive lookups and updates from a small set of addresses, so that
  // lookups hit what was trained.
  always @(posedge core_clk) begin
    #0.1;
    if (!(lookup_valid && lookup_ready === 1'b0)) begin
      lookup_valid = ($urandom % 2) == 0;
      lookup_addr_0 = {30'h0, 12'($urandom % 16)};
      lookup_addr_1 = lookup_addr_0 + 42'd1;
      lookup_offset_0 = 4'($urandom % 4);
      lookup_offset_1 = 4'd0;
    end
    if (!(train_valid && train_ready === 1'b0)) begin
      train_valid = ($urandom % 4) == 0;
      train_pc = {30'h0, 12'($urandom % 17), 4'($urandom % 16)};
      train_target = {30'h0, 16'($urandom)};
      train_type = 3'($urandom);
      train_taken = ($urandom % 4) != 0;
    end
  end

  // Send one ring frame of two beats
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] data);
    @(posedge ring_clk);
    #0.1 ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #0.1 ring_in_data = data;
    @(posedge ring_clk);
    #0.1 ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Run traffic with a read and a write of CONTROL on the ring
  task automatic traffic;
    repeat (RUN_CYCLES / 3) @(posedge core_clk);
    ring_frame(8'h00, 8'h00);
    ring_frame(8'h08, 8'h03);
    repeat (RUN_CYCLES) @(posedge core_clk);
  endtask

  // Assert core_rst_n for some ring_clk cycles, away from the sampling edge
  task automatic assert_core(input int ring_cycles);
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b0;
    core_wait = CORE_KNOWN_AFTER;
    core_judged = 1'b1;
    repeat (ring_cycles) @(posedge ring_clk);
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
  endtask

  // Assert ring_rst_n, and keep the ring quiet for three cycles after it
  task automatic assert_ring(input int ring_cycles);
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b0;
    ring_wait = RING_KNOWN_AFTER;
    ring_judged = 1'b1;
    repeat (ring_cycles) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  initial begin
    string start;
    int failed;
    int passed;

    // Start from X: the registers and SRAM words are never set before the
    // first reset, and the inputs are driven from time 0.
    if (!$value$plusargs("start=%s", start)) start = "both";
    $display("xprop: every register and SRAM word starts unknown, first reset: %s", start);
    repeat (5) @(posedge ring_clk);

    case (start)
      "both": begin
        begin_phase("power-up");
        fork
          assert_core(8);
          assert_ring(3);
        join
        traffic();

        begin_phase("core reset");
        assert_core(8);
        traffic();

        begin_phase("ring reset");
        assert_ring(3);
        traffic();

        begin_phase("both resets");
        fork
          assert_core(8);
          assert_ring(3);
        join
        traffic();
      end

      // The core controls are judged until the release only: after it the
      // core captures its configuration from a ring that was never reset.
      "core": begin
        begin_phase("core alone");
        assert_core(8);
        core_judged = 1'b0;
        begin_phase("after core release");
        core_observed = 1'b1;
        traffic();
      end

      // The core was never reset, so only the ring outputs are judged.
      "ring": begin
        begin_phase("ring alone");
        assert_ring(3);
        traffic();
      end

      default: $fatal(1, "xprop: +start=%s is not both, core or ring", start);
    endcase

    // report each phase
    failed = 0;
    passed = 0;
    foreach (phases[index]) begin
      string name;
      name = phases[index];
      if (core_samples[name] == 0 && ring_samples[name] == 0) begin
        $display("xprop: %s: not judged, %0d samples with unknown core controls%s", name,
                 unknown_seen.exists(name) ? unknown_seen[name] : 0,
                 unknown_seen.exists(name) ? $sformatf(", the first at %.3f ns", first_unknown[name]) : "");
        continue;
      end
      $display("xprop: %s: known controls %s (%0d unknown), zero rules %s (%0d broken), %0d core and %0d ring samples",
               name, unknown_errors[name] == 0 ? "PASS" : "FAIL", unknown_errors[name],
               zero_errors[name] == 0 ? "PASS" : "FAIL", zero_errors[name], core_samples[name], ring_samples[name]);
      $display("xprop: %s: %0d responses, %0d hits, %0d L0 hits, %0d ring beats", name,
               responses[name], hits[name], l0_hits[name], ring_beats[name]);
      if (unknown_errors[name] == 0) passed += 1; else failed += 1;
      if (zero_errors[name] == 0) passed += 1; else failed += 1;
    end
    if (passed + failed == 0) begin
      $display("xprop: nothing was judged");
      failed += 1;
    end
    $display("xprop: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("xprop: %0d checks failed", failed);
    $finish;
  end

endmodule
