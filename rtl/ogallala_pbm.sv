// ---------------------------------------------------------------
// ogallala_pbm.sv : playback multiplexer and VC formatter top
// ---------------------------------------------------------------
module ogallala_pbm #(
    parameter int VC_COUNT = 16
) (
    input  logic        clk_mem,
    input  logic        clk_cfg,
    input  logic        rst_mem_n,

    input  logic [63:0] s_axis_tdata,
    input  logic [5:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [47:0] req_data,
    output logic        req_valid,
    input  logic        req_ready,

    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        cfg_irq,
    input  logic        rst_cfg_n,

    input  logic        clk_hr,
    input  logic        clk_lr,
    input  logic        rst_mod_n,
    output logic [15:0] mod0_data,
    output logic [15:0] mod1_data,
    output logic [15:0] mod2_data,
    output logic [15:0] mod3_data,
    output logic        mod0_start,
    output logic        mod1_start,
    output logic        mod2_start,
    output logic        mod3_start,
    output logic        mod_a_strobe,
    output logic        mod_b_strobe,
    output logic        mod_a_rate,
    output logic        mod_b_rate,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,
    input  logic        clk_scan
);

    // ============================================================
    // Clocks and resets
    // ============================================================
    logic       mem_clock;
    logic       cfg_clock;
    logic       hr_clock;
    logic       lr_clock;
    logic [1:0] carrier_source;
    logic [1:0] carrier_clock;
    logic       test_enable;

    logic       mem_reset_n;
    logic       cfg_reset_n;
    logic       hr_reset_n;
    logic       lr_reset_n;
    logic [1:0] carrier_reset_n;

    // The gates open for shift alone, so that capture clocks each group
    // only under its own enable.
    assign test_enable = scan_en;

    // Tree roots
    test_clock_mux u_tmux_mem (
        .clk_func  (clk_mem),
        .clk_test  (clk_scan),
        .test_mode (test_mode),
        .clk_out   (mem_clock)
    );

    test_clock_mux u_tmux_cfg (
        .clk_func  (clk_cfg),
        .clk_test  (clk_scan),
        .test_mode (test_mode),
        .clk_out   (cfg_clock)
    );

    test_clock_mux u_tmux_hr (
        .clk_func  (clk_hr),
        .clk_test  (clk_scan),
        .test_mode (test_mode),
        .clk_out   (hr_clock)
    );

    test_clock_mux u_tmux_lr (
        .clk_func  (clk_lr),
        .clk_test  (clk_scan),
        .test_mode (test_mode),
        .clk_out   (lr_clock)
    );

    test_clock_mux u_tmux_car_a (
        .clk_func  (carrier_source[0]),
        .clk_test  (clk_scan),
        .test_mode (test_mode),
        .clk_out   (carrier_clock[0])
    );

    test_clock_mux u_tmux_car_b (
        .clk_func  (carrier_source[1]),
        .clk_test  (clk_scan),
        .test_mode (test_mode),
        .clk_out   (carrier_clock[1])
    );

    // Reset synchronizers
    reset_synchronizer u_rsync_mem (
        .clk       (mem_clock),
        .rst_in_n  (rst_mem_n),
        .rst_out_n (mem_reset_n)
    );

    reset_synchronizer u_rsync_cfg (
        .clk       (cfg_clock),
        .rst_in_n  (rst_cfg_n),
        .rst_out_n (cfg_reset_n)
    );

    reset_synchronizer u_rsync_hr (
        .clk       (hr_clock),
        .rst_in_n  (rst_mod_n),
        .rst_out_n (hr_reset_n)
    );

    reset_synchronizer u_rsync_lr (
        .clk       (lr_clock),
        .rst_in_n  (rst_mod_n),
        .rst_out_n (lr_reset_n)
    );

    reset_synchronizer u_rsync_car_a (
        .clk       (carrier_clock[0]),
        .rst_in_n  (rst_mod_n),
        .rst_out_n (carrier_reset_n[0])
    );

    reset_synchronizer u_rsync_car_b (
        .clk       (carrier_clock[1]),
        .rst_in_n  (rst_mod_n),
        .rst_out_n (carrier_reset_n[1])
    );

    // ============================================================
    // Configuration path
    // ============================================================
    logic        bridge_request;
    logic        bridge_write;
    logic [15:0] bridge_addr;
    logic [31:0] bridge_wdata;
    logic        bridge_response;
    logic [31:0] bridge_rdata;
    logic        bridge_error;
    logic [3:0]  irq_events;

    logic        bus_valid;
    logic        bus_write;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;
    logic        bus_done;
    logic [31:0] bus_rdata;
    logic        bus_error;

    logic        playback_enable;
    logic        replay_flag;
    logic [7:0]  spacecraft_id;
    logic [1:0]  rate_request;
    logic [1:0]  carrier_rate;
    logic [1:0]  word_advance;

    logic        file_done;
    logic        beat_dropped;
    logic        drain_active;
    logic        drain_done;
    logic [3:0]  underrun_toggle;

    config_registers u_registers (
        .clk             (cfg_clock),
        .rst_n           (cfg_reset_n),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .cfg_irq         (cfg_irq),
        .bridge_request  (bridge_request),
        .bridge_write    (bridge_write),
        .bridge_addr     (bridge_addr),
        .bridge_wdata    (bridge_wdata),
        .bridge_response (bridge_response),
        .bridge_rdata    (bridge_rdata),
        .bridge_error    (bridge_error),
        .irq_events      (irq_events)
    );

    config_bridge #(
        .VC_COUNT (VC_COUNT)
    ) u_bridge (
        .clk_cfg           (cfg_clock),
        .rst_cfg_n         (cfg_reset_n),
        .request           (bridge_request),
        .request_write     (bridge_write),
        .request_addr      (bridge_addr),
        .request_wdata     (bridge_wdata),
        .response          (bridge_response),
        .response_rdata    (bridge_rdata),
        .response_error    (bridge_error),
        .irq_events        (irq_events),
        .clk_mem           (mem_clock),
        .rst_mem_n         (mem_reset_n),
        .test_enable       (test_enable),
        .bus_valid         (bus_valid),
        .bus_write         (bus_write),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_done          (bus_done),
        .bus_rdata         (bus_rdata),
        .bus_error         (bus_error),
        .playback_enable   (playback_enable),
        .replay_flag       (replay_flag),
        .spacecraft_id     (spacecraft_id),
        .rate_request_a    (rate_request[0]),
        .rate_request_b    (rate_request[1]),
        .file_done         (file_done),
        .beat_dropped      (beat_dropped),
        .drain_active      (drain_active),
        .drain_done        (drain_done),
        .carrier_a_running (carrier_reset_n[0]),
        .carrier_a_rate    (carrier_rate[0]),
        .carrier_a_advance (word_advance[0]),
        .carrier_b_running (carrier_reset_n[1]),
        .carrier_b_rate    (carrier_rate[1]),
        .carrier_b_advance (word_advance[1]),
        .underrun_toggle   (underrun_toggle)
    );

    // Bus answers
    // Unaddressed units hold their answers at zero, which lets an OR
    // join them.
    logic             ingest_bus_done;
    logic [31:0]      ingest_bus_rdata;
    logic             playback_bus_done;
    logic [31:0]      playback_bus_rdata;
    logic             descriptor_bus_done;
    logic [31:0]      descriptor_bus_rdata;
    logic             descriptor_bus_error;
    logic             pool_bus_done;
    logic [31:0]      pool_bus_rdata;
    logic [3:0]       vc_bus_done;
    logic [3:0][31:0] vc_bus_rdata;
    logic [3:0]       vc_bus_error;

    always_comb begin
        bus_done  = ingest_bus_done | playback_bus_done | descriptor_bus_done | pool_bus_done;
        bus_rdata = ingest_bus_rdata | playback_bus_rdata | descriptor_bus_rdata | pool_bus_rdata;
        bus_error = descriptor_bus_error;
        for (int s = 0; s < 4; s++) begin
            bus_done  = bus_done | vc_bus_done[s];
            bus_rdata = bus_rdata | vc_bus_rdata[s];
            bus_error = bus_error | vc_bus_error[s];
        end
    end

    // ============================================================
    // Queue side
    // ============================================================
    logic        record_push;
    logic [3:0]  record_vc;
    logic [4:0]  record_block;
    logic [6:0]  record_words;
    logic [5:0]  record_file_id;

    logic        write_valid;
    logic [11:0] write_address;
    logic [63:0] write_data;

    logic        close_valid;
    logic [3:0]  close_vc;
    logic [4:0]  close_block;
    logic [6:0]  close_words;

    logic        desc_request;
    logic        desc_write;
    logic        desc_hold;
    logic [5:0]  desc_index;
    logic [63:0] desc_wdata;
    logic        desc_accept;
    logic        desc_rvalid;
    logic [63:0] desc_rdata;
    logic        desc_write_dropped;
    logic        owner_release_valid;
    logic [5:0]  owner_release_index;
    logic        owner_release_keep;
    logic [1:0]  owner_release_stream;
    logic [3:0]  owner_release_vc;

    logic [3:0]       stream_has_free;
    logic [3:0][2:0]  stream_free_block;
    logic             allocate_valid;
    logic [1:0]       allocate_stream;
    logic [3:0]       reader_free_valid;
    logic [3:0][2:0]  reader_free_block;

    logic [3:0][VC_COUNT-1:0]      vc_enabled;
    logic [3:0][VC_COUNT-1:0]      vc_owned;
    logic [3:0][VC_COUNT-1:0][5:0] vc_owner;
    logic [3:0][3:0]               queued_blocks;
    logic                          reserve_valid;
    logic [1:0]                    reserve_stream;
    logic [3:0]                    reserve_vc;
    logic [5:0]                    reserve_index;

    logic [3:0]       read_valid;
    logic [3:0][11:0] read_address;
    logic [3:0]       read_grant;
    logic [3:0][2:0]  read_grant_bank;
    logic [7:0]       bank_enable;
    logic [7:0]       bank_write;
    logic [7:0][8:0]  bank_row;
    logic [63:0]      bank_wdata;
    logic [7:0][63:0] bank_rdata;

    ingest u_ingest (
        .clk            (mem_clock),
        .rst_n          (mem_reset_n),
        .test_enable    (test_enable),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .record_push    (record_push),
        .record_vc      (record_vc),
        .record_block   (record_block),
        .record_words   (record_words),
        .record_file_id (record_file_id),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data),
        .close_valid    (close_valid),
        .close_vc       (close_vc),
        .close_block    (close_block),
        .close_words    (close_words),
        .drain_active   (drain_active),
        .drain_done     (drain_done),
        .beat_dropped   (beat_dropped),
        .bus_valid      (bus_valid),
        .bus_write      (bus_write),
        .bus_addr       (bus_addr),
        .bus_done       (ingest_bus_done),
        .bus_rdata      (ingest_bus_rdata)
    );

    playback_controller #(
        .VC_COUNT (VC_COUNT)
    ) u_playback (
        .clk                (mem_clock),
        .rst_n              (mem_reset_n),
        .test_enable        (test_enable),
        .playback_enable    (playback_enable),
        .drain_active       (drain_active),
        .req_data           (req_data),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .desc_request       (desc_request),
        .desc_write         (desc_write),
        .desc_hold          (desc_hold),
        .desc_index         (desc_index),
        .desc_wdata         (desc_wdata),
        .desc_accept        (desc_accept),
        .desc_rvalid        (desc_rvalid),
        .desc_rdata         (desc_rdata),
        .desc_write_dropped (desc_write_dropped),
        .stream_has_free    (stream_has_free),
        .stream_free_block  (stream_free_block),
        .allocate_valid     (allocate_valid),
        .allocate_stream    (allocate_stream),
        .vc_enabled         (vc_enabled),
        .vc_owned           (vc_owned),
        .vc_owner           (vc_owner),
        .queued_blocks      (queued_blocks),
        .reserve_valid      (reserve_valid),
        .reserve_stream     (reserve_stream),
        .reserve_vc         (reserve_vc),
        .reserve_index      (reserve_index),
        .record_push        (record_push),
        .record_vc          (record_vc),
        .record_block       (record_block),
        .record_words       (record_words),
        .record_file_id     (record_file_id),
        .file_done          (file_done),
        .bus_valid          (bus_valid),
        .bus_write          (bus_write),
        .bus_addr           (bus_addr),
        .bus_wdata          (bus_wdata),
        .bus_done           (playback_bus_done),
        .bus_rdata          (playback_bus_rdata)
    );

    descriptor_store #(
        .VC_COUNT (VC_COUNT)
    ) u_descriptors (
        .clk                  (mem_clock),
        .rst_n                (mem_reset_n),
        .test_enable          (test_enable),
        .bus_valid            (bus_valid),
        .bus_write            (bus_write),
        .bus_addr             (bus_addr),
        .bus_wdata            (bus_wdata),
        .bus_done             (descriptor_bus_done),
        .bus_rdata            (descriptor_bus_rdata),
        .bus_error            (descriptor_bus_error),
        .desc_request         (desc_request),
        .desc_write           (desc_write),
        .desc_hold            (desc_hold),
        .desc_index           (desc_index),
        .desc_wdata           (desc_wdata),
        .desc_accept          (desc_accept),
        .desc_rvalid          (desc_rvalid),
        .desc_rdata           (desc_rdata),
        .desc_write_dropped   (desc_write_dropped),
        .owner_release_valid  (owner_release_valid),
        .owner_release_index  (owner_release_index),
        .owner_release_keep   (owner_release_keep),
        .owner_release_stream (owner_release_stream),
        .owner_release_vc     (owner_release_vc)
    );

    block_pool u_block_pool (
        .clk               (mem_clock),
        .rst_n             (mem_reset_n),
        .test_enable       (test_enable),
        .bus_valid         (bus_valid),
        .bus_write         (bus_write),
        .bus_addr          (bus_addr),
        .bus_done          (pool_bus_done),
        .bus_rdata         (pool_bus_rdata),
        .stream_has_free   (stream_has_free),
        .stream_free_block (stream_free_block),
        .allocate_valid    (allocate_valid),
        .allocate_stream   (allocate_stream),
        .close_valid       (close_valid),
        .close_block       (close_block),
        .close_words       (close_words),
        .reader_free_valid (reader_free_valid),
        .reader_free_block (reader_free_block)
    );

    bank_scheduler u_scheduler (
        .clk             (mem_clock),
        .rst_n           (mem_reset_n),
        .test_enable     (test_enable),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .read_grant      (read_grant),
        .read_grant_bank (read_grant_bank),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_row        (bank_row),
        .bank_wdata      (bank_wdata)
    );

    for (genvar b = 0; b < 8; b++) begin : g_bank
        queue_bank u_bank (
            .clk         (mem_clock),
            .rst_n       (mem_reset_n),
            .bank_enable (bank_enable[b]),
            .bank_write  (bank_write[b]),
            .bank_row    (bank_row[b]),
            .bank_wdata  (bank_wdata),
            .bank_rdata  (bank_rdata[b])
        );
    end

    // ============================================================
    // Streams
    // ============================================================
    logic [3:0]       stream_flush;
    logic [3:0]       frame_valid;
    logic [3:0]       frame_ready;
    logic [3:0]       frame_idle;
    logic [3:0]       header_shift;
    logic [3:0][7:0]  header_beat;
    logic [3:0]       lane_valid;
    logic [3:0][63:0] lane_data;
    logic [3:0]       lane_credit;
    logic [3:0][8:0]  fifo_room;
    logic [3:0]       fifo_write;
    logic [3:0][31:0] fifo_data;

    logic [3:0]       fifo_take;
    logic [3:0]       fifo_valid;
    logic [3:0][31:0] fifo_read_data;
    logic [3:0][8:0]  fifo_level;
    logic [3:0]       fifo_flush;
    logic [3:0]       underrun_request;
    logic [3:0][15:0] mod_data;
    logic [3:0]       mod_start;

    read_crossbar u_crossbar (
        .clk             (mem_clock),
        .rst_n           (mem_reset_n),
        .test_enable     (test_enable),
        .read_grant      (read_grant),
        .read_grant_bank (read_grant_bank),
        .bank_rdata      (bank_rdata),
        .stream_flush    (stream_flush),
        .lane_valid      (lane_valid),
        .lane_data       (lane_data)
    );

    for (genvar s = 0; s < 4; s++) begin : g_stream
        logic [VC_COUNT-1:0] vc_ready;
        logic [3:0]          select_vc;
        logic                take_valid;
        logic [2:0]          selected_block;
        logic [6:0]          selected_words;
        logic [5:0]          selected_vcid;
        logic [23:0]         selected_count;

        vc_table #(
            .VC_COUNT (VC_COUNT),
            .STREAM   (s)
        ) u_vc_table (
            .clk                  (mem_clock),
            .rst_n                (mem_reset_n),
            .test_enable          (test_enable),
            .bus_valid            (bus_valid),
            .bus_write            (bus_write),
            .bus_addr             (bus_addr),
            .bus_wdata            (bus_wdata),
            .bus_done             (vc_bus_done[s]),
            .bus_rdata            (vc_bus_rdata[s]),
            .bus_error            (vc_bus_error[s]),
            .vc_enabled           (vc_enabled[s]),
            .vc_owned             (vc_owned[s]),
            .vc_owner             (vc_owner[s]),
            .queued_blocks        (queued_blocks[s]),
            .reserve_valid        (reserve_valid),
            .reserve_stream       (reserve_stream),
            .reserve_vc           (reserve_vc),
            .reserve_index        (reserve_index),
            .owner_release_valid  (owner_release_valid),
            .owner_release_index  (owner_release_index),
            .owner_release_keep   (owner_release_keep),
            .owner_release_stream (owner_release_stream),
            .owner_release_vc     (owner_release_vc),
            .close_valid          (close_valid),
            .close_vc             (close_vc),
            .close_block          (close_block),
            .close_words          (close_words),
            .vc_ready             (vc_ready),
            .select_vc            (select_vc),
            .take_valid           (take_valid),
            .selected_block       (selected_block),
            .selected_words       (selected_words),
            .selected_vcid        (selected_vcid),
            .selected_count       (selected_count)
        );

        frame_reader #(
            .VC_COUNT (VC_COUNT),
            .STREAM   (s)
        ) u_reader (
            .clk            (mem_clock),
            .rst_n          (mem_reset_n),
            .test_enable    (test_enable),
            .stream_flush   (stream_flush[s]),
            .vc_ready       (vc_ready),
            .select_vc      (select_vc),
            .take_valid     (take_valid),
            .selected_block (selected_block),
            .selected_words (selected_words),
            .selected_vcid  (selected_vcid),
            .selected_count (selected_count),
            .offer_valid    (frame_valid[s]),
            .frame_ready    (frame_ready[s]),
            .frame_idle     (frame_idle[s]),
            .header_shift   (header_shift[s]),
            .header_beat    (header_beat[s]),
            .lane_credit    (lane_credit[s]),
            .read_valid     (read_valid[s]),
            .read_address   (read_address[s]),
            .read_grant     (read_grant[s]),
            .free_valid     (reader_free_valid[s]),
            .free_block     (reader_free_block[s])
        );

        frame_builder u_builder (
            .clk           (mem_clock),
            .rst_n         (mem_reset_n),
            .test_enable   (test_enable),
            .stream_flush  (stream_flush[s]),
            .spacecraft_id (spacecraft_id),
            .replay_flag   (replay_flag),
            .frame_valid   (frame_valid[s]),
            .frame_ready   (frame_ready[s]),
            .frame_idle    (frame_idle[s]),
            .header_shift  (header_shift[s]),
            .header_beat   (header_beat[s]),
            .lane_valid    (lane_valid[s]),
            .lane_data     (lane_data[s]),
            .lane_credit   (lane_credit[s]),
            .fifo_room     (fifo_room[s]),
            .fifo_write    (fifo_write[s]),
            .fifo_data     (fifo_data[s])
        );

        rate_fifo u_rate_fifo (
            .clk_mem          (mem_clock),
            .rst_mem_n        (mem_reset_n),
            .test_enable      (test_enable),
            .write_valid      (fifo_write[s]),
            .write_data       (fifo_data[s]),
            .write_room       (fifo_room[s]),
            .stream_flush     (stream_flush[s]),
            .underrun_toggle  (underrun_toggle[s]),
            .clk_carrier      (carrier_clock[s/2]),
            .rst_carrier_n    (carrier_reset_n[s/2]),
            .read_take        (fifo_take[s]),
            .read_valid       (fifo_valid[s]),
            .read_data        (fifo_read_data[s]),
            .read_level       (fifo_level[s]),
            .read_flush       (fifo_flush[s]),
            .underrun_request (underrun_request[s])
        );

        stream_output u_output (
            .clk              (carrier_clock[s/2]),
            .rst_n            (carrier_reset_n[s/2]),
            .word_advance     (word_advance[s/2]),
            .fifo_valid       (fifo_valid[s]),
            .fifo_data        (fifo_read_data[s]),
            .fifo_level       (fifo_level[s]),
            .fifo_flush       (fifo_flush[s]),
            .fifo_take        (fifo_take[s]),
            .underrun_request (underrun_request[s]),
            .mod_data         (mod_data[s]),
            .mod_start        (mod_start[s])
        );
    end

    // ============================================================
    // Carriers
    // ============================================================
    glitch_free_mux u_clock_mux_a (
        .clk_hr        (hr_clock),
        .rst_hr_n      (hr_reset_n),
        .clk_lr        (lr_clock),
        .rst_lr_n      (lr_reset_n),
        .test_enable   (test_enable),
        .clk_out       (carrier_source[0]),
        .clk_carrier   (carrier_clock[0]),
        .rst_carrier_n (carrier_reset_n[0]),
        .rate_request  (rate_request[0]),
        .word_advance  (word_advance[0]),
        .mod_strobe    (mod_a_strobe),
        .mod_rate      (mod_a_rate)
    );

    glitch_free_mux u_clock_mux_b (
        .clk_hr        (hr_clock),
        .rst_hr_n      (hr_reset_n),
        .clk_lr        (lr_clock),
        .rst_lr_n      (lr_reset_n),
        .test_enable   (test_enable),
        .clk_out       (carrier_source[1]),
        .clk_carrier   (carrier_clock[1]),
        .rst_carrier_n (carrier_reset_n[1]),
        .rate_request  (rate_request[1]),
        .word_advance  (word_advance[1]),
        .mod_strobe    (mod_b_strobe),
        .mod_rate      (mod_b_rate)
    );

    assign carrier_rate = {mod_b_rate, mod_a_rate};

    // ============================================================
    // Modulator ports
    // ============================================================
    assign mod0_data  = mod_data[0];
    assign mod1_data  = mod_data[1];
    assign mod2_data  = mod_data[2];
    assign mod3_data  = mod_data[3];
    assign mod0_start = mod_start[0];
    assign mod1_start = mod_start[1];
    assign mod2_start = mod_start[2];
    assign mod3_start = mod_start[3];

    // Scan chains are stitched after placement.
    assign scan_out = '0;

endmodule
