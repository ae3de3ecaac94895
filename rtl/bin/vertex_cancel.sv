// Finds coincident vertices of opposite sign in the bin being loaded, as
// abutting pieces produce, and marks both as cancelled. Every vertex looks
// up a four-way hash table of open vertices keyed by position, type and
// layer, so pairs never cross layers. A match of opposite sign cancels the
// pair and frees the entry, anything else is entered if a way is free. A
// vertex that finds no room is simply kept, so the result is always exact
// and at worst incomplete.
module vertex_cancel
  import d2db_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rend_abort,

  input  logic       start,          // a bin with pieces begins loading
  input  logic       piece_valid,
  output logic       piece_ready,
  output logic       ready_next,     // piece_ready of the next cycle
  input  piece_t     piece,
  input  logic [6:0] piece_slot,     // {word within its layer's region, slot}
  input  logic       piece_last,
  output logic       done,           // every kill of the bin is written

  output logic       kill_write,
  output logic [6:0] kill_word,      // {layer, word of the layer's region}
  output logic [7:0] kill_bits,      // full byte, bit 4 j + corner
  output logic       idle
);
  localparam int BUCKETS = 512;
  localparam int WAYS    = 4;

  typedef struct packed {
    logic [11:0] x;
    logic [2:0]  y_high;    // y[8:0] is implied by the bucket
    logic [1:0]  vtype;
    logic        layer;
  } key_t;

  typedef struct packed {
    logic [7:0]  epoch;     // 0 marks a free way
    key_t        key;
    logic        neg;
    logic [8:0]  id;        // {word in the layer's region, slot, corner}
  } entry_t;

  function automatic logic [8:0] rotate9(logic [8:0] value, int amount);
    return (value << amount) | (value >> (9 - amount));
  endfunction

  // The bucket mixes x into y so that vertices on a coarse pitch spread
  // out. Its y[8:0] part is a rotation, so y can be checked from the bucket
  // number and the stored rest of the key. Type and layer are folded in
  // because the two corners at the apex of a triangle share a point but not
  // a type, and would otherwise hold two ways of one bucket for the whole
  // bin.
  function automatic logic [8:0] bucket_of(key_t key, logic [8:0] y_low);
    return rotate9(y_low, 4) ^ rotate9(key.x[8:0], 2) ^ 9'(key.x[11:6])
         ^ {1'b0, key.y_high, 5'd0} ^ {key.vtype, 7'd0} ^ {2'd0, key.layer, 6'd0};
  endfunction

  // ------------------------------------------------------------------
  // Table epoch. Entries of an older epoch count as free. The table is
  // swept to epoch 0 after reset and before an epoch comes round again.
  // The sweep starts as soon as the bin that used the last epoch is done,
  // so that it mostly falls while the scheduler has no buffer to load
  // into. After an abort it may still fall at the start of a bin.

  logic [7:0] epoch;
  logic       sweeping;
  logic [8:0] sweep_bucket;
  logic       flush;
  logic       flush_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      epoch        <= 8'd1;
      sweeping     <= 1'b1;
      sweep_bucket <= '0;
    end else if (sweeping) begin
      sweep_bucket <= sweep_bucket + 1'b1;
      if (sweep_bucket == 9'(BUCKETS - 1)) sweeping <= 1'b0;
    end else if (flush && flush_done && epoch == 8'd255) begin
      epoch    <= 8'd0;
      sweeping <= 1'b1;
    end else if (start) begin
      if (epoch == 8'd255) begin
        epoch    <= 8'd1;
        sweeping <= 1'b1;
      end else begin
        epoch <= epoch + 1'b1;
      end
    end

  // ------------------------------------------------------------------
  // Vertex issue, at most one vertex every other cycle: bl, br, tl, tr with
  // signs +, -, -, +. The phase runs freely, so that vertices are always an
  // even number of cycles apart.

  // pieces wait in a short queue, which keeps piece_ready a register
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    piece_t             piece;
    logic signed [11:0] height;
    logic [6:0]         slot;
    logic               last;
  } queued_t;

  queued_t    queue_mem [QUEUE_DEPTH];
  logic [2:0] queue_wptr, queue_rptr;
  logic       queue_push;
  queued_t    next;

  logic [2:0] queue_level;

  assign queue_push  = piece_valid && piece_ready;
  assign queue_level = queue_wptr - queue_rptr;
  assign next       = queue_mem[queue_rptr[1:0]];

  always_ff @(posedge clk)
    if (queue_push) queue_mem[queue_wptr[1:0]] <= '{piece, piece.y1 - piece.y0, piece_slot, piece_last};

  logic               held;
  logic signed [11:0] held_y0, held_y1;
  logic [1:0]         held_al, held_ar;
  logic               held_layer;
  logic [6:0]         held_slot;
  logic               held_last;
  logic signed [11:0] held_x [4];
  logic [1:0]         corner;
  logic               phase;
  logic               issue;
  logic               take;

  assign issue = held && !phase && !sweeping;
  assign take  = queue_wptr != queue_rptr && (!held || (issue && corner == 2'd3));

  // the level is compared before the push and take are known
  assign ready_next = !rend_abort && !sweeping
                   && (queue_push && !take ? queue_level != 3'(QUEUE_DEPTH - 1)
                     : !queue_push && take ? 1'b1
                     : queue_level != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held        <= 1'b0;
      phase       <= 1'b0;
      queue_wptr  <= '0;
      queue_rptr  <= '0;
      piece_ready <= 1'b0;
    end else if (rend_abort) begin
      held        <= 1'b0;
      phase       <= 1'b0;
      queue_wptr  <= '0;
      queue_rptr  <= '0;
      piece_ready <= 1'b0;
    end else begin
      queue_wptr  <= queue_wptr + 3'(queue_push);
      queue_rptr  <= queue_rptr + 3'(take);
      piece_ready <= ready_next;
      if (take)                         held <= 1'b1;
      else if (issue && corner == 2'd3) held <= 1'b0;
      phase <= !phase;
    end

  always_ff @(posedge clk)
    if (take) begin
      held_y0    <= next.piece.y0;
      held_y1    <= next.piece.y1;
      held_al    <= next.piece.al;
      held_ar    <= next.piece.ar;
      held_layer <= next.piece.layer;
      held_slot  <= next.slot;
      held_last  <= next.last;
      corner     <= '0;
      held_x[0]  <= next.piece.xl;
      held_x[1]  <= next.piece.xr;
      held_x[2]  <= (next.piece.al == TYPE_POS) ? next.piece.xl + next.height
                  : (next.piece.al == TYPE_NEG) ? next.piece.xl - next.height : next.piece.xl;
      held_x[3]  <= (next.piece.ar == TYPE_POS) ? next.piece.xr + next.height
                  : (next.piece.ar == TYPE_NEG) ? next.piece.xr - next.height : next.piece.xr;
    end else if (issue) begin
      corner <= corner + 1'b1;
    end

  typedef struct packed {
    logic [8:0]  bucket;
    key_t        key;
    logic        neg;
    logic [8:0]  id;
    logic        piece_end;  // last vertex of its piece
    logic        bin_end;    // last vertex of the bin
  } probe_t;

  probe_t      probe;
  logic [11:0] probe_y;

  always_comb begin
    probe_y          = corner[1] ? held_y1 : held_y0;
    probe.key.x      = held_x[corner];
    probe.key.y_high = probe_y[11:9];
    probe.key.vtype  = corner[0] ? held_ar : held_al;
    probe.key.layer  = held_layer;
    probe.neg        = corner == 2'd1 || corner == 2'd2;
    probe.id         = {held_slot, corner};
    probe.bucket     = bucket_of(probe.key, probe_y[8:0]);
    probe.piece_end  = corner == 2'd3;
    probe.bin_end    = corner == 2'd3 && held_last;
  end

  // ------------------------------------------------------------------
  // Table pipeline: 1 reads the bucket, 2 compares, 3 writes one way back.
  // Each way is a block RAM of its own, so that a write touches only the
  // way that changes.

  logic            s1_valid, s2_valid, s3_valid;
  probe_t          s1_probe, s2_probe, s3_probe;
  logic [WAYS-1:0] way_write;
  logic [8:0]      write_addr;
  entry_t          write_entry;
  logic [WAYS-1:0] s3_match, s3_same, s3_open;
  logic [WAYS-1:0] s3_older;   // the entry is of an earlier word
  logic [8:0]      s3_id [WAYS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (rend_abort) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end

  always_ff @(posedge clk) begin
    if (issue) s1_probe <= probe;
    s2_probe <= s1_probe;
    s3_probe <= s2_probe;
  end

  // The read of a vertex two cycles behind misses the write of this one,
  // which lands a cycle after it. When both are of one bucket, the written
  // entry replaces the read of its way in stage 2. A vertex further behind
  // reads the table after the write, and one three cycles behind never
  // comes because of the issue phase.
  entry_t          bypass_entry;
  logic [WAYS-1:0] forward;
  logic            bypass_same, bypass_match, bypass_open;

  assign bypass_same  = bypass_entry.epoch == epoch && bypass_entry.key == s2_probe.key;
  assign bypass_match = bypass_same && bypass_entry.neg != s2_probe.neg;
  assign bypass_open  = bypass_entry.epoch != epoch;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    // no_rw_check: synthesis may leave a read of the bucket being written
    // at the same edge undefined, so that it builds no read-first logic
    // after the block RAM. No such read is used: a vertex is never issued
    // while a sweep writes, nor at the edge of a stage 3 write
    // (issue_phase below).
    (* no_rw_check *) entry_t table_mem [BUCKETS];
    entry_t read_entry;
    entry_t entry;
    logic   same;
    logic   match;
    logic   open;
    logic   older;
    logic [8:0] id;

    always_ff @(posedge clk) begin
      if (way_write[w]) table_mem[write_addr] <= write_entry;
      read_entry <= table_mem[probe.bucket];
      entry      <= read_entry;
    end

    // compare, against the bypass for the way just written
    always_ff @(posedge clk) begin
      same  <= forward[w] ? bypass_same : entry.epoch == epoch && entry.key == s2_probe.key;
      match <= forward[w] ? bypass_match
             : entry.epoch == epoch && entry.key == s2_probe.key && entry.neg != s2_probe.neg;
      open  <= forward[w] ? bypass_open : entry.epoch != epoch;
      older <= forward[w] ? bypass_entry.id[8:3] != s2_probe.id[8:3] : entry.id[8:3] != s2_probe.id[8:3];
      id    <= forward[w] ? bypass_entry.id : entry.id;
    end

    assign s3_same[w]  = same;
    assign s3_match[w] = match;
    assign s3_open[w]  = open;
    assign s3_older[w] = older;
    assign s3_id[w]    = id;
  end

  // The lowest way of the key with the other sign pairs. A new entry goes
  // to the lowest free way above every way of its own key, else it is not
  // entered. Of one key the lower way then always holds the older vertex,
  // so that the k-th vertex of one sign pairs with the k-th of the other,
  // as in the model.
  entry_t          fresh;
  logic            cancel;
  logic [8:0]      partner;
  logic            partner_older;
  logic [WAYS-1:0] usable;
  logic [WAYS-1:0] pair_way, enter_way;

  function automatic logic [WAYS-1:0] lowest(logic [WAYS-1:0] ways);
    return ways & (~ways + 1'b1);
  endfunction

  always_comb begin
    for (int w = 0; w < WAYS; w++) usable[w] = s3_open[w] && (s3_same >> (w + 1)) == '0;
    cancel    = s3_match != '0;
    pair_way  = lowest(s3_match);
    enter_way = cancel ? '0 : lowest(usable);
    partner       = '0;
    partner_older = |(pair_way & s3_older);
    for (int w = 0; w < WAYS; w++)
      if (pair_way[w]) partner |= s3_id[w];

    fresh.epoch = epoch;
    fresh.key   = s3_probe.key;
    fresh.neg   = s3_probe.neg;
    fresh.id    = s3_probe.id;
  end

  // a paired way is freed by writing epoch 0
  assign way_write   = sweeping ? '1 : s3_valid ? pair_way | enter_way : '0;
  assign write_addr  = sweeping ? sweep_bucket : s3_probe.bucket;
  assign write_entry = sweeping || cancel ? '0 : fresh;

  always_ff @(posedge clk) bypass_entry <= write_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) forward <= '0;
    else forward <= s3_valid && s3_probe.bucket == s1_probe.bucket ? pair_way | enter_way : '0;

  // The phase must run freely from reset and from every abort, so that a
  // vertex can issue only on every other cycle of that count. A read that
  // misses a write (issue_phase) needs a piece to reach an empty queue in
  // one particular cycle, which a run may never bring, so the phase itself
  // is checked as well (issue_even).
  // synthesis translate_off
  logic even_cycle;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)          even_cycle <= 1'b1;
    else if (rend_abort) even_cycle <= 1'b1;
    else                 even_cycle <= !even_cycle;

  always @(posedge clk or negedge rst_n)
    if (rst_n) begin
      issue_phase: assert (!(issue && s3_valid))
        else $error("vertex_cancel %m: a vertex three cycles behind the one ahead misses its write");
      issue_even: assert (!issue || even_cycle)
        else $error("vertex_cancel %m: a vertex issued on an odd cycle of the phase");
    end
  // synthesis translate_on

  // ------------------------------------------------------------------
  // Kill bits, one stage after the decision. The two pieces of a word can
  // arrive far apart, with pieces of the other layer between them, so each
  // layer collects its open word in a register of its own. The word is
  // written in the free cycle after each of its pieces, whole, and a
  // partner in an older word of the layer is set by read-modify-write.

  logic       s4_valid;
  logic       s4_cancel;
  logic       s4_layer;
  logic [8:0] s4_id;
  logic [8:0] s4_partner;
  logic       s4_partner_older;
  logic       s4_piece_end;
  logic       s4_bin_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) s4_valid <= 1'b0;
    else        s4_valid <= s3_valid && !rend_abort;

  always_ff @(posedge clk) begin
    s4_cancel        <= cancel;
    s4_layer         <= s3_probe.key.layer;
    s4_id            <= s3_probe.id;
    s4_partner       <= partner;
    s4_partner_older <= partner_older;
    s4_piece_end     <= s3_probe.piece_end;
    s4_bin_end       <= s3_probe.bin_end;
  end

  logic [7:0] word_kill [2];
  logic [7:0] word_kill_next;
  logic [2:0] s4_bit;
  logic [2:0] partner_bit;
  logic [5:0] flush_word;     // in the region of flush_layer
  logic       flush_layer;
  logic       update;         // a partner in an older word of the layer

  assign s4_bit      = s4_id[2:0];
  assign partner_bit = s4_partner[2:0];
  assign update      = !flush && s4_valid && s4_cancel && s4_partner_older;

  always_comb begin
    // the first vertex of a word starts its byte afresh
    word_kill_next = (s4_bit == 3'd0) ? '0 : word_kill[s4_layer];
    if (s4_valid && s4_cancel) begin
      word_kill_next[s4_bit] = 1'b1;
      if (!s4_partner_older) word_kill_next[partner_bit] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flush      <= 1'b0;
      flush_done <= 1'b0;
    end else if (rend_abort) begin
      flush      <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush      <= s4_valid && s4_piece_end;
      flush_done <= s4_valid && s4_bin_end;
    end

  always_ff @(posedge clk)
    if (s4_valid) begin
      word_kill[s4_layer] <= word_kill_next;
      flush_word          <= s4_id[8:3];
      flush_layer         <= s4_layer;
    end

  // One RAM per layer, each with write data of its own, so that the layer
  // is no select on the read-modify-write path, which is as deep as with
  // the 64 words of release 1.2.
  logic [1:0] write_kill;
  logic [5:0] write_word;
  logic [1:0][7:0] write_bits;

  assign write_word = flush ? flush_word : s4_partner[8:3];

  for (genvar l = 0; l < 2; l++) begin : g_layer
    logic [7:0] kill_mem [64];
    logic [7:0] partner_old;

    assign partner_old   = kill_mem[s4_partner[8:3]];
    assign write_kill[l] = flush ? flush_layer == 1'(l) : update && s4_layer == 1'(l);
    assign write_bits[l] = flush ? word_kill[l] : partner_old | (8'd1 << partner_bit);

    always_ff @(posedge clk)
      if (write_kill[l]) kill_mem[write_word] <= write_bits[l];
  end

  // the copies in the scanners are written one cycle later, and done
  // follows their last write
  logic [1:0][7:0] kill_layer_bits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kill_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      kill_write <= write_kill != '0 && !rend_abort;
      done       <= flush && flush_done && !rend_abort;
    end

  always_ff @(posedge clk) begin
    kill_word       <= {write_kill[1], write_word};
    kill_layer_bits <= write_bits;
  end

  assign kill_bits = kill_word[6] ? kill_layer_bits[1] : kill_layer_bits[0];

  assign idle = !sweeping && queue_wptr == queue_rptr && !held && !s1_valid && !s2_valid && !s3_valid
             && !s4_valid && !flush && !kill_write;
endmodule
