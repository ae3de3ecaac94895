// Turns the pieces of each bin into vertex tokens for the two lane groups,
// the quad (units of four pixels) and the pair (units of two). A bin is
// written into one of two bin buffers, its layer-0 pieces from the bottom
// and its layer-1 pieces from the top, while its coincident vertices are
// paired. The quad claims pixel units from the front of a bin and the pair
// from the back, and each group scans the layer-1 region and then the
// layer-0 region of its unit, two pieces per cycle, so that every pixel
// unit leaves as an optional layer-1 unit followed by its layer-0 unit.
module group_sched
  import d2db_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rend_abort,

  input  logic       pc_valid,
  output logic       pc_ready,
  input  logic       pc_head,
  input  logic [2:0] pc_row,
  input  logic [6:0] pc_col,
  input  logic [7:0] pc_count,
  input  piece_t     pc_piece,

  output logic [1:0] vx_valid,
  input  logic [1:0] vx_ready,
  output vertex_t    vx_data [2],

  output logic       idle
);
  localparam int PIECE_BITS = $bits(piece_t);
  localparam int WORD_BITS  = 2 * PIECE_BITS;

  // The abort comes from band control on the far side of the device and
  // clears registers all over this unit, so we take it a cycle late from a
  // register of our own, in the same cycle as bin fetch. Band control waits
  // four cycles after the abort before it trusts rend_idle, which bin fetch
  // holds low while it drains until we are idle, so what band control sees
  // is our state after the abort. A piece or token passed in the extra cycle
  // belongs to the dropped band and is cleared or closed like the others.
  logic abort;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) abort <= 1'b0;
    else        abort <= rend_abort;

  // ------------------------------------------------------------------
  // Loading: bin n goes to buffer n mod 2 and is tagged with bit 1 of n.
  // A buffer has 128 words, layer 0 from word 0 up and layer 1 from word
  // 127 down, so address bit 6 is the layer.

  logic [1:0]       load_seq;
  logic             write_buf;
  logic             loading;
  logic             finishing;
  logic [6:0]       load_index;
  logic [7:0]       load_count;
  logic [6:0]       layer_count [2];  // pieces of each layer so far, mod 128
  logic [1:0]       layer_seen;
  logic [6:0]       load_last;        // last word of a pixel unit, so far
  logic [5:0]       load_upper;       // last word of the layer-1 region
  piece_t           load_low [2];     // slot 0 of each layer's open word
  logic             layer_now;
  logic [6:0]       layer_index;
  logic [6:0]       piece_slot;       // {word offset in the region, slot}
  logic             store;
  logic [7:0]       store_addr;
  logic [WORD_BITS-1:0] store_data;
  logic             load_done;
  logic             take_head;
  logic             take_piece;
  logic             last_piece;
  logic             cancel_ready;
  logic             cancel_ready_next;
  logic             piece_ready;
  logic             cancel_done;
  logic             cancel_idle;
  logic             kill_write;
  logic [6:0]       kill_word;
  logic [7:0]       kill_bits;
  logic             header_ok;
  logic             empty_done;      // a bin without pieces, a cycle after its header

  // per buffer, with the region sizes of its bin
  logic [1:0]       full;
  logic [1:0]       tag;
  logic [2:0]       meta_row [2];
  logic [6:0]       meta_col [2];
  logic [6:0]       meta_last_word [2];   // last word of a pixel unit
  logic [5:0]       meta_upper_last [2];  // last word of the layer-1 region
  logic             meta_upper [2];       // layer-1 pieces present
  logic             meta_upper_single [2];
  logic             meta_lower_empty [2];
  logic             meta_odd [2][2];      // [buffer][layer]
  logic             meta_single [2];      // a pixel unit of one word

  assign write_buf   = load_seq[0];
  assign piece_ready = loading ? cancel_ready : header_ok;
  assign take_head   = pc_valid && piece_ready && !loading && pc_head;
  assign take_piece  = pc_valid && piece_ready && loading;
  assign last_piece  = 8'(load_index) + 8'd1 == load_count;
  assign load_done   = empty_done || (finishing && cancel_done);
  assign layer_now   = pc_piece.layer;
  assign layer_index = layer_now ? layer_count[1] : layer_count[0];
  assign piece_slot  = {layer_now ? ~layer_index[6:1] : layer_index[6:1], layer_index[0]};

  vertex_cancel u_cancel (
    .clk         (clk),
    .rst_n       (rst_n),
    .rend_abort  (abort),
    .start       (take_head && pc_count != '0),
    .piece_valid (pc_valid && loading),
    .piece_ready (cancel_ready),
    .ready_next  (cancel_ready_next),
    .piece       (pc_piece),
    .piece_slot  (piece_slot),
    .piece_last  (last_piece),
    .done        (cancel_done),
    .kill_write  (kill_write),
    .kill_word   (kill_word),
    .kill_bits   (kill_bits),
    .idle        (cancel_idle)
  );

  // A header is taken one cycle after the buffer is seen free. Only this
  // writer can make it busy again, so the registered flag is never stale.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) header_ok <= 1'b0;
    else header_ok <= !abort && !loading && !finishing && !full[write_buf] && cancel_idle
                   && !take_head && !empty_done;

  // Bin fetch sits far away, so pc_ready is formed from copies of the
  // three flags behind it, kept so that they can be placed near bin
  // fetch's piece slice.
  logic header_ok_far, loading_far, cancel_ready_far;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) header_ok_far <= 1'b0;
    else header_ok_far <= !abort && !loading && !finishing && !full[write_buf] && cancel_idle
                       && !take_head && !empty_done;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cancel_ready_far <= 1'b0;
    else        cancel_ready_far <= cancel_ready_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) loading_far <= 1'b0;
    else if (abort) loading_far <= 1'b0;
    else if (take_head && pc_count != '0) loading_far <= 1'b1;
    else if (take_piece && last_piece) loading_far <= 1'b0;

  assign pc_ready = loading_far ? cancel_ready_far : header_ok_far;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) empty_done <= 1'b0;
    else empty_done <= take_head && pc_count == '0 && !abort;

  // The region sizes are counted as the pieces arrive, so that the claims'
  // values need no adder when the bin is complete. A pixel unit reads one
  // word per started word of each region and one word at least in layer 0.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loading    <= 1'b0;
      finishing  <= 1'b0;
      load_seq   <= '0;
      load_index <= '0;
      layer_seen <= '0;
      load_last  <= '0;
      load_upper <= '0;
      for (int l = 0; l < 2; l++) layer_count[l] <= '0;
    end else if (abort) begin
      loading    <= 1'b0;
      finishing  <= 1'b0;
      load_seq   <= '0;
    end else begin
      if (take_head) begin
        loading    <= pc_count != '0;
        load_index <= '0;
        layer_seen <= '0;
        load_last  <= '0;
        load_upper <= '0;
        for (int l = 0; l < 2; l++) layer_count[l] <= '0;
      end else if (take_piece) begin
        load_index             <= load_index + 1'b1;
        layer_count[layer_now] <= layer_count[layer_now] + 1'b1;
        layer_seen[layer_now]  <= 1'b1;
        if (!layer_index[0] && (layer_now || layer_seen[0])) load_last <= load_last + 1'b1;
        if (layer_now) load_upper <= layer_index[6:1];
        if (last_piece) begin
          loading   <= 1'b0;
          finishing <= 1'b1;
        end
      end
      if (finishing && cancel_done) finishing <= 1'b0;
      if (load_done) load_seq <= load_seq + 1'b1;
    end

  // Every piece is written as it arrives, slot 0 with a copy of itself in
  // slot 1 and slot 1 together with the slot 0 piece of its layer, so a
  // region's last word needs no write of its own. The write goes through
  // a register because the layer selects both the address and the data.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) store <= 1'b0;
    else        store <= take_piece;

  always_ff @(posedge clk) begin
    store_addr <= {write_buf, layer_now, piece_slot[6:1]};
    store_data <= {pc_piece, piece_slot[0] ? load_low[layer_now] : pc_piece};
    if (take_piece && !piece_slot[0]) load_low[layer_now] <= pc_piece;
  end

  always_ff @(posedge clk)
    if (take_head) begin
      meta_row[write_buf] <= pc_row;
      meta_col[write_buf] <= pc_col;
      load_count          <= pc_count;
    end

  always_ff @(posedge clk)
    if (load_done) begin
      meta_last_word[write_buf]    <= load_last;
      meta_upper_last[write_buf]   <= load_upper;
      meta_upper[write_buf]        <= layer_seen[1];
      meta_upper_single[write_buf] <= load_upper == '0;
      meta_lower_empty[write_buf]  <= !layer_seen[0];
      meta_odd[write_buf][0]       <= layer_count[0][0];
      meta_odd[write_buf][1]       <= layer_count[1][0];
      meta_single[write_buf]       <= load_last == '0;
    end

  // ------------------------------------------------------------------
  // Claims. Pixel pair k of a bin is line k >> 2, pixels 2 (k & 3) and
  // 2 (k & 3) + 1. The quad takes k = front, front + 1 and the pair takes
  // k = back; gap counts the pairs left between them.
  //
  // The claims of a cycle decide the scanners' next units, so they must be
  // shallow. Everything they read is a register: whether each group's
  // current and next bin are loaded, and per buffer whether 1, 2 or 3 pairs
  // are left. The counts after a claim are chosen from values prepared
  // from the registers, so no adder follows a claim.

  logic [5:0] front [2];
  logic [5:0] front_next [2];   // front + 2
  logic [4:0] back [2];
  logic [4:0] back_next [2];    // back - 1
  logic [5:0] gap [2];
  logic [2:0] room [2];         // room[b][i]: gap > i
  logic [1:0] seq [2];          // bin in which each group claims next
  logic [1:0] here_loaded;
  logic [1:0] next_loaded;      // and the bin after it too
  logic [1:0] here_buf;
  logic [1:0] want;
  logic [1:0] claim;
  logic [1:0] claim_buf;
  logic [4:0] claim_pair [2];
  logic [1:0] scan_busy;        // [group], scanning a unit of scan_buf
  logic [1:0] scan_buf;
  logic [1:0] here_spent;
  logic [1:0] release_buf;

  assign here_buf[0] = seq[0][0];
  assign here_buf[1] = seq[1][0];

  // Each group claims in its own bin, else in the next one once its own
  // has nothing left for it. The quad is served first: when it claims in
  // the bin the pair chose and leaves no pair there, the pair waits a cycle
  // and decides again from the new counts. The wants come last, so that
  // only they are on the path through both decisions.
  logic quad_here, quad_can, quad_buf;
  logic pair_here, pair_can, pair_buf;
  logic quad_blocks_pair;

  assign quad_here = here_loaded[0] && room[here_buf[0]][1];
  assign quad_can  = quad_here || (next_loaded[0] && room[!here_buf[0]][1]);
  assign quad_buf  = quad_here ? here_buf[0] : !here_buf[0];
  assign pair_here = here_loaded[1] && room[here_buf[1]][0];
  assign pair_can  = pair_here || (next_loaded[1] && room[!here_buf[1]][0]);
  assign pair_buf  = pair_here ? here_buf[1] : !here_buf[1];

  assign quad_blocks_pair = quad_can && quad_buf == pair_buf && !room[pair_buf][2];

  assign claim[0]     = want[0] && quad_can;
  assign claim[1]     = want[1] && pair_can && !(want[0] && quad_blocks_pair);
  assign claim_buf[0] = quad_buf;
  assign claim_buf[1] = pair_buf;

  assign claim_pair[0] = front[claim_buf[0]][4:0];
  assign claim_pair[1] = back[claim_buf[1]];

  // a group with nothing left in a loaded bin claims beyond it
  assign here_spent[0] = here_loaded[0] && !room[here_buf[0]][1];
  assign here_spent[1] = here_loaded[1] && !room[here_buf[1]][0];

  // A bin is left for good once every pair is claimed, both groups claim
  // beyond it and neither scanner reads it any more. A group still in the
  // bin before it has not passed it yet, even if nothing is left for it.
  for (genvar b = 0; b < 2; b++) begin : g_release
    logic [1:0] own_seq;
    assign own_seq        = {tag[b], 1'(b)};
    assign release_buf[b] = full[b] && !room[b][0]
                         && seq[0] != own_seq && seq[0] != own_seq - 2'd1
                         && seq[1] != own_seq && seq[1] != own_seq - 2'd1
                         && !(scan_busy[0] && scan_buf[0] == 1'(b))
                         && !(scan_busy[1] && scan_buf[1] == 1'(b));
  end

  // buffer and pointer state, with the loaded flags formed from its next
  // value so that the claims find them in registers
  logic [1:0] full_next;
  logic [1:0] tag_next;
  logic [1:0] seq_next [2];

  always_comb begin
    full_next = full;
    tag_next  = tag;
    for (int b = 0; b < 2; b++)
      if (load_done && write_buf == 1'(b)) begin
        full_next[b] = 1'b1;
        tag_next[b]  = load_seq[1];
      end else if (release_buf[b]) begin
        full_next[b] = 1'b0;
      end
    // a pointer may trail by one cycle, which the look at the next bin covers
    for (int g = 0; g < 2; g++)
      seq_next[g] = seq[g] + 2'(here_spent[g]);
    if (abort) begin
      full_next   = '0;
      seq_next[0] = '0;
      seq_next[1] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      full        <= '0;
      seq[0]      <= '0;
      seq[1]      <= '0;
      here_loaded <= '0;
      next_loaded <= '0;
    end else begin
      full   <= full_next;
      seq[0] <= seq_next[0];
      seq[1] <= seq_next[1];
      for (int g = 0; g < 2; g++) begin
        logic [1:0] ahead;
        ahead = seq_next[g] + 1'b1;
        here_loaded[g] <= full_next[seq_next[g][0]] && tag_next[seq_next[g][0]] == seq_next[g][1];
        next_loaded[g] <= full_next[seq_next[g][0]] && tag_next[seq_next[g][0]] == seq_next[g][1]
                       && full_next[ahead[0]] && tag_next[ahead[0]] == ahead[1];
      end
    end

  always_ff @(posedge clk) tag <= tag_next;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      logic       quad_takes, pair_takes;
      logic [5:0] less [4];
      logic [6:1] at_least;
      quad_takes = claim[0] && claim_buf[0] == 1'(b);
      pair_takes = claim[1] && claim_buf[1] == 1'(b);
      for (int d = 0; d < 4; d++) less[d] = gap[b] - 6'(d);
      for (int i = 1; i <= 6; i++) at_least[i] = gap[b] >= 6'(i);
      if (load_done && write_buf == 1'(b)) begin
        front[b]      <= '0;
        front_next[b] <= 6'd2;
        back[b]       <= 5'd31;
        back_next[b]  <= 5'd30;
        gap[b]        <= 6'd32;
        room[b]       <= '1;
      end else begin
        if (quad_takes) begin
          front[b]      <= front_next[b];
          front_next[b] <= front_next[b] + 6'd2;
        end
        if (pair_takes) begin
          back[b]      <= back_next[b];
          back_next[b] <= back_next[b] - 1'b1;
        end
        gap[b] <= less[{quad_takes, pair_takes}];
        for (int i = 0; i < 3; i++)
          room[b][i] <= at_least[i + 1 + 32'({quad_takes, pair_takes})];
      end
    end

  // ------------------------------------------------------------------
  // One scanner, queue and issuer per group

  logic [1:0] group_idle;

  for (genvar s = 0; s < 2; s++) begin : g_group
    // Each group takes the abort from a register of its own, in the same
    // cycle as the unit's, because one register for both groups is placed
    // between them and its fanout crosses the device. Kept, or synthesis
    // would merge the copies.
    logic group_abort;

    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) group_abort <= 1'b0;
      else        group_abort <= rend_abort;

    localparam int LANES       = s == 0 ? 4 : 2;
    localparam int SPAN        = 64 * (LANES - 1);
    localparam int QUEUE_ADDR  = 4;
    localparam int QUEUE_DEPTH = 1 << QUEUE_ADDR;

    logic [WORD_BITS-1:0] mem [256];

    always_ff @(posedge clk)
      if (store) mem[store_addr] <= store_data;

    // Scan of the claimed unit: the layer-1 region from word 127 down, then
    // the layer-0 region from word 0 up. A pixel unit without layer-0
    // pieces still reads one word, which keeps nothing, to close its
    // layer-0 unit.
    logic       scanning;
    logic       unit_buf;
    logic [4:0] unit_pair;
    logic [6:0] word_next;      // the next word of the pixel unit, both regions
    logic [6:0] last_word;
    logic       at_end;
    logic [6:0] address;
    logic       upper;          // reading the layer-1 region
    logic [5:0] upper_last;
    logic       upper_end;      // last word of the layer-1 region
    logic       lower_empty;
    logic [1:0] odd_count;
    logic       has_credit;
    logic       issue;
    logic       at_end_next;
    logic       credit_next;

    assign issue        = scanning && has_credit;
    assign scan_busy[s] = scanning;
    assign scan_buf[s]  = unit_buf;
    assign at_end_next  = claim[s] ? meta_single[claim_buf[s]] : issue ? word_next == last_word : at_end;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) scanning <= 1'b0;
      else if (group_abort) scanning <= 1'b0;
      else if (claim[s]) scanning <= 1'b1;
      else if (issue && at_end) scanning <= 1'b0;

    always_ff @(posedge clk)
      if (claim[s]) begin
        unit_buf    <= claim_buf[s];
        unit_pair   <= claim_pair[s];
        word_next   <= 7'd1;
        last_word   <= meta_last_word[claim_buf[s]];
        upper       <= meta_upper[claim_buf[s]];
        address     <= {7{meta_upper[claim_buf[s]]}};
        upper_last  <= meta_upper_last[claim_buf[s]];
        upper_end   <= meta_upper[claim_buf[s]] && meta_upper_single[claim_buf[s]];
        lower_empty <= meta_lower_empty[claim_buf[s]];
        odd_count   <= {meta_odd[claim_buf[s]][1], meta_odd[claim_buf[s]][0]};
      end else if (issue) begin
        word_next <= word_next + 1'b1;
        upper_end <= upper && !upper_end && word_next[5:0] == upper_last;
        if (upper_end) begin
          upper   <= 1'b0;
          address <= '0;
        end else begin
          address <= upper ? address - 1'b1 : address + 1'b1;
        end
      end

    always_ff @(posedge clk) at_end <= at_end_next;

    // The pair bits of each buffer are a distributed RAM of their own. Both
    // are read and one is chosen a stage later, so that the read is no
    // deeper than the 128 words of release 1.2, and yosys does not put a
    // RAM of 256 words into a block RAM of its own in each group.
    logic [7:0] kill_read [2];

    for (genvar b = 0; b < 2; b++) begin : g_kill
      logic [7:0] kill_mem [128];

      always_ff @(posedge clk)
        if (kill_write && write_buf == 1'(b)) kill_mem[kill_word] <= kill_bits;

      always_ff @(posedge clk) kill_read[b] <= kill_mem[address];
    end

    // The claims sit between the two groups and loop back into both within
    // a cycle, so they read copies of the scan state kept beside them.
    logic claim_scanning, claim_credit, claim_at_end;

    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) claim_scanning <= 1'b0;
      else if (group_abort) claim_scanning <= 1'b0;
      else if (claim[s]) claim_scanning <= 1'b1;
      else if (issue && at_end) claim_scanning <= 1'b0;

    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) claim_credit <= 1'b1;
      else claim_credit <= group_abort || credit_next;

    (* keep *) always_ff @(posedge clk) claim_at_end <= at_end_next;

    assign want[s] = !claim_scanning || (claim_credit && claim_at_end);

    // read and tag
    typedef struct packed {
      logic       unit_end;     // of a layer unit
      logic       layer;
      logic       no_piece;
      logic       high_valid;
      logic [4:0] pair;
      logic [2:0] row;
      logic [6:0] col;
    } scan_tag_t;

    typedef struct packed {
      logic       unit_end;
      logic       layer;
      logic [7:0] kill;
      logic [4:0] pair;
      logic [2:0] row;
      logic [6:0] col;
    } unit_tag_t;

    logic      r0_valid, r1_valid, p2_valid, p3_valid, p4_valid, r5_valid;
    scan_tag_t r0_tag, r1_tag;
    unit_tag_t p2_tag, p3_tag, p4_tag;
    logic [WORD_BITS-1:0] r0_word, r1_word;
    logic                 r0_buffer;
    logic [7:0]           r1_kill;

    // The block RAM output is registered once more before any logic,
    // because its clock-to-output delay alone takes half the cycle.
    always_ff @(posedge clk) begin
      r0_word <= mem[{unit_buf, address}];
      r1_word <= r0_word;
      r1_tag  <= r0_tag;
      r1_kill <= kill_read[r0_buffer];
      r0_tag.unit_end   <= upper ? upper_end : at_end;
      r0_tag.layer      <= upper;
      r0_tag.no_piece   <= !upper && lower_empty;
      r0_tag.high_valid <= !(upper ? upper_end && odd_count[1] : at_end && odd_count[0]);
      r0_buffer         <= unit_buf;
      r0_tag.pair       <= unit_pair;
      r0_tag.row        <= meta_row[unit_buf];
      r0_tag.col        <= meta_col[unit_buf];
    end

    always_ff @(posedge clk) begin
      p2_tag <= '{r1_tag.unit_end, r1_tag.layer, r1_kill, r1_tag.pair, r1_tag.row, r1_tag.col};
      p3_tag <= p2_tag;
      p4_tag <= p3_tag;
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        {r0_valid, r1_valid, p2_valid, p3_valid, p4_valid, r5_valid} <= '0;
      end else if (group_abort) begin
        {r0_valid, r1_valid, p2_valid, p3_valid, p4_valid, r5_valid} <= '0;
      end else begin
        r0_valid <= issue;
        r1_valid <= r0_valid;
        p2_valid <= r1_valid;
        p3_valid <= p2_valid;
        p4_valid <= p3_valid;
        r5_valid <= p4_valid;
      end

    // offsets of lane 0 from the four corners
    typedef struct packed {
      logic [1:0]         al;
      logic [1:0]         ar;
      logic signed [11:0] dx_bl;
      logic signed [11:0] dx_br;
      logic signed [11:0] dx_tl;
      logic signed [11:0] dx_tr;
      logic signed [11:0] dy_b;
      logic signed [11:0] dy_t;
    } near_t;

    function automatic logic signed [13:0] along(logic signed [13:0] dx, logic [1:0] side_type,
                                                 logic signed [13:0] height);
      case (side_type)
        TYPE_POS: return dx - height;
        TYPE_NEG: return dx + height;
        default:  return dx;
      endcase
    endfunction

    // lane-0 pixel centre of the unit, bin-relative q
    logic signed [13:0] centre_x, centre_y;

    assign centre_x = $signed({5'd0, r1_tag.pair[1:0], 7'd32});
    assign centre_y = $signed({5'd0, r1_tag.pair[4:2], 6'd32});

    logic [7:0]       r5_keep;
    logic [3:0]       r5_mask [2];
    near_t            r5_near [2];
    logic [7:0]       keep;
    logic [1:0]       keeps;

    for (genvar j = 0; j < 2; j++) begin : g_piece
      piece_t             r1_piece;
      logic               p2_valid_piece;
      logic [1:0]         p2_al, p2_ar;
      logic signed [13:0] p2_dx_bl, p2_dx_br, p2_dy_b, p2_dy_t, p2_height;

      logic               p3_valid_piece;
      logic [1:0]         p3_al, p3_ar;
      logic signed [13:0] p3_dx [4];     // bl, br, tl, tr
      logic signed [11:0] p3_dy_b, p3_dy_t;
      logic signed [13:0] p3_u_left, p3_u_right;
      logic signed [13:0] p3_left_x, p3_right_x;
      logic               p3_bottom_in, p3_bottom_low, p3_top_in, p3_top_low;

      logic               p4_valid_piece;
      near_t              p4_near;
      logic [LANES-1:0]   p4_left_x, p4_left_u, p4_right_x, p4_right_u;
      logic               p4_right_reach;
      logic [3:0]         p4_x_inside;
      logic               p4_bottom_in, p4_bottom_low, p4_top_in, p4_top_low;

      assign r1_piece = r1_word[PIECE_BITS*j +: PIECE_BITS];

      // synthesis translate_off
      always @(posedge clk or negedge rst_n)
        if (rst_n && r1_valid && (j == 0 || r1_tag.high_valid) && !r1_tag.no_piece)
          region_layer: assert (r1_piece.layer == r1_tag.layer)
            else $error("group_sched %m: a piece of layer %0d read from the layer-%0d region",
                        r1_piece.layer, r1_tag.layer);
      // synthesis translate_on

      // differences from the unit's lane-0 centre
      always_ff @(posedge clk) begin
        p2_valid_piece <= (j == 0 || r1_tag.high_valid) && !r1_tag.no_piece;
        p2_al     <= r1_piece.al;
        p2_ar     <= r1_piece.ar;
        p2_dx_bl  <= centre_x - 14'(r1_piece.xl);
        p2_dx_br  <= centre_x - 14'(r1_piece.xr);
        p2_dy_b   <= centre_y - 14'(r1_piece.y0);
        p2_dy_t   <= centre_y - 14'(r1_piece.y1);
        p2_height <= 14'(r1_piece.y1) - 14'(r1_piece.y0);
      end

      // top corners, U of both sides, the corner that bounds each side in
      // the window test, and the tests in W
      always_ff @(posedge clk) begin
        p3_valid_piece <= p2_valid_piece;
        p3_al         <= p2_al;
        p3_ar         <= p2_ar;
        p3_dx[0]      <= p2_dx_bl;
        p3_dx[1]      <= p2_dx_br;
        p3_dx[2]      <= along(p2_dx_bl, p2_al, p2_height);
        p3_dx[3]      <= along(p2_dx_br, p2_ar, p2_height);
        p3_dy_b       <= 12'(p2_dy_b);
        p3_dy_t       <= 12'(p2_dy_t);
        p3_u_left     <= along(p2_dx_bl, p2_al, p2_dy_b);
        p3_u_right    <= along(p2_dx_br, p2_ar, p2_dy_b);
        p3_left_x     <= p2_al == TYPE_NEG ? along(p2_dx_bl, p2_al, p2_height) : p2_dx_bl;
        p3_right_x    <= p2_ar == TYPE_POS ? along(p2_dx_br, p2_ar, p2_height) : p2_dx_br;
        p3_bottom_in  <= p2_dy_b > -14'sd448;
        p3_bottom_low <= p2_dy_b < 14'sd448;
        p3_top_in     <= p2_dy_t > -14'sd448;
        p3_top_low    <= p2_dy_t < 14'sd448;
      end

      // Window tests per lane. The left boundary of the piece inside the
      // window's rows is leftmost at its lower end for type +1 (the corner
      // or the window's bottom row) and at its upper end for type -1, and
      // both ends must pass. The right boundary likewise.
      always_ff @(posedge clk) begin
        p4_valid_piece <= p3_valid_piece;
        p4_near.al     <= p3_al;
        p4_near.ar     <= p3_ar;
        p4_near.dx_bl  <= 12'(p3_dx[0]);
        p4_near.dx_br  <= 12'(p3_dx[1]);
        p4_near.dx_tl  <= 12'(p3_dx[2]);
        p4_near.dx_tr  <= 12'(p3_dx[3]);
        p4_near.dy_b   <= p3_dy_b;
        p4_near.dy_t   <= p3_dy_t;
        for (int lane = 0; lane < LANES; lane++) begin
          p4_left_x[lane]  <= p3_left_x > 14'(-448 - 64 * lane);
          p4_left_u[lane]  <= p3_al == TYPE_VERT || p3_u_left > 14'(-896 - 64 * lane);
          p4_right_x[lane] <= p3_right_x < 14'(448 - 64 * lane);
          p4_right_u[lane] <= p3_ar == TYPE_VERT || p3_u_right < 14'(896 - 64 * lane);
        end
        // drop rule of the right side; the left side and the bottom row
        // only fail where the piece already misses every window
        p4_right_reach <= p3_ar == TYPE_VERT ? p3_u_right > 14'(-448 - SPAN)
                                             : p3_u_right > 14'(-896 - SPAN);
        for (int c = 0; c < 4; c++)
          p4_x_inside[c] <= p3_dx[c] > -14'sd448 && p3_dx[c] < 14'(448 - SPAN);
        p4_bottom_in  <= p3_bottom_in;
        p4_bottom_low <= p3_bottom_low;
        p4_top_in     <= p3_top_in;
        p4_top_low    <= p3_top_low;
      end

      // A paired vertex strictly inside every lane window is skipped,
      // because both of its pieces then meet every window and the two
      // lookups cancel in every lane. The side and edge skips need no
      // logic: they only ever claim vertices of pieces that meet no window.
      logic [LANES-1:0] lanes_met;
      logic [3:0]       reach, paired;

      assign lanes_met = {LANES{p4_valid_piece && p4_bottom_in && p4_top_low}}
                       & p4_left_x & p4_left_u & p4_right_x & p4_right_u;
      assign reach     = {p4_right_reach && p4_top_in, p4_top_in, p4_right_reach, 1'b1};
      assign paired    = p4_tag.kill[4*j +: 4] & p4_x_inside
                       & {{2{p4_top_in && p4_top_low}}, {2{p4_bottom_in && p4_bottom_low}}};
      assign keep[4*j +: 4] = {4{lanes_met != '0}} & reach & ~paired;
      assign keeps[j]       = lanes_met != '0 && (reach & ~paired) != '0;

      always_ff @(posedge clk) begin
        r5_mask[j] <= 4'(lanes_met);
        r5_near[j] <= p4_near;
      end
    end

    logic       r5_layer;
    logic [4:0] r5_pair;
    logic [2:0] r5_row;
    logic [6:0] r5_col;

    always_ff @(posedge clk) begin
      r5_keep  <= keep;
      r5_layer <= p4_tag.layer;
      r5_pair  <= p4_tag.pair;
      r5_row   <= p4_tag.row;
      r5_col   <= p4_tag.col;
    end

    function automatic logic [2:0] lowest(logic [7:0] bits);
      lowest = '0;
      for (int i = 7; i >= 0; i--) if (bits[i]) lowest = 3'(i);
    endfunction

    // the bits above the lowest set one
    function automatic logic [7:0] rest_of(logic [7:0] bits);
      logic below;
      below = 1'b0;
      for (int i = 0; i < 8; i++) begin
        rest_of[i] = bits[i] && below;
        below      = below || bits[i];
      end
    endfunction

    function automatic logic several(logic [7:0] bits);
      return rest_of(bits) != '0;
    endfunction

    // ------------------------------------------------------------------
    // Hold, queue and head. The newest word that keeps a vertex is held
    // until the next such word or the end of its unit, so that it can be
    // queued with its last flag. The queue holds whole words and the head
    // is the word being sent, one kept vertex per cycle.
    //
    // An entry is about 190 bits wide and is placed over a wide area, so
    // the held, queue and head registers are cut into slices, and each
    // slice keeps its own copy of the whole control state and decides its
    // own enables. The copies start equal and see the same inputs, so they
    // stay equal. Slice 0's copy drives the rest of the group. The keep
    // mask and its lowest vertex change on every send and live in the
    // group, beside the token multiplexer.

    typedef struct packed {
      logic       layer;
      logic [4:0] pair;
      logic [2:0] row;
      logic [6:0] col;
      logic [3:0] mask_1;
      logic [3:0] mask_0;
      near_t      near_1;
      near_t      near_0;
    } word_data_t;

    localparam int DATA_BITS  = $bits(word_data_t);
    localparam int SLICES     = 4;
    localparam int SLICE_BITS = (DATA_BITS + SLICES - 1) / SLICES;
    localparam int MASK_BITS  = 11;               // keep and first, in slice 0

    word_data_t                            incoming_data;
    logic [DATA_BITS-1:0]                  incoming_bits;
    logic [DATA_BITS-1:0]                  head_bits;
    word_data_t                            head_data;
    logic [MASK_BITS-1:0]                  queue_out_mask;
    logic                                  incoming_more;
    logic                                  lead_hold, lead_pop, lead_send, lead_r5_valid;
    logic                                  lead_held_valid, lead_queue_empty, lead_head_valid;
    logic                                  lead_head_more, lead_head_last, lead_room;
    logic [7:0]                            head_keep;
    logic [2:0]                            head_first;
    logic [7:0]                            head_rest;
    logic                                  rest_more;
    logic                                  closing;
    logic                                  lane_ready;

    assign incoming_data = '{r5_layer, r5_pair, r5_row, r5_col, r5_mask[1], r5_mask[0], r5_near[1], r5_near[0]};
    assign incoming_bits = incoming_data;
    assign incoming_more = several(r5_keep);
    assign head_data     = head_bits;
    assign head_rest     = rest_of(head_keep);
    assign rest_more     = several(head_rest);

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      localparam int WIDTH = k == SLICES - 1 ? DATA_BITS - (SLICES - 1) * SLICE_BITS : SLICE_BITS;
      localparam int BITS  = WIDTH + (k == 0 ? MASK_BITS : 0);

      // control state, one copy per slice
      logic                  abort_copy;
      logic                  r5_valid_copy, r5_any_copy, r5_end_copy, r5_close_copy;
      logic                  held_valid, held_last, held_more;
      logic [QUEUE_ADDR-1:0] queue_wptr, queue_rptr;
      logic [QUEUE_ADDR:0]   queue_level;
      logic                  queue_empty, queue_one;
      logic                  head_valid, head_more;
      logic [1:0]            out_wptr_copy, out_rptr_copy;
      logic                  out_room_copy;
      logic                  hold, push, pop, send, push_last;
      logic [BITS-1:0]       held_bits;
      logic [BITS+1:0]       queue_mem [QUEUE_DEPTH];
      logic [BITS+1:0]       queue_out;
      logic [WIDTH-1:0]      head_slice;
      logic [BITS-1:0]       in_bits;

      if (k == 0) begin : g_mask
        assign in_bits        = {r5_keep, lowest(r5_keep), incoming_bits[0 +: WIDTH]};
        assign queue_out_mask = queue_out[WIDTH +: MASK_BITS];
      end else begin : g_plain
        assign in_bits = incoming_bits[k*SLICE_BITS +: WIDTH];
      end

      (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          abort_copy    <= 1'b0;
          r5_valid_copy <= 1'b0;
        end else begin
          abort_copy    <= rend_abort;
          r5_valid_copy <= !abort_copy && p4_valid;
        end

      // A layer-0 unit that keeps no vertex still sends an empty last token,
      // and a layer-1 unit that keeps none is not sent at all.
      (* keep *) always_ff @(posedge clk) begin
        r5_any_copy   <= keeps != '0;
        r5_end_copy   <= p4_tag.unit_end;
        r5_close_copy <= p4_tag.unit_end && !p4_tag.layer;
      end

      always_comb begin
        push      = 1'b0;
        push_last = held_last;
        hold      = 1'b0;
        if (r5_valid_copy) begin
          if (held_valid && held_last) begin
            push = 1'b1;
            hold = r5_any_copy || r5_close_copy;
          end else if (held_valid) begin
            push      = r5_any_copy || r5_end_copy;
            push_last = !r5_any_copy;
            hold      = r5_any_copy;
          end else begin
            hold = r5_any_copy || r5_close_copy;
          end
        end else if (held_valid && held_last) begin
          push = 1'b1;
        end
      end

      assign queue_out = queue_mem[queue_rptr];
      assign send      = head_valid && out_room_copy;
      assign pop       = !queue_empty && (!head_valid || (send && !head_more));

      (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) held_valid <= 1'b0;
        else if (abort_copy) held_valid <= 1'b0;
        else if (hold) held_valid <= 1'b1;
        else if (push) held_valid <= 1'b0;

      (* keep *) always_ff @(posedge clk)
        if (hold) {held_last, held_more, held_bits} <= {r5_end_copy, incoming_more, in_bits};

      always_ff @(posedge clk)
        if (push) queue_mem[queue_wptr] <= {push_last, held_more, held_bits};

      (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          queue_wptr  <= '0;
          queue_rptr  <= '0;
          queue_level <= '0;
          queue_empty <= 1'b1;
          queue_one   <= 1'b0;
        end else if (abort_copy) begin
          queue_wptr  <= '0;
          queue_rptr  <= '0;
          queue_level <= '0;
          queue_empty <= 1'b1;
          queue_one   <= 1'b0;
        end else begin
          if (push) queue_wptr <= queue_wptr + 1'b1;
          if (pop)  queue_rptr <= queue_rptr + 1'b1;
          if (push && !pop)      queue_level <= queue_level + 1'b1;
          else if (pop && !push) queue_level <= queue_level - 1'b1;
          queue_empty <= !push && (queue_empty || (queue_one && pop));
          queue_one   <= push ? (queue_empty || (queue_one && pop))
                      : pop  ? queue_level == (QUEUE_ADDR+1)'(2)
                             : queue_one;
        end

      // The output queue's pointers are kept here as well, so that the room
      // flag is beside the enables it feeds rather than at the lanes.
      (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          head_valid    <= 1'b0;
          out_wptr_copy <= '0;
          out_rptr_copy <= '0;
          out_room_copy <= 1'b0;
        end else begin
          logic [1:0] wptr_next;
          logic [1:0] rptr_next;
          wptr_next = out_wptr_copy + 2'((send && !abort_copy) || (closing && out_room_copy));
          rptr_next = out_rptr_copy + 2'(out_wptr_copy != out_rptr_copy && lane_ready);
          out_wptr_copy <= wptr_next;
          out_rptr_copy <= rptr_next;
          out_room_copy <= wptr_next - rptr_next != 2'd2;
          if (abort_copy)              head_valid <= 1'b0;
          else if (pop)                head_valid <= 1'b1;
          else if (send && !head_more) head_valid <= 1'b0;
        end

      (* keep *) always_ff @(posedge clk)
        if (pop) head_more <= queue_out[BITS];
        else if (send) head_more <= rest_more;

      always_ff @(posedge clk)
        if (pop) head_slice <= queue_out[WIDTH-1:0];

      assign head_bits[k*SLICE_BITS +: WIDTH] = head_slice;

      if (k == 0) begin : g_lead
        logic head_last;

        always_ff @(posedge clk)
          if (pop) head_last <= queue_out[BITS+1];

        assign lead_hold        = hold;
        assign lead_pop         = pop;
        assign lead_send        = send;
        assign lead_r5_valid    = r5_valid_copy;
        assign lead_held_valid  = held_valid;
        assign lead_queue_empty = queue_empty;
        assign lead_head_valid  = head_valid;
        assign lead_head_more   = head_more;
        assign lead_head_last   = head_last;
        assign lead_room        = out_room_copy;
      end
    end

    logic queue_pop;
    logic credit_drop;
    logic send;
    logic head_done;

    assign queue_pop   = lead_pop;
    assign send        = lead_send;
    assign head_done   = !lead_head_more;
    assign credit_drop = lead_r5_valid && !lead_hold;

    // the keep mask of the head holds the vertices still to send
    always_ff @(posedge clk)
      if (queue_pop) begin
        {head_keep, head_first} <= queue_out_mask;
      end else if (send) begin
        head_keep  <= head_rest;
        head_first <= lowest(head_rest);
      end

    // Every word read holds one queue entry from issue until it is dropped
    // or leaves the queue, so the scan pipeline never stalls. Returned
    // entries count one cycle late to keep the issuer out of this loop.
    logic [QUEUE_ADDR:0] credits;
    logic [1:0]          credit_back;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        credits     <= (QUEUE_ADDR+1)'(QUEUE_DEPTH);
        has_credit  <= 1'b1;
        credit_back <= '0;
      end else if (group_abort) begin
        credits     <= (QUEUE_ADDR+1)'(QUEUE_DEPTH);
        has_credit  <= 1'b1;
        credit_back <= '0;
      end else begin
        credit_back <= 2'(credit_drop) + 2'(queue_pop);
        credits     <= credits - (QUEUE_ADDR+1)'(issue) + (QUEUE_ADDR+1)'(credit_back);
        has_credit  <= credit_next;
      end

    assign credit_next = credits - (QUEUE_ADDR+1)'(issue) + (QUEUE_ADDR+1)'(credit_back) != '0;

    // issuer; the index of the next vertex to send is kept ready in a
    // register, so sending is a plain multiplexer
    logic [2:0] head_index;
    near_t      head_near;
    logic [1:0] corner;
    vertex_t    token;

    assign head_index = head_first;
    assign head_near  = head_index[2] ? head_data.near_1 : head_data.near_0;
    assign corner     = head_index[1:0];

    // corners in order bl, br, tl, tr with signs +, -, -, +
    always_comb begin
      token.last  = head_done && lead_head_last;
      token.empty = head_keep == '0;
      token.mask  = head_keep == '0 ? '0 : head_index[2] ? head_data.mask_1 : head_data.mask_0;
      token.px    = {head_data.col, head_data.pair[1:0], 1'b0};
      token.line  = {head_data.row, head_data.pair[4:2]};
      token.layer = head_data.layer;
      token.neg   = corner == 2'd1 || corner == 2'd2;
      token.vtype = corner[0] ? head_near.ar : head_near.al;
      case (corner)
        2'd0:    token.dx = head_near.dx_bl;
        2'd1:    token.dx = head_near.dx_br;
        2'd2:    token.dx = head_near.dx_tl;
        default: token.dx = head_near.dx_tr;
      endcase
      token.dy = corner[1] ? head_near.dy_t : head_near.dy_b;
    end

    // Tokens leave through a two-entry output queue whose room is a
    // register, and then through a register slice. The queue alone was
    // placed beside the render core it feeds, which left its write enable
    // and data crossing the device; behind the slice it stays here and
    // only the slice's registers cross. The queue is in flip-flops, because
    // a distributed RAM is placed by the render core as well.
    (* ram_style = "logic" *)
    vertex_t    out_mem [2];
    logic [1:0] out_wptr, out_rptr;
    logic       out_valid;
    logic       out_push;
    logic       out_pop;
    vertex_t    out_in;
    vertex_t    last_sent;

    // out_valid is a register, so the slice's load enables need one LUT
    // after the render core's ready, which crosses the device.
    assign out_pop = out_valid && lane_ready;

    skid_buffer #(.WIDTH($bits(vertex_t))) u_lane_slice (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (1'b0),
      .in_valid (out_valid),
      .in_ready (lane_ready),
      .in_data  (out_mem[out_rptr[0]]),
      .out_valid(vx_valid[s]),
      .out_ready(vx_ready[s]),
      .out_data (vx_data[s])
    );

    // The lanes have no abort of their own. Tokens already queued for them
    // are still delivered, and a pixel unit left open is then closed, so
    // that the next band does not add to its sums and no part queue keeps
    // a layer-1 entry without its layer-0 partner. An open layer unit gets
    // an empty last token of its own layer, and a pixel unit whose layer-1
    // unit was sent gets an empty layer-0 unit after it. Its pixels belong
    // to the dropped row and the band buffer discards them. The last token
    // sent is the newest entry of the output queue.
    logic unit_open;     // a layer unit has tokens out and no last
    logic lower_owed;    // a layer-1 unit is out and its layer-0 unit has not begun
    logic send_close;
    logic open_after, owed_after;

    assign send_close = closing && lead_room;
    assign out_push   = (send && !group_abort) || send_close;
    assign last_sent  = out_mem[!out_wptr[0]];

    always_comb begin
      out_in = token;
      if (!send || group_abort) begin
        out_in       = last_sent;
        out_in.last  = 1'b1;
        out_in.empty = 1'b1;
        out_in.mask  = '0;
        out_in.layer = unit_open && last_sent.layer;
      end
    end

    always_ff @(posedge clk)
      if (out_push) out_mem[out_wptr[0]] <= out_in;

    always_comb begin
      open_after = unit_open;
      owed_after = lower_owed;
      if (send && !group_abort) begin
        open_after = !token.last;
        owed_after = token.layer;
      end
      if (send_close) begin
        open_after = 1'b0;
        owed_after = unit_open && lower_owed;
      end
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        unit_open  <= 1'b0;
        lower_owed <= 1'b0;
        closing    <= 1'b0;
        out_wptr   <= '0;
        out_rptr   <= '0;
        out_valid  <= 1'b0;
      end else begin
        out_wptr   <= out_wptr + 2'(out_push);
        out_rptr   <= out_rptr + 2'(out_pop);
        out_valid  <= out_wptr + 2'(out_push) != out_rptr + 2'(out_pop);
        unit_open  <= open_after;
        lower_owed <= owed_after;
        if (group_abort)     closing <= open_after || owed_after;
        else if (send_close) closing <= owed_after;
      end

    assign group_idle[s] = !scanning && !r0_valid && !r1_valid && !p2_valid && !p3_valid && !p4_valid
                        && !r5_valid && !lead_held_valid && lead_queue_empty && !lead_head_valid
                        && !out_valid && !vx_valid[s] && !closing;
  end

  // Registered so that no combinational path leaves the unit. A header
  // taken in this cycle already counts as work.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) idle <= 1'b1;
    else idle <= group_idle == 2'b11 && full == '0 && !loading && !finishing && !empty_done
              && !(pc_valid && piece_ready);
endmodule
