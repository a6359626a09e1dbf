package sess_tb_pkg;

  // request operations
  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_SEED = 4'd1;
  localparam logic [3:0] OP_REKEY = 4'd2;
  localparam logic [3:0] OP_STATUS = 4'd3;

  // response codes
  localparam logic [3:0] CODE_MISS = 4'd0;
  localparam logic [3:0] CODE_HIT = 4'd1;
  localparam logic [3:0] CODE_DONE = 4'd2;
  localparam logic [3:0] CODE_REFUSED = 4'd3;
  localparam logic [3:0] CODE_STATUS = 4'd4;

  // done kinds
  localparam int KIND_SHARD = 0;
  localparam int KIND_CURRENT = 1;
  localparam int KIND_NEXT = 2;
  localparam int KIND_REKEY = 3;

  // refusal reasons
  localparam int WHY_SEED_IN_REKEY = 1;
  localparam int WHY_NO_NEXT_SEED = 2;
  localparam int WHY_REKEY_RUNNING = 3;
  localparam int WHY_TABLE_NOT_EMPTY = 4;
  localparam int WHY_RESERVE_IN_USE = 5;
  localparam int WHY_BAD_REQUEST = 6;

  // update operations and statuses
  localparam logic [3:0] UPD_INSERT = 4'd1;
  localparam logic [3:0] UPD_DELETE = 4'd2;
  localparam int ST_INSERTED = 0;
  localparam int ST_REPLACED = 1;
  localparam int ST_DELETED = 2;
  localparam int ST_NOT_FOUND = 3;
  localparam int ST_FULL = 4;
  localparam int ST_NO_SEED = 5;
  localparam int ST_BAD = 6;

  // block status bits
  localparam int BS_SHARD = 0;
  localparam int BS_CURRENT = 1;
  localparam int BS_NEXT = 2;
  localparam int BS_SLOT = 3;
  localparam int BS_REKEY = 4;
  localparam int BS_NONEMPTY = 5;
  localparam int BS_RESERVE = 6;

  typedef logic [111:0] key_t;
  typedef logic [127:0] seed_t;

  // request words
  function automatic logic [135:0] lookup_req(key_t key);
    return {OP_LOOKUP, 4'd0, 16'd0, key};
  endfunction

  function automatic logic [135:0] seed_req(logic [3:0] argument, seed_t seed);
    return {OP_SEED, argument, seed};
  endfunction

  function automatic logic [135:0] rekey_req();
    return {OP_REKEY, 4'd0, 128'd0};
  endfunction

  function automatic logic [135:0] status_req(logic [3:0] argument);
    return {OP_STATUS, argument, 128'd0};
  endfunction

  function automatic logic [135:0] update_word(logic [3:0] operation, logic [3:0] tag, key_t key,
                                               logic [15:0] handle);
    return {operation, tag, key, handle};
  endfunction

  // response words
  function automatic logic [31:0] hit_word(int partition, logic [15:0] handle);
    return {CODE_HIT, 1'b0, 3'(partition), 8'd0, handle};
  endfunction

  function automatic logic [31:0] miss_word(int partition);
    return {CODE_MISS, 1'b0, 3'(partition), 24'd0};
  endfunction

  function automatic logic [31:0] done_word(int kind);
    return {CODE_DONE, 26'd0, 2'(kind)};
  endfunction

  function automatic logic [31:0] refused_word(int reason);
    return {CODE_REFUSED, 24'd0, 4'(reason)};
  endfunction

  function automatic logic [15:0] update_rsp_word(logic [3:0] tag, int status, int partition);
    return {tag, 4'(status), 5'd0, 3'(partition)};
  endfunction

  // partition status fields
  function automatic int part_entries(logic [31:0] word);
    return int'(word[11:0]);
  endfunction

  function automatic int part_stash(logic [31:0] word);
    return int'(word[16:12]);
  endfunction

  function automatic int part_cursor(logic [31:0] word);
    return int'(word[24:17]);
  endfunction

  localparam int IMAGE_BITS = 51;
  typedef logic [IMAGE_BITS-1:0] image_t;

  // Class methods are not inlined by the simulator, which keeps the bench
  // small to compile although the hash is called from many places.
  class key_hash;

    static function automatic logic [16:0] toeplitz(seed_t seed, key_t key);
      logic [16:0] hash = '0;
      for (int k = 0; k < 112; k++) begin
        if (key[k]) begin
          hash ^= seed[k +: 17];
        end
      end
      return hash;
    endfunction

    // key solver
    // The image of a key packs the hash bits that a test may fix: shard 2:0, then
    // bits 15:0 under seeds A, B and C. Pivots are kept fully reduced, so with full
    // rank every pivot key changes exactly one image bit.
    static seed_t solver_seed [4];
    static key_t pivot_key [IMAGE_BITS];
    static image_t pivot_image [IMAGE_BITS];
    static bit pivot_valid [IMAGE_BITS];

    static function automatic image_t key_image(key_t key);
      image_t image;
      image[2:0] = toeplitz(solver_seed[0], key) [2:0];
      image[18:3] = toeplitz(solver_seed[1], key) [15:0];
      image[34:19] = toeplitz(solver_seed[2], key) [15:0];
      image[50:35] = toeplitz(solver_seed[3], key) [15:0];
      return image;
    endfunction

    static function automatic int solver_init(seed_t shard, seed_t seed_a, seed_t seed_b, seed_t seed_c);
      int rank = 0;
      solver_seed[0] = shard;
      solver_seed[1] = seed_a;
      solver_seed[2] = seed_b;
      solver_seed[3] = seed_c;
      for (int b = 0; b < IMAGE_BITS; b++) begin
        pivot_valid[b] = 0;
      end
      for (int k = 0; k < 112; k++) begin
        key_t vector = key_t'(1) << k;
        image_t image = key_image(vector);
        int chosen = -1;
        for (int b = 0; b < IMAGE_BITS; b++) begin
          if (pivot_valid[b] && image[b]) begin
            image ^= pivot_image[b];
            vector ^= pivot_key[b];
          end
        end
        for (int b = 0; b < IMAGE_BITS; b++) begin
          if (chosen < 0 && image[b]) begin
            chosen = b;
          end
        end
        if (chosen >= 0) begin
          for (int b = 0; b < IMAGE_BITS; b++) begin
            if (pivot_valid[b] && pivot_image[b][chosen]) begin
              pivot_image[b] ^= image;
              pivot_key[b] ^= vector;
            end
          end
          pivot_valid[chosen] = 1;
          pivot_image[chosen] = image;
          pivot_key[chosen] = vector;
          rank++;
        end
      end
      return rank;
    endfunction

    static function automatic key_t random_key();
      return key_t'({$urandom, $urandom, $urandom, $urandom});
    endfunction

    // random key whose image equals target on the bits of mask
    static function automatic key_t solve_key(image_t target, image_t mask);
      key_t key = random_key();
      image_t wrong = (key_image(key) ^ target) & mask;
      for (int b = 0; b < IMAGE_BITS; b++) begin
        if (wrong[b]) begin
          key ^= pivot_key[b];
        end
      end
      return key;
    endfunction

    static function automatic image_t shard_mask();
      return image_t'(3'h7);
    endfunction

    // A size cast keeps the sign of an int, and 3'(5) would widen with ones
    // into the bucket bits, so the partition is masked instead.
    static function automatic image_t shard_image(int partition);
      return image_t'(partition & 7);
    endfunction

    // seed 1 is A, 2 is B, 3 is C
    static function automatic image_t bucket_mask(int seed_index);
      return image_t'(16'hffff) << (3 + 16 * (seed_index - 1));
    endfunction

    static function automatic image_t bucket_image(int seed_index, int index_t0, int index_t1);
      return image_t'({8'(index_t1), 8'(index_t0)}) << (3 + 16 * (seed_index - 1));
    endfunction

  endclass

  // The insert of the specification on a copy of a partition's tables under
  // one seed, for one start value of the victim counter, which the bench
  // cannot see. Positions are (table << 10) | (bucket << 2) | way.
  class path_model;
    seed_t seed;
    key_t slot[int];
    int counter;
    int stash;
    int last_walk;
    int last_length;
    bit [3:0] long_pairs;

    function new(seed_t place_seed, int start);
      seed = place_seed;
      counter = start;
      stash = 0;
    endfunction

    function automatic path_model copy();
      path_model twin = new(seed, counter);
      twin.slot = slot;
      twin.stash = stash;
      twin.long_pairs = long_pairs;
      return twin;
    endfunction

    static function automatic int position(int table_index, int bucket, int way);
      return (table_index << 10) | (bucket << 2) | way;
    endfunction

    function automatic int bucket_of(key_t key, int table_index);
      logic [16:0] hash = key_hash::toeplitz(seed, key);
      return table_index == 0 ? int'(hash[7:0]) : int'(hash[15:8]);
    endfunction

    function automatic int free_way(int table_index, int bucket);
      for (int way = 0; way < 4; way++) begin
        if (!slot.exists(position(table_index, bucket, way))) begin
          return way;
        end
      end
      return -1;
    endfunction

    // 0 placed in a table, 1 put in the stash, 2 full
    function automatic int insert(key_t key, int host_stash, int depth);
      int walks[8][$];
      bit alive[8];
      last_walk = -1;
      last_length = 0;
      for (int table_index = 0; table_index < 2; table_index++) begin
        int bucket = bucket_of(key, table_index);
        int way = free_way(table_index, bucket);
        if (way >= 0) begin
          slot[position(table_index, bucket, way)] = key;
          return 0;
        end
      end

      // eight walks (t, w), whose first victim is way w of the placing bucket in Tt
      for (int table_index = 0; table_index < 2; table_index++) begin
        for (int way = 0; way < 4; way++) begin
          walks[4 * table_index + way].push_back(position(table_index, bucket_of(key, table_index), way));
          alive[4 * table_index + way] = 1;
        end
      end

      // in order of step, then w, and of a pair the walk that reads T0 first
      for (int step = 1; step <= depth; step++) begin
        for (int way = 0; way < 4; way++) begin
          for (int turn = 0; turn < 2; turn++) begin
            int walk = 4 * (step % 2 == 1 ? 1 - turn : turn) + way;
            int table_index;
            int bucket;
            int free;
            bit used[4] = '{0, 0, 0, 0};
            int victim = -1;
            if (!alive[walk]) begin
              continue;
            end
            table_index = 1 - (walks[walk][$] >> 10);
            bucket = bucket_of(slot[walks[walk][$]], table_index);
            free = free_way(table_index, bucket);
            if (free >= 0) begin
              int target = position(table_index, bucket, free);
              for (int i = walks[walk].size() - 1; i >= 0; i--) begin
                slot[target] = slot[walks[walk][i]];
                target = walks[walk][i];
              end
              slot[target] = key;
              last_walk = walk;
              last_length = walks[walk].size();
              counter = (counter + 1) % 4;
              return 0;
            end
            if (walks[walk].size() == depth) begin
              alive[walk] = 0;
              continue;
            end
            foreach (walks[walk][i]) begin
              if ((walks[walk][i] >> 2) == (position(table_index, bucket, 0) >> 2)) begin
                used[walks[walk][i] & 3] = 1;
              end
            end
            for (int k = 3; k >= 0; k--) begin
              if (!used[(counter + way + walks[walk].size() + k) % 4]) begin
                victim = (counter + way + walks[walk].size() + k) % 4;
              end
            end
            if (victim < 0) begin
              alive[walk] = 0;
            end else begin
              walks[walk].push_back(position(table_index, bucket, victim));
            end
          end
        end
      end

      if (stash < host_stash) begin
        stash++;
        return 1;
      end
      return 2;
    endfunction

  endclass

endpackage
