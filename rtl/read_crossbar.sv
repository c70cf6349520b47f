// ---------------------------------------------------------------
// read_crossbar.sv : bank to lane select for the four streams
// ---------------------------------------------------------------
module read_crossbar (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,
    input  logic [3:0]      read_grant,
    input  logic [3:0][2:0] read_grant_bank,
    input  logic [7:0][63:0] bank_rdata,
    input  logic [3:0]      stream_flush,
    output logic [3:0]      lane_valid,
    // Lanes are clocked through separate gates
    /* verilator lint_off MULTIDRIVEN */
    output logic [3:0][63:0] lane_data
    /* verilator lint_on MULTIDRIVEN */
);

    logic [3:0]      flush_q;
    logic [3:0]      valid_g1;
    logic [3:0]      valid_g2;
    logic [3:0]      valid_g3;
    logic [3:0][7:0] select_g1;
    logic [3:0][7:0] select_g2;
    logic [3:0][7:0] select_g3;
    logic [3:0][63:0] lane_mux;
    logic [3:0]      lane_load;
    logic [3:0]      gated_lane;

    // ------------------------------------------------------------
    // Select delay pipeline (G+1 to G+3)
    // ------------------------------------------------------------
    // A read granted in the cycle after stream_flush rises is killed
    // by the registered copy of the flush, because its reader only
    // sees the flush one edge later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_q   <= '0;
            valid_g1  <= '0;
            valid_g2  <= '0;
            valid_g3  <= '0;
            select_g1 <= '0;
            select_g2 <= '0;
            select_g3 <= '0;
        end else begin
            flush_q  <= stream_flush;
            valid_g1 <= read_grant & ~stream_flush & ~flush_q;
            valid_g2 <= valid_g1 & ~stream_flush;
            valid_g3 <= valid_g2 & ~stream_flush;
            for (int lane = 0; lane < 4; lane++) begin
                select_g1[lane] <= 8'(1) << read_grant_bank[lane];
            end
            select_g2 <= select_g1;
            select_g3 <= select_g2;
        end
    end

    // ------------------------------------------------------------
    // Bank select
    // ------------------------------------------------------------
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_mux[lane] = '0;
            for (int bank = 0; bank < 8; bank++) begin
                lane_mux[lane] = lane_mux[lane] | (bank_rdata[bank] & {64{select_g3[lane][bank]}});
            end
        end
    end

    // ------------------------------------------------------------
    // Lane register (G+4)
    // ------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= '0;
        end else begin
            lane_valid <= valid_g3 & ~stream_flush;
        end
    end

    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_load[lane] = ~rst_n | valid_g3[lane];

        clock_gate u_gate_lane (
            .clk         (clk),
            .enable      (lane_load[lane]),
            .test_enable (test_enable),
            .gated_clk   (gated_lane[lane])
        );

        always_ff @(posedge gated_lane[lane] or negedge rst_n) begin
            if (!rst_n) begin
                lane_data[lane] <= '0;
            end else begin
                lane_data[lane] <= lane_mux[lane];
            end
        end
    end

endmodule
