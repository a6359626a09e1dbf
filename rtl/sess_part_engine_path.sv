module sess_part_engine_path #(
  parameter int DEPTH = 33,
  localparam int LENGTH_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   push,
  input  logic [7:0]             push_bucket0,
  input  logic [1:0]             push_way0,
  input  logic [7:0]             push_bucket1,
  input  logic [1:0]             push_way1,
  input  logic                   pop,
  input  logic [7:0]             query_bucket0,
  input  logic [7:0]             query_bucket1,
  output logic [3:0]             query_used0,
  output logic [3:0]             query_used1,
  output logic [7:0]             top_bucket0,
  output logic [1:0]             top_way0,
  output logic [7:0]             top_bucket1,
  output logic [1:0]             top_way1,
  output logic [7:0]             second_bucket0,
  output logic [1:0]             second_way0,
  output logic [7:0]             second_bucket1,
  output logic [1:0]             second_way1,
  output logic [LENGTH_BITS-1:0] length
);

  // Each entry holds one step of two walks, the position in T0 and the one
  // in T1. The newest entry sits at index 0.
  logic [DEPTH-1:0] valid;
  logic [7:0]       bucket0_q [DEPTH];
  logic [1:0]       way0_q [DEPTH];
  logic [7:0]       bucket1_q [DEPTH];
  logic [1:0]       way1_q [DEPTH];
  logic             stack_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (stack_clock)
  );

  always_ff @(posedge stack_clock) begin
    if (push) begin
      bucket0_q[0] <= push_bucket0;
      way0_q[0] <= push_way0;
      bucket1_q[0] <= push_bucket1;
      way1_q[0] <= push_way1;
      for (int i = 1; i < DEPTH; i++) begin
        bucket0_q[i] <= bucket0_q[i-1];
        way0_q[i] <= way0_q[i-1];
        bucket1_q[i] <= bucket1_q[i-1];
        way1_q[i] <= way1_q[i-1];
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        bucket0_q[i] <= bucket0_q[i+1];
        way0_q[i] <= way0_q[i+1];
        bucket1_q[i] <= bucket1_q[i+1];
        way1_q[i] <= way1_q[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      length <= '0;
    end else if (clear) begin
      valid <= DEPTH'(push);
      length <= LENGTH_BITS'(push);
    end else if (push) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
      length <= length + LENGTH_BITS'(1);
    end else if (pop) begin
      valid <= {1'b0, valid[DEPTH-1:1]};
      length <= length - LENGTH_BITS'(1);
    end
  end

  assign top_bucket0 = bucket0_q[0];
  assign top_way0 = way0_q[0];
  assign top_bucket1 = bucket1_q[0];
  assign top_way1 = way1_q[0];
  assign second_bucket0 = bucket0_q[1];
  assign second_way0 = way0_q[1];
  assign second_bucket1 = bucket1_q[1];
  assign second_way1 = way1_q[1];

  // A walk that is about to enter T0 stood in T0 at the odd entries, and
  // likewise for T1, so only those entries are compared.
  always_comb begin
    query_used0 = 4'h0;
    query_used1 = 4'h0;
    for (int i = 1; i < DEPTH; i += 2) begin
      if (valid[i] && bucket0_q[i] == query_bucket0) begin
        query_used0[way0_q[i]] = 1'b1;
      end
      if (valid[i] && bucket1_q[i] == query_bucket1) begin
        query_used1[way1_q[i]] = 1'b1;
      end
    end
  end

endmodule
