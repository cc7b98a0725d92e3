// Pipelined min(255, (V * 256) / T), 0 for T = 0, two quotient bits a stage
module prior_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_votes,
  input  logic [17:0] in_total,
  output logic        out_valid,
  output logic [7:0]  out_prior
);

  localparam int BITS = 9;
  localparam int STEPS = 2;
  localparam int STAGES = (BITS + STEPS - 1) / STEPS;

  // Stage 0 is the input register. The partial remainder starts at V >> 1
  // and V[0] waits in the quotient register, which shifts it in first. V is
  // never above T, so nine quotient bits are enough.
  logic [STAGES:0]         valid;
  logic [STAGES:0]         zero;
  logic [STAGES-1:0][17:0] rem;
  logic [STAGES:0][8:0]    quo;
  logic [STAGES-1:0][17:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  // Data registers load every cycle and are qualified by valid
  always_ff @(posedge clk) begin
    zero[0] <= in_total == '0;
    rem[0] <= {3'd0, in_votes[15:1]};
    quo[0] <= {in_votes[0], 8'd0};
    total[0] <= in_total;
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int STAGE_STEPS = (s * STEPS <= BITS) ? STEPS : BITS - (s - 1) * STEPS;

    logic [17:0] next_rem;
    logic [8:0]  next_quo;

    always_comb begin
      next_rem = rem[s - 1];
      next_quo = quo[s - 1];
      for (int i = 0; i < STAGE_STEPS; i++) begin
        logic [18:0] shifted;
        logic        borrow;
        logic [17:0] difference;
        // The remainder stays below T, so shifted is below 2T and the top
        // bit of the 19-bit difference is the borrow
        shifted = {next_rem, next_quo[8]};
        {borrow, difference} = shifted - {1'b0, total[s - 1]};
        next_quo = {next_quo[7:0], ~borrow};
        next_rem = borrow ? shifted[17:0] : difference;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= valid[s - 1];
      end
    end

    always_ff @(posedge clk) begin
      zero[s] <= zero[s - 1];
      quo[s] <= next_quo;
    end

    // The last stage keeps only the quotient
    if (s < STAGES) begin : g_carry
      always_ff @(posedge clk) begin
        rem[s] <= next_rem;
        total[s] <= total[s - 1];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_prior = zero[STAGES] ? 8'd0 : quo[STAGES][8] ? 8'd255 : quo[STAGES][7:0];

endmodule
