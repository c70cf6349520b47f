// ---------------------------------------------------------------
// glitch_free_mux.sv : carrier clock select and rate switch
// ---------------------------------------------------------------
module glitch_free_mux (
    input  logic clk_hr,
    input  logic rst_hr_n,
    input  logic clk_lr,
    input  logic rst_lr_n,
    input  logic test_enable,
    output logic clk_out,

    input  logic clk_carrier,
    input  logic rst_carrier_n,
    input  logic rate_request,
    output logic word_advance,
    output logic mod_strobe,
    output logic mod_rate
);

    // ============================================================
    // Clock select
    // ============================================================
    logic select_high;
    logic select_low;
    logic enable_hr;
    logic enable_lr;
    logic select_in_hr;
    logic select_in_lr;
    logic lr_on_in_hr;
    logic hr_on_in_lr;
    logic gated_hr;
    logic gated_lr;

    // High-rate side
    synchronizer u_select_to_hr (
        .clk   (clk_hr),
        .rst_n (rst_hr_n),
        .d     (select_high),
        .q     (select_in_hr)
    );

    synchronizer u_lr_enable_to_hr (
        .clk   (clk_hr),
        .rst_n (rst_hr_n),
        .d     (enable_lr),
        .q     (lr_on_in_hr)
    );

    // The enables change on the falling edge, while the gate's latch is
    // open, so each gate acts on the next rising edge. clk_hr passes
    // during reset, so that the carrier logic, whose reset is released by
    // the carrier clock, gets edges to take its reset values.
    always_ff @(negedge clk_hr or negedge rst_hr_n) begin
        if (!rst_hr_n) begin
            enable_hr <= 1'b1;
        end else begin
            enable_hr <= select_in_hr & ~lr_on_in_hr;
        end
    end

    clock_gate u_gate_hr (
        .clk         (clk_hr),
        .enable      (enable_hr),
        .test_enable (test_enable),
        .gated_clk   (gated_hr)
    );

    // Low-rate side
    // The low side is fed its own select flop, so that both sides'
    // synchronizers reset to "not selected" and neither side can turn
    // on before it has seen the select.
    synchronizer u_select_to_lr (
        .clk   (clk_lr),
        .rst_n (rst_lr_n),
        .d     (select_low),
        .q     (select_in_lr)
    );

    synchronizer u_hr_enable_to_lr (
        .clk   (clk_lr),
        .rst_n (rst_lr_n),
        .d     (enable_hr),
        .q     (hr_on_in_lr)
    );

    always_ff @(negedge clk_lr or negedge rst_lr_n) begin
        if (!rst_lr_n) begin
            enable_lr <= 1'b0;
        end else begin
            enable_lr <= select_in_lr & ~hr_on_in_lr;
        end
    end

    clock_gate u_gate_lr (
        .clk         (clk_lr),
        .enable      (enable_lr),
        .test_enable (test_enable),
        .gated_clk   (gated_lr)
    );

    // Join
    sg13g2_or2_2 u_or (
        .A (gated_hr),
        .B (gated_lr),
        .X (clk_out)
    );

    // ============================================================
    // Rate switch sequencer (carrier clock)
    // ============================================================
    typedef enum logic [2:0] {
        SWITCH_START,
        SWITCH_IDLE,
        SWITCH_HOLD,
        SWITCH_RATE,
        SWITCH_HANDOVER,
        SWITCH_SETTLE
    } switch_state_t;

    switch_state_t state;
    logic [2:0]    cycle_count;
    logic          request_high;
    logic          request_live;
    logic          hr_on_in_carrier;
    logic          lr_on_in_carrier;
    logic          new_clock_on;

    // The constant bit marks the first cycle in which request_high
    // holds a sampled value rather than the synchronizer's reset value.
    synchronizer #(
        .WIDTH (2)
    ) u_request_to_carrier (
        .clk   (clk_carrier),
        .rst_n (rst_carrier_n),
        .d     ({1'b1, rate_request}),
        .q     ({request_live, request_high})
    );

    synchronizer #(
        .WIDTH (2)
    ) u_enable_to_carrier (
        .clk   (clk_carrier),
        .rst_n (rst_carrier_n),
        .d     ({enable_hr, enable_lr}),
        .q     ({hr_on_in_carrier, lr_on_in_carrier})
    );

    assign new_clock_on = select_high ? hr_on_in_carrier : lr_on_in_carrier;

    // The carrier always starts on clk_hr after reset, because no
    // carrier edge exists to load the request before a clock runs. It
    // sends no word until the request is loaded, and a low-rate request
    // then runs an ordinary switch first, so the first word goes out at
    // the requested rate.
    always_ff @(posedge clk_carrier or negedge rst_carrier_n) begin
        if (!rst_carrier_n) begin
            state        <= SWITCH_START;
            cycle_count  <= '0;
            select_high  <= 1'b1;
            select_low   <= 1'b0;
            mod_rate     <= 1'b1;
            word_advance <= 1'b0;
        end else begin
            case (state)
                SWITCH_START: begin
                    if (request_live & ~request_high) begin
                        state       <= SWITCH_HOLD;
                        cycle_count <= 3'd1;
                    end else if (request_live) begin
                        state        <= SWITCH_IDLE;
                        word_advance <= 1'b1;
                    end
                end
                SWITCH_IDLE: begin
                    if (request_live & (request_high != select_high)) begin
                        state        <= SWITCH_HOLD;
                        cycle_count  <= 3'd1;
                        word_advance <= 1'b0;
                    end
                end
                SWITCH_HOLD: begin
                    if (cycle_count == 3'd0) begin
                        state       <= SWITCH_RATE;
                        cycle_count <= 3'd5;
                        mod_rate    <= ~select_high;
                    end else begin
                        cycle_count <= cycle_count - 3'd1;
                    end
                end
                SWITCH_RATE: begin
                    if (cycle_count == 3'd0) begin
                        state       <= SWITCH_HANDOVER;
                        select_high <= ~select_high;
                        select_low  <= select_high;
                    end else begin
                        cycle_count <= cycle_count - 3'd1;
                    end
                end
                SWITCH_HANDOVER: begin
                    if (new_clock_on) begin
                        state       <= SWITCH_SETTLE;
                        cycle_count <= 3'd7;
                    end
                end
                default: begin
                    if (cycle_count == 3'd0) begin
                        state        <= SWITCH_IDLE;
                        word_advance <= 1'b1;
                    end else begin
                        cycle_count <= cycle_count - 3'd1;
                    end
                end
            endcase
        end
    end

    // Word strobe
    always_ff @(posedge clk_carrier or negedge rst_carrier_n) begin
        if (!rst_carrier_n) begin
            mod_strobe <= 1'b0;
        end else if (word_advance) begin
            mod_strobe <= ~mod_strobe;
        end
    end


endmodule
