// Hint record assembly and a two-entry output queue
module hint_out
  import hmp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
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
  logic                push;
  logic                pop;
  logic [1:0]          count;
  logic                write_ptr;
  logic                read_ptr;

  assign record = {root_energy, priors, regions, ctu_last, ctu_first, ctu_row, ctu_col};

  assign push = walk_valid & prior_valid & (count != 2'd2);
  assign pop = hint_valid & hint_ready;
  assign walk_take = push;
  assign prior_take = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
    end
  end

  // Entries, each loaded on its own gated clock
  logic [1:0][RECORD_W-1:0] entry;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = push & (write_ptr == 1'(e));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [RECORD_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= record;
    end

    assign entry[e] = stored;
  end

  assign hint_valid = count != 2'd0;
  assign hint_data = {{(HINT_W - RECORD_W){1'b0}}, entry[read_ptr]};
  assign idle = count == 2'd0;

endmodule
