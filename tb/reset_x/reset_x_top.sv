`timescale 1ns/1ps

module reset_x_top;

  import reset_x_pkg::*;

  localparam int READY_TIMEOUT = 4000;
  localparam int SETTLE_CYCLES = 32;

  // clocks
  real core_period_ns = 0.943;
  real slow_period_ns = 1.876;
  logic core_clk = 1'b0;
  logic slow_clk = 1'b0;

  initial begin
    real low_ns;
    low_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(core_period_ns - low_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(0.3);
    forever begin
      #(slow_period_ns / 2.0) slow_clk = 1'b1;
      #(slow_period_ns / 2.0) slow_clk = 1'b0;
    end
  end

  // design, resets start unknown
  logic core_rst_n = 1'bx;
  logic slow_rst_n = 1'bx;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [135:0] req_data = '0;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [135:0] upd_data = '0;
  logic upd_rsp_valid;
  logic [15:0] upd_rsp_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  sess_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slow_clk      (slow_clk),
    .slow_rst_n    (slow_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .upd_rsp_valid (upd_rsp_valid),
    .upd_rsp_data  (upd_rsp_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // watched outputs
  unknown_log log = new("sess_top");
  watched w_req_ready = log.add("req_ready", "core");
  watched w_rsp_valid = log.add("rsp_valid", "core");
  watched w_rsp_data = log.add("rsp_data", "core", 1);
  watched w_scan_out = log.add("scan_out", "core");
  watched w_upd_ready = log.add("upd_ready", "slow");
  watched w_upd_rsp_valid = log.add("upd_rsp_valid", "slow");
  watched w_upd_rsp_data = log.add("upd_rsp_data", "slow", 1);

  longint core_edges = 0;
  longint slow_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge slow_clk) slow_edges++;

  // each sample is the value that the edge before it launched
  always @(negedge core_clk) begin
    log.sample(w_req_ready, $isunknown(req_ready), core_edges);
    log.sample(w_rsp_valid, $isunknown(rsp_valid), core_edges);
    log.sample(w_scan_out, $isunknown(scan_out), core_edges);
    if (rsp_valid === 1'b1) begin
      log.sample(w_rsp_data, $isunknown(rsp_data), core_edges);
    end
  end

  always @(negedge slow_clk) begin
    log.sample(w_upd_ready, $isunknown(upd_ready), slow_edges);
    log.sample(w_upd_rsp_valid, $isunknown(upd_rsp_valid), slow_edges);
    if (upd_rsp_valid === 1'b1) begin
      log.sample(w_upd_rsp_data, $isunknown(upd_rsp_data), slow_edges);
    end
  end

  // request and update ports
  logic [135:0] request_words[$];
  logic [135:0] update_words[$];
  int requests_taken = 0;
  int updates_taken = 0;
  int responses = 0;
  int update_responses = 0;

  always @(posedge core_clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      void'(request_words.pop_front());
      requests_taken++;
    end
    if (rsp_valid === 1'b1) begin
      responses++;
    end
    if (core_rst_n !== 1'b1) begin
      request_words.delete();
    end
    req_valid <= request_words.size() > 0;
    req_data <= request_words.size() > 0 ? request_words[0] : '0;
  end

  always @(posedge slow_clk) begin
    if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
      void'(update_words.pop_front());
      updates_taken++;
    end
    if (upd_rsp_valid === 1'b1) begin
      update_responses++;
    end
    if (slow_rst_n !== 1'b1) begin
      update_words.delete();
    end
    upd_valid <= update_words.size() > 0;
    upd_data <= update_words.size() > 0 ? update_words[0] : '0;
  end

  function automatic logic [111:0] key(int number);
    return {32'h0a00_0000 + number, 32'hc0a8_0001, 16'd1024 + 16'(number), 16'd443, 8'd6, 8'd1};
  endfunction

  task automatic queue_seeds();
    request_words.push_back({4'd1, 4'd1, 128'h6d5a_56da_255b_0ec2_4167_253d_43a3_8fb0});
    request_words.push_back({4'd1, 4'd0, 128'hd0ca_2bcb_ae7b_30b4_77cb_2da3_8030_f20c});
  endtask

  task automatic queue_traffic(int first, int count);
    for (int i = first; i < first + count; i++) begin
      update_words.push_back({4'd1, 4'(i), key(i), 16'(i + 1)});
      request_words.push_back({4'd0, 4'd0, 16'd0, key(i)});
      request_words.push_back({4'd3, 4'd8, 128'd0});
    end
  endtask

  // reset pulses in traffic
  task automatic core_reset(int edges);
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    core_edges = 0;
    @(posedge core_clk);
    repeat (edges - 1) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
  endtask

  task automatic slow_reset(int edges);
    @(posedge slow_clk);
    #(0.2);
    slow_rst_n = 1'b0;
    slow_edges = 0;
    @(posedge slow_clk);
`ifndef RESET_X_HOLD_SLOW
    repeat (edges - 1) @(posedge slow_clk);
    #(0.2);
    slow_rst_n = 1'b1;
