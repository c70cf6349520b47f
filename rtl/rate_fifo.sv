// ---------------------------------------------------------------
// rate_fifo.sv : clk_mem to carrier FIFO and its reset unit
// ---------------------------------------------------------------
module rate_fifo (
    input  logic        clk_mem,
    input  logic        rst_mem_n,
    input  logic        test_enable,
    input  logic        write_valid,
    input  logic [31:0] write_data,
    output logic [8:0]  write_room,
    output logic        stream_flush,
    output logic        underrun_toggle,

    input  logic        clk_carrier,
    input  logic        rst_carrier_n,
    input  logic        read_take,
    output logic        read_valid,
    output logic [31:0] read_data,
    output logic [8:0]  read_level,
    output logic        read_flush,
    input  logic        underrun_request
);

    // ============================================================
    // Write side (clk_mem)
    // ============================================================
    logic       write_flush;
    logic       write_done;
    logic       request_seen;
    logic       ack_seen;
    logic       underrun_seen;
    logic       underrun_seen_q;
    logic       write_enable;
    logic [8:0] write_pointer;
    logic [8:0] write_gray;
    logic [8:0] write_pointer_next;
    logic [8:0] read_gray_in_mem;
    logic [8:0] read_pointer_in_mem;
    logic [8:0] room_base;
    logic       pointer_load;
    logic       gated_pointer;

    // Read side flags for the write side
    logic       read_request;
    logic       read_ack;
    logic       read_underrun;
    logic [8:0] read_gray;

    synchronizer #(
        .WIDTH (3)
    ) u_flags_to_mem (
        .clk   (clk_mem),
        .rst_n (rst_mem_n),
        .d     ({read_request, read_ack, read_underrun}),
        .q     ({request_seen, ack_seen, underrun_seen})
    );

    synchronizer #(
        .WIDTH (9)
    ) u_read_pointer_to_mem (
        .clk   (clk_mem),
        .rst_n (rst_mem_n),
        .d     (read_gray),
        .q     (read_gray_in_mem)
    );

    // Flush handshake
    // Reset enters the flush state, so a reset of clk_mem alone also
    // clears the carrier side before either side runs again.
    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            write_flush <= 1'b1;
            write_done  <= 1'b0;
        end else if (write_flush) begin
            if (ack_seen) begin
                write_flush <= 1'b0;
                write_done  <= 1'b1;
            end
        end else if (write_done) begin
            if (!ack_seen) begin
                write_done <= 1'b0;
            end
        end else if (request_seen) begin
            write_flush <= 1'b1;
        end
    end

    assign stream_flush = write_flush | write_done;

    // Underrun event
    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            underrun_seen_q <= 1'b0;
            underrun_toggle <= 1'b0;
        end else begin
            underrun_seen_q <= underrun_seen;
            if (underrun_seen & ~underrun_seen_q) begin
                underrun_toggle <= ~underrun_toggle;
            end
        end
    end

    // Write pointer
    // A write in the cycle that a carrier request arrives is dropped,
    // because the room count may already hold a cleared read pointer.
    assign write_enable       = write_valid & ~stream_flush & ~request_seen;
    assign write_pointer_next = write_pointer + 9'd1;

    // The gate also opens while rst_mem_n is low. In simulation a flop
    // whose reset is already low at power-up takes its reset value only
    // on a clock edge.
    assign pointer_load = ~rst_mem_n | stream_flush | write_enable;

    clock_gate u_gate_pointer (
        .clk         (clk_mem),
        .enable      (pointer_load),
        .test_enable (test_enable),
        .gated_clk   (gated_pointer)
    );

    always_ff @(posedge gated_pointer or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (stream_flush) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Writes only into room
    assert property (@(posedge clk_mem) disable iff (!rst_mem_n) !write_enable || (write_room != 9'd0));

    // Room
    // ~write_pointer stands for -write_pointer - 1, so the first sum
    // already counts the write of this cycle.
    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            read_pointer_in_mem <= '0;
            write_room          <= '0;
        end else begin
            for (int i = 0; i < 9; i++) begin
                read_pointer_in_mem[i] <= ^(read_gray_in_mem >> i);
            end
            if (stream_flush) begin
                write_room <= 9'd256;
            end else if (write_enable) begin
                write_room <= room_base + ~write_pointer;
            end else begin
                write_room <= room_base + ~write_pointer + 9'd1;
            end
        end
    end

    assign room_base = {~read_pointer_in_mem[8], read_pointer_in_mem[7:0]};

    // ============================================================
    // Memory
    // ============================================================
    logic        read_issue;
    logic [8:0]  read_pointer;
    logic [31:0] read_data_raw;

    sram_256x32_2p u_sram (
        .write_clk     (clk_mem),
        .write_enable  (write_enable),
        .write_address (write_pointer[7:0]),
        .write_data    (write_data),
        .read_clk      (clk_carrier),
        .read_enable   (read_issue),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_data_raw)
    );

    // ============================================================
    // Read side (carrier clock)
    // ============================================================
    logic        flush_seen;
    logic        read_pending;
    logic [8:0]  read_pointer_next;
    logic [8:0]  taken_count;
    logic [8:0]  write_gray_in_carrier;
    logic [8:0]  write_pointer_in_carrier;
    logic        fifo_empty;

    synchronizer u_flush_to_carrier (
        .clk   (clk_carrier),
        .rst_n (rst_carrier_n),
        .d     (write_flush),
        .q     (flush_seen)
    );

    synchronizer #(
        .WIDTH (9)
    ) u_write_pointer_to_carrier (
        .clk   (clk_carrier),
        .rst_n (rst_carrier_n),
        .d     (write_gray),
        .q     (write_gray_in_carrier)
    );

    // Flush handshake
    // Reset raises the request, so a reset of the carrier alone makes
    // the clk_mem side flush and restart its frame.
    always_ff @(posedge clk_carrier or negedge rst_carrier_n) begin
        if (!rst_carrier_n) begin
            read_request  <= 1'b1;
            read_ack      <= 1'b0;
            read_underrun <= 1'b0;
        end else if (read_ack) begin
            if (!flush_seen) begin
                read_ack <= 1'b0;
            end
        end else if (flush_seen) begin
            read_request  <= 1'b0;
            read_ack      <= 1'b1;
            read_underrun <= 1'b0;
        end else if (!read_request & underrun_request) begin
            read_request  <= 1'b1;
            read_underrun <= 1'b1;
        end
    end

    // The synchronized flush flag joins in directly, so no word is read
    // from a write pointer that the clk_mem reset has already cleared.
    assign read_flush = read_request | read_ack | flush_seen;

    // Read pointer and prefetch
    assign fifo_empty        = (write_pointer_in_carrier == read_pointer);
    assign read_issue        = ~read_flush & ~fifo_empty & ~read_pending & (~read_valid | read_take);
    assign read_pointer_next = read_pointer + 9'd1;

    always_ff @(posedge clk_carrier or negedge rst_carrier_n) begin
        if (!rst_carrier_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (read_ack) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (read_issue) begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always_ff @(posedge clk_carrier or negedge rst_carrier_n) begin
        if (!rst_carrier_n) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
            read_data    <= '0;
        end else if (read_flush) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            read_pending <= read_issue;
            if (read_pending) begin
                read_valid <= 1'b1;
                read_data  <= read_data_raw;
            end else if (read_take) begin
                read_valid <= 1'b0;
            end
        end
    end

    // Level
    always_ff @(posedge clk_carrier or negedge rst_carrier_n) begin
        if (!rst_carrier_n) begin
            write_pointer_in_carrier <= '0;
            taken_count              <= '0;
            read_level               <= '0;
        end else begin
            for (int i = 0; i < 9; i++) begin
                write_pointer_in_carrier[i] <= ^(write_gray_in_carrier >> i);
            end
            if (read_ack) begin
                taken_count <= '0;
                read_level  <= '0;
            end else begin
                if (read_take) begin
                    taken_count <= taken_count + 9'd1;
                end
                read_level <= write_pointer_in_carrier - taken_count;
            end
        end
    end

endmodule
