// Private copy of selected valid bits for one group of loads.
(* keep_hierarchy *)
module mdet_valid_copy #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] MASK = '1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= reset ? '0 : d & MASK;
  end

endmodule
