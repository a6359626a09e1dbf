module sess_part_stash #(
  parameter int DEPTH = 8,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [127:0]          write_entry,
  input  logic                  free,
  input  logic [INDEX_BITS-1:0] free_index,
  input  logic [111:0]          key,
  output logic [DEPTH-1:0]      hit,
  output logic [DEPTH-1:0]      valid,
  output logic [DEPTH*128-1:0]  entries,
  output logic [4:0]            count,
  output logic [INDEX_BITS-1:0] free_slot
);

  logic [DEPTH-1:0] valid_next;
  logic [4:0]       count_next;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [127:0] entry_q;

    always_ff @(posedge entry_clock) begin
      entry_q <= write_entry;
    end

    assign entries[128*i +: 128] = entry_q;

    assign hit[i] = valid[i] && entries[128*i+16 +: 112] == key;
  end

  // valid bits and occupancy
  always_comb begin
    valid_next = valid;
    if (write) begin
      valid_next[write_index] = 1'b1;
    end
    if (free) begin
      valid_next[free_index] = 1'b0;
    end
    count_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count_next = count_next + 5'(valid_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      count <= '0;
    end else begin
      valid <= valid_next;
      count <= count_next;
    end
  end

  // lowest free entry
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = INDEX_BITS'(i);
      end
    end
  end

endmodule
