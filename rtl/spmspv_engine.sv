module spmspv_engine
  import spmspv_pkg::*;
(
  input  logic         ref_clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  output logic         clk_core_out,

  // matrix load
  input  logic         mat_valid,
  output logic         mat_ready,
  input  logic [255:0] mat_data,

  // vector
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [31:0]  vec_data,

  // result
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int COLUMNS = TILES / 2;

  logic                                       clk_core;
  logic                                       pll_lock;
  logic [5:0]                                 fb_div;
  logic                                       pll_bypass;

  logic                                       apb_rst_n;
  logic                                       apb_domain_rst_n;
  logic                                       core_rst_request_n;
  logic                                       core_rst_n;
  logic                                       spine_rst_n;
  logic [TILES-1:0]                           tile_rst_n;
  logic                                       control_rst_n;
  logic                                       broadcast_rst_n;
  logic                                       demux_rst_n;
  logic                                       merge_rst_n;

  logic                                       divider_write;
  logic [5:0]                                 divider_wdata;
  logic [5:0]                                 divider;
  logic                                       pll_busy;
  logic                                       pll_lock_sync;
  logic                                       pll_hold;

  logic                                       cmd_req;
  logic [3:0]                                 cmd_bits;
  logic                                       cmd_ack;
  logic                                       running;
  logic                                       swap_request;
  logic                                       swap_ready;
  logic                                       swap_marker_sent;
  logic                                       swap_status;
  logic                                       active_buffer;
  logic [19:0][31:0]                          counter_copy;
  logic                                       vector_taken;
  logic                                       nonzero_taken;
  logic [1:0]                                 result_entries;
  logic                                       result_exception;
  logic                                       sum_exception;
  logic [3:0]                                 load_words;

  logic [COLUMNS-1:0]                         column_bc_valid;
  logic [COLUMNS-1:0]                         column_bc_swap;
  logic [COLUMNS-1:0][31:0]                   column_bc_data;
  logic [COLUMNS-1:0]                         column_ld_mem;
  logic [COLUMNS-1:0][NZ_ADDR_BITS-1:0]       column_ld_addr;
  logic [COLUMNS-1:0][NZ_WORD_BITS-1:0]       column_ld_data;

  logic [TILES-1:0]                           bc_credit;
  logic [TILES-1:0]                           ld_valid;
  logic [TILES-1:0]                           ld_written;
  logic [TILES-1:0]                           out_valid;
  logic [TILES-1:0]                           out_end;
  logic [TILES-1:0][LOCAL_ROW_BITS-1:0]       out_row;
  logic [TILES-1:0][31:0]                     out_sum;
  logic [TILES-1:0]                           out_credit;
  logic [TILES-1:0]                           clear_done;
  logic [TILES-1:0]                           buf_sel;
  logic [TILES-1:0]                           stat_busy;
  logic [TILES-1:0][2:0]                      stat_grants;
  logic [TILES-1:0][3:0]                      tile_scan_out;

  // pll
  core_pll u_pll (
    .ref_clk(ref_clk),
    .fb_div(fb_div),
    .bypass(pll_bypass),
    .clk_out(clk_core),
    .lock(pll_lock)
  );

  // The memory fabric is timed against this pin, which the clock tree drives
  // from the port registers' branch.
  assign clk_core_out = clk_core;

  // apb domain
  spmspv_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // The synchronizer's output is cleared asynchronously, so it is registered
  // once before it resets the APB registers, as the core reset is.
  always_ff @(posedge pclk) begin
    apb_domain_rst_n <= apb_rst_n;
  end

  spmspv_pll_control u_pll_control (
    .pclk(pclk),
    .rst_n(apb_domain_rst_n),
    .test_mode(test_mode),
    .pll_lock(pll_lock),
    .divider_write(divider_write),
    .divider_wdata(divider_wdata),
    .divider(divider),
    .busy(pll_busy),
    .lock_sync(pll_lock_sync),
    .hold(pll_hold),
    .fb_div(fb_div),
    .bypass(pll_bypass)
  );

  spmspv_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_domain_rst_n),
    .port_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cmd_req(cmd_req),
    .cmd_bits(cmd_bits),
    .cmd_ack(cmd_ack),
    .divider_write(divider_write),
    .divider_wdata(divider_wdata),
    .divider(divider),
    .pll_busy(pll_busy),
    .pll_lock_sync(pll_lock_sync),
    .core_reset(!core_rst_n),
    .core_running(running),
    .core_swap_pending(swap_status),
    .core_active_buffer(active_buffer),
    .core_sum_exception(sum_exception),
    .counter_copy(counter_copy)
  );

  // core reset
  assign core_rst_request_n = rst_n && (test_mode || (pll_lock && !pll_hold));

  spmspv_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(core_rst_request_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // The synchronized reset is plain data from here on, so it is pipelined
  // to the tiles and the spine units like any other signal.
  always_ff @(posedge clk_core) begin
    spine_rst_n <= core_rst_n;
    tile_rst_n <= {TILES{spine_rst_n}};
    control_rst_n <= spine_rst_n;
    broadcast_rst_n <= spine_rst_n;
    demux_rst_n <= spine_rst_n;
    merge_rst_n <= spine_rst_n;
  end

  // spine units
  spmspv_core_control u_core_control (
    .clk(clk_core),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .cmd_req(cmd_req),
    .cmd_bits(cmd_bits),
    .cmd_ack(cmd_ack),
    .clear_done(clear_done),
    .stat_busy(stat_busy),
    .stat_grants(stat_grants),
    .vector_taken(vector_taken),
    .nonzero_taken(nonzero_taken),
    .result_entries(result_entries),
    .load_words(load_words),
    .result_exception(result_exception),
    .running(running),
    .swap_request(swap_request),
    .sum_exception(sum_exception),
    .counter_copy(counter_copy)
  );

  spmspv_vector_broadcast u_vector_broadcast (
    .clk(clk_core),
    .rst_n(broadcast_rst_n),
    .port_rst_n(core_rst_n),
    .running(running),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .swap_ready(swap_ready),
    .swap_marker_sent(swap_marker_sent),
    .bc_valid(column_bc_valid),
    .bc_swap(column_bc_swap),
    .bc_data(column_bc_data),
    .bc_credit(bc_credit),
    .vector_taken(vector_taken),
    .nonzero_taken(nonzero_taken)
  );

  spmspv_load_demux u_load_demux (
    .clk(clk_core),
    .rst_n(demux_rst_n),
    .port_rst_n(core_rst_n),
    .scan_en(scan_en),
    .running(running),
    .mat_valid(mat_valid),
    .mat_ready(mat_ready),
    .mat_data(mat_data),
    .swap_request(swap_request),
    .swap_ready(swap_ready),
    .swap_marker_sent(swap_marker_sent),
    .swap_status(swap_status),
    .active_buffer(active_buffer),
    .ld_valid(ld_valid),
    .ld_mem(column_ld_mem),
    .ld_addr(column_ld_addr),
    .ld_data(column_ld_data),
    .ld_written(ld_written),
    .buf_sel(buf_sel),
    .load_words(load_words)
  );

  spmspv_merge u_merge (
    .clk(clk_core),
    .rst_n(merge_rst_n),
    .port_rst_n(core_rst_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_end(out_end),
    .out_row(out_row),
    .out_sum(out_sum),
    .out_credit(out_credit),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .result_entries(result_entries),
    .result_exception(result_exception)
  );

  // tiles, two to a column, each on its own reset register
  // chain k runs through the four chains of tile k
  spmspv_tile u_tile_0 (
    .clk(clk_core),
    .rst_n(tile_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out(tile_scan_out[0]),
    .bc_valid(column_bc_valid[0]),
    .bc_swap(column_bc_swap[0]),
    .bc_data(column_bc_data[0]),
    .bc_credit(bc_credit[0]),
    .ld_valid(ld_valid[0]),
    .ld_mem(column_ld_mem[0]),
    .ld_addr(column_ld_addr[0]),
    .ld_data(column_ld_data[0]),
    .ld_written(ld_written[0]),
    .out_valid(out_valid[0]),
    .out_end(out_end[0]),
    .out_row(out_row[0]),
    .out_sum(out_sum[0]),
    .out_credit(out_credit[0]),
    .clear_done(clear_done[0]),
    .buf_sel(buf_sel[0]),
    .stat_busy(stat_busy[0]),
    .stat_grants(stat_grants[0])
  );

  spmspv_tile u_tile_1 (
    .clk(clk_core),
    .rst_n(tile_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out(tile_scan_out[1]),
    .bc_valid(column_bc_valid[0]),
    .bc_swap(column_bc_swap[0]),
    .bc_data(column_bc_data[0]),
    .bc_credit(bc_credit[1]),
    .ld_valid(ld_valid[1]),
    .ld_mem(column_ld_mem[0]),
    .ld_addr(column_ld_addr[0]),
    .ld_data(column_ld_data[0]),
    .ld_written(ld_written[1]),
    .out_valid(out_valid[1]),
    .out_end(out_end[1]),
    .out_row(out_row[1]),
    .out_sum(out_sum[1]),
    .out_credit(out_credit[1]),
    .clear_done(clear_done[1]),
    .buf_sel(buf_sel[1]),
    .stat_busy(stat_busy[1]),
    .stat_grants(stat_grants[1])
  );

  spmspv_tile u_tile_2 (
    .clk(clk_core),
    .rst_n(tile_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out(tile_scan_out[2]),
    .bc_valid(column_bc_valid[1]),
    .bc_swap(column_bc_swap[1]),
    .bc_data(column_bc_data[1]),
    .bc_credit(bc_credit[2]),
    .ld_valid(ld_valid[2]),
    .ld_mem(column_ld_mem[1]),
    .ld_addr(column_ld_addr[1]),
    .ld_data(column_ld_data[1]),
    .ld_written(ld_written[2]),
    .out_valid(out_valid[2]),
    .out_end(out_end[2]),
    .out_row(out_row[2]),
    .out_sum(out_sum[2]),
    .out_credit(out_credit[2]),
    .clear_done(clear_done[2]),
    .buf_sel(buf_sel[2]),
    .stat_busy(stat_busy[2]),
    .stat_grants(stat_grants[2])
  );

  spmspv_tile u_tile_3 (
    .clk(clk_core),
    .rst_n(tile_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out(tile_scan_out[3]),
    .bc_valid(column_bc_valid[1]),
    .bc_swap(column_bc_swap[1]),
    .bc_data(column_bc_data[1]),
    .bc_credit(bc_credit[3]),
    .ld_valid(ld_valid[3]),
    .ld_mem(column_ld_mem[1]),
    .ld_addr(column_ld_addr[1]),
    .ld_data(column_ld_data[1]),
    .ld_written(ld_written[3]),
    .out_valid(out_valid[3]),
    .out_end(out_end[3]),
    .out_row(out_row[3]),
    .out_sum(out_sum[3]),
    .out_credit(out_credit[3]),
    .clear_done(clear_done[3]),
    .buf_sel(buf_sel[3]),
    .stat_busy(stat_busy[3]),
    .stat_grants(stat_grants[3])
  );

  spmspv_tile u_tile_4 (
    .clk(clk_core),
    .rst_n(tile_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out(tile_scan_out[4]),
    .bc_valid(column_bc_valid[2]),
    .bc_swap(column_bc_swap[2]),
    .bc_data(column_bc_data[2]),
    .bc_credit(bc_credit[4]),
    .ld_valid(ld_valid[4]),
    .ld_mem(column_ld_mem[2]),
    .ld_addr(column_ld_addr[2]),
    .ld_data(column_ld_data[2]),
    .ld_written(ld_written[4]),
    .out_valid(out_valid[4]),
    .out_end(out_end[4]),
    .out_row(out_row[4]),
    .out_sum(out_sum[4]),
    .out_credit(out_credit[4]),
    .clear_done(clear_done[4]),
    .buf_sel(buf_sel[4]),
    .stat_busy(stat_busy[4]),
    .stat_grants(stat_grants[4])
  );

  spmspv_tile u_tile_5 (
    .clk(clk_core),
    .rst_n(tile_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out(tile_scan_out[5]),
    .bc_valid(column_bc_valid[2]),
    .bc_swap(column_bc_swap[2]),
    .bc_data(column_bc_data[2]),
    .bc_credit(bc_credit[5]),
    .ld_valid(ld_valid[5]),
    .ld_mem(column_ld_mem[2]),
    .ld_addr(column_ld_addr[2]),
    .ld_data(column_ld_data[2]),
    .ld_written(ld_written[5]),
    .out_valid(out_valid[5]),
    .out_end(out_end[5]),
    .out_row(out_row[5]),
    .out_sum(out_sum[5]),
    .out_credit(out_credit[5]),
    .clear_done(clear_done[5]),
    .buf_sel(buf_sel[5]),
    .stat_busy(stat_busy[5]),
    .stat_grants(stat_grants[5])
  );

  spmspv_tile u_tile_6 (
    .clk(clk_core),
    .rst_n(tile_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out(tile_scan_out[6]),
    .bc_valid(column_bc_valid[3]),
    .bc_swap(column_bc_swap[3]),
    .bc_data(column_bc_data[3]),
    .bc_credit(bc_credit[6]),
    .ld_valid(ld_valid[6]),
    .ld_mem(column_ld_mem[3]),
    .ld_addr(column_ld_addr[3]),
    .ld_data(column_ld_data[3]),
    .ld_written(ld_written[6]),
    .out_valid(out_valid[6]),
    .out_end(out_end[6]),
    .out_row(out_row[6]),
    .out_sum(out_sum[6]),
    .out_credit(out_credit[6]),
    .clear_done(clear_done[6]),
    .buf_sel(buf_sel[6]),
    .stat_busy(stat_busy[6]),
    .stat_grants(stat_grants[6])
  );

  spmspv_tile u_tile_7 (
    .clk(clk_core),
    .rst_n(tile_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out(tile_scan_out[7]),
    .bc_valid(column_bc_valid[3]),
    .bc_swap(column_bc_swap[3]),
    .bc_data(column_bc_data[3]),
    .bc_credit(bc_credit[7]),
    .ld_valid(ld_valid[7]),
    .ld_mem(column_ld_mem[3]),
    .ld_addr(column_ld_addr[3]),
    .ld_data(column_ld_data[3]),
    .ld_written(ld_written[7]),
    .out_valid(out_valid[7]),
    .out_end(out_end[7]),
    .out_row(out_row[7]),
    .out_sum(out_sum[7]),
    .out_credit(out_credit[7]),
    .clear_done(clear_done[7]),
    .buf_sel(buf_sel[7]),
    .stat_busy(stat_busy[7]),
    .stat_grants(stat_grants[7])
  );

  for (genvar t = 0; t < TILES; t++) begin : g_chain
    assign scan_out[t] = tile_scan_out[t][3];
  end

  // the top's own flops join chain 8 when the chains are stitched
  assign scan_out[8] = 1'b0;

endmodule
