// Context walker control
module btb_walker
  import btb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic walk_request,
  input  logic [7:0] walk_context,
  input  logic drain,
  input  logic sweep_active,
  input  logic sweep_start,
  input  logic rows_running,
  input  logic rows_done,
  output logic busy,
  output logic clear,
  output logic block,
  output logic [3:0] hash
);

  localparam logic [2:0] TAIL_CYCLES = 3'd6;

  logic request_seen;
  logic start;
  logic busy_q;
  logic clear_q;
  logic [3:0] hash_q;
  logic [2:0] tail_q;
  logic tail;

  // synchronize the ring's start request
  btb_sync u_request_sync (
    .clk (clk),
    .d   (walk_request),
    .q   (request_seen)
  );

  // take the request between drains and sweeps
  assign start = request_seen & ~busy_q & ~drain & ~sweep_active;

  // The ring holds WALK_CONTEXT from the start write until the busy flag has
  // fallen, so its hash is copied at the start without a synchronizer.
  always_ff @(posedge clk) begin
    if (start) begin
      hash_q <= btb_context_hash(walk_context);
    end
  end

  assign hash = hash_q;

  // clear the walked context from the buffer and the L0 a cycle after the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= start;
    end
  end

  assign clear = clear_q;

  // count the cycles that the last row's lookups take to leave the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      tail_q <= 3'd0;
    end else if (rows_done) begin
      tail_q <= TAIL_CYCLES;
    end else if (tail) begin
      tail_q <= tail_q - 3'd1;
    end
  end

  assign tail = tail_q != 3'd0;

  // hold the L0 fills of the walked context up to the walk's end
  assign block = clear_q | rows_running | tail;

  // keep busy until the walk has ended and the request is seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (!block && !request_seen) begin
      busy_q <= 1'b0;
    end
  end

  assign busy = busy_q;

endmodule
