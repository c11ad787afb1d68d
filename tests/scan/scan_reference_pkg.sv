package scan_reference;

  // registers of the reference netlist, by their instance name below it
  string root = "scan_capture_tb.reference.";
  event load;
  event store;
  bit loaded [string];
  bit deposited [string];
  logic stored [string];
  bit outside [string];

endpackage
