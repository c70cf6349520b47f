// ---------------------------------------------------------------
// bank_scheduler.sv : one write and four reads per cycle
// ---------------------------------------------------------------
module bank_scheduler (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic             write_valid,
    input  logic [11:0]      write_address,
    input  logic [63:0]      write_data,

    input  logic [3:0]       read_valid,
    input  logic [3:0][11:0] read_address,
    output logic [3:0]       read_grant,
    output logic [3:0][2:0]  read_grant_bank,

    output logic [7:0]       bank_enable,
    output logic [7:0]       bank_write,
    output logic [7:0][8:0]  bank_row,
    output logic [63:0]      bank_wdata
);

    // above[t][s] is 1 when reader t has priority over reader s
    logic [3:0][3:0] above;
    logic [3:0][3:0] above_next;
    logic [7:0]      write_select;
    logic [3:0][7:0] read_select;
    logic [3:0]      beaten;
    logic [3:0]      grant;
    logic [7:0]      enable_next;
    logic [7:0][8:0] row_next;
    logic            priority_load;
    logic            gated_priority;

    // ------------------------------------------------------------
    // Bank decode
    // ------------------------------------------------------------
    always_comb begin
        write_select = write_valid ? (8'(1) << write_address[2:0]) : 8'd0;
        for (int s = 0; s < 4; s++) begin
            read_select[s] = read_valid[s] ? (8'(1) << read_address[s][2:0]) : 8'd0;
        end
    end

    // ------------------------------------------------------------
    // Conflict decision
    // ------------------------------------------------------------
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            beaten[s] = 1'b0;
            for (int t = 0; t < 4; t++) begin
                if (t != s) begin
                    beaten[s] = beaten[s] | (above[t][s] & (|(read_select[t] & read_select[s])));
                end
            end
            grant[s] = (|read_select[s]) & ~beaten[s] & ~(|(read_select[s] & write_select));
        end
    end

    // ------------------------------------------------------------
    // Bank commands
    // ------------------------------------------------------------
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            enable_next[b] = write_select[b];
            row_next[b]    = write_select[b] ? {write_address[11:7], write_address[6:3]} : 9'd0;
            for (int s = 0; s < 4; s++) begin
                if (grant[s] && read_select[s][b]) begin
                    enable_next[b] = 1'b1;
                    row_next[b]    = row_next[b] | {read_address[s][11:7], read_address[s][6:3]};
                end
            end
        end
    end

    // ------------------------------------------------------------
    // Least recently granted order
    // ------------------------------------------------------------
    // A granted reader drops below every reader that was not granted,
    // and the order among readers granted together is kept.
    always_comb begin
        above_next = above;
        for (int s = 0; s < 4; s++) begin
            for (int t = 0; t < 4; t++) begin
                if (t != s && grant[s] && !grant[t]) begin
                    above_next[t][s] = 1'b1;
                    above_next[s][t] = 1'b0;
                end
            end
        end
    end

    // The order changes only when some readers are granted and others
    // are not. The gate also opens while rst_n is low, because in
    // simulation a flop whose reset is already low at power-up takes its
    // reset value only on a clock edge.
    assign priority_load = ~rst_n | ((grant != 4'b0000) & (grant != 4'b1111));

    clock_gate u_gate_priority (
        .clk         (clk),
        .enable      (priority_load),
        .test_enable (test_enable),
        .gated_clk   (gated_priority)
    );

    always_ff @(posedge gated_priority or negedge rst_n) begin
        if (!rst_n) begin
            above <= {4'b0000, 4'b1000, 4'b1100, 4'b1110};
        end else begin
            above <= above_next;
        end
    end

    // ------------------------------------------------------------
    // Grant register (G)
    // ------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_grant      <= '0;
            read_grant_bank <= '0;
            bank_enable     <= '0;
            bank_write      <= '0;
            bank_row        <= '0;
            bank_wdata      <= '0;
        end else begin
            read_grant  <= grant;
            bank_enable <= enable_next;
            bank_write  <= write_select;
            bank_row    <= row_next;
            bank_wdata  <= write_data;
            for (int s = 0; s < 4; s++) begin
                read_grant_bank[s] <= read_address[s][2:0];
            end
        end
    end

endmodule
