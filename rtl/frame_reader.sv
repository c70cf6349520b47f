// ---------------------------------------------------------------
// frame_reader.sv : frame choice and block reads of one stream
// ---------------------------------------------------------------
module frame_reader #(
    parameter int VC_COUNT = 16,
    parameter int STREAM   = 0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    input  logic                stream_flush,

    input  logic [VC_COUNT-1:0] vc_ready,
    output logic [3:0]          select_vc,
    output logic                take_valid,
    input  logic [2:0]          selected_block,
    input  logic [6:0]          selected_words,
    input  logic [5:0]          selected_vcid,
    input  logic [23:0]         selected_count,

    output logic                offer_valid,
    input  logic                frame_ready,
    output logic                frame_idle,
    output logic                header_shift,
    output logic [7:0]          header_beat,
    input  logic                lane_credit,

    output logic                read_valid,
    output logic [11:0]         read_address,
    input  logic                read_grant,

    output logic                free_valid,
    output logic [2:0]          free_block
);

    localparam logic [1:0] STREAM_INDEX = 2'(STREAM);
    localparam logic [3:0] LANE_CREDITS = 4'd8;

    typedef enum logic [2:0] {
        CHOOSE,
        IDLE_OFFER,
        TAKE,
        HEADER,
        OFFER,
        READ
    } state_t;

    state_t      state;
    logic        frame_valid;
    logic [2:0]  block;
    logic [6:0]  offset;
    logic [6:0]  words_left;
    logic [6:0]  frame_words;
    logic [31:0] header_rest;
    logic [2:0]  beat_count;
    logic [3:0]  credit;
    logic [3:0]  credit_next;
    logic        pending;
    logic        granted;
    logic        last_grant;
    logic        holds_block;
    logic        choice_load;
    logic        block_load;
    logic        header_load;
    logic        position_load;
    logic        gated_choice;
    logic        gated_block;
    logic        gated_header;
    logic        gated_position;

    // ============================================================
    // Round-robin channel choice
    // ============================================================
    logic [VC_COUNT-1:0] ready_after;
    logic [3:0]          last_vc;
    logic [3:0]          choice;
    logic [3:0]          first_after;
    logic [3:0]          first_any;
    logic                any_ready;
    logic                any_after;

    always_comb begin
        for (int v = 0; v < VC_COUNT; v++) begin
            ready_after[v] = vc_ready[v] & (4'(v) > last_vc);
        end
        any_ready   = |vc_ready;
        any_after   = |ready_after;
        first_after = '0;
        first_any   = '0;
        for (int v = VC_COUNT - 1; v >= 0; v--) begin
            if (ready_after[v]) begin
                first_after = 4'(v);
            end
            if (vc_ready[v]) begin
                first_any = 4'(v);
            end
        end
        choice = any_after ? first_after : first_any;
    end

    // ============================================================
    // Lane credits
    // ============================================================
    assign granted     = (state == READ) & read_grant;
    assign last_grant  = granted & (words_left == 7'd1);
    assign credit_next = credit + 4'(lane_credit) - 4'(granted);
    assign holds_block = (state == TAKE) | (state == HEADER) | (state == OFFER) | (state == READ);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= LANE_CREDITS;
        end else if (stream_flush) begin
            credit <= LANE_CREDITS;
        end else begin
            credit <= credit_next;
        end
    end

    // ============================================================
    // Frame sequence
    // ============================================================
    // An idle header still waiting for the builder is withdrawn in the
    // cycle in which a channel fills, so no idle frame goes out while a
    // full block is queued. The offer falls without a transfer only then.
    assign offer_valid = frame_valid & ~(frame_idle & any_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= CHOOSE;
            take_valid   <= 1'b0;
            frame_valid  <= 1'b0;
            frame_idle   <= 1'b0;
            header_shift <= 1'b0;
            pending      <= 1'b0;
            free_valid   <= 1'b0;
            free_block   <= '0;
        end else if (stream_flush) begin
            state        <= CHOOSE;
            take_valid   <= 1'b0;
            frame_valid  <= 1'b0;
            header_shift <= 1'b0;
            pending      <= 1'b0;
            free_valid   <= holds_block;
            free_block   <= (state == TAKE) ? selected_block : block;
        end else begin
            free_valid <= 1'b0;
            // Unused state codes hold, as no edge leads to them
            /* verilator lint_off CASEINCOMPLETE */
            case (state)
                CHOOSE: begin
                    if (any_ready) begin
                        take_valid <= 1'b1;
                        state      <= TAKE;
                    end else begin
                        frame_valid <= 1'b1;
                        frame_idle  <= 1'b1;
                        state       <= IDLE_OFFER;
                    end
                end

                IDLE_OFFER: begin
                    if (any_ready) begin
                        frame_valid <= 1'b0;
                        take_valid  <= 1'b1;
                        state       <= TAKE;
                    end else if (frame_ready) begin
                        frame_valid <= 1'b0;
                        state       <= CHOOSE;
                    end
                end

                TAKE: begin
                    take_valid   <= 1'b0;
                    frame_idle   <= 1'b0;
                    header_shift <= 1'b1;
                    state        <= HEADER;
                end

                // frame_valid waits one cycle after the last beat, because
                // the builder lands each beat in a register before its shadow.
                HEADER: begin
                    if (beat_count == 3'd4) begin
                        header_shift <= 1'b0;
                    end
                    if (beat_count == 3'd5) begin
                        frame_valid <= 1'b1;
                        state       <= OFFER;
                    end
                end

                OFFER: begin
                    if (frame_ready) begin
                        frame_valid <= 1'b0;
                        pending     <= (credit_next != 4'd0);
                        state       <= READ;
                    end
                end

                READ: begin
                    if (last_grant) begin
                        pending    <= 1'b0;
                        free_valid <= 1'b1;
                        free_block <= block;
                        state      <= CHOOSE;
                    end else begin
                        pending <= (credit_next != 4'd0);
                    end
                end
            endcase
            /* verilator lint_on CASEINCOMPLETE */
        end
    end

    // Load conditions
    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    assign choice_load   = ~rst_n | (~stream_flush & any_ready & ((state == CHOOSE) | (state == IDLE_OFFER)));
    assign block_load    = ~rst_n | (~stream_flush & (state == TAKE));
    assign header_load   = ~rst_n | (~stream_flush & ((state == TAKE) | (state == HEADER)));
    assign position_load = ~rst_n | (~stream_flush & (((state == OFFER) & frame_ready) | granted));

    // Channel choice
    clock_gate u_gate_choice (
        .clk         (clk),
        .enable      (choice_load),
        .test_enable (test_enable),
        .gated_clk   (gated_choice)
    );

    always_ff @(posedge gated_choice or negedge rst_n) begin
        if (!rst_n) begin
            last_vc   <= 4'(VC_COUNT - 1);
            select_vc <= '0;
        end else begin
            select_vc <= choice;
            last_vc   <= choice;
        end
    end

    // Taken block
    clock_gate u_gate_block (
        .clk         (clk),
        .enable      (block_load),
        .test_enable (test_enable),
        .gated_clk   (gated_block)
    );

    always_ff @(posedge gated_block or negedge rst_n) begin
        if (!rst_n) begin
            block       <= '0;
            frame_words <= '0;
        end else begin
            block       <= selected_block;
            frame_words <= selected_words;
        end
    end

    // Header beats
    clock_gate u_gate_header (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (test_enable),
        .gated_clk   (gated_header)
    );

    always_ff @(posedge gated_header or negedge rst_n) begin
        if (!rst_n) begin
            header_beat <= '0;
            header_rest <= '0;
            beat_count  <= '0;
        end else if (state == TAKE) begin
            header_beat <= {3'b000, selected_vcid[5:1]};
            header_rest <= {selected_vcid[0], selected_count, selected_words};
            beat_count  <= '0;
        end else begin
            header_beat <= header_rest[31:24];
            header_rest <= {header_rest[23:0], 8'h00};
            beat_count  <= beat_count + 3'd1;
        end
    end

    // Read position
    clock_gate u_gate_position (
        .clk         (clk),
        .enable      (position_load),
        .test_enable (test_enable),
        .gated_clk   (gated_position)
    );

    always_ff @(posedge gated_position or negedge rst_n) begin
        if (!rst_n) begin
            offset     <= '0;
            words_left <= '0;
        end else if (state == OFFER) begin
            offset     <= '0;
            words_left <= frame_words;
        end else begin
            offset     <= offset + 7'd1;
            words_left <= words_left - 7'd1;
        end
    end

    // ============================================================
    // Read request
    // ============================================================
    // The grant of a request arrives one cycle later, so the request is
    // held low in that cycle and the reader issues every second cycle.
    assign read_valid   = pending & ~read_grant;
    assign read_address = {STREAM_INDEX, block, offset};

endmodule
