// ---------------------------------------------------------------
// directed_harness.svh : clocks, resets, bus and tally
// ---------------------------------------------------------------
// Included inside the module of each directed bench.

  // ===============================================================
  // Clocks
  // ===============================================================
  // The bench runs on copies that lead the design's clocks by
  // PORT_CLOCK_DELAY, so it samples what the last design edge launched and
  // drives what the next design edge takes. The periods have no drift and
  // fixed phases, and every clock edge repeats every CLOCK_REPEAT_NS, so
  // a reset that starts at the same phase replays the same run.
  localparam real PORT_CLOCK_DELAY = 0.1;
  localparam real MEM_PERIOD       = 8.0;
  localparam real HR_PERIOD        = 10.0;
  localparam real LR_PERIOD        = 40.0;
  localparam real HR_PHASE         = 2.3;
  localparam real LR_PHASE         = 7.7;
  localparam int  CLOCK_REPEAT     = 10;
  localparam real RESET_LENGTH     = 1040.0;
  localparam real RESET_AFTER_EDGE = 3.0;
  localparam int  BUS_WAIT_LIMIT   = 200;

  logic bench_clk_mem = 0;
  logic bench_clk_cfg = 0;
  logic bench_clk_hr  = 0;
  logic bench_clk_lr  = 0;

  logic clk_mem  = 0;
  logic clk_cfg  = 0;
  logic clk_hr   = 0;
  logic clk_lr   = 0;
  logic clk_scan = 0;

  always @(bench_clk_mem) clk_mem <= #(PORT_CLOCK_DELAY) bench_clk_mem;
  always @(bench_clk_cfg) clk_cfg <= #(PORT_CLOCK_DELAY) bench_clk_cfg;
  always @(bench_clk_hr)  clk_hr  <= #(PORT_CLOCK_DELAY) bench_clk_hr;
  always @(bench_clk_lr)  clk_lr  <= #(PORT_CLOCK_DELAY) bench_clk_lr;

  initial begin
    forever begin
      #(MEM_PERIOD / 2.0);
      bench_clk_mem = 1;
      bench_clk_cfg = !bench_clk_cfg;
      #(MEM_PERIOD / 2.0);
      bench_clk_mem = 0;
    end
  end

  initial begin
    #(HR_PHASE);
    forever begin
      bench_clk_hr = !bench_clk_hr;
      #(HR_PERIOD / 2.0);
    end
  end

  initial begin
    #(LR_PHASE);
    forever begin
      bench_clk_lr = !bench_clk_lr;
      #(LR_PERIOD / 2.0);
    end
  end

  // Cycle n of clk_mem ends at the design's n-th rising edge. At the
  // bench edge of cycle n the design shows the values of that cycle, and
  // an input driven there is taken by the design edge that ends it.
  longint mem_cycle = 0;

  always @(posedge bench_clk_mem)
    mem_cycle <= mem_cycle + 1;

  // ===============================================================
  // Design
  // ===============================================================
  logic        rst_mem_n      = 1;
  logic        rst_cfg_n      = 1;
  logic        rst_mod_n      = 1;

  logic [63:0] s_axis_tdata   = '0;
  logic [5:0]  s_axis_tuser   = '0;
  logic        s_axis_tlast   = 0;
  logic        s_axis_tvalid  = 0;
  logic        s_axis_tready;

  logic [47:0] req_data;
  logic        req_valid;
  logic        req_ready      = 0;

  logic [15:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = 4'hF;
  logic        s_axil_wvalid  = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 0;
  logic [15:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 0;
  logic        cfg_irq;

  logic [15:0] mod0_data;
  logic [15:0] mod1_data;
  logic [15:0] mod2_data;
  logic [15:0] mod3_data;
  logic        mod0_start;
  logic        mod1_start;
  logic        mod2_start;
  logic        mod3_start;
  logic        mod_a_strobe;
  logic        mod_b_strobe;
  logic        mod_a_rate;
  logic        mod_b_rate;
  logic [15:0] scan_out;

  ogallala_pbm dut (
    .clk_mem        (clk_mem),
    .clk_cfg        (clk_cfg),
    .rst_mem_n      (rst_mem_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .req_data       (req_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .rst_cfg_n      (rst_cfg_n),
    .clk_hr         (clk_hr),
    .clk_lr         (clk_lr),
    .rst_mod_n      (rst_mod_n),
    .mod0_data      (mod0_data),
    .mod1_data      (mod1_data),
    .mod2_data      (mod2_data),
    .mod3_data      (mod3_data),
    .mod0_start     (mod0_start),
    .mod1_start     (mod1_start),
    .mod2_start     (mod2_start),
    .mod3_start     (mod3_start),
    .mod_a_strobe   (mod_a_strobe),
    .mod_b_strobe   (mod_b_strobe),
    .mod_a_rate     (mod_a_rate),
    .mod_b_rate     (mod_b_rate),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .clk_scan       (clk_scan)
  );

  // ===============================================================
  // Tally
  // ===============================================================
  string bench_name    = "";
  int    steps_run     = 0;
  int    steps_failed  = 0;
  int    bench_errors  = 0;
  bit    step_failed   = 0;

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  // A fault of the bench itself (a step that could not be set up) fails
  // the run as a step failure would.
  task automatic bench_error(input string message);
    bench_errors++;
    $display("%s ERROR at %s: %s", bench_name, now_text(), message);
  endtask

  task automatic trace(input string message);
    $display("%s TRACE at %s: %s", bench_name, now_text(), message);
  endtask

  task automatic step_check(input bit condition, input string message);
    if (!condition) begin
      step_failed = 1;
      $display("%s CHECK FAILED at %s: %s", bench_name, now_text(), message);
    end
  endtask

  task automatic step_begin();
    step_failed = 0;
  endtask

  task automatic step_end(input string label, input string outcome);
    steps_run++;
    if (step_failed)
      steps_failed++;
    $display("%s STEP %s %s: %s", bench_name, label, step_failed ? "FAIL" : "PASS", outcome);
  endtask

  task automatic finish_bench(input int steps_planned);
    if (steps_run != steps_planned)
      bench_error($sformatf("%0d of %0d steps were run", steps_run, steps_planned));
    if (steps_failed == 0 && bench_errors == 0) begin
      $display("%s SUMMARY PASS: %0d of %0d steps passed", bench_name, steps_run, steps_planned);
    end else begin
      $display("%s SUMMARY FAIL: %0d of %0d steps failed, %0d bench errors", bench_name, steps_failed,
               steps_planned, bench_errors);
      $error("%s failed", bench_name);
    end
    $finish;
  endtask

  // ===============================================================
  // Resets
  // ===============================================================
  // Each reset starts RESET_AFTER_EDGE after a design edge of clk_mem at
  // the same phase of every clock, and its length is a whole number of
  // repeats, so its release falls at that phase too.
  task automatic align_to_repeat();
    @(posedge bench_clk_mem);
    while (mem_cycle % CLOCK_REPEAT != 0)
      @(posedge bench_clk_mem);
    #(PORT_CLOCK_DELAY + RESET_AFTER_EDGE);
  endtask

  task automatic pulse_resets(input bit mem, input bit cfg, input bit mod);
    align_to_repeat();
    if (mem) rst_mem_n = 0;
    if (cfg) rst_cfg_n = 0;
    if (mod) rst_mod_n = 0;
    #(RESET_LENGTH);
    if (mem) rst_mem_n = 1;
    if (cfg) rst_cfg_n = 1;
    if (mod) rst_mod_n = 1;
  endtask

  // Power-up: the resets start high for 1 ns so that their fall reaches
  // every asynchronous reset of a design that starts in any state.
  task automatic power_up();
    #(1.0);
    rst_mem_n = 0;
    rst_cfg_n = 0;
    rst_mod_n = 0;
    pulse_resets(1, 1, 1);
  endtask

  // ===============================================================
  // AXI4-Lite master
  // ===============================================================
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    int cycles;
    aw_done = 0;
    w_done  = 0;
    cycles  = 0;
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = 4'hF;
    forever begin
      @(posedge bench_clk_cfg);
      s_axil_awvalid = !aw_done;
      s_axil_wvalid  = !w_done;
      s_axil_bready  = 1;
      if (s_axil_bvalid === 1'b1) begin
        if (s_axil_bresp !== RESP_OKAY)
          bench_error($sformatf("write of 0x%08h to 0x%04h answered with %b", data, address, s_axil_bresp));
        break;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1;
      if (++cycles > BUS_WAIT_LIMIT) begin
        bench_error($sformatf("write to 0x%04h not answered", address));
        break;
      end
    end
    @(posedge bench_clk_cfg);
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_bready  = 0;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    bit ar_done;
    int cycles;
    ar_done = 0;
    cycles  = 0;
    data    = 'x;
    s_axil_araddr = address;
    forever begin
      @(posedge bench_clk_cfg);
      s_axil_arvalid = !ar_done;
      s_axil_rready  = 1;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== RESP_OKAY)
          bench_error($sformatf("read of 0x%04h answered with %b", address, s_axil_rresp));
        break;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        ar_done = 1;
      if (++cycles > BUS_WAIT_LIMIT) begin
        bench_error($sformatf("read of 0x%04h not answered", address));
        break;
      end
    end
    @(posedge bench_clk_cfg);
    s_axil_arvalid = 0;
    s_axil_rready  = 0;
  endtask

  // Watchdog
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_us=%f", limit))
      limit = 3000.0;
    #(limit * 1000.0);
    bench_error($sformatf("watchdog: still running after %0.0f us", limit));
    finish_bench(-1);
  end
