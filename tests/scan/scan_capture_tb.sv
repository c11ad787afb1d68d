`timescale 1ns / 1ps

module scan_capture_tb;

  // at most this share of the captured bits, in percent, may be left unknown
  localparam int MAX_UNPREDICTED = 10;

  logic clock = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
`ifdef SCAN_ENGINE
  logic [8:0] scan_in = '0;
`else
  logic [3:0] scan_in = '0;
`endif

`ifdef SCAN_ENGINE
  reference_spmspv_engine reference (
    .ref_clk(clock),
    .pclk(clock),
    .rst_n(rst_n),
    .presetn(rst_n),
    .clk_core_out(),
    .mat_valid(1'b0),
    .mat_ready(),
    .mat_data('0),
    .vec_valid(1'b0),
    .vec_ready(),
    .vec_data('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out()
  );
`else
  reference_spmspv_tile reference (
    .clk(clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .bc_valid(1'b0),
    .bc_swap(1'b0),
    .bc_data('0),
    .bc_credit(),
    .ld_valid(1'b0),
    .ld_mem(1'b0),
    .ld_addr('0),
    .ld_data('0),
    .ld_written(),
    .out_valid(),
    .out_end(),
    .out_row(),
    .out_sum(),
    .out_credit(1'b0),
    .clear_done(),
    .buf_sel(),
    .stat_busy(),
    .stat_grants()
  );
`endif

`ifdef SCAN_ENGINE
  // The reference's PLL sees no clock edge before the capture and would give
  // lock low, so it takes the lock that the shift run saw at each edge.
  logic pll_lock [2];
  logic pll_lock_now = 1'bx;

  initial begin
    force reference.u_pll.lock = pll_lock_now;
  end
`endif

  int chain_of [string];
  string order [$];
  logic released [string];
  logic asserted [string];
  int chains = 0;

  task automatic read_captures();
    string path;
    string name;
    int file;
    int chain;
    int position;
    bit loaded;
    logic released_bit;
    logic asserted_bit;
    if (!$value$plusargs("captures=%s", path)) begin
      $fatal(1, "scan: no +captures=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
`ifdef SCAN_ENGINE
    if ($fscanf(file, "pll lock %b %b", pll_lock[0], pll_lock[1]) != 2) begin
      $fatal(1, "scan: %s does not begin with the pll lock", path);
    end
`endif
    while ($fscanf(file, "%d %d %s %b %b %b", chain, position, name, loaded, released_bit, asserted_bit) == 6) begin
      if (chain_of.exists(name)) begin
        $fatal(1, "scan: %s stands twice in the chains", name);
      end
      chain_of[name] = chain;
      order.push_back(name);
      scan_reference::loaded[name] = loaded;
      released[name] = released_bit;
      asserted[name] = asserted_bit;
      chains = chain + 1 > chains ? chain + 1 : chains;
    end
    if (!$feof(file)) begin
      $fatal(1, "scan: cannot read line %0d of %s", order.size() + 1, path);
    end
    $fclose(file);
    if (order.size() == 0) begin
      $fatal(1, "scan: %s holds no captures", path);
    end
  endtask

  // One capture edge from the loaded state. The clock stays low before the
  // first edge, so that the clock gates' latches follow their enables and the
  // memories, which no chain holds, stay unknown.
  task automatic capture(input logic reset_value);
    rst_n = reset_value;
    scan_en = 1'b0;
`ifdef SCAN_ENGINE
    pll_lock_now = pll_lock[reset_value ? 0 : 1];
`endif
    ->scan_reference::load;
    #5;
    clock = 1'b1;
    #1;
    ->scan_reference::store;
    #4;
    clock = 1'b0;
  endtask

  int reported = 0;

  task automatic compare(input string what, ref logic captured [string], ref int wrong [$], ref int unpredicted [$]);
    foreach (order[i]) begin
      automatic string name = order[i];
      automatic logic want = scan_reference::stored[name];
      if ($isunknown(want)) begin
        unpredicted[chain_of[name]]++;
      end else if (captured[name] !== want) begin
        wrong[chain_of[name]]++;
        if (reported < 20) begin
          $display("scan: mismatch %s captured %b with %s, the synthesized netlist gives %b",
                   name, captured[name], what, want);
          reported++;
        end
      end
    end
  endtask

  initial begin
    int failures;
    int missing;
    int unpredicted_total;
    int wrong [$];
    int reset_wrong [$];
    int unpredicted [$];
    failures = 0;
    missing = 0;
    unpredicted_total = 0;
    read_captures();
    for (int chain = 0; chain < chains; chain++) begin
      wrong.push_back(0);
      reset_wrong.push_back(0);
      unpredicted.push_back(0);
    end

    #5;
    capture(1'b1);
    compare("rst_n released", released, wrong, unpredicted);
    capture(1'b0);
    compare("rst_n asserted", asserted, reset_wrong, unpredicted);

    // every chain flop must stand in the reference, and every reference register in a chain
    foreach (order[i]) begin
      if (!scan_reference::deposited.exists(order[i])) begin
        missing++;
        if (missing <= 5) begin
          $display("scan: %s has no register in the synthesized netlist", order[i]);
        end
      end
    end
    if (missing > 0) begin
      $display("scan: %0d chain flops have no register in the synthesized netlist", missing);
      failures++;
    end
    if (scan_reference::outside.num() > 0) begin
      string name;
      void'(scan_reference::outside.first(name));
      $display("scan: %0d registers of the synthesized netlist are in no chain, such as %s",
               scan_reference::outside.num(), name);
      failures++;
    end

    for (int chain = 0; chain < chains; chain++) begin
      $display("scan: chain %0d capture, %0d and %0d bits wrong (rst_n released, asserted), %0d not predicted",
               chain, wrong[chain], reset_wrong[chain], unpredicted[chain]);
      if (wrong[chain] > 0 || reset_wrong[chain] > 0) begin
        failures++;
      end
      unpredicted_total += unpredicted[chain];
    end

    // Bits that the reference leaves unknown come from the memories' read
    // data. Many more mean that the reference lost its state.
    if (unpredicted_total * 100 > MAX_UNPREDICTED * 2 * order.size()) begin
      $display("scan: %0d of %0d captured bits not predicted, over %0d%%", unpredicted_total, 2 * order.size(),
               MAX_UNPREDICTED);
      failures++;
    end

    if (failures > 0) begin
      $error("scan: FAIL, %0d findings in the capture", failures);
    end else begin
      $display("scan: PASS, two captures of %0d flops match the synthesized netlist, %0d bits not predicted",
               order.size(), unpredicted_total);
    end
    $finish;
  end

endmodule
