module tb_inversion;
  parameter int LANES = 2;
  parameter int MAX_VECTORS = 4096;

  localparam int SLOT = 16 / LANES;
  localparam int META_W = 17;
  localparam int LATENCY = 24;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [META_W-1:0] in_meta;
  logic [287:0] gram_in;
  logic [143:0] mf_in;
  logic [53:0] means;
  logic [53:0] rhos;
  logic [1:0] enum_layer;
  logic out_valid;
  logic [META_W-1:0] out_meta;
  logic [95:0] filter_f;
  logic [95:0] filter_c;
  logic [44:0] gains;
  logic [35:0] thresholds;
  logic [287:0] gram_out;
  logic [143:0] mf_out;

  mdet_inversion #(.LANES(LANES), .META_W(META_W)) dut (.*);

  always #5 clk = ~clk;

  logic [639:0] inputs [MAX_VECTORS];
  logic [287:0] expected [MAX_VECTORS];
  logic [7:0] gaps [MAX_VECTORS];
  int count;
  int received = 0;
  int errors = 0;
  longint cycle = 0;
  longint issue_cycle [MAX_VECTORS];
  logic [272:0] held;
  logic [META_W-1:0] held_meta;
  logic have_output = 1'b0;
  logic checking = 1'b0;
  logic reset_seen = 1'b0;
  logic powerup;

  // OUTPUT CHECK
  always @(posedge clk) begin
    cycle <= cycle + 1;
    // The unit clears from its own copy of the reset, so the valids are cleared by the second reset edge.
    reset_seen <= reset;
    if (reset_seen && reset) checking <= 1'b1;
    if (out_valid && checking) begin
      logic [639:0] stimulus;
      logic [272:0] result;
      stimulus = inputs[received];
      result = {thresholds, gains, filter_c, filter_f};
      if (result !== expected[received][272:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH vector %0d enum %0d", received, stimulus[541:540]);
          $display("  f   got %h exp %h", filter_f, expected[received][95:0]);
          $display("  c   got %h exp %h", filter_c, expected[received][191:96]);
          $display("  g   got %h exp %h", gains, expected[received][236:192]);
          $display("  t   got %h exp %h", thresholds, expected[received][272:237]);
        end
      end
      if (gram_out !== stimulus[287:0] || mf_out !== stimulus[431:288] || out_meta !== stimulus[558:542]) begin
        errors++;
        if (errors <= 10) $display("PASS-THROUGH MISMATCH vector %0d", received);
      end
      if (cycle - issue_cycle[received] != LATENCY) begin
        errors++;
        if (errors <= 10) $display("LATENCY vector %0d is %0d", received, cycle - issue_cycle[received]);
      end
      held <= result;
      held_meta <= out_meta;
      have_output <= 1'b1;
      received++;
    end else if (have_output && ({thresholds, gains, filter_c, filter_f} !== held || out_meta !== held_meta)) begin
      errors++;
      if (errors <= 10) $display("OUTPUT CHANGED between valids at cycle %0d", cycle);
    end
  end

  // STIMULUS
  initial begin
    $readmemh("inputs.hex", inputs);
    $readmemh("expected.hex", expected);
    $readmemh("gaps.hex", gaps);
    if (!$value$plusargs("count=%d", count)) count = 0;
    powerup = $test$plusargs("powerup");
    {in_meta, enum_layer, rhos, means, mf_in, gram_in} = '1;
    // Power-up: the unit runs from its random initial state with valids arriving before the first reset.
    if (powerup) begin
      reset = 1'b0;
      in_valid = 1'b1;
      repeat (3) @(posedge clk);
      reset <= 1'b1;
      in_valid <= 1'b0;
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (SLOT * 2) @(posedge clk);
    for (int n = 0; n < count; n++) begin
      in_valid <= 1'b1;
      {in_meta, enum_layer, rhos, means, mf_in, gram_in} <= inputs[n][558:0];
      issue_cycle[n] = cycle;
      @(posedge clk);
      in_valid <= 1'b0;
      {in_meta, enum_layer, rhos, means, mf_in, gram_in} <= ~inputs[n][558:0];
      repeat (SLOT * gaps[n] - 1) @(posedge clk);
    end
    repeat (LATENCY + 4) @(posedge clk);
    if (received != count) begin
      errors++;
      $display("received %0d of %0d results", received, count);
    end
    $display("LANES %0d: %0d vectors, %0d errors", LANES, count, errors);
    if (errors == 0 && count > 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end
endmodule
