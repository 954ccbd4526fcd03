// Bank group read select
module btb_bank_group (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] select_a,
  input  logic [3:0] select_b,
  input  logic [3:0] select_read,
  input  logic [127:0] read_data [4],
  output logic [127:0] group_a,
  output logic [127:0] group_b,
  output logic [127:0] group_read
);

  logic [3:0] read_a;
  logic [3:0] read_b;
  logic [3:0] read_buffer;
  logic [127:0] row_a;
  logic [127:0] row_b;
  logic [127:0] row_read;
  logic clock_a;
  logic clock_b;
  logic clock_read;

  // banks read in the issue cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 4'b0000;
      read_b <= 4'b0000;
      read_buffer <= 4'b0000;
    end else begin
      read_a <= select_a;
      read_b <= select_b;
      read_buffer <= select_read;
    end
  end

  // One-hot AND-OR select, so that a bank that was not read, whose output
  // is unknown, never reaches a group register.
  always_comb begin
    row_a = '0;
    row_b = '0;
    row_read = '0;
    for (int bank = 0; bank < 4; bank++) begin
      row_a = row_a | ({128{read_a[bank]}} & read_data[bank]);
      row_b = row_b | ({128{read_b[bank]}} & read_data[bank]);
      row_read = row_read | ({128{read_buffer[bank]}} & read_data[bank]);
    end
  end

  // group registers, loaded only when a bank of the group was read
  btb_clock_gate u_gate_a (
    .clk(clk),
    .enable(|read_a || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_a)
  );

  btb_clock_gate u_gate_b (
    .clk(clk),
    .enable(|read_b || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_b)
  );

  btb_clock_gate u_gate_read (
    .clk(clk),
    .enable(|read_buffer || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_read)
  );

  always_ff @(posedge clock_a) begin
    group_a <= row_a;
  end

  always_ff @(posedge clock_b) begin
    group_b <= row_b;
  end

  always_ff @(posedge clock_read) begin
    group_read <= row_read;
  end

endmodule
