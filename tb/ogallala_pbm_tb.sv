// ---------------------------------------------------------------
// ogallala_pbm_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------

`timescale 1ns/1ps

module ogallala_pbm_tb;

  import ogallala_pbm_tb_pkg::*;

  // ---------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------

  localparam real PORT_CLOCK_DELAY = 0.1;
  localparam real RESET_LENGTH     = 1000.0;
  localparam real SWITCH_LIMIT     = 150.0;
  localparam int  FAIL_PRINT_LIMIT = 40;
  localparam int  FAIL_STOP_LIMIT  = 400;

  string test_name           = "";
  real   mem_period          = 8.0;
  real   watchdog_limit      = 600000.0;
  int    failures            = 0;
  bit    run_finished        = 0;
  bit    power_up_done       = 0;
  bit    bench_ready         = 0;
  bit    frame_trace         = 0;

  int    latency_min         = 16;
  int    latency_max         = MEMORY_LATENCY_MAX;
  int    valid_percent       = 90;
  int    request_ready_percent = 85;
  int    fault_percent       = 0;
  bit    packet_pattern      = 0;
  bit    idle_rule           = 0;
  int    request_hold        = -2;

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%s] %s", now_text(), message);
  endtask

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  always @(failures)
    if (failures >= FAIL_STOP_LIMIT)
      finish_run();

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  // The bench works on its own copies of the clocks, which lead the
  // design's clocks by PORT_CLOCK_DELAY. Every bench process samples the
  // outputs launched by the previous design edge and drives the inputs
  // for the next one, so no sample races a design update.
  logic bench_clk_mem = 0;
  logic bench_clk_cfg = 0;
  logic bench_clk_hr  = 0;
  logic bench_clk_lr  = 0;

  logic clk_mem  = 0;
  logic clk_cfg  = 0;
  logic clk_hr   = 0;
  logic clk_lr   = 0;
  logic clk_scan = 0;

  // In the test clock check the bench's clk_cfg copy drives clk_scan
  // instead, so the bus master runs unchanged on the scan clock.
  bit scan_clocking = 0;

  always @(bench_clk_mem) clk_mem <= #(PORT_CLOCK_DELAY) bench_clk_mem;
  always @(bench_clk_cfg) begin
    clk_cfg  <= #(PORT_CLOCK_DELAY) bench_clk_cfg & !scan_clocking;
    clk_scan <= #(PORT_CLOCK_DELAY) bench_clk_cfg & scan_clocking;
  end
  always @(bench_clk_hr)  clk_hr  <= #(PORT_CLOCK_DELAY) bench_clk_hr;
  always @(bench_clk_lr)  clk_lr  <= #(PORT_CLOCK_DELAY) bench_clk_lr;

  // A stop of clk_mem leaves out whole rising edges, which keeps
  // clk_cfg in phase with it.
  bit mem_clock_stopped = 0;

  task automatic memory_clocks();
    forever begin
      #(mem_period / 2.0);
      if (!mem_clock_stopped) begin
        bench_clk_mem = 1;
        bench_clk_cfg = !bench_clk_cfg;
      end
      #(mem_period / 2.0);
      bench_clk_mem = 0;
    end
  endtask

  // Random start phase, and a drift of up to 1 ps per half period
  // (200 ppm) that wanders every 64 cycles.
  task automatic modulator_clock(input bit high_rate);
    int half_ps;
    int drift_ps;
    int cycle;
    half_ps  = high_rate ? 5000 : 20000;
    drift_ps = 0;
    cycle    = 0;
    #($urandom_range(0, 2 * half_ps - 1) / 1000.0);
    forever begin
      if (cycle % 64 == 0)
        drift_ps = $signed($urandom_range(0, 2)) - 1;
      cycle++;
      if (high_rate) bench_clk_hr = 1;
      else           bench_clk_lr = 1;
      #((half_ps + drift_ps) / 1000.0);
      if (high_rate) bench_clk_hr = 0;
      else           bench_clk_lr = 0;
      #((half_ps + drift_ps) / 1000.0);
    end
  endtask

  // ---------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------

  logic        rst_mem_n     = 1;
  logic        rst_cfg_n     = 1;
  logic        rst_mod_n     = 1;

  logic [63:0] s_axis_tdata  = '0;
  logic [5:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tready;

  logic [47:0] req_data;
  logic        req_valid;
  logic        req_ready     = 0;

  logic [15:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 0;
  logic [15:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 0;
  logic        cfg_irq;

  logic [15:0] mod0_data;
  logic [15:0] mod1_data;
  logic [15:0] mod2_data;
  logic [15:0] mod3_data;
  logic        mod0_start;
  logic        mod1_start;
  logic        mod2_start;
  logic        mod3_start;
  logic        mod_a_strobe;
  logic        mod_b_strobe;
  logic        mod_a_rate;
  logic        mod_b_rate;

  logic        test_mode = 0;
  logic        scan_en   = 0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  ogallala_pbm dut (
    .clk_mem        (clk_mem),
    .clk_cfg        (clk_cfg),
    .rst_mem_n      (rst_mem_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .req_data       (req_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .rst_cfg_n      (rst_cfg_n),
    .clk_hr         (clk_hr),
    .clk_lr         (clk_lr),
    .rst_mod_n      (rst_mod_n),
    .mod0_data      (mod0_data),
    .mod1_data      (mod1_data),
    .mod2_data      (mod2_data),
    .mod3_data      (mod3_data),
    .mod0_start     (mod0_start),
    .mod1_start     (mod1_start),
    .mod2_start     (mod2_start),
    .mod3_start     (mod3_start),
    .mod_a_strobe   (mod_a_strobe),
    .mod_b_strobe   (mod_b_strobe),
    .mod_a_rate     (mod_a_rate),
    .mod_b_rate     (mod_b_rate),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_scan       (clk_scan)
  );

  // ---------------------------------------------------------------
  // Reset bookkeeping
  // ---------------------------------------------------------------

  longint mem_cycle          = 0;
  longint cfg_cycle          = 0;
  longint mem_release_cycle  = 0;
  longint cfg_release_cycle  = 0;
  int     mem_epoch          = 0;
  real    mem_assert_time    = -1.0e9;
  real    mod_assert_time    = -1.0e9;
  real    mod_release_time   = 0.0;
  real    stop_start_time    = -1.0e9;
  real    stop_end_time      = -1.0e9;
  int     flush_serial [STREAMS];
  int     flush_lost   [STREAMS];
  real    fill_allowed_until [STREAMS];

  function automatic int parity(int epoch);
    return epoch & 1;
  endfunction

  function automatic bit mem_in_reset();
    return !rst_mem_n || (mem_cycle - mem_release_cycle) <= READY_AFTER_RESET;
  endfunction

  function automatic bit in_drain_window();
    return rst_mem_n && (mem_cycle - mem_release_cycle) < DRAIN_CYCLES + READY_AFTER_RESET;
  endfunction

  // ---------------------------------------------------------------
  // Expected blocks per VC
  // ---------------------------------------------------------------

  localparam int BLOCK_SLOTS    = 2048;
  localparam int POOL_WORDS     = BLOCK_SLOTS * BLOCK_WORDS;
  localparam int VC_BLOCKS_MAX  = 512;
  localparam int CHANNELS       = STREAMS * VC_COUNT;

  logic [63:0] pool_word     [POOL_WORDS];
  int          block_start   [BLOCK_SLOTS];
  int          block_length  [BLOCK_SLOTS];
  real         block_closed_at [BLOCK_SLOTS];
  real         block_sent_at [BLOCK_SLOTS];
  int          block_flush   [BLOCK_SLOTS];
  int          blocks_used   = 0;
  int          pool_used     = 0;

  int          vc_block      [2][CHANNELS][VC_BLOCKS_MAX];
  int          vc_delivered  [2][CHANNELS];
  int          vc_next_count [2][CHANNELS];
  int          vc_flush_seen [2][CHANNELS];
  int          idle_next     [2][STREAMS];
  int          idle_flush_seen [2][STREAMS];
  int          stream_blocks [STREAMS];
  real         stream_primed [STREAMS];

  function automatic int channel(int stream, int vc);
    return stream * VC_COUNT + vc;
  endfunction

  task automatic clear_epoch(int epoch);
    for (int index = 0; index < CHANNELS; index++) begin
      vc_delivered[parity(epoch)][index]  = 0;
      vc_next_count[parity(epoch)][index] = 0;
      vc_flush_seen[parity(epoch)][index] = flush_serial[index / VC_COUNT];
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_blocks[stream]                  = 0;
      stream_primed[stream]                  = -1.0;
      idle_next[parity(epoch)][stream]       = 0;
      idle_flush_seen[parity(epoch)][stream] = flush_serial[stream];
    end
  endtask

  // ---------------------------------------------------------------
  // Descriptor expectations
  // ---------------------------------------------------------------

  typedef struct packed {
    logic        enable;
    logic [1:0]  stream;
    logic [3:0]  vc;
    logic [5:0]  file_id;
    logic [31:0] address;
    logic [18:0] remaining;
  } descriptor_t;

  descriptor_t desc_expected       [DESCRIPTORS];
  descriptor_t desc_former         [DESCRIPTORS];
  bit          desc_former_valid   [DESCRIPTORS];
  bit          desc_commit_seen    [DESCRIPTORS];
  int          desc_after_commit   [DESCRIPTORS];
  bit          desc_paused         [DESCRIPTORS];
  bit          pause_commit_seen   [DESCRIPTORS];
  int          pause_after_commit  [DESCRIPTORS];
  int          desc_requests       [DESCRIPTORS];
  int          vc_owner            [CHANNELS];
  bit          vc_enabled          [CHANNELS];
  bit          vc_disable_commit   [CHANNELS];
  int          vc_after_disable    [CHANNELS];
  logic [31:0] staged_address      = '0;
  bit          playback_enabled    = 0;
  int          outstanding_stream  [STREAMS];
  int          outstanding_total   = 0;
  int          files_done          = 0;

  task automatic reset_expectations();
    for (int index = 0; index < DESCRIPTORS; index++) begin
      desc_former_valid[index]  = 0;
      desc_paused[index]        = 0;
      pause_commit_seen[index]  = 0;
      pause_after_commit[index] = 0;
    end
    for (int index = 0; index < CHANNELS; index++) begin
      vc_owner[index]          = -1;
      vc_enabled[index]        = 0;
      vc_disable_commit[index] = 0;
      vc_after_disable[index]  = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++)
      outstanding_stream[stream] = 0;
    outstanding_total = 0;
    staged_address    = '0;
    playback_enabled  = 0;
  endtask

  function automatic int request_size(descriptor_t descriptor);
    return descriptor.remaining > BLOCK_WORDS ? BLOCK_WORDS : int'(descriptor.remaining);
  endfunction

  function automatic string descriptor_text(descriptor_t descriptor);
    return $sformatf("file %0d address 0x%08h remaining %0d enable %0d", descriptor.file_id,
                     descriptor.address, descriptor.remaining, descriptor.enable);
  endfunction

  // Checks one request against the descriptors and returns its stream and VC.
  task automatic check_request(input logic [5:0] file_id, input int words, input logic [31:0] address,
                               output int stream, output int vc);
    int  matched;
    bit  former;
    int  owner;
    stream  = -1;
    vc      = -1;
    matched = -1;
    former  = 0;

    // Request window
    if (!playback_enabled)
      fail($sformatf("request for file %0d while playback_enable is 0", file_id));
    if (in_drain_window())
      fail($sformatf("request for file %0d in the drain window, %0d cycles after rst_mem_n",
                     file_id, mem_cycle - mem_release_cycle));
    if (words < 1 || words > BLOCK_WORDS)
      fail($sformatf("request word_count %0d outside 1 to 127", words));

    // Current state
    for (int index = 0; index < DESCRIPTORS && matched < 0; index++) begin
      if (desc_expected[index].enable && desc_expected[index].file_id == file_id
          && desc_expected[index].remaining != 0 && desc_expected[index].address == address
          && request_size(desc_expected[index]) == words)
        matched = index;
    end

    // State before a bus write that is still in flight
    if (matched < 0) begin
      for (int index = 0; index < DESCRIPTORS && matched < 0; index++) begin
        if (desc_former_valid[index] && desc_former[index].file_id == file_id
            && desc_former[index].remaining != 0 && desc_former[index].address == address
            && request_size(desc_former[index]) == words
            && !(desc_commit_seen[index] && desc_after_commit[index] > 0)) begin
          matched = index;
          former  = 1;
        end
      end
    end

    if (matched < 0) begin
      string expectation;
      expectation = "";
      for (int index = 0; index < DESCRIPTORS; index++) begin
        if (desc_expected[index].enable && desc_expected[index].file_id == file_id)
          expectation = {expectation, $sformatf(" descriptor %0d expects %s;", index,
                                                descriptor_text(desc_expected[index]))};
        if (desc_former_valid[index] && desc_former[index].file_id == file_id)
          expectation = {expectation, $sformatf(" descriptor %0d before its rewrite: %s;", index,
                                                descriptor_text(desc_former[index]))};
      end
      fail($sformatf("request file %0d words %0d address 0x%08h matches no descriptor;%s", file_id, words,
                     address, expectation));
      return;
    end

    if (former) begin
      stream = desc_former[matched].stream;
      vc     = desc_former[matched].vc;
      desc_former[matched].address   = desc_former[matched].address + words;
      desc_former[matched].remaining = desc_former[matched].remaining - words;
      if (desc_commit_seen[matched])
        desc_after_commit[matched]++;
      return;
    end

    stream = desc_expected[matched].stream;
    vc     = desc_expected[matched].vc;
    desc_former_valid[matched] = 0;

    // Pause and VC enable
    if (desc_paused[matched]) begin
      if (pause_commit_seen[matched] && pause_after_commit[matched] > 0)
        fail($sformatf("second request of paused descriptor %0d after its pause was written", matched));
      if (pause_commit_seen[matched])
        pause_after_commit[matched]++;
    end
    if (!vc_enabled[channel(stream, vc)]) begin
      if (vc_disable_commit[channel(stream, vc)] && vc_after_disable[channel(stream, vc)] > 0)
        fail($sformatf("request of descriptor %0d for disabled VC %0d of stream %0d", matched, vc, stream));
      if (vc_disable_commit[channel(stream, vc)])
        vc_after_disable[channel(stream, vc)]++;
    end

    // One descriptor feeds a VC
    owner = vc_owner[channel(stream, vc)];
    if (owner >= 0 && owner != matched && desc_expected[owner].enable && desc_expected[owner].remaining != 0
        && desc_expected[owner].stream == stream && desc_expected[owner].vc == vc)
      fail($sformatf("descriptor %0d requested for VC %0d of stream %0d, which descriptor %0d owns",
                     matched, vc, stream, owner));
    vc_owner[channel(stream, vc)] = matched;

    // Write-back
    desc_expected[matched].address   = desc_expected[matched].address + words;
    desc_expected[matched].remaining = desc_expected[matched].remaining - words;
    desc_requests[matched]++;
    if (desc_expected[matched].remaining == 0) begin
      desc_expected[matched].enable = 0;
      vc_owner[channel(stream, vc)] = -1;
      files_done++;
    end
  endtask

  // ---------------------------------------------------------------
  // Memory controller model
  // ---------------------------------------------------------------

  localparam int REQUEST_SLOTS = 8192;

  typedef enum int {ANSWER_WHOLE, ANSWER_SHORT, ANSWER_LONG, ANSWER_WRONG_ID, ANSWER_MIXED_ID} answer_t;

  logic [5:0]  request_file     [REQUEST_SLOTS];
  int          request_words    [REQUEST_SLOTS];
  logic [31:0] request_address  [REQUEST_SLOTS];
  int          request_stream   [REQUEST_SLOTS];
  int          request_vc       [REQUEST_SLOTS];
  int          request_epoch    [REQUEST_SLOTS];
  longint      request_due      [REQUEST_SLOTS];
  answer_t     request_answer   [REQUEST_SLOTS];
  int          request_beats    [REQUEST_SLOTS];
  int          requests_taken    = 0;
  int          requests_answered = 0;

  longint      ready_cycles     = 0;
  bit          beat_presented   = 0;
  int          answer_beat      = 0;
  int          answer_written   = 0;
  int          answer_pool_start = 0;
  int          stray_beats      = 0;
  bit          stray_active     = 0;
  int          expected_drops   = 0;
  int          answer_counts    [5];
  int          stale_beats      = 0;

  // Last beat against the next request. While sync_rounds is above 0,
  // one request is outstanding at a time, and the next request is taken
  // sync_offset cycles after the last beat of the answer (before it for
  // a negative offset).
  int          sync_rounds      = 0;
  int          sync_offset      = 0;
  bit          sync_armed       = 0;
  bit          sync_ready_done  = 0;
  bit          sync_beat_done   = 0;
  int          sync_ready_wait  = 0;
  int          sync_beat_wait   = 0;

  // While request_limit is 0 or above, no request is taken once that many
  // have been. While last_beat_held is set, the last beat of the head
  // answer waits for clk_mem cycle last_beat_cycle.
  int          request_limit    = -1;
  bit          last_beat_held   = 0;
  longint      last_beat_cycle  = 0;

  function automatic int slot(int index);
    return index % REQUEST_SLOTS;
  endfunction

  function automatic logic [63:0] pattern_word(logic [5:0] file_id, logic [31:0] address);
    return packet_pattern ? packet_word(file_id, address) : memory_word(file_id, address);
  endfunction

  task automatic take_request();
    int          index;
    int          stream;
    int          vc;
    int          latency;
    int          draw;
    logic [5:0]  file_id;
    int          words;
    logic [31:0] address;
    file_id = req_data[47:42];
    words   = int'(req_data[41:32]);
    address = req_data[31:0];
    if (requests_taken - requests_answered >= REQUEST_SLOTS) begin
      fail("bench request queue overflow");
      return;
    end
    check_request(file_id, words, address, stream, vc);
    index   = slot(requests_taken);
    latency = latency_min + int'($urandom_range(0, latency_max - latency_min));
    request_file[index]    = file_id;
    request_words[index]   = words;
    request_address[index] = address;
    request_stream[index]  = stream;
    request_vc[index]      = vc;
    request_epoch[index]   = mem_epoch;
    request_due[index]     = ready_cycles + latency;
    request_answer[index]  = ANSWER_WHOLE;
    request_beats[index]   = words;
    draw = int'($urandom_range(0, 99));
    if (draw < fault_percent) begin
      case ($urandom_range(0, 3))
        0: request_answer[index] = words > 1 ? ANSWER_SHORT : ANSWER_LONG;
        1: request_answer[index] = ANSWER_LONG;
        2: request_answer[index] = ANSWER_WRONG_ID;
        default: request_answer[index] = ANSWER_MIXED_ID;
      endcase
    end
    case (request_answer[index])
      ANSWER_SHORT: request_beats[index] = int'($urandom_range(1, words - 1));
      ANSWER_LONG:  request_beats[index] = words + int'($urandom_range(1, 9));
      default:      request_beats[index] = words;
    endcase
    answer_counts[request_answer[index]]++;
    requests_taken++;
    if (stream >= 0 && mem_epoch == request_epoch[index]) begin
      outstanding_stream[stream]++;
      outstanding_total++;
      if (outstanding_stream[stream] > BLOCKS_PER_STREAM)
        fail($sformatf("stream %0d has %0d requests outstanding, more than its 8 blocks", stream,
                       outstanding_stream[stream]));
      if (outstanding_total > OUTSTANDING_MAX)
        fail($sformatf("%0d requests outstanding, more than 32", outstanding_total));
    end
  endtask

  // Beat of the head answer, as the memory controller sends it
  task automatic make_beat(input int index, input int beat, output logic [63:0] data, output logic [5:0] user,
                           output logic last);
    logic [5:0] wrong_id;
    wrong_id = request_file[index] ^ 6'h2A;
    user     = request_file[index];
    data     = pattern_word(request_file[index], request_address[index] + beat);
    last     = (beat == request_beats[index] - 1);
    case (request_answer[index])
      ANSWER_WRONG_ID: begin
        user = wrong_id;
        data = pattern_word(wrong_id, request_address[index] + beat);
      end
      ANSWER_MIXED_ID: begin
        if (beat % 5 == 2) begin
          user = wrong_id;
          data = pattern_word(wrong_id, request_address[index] + beat);
        end
      end
      default: ;
    endcase
  endtask

  task automatic close_block(input int index);
    int stream;
    int vc;
    int epoch_parity;
    int count_index;
    stream = request_stream[index];
    vc     = request_vc[index];
    if (request_epoch[index] != mem_epoch || stream < 0)
      return;
    outstanding_stream[stream]--;
    outstanding_total--;
    if (answer_written == 0)
      return;
    if (blocks_used >= BLOCK_SLOTS - 1) begin
      fail("bench block table overflow");
      return;
    end
    epoch_parity = parity(mem_epoch);
    count_index  = vc_delivered[epoch_parity][channel(stream, vc)];
    if (count_index >= VC_BLOCKS_MAX) begin
      fail("bench VC block list overflow");
      return;
    end
    block_start[blocks_used]  = answer_pool_start;
    block_length[blocks_used] = answer_written;
    block_closed_at[blocks_used] = $realtime;
    block_sent_at[blocks_used] = -1.0;
    block_flush[blocks_used]  = flush_serial[stream];
    vc_block[epoch_parity][channel(stream, vc)][count_index] = blocks_used;
    vc_delivered[epoch_parity][channel(stream, vc)]++;
    blocks_used++;
    stream_blocks[stream]++;
    if (stream_blocks[stream] == BLOCKS_PER_STREAM)
      stream_primed[stream] = $realtime;
  endtask

  // A beat taken by the design, handled as its ingest rules say
  task automatic beat_taken(input logic [63:0] data, input logic [5:0] user, input logic last);
    int index;
    if (stray_active) begin
      if (!in_drain_window())
        expected_drops++;
      stray_beats--;
      if (stray_beats == 0)
        stray_active = 0;
      return;
    end
    index = slot(requests_answered);
    if (request_epoch[index] != mem_epoch) begin
      stale_beats++;
      if (!in_drain_window())
        fail($sformatf("a stale answer beat of file %0d was taken after the drain window", user));
    end else begin
      if (answer_beat == 0) begin
        answer_pool_start = pool_used;
        answer_written    = 0;
      end
      if (user == request_file[index] && answer_written < request_words[index]) begin
        if (pool_used >= POOL_WORDS) begin
          fail("bench word pool overflow");
        end else begin
          pool_word[pool_used] = data;
          pool_used++;
          answer_written++;
        end
      end else begin
        expected_drops++;
      end
    end
    answer_beat++;
    if (last) begin
      close_block(index);
      requests_answered++;
      answer_beat = 0;
    end
  endtask

  logic [63:0] beat_data      = '0;
  logic [5:0]  beat_user      = '0;
  logic        beat_last      = 0;
  logic [47:0] last_req_data  = '0;
  logic        last_req_valid = 0;
  logic        last_req_ready = 0;

  always @(posedge bench_clk_mem) begin : memory_controller
    bit ready_next;
    int index;
    mem_cycle++;
    if (s_axis_tready === 1'b1)
      ready_cycles++;

    // Requests
    ready_next = power_up_done && ($urandom_range(0, 99) < request_ready_percent);
    if (request_hold == -1 || (request_hold >= 0 && req_data[47:42] == 6'(request_hold)))
      ready_next = 0;
    if (request_limit >= 0 && requests_taken >= request_limit)
      ready_next = 0;
    if (sync_rounds > 0 && (sync_armed || requests_answered < requests_taken)) begin
      index = slot(requests_answered);
      if (!sync_armed && req_valid === 1'b1 && !beat_presented && answer_beat == request_beats[index] - 1
          && request_due[index] <= ready_cycles) begin
        sync_armed      = 1;
        sync_ready_done = 0;
        sync_beat_done  = 0;
        sync_ready_wait = sync_offset > 0 ? sync_offset : 0;
        sync_beat_wait  = sync_offset < 0 ? -sync_offset : 0;
      end
      ready_next = sync_armed && !sync_ready_done && sync_ready_wait == 0;
    end
    if (power_up_done && rst_mem_n && last_req_valid && !last_req_ready) begin
      if (req_valid !== 1'b1)
        fail("req_valid fell before the request was taken");
      else if (req_data !== last_req_data)
        fail($sformatf("req_data changed from 0x%012h to 0x%012h before it was taken", last_req_data, req_data));
    end
    last_req_valid = rst_mem_n && req_valid === 1'b1;
    last_req_data  = req_data;
    last_req_ready = ready_next;
    if (req_valid === 1'b1 && ready_next)
      take_request();
    req_ready = ready_next;
    if (sync_armed && ready_next && req_valid === 1'b1)
      sync_ready_done = 1;

    // Answers
    if (!beat_presented) begin
      if (stray_beats > 0 && requests_answered == requests_taken && answer_beat == 0) begin
        stray_active   = 1;
        beat_data      = memory_word(6'h3F, 32'hFFFF_0000 + stray_beats);
        beat_user      = 6'(stray_beats);
        beat_last      = (stray_beats == 1);
        beat_presented = 1;
      end else if (!stray_active && requests_answered < requests_taken) begin
        index = slot(requests_answered);
        if (sync_rounds > 0 && answer_beat == request_beats[index] - 1) begin
          if (sync_armed && !sync_beat_done && sync_beat_wait == 0) begin
            make_beat(index, answer_beat, beat_data, beat_user, beat_last);
            beat_presented = 1;
            sync_beat_done = 1;
          end
        end else if (request_due[index] <= ready_cycles
                     && !(last_beat_held && answer_beat == request_beats[index] - 1 && mem_cycle < last_beat_cycle)
                     && (request_epoch[index] != mem_epoch || $urandom_range(0, 99) < valid_percent)) begin
          make_beat(index, answer_beat, beat_data, beat_user, beat_last);
          beat_presented = 1;
        end
      end
    end
    s_axis_tvalid = beat_presented;
    s_axis_tdata  = beat_data;
    s_axis_tuser  = beat_user;
    s_axis_tlast  = beat_last;
    if (beat_presented && s_axis_tready === 1'b1) begin
      beat_taken(beat_data, beat_user, beat_last);
      beat_presented = 0;
    end

    // Next sync round once both sides are done
    if (sync_armed) begin
      if (sync_ready_wait > 0)
        sync_ready_wait--;
      if (sync_beat_wait > 0)
        sync_beat_wait--;
      if (sync_ready_done && sync_beat_done) begin
        sync_armed = 0;
        sync_rounds--;
        sync_offset++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Ingest and request port checks
  // ---------------------------------------------------------------

  always @(posedge bench_clk_mem) begin : ingest_checks
    if (!rst_mem_n)
      mem_release_cycle <= mem_cycle + 1;
    if (power_up_done && rst_mem_n && !mem_in_reset()) begin
      if (s_axis_tready !== 1'b1)
        fail($sformatf("s_axis_tready is %b while the clk_mem logic is out of reset", s_axis_tready));
      if ($isunknown(req_valid) || (req_valid && $isunknown(req_data)))
        fail("req_valid or req_data unknown");
    end
  end

  property ingest_closed_in_reset;
    @(posedge bench_clk_mem) disable iff (!power_up_done)
      !rst_mem_n |-> (s_axis_tready === 1'b0 && req_valid === 1'b0);
  endproperty

  assert_ingest_reset : assert property (ingest_closed_in_reset)
    else fail("s_axis_tready or req_valid high during rst_mem_n");

  // ---------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------

  localparam int BUS_OK      = 0;
  localparam int BUS_ABORTED = 1;
  localparam int BUS_TIMEOUT = 2;
  localparam int BUS_WAIT_LIMIT = 2000;

  bit bus_busy  = 0;
  bit bus_quick = 0;

  task automatic bus_idle();
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
  endtask

  // AW and W start after independent random waits, so either can lead.
  task automatic bus_write_cycles(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output int status);
    int aw_wait;
    int w_wait;
    int cycles;
    int answer_cycles;
    bit aw_done;
    bit w_done;
    aw_wait  = bus_quick ? 0 : int'($urandom_range(0, 2));
    w_wait   = bus_quick ? 0 : int'($urandom_range(0, 2));
    aw_done  = 0;
    w_done   = 0;
    cycles   = 0;
    answer_cycles = 0;
    response = 2'b11;
    status   = BUS_TIMEOUT;
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = strobe;
    forever begin
      @(posedge bench_clk_cfg);
      if (!rst_cfg_n) begin
        bus_idle();
        status = BUS_ABORTED;
        break;
      end
      s_axil_awvalid = !aw_done && aw_wait == 0;
      s_axil_wvalid  = !w_done && w_wait == 0;
      s_axil_bready  = bus_quick || $urandom_range(0, 3) != 0;
      if (s_axil_bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("write response before the write to 0x%04h was taken", address));
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        response = s_axil_bresp;
        status   = BUS_OK;
        break;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (aw_done && w_done && s_axil_bvalid !== 1'b1) begin
        answer_cycles++;
        if (answer_cycles == BUS_ANSWER_CYCLES + 2)
          fail($sformatf("write to 0x%04h not answered within 32 clk_cfg cycles", address));
      end
      if (++cycles > BUS_WAIT_LIMIT) begin
        fail($sformatf("write to 0x%04h hangs", address));
        bus_idle();
        break;
      end
    end
  endtask

  task automatic bus_read_cycles(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output int status);
    int ar_wait;
    int cycles;
    int answer_cycles;
    bit ar_done;
    ar_wait  = bus_quick ? 0 : int'($urandom_range(0, 2));
    ar_done  = 0;
    cycles   = 0;
    answer_cycles = 0;
    data     = '0;
    response = 2'b11;
    status   = BUS_TIMEOUT;
    s_axil_araddr = address;
    forever begin
      @(posedge bench_clk_cfg);
      if (!rst_cfg_n) begin
        bus_idle();
        status = BUS_ABORTED;
        break;
      end
      s_axil_arvalid = !ar_done && ar_wait == 0;
      s_axil_rready  = bus_quick || $urandom_range(0, 3) != 0;
      if (s_axil_rvalid === 1'b1 && !ar_done)
        fail($sformatf("read data before the read of 0x%04h was taken", address));
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        status   = BUS_OK;
        if (response == RESP_SLVERR && data != 0)
          fail($sformatf("SLVERR read of 0x%04h returned 0x%08h, not 0", address, data));
        break;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        ar_done = 1;
      if (ar_wait > 0)
        ar_wait--;
      if (ar_done && s_axil_rvalid !== 1'b1) begin
        answer_cycles++;
        if (answer_cycles == BUS_ANSWER_CYCLES + 2)
          fail($sformatf("read of 0x%04h not answered within 32 clk_cfg cycles", address));
      end
      if (++cycles > BUS_WAIT_LIMIT) begin
        fail($sformatf("read of 0x%04h hangs", address));
        bus_idle();
        break;
      end
    end
  endtask

  // One process runs every transfer. The tasks below only post a request
  // and wait for its answer, which keeps each call small when the bench
  // is compiled with its tasks inlined.
  bit          bus_post_write    = 0;
  logic [15:0] bus_post_address  = '0;
  logic [31:0] bus_post_data     = '0;
  logic [3:0]  bus_post_strobe   = '0;
  int          bus_post_serial   = 0;
  int          bus_answer_serial    = 0;
  logic [31:0] bus_answer_data      = '0;
  logic [1:0]  bus_answer_response  = '0;
  int          bus_answer_status    = 0;

  initial begin : bus_master
    logic [31:0] data;
    logic [1:0]  response;
    int          status;
    forever begin
      while (bus_post_serial == bus_answer_serial)
        @(bus_post_serial);
      data = bus_post_data;
      if (bus_post_write)
        bus_write_cycles(bus_post_address, bus_post_data, bus_post_strobe, response, status);
      else
        bus_read_cycles(bus_post_address, data, response, status);
      bus_answer_data     = data;
      bus_answer_response = response;
      bus_answer_status   = status;
      bus_answer_serial   = bus_post_serial;
    end
  end

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response,
                            output int status);
    int serial;
    while (bus_busy)
      @(posedge bench_clk_cfg);
    bus_busy        = 1;
    bus_post_write   = write;
    bus_post_address = address;
    bus_post_data    = data;
    bus_post_strobe  = strobe;
    serial          = bus_post_serial + 1;
    bus_post_serial  = serial;
    while (bus_answer_serial != serial)
      @(bus_answer_serial);
    read_data = bus_answer_data;
    response  = bus_answer_response;
    status    = bus_answer_status;
    bus_busy  = 0;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int status);
    logic [31:0] unused;
    bus_access(1, address, data, strobe, unused, response, status);
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int status);
    bus_access(0, address, 32'h0, 4'h0, data, response, status);
  endtask

  always @(posedge bench_clk_cfg) begin : axi_checks
    cfg_cycle++;
    if (!rst_cfg_n)
      cfg_release_cycle <= cfg_cycle + 1;
    if (power_up_done && rst_cfg_n && cfg_cycle - cfg_release_cycle > READY_AFTER_RESET) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, cfg_irq}))
        fail("AXI4-Lite control output or cfg_irq unknown");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        fail("s_axil_bresp unknown");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        fail("s_axil_rdata or s_axil_rresp unknown");
    end
  end

  // Response valid holds until its ready
  logic last_bvalid = 0;
  logic last_bready = 0;
  logic last_rvalid = 0;
  logic last_rready = 0;

  always @(posedge bench_clk_cfg) begin : response_stability
    if (power_up_done && rst_cfg_n && last_bvalid && !last_bready && s_axil_bvalid !== 1'b1)
      fail("s_axil_bvalid fell before s_axil_bready");
    if (power_up_done && rst_cfg_n && last_rvalid && !last_rready && s_axil_rvalid !== 1'b1)
      fail("s_axil_rvalid fell before s_axil_rready");
    last_bvalid = rst_cfg_n && s_axil_bvalid === 1'b1;
    last_bready = s_axil_bready;
    last_rvalid = rst_cfg_n && s_axil_rvalid === 1'b1;
    last_rready = s_axil_rready;
  end

  property bus_closed_in_reset;
    @(posedge bench_clk_cfg) disable iff (!power_up_done) !rst_cfg_n |->
      ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, cfg_irq} === 6'b0);
  endproperty

  assert_bus_reset : assert property (bus_closed_in_reset)
    else fail("an AXI4-Lite ready or valid, or cfg_irq, is high during rst_cfg_n");

  // ---------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    int         status;
    bus_write(address, data, 4'hF, response, status);
    if (status != BUS_OK || response != RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%04h: response %0d, status %0d", data, address, response, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    int         status;
    bus_read(address, data, response, status);
    if (status != BUS_OK || response != RESP_OKAY)
      fail($sformatf("read of 0x%04h: response %0d, status %0d", address, response, status));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data,
                     expected, mask));
  endtask

  task automatic expect_slverr_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input string reason);
    logic [1:0] response;
    int         status;
    bus_write(address, data, strobe, response, status);
    if (status != BUS_OK || response != RESP_SLVERR)
      fail($sformatf("write to 0x%04h (%s): response %0d status %0d, expected SLVERR", address, reason,
                     response, status));
  endtask

  task automatic expect_slverr_read(input logic [15:0] address, input string reason);
    logic [1:0]  response;
    logic [31:0] data;
    int          status;
    bus_read(address, data, response, status);
    if (status != BUS_OK || response != RESP_SLVERR)
      fail($sformatf("read of 0x%04h (%s): response %0d status %0d, expected SLVERR", address, reason,
                     response, status));
  endtask

  // ---------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------

  // Header settings are read at each frame start, and a builder works up
  // to a frame ahead of its port, so a frame may carry any value that was
  // in force shortly before it started.
  localparam int HISTORY = 64;

  logic [7:0]  scid_value     = 8'h00;
  bit          replay_value   = 1;
  logic [7:0]  scid_history   [HISTORY];
  bit          replay_history [HISTORY];
  real         history_time   [HISTORY];
  int          history_count  = 0;

  task automatic record_settings();
    scid_history[history_count % HISTORY]   = scid_value;
    replay_history[history_count % HISTORY] = replay_value;
    history_time[history_count % HISTORY]   = $realtime;
    history_count++;
  endtask

  function automatic bit setting_seen(bit replay, logic [7:0] value, real from_time, real to_time);
    int  first;
    real in_force_until;
    first = history_count > HISTORY ? history_count - HISTORY : 0;
    for (int entry = history_count - 1; entry >= first; entry--) begin
      in_force_until = (entry == history_count - 1) ? 1.0e12 : history_time[(entry + 1) % HISTORY];
      if (in_force_until >= from_time && history_time[entry % HISTORY] <= to_time
          && (replay ? replay_history[entry % HISTORY] == value[0] : scid_history[entry % HISTORY] == value))
        return 1;
    end
    return 0;
  endfunction

  task automatic set_scid_value(input logic [7:0] value);
    scid_value = value;
    record_settings();
  endtask
  logic [1:0]  rate_select    = 2'b11;

  int          vc_vcid        [CHANNELS];
  int          vc_old_vcid    [CHANNELS];
  real         vc_disabled_at [CHANNELS];
  real         vc_enabled_at  [CHANNELS];
  int          vcid_channel   [STREAMS][64];

  function automatic int default_vcid(int stream, int vc);
    return (vc * 5 + stream * 11 + 3) % 62;
  endfunction

  task automatic clear_vc_map();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vcid = 0; vcid < 64; vcid++)
        vcid_channel[stream][vcid] = -1;
    for (int index = 0; index < CHANNELS; index++) begin
      vc_vcid[index]        = 0;
      vc_old_vcid[index]    = -1;
      vc_disabled_at[index] = -1.0;
      vc_enabled_at[index]  = 0.0;
    end
  endtask

  task automatic set_scid(input logic [7:0] value);
    set_scid_value(value);
    write_register(REG_SPACECRAFT_ID, {24'h0, value});
  endtask

  task automatic set_control(input bit enable, input bit replay);
    replay_value = replay;
    record_settings();
    if (enable)
      playback_enabled = 1;
    write_register(REG_CONTROL, {30'h0, replay, enable});
    playback_enabled = enable;
  endtask

  task automatic set_vc(input int stream, input int vc, input bit enable, input int vcid);
    int index;
    index = channel(stream, vc);
    if (vcid != vc_vcid[index] && vcid_channel[stream][vc_vcid[index]] == index) begin
      if (vc_enabled[index])
        vc_old_vcid[index] = vc_vcid[index];
      else
        vcid_channel[stream][vc_vcid[index]] = -1;
    end
    vc_vcid[index] = vcid;
    vcid_channel[stream][vcid] = index;
    if (!enable && vc_enabled[index]) begin
      vc_disable_commit[index] = 0;
      vc_after_disable[index]  = 0;
    end
    if (enable && !vc_enabled[index])
      vc_enabled_at[index] = 1.0e12;
    vc_enabled[index] = enable;
    write_register(vc_config_address(stream, vc), {18'h0, 6'(vcid), 7'h0, enable});
    if (!enable) begin
      vc_disable_commit[index] = 1;
      vc_disabled_at[index]    = $realtime;
    end else begin
      if (vc_enabled_at[index] > $realtime)
        vc_enabled_at[index] = $realtime;
      vc_disabled_at[index] = -1.0;
    end
  endtask

  // DESC_CONTROL stores the staged address, so the expectation changes
  // when the write starts and the old state may still issue one request.
  task automatic write_descriptor_control(input int index, input logic [31:0] control);
    descriptor_t written;
    int          owner_channel;
    written = {control[31], control[30:29], control[28:25], control[24:19], staged_address, control[18:0]};
    owner_channel = channel(desc_expected[index].stream, desc_expected[index].vc);
    if (vc_owner[owner_channel] == index && (!written.enable || written.stream != desc_expected[index].stream
                                             || written.vc != desc_expected[index].vc))
      vc_owner[owner_channel] = -1;
    desc_former[index]       = desc_expected[index];
    desc_former_valid[index] = desc_expected[index].enable && desc_expected[index].remaining != 0;
    desc_commit_seen[index]  = 0;
    desc_after_commit[index] = 0;
    desc_expected[index]     = written;
    write_register(desc_control_address(index), control);
    desc_commit_seen[index]  = 1;
  endtask

  task automatic write_descriptor_address(input logic [31:0] address);
    staged_address = address;
    write_register(desc_address_address(0), address);
  endtask

  task automatic program_descriptor(input int index, input bit enable, input int stream, input int vc,
                                    input logic [5:0] file_id, input logic [31:0] address, input int remaining);
    write_descriptor_address(address);
    write_descriptor_control(index, desc_control_word(enable, stream, vc, file_id, remaining));
  endtask

  task automatic set_pause(input int index, input bit paused);
    logic [31:0] bits;
    int          base;
    if (paused && !desc_paused[index]) begin
      pause_commit_seen[index]  = 0;
      pause_after_commit[index] = 0;
    end
    desc_paused[index] = paused;
    base = index < 32 ? 0 : 32;
    bits = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      bits[bit_index] = desc_paused[base + bit_index];
    write_register(index < 32 ? REG_PAUSE_LO : REG_PAUSE_HI, bits);
    if (paused)
      pause_commit_seen[index] = 1;
  endtask

  task automatic set_rate(input logic [1:0] rates);
    for (int carrier = 0; carrier < 2; carrier++)
      if (rates[carrier] != rate_select[carrier])
        switch_requested[carrier] = 1;
    rate_select = rates;
    write_register(REG_RATE_SELECT, {30'h0, rates});
  endtask

  task automatic wait_rate_settled(input int limit_ns);
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      read_register(REG_RATE_STATUS, status);
      if (status[3:0] == {2'b00, rate_select} && !switch_requested[0] && !switch_requested[1])
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("RATE_STATUS 0x%01h does not settle to rate 0x%01h", status[3:0], rate_select));
        break;
      end
      #(200.0);
    end
  endtask

  // ---------------------------------------------------------------
  // Playback plans
  // ---------------------------------------------------------------

  int          plan_count = 0;
  int          plan_stream  [DESCRIPTORS];
  int          plan_vc      [DESCRIPTORS];
  logic [5:0]  plan_file    [DESCRIPTORS];
  logic [31:0] plan_address [DESCRIPTORS];
  int          plan_length  [DESCRIPTORS];
  bit          channel_used [CHANNELS];

  task automatic plan_clear();
    plan_count = 0;
    for (int index = 0; index < CHANNELS; index++)
      channel_used[index] = 0;
  endtask

  task automatic plan_add(input int stream, input int vc, input int length);
    plan_stream[plan_count]  = stream;
    plan_vc[plan_count]      = vc;
    plan_file[plan_count]    = 6'(plan_count);
    plan_address[plan_count] = {$urandom_range(0, 32'h7FF), 20'h0} + 32'(plan_count * 32'h1_0000);
    plan_length[plan_count]  = length;
    channel_used[channel(stream, vc)] = 1;
    plan_count++;
  endtask

  // Every descriptor is written before playback is enabled, because the
  // descriptor SRAM is undefined after power-up.
  task automatic apply_plan(input bit write_all);
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < VC_COUNT; vc++)
        if (channel_used[channel(stream, vc)])
          set_vc(stream, vc, 1, default_vcid(stream, vc));
    for (int index = 0; index < plan_count; index++)
      program_descriptor(index, 1, plan_stream[index], plan_vc[index], plan_file[index], plan_address[index],
                         plan_length[index]);
    if (write_all)
      for (int index = plan_count; index < DESCRIPTORS; index++)
        write_descriptor_control(index, desc_control_word(0, 0, 0, 6'(index), 0));
  endtask

  function automatic bit stream_has_data(int stream);
    for (int index = 0; index < DESCRIPTORS; index++)
      if (desc_expected[index].enable && desc_expected[index].remaining != 0 && desc_expected[index].stream == stream
          && !desc_paused[index] && vc_enabled[channel(stream, desc_expected[index].vc)])
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------
  // Modulator model
  // ---------------------------------------------------------------

  bit  sample_on_hr     [2];
  bit  rate_seen        [2];
  bit  switch_pending   [2];
  bit  switch_requested [2];
  bit  last_strobe      [2];
  logic [16:0] last_word [STREAMS];
  bit  carrier_running  [2];
  bit  carrier_in_reset [2];
  int  switch_serial    [2];
  int  switches_done    [2];
  real hold_start       [2];
  real rate_changed_at  [2];
  real word_period      [2];

  function automatic logic carrier_rate(int carrier);
    return carrier == 0 ? mod_a_rate : mod_b_rate;
  endfunction

  function automatic logic carrier_strobe(int carrier);
    return carrier == 0 ? mod_a_strobe : mod_b_strobe;
  endfunction

  function automatic logic [15:0] port_data(int port);
    case (port)
      0:       return mod0_data;
      1:       return mod1_data;
      2:       return mod2_data;
      default: return mod3_data;
    endcase
  endfunction

  function automatic logic port_start(int port);
    case (port)
      0:       return mod0_start;
      1:       return mod1_start;
      2:       return mod2_start;
      default: return mod3_start;
    endcase
  endfunction

  // The modulator changes over at a random time up to the contract's
  // limit after it first sees the new rate.
  task automatic schedule_changeover(input int carrier, input bit high_rate);
    int serial;
    real delay;
    switch_serial[carrier]++;
    serial = switch_serial[carrier];
    delay  = ($urandom_range(0, 3) == 0) ? SWITCH_LIMIT : $urandom_range(0, int'(SWITCH_LIMIT * 1000)) / 1000.0;
    switch_pending[carrier] = 1;
    fork
      begin
        #(delay);
        if (switch_serial[carrier] == serial) begin
          sample_on_hr[carrier]   = high_rate;
          word_period[carrier]    = high_rate ? 10.0 : 40.0;
          switch_pending[carrier] = 0;
        end
      end
    join_none
  endtask

  task automatic modulator_sample(input int carrier);
    logic rate;
    logic strobe;
    logic [15:0] data [2];
    logic start [2];
    rate    = carrier_rate(carrier);
    strobe  = carrier_strobe(carrier);
    data[0] = port_data(2 * carrier);
    data[1] = port_data(2 * carrier + 1);
    start[0] = port_start(2 * carrier);
    start[1] = port_start(2 * carrier + 1);

    if (scan_clocking)
      return;

    // Carrier in reset
    if (!rst_mod_n || !power_up_done) begin
      if (power_up_done && carrier_in_reset[carrier]
          && ({rate, strobe, start[0], start[1]} !== 4'b1000 || data[0] !== 16'h0 || data[1] !== 16'h0))
        fail($sformatf("carrier %s ports not at their reset values during rst_mod_n: rate %b strobe %b start %b%b data 0x%04h 0x%04h",
                       carrier ? "b" : "a", rate, strobe, start[0], start[1], data[0], data[1]));
      carrier_in_reset[carrier] = 1;
      last_strobe[carrier]     = 0;
      last_word[2 * carrier]     = '0;
      last_word[2 * carrier + 1] = '0;
      rate_seen[carrier]       = 1;
      rate_changed_at[carrier] = $realtime;
      sample_on_hr[carrier]    = 1;
      word_period[carrier]     = 10.0;
      switch_pending[carrier]  = 0;
      switch_serial[carrier]++;
      carrier_running[carrier] = 0;
      grid_reset(2 * carrier);
      grid_reset(2 * carrier + 1);
      return;
    end
    carrier_in_reset[carrier] = 0;
    if (power_up_done && $isunknown({rate, strobe, start[0], start[1], data[0], data[1]})) begin
      fail($sformatf("carrier %s port unknown", carrier ? "b" : "a"));
      return;
    end

    // Word held while the strobe holds
    if (strobe == last_strobe[carrier])
      for (int side = 0; side < 2; side++)
        if ({start[side], data[side]} !== last_word[2 * carrier + side])
          fail($sformatf("port %0d changed its word to 0x%04h (start %b) with no strobe toggle, holding 0x%04h",
                         2 * carrier + side, data[side], start[side], last_word[2 * carrier + side][15:0]));

    // Rate change seen
    if (rate != rate_seen[carrier]) begin
      rate_seen[carrier] = rate;
      rate_changed_at[carrier] = $realtime;
      if (strobe != last_strobe[carrier])
        fail($sformatf("carrier %s sent a new word in the sample where mod_x_rate changed", carrier ? "b" : "a"));
      if (!carrier_running[carrier] && power_up_done && rate !== rate_select[carrier])
        fail($sformatf("carrier %s changed mod_x_rate to %b before its first word after rst_mod_n, RATE_SELECT asks %b",
                       carrier ? "b" : "a", rate, rate_select[carrier]));
      schedule_changeover(carrier, rate);
      return;
    end

    // Word taken
    if (strobe != last_strobe[carrier]) begin
      last_strobe[carrier] = strobe;
      if (switch_pending[carrier])
        fail($sformatf("carrier %s sent a new word before the modulator's change-over limit", carrier ? "b" : "a"));
      if (carrier_running[carrier] && hold_start[carrier] >= 0.0 && $realtime - hold_start[carrier] > 1500.0)
        fail($sformatf("carrier %s held its word for %0.1f ns", carrier ? "b" : "a",
                       $realtime - hold_start[carrier]));
      if (hold_start[carrier] >= 0.0 && switch_requested[carrier] && !switch_pending[carrier]
          && sample_on_hr[carrier] == rate_select[carrier]) begin
        switch_requested[carrier] = 0;
        switches_done[carrier]++;
      end
      if (!carrier_running[carrier] && power_up_done && rate !== rate_select[carrier])
        fail($sformatf("carrier %s sent its first word after rst_mod_n at rate %b, RATE_SELECT asks %b",
                       carrier ? "b" : "a", rate, rate_select[carrier]));
      hold_start[carrier]      = -1.0;
      carrier_running[carrier] = 1;
      last_word[2 * carrier]     = {start[0], data[0]};
      last_word[2 * carrier + 1] = {start[1], data[1]};
      take_word(2 * carrier, data[0], start[0]);
      take_word(2 * carrier + 1, data[1], start[1]);
    end else if (carrier_running[carrier]) begin
      if (hold_start[carrier] < 0.0) begin
        hold_start[carrier] = $realtime;
        if (!switch_requested[carrier])
          fail($sformatf("carrier %s stalled: no new word at a modulator edge, and no rate switch was asked for",
                         carrier ? "b" : "a"));
      end
    end
  endtask

  always @(posedge bench_clk_hr) begin : modulator_high_rate
    for (int carrier = 0; carrier < 2; carrier++)
      if (sample_on_hr[carrier])
        modulator_sample(carrier);
  end

  always @(posedge bench_clk_lr) begin : modulator_low_rate
    for (int carrier = 0; carrier < 2; carrier++)
      if (!sample_on_hr[carrier])
        modulator_sample(carrier);
  end

  // A glitch on a carrier clock shows as two strobe toggles closer than
  // the high-rate period.
  real strobe_toggle_time [2];
  real first_word_time    [2];

  always @(mod_a_strobe) begin : strobe_spacing_a
    if (rst_mod_n && strobe_toggle_time[0] > 0.0 && $realtime - strobe_toggle_time[0] < 9.9)
      fail($sformatf("mod_a_strobe toggled %0.3f ns after its last toggle", $realtime - strobe_toggle_time[0]));
    strobe_toggle_time[0] = rst_mod_n ? $realtime : -1.0;
    if (rst_mod_n && first_word_time[0] < 0.0)
      first_word_time[0] = $realtime;
  end

  always @(mod_b_strobe) begin : strobe_spacing_b
    if (rst_mod_n && strobe_toggle_time[1] > 0.0 && $realtime - strobe_toggle_time[1] < 9.9)
      fail($sformatf("mod_b_strobe toggled %0.3f ns after its last toggle", $realtime - strobe_toggle_time[1]));
    strobe_toggle_time[1] = rst_mod_n ? $realtime : -1.0;
    if (rst_mod_n && first_word_time[1] < 0.0)
      first_word_time[1] = $realtime;
  end

  // ---------------------------------------------------------------
  // CADU assembly
  // ---------------------------------------------------------------

  logic [15:0] cadu_word   [STREAMS][CADU_WORDS];
  int          grid_position [STREAMS];
  bit          grid_valid    [STREAMS];
  bit          in_cadu       [STREAMS];
  bit          in_fill       [STREAMS];
  real         cadu_start_time [STREAMS];
  int          cadu_epoch    [STREAMS];
  bit          cadu_in_window [STREAMS];
  longint      cadu_start_cycle [STREAMS];
  int          cadu_starts   [STREAMS];

  int          cadus_data    [STREAMS];
  int          cadus_idle    [STREAMS];
  int          cadus_cut     [STREAMS];
  int          fill_periods  [STREAMS];

  bit          window_open   = 0;
  int          window_length = 0;
  int          window_period [STREAMS];
  int          window_data   [STREAMS];
  real         window_first  = -1.0;
  real         window_last   = 0.0;

  task automatic grid_reset(input int port);
    grid_position[port] = 0;
    in_cadu[port]       = 0;
    in_fill[port]       = 0;
  endtask

  task automatic take_word(input int port, input logic [15:0] data, input logic start);
    int position;
    position = grid_position[port];
    if (position == 0) begin
      in_cadu[port] = 0;
      in_fill[port] = 0;
      cadu_in_window[port] = 0;
      if (window_open && window_period[port] < window_length) begin
        window_period[port]++;
        cadu_in_window[port] = 1;
        if (window_first < 0.0)
          window_first = $realtime;
        window_last = $realtime;
      end
      if (start) begin
        in_cadu[port]         = 1;
        cadu_start_time[port] = $realtime;
        cadu_start_cycle[port] = mem_cycle;
        cadu_starts[port]++;
        cadu_epoch[port]      = mem_epoch;
        if (data != SYNC_HIGH)
          fail($sformatf("port %0d word 0 with modN_start is 0x%04h, not 0x1ACF", port, data));
      end else begin
        in_fill[port] = 1;
        fill_periods[port]++;
        if ($realtime > fill_allowed_until[port])
          fail($sformatf("port %0d sends a fill period with no reset or flush before it", port));
      end
    end else if (start) begin
      fail($sformatf("port %0d modN_start high at grid word %0d", port, position));
    end
    if (in_cadu[port])
      cadu_word[port][position] = data;
    if (in_fill[port] && data != 16'h0000)
      fail($sformatf("port %0d fill word %0d is 0x%04h", port, position, data));
    if (position == CADU_WORDS - 1) begin
      grid_position[port] = 0;
      if (in_cadu[port])
        judge_cadu(port);
      in_cadu[port] = 0;
      in_fill[port] = 0;
    end else begin
      grid_position[port] = position + 1;
    end
  endtask

  // ---------------------------------------------------------------
  // CADU scoreboard
  // ---------------------------------------------------------------

  logic [7:0] randomizer_table [FRAME_OCTETS];
  logic [7:0] frame_octet      [FRAME_OCTETS];

  task automatic build_randomizer_table();
    logic [7:0]  state;
    logic [15:0] step;
    state = 8'hFF;
    for (int index = 0; index < FRAME_OCTETS; index++) begin
      step  = randomizer_step(state);
      state = step[15:8];
      randomizer_table[index] = step[7:0];
    end
  endtask

  function automatic logic [7:0] raw_octet(int port, int index);
    logic [15:0] word;
    word = cadu_word[port][index / 2];
    return (index % 2 == 0) ? word[15:8] : word[7:0];
  endfunction

  // A flush may lose up to three frames of its stream, so the first
  // whole frame of a VC after one may skip counts.
  task automatic check_count(input int port, input string name, input int expected, input int seen,
                             input int flushes_since, output bit ok);
    int gap;
    ok  = 1;
    gap = (seen - expected) & 24'hFF_FFFF;
    if (gap == 0)
      return;
    if (flushes_since > 0 && gap <= LOST_FRAMES_MAX * flushes_since) begin
      if (flushes_since == 1) begin
        flush_lost[port] += gap;
        if (flush_lost[port] > LOST_FRAMES_MAX)
          fail($sformatf("port %0d lost %0d frames in one flush, %0d of them on %s", port, flush_lost[port], gap,
                         name));
      end
      return;
    end
    ok = 0;
    fail($sformatf("port %0d %s frame count 0x%06h, expected 0x%06h", port, name, seen, expected));
  endtask

  task automatic judge_cadu(input int port);
    logic [15:0] crc;
    logic [15:0] fecf;
    logic [7:0]  scid;
    logic [5:0]  vcid;
    logic [23:0] count;
    logic [7:0]  signaling;
    bit          near_flush;
    bit          ok;
    int          epoch;
    int          index;
    int          stream;
    real         frame_time;

    stream     = port;
    frame_time = 514.0 * word_period[port / 2];
    near_flush = (cadu_start_time[port] <= mem_assert_time + 300.0 && $realtime >= mem_assert_time)
                 || (cadu_start_time[port] <= stop_end_time && $realtime >= stop_start_time)
                 || (cadu_start_time[port] <= mod_assert_time + 300.0 && $realtime >= mod_assert_time);
    epoch = cadu_epoch[port];

    // Sync marker and FECF
    for (int octet = 0; octet < FRAME_OCTETS; octet++)
      frame_octet[octet] = raw_octet(port, octet + 4) ^ randomizer_table[octet];
    crc = CRC_PRESET;
    for (int octet = 0; octet < FECF_OCTET; octet++)
      crc = crc16_update(crc, frame_octet[octet]);
    fecf = {frame_octet[FECF_OCTET], frame_octet[FECF_OCTET + 1]};
    if (cadu_word[port][1] != SYNC_LOW || crc != fecf) begin
      if (near_flush && cadu_word[port][CADU_WORDS - 1] == 16'h0000
          && (cadu_word[port][1] == SYNC_LOW || cadu_word[port][1] == 16'h0000)) begin
        cadus_cut[port]++;
        if (frame_trace)
          note($sformatf("port %0d CADU from %0.1f ns cut by a flush", port, cadu_start_time[port]));
        return;
      end
      fail($sformatf("port %0d CADU from %0.1f ns: sync 0x%04h%04h, FECF 0x%04h, computed 0x%04h", port,
                     cadu_start_time[port], cadu_word[port][0], cadu_word[port][1], fecf, crc));
      return;
    end

    // Primary header
    scid      = {frame_octet[0][5:0], frame_octet[1][7:6]};
    vcid      = frame_octet[1][5:0];
    count     = {frame_octet[2], frame_octet[3], frame_octet[4]};
    signaling = frame_octet[5];
    if (frame_trace)
      note($sformatf("port %0d CADU from %0.1f ns: VCID %0d count %0d", port, cadu_start_time[port], vcid, count));
    if (frame_octet[0][7:6] != 2'b01)
      fail($sformatf("port %0d TFVN %b", port, frame_octet[0][7:6]));
    if (!setting_seen(0, scid, cadu_start_time[port] - 3.0 * frame_time, cadu_start_time[port]))
      fail($sformatf("port %0d SCID 0x%02h, expected 0x%02h", port, scid, scid_value));
    if (signaling[6:0] != 7'h0)
      fail($sformatf("port %0d signaling field 0x%02h", port, signaling));

    // Idle frame
    if (vcid == IDLE_VCID) begin
      cadus_idle[port]++;
      if (signaling[7])
        fail($sformatf("port %0d idle frame with replay flag 1", port));
      for (int octet = HEADER_OCTETS; octet < FECF_OCTET; octet++)
        if (frame_octet[octet] != 8'h00) begin
          fail($sformatf("port %0d idle frame octet %0d is 0x%02h", port, octet, frame_octet[octet]));
          break;
        end
      check_count(port, "idle", idle_next[parity(epoch)][stream], int'(count),
                  flush_serial[stream] - idle_flush_seen[parity(epoch)][stream], ok);
      idle_next[parity(epoch)][stream]       = (int'(count) + 1) & 24'hFF_FFFF;
      idle_flush_seen[parity(epoch)][stream] = flush_serial[stream];
      check_idle_choice(port, epoch);
      if (idle_rule && stream_primed[stream] >= 0.0 && cadu_start_time[port] > stream_primed[stream] + 2.0 * frame_time
          && stream_has_data(stream))
        fail($sformatf("port %0d sent an idle frame while its descriptors hold data", port));
      return;
    end

    // Data frame
    index = vcid_channel[stream][vcid];
    if (index < 0) begin
      fail($sformatf("port %0d frame with VCID %0d, which no enabled VC of stream %0d has", port, vcid, stream));
      return;
    end
    if (vc_old_vcid[index] >= 0 && vcid == vc_vcid[index]) begin
      vcid_channel[stream][vc_old_vcid[index]] = -1;
      vc_old_vcid[index] = -1;
    end
    if (!setting_seen(1, {7'h0, signaling[7]}, cadu_start_time[port] - 3.0 * frame_time, cadu_start_time[port]))
      fail($sformatf("port %0d replay flag %0d, expected %0d", port, signaling[7], replay_value));
    if (vc_disabled_at[index] >= 0.0 && cadu_start_time[port] > vc_disabled_at[index] + 3.0 * frame_time)
      fail($sformatf("port %0d frame of VC %0d after the VC was disabled", port, index % VC_COUNT));

    check_count(port, $sformatf("VC %0d", index % VC_COUNT), vc_next_count[parity(epoch)][index], int'(count),
                flush_serial[stream] - vc_flush_seen[parity(epoch)][index], ok);
    vc_next_count[parity(epoch)][index] = (int'(count) + 1) & 24'hFF_FFFF;
    vc_flush_seen[parity(epoch)][index] = flush_serial[stream];
    cadus_data[port]++;
    if (cadu_in_window[port])
      window_data[port]++;
    if (int'(count) >= vc_delivered[parity(epoch)][index]) begin
      fail($sformatf("port %0d VC %0d frame count %0d, but only %0d blocks were delivered to it", port,
                     index % VC_COUNT, count, vc_delivered[parity(epoch)][index]));
      return;
    end
    block_sent_at[vc_block[parity(epoch)][index][count]] = cadu_start_time[port];
    check_data_field(port, vc_block[parity(epoch)][index][count], index % VC_COUNT, int'(count));
  endtask

  // The idle choice is made at most a full FIFO (259 words with the
  // output registers) before the CADU starts, so no enabled VC may have
  // held a full block for longer than that. Rate changes and blocks that
  // a flush may have lost are left out.
  task automatic check_idle_choice(input int port, input int epoch);
    real limit;
    real available;
    int  index;
    int  block;
    int  next;
    limit = 259.0 * 2.0 * word_period[port / 2] + 500.0;
    if (cadu_start_time[port] - rate_changed_at[port / 2] < 2.0 * limit)
      return;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      index = channel(port, vc);
      next  = vc_next_count[parity(epoch)][index];
      if (!vc_enabled[index] || next >= vc_delivered[parity(epoch)][index])
        continue;
      block = vc_block[parity(epoch)][index][next];
      if (block_flush[block] != flush_serial[port])
        continue;
      available = block_closed_at[block];
      if (vc_enabled_at[index] + 2.0 * 514.0 * word_period[port / 2] > available)
        available = vc_enabled_at[index] + 2.0 * 514.0 * word_period[port / 2];
      if (available < cadu_start_time[port] - limit) begin
        fail($sformatf("port %0d sent an idle frame from %0.1f ns, while VC %0d count %0d had been full since %0.1f ns",
                       port, cadu_start_time[port], vc, next, block_closed_at[block]));
        return;
      end
    end
  endtask

  task automatic check_data_field(input int port, input int block, input int vc, input int count);
    int         words;
    int         start;
    int         pad;
    logic [7:0] expected;
    logic [63:0] word;
    words = block_length[block];
    start = block_start[block];
    pad   = DATA_FIELD_OCTETS - 8 * words;
    for (int octet = 0; octet < DATA_FIELD_OCTETS; octet++) begin
      if (octet < 8 * words) begin
        word     = pool_word[start + octet / 8];
        expected = word[63 - 8 * (octet % 8) -: 8];
      end else begin
        expected = pad_octet(pad, octet - 8 * words);
      end
      if (frame_octet[HEADER_OCTETS + octet] != expected) begin
        fail($sformatf("port %0d VC %0d count %0d: data field octet %0d is 0x%02h, expected 0x%02h (%0d words)",
                       port, vc, count, octet, frame_octet[HEADER_OCTETS + octet], expected, words));
        return;
      end
    end
    if (packet_pattern)
      parse_packets(port, vc, count);
  endtask

  // Every data field must split into whole space packets.
  task automatic parse_packets(input int port, input int vc, input int count);
    int position;
    int length;
    int idle_packets;
    logic [10:0] apid;
    position     = 0;
    idle_packets = 0;
    while (position < DATA_FIELD_OCTETS) begin
      if (DATA_FIELD_OCTETS - position < 7) begin
        fail($sformatf("port %0d VC %0d count %0d: %0d octets left, shorter than a packet", port, vc, count,
                       DATA_FIELD_OCTETS - position));
        return;
      end
      apid   = {frame_octet[HEADER_OCTETS + position][2:0], frame_octet[HEADER_OCTETS + position + 1]};
      length = {frame_octet[HEADER_OCTETS + position + 4], frame_octet[HEADER_OCTETS + position + 5]} + 7;
      if (frame_octet[HEADER_OCTETS + position][7:3] != 5'b00000 || frame_octet[HEADER_OCTETS + position + 2][7:6] != 2'b11)
        fail($sformatf("port %0d VC %0d count %0d: packet header at octet %0d malformed", port, vc, count, position));
      if (idle_packets > 0)
        fail($sformatf("port %0d VC %0d count %0d: packet after the idle packet", port, vc, count));
      if (apid == IDLE_APID)
        idle_packets++;
      if (position + length > DATA_FIELD_OCTETS) begin
        fail($sformatf("port %0d VC %0d count %0d: packet at octet %0d runs past the data field", port, vc, count,
                       position));
        return;
      end
      position += length;
    end
  endtask

  // ---------------------------------------------------------------
  // Own CRC and randomizer against the model's vectors
  // ---------------------------------------------------------------

  logic [15:0] vector_words [CADU_WORDS];

  task automatic check_vector(input string file, input logic [5:0] vcid, input int count, input bit replay,
                              input logic [5:0] file_id, input logic [31:0] address, input int words);
    int block;
    int saved_failures;
    for (int index = 0; index < CADU_WORDS; index++)
      vector_words[index] = 16'hxxxx;
    $readmemh(file, vector_words);
    for (int index = 0; index < CADU_WORDS; index++)
      cadu_word[0][index] = vector_words[index];
    if ($isunknown(vector_words[CADU_WORDS - 1])) begin
      fail($sformatf("vector %s unreadable", file));
      return;
    end

    // Expected block in the last pool slot
    block = BLOCK_SLOTS - 1;
    block_start[block]  = POOL_WORDS - BLOCK_WORDS;
    block_length[block] = words;
    for (int index = 0; index < words; index++)
      pool_word[POOL_WORDS - BLOCK_WORDS + index] = memory_word(file_id, address + index);

    saved_failures = failures;
    check_header_and_fecf(file, vcid, count, replay);
    if (vcid != IDLE_VCID)
      check_data_field(0, block, vcid, count);
    if (failures != saved_failures)
      fail($sformatf("own CRC or randomizer disagrees with the model's vector %s", file));
  endtask

  task automatic check_header_and_fecf(input string file, input logic [5:0] vcid, input int count, input bit replay);
    logic [15:0] crc;
    for (int octet = 0; octet < FRAME_OCTETS; octet++)
      frame_octet[octet] = raw_octet(0, octet + 4) ^ randomizer_table[octet];
    crc = CRC_PRESET;
    for (int octet = 0; octet < FECF_OCTET; octet++)
      crc = crc16_update(crc, frame_octet[octet]);
    if (cadu_word[0][0] != SYNC_HIGH || cadu_word[0][1] != SYNC_LOW)
      fail($sformatf("%s: sync marker", file));
    if (crc != {frame_octet[FECF_OCTET], frame_octet[FECF_OCTET + 1]})
      fail($sformatf("%s: FECF 0x%02h%02h, own CRC 0x%04h", file, frame_octet[FECF_OCTET],
                     frame_octet[FECF_OCTET + 1], crc));
    if ({frame_octet[0], frame_octet[1]} != {2'b01, 8'h42, vcid})
      fail($sformatf("%s: identifier 0x%02h%02h", file, frame_octet[0], frame_octet[1]));
    if ({frame_octet[2], frame_octet[3], frame_octet[4]} != 24'(count) || frame_octet[5] != {replay, 7'h0})
      fail($sformatf("%s: count or signaling", file));
    if (vcid == IDLE_VCID)
      for (int octet = HEADER_OCTETS; octet < FECF_OCTET; octet++)
        if (frame_octet[octet] != 8'h00) begin
          fail($sformatf("%s: idle octet %0d is 0x%02h", file, octet, frame_octet[octet]));
          break;
        end
  endtask

  task automatic check_own_functions();
    logic [15:0] crc;
    logic [7:0]  sequence_octets [FRAME_OCTETS];
    for (int index = 0; index < FRAME_OCTETS; index++)
      sequence_octets[index] = 8'hxx;
    $readmemh("tests/cases/randomizer.hex", sequence_octets);
    for (int index = 0; index < FRAME_OCTETS; index++)
      if (sequence_octets[index] !== randomizer_table[index]) begin
        fail($sformatf("randomizer octet %0d is 0x%02h, the model's vector has 0x%02h", index,
                       randomizer_table[index], sequence_octets[index]));
        break;
      end

    // CRC-16 check value of "123456789"
    crc = CRC_PRESET;
    for (int index = 0; index < 9; index++)
      crc = crc16_update(crc, 8'h31 + 8'(index));
    if (crc != 16'h29B1)
      fail($sformatf("own CRC-16 of \"123456789\" is 0x%04h, not 0x29B1", crc));

    check_vector("tests/cases/cadu_data.hex", 6'd5, 24'h000123, 1, 6'd5, 32'h0000_1000, BLOCK_WORDS);
    check_vector("tests/cases/cadu_padded.hex", 6'd12, 24'hFF_FFFF, 0, 6'd9, 32'h0002_0000, 40);
    check_vector("tests/cases/cadu_idle.hex", IDLE_VCID, 7, 0, 6'd0, 32'h0, 0);
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  task automatic mem_flush_start();
    mem_assert_time = $realtime;
    for (int stream = 0; stream < STREAMS; stream++) begin
      flush_serial[stream]++;
      flush_lost[stream] = 0;
      fill_allowed_until[stream] = 1.0e12;
    end
    mem_epoch++;
    clear_epoch(mem_epoch);
    expected_drops = 0;
    reset_expectations();
    clear_vc_map();
    scid_value      = 8'h00;
    replay_value    = 1;
    record_settings();
    for (int carrier = 0; carrier < 2; carrier++)
      if (rate_select[carrier] != 1'b1)
        switch_requested[carrier] = 1;
    rate_select = 2'b11;
  endtask

  task automatic mod_flush_start();
    mod_assert_time = $realtime;
    for (int stream = 0; stream < STREAMS; stream++) begin
      flush_serial[stream]++;
      flush_lost[stream] = 0;
      fill_allowed_until[stream] = 1.0e12;
    end
    for (int carrier = 0; carrier < 2; carrier++) begin
      switch_requested[carrier] = 0;
      first_word_time[carrier]  = -1.0;
    end
  endtask

  // The flush of an underrun is counted when clk_mem runs again, because
  // its handshake needs clk_mem and the CADU in progress at the stop is
  // already in the FIFO.
  task automatic clock_stop_start();
    stop_start_time = $realtime;
    stop_end_time   = 1.0e12;
    for (int stream = 0; stream < STREAMS; stream++)
      fill_allowed_until[stream] = 1.0e12;
  endtask

  task automatic clock_stop_end();
    stop_end_time = $realtime;
    for (int stream = 0; stream < STREAMS; stream++) begin
      flush_serial[stream]++;
      flush_lost[stream] = 0;
    end
    flush_end();
  endtask

  task automatic flush_end();
    for (int stream = 0; stream < STREAMS; stream++)
      fill_allowed_until[stream] = $realtime + 4.0 * 514.0 * 40.0;
  endtask

  always @(negedge rst_mem_n) mem_flush_start();
  always @(negedge rst_mod_n) mod_flush_start();
  always @(posedge rst_mem_n) flush_end();
  always @(posedge rst_mod_n) flush_end();

  // Each reset at its minimum length, asserted inside the next clk_mem
  // cycle. It lands after the design's edge, never between a bench edge
  // and the design's, so the bench and the design agree on every
  // handshake of that cycle. The length is a whole number of clk_mem
  // periods, which keeps the release out of that gap too.
  task automatic pulse_reset(input bit mem, input bit cfg, input bit mod);
    @(posedge bench_clk_mem);
    #(0.5 + $urandom_range(0, 6500) / 1000.0);
    if (mem) rst_mem_n = 0;
    if (cfg) rst_cfg_n = 0;
    if (mod) rst_mod_n = 0;
    #(RESET_LENGTH);
    if (mem) rst_mem_n = 1;
    if (cfg) rst_cfg_n = 1;
    if (mod) rst_mod_n = 1;
  endtask

  // RATE_STATUS lags the ports, so a read answered before a carrier's
  // first word must still show it busy. The read during the reset waits
  // 400 ns for the carrier reset to reach clk_mem.
  task automatic pulse_mod_reset_checked();
    logic [31:0] status;
    real         release_time;
    fork
      pulse_reset(0, 0, 1);
      begin
        #(400.0);
        check_register(REG_RATE_STATUS, 32'hF, 32'hF, "RATE_STATUS rate and busy during rst_mod_n");
      end
    join
    release_time = $realtime;
    while (!run_finished) begin
      bus_quick = 1;
      read_register(REG_RATE_STATUS, status);
      bus_quick = 0;
      for (int carrier = 0; carrier < 2; carrier++)
        if (first_word_time[carrier] < 0.0 && !status[2 + carrier])
          fail($sformatf("RATE_STATUS busy_%s is 0 before the carrier's first word after rst_mod_n",
                         carrier ? "b" : "a"));
      if (first_word_time[0] >= 0.0 && first_word_time[1] >= 0.0)
        break;
      if ($realtime - release_time > 10000.0) begin
        fail("a carrier sent no word within 10 us after rst_mod_n");
        break;
      end
    end
  endtask

  task automatic wait_mem_cycles(input int cycles);
    repeat (cycles) @(posedge bench_clk_mem);
  endtask

  task automatic wait_cfg_cycles(input int cycles);
    repeat (cycles) @(posedge bench_clk_cfg);
  endtask

  // ---------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------

  task automatic start_bench();
    for (int stream = 0; stream < STREAMS; stream++) begin
      flush_serial[stream]       = 0;
      flush_lost[stream]         = 0;
      fill_allowed_until[stream] = 1.0e12;
      grid_position[stream]      = 0;
      in_cadu[stream]            = 0;
      in_fill[stream]            = 0;
      cadus_data[stream]         = 0;
      cadus_idle[stream]         = 0;
      cadus_cut[stream]          = 0;
      fill_periods[stream]       = 0;
      window_period[stream]      = 0;
      window_data[stream]        = 0;
      cadu_epoch[stream]         = 0;
      cadu_start_time[stream]    = 0.0;
      cadu_in_window[stream]     = 0;
      cadu_starts[stream]        = 0;
    end
    for (int carrier = 0; carrier < 2; carrier++) begin
      sample_on_hr[carrier]       = 1;
      rate_seen[carrier]          = 1;
      switch_pending[carrier]     = 0;
      switch_requested[carrier]   = 0;
      last_strobe[carrier]        = 0;
      carrier_running[carrier]    = 0;
      carrier_in_reset[carrier]   = 0;
      switch_serial[carrier]      = 0;
      switches_done[carrier]      = 0;
      hold_start[carrier]         = -1.0;
      word_period[carrier]        = 10.0;
      strobe_toggle_time[carrier] = -1.0;
      first_word_time[carrier]    = -1.0;
    end
    for (int index = 0; index < DESCRIPTORS; index++) begin
      desc_expected[index]     = '0;
      desc_former[index]       = '0;
      desc_commit_seen[index]  = 0;
      desc_after_commit[index] = 0;
      desc_requests[index]     = 0;
    end
    for (int kind = 0; kind < 5; kind++)
      answer_counts[kind] = 0;
    reset_expectations();
    clear_vc_map();
    clear_epoch(0);
    clear_epoch(1);
    build_randomizer_table();
    check_own_functions();

    fork
      memory_clocks();
      modulator_clock(1);
      modulator_clock(0);
      begin
        #(watchdog_limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_limit));
        finish_run();
      end
    join_none

    // Power-up: all three resets together at their minimum length. They
    // start high for 1 ns so that their fall reaches every asynchronous
    // reset. The design starts in an arbitrary state, and a flop whose
    // synchronized reset is already low sees no edge and takes its reset
    // value only at its first clock edge, so the port checks start after
    // this first reset.
    #(1.0);
    rst_mem_n = 0;
    rst_cfg_n = 0;
    rst_mod_n = 0;
    #(RESET_LENGTH);
    rst_mem_n = 1;
    rst_cfg_n = 1;
    rst_mod_n = 1;
    power_up_done = 1;
    wait_cfg_cycles(8);
  endtask

  task automatic wait_drain_end();
    while (in_drain_window())
      @(posedge bench_clk_mem);
    wait_mem_cycles(8);
  endtask

  // Each port sends this many more data frames
  task automatic wait_data_frames(input int frames_per_port, input real limit_ns);
    real start;
    bit  done;
    int  target [STREAMS];
    start = $realtime;
    for (int port = 0; port < STREAMS; port++)
      target[port] = cadus_data[port] + frames_per_port;
    forever begin
      done = 1;
      for (int port = 0; port < STREAMS; port++)
        if (cadus_data[port] < target[port])
          done = 0;
      if (done)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("ports sent %0d/%0d/%0d/%0d data frames, expected %0d/%0d/%0d/%0d within %0.0f ns",
                       cadus_data[0], cadus_data[1], cadus_data[2], cadus_data[3], target[0], target[1], target[2],
                       target[3], limit_ns));
        break;
      end
      #(500.0);
    end
  endtask

  // Every delivered block of the current epoch sent as a frame
  task automatic wait_queue_drained(input real limit_ns);
    real start;
    bit  done;
    start = $realtime;
    forever begin
      done = (requests_answered == requests_taken) && !beat_presented;
      for (int index = 0; index < CHANNELS; index++)
        if (vc_next_count[parity(mem_epoch)][index] < vc_delivered[parity(mem_epoch)][index])
          done = 0;
      for (int index = 0; index < DESCRIPTORS; index++)
        if (desc_expected[index].enable && desc_expected[index].remaining != 0)
          done = 0;
      if (done)
        break;
      if ($realtime - start > limit_ns) begin
        for (int index = 0; index < CHANNELS; index++)
          if (vc_next_count[parity(mem_epoch)][index] < vc_delivered[parity(mem_epoch)][index])
            fail($sformatf("stream %0d VC %0d sent %0d of its %0d blocks", index / VC_COUNT, index % VC_COUNT,
                           vc_next_count[parity(mem_epoch)][index], vc_delivered[parity(mem_epoch)][index]));
        for (int index = 0; index < DESCRIPTORS; index++)
          if (desc_expected[index].enable && desc_expected[index].remaining != 0)
            fail($sformatf("descriptor %0d still expects requests: %s", index, descriptor_text(desc_expected[index])));
        fail($sformatf("queue not drained within %0.0f ns", limit_ns));
        break;
      end
      #(500.0);
    end
  endtask

  task automatic check_no_underrun();
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[11:8] != 4'h0)
      fail($sformatf("STATUS underrun bits 0x%01h", status[11:8]));
    read_register(REG_IRQ_STATUS, status);
    if (status[2])
      fail("IRQ_STATUS.underrun set");
  endtask

  task automatic report_ports();
    for (int port = 0; port < STREAMS; port++)
      note($sformatf("port %0d: %0d data, %0d idle, %0d cut CADUs, %0d fill periods", port, cadus_data[port],
                     cadus_idle[port], cadus_cut[port], fill_periods[port]));
    note($sformatf("requests %0d, answers whole/short/long/wrong/mixed %0d/%0d/%0d/%0d/%0d", requests_taken,
                   answer_counts[0], answer_counts[1], answer_counts[2], answer_counts[3], answer_counts[4]));
  endtask

  // Throughput over whole CADU periods of every port
  task automatic measure_throughput(input int periods, input string figure);
    real gbps;
    window_length = periods;
    for (int port = 0; port < STREAMS; port++) begin
      window_period[port] = 0;
      window_data[port]   = 0;
    end
    window_first = -1.0;
    window_open  = 1;
    while (!(window_period[0] == periods && window_period[1] == periods && window_period[2] == periods
             && window_period[3] == periods) && !run_finished)
      #(500.0);
    #(514.0 * (word_period[0] > word_period[1] ? word_period[0] : word_period[1]) + 100.0);
    window_open = 0;
    gbps = 0.0;
    for (int port = 0; port < STREAMS; port++)
      gbps += 8.0 * 1028.0 * window_data[port] / (periods * 514.0 * word_period[port / 2]);
    note($sformatf("window of %0d CADU periods per port: %0d/%0d/%0d/%0d data CADUs", periods, window_data[0],
                   window_data[1], window_data[2], window_data[3]));
    $display("FIGURE %s %0.4f", figure, gbps);
    $display("FIGURE %s_window_start_ns %0.0f", figure, window_first);
    $display("FIGURE %s_window_end_ns %0.0f", figure, window_last + 514.0 * word_period[0]);
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  task automatic configure(input logic [1:0] rates, input bit replay);
    set_scid(8'($urandom_range(1, 255)));
    set_control(0, replay);
    if (rates != rate_select) begin
      set_rate(rates);
      wait_rate_settled(20000);
    end
    apply_plan(1);
    set_control(1, replay);
  endtask

  task automatic run_workload();
    latency_min           = MEMORY_LATENCY_MAX;
    latency_max           = MEMORY_LATENCY_MAX;
    valid_percent         = 100;
    request_ready_percent = 90;
    idle_rule             = 1;
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < VC_COUNT; vc++)
        plan_add(stream, vc, int'($urandom_range(180, 640)));
    configure(2'b11, 1);
    wait_data_frames(2, 120000.0);
    measure_throughput(20, "high_rate_gbps");
    check_no_underrun();
    report_ports();
  endtask

  task automatic run_low_rate();
    latency_min           = 200;
    latency_max           = MEMORY_LATENCY_MAX;
    valid_percent         = 85;
    request_ready_percent = 80;
    idle_rule             = 1;
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < 3; vc++)
        plan_add(stream, vc * 5 + stream, int'($urandom_range(300, 900)));
    configure(2'b00, 0);
    wait_data_frames(1, 150000.0);
    measure_throughput(5, "low_rate_gbps");
    check_no_underrun();
    report_ports();
  endtask

  task automatic run_mixed();
    int descriptor_counts [STREAMS];
    latency_min           = 100;
    latency_max           = MEMORY_LATENCY_MAX;
    valid_percent         = 95;
    request_ready_percent = 85;
    idle_rule             = 1;
    descriptor_counts     = '{1, 8, 2, 12};
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int count = 0; count < descriptor_counts[stream]; count++)
        plan_add(stream, descriptor_counts[stream] > 4 ? count % 4 : count,
                 stream == 0 ? 3000 : int'($urandom_range(150, 700)));
    configure(2'b01, 1);
    wait_data_frames(1, 150000.0);
    while (cadus_data[0] < 18 && !run_finished)
      #(1000.0);
    check_no_underrun();
    report_ports();
  endtask

  // Lengths of every remainder modulo 127, a few of them above one block
  task automatic run_file_ends();
    int  lengths [$];
    int  issued;
    real start;
    packet_pattern        = 1;
    latency_min           = 50;
    latency_max           = 1500;
    valid_percent         = 90;
    request_ready_percent = 85;
    for (int remainder = 1; remainder < BLOCK_WORDS; remainder++)
      lengths.push_back(remainder);
    lengths.push_back(127);
    lengths.push_back(254);
    lengths.push_back(128);
    lengths.push_back(253);
    for (int index = lengths.size() - 1; index > 0; index--) begin
      int other;
      int length;
      other          = int'($urandom_range(0, index));
      length         = lengths[index];
      lengths[index] = lengths[other];
      lengths[other] = length;
    end
    plan_clear();
    for (int index = 0; index < DESCRIPTORS; index++)
      plan_add(index / VC_COUNT, index % VC_COUNT, lengths[index]);
    issued = DESCRIPTORS;
    configure(2'b11, 1);

    // Each descriptor takes its next file once its last request is out
    start = $realtime;
    while (issued < lengths.size() && !run_finished) begin
      if ($realtime - start > 250000.0) begin
        fail($sformatf("only %0d of %0d files were started within 250 us", issued, lengths.size()));
        break;
      end
      for (int index = 0; index < DESCRIPTORS && issued < lengths.size(); index++) begin
        if (!desc_expected[index].enable && desc_requests[index] > 0) begin
          wait_mem_cycles(16);
          program_descriptor(index, 1, index / VC_COUNT, index % VC_COUNT, 6'(index),
                             desc_expected[index].address + 32'h100, lengths[issued]);
          issued++;
        end
      end
      #(200.0);
    end
    wait_queue_drained(150000.0);
    note($sformatf("%0d files of %0d lengths sent", issued, lengths.size()));
    check_no_underrun();
    report_ports();
  endtask

  // Rewrites swept across the controller's update of one descriptor, which
  // is held at a known point by keeping req_ready low.
  task automatic run_bus_collide();
    logic [31:0] value;
    latency_min           = 50;
    latency_max           = 600;
    valid_percent         = 95;
    request_ready_percent = 90;
    plan_clear();
    plan_add(0, 0, 60000);
    plan_add(1, 1, 60000);
    plan_add(1, 0, 60000);
    plan_add(2, 3, 60000);
    plan_add(3, 7, 60000);
    configure(2'b11, 1);
    wait_data_frames(1, 120000.0);

    // A second file for the same VC waits while descriptor 0 owns it, so
    // that an owner lost to a dropped write-back shows as a request.
    program_descriptor(5, 1, 0, 0, 6'd20, 32'h0500_0000, 3000);

    // Bus write against the write-back, in each cycle of the update. With
    // the others paused and a block free, the next update of descriptor 0
    // starts a fixed time after its held request is released, and the
    // release moves one clk_mem cycle per round against the write.
    note("descriptor 0 rewritten against its update, release at 4 to 23 cycles");
    for (int index = 1; index < 5; index++)
      set_pause(index, 1);
    for (int release_delay = 4; release_delay < 24 && !run_finished; release_delay++) begin
      request_hold = int'(plan_file[0]);
      while (!(req_valid === 1'b1 && req_data[47:42] == plan_file[0]))
        @(posedge bench_clk_mem);
      write_descriptor_address(32'h0400_0000 + 32'(release_delay * 32'h1_0000));
      do
        read_register(REG_FREE_BLOCKS, value);
      while (value[3:0] == 4'd0 && !run_finished);
      wait_mem_cycles(100);
      fork
        begin
          wait_mem_cycles(release_delay);
          request_hold = -2;
        end
        begin
          wait_mem_cycles(10);
          bus_quick = 1;
          write_descriptor_control(0, desc_control_word(1, 0, 0, plan_file[0], int'($urandom_range(2000, 9000))));
          bus_quick = 0;
        end
      join
      wait_mem_cycles(int'($urandom_range(20, 60)));
    end
    for (int index = 1; index < 5; index++)
      set_pause(index, 0);
    write_descriptor_control(5, desc_control_word(0, 0, 0, 6'd20, 0));

    // A DESC_ADDRESS write on its own changes no descriptor
    note("staging, pause and VC settings against live descriptors");
    write_descriptor_address(32'h0BAD_0000);
    wait_data_frames(1, 40000.0);
    write_descriptor_address(32'h0600_0000);
    write_descriptor_control(2, desc_control_word(1, 1, 0, plan_file[2], 5000));
    wait_data_frames(1, 40000.0);

    // Pause and resume
    for (int round = 0; round < 3 && !run_finished; round++) begin
      set_pause(1, 1);
      wait_mem_cycles(int'($urandom_range(300, 1000)));
      set_pause(1, 0);
      wait_mem_cycles(int'($urandom_range(300, 1000)));
    end

    // VC settings while the VC is active
    set_vc(1, 1, 1, 40);
    wait_data_frames(2, 60000.0);
    set_vc(3, 7, 0, default_vcid(3, 7));
    wait_mem_cycles(2000);
    set_vc(3, 7, 1, default_vcid(3, 7));
    wait_data_frames(2, 60000.0);
    read_register(vc_status_address(0, 0), value);
    if (!value[16] || value[22:17] != 6'd0)
      fail($sformatf("VC_STATUS of stream 0 VC 0 is 0x%08h, expected owned by descriptor 0", value));
    check_no_underrun();
    report_ports();
  endtask

  task automatic run_errors();
    int rewrites;
    latency_min           = 20;
    latency_max           = 1200;
    valid_percent         = 90;
    request_ready_percent = 85;
    fault_percent         = 35;
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < 3; vc++)
        plan_add(stream, vc, int'($urandom_range(700, 1400)));
    write_register(REG_IRQ_ENABLE, IRQ_BEAT_DROPPED);
    configure(2'b11, 1);
    wait_drain_end();
    wait_data_frames(1, 60000.0);

    // clk_mem stopped long enough to empty every rate FIFO, while every VC
    // still has blocks to send. Past grid word 50 the FIFO holds the start
    // of the next CADU, which then begins and runs empty.
    while (!(grid_position[0] inside {[50:450]} && grid_position[2] inside {[50:450]}) && !run_finished)
      @(posedge bench_clk_hr);
    note("clk_mem stopped for 8 us");
    clock_stop_start();
    mem_clock_stopped = 1;
    #(8000.0);
    mem_clock_stopped = 0;
    clock_stop_end();
    wait_cfg_cycles(16);
    check_register(REG_STATUS, 32'h0000_0F00, 32'h0000_0F00, "STATUS.underrun after the clk_mem stop");
    check_register(REG_IRQ_STATUS, IRQ_UNDERRUN, IRQ_UNDERRUN, "IRQ_STATUS.underrun after the clk_mem stop");
    write_register(REG_STATUS, 32'h0000_0F00);
    write_register(REG_IRQ_STATUS, IRQ_UNDERRUN);
    check_register(REG_STATUS, 32'h0, 32'h0000_0F00, "STATUS.underrun after its clear");

    // Descriptors rewritten right after one of their requests, to another
    // VC and file, while that request is still unanswered
    note("descriptor rewrites");
    rewrites = 0;
    while (rewrites < 4 && !run_finished) begin
      int index;
      int requests;
      int vc;
      index    = rewrites * 3 + 1;
      vc       = (plan_vc[index] + 4) % VC_COUNT;
      requests = desc_requests[index];
      while (desc_requests[index] == requests && desc_expected[index].enable && !run_finished)
        @(posedge bench_clk_mem);
      program_descriptor(index, 1, plan_stream[index], vc, 6'(40 + rewrites),
                         32'h0700_0000 + 32'(rewrites * 32'h10_0000), int'($urandom_range(130, 400)));
      set_vc(plan_stream[index], vc, 1, default_vcid(plan_stream[index], vc));
      rewrites++;
      wait_mem_cycles(int'($urandom_range(500, 2000)));
    end

    // Beats with no record outstanding
    for (int round = 0; round < 3 && !run_finished; round++) begin
      note($sformatf("stray beats, round %0d", round));
      request_hold = -1;
      while (requests_answered != requests_taken || beat_presented)
        @(posedge bench_clk_mem);
      stray_beats = int'($urandom_range(1, 6));
      while (stray_beats > 0)
        @(posedge bench_clk_mem);
      request_hold = -2;
      wait_mem_cycles(int'($urandom_range(1000, 3000)));
    end

    note("waiting for the queue to drain");
    wait_queue_drained(250000.0);
    wait_mem_cycles(200);
    check_register(REG_FREE_BLOCKS, FREE_BLOCKS_ALL, 32'hFFFF_FFFF, "FREE_BLOCKS after the queue drained");
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < VC_COUNT; vc++)
        if (channel_used[channel(stream, vc)] || vc_enabled[channel(stream, vc)]) begin
          check_register(vc_status_address(stream, vc), 32'h0, 32'h0001_0F0F,
                         $sformatf("VC_STATUS of stream %0d VC %0d", stream, vc));
          check_register(vc_frame_count_address(stream, vc), 32'(vc_delivered[parity(mem_epoch)][channel(stream, vc)]),
                         32'h00FF_FFFF, $sformatf("VC_FRAME_COUNT of stream %0d VC %0d", stream, vc));
        end
    check_register(REG_DROPPED_BEATS, expected_drops > 16'hFFFF ? 32'hFFFF : 32'(expected_drops), 32'hFFFF,
                   "DROPPED_BEATS");
    check_register(REG_IRQ_STATUS, IRQ_BEAT_DROPPED, IRQ_BEAT_DROPPED, "IRQ_STATUS.beat_dropped");
    wait_cfg_cycles(3);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with beat_dropped set and enabled");
    check_no_underrun();
    report_ports();
    note($sformatf("dropped beats expected %0d", expected_drops));
    service_order_phase();
    writeback_phase();
    report_ports();
  endtask

  // ---------------------------------------------------------------
  // Service order and dropped write-back
  // ---------------------------------------------------------------

  // Cycles without a request while one is due, more than ten passes of
  // the 64 descriptors
  localparam int REQUEST_BOUND = 1000;

  // Slot of the next request taken, or -1 when none comes within
  // REQUEST_BOUND cycles
  task automatic next_request(output int index);
    longint start;
    int     taken;
    taken = requests_taken;
    start = mem_cycle;
    while (requests_taken == taken && mem_cycle - start < REQUEST_BOUND && !run_finished)
      @(posedge bench_clk_mem);
    index = (requests_taken != taken) ? slot(taken) : -1;
  endtask

  // Every answer is held at its last beat, so no block closes and the
  // queued blocks of a stream are its requests of the phase. An OR of two
  // or more of the four descriptor indices names no live descriptor, so a
  // choice that merges two streams issues nothing.
  localparam int ORDER_VC = 9;

  task automatic service_order_phase();
    int index  [STREAMS];
    int words  [STREAMS];
    int queued [STREAMS];
    int left   [STREAMS];
    int expected;
    int request;
    int served;
    latency_min           = 16;
    latency_max           = 60;
    valid_percent         = 100;
    request_ready_percent = 85;
    fault_percent         = 0;
    index                 = '{1, 18, 36, 56};
    words                 = '{421, 90, 187, 354};
    note("service order: four streams, answers held at their last beat");
    check_register(REG_FREE_BLOCKS, FREE_BLOCKS_ALL, 32'hFFFF_FFFF, "service order: FREE_BLOCKS at the start");
    for (int descriptor = 0; descriptor < DESCRIPTORS; descriptor++)
      if (desc_expected[descriptor].enable && desc_expected[descriptor].remaining != 0)
        fail($sformatf("service order: descriptor %0d is live at the start", descriptor));

    set_control(0, replay_value);
    last_beat_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    last_beat_held  = 1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      set_vc(stream, ORDER_VC, 1, default_vcid(stream, ORDER_VC));
      program_descriptor(index[stream], 1, stream, ORDER_VC, 6'(48 + stream),
                         32'h0900_0000 + 32'(stream * 32'h10_0000), words[stream]);
      queued[stream] = 0;
      left[stream]   = (words[stream] + BLOCK_WORDS - 1) / BLOCK_WORDS;
    end
    set_control(1, replay_value);

    // Fewest queued blocks among the streams with a live descriptor and a
    // free block, ties to the lower stream
    served = 0;
    forever begin
      expected = -1;
      for (int stream = 0; stream < STREAMS; stream++)
        if (left[stream] > 0 && queued[stream] < BLOCKS_PER_STREAM
            && (expected < 0 || queued[stream] < queued[expected]))
          expected = stream;
      if (expected < 0 || run_finished)
        break;
      next_request(request);
      if (request < 0) begin
        fail($sformatf("service order: no request within %0d cycles after request %0d, expected stream %0d with queued blocks %0d/%0d/%0d/%0d",
                       REQUEST_BOUND, served, expected, queued[0], queued[1], queued[2], queued[3]));
        break;
      end
      if (request_stream[request] != expected) begin
        fail($sformatf("service order: request %0d (file %0d) went to stream %0d, expected stream %0d with queued blocks %0d/%0d/%0d/%0d",
                       served, request_file[request], request_stream[request], expected, queued[0], queued[1],
                       queued[2], queued[3]));
        break;
      end
      queued[expected]++;
      left[expected]--;
      served++;
    end
    last_beat_held = 0;
    while (requests_answered != requests_taken && !run_finished)
      @(posedge bench_clk_mem);
    note($sformatf("service order: %0d requests", served));
  endtask

  // Holder and waiter of the dropped write-back trials
  localparam int HOLDER      = 44;
  localparam int WAITER      = 45;
  localparam int KEEP_VC     = 12;
  localparam int MOVE_VC     = 13;

  localparam int COMMIT_BEFORE  = 0;
  localparam int COMMIT_DROPPED = 1;
  localparam int COMMIT_AFTER   = 2;

  // One trial. The holder has one 5-word request, served after playback
  // is enabled with req_ready held low, and its DESC_CONTROL is rewritten
  // from start_cycles after the enabling write starts. The bus word keeps
  // the VC (a 3-word file on the same VC) or moves the holder to the same
  // VC of stream s XOR 2, which is disabled, so that it is never served
  // there. A waiter on the holder's VC is written once the request waits.
  task automatic writeback_trial(input int stream, input bit move, input int start_cycles, input int trial,
                                 output int outcome);
    logic [5:0]  old_file;
    logic [5:0]  new_file;
    logic [5:0]  waiter_file;
    logic [31:0] bus_word;
    logic [31:0] value;
    int          vc;
    int          new_stream;
    int          request;
    string       label;
    bit          waiter_seen;
    bit          new_seen;
    longint      start;
    old_file    = 6'd20;
    new_file    = 6'd21;
    waiter_file = 6'd22;
    vc          = move ? MOVE_VC : KEEP_VC;
    new_stream  = move ? stream ^ 2 : stream;
    bus_word    = desc_control_word(1, new_stream, vc, new_file, 3);

    // At least four free blocks on the stream
    start = mem_cycle;
    forever begin
      read_register(REG_FREE_BLOCKS, value);
      if (value[4 * stream +: 4] >= 4 || run_finished)
        break;
      if (mem_cycle - start > 10000) begin
        fail($sformatf("write-back sweep: stream %0d has %0d free blocks after 10000 cycles", stream,
                       value[4 * stream +: 4]));
        break;
      end
      wait_mem_cycles(50);
    end

    request_hold = -1;
    bus_quick    = 1;
    program_descriptor(HOLDER, 1, stream, vc, old_file, 32'h0A00_0000 + 32'(trial * 32'h1000), 5);
    write_descriptor_address(32'h0B00_0000 + 32'(trial * 32'h1000));
    write_register(REG_IRQ_STATUS, IRQ_FILE_DONE);
    start = mem_cycle;
    set_control(1, replay_value);
    while (mem_cycle - start < start_cycles)
      @(posedge bench_clk_mem);
    write_descriptor_control(HOLDER, bus_word);
    bus_quick = 0;

    // Where the commit fell: the old request without file_done is a drop
    start = mem_cycle;
    while (req_valid !== 1'b1 && mem_cycle - start < 300)
      @(posedge bench_clk_mem);
    outcome = COMMIT_BEFORE;
    if (req_valid === 1'b1 && req_data[47:42] == old_file) begin
      wait_mem_cycles(30);
      read_register(REG_IRQ_STATUS, value);
      outcome = value[0] ? COMMIT_AFTER : COMMIT_DROPPED;
    end
    label = outcome == COMMIT_DROPPED ? "dropped write-back" : "write-back sweep";
    if (outcome != COMMIT_BEFORE)
      check_register(desc_control_address(HOLDER), bus_word, 32'hFFFF_FFFF,
                     $sformatf("%s: DESC_CONTROL of descriptor %0d, written over its update", label, HOLDER));

    // Owner while the request waits
    read_register(vc_status_address(stream, vc), value);
    if (!move && outcome == COMMIT_DROPPED && !(value[16] && value[22:17] == 6'(HOLDER)))
      fail($sformatf("%s: VC %0d of stream %0d reads VC_STATUS 0x%08h, expected owned by descriptor %0d, whose new word keeps it",
                     label, vc, stream, value, HOLDER));
    if ((move || outcome != COMMIT_DROPPED) && value[16])
      fail($sformatf("%s: VC %0d of stream %0d reads VC_STATUS 0x%08h, expected no owner after descriptor %0d %s",
                     label, vc, stream, value, HOLDER, move ? "moved to another stream" : "ended a file"));

    // The waiter follows the holder's new file when that keeps the VC,
    // and is served within the bound when the VC was released
    program_descriptor(WAITER, 1, stream, vc, waiter_file, 32'h0C00_0000 + 32'(trial * 32'h1000), 4);
    request_hold = -2;
    waiter_seen  = 0;
    new_seen     = move;
    while (!(waiter_seen && new_seen) && !run_finished) begin
      next_request(request);
      if (request < 0) begin
        fail($sformatf("%s: %s on VC %0d of stream %0d not requested within %0d cycles", label,
                       waiter_seen ? "holder's new file" : $sformatf("waiter descriptor %0d", WAITER), vc, stream,
                       REQUEST_BOUND));
        break;
      end
      if (request_file[request] == waiter_file) begin
        waiter_seen = 1;
        if (!new_seen && outcome == COMMIT_DROPPED)
          fail($sformatf("%s: waiter descriptor %0d served on VC %0d of stream %0d before the holder's new file, which keeps the VC",
                         label, WAITER, vc, stream));
      end
      if (request_file[request] == new_file)
        new_seen = 1;
    end

    request_hold = -1;
    set_control(0, replay_value);
    if (move)
      write_descriptor_control(HOLDER, desc_control_word(0, new_stream, vc, new_file, 0));
    start = mem_cycle;
    while (requests_answered != requests_taken && mem_cycle - start < 5000 && !run_finished)
      @(posedge bench_clk_mem);
  endtask

  task automatic writeback_phase();
    int     outcome;
    int     request_cycles;
    int     write_cycles;
    longint start;
    int     drops;
    int     trials;
    string  outcomes;
    trials                = 0;
    latency_min           = 16;
    latency_max           = 60;
    valid_percent         = 100;
    request_ready_percent = 85;
    fault_percent         = 0;
    note("dropped write-back: DESC_CONTROL written over the holder's update");
    set_control(0, replay_value);
    for (int stream = 0; stream < STREAMS; stream++) begin
      set_vc(stream, KEEP_VC, 1, default_vcid(stream, KEEP_VC));
      set_vc(stream, MOVE_VC, stream < 2, default_vcid(stream, MOVE_VC));
    end

    // Calibration: enabling write to req_valid, and one DESC_CONTROL write
    request_hold = -1;
    bus_quick    = 1;
    write_descriptor_address(32'h0A00_0000);
    start = mem_cycle;
    write_descriptor_control(HOLDER, desc_control_word(1, 0, KEEP_VC, 6'd20, 5));
    write_cycles = int'(mem_cycle - start);
    start = mem_cycle;
    set_control(1, replay_value);
    while (req_valid !== 1'b1 && mem_cycle - start < 1000)
      @(posedge bench_clk_mem);
    request_cycles = int'(mem_cycle - start);
    if (req_valid !== 1'b1)
      fail("dropped write-back: no request within 1000 cycles after playback_enable was set");
    bus_quick    = 0;
    request_hold = -2;
    while (requests_answered != requests_taken || req_valid === 1'b1)
      @(posedge bench_clk_mem);
    set_control(0, replay_value);
    note($sformatf("dropped write-back: req_valid %0d cycles after the enabling write, DESC_CONTROL write %0d cycles",
                   request_cycles, write_cycles));

    // The write's answer swept from 2 cycles before to 10 cycles after
    // the expected req_valid, in clk_cfg steps. The keep sweep turns over
    // the four streams, the move sweep over streams 0 and 1.
    for (int move = 0; move < 2 && !run_finished; move++) begin
      drops    = 0;
      outcomes = "";
      for (int offset = -2; offset <= 10 && !run_finished; offset += 2) begin
        writeback_trial(move ? (offset / 2) & 1 : (offset / 2) & 3, move, request_cycles - write_cycles + offset,
                        trials, outcome);
        trials++;
        if (outcome == COMMIT_DROPPED)
          drops++;
        outcomes = {outcomes, outcome == COMMIT_BEFORE ? " before" : outcome == COMMIT_DROPPED ? " drop" : " after"};
      end
      note($sformatf("dropped write-back: %s sweep, commits%s", move ? "move" : "keep", outcomes));
      if (drops == 0)
        fail($sformatf("dropped write-back: no commit of the %s sweep fell inside the holder's update",
                       move ? "move" : "keep"));
    end
    request_hold = -2;
    wait_queue_drained(60000.0);
  endtask

  // rst_mem_n alone with answers owed; file 5 restarts elsewhere after it
  task automatic run_reset_mem();
    logic [31:0] value;
    latency_min           = 1500;
    latency_max           = MEMORY_LATENCY_MAX;
    valid_percent         = 100;
    request_ready_percent = 90;
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < 2; vc++)
        plan_add(stream, vc, 20000);
    configure(2'b11, 1);
    write_register(REG_IRQ_ENABLE, IRQ_DRAIN_DONE);
    wait_data_frames(3, 150000.0);
    while (requests_taken - requests_answered < 6)
      @(posedge bench_clk_mem);
    #($urandom_range(0, 7999) / 1000.0);
    note($sformatf("rst_mem_n with %0d answers owed", requests_taken - requests_answered));
    pulse_reset(1, 0, 0);

    // Drain window
    wait_mem_cycles(16);
    check_register(REG_STATUS, 32'h1, 32'h1, "STATUS.drain_active in the drain window");
    check_register(REG_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after rst_mem_n");
    check_register(REG_FREE_BLOCKS, FREE_BLOCKS_ALL, 32'hFFFF_FFFF, "FREE_BLOCKS after rst_mem_n");
    write_register(REG_IRQ_STATUS, 32'hF);
    plan_address[5] = plan_address[5] + 32'h0010_0000;
    for (int index = 0; index < plan_count; index++)
      plan_length[index] = 3000;
    set_scid(8'($urandom_range(1, 255)));
    apply_plan(0);
    set_control(1, 1);
    wait_drain_end();
    check_register(REG_STATUS, 32'h0, 32'h1, "STATUS.drain_active after the drain window");
    check_register(REG_IRQ_STATUS, IRQ_DRAIN_DONE, IRQ_DRAIN_DONE, "IRQ_STATUS.drain_done");
    if (stale_beats == 0)
      fail("no stale answer was delivered after rst_mem_n, so the drain was not exercised");
    note($sformatf("%0d stale beats delivered after rst_mem_n", stale_beats));
    wait_data_frames(4, 80000.0);
    check_no_underrun();
    report_ports();
  endtask

  // rst_mod_n alone at several points of the CADU grid, so at several
  // fill levels of the rate FIFOs
  task automatic run_reset_mod();
    int grid_targets [4];
    latency_min           = 100;
    latency_max           = MEMORY_LATENCY_MAX;
    valid_percent         = 95;
    request_ready_percent = 90;
    grid_targets          = '{20, 170, 340, 500};
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < 2; vc++)
        plan_add(stream, vc * 3, 20000);
    configure(2'b10, 1);
    wait_data_frames(1, 150000.0);
    for (int round = 0; round < 4 && !run_finished; round++) begin
      int frames_before [STREAMS];
      while (grid_position[0] != grid_targets[round])
        @(posedge bench_clk_mem);
      note($sformatf("rst_mod_n at grid word %0d of port 0", grid_targets[round]));
      pulse_mod_reset_checked();
      for (int port = 0; port < STREAMS; port++)
        frames_before[port] = cadus_data[port];
      wait_rate_settled(10000);
      if (mod_a_rate !== rate_select[0] || mod_b_rate !== rate_select[1])
        fail($sformatf("carriers restarted at rates %b%b, RATE_SELECT asks %b", mod_b_rate, mod_a_rate,
                       rate_select));
      for (int port = 0; port < 2; port++)
        while (cadus_data[port] < frames_before[port] + 2 && !run_finished)
          #(500.0);
    end
    wait_data_frames(1, 60000.0);
    check_no_underrun();
    report_ports();
  endtask

  // One forwarded access, with a reset asserted a given number of clk_mem
  // cycles after the access starts (none for a negative offset)
  task automatic interrupted_access(input bit reset_mem, input bit write, input int offset, output int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    int          status;
    logic [31:0] value_before;
    logic [31:0] written;
    longint      start;
    value_before = {24'h0, scid_value};
    written = {24'h0, 8'($urandom_range(1, 255))};
    if (write && offset >= 0) begin
      scid_value = written[7:0];
      record_settings();
      scid_value = value_before[7:0];
      record_settings();
    end
    start   = mem_cycle;
    fork
      begin
        bus_quick = 1;
        if (write)
          bus_write(REG_SPACECRAFT_ID, written, 4'hF, response, status);
        else
          bus_read(REG_SPACECRAFT_ID, data, response, status);
        bus_quick = 0;
        cycles = int'(mem_cycle - start);
      end
      begin
        if (offset >= 0) begin
          wait_mem_cycles(offset);
          if (reset_mem) pulse_reset(1, 0, 0);
          else           pulse_reset(0, 1, 0);
        end
      end
    join
    if (offset < 0) begin
      if (status != BUS_OK || response != RESP_OKAY)
        fail("undisturbed access to SPACECRAFT_ID failed");
      if (write)
        set_scid_value(written[7:0]);
      return;
    end
    if (reset_mem && status != BUS_OK)
      fail($sformatf("access cut by rst_mem_n at cycle %0d was not answered", offset));

    // Access in the first cycle after the release
    bus_quick = 1;
    bus_read(REG_SPACECRAFT_ID, data, response, status);
    bus_quick = 0;
    if (status != BUS_OK)
      fail($sformatf("access in the first cycle after the reset: status %0d", status));
    if (reset_mem) begin
      if (!(response == RESP_SLVERR || (response == RESP_OKAY && data == 32'h0)))
        fail($sformatf("SPACECRAFT_ID in the first cycle after rst_mem_n (cut at cycle %0d): response %0d value 0x%08h",
                       offset, response, data));
      check_register(REG_SPACECRAFT_ID, 32'h0, 32'hFFFF_FFFF, "SPACECRAFT_ID after rst_mem_n");
    end else begin
      if (response != RESP_OKAY || (data != value_before && !(write && data == written)))
        fail($sformatf("SPACECRAFT_ID after rst_cfg_n at cycle %0d: 0x%08h, expected 0x%08h or the write's 0x%08h",
                       offset, data, value_before, written));
      if (data[7:0] != scid_value)
        set_scid_value(data[7:0]);
    end
    check_register(REG_CONTROL, reset_mem ? 32'h2 : {30'h0, replay_value, playback_enabled}, 32'hFFFF_FFFF,
                   "CONTROL after an interrupted access");
    check_register(REG_RATE_SELECT, {30'h0, rate_select}, 32'hFFFF_FFFF, "RATE_SELECT after an interrupted access");
  endtask

  // The same for VC_CONFIG of stream 0 VC 0, which the VC table answers
  // after the bridge has forwarded it. A write stores the value already
  // held, so the register reads the same whether or not it was done.
  task automatic interrupted_unit_access(input bit write, input int offset, output int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    int          status;
    logic [31:0] value;
    longint      start;
    value = {18'h0, 6'(vc_vcid[channel(0, 0)]), 7'h0, vc_enabled[channel(0, 0)]};
    start = mem_cycle;
    fork
      begin
        bus_quick = 1;
        if (write)
          bus_write(vc_config_address(0, 0), value, 4'hF, response, status);
        else
          bus_read(vc_config_address(0, 0), data, response, status);
        bus_quick = 0;
        cycles = int'(mem_cycle - start);
      end
      begin
        if (offset >= 0) begin
          wait_mem_cycles(offset);
          pulse_reset(0, 1, 0);
        end
      end
    join
    if (offset < 0 && (status != BUS_OK || response != RESP_OKAY || (!write && data != value)))
      fail($sformatf("undisturbed access to VC_CONFIG: status %0d response %0d value 0x%08h", status, response, data));
    if (offset < 0)
      return;

    // Access in the first cycle after the release, to another register,
    // so that a late answer of the cut access would show
    bus_quick = 1;
    bus_read(REG_SPACECRAFT_ID, data, response, status);
    bus_quick = 0;
    if (status != BUS_OK || response != RESP_OKAY || data != {24'h0, scid_value})
      fail($sformatf("SPACECRAFT_ID after rst_cfg_n at cycle %0d of a VC_CONFIG %s: status %0d response %0d value 0x%08h",
                     offset, write ? "write" : "read", status, response, data));
    check_register(vc_config_address(0, 0), value, 32'hFFFF_FFFF, "VC_CONFIG after an access cut by rst_cfg_n");
  endtask

  task automatic run_reset_cfg();
    int cycles;
    int write_cycles;
    int read_cycles;
    latency_min           = 100;
    latency_max           = 1500;
    valid_percent         = 95;
    request_ready_percent = 90;
    plan_clear();
    plan_add(0, 0, 40000);
    plan_add(1, 2, 40000);
    plan_add(2, 4, 40000);
    plan_add(3, 6, 40000);
    configure(2'b11, 1);
    wait_data_frames(1, 120000.0);
    interrupted_access(0, 1, -1, write_cycles);
    interrupted_access(0, 0, -1, read_cycles);
    note($sformatf("undisturbed forwarded write %0d, read %0d clk_mem cycles", write_cycles, read_cycles));

    // rst_cfg_n in each cycle: traffic keeps running
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= (write ? write_cycles : read_cycles) && !run_finished; offset++) begin
        interrupted_access(0, write, offset, cycles);
        wait_cfg_cycles(4);
      end
    interrupted_unit_access(1, -1, write_cycles);
    interrupted_unit_access(0, -1, read_cycles);
    note($sformatf("undisturbed VC_CONFIG write %0d, read %0d clk_mem cycles", write_cycles, read_cycles));
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= (write ? write_cycles : read_cycles) && !run_finished; offset++) begin
        interrupted_unit_access(write, offset, cycles);
        wait_cfg_cycles(4);
      end
    check_register(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after rst_cfg_n");
    wait_data_frames(2, 20000.0);

    // rst_mem_n in each cycle
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= (write ? write_cycles : read_cycles) && !run_finished; offset++) begin
        interrupted_access(1, write, offset, cycles);
        wait_cfg_cycles(4);
      end
    check_no_underrun();
    report_ports();
  endtask

  // All together, then each reset in each cycle of a live rate switch
  task automatic run_reset_all();
    latency_min           = 100;
    latency_max           = MEMORY_LATENCY_MAX;
    valid_percent         = 95;
    request_ready_percent = 90;
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      plan_add(stream, stream, 30000);
    configure(2'b11, 1);
    wait_data_frames(2, 150000.0);
    pulse_reset(1, 1, 1);
    wait_cfg_cycles(8);
    set_scid(8'($urandom_range(1, 255)));
    apply_plan(0);
    set_control(1, 1);
    wait_drain_end();
    wait_data_frames(2, 80000.0);

    // rst_mod_n and rst_mem_n swept across a switch of carrier b
    for (int kind = 0; kind < 2 && !run_finished; kind++)
      for (int offset = 0; offset < 20 && !run_finished; offset++) begin
        bit old_high;
        old_high = rate_select[1];
        set_rate({~rate_select[1], rate_select[0]});
        if (old_high) repeat (offset) @(posedge bench_clk_hr);
        else          repeat (offset) @(posedge bench_clk_lr);
        #($urandom_range(0, 9999) / 1000.0);
        if (kind == 0) pulse_mod_reset_checked();
        else           pulse_reset(1, 0, 0);
        wait_cfg_cycles(8);
        wait_rate_settled(10000);
      end

    // rst_cfg_n across a RATE_SELECT write
    for (int offset = 0; offset < 12 && !run_finished; offset++) begin
      logic [1:0]  old_rates;
      logic [31:0] value;
      old_rates           = rate_select;
      rate_select         = {~old_rates[1], old_rates[0]};
      switch_requested[1] = 1;
      fork
        begin
          logic [1:0] response;
          int         status;
          bus_quick = 1;
          bus_write(REG_RATE_SELECT, {30'h0, rate_select}, 4'hF, response, status);
          bus_quick = 0;
        end
        begin
          wait_cfg_cycles(offset);
          pulse_reset(0, 1, 0);
        end
      join
      wait_cfg_cycles(8);
      read_register(REG_RATE_SELECT, value);
      if (value[1:0] == old_rates) begin
        rate_select         = old_rates;
        switch_requested[1] = 0;
      end else if (value[1:0] != rate_select) begin
        fail($sformatf("RATE_SELECT 0x%01h after rst_cfg_n, neither the old nor the written value", value[1:0]));
      end
      wait_rate_settled(10000);
    end
    check_no_underrun();
    report_ports();
  endtask

  // Live switches of both carriers at random times
  task automatic run_rate_switch();
    latency_min           = 100;
    latency_max           = 1500;
    valid_percent         = 95;
    request_ready_percent = 90;
    plan_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < 2; vc++)
        plan_add(stream, vc, 20000);
    configure(2'b11, 1);
    wait_data_frames(1, 120000.0);
    for (int round = 0; round < 24 && !run_finished; round++) begin
      int carrier;
      carrier = round % 3 == 2 ? 0 : int'($urandom_range(0, 1));
      if (round % 3 == 2)
        set_rate(~rate_select);
      else if (carrier == 0)
        set_rate({rate_select[1], ~rate_select[0]});
      else
        set_rate({~rate_select[1], rate_select[0]});
      #($urandom_range(1500, 6000) * 1.0);
    end
    wait_rate_settled(20000);
    wait_data_frames(1, 60000.0);
    note($sformatf("switches done: carrier a %0d, carrier b %0d", switches_done[0], switches_done[1]));
    if (switches_done[0] < 12 || switches_done[1] < 12)
      fail("fewer live switches completed than requested");
    check_no_underrun();
    report_ports();
  endtask

  // Idle header withdrawal. A block closed before the builder takes an
  // idle header must displace it, so its frame starts one CADU period
  // earlier than that of a block closed just after the take. The last beat
  // of a four-word answer is swept in clk_mem cycles across the take, and
  // the sweep must see both outcomes to show that it met the take.
  task automatic idle_offer_sweep(input int port, input int vc, input int first_offset, input int step,
                                  input int trials);
    int  block     [$];
    real base_time [$];
    int  words;
    int  offset;
    int  slot;
    int  early_slot;
    int  late_slot;
    int  starts;
    real period;
    real start;
    words  = 4;
    period = 514.0 * word_period[port / 2];
    plan_clear();
    for (int trial = 0; trial < trials; trial++)
      plan_add(port, vc, words);
    request_limit = requests_taken;
    apply_plan(0);
    valid_percent  = 100;
    last_beat_held = 1;
    starts         = -1;

    // One file per trial, two CADU periods apart
    for (int trial = 0; trial < trials && !run_finished; trial++) begin
      offset          = first_offset + trial * step;
      last_beat_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      request_limit   = requests_taken + 1;
      start           = $realtime;
      while (!(requests_taken == request_limit && requests_answered == requests_taken - 1
               && answer_beat == words - 1) && !run_finished) begin
        if ($realtime - start > 20000.0) begin
          fail($sformatf("idle offer sweep: file %0d was not requested and answered within 20 us", trial));
          break;
        end
        @(posedge bench_clk_mem);
      end
      if (starts < 0)
        starts = cadu_starts[port];
      while (cadu_starts[port] <= starts && !run_finished)
        @(posedge bench_clk_mem);
      base_time.push_back(cadu_start_time[port]);
      last_beat_cycle = cadu_start_cycle[port] + offset;
      while (requests_answered < request_limit && !run_finished)
        @(posedge bench_clk_mem);
      block.push_back(blocks_used - 1);
      starts = cadu_starts[port] + 1;
    end
    last_beat_held = 0;
    request_limit  = -1;

    // Frame of each close, in CADU periods from the grid word 0 before it
    if (block.size() == 0)
      return;
    start = $realtime;
    while (block_sent_at[block[block.size() - 1]] < 0.0 && !run_finished && $realtime - start < 30000.0)
      #(500.0);
    early_slot = 1000;
    late_slot  = -1;
    for (int trial = 0; trial < block.size(); trial++) begin
      offset = first_offset + trial * step;
      if (block_sent_at[block[trial]] < 0.0) begin
        fail($sformatf("idle offer sweep: the block closed at cycle %0d was never sent", offset));
        continue;
      end
      slot = int'($floor((block_sent_at[block[trial]] - base_time[trial]) / period + 0.5));
      if (frame_trace)
        note($sformatf("idle offer sweep: close at cycle %0d, frame %0d CADU periods later", offset, slot));
      if (slot < early_slot) early_slot = slot;
      if (slot > late_slot)  late_slot  = slot;
    end
    note($sformatf("idle offer sweep: closes at cycles %0d to %0d sent %0d to %0d CADU periods later",
                   first_offset, offset, early_slot, late_slot));
    if (late_slot != early_slot + 1)
      fail($sformatf("idle offer sweep: frames %0d to %0d CADU periods after their close, %s",
                     early_slot, late_slot, "expected two neighbouring periods"));
  endtask

  // Test clock path. With test_mode high every tree root takes clk_scan,
  // so the clk_cfg registers must answer while clk_cfg and clk_mem stand
  // still. test_mode changes only while every clock is low, because the
  // test clock muxes are plain muxes.
  task automatic scan_clock_check();
    logic [31:0] value;
    logic [1:0]  response;
    int          status;
    @(negedge bench_clk_cfg);
    mem_clock_stopped = 1;
    scan_clocking     = 1;
    #(20.0);
    test_mode = 1;
    #(20.0);
    fork
      forever begin
        #(25.0);
        bench_clk_cfg = 1;
        #(25.0);
        bench_clk_cfg = 0;
      end
    join_none
    note("clk_mem and clk_cfg stopped, bus on clk_scan through the test clock muxes");

    bus_read(REG_ID, value, response, status);
    if (status != BUS_OK || response != RESP_OKAY || value !== ID_VALUE) begin
      fail($sformatf("ID read on clk_scan: status %0d response %0d value 0x%08h, expected 0x%08h", status, response,
                     value, ID_VALUE));
      return;
    end
    write_register(REG_SCRATCH, 32'h3C5A_96E1);
    check_register(REG_SCRATCH, 32'h3C5A_96E1, 32'hFFFF_FFFF, "SCRATCH written on clk_scan");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [1:0]  response;
    int          status;

    // Reset values
    check_register(REG_ID,            ID_VALUE,        32'hFFFF_FFFF, "ID");
    check_register(REG_IRQ_STATUS,    32'h8,           32'hFFFF_FFF7, "IRQ_STATUS");
    check_register(REG_IRQ_ENABLE,    32'h0,           32'hFFFF_FFFF, "IRQ_ENABLE");
    check_register(REG_SCRATCH,       32'h0,           32'hFFFF_FFFF, "SCRATCH");
    check_register(REG_CONTROL,       32'h2,           32'hFFFF_FFFF, "CONTROL");
    check_register(REG_SPACECRAFT_ID, 32'h0,           32'hFFFF_FFFF, "SPACECRAFT_ID");
    check_register(REG_RATE_SELECT,   32'h3,           32'hFFFF_FFFF, "RATE_SELECT");
    check_register(REG_PAUSE_LO,      32'h0,           32'hFFFF_FFFF, "PAUSE_LO");
    check_register(REG_PAUSE_HI,      32'h0,           32'hFFFF_FFFF, "PAUSE_HI");
    check_register(REG_DROPPED_BEATS, 32'h0,           32'hFFFF_FFFF, "DROPPED_BEATS");
    check_register(REG_FREE_BLOCKS,   FREE_BLOCKS_ALL, 32'hFFFF_FFFF, "FREE_BLOCKS");
    check_register(REG_STATUS,        32'h1,           32'hFFFF_FFFF, "STATUS in the drain window");
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        check_register(vc_config_address(stream, vc), 32'h0, 32'hFFFF_FFFF, "VC_CONFIG");
        check_register(vc_frame_count_address(stream, vc), 32'h0, 32'hFFFF_FFFF, "VC_FRAME_COUNT");
        check_register(vc_status_address(stream, vc), 32'h0, 32'hFFFF_FFFF, "VC_STATUS");
      end
    wait_drain_end();
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the drain window");
    check_register(REG_IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "IRQ_STATUS.drain_done after the drain window");
    check_register(REG_RATE_STATUS, 32'h3, 32'hFFFF_FFFF, "RATE_STATUS");

    // Read and write
    write_register(REG_SCRATCH, 32'hA5C3_0F96);
    check_register(REG_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF, "SCRATCH");
    write_register(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE reserved bits");
    set_scid_value(8'h5A);
    write_register(REG_SPACECRAFT_ID, 32'hFFFF_FF5A);
    check_register(REG_SPACECRAFT_ID, 32'h5A, 32'hFFFF_FFFF, "SPACECRAFT_ID reserved bits");
    write_register(REG_CONTROL, 32'hFFFF_FFFC);
    check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reserved bits");
    replay_value = 0;
    record_settings();
    write_register(REG_PAUSE_LO, 32'h8001_0203);
    write_register(REG_PAUSE_HI, 32'h4000_00F1);
    check_register(REG_PAUSE_LO, 32'h8001_0203, 32'hFFFF_FFFF, "PAUSE_LO");
    check_register(REG_PAUSE_HI, 32'h4000_00F1, 32'hFFFF_FFFF, "PAUSE_HI");
    write_register(REG_PAUSE_LO, 32'h0);
    write_register(REG_PAUSE_HI, 32'h0);
    write_register(REG_FREE_BLOCKS, 32'h0);
    check_register(REG_FREE_BLOCKS, FREE_BLOCKS_ALL, 32'hFFFF_FFFF, "FREE_BLOCKS after a write");
    write_register(REG_RATE_STATUS, 32'h0);
    check_register(REG_RATE_STATUS, 32'h3, 32'hFFFF_FFFF, "RATE_STATUS after a write");
    write_register(vc_config_address(2, 9), 32'hFFFF_3EFE);
    check_register(vc_config_address(2, 9), 32'h0000_3E00, 32'hFFFF_FFFF, "VC_CONFIG reserved bits");
    write_register(vc_config_address(2, 9), 32'h0);
    write_register(vc_frame_count_address(1, 3), 32'h00FF_FFFF);
    check_register(vc_frame_count_address(1, 3), 32'h0, 32'hFFFF_FFFF, "VC_FRAME_COUNT after a write");

    // Descriptors: staging, and a read of each half
    for (int index = 0; index < DESCRIPTORS; index++)
      write_descriptor_control(index, desc_control_word(0, 0, 0, 6'(index), 0));
    write_descriptor_address(32'hCAFE_0001);
    write_descriptor_control(17, desc_control_word(0, 3, 11, 6'd33, 19'h7_1234));
    check_register(desc_address_address(17), 32'hCAFE_0001, 32'hFFFF_FFFF, "DESC_ADDRESS 17");
    check_register(desc_control_address(17), desc_control_word(0, 3, 11, 6'd33, 19'h7_1234), 32'hFFFF_FFFF,
                   "DESC_CONTROL 17");
    write_descriptor_control(18, desc_control_word(0, 1, 2, 6'd34, 100));
    check_register(desc_address_address(18), 32'hCAFE_0001, 32'hFFFF_FFFF, "DESC_ADDRESS 18 from the staged value");
    check_register(desc_address_address(17), 32'hCAFE_0001, 32'hFFFF_FFFF, "DESC_ADDRESS 17 kept");

    // SLVERR cases
    expect_slverr_read(16'h0010, "unmapped");
    expect_slverr_read(16'h0124, "unmapped");
    expect_slverr_read(16'h040C, "VC offset 0xC");
    expect_slverr_read(16'h1200, "past the descriptors");
    expect_slverr_read(16'hFFFC, "top of the map");
    expect_slverr_write(16'h0200, 32'h1, 4'hF, "unmapped");
    expect_slverr_write(REG_SCRATCH, 32'h1234_5678, 4'h7, "partial strobe");
    check_register(REG_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF, "SCRATCH after a partial write");
    expect_slverr_write(REG_SPACECRAFT_ID, 32'h11, 4'h1, "partial strobe");
    check_register(REG_SPACECRAFT_ID, 32'h5A, 32'hFFFF_FFFF, "SPACECRAFT_ID after a partial write");
    write_register(vc_config_address(1, 4), {18'h0, 6'd20, 8'h01});
    expect_slverr_write(vc_config_address(1, 4), {18'h0, 6'd63, 8'h01}, 4'hF, "VCID 63");
    check_register(vc_config_address(1, 4), {18'h0, 6'd20, 8'h01}, 32'hFFFF_FFFF, "VC_CONFIG after VCID 63");
    write_register(vc_config_address(1, 4), 32'h0);

    // Interrupt: file_done from a one-request file
    write_register(REG_IRQ_STATUS, 32'hF);
    check_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
    write_register(REG_IRQ_ENABLE, IRQ_FILE_DONE);
    wait_cfg_cycles(3);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high with no status bit set");
    plan_clear();
    plan_add(2, 5, 40);
    apply_plan(0);
    set_control(1, 1);
    wait_queue_drained(30000.0);
    wait_cfg_cycles(3);
    check_register(REG_IRQ_STATUS, IRQ_FILE_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after a file");
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with file_done set and enabled");
    write_register(REG_IRQ_ENABLE, IRQ_BEAT_DROPPED);
    wait_cfg_cycles(3);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high with file_done masked");
    write_register(REG_IRQ_ENABLE, IRQ_FILE_DONE);
    write_register(REG_IRQ_STATUS, IRQ_FILE_DONE);
    wait_cfg_cycles(3);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high after file_done was cleared");
    check_register(desc_control_address(0), desc_control_word(0, 2, 5, 6'd0, 0), 32'hFFFF_FFFF,
                   "DESC_CONTROL after the file");
    check_register(vc_frame_count_address(2, 5), 32'h1, 32'hFFFF_FFFF, "VC_FRAME_COUNT after one frame");

    // Record push and pop in one cycle, with one record outstanding
    note("last beat of an answer against the next request, offsets -3 to 3");
    latency_min = 16;
    latency_max = 40;
    sync_offset = -3;
    sync_rounds = 7;
    plan_clear();
    plan_add(1, 2, 8 * BLOCK_WORDS + 10);
    apply_plan(0);
    wait_queue_drained(60000.0);
    if (sync_rounds != 0)
      fail($sformatf("%0d rounds of the last beat against the next request were not run", sync_rounds));
    sync_rounds = 0;
    write_register(REG_IRQ_STATUS, IRQ_FILE_DONE);

    // Beat dropped with no record outstanding, and the counter's clear
    write_register(REG_IRQ_ENABLE, IRQ_BEAT_DROPPED);
    request_hold = -1;
    stray_beats  = 3;
    while (stray_beats > 0)
      @(posedge bench_clk_mem);
    request_hold = -2;
    wait_cfg_cycles(8);
    check_register(REG_DROPPED_BEATS, 32'h3, 32'hFFFF_FFFF, "DROPPED_BEATS after three stray beats");
    check_register(REG_IRQ_STATUS, IRQ_BEAT_DROPPED, 32'hFFFF_FFFF, "IRQ_STATUS after stray beats");
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with beat_dropped set and enabled");
    write_register(REG_DROPPED_BEATS, 32'h0);
    check_register(REG_DROPPED_BEATS, 32'h0, 32'hFFFF_FFFF, "DROPPED_BEATS after its clear");
    expected_drops = 0;
    write_register(REG_IRQ_STATUS, 32'hF);
    write_register(REG_IRQ_ENABLE, 32'h0);

    // The closes fall 2 to 19 cycles before the next grid word 0 of
    // port 2, close to where its builder takes the next header.
    note("idle offer withdrawn against a closing block, stream 2");
    idle_offer_sweep(2, 5, 624, 2, 9);
    report_ports();
    scan_clock_check();
  endtask

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period))
      mem_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    frame_trace = $test$plusargs("frames");
    note($sformatf("test %s, clk_mem period %0.3f ns", test_name, mem_period));
    start_bench();
    bench_ready = 1;
    if (!(test_name inside {"workload", "low_rate", "mixed", "file_ends", "bus_collide", "errors", "reset_mem",
                            "reset_mod", "reset_cfg", "reset_all", "rate_switch", "registers"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run is a process of its own, which keeps every compiled process
  // of the bench small.
  initial begin @(posedge bench_ready); if (test_name == "workload") begin run_workload(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "low_rate") begin run_low_rate(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "mixed") begin run_mixed(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "file_ends") begin run_file_ends(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "bus_collide") begin run_bus_collide(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "errors") begin run_errors(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "reset_mem") begin run_reset_mem(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "reset_mod") begin run_reset_mod(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "reset_cfg") begin run_reset_cfg(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "reset_all") begin run_reset_all(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "rate_switch") begin run_rate_switch(); finish_run(); end end
  initial begin @(posedge bench_ready); if (test_name == "registers") begin run_registers(); finish_run(); end end

endmodule
