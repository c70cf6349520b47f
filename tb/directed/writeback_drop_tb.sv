// ---------------------------------------------------------------
// writeback_drop_tb.sv : bus commit against a held write-back
// ---------------------------------------------------------------

`timescale 1ns/1ps

module writeback_drop_tb;

  import ogallala_pbm_tb_pkg::*;

  `include "directed_harness.svh"

  // ===============================================================
  // Settings
  // ===============================================================
  localparam int VC             = 3;
  localparam int HOLDER_SLOT    = 5;
  localparam int WAITER_SLOT    = 9;
  localparam int OLD_WORDS      = 5;
  localparam int NEW_WORDS      = 3;
  localparam int WAITER_WORDS   = 2;
  localparam int ANSWER_LATENCY = 24;
  localparam int REQUEST_LIMIT  = 2000;
  localparam int SETTLE_CYCLES  = 64;
  localparam int QUIET_CYCLES   = 300;
  localparam int ANSWER_LIMIT   = 2000;
  localparam int FREE_LIMIT     = 12000;
  localparam int FREE_POLL      = 100;
  localparam int SWEEP_BEFORE   = 4;
  localparam int SWEEP_AFTER    = 16;
  localparam int STEP_BOUND     = 30000;
  localparam int STEPS          = 5;

  string step_labels [STEPS] = '{"calibration", "keep_streams_0_1", "keep_streams_2_3", "move_streams_0_1",
                                 "move_streams_2_3"};

  typedef enum {EARLY, DROPPED, LATE, UNCLEAR} outcome_t;

  // ===============================================================
  // Memory controller model
  // ===============================================================
  // Requests are taken while requests_allowed is not 0 (-1 takes every
  // request). Each answer starts ANSWER_LATENCY cycles after its request
  // is taken, in issue order, one beat a cycle.
  typedef struct {
    logic [5:0]  file_id;
    logic [31:0] address;
    int          words;
    longint      start;
  } answer_t;

  typedef struct {
    logic [47:0] data;
    longint      presented;
    longint      taken;
  } request_t;

  answer_t     answers [$];
  request_t    requests [$];
  bit          pending          = 0;
  logic [47:0] pending_data     = '0;
  longint      pending_rise     = -1;
  int          requests_allowed = 0;
  int          beats_sent       = 0;

  always @(posedge bench_clk_mem) begin
    int words;

    // Answer beats
    s_axis_tvalid = 0;
    s_axis_tlast  = 0;
    if (answers.size() > 0 && mem_cycle >= answers[0].start && s_axis_tready === 1'b1) begin
      s_axis_tvalid = 1;
      s_axis_tuser  = answers[0].file_id;
      s_axis_tdata  = memory_word(answers[0].file_id, answers[0].address + 32'(beats_sent));
      beats_sent++;
      if (beats_sent == answers[0].words) begin
        s_axis_tlast = 1;
        beats_sent   = 0;
        void'(answers.pop_front());
      end
    end

    // Requests
    req_ready = 0;
    if (req_valid !== 1'b1) begin
      pending = 0;
    end else begin
      if (!pending) begin
        pending      = 1;
        pending_data = req_data;
        pending_rise = mem_cycle;
      end
      if (req_data !== pending_data)
        bench_error($sformatf("req_data changed from 0x%012h to 0x%012h before it was taken", pending_data,
                              req_data));
      if (requests_allowed != 0) begin
        req_ready = 1;
        requests.push_back('{req_data, pending_rise, mem_cycle});
        words = int'(req_data[41:32]);
        if (words > 0)
          answers.push_back('{req_data[47:42], req_data[31:0], words, mem_cycle + ANSWER_LATENCY});
        pending = 0;
        if (requests_allowed > 0)
          requests_allowed--;
      end
    end
  end

  // ===============================================================
  // Common steps
  // ===============================================================
  task automatic wait_until(input longint cycle);
    while (mem_cycle < cycle)
      @(posedge bench_clk_mem);
  endtask

  function automatic logic [47:0] request_word(input int index, input int words, input logic [31:0] address);
    return {6'(index), 10'(words), address};
  endfunction

  function automatic string owner_text(input logic [31:0] status);
    if (status[16] !== 1'b1)
      return "no owner";
    return $sformatf("owner %0d", status[22:17]);
  endfunction

  task automatic check_owner(input int stream, input int owner, input string when);
    logic [31:0] status;
    bus_read(vc_status_address(stream, VC), status);
    if (owner < 0)
      step_check(status[16] === 1'b0,
                 $sformatf("%s: VC_STATUS of VC %0d, stream %0d reads 0x%08h (%s), expected no owner", when, VC,
                           stream, status, owner_text(status)));
    else
      step_check(status[16] === 1'b1 && status[22:17] === 6'(owner),
                 $sformatf("%s: VC_STATUS of VC %0d, stream %0d reads 0x%08h (%s), expected owner %0d", when, VC,
                           stream, status, owner_text(status), owner));
  endtask

  task automatic check_descriptor(input int index, input logic [31:0] control, input logic [31:0] address,
                                  input string when);
    logic [31:0] control_read;
    logic [31:0] address_read;
    bus_read(desc_control_address(index), control_read);
    bus_read(desc_address_address(index), address_read);
    step_check(control_read === control && address_read === address,
               $sformatf("%s: descriptor %0d reads 0x%08h at 0x%08h, expected 0x%08h at 0x%08h", when, index,
                         control_read, address_read, control, address));
  endtask

  // The trial waits for free blocks on its streams rather than for every
  // block of the last trial, so that the frames of one stream are sent
  // while the other stream's trial runs.
  task automatic wait_free(input int stream, input int blocks, output bit reached);
    logic [31:0] free;
    longint      started;
    started = mem_cycle;
    reached = 0;
    while (!reached && mem_cycle - started < FREE_LIMIT) begin
      bus_read(REG_FREE_BLOCKS, free);
      if (int'(free[4 * stream +: 4]) >= blocks)
        reached = 1;
      else
        repeat (FREE_POLL) @(posedge bench_clk_mem);
    end
    if (!reached)
      step_check(0, $sformatf("FREE_BLOCKS 0x%08h, stream %0d has fewer than %0d free blocks after %0d cycles",
                              free, stream, blocks, FREE_LIMIT));
  endtask

  task automatic start_step();
    logic [31:0] status;
    longint      origin;
    requests_allowed = 0;
    pulse_resets(1, 1, 1);
    origin = mem_cycle;
    for (int index = 0; index < DESCRIPTORS; index++)
      bus_write(desc_control_address(index), desc_control_word(0, 0, 0, 6'h0, 0));
    for (int stream = 0; stream < STREAMS; stream++)
      bus_write(vc_config_address(stream, VC), 32'((VC + 1) << 8) | 32'h1);
    wait_until(origin + DRAIN_CYCLES + 64);
    bus_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      bench_error($sformatf("STATUS 0x%08h, drain window not over", status));
  endtask

  // ===============================================================
  // One trial
  // ===============================================================
  // The holder descriptor has one request of OLD_WORDS on VC of its stream.
  // Playback is enabled with requests held, and the holder's DESC_CONTROL
  // is rewritten rewrite_offset cycles later with a word of NEW_WORDS on
  // the target stream (the same stream, or the other carrier's). The
  // request, IRQ_STATUS.file_done and the descriptor then tell where the
  // commit fell. A waiter on the holder's VC is written next, and the
  // requests are released. A negative offset leaves out the rewrite.
  int     trial_number    = 0;
  longint request_cycles  = -1;
  longint rewrite_cycles  = -1;
  longint enable_cycles   = -1;

  task automatic run_trial(input int stream, input int target, input int rewrite_offset, output outcome_t outcome);
    int          holder;
    int          waiter;
    bit          reached;
    bit          rewrite;
    int          first;
    longint      reference;
    longint      write_start;
    longint      write_end;
    longint      started;
    logic [31:0] old_address;
    logic [31:0] new_address;
    logic [31:0] waiter_address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] waiter_word;
    logic [47:0] old_request;
    logic [47:0] new_request;
    logic [47:0] waiter_request;
    logic [47:0] held_request;
    logic [47:0] expected [$];
    logic [31:0] irq;
    int          checked;
    int          position;
    string       label;

    outcome = UNCLEAR;
    rewrite = (rewrite_offset >= 0);
    holder  = 16 * stream + HOLDER_SLOT;
    waiter  = 16 * stream + WAITER_SLOT;
    trial_number++;
    old_address    = 32'h1000_007D + 32'(trial_number << 12);
    new_address    = 32'h2000_007F + 32'(trial_number << 12);
    waiter_address = 32'h3000_0000 + 32'(trial_number << 12);
    old_word       = desc_control_word(1, stream, VC, 6'(holder), OLD_WORDS);
    new_word       = desc_control_word(1, target, VC, 6'(holder), NEW_WORDS);
    waiter_word    = desc_control_word(1, stream, VC, 6'(waiter), WAITER_WORDS);
    old_request    = request_word(holder, OLD_WORDS, old_address);
    new_request    = request_word(holder, NEW_WORDS, new_address);
    waiter_request = request_word(waiter, WAITER_WORDS, waiter_address);
    label          = $sformatf("trial %0d (stream %0d to %0d, offset %0d)", trial_number, stream, target,
                               rewrite_offset);

    wait_free(stream, 3, reached);
    if (reached && target != stream)
      wait_free(target, 1, reached);
    if (!reached)
      return;

    // Holder, staged rewrite address, cleared events
    requests_allowed = 0;
    bus_write(desc_address_address(holder), old_address);
    @(posedge bench_clk_cfg);
    write_start = mem_cycle;
    bus_write(desc_control_address(holder), old_word);
    rewrite_cycles = mem_cycle - write_start;
    bus_write(desc_address_address(holder), new_address);
    bus_write(REG_IRQ_STATUS, 32'hF);

    // Playback on, rewrite at the offset
    first = requests.size();
    @(posedge bench_clk_cfg);
    reference = mem_cycle;
    bus_write(REG_CONTROL, 32'h1);
    enable_cycles = mem_cycle - reference;
    write_start   = mem_cycle;
    write_end     = mem_cycle;
    if (rewrite) begin
      if (mem_cycle > reference + rewrite_offset) begin
        bench_error($sformatf("%s: offset falls inside the enabling write (%0d cycles)", label, enable_cycles));
        return;
      end
      wait_until(reference + rewrite_offset);
      write_start = mem_cycle;
      bus_write(desc_control_address(holder), new_word);
      write_end = mem_cycle;
    end

    // Held request
    while (!pending && mem_cycle - reference < REQUEST_LIMIT)
      @(posedge bench_clk_mem);
    if (!pending) begin
      step_check(0, $sformatf("%s: no request in %0d cycles after playback_enable was set", label, REQUEST_LIMIT));
      requests_allowed = -1;
      bus_write(REG_CONTROL, 32'h0);
      return;
    end
    held_request = pending_data;
    request_cycles = pending_rise - reference;
    wait_until(((pending_rise > write_end) ? pending_rise : write_end) + SETTLE_CYCLES);
    bus_read(REG_IRQ_STATUS, irq);

    // Where the commit fell
    if (!rewrite) begin
      outcome = LATE;
      step_check(held_request === old_request,
                 $sformatf("%s: request 0x%012h, expected 0x%012h", label, held_request, old_request));
      step_check(irq[0] === 1'b1, $sformatf("%s: IRQ_STATUS 0x%08h, file_done not set by the last request", label,
                                            irq));
      check_descriptor(holder, {1'b0, old_word[30:19], 19'd0}, old_address + OLD_WORDS, label);
      check_owner(stream, -1, label);
    end else if (held_request === new_request) begin
      outcome = EARLY;
      step_check(irq[0] === 1'b1, $sformatf("%s: served from the bus word, IRQ_STATUS 0x%08h, file_done not set",
                                            label, irq));
      check_descriptor(holder, {1'b0, new_word[30:19], 19'd0}, new_address + NEW_WORDS,
                       {label, ", served from the bus word"});
      check_owner(stream, -1, {label, ", served from the bus word"});
      if (target != stream)
        check_owner(target, -1, {label, ", served from the bus word"});
    end else if (held_request === old_request) begin
      outcome = (irq[0] === 1'b1) ? LATE : DROPPED;
      check_descriptor(holder, new_word, new_address,
                       {label, (outcome == LATE) ? ", commit after the write-back" : ", write-back dropped"});
      if (outcome == DROPPED && target == stream)
        check_owner(stream, holder, {label, ", write-back dropped, bus word on the same VC"});
      else
        check_owner(stream, -1, {label, (outcome == LATE) ? ", commit after the write-back"
                                                           : ", write-back dropped, bus word on another stream"});
      if (target != stream)
        check_owner(target, -1, {label, ", before the request of the bus word"});
    end else begin
      step_check(0, $sformatf("%s: request 0x%012h, expected 0x%012h (old word) or 0x%012h (bus word)", label,
                              held_request, old_request, new_request));
    end

    // Waiter, requests released
    bus_write(desc_address_address(waiter), waiter_address);
    bus_write(desc_control_address(waiter), waiter_word);
    expected.delete();
    if (rewrite && outcome != EARLY)
      expected.push_back(new_request);
    expected.push_back(waiter_request);
    requests_allowed = -1;
    checked = first + 1;
    started = mem_cycle;
    while (expected.size() > 0 && mem_cycle - started < REQUEST_LIMIT) begin
      @(posedge bench_clk_mem);
      while (requests.size() > checked && expected.size() > 0) begin
        position = -1;
        foreach (expected[index])
          if (position < 0 && requests[checked].data === expected[index])
            position = index;
        // Only the holder's own bus word keeps the VC, so there the
        // waiter must follow the holder's last request.
        if (outcome == DROPPED && target == stream && position > 0)
          step_check(0, $sformatf("%s: descriptor %0d requested for VC %0d of stream %0d in cycle %0d, which descriptor %0d owns",
                                  label, waiter, VC, stream, requests[checked].taken, holder));
        else if (position < 0)
          step_check(0, $sformatf("%s: request 0x%012h in cycle %0d, expected one of %s", label,
                                  requests[checked].data, requests[checked].taken, request_list(expected)));
        if (position >= 0)
          expected.delete(position);
        checked++;
      end
    end
    if (requests.size() > first)
      step_check(requests[first].data === held_request,
                 $sformatf("%s: first request taken 0x%012h, the held one was 0x%012h", label, requests[first].data,
                           held_request));
    step_check(expected.size() == 0, $sformatf("%s: %0d cycles after the release, still expected %s", label,
                                               REQUEST_LIMIT, request_list(expected)));
    if (expected.size() > 0) begin
      check_owner(stream, -1, {label, ", waiting requests"});
      if (target != stream)
        check_owner(target, -1, {label, ", waiting requests"});
    end
    repeat (QUIET_CYCLES) @(posedge bench_clk_mem);
    for (; checked < requests.size(); checked++)
      step_check(0, $sformatf("%s: extra request 0x%012h in cycle %0d", label, requests[checked].data,
                              requests[checked].taken));

    // Final state
    started = mem_cycle;
    while (answers.size() > 0 && mem_cycle - started < ANSWER_LIMIT)
      @(posedge bench_clk_mem);
    if (answers.size() > 0)
      bench_error($sformatf("%s: answers still owed after %0d cycles", label, ANSWER_LIMIT));
    if (rewrite)
      check_descriptor(holder, {1'b0, new_word[30:19], 19'd0}, new_address + NEW_WORDS, {label, ", at the end"});
    check_descriptor(waiter, {1'b0, waiter_word[30:19], 19'd0}, waiter_address + WAITER_WORDS, {label, ", at the end"});
    check_owner(stream, -1, {label, ", at the end"});
    if (target != stream)
      check_owner(target, -1, {label, ", at the end"});
    bus_write(REG_CONTROL, 32'h0);
    trace($sformatf("%s: %s, request rose %0d cycles after the enabling write started, bus word written from cycle %0d to %0d, held request 0x%012h, IRQ_STATUS 0x%08h",
                    label, outcome.name(), request_cycles, write_start - reference, write_end - reference,
                    held_request, irq));
  endtask

  function automatic string request_list(input logic [47:0] list [$]);
    string text;
    text = "";
    foreach (list[index])
      text = {text, (index == 0) ? "" : ", ", $sformatf("0x%012h", list[index])};
    return (text == "") ? "none" : text;
  endfunction

  // ===============================================================
  // Sweeps
  // ===============================================================
  // The calibration trial gives the cycles from the start of the
  // enabling write to req_valid and the length of a DESC_CONTROL write.
  // A sweep starts the bus word so that its answer falls from
  // SWEEP_BEFORE cycles before to SWEEP_AFTER cycles after req_valid,
  // two cycles (one clk_cfg cycle) apart, on two streams in turn.
  longint sweep_centre = -1;

  task automatic run_calibration(input string label);
    outcome_t outcome;
    run_trial(0, 0, -1, outcome);
    if (request_cycles < 0 || rewrite_cycles < 0) begin
      bench_error("calibration gave no request");
    end else begin
      sweep_centre = request_cycles - rewrite_cycles;
      if (sweep_centre - SWEEP_BEFORE <= enable_cycles)
        bench_error($sformatf("sweep would start inside the enabling write: request after %0d cycles, write of %0d",
                              request_cycles, rewrite_cycles));
    end
    step_end(label, $sformatf("request %0d cycles after the enabling write started (%0d cycles long), DESC_CONTROL write of %0d cycles",
                              request_cycles, enable_cycles, rewrite_cycles));
  endtask

  task automatic run_sweep(input string label, input int streams [2], input bit move);
    outcome_t outcome;
    int       counts [outcome_t];
    string    hits;
    string    marks;
    int       stream;
    int       trial;
    counts[EARLY]   = 0;
    counts[DROPPED] = 0;
    counts[LATE]    = 0;
    counts[UNCLEAR] = 0;
    hits  = "";
    marks = "";
    if (sweep_centre < 0) begin
      bench_error($sformatf("step %s: no calibration", label));
      return;
    end
    trial = 0;
    for (int shift = -SWEEP_BEFORE; shift <= SWEEP_AFTER; shift += 2) begin
      stream = streams[trial % 2];
      trial++;
      run_trial(stream, move ? (stream ^ 2) : stream, int'(sweep_centre) + shift, outcome);
      counts[outcome]++;
      marks = {marks, (outcome == EARLY) ? "e" : (outcome == DROPPED) ? "D" : (outcome == LATE) ? "l" : "?"};
      if (outcome == DROPPED)
        hits = {hits, (hits == "") ? "" : ", ", $sformatf("%0d on stream %0d", shift, stream)};
    end
    step_check(counts[DROPPED] > 0, $sformatf("no trial of the sweep hit the hold window (%s)", marks));
    step_end(label, $sformatf("%0d trials (%s): %0d served the bus word, %0d dropped the write-back (shifts %s), %0d committed after it, %0d unclear",
                              trial, marks, counts[EARLY], counts[DROPPED], (hits == "") ? "none" : hits,
                              counts[LATE], counts[UNCLEAR]));
  endtask

  // ===============================================================
  // Step bounds
  // ===============================================================
  // A step past its bound is stopped with no bus transfer under way, and
  // the next step starts from a reset.
  task automatic run_step(input int number);
    case (number)
      0: run_calibration(step_labels[0]);
      1: run_sweep(step_labels[1], '{0, 1}, 0);
      2: run_sweep(step_labels[2], '{2, 3}, 0);
      3: run_sweep(step_labels[3], '{0, 1}, 1);
      4: run_sweep(step_labels[4], '{2, 3}, 1);
    endcase
  endtask

  task automatic bounded_step(input int number);
    int     steps_before;
    bit     overran;
    longint step_start;
    steps_before = steps_run;
    overran      = 0;
    step_begin();
    start_step();
    step_start = mem_cycle;
    fork
      run_step(number);
      begin
        wait_until(step_start + STEP_BOUND);
        do
          @(negedge bench_clk_cfg);
        while (s_axil_awvalid || s_axil_wvalid || s_axil_bready || s_axil_arvalid || s_axil_rready);
        overran = 1;
      end
    join_any
    disable fork;
    if (overran && steps_run == steps_before) begin
      step_check(0, $sformatf("still running %0d cycles after the step started", mem_cycle - step_start));
      step_end(step_labels[number], $sformatf("stopped at its bound of %0d cycles", STEP_BOUND));
    end
    trace($sformatf("step %s: took %0d of its %0d cycles", step_labels[number], mem_cycle - step_start,
                    STEP_BOUND));
  endtask

  // ===============================================================
  // Steps
  // ===============================================================
  initial begin : main
    bench_name = "DROP";
    power_up();
    for (int number = 0; number < STEPS; number++)
      bounded_step(number);
    finish_bench(STEPS);
  end

endmodule
