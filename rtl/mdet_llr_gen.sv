// LLR generator: enumerated-layer LLRs from the minima, hard-layer LLRs from the best candidate.
module mdet_llr_gen #(
  parameter int LANES  = 2,
  parameter int META_W = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              term_valid,
  input  logic [META_W-1:0] term_meta,
  input  logic [95:0]       filter_f,
  input  logic [95:0]       filter_c,
  input  logic [44:0]       gains,
  input  logic [71:0]       gram_diag,
  input  logic [1:0]        enum_layer,
  input  logic [15:0]       llr_scale,
  input  logic              min_valid,
  input  logic [223:0]      minima,
  input  logic [3:0]        best,
  output logic              out_valid,
  output logic [META_W-1:0] out_meta,
  output logic [95:0]       llr
);

  // SCHEDULE
  // The hard-layer estimate is linear in the best symbol, so gain * estimate is built from
  // the products gain * f, gain * c, gain * unit and gain * threshold. These are formed for
  // the oldest queued RE before its minima arrive, by PRE_UNITS multipliers over PRE_CYCLES
  // cycles. Job n = 6 m + k (hard layer m, k = f_re f_im c_re c_im unit threshold) runs on
  // unit n / PRE_CYCLES in precompute cycle n % PRE_CYCLES.
  //
  //   LANES  SLOT  PRE_UNITS  PRE_CYCLES
  //     1     16       2          9
  //     2      8       3          6
  //     4      4       6          3
  //
  // Cycles after min_valid (c0), for every LANES:
  //   c0  gain * estimate of the six hard axes, minima differences
  //   c1  sign and magnitude deltas of the six hard axes
  //   c2  energy units e = 0..3 on hard layer 0, scale units on the enumerated bits
  //   c3  energy units on hard layer 1, scale units on hard layer 0
  //   c4  energy units on hard layer 2, scale units on hard layer 1
  //   c5  scale units on hard layer 2, output register loaded
  // Unit e serves LLR bit e: I sign, Q sign, I magnitude, Q magnitude. A unit is busy for at
  // most four consecutive cycles per RE, which matches the shortest slot (LANES 4).
  //
  // The precompute for the next RE runs from c1, so min_valid must come at least
  // PRE_CYCLES + 1 cycles after its own term_valid and SLOT cycles after the previous one.

  localparam int QUEUE_DEPTH = 3;
  localparam int PRE_UNITS   = LANES == 4 ? 6 : (LANES == 2 ? 3 : 2);
  localparam int PRE_CYCLES  = 18 / PRE_UNITS;
  localparam int PHASE_W     = $clog2(PRE_CYCLES);
  localparam int TERM_W      = 31;
  localparam int ESTIMATE_W  = 34;
  localparam int DELTA_W     = 20;
  localparam int METRIC_W    = 29;

  typedef logic signed [TERM_W-1:0] term_t;
  typedef logic signed [ESTIMATE_W-1:0] estimate_t;
  typedef logic signed [DELTA_W-1:0] delta_t;
  typedef logic signed [METRIC_W-1:0] metric_t;

  function automatic logic [1:0] hard_layer(input int m, input logic [1:0] enumerated);
    return 2'(m) + (2'(m) >= enumerated ? 2'd1 : 2'd0);
  endfunction

  // TERM QUEUE
  logic [95:0]       queue_f [QUEUE_DEPTH];
  logic [95:0]       queue_c [QUEUE_DEPTH];
  logic [44:0]       queue_gain [QUEUE_DEPTH];
  logic [53:0]       queue_energy [QUEUE_DEPTH];
  logic [1:0]        queue_enum [QUEUE_DEPTH];
  logic [15:0]       queue_scale [QUEUE_DEPTH];
  logic [META_W-1:0] queue_meta [QUEUE_DEPTH];
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [1:0]        count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (term_valid)
        write_pointer <= write_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      if (min_valid)
        read_pointer <= read_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      if (term_valid && !min_valid)
        count <= count + 2'd1;
      else if (min_valid && !term_valid)
        count <= count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      queue_f[write_pointer] <= filter_f;
      queue_c[write_pointer] <= filter_c;
      queue_gain[write_pointer] <= gains;
      for (int m = 0; m < 3; m++)
        queue_energy[write_pointer][18 * m +: 18] <= gram_diag[18 * hard_layer(m, enum_layer) +: 18];
      queue_enum[write_pointer] <= enum_layer;
      queue_scale[write_pointer] <= llr_scale;
      queue_meta[write_pointer] <= term_meta;
    end
  end

  // PRECOMPUTE CONTROL
  logic                 prep_busy;
  logic                 prep_done;
  logic                 prep_run;
  logic [PHASE_W-1:0]   prep_step;
  logic [PHASE_W-1:0]   prep_phase;

  assign prep_run = prep_busy || (!prep_done && count != 2'd0);
  assign prep_phase = prep_busy ? prep_step : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      prep_busy <= 1'b0;
      prep_done <= 1'b0;
      prep_step <= '0;
    end else if (min_valid) begin
      prep_busy <= 1'b0;
      prep_done <= 1'b0;
    end else if (prep_run) begin
      if (prep_phase == PHASE_W'(PRE_CYCLES - 1)) begin
        prep_busy <= 1'b0;
        prep_done <= 1'b1;
      end else begin
        prep_busy <= 1'b1;
        prep_step <= prep_phase + PHASE_W'(1);
      end
    end
  end

  // PRECOMPUTE PRODUCTS
  logic [95:0] head_f;
  logic [95:0] head_c;
  logic [44:0] head_gain;
  term_t       pre_product [PRE_UNITS];

  assign head_f = queue_f[read_pointer];
  assign head_c = queue_c[read_pointer];
  assign head_gain = queue_gain[read_pointer];

  for (genvar u = 0; u < PRE_UNITS; u++) begin : g_pre_unit
    int                 job;
    int                 m;
    logic [14:0]        gain;
    logic signed [15:0] value;

    always_comb begin
      job = u * PRE_CYCLES + int'(prep_phase);
      m = job / 6;
      gain = head_gain[15 * m +: 15];
      case (job % 6)
        0:       value = head_f[32 * m +: 16];
        1:       value = head_f[32 * m + 16 +: 16];
        2:       value = head_c[32 * m +: 16];
        3:       value = head_c[32 * m + 16 +: 16];
        4:       value = 16'((17'(gain) + 17'd8) >> 4);
        default: value = 16'((17'(gain) + 17'd4) >> 3);
      endcase
      pre_product[u] = $signed({1'b0, gain}) * value;
    end
  end

  term_t       gain_f_re [3];
  term_t       gain_f_im [3];
  term_t       gain_c_re [3];
  term_t       gain_c_im [3];
  logic [25:0] gain_unit [3];
  logic [26:0] gain_threshold [3];

  for (genvar m = 0; m < 3; m++) begin : g_pre_store
    localparam int JOB = 6 * m;

    always_ff @(posedge clk) begin
      if (prep_run) begin
        if (prep_phase == PHASE_W'((JOB + 0) % PRE_CYCLES))
          gain_f_re[m] <= pre_product[(JOB + 0) / PRE_CYCLES];
        if (prep_phase == PHASE_W'((JOB + 1) % PRE_CYCLES))
          gain_f_im[m] <= pre_product[(JOB + 1) / PRE_CYCLES];
        if (prep_phase == PHASE_W'((JOB + 2) % PRE_CYCLES))
          gain_c_re[m] <= pre_product[(JOB + 2) / PRE_CYCLES];
        if (prep_phase == PHASE_W'((JOB + 3) % PRE_CYCLES))
          gain_c_im[m] <= pre_product[(JOB + 3) / PRE_CYCLES];
        if (prep_phase == PHASE_W'((JOB + 4) % PRE_CYCLES))
          gain_unit[m] <= pre_product[(JOB + 4) / PRE_CYCLES][25:0];
        if (prep_phase == PHASE_W'((JOB + 5) % PRE_CYCLES))
          gain_threshold[m] <= pre_product[(JOB + 5) / PRE_CYCLES][26:0];
      end
    end
  end

  // STAGE VALIDS
  logic [5:1] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], min_valid};
      out_valid <= stage_valid[5];
    end
  end

  // C0: GAIN TIMES ESTIMATE
  logic signed [2:0] symbol_re;
  logic signed [2:0] symbol_im;
  estimate_t         estimate [3][2];
  metric_t           difference [4];
  logic [17:0]       energy [3];
  logic [15:0]       scale_early;
  logic [1:0]        enum_early;
  logic [META_W-1:0] meta_early;

  always_comb begin
    symbol_re = best[0] ? (best[2] ? -3'sd3 : -3'sd1) : (best[2] ? 3'sd3 : 3'sd1);
    symbol_im = best[1] ? (best[3] ? -3'sd3 : -3'sd1) : (best[3] ? 3'sd3 : 3'sd1);
  end

  always_ff @(posedge clk) begin
    if (min_valid) begin
      for (int m = 0; m < 3; m++) begin
        estimate[m][0] <= gain_f_re[m] - gain_c_re[m] * symbol_re + gain_c_im[m] * symbol_im;
        estimate[m][1] <= gain_f_im[m] - gain_c_re[m] * symbol_im - gain_c_im[m] * symbol_re;
        energy[m] <= queue_energy[read_pointer][18 * m +: 18];
      end
      for (int j = 0; j < 4; j++)
        difference[j] <= $signed(minima[56 * j +: 28]) - $signed(minima[56 * j + 28 +: 28]);
      scale_early <= queue_scale[read_pointer];
      enum_early <= queue_enum[read_pointer];
      meta_early <= queue_meta[read_pointer];
    end
  end

  // C1: AXIS DELTAS
  // The sign delta is kept negated, -rnd(x, 14) = (8191 - x) >> 14, so the energy unit
  // multiplies it directly. Its factor of 8 or 4 becomes a rounding shift of 7 or 8.
  delta_t      sign_delta [3][2];
  delta_t      magnitude_delta [3][2];
  logic        sign_outer [3][2];
  logic [15:0] scale;
  logic [1:0]  enum_late;
  logic [META_W-1:0] meta_late;

  for (genvar m = 0; m < 3; m++) begin : g_delta
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic signed [ESTIMATE_W:0] value;
      logic signed [ESTIMATE_W:0] unit;
      logic signed [ESTIMATE_W:0] threshold;
      logic signed [ESTIMATE_W:0] offset;
      logic signed [ESTIMATE_W:0] negated;
      logic signed [ESTIMATE_W:0] excess;
      logic                       above;
      logic                       below;

      always_comb begin
        value = estimate[m][axis];
        unit = $signed({1'b0, gain_unit[m]});
        threshold = $signed({1'b0, gain_threshold[m]});
        above = value > threshold;
        below = value < -threshold;
        offset = above ? unit : (below ? -unit : '0);
        negated = 35'sd8191 + offset - value;
        excess = (value < 0 ? -value : value) - threshold + 35'sd8192;
      end

      always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
          sign_delta[m][axis] <= negated[14 +: DELTA_W];
          sign_outer[m][axis] <= above || below;
          magnitude_delta[m][axis] <= excess[14 +: DELTA_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      scale <= scale_early;
      enum_late <= enum_early;
      meta_late <= meta_early;
    end
  end

  // C2 TO C5: ENERGY AND SCALE UNITS
  logic [95:0] unit_held;      // unit e, layer l at [24e + 6l +: 6]
  logic [5:0]  unit_value [4];

  for (genvar e = 0; e < 4; e++) begin : g_unit
    localparam int AXIS = e % 2;
    delta_t             energy_operand;
    logic signed [17:0] energy_value;
    logic               outer;
    logic signed [37:0] energy_product;
    logic signed [30:0] energy_shifted;
    metric_t            weighted;
    metric_t            scale_operand;
    logic signed [31:0] scale_product;
    logic signed [7:0]  scale_shifted;
    logic [28:15]       operand_wide;
    logic [28:15]       scale_wide;
    logic               scale_large;
    logic [5:0]         value;

    always_comb begin
      if (stage_valid[2]) begin
        energy_operand = e < 2 ? sign_delta[0][AXIS] : magnitude_delta[0][AXIS];
        energy_value = energy[0];
        outer = e < 2 && sign_outer[0][AXIS];
      end else if (stage_valid[3]) begin
        energy_operand = e < 2 ? sign_delta[1][AXIS] : magnitude_delta[1][AXIS];
        energy_value = energy[1];
        outer = e < 2 && sign_outer[1][AXIS];
      end else begin
        energy_operand = e < 2 ? sign_delta[2][AXIS] : magnitude_delta[2][AXIS];
        energy_value = energy[2];
        outer = e < 2 && sign_outer[2][AXIS];
      end
      energy_product = energy_operand * energy_value + (outer ? 38'sd64 : 38'sd128);
      energy_shifted = outer ? $signed(energy_product[37:7]) : 31'($signed(energy_product[37:8]));
      if (energy_shifted > 31'sd268435455)
        energy_shifted = 31'sd268435455;
      else if (energy_shifted < -31'sd268435456)
        energy_shifted = -31'sd268435456;
    end

    always_ff @(posedge clk) begin
      if (stage_valid[2] || stage_valid[3] || stage_valid[4])
        weighted <= energy_shifted[METRIC_W-1:0];
    end

    // Scale product kept to its low 32 bits. When the operand needs n signed bits and
    // the scale m bits with n + m >= 31, the product is at least 2^29 in magnitude and the
    // result saturates by the operand's sign; otherwise it is below 2^30 and fits.
    assign scale_operand = stage_valid[2] ? difference[e] : weighted;

    for (genvar k = 15; k <= 28; k++) begin : g_width
      assign operand_wide[k] = scale_operand[28:k-1] != {(30 - k){scale_operand[28]}};
      assign scale_wide[k] = scale[15:30-k] != '0;
    end

    always_comb begin
      scale_large = |(operand_wide & scale_wide);
      scale_product = scale_operand * $signed({1'b0, scale}) + 32'sd8388608;
      scale_shifted = scale_product[31:24];
      if (scale_large)
        value = scale_operand[28] ? 6'h20 : 6'd31;
      else if (scale_shifted > 8'sd31)
        value = 6'd31;
      else if (scale_shifted < -8'sd32)
        value = 6'h20;
      else
        value = scale_shifted[5:0];
      unit_value[e] = value;
    end

    logic [23:0] held;

    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        if ((stage_valid[2] && enum_late == 2'(l))
            || (stage_valid[3] && hard_layer(0, enum_late) == 2'(l))
            || (stage_valid[4] && hard_layer(1, enum_late) == 2'(l)))
          held[6 * l +: 6] <= value;
      end
    end

    assign unit_held[24 * e +: 24] = held;
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int l = 0; l < 4; l++) begin
        for (int e = 0; e < 4; e++) begin
          if (2'(l) == hard_layer(2, enum_late))
            llr[6 * (4 * l + e) +: 6] <= unit_value[e];
          else
            llr[6 * (4 * l + e) +: 6] <= unit_held[24 * e + 6 * l +: 6];
        end
      end
      out_meta <= meta_late;
    end
  end

endmodule
