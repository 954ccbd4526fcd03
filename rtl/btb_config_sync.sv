// Configuration capture
module btb_config_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_toggle,
  input  logic [7:0]  config_control,
  input  logic [7:0]  config_index_seed_low,
  input  logic [7:0]  config_index_seed_high,
  input  logic [7:0]  config_tag_seed_low,
  input  logic [7:0]  config_tag_seed_high,
  output logic        capture,
  output logic        captured_btb_enable,
  output logic        captured_l0_enable,
  output logic [15:0] captured_index_seed,
  output logic [15:0] captured_tag_seed,
  output logic        reload_request
);

  logic        toggle_sync;
  logic        toggle_seen_q;
  logic        toggle_change;
  logic        btb_enable_q;
  logic        l0_enable_q;
  logic [15:0] index_seed_q;
  logic [15:0] tag_seed_q;
  logic        started_q;
  logic        reload_q;

  // synchronize the ring's toggle
  btb_sync u_toggle_sync (
    .clk (clk),
    .d   (config_toggle),
    .q   (toggle_sync)
  );

  // This flop follows the synchronizer in and out of reset, so it needs no reset of its own, and a toggle seen during reset is never captured.
  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_sync;
  end

  assign toggle_change = toggle_sync ^ toggle_seen_q;

  // capture the held registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      btb_enable_q <= 1'b1;
      l0_enable_q <= 1'b1;
      index_seed_q <= 16'h0000;
      tag_seed_q <= 16'h0000;
    end else begin
      if (toggle_change) begin
        btb_enable_q <= config_control[0];
        l0_enable_q <= config_control[1];
        index_seed_q <= {config_index_seed_high, config_index_seed_low};
        tag_seed_q <= {config_tag_seed_high, config_tag_seed_low};
      end
    end
  end

  // ask for a reload after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      reload_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
      if (toggle_change) begin
        reload_q <= 1'b0;
      end else if (!started_q) begin
        reload_q <= 1'b1;
      end
    end
  end

  assign capture = toggle_change & rst_n;
  assign captured_btb_enable = btb_enable_q;
  assign captured_l0_enable = l0_enable_q;
  assign captured_index_seed = index_seed_q;
  assign captured_tag_seed = tag_seed_q;
  assign reload_request = reload_q;

endmodule
