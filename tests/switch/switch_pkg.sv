// ---------------------------------------------------------------
// switch_pkg.sv : CADU checks of the rate switch bench
// ---------------------------------------------------------------
`timescale 1ns / 1ps

package switch_pkg;

    // ============================================================
    // Frame format
    // ============================================================
    localparam int          CADU_WORDS   = 514;
    localparam int          FRAME_OCTETS = 1024;
    localparam int          DATA_WORDS   = 127;
    localparam int          IDLE_VCID    = 63;
    localparam logic [15:0] SYNC_HIGH    = 16'h1ACF;
    localparam logic [15:0] SYNC_LOW     = 16'hFC1D;
    localparam logic [31:0] GOLDEN       = 32'h9E37_79B1;

    // ============================================================
    // Modulator contract (ns)
    // ============================================================
    localparam real HR_OUTPUT_DELAY    = 4.5;
    localparam real LR_OUTPUT_DELAY    = 18.0;
    localparam real CHANGEOVER_LIMIT   = 150.0;
    localparam real FIRST_WORD_TO_HIGH = 470.0;
    localparam real FIRST_WORD_TO_LOW  = 605.0;
    localparam real PULSE_MIN          = 4.0;

    // ============================================================
    // Errors
    // ============================================================
    typedef enum int {
        CHECK_PULSE,
        CHECK_UNKNOWN,
        CHECK_WINDOW,
        CHECK_SWITCH,
        CHECK_GRID,
        CHECK_CADU,
        CHECK_COUNT,
        CHECK_BUS,
        CHECK_MEMORY,
        CHECK_RUN
    } check_t;

    localparam int CHECK_KINDS = 10;
    localparam int PRINT_LIMIT = 30;

    int unsigned error_count = 0;
    int unsigned check_errors [CHECK_KINDS];

    // Every error is counted, and only the first ones are printed, so
    // that a broken design still reaches the summary.
    function automatic void fail(check_t check, string text);
        error_count++;
        check_errors[check]++;
        if (error_count <= PRINT_LIMIT) begin
            $error("%0.3f ns: %s", $realtime, text);
        end
        if (error_count == PRINT_LIMIT) begin
            $display("SWITCH further errors are counted, not printed");
        end
    endfunction

    function automatic string error_table();
        string text;
        text = "";
        for (int check = 0; check < CHECK_KINDS; check++) begin
            check_t kind;
            kind = check_t'(check);
            text = {text, $sformatf(" %s=%0d", kind.name().substr(6, kind.name().len() - 1).tolower(),
                                    check_errors[check])};
        end
        return text;
    endfunction

    // ============================================================
    // Random draws
    // ============================================================
    // The bench draws from its own generator, so a seed gives the
    // same stimulus whatever the simulator's own seeding does.
    longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

    function automatic void seed_draws(int unsigned seed);
        random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
        if (random_state == 0) begin
            random_state = 1;
        end
    endfunction

    function automatic int unsigned draw(int unsigned low, int unsigned high);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return low + int'((random_state >> 16) % (longint'(high) - low + 1));
    endfunction

    // ============================================================
    // Frame arithmetic
    // ============================================================
    logic [7:0] pn_octet [FRAME_OCTETS];

    // h(x) = x^8 + x^7 + x^5 + x^3 + 1, all ones at the first octet
    function automatic void init_randomizer();
        bit sequence_bits [FRAME_OCTETS * 8];
        for (int k = 0; k < FRAME_OCTETS * 8; k++) begin
            if (k < 8) begin
                sequence_bits[k] = 1'b1;
            end else begin
                sequence_bits[k] = sequence_bits[k-1] ^ sequence_bits[k-3] ^ sequence_bits[k-5] ^ sequence_bits[k-8];
            end
        end
        for (int i = 0; i < FRAME_OCTETS; i++) begin
            for (int b = 0; b < 8; b++) begin
                pn_octet[i][7-b] = sequence_bits[8*i + b];
            end
        end
    endfunction

    function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] octet);
        crc = crc ^ {octet, 8'h00};
        for (int b = 0; b < 8; b++) begin
            crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
        end
        return crc;
    endfunction

    function automatic logic [63:0] memory_word(int file_id, logic [31:0] address);
        logic [31:0] product;
        product = address * GOLDEN;
        return {8'(file_id), address[23:0], product};
    endfunction

    // ============================================================
    // CADU parse
    // ============================================================
    typedef struct {
        bit          sync_ok;
        bit          crc_ok;
        logic [1:0]  version;
        logic [7:0]  scid;
        logic [5:0]  vcid;
        logic [23:0] count;
        logic        replay;
        logic [6:0]  signaling_rest;
        logic [63:0] data [DATA_WORDS];
    } frame_t;

    function automatic void parse_cadu(input logic [15:0] words [CADU_WORDS], output frame_t frame);
        logic [7:0]  octets [FRAME_OCTETS];
        logic [15:0] crc;

        frame.sync_ok = (words[0] === SYNC_HIGH) && (words[1] === SYNC_LOW);

        for (int i = 0; i < FRAME_OCTETS / 2; i++) begin
            octets[2*i]     = words[2 + i][15:8] ^ pn_octet[2*i];
            octets[2*i + 1] = words[2 + i][7:0] ^ pn_octet[2*i + 1];
        end

        // A frame followed by its own FECF leaves a zero register.
        crc = 16'hFFFF;
        for (int i = 0; i < FRAME_OCTETS; i++) begin
            crc = crc16_update(crc, octets[i]);
        end
        frame.crc_ok = (crc === 16'h0000);

        frame.version        = octets[0][7:6];
        frame.scid           = {octets[0][5:0], octets[1][7:6]};
        frame.vcid           = octets[1][5:0];
        frame.count          = {octets[2], octets[3], octets[4]};
        frame.replay         = octets[5][7];
        frame.signaling_rest = octets[5][6:0];
        for (int w = 0; w < DATA_WORDS; w++) begin
            for (int o = 0; o < 8; o++) begin
                frame.data[w][63 - 8*o -: 8] = octets[6 + 8*w + o];
            end
        end
    endfunction

    // Fields that do not depend on the history of the channel. An
    // empty string means the frame is as expected.
    function automatic string frame_problem(frame_t frame, logic [7:0] scid, bit replay, int file_id,
                                            logic [31:0] address);
        if (!frame.sync_ok) begin
            return "sync marker missing";
        end
        if (!frame.crc_ok) begin
            return "FECF does not check";
        end
        if (frame.version !== 2'b01) begin
            return $sformatf("version %b", frame.version);
        end
        if (frame.scid !== scid) begin
            return $sformatf("SCID 0x%02h, expected 0x%02h", frame.scid, scid);
        end
        if (frame.signaling_rest !== 7'd0) begin
            return $sformatf("signaling field 0x%02h", {frame.replay, frame.signaling_rest});
        end
        if (frame.vcid == IDLE_VCID) begin
            if (frame.replay !== 1'b0) begin
                return "idle frame with the replay flag set";
            end
            for (int w = 0; w < DATA_WORDS; w++) begin
                if (frame.data[w] !== 64'd0) begin
                    return $sformatf("idle data word %0d is 0x%016h", w, frame.data[w]);
                end
            end
            return "";
        end
        if (frame.replay !== replay) begin
            return $sformatf("replay flag %b, expected %b", frame.replay, replay);
        end
        for (int w = 0; w < DATA_WORDS; w++) begin
            logic [63:0] expected;
            expected = memory_word(file_id, address + w);
            if (frame.data[w] !== expected) begin
                return $sformatf("data word %0d is 0x%016h, expected 0x%016h (file %0d, address 0x%08h)",
                                 w, frame.data[w], expected, file_id, address + w);
            end
        end
        return "";
    endfunction

    // ============================================================
    // Expected channels
    // ============================================================
    logic [7:0]  expected_scid   = 8'h00;
    bit          expected_replay = 1'b1;
    int          channel_file    [4][64];
    logic [31:0] channel_address [4][64];

    function automatic void clear_channels();
        foreach (channel_file[port, vcid]) begin
            channel_file[port][vcid]    = -1;
            channel_address[port][vcid] = '0;
        end
    endfunction

    function automatic void expect_channel(int port, int vcid, int file_id, logic [31:0] address);
        channel_file[port][vcid]    = file_id;
        channel_address[port][vcid] = address;
    endfunction

    // ============================================================
    // Port checker
    // ============================================================
    // Rebuilds the CADU grid of one modulator port from the words that
    // the modulator takes, and checks every whole CADU on it.
    class port_checker;
        int          port;
        bit          synced;
        bit          in_fill;
        int          position;
        longint      words_taken;
        longint      period_first;
        logic [15:0] words [CADU_WORDS];
        longint      switch_marks [$];

        bit          scid_in_force;
        bit          count_seen [64];
        logic [23:0] next_count [64];
        logic [31:0] next_address [64];

        int          cadus;
        int          data_cadus;
        int          idle_cadus;
        int          switches_covered;
        int          switches_in_data;

        function new(int port);
            this.port = port;
            foreach (count_seen[vcid]) begin
                count_seen[vcid] = 1'b0;
            end
        endfunction

        // The rate changed before the next word that this port takes.
        function void mark_switch();
            switch_marks.push_back(words_taken);
        endfunction

        function void take(logic start, logic [15:0] data);
            if ($isunknown({start, data})) begin
                fail(CHECK_UNKNOWN, $sformatf("port %0d: unknown word %b/%h", port, start, data));
            end

            // Fill before the first CADU
            if (!synced) begin
                if (start !== 1'b1) begin
                    if (data !== 16'h0000) begin
                        fail(CHECK_GRID, $sformatf("port %0d: word 0x%04h before the first CADU", port, data));
                    end
                    words_taken++;
                    return;
                end
                synced   = 1'b1;
                position = 0;
            end

            // Grid position
            if (position == 0) begin
                period_first = words_taken;
                in_fill      = (start !== 1'b1);
                if (in_fill) begin
                    fail(CHECK_GRID, $sformatf("port %0d: fill period at word %0d", port, words_taken));
                end
            end else if (start === 1'b1) begin
                fail(CHECK_GRID, $sformatf("port %0d: CADU starts at word %0d of a grid period", port, position));
                position     = 0;
                period_first = words_taken;
                in_fill      = 1'b0;
            end
            if (in_fill && data !== 16'h0000) begin
                fail(CHECK_GRID, $sformatf("port %0d: fill word 0x%04h", port, data));
            end

            words[position] = data;
            words_taken++;
            position++;

            if (position == CADU_WORDS) begin
                bit data_frame;
                data_frame = 1'b0;
                if (!in_fill) begin
                    check_cadu(data_frame);
                end
                settle_marks(!in_fill, data_frame);
                position = 0;
            end
        endfunction

        function void settle_marks(bit checked, bit data_frame);
            longint period_last;
            period_last = period_first + CADU_WORDS - 1;
            while (switch_marks.size() > 0 && switch_marks[0] <= period_last) begin
                if (checked && switch_marks[0] >= period_first) begin
                    switches_covered++;
                    switches_in_data += data_frame;
                end
                void'(switch_marks.pop_front());
            end
        endfunction

        function void check_cadu(output bit data_frame);
            frame_t frame;
            string  problem;
            int     vcid;
            int     file_id;

            parse_cadu(words, frame);
            cadus++;
            data_frame = 1'b0;
            if ($isunknown(frame.vcid)) begin
                fail(CHECK_CADU, $sformatf("port %0d: CADU at word %0d has an unknown VCID", port, period_first));
                return;
            end
            vcid    = frame.vcid;
            file_id = channel_file[port][vcid];
            if (vcid != IDLE_VCID && file_id < 0) begin
                fail(CHECK_CADU, $sformatf("port %0d: CADU at word %0d on VCID %0d of no VC of this stream", port,
                                           period_first, vcid));
                return;
            end
            if (!count_seen[vcid]) begin
                next_address[vcid] = channel_address[port][vcid];
            end

            // Frames begun before the SCID write carry the reset value.
            if (!scid_in_force && frame.scid === expected_scid) begin
                scid_in_force = 1'b1;
            end
            problem = frame_problem(frame, scid_in_force ? expected_scid : 8'h00, expected_replay, file_id,
                                    next_address[vcid]);
            if (problem != "") begin
                fail(CHECK_CADU, $sformatf("port %0d: CADU at word %0d, VCID %0d: %s", port, period_first, vcid,
                                           problem));
            end

            // VC frame count
            if (count_seen[vcid] && frame.count !== next_count[vcid]) begin
                fail(CHECK_COUNT, $sformatf("port %0d: VCID %0d count 0x%06h follows 0x%06h", port, vcid,
                                            frame.count, next_count[vcid] - 24'd1));
            end
            if (!count_seen[vcid] && vcid != IDLE_VCID && frame.count !== 24'd0) begin
                fail(CHECK_COUNT, $sformatf("port %0d: first frame of VCID %0d has count 0x%06h", port, vcid,
                                            frame.count));
            end
            count_seen[vcid] = 1'b1;
            next_count[vcid] = frame.count + 24'd1;

            if (vcid == IDLE_VCID) begin
                idle_cadus++;
            end else begin
                data_cadus++;
                data_frame = 1'b1;
                next_address[vcid] += DATA_WORDS;
            end
        endfunction
    endclass

endpackage
