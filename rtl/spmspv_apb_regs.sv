module spmspv_apb_regs (
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // apb
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // commands to the core
  output logic              cmd_req,
  output logic [3:0]        cmd_bits,
  input  logic              cmd_ack,

  // pll control
  output logic              divider_write,
  output logic [5:0]        divider_wdata,
  input  logic [5:0]        divider,
  input  logic              pll_busy,
  input  logic              pll_lock_sync,

  // core state, asynchronous to pclk
  input  logic              core_reset,
  input  logic              core_running,
  input  logic              core_swap_pending,
  input  logic              core_active_buffer,
  input  logic              core_sum_exception,
  input  logic [19:0][31:0] counter_copy
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] PLL_DIV_WORD = 10'h003;

  logic        ready_reg;
  logic        error_reg;
  logic        ack_sync;
  logic        cmd_busy;
  logic        reset_sync;
  logic        running_sync;
  logic        swap_pending_sync;
  logic        active_buffer_sync;
  logic        sum_exception_sync;
  logic [9:0]  word;
  logic        sample;
  logic        access;
  logic        counter_word;
  logic        mapped;
  logic        read_error;
  logic        write_error;
  logic [4:0]  copy_index;
  logic [31:0] read_value;

  // synchronizers
  spmspv_sync u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(cmd_ack),
    .q(ack_sync)
  );

  spmspv_sync #(
    .RESET_VALUE(1'b1)
  ) u_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_reset),
    .q(reset_sync)
  );

  spmspv_sync u_running_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_running),
    .q(running_sync)
  );

  spmspv_sync u_swap_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_swap_pending),
    .q(swap_pending_sync)
  );

  spmspv_sync u_buffer_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_active_buffer),
    .q(active_buffer_sync)
  );

  spmspv_sync u_exception_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_sum_exception),
    .q(sum_exception_sync)
  );

  assign cmd_busy = cmd_req != ack_sync;

  // address decode
  assign word = apb_paddr[11:2];
  // The registers see the APB reset one pclk edge after it asserts, through
  // the registered reset, and never through the synchronizer's output,
  // whose clear is asynchronous: a register that sampled it could go
  // metastable on the asserting edge. So the access follows ready_reg alone,
  // while apb_pready drops at once.
  assign sample = apb_psel && !(apb_penable && ready_reg);
  assign access = apb_psel && apb_penable && ready_reg;
  assign counter_word = (word >= 10'h004 && word <= 10'h007) || (word >= 10'h010 && word <= 10'h01F);
  assign mapped = apb_paddr[1:0] == 2'b00 && (word <= PLL_DIV_WORD || counter_word);
  assign copy_index = word[4] ? word[4:0] - 5'd12 : word[4:0] - 5'd4;

  always_comb begin
    read_value = '0;
    case (word)
      ID_WORD: read_value = ID_VALUE;
      STATUS_WORD: begin
        read_value[0] = pll_lock_sync;
        read_value[1] = pll_busy;
        read_value[2] = cmd_busy;
        read_value[3] = reset_sync;
        read_value[4] = running_sync;
        read_value[5] = swap_pending_sync;
        read_value[6] = active_buffer_sync;
        read_value[7] = sum_exception_sync;
      end
      PLL_DIV_WORD: read_value[5:0] = divider;
      default: begin
        if (counter_word) begin
          read_value = counter_copy[copy_index];
        end
      end
    endcase
  end

  always_comb begin
    read_error = !mapped;
    write_error = !mapped;
    if (word == CTRL_WORD) begin
      write_error = write_error || cmd_busy;
    end else if (word == PLL_DIV_WORD) begin
      write_error = write_error || pll_busy || apb_pwdata[5:0] == 6'd0;
    end else begin
      write_error = 1'b1;
    end
  end

  // Read data and the error are sampled in the cycle before the access
  // completes, so both leave from registers and no path runs from the APB
  // inputs to its outputs. A busy flag can only fall in between. Sampling
  // goes on while pready is low, so a transfer that starts as the reset
  // ends still returns data.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready_reg <= 1'b1;
      if (sample) begin
        error_reg <= apb_pwrite ? write_error : read_error;
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      end
    end
  end

  assign apb_pready = ready_reg && port_rst_n;
  assign apb_pslverr = error_reg;

  // writes
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
      cmd_bits <= '0;
    end else if (access && apb_pwrite && !error_reg && word == CTRL_WORD && apb_pwdata[3:0] != 4'b0000) begin
      cmd_req <= !cmd_req;
      cmd_bits <= apb_pwdata[3:0];
    end
  end

  assign divider_write = access && apb_pwrite && !error_reg && word == PLL_DIV_WORD;
  assign divider_wdata = apb_pwdata[5:0];

endmodule
