module spmspv_port_gate (
  input  logic clk,
  input  logic port_rst_n,
  input  logic rst_n,
  output logic open
);

  logic reset_seen;

  // Cleared at once by the core reset, and opened only once the unit's own
  // reset register has been low and is high again. A core reset too short
  // to reach the unit therefore never reopens the port on the unit's state
  // from before it.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reset_seen <= 1'b0;
      open <= 1'b0;
    end else begin
      reset_seen <= reset_seen || !rst_n;
      open <= reset_seen && rst_n;
    end
  end

endmodule
