// Hint record assembly and a two-entry output queue
module hint_out
  import hmp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,

  // Walker result
  input  logic               walk_valid,
  output logic               walk_take,
  input  logic [6:0]         ctu_col,
  input  logic [6:0]         ctu_row,
  input  logic               ctu_first,
  input  logic               ctu_last,
  input  logic [15:0][3:0]   regions,

  // Prior result
  input  logic               prior_valid,
  output logic               prior_take,
  input  logic [14:0][7:0]   priors,
  input  logic [15:0]        root_energy,

  // Hint records
  output logic               hint_valid,
  input  logic               hint_ready,
  output logic [HINT_W-1:0]  hint_data,

  output logic               idle
);

  localparam int RECORD_W = 216;

  logic [RECORD_W-1:0] record;
  logic                head_valid;
  logic                spare_valid;
  logic                push;
  logic                pop;
  logic                head_load;

  assign record = {root_energy, priors, regions, ctu_last, ctu_first, ctu_row, ctu_col};

  // Two entries. The head drives the port straight from its flops, and the
  // spare refills it when the head is taken.
  assign push = walk_valid & prior_valid & ~(head_valid & spare_valid);
  assign pop = head_valid & hint_ready;
  assign head_load = (push & (~head_valid | (pop & ~spare_valid))) | (pop & spare_valid);
  assign walk_take = push;
  assign prior_take = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= spare_valid | push;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid | push;
      spare_valid <= spare_valid | (push & head_valid);
    end
  end

  logic                head_clk;
  logic                spare_clk;
  logic                head_enable;
  logic                spare_enable;
  logic [RECORD_W-1:0] head;
  logic [RECORD_W-1:0] spare;

  // hint_ready comes late from the port and the gates' clock pins sit early
  // in the tree, so neither gate enable depends on it. The head's gate opens
  // whenever it may load, and a mux holds the head when it does not. The
  // spare may load while it is being emptied, since it is then never read.
  assign head_enable = push | spare_valid;
  assign spare_enable = push & head_valid;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head <= spare_valid ? spare : record;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= record;
  end

  // The core reset is asserted asynchronously and head_valid clears only on
  // the next edge, so the port is also gated with the reset's local copy.
  assign hint_valid = head_valid & port_rst_n;
  assign hint_data = {{(HINT_W - RECORD_W){1'b0}}, head};
  assign idle = ~head_valid;

endmodule
