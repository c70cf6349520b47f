// ---------------------------------------------------------------
// descriptor_store.sv : descriptor SRAM shared by bus and controller
// ---------------------------------------------------------------
module descriptor_store #(
    parameter int VC_COUNT = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        bus_valid,
    input  logic        bus_write,
    // Byte offset bits are ignored because every register is one word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] bus_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] bus_wdata,
    output logic        bus_done,
    output logic [31:0] bus_rdata,
    output logic        bus_error,

    input  logic        desc_request,
    input  logic        desc_write,
    input  logic        desc_hold,
    input  logic [5:0]  desc_index,
    input  logic [63:0] desc_wdata,
    output logic        desc_accept,
    output logic        desc_rvalid,
    output logic [63:0] desc_rdata,
    output logic        desc_write_dropped,

    output logic        owner_release_valid,
    output logic [5:0]  owner_release_index,
    output logic        owner_release_keep,
    output logic [1:0]  owner_release_stream,
    output logic [3:0]  owner_release_vc
);

    // ============================================================
    // Bus command register
    // ============================================================
    logic        bus_hit;
    logic        vc_refused;
    logic        bus_refused_q;
    logic        bus_read_q;
    logic        bus_commit_q;
    logic        bus_stage_q;
    logic        bus_upper_q;
    logic [5:0]  bus_index_q;
    logic [31:0] bus_wdata_q;
    logic [31:0] staged_address;
    logic        bus_access;
    logic        command_load;
    logic        stage_load;
    logic        gated_command;
    logic        gated_stage;

    assign bus_hit    = bus_valid & (bus_addr[15:9] == 7'b0001000);
    assign vc_refused = bus_write & bus_addr[2] & ({1'b0, bus_wdata[28:25]} >= 5'(VC_COUNT));
    assign bus_access = bus_read_q | bus_commit_q;

    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    assign command_load = ~rst_n | bus_hit;
    assign stage_load   = ~rst_n | bus_stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_refused_q <= 1'b0;
            bus_read_q    <= 1'b0;
            bus_commit_q  <= 1'b0;
            bus_stage_q   <= 1'b0;
        end else begin
            bus_refused_q <= bus_hit & vc_refused;
            bus_read_q    <= bus_hit & ~bus_write;
            bus_commit_q  <= bus_hit & bus_write & bus_addr[2] & ~vc_refused;
            bus_stage_q   <= bus_hit & bus_write & ~bus_addr[2];
        end
    end

    // Command fields
    clock_gate u_gate_command (
        .clk         (clk),
        .enable      (command_load),
        .test_enable (test_enable),
        .gated_clk   (gated_command)
    );

    always_ff @(posedge gated_command or negedge rst_n) begin
        if (!rst_n) begin
            bus_upper_q <= 1'b0;
            bus_index_q <= '0;
            bus_wdata_q <= '0;
        end else begin
            bus_upper_q <= bus_addr[2];
            bus_index_q <= bus_addr[8:3];
            bus_wdata_q <= bus_wdata;
        end
    end

    // Staging register
    clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (test_enable),
        .gated_clk   (gated_stage)
    );

    always_ff @(posedge gated_stage or negedge rst_n) begin
        if (!rst_n) begin
            staged_address <= '0;
        end else begin
            staged_address <= bus_wdata_q;
        end
    end

    // ============================================================
    // Port arbitration
    // ============================================================
    // The bus owns the port in the cycle after its command, and the
    // controller waits. A bus commit to the descriptor that the
    // controller holds for update drops the write-back that follows.
    logic        held;
    logic        held_broken;
    logic [5:0]  held_index;
    logic        controller_access;
    logic        drop;
    logic        sram_enable;
    logic        sram_write;
    logic [5:0]  sram_address;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;

    assign desc_accept       = desc_request & ~bus_access;
    assign controller_access = desc_accept;
    assign drop              = controller_access & desc_write & held & held_broken
                             & (desc_index == held_index);
    assign desc_write_dropped = drop;

    assign sram_enable  = bus_access | (controller_access & ~drop);
    assign sram_write   = bus_access ? bus_commit_q : desc_write;
    assign sram_address = bus_access ? bus_index_q : desc_index;
    assign sram_wdata   = bus_access ? {bus_wdata_q, staged_address} : desc_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held        <= 1'b0;
            held_broken <= 1'b0;
            held_index  <= '0;
        end else begin
            if (controller_access && desc_write) begin
                held <= 1'b0;
            end else if (controller_access && desc_hold) begin
                held        <= 1'b1;
                held_broken <= 1'b0;
                held_index  <= desc_index;
            end else if (bus_commit_q && bus_index_q == held_index) begin
                held_broken <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------
    // Owner release
    // ------------------------------------------------------------
    // A dropped write-back offers the bus word that broke the hold once
    // more, because the controller may have set the owner after that
    // word was first offered.
    logic        broken_keep;
    logic [1:0]  broken_stream;
    logic [3:0]  broken_vc;
    logic        stored_keep;

    assign stored_keep = sram_wdata[63] & (sram_wdata[50:32] != 19'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broken_keep   <= 1'b0;
            broken_stream <= '0;
            broken_vc     <= '0;
        end else if (bus_commit_q && bus_index_q == held_index) begin
            broken_keep   <= stored_keep;
            broken_stream <= sram_wdata[62:61];
            broken_vc     <= sram_wdata[60:57];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_release_valid  <= 1'b0;
            owner_release_index  <= '0;
            owner_release_keep   <= 1'b0;
            owner_release_stream <= '0;
            owner_release_vc     <= '0;
        end else begin
            owner_release_valid <= (sram_enable & sram_write) | drop;
            owner_release_index <= sram_address;
            if (drop) begin
                owner_release_keep   <= broken_keep;
                owner_release_stream <= broken_stream;
                owner_release_vc     <= broken_vc;
            end else begin
                owner_release_keep   <= stored_keep;
                owner_release_stream <= sram_wdata[62:61];
                owner_release_vc     <= sram_wdata[60:57];
            end
        end
    end

    // ============================================================
    // Macro input registers
    // ============================================================
    // Every macro input comes from a register without an asynchronous
    // clear, so that a reset never changes one between clock edges. The
    // reset clears the logic in front of them at different times, so an
    // access taken at the edge after the reset falls may be a mix of old
    // bits and zeros. The macro's enable is taken again on the falling
    // edge with the synchronized reset, which has then reached it, and
    // drops that access. An access taken before the reset is done whole.
    logic        access_enable;
    logic        macro_enable;
    logic        macro_write;
    logic [5:0]  macro_address;
    logic [63:0] macro_wdata;
    logic        gated_macro;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_enable <= 1'b0;
        end else begin
            access_enable <= sram_enable;
        end
    end

    always_ff @(negedge clk) begin
        macro_enable <= access_enable & rst_n;
    end

    clock_gate u_gate_macro (
        .clk         (clk),
        .enable      (sram_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_macro)
    );

    always_ff @(posedge gated_macro) begin
        macro_write   <= sram_write;
        macro_address <= sram_address;
        macro_wdata   <= sram_wdata;
    end

    // ============================================================
    // Descriptor SRAM
    // ============================================================
    sram_64x64 u_sram (
        .clk     (clk),
        .enable  (macro_enable),
        .write   (macro_write),
        .read    (~macro_write),
        .address (macro_address),
        .wdata   (macro_wdata),
        .rdata   (sram_rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_rdata <= '0;
        end else begin
            desc_rdata <= sram_rdata;
        end
    end

    // ============================================================
    // Read returns
    // ============================================================
    logic controller_read_q;
    logic controller_read_sram_q;
    logic bus_read_macro_q;
    logic bus_upper_macro_q;
    logic bus_read_sram_q;
    logic bus_read_data_q;
    logic bus_upper_sram_q;
    logic bus_upper_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            controller_read_q      <= 1'b0;
            controller_read_sram_q <= 1'b0;
            desc_rvalid            <= 1'b0;
            bus_read_macro_q   <= 1'b0;
            bus_upper_macro_q  <= 1'b0;
            bus_read_sram_q   <= 1'b0;
            bus_read_data_q   <= 1'b0;
            bus_upper_sram_q  <= 1'b0;
            bus_upper_data_q  <= 1'b0;
            bus_done          <= 1'b0;
            bus_rdata         <= '0;
            bus_error         <= 1'b0;
        end else begin
            controller_read_q      <= controller_access & ~desc_write;
            controller_read_sram_q <= controller_read_q;
            desc_rvalid            <= controller_read_sram_q;

            bus_read_macro_q   <= bus_read_q;
            bus_read_sram_q    <= bus_read_macro_q;
            bus_read_data_q    <= bus_read_sram_q;
            bus_upper_macro_q  <= bus_upper_q;
            bus_upper_sram_q   <= bus_upper_macro_q;
            bus_upper_data_q   <= bus_upper_sram_q;

            bus_done  <= bus_read_data_q | bus_commit_q | bus_stage_q | bus_refused_q;
            bus_error <= bus_refused_q;
            bus_rdata <= !bus_read_data_q ? 32'd0
                       : bus_upper_data_q ? desc_rdata[63:32] : desc_rdata[31:0];
        end
    end

endmodule
