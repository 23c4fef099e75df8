// Unit testbench of mdet_llr_gen with terms queued ahead of their minima.
module tb_llr;

  parameter int LANES = 2;
  parameter string VECTORS = "llr.hex";

  localparam int SLOT = 16 / LANES;
  localparam int LATENCY = 8;
  localparam int SHORTEST = 6;
  localparam int QUEUE_DEPTH = LANES >= 4 ? 3 : 2;
  localparam int VECTOR_COUNT = 800;
  localparam int DIRECTED = 160;
  localparam int HARD = 320;
  localparam int COUNT = VECTOR_COUNT + DIRECTED + HARD;
  localparam int META_W = 17;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic term_valid = 1'b0;
  logic [META_W-1:0] term_meta;
  logic [95:0] filter_f;
  logic [95:0] filter_c;
  logic [44:0] gains;
  logic [71:0] gram_diag;
  logic [1:0] enum_layer;
  logic [15:0] llr_scale;
  logic min_valid = 1'b0;
  logic [223:0] minima;
  logic [3:0] best;
  logic out_valid;
  logic [META_W-1:0] out_meta;
  logic [95:0] llr;

  logic [651:0] vectors [VECTOR_COUNT];
  logic [651:0] directed [DIRECTED];
  logic [651:0] boundary [HARD];

  always #5 clk = !clk;

  mdet_llr_gen #(.LANES(LANES), .META_W(META_W)) dut (
    .clk, .reset, .term_valid, .term_meta, .filter_f, .filter_c, .gains, .gram_diag, .enum_layer,
    .llr_scale, .min_valid, .minima, .best, .out_valid, .out_meta, .llr
  );

  // DIRECTED SCALE CORNERS
  // Zero gains make every hard-layer LLR 0, so the enumerated layer alone checks the scale units
  // at the widths where the product saturates (the largest operand of each width meets the
  // largest scale), at the rounding edges, beyond 22 bits and at scale 0. Expected values follow
  // the model's rule, written out again here: every factor to ten significant bits, the delta
  // rounded to an operand of 12 bits, the product rounded by 2^14.
  function automatic longint round_shift(input longint value, input int shift);
    if (shift <= 0)
      return value <<< -shift;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint limit(input longint value, input int width);
    longint top;
    top = (longint'(1) << (width - 1)) - 1;
    return value > top ? top : (value < -top - 1 ? -top - 1 : value);
  endfunction

  function automatic longint normal(input longint value, output int exponent);
    int length;
    length = 0;
    for (int i = 0; i < 62; i++) begin
      if (value[i])
        length = i + 1;
    end
    exponent = length - 10;
    return round_shift(value, exponent);
  endfunction

  function automatic logic [5:0] scaled_llr(input longint delta, input longint mantissa, input int shift);
    longint operand;
    operand = limit(round_shift(delta, shift - 14), 12);
    return 6'(limit(round_shift(operand * mantissa, 14), 6));
  endfunction

  function automatic logic [5:0] scale_llr(input longint delta, input longint scale);
    longint mantissa;
    int     exponent;
    mantissa = normal(scale, exponent);
    return scaled_llr(limit(delta, 22), mantissa, 16 - exponent);
  endfunction

  longint corner_delta [$];
  longint corner_scale [$];

  initial begin
    for (int m = 1; m <= 16; m++) begin
      longint scales [2];
      scales[0] = longint'(1) << (m - 1);
      scales[1] = (longint'(1) << m) - 1;
      for (int k = 0; k < 2; k++) begin
        longint boundary;
        longint top;
        longint limits [12];
        boundary = longint'(1) << (22 - m);
        top = longint'(1) << (23 - m);
        limits = '{boundary - 1, boundary, -boundary, -boundary - 1,
                   top - 1, top - 2, -top, -top + 1,
                   (31 * 65536 + 32768 + scales[k] - 1) / scales[k],
                   (31 * 65536 + 32768 + scales[k] - 1) / scales[k] - 1,
                   -((31 * 65536 + 32768 + scales[k] - 1) / scales[k]),
                   -((31 * 65536 + 32768 + scales[k] - 1) / scales[k]) + 1};
        for (int i = 0; i < 12; i++) begin
          corner_delta.push_back(limits[i]);
          corner_scale.push_back(scales[k]);
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      longint wide [8];
      wide = '{2097151, -2097152, 2097152, -2097153, 134217727, -134217728, 268435455, -268435455};
      for (int i = 0; i < 8; i++) begin
        corner_delta.push_back(wide[i]);
        corner_scale.push_back(k == 0 ? 0 : (k == 1 ? 1 : 65535));
      end
    end
    while (corner_delta.size() < 4 * DIRECTED) begin
      longint scale;
      scale = $urandom % 65536;
      for (int j = 0; j < 4; j++) begin
        corner_delta.push_back(longint'($urandom % 4194304) - 2097152);
        corner_scale.push_back(scale);
      end
    end

    // four differences of one scale per RE
    for (int n = 0; n < DIRECTED; n++) begin
      logic [1:0]   layer;
      logic [15:0]  scale;
      logic [223:0] minima_word;
      logic [95:0]  llr_word;
      layer = 2'(n);
      scale = 16'(corner_scale[4 * n]);
      minima_word = '0;
      llr_word = '0;
      for (int j = 0; j < 4; j++) begin
        longint delta;
        longint low;
        delta = corner_delta[4 * n + j];
        low = delta > 134217727 ? delta - 134217727 : (delta < -134217728 ? delta + 134217728 : 0);
        minima_word[56 * j +: 28] = 28'(delta - low);
        minima_word[56 * j + 28 +: 28] = 28'(-low);
        llr_word[6 * (4 * layer + j) +: 6] = scale_llr(delta, scale);
      end
      directed[n] = {layer, scale, {3{$urandom}}, {3{$urandom}}, 45'd0, 72'({3{$urandom}}), minima_word, 4'($urandom), llr_word};
    end
  end

  // DIRECTED HARD-LAYER CORNERS
  // Estimates on the slicing threshold, one step to either side, on the slicing unit and at 0,
  // with small gains whose threshold is not twice the unit, and energies and scales at their
  // limits.
  function automatic logic [5:0] hard_llr(input longint value, input longint gain, input longint energy,
                                          input longint scale, input bit magnitude);
    longint unit;
    longint threshold;
    longint delta;
    longint mantissa;
    int     exponent;
    int     total;
    unit = round_shift(gain, 4);
    threshold = round_shift(gain, 3);
    if (magnitude)
      delta = (value < 0 ? -value : value) - threshold;
    else if (value > threshold)
      delta = 2 * (unit - value);
    else if (value < -threshold)
      delta = -2 * (value + unit);
    else
      delta = -value;
    mantissa = normal(gain, exponent);
    total = exponent;
    mantissa = mantissa * normal(energy < 0 ? -energy : energy, exponent);
    total += exponent;
    mantissa = normal(mantissa, exponent);
    total += exponent;
    mantissa = mantissa * normal(scale, exponent);
    total += exponent;
    mantissa = normal(mantissa, exponent);
    total += exponent;
    return scaled_llr(delta, energy < 0 ? -mantissa : mantissa, 38 - total);
  endfunction

  function automatic longint pick(input longint choices [6]);
    return choices[$urandom % 6];
  endfunction

  initial begin
    for (int n = 0; n < HARD; n++) begin
      logic [1:0]   layer;
      logic [3:0]   index;
      logic [15:0]  scale;
      logic [95:0]  f_word;
      logic [95:0]  c_word;
      logic [44:0]  gain_word;
      logic [71:0]  energy_word;
      logic [223:0] minima_word;
      logic [95:0]  llr_word;
      longint       level [2];
      layer = 2'(n);
      index = 4'($urandom);
      level[0] = (index[0] ? -1 : 1) * (index[2] ? 3 : 1);
      level[1] = (index[1] ? -1 : 1) * (index[3] ? 3 : 1);
      scale = 16'(pick('{65535, 65535, 1024, 1023, 0, $urandom % 65536}));
      for (int l = 0; l < 4; l++)
        energy_word[18 * l +: 18] = 18'(pick('{131071, -131072, 131071, -131072, 0, longint'($urandom % 262144) - 131072}));
      minima_word = '0;
      llr_word = '0;
      for (int j = 0; j < 4; j++) begin
        longint delta;
        delta = longint'($urandom % 4096) - 2048;
        minima_word[56 * j +: 28] = 28'(delta);
        llr_word[6 * (4 * layer + j) +: 6] = scale_llr(delta, scale);
      end
      for (int m = 0; m < 3; m++) begin
        longint gain;
        longint unit;
        longint threshold;
        longint value [2];
        longint c [2];
        longint energy;
        logic [1:0] hard;
        hard = 2'(m) + (2'(m) >= layer ? 2'd1 : 2'd0);
        energy = longint'($signed(energy_word[18 * hard +: 18]));
        gain = pick('{24, 40, 56, longint'($urandom % 64), 32759, longint'($urandom % 32768)});
        unit = round_shift(gain, 4);
        threshold = round_shift(gain, 3);
        for (int axis = 0; axis < 2; axis++) begin
          value[axis] = pick('{threshold, threshold + 1, -threshold, -threshold - 1, unit, 0});
          if ($urandom % 4 == 0)
            value[axis] = pick('{threshold - 1, -threshold + 1, -unit, 1, -1, longint'($urandom % 8192) - 4096});
          c[axis] = $urandom % 3 == 0 ? 0 : longint'($urandom % 2048) - 1024;
        end
        gain_word[15 * m +: 15] = 15'(gain);
        f_word[32 * m +: 16] = 16'(value[0] + c[0] * level[0] - c[1] * level[1]);
        f_word[32 * m + 16 +: 16] = 16'(value[1] + c[0] * level[1] + c[1] * level[0]);
        c_word[32 * m +: 16] = 16'(c[0]);
        c_word[32 * m + 16 +: 16] = 16'(c[1]);
        for (int axis = 0; axis < 2; axis++) begin
          llr_word[6 * (4 * hard + axis) +: 6] = hard_llr(value[axis], gain, energy, scale, 1'b0);
          llr_word[6 * (4 * hard + axis + 2) +: 6] = hard_llr(value[axis], gain, energy, scale, 1'b1);
        end
      end
      boundary[n] = {layer, scale, f_word, c_word, gain_word, energy_word, minima_word, index, llr_word};
    end
  end

  function automatic logic [651:0] entry(input int n);
    if (n < VECTOR_COUNT)
      return vectors[n];
    if (n < VECTOR_COUNT + DIRECTED)
      return directed[n - VECTOR_COUNT];
    return boundary[n - VECTOR_COUNT - DIRECTED];
  endfunction

  // SCHEDULE
  // Terms every SLOT cycles or later, minima after a delay that is usually the pipeline's
  // (SLOT + 6), sometimes the shortest allowed and sometimes long enough to fill the queue.
  longint term_cycle [COUNT];
  longint min_cycle [COUNT];

  initial begin
    for (int n = 0; n < COUNT; n++) begin
      int roll;
      int delay;
      int waiting;
      term_cycle[n] = n == 0 ? 10 : term_cycle[n - 1] + SLOT;
      if (n >= COUNT / 4 && $urandom % 5 == 0)
        term_cycle[n] += $urandom % 10;
      do begin
        waiting = 0;
        for (int k = 0; k < n; k++) begin
          if (min_cycle[k] >= term_cycle[n])
            waiting++;
        end
        if (waiting >= QUEUE_DEPTH)
          term_cycle[n]++;
      end while (waiting >= QUEUE_DEPTH);
      roll = $urandom % 8;
      delay = roll < 5 ? SLOT + 6 : (roll < 7 ? SHORTEST : SLOT + 6 + $urandom % (3 * SLOT));
      min_cycle[n] = term_cycle[n] + delay;
      if (n > 0 && min_cycle[n] < min_cycle[n - 1] + SLOT)
        min_cycle[n] = min_cycle[n - 1] + SLOT;
    end
  end

  // STIMULUS
  int errors = 0;
  int checked = 0;
  int queue_peak = 0;
  longint cycle = 0;
  int next_term = 0;
  int next_min = 0;

  initial begin
    $readmemh(VECTORS, vectors);
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    forever begin
      @(negedge clk);
      term_valid <= 1'b0;
      term_meta <= META_W'($urandom);
      filter_f <= {3{$urandom}};
      filter_c <= {3{$urandom}};
      gains <= {2{$urandom}};
      gram_diag <= {3{$urandom}};
      enum_layer <= 2'($urandom);
      llr_scale <= 16'($urandom);
      min_valid <= 1'b0;
      minima <= {7{$urandom}};
      best <= 4'($urandom);
      if (next_term < COUNT && cycle == term_cycle[next_term]) begin
        term_valid <= 1'b1;
        term_meta <= META_W'(next_term);
        enum_layer <= entry(next_term)[649 +: 2];
        llr_scale <= entry(next_term)[633 +: 16];
        filter_f <= entry(next_term)[537 +: 96];
        filter_c <= entry(next_term)[441 +: 96];
        gains <= entry(next_term)[396 +: 45];
        gram_diag <= entry(next_term)[324 +: 72];
        next_term++;
      end
      if (next_min < COUNT && cycle == min_cycle[next_min]) begin
        min_valid <= 1'b1;
        minima <= entry(next_min)[100 +: 224];
        best <= entry(next_min)[96 +: 4];
        next_min++;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      if (next_term - next_min > queue_peak)
        queue_peak = next_term - next_min;
      if (out_valid === 1'b1) begin
        int n;
        n = checked;
        if (out_meta !== META_W'(n)) begin
          $display("ERROR RE %0d: meta %0d", n, out_meta);
          errors++;
        end
        if (cycle - min_cycle[n] != LATENCY) begin
          $display("ERROR RE %0d: latency %0d, expected %0d", n, cycle - min_cycle[n], LATENCY);
          errors++;
        end
        if (llr !== entry(n)[0 +: 96]) begin
          $display("ERROR RE %0d: llr %h expected %h", n, llr, entry(n)[0 +: 96]);
          errors++;
        end
        checked++;
        if (checked == COUNT) begin
          $display("LANES %0d: %0d REs, queue peak %0d, %0d errors", LANES, checked, queue_peak, errors);
          if (errors == 0)
            $display("UNIT PASS");
          else
            $display("UNIT FAIL");
          $finish;
        end
      end
    end
  end

  initial begin
    #(10 * 60 * COUNT);
    $display("ERROR: time-out with %0d of %0d results", checked, COUNT);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
