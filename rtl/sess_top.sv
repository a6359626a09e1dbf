module sess_top
  import sess_pkg::*;
  import sess_top_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         slow_clk,
  input  logic         slow_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [135:0] req_data,
  output logic         rsp_valid,
  output logic [31:0]  rsp_data,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [135:0] upd_data,
  output logic         upd_rsp_valid,
  output logic [15:0]  upd_rsp_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic                 core_reset_n;
  logic                 slow_reset_n;

  logic [7:0]           issue_valid;
  logic [2:0]           issue_op;
  logic                 issue_dual;
  logic [31:0]          issue_index;
  logic [127:0]         issue_data;
  logic                 order_push;
  logic [4:0]           order_entry;
  logic                 local_push;
  logic [31:0]          local_word;
  logic [7:0]           credit_available;
  logic                 order_space;
  logic                 local_space;
  logic                 current_load_done;
  logic                 rekey_start_done;

  logic [127:0]         shard_seed;
  logic                 seeds_loaded;
  logic                 current_load_pending;
  logic                 seed_interlock;
  logic                 table_nonempty;

  logic [3:0]           part_reset_n;
  logic [7:0]           lk_valid;
  logic [3:0][2:0]      lk_op;
  logic [3:0]           lk_dual;
  logic [3:0][31:0]     lk_index;
  logic [3:0][127:0]    lk_data;
  logic [7:0]           rs_valid;
  logic [7:0][31:0]     rs_data;
  logic [7:0]           result_valid;
  logic [7:0][31:0]     result_data;
  logic [7:0]           st_ready;
  logic [7:0]           st_walk_done;
  logic [7:0]           st_mover_fail;
  logic [7:0]           st_reserve_used;
  logic [7:0]           part_ready;
  logic [7:0]           walk_done;
  logic [7:0]           mover_fail;
  logic [7:0]           reserve_used;

  logic [7:0]           up_valid;
  logic [7:0]           up_ready;
  logic                 up_delete;
  logic [3:0]           up_tag;
  logic [1:0]           up_epoch;
  logic [127:0]         up_entry;
  logic [7:0]           ur_valid;
  logic [7:0]           ur_ready;
  logic [7:0][3:0]      ur_status;
  logic [7:0][3:0]      ur_tag;
  logic [7:0][1:0]      ur_epoch;

  logic                 slow_hold;
  logic                 slow_pointer_reset;
  logic                 core_request;
  logic                 core_ack;
  logic                 core_ready;
  logic                 update_write;
  logic                 update_full_next;
  logic                 update_valid;
  logic [135:0]         update_data;
  logic                 update_pop;
  logic                 response_push;
  logic [UPDATE_RESPONSE_BITS-1:0] response_word;
  logic                 response_full;
  logic                 response_valid;
  logic [UPDATE_RESPONSE_BITS-1:0] response_data;
  logic                 response_pop;
  logic [1:0]           unused_full;
  logic [1:0]           unused_scan_in;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_slow_reset (
    .clk       (slow_clk),
    .rst_in_n  (slow_rst_n),
    .test_mode (test_mode),
    .rst_out_n (slow_reset_n)
  );

  // request, hash and issue
  sess_top_request u_request (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .part_ready           (part_ready),
    .walk_done            (walk_done),
    .mover_fail           (mover_fail),
    .reserve_used         (reserve_used),
    .credit_available     (credit_available),
    .order_space          (order_space),
    .local_space          (local_space),
    .current_load_done    (current_load_done),
    .rekey_start_done     (rekey_start_done),
    .table_nonempty       (table_nonempty),
    .shard_seed           (shard_seed),
    .seeds_loaded         (seeds_loaded),
    .current_load_pending (current_load_pending),
    .seed_interlock       (seed_interlock),
    .issue_valid          (issue_valid),
    .issue_op             (issue_op),
    .issue_dual           (issue_dual),
    .issue_index          (issue_index),
    .issue_data           (issue_data),
    .order_push           (order_push),
    .order_entry          (order_entry),
    .local_push           (local_push),
    .local_word           (local_word)
  );

  // column banks, partition c north and c+4 south
  for (genvar c = 0; c < 4; c++) begin : gen_column
    sess_top_bank u_bank (
      .core_clk           (core_clk),
      .core_reset_n       (core_reset_n),
      .scan_en            (scan_en),
      .part_reset_n       (part_reset_n[c]),
      .issue_north        (issue_valid[c]),
      .issue_south        (issue_valid[c+4]),
      .issue_op           (issue_op),
      .issue_dual         (issue_dual),
      .issue_index        (issue_index),
      .issue_data         (issue_data),
      .lk_valid_north     (lk_valid[c]),
      .lk_valid_south     (lk_valid[c+4]),
      .lk_op              (lk_op[c]),
      .lk_dual            (lk_dual[c]),
      .lk_index           (lk_index[c]),
      .lk_data            (lk_data[c]),
      .rs_valid_north     (rs_valid[c]),
      .rs_data_north      (rs_data[c]),
      .rs_valid_south     (rs_valid[c+4]),
      .rs_data_south      (rs_data[c+4]),
      .result_valid_north (result_valid[c]),
      .result_data_north  (result_data[c]),
      .result_valid_south (result_valid[c+4]),
      .result_data_south  (result_data[c+4]),
      .status_north       ({st_ready[c], st_walk_done[c], st_mover_fail[c], st_reserve_used[c]}),
      .status_south       ({st_ready[c+4], st_walk_done[c+4], st_mover_fail[c+4], st_reserve_used[c+4]}),
      .part_status_north  ({part_ready[c], walk_done[c], mover_fail[c], reserve_used[c]}),
      .part_status_south  ({part_ready[c+4], walk_done[c+4], mover_fail[c+4], reserve_used[c+4]})
    );
  end

  // merge and response
  sess_top_merge u_merge (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .issue_valid       (issue_valid),
    .order_push        (order_push),
    .order_entry       (order_entry),
    .local_push        (local_push),
    .local_word        (local_word),
    .credit_available  (credit_available),
    .order_space       (order_space),
    .local_space       (local_space),
    .current_load_done (current_load_done),
    .rekey_start_done  (rekey_start_done),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

  // update path, slow side
  sess_top_slow u_slow (
    .slow_clk         (slow_clk),
    .slow_reset_n     (slow_reset_n),
    .scan_en          (scan_en),
    .core_reset_n     (core_reset_n),
    .core_request     (core_request),
    .core_ack         (core_ack),
    .core_ready       (core_ready),
    .slow_hold        (slow_hold),
    .pointer_reset    (slow_pointer_reset),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .update_write     (update_write),
    .update_full_next (update_full_next),
    .response_valid   (response_valid),
    .response_word    (response_data),
    .response_pop     (response_pop),
    .upd_rsp_valid    (upd_rsp_valid),
    .upd_rsp_data     (upd_rsp_data)
  );

  async_fifo #(
    .WIDTH (136),
    .DEPTH (4)
  ) u_update_fifo (
    .scan_en         (scan_en),
    .write_clk       (slow_clk),
    .write_reset     (slow_pointer_reset),
    .write_valid     (update_write),
    .write_data      (upd_data),
    .write_full      (unused_full[0]),
    .write_full_next (update_full_next),
    .read_clk        (core_clk),
    .read_reset      (core_ack),
    .read_pop        (update_pop),
    .read_valid      (update_valid),
    .read_data       (update_data)
  );

  async_fifo #(
    .WIDTH (UPDATE_RESPONSE_BITS),
    .DEPTH (8)
  ) u_response_fifo (
    .scan_en         (scan_en),
    .write_clk       (core_clk),
    .write_reset     (core_ack),
    .write_valid     (response_push),
    .write_data      (response_word),
    .write_full      (response_full),
    .write_full_next (unused_full[1]),
    .read_clk        (slow_clk),
    .read_reset      (slow_pointer_reset),
    .read_pop        (response_pop),
    .read_valid      (response_valid),
    .read_data       (response_data)
  );

  // update path, core side
  sess_top_update u_update (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .slow_hold            (slow_hold),
    .core_request         (core_request),
    .core_ack             (core_ack),
    .core_ready           (core_ready),
    .update_valid         (update_valid),
    .update_data          (update_data),
    .update_pop           (update_pop),
    .response_full        (response_full),
    .response_push        (response_push),
    .response_word        (response_word),
    .shard_seed           (shard_seed),
    .seeds_loaded         (seeds_loaded),
    .current_load_pending (current_load_pending),
    .seed_interlock       (seed_interlock),
    .part_ready           (part_ready),
    .table_nonempty       (table_nonempty),
    .up_valid             (up_valid),
    .up_delete            (up_delete),
    .up_tag               (up_tag),
    .up_epoch             (up_epoch),
    .up_entry             (up_entry),
    .up_ready             (up_ready),
    .ur_valid             (ur_valid),
    .ur_status            (ur_status),
    .ur_tag               (ur_tag),
    .ur_epoch             (ur_epoch),
    .ur_ready             (ur_ready)
  );

  // partitions
  sess_part u_part0 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[0]),
    .lk_valid        (lk_valid[0]),
    .lk_op           (lk_op[0]),
    .lk_dual         (lk_dual[0]),
    .lk_index        (lk_index[0]),
    .lk_data         (lk_data[0]),
    .rs_valid        (rs_valid[0]),
    .rs_data         (rs_data[0]),
    .up_valid        (up_valid[0]),
    .up_ready        (up_ready[0]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[0]),
    .ur_ready        (ur_ready[0]),
    .ur_status       (ur_status[0]),
    .ur_tag          (ur_tag[0]),
    .ur_epoch        (ur_epoch[0]),
    .st_ready        (st_ready[0]),
    .st_walk_done    (st_walk_done[0]),
    .st_mover_fail   (st_mover_fail[0]),
    .st_reserve_used (st_reserve_used[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  sess_part u_part1 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[1]),
    .lk_valid        (lk_valid[1]),
    .lk_op           (lk_op[1]),
    .lk_dual         (lk_dual[1]),
    .lk_index        (lk_index[1]),
    .lk_data         (lk_data[1]),
    .rs_valid        (rs_valid[1]),
    .rs_data         (rs_data[1]),
    .up_valid        (up_valid[1]),
    .up_ready        (up_ready[1]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[1]),
    .ur_ready        (ur_ready[1]),
    .ur_status       (ur_status[1]),
    .ur_tag          (ur_tag[1]),
    .ur_epoch        (ur_epoch[1]),
    .st_ready        (st_ready[1]),
    .st_walk_done    (st_walk_done[1]),
    .st_mover_fail   (st_mover_fail[1]),
    .st_reserve_used (st_reserve_used[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  sess_part u_part2 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[2]),
    .lk_valid        (lk_valid[2]),
    .lk_op           (lk_op[2]),
    .lk_dual         (lk_dual[2]),
    .lk_index        (lk_index[2]),
    .lk_data         (lk_data[2]),
    .rs_valid        (rs_valid[2]),
    .rs_data         (rs_data[2]),
    .up_valid        (up_valid[2]),
    .up_ready        (up_ready[2]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[2]),
    .ur_ready        (ur_ready[2]),
    .ur_status       (ur_status[2]),
    .ur_tag          (ur_tag[2]),
    .ur_epoch        (ur_epoch[2]),
    .st_ready        (st_ready[2]),
    .st_walk_done    (st_walk_done[2]),
    .st_mover_fail   (st_mover_fail[2]),
    .st_reserve_used (st_reserve_used[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  sess_part u_part3 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[3]),
    .lk_valid        (lk_valid[3]),
    .lk_op           (lk_op[3]),
    .lk_dual         (lk_dual[3]),
    .lk_index        (lk_index[3]),
    .lk_data         (lk_data[3]),
    .rs_valid        (rs_valid[3]),
    .rs_data         (rs_data[3]),
    .up_valid        (up_valid[3]),
    .up_ready        (up_ready[3]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[3]),
    .ur_ready        (ur_ready[3]),
    .ur_status       (ur_status[3]),
    .ur_tag          (ur_tag[3]),
    .ur_epoch        (ur_epoch[3]),
    .st_ready        (st_ready[3]),
    .st_walk_done    (st_walk_done[3]),
    .st_mover_fail   (st_mover_fail[3]),
    .st_reserve_used (st_reserve_used[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  sess_part u_part4 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[0]),
    .lk_valid        (lk_valid[4]),
    .lk_op           (lk_op[0]),
    .lk_dual         (lk_dual[0]),
    .lk_index        (lk_index[0]),
    .lk_data         (lk_data[0]),
    .rs_valid        (rs_valid[4]),
    .rs_data         (rs_data[4]),
    .up_valid        (up_valid[4]),
    .up_ready        (up_ready[4]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[4]),
    .ur_ready        (ur_ready[4]),
    .ur_status       (ur_status[4]),
    .ur_tag          (ur_tag[4]),
    .ur_epoch        (ur_epoch[4]),
    .st_ready        (st_ready[4]),
    .st_walk_done    (st_walk_done[4]),
    .st_mover_fail   (st_mover_fail[4]),
    .st_reserve_used (st_reserve_used[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  sess_part u_part5 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[1]),
    .lk_valid        (lk_valid[5]),
    .lk_op           (lk_op[1]),
    .lk_dual         (lk_dual[1]),
    .lk_index        (lk_index[1]),
    .lk_data         (lk_data[1]),
    .rs_valid        (rs_valid[5]),
    .rs_data         (rs_data[5]),
    .up_valid        (up_valid[5]),
    .up_ready        (up_ready[5]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[5]),
    .ur_ready        (ur_ready[5]),
    .ur_status       (ur_status[5]),
    .ur_tag          (ur_tag[5]),
    .ur_epoch        (ur_epoch[5]),
    .st_ready        (st_ready[5]),
    .st_walk_done    (st_walk_done[5]),
    .st_mover_fail   (st_mover_fail[5]),
    .st_reserve_used (st_reserve_used[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  sess_part u_part6 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[2]),
    .lk_valid        (lk_valid[6]),
    .lk_op           (lk_op[2]),
    .lk_dual         (lk_dual[2]),
    .lk_index        (lk_index[2]),
    .lk_data         (lk_data[2]),
    .rs_valid        (rs_valid[6]),
    .rs_data         (rs_data[6]),
    .up_valid        (up_valid[6]),
    .up_ready        (up_ready[6]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[6]),
    .ur_ready        (ur_ready[6]),
    .ur_status       (ur_status[6]),
    .ur_tag          (ur_tag[6]),
    .ur_epoch        (ur_epoch[6]),
    .st_ready        (st_ready[6]),
    .st_walk_done    (st_walk_done[6]),
    .st_mover_fail   (st_mover_fail[6]),
    .st_reserve_used (st_reserve_used[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  sess_part u_part7 (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[3]),
    .lk_valid        (lk_valid[7]),
    .lk_op           (lk_op[3]),
    .lk_dual         (lk_dual[3]),
    .lk_index        (lk_index[3]),
    .lk_data         (lk_data[3]),
    .rs_valid        (rs_valid[7]),
    .rs_data         (rs_data[7]),
    .up_valid        (up_valid[7]),
    .up_ready        (up_ready[7]),
    .up_delete       (up_delete),
    .up_tag          (up_tag),
    .up_epoch        (up_epoch),
    .up_entry        (up_entry),
    .ur_valid        (ur_valid[7]),
    .ur_ready        (ur_ready[7]),
    .ur_status       (ur_status[7]),
    .ur_tag          (ur_tag[7]),
    .ur_epoch        (ur_epoch[7]),
    .st_ready        (st_ready[7]),
    .st_walk_done    (st_walk_done[7]),
    .st_mover_fail   (st_mover_fail[7]),
    .st_reserve_used (st_reserve_used[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // the top's own chains are stitched by the flow
  assign unused_scan_in = scan_in[17:16];
  assign scan_out[17:16] = 2'b00;

endmodule
