// Sweep and configuration control
module btb_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic        captured_btb_enable,
  input  logic        captured_l0_enable,
  input  logic [15:0] captured_index_seed,
  input  logic [15:0] captured_tag_seed,
  input  logic        drained,
  output logic        cfg_btb_enable,
  output logic        cfg_l0_enable,
  output logic [15:0] cfg_index_seed,
  output logic [15:0] cfg_tag_seed,
  output logic        accept_enable,
  output logic        sweep_active,
  output logic [7:0]  sweep_row,
  output logic        l0_clear,
  output logic        first_clear,
  output logic        drain,
  output logic        drain_next,
  output logic        sweep_start
);

  localparam logic [7:0] LAST_ROW = 8'hff;

  logic        pending_q;
  logic        sweep_q;
  logic [7:0]  row_q;
  logic        accept_q;
  logic        btb_enable_q;
  logic        l0_enable_q;
  logic [15:0] index_seed_q;
  logic [15:0] tag_seed_q;

  logic        apply;
  logic        seed_change;
  logic        sweep_next;
  logic        pending_next;

  // apply a captured configuration once drained
  assign apply = pending_q & drained;
  assign seed_change = (captured_index_seed != index_seed_q) | (captured_tag_seed != tag_seed_q);
  assign pending_next = capture | (pending_q & ~apply);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      btb_enable_q <= 1'b1;
      l0_enable_q <= 1'b1;
      index_seed_q <= 16'h0000;
      tag_seed_q <= 16'h0000;
    end else begin
      pending_q <= pending_next;
      if (apply) begin
        btb_enable_q <= captured_btb_enable;
        l0_enable_q <= captured_l0_enable;
        index_seed_q <= captured_index_seed;
        tag_seed_q <= captured_tag_seed;
      end
    end
  end

  // A running sweep goes on to its last row, because it zeroes every row whatever the seeds are.
  assign sweep_start = apply & seed_change & ~sweep_q;
  assign sweep_next = sweep_start | (sweep_q & (row_q != LAST_ROW));

  // Reset leaves the sweep running from row 0, so it starts in the first cycle out of reset. The row wraps to 0 after the last one and rests there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= 1'b1;
      row_q <= 8'd0;
    end else begin
      sweep_q <= sweep_next;
      if (sweep_q) begin
        row_q <= row_q + 8'd1;
      end
    end
  end

  // accept only when nothing is pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= ~pending_next & ~sweep_next;
    end
  end

  assign cfg_btb_enable = btb_enable_q;
  assign cfg_l0_enable = l0_enable_q;
  assign cfg_index_seed = index_seed_q;
  assign cfg_tag_seed = tag_seed_q;
  assign accept_enable = accept_q;
  assign sweep_active = sweep_q;
  assign sweep_row = row_q;
  assign l0_clear = apply;
  assign first_clear = apply;
  assign drain = pending_q;
  assign drain_next = pending_next;

endmodule
