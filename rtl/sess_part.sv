module sess_part
  import sess_pkg::*;
#(
  parameter int STASH_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lk_valid,
  input  logic [2:0]   lk_op,
  input  logic         lk_dual,
  input  logic [31:0]  lk_index,
  input  logic [127:0] lk_data,
  output logic         rs_valid,
  output logic [31:0]  rs_data,
  input  logic         up_valid,
  output logic         up_ready,
  input  logic         up_delete,
  input  logic [3:0]   up_tag,
  input  logic [1:0]   up_epoch,
  input  logic [127:0] up_entry,
  output logic         ur_valid,
  input  logic         ur_ready,
  output logic [3:0]   ur_status,
  output logic [3:0]   ur_tag,
  output logic [1:0]   ur_epoch,
  output logic         st_ready,
  output logic         st_walk_done,
  output logic         st_mover_fail,
  output logic         st_reserve_used,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         head_valid;
  logic [2:0]   head_op;
  logic         head_dual;
  logic [31:0]  head_index;
  logic [127:0] head_data;
  logic         pop;

  logic         eng_req;
  logic         eng_gnt;
  logic         eng_write;
  logic [7:0]   eng_index0;
  logic [7:0]   eng_index1;
  logic         eng_write_table;
  logic [1:0]   eng_write_way;
  logic [127:0] eng_write_entry;
  logic [1:0]   eng_read_way0;
  logic [1:0]   eng_read_way1;
  logic [111:0] eng_key;
  logic         eng_result_valid;
  logic [7:0]   eng_result_empty;
  logic [7:0]   eng_result_match;
  logic [127:0] eng_result_entry0;
  logic [127:0] eng_result_entry1;

  logic [STASH_DEPTH-1:0]     stash_valid;
  logic [STASH_DEPTH*128-1:0] stash_entries;
  logic [11:0]  entry_count;
  logic [4:0]   stash_count;
  logic [7:0]   cursor;
  logic         walk_done;
  logic         mover_fail;
  logic         reserve_used;

  logic         current_slot;
  logic         rekey_active;
  logic         rekey_start;
  logic         flip;
  logic [127:0] seed_slot0;
  logic [127:0] seed_slot1;
  logic [127:0] seed_place;
  logic [127:0] seed_old;

  logic         clearing;
  logic [7:0]   clear_row;
  logic [3:0]   wait_count;
  logic         force_engine;
  logic         head_lookup;
  logic         dual_blocked;
  logic         lookup_grant;
  logic         control_issue;
  logic         engine_read;
  logic         read_cycle;
  logic         second_pending;
  logic [15:0]  second_index;
  logic [7:0]   address0;
  logic [7:0]   address1;
  logic [7:0]   write_select;
  logic [7:0]   way_ce;
  logic [7:0]   way_we;
  logic [127:0] write_data;

  logic         b_read;
  logic         b_engine;
  logic         b_lookup;
  logic         b_result;
  logic         b_status;
  logic [1:0]   b_way0;
  logic [1:0]   b_way1;
  logic [111:0] b_key;

  logic         c_engine;
  logic         c_lookup;
  logic         c_result;
  logic         c_status;
  logic [1:0]   c_way0;
  logic [1:0]   c_way1;
  logic [111:0] key_t0;
  logic [111:0] key_t1;
  logic [111:0] key_stash;

  logic [7:0]   way_match;
  logic [7:0]   way_empty;
  logic [127:0] way_entry [8];
  logic [8*16-1:0] way_handle;
  logic         hit;
  logic [15:0]  handle;
  logic         first_hit;
  logic [15:0]  first_handle;
  logic [27:0]  status_word;

  // lookup queue
  sess_part_queue #(
    .DEPTH (12)
  ) u_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lk_valid   (lk_valid),
    .lk_op      (lk_op),
    .lk_dual    (lk_dual),
    .lk_index   (lk_index),
    .lk_data    (lk_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_dual  (head_dual),
    .head_index (head_index),
    .head_data  (head_data)
  );

  // table clear after reset
  assign clearing = !st_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_row <= 8'h00;
      st_ready <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'h01;
      if (clear_row == 8'hff) begin
        st_ready <= 1'b1;
      end
    end
  end

  // slot arbiter
  // A dual lookup holds two slots in a row, so it does not start when the
  // engine would be owed the second one.
  assign force_engine = wait_count[3] && eng_req;
  assign head_lookup = head_valid && head_op == LB_LOOKUP;
  assign dual_blocked = head_dual && eng_req && wait_count == 4'd7;
  assign lookup_grant = st_ready && !second_pending && !force_engine && head_lookup && !dual_blocked;
  assign control_issue = st_ready && !second_pending && head_valid && head_op != LB_LOOKUP;
  assign eng_gnt = st_ready && !second_pending && eng_req && !lookup_grant;
  assign engine_read = eng_gnt && !eng_write;
  assign read_cycle = second_pending || lookup_grant || engine_read;
  assign pop = lookup_grant || control_issue;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_count <= 4'd0;
    end else if (eng_gnt) begin
      wait_count <= 4'd0;
    end else if (!wait_count[3]) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // second read of a dual lookup
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= lookup_grant && head_dual;
    end
  end

  logic second_clk;

  clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (lookup_grant && head_dual),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_index <= head_index[31:16];
  end

  // macro address and enables
  always_comb begin
    if (clearing) begin
      address0 = clear_row;
      address1 = clear_row;
    end else if (second_pending) begin
      address0 = second_index[7:0];
      address1 = second_index[15:8];
    end else if (lookup_grant) begin
      address0 = head_index[7:0];
      address1 = head_index[15:8];
    end else begin
      address0 = eng_index0;
      address1 = eng_write ? eng_index0 : eng_index1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_enable
    assign write_select[k] = eng_gnt && eng_write && eng_write_table == 1'(k / 4) && eng_write_way == 2'(k % 4);
    assign way_ce[k] = clearing || read_cycle || write_select[k];
    assign way_we[k] = clearing || write_select[k];
  end

  assign write_data = st_ready ? eng_write_entry : 128'h0;

  // way channels
  sess_part_way u_t0_w0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[0]),
    .we      (way_we[0]),
    .addr    (address0),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t0),
    .match   (way_match[0]),
    .empty   (way_empty[0]),
    .entry   (way_entry[0])
  );

  sess_part_way u_t0_w1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[1]),
    .we      (way_we[1]),
    .addr    (address0),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t0),
    .match   (way_match[1]),
    .empty   (way_empty[1]),
    .entry   (way_entry[1])
  );

  sess_part_way u_t0_w2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[2]),
    .we      (way_we[2]),
    .addr    (address0),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t0),
    .match   (way_match[2]),
    .empty   (way_empty[2]),
    .entry   (way_entry[2])
  );

  sess_part_way u_t0_w3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[3]),
    .we      (way_we[3]),
    .addr    (address0),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t0),
    .match   (way_match[3]),
    .empty   (way_empty[3]),
    .entry   (way_entry[3])
  );

  sess_part_way u_t1_w0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[4]),
    .we      (way_we[4]),
    .addr    (address1),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t1),
    .match   (way_match[4]),
    .empty   (way_empty[4]),
    .entry   (way_entry[4])
  );

  sess_part_way u_t1_w1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[5]),
    .we      (way_we[5]),
    .addr    (address1),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t1),
    .match   (way_match[5]),
    .empty   (way_empty[5]),
    .entry   (way_entry[5])
  );

  sess_part_way u_t1_w2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[6]),
    .we      (way_we[6]),
    .addr    (address1),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t1),
    .match   (way_match[6]),
    .empty   (way_empty[6]),
    .entry   (way_entry[6])
  );

  sess_part_way u_t1_w3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (way_ce[7]),
    .we      (way_we[7]),
    .addr    (address1),
    .wdata   (write_data),
    .capture (b_read),
    .key     (key_t1),
    .match   (way_match[7]),
    .empty   (way_empty[7]),
    .entry   (way_entry[7])
  );

  // read stage, macros sample the address
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      b_read <= 1'b0;
      b_engine <= 1'b0;
      b_lookup <= 1'b0;
      b_result <= 1'b0;
      b_status <= 1'b0;
    end else begin
      b_read <= read_cycle;
      b_engine <= engine_read;
      b_lookup <= second_pending || lookup_grant;
      b_result <= second_pending || (lookup_grant && !head_dual) || control_issue;
      b_status <= control_issue && head_op == LB_STATUS;
    end
  end

  always_ff @(posedge core_clk) begin
    b_way0 <= eng_read_way0;
    b_way1 <= eng_read_way1;
  end

  // The second read of a dual lookup reuses the key already held here.
  logic b_key_clk;

  clock_gate u_b_key_gate (
    .clk         (core_clk),
    .enable      (lookup_grant || engine_read),
    .test_enable (scan_en),
    .gated_clk   (b_key_clk)
  );

  always_ff @(posedge b_key_clk) begin
    b_key <= lookup_grant ? head_data[111:0] : eng_key;
  end

  // capture stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c_engine <= 1'b0;
      c_lookup <= 1'b0;
      c_result <= 1'b0;
      c_status <= 1'b0;
    end else begin
      c_engine <= b_engine;
      c_lookup <= b_lookup;
      c_result <= b_result;
      c_status <= b_status;
    end
  end

  always_ff @(posedge core_clk) begin
    c_way0 <= b_way0;
    c_way1 <= b_way1;
  end

  // key copies beside each macro row and the stash
  logic key_t0_clk;
  logic key_t1_clk;
  logic key_stash_clk;

  clock_gate u_key_t0_gate (
    .clk         (core_clk),
    .enable      (b_read),
    .test_enable (scan_en),
    .gated_clk   (key_t0_clk)
  );

  clock_gate u_key_t1_gate (
    .clk         (core_clk),
    .enable      (b_read),
    .test_enable (scan_en),
    .gated_clk   (key_t1_clk)
  );

  clock_gate u_key_stash_gate (
    .clk         (core_clk),
    .enable      (b_read),
    .test_enable (scan_en),
    .gated_clk   (key_stash_clk)
  );

  always_ff @(posedge key_t0_clk) begin
    key_t0 <= b_key;
  end

  always_ff @(posedge key_t1_clk) begin
    key_t1 <= b_key;
  end

  always_ff @(posedge key_stash_clk) begin
    key_stash <= b_key;
  end

  // hit select
  for (genvar w = 0; w < 8; w++) begin : g_handle
    assign way_handle[16*w +: 16] = way_entry[w][15:0];
  end

  sess_part_hit #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_hit (
    .key           (key_stash),
    .way_match     (way_match),
    .way_handle    (way_handle),
    .stash_check   (c_lookup && c_result),
    .stash_valid   (stash_valid),
    .stash_entries (stash_entries),
    .prior_hit     (first_hit),
    .prior_handle  (first_handle),
    .hit           (hit),
    .handle        (handle)
  );

  // first read of a dual lookup
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_hit <= 1'b0;
    end else begin
      first_hit <= c_lookup && !c_result && hit;
    end
  end

  logic first_clk;

  clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (c_lookup && !c_result),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_handle <= handle;
  end

  // result word
  assign status_word = {mover_fail, reserve_used, walk_done, cursor, stash_count, entry_count};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= c_result;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (c_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (c_lookup) begin
      rs_data <= {hit ? RSP_HIT : RSP_MISS, 12'h000, handle};
    end else if (c_status) begin
      rs_data <= {RSP_STATUS, status_word};
    end else begin
      rs_data <= {RSP_DONE, 28'h0000000};
    end
  end

  // way read-out for the engine
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eng_result_valid <= 1'b0;
    end else begin
      eng_result_valid <= c_engine;
    end
  end

  logic readout_clk;

  clock_gate u_readout_gate (
    .clk         (core_clk),
    .enable      (c_engine),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    eng_result_empty <= way_empty;
    eng_result_match <= way_match;
    eng_result_entry0 <= way_entry[{1'b0, c_way0}];
    eng_result_entry1 <= way_entry[{1'b1, c_way1}];
  end

  // seeds and rekey state
  logic seed_write;
  logic seed0_clk;
  logic seed1_clk;

  assign seed_write = control_issue && head_op == LB_SEED;

  clock_gate u_seed0_gate (
    .clk         (core_clk),
    .enable      (seed_write && !head_index[0]),
    .test_enable (scan_en),
    .gated_clk   (seed0_clk)
  );

  clock_gate u_seed1_gate (
    .clk         (core_clk),
    .enable      (seed_write && head_index[0]),
    .test_enable (scan_en),
    .gated_clk   (seed1_clk)
  );

  always_ff @(posedge seed0_clk) begin
    seed_slot0 <= head_data;
  end

  always_ff @(posedge seed1_clk) begin
    seed_slot1 <= head_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      current_slot <= 1'b0;
      rekey_active <= 1'b0;
      rekey_start <= 1'b0;
      flip <= 1'b0;
    end else begin
      rekey_start <= control_issue && head_op == LB_REKEY;
      flip <= control_issue && head_op == LB_FLIP;
      if (control_issue && head_op == LB_REKEY) begin
        rekey_active <= 1'b1;
      end
      if (control_issue && head_op == LB_FLIP) begin
        rekey_active <= 1'b0;
        current_slot <= !current_slot;
      end
    end
  end

  assign seed_old = current_slot ? seed_slot1 : seed_slot0;
  assign seed_place = (current_slot ^ rekey_active) ? seed_slot1 : seed_slot0;

  // update engine
  sess_part_engine #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .up_valid          (up_valid),
    .up_ready          (up_ready),
    .up_delete         (up_delete),
    .up_tag            (up_tag),
    .up_epoch          (up_epoch),
    .up_entry          (up_entry),
    .ur_valid          (ur_valid),
    .ur_ready          (ur_ready),
    .ur_status         (ur_status),
    .ur_tag            (ur_tag),
    .ur_epoch          (ur_epoch),
    .table_ready       (st_ready),
    .rekey_active      (rekey_active),
    .seed_place        (seed_place),
    .seed_old          (seed_old),
    .rekey_start       (rekey_start),
    .flip              (flip),
    .eng_req           (eng_req),
    .eng_gnt           (eng_gnt),
    .eng_write         (eng_write),
    .eng_index0        (eng_index0),
    .eng_index1        (eng_index1),
    .eng_write_table   (eng_write_table),
    .eng_write_way     (eng_write_way),
    .eng_write_entry   (eng_write_entry),
    .eng_read_way0     (eng_read_way0),
    .eng_read_way1     (eng_read_way1),
    .eng_key           (eng_key),
    .eng_result_valid  (eng_result_valid),
    .eng_result_empty  (eng_result_empty),
    .eng_result_match  (eng_result_match),
    .eng_result_entry0 (eng_result_entry0),
    .eng_result_entry1 (eng_result_entry1),
    .stash_valid       (stash_valid),
    .stash_entries     (stash_entries),
    .entry_count       (entry_count),
    .stash_count       (stash_count),
    .cursor            (cursor),
    .walk_done         (walk_done),
    .mover_fail        (mover_fail),
    .reserve_used      (reserve_used)
  );

  // status to the top
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_walk_done <= 1'b0;
      st_mover_fail <= 1'b0;
      st_reserve_used <= 1'b0;
    end else begin
      st_walk_done <= walk_done;
      st_mover_fail <= mover_fail;
      st_reserve_used <= reserve_used;
    end
  end

  // chains are stitched in the flow
  assign scan_out = 2'b00;

endmodule
