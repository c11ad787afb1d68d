module column_queue_room (
  input logic       clk,
  input logic       rst_n,
  input logic       column_push,
  input logic [1:0] column_count
);

  // judged only after the first reset, since the proof starts anywhere
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a push never meets a full queue
  always_comb begin
    if (reset_seen && rst_n && column_push) begin
      assert (column_count <= 2'd2);
    end
  end

endmodule

bind spmspv_fetch column_queue_room u_room (.*);
