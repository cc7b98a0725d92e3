// Reads the root and the four 32x32 node words of a CTU and turns their
// votes into intra, inter and skip priors. A word is read every third cycle
// and its three votes enter the divider on the next three cycles, so the
// results leave in hint order and need no tag. The bank is released after
// the fifth read, and the result is held until the hint output takes it.
module prior
  import hmp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Node SRAM
  input  logic [1:0]              prior_ready,
  output logic [1:0]              prior_done,
  output logic                    rd_valid,
  output logic                    rd_bank,
  output logic [2:0]              rd_index,
  input  logic [1:0][NODE_DW-1:0] node_rdata,

  // Result
  output logic                    result_valid,
  input  logic                    result_take,
  output logic [14:0][7:0]        priors,
  output logic [15:0]             root_energy,

  output logic                    idle
);

  logic       bank;
  logic       active;
  logic [2:0] node;
  logic [1:0] phase;
  logic [3:0] result_count;
  logic       start;
  logic       capture;
  logic       dispatch;

  // Sequence: read node n in phase 0, take its word in phase 1, and send
  // Vi in phase 2, Vn and Vs in phases 0 and 1 of node n + 1
  assign start = ~active & ~result_valid & (result_count == '0) & prior_ready[bank];
  assign rd_valid = active & (phase == 2'd0) & (node != 3'd5);
  assign rd_bank = bank;
  assign rd_index = node;
  assign capture = active & (phase == 2'd1) & (node != 3'd5);
  assign dispatch = active & ((phase == 2'd2) | (node != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
      active <= 1'b0;
      node <= '0;
      phase <= '0;
    end else if (start) begin
      active <= 1'b1;
      node <= '0;
      phase <= '0;
    end else if (active) begin
      if (phase == 2'd2) begin
        phase <= 2'd0;
        node <= node + 3'd1;
      end else begin
        phase <= phase + 2'd1;
      end
      if (node == 3'd5 && phase == 2'd1) begin
        active <= 1'b0;
      end
      if (capture && node == 3'd4) begin
        bank <= ~bank;
      end
    end
  end

  assign prior_done[0] = capture & (node == 3'd4) & ~bank;
  assign prior_done[1] = capture & (node == 3'd4) & bank;

  // Word under division
  logic [NODE_DW-1:0] read_word;
  logic [47:0]        word;

  assign read_word = node_rdata[bank];

  always_ff @(posedge clk) begin
    if (capture) begin
      word <= read_word[47:0];
    end
    if (capture && node == 3'd0) begin
      root_energy <= read_word[63:48];
    end
  end

  logic [15:0] votes;
  logic [17:0] total;

  always_comb begin
    case (phase)
      2'd2:    votes = word[15:0];
      2'd0:    votes = word[31:16];
      default: votes = word[47:32];
    endcase
  end

  assign total = {2'b00, word[15:0]} + {2'b00, word[31:16]} + {2'b00, word[47:32]};

  logic       div_valid;
  logic [7:0] div_prior;

  prior_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dispatch),
    .in_votes  (votes),
    .in_total  (total),
    .out_valid (div_valid),
    .out_prior (div_prior)
  );

  // Results, in the order of the hint record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
      result_valid <= 1'b0;
    end else begin
      if (div_valid) begin
        result_count <= (result_count == 4'd14) ? 4'd0 : result_count + 4'd1;
      end
      if (div_valid && result_count == 4'd14) begin
        result_valid <= 1'b1;
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Results shift in from the top, so the first lands in priors[0]
  logic result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (div_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    priors <= {div_prior, priors[14:1]};
  end

  assign idle = ~active & ~result_valid & (result_count == '0);

endmodule
