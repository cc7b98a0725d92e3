// Self-checking testbench of hint_mapper against the reference model's cases
`timescale 1ns/1ps

module hint_mapper_tb;
  import hmp_pkg::*;

  // A nonblocking assignment in an initial block runs as a blocking one in this simulator, so
  // every input is driven DRIVE_NS after a rising edge and outputs are sampled right at the edge.
  localparam real DRIVE_NS = 0.1;
  localparam real RESET_NS = 0.15;

  localparam int MAX_PICTURES = 8;
  localparam int PICTURE_WORDS = 16;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_HINTS = 512;
  localparam int MAX_COMMITS = 64;
  localparam int MAX_ERRORS = 20;

  // Minimum reset lengths
  localparam int RESET_CLK = 4;
  // The interface document: a record waiting across rst_n is taken on the fourth clk edge after its release
  localparam int CORE_RELEASE_EDGES = 4;
  localparam int RESET_ACLK = 4;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_SRC_SIZE = 12'h010;
  localparam logic [11:0] REG_SRC_FORMAT = 12'h014;
  localparam logic [11:0] REG_SCALE = 12'h018;
  localparam logic [11:0] REG_PHASE = 12'h01C;
  localparam logic [11:0] REG_TGT_SIZE = 12'h020;
  localparam logic [11:0] REG_THRESH0 = 12'h024;
  localparam logic [11:0] REG_NODE_SEL = 12'h030;
  localparam logic [11:0] REG_NODE_DATA_LO = 12'h034;
  localparam logic [11:0] REG_NODE_DATA_HI = 12'h038;
  localparam logic [11:0] REG_REC_COUNT = 12'h040;
  localparam logic [11:0] REG_HINT_COUNT = 12'h044;
  localparam logic [11:0] REG_CTU_COUNT = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h484D5041;
  localparam logic [31:0] STATUS_IDLE = 32'h2;
  localparam logic [31:0] ERROR_REFUSED = 32'h1;
  localparam logic [31:0] ERROR_RECORD = 32'h2;
  localparam logic [31:0] ERROR_SHORT = 32'h4;
  localparam logic [31:0] CMD_COMMIT = 32'h1;
  localparam logic [31:0] CMD_CLEAR = 32'h2;
  localparam logic [31:0] CMD_NODE_READ = 32'h4;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Staging registers: SRC_SIZE to THRESH2, then NODE_SEL
  localparam int STAGES = 9;
  localparam logic [31:0] STAGE_MASK [STAGES] = '{
    32'h03FF03FF, 32'h00000003, 32'h000003FF, 32'h07FF07FF, 32'h007F007F,
    32'h0FFFFFFF, 32'h0FFFFFFF, 32'h0FFFFFFF, 32'h0000017F};
  localparam logic [31:0] STAGE_RESET [STAGES] = '{
    32'h008700F0, 32'h00000002, 32'h00000200, 32'h00000000, 32'h0009000F,
    32'h04000100, 32'h04000100, 32'h04000100, 32'h00000000};

  // Picture words after the eight staging values
  localparam int PIC_TGT_SIZE = 4;
  localparam int PIC_REC_START = 8;
  localparam int PIC_REC_COUNT = 9;
  localparam int PIC_HINT_START = 10;
  localparam int PIC_HINT_COUNT = 11;

  // Ports
  logic          clk = 1'b0;
  logic          s_axi_aclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          s_axi_aresetn = 1'b0;
  logic          rec_valid = 1'b0;
  logic          rec_ready;
  logic [127:0]  rec_data = '0;
  logic          hint_valid;
  logic          hint_ready = 1'b0;
  logic [255:0]  hint_data;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic [2:0]    s_axi_awprot = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic [2:0]    s_axi_arprot = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  hint_mapper dut (.*);

  // Clocks
  real period_ns = 0.943;
  bit clocks_set = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clocks_set = 1'b1;
    #1;
    forever begin
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      s_axi_aclk = 1'b0;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // Failures
  string test = "workload";
  string run_name = "workload";
  int errors = 0;

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in run %s", errors, run_name);
    $finish;
  endtask

  task automatic fail(string what);
    errors++;
    $display("FAIL %s at %0.3f ns (cycle %0d): %s", test, $realtime, cycle, what);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  task automatic expect_equal(string what, logic [63:0] got, logic [63:0] expected);
    if (got !== expected)
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, got, expected));
  endtask

  // Pseudo-random numbers, independent of the simulator's seed
  logic [31:0] lfsr = 32'h1d872b41;

  function automatic logic [31:0] random_word();
    lfsr ^= lfsr << 13;
    lfsr ^= lfsr >> 17;
    lfsr ^= lfsr << 5;
    return lfsr;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Case data
  logic [31:0]  pic_mem [0:PICTURE_WORDS*MAX_PICTURES];
  logic [135:0] rec_mem [0:MAX_RECORDS-1];
  logic [255:0] hint_mem [0:MAX_HINTS-1];
  logic [255:0] hint_new_mem [0:MAX_HINTS-1];
  logic [63:0]  node_mem [0:2*NODES-1];
  logic [31:0]  commit_mem [0:9*MAX_COMMITS];
  logic [31:0]  thresh_new_mem [0:2];

  function automatic logic [31:0] pic(int p, int word);
    return pic_mem[1 + PICTURE_WORDS * p + word];
  endfunction

  function automatic int pic_int(int p, int word);
    return int'(pic(p, word));
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "pictures.hex"}, pic_mem);
    $readmemh({folder, "records.hex"}, rec_mem);
    $readmemh({folder, "hints.hex"}, hint_mem);
    if (name == "thresholds") begin
      $readmemh({folder, "hints_new.hex"}, hint_new_mem);
      $readmemh({folder, "thresholds_new.hex"}, thresh_new_mem);
    end
    if (name == "registers") begin
      $readmemh({folder, "nodes.hex"}, node_mem);
      $readmemh({folder, "commits.hex"}, commit_mem);
    end
  endtask

  // Ports stay quiet while their domain is in reset. The first reset is judged
  // only once it has had two edges to act, since flops start at random.
  bit started = 1'b0;
  int core_quiet = 0;
  int core_low_edges = 0;
  int axi_quiet = 0;
  int axi_low_edges = 0;

  always @(negedge rst_n) if (started) core_quiet = 3;
  always @(negedge s_axi_aresetn) if (started) axi_quiet = 3;

  function automatic string reset_edge(logic level, int quiet, int low_edges);
    if (!level)
      return $sformatf("edge %0d with the reset asserted", low_edges + 1);
    return $sformatf("edge %0d after the reset was released", 3 - quiet);
  endfunction

  // test_mode bypasses the synchronizer, so the core leaves reset on the first edge after rst_n rises
  always @(posedge clk) begin
    if (core_quiet > 0 || (!rst_n && core_low_edges >= 2)) begin
      if (rec_ready !== 1'b0)
        fail($sformatf("rec_ready is not low while the core is in reset (%s)", reset_edge(rst_n, core_quiet, core_low_edges)));
      if (hint_valid !== 1'b0)
        fail($sformatf("hint_valid is not low while the core is in reset (%s)", reset_edge(rst_n, core_quiet, core_low_edges)));
    end
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 2 || core_quiet > 0)
        core_quiet = test_mode ? 1 : 2;
    end else begin
      core_low_edges = 0;
      if (core_quiet > 0)
        core_quiet--;
    end
  end

  always @(posedge s_axi_aclk) begin
    if (axi_quiet > 0 || (!s_axi_aresetn && axi_low_edges >= 2)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI ready or valid output is not low while the bus logic is in reset (aw %b w %b ar %b b %b r %b, %s)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                       reset_edge(s_axi_aresetn, axi_quiet, axi_low_edges)));
    end
    if (!s_axi_aresetn) begin
      axi_low_edges++;
      if (axi_low_edges >= 2 || axi_quiet > 0)
        axi_quiet = 2;
    end else begin
      axi_low_edges = 0;
      if (axi_quiet > 0)
        axi_quiet--;
    end
  end

  // AXI responses only for accepted requests, held until taken
  int writes_open = 0;
  int reads_open = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] b_last;
  logic [33:0] r_last;

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      writes_open = 0;
      reads_open = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end else if (axi_quiet == 0) begin
      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_last))
        fail("B response changed or dropped before it was taken");
      if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_last))
        fail("R response changed or dropped before it was taken");
      if (s_axi_awvalid && s_axi_awready)
        writes_open++;
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_bvalid === 1'b1 && writes_open == 0)
        fail("B response without an accepted write");
      if (s_axi_rvalid === 1'b1 && reads_open == 0)
        fail("R response without an accepted read");
      if (s_axi_bvalid && s_axi_bready)
        writes_open--;
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;
      b_held = s_axi_bvalid && !s_axi_bready;
      r_held = s_axi_rvalid && !s_axi_rready;
      b_last = s_axi_bresp;
      r_last = {s_axi_rresp, s_axi_rdata};
    end
  end

  // Hint checks
  typedef enum int {HINTS_NONE, HINTS_EXACT, HINTS_IGNORED, HINTS_SWITCH} hint_mode_t;
  hint_mode_t hint_mode = HINTS_NONE;
  int hint_next = 0;
  int hint_end = 0;
  int switch_at = -1;
  int hints_since_reset = 0;
  int loose_hint = -1;
  longint hint_cycle [0:MAX_HINTS-1];
  logic [287:0] trace_mem [0:MAX_HINTS-1];
  bit trace_print = 1'b0;
  bit hint_held = 1'b0;
  logic [255:0] hint_last;

  function automatic string hint_fields(logic [255:0] got, logic [255:0] expected);
    string text;
    logic [255:0] differ;
    differ = got ^ expected;
    text = $sformatf("CTU row %0d column %0d:", expected[13:7], expected[6:0]);
    if (differ[15:0] != 0)
      text = {text, $sformatf(" position/flags %h vs %h", got[15:0], expected[15:0])};
    if (differ[79:16] != 0)
      text = {text, $sformatf(" depths %h vs %h", got[79:16], expected[79:16])};
    if (differ[103:80] != 0)
      text = {text, $sformatf(" CTU priors %h vs %h", got[103:80], expected[103:80])};
    if (differ[199:104] != 0)
      text = {text, $sformatf(" quadrant priors %h vs %h", got[199:104], expected[199:104])};
    if (differ[215:200] != 0)
      text = {text, $sformatf(" root energy %h vs %h", got[215:200], expected[215:200])};
    if (differ[255:216] != 0)
      text = {text, $sformatf(" upper bits %h", got[255:216])};
    return text;
  endfunction

  task automatic take_hint(logic [255:0] got);
    hints_since_reset++;
    case (hint_mode)
      HINTS_NONE:
        fail($sformatf("hint offered and taken when none was expected: %h", got));
      HINTS_IGNORED: begin
      end
      default: begin
        if (hint_next >= hint_end) begin
          fail($sformatf("hint %0d is one more than expected: %h", hint_next, got));
        end else if (hint_mode == HINTS_EXACT && hint_next == loose_hint) begin
          if (got[15:0] !== hint_mem[hint_next][15:0])
            fail($sformatf("hint %0d position or flags %h, expected %h", hint_next, got[15:0], hint_mem[hint_next][15:0]));
        end else if (hint_mode == HINTS_EXACT) begin
          if (got !== hint_mem[hint_next])
            fail($sformatf("hint %0d mismatch, %s", hint_next, hint_fields(got, hint_mem[hint_next])));
        end else if (switch_at < 0 && got === hint_mem[hint_next]) begin
        end else if (got === hint_new_mem[hint_next]) begin
          if (switch_at < 0)
            switch_at = hint_next;
        end else begin
          fail($sformatf("hint %0d matches neither the old nor the new thresholds, %s", hint_next,
                         hint_fields(got, switch_at < 0 ? hint_mem[hint_next] : hint_new_mem[hint_next])));
        end
        hint_cycle[hint_next] = cycle;
        if (trace_print)
          $display("TRACE %0d %h", cycle, got);
        hint_next++;
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (started && rst_n && core_quiet == 0 && hint_held && (hint_valid !== 1'b1 || hint_data !== hint_last))
      fail("hint_valid dropped or hint_data changed before the hint was taken");
    hint_held = rst_n && hint_valid === 1'b1 && !hint_ready;
    hint_last = hint_data;
    if (started && rst_n && core_quiet == 0 && hint_valid === 1'b1 && hint_ready)
      take_hint(hint_data);
  end

  task automatic wait_hints(int count, int limit);
    int waited = 0;
    while (hint_next < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out after %0d cycles waiting for hint %0d (%0d arrived)", limit, count - 1, hint_next));
        return;
      end
    end
  endtask

  // hint_ready patterns: 0 always high, 1 low one cycle in eight, 2 long stalls, 3 left to the run
  int ready_mode = 0;
  int stall_left = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      case (ready_mode)
        0: hint_ready = 1'b1;
        1: hint_ready = random_below(8) != 0;
        3: ;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            hint_ready = 1'b0;
          end else if (random_below(300) == 0) begin
            stall_left = 200 + random_below(800);
            hint_ready = 1'b0;
          end else begin
            hint_ready = random_below(4) != 0;
          end
        end
      endcase
    end
  end

  // Records
  bit rec_stop = 1'b0;
  int rec_taken = 0;

  int rec_held = 0;
  int hint_stalled = 0;

  always @(posedge clk) begin
    if (rec_valid && rec_ready === 1'b1)
      rec_taken++;
    if (rec_valid && rec_ready !== 1'b1)
      rec_held++;
    if (hint_valid === 1'b1 && !hint_ready)
      hint_stalled++;
  end

  // sop handshakes, and the hints that had left by then
  int sops_taken = 0;
  longint sop_cycle [0:MAX_PICTURES-1];
  realtime sop_time [0:MAX_PICTURES-1];
  int sop_hints_out [0:MAX_PICTURES-1];
  longint last_record_cycle;

  always @(posedge clk) begin
    if (started && rst_n && core_quiet == 0 && rec_valid && rec_ready === 1'b1) begin
      last_record_cycle = cycle;
      if (rec_data[0]) begin
        if (sops_taken < MAX_PICTURES) begin
          sop_cycle[sops_taken] = cycle;
          sop_time[sops_taken] = $realtime;
          sop_hints_out[sops_taken] = hint_next;
        end
        sops_taken++;
      end
    end
  end

  // Every hint taken, for runs that choose between expected sequences
  localparam int SEEN_HINTS = 16;
  logic [255:0] seen_hints [0:SEEN_HINTS-1];
  int seen_count = 0;

  always @(posedge clk) begin
    if (started && rst_n && core_quiet == 0 && hint_valid === 1'b1 && hint_ready) begin
      if (seen_count < SEEN_HINTS)
        seen_hints[seen_count] = hint_data;
      seen_count++;
    end
  end

  task automatic offer_record(logic [127:0] record);
    rec_data = record;
    rec_valid = 1'b1;
  endtask

  bit records_pending = 1'b0;
  int records_first;
  int records_count;

  initial begin
    forever begin
      wait (records_pending);
      send_records_now(records_first, records_count);
      records_pending = 1'b0;
    end
  end

  task automatic send_records(int first, int count);
    records_first = first;
    records_count = count;
    records_pending = 1'b1;
    wait (!records_pending);
  endtask

  task automatic send_records_now(int first, int count);
    @(posedge clk);
    #(DRIVE_NS);
    for (int n = first; n < first + count; n++) begin
      int gap;
      int waited;
      gap = int'(rec_mem[n][135:128]);
      if (gap > 0) begin
        rec_valid = 1'b0;
        rec_data = {random_word(), random_word(), random_word(), random_word()};
        repeat (gap) @(posedge clk);
        #(DRIVE_NS);
      end
      if (rec_stop)
        return;
      offer_record(rec_mem[n][127:0]);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (rec_stop)
          return;
        if (waited > 40000) begin
          fail($sformatf("record %0d was not taken in %0d cycles", n, waited));
          return;
        end
      end while (rec_ready !== 1'b1);
      #(DRIVE_NS);
    end
    rec_valid = 1'b0;
  endtask

  // AXI4-Lite master. A transfer gives up when s_axi_aresetn falls, as a master must.
  localparam int AXI_LIMIT = 2000;
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  int bready_delay = 0;
  int rready_delay = 0;

  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write_transfer(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int order,
                                    output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    int waited;
    int shown;
    address_done = 1'b0;
    data_done = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    @(posedge s_axi_aclk);
    #(DRIVE_NS);
    s_axi_awprot = 3'(random_word());
    if (order != ORDER_W_FIRST) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != ORDER_AW_FIRST) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
      s_axi_wvalid = 1'b1;
    end
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        axi_drop();
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      #(DRIVE_NS);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (order == ORDER_AW_FIRST && address_done && !data_done) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_wvalid = 1'b1;
      end
      if (order == ORDER_W_FIRST && data_done && !address_done) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("write to 0x%03h not accepted (AW %0d, W %0d)", address, address_done, data_done));
        axi_drop();
        aborted = 1'b1;
        return;
      end
    end
    waited = 0;
    shown = 0;
    while (s_axi_bvalid !== 1'b1 || shown < bready_delay) begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        axi_drop();
        return;
      end
      if (s_axi_bvalid === 1'b1)
        shown++;
      else if (++waited > AXI_LIMIT) begin
        fail($sformatf("no B response for the write to 0x%03h", address));
        axi_drop();
        aborted = 1'b1;
        return;
      end
      #(DRIVE_NS);
    end
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        axi_drop();
        return;
      end
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("no B response for the write to 0x%03h", address));
        axi_drop();
        aborted = 1'b1;
        return;
      end
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    #(DRIVE_NS);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_transfer(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                   output bit aborted, input bit at_once);
    int waited;
    int shown;
    aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    if (!at_once) begin
      @(posedge s_axi_aclk);
      #(DRIVE_NS);
    end
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_word());
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        axi_drop();
        return;
      end
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        axi_drop();
        aborted = 1'b1;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    waited = 0;
    shown = 0;
    while (s_axi_rvalid !== 1'b1 || shown < rready_delay) begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        axi_drop();
        return;
      end
      if (s_axi_rvalid === 1'b1)
        shown++;
      else if (++waited > AXI_LIMIT) begin
        fail($sformatf("no R response for the read of 0x%03h", address));
        axi_drop();
        aborted = 1'b1;
        return;
      end
      #(DRIVE_NS);
    end
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        aborted = 1'b1;
        axi_drop();
        return;
      end
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("no R response for the read of 0x%03h", address));
        axi_drop();
        aborted = 1'b1;
        return;
      end
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    #(DRIVE_NS);
    s_axi_rready = 1'b0;
  endtask

  // One process carries out every transfer, so that its code is built once and not at each call
  bit request_pending = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobes;
  int request_order;
  bit request_at_once;
  bit request_okay;
  bit request_compare;
  logic [31:0] request_expected;
  string request_what;
  logic [31:0] reply_data;
  logic [1:0] reply_response;
  bit reply_aborted;

  initial begin
    forever begin
      wait (request_pending);
      if (request_write)
        axi_write_transfer(request_address, request_data, request_strobes, request_order, reply_response, reply_aborted);
      else
        axi_read_transfer(request_address, reply_data, reply_response, reply_aborted, request_at_once);
      if (request_okay && !reply_aborted && reply_response !== OKAY)
        fail($sformatf("%s of 0x%03h answered %0d, expected OKAY", request_write ? "write" : "read", request_address,
                       reply_response));
      if (request_compare)
        expect_equal(request_what, reply_data, request_expected);
      request_pending = 1'b0;
    end
  end

  task automatic axi_write_full(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int order,
                                output logic [1:0] response, output bit aborted, input bit okay = 1'b0);
    request_okay = okay;
    request_compare = 1'b0;
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    request_order = order;
    request_pending = 1'b1;
    wait (!request_pending);
    response = reply_response;
    aborted = reply_aborted;
  endtask

  task automatic axi_read_full(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit aborted, input bit at_once = 1'b0, input bit okay = 1'b0,
                               input bit compare = 1'b0, input logic [31:0] expected = '0, input string what = "");
    request_okay = okay;
    request_compare = compare;
    request_expected = expected;
    request_what = what;
    request_write = 1'b0;
    request_address = address;
    request_at_once = at_once;
    request_pending = 1'b1;
    wait (!request_pending);
    data = reply_data;
    response = reply_response;
    aborted = reply_aborted;
  endtask

  // Register access that expects OKAY
  task automatic reg_write(logic [11:0] address, logic [31:0] data, int order = ORDER_TOGETHER,
                           logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit aborted;
    axi_write_full(address, data, strobes, order, response, aborted, 1'b1);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read_full(address, data, response, aborted, 1'b0, 1'b1);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read_full(address, data, response, aborted, 1'b0, 1'b1, 1'b1, expected, what);
  endtask

  task automatic command(logic [31:0] bits);
    reg_write(REG_CTRL, bits);
  endtask

  task automatic wait_idle(int limit);
    logic [31:0] status;
    for (int n = 0; n < limit; n++) begin
      reg_read(REG_STATUS, status);
      if (status[1] === 1'b1)
        return;
      repeat (16) @(posedge clk);
    end
    fail("STATUS.IDLE never rose");
  endtask

  // Settings
  task automatic stage_picture(int p, bit scale_first = 1'b1);
    reg_write(REG_SRC_SIZE, pic(p, 0));
    reg_write(REG_SRC_FORMAT, pic(p, 1), ORDER_AW_FIRST);
    if (scale_first) begin
      reg_write(REG_SCALE, pic(p, 2), ORDER_W_FIRST);
      reg_write(REG_PHASE, pic(p, 3));
    end else begin
      reg_write(REG_PHASE, pic(p, 3), ORDER_W_FIRST);
      reg_write(REG_SCALE, pic(p, 2));
    end
    reg_write(REG_TGT_SIZE, pic(p, 4));
    for (int depth = 0; depth < 3; depth++)
      reg_write(REG_THRESH0 + 12'(4 * depth), pic(p, 5 + depth));
  endtask

  task automatic commit_expecting(bit accepted, string what);
    logic [31:0] error;
    logic [31:0] status;
    command(CMD_COMMIT);
    reg_read(REG_ERROR, error);
    if (error[0] !== !accepted)
      fail($sformatf("%s: ERROR.COMMIT_REFUSED is %b, expected %b", what, error[0], !accepted));
    if (accepted) begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("%s: STATUS.GEOMETRY_PENDING is not set after an accepted commit", what));
    end
  endtask

  task automatic commit_picture(int p, bit scale_first = 1'b1);
    stage_picture(p, scale_first);
    commit_expecting(1'b1, $sformatf("picture %0d", p));
  endtask

  // Pictures
  int in_flight [0:MAX_PICTURES-1];

  task automatic start_hints(int p);
    hint_mode = HINTS_EXACT;
    hint_next = pic_int(p, PIC_HINT_START);
    hint_end = hint_next;
  endtask

  task automatic run_pictures(int first, int last);
    start_hints(first);
    for (int p = first; p <= last; p++) begin
      commit_picture(p);
      in_flight[p] = hint_end - hint_next;
      hint_end += pic_int(p, PIC_HINT_COUNT);
      send_records(pic_int(p, PIC_REC_START), pic_int(p, PIC_REC_COUNT));
    end
    wait_hints(hint_end, 200000);
  endtask

  task automatic report_rate(string name, int p);
    int first;
    int count;
    int columns;
    real mean;
    first = pic_int(p, PIC_HINT_START);
    count = pic_int(p, PIC_HINT_COUNT);
    columns = pic_int(p, PIC_TGT_SIZE) & 32'h7F;
    mean = real'(hint_cycle[first + count - 1] - hint_cycle[first + columns - 1]) / real'(count - columns);
    $display("FIGURE %s %0.1f", name, mean);
  endtask

  // Resets
  task automatic reset_pulse(bit core, bit bus, int core_cycles = RESET_CLK, int bus_cycles = RESET_ACLK);
    fork
      if (core) begin
        rst_n = 1'b0;
        repeat (core_cycles) @(posedge clk);
        #(RESET_NS);
        rst_n = 1'b1;
      end
      if (bus) begin
        s_axi_aresetn = 1'b0;
        repeat (bus_cycles) @(posedge s_axi_aclk);
        #(RESET_NS);
        s_axi_aresetn = 1'b1;
      end
    join
  endtask

  task automatic settle();
    repeat (3) @(posedge s_axi_aclk);
    #(DRIVE_NS);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(RESET_NS);
    reset_pulse(1'b1, 1'b0);
    hints_since_reset = 0;
    settle();
  endtask

  task automatic both_reset();
    @(posedge s_axi_aclk);
    #(RESET_NS);
    reset_pulse(1'b1, 1'b1);
    hints_since_reset = 0;
    settle();
  endtask

  task automatic expect_staging_reset(string what);
    for (int n = 0; n < STAGES; n++)
      expect_reg(REG_SRC_SIZE + 12'(4 * n), STAGE_RESET[n], $sformatf("%s: staging register 0x%03h", what, REG_SRC_SIZE + 12'(4 * n)));
  endtask

  task automatic expect_core_reset(string what);
    expect_reg(REG_STATUS, STATUS_IDLE, {what, ": STATUS"});
    expect_reg(REG_ERROR, 0, {what, ": ERROR"});
    expect_reg(REG_REC_COUNT, 0, {what, ": REC_COUNT"});
    expect_reg(REG_HINT_COUNT, 0, {what, ": HINT_COUNT"});
    expect_reg(REG_CTU_COUNT, 0, {what, ": CTU_COUNT"});
  endtask

  // Runs with pictures only
  task automatic run_workload();
    ready_mode = 0;
    if (!trace_print)
      $readmemh("tests/cases/workload/trace.hex", trace_mem);
    run_pictures(0, 0);
    report_rate("ctu_cycles", 0);
    $display("FIGURE lanes %0d", LANES);
    if (!trace_print)
      check_trace(pic_int(0, PIC_HINT_START), pic_int(0, PIC_HINT_COUNT));
  endtask

  // Every RTL must reproduce the first passing RTL's hint trace, cycle for cycle
  task automatic check_trace(int first, int count);
    for (int n = first; n < first + count; n++) begin
      if (trace_mem[n] === 'x) begin
        fail($sformatf("reference trace has no entry for hint %0d", n));
        return;
      end
      if (hint_cycle[n] != longint'(trace_mem[n][287:256]) || hint_mem[n] !== trace_mem[n][255:0]) begin
        fail($sformatf("hint %0d left in cycle %0d, reference trace has cycle %0d", n, hint_cycle[n],
                       trace_mem[n][287:256]));
        return;
      end
    end
  endtask

  task automatic run_stalls();
    ready_mode = 2;
    run_pictures(0, pictures - 1);
    $display("stalls: hints held %0d cycles, records held %0d cycles", hint_stalled, rec_held);
    if (rec_held < 1000)
      fail("the hint stalls never held back the records, so the run proves nothing");
  endtask

  task automatic run_plain(int mode);
    ready_mode = mode;
    run_pictures(0, pictures - 1);
  endtask

  task automatic run_avc();
    ready_mode = 0;
    run_pictures(0, 0);
    report_rate("avc_ctu_cycles", 0);
  endtask

  task automatic run_geometry();
    ready_mode = 0;
    run_pictures(0, 1);
    $display("geometry: %0d CTUs of the 4096-wide picture still in flight at the 2048-wide picture start", in_flight[1]);
    if (in_flight[1] == 0)
      fail("no CTU of the first picture was in flight when the second picture's setting was committed");
  endtask

  // Pictures committed at their sops. Each picture's setting is committed right after the sop of
  // the picture before it is taken, while that picture is still in flight, and its own sop is
  // offered only after the commit has been carried out.
  localparam int STALL_START = 2000;
  int sop_commits = 0;

  task automatic run_sop_pictures(bit stalled);
    logic [31:0] status;
    int behind;
    sops_taken = 0;
    sop_commits = 0;
    start_hints(0);
    for (int p = 0; p < pictures; p++)
      hint_end += pic_int(p, PIC_HINT_COUNT);
    ready_mode = stalled ? 3 : 0;
    if (stalled)
      hint_ready = 1'b0;
    fork
      for (int p = 0; p < pictures; p++) begin
        wait (sop_commits > p);
        send_records(pic_int(p, PIC_REC_START), pic_int(p, PIC_REC_COUNT));
      end
      begin
        commit_picture(0);
        sop_commits = 1;
        for (int p = 1; p < pictures; p++) begin
          stage_picture(p);
          wait (sops_taken >= p);
          reg_read(REG_STATUS, status);
          if (status[0] !== 1'b0)
            fail($sformatf("STATUS.GEOMETRY_PENDING is %b right after the sop of picture %0d was taken", status[0], p - 1));
          commit_expecting(1'b1, $sformatf("picture %0d, committed after the sop of picture %0d", p, p - 1));
          sop_commits++;
        end
      end
      if (stalled) begin
        repeat (STALL_START) @(posedge clk);
        ready_mode = 2;
      end
    join
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS.GEOMETRY_PENDING is %b right after the sop of the last picture was taken", status[0]));
    wait_hints(hint_end, 100000);
    expect_reg(REG_ERROR, 0, "ERROR after the pictures committed at their sops");

    // Hints of earlier pictures still to come at each sop
    behind = 0;
    for (int p = 1; p < pictures && p < MAX_PICTURES; p++) begin
      int waiting;
      waiting = pic_int(p, PIC_HINT_START) - sop_hints_out[p];
      $display("%s: sop of picture %0d taken with %0d hints of earlier pictures still to come", test, p, waiting);
      if (waiting > 0)
        behind++;
    end
    if (behind == 0)
      fail("every sop was taken after the pictures before it had left, so the run proves nothing");
    if (stalled && behind < 2)
      fail($sformatf("only %0d sop was taken while earlier pictures were still in flight, so the stalls prove nothing", behind));
  endtask

  // One picture against a COMMIT that lands around its sop. Step n offers the sop n clk edges
  // after the CTRL write lands, so that one step meets the acceptance in its own cycle. That cycle
  // is not seen at the ports, so every step must hold together instead: the picture wholly on one
  // geometry, GEOMETRY_PENDING set only if it kept the older one, one change along the sweep, and
  // the next picture on the committed geometry.
  localparam int SWEEP_STEPS = 48;
  bit sweep_landed;

  task automatic stage_geometry(int p);
    reg_write(REG_SCALE, pic(p, 2));
    reg_write(REG_PHASE, pic(p, 3));
    reg_write(REG_TGT_SIZE, pic(p, 4));
  endtask

  task automatic commit_beside_sop(int delay, output realtime landed_at, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    response = 2'bxx;
    landed_at = 0.0;
    sweep_landed = 1'b0;
    fork
      begin
        @(posedge s_axi_aclk);
        #(DRIVE_NS);
        s_axi_awaddr = REG_CTRL;
        s_axi_wdata = CMD_COMMIT;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        waited = 0;
        while (!(address_done && data_done) && waited < AXI_LIMIT) begin
          @(posedge s_axi_aclk);
          waited++;
          if (s_axi_awvalid && s_axi_awready === 1'b1)
            address_done = 1'b1;
          if (s_axi_wvalid && s_axi_wready === 1'b1)
            data_done = 1'b1;
          #(DRIVE_NS);
          if (address_done)
            s_axi_awvalid = 1'b0;
          if (data_done)
            s_axi_wvalid = 1'b0;
        end

        // The write lands on the next s_axi_aclk edge, and BVALID rises no earlier
        @(posedge s_axi_aclk);
        landed_at = $realtime;
        sweep_landed = 1'b1;
        waited = 0;
        while (!response_done && waited < AXI_LIMIT) begin
          @(posedge s_axi_aclk);
          waited++;
          if (s_axi_bvalid === 1'b1) begin
            response_done = 1'b1;
            response = s_axi_bresp;
          end
        end
        #(DRIVE_NS);
        axi_drop();
        if (!response_done)
          fail("no B response for the COMMIT beside the sop");
      end
      begin
        wait (sweep_landed);
        repeat (delay) @(posedge clk);
        for (int n = 0; n < pic_int(0, PIC_REC_COUNT); n++) begin
          waited = 0;
          #(DRIVE_NS);
          offer_record(rec_mem[pic_int(0, PIC_REC_START) + n][127:0]);
          do begin
            @(posedge clk);
            waited++;
          end while (rec_ready !== 1'b1 && waited < 1000);
          if (rec_ready !== 1'b1)
            fail($sformatf("record %0d of the picture beside the commit was not taken", n));
        end
        #(DRIVE_NS);
        rec_valid = 1'b0;
      end
    join
  endtask

  task automatic wait_picture_hints(string what);
    int waited;
    waited = 0;
    while (waited < 20000 && !(seen_count > 0 && (seen_count > SEEN_HINTS || seen_hints[seen_count - 1][15] === 1'b1))) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%s: no last hint after %0d cycles (%0d hints arrived)", what, waited, seen_count));
  endtask

  function automatic bit seen_are(int first, int count);
    if (seen_count != count)
      return 1'b0;
    for (int n = 0; n < count; n++)
      if (seen_hints[n] !== hint_mem[first + n])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_sop_commit();
    logic [31:0] status;
    logic [1:0] response;
    realtime landed_at;
    int offsets [SWEEP_STEPS];
    int old_first;
    int old_count;
    int new_first;
    int new_count;
    int took_new;
    int steps;
    ready_mode = 0;
    hint_mode = HINTS_IGNORED;
    old_first = pic_int(0, PIC_HINT_START);
    old_count = pic_int(0, PIC_HINT_COUNT);
    new_first = pic_int(1, PIC_HINT_START);
    new_count = pic_int(1, PIC_HINT_COUNT);
    stage_picture(0);
    took_new = -1;
    steps = 0;
    while (steps < SWEEP_STEPS && (took_new < 0 || steps < took_new + 3)) begin
      string what;
      bit picture_new;
      what = $sformatf("sop offered %0d clk edges after the COMMIT landed", steps);

      // Older geometry pending, newer one staged
      wait_idle(100);
      stage_geometry(0);
      commit_expecting(1'b1, {what, ": older geometry"});
      stage_geometry(1);
      sops_taken = 0;
      seen_count = 0;
      commit_beside_sop(steps, landed_at, response);
      offsets[steps] = $rtoi((sop_time[0] - landed_at) / period_ns + 0.5);
      if (response !== OKAY)
        fail($sformatf("%s: COMMIT answered %0d", what, response));
      reg_read(REG_STATUS, status);
      wait_picture_hints(what);
      picture_new = seen_are(new_first, new_count);
      if (!picture_new && !seen_are(old_first, old_count)) begin
        fail($sformatf("%s: the picture's %0d hints match neither geometry, first %s", what, seen_count,
                       hint_fields(seen_hints[0], hint_mem[old_first])));
      end else if (picture_new && status[0] !== 1'b0) begin
        fail($sformatf("%s: the picture took the committed geometry but GEOMETRY_PENDING is still set", what));
      end else if (!picture_new && status[0] !== 1'b1) begin
        fail($sformatf("%s: the picture kept the older geometry but GEOMETRY_PENDING is clear, so the commit was lost", what));
      end
      if (picture_new && took_new < 0)
        took_new = steps;
      else if (!picture_new && took_new >= 0)
        fail($sformatf("%s: the picture kept the older geometry though an earlier sop took the committed one", what));

      // The next picture takes the committed geometry
      seen_count = 0;
      send_records(pic_int(1, PIC_REC_START), pic_int(1, PIC_REC_COUNT));
      wait_picture_hints({what, ", next picture"});
      if (!seen_are(new_first, new_count))
        fail($sformatf("%s: the next picture is not on the committed geometry, first %s", what,
                       hint_fields(seen_hints[0], hint_mem[new_first])));
      steps++;
    end
    for (int n = 0; n < steps; n++) begin
      string geometry;
      geometry = took_new >= 0 && n >= took_new ? "the committed" : "the older";
      $display("sop_commit: step %0d, sop taken %0d clk edges after the COMMIT landed, %s geometry", n, offsets[n], geometry);
    end
    if (took_new < 0)
      fail($sformatf("no sop up to %0d clk edges after the COMMIT landed took the committed geometry", steps - 1));
    else if (took_new == 0)
      fail("the first sop of the sweep already took the committed geometry, so no step met the commit");
    else if (offsets[took_new] != offsets[took_new - 1] + 1)
      fail($sformatf("the sops at %0d and %0d clk edges after the COMMIT landed skip a cycle, so no step met the commit in its own cycle",
                     offsets[took_new - 1], offsets[took_new]));
    expect_reg(REG_ERROR, 0, "ERROR after the sweep of commits around a sop");
  endtask

  // Sop records taken back to back behind a running picture. Pictures 1 to 3 have one record each,
  // so the sop of picture 2 waits in the ingest's skid entry behind picture 1's, and that of
  // picture 3 behind picture 2's. The commit accepted between the first two handshakes must reach
  // picture 2 alone, and picture 3, with no commit before its sop, keeps picture 2's geometry.
  localparam int SKID_HINTS_LEFT = 8;

  task automatic expect_pending(logic expected, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] !== expected)
      fail($sformatf("STATUS.GEOMETRY_PENDING is %b %s, expected %b", status[0], what, expected));
  endtask

  task automatic run_sop_skid();
    int left;
    ready_mode = 0;
    sops_taken = 0;
    start_hints(0);
    for (int p = 0; p < pictures; p++)
      hint_end += pic_int(p, PIC_HINT_COUNT);

    commit_picture(0);
    send_records(pic_int(0, PIC_REC_START), pic_int(0, PIC_REC_COUNT));
    commit_picture(1);
    send_records(pic_int(1, PIC_REC_START), pic_int(1, PIC_REC_COUNT));
    expect_pending(1'b0, "after the sop of picture 1");
    commit_picture(2);
    send_records(pic_int(2, PIC_REC_START), pic_int(2, PIC_REC_COUNT));
    expect_pending(1'b0, "after the sop of picture 2, taken behind the sop of picture 1");
    send_records(pic_int(3, PIC_REC_START), pic_int(3, PIC_REC_COUNT));
    expect_pending(1'b0, "after the sop of picture 3, taken with no commit before it");
    wait_hints(hint_end, 20000);

    // Picture 0 still reading when the sop of picture 2 was taken, and picture 1's hint still to
    // come when that of picture 3 was taken. Only the CTUs in the lanes, the two node banks and the
    // two-entry hint queue can be past their reads, which is fewer than SKID_HINTS_LEFT.
    left = pic_int(1, PIC_HINT_START) - sop_hints_out[2];
    $display("sop_skid: sop of picture 2 taken with %0d hints of picture 0 still to come, sop of picture 3 taken %0d cycles after it",
             left, sop_cycle[3] - sop_cycle[2]);
    if (left < SKID_HINTS_LEFT)
      fail($sformatf("the sop of picture 2 was taken with only %0d hints of picture 0 still to come, so picture 1 may have started",
                     left));
    if (sop_hints_out[3] > pic_int(1, PIC_HINT_START))
      fail("the sop of picture 3 was taken after picture 1's hint had left, so picture 2 may have started");
    expect_reg(REG_ERROR, 0, "ERROR after the sops taken back to back");
  endtask

  // AVC at 2:1, one record a macroblock. At 1920x1088 the block must keep 96 cycles a target CTU.
  localparam real CTU_CYCLES_LIMIT = 96.0;

  task automatic run_avc_1080();
    int count;
    int last;
    real mean;
    count = pic_int(0, PIC_HINT_COUNT);

    // The picture is sent twice, so the second one's hints are the first one's
    for (int n = 0; n < count; n++)
      hint_mem[count + n] = hint_mem[n];
    ready_mode = 0;
    commit_picture(0);
    start_hints(0);
    hint_end += 2 * count;
    sops_taken = 0;
    send_records(pic_int(0, PIC_REC_START), pic_int(0, PIC_REC_COUNT));
    send_records(pic_int(0, PIC_REC_START), pic_int(0, PIC_REC_COUNT));
    wait_hints(hint_end, 100000);
    last = 2 * count - 1;
    mean = real'(hint_cycle[last] - hint_cycle[0]) / real'(last);
    $display("avc_1080: %0d records taken in %0d cycles", 2 * pic_int(0, PIC_REC_COUNT),
             last_record_cycle - sop_cycle[0] + 1);
    $display("FIGURE avc_1080_ctu_cycles %0.1f", mean);
    if (mean > CTU_CYCLES_LIMIT)
      fail($sformatf("AVC at 1920x1088 and 2:1 takes %0.1f cycles a target CTU, more than %0.0f", mean, CTU_CYCLES_LIMIT));
  endtask

  // At 4096 wide the span of a target row fills the 16-row ring, so the rate is recorded only
  task automatic run_avc_4096();
    int first;
    int columns;
    int rows;
    ready_mode = 0;
    run_pictures(0, 0);
    report_rate("avc_4096_ctu_cycles", 0);
    first = pic_int(0, PIC_HINT_START);
    columns = pic_int(0, PIC_TGT_SIZE) & 32'h7F;
    rows = pic_int(0, PIC_TGT_SIZE) >> 16 & 32'h7F;
    for (int row = 1; row < rows; row++)
      $display("avc_4096: target row %0d, %0.1f cycles a CTU", row,
               real'(hint_cycle[first + (row + 1) * columns - 1] - hint_cycle[first + row * columns - 1]) / real'(columns));
  endtask

  // Pictures of AVC macroblocks or 32-sample CTUs, each sent alone with a record every cycle, whose
  // last regions are short and close within a few cycles of each other. After the last record the
  // CTUs still to come follow at the sustained rate. The one-CTU picture of picture_ends_16 gives its
  // hint 140 cycles after its last record, and the last CTU is allowed 200, since the lanes' reads
  // can hold back the last words.
  localparam int SUSTAINED_CTU_CYCLES = 96;
  localparam int LAST_CTU_CYCLES = 200;

  task automatic run_picture_ends();
    int late;
    int worst;
    ready_mode = 0;
    late = 0;
    worst = 0;
    for (int p = 0; p < pictures; p++) begin
      int left;
      int allowed;
      int took;
      string what;
      what = $sformatf("picture %0d (%0dx%0d units, %0d-sample CTUs, step %0d)", p, pic_int(p, 0) & 32'h3FF,
                       pic_int(p, 0) >> 16, 16 << pic_int(p, 1), pic_int(p, 2));
      commit_picture(p);
      hint_mode = HINTS_EXACT;
      hint_next = pic_int(p, PIC_HINT_START);
      hint_end = hint_next + pic_int(p, PIC_HINT_COUNT);
      send_records(pic_int(p, PIC_REC_START), pic_int(p, PIC_REC_COUNT));
      left = hint_end - hint_next;
      allowed = LAST_CTU_CYCLES + SUSTAINED_CTU_CYCLES * (left - 1);
      while (hint_next < hint_end && cycle - last_record_cycle <= allowed)
        @(posedge clk);
      if (hint_next < hint_end) begin
        fail($sformatf("%s: %0d of its %0d hints still missing %0d cycles after its last record, with %0d to come then",
                       what, hint_end - hint_next, pic_int(p, PIC_HINT_COUNT), allowed, left));
        late++;

        // The next sop would complete this picture as a short one, so the core is reset instead
        hint_mode = HINTS_IGNORED;
        core_reset();
        hint_next = hint_end;
        continue;
      end
      took = int'(hint_cycle[hint_end - 1] - last_record_cycle);
      $display("%s: %s, last hint %0d cycles after the last record, %0d to come then, bound %0d", test, what, took,
               left, allowed);
      if (took - SUSTAINED_CTU_CYCLES * (left - 1) > worst)
        worst = took - SUSTAINED_CTU_CYCLES * (left - 1);
    end
    $display("%s: %0d of %0d pictures late; last hint at most %0d cycles after the last record, less %0d for each other CTU to come (%0d allowed)",
             test, late, pictures, worst, SUSTAINED_CTU_CYCLES, LAST_CTU_CYCLES);
    expect_reg(REG_ERROR, 0, "ERROR after the pictures sent alone");
  endtask

  // Registers
  task automatic same_cycle_write_read(logic [11:0] address, logic [31:0] value, logic [31:0] old_value,
                                       logic [31:0] new_value);
    longint aw_at;
    longint w_at;
    longint ar_at;
    longint b_at;
    logic [31:0] data;
    bit done_b;
    bit done_r;
    int waited;
    aw_at = -1;
    w_at = -1;
    ar_at = -1;
    b_at = -1;
    done_b = 1'b0;
    done_r = 1'b0;
    @(posedge s_axi_aclk);
    #(DRIVE_NS);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (!(done_b && done_r)) begin
      @(posedge s_axi_aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_at = cycle;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_at = cycle;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_at = cycle;
      if (!done_b && s_axi_bvalid === 1'b1) begin
        done_b = 1'b1;
        b_at = cycle;
        if (s_axi_bresp !== OKAY)
          fail("same-cycle write answered other than OKAY");
      end
      if (!done_r && s_axi_rvalid === 1'b1) begin
        done_r = 1'b1;
        data = s_axi_rdata;
      end
      #(DRIVE_NS);
      if (aw_at >= 0)
        s_axi_awvalid = 1'b0;
      if (w_at >= 0)
        s_axi_wvalid = 1'b0;
      if (ar_at >= 0)
        s_axi_arvalid = 1'b0;
      if (done_b)
        s_axi_bready = 1'b0;
      if (done_r)
        s_axi_rready = 1'b0;
      if (++waited > AXI_LIMIT) begin
        fail("same-cycle write and read did not finish");
        axi_drop();
        return;
      end
    end
    $display("same-cycle access: AW at %0d, W at %0d, AR at %0d, B at %0d, read 0x%h", aw_at, w_at, ar_at, b_at, data);
    if (ar_at <= aw_at && ar_at <= w_at)
      expect_equal("read accepted with the write returns the old value", data, old_value);
    else if (ar_at > b_at)
      expect_equal("read accepted after the write's response returns the new value", data, new_value);
    else if (data !== old_value && data !== new_value)
      fail($sformatf("read beside a write returned 0x%h, neither old 0x%h nor new 0x%h", data, old_value, new_value));
    expect_reg(address, new_value, "register after the same-cycle write");
  endtask

  task automatic check_node(int bank, int index, logic [63:0] expected, logic [31:0] with_bits = 0);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    reg_write(REG_NODE_SEL, 32'(index) | 32'(bank) << 8);
    command(CMD_NODE_READ | with_bits);
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b1)
      fail("STATUS.NODE_VALID is not set after NODE_READ");
    reg_read(REG_NODE_DATA_LO, low);
    reg_read(REG_NODE_DATA_HI, high);
    if ({high, low} !== expected)
      fail($sformatf("node %0d of bank %0d reads %h, expected %h", index, bank, {high, low}, expected));
  endtask

  task automatic run_registers();
    logic [31:0] shadow [STAGES];
    logic [31:0] data;
    int commits;
    int index;
    int last_ctu;
    int short_count;
    ready_mode = 0;

    // Identity and reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 0, "CTRL reads zero");
    expect_core_reset("after reset");
    expect_reg(REG_NODE_DATA_LO, 0, "NODE_DATA_LO after reset");
    expect_reg(REG_NODE_DATA_HI, 0, "NODE_DATA_HI after reset");
    expect_staging_reset("after reset");
    foreach (shadow[n])
      shadow[n] = STAGE_RESET[n];

    // A record before the first picture start is dropped and flagged
    send_records(pic_int(0, PIC_REC_START) + 1, 1);
    repeat (8) @(posedge clk);
    expect_reg(REG_ERROR, ERROR_RECORD, "ERROR.RECORD after a record before any picture start");
    command(CMD_CLEAR);
    expect_reg(REG_ERROR, 0, "ERROR after CLEAR");
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after a dropped record");

    // Unused addresses
    reg_write(12'h03C, 32'hFFFFFFFF);
    reg_write(12'hFFC, 32'hFFFFFFFF);
    expect_reg(12'h03C, 0, "unused offset 0x03C");
    expect_reg(12'h04C, 0, "unused offset 0x04C");
    expect_reg(12'hFFC, 0, "unused offset 0xFFC");
    expect_staging_reset("after writes to unused offsets");

    // Staging registers with strobes in every write order
    for (int n = 0; n < 3 * STAGES; n++) begin
      logic [31:0] value;
      logic [3:0] strobes;
      logic [31:0] lanes;
      index = n % STAGES;
      value = n < STAGES ? 32'hFFFFFFFF : random_word();
      strobes = n < STAGES ? 4'hF : 4'(random_word());
      lanes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      reg_write(REG_SRC_SIZE + 12'(4 * index), value, n % 3, strobes);
      shadow[index] = ((shadow[index] & ~lanes) | (value & lanes)) & STAGE_MASK[index];
      expect_reg(REG_SRC_SIZE + 12'(4 * index), shadow[index],
                 $sformatf("staging 0x%03h after 0x%h with strobes %b", REG_SRC_SIZE + 12'(4 * index), value, strobes));
    end

    // One register written and read in the same cycle
    reg_write(REG_SCALE, 32'h155);
    same_cycle_write_read(REG_SCALE, 32'h2AA, 32'h155, 32'h2AA);

    // Commit check verdicts
    commits = int'(commit_mem[0]);
    for (int n = 0; n < commits; n++) begin
      for (int k = 0; k < 8; k++)
        reg_write(REG_SRC_SIZE + 12'(4 * k), commit_mem[1 + 9 * n + k]);
      commit_expecting(commit_mem[1 + 9 * n + 8] == 0, $sformatf("commit list entry %0d", n));
    end

    // CLEAR comes before COMMIT when both are set
    reg_write(REG_SCALE, 32'h3FF);
    command(CMD_CLEAR | CMD_COMMIT);
    expect_reg(REG_ERROR, ERROR_REFUSED, "CLEAR and COMMIT together leave the refusal");
    command(CMD_CLEAR);
    expect_reg(REG_ERROR, 0, "ERROR after CLEAR");

    // CTRL without its low byte strobed does nothing
    command(CMD_CLEAR);
    reg_write(REG_CTRL, CMD_COMMIT, ORDER_TOGETHER, 4'hE);
    expect_reg(REG_ERROR, 0, "COMMIT without byte 0 strobed");

    // Counters at full rate
    commit_picture(0, 1'b1);
    command(CMD_CLEAR);
    expect_reg(REG_REC_COUNT, 0, "REC_COUNT after CLEAR");
    run_pictures_sent_only(0);
    wait_idle(100);
    expect_reg(REG_REC_COUNT, pic(0, PIC_REC_COUNT), "REC_COUNT after a picture at full rate");
    expect_reg(REG_HINT_COUNT, pic(0, PIC_HINT_COUNT), "HINT_COUNT after a picture at full rate");
    expect_reg(REG_CTU_COUNT, pic(0, PIC_HINT_COUNT), "CTU_COUNT after a picture");
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after a picture");

    // Node words of the last two CTUs, root, 32x32, 16x16 and leaves
    last_ctu = hints_since_reset - 1;
    for (int back = 1; back >= 0; back--) begin
      int bank;
      int nodes [7] = '{0, 3, 12, 21, 22, 29, 84};
      bank = (last_ctu - back) % 2;
      foreach (nodes[k])
        check_node(bank, nodes[k], node_mem[NODES * (1 - back) + nodes[k]]);
    end

    // Other values first, then PHASE before SCALE: the same picture must give the same hints
    reg_write(REG_SCALE, 32'h12C);
    reg_write(REG_PHASE, 32'h01230456);
    commit_picture(1, 1'b0);

    // A refused setting staged after the commit must never be checked again
    reg_write(REG_SCALE, 32'h3FF);
    run_pictures_sent_only(1);
    wait_idle(100);
    expect_reg(REG_ERROR, 0, "ERROR after one commit and a staged refused setting");
    reg_read(REG_STATUS, data);
    expect_equal("STATUS.IDLE and GEOMETRY_PENDING after the second picture", data & 32'h3, STATUS_IDLE);

    // NODE_READ together with CLEAR, then with an accepted COMMIT
    last_ctu = hints_since_reset - 1;
    check_node((last_ctu - 1) % 2, 7, node_mem[7], CMD_CLEAR);
    expect_reg(REG_REC_COUNT, 0, "REC_COUNT after CLEAR with NODE_READ");
    stage_picture(0);
    check_node((last_ctu - 1) % 2, 2, node_mem[2], CMD_COMMIT);
    expect_reg(REG_STATUS, 32'h7, "STATUS after COMMIT with NODE_READ");
    expect_reg(REG_ERROR, 0, "ERROR after COMMIT with NODE_READ");

    // A picture cut short before its last source CTU, then a whole one. At 1:1 and phase 0 each
    // target CTU reads only its own source CTU, so only the short picture's last hint is left open.
    short_count = pic_int(0, PIC_REC_COUNT) - 1;
    while (rec_mem[pic_int(0, PIC_REC_START) + short_count - 1][1] !== 1'b1)
      short_count--;
    start_hints(0);
    hint_end += pic_int(0, PIC_HINT_COUNT) + pic_int(1, PIC_HINT_COUNT);
    loose_hint = pic_int(0, PIC_HINT_START) + pic_int(0, PIC_HINT_COUNT) - 1;
    send_records(pic_int(0, PIC_REC_START), short_count);
    commit_picture(1);
    send_records(pic_int(1, PIC_REC_START), pic_int(1, PIC_REC_COUNT));
    wait_hints(hint_end, 100000);
    loose_hint = -1;
    wait_idle(100);
    expect_reg(REG_ERROR, ERROR_SHORT, "ERROR.SHORT_PICTURE after a short picture");
    expect_reg(REG_REC_COUNT, short_count + pic_int(1, PIC_REC_COUNT), "REC_COUNT after a short picture");
    expect_reg(REG_HINT_COUNT, pic(0, PIC_HINT_COUNT) + pic(1, PIC_HINT_COUNT), "HINT_COUNT after a short picture");
    expect_reg(REG_STATUS, STATUS_IDLE | 32'h4, "STATUS after a short picture");
  endtask

  task automatic run_pictures_sent_only(int p);
    start_hints(p);
    hint_end += pic_int(p, PIC_HINT_COUNT);
    send_records(pic_int(p, PIC_REC_START), pic_int(p, PIC_REC_COUNT));
    wait_hints(hint_end, 100000);
  endtask

  // Thresholds committed during traffic
  task automatic run_thresholds();
    logic [31:0] count_before;
    logic [31:0] count_after;
    int total;
    ready_mode = 0;
    commit_picture(0);
    command(CMD_CLEAR);
    hint_mode = HINTS_SWITCH;
    hint_next = 0;
    total = pic_int(0, PIC_HINT_COUNT);
    hint_end = total;
    fork
      send_records(pic_int(0, PIC_REC_START), pic_int(0, PIC_REC_COUNT));
      begin
        wait_hints(6, 50000);
        for (int depth = 0; depth < 3; depth++)
          reg_write(REG_THRESH0 + 12'(4 * depth), thresh_new_mem[depth]);
        reg_read(REG_CTU_COUNT, count_before);
        command(CMD_COMMIT);
        reg_read(REG_CTU_COUNT, count_after);
      end
    join
    wait_hints(total, 100000);
    $display("thresholds: CTU_COUNT %0d before the commit, %0d after, new thresholds from CTU %0d", count_before, count_after, switch_at);
    if (switch_at < 0)
      fail("the new thresholds never took effect");
    else if (switch_at < int'(count_before) || switch_at > int'(count_after))
      fail($sformatf("new thresholds took effect at CTU %0d, outside CTU_COUNT %0d to %0d", switch_at, count_before, count_after));
    if (int'(count_after) >= total)
      fail("the commit came after the last CTU took its thresholds, so the run proves nothing");
    expect_reg(REG_ERROR, 0, "ERROR after the threshold commit");
  endtask

  // Resets in traffic
  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int start;
    int waited;
    ready_mode = 0;

    // rst_n alone at its minimum length, a record waiting across it
    commit_picture(0);
    command(CMD_CLEAR);
    start_hints(0);
    hint_end += pic_int(0, PIC_HINT_COUNT);
    fork
      send_records(pic_int(0, PIC_REC_START), pic_int(0, PIC_REC_COUNT));
      begin
        wait_hints(10, 50000);
        rec_stop = 1'b1;
        hint_mode = HINTS_IGNORED;
        @(posedge clk);
        #(DRIVE_NS);
        offer_record(rec_mem[pic_int(0, PIC_REC_START) + 1][127:0]);
        #(RESET_NS - DRIVE_NS);
        start = rec_taken;
        reset_pulse(1'b1, 1'b0);
        hints_since_reset = 0;
      end
    join
    rec_stop = 1'b0;

    // The record offered across the reset is taken after the synchronizer and dropped, since no picture is open
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rec_ready !== 1'b1 && waited < 20);
    #(DRIVE_NS);
    rec_valid = 1'b0;
    if (waited != CORE_RELEASE_EDGES)
      fail($sformatf("rec_ready rose %0d clk edges after rst_n, not %0d", waited, CORE_RELEASE_EDGES));
    if (rec_taken != start + 1)
      fail("the record offered across rst_n was not taken once after the synchronizer released");
    repeat (8) @(posedge clk);
    expect_reg(REG_ERROR, ERROR_RECORD, "ERROR.RECORD after a record outside a picture");
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after rst_n alone");
    expect_reg(REG_HINT_COUNT, 0, "HINT_COUNT after rst_n alone");
    expect_reg(REG_CTU_COUNT, 0, "CTU_COUNT after rst_n alone");
    for (int n = 0; n < 8; n++)
      expect_reg(REG_SRC_SIZE + 12'(4 * n), pic(0, n), "staging register kept across rst_n");
    command(CMD_CLEAR);

    // A new picture works
    run_pictures(1, 1);

    // s_axi_aresetn alone in traffic: this picture's hints stay exact
    commit_picture(2);
    start_hints(2);
    hint_end += pic_int(2, PIC_HINT_COUNT);
    fork
      send_records(pic_int(2, PIC_REC_START), pic_int(2, PIC_REC_COUNT));
      begin
        wait_hints(hint_next + 5, 50000);
        @(posedge s_axi_aclk);
        #(DRIVE_NS);
        s_axi_awaddr = REG_SCALE;
        s_axi_wdata = 32'h100;
        s_axi_wstrb = 4'hF;
        s_axi_araddr = REG_ID;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_arvalid = 1'b1;
        #(RESET_NS - DRIVE_NS);
        fork
          reset_pulse(1'b0, 1'b1);
          begin
            repeat (2) @(posedge s_axi_aclk);
            #(DRIVE_NS);
            axi_drop();
          end
        join

        // An access in the first cycle after the bus reset ends
        axi_read_full(REG_ID, data, response, aborted, 1'b1);
        if (aborted || response !== OKAY || data !== ID_VALUE)
          fail($sformatf("read of ID right after s_axi_aresetn gave 0x%h, response %0d", data, response));
        expect_staging_reset("after s_axi_aresetn alone");
      end
    join
    wait_hints(hint_end, 100000);
    expect_reg(REG_HINT_COUNT, hints_since_reset, "HINT_COUNT across s_axi_aresetn");

    // Both resets together in traffic, then a new picture
    commit_picture(3);
    start_hints(3);
    hint_end += pic_int(3, PIC_HINT_COUNT);
    fork
      send_records(pic_int(3, PIC_REC_START), pic_int(3, PIC_REC_COUNT));
      begin
        wait_hints(hint_next + 4, 50000);
        rec_stop = 1'b1;
        hint_mode = HINTS_IGNORED;
        @(posedge s_axi_aclk);
        #(DRIVE_NS);
        rec_valid = 1'b0;
        #(RESET_NS - DRIVE_NS);
        reset_pulse(1'b1, 1'b1);
        hints_since_reset = 0;
      end
    join
    rec_stop = 1'b0;
    axi_read_full(REG_ID, data, response, aborted, 1'b1);
    if (aborted || response !== OKAY || data !== ID_VALUE)
      fail($sformatf("read of ID right after both resets gave 0x%h, response %0d", data, response));
    settle();
    expect_core_reset("after both resets");
    expect_staging_reset("after both resets");
    run_pictures(4, 4);

    // A command while the core is in reset answers SLVERR and does nothing
    @(posedge clk);
    #(RESET_NS);
    rst_n = 1'b0;
    axi_write_full(REG_CTRL, CMD_COMMIT, 4'hF, ORDER_TOGETHER, response, aborted);
    if (response !== SLVERR)
      fail($sformatf("COMMIT while the core is in reset answered %0d, expected SLVERR", response));
    axi_read_full(REG_STATUS, data, response, aborted);
    if (response !== SLVERR || data !== 0)
      fail($sformatf("STATUS read while the core is in reset gave 0x%h, response %0d", data, response));
    reg_write(REG_PHASE, pic(4, 3) ^ 32'h1);
    expect_reg(REG_PHASE, pic(4, 3) ^ 32'h1, "staging register written while the core is in reset");
    reg_write(REG_PHASE, pic(4, 3));
    @(posedge clk);
    #(RESET_NS);
    rst_n = 1'b1;
    hints_since_reset = 0;

    // A core register read in the first cycle after rst_n ends
    axi_read_full(REG_STATUS, data, response, aborted, 1'b1);
    if (!(response === SLVERR && data === 0) && !(response === OKAY && data === STATUS_IDLE))
      fail($sformatf("STATUS read right after rst_n gave 0x%h, response %0d", data, response));
    repeat (20) @(posedge clk);
    expect_core_reset("after a COMMIT during rst_n");

    // One accepted commit, then rst_n alone: no second commit
    both_reset();
    commit_picture(5);
    core_reset();
    repeat (40) @(posedge clk);
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after one commit and rst_n alone");

    // One accepted commit and its picture, then s_axi_aresetn alone: no second commit
    both_reset();
    run_pictures(5, 5);
    wait_idle(100);
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after the picture took the geometry");
    @(posedge s_axi_aclk);
    #(RESET_NS);
    reset_pulse(1'b0, 1'b1);
    settle();
    repeat (40) @(posedge clk);
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after one commit and s_axi_aresetn alone");
    expect_reg(REG_ERROR, 0, "ERROR after one commit and s_axi_aresetn alone");

    // rst_n in test_mode: the record waiting across it is taken two clk edges earlier,
    // and dropped, since no picture is open. Picture 5 has a single record, so its
    // second one would lie past the case data: take picture 0's, which has no sop.
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
    offer_record(rec_mem[pic_int(0, PIC_REC_START) + 1][127:0]);
    #(RESET_NS - DRIVE_NS);
    start = rec_taken;
    reset_pulse(1'b1, 1'b0);
    hints_since_reset = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rec_ready !== 1'b1 && waited < 20);
    #(DRIVE_NS);
    rec_valid = 1'b0;
    if (waited != CORE_RELEASE_EDGES - 2)
      fail($sformatf("in test_mode rec_ready rose %0d clk edges after rst_n, not %0d", waited, CORE_RELEASE_EDGES - 2));
    if (rec_taken != start + 1)
      fail("in test_mode the record offered across rst_n was not taken once");
    repeat (4) @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    expect_reg(REG_ERROR, ERROR_RECORD, "ERROR.RECORD after rst_n in test_mode");
    expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after rst_n in test_mode");
    expect_reg(REG_REC_COUNT, 1, "REC_COUNT after rst_n in test_mode");
    expect_reg(REG_HINT_COUNT, 0, "HINT_COUNT after rst_n in test_mode");
  endtask

  // A core register read from the first s_axi_aclk cycle after s_axi_aresetn alone, ARVALID and
  // RREADY high throughout
  task automatic read_after_bus_reset(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                      output int taken_edge);
    int edges;
    bit answered;
    data = 'x;
    response = 2'bxx;
    taken_edge = -1;
    answered = 1'b0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    edges = 0;
    while (!answered && edges < AXI_LIMIT) begin
      @(posedge s_axi_aclk);
      edges++;
      if (taken_edge < 0 && s_axi_arready === 1'b1)
        taken_edge = edges;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      #(DRIVE_NS);
      if (taken_edge >= 0)
        s_axi_arvalid = 1'b0;
    end
    axi_drop();
    if (!answered)
      fail($sformatf("read of 0x%03h after s_axi_aresetn alone not answered", address));
  endtask

  task automatic run_bus_reset_read();
    logic [11:0] addresses [2];
    logic [31:0] expected [2];
    ready_mode = 0;
    run_pictures(1, 1);
    wait_idle(100);
    addresses[0] = REG_STATUS;
    expected[0] = STATUS_IDLE;
    addresses[1] = REG_REC_COUNT;
    expected[1] = pic(1, PIC_REC_COUNT);
    foreach (addresses[n])
      expect_reg(addresses[n], expected[n], $sformatf("0x%03h before the bus reset", addresses[n]));

    foreach (addresses[n]) begin
      logic [31:0] data;
      logic [1:0] response;
      int taken_edge;
      @(posedge s_axi_aclk);
      #(RESET_NS);
      reset_pulse(1'b0, 1'b1);
      read_after_bus_reset(addresses[n], data, response, taken_edge);
      $display("bus_reset_read: 0x%03h, AR taken on s_axi_aclk edge %0d after s_axi_aresetn rose, RRESP %0d, RDATA 0x%h",
               addresses[n], taken_edge, response, data);
      if (response !== OKAY || data !== expected[n])
        fail($sformatf("read of 0x%03h from the first cycle after s_axi_aresetn alone answered RRESP %0d with 0x%h, expected OKAY with 0x%h",
                       addresses[n], response, data, expected[n]));
    end
    expect_reg(REG_HINT_COUNT, pic(1, PIC_HINT_COUNT), "HINT_COUNT after s_axi_aresetn alone");
  endtask

  // rst_n falling between two clk edges while a hint is offered and hint_ready has just risen
  localparam real FALL_NS = 0.4;

  task automatic run_core_reset_hint();
    int waited;
    ready_mode = 3;
    hint_ready = 1'b0;
    hint_mode = HINTS_IGNORED;
    commit_picture(1);
    fork
      send_records(pic_int(1, PIC_REC_START), pic_int(1, PIC_REC_COUNT));
      begin
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (hint_valid !== 1'b1 && waited < 20000);
        if (hint_valid !== 1'b1)
          fail("no hint was offered while hint_ready was low");
        repeat (4) @(posedge clk);
        rec_stop = 1'b1;
        #(DRIVE_NS);
        hint_ready = 1'b1;
        #(FALL_NS - DRIVE_NS);
        rst_n = 1'b0;
        hints_since_reset = 0;
        #(DRIVE_NS);
        if (hint_valid !== 1'b0)
          fail($sformatf("hint_valid is %b just after rst_n fell", hint_valid));
        for (int edge_number = 1; edge_number <= RESET_CLK; edge_number++) begin
          @(posedge clk);
          if (hint_valid !== 1'b0 && hint_ready)
            fail($sformatf("hint_valid is %b with hint_ready high on clk edge %0d after rst_n fell, so a hint was transferred with the core in reset",
                           hint_valid, edge_number));
        end
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    rec_stop = 1'b0;
    rec_valid = 1'b0;

    // The hint that was offered is lost
    hint_mode = HINTS_NONE;
    ready_mode = 0;
    repeat (200) @(posedge clk);
    expect_core_reset("after rst_n fell with a hint offered");
  endtask

  // Resets in each cycle of a command or a core register read crossing between the clocks
  task automatic phase_case(bit write, int kind, int delay);
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    bit aborted;
    bit core;
    bit bus;
    string where;
    core = kind != 1;
    bus = kind != 0;
    where = $sformatf("%s, %s reset %0d cycles in", write ? "COMMIT" : "STATUS read",
                      kind == 0 ? "core" : kind == 1 ? "bus" : "both", delay);
    core_reset();
    bready_delay = 2;
    rready_delay = 2;
    fork
      if (write)
        axi_write_full(REG_CTRL, CMD_COMMIT, 4'hF, delay % 3, response, aborted);
      else
        axi_read_full(REG_STATUS, data, response, aborted);
      begin
        @(posedge s_axi_aclk);
        repeat (delay) @(posedge clk);
        #(RESET_NS);
        reset_pulse(core, bus);
      end
    join
    bready_delay = 0;
    rready_delay = 0;
    axi_drop();
    settle();
    if (core)
      hints_since_reset = 0;

    if (!bus && aborted)
      fail({where, ": the transfer was lost though the bus was not reset"});
    if (!aborted && !write && response === SLVERR && data !== 0)
      fail({where, $sformatf(": SLVERR read returned 0x%h", data)});
    if (!aborted && !write && response === OKAY && (data & ~32'h7) !== 0)
      fail({where, $sformatf(": STATUS read returned 0x%h", data)});
    if (!aborted && response !== OKAY && response !== SLVERR)
      fail({where, $sformatf(": response %0d", response)});

    repeat (30) @(posedge clk);
    reg_read(REG_STATUS, status);
    if (write && !aborted && response === SLVERR && status[0] !== 1'b0)
      fail({where, ": a COMMIT answered SLVERR still took effect"});
    if (kind == 2 && status !== STATUS_IDLE)
      fail({where, $sformatf(": STATUS 0x%h after both resets", status)});
    repeat (30) @(posedge clk);
    expect_reg(REG_STATUS, status, {where, ": STATUS changed long after the reset"});
    expect_reg(REG_ERROR, 0, {where, ": ERROR"});
    if (bus) begin
      expect_reg(REG_ID, ID_VALUE, {where, ": ID"});
      expect_reg(REG_SCALE, STAGE_RESET[2], {where, ": SCALE back to its reset value"});
      commit_picture(0);
    end
  endtask

  task automatic run_reset_phases();
    ready_mode = 0;

    // A picture first, so that the resets meet a used core
    run_pictures(5, 5);
    commit_picture(0);

    // Resets asserted in either clk cycle of an s_axi_aclk cycle, and across AW, W, B, AR and R
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 14; delay++)
        phase_case(1'b1, kind, delay);
      for (int delay = 0; delay < 10; delay++)
        phase_case(1'b0, kind, delay);
    end

    // The block still runs a picture
    both_reset();
    run_pictures(5, 5);
  endtask

  // Run selection. A run may name several tests with commas between them, and each test after
  // the first starts from both resets.
  int pictures;
  int limit_cycles;
  string tests [$];

  function automatic string case_name(string name);
    if (name == "reset_phases" || name == "bus_reset_read" || name == "core_reset_hint")
      return "resets";
    return name;
  endfunction

  function automatic int cycles_allowed(string name);
    case (name)
      "stalls": return 50000;
      "avc_1080": return 70000;
      default: return 40000;
    endcase
  endfunction

  task automatic load_test(string name);
    test = name;
    load_case(case_name(name));
    pictures = int'(pic_mem[0]);
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "scales": run_plain(1);
      "edges": run_plain(1);
      "avc": run_avc();
      "superblocks": run_plain(1);
      "race": run_plain(0);
      "geometry": run_geometry();
      "registers": run_registers();
      "thresholds": run_thresholds();
      "resets": run_resets();
      "reset_phases": run_reset_phases();
      "sop_geometry": run_sop_pictures(1'b0);
      "sop_stalls": run_sop_pictures(1'b1);
      "sop_commit": run_sop_commit();
      "sop_skid": run_sop_skid();
      "avc_1080": run_avc_1080();
      "avc_4096": run_avc_4096();
      "picture_ends_16": run_picture_ends();
      "picture_ends_32": run_picture_ends();
      "bus_reset_read": run_bus_reset_read();
      "core_reset_hint": run_core_reset_hint();
      default: fail($sformatf("no run named %s", test));
    endcase
    repeat (20) @(posedge clk);
    if (hint_next != hint_end && hint_mode != HINTS_IGNORED)
      fail($sformatf("%0d hints expected, %0d arrived", hint_end, hint_next));
  endtask

  initial begin
    string list;
    int from;
    list = test;
    void'($value$plusargs("test=%s", list));
    run_name = list;
    from = 0;
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list[n] == ",") begin
        tests.push_back(list.substr(from, n - 1));
        from = n + 1;
      end
    end
    trace_print = $test$plusargs("trace");
    wait (clocks_set);
    load_test(tests[0]);
    limit_cycles = 0;
    foreach (tests[n])
      limit_cycles += cycles_allowed(tests[n]);

    // Both resets from the start, released together
    repeat (8) @(posedge s_axi_aclk);
    #(RESET_NS);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    started = 1'b1;
    settle();
    run_test();

    for (int n = 1; n < tests.size(); n++) begin
      load_test(tests[n]);
      hint_mode = HINTS_NONE;
      hint_next = 0;
      hint_end = 0;
      ready_mode = 0;
      test_mode = 1'b0;
      both_reset();
      run_test();
    end
    finish_bench();
  end

  // Watchdog
  initial begin
    wait (clocks_set);
    #1;
    wait (limit_cycles > 0);
    while (cycle < limit_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test, limit_cycles));
    finish_bench();
  end

endmodule
