// ---------------------------------------------------------------
// drain_window_tb.sv : beats around the end of the drain window
// ---------------------------------------------------------------

`timescale 1ns/1ps

module drain_window_tb;

  import ogallala_pbm_tb_pkg::*;

  `include "directed_harness.svh"

  // ===============================================================
  // Settings
  // ===============================================================
  localparam int OFFSET_FIRST      = -3;
  localparam int OFFSET_LAST       = 3;
  localparam int CALIBRATION_INDEX = DRAIN_CYCLES + 200;
  localparam int SETTLE_CYCLES     = 64;
  localparam int READY_LIMIT       = 16;

  // STATUS.drain_active as it is in each clk_mem cycle. A bus read of
  // STATUS is answered some cycles after it samples the bit, so the bench
  // reads the flop behind the bit instead.
  wire status_drain_active = dut.u_ingest.drain_active;

  // ===============================================================
  // One step
  // ===============================================================
  // Cycles are counted from the first cycle after the release of
  // rst_mem_n in which s_axis_tready is high (index 1). A single stray
  // beat with TLAST is taken in the cycle of index BEAT_INDEX. A beat in a
  // cycle in which STATUS.drain_active is 1 must be discarded without
  // being counted. No request is outstanding, so a beat after the window
  // is dropped and counted.
  int window_last;
  int ready_cycles_in_window;

  task automatic run_step(input string label, input int beat_index, output bit beat_in_window);
    int          index;
    bit          beat_taken;
    bit          window_seen_end;
    longint      release_cycle;
    real         beat_time;
    logic [31:0] dropped;
    logic [31:0] irq_status;
    logic        irq_line;

    step_begin();
    pulse_resets(1, 0, 0);
    release_cycle = mem_cycle;

    // The bus side was not reset, so its interrupt state is cleared here,
    // inside the window, before the beat.
    fork
      begin
        bus_write(REG_IRQ_ENABLE, IRQ_BEAT_DROPPED);
        bus_write(REG_IRQ_STATUS, 32'hF);
      end
    join_none

    index           = 0;
    beat_taken      = 0;
    beat_in_window  = 0;
    beat_time       = 0.0;
    window_seen_end = 0;
    window_last     = -1;
    ready_cycles_in_window = 0;
    while (!(beat_taken && window_seen_end)) begin
      @(posedge bench_clk_mem);
      s_axis_tvalid = 0;
      s_axis_tlast  = 0;
      if (index == 0) begin
        if (s_axis_tready === 1'b1)
          index = 1;
        else if (mem_cycle - release_cycle > READY_LIMIT) begin
          bench_error($sformatf("s_axis_tready still low %0d cycles after the release", READY_LIMIT));
          break;
        end
      end else begin
        index++;
      end
      if (index == 0)
        continue;
      if (s_axis_tready !== 1'b1)
        step_check(0, $sformatf("s_axis_tready low in cycle %0d after it rose", index));
      if (status_drain_active === 1'b1) begin
        window_last = index;
        ready_cycles_in_window++;
      end else if (status_drain_active === 1'b0) begin
        window_seen_end = 1;
      end else begin
        step_check(0, $sformatf("STATUS.drain_active unknown in cycle %0d", index));
      end
      if (index == beat_index) begin
        s_axis_tvalid  = 1;
        s_axis_tlast   = 1;
        s_axis_tuser   = 6'h2A;
        s_axis_tdata   = memory_word(6'h2A, 32'(beat_index));
        beat_taken     = 1;
        beat_in_window = (status_drain_active === 1'b1);
        beat_time      = $realtime + PORT_CLOCK_DELAY;
        trace($sformatf("step %s: beat taken at the design edge of %0.1f ns, cycle %0d after s_axis_tready rose, STATUS.drain_active %b in that cycle",
                        label, beat_time, index, status_drain_active));
      end
    end
    @(posedge bench_clk_mem);
    s_axis_tvalid = 0;
    s_axis_tlast  = 0;

    repeat (SETTLE_CYCLES) @(posedge bench_clk_mem);
    bus_read(REG_DROPPED_BEATS, dropped);
    bus_read(REG_IRQ_STATUS, irq_status);
    repeat (4) @(posedge bench_clk_cfg);
    irq_line = cfg_irq;

    trace($sformatf("step %s: window ends after cycle %0d (%0d cycles of it with s_axis_tready high), DROPPED_BEATS 0x%08h, IRQ_STATUS 0x%08h, cfg_irq %b",
                    label, window_last, ready_cycles_in_window, dropped, irq_status, irq_line));
    if (beat_in_window) begin
      step_check(dropped === 32'h0, $sformatf("beat of the window counted: DROPPED_BEATS 0x%08h, expected 0", dropped));
      step_check(irq_status[1] === 1'b0, "beat of the window set IRQ_STATUS.beat_dropped");
      step_check(irq_line === 1'b0, "beat of the window raised cfg_irq with only beat_dropped enabled");
    end else begin
      step_check(dropped === 32'h1, $sformatf("beat after the window: DROPPED_BEATS 0x%08h, expected 1", dropped));
      step_check(irq_status[1] === 1'b1, "beat after the window did not set IRQ_STATUS.beat_dropped");
      step_check(irq_line === 1'b1, "beat after the window did not raise cfg_irq");
    end
    step_check(irq_status[3] === 1'b1, "IRQ_STATUS.drain_done not set at the end of the window");
    step_end(label, $sformatf("beat in cycle %0d, %s the window (last cycle %0d), counted %0d",
                              beat_index, beat_in_window ? "inside" : "outside", window_last, dropped));
  endtask

  // ===============================================================
  // Sweep
  // ===============================================================
  initial begin : main
    bit in_window;
    bit seen_inside;
    bit seen_outside;
    int calibrated_last;
    bench_name = "DRAIN";
    power_up();

    // The first step takes its beat long after the window and finds the
    // window's last cycle. The sweep then moves the beat across that cycle.
    run_step("calibration", CALIBRATION_INDEX, in_window);
    calibrated_last = window_last;
    if (in_window || calibrated_last < 0) begin
      bench_error("calibration beat did not fall after a window");
      finish_bench(1);
    end

    seen_inside  = 0;
    seen_outside = 0;
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      run_step($sformatf("last%s%0d", offset < 0 ? "" : "+", offset), calibrated_last + offset, in_window);
      if (window_last != calibrated_last)
        bench_error($sformatf("window ended after cycle %0d, %0d in calibration", window_last, calibrated_last));
      if (in_window)
        seen_inside = 1;
      else
        seen_outside = 1;
    end
    if (!(seen_inside && seen_outside))
      bench_error("the sweep did not put beats on both sides of the window's end");
    finish_bench(2 + OFFSET_LAST - OFFSET_FIRST);
  end

endmodule
