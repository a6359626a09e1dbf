module sess_top_merge
  import sess_pkg::*;
  import sess_top_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic [7:0]       result_valid,
  input  logic [7:0][31:0] result_data,

  input  logic [7:0]       issue_valid,
  input  logic             order_push,
  input  logic [4:0]       order_entry,
  input  logic             local_push,
  input  logic [31:0]      local_word,

  output logic [7:0]       credit_available,
  output logic             order_space,
  output logic             local_space,
  output logic             current_load_done,
  output logic             rekey_start_done,

  output logic             rsp_valid,
  output logic [31:0]      rsp_data
);

  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH) + 1;
  localparam int LOCAL_COUNT_BITS = $clog2(LOCAL_DEPTH) + 1;
  localparam int RESULT_COUNT_BITS = $clog2(RESULT_DEPTH) + 1;

  logic [4:0]                  order_head;
  logic [ORDER_COUNT_BITS-1:0] order_count;
  logic [ORDER_COUNT_BITS-1:0] order_count_next;
  logic                        order_pop;
  logic [31:0]                 local_head;
  logic [LOCAL_COUNT_BITS-1:0] local_count;
  logic [LOCAL_COUNT_BITS-1:0] local_count_next;
  logic                        local_pop;

  logic [7:0]                  available;
  logic [7:0][31:0]            head_word;
  logic [7:0]                  part_pop;
  logic [1:0]                  head_type;
  logic [2:0]                  head_field;
  logic                        go;

  logic                        merge_valid;
  logic [1:0]                  merge_type;
  logic [2:0]                  merge_field;
  logic [31:0]                 merge_word;
  logic                        merge_clk;
  logic                        response_clk;
  logic                        fill_partition;

  // result queues, bypassed when empty
  for (genvar p = 0; p < 8; p++) begin : gen_result
    logic [31:0]                  queue_head;
    logic [RESULT_COUNT_BITS-1:0] queue_count;
    logic                         queue_push;
    logic                         queue_pop;
    logic [3:0]                   credits;
    logic [3:0]                   credits_next;

    assign available[p] = (queue_count != '0) | result_valid[p];
    assign head_word[p] = (queue_count != '0) ? queue_head : result_data[p];
    assign queue_pop = part_pop[p] & (queue_count != '0);
    assign queue_push = result_valid[p] & !(part_pop[p] & (queue_count == '0));

    sess_top_queue #(
      .WIDTH (32),
      .DEPTH (RESULT_DEPTH)
    ) u_queue (
      .clk       (core_clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .push      (queue_push),
      .push_data (result_data[p]),
      .pop       (queue_pop),
      .head      (queue_head),
      .count     (queue_count)
    );

    // one credit for each free result queue entry
    assign credits_next = credits - 4'(issue_valid[p]) + 4'(part_pop[p]);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        credits <= 4'(RESULT_DEPTH);
        credit_available[p] <= 1'b1;
      end else begin
        credits <= credits_next;
        credit_available[p] <= credits_next != 4'd0;
      end
    end
  end

  // order queue
  sess_top_queue #(
    .WIDTH (5),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .push      (order_push),
    .push_data (order_entry),
    .pop       (order_pop),
    .head      (order_head),
    .count     (order_count)
  );

  // answers made by the top itself
  sess_top_queue #(
    .WIDTH (32),
    .DEPTH (LOCAL_DEPTH)
  ) u_local (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .push      (local_push),
    .push_data (local_word),
    .pop       (local_pop),
    .head      (local_head),
    .count     (local_count)
  );

  // in-order merge
  assign head_type = order_head[4:3];
  assign head_field = order_head[2:0];

  always_comb begin
    go = 1'b0;
    part_pop = 8'd0;
    local_pop = 1'b0;
    if (order_count != '0) begin
      unique case (head_type)
        ORDER_PART: begin
          go = available[head_field];
          part_pop = go ? (8'd1 << head_field) : 8'd0;
        end
        ORDER_BROADCAST, ORDER_FLIP: begin
          go = &available;
          part_pop = go ? 8'hff : 8'd0;
        end
        default: begin
          go = local_count != '0;
          local_pop = go;
        end
      endcase
    end
  end

  assign order_pop = go;
  assign order_count_next = order_count + ORDER_COUNT_BITS'(order_push) - ORDER_COUNT_BITS'(order_pop);
  assign local_count_next = local_count + LOCAL_COUNT_BITS'(local_push) - LOCAL_COUNT_BITS'(local_pop);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      order_space <= 1'b1;
      local_space <= 1'b1;
      merge_valid <= 1'b0;
      merge_type <= ORDER_PART;
      merge_field <= 3'd0;
    end else begin
      order_space <= order_count_next != ORDER_COUNT_BITS'(ORDER_DEPTH);
      local_space <= local_count_next != LOCAL_COUNT_BITS'(LOCAL_DEPTH);
      merge_valid <= go;
      merge_type <= head_type;
      merge_field <= head_field;
    end
  end

  clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_word <= (head_type == ORDER_LOCAL) ? local_head : head_word[head_field];
  end

  // completions the request side waits for
  assign current_load_done = merge_valid & (merge_type == ORDER_BROADCAST) & (merge_field[1:0] == DONE_CURRENT_SEED);
  assign rekey_start_done = merge_valid & (merge_type == ORDER_BROADCAST) & (merge_field[1:0] == DONE_REKEY);

  // response word
  assign fill_partition = (merge_type == ORDER_PART) & (merge_word[31:29] == 3'd0);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= merge_valid & (merge_type != ORDER_FLIP);
    end
  end

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    unique case (merge_type)
      ORDER_BROADCAST: rsp_data <= {RSP_DONE, 26'd0, merge_field[1:0]};
      ORDER_PART: rsp_data <= {merge_word[31:27], fill_partition ? merge_field : merge_word[26:24], merge_word[23:0]};
      default: rsp_data <= merge_word;
    endcase
  end

endmodule
