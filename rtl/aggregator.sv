// Sums the lane results of each CTU up the quadtree, decides for every inner
// node whether it may and must split, and writes all 85 node words into the
// CTU's node SRAM. A beat waits in a holding register, then a serializer
// writes one node a cycle: the beat's leaves, then the nodes that it closes.
// Each written node is added into its parent's open sums, which stay in flops.
// Banks and node SRAMs alternate by CTU, and a bank is refilled only after
// the walker and the prior have released it.
module aggregator
  import hmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Active thresholds
  input  logic [2:0][SCORE_W-1:0]          thr_lo,
  input  logic [2:0][SCORE_W-1:0]          thr_hi,
  output logic                             ctu_taken,

  // Lane results
  input  logic                             lr_valid,
  output logic                             lr_ready,
  input  logic [6:0]                       lr_ctu_col,
  input  logic [6:0]                       lr_ctu_row,
  input  logic                             lr_first_ctu,
  input  logic                             lr_last_ctu,
  input  logic [2:0]                       lr_leaf_row,
  input  logic [2:0]                       lr_leaf_col,
  input  logic [2:0]                       lr_count,
  input  logic [LANES-1:0][LEAF_SUM_W-1:0] lr_energy,
  input  logic [LANES-1:0][LEAF_SUM_W-1:0] lr_bits,
  input  logic [LANES-1:0][VOTE_W-1:0]     lr_vi,
  input  logic [LANES-1:0][VOTE_W-1:0]     lr_vn,
  input  logic [LANES-1:0][VOTE_W-1:0]     lr_vs,

  // Banks
  output logic [1:0][20:0]                 bank_may,
  output logic [1:0][20:0]                 bank_must,
  output logic [1:0][6:0]                  bank_col,
  output logic [1:0][6:0]                  bank_row,
  output logic [1:0]                       bank_first,
  output logic [1:0]                       bank_last,
  output logic [1:0]                       walk_ready,
  input  logic [1:0]                       walk_done,
  output logic [1:0]                       prior_ready,
  input  logic [1:0]                       prior_done,

  // Prior reads
  input  logic                             prior_rd_valid,
  input  logic                             prior_rd_bank,
  input  logic [2:0]                       prior_rd_index,
  output logic [1:0][NODE_DW-1:0]          node_rdata,

  // Node readback
  input  logic                             node_rd_req,
  input  logic                             node_rd_bank,
  input  logic [NODE_AW-1:0]               node_rd_index,
  output logic                             node_rd_done,
  output logic [NODE_DW-1:0]               node_rd_data,

  output logic                             idle
);

  // Write slots of a beat, in write order
  localparam int SLOT_16 = LANES;
  localparam int SLOT_32 = LANES + 4;
  localparam int SLOT_ROOT = LANES + 6;
  localparam int SLOTS = LANES + 7;

  logic hold_valid;
  logic load;
  logic wr_valid;

  // Accept side
  logic       accept_mid;
  logic       accept_bank;
  logic [1:0] filling;
  logic       lr_take;
  logic       lr_first;
  logic       lr_last;
  logic [3:0] lr_end_col;
  logic       accept_ready;
  logic       next_ready;
  logic [1:0] next_filling;
  logic [1:0] next_walk_ready;
  logic [1:0] next_prior_ready;
  logic [1:0] next_bank_free;
  logic [1:0] root_done;

  assign lr_take = lr_valid & accept_ready;

  // Ready is registered from the next state, since the scheduler's take and
  // queue shift hang on it. Without a take the accept position holds and no
  // bank starts filling. The port copy and our own copy are kept apart so
  // that each can be placed near its loads.
  assign next_filling = filling & ~root_done;
  assign next_walk_ready = root_done | (walk_ready & ~walk_done);
  assign next_prior_ready = root_done | (prior_ready & ~prior_done);
  assign next_bank_free = ~next_filling & ~next_walk_ready & ~next_prior_ready;
  assign next_ready = ~lr_take & (~hold_valid | load) & (accept_mid | next_bank_free[accept_bank]);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_ready <= 1'b1;
    end else begin
      lr_ready <= next_ready;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ready <= 1'b1;
    end else begin
      accept_ready <= next_ready;
    end
  end

  assign lr_first = lr_take & ~accept_mid;
  assign lr_end_col = {1'b0, lr_leaf_col} + {1'b0, lr_count};
  assign lr_last = (lr_leaf_row == 3'd7) && (lr_end_col == 4'd8);
  assign ctu_taken = lr_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_mid <= 1'b0;
      accept_bank <= 1'b0;
    end else if (lr_take) begin
      accept_mid <= ~lr_last;
      accept_bank <= accept_bank ^ lr_last;
    end
  end

  // Holding register
  logic                             hold_clk;
  logic [2:0]                       hold_leaf_row;
  logic [2:0]                       hold_leaf_col;
  logic [2:0]                       hold_count;
  logic [LANES-1:0][LEAF_SUM_W-1:0] hold_energy;
  logic [LANES-1:0][LEAF_SUM_W-1:0] hold_bits;
  logic [LANES-1:0][VOTE_W-1:0]     hold_vi;
  logic [LANES-1:0][VOTE_W-1:0]     hold_vn;
  logic [LANES-1:0][VOTE_W-1:0]     hold_vs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (lr_take) begin
      hold_valid <= 1'b1;
    end else if (load) begin
      hold_valid <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (lr_take),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_leaf_row <= lr_leaf_row;
    hold_leaf_col <= lr_leaf_col;
    hold_count <= lr_count;
    hold_energy <= lr_energy;
    hold_bits <= lr_bits;
    hold_vi <= lr_vi;
    hold_vn <= lr_vn;
    hold_vs <= lr_vs;
  end

  // Slots of the held beat
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][2:0] hold_column;
  logic [3:0]            close_16;
  logic [1:0]            close_32;
  logic                  close_root;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_valid[l] = 3'(l) < hold_count;
    assign hold_column[l] = hold_leaf_col + 3'(l);
  end

  // A 16x16 node closes with column 2j+1 of an odd leaf row. The column is
  // in the beat when its distance from leaf_col, modulo 16, is below the count.
  for (genvar j = 0; j < 4; j++) begin : g_close
    logic [3:0] distance;

    assign distance = 4'(2 * j + 1) - {1'b0, hold_leaf_col};
    assign close_16[j] = hold_leaf_row[0] & (distance < {1'b0, hold_count});
  end

  assign close_32[0] = close_16[1] & hold_leaf_row[1];
  assign close_32[1] = close_16[3] & hold_leaf_row[1];
  assign close_root = close_32[1] & hold_leaf_row[2];

  // Serializer, lowest slot first
  logic [SLOTS-1:0] grant;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] next_slots;
  logic [SLOTS-1:0] next_grant;
  logic             ser_bank;

  assign load = hold_valid & (waiting == '0);
  assign next_slots = load ? {close_root, close_32, close_16, lane_valid} : waiting;
  assign next_grant = next_slots & (~next_slots + SLOTS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      waiting <= '0;
      ser_bank <= 1'b0;
    end else begin
      grant <= next_grant;
      waiting <= next_slots & ~next_grant;
      if (grant[SLOT_ROOT]) begin
        ser_bank <= ~ser_bank;
      end
    end
  end

  // Current beat
  logic                             cur_clk;
  logic [2:0]                       cur_leaf_row;
  logic [LANES-1:0][2:0]            cur_column;
  logic [LANES-1:0][LEAF_SUM_W-1:0] cur_energy;
  logic [LANES-1:0][LEAF_SUM_W-1:0] cur_bits;
  logic [LANES-1:0][VOTE_W-1:0]     cur_vi;
  logic [LANES-1:0][VOTE_W-1:0]     cur_vn;
  logic [LANES-1:0][VOTE_W-1:0]     cur_vs;

  clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_leaf_row <= hold_leaf_row;
    cur_column <= hold_column;
    cur_energy <= hold_energy;
    cur_bits <= hold_bits;
    cur_vi <= hold_vi;
    cur_vn <= hold_vn;
    cur_vs <= hold_vs;
  end

  // Open sums: 16x16 columns 0 to 3, 32x32 halves 0 and 1, and the root.
  // The node written in a slot is complete, because its children were
  // written before it, and the same cycle adds it into its parent.
  logic [3:0][19:0] sum16_energy;
  logic [3:0][19:0] sum16_bits;
  logic [3:0][11:0] sum16_vi;
  logic [3:0][11:0] sum16_vn;
  logic [3:0][11:0] sum16_vs;
  logic [3:0][17:0] sum16_max;
  logic [3:0][17:0] sum16_min;
  logic [1:0][21:0] sum32_energy;
  logic [1:0][21:0] sum32_bits;
  logic [1:0][13:0] sum32_vi;
  logic [1:0][13:0] sum32_vn;
  logic [1:0][13:0] sum32_vs;
  logic [1:0][19:0] sum32_max;
  logic [1:0][19:0] sum32_min;
  logic [23:0]      root_energy;
  logic [23:0]      root_bits;
  logic [15:0]      root_vi;
  logic [15:0]      root_vn;
  logic [15:0]      root_vs;
  logic [21:0]      root_max;
  logic [21:0]      root_min;

  // Leaf of the next slot, selected a cycle ahead from the current beat or,
  // at a load, from the held one. This keeps the lanes out of the slot select.
  logic [LANES-1:0]                 next_lane;
  logic [2:0]                       beat_row;
  logic [LANES-1:0][2:0]            beat_column;
  logic [LANES-1:0][LEAF_SUM_W-1:0] beat_energy;
  logic [LANES-1:0][LEAF_SUM_W-1:0] beat_bits;
  logic [LANES-1:0][VOTE_W-1:0]     beat_vi;
  logic [LANES-1:0][VOTE_W-1:0]     beat_vn;
  logic [LANES-1:0][VOTE_W-1:0]     beat_vs;
  logic [2:0]                       next_column;
  logic [LEAF_SUM_W-1:0]            next_energy_leaf;
  logic [LEAF_SUM_W-1:0]            next_bits_leaf;
  logic [VOTE_W-1:0]                next_vi_leaf;
  logic [VOTE_W-1:0]                next_vn_leaf;
  logic [VOTE_W-1:0]                next_vs_leaf;

  assign next_lane = next_grant[LANES-1:0];
  assign beat_row = load ? hold_leaf_row : cur_leaf_row;
  assign beat_column = load ? hold_column : cur_column;
  assign beat_energy = load ? hold_energy : cur_energy;
  assign beat_bits = load ? hold_bits : cur_bits;
  assign beat_vi = load ? hold_vi : cur_vi;
  assign beat_vn = load ? hold_vn : cur_vn;
  assign beat_vs = load ? hold_vs : cur_vs;

  always_comb begin
    next_column = '0;
    next_energy_leaf = '0;
    next_bits_leaf = '0;
    next_vi_leaf = '0;
    next_vn_leaf = '0;
    next_vs_leaf = '0;
    for (int l = 0; l < LANES; l++) begin
      next_column = next_column | ({3{next_lane[l]}} & beat_column[l]);
      next_energy_leaf = next_energy_leaf | ({LEAF_SUM_W{next_lane[l]}} & beat_energy[l]);
      next_bits_leaf = next_bits_leaf | ({LEAF_SUM_W{next_lane[l]}} & beat_bits[l]);
      next_vi_leaf = next_vi_leaf | ({VOTE_W{next_lane[l]}} & beat_vi[l]);
      next_vn_leaf = next_vn_leaf | ({VOTE_W{next_lane[l]}} & beat_vn[l]);
      next_vs_leaf = next_vs_leaf | ({VOTE_W{next_lane[l]}} & beat_vs[l]);
    end
  end

  // Parent of the next slot, one-hot: 16x16 sums 0 to 3, 32x32 sums 4 and
  // 5, the root 6. A node that is its parent's first child in write order
  // (top left) starts the parent from zero.
  logic [6:0] next_parent;
  logic [3:0] next_parent_16;
  logic       next_start;

  assign next_parent_16 = {4{|next_lane}} & (4'b0001 << next_column[2:1]);
  assign next_parent = {|next_grant[SLOT_32 +: 2],
                        next_grant[SLOT_16 + 2] | next_grant[SLOT_16 + 3],
                        next_grant[SLOT_16] | next_grant[SLOT_16 + 1],
                        next_parent_16};
  assign next_start = (|next_lane & ~beat_row[0] & ~next_column[0]) |
                      ((next_grant[SLOT_16] | next_grant[SLOT_16 + 2]) & ~beat_row[1]) |
                      (next_grant[SLOT_32] & ~beat_row[2]);

  logic [6:0]            node_parent;
  logic                  node_start;
  logic [2:0]            leaf_row;
  logic [2:0]            leaf_column;
  logic [LEAF_SUM_W-1:0] leaf_energy;
  logic [LEAF_SUM_W-1:0] leaf_bits;
  logic [VOTE_W-1:0]     leaf_vi;
  logic [VOTE_W-1:0]     leaf_vn;
  logic [VOTE_W-1:0]     leaf_vs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_parent <= '0;
    end else begin
      node_parent <= next_parent;
    end
  end

  always_ff @(posedge clk) begin
    node_start <= next_start;
    leaf_row <= beat_row;
    leaf_column <= next_column;
    leaf_energy <= next_energy_leaf;
    leaf_bits <= next_bits_leaf;
    leaf_vi <= next_vi_leaf;
    leaf_vn <= next_vn_leaf;
    leaf_vs <= next_vs_leaf;
  end

  // Sources in a common width: leaf, 16x16 sums, 32x32 sums, root
  logic [7:0][NODE_AW-1:0] source_addr;
  logic [7:0][23:0]        source_energy;
  logic [7:0][23:0]        source_bits;
  logic [7:0][15:0]        source_vi;
  logic [7:0][15:0]        source_vn;
  logic [7:0][15:0]        source_vs;
  logic [7:0][21:0]        source_max;
  logic [7:0][21:0]        source_min;
  logic [7:0]              source_grant;
  logic [1:0]              cur_pair;

  assign source_grant = {grant[SLOT_ROOT], grant[SLOT_32 +: 2], grant[SLOT_16 +: 4],
                         |grant[LANES-1:0]};
  assign cur_pair = cur_leaf_row[2:1];

  assign source_addr[0] = 7'd21 + {1'b0, leaf_column, leaf_row};
  assign source_energy[0] = 24'(leaf_energy);
  assign source_bits[0] = 24'(leaf_bits);
  assign source_vi[0] = 16'(leaf_vi);
  assign source_vn[0] = 16'(leaf_vn);
  assign source_vs[0] = 16'(leaf_vs);
  assign source_max[0] = '0;
  assign source_min[0] = '0;

  for (genvar j = 0; j < 4; j++) begin : g_source_16
    assign source_addr[1 + j] = 7'd5 + {3'd0, cur_pair[1], 1'(j / 2), cur_pair[0], 1'(j % 2)};
    assign source_energy[1 + j] = 24'(sum16_energy[j]);
    assign source_bits[1 + j] = 24'(sum16_bits[j]);
    assign source_vi[1 + j] = 16'(sum16_vi[j]);
    assign source_vn[1 + j] = 16'(sum16_vn[j]);
    assign source_vs[1 + j] = 16'(sum16_vs[j]);
    assign source_max[1 + j] = 22'(sum16_max[j]);
    assign source_min[1 + j] = 22'(sum16_min[j]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_source_32
    assign source_addr[5 + k] = 7'd1 + {5'd0, cur_pair[1], 1'(k)};
    assign source_energy[5 + k] = 24'(sum32_energy[k]);
    assign source_bits[5 + k] = 24'(sum32_bits[k]);
    assign source_vi[5 + k] = 16'(sum32_vi[k]);
    assign source_vn[5 + k] = 16'(sum32_vn[k]);
    assign source_vs[5 + k] = 16'(sum32_vs[k]);
    assign source_max[5 + k] = 22'(sum32_max[k]);
    assign source_min[5 + k] = 22'(sum32_min[k]);
  end

  assign source_addr[7] = 7'd0;
  assign source_energy[7] = root_energy;
  assign source_bits[7] = root_bits;
  assign source_vi[7] = root_vi;
  assign source_vn[7] = root_vn;
  assign source_vs[7] = root_vs;
  assign source_max[7] = root_max;
  assign source_min[7] = root_min;

  // Node of the granted slot
  logic [NODE_AW-1:0] node_addr;
  logic [23:0]        node_energy;
  logic [23:0]        node_bits;
  logic [15:0]        node_vi;
  logic [15:0]        node_vn;
  logic [15:0]        node_vs;
  logic [21:0]        node_max;
  logic [21:0]        node_min;

  always_comb begin
    node_addr = '0;
    node_energy = '0;
    node_bits = '0;
    node_vi = '0;
    node_vn = '0;
    node_vs = '0;
    node_max = '0;
    node_min = '0;
    for (int i = 0; i < 8; i++) begin
      node_addr = node_addr | ({NODE_AW{source_grant[i]}} & source_addr[i]);
      node_energy = node_energy | ({24{source_grant[i]}} & source_energy[i]);
      node_bits = node_bits | ({24{source_grant[i]}} & source_bits[i]);
      node_vi = node_vi | ({16{source_grant[i]}} & source_vi[i]);
      node_vn = node_vn | ({16{source_grant[i]}} & source_vn[i]);
      node_vs = node_vs | ({16{source_grant[i]}} & source_vs[i]);
      node_max = node_max | ({22{source_grant[i]}} & source_max[i]);
      node_min = node_min | ({22{source_grant[i]}} & source_min[i]);
    end
  end

  // Depth of the granted node, one-hot: leaf, 16x16, 32x32, root
  logic [3:0] node_depth;

  assign node_depth = {source_grant[7], |source_grant[6:5], |source_grant[4:1], source_grant[0]};

  // Parent sums, which are sources 1 to 7 of the select above
  logic [6:0]  parent_use;
  logic [23:0] parent_energy;
  logic [23:0] parent_bits;
  logic [15:0] parent_vi;
  logic [15:0] parent_vn;
  logic [15:0] parent_vs;
  logic [21:0] parent_max;
  logic [21:0] parent_min_sel;
  logic [21:0] parent_min;

  assign parent_use = node_parent & {7{~node_start}};

  always_comb begin
    parent_energy = '0;
    parent_bits = '0;
    parent_vi = '0;
    parent_vn = '0;
    parent_vs = '0;
    parent_max = '0;
    parent_min_sel = '0;
    for (int a = 0; a < 7; a++) begin
      parent_energy = parent_energy | ({24{parent_use[a]}} & source_energy[a + 1]);
      parent_bits = parent_bits | ({24{parent_use[a]}} & source_bits[a + 1]);
      parent_vi = parent_vi | ({16{parent_use[a]}} & source_vi[a + 1]);
      parent_vn = parent_vn | ({16{parent_use[a]}} & source_vn[a + 1]);
      parent_vs = parent_vs | ({16{parent_use[a]}} & source_vs[a + 1]);
      parent_max = parent_max | ({22{parent_use[a]}} & source_max[a + 1]);
      parent_min_sel = parent_min_sel | ({22{parent_use[a]}} & source_min[a + 1]);
    end
  end

  assign parent_min = node_start ? '1 : parent_min_sel;

  // Parent update, each sum on its own gated clock
  logic [23:0] next_energy;
  logic [23:0] next_bits;
  logic [15:0] next_vi;
  logic [15:0] next_vn;
  logic [15:0] next_vs;
  logic [21:0] next_max;
  logic [21:0] next_min;
  logic [6:0]  sum_clk;

  assign next_energy = parent_energy + node_energy;
  assign next_bits = parent_bits + node_bits;
  assign next_vi = parent_vi + node_vi;
  assign next_vn = parent_vn + node_vn;
  assign next_vs = parent_vs + node_vs;
  assign next_max = (node_energy[21:0] > parent_max) ? node_energy[21:0] : parent_max;
  assign next_min = (node_energy[21:0] < parent_min) ? node_energy[21:0] : parent_min;

  for (genvar a = 0; a < 7; a++) begin : g_sum_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (node_parent[a]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (sum_clk[a])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_sum16
    always_ff @(posedge sum_clk[j]) begin
      sum16_energy[j] <= next_energy[19:0];
      sum16_bits[j] <= next_bits[19:0];
      sum16_vi[j] <= next_vi[11:0];
      sum16_vn[j] <= next_vn[11:0];
      sum16_vs[j] <= next_vs[11:0];
      sum16_max[j] <= next_max[17:0];
      sum16_min[j] <= next_min[17:0];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_sum32
    always_ff @(posedge sum_clk[4 + k]) begin
      sum32_energy[k] <= next_energy[21:0];
      sum32_bits[k] <= next_bits[21:0];
      sum32_vi[k] <= next_vi[13:0];
      sum32_vn[k] <= next_vn[13:0];
      sum32_vs[k] <= next_vs[13:0];
      sum32_max[k] <= next_max[19:0];
      sum32_min[k] <= next_min[19:0];
    end
  end

  always_ff @(posedge sum_clk[6]) begin
    root_energy <= next_energy;
    root_bits <= next_bits;
    root_vi <= next_vi;
    root_vn <= next_vn;
    root_vs <= next_vs;
    root_max <= next_max;
    root_min <= next_min;
  end

  // Node word: votes and energy per leaf, E >> (2 + 2 * (3 - d))
  logic [15:0]        word_energy;
  logic [NODE_DW-1:0] node_word;

  always_comb begin
    case (node_depth)
      4'b0001: word_energy = node_energy[17:2];
      4'b0010: word_energy = node_energy[19:4];
      4'b0100: word_energy = node_energy[21:6];
      default: word_energy = node_energy[23:8];
    endcase
  end

  assign node_word = {word_energy, node_vs, node_vn, node_vi};

  // Write register in front of the SRAMs
  logic               wr_bank;
  logic [NODE_AW-1:0] wr_addr;
  logic [NODE_DW-1:0] wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      wr_bank <= ser_bank;
      wr_addr <= node_addr;
      wr_data <= node_word;
    end
  end

  // Split decisions. Thresholds are fixed per bank, so we compare each score
  // as it is made and the walker reads only the may and must bits. The slot
  // cycle takes the bits term off lo and hi, and the next cycle compares the
  // spread term with the gaps, which writes the bits with the node word. The
  // saturation at 16383 is left out, since no threshold is above it.
  //   score = min(16383, ((Emax - Emin) >> (8 - 2d)) + (B >> (10 - 2d)))
  logic [1:0]                   info_load;
  logic [1:0][2:0][SCORE_W-1:0] bank_lo;
  logic [1:0][2:0][SCORE_W-1:0] bank_hi;
  logic [2:0][SCORE_W-1:0]      slot_lo_set;
  logic [2:0][SCORE_W-1:0]      slot_hi_set;
  logic [SCORE_W-1:0]           slot_lo;
  logic [SCORE_W-1:0]           slot_hi;
  logic [1:0]                   slot_depth;
  logic [13:0]                  bits_term;

  assign slot_depth = {node_depth[1], node_depth[2]};

  // The serializer's bank thresholds are registered from next-state values,
  // so the slot cycle starts from local flops. The bank registers load
  // throughout reset, because their clock gate is open then.
  logic       next_ser_bank;
  logic [1:0] bank_load;

  assign next_ser_bank = rst_n & (ser_bank ^ grant[SLOT_ROOT]);
  assign bank_load = info_load | {2{~rst_n}};

  always_ff @(posedge clk) begin
    slot_lo_set <= bank_load[next_ser_bank] ? thr_lo : bank_lo[next_ser_bank];
    slot_hi_set <= bank_load[next_ser_bank] ? thr_hi : bank_hi[next_ser_bank];
  end

  assign slot_lo = slot_lo_set[slot_depth];
  assign slot_hi = slot_hi_set[slot_depth];

  always_comb begin
    case (node_depth)
      4'b0010: bits_term = node_bits[19:6];
      4'b0100: bits_term = node_bits[21:8];
      default: bits_term = 14'(node_bits >> 10);
    endcase
  end

  // Bits 31:28 of THRESH1 and THRESH2 are reserved for a near-threshold
  // margin at depths 1 and 2. It would also be taken off lo_gap here.
  logic        score_valid;
  logic        score_root;
  logic        score_bank;
  logic [4:0]  score_node;
  logic [1:0]  score_depth;
  logic [21:0] score_max;
  logic [21:0] score_min;
  logic [14:0] lo_gap;
  logic [14:0] hi_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_root <= 1'b0;
    end else begin
      score_valid <= |node_depth[3:1];
      score_root <= node_depth[3];
    end
  end

  always_ff @(posedge clk) begin
    if (|node_depth[3:1]) begin
      score_bank <= ser_bank;
      score_node <= node_addr[4:0];
      score_depth <= slot_depth;
      score_max <= node_max;
      score_min <= node_min;
      lo_gap <= {1'b0, slot_lo} - {1'b0, bits_term};
      hi_gap <= {1'b0, slot_hi} - {1'b0, bits_term};
    end
  end

  logic [21:0] score_spread;
  logic [13:0] spread_term;
  logic        score_may;
  logic        score_must;

  assign score_spread = score_max - score_min;

  always_comb begin
    case (score_depth)
      2'd2:    spread_term = 14'(score_spread >> 4);
      2'd1:    spread_term = 14'(score_spread >> 6);
      default: spread_term = 14'(score_spread >> 8);
    endcase
  end

  // Signed compares, since a gap is negative when the bits term alone
  // reaches the threshold
  assign score_may = $signed({2'b00, spread_term}) >= $signed({lo_gap[14], lo_gap});
  assign score_must = $signed({2'b00, spread_term}) >= $signed({hi_gap[14], hi_gap});

  // Banks: thresholds and CTU position on a gated clock, decision bits
  logic [1:0] info_clk;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [2:0][SCORE_W-1:0] lo;
    logic [2:0][SCORE_W-1:0] hi;
    logic [6:0]              col;
    logic [6:0]              row;
    logic                    first;
    logic                    last;
    logic [20:0]             may;
    logic [20:0]             must;

    assign info_load[b] = lr_first & (accept_bank == 1'(b));

    clock_gate u_info_gate (
      .clk     (clk),
      .enable  (info_load[b]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (info_clk[b])
    );

    always_ff @(posedge info_clk[b]) begin
      lo <= thr_lo;
      hi <= thr_hi;
      col <= lr_ctu_col;
      row <= lr_ctu_row;
      first <= lr_first_ctu;
      last <= lr_last_ctu;
    end

    for (genvar n = 0; n < 21; n++) begin : g_node
      logic hit;

      assign hit = score_valid & (score_bank == 1'(b)) & (score_node == 5'(n));

      always_ff @(posedge clk) begin
        if (hit) begin
          may[n] <= score_may;
          must[n] <= score_must;
        end
      end
    end

    assign bank_lo[b] = lo;
    assign bank_hi[b] = hi;
    assign bank_col[b] = col;
    assign bank_row[b] = row;
    assign bank_first[b] = first;
    assign bank_last[b] = last;
    assign bank_may[b] = may;
    assign bank_must[b] = must;
  end

  // Bank handshake. The root decision and the root word are written on the
  // same edge, and that edge makes the bank ready.
  for (genvar b = 0; b < 2; b++) begin : g_handshake
    assign root_done[b] = score_root & (score_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filling[b] <= 1'b0;
        walk_ready[b] <= 1'b0;
        prior_ready[b] <= 1'b0;
      end else begin
        if (info_load[b]) begin
          filling[b] <= 1'b1;
        end else if (root_done[b]) begin
          filling[b] <= 1'b0;
        end
        if (root_done[b]) begin
          walk_ready[b] <= 1'b1;
        end else if (walk_done[b]) begin
          walk_ready[b] <= 1'b0;
        end
        if (root_done[b]) begin
          prior_ready[b] <= 1'b1;
        end else if (prior_done[b]) begin
          prior_ready[b] <= 1'b0;
        end
      end
    end
  end

  // Node SRAMs. Writes and prior reads never meet in one SRAM because of
  // the bank handshake, and a readback waits for a cycle that both leave free.
  logic               rb_pending;
  logic               rb_bank;
  logic [NODE_AW-1:0] rb_index;
  logic               rb_grant;
  logic               rb_wait;
  logic [1:0]         wr_hit;
  logic [1:0]         rd_hit;
  logic [1:0]         rb_hit;

  for (genvar b = 0; b < 2; b++) begin : g_sram
    logic               ce;
    logic [NODE_AW-1:0] addr;

    assign wr_hit[b] = wr_valid & (wr_bank == 1'(b));
    assign rd_hit[b] = prior_rd_valid & (prior_rd_bank == 1'(b));
    assign rb_hit[b] = rb_grant & (rb_bank == 1'(b));
    assign ce = wr_hit[b] | rd_hit[b] | rb_hit[b];

    always_comb begin
      if (wr_hit[b]) begin
        addr = wr_addr;
      end else if (rd_hit[b]) begin
        addr = {4'd0, prior_rd_index};
      end else begin
        addr = rb_index;
      end
    end

    node_sram u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (wr_hit[b]),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (node_rdata[b])
    );
  end

  // Node readback
  assign rb_grant = rb_pending & ~wr_hit[rb_bank] & ~rd_hit[rb_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_wait <= 1'b0;
      node_rd_done <= 1'b0;
    end else begin
      if (node_rd_req) begin
        rb_pending <= 1'b1;
      end else if (rb_grant) begin
        rb_pending <= 1'b0;
      end
      rb_wait <= rb_grant;
      node_rd_done <= rb_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rd_req) begin
      rb_bank <= node_rd_bank;
      rb_index <= node_rd_index;
    end
    if (rb_wait) begin
      node_rd_data <= node_rdata[rb_bank];
    end
  end

  // Every beat and write of a CTU falls between its first beat and its root
  // decision, so the bank flags alone tell whether anything is in flight
  assign idle = (filling == 2'b00) & (walk_ready == 2'b00) & (prior_ready == 2'b00);

endmodule
