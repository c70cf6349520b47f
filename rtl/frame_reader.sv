// ---------------------------------------------------------------
// frame_reader.sv : frame choice and block reads of one stream
// ---------------------------------------------------------------
module frame_reader #(
    parameter int VC_COUNT = 16,
    parameter int STREAM   = 0
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                stream_flush,

    input  logic [VC_COUNT-1:0] vc_ready,
    output logic [3:0]          select_vc,
    output logic                take_valid,
    input  logic [2:0]          selected_block,
    input  logic [6:0]          selected_words,
    input  logic [5:0]          selected_vcid,
    input  logic [23:0]         selected_count,

    output logic                frame_valid,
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

    // ============================================================
    // Round-robin channel choice
    // ============================================================
    logic [VC_COUNT-1:0] ready_q;
    logic [VC_COUNT-1:0] ready_after;
    logic [3:0]          last_vc;
    logic [3:0]          choice;
    logic [3:0]          first_after;
    logic [3:0]          first_any;
    logic                any_ready;
    logic                any_after;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= '0;
        end else begin
            ready_q <= vc_ready;
        end
    end

    always_comb begin
        for (int v = 0; v < VC_COUNT; v++) begin
            ready_after[v] = ready_q[v] & (4'(v) > last_vc);
        end
        any_ready   = |ready_q;
        any_after   = |ready_after;
        first_after = '0;
        first_any   = '0;
        for (int v = VC_COUNT - 1; v >= 0; v--) begin
            if (ready_after[v]) begin
                first_after = 4'(v);
            end
            if (ready_q[v]) begin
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
    // An idle header still waiting for the builder is withdrawn when a
    // channel fills, so no idle frame goes out while a full block is
    // queued. frame_valid falls without a transfer only in that case.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= CHOOSE;
            last_vc      <= 4'(VC_COUNT - 1);
            select_vc    <= '0;
            take_valid   <= 1'b0;
            frame_valid  <= 1'b0;
            frame_idle   <= 1'b0;
            frame_words  <= '0;
            header_shift <= 1'b0;
            header_beat  <= '0;
            header_rest  <= '0;
            beat_count   <= '0;
            block        <= '0;
            offset       <= '0;
            words_left   <= '0;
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
                        select_vc  <= choice;
                        last_vc    <= choice;
                        take_valid <= 1'b1;
                        state      <= TAKE;
                    end else begin
                        frame_valid <= 1'b1;
                        frame_idle  <= 1'b1;
                        state       <= IDLE_OFFER;
                    end
                end

                IDLE_OFFER: begin
                    if (frame_ready) begin
                        frame_valid <= 1'b0;
                        state       <= CHOOSE;
                    end else if (any_ready) begin
                        frame_valid <= 1'b0;
                        select_vc   <= choice;
                        last_vc     <= choice;
                        take_valid  <= 1'b1;
                        state       <= TAKE;
                    end
                end

                TAKE: begin
                    take_valid   <= 1'b0;
                    block        <= selected_block;
                    frame_idle   <= 1'b0;
                    frame_words  <= selected_words;
                    header_shift <= 1'b1;
                    header_beat  <= {3'b000, selected_vcid[5:1]};
                    header_rest  <= {selected_vcid[0], selected_count, selected_words};
                    beat_count   <= '0;
                    state        <= HEADER;
                end

                // frame_valid waits one cycle after the last beat, because
                // the builder lands each beat in a register before its shadow.
                HEADER: begin
                    header_beat <= header_rest[31:24];
                    header_rest <= {header_rest[23:0], 8'h00};
                    beat_count  <= beat_count + 3'd1;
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
                        offset      <= '0;
                        words_left  <= frame_words;
                        pending     <= (credit_next != 4'd0);
                        state       <= READ;
                    end
                end

                READ: begin
                    if (granted) begin
                        offset     <= offset + 7'd1;
                        words_left <= words_left - 7'd1;
                    end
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

    // ============================================================
    // Read request
    // ============================================================
    // The grant of a request arrives one cycle later, so the request is
    // held low in that cycle and the reader issues every second cycle.
    assign read_valid   = pending & ~read_grant;
    assign read_address = {STREAM_INDEX, block, offset};

endmodule
