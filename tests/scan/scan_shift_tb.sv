`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_ENGINE
  localparam int PORTS = 9;
`else
  localparam int PORTS = 4;
`endif
  localparam int EXTRA = 64;
  localparam int MAX_LENGTH = 20000;

  logic             clock = 1'b0;
  logic             rst_n = 1'b1;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  always #5 clock = !clock;

`ifdef SCAN_ENGINE
  // pclk shifts chain 8 on the same edges as ref_clk shifts the others
  spmspv_engine dut (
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
    .scan_out(scan_out)
  );
`else
  spmspv_tile dut (
    .clk(clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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

  // chains as the stitch report gives them, scan_in first
  int length [PORTS];
  bit invert [PORTS];
  int longest = 0;
  string names [PORTS][$];
  string tile_names [$];

  function automatic string plain_name(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  // flop names of a chain report in order, where a tile line stands for the
  // tile's four chains in turn
  task automatic read_report(input string path, input int ports, output int report_length [PORTS],
                             output bit report_invert [PORTS], ref string report_names [PORTS][$]);
    string line;
    string word;
    int file;
    int chain;
    int count;
    int chain_length;
    int chain_invert;
    chain = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d inverting %d", count, chain_length, chain_invert) == 3) begin
        if (count != chain + 1 || count >= ports || chain_length < 1 || chain_length > MAX_LENGTH) begin
          $fatal(1, "scan: unexpected line in %s: %s", path, line);
        end
        chain = count;
        report_length[chain] = chain_length;
        report_invert[chain] = chain_invert != 0;
      end else if (line.substr(0, 4) == "chain") begin
        $fatal(1, "scan: cannot read this line of %s: %s", path, line);
      end else if ($sscanf(line, " %s %d flops in its four chains", word, count) == 2 && chain >= 0) begin
        if (tile_names.size() != count || word[word.len() - 1] != ":") begin
          $fatal(1, "scan: %s names a tile of %0d flops, the tile's report lists %0d", path, count, tile_names.size());
        end
        word = word.substr(0, word.len() - 2);
        foreach (tile_names[i]) begin
          report_names[chain].push_back({word, ".", tile_names[i]});
        end
      end else if ($sscanf(line, " %s", word) == 1 && chain >= 0) begin
        report_names[chain].push_back(plain_name(word));
      end
    end
    $fclose(file);
    if (chain + 1 != ports) begin
      $fatal(1, "scan: %s lists %0d chains, the design has %0d", path, chain + 1, ports);
    end
    for (int i = 0; i < ports; i++) begin
      if (report_names[i].size() != report_length[i]) begin
        $fatal(1, "scan: chain %0d of %s names %0d flops for a length of %0d", i, path, report_names[i].size(),
               report_length[i]);
      end
    end
  endtask

  task automatic read_chains();
    string path;
`ifdef SCAN_ENGINE
    int tile_length [PORTS];
    bit tile_invert [PORTS];
    string tile_chain_names [PORTS][$];
    if (!$value$plusargs("tile_chains=%s", path)) begin
      $fatal(1, "scan: no +tile_chains=FILE");
    end
    read_report(path, 4, tile_length, tile_invert, tile_chain_names);
    for (int i = 0; i < 4; i++) begin
      tile_names = {tile_names, tile_chain_names[i]};
    end
`endif
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    read_report(path, PORTS, length, invert, names);
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
    end
  endtask

  bit pattern [PORTS][$];
  logic captured [PORTS][$];
  logic reset_captured [PORTS][$];
  int shift_errors [PORTS];

  // One edge: inputs change at the falling edge, outputs are read before the
  // next. A call made at a falling edge uses that edge, so that the unload
  // after a capture loses no shift.
  task automatic shift_edge(input int bit_index);
    if (clock) begin
      @(negedge clock);
    end
    for (int chain = 0; chain < PORTS; chain++) begin
      scan_in[chain] = pattern[chain][bit_index];
    end
    @(posedge clock);
    #1;
  endtask

`ifdef SCAN_ENGINE
  // The PLL's lock reaches a chain flop in capture but stands in no chain,
  // so its value at each capture edge goes to the reference run.
  logic pll_lock [2];
