// ---------------------------------------------------------------
// ingest.sv : stream slave writing beats into the queue
// ---------------------------------------------------------------
module ingest (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [63:0] s_axis_tdata,
    input  logic [5:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    input  logic        record_push,
    input  logic [3:0]  record_vc,
    input  logic [4:0]  record_block,
    input  logic [6:0]  record_words,
    input  logic [5:0]  record_file_id,

    output logic        write_valid,
    output logic [11:0] write_address,
    output logic [63:0] write_data,

    output logic        close_valid,
    output logic [3:0]  close_vc,
    output logic [4:0]  close_block,
    output logic [6:0]  close_words,

    output logic        drain_active,
    output logic        drain_done,
    output logic        beat_dropped,

    input  logic        bus_valid,
    input  logic        bus_write,
    // Byte offset bits are ignored because every register is one word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] bus_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        bus_done,
    output logic [31:0] bus_rdata
);

    localparam int DRAIN_CYCLES = 8192;
    localparam int RECORD_DEPTH = 32;

    typedef struct packed {
        logic [3:0] vc;
        logic [4:0] block;
        logic [6:0] words;
        logic [5:0] file_id;
    } record_t;

    // ============================================================
    // Input register
    // ============================================================
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [5:0]  beat_file_id;
    logic        beat_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
            beat_valid    <= 1'b0;
            beat_data     <= '0;
            beat_file_id  <= '0;
            beat_last     <= 1'b0;
        end else begin
            s_axis_tready <= 1'b1;
            // A beat of the drain window's last cycle is discarded here,
            // since the window has ended when it would be judged.
            beat_valid    <= s_axis_tvalid & ~drain_active;
            beat_data     <= s_axis_tdata;
            beat_file_id  <= s_axis_tuser;
            beat_last     <= s_axis_tlast;
        end
    end

    // ============================================================
    // Drain window
    // ============================================================
    logic [12:0] drain_count;
    logic        drain_load;
    logic        gated_drain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b1;
            drain_done   <= 1'b0;
        end else begin
            drain_done <= 1'b0;
            if (drain_active && drain_count == 13'(DRAIN_CYCLES - 1)) begin
                drain_active <= 1'b0;
                drain_done   <= 1'b1;
            end
        end
    end

    // Window count
    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    assign drain_load = ~rst_n | drain_active;

    clock_gate u_gate_drain (
        .clk         (clk),
        .enable      (drain_load),
        .test_enable (test_enable),
        .gated_clk   (gated_drain)
    );

    always_ff @(posedge gated_drain or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= '0;
        end else begin
            drain_count <= drain_count + 13'd1;
        end
    end

    // ============================================================
    // Outstanding records
    // ============================================================
    // head holds a copy of the oldest record, so the beat decision
    // starts from flops instead of a 32 to 1 read. follow_pointer
    // addresses the record behind it.
    // Entries are clocked through separate gates
    /* verilator lint_off MULTIDRIVEN */
    record_t                 storage [RECORD_DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    record_t                 pushed;
    record_t                 head;
    logic [4:0]              write_pointer;
    logic [4:0]              follow_pointer;
    logic [5:0]              record_count;
    logic                    head_valid;
    logic                    pop;
    logic                    head_load;
    logic [RECORD_DEPTH-1:0] storage_load;
    logic [RECORD_DEPTH-1:0] gated_storage;
    logic                    gated_head;

    assign pushed     = '{vc: record_vc, block: record_block, words: record_words, file_id: record_file_id};
    assign head_valid = (record_count != 6'd0);
    assign head_load  = ~rst_n | pop | (record_push & ~head_valid);

    // Record entries
    for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
        assign storage_load[i] = ~rst_n | (record_push & (write_pointer == 5'(i)));

        clock_gate u_gate_storage (
            .clk         (clk),
            .enable      (storage_load[i]),
            .test_enable (test_enable),
            .gated_clk   (gated_storage[i])
        );

        always_ff @(posedge gated_storage[i] or negedge rst_n) begin
            if (!rst_n) begin
                storage[i] <= '0;
            end else begin
                storage[i] <= pushed;
            end
        end
    end

    // Pointers and count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= '0;
            follow_pointer <= 5'd1;
            record_count   <= '0;
        end else begin
            if (record_push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (pop) begin
                follow_pointer <= follow_pointer + 5'd1;
            end
            record_count <= record_count + 6'(record_push) - 6'(pop);
        end
    end

    // Oldest record
    clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (gated_head)
    );

    always_ff @(posedge gated_head or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
        end else if (pop && !(record_push && write_pointer == follow_pointer)) begin
            head <= storage[follow_pointer];
        end else begin
            head <= pushed;
        end
    end

    // ============================================================
    // Beat decision
    // ============================================================
    logic [6:0] written;
    logic       accept_beat;
    logic       store_beat;
    logic       drop_beat;

    assign accept_beat = beat_valid & ~drain_active;
    assign store_beat  = accept_beat & head_valid
                       & (beat_file_id == head.file_id)
                       & (written != head.words);
    assign drop_beat   = accept_beat & ~store_beat;
    assign pop         = accept_beat & head_valid & beat_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written       <= '0;
            write_valid   <= 1'b0;
            write_address <= '0;
            write_data    <= '0;
            close_valid   <= 1'b0;
            close_vc      <= '0;
            close_block   <= '0;
            close_words   <= '0;
            beat_dropped  <= 1'b0;
        end else begin
            if (pop) begin
                written <= '0;
            end else if (store_beat) begin
                written <= written + 7'd1;
            end

            write_valid   <= store_beat;
            write_address <= {head.block, written};
            write_data    <= beat_data;

            close_valid <= pop;
            close_vc    <= head.vc;
            close_block <= head.block;
            close_words <= written + 7'(store_beat);

            beat_dropped <= drop_beat;
        end
    end

    // ============================================================
    // DROPPED_BEATS register (0x0118)
    // ============================================================
    // A drop in the same cycle as the clearing write is counted after
    // the clear, so no dropped beat goes unseen.
    logic        register_hit;
    logic        count_clear;
    logic        count_load;
    logic [15:0] dropped_count;
    logic        gated_count;

    assign register_hit = bus_valid & ({bus_addr[15:2], 2'b00} == 16'h0118);
    assign count_clear  = register_hit & bus_write;
    assign count_load   = ~rst_n | count_clear | (drop_beat & (dropped_count != 16'hFFFF));

    clock_gate u_gate_count (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (test_enable),
        .gated_clk   (gated_count)
    );

    always_ff @(posedge gated_count or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= '0;
        end else if (count_clear) begin
            dropped_count <= 16'(drop_beat);
        end else begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_done  <= 1'b0;
            bus_rdata <= '0;
        end else begin
            bus_done  <= register_hit;
            bus_rdata <= (register_hit && !bus_write) ? {16'd0, dropped_count} : 32'd0;
        end
    end

endmodule
