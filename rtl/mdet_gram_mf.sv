// Matched filter z = H^H y on every RE and Gram matrix G = H^H H on compute REs.
module mdet_gram_mf #(
  parameter int LANES  = 2,
  parameter int META_W = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [META_W-1:0] in_meta,
  input  logic [95:0]       samples,
  input  logic [383:0]      channel,
  input  logic [287:0]      gram_stored,
  input  logic              gram_compute,
  output logic              out_valid,
  output logic [META_W-1:0] out_meta,
  output logic [287:0]      gram_out,
  output logic [143:0]      mf_out,
  output logic              gram_write
);

  // SCHEDULE
  // Phase t runs from 0 (the in_valid cycle, operands taken from the ports) to SLOT-1
  // (operands from the held copies). Every antenna r takes GROUPS = SLOT / 4 phases,
  // r = t / GROUPS, and group g = t % GROUPS picks the job of each unit. The five
  // elements of the current antenna are H[r][0..3] and y[r].
  // A product unit forms conj(a) * b with three 12x13 multipliers,
  //   k1 = b_re * (a_re - a_im), k2 = a_im * (b_re + b_im), k3 = a_re * (b_re - b_im),
  // so that the real part is k1 + k2 and the imaginary part k1 - k3.
  // Matched-filter unit u takes a = H[r][l], b = y[r] for layer l = u + LANES * g.
  // Gram unit u takes a = H[r][row], b = H[r][col] for the pair in the table below.
  // Norm unit u forms |H[r][l]|^2 with two squarers for layer l = u + LANES * g.
  // Products of phase t are registered and accumulated in phase t+1. The last ones are
  // rounded, saturated and loaded into the outputs in the same cycle (step SLOT).
  //
  //   LANES 2, SLOT 8     t=0   t=1   t=2   t=3   t=4   t=5   t=6   t=7
  //   antenna              0     0     1     1     2     2     3     3
  //   MF unit 0 layer      0     2     0     2     0     2     0     2
  //   MF unit 1 layer      1     3     1     3     1     3     1     3
  //   Gram unit 0 pair   (0,1) (0,2) (0,1) (0,2) (0,1) (0,2) (0,1) (0,2)
  //   Gram unit 1 pair   (1,2) (1,3) (1,2) (1,3) (1,2) (1,3) (1,2) (1,3)
  //   Gram unit 2 pair   (0,3) (2,3) (0,3) (2,3) (0,3) (2,3) (0,3) (2,3)
  //   Norm unit 0 layer    0     2     0     2     0     2     0     2
  //   Norm unit 1 layer    1     3     1     3     1     3     1     3
  //
  //   LANES 1 Gram units: unit 0 pairs (0,1) (0,2) (0,3) idle, unit 1 (1,2) (1,3) (2,3) idle.
  //   LANES 4 Gram units: unit u takes pair u.
  //
  //   LANES  SLOT  MF units  Gram units  Norm units  multipliers  squarers
  //     1     16      1          2           1            9           2
  //     2      8      2          3           2           15           4
  //     4      4      4          6           4           30           8

  localparam int SLOT       = 16 / LANES;
  localparam int GROUPS     = SLOT / 4;
  localparam int MF_UNITS   = LANES;
  localparam int NORM_UNITS = LANES;
  localparam int GRAM_UNITS = (6 + GROUPS - 1) / GROUPS;
  localparam int STEP_W     = $clog2(SLOT + 1);
  localparam int PRODUCT_W  = 25;
  localparam int ACC_W      = 27;
  localparam logic signed [ACC_W-1:0] ROUND_BIAS = 128;

  typedef logic signed [11:0] sample_t;
  typedef logic signed [12:0] sum_t;
  typedef logic signed [PRODUCT_W-1:0] product_t;
  typedef logic signed [ACC_W-1:0] acc_t;

  // Rounded by the bias the accumulators start from, so only the shift and the clamp remain.
  function automatic logic [17:0] saturate(input acc_t acc);
    logic signed [ACC_W-9:0] shifted;
    shifted = acc[ACC_W-1:8];
    if (shifted > 131071)
      return 18'h1ffff;
    if (shifted < -131072)
      return 18'h20000;
    return shifted[17:0];
  endfunction

  // Gram pair of a unit and group, 6 for an idle slot
  function automatic int gram_pair(int unit, int group);
    if (GROUPS == 1)
      return unit;
    if (GROUPS == 2) begin
      case (unit)
        0:       return group == 0 ? 0 : 1;
        1:       return group == 0 ? 3 : 4;
        default: return group == 0 ? 2 : 5;
      endcase
    end
    return group < 3 ? 3 * unit + group : 6;
  endfunction

  function automatic int pair_row(int pair);
    case (pair)
      0, 1, 2: return 0;
      3, 4:    return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int pair_col(int pair);
    case (pair)
      0:       return 1;
      1, 3:    return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int pair_unit(int pair);
    for (int u = 0; u < GRAM_UNITS; u++)
      for (int g = 0; g < GROUPS; g++)
        if (gram_pair(u, g) == pair)
          return u;
    return 0;
  endfunction

  function automatic int pair_group(int pair);
    for (int u = 0; u < GRAM_UNITS; u++)
      for (int g = 0; g < GROUPS; g++)
        if (gram_pair(u, g) == pair)
          return g;
    return 0;
  endfunction

  // CONTROL
  logic [STEP_W-1:0] step;          // 0 idle, then 1 .. SLOT after in_valid
  logic              compute_held;
  logic              last_step;
  logic              bias_load;     // accumulator heads restart from the bias
  logic              gram_enable;
  logic              gram_clk;

  always_ff @(posedge clk) begin
    if (reset)
      step <= '0;
    else if (in_valid)
      step <= STEP_W'(1);
    else if (step == STEP_W'(SLOT))
      step <= '0;
    else if (step != '0)
      step <= step + STEP_W'(1);
  end

  assign last_step = step == STEP_W'(SLOT);
  assign bias_load = in_valid || (step != '0 && int'(step) < GROUPS);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      gram_write <= 1'b0;
    end else begin
      out_valid <= last_step;
      gram_write <= last_step && compute_held;
    end
  end

  assign gram_enable = reset || (in_valid && gram_compute) || (step != '0 && compute_held);

  mdet_clock_gate gram_gate (
    .clk        (clk),
    .enable     (gram_enable),
    .test_enable(scan_en),
    .gated_clk  (gram_clk)
  );

  // INPUT CAPTURE
  logic [95:0]       samples_held;
  logic [383:0]      channel_held;
  logic [287:0]      stored_held;
  logic [META_W-1:0] meta_held;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      samples_held <= samples;
      channel_held <= channel;
      stored_held <= gram_stored;
      meta_held <= in_meta;
      compute_held <= gram_compute;
    end
  end

  // CURRENT ANTENNA
  // Elements 0 to 3 are H[r][0..3], element 4 is y[r].
  logic [1:0]        rx;
  logic [STEP_W-1:0] group;
  sample_t           elem_re [5];
  sample_t           elem_im [5];
  sum_t              elem_sum [5];
  sum_t              elem_diff [5];

  always_comb begin
    rx = in_valid ? 2'd0 : 2'(step / STEP_W'(GROUPS));
    group = in_valid ? '0 : step % STEP_W'(GROUPS);
    for (int e = 0; e < 5; e++) begin
      if (in_valid) begin
        elem_re[e] = e < 4 ? channel[24 * e +: 12] : samples[0 +: 12];
        elem_im[e] = e < 4 ? channel[24 * e + 12 +: 12] : samples[12 +: 12];
      end else begin
        elem_re[e] = e < 4 ? channel_held[24 * (4 * rx + e) +: 12] : samples_held[24 * rx +: 12];
        elem_im[e] = e < 4 ? channel_held[24 * (4 * rx + e) + 12 +: 12] : samples_held[24 * rx + 12 +: 12];
      end
      elem_sum[e] = sum_t'(elem_re[e]) + sum_t'(elem_im[e]);
      elem_diff[e] = sum_t'(elem_re[e]) - sum_t'(elem_im[e]);
    end
  end

  // MATCHED FILTER PRODUCTS
  product_t mf_k1 [MF_UNITS];
  product_t mf_k2 [MF_UNITS];
  product_t mf_k3 [MF_UNITS];

  for (genvar u = 0; u < MF_UNITS; u++) begin : g_mf_unit
    int      layer;
    sample_t a_re;
    sample_t a_im;
    sum_t    a_diff;

    always_comb begin
      layer = u + LANES * int'(group);
      a_re = elem_re[layer];
      a_im = elem_im[layer];
      a_diff = elem_diff[layer];
    end

    always_ff @(posedge clk) begin
      mf_k1[u] <= elem_re[4] * a_diff;
      mf_k2[u] <= a_im * elem_sum[4];
      mf_k3[u] <= a_re * elem_diff[4];
    end
  end

  // GRAM PRODUCTS
  product_t gram_k1 [GRAM_UNITS];
  product_t gram_k2 [GRAM_UNITS];
  product_t gram_k3 [GRAM_UNITS];

  for (genvar u = 0; u < GRAM_UNITS; u++) begin : g_gram_unit
    int      pair;
    int      row;
    int      col;
    sample_t a_re;
    sample_t a_im;
    sum_t    a_diff;
    sample_t b_re;
    sum_t    b_sum;
    sum_t    b_diff;

    always_comb begin
      pair = gram_pair(u, int'(group));
      row = pair_row(pair);
      col = pair_col(pair);
      a_re = elem_re[row];
      a_im = elem_im[row];
      a_diff = elem_diff[row];
      b_re = elem_re[col];
      b_sum = elem_sum[col];
      b_diff = elem_diff[col];
    end

    always_ff @(posedge gram_clk) begin
      gram_k1[u] <= b_re * a_diff;
      gram_k2[u] <= a_im * b_sum;
      gram_k3[u] <= a_re * b_diff;
    end
  end

  // NORM PRODUCTS
  logic signed [23:0] norm_re [NORM_UNITS];
  logic signed [23:0] norm_im [NORM_UNITS];

  for (genvar u = 0; u < NORM_UNITS; u++) begin : g_norm_unit
    int      layer;
    sample_t x_re;
    sample_t x_im;

    always_comb begin
      layer = u + LANES * int'(group);
      x_re = elem_re[layer];
      x_im = elem_im[layer];
    end

    always_ff @(posedge gram_clk) begin
      norm_re[u] <= x_re * x_re;
      norm_im[u] <= x_im * x_im;
    end
  end

  // ACCUMULATION
  // Every unit output feeds a ring of GROUPS accumulators, one per group, that turns by
  // one place per step, so the adder always reads the head and writes the tail without
  // a select. At step SLOT group GROUPS-1 is in the adder and group g < GROUPS-1 sits in
  // ring place g+1.
  acc_t mf_re_final [MF_UNITS][GROUPS];
  acc_t mf_im_final [MF_UNITS][GROUPS];
  acc_t gram_re_final [GRAM_UNITS][GROUPS];
  acc_t gram_im_final [GRAM_UNITS][GROUPS];
  acc_t norm_final [NORM_UNITS][GROUPS];

  for (genvar u = 0; u < MF_UNITS; u++) begin : g_mf_acc
    acc_t ring_re [GROUPS];
    acc_t ring_im [GROUPS];
    acc_t next_re;
    acc_t next_im;

    assign next_re = ring_re[0] + acc_t'(mf_k1[u]) + acc_t'(mf_k2[u]);
    assign next_im = ring_im[0] + acc_t'(mf_k1[u]) - acc_t'(mf_k3[u]);

    always_ff @(posedge clk) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        ring_re[g] <= ring_re[g + 1];
        ring_im[g] <= ring_im[g + 1];
      end
      ring_re[GROUPS - 1] <= next_re;
      ring_im[GROUPS - 1] <= next_im;
      if (bias_load) begin
        ring_re[0] <= ROUND_BIAS;
        ring_im[0] <= ROUND_BIAS;
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_final
      if (g == GROUPS - 1) begin : g_adder
        assign mf_re_final[u][g] = next_re;
        assign mf_im_final[u][g] = next_im;
      end else begin : g_ring
        assign mf_re_final[u][g] = ring_re[g + 1];
        assign mf_im_final[u][g] = ring_im[g + 1];
      end
    end
  end

  for (genvar u = 0; u < GRAM_UNITS; u++) begin : g_gram_acc
    acc_t ring_re [GROUPS];
    acc_t ring_im [GROUPS];
    acc_t next_re;
    acc_t next_im;

    assign next_re = ring_re[0] + acc_t'(gram_k1[u]) + acc_t'(gram_k2[u]);
    assign next_im = ring_im[0] + acc_t'(gram_k1[u]) - acc_t'(gram_k3[u]);

    always_ff @(posedge gram_clk) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        ring_re[g] <= ring_re[g + 1];
        ring_im[g] <= ring_im[g + 1];
      end
      ring_re[GROUPS - 1] <= next_re;
      ring_im[GROUPS - 1] <= next_im;
      if (bias_load) begin
        ring_re[0] <= ROUND_BIAS;
        ring_im[0] <= ROUND_BIAS;
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_final
      if (g == GROUPS - 1) begin : g_adder
        assign gram_re_final[u][g] = next_re;
        assign gram_im_final[u][g] = next_im;
      end else begin : g_ring
        assign gram_re_final[u][g] = ring_re[g + 1];
        assign gram_im_final[u][g] = ring_im[g + 1];
      end
    end
  end

  for (genvar u = 0; u < NORM_UNITS; u++) begin : g_norm_acc
    acc_t ring [GROUPS];
    acc_t next;

    assign next = ring[0] + acc_t'(norm_re[u]) + acc_t'(norm_im[u]);

    always_ff @(posedge gram_clk) begin
      for (int g = 0; g < GROUPS - 1; g++)
        ring[g] <= ring[g + 1];
      ring[GROUPS - 1] <= next;
      if (bias_load)
        ring[0] <= ROUND_BIAS;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_final
      if (g == GROUPS - 1) begin : g_adder
        assign norm_final[u][g] = next;
      end else begin : g_ring
        assign norm_final[u][g] = ring[g + 1];
      end
    end
  end

  // OUTPUTS
  for (genvar l = 0; l < 4; l++) begin : g_mf_out
    always_ff @(posedge clk) begin
      if (last_step) begin
        mf_out[36 * l +: 18] <= saturate(mf_re_final[l % LANES][l / LANES]);
        mf_out[36 * l + 18 +: 18] <= saturate(mf_im_final[l % LANES][l / LANES]);
      end
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_gram_out
    localparam int PAIR  = (n - 4) / 2;
    localparam int UNIT  = n < 4 ? n % LANES : pair_unit(PAIR);
    localparam int GROUP = n < 4 ? n / LANES : pair_group(PAIR);
    acc_t value;

    if (n < 4) begin : g_norm
      assign value = norm_final[UNIT][GROUP];
    end else if (n % 2 == 0) begin : g_real
      assign value = gram_re_final[UNIT][GROUP];
    end else begin : g_imag
      assign value = gram_im_final[UNIT][GROUP];
    end

    always_ff @(posedge clk) begin
      if (last_step)
        gram_out[18 * n +: 18] <= compute_held ? saturate(value) : stored_held[18 * n +: 18];
    end
  end

  always_ff @(posedge clk) begin
    if (last_step)
      out_meta <= meta_held;
  end

endmodule
