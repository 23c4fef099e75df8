// Pivot reciprocal by an 8-bit mantissa table, two register stages.
module mdet_reciprocal (
  input  logic        clk,
  input  logic [17:0] pivot,
  output logic [9:0]  next_mantissa,   // loaded into mantissa at the next edge
  output logic [4:0]  next_length,
  output logic [9:0]  mantissa,
  output logic [4:0]  length
);

  // MANTISSA TABLE
  logic [9:0] table_word [128];

  for (genvar i = 0; i < 128; i++) begin : g_table
    assign table_word[i] = 10'((131072 + 128 + i) / (2 * (128 + i)));
  end

  // STAGE 1
  logic [17:0] pivot_q;

  always_ff @(posedge clk) begin
    pivot_q <= pivot;
  end

  // STAGE 2
  logic [4:0]  bit_length;
  logic [17:0] justified;

  always_comb begin
    bit_length = 5'd0;
    for (int b = 0; b < 18; b++) begin
      if (pivot_q[b]) begin
        bit_length = 5'(b + 1);
      end
    end
    justified = pivot_q << (5'd18 - bit_length);
  end

  assign next_mantissa = table_word[justified[16:10]];
  assign next_length = bit_length;

  always_ff @(posedge clk) begin
    mantissa <= next_mantissa;
    length <= next_length;
  end

endmodule
