// ---------------------------------------------------------------
// idle_offer_tb.sv : idle header against a closing block
// ---------------------------------------------------------------

`timescale 1ns/1ps

module idle_offer_tb;

  import ogallala_pbm_tb_pkg::*;

  `include "directed_harness.svh"

  // ===============================================================
  // Settings
  // ===============================================================
  localparam int          DISTANCE_FIRST    = -3;
  localparam int          DISTANCE_LAST     = 4;
  localparam int          STREAM            = 0;
  localparam int          VC                = 0;
  localparam int          VCID              = 5;
  localparam logic [5:0]  FILE_ID           = 6'h17;
  localparam logic [31:0] FILE_ADDRESS      = 32'h0012_3400;
  localparam logic [7:0]  SPACECRAFT        = 8'h5A;
  localparam int          CALIBRATION_BEAT  = 1200;
  localparam int          TARGET_AFTER      = 40;
  localparam int          REQUEST_WAIT      = 3200;
  localparam real         PORT_LIMIT_NS     = 40000.0;

  // Unit signals of stream 0 that the Block Specification names (reader
  // to builder handshake), and the full-block count of VC 0 that
  // VC_STATUS.full_blocks shows.
  wire       frame_valid = dut.frame_valid[STREAM];
  wire       frame_ready = dut.frame_ready[STREAM];
  wire       frame_idle  = dut.frame_idle[STREAM];
  wire [3:0] full_blocks = dut.g_stream[STREAM].u_vc_table.full_count[VC];

  // ===============================================================
  // Handshake monitor
  // ===============================================================
  // Cycles are counted from the release of the step's resets. A block is
  // closed in cycle c when full_blocks rises at the edge that ends c, so
  // it is queued from c + 1 on, and an idle header that the builder takes
  // in any later cycle is a fault.
  bit         monitor_on    = 0;
  longint     step_origin   = 0;
  int         idle_taken    = 0;
  int         free_cycles   [$];
  int         idle_cycles   [$];
  int         idle_numbers  [$];
  int         close_cycle   = -1;
  int         data_cycle    = -1;
  int         request_cycle = -1;
  int         violations    = 0;
  bit         ready_before  = 1;
  logic [3:0] full_before   = '0;

  always @(posedge bench_clk_mem) begin
    int cycle;
    if (monitor_on) begin
      cycle = int'(mem_cycle - step_origin);
      if (frame_ready === 1'b1 && ready_before !== 1'b1)
        free_cycles.push_back(cycle);
      if (full_blocks !== 4'd0 && full_before === 4'd0 && close_cycle < 0)
        close_cycle = cycle - 1;
      if (frame_valid === 1'b1 && frame_ready === 1'b1) begin
        if (frame_idle === 1'b1) begin
          idle_cycles.push_back(cycle);
          idle_numbers.push_back(idle_taken);
          if (full_blocks !== 4'd0) begin
            violations++;
            trace($sformatf("idle header %0d taken in cycle %0d while VC %0d of stream %0d holds %0d full block(s), closed in cycle %0d",
                            idle_taken, cycle, VC, STREAM, full_blocks, close_cycle));
          end
          idle_taken++;
        end else if (data_cycle < 0) begin
          data_cycle = cycle;
        end
      end
      ready_before = frame_ready;
      full_before  = full_blocks;
    end
  end

  // ===============================================================
  // Port monitor
  // ===============================================================
  // Carrier a runs at high rate, so each clk_hr edge brings a new word of
  // port 0. The header octets are derandomized with the sequence from
  // its start.
  typedef struct {
    real         start;
    logic [5:0]  vcid;
    logic [23:0] count;
  } cadu_t;

  cadu_t      cadus [$];
  logic [7:0] sequence_octets [6];
  logic       strobe_before = 0;
  int         word_index    = -1;
  logic [7:0] header_octets [6];
  real        cadu_start    = 0.0;

  initial begin
    logic [7:0]  state;
    logic [15:0] step;
    state = 8'hFF;
    for (int octet = 0; octet < 6; octet++) begin
      step                   = randomizer_step(state);
      sequence_octets[octet] = step[7:0];
      state                  = step[15:8];
    end
  end

  always @(posedge bench_clk_hr) begin
    cadu_t cadu;
    if (mod_a_strobe !== strobe_before) begin
      strobe_before = mod_a_strobe;
      if (mod0_start === 1'b1) begin
        word_index = 0;
        cadu_start = $realtime;
      end else if (word_index >= 0) begin
        word_index++;
      end
      if (word_index >= 2 && word_index <= 4) begin
        header_octets[2 * word_index - 4] = mod0_data[15:8] ^ sequence_octets[2 * word_index - 4];
        header_octets[2 * word_index - 3] = mod0_data[7:0] ^ sequence_octets[2 * word_index - 3];
      end
      if (word_index == 4) begin
        cadu.start = cadu_start;
        cadu.vcid  = header_octets[1][5:0];
        cadu.count = {header_octets[2], header_octets[3], header_octets[4]};
        cadus.push_back(cadu);
      end
      if (word_index == CADU_WORDS - 1)
        word_index = -1;
    end
  end

  // ===============================================================
  // Step
  // ===============================================================
  int calibrated_request = -1;
  int calibrated_free    [$];
  int latency            = -1;

  function automatic string cycle_list(input int cycles [$]);
    string text;
    text = "";
    foreach (cycles[index])
      text = {text, (index == 0) ? "" : " ", $sformatf("%0d", cycles[index])};
    return text;
  endfunction

  task automatic configure();
    bus_write(REG_SPACECRAFT_ID, {24'h0, SPACECRAFT});
    for (int index = 0; index < DESCRIPTORS; index++)
      bus_write(desc_control_address(index), desc_control_word(0, 0, 0, 6'h0, 0));
    bus_write(vc_config_address(STREAM, VC), 32'(VCID << 8) | 32'h1);
    bus_write(desc_address_address(0), FILE_ADDRESS);
    bus_write(desc_control_address(0), desc_control_word(1, STREAM, VC, FILE_ID, 1));
  endtask

  // The file is one word long, so its answer is one beat with TLAST,
  // presented only in cycle BEAT_CYCLE.
  task automatic run_step(input string label, input bit calibration, input int distance, input int beat_cycle,
                          output bit ran);
    logic [31:0] status;
    int          cycle;
    int          first_port;
    int          data_port;
    int          target;
    bit          idle_at_target;
    int          idle_number;
    int          last_idle;
    bit          free_at_target;
    real         started;
    string       outcome;

    ran = 0;
    step_begin();
    pulse_resets(1, 1, 1);
    step_origin   = mem_cycle;
    idle_taken    = 0;
    close_cycle   = -1;
    data_cycle    = -1;
    request_cycle = -1;
    violations    = 0;
    ready_before  = 1;
    full_before   = '0;
    free_cycles.delete();
    idle_cycles.delete();
    idle_numbers.delete();
    first_port = cadus.size();
    monitor_on = 1;

    configure();
    while (mem_cycle - step_origin < DRAIN_CYCLES + 64)
      @(posedge bench_clk_mem);
    bus_read(REG_STATUS, status);
    if (status[0] !== 1'b0) begin
      bench_error($sformatf("step %s: STATUS 0x%08h, drain window not over", label, status));
      return;
    end
    bus_write(REG_CONTROL, 32'h1);

    // Memory controller, taking one request
    forever begin
      @(posedge bench_clk_mem);
      cycle = int'(mem_cycle - step_origin);
      s_axis_tvalid = 0;
      s_axis_tlast  = 0;
      req_ready     = 0;
      if (request_cycle < 0 && req_valid === 1'b1) begin
        request_cycle = cycle;
        req_ready     = 1;
        if (req_data !== {FILE_ID, 10'd1, FILE_ADDRESS})
          bench_error($sformatf("step %s: request 0x%012h, expected file 0x%02h, 1 word at 0x%08h",
                                label, req_data, FILE_ID, FILE_ADDRESS));
        if (beat_cycle < 0)
          beat_cycle = request_cycle + CALIBRATION_BEAT;
      end
      if (request_cycle < 0 && cycle > DRAIN_CYCLES + REQUEST_WAIT) begin
        bench_error($sformatf("step %s: no request", label));
        return;
      end
      if (request_cycle >= 0 && cycle == beat_cycle) begin
        if (s_axis_tready !== 1'b1)
          bench_error($sformatf("step %s: s_axis_tready low in the beat's cycle", label));
        s_axis_tvalid = 1;
        s_axis_tlast  = 1;
        s_axis_tuser  = FILE_ID;
        s_axis_tdata  = memory_word(FILE_ID, FILE_ADDRESS);
        trace($sformatf("step %s: request taken in cycle %0d, beat with TLAST taken in cycle %0d",
                        label, request_cycle, beat_cycle));
      end
      if (request_cycle >= 0 && cycle > beat_cycle && close_cycle >= 0 && data_cycle >= 0)
        break;
      if (request_cycle >= 0 && cycle > beat_cycle + 4000) begin
        bench_error($sformatf("step %s: no data header taken after the close (close cycle %0d)", label, close_cycle));
        return;
      end
    end
    @(posedge bench_clk_mem);
    s_axis_tvalid = 0;
    s_axis_tlast  = 0;

    // Port 0 sends the data frame
    started   = $realtime;
    data_port = -1;
    while (data_port < 0) begin
      for (int index = first_port; index < cadus.size(); index++)
        if (cadus[index].vcid == VCID) begin
          data_port = index;
          break;
        end
      if ($realtime - started > PORT_LIMIT_NS) begin
        bench_error($sformatf("step %s: port 0 sent no frame of VCID %0d", label, VCID));
        return;
      end
      #(100.0);
    end
    monitor_on = 0;

    // Calibration keeps the cycles at which the builder became free
    // before the beat, and the delay from the beat to the close.
    if (calibration) begin
      calibrated_request = request_cycle;
      latency            = close_cycle - beat_cycle;
      calibrated_free.delete();
      foreach (free_cycles[index])
        if (free_cycles[index] > request_cycle && free_cycles[index] < beat_cycle)
          calibrated_free.push_back(free_cycles[index]);
      trace($sformatf("calibration: request in cycle %0d, close %0d cycles after the beat's cycle, builder free in cycles %s",
                      request_cycle, latency, cycle_list(calibrated_free)));
      step_check(violations == 0, $sformatf("%0d idle header(s) taken while a full block was queued", violations));
      step_end(label, $sformatf("beat in cycle %0d, closed in cycle %0d, data header taken in cycle %0d",
                                beat_cycle, close_cycle, data_cycle));
      ran = 1;
      return;
    end

    // The builder must become free in the target cycle, as in calibration,
    // and the block must close DISTANCE cycles before it.
    target = beat_cycle + latency + distance;
    if (request_cycle != calibrated_request) begin
      bench_error($sformatf("step %s: request in cycle %0d, %0d in calibration", label, request_cycle,
                            calibrated_request));
      return;
    end
    free_at_target = 0;
    foreach (free_cycles[index])
      if (free_cycles[index] == target)
        free_at_target = 1;
    if (!free_at_target) begin
      bench_error($sformatf("step %s: builder not free in cycle %0d (free in %s)", label, target,
                            cycle_list(free_cycles)));
      return;
    end
    if (close_cycle != beat_cycle + latency) begin
      bench_error($sformatf("step %s: closed in cycle %0d, expected %0d", label, close_cycle, beat_cycle + latency));
      return;
    end

    idle_at_target = 0;
    idle_number    = -1;
    last_idle      = -1;
    foreach (idle_cycles[index]) begin
      if (idle_cycles[index] == target) begin
        idle_at_target = 1;
        idle_number    = idle_numbers[index];
      end
      if (idle_cycles[index] < data_cycle)
        last_idle = idle_numbers[index];
    end
    if (idle_at_target)
      outcome = $sformatf("idle header %0d taken in cycle %0d", idle_number, target);
    else
      outcome = $sformatf("idle header withdrawn, none taken in cycle %0d", target);
    trace($sformatf("step %s: closed in cycle %0d (queued from %0d), builder free in cycle %0d, %s, data header taken in cycle %0d",
                    label, close_cycle, close_cycle + 1, target, outcome, data_cycle));
    if (data_port > first_port)
      trace($sformatf("step %s: port 0 CADU before the data frame: VCID %0d count 0x%06h from %0.1f ns",
                      label, cadus[data_port - 1].vcid, cadus[data_port - 1].count, cadus[data_port - 1].start));
    trace($sformatf("step %s: port 0 data frame: VCID %0d count 0x%06h from %0.1f ns",
                    label, cadus[data_port].vcid, cadus[data_port].count, cadus[data_port].start));

    // Rule of the Frame reader section, and the port's agreement with it
    step_check(violations == 0,
               $sformatf("%0d idle header(s) taken while a full block of an enabled VC was queued", violations));
    step_check(cadus[data_port].count == 24'd0, "data frame count is not 0");
    if (data_port > first_port)
      step_check(cadus[data_port - 1].vcid == IDLE_VCID && cadus[data_port - 1].count == 24'(last_idle),
                 $sformatf("port 0 frame before the data frame is not idle header %0d, the last taken before it",
                           last_idle));
    step_end(label, $sformatf("closed in cycle %0d, builder free in cycle %0d (d = %0d): %s", close_cycle, target,
                              distance, outcome));
    ran = 1;
  endtask

  // ===============================================================
  // Sweep
  // ===============================================================
  initial begin : main
    bit ran;
    int target;
    bench_name = "IDLE";
    power_up();

    run_step("calibration", 1, 0, -1, ran);
    if (!ran) finish_bench(1 + DISTANCE_LAST - DISTANCE_FIRST + 1);

    // Target the first cycle at which the builder became free, at least
    // TARGET_AFTER cycles after the request. Step d closes the block in
    // cycle target - d.
    target = -1;
    foreach (calibrated_free[index])
      if (target < 0 && calibrated_free[index] >= calibrated_request + TARGET_AFTER)
        target = calibrated_free[index];
    if (target < 0 || target - DISTANCE_LAST - latency <= calibrated_request) begin
      bench_error($sformatf("no usable cycle of a free builder after the request (target %0d)", target));
      finish_bench(1 + DISTANCE_LAST - DISTANCE_FIRST + 1);
    end
    trace($sformatf("sweep: builder free in cycle %0d, closes %0d to %0d cycles before it",
                    target, DISTANCE_FIRST, DISTANCE_LAST));

    for (int distance = DISTANCE_FIRST; distance <= DISTANCE_LAST; distance++)
      run_step($sformatf("d%s%0d", distance < 0 ? "" : "+", distance), 0, distance,
               target - distance - latency, ran);
    finish_bench(1 + DISTANCE_LAST - DISTANCE_FIRST + 1);
  end

endmodule
