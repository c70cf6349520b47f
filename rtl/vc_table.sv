// ---------------------------------------------------------------
// vc_table.sv : virtual channel state of one stream
// ---------------------------------------------------------------
module vc_table #(
    parameter int VC_COUNT = 16,
    parameter int STREAM   = 0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,

    input  logic                     bus_valid,
    input  logic                     bus_write,
    // Byte offset bits are ignored because every register is one word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]              bus_addr,
    input  logic [31:0]              bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                     bus_done,
    output logic [31:0]              bus_rdata,
    output logic                     bus_error,

    output logic [VC_COUNT-1:0]      vc_enabled,
    output logic [VC_COUNT-1:0]      vc_owned,
    output logic [VC_COUNT-1:0][5:0] vc_owner,
    output logic [3:0]               queued_blocks,

    input  logic                     reserve_valid,
    input  logic [1:0]               reserve_stream,
    input  logic [3:0]               reserve_vc,
    input  logic [5:0]               reserve_index,
    input  logic                     owner_release_valid,
    input  logic [5:0]               owner_release_index,
    input  logic                     owner_release_keep,
    input  logic [1:0]               owner_release_stream,
    input  logic [3:0]               owner_release_vc,

    input  logic                     close_valid,
    input  logic [3:0]               close_vc,
    input  logic [4:0]               close_block,
    input  logic [6:0]               close_words,

    output logic [VC_COUNT-1:0]      vc_ready,
    input  logic [3:0]               select_vc,
    input  logic                     take_valid,
    output logic [2:0]               selected_block,
    output logic [6:0]               selected_words,
    output logic [5:0]               selected_vcid,
    output logic [23:0]              selected_count
);

    localparam logic [1:0] STREAM_INDEX = 2'(STREAM);

    // ============================================================
    // Channel state
    // ============================================================
    logic [VC_COUNT-1:0]       enable;
    logic [VC_COUNT-1:0][5:0]  vcid;
    // Channels are clocked through separate gates
    /* verilator lint_off MULTIDRIVEN */
    logic [VC_COUNT-1:0][23:0] frame_count;
    /* verilator lint_on MULTIDRIVEN */
    logic [VC_COUNT-1:0][3:0]  full_count;
    logic [VC_COUNT-1:0][3:0]  reserved_count;
    logic [VC_COUNT-1:0][2:0]  head;
    logic [VC_COUNT-1:0][2:0]  tail;
    logic [7:0][2:0]           next_block;
    logic [7:0][6:0]           block_words;

    logic       reserve_here;
    logic       close_here;
    logic       close_full;
    logic       close_empty;
    logic [2:0] close_local;

    assign reserve_here = reserve_valid & (reserve_stream == STREAM_INDEX);
    assign close_here   = close_valid & (close_block[4:3] == STREAM_INDEX);
    assign close_full   = close_here & (close_words != 7'd0);
    assign close_empty  = close_here & (close_words == 7'd0);
    assign close_local  = close_block[2:0];

    logic [VC_COUNT-1:0] push;
    logic [VC_COUNT-1:0] take;
    logic [VC_COUNT-1:0] reserve;
    logic [VC_COUNT-1:0] close;

    always_comb begin
        for (int v = 0; v < VC_COUNT; v++) begin
            push[v]    = close_full & (close_vc == 4'(v));
            take[v]    = take_valid & (select_vc == 4'(v));
            reserve[v] = reserve_here & (reserve_vc == 4'(v));
            close[v]   = close_here & (close_vc == 4'(v));
        end
    end

    // ------------------------------------------------------------
    // Outputs to the controller and reader
    // ------------------------------------------------------------
    always_comb begin
        for (int v = 0; v < VC_COUNT; v++) begin
            vc_enabled[v] = enable[v];
            vc_ready[v]   = enable[v] & (full_count[v] != 4'd0);
        end
    end

    always_comb begin
        selected_block = '0;
        selected_vcid  = '0;
        selected_count = '0;
        for (int v = 0; v < VC_COUNT; v++) begin
            if (select_vc == 4'(v)) begin
                selected_block = head[v];
                selected_vcid  = vcid[v];
                selected_count = frame_count[v];
            end
        end
    end

    assign selected_words = block_words[selected_block];

    // ============================================================
    // Full block lists
    // ============================================================
    // A block closed into a channel that is being emptied by the same
    // edge becomes the new head directly.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_count  <= '0;
            head        <= '0;
            tail        <= '0;
            next_block  <= '0;
            block_words <= '0;
        end else begin
            if (close_full) begin
                block_words[close_local] <= close_words;
            end
            for (int v = 0; v < VC_COUNT; v++) begin
                full_count[v] <= full_count[v] + 4'(push[v]) - 4'(take[v]);
                if (push[v]) begin
                    tail[v] <= close_local;
                    if (full_count[v] != 4'd0) begin
                        next_block[tail[v]] <= close_local;
                    end
                end
                if (push[v] && (full_count[v] == 4'(take[v]))) begin
                    head[v] <= close_local;
                end else if (take[v]) begin
                    head[v] <= next_block[head[v]];
                end
            end
        end
    end

    // ============================================================
    // Reservations and queued blocks
    // ============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_count <= '0;
            queued_blocks  <= '0;
        end else begin
            for (int v = 0; v < VC_COUNT; v++) begin
                reserved_count[v] <= reserved_count[v] + 4'(reserve[v]) - 4'(close[v]);
            end
            queued_blocks <= queued_blocks + 4'(reserve_here)
                           - 4'(take_valid) - 4'(close_empty);
        end
    end

    // ============================================================
    // Owners
    // ============================================================
    // A reservation makes its descriptor the owner and wins over a
    // release in the same cycle.
    logic [VC_COUNT-1:0] release_owner;

    always_comb begin
        for (int v = 0; v < VC_COUNT; v++) begin
            release_owner[v] = owner_release_valid & vc_owned[v]
                             & (vc_owner[v] == owner_release_index)
                             & ~(owner_release_keep & (owner_release_stream == STREAM_INDEX)
                                 & (owner_release_vc == 4'(v)));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vc_owned <= '0;
            vc_owner <= '0;
        end else begin
            for (int v = 0; v < VC_COUNT; v++) begin
                if (reserve[v]) begin
                    vc_owned[v] <= 1'b1;
                    vc_owner[v] <= reserve_index;
                end else if (release_owner[v]) begin
                    vc_owned[v] <= 1'b0;
                end
            end
        end
    end

    // ============================================================
    // Frame counts
    // ============================================================
    // The count of a taken channel is added one cycle later, from a
    // registered copy, in two 12-bit halves whose carry is registered
    // with it. A single 24-bit carry chain does not fit the period.
    logic        count_step;
    logic [3:0]  count_vc;
    logic [23:0] count_value;
    logic        count_carry;
    logic [23:0] count_next;

    logic [VC_COUNT-1:0] count_load;
    logic [VC_COUNT-1:0] gated_count;

    assign count_next = {count_value[23:12] + {11'd0, count_carry}, count_value[11:0] + 12'd1};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_step  <= 1'b0;
            count_vc    <= '0;
            count_value <= '0;
            count_carry <= 1'b0;
        end else begin
            count_step  <= take_valid;
            count_vc    <= select_vc;
            count_value <= selected_count;
            count_carry <= &selected_count[11:0];
        end
    end

    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
        assign count_load[v] = ~rst_n | (count_step & (count_vc == 4'(v)));

        clock_gate u_gate_count (
            .clk         (clk),
            .enable      (count_load[v]),
            .test_enable (test_enable),
            .gated_clk   (gated_count[v])
        );

        always_ff @(posedge gated_count[v] or negedge rst_n) begin
            if (!rst_n) begin
                frame_count[v] <= '0;
            end else begin
                frame_count[v] <= count_next;
            end
        end
    end

    // ============================================================
    // Registers (0x0400 + 0x100 * stream + 0x10 * channel)
    // ============================================================
    logic        command_valid;
    logic        command_write;
    logic [15:2] command_addr;
    logic        command_enable;
    logic [5:0]  command_vcid;
    logic        register_hit;
    logic [3:0]  register_vc;
    logic [1:0]  register_offset;
    logic        vcid_refused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid  <= 1'b0;
            command_write  <= 1'b0;
            command_addr   <= '0;
            command_enable <= 1'b0;
            command_vcid   <= '0;
        end else begin
            command_valid  <= bus_valid;
            command_write  <= bus_write;
            command_addr   <= bus_addr[15:2];
            command_enable <= bus_wdata[0];
            command_vcid   <= bus_wdata[13:8];
        end
    end

    assign register_vc     = command_addr[7:4];
    assign register_offset = command_addr[3:2];
    assign register_hit    = command_valid
                           & (command_addr[15:10] == 6'b000001)
                           & (command_addr[9:8] == STREAM_INDEX)
                           & ({1'b0, register_vc} < 5'(VC_COUNT))
                           & (register_offset != 2'b11);
    assign vcid_refused    = command_write & (register_offset == 2'b00) & (command_vcid == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= '0;
            vcid   <= '0;
        end else begin
            for (int v = 0; v < VC_COUNT; v++) begin
                if (register_hit && command_write && register_offset == 2'b00
                    && !vcid_refused && register_vc == 4'(v)) begin
                    enable[v] <= command_enable;
                    vcid[v]   <= command_vcid;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_done  <= 1'b0;
            bus_rdata <= '0;
            bus_error <= 1'b0;
        end else begin
            bus_done  <= register_hit;
            bus_error <= register_hit & vcid_refused;
            bus_rdata <= '0;
            for (int v = 0; v < VC_COUNT; v++) begin
                if (register_hit && !command_write && register_vc == 4'(v)) begin
                    case (register_offset)
                        2'b00:   bus_rdata <= {18'd0, vcid[v], 7'd0, enable[v]};
                        2'b01:   bus_rdata <= {8'd0, frame_count[v]};
                        default: bus_rdata <= {9'd0, vc_owned[v] ? vc_owner[v] : 6'd0, vc_owned[v],
                                               4'd0, reserved_count[v],
                                               4'd0, full_count[v]};
                    endcase
                end
            end
        end
    end

endmodule
