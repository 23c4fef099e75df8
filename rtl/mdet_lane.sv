// Candidate lane: cancels one enumerated symbol, slices the hard layers and forms the distance.
module mdet_lane #(
  parameter int LANES = 2,
  parameter int LANE_INDEX = 0,
  parameter int META_W = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_valid,
  input  logic [META_W-1:0] in_meta,
  input  logic [95:0]       filter_f,
  input  logic [95:0]       filter_c,
  input  logic [35:0]       thresholds,
  input  logic [287:0]      gram_in,
  input  logic [143:0]      mf_in,
  input  logic [1:0]        enum_layer,
  output logic              cand_valid,
  output logic [3:0]        cand_index,
  output logic [27:0]       cand_distance,
  output logic              cand_first,
  output logic              cand_last,
  output logic [META_W-1:0] cand_meta
);

  localparam int SLOT = 16 / LANES;
  localparam int LANE_BITS = (LANES == 4) ? 2 : (LANES == 2) ? 1 : 0;
  localparam int COUNT_W = 4 - LANE_BITS;

  // Upper-triangle Gram pairs in memory order
  localparam int PAIR_ROW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_COL [6] = '{1, 2, 3, 2, 3, 3};

  // The distance is even and bounded by 72.3e6 in magnitude for any 18-bit Gram and matched
  // filter, so the lane sums half of it in 27 bits and the model's 28-bit saturation never acts.
  localparam int HALF_W = 27;

  // One of c and 3c, inverted when negative, with the carry added by the caller
  function automatic logic signed [18:0] pick_term(input logic signed [15:0] single,
                                                   input logic signed [17:0] triple_value,
                                                   input logic negative,
                                                   input logic triple);
    logic signed [18:0] value;
    value = triple ? 19'(triple_value) : 19'(single);
    return value ^ {19{negative}};
  endfunction

  // CANDIDATE COUNTER
  logic               busy_q;
  logic [COUNT_W-1:0] count_q;
  logic [3:0]         index;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      count_q <= '0;
    end else if (in_valid) begin
      busy_q <= 1'b1;
      count_q <= '0;
    end else if (busy_q) begin
      busy_q <= (count_q != COUNT_W'(SLOT - 1));
      count_q <= count_q + 1'b1;
    end
  end

  assign index = 4'(count_q * LANES + LANE_INDEX);

  // Sign and magnitude bits of the enumerated symbol
  logic sign_re;
  logic sign_im;
  logic triple_re;
  logic triple_im;

  assign sign_re = index[0];
  assign sign_im = index[1];
  assign triple_re = index[2];
  assign triple_im = index[3];

  // RE CAPTURE AND STAGE 1: HARD ESTIMATES
  logic        hard_sign [3][2];
  logic        hard_magnitude [3][2];
  logic [1:0]  enum_q;
  logic [1:0]  enum_stage2_q;
  logic [META_W-1:0] meta_q;

  for (genvar m = 0; m < 3; m++) begin : hard
    logic signed [15:0] f_re_in;
    logic signed [15:0] f_im_in;
    logic signed [15:0] c_re_in;
    logic signed [15:0] c_im_in;
    logic signed [15:0] f_re_q;
    logic signed [15:0] f_im_q;
    logic signed [15:0] c_re_q;
    logic signed [15:0] c_im_q;
    logic signed [17:0] c_re_triple_q;
    logic signed [17:0] c_im_triple_q;
    logic [11:0]        threshold_q;
    logic [11:0]        threshold_stage2_q;
    logic signed [18:0] estimate_re;
    logic signed [18:0] estimate_im;
    logic signed [18:0] estimate_re_q;
    logic signed [18:0] estimate_im_q;

    assign f_re_in = filter_f[32*m +: 16];
    assign f_im_in = filter_f[32*m + 16 +: 16];
    assign c_re_in = filter_c[32*m +: 16];
    assign c_im_in = filter_c[32*m + 16 +: 16];

    // 3c is formed once per RE so that stage 1 adds three terms only
    always_ff @(posedge clk) begin
      if (in_valid) begin
        f_re_q <= f_re_in;
        f_im_q <= f_im_in;
        c_re_q <= c_re_in;
        c_im_q <= c_im_in;
        c_re_triple_q <= 18'(c_re_in) + (18'(c_re_in) <<< 1);
        c_im_triple_q <= 18'(c_im_in) + (18'(c_im_in) <<< 1);
        threshold_q <= thresholds[12*m +: 12];
      end
    end

    // f - c x with x = (1 - 2 sign)(1 + 2 triple) per axis
    assign estimate_re = 19'(f_re_q)
                       + pick_term(c_re_q, c_re_triple_q, ~sign_re, triple_re)
                       + pick_term(c_im_q, c_im_triple_q, sign_im, triple_im)
                       + {18'd0, ~sign_re}
                       + {18'd0, sign_im};
    assign estimate_im = 19'(f_im_q)
                       + pick_term(c_re_q, c_re_triple_q, ~sign_im, triple_im)
                       + pick_term(c_im_q, c_im_triple_q, ~sign_re, triple_re)
                       + {18'd0, ~sign_im}
                       + {18'd0, ~sign_re};

    always_ff @(posedge clk) begin
      estimate_re_q <= estimate_re;
      estimate_im_q <= estimate_im;
    end

    // Stage 2 keeps its RE's thresholds until the last candidate has passed
    always_ff @(posedge clk) begin
      if (busy_q && count_q == '0) begin
        threshold_stage2_q <= threshold_q;
      end
    end

    // STAGE 2: SLICING
    // t >= thr for t >= 0 and t < -thr for t < 0 both reduce to (t ^ sign) >= thr
    assign hard_sign[m][0] = estimate_re_q[18];
    assign hard_sign[m][1] = estimate_im_q[18];
    assign hard_magnitude[m][0] = (estimate_re_q ^ {19{estimate_re_q[18]}}) >= 19'(threshold_stage2_q);
    assign hard_magnitude[m][1] = (estimate_im_q ^ {19{estimate_im_q[18]}}) >= 19'(threshold_stage2_q);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      enum_q <= enum_layer;
      meta_q <= in_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && count_q == '0) begin
      enum_stage2_q <= enum_q;
    end
  end

  logic              s1_valid_q;
  logic              s1_first_q;
  logic              s1_last_q;
  logic [3:0]        s1_index_q;
  logic [META_W-1:0] s1_meta_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= busy_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_first_q <= (count_q == '0);
    s1_last_q <= (count_q == COUNT_W'(SLOT - 1));
    s1_index_q <= index;
    s1_meta_q <= meta_q;
  end

  // The enumerated layer takes the candidate and hard layer m sits at h0 < h1 < h2
  logic layer_sign [4][2];
  logic layer_magnitude [4][2];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int part = 0; part < 2; part++) begin
        if (l == int'(enum_stage2_q)) begin
          layer_sign[l][part] = s1_index_q[part];
          layer_magnitude[l][part] = s1_index_q[part + 2];
        end else if (l < int'(enum_stage2_q)) begin
          layer_sign[l][part] = hard_sign[(l < 3) ? l : 2][part];
          layer_magnitude[l][part] = hard_magnitude[(l < 3) ? l : 2][part];
        end else begin
          layer_sign[l][part] = hard_sign[(l > 0) ? l - 1 : 0][part];
          layer_magnitude[l][part] = hard_magnitude[(l > 0) ? l - 1 : 0][part];
        end
      end
    end
  end

  // SYMBOL PRODUCTS
  // Pair (r, c) adds 2 Re(conj(a) g b) to the half distance, a = s_r and b = s_c, which is
  // 2 (g_re e_re + g_im e_im) with e_re = (ar br + ai bi) / 2 and e_im = (ai br - ar bi) / 2.
  // Each e is half the sum of two level products of magnitude 1, 3 or 9, so |e| lies in
  // {0 .. 6, 9} and splits into a low part in {0, 1, 2} and a high part in {0, 2, 4, 8}.
  function automatic logic [5:0] pair_code(input logic sign_first, input logic three_first,
                                           input logic nine_first, input logic sign_second,
                                           input logic three_second, input logic nine_second);
    logic same;
    logic one_first;
    logic one_second;
    logic ones_three;
    logic ones_nine;
    logic threes;
    logic three_nine;
    logic nines;
    logic ones;
    logic first_larger;
    logic negative;
    logic low_one;
    logic low_two;
    logic high_two;
    logic high_four;
    logic high_eight;
    same = (sign_first == sign_second);
    one_first = ~three_first & ~nine_first;
    one_second = ~three_second & ~nine_second;
    ones = one_first & one_second;
    ones_three = (one_first & three_second) | (three_first & one_second);
    ones_nine = (one_first & nine_second) | (nine_first & one_second);
    threes = three_first & three_second;
    three_nine = (three_first & nine_second) | (nine_first & three_second);
    nines = nine_first & nine_second;
    first_larger = (three_first & one_second) | (nine_first & ~nine_second);
    negative = (same | first_larger) ? sign_first : sign_second;
    low_one = same ? (ones | threes | ones_nine | nines) : (ones_three | three_nine);
    low_two = same & (ones_three | three_nine);
    high_two = same ? threes : three_nine;
    high_four = ones_nine | (same & three_nine);
    high_eight = same & nines;
    return {negative, low_one, low_two, high_two, high_four, high_eight};
  endfunction

  logic [5:0] code [6][2];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic [1:0] a_sign;
      logic [1:0] a_magnitude;
      logic [1:0] b_sign;
      logic [1:0] b_magnitude;
      a_sign = {layer_sign[PAIR_ROW[p]][1], layer_sign[PAIR_ROW[p]][0]};
      a_magnitude = {layer_magnitude[PAIR_ROW[p]][1], layer_magnitude[PAIR_ROW[p]][0]};
      b_sign = {layer_sign[PAIR_COL[p]][1], layer_sign[PAIR_COL[p]][0]};
      b_magnitude = {layer_magnitude[PAIR_COL[p]][1], layer_magnitude[PAIR_COL[p]][0]};
      // e_re from ar br and ai bi
      code[p][0] = pair_code(a_sign[0] ^ b_sign[0], a_magnitude[0] ^ b_magnitude[0], a_magnitude[0] & b_magnitude[0],
                             a_sign[1] ^ b_sign[1], a_magnitude[1] ^ b_magnitude[1], a_magnitude[1] & b_magnitude[1]);
      // e_im from ai br and -ar bi
      code[p][1] = pair_code(a_sign[1] ^ b_sign[0], a_magnitude[1] ^ b_magnitude[0], a_magnitude[1] & b_magnitude[0],
                             ~(a_sign[0] ^ b_sign[1]), a_magnitude[0] ^ b_magnitude[1], a_magnitude[0] & b_magnitude[1]);
    end
  end

  logic              s2_valid_q;
  logic              s2_first_q;
  logic              s2_last_q;
  logic [3:0]        s2_index_q;
  logic [META_W-1:0] s2_meta_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_first_q <= s1_first_q;
    s2_last_q <= s1_last_q;
    s2_index_q <= s1_index_q;
    s2_meta_q <= s1_meta_q;
  end

  // STAGE 3: DISTANCE PARTIAL SUMS
  // Stage 3 keeps its RE's Gram and matched filter until the last candidate has passed.
  // A negated addend is inverted and its carry enters the sum as a single bit.
  logic signed [HALF_W-1:0] pair_low [6][2];
  logic signed [HALF_W-1:0] pair_high [6][2];
  logic                     pair_carry [6][2];
  logic signed [HALF_W-1:0] diag_base [4];
  logic signed [HALF_W-1:0] diag_extra [4];
  logic signed [HALF_W-1:0] mf_single [4][2];
  logic signed [HALF_W-1:0] mf_double [4][2];
  logic                     mf_carry [4][2];

  for (genvar n = 0; n < 16; n++) begin : gram
    logic signed [17:0] capture_q;
    logic signed [17:0] stage3_q;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        capture_q <= gram_in[18*n +: 18];
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid_q && s1_first_q) begin
        stage3_q <= capture_q;
      end
    end
  end

  for (genvar p = 0; p < 6; p++) begin : pair
    for (genvar part = 0; part < 2; part++) begin : axis
      logic                     negative_q;
      logic                     low_one_q;
      logic                     low_two_q;
      logic                     high_two_q;
      logic                     high_four_q;
      logic                     high_eight_q;
      logic signed [HALF_W-1:0] entry;
      logic signed [HALF_W-1:0] low;
      logic signed [HALF_W-1:0] high;

      always_ff @(posedge clk) begin
        {negative_q, low_one_q, low_two_q, high_two_q, high_four_q, high_eight_q} <= code[p][part];
      end

      assign entry = HALF_W'(gram[4 + 2*p + part].stage3_q);
      assign low = low_one_q ? entry
                 : low_two_q ? entry <<< 1
                 : '0;
      assign high = high_two_q ? entry <<< 1
                  : high_four_q ? entry <<< 2
                  : high_eight_q ? entry <<< 3
                  : '0;
      assign pair_low[p][part] = (low ^ {HALF_W{negative_q}}) <<< 1;
      assign pair_high[p][part] = (high ^ {HALF_W{negative_q}}) <<< 1;
      assign pair_carry[p][part] = negative_q;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : layer
    logic                     diag_four_q;
    logic                     diag_eight_q;
    logic signed [17:0]       mf_re_q;
    logic signed [17:0]       mf_im_q;
    logic signed [17:0]       mf_re_stage3_q;
    logic signed [17:0]       mf_im_stage3_q;
    logic                     re_negative_q;
    logic                     re_triple_q;
    logic                     im_negative_q;
    logic                     im_triple_q;
    logic signed [HALF_W-1:0] mf_re;
    logic signed [HALF_W-1:0] mf_im;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        mf_re_q <= mf_in[36*l +: 18];
        mf_im_q <= mf_in[36*l + 18 +: 18];
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid_q && s1_first_q) begin
        mf_re_stage3_q <= mf_re_q;
        mf_im_stage3_q <= mf_im_q;
      end
    end

    // G (1 + 4 mr + 4 mi) is half of G |s|^2, and -(s_re z_re + s_im z_im) is negative for sign 0
    always_ff @(posedge clk) begin
      diag_four_q <= layer_magnitude[l][0] ^ layer_magnitude[l][1];
      diag_eight_q <= layer_magnitude[l][0] & layer_magnitude[l][1];
      re_negative_q <= ~layer_sign[l][0];
      re_triple_q <= layer_magnitude[l][0];
      im_negative_q <= ~layer_sign[l][1];
      im_triple_q <= layer_magnitude[l][1];
    end

    assign diag_base[l] = HALF_W'(gram[l].stage3_q);
    assign diag_extra[l] = diag_four_q ? diag_base[l] <<< 2
                         : diag_eight_q ? diag_base[l] <<< 3
                         : '0;
    assign mf_re = HALF_W'(mf_re_stage3_q);
    assign mf_im = HALF_W'(mf_im_stage3_q);
    assign mf_single[l][0] = mf_re ^ {HALF_W{re_negative_q}};
    assign mf_double[l][0] = (re_triple_q ? mf_re <<< 1 : '0) ^ {HALF_W{re_negative_q}};
    assign mf_carry[l][0] = re_negative_q;
    assign mf_single[l][1] = mf_im ^ {HALF_W{im_negative_q}};
    assign mf_double[l][1] = (im_triple_q ? mf_im <<< 1 : '0) ^ {HALF_W{im_negative_q}};
    assign mf_carry[l][1] = im_negative_q;
  end

  // Two carries of 2 per negated pair part, two carries of 1 per negated matched-filter axis
  logic signed [HALF_W-1:0] partial [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      partial[g] = '0;
    end
    for (int p = 0; p < 3; p++) begin
      for (int part = 0; part < 2; part++) begin
        partial[0] = partial[0] + pair_low[p][part] + pair_high[p][part]
                   + HALF_W'({pair_carry[p][part], 2'b00});
        partial[1] = partial[1] + pair_low[p + 3][part] + pair_high[p + 3][part]
                   + HALF_W'({pair_carry[p + 3][part], 2'b00});
      end
    end
    for (int l = 0; l < 2; l++) begin
      partial[2] = partial[2] + diag_base[l] + diag_extra[l];
      partial[3] = partial[3] + diag_base[l + 2] + diag_extra[l + 2];
      for (int part = 0; part < 2; part++) begin
        partial[2] = partial[2] + mf_single[l][part] + mf_double[l][part]
                   + HALF_W'({mf_carry[l][part], 1'b0});
        partial[3] = partial[3] + mf_single[l + 2][part] + mf_double[l + 2][part]
                   + HALF_W'({mf_carry[l + 2][part], 1'b0});
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : group
    logic signed [HALF_W-1:0] partial_q;

    always_ff @(posedge clk) begin
      partial_q <= partial[g];
    end
  end

  logic              s3_valid_q;
  logic              s3_first_q;
  logic              s3_last_q;
  logic [3:0]        s3_index_q;
  logic [META_W-1:0] s3_meta_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_first_q <= s2_first_q;
    s3_last_q <= s2_last_q;
    s3_index_q <= s2_index_q;
    s3_meta_q <= s2_meta_q;
  end

  // STAGE 4: DISTANCE
  logic signed [HALF_W-1:0] half_distance;
  logic signed [27:0]       distance_q;
  logic                     s4_valid_q;
  logic                     s4_first_q;
  logic                     s4_last_q;
  logic [3:0]               s4_index_q;
  logic [META_W-1:0]        s4_meta_q;

  assign half_distance = group[0].partial_q + group[1].partial_q + group[2].partial_q + group[3].partial_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    distance_q <= {half_distance, 1'b0};
    s4_first_q <= s3_first_q;
    s4_last_q <= s3_last_q;
    s4_index_q <= s3_index_q;
    s4_meta_q <= s3_meta_q;
  end

  // OUTPUTS
  assign cand_valid = s4_valid_q;
  assign cand_index = s4_index_q;
  assign cand_distance = distance_q;
  assign cand_first = s4_first_q;
  assign cand_last = s4_last_q;
  assign cand_meta = s4_meta_q;

endmodule
