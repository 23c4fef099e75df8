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
  // Cycles after min_valid (c0), for every LANES:
  //   c0  best index and minima registered
  //   c1  gain * estimate of the six hard axes, minima differences
  //   c2  sign and magnitude deltas
  //   c3  energy units on hard layer 0, scale units on the enumerated bits
  //   c4  energy units on hard layer 1, scale units on hard layer 0
  //   c5  energy units on hard layer 2, scale units on hard layer 1
  //   c6  scale units on hard layer 2, output register loaded
  // Unit e serves LLR bit e: I sign, Q sign, I magnitude, Q magnitude. Each unit is busy for
  // at most four consecutive cycles per RE, which matches the shortest slot (LANES 4).
  //
  // The gain products of the oldest queued RE are formed ahead of its minima: 18 jobs on
  // PRE_UNITS multipliers over PRE_CYCLES select cycles, each followed by one multiply cycle.
  // The first select cycle holds only f and c jobs, so the next RE may start in c1 while c1
  // still reads f and c and c2 reads unit and threshold. min_valid must come at least
  // PRE_CYCLES + 2 cycles after its own term_valid and SLOT cycles after the previous one.
  //
  //   LANES  SLOT  PRE_UNITS  PRE_CYCLES
  //     1     16       2          9
  //     2      8       3          6
  //     4      4       9          2

  localparam int QUEUE_DEPTH = 3;
  localparam int PRE_UNITS   = LANES >= 4 ? 9 : (LANES == 2 ? 3 : 2);
  localparam int PRE_CYCLES  = 18 / PRE_UNITS;
  localparam int PHASE_W     = $clog2(PRE_CYCLES);
  localparam int TERM_W      = 31;
  localparam int ESTIMATE_W  = 34;
  localparam int DELTA_W     = 20;
  localparam int WEIGHT_W    = 31;
  localparam int SCALED_W    = 22;

  localparam int ROW_W       = 48;

  typedef logic [ROW_W-1:0] row_t;
  typedef logic signed [TERM_W-1:0] term_t;
  typedef logic signed [ESTIMATE_W-1:0] estimate_t;
  typedef logic signed [DELTA_W-1:0] delta_t;
  typedef logic signed [WEIGHT_W-1:0] weight_t;

  function automatic logic [1:0] hard_layer(input int m, input logic [1:0] enumerated);
    return 2'(m) + (2'(m) >= enumerated ? 2'd1 : 2'd0);
  endfunction

  // ARITHMETIC
  // Sums are written as carry-save levels and one final two-operand add, so the final add maps
  // to the fast carry network and no chain of full-adder rows forms.
  function automatic row_t add_rows(input row_t rows [12], input int count);
    row_t current [12];
    row_t next [12];
    int   size;
    int   kept;
    current = rows;
    size = count;
    while (size > 2) begin
      kept = 0;
      next = '{default: '0};
      for (int i = 0; i + 2 < size; i += 3) begin
        next[kept] = current[i] ^ current[i + 1] ^ current[i + 2];
        next[kept + 1] = ((current[i] & current[i + 1]) | (current[i] & current[i + 2])
                          | (current[i + 1] & current[i + 2])) << 1;
        kept += 2;
      end
      for (int i = size - size % 3; i < size; i++) begin
        next[kept] = current[i];
        kept++;
      end
      current = next;
      size = kept;
    end
    return current[0] + current[1];
  endfunction

  // x * y + addend by radix-4 Booth digits of x, for signed x of 2 * digits bits. Each row keeps
  // its inverted sign bit in place of the sign extension, and the constant restores it.
  function automatic row_t multiply(input logic [17:0] x, input logic [21:0] y, input int digits,
                                    input row_t addend);
    row_t        rows [12];
    row_t        correction;
    row_t        negative;
    logic [18:0] extended;
    logic [2:0]  window;
    logic [22:0] magnitude;
    logic [22:0] row;
    rows = '{default: '0};
    correction = '0;
    negative = '0;
    extended = {x, 1'b0};
    for (int i = 0; i < digits; i++) begin
      window = extended[2 * i +: 3];
      if (window[0] ^ window[1])
        magnitude = {y[21], y};
      else if (window == 3'b011 || window == 3'b100)
        magnitude = {y, 1'b0};
      else
        magnitude = '0;
      row = magnitude ^ {23{window[2]}};
      rows[i] = row_t'({~row[22], row[21:0]}) << (2 * i);
      negative[2 * i] = window[2];
      correction = correction - (row_t'(1) << (22 + 2 * i));
    end
    rows[digits] = correction | negative;
    rows[digits + 1] = addend;
    return add_rows(rows, digits + 2);
  endfunction

  // Product of a term and a 4-PAM level, negated when asked, as two operands and two carries
  function automatic logic [2*ESTIMATE_W+1:0] level_terms(input term_t term, input logic negate, input logic three);
    estimate_t once;
    estimate_t twice;
    once = ESTIMATE_W'(term) ^ {ESTIMATE_W{negate}};
    twice = three ? (ESTIMATE_W'(term) <<< 1) ^ {ESTIMATE_W{negate}} : '0;
    return {once, twice, negate, three && negate};
  endfunction

  // Jobs 0 to 11 are f_re, f_im, c_re, c_im of layer j / 4, jobs 12 to 17 unit and threshold
  function automatic int job_layer(input int job);
    return job < 12 ? job / 4 : (job - 12) / 2;
  endfunction

  function automatic int job_kind(input int job);
    return job < 12 ? job % 4 : 4 + (job - 12) % 2;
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
  logic [1:0]        last_pointer;
  logic [1:0]        count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      last_pointer <= '0;
      count <= '0;
    end else begin
      if (term_valid)
        write_pointer <= write_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      if (min_valid) begin
        read_pointer <= read_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
        last_pointer <= read_pointer;
      end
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
  logic               prep_busy;
  logic               prep_issued;
  logic               prep_run;
  logic [PHASE_W-1:0] prep_step;
  logic [PHASE_W-1:0] prep_phase;
  logic [17:0]        store_job;

  assign prep_run = prep_busy || (!prep_issued && count != 2'd0);
  assign prep_phase = prep_busy ? prep_step : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      prep_busy <= 1'b0;
      prep_issued <= 1'b0;
      prep_step <= '0;
      store_job <= '0;
    end else begin
      for (int j = 0; j < 18; j++)
        store_job[j] <= prep_run && prep_phase == PHASE_W'(j / PRE_UNITS);
      if (min_valid) begin
        prep_busy <= 1'b0;
        prep_issued <= 1'b0;
      end else begin
        if (prep_run) begin
          if (prep_phase == PHASE_W'(PRE_CYCLES - 1)) begin
            prep_busy <= 1'b0;
            prep_issued <= 1'b1;
          end else begin
            prep_busy <= 1'b1;
            prep_step <= prep_phase + PHASE_W'(1);
          end
        end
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
    logic [14:0]        gain;
    logic signed [15:0] value;
    logic [14:0]        gain_operand;
    logic signed [15:0] value_operand;

    always_comb begin
      gain = '0;
      value = '0;
      for (int p = 0; p < PRE_CYCLES; p++) begin
        if (prep_phase == PHASE_W'(p)) begin
          gain = head_gain[15 * job_layer(p * PRE_UNITS + u) +: 15];
          case (job_kind(p * PRE_UNITS + u))
            0:       value = head_f[32 * job_layer(p * PRE_UNITS + u) +: 16];
            1:       value = head_f[32 * job_layer(p * PRE_UNITS + u) + 16 +: 16];
            2:       value = head_c[32 * job_layer(p * PRE_UNITS + u) +: 16];
            3:       value = head_c[32 * job_layer(p * PRE_UNITS + u) + 16 +: 16];
            4:       value = 16'((17'(gain) + 17'd8) >> 4);
            default: value = 16'((17'(gain) + 17'd4) >> 3);
          endcase
        end
      end
    end

    always_ff @(posedge clk) begin
      gain_operand <= gain;
      value_operand <= value;
    end

    assign pre_product[u] = TERM_W'(multiply(18'(value_operand), 22'(gain_operand), 8, '0));
  end

  term_t       gain_f_re [3];
  term_t       gain_f_im [3];
  term_t       gain_c_re [3];
  term_t       gain_c_im [3];
  logic [25:0] gain_unit [3];
  logic [26:0] gain_threshold [3];

  for (genvar m = 0; m < 3; m++) begin : g_pre_store
    always_ff @(posedge clk) begin
      if (store_job[4 * m])
        gain_f_re[m] <= pre_product[(4 * m) % PRE_UNITS];
      if (store_job[4 * m + 1])
        gain_f_im[m] <= pre_product[(4 * m + 1) % PRE_UNITS];
      if (store_job[4 * m + 2])
        gain_c_re[m] <= pre_product[(4 * m + 2) % PRE_UNITS];
      if (store_job[4 * m + 3])
        gain_c_im[m] <= pre_product[(4 * m + 3) % PRE_UNITS];
      if (store_job[12 + 2 * m])
        gain_unit[m] <= pre_product[(12 + 2 * m) % PRE_UNITS][25:0];
      if (store_job[13 + 2 * m])
        gain_threshold[m] <= pre_product[(13 + 2 * m) % PRE_UNITS][26:0];
    end
  end

  // STAGE VALIDS
  // Local copies of the stage valids load the wide register groups.
  logic [6:1] stage_valid;
  logic       load_fields;
  logic       load_layers;
  logic       shift_layers;
  logic       load_output;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      load_fields <= 1'b0;
      load_layers <= 1'b0;
      shift_layers <= 1'b0;
      load_output <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], min_valid};
      load_fields <= min_valid;
      load_layers <= stage_valid[1];
      shift_layers <= stage_valid[2] || stage_valid[3];
      load_output <= stage_valid[5];
      out_valid <= stage_valid[6];
    end
  end

  // C0: BEST AND MINIMA
  logic [3:0]   best_held [3];     // one copy per hard layer
  logic [223:0] minima_held;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++)
      best_held[m] <= best;
    minima_held <= minima;
  end

  // C1: GAIN TIMES ESTIMATE
  // A level of -1 or -3 has sign bit 1 and 3 magnitude bit 1; the best index carries I sign,
  // Q sign, I magnitude and Q magnitude in bits 0 to 3.
  estimate_t         estimate [3][2];
  weight_t           weight [4];
  weight_t           difference [4];
  weight_t           difference_held [4];
  logic [53:0]       energy_early;
  logic [15:0]       scale_early;
  logic [1:0]        enum_early;
  logic [META_W-1:0] meta_early;

  always_comb begin
    for (int j = 0; j < 4; j++)
      difference[j] = WEIGHT_W'($signed(minima_held[56 * j +: 28]) - $signed(minima_held[56 * j + 28 +: 28]));
  end

  for (genvar m = 0; m < 3; m++) begin : g_estimate
    logic [2*ESTIMATE_W+1:0] re_by_re;
    logic [2*ESTIMATE_W+1:0] im_by_im;
    logic [2*ESTIMATE_W+1:0] re_by_im;
    logic [2*ESTIMATE_W+1:0] im_by_re;

    // est_re = f_re - c_re x_re + c_im x_im, est_im = f_im - c_re x_im - c_im x_re
    assign re_by_re = level_terms(gain_c_re[m], !best_held[m][0], best_held[m][2]);
    assign im_by_im = level_terms(gain_c_im[m], best_held[m][1], best_held[m][3]);
    assign re_by_im = level_terms(gain_c_re[m], !best_held[m][1], best_held[m][3]);
    assign im_by_re = level_terms(gain_c_im[m], !best_held[m][0], best_held[m][2]);

    row_t rows_re [12];
    row_t rows_im [12];

    always_comb begin
      rows_re = '{default: '0};
      rows_re[0] = row_t'(ESTIMATE_W'(gain_f_re[m]));
      rows_re[1] = row_t'(re_by_re[2+ESTIMATE_W +: ESTIMATE_W]);
      rows_re[2] = row_t'(re_by_re[2 +: ESTIMATE_W]);
      rows_re[3] = row_t'(im_by_im[2+ESTIMATE_W +: ESTIMATE_W]);
      rows_re[4] = row_t'(im_by_im[2 +: ESTIMATE_W]);
      rows_re[5] = row_t'(3'(re_by_re[1]) + 3'(re_by_re[0]) + 3'(im_by_im[1]) + 3'(im_by_im[0]));
      rows_im = '{default: '0};
      rows_im[0] = row_t'(ESTIMATE_W'(gain_f_im[m]));
      rows_im[1] = row_t'(re_by_im[2+ESTIMATE_W +: ESTIMATE_W]);
      rows_im[2] = row_t'(re_by_im[2 +: ESTIMATE_W]);
      rows_im[3] = row_t'(im_by_re[2+ESTIMATE_W +: ESTIMATE_W]);
      rows_im[4] = row_t'(im_by_re[2 +: ESTIMATE_W]);
      rows_im[5] = row_t'(3'(re_by_im[1]) + 3'(re_by_im[0]) + 3'(im_by_re[1]) + 3'(im_by_re[0]));
    end

    always_ff @(posedge clk) begin
      estimate[m][0] <= ESTIMATE_W'(add_rows(rows_re, 6));
      estimate[m][1] <= ESTIMATE_W'(add_rows(rows_im, 6));
    end
  end

  always_ff @(posedge clk) begin
    if (load_fields) begin
      for (int j = 0; j < 4; j++)
        difference_held[j] <= difference[j];
      energy_early <= queue_energy[last_pointer];
      scale_early <= queue_scale[last_pointer];
      enum_early <= queue_enum[last_pointer];
      meta_early <= queue_meta[last_pointer];
    end
  end

  // C2: AXIS DELTAS
  // The sign delta is kept negated, -rnd(x, 14) = (8191 - x) >> 14, so the energy unit
  // multiplies it directly. Its factor of 8 or 4 becomes a rounding shift of 7 or 8.
  // Layer 0 of the delta and energy registers feeds the energy units; the others shift down.
  delta_t      sign_delta [3][2];
  delta_t      magnitude_delta [3][2];
  logic        sign_outer [3][2];
  logic [17:0] energy [3];
  logic [15:0] scale;
  logic [1:0]  enum_late;
  logic [META_W-1:0] meta_late;

  for (genvar m = 0; m < 3; m++) begin : g_delta
    localparam int NEXT = m < 2 ? m + 1 : m;

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [ESTIMATE_W:0] value;
      logic [ESTIMATE_W:0] unit;
      logic [ESTIMATE_W:0] threshold;
      logic [ESTIMATE_W:0] inner;
      logic [ESTIMATE_W:0] outer_above;
      logic [ESTIMATE_W:0] outer_below;
      logic [ESTIMATE_W:0] negated;
      logic [ESTIMATE_W:0] excess;
      logic [ESTIMATE_W:0] over_threshold;
      logic [ESTIMATE_W:0] under_threshold;
      logic                negative;
      logic                above;
      logic                below;
      row_t                rows_above [12];
      row_t                rows_below [12];
      row_t                rows_excess [12];

      // The three offsets are added in parallel with the threshold compares; -v = ~v + 1
      always_comb begin
        value = (ESTIMATE_W + 1)'(estimate[m][axis]);
        unit = (ESTIMATE_W + 1)'(gain_unit[m]);
        threshold = (ESTIMATE_W + 1)'(gain_threshold[m]);
        negative = value[ESTIMATE_W];
        over_threshold = threshold - value;
        under_threshold = value + threshold;
        above = over_threshold[ESTIMATE_W];
        below = under_threshold[ESTIMATE_W];
        rows_above = '{default: '0};
        rows_above[0] = row_t'(unit);
        rows_above[1] = row_t'(~value);
        rows_above[2] = row_t'(8192);
        rows_below = '{default: '0};
        rows_below[0] = row_t'(~unit);
        rows_below[1] = row_t'(~value);
        rows_below[2] = row_t'(8193);
        rows_excess = '{default: '0};
        rows_excess[0] = row_t'(value ^ {(ESTIMATE_W + 1){negative}});
        rows_excess[1] = row_t'(~threshold);
        rows_excess[2] = row_t'(8193 + 32'(negative));
        inner = 35'd8191 - value;
        outer_above = (ESTIMATE_W + 1)'(add_rows(rows_above, 3));
        outer_below = (ESTIMATE_W + 1)'(add_rows(rows_below, 3));
        negated = above ? outer_above : (below ? outer_below : inner);
        excess = (ESTIMATE_W + 1)'(add_rows(rows_excess, 3));
      end

      always_ff @(posedge clk) begin
        if (load_layers) begin
          sign_delta[m][axis] <= negated[14 +: DELTA_W];
          sign_outer[m][axis] <= above || below;
          magnitude_delta[m][axis] <= excess[14 +: DELTA_W];
        end else if (shift_layers) begin
          sign_delta[m][axis] <= sign_delta[NEXT][axis];
          sign_outer[m][axis] <= sign_outer[NEXT][axis];
          magnitude_delta[m][axis] <= magnitude_delta[NEXT][axis];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_layers)
        energy[m] <= energy_early[18 * m +: 18];
      else if (shift_layers)
        energy[m] <= energy[NEXT];
    end
  end

  always_ff @(posedge clk) begin
    if (load_layers) begin
      scale <= scale_early;
      enum_late <= enum_early;
      meta_late <= meta_early;
    end
  end

  // C3 TO C6: ENERGY AND SCALE UNITS
  logic [95:0] unit_held;      // unit e, layer l at [24e + 6l +: 6]
  logic [5:0]  unit_value [4];

  for (genvar e = 0; e < 4; e++) begin : g_unit
    localparam int AXIS = e % 2;
    delta_t             energy_operand;
    logic               outer;
    logic signed [37:0] energy_product;

    assign energy_operand = e < 2 ? sign_delta[0][AXIS] : magnitude_delta[0][AXIS];
    assign outer = e < 2 && sign_outer[0][AXIS];
    assign energy_product = 38'(multiply(energy[0], 22'(energy_operand), 9, outer ? row_t'(64) : row_t'(128)));

    always_ff @(posedge clk)
      weight[e] <= outer ? energy_product[37:7] : WEIGHT_W'($signed(energy_product[37:8]));

    // A weight beyond 22 signed bits saturates the LLR by its sign for any nonzero scale. So
    // does a product of n signed by m unsigned bits with n + m >= 24, which is then at least
    // 2^21. Otherwise it is below 2^22 in magnitude and its low 24 bits hold it exactly.
    weight_t                    scale_input;
    logic signed [SCALED_W-1:0] scaled_operand;
    logic [15:0]                scale_operand;
    logic signed [23:0]         scale_product;
    logic signed [7:0]          rounded;
    logic                       weight_over;
    logic [22:8]                operand_wide;
    logic [22:8]                scale_wide;
    logic                       saturate;
    logic [5:0]                 value;

    assign scale_input = stage_valid[3] ? difference_held[e] : weight[e];
    assign scaled_operand = scale_input[SCALED_W-1:0];
    assign scale_operand = scale;
    assign weight_over = scale_input[WEIGHT_W-1:SCALED_W-1] != {(WEIGHT_W - SCALED_W + 1){scale_input[WEIGHT_W-1]}};

    for (genvar k = 8; k <= 22; k++) begin : g_width
      assign operand_wide[k] = scaled_operand[SCALED_W-1:k-2] != {(SCALED_W - k + 2){scaled_operand[SCALED_W-1]}};
      assign scale_wide[k] = scale_operand[15:23-k] != '0;
    end

    always_comb begin
      saturate = weight_over || |(operand_wide & scale_wide);
      scale_product = 24'(multiply({2'b00, scale_operand}, scaled_operand, 9, row_t'(32768)));
      rounded = scale_product[23:16];
      if (saturate)
        value = scale_operand == '0 ? 6'd0 : (scale_input[WEIGHT_W-1] ? 6'h20 : 6'd31);
      else if (rounded > 8'sd31)
        value = 6'd31;
      else if (rounded < -8'sd32)
        value = 6'h20;
      else
        value = rounded[5:0];
      unit_value[e] = value;
    end

    logic [23:0] held;

    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        if ((stage_valid[3] && enum_late == 2'(l))
            || (stage_valid[4] && hard_layer(0, enum_late) == 2'(l))
            || (stage_valid[5] && hard_layer(1, enum_late) == 2'(l)))
          held[6 * l +: 6] <= value;
      end
    end

    assign unit_held[24 * e +: 24] = held;
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (load_output) begin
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