`endif

  task automatic capture(input logic reset_value);
    @(negedge clock);
    scan_en = 1'b0;
    rst_n = reset_value;
`ifdef SCAN_ENGINE
    pll_lock[reset_value ? 0 : 1] = dut.u_pll.lock;
`endif
    @(posedge clock);
    #1;
    @(negedge clock);
    scan_en = 1'b1;
    rst_n = 1'b1;
  endtask

  // shifts the chains out while the same last part of the pattern goes back in
  task automatic unload(input int total, ref logic values [PORTS][$]);
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      for (int chain = 0; chain < PORTS; chain++) begin
        if (edge_index < length[chain]) begin
          values[chain].push_back(scan_out[chain]);
        end
      end
      shift_edge(total - longest + edge_index);
    end
  endtask

  initial begin
    int total;
    int failures;
    int file;
    string path;
    failures = 0;
    read_chains();
    if (!$value$plusargs("captures=%s", path)) begin
      $fatal(1, "scan: no +captures=FILE");
    end
    total = longest + EXTRA;
    for (int chain = 0; chain < PORTS; chain++) begin
      for (int i = 0; i < total; i++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    // shift: after n edges scan_out carries the bit that went in n - length edges before
    repeat (2) @(posedge clock);
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      shift_edge(edge_index);
      for (int chain = 0; chain < PORTS; chain++) begin
        automatic int source = edge_index + 1 - length[chain];
        if (source >= 0 && scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
          shift_errors[chain]++;
          if (shift_errors[chain] <= 3) begin
            $display("scan: chain %0d after %0d shifts gives %b, expected %b", chain, edge_index + 1,
                     scan_out[chain], pattern[chain][source] ^ invert[chain]);
          end
        end
      end
    end

    // capture once with the reset released, and once with it asserted, from the same load
    capture(1'b1);
    unload(total, captured);
    capture(1'b0);
    unload(total, reset_captured);

    // Flop p of a chain (0 at scan_in) holds its bit inverted when p is odd,
    // and reaches scan_out after length - 1 - p shifts through QN. Each line
    // gives a flop's load and its two captures for the reference run.
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "scan: cannot write %s", path);
    end
`ifdef SCAN_ENGINE
    $fdisplay(file, "pll lock %b %b", pll_lock[0], pll_lock[1]);
    $display("scan: pll lock %b and %b at the capture edges (rst_n released, asserted)", pll_lock[0], pll_lock[1]);
`endif
    for (int chain = 0; chain < PORTS; chain++) begin
      int unknown;
      unknown = 0;
      for (int position = 0; position < length[chain]; position++) begin
        automatic int index = length[chain] - 1 - position;
        automatic bit flip = (length[chain] - position) % 2 == 1;
        automatic bit loaded = pattern[chain][total - 1 - position] ^ (position % 2 == 1);
        automatic logic released = captured[chain][index] ^ flip;
        automatic logic asserted = reset_captured[chain][index] ^ flip;
        if ($isunknown(released) || $isunknown(asserted)) begin
          unknown++;
        end
        $fdisplay(file, "%0d %0d %s %b %b %b", chain, position, names[chain][position], loaded, released, asserted);
      end
      $display("scan: chain %0d, %0d flops, %s, %0d shift errors, capture: %0d unknown",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting", shift_errors[chain], unknown);
      if (shift_errors[chain] > 0) begin
        failures++;
      end
    end
    $fclose(file);

    if (failures > 0) begin
      $error("scan: FAIL, %0d chains with shift errors", failures);
    end else begin
      $display("scan: PASS, %0d chains shift %0d bits each past their length", PORTS, EXTRA);
    end
    $finish;
  end

endmodule
