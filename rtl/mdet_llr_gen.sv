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
  // Each term forms its three layer factors on one pipelined unit in the six cycles after
  // term_valid, so min_valid must come at least six cycles after its own term_valid. The
  // queue holds three terms: a term may arrive only while at most two wait for their minima.
  // Cycles after min_valid (c0):
  //   c1  estimates of the three hard layers, minima differences
  //   c2  product of the enumerated layer, deltas of hard layer 0
  //   c3  product of hard layer 0, deltas of hard layer 1
  //   c4  product of hard layer 1, deltas of hard layer 2
  //   c5  product of hard layer 2
  //   c6  rounding of hard layer 2 into the output register
  // Each product is rounded in the cycle after it. Unit e serves LLR bit e of every layer.

  localparam int QUEUE_DEPTH = 3;
  localparam int ROW_W       = 52;
  localparam int VALUE_W     = 19;
  localparam int OPERAND_W   = 22;
  localparam int PRODUCT_W   = 34;

  typedef logic [ROW_W-1:0] row_t;
  typedef logic signed [VALUE_W-1:0] value_t;
  typedef logic signed [OPERAND_W-1:0] operand_t;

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

  // x * y by radix-4 Booth digits of x, for signed x of 2 * digits bits and y sign-extended from
  // width bits. Each row keeps its inverted sign bit in place of the sign extension, and the
  // constant restores it.
  function automatic row_t multiply(input logic [17:0] x, input logic [33:0] y, input int digits,
                                    input int width);
    row_t        rows [12];
    row_t        correction;
    row_t        negative;
    logic [18:0] extended;
    logic [2:0]  window;
    logic [34:0] magnitude;
    logic [34:0] row;
    row_t        kept;
    rows = '{default: '0};
    correction = '0;
    negative = '0;
    extended = {x, 1'b0};
    for (int i = 0; i < digits; i++) begin
      window = extended[2 * i +: 3];
      if (window[0] ^ window[1])
        magnitude = {y[33], y};
      else if (window == 3'b011 || window == 3'b100)
        magnitude = {y, 1'b0};
      else
        magnitude = '0;
      row = magnitude ^ {35{window[2]}};
      kept = row_t'(row) & ((row_t'(1) << width) - row_t'(1));
      kept[width] = !row[width];
      rows[i] = kept << (2 * i);
      negative[2 * i] = window[2];
      correction = correction - (row_t'(1) << (width + 2 * i));
    end
    rows[digits] = correction | negative;
    return add_rows(rows, digits + 1);
  endfunction

  // TERM QUEUE
  logic [95:0]       queue_f [QUEUE_DEPTH];
  logic [95:0]       queue_c [QUEUE_DEPTH];
  logic [44:0]       queue_gain [QUEUE_DEPTH];
  logic [15:0]       queue_scale [QUEUE_DEPTH];
  logic [1:0]        queue_enum [QUEUE_DEPTH];
  logic [META_W-1:0] queue_meta [QUEUE_DEPTH];
  logic [11:0]       queue_mantissa [QUEUE_DEPTH][3];
  logic [5:0]        queue_shift [QUEUE_DEPTH][3];
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [1:0]        last_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      last_pointer <= '0;
    end else begin
      if (term_valid)
        write_pointer <= write_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      if (min_valid) begin
        read_pointer <= read_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
        last_pointer <= read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      queue_f[write_pointer] <= filter_f;
      queue_c[write_pointer] <= filter_c;
      queue_gain[write_pointer] <= gains;
      queue_scale[write_pointer] <= llr_scale;
      queue_enum[write_pointer] <= enum_layer;
      queue_meta[write_pointer] <= term_meta;
    end
  end

  // LAYER FACTORS
  // W = gain * |G_kk| * LLR_SCALE to ten significant bits, one hard layer per cycle:
  // operand select, gain times energy, times scale, normalization.
  logic [44:0] prep_gain;
  logic [53:0] prep_energy;
  logic [15:0] prep_scale;
  logic [1:0]  prep_slot;
  logic [2:0]  prep_layer;        // one-hot, hard layer in the select cycle

  always_ff @(posedge clk) begin
    if (reset)
      prep_layer <= '0;
    else
      prep_layer <= {prep_layer[1:0], term_valid};
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      prep_gain <= gains;
      for (int m = 0; m < 3; m++)
        prep_energy[18 * m +: 18] <= gram_diag[18 * hard_layer(m, enum_layer) +: 18];
      prep_scale <= llr_scale;
      prep_slot <= write_pointer;
    end
  end

  logic [14:0] select_gain;
  logic [17:0] select_energy;

  always_comb begin
    select_gain = '0;
    select_energy = '0;
    for (int m = 0; m < 3; m++) begin
      if (prep_layer[m]) begin
        select_gain = prep_gain[15 * m +: 15];
        select_energy = prep_energy[18 * m +: 18];
      end
    end
  end

  logic [2:0]  operand_layer;
  logic [1:0]  operand_slot;
  logic [14:0] operand_gain;
  logic [17:0] operand_energy;    // magnitude, at most 2^17
  logic        operand_negative;
  logic [15:0] operand_scale;

  always_ff @(posedge clk) begin
    if (reset)
      operand_layer <= '0;
    else
      operand_layer <= prep_layer;
  end

  always_ff @(posedge clk) begin
    operand_slot <= prep_slot;
    operand_gain <= select_gain;
    operand_energy <= select_energy[17] ? 18'(-select_energy) : select_energy;
    operand_negative <= select_energy[17];
    operand_scale <= prep_scale;
  end

  logic [2:0]  partial_layer;
  logic [1:0]  partial_slot;
  logic [32:0] partial;
  logic        partial_negative;
  logic [15:0] partial_scale;

  always_ff @(posedge clk) begin
    if (reset)
      partial_layer <= '0;
    else
      partial_layer <= operand_layer;
  end

  always_ff @(posedge clk) begin
    partial_slot <= operand_slot;
    partial <= 33'(multiply({3'b000, operand_gain}, 34'(operand_energy), 8, 19));
    partial_negative <= operand_negative;
    partial_scale <= operand_scale;
  end

  logic [2:0]  joined_layer;
  logic [1:0]  joined_slot;
  logic [48:0] joined;
  logic        joined_negative;

  always_ff @(posedge clk) begin
    if (reset)
      joined_layer <= '0;
    else
      joined_layer <= partial_layer;
  end

  always_ff @(posedge clk) begin
    joined_slot <= partial_slot;
    joined <= 49'(multiply({2'b00, partial_scale}, 34'(partial), 9, 34));
    joined_negative <= partial_negative;
  end

  // Mantissa rnd(W, s) with s = max(0, length - 10), at most 2^10, and rounding shift
  // max(0, 38 - s); a shift of 35 or more rounds every product to 0, as the model's does.
  logic [5:0]  joined_length;
  logic [5:0]  joined_shift;
  logic [10:0] joined_top;
  logic [10:0] joined_mantissa;

  always_comb begin
    joined_length = '0;
    for (int i = 0; i < 49; i++) begin
      if (joined[i])
        joined_length = 6'(i + 1);
    end
    joined_shift = joined_length > 6'd10 ? joined_length - 6'd10 : '0;
    joined_top = 11'({joined, 1'b0} >> joined_shift);
    joined_mantissa = 11'((12'(joined_top) + 12'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (joined_layer[m]) begin
        queue_mantissa[joined_slot][m] <= joined_negative ? 12'(-joined_mantissa) : 12'(joined_mantissa);
        queue_shift[joined_slot][m] <= joined_shift > 6'd38 ? 6'd0 : 6'd38 - joined_shift;
      end
    end
  end

  // STAGE VALIDS
  // Local copies of the stage valids load the wide register groups.
  logic [6:1] stage_valid;
  logic       load_estimate;
  logic       load_operand;
  logic       shift_factor;
  logic       load_output;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      load_estimate <= 1'b0;
      load_operand <= 1'b0;
      shift_factor <= 1'b0;
      load_output <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], min_valid};
      load_estimate <= min_valid;
      load_operand <= min_valid;
      shift_factor <= stage_valid[1] || stage_valid[2] || stage_valid[3];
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

  // C1: ESTIMATES AND DIFFERENCES
  logic [95:0]       last_f;
  logic [95:0]       last_c;
  logic [44:0]       last_gain;
  logic [15:0]       last_scale;
  value_t            estimate [3][2];
  logic [11:0]       unit [3];
  logic [12:0]       threshold [3];
  logic [11:0]       mantissa [4];
  logic [5:0]        shift [4];
  logic [1:0]        enum_late;
  logic [META_W-1:0] meta_late;

  assign last_f = queue_f[last_pointer];
  assign last_c = queue_c[last_pointer];
  assign last_gain = queue_gain[last_pointer];
  assign last_scale = queue_scale[last_pointer];

  // est_re = f_re - c_re x_re + c_im x_im, est_im = f_im - c_re x_im - c_im x_re; a level of
  // -1 or -3 has sign bit 1 and 3 magnitude bit 1, bits 0 to 3 of the best index carry I sign,
  // Q sign, I magnitude and Q magnitude.
  function automatic row_t level_row(input logic [15:0] term, input logic negate, input logic twice);
    row_t base;
    base = twice ? row_t'(signed'({term, 1'b0})) : row_t'(signed'(term));
    return negate ? ~base : base;
  endfunction

  for (genvar m = 0; m < 3; m++) begin : g_estimate
    localparam int NEXT = m < 2 ? m + 1 : m;

    logic [15:0] f_re;
    logic [15:0] f_im;
    logic [15:0] c_re;
    logic [15:0] c_im;
    row_t        rows_re [12];
    row_t        rows_im [12];

    assign f_re = last_f[32 * m +: 16];
    assign f_im = last_f[32 * m + 16 +: 16];
    assign c_re = last_c[32 * m +: 16];
    assign c_im = last_c[32 * m + 16 +: 16];

    // Negated rows are inverted, and the ones that complete them sit in the constant row
    always_comb begin
      rows_re = '{default: '0};
      rows_re[0] = row_t'(signed'(f_re));
      rows_re[1] = level_row(c_re, !best_held[m][0], 1'b0);
      rows_re[2] = best_held[m][2] ? level_row(c_re, !best_held[m][0], 1'b1) : '0;
      rows_re[3] = level_row(c_im, best_held[m][1], 1'b0);
      rows_re[4] = best_held[m][3] ? level_row(c_im, best_held[m][1], 1'b1) : '0;
      rows_re[5] = row_t'(3'(!best_held[m][0]) + 3'(!best_held[m][0] && best_held[m][2])
                          + 3'(best_held[m][1]) + 3'(best_held[m][1] && best_held[m][3]));
      rows_im = '{default: '0};
      rows_im[0] = row_t'(signed'(f_im));
      rows_im[1] = level_row(c_re, !best_held[m][1], 1'b0);
      rows_im[2] = best_held[m][3] ? level_row(c_re, !best_held[m][1], 1'b1) : '0;
      rows_im[3] = level_row(c_im, !best_held[m][0], 1'b0);
      rows_im[4] = best_held[m][2] ? level_row(c_im, !best_held[m][0], 1'b1) : '0;
      rows_im[5] = row_t'(3'(!best_held[m][1]) + 3'(!best_held[m][1] && best_held[m][3])
                          + 3'(!best_held[m][0]) + 3'(!best_held[m][0] && best_held[m][2]));
    end

    logic [14:0] gain;

    assign gain = last_gain[15 * m +: 15];

    always_ff @(posedge clk) begin
      if (load_estimate) begin
        estimate[m][0] <= VALUE_W'(add_rows(rows_re, 6));
        estimate[m][1] <= VALUE_W'(add_rows(rows_im, 6));
        unit[m] <= 12'((16'(gain) + 16'd8) >> 4);
        threshold[m] <= 13'((16'(gain) + 16'd4) >> 3);
      end else begin
        estimate[m] <= estimate[NEXT];
        unit[m] <= unit[NEXT];
        threshold[m] <= threshold[NEXT];
      end
    end
  end

  // The enumerated layer's factor is LLR_SCALE to ten significant bits, ahead of the three
  // hard layers' factors in the factor shift register.
  logic [4:0]  scale_length;
  logic [2:0]  scale_shift;
  logic [10:0] scale_top;

  always_comb begin
    scale_length = '0;
    for (int i = 0; i < 16; i++) begin
      if (last_scale[i])
        scale_length = 5'(i + 1);
    end
    scale_shift = scale_length > 5'd10 ? 3'(scale_length - 5'd10) : '0;
    scale_top = 11'({last_scale, 1'b0} >> scale_shift);
  end

  always_ff @(posedge clk) begin
    if (load_estimate) begin
      mantissa[0] <= 12'((12'(scale_top) + 12'd1) >> 1);
      shift[0] <= 6'd16 - 6'(scale_shift);
      for (int m = 0; m < 3; m++) begin
        mantissa[m + 1] <= queue_mantissa[last_pointer][m];
        shift[m + 1] <= queue_shift[last_pointer][m];
      end
      enum_late <= queue_enum[last_pointer];
      meta_late <= queue_meta[last_pointer];
    end else if (shift_factor) begin
      for (int k = 0; k < 3; k++) begin
        mantissa[k] <= mantissa[k + 1];
        shift[k] <= shift[k + 1];
      end
    end
  end

  // C2 TO C4: AXIS DELTAS
  // Sign: 2 (u - v) above the threshold, -2 (v + u) below it, -v between. Magnitude: |v| - thr.
  operand_t delta [4];

  for (genvar axis = 0; axis < 2; axis++) begin : g_delta
    logic signed [20:0] value;
    logic signed [20:0] level;
    logic signed [20:0] excess;
    logic signed [20:0] toward;
    logic               negative;
    logic               outer;

    always_comb begin
      value = 21'(estimate[0][axis]);
      negative = value < 0;
      excess = (negative ? -value : value) - 21'(threshold[0]);
      outer = excess > 0;
      level = negative ? -21'(unit[0]) : 21'(unit[0]);
      toward = level - value;
      delta[axis] = outer ? OPERAND_W'(toward) <<< 1 : OPERAND_W'(-value);
      delta[axis + 2] = OPERAND_W'(excess);
    end
  end

  // PRODUCTS AND ROUNDING
  // Operand: the minima difference saturated to 22 bits in c1, which changes no LLR since any
  // nonzero scale then saturates it as well, and the hard-layer deltas in c2 to c4.
  operand_t operand [4];
  logic [5:0] rounded [4];
  logic [23:0] held [4];          // layer l at [6 l +: 6]

  for (genvar e = 0; e < 4; e++) begin : g_unit
    logic signed [28:0] difference;
    operand_t           limited;

    always_comb begin
      difference = 29'($signed(minima_held[56 * e +: 28])) - 29'($signed(minima_held[56 * e + 28 +: 28]));
      if (difference > 29'sd2097151)
        limited = 22'sd2097151;
      else if (difference < -29'sd2097152)
        limited = 22'h200000;
      else
        limited = OPERAND_W'(difference);
    end

    always_ff @(posedge clk)
      operand[e] <= load_operand ? limited : delta[e];

    logic signed [PRODUCT_W-1:0] product;
    logic [5:0]                  product_shift;

    always_ff @(posedge clk) begin
      product <= PRODUCT_W'(multiply(18'(signed'(mantissa[0])), 34'(operand[e]), 6, OPERAND_W));
      product_shift <= shift[0];
    end

    // rnd(p, t) = (floor(2p / 2^t) + 1) / 2, saturated to 6 bits
    logic signed [PRODUCT_W:0] halves;
    logic                      wide;
    logic signed [7:0]         narrow;

    always_comb begin
      halves = $signed({product, 1'b0}) >>> product_shift;
      wide = halves[PRODUCT_W:7] != {(PRODUCT_W - 6){halves[PRODUCT_W]}};
      narrow = halves[7:0];
      if (wide)
        rounded[e] = halves[PRODUCT_W] ? 6'h20 : 6'd31;
      else if (narrow > 8'sd62)
        rounded[e] = 6'd31;
      else if (narrow < -8'sd65)
        rounded[e] = 6'h20;
      else
        rounded[e] = 6'((9'(narrow) + 9'd1) >> 1);
    end

    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        if ((stage_valid[3] && enum_late == 2'(l))
            || (stage_valid[4] && hard_layer(0, enum_late) == 2'(l))
            || (stage_valid[5] && hard_layer(1, enum_late) == 2'(l)))
          held[e][6 * l +: 6] <= rounded[e];
      end
    end
  end

  // OUTPUT
  // The next RE reloads enum_late and meta_late in c5 at LANES 4, so the output keeps its own.
  logic [1:0]        enum_output;
  logic [META_W-1:0] meta_output;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      enum_output <= enum_late;
      meta_output <= meta_late;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      for (int l = 0; l < 4; l++) begin
        for (int e = 0; e < 4; e++) begin
          if (2'(l) == hard_layer(2, enum_output))
            llr[6 * (4 * l + e) +: 6] <= rounded[e];
          else
            llr[6 * (4 * l + e) +: 6] <= held[e][6 * l +: 6];
        end
      end
      out_meta <= meta_output;
    end
  end

endmodule
