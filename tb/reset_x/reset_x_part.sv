`timescale 1ns/1ps

module reset_x_part;

  import reset_x_pkg::*;

  localparam int READY_TIMEOUT = 4000;
  localparam int SETTLE_CYCLES = 32;

  // clock
  real core_period_ns = 0.943;
  logic core_clk = 1'b0;

  initial begin
    real low_ns;
    low_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(core_period_ns - low_ns) core_clk = 1'b0;
    end
  end

  // design, reset starts unknown
  logic core_rst_n = 1'bx;
  logic lk_valid = 1'b0;
  logic [2:0] lk_op = '0;
  logic lk_dual = 1'b0;
  logic [31:0] lk_index = '0;
  logic [127:0] lk_data = '0;
  logic rs_valid;
  logic [31:0] rs_data;
  logic up_valid = 1'b0;
  logic up_ready;
  logic up_delete = 1'b0;
  logic [3:0] up_tag = '0;
  logic [1:0] up_epoch = '0;
  logic [127:0] up_entry = '0;
  logic ur_valid;
  logic ur_ready = 1'b1;
  logic [3:0] ur_status;
  logic [3:0] ur_tag;
  logic [1:0] ur_epoch;
  logic st_ready;
  logic st_walk_done;
  logic st_mover_fail;
  logic st_reserve_used;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  sess_part dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lk_valid        (lk_valid),
    .lk_op           (lk_op),
    .lk_dual         (lk_dual),
    .lk_index        (lk_index),
    .lk_data         (lk_data),
    .rs_valid        (rs_valid),
    .rs_data         (rs_data),
    .up_valid        (up_valid),
    .up_ready        (up_ready),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid),
    .ur_ready        (ur_ready),
    .ur_status       (ur_status),
    .ur_tag          (ur_tag),
    .ur_epoch        (ur_epoch),
    .st_ready        (st_ready),
    .st_walk_done    (st_walk_done),
    .st_mover_fail   (st_mover_fail),
    .st_reserve_used (st_reserve_used),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // watched outputs
  unknown_log log = new("sess_part");
  watched w_rs_valid = log.add("rs_valid", "core");
  watched w_rs_data = log.add("rs_data", "core", 1);
  watched w_up_ready = log.add("up_ready", "core");
  watched w_ur_valid = log.add("ur_valid", "core");
  watched w_ur_word = log.add("ur_status/tag/epoch", "core", 1);
  watched w_st_ready = log.add("st_ready", "core");
  watched w_st_walk_done = log.add("st_walk_done", "core");
  watched w_st_mover_fail = log.add("st_mover_fail", "core");
  watched w_st_reserve_used = log.add("st_reserve_used", "core");
  watched w_scan_out = log.add("scan_out", "core");

  longint core_edges = 0;

  always @(posedge core_clk) core_edges++;

  // each sample is the value that the edge before it launched
  always @(negedge core_clk) begin
    log.sample(w_rs_valid, $isunknown(rs_valid), core_edges);
    log.sample(w_up_ready, $isunknown(up_ready), core_edges);
    log.sample(w_ur_valid, $isunknown(ur_valid), core_edges);
    log.sample(w_st_ready, $isunknown(st_ready), core_edges);
    log.sample(w_st_walk_done, $isunknown(st_walk_done), core_edges);
    log.sample(w_st_mover_fail, $isunknown(st_mover_fail), core_edges);
    log.sample(w_st_reserve_used, $isunknown(st_reserve_used), core_edges);
    log.sample(w_scan_out, $isunknown(scan_out), core_edges);
    if (rs_valid === 1'b1) begin
      log.sample(w_rs_data, $isunknown(rs_data), core_edges);
    end
    if (ur_valid === 1'b1) begin
      log.sample(w_ur_word, $isunknown({ur_status, ur_tag, ur_epoch}), core_edges);
    end
  end

  // lookup bus, one operation every fourth edge so that the queue never fills
  typedef struct packed {
    logic [2:0] op;
    logic [31:0] index;
    logic [127:0] data;
  } operation_t;

  operation_t operations[$];
  logic [127:0] update_entries[$];
  int operations_sent = 0;
  int updates_taken = 0;
  int results = 0;
  int update_responses = 0;

  always @(posedge core_clk) begin
    lk_valid <= 1'b0;
    if (core_rst_n !== 1'b1) begin
      operations.delete();
    end else if (operations.size() > 0 && st_ready === 1'b1 && core_edges % 4 == 0) begin
      lk_valid <= 1'b1;
      {lk_op, lk_index, lk_data} <= operations.pop_front();
      operations_sent++;
    end
    if (rs_valid === 1'b1) begin
      results++;
    end
  end

  always @(posedge core_clk) begin
    if (up_valid === 1'b1 && up_ready === 1'b1) begin
      void'(update_entries.pop_front());
      updates_taken++;
    end
    if (ur_valid === 1'b1 && ur_ready === 1'b1) begin
      update_responses++;
    end
    if (core_rst_n !== 1'b1) begin
      update_entries.delete();
    end
    up_valid <= update_entries.size() > 0;
    up_tag <= 4'(updates_taken);
    up_entry <= update_entries.size() > 0 ? update_entries[0] : '0;
  end

  function automatic logic [111:0] key(int number);
    return {32'h0a00_0000 + number, 32'hc0a8_0001, 16'd1024 + 16'(number), 16'd443, 8'd6, 8'd1};
  endfunction

  // both slots get a seed, since the partition does not reset them
  task automatic queue_traffic(int first, int count);
    operations.push_back({3'd2, 32'd0, 128'hd0ca_2bcb_ae7b_30b4_77cb_2da3_8030_f20c});
    operations.push_back({3'd2, 32'd1, 128'h6d5a_56da_255b_0ec2_4167_253d_43a3_8fb0});
    for (int i = first; i < first + count; i++) begin
      update_entries.push_back({key(i), 16'(i + 1)});
      operations.push_back({3'd0, {4{8'(i)}}, {16'd0, key(i)}});
      operations.push_back({3'd1, 32'd0, 128'd0});
    end
  endtask

  // synchronous reset, arming every output at its first edge
  task automatic part_reset(int edges);
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    core_edges = 0;
    @(posedge core_clk);
    foreach (log.outputs[i]) begin
      log.outputs[i].armed = 1;
    end
`ifndef RESET_X_HOLD_CORE
    repeat (edges - 1) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
