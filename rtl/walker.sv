// Walks the inner nodes of a CTU depth first, one node a cycle, and turns the
// split decisions into a minimum and a maximum depth for each 16x16 region.
// Each cycle takes the current node's may and must bits from the bank and
// picks the first child, the next sibling or the next sibling of the parent.
// The bits of the visited nodes hold the result until the hint output takes
// it, and only then is the bank released.
module walker (
  input  logic             clk,
  input  logic             rst_n,

  // Banks
  input  logic [1:0]       walk_ready,
  output logic [1:0]       walk_done,
  input  logic [1:0][20:0] bank_may,
  input  logic [1:0][20:0] bank_must,
  input  logic [1:0][6:0]  bank_col,
  input  logic [1:0][6:0]  bank_row,
  input  logic [1:0]       bank_first,
  input  logic [1:0]       bank_last,

  // Result
  output logic             result_valid,
  input  logic             result_take,
  output logic [6:0]       ctu_col,
  output logic [6:0]       ctu_row,
  output logic             ctu_first,
  output logic             ctu_last,
  output logic [15:0][3:0] regions,

  output logic             idle
);

  logic        bank;
  logic        walking;
  logic [4:0]  node;
  logic [1:0]  depth;
  logic [1:0]  quadrant;
  logic [1:0]  sub;
  logic [20:0] may_split;
  logic [20:0] must_split;

  // Decision for the current node. The aggregator compares each score with
  // its bank's thresholds as it is made, so the loop holds no compare.
  logic [20:0] may_set;
  logic [20:0] must_set;
  logic        may;
  logic        must;

  assign may_set = bank_may[bank];
  assign must_set = bank_must[bank];
  assign may = may_set[node];
  assign must = must_set[node];

  // Next node
  logic       start;
  logic       finish;
  logic [4:0] next_node;
  logic [1:0] next_depth;
  logic [1:0] next_quadrant;
  logic [1:0] next_sub;

  assign start = ~walking & ~result_valid & walk_ready[bank];

  always_comb begin
    next_node = node;
    next_depth = depth;
    next_quadrant = quadrant;
    next_sub = sub;
    finish = 1'b0;
    case (depth)
      2'd0: begin
        next_node = 5'd1;
        next_depth = 2'd1;
        next_quadrant = 2'd0;
        finish = ~may;
      end
      2'd1: begin
        if (may) begin
          next_node = 5'd5 + {1'b0, quadrant, 2'b00};
          next_depth = 2'd2;
          next_sub = 2'd0;
        end else begin
          next_node = node + 5'd1;
          next_quadrant = quadrant + 2'd1;
          finish = quadrant == 2'd3;
        end
      end
      default: begin
        if (sub != 2'd3) begin
          next_node = node + 5'd1;
          next_sub = sub + 2'd1;
        end else begin
          next_node = 5'd2 + {3'd0, quadrant};
          next_depth = 2'd1;
          next_quadrant = quadrant + 2'd1;
          finish = quadrant == 2'd3;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
      walking <= 1'b0;
      result_valid <= 1'b0;
      node <= '0;
      depth <= '0;
      quadrant <= '0;
      sub <= '0;
    end else begin
      if (start) begin
        walking <= 1'b1;
        node <= '0;
        depth <= '0;
      end else if (walking) begin
        walking <= ~finish;
        result_valid <= finish;
        node <= next_node;
        depth <= next_depth;
        quadrant <= next_quadrant;
        sub <= next_sub;
      end else if (result_take) begin
        result_valid <= 1'b0;
        bank <= ~bank;
      end
    end
  end

  // Bits of nodes that were not visited are stale but never read. A node is
  // visited whenever its parent may split, and must implies may because the
  // commit check keeps lo at or below hi.
  always_ff @(posedge clk) begin
    if (walking) begin
      may_split[node] <= may;
      must_split[node] <= must;
    end
  end

  // Depth bounds of the 16x16 regions
  for (genvar k = 0; k < 16; k++) begin : g_region
    localparam int Q = 2 * (k / 8) + (k % 4) / 2;
    localparam int R = 2 * ((k / 4) % 2) + k % 2;

    assign regions[k][3:2] = !may_split[0] ? 2'd0 :
                             !may_split[1 + Q] ? 2'd1 :
                             !may_split[5 + 4 * Q + R] ? 2'd2 : 2'd3;
    assign regions[k][1:0] = !must_split[0] ? 2'd0 :
                             !must_split[1 + Q] ? 2'd1 :
                             !must_split[5 + 4 * Q + R] ? 2'd2 : 2'd3;
  end

  assign walk_done[0] = result_take & ~bank;
  assign walk_done[1] = result_take & bank;
  assign ctu_col = bank_col[bank];
  assign ctu_row = bank_row[bank];
  assign ctu_first = bank_first[bank];
  assign ctu_last = bank_last[bank];
  assign idle = ~walking & ~result_valid;

endmodule
