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
  // (operands from the held copies). Antenna r = t / GROUPS and group g = t % GROUPS.
  // Matched-filter unit u forms conj(H[r][l]) * y[r] for layer l = u + LANES * g.
  // Gram unit u runs job j = u + 2 * LANES * g on antenna r. Jobs 0 to 5 form
  // conj(H[r][a]) * H[r][b] for the pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), job 6 forms
  // |H[r][0]|^2 and |H[r][1]|^2, job 7 forms |H[r][2]|^2 and |H[r][3]|^2.
  // Every unit has four 12x12 multipliers and registers two pair sums. The products of
  // phase t are accumulated in phase t+1, and the last ones are rounded, saturated and
  // loaded into the outputs in the same cycle (step SLOT).
  //
  //   LANES 2, SLOT 8     t=0  t=1  t=2  t=3  t=4  t=5  t=6  t=7
  //   antenna              0    0    1    1    2    2    3    3
  //   MF unit 0 layer      0    2    0    2    0    2    0    2
  //   MF unit 1 layer      1    3    1    3    1    3    1    3
  //   Gram unit u job     u   u+4   u   u+4   u   u+4   u   u+4
  //
  //   LANES  SLOT  MF units  Gram units  multipliers
  //     1     16      1          2           12
  //     2      8      2          4           24
  //     4      4      4          8           48

  localparam int SLOT       = 16 / LANES;
  localparam int GROUPS     = SLOT / 4;
  localparam int MF_UNITS   = LANES;
  localparam int GRAM_UNITS = 2 * LANES;
  localparam int STEP_W     = $clog2(SLOT + 1);
  localparam int PAIR_W     = 25;
  localparam int ACC_W      = 27;
  localparam logic signed [ACC_W-1:0] ROUND_BIAS = 128;

  typedef logic signed [11:0] sample_t;
  typedef logic signed [PAIR_W-1:0] pair_t;
  typedef logic signed [ACC_W-1:0] acc_t;

  // Rounded by the bias added on the first product, so only the shift and the clamp remain.
  function automatic logic [17:0] saturate(input acc_t acc);
    logic signed [ACC_W-9:0] shifted;
    shifted = acc[ACC_W-1:8];
    if (shifted > 131071)
      return 18'h1ffff;
    if (shifted < -131072)
      return 18'h20000;
    return shifted[17:0];
  endfunction

  function automatic logic [1:0] job_row(input logic [2:0] job);
    case (job)
      0, 1, 2, 6: return 2'd0;
      3, 4:       return 2'd1;
      default:    return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] job_col(input logic [2:0] job);
    case (job)
      0, 6:    return 2'd1;
      1, 3:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // CONTROL
  logic [STEP_W-1:0] step;          // 0 idle, then 1 .. SLOT after in_valid
  logic [STEP_W-1:0] phase;         // operand phase of the held copies
  logic [STEP_W-1:0] product_phase; // phase of the registered products
  logic              compute_held;
  logic              last_step;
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

  assign phase = step;
  assign product_phase = step - STEP_W'(1);
  assign last_step = step == STEP_W'(SLOT);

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

  // HELD OPERANDS
  sample_t           held_h_re [4][4];
  sample_t           held_h_im [4][4];
  sample_t           held_y_re [4];
  sample_t           held_y_im [4];
  logic [1:0]        phase_rx;
  logic [STEP_W-1:0] phase_group;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int l = 0; l < 4; l++) begin
        held_h_re[r][l] = channel_held[24 * (4 * r + l) +: 12];
        held_h_im[r][l] = channel_held[24 * (4 * r + l) + 12 +: 12];
      end
      held_y_re[r] = samples_held[24 * r +: 12];
      held_y_im[r] = samples_held[24 * r + 12 +: 12];
    end
    phase_rx = 2'(phase / STEP_W'(GROUPS));
    phase_group = phase % STEP_W'(GROUPS);
  end

  // MATCHED FILTER PRODUCTS
  pair_t mf_product_re [MF_UNITS];
  pair_t mf_product_im [MF_UNITS];

  for (genvar u = 0; u < MF_UNITS; u++) begin : g_mf_unit
    logic [1:0] layer;
    sample_t h_re;
    sample_t h_im;
    sample_t y_re;
    sample_t y_im;

    always_comb begin
      layer = 2'(u + LANES * int'(phase_group));
      if (in_valid) begin
        h_re = channel[24 * u +: 12];
        h_im = channel[24 * u + 12 +: 12];
        y_re = samples[0 +: 12];
        y_im = samples[12 +: 12];
      end else begin
        h_re = held_h_re[phase_rx][layer];
        h_im = held_h_im[phase_rx][layer];
        y_re = held_y_re[phase_rx];
        y_im = held_y_im[phase_rx];
      end
    end

    always_ff @(posedge clk) begin
      mf_product_re[u] <= h_re * y_re + h_im * y_im;
      mf_product_im[u] <= h_re * y_im - h_im * y_re;
    end
  end

  // MATCHED FILTER ACCUMULATION
  for (genvar l = 0; l < 4; l++) begin : g_mf_acc
    localparam int UNIT  = l % LANES;
    localparam int GROUP = l / LANES;
    acc_t acc_re;
    acc_t acc_im;
    acc_t next_re;
    acc_t next_im;
    logic hit;
    logic first;

    always_comb begin
      hit = step != '0 && int'(product_phase) % GROUPS == GROUP;
      first = int'(product_phase) / GROUPS == 0;
      next_re = acc_re;
      next_im = acc_im;
      if (hit) begin
        next_re = (first ? ROUND_BIAS : acc_re) + mf_product_re[UNIT];
        next_im = (first ? ROUND_BIAS : acc_im) + mf_product_im[UNIT];
      end
    end

    always_ff @(posedge clk) begin
      acc_re <= next_re;
      acc_im <= next_im;
      if (last_step) begin
        mf_out[36 * l +: 18] <= saturate(next_re);
        mf_out[36 * l + 18 +: 18] <= saturate(next_im);
      end
    end
  end

  // GRAM PRODUCTS
  pair_t gram_product_a [GRAM_UNITS];
  pair_t gram_product_b [GRAM_UNITS];

  for (genvar u = 0; u < GRAM_UNITS; u++) begin : g_gram_unit
    logic [2:0] job;
    logic [1:0] row;
    logic [1:0] col;
    logic       norm;
    sample_t a_re;
    sample_t a_im;
    sample_t b_re;
    sample_t b_im;
    sample_t x0;
    sample_t x1;
    sample_t x2;
    sample_t x3;
    sample_t w0;
    sample_t w1;
    sample_t w2;
    sample_t w3;
    logic signed [23:0] m2;
    logic signed [23:0] m3;

    always_comb begin
      job = 3'(u + 2 * LANES * (in_valid ? 0 : int'(phase_group)));
      row = job_row(job);
      col = job_col(job);
      norm = job >= 3'd6;
      if (in_valid) begin
        a_re = channel[24 * row +: 12];
        a_im = channel[24 * row + 12 +: 12];
        b_re = channel[24 * col +: 12];
        b_im = channel[24 * col + 12 +: 12];
      end else begin
        a_re = held_h_re[phase_rx][row];
        a_im = held_h_im[phase_rx][row];
        b_re = held_h_re[phase_rx][col];
        b_im = held_h_im[phase_rx][col];
      end

      // conj(a) * b, or the two energies |a|^2 and |b|^2
      x0 = a_re;
      w0 = norm ? a_re : b_re;
      x1 = a_im;
      w1 = norm ? a_im : b_im;
      x2 = norm ? b_re : a_re;
      w2 = norm ? b_re : b_im;
      x3 = norm ? b_im : a_im;
      w3 = norm ? b_im : b_re;
      m2 = x2 * w2;
      m3 = x3 * w3;
    end

    always_ff @(posedge gram_clk) begin
      gram_product_a[u] <= x0 * w0 + x1 * w1;
      gram_product_b[u] <= norm ? m2 + m3 : m2 - m3;
    end
  end

  // GRAM ACCUMULATION
  for (genvar n = 0; n < 16; n++) begin : g_gram_acc
    localparam int JOB   = n < 4 ? 6 + n / 2 : (n - 4) / 2;
    localparam bit HIGH  = n % 2 == 1;
    localparam int UNIT  = JOB % GRAM_UNITS;
    localparam int GROUP = JOB / GRAM_UNITS;
    acc_t acc;
    acc_t next;
    pair_t product;
    logic hit;
    logic first;

    always_comb begin
      product = HIGH ? gram_product_b[UNIT] : gram_product_a[UNIT];
      hit = step != '0 && int'(product_phase) % GROUPS == GROUP;
      first = int'(product_phase) / GROUPS == 0;
      next = acc;
      if (hit)
        next = (first ? ROUND_BIAS : acc) + product;
    end

    always_ff @(posedge gram_clk)
      acc <= next;

    always_ff @(posedge clk) begin
      if (last_step)
        gram_out[18 * n +: 18] <= compute_held ? saturate(next) : stored_held[18 * n +: 18];
    end
  end

  // OUTPUT META
  always_ff @(posedge clk) begin
    if (last_step)
      out_meta <= meta_held;
  end

endmodule
