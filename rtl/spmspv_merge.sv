module spmspv_merge
  import spmspv_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      port_rst_n,
  input  logic                                      scan_en,

  // tiles
  input  logic [TILES-1:0]                          out_valid,
  input  logic [TILES-1:0]                          out_end,
  input  logic [TILES-1:0][LOCAL_ROW_BITS-1:0]      out_row,
  input  logic [TILES-1:0][31:0]                    out_sum,
  output logic [TILES-1:0]                          out_credit,

  // result port
  output logic                                      res_valid,
  input  logic                                      res_ready,
  output logic [127:0]                              res_data,

  output logic [1:0]                                result_entries,
  output logic                                      result_exception
);

  localparam int ENTRY_BITS = 1 + LOCAL_ROW_BITS + 32;
  localparam int QUEUE_PTR_BITS = $clog2(TILE_OUT_DEPTH);
  localparam int NODES = TILES - 1;

  // tree wires, index 0 to TILES-1 are the tile queues, then the nodes
  logic [2*TILES-2:0]                       item_valid;
  logic [2*TILES-2:0]                       item_end;
  logic [2*TILES-2:0][GLOBAL_ROW_BITS-1:0]  item_row;
  logic [2*TILES-2:0][31:0]                 item_sum;
  logic [2*TILES-2:0]                       item_pop;

  // tile queues
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [TILE_OUT_DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [QUEUE_PTR_BITS-1:0]                       write_ptr;
    logic [QUEUE_PTR_BITS-1:0]                       read_ptr;
    logic [QUEUE_PTR_BITS:0]                         count;
    logic [LOCAL_ROW_BITS-1:0]                 local_row;

    for (genvar e = 0; e < TILE_OUT_DEPTH; e++) begin : g_entry
      logic entry_clk;

      spmspv_clock_gate u_entry_gate (
        .clk(clk),
        .enable(out_valid[t] && write_ptr == QUEUE_PTR_BITS'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [ENTRY_BITS-1:0] value;

      always_ff @(posedge entry_clk) begin
        value <= {out_end[t], out_row[t], out_sum[t]};
      end

      assign entry[e] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
        out_credit[t] <= 1'b0;
      end else begin
        write_ptr <= write_ptr + QUEUE_PTR_BITS'(out_valid[t]);
        read_ptr <= read_ptr + QUEUE_PTR_BITS'(item_pop[t]);
        count <= count + (QUEUE_PTR_BITS + 1)'(out_valid[t]) - (QUEUE_PTR_BITS + 1)'(item_pop[t]);
        out_credit[t] <= item_pop[t];
      end
    end

    assign item_valid[t] = count != '0;
    assign {item_end[t], local_row, item_sum[t]} = entry[read_ptr];
    assign item_row[t] = {local_row, 3'(t)};
  end

  // Node n takes items 2n and 2n+1 and drives item TILES+n. Nodes 0 to 3
  // merge the two tiles of one column and node 6 is the root.
  for (genvar n = 0; n < NODES; n++) begin : g_node
    spmspv_merge_node u_node (
      .clk(clk),
      .rst_n(rst_n),
      .a_valid(item_valid[2*n]),
      .a_end(item_end[2*n]),
      .a_row(item_row[2*n]),
      .a_sum(item_sum[2*n]),
      .a_pop(item_pop[2*n]),
      .b_valid(item_valid[2*n+1]),
      .b_end(item_end[2*n+1]),
      .b_row(item_row[2*n+1]),
      .b_sum(item_sum[2*n+1]),
      .b_pop(item_pop[2*n+1]),
      .out_valid(item_valid[TILES+n]),
      .out_end(item_end[TILES+n]),
      .out_row(item_row[TILES+n]),
      .out_sum(item_sum[TILES+n]),
      .out_pop(item_pop[TILES+n])
    );
  end

  // packing
  localparam int ROOT = 2 * TILES - 2;

  logic                              res_valid_reg;
  logic                              gate_open;
  logic                              res_fire;
  logic                              out_load;
  logic                              skid_valid;
  logic [127:0]                      skid_data;
  logic [127:0]                      packed_beat;
  logic                              out_free;
  logic                              need_emit;
  logic                              root_pop;
  logic                              emit;
  logic                              first_valid;
  logic [GLOBAL_ROW_BITS+31:0]       first;
  logic                              second_valid;
  logic [GLOBAL_ROW_BITS+31:0]       second;
  logic [63:0]                       entry_low;
  logic [63:0]                       entry_high;
  logic                              data_clk;
  logic                              beat_exception;

  // res_ready only moves the port register and its skid entry, so the
  // packer sees registered state alone and the port keeps its budget. The
  // handshake follows res_valid_reg alone, so the core reset's asynchronous
  // assertion reaches the pin through the port gate and no register here.
  assign res_fire = res_valid_reg && res_ready;
  assign out_load = !res_valid_reg || res_fire;
  assign out_free = !skid_valid;
  assign need_emit = item_end[ROOT] || (first_valid && second_valid);
  assign root_pop = item_valid[ROOT] && (!need_emit || out_free);
  assign emit = root_pop && need_emit;
  assign item_pop[ROOT] = root_pop;

  // An entry is held until the next item shows whether it is the last one.
  always_comb begin
    entry_low = {1'b1, 1'b0, 17'd0, first};
    entry_high = {1'b1, 1'b0, 17'd0, second};
    if (item_end[ROOT]) begin
      if (!first_valid) begin
        entry_low = {1'b0, 1'b1, 62'd0};
        entry_high = '0;
      end else if (!second_valid) begin
        entry_low[62] = 1'b1;
        entry_high = '0;
      end else begin
        entry_high[62] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (root_pop) begin
      if (item_end[ROOT]) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
      end else if (!first_valid || second_valid) begin
        first_valid <= 1'b1;
        second_valid <= 1'b0;
      end else begin
        second_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (root_pop && !item_end[ROOT]) begin
      if (!first_valid || second_valid) begin
        first <= {item_row[ROOT], item_sum[ROOT]};
      end else begin
        second <= {item_row[ROOT], item_sum[ROOT]};
      end
    end
  end

  assign packed_beat = {entry_high, entry_low};

  // result port register and skid entry
  spmspv_clock_gate u_data_gate (
    .clk(clk),
    .enable(out_load && (skid_valid || emit)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= skid_valid ? skid_data : packed_beat;
  end

  always_ff @(posedge clk) begin
    if (emit && !out_load) begin
      skid_data <= packed_beat;
    end
  end

  // a valid entry whose sum has an all-ones exponent
  assign beat_exception = (res_data[63] && &res_data[30:23]) || (res_data[127] && &res_data[94:87]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_reg <= 1'b0;
      skid_valid <= 1'b0;
      result_entries <= '0;
      result_exception <= 1'b0;
    end else begin
      if (out_load) begin
        res_valid_reg <= skid_valid || emit;
        skid_valid <= 1'b0;
      end else if (emit) begin
        skid_valid <= 1'b1;
      end
      result_entries <= res_fire ? 2'(res_data[63]) + 2'(res_data[127]) : 2'd0;
      result_exception <= res_fire && beat_exception;
    end
  end

  spmspv_port_gate u_port_gate (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n),
    .open(gate_open)
  );

  assign res_valid = res_valid_reg && gate_open;

endmodule
