// Bank control of one column of four field SRAMs. Each bank is read or
// written in a cycle, never both, and the read words come out one cycle later.
module field_column
  import hmp_pkg::*;
(
  input  logic                       clk,

  // access
  input  logic [3:0]                 read_enable,
  input  logic [3:0]                 read_next,
  input  logic [FIELD_AW-1:0]        read_addr,
  input  logic [3:0]                 write_enable,
  input  logic [FIELD_AW-1:0]        north_addr,
  input  logic [FIELD_DW-1:0]        north_data,
  input  logic [FIELD_AW-1:0]        south_addr,
  input  logic [FIELD_DW-1:0]        south_data,

  // read words in bank order, the cycle after the access
  output logic [3:0][FIELD_DW-1:0]   read_data
);

  // Banks 0 and 2 sit on the north band, 1 and 3 on the south band
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [FIELD_AW-1:0] write_addr;
    logic [FIELD_DW-1:0] write_data;
    logic [FIELD_AW-1:0] addr;

    if (bank % 2 == 0) begin : gen_north
      assign write_addr = north_addr;
      assign write_data = north_data;
    end else begin : gen_south
      assign write_addr = south_addr;
      assign write_data = south_data;
    end

    assign addr = write_enable[bank] ? write_addr : read_addr + FIELD_AW'(read_next[bank]);

    field_sram u_sram (
      .clk   (clk),
      .ce    (read_enable[bank] | write_enable[bank]),
      .we    (write_enable[bank]),
      .addr  (addr),
      .wdata (write_data),
      .rdata (read_data[bank])
    );
  end

endmodule
