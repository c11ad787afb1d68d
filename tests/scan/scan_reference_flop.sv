// Stands in for the kit's flops in the reference netlist, whose state sits
// in a primitive that a testbench cannot set.
module scan_reference_flop (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic  state;
  string name;

  assign QN = !state;

  always @(posedge CLK) begin
    state <= D;
  end

  initial begin
    string path;
    path = $sformatf("%m");
    name = path.substr(scan_reference::root.len(), path.len() - 1);
  end

  always @(scan_reference::load) begin
    if (scan_reference::loaded.exists(name)) begin
      state = scan_reference::loaded[name];
      scan_reference::deposited[name] = 1'b1;
    end else begin
      state = 1'bx;
      scan_reference::outside[name] = 1'b1;
    end
  end

  always @(scan_reference::store) begin
    scan_reference::stored[name] = state;
  end

endmodule
