module sess_part_engine_path #(
  parameter int DEPTH = 128,
  localparam int LENGTH_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   push,
  input  logic                   push_table,
  input  logic [7:0]             push_bucket,
  input  logic [1:0]             push_way,
  input  logic                   pop,
  input  logic                   query_enable,
  input  logic                   query_table,
  input  logic [7:0]             query_bucket,
  output logic [3:0]             query_used,
  output logic                   top_table,
  output logic [7:0]             top_bucket,
  output logic [1:0]             top_way,
  output logic [7:0]             second_bucket,
  output logic [1:0]             second_way,
  output logic [LENGTH_BITS-1:0] length
);

  // The newest position sits at index 0, so the path is carried out from
  // index 0 without a wide read multiplexer.
  logic [DEPTH-1:0] valid;
  logic             table_q [DEPTH];
  logic [7:0]       bucket_q [DEPTH];
  logic [1:0]       way_q [DEPTH];
  logic             stack_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (stack_clock)
  );

  always_ff @(posedge stack_clock) begin
    if (push) begin
      table_q[0] <= push_table;
      bucket_q[0] <= push_bucket;
      way_q[0] <= push_way;
      for (int i = 1; i < DEPTH; i++) begin
        table_q[i] <= table_q[i-1];
        bucket_q[i] <= bucket_q[i-1];
        way_q[i] <= way_q[i-1];
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        table_q[i] <= table_q[i+1];
        bucket_q[i] <= bucket_q[i+1];
        way_q[i] <= way_q[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      length <= '0;
    end else if (push) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
      length <= length + LENGTH_BITS'(1);
    end else if (pop) begin
      valid <= {1'b0, valid[DEPTH-1:1]};
      length <= length - LENGTH_BITS'(1);
    end
  end

  assign top_table = table_q[0];
  assign top_bucket = bucket_q[0];
  assign top_way = way_q[0];
  assign second_bucket = bucket_q[1];
  assign second_way = way_q[1];

  // ways of the queried bucket already on the path
  always_comb begin
    query_used = 4'h0;
    for (int i = 0; i < DEPTH; i++) begin
      if (query_enable && valid[i] && table_q[i] == query_table && bucket_q[i] == query_bucket) begin
        query_used[way_q[i]] = 1'b1;
      end
    end
  end

endmodule
