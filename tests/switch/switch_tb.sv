// ---------------------------------------------------------------
// switch_tb.sv : live rate switch bench of the block
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module switch_tb;
    import switch_pkg::*;

    // ============================================================
    // Settings
    // ============================================================
    localparam real         MEM_PERIOD       = 8.0;
    localparam real         HR_PERIOD        = 10.0;
    localparam real         LR_PERIOD        = 40.0;
    localparam real         RESET_LENGTH     = 2000.0;
    localparam real         RUN_LIMIT        = 2.0e6;
    localparam int          FILE_BLOCKS      = 1000;
    localparam logic [15:0] REG_ID           = 16'h0000;
    localparam logic [15:0] REG_CONTROL      = 16'h0100;
    localparam logic [15:0] REG_SCID         = 16'h0104;
    localparam logic [15:0] REG_RATE_SELECT  = 16'h0108;
    localparam logic [15:0] REG_RATE_STATUS  = 16'h010C;
    localparam logic [15:0] REG_STATUS       = 16'h0120;
    localparam logic [15:0] REG_VC_CONFIG    = 16'h0400;
    localparam logic [15:0] REG_DESC_ADDRESS = 16'h1000;
    localparam logic [15:0] REG_DESC_CONTROL = 16'h1004;

    int unsigned seed;
    int          switches;
    real         changeover_fixed;

    initial begin
        seed             = 1;
        switches         = 20;
        changeover_fixed = -1.0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("switches=%d", switches));
        void'($value$plusargs("changeover_ns=%f", changeover_fixed));
        seed_draws(seed);
        init_randomizer();
        clear_channels();
    end

    // ============================================================
    // Design under test
    // ============================================================
    logic        clk_mem;
    logic        clk_cfg;
    logic        clk_hr;
    logic        clk_lr;
    logic        rst_mem_n;
    logic        rst_cfg_n;
    logic        rst_mod_n;

    logic [63:0] s_axis_tdata;
    logic [5:0]  s_axis_tuser;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [47:0] req_data;
    logic        req_valid;
    logic        req_ready;

    logic [15:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [15:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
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
        .clk_scan       (1'b0)
    );

    // ============================================================
    // Clocks
    // ============================================================
    real hr_half;
    real lr_half;
    real hr_phase;
    real lr_phase;

    // clk_cfg is set in the same step as clk_mem, so that the two
    // synchronous domains see their edges before any flop moves.
    initial begin
        clk_mem = 1'b0;
        clk_cfg = 1'b0;
        forever begin
            #(MEM_PERIOD / 2.0);
            clk_mem = 1'b1;
            clk_cfg = ~clk_cfg;
            #(MEM_PERIOD / 2.0);
            clk_mem = 1'b0;
        end
    end

    // Each modulator clock is up to 300 ppm off its nominal period,
    // which walks their phase through every value during a run. Edge
    // times are kept as absolute reals to avoid rounding drift.
    initial begin
        real edge_time;
        #0;
        hr_half  = HR_PERIOD / 2.0 * (1.0 + (real'(draw(0, 600)) - 300.0) * 1.0e-6);
        hr_phase = real'(draw(0, 9999)) / 1000.0;
        clk_hr   = 1'b0;
        edge_time = hr_phase;
        forever begin
            #(edge_time - $realtime);
            clk_hr = ~clk_hr;
            edge_time += hr_half;
        end
    end

    initial begin
        real edge_time;
        #0;
        lr_half  = LR_PERIOD / 2.0 * (1.0 + (real'(draw(0, 600)) - 300.0) * 1.0e-6);
        lr_phase = real'(draw(0, 39999)) / 1000.0;
        clk_lr   = 1'b0;
        edge_time = lr_phase;
        forever begin
            #(edge_time - $realtime);
            clk_lr = ~clk_lr;
            edge_time += lr_half;
        end
    end

    // ============================================================
    // Models and monitors
    // ============================================================
    logic armed;

    initial begin
        armed = 1'b0;
    end

    memory_model u_memory (
        .clk_mem       (clk_mem),
        .armed         (armed),
        .req_data      (req_data),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready)
    );

    modulator_model #(
        .CARRIER    ("a"),
        .FIRST_PORT (0)
    ) u_modulator_a (
        .clk_hr           (clk_hr),
        .clk_lr           (clk_lr),
        .armed            (armed),
        .changeover_fixed (changeover_fixed),
        .rate             (mod_a_rate),
        .strobe           (mod_a_strobe),
        .first_data       (mod0_data),
        .first_start      (mod0_start),
        .second_data      (mod1_data),
        .second_start     (mod1_start)
    );

    modulator_model #(
        .CARRIER    ("b"),
        .FIRST_PORT (2)
    ) u_modulator_b (
        .clk_hr           (clk_hr),
        .clk_lr           (clk_lr),
        .armed            (armed),
        .changeover_fixed (changeover_fixed),
        .rate             (mod_b_rate),
        .strobe           (mod_b_strobe),
        .first_data       (mod2_data),
        .first_start      (mod2_start),
        .second_data      (mod3_data),
        .second_start     (mod3_start)
    );

    // The net names differ between RTL and netlists, so the script
    // writes carrier_nets for the design it runs.
    carrier_nets u_nets ();

    pulse_monitor #(
        .CARRIER ("a")
    ) u_pulse_a (
        .clock  (u_nets.carrier_a),
        .clk_hr (clk_hr),
        .clk_lr (clk_lr),
        .armed  (armed)
    );

    pulse_monitor #(
        .CARRIER ("b")
    ) u_pulse_b (
        .clock  (u_nets.carrier_b),
        .clk_hr (clk_hr),
        .clk_lr (clk_lr),
        .armed  (armed)
    );

    // Unknown outputs of the clk_mem and clk_cfg domains. scan_out is left
    // out: with scan_en low it shows the last register of each chain, and
    // a chain may end on a read data register, which holds the SRAM model's
    // X after a read of a word never written. Its first unknown is printed.
    always @(posedge clk_mem) begin
        if (armed && $isunknown({s_axis_tready, req_valid, req_data, s_axil_awready, s_axil_wready, s_axil_bresp,
                                 s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid,
                                 cfg_irq})) begin
            fail(CHECK_UNKNOWN, $sformatf({"unknown output: tready %b, req %b/%h, aw %b, w %b, b %b/%b, ar %b, ",
                                           "r %b/%h/%b, irq %b"},
                                          s_axis_tready, req_valid, req_data, s_axil_awready, s_axil_wready,
                                          s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata,
                                          s_axil_rresp, cfg_irq));
        end
    end

    bit scan_unknown_seen = 0;
    always @(posedge clk_mem) begin
        if (armed && !scan_unknown_seen && $isunknown(scan_out)) begin
            scan_unknown_seen = 1;
            $display("SWITCH scan_out unknown from %0.3f ns: %b", $realtime, scan_out);
        end
    end

    // ============================================================
    // Bus master
    // ============================================================
    clocking cfg_cb @(posedge clk_cfg);
        input  #1step s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
                      s_axil_rresp, s_axil_rvalid;
        output #6.4ns s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
                    s_axil_araddr, s_axil_arvalid, s_axil_rready;
    endclocking

    semaphore bus_lock = new(1);

    initial begin
        s_axil_awaddr  = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata   = '0;
        s_axil_wstrb   = '0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_araddr  = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
    end

    task automatic axil_write(logic [15:0] address, logic [31:0] data);
        bit address_done;
        bit data_done;
        int cycles;

        @(cfg_cb);
        cfg_cb.s_axil_awaddr  <= address;
        cfg_cb.s_axil_awvalid <= 1'b1;
        cfg_cb.s_axil_wdata   <= data;
        cfg_cb.s_axil_wstrb   <= 4'hF;
        cfg_cb.s_axil_wvalid  <= 1'b1;
        cfg_cb.s_axil_bready  <= 1'b1;
        address_done = 1'b0;
        data_done    = 1'b0;
        cycles       = 0;
        while (!(address_done && data_done)) begin
            @(cfg_cb);
            if (!address_done && cfg_cb.s_axil_awready === 1'b1) begin
                address_done = 1'b1;
                cfg_cb.s_axil_awvalid <= 1'b0;
            end
            if (!data_done && cfg_cb.s_axil_wready === 1'b1) begin
                data_done = 1'b1;
                cfg_cb.s_axil_wvalid <= 1'b0;
            end
            if (++cycles > 64) begin
                fail(CHECK_BUS, $sformatf("bus: write of 0x%04h not taken", address));
                break;
            end
        end
        do begin
            @(cfg_cb);
            if (++cycles > 96) begin
                fail(CHECK_BUS, $sformatf("bus: no response to the write of 0x%04h", address));
                break;
            end
        end while (cfg_cb.s_axil_bvalid !== 1'b1);
        cfg_cb.s_axil_bready <= 1'b0;
        if (cfg_cb.s_axil_bresp !== 2'b00) begin
            fail(CHECK_BUS, $sformatf("bus: write of 0x%08h to 0x%04h answered %b", data, address,
                                      cfg_cb.s_axil_bresp));
        end
    endtask

    task automatic bus_write(logic [15:0] address, logic [31:0] data);
        bus_lock.get(1);
        axil_write(address, data);
        bus_lock.put(1);
    endtask

    task automatic bus_read(logic [15:0] address, output logic [31:0] data);
        int cycles;

        bus_lock.get(1);
        @(cfg_cb);
        cfg_cb.s_axil_araddr  <= address;
        cfg_cb.s_axil_arvalid <= 1'b1;
        cfg_cb.s_axil_rready  <= 1'b1;
        cycles = 0;
        do begin
            @(cfg_cb);
            if (++cycles > 64) begin
                fail(CHECK_BUS, $sformatf("bus: read of 0x%04h not taken", address));
                break;
            end
        end while (cfg_cb.s_axil_arready !== 1'b1);
        cfg_cb.s_axil_arvalid <= 1'b0;
        while (cfg_cb.s_axil_rvalid !== 1'b1) begin
            @(cfg_cb);
            if (++cycles > 96) begin
                fail(CHECK_BUS, $sformatf("bus: no data for the read of 0x%04h", address));
                break;
            end
        end
        cfg_cb.s_axil_rready <= 1'b0;
        data = cfg_cb.s_axil_rdata;
        if (cfg_cb.s_axil_rresp !== 2'b00) begin
            fail(CHECK_BUS, $sformatf("bus: read of 0x%04h answered %b", address, cfg_cb.s_axil_rresp));
        end
        bus_lock.put(1);
    endtask

    // ============================================================
    // Configuration
    // ============================================================
    // Stream s plays files 2s+1 and 2s+2 on its VCs 0 and 1.
    function automatic int channel_vcid(int stream, int vc);
        return 10 * stream + vc + 1;
    endfunction

    function automatic logic [31:0] file_address(int file_id);
        return 32'h0010_0000 * file_id + 32'(draw(0, 4095));
    endfunction

    task automatic configure();
        logic [31:0] value;
        logic [7:0]  scid;

        bus_read(REG_ID, value);
        if (value !== 32'h5042_0100) begin
            fail(CHECK_BUS, $sformatf("ID reads 0x%08h", value));
        end

        scid = 8'(draw(0, 255));
        expected_scid   = scid;
        expected_replay = 1'b1;
        bus_write(REG_SCID, {24'd0, scid});

        for (int stream = 0; stream < 4; stream++) begin
            for (int vc = 0; vc < 2; vc++) begin
                int          index;
                int          file_id;
                logic [31:0] address;
                index   = 2 * stream + vc;
                file_id = index + 1;
                address = file_address(file_id);
                bus_write(REG_VC_CONFIG + 16'(stream * 16'h100 + vc * 16'h10),
                          {18'd0, 6'(channel_vcid(stream, vc)), 8'h01});
                bus_write(REG_DESC_ADDRESS + 16'(8 * index), address);
                bus_write(REG_DESC_CONTROL + 16'(8 * index),
                          {1'b1, 2'(stream), 4'(vc), 6'(file_id), 19'(FILE_BLOCKS * DATA_WORDS)});
                expect_channel(stream, channel_vcid(stream, vc), file_id, address);
                u_memory.expect_file(file_id, address);
            end
        end

        // The descriptor SRAM is not reset, so every unused descriptor
        // is written disabled.
        for (int index = 8; index < 64; index++) begin
            bus_write(REG_DESC_CONTROL + 16'(8 * index), 32'd0);
        end

        bus_write(REG_CONTROL, 32'h0000_0003);
    endtask

    // ============================================================
    // Rate switches
    // ============================================================
    logic [1:0] rate_select;
    int         requested_high [2];
    int         requested_low [2];

    task automatic switch_carrier(int carrier);
        for (int n = 0; n < 2 * switches; n++) begin
            logic [31:0] status;
            real         gap;
            int          polls;
            bit          to_high;

            gap = real'(draw(2000000, 9000000)) / 1000.0;
            #(gap);

            // The shadow is changed under the lock, so that a write of
            // the other carrier never carries a stale bit of this one.
            bus_lock.get(1);
            rate_select[carrier] = ~rate_select[carrier];
            to_high = rate_select[carrier];
            axil_write(REG_RATE_SELECT, {30'd0, rate_select});
            bus_lock.put(1);
            if (to_high) begin
                requested_high[carrier]++;
            end else begin
                requested_low[carrier]++;
            end

            // Wait until the rate is in force and the words run again.
            polls = 0;
            do begin
                #(300.0);
                bus_read(REG_RATE_STATUS, status);
                if (++polls > 40) begin
                    fail(CHECK_SWITCH, $sformatf("carrier %s: switch %0d did not end, RATE_STATUS 0x%08h",
                                                 carrier ? "b" : "a", n + 1, status));
                    break;
                end
            end while (status[carrier] !== to_high || status[2 + carrier] !== 1'b0);
        end
    endtask

    // ============================================================
    // Checker self-test
    // ============================================================
    // The randomizer and the CADU parse are checked against the
    // model's vectors, and must reject a copy with one bit changed.
    task automatic self_test();
        string       cases;
        logic [7:0]  randomizer [FRAME_OCTETS];
        logic [15:0] words [CADU_WORDS];
        frame_t      frame;
        string       problem;

        if (!$value$plusargs("cases=%s", cases)) begin
            fail(CHECK_RUN, "self-test: +cases=DIR not given");
            return;
        end

        randomizer[0] = 8'hxx;
        $readmemh({cases, "/randomizer.hex"}, randomizer);
        foreach (randomizer[i]) begin
            if (randomizer[i] !== pn_octet[i]) begin
                fail(CHECK_RUN, $sformatf("self-test: randomizer octet %0d is 0x%02h, vector 0x%02h", i, pn_octet[i],
                               randomizer[i]));
                return;
            end
        end

        words[0] = 16'hxxxx;
        $readmemh({cases, "/cadu_data.hex"}, words);
        parse_cadu(words, frame);
        problem = frame_problem(frame, 8'h42, 1'b1, 5, 32'h0000_1000);
        if (problem != "" || frame.vcid !== 6'd5 || frame.count !== 24'h000123) begin
            fail(CHECK_RUN, $sformatf("self-test: data vector refused: %s, VCID %0d, count 0x%06h", problem, frame.vcid,
                           frame.count));
        end
        words[300] ^= 16'h0100;
        parse_cadu(words, frame);
        if (frame_problem(frame, 8'h42, 1'b1, 5, 32'h0000_1000) == "") begin
            fail(CHECK_RUN, "self-test: data vector with one bit changed was accepted");
        end

        words[0] = 16'hxxxx;
        $readmemh({cases, "/cadu_idle.hex"}, words);
        parse_cadu(words, frame);
        problem = frame_problem(frame, 8'h42, 1'b1, -1, 32'h0);
        if (problem != "" || frame.vcid !== 6'd63 || frame.count !== 24'd7) begin
            fail(CHECK_RUN, $sformatf("self-test: idle vector refused: %s, VCID %0d, count 0x%06h", problem, frame.vcid,
                           frame.count));
        end
        $display("SWITCH self-test of the CADU checks done");
    endtask

    // ============================================================
    // Run
    // ============================================================
    initial begin
        logic [31:0] status;

        rst_mem_n   = 1'b0;
        rst_cfg_n   = 1'b0;
        rst_mod_n   = 1'b0;
        rate_select = 2'b11;

        #1;
        self_test();

        // Resets are released in a random order, each after at least 1 us.
        fork
            begin
                #(RESET_LENGTH + real'(draw(0, 200000)) / 1000.0);
                rst_mem_n = 1'b1;
            end
            begin
                #(RESET_LENGTH + real'(draw(0, 200000)) / 1000.0);
                rst_cfg_n = 1'b1;
            end
            begin
                #(RESET_LENGTH + real'(draw(0, 200000)) / 1000.0);
                rst_mod_n = 1'b1;
            end
        join
        armed = 1'b1;
        $display("SWITCH seed %0d, clk_hr %0.6f ns from %0.3f ns, clk_lr %0.6f ns from %0.3f ns, %0d switches each way",
                 seed, 2.0 * hr_half, hr_phase, 2.0 * lr_half, lr_phase, switches);
        $display("SWITCH resets released at %0.3f ns", $realtime);

        #(200.0);
        configure();
        $display("SWITCH configured at %0.1f ns", $realtime);

        // Requests start when the drain window after rst_mem_n ends, and
        // the switches wait for it so that they meet data frames.
        do begin
            #(2000.0);
            bus_read(REG_STATUS, status);
        end while (status[0] !== 1'b0 && $realtime < RUN_LIMIT);
        $display("SWITCH drain window over at %0.1f ns", $realtime);

        fork
            switch_carrier(0);
            switch_carrier(1);
        join

        // Two more CADU periods at high rate let the CADUs around the
        // last switch finish.
        #(12000.0);
        report();
        $finish;
    end

    initial begin
        #(RUN_LIMIT);
        fail(CHECK_RUN, $sformatf("run did not finish within %0.0f ns", RUN_LIMIT));
        report();
        $finish;
    end

    // ============================================================
    // Summary
    // ============================================================
    task automatic report_carrier(string name, int carrier, int observed_high, int observed_low, real earliest_high,
                                  real earliest_low, real longest_changeover);
        if (observed_high != requested_high[carrier] || observed_low != requested_low[carrier]) begin
            fail(CHECK_SWITCH, $sformatf("carrier %s: %0d/%0d switches to high/low asked, %0d/%0d seen at the ports",
                                         name, requested_high[carrier], requested_low[carrier], observed_high,
                                         observed_low));
        end
        if (requested_high[carrier] != switches || requested_low[carrier] != switches) begin
            fail(CHECK_SWITCH, $sformatf("carrier %s: %0d/%0d switches to high/low made, %0d each planned", name,
                                         requested_high[carrier], requested_low[carrier], switches));
        end
        $write("SWITCH carrier %s: %0d to high, %0d to low, ", name, observed_high, observed_low);
        $display("first new word after %0.1f / %0.1f ns, change-over up to %0.1f ns", earliest_high, earliest_low,
                 longest_changeover);
    endtask

    task automatic report_port(port_checker stream_check, int carrier_switches, ref int cadus, ref int data_cadus,
                               ref int covered);
        if (stream_check.data_cadus == 0) begin
            fail(CHECK_RUN, $sformatf("port %0d: no data CADU was checked", stream_check.port));
        end
        if (stream_check.switches_covered != carrier_switches) begin
            fail(CHECK_RUN, $sformatf("port %0d: %0d of %0d switches fell inside a checked CADU",
                                      stream_check.port, stream_check.switches_covered, carrier_switches));
        end
        $write("SWITCH port %0d: %0d CADUs checked (%0d data, %0d idle), ", stream_check.port, stream_check.cadus,
               stream_check.data_cadus, stream_check.idle_cadus);
        $display("%0d of %0d switches inside one (%0d in data)", stream_check.switches_covered, carrier_switches,
                 stream_check.switches_in_data);
        cadus      += stream_check.cadus;
        data_cadus += stream_check.data_cadus;
        covered    += stream_check.switches_covered;
    endtask

    task automatic report();
        int  cadus;
        int  data_cadus;
        int  covered;
        int  switches_a;
        int  switches_b;
        real narrowest_high;
        real narrowest_low;
        real longest_low;
        real source_delay;

        report_carrier("a", 0, u_modulator_a.switches_to_high, u_modulator_a.switches_to_low,
                       u_modulator_a.earliest_word_to_high, u_modulator_a.earliest_word_to_low,
                       u_modulator_a.longest_changeover);
        report_carrier("b", 1, u_modulator_b.switches_to_high, u_modulator_b.switches_to_low,
                       u_modulator_b.earliest_word_to_high, u_modulator_b.earliest_word_to_low,
                       u_modulator_b.longest_changeover);

        cadus      = 0;
        data_cadus = 0;
        covered    = 0;
        switches_a = u_modulator_a.rate_changes_seen;
        switches_b = u_modulator_b.rate_changes_seen;
        report_port(u_modulator_a.stream[0], switches_a, cadus, data_cadus, covered);
        report_port(u_modulator_a.stream[1], switches_a, cadus, data_cadus, covered);
        report_port(u_modulator_b.stream[0], switches_b, cadus, data_cadus, covered);
        report_port(u_modulator_b.stream[1], switches_b, cadus, data_cadus, covered);

        narrowest_high = (u_pulse_a.narrowest_high < u_pulse_b.narrowest_high) ? u_pulse_a.narrowest_high
                                                                                : u_pulse_b.narrowest_high;
        narrowest_low  = (u_pulse_a.narrowest_low < u_pulse_b.narrowest_low) ? u_pulse_a.narrowest_low
                                                                              : u_pulse_b.narrowest_low;
        longest_low    = (u_pulse_a.longest_low > u_pulse_b.longest_low) ? u_pulse_a.longest_low
                                                                          : u_pulse_b.longest_low;
        source_delay   = (u_pulse_a.source_delay < u_pulse_b.source_delay) ? u_pulse_a.source_delay
                                                                          : u_pulse_b.source_delay;
        $display("SWITCH carrier clocks: narrowest high %0.3f ns, low %0.3f ns, longest low %0.1f / %0.1f ns",
                 narrowest_high, narrowest_low, u_pulse_a.longest_low, u_pulse_b.longest_low);
        $display("SWITCH carrier clock delay from the ports: at least %0.3f / %0.3f ns", u_pulse_a.source_delay,
                 u_pulse_b.source_delay);
        $display("SWITCH memory: %0d requests, %0d beats", u_memory.requests_taken, u_memory.beats_taken);

        $write("SWITCH SUMMARY a_to_high=%0d a_to_low=%0d b_to_high=%0d b_to_low=%0d",
               u_modulator_a.switches_to_high, u_modulator_a.switches_to_low, u_modulator_b.switches_to_high,
               u_modulator_b.switches_to_low);
        $write(" cadus=%0d data_cadus=%0d covered=%0d rate_changes=%0d", cadus, data_cadus, covered,
               2 * (switches_a + switches_b));
        $write(" narrowest_high_ns=%0.3f narrowest_low_ns=%0.3f longest_low_ns=%0.1f source_delay_ns=%0.3f",
               narrowest_high, narrowest_low, longest_low, source_delay);
        $display(" errors=%0d", error_count);
        $display("SWITCH ERRORS%s", error_table());
        $display("SWITCH %s", (error_count == 0) ? "PASS" : "FAIL");
    endtask

endmodule
