module spmspv_core_control
  import spmspv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // commands from the apb domain
  input  logic                   cmd_req,
  input  logic [3:0]             cmd_bits,
  output logic                   cmd_ack,

  // tiles
  input  logic [TILES-1:0]       clear_done,
  input  logic [TILES-1:0]       stat_busy,
  input  logic [TILES-1:0][2:0]  stat_grants,

  // events from the spine units
  input  logic                   vector_taken,
  input  logic                   nonzero_taken,
  input  logic [1:0]             result_entries,
  input  logic [3:0]             load_words,
  input  logic                   result_exception,

  output logic                   running,
  output logic                   swap_request,
  output logic                   sum_exception,
  output logic [19:0][31:0]      counter_copy
);

  localparam int COUNTERS = 4 + 2 * TILES;

  logic                        req_sync;
  logic                        req_seen;
  logic                        ack_delay;
  logic                        command;
  logic                        start_pending;
  logic [TILES-1:0]            clear_near;
  logic [TILES-1:0]            clear_far;
  logic [TILES-1:0]            busy_near;
  logic [TILES-1:0]            busy_far;
  logic [TILES-1:0][2:0]       grants_near;
  logic [TILES-1:0][2:0]       grants_far;
  logic                        vector_near;
  logic                        nonzero_near;
  logic [1:0]                  results_near;
  logic [3:0]                  load_near;
  logic                        exception_near;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [COUNTERS-1:0][31:0]   increment;
  logic                        copy_enable;
  logic                        copy_clk;

  // The request synchronizer is never reset, so a request that arrives during
  // a core reset is absorbed by req_seen below and never acted on afterwards.
  spmspv_sync u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(cmd_req),
    .q(req_sync)
  );

  assign command = req_sync != req_seen;

  // The acknowledge leaves two cycles after the command acted, so the state
  // it changed reaches the apb synchronizers first.
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
    ack_delay <= req_seen;
    cmd_ack <= ack_delay;
  end

  // command execution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      running <= 1'b0;
    end else begin
      if (command && cmd_bits[0] && !running) begin
        start_pending <= 1'b1;
      end
      if (start_pending && &clear_far) begin
        start_pending <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  assign swap_request = command && cmd_bits[1];

  // tile status over the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_near <= '0;
      clear_far <= '0;
      busy_near <= '0;
      busy_far <= '0;
      grants_near <= '0;
      grants_far <= '0;
    end else begin
      clear_near <= clear_done;
      clear_far <= clear_near;
      busy_near <= stat_busy;
      busy_far <= busy_near;
      grants_near <= stat_grants;
      grants_far <= grants_near;
    end
  end

  // port events over the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_near <= 1'b0;
      nonzero_near <= 1'b0;
      results_near <= '0;
      load_near <= '0;
      exception_near <= 1'b0;
    end else begin
      vector_near <= vector_taken;
      nonzero_near <= nonzero_taken;
      results_near <= result_entries;
      load_near <= load_words;
      exception_near <= result_exception;
    end
  end

  // An exception that arrives in the cycle of a clear keeps the bit set, so
  // a clear never hides a result that software has not seen yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_exception <= 1'b0;
    end else if (exception_near) begin
      sum_exception <= 1'b1;
    end else if (command && cmd_bits[3]) begin
      sum_exception <= 1'b0;
    end
  end

  // counters
  always_comb begin
    increment[0] = {31'd0, vector_near};
    increment[1] = {31'd0, nonzero_near};
    increment[2] = {30'd0, results_near};
    increment[3] = {28'd0, load_near};
    for (int t = 0; t < TILES; t++) begin
      increment[4 + t] = {29'd0, grants_far[t]};
      increment[4 + TILES + t] = {31'd0, busy_far[t]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + increment[i];
      end
    end
  end

  // snapshot copies
  assign copy_enable = !rst_n || (command && cmd_bits[2]);

  spmspv_clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_enable),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_copy[i] <= rst_n ? counter[i] : 32'd0;
    end
  end

endmodule
