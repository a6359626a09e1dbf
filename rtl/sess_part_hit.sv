module sess_part_hit #(
  parameter int STASH_DEPTH = 8
) (
  input  logic [111:0]               key,
  input  logic [7:0]                 way_match,
  input  logic [8*16-1:0]            way_handle,
  input  logic                       stash_check,
  input  logic [STASH_DEPTH-1:0]     stash_valid,
  input  logic [STASH_DEPTH*128-1:0] stash_entries,
  input  logic                       prior_hit,
  input  logic [15:0]                prior_handle,
  output logic                       hit,
  output logic [15:0]                handle
);

  logic [STASH_DEPTH-1:0] stash_match;

  // stash compare
  for (genvar i = 0; i < STASH_DEPTH; i++) begin : g_stash
    assign stash_match[i] = stash_check && stash_valid[i] && stash_entries[128*i+16 +: 112] == key;
  end

  // hit select
  // Every copy of a key holds the same handle while the engine moves it, so
  // the handles of all matching places are simply ORed.
  always_comb begin
    handle = prior_hit ? prior_handle : 16'h0000;
    for (int w = 0; w < 8; w++) begin
      if (way_match[w]) begin
        handle = handle | way_handle[16*w +: 16];
      end
    end
    for (int i = 0; i < STASH_DEPTH; i++) begin
      if (stash_match[i]) begin
        handle = handle | stash_entries[128*i +: 16];
      end
    end
  end

  assign hit = prior_hit || way_match != 8'h00 || stash_match != '0;

endmodule
