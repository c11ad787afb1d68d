`timescale 1ns / 1ps

module spmspv_engine_tb;
  import spmspv_pkg::*;

  localparam int MAT_DEPTH = 4096;
  localparam int VEC_DEPTH = 2048;
  localparam int RES_DEPTH = 12288;
  localparam int PROG_DEPTH = 512;
  localparam int COUNT_DEPTH = 512;
  localparam int TRACK_DEPTH = 2048;
  localparam int COUNT_WORDS = 4 + TILES;
  localparam int TRACK_WORDS = 2 + TILES;
  localparam int WAIT_LIMIT = 50000;
  localparam int STATUS_POLLS = 2000;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PLL_DIV = 12'h00C;
  localparam logic [11:0] ADDR_VECTORS = 12'h010;
  localparam logic [11:0] ADDR_TILE_PRODUCTS = 12'h040;
  localparam logic [11:0] ADDR_TILE_CYCLES = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;
  localparam logic [31:0] CTRL_START = 32'd1;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'd4;
  localparam logic [31:0] CTRL_CLEAR_EXCEPTION = 32'd8;
  localparam int STATUS_PLL_BUSY = 1;
  localparam int STATUS_CMD_BUSY = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_SWAP_PENDING = 5;
  localparam int STATUS_ACTIVE_BUFFER = 6;
  localparam int STATUS_SUM_EXCEPTION = 7;

  // program operations, as written by the case generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_MAT = 8'h01;
  localparam logic [7:0] OP_VEC = 8'h02;
  localparam logic [7:0] OP_WAIT_MAT = 8'h03;
  localparam logic [7:0] OP_WAIT_VEC = 8'h04;
  localparam logic [7:0] OP_WAIT_RES = 8'h05;
  localparam logic [7:0] OP_GAPS = 8'h06;
  localparam logic [7:0] OP_CYCLES = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h08;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h09;
  localparam logic [7:0] OP_READ = 8'h0A;
  localparam logic [7:0] OP_READ_ERROR = 8'h0B;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h0C;
  localparam logic [7:0] OP_TARGET = 8'h0D;
  localparam logic [7:0] OP_RESULT_TARGET = 8'h0E;
  localparam logic [7:0] OP_CORE_RESET = 8'h0F;
  localparam logic [7:0] OP_APB_RESET = 8'h10;
  localparam logic [7:0] OP_PLL_DIV = 8'h11;
  localparam logic [7:0] OP_SNAPSHOT_CHECK = 8'h12;
  localparam logic [7:0] OP_SNAPSHOT_LIVE = 8'h13;
  localparam logic [7:0] OP_FIGURE = 8'h14;
  localparam logic [7:0] OP_BEFORE_VEC = 8'h15;
  localparam logic [7:0] OP_BEFORE_MAT = 8'h16;
  localparam logic [7:0] OP_COMMAND_REFUSED = 8'h17;
  localparam logic [7:0] OP_EXPECT_VEC_STALL = 8'h18;
  localparam logic [7:0] OP_READ_MASK = 8'h19;
  localparam logic [7:0] OP_REF_CLOCK = 8'h1A;
  localparam logic [7:0] OP_PCLK_CYCLES = 8'h1B;
  localparam logic [7:0] OP_TEST_MODE_RESET = 8'h1C;
  localparam logic [7:0] OP_CORE_PERIOD = 8'h1D;
  localparam logic [7:0] OP_BUSY_LIMIT = 8'h1E;
  localparam logic [7:0] OP_CORE_RESET_SHORT = 8'h1F;
  localparam logic [7:0] OP_EXCEPTION = 8'h20;
  localparam logic [7:0] OP_CLEAR = 8'h21;
  localparam logic [7:0] OP_CLEAR_REFUSED = 8'h22;
  localparam logic [7:0] OP_HOLD_RESULT = 8'h23;
  localparam logic [7:0] OP_RACE_CLEAR = 8'h24;
  localparam logic [7:0] OP_CORE_RESET_EXCEPTION = 8'h25;
  localparam logic [7:0] OP_APB_RESET_STATUS = 8'h26;
  localparam logic [7:0] OP_READ_DELAYS = 8'h27;
  localparam logic [7:0] OP_RESET_LIMITS = 8'h28;
  localparam logic [7:0] OP_CORE_RESET_PULSE = 8'h29;

  // engine ports
  logic         ref_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         clk_core_out;
  logic         mat_valid = 1'b0;
  logic         mat_ready;
  logic [255:0] mat_data = '0;
  logic         vec_valid = 1'b0;
  logic         vec_ready;
  logic [31:0]  vec_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_out;

  spmspv_engine dut (
    .ref_clk      (ref_clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .clk_core_out (clk_core_out),
    .mat_valid    (mat_valid),
    .mat_ready    (mat_ready),
    .mat_data     (mat_data),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // case data
  logic [255:0] mat_mem [MAT_DEPTH];
  logic [31:0]  vec_mem [VEC_DEPTH];
  logic [127:0] res_mem [RES_DEPTH];
  logic [63:0]  prog_mem [PROG_DEPTH];
  logic [31:0]  count_mem [COUNT_DEPTH];
  logic [31:0]  track_mem [TRACK_DEPTH];

  string test_name = "";
  string case_names [$];
  string case_name = "";
  string folder = "";
  int    seed = 1;
  bit    seed_given = 1'b0;
  realtime case_started = 0.0;
  // ref_clk and pclk are both 100 MHz by the specification. The +period_ns
  // that the runner appends is not read, because in the tile's runs it is
  // the tile clock's period, which the PLL derives.
  real   period_ns = 10.0;
  int    errors = 0;

  // stream state, shared by the program and the port processes
  int mat_pos = 0;
  int mat_limit = 0;
  int mat_target = 0;
  bit mat_jump = 1'b0;
  int vec_pos = 0;
  int vec_limit = 0;
  int vec_target = 0;
  bit vec_jump = 1'b0;
  int res_pos = 0;
  int res_end = 0;
  int res_target = 0;
  bit res_jump = 1'b0;
  int mat_gap = 0;
  int vec_gap = 0;
  int res_stall = 0;
  int vec_stalls = 0;
  bit ports_closed = 1'b1;
  bit internal_reset = 1'b1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %t: %s", $time, message);
    end
    if (errors == 20) begin
      $display("BENCH FAIL: %0d errors in %s", errors, case_name);
      $finish;
    end
  endfunction

  task automatic give_up(string message);
    $display("ERROR at %t: %s", $time, message);
    $display("BENCH FAIL: %s", case_name);
    $finish;
  endtask

  // clocks, with pclk slightly slower and out of phase so the domains drift
  bit ref_stopped = 1'b0;

  initial begin
    fork
      // a stopped reference stays low
      forever begin
        #(period_ns / 2.0);
        if (!ref_stopped || ref_clk) begin
          ref_clk = ~ref_clk;
        end
      end
      begin
        #(period_ns * 0.37);
        forever begin
          #(period_ns * 1.0043 / 2.0) pclk = ~pclk;
        end
      end
    join_none
  end

  // Port clock edges, for steps timed against clk_core. The PLL restarts its
  // output on every reference edge, so single periods vary by a few ps and
  // the core period is averaged over the last CORE_HISTORY edges.
  localparam int CORE_HISTORY = 10;

  realtime core_edge_times [CORE_HISTORY] = '{default: 0.0};
  realtime core_edge_time = 0.0;
  realtime core_period = 1.0;
  int      core_edges = 0;
  realtime pclk_edge_time = 0.0;
  realtime pclk_period = 10.0;

  // Transfers are judged on the ports as they stood just before each edge.
  // A pin that changes in the edge's own time step is taken at its value from
  // before that step, whichever process runs first. A pin that the core reset
  // drops or the test mode bypass raises between the falling and the rising
  // edge is therefore seen as it was at the rising edge.
  logic [2:0] pins_before = '0;
  realtime    pins_changed = -1.0;
  logic [2:0] pins_now = '0;
  logic [2:0] pins_at_edge = '0;
  bit         mat_transfer = 1'b0;
  bit         vec_transfer = 1'b0;
  bit         res_transfer = 1'b0;
  logic       rst_at_edge = 1'b0;
  bit         closed_at_edge = 1'b1;
  bit         power_up_edge_seen = 1'b0;

  // the START write's third clk_core edge, up to which the ports stay closed
  int         start_edge = 0;

  always @(mat_ready, vec_ready, res_valid) begin
    if ($realtime != pins_changed) begin
      pins_before = pins_now;
      pins_changed = $realtime;
    end
    pins_now = {mat_ready, vec_ready, res_valid};
  end

  always @(posedge clk_core_out) begin
    core_edges++;
    core_edge_time = $realtime;
    core_period = (core_edge_time - core_edge_times[core_edges % CORE_HISTORY]) / real'(CORE_HISTORY);
    core_edge_times[core_edges % CORE_HISTORY] = core_edge_time;

    // The first edge of the power-up reset is left out here too, since the
    // registers behind the pins may hold their random start state until it.
    pins_at_edge = pins_changed == $realtime ? pins_before : {mat_ready, vec_ready, res_valid};
    mat_transfer = power_up_edge_seen && mat_valid && pins_at_edge[2] === 1'b1;
    vec_transfer = power_up_edge_seen && vec_valid && pins_at_edge[1] === 1'b1;
    res_transfer = power_up_edge_seen && res_ready && pins_at_edge[0] === 1'b1;
    rst_at_edge = rst_n;
    closed_at_edge = ports_closed || core_edges <= start_edge;

    // From a core reset until START has acted nothing may pass, and the
    // outputs must not even offer a transfer.
    if (power_up_edge_seen && closed_at_edge && pins_at_edge != 3'b000) begin
      fail($sformatf("mat_ready, vec_ready, res_valid %b at clk_core edge %0d, before START has acted", pins_at_edge,
                     core_edges));
    end

    // Nothing passes a port whose logic is in reset. At power-up the reset is
    // judged from the second clock edge on: registers that start in any state
    // take their clear at the first edge in simulation, where silicon would
    // have cleared them at once.
    if (power_up_edge_seen && !rst_n && (mat_ready || vec_ready || res_valid)) begin
      fail("mat_ready, vec_ready or res_valid high at a clock edge during rst_n");
    end
    if (!rst_n) begin
      power_up_edge_seen = 1'b1;
    end
  end

  always @(posedge pclk) begin
    pclk_period = $realtime - pclk_edge_time;
    pclk_edge_time = $realtime;
  end

  // The bench drives its inputs at the falling edge, and reads the data that
  // a transfer carries there too.

  // matrix sender
  always @(negedge clk_core_out) begin
    bit taken;
    taken = mat_transfer;
    if (taken) begin
      if (closed_at_edge) begin
        fail($sformatf("matrix beat %0d taken while the ports are closed", mat_pos));
      end
      mat_pos++;
    end
    if (mat_jump) begin
      mat_pos = mat_target;
      mat_jump = 1'b0;
      mat_valid = 1'b0;
    end else if (!mat_valid || taken) begin
      if (mat_pos < mat_limit && $urandom_range(99) >= mat_gap) begin
        mat_valid = 1'b1;
        mat_data = mat_mem[mat_pos];
      end else begin
        mat_valid = 1'b0;
      end
    end
  end

  // vector sender
  always @(negedge clk_core_out) begin
    bit taken;
    taken = vec_transfer;
    if (taken) begin
      if (closed_at_edge) begin
        fail($sformatf("vector beat %0d taken while the ports are closed", vec_pos));
      end
      vec_pos++;
    end
    if (vec_jump) begin
      vec_pos = vec_target;
      vec_jump = 1'b0;
      vec_valid = 1'b0;
    end else if (!vec_valid || taken) begin
      if (vec_pos < vec_limit && $urandom_range(99) >= vec_gap) begin
        vec_valid = 1'b1;
        vec_data = vec_mem[vec_pos];
      end else begin
        vec_valid = 1'b0;
      end
    end
    if (vec_valid && !vec_ready && !ports_closed && rst_n) begin
      vec_stalls++;
    end
  end

  // result checker
  bit           res_waiting = 1'b0;
  logic [127:0] res_held = '0;
  int           res_hold = -1;
  realtime      res_release_at = -1.0;
  realtime      res_transfer_time = 0.0;
  int           res_transfer_edge = 0;

  always @(negedge clk_core_out) begin
    if (res_transfer) begin
      if (closed_at_edge) begin
        fail($sformatf("result beat %h sent while the ports are closed", res_held));
      end else if (res_pos >= res_end) begin
        fail($sformatf("result beat %h beyond the %0d expected", res_held, res_end));
      end else if (res_held != res_mem[res_pos]) begin
        fail($sformatf("result beat %0d is %h, expected %h", res_pos, res_held, res_mem[res_pos]));
      end
      res_pos++;
      res_transfer_time = core_edge_time;
      res_transfer_edge = core_edges;
    end
    if (res_jump) begin
      res_pos = res_target;
      res_jump = 1'b0;
    end

    // a result offered and not taken stays offered with the same data
    if (res_waiting && rst_n && rst_at_edge && !internal_reset && !(res_valid && res_data == res_held)) begin
      fail("res_valid fell or res_data changed before res_ready");
    end
    res_ready = $urandom_range(99) >= res_stall;

    // a held beat goes only at the edge chosen for it
    if (res_pos == res_hold) begin
      res_ready = res_release_at > 0.0 && $realtime + core_period / 2.0 > res_release_at - core_period / 4.0
                  && $realtime + core_period / 2.0 < res_release_at + core_period / 4.0;
    end
    res_waiting = res_valid && !res_ready;
    res_held = res_data;
  end

  always @(negedge clk_core_out) begin
    if (power_up_edge_seen && ports_closed && closed_at_edge && rst_n && (mat_ready || vec_ready)) begin
      fail("mat_ready or vec_ready high before START");
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready) begin
      fail("apb_pready high during presetn");
    end
  end

  // apb, driven a tenth of a period after the rising edge and sampled at the falling edge
  realtime apb_free_at = -1.0;
  realtime apb_end_time = 0.0;
  realtime apb_end_core_time = 0.0;
  int      apb_end_core_edges = 0;

  task automatic apb_drive_point();
    if ($realtime != apb_free_at) begin
      @(posedge pclk);
      #(period_ns * 0.1);
    end
  endtask

  task automatic apb_access(output logic [31:0] read_data, output bit error, output int waits);
    waits = 0;
    @(posedge pclk);
    #(period_ns * 0.1);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits > 16) begin
        give_up($sformatf("APB transfer to %h never completes", apb_paddr));
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_end_time = $realtime;
    apb_end_core_time = core_edge_time;
    apb_end_core_edges = core_edges;
    #(period_ns * 0.1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    apb_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_access(read_data, error, waits);
    if (waits != 0) begin
      fail($sformatf("APB transfer to %h took %0d wait states", addr, waits));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, addr, data, ignored, error);
    if (error != expect_error) begin
      fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, addr, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of %h gave pslverr", addr));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(ADDR_STATUS, status);

      // ACTIVE_BUFFER changes before SWAP_PENDING falls, so once the swap
      // command has acted, a read without SWAP_PENDING shows the new buffer
      if (mask[STATUS_SWAP_PENDING] && mask[STATUS_ACTIVE_BUFFER] && !value[STATUS_SWAP_PENDING]
          && !status[STATUS_CMD_BUSY] && !status[STATUS_SWAP_PENDING]
          && status[STATUS_ACTIVE_BUFFER] != value[STATUS_ACTIVE_BUFFER]) begin
        fail($sformatf("STATUS %h shows SWAP_PENDING low before ACTIVE_BUFFER changed", status));
      end

      if ((status & mask) == value) begin
        return;
      end
    end
    give_up($sformatf("STATUS stays %h, waiting for %h under mask %h", status, value, mask));
  endtask

  // counters
  logic [31:0] snapshot [COUNT_WORDS];
  logic [31:0] busy_cycles [TILES];
  logic [31:0] checked_products [TILES] = '{default: '0};
  logic [31:0] checked_busy [TILES] = '{default: '0};
  logic [31:0] busy_added [TILES] = '{default: '0};
  string       counter_names [COUNT_WORDS] = '{"VECTORS", "NONZEROS", "RESULTS", "LOAD_WORDS",
      "TILE_PRODUCTS[0]", "TILE_PRODUCTS[1]", "TILE_PRODUCTS[2]", "TILE_PRODUCTS[3]",
      "TILE_PRODUCTS[4]", "TILE_PRODUCTS[5]", "TILE_PRODUCTS[6]", "TILE_PRODUCTS[7]"};

  task automatic take_snapshot();
    apb_write(ADDR_CTRL, CTRL_SNAPSHOT, 1'b0);
    wait_status(32'h1 << STATUS_CMD_BUSY, 32'h0);
    for (int index = 0; index < 4; index++) begin
      apb_read(ADDR_VECTORS + 12'(4 * index), snapshot[index]);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      apb_read(ADDR_TILE_PRODUCTS + 12'(4 * tile), snapshot[4 + tile]);
      apb_read(ADDR_TILE_CYCLES + 12'(4 * tile), busy_cycles[tile]);
      if (64'(snapshot[4 + tile]) > 64'(LANES) * 64'(busy_cycles[tile])) begin
        fail($sformatf("tile %0d: %0d products in %0d busy cycles", tile, snapshot[4 + tile], busy_cycles[tile]));
      end
    end
  endtask

  // Checked snapshots are taken with every tile idle, so a tile that was
  // granted nothing since the last one must not have counted a busy cycle.
  task automatic check_snapshot(input int index);
    take_snapshot();
    for (int word = 0; word < COUNT_WORDS; word++) begin
      if (snapshot[word] != count_mem[index * COUNT_WORDS + word]) begin
        fail($sformatf("%s is %0d, expected %0d", counter_names[word], snapshot[word],
                       count_mem[index * COUNT_WORDS + word]));
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      busy_added[tile] = busy_cycles[tile] - checked_busy[tile];
      if (snapshot[4 + tile] == checked_products[tile] && busy_added[tile] != 0) begin
        fail($sformatf("TILE_CYCLES[%0d] went from %0d to %0d with no product granted", tile,
                       checked_busy[tile], busy_cycles[tile]));
      end
      checked_products[tile] = snapshot[4 + tile];
      checked_busy[tile] = busy_cycles[tile];
    end
  endtask

  task automatic check_busy_limit(input int limit);
    logic [31:0] most = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (busy_added[tile] > most) begin
        most = busy_added[tile];
      end
      if (busy_added[tile] > 32'(limit)) begin
        fail($sformatf("tile %0d took %0d busy cycles since the last checked snapshot, at most %0d allowed",
                       tile, busy_added[tile], limit));
      end
    end
    $display("busy cycles since the last checked snapshot: at most %0d in a tile, limit %0d", most, limit);
  endtask

  // a snapshot under traffic must match one clock edge of the vector stream
  task automatic check_live_snapshot(input int base, input int count);
    int vectors;
    int done;
    int open;
    take_snapshot();
    vectors = int'(snapshot[0]);
    if (vectors > count) begin
      fail($sformatf("VECTORS is %0d, only %0d were sent", vectors, count));
      return;
    end
    done = base + vectors - 1;
    open = vectors < count ? base + vectors : done;
    if (vectors > 0 && snapshot[1] < track_mem[done * TRACK_WORDS]) begin
      fail($sformatf("NONZEROS %0d is below the %0d of %0d whole vectors", snapshot[1],
                     track_mem[done * TRACK_WORDS], vectors));
    end
    if (open >= base && snapshot[1] > track_mem[open * TRACK_WORDS]) begin
      fail($sformatf("NONZEROS %0d is above %0d with %0d vectors taken", snapshot[1],
                     track_mem[open * TRACK_WORDS], vectors));
    end
    if (snapshot[2] > (vectors > 0 ? track_mem[done * TRACK_WORDS + 1] : 0)) begin
      fail($sformatf("RESULTS %0d is ahead of the %0d vectors taken", snapshot[2], vectors));
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (open >= base && snapshot[4 + tile] > track_mem[open * TRACK_WORDS + 2 + tile]) begin
        fail($sformatf("TILE_PRODUCTS[%0d] %0d is ahead of the beats taken", tile, snapshot[4 + tile]));
      end
    end
    $display("snapshot under traffic: VECTORS %0d NONZEROS %0d RESULTS %0d", snapshot[0], snapshot[1], snapshot[2]);
  endtask

  task automatic report_lane_rate(input int index);
    real rate;
    real lowest = 1.0e9;
    check_snapshot(index);
    for (int tile = 0; tile < TILES; tile++) begin
      rate = busy_cycles[tile] == 0 ? 0.0 : real'(snapshot[4 + tile]) / (real'(LANES) * real'(busy_cycles[tile]));
      $display("tile %0d: %0d products in %0d busy cycles, %0.3f per lane per cycle", tile,
               snapshot[4 + tile], busy_cycles[tile], rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE lane_rate %0.3f", lowest);
  endtask

  // restart points for the streams after a reset
  task automatic restart_streams();
    ports_closed = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      checked_products[tile] = '0;
      checked_busy[tile] = '0;
    end
    mat_jump = 1'b1;
    vec_jump = 1'b1;
    res_jump = 1'b1;
  endtask

  // A short reset skips the register reads, which would hold rst_n for
  // several pclk cycles.
  task automatic core_reset(input int hold_cycles, input int phase_ps, input bit skip_reads);
    logic [31:0] value;
    @(posedge clk_core_out);
    #(real'(phase_ps) / 1000.0);
    rst_n = 1'b0;
    restart_streams();
    $display("rst_n asserted at %t", $time);

    // the APB side carries on during a core reset
    if (!skip_reads) begin
      apb_read(ADDR_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads %h during a core reset", value));
      end
      apb_read(ADDR_STATUS, value);
      if (!value[STATUS_CORE_RESET]) begin
        fail("STATUS.CORE_RESET low during rst_n");
      end
    end
    repeat (hold_cycles) @(posedge clk_core_out);
    #0.29;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int hold_cycles, input int phase_ps, input bit read_status);
    logic [31:0] value;
    bit error;
    int waits;
    internal_reset = 1'b1;
    @(posedge pclk);
    #(real'(phase_ps) / 1000.0);
    presetn = 1'b0;
    $display("presetn asserted at %t", $time);

    // a transfer left in its access phase must not complete during the reset
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    repeat (hold_cycles) @(posedge pclk);
    #(real'(phase_ps) / 1000.0);

    // Access in the first cycle after the reset ends. apb_pready may stay low
    // until the fourth pclk edge after presetn rises, which allows three wait
    // states here.
    presetn = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = read_status ? ADDR_STATUS : ADDR_PLL_DIV;
    apb_access(value, error, waits);
    if (waits > 3) begin
      fail($sformatf("the first access after presetn took %0d wait states, at most 3 allowed", waits));
    end
    if (read_status) begin
      if (error || value[STATUS_SUM_EXCEPTION]) begin
        fail($sformatf("first read of STATUS after presetn gave %h, pslverr %0d, SUM_EXCEPTION must be 0", value, error));
      end
    end else if (error || value != 32'(PLL_DIV_RESET)) begin
      fail($sformatf("first read of PLL_DIV after presetn gave %h, pslverr %0d", value, error));
    end

    // the divider sequence resets the core
    wait_status(32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET);
    restart_streams();
  endtask

  task automatic change_divider(input int divider);
    internal_reset = 1'b1;
    apb_write(ADDR_PLL_DIV, 32'(divider), 1'b0);
    wait_status((32'h1 << STATUS_CORE_RESET) | (32'h1 << STATUS_PLL_BUSY),
                (32'h1 << STATUS_CORE_RESET) | (32'h1 << STATUS_PLL_BUSY));
    restart_streams();
  endtask

  // Test mode is entered with rst_n asserted, so the clock switch to ref_clk
  // happens while the core is in reset.
  task automatic test_mode_reset(input int hold_cycles);
    @(posedge clk_core_out);
    #0.29;
    rst_n = 1'b0;
    restart_streams();
    repeat (2) @(posedge ref_clk);
    test_mode = 1'b1;
    repeat (hold_cycles) @(posedge ref_clk);
    #1.3;
    rst_n = 1'b1;
    $display("test mode from %t", $time);
  endtask

  task automatic check_core_period(input int period_ps);
    realtime first;
    real     measured;
    @(posedge clk_core_out);
    first = $realtime;
    @(posedge clk_core_out);
    measured = ($realtime - first) * 1000.0;
    if (measured < 0.99 * real'(period_ps) || measured > 1.01 * real'(period_ps)) begin
      fail($sformatf("clk_core_out period %0.1f ps, expected %0d ps", measured, period_ps));
    end
  endtask

  task automatic command_refused();
    bit error;
    logic [31:0] ignored;
    apb_write(ADDR_CTRL, CTRL_SNAPSHOT, 1'b0);
    apb_transfer(1'b1, ADDR_CTRL, CTRL_SNAPSHOT, ignored, error);
    if (!error) begin
      fail("a CTRL write right after another was not refused");
    end
    wait_status(32'h1 << STATUS_CMD_BUSY, 32'h0);
  endtask

  // SUM_EXCEPTION

  task automatic read_exception(input bit expected, input string when);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_SUM_EXCEPTION] != expected) begin
      fail($sformatf("STATUS.SUM_EXCEPTION is %0d %s, expected %0d (STATUS %h)", status[STATUS_SUM_EXCEPTION], when,
                     expected, status));
    end
  endtask

  // pclk cycles from a transfer or a core reset to a read that must show it
  int exception_set_cycles = 3;
  int exception_reset_cycles = 3;

  task automatic check_exception(input bit expected);
    realtime shown_at;
    shown_at = res_transfer_time + real'(exception_set_cycles) * pclk_period;
    if ($realtime < shown_at) begin
      #(shown_at - $realtime);
    end
    read_exception(expected, $sformatf("%0d pclk cycles after the last result", exception_set_cycles));
  endtask

  task automatic wait_command(output logic [31:0] status);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_CMD_BUSY]) begin
        return;
      end
    end
    give_up("CMD_BUSY stays high");
  endtask

  task automatic clear_exception(input logic [31:0] command, input bit expected);
    logic [31:0] status;
    apb_write(ADDR_CTRL, command, 1'b0);
    wait_command(status);
    if (status[STATUS_SUM_EXCEPTION] != expected) begin
      fail($sformatf("STATUS.SUM_EXCEPTION is %0d in the first read with CMD_BUSY low after CTRL %h, expected %0d",
                     status[STATUS_SUM_EXCEPTION], command, expected));
    end
  endtask

  task automatic clear_refused(input bit expected);
    logic [31:0] ignored;
    bit error;
    apb_write(ADDR_CTRL, CTRL_SNAPSHOT, 1'b0);
    apb_transfer(1'b1, ADDR_CTRL, CTRL_CLEAR_EXCEPTION, ignored, error);
    if (!error) begin
      fail("CLEAR_EXCEPTION written while CMD_BUSY is high was not refused");
    end
    wait_status(32'h1 << STATUS_CMD_BUSY, 32'h0);
    read_exception(expected, "after a refused clear");
  endtask

  // A clear acts at the third clk_core edge after the pclk edge that
  // completes its write. The write is started on a pclk edge whose access
  // edge lies at least RACE_MARGIN_NS from every clk_core edge, and the held
  // exception beat is released for edge n - offset, both found from the port
  // clocks and checked by counting edges afterwards.
  localparam real RACE_MARGIN_NS = 0.1;

  task automatic race_clear(input int offset, input bit expected);
    logic [31:0] ignored;
    logic [31:0] status;
    bit          error;
    int          waits;
    int          sent;
    realtime     access_edge;
    realtime     next_core;

    for (int cycle = 0; !(res_valid && res_pos == res_hold); cycle++) begin
      if (cycle == WAIT_LIMIT) begin
        give_up($sformatf("held result beat %0d never reached the port", res_hold));
      end
      @(posedge clk_core_out);
    end

    // The bit is clear before every race, and a beat that is offered but
    // not taken must not set it.
    repeat (exception_set_cycles) @(posedge pclk);
    read_exception(1'b0, "while the exception's beat waits at the port");

    // choose the write's pclk edges
    for (int cycle = 0; ; cycle++) begin
      if (cycle == 100) begin
        give_up("no pclk edge clear of clk_core for the clear");
      end
      @(posedge pclk);
      access_edge = $realtime + 2.0 * pclk_period;
      next_core = core_edge_time + core_period * $ceil((access_edge - core_edge_time) / core_period);
      if (next_core - access_edge > RACE_MARGIN_NS && access_edge - (next_core - core_period) > RACE_MARGIN_NS) begin
        break;
      end
    end
    res_release_at = next_core + real'(2 - offset) * core_period;

    #(period_ns * 0.1);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_CTRL;
    apb_pwdata = CTRL_CLEAR_EXCEPTION;
    apb_access(ignored, error, waits);
    if (error || waits != 0) begin
      fail($sformatf("the clear gave pslverr %0d after %0d wait states", error, waits));
    end
    wait_core("held result beat", res_pos, res_hold + 1);
    sent = apb_end_core_edges + 3 - res_transfer_edge;
    res_hold = -1;
    res_release_at = -1.0;
    $display("clear written at %t, %0.3f ns after a clk_core edge, exception sent at edge n %s %0d, SUM_EXCEPTION %0d expected",
             apb_end_time, apb_end_time - apb_end_core_time, sent < 0 ? "+" : "-", sent < 0 ? -sent : sent, expected);
    if (sent != offset) begin
      give_up($sformatf("the exception left %0d clk_core edges before the clear acted, planned %0d", sent, offset));
    end

    wait_command(status);
    check_exception(expected);
  endtask

  // core reset with the bit set
  task automatic core_reset_exception(input int hold_cycles, input int phase_ps);
    logic [31:0] status;
    realtime     asserted;
    @(posedge clk_core_out);
    #(real'(phase_ps) / 1000.0);
    rst_n = 1'b0;
    asserted = $realtime;
    restart_streams();
    $display("rst_n asserted at %t", $time);

    #(asserted + real'(exception_reset_cycles) * pclk_period - $realtime);
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_CORE_RESET] || status[STATUS_SUM_EXCEPTION]) begin
      fail($sformatf("STATUS %h %0d pclk cycles into a core reset, CORE_RESET must be 1 and SUM_EXCEPTION 0", status,
                     exception_reset_cycles));
    end
    repeat (hold_cycles) @(posedge clk_core_out);
    #0.29;
    rst_n = 1'b1;
    read_exception(1'b0, "in the first pclk cycle after rst_n");
  endtask

  // A core reset pulse falls fall_ps after a clk_core edge and rises rise_ps
  // after the last edge before its rise, with edges_inside rising edges
  // between. Every port offers a transfer from the assertion on, from the
  // streams' restart points up to the limits of OP_RESET_LIMITS, and the
  // edge check above judges each edge until START has acted.
  localparam real PULSE_MARGIN_NS = 0.05;

  int pulse_mat_limit = 0;
  int pulse_vec_limit = 0;

  task automatic core_reset_pulse(input int edges_inside, input int fall_ps, input int rise_ps);
    realtime edge_before;
    realtime last_edge;
    realtime fell;
    realtime rose;
    realtime edge_after;
    int      edges_at_fall;
    int      edges_at_rise;

    @(posedge clk_core_out);
    edge_before = $realtime;
    #(real'(fall_ps) / 1000.0);
    fell = $realtime;
    edges_at_fall = core_edges;
    if (core_edge_time != edge_before) begin
      give_up($sformatf("a clk_core edge came within %0d ps of the one before the pulse", fall_ps));
    end
    rst_n = 1'b0;
    internal_reset = 1'b1;
    restart_streams();
    mat_limit = pulse_mat_limit;
    vec_limit = pulse_vec_limit;
    mat_gap = 0;
    vec_gap = 0;
    res_stall = 0;

    last_edge = edge_before;
    repeat (edges_inside) begin
      @(posedge clk_core_out);
      last_edge = $realtime;
      if (last_edge - fell < PULSE_MARGIN_NS) begin
        give_up("rst_n fell too close to a clk_core edge");
      end
    end
    #(last_edge + real'(rise_ps) / 1000.0 - $realtime);
    edges_at_rise = core_edges;
    rose = $realtime;
    rst_n = 1'b1;

    @(posedge clk_core_out);
    edge_after = $realtime;
    $display("rst_n low from %t to %t with %0d clk_core edges inside, %0.3f ns after the edge before and %0.3f ns before the edge after",
             fell, rose, edges_at_rise - edges_at_fall, fell - edge_before, edge_after - rose);
    if (edges_at_rise - edges_at_fall != edges_inside) begin
      give_up($sformatf("the pulse held %0d clk_core edges, planned %0d", edges_at_rise - edges_at_fall, edges_inside));
    end
    if (edge_after - rose < PULSE_MARGIN_NS || rose - last_edge < PULSE_MARGIN_NS) begin
      give_up("the pulse's edges lie too close to clk_core edges");
    end
  endtask

  task automatic wait_core(input string what, ref int position, input int target);
    for (int cycle = 0; position < target; cycle++) begin
      if (cycle == WAIT_LIMIT) begin
        give_up($sformatf("%s stuck at %0d of %0d", what, position, target));
      end
      @(posedge clk_core_out);
    end
  endtask

  task automatic finish_case(input int results);
    wait_core("result beats", res_pos, results);
    if (mat_pos != mat_limit || vec_pos != vec_limit) begin
      fail($sformatf("streams end at %0d of %0d matrix and %0d of %0d vector beats", mat_pos, mat_limit,
                     vec_pos, vec_limit));
    end
    repeat (200) @(posedge clk_core_out);
    $display("%s: %0d result beats checked in %t", case_name, res_pos, $time);
  endtask

  // cases
  task automatic read_case_list();
    int first = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_given = $value$plusargs("seed=%d", seed);
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        case_names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
  endtask

  task automatic load_case(input string name);
    case_name = name;
    folder = {"tests/cases/", name};
    if (seed_given) begin
      folder = $sformatf("%s_seed%0d", folder, seed);
    end
    for (int index = 0; index < PROG_DEPTH; index++) begin
      prog_mem[index] = {OP_END, 56'd0};
    end
    $readmemh({folder, "/prog.hex"}, prog_mem);
    $readmemh({folder, "/mat.hex"}, mat_mem);
    $readmemh({folder, "/vec.hex"}, vec_mem);
    $readmemh({folder, "/res.hex"}, res_mem);
    $readmemh({folder, "/count.hex"}, count_mem);
    $readmemh({folder, "/track.hex"}, track_mem);
    res_end = 0;
    for (int index = 0; index < PROG_DEPTH; index++) begin
      if (prog_mem[index][63:56] == OP_END) begin
        res_end = int'(prog_mem[index][55:32]);
        break;
      end
    end
    if (res_end == 0) begin
      give_up({"no cases in ", folder});
    end
  endtask

  // bench state at the start of every case
  task automatic clear_bench();
    mat_pos = 0;
    mat_limit = 0;
    mat_target = 0;
    mat_jump = 1'b0;
    vec_pos = 0;
    vec_limit = 0;
    vec_target = 0;
    vec_jump = 1'b0;
    res_pos = 0;
    res_target = 0;
    res_jump = 1'b0;
    mat_gap = 0;
    vec_gap = 0;
    res_stall = 0;
    vec_stalls = 0;
    ports_closed = 1'b1;
    internal_reset = 1'b1;
    res_hold = -1;
    res_release_at = -1.0;
    res_transfer_time = 0.0;
    exception_set_cycles = 3;
    exception_reset_cycles = 3;
    for (int tile = 0; tile < TILES; tile++) begin
      checked_products[tile] = '0;
      checked_busy[tile] = '0;
    end
  endtask

  // A case that follows another starts from a power-up of both domains as
  // well. The resets fall clear of a clk_core edge, since the port checks
  // sample there. Test mode and a stopped reference are undone under the
  // resets, and the APB reset returns the divider to 9.
  task automatic power_up(input bit first);
    if (!first) begin
      @(posedge clk_core_out);
      #0.29;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    ref_stopped = 1'b0;
    clear_bench();
    #(period_ns * 3.25) presetn = 1'b1;
    #(period_ns * 0.71) rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic run_program();
    logic [63:0] step;
    logic [7:0]  code;
    int          a;
    logic [31:0] b;
    logic [31:0] value;

    for (int index = 0; index < PROG_DEPTH; index++) begin
      step = prog_mem[index];
      code = step[63:56];
      a = int'(step[55:32]);
      b = step[31:0];
      case (code)
        OP_END: begin
          finish_case(a);
          return;
        end
        OP_MAT: mat_limit = a;
        OP_VEC: vec_limit = a;
        OP_WAIT_MAT: wait_core("matrix beats", mat_pos, a);
        OP_WAIT_VEC: wait_core("vector beats", vec_pos, a);
        OP_WAIT_RES: wait_core("result beats", res_pos, a);
        OP_GAPS: begin
          mat_gap = a & 8'hFF;
          vec_gap = (a >> 8) & 8'hFF;
          res_stall = (a >> 16) & 8'hFF;
        end
        OP_CYCLES: repeat (a) @(posedge clk_core_out);
        OP_WRITE: begin
          apb_write(12'(a), b, 1'b0);
          if (12'(a) == ADDR_CTRL && (b & CTRL_START) != 0) begin
            ports_closed = 1'b0;
            internal_reset = 1'b0;
            start_edge = apb_end_core_edges + 3;
          end
        end
        OP_WRITE_ERROR: apb_write(12'(a), b, 1'b1);
        OP_READ: begin
          apb_read(12'(a), value);
          if (value != b) begin
            fail($sformatf("register %h reads %h, expected %h", a, value, b));
          end
        end
        OP_READ_ERROR: begin
          bit error;
          apb_transfer(1'b0, 12'(a), 32'd0, value, error);
          if (!error) begin
            fail($sformatf("read of unmapped %h gave no pslverr", a));
          end
        end
        OP_REF_CLOCK: ref_stopped = a == 0;
        OP_PCLK_CYCLES: repeat (a) @(posedge pclk);
        OP_TEST_MODE_RESET: test_mode_reset(a);
        OP_CORE_PERIOD: check_core_period(a);
        OP_READ_MASK: begin
          apb_read(12'(a), value);
          if ((value & (b >> 16)) != (b & 32'hFFFF)) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", a, value, b & 32'hFFFF, b >> 16));
          end
        end
        OP_WAIT_STATUS: wait_status(32'(a), b);
        OP_TARGET: begin
          mat_target = a;
          vec_target = int'(b);
        end
        OP_RESULT_TARGET: res_target = a;
        OP_CORE_RESET: core_reset(a, int'(b), 1'b0);
        OP_CORE_RESET_SHORT: core_reset(a, int'(b), 1'b1);
        OP_APB_RESET: apb_reset(a, int'(b), 1'b0);
        OP_APB_RESET_STATUS: apb_reset(a, int'(b), 1'b1);
        OP_EXCEPTION: check_exception(a[0]);
        OP_CLEAR: clear_exception(b, a[0]);
        OP_CLEAR_REFUSED: clear_refused(a[0]);
        OP_HOLD_RESULT: res_hold = a;
        OP_RACE_CLEAR: race_clear(int'($signed(step[55:32])), b[0]);
        OP_CORE_RESET_EXCEPTION: core_reset_exception(a, int'(b));
        OP_RESET_LIMITS: begin
          pulse_mat_limit = a;
          pulse_vec_limit = int'(b);
        end
        OP_CORE_RESET_PULSE: core_reset_pulse(a, int'(b[15:0]), int'(b[31:16]));
        OP_READ_DELAYS: begin
          exception_set_cycles = a;
          exception_reset_cycles = int'(b);
        end
        OP_PLL_DIV: change_divider(a);
        OP_SNAPSHOT_CHECK: check_snapshot(a);
        OP_SNAPSHOT_LIVE: check_live_snapshot(a, int'(b));
        OP_FIGURE: report_lane_rate(a);
        OP_BUSY_LIMIT: check_busy_limit(a);
        OP_BEFORE_VEC: begin
          if (vec_pos >= a) begin
            give_up($sformatf("vector beat %0d went before the step that had to precede it", a));
          end
        end
        OP_BEFORE_MAT: begin
          if (mat_pos >= a) begin
            give_up($sformatf("matrix beat %0d went before the step that had to precede it", a));
          end
        end
        OP_COMMAND_REFUSED: command_refused();
        OP_EXPECT_VEC_STALL: begin
          if (vec_stalls == 0) begin
            fail("vec_ready never fell under result backpressure");
          end
        end
        default: give_up($sformatf("unknown program step %h", step));
      endcase
    end
    give_up("program ran out");
  endtask

  // Each name in +test is a case folder, run from its own power-up in one
  // simulation, so one run can hold a release 1.0 case and a later one.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    read_case_list();

    // Both resets fall after time zero, so that the synchronizers' clears act
    // as at power-up, from whatever state the registers start in.
    #(period_ns * 0.05);
    foreach (case_names[index]) begin
      load_case(case_names[index]);
      void'($urandom(seed));
      case_started = $realtime;
      power_up(index == 0);
      run_program();
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog, for each case
  initial begin
    forever begin
      #1us;
      if ($realtime - case_started > 500us) begin
        give_up("watchdog: the case did not finish");
      end
    end
  end

endmodule
