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
  // term_valid, so min_valid must come at least six cycles after its own term_valid. A term
  // may arrive only while at most QUEUE_DEPTH - 1 terms wait for their minima.
  // Cycles from min_valid (c0):
  //   c0  best index registered, minima differences
  //   c1  estimates of the three hard layers
  //   c2  deltas of hard layer 0, operand of the enumerated layer
  //   c3  deltas of hard layer 1, operand of hard layer 0, partial products of the enumerated layer
  //   c4  deltas of hard layer 2, operand of hard layer 1, partial products of hard layer 0,
  //       LLRs of the enumerated layer
  //   c5  operand of hard layer 2, partial products of hard layer 1, LLRs of hard layer 0
  //   c6  partial products of hard layer 2, LLRs of hard layer 1
  //   c7  LLRs of hard layer 2 into the output register
  // Unit e serves LLR bit e of every layer.

  localparam int QUEUE_DEPTH = LANES >= 4 ? 3 : 2;
  localparam int ROW_W       = 26;
  localparam int VALUE_W     = 19;
  localparam int DELTA_W     = 22;

  typedef logic [ROW_W-1:0] row_t;
  typedef logic signed [VALUE_W-1:0] value_t;
  typedef logic signed [DELTA_W-1:0] delta_t;

  function automatic logic [1:0] hard_layer(input int m, input logic [1:0] enumerated);
    return 2'(m) + (2'(m) >= enumerated ? 2'd1 : 2'd0);
  endfunction

  // ARITHMETIC
  // Sums are written as carry-save levels and one final two-operand add, so the final add maps
  // to the fast carry network and no chain of full-adder rows forms.
  function automatic logic [2*ROW_W-1:0] compress_rows(input row_t rows [12], input int count);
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
    return {current[1], current[0]};
  endfunction

  // Radix-4 Booth digits of a signed x of 2 * digits bits: negate, once and twice per digit. A
  // carry in the place below x adds one, which rounds a mantissa taken from its top bits.
  function automatic logic [17:0] booth_code(input logic [11:0] x, input int digits, input logic carry);
    logic [12:0] extended;
    logic [2:0]  window;
    logic [17:0] code;
    code = '0;
    extended = {x, carry};
    for (int i = 0; i < digits; i++) begin
      window = extended[2 * i +: 3];
      code[3 * i] = window[2];
      code[3 * i + 1] = window[0] ^ window[1];
      code[3 * i + 2] = window == 3'b011 || window == 3'b100;
    end
    return code;
  endfunction

  // x * y + constant + addend in two rows, from the six Booth digits of x and a signed 12-bit y.
  // Each row keeps its inverted sign bit in place of the sign extension. The constant that
  // restores them is merged into the free top of row 0, and the one that completes a negated
  // row sits in the free bits below the next row, so only a top digit that can be negative
  // needs a row of its own.
  function automatic logic [2*ROW_W-1:0] multiply_rows(input logic [17:0] code, input logic [11:0] y,
                                                       input bit top_negative, input row_t constant,
                                                       input bit has_addend, input row_t addend);
    row_t        rows [12];
    row_t        correction;
    logic [12:0] magnitude;
    logic [12:0] row;
    int          count;
    logic        sign_kept;
    row_t        raised;
    rows = '{default: '0};
    correction = constant;
    for (int i = 0; i < 6; i++) begin
      if (code[3 * i + 1])
        magnitude = {y[11], y};
      else if (code[3 * i + 2])
        magnitude = {y, 1'b0};
      else
        magnitude = '0;
      row = magnitude ^ {13{code[3 * i]}};
      rows[i] = row_t'({!row[12], row[11:0]}) << (2 * i);
      if (i > 0)
        rows[i][2 * i - 2] = code[3 * i - 3];
      correction = correction - (row_t'(1) << (12 + 2 * i));
    end
    sign_kept = rows[0][12];
    raised = correction + (row_t'(1) << 12);
    for (int j = 12; j < ROW_W; j++)
      rows[0][j] = sign_kept ? raised[j] : correction[j];
    count = 6;
    if (top_negative) begin
      rows[count] = row_t'(code[15]) << 10;
      count++;
    end
    if (has_addend) begin
      rows[count] = addend;
      count++;
    end
    return compress_rows(rows, count);
  endfunction

  function automatic row_t multiply_code(input logic [17:0] code, input logic [11:0] y, input bit top_negative,
                                         input bit has_addend, input row_t addend);
    logic [2*ROW_W-1:0] pair;
    pair = multiply_rows(code, y, top_negative, '0, has_addend, addend);
    return pair[ROW_W +: ROW_W] + pair[0 +: ROW_W];
  endfunction

  // Bit length of x, as the leading one of {x, 1} found by a tree of pairs
  function automatic logic [4:0] bit_length(input logic [17:0] x);
    logic [31:0] found;
    logic [4:0]  index [32];
    found = 32'({x, 1'b1});
    index = '{default: '0};
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32 >> (level + 1); i++) begin
        index[i] = found[2 * i + 1] ? index[2 * i + 1] | 5'(1 << level) : index[2 * i];
        found[i] = found[2 * i + 1] | found[2 * i];
      end
    end
    return index[0];
  endfunction

  // Ten significant bits: exponent n - 10 and the top eleven bits x >> (n - 11), for n the bit
  // length of x. The mantissa rnd(top, 1) is at most 2^10.
  function automatic logic [16:0] normalize(input logic [17:0] x, input logic [4:0] length);
    return {6'(length) - 6'd10, 11'({x, 11'b0} >> length)};
  endfunction

  // The same for a product of two mantissas, which is 0 or at least 2^18
  function automatic logic [12:0] renormalize(input logic [20:0] x);
    logic [1:0] length;
    length = x[20] ? 2'd2 : (x[19] ? 2'd1 : 2'd0);
    return {length, 11'(x >> (5'd8 + 5'(length)))};
  endfunction

  function automatic logic [10:0] round_top(input logic [10:0] top);
    return 11'((12'(top) + 12'd1) >> 1);
  endfunction

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // TERM QUEUE
  logic [QUEUE_DEPTH-1:0][95:0]       queue_f;
  logic [QUEUE_DEPTH-1:0][95:0]       queue_c;
  logic [QUEUE_DEPTH-1:0][44:0]       queue_gain;
  logic [QUEUE_DEPTH-1:0][10:0]       queue_scale;
  logic [QUEUE_DEPTH-1:0][4:0]        queue_scale_shift;
  logic [QUEUE_DEPTH-1:0][1:0]        queue_enum;
  logic [QUEUE_DEPTH-1:0][META_W-1:0] queue_meta;
  logic [QUEUE_DEPTH-1:0][2:0][11:0]  queue_mantissa;
  logic [QUEUE_DEPTH-1:0][2:0][5:0]   queue_shift;   // operand rounding shift + 11
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [QUEUE_DEPTH-1:0] last_select;   // one-hot, slot of the term in the LLR stages
  logic       queue_pop;                  // c1, the oldest term leaves
  logic [1:0] queue_count;
  logic [1:0] queue_tail;                 // entry of an arriving term

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (term_valid)
        write_pointer <= write_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      if (min_valid)
        read_pointer <= read_pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (min_valid)
      last_select <= QUEUE_DEPTH'(1) << read_pointer;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      queue_enum[write_pointer] <= enum_layer;
      queue_meta[write_pointer] <= term_meta;
    end
  end

  // The filter terms and gains stay in arrival order with the oldest term in entry 0, so the
  // estimates take them without a select.
  assign queue_tail = queue_count - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_pop <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_pop <= min_valid;
      queue_count <= queue_tail + 2'(term_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (term_valid && queue_tail == 2'(k)) begin
        queue_f[k] <= filter_f;
        queue_c[k] <= filter_c;
        queue_gain[k] <= gains;
      end else if (queue_pop && k + 1 < QUEUE_DEPTH) begin
        queue_f[k] <= queue_f[k + 1];
        queue_c[k] <= queue_c[k + 1];
        queue_gain[k] <= queue_gain[k + 1];
      end
    end
  end

  // LAYER FACTORS
  // gain * |G_kk| * LLR_SCALE from normalized factors, one hard layer per cycle: gain and energy
  // normalized, their product, normalized and times the scale, normalized again.
  logic [2:0][14:0] prep_gain;        // hard layer of the factor stage first
  logic [2:0][4:0]  prep_gain_length;
  logic [2:0][17:0] prep_energy;      // magnitude
  logic [2:0][4:0]  prep_energy_length;
  logic [2:0]       prep_negative;
  logic [15:0] prep_scale;
  logic [4:0]  prep_scale_length;
  logic [1:0]  prep_slot;
  logic [2:0]  prep_layer;             // one-hot, hard layer in the first cycle

  always_ff @(posedge clk) begin
    if (reset_q)
      prep_layer <= '0;
    else
      prep_layer <= {prep_layer[1:0], term_valid};
  end

  // Magnitudes and bit lengths are taken as the terms arrive, and the layers then shift
  // towards the factor stage, so the factor stage neither selects nor searches.
  logic [17:0] diagonal_magnitude [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      diagonal_magnitude[k] = (gram_diag[18 * k +: 18] ^ {18{gram_diag[18 * k + 17]}})
                              + 18'(gram_diag[18 * k + 17]);
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      for (int m = 0; m < 3; m++) begin
        prep_gain[m] <= gains[15 * m +: 15];
        prep_gain_length[m] <= bit_length(18'(gains[15 * m +: 15]));
        prep_energy[m] <= diagonal_magnitude[hard_layer(m, enum_layer)];
        prep_energy_length[m] <= bit_length(diagonal_magnitude[hard_layer(m, enum_layer)]);
        prep_negative[m] <= gram_diag[18 * hard_layer(m, enum_layer) + 17];
      end
      prep_scale <= llr_scale;
      prep_scale_length <= bit_length(18'(llr_scale));
      prep_slot <= write_pointer;
    end else begin
      for (int m = 0; m < 2; m++) begin
        prep_gain[m] <= prep_gain[m + 1];
        prep_gain_length[m] <= prep_gain_length[m + 1];
        prep_energy[m] <= prep_energy[m + 1];
        prep_energy_length[m] <= prep_energy_length[m + 1];
        prep_negative[m] <= prep_negative[m + 1];
      end
    end
  end

  logic [16:0] gain_normal;
  logic [16:0] energy_normal;
  logic [16:0] scale_normal;

  assign gain_normal = normalize(18'(prep_gain[0]), prep_gain_length[0]);
  assign energy_normal = normalize(prep_energy[0], prep_energy_length[0]);
  assign scale_normal = normalize(18'(prep_scale), prep_scale_length);

  // The scale mantissa stays until the next term's first cycle, after this term's last product.
  // The enumerated layer's operand shift is 16 - e - 14 + 11.
  logic [10:0] scale_mantissa;
  logic [10:0] term_scale;
  logic [17:0] term_scale_code;

  assign scale_mantissa = round_top(scale_normal[10:0]);

  always_ff @(posedge clk) begin
    if (prep_layer[0]) begin
      term_scale <= scale_mantissa;
      term_scale_code <= booth_code(12'(scale_mantissa), 6, 1'b0);
      queue_scale[prep_slot] <= scale_mantissa;
      queue_scale_shift[prep_slot] <= 5'(6'd13 - scale_normal[16:11]);
    end
  end

  logic [2:0]        factor_layer [1:3];
  logic [1:0]        factor_slot [1:3];
  logic              factor_negative [1:3];
  logic [3:1][7:0]   factor_exponent;
  logic [10:0]       gain_mantissa;
  logic [17:0]       energy_code;
  logic [20:0]       pair;
  logic [12:0]       pair_normal;
  logic [20:0]       joined_sum;       // carry-save, added in the next cycle
  logic [20:0]       joined_carry;
  logic [20:0]       joined;
  logic [12:0]       joined_normal;
  logic signed [7:0] exponent;
  logic signed [7:0] operand_shift;
  logic [2*ROW_W-1:0] joined_rows;

  always_ff @(posedge clk) begin
    if (reset_q)
      factor_layer <= '{default: '0};
    else
      factor_layer <= '{prep_layer, factor_layer[1], factor_layer[2]};
  end

  // The energy mantissa is rounded by the carry of its Booth digits, the pair mantissa by one
  // more row of the scale, and the final one by the carry-in of its negation: rnd(top, 1) is
  // top / 2 + top[0], and its negation ~(top / 2) + !top[0].
  assign joined_rows = multiply_rows(term_scale_code, 12'(pair_normal[10:1]), 1'b0, '0, 1'b1,
                                     pair_normal[0] ? row_t'(term_scale) : '0);

  always_ff @(posedge clk) begin
    factor_slot <= '{prep_slot, factor_slot[1], factor_slot[2]};
    factor_negative <= '{prep_negative[0], factor_negative[1], factor_negative[2]};
    factor_exponent[1] <= 8'(signed'(gain_normal[16:11])) + 8'(signed'(energy_normal[16:11]))
                          + 8'(signed'(scale_normal[16:11]));
    factor_exponent[2] <= factor_exponent[1];
    factor_exponent[3] <= factor_exponent[2] + 8'sd9 + 8'(pair_normal[12:11]);
    gain_mantissa <= round_top(gain_normal[10:0]);
    energy_code <= booth_code(12'(energy_normal[10:1]), 6, energy_normal[0]);
    pair <= 21'(multiply_code(energy_code, 12'(gain_mantissa), 1'b0, 1'b0, '0));
    joined_sum <= joined_rows[0 +: 21];
    joined_carry <= joined_rows[ROW_W +: 21];
  end

  // The operand shift s = 38 - e - 14 is kept at -11 to 22, plus 11: from 22 on every 22-bit
  // delta rounds to 0, and from -11 down every nonzero one saturates the operand.
  assign pair_normal = renormalize(pair);
  assign joined = joined_sum + joined_carry;
  assign joined_normal = renormalize(joined);
  assign exponent = factor_exponent[3] + 8'sd9 + 8'(joined_normal[12:11]);
  assign operand_shift = 8'sd35 - exponent;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (factor_layer[3][m]) begin
        queue_mantissa[factor_slot[3]][m] <= (12'(joined_normal[10:1]) ^ {12{factor_negative[3]}})
                                             + 12'(joined_normal[0] ^ factor_negative[3]);
        if (operand_shift < 0)
          queue_shift[factor_slot[3]][m] <= '0;
        else if (operand_shift > 8'sd33)
          queue_shift[factor_slot[3]][m] <= 6'd33;
        else
          queue_shift[factor_slot[3]][m] <= 6'(operand_shift);
      end
    end
  end

  // STAGE VALIDS
  // Local copies of the stage valids load the wide register groups.
  logic [7:1] stage_valid;
  logic       load_estimate;
  logic       load_operand;
  logic       shift_factor;
  logic [3:0] store_layer;        // layer in the product stage, enumerated first

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= '0;
      load_estimate <= 1'b0;
      load_operand <= 1'b0;
      shift_factor <= 1'b0;
      store_layer <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], min_valid};
      load_estimate <= min_valid;
      load_operand <= min_valid;
      shift_factor <= stage_valid[1] || stage_valid[2] || stage_valid[3];
      store_layer <= stage_valid[6:3];
      out_valid <= stage_valid[7];
    end
  end

  // C0: MINIMA DIFFERENCES
  // A minima difference is saturated to 22 bits, which changes no LLR since any nonzero scale
  // then saturates its operand too.
  delta_t [3:0] difference;

  for (genvar e = 0; e < 4; e++) begin : g_difference
    logic signed [28:0] full;

    assign full = 29'($signed(minima[56 * e +: 28])) - 29'($signed(minima[56 * e + 28 +: 28]));

    always_ff @(posedge clk) begin
      if (full > 29'sd2097151)
        difference[e] <= 22'sd2097151;
      else if (full < -29'sd2097152)
        difference[e] <= 22'h200000;
      else
        difference[e] <= DELTA_W'(full);
    end
  end

  // C1 TO C3: ESTIMATES
  // The oldest term in the queue is the one of the minima, and it stays in entry 0 through c1.
  // All three estimates are formed in c1 from a registered copy of the best index per hard
  // layer, since the port would fan out to every row bit in the cycle of the minima. The
  // layers then go to the delta stage one per cycle.
  logic [95:0]       last_f;
  logic [95:0]       last_c;
  logic [44:0]       last_gain;
  logic [11:0]       last_scale;
  logic [5:0]        last_scale_shift;
  logic [2:0][11:0]  last_mantissa;
  logic [2:0][5:0]   last_shift;
  logic [1:0]        last_enum;
  logic [META_W-1:0] last_meta;
  logic [2:0][3:0]   best_copy;        // per hard layer
  value_t [2:0][1:0] estimate_full;
  value_t [1:0][1:0] estimate_wait;    // hard layers 1 and 2 until the delta stage
  value_t [1:0]      estimate;         // hard layer of the delta stage
  logic [2:0][11:0]  unit;
  logic [2:0][12:0]  threshold;
  logic [3:0][11:0]  mantissa;
  logic [3:1][5:0]   shift;         // hard layers, the first of them in unit_shift
  logic [1:0]        enum_late;
  logic [META_W-1:0] meta_late;

  assign last_f = queue_f[0];
  assign last_c = queue_c[0];
  assign last_gain = queue_gain[0];

  always_comb begin
    last_scale = '0;
    last_scale_shift = '0;
    last_mantissa = '0;
    last_shift = '0;
    last_enum = '0;
    last_meta = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      for (int m = 0; m < 3; m++) begin
        last_mantissa[m] |= queue_mantissa[k][m] & {12{last_select[k]}};
        last_shift[m] |= queue_shift[k][m] & {6{last_select[k]}};
      end
      last_scale |= 12'(queue_scale[k]) & {12{last_select[k]}};
      last_scale_shift |= 6'(queue_scale_shift[k]) & {6{last_select[k]}};
      last_enum |= queue_enum[k] & {2{last_select[k]}};
      last_meta |= queue_meta[k] & {META_W{last_select[k]}};
    end
  end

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
    logic [1:0][3:0] row_select;   // per axis: c_re negated, c_re twice, c_im negated, c_im twice
    row_t        rows [2][12];

    mdet_valid_copy #(.WIDTH(4)) u_best_copy (
      .clk, .reset, .d(best), .q(best_copy[m])
    );

    assign row_select[0] = {best_copy[m][3], best_copy[m][1], best_copy[m][2], !best_copy[m][0]};
    assign row_select[1] = {best_copy[m][2], !best_copy[m][0], best_copy[m][3], !best_copy[m][1]};

    assign f_re = last_f[32 * m +: 16];
    assign f_im = last_f[32 * m + 16 +: 16];
    assign c_re = last_c[32 * m +: 16];
    assign c_im = last_c[32 * m + 16 +: 16];

    // Negated rows are inverted, and the ones that complete them sit in the constant row
    always_comb begin
      for (int axis = 0; axis < 2; axis++) begin
        rows[axis] = '{default: '0};
        rows[axis][0] = row_t'(signed'(axis == 0 ? f_re : f_im));
        rows[axis][1] = level_row(c_re, row_select[axis][0], 1'b0);
        rows[axis][2] = row_select[axis][1] ? level_row(c_re, row_select[axis][0], 1'b1) : '0;
        rows[axis][3] = level_row(c_im, row_select[axis][2], 1'b0);
        rows[axis][4] = row_select[axis][3] ? level_row(c_im, row_select[axis][2], 1'b1) : '0;
        rows[axis][5] = row_t'(3'(row_select[axis][0]) + 3'(row_select[axis][0] && row_select[axis][1])
                               + 3'(row_select[axis][2]) + 3'(row_select[axis][2] && row_select[axis][3]));
      end
    end

    logic [14:0] gain;

    assign gain = last_gain[15 * m +: 15];

    logic [2*ROW_W-1:0] pair_re;
    logic [2*ROW_W-1:0] pair_im;

    assign pair_re = compress_rows(rows[0], 6);
    assign pair_im = compress_rows(rows[1], 6);

    assign estimate_full[m][0] = VALUE_W'(pair_re[0 +: ROW_W] + pair_re[ROW_W +: ROW_W]);
    assign estimate_full[m][1] = VALUE_W'(pair_im[0 +: ROW_W] + pair_im[ROW_W +: ROW_W]);

    always_ff @(posedge clk) begin
      if (load_estimate) begin
        unit[m] <= 12'((16'(gain) + 16'd8) >> 4);
        threshold[m] <= 13'((16'(gain) + 16'd4) >> 3);
      end else begin
        unit[m] <= unit[NEXT];
        threshold[m] <= threshold[NEXT];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_estimate) begin
      estimate <= estimate_full[0];
      estimate_wait <= {estimate_full[2], estimate_full[1]};
    end else begin
      estimate <= estimate_wait[0];
      estimate_wait[0] <= estimate_wait[1];
    end
  end

  // Factors in order of use: the enumerated layer's scale, then hard layers 0 to 2
  logic [3:0][5:0]   unit_shift;    // shift of the operand stage, a copy per unit

  always_ff @(posedge clk) begin
    if (load_estimate) begin
      mantissa[0] <= last_scale;
      unit_shift <= {4{last_scale_shift}};
      for (int m = 0; m < 3; m++) begin
        mantissa[m + 1] <= last_mantissa[m];
        shift[m + 1] <= last_shift[m];
      end
      enum_late <= last_enum;
      meta_late <= last_meta;
    end else if (shift_factor) begin
      for (int k = 0; k < 3; k++)
        mantissa[k] <= mantissa[k + 1];
      for (int k = 1; k < 3; k++)
        shift[k] <= shift[k + 1];
      unit_shift <= {4{shift[1]}};
    end
  end

  // C2 TO C4: AXIS DELTAS
  // Sign: 2 (u - v) above the threshold, -2 (v + u) below it, -v between. Magnitude: |v| - thr.
  // Every sum is taken from the registered estimate and its sign in parallel, and the
  // comparison with the threshold only selects.
  delta_t delta [4];

  function automatic logic [20:0] add_three(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
  endfunction

  for (genvar axis = 0; axis < 2; axis++) begin : g_delta
    logic [20:0] value;
    logic        negative;
    logic [20:0] folded;        // |v| - negative
    logic [20:0] below;         // |v| - thr - 1
    logic [20:0] excess;
    logic [20:0] toward;
    logic [20:0] negated;

    always_comb begin
      value = 21'(estimate[axis]);
      negative = value[20];
      folded = value ^ {21{negative}};
      below = add_three(folded, ~21'(threshold[0]), 21'(negative));
      excess = add_three(folded, ~21'(threshold[0]), {19'd0, negative, !negative});
      toward = add_three(21'(unit[0]) ^ {21{negative}}, ~value, {19'd0, negative, !negative});
      negated = -value;
      delta[axis] = below[20] ? DELTA_W'(signed'(negated)) : {toward, 1'b0};
      delta[axis + 2] = DELTA_W'(signed'(excess));
    end
  end

  // C2 TO C7: OPERANDS AND PRODUCTS
  // A delta is the minima difference in c1 or a hard-layer delta in c2 to c4. Its operand is
  // rnd(delta, s) saturated to 12 bits, and the LLR rnd(operand * mantissa, 14) saturated.
  delta_t [3:0]      operand;
  logic [3:0][11:0]  scaled;
  logic [3:0][17:0]  mantissa_code;   // Booth digits of the mantissa, one copy per unit
  logic [5:0]        rounded [4];

  always_ff @(posedge clk)
    mantissa_code <= {4{booth_code(mantissa[0], 6, 1'b0)}};

  for (genvar e = 0; e < 4; e++) begin : g_unit
    always_ff @(posedge clk)
      operand[e] <= load_operand ? difference[e] : delta[e];

    // halves = floor(delta / 2^(s - 1)), operand = (halves + 1) / 2
    logic signed [33:0] halves;
    logic               wide;
    logic signed [13:0] narrow;

    always_comb begin
      halves = $signed({operand[e], 12'b0}) >>> unit_shift[e];
      wide = halves[33:13] != {21{halves[33]}};
      narrow = halves[13:0];
    end

    always_ff @(posedge clk) begin
      if (wide)
        scaled[e] <= halves[33] ? 12'h800 : 12'h7FF;
      else if (narrow > 14'sd4094)
        scaled[e] <= 12'h7FF;
      else if (narrow < -14'sd4097)
        scaled[e] <= 12'h800;
      else
        scaled[e] <= 12'((15'(narrow) + 15'd1) >> 1);
    end

    // The product is kept in carry-save form above bit 14, with the carry of the low bits
    logic [2*ROW_W-1:0] rows;
    logic [14:0]        low;
    logic [8:0]         high_sum;
    logic [8:0]         high_carry;
    logic               low_carry;

    assign rows = multiply_rows(mantissa_code[e], scaled[e], 1'b1, row_t'(8192), 1'b0, '0);
    assign low = 15'(rows[0 +: 14]) + 15'(rows[ROW_W +: 14]);

    always_ff @(posedge clk) begin
      high_sum <= rows[14 +: 9];
      high_carry <= rows[ROW_W + 14 +: 9];
      low_carry <= low[14];
    end

    logic signed [8:0] product;

    always_comb begin
      product = high_sum + high_carry + 9'(low_carry);
      if (product > 9'sd31)
        rounded[e] = 6'd31;
      else if (product < -9'sd32)
        rounded[e] = 6'h20;
      else
        rounded[e] = product[5:0];
    end

    // The FIFO takes the word at out_valid only, so each layer lands in the output as it is rounded
    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        if ((store_layer[0] && enum_late == 2'(l))
            || (store_layer[1] && hard_layer(0, enum_late) == 2'(l))
            || (store_layer[2] && hard_layer(1, enum_output) == 2'(l))
            || (store_layer[3] && hard_layer(2, enum_output) == 2'(l)))
          llr[6 * (4 * l + e) +: 6] <= rounded[e];
      end
    end
  end

  // OUTPUT
  // The next RE reloads enum_late and meta_late in c5 at LANES 4, so the output keeps its own.
  logic [1:0] enum_output;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      enum_output <= enum_late;
      out_meta <= meta_late;
    end
  end

endmodule
