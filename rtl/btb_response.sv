// Response unit
module btb_response
  import btb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic first_clear,
  input  logic lane_valid [2],
  input  logic lane_last [2],
  input  logic lane_block [2],
  input  logic [41:0] lane_address [2],
  input  logic [3:0] lane_hash [2],
  input  result_t lane_result [2],
  output logic pred_valid,
  output result_t pred [2],
  output logic write_valid,
  output logic [41:0] write_key,
  output logic [3:0] write_key_hash,
  output logic write_hit,
  output logic write_block,
  output logic [3:0] write_offset,
  output logic [2:0] write_type,
  output logic [45:0] write_target,
  output logic idle
);

  logic half_valid;
  logic half_block;
  logic [41:0] half_address;
  logic [3:0] half_hash;
  result_t half_result;
  logic respond;
  logic pair;
  logic load_half;
  logic [1:0] from_half;
  logic [1:0] from_a;
  logic [1:0] from_b;
  result_t next_pred [2];
  logic [41:0] next_address;
  logic [3:0] next_hash;
  logic [41:0] response_address;
  logic [3:0] response_hash;
  logic previous_valid;
  logic [41:0] previous_address;
  logic [3:0] previous_hash;
  logic same_hash;

  // A lane marked last completes its request: lane A with the half register,
  // or lane B with lane A in the same cycle.
  assign pair = lane_valid[0] && !lane_last[0] && lane_valid[1] && lane_last[1];
  assign respond = (lane_valid[0] && lane_last[0]) || pair;
  assign load_half = lane_valid[0] && (lane_last[0] ? lane_valid[1] : !pair);

  // place each half by its block index
  for (genvar block = 0; block < 2; block++) begin : g_block
    assign from_half[block] = lane_valid[0] && lane_last[0] && (half_block == block[0]);
    assign from_a[block] = respond && (lane_block[0] == block[0]);
    assign from_b[block] = pair && (lane_block[1] == block[0]);
    assign next_pred[block] = (from_half[block] ? half_result : '0) | (from_a[block] ? lane_result[0] : '0) | (from_b[block] ? lane_result[1] : '0);
  end

  assign next_address = ({42{from_half[0]}} & half_address) | ({42{from_a[0]}} & lane_address[0]) | ({42{from_b[0]}} & lane_address[1]);
  assign next_hash = ({4{from_half[0]}} & half_hash) | ({4{from_a[0]}} & lane_hash[0]) | ({4{from_b[0]}} & lane_hash[1]);

  // half-response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= load_half || (half_valid && !(lane_valid[0] && lane_last[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (load_half) begin
      half_block <= lane_last[0] ? lane_block[1] : lane_block[0];
      half_address <= lane_last[0] ? lane_address[1] : lane_address[0];
      half_hash <= lane_last[0] ? lane_hash[1] : lane_hash[0];
      half_result <= lane_last[0] ? lane_result[1] : lane_result[0];
    end
  end

  // response registers, zero when no response is shown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred[0] <= '0;
      pred[1] <= '0;
    end else begin
      pred_valid <= respond;
      pred[0] <= next_pred[0];
      pred[1] <= next_pred[1];
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      response_address <= next_address;
      response_hash <= next_hash;
    end
  end

  // block-0 address of the request answered before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (first_clear) begin
      previous_valid <= 1'b0;
    end else if (pred_valid) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid) begin
      previous_address <= response_address;
      previous_hash <= response_hash;
    end
  end

  // L0 write in the response cycle
  // A request of another context than the one before it turns the write into
  // an invalidation, so that one context never steers another's fetch.
  assign same_hash = response_hash == previous_hash;
  assign write_valid = pred_valid && previous_valid;
  assign write_key = previous_address;
  assign write_key_hash = previous_hash;
  assign write_hit = (pred[0].hit || pred[1].hit) && same_hash;
  assign write_block = !pred[0].hit && pred[1].hit;
  assign write_offset = pred[0].hit ? pred[0].offset : pred[1].offset;
  assign write_type = pred[0].hit ? pred[0].kind : pred[1].kind;
  assign write_target = pred[0].hit ? pred[0].target : pred[1].target;

  assign idle = !half_valid && !pred_valid;

endmodule
