module heze_cfu_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import heze_cfu_tb_model::*;

  // CONSTANTS
  localparam real PCLK_PERIOD = 25.0;
  localparam real PCLK_PHASE = 3.3;       // first pclk rising edge
  localparam real RESET_MINIMUM = 100.0;  // four pclk cycles
  localparam int APB_TIMEOUT = 100;       // pclk cycles in the access phase
  localparam int MAX_ERRORS = 12;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_CLUSTER_CFG = 12'h008;
  localparam logic [11:0] ADDR_FIT_CFG     = 12'h00C;
  localparam logic [11:0] ADDR_CUT_CFG     = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_LATE_HITS   = 12'h024;
  localparam logic [11:0] ADDR_REFUSED     = 12'h028;
  localparam logic [11:0] ADDR_RECORDS     = 12'h02C;
  localparam logic [11:0] ADDR_FIT_STATUS  = 12'h030;
  localparam logic [11:0] ADDR_DROPPED     = 12'h034;

  localparam logic [31:0] CLUSTER_CFG_MASK = 32'h0003_03FF;
  localparam logic [31:0] FIT_CFG_MASK     = 32'h03FF_1FFF;
  localparam logic [31:0] CUT_CFG_MASK     = 32'h0000_FFFF;
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0010;

  typedef enum {CORE_UNKNOWN, CORE_RESET, CORE_RELEASING, CORE_UP} core_state_t;
  typedef enum {APB_OKAY, APB_ERROR, APB_ABORTED, APB_HUNG} apb_status_t;
  typedef enum {EXPECT_FILE, EXPECT_MODEL} expect_mode_t;
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  typedef enum {DRIVE_QUEUE, DRIVE_RANDOM} drive_mode_t;
  typedef enum {RESET_CORE, RESET_APB, RESET_BOTH, RESET_STAGGERED} reset_kind_t;

  typedef struct packed {
    logic [2:0]  valid;
    logic [95:0] data;
    logic        close;
    logic [1:0]  slot;
  } cycle_t;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [2:0]  hit_valid;
  logic [31:0] hit_data [3];
  wire  [2:0]  hit_ready;
  logic        trig_close;
  logic [1:0]  trig_slot;
  wire  [3:0]  trig_busy;
  wire         rec_valid;
  wire  [63:0] rec_data;
  logic        rec_ready;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  heze_cfu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit0_valid (hit_valid[0]),
    .hit0_data  (hit_data[0]),
    .hit0_ready (hit_ready[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_data  (hit_data[1]),
    .hit1_ready (hit_ready[1]),
    .hit2_valid (hit_valid[2]),
    .hit2_data  (hit_data[2]),
    .hit2_ready (hit_ready[2]),
    .trig_close (trig_close),
    .trig_slot  (trig_slot),
    .trig_busy  (trig_busy),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name;
  string       case_name;
  string       case_folder;
  bit          trace;
  bit          model_judges_cases;
  real         clk_period;
  int          error_count;
  longint      core_cycle;
  int          fit_engines;

  // CLOCKS
  initial begin
    clk_period = 7.142;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 0;
    #(PCLK_PHASE);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // VERDICT
  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  // RESET TRACKING
  core_state_t core_state;
  int          release_edges;
  int          reset_grace;
  realtime     core_assert_time;
  realtime     core_release_time;
  realtime     apb_assert_time;
  realtime     apb_release_time;
  bit          apb_known;
  int          apb_release_edges;

  // The APB side sees the core leave reset at most 2 clk plus 3 pclk cycles after rst_n rises
  function automatic realtime core_settle();
    return 2.0 * clk_period + 4.0 * PCLK_PERIOD;
  endfunction

  function automatic realtime apb_settle();
    return 3.0 * clk_period + 8.0 * PCLK_PERIOD;
  endfunction

  function automatic realtime first_pclk_edge_after(realtime moment);
    real cycles;
    cycles = $floor((moment - PCLK_PHASE) / PCLK_PERIOD) + 1.0;
    return PCLK_PHASE + cycles * PCLK_PERIOD;
  endfunction

  // Whether a reset was active or recent anywhere in [from, to]
  function automatic bit reset_near(realtime from, realtime to);
    realtime core_end;
    realtime apb_end;
    core_end = (rst_n === 1'b1 && core_release_time >= core_assert_time) ? core_release_time + core_settle() : to + 1.0;
    apb_end = (presetn === 1'b1 && apb_release_time >= apb_assert_time) ? apb_release_time + apb_settle() : to + 1.0;
    if (core_state != CORE_UNKNOWN && core_assert_time <= to && core_end >= from)
      return 1;
    if (apb_known && apb_assert_time <= to && apb_end >= from)
      return 1;
    return 0;
  endfunction

  function automatic bit core_reset_since(realtime from);
    return rst_n !== 1'b1 || core_assert_time >= from;
  endfunction

  // MODEL STATE
  expect_mode_t expect_mode;
  bit           check_records;
  logic [63:0]  expected [$];
  settings_t    model_settings;
  bit           map_occupied [4][STRIPS];
  logic [22:0]  map_word [4][STRIPS];
  logic [15:0]  model_sequence;
  longint       model_late;
  longint       model_refused;
  longint       model_records_sent;
  longint       model_dropped;
  longint       model_exhausted;
  longint       closes_accepted;
  longint       trailers_seen;
  longint       records_seen;
  longint       cluster_cycles [$];

  // trig_busy expectations
  bit           expect_rise [4];
  logic [3:0]   busy_previous;
  longint       busy_start [4];
  int           busy_strips [4];
  int           close_order [$];

  // record stream
  bit           stall_pending;
  logic [63:0]  stalled_data;

  // DRIVERS
  drive_mode_t  drive_mode;
  ready_mode_t  ready_mode;
  int           ready_percent;
  int           throttle_percent;
  int           close_percent;
  // One queue per stream. Verilator 5.046 loses words of an array of queues that a clocked task pops.
  logic [31:0]  hit_queue0 [$];
  logic [31:0]  hit_queue1 [$];
  logic [31:0]  hit_queue2 [$];
  int           close_queue [$];
  cycle_t       script [$];
  bit           closes_held;
  bit           apb_busy;
  bit           apb_hold;
  realtime      apb_last_start;

  function automatic int hits_queued(int stream);
    case (stream)
      0:       return hit_queue0.size();
      1:       return hit_queue1.size();
      default: return hit_queue2.size();
    endcase
  endfunction

  function automatic logic [31:0] take_hit(int stream);
    case (stream)
      0:       return hit_queue0.pop_front();
      1:       return hit_queue1.pop_front();
      default: return hit_queue2.pop_front();
    endcase
  endfunction

  function automatic void queue_hit_word(int stream, logic [31:0] word);
    case (stream)
      0:       hit_queue0.push_back(word);
      1:       hit_queue1.push_back(word);
      default: hit_queue2.push_back(word);
    endcase
  endfunction

  function automatic void clear_maps();
    for (int s = 0; s < 4; s++)
      for (int strip = 0; strip < STRIPS; strip++) begin
        map_occupied[s][strip] = 0;
        map_word[s][strip] = '0;
      end
  endfunction

  function automatic void clear_flag_tracking();
    for (int s = 0; s < 4; s++) begin
      expect_rise[s] = 0;
      busy_start[s] = 0;
      busy_strips[s] = 0;
    end
    busy_previous = 4'h0;
    close_order.delete();
  endfunction

  // Core reset: every window, record and count of the core is gone
  function automatic void model_core_reset();
    clear_maps();
    clear_flag_tracking();
    model_settings = RESET_SETTINGS;
    model_sequence = 0;
    model_late = 0;
    model_refused = 0;
    model_records_sent = 0;
    model_dropped = 0;
    model_exhausted = 0;
    closes_accepted = 0;
    trailers_seen = 0;
    stall_pending = 0;
    if (expect_mode == EXPECT_MODEL)
      expected.delete();
  endfunction

  function automatic void model_counters_clear();
    model_late = 0;
    model_refused = 0;
    model_records_sent = 0;
    model_dropped = 0;
    model_exhausted = 0;
  endfunction

  // Effect of a completed register write on the model
  function automatic void model_register_written(logic [11:0] address, logic [31:0] data);
    case (address[11:2])
      ADDR_CONTROL[11:2]:
        if (data[0])
          model_counters_clear();
      ADDR_CLUSTER_CFG[11:2]: begin
        model_settings.seed = data[9:0];
        model_settings.gap = data[17:16];
      end
      ADDR_FIT_CFG[11:2]: begin
        model_settings.t0 = data[12:0];
        model_settings.velocity = data[25:16];
      end
      ADDR_CUT_CFG[11:2]:
        model_settings.cut = data[15:0];
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_register_value(logic [11:0] address);
    case (address[11:2])
      ADDR_CLUSTER_CFG[11:2]: return cluster_cfg_of(model_settings);
      ADDR_FIT_CFG[11:2]:     return fit_cfg_of(model_settings);
      ADDR_CUT_CFG[11:2]:     return cut_cfg_of(model_settings);
      default:                return '0;
    endcase
  endfunction

  task automatic close_window(int slot);
    bit          occupied [STRIPS];
    logic [22:0] word [STRIPS];
    logic [63:0] records [$];
    window_summary_t summary;

    for (int strip = 0; strip < STRIPS; strip++) begin
      occupied[strip] = map_occupied[slot][strip];
      word[strip] = map_word[slot][strip];
      map_occupied[slot][strip] = 0;
    end
    summary = window_records(occupied, word, model_settings, 2'(slot), model_sequence, records);
    if (expect_mode == EXPECT_MODEL)
      foreach (records[i])
        expected.push_back(records[i]);
    model_sequence++;
    model_dropped += summary.dropped;
    model_exhausted += summary.exhausted;
    closes_accepted++;
    expect_rise[slot] = 1;
    busy_start[slot] = core_cycle;
    busy_strips[slot] = summary.strips;
    close_order.push_back(slot);
  endtask

  // CORE CLOCK EDGE
  // All checks read the values of the cycle that this edge ends, before any flop updates.
  task automatic track_core_state();
    case (core_state)
      CORE_RESET:
        if (reset_grace > 0)
          reset_grace--;
        else if ($realtime - core_assert_time > 0.01) begin
          if (trig_busy !== 4'hf)
            report_error($sformatf("trig_busy is %b in core reset, not 1111", trig_busy));
          if (hit_ready !== 3'b000)
            report_error($sformatf("hit ready is %b in core reset", hit_ready));
          if (rec_valid !== 1'b0)
            report_error("rec_valid is high in core reset");
        end
      CORE_RELEASING: begin
        release_edges++;
        if (trig_busy === 4'h0 && hit_ready === 3'b111) begin
          if (release_edges < 3 || release_edges > 5)
            report_error($sformatf("the core left reset %0d clk edges after rst_n rose", release_edges));
          core_state = CORE_UP;
          clear_flag_tracking();
        end
        else if (trig_busy === 4'hf && hit_ready === 3'b000 && rec_valid === 1'b0) begin
          if (release_edges == 6)
            report_error("the core is still in reset 6 clk edges after rst_n rose");
        end
        else
          report_error($sformatf("inconsistent reset release: trig_busy %b, hit ready %b, rec_valid %b",
                                 trig_busy, hit_ready, rec_valid));
      end
      CORE_UP:
        if (hit_ready !== 3'b111)
          report_error($sformatf("hit ready is %b outside reset", hit_ready));
      default: ;
    endcase
  endtask

  task automatic check_busy_flags();
    logic [3:0] fell;
    if (core_state != CORE_UP)
      return;
    if ($isunknown(trig_busy)) begin
      report_error("trig_busy is unknown");
      return;
    end
    for (int s = 0; s < 4; s++) begin
      if (expect_rise[s]) begin
        if (!trig_busy[s])
          report_error($sformatf("trig_busy[%0d] did not rise in the cycle after its accepted close", s));
        expect_rise[s] = 0;
      end
      else if (trig_busy[s] && !busy_previous[s])
        report_error($sformatf("trig_busy[%0d] rose without an accepted close", s));
    end
    fell = busy_previous & ~trig_busy;
    while (close_order.size() > 0 && fell[close_order[0]]) begin
      int s;
      s = close_order.pop_front();
      fell[s] = 0;
      if (core_cycle - busy_start[s] < longint'(busy_strips[s]))
        report_error($sformatf("trig_busy[%0d] fell %0d cycles after its close, before its %0d strips could be scanned",
                               s, core_cycle - busy_start[s], busy_strips[s]));
    end
    if (fell != 0)
      report_error($sformatf("trig_busy %b fell out of the order of closes", fell));
    busy_previous = trig_busy;
  endtask

  task automatic observe_ports();
    int slot;
    int strip;
    if (core_state != CORE_UP)
      return;
    for (int k = 0; k < 3; k++)
      if (hit_valid[k] && hit_ready[k]) begin
        slot = int'(hit_data[k][24:23]);
        strip = 128 * k + int'(hit_data[k][31:25]);
        if (trace)
          $display("hit at cycle %0d: stream %0d slot %0d strip %0d word %h busy %b", core_cycle, k, slot, strip, hit_data[k], trig_busy);
        if (!trig_busy[slot]) begin
          map_occupied[slot][strip] = 1;
          map_word[slot][strip] = hit_data[k][22:0];
        end
        else
          model_late++;
      end
    if (trig_close === 1'b1) begin
      if (!trig_busy[trig_slot])
        close_window(int'(trig_slot));
      else
        model_refused++;
    end
  endtask

  task automatic observe_records();
    logic [63:0] wanted;
    if (core_state != CORE_UP) begin
      stall_pending = 0;
      return;
    end
    if (stall_pending && !(rec_valid === 1'b1 && rec_data === stalled_data))
      report_error($sformatf("record %h was withdrawn or changed while rec_ready was low", stalled_data));
    if (rec_valid === 1'b1 && rec_ready) begin
      records_seen++;
      model_records_sent++;
      if (trace)
        $display("record %0d at cycle %0d: %h %s", records_seen, core_cycle, rec_data, describe(rec_data));
      if (rec_data[63])
        trailers_seen++;
      else
        cluster_cycles.push_back(core_cycle);
      if (check_records) begin
        if (expected.size() == 0)
          report_error($sformatf("unexpected record %h (%s)", rec_data, describe(rec_data)));
        else begin
          wanted = expected.pop_front();
          if (rec_data !== wanted)
            report_error($sformatf("record %0d mismatch: got %h (%s), expected %h (%s)", records_seen, rec_data,
                                   describe(rec_data), wanted, describe(wanted)));
        end
      end
    end
    stall_pending = rec_valid === 1'b1 && !rec_ready;
    stalled_data = rec_data;
  endtask

  task automatic drive_inputs();
    cycle_t step;
    logic [31:0] word;
    int slot;

    // hits and closes
    if (script.size() > 0) begin
      step = script.pop_front();
      for (int k = 0; k < 3; k++) begin
        hit_valid[k] <= step.valid[k];
        hit_data[k] <= step.data[32 * k +: 32];
      end
      trig_close <= step.close;
      trig_slot <= step.slot;
    end
    else if (drive_mode == DRIVE_RANDOM) begin
      for (int k = 0; k < 3; k++) begin
        hit_valid[k] <= 1'($urandom_range(1));
        hit_data[k] <= $urandom;
      end
      trig_close <= $urandom_range(99) < close_percent;
      trig_slot <= 2'($urandom_range(3));
    end
    else begin
      for (int k = 0; k < 3; k++)
        if (!hit_valid[k] || hit_ready[k]) begin
          if (hits_queued(k) > 0 && $urandom_range(99) >= throttle_percent) begin
            word = take_hit(k);
            hit_valid[k] <= 1;
            hit_data[k] <= word;
          end
          else
            hit_valid[k] <= 0;
        end
      if (close_queue.size() > 0) begin
        slot = close_queue.pop_front();
        trig_close <= 1;
        trig_slot <= 2'(slot);
      end
      else
        trig_close <= 0;
    end

    // record back-pressure
    case (ready_mode)
      READY_HIGH:   rec_ready <= 1;
      READY_LOW:    rec_ready <= 0;
      READY_RANDOM: rec_ready <= $urandom_range(99) < ready_percent;
      default:      rec_ready <= 1;
    endcase
  endtask

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    track_core_state();
    check_busy_flags();
    observe_ports();
    observe_records();
    drive_inputs();
  end

  // Reset pins change only here, so that the bench's view moves in the same step as the pin.
  // The first reset of a run may find the reset synchronizer already low from the simulator's start, with no edge
  // for the flops to see, so its outputs are judged from the third clk edge on.
  function automatic void drive_core_reset(bit level);
    rst_n = level;
    if (!level) begin
      reset_grace = (core_state == CORE_UNKNOWN) ? 2 : 0;
      core_state = CORE_RESET;
      core_assert_time = $realtime;
      model_core_reset();
    end
    else if (core_state == CORE_RESET) begin
      core_state = CORE_RELEASING;
      core_release_time = $realtime;
      release_edges = 0;
    end
  endfunction

  function automatic void drive_apb_reset(bit level);
    presetn = level;
    if (!level) begin
      apb_known = 1;
      apb_assert_time = $realtime;
    end
    else if (apb_known) begin
      apb_release_time = $realtime;
      apb_release_edges = 0;
    end
  endfunction

  // APB CLOCK EDGE

  always @(posedge pclk)
    if (apb_known) begin
      if (!presetn && $realtime - apb_assert_time > 0.01 && apb_ready !== 1'b0)
        report_error("apb_ready is high in APB reset");
      if (presetn && apb_release_edges < 2) begin
        apb_release_edges++;
        if (apb_ready !== 1'b0)
          report_error("apb_ready is high before the APB reset has been released inside");
      end
    end

  // APB MASTER
  // One process drives the bus, so that every caller shares one copy of the protocol.
  typedef struct packed {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          privileged;
  } apb_request_t;

  apb_request_t apb_requests [$];
  event         apb_queued;
  int           apb_pending;
  int           apb_next_id;
  int           apb_done_id;
  logic [31:0]  apb_result_data;
  apb_status_t  apb_result_status;

  function automatic int next_apb_request();
    foreach (apb_requests[i])
      if (apb_requests[i].privileged || !apb_hold)
        return i;
    return -1;
  endfunction

  initial begin : apb_server
    apb_request_t request;
    int chosen;
    int waited;
    bit back_to_back;
    realtime completed;
    apb_pending = 0;
    apb_next_id = 1;
    apb_done_id = 0;
    back_to_back = 0;
    completed = 0;
    forever begin
      if (!back_to_back) begin
        wait (apb_pending > 0);
        chosen = next_apb_request();
        while (chosen < 0) begin
          @(apb_queued or negedge pclk);
          chosen = next_apb_request();
        end
      end
      request = apb_requests[chosen];
      apb_requests.delete(chosen);
      if (trace)
        $display("apb %0d %s %h %h privileged %0d taken at %0.1f ns", request.id, request.write ? "write" : "read",
                 request.address, request.data, request.privileged, $realtime);
      apb_busy = 1;
      apb_result_data = '0;
      apb_result_status = APB_ABORTED;

      // setup, straight after the last access or at the next edge. An access that meets the bus in reset there
      // goes back to the queue, so that it waits its turn again and holds nothing meanwhile.
      if (back_to_back)
        apb_last_start = completed;
      else begin
        @(posedge pclk);
        if (!presetn) begin
          apb_requests.push_front(request);
          apb_busy = 0;
          continue;
        end
        apb_last_start = $realtime;
      end
      apb_sel <= 1;
      apb_enable <= 0;
      apb_write <= request.write;
      apb_addr <= request.address;
      apb_wdata <= request.data;

      // access, held until ready; a bus reset abandons it at once
      @(posedge pclk or negedge presetn);
      if (presetn) begin
        apb_enable <= 1;
        waited = 0;
        forever begin
          @(posedge pclk or negedge presetn);
          if (!presetn)
            break;
          if (apb_ready === 1'b1) begin
            apb_result_data = apb_rdata;
            apb_result_status = (apb_slverr === 1'b1) ? APB_ERROR : APB_OKAY;
            if ($isunknown(apb_slverr) || (!request.write && $isunknown(apb_rdata)))
              report_error($sformatf("unknown APB response at %h", request.address));
            break;
          end
          waited++;
          if (waited > APB_TIMEOUT) begin
            apb_result_status = APB_HUNG;
            report_error($sformatf("APB %s at %h hung: no apb_ready in %0d cycles", request.write ? "write" : "read",
                                   request.address, APB_TIMEOUT));
            break;
          end
        end
      end
      completed = $realtime;
      apb_busy = 0;
      apb_pending--;
      apb_done_id = request.id;

      // Half of the time a waiting access follows with no idle cycle. The pins change 1 ps after the edge, once the
      // caller of the last access has had its turn to queue the next one.
      back_to_back = 0;
      if (presetn) begin
        #0.001;
        chosen = next_apb_request();
        back_to_back = presetn && chosen >= 0 && $urandom_range(1) == 1;
      end
      if (!back_to_back) begin
        apb_sel = 0;
        apb_enable = 0;
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output apb_status_t status, input bit privileged = 0);
    apb_request_t request;
    request.id = apb_next_id;
    request.write = write;
    request.address = address;
    request.data = wdata;
    request.privileged = privileged;
    apb_next_id++;
    apb_requests.push_back(request);
    apb_pending++;
    -> apb_queued;
    wait (apb_done_id == request.id);
    rdata = apb_result_data;
    status = apb_result_status;
  endtask

  function automatic string status_name(apb_status_t status);
    case (status)
      APB_OKAY:    return "OKAY";
      APB_ERROR:   return "SLVERR";
      APB_ABORTED: return "aborted";
      default:     return "hung";
    endcase
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_status_t status;
    apb_transfer(1, address, data, ignored, status);
    if (status != APB_OKAY)
      report_error($sformatf("write of %h to %h ended %s", data, address, status_name(status)));
    else
      model_register_written(address, data);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    apb_status_t status;
    apb_transfer(0, address, '0, data, status);
    if (status != APB_OKAY)
      report_error($sformatf("read of %h ended %s", address, status_name(status)));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] wanted, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (wanted & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, wanted, mask));
  endtask

  // Waits until no reset can still change the outcome of an access
  task automatic wait_resets_settled();
    forever begin
      if (rst_n === 1'b1 && presetn === 1'b1 && core_state == CORE_UP &&
          $realtime >= core_release_time + core_settle() && (!apb_known || $realtime >= apb_release_time + apb_settle()))
        break;
      @(negedge pclk);
    end
  endtask

  // A settings write that a reset may cut. The outcome is read back, and must be whole or nothing.
  task automatic settings_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic [31:0] previous_value;
    logic [31:0] readback;
    apb_status_t status;
    realtime started;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 20; attempt++) begin
      previous_value = model_register_value(address);
      started = $realtime;
      apb_transfer(1, address, data, ignored, status);
      if (status == APB_HUNG)
        return;
      if (!reset_near(apb_last_start, $realtime) && !core_reset_since(started)) begin
        if (status != APB_OKAY)
          report_error($sformatf("write of %h to %h ended %s with no reset near", data, address, status_name(status)));
        model_register_written(address, data);
        return;
      end
      wait_resets_settled();
      read_register(address, readback);
      if (core_reset_since(started)) begin
        if (readback !== model_register_value(address))
          report_error($sformatf("register %h reads %h after a core reset cut a write of %h (%s), expected %h",
                                 address, readback, data, status_name(status), model_register_value(address)));
      end
      else begin
        if (readback !== previous_value && readback !== model_register_value_of(address, data))
          report_error($sformatf("register %h reads %h after an APB reset cut a write of %h over %h: not whole",
                                 address, readback, data, previous_value));
        if (status == APB_OKAY && readback !== model_register_value_of(address, data))
          report_error($sformatf("write of %h to %h ended OKAY but has no effect", data, address));
        if (status == APB_ERROR && readback !== previous_value)
          report_error($sformatf("write of %h to %h ended SLVERR but took effect", data, address));
        model_register_written(address, readback);
      end
      if (readback === model_register_value_of(address, data))
        return;
    end
    report_error($sformatf("write of %h to %h never took effect", data, address));
  endtask

  function automatic logic [31:0] model_register_value_of(logic [11:0] address, logic [31:0] data);
    case (address[11:2])
      ADDR_CLUSTER_CFG[11:2]: return data & CLUSTER_CFG_MASK;
      ADDR_FIT_CFG[11:2]:     return data & FIT_CFG_MASK;
      ADDR_CUT_CFG[11:2]:     return data & CUT_CFG_MASK;
      default:                return '0;
    endcase
  endfunction

  // COMMAND EXECUTION
  command_plan plan;
  int       wait_limit;

  function automatic bit hits_sent();
    return hits_queued(0) == 0 && hits_queued(1) == 0 && hits_queued(2) == 0 &&
           hit_valid == 3'b000 && script.size() == 0;
  endfunction

  task automatic wait_hits_sent();
    int waited;
    waited = 0;
    while (!hits_sent()) begin
      @(negedge clk);
      waited++;
      if (waited == wait_limit)
        report_error("time-out waiting for the hit streams to take every hit");
    end
  endtask

  task automatic wait_slots_open(logic [3:0] slots);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (core_state == CORE_UP && (trig_busy & slots) == 4'h0)
        break;
      waited++;
      if (waited == wait_limit)
        report_error($sformatf("time-out waiting for slots %b to open, trig_busy %b", slots, trig_busy));
    end
  endtask

  function automatic bit records_done();
    if (expect_mode == EXPECT_MODEL)
      return expected.size() == 0;
    return trailers_seen >= closes_accepted;
  endfunction

  task automatic wait_records();
    int waited;
    waited = 0;
    while (!records_done()) begin
      @(negedge clk);
      waited++;
      if (waited == wait_limit) begin
        report_error($sformatf("time-out waiting for records: %0d expected records left, %0d of %0d trailers seen",
                               expected.size(), trailers_seen, closes_accepted));
        break;
      end
    end
  endtask

  // Returns once the close has been seen, so that a following wait already counts its window
  task automatic present_close(int slot);
    wait_hits_sent();
    while (closes_held)
      @(negedge clk);
    close_queue.push_back(slot);
    while (close_queue.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic execute_commands();
    command_t command;
    logic [31:0] data;
    while (plan.items.size() > 0) begin
      command = plan.items.pop_front();
      if (command.kind != "H")
        wait_hits_sent();
      case (command.kind)
        "H": queue_hit_word(command.slot, command.data);
        "W":
          if (expect_mode == EXPECT_MODEL && command.address[11:2] inside {ADDR_CLUSTER_CFG[11:2], ADDR_FIT_CFG[11:2], ADDR_CUT_CFG[11:2]})
            settings_write(command.address, command.data);
          else
            write_register(command.address, command.data);
        "R": begin
          read_register(command.address, data);
          if (data !== command.data)
            report_error($sformatf("read of %h gave %h, the case expects %h", command.address, data, command.data));
        end
        "B": wait_slots_open(4'b0001 << command.slot);
        "A": wait_slots_open(4'hf);
        "C": present_close(command.slot);
        "D": repeat (command.data) @(negedge clk);
        "E": wait_records();
        "K": check_counters();
        default: report_error($sformatf("unknown command %c", command.kind));
      endcase
    end
  endtask

  // One process executes the command list, so that its body exists once
  int executor_requests;
  int executor_finished;

  initial begin : executor
    executor_requests = 0;
    executor_finished = 0;
    forever begin
      wait (executor_requests > executor_finished);
      execute_commands();
      executor_finished++;
    end
  end

  task automatic start_commands();
    executor_requests++;
  endtask

  task automatic wait_commands();
    wait (executor_finished == executor_requests);
  endtask

  task automatic run_commands();
    start_commands();
    wait_commands();
  endtask

  // CASE FILES
  task automatic load_case(string name);
    int handle;
    int count;
    string line;
    string path;
    byte kind;
    logic [31:0] first;
    logic [31:0] second;
    logic [63:0] word;

    path = {case_folder, "/", name, ".stim"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_run();
    end
    while ($fgets(line, handle) > 0) begin
      first = '0;
      second = '0;
      kind = " ";
      // The count that $sscanf returns is not used, since Verilator gives -1 for a line with fewer fields
      count = $sscanf(line, " %c %h %h", kind, first, second);
      if (kind == "#" || kind == " " || kind == 8'h0A || kind == 8'h0D || kind == 8'h00)
        continue;
      case (kind)
        "W", "R": plan.add(kind, 0, first[11:0], second);
        "H": plan.add(kind, int'(first), '0, second);
        "B", "C": plan.add(kind, int'(first));
        "D": plan.add(kind, 0, '0, first);
        "E": plan.add(kind);
        default: begin
          report_error($sformatf("%s: unknown line '%s'", path, line));
          finish_run();
        end
      endcase
    end
    $fclose(handle);

    path = {case_folder, "/", name, ".rec"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_run();
    end
    // With +expect=model the bench's own model judges the case instead of its record file
    while ($fgets(line, handle) > 0)
      if ($sscanf(line, " %h", word) == 1 && !model_judges_cases)
        expected.push_back(word);
    $fclose(handle);
    $display("case %s: %0d commands, %0d records", name, plan.items.size(), expected.size());
  endtask

  // QUIESCENCE AND COUNTERS
  task automatic wait_quiet();
    wait_hits_sent();
    wait_records();
    wait_slots_open(4'hf);
    repeat (40) @(negedge clk);
    if (rec_valid === 1'b1)
      report_error($sformatf("record %h left over after every expected record", rec_data));
  endtask

  task automatic expect_registers(logic [11:0] addresses [$], logic [31:0] values [$], string what);
    foreach (addresses[i])
      expect_register(addresses[i], values[i], $sformatf("%s, register %h", what, addresses[i]));
  endtask

  task automatic check_counters();
    wait_quiet();
    wait_resets_settled();
    expect_registers('{ADDR_LATE_HITS, ADDR_REFUSED, ADDR_RECORDS, ADDR_DROPPED, ADDR_FIT_STATUS, ADDR_STATUS,
                       ADDR_CLUSTER_CFG, ADDR_FIT_CFG, ADDR_CUT_CFG},
                     '{32'(model_late), 32'(model_refused), 32'(model_records_sent), 32'(model_dropped),
                       {16'(model_exhausted), 16'h0000}, STATUS_IDLE, cluster_cfg_of(model_settings),
                       fit_cfg_of(model_settings), cut_cfg_of(model_settings)},
                     "counters and settings when idle");
  endtask

  // Port-visible counts only, for case files whose settings timing the bench does not follow
  task automatic check_port_counters();
    wait_quiet();
    expect_registers('{ADDR_LATE_HITS, ADDR_REFUSED, ADDR_RECORDS, ADDR_STATUS},
                     '{32'(model_late), 32'(model_refused), 32'(model_records_sent), STATUS_IDLE},
                     "counters seen at the ports");
  endtask

  // RESET SEQUENCES
  // Moves a moment off the clock edges, so that the bench and the design never see a reset and an edge together
  function automatic realtime off_edges(realtime moment);
    realtime half;
    realtime adjusted;
    half = clk_period / 2.0;
    adjusted = moment;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 4; pass++) begin
      real clk_phase;
      real pclk_phase;
      clk_phase = adjusted - half * (2.0 * $floor((adjusted - half) / (2.0 * half)) + 1.0);
      pclk_phase = adjusted - first_pclk_edge_after(adjusted) + PCLK_PERIOD;
      if (clk_phase < 0.05 || clk_phase > 2.0 * half - 0.05 || pclk_phase < 0.05 || pclk_phase > PCLK_PERIOD - 0.05)
        adjusted += 0.11;
    end
    return adjusted;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic assert_resets(bit core, bit apb);
    wait_until(off_edges($realtime));
    if (core)
      drive_core_reset(0);
    if (apb)
      drive_apb_reset(0);
  endtask

  task automatic release_resets(bit core, bit apb);
    wait_until(off_edges($realtime));
    if (core)
      drive_core_reset(1);
    if (apb)
      drive_apb_reset(1);
  endtask

  task automatic reset_pulse(reset_kind_t kind, realtime length);
    case (kind)
      RESET_CORE: begin
        assert_resets(1, 0);
        #(length);
        release_resets(1, 0);
      end
      RESET_APB: begin
        assert_resets(0, 1);
        #(length);
        release_resets(0, 1);
      end
      RESET_BOTH: begin
        assert_resets(1, 1);
        #(length);
        release_resets(1, 1);
      end
      default: begin
        // APB side first, core released last
        assert_resets(0, 1);
        #(real'(random_between(1, 60)));
        assert_resets(1, 0);
        #(length);
        release_resets(0, 1);
        #(real'(random_between(1, 60)));
        release_resets(1, 0);
      end
    endcase
  endtask

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (core_state != CORE_UP) begin
      @(negedge clk);
      waited++;
      if (waited == 1000) begin
        report_error("the core did not leave reset");
        finish_run();
      end
    end
  endtask

  task automatic start_run();
    drive_core_reset(1);
    drive_apb_reset(1);
    #1.0;
    drive_core_reset(0);
    drive_apb_reset(0);
    #(2.0 * RESET_MINIMUM);
    release_resets(1, 1);
    wait_core_up();
    wait_resets_settled();
  endtask

  task automatic read_engine_count();
    logic [31:0] data;
    read_register(ADDR_ID, data);
    fit_engines = int'(data[3:0]);
    if (data[31:4] !== 28'h4843_010)
      report_error($sformatf("ID reads %h, expected 484301%0h", data, data[3:0]));
    if (fit_engines < 1 || fit_engines > 3)
      report_error($sformatf("ID reports %0d fit engines, outside 1 to 3", fit_engines));
  endtask

  // An access right after a core reset. The APB side's flag cannot read "out of reset" before the second pclk
  // edge after the core's own release, so an access whose setup cycle starts by the first pclk edge after one clk
  // cycle must be refused. One that starts 2 clk plus 3 pclk cycles after rst_n rises must be served.
  task automatic access_after_core_reset(bit write, logic [11:0] address, logic [31:0] data, realtime released, string what);
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [31:0] wanted;
    apb_status_t status;
    realtime refuse_until;
    realtime accept_from;
    realtime started;
    apb_transfer(write, address, data, rdata, status, 1);
    started = apb_last_start;
    refuse_until = first_pclk_edge_after(released + clk_period);
    accept_from = released + 2.0 * clk_period + 3.0 * PCLK_PERIOD;
    if (status == APB_HUNG || status == APB_ABORTED)
      return;
    if (started <= refuse_until + 0.01 && status != APB_ERROR)
      report_error($sformatf("%s: access starting %0.1f ns after rst_n rose ended %s, not SLVERR",
                             what, started - released, status_name(status)));
    if (started >= accept_from - 0.01 && status != APB_OKAY)
      report_error($sformatf("%s: access starting %0.1f ns after rst_n rose ended %s, not OKAY",
                             what, started - released, status_name(status)));
    wait_resets_settled();
    if (write) begin
      read_register_privileged(address, readback);
      wanted = (status == APB_OKAY) ? model_register_value_of(address, data) : model_register_value(address);
      if (readback !== wanted)
        report_error($sformatf("%s: write ended %s but the register reads %h, expected %h",
                               what, status_name(status), readback, wanted));
      model_register_written(address, readback);
    end
    else if (status == APB_OKAY && rdata !== model_register_value(address) && address[11:2] != ADDR_ID[11:2])
      report_error($sformatf("%s: read ended OKAY with %h, expected %h", what, rdata, model_register_value(address)));
    $display("%s: started %0.1f ns after release, %s", what, started - released, status_name(status));
  endtask

  task automatic read_register_privileged(logic [11:0] address, output logic [31:0] data);
    apb_status_t status;
    apb_transfer(0, address, '0, data, status, 1);
    if (status != APB_OKAY)
      report_error($sformatf("read of %h ended %s", address, status_name(status)));
  endtask

  // INITIAL STATE
  initial begin
    error_count = 0;
    core_cycle = 0;
    core_state = CORE_UNKNOWN;
    release_edges = 0;
    reset_grace = 0;
    core_assert_time = 0;
    core_release_time = 0;
    apb_assert_time = 0;
    apb_release_time = 0;
    apb_known = 0;
    apb_release_edges = 2;
    expect_mode = EXPECT_MODEL;
    check_records = 1;
    stall_pending = 0;
    drive_mode = DRIVE_QUEUE;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    throttle_percent = 0;
    close_percent = 0;
    closes_held = 0;
    apb_busy = 0;
    apb_hold = 0;
    apb_last_start = 0;
    wait_limit = 20000;
    fit_engines = 0;
    records_seen = 0;
    plan = new;
    model_core_reset();

    rst_n = 1;
    presetn = 1;
    hit_valid = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++)
      hit_data[k] = '0;
    trig_close = 0;
    trig_slot = 0;
    rec_ready = 1;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  // RUNS

  task automatic run_script_cycle(logic [2:0] valid, logic [31:0] word0, logic [31:0] word1, logic [31:0] word2,
                                  logic close = 0, int slot = 0);
    cycle_t step;
    step.valid = valid;
    step.data = {word2, word1, word0};
    step.close = close;
    step.slot = 2'(slot);
    script.push_back(step);
  endtask

  task automatic queue_hit(int strip, int slot, int charge, int drift_time);
    queue_hit_word(strip / 128, hit_word(strip, slot, charge, drift_time));
  endtask

  task automatic check_reset_values(string what);
    read_engine_count();
    expect_registers('{ADDR_CONTROL, ADDR_CLUSTER_CFG, ADDR_FIT_CFG, ADDR_CUT_CFG, ADDR_STATUS, ADDR_LATE_HITS,
                       ADDR_REFUSED, ADDR_RECORDS, ADDR_FIT_STATUS, ADDR_DROPPED},
                     '{32'h0, 32'h0001_0010, 32'h0040_0000, 32'h0000_0100, STATUS_IDLE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0},
                     what);
  endtask

  // A window long enough to keep its slot busy, then late hits and refused closes against it
  task automatic make_late_hits(int slot, int late, int refused);
    longint late_before;
    longint refused_before;
    /*verilator unroll_disable*/
    for (int strip = 0; strip < 48; strip++)
      queue_hit(strip, slot, 200 + strip, 1000 + 10 * strip);
    wait_hits_sent();
    @(negedge clk);
    late_before = model_late;
    refused_before = model_refused;
    run_script_cycle(3'b000, '0, '0, '0, 1, slot);
    /*verilator unroll_disable*/
    for (int i = 0; i < late || i < refused; i++)
      run_script_cycle((i < late) ? 3'b001 : 3'b000, hit_word(100 + i, slot, 50, 50), '0, '0, i < refused, slot);
    wait_hits_sent();
    @(negedge clk);
    if (model_late != late_before + late || model_refused != refused_before + refused)
      report_error($sformatf("late hits %0d and refused closes %0d seen, %0d and %0d meant: the slot was not busy",
                             model_late - late_before, model_refused - refused_before, late, refused));
    wait_records();
  endtask

  // LATE_HITS past its lower half. Two windows of one-strip clusters fill the record queue while rec_ready is low,
  // which holds the scan of the second one, so its slot stays busy while three late hits arrive in every cycle.
  task automatic make_many_late_hits(int cycles);
    longint late_before;
    logic [31:0] status;
    int polls;
    write_register(ADDR_CLUSTER_CFG, 32'h0000_0010);
    ready_mode = READY_LOW;
    /*verilator unroll_disable*/
    for (int window = 0; window < 2; window++) begin
      /*verilator unroll_disable*/
      for (int strip = 0; strip < STRIPS; strip += 2)
        queue_hit(strip, window, 300, 1000 + strip);
      present_close(window);
    end
    status = '0;
    polls = 0;
    while (!status[5] && polls < 200) begin
      repeat (30) @(negedge clk);
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (!status[5] || !trig_busy[1])
      report_error($sformatf("the record queue did not fill and hold slot 1 busy, STATUS %h", status));
    late_before = model_late;
    /*verilator unroll_disable*/
    for (int i = 0; i < cycles; i++) begin
      run_script_cycle(3'b111, hit_word(i % 128, 1, 50, i % 8192), hit_word(128 + i % 128, 1, 50, 0),
                       hit_word(256 + i % 128, 1, 50, 0));
      if (i % 4096 == 4095)
        wait_hits_sent();
    end
    wait_hits_sent();
    @(negedge clk);
    if (model_late != late_before + 3 * cycles)
      report_error($sformatf("%0d late hits seen where %0d were meant: slot 1 was not busy throughout",
                             model_late - late_before, 3 * cycles));
    ready_mode = READY_HIGH;
    wait_records();
  endtask

  // WORKLOAD AND CASE FILES
  task automatic play_case(string name);
    int waited;
    load_case(name);
    cluster_cycles.delete();
    run_commands();
    waited = 0;
    while (expected.size() > 0 && waited < wait_limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0)
      report_error($sformatf("%0d records of %s never came, next %h (%s)", expected.size(), name, expected[0], describe(expected[0])));
    check_port_counters();
  endtask

  task automatic run_cases(string names);
    string name;
    expect_mode = model_judges_cases ? EXPECT_MODEL : EXPECT_FILE;
    start_run();
    read_engine_count();
    name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (name.len() > 0) begin
          if (records_seen > 0) begin
            reset_pulse(RESET_BOTH, RESET_MINIMUM);
            wait_core_up();
            wait_resets_settled();
          end
          play_case(name);
        end
        name = "";
      end
      else
        name = {name, names.substr(i, i)};
    end
  endtask

  task automatic run_workload(string name);
    int count;
    int first;
    real interval;
    run_cases(name);
    count = cluster_cycles.size();
    if (count < 16)
      report_error($sformatf("only %0d cluster records, too few to measure the interval", count));
    else begin
      first = count / 4;
      interval = real'(cluster_cycles[count - 1] - cluster_cycles[first]) / real'(count - 1 - first);
      $display("%0d cluster records, interval measured over the last %0d", count, count - first);
      $display("FIGURE cluster_interval %0.2f", interval);
      $display("FIGURE fit_engines %0d", fit_engines);
    end
  endtask

  // DRAIN WITH A FULL QUEUE
  // The drain case runs twice: with rec_ready high, then with rec_ready low until the queue reports full.
  task automatic run_drain(string name);
    logic [31:0] status;
    int polls;

    run_cases(name);

    // A few records held
    expect_mode = EXPECT_MODEL;
    reset_pulse(RESET_BOTH, RESET_MINIMUM);
    wait_core_up();
    wait_resets_settled();
    ready_mode = READY_LOW;
    queue_hit(10, 0, 500, 1200);
    queue_hit(50, 0, 400, 1300);
    queue_hit(90, 0, 300, 1400);
    present_close(0);
    wait_slots_open(4'hf);
    repeat (400) @(negedge clk);
    expect_register(ADDR_STATUS, 32'h0004_0000, "STATUS with four records held");
    if (rec_valid !== 1'b1)
      report_error("rec_valid is low with four records held");
    ready_mode = READY_HIGH;
    wait_quiet();

    // The whole case against a full queue
    expect_mode = EXPECT_FILE;
    reset_pulse(RESET_BOTH, RESET_MINIMUM);
    wait_core_up();
    wait_resets_settled();
    ready_mode = READY_LOW;
    load_case(name);
    start_commands();
    status = '0;
    polls = 0;
    while (!status[5] && polls < 1000) begin
      repeat (30) @(negedge clk);
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (!status[5])
      report_error($sformatf("the record queue never reported full, STATUS %h", status));
    repeat (200) @(negedge clk);
    expect_register(ADDR_STATUS, 32'h0100_0020 | 32'(trig_busy), "STATUS with the queue full", 32'h01FF_003F);
    if (rec_valid !== 1'b1)
      report_error("rec_valid is low with the queue full");
    $display("record queue full with %0d windows closed", closes_accepted);
    ready_mode = READY_HIGH;
    wait_commands();
    if (expected.size() > 0)
      report_error($sformatf("%0d records of %s never came after the queue drained", expected.size(), name));
    check_port_counters();
  endtask

  // One-strip clusters every other strip, gap 0. The dividers set the engine time of such a cluster to 15 cycles,
  // so with rec_ready high the cluster records must come at least that fast once the pipeline is full.
  task automatic check_single_strip_pace();
    int count;
    int first;
    real interval;
    real allowed;
    /*verilator unroll_disable*/
    for (int strip = 0; strip < STRIPS; strip += 2)
      queue_hit(strip, 3, 100 + strip, 500 + 13 * strip);
    wait_hits_sent();
    cluster_cycles.delete();
    present_close(3);
    wait_records();
    count = cluster_cycles.size();
    first = count / 4;
    interval = real'(cluster_cycles[count - 1] - cluster_cycles[first]) / real'(count - 1 - first);
    allowed = 15.0 / real'(fit_engines);
    $display("%0d one-strip clusters, %0.2f cycles apart", count, interval);
    if (count != STRIPS / 2)
      report_error($sformatf("%0d cluster records from a window of %0d one-strip clusters", count, STRIPS / 2));
    else if (interval > allowed + 0.01)
      report_error($sformatf("one-strip clusters came %0.2f cycles apart, the dividers allow %0.2f", interval, allowed));
  endtask

  // Three windows of 22 clusters of 16 strips, one empty strip apart, sent one after another and fitted without
  // rejection. An engine takes 2n + 14 cycles for such a cluster and one more before its first beat, and the load bus
  // takes 16 beats and one idle cycle, so the records must come 47 / engines cycles apart, but never closer than 17.
  task automatic check_long_cluster_pace();
    int count;
    int first;
    real interval;
    real allowed;
    write_register(ADDR_FIT_CFG, 32'h0040_0000);
    write_register(ADDR_CUT_CFG, 32'h0000_FFFF);
    cluster_cycles.delete();
    /*verilator unroll_disable*/
    for (int window = 0; window < 3; window++) begin
      /*verilator unroll_disable*/
      for (int strip = 0; strip < 22 * 17; strip++)
        if (strip % 17 != 16)
          queue_hit(strip, window, 200, 1000 + 10 * (strip % 17));
      present_close(window);
    end
    wait_records();
    count = cluster_cycles.size();
    first = count / 4;
    interval = real'(cluster_cycles[count - 1] - cluster_cycles[first]) / real'(count - 1 - first);
    allowed = 47.0 / real'(fit_engines);
    if (allowed < 17.0)
      allowed = 17.0;
    $display("%0d clusters of 16 strips, %0.2f cycles apart", count, interval);
    if (count != 3 * 22)
      report_error($sformatf("%0d cluster records from three windows of 22 clusters of 16 strips", count));
    else if (interval > allowed + 0.1)
      report_error($sformatf("clusters of 16 strips came %0.2f cycles apart, %0d engines allow %0.2f", interval,
                             fit_engines, allowed));
    write_register(ADDR_FIT_CFG, fit_cfg_of(RESET_SETTINGS));
    write_register(ADDR_CUT_CFG, cut_cfg_of(RESET_SETTINGS));
  endtask

  // SLOT RULES
  task automatic run_slots();
    longint late_before;
    longint refused_before;
    longint dropped_before;
    logic [31:0] data;

    expect_mode = EXPECT_MODEL;
    start_run();
    read_engine_count();

    // Closes in consecutive cycles are scanned in that order
    queue_hit(5, 3, 100, 1000);
    queue_hit(6, 3, 200, 1010);
    queue_hit(7, 3, 100, 1020);
    queue_hit(130, 0, 300, 2000);
    queue_hit(131, 0, 300, 2100);
    queue_hit(133, 0, 300, 2150);
    queue_hit(134, 0, 300, 2400);
    queue_hit(300, 2, 90, 500);
    queue_hit(302, 2, 95, 520);
    wait_hits_sent();
    run_script_cycle(3'b000, '0, '0, '0, 1, 3);
    run_script_cycle(3'b000, '0, '0, '0, 1, 0);
    run_script_cycle(3'b000, '0, '0, '0, 1, 2);
    run_script_cycle(3'b111, hit_word(20, 1, 70, 700), hit_word(150, 1, 80, 800), hit_word(260, 1, 90, 900));
    wait_hits_sent();
    wait_records();

    // A hit closing with its slot, a late hit the cycle after, closes of a busy slot
    /*verilator unroll_disable*/
    for (int strip = 0; strip < 60; strip++)
      queue_hit(strip, 1, 100 + strip, 3000 - 7 * strip);
    wait_hits_sent();
    @(negedge clk);
    late_before = model_late;
    refused_before = model_refused;
    run_script_cycle(3'b010, '0, hit_word(198, 1, 300, 2000), '0, 1, 1);
    run_script_cycle(3'b101, hit_word(100, 2, 250, 1500), '0, hit_word(266, 1, 400, 2500));
    run_script_cycle(3'b000, '0, '0, '0, 1, 1);
    run_script_cycle(3'b010, '0, hit_word(199, 1, 300, 2000), '0);
    run_script_cycle(3'b100, '0, '0, hit_word(300, 3, 222, 2222), 1, 1);
    run_script_cycle(3'b000, '0, '0, '0, 1, 2);
    wait_hits_sent();
    @(negedge clk);
    if (model_late != late_before + 2)
      report_error($sformatf("%0d late hits seen where 2 were meant", model_late - late_before));
    if (model_refused != refused_before + 2)
      report_error($sformatf("%0d refused closes seen where 2 were meant", model_refused - refused_before));
    wait_records();
    check_counters();

    // Two and three hits on one strip: the last one wins
    dropped_before = model_dropped;
    queue_hit(20, 0, 900, 1000);
    queue_hit(20, 0, 10, 3000);
    queue_hit(40, 0, 5, 100);
    queue_hit(40, 0, 700, 4000);
    queue_hit(60, 0, 800, 10);
    queue_hit(60, 0, 12, 20);
    queue_hit(60, 0, 333, 5000);
    queue_hit(200, 0, 17, 600);
    queue_hit(200, 0, 16, 700);
    present_close(0);
    wait_records();
    wait_slots_open(4'hf);
    if (model_dropped != dropped_before + 2)
      report_error("the repeated-strip window did not drop the two clusters it was built to drop");

    // Empty window
    present_close(0);
    wait_records();

    // Gap 2: sixteen strips three apart span 45 offsets
    write_register(ADDR_CLUSTER_CFG, 32'h0002_0010);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      queue_hit(100 + 3 * i, 1, 64, 2000 + 37 * i);
    /*verilator unroll_disable*/
    for (int i = 0; i < 17; i++)
      queue_hit(200 + 3 * i, 1, 30 + 50 * (i % 7), 6000 - 90 * i + ((i == 5) ? 700 : 0));
    present_close(1);
    wait_records();

    // Gap 1: sixteen strips two apart
    write_register(ADDR_CLUSTER_CFG, 32'h0001_0010);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      queue_hit(10 + 2 * i, 2, 1023 - 40 * i, 4000 + 55 * i + ((i == 9) ? -400 : 0));
    present_close(2);
    wait_records();

    // Gap 3 acts as 2
    write_register(ADDR_CLUSTER_CFG, 32'h0003_0010);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      queue_hit(150 + 3 * i, 3, 100 + 10 * i, 3000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      queue_hit(250 + 4 * i, 3, 100 + 10 * i, 3000);
    present_close(3);
    wait_records();

    // Seed test is strict: a charge equal to the threshold is not a seed
    write_register(ADDR_CLUSTER_CFG, 32'h0001_012C);
    dropped_before = model_dropped;
    queue_hit(30, 0, 300, 1000);
    queue_hit(31, 0, 200, 1100);
    queue_hit(60, 0, 301, 1000);
    queue_hit(61, 0, 200, 1100);
    present_close(0);
    wait_records();
    wait_slots_open(4'hf);
    if (model_dropped != dropped_before + 1)
      report_error("the seed window did not drop exactly the cluster at the threshold");

    // Residuals far above the saturation of the residual field: heavy strips on a line and three light outliers at
    // the end. The final residuals are exactly 4096 and 2048 times 16 height units, whose low bits are all 0.
    write_register(ADDR_CLUSTER_CFG, 32'h0001_0010);
    write_register(ADDR_FIT_CFG, 32'h03FF_1000);
    write_register(ADDR_CUT_CFG, 32'h0000_FFFF);
    // Each cluster comes twice in a row, so that both engines fit one.
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++)
      queue_hit(150 + i + 4 * (i / 16), 2, (i % 16 < 13) ? 1023 : 1, (i % 16 < 13) ? 2018 + 318 * (i % 16) : 0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++)
      queue_hit(280 + i + 4 * (i / 16), 2, (i % 16 < 13) ? 1023 : 1, (i % 16 < 13) ? 3004 + 73 * (i % 16) : 0);
    present_close(2);
    wait_records();
    write_register(ADDR_FIT_CFG, fit_cfg_of(RESET_SETTINGS));
    write_register(ADDR_CUT_CFG, cut_cfg_of(RESET_SETTINGS));

    // Every strip occupied, gap 0: 24 clusters of 16
    write_register(ADDR_CLUSTER_CFG, 32'h0000_0010);
    /*verilator unroll_disable*/
    for (int strip = 0; strip < STRIPS; strip++)
      queue_hit(strip, 1, 17 + (strip * 37) % 1000, (strip * 131) % 8192);
    present_close(1);
    wait_records();
    check_single_strip_pace();
    check_long_cluster_pace();
    write_register(ADDR_CLUSTER_CFG, 32'h0001_0010);
    check_counters();

    // Core reset: trig_busy all ones, hits and closes ignored and not counted
    /*verilator unroll_disable*/
    for (int strip = 0; strip < 30; strip++)
      queue_hit(strip + 200, 2, 300, 1000);
    wait_hits_sent();
    assert_resets(1, 0);
    repeat (2) @(negedge clk);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      run_script_cycle(3'b111, hit_word(i, i % 4, 300, 1000), hit_word(128 + i, i % 4, 300, 1000),
                       hit_word(256 + i, i % 4, 300, 1000), 1, i % 4);
    run_script_cycle(3'b000, '0, '0, '0);
    wait_hits_sent();
    #(2.0 * RESET_MINIMUM);
    release_resets(1, 0);
    wait_core_up();
    wait_resets_settled();
    check_reset_values("after a core reset with hits and closes");
    present_close(2);
    wait_records();
    check_counters();
  endtask

  // REGISTERS
  task automatic check_field_access(logic [11:0] address, logic [31:0] mask, string name);
    logic [31:0] value;
    write_register(address, '1);
    expect_register(address, mask, {name, " after writing ones"});
    write_register(address, '0);
    expect_register(address, '0, {name, " after writing zeros"});
    /*verilator unroll_disable*/
    for (int b = 0; b < 32; b++) begin
      write_register(address, 32'h1 << b);
      expect_register(address, (32'h1 << b) & mask, $sformatf("%s after writing bit %0d", name, b));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      write_register(address, value);
      expect_register(address, value & mask, {name, " after a random write"});
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] seen_busy;
    logic [11:0] unmapped [$];
    settings_t settings;

    expect_mode = EXPECT_MODEL;
    start_run();
    check_reset_values("after reset");
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h048, 12'h088, 12'h108,
                 12'h208, 12'h408, 12'h808, 12'hC20, 12'hFFC};
    foreach (unmapped[i])
      expect_register(unmapped[i], '0, $sformatf("unmapped %h after reset", unmapped[i]));

    // Read and write of every field
    check_field_access(ADDR_CLUSTER_CFG, CLUSTER_CFG_MASK, "CLUSTER_CFG");
    check_field_access(ADDR_FIT_CFG, FIT_CFG_MASK, "FIT_CFG");
    check_field_access(ADDR_CUT_CFG, CUT_CFG_MASK, "CUT_CFG");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, '0, "CONTROL");

    // Byte offsets are ignored
    write_register(ADDR_CLUSTER_CFG | 12'h3, 32'h0002_0155);
    expect_register(ADDR_CLUSTER_CFG | 12'h1, 32'h0002_0155, "CLUSTER_CFG through offset 1");
    write_register(ADDR_CUT_CFG | 12'h2, 32'h0000_1234);
    expect_register(ADDR_CUT_CFG | 12'h3, 32'h0000_1234, "CUT_CFG through offset 3");
    write_register(ADDR_FIT_CFG | 12'h1, 32'h0123_0456);
    expect_register(ADDR_FIT_CFG | 12'h2, 32'h0123_0456, "FIT_CFG through offset 2");

    // Unmapped addresses ignore writes and alias nothing
    foreach (unmapped[i])
      write_register(unmapped[i], '1);
    foreach (unmapped[i])
      expect_register(unmapped[i], '0, $sformatf("unmapped %h after a write", unmapped[i]));
    expect_register(ADDR_CLUSTER_CFG, 32'h0002_0155, "CLUSTER_CFG after writes to unmapped addresses");
    expect_register(ADDR_FIT_CFG, 32'h0123_0456, "FIT_CFG after writes to unmapped addresses");
    expect_register(ADDR_CUT_CFG, 32'h0000_1234, "CUT_CFG after writes to unmapped addresses");
    expect_register(ADDR_LATE_HITS, '0, "LATE_HITS after writes to unmapped addresses");

    // Read-only registers ignore writes
    write_register(ADDR_CLUSTER_CFG, cluster_cfg_of(RESET_SETTINGS));
    write_register(ADDR_FIT_CFG, fit_cfg_of(RESET_SETTINGS));
    write_register(ADDR_CUT_CFG, cut_cfg_of(RESET_SETTINGS));
    write_register(ADDR_ID, '1);
    write_register(ADDR_STATUS, '1);
    write_register(ADDR_LATE_HITS, '1);
    write_register(ADDR_REFUSED, '1);
    write_register(ADDR_RECORDS, '1);
    write_register(ADDR_FIT_STATUS, '1);
    write_register(ADDR_DROPPED, '1);
    check_reset_values("after writes to read-only registers");

    // Every counter counts
    make_late_hits(0, 3, 2);
    write_register(ADDR_CUT_CFG, 32'h0000_0000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      queue_hit(40 + i, 2, 200, 2000 + ((i % 2) ? 300 : -300) + 50 * i);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      queue_hit(140 + i, 2, 16, 2000);
    present_close(2);
    wait_records();
    write_register(ADDR_CUT_CFG, cut_cfg_of(RESET_SETTINGS));
    check_counters();
    if (model_late != 3 || model_refused != 2 || model_dropped != 1 || model_exhausted != 1)
      report_error($sformatf("counter scenario produced late %0d, refused %0d, dropped %0d, exhausted %0d instead of 3, 2, 1, 1",
                             model_late, model_refused, model_dropped, model_exhausted));

    // Engine busy flags while a large window is fitted
    /*verilator unroll_disable*/
    for (int strip = 0; strip < 160; strip++)
      queue_hit(strip + (strip / 8) * 3, 1, 300, 2000 + 20 * (strip % 8));
    present_close(1);
    seen_busy = '0;
    /*verilator unroll_disable*/
    repeat (30) begin
      read_register(ADDR_FIT_STATUS, data);
      seen_busy |= data;
      if (data[15:3] !== '0 || (data[2:0] >> fit_engines) !== '0)
        report_error($sformatf("FIT_STATUS reads %h: reserved or absent engine bits set", data));
    end
    if (seen_busy[2:0] == '0)
      report_error("no engine busy flag was seen while a 20-cluster window was fitted");
    wait_records();
    check_counters();

    // Each setting reaches the datapath
    settings = RESET_SETTINGS;
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      settings = random_settings();
      plan.add_settings(settings);
      /*verilator unroll_disable*/
      for (int w = 0; w < 3; w++)
        plan.add_window(w, settings, random_between(2, 6));
    end
    plan.add("K");
    run_commands();

    // Counter clear: a zero write leaves them, a one clears them, and they count again
    write_register(ADDR_CONTROL, 32'h0000_0000);
    check_counters();
    write_register(ADDR_CONTROL, 32'h0000_0001);
    expect_register(ADDR_CONTROL, '0, "CONTROL after a clear");
    check_counters();
    make_late_hits(3, 2, 1);
    check_counters();

    // 66,000 late hits carry the count into its upper half
    make_many_late_hits(22000);
    check_counters();
  endtask

  // TRAFFIC
  task automatic run_traffic();
    expect_mode = EXPECT_MODEL;
    start_run();
    read_engine_count();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    throttle_percent = 25;
    plan.add_settings(random_settings());
    plan.add_traffic(50, 6, model_settings);
    plan.add("K");
    run_commands();

    // Full rate: no gaps on the hit streams, records taken every cycle
    ready_mode = READY_HIGH;
    throttle_percent = 0;
    plan.add_settings(random_settings());
    plan.add_traffic(20, 0, model_settings);
    plan.add("K");
    run_commands();
  endtask

  // RESET OF ONE SIDE IN MID-TRAFFIC
  task automatic run_side_reset(bit core);
    realtime asserted;
    realtime released;
    realtime length;
    int target;
    logic [31:0] data;
    apb_status_t status;
    settings_t settings;
    string what;

    expect_mode = EXPECT_MODEL;
    start_run();
    read_engine_count();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    throttle_percent = 10;
    plan.add_settings(random_settings());
    run_commands();

    /*verilator unroll_disable*/
    for (int iteration = 0; iteration < 8; iteration++) begin
      // The reset falls somewhere in the middle of the batch, and every third time during a settings write
      plan.add_traffic(14, 5, model_settings);
      target = random_between(plan.items.size() / 5, plan.items.size() * 4 / 5);
      start_commands();
      if (iteration % 3 == 2) begin
        while (!apb_busy && executor_finished != executor_requests)
          @(negedge pclk);
        #(real'($urandom_range(150000)) / 1000.0);
      end
      else begin
        while (plan.items.size() > target && executor_finished != executor_requests)
          @(negedge clk);
        repeat (random_between(0, 100)) @(negedge clk);
      end

      length = (iteration < 2) ? RESET_MINIMUM : real'(random_between(100, 400));
      asserted = off_edges($realtime);
      wait_until(asserted);
      $display("%s reset %0d at %0.1f ns for %0.1f ns: %0d records expected, %0d hits queued, trig_busy %b, APB %s",
               core ? "core" : "APB", iteration, asserted, length, expected.size(),
               hits_queued(0) + hits_queued(1) + hits_queued(2), trig_busy, apb_busy ? "busy" : "idle");
      if (core)
        drive_core_reset(0);
      else
        drive_apb_reset(0);
      apb_hold = 1;

      // An access that starts once the APB side sees the core in reset is refused
      if (core && length >= 250.0) begin
        while (apb_busy)
          @(negedge pclk);
        wait_until(asserted + 3.0 * PCLK_PERIOD + 3.0 * clk_period);
        apb_transfer(0, ADDR_CLUSTER_CFG, '0, data, status, 1);
        $display("read starting %0.1f ns into the core reset: %s", apb_last_start - asserted, status_name(status));
        if (apb_last_start < asserted + length && status != APB_ERROR)
          report_error($sformatf("read starting %0.1f ns into a core reset ended %s, not SLVERR",
                                 apb_last_start - asserted, status_name(status)));
      end

      // A settings write reaches every window whose scan has not started, which the model cannot follow, so a
      // write after an APB reset waits until every closed window has been scanned.
      wait_until(asserted + length);
      closes_held = 1;
      if (!core && iteration % 2 == 0)
        wait_slots_open(4'hf);
      while (apb_busy)
        @(negedge pclk);
      released = off_edges($realtime);
      wait_until(released);
      if (core)
        drive_core_reset(1);
      else
        drive_apb_reset(1);

      what = $sformatf("%s reset %0d, %s in its first cycle after", core ? "core" : "APB", iteration,
                       (iteration % 2) ? "read" : "write");
      settings = random_settings();
      if (core)
        access_after_core_reset(iteration % 2 == 0, ADDR_CUT_CFG, cut_cfg_of(settings), released, what);
      else
        access_after_apb_reset(iteration % 2 == 0, ADDR_CUT_CFG, cut_cfg_of(settings), released, what);
      closes_held = 0;
      apb_hold = 0;

      wait_commands();
      check_counters();
    end

    // Accesses starting one cycle later each time after a reset, through the uncertainty window
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 8; delay++) begin
      #(real'($urandom_range(24999)) / 1000.0);
      reset_pulse(core ? RESET_CORE : RESET_APB, RESET_MINIMUM);
      released = core ? core_release_time : apb_release_time;
      repeat (delay) @(posedge pclk);
      settings = random_settings();
      what = $sformatf("access %0d pclk cycles after a %s reset", delay, core ? "core" : "APB");
      if (core)
        access_after_core_reset(delay % 2 == 0, ADDR_FIT_CFG, fit_cfg_of(settings), released, what);
      else
        access_after_apb_reset(delay % 2 == 0, ADDR_FIT_CFG, fit_cfg_of(settings), released, what);
      wait_core_up();
    end
    sweep_transfer(core ? RESET_CORE : RESET_APB);
    plan.add_traffic(6, 0, model_settings);
    plan.add("K");
    run_commands();
  endtask

  // After an APB reset alone an early access waits for the slave's synchronizer and then completes OKAY
  task automatic access_after_apb_reset(bit write, logic [11:0] address, logic [31:0] data, realtime released, string what);
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [31:0] previous_value;
    apb_status_t status;
    realtime started;
    previous_value = model_register_value(address);
    apb_transfer(write, address, data, rdata, status, 1);
    started = apb_last_start;
    if (status == APB_HUNG || status == APB_ABORTED)
      return;
    if (status != APB_OKAY)
      report_error($sformatf("%s: access starting %0.1f ns after presetn rose ended %s, not OKAY",
                             what, started - released, status_name(status)));
    wait_resets_settled();
    if (write) begin
      read_register_privileged(address, readback);
      if (readback !== ((status == APB_OKAY) ? model_register_value_of(address, data) : previous_value))
        report_error($sformatf("%s: write ended %s but the register reads %h (before it %h, written %h)",
                               what, status_name(status), readback, previous_value, data));
      model_register_written(address, readback);
    end
    else if (status == APB_OKAY && rdata !== previous_value)
      report_error($sformatf("%s: read ended OKAY with %h, expected %h", what, rdata, previous_value));
    $display("%s: started %0.1f ns after release, %s", what, started - released, status_name(status));
  endtask

  // MINIMUM RESETS FROM A RANDOM START, THEN BOTH IN EACH CYCLE OF A TRANSFER
  // Random bus pins, as from a master that has not been reset; it falls idle with its own reset
  task automatic random_apb_pins(int cycles);
    repeat (cycles) begin
      @(posedge pclk or negedge presetn);
      if (!presetn)
        break;
      apb_sel <= 1'($urandom_range(1));
      apb_enable <= 1'($urandom_range(1));
      apb_write <= 1'($urandom_range(1));
      apb_addr <= 12'($urandom);
      apb_wdata <= $urandom;
    end
    wait (!presetn);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic random_reads(int count);
    logic [31:0] data;
    apb_status_t status;
    logic [11:0] choices [$];
    choices = '{ADDR_ID, ADDR_STATUS, ADDR_LATE_HITS, ADDR_FIT_STATUS, ADDR_CLUSTER_CFG, ADDR_FIT_CFG};
    repeat (count)
      apb_transfer(0, choices[$urandom_range(choices.size() - 1)], '0, data, status, 1);
  endtask

  task automatic run_reset_both();
    reset_kind_t kinds [$];
    reset_kind_t kind;
    bit core;
    bit random_pins;

    expect_mode = EXPECT_MODEL;
    check_records = 0;
    drive_mode = DRIVE_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    close_percent = 4;
    drive_core_reset(1);
    drive_apb_reset(1);
    fork
      random_apb_pins(random_between(3, 12));
    join_none
    repeat (random_between(20, 80)) @(negedge clk);
    kinds = '{RESET_BOTH, RESET_CORE, RESET_APB, RESET_BOTH, RESET_STAGGERED, RESET_CORE, RESET_APB, RESET_BOTH, RESET_STAGGERED};

    foreach (kinds[i]) begin
      kind = kinds[i];
      core = kind != RESET_APB;
      random_pins = (kind == RESET_BOTH || kind == RESET_STAGGERED);

      // Random inputs up to and through the reset
      if (i > 0) begin
        drive_mode = DRIVE_RANDOM;
        ready_mode = READY_RANDOM;
        check_records = !random_pins;
        fork
          if (random_pins)
            random_apb_pins(random_between(8, 30));
          else
            random_reads(random_between(1, 6));
        join_none
        repeat (random_between(60, 400)) @(negedge clk);
      end
      #(real'(random_between(0, 25000)) / 1000.0);
      fork
        begin
          if (core) begin
            @(negedge rst_n);
            check_records = 1;
          end
        end
        reset_pulse(kind, RESET_MINIMUM);
      join
      drive_mode = DRIVE_QUEUE;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      wait (!apb_busy);
      wait_core_up();
      wait_resets_settled();

      $display("minimum %s reset %0d done", kind.name(), i);
      if (core)
        check_reset_values($sformatf("after minimum reset %0d (%s)", i, kind.name()));
      else
        check_counters();
      plan.add_settings(random_settings());
      plan.add_traffic(4, 0, model_settings);
      plan.add("K");
      run_commands();
    end
    sweep_transfer(RESET_BOTH);
  endtask

  // RESET IN EACH CYCLE OF A TRANSFER
  // A write of CLUSTER_CFG or a read of FIT_CFG, with a reset placed one clk cycle later each time, from just
  // before the setup cycle to past the end of the transfer, with a random phase inside the cycle.
  task automatic sweep_transfer(reset_kind_t base_kind);
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] old_cluster;
    logic [31:0] old_fit;
    logic [31:0] new_cluster;
    apb_status_t status;
    realtime start;
    realtime length;
    realtime transfer;
    realtime offset;
    realtime started;
    reset_kind_t kind;
    bit write;
    bit core;
    int iterations;

    wait_quiet();
    if (model_late == 0)
      make_late_hits(0, 3, 0);
    write_register(ADDR_CUT_CFG, 32'h0000_0F0F);
    @(posedge pclk);
    start = $realtime;
    read_register(ADDR_FIT_CFG, data);
    transfer = $realtime - start;

    iterations = 0;
    for (int operation = 0; operation < 2; operation++) begin
      write = operation == 0;
      /*verilator unroll_disable*/
      for (realtime base = -20.0; base <= transfer + 30.0; base += clk_period) begin
        offset = base + real'($urandom_range(999)) * clk_period / 1000.0;
        kind = (base_kind == RESET_BOTH && iterations % 3 == 0) ? RESET_STAGGERED : base_kind;
        core = kind != RESET_APB;
        length = (iterations % 4 == 3) ? real'(random_between(100, 200)) : RESET_MINIMUM;
        iterations++;

        // Values that differ from the reset values and from each other
        old_cluster = {14'd0, 2'($urandom_range(3)), 6'd0, 10'($urandom)};
        if (old_cluster == cluster_cfg_of(RESET_SETTINGS))
          old_cluster = 32'h0002_0011;
        old_fit = ($urandom & FIT_CFG_MASK) | 32'h0000_0001;
        new_cluster = old_cluster ^ 32'h0003_0155;
        write_register(ADDR_CLUSTER_CFG, old_cluster);
        write_register(ADDR_FIT_CFG, old_fit);
        if (core)
          write_register(ADDR_CUT_CFG, 32'h0000_0F0F);

        @(posedge pclk);
        start = $realtime;
        fork
          apb_transfer(write, write ? ADDR_CLUSTER_CFG : ADDR_FIT_CFG, new_cluster, data, status);
          begin
            wait_until(start + PCLK_PERIOD + offset);
            reset_pulse(kind, length);
          end
        join
        started = apb_last_start;
        wait_core_up();
        wait_resets_settled();
        read_register(ADDR_CLUSTER_CFG, readback);

        if (core) begin
          // With the core reset alone the access cannot be served after the reset. With both, the master may
          // start it only after the APB reset, so it can be served before or after the core reset.
          if (readback !== cluster_cfg_of(RESET_SETTINGS) && (kind == RESET_CORE || !write || readback !== new_cluster))
            report_error($sformatf("CLUSTER_CFG reads %h after a %s reset %0.1f ns into a %s that ended %s",
                                   readback, kind.name(), offset, write ? "write" : "read", status_name(status)));
          if (write && status != APB_OKAY && readback === new_cluster)
            report_error($sformatf("write around a %s reset %0.1f ns in ended %s but took effect",
                                   kind.name(), offset, status_name(status)));
          if (!write && status == APB_OKAY && data !== old_fit && (kind == RESET_CORE || data !== fit_cfg_of(RESET_SETTINGS)))
            report_error($sformatf("read around a %s reset %0.1f ns in ended OKAY with %h, expected %h",
                                   kind.name(), offset, data, old_fit));
          if (status == APB_ERROR && started > core_release_time + core_settle() + apb_settle())
            report_error($sformatf("access starting well after a %s reset ended SLVERR", kind.name()));
        end
        else begin
          if (write) begin
            if (readback !== old_cluster && readback !== new_cluster)
              report_error($sformatf("write cut by an APB reset %0.1f ns in left CLUSTER_CFG %h, neither %h nor %h",
                                     offset, readback, old_cluster, new_cluster));
            if (status == APB_OKAY && readback !== new_cluster)
              report_error($sformatf("write ended OKAY around an APB reset %0.1f ns in, but CLUSTER_CFG reads %h", offset, readback));
            if (status == APB_ERROR && readback !== old_cluster)
              report_error($sformatf("write ended SLVERR around an APB reset %0.1f ns in, but took effect", offset));
          end
          else begin
            if (readback !== old_cluster)
              report_error($sformatf("read cut by an APB reset changed CLUSTER_CFG to %h", readback));
            if (status == APB_OKAY && data !== old_fit)
              report_error($sformatf("read ended OKAY around an APB reset %0.1f ns in with %h, expected %h", offset, data, old_fit));
          end
          if (status == APB_ERROR)
            report_error($sformatf("access ended SLVERR around an APB reset %0.1f ns in, with the core running", offset));
        end
        model_register_written(ADDR_CLUSTER_CFG, readback);
        expect_registers('{ADDR_FIT_CFG, ADDR_CUT_CFG, ADDR_LATE_HITS},
                         '{fit_cfg_of(model_settings), cut_cfg_of(model_settings), 32'(model_late)},
                         $sformatf("after a %s reset %0.1f ns into a transfer", kind.name(), offset));
      end
    end
    $display("%0d %s resets placed across a transfer of %0.1f ns", iterations, base_kind.name(), transfer);
    check_counters();
    read_engine_count();
  endtask

  // MAIN
  initial begin : main
    realtime watchdog_ns;
    int seed;

    #0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // The random and settings runs also play the two small cases that need no run of their own
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test_name == "random") ? "random,replace" : (test_name == "settings") ? "settings,fit" : test_name;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    model_judges_cases = $test$plusargs("expect=model");
    $display("run %s, clk period %0.3f ns", test_name, clk_period);

    watchdog_ns = 1.5e6;
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog: run %s did not end in %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload(case_name);
      "random", "gaps", "settings": run_cases(case_name);
      "drain": run_drain(case_name);
      "slots": run_slots();
      "registers": run_registers();
      "traffic": run_traffic();
      "reset_core": run_side_reset(1);
      "reset_apb": run_side_reset(0);
      "reset_both": run_reset_both();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    repeat (50) @(negedge clk);
    finish_run();
  end
endmodule
