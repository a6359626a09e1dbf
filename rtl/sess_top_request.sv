module sess_top_request
  import sess_pkg::*;
  import sess_top_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [135:0] req_data,

  input  logic [7:0]   part_ready,
  input  logic [7:0]   walk_done,
  input  logic [7:0]   mover_fail,
  input  logic [7:0]   reserve_used,

  input  logic [7:0]   credit_available,
  input  logic         order_space,
  input  logic         local_space,
  input  logic         current_load_done,
  input  logic         rekey_start_done,

  input  logic         table_nonempty,
  output logic [127:0] shard_seed,
  output logic         seeds_loaded,
  output logic         current_load_pending,
  output logic         seed_interlock,

  output logic [7:0]   issue_valid,
  output logic [2:0]   issue_op,
  output logic         issue_dual,
  output logic [31:0]  issue_index,
  output logic [127:0] issue_data,
  output logic         order_push,
  output logic [4:0]   order_entry,
  output logic         local_push,
  output logic [31:0]  local_word
);

  localparam int KIND_LOOKUP = 0;
  localparam int KIND_SEED = 1;
  localparam int KIND_SHARD = 2;
  localparam int KIND_REKEY = 3;
  localparam int KIND_PART_STATUS = 4;
  localparam int KIND_BLOCK_STATUS = 5;
  localparam int KIND_BAD = 6;

  logic         accept;
  logic         skid_push;
  logic         skid_pop;
  logic [135:0] skid_head;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;

  logic         s0_valid;
  logic         s0_load;
  logic         s0_fill;
  logic         s0_clk;
  logic [135:0] s0_data;
  logic [6:0]   s0_kind;
  logic [2:0]   s0_shard;
  logic [15:0]  s0_hash0;
  logic [15:0]  s0_hash1;
  logic [16:3]  unused_shard_hash;
  logic [1:0]   unused_slot_hash;

  logic         s1_valid;
  logic         s1_load;
  logic         seed_gap;
  logic         s1_take;
  logic         s1_clk;
  logic [6:0]   s1_kind;
  logic [2:0]   s1_partition;
  logic [127:0] s1_payload;
  logic [2:0]   s1_shard;
  logic [15:0]  s1_hash0;
  logic [15:0]  s1_hash1;

  logic [127:0] slot_seed [2];
  logic         shard_loaded;
  logic         current_loaded;
  logic         next_loaded;
  logic         rekey_running;
  logic         rekey_started;
  logic         current_slot;
  logic [5:0]   pending_loads;
  logic         interlock_held;

  logic         flip_wanted;
  logic         flip_now;
  logic         broadcast_ok;
  logic         local_ok;
  logic         part_ok;
  logic [2:0]   target_index;
  logic [7:0]   target;
  logic         write_slot;
  logic         index_slot;
  logic [15:0]  primary;
  logic [15:0]  secondary;
  logic         s1_part;
  logic         s1_broadcast;
  logic         s1_local;
  logic         s1_ready;
  logic [3:0]   refuse_reason;
  logic [1:0]   done_kind;
  logic [27:0]  block_status;
  logic         seed_accept;
  logic         shard_accept;
  logic         rekey_accept;

  // skid buffer
  assign accept = req_valid & req_ready;
  assign s0_load = !s0_valid | s1_load;
  assign skid_pop = s0_load & (skid_count != 2'd0);
  assign skid_push = accept & ((skid_count != 2'd0) | !s0_load);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  sess_top_queue #(
    .WIDTH (136),
    .DEPTH (2)
  ) u_skid (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .push      (skid_push),
    .push_data (req_data),
    .pop       (skid_pop),
    .head      (skid_head),
    .count     (skid_count)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (&part_ready) & (skid_count_next != 2'd2);
    end
  end

  // input register
  assign s0_fill = (skid_count != 2'd0) | accept;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s0_valid <= 1'b0;
    end else if (s0_load) begin
      s0_valid <= s0_fill;
    end
  end

  clock_gate u_s0_gate (
    .clk         (core_clk),
    .enable      (s0_load & s0_fill),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_data <= (skid_count != 2'd0) ? skid_head : req_data;
  end

  // request kind
  always_comb begin
    s0_kind = '0;
    unique case (s0_data[135:132])
      OP_LOOKUP: s0_kind[KIND_LOOKUP] = 1'b1;
      OP_SEED_LOAD: begin
        s0_kind[KIND_SEED] = s0_data[131:128] == SEED_LOOKUP;
        s0_kind[KIND_SHARD] = s0_data[131:128] == SEED_SHARD;
        s0_kind[KIND_BAD] = s0_data[131:129] != 3'd0;
      end
      OP_REKEY_START: s0_kind[KIND_REKEY] = 1'b1;
      OP_STATUS_READ: begin
        s0_kind[KIND_PART_STATUS] = !s0_data[131];
        s0_kind[KIND_BLOCK_STATUS] = s0_data[131:128] == STATUS_BLOCK;
        s0_kind[KIND_BAD] = s0_data[131] & (s0_data[130:128] != 3'd0);
      end
      default: s0_kind[KIND_BAD] = 1'b1;
    endcase
  end

  // hash stage, all three seeds
  sess_toeplitz u_shard_hash (
    .key  (s0_data[111:0]),
    .seed (shard_seed),
    .hash ({unused_shard_hash, s0_shard})
  );

  sess_toeplitz u_slot0_hash (
    .key  (s0_data[111:0]),
    .seed (slot_seed[0]),
    .hash ({unused_slot_hash[0], s0_hash0})
  );

  sess_toeplitz u_slot1_hash (
    .key  (s0_data[111:0]),
    .seed (slot_seed[1]),
    .hash ({unused_slot_hash[1], s0_hash1})
  );

  // A shard or current-slot seed load leaves S1 empty behind it, so the next
  // request is hashed with the seed it has just written. A next-slot load
  // needs no gap, because no lookup reads that slot before a rekey start.
  assign seed_gap = s1_kind[KIND_SHARD] | (s1_kind[KIND_SEED] & !table_nonempty);
  assign s1_load = s0_valid & (!s1_valid | (s1_take & !seed_gap));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s1_take) begin
      s1_valid <= 1'b0;
    end
  end

  clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= s0_kind;
    s1_partition <= s0_data[130:128];
    s1_payload <= s0_data[127:0];
    s1_shard <= s0_shard;
    s1_hash0 <= s0_hash0;
    s1_hash1 <= s0_hash1;
  end

  // issue checks
  assign flip_wanted = rekey_running & rekey_started & (&walk_done);
  assign broadcast_ok = (&credit_available) & order_space;
  assign local_ok = order_space & local_space;
  assign target_index = s1_kind[KIND_LOOKUP] ? s1_shard : s1_partition;
  assign target = 8'd1 << target_index;
  assign part_ok = (|(target & credit_available)) & order_space;

  assign block_status = {
    4'd0,
    walk_done,
    mover_fail,
    1'b0,
    |reserve_used,
    table_nonempty,
    rekey_running,
    current_slot,
    next_loaded,
    current_loaded,
    shard_loaded
  };

  always_comb begin
    s1_part = 1'b0;
    s1_broadcast = 1'b0;
    s1_local = 1'b0;
    refuse_reason = 4'd0;
    done_kind = DONE_REKEY;
    local_word = {RSP_DONE, 26'd0, DONE_SHARD_SEED};
    if (s1_kind[KIND_LOOKUP] | s1_kind[KIND_PART_STATUS]) begin
      s1_part = 1'b1;
    end else if (s1_kind[KIND_SEED]) begin
      if (rekey_running) begin
        refuse_reason = REFUSE_SEED_IN_REKEY;
      end else begin
        s1_broadcast = 1'b1;
        done_kind = table_nonempty ? DONE_NEXT_SEED : DONE_CURRENT_SEED;
      end
    end else if (s1_kind[KIND_SHARD]) begin
      s1_local = 1'b1;
      if (table_nonempty) begin
        refuse_reason = REFUSE_TABLE_NOT_EMPTY;
      end
    end else if (s1_kind[KIND_REKEY]) begin
      if (rekey_running) begin
        refuse_reason = REFUSE_REKEY_ACTIVE;
      end else if (!next_loaded) begin
        refuse_reason = REFUSE_NO_NEXT_SEED;
      end else if (|reserve_used) begin
        refuse_reason = REFUSE_RESERVE_IN_USE;
      end else begin
        s1_broadcast = 1'b1;
      end
    end else if (s1_kind[KIND_BLOCK_STATUS]) begin
      s1_local = 1'b1;
      local_word = {RSP_STATUS, block_status};
    end else begin
      refuse_reason = REFUSE_BAD_REQUEST;
    end
    if (refuse_reason != 4'd0) begin
      s1_local = 1'b1;
      local_word = {RSP_REFUSED, 24'd0, refuse_reason};
    end
  end

  assign s1_ready = s1_part ? part_ok : (s1_broadcast ? broadcast_ok : local_ok);
  // The flip goes in the first cycle with a credit from every partition, and
  // requests keep issuing while it waits, so it costs the stream one cycle.
  assign flip_now = flip_wanted & broadcast_ok;
  assign s1_take = s1_valid & !flip_now & s1_ready;

  // The slot indices are chosen here, not at hash time, because a rekey
  // start, a seed load or the flip issued one cycle earlier moves them.
  assign write_slot = current_slot ^ table_nonempty;
  assign primary = current_slot ? s1_hash1 : s1_hash0;
  assign secondary = current_slot ? s1_hash0 : s1_hash1;
  assign index_slot = (s1_kind[KIND_SEED] & !flip_now) ? write_slot : !current_slot;

  always_comb begin
    issue_valid = 8'd0;
    if (flip_now | (s1_take & s1_broadcast)) begin
      issue_valid = 8'hff;
    end else if (s1_take & s1_part) begin
      issue_valid = target;
    end
  end

  always_comb begin
    if (flip_now) begin
      issue_op = LB_FLIP;
    end else if (s1_kind[KIND_LOOKUP]) begin
      issue_op = LB_LOOKUP;
    end else if (s1_kind[KIND_PART_STATUS]) begin
      issue_op = LB_STATUS;
    end else if (s1_kind[KIND_SEED]) begin
      issue_op = LB_SEED;
    end else begin
      issue_op = LB_REKEY;
    end
  end

  assign issue_dual = rekey_running & s1_kind[KIND_LOOKUP];
  assign issue_index = (s1_kind[KIND_LOOKUP] & !flip_now) ? {secondary, primary} : {31'd0, index_slot};
  assign issue_data = s1_payload;

  // order of responses
  assign order_push = flip_now | s1_take;
  assign local_push = s1_take & s1_local;

  always_comb begin
    if (flip_now) begin
      order_entry = {ORDER_FLIP, 3'd0};
    end else if (s1_part) begin
      order_entry = {ORDER_PART, target_index};
    end else if (s1_broadcast) begin
      order_entry = {ORDER_BROADCAST, 1'b0, done_kind};
    end else begin
      order_entry = {ORDER_LOCAL, 3'd0};
    end
  end

  // seeds and rekey state
  assign seed_accept = s1_take & s1_kind[KIND_SEED] & s1_broadcast;
  assign shard_accept = s1_take & s1_kind[KIND_SHARD] & !table_nonempty;
  assign rekey_accept = s1_take & s1_kind[KIND_REKEY] & s1_broadcast;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic         slot_clk;
    logic         slot_load;
    logic [127:0] slot_value;

    assign slot_load = seed_accept & (write_slot == 1'(slot));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (slot_load | !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!core_reset_n) begin
        slot_value <= '0;
      end else begin
        slot_value <= s1_payload;
      end
    end

    assign slot_seed[slot] = slot_value;
  end

  logic shard_clk;

  clock_gate u_shard_gate (
    .clk         (core_clk),
    .enable      (shard_accept | !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (shard_clk)
  );

  always_ff @(posedge shard_clk) begin
    if (!core_reset_n) begin
      shard_seed <= '0;
    end else begin
      shard_seed <= s1_payload;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      shard_loaded <= 1'b0;
      current_loaded <= 1'b0;
      next_loaded <= 1'b0;
      rekey_running <= 1'b0;
      rekey_started <= 1'b0;
      current_slot <= 1'b0;
      pending_loads <= '0;
      interlock_held <= 1'b0;
    end else begin
      if (shard_accept) begin
        shard_loaded <= 1'b1;
      end
      if (seed_accept & !table_nonempty) begin
        current_loaded <= 1'b1;
      end
      if (seed_accept & table_nonempty) begin
        next_loaded <= 1'b1;
      end else if (flip_now) begin
        next_loaded <= 1'b0;
      end
      if (rekey_accept) begin
        rekey_running <= 1'b1;
      end else if (flip_now) begin
        rekey_running <= 1'b0;
      end
      if (rekey_accept | flip_now) begin
        rekey_started <= 1'b0;
      end else if (rekey_start_done) begin
        rekey_started <= 1'b1;
      end
      if (flip_now) begin
        current_slot <= !current_slot;
      end
      pending_loads <= pending_loads + 6'(seed_accept & !table_nonempty) - 6'(current_load_done);
      interlock_held <= s1_valid & (s1_kind[KIND_SEED] | s1_kind[KIND_SHARD]);
    end
  end

  // update path view of the seeds
  assign seeds_loaded = shard_loaded & current_loaded;
  assign current_load_pending = pending_loads != 6'd0;
  assign seed_interlock = interlock_held | (s1_valid & (s1_kind[KIND_SEED] | s1_kind[KIND_SHARD]));

endmodule
