// Register ring node
module btb_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       reload_request,
  output logic       config_toggle,
  output logic [7:0] config_control,
  output logic [7:0] config_index_seed_low,
  output logic [7:0] config_index_seed_high,
  output logic [7:0] config_tag_seed_low,
  output logic [7:0] config_tag_seed_high,
  input  logic       walk_busy,
  output logic       walk_request,
  output logic [7:0] walk_context
);

  localparam int SEEDS = 4;

  localparam logic [2:0] ADDRESS_CONTROL = 3'd0;
  localparam logic [2:0] ADDRESS_INDEX_SEED_LOW = 3'd1;
  localparam logic [2:0] ADDRESS_INDEX_SEED_HIGH = 3'd2;
  localparam logic [2:0] ADDRESS_TAG_SEED_LOW = 3'd3;
  localparam logic [2:0] ADDRESS_TAG_SEED_HIGH = 3'd4;
  localparam logic [2:0] ADDRESS_STATUS = 3'd5;
  localparam logic [2:0] ADDRESS_WALK_CONTEXT = 3'd6;
  localparam logic [2:0] ADDRESS_WALK_CONTROL = 3'd7;
  localparam logic [3:0] HOP_SERVED = 4'hf;
  localparam logic [3:0] REVISION = 4'h2;
  localparam logic [1:0] CONTROL_RESET = 2'b11;

  logic       data_phase_q;
  logic       serve_q;
  logic       serve_write_q;
  logic [2:0] serve_address_q;
  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic       toggle_q;
  logic       started_q;
  logic       reload_seen_q;
  logic       reload_sync;

  logic [1:0] control_q;
  logic [7:0] seed_q [SEEDS];
  logic [SEEDS-1:0] seed_write;
  logic [7:0] walk_context_q;
  logic       walk_request_q;
  logic       walk_busy_sync;
  logic       walk_status;
  logic       walk_write;

  logic       header_beat;
  logic       data_beat;
  logic [3:0] hop;
  logic       here;
  logic [7:0] header_out;
  logic [7:0] read_data;
  logic [7:0] beat_out;
  logic       config_write;
  logic       reload_rise;
  logic       toggle_flip;

  // synchronize the core's reload request
  btb_sync u_reload_sync (
    .clk (clk),
    .d   (reload_request),
    .q   (reload_sync)
  );

  // synchronize the core's walk busy flag
  btb_sync u_busy_sync (
    .clk (clk),
    .d   (walk_busy),
    .q   (walk_busy_sync)
  );

  assign walk_status = walk_request_q | walk_busy_sync;

  // split beats into header and data
  assign header_beat = in_valid & ~data_phase_q;
  assign data_beat = in_valid & data_phase_q;
  assign hop = in_data[7:4];
  assign here = header_beat & (hop == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase_q <= 1'b0;
      serve_q <= 1'b0;
      serve_write_q <= 1'b0;
      serve_address_q <= 3'd0;
    end else begin
      data_phase_q <= header_beat;
      serve_q <= here;
      serve_write_q <= in_data[3];
      serve_address_q <= in_data[2:0];
    end
  end

  // rewrite the hop count
  always_comb begin
    if (hop == HOP_SERVED) begin
      header_out = in_data;
    end else if (hop == 4'd0) begin
      header_out = {HOP_SERVED, in_data[3:0]};
    end else begin
      header_out = {hop - 4'd1, in_data[3:0]};
    end
  end

  // read the addressed register
  always_comb begin
    case (serve_address_q)
      ADDRESS_CONTROL: read_data = {6'b0, control_q};
      ADDRESS_INDEX_SEED_LOW: read_data = seed_q[0];
      ADDRESS_INDEX_SEED_HIGH: read_data = seed_q[1];
      ADDRESS_TAG_SEED_LOW: read_data = seed_q[2];
      ADDRESS_TAG_SEED_HIGH: read_data = seed_q[3];
      ADDRESS_STATUS: read_data = {REVISION, 3'b000, reload_sync};
      ADDRESS_WALK_CONTEXT: read_data = walk_context_q;
      ADDRESS_WALK_CONTROL: read_data = {7'b0, walk_status};
      default: read_data = 8'h00;
    endcase
  end

  // pick the outgoing beat
  always_comb begin
    if (header_beat) begin
      beat_out = header_out;
    end else if (serve_q && !serve_write_q) begin
      beat_out = read_data;
    end else begin
      beat_out = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'h00;
    end else begin
      out_valid_q <= in_valid;
      out_data_q <= in_valid ? beat_out : 8'h00;
    end
  end

  // The synchronized reset is asserted asynchronously, so the outputs are gated with it to fall at once rather than at the next edge.
  assign out_valid = out_valid_q & rst_n;
  assign out_data = out_data_q & {8{rst_n}};

  // write the configuration registers
  assign config_write = data_beat & serve_q & serve_write_q & (serve_address_q <= ADDRESS_TAG_SEED_HIGH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= CONTROL_RESET;
    end else if (config_write && serve_address_q == ADDRESS_CONTROL) begin
      control_q <= in_data[1:0];
    end
  end

  for (genvar index = 0; index < SEEDS; index++) begin : g_seed
    assign seed_write[index] = config_write & (serve_address_q == ADDRESS_INDEX_SEED_LOW + 3'(index));

    logic       gated_clk;
    logic [7:0] value_q;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (seed_write[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value_q <= 8'h00;
      end else begin
        value_q <= in_data;
      end
    end

    assign seed_q[index] = value_q;
  end

  // write the walk registers, held while a walk is asked for or runs
  assign walk_write = data_beat & serve_q & serve_write_q & ~walk_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_context_q <= 8'h00;
    end else if (walk_write && serve_address_q == ADDRESS_WALK_CONTEXT) begin
      walk_context_q <= in_data;
    end
  end

  // raise the start request, and drop it once the core is busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_request_q <= 1'b0;
    end else if (walk_busy_sync) begin
      walk_request_q <= 1'b0;
    end else if (walk_write && serve_address_q == ADDRESS_WALK_CONTROL && in_data[0]) begin
      walk_request_q <= 1'b1;
    end
  end

  // toggle on a write, after reset and on a reload request
  assign reload_rise = reload_sync & ~reload_seen_q;
  assign toggle_flip = config_write | ~started_q | reload_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
      started_q <= 1'b0;
      reload_seen_q <= 1'b0;
    end else begin
      toggle_q <= toggle_q ^ toggle_flip;
      started_q <= 1'b1;
      reload_seen_q <= reload_sync;
    end
  end

  assign config_toggle = toggle_q;
  assign config_control = {6'b0, control_q};
  assign config_index_seed_low = seed_q[0];
  assign config_index_seed_high = seed_q[1];
  assign config_tag_seed_low = seed_q[2];
  assign config_tag_seed_high = seed_q[3];
  assign walk_request = walk_request_q;
  assign walk_context = walk_context_q;

endmodule
