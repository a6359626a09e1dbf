package sess_top_pkg;

  // order queue entry: type in bits 4:3, partition or done kind in bits 2:0
  localparam logic [1:0] ORDER_PART = 2'd0;
  localparam logic [1:0] ORDER_BROADCAST = 2'd1;
  localparam logic [1:0] ORDER_FLIP = 2'd2;
  localparam logic [1:0] ORDER_LOCAL = 2'd3;

  localparam int ORDER_DEPTH = 32;
  localparam int LOCAL_DEPTH = 4;
  localparam int RESULT_DEPTH = 12;

  // update response word towards the slow side: tag, status, partition
  localparam int UPDATE_RESPONSE_BITS = 11;

endpackage