`endif
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (!(st_ready === 1'b1 && up_ready === 1'b1) && cycles < READY_TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (st_ready !== 1'b1 || up_ready !== 1'b1) begin
      log.problem($sformatf("st_ready or up_ready not high %0d cycles after the reset", READY_TIMEOUT));
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic wait_updates(int count);
    int cycles = 0;
    while (updates_taken < count && cycles < READY_TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (updates_taken < count) begin
      log.problem($sformatf("%0d updates taken, %0d expected before the reset", updates_taken, count));
    end
  endtask

  task automatic traffic_note(string run);
    $display("RESET sess_part %s: reset with %0d operations, %0d results, %0d updates and %0d update responses so far",
             run, operations_sent, results, updates_taken, update_responses);
  endtask

  initial begin
    #(100us);
    log.problem("watchdog");
    log.finish();
    $finish;
  end

  initial begin
    // power-on
    repeat (3) @(posedge core_clk);
    log.start("power-on");

    // the top holds its power-on reset for four slow cycles, about eight core edges
    part_reset(8);
    wait_ready();
`ifdef RESET_X_FORCE
    // bad input: an unknown held on one register for two edges
    force `RESET_X_FORCE = 'x;
    repeat (2) @(posedge core_clk);
    release `RESET_X_FORCE;
    repeat (4) @(posedge core_clk);
`endif
    log.report();

    // in traffic, as long as the top holds it
    queue_traffic(0, 8);
    wait_updates(3);
    repeat (3) @(posedge core_clk);
    log.start("traffic");
    traffic_note("traffic");
    part_reset(4);
    wait_ready();
    log.report();

    // a single edge in traffic
    queue_traffic(100, 8);
    wait_updates(updates_taken + 3);
    repeat (2) @(posedge core_clk);
    log.start("one edge");
    traffic_note("one edge");
    part_reset(1);
    wait_ready();
    log.report();

    log.finish();
    $finish;
  end

endmodule
