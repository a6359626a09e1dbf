module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_full_next,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_next;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] full_pattern;
  logic [WIDTH-1:0]   storage [DEPTH];

  // write pointer
  assign write_binary_next = write_binary + (ADDR_BITS+1)'(write_valid);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // full against the synchronized read pointer
  assign full_pattern = {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]};
  assign write_full = write_gray == full_pattern;
  assign write_full_next = write_gray_next == full_pattern;

  // storage, one gated entry each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_valid && write_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // read pointer
  assign read_binary_next = read_binary + (ADDR_BITS+1)'(read_pop);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_binary[ADDR_BITS-1:0]];

  // gray pointers across
  for (genvar b = 0; b <= ADDR_BITS; b++) begin : gen_sync
    sync_bit #(.STAGES(2)) u_write_sync (
      .clk (read_clk),
      .d   (write_gray[b]),
      .q   (write_gray_synced[b])
    );

    sync_bit #(.STAGES(2)) u_read_sync (
      .clk (write_clk),
      .d   (read_gray[b]),
      .q   (read_gray_synced[b])
    );
  end

endmodule
