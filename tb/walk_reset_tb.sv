// Walk start across a ring reset
`timescale 1ns/100fs

module walk_reset_tb;

  import btb_pkg::btb_context_hash;

  localparam real CORE_HALF = 0.5355;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real RING_HALF = 5.0;
  localparam real RING_PERIOD = 2.0 * RING_HALF;
  localparam real RING_START = 1.3;

  // trial grid: sweep end minus the node's first edge in reset, in core cycles
  localparam int FIRST_OFFSET = -5;
  localparam int LAST_OFFSET = 7;
  localparam int PHASES = 4;
  localparam real PHASE_FRACTION [PHASES] = '{0.125, 0.375, 0.625, 0.875};
  localparam int TRIALS = (LAST_OFFSET - FIRST_OFFSET + 1) * PHASES * 2;

  // ring_rst_n falls this long before the node's first edge in reset
  localparam real RESET_LEAD = 2.7;
  localparam int RESET_EDGES = 3;

  localparam logic [7:0] SEED_VALUE = 8'h5a;
  localparam logic [7:0] CONTEXT_VALUE = 8'ha5;
  localparam logic [7:0] HEADER_WRITE_INDEX_SEED_LOW = 8'h09;
  localparam logic [7:0] HEADER_WRITE_WALK_CONTEXT = 8'h0e;
  localparam logic [7:0] HEADER_WRITE_WALK_CONTROL = 8'h0f;

  localparam real WATCHDOG_NS = 2500.0 * TRIALS + 5000.0;

  logic core_clk = 1'b0;
  logic ring_clk;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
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
    .lookup_valid    (1'b0),
    .lookup_ready    (lookup_ready),
    .lookup_addr_0   (42'h0),
    .lookup_addr_1   (42'h0),
    .lookup_offset_0 (4'h0),
    .lookup_offset_1 (4'h0),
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
    .train_valid     (1'b0),
    .train_ready     (train_ready),
    .train_pc        (46'h0),
    .train_target    (46'h0),
    .train_type      (3'h0),
    .train_taken     (1'b0),
    .train_context   (8'h00),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // core clock
  always #(CORE_HALF) core_clk = ~core_clk;

  // Stretch one ring_clk low phase by ring_hold so that the node's first
  // edge in reset lands at a chosen time against the core's sweep. Only a
  // slower ring cycle results, with the ring idle.
  real ring_hold = 0.0;

  initial begin
    ring_clk = 1'b0;
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF + ring_hold);
      ring_hold = 0.0;
    end
  end

  // run state
  logic [3:0] expected_hash;
  bit judging = 1'b0;
  int trial = 0;
  real reset_asserted_at;
  real first_reset_edge;
  real sweep_end;
  bit reset_pending = 1'b0;
  bit late_sync = 1'b0;
  bit forced = 1'b0;

  // results of the current trial
  int trial_starts;
  real trial_start_at;
  real trial_windows [$];

  // results of the run
  int taken = 0;
  int taken_after_assert = 0;
  int lost = 0;
  int unknown_loads = 0;
  int wrong_hashes = 0;
  int extra_starts = 0;
  int bench_errors = 0;
  int total_windows = 0;

  function automatic string from_edge(input real at);
    return $sformatf("R %s %.3f ns", at >= first_reset_edge ? "+" : "-",
                     at >= first_reset_edge ? at - first_reset_edge : first_reset_edge - at);
  endfunction

  function automatic string window_list();
    string text;
    text = "";
    foreach (trial_windows[index])
      text = {text, index == 0 ? "" : ", ", from_edge(trial_windows[index])};
    return text == "" ? "none" : text;
  endfunction

  task automatic bench_error(input string message);
    bench_errors += 1;
    $display("walk_reset: FAIL trial %0d: %s at %.3f ns", trial, message, $realtime);
  endtask

  // Drive the walker's context input unknown for one core period after each
  // change of the node's register, which is the most the crossing may take to
  // settle, so a start that samples it there loads X.
  always @(dut.u_ring.walk_context_q) begin
    if (judging) begin
      trial_windows.push_back($realtime);
      total_windows += 1;
      forced = 1'b1;
      force dut.u_walk.walk_context = 8'hxx;
      #(CORE_PERIOD);
      release dut.u_walk.walk_context;
      forced = 1'b0;
    end
  end

  // check that the force reaches the walker and the release hands it back
  always @(negedge core_clk) begin
    if (judging && forced && !$isunknown(dut.u_walk.walk_context))
      bench_error($sformatf("walker input %h is known inside a settling window", dut.u_walk.walk_context));
    if (judging && !forced && dut.u_walk.walk_context !== dut.u_ring.walk_context_q)
      bench_error($sformatf("walker input %h differs from the node's %h outside a settling window",
                            dut.u_walk.walk_context, dut.u_ring.walk_context_q));
  end

  // Find the node's first edge in reset. In a late trial, hold the request
  // synchronizer's first stage over the next core edge, as when it resolves
  // to the old value, so the core sees the request for one edge more.
  always @(posedge ring_clk) begin
    if (reset_pending && dut.u_ring.rst_n === 1'b0) begin
      first_reset_edge = $realtime;
      reset_pending = 1'b0;
      if (late_sync && dut.u_walk.u_request_sync.stage1_q !== 1'b1) begin
        bench_error("the request synchronizer does not hold the request at the node's first edge in reset");
      end else if (late_sync) begin
        force dut.u_walk.u_request_sync.stage1_q = 1'b1;
        @(posedge core_clk);
        #0.1 release dut.u_walk.u_request_sync.stage1_q;
      end
    end
  end

  always @(negedge dut.sweep_active) sweep_end = $realtime;

  // Judge the walk register at every start
  always @(posedge core_clk) begin
    if (judging) begin
      if ($isunknown(dut.u_walk.start)) begin
        bench_error("start is unknown");
      end else if (dut.u_walk.start) begin
        real at;
        at = $realtime;
        trial_starts += 1;
        trial_start_at = at;
        #(CORE_HALF / 2.0);
        if (trial_starts > 1) begin
          extra_starts += 1;
          $display("walk_reset: FAIL trial %0d: start number %0d at %.3f ns", trial, trial_starts, at);
        end else if ($isunknown(dut.u_walk.hash_q)) begin
          unknown_loads += 1;
          $display("walk_reset: FAIL trial %0d: start at %.3f ns loaded hash_q %b, unknown", trial, at, dut.u_walk.hash_q);
        end else if (dut.u_walk.hash_q !== expected_hash) begin
          wrong_hashes += 1;
          $display("walk_reset: FAIL trial %0d: start at %.3f ns loaded hash_q %h, expected %h", trial, at,
                   dut.u_walk.hash_q, expected_hash);
        end else begin
          $display("walk_reset: trial %0d: start at %.3f ns loaded hash_q %h: PASS", trial, at, dut.u_walk.hash_q);
        end
      end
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

  // Wait for the clear sweep to reach a level, within a number of core cycles
  task automatic wait_sweep(input logic level, input int limit, input string what, output bit ok);
    int cycles;
    cycles = 0;
    ok = 1'b1;
    while (dut.sweep_active !== level) begin
      @(posedge core_clk);
      cycles += 1;
      if (cycles > limit) begin
        bench_error($sformatf("%s did not come within %0d core cycles", what, limit));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // Reset both domains as at power-up
  task automatic reset_both;
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (5) @(posedge ring_clk);
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
  endtask

  // One trial: a waiting start released by the sweep's end around a ring reset
  task automatic run_trial(input real offset, input bit late);
    bit ok;
    int row;
    real edge_at;
    real end_at;
    real target;
    real ring_edge;

    trial += 1;
    trial_starts = 0;
    trial_windows.delete();
    late_sync = late;
    reset_asserted_at = 0.0;
    first_reset_edge = 0.0;
    sweep_end = 0.0;

    reset_both();
    judging = 1'b1;
    wait_sweep(1'b0, 400, "the end of the power-up sweep", ok);
    if (!ok) return;
    repeat (6) @(posedge ring_clk);
    if (dut.u_walk.drain !== 1'b0 || dut.u_walk.busy_q !== 1'b0) begin
      bench_error("the core is draining or busy before the seed write");
      return;
    end

    // start a clear sweep with a seed change
    ring_frame(HEADER_WRITE_INDEX_SEED_LOW, SEED_VALUE);
    wait_sweep(1'b1, 100, "the clear sweep after the seed write", ok);
    if (!ok) return;

    // ask for a walk while the sweep runs
    ring_frame(HEADER_WRITE_WALK_CONTEXT, CONTEXT_VALUE);
    ring_frame(HEADER_WRITE_WALK_CONTROL, 8'h01);
    if (dut.u_ring.walk_request_q !== 1'b1 || dut.u_ring.walk_context_q !== CONTEXT_VALUE) begin
      bench_error("the node holds no walk request for the written context");
      return;
    end

    // predict the sweep's last edge from its row
    @(negedge core_clk);
    row = dut.sweep_row;
    edge_at = $realtime - CORE_HALF;
    if (dut.sweep_active !== 1'b1) begin
      bench_error("the sweep ended before it could be timed");
      return;
    end
    end_at = edge_at + (256 - row) * CORE_PERIOD;
    target = end_at - offset * CORE_PERIOD;

    // stretch the ring cycle that ends at the node's first edge in reset
    @(posedge ring_clk);
    ring_edge = $realtime;
    if (target - ring_edge < RING_PERIOD) begin
      bench_error($sformatf("the sweep ends too soon to place the ring reset %.3f ns after %.3f ns", target - ring_edge, ring_edge));
      return;
    end
    while (target - ring_edge >= 2.0 * RING_PERIOD) begin
      @(posedge ring_clk);
      ring_edge = $realtime;
    end
    #0.1 ring_hold = target - ring_edge - RING_PERIOD;
    reset_pending = 1'b1;
    #(target - RESET_LEAD - $realtime);
    ring_rst_n = 1'b0;
    reset_asserted_at = $realtime;

    // hold the ring reset, then let the node come out of it
    repeat (RESET_EDGES) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // report the trial
    if (first_reset_edge == 0.0 || first_reset_edge < target - 0.01 || first_reset_edge > target + 0.01) begin
      bench_error($sformatf("the node's first edge in reset came at %.3f ns, not at %.3f ns", first_reset_edge, target));
      return;
    end
    if (sweep_end < end_at - 0.01 || sweep_end > end_at + 0.01) begin
      bench_error($sformatf("the sweep ended at %.3f ns, not at %.3f ns as predicted", sweep_end, end_at));
      return;
    end
    if (trial_starts == 0) begin
      lost += 1;
      $display("walk_reset: trial %0d: sweep end at %s (%+.3f core cycles), %s synchronizer, settling windows at %s, start lost",
               trial, from_edge(sweep_end), offset, late ? "late" : "prompt", window_list());
    end else begin
      taken += 1;
      if (trial_start_at > reset_asserted_at) taken_after_assert += 1;
      $display("walk_reset: trial %0d: sweep end at %s (%+.3f core cycles), %s synchronizer, settling windows at %s, start taken at %s, %s the ring reset was asserted",
               trial, from_edge(sweep_end), offset, late ? "late" : "prompt", window_list(), from_edge(trial_start_at),
               trial_start_at > reset_asserted_at ? "after" : "before");
    end
  endtask

  initial begin
    real offset;
    int failures;

    expected_hash = btb_context_hash(CONTEXT_VALUE);
    $display("walk_reset: %0d trials, sweep end from %+.3f to %+.3f core cycles around the node's first edge in reset, WALK_CONTEXT %h, hash %h",
             TRIALS, FIRST_OFFSET + PHASE_FRACTION[0], LAST_OFFSET + PHASE_FRACTION[PHASES - 1], CONTEXT_VALUE, expected_hash);
    repeat (3) @(posedge ring_clk);

    for (int step = FIRST_OFFSET; step <= LAST_OFFSET; step++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        offset = step + PHASE_FRACTION[phase];
        run_trial(offset, 1'b0);
        if (bench_errors != 0) break;
        run_trial(offset, 1'b1);
        if (bench_errors != 0) break;
      end
      if (bench_errors != 0) break;
    end

    // summary
    failures = unknown_loads + wrong_hashes + extra_starts + bench_errors;
    if (taken_after_assert == 0) begin
      $display("walk_reset: FAIL no start was taken after the ring reset was asserted, so nothing was judged");
      failures += 1;
    end
    $display("walk_reset: %0d trials, %0d starts taken (%0d after the ring reset was asserted), %0d lost, %0d settling windows, %0d unknown loads, %0d wrong hashes, %0d extra starts, %0d bench errors",
             trial, taken, taken_after_assert, lost, total_windows, unknown_loads, wrong_hashes, extra_starts, bench_errors);
    if (failures == 0) begin
      $display("walk_reset: PASS");
    end else begin
      $display("walk_reset: FAIL");
      $fatal(1, "walk_reset: %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("walk_reset: FAIL the watchdog ran out at %.3f ns in trial %0d", $realtime, trial);
    $fatal(1, "walk_reset: watchdog");
  end

endmodule
