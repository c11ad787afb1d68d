module spmspv_load_demux
  import spmspv_pkg::*;
#(
  localparam int COLUMNS = TILES / 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,
  input  logic                                running,

  // matrix port
  input  logic                                mat_valid,
  output logic                                mat_ready,
  input  logic [255:0]                        mat_data,

  // swap
  input  logic                                swap_request,
  output logic                                swap_ready,
  input  logic                                swap_marker_sent,
  output logic                                swap_status,
  output logic                                active_buffer,

  // tiles, data registers per column and a valid per tile
  output logic [TILES-1:0]                    ld_valid,
  output logic [COLUMNS-1:0]                  ld_mem,
  output logic [COLUMNS-1:0][NZ_ADDR_BITS-1:0] ld_addr,
  output logic [COLUMNS-1:0][NZ_WORD_BITS-1:0] ld_data,
  input  logic [TILES-1:0]                    ld_written,
  input  logic [TILES-1:0]                    buf_sel,

  output logic [3:0]                          load_words
);

  localparam int OUTSTANDING_BITS = 6;

  logic                          ready_reg;
  logic                          gate_open;
  logic                          take;
  logic                          beat_clk;
  logic                          beat_valid;
  logic                          beat_header;
  logic [255:0]                  beat_data;
  logic [2:0]                    slot;
  logic [8:0]                    packet_left;
  logic [2:0]                    packet_tile;
  logic                          packet_mem;
  logic [NZ_ADDR_BITS-1:0]       packet_addr;
  logic [8:0]                    header_count;
  logic                          emit;
  logic                          beat_done;
  logic                          consume;
  logic [8:0]                    packet_left_next;
  logic                          packet_mem_next;
  logic                          beat_valid_next;
  logic                          beat_header_next;
  logic [2:0]                    slot_next;
  logic                          done_next;
  logic                          header_expected;
  logic                          swap_pending;
  logic                          swap_pending_next;
  logic                          swap_done;
  logic                          pending_next;
  logic                          pending_trail;
  logic [NZ_WORD_BITS-1:0]       word;
  logic                          marker_sent;
  logic [OUTSTANDING_BITS-1:0]   outstanding;
  logic [TILES-1:0]              written_near;
  logic [TILES-1:0]              written_far;
  logic [TILES-1:0]              buf_near;
  logic [TILES-1:0]              buf_far;
  logic                          stage_mem;
  logic [TILES-1:0]              stage_valid;
  logic [NZ_ADDR_BITS-1:0]       stage_addr;
  logic [NZ_WORD_BITS-1:0]       stage_data;

  // The handshake follows ready_reg alone, so the core reset's asynchronous
  // assertion reaches the pin through the port gate and no register here.
  assign take = mat_valid && ready_reg;

  // port register
  spmspv_clock_gate u_beat_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= mat_data;
  end

  // header decode, counts above 256 are taken as 256
  assign header_count = beat_data[24] && beat_data[23:16] != 8'd0 ? 9'd256 : beat_data[24:16];

  // unpacking
  assign emit = beat_valid && !beat_header;
  assign beat_done = beat_header || slot == (packet_mem ? 3'd7 : 3'd1) || packet_left == 9'd1;
  assign consume = beat_valid && beat_done;

  always_comb begin
    packet_left_next = packet_left;
    packet_mem_next = packet_mem;
    if (beat_valid && beat_header) begin
      packet_left_next = header_count;
      packet_mem_next = beat_data[4];
    end else if (emit) begin
      packet_left_next = packet_left - 9'd1;
    end

    beat_valid_next = take || (beat_valid && !consume);
    beat_header_next = take ? packet_left_next == 9'd0 : beat_header;
    slot_next = take || consume ? 3'd0 : slot + 3'(emit);
    done_next = beat_header_next || slot_next == (packet_mem_next ? 3'd7 : 3'd1) || packet_left_next == 9'd1;

    // Whether the beat taken at the next edge starts a packet. A header in the
    // register counts as one, because its count comes from the port only then.
    header_expected = !beat_valid_next ? packet_left_next == 9'd0 :
                      beat_header_next || packet_left_next == 9'd1;
  end

  assign swap_pending_next = swap_pending || swap_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      beat_valid <= 1'b0;
      beat_header <= 1'b1;
      slot <= '0;
      packet_left <= '0;
      packet_mem <= 1'b0;
      packet_tile <= '0;
      packet_addr <= '0;
    end else begin
      ready_reg <= running && (!beat_valid_next || done_next) && !(swap_pending_next && header_expected);
      beat_valid <= beat_valid_next;
      beat_header <= beat_header_next;
      slot <= slot_next;
      packet_left <= packet_left_next;
      packet_mem <= packet_mem_next;
      if (beat_valid && beat_header) begin
        packet_tile <= beat_data[2:0];
        packet_addr <= beat_data[15:8];
      end else if (emit) begin
        packet_addr <= packet_addr + 1'b1;
      end
    end
  end

  spmspv_port_gate u_port_gate (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n),
    .open(gate_open)
  );

  assign mat_ready = ready_reg && gate_open;

  // word select
  always_comb begin
    word = slot[0] ? beat_data[255:128] : beat_data[127:0];
    if (packet_mem) begin
      word[31:0] = beat_data[32 * slot +: 32];
    end
  end

  // spine stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      ld_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        stage_valid[t] <= emit && packet_tile == 3'(t);
      end
      ld_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_mem <= packet_mem;
    stage_addr <= packet_addr;
    stage_data <= word;
    ld_mem <= {COLUMNS{stage_mem}};
    ld_addr <= {COLUMNS{stage_addr}};
    ld_data <= {COLUMNS{stage_data}};
  end

  // written words and buffer selects over the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_near <= '0;
      written_far <= '0;
      buf_near <= '0;
      buf_far <= '0;
    end else begin
      written_near <= ld_written;
      written_far <= written_near;
      buf_near <= buf_sel;
      buf_far <= buf_near;
    end
  end

  always_comb begin
    load_words = '0;
    for (int t = 0; t < TILES; t++) begin
      load_words = load_words + 4'(written_far[t]);
    end
  end

  // words on their way to a tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(emit) - OUTSTANDING_BITS'(load_words);
    end
  end

  // swap
  assign swap_ready = swap_pending && !marker_sent && !beat_valid && packet_left == 9'd0 && outstanding == '0;

  assign swap_done = marker_sent && buf_far == {TILES{!active_buffer}};

  always_comb begin
    pending_next = swap_pending || swap_request;
    if (swap_done || !rst_n) begin
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_sent <= 1'b0;
      active_buffer <= 1'b0;
    end else begin
      if (swap_marker_sent) begin
        marker_sent <= 1'b1;
      end
      if (swap_done) begin
        marker_sent <= 1'b0;
        active_buffer <= !active_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    swap_pending <= pending_next;
  end

  // The status copy rises with swap_pending and falls two cycles after it,
  // so active_buffer reaches the APB synchronizers first and a STATUS read
  // that shows the swap complete also shows the new buffer.
  always_ff @(posedge clk) begin
    pending_trail <= swap_pending;
    swap_status <= pending_next || swap_pending || pending_trail;
  end

endmodule
