// ---------------------------------------------------------------
// pulse_monitor.sv : pulse widths on a carrier clock net
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module pulse_monitor
    import switch_pkg::*;
#(
    parameter string CARRIER = "a"
) (
    input wire  clock,
    input logic clk_hr,
    input logic clk_lr,
    input logic armed
);

    logic    previous;
    realtime last_edge;
    bit      edge_seen;
    real     narrowest_high;
    real     narrowest_low;
    real     longest_low;
    realtime last_hr_rise;
    realtime last_lr_rise;
    real     source_delay;

    initial begin
        previous       = 1'bx;
        edge_seen      = 1'b0;
        narrowest_high = 1.0e9;
        narrowest_low  = 1.0e9;
        longest_low    = 0.0;
        last_hr_rise   = -1.0e9;
        last_lr_rise   = -1.0e9;
        source_delay   = 0.0;
    end

    always @(posedge clk_hr) begin
        last_hr_rise = $realtime;
    end

    always @(posedge clk_lr) begin
        last_lr_rise = $realtime;
    end

    // Each rising edge is timed from the latest rising edge of either
    // source. The largest such time is a lower bound of the insertion
    // delay from the ports, and stays 0 when no delays are annotated.
    function automatic void record_source_delay();
        realtime latest;
        latest       = (last_hr_rise > last_lr_rise) ? last_hr_rise : last_lr_rise;
        source_delay = ($realtime - latest > source_delay) ? $realtime - latest : source_delay;
    endfunction

    // A zero-delay glitch shows as two changes in one time step, and
    // is caught here as a pulse of width 0.
    always @(clock) begin
        real width;
        width = $realtime - last_edge;

        if ($isunknown(clock)) begin
            if (armed) begin
                fail(CHECK_UNKNOWN, $sformatf("carrier %s clock is %b", CARRIER, clock));
            end
            edge_seen = 1'b0;
        end else if (clock !== previous) begin
            if (armed && edge_seen && !$isunknown(previous)) begin
                if (clock === 1'b1) begin
                    narrowest_low = (width < narrowest_low) ? width : narrowest_low;
                    longest_low   = (width > longest_low) ? width : longest_low;
                    record_source_delay();
                end else begin
                    narrowest_high = (width < narrowest_high) ? width : narrowest_high;
                end
                if (width < PULSE_MIN) begin
                    fail(CHECK_PULSE, $sformatf("carrier %s clock: %s pulse of %0.3f ns", CARRIER,
                                                (clock === 1'b1) ? "low" : "high", width));
                end
            end
            edge_seen = !$isunknown(previous) || edge_seen;
            last_edge = $realtime;
        end
        previous = clock;
    end

endmodule
