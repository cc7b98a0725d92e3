// Re-grid lane: sums one target leaf over the unit rows of its group. Each row
// brings a window, from which the lane picks the three units that its leaf
// can overlap, weights them by overlap area and adds their energy, bits and
// mode votes. The weights are formed in the cycle before the window and in the
// window's own cycle, and the products take the next two cycles. The leaf sums
// leave, unregistered, three cycles after the window of the group's last row.
module regrid_lane
  import hmp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // group parameters
  input  logic [2:0][11:0]              ox,
  input  logic [2:0]                    offset,

  // row overlap, one copy per weight multiplier, one cycle ahead of the
  // window
  input  logic [2:0][11:0]              oy,

  // row slot and its window
  input  logic                          slot_valid,
  input  logic                          slot_first,
  input  logic                          slot_last,
  input  logic                          win_valid,
  input  logic [LANE+2:0][15:0]         unit_energy,
  input  logic [LANE+2:0][15:0]         unit_bits,
  input  logic [LANE+2:0]               unit_inter,
  input  logic [LANE+2:0]               unit_skip,

  // leaf sums
  output logic                          leaf_valid,
  output logic [LEAF_SUM_W-1:0]         leaf_energy,
  output logic [LEAF_SUM_W-1:0]         leaf_bits,
  output logic [VOTE_W-1:0]             leaf_vi,
  output logic [VOTE_W-1:0]             leaf_vn,
  output logic [VOTE_W-1:0]             leaf_vs
);

  // Weight partial products
  // Only the bits above 6 of the low product reach the weight, so the rest is
  // not kept.
  logic [11:0] weight_low [3];
  logic [17:0] weight_high [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      weight_low[i] <= 12'((18'(ox[i]) * oy[i][5:0]) >> 6);
      weight_high[i] <= ox[i] * oy[i][11:6];
    end
  end

  // Unit pick
  logic [2:0][15:0] pick_energy;
  logic [2:0][15:0] pick_bits;
  logic [2:0]       pick_inter;
  logic [2:0]       pick_skip;
  logic [2:0]       pick_used;

  always_comb begin
    pick_energy = '0;
    pick_bits = '0;
    pick_inter = '0;
    pick_skip = '0;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k <= LANE; k++) begin
        if (32'(offset) == k) begin
          pick_energy[i] = unit_energy[k + i];
          pick_bits[i] = unit_bits[k + i];
          pick_inter[i] = unit_inter[k + i];
          pick_skip[i] = unit_skip[k + i];
        end
      end
      pick_used[i] = win_valid && (ox[i] != '0);
    end
  end

  // Weights and picked units
  // Units without weight are cleared, because window units past the picture
  // edge are undefined and must not reach the sums even as unknowns.
  logic [2:0][14:0] weight;
  logic [2:0][14:0] bits_weight;
  logic [15:0]      energy [3];
  logic [15:0]      bits [3];
  logic [2:0]       inter;
  logic [2:0]       skip;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      energy[i] <= pick_used[i] ? pick_energy[i] : '0;
      bits[i] <= pick_used[i] ? pick_bits[i] : '0;
      inter[i] <= pick_used[i] & pick_inter[i];
      skip[i] <= pick_used[i] & pick_skip[i];
    end
  end

  // The bits products get their own copy of the weight, which halves the
  // fanout of each weight bit. Both copies are kept, since synthesis would
  // merge equal flops. They are packed, because the keep does not survive
  // synthesis on an unpacked array.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      weight[i] <= 15'((18'(weight_low[i]) + weight_high[i]) >> 2);
      bits_weight[i] <= 15'((18'(weight_low[i]) + weight_high[i]) >> 2);
    end
  end

  // Product slices, five weight bits each
  logic [20:0] energy_part [3][3];
  logic [20:0] bits_part [3][3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        energy_part[i][j] <= 21'(energy[i]) * weight[i][5*j +: 5];
        bits_part[i][j] <= 21'(bits[i]) * bits_weight[i][5*j +: 5];
      end
    end
  end

  // Votes of the row
  logic [7:0] vote [3];
  logic [9:0] row_vi;
  logic [9:0] row_vn;
  logic [9:0] row_vs;

  always_comb begin
    row_vi = '0;
    row_vn = '0;
    row_vs = '0;
    for (int i = 0; i < 3; i++) begin
      vote[i] = weight[i][14:7];
      if (!inter[i]) begin
        row_vi = row_vi + 10'(vote[i]);
      end else if (skip[i]) begin
        row_vs = row_vs + 10'(vote[i]);
      end else begin
        row_vn = row_vn + 10'(vote[i]);
      end
    end
  end

  logic [9:0] part_vi;
  logic [9:0] part_vn;
  logic [9:0] part_vs;

  always_ff @(posedge clk) begin
    part_vi <= row_vi;
    part_vn <= row_vn;
    part_vs <= row_vs;
  end

  // Products
  logic [15:0] energy_product [3];
  logic [15:0] bits_product [3];
  logic [9:0]  product_vi;
  logic [9:0]  product_vn;
  logic [9:0]  product_vs;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      energy_product[i] <= 16'((31'(energy_part[i][0]) + (31'(energy_part[i][1]) << 5) + (31'(energy_part[i][2]) << 10)) >> 14);
      bits_product[i] <= 16'((31'(bits_part[i][0]) + (31'(bits_part[i][1]) << 5) + (31'(bits_part[i][2]) << 10)) >> 14);
    end
    product_vi <= part_vi;
    product_vn <= part_vn;
    product_vs <= part_vs;
  end

  // Slot control through the stages
  // Every lane holds the same control bits. They stay per lane, so that the
  // accumulator enables do not come from one shared flop.
  logic [2:0] stage_valid;
  logic [2:0] stage_first;
  logic [2:0] stage_last;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], slot_valid};
      stage_first <= {stage_first[1:0], slot_first};
      stage_last <= {stage_last[1:0], slot_last};
    end
  end

  // Leaf sums
  logic [LEAF_SUM_W-1:0] acc_energy;
  logic [LEAF_SUM_W-1:0] acc_bits;
  logic [VOTE_W-1:0]     acc_vi;
  logic [VOTE_W-1:0]     acc_vn;
  logic [VOTE_W-1:0]     acc_vs;
  logic                  restart;

  assign restart = stage_first[2];
  assign leaf_energy = (restart ? '0 : acc_energy) + LEAF_SUM_W'(energy_product[0]) + LEAF_SUM_W'(energy_product[1]) + LEAF_SUM_W'(energy_product[2]);
  assign leaf_bits = (restart ? '0 : acc_bits) + LEAF_SUM_W'(bits_product[0]) + LEAF_SUM_W'(bits_product[1]) + LEAF_SUM_W'(bits_product[2]);
  assign leaf_vi = (restart ? '0 : acc_vi) + product_vi;
  assign leaf_vn = (restart ? '0 : acc_vn) + product_vn;
  assign leaf_vs = (restart ? '0 : acc_vs) + product_vs;
  assign leaf_valid = stage_valid[2] & stage_last[2];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      acc_energy <= leaf_energy;
      acc_bits <= leaf_bits;
      acc_vi <= leaf_vi;
      acc_vn <= leaf_vn;
      acc_vs <= leaf_vs;
    end
  end

endmodule
