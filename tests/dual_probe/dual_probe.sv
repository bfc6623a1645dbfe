module dual_probe;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 3;
  localparam int HELD = 4;

  heze_cfu_tb bench ();

  // DESIGN SIGNALS
  // The vectors are as wide as the largest build, three engines, and read 0 above the engines built, so one probe
  // serves every engine count.
  logic [ENGINES-1:0] busy;
  logic [ENGINES-1:0] load_valid;
  logic [ENGINES-1:0] load_ready;
  logic [ENGINES-1:0] result_valid;
  logic [ENGINES-1:0] result_ready;
  logic [ENGINES-1:0] fitting;
  logic [ENGINES-1:0] loading;
  logic               load_first;
  logic               load_last;
  logic               queue_full;
  logic               core_up;

  assign busy = ENGINES'(bench.dut.engine_busy);
  assign load_valid = ENGINES'(bench.dut.load_valid);
  assign load_ready = ENGINES'(bench.dut.load_ready);
  assign result_valid = ENGINES'(bench.dut.result_valid);
  assign result_ready = ENGINES'(bench.dut.result_ready);
  assign load_first = bench.dut.load_first;
  assign load_last = bench.dut.load_last;
  assign queue_full = bench.dut.queue_full;
  assign core_up = bench.dut.rst_n_sync;

  // An engine drops load_ready from the beat after a cluster's last one until its sequencer is free again
  assign fitting = busy & ~load_ready;

  int engines_built;

  initial begin
    engines_built = $bits(bench.dut.engine_busy);
    $display("probe: engines %0d", engines_built);
  end

  // Loading and fitting both mean a cluster in the sequencer. Dividing covers the dividers and the result register.
  function automatic string engine_state(bit is_busy, bit is_loading, bit is_fitting);
    string text;
    if (!is_busy)
      text = "idle";
    else if (is_loading)
      text = "loading";
    else if (is_fitting)
      text = "fitting";
    else
      text = "dividing";
    return text;
  endfunction

  function automatic string engine_states(logic [ENGINES-1:0] was_busy, logic [ENGINES-1:0] was_loading,
                                          logic [ENGINES-1:0] was_fitting);
    string text;
    text = "";
    for (int engine = 0; engine < engines_built; engine++) begin
      if (engine > 0)
        text = {text, ", "};
      text = {text, $sformatf("engine %0d ", engine), engine_state(was_busy[engine], was_loading[engine],
                                                                   was_fitting[engine])};
    end
    return text;
  endfunction

  // CLUSTERS HELD BY EACH ENGINE
  // Clusters are numbered in dispatch order from the last core reset, and each engine's are kept oldest first.
  // An engine can hold three: in its result register, its dividers and its sequencer.
  int held_cluster [ENGINES][HELD];
  int held_count [ENGINES];
  int reported [ENGINES];
  int dispatched;
  int taken;
  int most_held;
  longint dispatched_total;
  longint overtakes;
  longint fills;
  longint resets;
  int order_errors;
  bit full_before;

  function automatic void forget_clusters();
    for (int engine = 0; engine < ENGINES; engine++) begin
      held_count[engine] = 0;
      reported[engine] = -1;
      loading[engine] = 0;
    end
    dispatched = 0;
    taken = 0;
  endfunction

  // A cluster with a later one behind it in the same engine has left the sequencer
  function automatic string oldest_state(int engine);
    if (held_count[engine] > 1)
      return "dividing";
    return engine_state(busy[engine], loading[engine], fitting[engine]);
  endfunction

  initial begin
    forget_clusters();
    most_held = 0;
    dispatched_total = 0;
    overtakes = 0;
    fills = 0;
    resets = 0;
    order_errors = 0;
    full_before = 0;
  end

  // EVENTS
  // Each edge judges the values of the cycle that it ends, as the bench does
  always @(posedge bench.clk) begin
    if (core_up !== 1'b1) begin
      forget_clusters();
      full_before = 0;
    end
    else begin
      // Later cluster ready while an earlier one has no result
      for (int engine = 0; engine < engines_built; engine++) begin
        if (result_valid[engine] && held_count[engine] > 0 && reported[engine] != held_cluster[engine][0]) begin
          for (int other = 0; other < engines_built; other++) begin
            if (other != engine && held_count[other] > 0 && !result_valid[other]
                && held_cluster[other][0] < held_cluster[engine][0]) begin
              overtakes++;
              reported[engine] = held_cluster[engine][0];
              $display("probe: overtake at %0.1f ns, core cycle %0d: engine %0d has the result of cluster %0d, engine %0d is still %s cluster %0d",
                       $realtime, bench.core_cycle, engine, held_cluster[engine][0], other,
                       oldest_state(other), held_cluster[other][0]);
              break;
            end
          end
        end
      end

      // Results taken by the assembler
      for (int engine = 0; engine < engines_built; engine++) begin
        if (result_valid[engine] && result_ready[engine]) begin
          if (held_count[engine] == 0 || held_cluster[engine][0] != taken) begin
            order_errors++;
            $display("probe: ORDER ERROR at %0.1f ns: engine %0d gave a result with cluster %0d next, holding %0d",
                     $realtime, engine, taken, held_count[engine]);
          end
          if (held_count[engine] > 0) begin
            taken = held_cluster[engine][0] + 1;
            for (int index = 1; index < HELD; index++)
              held_cluster[engine][index - 1] = held_cluster[engine][index];
            held_count[engine]--;
          end
        end
      end

      // Record queue filling
      if (queue_full && !full_before) begin
        fills++;
        $display("probe: queue full at %0.1f ns, core cycle %0d: %s", $realtime, bench.core_cycle,
                 engine_states(busy, loading, fitting));
      end
      full_before = queue_full;

      // Clusters dispatched
      for (int engine = 0; engine < engines_built; engine++) begin
        if (load_valid[engine] && load_ready[engine])
          loading[engine] = !load_last;
        if (load_valid[engine] && load_ready[engine] && load_first) begin
          if (held_count[engine] == HELD) begin
            order_errors++;
            $display("probe: ORDER ERROR at %0.1f ns: engine %0d took a cluster while holding %0d", $realtime,
                     engine, HELD);
          end
          else begin
            held_cluster[engine][held_count[engine]] = dispatched;
            held_count[engine]++;
            if (held_count[engine] > most_held)
              most_held = held_count[engine];
          end
          dispatched++;
          dispatched_total++;
        end
      end
    end
  end

  // CORE RESETS
  // The engine flags are held from before the pin falls, since the reset clears them in the same time step
  logic [ENGINES-1:0] busy_before_reset;
  logic [ENGINES-1:0] loading_before_reset;
  logic [ENGINES-1:0] fitting_before_reset;

  always_latch
    if (bench.rst_n === 1'b1 && core_up === 1'b1) begin
      busy_before_reset = busy;
      loading_before_reset = loading;
      fitting_before_reset = fitting;
    end

  always @(negedge bench.rst_n) begin
    resets++;
    $display("probe: core reset at %0.1f ns, core cycle %0d: %s", $realtime, bench.core_cycle,
             engine_states(busy_before_reset, loading_before_reset, fitting_before_reset));
  end

  // RECORD STALLS
  // With +stall the probe holds rec_ready low in long stretches. A stretch starts in a cycle with every engine
  // loading or fitting. It ends once the queue has been full for STALL_FULL cycles, or when no engine is busy and
  // the queue is not full, since nothing more would fill it. The bench then drives rec_ready for STALL_GAP cycles.
  localparam int STALL_FULL = 300;
  localparam int STALL_GAP = 24;

  bit     stall_enabled;
  bit     stalling;
  int     stall_cycles;
  int     stall_full_cycles;
  int     stall_gap_left;
  int     blocked_cycles [ENGINES];
  longint stalls;

  function automatic bit every_engine_working();
    if (engines_built == 0)
      return 0;
    for (int engine = 0; engine < engines_built; engine++)
      if (!busy[engine] || !(loading[engine] || fitting[engine]))
        return 0;
    return 1;
  endfunction

  function automatic string blocked_text();
    string text;
    text = "";
    for (int engine = 0; engine < engines_built; engine++) begin
      if (engine > 0)
        text = {text, ", "};
      text = {text, $sformatf("engine %0d blocked %0d cycles", engine, blocked_cycles[engine])};
    end
    return text;
  endfunction

  function automatic void end_stall(string why);
    release bench.rec_ready;
    stalling = 0;
    $display("probe: stall released at %0.1f ns, core cycle %0d, %s: %0d cycles low, %0d with the queue full, %s",
             $realtime, bench.core_cycle, why, stall_cycles, stall_full_cycles, blocked_text());
  endfunction

  initial begin
    stall_enabled = $test$plusargs("stall");
    stalling = 0;
    stall_gap_left = 0;
    stalls = 0;
  end

  // The force changes rec_ready between clock edges, so that the block and the bench sample the same level at
  // the next edge. An engine counts as blocked while the full queue holds its result and its sequencer is taken.
  always @(negedge bench.clk) begin
    if (stall_enabled) begin
      if (core_up !== 1'b1) begin
        if (stalling)
          end_stall("core reset");
        stall_gap_left = 0;
      end
      else if (stalling) begin
        stall_cycles++;
        if (queue_full)
          stall_full_cycles++;
        for (int engine = 0; engine < engines_built; engine++)
          if (queue_full && result_valid[engine] && !load_ready[engine])
            blocked_cycles[engine]++;
        if (stall_full_cycles >= STALL_FULL) begin
          end_stall("queue full");
          stall_gap_left = STALL_GAP;
        end
        else if (busy == '0 && !queue_full) begin
          end_stall("engines idle");
          stall_gap_left = STALL_GAP;
        end
      end
      else if (stall_gap_left > 0)
        stall_gap_left--;
      else if (every_engine_working()) begin
        force bench.rec_ready = 1'b0;
        stalling = 1;
        stalls++;
        stall_cycles = 0;
        stall_full_cycles = 0;
        for (int engine = 0; engine < ENGINES; engine++)
          blocked_cycles[engine] = 0;
        $display("probe: stall from %0.1f ns, core cycle %0d: %s", $realtime, bench.core_cycle,
                 engine_states(busy, loading, fitting));
      end
    end
  end

  // SUMMARY
  final
    $display("probe: summary: %0d clusters dispatched, at most %0d held by one engine, %0d overtakes, %0d queue fills, %0d core resets, %0d order errors, %0d stalls",
             dispatched_total, most_held, overtakes, fills, resets, order_errors, stalls);
endmodule
