// ---------------------------------------------------------------
// service_order_tb.sv : playback service order within and across streams
// ---------------------------------------------------------------

`timescale 1ns/1ps

module service_order_tb;

  import ogallala_pbm_tb_pkg::*;

  `include "directed_harness.svh"

  // ===============================================================
  // Settings
  // ===============================================================
  localparam int LATENCY_MIN       = 8;
  localparam int LATENCY_MAX       = 200;
  localparam int TURN_STREAM       = 0;
  localparam int TWO_FILE_BLOCKS   = 40;
  localparam int SIX_FILE_BLOCKS   = 12;
  localparam int FAST_STREAM       = 0;
  localparam int SLOW_STREAM       = 2;
  localparam int FAST_DESCRIPTOR   = 1;
  localparam int SLOW_DESCRIPTOR   = 40;
  localparam int STALL_FILE_BLOCKS = 400;
  localparam int WARM_UP_CYCLES    = 12000;
  localparam int SETTLE_CYCLES     = 4000;
  localparam int PREPARE_CYCLES    = 3000;
  localparam int HUNT_ATTEMPTS     = 6;
  localparam int HUNT_REQUESTS     = 24;
  localparam int SNAPSHOT_LEAD     = 200;
  localparam int PAUSE_TRIALS      = 10;
  localparam int PAUSE_STRIDE      = 8;
  localparam int PAUSE_BASE        = 3000;
  localparam int IDLE_CHECK_LEAD   = 100;
  localparam int REQUEST_WAIT      = 4000;
  localparam int SERVICE_GRACE     = 1000;
  localparam int CHOICE_AGE        = 80;
  localparam int HUNT_RESERVE      = 2 * REQUEST_WAIT + SERVICE_GRACE + 500;
  localparam int CLOSE_CYCLES      = 3000;
  localparam int STEPS             = 7;

  // Step labels and bounds in clk_mem cycles, case setup included
  string step_labels [STEPS] = '{"A_two_files", "A_six_files", "B_stall_2500", "B_stall_4000", "C_after_61",
                                 "C_after_16", "C_four_streams"};
  int    step_bounds [STEPS] = '{64000, 59000, 50000, 36000, 50000, 50000, 52000};

  // Descriptor macro pins, read by the probe alone
  wire       macro_enable  = dut.u_descriptors.u_sram.u_macro.A_MEN;
  wire       macro_write   = dut.u_descriptors.u_sram.u_macro.A_WEN;
  wire [5:0] macro_address = dut.u_descriptors.u_sram.u_macro.A_ADDR;

  // ===============================================================
  // Descriptor model
  // ===============================================================
  // Every file uses its descriptor index as file ID, so req_data names
  // the descriptor, and the address is checked against the model.
  typedef struct {
    int          stream;
    int          vc;
    logic [31:0] address;
    int          remaining;
  } descriptor_t;

  descriptor_t descriptors [DESCRIPTORS];
  int          files_written = 0;

  function automatic int request_words(input int remaining);
    return (remaining < BLOCK_WORDS) ? remaining : BLOCK_WORDS;
  endfunction

  task automatic write_file(input int index, input int stream, input int vc, input int words);
    logic [31:0] address;
    address = 32'h4000_0000 + 32'(index << 20) + 32'(files_written << 12);
    files_written++;
    bus_write(desc_address_address(index), address);
    descriptors[index] = '{stream, vc, address, words};
    bus_write(desc_control_address(index), desc_control_word(1, stream, vc, 6'(index), words));
  endtask

  task automatic enable_vc(input int stream, input int vc);
    bus_write(vc_config_address(stream, vc), 32'((vc + 1) << 8) | 32'h1);
  endtask

  // ===============================================================
  // Probe
  // ===============================================================
  // Cycle of the last read of descriptor 0 at the macro, taken as the
  // first read of a pass. Reported only, never judged.
  longint pass_read_cycle  = -1;
  longint pass_read_before = -1;

  always @(posedge bench_clk_mem)
    if (macro_enable === 1'b1 && macro_write === 1'b0 && macro_address === 6'd0) begin
      pass_read_before = pass_read_cycle;
      pass_read_cycle  = mem_cycle;
    end

  // ===============================================================
  // Memory controller model
  // ===============================================================
  // Requests are taken while requests_allowed is not 0 (-1 takes every
  // request). Each answer starts LATENCY_MIN to LATENCY_MAX cycles after
  // its request is taken, in issue order, one beat a cycle.
  typedef struct {
    logic [5:0]  file_id;
    logic [31:0] address;
    int          words;
    longint      start;
  } answer_t;

  typedef struct {
    int          index;
    int          stream;
    logic [47:0] data;
    logic [47:0] expected;
    longint      presented;
    longint      taken;
    longint      pass_start;
  } request_t;

  answer_t  answers [$];
  request_t requests [$];
  request_t pending_request;
  bit       pending          = 0;
  int       requests_allowed = -1;
  int       beats_sent       = 0;

  always @(posedge bench_clk_mem) begin
    int index;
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
        index = int'(req_data[47:42]);
        pending                    = 1;
        pending_request.index      = index;
        pending_request.stream     = descriptors[index].stream;
        pending_request.presented  = mem_cycle;
        pending_request.taken      = -1;
        pending_request.pass_start = pass_read_cycle;
      end
      if (requests_allowed != 0) begin
        req_ready = 1;
        index = pending_request.index;
        pending_request.data     = req_data;
        pending_request.expected = {6'(index), 10'(request_words(descriptors[index].remaining)),
                                    descriptors[index].address};
        pending_request.taken    = mem_cycle;
        requests.push_back(pending_request);
        if (descriptors[index].remaining > 0) begin
          words = request_words(descriptors[index].remaining);
          descriptors[index].address   += 32'(words);
          descriptors[index].remaining -= words;
        end
        words = int'(req_data[41:32]);
        if (words > 0)
          answers.push_back('{req_data[47:42], req_data[31:0], words,
                              mem_cycle + $urandom_range(LATENCY_MAX, LATENCY_MIN)});
        pending = 0;
        if (requests_allowed > 0)
          requests_allowed--;
      end
    end
  end

  // ===============================================================
  // Common steps
  // ===============================================================
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge bench_clk_mem);
  endtask

  task automatic wait_until(input longint cycle);
    while (mem_cycle < cycle)
      @(posedge bench_clk_mem);
  endtask

  // True when the request log holds count entries within limit cycles
  task automatic wait_requests(input int count, input int limit, output bit reached);
    longint started;
    started = mem_cycle;
    while (requests.size() < count && mem_cycle - started < limit)
      @(posedge bench_clk_mem);
    reached = (requests.size() >= count);
  endtask

  task automatic wait_pending(input int limit, output bit reached);
    longint started;
    started = mem_cycle;
    while (!pending && mem_cycle - started < limit)
      @(posedge bench_clk_mem);
    reached = pending;
  endtask

  task automatic read_vc_status(input int stream, input int vc, output int queued, output logic [31:0] status);
    bus_read(vc_status_address(stream, vc), status);
    queued = int'(status[3:0]) + int'(status[11:8]);
  endtask

  function automatic string check_request(input request_t request);
    if (request.data === request.expected)
      return "";
    return $sformatf("request 0x%012h in cycle %0d, expected 0x%012h from descriptor %0d", request.data,
                     request.taken, request.expected, request.index);
  endfunction

  function automatic string probe_text(input request_t request);
    if (request.pass_start < 0)
      return $sformatf("probe: descriptor %0d, req_valid rose in cycle %0d, no pass read seen", request.index,
                       request.presented);
    return $sformatf("probe: descriptor %0d, req_valid rose in cycle %0d, %0d cycles after the pass's read of descriptor 0 (cycle %0d)",
                     request.index, request.presented, request.presented - request.pass_start, request.pass_start);
  endfunction

  // Answers owed are delivered before a reset, so the next case starts
  // with no answer in flight.
  task automatic end_case();
    longint started;
    bus_write(REG_CONTROL, 32'h0);
    requests_allowed = -1;
    started = mem_cycle;
    while ((answers.size() > 0 || pending) && mem_cycle - started < 20000)
      @(posedge bench_clk_mem);
    if (answers.size() > 0 || pending)
      bench_error("answers still owed at the end of a case");
  endtask

  // ===============================================================
  // Cases shared by steps
  // ===============================================================
  // The B steps share one stall case and the C steps one pause case. A
  // failed C step and a step stopped at its bound close their case, so
  // the next step starts from a reset.
  typedef enum {NO_CASE, STALL_CASE, PAUSE_CASE} case_t;

  case_t open_case = NO_CASE;

  task automatic close_case();
    if (open_case != NO_CASE)
      end_case();
    open_case = NO_CASE;
  endtask

  task automatic use_case(input case_t wanted, output bit ready);
    ready = 1;
    if (open_case == wanted)
      return;
    close_case();
    if (wanted == STALL_CASE)
      start_stalls(ready);
    else
      start_pauses(ready);
    if (ready)
      open_case = wanted;
  endtask

  // ===============================================================
  // Step bounds
  // ===============================================================
  longint step_start    = 0;
  longint step_deadline = 0;
  string  step_activity = "";

  function automatic int cycles_left();
    return int'(step_deadline - mem_cycle);
  endfunction

  task automatic run_step(input int number);
    case (number)
      0: run_turns(step_labels[0], '{2, 58}, TWO_FILE_BLOCKS);
      1: run_turns(step_labels[1], '{0, 20, 21, 22, 40, 60}, SIX_FILE_BLOCKS);
      2: run_stall(step_labels[2], 2500);
      3: run_stall(step_labels[3], 4000);
      4: run_pause(step_labels[4], 61, '{18, 34, 61}, '{0, 0, 0}, '{0, 1, 2}, '{18, 34, 61});
      5: run_pause(step_labels[5], 16, '{16, 31, 48}, '{0, 0, 0}, '{0, 1, 2}, '{31, 48, 16});
      6: run_pause(step_labels[6], 56, '{8, 24, 40, 56}, '{0, 1, 2, 3}, '{0, 0, 0, 0}, '{8, 24, 40, 56});
    endcase
  endtask

  // A step past its bound is stopped in the middle of a clk_cfg cycle with
  // no bus transfer under way, so that the bridge is left with nothing
  // half done. Its answers are then delivered and its case is closed.
  task automatic bounded_step(input int number);
    int steps_before;
    bit overran;
    steps_before  = steps_run;
    overran       = 0;
    step_begin();
    step_start    = mem_cycle;
    step_deadline = mem_cycle + step_bounds[number];
    step_activity = "case setup";
    fork
      run_step(number);
      begin
        wait_until(step_deadline);
        do
          @(negedge bench_clk_cfg);
        while (s_axil_awvalid || s_axil_wvalid || s_axil_bready || s_axil_arvalid || s_axil_rready);
        overran = 1;
      end
    join_any
    disable fork;

    if (overran && steps_run == steps_before) begin
      requests_allowed = -1;
      step_check(0, $sformatf("still running %0d cycles after the step started, in %s", mem_cycle - step_start,
                              step_activity));
      step_end(step_labels[number], $sformatf("stopped at its bound of %0d cycles", step_bounds[number]));
      end_case();
      open_case = NO_CASE;
    end
    trace($sformatf("step %s: took %0d of its %0d cycles", step_labels[number], mem_cycle - step_start,
                    step_bounds[number]));
  endtask

  task automatic start_case(output bit ready);
    logic [31:0] status;
    longint      origin;
    ready = 0;
    requests_allowed = -1;
    pulse_resets(1, 1, 1);
    origin = mem_cycle;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      descriptors[index] = '{0, 0, 32'h0, 0};
      bus_write(desc_control_address(index), desc_control_word(0, 0, 0, 6'h0, 0));
    end
    wait_until(origin + DRAIN_CYCLES + 64);
    bus_read(REG_STATUS, status);
    if (status[0] !== 1'b0) begin
      bench_error($sformatf("STATUS 0x%08h, drain window not over", status));
      return;
    end
    ready = 1;
  endtask

  // ===============================================================
  // Case A: turns within one stream
  // ===============================================================
  // Every file of the stream stays live until its last request, so each
  // request from the second on must go to the next live descriptor in
  // index order after the one served before it.
  function automatic int next_in_turn(input int indices [$], input int remaining [$], input int previous);
    int found;
    found = -1;
    foreach (indices[position])
      if (found < 0 && remaining[position] > 0 && indices[position] > previous)
        found = indices[position];
    foreach (indices[position])
      if (found < 0 && remaining[position] > 0)
        found = indices[position];
    return found;
  endfunction

  task automatic run_turns(input string label, input int indices [$], input int blocks);
    int     remaining [$];
    int     shares    [$];
    int     position;
    int     expected;
    int     previous;
    int     first;
    int     total;
    int     out_of_turn;
    int     first_end;
    bit     ready;
    bit     reached;
    string  letters;
    string  share_text;
    string  fault;

    close_case();
    start_case(ready);
    if (!ready)
      return;
    step_activity = "file setup";
    foreach (indices[position]) begin
      enable_vc(TURN_STREAM, position);
      write_file(indices[position], TURN_STREAM, position, blocks * BLOCK_WORDS);
      remaining.push_back(blocks * BLOCK_WORDS);
      shares.push_back(0);
    end
    first = requests.size();
    total = blocks * indices.size();
    bus_write(REG_CONTROL, 32'h1);
    step_activity = $sformatf("the wait for %0d requests", total);
    wait_requests(first + total, cycles_left() - CLOSE_CYCLES, reached);
    step_check(reached, $sformatf("%0d of %0d requests taken", requests.size() - first, total));

    // Turns
    previous    = -1;
    out_of_turn = 0;
    first_end   = -1;
    letters     = "";
    for (int number = first; number < requests.size(); number++) begin
      position = -1;
      foreach (indices[candidate])
        if (indices[candidate] == requests[number].index)
          position = candidate;
      if (position < 0) begin
        step_check(0, $sformatf("request 0x%012h in cycle %0d names no file of the step", requests[number].data,
                                requests[number].taken));
        continue;
      end
      fault = check_request(requests[number]);
      step_check(fault == "", fault);
      if (previous >= 0) begin
        expected = next_in_turn(indices, remaining, previous);
        if (requests[number].index != expected) begin
          out_of_turn++;
          if (out_of_turn <= 6)
            step_check(0, $sformatf("request %0d (cycle %0d) served descriptor %0d after descriptor %0d, expected descriptor %0d",
                                    number - first + 1, requests[number].presented, requests[number].index,
                                    previous, expected));
        end
      end
      letters = {letters, (letters == "") ? "" : " ", $sformatf("%c", 8'h61 + 8'(position))};
      if (first_end < 0)
        shares[position]++;
      remaining[position] -= request_words(remaining[position]);
      if (remaining[position] == 0 && first_end < 0)
        first_end = number - first + 1;
      previous = requests[number].index;
    end
    if (out_of_turn > 6)
      step_check(0, $sformatf("%0d more requests out of turn", out_of_turn - 6));

    share_text = "";
    foreach (indices[position])
      share_text = {share_text, (position == 0) ? "" : ", ",
                    $sformatf("%0d on descriptor %0d", shares[position], indices[position])};
    trace($sformatf("step %s: order by file (a = descriptor %0d): %s", label, indices[0], letters));
    trace($sformatf("step %s: requests until the first file ended (request %0d): %s", label, first_end, share_text));
    end_case();
    step_end(label, $sformatf("%0d requests, %0d out of turn, shares until the first file ended %s",
                              requests.size() - first, out_of_turn, share_text));
  endtask

  // ===============================================================
  // Case B: choice after a long request stall
  // ===============================================================
  // A request of the fast stream that takes its last free block is held
  // while the slow stream still has a free block. When it is taken, the
  // next request must go to the stream with the fewest queued blocks among
  // those with a free block, ties to the lower stream.
  function automatic int fewest_queued(input int queued_fast, input int queued_slow, input bit free_fast,
                                       input bit free_slow);
    if (free_fast && (!free_slow || queued_fast <= queued_slow))
      return FAST_STREAM;
    if (free_slow)
      return SLOW_STREAM;
    return -1;
  endfunction

  task automatic start_stalls(output bit ready);
    start_case(ready);
    if (!ready)
      return;
    bus_write(REG_RATE_SELECT, 32'h1);
    enable_vc(FAST_STREAM, 0);
    enable_vc(SLOW_STREAM, 0);
    write_file(FAST_DESCRIPTOR, FAST_STREAM, 0, STALL_FILE_BLOCKS * BLOCK_WORDS);
    write_file(SLOW_DESCRIPTOR, SLOW_STREAM, 0, STALL_FILE_BLOCKS * BLOCK_WORDS);
    bus_write(REG_CONTROL, 32'h1);
    wait_cycles(WARM_UP_CYCLES);
  endtask

  typedef struct {
    logic [31:0] status_fast;
    logic [31:0] status_slow;
    logic [31:0] free;
    int          queued_fast;
    int          queued_slow;
    int          free_fast;
    int          free_slow;
  } streams_t;

  task automatic read_streams(output streams_t state);
    int          queued;
    logic [31:0] status;
    read_vc_status(FAST_STREAM, 0, queued, status);
    state.queued_fast = queued;
    state.status_fast = status;
    read_vc_status(SLOW_STREAM, 0, queued, status);
    state.queued_slow = queued;
    state.status_slow = status;
    bus_read(REG_FREE_BLOCKS, status);
    state.free      = status;
    state.free_fast = int'(status[4 * FAST_STREAM +: 4]);
    state.free_slow = int'(status[4 * SLOW_STREAM +: 4]);
  endtask

  // Past REQUEST_WAIT a free block of either stream means that a servable
  // descriptor stands, since both files stay live through the step. It is
  // given SERVICE_GRACE more, in case the block was freed just before the
  // read, and the step fails if no request comes.
  task automatic await_service(output bit reached);
    logic [31:0] free;
    wait_pending(REQUEST_WAIT, reached);
    if (reached)
      return;
    bus_read(REG_FREE_BLOCKS, free);
    if ((free[4 * FAST_STREAM +: 4] == 4'd0 || descriptors[FAST_DESCRIPTOR].remaining == 0)
        && (free[4 * SLOW_STREAM +: 4] == 4'd0 || descriptors[SLOW_DESCRIPTOR].remaining == 0))
      return;
    wait_pending(SERVICE_GRACE, reached);
    step_check(reached, $sformatf("no request in %0d cycles, while FREE_BLOCKS 0x%08h showed a free block for a live file of stream %0d or %0d",
                                  REQUEST_WAIT + SERVICE_GRACE, free, FAST_STREAM, SLOW_STREAM));
  endtask

  // A request of the hunt is judged only when the counts of both streams
  // are the same before and after it, but for its own block, because a
  // take or a free in between hides the counts that it was chosen on.
  task automatic judge_choice(input streams_t earlier, input streams_t now, input int served, inout int judged);
    bit fast_served;
    int expected;
    fast_served = (served == FAST_STREAM);
    if (now.queued_fast != earlier.queued_fast + int'(fast_served)
        || now.free_fast != earlier.free_fast - int'(fast_served)
        || now.queued_slow != earlier.queued_slow + int'(!fast_served)
        || now.free_slow != earlier.free_slow - int'(!fast_served))
      return;
    judged++;
    expected = fewest_queued(earlier.queued_fast, earlier.queued_slow, earlier.free_fast != 0, earlier.free_slow != 0);
    step_check(served == expected,
               $sformatf("hunt: request in cycle %0d served stream %0d, expected stream %0d (queued %0d and free %0d on stream %0d, queued %0d and free %0d on stream %0d)",
                         pending_request.presented, served, expected, earlier.queued_fast, earlier.free_fast,
                         FAST_STREAM, earlier.queued_slow, earlier.free_slow, SLOW_STREAM));
  endtask

  task automatic run_stall(input string label, input int stall_cycles);
    logic [31:0] free_end;
    logic [31:0] status_fast;
    logic [31:0] status_slow;
    int          queued_fast_end;
    int          queued_slow_end;
    int          expected;
    int          variant;
    int          first;
    int          step_first;
    int          probe_least;
    int          probe_most;
    int          judged;
    bit          ready;
    bit          found;
    bit          reached;
    bit          robust;
    bit          have_earlier;
    longint      stall_start;
    streams_t    earlier;
    streams_t    now;
    request_t    held;
    request_t    next;
    string       fault;

    use_case(STALL_CASE, ready);
    if (!ready)
      return;
    step_first = requests.size();

    // Hunt for the held request
    found  = 0;
    judged = 0;
    for (int attempt = 1; attempt <= HUNT_ATTEMPTS && !found && !step_failed; attempt++) begin
      if (cycles_left() < SETTLE_CYCLES + PREPARE_CYCLES + stall_cycles + HUNT_RESERVE)
        break;
      step_activity = $sformatf("hunt attempt %0d", attempt);
      requests_allowed = -1;
      wait_cycles(SETTLE_CYCLES);
      requests_allowed = 0;
      wait_cycles(PREPARE_CYCLES);
      have_earlier = 0;
      for (int tries = 0; tries < HUNT_REQUESTS && !found && !step_failed; tries++) begin
        if (cycles_left() < stall_cycles + HUNT_RESERVE)
          break;
        await_service(reached);
        if (!reached)
          break;
        read_streams(now);
        if (pending_request.index != FAST_DESCRIPTOR && pending_request.index != SLOW_DESCRIPTOR) begin
          step_check(0, $sformatf("hunt: request 0x%012h in cycle %0d names no file of the step", req_data,
                                  pending_request.presented));
          break;
        end
        if (have_earlier)
          judge_choice(earlier, now, pending_request.stream, judged);
        if (pending_request.stream == FAST_STREAM && now.free_fast == 0 && now.free_slow != 0) begin
          found = 1;
        end else begin
          // The choice may rest on counts up to 75 cycles older than
          // req_valid, so the request is released only after that age.
          earlier      = now;
          have_earlier = 1;
          wait_cycles(CHOICE_AGE);
          requests_allowed = 1;
          while (requests_allowed != 0)
            @(posedge bench_clk_mem);
        end
      end
    end
    if (step_failed) begin
      requests_allowed = -1;
      step_end(label, $sformatf("hunt stopped after %0d judged requests, no request held", judged));
      return;
    end
    if (!found) begin
      requests_allowed = -1;
      bench_error($sformatf("step %s: no request of stream %0d took its last free block while stream %0d had one, and the %0d judged requests kept the order",
                            label, FAST_STREAM, SLOW_STREAM, judged));
      return;
    end
    held        = pending_request;
    stall_start = held.presented;
    trace($sformatf("step %s: descriptor %0d held from cycle %0d, FREE_BLOCKS 0x%08h, queued %0d on stream %0d and %0d on stream %0d, %0d hunt requests judged",
                    label, held.index, stall_start, now.free, now.queued_fast, FAST_STREAM, now.queued_slow,
                    SLOW_STREAM, judged));

    // State when req_ready rises
    step_activity = "the stall";
    wait_until(stall_start + stall_cycles - SNAPSHOT_LEAD);
    read_vc_status(FAST_STREAM, 0, queued_fast_end, status_fast);
    read_vc_status(SLOW_STREAM, 0, queued_slow_end, status_slow);
    bus_read(REG_FREE_BLOCKS, free_end);
    wait_until(stall_start + stall_cycles);
    first = requests.size();
    requests_allowed = -1;
    step_activity = "the requests after the stall";
    wait_requests(first + 3, REQUEST_WAIT, reached);
    if (!reached) begin
      step_check(0, $sformatf("%0d requests after req_ready rose in cycle %0d, expected 3", requests.size() - first,
                              stall_start + stall_cycles));
      step_end(label, "requests stopped after the stall");
      return;
    end

    // A take by the reader during the snapshot can lower either count by
    // one, so the expected stream must hold for each such change.
    expected = fewest_queued(queued_fast_end, queued_slow_end, free_end[4 * FAST_STREAM +: 4] != 0,
                             free_end[4 * SLOW_STREAM +: 4] != 0);
    robust = 1;
    for (variant = 1; variant < 4; variant++)
      if (fewest_queued(queued_fast_end - variant[0], queued_slow_end - variant[1],
                        free_end[4 * FAST_STREAM +: 4] != 0, free_end[4 * SLOW_STREAM +: 4] != 0) != expected)
        robust = 0;
    if (!robust || expected < 0) begin
      bench_error($sformatf("step %s: VC_STATUS 0x%08h and 0x%08h, FREE_BLOCKS 0x%08h at the stall's end give no clear choice",
                            label, status_fast, status_slow, free_end));
      return;
    end

    next = requests[first + 1];
    trace($sformatf("step %s: req_ready rose in cycle %0d after %0d cycles, VC_STATUS stream %0d 0x%08h (%0d queued), stream %0d 0x%08h (%0d queued), FREE_BLOCKS 0x%08h",
                    label, stall_start + stall_cycles, stall_cycles, FAST_STREAM, status_fast, queued_fast_end,
                    SLOW_STREAM, status_slow, queued_slow_end, free_end));
    for (int number = first; number < first + 3; number++)
      trace($sformatf("step %s: %s", label, probe_text(requests[number])));
    probe_least = -1;
    probe_most  = -1;
    for (int number = step_first; number < requests.size(); number++)
      if (requests[number].pass_start >= 0) begin
        if (probe_least < 0 || requests[number].presented - requests[number].pass_start < probe_least)
          probe_least = int'(requests[number].presented - requests[number].pass_start);
        if (requests[number].presented - requests[number].pass_start > probe_most)
          probe_most = int'(requests[number].presented - requests[number].pass_start);
      end
    trace($sformatf("step %s: probe: %0d requests of the step, %0d to %0d cycles after their pass's read of descriptor 0",
                    label, requests.size() - step_first, probe_least, probe_most));
    step_check(requests[first].index == held.index && requests[first].taken == stall_start + stall_cycles,
               $sformatf("held request of descriptor %0d not taken first when req_ready rose", held.index));
    for (int number = first; number < first + 3; number++) begin
      fault = check_request(requests[number]);
      step_check(fault == "", fault);
    end
    step_check(next.stream == expected,
               $sformatf("request after the stall served stream %0d (descriptor %0d, cycle %0d), expected stream %0d with %0d queued against %0d",
                         next.stream, next.index, next.presented, expected,
                         (expected == FAST_STREAM) ? queued_fast_end : queued_slow_end,
                         (expected == FAST_STREAM) ? queued_slow_end : queued_fast_end));
    step_end(label, $sformatf("held %0d cycles with %0d and %0d queued, then %0d and %0d: served stream %0d, expected %0d",
                              stall_cycles, now.queued_fast, now.queued_slow, queued_fast_end, queued_slow_end,
                              next.stream, expected));
  endtask

  // ===============================================================
  // Case C: playback paused in an idle spell
  // ===============================================================
  // The setup file ends and its block is sent, so every stream holds 0
  // blocks. Playback is paused at a delay after the setup request that
  // moves by PAUSE_STRIDE from trial to trial, so the pauses fall at
  // every point of a pass. The files are written, playback resumes, and
  // their requests must follow the expected order.
  task automatic start_pauses(output bit ready);
    start_case(ready);
    if (!ready)
      return;
    for (int vc = 0; vc < 3; vc++)
      enable_vc(0, vc);
    for (int stream = 1; stream < STREAMS; stream++)
      enable_vc(stream, 0);
    bus_write(REG_CONTROL, 32'h1);
  endtask

  function automatic string index_list(input int indices [$]);
    string text;
    text = "";
    foreach (indices[position])
      text = {text, (position == 0) ? "" : " ", $sformatf("%0d", indices[position])};
    return text;
  endfunction

  // Each trial starts with no live file and every block free, so a setup
  // file that is not served, or a block that is not sent, is a fault of the
  // design. The step ends at its first failed trial.
  task automatic run_pause(input string label, input int setup, input int indices [$], input int streams [$],
                           input int vcs [$], input int expected [$]);
    logic [31:0] free;
    int          served [$];
    int          setup_position;
    int          first;
    int          trials_run;
    bit          ready;
    bit          reached;
    bit          in_order;
    longint      reference;
    longint      pause_cycle;
    longint      pass_period;
    string       fault;
    string       trials_text;

    use_case(PAUSE_CASE, ready);
    if (!ready)
      return;
    setup_position = -1;
    foreach (indices[position])
      if (indices[position] == setup)
        setup_position = position;
    trials_run  = 0;
    trials_text = "";

    for (int trial = 0; trial < PAUSE_TRIALS && !step_failed; trial++) begin
      step_activity = $sformatf("trial %0d", trial);
      trials_run++;
      trials_text = {trials_text, "x"};

      // Setup file, served last
      first = requests.size();
      write_file(setup, streams[setup_position], vcs[setup_position], 1);
      wait_requests(first + 1, REQUEST_WAIT, reached);
      if (!reached) begin
        step_check(0, $sformatf("trial %0d: setup file on descriptor %0d, the only live file, not served in %0d cycles",
                                trial, setup, REQUEST_WAIT));
        break;
      end
      if (requests[first].index != setup) begin
        step_check(0, $sformatf("trial %0d: request 0x%012h in cycle %0d, while the setup file on descriptor %0d is the only live file",
                                trial, requests[first].data, requests[first].taken, setup));
        break;
      end
      reference = requests[first].presented;

      // Idle spell
      wait_until(reference + PAUSE_BASE - IDLE_CHECK_LEAD);
      bus_read(REG_FREE_BLOCKS, free);
      if (free !== FREE_BLOCKS_ALL) begin
        step_check(0, $sformatf("trial %0d: FREE_BLOCKS 0x%08h %0d cycles after the setup request, expected 0x%08h",
                                trial, free, PAUSE_BASE - IDLE_CHECK_LEAD, FREE_BLOCKS_ALL));
        break;
      end

      // Pause, files, resume
      wait_until(reference + PAUSE_BASE + trial * PAUSE_STRIDE);
      pause_cycle = mem_cycle;
      pass_period = pass_read_cycle - pass_read_before;
      bus_write(REG_CONTROL, 32'h0);
      foreach (indices[position])
        write_file(indices[position], streams[position], vcs[position], 1);
      bus_write(REG_CONTROL, 32'h1);
      wait_requests(first + 1 + indices.size(), REQUEST_WAIT, reached);

      served.delete();
      for (int number = first + 1; number < requests.size(); number++) begin
        served.push_back(requests[number].index);
        fault = check_request(requests[number]);
        step_check(fault == "", fault);
      end
      in_order = (served.size() == expected.size());
      foreach (expected[position])
        if (position < served.size() && served[position] != expected[position])
          in_order = 0;
      trace($sformatf("step %s trial %0d: last served %0d (cycle %0d), paused from cycle %0d (+%0d), served %s, expected %s",
                      label, trial, setup, reference, pause_cycle, pause_cycle - reference, index_list(served),
                      index_list(expected)));
      trace($sformatf("step %s trial %0d: probe: passes %0d cycles apart before the pause", label, trial,
                      pass_period));
      for (int number = first + 1; number < requests.size(); number++)
        trace($sformatf("step %s trial %0d: %s", label, trial, probe_text(requests[number])));
      step_check(in_order, $sformatf("trial %0d, paused %0d cycles after the request of descriptor %0d: served %s, expected %s",
                                     trial, pause_cycle - reference, setup, index_list(served), index_list(expected)));
      if (!step_failed)
        trials_text[trials_text.len() - 1] = ".";
    end

    if (step_failed)
      close_case();
    step_end(label, $sformatf("%0d of %0d trials run, %s (%s), expected %s", trials_run, PAUSE_TRIALS,
                              step_failed ? "the last failed" : "all in order", trials_text, index_list(expected)));
  endtask

  // ===============================================================
  // Steps
  // ===============================================================
  initial begin : main
    bench_name = "ORDER";
    power_up();
    for (int number = 0; number < STEPS; number++)
      bounded_step(number);
    close_case();
    finish_bench(STEPS);
  end

endmodule
