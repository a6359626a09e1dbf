module sess_top_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS-1:0] write_index;
  logic [ADDR_BITS-1:0] read_index;
  logic [WIDTH-1:0]     storage [DEPTH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == ADDR_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == ADDR_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      count <= count + (ADDR_BITS+1)'(push) - (ADDR_BITS+1)'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == ADDR_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // The read stays inside the array, since a depth other than a power of two leaves pointer values unused.
  always_comb begin
    head = storage[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_index == ADDR_BITS'(entry)) begin
        head = storage[entry];
      end
    end
  end

endmodule
