// ---------------------------------------------------------------
// block_pool.sv : free list of the 32 frame blocks
// ---------------------------------------------------------------
module block_pool (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,

    input  logic            bus_valid,
    input  logic            bus_write,
    // Byte offset bits are ignored because every register is one word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]     bus_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            bus_done,
    output logic [31:0]     bus_rdata,

    output logic [3:0]      stream_has_free,
    output logic [3:0][2:0] stream_free_block,
    input  logic            allocate_valid,
    input  logic [1:0]      allocate_stream,

    input  logic            close_valid,
    input  logic [4:0]      close_block,
    input  logic [6:0]      close_words,

    input  logic [3:0]      reader_free_valid,
    input  logic [3:0][2:0] reader_free_block
);

    // Streams are clocked through separate gates
    /* verilator lint_off MULTIDRIVEN */
    logic [3:0][7:0] free_mask;
    /* verilator lint_on MULTIDRIVEN */
    logic [3:0][7:0] free_mask_next;
    logic [3:0][3:0] free_count;
    logic [3:0]      mask_load;
    logic [3:0]      gated_mask;
    logic            register_hit;

    // ------------------------------------------------------------
    // Lowest free block of each stream
    // ------------------------------------------------------------
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            stream_has_free[s]   = |free_mask[s];
            stream_free_block[s] = 3'd0;
            for (int b = 7; b >= 0; b--) begin
                if (free_mask[s][b]) begin
                    stream_free_block[s] = 3'(b);
                end
            end
        end
    end

    // ------------------------------------------------------------
    // Mask update
    // ------------------------------------------------------------
    // The blocks taken and returned in one cycle are always distinct,
    // so set and clear never meet on one bit.
    always_comb begin
        free_mask_next = free_mask;
        for (int s = 0; s < 4; s++) begin
            if (reader_free_valid[s]) begin
                free_mask_next[s][reader_free_block[s]] = 1'b1;
            end
        end
        if (close_valid && close_words == 7'd0) begin
            free_mask_next[close_block[4:3]][close_block[2:0]] = 1'b1;
        end
        if (allocate_valid) begin
            free_mask_next[allocate_stream][stream_free_block[allocate_stream]] = 1'b0;
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            free_count[s] = '0;
            for (int b = 0; b < 8; b++) begin
                free_count[s] = free_count[s] + 4'(free_mask[s][b]);
            end
        end
    end

    // Mask of each stream
    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    for (genvar s = 0; s < 4; s++) begin : g_mask
        assign mask_load[s] = ~rst_n
                            | reader_free_valid[s]
                            | (close_valid & (close_words == 7'd0) & (close_block[4:3] == 2'(s)))
                            | (allocate_valid & (allocate_stream == 2'(s)));

        clock_gate u_gate_mask (
            .clk         (clk),
            .enable      (mask_load[s]),
            .test_enable (test_enable),
            .gated_clk   (gated_mask[s])
        );

        always_ff @(posedge gated_mask[s] or negedge rst_n) begin
            if (!rst_n) begin
                free_mask[s] <= '1;
            end else begin
                free_mask[s] <= free_mask_next[s];
            end
        end
    end

    // ------------------------------------------------------------
    // FREE_BLOCKS register (0x011C)
    // ------------------------------------------------------------
    assign register_hit = bus_valid & ({bus_addr[15:2], 2'b00} == 16'h011C);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_done  <= 1'b0;
            bus_rdata <= '0;
        end else begin
            bus_done  <= register_hit;
            bus_rdata <= (register_hit && !bus_write) ? {16'd0, free_count} : 32'd0;
        end
    end

endmodule
