First ECO stepping of the final revision: a response of the walked context hash shows both
blocks as misses when the walk blocked updates in the cycle before it is shown, through a match
register and one mask term on the prediction outputs, and STATUS reads revision 3. It carries
the reference model's rule, the eco test in the walker run and its broken copies. Make applies
it after eco/carmine_btb_final.patch to a copy of the sources under build/. scripts/eco_patch.sh
writes it from an edited copy of the final revision's patched sources.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=context +seed=1",
-      "+test=walker +seed=1"
+      "+test=walker,eco +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/btb_ref_model.sv b/model/btb_ref_model.sv
--- a/model/btb_ref_model.sv
+++ b/model/btb_ref_model.sv
@@ -57,6 +57,7 @@
     logic [1:0][13:0]     tag;
     logic [3:0]           hash;
     block_result_t [1:0]  result;
+    logic [1:0]           forwarded;
     logic [1:0]           done;
     logic                 has_prev;
     logic [41:0]          prev_key;
@@ -107,7 +108,7 @@
   } walk_row_t;
 
   localparam logic [1:0] CONTROL_RESET = 2'b11;
-  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [3:0] REVISION = 4'd3;
   localparam int REQUEST_SLOTS = 16;
   localparam int WALK_ROWS = BANKS * ROWS;
   localparam int WALK_TAIL = 6;
@@ -165,6 +166,9 @@
     bit          walk_running;
     logic [3:0]  walk_hash;
     int          walk_next_row;
+    // walk flag and walk register of the cycle before, which the registered match takes
+    bit          mask_block;
+    logic [3:0]  mask_hash;
     walk_row_t   walk_rows [2];
     bit          walk_clear_due;
     bit          walk_written_all;
@@ -186,6 +190,13 @@
     bit          response_valid;
     int          response_id;
 
+    // response shown in this cycle, before and after the ECO stepping's mask
+    logic [3:0]  response_hash;
+    bit [1:0]    response_hits;
+    bit [1:0]    response_forwarded;
+    bit          response_masked;
+    bit          hit_forwarded;
+
     // training
     update_t     input_reg;
     update_t     match_reg;
@@ -344,6 +355,8 @@
       walk_busy = 0;
       walk_running = 0;
       walk_hash = '0;
+      mask_block = 0;
+      mask_hash = '0;
       walk_next_row = 0;
       walk_rows[0] = '0;
       walk_rows[1] = '0;
@@ -361,6 +374,10 @@
       response_ids.delete();
       response_valid = 0;
       response_id = 0;
+      response_hash = '0;
+      response_hits = 0;
+      response_forwarded = 0;
+      response_masked = 0;
       next_id = 0;
       input_reg = '0;
       match_reg = '0;
@@ -496,6 +513,7 @@
             result.offset = slot[3:0];
             result.kind = entry.kind;
             result.target = {addr[41:32], entry.target};
+            hit_forwarded = 1;
             note_case("hit_from_buffer");
             return result;
           end
@@ -522,8 +540,10 @@
     function void issue(int id, int block);
       lookup_request_t request;
       request = requests[id % REQUEST_SLOTS];
+      hit_forwarded = 0;
       request.result[block] = lookup_block(request.addr[block], request.start[block], request.bank[block],
                                            request.row[block], request.tag[block], request.hash);
