module sess_part_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lk_valid,
  input  logic [2:0]   lk_op,
  input  logic         lk_dual,
  input  logic [31:0]  lk_index,
  input  logic [127:0] lk_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [2:0]   head_op,
  output logic         head_dual,
  output logic [31:0]  head_index,
  output logic [127:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  typedef struct packed {
    logic [2:0]   op;
    logic         dual;
    logic [31:0]  index;
    logic [127:0] data;
  } operation_t;

  logic                  input_valid;
  operation_t            input_operation;
  logic                  input_clk;
  operation_t [DEPTH-1:0] entries;
  logic [DEPTH-1:0]      entry_load;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                  stored;
  logic                  push;
  logic                  take;
  operation_t            head;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lk_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_operation <= {lk_op, lk_dual, lk_index, lk_data};
  end

  // bypass when empty
  assign stored = count != '0;
  // The read stays inside the array, since a depth other than a power of two leaves pointer values unused.
  always_comb begin
    head = input_operation;
    if (stored) begin
      head = entries[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (read_pointer == POINTER_BITS'(i)) begin
          head = entries[i];
        end
      end
    end
  end
  assign head_valid = stored || input_valid;
  assign push = input_valid && (stored || !pop);
  assign take = pop && stored;

  assign head_op = head.op;
  assign head_dual = head.dual;
  assign head_index = head.index;
  assign head_data = head.data;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    operation_t value;

    assign entry_load[i] = push && write_pointer == POINTER_BITS'(i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= input_operation;
    end

    assign entries[i] = value;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(take);
    end
  end

  // The top issues against credits, so a push into a full queue is a fault
  // of the top.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == COUNT_BITS'(DEPTH)))
    else $error("lookup queue overflow");

endmodule
