// Behavioural model of the ASAP7 mux-scan flip-flop for the scan shift simulation.
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= SE ? !SI : !D;
  end

endmodule
