// Sums the lane results of each CTU up the quadtree, scores the 21 inner
// nodes and writes all 85 node words into the CTU's node SRAM. A beat waits
// in a holding register, then a serializer writes its leaf words and the
// words of the nodes that it closes, one a cycle, while the open 16x16, 32x32
// and root sums stay in flops. Score banks and node SRAMs alternate by CTU,
// and a bank is refilled only after the walker and the prior have released it.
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

  // Score banks
  output logic [1:0][20:0][SCORE_W-1:0]    bank_score,
  output logic [1:0][2:0][SCORE_W-1:0]     bank_lo,
  output logic [1:0][2:0][SCORE_W-1:0]     bank_hi,
  output logic [1:0][6:0]                  bank_col,
  output logic [1:0][6:0]                  bank_row,
  output logic [1:0]                       bank_first,
  output logic [1:0]                       bank_last,

  // Bank handshake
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

  logic                 hold_valid;
  logic                 load;
  logic                 wr_valid;
  logic                 wr_root;
  logic                 wr_bank;
  logic [SLOTS-1:0]     pending;

  // Accept side
  logic       accept_mid;
  logic       accept_bank;
  logic [1:0] filling;
  logic [1:0] bank_free;
  logic       lr_take;
  logic       lr_first;
  logic       lr_last;
  logic [3:0] lr_end_col;

  assign bank_free = ~filling & ~walk_ready & ~prior_ready;
  assign lr_ready = ~hold_valid & (accept_mid | bank_free[accept_bank]);
  assign lr_take = lr_valid & lr_ready;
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

  // Slots of the held beat: its leaves, then the 16x16, 32x32 and root
  // nodes that its last leaf column closes
  logic [LANES-1:0] lane_valid;
  logic [3:0]       close_16;
  logic [1:0]       close_32;
  logic             close_root;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_valid[l] = 3'(l) < hold_count;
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

  // Serializer: one node word per cycle, lowest pending slot first
  logic [SLOTS-1:0] grant;
  logic [SLOTS-1:0] pending_left;
  logic             ser_bank;

  assign grant = pending & (~pending + SLOTS'(1));
  assign pending_left = pending & ~grant;
  assign load = hold_valid & (pending_left == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ser_bank <= 1'b0;
    end else begin
      if (load) begin
        pending <= {close_root, close_32, close_16, lane_valid};
      end else begin
        pending <= pending_left;
      end
      if (grant[SLOT_ROOT]) begin
        ser_bank <= ~ser_bank;
      end
    end
  end

  // Current beat
  logic                             cur_clk;
  logic [2:0]                       cur_leaf_row;
  logic [2:0]                       cur_leaf_col;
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
    cur_leaf_col <= hold_leaf_col;
    cur_energy <= hold_energy;
    cur_bits <= hold_bits;
    cur_vi <= hold_vi;
    cur_vn <= hold_vn;
    cur_vs <= hold_vs;
  end

  // Open-node sums: 16x16 columns 0 to 3, 32x32 halves 0 and 1, and the
  // root. The node written in a slot is complete, because its children
  // were written before it, and the same cycle adds it into its parent.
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

  // Node of every slot in a common width
  logic [SLOTS-1:0][NODE_AW-1:0] slot_addr;
  logic [SLOTS-1:0][23:0]        slot_energy;
  logic [SLOTS-1:0][23:0]        slot_bits;
  logic [SLOTS-1:0][15:0]        slot_vi;
  logic [SLOTS-1:0][15:0]        slot_vn;
  logic [SLOTS-1:0][15:0]        slot_vs;
  logic [SLOTS-1:0][21:0]        slot_max;
  logic [SLOTS-1:0][21:0]        slot_min;
  logic [SLOTS-1:0][2:0]         slot_parent;
  logic [SLOTS-1:0]              slot_start;
  logic [1:0]                    cur_pair;

  assign cur_pair = cur_leaf_row[2:1];

  for (genvar l = 0; l < LANES; l++) begin : g_leaf_slot
    logic [2:0] column;

    assign column = cur_leaf_col + 3'(l);
    assign slot_addr[l] = 7'd21 + {1'b0, column, cur_leaf_row};
    assign slot_energy[l] = 24'(cur_energy[l]);
    assign slot_bits[l] = 24'(cur_bits[l]);
    assign slot_vi[l] = 16'(cur_vi[l]);
    assign slot_vn[l] = 16'(cur_vn[l]);
    assign slot_vs[l] = 16'(cur_vs[l]);
    assign slot_max[l] = '0;
    assign slot_min[l] = '0;
    assign slot_parent[l] = {1'b0, column[2:1]};
    assign slot_start[l] = ~cur_leaf_row[0] & ~column[0];
  end

  for (genvar j = 0; j < 4; j++) begin : g_slot_16
    assign slot_addr[SLOT_16 + j] = 7'd5 + {3'd0, cur_pair[1], 1'(j / 2), cur_pair[0], 1'(j % 2)};
    assign slot_energy[SLOT_16 + j] = 24'(sum16_energy[j]);
    assign slot_bits[SLOT_16 + j] = 24'(sum16_bits[j]);
    assign slot_vi[SLOT_16 + j] = 16'(sum16_vi[j]);
    assign slot_vn[SLOT_16 + j] = 16'(sum16_vn[j]);
    assign slot_vs[SLOT_16 + j] = 16'(sum16_vs[j]);
    assign slot_max[SLOT_16 + j] = 22'(sum16_max[j]);
    assign slot_min[SLOT_16 + j] = 22'(sum16_min[j]);
    assign slot_parent[SLOT_16 + j] = 3'(4 + j / 2);
    assign slot_start[SLOT_16 + j] = ~cur_pair[0] & (j % 2 == 0);
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot_32
    assign slot_addr[SLOT_32 + k] = 7'd1 + {5'd0, cur_pair[1], 1'(k)};
    assign slot_energy[SLOT_32 + k] = 24'(sum32_energy[k]);
    assign slot_bits[SLOT_32 + k] = 24'(sum32_bits[k]);
    assign slot_vi[SLOT_32 + k] = 16'(sum32_vi[k]);
    assign slot_vn[SLOT_32 + k] = 16'(sum32_vn[k]);
    assign slot_vs[SLOT_32 + k] = 16'(sum32_vs[k]);
    assign slot_max[SLOT_32 + k] = 22'(sum32_max[k]);
    assign slot_min[SLOT_32 + k] = 22'(sum32_min[k]);
    assign slot_parent[SLOT_32 + k] = 3'd6;
    assign slot_start[SLOT_32 + k] = ~cur_pair[1] & (k == 0);
  end

  assign slot_addr[SLOT_ROOT] = 7'd0;
  assign slot_energy[SLOT_ROOT] = root_energy;
  assign slot_bits[SLOT_ROOT] = root_bits;
  assign slot_vi[SLOT_ROOT] = root_vi;
  assign slot_vn[SLOT_ROOT] = root_vn;
  assign slot_vs[SLOT_ROOT] = root_vs;
  assign slot_max[SLOT_ROOT] = root_max;
  assign slot_min[SLOT_ROOT] = root_min;
  assign slot_parent[SLOT_ROOT] = 3'd7;
  assign slot_start[SLOT_ROOT] = 1'b0;

  // Node of the granted slot
  logic [NODE_AW-1:0] node_addr;
  logic [23:0]        node_energy;
  logic [23:0]        node_bits;
  logic [15:0]        node_vi;
  logic [15:0]        node_vn;
  logic [15:0]        node_vs;
  logic [21:0]        node_max;
  logic [21:0]        node_min;
  logic [2:0]         node_parent;
  logic               node_start;

  always_comb begin
    node_addr = '0;
    node_energy = '0;
    node_bits = '0;
    node_vi = '0;
    node_vn = '0;
    node_vs = '0;
    node_max = '0;
    node_min = '0;
    node_parent = '0;
    node_start = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      node_addr = node_addr | ({NODE_AW{grant[s]}} & slot_addr[s]);
      node_energy = node_energy | ({24{grant[s]}} & slot_energy[s]);
      node_bits = node_bits | ({24{grant[s]}} & slot_bits[s]);
      node_vi = node_vi | ({16{grant[s]}} & slot_vi[s]);
      node_vn = node_vn | ({16{grant[s]}} & slot_vn[s]);
      node_vs = node_vs | ({16{grant[s]}} & slot_vs[s]);
      node_max = node_max | ({22{grant[s]}} & slot_max[s]);
      node_min = node_min | ({22{grant[s]}} & slot_min[s]);
      node_parent = node_parent | ({3{grant[s]}} & slot_parent[s]);
      node_start = node_start | (grant[s] & slot_start[s]);
    end
  end

  // Depth of the granted node, one-hot: leaf, 16x16, 32x32, root
  logic [3:0] node_depth;

  assign node_depth = {grant[SLOT_ROOT], |grant[SLOT_32 +: 2], |grant[SLOT_16 +: 4],
                       |grant[LANES-1:0]};

  // Parent sums
  logic [6:0][23:0] parent_energy_in;
  logic [6:0][23:0] parent_bits_in;
  logic [6:0][15:0] parent_vi_in;
  logic [6:0][15:0] parent_vn_in;
  logic [6:0][15:0] parent_vs_in;
  logic [6:0][21:0] parent_max_in;
  logic [6:0][21:0] parent_min_in;

  for (genvar j = 0; j < 4; j++) begin : g_parent_16
    assign parent_energy_in[j] = 24'(sum16_energy[j]);
    assign parent_bits_in[j] = 24'(sum16_bits[j]);
    assign parent_vi_in[j] = 16'(sum16_vi[j]);
    assign parent_vn_in[j] = 16'(sum16_vn[j]);
    assign parent_vs_in[j] = 16'(sum16_vs[j]);
    assign parent_max_in[j] = 22'(sum16_max[j]);
    assign parent_min_in[j] = 22'(sum16_min[j]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_parent_32
    assign parent_energy_in[4 + k] = 24'(sum32_energy[k]);
    assign parent_bits_in[4 + k] = 24'(sum32_bits[k]);
    assign parent_vi_in[4 + k] = 16'(sum32_vi[k]);
    assign parent_vn_in[4 + k] = 16'(sum32_vn[k]);
    assign parent_vs_in[4 + k] = 16'(sum32_vs[k]);
    assign parent_max_in[4 + k] = 22'(sum32_max[k]);
    assign parent_min_in[4 + k] = 22'(sum32_min[k]);
  end

  assign parent_energy_in[6] = root_energy;
  assign parent_bits_in[6] = root_bits;
  assign parent_vi_in[6] = root_vi;
  assign parent_vn_in[6] = root_vn;
  assign parent_vs_in[6] = root_vs;
  assign parent_max_in[6] = root_max;
  assign parent_min_in[6] = root_min;

  logic [6:0]  parent_hit;
  logic [6:0]  parent_use;
  logic [23:0] parent_energy;
  logic [23:0] parent_bits;
  logic [15:0] parent_vi;
  logic [15:0] parent_vn;
  logic [15:0] parent_vs;
  logic [21:0] parent_max;
  logic [21:0] parent_min_sel;
  logic [21:0] parent_min;

  for (genvar a = 0; a < 7; a++) begin : g_parent_hit
    assign parent_hit[a] = (|grant) & (node_parent == 3'(a));
  end

  assign parent_use = parent_hit & {7{~node_start}};

  always_comb begin
    parent_energy = '0;
    parent_bits = '0;
    parent_vi = '0;
    parent_vn = '0;
    parent_vs = '0;
    parent_max = '0;
    parent_min_sel = '0;
    for (int a = 0; a < 7; a++) begin
      parent_energy = parent_energy | ({24{parent_use[a]}} & parent_energy_in[a]);
      parent_bits = parent_bits | ({24{parent_use[a]}} & parent_bits_in[a]);
      parent_vi = parent_vi | ({16{parent_use[a]}} & parent_vi_in[a]);
      parent_vn = parent_vn | ({16{parent_use[a]}} & parent_vn_in[a]);
      parent_vs = parent_vs | ({16{parent_use[a]}} & parent_vs_in[a]);
      parent_max = parent_max | ({22{parent_use[a]}} & parent_max_in[a]);
      parent_min_sel = parent_min_sel | ({22{parent_use[a]}} & parent_min_in[a]);
    end
  end

  assign parent_min = node_start ? '1 : parent_min_sel;

  // Parent update. A node starts its parent when it is the parent's first
  // child in write order (top left).
  logic [23:0] next_energy;
  logic [23:0] next_bits;
  logic [15:0] next_vi;
  logic [15:0] next_vn;
  logic [15:0] next_vs;
  logic [21:0] next_max;
  logic [21:0] next_min;

  assign next_energy = parent_energy + node_energy;
  assign next_bits = parent_bits + node_bits;
  assign next_vi = parent_vi + node_vi;
  assign next_vn = parent_vn + node_vn;
  assign next_vs = parent_vs + node_vs;
  assign next_max = (node_energy[21:0] > parent_max) ? node_energy[21:0] : parent_max;
  assign next_min = (node_energy[21:0] < parent_min) ? node_energy[21:0] : parent_min;

  logic [6:0] sum_clk;

  for (genvar a = 0; a < 7; a++) begin : g_sum_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (parent_hit[a]),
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

  // Word: votes and energy per leaf, E >> (2 + 2 * (3 - d))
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

  // Score: min(16383, ((Emax - Emin) >> (8 - 2d)) + (B >> (10 - 2d))). It is
  // computed one cycle after the slot, from registers, because the slot
  // select and the subtraction do not fit one cycle together.
  logic               score_valid;
  logic               score_bank;
  logic [4:0]         score_node;
  logic [1:0]         score_depth;
  logic [21:0]        score_max;
  logic [21:0]        score_min;
  logic [13:0]        score_bits_term;
  logic [13:0]        bits_term;

  always_comb begin
    case (node_depth)
      4'b0010: bits_term = node_bits[19:6];
      4'b0100: bits_term = node_bits[21:8];
      default: bits_term = 14'(node_bits >> 10);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= |node_depth[3:1];
    end
  end

  always_ff @(posedge clk) begin
    if (|node_depth[3:1]) begin
      score_bank <= ser_bank;
      score_node <= node_addr[4:0];
      score_depth <= {node_depth[1], node_depth[2]};
      score_max <= node_max;
      score_min <= node_min;
      score_bits_term <= bits_term;
    end
  end

  logic [21:0]        score_spread;
  logic [13:0]        score_spread_term;
  logic [14:0]        score_sum;
  logic [SCORE_W-1:0] score_value;

  assign score_spread = score_max - score_min;

  always_comb begin
    case (score_depth)
      2'd2:    score_spread_term = 14'(score_spread >> 4);
      2'd1:    score_spread_term = 14'(score_spread >> 6);
      default: score_spread_term = 14'(score_spread >> 8);
    endcase
  end

  assign score_sum = {1'b0, score_spread_term} + {1'b0, score_bits_term};
  assign score_value = score_sum[14] ? '1 : score_sum[13:0];

  // Score banks, each on its own gated clock
  logic [1:0] score_clk;
  logic [1:0] info_clk;
  logic [1:0] score_gate_en;
  logic [1:0] info_gate_en;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign score_gate_en[b] = score_valid & (score_bank == 1'(b));
    assign info_gate_en[b] = lr_first & (accept_bank == 1'(b));

    clock_gate u_score_gate (
      .clk     (clk),
      .enable  (score_gate_en[b]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (score_clk[b])
    );

    clock_gate u_info_gate (
      .clk     (clk),
      .enable  (info_gate_en[b]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (info_clk[b])
    );

    logic [20:0][SCORE_W-1:0] score;
    logic [2:0][SCORE_W-1:0]  lo;
    logic [2:0][SCORE_W-1:0]  hi;
    logic [6:0]               col;
    logic [6:0]               row;
    logic                     first;
    logic                     last;

    always_ff @(posedge score_clk[b]) begin
      for (int n = 0; n < 21; n++) begin
        if (score_node == 5'(n)) begin
          score[n] <= score_value;
        end
      end
    end

    always_ff @(posedge info_clk[b]) begin
      lo <= thr_lo;
      hi <= thr_hi;
      col <= lr_ctu_col;
      row <= lr_ctu_row;
      first <= lr_first_ctu;
      last <= lr_last_ctu;
    end

    assign bank_score[b] = score;
    assign bank_lo[b] = lo;
    assign bank_hi[b] = hi;
    assign bank_col[b] = col;
    assign bank_row[b] = row;
    assign bank_first[b] = first;
    assign bank_last[b] = last;
  end

  // Write register in front of the SRAMs
  logic [NODE_AW-1:0] wr_addr;
  logic [NODE_DW-1:0] wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_root <= 1'b0;
    end else begin
      wr_valid <= |grant;
      wr_root <= grant[SLOT_ROOT];
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      wr_bank <= ser_bank;
      wr_addr <= node_addr;
      wr_data <= node_word;
    end
  end

  // Bank handshake
  logic [1:0] root_landed;

  for (genvar b = 0; b < 2; b++) begin : g_handshake
    assign root_landed[b] = wr_valid & wr_root & (wr_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filling[b] <= 1'b0;
        walk_ready[b] <= 1'b0;
        prior_ready[b] <= 1'b0;
      end else begin
        if (info_gate_en[b]) begin
          filling[b] <= 1'b1;
        end else if (root_landed[b]) begin
          filling[b] <= 1'b0;
        end
        if (root_landed[b]) begin
          walk_ready[b] <= 1'b1;
        end else if (walk_done[b]) begin
          walk_ready[b] <= 1'b0;
        end
        if (root_landed[b]) begin
          prior_ready[b] <= 1'b1;
        end else if (prior_done[b]) begin
          prior_ready[b] <= 1'b0;
        end
      end
    end
  end

  // Node SRAMs. Writes and prior reads never meet in one SRAM because of
  // the bank handshake, and a readback waits for a cycle that both leave free.
  logic                 rb_pending;
  logic                 rb_bank;
  logic [NODE_AW-1:0]   rb_index;
  logic                 rb_grant;
  logic                 rb_wait;
  logic [1:0]           wr_hit;
  logic [1:0]           rd_hit;
  logic [1:0]           rb_hit;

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

  assign idle = ~hold_valid & (pending == '0) & ~wr_valid & (filling == 2'b00) &
                (walk_ready == 2'b00) & (prior_ready == 2'b00);

endmodule