+      request.forwarded[block] = hit_forwarded;
       request.done[block] = 1;
       if (walk_running && walk_hash == request.hash) note_case("walked_context_lookup_in_walk");
       if (last_write_cycle == cycle - 1 && last_write_bank == int'(request.bank[block])
@@ -715,6 +735,8 @@
       walk_busy_fall = walk_busy && !walk_running && !walk_seen;
       walked_hash = walk_hash;
       walk_l0_block = walk_running;
+      mask_block = walk_running;
+      mask_hash = walk_hash;
       walk_drop = walk_running && !walk_written_all;
       if (walk_seen && !walk_take && !walk_busy && (pending || sweep_active)) note_case("walk_start_waits");
       if (walk_running && pending) note_case("walk_paused_by_drain");
@@ -1142,6 +1164,34 @@
         next.pred_offset_1 = shown.result[1].offset;
         next.pred_type_1 = shown.result[1].kind;
         next.pred_target_1 = shown.result[1].target;
+        response_hash = shown.hash;
+        response_hits = {shown.result[1].hit, shown.result[0].hit};
+        response_forwarded = shown.forwarded;
+
+        // Show the walked hash's blocks as misses when the walk blocked updates in
+        // the cycle before the response is shown, as the registered match does.
+        response_masked = mask_block && shown.hash == mask_hash;
+        if (response_masked) begin
+          next.pred_hit_0 = 0;
+          next.pred_offset_0 = '0;
+          next.pred_type_0 = '0;
+          next.pred_target_0 = '0;
+          next.pred_hit_1 = 0;
+          next.pred_offset_1 = '0;
+          next.pred_type_1 = '0;
+          next.pred_target_1 = '0;
+          note_case("eco_masked");
+          if (response_forwarded != 0) note_case("eco_masked_forwarded_hit");
+          if ((response_hits & ~response_forwarded) != 0) note_case("eco_masked_bank_hit");
+          if (response_hits != 0 && cycle == walk_start_cycle + 1) note_case("eco_masked_first_cycle");
+          if (response_hits != 0 && walk_written_all && cycle == walk_last_write + WALK_TAIL)
+            note_case("eco_masked_last_cycle");
+        end else if (response_hits != 0 && shown.hash == walk_hash && walk_running && cycle == walk_start_cycle) begin
+          note_case("eco_hit_in_first_cycle");
+        end else if (response_hits != 0 && shown.hash == walk_hash && walk_written_all
+                     && cycle == walk_last_write + WALK_TAIL + 1) begin
+          note_case("eco_hit_after_end");
+        end
       end
 
       // ready outputs for the next cycle
diff -ruN a/rtl/btb_response.sv b/rtl/btb_response.sv
--- a/rtl/btb_response.sv
+++ b/rtl/btb_response.sv
@@ -13,6 +13,7 @@
   input  result_t lane_result [2],
   output logic pred_valid,
   output result_t pred [2],
+  output logic [3:0] pred_next_hash,
   output logic write_valid,
   output logic [41:0] write_key,
   output logic [3:0] write_key_hash,
@@ -131,6 +132,8 @@
   assign write_type = pred[0].hit ? pred[0].kind : pred[1].kind;
   assign write_target = pred[0].hit ? pred[0].target : pred[1].target;
 
+  assign pred_next_hash = next_hash;
+
   assign idle = !half_valid && !pred_valid;
 
 endmodule
diff -ruN a/rtl/btb_ring_node.sv b/rtl/btb_ring_node.sv
--- a/rtl/btb_ring_node.sv
+++ b/rtl/btb_ring_node.sv
@@ -30,7 +30,7 @@
   localparam logic [2:0] ADDRESS_WALK_CONTEXT = 3'd6;
   localparam logic [2:0] ADDRESS_WALK_CONTROL = 3'd7;
   localparam logic [3:0] HOP_SERVED = 4'hf;
-  localparam logic [3:0] REVISION = 4'h2;
+  localparam logic [3:0] REVISION = 4'h3;
   localparam logic [1:0] CONTROL_RESET = 2'b11;
 
   logic       data_phase_q;
diff -ruN a/rtl/carmine_btb.sv b/rtl/carmine_btb.sv
--- a/rtl/carmine_btb.sv
+++ b/rtl/carmine_btb.sv
@@ -146,6 +146,9 @@
   result_t lane_result [2];
   logic response_valid;
   result_t response [2];
+  logic [3:0] response_next_hash;
+  logic walk_match_q;
+  logic pred_mask_n;
   logic l0_write_valid;
   logic [41:0] l0_write_key;
   logic [3:0] l0_write_key_hash;
@@ -494,6 +497,7 @@
     .lane_result(lane_result),
     .pred_valid(response_valid),
     .pred(response),
+    .pred_next_hash(response_next_hash),
     .write_valid(l0_write_valid),
     .write_key(l0_write_key),
     .write_key_hash(l0_write_key_hash),
@@ -505,17 +509,29 @@
     .idle(response_idle)
   );
 
+  // mask the walked context's responses
+  // The match is registered from the response registers' input, so a response
+  // is masked when the walk blocked updates in the cycle before it is shown.
+  // The walk register has no reset, so the walk's block flag gates the match
+  // ahead of the register, and no unknown reaches the outputs after reset.
+  always_ff @(posedge core_clk) begin
+    walk_match_q <= walk_block && (response_next_hash == walk_hash);
+  end
+
+  assign pred_mask_n = rst_n && !walk_match_q;
+
   // Every prediction output takes the synchronized reset, so all of them are
-  // 0 from the moment core_rst_n is asserted, as pred_valid is.
+  // 0 from the moment core_rst_n is asserted, as pred_valid is. The block
+  // fields also take the mask, and pred_valid does not.
   assign pred_valid = response_valid && rst_n;
