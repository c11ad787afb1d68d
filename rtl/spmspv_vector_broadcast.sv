module spmspv_vector_broadcast
  import spmspv_pkg::*;
#(
  localparam int COLUMNS = TILES / 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      running,

  // vector port
  input  logic                      vec_valid,
  output logic                      vec_ready,
  input  logic [31:0]               vec_data,

  // swap marker
  input  logic                      swap_ready,
  output logic                      swap_marker_sent,

  // tiles, one register per column
  output logic [COLUMNS-1:0]        bc_valid,
  output logic [COLUMNS-1:0]        bc_swap,
  output logic [COLUMNS-1:0][31:0]  bc_data,
  input  logic [TILES-1:0]          bc_credit,

  // counter events
  output logic                      vector_taken,
  output logic                      nonzero_taken
);

  localparam int CREDIT_BITS = $clog2(TILE_QUEUE_DEPTH + 1);

  logic                               ready_reg;
  logic                               gate_open;
  logic                               take;
  logic                               head_valid;
  logic [31:0]                        head_data;
  logic                               skid_valid;
  logic                               skid_next;
  logic [31:0]                        skid_data;
  logic                               port_open;
  logic                               port_open_next;
  logic                               boundary_hold;
  logic                               credit_ok;
  logic                               send_marker;
  logic                               send_beat;
  logic                               send;
  logic [TILES-1:0][CREDIT_BITS-1:0]  credit;
  logic [TILES-1:0]                   credit_near;
  logic [TILES-1:0]                   credit_far;
  logic                               stage_valid;
  logic                               stage_swap;
  logic [31:0]                        stage_data;

  // The handshake follows ready_reg alone, so the core reset's asynchronous
  // assertion reaches the pin through the port gate and no register here.
  assign take = vec_valid && ready_reg;

  // port register with skid entry
  always_comb begin
    skid_next = skid_valid;
    if (!skid_valid && head_valid && !send_beat && take) begin
      skid_next = 1'b1;
    end else if (skid_valid && send_beat) begin
      skid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_reg <= running && !skid_next && !boundary_hold;
      skid_valid <= skid_next;
      if (!skid_valid) begin
        if (!head_valid || send_beat) begin
          head_valid <= take;
          head_data <= vec_data;
        end else if (take) begin
          skid_data <= vec_data;
        end
      end else if (send_beat) begin
        head_data <= skid_data;
      end
    end
  end

  spmspv_port_gate u_port_gate (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n),
    .open(gate_open)
  );

  assign vec_ready = ready_reg && gate_open;

  // A vector is open from its first beat taken at the port. While a swap is
  // ready, the port stops at the next vector boundary until the marker has
  // left, so the marker splits the vectors in the order the port took them.
  always_comb begin
    port_open_next = port_open;
    if (take) begin
      port_open_next = !vec_data[31];
    end
  end

  assign boundary_hold = swap_ready && !port_open_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_next;
    end
  end

  // A beat leaves only when every tile has room for it
  always_comb begin
    credit_ok = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      credit_ok = credit_ok && credit[t] != '0;
    end
  end

  assign send_marker = credit_ok && swap_ready && !port_open && !head_valid;
  assign send_beat = credit_ok && head_valid && !send_marker;
  assign send = send_marker || send_beat;
  assign swap_marker_sent = send_marker;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_near <= '0;
      credit_far <= '0;
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= CREDIT_BITS'(TILE_QUEUE_DEPTH);
      end
    end else begin
      credit_near <= bc_credit;
      credit_far <= credit_near;
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= credit[t] - CREDIT_BITS'(send) + CREDIT_BITS'(credit_far[t]);
      end
    end
  end

  // spine stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_swap <= 1'b0;
      bc_valid <= '0;
      bc_swap <= '0;
    end else begin
      stage_valid <= send;
      stage_swap <= send_marker;
      bc_valid <= {COLUMNS{stage_valid}};
      bc_swap <= {COLUMNS{stage_swap}};
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= head_data;
    bc_data <= {COLUMNS{stage_data}};
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_taken <= 1'b0;
      nonzero_taken <= 1'b0;
    end else begin
      vector_taken <= take && vec_data[31];
      nonzero_taken <= take && !vec_data[30];
    end
  end

endmodule
