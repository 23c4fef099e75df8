// Matched filter z = H^H y on every RE and Gram matrix G = H^H H on compute REs.
module mdet_gram_mf #(
  parameter int LANES  = 2,
  parameter int META_W = 17
) (
  input  logic              clk,
  input  logic              core_clk,         // ungated, for the Gram gate
  input  logic              datapath_enable,  // enable of the gate that makes clk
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
  // The in_valid cycle captures the ports and forms the pre-sums of row 0. Steps 1 to SLOT
  // each work on one antenna row, r = (step - 1) % 4, for group g = (step - 1) / 4, so
  // every group sees its four antennas back to back. A group closes in the cycle after its
  // fourth antenna: its sums are rounded and saturated into a holding register, and the
  // last group's close loads every output at once, one cycle before out_valid.
  //
  //   LANES  SLOT  groups  MF units  Gram units  norm units  products  square pairs
  //     1     16     4         1          2           1           9          1
  //     2      8     2         2          3           2          15          2
  //     4      4     1         4          6           4          30          4
  //
  // Every unit forms conj(a) b with three products, k1 = b_re (a_re - a_im),
  // k2 = a_im (b_re + b_im) and k3 = a_re (b_re - b_im), so that the real part is k1 + k2
  // and the imaginary part k1 - k3. MF unit u takes a = H[r][l], b = y[r] for the layer l
  // of mf_layer. Gram unit u takes a = H[r][row], b = H[r][col] for the pair of the table
  // in gram_pair. Norm unit u forms H[r][l]_re^2 and H[r][l]_im^2 for the same layers as
  // MF unit u.
  //
  // With two groups, a row is permuted by ROTATION as it wraps from the head to the tail,
  // so slot s holds layer s in group 0 and layer ROTATION[s] in group 1. The tables are
  // chosen so that every unit reads the same slots in both groups, and no operand is
  // selected by group. Each pair also keeps its order, which the three products need.

  localparam int SLOT       = 16 / LANES;
  localparam int GROUPS     = SLOT / 4;
  localparam int GROUP_W    = GROUPS > 1 ? $clog2(GROUPS) : 1;
  localparam int MF_UNITS   = LANES;
  localparam int NORM_UNITS = LANES;
  localparam int GRAM_UNITS = (6 + GROUPS - 1) / GROUPS;
  localparam int STEP_W     = $clog2(SLOT + 1);
  localparam int ACC_W      = 27;
  localparam int MAX_ROWS   = 16;
  localparam bit ROTATE     = GROUPS == 2;
  localparam int ROTATION [4] = '{1, 3, 0, 2};

  typedef logic [ACC_W-1:0] word_t;
  typedef word_t rows_t [MAX_ROWS];

  typedef struct packed {
    word_t sum;
    word_t carry;
  } carry_save_t;

  // ARITHMETIC
  // Rows reduced to two by column, in stages of full and half adders down to the heights
  // 13, 9, 6, 4, 3 and 2, each adder placed only where its column is over the stage
  // height. Only the bits set in present are taken, so the zeros around the partial
  // products take no half adders.
  localparam int STAGE_HEIGHT [6] = '{13, 9, 6, 4, 3, 2};

  function automatic carry_save_t compress(rows_t rows, rows_t present);
    logic [MAX_ROWS-1:0] bits [ACC_W];
    logic [MAX_ROWS-1:0] kept [ACC_W];
    logic [MAX_ROWS-1:0] carry [ACC_W];
    int                  height [ACC_W];
    int                  kept_count [ACC_W];
    int                  carry_count [ACC_W];
    carry_save_t         result;

    for (int c = 0; c < ACC_W; c++) begin
      bits[c] = '0;
      height[c] = 0;
      for (int r = 0; r < MAX_ROWS; r++) begin
        if (present[r][c]) begin
          bits[c][height[c]] = rows[r][c];
          height[c] += 1;
        end
      end
    end

    // Unused bits stay first in a column, then the sums, then the carries from below.
    for (int stage = 0; stage < 6; stage++) begin
      for (int c = 0; c < ACC_W; c++) begin
        kept[c] = '0;
        carry[c] = '0;
        kept_count[c] = 0;
        carry_count[c] = 0;
      end

      for (int c = 0; c < ACC_W; c++) begin
        int full;
        int half;
        full = 0;
        half = 0;
        while (height[c] - 2 * full + carry_count[c] > STAGE_HEIGHT[stage]
               && height[c] - 3 * full >= 3)
          full += 1;
        if (height[c] - 2 * full + carry_count[c] > STAGE_HEIGHT[stage]
            && height[c] - 3 * full >= 2)
          half = 1;

        for (int k = 3 * full + 2 * half; k < height[c]; k++) begin
          kept[c][kept_count[c]] = bits[c][k];
          kept_count[c] += 1;
        end
        for (int f = 0; f < full; f++) begin
          logic a;
          logic b;
          logic d;
          a = bits[c][3 * f];
          b = bits[c][3 * f + 1];
          d = bits[c][3 * f + 2];
          kept[c][kept_count[c]] = a ^ b ^ d;
          kept_count[c] += 1;
          if (c + 1 < ACC_W) begin
            carry[c + 1][carry_count[c + 1]] = (a & b) | (a & d) | (b & d);
            carry_count[c + 1] += 1;
          end
        end
        if (half == 1) begin
          kept[c][kept_count[c]] = bits[c][3 * full] ^ bits[c][3 * full + 1];
          kept_count[c] += 1;
          if (c + 1 < ACC_W) begin
            carry[c + 1][carry_count[c + 1]] = bits[c][3 * full] & bits[c][3 * full + 1];
            carry_count[c + 1] += 1;
          end
        end
      end

      for (int c = 0; c < ACC_W; c++) begin
        bits[c] = kept[c];
        for (int k = 0; k < carry_count[c]; k++)
          bits[c][kept_count[c] + k] = carry[c][k];
        height[c] = kept_count[c] + carry_count[c];
      end
    end

    for (int c = 0; c < ACC_W; c++) begin
      result.sum[c] = height[c] > 0 ? bits[c][0] : 1'b0;
      result.carry[c] = height[c] > 1 ? bits[c][1] : 1'b0;
    end
    return result;
  endfunction

  // Offsets of the rows of one product and of one square, which carry the signs as
  // inverted bits instead of extended rows. The product's is minus the sum of 2^(14 + 2k)
  // over its six Booth rows.
  localparam word_t PRODUCT_OFFSET = -(word_t'(1365) << 14);
  localparam word_t SQUARE_OFFSET  = word_t'((1 << 12) - (1 << 23));

  // A group adds eight products into each part and eight squares into a norm, so their
  // offsets start in the accumulators together with the rounding bias.
  localparam word_t START      = word_t'(8) * PRODUCT_OFFSET + word_t'(128);
  localparam word_t START_NORM = word_t'(8) * SQUARE_OFFSET + word_t'(128);

  // Bit weight of square term (i, j), i <= j, with cross terms folded onto one bit
  function automatic int square_weight(int i, int j);
    if (i == j)
      return i == 11 ? 22 : 2 * i;
    if (j == 11)
      return 12 + i;
    return i + j + 1;
  endfunction

  // Row of every square term, packed by column so that a square needs seven rows
  function automatic logic [143:0][2:0] square_rows();
    logic [143:0][2:0] slots;
    int height [ACC_W];
    for (int n = 0; n < ACC_W; n++)
      height[n] = 0;
    slots = '0;
    for (int i = 0; i < 12; i++) begin
      for (int j = i; j < 12; j++) begin
        slots[12 * i + j] = 3'(height[square_weight(i, j)]);
        height[square_weight(i, j)] += 1;
      end
    end
    return slots;
  endfunction

  localparam logic [143:0][2:0] SQUARE_ROW = square_rows();

  // re + im or re - im of one complex entry
  function automatic logic [12:0] pre_sum(logic signed [11:0] re, logic signed [11:0] im,
                                          logic subtract);
    return subtract ? 13'(re) - 13'(im) : 13'(re) + 13'(im);
  endfunction

  // Bits that multiply_add and square_add can set
  function automatic rows_t product_present();
    rows_t present;
    for (int n = 0; n < MAX_ROWS; n++)
      present[n] = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 6; k++) begin
        present[6 * p + k] = word_t'(15'h7fff) << (2 * k);
        if (k > 0)
          present[6 * p + k] |= word_t'(1) << (2 * k - 2);
      end
    end
    present[12] = word_t'(3) << 10;
    present[13] = '1;
    present[14] = '1;
    return present;
  endfunction

  function automatic rows_t square_present();
    rows_t present;
    for (int n = 0; n < MAX_ROWS; n++)
      present[n] = '0;
    for (int i = 0; i < 12; i++) begin
      for (int j = i; j < 12; j++) begin
        present[SQUARE_ROW[12 * i + j]] |= word_t'(1) << square_weight(i, j);
        present[7 + SQUARE_ROW[12 * i + j]] |= word_t'(1) << square_weight(i, j);
      end
    end
    present[14] = '1;
    present[15] = '1;
    return present;
  endfunction

  localparam rows_t PRODUCT_PRESENT = product_present();
  localparam rows_t SQUARE_PRESENT  = square_present();

  // Products x_a y_a and x_b y_b of 12-bit and 13-bit operands added to an accumulator in
  // carry-save form, which restarts from start. The second product is subtracted when
  // minus is set. x is recoded in radix-4 Booth digits, so the twelve rows of y multiples
  // come first from the registers. The sign bit of row k sits in the free bit 2k of row
  // k + 1, and those of the two top rows share a row of their own.
  function automatic carry_save_t multiply_add(carry_save_t acc, logic restart, word_t start,
                                               logic [11:0] x_a, logic [12:0] y_a,
                                               logic [11:0] x_b, logic [12:0] y_b,
                                               logic minus);
    rows_t      rows;
    logic [1:0] top;

    for (int n = 0; n < MAX_ROWS; n++)
      rows[n] = '0;

    for (int p = 0; p < 2; p++) begin
      logic [11:0] x;
      logic [14:0] extended;
      logic        negative;

      x = p == 0 ? x_a : x_b;
      extended = p == 0 ? {{2{y_a[12]}}, y_a} : {{2{y_b[12]}}, y_b};
      negative = 1'b0;

      for (int k = 0; k < 6; k++) begin
        logic high;
        logic middle;
        logic low;
        logic one;
        logic two;
        logic [14:0] selected;

        high = x[2 * k + 1];
        middle = x[2 * k];
        low = k == 0 ? 1'b0 : x[2 * k - 1];
        one = middle ^ low;
        two = (high & !middle & !low) | (!high & middle & low);
        selected = ({15{one}} & extended) | ({15{two}} & {extended[13:0], 1'b0});
        selected = selected ^ {15{high ^ (p == 1 && minus)}};
        rows[6 * p + k] = word_t'({!selected[14], selected[13:0]}) << (2 * k);
        if (k > 0)
          rows[6 * p + k][2 * k - 2] = negative;
        negative = high ^ (p == 1 && minus);
      end
      top[p] = negative;
    end

    rows[12] = word_t'({top[0] & top[1], top[0] ^ top[1]}) << 10;
    rows[13] = restart ? start : acc.sum;
    rows[14] = restart ? '0 : acc.carry;
    return compress(rows, PRODUCT_PRESENT);
  endfunction

  // Sum of the squares of re and im added to an accumulator. The two folded squares
  // together hold fewer partial products than one 12 x 13 product.
  function automatic carry_save_t square_add(carry_save_t acc, logic restart,
                                             logic [11:0] re, logic [11:0] im);
    rows_t rows;

    for (int n = 0; n < MAX_ROWS; n++)
      rows[n] = '0;
    for (int i = 0; i < 12; i++) begin
      for (int j = i; j < 12; j++) begin
        logic part_re;
        logic part_im;
        if (i == j) begin
          part_re = re[i];
          part_im = im[i];
        end else if (j == 11) begin
          part_re = !(re[i] & re[11]);
          part_im = !(im[i] & im[11]);
        end else begin
          part_re = re[i] & re[j];
          part_im = im[i] & im[j];
        end
        rows[SQUARE_ROW[12 * i + j]][square_weight(i, j)] = part_re;
        rows[7 + SQUARE_ROW[12 * i + j]][square_weight(i, j)] = part_im;
      end
    end

    rows[14] = restart ? START_NORM : acc.sum;
    rows[15] = restart ? '0 : acc.carry;
    return compress(rows, SQUARE_PRESENT);
  endfunction

  // Sum of two words through a Brent-Kung carry tree. The flow maps + to a Kogge-Stone
  // tree, which is larger and faster than the rounding needs.
  function automatic word_t add(word_t a, word_t b);
    word_t carry_generate;
    word_t carry_propagate;

    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int d = 1; d < ACC_W; d *= 2) begin
      for (int i = 2 * d - 1; i < ACC_W; i += 2 * d) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - d]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - d];
      end
    end
    for (int d = 2 ** ($clog2(ACC_W) - 2); d >= 1; d /= 2) begin
      for (int i = 3 * d - 1; i < ACC_W; i += 2 * d) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - d]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - d];
      end
    end
    return a ^ b ^ {carry_generate[ACC_W-2:0], 1'b0};
  endfunction

  // Accumulator added, rounded by 2^8 (the bias sits in it) and saturated. The overflow
  // test reads the top two bits rather than comparing the shifted sum, which Yosys builds
  // as a second carry chain behind the adder.
  function automatic logic [17:0] finish(carry_save_t value);
    word_t total;

    total = add(value.sum, value.carry);
    if (total[ACC_W-1] != total[ACC_W-2])
      return {total[ACC_W-1], {17{!total[ACC_W-1]}}};
    return total[ACC_W-2:8];
  endfunction

  // Gram pair of a unit and group, 6 for an idle slot
  function automatic int gram_pair(int unit, int group);
    if (GROUPS == 1)
      return unit;
    if (GROUPS == 2) begin
      case (unit)
        0:       return group == 0 ? 0 : 4;
        1:       return group == 0 ? 2 : 3;
        default: return group == 0 ? 5 : 1;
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

  // Layer of an MF or norm unit and group
  function automatic int mf_layer(int unit, int group);
    if (ROTATE)
      return unit == 0 ? (group == 0 ? 0 : 1) : (group == 0 ? 3 : 2);
    return unit + LANES * group;
  endfunction

  function automatic int layer_unit(int layer);
    for (int u = 0; u < LANES; u++)
      for (int g = 0; g < GROUPS; g++)
        if (mf_layer(u, g) == layer)
          return u;
    return 0;
  endfunction

  function automatic int layer_group(int layer);
    for (int u = 0; u < LANES; u++)
      for (int g = 0; g < GROUPS; g++)
        if (mf_layer(u, g) == layer)
          return g;
    return 0;
  endfunction

  // Slot that holds a layer in a group
  function automatic int layer_slot(int layer, int group);
    if (ROTATE && group == 1)
      for (int s = 0; s < 4; s++)
        if (ROTATION[s] == layer)
          return s;
    return layer;
  endfunction

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // CONTROL
  logic [STEP_W-1:0]  step;         // 0 idle, then 1 .. SLOT after in_valid
  logic               restart_next;
  logic [GROUP_W-1:0] group_next;
  logic [GROUP_W-1:0] group;
  logic               close_next;
  logic               last_step;
  logic               compute_held;
  logic               compute_late;
  logic [META_W-1:0]  meta_in;
  logic [META_W-1:0]  meta_held;
  logic               gram_enable;
  logic               gram_clk;

  always_ff @(posedge clk) begin
    if (reset_q)
      step <= '0;
    else if (in_valid)
      step <= STEP_W'(1);
    else if (last_step)
      step <= '0;
    else if (step != '0)
      step <= step + STEP_W'(1);
  end

  assign last_step = step == STEP_W'(SLOT);
  assign close_next = step != '0 && step[1:0] == 2'd0;
  assign restart_next = in_valid || (close_next && !last_step);

  always_comb begin
    group_next = group;
    if (in_valid || GROUPS == 1)
      group_next = '0;
    else if (close_next)
      group_next = group + GROUP_W'(1);
  end

  always_ff @(posedge clk)
    group <= group_next;

  // The next RE arrives before the last close, so the meta is taken on every cycle and
  // kept from the cycle after in_valid, and the compute flag gets a late copy.
  always_ff @(posedge clk) begin
    meta_in <= in_meta;
    if (step == STEP_W'(1))
      meta_held <= meta_in;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      compute_held <= gram_compute;
    if (last_step)
      compute_late <= compute_held;
  end

  assign gram_enable = reset_q || (in_valid && gram_compute) || (step != '0 && compute_held);

  // The gate takes core_clk with the datapath enable folded in rather than clk, which gives
  // the same edges. A gate behind another gate is clocked early by the balanced tree, and its
  // enable misses timing.
  mdet_clock_gate gram_gate (
    .clk        (core_clk),
    .enable     (datapath_enable && gram_enable),
    .test_enable(scan_en),
    .gated_clk  (gram_clk)
  );

  // CLOSE CONTROL
  // One copy for the matched filter and the outputs, one for the Gram holding registers.
  logic               mf_close;
  logic               mf_close_last;
  logic [GROUP_W-1:0] mf_close_group;
  logic               gram_close;
  logic [GROUP_W-1:0] gram_close_group;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mf_close <= 1'b0;
      mf_close_last <= 1'b0;
      gram_close <= 1'b0;
    end else begin
      mf_close <= close_next;
      mf_close_last <= last_step;
      gram_close <= close_next && !last_step;
    end
  end

  always_ff @(posedge clk) begin
    mf_close_group <= group;
    gram_close_group <= group;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
      gram_write <= 1'b0;
    end else begin
      out_valid <= mf_close_last;
      gram_write <= mf_close_last && compute_late;
    end
  end

  // INPUT CAPTURE
  // The rows turn by one antenna every cycle, so the head row is always the current one.
  logic [3:0][119:0] antennas;
  logic [119:0] head_next;
  logic [287:0] stored_in;
  logic [287:0] stored_held;
  logic [119:0] wrapped;        // head row with its layers permuted

  always_comb begin
    wrapped = antennas[0];
    if (ROTATE)
      for (int s = 0; s < 4; s++)
        wrapped[24 * s +: 24] = antennas[0][24 * ROTATION[s] +: 24];
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (in_valid)
        antennas[r] <= {samples[24 * r +: 24], channel[96 * r +: 96]};
      else
        antennas[r] <= r == 3 ? wrapped : antennas[(r + 1) % 4];
    end
  end

  assign head_next = in_valid ? {samples[0 +: 24], channel[0 +: 96]} : antennas[1];

  // The next RE can arrive in the cycle before the last close, so the stored Gram is
  // taken on every cycle and kept one cycle after in_valid, past that close.
  always_ff @(posedge clk) begin
    stored_in <= gram_stored;
    if (step == STEP_W'(1))
      stored_held <= stored_in;
  end

  // CURRENT ANTENNA
  // The pre-sums of the head row are added while the row is on its way to the head, so
  // the product cycle starts from registers. The first row is added in the capture cycle.
  logic signed [11:0] h_re [4];
  logic signed [11:0] h_im [4];
  logic [3:0][12:0]   h_sum;
  logic [3:0][12:0]   h_diff;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [12:0] y_sum;
  logic signed [12:0] y_diff;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      h_re[l] = antennas[0][24 * l +: 12];
      h_im[l] = antennas[0][24 * l + 12 +: 12];
    end
    y_re = antennas[0][96 +: 12];
    y_im = antennas[0][108 +: 12];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      h_sum[l] <= pre_sum(head_next[24 * l +: 12], head_next[24 * l + 12 +: 12], 1'b0);
      h_diff[l] <= pre_sum(head_next[24 * l +: 12], head_next[24 * l + 12 +: 12], 1'b1);
    end
    y_sum <= pre_sum(head_next[96 +: 12], head_next[108 +: 12], 1'b0);
    y_diff <= pre_sum(head_next[96 +: 12], head_next[108 +: 12], 1'b1);
  end

  // MATCHED FILTER UNITS
  logic [17:0] mf_re_value [MF_UNITS];
  logic [17:0] mf_im_value [MF_UNITS];
  logic [MF_UNITS-1:0][GROUPS-1:0][17:0] mf_re_held;
  logic [MF_UNITS-1:0][GROUPS-1:0][17:0] mf_im_held;

  for (genvar u = 0; u < MF_UNITS; u++) begin : g_mf_unit
    logic [1:0]         restart;      // one per part
    logic [GROUP_W-1:0] unit_group;
    int                 layer;
    carry_save_t        real_part;
    carry_save_t        imag_part;

    // Restart and group are copied per unit in a kept hierarchy. Merged into one flop,
    // each would drive the start rows or operand selects of every accumulator.
    mdet_valid_copy #(.WIDTH(2 + GROUP_W)) u_control (
      .clk, .reset(reset_q), .d({{2{restart_next}}, group_next}), .q({restart, unit_group})
    );

    assign layer = layer_slot(mf_layer(u, int'(unit_group)), int'(unit_group));

    always_ff @(posedge clk) begin
      real_part <= multiply_add(real_part, restart[0], START, y_re, h_diff[layer],
                                h_im[layer], y_sum, 1'b0);
      imag_part <= multiply_add(imag_part, restart[1], START, y_re, h_diff[layer],
                                h_re[layer], y_diff, 1'b1);
    end

    assign mf_re_value[u] = finish(real_part);
    assign mf_im_value[u] = finish(imag_part);

    for (genvar g = 0; g < GROUPS - 1; g++) begin : g_held
      always_ff @(posedge clk) begin
        if (mf_close && mf_close_group == GROUP_W'(g)) begin
          mf_re_held[u][g] <= mf_re_value[u];
          mf_im_held[u][g] <= mf_im_value[u];
        end
      end
    end
  end

  // GRAM UNITS
  logic [17:0] gram_re_value [GRAM_UNITS];
  logic [17:0] gram_im_value [GRAM_UNITS];
  logic [GRAM_UNITS-1:0][GROUPS-1:0][17:0] gram_re_held;
  logic [GRAM_UNITS-1:0][GROUPS-1:0][17:0] gram_im_held;

  for (genvar u = 0; u < GRAM_UNITS; u++) begin : g_gram_unit
    logic [1:0]         restart;      // one per part
    logic [GROUP_W-1:0] unit_group;
    int                 pair;
    int                 row;
    int                 col;
    carry_save_t        real_part;
    carry_save_t        imag_part;

    mdet_valid_copy #(.WIDTH(2 + GROUP_W)) u_control (
      .clk, .reset(reset_q), .d({{2{restart_next}}, group_next}), .q({restart, unit_group})
    );

    always_comb begin
      pair = gram_pair(u, int'(unit_group));
      row = layer_slot(pair_row(pair), int'(unit_group));
      col = layer_slot(pair_col(pair), int'(unit_group));
    end

    always_ff @(posedge gram_clk) begin
      real_part <= multiply_add(real_part, restart[0], START, h_re[col], h_diff[row],
                                h_im[row], h_sum[col], 1'b0);
      imag_part <= multiply_add(imag_part, restart[1], START, h_re[col], h_diff[row],
                                h_re[row], h_diff[col], 1'b1);
    end

    assign gram_re_value[u] = finish(real_part);
    assign gram_im_value[u] = finish(imag_part);

    for (genvar g = 0; g < GROUPS - 1; g++) begin : g_held
      always_ff @(posedge gram_clk) begin
        if (gram_close && gram_close_group == GROUP_W'(g)) begin
          gram_re_held[u][g] <= gram_re_value[u];
          gram_im_held[u][g] <= gram_im_value[u];
        end
      end
    end
  end

  // NORM UNITS
  logic [17:0] norm_value [NORM_UNITS];
  logic [NORM_UNITS-1:0][GROUPS-1:0][17:0] norm_held;

  for (genvar u = 0; u < NORM_UNITS; u++) begin : g_norm_unit
    logic               restart;
    logic [GROUP_W-1:0] unit_group;
    int                 layer;
    carry_save_t        norm;

    mdet_valid_copy #(.WIDTH(1 + GROUP_W)) u_control (
      .clk, .reset(reset_q), .d({restart_next, group_next}), .q({restart, unit_group})
    );

    assign layer = layer_slot(mf_layer(u, int'(unit_group)), int'(unit_group));

    always_ff @(posedge gram_clk) begin
      norm <= square_add(norm, restart, h_re[layer], h_im[layer]);
    end

    assign norm_value[u] = finish(norm);

    for (genvar g = 0; g < GROUPS - 1; g++) begin : g_held
      always_ff @(posedge gram_clk) begin
        if (gram_close && gram_close_group == GROUP_W'(g))
          norm_held[u][g] <= norm_value[u];
      end
    end
  end

  // OUTPUTS
  for (genvar l = 0; l < 4; l++) begin : g_mf_out
    localparam int UNIT  = layer_unit(l);
    localparam int GROUP = layer_group(l);

    always_ff @(posedge clk) begin
      if (mf_close_last) begin
        if (GROUP == GROUPS - 1) begin
          mf_out[36 * l +: 18] <= mf_re_value[UNIT];
          mf_out[36 * l + 18 +: 18] <= mf_im_value[UNIT];
        end else begin
          mf_out[36 * l +: 18] <= mf_re_held[UNIT][GROUP];
          mf_out[36 * l + 18 +: 18] <= mf_im_held[UNIT][GROUP];
        end
      end
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_gram_out
    localparam int PAIR  = (n - 4) / 2;
    localparam int UNIT  = n < 4 ? layer_unit(n) : pair_unit(PAIR);
    localparam int GROUP = n < 4 ? layer_group(n) : pair_group(PAIR);
    logic [17:0] value;

    if (n < 4) begin : g_norm
      assign value = GROUP == GROUPS - 1 ? norm_value[UNIT] : norm_held[UNIT][GROUP];
    end else if (n % 2 == 0) begin : g_real
      assign value = GROUP == GROUPS - 1 ? gram_re_value[UNIT] : gram_re_held[UNIT][GROUP];
    end else begin : g_imag
      assign value = GROUP == GROUPS - 1 ? gram_im_value[UNIT] : gram_im_held[UNIT][GROUP];
    end

    always_ff @(posedge clk) begin
      if (mf_close_last)
        gram_out[18 * n +: 18] <= compute_late ? value : stored_held[18 * n +: 18];
    end
  end

  always_ff @(posedge clk) begin
    if (mf_close_last)
      out_meta <= meta_held;
  end

endmodule
