package sess_pkg;

  // sizes
  localparam int KEY_BITS = 112;
  localparam int ENTRY_BITS = 128;
  localparam int HANDLE_BITS = 16;
  localparam int SEED_BITS = 128;
  localparam int HASH_BITS = 17;
  localparam int BUCKET_BITS = 8;
  localparam int WAYS = 4;
  localparam int PARTITIONS = 8;
  localparam int EPOCH_BITS = 2;
  localparam int TAG_BITS = 4;

  // request header, req_data[135:132]
  localparam logic [3:0] OP_LOOKUP = 4'h0;
  localparam logic [3:0] OP_SEED_LOAD = 4'h1;
  localparam logic [3:0] OP_REKEY_START = 4'h2;
  localparam logic [3:0] OP_STATUS_READ = 4'h3;

  // seed load argument, req_data[131:128]
  localparam logic [3:0] SEED_LOOKUP = 4'h0;
  localparam logic [3:0] SEED_SHARD = 4'h1;

  // status read argument: 0 to 7 a partition, 8 the block
  localparam logic [3:0] STATUS_BLOCK = 4'h8;

  // response code, rsp_data[31:28]
  localparam logic [3:0] RSP_MISS = 4'h0;
  localparam logic [3:0] RSP_HIT = 4'h1;
  localparam logic [3:0] RSP_DONE = 4'h2;
  localparam logic [3:0] RSP_REFUSED = 4'h3;
  localparam logic [3:0] RSP_STATUS = 4'h4;

  // completion kind of RSP_DONE, rsp_data[1:0]
  localparam logic [1:0] DONE_SHARD_SEED = 2'd0;
  localparam logic [1:0] DONE_CURRENT_SEED = 2'd1;
  localparam logic [1:0] DONE_NEXT_SEED = 2'd2;
  localparam logic [1:0] DONE_REKEY = 2'd3;

  // refusal reason of RSP_REFUSED, rsp_data[3:0]
  localparam logic [3:0] REFUSE_SEED_IN_REKEY = 4'd1;
  localparam logic [3:0] REFUSE_NO_NEXT_SEED = 4'd2;
  localparam logic [3:0] REFUSE_REKEY_ACTIVE = 4'd3;
  localparam logic [3:0] REFUSE_TABLE_NOT_EMPTY = 4'd4;
  localparam logic [3:0] REFUSE_RESERVE_IN_USE = 4'd5;
  localparam logic [3:0] REFUSE_BAD_REQUEST = 4'd6;

  // update header, upd_data[135:132]
  localparam logic [3:0] UPD_INSERT = 4'h1;
  localparam logic [3:0] UPD_DELETE = 4'h2;

  // update status, upd_rsp_data[11:8]
  localparam logic [3:0] UST_INSERTED = 4'h0;
  localparam logic [3:0] UST_REPLACED = 4'h1;
  localparam logic [3:0] UST_DELETED = 4'h2;
  localparam logic [3:0] UST_NOT_FOUND = 4'h3;
  localparam logic [3:0] UST_FULL = 4'h4;
  localparam logic [3:0] UST_NO_SEED = 4'h5;
  localparam logic [3:0] UST_BAD_REQUEST = 4'h6;

  // lookup bus operation, top to partition
  localparam logic [2:0] LB_LOOKUP = 3'd0;
  localparam logic [2:0] LB_STATUS = 3'd1;
  localparam logic [2:0] LB_SEED = 3'd2;
  localparam logic [2:0] LB_REKEY = 3'd3;
  localparam logic [2:0] LB_FLIP = 3'd4;

endpackage
