// Unit testbench of mdet_gram_mf and mdet_prior_map, which start and finish together.
module tb_start;

  parameter int LANES = 2;
  parameter string VECTORS = "start.hex";

  localparam int SLOT = 16 / LANES;
  localparam int LATENCY = SLOT + 2;
  localparam int COUNT = 640;
  localparam int META_W = 17;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [META_W-1:0] in_meta;
  logic [95:0] samples;
  logic [383:0] channel;
  logic [287:0] gram_stored;
  logic gram_compute;
  logic [63:0] priors;
  logic use_priors;
  logic [1:0] enum_layer;
  logic [15:0] noise_var;

  logic gram_valid;
  logic [META_W-1:0] gram_meta;
  logic [287:0] gram_out;
  logic [143:0] mf_out;
  logic gram_write;
  logic map_valid;
  logic [META_W-1:0] map_meta;
  logic [53:0] means;
  logic [53:0] rhos;

  logic [1391:0] vectors [COUNT];

  always #5 clk = !clk;

  mdet_gram_mf #(.LANES(LANES), .META_W(META_W)) gram_mf (
    .clk, .core_clk(clk), .datapath_enable(1'b1), .reset, .scan_en(1'b0), .in_valid, .in_meta,
    .samples, .channel, .gram_stored, .gram_compute, .out_valid(gram_valid), .out_meta(gram_meta),
    .gram_out, .mf_out, .gram_write
  );

  mdet_prior_map #(.LANES(LANES), .META_W(META_W)) prior_map (
    .clk, .reset, .in_valid, .in_meta, .priors, .use_priors, .enum_layer, .noise_var,
    .out_valid(map_valid), .out_meta(map_meta), .means, .rhos
  );

  // FIELDS
  function automatic logic vec_compute(int n);
    return vectors[n][1391];
  endfunction

  function automatic logic [287:0] vec_gram(int n);
    return vectors[n][335 +: 288];
  endfunction

  function automatic logic [143:0] vec_mf(int n);
    return vectors[n][191 +: 144];
  endfunction

  function automatic logic [53:0] vec_means(int n);
    return vectors[n][54 +: 54];
  endfunction

  function automatic logic [53:0] vec_rhos(int n);
    return vectors[n][0 +: 54];
  endfunction

  // STIMULUS
  // Inputs change on the falling edge, so every cycle count below is the one seen by the checks.
  int errors = 0;
  int issued = 0;
  int checked = 0;
  longint cycle = 0;
  longint issue_cycle [COUNT];
  int computes = 0;
  int gated_edges = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge gram_mf.gram_clk)
    gated_edges <= gated_edges + 1;

  task automatic drive_garbage();
    in_valid <= 1'b0;
    in_meta <= META_W'($urandom);
    samples <= {$urandom, $urandom, $urandom};
    channel <= {12{$urandom}};
    gram_stored <= {9{$urandom}};
    gram_compute <= 1'($urandom);
    priors <= {$urandom, $urandom};
    use_priors <= 1'($urandom);
    enum_layer <= 2'($urandom);
    noise_var <= 16'($urandom);
  endtask

  task automatic drive_vector(int n);
    in_valid <= 1'b1;
    in_meta <= META_W'(n);
    gram_compute <= vectors[n][1391];
    samples <= vectors[n][1295 +: 96];
    channel <= vectors[n][911 +: 384];
    gram_stored <= vectors[n][623 +: 288];
    use_priors <= vectors[n][190];
    enum_layer <= vectors[n][188 +: 2];
    noise_var <= vectors[n][172 +: 16];
    priors <= vectors[n][108 +: 64];
  endtask

  initial begin
    $readmemh(VECTORS, vectors);
    drive_garbage();
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);
    for (int n = 0; n < COUNT; n++) begin
      int gap;
      // back to back for the first half, random gaps afterwards
      gap = n < COUNT / 2 ? 0 : ($urandom % 4 == 0 ? $urandom % 12 : 0);
      repeat (gap) begin
        drive_garbage();
        @(negedge clk);
      end
      drive_vector(n);
      issue_cycle[n] = cycle;
      computes += int'(vectors[n][1391]);
      issued++;
      @(negedge clk);
      for (int k = 1; k < SLOT; k++) begin
        drive_garbage();
        @(negedge clk);
      end
    end
    drive_garbage();
    repeat (LATENCY + 4) @(negedge clk);

    if (checked != COUNT) begin
      $display("ERROR: %0d of %0d results seen", checked, COUNT);
      errors++;
    end
    // The Gram registers may only clock while a compute RE is in the unit or in reset.
    if (gated_edges > computes * LATENCY + 8) begin
      $display("ERROR: %0d gated Gram clock edges for %0d compute REs", gated_edges, computes);
      errors++;
    end
    $display("LANES %0d: %0d REs, %0d compute REs, %0d gated edges, %0d errors", LANES, checked, computes,
             gated_edges, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // CHECKS
  logic [287:0] last_gram;
  logic [143:0] last_mf;
  logic [53:0] last_means;
  logic [53:0] last_rhos;
  logic [META_W-1:0] last_meta;
  logic seen = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      if (gram_valid !== map_valid) begin
        $display("ERROR cycle %0d: out_valid differs between units (%b %b)", cycle, gram_valid, map_valid);
        errors++;
      end
      if (gram_valid === 1'b1) begin
        int n;
        n = checked;
        if (gram_meta !== META_W'(n) || map_meta !== META_W'(n)) begin
          $display("ERROR RE %0d: meta %0d %0d", n, gram_meta, map_meta);
          errors++;
        end
        if (cycle - issue_cycle[n] != LATENCY) begin
          $display("ERROR RE %0d: latency %0d, expected %0d", n, cycle - issue_cycle[n], LATENCY);
          errors++;
        end
        if (gram_out !== vec_gram(n)) begin
          $display("ERROR RE %0d: gram_out %h expected %h", n, gram_out, vec_gram(n));
          errors++;
        end
        if (mf_out !== vec_mf(n)) begin
          $display("ERROR RE %0d: mf_out %h expected %h", n, mf_out, vec_mf(n));
          errors++;
        end
        if (gram_write !== vec_compute(n)) begin
          $display("ERROR RE %0d: gram_write %b expected %b", n, gram_write, vec_compute(n));
          errors++;
        end
        if (means !== vec_means(n) || rhos !== vec_rhos(n)) begin
          $display("ERROR RE %0d: means %h rhos %h expected %h %h", n, means, rhos, vec_means(n), vec_rhos(n));
          errors++;
        end
        last_gram <= gram_out;
        last_mf <= mf_out;
        last_means <= means;
        last_rhos <= rhos;
        last_meta <= gram_meta;
        seen <= 1'b1;
        checked++;
      end else if (seen) begin
        if (gram_write !== 1'b0) begin
          $display("ERROR cycle %0d: gram_write without out_valid", cycle);
          errors++;
        end
        if (gram_out !== last_gram || mf_out !== last_mf || means !== last_means || rhos !== last_rhos
            || gram_meta !== last_meta) begin
          $display("ERROR cycle %0d: outputs changed between out_valid pulses", cycle);
          errors++;
        end
      end
    end
  end

endmodule
