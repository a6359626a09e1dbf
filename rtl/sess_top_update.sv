module sess_top_update
  import sess_pkg::*;
  import sess_top_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset_n,
  input  logic                            scan_en,

  input  logic                            slow_hold,
  output logic                            core_request,
  output logic                            core_ack,
  output logic                            core_ready,

  input  logic                            update_valid,
  input  logic [135:0]                    update_data,
  output logic                            update_pop,
  input  logic                            response_full,
  output logic                            response_push,
  output logic [UPDATE_RESPONSE_BITS-1:0] response_word,

  input  logic [127:0]                    shard_seed,
  input  logic                            seeds_loaded,
  input  logic                            current_load_pending,
  input  logic                            seed_interlock,
  input  logic [7:0]                      part_ready,
  output logic                            table_nonempty,

  output logic [7:0]                      up_valid,
  output logic                            up_delete,
  output logic [3:0]                      up_tag,
  output logic [1:0]                      up_epoch,
  output logic [127:0]                    up_entry,
  input  logic [7:0]                      up_ready,

  input  logic [7:0]                      ur_valid,
  input  logic [7:0][3:0]                 ur_status,
  input  logic [7:0][3:0]                 ur_tag,
  input  logic [7:0][1:0]                 ur_epoch,
  output logic [7:0]                      ur_ready
);

  logic         slow_hold_seen;
  logic         hold;
  logic [1:0]   epoch;
  logic         epoch_in_use;

  logic         u1_valid;
  logic         u1_load;
  logic         u1_done;
  logic         u1_clk;
  logic [135:0] u1_data;
  logic [2:0]   u1_shard;
  logic         u1_hashed;
  logic [2:0]   hash_shard;
  logic [16:3]  unused_hash;
  logic         u1_insert;
  logic         u1_delete;
  logic         u1_bad;
  logic         dispatch;
  logic         answer;
  logic         dispatch_free;
  logic         dispatch_clk;

  logic         local_valid;
  logic [3:0]   local_tag;
  logic [3:0]   local_status;
  logic         local_grant;

  logic [7:0]   buffer_valid;
  logic [7:0]   buffer_grant;
  logic [7:0]   buffer_drop;
  logic [7:0]   buffer_take;
  logic [7:0][3:0] buffer_status;
  logic [7:0][3:0] buffer_tag;
  logic [7:0][1:0] buffer_epoch;
  logic [7:0]   update_take;
  logic [7:0]   busy;
  logic [7:0][1:0] busy_epoch;
  logic [7:0]   epoch_held;
  logic [8:0]   request;
  logic [8:0]   grant;
  logic [3:0]   last_grant;
  logic [3:0]   grant_index;

  // reset handshake, core side
  sync_bit #(.STAGES(2)) u_slow_hold_sync (
    .clk (core_clk),
    .d   (slow_hold),
    .q   (slow_hold_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_request <= 1'b1;
      epoch <= 2'd0;
    end else begin
      if (core_ack) begin
        core_request <= 1'b0;
      end
      if (slow_hold_seen & !core_ack & !core_request) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // core_ack echoes the slow hold and is not reset with the core, because a
  // reset that pulled it low let the slow side release in mid-handshake. It
  // stays high while a partition holds an update of the current epoch, so
  // the epoch never wraps onto a running update.
  always_ff @(posedge core_clk) begin
    core_ack <= slow_hold_seen | (core_ack & epoch_in_use);
  end

  assign hold = !core_reset_n | core_request | core_ack | slow_hold_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !hold & (&part_ready);
    end
  end

  // update register and its shard
  assign u1_load = !hold & update_valid & (!u1_valid | u1_done);
  assign update_pop = u1_load;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      u1_valid <= 1'b0;
    end else if (u1_load) begin
      u1_valid <= 1'b1;
    end else if (u1_done) begin
      u1_valid <= 1'b0;
    end
  end

  clock_gate u_u1_gate (
    .clk         (core_clk),
    .enable      (u1_load),
    .test_enable (scan_en),
    .gated_clk   (u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1_data <= update_data;
  end

  // The shard is hashed again every cycle an update waits, so a shard seed
  // load ahead of it is seen one cycle after the seed register changes.
  sess_toeplitz u_shard_hash (
    .key  (u1_data[127:16]),
    .seed (shard_seed),
    .hash ({unused_hash, hash_shard})
  );

  always_ff @(posedge core_clk) begin
    u1_shard <= hash_shard;
    u1_hashed <= !u1_load;
  end

  // dispatch or local answer
  assign u1_insert = u1_data[135:132] == UPD_INSERT;
  assign u1_delete = u1_data[135:132] == UPD_DELETE;
  assign u1_bad = !(u1_insert | u1_delete) | (u1_insert & (u1_data[15:0] == 16'd0));
  assign dispatch_free = !(|up_valid) | (|(up_valid & up_ready));
  assign dispatch = u1_valid & u1_hashed & !hold & !u1_bad & seeds_loaded & !current_load_pending & !seed_interlock & dispatch_free;
  assign answer = u1_valid & !hold & (!local_valid | local_grant)
                & (u1_bad | (!seeds_loaded & !current_load_pending & !seed_interlock));
  assign u1_done = dispatch | answer;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      up_valid <= 8'd0;
    end else if (dispatch) begin
      up_valid <= 8'd1 << u1_shard;
    end else begin
      up_valid <= up_valid & ~up_ready;
    end
  end

  clock_gate u_dispatch_gate (
    .clk         (core_clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    up_delete <= u1_delete;
    up_tag <= u1_data[131:128];
    up_epoch <= epoch;
    up_entry <= u1_data[127:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      table_nonempty <= 1'b0;
    end else if (dispatch) begin
      table_nonempty <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold) begin
      local_valid <= 1'b0;
    end else if (answer) begin
      local_valid <= 1'b1;
    end else if (local_grant) begin
      local_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer) begin
      local_tag <= u1_data[131:128];
      local_status <= u1_bad ? UST_BAD_REQUEST : UST_NO_SEED;
    end
  end

  // partition responses, one buffer each
  assign buffer_take = ur_valid & ur_ready;
  assign buffer_drop = buffer_valid & ({8{hold}} | {
    buffer_epoch[7] != epoch,
    buffer_epoch[6] != epoch,
    buffer_epoch[5] != epoch,
    buffer_epoch[4] != epoch,
    buffer_epoch[3] != epoch,
    buffer_epoch[2] != epoch,
    buffer_epoch[1] != epoch,
    buffer_epoch[0] != epoch
  });

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      buffer_valid <= 8'd0;
      ur_ready <= 8'd0;
    end else begin
      buffer_valid <= (buffer_valid & ~buffer_grant & ~buffer_drop) | buffer_take;
      ur_ready <= ~((buffer_valid & ~buffer_grant & ~buffer_drop) | buffer_take);
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_buffer
    always_ff @(posedge core_clk) begin
      if (buffer_take[p]) begin
        buffer_status[p] <= ur_status[p];
        buffer_tag[p] <= ur_tag[p];
        buffer_epoch[p] <= ur_epoch[p];
      end
    end
  end

  // updates in the partitions and their epochs
  assign update_take = up_valid & up_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy <= 8'd0;
    end else begin
      busy <= (busy & ~buffer_take) | update_take;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_busy
    always_ff @(posedge core_clk) begin
      if (update_take[p]) begin
        busy_epoch[p] <= up_epoch;
      end
    end

    assign epoch_held[p] = (busy[p] & (busy_epoch[p] == epoch)) | (buffer_valid[p] & (buffer_epoch[p] == epoch));
  end

  assign epoch_in_use = |epoch_held;

  // round robin towards the response queue
  assign request = {local_valid & !hold, buffer_valid & ~buffer_drop} & {9{!response_full}};

  always_comb begin
    grant = 9'd0;
    grant_index = last_grant;
    for (int step = 1; step <= 9; step++) begin
      logic [4:0] index;
      index = 5'(last_grant) + 5'(step);
      if (index >= 5'd9) begin
        index = index - 5'd9;
      end
      if (grant == 9'd0 && request[index[3:0]]) begin
        grant[index[3:0]] = 1'b1;
        grant_index = index[3:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      last_grant <= 4'd8;
    end else if (|grant) begin
      last_grant <= grant_index;
    end
  end

  assign buffer_grant = grant[7:0];
  assign local_grant = grant[8];
  assign response_push = |grant;

  always_comb begin
    if (local_grant) begin
      response_word = {local_tag, local_status, 3'd0};
    end else begin
      response_word = {buffer_tag[grant_index[2:0]], buffer_status[grant_index[2:0]], grant_index[2:0]};
    end
  end

endmodule
