// ---------------------------------------------------------------------------
// op_cache_tb.sv  Self-checking top-level testbench of op_cache
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module op_cache_tb;
  import op_cache_model::*;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------
  localparam logic [11:0] REG_CONTROL      = 12'h000;
  localparam logic [11:0] REG_COMMAND      = 12'h004;
  localparam logic [11:0] REG_INJECT       = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h010;
  localparam logic [11:0] REG_FETCH_ERRORS = 12'h020;
  localparam logic [11:0] REG_STORE_ERRORS = 12'h024;
  localparam logic [11:0] REG_QUEUE_ERRORS = 12'h028;
  localparam logic [11:0] REG_TAG_ERRORS   = 12'h02C;
  localparam logic [11:0] REG_REFETCHES    = 12'h030;
  localparam logic [11:0] REG_FLAGGED_OPS  = 12'h034;

  localparam int RENAME_CREDITS    = 16;
  localparam int SWEEP_CYCLES      = 64;
  localparam int HIT_LATENCY       = 6;
  localparam int BIST_LIMIT_CYCLES = 20000;
  localparam int TAG_RESERVED_BIT  = 55;

  localparam int CREDIT_IMMEDIATE = 0;
  localparam int CREDIT_RANDOM    = 1;
  localparam int CREDIT_HOLD      = 2;
  localparam int CREDIT_DELAYED   = 3;
  localparam int CREDIT_SHORT     = 4;

  // -------------------------------------------------------------------------
  // Design ports
  // -------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [47:0]  fetch_pc;
  logic [255:0] fetch_data;
  logic [7:0]   fetch_parity;
  logic         redirect_valid;
  logic         redirect_fence;
  logic         redirect_translated;
  logic [47:0]  redirect_pc;
  logic         refetch_valid;
  logic [47:0]  refetch_pc;
  logic [3:0]   op_valid;
  logic [3:0]   op_flag;
  logic [255:0] op_data;
  logic [2:0]   op_credit;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  op_cache dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_pc            (fetch_pc),
    .fetch_data          (fetch_data),
    .fetch_parity        (fetch_parity),
    .redirect_valid      (redirect_valid),
    .redirect_fence      (redirect_fence),
    .redirect_translated (redirect_translated),
    .redirect_pc         (redirect_pc),
    .refetch_valid       (refetch_valid),
    .refetch_pc          (refetch_pc),
    .op_valid            (op_valid),
    .op_flag             (op_flag),
    .op_data             (op_data),
    .op_credit           (op_credit),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  real    period_ns;
  real    hclk_period_ns;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1765;
    hclk_period_ns = 2.5;
    clk   = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Fabric clock starts out of phase with the core clock
  initial begin
    hclk = 1'b0;
    #0.31;
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1'b1;
      #(hclk_period_ns / 2.0) hclk = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------
  string           test_name;
  int unsigned     seed;
  bench_random     rng;
  bench_random     traffic_rng;
  program_image    image;
  op_stream_model  model;
  int              error_count                 = 0;
  bit              finished                    = 0;
  bit              trace                       = 0;
  bit              tests_start                 = 0;
  bit              tests_done                  = 0;

  // fetch unit
  bit              fetch_on                    = 0;
  bit              fetch_pause                 = 0;
  bit              fetch_step                  = 0;
  bit              fetch_first                 = 1;
  bit              fetch_mode                  = 0;
  logic [47:0]     fetch_next_pc               = '0;
  logic [47:0]     fetch_next_entry_pc         = '0;
  logic [47:0]     fetch_limit                 = '0;
  int              fetch_gap_percent           = 0;
  logic [7:0]      corrupt_once [longint unsigned];
  logic [7:0]      corrupt_always [longint unsigned];
  bit              fetch_inject_pending        = 0;
  int              fetch_inject_chunk          = 0;
  bit              seen_window [longint unsigned];
  bit              cache_disabled              = 0;

  // branch unit
  bit              request_redirect            = 0;
  logic [47:0]     request_target              = '0;
  bit              request_fence               = 0;
  bit              request_translated          = 0;
  logic [47:0]     request_limit               = '0;
  bit              redirect_on_refetch         = 0;
  bit              corrupt_on_refetch          = 0;
  logic [47:0]     collide_target              = '0;
  logic [47:0]     collide_limit               = '0;
  logic [47:0]     pending_write_pc [$];
  logic [15:0]     pending_write_value [$];
  bit              pending_write_mode [$];
  longint          planned_redirect_cycle [$];
  logic [47:0]     planned_redirect_target [$];
  logic [47:0]     planned_redirect_limit [$];
  bit              planned_redirect_fence [$];

  // rename
  int              credit_mode                 = CREDIT_IMMEDIATE;
  int              credit_percent              = 50;
  int              credit_delay                = 2;
  int              credit_pipe [8]             = '{default: 0};
  int              credits_owed                = 0;
  longint          ops_received                = 0;
  longint          credits_returned            = 0;
  longint          credits_returned_before     = 0;

  // history
  bit              reset_seen                  = 0;
  bit              in_reset                    = 0;
  bit              reset_pulse                 = 0;
  int              slot_count                  = 4;
  longint          reset_release_cycle         = -1000;
  longint          redirect_cycle              = -1000;
  bit              sweep_checked               = 0;
  longint          sweep_busy_until            = 0;
  bit              operation_active            = 0;
  longint          refetch_cycle               = -1000;
  longint          last_activity_cycle         = 0;
  longint          windows_accepted            = 0;
  longint          ops_delivered               = 0;
  longint          refetch_count               = 0;
  longint          flag_count                  = 0;
  longint          scratch_windows             = 0;
  int              reset_low_cycles            = 0;
  bit              redirect_pc_random          = 0;
  longint          last_bad_accept_cycle       = -1000;
  longint          redirects_with_ops          = 0;
  bit              credit_exact                = 0;
  longint          rst_n_rise_cycle            = -1000;
  longint unsigned bad_windows [$];
  longint          fetch_errors_certain        = 0;
  longint          fetch_errors_uncertain      = 0;
  longint          tag_errors                  = 0;
  bit              watch_ready_fall            = 0;
  longint          ready_fall_cycle            = -1;
  longint          ready_low_origin            = 0;
  longint          ready_low_first             = 0;
  longint          ready_low_last              = -1;

  // fetch_ready at the end of a sweep
  bit              sweep_exact                 = 0;
  longint          sweep_last                  = -1000;
  longint          sweep_fence                 = -1000;
  bit              sweep_stretched             = 0;
  bit              sweep_window                = 0;
  bit              ready_expected [longint];

  // measurement
  bit              measure_on                  = 0;
  logic [47:0]     measure_low                 = '0;
  logic [47:0]     measure_high                = '0;
  longint          measure_first_cycle         = 0;
  longint          measure_last_cycle          = 0;
  longint          measure_ops                 = 0;
  longint          accept_cycle_of [longint unsigned];
  longint          latency_of [longint unsigned];

  // AHB manager
  bit              ahb_data_phase              = 0;
  bit              ahb_busy                    = 0;
  bit              ahb_write_flag;
  logic [11:0]     ahb_address;
  logic [31:0]     ahb_write_data;
  logic [31:0]     ahb_read_data;
  bit              ahb_error;
  int              ahb_waits                   = 0;
  real             rst_n_rise_time             = 0.0;
  assign hready = ahb_data_phase ? hreadyout : 1'b1;

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR cycle %0d t=%0t: %s", cycle, $time, message);
  endfunction

  function automatic string hex48(logic [47:0] value);
    return $sformatf("%012h", value);
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("BENCH SUMMARY test=%s cycles=%0d windows=%0d ops=%0d refetches=%0d flagged=%0d errors=%0d",
             test_name, cycle, windows_accepted, ops_delivered, refetch_count, flag_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Core-cycle engine
  //
  // Runs at the falling edge of clk: it judges the outputs of the cycle, then
  // drives the inputs that the design samples at the next rising edge.
  // -------------------------------------------------------------------------
  function automatic bit fetch_idle();
    if (!fetch_on || fetch_pause)
      return 1'b1;
    if (fetch_limit != '0 && {fetch_next_pc[47:5], 5'b0} >= fetch_limit)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint unsigned seen_key(bit mode, logic [47:0] entry_pc);
    return {15'h0, mode, entry_pc[47:1], 1'b0};
  endfunction

  function automatic void start_fetch(logic [47:0] pc, bit mode, logic [47:0] limit);
    fetch_on      = 1;
    fetch_first   = 1;
    fetch_next_pc = pc;
    fetch_mode    = mode;
    fetch_limit   = limit;
  endfunction

  // A window with a failing chunk counts as detected once the head reaches it
  function automatic void settle_bad_windows();
    logic [47:0] head_base;

    head_base = window_base(model.head_pc);
    while (bad_windows.size() > 0 && bad_windows[0] <= program_image::key(model.mode, head_base)) begin
      void'(bad_windows.pop_front());
      fetch_errors_certain++;
    end
  endfunction

  function automatic void clear_stream_records();
    accept_cycle_of.delete();
    fetch_errors_uncertain += bad_windows.size();
    bad_windows.delete();
  endfunction

  function automatic void check_op(int slot);
    logic [63:0] actual;
    logic [63:0] expected;
    bit          flag;
    int          mark;
    longint unsigned key;

    actual = op_data[64*slot +: 64];
    flag   = op_flag[slot];
    ops_received++;
    ops_delivered++;
    flag_count += flag;
    last_activity_cycle = cycle;

    if (!model.active) begin
      fail($sformatf("op in slot %0d with no stream to deliver (data %016h)", slot, actual));
      return;
    end
    if (!model.window_present(model.head_pc))
      fail($sformatf("op for pc %s delivered before its window was accepted", hex48(model.head_pc)));

    mark     = model.head_mark();
    expected = model.head_op();
    if (model.retry_first) begin
      if (mark == MARK_MUST && !flag)
        fail($sformatf("op at refetched pc %s marked again but delivered without op_flag", hex48(model.head_pc)));
      if (mark == MARK_NONE && flag)
        fail($sformatf("op_flag on unmarked op at pc %s", hex48(model.head_pc)));
      if (flag)
        model.consume_mark();
      model.retry_first = 0;
    end else begin
      if (flag)
        fail($sformatf("op_flag at pc %s without a refetch before it", hex48(model.head_pc)));
      if (mark == MARK_MUST)
        fail($sformatf("marked op at pc %s delivered instead of a refetch", hex48(model.head_pc)));
    end
    if (trace)
      $display("TRACE %0d op pc %s slot %0d flag %0d mark %0d data %016h", cycle, hex48(model.head_pc), slot, flag,
               mark, actual);
    if (actual !== expected)
      fail($sformatf("op mismatch at pc %s slot %0d: expected %016h actual %016h", hex48(model.head_pc), slot,
                     expected, actual));

    settle_bad_windows();
    key = program_image::key(model.mode, model.head_pc);
    if (accept_cycle_of.exists(key)) begin
      latency_of[key] = cycle - accept_cycle_of[key];
      accept_cycle_of.delete(key);
    end
    if (measure_on && model.head_pc >= measure_low && model.head_pc < measure_high) begin
      if (measure_ops == 0)
        measure_first_cycle = cycle;
      measure_last_cycle = cycle;
      measure_ops++;
    end
    model.advance();
  endfunction

  function automatic void check_refetch();
    int mark;

    if (trace)
      $display("TRACE %0d refetch pc %s", cycle, hex48(refetch_pc));
    refetch_count++;
    refetch_cycle       = cycle;
    last_activity_cycle = cycle;
    if (fetch_ready === 1'b1)
      fail("fetch_ready high in the cycle of refetch_valid");
    if (!model.active) begin
      fail($sformatf("refetch_valid with pc %s and no stream", hex48(refetch_pc)));
      return;
    end
    if (refetch_pc !== model.head_pc)
      fail($sformatf("refetch_pc %s, expected the head pc %s", hex48(refetch_pc), hex48(model.head_pc)));
    settle_bad_windows();
    mark = model.head_mark();
    if (mark == MARK_NONE)
      fail($sformatf("refetch at pc %s without a marked op", hex48(model.head_pc)));
    if (model.retry_first)
      fail($sformatf("second refetch at pc %s instead of op_flag", hex48(model.head_pc)));
    model.consume_mark();
  endfunction

  function automatic void check_outputs_known();
    if ($isunknown({fetch_ready, refetch_valid, op_valid}))
      fail("unknown value on fetch_ready, refetch_valid or op_valid");
    if (op_valid != 4'h0 && $isunknown(op_flag & op_valid))
      fail("unknown op_flag on a valid slot");
  endfunction

  // fetch_ready after a sweep
  // It is low up to the sweep's last cycle L and rises in L+2, or in L+1 when a window waits in the
  // fetch buffer in L-1 or a redirect without a fence in L-1 flushes it in L. A fenced redirect in L
  // without either holds the new sweep's first set for two cycles, so that sweep ends in L+66, unless
  // a redirect in L+1 keeps the lookup clock running.
  function automatic void expect_ready_low(longint first, longint last);
    for (longint c = first; c <= last; c++)
      ready_expected[c] = 1'b0;
  endfunction

  function automatic void forget_ready_after(longint last);
    longint stale [$];

    foreach (ready_expected[c])
      if (c > last)
        stale.push_back(c);
    foreach (stale[i])
      ready_expected.delete(stale[i]);
  endfunction

  // A command or BIST holds fetch_ready low for longer, so only the low cycles stay exact
  function automatic void forget_ready_high();
    longint stale [$];

    foreach (ready_expected[c])
      if (ready_expected[c])
        stale.push_back(c);
    foreach (stale[i])
      ready_expected.delete(stale[i]);
  endfunction

  function automatic void track_sweep_redirect(bit fence);
    bit exact;
    bit stretch;

    sweep_window = 0;
    if (sweep_stretched && cycle == sweep_fence + 1) begin
      sweep_stretched = 0;
      sweep_last      = sweep_last - 1;
      forget_ready_after(sweep_last);
    end
    if (!fence)
      return;

    // A sweep of unknown timing may still run before sweep_busy_until
    exact   = !operation_active && (sweep_exact || cycle > sweep_busy_until);
    stretch = exact && sweep_exact && cycle == sweep_last && ready_expected.exists(cycle + 1)
              && !ready_expected[cycle + 1];
    forget_ready_after(cycle + 1);
    sweep_exact     = exact;
    sweep_fence     = cycle;
    sweep_stretched = stretch;
    sweep_last      = cycle + 1 + SWEEP_CYCLES + longint'(stretch);
    expect_ready_low(cycle + 2, sweep_last);
  endfunction

  function automatic void plan_redirect(longint at, logic [47:0] target, logic [47:0] limit, bit fence);
    planned_redirect_cycle.push_back(at);
    planned_redirect_target.push_back(target);
    planned_redirect_limit.push_back(limit);
    planned_redirect_fence.push_back(fence);
  endfunction

  function automatic void drive_idle_inputs();
    fetch_valid         = 1'b0;
    redirect_valid      = 1'b0;
    redirect_fence      = 1'b0;
    redirect_translated = 1'b0;
    op_credit           = 3'd0;
  endfunction

  function automatic void apply_pending_writes();
    while (pending_write_pc.size() > 0) begin
      image.write_half(pending_write_mode.pop_front(), pending_write_pc.pop_front(), pending_write_value.pop_front());
    end
  endfunction

  function automatic void drive_credits(int received);
    int give;
    int most;
    int recent;

    credits_returned_before = credits_returned;
    credits_owed += received;
    most = (credits_owed > 4) ? 4 : credits_owed;
    for (int i = 7; i > 0; i--)
      credit_pipe[i] = credit_pipe[i - 1];
    credit_pipe[0] = received;
    case (credit_mode)
      CREDIT_IMMEDIATE: give = most;
      CREDIT_DELAYED: begin
        recent = 0;
        for (int i = 0; i < credit_delay; i++)
          recent += credit_pipe[i];
        give = (credits_owed - recent > 4) ? 4 : credits_owed - recent;
        if (give < 0)
          give = 0;
      end
      CREDIT_RANDOM:    give = traffic_rng.chance(credit_percent) ? int'(traffic_rng.below(most + 1)) : 0;
      CREDIT_SHORT:     give = (most < 2) ? most : 2 + int'(traffic_rng.below(most - 1 < 2 ? most - 1 : 2));
      default:          give = 0;
    endcase
    if (trace && (give != 0 || received != 0))
      $display("TRACE %0d credit mode %0d received %0d returned %0d owed %0d", cycle, credit_mode, received, give,
               credits_owed - give);
    op_credit         = 3'(give);
    credits_owed     -= give;
    credits_returned += give;
  endfunction

  function automatic void accept_window(logic [255:0] data, logic [7:0] port_bad);
    logic [47:0]     base;
    logic [47:0]     entry_pc;
    logic [7:0]      bad;
    longint unsigned window;
    longint unsigned key;
    bit              cold;

    base     = {fetch_next_pc[47:5], 5'b0};
    entry_pc = fetch_first ? fetch_next_pc : fetch_next_entry_pc;
    window   = program_image::key(fetch_mode, base);
    bad      = port_bad;
    if (fetch_inject_pending) begin
      bad[fetch_inject_chunk] = ~bad[fetch_inject_chunk];
      fetch_inject_pending    = 0;
    end
    key  = seen_key(fetch_mode, entry_pc);
    cold = cache_disabled || !seen_window.exists(key);
    seen_window[key] = 1;
    if (bad != 8'h0) begin
      last_bad_accept_cycle = cycle;
      bad_windows.push_back(window);
    end
    if (corrupt_once.exists(window))
      corrupt_once.delete(window);

    if (sweep_checked && cycle >= redirect_cycle + 2 && cycle <= redirect_cycle + 1 + SWEEP_CYCLES)
      fail($sformatf("window accepted %0d cycles after a fenced redirect, during its sweep", cycle - redirect_cycle));
    if (sweep_exact && cycle <= sweep_last)
      sweep_window = 1;

    // Test mode bypasses the synchronizer, so the sweep after rst_n is not timed exactly there
    if (test_mode && cycle - reset_release_cycle < SWEEP_CYCLES)
      fail($sformatf("window accepted %0d cycles after rst_n rose in test mode, before the sweep",
                     cycle - reset_release_cycle));
    if (trace)
      $display("TRACE %0d accept pc %s first %0d mode %0d bad %02h cold %0d", cycle, hex48(fetch_next_pc), fetch_first,
               fetch_mode, bad, cold);
    model.window_accepted(fetch_next_pc, fetch_first, fetch_mode, data, bad, cold);
    accept_cycle_of[program_image::key(fetch_mode, entry_pc)] = cycle;
    fetch_next_entry_pc = model.walk_to(entry_pc, base + 48'd32);
    fetch_next_pc       = base + 48'd32;
    fetch_first         = 0;
    windows_accepted++;
    last_activity_cycle = cycle;
    if (fetch_step)
      fetch_pause = 1;
  endfunction

  function automatic void drive_fetch(bit allow_accept);
    logic [47:0]     base;
    logic [255:0]    data;
    logic [7:0]      port_bad;
    longint unsigned window;

    if (fetch_idle() || (fetch_gap_percent > 0 && traffic_rng.chance(fetch_gap_percent))) begin
      fetch_valid  = 1'b0;
      fetch_pc     = 48'({traffic_rng.word(), traffic_rng.word()});
      fetch_data   = {8{traffic_rng.word()}};
      fetch_parity = 8'(traffic_rng.word());
      return;
    end
    base     = {fetch_next_pc[47:5], 5'b0};
    window   = program_image::key(fetch_mode, base);
    data     = image.read_window(fetch_mode, base);
    port_bad = 8'h0;
    if (corrupt_once.exists(window))
      port_bad |= corrupt_once[window];
    if (corrupt_always.exists(window))
      port_bad |= corrupt_always[window];
    fetch_valid  = 1'b1;
    fetch_pc     = fetch_first ? fetch_next_pc : base;
    fetch_data   = data;
    fetch_parity = chunk_parity(data) ^ port_bad;
    if (allow_accept && fetch_ready === 1'b1)
      accept_window(data, port_bad);
  endfunction

  task automatic engine_cycle();
    int  received;
    bit  do_redirect;
    bit  refetch_now;
    bit  window_waiting;

    if (finished)
      return;

    // core reset, including a pulse shorter than half a cycle
    if (rst_n !== 1'b1 || reset_pulse) begin
      reset_pulse = 0;
      reset_low_cycles++;

      // rst_n low from time 0 has no falling edge, so the first reset is judged one cycle later
      if (reset_low_cycles >= (reset_release_cycle >= 0 ? 2 : 3)) begin
        if (fetch_ready !== 1'b0)
          fail("fetch_ready not low while rst_n is held");
        if (op_valid !== 4'h0 || refetch_valid !== 1'b0)
          fail("op_valid or refetch_valid set while rst_n is held");
      end
      if (trace && !in_reset)
        $display("TRACE %0d rst_n asserted", cycle);
      in_reset   = 1;
      reset_seen = 1;
      ready_expected.delete();
      sweep_exact = 0;
      model.end_stream();
      model.lines_invalidated();
      clear_stream_records();
      seen_window.delete();
      credits_owed              = 0;
      credit_pipe               = '{default: 0};
      ops_received              = 0;
      credits_returned          = 0;
      credits_returned_before   = 0;
      refetch_count             = 0;
      flag_count                = 0;
      fetch_errors_certain      = 0;
      fetch_errors_uncertain    = 0;
      tag_errors                = 0;
      fetch_first               = 1;
      fetch_mode                = 0;
      fetch_inject_pending      = 0;
      drive_idle_inputs();
      return;
    end
    if (in_reset) begin
      if (trace)
        $display("TRACE %0d rst_n released", cycle);
      in_reset            = 0;
      reset_release_cycle = cycle;
      sweep_busy_until    = cycle + 4 + SWEEP_CYCLES;
      sweep_checked       = 0;

      // The core domain leaves reset at the second edge after rst_n rises and sweeps from there
      sweep_exact     = !test_mode;
      sweep_last      = rst_n_rise_cycle + 1 + SWEEP_CYCLES;
      sweep_fence     = -1000;
      sweep_stretched = 0;
      sweep_window    = 0;
      if (!test_mode)
        expect_ready_low(cycle, sweep_last);
    end
    reset_low_cycles = 0;
    if (!reset_seen)
      return;

    // outputs of this cycle
    check_outputs_known();
    if (ready_expected.exists(cycle)) begin
      if (fetch_ready !== ready_expected[cycle] && sweep_fence > rst_n_rise_cycle)
        fail($sformatf("fetch_ready %b %0d cycles after the fenced redirect, expected %b", fetch_ready,
                       cycle - sweep_fence, ready_expected[cycle]));
      else if (fetch_ready !== ready_expected[cycle])
        fail($sformatf("fetch_ready %b %0d cycles after rst_n rose, expected %b", fetch_ready,
                       cycle - rst_n_rise_cycle, ready_expected[cycle]));
      ready_expected.delete(cycle);
    end
    if (operation_active && sweep_exact) begin
      sweep_exact = 0;
      forget_ready_high();
    end
    if (!(op_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}))
      fail($sformatf("op_valid %04b not contiguous from slot 0", op_valid));
    if (cycle == redirect_cycle + 1 && (op_valid != 4'h0 || refetch_valid))
      fail($sformatf("op_valid %04b refetch_valid %0d in the cycle after a redirect", op_valid, refetch_valid));
    if (cycle >= ready_low_first && cycle <= ready_low_last && fetch_ready !== 1'b0)
      fail($sformatf("fetch_ready high %0d cycles after the fenced redirect, before the command's own sweep",
                     cycle - ready_low_origin));
    if (watch_ready_fall && fetch_ready === 1'b0) begin
      ready_fall_cycle = cycle;
      watch_ready_fall = 0;
    end

    // The slot count is a variable so that the checker is compiled once, not once per slot
    received = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (op_valid[slot]) begin
        check_op(slot);
        received++;
      end
    end
    if (ops_received > RENAME_CREDITS + credits_returned_before)
      fail($sformatf("%0d ops sent against %0d credits returned two cycles before", ops_received,
                     RENAME_CREDITS + credits_returned_before));

    // With ops waiting, every credit is used as soon as the head registers may load it
    if (credit_exact) begin
      longint usable;

      usable = RENAME_CREDITS + credits_returned_before - (ops_received - received);
      if (received != (usable > 4 ? 4 : usable))
        fail($sformatf("%0d ops sent with %0d credits usable and ops waiting", received, usable));
    end
    if (refetch_cycle == cycle - 1 && op_valid != 4'h0)
      fail($sformatf("op_valid %04b in the cycle after refetch_valid", op_valid));

    // Redirects planned for exact cycles
    if (planned_redirect_cycle.size() > 0 && cycle >= planned_redirect_cycle[0]) begin
      if (cycle > planned_redirect_cycle[0] || request_redirect)
        fail($sformatf("redirect planned for cycle %0d not driven in it", planned_redirect_cycle[0]));
      void'(planned_redirect_cycle.pop_front());
      request_target     = planned_redirect_target.pop_front();
      request_limit      = planned_redirect_limit.pop_front();
      request_fence      = planned_redirect_fence.pop_front();
      request_translated = 0;
      request_redirect   = 1;
    end

    // branch unit decision
    window_waiting = sweep_window;
    refetch_now    = (refetch_valid === 1'b1);
    do_redirect = request_redirect || (refetch_now && redirect_on_refetch);
    if (refetch_now)
      check_refetch();

    // inputs of this cycle
    if (do_redirect) begin
      if (!request_redirect) begin
        request_target     = collide_target;
        request_translated = 0;
        request_fence      = 0;
        request_limit      = collide_limit;
      end
      if (trace)
        $display("TRACE %0d redirect pc %s fence %0d translated %0d limit %s", cycle, hex48(request_target),
                 request_fence, request_translated, hex48(request_limit));
      redirect_valid      = 1'b1;
      redirect_fence      = request_fence;
      redirect_translated = request_translated;
      redirect_pc         = redirect_pc_random ? 48'({traffic_rng.word(), traffic_rng.word()}) : request_target;
      redirect_cycle      = cycle;
      redirects_with_ops += (op_valid != 4'h0);
      if (test_mode || cycle - rst_n_rise_cycle > 1)
        track_sweep_redirect(request_fence);
      sweep_checked       = request_fence && !operation_active && cycle > sweep_busy_until;
      if (request_fence)
        sweep_busy_until = cycle + 2 + SWEEP_CYCLES;
      last_activity_cycle = cycle;
      if (!request_redirect)
        redirect_on_refetch = 0;
      request_redirect    = 0;
      model.end_stream();
      clear_stream_records();
      apply_pending_writes();
      if (request_fence) begin
        seen_window.delete();
        model.lines_invalidated();
      end
    end else begin
      redirect_valid      = 1'b0;
      redirect_fence      = traffic_rng.chance(50);
      redirect_translated = traffic_rng.chance(50);
      redirect_pc         = 48'({traffic_rng.word(), traffic_rng.word()});
      if (refetch_now) begin
        model.refetch_raised();
        clear_stream_records();
        start_fetch(refetch_pc, fetch_mode, fetch_limit);
        if (corrupt_on_refetch)
          corrupt_once[program_image::key(fetch_mode, window_base(refetch_pc))] = 8'h01;
        corrupt_on_refetch = 0;
      end
    end

    // fetch_ready after the sweep's last cycle
    if (sweep_exact && cycle == sweep_last - 1) begin
      ready_expected[cycle + 2] = window_waiting || (do_redirect && !redirect_fence);
      ready_expected[cycle + 3] = 1;
    end

    // A window presented in the cycle of a redirect is dropped, so it is not recorded
    drive_fetch(!do_redirect);
    if (do_redirect)
      start_fetch(request_target, request_translated, request_limit);
    drive_credits(received);

    // hang watchdog
    if (!fetch_idle() && cycle - last_activity_cycle > 3000) begin
      fail("no window accepted for 3000 cycles while the fetch unit presents one");
      last_activity_cycle = cycle;
    end
  endtask

  always @(negedge clk)
    engine_cycle();

  always @(negedge rst_n)
    reset_pulse = 1;

  always @(posedge rst_n) begin
    rst_n_rise_cycle = cycle;
    rst_n_rise_time  = $realtime;
  end

  // No transfer is offered at the first clk edge after rst_n falls
  real last_edge_time     = 0.0;
  real previous_edge_time = 0.0;

  always @(posedge clk) begin
    previous_edge_time = last_edge_time;
    last_edge_time     = $realtime;
  end

  always @(negedge rst_n) begin
    real edge_time;

    if (reset_release_cycle >= 0) begin
      edge_time = last_edge_time + (last_edge_time - previous_edge_time);
      #(edge_time - $realtime - 0.002);
      if (fetch_ready !== 1'b0 || op_valid !== 4'h0 || op_flag[0] !== 1'b0 || refetch_valid !== 1'b0)
        fail($sformatf("fetch_ready %b, op_valid %04b, op_flag[0] %b, refetch_valid %b at the first clk edge after rst_n fell",
                       fetch_ready, op_valid, op_flag[0], refetch_valid));
    end
  end

  // -------------------------------------------------------------------------
  // AHB-Lite manager
  // -------------------------------------------------------------------------
  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'h0;
    hwrite = 1'b0;
    hsize  = 3'b010;
  endtask

  // Waits for the end of a data phase; returns hresp
  task automatic ahb_wait_data(output bit error);
    int waits;

    waits = 0;
    error = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1)
        error = 1;
      @(negedge hclk);
      waits++;
      if (waits == 11)
        fail("AHB transfer with more than 10 wait states");
      if (waits > 400) begin
        fail("AHB data phase held for 400 cycles");
        finish_bench();
      end
    end
    if (error && hresp !== 1'b1)
      fail("AHB ERROR response did not last two cycles");
    if (!error && hresp === 1'b1)
      fail("AHB ERROR response without its first cycle");
    error     = (hresp === 1'b1);
    ahb_waits = waits;
  endtask

  function automatic bit core_register(logic [11:0] address);
    return address[11:2] inside {10'h001, 10'h003, 10'h004, [10'h008:10'h00D]};
  endfunction

  // Away from a core reset, a core-register read takes 4 to 6 wait states and a write 5 or 6
  function automatic void check_wait_states(bit write, logic [11:0] address, bit error);
    if (error || !core_register(address) || rst_n !== 1'b1 || $realtime - rst_n_rise_time < 20.0 * hclk_period_ns)
      return;
    if (ahb_waits > 6 || ahb_waits < (write ? 5 : 4))
      fail($sformatf("AHB %s %03h took %0d wait states", write ? "write" : "read", address, ahb_waits));
  endfunction

  // One transfer at a time, run by the manager process below
  task automatic ahb_transfer();
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = ahb_address;
    hwrite = ahb_write_flag;
    hsize  = 3'(traffic_rng.below(3));
    @(negedge hclk);
    ahb_idle();
    hwdata         = ahb_write_data;
    ahb_data_phase = 1;
    ahb_wait_data(ahb_error);
    check_wait_states(ahb_write_flag, ahb_address, ahb_error);
    ahb_read_data  = hrdata;
    @(negedge hclk);
    ahb_data_phase = 0;
    hwdata         = traffic_rng.word();
  endtask

  initial begin : ahb_manager
    forever begin
      wait (ahb_busy);
      ahb_transfer();
      ahb_busy = 0;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    ahb_write_flag = write;
    ahb_address    = address;
    ahb_write_data = write_data;
    ahb_busy       = 1;
    wait (!ahb_busy);
    read_data = ahb_read_data;
    error     = ahb_error;
  endtask

  task automatic do_ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit          error;

    ahb_access(1'b1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("AHB write %03h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic do_ahb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;

    ahb_access(1'b0, address, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("AHB read %03h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic do_ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;

    do_ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // Write then read in the next address phase, overlapping the write's data phase
  task automatic ahb_write_read(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                                output logic [31:0] read_data);
    bit error;

    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = write_address;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata         = data;
    ahb_data_phase = 1;
    haddr          = read_address;
    hwrite         = 1'b0;
    ahb_wait_data(error);
    if (error)
      fail($sformatf("AHB write %03h got ERROR", write_address));
    @(negedge hclk);
    ahb_idle();
    ahb_wait_data(error);
    if (error)
      fail($sformatf("AHB read %03h got ERROR", read_address));
    read_data = hrdata;
    @(negedge hclk);
    ahb_data_phase = 0;
  endtask

  task automatic do_wait_status_clear(logic [31:0] mask, int limit_reads, string what);
    logic [31:0] status;

    for (int i = 0; i < limit_reads; i++) begin
      do_ahb_read(REG_STATUS, status);
      if ((status & mask) == 0) begin
        if (i == 0)
          fail($sformatf("%s: STATUS %08h does not show the operation busy after its command", what, status));
        return;
      end
      repeat (8) @(negedge hclk);
    end
    fail($sformatf("%s: STATUS %08h still busy", what, status));
  endtask

  task automatic do_wait_inject_clear(logic [31:0] mask, int limit_reads, string what);
    logic [31:0] inject;

    for (int i = 0; i < limit_reads; i++) begin
      do_ahb_read(REG_INJECT, inject);
      if ((inject & mask) == 0)
        return;
      repeat (4) @(negedge hclk);
    end
    fail($sformatf("%s: INJECT %08h arm bit not cleared", what, inject));
  endtask

  // -------------------------------------------------------------------------
  // Script tasks (called at the rising edge, away from the engine)
  // -------------------------------------------------------------------------
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic redirect(logic [47:0] target, bit translated = 0, bit fence = 0, logic [47:0] limit = '0);
    @(posedge clk);
    request_target     = target;
    request_translated = translated;
    request_fence      = fence;
    request_limit      = limit;
    request_redirect   = 1;
    while (request_redirect)
      @(posedge clk);
  endtask

  task automatic do_wait_quiet(int quiet = 40, int timeout = 40000);
    int waited;

    waited = 0;
    forever begin
      @(posedge clk);
      if (fetch_idle() && !request_redirect && credits_owed == 0 && !operation_active &&
          cycle - last_activity_cycle >= quiet && cycle - sweep_busy_until >= quiet)
        return;
      waited++;
      if (waited > timeout) begin
        fail($sformatf("stream did not finish within %0d cycles (head pc %s)", timeout, hex48(model.head_pc)));
        return;
      end
    end
  endtask

  // Every op up to the fetch limit has been delivered
  function automatic void do_check_drained(string what);
    logic [47:0] head;

    if (!fetch_on || fetch_limit == '0)
      return;
    if (!model.active) begin
      fail($sformatf("%s: stream not running at its end", what));
      return;
    end
    head = model.head_pc;
    if (head >= fetch_limit)
      return;
    if (head == fetch_limit - 48'd2 && model.head_bytes() == 4)
      return;
    fail($sformatf("%s: ops stopped at pc %s before the end %s", what, hex48(head), hex48(fetch_limit)));
  endfunction

  task automatic do_run_stream(logic [47:0] start, logic [47:0] limit, bit translated = 0, bit fence = 0,
                            string what = "stream");
    redirect(start, translated, fence, limit);
    do_wait_quiet();
    do_check_drained(what);
  endtask

  task automatic fabric_reset(int hold_cycles = 4);
    if (trace)
      $display("TRACE %0d hresetn asserted", cycle);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_idle();
    repeat (hold_cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_sweep();
    cycles(SWEEP_CYCLES + 20);
  endtask

  function automatic logic [47:0] window_base(logic [47:0] pc);
    return {pc[47:5], 5'b0};
  endfunction

  // -------------------------------------------------------------------------
  // Code generation
  // -------------------------------------------------------------------------
  function automatic void fill_code(bit mode, logic [47:0] start, int windows, int compressed_percent,
                                    int illegal_percent = 0);
    void'(image.fill(mode, start, start + 48'(32 * windows), rng, compressed_percent, illegal_percent));
  endfunction

  function automatic void fill_split_windows(bit mode, logic [47:0] start, int windows);
    image.fill_split(mode, start, windows, rng);
  endfunction

  function automatic void fill_straddling(bit mode, logic [47:0] start, int windows, int compressed_percent,
                                          int illegal_percent = 0);
    image.fill_straddling(mode, start, windows, rng, compressed_percent, illegal_percent);
  endfunction

  // -------------------------------------------------------------------------
  // Macro faults
  // -------------------------------------------------------------------------
  // Stuck read bits are planted in the macro models, which find their instances by the names of
  // the way and half generate blocks.
  function automatic void stick_data_bit(int way, int half, int bit_index, logic value);
    string place;

    place = $sformatf("data_memory_way[%0d].half[%0d].", way, half);
    if (fakeram7_64x256_faults::stick(place, bit_index, value) < 0)
      fail("no free fault slot in the data macro model");
    if (trace)
      $display("TRACE %0d data macro %s bit %0d stuck at %b", cycle, place, bit_index, value);
  endfunction

  function automatic void stick_tag_bit(int way, int bit_index, logic value);
    string place;

    place = $sformatf("tag_memory_way[%0d].", way);
    if (fakeregfile_64x64_faults::stick(place, bit_index, value) < 0)
      fail("no free fault slot in the tag macro model");
    if (trace)
      $display("TRACE %0d tag macro %s bit %0d stuck at %b", cycle, place, bit_index, value);
  endfunction

  // A fault that was never read names no instance, so its test would prove nothing
  function automatic void release_faults(string what);
    for (int slot = 0; slot < fakeram7_64x256_faults::planted; slot++)
      if (fakeram7_64x256_faults::reads[slot] == 0)
        fail($sformatf("%s: stuck bit in %s never read", what, fakeram7_64x256_faults::place[slot]));
    for (int slot = 0; slot < fakeregfile_64x64_faults::planted; slot++)
      if (fakeregfile_64x64_faults::reads[slot] == 0)
        fail($sformatf("%s: stuck bit in %s never read", what, fakeregfile_64x64_faults::place[slot]));
    fakeram7_64x256_faults::clear();
    fakeregfile_64x64_faults::clear();
  endfunction

  // -------------------------------------------------------------------------
  // Test tasks
  // -------------------------------------------------------------------------
  function automatic longint outstanding_ops();
    return ops_received - credits_returned;
  endfunction

  task automatic do_expect_counters(string what, longint store_errors, longint queue_errors);
    logic [31:0] value;

    do_ahb_read(REG_FETCH_ERRORS, value);
    if (value[15:0] < fetch_errors_certain || value[15:0] > fetch_errors_certain + fetch_errors_uncertain)
      fail($sformatf("%s: FETCH_ERRORS %0d, expected %0d to %0d", what, value[15:0], fetch_errors_certain,
                     fetch_errors_certain + fetch_errors_uncertain));
    do_ahb_read(REG_REFETCHES, value);
    if (value != refetch_count)
      fail($sformatf("%s: REFETCHES %0d, expected %0d", what, value, refetch_count));
    do_ahb_read(REG_FLAGGED_OPS, value);
    if (value != flag_count)
      fail($sformatf("%s: FLAGGED_OPS %0d, expected %0d", what, value, flag_count));
    if (store_errors >= 0)
      do_ahb_expect(REG_STORE_ERRORS, 32'hFFFF_FFFF, 32'(store_errors), what);
    if (queue_errors >= 0)
      do_ahb_expect(REG_QUEUE_ERRORS, 32'hFFFF_FFFF, 32'(queue_errors), what);
    do_ahb_expect(REG_TAG_ERRORS, 32'hFFFF_FFFF, 32'(tag_errors), what);
  endtask

  // The core domain takes a command before its write ends, so fetch_ready is already low then
  task automatic do_start_operation(logic [31:0] command_bits, string what);
    if (trace)
      $display("TRACE %0d command %0h", cycle, command_bits);
    operation_active = 1;
    do_ahb_write(REG_COMMAND, command_bits);
    @(negedge clk);
    if (fetch_ready !== 1'b0)
      fail($sformatf("%s: fetch_ready high after the command write ended", what));
  endtask

  task automatic do_end_operation();
    @(posedge clk);
    seen_window.delete();
    model.lines_invalidated();
    operation_active = 0;
    sweep_busy_until = cycle;
  endtask

  task automatic do_invalidate_all(string what);
    do_start_operation(32'h1, what);
    do_wait_status_clear(32'h1, 200, what);
    do_end_operation();
  endtask

  // Time from t to the next rising edge of clk
  function automatic real clock_lead(real t);
    real period;
    real phase;

    period = last_edge_time - previous_edge_time;
    phase  = t - last_edge_time;
    phase  = phase - period * $floor(phase / period);
    return period - phase;
  endfunction

  // Number of the first rising edge of clk after t, counted like cycle
  function automatic longint clock_edge_after(real t);
    real period;

    period = last_edge_time - previous_edge_time;
    return cycle + longint'($floor((t - last_edge_time) / period)) + 1;
  endfunction

  // Shift of the clk edges against the first three hclk rising edges of a transfer started at
  // start_time, moved to later_time. It is returned only when no clk edge comes within 0.1 ns of
  // one of those hclk edges at either time, else a value above one period.
  function automatic real transfer_shift(real start_time, real later_time);
    real period;
    real shift;
    real lead;

    period = last_edge_time - previous_edge_time;
    shift  = clock_lead(start_time + hclk_period_ns / 2.0) - clock_lead(later_time + hclk_period_ns / 2.0);
    if (shift > period / 2.0)
      shift -= period;
    if (shift < -period / 2.0)
      shift += period;
    for (int k = 0; k < 3; k++) begin
      lead = clock_lead(start_time + hclk_period_ns * (0.5 + k));
      if (lead < 0.1 || lead > period - 0.1 || lead - shift < 0.1 || lead - shift > period - 0.1)
        return 2.0 * period;
    end
    return shift;
  endfunction

  // Invalidate command taken in the first cycle of a fence's sweep
  // A second fence in the last cycle of the first fence's sweep leaves nothing to keep the lookup
  // clock running after its flush, so the command alone opens it. The command's latency from its
  // hclk edges is measured from idle, where fetch_ready falls in the cycle after the take, and the
  // second command starts where the clk edges stand as they did then.
  task automatic do_invalidate_in_sweep(logic [47:0] target, logic [47:0] limit, string what);
    real    start_time;
    real    later_time;
    real    period;
    longint take_cycle;
    longint latency;
    longint fence_cycle;
    bit     placed;

    period = last_edge_time - previous_edge_time;
    placed = 0;
    for (int n = 0; n < 400 && !placed; n++) begin
      @(negedge hclk);
      start_time = $realtime + hclk_period_ns;
      placed     = transfer_shift(start_time, start_time) == 0.0
                   && clock_lead(start_time + hclk_period_ns / 2.0) >= 0.4
                   && clock_lead(start_time + 2.5 * hclk_period_ns) >= 0.4;
    end
    if (!placed) begin
      fail($sformatf("%s: no start time clear of the clk edges for the first command", what));
      return;
    end
    if (fetch_ready !== 1'b1)
      fail($sformatf("%s: fetch_ready low before the command that measures the latency", what));
    latency          = -clock_edge_after(start_time + hclk_period_ns / 2.0);
    ready_fall_cycle = -1;
    watch_ready_fall = 1;
    do_start_operation(32'h1, what);
    do_wait_status_clear(32'h1, 200, what);
    do_end_operation();
    watch_ready_fall = 0;
    if (ready_fall_cycle < 0) begin
      fail($sformatf("%s: fetch_ready did not fall for the command from idle", what));
      return;
    end
    latency += ready_fall_cycle - 1;

    // Second command, with the fences 65 cycles apart and the second one two cycles before the take
    @(negedge clk);
    placed = 0;
    for (int n = 8; n < 4000 && !placed; n++) begin
      later_time = start_time + hclk_period_ns * n;
      if (transfer_shift(start_time, later_time) > period)
        continue;
      take_cycle = clock_edge_after(later_time + hclk_period_ns / 2.0) + latency;
      if (take_cycle - 67 < cycle + 20)
        continue;
      placed = 1;
    end
    if (!placed) begin
      fail($sformatf("%s: no start time for the second command", what));
      return;
    end
    fence_cycle = take_cycle - 2;
    plan_redirect(fence_cycle - 65, target, window_base(target), 1);
    plan_redirect(fence_cycle, target, limit, 1);
    if (trace)
      $display("TRACE %0d command latency %0d, fences in %0d and %0d, take in %0d", cycle, latency,
               fence_cycle - 65, fence_cycle, take_cycle);

    // The command's own sweep follows the one of the fence
    do
      @(negedge hclk);
    while ($realtime + hclk_period_ns < later_time - 0.01);
    if ($realtime + hclk_period_ns > later_time + 0.01)
      fail($sformatf("%s: second command missed its start time", what));
    ready_low_origin = fence_cycle;
    ready_low_first  = fence_cycle + 2;
    ready_low_last   = fence_cycle + 65 + SWEEP_CYCLES;
    do_start_operation(32'h1, what);
    do_wait_status_clear(32'h1, 200, what);
    do_end_operation();
    ready_low_last = -1;
    if (planned_redirect_cycle.size() != 0) begin
      fail($sformatf("%s: %0d planned fenced redirects not driven", what, planned_redirect_cycle.size()));
      planned_redirect_cycle.delete();
      planned_redirect_target.delete();
      planned_redirect_limit.delete();
      planned_redirect_fence.delete();
    end
  endtask

  // Redirects on exact cycles at the end of a sweep
  // The sweep is the one after rst_n, or one after a fenced redirect with no window behind it. A fenced
  // redirect in its last cycle, or a redirect without a fence in the cycle before, moves the cycle in
  // which fetch_ready rises.
  task automatic do_sweep_end(bit after_reset, bit fence_at_end, bit flush_at_end, logic [47:0] target,
                              logic [47:0] limit, string what);
    longint origin;
    longint last;
    longint rise;
    string  from;

    @(negedge clk);
    if (after_reset) begin
      origin = rst_n_rise_cycle;
      last   = rst_n_rise_cycle + 1 + SWEEP_CYCLES;
      from   = "rst_n rose";
      if (rst_n !== 1'b1 || cycle > last - 5) begin
        fail($sformatf("%s: not called early in the sweep after rst_n", what));
        return;
      end
    end else begin
      origin = cycle + 10;
      last   = origin + 1 + SWEEP_CYCLES;
      from   = "the fenced redirect";
      plan_redirect(origin, target, window_base(target), 1);
    end
    if (fence_at_end) begin
      plan_redirect(last, target, flush_at_end ? window_base(target) : limit, 1);
      origin = last;
      last   = last + 2 + SWEEP_CYCLES;
      from   = "the fenced redirect in the last cycle of the sweep";
    end
    if (flush_at_end)
      plan_redirect(last - 1, target, limit, 0);
    rise = flush_at_end ? last + 1 : last + 2;

    while (planned_redirect_cycle.size() > 0)
      @(negedge clk);
    while (fetch_ready !== 1'b1 && cycle < rise + 10)
      @(negedge clk);
    if (cycle != rise)
      fail($sformatf("%s: fetch_ready rose %0d cycles after %s, expected %0d", what, cycle - origin, from,
                     rise - origin));
    do_wait_quiet();
    do_check_drained(what);
  endtask

  // The run is awaited by polling, since its length depends on the order in which the data
  // macros are tested; the bound is far above any such order.
  task automatic do_run_bist(string what, logic [11:0] expected);
    logic [31:0] status;
    logic [31:0] fail_mask;
    longint      started;

    started = cycle;
    do_start_operation(32'h2, what);
    for (int reads = 0; ; reads++) begin
      do_ahb_read(REG_STATUS, status);
      if (reads == 0 && status[1] !== 1'b1)
        fail($sformatf("%s: STATUS %08h does not show the BIST busy after its command", what, status));
      if (status[1] === 1'b0)
        break;
      if (cycle - started > BIST_LIMIT_CYCLES) begin
        fail($sformatf("%s: STATUS %08h still busy %0d cycles after the command", what, status, cycle - started));
        break;
      end
      repeat (8) @(negedge hclk);
    end
    if (trace)
      $display("TRACE %0d BIST ended within %0d cycles of its command", cycle, cycle - started);
    if (status[2] !== 1'b1 || status[3] !== (expected != 12'h0))
      fail($sformatf("%s: STATUS %08h after BIST, expected bist_done and bist_fail %0d", what, status,
                     expected != 12'h0));
    do_ahb_read(REG_BIST_FAIL, fail_mask);
    if (fail_mask[11:0] !== expected)
      fail($sformatf("%s: BIST_FAIL %03h, expected %03h", what, fail_mask[11:0], expected));
    do_end_operation();
  endtask

  task automatic do_wait_for_ops(longint count, int timeout = 5000);
    longint target;

    target = ops_delivered + count;
    for (int i = 0; i < timeout; i++) begin
      @(posedge clk);
      if (ops_delivered >= target)
        return;
    end
    fail($sformatf("%0d ops not delivered within %0d cycles", count, timeout));
  endtask

  // Stream of single windows, each presented once the previous one has drained
  task automatic stepped_stream(logic [47:0] start, int windows, output longint worst, input string what);
    longint unsigned key;
    logic [47:0]     entry;

    worst      = 0;
    fetch_step = 1;
    fetch_pause = 0;
    redirect(start, 0, 0, window_base(start) + 48'(32 * windows));
    for (int w = 0; w < windows; w++) begin
      entry = (w == 0) ? start : model.head_pc;
      do_wait_quiet(20);
      key = program_image::key(0, entry);
      if (!latency_of.exists(key)) begin
        fail($sformatf("%s: no latency for the window at %s", what, hex48(entry)));
      end else begin
        $display("hit latency %0d cycles, window entry %s", latency_of[key], hex48(entry));
        if (latency_of[key] > worst)
          worst = latency_of[key];
      end
      @(posedge clk);
      fetch_pause = 0;
    end
    fetch_step  = 0;
    fetch_pause = 0;
    do_wait_quiet();
  endtask

  // -------------------------------------------------------------------------
  // Command server
  //
  // Test steps are executed by one process, so each step's code exists once in
  // the compiled bench instead of once per call.
  // -------------------------------------------------------------------------
  typedef enum int {
    COMMAND_AHB_WRITE,
    COMMAND_AHB_READ,
    COMMAND_AHB_EXPECT,
    COMMAND_WAIT_STATUS_CLEAR,
    COMMAND_WAIT_INJECT_CLEAR,
    COMMAND_WAIT_QUIET,
    COMMAND_CHECK_DRAINED,
    COMMAND_RUN_STREAM,
    COMMAND_EXPECT_COUNTERS,
    COMMAND_INVALIDATE_ALL,
    COMMAND_RUN_BIST,
    COMMAND_WAIT_FOR_OPS,
    COMMAND_COLD_THEN_WARM,
    COMMAND_CONSUME_STORE_ARM,
    COMMAND_INVALIDATE_IN_SWEEP,
    COMMAND_SWEEP_END
  } command_kind_t;

  command_kind_t command_kind;
  bit            command_pending = 0;
  logic [47:0]   command_pc;
  logic [47:0]   command_limit;
  bit            command_flag;
  bit            command_fence;
  longint        command_number;
  longint        command_second;
  logic [31:0]   command_mask;
  logic [31:0]   command_data;
  string         command_text;

  task automatic command(command_kind_t kind);
    command_kind    = kind;
    command_pending = 1;
    wait (!command_pending);
  endtask

  initial begin : command_server
    forever begin
      wait (command_pending);
      case (command_kind)
        COMMAND_AHB_WRITE:           do_ahb_write(command_pc[11:0], command_data, command_flag);
        COMMAND_AHB_READ:            do_ahb_read(command_pc[11:0], command_data, command_flag);
        COMMAND_AHB_EXPECT:          do_ahb_expect(command_pc[11:0], command_mask, command_data, command_text);
        COMMAND_WAIT_STATUS_CLEAR:   do_wait_status_clear(command_mask, int'(command_number), command_text);
        COMMAND_WAIT_INJECT_CLEAR:   do_wait_inject_clear(command_mask, int'(command_number), command_text);
        COMMAND_WAIT_QUIET:          do_wait_quiet(int'(command_number), int'(command_second));
        COMMAND_CHECK_DRAINED:       do_check_drained(command_text);
        COMMAND_RUN_STREAM:          do_run_stream(command_pc, command_limit, command_flag, command_fence, command_text);
        COMMAND_EXPECT_COUNTERS:     do_expect_counters(command_text, command_number, command_second);
        COMMAND_INVALIDATE_ALL:      do_invalidate_all(command_text);
        COMMAND_RUN_BIST:            do_run_bist(command_text, command_mask[11:0]);
        COMMAND_WAIT_FOR_OPS:        do_wait_for_ops(command_number, int'(command_second));
        COMMAND_COLD_THEN_WARM:      do_cold_then_warm(command_pc, int'(command_number), command_text);
        COMMAND_CONSUME_STORE_ARM:   do_consume_store_arm(command_text);
        COMMAND_INVALIDATE_IN_SWEEP: do_invalidate_in_sweep(command_pc, command_limit, command_text);
        COMMAND_SWEEP_END:           do_sweep_end(command_flag, command_fence, command_number != 0, command_pc,
                                                  command_limit, command_text);
        default:                     fail("unknown bench command");
      endcase
      command_pending = 0;
    end
  end

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    command_pc   = 48'(address);
    command_data = data;
    command_flag = expect_error;
    command(COMMAND_AHB_WRITE);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    command_pc   = 48'(address);
    command_flag = expect_error;
    command(COMMAND_AHB_READ);
    data = command_data;
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    command_pc   = 48'(address);
    command_mask = mask;
    command_data = expected;
    command_text = what;
    command(COMMAND_AHB_EXPECT);
  endtask

  task automatic wait_status_clear(logic [31:0] mask, int limit_reads, string what);
    command_mask   = mask;
    command_number = limit_reads;
    command_text   = what;
    command(COMMAND_WAIT_STATUS_CLEAR);
  endtask

  task automatic wait_inject_clear(logic [31:0] mask, int limit_reads, string what);
    command_mask   = mask;
    command_number = limit_reads;
    command_text   = what;
    command(COMMAND_WAIT_INJECT_CLEAR);
  endtask

  task automatic wait_quiet(int quiet = 40, int timeout = 40000);
    command_number = quiet;
    command_second = timeout;
    command(COMMAND_WAIT_QUIET);
  endtask

  task automatic check_drained(string what);
    command_text = what;
    command(COMMAND_CHECK_DRAINED);
  endtask

  task automatic run_stream(logic [47:0] start, logic [47:0] limit, bit translated = 0, bit fence = 0,
                            string what = "stream");
    command_pc    = start;
    command_limit = limit;
    command_flag  = translated;
    command_fence = fence;
    command_text  = what;
    command(COMMAND_RUN_STREAM);
  endtask

  task automatic expect_counters(string what, longint store_errors, longint queue_errors);
    command_text   = what;
    command_number = store_errors;
    command_second = queue_errors;
    command(COMMAND_EXPECT_COUNTERS);
  endtask

  task automatic invalidate_all(string what);
    command_text = what;
    command(COMMAND_INVALIDATE_ALL);
  endtask

  task automatic run_bist(string what, logic [11:0] expected = '0);
    command_text = what;
    command_mask = 32'(expected);
    command(COMMAND_RUN_BIST);
  endtask

  task automatic wait_for_ops(longint count, int timeout = 5000);
    command_number = count;
    command_second = timeout;
    command(COMMAND_WAIT_FOR_OPS);
  endtask

  task automatic consume_store_arm(string what);
    command_text = what;
    command(COMMAND_CONSUME_STORE_ARM);
  endtask

  task automatic invalidate_in_sweep(logic [47:0] target, logic [47:0] limit, string what);
    command_pc    = target;
    command_limit = limit;
    command_text  = what;
    command(COMMAND_INVALIDATE_IN_SWEEP);
  endtask

  task automatic sweep_end(bit after_reset, bit fence_at_end, bit flush_at_end, logic [47:0] target,
                           logic [47:0] limit, string what);
    command_flag   = after_reset;
    command_fence  = fence_at_end;
    command_number = flush_at_end;
    command_pc     = target;
    command_limit  = limit;
    command_text   = what;
    command(COMMAND_SWEEP_END);
  endtask

  // One window from an idle pipeline; its latency tells a hit from a miss
  task automatic probe_window(logic [47:0] pc, output longint latency, input string what, input bit translated = 0);
    longint unsigned key;

    key = program_image::key(translated, pc);
    latency_of.delete(key);
    run_stream(pc, window_base(pc) + 48'd32, translated, 0, what);
    latency = latency_of.exists(key) ? latency_of[key] : -1;
    if (latency < 0)
      fail($sformatf("%s: no op from the window at %s", what, hex48(pc)));
  endtask

  task automatic cold_then_warm(logic [47:0] start, int windows, string what);
    command_pc     = start;
    command_number = windows;
    command_text   = what;
    command(COMMAND_COLD_THEN_WARM);
  endtask

  // -------------------------------------------------------------------------
  // workload: steady miss stream on new code, then an idle stretch
  // -------------------------------------------------------------------------
  task automatic test_workload();
    logic [47:0] start;
    logic [47:0] idle_start;
    int          windows;
    longint      first_cycle;
    longint      first_ops;
    longint      last_cycle;
    longint      last_ops;

    windows    = 2400;
    start      = 48'h0000_1000_0000;
    idle_start = 48'h0000_1800_0000;
    fill_code(0, start, windows + 1, 0);
    fill_code(0, idle_start, 64, 0);
    credit_mode = CREDIT_IMMEDIATE;
    redirect(start, 0, 0, start + 48'(32 * windows));

    wait_for_ops(400);
    first_cycle = cycle;
    first_ops   = ops_delivered;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    wait_for_ops(longint'(windows) * 8 - 1200, 20000);
    last_cycle = cycle;
    last_ops   = ops_delivered;
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("full load: %0d ops in %0d cycles, %0.3f ops per cycle", last_ops - first_ops, last_cycle - first_cycle,
             real'(last_ops - first_ops) / real'(last_cycle - first_cycle));
    if (last_ops - first_ops < 4 * (last_cycle - first_cycle))
      fail($sformatf("full load: %0d ops in %0d cycles, the decoder does not issue four a cycle",
                     last_ops - first_ops, last_cycle - first_cycle));
    wait_quiet();
    check_drained("full load");

    // Rename stalled with the queue full
    credit_mode = CREDIT_HOLD;
    redirect(idle_start, 0, 0, idle_start + 48'(32 * 64));
    cycles(200);
    if (outstanding_ops() != RENAME_CREDITS)
      fail($sformatf("idle: %0d ops outstanding with rename stalled, expected %0d", outstanding_ops(), RENAME_CREDITS));
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(600);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (outstanding_ops() != RENAME_CREDITS)
      fail("idle: ops sent without credits");
    credit_mode = CREDIT_IMMEDIATE;
    wait_quiet();
    check_drained("idle stream");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // -------------------------------------------------------------------------
  // hits: warm pass between two redirects, and hit latency
  // -------------------------------------------------------------------------
  task automatic test_hits();
    logic [47:0] start;
    logic [47:0] other;
    int          windows;
    longint      warm_redirect;
    longint      worst;
    longint      latency;
    longint      stepped;
    real         rate;
    real         late_rate;
    int          probes [8];
    logic [47:0] mixed;
    logic [47:0] varied;
    logic [47:0] recent;
    logic [47:0] nine;
    real         nine_rate;
    logic [47:0] aliases [148];
    logic [47:0] reset_code;
    bit          translated;

    windows = 128;
    start   = 48'h0000_2000_0000;
    other   = 48'h0000_2800_0020;
    mixed   = 48'h0000_2A00_0000;
    varied  = 48'h0000_2B00_0000;
    recent  = 48'h0000_2C00_0000;
    nine    = 48'h0000_2D00_0000;
    fill_split_windows(0, start, windows);
    fill_code(0, other, 4, 0);
    credit_mode = CREDIT_IMMEDIATE;

    // Lines filled in the mode left by rst_n
    // The first stream starts without a redirect, so its lines are untranslated. A redirect with
    // redirect_translated = 0 must find them, and one with 1 must miss them and fill its own.
    reset_code = 48'h0000_2E00_0000;
    fill_code(0, reset_code, 5, 0);
    fill_code(1, reset_code, 5, 0);
    @(posedge clk);
    start_fetch(reset_code, 0, reset_code + 48'(32 * 4));
    wait_quiet();
    check_drained("stream from rst_n");
    for (int pass = 0; pass < 3; pass++) begin
      translated = (pass == 1);
      for (int w = 0; w < 4; w++) begin
        probe_window(reset_code + 48'(32 * w), latency, "window filled after rst_n", translated);
        $display("window %0d filled after rst_n, redirect_translated %0d: %0d cycles", w, translated, latency);
        if (pass == 1 && latency <= HIT_LATENCY)
          fail($sformatf("window %0d filled after rst_n hit in %0d cycles under redirect_translated = 1", w, latency));
        if (pass != 1 && latency > HIT_LATENCY)
          fail($sformatf("window %0d filled after rst_n missed, %0d cycles, under redirect_translated = 0", w,
                         latency));
      end
    end
    for (int w = 0; w < 4; w++) begin
      probe_window(reset_code + 48'(32 * w), latency, "translated line beside the untranslated one", 1);
      if (latency > HIT_LATENCY)
        fail($sformatf("translated line of window %0d missed, %0d cycles, beside its untranslated line", w, latency));
    end

    run_stream(start, start + 48'(32 * windows), 0, 0, "cold pass");

    // An armed store injection stays armed while no line is filled
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(40);

    measure_low  = start;
    measure_high = start + 48'(32 * windows);
    measure_ops  = 0;
    measure_on   = 1;
    redirect(start, 0, 0, start + 48'(32 * windows));
    warm_redirect = redirect_cycle;
    wait_quiet();
    check_drained("warm pass");
    measure_on = 0;
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "warm pass filled a line, so a revisited window missed");
    rate = real'(measure_ops) / real'(measure_last_cycle - measure_first_cycle + 1);
    $display("FIGURE hit_ops_per_cycle %0.3f", rate);
    $display("FIGURE hit_stream_start_ns %0.1f", real'(measure_first_cycle) * period_ns);
    $display("FIGURE hit_stream_end_ns %0.1f", real'(measure_last_cycle) * period_ns);
    $display("warm pass: %0d ops in %0d cycles; refill after the redirect %0d cycles to the first op",
             measure_ops, measure_last_cycle - measure_first_cycle + 1, measure_first_cycle - warm_redirect);
    if (measure_ops != longint'(windows / 2) * 17)
      fail($sformatf("warm pass delivered %0d ops, expected %0d", measure_ops, (windows / 2) * 17));

    // Rename returning each credit two cycles after its op still takes four ops a cycle
    credit_mode  = CREDIT_DELAYED;
    credit_delay = 2;
    measure_ops  = 0;
    measure_on   = 1;
    redirect(start, 0, 0, start + 48'(32 * windows));
    wait_quiet();
    check_drained("warm pass with late credits");
    measure_on  = 0;
    credit_mode = CREDIT_IMMEDIATE;
    late_rate   = real'(measure_ops) / real'(measure_last_cycle - measure_first_cycle + 1);
    $display("warm pass with credits returned two cycles late: %0.3f ops per cycle", late_rate);
    if (late_rate < 4.0)
      fail($sformatf("warm pass with credits returned two cycles late: %0.3f ops per cycle, expected 4", late_rate));
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "second warm pass filled a line, so a revisited window missed");

    // Rename returning two or three credits a cycle
    credit_mode = CREDIT_SHORT;
    redirect(start, 0, 0, start + 48'(32 * windows));
    wait_for_ops(200);
    credit_exact = 1;
    while (model.head_pc < start + 48'(32 * (windows - 16)))
      @(posedge clk);
    credit_exact = 0;
    credit_mode  = CREDIT_IMMEDIATE;
    wait_quiet();
    check_drained("warm pass with two or three credits a cycle");
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "third warm pass filled a line, so a revisited window missed");

    // The closing stream fills one line in a set that has free ways, and spends the injection
    redirect(other, 0, 0, other + 48'd32);
    wait_quiet();
    wait_inject_clear(32'h2, 20, "closing stream");

    // Latency of the first window after a redirect, and of windows presented one at a time
    probes = '{0, 2, 17, 63, 64, 100, 101, 127};
    worst  = 0;
    foreach (probes[i]) begin
      redirect(start + 48'(32 * probes[i]), 0, 0, start + 48'(32 * (probes[i] + 1)));
      wait_quiet(20);
      check_drained("latency probe");
      latency = latency_of.exists(program_image::key(0, start + 48'(32 * probes[i]))) ?
                latency_of[program_image::key(0, start + 48'(32 * probes[i]))] : 999;
      $display("hit latency %0d cycles, window %0d after a redirect", latency, probes[i]);
      if (latency > worst)
        worst = latency;
    end
    stepped_stream(start + 48'(32 * 40), 12, stepped, "stepped hits");
    if (stepped > worst)
      worst = stepped;
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 6)
      fail($sformatf("hit latency %0d cycles, more than 6", worst));

    // Mixed code with late credits and gaps: lines of every length meet in the aligner
    fill_code(0, mixed, 65, 50, 2);
    credit_mode       = CREDIT_RANDOM;
    credit_percent    = 60;
    fetch_gap_percent = 10;
    cold_then_warm(mixed, 64, "mixed code");
    credit_mode       = CREDIT_IMMEDIATE;
    fetch_gap_percent = 0;
    cold_then_warm(mixed + 48'd10, 40, "mixed code from an entry offset");

    // Density changes from window to window, so line lengths vary in both lines of a window
    for (int w = 0; w < 65; w++)
      fill_code(0, varied + 48'(32 * w), 1, 25 * (w % 5));
    credit_mode    = CREDIT_RANDOM;
    credit_percent = 50;
    cold_then_warm(varied, 64, "varied density");
    credit_mode = CREDIT_DELAYED;
    cold_then_warm(varied + 48'd6, 64, "varied density with late credits");
    credit_mode = CREDIT_IMMEDIATE;

    // Most recently used line outlives two fills
    invalidate_all("before the replacement check");
    fill_code(0, recent, 257, 0);
    fill_code(0, recent + 48'h0010_0000, 65, 0);
    fill_code(0, recent + 48'h0020_0000, 65, 0);
    run_stream(recent, recent + 48'(32 * 256), 0, 0, "four lines in every set");
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(30);
    run_stream(recent, recent + 48'(32 * 256), 0, 0, "four lines in every set again");
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "four fills into an empty set did not take four ways");
    ahb_write(REG_INJECT, 32'h0);
    cycles(30);
    run_stream(recent + 48'(32 * 64), recent + 48'(32 * 128), 0, 0, "one use in every set");
    run_stream(recent + 48'h0010_0000, recent + 48'h0010_0000 + 48'(32 * 64), 0, 0, "one fill in every set");
    run_stream(recent + 48'h0020_0000, recent + 48'h0020_0000 + 48'(32 * 64), 0, 0, "second fill in every set");
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(30);
    run_stream(recent + 48'(32 * 64), recent + 48'(32 * 128), 0, 0, "most recently used lines");
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "one of two fills evicted the most recently used line of its set");
    consume_store_arm("replacement check");

    // Warm pass on lines of 8 and 1 ops
    image.fill_nine(0, nine, 65, rng);
    run_stream(nine, nine + 48'(32 * 64), 0, 0, "lines of 8 and 1 cold");
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(30);
    measure_low  = nine;
    measure_high = nine + 48'(32 * 64);
    measure_ops  = 0;
    measure_on   = 1;
    run_stream(nine, nine + 48'(32 * 64), 0, 0, "lines of 8 and 1 warm");
    measure_on = 0;
    nine_rate  = real'(measure_ops) / real'(measure_last_cycle - measure_first_cycle + 1);
    $display("warm pass on lines of 8 and 1: %0d ops, %0.3f ops per cycle", measure_ops, nine_rate);
    if (measure_ops != 64 * 9)
      fail($sformatf("warm pass on lines of 8 and 1 delivered %0d ops, expected %0d", measure_ops, 64 * 9));
    if (nine_rate < 4.0)
      fail($sformatf("warm pass on lines of 8 and 1: %0.3f ops per cycle, expected 4", nine_rate));
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "a window of lines of 8 and 1 missed on its warm pass");
    consume_store_arm("lines of 8 and 1");

    // Windows differing in one tag bit
    // For each bit the window with the bit set is filled first in one pair and second in the other,
    // so a tag bit stuck either way makes two lines alias.
    for (int bit_number = 11; bit_number < 48; bit_number++) begin
      for (int pair = 0; pair < 2; pair++) begin
        aliases[4 * (bit_number - 11) + 2 * pair]     = alias_window(bit_number, pair);
        aliases[4 * (bit_number - 11) + 2 * pair + 1] = alias_window(bit_number, pair) ^ (48'd1 << bit_number);
      end
    end
    foreach (aliases[i])
      fill_code(0, aliases[i], 1, 0);
    foreach (aliases[i]) begin
      redirect(aliases[i], 0, 0, aliases[i] + 48'd32);
      wait_quiet(12);
      check_drained("window differing in one tag bit");
    end
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(30);
    foreach (aliases[i]) begin
      redirect(aliases[i], 0, 0, aliases[i] + 48'd32);
      wait_quiet(12);
      check_drained("window differing in one tag bit, warm");
    end
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "a window differing from another in one tag bit missed on its warm pass");
    ahb_write(REG_INJECT, 32'h0);

    test_replacement_order();
  endtask

  // -------------------------------------------------------------------------
  // Replacement order within a bank of trees
  // -------------------------------------------------------------------------
  localparam int LINE_FIFTH     = 4;
  localparam int LINE_MATE      = 5;
  localparam int LINE_SWEPT     = 6;
  localparam int LINE_BETWEEN   = 7;
  localparam int LINE_RESWEPT   = 8;
  localparam int LINE_REFERENCE = 9;

  localparam logic [47:0] ORDER_BASE = 48'h0000_3100_0000;

  // Each line of a set has its own tag
  function automatic logic [47:0] order_line(int line, int set);
    return ORDER_BASE + 48'(line * 'h800 + 32 * set);
  endfunction

  // One window from an idle pipeline, optionally behind a fenced redirect and its sweep
  task automatic order_probe(logic [47:0] pc, bit fence, output longint latency, input string what);
    longint unsigned key;

    key = program_image::key(0, pc);
    latency_of.delete(key);
    redirect(pc, 0, fence, pc + 48'd32);
    wait_quiet(12);
    check_drained(what);
    latency = latency_of.exists(key) ? latency_of[key] : -1;
    if (latency < 0)
      fail($sformatf("%s: no op from the window at %s", what, hex48(pc)));
  endtask

  // Tag ways other than first_way fail parity, so only a line in first_way can hit
  task automatic expect_first_way(int set, int line, int first_way, string what);
    longint latency;

    for (int way = 0; way < 4; way++)
      if (way != first_way)
        stick_tag_bit(way, TAG_RESERVED_BIT, 1'b1);
    order_probe(order_line(line, set), 0, latency, what);
    release_faults(what);
    tag_errors += 3;
    if (latency > HIT_LATENCY)
      fail($sformatf("%s: set %0d put it in another way than %0d, which swept set 63 gave its first line (%0d cycles)",
                     what, set, first_way, latency));
  endtask

  task automatic test_replacement_order();
    longint      latency;
    logic [31:0] tag_count;
    int          first_way;
    int          set;
    int          mate;

    fill_code(0, ORDER_BASE, 10 * 64 + 1, 0);
    ahb_read(REG_TAG_ERRORS, tag_count);
    tag_errors = tag_count[15:0];

    // Way taken by the first fill into a swept set
    order_probe(order_line(LINE_REFERENCE, 63), 1, latency, "reference line after a sweep");
    first_way = -1;
    for (int way = 0; way < 4 && first_way < 0; way++) begin
      stick_tag_bit(way, TAG_RESERVED_BIT, 1'b1);
      order_probe(order_line(LINE_REFERENCE, 63), 0, latency, "reference line with one failing tag way");
      release_faults("reference line");
      tag_errors++;
      if (latency > HIT_LATENCY)
        first_way = way;
    end
    if (first_way < 0)
      fail("the reference line hit with each tag way failing in turn");
    $display("replacement order: the first fill after a sweep takes way %0d", first_way);

    // Consecutive sets come from different banks, so every set starts swept and untouched, and so
    // does the other set of its bank that is used.
    for (int step = 0; step < 64; step++) begin
      set  = 4 * (step % 16) + step / 16;
      mate = set ^ 1;

      // Four fills, a fill in another set of the bank, then a fifth fill, which must evict line 0
      for (int line = 0; line < 4; line++)
        order_probe(order_line(line, set), 0, latency, "four lines of a set");
      order_probe(order_line(LINE_MATE, mate), 0, latency, "line of another set in the bank");
      order_probe(order_line(LINE_FIFTH, set), 0, latency, "fifth line of a set");
      for (int line = 1; line <= LINE_FIFTH; line++) begin
        order_probe(order_line(line, set), 0, latency, "lines left after the fifth fill");
        if (latency > HIT_LATENCY)
          fail($sformatf("set %0d: line %0d missed after a fifth fill, which should have evicted line 0 (%0d cycles)",
                         set, line, latency));
      end

      // The last access before each sweep is in this set, and the sweep must clear its tree all the same
      order_probe(order_line(LINE_SWEPT, set), 1, latency, "first line after a sweep");
      expect_first_way(set, LINE_SWEPT, first_way, "first line after a sweep");
      order_probe(order_line(LINE_BETWEEN, set), 0, latency, "line between two sweeps");
      order_probe(order_line(LINE_RESWEPT, set), 1, latency, "first line after a second sweep");
      expect_first_way(set, LINE_RESWEPT, first_way, "first line after a second sweep");
    end
    ahb_expect(REG_TAG_ERRORS, 32'hFFFF_FFFF, 32'(tag_errors), "replacement order, one count for each failing way");
  endtask

  // Window in set bit_number, with the bit set in pair 0 and clear in pair 1
  function automatic logic [47:0] alias_window(int bit_number, int pair);
    logic [47:0] window;

    window = (pair == 0) ? 48'hA5A5_A5A5_A000 : 48'h5A5A_5A5A_5000;
    window = window | 48'(bit_number << 5);
    if (pair == 0)
      window = window | (48'd1 << bit_number);
    else
      window = window & ~(48'd1 << bit_number);
    return window;
  endfunction

  // -------------------------------------------------------------------------
  // compressed: RVC-dense, straddling and two-line windows, all RVC encodings
  // -------------------------------------------------------------------------
  function automatic void directed_rvc(ref logic [15:0] values [$]);
    logic [15:0] special [$];

    // every quadrant and funct3
    for (int quadrant = 0; quadrant < 3; quadrant++) begin
      for (int funct3 = 0; funct3 < 8; funct3++) begin
        for (int i = 0; i < 12; i++)
          values.push_back({3'(funct3), 11'(rng.word()), 2'(quadrant)});
      end
    end
    // misc-alu minor opcodes, C.J/C.JR/C.JALR/C.MV/C.ADD groups
    for (int minor = 0; minor < 8; minor++) begin
      for (int i = 0; i < 4; i++) begin
        values.push_back({3'b100, minor[2], 2'b11, 3'(rng.word()), minor[1:0], 3'(rng.word()), 2'b01});
        values.push_back({3'b100, minor[2], minor[1:0], 8'(rng.word()), 2'b01});
        values.push_back({3'b100, minor[0], 5'(rng.word()), (minor[1] ? 5'(rng.word()) : 5'd0), 2'b10});
      end
    end
    // reserved encodings and HINTs
    special = '{16'h0000, 16'h0004, 16'h0010, 16'h8000, 16'h9C41, 16'h9C61, 16'hBC41, 16'h2001, 16'h3FFD,
                16'h6081, 16'h6101, 16'h6001, 16'h6005, 16'h4002, 16'h6002, 16'h8002, 16'h0001, 16'h0005,
                16'h4001, 16'h4005, 16'h800A, 16'h900A, 16'h0006, 16'h0502, 16'h8001, 16'h8401, 16'h9002,
                16'h9082, 16'h8082, 16'h1002, 16'h7101, 16'h717D, 16'h1FFD, 16'hFFFE, 16'hE002, 16'hA002,
                16'h2002, 16'h3002, 16'h2000, 16'h6000, 16'hA000, 16'hE000, 16'h4000, 16'hC000, 16'h1081,
                16'h8C01, 16'h9C01, 16'h8C21, 16'h9C21, 16'hA001, 16'hC001, 16'hE001, 16'h7FFD};
    foreach (special[i])
      values.push_back(special[i]);
  endfunction

  // An armed store injection is spent on a window that is never revisited
  task automatic do_consume_store_arm(string what);
    logic [47:0] scratch;

    scratch = 48'h0000_F000_07E0 + 48'(scratch_windows) * 48'h800;
    scratch_windows++;
    fill_code(0, scratch, 1, 0);
    redirect(scratch, 0, 0, scratch + 48'd32);
    do_wait_quiet();
    do_check_drained(what);
    do_wait_inject_clear(32'h2, 20, what);
  endtask

  task automatic do_cold_then_warm(logic [47:0] start, int windows, string what);
    logic [31:0] inject;

    redirect(start, 0, 0, window_base(start) + 48'(32 * (windows + 1)));
    do_wait_quiet();
    do_check_drained({what, " cold"});
    inject = {17'h0, 3'(rng.below(8)), 12'h002};
    if (trace)
      $display("TRACE %0d inject %08h", cycle, inject);
    do_ahb_write(REG_INJECT, inject);
    cycles(30);
    redirect(start, 0, 0, window_base(start) + 48'(32 * windows));
    do_wait_quiet();
    do_check_drained({what, " warm"});
    do_ahb_expect(REG_INJECT, 32'h2, 32'h2, {what, ": a revisited window missed"});
    do_consume_store_arm(what);
  endtask

  task automatic test_compressed();
    logic [47:0] dense;
    logic [47:0] straddle;
    logic [47:0] directed;
    logic [47:0] random_halves;
    logic [47:0] duplicate;
    logic [47:0] alone;
    logic [15:0] values [$];
    logic [31:0] illegal_system [3];
    int          directed_windows;
    logic [47:0] opcodes;
    logic [15:0] opcode_values [$];

    dense         = 48'h0000_3000_07C0;
    straddle      = 48'h0000_3100_0000;
    directed      = 48'h0000_3200_0000;
    random_halves = 48'h0000_3300_0000;
    duplicate     = 48'h0000_3400_0000;
    alone         = 48'h0000_3500_0000;
    opcodes       = 48'h0000_3600_0000;
    fill_code(0, dense, 49, 85, 3);
    fill_straddling(0, straddle, 41, 60, 2);
    directed_rvc(values);
    illegal_system = '{32'h0000_4073, 32'h1234_C0F3, 32'hFFFF_CFF3};
    foreach (illegal_system[i]) begin
      values.push_back(illegal_system[i][15:0]);
      values.push_back(illegal_system[i][31:16]);
    end
    image.write_halfwords(0, directed, values);
    directed_windows = (values.size() + 15) / 16;
    fill_code(0, directed + 48'(2 * values.size()), 3, 50);
    fill_code(0, random_halves, 41, 90, 30);
    fill_code(0, duplicate, 2, 100);
    image.fill_straddling_sizes(0, alone, 33, rng);

    // Every major opcode with every funct3, each word four times in a row, so that aligned 32-bit
    // code puts it in every decode slot
    for (int opcode = 0; opcode < 32; opcode++) begin
      for (int funct3 = 0; funct3 < 8; funct3++) begin
        logic [31:0] word;

        do begin
          word        = rng.word();
          word[1:0]   = 2'b11;
          word[6:2]   = 5'(opcode);
          word[14:12] = 3'(funct3);
        end while (ambiguous32(word));
        for (int copy = 0; copy < 4; copy++) begin
          opcode_values.push_back(word[15:0]);
          opcode_values.push_back(word[31:16]);
        end
      end
    end
    image.write_halfwords(0, opcodes, opcode_values);
    fill_code(0, opcodes + 48'(2 * opcode_values.size()), 3, 0);
    credit_mode       = CREDIT_RANDOM;
    credit_percent    = 70;
    fetch_gap_percent = 10;

    cold_then_warm(dense, 48, "dense");
    cold_then_warm(straddle, 40, "straddling");
    cold_then_warm(random_halves, 40, "random halfwords");
    cold_then_warm(directed, directed_windows, "every RVC encoding");
    cold_then_warm(opcodes, opcode_values.size() / 16, "every major opcode and funct3 in every decode slot");

    // Every entry offset, miss then hit, each with the following window
    for (int offset = 0; offset < 16; offset++) begin
      cold_then_warm(straddle + 48'(32 * (3 + offset) + 2 * offset), 2, $sformatf("straddling entry %0d", offset));
      cold_then_warm(dense + 48'(32 * (5 + offset) + 2 * offset), 2, $sformatf("dense entry %0d", offset));
    end

    // Gaps in the fetch stream across straddles
    fetch_gap_percent = 50;
    credit_mode       = CREDIT_IMMEDIATE;
    run_stream(straddle, straddle + 48'(32 * 40), 0, 0, "straddling with gaps");
    run_stream(dense + 48'd6, dense + 48'(32 * 48), 0, 0, "dense with gaps");
    fetch_gap_percent = 0;

    // Straddling instruction issued alone
    // Windows are presented one at a time, so each last instruction waits for the next window and
    // issues alone. Across these windows it takes every position of its line.
    fetch_step  = 1;
    fetch_pause = 0;
    redirect(alone, 0, 0, alone + 48'(32 * 32));
    for (int w = 0; w < 32; w++) begin
      wait_quiet(20);
      @(posedge clk);
      fetch_pause = 0;
    end
    fetch_step  = 0;
    fetch_pause = 0;
    wait_quiet();
    check_drained("straddling instruction issued alone");
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(30);
    run_stream(alone, alone + 48'(32 * 32), 0, 0, "lines with an instruction issued alone");
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "a window decoded one window at a time missed on its warm pass");
    consume_store_arm("instruction issued alone");

    // Duplicate line
    // Line B of a window entered at halfword 0 is already cached, with a bad op, from an entry at
    // halfword 8. The window's fill must rewrite that way, because a second copy in another way
    // would leave the bad one in the lower way, which the lookup reads.
    invalidate_all("before the duplicate line check");
    ahb_write(REG_INJECT, 32'h0000_3002);
    cycles(30);
    run_stream(duplicate + 48'd16, duplicate + 48'd32, 0, 0, "line from halfword 8");
    wait_inject_clear(32'h2, 20, "line from halfword 8");
    run_stream(duplicate, duplicate + 48'd32, 0, 0, "window from halfword 0 with line B cached");
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(30);
    run_stream(duplicate, duplicate + 48'd32, 0, 0, "window from halfword 0 again");
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "window from halfword 0 missed after its fill");
    consume_store_arm("duplicate line");
    expect_counters("compressed", 0, 0);
  endtask

  // -------------------------------------------------------------------------
  // errors: parity at every source, retry to op_flag, counters
  // -------------------------------------------------------------------------
  task automatic test_errors();
    logic [47:0] aligned;
    logic [47:0] straddle;
    logic [47:0] warm;
    logic [47:0] hard;
    logic [47:0] store;
    logic [47:0] queue;
    logic [47:0] same_set;
    logic [47:0] line_set;
    logic [47:0] stall;
    logic [47:0] chain;
    logic [47:0] faults;
    logic [47:0] carry;
    logic [47:0] staged;
    longint      refetches;
    longint      flags;
    longint      fence_cycle;
    logic [47:0] marked_pc;
    logic [47:0] tags;
    logic [47:0] banked;
    logic [47:0] filler;
    longint      latency;
    int          line_in_way [4];

    aligned  = 48'h0000_4000_0000;
    straddle = 48'h0000_4100_0000;
    warm     = 48'h0000_4200_0000;
    hard     = 48'h0000_4300_0000;
    store    = 48'h0000_4400_0000;
    queue    = 48'h0000_4500_0000;
    same_set = 48'h0000_4600_0020;
    stall    = 48'h0000_4700_0000;
    chain    = 48'h0000_4800_0000;
    faults   = 48'h0000_4900_0000;
    carry    = 48'h7FFF_FFFF_FFC0;
    staged   = 48'h0000_4A00_0000;
    tags     = 48'h0000_4B00_0000;
    banked   = 48'h0000_4C00_0100;
    filler   = 48'h0000_4D00_0400;
    fill_code(0, aligned, 130, 0);
    for (int w = 0; w < 4; w++)
      fill_code(0, same_set + 48'(w * 'h800), 8, 0);
    fill_straddling(0, straddle, 80, 50);
    fill_code(0, warm, 40, 30);
    fill_code(0, hard, 40, 0);
    fill_code(0, store, 8, 0);
    fill_code(0, queue, 40, 30);
    fill_code(0, stall, 6, 0);
    for (int k = 0; k < 4; k++)
      fill_code(0, chain + 48'(k * 'h1000), 5, 0);
    fill_code(0, faults, 73, 0);
    fill_code(0, carry, 5, 30);
    for (int line = 0; line < 8; line++)
      fill_code(0, staged + 48'(line * 'h800), 2, 0);
    fill_code(0, staged + 48'h140, 2, 0);
    for (int line = 0; line < 4; line++)
      fill_code(0, tags + 48'(line * 'h800), 13, 0);
    for (int line = 0; line < 4; line++)
      fill_code(0, banked + 48'(line * 'h800), 1, 0);
    fill_code(0, filler, 2, 0);
    credit_mode = CREDIT_IMMEDIATE;

    // Fetch chunk on the port, every chunk position, cold windows
    for (int chunk = 0; chunk < 8; chunk++)
      corrupt_once[program_image::key(0, aligned + 48'(32 * (4 + 14 * chunk)))] = 8'(1 << chunk);
    refetches = refetch_count;
    run_stream(aligned, aligned + 48'(32 * 120), 0, 0, "fetch chunk");
    if (refetch_count - refetches != 8)
      fail($sformatf("fetch chunk: %0d refetches, expected 8", refetch_count - refetches));
    expect_counters("fetch chunk", 0, 0);

    // Straddling instruction: its second half in chunk 0 of the next window, first half in chunk 7
    for (int w = 4; w < 70; w += 13)
      corrupt_once[program_image::key(0, straddle + 48'(32 * w))] = 8'h01;
    for (int w = 10; w < 70; w += 13)
      corrupt_once[program_image::key(0, straddle + 48'(32 * w))] = 8'h80;
    run_stream(straddle, straddle + 48'(32 * 76), 0, 0, "straddle chunk");

    // Failing chunk ahead of the entry offset marks nothing
    corrupt_once[program_image::key(0, aligned + 48'(32 * 125))] = 8'h03;
    refetches = refetch_count;
    run_stream(aligned + 48'(32 * 125 + 16), aligned + 48'(32 * 128), 0, 0, "chunk before entry");
    if (refetch_count != refetches)
      fail("failing chunk ahead of the entry offset raised a refetch");
    expect_counters("straddle and entry", 0, 0);

    // Failing chunk on a window that hits
    run_stream(warm, warm + 48'(32 * 32), 0, 0, "warm cold pass");
    corrupt_once[program_image::key(0, warm + 48'(32 * 9))] = 8'h20;
    corrupt_once[program_image::key(0, warm + 48'(32 * 21))] = 8'h01;
    refetches = refetch_count;
    run_stream(warm, warm + 48'(32 * 32), 0, 0, "fetch chunk on hits");
    if (refetch_count - refetches != 2)
      fail($sformatf("fetch chunk on hits: %0d refetches, expected 2", refetch_count - refetches));

    // Hard fault: the refetched op is marked again and delivered with op_flag
    corrupt_always[program_image::key(0, hard + 48'(32 * 3))] = 8'h20;
    refetches = refetch_count;
    flags     = flag_count;
    run_stream(hard, hard + 48'(32 * 8), 0, 0, "hard fault");
    if (refetch_count - refetches != 1 || flag_count - flags != 1)
      fail($sformatf("hard fault: %0d refetches and %0d flagged ops, expected 1 and 1", refetch_count - refetches,
                     flag_count - flags));

    // A redirect cancels the retry state: the next error is refetched again
    refetches = refetch_count;
    flags     = flag_count;
    redirect(hard, 0, 0, hard + 48'(32 * 8));
    while (refetch_count == refetches)
      @(posedge clk);
    redirect(hard + 48'(32 * 3 + 4 * 5), 0, 0, hard + 48'(32 * 8));
    wait_quiet();
    check_drained("retry cancelled by a redirect");
    if (refetch_count - refetches != 2 || flag_count - flags != 1)
      fail($sformatf("retry after a redirect: %0d refetches and %0d flagged ops, expected 2 and 1",
                     refetch_count - refetches, flag_count - flags));
    corrupt_always.delete();
    expect_counters("hard fault", 0, 0);

    // Fetch buffer injection over AHB
    fetch_pause = 1;
    redirect(hard + 48'(32 * 20), 0, 0, hard + 48'(32 * 24));
    ahb_write(REG_INJECT, 32'h0000_0601);
    cycles(40);
    @(posedge clk);
    fetch_inject_chunk   = 6;
    fetch_inject_pending = 1;
    refetches            = refetch_count;
    fetch_pause          = 0;
    wait_quiet();
    check_drained("fetch buffer injection");
    wait_inject_clear(32'h1, 20, "fetch injection");
    if (refetch_count - refetches != 1)
      fail($sformatf("fetch buffer injection: %0d refetches, expected 1", refetch_count - refetches));

    // Fetch injection on a window dropped as a sweep starts
    // The injected window is accepted in the cycle of a redirect that follows a fenced one, so the
    // fetch buffer falls idle just as the injection is applied. The injection armed again during
    // the sweep must reach the first window after it.
    ahb_write(REG_INJECT, 32'h0000_0101);
    cycles(40);
    redirect(hard + 48'(32 * 26), 0, 1, hard + 48'(32 * 28));
    fence_cycle        = redirect_cycle;
    request_target     = hard + 48'(32 * 30);
    request_translated = 0;
    request_fence      = 0;
    request_limit      = hard + 48'(32 * 34);
    request_redirect   = 1;
    while (request_redirect)
      @(posedge clk);
    fetch_pause = 1;
    if (redirect_cycle != fence_cycle + 1)
      fail($sformatf("redirect %0d cycles after the fenced one, expected 1", redirect_cycle - fence_cycle));
    wait_inject_clear(32'h1, 20, "fetch injection on a dropped window");
    ahb_write(REG_INJECT, 32'h0000_0301);
    cycles(80);
    @(posedge clk);
    fetch_inject_chunk   = 3;
    fetch_inject_pending = 1;
    refetches            = refetch_count;
    fetch_pause          = 0;
    wait_quiet();
    check_drained("fetch injection after a sweep");
    wait_inject_clear(32'h1, 20, "fetch injection after a sweep");
    if (refetch_count - refetches != 1)
      fail($sformatf("fetch injection armed during a sweep: %0d refetches, expected 1", refetch_count - refetches));

    // Op store injection: the line filled next carries a bad op, found on the next hit
    ahb_write(REG_INJECT, 32'h0000_5002);
    cycles(40);
    run_stream(store, store + 48'd32, 0, 0, "store injection fill");
    wait_inject_clear(32'h2, 20, "store injection");
    marked_pc = store + 48'd20;
    @(posedge clk);
    model.force_mark(0, marked_pc);
    refetches = refetch_count;
    run_stream(store, store + 48'd32, 0, 0, "store injection hit");
    if (refetch_count - refetches != 1 || refetch_count == 0)
      fail("store injection raised no refetch on the hit");
    run_stream(store, store + 48'd32, 0, 0, "refilled line");
    expect_counters("store injection", 1, 0);

    // Bad op behind a full queue, in each slot
    // With rename stalled and 40 ops ahead of its group, the bad op waits at the queue input. It
    // counts once.
    run_stream(stall, stall + 48'(32 * 5), 0, 0, "lines ahead of the bad one");
    for (int slot = 0; slot < 4; slot++) begin
      ahb_write(REG_INJECT, 32'h0000_0002 | (32'(slot) << 12));
      cycles(40);
      run_stream(stall + 48'(32 * 5), stall + 48'(32 * 6), 0, 0, "bad line behind a full queue");
      wait_inject_clear(32'h2, 20, "store injection behind a full queue");
      @(posedge clk);
      model.force_mark(0, stall + 48'(32 * 5 + 4 * slot));
      corrupt_on_refetch = 1;
      credit_mode        = CREDIT_HOLD;
      refetches          = refetch_count;
      redirect(stall, 0, 0, stall + 48'(32 * 6));
      cycles(150);
      if (outstanding_ops() != RENAME_CREDITS || refetch_count != refetches)
        fail($sformatf("bad op in slot %0d behind a full queue: %0d ops sent and %0d refetches with rename stalled",
                       slot, outstanding_ops(), refetch_count - refetches));
      credit_mode = CREDIT_IMMEDIATE;
      wait_quiet();
      check_drained("bad line behind a full queue");
      if (refetch_count - refetches != 1)
        fail($sformatf("bad op in slot %0d behind a full queue: %0d refetches, expected 1", slot,
                       refetch_count - refetches));
    end
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(40);
    run_stream(stall + 48'(32 * 5), stall + 48'(32 * 6), 0, 0, "line of the op refetched from the queue");
    wait_inject_clear(32'h2, 20, "line of the op refetched from the queue was not invalidated");
    expect_counters("store injection behind a full queue", 5, 0);

    // Queue injection: an op written into a queue entry carries bad parity
    credit_mode = CREDIT_HOLD;
    ahb_write(REG_INJECT, 32'h0000_0004);
    cycles(40);
    @(posedge clk);
    model.wildcard_marks = 1;
    refetches            = refetch_count;
    flags                = flag_count;
    redirect(queue, 0, 0, queue + 48'(32 * 30));
    cycles(80);
    credit_mode = CREDIT_IMMEDIATE;
    wait_quiet();
    check_drained("queue injection");
    wait_inject_clear(32'h4, 20, "queue injection");
    if (model.wildcard_marks != 0 || refetch_count - refetches != 1)
      fail($sformatf("queue injection: %0d refetches, expected 1", refetch_count - refetches));
    @(posedge clk);
    model.wildcard_marks = 0;
    expect_counters("queue injection", 5, 1);

    // A refetch from a line invalidates that line alone; the refetched window is not filled
    invalidate_all("before the line invalidation check");
    for (int bad = 0; bad < 4; bad++) begin
      line_set = same_set + 48'(64 * bad);
      for (int w = 0; w < 4; w++) begin
        if (w == bad) begin
          ahb_write(REG_INJECT, 32'h0000_5002);
          cycles(40);
        end
        run_stream(line_set + 48'(w * 'h800), line_set + 48'(w * 'h800 + 32), 0, 0, "four lines of a set");
        if (w == bad)
          wait_inject_clear(32'h2, 20, "store injection");
      end
      ahb_write(REG_INJECT, 32'h0000_2002);
      cycles(40);
      if (bad % 2 == 1) begin
        for (int w = 0; w < 4; w++) begin
          if (w != bad)
            run_stream(line_set + 48'(w * 'h800), line_set + 48'(w * 'h800 + 32), 0, 0, "other lines before");
        end
        ahb_expect(REG_INJECT, 32'h2, 32'h2, "four lines filled into an empty set do not all stay");
      end
      @(posedge clk);
      model.force_mark(0, line_set + 48'(bad * 'h800 + 20));
      corrupt_on_refetch = 1;
      refetches          = refetch_count;
      run_stream(line_set + 48'(bad * 'h800), line_set + 48'(bad * 'h800 + 32), 0, 0, "refetch from a line");
      if (refetch_count - refetches != 1)
        fail("hit on a line with a bad op raised no refetch");
      for (int w = 0; w < 4; w++) begin
        if (w != bad)
          run_stream(line_set + 48'(w * 'h800), line_set + 48'(w * 'h800 + 32), 0, 0, "other lines after");
      end
      ahb_expect(REG_INJECT, 32'h2, 32'h2,
                 $sformatf("a refetch from line %0d invalidated another line of its set", bad));
      run_stream(line_set + 48'(bad * 'h800), line_set + 48'(bad * 'h800 + 32), 0, 0, "refetched line");
      wait_inject_clear(32'h2, 20, "refetched line was not invalidated");
      consume_store_arm("line invalidation check");
    end
    expect_counters("line invalidation", 9, 1);

    // Refetch from each line register, and from each slot
    for (int k = 0; k < 4; k++) begin
      int slot;

      slot     = (k + 2) % 4;
      line_set = chain + 48'(k * 'h1000);
      invalidate_all("before the line register check");
      if (k > 0)
        run_stream(line_set, line_set + 48'(32 * k), 0, 0, "lines ahead of the bad one");
      run_stream(line_set + 48'(32 * (k + 1)), line_set + 48'(32 * 5), 0, 0, "lines behind the bad one");
      ahb_write(REG_INJECT, 32'h0000_0002 | (32'(slot) << 12));
      cycles(40);
      run_stream(line_set + 48'(32 * k), line_set + 48'(32 * (k + 1)), 0, 0, "bad line");
      wait_inject_clear(32'h2, 20, "store injection");
      @(posedge clk);
      model.force_mark(0, line_set + 48'(32 * k + 4 * slot));
      corrupt_on_refetch = 1;
      refetches          = refetch_count;
      run_stream(line_set, line_set + 48'(32 * 5), 0, 0, "refetch from a line register");
      if (refetch_count - refetches != 1)
        fail($sformatf("bad op in the line of window %0d of a stream raised %0d refetches", k,
                       refetch_count - refetches));
      ahb_write(REG_INJECT, 32'h0000_0002);
      cycles(40);
      for (int w = 0; w < 5; w++) begin
        if (w != k)
          run_stream(line_set + 48'(32 * w), line_set + 48'(32 * (w + 1)), 0, 0, "other lines of the stream");
      end
      ahb_expect(REG_INJECT, 32'h2, 32'h2,
                 $sformatf("a refetch from the line of window %0d of a stream invalidated another line", k));
      run_stream(line_set + 48'(32 * k), line_set + 48'(32 * (k + 1)), 0, 0, "line of the refetched op");
      wait_inject_clear(32'h2, 20, "line of the refetched op was not invalidated");
    end
    expect_counters("line registers", 13, 1);

    // Refetch decided while a younger miss line is staged for the same tag macro
    // After a sweep every set has the same replacement tree, and the marked line and the four lines
    // of the set after it are filled in the same order. The next victim of a 3-bit tree after four
    // fills is the way of the first, so the younger window's fill and the refetch invalidation want
    // the same tag macro. Rename holds every credit until a chosen cycle, which moves the refetch
    // decision across the cycles around that fill.
    for (int release_cycle = 4; release_cycle <= 10; release_cycle++) begin
      invalidate_all("before the staged fill check");
      for (int line = 0; line < 4; line++) begin
        if (line == 0) begin
          ahb_write(REG_INJECT, 32'h0000_1002);
          cycles(40);
        end
        run_stream(staged + 48'(line * 'h800), staged + 48'(line * 'h800 + 32), 0, 0, "marked set");
        if (line == 0)
          wait_inject_clear(32'h2, 20, "store injection");
        run_stream(staged + 48'((line + 4) * 'h800 + 32), staged + 48'((line + 4) * 'h800 + 64), 0, 0,
                   "victim set");
      end
      @(posedge clk);
      model.force_mark(0, staged + 48'd4);

      // Sixteen ops from other sets leave the credit counter at zero
      credit_mode = CREDIT_HOLD;
      redirect(staged + 48'h140, 0, 0, staged + 48'h180);
      for (int i = 0; i < 200 && outstanding_ops() < RENAME_CREDITS; i++)
        @(posedge clk);
      if (outstanding_ops() != RENAME_CREDITS)
        fail($sformatf("staged fill: %0d ops sent with rename stalled, expected %0d", outstanding_ops(),
                       RENAME_CREDITS));

      // The marked op waits behind one op for a credit, while the next window misses
      refetches = refetch_count;
      redirect(staged, 0, 0, staged + 48'd64);
      cycles(release_cycle);
      credit_mode = CREDIT_IMMEDIATE;
      wait_quiet();
      check_drained("refetch against a staged fill");
      if (refetch_count - refetches != 1)
        fail($sformatf("staged fill, credits %0d cycles after the redirect: %0d refetches, expected 1",
                       release_cycle, refetch_count - refetches));

      // A fill written without its tag would leave old tags over new ops
      for (int line = 0; line < 4; line++)
        run_stream(staged + 48'((line + 4) * 'h800 + 32), staged + 48'((line + 4) * 'h800 + 64), 0, 0,
                   "victim set after the refetch");
    end
    expect_counters("staged fill", 20, 1);

    // Refetch PC carry through every upper bit
    corrupt_once[program_image::key(0, carry + 48'd64)] = 8'h04;
    refetches = refetch_count;
    run_stream(carry + 48'd4, carry + 48'(32 * 4), 0, 0, "refetch past 0x800000000000");
    if (refetch_count - refetches != 1)
      fail($sformatf("refetch past 0x800000000000: %0d refetches, expected 1", refetch_count - refetches));

    // Counters past 64
    for (int w = 0; w < 72; w++)
      corrupt_always[program_image::key(0, faults + 48'(32 * w))] = 8'(1 << (w % 8));
    refetches = refetch_count;
    flags     = flag_count;
    run_stream(faults, faults + 48'(32 * 72), 0, 0, "hard faults");
    corrupt_always.delete();
    if (refetch_count - refetches != 72 || flag_count - flags != 72)
      fail($sformatf("hard faults in 72 windows: %0d refetches and %0d flagged ops", refetch_count - refetches,
                     flag_count - flags));
    expect_counters("hard faults", 20, 1);

    // Tag word parity
    // Every fill writes the reserved bit TAG_RESERVED_BIT as 0, so a tag macro whose read bit there
    // is stuck at 1 fails parity in every word of its way. Sets 0 to 11 each take four lines in the
    // same order after a sweep, so line i sits in the same way in every set.
    invalidate_all("before the tag parity check");
    for (int set = 0; set < 12; set++)
      for (int line = 0; line < 4; line++)
        run_stream(tags + 48'(line * 'h800 + 32 * set), tags + 48'(line * 'h800 + 32 * set + 32), 0, 0,
                   "four lines of a set");

    // With the cache disabled, a lookup of set w with tag way w failing invalidates that way alone.
    // Once enabled again, the lines of the set are looked up in order until one misses: that one
    // was in way w.
    for (int way = 0; way < 4; way++) begin
      cache_disabled = 1;
      ahb_write(REG_CONTROL, 32'h0);
      cycles(10);
      stick_tag_bit(way, TAG_RESERVED_BIT, 1'b1);
      probe_window(tags + 48'(32 * way), latency, "lookup with a failing tag way, cache disabled");
      tag_errors++;
      release_faults("tag parity, cache disabled");
      ahb_write(REG_CONTROL, 32'h1);
      cycles(10);
      cache_disabled = 0;
      line_in_way[way] = -1;
      for (int line = 0; line < 4 && line_in_way[way] < 0; line++) begin
        probe_window(tags + 48'(line * 'h800 + 32 * way), latency, "set after a tag parity error");
        if (latency > HIT_LATENCY)
          line_in_way[way] = line;
      end
      if (line_in_way[way] < 0)
        fail($sformatf("tag parity: every line of set %0d still hits after tag way %0d failed", way, way));
      for (int other = 0; other < way; other++)
        if (line_in_way[way] >= 0 && line_in_way[other] == line_in_way[way])
          fail($sformatf("tag parity: line %0d of its set was invalidated for a failure in way %0d and in way %0d",
                         line_in_way[way], other, way));
    end
    $display("tag parity: lines %0d, %0d, %0d and %0d of each set sit in ways 0 to 3", line_in_way[0], line_in_way[1],
             line_in_way[2], line_in_way[3]);
    ahb_expect(REG_TAG_ERRORS, 32'hFFFF_FFFF, 32'(tag_errors), "tag parity, cache disabled");

    // With the cache enabled, the line in the failing way is served as a miss, while a line in
    // another way of a set with the same failure still hits
    for (int way = 0; way < 4; way++) begin
      if (line_in_way[way] < 0)
        continue;
      stick_tag_bit(way, TAG_RESERVED_BIT, 1'b1);
      probe_window(tags + 48'(line_in_way[way] * 'h800 + 32 * (4 + way)), latency, "line in the failing tag way");
      if (latency <= HIT_LATENCY)
        fail($sformatf("tag parity: line in failing tag way %0d hit, %0d cycles", way, latency));
      probe_window(tags + 48'(((line_in_way[way] + 1) % 4) * 'h800 + 32 * (8 + way)), latency,
                   "line in a good tag way");
      if (latency > HIT_LATENCY)
        fail($sformatf("tag parity: line in a good way missed, %0d cycles, while way %0d failed", latency, way));
      tag_errors += 2;
      release_faults("tag parity, cache enabled");
      ahb_expect(REG_TAG_ERRORS, 32'hFFFF_FFFF, 32'(tag_errors), $sformatf("tag parity in way %0d", way));
    end

    // Two failing ways count twice in one lookup
    stick_tag_bit(1, TAG_RESERVED_BIT, 1'b1);
    stick_tag_bit(2, TAG_RESERVED_BIT, 1'b1);
    probe_window(tags + 48'(32 * 12), latency, "lookup with two failing tag ways");
    tag_errors += 2;
    release_faults("two failing tag ways");
    expect_counters("tag parity", 20, 1);

    // Refetch of an op read from each queue bank, from a line in each way
    // With no credit left, line A of the window is written to the queue after the redirect's flush,
    // so op k sits in bank k. The bad line is fill number position of its swept set, which puts it in
    // a different way for each position. The refetch must invalidate that line and no other.
    for (int bank = 0; bank < 4; bank++) begin
      for (int position = 0; position < 4; position++) begin
        logic [47:0] bad_line;

        bad_line = banked + 48'(position * 'h800);
        invalidate_all("before the queue bank check");
        for (int line = 0; line <= position; line++) begin
          if (line == position) begin
            ahb_write(REG_INJECT, 32'h0000_0002 | (32'(bank) << 12));
            cycles(40);
          end
          run_stream(banked + 48'(line * 'h800), banked + 48'(line * 'h800 + 32), 0, 0, "lines of the set");
          if (line == position)
            wait_inject_clear(32'h2, 20, "store injection");
        end
        @(posedge clk);
        model.force_mark(0, bad_line + 48'(4 * bank));

        credit_mode = CREDIT_HOLD;
        redirect(filler, 0, 0, filler + 48'd64);
        for (int i = 0; i < 200 && outstanding_ops() < RENAME_CREDITS; i++)
          @(posedge clk);
        if (outstanding_ops() != RENAME_CREDITS)
          fail($sformatf("queue bank check: %0d ops sent with rename stalled, expected %0d", outstanding_ops(),
                         RENAME_CREDITS));
        corrupt_on_refetch = 1;
        refetches          = refetch_count;
        redirect(bad_line, 0, 0, bad_line + 48'd32);
        cycles(20);
        credit_mode = CREDIT_IMMEDIATE;
        wait_quiet();
        check_drained("refetch from a queue bank");
        if (refetch_count - refetches != 1)
          fail($sformatf("bad op in queue bank %0d: %0d refetches, expected 1", bank, refetch_count - refetches));

        ahb_write(REG_INJECT, 32'h0000_0002);
        cycles(40);
        for (int line = 0; line < position; line++)
          run_stream(banked + 48'(line * 'h800), banked + 48'(line * 'h800 + 32), 0, 0, "other lines after");
        ahb_expect(REG_INJECT, 32'h2, 32'h2,
                   $sformatf("a refetch from queue bank %0d invalidated another line of its set", bank));
        run_stream(bad_line, bad_line + 48'd32, 0, 0, "line of the op refetched from a queue bank");
        wait_inject_clear(32'h2, 20, $sformatf("line of the op refetched from queue bank %0d was not invalidated",
                                               bank));
      end
    end
    expect_counters("refetch from each queue bank", 36, 1);
  endtask

  // -------------------------------------------------------------------------
  // redirects: marked head, refetch collisions, credits, translation mode
  // -------------------------------------------------------------------------
  task automatic test_redirects();
    logic [47:0] region;
    logic [47:0] marked;
    logic [47:0] other;
    logic [47:0] translated;
    logic [47:0] credit;
    logic [47:0] target;
    longint      refetches;
    longint      mark_cycle;
    real         rate;

    region     = 48'h0000_5000_0000;
    marked     = 48'h0000_5100_0000;
    other      = 48'h0000_5200_0000;
    translated = 48'h0000_5300_0000;
    credit     = 48'h0000_5400_0000;
    fill_code(0, region, 260, 30, 2);
    fill_code(1, region, 260, 30, 2);
    fill_code(0, marked, 40, 0);
    fill_code(0, other, 400, 25);
    fill_code(0, translated, 20, 40);
    fill_code(0, credit, 41, 0);
    fill_code(1, translated, 20, 40);
    fill_code(0, translated + 48'h0001_0000, 40, 40);
    fill_code(1, translated + 48'h0001_0000, 40, 40);

    // Random redirects, credits returned late, gaps, informational redirect_pc
    credit_mode        = CREDIT_RANDOM;
    credit_percent     = 40;
    fetch_gap_percent  = 15;
    redirect_pc_random = 1;
    for (int i = 0; i < 60; i++) begin
      target = region + 48'(2 * rng.below(16 * 250));
      redirect(target, rng.chance(30), rng.chance(10), window_base(target) + 48'(32 * (1 + rng.below(10))));
      cycles(rng.below(40));
    end
    wait_quiet();
    check_drained("random redirects");

    // Back-to-back redirects
    for (int i = 0; i < 8; i++)
      redirect(region + 48'(64 * i + 6), 0, 0, region + 48'(64 * i + 256));
    wait_quiet();
    check_drained("back-to-back redirects");
    redirect_pc_random = 0;
    fetch_gap_percent  = 0;
    credit_mode        = CREDIT_IMMEDIATE;

    // Redirect against a marked op near or at the head, swept over the cycles after the bad window
    for (int delay = 0; delay < 24; delay++) begin
      corrupt_once[program_image::key(0, marked + 48'(32 * (1 + delay % 3)))] = 8'(1 << (delay % 8));
      redirect(marked, 0, 0, marked + 48'(32 * 8));
      mark_cycle = last_bad_accept_cycle;
      while (last_bad_accept_cycle == mark_cycle)
        @(posedge clk);
      cycles(delay);
      refetches = refetch_count;
      redirect(other + 48'(32 * delay), 0, 0, other + 48'(32 * (delay + 3)));
      wait_quiet();
      check_drained("redirect against a marked op");
      corrupt_once.delete();
    end

    // Redirect in the same cycle as refetch_valid, and in the cycles after it
    for (int after = 0; after < 4; after++) begin
      corrupt_once[program_image::key(0, marked + 48'(32 * 2))] = 8'h10;
      refetches = refetch_count;
      @(posedge clk);
      collide_target      = other + 48'(32 * (40 + after));
      collide_limit       = other + 48'(32 * (44 + after));
      redirect(marked, 0, 0, marked + 48'(32 * 6));
      redirect_on_refetch = (after == 0);
      while (refetch_count == refetches)
        @(posedge clk);
      if (after > 0) begin
        cycles(after - 1);
        redirect(other + 48'(32 * (40 + after)), 0, 0, other + 48'(32 * (44 + after)));
      end
      wait_quiet();
      check_drained("redirect against refetch");
      if (after == 0 && refetch_cycle != redirect_cycle)
        fail("redirect did not meet refetch_valid in its cycle");
      redirect_on_refetch = 0;
      corrupt_once.delete();
    end

    // Credits at zero: exactly RENAME_CREDITS ops go out, then a redirect drops the queued ones
    wait_quiet();
    credit_mode = CREDIT_HOLD;
    redirect(other + 48'(32 * 100), 0, 0, other + 48'(32 * 200));
    cycles(150);
    if (outstanding_ops() != RENAME_CREDITS)
      fail($sformatf("credits held: %0d ops outstanding, expected %0d", outstanding_ops(), RENAME_CREDITS));
    redirect(other + 48'(32 * 220), 0, 0, other + 48'(32 * 240));
    cycles(60);
    if (outstanding_ops() != RENAME_CREDITS)
      fail("ops sent with no credits across a redirect");
    credit_mode = CREDIT_IMMEDIATE;
    wait_quiet();
    check_drained("credits returned after a redirect");

    // Credits at the maximum: the block holds all of them and uses all of them
    if (outstanding_ops() != 0)
      fail("credits not all returned");
    credit_mode = CREDIT_HOLD;
    redirect(other + 48'(32 * 260), 0, 0, other + 48'(32 * 300));
    cycles(150);
    if (outstanding_ops() != RENAME_CREDITS)
      fail($sformatf("credits at maximum: %0d ops sent, expected %0d", outstanding_ops(), RENAME_CREDITS));
    credit_mode    = CREDIT_RANDOM;
    credit_percent = 20;
    cycles(100);
    credit_mode = CREDIT_IMMEDIATE;
    wait_quiet();
    check_drained("credits at maximum");

    // Redirects into a hit stream
    // Rename discards the old stream's ops, those on the pins in the redirect cycle included, and
    // returns a credit for each.
    run_stream(credit, credit + 48'(32 * 40), 0, 0, "credit region cold");
    redirects_with_ops = 0;
    for (int i = 0; i < 40; i++) begin
      credit_mode  = (i % 4 == 3) ? CREDIT_DELAYED : CREDIT_IMMEDIATE;
      credit_delay = 1 + i % 3;
      redirect(credit + 48'(32 * (i % 16) + 4 * (i % 8)), 0, 0, credit + 48'(32 * 40));
      if (i % 5 != 4)
        wait_for_ops(4 + i % 11, 500);
    end
    credit_mode = CREDIT_IMMEDIATE;
    wait_quiet();
    check_drained("redirects into a hit stream");
    if (redirects_with_ops < 24)
      fail($sformatf("only %0d of 40 redirects met ops on the pins", redirects_with_ops));

    // RENAME_CREDITS ops with rename stalled
    credit_mode = CREDIT_HOLD;
    redirect(credit, 0, 0, credit + 48'(32 * 40));
    cycles(100);
    if (outstanding_ops() != RENAME_CREDITS)
      fail($sformatf("after redirects into a hit stream: %0d ops sent with rename stalled, expected %0d",
                     outstanding_ops(), RENAME_CREDITS));
    credit_mode = CREDIT_IMMEDIATE;
    wait_quiet();
    check_drained("credits held after redirects");

    // Four ops a cycle again
    measure_low  = credit;
    measure_high = credit + 48'(32 * 40);
    measure_ops  = 0;
    measure_on   = 1;
    run_stream(credit, credit + 48'(32 * 40), 0, 0, "hit stream after redirects");
    measure_on = 0;
    rate       = real'(measure_ops) / real'(measure_last_cycle - measure_first_cycle + 1);
    $display("hit stream after %0d redirects with ops on the pins: %0.3f ops per cycle", redirects_with_ops, rate);
    if (rate < 4.0)
      fail($sformatf("hit stream after redirects: %0.3f ops per cycle, expected 4", rate));

    // Translation mode: the same PCs untranslated and translated hold different code
    run_stream(translated, translated + 48'(32 * 16), 0, 0, "untranslated fill");
    run_stream(translated, translated + 48'(32 * 16), 1, 0, "translated after untranslated");
    run_stream(translated, translated + 48'(32 * 16), 0, 0, "untranslated again");
    run_stream(translated, translated + 48'(32 * 16), 1, 0, "translated again");
    run_stream(translated + 48'd10, translated + 48'(32 * 16), 1, 1, "translated fenced");
    run_stream(translated + 48'd10, translated + 48'(32 * 16), 0, 0, "untranslated after fence");

    // Mode switch while the previous stream's fill of the same window is in flight
    for (int delay = 0; delay < 32; delay++) begin
      target = translated + 48'h0001_0000 + 48'(64 * (delay % 16)) + 48'(2 * (delay % 12));
      redirect(target, delay / 16, 0, window_base(target) + 48'(32 * (1 + 3 * (delay % 2))));
      cycles(delay % 16);
      redirect(target, !(delay / 16), 0, window_base(target) + 48'd32);
      wait_quiet();
      check_drained("mode switch during a fill");
    end

    // Redirect in the first cycle after rst_n, then an error that checks refetch_pc
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    cycles(10);
    corrupt_once[program_image::key(0, marked + 48'(32 * 2))] = 8'h40;
    request_target     = marked + 48'd4;
    request_translated = 0;
    request_fence      = 0;
    request_limit      = marked + 48'(32 * 6);
    request_redirect   = 1;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    refetches = refetch_count;
    wait_quiet(40, 2000);
    check_drained("redirect after reset");
    if (refetch_count != 1)
      fail($sformatf("redirect after reset: %0d refetches, expected 1", refetch_count));
    expect_counters("after reset", 0, 0);
  endtask

  // -------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, and an access right after it
  // -------------------------------------------------------------------------
  task automatic test_resets();
    logic [47:0] region;
    logic [47:0] after;
    logic [31:0] data;
    bit          error;
    real         release_time;

    region = 48'h0000_6000_0000;
    after  = 48'h0000_6100_0000;
    fill_code(0, region, 300, 30);
    fill_code(0, after, 40, 20);
    credit_mode       = CREDIT_RANDOM;
    credit_percent    = 60;
    fetch_gap_percent = 10;

    // Some history in the counters
    corrupt_once[program_image::key(0, region + 48'(32 * 3))] = 8'h04;
    run_stream(region, region + 48'(32 * 20), 0, 0, "before resets");
    expect_counters("before resets", 0, 0);

    // rst_n alone in mid-traffic, fabric registers alive, core registers ERROR
    redirect(region + 48'(32 * 30), 0, 0, region + 48'(32 * 250));
    cycles(150 + rng.below(20));
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(4);
    ahb_read(REG_STATUS, data, 1);
    ahb_write(REG_COMMAND, 32'h1, 1);
    ahb_read(REG_FETCH_ERRORS, data, 1);
    ahb_write(REG_INJECT, 32'h0000_3500);
    ahb_expect(REG_INJECT, 32'h7707, 32'h0000_3500, "fabric register during rst_n");
    ahb_write(REG_INJECT, 32'h0);
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL during rst_n");
    cycles(5);

    // A window and a redirect in the first cycle after release
    @(posedge clk);
    start_fetch(after + 48'd6, 0, after + 48'(32 * 30));
    corrupt_once[program_image::key(0, after + 48'(32 * 4))] = 8'h08;
    request_target     = after + 48'd6;
    request_translated = 0;
    request_fence      = 0;
    request_limit      = after + 48'(32 * 30);
    request_redirect   = 1;
    #(period_ns / 4.0);
    rst_n        = 1'b1;
    release_time = $realtime;
    @(posedge hclk);
    ahb_read(REG_STATUS, data, 1);
    while ($realtime < release_time + 5.0 * hclk_period_ns)
      @(posedge hclk);
    ahb_read(REG_STATUS, data, 0);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %08h during the sweep after rst_n, expected invalidate_busy", data));
    wait_quiet(40, 5000);
    check_drained("stream after rst_n");
    if (refetch_count != 1)
      fail($sformatf("after rst_n: %0d refetches, expected 1", refetch_count));
    expect_counters("after rst_n", 0, 0);

    // hresetn alone in mid-traffic; write then read CONTROL in the first cycle after it
    cache_disabled = 1;
    ahb_write(REG_CONTROL, 32'h0);
    ahb_write(REG_INJECT, 32'h0000_7700);
    corrupt_once[program_image::key(0, region + 48'(32 * 60))] = 8'h02;
    redirect(region + 48'(32 * 40), 0, 0, region + 48'(32 * 280));
    cycles(60);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_idle();
    repeat (6) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
        fail("hreadyout, hresp or hrdata not at 1, OKAY and 0 during hresetn");
    end
    hresetn = 1'b1;
    hsel    = 1'b1;
    htrans  = 2'b10;
    haddr   = REG_CONTROL;
    hwrite  = 1'b1;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("write in the first cycle after hresetn was not taken with no wait state");
    hwdata         = 32'h0;
    ahb_data_phase = 1;
    ahb_idle();
    ahb_wait_data(error);
    if (error)
      fail("write in the first cycle after hresetn got ERROR");
    @(negedge hclk);
    ahb_data_phase = 0;
    ahb_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL written in the first cycle after hresetn");
    ahb_expect(REG_INJECT, 32'h7707, 32'h0, "INJECT after hresetn");
    ahb_write(REG_CONTROL, 32'h1);
    cycles(20);
    cache_disabled = 0;
    wait_quiet();
    check_drained("traffic across hresetn");
    expect_counters("counters across hresetn", 0, 0);

    // Short hresetn pulses, each followed by a core register read in the first cycle after it
    for (int hold = 1; hold <= 3; hold++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      ahb_idle();
      repeat (hold) @(negedge hclk);
      hresetn = 1'b1;
      hsel    = 1'b1;
      htrans  = 2'b10;
      haddr   = REG_FETCH_ERRORS;
      hwrite  = 1'b0;
      @(negedge hclk);
      ahb_idle();
      ahb_data_phase = 1;
      ahb_wait_data(error);
      @(negedge hclk);
      ahb_data_phase = 0;
      if (error)
        fail($sformatf("core register read in the first cycle after a %0d-cycle hresetn got ERROR", hold));
      if (ahb_waits < 5 || ahb_waits > 6)
        fail($sformatf("core register read in the first cycle after a %0d-cycle hresetn took %0d wait states", hold,
                       ahb_waits));
      ahb_read(REG_STATUS, data, 0);
      ahb_write(REG_COMMAND, 32'h0, 0);
      expect_counters($sformatf("counters after a %0d-cycle hresetn", hold), 0, 0);
    end

    // hresetn during a core register read
    // The read in the first cycle after it returns its own register, not the snapshot taken for the
    // interrupted one.
    if (refetch_count == 0)
      fail("no refetch before the interrupted reads, so REFETCHES and STATUS cannot be told apart");
    for (int phase = 0; phase < 8; phase++) begin
      for (int hold = 1; hold <= 2; hold++) begin
        logic [11:0] first_address;
        logic [11:0] second_address;
        logic [31:0] expected;

        first_address  = (hold == 1) ? REG_REFETCHES : REG_STATUS;
        second_address = (hold == 1) ? REG_STATUS : REG_REFETCHES;
        expected       = (hold == 1) ? 32'h0 : 32'(refetch_count);
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = first_address;
        hwrite = 1'b0;
        @(negedge hclk);
        ahb_idle();
        ahb_data_phase = 1;
        repeat (phase) @(negedge hclk);
        hresetn        = 1'b0;
        ahb_data_phase = 0;
        repeat (hold) @(negedge hclk);
        hresetn = 1'b1;
        hsel    = 1'b1;
        htrans  = 2'b10;
        haddr   = second_address;
        hwrite  = 1'b0;
        @(negedge hclk);
        ahb_idle();
        ahb_data_phase = 1;
        ahb_wait_data(error);
        data = hrdata;
        @(negedge hclk);
        ahb_data_phase = 0;
        if (error || data !== expected || ahb_waits < 5)
          fail($sformatf("read of %03h after a %0d-cycle hresetn %0d cycles into a read of %03h: %s %08h after %0d wait states, expected %08h after at least 5",
                         second_address, hold, phase, first_address, error ? "ERROR" : "OKAY", data, ahb_waits,
                         expected));
      end
    end
    expect_counters("counters after interrupted reads", 0, 0);

    // rst_n during the wait states of a core register read
    redirect(region + 48'(32 * 200), 0, 0, region + 48'(32 * 260));
    cycles(40);
    fork
      ahb_read(REG_FETCH_ERRORS, data, 1);
      begin
        wait (ahb_data_phase);
        #0.6;
        rst_n = 1'b0;
      end
    join
    cycles(4);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cycles(SWEEP_CYCLES + 10);
    run_stream(region + 48'(32 * 200), region + 48'(32 * 230), 0, 0, "after a reset during wait states");

    // rst_n again at a different phase, then AHB access to core registers once out of reset
    redirect(region + 48'(32 * 100), 0, 0, region + 48'(32 * 200));
    cycles(77);
    #(period_ns * 0.7);
    rst_n = 1'b0;
    cycles(3);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cycles(SWEEP_CYCLES + 30);
    expect_counters("after the second rst_n", 0, 0);
    run_stream(region + 48'(32 * 100), region + 48'(32 * 140), 0, 0, "after the second rst_n");

    // rst_n in a cycle with ops and fetch_ready
    credit_mode = CREDIT_IMMEDIATE;
    redirect(region + 48'(32 * 100), 0, 0, region + 48'(32 * 140));
    for (int i = 0; i < 2000 && !(op_valid !== 4'h0 && fetch_ready === 1'b1); i++) begin
      @(negedge clk);
      #(period_ns / 8.0);
    end
    if (op_valid === 4'h0 || fetch_ready !== 1'b1)
      fail("no cycle with ops and fetch_ready to meet with rst_n");
    rst_n = 1'b0;
    cycles(3);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cycles(SWEEP_CYCLES + 10);

    // rst_n in a refetch cycle
    corrupt_once[program_image::key(0, region + 48'(32 * 106))] = 8'h10;
    redirect(region + 48'(32 * 100), 0, 0, region + 48'(32 * 140));
    for (int i = 0; i < 2000 && refetch_valid !== 1'b1; i++) begin
      @(negedge clk);
      #(period_ns / 8.0);
    end
    if (refetch_valid !== 1'b1)
      fail("no refetch to meet with rst_n");
    rst_n = 1'b0;
    cycles(3);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cycles(SWEEP_CYCLES + 10);
    run_stream(region + 48'(32 * 100), region + 48'(32 * 140), 0, 0, "after rst_n in a refetch cycle");

    // rst_n with a flagged op on the pins
    corrupt_always[program_image::key(0, region + 48'(32 * 110))] = 8'h02;
    redirect(region + 48'(32 * 100), 0, 0, region + 48'(32 * 140));
    for (int i = 0; i < 2000 && op_flag[0] !== 1'b1; i++) begin
      @(negedge clk);
      #(period_ns / 8.0);
    end
    if (op_flag[0] !== 1'b1)
      fail("no flagged op to meet with rst_n");
    rst_n = 1'b0;
    corrupt_always.delete();
    cycles(3);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    cycles(SWEEP_CYCLES + 10);

    // Redirects at the end of the sweep after rst_n
    wait_quiet();
    for (int fence = 0; fence < 2; fence++) begin
      cycles(20);
      #(period_ns * 0.6);
      rst_n = 1'b0;
      cycles(3);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      sweep_end(1, fence != 0, fence == 0, region + 48'(32 * 150), region + 48'(32 * 170),
                fence != 0 ? "fenced redirect in the last cycle of the sweep after rst_n"
                           : "redirect before the end of the sweep after rst_n");
    end

    // rst_n in test mode, which bypasses the reset synchronizer
    test_mode = 1'b1;
    redirect(region + 48'(32 * 150), 0, 0, region + 48'(32 * 250));
    cycles(60);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    cycles(3);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_quiet(40, 5000);
    check_drained("stream across rst_n in test mode");
    test_mode = 1'b0;
    run_stream(region + 48'(32 * 150), region + 48'(32 * 190), 0, 0, "after rst_n in test mode");
    fetch_gap_percent = 0;
    credit_mode       = CREDIT_IMMEDIATE;
  endtask

  // -------------------------------------------------------------------------
  // reset_read: rst_n falling at each point of a counter read, first edges served after rst_n
  // -------------------------------------------------------------------------
  // The design sees both edges of clk and the rising edges of hclk. Between an address phase driven
  // at a falling hclk edge and end_time, this returns the middle of gap number index between those
  // edges, or a negative time when there are fewer gaps. Edges less than 20 ps apart count as one.
  function automatic real edge_gap_middle(real start_time, real end_time, int index);
    real clk_period;
    real edge_time;
    real previous;
    real edges [$];
    int  gap;

    clk_period = last_edge_time - previous_edge_time;
    for (edge_time = last_edge_time; edge_time < end_time; edge_time += clk_period / 2.0)
      if (edge_time > start_time)
        edges.push_back(edge_time);
    for (edge_time = start_time + hclk_period_ns / 2.0; edge_time < end_time; edge_time += hclk_period_ns)
      edges.push_back(edge_time);
    edges.push_back(end_time);
    edges.sort();

    previous = start_time;
    gap      = 0;
    foreach (edges[i]) begin
      if (edges[i] - previous >= 0.02) begin
        if (gap == index)
          return (previous + edges[i]) / 2.0;
        gap++;
        previous = edges[i];
      end
    end
    return -1.0;
  endfunction

  // Three refetches, one from each of the first three windows
  // Each failing chunk is planted once the refetch before it is raised, because the windows fetched
  // ahead of a refetch are fetched again after it.
  task automatic make_refetches(logic [47:0] region);
    redirect(region, 0, 0, region + 48'(32 * 4));
    for (int w = 0; w < 3; w++) begin
      corrupt_once[program_image::key(0, region + 48'(32 * w))] = 8'h01;
      for (int i = 0; i < 200 && refetch_count <= w; i++)
        @(posedge clk);
    end
    if (refetch_count != 3)
      fail($sformatf("reset read: %0d refetches before the read, expected 3", refetch_count));
    cycles(3);
  endtask

  task automatic test_reset_read();
    logic [47:0] region;
    logic [31:0] data;
    logic [31:0] served;
    bit          error;
    int          access_cycles;
    int          errors_seen;
    int          points;
    real         address_time;
    real         fall_time;

    region = 48'h0000_6800_0000;
    fill_code(0, region, 4, 0);
    credit_mode = CREDIT_IMMEDIATE;
    make_refetches(region);

    // An undisturbed read gives the served value and the length of the access
    served = 32'(refetch_count);
    ahb_read(REG_REFETCHES, data);
    if (data !== served)
      fail($sformatf("reset read: REFETCHES %08h before the sweep, expected %08h", data, served));
    access_cycles = ahb_waits + 1;

    // rst_n falls once in each gap between clock edges, from the address phase to the end of the
    // access. A read that ends OKAY must carry the value that the core served.
    errors_seen = 0;
    points      = 0;
    forever begin
      @(negedge hclk);
      address_time = $realtime + hclk_period_ns / 2.0;
      fall_time    = edge_gap_middle($realtime, address_time + hclk_period_ns * access_cycles, points);
      if (fall_time < 0.0)
        break;
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = REG_REFETCHES;
      hwrite = 1'b0;
      fork
        begin
          @(negedge hclk);
          ahb_idle();
          ahb_data_phase = 1;
          ahb_wait_data(error);
          data = hrdata;
          @(negedge hclk);
          ahb_data_phase = 0;
        end
        begin
          #(fall_time - $realtime);
          rst_n = 1'b0;
          cycles(3);
          #(period_ns / 4.0);
          rst_n = 1'b1;
        end
      join
      points++;
      errors_seen += error;
      if (trace)
        $display("TRACE %0d reset read: rst_n fell %0.3f ns after the address phase, %s %08h", cycle,
                 fall_time - address_time, error ? "ERROR" : "OKAY", data);

      // An address phase sampled in reset has nothing served
      if (!error && (fall_time < address_time || data !== served))
        fail($sformatf("REFETCHES read with rst_n falling %0.3f ns after its address phase: OKAY %08h, expected ERROR%s",
                       fall_time - address_time, data,
                       fall_time < address_time ? "" : $sformatf(" or OKAY %08h", served)));

      // Counters are cleared by the core reset
      cycles(2);
      make_refetches(region);
    end
    $display("reset read: rst_n fell at %0d points of a %0d-cycle read, %0d ended ERROR and %0d OKAY", points,
             access_cycles, errors_seen, points - errors_seen);
    if (points < 4 * access_cycles)
      fail($sformatf("reset read: only %0d points in a %0d-cycle read", points, access_cycles));

    wait_quiet();
    first_served_edges();
  endtask

  // -------------------------------------------------------------------------
  // First hclk edges served after rst_n
  // -------------------------------------------------------------------------
  // Shortest span after which the edges of clk and hclk stand in the same phase again
  function automatic real common_period();
    real clk_period;
    real turns;
    real offset;

    clk_period = last_edge_time - previous_edge_time;
    for (int m = 1; m <= 1000; m++) begin
      turns  = m * hclk_period_ns / clk_period;
      offset = (turns - $floor(turns + 0.5)) * clk_period;
      if (offset < 0.0005 && offset > -0.0005)
        return m * hclk_period_ns;
    end
    return -1.0;
  endfunction

  // Distance from t to the nearest edge of clk, rising or falling
  function automatic real clk_edge_distance(real t);
    real half;
    real lead;

    half = (last_edge_time - previous_edge_time) / 2.0;
    lead = clock_lead(t);
    lead = lead - half * $floor(lead / half);
    return lead < half - lead ? lead : half - lead;
  endfunction

  // One core reset, then one access with its address phase at hclk edge edge_number after rst_n rises
  task automatic edge_access(real start_time, real fall_offset, real low_time, int edge_number, bit write,
                             output bit error, output int waits, output logic [31:0] data);
    #(start_time + fall_offset - $realtime);
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;

    repeat (edge_number - 1) @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = write ? REG_COMMAND : REG_STATUS;
    hwrite = write;
    @(negedge hclk);
    ahb_idle();
    hwdata         = 32'h0;
    ahb_data_phase = 1;
    ahb_wait_data(error);
    waits = ahb_waits;
    data  = hrdata;
    @(negedge hclk);
    ahb_data_phase = 0;
  endtask

  // Each core reset of one pulse is repeated a whole common period of both clocks after the one before,
  // so the release meets the hclk edges in exactly the same way and only the access moves. The first
  // edge served is found by stepping from edge 3, which always answers ERROR.
  task automatic first_served_edges();
    real         period;
    real         base;
    real         low_times [3];
    real         fall_offsets [2];
    real         low_time;
    real         fall_offset;
    int          served_from;
    int          first;
    int          trial;
    bit          error;
    int          waits;
    logic [31:0] data;
    string       pulse;

    period = common_period();
    if (period < 0.0) begin
      fail("first served edge: clk and hclk have no common period within 1000 hclk cycles");
      return;
    end
    low_times    = '{4.0 * period_ns, 2.3, 0.5};
    fall_offsets = '{0.35, 0.9};

    foreach (low_times[l]) begin
      foreach (fall_offsets[f]) begin
        low_time    = low_times[l];
        fall_offset = fall_offsets[f];
        pulse       = $sformatf("rst_n low %0.3f ns from %0.3f ns after an hclk fall", low_time, fall_offset);

        // Edge from which every access is served, with none waiting
        if (low_time >= 3.68)
          served_from = 6;
        else if (low_time >= period_ns)
          served_from = 7;
        else
          served_from = 8;

        // Both edges of rst_n clear of the clk edges, after the sweep of the last reset
        wait_sweep();
        @(negedge hclk);
        base = $realtime;
        while (clk_edge_distance(base + fall_offset) < 0.05 || clk_edge_distance(base + fall_offset + low_time) < 0.05)
          base += hclk_period_ns;

        // Reads from edge 3 to the first edge served
        first = 0;
        trial = 0;
        for (int edge_number = 3; edge_number <= served_from && first == 0; edge_number++) begin
          edge_access(base + period * trial, fall_offset, low_time, edge_number, 1'b0, error, waits, data);
          trial++;
          if (error && edge_number == served_from)
            fail($sformatf("first served edge, %s: read at edge %0d got ERROR", pulse, edge_number));
          if (error)
            continue;
          first = edge_number;
          if (edge_number == 3)
            fail($sformatf("first served edge, %s: read at edge 3 served", pulse));
          if (waits != 5)
            fail($sformatf("first served edge, %s: read at edge %0d, the first served, took %0d wait states, expected 5",
                           pulse, edge_number, waits));
          if (data[0] !== 1'b1)
            fail($sformatf("first served edge, %s: STATUS %08h without invalidate_busy in the sweep", pulse, data));
        end
        if (first == 0)
          continue;

        // Read at the next edge
        edge_access(base + period * trial, fall_offset, low_time, first + 1, 1'b0, error, waits, data);
        trial++;
        if (error || waits != 4)
          fail($sformatf("first served edge, %s: read at edge %0d, after the first served, %s after %0d wait states, expected OKAY after 4",
                         pulse, first + 1, error ? "ERROR" : "OKAY", waits));

        // Write at the first edge served
        edge_access(base + period * trial, fall_offset, low_time, first, 1'b1, error, waits, data);
        if (error || waits != 5)
          fail($sformatf("first served edge, %s: write at edge %0d, the first served, %s after %0d wait states, expected OKAY after 5",
                         pulse, first, error ? "ERROR" : "OKAY", waits));
        $display("first served edge: %s, edge %0d", pulse, first);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // ahb: register map, snapshots, cache enable
  // -------------------------------------------------------------------------
  task automatic test_ahb();
    logic [47:0] region;
    logic [47:0] line;
    logic [47:0] unfilled;
    logic [47:0] disarmed;
    logic [31:0] data;
    logic [31:0] previous;
    bit          error;
    logic [11:0] unmapped [10];

    region   = 48'h0000_7000_0000;
    line     = 48'h0000_7100_0000;
    unfilled = 48'h0000_7200_0000;
    disarmed = 48'h0000_7300_0000;
    fill_code(0, region, 200, 30);
    fill_code(0, line, 4, 0);
    fill_code(0, unfilled, 4, 0);
    fill_code(0, disarmed, 4, 0);
    credit_mode = CREDIT_IMMEDIATE;
    wait_sweep();

    // Reset values
    ahb_expect(REG_CONTROL,      32'h0000_0001, 32'h1, "CONTROL reset");
    ahb_expect(REG_COMMAND,      32'hFFFF_FFFF, 32'h0, "COMMAND reads 0");
    ahb_expect(REG_INJECT,       32'h0000_7707, 32'h0, "INJECT reset");
    ahb_expect(REG_STATUS,       32'h0000_000F, 32'h0, "STATUS reset");
    ahb_expect(REG_BIST_FAIL,    32'h0000_0FFF, 32'h0, "BIST_FAIL reset");
    ahb_expect(REG_FETCH_ERRORS, 32'hFFFF_FFFF, 32'h0, "FETCH_ERRORS reset");
    ahb_expect(REG_STORE_ERRORS, 32'hFFFF_FFFF, 32'h0, "STORE_ERRORS reset");
    ahb_expect(REG_QUEUE_ERRORS, 32'hFFFF_FFFF, 32'h0, "QUEUE_ERRORS reset");
    ahb_expect(REG_TAG_ERRORS,   32'hFFFF_FFFF, 32'h0, "TAG_ERRORS reset");
    ahb_expect(REG_REFETCHES,    32'hFFFF_FFFF, 32'h0, "REFETCHES reset");
    ahb_expect(REG_FLAGGED_OPS,  32'hFFFF_FFFF, 32'h0, "FLAGGED_OPS reset");

    // Unmapped offsets read 0 and ignore writes
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h0F0};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped offset");
    end
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after unmapped writes");
    ahb_expect(REG_INJECT, 32'h7707, 32'h0, "INJECT after unmapped writes");

    // Read-write fields, back to back and pipelined
    ahb_write(REG_INJECT, 32'h0000_5300);
    ahb_expect(REG_INJECT, 32'h0000_7707, 32'h0000_5300, "INJECT fields");
    ahb_write_read(REG_INJECT, 32'h0000_2700, REG_INJECT, data);
    if ((data & 32'h7707) != 32'h0000_2700)
      fail($sformatf("INJECT read in the cycle after its write: %08h", data));
    ahb_write(REG_INJECT, 32'h0);
    ahb_write_read(REG_CONTROL, 32'h0, REG_CONTROL, data);
    if (data[0] !== 1'b0)
      fail("CONTROL read in the cycle after its write returned the old value");
    ahb_write_read(REG_CONTROL, 32'h1, REG_CONTROL, data);
    if (data[0] !== 1'b1)
      fail("CONTROL read in the cycle after its write returned the old value");

    // Selects held while their arm bits stay set
    // No window is presented and no line is filled here, so both arms stay set through the second
    // write, which must leave fetch_chunk and store_op as the arming write gave them.
    ahb_write(REG_INJECT, 32'h0000_3603);
    ahb_expect(REG_INJECT, 32'h0000_7707, 32'h0000_3603, "INJECT after arming with both selects");
    ahb_write(REG_INJECT, 32'h0000_5103);
    ahb_expect(REG_INJECT, 32'h0000_7707, 32'h0000_3603, "INJECT selects written while their arm bits stay set");
    ahb_write(REG_INJECT, 32'h0);
    ahb_expect(REG_INJECT, 32'h0000_7707, 32'h0, "INJECT after disarming both selects");

    // An arm bit written back to 0 cancels its injection
    ahb_write(REG_INJECT, 32'h0000_2002);
    ahb_write(REG_INJECT, 32'h0);
    ahb_expect(REG_INJECT, 32'h7707, 32'h0, "INJECT after disarming");
    cycles(40);
    run_stream(disarmed, disarmed + 48'd32, 0, 0, "fill after a disarmed store injection");
    run_stream(disarmed, disarmed + 48'd32, 0, 0, "hit after a disarmed store injection");
    ahb_write(REG_INJECT, 32'h0000_0301);
    ahb_write(REG_INJECT, 32'h0);
    cycles(40);
    run_stream(disarmed + 48'd64, disarmed + 48'd128, 0, 0, "window after a disarmed fetch injection");

    // IDLE transfers and unselected transfers write nothing
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b00;
    haddr  = REG_CONTROL;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'h0;
    hsel   = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    hwdata = 32'h0;
    ahb_idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("IDLE or unselected transfer got a response");
    @(negedge hclk);
    ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after IDLE and unselected writes");

    // Read-only registers keep their values
    ahb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, data, error);
    ahb_access(1'b1, REG_REFETCHES, 32'hFFFF_FFFF, data, error);
    ahb_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after a write");
    ahb_expect(REG_REFETCHES, 32'hFFFF_FFFF, 32'(refetch_count), "REFETCHES after a write");

    // Counter snapshots while errors arrive
    for (int w = 4; w < 180; w += 9)
      corrupt_once[program_image::key(0, region + 48'(32 * w))] = 8'(1 << (w % 8));
    redirect(region, 0, 0, region + 48'(32 * 190));
    previous = 0;
    for (int i = 0; i < 12; i++) begin
      longint low;
      longint high;
      low  = fetch_errors_certain;
      ahb_read(REG_FETCH_ERRORS, data);
      high = fetch_errors_certain + fetch_errors_uncertain + bad_windows.size();
      if (data < previous || data < low || data > high)
        fail($sformatf("FETCH_ERRORS snapshot %0d outside %0d to %0d", data, low, high));
      previous = data;
      ahb_read(REG_REFETCHES, data);
    end
    wait_quiet();
    check_drained("snapshot traffic");
    expect_counters("snapshots", 0, 0);

    // Invalidate command
    invalidate_all("invalidate command");
    run_stream(region, region + 48'(32 * 20), 0, 0, "after invalidate");

    // cache_enable = 0: a line with a bad op is never read, and nothing is filled
    ahb_write(REG_INJECT, 32'h0000_3002);
    cycles(30);
    run_stream(line, line + 48'd32, 0, 0, "line with a bad op");
    wait_inject_clear(32'h2, 20, "store injection");
    cache_disabled = 1;
    ahb_write(REG_CONTROL, 32'h0);
    cycles(30);
    run_stream(line, line + 48'd32, 0, 0, "cache disabled, no hit");
    run_stream(region, region + 48'(32 * 40), 0, 0, "cache disabled traffic");
    run_stream(region, region + 48'(32 * 40), 0, 0, "cache disabled traffic again");
    ahb_write(REG_INJECT, 32'h0000_0002);
    cycles(30);
    run_stream(unfilled, unfilled + 48'd32, 0, 0, "cache disabled, no fill");
    ahb_expect(REG_INJECT, 32'h2, 32'h2, "cache disabled but a line was filled");
    ahb_write(REG_CONTROL, 32'h1);
    cycles(30);
    cache_disabled = 0;
    consume_store_arm("injection left from the disabled cache");
    @(posedge clk);
    model.force_mark(0, line + 48'd12);
    run_stream(line, line + 48'd32, 0, 0, "cache enabled again, bad op hit");
    if (refetch_count == 0)
      fail("line kept while the cache was disabled was not hit afterwards");
    expect_counters("cache enable", 1, 0);
  endtask

  // -------------------------------------------------------------------------
  // bist: started in mid-traffic, with a straddle pending, with rename stalled
  // -------------------------------------------------------------------------
  task automatic test_bist();
    logic [47:0] region;
    logic [47:0] straddle;
    logic [47:0] other;
    logic [47:0] injected;

    region   = 48'h0000_8000_0000;
    straddle = 48'h0000_8100_0000;
    other    = 48'h0000_8200_0000;
    injected = 48'h0000_8300_0000;
    fill_code(0, region, 400, 30);
    fill_code(0, injected, 4, 0);
    fill_straddling(0, straddle, 40, 50);
    fill_code(0, other, 60, 30);
    credit_mode    = CREDIT_RANDOM;
    credit_percent = 70;

    // Mid-traffic
    run_stream(region, region + 48'(32 * 60), 0, 0, "warm region");
    redirect(region, 0, 0, region + 48'(32 * 380));
    cycles(100);
    run_bist("BIST in mid-traffic");
    wait_quiet();
    check_drained("BIST in mid-traffic");

    // Started while hits are in the lookup pipeline
    for (int offset = 0; offset < 2; offset++) begin
      run_stream(straddle, straddle + 48'(32 * 25), 0, 0, "warm region");
      redirect(straddle, 0, 0, straddle + 48'(32 * 24));
      cycles(4 + 5 * offset);
      run_bist("BIST during hits");
      wait_quiet();
      check_drained("BIST during hits");
    end

    // The next window is not presented while the last instruction straddles
    fetch_step = 1;
    redirect(straddle + 48'd2, 0, 0, straddle + 48'(32 * 30));
    cycles(30);
    run_bist("BIST with a straddle pending");
    cycles(10);
    fetch_step  = 0;
    fetch_pause = 0;
    wait_quiet();
    check_drained("straddle after BIST");

    // Later windows of the stream are filled as usual
    // Only the waiting window's fill is discarded. Each window here is entered at halfword 1, after
    // the previous window's straddling instruction.
    for (int w = 2; w < 28; w += 8) begin
      longint unsigned key;
      longint          latency;

      key = program_image::key(0, straddle + 48'(32 * w + 2));
      latency_of.delete(key);
      run_stream(straddle + 48'(32 * w + 2), straddle + 48'(32 * (w + 2)), 0, 0, "window after the one that waited");
      latency = latency_of.exists(key) ? latency_of[key] : 999;
      if (latency > HIT_LATENCY)
        fail($sformatf("window %0d after the one that waited during BIST missed (%0d cycles), so its fill was discarded",
                       w, latency));
    end

    // Rewritten code of the waiting window
    // Its fill was discarded, so the rewritten code is seen.
    rewrite_instructions(0, straddle + 48'd2, 4);
    run_stream(straddle + 48'd2, straddle + 48'd32, 0, 0, "rewritten window that waited during BIST");

    // Redirect while BIST runs
    redirect(region + 48'(32 * 100), 0, 0, region + 48'(32 * 200));
    cycles(50);
    fork
      run_bist("BIST with a redirect");
      begin
        cycles(120);
        redirect(other, 0, 0, other + 48'(32 * 50));
      end
    join
    wait_quiet();
    check_drained("redirect during BIST");

    // Rename stalled for a while: the drain waits for it
    credit_mode = CREDIT_HOLD;
    redirect(region + 48'(32 * 200), 0, 0, region + 48'(32 * 260));
    cycles(80);
    fork
      run_bist("BIST with rename stalled");
      begin
        cycles(300);
        credit_mode = CREDIT_IMMEDIATE;
      end
    join
    wait_quiet();
    check_drained("rename stalled during BIST");
    run_stream(region, region + 48'(32 * 60), 0, 0, "after BIST");

    // Operations started just after a store injection has been applied
    ahb_write(REG_INJECT, 32'h0000_1002);
    cycles(30);
    run_stream(injected, injected + 48'd32, 0, 0, "injected fill before BIST");
    run_bist("BIST after an injection");
    ahb_write(REG_INJECT, 32'h0000_1002);
    cycles(30);
    run_stream(injected + 48'd64, injected + 48'd96, 0, 0, "injected fill before invalidate");
    invalidate_all("invalidate after an injection");
    run_stream(injected, injected + 48'd96, 0, 0, "after the injected lines were removed");
    ahb_expect(REG_INJECT, 32'h7, 32'h0, "injections applied");

    // All-ones tag after BIST
    // A tag word of all ones left by the BIST would hit this translated lookup, with entry offset 15
    // in set 62.
    image.write_half(1, 48'hFFFF_FFFF_FFDE, random_code::legal16_half(rng));
    run_bist("BIST before a lookup of an all-ones tag");
    run_stream(48'hFFFF_FFFF_FFDE, 48'hFFFF_FFFF_FFE0, 1, 0, "lookup of an all-ones tag after BIST");

    // Stuck read bits in one data macro of each half and in one tag macro
    // BIST_FAIL must name exactly those three. Over the four runs every macro fails once, with both
    // stuck values. The pipeline is idle, so no lookup or data read meets a fault.
    for (int run = 0; run < 4; run++) begin
      logic [11:0] expected;
      int          tag_way;
      int          low_way;
      int          high_way;

      tag_way  = (run + 1) % 4;
      low_way  = run;
      high_way = 3 - run;
      expected = 12'(1 << tag_way) | 12'(1 << (4 + 2 * low_way)) | 12'(1 << (4 + 2 * high_way + 1));
      stick_data_bit(low_way, 0, int'(rng.below(256)), 1'(run % 2));
      stick_data_bit(high_way, 1, int'(rng.below(256)), 1'((run + 1) % 2));
      stick_tag_bit(tag_way, int'(rng.below(64)), 1'(run / 2));
      run_bist($sformatf("BIST with stuck bits in tag way %0d, data way %0d half 0 and data way %0d half 1", tag_way,
                         low_way, high_way), expected);
      release_faults("BIST with stuck bits");
    end
    run_bist("BIST with good models after stuck bits");
    run_stream(region, region + 48'(32 * 60), 0, 0, "after the BIST runs with stuck bits");
  endtask

  // -------------------------------------------------------------------------
  // fence: rewritten code after a fenced redirect and after the invalidate command
  // -------------------------------------------------------------------------
  // Other legal instructions of the same lengths, so every instruction boundary stays
  function automatic void rewrite_instructions(bit mode, logic [47:0] pc, int count);
    logic [15:0] half;

    for (int i = 0; i < count; i++) begin
      half = image.read_half(mode, pc);
      if (half[1:0] == 2'b11) begin
        image.write_insn32(mode, pc, image.legal_word(rng));
        pc = pc + 48'd4;
      end else begin
        image.write_half(mode, pc, random_code::legal16_half(rng));
        pc = pc + 48'd2;
      end
    end
  endfunction

  task automatic rewrite_window(bit mode, logic [47:0] base, bit at_redirect);
    logic [31:0] word;

    for (int h = 0; h < 16; h += 2) begin
      word = image.legal_word(rng);
      if (at_redirect) begin
        pending_write_mode.push_back(mode);
        pending_write_pc.push_back(base + 48'(2 * h));
        pending_write_value.push_back(word[15:0]);
        pending_write_mode.push_back(mode);
        pending_write_pc.push_back(base + 48'(2 * h + 2));
        pending_write_value.push_back(word[31:16]);
      end else begin
        image.write_insn32(mode, base + 48'(2 * h), word);
      end
    end
  endtask

  task automatic test_fence();
    logic [47:0] region;
    logic [47:0] straddle;
    logic [47:0] busy;

    region   = 48'h0000_9000_0000;
    straddle = 48'h0000_9100_0000;
    busy     = 48'h0000_9200_0000;
    fill_code(0, region, 40, 0);
    fill_straddling(0, straddle, 40, 50);
    fill_code(0, busy, 300, 30);
    credit_mode = CREDIT_IMMEDIATE;

    // Fenced redirect after code is rewritten
    run_stream(region, region + 48'(32 * 32), 0, 0, "fence cold");
    run_stream(region, region + 48'(32 * 32), 0, 0, "fence warm");
    @(posedge clk);
    rewrite_window(0, region + 48'(32 * 5), 1);
    rewrite_window(0, region + 48'(32 * 6), 1);
    run_stream(region, region + 48'(32 * 32), 0, 1, "fenced redirect");

    // A second redirect during the sweep of a fenced one
    redirect(region + 48'(32 * 10), 0, 1, region + 48'(32 * 30));
    cycles(20);
    run_stream(region + 48'(32 * 2), region + 48'(32 * 30), 0, 0, "redirect during sweep");

    // Invalidate command after code is rewritten
    run_stream(region, region + 48'(32 * 32), 0, 0, "invalidate warm");
    wait_quiet();
    rewrite_window(0, region + 48'(32 * 8), 0);
    rewrite_window(0, region + 48'(32 * 20), 0);
    invalidate_all("invalidate command");
    run_stream(region, region + 48'(32 * 32), 0, 0, "after invalidate");

    // Invalidate while hits are in the lookup pipeline
    for (int offset = 0; offset < 8; offset++) begin
      run_stream(straddle, straddle + 48'(32 * 25), 0, 0, "warm before invalidate");
      redirect(straddle, 0, 0, straddle + 48'(32 * 24));
      cycles(2 + 2 * offset);
      invalidate_all("invalidate during hits");
      wait_quiet();
      check_drained("invalidate during hits");
    end

    // Invalidate while a straddling last instruction waits for its next window
    fetch_step = 1;
    redirect(straddle, 0, 0, straddle + 48'(32 * 30));
    cycles(30);
    invalidate_all("invalidate with a straddle pending");
    cycles(10);
    fetch_step  = 0;
    fetch_pause = 0;
    wait_quiet();
    check_drained("straddle after invalidate");

    // Rewritten code of the waiting window
    rewrite_instructions(0, straddle, 4);
    run_stream(straddle, straddle + 48'd32, 0, 0, "rewritten window that waited during the invalidate");

    // Fenced redirect with a straddle pending, and invalidate in mid-traffic
    fetch_step = 1;
    redirect(straddle + 48'd2, 0, 0, straddle + 48'(32 * 30));
    cycles(30);
    fetch_step  = 0;
    fetch_pause = 0;
    run_stream(straddle + 48'd4, straddle + 48'(32 * 30), 0, 1, "fenced redirect with a straddle pending");
    redirect(busy, 0, 0, busy + 48'(32 * 280));
    cycles(120);
    invalidate_all("invalidate in mid-traffic");
    wait_quiet();
    check_drained("invalidate in mid-traffic");

    // Invalidate command in the first cycle of a fence's sweep, from idle
    wait_quiet();
    invalidate_in_sweep(region, region + 48'(32 * 8), "invalidate in the first cycle of a fence's sweep");
    wait_quiet();
    check_drained("invalidate in the first cycle of a fence's sweep");

    // Redirects at the end of a sweep: a fence in its last cycle, the same with a redirect in the
    // cycle before the restarted sweep ends, and a redirect in the cycle before a fence's sweep ends
    wait_quiet();
    sweep_end(0, 1, 0, region, region + 48'(32 * 8), "fenced redirect in the last cycle of a sweep");
    sweep_end(0, 1, 1, region, region + 48'(32 * 8), "redirect before the end of a restarted sweep");
    sweep_end(0, 0, 1, region, region + 48'(32 * 8), "redirect before the end of a fence's sweep");

    // Rewritten code seen after a fenced redirect into the translated mode
    fill_code(1, region, 32, 20);
    run_stream(region, region + 48'(32 * 32), 1, 0, "translated warm");
    @(posedge clk);
    rewrite_window(1, region + 48'(32 * 3), 1);
    run_stream(region, region + 48'(32 * 32), 1, 1, "translated fenced");
  endtask

  // -------------------------------------------------------------------------
  // random: mixed traffic, redirects, faults, commands
  // -------------------------------------------------------------------------
  task automatic test_random();
    logic [47:0] regions [6];
    logic [47:0] target;
    logic [47:0] base;
    int          region;
    int          iterations;

    for (int r = 0; r < 6; r++) begin
      regions[r] = 48'h0000_A000_0000 + 48'(r) * 48'h0000_0100_0E00 + 48'(rng.below(64) * 32);
      fill_code(0, regions[r], 130, 10 + 15 * r, r == 5 ? 8 : 1);
      fill_code(1, regions[r], 130, 20, 1);
    end
    iterations = 70;
    for (int i = 0; i < iterations; i++) begin
      region = rng.below(6);
      target = regions[region] + 48'(2 * rng.below(16 * 110));
      base   = window_base(target);
      credit_mode       = rng.below(3) == 0 ? CREDIT_RANDOM : CREDIT_IMMEDIATE;
      credit_percent    = 20 + rng.below(80);
      fetch_gap_percent = rng.chance(30) ? rng.below(40) : 0;
      redirect_pc_random = rng.chance(50);
      if (rng.chance(15))
        corrupt_once[program_image::key(0, base + 48'(32 * rng.below(6)))] = 8'(1 << rng.below(8));
      if (rng.chance(5))
        corrupt_always[program_image::key(0, base + 48'(32 * rng.below(4)))] = 8'(1 << rng.below(8));
      if (rng.chance(10)) begin
        @(posedge clk);
        rewrite_window(0, base + 48'(32 * rng.below(8)), 1);
        redirect(target, 0, 1, base + 48'(32 * (2 + rng.below(12))));
      end else begin
        redirect(target, rng.chance(20), rng.chance(5), base + 48'(32 * (1 + rng.below(14))));
        if (rng.chance(10)) begin
          collide_target      = target;
          collide_limit       = base + 48'(32 * 6);
          redirect_on_refetch = 1;
        end
      end
      case (rng.below(16))
        0: invalidate_all("random invalidate");
        1: begin
          credit_mode = CREDIT_HOLD;
          cycles(rng.below(60));
          credit_mode = CREDIT_IMMEDIATE;
        end
        2: begin
          cycles(rng.below(40));
          #(period_ns * real'(rng.below(100)) / 100.0);
          rst_n = 1'b0;
          cycles(1 + rng.below(5));
          #(period_ns / 4.0);
          rst_n = 1'b1;
          repeat (6) @(posedge hclk);
          cycles(rng.below(80));
          if (fetch_idle() || rng.chance(50))
            redirect(target, 0, 0, base + 48'(32 * (1 + rng.below(8))));
        end
        3: begin
          cycles(rng.below(40));
          fabric_reset(2 + rng.below(4));
        end
        default: cycles(rng.below(50));
      endcase
      if (i == iterations / 2)
        run_bist("random BIST");
      if (rng.chance(40)) begin
        wait_quiet();
        check_drained("random stream");
        corrupt_always.delete();
        redirect_on_refetch = 0;
      end
    end
    credit_mode       = CREDIT_IMMEDIATE;
    fetch_gap_percent = 0;
    corrupt_always.delete();
    redirect_on_refetch = 0;
    wait_quiet();
    check_drained("random end");
    expect_counters("random", -1, 0);
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------
  initial begin
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 16'h0;
    hwdata       = 32'h0;
    redirect_pc  = '0;
    fetch_pc     = '0;
    fetch_data   = '0;
    fetch_parity = '0;
    drive_idle_inputs();
    ahb_idle();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    rng         = new(longint'(seed) * 1000 + 17);
    traffic_rng = new(longint'(seed) * 7919 + 3);
    image       = new(longint'(seed));
    model       = new(image);
    $display("BENCH test=%s seed=%0d period_ns=%0.4f", test_name, seed, period_ns);

    // Both resets act for some cycles before anything is judged
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    cycles(6);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    // A core register answers either way until the fifth hclk cycle after rst_n rises
    repeat (6) @(posedge hclk);

    tests_start = 1;
    wait (tests_done);
    cycles(10);
    finish_bench();
  end

  // One process per test keeps each coroutine small
  initial begin : process_workload
    wait (tests_start);
    if (test_name == "workload") begin
      test_workload();
      tests_done = 1;
    end
  end

  initial begin : process_hits
    wait (tests_start);
    if (test_name == "hits") begin
      test_hits();
      tests_done = 1;
    end
  end

  initial begin : process_compressed
    wait (tests_start);
    if (test_name == "compressed") begin
      test_compressed();
      tests_done = 1;
    end
  end

  initial begin : process_errors
    wait (tests_start);
    if (test_name == "errors") begin
      test_errors();
      tests_done = 1;
    end
  end

  initial begin : process_redirects
    wait (tests_start);
    if (test_name == "redirects") begin
      test_redirects();
      tests_done = 1;
    end
  end

  initial begin : process_resets
    wait (tests_start);
    if (test_name == "resets") begin
      test_resets();
      tests_done = 1;
    end
  end

  initial begin : process_reset_read
    wait (tests_start);
    if (test_name == "reset_read") begin
      test_reset_read();
      tests_done = 1;
    end
  end

  initial begin : process_ahb
    wait (tests_start);
    if (test_name == "ahb") begin
      test_ahb();
      tests_done = 1;
    end
  end

  initial begin : process_bist
    wait (tests_start);
    if (test_name == "bist") begin
      test_bist();
      tests_done = 1;
    end
  end

  initial begin : process_fence
    wait (tests_start);
    if (test_name == "fence") begin
      test_fence();
      tests_done = 1;
    end
  end

  initial begin : process_random
    wait (tests_start);
    if (test_name == "random") begin
      test_random();
      tests_done = 1;
    end
  end

  initial begin : process_unknown
    wait (tests_start);
    if (!(test_name inside {"workload", "hits", "compressed", "errors", "redirects", "resets", "reset_read", "ahb",
                            "bist", "fence", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      tests_done = 1;
    end
  end

  // Run-time limit
  initial begin
    #(150us);
    fail("watchdog: run time limit reached");
    finish_bench();
  end

endmodule
