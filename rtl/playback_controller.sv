// ---------------------------------------------------------------
// playback_controller.sv : descriptor walk and read requests
// ---------------------------------------------------------------
module playback_controller #(
    parameter int VC_COUNT = 16
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_enable,

    input  logic                          playback_enable,
    input  logic                          drain_active,

    output logic [47:0]                   req_data,
    output logic                          req_valid,
    input  logic                          req_ready,

    output logic                          desc_request,
    output logic                          desc_write,
    output logic                          desc_hold,
    output logic [5:0]                    desc_index,
    output logic [63:0]                   desc_wdata,
    input  logic                          desc_accept,
    input  logic                          desc_rvalid,
    input  logic [63:0]                   desc_rdata,
    input  logic                          desc_write_dropped,

    input  logic [3:0]                    stream_has_free,
    input  logic [3:0][2:0]               stream_free_block,
    output logic                          allocate_valid,
    output logic [1:0]                    allocate_stream,

    input  logic [3:0][VC_COUNT-1:0]      vc_enabled,
    input  logic [3:0][VC_COUNT-1:0]      vc_owned,
    input  logic [3:0][VC_COUNT-1:0][5:0] vc_owner,
    input  logic [3:0][3:0]               queued_blocks,
    output logic                          reserve_valid,
    output logic [1:0]                    reserve_stream,
    output logic [3:0]                    reserve_vc,
    output logic [5:0]                    reserve_index,

    output logic                          record_push,
    output logic [3:0]                    record_vc,
    output logic [4:0]                    record_block,
    output logic [6:0]                    record_words,
    output logic [5:0]                    record_file_id,

    output logic                          file_done,

    input  logic                          bus_valid,
    input  logic                          bus_write,
    // Byte offset bits are ignored because every register is one word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]                   bus_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]                   bus_wdata,
    output logic                          bus_done,
    output logic [31:0]                   bus_rdata
);

    localparam logic [6:0] BLOCK_WORDS = 7'd127;

    typedef enum logic [2:0] {
        SCAN,
        CHOOSE,
        SERVE,
        SERVE_WAIT,
        WRITEBACK
    } state_t;

    state_t      state;
    logic        issue_step;
    logic        active;
    // Halves are clocked through separate gates
    /* verilator lint_off MULTIDRIVEN */
    logic [63:0] pause;
    /* verilator lint_on MULTIDRIVEN */

    assign active = playback_enable & ~drain_active;

    // ============================================================
    // Descriptor reads
    // ============================================================
    logic [5:0]  scan_index;
    logic [6:0]  scan_issued;
    logic        scan_reading;
    logic [5:0]  chosen_index;
    logic        tag_valid;
    logic        tag_serve;
    logic [5:0]  tag_index;
    logic        read_valid;
    logic        read_serve;
    logic [5:0]  read_index;
    logic        return_serve;
    logic [5:0]  return_index;
    logic [63:0] writeback_data;
    logic        eval_valid;
    logic        reads_in_flight;

    // A pass starts only after the reads of a cleared pass have returned,
    // because their results must not count in the new pass.
    assign reads_in_flight = tag_valid | read_valid | desc_rvalid | eval_valid;
    assign scan_reading    = (state == SCAN) & active & (scan_issued != 7'd64)
                           & ~((scan_issued == 7'd0) & reads_in_flight);

    // The first write-back cycle is the issue step, in which the
    // write-back word is still being formed, so no access is asked.
    assign desc_request = scan_reading | (state == SERVE) | ((state == WRITEBACK) & ~issue_step);
    assign desc_write   = (state == WRITEBACK);
    assign desc_hold    = (state == SERVE);
    assign desc_wdata   = writeback_data;
    assign desc_index   = (state == SCAN) ? scan_index : chosen_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid    <= 1'b0;
            tag_serve    <= 1'b0;
            tag_index    <= '0;
            read_valid   <= 1'b0;
            read_serve   <= 1'b0;
            read_index   <= '0;
            return_serve <= 1'b0;
            return_index <= '0;
        end else begin
            tag_valid    <= desc_accept & ~desc_write;
            tag_serve    <= desc_hold;
            tag_index    <= desc_index;
            read_valid   <= tag_valid;
            read_serve   <= tag_serve;
            read_index   <= tag_index;
            return_serve <= read_serve;
            return_index <= read_index;
        end
    end

    // ============================================================
    // Evaluation register
    // ============================================================
    logic        eval_serve;
    logic [5:0]  eval_index;
    logic        eval_enable;
    logic [1:0]  eval_stream;
    logic [3:0]  eval_vc;
    logic [5:0]  eval_file_id;
    logic [31:0] eval_address;
    logic [18:0] eval_remaining_next;
    logic        eval_nonzero;
    logic        eval_last;
    logic [6:0]  eval_words;
    logic        eval_paused;
    logic        eval_free;
    logic        eval_vc_enabled;
    logic        eval_owned;
    logic [5:0]  eval_owner;
    logic        eligible;
    logic        servable;
    logic [18:0] remaining_next;
    logic [11:0] middle_next;
    logic        middle_carry;
    logic [12:0] top_next;
    logic        eval_load;
    logic        top_load;
    logic        gated_eval;
    logic        gated_top;

    // The upper address increment is split at bit 19 with the carry
    // registered, and its top half is added one cycle later, because
    // synthesis otherwise rebuilds a 25-bit ripple that misses the
    // period. Subtracting 127 adds 1 to the low seven bits.
    assign remaining_next = (desc_rdata[50:39] == 12'd0) ? 19'd0
                          : {desc_rdata[50:39] - {11'd0, ~&desc_rdata[38:32]}, desc_rdata[38:32] + 7'd1};

    // The gates also open while rst_n is low. In simulation a flop whose
    // reset is already low at power-up takes its reset value only on a
    // clock edge.
    assign eval_load = ~rst_n | desc_rvalid;
    assign top_load  = ~rst_n | eval_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_valid <= 1'b0;
        end else begin
            eval_valid <= desc_rvalid;
        end
    end

    // Fields of the returned descriptor
    clock_gate u_gate_eval (
        .clk         (clk),
        .enable      (eval_load),
        .test_enable (test_enable),
        .gated_clk   (gated_eval)
    );

    always_ff @(posedge gated_eval or negedge rst_n) begin
        if (!rst_n) begin
            eval_serve          <= 1'b0;
            eval_index          <= '0;
            eval_enable         <= 1'b0;
            eval_stream         <= '0;
            eval_vc             <= '0;
            eval_file_id        <= '0;
            eval_address        <= '0;
            eval_remaining_next <= '0;
            eval_nonzero        <= 1'b0;
            eval_last           <= 1'b0;
            eval_words          <= '0;
            eval_paused         <= 1'b0;
            eval_free           <= 1'b0;
            eval_vc_enabled     <= 1'b0;
            eval_owned          <= 1'b0;
            eval_owner          <= '0;
            middle_next         <= '0;
            middle_carry        <= 1'b0;
        end else begin
            eval_serve          <= return_serve;
            eval_index          <= return_index;
            eval_enable         <= desc_rdata[63];
            eval_stream         <= desc_rdata[62:61];
            eval_vc             <= desc_rdata[60:57];
            eval_file_id        <= desc_rdata[56:51];
            eval_address        <= desc_rdata[31:0];
            eval_remaining_next <= remaining_next;
            eval_nonzero        <= (desc_rdata[50:32] != 19'd0);
            eval_last           <= (desc_rdata[50:39] == 12'd0);
            eval_words          <= (desc_rdata[50:39] != 12'd0) ? BLOCK_WORDS : desc_rdata[38:32];
            eval_paused         <= pause[return_index];
            eval_free           <= stream_has_free[desc_rdata[62:61]];
            middle_next         <= desc_rdata[18:7] + 12'd1;
            middle_carry        <= &desc_rdata[18:7];

            eval_vc_enabled     <= 1'b0;
            eval_owned          <= 1'b0;
            eval_owner          <= '0;
            for (int s = 0; s < 4; s++) begin
                for (int v = 0; v < VC_COUNT; v++) begin
                    if (desc_rdata[62:61] == 2'(s) && desc_rdata[60:57] == 4'(v)) begin
                        eval_vc_enabled <= vc_enabled[s][v];
                        eval_owned      <= vc_owned[s][v];
                        eval_owner      <= vc_owner[s][v];
                    end
                end
            end
        end
    end

    // Upper address half
    clock_gate u_gate_top (
        .clk         (clk),
        .enable      (top_load),
        .test_enable (test_enable),
        .gated_clk   (gated_top)
    );

    always_ff @(posedge gated_top or negedge rst_n) begin
        if (!rst_n) begin
            top_next <= '0;
        end else begin
            top_next <= eval_address[31:19] + {12'd0, middle_carry};
        end
    end

    // A pass records descriptors without looking at free blocks. The
    // free-block condition is applied at the choice and again at the serve
    // read, so that a block freed during a pass counts for every descriptor.
    assign eligible = eval_valid & eval_enable & ~eval_paused & eval_nonzero
                    & eval_vc_enabled & (~eval_owned | (eval_owner == eval_index));
    assign servable = eligible & eval_free;

    // ============================================================
    // Scan candidates
    // ============================================================
    // Each stream keeps its first servable index after its last served
    // one, and its first overall for the case that the turn wraps.
    logic [3:0][5:0] last_served;
    logic [3:0]      after_valid;
    logic [3:0][5:0] after_index;
    logic [3:0]      first_valid;
    logic [3:0][5:0] first_index;
    logic [3:0][5:0] candidate_index;
    logic [3:0]      contender;
    logic [3:0]      winner;
    logic [5:0]      winner_index;
    logic            scan_finished;
    logic            request_free;

    always_comb begin
        winner_index = '0;
        contender    = first_valid & stream_has_free;
        for (int s = 0; s < 4; s++) begin
            candidate_index[s] = after_valid[s] ? after_index[s] : first_index[s];
            winner[s] = contender[s];
            for (int t = 0; t < 4; t++) begin
                if (t != s) begin
                    winner[s] = winner[s]
                              & (~contender[t]
                                 | (queued_blocks[s] < queued_blocks[t])
                                 | ((queued_blocks[s] == queued_blocks[t]) && (s < t)));
                end
            end
            winner_index = winner_index | (candidate_index[s] & {6{winner[s]}});
        end
    end

    assign scan_finished = (scan_issued == 7'd64) & ~reads_in_flight;
    assign request_free  = ~req_valid & ~record_push;

    // ============================================================
    // Walk sequence
    // ============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= SCAN;
            issue_step   <= 1'b0;
            scan_index   <= '0;
            scan_issued  <= '0;
            chosen_index <= '0;
            last_served  <= {4{6'd63}};
            after_valid  <= '0;
            after_index  <= '0;
            first_valid  <= '0;
            first_index  <= '0;
        end else begin
            issue_step <= 1'b0;
            // Unused state codes hold, as no edge leads to them
            /* verilator lint_off CASEINCOMPLETE */
            case (state)
                // A pass is dropped while playback is off, so that it
                // starts again from descriptor 0 on what stands then.
                SCAN: begin
                    if (!active) begin
                        scan_index  <= '0;
                        scan_issued <= '0;
                        after_valid <= '0;
                        first_valid <= '0;
                    end else begin
                        if (scan_reading && desc_accept) begin
                            scan_index  <= scan_index + 6'd1;
                            scan_issued <= scan_issued + 7'd1;
                        end
                        if (eligible && !eval_serve && scan_issued != 7'd0) begin
                            if (!first_valid[eval_stream]) begin
                                first_valid[eval_stream] <= 1'b1;
                                first_index[eval_stream] <= eval_index;
                            end
                            if (!after_valid[eval_stream] && eval_index > last_served[eval_stream]) begin
                                after_valid[eval_stream] <= 1'b1;
                                after_index[eval_stream] <= eval_index;
                            end
                        end
                        if (scan_finished) begin
                            state <= CHOOSE;
                        end
                    end
                end

                // The choice is taken only on the pass just ended. With the
                // request channel busy a new pass starts instead of waiting.
                CHOOSE: begin
                    if (active && request_free && contender != 4'd0) begin
                        chosen_index <= winner_index;
                        state        <= SERVE;
                    end else begin
                        scan_index  <= '0;
                        scan_issued <= '0;
                        after_valid <= '0;
                        first_valid <= '0;
                        state       <= SCAN;
                    end
                end

                SERVE: begin
                    if (desc_accept) begin
                        state <= SERVE_WAIT;
                    end
                end

                SERVE_WAIT: begin
                    if (eval_valid) begin
                        if (servable && active) begin
                            issue_step <= 1'b1;
                            state      <= WRITEBACK;
                        end else begin
                            scan_index  <= '0;
                            scan_issued <= '0;
                            after_valid <= '0;
                            first_valid <= '0;
                            state       <= SCAN;
                        end
                    end
                end

                WRITEBACK: begin
                    if (issue_step) begin
                        last_served[eval_stream] <= eval_index;
                    end
                    if (desc_accept) begin
                        scan_index  <= '0;
                        scan_issued <= '0;
                        after_valid <= '0;
                        first_valid <= '0;
                        state       <= SCAN;
                    end
                end
            endcase
            /* verilator lint_on CASEINCOMPLETE */
        end
    end

    // ============================================================
    // Reservation and request
    // ============================================================
    logic [7:0]  low_sum;
    logic [31:0] address_next;
    logic        issue_load;
    logic        gated_issue;

    assign low_sum      = {1'b0, eval_address[6:0]} + {1'b0, eval_words};
    assign address_next = {low_sum[7] ? {top_next, middle_next} : eval_address[31:7], low_sum[6:0]};

    assign allocate_valid  = issue_step;
    assign allocate_stream = eval_stream;
    assign reserve_valid   = issue_step;
    assign reserve_stream  = eval_stream;
    assign reserve_vc      = eval_vc;
    assign reserve_index   = eval_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid   <= 1'b0;
            record_push <= 1'b0;
            file_done   <= 1'b0;
        end else begin
            record_push <= req_valid & req_ready;
            if (issue_step) begin
                req_valid <= 1'b1;
            end else if (req_ready) begin
                req_valid <= 1'b0;
            end

            file_done <= (state == WRITEBACK) & desc_accept & eval_last & ~desc_write_dropped;
        end
    end

    // Request, record and write-back words
    assign issue_load = ~rst_n | issue_step;

    clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (issue_load),
        .test_enable (test_enable),
        .gated_clk   (gated_issue)
    );

    always_ff @(posedge gated_issue or negedge rst_n) begin
        if (!rst_n) begin
            req_data       <= '0;
            record_vc      <= '0;
            record_block   <= '0;
            record_words   <= '0;
            record_file_id <= '0;
            writeback_data <= '0;
        end else begin
            req_data       <= {eval_file_id, 3'd0, eval_words, eval_address};
            record_vc      <= eval_vc;
            record_block   <= {eval_stream, stream_free_block[eval_stream]};
            record_words   <= eval_words;
            record_file_id <= eval_file_id;
            writeback_data <= {~eval_last, eval_stream, eval_vc, eval_file_id,
                               eval_remaining_next, address_next};
        end
    end

    // ============================================================
    // PAUSE_LO and PAUSE_HI registers (0x0110, 0x0114)
    // ============================================================
    logic        command_valid;
    logic        command_write;
    logic [15:2] command_addr;
    logic [31:0] command_wdata;
    logic        pause_low_hit;
    logic        pause_high_hit;
    logic        pause_low_load;
    logic        pause_high_load;
    logic        gated_pause_low;
    logic        gated_pause_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_write <= 1'b0;
            command_addr  <= '0;
            command_wdata <= '0;
        end else begin
            command_valid <= bus_valid;
            command_write <= bus_write;
            command_addr  <= bus_addr[15:2];
            command_wdata <= bus_wdata;
        end
    end

    assign pause_low_hit   = command_valid & ({command_addr, 2'b00} == 16'h0110);
    assign pause_high_hit  = command_valid & ({command_addr, 2'b00} == 16'h0114);
    assign pause_low_load  = ~rst_n | (pause_low_hit & command_write);
    assign pause_high_load = ~rst_n | (pause_high_hit & command_write);

    // Pause bits
    clock_gate u_gate_pause_low (
        .clk         (clk),
        .enable      (pause_low_load),
        .test_enable (test_enable),
        .gated_clk   (gated_pause_low)
    );

    always_ff @(posedge gated_pause_low or negedge rst_n) begin
        if (!rst_n) begin
            pause[31:0] <= '0;
        end else begin
            pause[31:0] <= command_wdata;
        end
    end

    clock_gate u_gate_pause_high (
        .clk         (clk),
        .enable      (pause_high_load),
        .test_enable (test_enable),
        .gated_clk   (gated_pause_high)
    );

    always_ff @(posedge gated_pause_high or negedge rst_n) begin
        if (!rst_n) begin
            pause[63:32] <= '0;
        end else begin
            pause[63:32] <= command_wdata;
        end
    end

    // Register answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_done  <= 1'b0;
            bus_rdata <= '0;
        end else begin
            bus_done  <= pause_low_hit | pause_high_hit;
            bus_rdata <= (pause_low_hit && !command_write)  ? pause[31:0]
                       : (pause_high_hit && !command_write) ? pause[63:32] : 32'd0;
        end
    end

endmodule
