// ---------------------------------------------------------------
// frame_builder.sv : AOS frame and CADU assembly of one stream
// ---------------------------------------------------------------
module frame_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        stream_flush,
    input  logic [7:0]  spacecraft_id,
    input  logic        replay_flag,

    input  logic        frame_valid,
    output logic        frame_ready,
    input  logic        frame_idle,
    input  logic        header_shift,
    input  logic [7:0]  header_beat,

    input  logic        lane_valid,
    input  logic [63:0] lane_data,
    output logic        lane_credit,

    input  logic [8:0]  fifo_room,
    output logic        fifo_write,
    output logic [31:0] fifo_data
);

    localparam logic [31:0] SYNC_MARKER   = 32'h1ACF_FC1D;
    localparam logic [5:0]  IDLE_VCID     = 6'd63;
    localparam logic [6:0]  LAST_SLOT     = 7'd126;
    localparam logic [15:0] CRC_PRESET    = 16'hFFFF;
    localparam logic [7:0]  RANDOM_PRESET = 8'hFF;

    // ============================================================
    // CRC and randomizer steps
    // ============================================================
    function automatic logic [15:0] crc_step32(input logic [15:0] crc, input logic [31:0] data);
        logic [15:0] value;
        value = crc;
        for (int i = 31; i >= 0; i--) begin
            value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    function automatic logic [15:0] crc_step16(input logic [15:0] crc, input logic [15:0] data);
        logic [15:0] value;
        value = crc;
        for (int i = 15; i >= 0; i--) begin
            value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    // Bit 7 of the state is the next sequence bit.
    function automatic logic [31:0] random_word(input logic [7:0] state);
        logic [7:0]  value;
        logic [31:0] sequence_bits;
        value = state;
        for (int i = 31; i >= 0; i--) begin
            sequence_bits[i] = value[7];
            value = {value[6:0], value[0] ^ value[2] ^ value[4] ^ value[7]};
        end
        return sequence_bits;
    endfunction

    function automatic logic [7:0] random_next(input logic [7:0] state);
        logic [7:0] value;
        value = state;
        for (int i = 0; i < 32; i++) begin
            value = {value[6:0], value[0] ^ value[2] ^ value[4] ^ value[7]};
        end
        return value;
    endfunction

    // ============================================================
    // Lane input and word buffer
    // ============================================================
    logic                  lane_valid_q;
    logic [63:0]           lane_data_q;
    // Entries are clocked through separate gates
    /* verilator lint_off MULTIDRIVEN */
    logic [7:0][63:0]      buffer;
    /* verilator lint_on MULTIDRIVEN */
    logic [7:0]            buffer_load;
    logic [7:0]            gated_buffer;
    logic [2:0]            buffer_head;
    logic [2:0]            buffer_tail;
    logic [3:0]            buffer_count;
    logic                  buffer_pop;

    // Entry register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid_q <= 1'b0;
            lane_data_q  <= '0;
        end else begin
            lane_valid_q <= lane_valid & ~stream_flush;
            lane_data_q  <= lane_data;
        end
    end

    // Buffer entries
    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    for (genvar i = 0; i < 8; i++) begin : g_entry
        assign buffer_load[i] = ~rst_n | (lane_valid_q & (buffer_tail == 3'(i)));

        clock_gate u_gate_buffer (
            .clk         (clk),
            .enable      (buffer_load[i]),
            .test_enable (test_enable),
            .gated_clk   (gated_buffer[i])
        );

        always_ff @(posedge gated_buffer[i] or negedge rst_n) begin
            if (!rst_n) begin
                buffer[i] <= '0;
            end else begin
                buffer[i] <= lane_data_q;
            end
        end
    end

    // Buffer pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_head  <= '0;
            buffer_tail  <= '0;
            buffer_count <= '0;
            lane_credit  <= 1'b0;
        end else if (stream_flush) begin
            buffer_head  <= '0;
            buffer_tail  <= '0;
            buffer_count <= '0;
            lane_credit  <= 1'b0;
        end else begin
            if (lane_valid_q) begin
                buffer_tail <= buffer_tail + 3'd1;
            end
            if (buffer_pop) begin
                buffer_head <= buffer_head + 3'd1;
            end
            buffer_count <= buffer_count + {3'd0, lane_valid_q} - {3'd0, buffer_pop};
            lane_credit  <= buffer_pop;
        end
    end

    // Buffer never overruns
    assert property (@(posedge clk) disable iff (!rst_n) !lane_valid_q || (buffer_count != 4'd8) || buffer_pop);

    // ============================================================
    // Header bus landing and shadow
    // ============================================================
    logic        header_shift_q;
    logic [7:0]  header_beat_q;
    logic [36:0] header_shadow;
    logic [5:0]  shadow_vcid;
    logic [23:0] shadow_count;
    logic [6:0]  shadow_words;
    logic        shadow_load;
    logic        gated_shadow;

    // Landing registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_shift_q <= 1'b0;
            header_beat_q  <= '0;
        end else begin
            header_shift_q <= header_shift;
            header_beat_q  <= header_beat;
        end
    end

    // Five beats fill 40 bits, and the three spare bits that lead the
    // first beat fall off the top of the shadow.
    assign shadow_load = ~rst_n | header_shift_q;

    clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (shadow_load),
        .test_enable (test_enable),
        .gated_clk   (gated_shadow)
    );

    always_ff @(posedge gated_shadow or negedge rst_n) begin
        if (!rst_n) begin
            header_shadow <= '0;
        end else begin
            header_shadow <= {header_shadow[28:0], header_beat_q};
        end
    end

    assign shadow_vcid  = header_shadow[36:31];
    assign shadow_count = header_shadow[30:7];
    assign shadow_words = header_shadow[6:0];

    // No data offer while beats are still landing
    assert property (@(posedge clk) disable iff (!rst_n) !(frame_valid & ~frame_idle & header_shift_q));

    // ============================================================
    // Frame header
    // ============================================================
    typedef enum logic [2:0] {
        BUILD_WAIT,
        BUILD_MARKER,
        BUILD_HEADER,
        BUILD_DATA_FIRST,
        BUILD_DATA_SECOND,
        BUILD_CHECK
    } build_state_t;

    build_state_t state;
    logic         header_accept;
    logic [5:0]   header_vcid;
    logic [23:0]  header_count;
    logic [7:0]   header_scid;
    logic         header_replay;
    logic [23:0]  idle_count;
    logic [6:0]   data_left;
    logic         pad_pending;
    logic [15:0]  pad_length;
    logic         header_load;
    logic         idle_load;
    logic         pad_load;
    logic         gated_header;
    logic         gated_idle;
    logic         gated_pad;

    assign frame_ready   = (state == BUILD_WAIT) & ~stream_flush;
    assign header_accept = frame_valid & frame_ready;
    assign header_load   = ~rst_n | header_accept;
    assign idle_load     = ~rst_n | (header_accept & frame_idle);
    assign pad_load      = ~rst_n | (state == BUILD_MARKER);

    // Header fields
    clock_gate u_gate_header (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (test_enable),
        .gated_clk   (gated_header)
    );

    always_ff @(posedge gated_header or negedge rst_n) begin
        if (!rst_n) begin
            header_vcid   <= '0;
            header_count  <= '0;
            header_scid   <= '0;
            header_replay <= 1'b0;
        end else begin
            header_scid <= spacecraft_id;
            if (frame_idle) begin
                header_vcid   <= IDLE_VCID;
                header_count  <= idle_count;
                header_replay <= 1'b0;
            end else begin
                header_vcid   <= shadow_vcid;
                header_count  <= shadow_count;
                header_replay <= replay_flag;
            end
        end
    end

    // Idle frame count
    clock_gate u_gate_idle (
        .clk         (clk),
        .enable      (idle_load),
        .test_enable (test_enable),
        .gated_clk   (gated_idle)
    );

    always_ff @(posedge gated_idle or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= '0;
        end else begin
            idle_count <= idle_count + 24'd1;
        end
    end

    // Idle packet length field, ready before the first data slot
    clock_gate u_gate_pad (
        .clk         (clk),
        .enable      (pad_load),
        .test_enable (test_enable),
        .gated_clk   (gated_pad)
    );

    always_ff @(posedge gated_pad or negedge rst_n) begin
        if (!rst_n) begin
            pad_length <= '0;
        end else begin
            pad_length <= 16'd1009 - {6'd0, data_left, 3'd0};
        end
    end

    // ============================================================
    // Word generation
    // ============================================================
    logic        step;
    logic        source_ready;
    logic [63:0] source_word;
    logic [6:0]  data_slot;
    logic [15:0] leftover;
    logic [47:0] hold;
    logic        raw_valid;
    logic        raw_marker;
    logic        raw_check;
    logic [31:0] raw_word;
    logic        out_valid;
    logic        room_free;
    logic        word_state;
    logic        raw_load;
    logic        hold_load;
    logic        slot_load;
    logic        gated_raw;
    logic        gated_hold;
    logic        gated_slot;

    assign room_free  = |fifo_room;
    assign step       = ~out_valid | room_free;
    assign fifo_write = out_valid & room_free;

    // Data field source
    // The 6-octet header shifts the field by 16 bits, so each data word
    // goes out as {leftover, its high half} and then its middle 32 bits.
    always_comb begin
        if (data_left != 7'd0) begin
            source_word = buffer[buffer_head];
        end else if (pad_pending) begin
            source_word = {16'h07FF, 16'hC000, pad_length, 16'h0000};
        end else begin
            source_word = '0;
        end
    end

    assign source_ready = (data_left == 7'd0) | (buffer_count != 4'd0);
    assign buffer_pop   = step & (state == BUILD_DATA_FIRST) & (data_left != 7'd0) & (buffer_count != 4'd0);

    // Load conditions
    assign word_state = (state == BUILD_MARKER)
                      | (state == BUILD_HEADER)
                      | ((state == BUILD_DATA_FIRST) & source_ready)
                      | (state == BUILD_DATA_SECOND)
                      | (state == BUILD_CHECK);
    assign raw_load   = ~rst_n | (~stream_flush & step & word_state);
    assign hold_load  = ~rst_n | (~stream_flush & step & (state == BUILD_DATA_FIRST) & source_ready);
    assign slot_load  = ~rst_n | (~stream_flush & step & ((state == BUILD_HEADER) | (state == BUILD_DATA_SECOND)));

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= BUILD_WAIT;
            data_left   <= '0;
            pad_pending <= 1'b0;
            raw_valid   <= 1'b0;
            raw_marker  <= 1'b0;
            raw_check   <= 1'b0;
        end else if (stream_flush) begin
            state     <= BUILD_WAIT;
            raw_valid <= 1'b0;
        end else begin
            if (step) begin
                raw_valid  <= 1'b0;
                raw_marker <= 1'b0;
                raw_check  <= 1'b0;
            end
            if (header_accept) begin
                state       <= BUILD_MARKER;
                data_left   <= frame_idle ? 7'd0 : shadow_words;
                pad_pending <= ~frame_idle & (shadow_words != 7'd127);
            end else if (step) begin
                case (state)
                    BUILD_MARKER: begin
                        raw_valid  <= 1'b1;
                        raw_marker <= 1'b1;
                        state      <= BUILD_HEADER;
                    end
                    BUILD_HEADER: begin
                        raw_valid <= 1'b1;
                        state     <= BUILD_DATA_FIRST;
                    end
                    BUILD_DATA_FIRST: begin
                        if (source_ready) begin
                            raw_valid <= 1'b1;
                            state     <= BUILD_DATA_SECOND;
                            if (data_left != 7'd0) begin
                                data_left <= data_left - 7'd1;
                            end else begin
                                pad_pending <= 1'b0;
                            end
                        end
                    end
                    BUILD_DATA_SECOND: begin
                        raw_valid <= 1'b1;
                        if (data_slot == LAST_SLOT) begin
                            state <= BUILD_CHECK;
                        end else begin
                            state <= BUILD_DATA_FIRST;
                        end
                    end
                    BUILD_CHECK: begin
                        raw_valid <= 1'b1;
                        raw_check <= 1'b1;
                        state     <= BUILD_WAIT;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Raw word
    clock_gate u_gate_raw (
        .clk         (clk),
        .enable      (raw_load),
        .test_enable (test_enable),
        .gated_clk   (gated_raw)
    );

    always_ff @(posedge gated_raw or negedge rst_n) begin
        if (!rst_n) begin
            raw_word <= '0;
        end else begin
            case (state)
                BUILD_MARKER: begin
                    raw_word <= SYNC_MARKER;
                end
                BUILD_HEADER: begin
                    raw_word <= {2'b01, header_scid, header_vcid, header_count[23:8]};
                end
                BUILD_DATA_FIRST: begin
                    raw_word <= {leftover, source_word[63:48]};
                end
                BUILD_DATA_SECOND: begin
                    raw_word <= hold[47:16];
                end
                default: begin
                    raw_word <= {leftover, 16'h0000};
                end
            endcase
        end
    end

    // Lower 48 bits of a data word
    clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (test_enable),
        .gated_clk   (gated_hold)
    );

    always_ff @(posedge gated_hold or negedge rst_n) begin
        if (!rst_n) begin
            hold <= '0;
        end else begin
            hold <= source_word[47:0];
        end
    end

    // Leftover half and slot count
    clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (test_enable),
        .gated_clk   (gated_slot)
    );

    always_ff @(posedge gated_slot or negedge rst_n) begin
        if (!rst_n) begin
            leftover  <= '0;
            data_slot <= '0;
        end else if (state == BUILD_HEADER) begin
            leftover  <= {header_count[7:0], header_replay, 7'd0};
            data_slot <= '0;
        end else begin
            leftover  <= hold[15:0];
            data_slot <= data_slot + 7'd1;
        end
    end

    // ============================================================
    // Check sequence, randomizer and FIFO word
    // ============================================================
    logic [15:0] crc;
    logic [7:0]  random_state;
    logic [31:0] random_bits;
    logic [15:0] check_field;
    logic        word_ready;
    logic        word_load;
    logic        check_load;
    logic        gated_word;
    logic        gated_check;

    assign random_bits = random_word(random_state);
    assign check_field = crc_step16(crc, raw_word[31:16]);
    assign word_ready  = ~stream_flush & step & raw_valid;
    assign word_load   = ~rst_n | word_ready;
    assign check_load  = ~rst_n | (word_ready & ~raw_check);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (stream_flush) begin
            out_valid <= 1'b0;
        end else if (step) begin
            out_valid <= raw_valid;
        end
    end

    // FIFO word
    clock_gate u_gate_word (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (test_enable),
        .gated_clk   (gated_word)
    );

    always_ff @(posedge gated_word or negedge rst_n) begin
        if (!rst_n) begin
            fifo_data <= '0;
        end else if (raw_marker) begin
            fifo_data <= raw_word;
        end else if (raw_check) begin
            fifo_data <= {raw_word[31:16], check_field} ^ random_bits;
        end else begin
            fifo_data <= raw_word ^ random_bits;
        end
    end

    // Check sequence and randomizer state
    clock_gate u_gate_check (
        .clk         (clk),
        .enable      (check_load),
        .test_enable (test_enable),
        .gated_clk   (gated_check)
    );

    always_ff @(posedge gated_check or negedge rst_n) begin
        if (!rst_n) begin
            crc          <= CRC_PRESET;
            random_state <= RANDOM_PRESET;
        end else if (raw_marker) begin
            crc          <= CRC_PRESET;
            random_state <= RANDOM_PRESET;
        end else begin
            crc          <= crc_step32(crc, raw_word);
            random_state <= random_next(random_state);
        end
    end

endmodule
