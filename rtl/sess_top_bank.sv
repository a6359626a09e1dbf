module sess_top_bank (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  output logic         part_reset_n,

  input  logic         issue_north,
  input  logic         issue_south,
  input  logic [2:0]   issue_op,
  input  logic         issue_dual,
  input  logic [31:0]  issue_index,
  input  logic [127:0] issue_data,

  output logic         lk_valid_north,
  output logic         lk_valid_south,
  output logic [2:0]   lk_op,
  output logic         lk_dual,
  output logic [31:0]  lk_index,
  output logic [127:0] lk_data,

  input  logic         rs_valid_north,
  input  logic [31:0]  rs_data_north,
  input  logic         rs_valid_south,
  input  logic [31:0]  rs_data_south,

  output logic         result_valid_north,
  output logic [31:0]  result_data_north,
  output logic         result_valid_south,
  output logic [31:0]  result_data_south,

  input  logic [3:0]   status_north,
  input  logic [3:0]   status_south,
  output logic [3:0]   part_status_north,
  output logic [3:0]   part_status_south
);

  logic issue_clk;
  logic north_result_clk;
  logic south_result_clk;

  // partition reset stage
  always_ff @(posedge core_clk) begin
    part_reset_n <= core_reset_n;
  end

  // valids
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lk_valid_north <= 1'b0;
      lk_valid_south <= 1'b0;
      result_valid_north <= 1'b0;
      result_valid_south <= 1'b0;
      part_status_north <= '0;
      part_status_south <= '0;
    end else begin
      lk_valid_north <= issue_north;
      lk_valid_south <= issue_south;
      result_valid_north <= rs_valid_north;
      result_valid_south <= rs_valid_south;
      part_status_north <= status_north;
      part_status_south <= status_south;
    end
  end

  // lookup bus
  clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue_north | issue_south),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    lk_op <= issue_op;
    lk_dual <= issue_dual;
    lk_index <= issue_index;
    lk_data <= issue_data;
  end

  // results
  clock_gate u_north_result_gate (
    .clk         (core_clk),
    .enable      (rs_valid_north),
    .test_enable (scan_en),
    .gated_clk   (north_result_clk)
  );

  clock_gate u_south_result_gate (
    .clk         (core_clk),
    .enable      (rs_valid_south),
    .test_enable (scan_en),
    .gated_clk   (south_result_clk)
  );

  always_ff @(posedge north_result_clk) begin
    result_data_north <= rs_data_north;
  end

  always_ff @(posedge south_result_clk) begin
    result_data_south <= rs_data_south;
  end

endmodule
