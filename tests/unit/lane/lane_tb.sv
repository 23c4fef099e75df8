module lane_tb;

  parameter int LANES = 2;

  localparam int SLOT = 16 / LANES;
  localparam int META_W = 17;
  localparam int MAX_RE = 4096;
  localparam int LANE_LATENCY = 6;
  localparam int SEARCH_LATENCY = 2;

  // VECTORS
  logic [16:0]  meta_mem [MAX_RE];
  logic [1:0]   enum_mem [MAX_RE];
  logic [7:0]   gap_mem [MAX_RE];
  logic [95:0]  filter_f_mem [MAX_RE];
  logic [95:0]  filter_c_mem [MAX_RE];
  logic [35:0]  thresholds_mem [MAX_RE];
  logic [287:0] gram_mem [MAX_RE];
  logic [143:0] mf_mem [MAX_RE];
  logic [447:0] distances_mem [MAX_RE];
  logic [223:0] minima_mem [MAX_RE];
  logic [3:0]   best_mem [MAX_RE];
  logic [31:0]  count_mem [1];
  int           count;
  string        dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $display("UNIT FAIL: no +vectors=<dir>");
      $finish;
    end
    $readmemh({dir, "/meta.hex"}, meta_mem);
    $readmemh({dir, "/enum.hex"}, enum_mem);
    $readmemh({dir, "/gap.hex"}, gap_mem);
    $readmemh({dir, "/filter_f.hex"}, filter_f_mem);
    $readmemh({dir, "/filter_c.hex"}, filter_c_mem);
    $readmemh({dir, "/thresholds.hex"}, thresholds_mem);
    $readmemh({dir, "/gram.hex"}, gram_mem);
    $readmemh({dir, "/mf.hex"}, mf_mem);
    $readmemh({dir, "/distances.hex"}, distances_mem);
    $readmemh({dir, "/minima.hex"}, minima_mem);
    $readmemh({dir, "/best.hex"}, best_mem);
    $readmemh({dir, "/count.hex"}, count_mem);
    count = int'(count_mem[0]);
    if (count < 1 || count > MAX_RE) begin
      $display("UNIT FAIL: bad vector count %0d", count);
      $finish;
    end
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic               in_valid = 1'b0;
  logic [META_W-1:0]  in_meta;
  logic [95:0]        filter_f;
  logic [95:0]        filter_c;
  logic [35:0]        thresholds;
  logic [287:0]       gram_in;
  logic [143:0]       mf_in;
  logic [1:0]         enum_layer;
  logic               cand_valid;
  logic [4*LANES-1:0] cand_index;
  logic [28*LANES-1:0] cand_distance;
  logic               cand_first;
  logic               cand_last;
  logic [META_W-1:0]  cand_meta;
  logic               out_valid;
  logic [223:0]       minima;
  logic [3:0]         best;
  logic [META_W-1:0]  out_meta;

  mdet_lane #(.LANES(LANES), .META_W(META_W)) dut (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_meta(in_meta),
    .filter_f(filter_f),
    .filter_c(filter_c),
    .thresholds(thresholds),
    .gram_in(gram_in),
    .mf_in(mf_in),
    .enum_layer(enum_layer),
    .cand_valid(cand_valid),
    .cand_index(cand_index),
    .cand_distance(cand_distance),
    .cand_first(cand_first),
    .cand_last(cand_last),
    .cand_meta(cand_meta)
  );

  mdet_min_search #(.LANES(LANES), .META_W(META_W)) search (
    .clk(clk),
    .reset(reset),
    .cand_valid(cand_valid),
    .cand_index(cand_index),
    .cand_distance(cand_distance),
    .cand_first(cand_first),
    .cand_last(cand_last),
    .cand_meta(cand_meta),
    .out_valid(out_valid),
    .minima(minima),
    .best(best),
    .out_meta(out_meta)
  );

  // DRIVER
  // Inputs carry random values outside the in_valid cycle, so a missing capture shows.
  int issue_cycle [MAX_RE];
  int issued = 0;

  task automatic scramble();
    in_meta <= META_W'($urandom);
    filter_f <= {3{$urandom}};
    filter_c <= {3{$urandom}};
    thresholds <= {2{$urandom}};
    gram_in <= {9{$urandom}};
    mf_in <= {5{$urandom}};
    enum_layer <= 2'($urandom);
  endtask

  initial begin
    scramble();
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    for (int re = 0; re < count; re++) begin
      in_valid <= 1'b1;
      in_meta <= meta_mem[re];
      filter_f <= filter_f_mem[re];
      filter_c <= filter_c_mem[re];
      thresholds <= thresholds_mem[re];
      gram_in <= gram_mem[re];
      mf_in <= mf_mem[re];
      enum_layer <= enum_mem[re];
      issue_cycle[re] = cycle;
      issued = re + 1;
      @(posedge clk);
      in_valid <= 1'b0;
      scramble();
      repeat (SLOT - 1 + int'(gap_mem[re])) @(posedge clk);
    end
    repeat (SLOT + LANE_LATENCY + SEARCH_LATENCY + 8) @(posedge clk);
    finish_test();
  end

  // CHECKERS
  int errors = 0;
  int seen [LANES];
  int results = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("mismatch at cycle %0d: %s", cycle, text);
  endtask

  for (genvar i = 0; i < LANES; i++) begin : check_lane
    always @(posedge clk) begin
      if (!reset && cand_valid) begin
        int re;
        int t;
        int k;
        logic [27:0] expected;
        re = seen[i] / SLOT;
        t = seen[i] % SLOT;
        k = t * LANES + i;
        seen[i]++;
        if (re >= issued) begin
          fail($sformatf("lane %0d candidate without an RE", i));
        end else begin
          expected = distances_mem[re][28*k +: 28];
          if (cand_index[4*i +: 4] != 4'(k))
            fail($sformatf("lane %0d RE %0d index %0d, expected %0d", i, re, cand_index[4*i +: 4], k));
          if (cand_distance[28*i +: 28] != expected)
            fail($sformatf("lane %0d RE %0d k %0d distance %0d, expected %0d", i, re, k,
                           $signed(cand_distance[28*i +: 28]), $signed(expected)));
          if (cand_first != (t == 0) || cand_last != (t == SLOT - 1))
            fail($sformatf("lane %0d RE %0d t %0d first/last %b%b", i, re, t, cand_first, cand_last));
          if (cand_meta != meta_mem[re])
            fail($sformatf("lane %0d RE %0d meta %h, expected %h", i, re, cand_meta, meta_mem[re]));
          if (cycle != issue_cycle[re] + LANE_LATENCY + t)
            fail($sformatf("lane %0d RE %0d t %0d at cycle offset %0d", i, re, t, cycle - issue_cycle[re]));
        end
      end
    end
  end

  // Minima, best and meta are defined in the out_valid cycle only
  always @(posedge clk) begin
    if (!reset && out_valid) begin
      if (results >= issued) begin
        fail("min-search result without an RE");
      end else begin
        if (cycle != issue_cycle[results] + LANE_LATENCY + SLOT - 1 + SEARCH_LATENCY)
          fail($sformatf("RE %0d result at cycle offset %0d", results, cycle - issue_cycle[results]));
        for (int n = 0; n < 8; n++) begin
          if (minima[28*n +: 28] != minima_mem[results][28*n +: 28])
            fail($sformatf("RE %0d minimum j %0d b %0d %0d, expected %0d", results, n / 2, n % 2,
                           $signed(minima[28*n +: 28]), $signed(minima_mem[results][28*n +: 28])));
        end
        if (best != best_mem[results])
          fail($sformatf("RE %0d best %0d, expected %0d", results, best, best_mem[results]));
        if (out_meta != meta_mem[results])
          fail($sformatf("RE %0d out meta %h, expected %h", results, out_meta, meta_mem[results]));
      end
      results++;
    end
  end

  task automatic finish_test();
    for (int i = 0; i < LANES; i++) begin
      if (seen[i] != count * SLOT) fail($sformatf("lane %0d gave %0d candidates, expected %0d", i, seen[i], count * SLOT));
    end
    if (results != count) fail($sformatf("%0d min-search results, expected %0d", results, count));
    $display("LANES=%0d REs=%0d candidates=%0d results=%0d errors=%0d", LANES, count, count * 16, results, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  endtask

endmodule
