module sess_part_way (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         capture,
  input  logic [111:0] key,
  output logic         match,
  output logic         empty,
  output logic [127:0] entry
);

  logic [63:0] read_high;
  logic [63:0] read_low;
  logic        capture_clk;

  // macro pair
  sram_256x64 u_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:64]),
    .rdata (read_high)
  );

  sram_256x64 u_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (read_low)
  );

  // capture registers
  // The macro output is undefined after a cycle with ce low, so the entry is
  // loaded only in the cycle that follows a read.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    entry <= {read_high, read_low};
  end

  // key compare
  assign empty = entry[15:0] == 16'h0000;
  assign match = !empty && entry[127:16] == key;

endmodule
