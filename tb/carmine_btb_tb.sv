// carmine_btb testbench
module carmine_btb_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import btb_pkg::*;
  import btb_ref_model_pkg::*;
  import btb_tb_pkg::*;

  localparam int MIN_LATENCY = 5;
  localparam int MAX_LATENCY = 8;
  localparam int HISTORY_DEPTH = 8;

  // ports
  logic        core_clk = 0;
  logic        ring_clk = 0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        lookup_valid = 0;
  logic        lookup_ready;
  logic [47:6] lookup_addr_0 = '0;
  logic [47:6] lookup_addr_1 = '0;
  logic [3:0]  lookup_offset_0 = '0;
  logic [3:0]  lookup_offset_1 = '0;
  logic [7:0]  lookup_context = '0;
  logic        pred_valid;
  logic        pred_hit_0;
  logic [3:0]  pred_offset_0;
  logic [2:0]  pred_type_0;
  logic [47:2] pred_target_0;
  logic        pred_hit_1;
  logic [3:0]  pred_offset_1;
  logic [2:0]  pred_type_1;
  logic [47:2] pred_target_1;
  logic        pred_l0_valid;
  logic        pred_l0_hit;
  logic        pred_l0_block;
  logic [3:0]  pred_l0_offset;
  logic [2:0]  pred_l0_type;
  logic [47:2] pred_l0_target;
  logic        train_valid = 0;
  logic        train_ready;
  logic [47:2] train_pc = '0;
  logic [47:2] train_target = '0;
  logic [2:0]  train_type = '0;
  logic        train_taken = 0;
  logic [7:0]  train_context = '0;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .lookup_context  (lookup_context),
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
    .train_context   (train_context),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run options
  string       test_name = "random";
  int          seed = 1;
  real         period_ns = 1.071;
  bit          inject_error = 0;
  real         core_high_ns;
  real         core_low_ns;

  btb_ref_model model;
  bench_random rng;
  longint      cyc = 0;
  event        compared;

  // seeds and enables as the bench last wrote them
  logic [15:0] index_seed = '0;
  logic [15:0] tag_seed = '0;

  // stimulus queues

  typedef struct {
    logic [41:0] addr_0;
    logic [41:0] addr_1;
    logic [3:0]  offset_0;
    logic [3:0]  offset_1;
    longint      at;
    int          latency;
    int          expect_hits;
    logic [3:0]  expect_offset_0;
    logic [3:0]  expect_offset_1;
  } request_item_t;

  typedef struct {
    logic [45:0] pc;
    logic [45:0] target;
    logic [2:0]  kind;
    logic        taken;
    longint      at;
  } update_item_t;

  typedef struct {
    longint     cycle;
    int         latency;
    int         expect_hits;
    logic [3:0] expect_offset_0;
    logic [3:0] expect_offset_1;
  } outstanding_t;

  typedef struct {
    longint       cycle;
    core_inputs_t inputs;
    bit           core_rst_n;
    bit           ring_in_valid;
    logic [7:0]   ring_in_data;
  } history_t;

  request_item_t request_queue [$];
  update_item_t  update_queue [$];
  outstanding_t  outstanding [$];
  history_t      history [$];

  bit     lookup_fired;
  bit     train_fired;
  request_item_t driven_request;
  longint lookups_accepted = 0;
  longint updates_accepted = 0;
  longint responses_seen = 0;
  bit     injected = 0;

  // failure report

  function automatic string inputs_text(history_t entry);
    return $sformatf("cycle %0d rst_n=%0d lookup v=%0d a0=%h/%0d a1=%h/%0d train v=%0d pc=%h tgt=%h type=%0d taken=%0d ring v=%0d d=%h",
                     entry.cycle, entry.core_rst_n, entry.inputs.lookup_valid, entry.inputs.lookup_addr_0,
                     entry.inputs.lookup_offset_0, entry.inputs.lookup_addr_1, entry.inputs.lookup_offset_1,
                     entry.inputs.train_valid, entry.inputs.train_pc, entry.inputs.train_target,
                     entry.inputs.train_type, entry.inputs.train_taken, entry.ring_in_valid, entry.ring_in_data);
  endfunction

  bit failed = 0;

  // The caller stops here, so that nothing is printed after the verdict.
  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      $display("[%0t] cycle %0d test %s: %s", $realtime, cyc, test_name, message);
      $display("recent inputs:");
      foreach (history[i]) $display("  %s", inputs_text(history[i]));
      $display("BENCH FAIL");
      $finish(0);
    end
    forever @(posedge core_clk);
  endtask

  // clocks

  task automatic read_options();
    longint period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    inject_error = $test$plusargs("inject_error");
    period_ps = longint'(period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
  endtask

  // Core edges fall on whole picoseconds and ring edges on half picoseconds, so the two never meet.
  task automatic run_clocks();
    fork
      forever begin
        #(core_low_ns) core_clk = 1;
        #(core_high_ns) core_clk = 0;
      end
      begin
        #(3.0005);
        forever begin
          ring_clk = 1;
          #(5.0);
          ring_clk = 0;
          #(5.0);
        end
      end
    join_none
  endtask

  // model stepping

  function automatic core_inputs_t pin_inputs();
    core_inputs_t inputs;
    inputs.lookup_valid = lookup_valid;
    inputs.lookup_addr_0 = lookup_addr_0;
    inputs.lookup_addr_1 = lookup_addr_1;
    inputs.lookup_offset_0 = lookup_offset_0;
    inputs.lookup_offset_1 = lookup_offset_1;
    inputs.lookup_context = lookup_context;
    inputs.train_valid = train_valid;
    inputs.train_pc = train_pc;
    inputs.train_target = train_target;
    inputs.train_type = train_type;
    inputs.train_taken = train_taken;
    inputs.train_context = train_context;
    return inputs;
  endfunction

  function automatic core_outputs_t pin_outputs();
    core_outputs_t outputs;
    outputs.lookup_ready = lookup_ready;
    outputs.train_ready = train_ready;
    outputs.pred_valid = pred_valid;
    outputs.pred_hit_0 = pred_hit_0;
    outputs.pred_offset_0 = pred_offset_0;
    outputs.pred_type_0 = pred_type_0;
    outputs.pred_target_0 = pred_target_0;
    outputs.pred_hit_1 = pred_hit_1;
    outputs.pred_offset_1 = pred_offset_1;
    outputs.pred_type_1 = pred_type_1;
    outputs.pred_target_1 = pred_target_1;
    outputs.pred_l0_valid = pred_l0_valid;
    outputs.pred_l0_hit = pred_l0_hit;
    outputs.pred_l0_block = pred_l0_block;
    outputs.pred_l0_offset = pred_l0_offset;
    outputs.pred_l0_type = pred_l0_type;
    outputs.pred_l0_target = pred_l0_target;
    return outputs;
  endfunction

  always @(core_rst_n) begin
    model.set_core_rst_n(core_rst_n);
    if (!core_rst_n) outstanding.delete();
  end

  always @(ring_rst_n) model.set_ring_rst_n(ring_rst_n);

  always @(posedge ring_clk) model.ring_step(ring_in_valid, ring_in_data);

  always @(posedge core_clk) begin
    history_t entry;
    lookup_fired = lookup_valid && lookup_ready;
    train_fired = train_valid && train_ready;
    if (!core_rst_n && (lookup_fired || train_fired)) fail("a transfer was accepted while core_rst_n is low");
    if (lookup_fired) begin
      outstanding.push_back('{cycle: cyc, latency: driven_request.latency, expect_hits: driven_request.expect_hits,
                              expect_offset_0: driven_request.expect_offset_0,
                              expect_offset_1: driven_request.expect_offset_1});
      lookups_accepted++;
    end
    if (train_fired) updates_accepted++;
    entry.cycle = cyc;
    entry.inputs = pin_inputs();
    entry.core_rst_n = core_rst_n;
    entry.ring_in_valid = ring_in_valid;
    entry.ring_in_data = ring_in_data;
    history.push_back(entry);
    if (history.size() > HISTORY_DEPTH) void'(history.pop_front());
    model.core_step(pin_inputs());
    cyc++;
  end

  // comparison with the model

  string mismatches;

  `define BENCH_CHECK(group, field) \
    if (seen.field !== expected.field) \
      mismatches = {mismatches, $sformatf("  %s: expected %h, seen %h\n", `"group``field`", expected.field, seen.field)};

  task automatic compare_outputs();
    core_outputs_t expected;
    core_outputs_t seen;
    mismatches = "";
    expected = model.core_outputs();
    seen = pin_outputs();
    if (inject_error && !injected && cyc >= 600 && expected.pred_valid) begin
      expected.pred_target_0[0] = !expected.pred_target_0[0];
      injected = 1;
      $display("cycle %0d: corrupting the expected pred_target_0 for one cycle", cyc);
    end
    `BENCH_CHECK(, lookup_ready)
    `BENCH_CHECK(, train_ready)
    `BENCH_CHECK(, pred_valid)
    `BENCH_CHECK(, pred_hit_0)
    `BENCH_CHECK(, pred_offset_0)
    `BENCH_CHECK(, pred_type_0)
    `BENCH_CHECK(, pred_target_0)
    `BENCH_CHECK(, pred_hit_1)
    `BENCH_CHECK(, pred_offset_1)
    `BENCH_CHECK(, pred_type_1)
    `BENCH_CHECK(, pred_target_1)
    `BENCH_CHECK(, pred_l0_valid)
    `BENCH_CHECK(, pred_l0_hit)
    `BENCH_CHECK(, pred_l0_block)
    `BENCH_CHECK(, pred_l0_offset)
    `BENCH_CHECK(, pred_l0_type)
    `BENCH_CHECK(, pred_l0_target)
    begin
      ring_outputs_t ring_expected;
      ring_outputs_t ring_seen;
      ring_expected = model.ring_outputs();
      ring_seen.valid = ring_out_valid;
      ring_seen.data = ring_out_data;
      if (ring_seen.valid !== ring_expected.valid)
        mismatches = {mismatches, $sformatf("  ring_out_valid: expected %h, seen %h\n", ring_expected.valid, ring_seen.valid)};
      if (ring_seen.data !== ring_expected.data)
        mismatches = {mismatches, $sformatf("  ring_out_data: expected %h, seen %h\n", ring_expected.data, ring_seen.data)};
    end
    if (mismatches != "") begin
      $display("cycle %0d: outputs differ from the reference model", cyc);
      $write("%s", mismatches);
      fail("mismatch with the reference model");
    end
  endtask

  `undef BENCH_CHECK

  // checks that do not use the model

  task automatic check_rules();
    int latency;

    // zero rules
    if (pred_valid !== 1'b1 && {pred_hit_0, pred_offset_0, pred_type_0, pred_target_0,
                                pred_hit_1, pred_offset_1, pred_type_1, pred_target_1} !== '0)
      fail("prediction outputs are not 0 while pred_valid is low");
    if (pred_hit_0 !== 1'b1 && {pred_offset_0, pred_type_0, pred_target_0} !== '0)
      fail("block 0 payload is not 0 while pred_hit_0 is low");
    if (pred_hit_1 !== 1'b1 && {pred_offset_1, pred_type_1, pred_target_1} !== '0)
      fail("block 1 payload is not 0 while pred_hit_1 is low");
    if (pred_l0_valid !== 1'b1 && {pred_l0_hit, pred_l0_block, pred_l0_offset, pred_l0_type, pred_l0_target} !== '0)
      fail("L0 outputs are not 0 while pred_l0_valid is low");
    if (pred_l0_hit !== 1'b1 && {pred_l0_block, pred_l0_offset, pred_l0_type, pred_l0_target} !== '0)
      fail("L0 payload is not 0 while pred_l0_hit is low");
    if (ring_out_valid !== 1'b1 && ring_out_data !== '0) fail("ring_out_data is not 0 while ring_out_valid is low");

    // resets
    if (!ring_rst_n && ring_out_valid !== 1'b0) fail("ring_out_valid is high during the ring reset");
    if (!core_rst_n && {lookup_ready, train_ready, pred_valid, pred_l0_valid} !== '0)
      fail("a ready or valid output is high during the core reset");

    // one L0 answer per accepted request, in the next cycle
    if (core_rst_n && pred_l0_valid !== lookup_fired)
      fail($sformatf("pred_l0_valid is %b but a request was %0s accepted in the cycle before",
                     pred_l0_valid, lookup_fired ? "" : "not"));

    // one response per request, in order, within the latency bound
    if (pred_valid === 1'b1) begin
      if (outstanding.size() == 0) fail("a response was shown with no request outstanding");
      latency = int'(cyc - outstanding[0].cycle);
      if (latency < MIN_LATENCY || latency > MAX_LATENCY)
        fail($sformatf("response latency %0d is outside %0d to %0d", latency, MIN_LATENCY, MAX_LATENCY));
      if (outstanding[0].latency != 0 && latency != outstanding[0].latency)
        fail($sformatf("response latency %0d, expected %0d for the request accepted in cycle %0d",
                       latency, outstanding[0].latency, outstanding[0].cycle));
      if (outstanding[0].expect_hits >= 0) begin
        if ({pred_hit_0, pred_hit_1} !== outstanding[0].expect_hits[1:0]
            || (pred_hit_0 === 1'b1 && pred_offset_0 !== outstanding[0].expect_offset_0)
            || (pred_hit_1 === 1'b1 && pred_offset_1 !== outstanding[0].expect_offset_1))
          fail($sformatf("directed response: hits %b%b at slots %0d and %0d, expected %b at slots %0d and %0d",
                         pred_hit_0, pred_hit_1, pred_offset_0, pred_offset_1, outstanding[0].expect_hits[1:0],
                         outstanding[0].expect_offset_0, outstanding[0].expect_offset_1));
      end
      void'(outstanding.pop_front());
      responses_seen++;
    end
    if (outstanding.size() != 0 && cyc - outstanding[0].cycle >= MAX_LATENCY)
      fail($sformatf("the request accepted in cycle %0d has no response after %0d cycles",
                     outstanding[0].cycle, MAX_LATENCY));
  endtask

  // driver

  bit fetch_on = 0;

  task automatic drive();
    if (fetch_on) begin
      fetch_step();
    end else if (lookup_fired && request_queue.size() != 0) begin
      void'(request_queue.pop_front());
    end
    if (train_fired && update_queue.size() != 0) void'(update_queue.pop_front());

    if (request_queue.size() != 0 && request_queue[0].at <= cyc) begin
      lookup_valid = 1;
      lookup_addr_0 = request_queue[0].addr_0;
      lookup_addr_1 = request_queue[0].addr_1;
      lookup_offset_0 = request_queue[0].offset_0;
      lookup_offset_1 = request_queue[0].offset_1;
      driven_request = request_queue[0];
    end else begin
      lookup_valid = 0;
      lookup_addr_0 = rng.next();
      lookup_addr_1 = rng.next();
      lookup_offset_0 = rng.next();
      lookup_offset_1 = rng.next();
      driven_request.latency = 0;
      driven_request.expect_hits = -1;
    end
    lookup_context = rng.next();

    if (update_queue.size() != 0 && update_queue[0].at <= cyc) begin
      train_valid = 1;
      train_pc = update_queue[0].pc;
      train_target = update_queue[0].target;
      train_type = update_queue[0].kind;
      train_taken = update_queue[0].taken;
    end else begin
      train_valid = 0;
      train_pc = rng.next();
      train_target = rng.next();
      train_type = rng.next();
      train_taken = rng.next();
    end
    train_context = rng.next();
  endtask

  // applies that took a configuration while a newer ring write waited for its capture
  int unsigned applies_seen = 0;
  int          applies_behind_ring = 0;

  task automatic watch_applies();
    int unsigned applies;
    applies = model.covered("config_applied");
    if (applies != applies_seen && (model.ring_control != model.control || model.ring_index_seed != model.index_seed
                                    || model.ring_tag_seed != model.tag_seed))
      applies_behind_ring++;
    applies_seen = applies;
  endtask

  always @(negedge core_clk) begin
    compare_outputs();
    check_rules();
    watch_applies();
    drive();
    -> compared;
  end

  // ring master

  typedef struct {
    logic [7:0] header;
    logic [7:0] data;
    int         gap;
  } frame_t;

  frame_t frame_queue [$];
  frame_t ring_frame;
  bit     ring_quiet = 1;
  int     ring_beat = 0;
  int     ring_gap = 0;

  always @(negedge ring_clk) begin
    if (ring_quiet) begin
      ring_in_valid = 0;
      ring_in_data = rng.next();
      ring_beat = 0;
      ring_gap = 0;
    end else if (ring_beat == 1) begin
      ring_in_valid = 1;
      ring_in_data = ring_frame.data;
      ring_beat = 0;
      ring_gap = ring_frame.gap;
    end else if (ring_gap > 0 || frame_queue.size() == 0) begin
      ring_in_valid = 0;
      ring_in_data = rng.next();
      if (ring_gap > 0) ring_gap--;
    end else begin
      ring_frame = frame_queue.pop_front();
      ring_in_valid = 1;
      ring_in_data = ring_frame.header;
      ring_beat = 1;
    end
  end

  function automatic void ring_frame_push(int hop, bit write, int address, logic [7:0] data, int gap = 2);
    frame_t frame;
    frame.header = {hop[3:0], write, address[2:0]};
    frame.data = data;
    frame.gap = gap;
    frame_queue.push_back(frame);
  endfunction

  function automatic void ring_write(int address, logic [7:0] data);
    ring_frame_push(0, 1, address, data);
    if (address == 1) index_seed[7:0] = data;
    if (address == 2) index_seed[15:8] = data;
    if (address == 3) tag_seed[7:0] = data;
    if (address == 4) tag_seed[15:8] = data;
  endfunction

  function automatic void ring_read(int address);
    ring_frame_push(0, 0, address, rng.next());
  endfunction

  task automatic ring_idle();
    int waited;
    waited = 0;
    while (frame_queue.size() != 0 || ring_beat != 0 || ring_gap != 0) begin
      @(compared);
      if (++waited > 2000) fail("ring frames did not leave");
    end
  endtask

  // helpers for tests

  task automatic cycles(int count);
    repeat (count) @(compared);
  endtask

  // Spread the small tag numbers of the tests over all 14 tag bits. The odd multiplier keeps them distinct.
  function automatic logic [41:0] block(int bank, int row, int tag = 1, int high = 5);
    logic [13:0] spread;
    spread = (tag[13:0] * 14'h2f5b) ^ 14'h1a63;
    return make_block(bank, row, spread, high[16:0], index_seed, tag_seed);
  endfunction

  // Random stimulus draws one value a statement, because simulators may evaluate the arguments of a call in any
  // order and would then follow different random streams.
  function automatic logic [41:0] random_block(int banks, int rows, int tags = 1, bit random_high = 0);
    int bank;
    int row;
    int tag;
    int high;
    bank = rng.below(banks);
    row = rng.below(rows);
    tag = tags > 1 ? rng.below(tags) : 1;
    high = random_high ? rng.below(1 << 17) : 5;
    return block(bank, row, tag, high);
  endfunction

  function automatic logic [45:0] branch_pc(logic [41:0] block_address, int slot);
    return {block_address, slot[3:0]};
  endfunction

  // Mix every PC bit into every target bit, because the bench's blocks share most of their high bits.
  function automatic logic [35:0] target_bits(logic [45:0] pc, logic [63:0] salt);
    logic [63:0] mixed;
    mixed = {18'b0, pc} ^ salt;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[35:0];
  endfunction

  function automatic logic [45:0] near(logic [45:0] pc);
    return near_target(pc, target_bits(pc, 64'h5a5a_0f0f_3c3c_0001));
  endfunction

  function automatic logic [45:0] far(logic [45:0] pc);
    return far_target(pc, target_bits(pc, 64'h0f0f_5a5a_c3c3_0002));
  endfunction

  function automatic void push_request(logic [41:0] addr_0, int offset_0, logic [41:0] addr_1, int offset_1,
                                       longint at = 0, int latency = 0);
    request_item_t item;
    item.addr_0 = addr_0;
    item.addr_1 = addr_1;
    item.offset_0 = offset_0[3:0];
    item.offset_1 = offset_1[3:0];
    item.at = at;
    item.latency = latency;
    item.expect_hits = -1;
    item.expect_offset_0 = 0;
    item.expect_offset_1 = 0;
    request_queue.push_back(item);
  endfunction

  function automatic void push_random_request(int banks, int rows, longint at = 0);
    logic [41:0] first;
    logic [41:0] second;
    int          first_slot;
    int          second_slot;
    first = random_block(banks, rows);
    first_slot = rng.below(16);
    second = random_block(banks, rows);
    second_slot = rng.below(16);
    push_request(first, first_slot, second, second_slot, at);
  endfunction

  function automatic void push_update(logic [45:0] pc, logic [45:0] target, int kind, bit taken, longint at = 0);
    update_item_t item;
    item.pc = pc;
    item.target = target;
    item.kind = kind[2:0];
    item.taken = taken;
    item.at = at;
    update_queue.push_back(item);
  endfunction

  function automatic void push_random_update(logic [41:0] branch_block, int far_percent, int taken_percent,
                                             longint at = 0);
    logic [45:0] pc;
    bit          far_away;
    int          kind;
    bit          taken;
    pc = branch_pc(branch_block, rng.below(16));
    far_away = rng.chance(far_percent);
    kind = rng.below(8);
    taken = rng.chance(taken_percent);
    push_update(pc, far_away ? far(pc) : near(pc), kind, taken, at);
  endfunction

  task automatic wait_ready(int limit = 3000);
    int waited;
    waited = 0;
    while (lookup_ready !== 1'b1 || train_ready !== 1'b1) begin
      @(compared);
      if (++waited > limit) fail("the ready outputs did not rise");
    end
  endtask

  task automatic drain(int limit = 3000);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || update_queue.size() != 0 || outstanding.size() != 0 || !model.drained()
           || lookup_ready !== 1'b1) begin
      @(compared);
      if (++waited > limit) fail("traffic did not drain");
    end
  endtask

  task automatic expect_case(string name);
    if (model.covered(name) == 0) fail($sformatf("the test did not reach the case %s", name));
  endtask

  // Place reset edges 0.4 ps off the picosecond grid, away from both clocks.
  task automatic core_reset_pulse(real phase, real length_ns);
    @(posedge core_clk);
    #(phase * (core_low_ns + core_high_ns) + 0.0004);
    core_rst_n = 0;
    $display("cycle %0d: core reset asserted at %.2f of the cycle", cyc, phase);
    #(length_ns);
    core_rst_n = 1;
    $display("cycle %0d: core reset released", cyc);
  endtask

  // The master keeps ring_in_valid low during the reset and until the third cycle after it.
  task automatic ring_reset_pulse(real length_ns);
    ring_quiet = 1;
    #(0.0004);
    ring_rst_n = 0;
    $display("cycle %0d: ring reset asserted", cyc);
    #(length_ns);
    ring_rst_n = 1;
    $display("cycle %0d: ring reset released", cyc);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_quiet = 0;
  endtask

  // Drive both resets low at time 0, so that the asynchronous resets see an edge.
  task automatic start_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    #(41.2004);
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_quiet = 0;
    #(7.3004);
    core_rst_n = 1;
    @(compared);
    wait_ready();
    $display("cycle %0d: out of reset and swept", cyc);
  endtask

  task automatic finish_test();
    drain();
    ring_idle();
    cycles(20);
    if (outstanding.size() != 0) fail("requests are still outstanding at the end");
    $display("cases reached:");
    foreach (model.coverage[name]) $display("  %s %0d", name, model.coverage[name]);
    $display("requests %0d, responses %0d, updates %0d", lookups_accepted, responses_seen, updates_accepted);
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish(0);
  endtask

  // directed sequences from tests/cases

  function automatic logic [41:0] parse_block(string text);
    int bank;
    int row;
    int tag;
    if ($sscanf(text, "%d:%d:%d", bank, row, tag) != 3) begin
      $display("cannot read the block %s", text);
      return '0;
    end
    return block(bank, row, tag);
  endfunction

  function automatic int count_words(string text);
    int words;
    bit in_word;
    words = 0;
    in_word = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == 8'd32 || text[i] == 8'd9 || text[i] == 8'd10 || text[i] == 8'd13) in_word = 0;
      else if (!in_word) begin
        in_word = 1;
        words++;
      end
    end
    return words;
  endfunction

  // Some simulators give -1 when a line has fewer fields than the format, so each length has its own format.
  task automatic run_sequence(string path);
    int     file;
    int     line_number;
    string  line;
    string  command;
    longint base;
    int unsigned counts_at_start [string];
    string  folder;
    counts_at_start = model.coverage;
    // Take the sequences from the folder that +cases names, because a patched copy
    // of the project runs from the project's root beside the unpatched tests/cases.
    if ($value$plusargs("cases=%s", folder) && path.substr(0, 10) == "tests/cases")
      path = {folder, path.substr(11, path.len() - 1)};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    $display("cycle %0d: sequence %s", cyc, path);
    line_number = 0;
    base = cyc + 4;
    while ($fgets(line, file) != 0) begin
      line_number++;
      command = "";
      void'($sscanf(line, "%s", command));
      if (command == "" || command.substr(0, 0) == "#") continue;
      if (command == "lookup") begin
        int at;
        int offset_0;
        int offset_1;
        int latency;
        int hit_0;
        int slot_0;
        int hit_1;
        int slot_1;
        int fields;
        string block_0;
        string block_1;
        latency = 0;
        fields = count_words(line);
        case (fields)
          6: fields = $sscanf(line, "%s %d %s %d %s %d", command, at, block_0, offset_0, block_1, offset_1);
          7: fields = $sscanf(line, "%s %d %s %d %s %d %d", command, at, block_0, offset_0, block_1, offset_1, latency);
          11: fields = $sscanf(line, "%s %d %s %d %s %d %d %d %d %d %d", command, at, block_0, offset_0, block_1,
                               offset_1, latency, hit_0, slot_0, hit_1, slot_1);
          default: fields = 0;
        endcase
        if (fields != 6 && fields != 7 && fields != 11)
          fail($sformatf("%s:%0d: cannot read the line", path, line_number));
        push_request(parse_block(block_0), offset_0, parse_block(block_1), offset_1, base + at, latency);
        if (fields == 11) begin
          request_queue[$].expect_hits = {hit_0 != 0, hit_1 != 0};
          request_queue[$].expect_offset_0 = slot_0[3:0];
          request_queue[$].expect_offset_1 = slot_1[3:0];
        end
      end else if (command == "update") begin
        int at;
        int slot;
        int taken;
        int kind;
        string block_text;
        string reach;
        int fields;
        logic [45:0] pc;
        logic [45:0] target;
        kind = 0;
        fields = count_words(line);
        if (fields == 6) fields = $sscanf(line, "%s %d %s %d %s %d", command, at, block_text, slot, reach, taken);
        else if (fields == 7) fields = $sscanf(line, "%s %d %s %d %s %d %d", command, at, block_text, slot, reach, taken, kind);
        else fields = 0;
        if (fields != 6 && fields != 7) fail($sformatf("%s:%0d: cannot read the line", path, line_number));
        pc = branch_pc(parse_block(block_text), slot);
        if (reach == "far") target = far(pc);
        else if (reach == "near") target = near(pc);
        else if (reach == "near2") target = near(pc) + 46'h100;
        else fail($sformatf("%s:%0d: the target must be near, near2 or far", path, line_number));
        push_update(pc, target, kind, taken != 0, base + at);
      end else if (command == "drain") begin
        drain();
        base = cyc + 4;
      end else if (command == "expect") begin
        string name;
        if ($sscanf(line, "%s %s", command, name) != 2) fail($sformatf("%s:%0d: cannot read the line", path, line_number));
        drain();
        base = cyc + 4;
        if (model.covered(name) <= (counts_at_start.exists(name) ? counts_at_start[name] : 0))
          fail($sformatf("%s:%0d: the sequence did not reach the case %s", path, line_number, name));
      end else begin
        fail($sformatf("%s:%0d: unknown command %s", path, line_number, command));
      end
    end
    $fclose(file);
    drain();
  endtask

  // fetch model for the L0

  typedef struct packed {
    logic [41:0] block;
    logic [3:0]  slot;
  } fetch_point_t;

  typedef struct packed {
    fetch_point_t point;
    fetch_point_t next;
  } fetch_record_t;

  typedef struct packed {
    logic [41:0] block;
    int          slot;
    int          kind;
    logic [41:0] target_block;
    int          target_slot;
  } program_branch_t;

  program_branch_t loop_branches [$];
  fetch_point_t    fetch_current;
  bit              fetch_answer_hit;
  logic [45:0]     fetch_answer_target;
  fetch_record_t   fetch_records [$];
  int              fetch_bubbles = 0;
  int              fetch_steered = 0;
  int              fetch_full_disagree = 0;
  bit              fetch_counting = 0;

  // first taken branch of a two-block request on the loop
  function automatic fetch_point_t program_next(fetch_point_t point);
    fetch_point_t next;
    int best;
    int in_first;
    int in_second;
    in_first = -1;
    in_second = -1;
    foreach (loop_branches[i]) begin
      if (loop_branches[i].block == point.block && loop_branches[i].slot >= int'(point.slot)
          && (in_first < 0 || loop_branches[i].slot < loop_branches[in_first].slot)) in_first = i;
      if (loop_branches[i].block == point.block + 1 && (in_second < 0 || loop_branches[i].slot < loop_branches[in_second].slot))
        in_second = i;
    end
    best = in_first >= 0 ? in_first : in_second;
    if (best < 0) begin
      next.block = point.block + 2;
      next.slot = 0;
    end else begin
      next.block = loop_branches[best].target_block;
      next.slot = loop_branches[best].target_slot[3:0];
    end
    return next;
  endfunction

  function automatic void present_fetch(fetch_point_t point);
    request_queue.delete();
    push_request(point.block, point.slot, point.block + 1, 0);
  endfunction

  // The L0 answer seen in a cycle describes the request presented in that cycle.
  task automatic fetch_step();
    if (pred_valid === 1'b1 && fetch_records.size() != 0) begin
      fetch_record_t record;
      fetch_point_t full;
      record = fetch_records.pop_front();
      if (pred_hit_0 === 1'b1) full = '{pred_target_0[47:6], pred_target_0[5:2]};
      else if (pred_hit_1 === 1'b1) full = '{pred_target_1[47:6], pred_target_1[5:2]};
      else full = '{record.point.block + 2, 4'd0};
      if (full != record.next) fetch_full_disagree++;
    end
    if (lookup_fired) begin
      fetch_point_t next;
      fetch_point_t steered;
      next = program_next(fetch_current);
      if (fetch_answer_hit) steered = '{fetch_answer_target[45:4], fetch_answer_target[3:0]};
      else steered = '{fetch_current.block + 2, 4'd0};
      if (steered != next) begin
        if (fetch_counting) fetch_bubbles++;
      end else if (fetch_answer_hit) begin
        fetch_steered++;
      end
      fetch_records.push_back('{fetch_current, next});
      fetch_current = next;
      fetch_answer_hit = pred_l0_hit === 1'b1;
      fetch_answer_target = pred_l0_target;
      present_fetch(fetch_current);
    end
  endtask

  // workload: a loop_branches of loops and calls

  typedef struct {
    logic [41:0] block;
    int          kind;
    int          slot;
    int          target;
    int          target_slot;
    int          trip;
    int          bias;
    int          count;
  } code_block_t;

  localparam int KIND_NONE = 0;
  localparam int KIND_COND = 1;
  localparam int KIND_LOOP = 2;
  localparam int KIND_CALL = 3;
  localparam int KIND_RETURN = 4;
  localparam int KIND_JUMP = 5;

  code_block_t code [$];
  int          call_stack [$];
  int          walk_index;
  int          walk_slot;

  typedef struct {
    logic [45:0] pc;
    logic [45:0] target;
    int          kind;
    bit          taken;
  } resolved_t;

  resolved_t resolved [$];

  function automatic int add_code(logic [41:0] address, int kind = KIND_NONE, int slot = 0);
    code_block_t entry;
    entry.block = address;
    entry.kind = kind;
    entry.slot = slot;
    entry.target = 0;
    entry.target_slot = 0;
    entry.trip = 1;
    entry.bias = 50;
    entry.count = 0;
    code.push_back(entry);
    return code.size() - 1;
  endfunction

  // main loop of calls, functions with inner loops and forward branches, and one far function
  function automatic void build_program();
    int functions [$];
    int main_start;
    logic [41:0] base;
    code.delete();
    base = 42'h0_2a31_c040_00 + 42'(rng.below(4096) << 6);
    for (int f = 0; f < 7; f++) begin
      logic [41:0] start;
      int length;
      int first;
      int loop_from;
      bit is_far;
      is_far = f == 6;
      start = is_far ? base ^ 42'h0_8000_0000_00 : base + 42'(64 + f * 40 + rng.below(16));
      length = 4 + rng.below(7);
      first = code.size();
      loop_from = first + 1 + rng.below(2);
      for (int b = 0; b < length; b++) begin
        int index;
        index = add_code(start + 42'(b));
        if (b == length - 1) begin
          code[index].kind = KIND_RETURN;
          code[index].slot = 8 + rng.below(8);
        end else if (b == length - 2) begin
          code[index].kind = KIND_LOOP;
          code[index].slot = 4 + rng.below(12);
          code[index].target = loop_from;
          code[index].target_slot = rng.below(4);
          code[index].trip = 2 + rng.below(12);
        end else if (b > 0 && rng.chance(40)) begin
          code[index].kind = KIND_COND;
          code[index].slot = 2 + rng.below(12);
          code[index].target = index + 2 < first + length - 1 ? index + 2 : index + 1;
          code[index].target_slot = rng.below(2);
          code[index].bias = rng.chance(50) ? 90 : 15;
        end
      end
      functions.push_back(first);
    end
    main_start = code.size();
    for (int b = 0; b < 12; b++) begin
      int index;
      index = add_code(base + 42'(b));
      if (b == 11) begin
        code[index].kind = KIND_JUMP;
        code[index].slot = 14;
        code[index].target = main_start;
      end else if (b % 2 == 1) begin
        code[index].kind = KIND_CALL;
        code[index].slot = 3 + rng.below(12);
        code[index].target = functions[(b / 2) % 7];
        if (b == 9) code[index].target = functions[6];
      end
    end
    walk_index = main_start;
    walk_slot = 0;
    call_stack.delete();
    resolved.delete();
  endfunction

  function automatic logic [45:0] code_point(int index, int slot);
    return {code[index].block, slot[3:0]};
  endfunction

  // one fetch block of the program path
  function automatic fetch_point_t walk();
    fetch_point_t point;
    code_block_t entry;
    resolved_t branch;
    bit taken;
    int next_index;
    int next_slot;
    point.block = code[walk_index].block;
    point.slot = walk_slot[3:0];
    entry = code[walk_index];
    next_index = walk_index + 1;
    next_slot = 0;
    if (next_index >= code.size() || code[next_index].block != entry.block + 1) next_index = walk_index;
    if (entry.kind != KIND_NONE && entry.slot >= walk_slot) begin
      branch.pc = code_point(walk_index, entry.slot);
      branch.kind = entry.kind;
      taken = 1;
      case (entry.kind)
        KIND_COND: begin
          taken = rng.chance(entry.bias);
          branch.target = code_point(entry.target, entry.target_slot);
        end
        KIND_LOOP: begin
          code[walk_index].count++;
          taken = code[walk_index].count < entry.trip;
          if (!taken) code[walk_index].count = 0;
          branch.target = code_point(entry.target, entry.target_slot);
        end
        KIND_CALL: begin
          branch.target = code_point(entry.target, 0);
          call_stack.push_back(walk_index);
        end
        KIND_RETURN: begin
          int caller;
          caller = call_stack.size() != 0 ? call_stack.pop_back() : walk_index;
          branch.target = code[caller].slot == 15 ? code_point(caller, 15) + 46'd1 : code_point(caller, code[caller].slot + 1);
        end
        default: branch.target = code_point(entry.target, entry.target_slot);
      endcase
      branch.taken = taken;
      resolved.push_back(branch);
      if (resolved.size() > 16) void'(resolved.pop_front());
      if (taken) begin
        int found;
        found = -1;
        foreach (code[i]) if (code[i].block == branch.target[45:4] && found < 0) found = i;
        if (found >= 0) begin
          next_index = found;
          next_slot = branch.target[3:0];
        end
      end
    end
    walk_index = next_index;
    walk_slot = next_slot;
    return point;
  endfunction

  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint accepted_start;
    real    lookups_per_cycle;
    int     warmup;
    int     measured;
    build_program();
    warmup = 1500;
    measured = 12000;
    $display("workload: %0d code blocks, %0d warm-up and %0d measured cycles", code.size(), warmup, measured);
    window_start = 0;
    accepted_start = 0;
    for (int c = 0; c < warmup + measured; c++) begin
      if (c == warmup) begin
        window_start = cyc;
        accepted_start = lookups_accepted;
      end
      while (request_queue.size() < 4) begin
        fetch_point_t first;
        fetch_point_t second;
        first = walk();
        second = walk();
        push_request(first.block, first.slot, second.block, second.slot);
      end
      if (cyc % 4 == 0 && update_queue.size() == 0 && resolved.size() > 8) begin
        resolved_t branch;
        branch = resolved[resolved.size() - 8];
        push_update(branch.pc, branch.target, branch.kind, branch.taken, cyc + 1);
      end
      if (c % 4000 == 0) $display("cycle %0d: %0d requests accepted", cyc, lookups_accepted);
      cycles(1);
    end
    window_cycles = cyc - window_start;
    lookups_per_cycle = 2.0 * real'(lookups_accepted - accepted_start) / real'(window_cycles);
    $display("measured %0d requests in %0d cycles", lookups_accepted - accepted_start, window_cycles);
    $display("FIGURE lookups_per_cycle %.3f", lookups_per_cycle);
    request_queue.delete();
    expect_case("hit_from_row");
    expect_case("hit_from_buffer");
  endtask

  // conflicts

  task automatic test_conflicts();
    longint base;

    // directed pairs and streams with their latencies
    run_sequence("tests/cases/conflict_pairs.seq");
    expect_case("same_row_pair_shared");
    expect_case("same_bank_pair_held");
    expect_case("head_waits");
    expect_case("held_beside_block_1");
    expect_case("same_row_pair_beside_held");

    // a conflict-free stream answers in five cycles
    base = cyc + 4;
    for (int i = 0; i < 24; i++) begin
      push_request(block(i % 4, 10 + i), i % 16, block(4 + i % 4, 20 + i), 0, base + i, MIN_LATENCY);
    end
    drain();

    // a held stream answers in six cycles
    base = cyc + 4;
    for (int i = 0; i < 24; i++) begin
      push_request(block(i % 8, 30 + i), 0, block(i % 8, 60 + i), 0, base + i, 6);
    end
    drain();

    // the head waits for one cycle behind a held block on its bank
    for (int gap = 0; gap < 3; gap++) begin
      base = cyc + 4;
      push_request(block(3, 40), 0, block(3, 41), 0, base, 6);
      push_request(block(3, 42), 0, block(3, 43), 0, base + 1 + gap, gap == 0 ? 7 : 6);
      drain();
    end

    // random streams over two and three banks
    for (int round = 0; round < 2; round++) begin
      int banks;
      banks = 2 + round;
      for (int i = 0; i < 300; i++) begin
        push_random_request(banks, 4);
        if (rng.chance(25)) push_random_update(random_block(banks, 4), 0, 70, cyc + i);
      end
      drain();
    end
  endtask

  // write buffer forwarding

  // one not-taken update leaves the branch in its row with hysteresis 0
  task automatic train_cold(logic [45:0] pc);
    push_update(pc, near(pc), 1, 0);
    drain();
  endtask

  task automatic test_forward();
    longint base;

    // counterexamples of the protocol models, on the empty table
    run_sequence("tests/cases/murphi_held_block_snapshot.seq");
    run_sequence("tests/cases/murphi_message_write_offer.seq");
    run_sequence("tests/cases/murphi_write_cycle_merge.seq");

    // DR-1: a held block whose row the buffer writes in the hold cycle
    for (int shift = -2; shift <= 3; shift++) begin
      logic [41:0] held;
      logic [45:0] pc;
      held = block(5, 70 + shift + 2, 3);
      pc = branch_pc(held, 6);
      train_cold(pc);
      base = cyc + 4;
      push_update(pc, near(pc), 1, 1, base);
      push_request(block(6, 80), 0, block(6, 81), 0, base + 3 + shift);
      push_request(block(2, 80), 0, held, 0, base + 4 + shift);
      push_request(held, 0, block(3, 80), 0, base + 12);
      drain();
    end
    expect_case("held_block_row_written_in_hold_cycle");

    // DR-2: a second update in every cycle of the first one's read-modify-write
    for (int delay = 1; delay <= 12; delay++) begin
      logic [41:0] target_block;
      logic [45:0] pc;
      target_block = block(4, 90 + delay, 2);
      pc = branch_pc(target_block, 3);
      train_cold(pc);
      base = cyc + 4;
      push_update(pc, near(pc), 1, 1, base);
      push_update(pc, near(pc), 1, 1, base + delay);
      for (int k = 0; k < 4; k++) push_request(target_block, 0, block(1, 90 + k), 0, base + 4 + k);
      drain();
      push_update(pc, near(pc), 1, 0);
      drain();
      push_request(target_block, 0, block(1, 95), 0);
      drain();
    end
    expect_case("merge_into_reading");
    expect_case("merge_into_holding");
    expect_case("update_in_write_cycle");

    // DR-10: far targets remove the branch
    for (int variant = 0; variant < 4; variant++) begin
      logic [41:0] far_block;
      logic [45:0] pc;
      far_block = block(6, 120 + variant, 4);
      pc = branch_pc(far_block, 9);
      push_update(pc, near(pc), 2, 1);
      push_update(pc, near(pc), 2, 1);
      drain();
      base = cyc + 4;
      if (variant == 0) push_update(pc, far(pc), 2, 1, base);
      if (variant == 1) begin
        push_update(pc, far(pc), 2, 1, base);
        push_update(pc, near(pc), 3, 1, base + 1);
      end
      if (variant == 2) begin
        push_update(pc, near(pc), 3, 1, base);
        push_update(pc, far(pc), 3, 1, base + 1);
      end
      if (variant == 3) begin
        push_update(pc, far(pc), 2, 1, base);
        push_update(pc, far(pc) ^ 46'h1, 2, 0, base + 1);
      end
      for (int k = 0; k < 10; k++) push_request(far_block, 0, block(0, 120), 0, base + k);
      drain();
      push_request(far_block, 0, block(0, 121), 0);
      drain();
      push_update(pc, near(pc) + 46'h100, 2, 1);
      for (int k = 0; k < 10; k++) push_request(far_block, k, block(0, 122), 0, cyc + 4 + k);
      drain();
    end
    expect_case("far_update");

    // an update and lookups of its branch around the visibility cycle
    for (int spread = 0; spread < 2; spread++) begin
      for (int distance = -4; distance <= 9; distance++) begin
        logic [41:0] seen_block;
        logic [45:0] pc;
        seen_block = block(3, 100 + distance + 4, 2 + spread);
        pc = branch_pc(seen_block, 5);
        push_update(pc, near(pc), 2, 1);
        drain();
        base = cyc + 8;
        push_update(pc, near(pc), 2, 0, base);
        if (spread == 0) begin
          push_request(seen_block, 0, block(6, 100), 0, base + distance);
        end else begin
          for (int k = -4; k <= 9; k++) push_request(seen_block, 0, block(6, 101), 0, base + k);
        end
        drain();
      end
    end

    // two updates to one PC at every spacing
    for (int gap = 1; gap <= 12; gap++) begin
      logic [41:0] twice_block;
      logic [45:0] pc;
      twice_block = block(7, 140 + gap, 5);
      pc = branch_pc(twice_block, 12);
      train_cold(pc);
      base = cyc + 4;
      push_update(pc, near(pc), 4, 1, base);
      push_update(pc, near(pc) + 46'h10, 5, 1, base + gap);
      for (int k = 0; k < 14; k++) push_request(twice_block, 0, block(2, 140), 0, base + k);
      drain();
      push_update(pc, near(pc), 4, 0);
      drain();
      push_request(twice_block, 0, block(2, 141), 0);
      drain();
    end

    // two entries on one row, served in pointer order
    begin
      logic [45:0] first_pc;
      logic [45:0] second_pc;
      first_pc = branch_pc(block(0, 160, 1), 2);
      second_pc = branch_pc(block(0, 160, 2), 7);
      base = cyc + 4;
      push_update(first_pc, near(first_pc), 1, 1, base);
      push_update(second_pc, near(second_pc), 1, 1, base + 1);
      push_update(branch_pc(block(0, 160, 3), 1), near(branch_pc(block(0, 160, 3), 1)), 1, 1, base + 2);
      for (int k = 0; k < 16; k++) push_request(block(0, 160, 1 + k % 3), 0, block(5, 160), 0, base + k);
      drain();
    end
    expect_case("read_waits_for_row");
    expect_case("write_replaces_valid_way");

    // far targets and merges from a directed file
    run_sequence("tests/cases/forward_far.seq");

    // every snapshot slot in both lanes and every issue shape
    snapshot_slots();
  endtask

  // Both banks stay busy, so the entries stay in the buffer while their blocks pass through every lane shape.
  task automatic snapshot_stream(logic [41:0] paired, logic [41:0] beside, logic [41:0] partner, int slot,
                                 longint base);
    logic [41:0] first [12];
    logic [41:0] second [12];
    // Set the blocks one by one, because Verilator 5.046 gave 0 for block() calls inside an assignment pattern.
    first[0] = beside;
    second[0] = paired;
    first[1] = paired;
    second[1] = beside;
    first[2] = block(2, 170);
    second[2] = paired;
    first[3] = beside;
    second[3] = block(2, 171);
    first[4] = block(2, 172);
    second[4] = beside;
    first[5] = beside;
    second[5] = paired;
    first[6] = partner;
    second[6] = beside;
    first[7] = beside;
    second[7] = paired;
    first[8] = beside;
    second[8] = block(3, 174);
    first[9] = paired;
    second[9] = partner;
    first[10] = beside;
    second[10] = block(3, 175);
    first[11] = block(3, 176);
    second[11] = paired;
    for (int k = 0; k < 12; k++) begin
      int start;
      start = (k % 3 == 0) ? 0 : (k % 3 == 1) ? slot : (slot == 15 ? 15 : slot + 1);
      push_request(first[k], k % 2 == 0 ? start : 0, second[k], k % 2 == 1 ? start : 0, base + k);
    end
  endtask

  task automatic snapshot_slots();
    longint base;
    for (int slot = 0; slot < 16; slot++) begin
      logic [41:0] paired;
      logic [41:0] beside;
      logic [45:0] paired_pc;
      logic [45:0] beside_pc;
      paired = block(2, 100 + slot, 3);
      beside = block(3, 100 + slot, 3);
      paired_pc = branch_pc(paired, slot);
      beside_pc = branch_pc(beside, slot);

      // a new branch seen only in the snapshot, written with hysteresis 3
      base = cyc + 4;
      push_update(paired_pc, near(paired_pc), slot % 8, 1, base);
      push_update(beside_pc, near(beside_pc), (slot + 3) % 8, 1, base + 1);
      push_update(paired_pc, near(paired_pc), slot % 8, 1, base + 2);
      push_update(beside_pc, near(beside_pc), (slot + 3) % 8, 1, base + 3);
      snapshot_stream(paired, beside, block(2, 100 + slot, 4), slot, base + 2);
      drain();

      // a not-taken update in the snapshot over hysteresis 3 still predicts taken
      base = cyc + 4;
      push_update(paired_pc, near(paired_pc) + 46'h20, 7 - slot % 8, 0, base);
      push_update(beside_pc, near(beside_pc) + 46'h20, slot % 8, 0, base + 1);
      snapshot_stream(paired, beside, block(2, 100 + slot, 4), slot, base + 2);
      drain();

      // a taken update in the snapshot over hysteresis 0 does not predict taken yet
      push_update(paired_pc, near(paired_pc), 1, 0);
      push_update(beside_pc, near(beside_pc), 2, 0);
      push_update(paired_pc, near(paired_pc), 1, 0);
      push_update(beside_pc, near(beside_pc), 2, 0);
      drain();
      base = cyc + 4;
      push_update(paired_pc, near(paired_pc) + 46'h60, 6, 1, base);
      push_update(beside_pc, near(beside_pc) + 46'h60, 6, 1, base + 1);
      snapshot_stream(paired, beside, block(2, 100 + slot, 4), slot, base + 2);
      drain();

      // a kill in the snapshot hides the way, and a near update after it starts afresh
      push_update(paired_pc, near(paired_pc), 1, 1);
      push_update(beside_pc, near(beside_pc), 2, 1);
      drain();
      base = cyc + 4;
      push_update(paired_pc, far(paired_pc), 3, 1, base);
      push_update(beside_pc, far(beside_pc), 4, 1, base + 1);
      if (slot % 2 == 1) push_update(beside_pc, near(beside_pc) + 46'h40, 5, 1, base + 6);
      snapshot_stream(paired, beside, block(2, 100 + slot, 4), slot, base + 2);
      drain();
    end
    expect_case("hit_from_buffer");
  endtask

  // back-pressure

  task automatic test_backpressure();
    longint base;

    // a full write buffer: every update waits for a bank that the lanes keep busy
    base = cyc + 4;
    for (int i = 0; i < 60; i++) push_request(block(7, 200), 0, block(7, 200), 0, base + i, MIN_LATENCY);
    for (int i = 0; i < 24; i++) begin
      logic [45:0] pc;
      pc = branch_pc(block(7, 170 + i, 6), i % 16);
      push_update(pc, near(pc), i % 8, 1, base + i);
    end
    drain();
    expect_case("buffer_full");

    // a kill in every entry beside merges into the other entries
    kill_beside_merges();

    // every buffer entry with every slot in both lanes
    entry_slots();

    // a full request queue: every head waits behind a held block on its bank
    base = cyc + 4;
    for (int i = 0; i < 30; i++) push_request(block(2, 2 * i), 0, block(2, 2 * i + 1), 0, base + i);
    drain();
    expect_case("queue_full");

    // updates on every cycle to PCs spread over all banks
    for (int i = 0; i < 200; i++) begin
      push_random_update(random_block(8, 256, 4, 1), 5, 60);
      if (rng.chance(50)) push_random_request(8, 8);
    end
    drain();

    // bursts and gaps on both ports
    for (int i = 0; i < 1500; i++) begin
      if (rng.chance(60)) push_random_request(8, 6, cyc + 2 + (i / 2) + rng.below(3));
      if (rng.chance(45)) push_random_update(random_block(8, 6), 0, 70, cyc + 2 + (i / 2));
      if (i % 2 == 1) cycles(1);
    end
    drain();
  endtask

  // Lanes on bank 7 keep every entry waiting, so the kill stays in its entry while the other PCs merge.
  task automatic kill_beside_merges();
    logic [45:0] pcs [16];
    logic [45:0] killed_pc;
    longint base;
    for (int i = 0; i < 16; i++) pcs[i] = branch_pc(block(7, 200 + i, 8), i);
    killed_pc = branch_pc(block(7, 220, 8), 3);

    // train every branch to hysteresis 3
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 16; i++) push_update(pcs[i], near(pcs[i]), 2, 1);
      push_update(killed_pc, near(killed_pc), 2, 1);
      drain();
    end

    for (int kill = 0; kill < 16; kill++) begin
      base = cyc + 4;
      for (int k = 0; k < 48 + 2 * kill; k++) begin
        logic [41:0] busy;
        busy = (k % 2 == 1) ? pcs[(k / 2) % 16][45:4] : block(7, 230 + k % 8, 9);
        push_request(busy, 0, busy, 0, base + k);
      end
      for (int i = 0; i < kill; i++) push_update(pcs[i], near(pcs[i]), 3, 1, base + i);
      push_update(killed_pc, far(killed_pc), 4, 1, base + kill);
      for (int i = 0; i < kill; i++) push_update(pcs[i], near(pcs[i]), 3, 0, base + kill + 1 + i);
      // In odd rounds two entries stay free, so that far updates can merge into the entries after the kill.
      for (int i = kill + 1; i < (kill % 2 == 1 ? 14 : 16); i++) push_update(pcs[i], near(pcs[i]), 5, 0, base + kill + 1 + i);
      if (kill % 2 == 1) for (int i = kill + 1; i < 14; i++) push_update(pcs[i], far(pcs[i]), 6, 1, base + 32 + i);
      drain();

      // A merged kill must clear its way. A branch left behind would take the place of a cold branch's eviction, so
      // the cold branch would be lost and its next taken update would predict taken at once.
      if (kill % 2 == 1) begin
        for (int i = kill + 1; i < 14; i++) begin
          logic [45:0] cold;
          logic [45:0] hot;
          cold = branch_pc(block(7, 200 + i, 30), (i + 1) % 16);
          hot = branch_pc(block(7, 200 + i, 31), (i + 2) % 16);
          push_update(cold, near(cold), 1, 0);
          drain();
          push_update(hot, near(hot), 2, 1);
          drain();
          push_update(cold, near(cold), 1, 1);
          drain();
          push_request(cold[45:4], 0, hot[45:4], 0);
          push_update(cold, far(cold), 1, 1);
          push_update(hot, far(hot), 1, 1);
          drain();
        end
      end
      for (int i = 0; i < 16; i++) push_request(pcs[i][45:4], 0, block(3, 200 + i, 8), 0);
      push_update(killed_pc, near(killed_pc), 2, 1);
      push_update(killed_pc, near(killed_pc), 2, 1);
      for (int i = 0; i < 16; i++) push_update(pcs[i], near(pcs[i]), 2, 1);
      drain();
    end
  endtask

  // Entry e takes slot (e + round) % 16, and lanes on bank 7 keep all sixteen entries waiting while their blocks issue.
  task automatic entry_slots();
    longint base;
    for (int round = 0; round < 16; round++) begin
      logic [41:0] blocks [16];
      base = cyc + 4;
      for (int e = 0; e < 16; e++) begin
        logic [45:0] pc;
        blocks[e] = block(7, 100 + e, 20 + round);
        pc = branch_pc(blocks[e], (e + round) % 16);
        push_update(pc, near(pc), e % 8, 1, base + e);
      end
      for (int k = 0; k < 52; k++) begin
        logic [41:0] busy;
        busy = k < 18 ? block(7, 240 + k % 8, 9) : blocks[(k + round) % 16];
        push_request(busy, 0, busy, 0, base + k);
      end
      drain();
    end
  endtask

  // core reset

  task automatic traffic_burst(int count, int bank_spread);
    for (int i = 0; i < count; i++) begin
      push_random_request(bank_spread, 4);
      if (i % 2 == 0) push_random_update(random_block(bank_spread, 4), 0, 75);
    end
  endtask

  task automatic test_core_reset();
    real phases [8] = '{0.0, 0.13, 0.37, 0.47, 0.55, 0.71, 0.9, 0.999};

    // DR-6: resets at every phase of the traffic and of the clock
    for (int i = 0; i < 8; i++) begin
      traffic_burst(40, 8);
      cycles(3 + 2 * i);
      core_reset_pulse(phases[i], 42.0 + 3.0 * i);
      request_queue.delete();
      update_queue.delete();
      // present a lookup and an update before ready rises, so both go in its first cycle
      begin
        logic [45:0] pc;
        logic [41:0] first_block;
        first_block = block(i, 10, 7);
        pc = branch_pc(first_block, 4);
        push_request(first_block, 0, block((i + 1) % 8, 10), 0);
        push_update(pc, near(pc), 3, 1);
        @(compared);
        while (lookup_ready !== 1'b1) begin
          if (lookup_valid !== 1'b1 || train_valid !== 1'b1) fail("the first request is not waiting for ready");
          @(compared);
        end
        if (train_ready !== 1'b1) fail("train_ready and lookup_ready did not rise together");
        @(compared);
        if (!lookup_fired || !train_fired) fail("the first ready cycle after the reset did not take both transfers");
        drain();
        push_request(first_block, 0, block((i + 1) % 8, 11), 0);
        drain();
      end
    end

    // a reset during the clear sweep and one during a configuration drain
    traffic_burst(10, 8);
    cycles(8);
    core_reset_pulse(0.3, 45.0);
    cycles(100);
    core_reset_pulse(0.6, 45.0);
    request_queue.delete();
    update_queue.delete();
    wait_ready();
    traffic_burst(60, 8);
    cycles(5);
    ring_write(0, 8'h03);
    while (!model.pending) cycles(1);
    cycles(2);
    core_reset_pulse(0.2, 45.0);
    request_queue.delete();
    update_queue.delete();
    wait_ready();

    // DR-7: the core reloads the ring's values with the toggle at either level
    for (int writes = 1; writes <= 2; writes++) begin
      if (writes == 2) ring_write(1, 8'h12);
      ring_write(0, 8'h01);
      ring_idle();
      wait_ready();
      cycles(30);
      l0_loop_traffic(40);
      $display("cycle %0d: core reset after %0d ring writes, configuration toggle at %0d", cyc, writes,
               model.ring_toggle);
      core_reset_pulse(0.5, 44.0);
      request_queue.delete();
      update_queue.delete();
      wait_ready();
      l0_loop_traffic(60);
      drain();
    end
    ring_write(0, 8'h03);
    ring_write(1, 8'h00);
    ring_idle();
    wait_ready();
    l0_loop_traffic(60);
    drain();
  endtask

  // requests in a short repeated pattern so that the L0 has something to predict
  task automatic l0_loop_traffic(int count);
    logic [41:0] blocks [4];
    for (int b = 0; b < 4; b++) begin
      logic [45:0] pc;
      blocks[b] = block(2 * b, 50 + b, 9);
      pc = branch_pc(blocks[b], 10);
      push_update(pc, near(pc), 1, 1);
    end
    drain();
    for (int i = 0; i < count; i++) push_request(blocks[i % 4], 0, blocks[i % 4] + 42'd1, 0);
  endtask

  // ring reset

  task automatic test_ring_reset();
    // frames pass, are served and read back
    for (int hop = 0; hop < 16; hop++) ring_frame_push(hop, hop % 2, hop % 8, 8'h30 + hop);
    for (int address = 0; address < 8; address++) ring_read(address);
    ring_idle();
    wait_ready();

    for (int writes = 1; writes <= 3; writes++) begin
      // program the registers with an odd or even number of writes, and every register in the last round
      ring_write(0, 8'h01);
      if (writes == 2) ring_write(3, 8'h5c);
      if (writes == 3) begin
        ring_write(1, 8'ha5);
        ring_write(2, 8'h3c);
        ring_write(3, 8'hc3);
        ring_write(4, 8'h5a);
      end
      ring_idle();
      wait_ready();
      for (int address = 0; address < 8; address++) ring_read(address);
      ring_idle();

      // DR-9: a frame in flight during the reset is lost and nothing leaves
      $display("cycle %0d: ring reset after %0d writes, configuration toggle at %0d", cyc, writes,
               model.ring_toggle);
      traffic_burst(200, 8);
      cycles(20);
      ring_frame_push(0, 1, 0, 8'h00);
      wait (ring_beat == 1);
      @(posedge ring_clk);
      #(1.0);
      ring_reset_pulse(writes == 2 ? 35.0 : 20.5 + 3.0 * writes);
      frame_queue.delete();

      // DR-9: a frame in the third cycle after the release is taken
      ring_read(0);
      ring_frame_push(3, 0, 2, 8'h77);
      ring_idle();
      for (int address = 0; address < 8; address++) ring_read(address);
      ring_idle();

      // DR-7: the core drains and takes the reset values while lookups go on
      traffic_burst(100, 8);
      drain();
      wait_ready();
    end
    expect_case("config_applied_after_drain");
    expect_case("seed_change_sweep");
  endtask

  // configuration

  task automatic test_config();
    // seed changes in mid-traffic
    for (int address = 1; address <= 4; address++) begin
      traffic_burst(80, 8);
      cycles(15);
      ring_write(address, 8'h21 * address);
      ring_idle();
      cycles(30);
      drain();
      wait_ready();
      traffic_burst(40, 8);
      drain();
    end

    // enables off and on
    for (int control = 0; control < 4; control++) begin
      l0_loop_traffic(60);
      cycles(20);
      ring_write(0, control);
      ring_idle();
      l0_loop_traffic(80);
      drain();
      ring_write(0, 8'h03);
      ring_idle();
      l0_loop_traffic(60);
      drain();
    end

    // a rewrite of the same value, writes to read-only and reserved addresses
    traffic_burst(60, 8);
    ring_write(1, 8'hbb);
    ring_write(1, 8'hbb);
    ring_frame_push(0, 1, 5, 8'hff);
    ring_frame_push(0, 1, 6, 8'hff);
    ring_frame_push(0, 1, 7, 8'hff);
    ring_idle();
    drain();
    for (int address = 0; address < 8; address++) ring_read(address);
    ring_idle();

    // a write during the clear sweep is applied at once
    ring_write(2, 8'h44);
    ring_idle();
    cycles(6);
    while (lookup_ready === 1'b1) cycles(1);
    cycles(20);
    ring_write(0, 8'h01);
    ring_idle();
    wait_ready();
    l0_loop_traffic(40);
    drain();
    ring_write(0, 8'h03);
    ring_idle();
    wait_ready();
    expect_case("config_captured_in_sweep");

    // a second write that lands while the core drains for the first one
    config_write_in_drain();

    // frames for other nodes and served frames back to back
    for (int hop = 1; hop < 16; hop++) ring_frame_push(hop, hop % 2, 0, 8'h80 + hop, 0);
    ring_frame_push(0, 0, 0, 8'h00, 0);
    ring_frame_push(0, 0, 5, 8'h00, 0);
    ring_idle();
    traffic_burst(100, 8);
    drain();
  endtask

  // The drain after the first write grows by one row write per round and the second write comes one to three ring
  // cycles later, so that in some rounds the core applies the first write between the second write and its capture.
  // The second write changes a seed or clears btb_enable, so an apply that took it early shows.
  task automatic config_write_in_drain();
    int behind_at_start;
    behind_at_start = applies_behind_ring;
    for (int round = 0; round < 108; round++) begin
      logic [41:0] trained [4];

      // train four blocks under the seeds of this round
      for (int b = 0; b < 4; b++) begin
        logic [45:0] pc;
        trained[b] = block(b, 90 + b, 12);
        pc = branch_pc(trained[b], 2 + b);
        push_update(pc, near(pc), b, 1);
        push_update(pc, near(pc), b, 1);
      end
      drain();

      // lanes on bank 0 hold the entries of one bank 0 row, which then take four cycles each in the drain
      for (int i = 0; i < 60; i++) push_request(trained[0], 0, trained[1 + i % 3], 0);
      cycles(6);
      for (int i = 0; i < (round / 3) % 12; i++) begin
        logic [45:0] pc;
        pc = branch_pc(block(0, 95, 14), i);
        push_update(pc, near(pc), i % 8, 1);
      end
      cycles(2);
      ring_frame_push(0, 1, 0, 8'h03, round / 36);
      case (round % 3)
        0: ring_write(1, 8'(round * 7 + 1));
        1: ring_write(4, 8'(round * 5 + 2));
        default: ring_write(0, 8'h02);
      endcase
      ring_idle();
      drain();
      if (round % 3 == 2) begin
        ring_write(0, 8'h03);
        ring_idle();
      end
      wait_ready();
      request_queue.delete();
      drain();
    end
    $display("config: %0d applies took a configuration behind a newer ring write", applies_behind_ring - behind_at_start);
    if (applies_behind_ring == behind_at_start) fail("no apply fell between a ring write and its capture");
  endtask

  // L0

  // a loop of taken branches, each request steered by the L0 answer of the one before
  task automatic l0_program(int length, int self_loops);
    logic [41:0] blocks [$];
    loop_branches.delete();
    for (int i = 0; i < length; i++) blocks.push_back(block(i % 8, 80 + i, 10 + i, 7 + i));
    for (int i = 0; i < length; i++) begin
      program_branch_t branch;
      int entry_slot;
      entry_slot = i % 3;
      branch.block = (i % 4 == 3) ? blocks[i] + 42'd1 : blocks[i];
      branch.slot = (i % 4 == 3) ? 1 + i % 5 : 4 + i % 9;
      branch.kind = i % 5;
      branch.target_block = (i < self_loops) ? blocks[i] : blocks[(i + 1) % length];
      branch.target_slot = (i + 1) % 3;
      if (i < self_loops) branch.target_slot = 0;
      loop_branches.push_back(branch);
    end
    foreach (loop_branches[i]) begin
      logic [45:0] pc;
      logic [45:0] target;
      pc = {loop_branches[i].block, loop_branches[i].slot[3:0]};
      target = {loop_branches[i].target_block, loop_branches[i].target_slot[3:0]};
      push_update(pc, target, loop_branches[i].kind, 1);
      push_update(pc, target, loop_branches[i].kind, 1);
    end
    drain();
  endtask

  task automatic run_fetch(int warmup, int measured, bit expect_no_bubbles);
    fetch_current = '{loop_branches[0].block, 4'd0};
    fetch_answer_hit = 0;
    fetch_records.delete();
    fetch_bubbles = 0;
    fetch_steered = 0;
    fetch_full_disagree = 0;
    fetch_counting = 0;
    present_fetch(fetch_current);
    fetch_on = 1;
    cycles(warmup);
    fetch_counting = 1;
    cycles(measured);
    fetch_on = 0;
    request_queue.delete();
    drain();
    fetch_records.delete();
    $display("fetch: %0d requests steered by the L0, %0d bubbles, %0d full responses off the loop",
             fetch_steered, fetch_bubbles, fetch_full_disagree);
    if (expect_no_bubbles && fetch_bubbles != 0) fail("taken branches cost bubbles although the L0 holds them");
    if (expect_no_bubbles && fetch_steered == 0) fail("no request was steered by the L0");
    if (fetch_full_disagree != 0) fail("the full prediction left the trained loop");
  endtask

  task automatic test_l0();
    longint base;

    // DR-4: a loop that fits the L0 runs with no bubble, one with a self-loop included
    l0_program(12, 0);
    run_fetch(200, 600, 1);
    $display("FIGURE l0_bubbles %0d", fetch_bubbles);
    l0_program(9, 1);
    run_fetch(200, 400, 1);
    expect_case("l0_overwrite");

    // a loop longer than the L0 replaces entries
    l0_program(40, 0);
    run_fetch(300, 600, 0);
    expect_case("l0_replace");

    // two responses for one key in consecutive cycles, then an invalidation
    begin
      logic [41:0] key_block;
      logic [41:0] other_block;
      logic [45:0] pc;
      key_block = block(1, 30, 11);
      other_block = block(5, 31, 11);
      pc = branch_pc(other_block, 2);
      push_update(pc, near(pc), 2, 1);
      drain();
      for (int round = 0; round < 3; round++) begin
        base = cyc + 4;
        push_request(key_block, 0, key_block + 42'd1, 0, base);
        push_request(key_block, 0, key_block + 42'd1, 0, base + 1);
        push_request(other_block, 0, other_block + 42'd1, 0, base + 2);
        push_request(key_block, 0, key_block + 42'd1, 0, base + 3);
        push_request(key_block, 0, key_block + 42'd1, 0, base + 10);
        push_request(key_block, 0, key_block + 42'd1, 0, base + 11);
        push_request(key_block, 0, key_block + 42'd1, 0, base + 20);
        drain();
      end
    end
    expect_case("l0_invalidate");
    run_sequence("tests/cases/l0_same_key.seq");
  endtask

  // mixed random traffic

  task automatic test_random();
    logic [41:0] pool [24];
    int resets;
    for (int i = 0; i < 24; i++) begin
      int bank;
      int row;
      int tag;
      int high;
      bank = rng.below(8);
      row = rng.below(6);
      tag = 1 + rng.below(3);
      high = i < 12 ? 3 + i % 2 : rng.below(1 << 17);
      pool[i] = block(bank, row, tag, high);
    end
    resets = 0;
    for (int i = 0; i < 7000; i++) begin
      if (rng.chance(85) && request_queue.size() < 3) begin
        logic [41:0] first;
        logic [41:0] second;
        int          first_slot;
        int          second_slot;
        first = pool[rng.below(24)];
        first_slot = rng.below(16);
        second = rng.chance(50) ? first + 42'd1 : pool[rng.below(24)];
        second_slot = rng.below(16);
        push_request(first, first_slot, second, second_slot);
      end
      if (rng.chance(30) && update_queue.size() < 2) begin
        logic [41:0] chosen;
        chosen = pool[rng.below(24)];
        if (rng.chance(30)) chosen = chosen + 42'd1;
        push_random_update(chosen, 6, 65);
      end
      if (rng.chance(1) && frame_queue.size() == 0) begin
        case (rng.below(6))
          0: ring_write(0, rng.chance(70) ? 8'h03 : 8'(rng.below(4)));
          1: begin
            int address;
            address = 1 + rng.below(4);
            ring_write(address, rng.next());
          end
          2: ring_read(rng.below(8));
          3: begin
            int hop;
            int write;
            int address;
            hop = 1 + rng.below(15);
            write = rng.below(2);
            address = rng.below(8);
            ring_frame_push(hop, write, address, rng.next());
          end
          default: ring_read(0);
        endcase
      end
      if ((i == 2500 || i == 5000) && resets < 2) begin
        resets++;
        if (i == 2500) begin
          real phase;
          phase = real'(rng.below(1000)) / 1000.0;
          core_reset_pulse(phase, 41.0 + rng.below(10));
        end else begin
          ring_idle();
          ring_reset_pulse(20.5 + rng.below(30));
        end
        request_queue.delete();
        update_queue.delete();
      end
      if (i % 1000 == 0) $display("cycle %0d: %0d requests, %0d updates", cyc, lookups_accepted, updates_accepted);
      cycles(1);
    end
  endtask

  // run

  initial begin
    read_options();
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    model = new(32);
    $display("test %s, seed %0d, core period %.3f ns", test_name, seed, period_ns);
    run_clocks();
    start_up();
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "forward": test_forward();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "config": test_config();
      "l0": test_l0();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish");
  end

endmodule