`endif
  endtask

  // Both pins fall together and stay low for four whole slow cycles, so that
  // every synchronizer of the update path's handshake holds its source.
  task automatic power_on_reset();
    realtime both_low_since;
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    slow_rst_n = 1'b0;
    both_low_since = $realtime;
    core_edges = 0;
    slow_edges = 0;
    fork
      begin
        @(posedge core_clk);
        w_req_ready.armed = 1;
        w_rsp_valid.armed = 1;
        w_rsp_data.armed = 1;
      end
      begin
        @(posedge slow_clk);
        w_upd_ready.armed = 1;
        w_upd_rsp_valid.armed = 1;
        w_upd_rsp_data.armed = 1;
      end
    join
    repeat (4) @(posedge slow_clk);
    #(0.2);
    if ($realtime - both_low_since < 4 * slow_period_ns) begin
      log.problem($sformatf("power-on resets held together for %.3f ns, under four slow cycles",
                            $realtime - both_low_since));
    end
`ifndef RESET_X_HOLD_SLOW
    slow_rst_n = 1'b1;
`endif
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (!(req_ready === 1'b1 && upd_ready === 1'b1) && cycles < READY_TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (req_ready !== 1'b1) begin
      log.problem($sformatf("req_ready not high %0d core cycles after the reset", READY_TIMEOUT));
    end
    if (upd_ready !== 1'b1) begin
      log.problem($sformatf("upd_ready not high %0d core cycles after the reset", READY_TIMEOUT));
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic wait_updates(int count);
    int cycles = 0;
    while (updates_taken < count && cycles < READY_TIMEOUT) begin
      @(posedge slow_clk);
      cycles++;
    end
    if (updates_taken < count) begin
      log.problem($sformatf("%0d updates taken, %0d expected before the reset", updates_taken, count));
    end
  endtask

  task automatic traffic_note(string run);
    $display("RESET sess_top %s: reset with %0d requests, %0d updates, %0d responses and %0d update responses so far",
             run, requests_taken, updates_taken, responses, update_responses);
  endtask

  initial begin
    #(100us);
    log.problem("watchdog");
    log.finish();
    $finish;
  end

`ifdef RESET_X_HANDSHAKE_ZERO
  // diagnosis only: the handshake registers that have no reset start at 0
  initial begin
    force dut.u_slow.slow_hold = 1'b0;
    force dut.u_slow.releasing = 1'b0;
    force dut.u_update.core_ack = 1'b0;
    #(1);
    release dut.u_slow.slow_hold;
    release dut.u_slow.releasing;
    release dut.u_update.core_ack;
  end
`endif

  initial begin
    // power-on, both resets
    repeat (3) @(posedge core_clk);
    log.start("both");
    w_scan_out.armed = 1;
    power_on_reset();
    wait_ready();
`ifdef RESET_X_FORCE
    // bad input: an unknown held on one register for two edges
    force `RESET_X_FORCE = 'x;
    repeat (2) @(posedge core_clk);
    release `RESET_X_FORCE;
    repeat (4) @(posedge core_clk);
`endif
    log.report();

    // core alone, in traffic
    queue_seeds();
    repeat (40) @(posedge core_clk);
    queue_traffic(0, 12);
    wait_updates(3);
    repeat (4) @(posedge core_clk);
    log.start("core");
    traffic_note("core");
    core_reset(3);
    wait_ready();
    log.report();

    // slow alone, in traffic
    queue_seeds();
    repeat (40) @(posedge core_clk);
    queue_traffic(100, 12);
    wait_updates(updates_taken + 3);
    repeat (2) @(posedge slow_clk);
    log.start("slow");
    traffic_note("slow");
    slow_reset(3);
    wait_ready();
    log.report();

    log.finish();
    $finish;
  end

endmodule
