// ---------------------------------------------------------------
// config_bridge.sv : register transfers between clk_cfg and clk_mem
// ---------------------------------------------------------------
module config_bridge #(
    parameter int VC_COUNT = 16
) (
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        request,
    input  logic        request_write,
    input  logic [15:0] request_addr,
    input  logic [31:0] request_wdata,
    output logic        response,
    output logic [31:0] response_rdata,
    output logic        response_error,
    output logic [3:0]  irq_events,

    input  logic        clk_mem,
    input  logic        rst_mem_n,
    input  logic        test_enable,
    output logic        bus_valid,
    output logic        bus_write,
    output logic [15:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata,
    input  logic        bus_error,

    output logic        playback_enable,
    output logic        replay_flag,
    output logic [7:0]  spacecraft_id,
    output logic        rate_request_a,
    output logic        rate_request_b,

    input  logic        file_done,
    input  logic        beat_dropped,
    input  logic        drain_active,
    input  logic        drain_done,
    input  logic        carrier_a_running,
    input  logic        carrier_a_rate,
    input  logic        carrier_a_advance,
    input  logic        carrier_b_running,
    input  logic        carrier_b_rate,
    input  logic        carrier_b_advance,
    input  logic [3:0]  underrun_toggle
);

    // ============================================================
    // clk_cfg half
    // ============================================================
    // Flops read by clk_mem have synchronous resets, so a reset of
    // clk_cfg changes them only on an edge that clk_mem timing covers.
    logic        cfg_running;
    logic        request_toggle;
    logic        request_write_q;
    logic [15:0] request_addr_q;
    logic [31:0] request_wdata_q;

    logic        mem_running;
    logic        response_toggle;
    logic [31:0] response_rdata_q;
    logic        response_error_q;
    logic [3:0]  event_hold;

    logic        mem_running_cfg;
    logic        response_toggle_cfg;
    logic [31:0] response_rdata_cfg;
    logic        response_error_cfg;
    logic        response_taken;
    logic        waiting;
    logic        refused;
    logic        arrived;

    // ------------------------------------------------------------
    // Request launch
    // ------------------------------------------------------------
    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            cfg_running     <= 1'b0;
            request_toggle  <= 1'b0;
            request_write_q <= 1'b0;
            request_addr_q  <= '0;
            request_wdata_q <= '0;
        end else begin
            cfg_running <= 1'b1;
            if (!mem_running_cfg) begin
                request_toggle <= 1'b0;
            end else if (request) begin
                request_toggle <= ~request_toggle;
            end
            if (request) begin
                request_write_q <= request_write;
                request_addr_q  <= request_addr;
                request_wdata_q <= request_wdata;
            end
        end
    end

    // ------------------------------------------------------------
    // Response capture
    // ------------------------------------------------------------
    always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            mem_running_cfg     <= 1'b0;
            response_toggle_cfg <= 1'b0;
            response_rdata_cfg  <= '0;
            response_error_cfg  <= 1'b0;
            irq_events          <= '0;
        end else begin
            mem_running_cfg     <= mem_running;
            response_toggle_cfg <= response_toggle;
            response_rdata_cfg  <= response_rdata_q;
            response_error_cfg  <= response_error_q;
            irq_events          <= event_hold;
        end
    end

    assign arrived = response_toggle_cfg != response_taken;

    // A request made while clk_mem is in reset, or still open when
    // clk_mem enters reset, is answered with an error.
    assign response       = refused | (waiting & (~mem_running_cfg | arrived));
    assign response_error = refused | ~mem_running_cfg | response_error_cfg;
    assign response_rdata = response_rdata_cfg;

    always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            waiting        <= 1'b0;
            refused        <= 1'b0;
            response_taken <= 1'b0;
        end else begin
            refused <= request & ~mem_running_cfg;
            if (request && mem_running_cfg) begin
                waiting <= 1'b1;
            end else if (response) begin
                waiting <= 1'b0;
            end
            if (!mem_running_cfg) begin
                response_taken <= 1'b0;
            end else if (waiting && arrived) begin
                response_taken <= response_toggle_cfg;
            end
        end
    end

    // ============================================================
    // clk_mem half
    // ============================================================
    typedef enum logic [1:0] {
        MEM_IDLE,
        MEM_DECODE,
        MEM_WAIT
    } mem_state_t;

    mem_state_t state;
    logic       cfg_running_mem;
    logic       request_toggle_mem;
    logic       request_taken;
    logic       request_pending;
    logic       discard;
    logic       command_load;
    logic       gated_command;

    // ------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------
    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            cfg_running_mem    <= 1'b0;
            request_toggle_mem <= 1'b0;
        end else begin
            cfg_running_mem    <= cfg_running;
            request_toggle_mem <= request_toggle;
        end
    end

    assign request_pending = cfg_running_mem & (request_toggle_mem != request_taken);

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            request_taken <= 1'b0;
        end else begin
            if (!cfg_running_mem) begin
                request_taken <= 1'b0;
            end else if (state == MEM_IDLE && request_pending) begin
                request_taken <= request_toggle_mem;
            end
        end
    end

    // Internal bus command
    // The gates also open while rst_mem_n is low. In simulation a flop
    // whose reset is already low at power-up takes its reset value only
    // on a clock edge.
    assign command_load = ~rst_mem_n | ((state == MEM_IDLE) & request_pending);

    clock_gate u_gate_command (
        .clk         (clk_mem),
        .enable      (command_load),
        .test_enable (test_enable),
        .gated_clk   (gated_command)
    );

    always_ff @(posedge gated_command or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            bus_write <= 1'b0;
            bus_addr  <= '0;
            bus_wdata <= '0;
        end else begin
            bus_write <= request_write_q;
            bus_addr  <= request_addr_q;
            bus_wdata <= request_wdata_q;
        end
    end

    // ------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------
    logic own_register;
    logic unit_register;
    logic vc_register;
    logic descriptor_register;

    assign own_register        = (bus_addr[15:4] == 12'h010) | (bus_addr == 16'h0120);
    assign vc_register         = (bus_addr[15:10] == 6'b000001)
                               & ({1'b0, bus_addr[7:4]} < 5'(VC_COUNT))
                               & (bus_addr[3:2] != 2'b11);
    assign descriptor_register = (bus_addr[15:9] == 7'b0001000);
    assign unit_register       = (bus_addr[15:4] == 12'h011) | vc_register | descriptor_register;

    // ------------------------------------------------------------
    // Transfer sequence
    // ------------------------------------------------------------
    // A transfer already on the internal bus when clk_cfg resets runs
    // to its end, and its answer is dropped, so a late bus_done never
    // answers a newer request.
    logic decode_step;
    logic wait_step;

    assign decode_step = (state == MEM_DECODE) & cfg_running_mem;
    assign wait_step   = (state == MEM_WAIT) & bus_done;

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            state     <= MEM_IDLE;
            bus_valid <= 1'b0;
            discard   <= 1'b0;
        end else begin
            bus_valid <= decode_step & unit_register;
            case (state)
                MEM_IDLE: begin
                    if (request_pending) begin
                        state <= MEM_DECODE;
                    end
                end
                MEM_DECODE: begin
                    if (decode_step && unit_register) begin
                        state <= MEM_WAIT;
                    end else begin
                        state <= MEM_IDLE;
                    end
                end
                default: begin
                    if (bus_done) begin
                        state <= MEM_IDLE;
                    end
                end
            endcase
            if (wait_step) begin
                discard <= 1'b0;
            end else if (state == MEM_WAIT && !cfg_running_mem) begin
                discard <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------
    // Carrier status
    // ------------------------------------------------------------
    logic [1:0] carrier_running_mem;
    logic [1:0] carrier_rate_mem;
    logic [1:0] carrier_advance_mem;

    synchronizer #(
        .WIDTH (3)
    ) u_sync_carrier_a (
        .clk   (clk_mem),
        .rst_n (rst_mem_n),
        .d     ({carrier_a_running, carrier_a_advance, carrier_a_rate}),
        .q     ({carrier_running_mem[0], carrier_advance_mem[0], carrier_rate_mem[0]})
    );

    synchronizer #(
        .WIDTH (3)
    ) u_sync_carrier_b (
        .clk   (clk_mem),
        .rst_n (rst_mem_n),
        .d     ({carrier_b_running, carrier_b_advance, carrier_b_rate}),
        .q     ({carrier_running_mem[1], carrier_advance_mem[1], carrier_rate_mem[1]})
    );

    // ------------------------------------------------------------
    // Underrun events
    // ------------------------------------------------------------
    logic [3:0] underrun_seen;
    logic [3:0] underrun_new;

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            underrun_seen <= '0;
        end else begin
            underrun_seen <= underrun_toggle;
        end
    end

    assign underrun_new = underrun_toggle ^ underrun_seen;

    // ------------------------------------------------------------
    // Own registers
    // ------------------------------------------------------------
    logic       register_write;
    logic [1:0] rate_select;
    logic [3:0] underrun_sticky;
    logic [3:0] underrun_clear;
    logic       scid_load;
    logic       gated_scid;

    assign register_write = decode_step & own_register & bus_write;
    assign rate_request_a = rate_select[0];
    assign rate_request_b = rate_select[1];

    assign scid_load = ~rst_mem_n | (register_write & (bus_addr[7:2] == 6'h01));

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            playback_enable <= 1'b0;
            replay_flag     <= 1'b1;
            rate_select     <= 2'b11;
        end else if (register_write) begin
            case (bus_addr[7:2])
                6'h00: begin
                    playback_enable <= bus_wdata[0];
                    replay_flag     <= bus_wdata[1];
                end
                6'h02: rate_select <= bus_wdata[1:0];
                default: ;
            endcase
        end
    end

    // SPACECRAFT_ID
    clock_gate u_gate_scid (
        .clk         (clk_mem),
        .enable      (scid_load),
        .test_enable (test_enable),
        .gated_clk   (gated_scid)
    );

    always_ff @(posedge gated_scid or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            spacecraft_id <= '0;
        end else begin
            spacecraft_id <= bus_wdata[7:0];
        end
    end

    assign underrun_clear = (register_write && bus_addr[7:2] == 6'h08) ? bus_wdata[11:8] : 4'd0;

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            underrun_sticky <= '0;
        end else begin
            underrun_sticky <= (underrun_sticky & ~underrun_clear) | underrun_new;
        end
    end

    // A carrier counts as busy from the RATE_SELECT write on, before
    // its own sequencer has seen the request, and while it is in reset.
    // The word advance flop is synchronized rather than its inverse, so
    // no gate stands in front of the first stage.
    logic [1:0] switch_busy;

    assign switch_busy = ~carrier_advance_mem | ~carrier_running_mem | (rate_select ^ carrier_rate_mem);

    logic [31:0] own_rdata;

    always_comb begin
        case (bus_addr[7:2])
            6'h00:   own_rdata = {30'd0, replay_flag, playback_enable};
            6'h01:   own_rdata = {24'd0, spacecraft_id};
            6'h02:   own_rdata = {30'd0, rate_select};
            6'h03:   own_rdata = {28'd0, switch_busy, carrier_rate_mem};
            default: own_rdata = {20'd0, underrun_sticky, 7'd0, drain_active};
        endcase
    end

    // ------------------------------------------------------------
    // Response launch
    // ------------------------------------------------------------
    logic        answer;
    logic [31:0] answer_rdata;
    logic        answer_error;
    logic        response_load;
    logic        gated_response;

    always_comb begin
        answer       = 1'b0;
        answer_rdata = '0;
        answer_error = 1'b0;
        if (decode_step && !unit_register) begin
            answer       = 1'b1;
            answer_rdata = own_register ? own_rdata : 32'd0;
            answer_error = ~own_register;
        end else if (wait_step && !discard && cfg_running_mem) begin
            answer       = 1'b1;
            answer_rdata = bus_rdata;
            answer_error = bus_error;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            mem_running     <= 1'b0;
            response_toggle <= 1'b0;
        end else begin
            mem_running <= 1'b1;
            if (!cfg_running_mem) begin
                response_toggle <= 1'b0;
            end else if (answer) begin
                response_toggle <= ~response_toggle;
            end
        end
    end

    // Answer word
    // The gate is open during reset, so that the synchronous reset of
    // these launching flops still acts on a clk_mem edge.
    assign response_load = ~rst_mem_n | answer;

    clock_gate u_gate_response (
        .clk         (clk_mem),
        .enable      (response_load),
        .test_enable (test_enable),
        .gated_clk   (gated_response)
    );

    always_ff @(posedge gated_response) begin
        if (!rst_mem_n) begin
            response_rdata_q <= '0;
            response_error_q <= 1'b0;
        end else begin
            response_rdata_q <= answer_rdata;
            response_error_q <= answer_error;
        end
    end

    // ------------------------------------------------------------
    // Interrupt events
    // ------------------------------------------------------------
    // Each event pulse is held for two clk_mem cycles so that exactly
    // one clk_cfg edge sees it, or two for back-to-back pulses.
    logic [3:0] event_pulse;
    logic [3:0] event_delay;

    assign event_pulse = {drain_done, |underrun_new, beat_dropped, file_done};

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            event_delay <= '0;
        end else begin
            event_delay <= event_pulse;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            event_hold <= '0;
        end else begin
            event_hold <= event_pulse | event_delay;
        end
    end

    // ------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------
    assert property (@(posedge clk_cfg) disable iff (!rst_cfg_n) !request || (!waiting && !refused));
    assert property (@(posedge clk_mem) disable iff (!rst_mem_n) !bus_done || state == MEM_WAIT);
    assert property (@(posedge clk_mem) disable iff (!rst_mem_n) !bus_valid || state == MEM_WAIT);

endmodule
