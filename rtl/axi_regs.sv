// AXI4-Lite slave with the staging registers and the read multiplexer. AW and W
// are held independently and a write lands once both are in, so B always
// follows the later of the two. A CTRL write sends one-cycle command pulses to
// the core once it is idle, and holds B until core_busy has been seen to rise
// and fall. Core registers are clk flops that we read directly, since
// s_axi_aclk is clk divided by two with aligned rising edges.
module axi_regs
  import hmp_pkg::*;
(
  input  logic        s_axi_aclk,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output stage_t      stage,
  output logic        cmd_commit,
  output logic        cmd_clear,
  output logic        cmd_node_read,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  core_regs_t  core_regs
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h484D_5041;

  // Word addresses
  localparam logic [9:0] REG_ID = 10'h00;
  localparam logic [9:0] REG_CTRL = 10'h01;
  localparam logic [9:0] REG_STATUS = 10'h02;
  localparam logic [9:0] REG_ERROR = 10'h03;
  localparam logic [9:0] REG_SRC_SIZE = 10'h04;
  localparam logic [9:0] REG_SRC_FORMAT = 10'h05;
  localparam logic [9:0] REG_SCALE = 10'h06;
  localparam logic [9:0] REG_PHASE = 10'h07;
  localparam logic [9:0] REG_TGT_SIZE = 10'h08;
  localparam logic [9:0] REG_THRESH0 = 10'h09;
  localparam logic [9:0] REG_THRESH1 = 10'h0A;
  localparam logic [9:0] REG_THRESH2 = 10'h0B;
  localparam logic [9:0] REG_NODE_SEL = 10'h0C;
  localparam logic [9:0] REG_NODE_DATA_LO = 10'h0D;
  localparam logic [9:0] REG_NODE_DATA_HI = 10'h0E;
  localparam logic [9:0] REG_REC_COUNT = 10'h10;
  localparam logic [9:0] REG_HINT_COUNT = 10'h11;
  localparam logic [9:0] REG_CTU_COUNT = 10'h12;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // Core state on this clock
  // core_rst_n falls asynchronously, so it is sampled once before any decision
  // uses it. core_busy is sampled in the same edge to keep the two in step.
  // core_running follows the core reset alone: a bus reset must not make a
  // running core look held, or the first read after it would be refused.
  logic core_running;
  logic core_busy_sampled;

  always_ff @(posedge s_axi_aclk) begin
    core_running <= core_rst_n;
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      core_busy_sampled <= 1'b0;
    end else begin
      core_busy_sampled <= core_busy;
    end
  end

  // Staging register views
  logic [31:0] src_size_view;
  logic [31:0] src_format_view;
  logic [31:0] scale_view;
  logic [31:0] phase_view;
  logic [31:0] tgt_size_view;
  logic [2:0][31:0] thresh_view;
  logic [31:0] node_sel_view;

  assign src_size_view = {6'b0, stage.height, 6'b0, stage.width};
  assign src_format_view = {30'b0, stage.ctu_code};
  assign scale_view = {22'b0, stage.step};
  assign phase_view = {5'b0, stage.phase_y, 5'b0, stage.phase_x};
  assign tgt_size_view = {9'b0, stage.tgt_h, 9'b0, stage.tgt_w};
  assign node_sel_view = {23'b0, stage.node_bank, 1'b0, stage.node_index};

  for (genvar d = 0; d < 3; d++) begin : g_thresh_view
    assign thresh_view[d] = {4'b0, stage.thr_hi[d], stage.thr_lo[d]};
  end

  // Write address and data
  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        ctrl_wait;
  logic        busy_risen;

  logic aw_take;
  logic w_take;
  logic b_done;

  // Ready and valid are gated with axi_rst_n so that they drop as soon as the
  // reset is asserted, rather than at the next clock edge.
  assign s_axi_awready = axi_rst_n & ~aw_held;
  assign s_axi_wready = axi_rst_n & ~w_held;
  assign s_axi_bvalid = axi_rst_n & bvalid;
  assign s_axi_bresp = bresp;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign b_done = s_axi_bvalid & s_axi_bready;

  always_ff @(posedge s_axi_aclk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Write decode
  logic       write_land;
  logic       write_ctrl;
  logic       write_stage;
  logic [2:0] command_bits;
  logic       command_go;

  // A CTRL write waits until the core is seen idle. Only a command whose B an
  // AXI reset dropped can still be running, and its late fall of core_busy
  // must not be taken as the end of the new one.
  assign write_ctrl = write_addr == REG_CTRL;
  assign write_land = aw_held & w_held & ~bvalid & ~ctrl_wait & ~(write_ctrl & core_busy_sampled);
  assign command_bits = write_strobe[0] ? write_data[2:0] : 3'b000;
  assign command_go = write_land & write_ctrl & core_running & (|command_bits);

  always_comb begin
    case (write_addr)
      REG_SRC_SIZE,
      REG_SRC_FORMAT,
      REG_SCALE,
      REG_PHASE,
      REG_TGT_SIZE,
      REG_THRESH0,
      REG_THRESH1,
      REG_THRESH2,
      REG_NODE_SEL: write_stage = write_land;
      default: write_stage = 1'b0;
    endcase
  end

  // Write handshake and CTRL wait
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      ctrl_wait <= 1'b0;
      busy_risen <= 1'b0;
    end else begin
      if (b_done) begin
        aw_held <= 1'b0;
      end else if (aw_take) begin
        aw_held <= 1'b1;
      end

      if (b_done) begin
        w_held <= 1'b0;
      end else if (w_take) begin
        w_held <= 1'b1;
      end

      if (command_go) begin
        ctrl_wait <= 1'b1;
        busy_risen <= 1'b0;
      end else if (ctrl_wait) begin
        busy_risen <= busy_risen | core_busy_sampled;
        if (!core_running || (busy_risen && !core_busy_sampled)) begin
          ctrl_wait <= 1'b0;
        end
      end

      if (b_done) begin
        bvalid <= 1'b0;
      end else if (write_land && !command_go) begin
        bvalid <= 1'b1;
        bresp <= (write_ctrl && !core_running) ? RESP_SLVERR : RESP_OKAY;
      end else if (ctrl_wait && !core_running) begin
        bvalid <= 1'b1;
        bresp <= RESP_SLVERR;
      end else if (ctrl_wait && busy_risen && !core_busy_sampled) begin
        bvalid <= 1'b1;
        bresp <= RESP_OKAY;
      end
    end
  end

  // Command pulses, one s_axi_aclk cycle long
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      cmd_commit <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_node_read <= 1'b0;
    end else begin
      cmd_commit <= command_go & command_bits[0];
      cmd_clear <= command_go & command_bits[1];
      cmd_node_read <= command_go & command_bits[2];
    end
  end

  // Staging registers
  // Their clock runs only in the cycle a write lands on one of them. The gate
  // also opens while axi_rst_n is low, so the synchronous reset still acts.
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk     (s_axi_aclk),
    .enable  (write_stage),
    .rst_n   (axi_rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // Merged words, reserved bits dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] src_size_next;
  logic [31:0] src_format_next;
  logic [31:0] scale_next;
  logic [31:0] phase_next;
  logic [31:0] tgt_size_next;
  logic [2:0][31:0] thresh_next;
  logic [31:0] node_sel_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign src_size_next = merge_bytes(src_size_view, write_data, write_strobe);
  assign src_format_next = merge_bytes(src_format_view, write_data, write_strobe);
  assign scale_next = merge_bytes(scale_view, write_data, write_strobe);
  assign phase_next = merge_bytes(phase_view, write_data, write_strobe);
  assign tgt_size_next = merge_bytes(tgt_size_view, write_data, write_strobe);
  assign node_sel_next = merge_bytes(node_sel_view, write_data, write_strobe);

  for (genvar d = 0; d < 3; d++) begin : g_thresh_next
    assign thresh_next[d] = merge_bytes(thresh_view[d], write_data, write_strobe);
  end

  always_ff @(posedge stage_clk) begin
    if (!axi_rst_n) begin
      stage.width <= RESET_WIDTH;
      stage.height <= RESET_HEIGHT;
      stage.ctu_code <= RESET_CTU_CODE;
      stage.step <= RESET_STEP;
      stage.phase_x <= '0;
      stage.phase_y <= '0;
      stage.tgt_w <= RESET_TGT_W;
      stage.tgt_h <= RESET_TGT_H;
      stage.thr_lo <= {3{RESET_THR_LO}};
      stage.thr_hi <= {3{RESET_THR_HI}};
      stage.node_index <= '0;
      stage.node_bank <= 1'b0;
    end else begin
      case (write_addr)
        REG_SRC_SIZE: begin
          stage.width <= src_size_next[9:0];
          stage.height <= src_size_next[25:16];
        end
        REG_SRC_FORMAT: begin
          stage.ctu_code <= src_format_next[1:0];
        end
        REG_SCALE: begin
          stage.step <= scale_next[9:0];
        end
        REG_PHASE: begin
          stage.phase_x <= phase_next[10:0];
          stage.phase_y <= phase_next[26:16];
        end
        REG_TGT_SIZE: begin
          stage.tgt_w <= tgt_size_next[6:0];
          stage.tgt_h <= tgt_size_next[22:16];
        end
        REG_THRESH0: begin
          stage.thr_lo[0] <= thresh_next[0][13:0];
          stage.thr_hi[0] <= thresh_next[0][27:14];
        end
        REG_THRESH1: begin
          stage.thr_lo[1] <= thresh_next[1][13:0];
          stage.thr_hi[1] <= thresh_next[1][27:14];
        end
        REG_THRESH2: begin
          stage.thr_lo[2] <= thresh_next[2][13:0];
          stage.thr_hi[2] <= thresh_next[2][27:14];
        end
        REG_NODE_SEL: begin
          stage.node_index <= node_sel_next[6:0];
          stage.node_bank <= node_sel_next[8];
        end
        default: begin
        end
      endcase
    end
  end

  // Read multiplexer
  logic [31:0] read_value;
  logic        read_core;
  logic        read_refused;

  always_comb begin
    read_value = '0;
    read_core = 1'b0;
    case (s_axi_araddr[11:2])
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_STATUS: begin
        read_value = {29'b0, core_regs.status};
        read_core = 1'b1;
      end
      REG_ERROR: begin
        read_value = {29'b0, core_regs.error};
        read_core = 1'b1;
      end
      REG_SRC_SIZE: begin
        read_value = src_size_view;
      end
      REG_SRC_FORMAT: begin
        read_value = src_format_view;
      end
      REG_SCALE: begin
        read_value = scale_view;
      end
      REG_PHASE: begin
        read_value = phase_view;
      end
      REG_TGT_SIZE: begin
        read_value = tgt_size_view;
      end
      REG_THRESH0: begin
        read_value = thresh_view[0];
      end
      REG_THRESH1: begin
        read_value = thresh_view[1];
      end
      REG_THRESH2: begin
        read_value = thresh_view[2];
      end
      REG_NODE_SEL: begin
        read_value = node_sel_view;
      end
      REG_NODE_DATA_LO: begin
        read_value = core_regs.node_data[31:0];
        read_core = 1'b1;
      end
      REG_NODE_DATA_HI: begin
        read_value = core_regs.node_data[63:32];
        read_core = 1'b1;
      end
      REG_REC_COUNT: begin
        read_value = core_regs.rec_count;
        read_core = 1'b1;
      end
      REG_HINT_COUNT: begin
        read_value = core_regs.hint_count;
        read_core = 1'b1;
      end
      REG_CTU_COUNT: begin
        read_value = core_regs.ctu_count;
        read_core = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign read_refused = read_core & ~core_running;

  // Read handshake
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        ar_take;
  logic        r_done;

  assign s_axi_arready = axi_rst_n & ~rvalid;
  assign s_axi_rvalid = axi_rst_n & rvalid;
  assign s_axi_rresp = rresp;
  assign s_axi_rdata = rdata;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign r_done = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
    end else if (ar_take) begin
      rvalid <= 1'b1;
      rresp <= read_refused ? RESP_SLVERR : RESP_OKAY;
    end else if (r_done) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (ar_take) begin
      rdata <= read_refused ? 32'b0 : read_value;
    end
  end

endmodule
