`timescale 1ps / 1ps

// Before the status copy, the load demux sent swap_pending itself.
`ifndef STATUS_PORT
`define STATUS_PORT swap_status
`endif

module status_order_tb;
  import spmspv_pkg::*;

  localparam int COLUMNS = TILES / 2;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam int SWAP_PENDING_BIT = 5;
  localparam int ACTIVE_BUFFER_BIT = 6;
  localparam int CMD_BUSY_BIT = 2;

  // clk_core at PLL_DIV 9 and pclk, in ps
  localparam int CORE_HIGH = 556;
  localparam int CORE_LOW = 555;
  localparam int CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam int APB_HALF = 5000;

  // Every swap takes 225 core cycles, 25 ps less than 25 pclk periods, so
  // the edge that changes the buffer lands 25 ps earlier in the pclk period
  // at each swap, and 400 swaps cover the period in 25 ps steps. Every
  // fourth swap would change the buffer from 1 to 0 and is dropped by a core
  // reset instead, so dropped swaps meet the pclk edge at 100 phases, 100 ps
  // apart.
  localparam int SWAP_CYCLES = 225;
  localparam int SWAPS_PER_PAIR = 400;
  localparam int PHASE_STEP = 25 * APB_HALF * 2 - SWAP_CYCLES * CORE_PERIOD;
  localparam int CHANGE_CYCLE = 140;
  localparam int RESET_CYCLES = 8;

  // Delay pairs on the crossings: the status path and the buffer path each
  // delayed by 100 to 1,100 ps and by the full 1,111 ps bound with the other
  // at 0, and both at 0. The acknowledge takes the buffer path's delay.
  localparam int DELAY_STEPS = 12;
  localparam int PAIRS = 2 * DELAY_STEPS + 1;

  function automatic int step_delay(int pair);
    int step;
    step = (pair - 1) / 2;
    return pair == 0 ? 0 : step == DELAY_STEPS - 1 ? 1111 : 100 * (step + 1);
  endfunction

  function automatic int pair_status_delay(int pair);
    return pair % 2 == 1 ? step_delay(pair) : 0;
  endfunction

  function automatic int pair_buffer_delay(int pair);
    return pair % 2 == 0 ? step_delay(pair) : 0;
  endfunction

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #CORE_LOW clk = 1'b1;
      #CORE_HIGH clk = 1'b0;
    end
  end

  initial begin
    #2500;
    forever #APB_HALF pclk = !pclk;
  end

  // core side
  logic                                 core_rst_n = 1'b0;
  logic                                 spine_rst_n = 1'b0;
  logic                                 demux_rst_n = 1'b0;
  logic                                 swap_request = 1'b0;
  logic                                 swap_ready;
  logic                                 swap_marker_sent = 1'b0;
  logic                                 swap_status;
  logic                                 active_buffer;
  logic                                 mat_ready;
  logic [TILES-1:0]                     ld_valid;
  logic [COLUMNS-1:0]                   ld_mem;
  logic [COLUMNS-1:0][NZ_ADDR_BITS-1:0] ld_addr;
  logic [COLUMNS-1:0][NZ_WORD_BITS-1:0] ld_data;
  logic [TILES-1:0]                     buf_sel = '0;
  logic [3:0]                           load_words;

  always @(posedge clk) begin
    spine_rst_n <= core_rst_n;
    demux_rst_n <= spine_rst_n;
  end

  spmspv_load_demux u_load_demux (
    .clk(clk),
    .rst_n(demux_rst_n),
    .port_rst_n(core_rst_n),
    .scan_en(1'b0),
    .running(1'b1),
    .mat_valid(1'b0),
    .mat_ready(mat_ready),
    .mat_data('0),
    .swap_request(swap_request),
    .swap_ready(swap_ready),
    .swap_marker_sent(swap_marker_sent),
    .`STATUS_PORT(swap_status),
    .active_buffer(active_buffer),
    .ld_valid(ld_valid),
    .ld_mem(ld_mem),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_written('0),
    .buf_sel(buf_sel),
    .load_words(load_words)
  );

  // crossings, each a transport delay set per pair
  int   status_delay = 0;
  int   buffer_delay = 0;
  logic status_crossed;
  logic buffer_crossed;

  always @(swap_status) status_crossed <= #(status_delay) swap_status;
  always @(active_buffer) buffer_crossed <= #(buffer_delay) active_buffer;

  // The core's acknowledge of the swap command toggles two edges after the
  // command acts, as the core control sends it.
  logic command_acted = 1'b0;
  logic ack_stage = 1'b0;
  logic cmd_ack = 1'b0;
  logic ack_crossed = 1'b0;

  always @(posedge clk) begin
    command_acted <= swap_request;
    ack_stage <= command_acted;
    if (ack_stage) begin
      cmd_ack <= !cmd_ack;
    end
  end

  always @(cmd_ack) ack_crossed <= #(buffer_delay) cmd_ack;

  // apb side
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cmd_req;
  logic [3:0]  cmd_bits;
  logic        divider_write;
  logic [5:0]  divider_wdata;

  spmspv_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(presetn),
    .port_rst_n(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(STATUS_ADDRESS),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cmd_req(cmd_req),
    .cmd_bits(cmd_bits),
    .cmd_ack(ack_crossed),
    .divider_write(divider_write),
    .divider_wdata(divider_wdata),
    .divider(6'd9),
    .pll_busy(1'b0),
    .pll_lock_sync(1'b1),
    .core_reset(!core_rst_n),
    .core_running(1'b1),
    .core_swap_pending(status_crossed),
    .core_active_buffer(buffer_crossed),
    .core_sum_exception(1'b0),
    .counter_copy('0)
  );

  // STATUS reads back to back
  always @(negedge pclk) begin
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else if (!apb_psel || (apb_penable && apb_pready)) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
    end else begin
      apb_penable <= 1'b1;
    end
  end

  // the rules, judged at every pclk edge on the synchronizer outputs and on
  // every completed STATUS read
  typedef struct {
    bit armed;
    bit judged;
    bit acknowledged;
    int swaps_seen;
    int swaps_judged;
    int swaps_acknowledged;
    int failures;
    int ack_failures;
  } observer_t;

  bit        watching = 1'b0;
  int        errors = 0;
  bit        expected_buffer;
  bit        swap_dropped;
  int        dropped_swaps = 0;
  int        dropped_failures = 0;
  int        swap_number = 0;
  int        pair = 0;
  int        pair_failures [PAIRS];
  int        pair_ack_failures [PAIRS];
  bit        expected_ack = 1'b1;
  observer_t edges;
  observer_t reads;

  // No write sets cmd_req here, so CMD_BUSY shows the acknowledge level, and
  // the swap's command has acted at the APB once it shows expected_ack. From
  // then on the swap must show as pending before it can show as complete.
  function automatic void observe(ref observer_t observer, input string where, input bit pending, input bit buffer,
                                  input bit ack);
    if (ack == expected_ack) begin
      if (!observer.acknowledged) begin
        observer.swaps_acknowledged++;
      end
      observer.acknowledged = 1'b1;
      if (!pending && !observer.armed) begin
        observer.ack_failures++;
        pair_ack_failures[pair]++;
        if (observer.ack_failures <= 5) begin
          $display("status order: %s at %0t ps, swap %0d, status delay %0d ps, buffer delay %0d ps: CMD_BUSY 0 with SWAP_PENDING 0 before it was seen pending",
                   where, $time, swap_number, status_delay, buffer_delay);
        end
      end
    end
    if (pending) begin
      if (!observer.armed) begin
        observer.swaps_seen++;
      end
      observer.armed = 1'b1;
    end else if (observer.armed) begin
      if (!observer.judged) begin
        observer.swaps_judged++;
      end
      observer.judged = 1'b1;
    end
    if (!pending && observer.armed && buffer != expected_buffer) begin
      observer.failures++;
      pair_failures[pair]++;
      dropped_failures += swap_dropped;
      if (observer.failures <= 5) begin
        $display("status order: %s at %0t ps, swap %0d, status delay %0d ps, buffer delay %0d ps: SWAP_PENDING 0 with ACTIVE_BUFFER %0d, expected %0d",
                 where, $time, swap_number, status_delay, buffer_delay, buffer, expected_buffer);
      end
    end
  endfunction

  always @(posedge pclk) begin
    if (watching) begin
      observe(edges, "synchronizers", u_apb_regs.swap_pending_sync, u_apb_regs.active_buffer_sync,
              u_apb_regs.ack_sync);
      if (apb_psel && apb_penable && apb_pready) begin
        observe(reads, "STATUS read", apb_prdata[SWAP_PENDING_BIT], apb_prdata[ACTIVE_BUFFER_BIT],
                apb_prdata[CMD_BUSY_BIT]);
      end
    end
  end

  // pclk phase of every buffer change, in bins of PHASE_STEP
  localparam int PHASE_BINS = APB_HALF * 2 / PHASE_STEP;

  longint last_pclk_rise = 0;
  bit     phase_seen [PHASE_BINS];
  int     fewest_phases = PHASE_BINS;

  always @(posedge pclk) last_pclk_rise = $time;

  always @(active_buffer) begin
    if (watching) begin
      phase_seen[($time - last_pclk_rise) / PHASE_STEP] = 1'b1;
    end
  end

  function automatic void count_phases();
    int phases;
    phases = 0;
    foreach (phase_seen[bin]) begin
      phases += phase_seen[bin];
      phase_seen[bin] = 1'b0;
    end
    if (phases < fewest_phases) begin
      fewest_phases = phases;
    end
  endfunction

  // Arrival times at the APB side. Two synchronizers that sample transitions
  // arriving at one instant each resolve on their own, so the status must
  // rise strictly before the acknowledge and fall strictly after the buffer.
  longint status_rose_at = 0;
  longint status_fell_at = 0;
  longint buffer_changed_at = 0;
  longint ack_changed_at = 0;
  int     arrival_failures = 0;
  int     pair_arrival_failures [PAIRS];

  always @(status_crossed) begin
    if (status_crossed) begin
      status_rose_at = $time;
    end else begin
      status_fell_at = $time;
    end
  end

  always @(buffer_crossed) buffer_changed_at = $time;
  always @(ack_crossed) ack_changed_at = $time;

  function automatic void judge_arrivals(input longint swap_started);
    bit rise_late;
    bit fall_early;
    rise_late = status_rose_at < swap_started || ack_changed_at < swap_started || status_rose_at >= ack_changed_at;
    fall_early = status_fell_at < swap_started || buffer_changed_at < swap_started || status_fell_at <= buffer_changed_at;
    if (rise_late || fall_early) begin
      arrival_failures++;
      pair_arrival_failures[pair]++;
      if (arrival_failures <= 5) begin
        $display("status order: arrivals at %0t ps, swap %0d, status delay %0d ps, buffer delay %0d ps: status rose at %0d and fell at %0d ps, acknowledge at %0d ps, buffer at %0d ps",
                 $time, swap_number, status_delay, buffer_delay, status_rose_at, status_fell_at, ack_changed_at,
                 buffer_changed_at);
      end
    end
  endfunction

  // A new swap disarms both observers until they see it pending.
  task automatic request_swap(input bit expected);
    @(posedge clk);
    expected_buffer = expected;
    expected_ack = !cmd_ack;
    edges.armed = 1'b0;
    edges.judged = 1'b0;
    edges.acknowledged = 1'b0;
    reads.armed = 1'b0;
    reads.judged = 1'b0;
    reads.acknowledged = 1'b0;
    swap_request <= 1'b1;
    @(posedge clk);
    swap_request <= 1'b0;
  endtask

  // one swap of SWAP_CYCLES core cycles, completed by the tiles or dropped
  // by a core reset
  task automatic run_swap(input bit dropped);
    int cycle;
    bit old_buffer;
    longint started;

    started = $time;
    old_buffer = active_buffer;
    swap_dropped = dropped;
    dropped_swaps += dropped;
    request_swap(dropped ? 1'b0 : !old_buffer);
    for (cycle = 2; cycle < SWAP_CYCLES; cycle++) begin
      @(posedge clk);
      swap_marker_sent <= swap_ready && !swap_marker_sent;
      if (cycle == CHANGE_CYCLE) begin
        if (dropped) begin
          // the reset request asserts between two edges, as from rst_n
          #(CORE_PERIOD / 3) core_rst_n = 1'b0;
        end else begin
          buf_sel <= {TILES{!old_buffer}};
        end
      end
      if (cycle == CHANGE_CYCLE + RESET_CYCLES && !core_rst_n) begin
        buf_sel <= '0;
        core_rst_n <= 1'b1;
      end
    end
    judge_arrivals(started);
    if (active_buffer != expected_buffer) begin
      errors++;
      $error("status order: swap %0d left the active buffer at %0d, not %0d", swap_number, active_buffer, expected_buffer);
    end
    swap_number++;
  endtask

  // 25 pairs of 400 swaps take 2.5 ms
  initial begin
    #4ms;
    $fatal(1, "status order: the run did not end by 4 ms, at swap %0d", swap_number);
  end

  initial begin
    int failed_pairs;

    // both domains out of reset
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    repeat (10) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge pclk);
    watching = 1'b1;

    for (pair = 0; pair < PAIRS; pair++) begin
      status_delay = pair_status_delay(pair);
      buffer_delay = pair_buffer_delay(pair);
      for (int swap = 0; swap < SWAPS_PER_PAIR; swap++) begin
        run_swap(swap % 4 == 3 && active_buffer);
      end
      count_phases();
    end

    $display("status order: %0d delay pairs, %0d swaps each, every fourth dropped by a core reset; buffer changes met at least %0d of the %0d pclk phases %0d ps apart in every pair",
             PAIRS, SWAPS_PER_PAIR, fewest_phases, PHASE_BINS, PHASE_STEP);
    if (fewest_phases < PHASE_BINS) begin
      errors++;
      $error("status order: a delay pair left pclk phases unmet");
    end
    failed_pairs = 0;
    for (int index = 0; index < PAIRS; index++) begin
      if (pair_failures[index] > 0) begin
        failed_pairs++;
        $display("status order: status delay %4d ps, buffer delay %4d ps: %0d observations with SWAP_PENDING 0 and the old ACTIVE_BUFFER",
                 pair_status_delay(index), pair_buffer_delay(index), pair_failures[index]);
      end
    end
    for (int index = 0; index < PAIRS; index++) begin
      if (pair_ack_failures[index] > 0 || pair_arrival_failures[index] > 0) begin
        failed_pairs += pair_failures[index] == 0;
        $display("status order: acknowledge and arrivals with status delay %4d ps, buffer delay %4d ps: %0d observations with CMD_BUSY 0 ahead of SWAP_PENDING, %0d swaps with arrivals out of order",
                 pair_status_delay(index), pair_buffer_delay(index), pair_ack_failures[index],
                 pair_arrival_failures[index]);
      end
    end
    $display("status order: %0d swaps, %0d of them dropped; seen pending and then judged by the synchronizers in %0d and %0d, by STATUS reads in %0d and %0d",
             swap_number, dropped_swaps, edges.swaps_seen, edges.swaps_judged, reads.swaps_seen, reads.swaps_judged);
    $display("status order: acknowledge seen by the synchronizers in %0d swaps and by STATUS reads in %0d",
             edges.swaps_acknowledged, reads.swaps_acknowledged);
    $display("status order: %0d synchronizer edges and %0d STATUS reads out of order, %0d of these after a dropped swap",
             edges.failures, reads.failures, dropped_failures);
    $display("status order: %0d synchronizer edges and %0d STATUS reads with the acknowledge ahead of SWAP_PENDING, %0d swaps with arrivals out of order",
             edges.ack_failures, reads.ack_failures, arrival_failures);
    if (edges.swaps_judged != swap_number || reads.swaps_judged != swap_number) begin
      errors++;
      $error("status order: a swap was not seen pending and then complete, so the rule went unjudged for it");
    end
    if (edges.swaps_acknowledged != swap_number || reads.swaps_acknowledged != swap_number) begin
      errors++;
      $error("status order: a swap's acknowledge was not seen, so the rule after CMD_BUSY went unjudged for it");
    end
    if (edges.failures + reads.failures + edges.ack_failures + reads.ack_failures + arrival_failures > 0) begin
      errors++;
      $error("FAIL status order: %0d of %0d delay pairs", failed_pairs, PAIRS);
    end
    if (errors == 0) begin
      $display("PASS status order");
    end
    $finish;
  end

endmodule