-  assign pred_hit_0 = response[0].hit && rst_n;
-  assign pred_offset_0 = response[0].offset & {4{rst_n}};
-  assign pred_type_0 = response[0].kind & {3{rst_n}};
-  assign pred_target_0 = response[0].target & {46{rst_n}};
-  assign pred_hit_1 = response[1].hit && rst_n;
-  assign pred_offset_1 = response[1].offset & {4{rst_n}};
-  assign pred_type_1 = response[1].kind & {3{rst_n}};
-  assign pred_target_1 = response[1].target & {46{rst_n}};
+  assign pred_hit_0 = response[0].hit && pred_mask_n;
+  assign pred_offset_0 = response[0].offset & {4{pred_mask_n}};
+  assign pred_type_0 = response[0].kind & {3{pred_mask_n}};
+  assign pred_target_0 = response[0].target & {46{pred_mask_n}};
+  assign pred_hit_1 = response[1].hit && pred_mask_n;
+  assign pred_offset_1 = response[1].offset & {4{pred_mask_n}};
+  assign pred_type_1 = response[1].kind & {3{pred_mask_n}};
+  assign pred_target_1 = response[1].target & {46{pred_mask_n}};
 
   assign pred_l0_valid = l0_valid && rst_n;
   assign pred_l0_hit = l0_hit && rst_n;
