module sess_top_slow
  import sess_pkg::*;
  import sess_top_pkg::*;
(
  input  logic                            slow_clk,
  input  logic                            slow_reset_n,
  input  logic                            scan_en,

  input  logic                            core_reset_n,
  input  logic                            core_request,
  input  logic                            core_ack,
  input  logic                            core_ready,
  output logic                            slow_hold,
  output logic                            pointer_reset,

  input  logic                            upd_valid,
  output logic                            upd_ready,
  output logic                            update_write,
  input  logic                            update_full_next,

  input  logic                            response_valid,
  input  logic [UPDATE_RESPONSE_BITS-1:0] response_word,
  output logic                            response_pop,
  output logic                            upd_rsp_valid,
  output logic [15:0]                     upd_rsp_data
);

  logic core_reset_seen_n;
  logic core_request_seen;
  logic core_ack_seen;
  logic core_ready_seen;
  logic releasing;
  logic pending;
  logic hold_next;
  logic releasing_next;
  logic pending_next;
  logic core_quiet;
  logic hold_wanted;
  logic response_clk;

  // core side state, two flops each
  sync_bit #(.STAGES(2)) u_core_reset_sync (
    .clk (slow_clk),
    .d   (core_reset_n),
    .q   (core_reset_seen_n)
  );

  sync_bit #(.STAGES(2)) u_core_request_sync (
    .clk (slow_clk),
    .d   (core_request),
    .q   (core_request_seen)
  );

  sync_bit #(.STAGES(2)) u_core_ack_sync (
    .clk (slow_clk),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  sync_bit #(.STAGES(2)) u_core_ready_sync (
    .clk (slow_clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // handshake: run, hold until the core acknowledges, release until the
  // acknowledge falls
  assign core_quiet = core_reset_seen_n & !core_request_seen;
  assign hold_wanted = pending | !core_quiet | !slow_reset_n;

  // A hold starts only while core_ack is seen low, so a late sample of the
  // last acknowledge never acknowledges it. The state has no reset, because
  // a forced hold would meet that sample, and a slow reset waits as pending.
  // The acknowledge is tested first so that an unknown sample in four-state
  // simulation takes the hold branch, which the slow reset always wants.
  always_comb begin
    hold_next = slow_hold;
    releasing_next = releasing;
    if (core_ack_seen) begin
      if (slow_hold & slow_reset_n) begin
        hold_next = 1'b0;
        releasing_next = 1'b1;
      end
    end else if (slow_hold | hold_wanted) begin
      hold_next = 1'b1;
      releasing_next = 1'b0;
    end else begin
      hold_next = 1'b0;
      releasing_next = 1'b0;
    end
  end

  assign pending_next = !hold_next & (pending | !slow_reset_n);

  always_ff @(posedge slow_clk) begin
    slow_hold <= hold_next;
    releasing <= releasing_next;
    pending <= pending_next;
  end

  // Pointers are cleared only while the core side is known to be held, so
  // neither side ever samples a pointer that jumps by more than one step.
  assign pointer_reset = slow_hold & core_ack_seen;

  // update port
  always_ff @(posedge slow_clk) begin
    upd_ready <= slow_reset_n & !hold_next & !releasing_next & !pending_next & core_quiet & core_ready_seen & !update_full_next;
  end

  // no transfer at an edge where the slow reset is asserted
  assign update_write = upd_valid & upd_ready & slow_reset_n;

  // responses
  assign response_pop = response_valid & !slow_hold & !releasing & !pending & core_quiet;

  always_ff @(posedge slow_clk) begin
    if (!slow_reset_n) begin
      upd_rsp_valid <= 1'b0;
    end else begin
      upd_rsp_valid <= response_pop;
    end
  end

  clock_gate u_response_gate (
    .clk         (slow_clk),
    .enable      (response_pop),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    upd_rsp_data <= {response_word[10:7], response_word[6:3], 5'd0, response_word[2:0]};
  end

endmodule
