// The stage register as an enable register, which is what its clock gate makes of it. The proofs run on one
// clock, where a gated clock would load the register in every cycle.
module nhu_replica_stage #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_out <= '0;
    end else if (load) begin
      data_out <= data_in;
    end
  end

endmodule