diff -ruN a/tb/carmine_btb_tb.sv b/tb/carmine_btb_tb.sv
--- a/tb/carmine_btb_tb.sv
+++ b/tb/carmine_btb_tb.sv
@@ -367,6 +367,32 @@
 
   `undef BENCH_CHECK
 
+  // responses of the last cycles, numbered as the model numbers its cycles, for the ECO stepping's tests
+
+  typedef struct {
+    longint     cycle;
+    logic [3:0] hash;
+    bit [1:0]   hits;
+    bit [1:0]   unmasked_hits;
+    bit [1:0]   forwarded;
+    bit         fields_zero;
+  } shown_t;
+
+  shown_t shown_log [$];
+
+  function automatic void log_response(logic [3:0] hash);
+    shown_t entry;
+    entry.cycle = model.cycle;
+    entry.hash = hash;
+    entry.hits = {pred_hit_1 === 1'b1, pred_hit_0 === 1'b1};
+    entry.unmasked_hits = model.response_hits;
+    entry.forwarded = model.response_forwarded;
+    entry.fields_zero = {pred_hit_0, pred_offset_0, pred_type_0, pred_target_0,
+                         pred_hit_1, pred_offset_1, pred_type_1, pred_target_1} === '0;
+    shown_log.push_back(entry);
+    if (shown_log.size() > 256) void'(shown_log.pop_front());
+  endfunction
+
   // checks that do not use the model
 
   task automatic check_rules();
@@ -422,6 +448,12 @@
       if (pred_hit_1 === 1'b1 && !trained_targets.exists({outstanding[0].hash, pred_target_1[37:2]}))
         fail($sformatf("block 1 shows target %h, which no update of context hash %h carried",
                        pred_target_1, outstanding[0].hash));
+      // no field of the walked hash's blocks in the cycle after one that blocked updates
+      if (model.mask_block && outstanding[0].hash == model.mask_hash
+          && {pred_hit_0, pred_offset_0, pred_type_0, pred_target_0,
+              pred_hit_1, pred_offset_1, pred_type_1, pred_target_1} !== '0)
+        fail($sformatf("a response of the walked hash %h shows a block during the walk", model.mask_hash));
+      log_response(outstanding[0].hash);
       void'(outstanding.pop_front());
       responses_seen++;
     end
@@ -2859,6 +2891,218 @@
     bench_context = '0;
   endtask
 
+  // ECO stepping's test
+
+  // contexts whose hash differs from A's (3) in one bit each
+  localparam logic [7:0] CONTEXT_NEAR [4] = '{8'h02, 8'h01, 8'h07, 8'h0b};
+
+  // response shown in a cycle of the model, from the log
+  task automatic shown_in(longint cycle, output shown_t entry);
+    foreach (shown_log[i]) begin
+      if (shown_log[i].cycle == cycle) begin
+        entry = shown_log[i];
+        return;
+      end
+    end
+    fail($sformatf("no response was shown in cycle %0d of the model", cycle));
+  endtask
+
+  // A response of the walked hash in the walk shows every field 0, and any other its hits before the mask.
+  task automatic check_shown(longint cycle, logic [3:0] walked, bit in_walk);
+    shown_t entry;
+    shown_in(cycle, entry);
+    if (entry.unmasked_hits == 2'b00) fail($sformatf("the response in cycle %0d has no hit to mask", cycle));
+    if (entry.hash == walked && in_walk) begin
+      if (!entry.fields_zero) fail($sformatf("the walked hash's response in cycle %0d shows a block", cycle));
+    end else if (entry.hits != entry.unmasked_hits) begin
+      fail($sformatf("the response of hash %h in cycle %0d shows hits %b, not %b", entry.hash, cycle, entry.hits,
+                     entry.unmasked_hits));
+    end
+  endtask
+
+  // six trained blocks of a context on banks 1 to 6, each with a trained partner on its own bank (a held pair)
+  // or three banks on
+  task automatic eco_train(logic [7:0] context_field, int row, bit straddle, output logic [41:0] first [6],
+                           output logic [41:0] second [6]);
+    bench_context = context_field;
+    for (int i = 0; i < 6; i++) begin
+      first[i] = block(i + 1, row + i, 110 + i);
+      second[i] = straddle ? block(i + 1, row + 6 + i, 120 + i) : block((i + 3) % 6 + 1, row + 12 + i, 130 + i);
+      train_hot(branch_pc(first[i], i), i);
+      train_hot(branch_pc(second[i], 15 - i), 7 - i);
+    end
+  endtask
+
+  // A walk of A starts under a request in every cycle and is ended by a core reset. The requests take A, its
+  // alias and the other contexts in turn when mixed is set, and only A otherwise.
+  task automatic eco_start_round(bit straddle, bit mixed);
+    logic [7:0] trained [6];
+    logic [41:0] first [6][6];
+    logic [41:0] second [6][6];
+    logic [7:0] driven [8];
+    int pick [8];
+    longint start;
+    int n;
+    trained = '{CONTEXT_A, CONTEXT_B, CONTEXT_NEAR[0], CONTEXT_NEAR[1], CONTEXT_NEAR[2], CONTEXT_NEAR[3]};
+    for (int k = 0; k < (mixed ? 6 : 1); k++) eco_train(trained[k], 20 + 20 * k, straddle, first[k], second[k]);
+    drain();
+    driven = '{CONTEXT_A, CONTEXT_NEAR[0], CONTEXT_A_ALIAS, CONTEXT_NEAR[1], CONTEXT_B, CONTEXT_NEAR[2],
+               CONTEXT_A, CONTEXT_NEAR[3]};
+    pick = '{0, 2, 0, 3, 1, 4, 0, 5};
+
+    // a request in every cycle until the ring node has seen the walk's busy flag
+    walk_request(CONTEXT_A);
+    n = 0;
+    while (!model.walk_busy || model.ring_walk_request || model.cycle < model.walk_start_cycle + 12) begin
+      if (request_queue.size() < 2) begin
+        int k;
+        k = mixed ? pick[n % 8] : 0;
+        bench_context = mixed ? driven[n % 8] : CONTEXT_A;
+        push_request(first[k][n % 6], 0, second[k][n % 6], 0);
+        n++;
+      end
+      cycles(1);
+      if (n > 3000) fail("the walk did not start");
+    end
+    drain();
+    start = model.walk_start_cycle;
+    $display("cycle %0d: walk of A started in model cycle %0d under %0d requests", cyc, start, n);
+    check_shown(start - 1, hash_of(CONTEXT_A), 0);
+    check_shown(start, hash_of(CONTEXT_A), 0);
+    check_shown(start + 1, hash_of(CONTEXT_A), 0);
+    check_shown(start + 2, hash_of(CONTEXT_A), 1);
+    check_shown(start + 3, hash_of(CONTEXT_A), 1);
+    check_shown(start + 4, hash_of(CONTEXT_A), 1);
+
+    // end the walk with a core reset, after which A's branches hit again
+    core_reset_pulse(0.4, 43.0);
+    request_queue.delete();
+    update_queue.delete();
+    wait_ready();
+    if (model.walk_busy) fail("the walk went on after the core reset");
+    eco_train(CONTEXT_A, 20, straddle, first[0], second[0]);
+    drain();
+    for (int i = 0; i < 6; i++) push_checked(first[0][i], 0, second[0][i], 0, 1, i, 1, 15 - i);
+    drain();
+    bench_context = '0;
+  endtask
+
+  // A full walk of A beside lookups of A and B, with its end under same-bank pairs of A from w + offset. With
+  // ring_reset set, a ring reset in the walk's first rows leaves it running, and A and its alias still see misses.
+  task automatic eco_end_round(int offset, bit ring_reset);
+    logic [41:0] first_a [6];
+    logic [41:0] second_a [6];
+    logic [41:0] first_b [6];
+    logic [41:0] second_b [6];
+    logic [41:0] held;
+    logic [41:0] kept;
+    logic [45:0] pc;
+    logic [7:0] value;
+    longint read_cycle;
+    longint shift;
+    longint last;
+    int masked_before;
+    int busy_reads;
+    shown_t entry;
+    eco_train(CONTEXT_A, 150, 0, first_a, second_a);
+    eco_train(CONTEXT_B, 180, 0, first_b, second_b);
+    drain();
+    walk_start(CONTEXT_A);
+
+    if (ring_reset) begin
+      cycles(40);
+      ring_idle();
+      ring_reset_pulse(25.0);
+      wait_ready();
+      if (!model.walk_running) fail("the ring reset ended the walk");
+      ring_read_back(5, value);
+      if (value[7:4] !== 4'd3) fail($sformatf("STATUS reads revision %0d, not 3", value[7:4]));
+      masked_before = model.covered("eco_masked_bank_hit");
+      for (int i = 0; i < 6; i++) begin
+        bench_context = CONTEXT_A;
+        push_checked(first_a[i], 0, second_a[i], 0, 0, 0, 0, 0);
+        bench_context = CONTEXT_A_ALIAS;
+        push_checked(first_a[i], 0, second_a[i], 0, 0, 0, 0, 0);
+        bench_context = CONTEXT_B;
+        push_checked(first_b[i], 0, second_b[i], 0, 1, i, 1, 15 - i);
+      end
+      drain();
+      if (model.covered("eco_masked_bank_hit") < masked_before + 12)
+        fail("A and its alias did not meet their branches in the banks after the ring reset");
+      $display("cycle %0d: A and its alias masked and B shown after the ring reset", cyc);
+    end
+
+    // lookups of A and B on banks 1 to 6 until the last row's read, away from its bank
+    while (model.walk_next_row < 2048) begin
+      if (request_queue.size() < 1 && rng.chance(30)) begin
+        int i;
+        i = rng.below(6);
+        bench_context = rng.chance(50) ? CONTEXT_A : CONTEXT_B;
+        if (bench_context == CONTEXT_A) push_request(first_a[i], 0, second_a[i], 0);
+        else push_request(first_b[i], 0, second_b[i], 0);
+      end
+      cycles(1);
+      if (cyc > 400000) fail("the walk did not reach its last row");
+    end
+    read_cycle = -1;
+    foreach (model.walk_rows[i])
+      if (model.walk_rows[i].valid && model.walk_rows[i].number == 2047) read_cycle = model.walk_rows[i].read_cycle;
+    if (read_cycle < 0) fail("the walker's last row is not in flight");
+    if (update_queue.size() != 0) fail("an update is still waiting at the walk's last row");
+
+    // train a branch of A in kept just after the last row write, and present pairs of held and kept on bank 2
+    shift = cyc - model.cycle;
+    bench_context = CONTEXT_A;
+    held = block(2, 202 + 4 * offset, 151);
+    kept = block(2, 201 + 4 * offset, 150);
+    pc = branch_pc(kept, 5);
+    push_update(pc, near(pc), 4, 1, read_cycle + 2 + shift);
+    for (int k = 0; k < 16; k++) push_request(held, 0, kept, 0, read_cycle + 3 + offset + k + shift);
+    drain();
+    last = model.walk_last_write;
+    if (last != read_cycle + 3) fail("the last row was not written three cycles after its read");
+    $display("cycle %0d: last row written in model cycle %0d, pairs from cycle %0d", cyc, last,
+             read_cycle + 3 + offset);
+
+    // Block 1 hits from w + 6 on, shown only from w + 8.
+    foreach (shown_log[i]) begin
+      entry = shown_log[i];
+      if (entry.hash != hash_of(CONTEXT_A) || entry.cycle <= last) continue;
+      if (entry.cycle <= last + 7 && !entry.fields_zero)
+        fail($sformatf("the walked hash's response in cycle %0d, w + %0d, shows a block", entry.cycle,
+                       entry.cycle - last));
+      if (entry.cycle > last + 7 && entry.hits != 2'b10)
+        fail($sformatf("the walked hash's response in cycle %0d, w + %0d, shows hits %b, not 10", entry.cycle,
+                       entry.cycle - last, entry.hits));
+      if (entry.cycle >= last + 6 && entry.cycle <= last + 8)
+        $display("cycle %0d: response in w + %0d, hits %b shown as %b", cyc, entry.cycle - last,
+                 entry.unmasked_hits, entry.hits);
+    end
+    walk_wait_end(busy_reads);
+    bench_context = '0;
+  endtask
+
+  task automatic test_eco();
+    logic [7:0] value;
+    ring_read_back(5, value);
+    if (value[7:4] !== 4'd3) fail($sformatf("STATUS reads revision %0d, not 3", value[7:4]));
+    $display("cycle %0d: STATUS reads %h", cyc, value);
+    eco_start_round(0, 0);
+    eco_start_round(1, 0);
+    eco_start_round(0, 1);
+    eco_start_round(1, 1);
+    expect_case("walk_dropped_by_core_reset");
+    expect_case("eco_hit_in_first_cycle");
+    expect_case("eco_masked_first_cycle");
+    eco_end_round(0, 1);
+    eco_end_round(1, 0);
+    expect_case("eco_masked_bank_hit");
+    expect_case("eco_masked_forwarded_hit");
+    expect_case("eco_masked_last_cycle");
+    expect_case("eco_hit_after_end");
+    bench_context = '0;
+  endtask
+
   // run
 
   initial begin
@@ -2899,6 +3143,7 @@
           "walk_full": test_walk_full();
           "walk_meets": test_walk_meets();
           "walk_start": test_walk_start();
+          "eco": test_eco();
           "context": begin
             test_isolation();
             drain();
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -20,7 +20,7 @@
   "+test=random +seed=1"
   "+test=random +seed=2"
   "+test=context +seed=1"
-  "+test=walker +seed=1"
+  "+test=walker,eco +seed=1"
 )
 
 # this run corrupts one expected value and must fail
diff -ruN a/tb/run_broken.sh b/tb/run_broken.sh
--- a/tb/run_broken.sh
+++ b/tb/run_broken.sh
@@ -21,6 +21,16 @@
   "bench_walk_start_snapshot walk_start"
   "bench_walk_meets_drain walk_meets"
   "bench_workload_lookup_index workload"
+  "bench_eco_mask_without_block eco"
+  "bench_eco_mask_hit_only eco"
+  "bench_eco_mask_block_0_only eco"
+  "bench_eco_mask_late eco"
+  "bench_eco_mask_early_end eco"
+  "bench_eco_mask_hash_bit_2 eco"
+  "bench_eco_mask_valid eco"
+  "bench_eco_mask_l0 eco"
+  "bench_eco_mask_combinational eco"
+  "bench_eco_status_revision eco"
 )
 
 rm -rf "$work"
diff -ruN a/tests/cases/bench_eco_mask_block_0_only.patch b/tests/cases/bench_eco_mask_block_0_only.patch
--- a/tests/cases/bench_eco_mask_block_0_only.patch
+++ b/tests/cases/bench_eco_mask_block_0_only.patch
@@ -0,0 +1,19 @@
+Block 1 left out of the mask, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -528,10 +528,10 @@
+   assign pred_offset_0 = response[0].offset & {4{pred_mask_n}};
+   assign pred_type_0 = response[0].kind & {3{pred_mask_n}};
+   assign pred_target_0 = response[0].target & {46{pred_mask_n}};
+-  assign pred_hit_1 = response[1].hit && pred_mask_n;
+-  assign pred_offset_1 = response[1].offset & {4{pred_mask_n}};
+-  assign pred_type_1 = response[1].kind & {3{pred_mask_n}};
+-  assign pred_target_1 = response[1].target & {46{pred_mask_n}};
++  assign pred_hit_1 = response[1].hit && rst_n;
++  assign pred_offset_1 = response[1].offset & {4{rst_n}};
++  assign pred_type_1 = response[1].kind & {3{rst_n}};
++  assign pred_target_1 = response[1].target & {46{rst_n}};
+ 
+   assign pred_l0_valid = l0_valid && rst_n;
+   assign pred_l0_hit = l0_hit && rst_n;
diff -ruN a/tests/cases/bench_eco_mask_combinational.patch b/tests/cases/bench_eco_mask_combinational.patch
--- a/tests/cases/bench_eco_mask_combinational.patch
+++ b/tests/cases/bench_eco_mask_combinational.patch
@@ -0,0 +1,26 @@
+Match not registered, the shown response's hash compared in its own cycle (c + 1 to w + 6), a bad input for the ECO test
+
+--- a/rtl/btb_response.sv
++++ b/rtl/btb_response.sv
+@@ -132,7 +132,7 @@
+   assign write_type = pred[0].hit ? pred[0].kind : pred[1].kind;
+   assign write_target = pred[0].hit ? pred[0].target : pred[1].target;
+ 
+-  assign pred_next_hash = next_hash;
++  assign pred_next_hash = response_hash;
+ 
+   assign idle = !half_valid && !pred_valid;
+ 
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -514,9 +514,7 @@
+   // is masked when the walk blocked updates in the cycle before it is shown.
+   // The walk register has no reset, so the walk's block flag gates the match
+   // ahead of the register, and no unknown reaches the outputs after reset.
+-  always_ff @(posedge core_clk) begin
+-    walk_match_q <= walk_block && (response_next_hash == walk_hash);
+-  end
++  assign walk_match_q = walk_block && (response_next_hash == walk_hash);
+ 
+   assign pred_mask_n = rst_n && !walk_match_q;
+ 
diff -ruN a/tests/cases/bench_eco_mask_early_end.patch b/tests/cases/bench_eco_mask_early_end.patch
--- a/tests/cases/bench_eco_mask_early_end.patch
+++ b/tests/cases/bench_eco_mask_early_end.patch
@@ -0,0 +1,13 @@
+Mask ended with the walker's rows, before w + 7, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -515,7 +515,7 @@
+   // The walk register has no reset, so the walk's block flag gates the match
+   // ahead of the register, and no unknown reaches the outputs after reset.
+   always_ff @(posedge core_clk) begin
+-    walk_match_q <= walk_block && (response_next_hash == walk_hash);
++    walk_match_q <= (walk_clear || walk_rows_running) && (response_next_hash == walk_hash);
+   end
+ 
+   assign pred_mask_n = rst_n && !walk_match_q;
diff -ruN a/tests/cases/bench_eco_mask_hash_bit_2.patch b/tests/cases/bench_eco_mask_hash_bit_2.patch
--- a/tests/cases/bench_eco_mask_hash_bit_2.patch
+++ b/tests/cases/bench_eco_mask_hash_bit_2.patch
@@ -0,0 +1,14 @@
+Hash bit 2 left out of the mask's compare, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -515,7 +515,8 @@
+   // The walk register has no reset, so the walk's block flag gates the match
+   // ahead of the register, and no unknown reaches the outputs after reset.
+   always_ff @(posedge core_clk) begin
+-    walk_match_q <= walk_block && (response_next_hash == walk_hash);
++    walk_match_q <= walk_block && (response_next_hash[3] == walk_hash[3])
++                    && (response_next_hash[1:0] == walk_hash[1:0]);
+   end
+ 
+   assign pred_mask_n = rst_n && !walk_match_q;
diff -ruN a/tests/cases/bench_eco_mask_hit_only.patch b/tests/cases/bench_eco_mask_hit_only.patch
--- a/tests/cases/bench_eco_mask_hit_only.patch
+++ b/tests/cases/bench_eco_mask_hit_only.patch
@@ -0,0 +1,24 @@
+Mask on the hits alone, offsets, types and targets on the reset, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -525,13 +525,13 @@
+   // fields also take the mask, and pred_valid does not.
+   assign pred_valid = response_valid && rst_n;
+   assign pred_hit_0 = response[0].hit && pred_mask_n;
+-  assign pred_offset_0 = response[0].offset & {4{pred_mask_n}};
+-  assign pred_type_0 = response[0].kind & {3{pred_mask_n}};
+-  assign pred_target_0 = response[0].target & {46{pred_mask_n}};
++  assign pred_offset_0 = response[0].offset & {4{rst_n}};
++  assign pred_type_0 = response[0].kind & {3{rst_n}};
++  assign pred_target_0 = response[0].target & {46{rst_n}};
+   assign pred_hit_1 = response[1].hit && pred_mask_n;
+-  assign pred_offset_1 = response[1].offset & {4{pred_mask_n}};
+-  assign pred_type_1 = response[1].kind & {3{pred_mask_n}};
+-  assign pred_target_1 = response[1].target & {46{pred_mask_n}};
++  assign pred_offset_1 = response[1].offset & {4{rst_n}};
++  assign pred_type_1 = response[1].kind & {3{rst_n}};
++  assign pred_target_1 = response[1].target & {46{rst_n}};
+ 
+   assign pred_l0_valid = l0_valid && rst_n;
+   assign pred_l0_hit = l0_hit && rst_n;
diff -ruN a/tests/cases/bench_eco_mask_l0.patch b/tests/cases/bench_eco_mask_l0.patch
--- a/tests/cases/bench_eco_mask_l0.patch
+++ b/tests/cases/bench_eco_mask_l0.patch
@@ -0,0 +1,13 @@
+L0 hit output taken into the mask, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -534,7 +534,7 @@
+   assign pred_target_1 = response[1].target & {46{pred_mask_n}};
+ 
+   assign pred_l0_valid = l0_valid && rst_n;
+-  assign pred_l0_hit = l0_hit && rst_n;
++  assign pred_l0_hit = l0_hit && pred_mask_n;
+   assign pred_l0_block = l0_block && rst_n;
+   assign pred_l0_offset = l0_offset & {4{rst_n}};
+   assign pred_l0_type = l0_type & {3{rst_n}};
diff -ruN a/tests/cases/bench_eco_mask_late.patch b/tests/cases/bench_eco_mask_late.patch
--- a/tests/cases/bench_eco_mask_late.patch
+++ b/tests/cases/bench_eco_mask_late.patch
@@ -0,0 +1,13 @@
+Mask from c + 3, one cycle late, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -515,7 +515,7 @@
+   // The walk register has no reset, so the walk's block flag gates the match
+   // ahead of the register, and no unknown reaches the outputs after reset.
+   always_ff @(posedge core_clk) begin
+-    walk_match_q <= walk_block && (response_next_hash == walk_hash);
++    walk_match_q <= walk_block && !walk_clear && (response_next_hash == walk_hash);
+   end
+ 
+   assign pred_mask_n = rst_n && !walk_match_q;
diff -ruN a/tests/cases/bench_eco_mask_valid.patch b/tests/cases/bench_eco_mask_valid.patch
--- a/tests/cases/bench_eco_mask_valid.patch
+++ b/tests/cases/bench_eco_mask_valid.patch
@@ -0,0 +1,13 @@
+pred_valid taken into the mask, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -523,7 +523,7 @@
+   // Every prediction output takes the synchronized reset, so all of them are
+   // 0 from the moment core_rst_n is asserted, as pred_valid is. The block
+   // fields also take the mask, and pred_valid does not.
+-  assign pred_valid = response_valid && rst_n;
++  assign pred_valid = response_valid && pred_mask_n;
+   assign pred_hit_0 = response[0].hit && pred_mask_n;
+   assign pred_offset_0 = response[0].offset & {4{pred_mask_n}};
+   assign pred_type_0 = response[0].kind & {3{pred_mask_n}};
diff -ruN a/tests/cases/bench_eco_mask_without_block.patch b/tests/cases/bench_eco_mask_without_block.patch
--- a/tests/cases/bench_eco_mask_without_block.patch
+++ b/tests/cases/bench_eco_mask_without_block.patch
@@ -0,0 +1,13 @@
+Mask match taken without the walk's block flag, a bad input for the ECO test
+
+--- a/rtl/carmine_btb.sv
++++ b/rtl/carmine_btb.sv
+@@ -515,7 +515,7 @@
+   // The walk register has no reset, so the walk's block flag gates the match
+   // ahead of the register, and no unknown reaches the outputs after reset.
+   always_ff @(posedge core_clk) begin
+-    walk_match_q <= walk_block && (response_next_hash == walk_hash);
++    walk_match_q <= response_next_hash == walk_hash;
+   end
+ 
+   assign pred_mask_n = rst_n && !walk_match_q;
diff -ruN a/tests/cases/bench_eco_status_revision.patch b/tests/cases/bench_eco_status_revision.patch
--- a/tests/cases/bench_eco_status_revision.patch
+++ b/tests/cases/bench_eco_status_revision.patch
@@ -0,0 +1,13 @@
+STATUS left at revision 2, a bad input for the ECO test
+
+--- a/rtl/btb_ring_node.sv
++++ b/rtl/btb_ring_node.sv
+@@ -30,7 +30,7 @@
+   localparam logic [2:0] ADDRESS_WALK_CONTEXT = 3'd6;
+   localparam logic [2:0] ADDRESS_WALK_CONTROL = 3'd7;
+   localparam logic [3:0] HOP_SERVED = 4'hf;
+-  localparam logic [3:0] REVISION = 4'h3;
++  localparam logic [3:0] REVISION = 4'h2;
+   localparam logic [1:0] CONTROL_RESET = 2'b11;
+ 
+   logic       data_phase_q;
