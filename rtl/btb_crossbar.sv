// Read crossbar and lane registers
module btb_crossbar
  import btb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  lane_t issue_lane [2],
  input  logic issue_east [2],
  input  logic issue_read_east,
  input  logic [127:0] west_row [2],
  input  logic [127:0] east_row [2],
  input  logic [127:0] west_read_row,
  input  logic [127:0] east_read_row,
  output logic [41:0] query_block [2],
  output logic [3:0] query_hash [2],
  input  forward_t query_forward [2],
  output lane_t lane [2],
  output logic [127:0] row [2],
  output forward_t forward [2],
  output logic [127:0] read_row,
  output logic idle
);

  logic [1:0] busy;
  logic buffer_read_east;
  logic buffer_cross_east;

  for (genvar index = 0; index < 2; index++) begin : g_lane

    lane_t read_lane;
    lane_t cross_lane;
    lane_t compare_lane;
    logic read_east;
    logic cross_east;
    forward_t cross_forward;
    forward_t compare_forward;
    logic [127:0] compare_row;
    logic read_clock;
    logic cross_clock;
    logic compare_clock;

    // Run each stage clock while a block enters or leaves the stage, and
    // through reset, so the valid bit clears on the gated clock.
    btb_clock_gate u_gate_read (
      .clk(clk),
      .enable(issue_lane[index].valid || read_lane.valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk(read_clock)
    );

    btb_clock_gate u_gate_cross (
      .clk(clk),
      .enable(read_lane.valid || cross_lane.valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk(cross_clock)
    );

    btb_clock_gate u_gate_compare (
      .clk(clk),
      .enable(cross_lane.valid || compare_lane.valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk(compare_clock)
    );

    // read stage
    always_ff @(posedge read_clock) begin
      read_lane <= issue_lane[index];
      read_east <= issue_east[index];
      if (!rst_n) begin
        read_lane.valid <= 1'b0;
      end
    end

    // The write buffer takes the snapshot from the read stage's block, as the
    // buffer stood at the start of the issue cycle.
    assign query_block[index] = read_lane.address;
    assign query_hash[index] = read_lane.hash;

    // cross stage
    always_ff @(posedge cross_clock) begin
      cross_lane <= read_lane;
      cross_east <= read_east;
      cross_forward <= query_forward[index];
      if (!rst_n) begin
        cross_lane.valid <= 1'b0;
      end
    end

    // compare stage, with the second-level select of the row
    always_ff @(posedge compare_clock) begin
      compare_lane <= cross_lane;
      compare_forward <= cross_forward;
      compare_row <= cross_east ? east_row[index] : west_row[index];
      if (!rst_n) begin
        compare_lane.valid <= 1'b0;
      end
    end

    assign lane[index] = compare_lane;
    assign row[index] = compare_row;
    assign forward[index] = compare_forward;
    assign busy[index] = read_lane.valid || cross_lane.valid || compare_lane.valid;

  end

  // write buffer row, shown straight from the group registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_east <= 1'b0;
      buffer_cross_east <= 1'b0;
    end else begin
      buffer_read_east <= issue_read_east;
      buffer_cross_east <= buffer_read_east;
    end
  end

  assign read_row = buffer_cross_east ? east_read_row : west_read_row;

  assign idle = !(|busy);

endmodule
