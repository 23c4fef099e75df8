// Candidate lanes: cancel, slice and form the distance of LANES candidates per cycle.
module mdet_lane #(
  parameter int LANES = 2,
  parameter int META_W = 17
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic [META_W-1:0]     in_meta,
  input  logic [95:0]           filter_f,
  input  logic [95:0]           filter_c,
  input  logic [35:0]           thresholds,
  input  logic [287:0]          gram_in,
  input  logic [143:0]          mf_in,
  input  logic [1:0]            enum_layer,
  output logic                  cand_valid,
  output logic [4*LANES-1:0]    cand_index,
  output logic [28*LANES-1:0]   cand_distance,
  output logic                  cand_first,
  output logic                  cand_last,
  output logic [META_W-1:0]     cand_meta
);

  localparam int SLOT = 16 / LANES;
  localparam int LANE_BITS = (LANES == 4) ? 2 : (LANES == 2) ? 1 : 0;
  localparam int COUNT_W = 4 - LANE_BITS;

  // Upper-triangle Gram pairs in memory order
  localparam int PAIR_ROW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_COL [6] = '{1, 2, 3, 2, 3, 3};

  // The distance is even and bounded by 72.3e6 in magnitude for any 18-bit Gram and matched
  // filter, so the lanes sum half of it in 27 bits and the model's 28-bit saturation never acts.
  localparam int HALF_W = 27;

  // Every signed addend enters the tree with its sign bit flipped, which makes it a
  // non-negative number of its own width and leaves the bits above it zero. The sum of the
  // offsets that this adds (2^19 and 2^21 per pair part, 2^20 per layer for the Gram
  // diagonal, 2^17 and 2^18 per matched-filter axis) is taken back once per RE.
  localparam logic signed [HALF_W-1:0] OFFSET = HALF_W'(12 * (1 << 19) + 12 * (1 << 21)
                                                        + 4 * (1 << 20) + 8 * (1 << 17)
                                                        + 8 * (1 << 18));

  // Rows of the distance tree: 24 pair parts, 4 diagonals, 16 matched-filter parts, the RE
  // constant and the carries of the negated addends
  localparam int ROWS = 46;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // One of c and 3c, inverted when negative, with the carry added by the caller
  function automatic logic signed [18:0] pick_term(input logic signed [15:0] single,
                                                   input logic signed [17:0] triple_value,
                                                   input logic negative,
                                                   input logic triple);
    logic signed [18:0] value;
    value = triple ? 19'(triple_value) : 19'(single);
    return value ^ {19{negative}};
  endfunction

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

  // CANDIDATE COUNTER
  logic               busy_q;
  logic [COUNT_W-1:0] count_q;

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

  // RE CAPTURE
  // One capture serves every lane. It holds for the SLOT cycles of stage 1 and feeds the
  // later stages through one-cycle copies and the stage 3 load.
  logic signed [15:0] f_q [3][2];
  logic signed [15:0] c_q [3][2];
  logic [11:0]        threshold_q [3];
  logic signed [17:0] gram_q [16];
  logic signed [17:0] mf_q [4][2];
  logic [1:0]         enum_q;
  logic [META_W-1:0]  meta_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int m = 0; m < 3; m++) begin
        for (int part = 0; part < 2; part++) begin
          f_q[m][part] <= filter_f[32*m + 16*part +: 16];
          c_q[m][part] <= filter_c[32*m + 16*part +: 16];
        end
        threshold_q[m] <= thresholds[12*m +: 12];
      end
      for (int n = 0; n < 16; n++) begin
        gram_q[n] <= gram_in[18*n +: 18];
      end
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          mf_q[l][part] <= mf_in[36*l + 18*part +: 18];
        end
      end
      enum_q <= enum_layer;
      meta_q <= in_meta;
    end
  end

  // Candidate 0 of every lane has magnitude bits 0, so 3c is first needed one cycle after
  // the capture and can come from a free-running copy of it.
  logic signed [17:0] c_triple_q [3][2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      for (int part = 0; part < 2; part++) begin
        c_triple_q[m][part] <= 18'(c_q[m][part]) + (18'(c_q[m][part]) <<< 1);
      end
    end
  end

  // Stage 2 runs one cycle behind the capture, so a free-running copy covers its window
  logic [11:0] threshold_stage2_q [3];
  logic [1:0]  enum_stage2_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      threshold_stage2_q[m] <= threshold_q[m];
    end
    enum_stage2_q <= enum_q;
  end

  // CONTROL PIPELINE
  logic               s1_valid_q;
  logic               s1_first_q;
  logic               s1_last_q;
  logic [COUNT_W-1:0] s1_count_q;
  logic [META_W-1:0]  s1_meta_q;
  logic               gram_load_q;
  logic               s2_valid_q;
  logic               s2_first_q;
  logic               s2_last_q;
  logic [COUNT_W-1:0] s2_count_q;
  logic [META_W-1:0]  s2_meta_q;
  logic               s3_valid_q;
  logic               s3_first_q;
  logic               s3_last_q;
  logic [COUNT_W-1:0] s3_count_q;
  logic [META_W-1:0]  s3_meta_q;
  logic               s4_valid_q;
  logic               s4_first_q;
  logic               s4_last_q;
  logic [COUNT_W-1:0] s4_count_q;
  logic [META_W-1:0]  s4_meta_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= busy_q;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_first_q <= (count_q == '0);
    s1_last_q <= (count_q == COUNT_W'(SLOT - 1));
    s1_count_q <= count_q;
    s1_meta_q <= meta_q;
    gram_load_q <= busy_q && (count_q == '0);
    s2_first_q <= s1_first_q;
    s2_last_q <= s1_last_q;
    s2_count_q <= s1_count_q;
    s2_meta_q <= s1_meta_q;
    s3_first_q <= s2_first_q;
    s3_last_q <= s2_last_q;
    s3_count_q <= s2_count_q;
    s3_meta_q <= s2_meta_q;
    s4_first_q <= s3_first_q;
    s4_last_q <= s3_last_q;
    s4_count_q <= s3_count_q;
    s4_meta_q <= s3_meta_q;
  end

  // STAGE 3 RE TERMS
  // Loaded as candidate 0 leaves stage 1 and held until the last candidate has passed
  // stage 3. The diagonal's base term is the same for every candidate, so it joins the
  // offsets in one constant.
  logic signed [17:0]       gram_stage3_q [16];
  logic signed [17:0]       mf_stage3_q [4][2];
  logic signed [HALF_W-1:0] constant_q;

  always_ff @(posedge clk) begin
    if (gram_load_q) begin
      gram_stage3_q <= gram_q;
      mf_stage3_q <= mf_q;
      constant_q <= HALF_W'(gram_q[0]) + HALF_W'(gram_q[1]) + HALF_W'(gram_q[2])
                  + HALF_W'(gram_q[3]) - OFFSET;
    end
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : lane
    logic [3:0] index;
    logic       sign_re;
    logic       sign_im;
    logic       triple_re;
    logic       triple_im;

    assign index = 4'(count_q * LANES + i);
    assign sign_re = index[0];
    assign sign_im = index[1];
    assign triple_re = index[2];
    assign triple_im = index[3];

    // STAGE 1: HARD ESTIMATES
    // f - c x with x = (1 - 2 sign)(1 + 2 triple) per axis
    logic signed [18:0] estimate_q [3][2];

    always_ff @(posedge clk) begin
      for (int m = 0; m < 3; m++) begin
        estimate_q[m][0] <= 19'(f_q[m][0])
                          + pick_term(c_q[m][0], c_triple_q[m][0], ~sign_re, triple_re)
                          + pick_term(c_q[m][1], c_triple_q[m][1], sign_im, triple_im)
                          + {18'd0, ~sign_re}
                          + {18'd0, sign_im};
        estimate_q[m][1] <= 19'(f_q[m][1])
                          + pick_term(c_q[m][0], c_triple_q[m][0], ~sign_im, triple_im)
                          + pick_term(c_q[m][1], c_triple_q[m][1], ~sign_re, triple_re)
                          + {18'd0, ~sign_im}
                          + {18'd0, ~sign_re};
      end
    end

    // STAGE 2: SLICING AND SYMBOL PRODUCTS
    // t >= thr for t >= 0 and t < -thr for t < 0 both reduce to (t ^ sign) >= thr
    logic [3:0] stage2_index;
    logic       hard_sign [3][2];
    logic       hard_magnitude [3][2];
    logic       layer_sign [4][2];
    logic       layer_magnitude [4][2];
    logic [5:0] code [6][2];
    logic [6:0] carries;

    assign stage2_index = 4'(s1_count_q * LANES + i);

    always_comb begin
      for (int m = 0; m < 3; m++) begin
        for (int part = 0; part < 2; part++) begin
          hard_sign[m][part] = estimate_q[m][part][18];
          hard_magnitude[m][part] = (estimate_q[m][part] ^ {19{estimate_q[m][part][18]}})
                                  >= 19'(threshold_stage2_q[m]);
        end
      end
    end

    // The enumerated layer takes the candidate and hard layer m sits at h0 < h1 < h2
    always_comb begin
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          if (l == int'(enum_stage2_q)) begin
            layer_sign[l][part] = stage2_index[part];
            layer_magnitude[l][part] = stage2_index[part + 2];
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
        code[p][0] = pair_code(a_sign[0] ^ b_sign[0], a_magnitude[0] ^ b_magnitude[0],
                               a_magnitude[0] & b_magnitude[0],
                               a_sign[1] ^ b_sign[1], a_magnitude[1] ^ b_magnitude[1],
                               a_magnitude[1] & b_magnitude[1]);
        // e_im from ai br and -ar bi
        code[p][1] = pair_code(a_sign[1] ^ b_sign[0], a_magnitude[1] ^ b_magnitude[0],
                               a_magnitude[1] & b_magnitude[0],
                               ~(a_sign[0] ^ b_sign[1]), a_magnitude[0] ^ b_magnitude[1],
                               a_magnitude[0] & b_magnitude[1]);
      end
    end

    // A negated pair part is two inverted addends of weight 2, a negated matched-filter
    // axis two of weight 1, so their carries add up to 4 and 2 respectively.
    always_comb begin
      carries = '0;
      for (int p = 0; p < 6; p++) begin
        for (int part = 0; part < 2; part++) begin
          carries = carries + {4'd0, code[p][part][5], 2'b00};
        end
      end
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          carries = carries + {5'd0, ~layer_sign[l][part], 1'b0};
        end
      end
    end

    logic [5:0] code_q [6][2];
    logic       diag_four_q [4];
    logic       diag_eight_q [4];
    logic       mf_negative_q [4][2];
    logic       mf_triple_q [4][2];
    logic [6:0] carries_q;

    // -(s_re z_re + s_im z_im) is negative for sign 0
    always_ff @(posedge clk) begin
      code_q <= code;
      for (int l = 0; l < 4; l++) begin
        diag_four_q[l] <= layer_magnitude[l][0] ^ layer_magnitude[l][1];
        diag_eight_q[l] <= layer_magnitude[l][0] & layer_magnitude[l][1];
        for (int part = 0; part < 2; part++) begin
          mf_negative_q[l][part] <= ~layer_sign[l][part];
          mf_triple_q[l][part] <= layer_magnitude[l][part];
        end
      end
      carries_q <= carries;
    end

    // STAGE 3: ADDENDS
    logic [HALF_W-1:0] row [ROWS];

    always_comb begin
      for (int p = 0; p < 6; p++) begin
        for (int part = 0; part < 2; part++) begin
          logic signed [17:0] entry;
          logic signed [18:0] low;
          logic signed [20:0] high;
          entry = gram_stage3_q[4 + 2*p + part];
          low = code_q[p][part][4] ? 19'(entry)
              : code_q[p][part][3] ? 19'(entry) <<< 1
              : '0;
          high = code_q[p][part][2] ? 21'(entry) <<< 1
               : code_q[p][part][1] ? 21'(entry) <<< 2
               : code_q[p][part][0] ? 21'(entry) <<< 3
               : '0;
          low = low ^ {19{code_q[p][part][5]}};
          high = high ^ {21{code_q[p][part][5]}};
          row[4*p + 2*part] = HALF_W'({~low[18], low[17:0], 1'b0});
          row[4*p + 2*part + 1] = HALF_W'({~high[20], high[19:0], 1'b0});
        end
      end
      // G (1 + 4 mr + 4 mi) is half of G |s|^2, the 1 sits in the constant
      for (int l = 0; l < 4; l++) begin
        logic signed [20:0] extra;
        extra = diag_four_q[l] ? 21'(gram_stage3_q[l]) <<< 2
              : diag_eight_q[l] ? 21'(gram_stage3_q[l]) <<< 3
              : '0;
        row[24 + l] = HALF_W'({~extra[20], extra[19:0]});
      end
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          logic signed [17:0] single;
          logic signed [18:0] double;
          single = mf_stage3_q[l][part] ^ {18{mf_negative_q[l][part]}};
          double = (mf_triple_q[l][part] ? 19'(mf_stage3_q[l][part]) <<< 1 : '0)
                 ^ {19{mf_negative_q[l][part]}};
          row[28 + 4*l + 2*part] = HALF_W'({~single[17], single[16:0]});
          row[28 + 4*l + 2*part + 1] = HALF_W'({~double[18], double[17:0]});
        end
      end
      row[44] = constant_q;
      row[45] = HALF_W'(carries_q);
    end

    // STAGE 3: CARRY-SAVE TREE
    for (genvar level = 0; level < LEVELS; level++) begin : tree
      localparam int COUNT = rows_after(level);
      localparam int NEXT = rows_after(level + 1);

      logic [HALF_W-1:0] in_row [COUNT];
      logic [HALF_W-1:0] out_row [NEXT];

      if (level == 0) begin : first
        assign in_row = row;
      end else begin : later
        assign in_row = tree[level - 1].out_row;
      end

      for (genvar g = 0; g < COUNT / 3; g++) begin : adder
        logic [HALF_W-1:0] a;
        logic [HALF_W-1:0] b;
        logic [HALF_W-1:0] c;

        assign a = in_row[3*g];
        assign b = in_row[3*g + 1];
        assign c = in_row[3*g + 2];
        assign out_row[2*g] = a ^ b ^ c;
        assign out_row[2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : pass
        assign out_row[2 * (COUNT / 3) + r] = in_row[3 * (COUNT / 3) + r];
      end
    end

    logic [HALF_W-1:0] sum_q;
    logic [HALF_W-1:0] carry_q;

    always_ff @(posedge clk) begin
      sum_q <= tree[LEVELS - 1].out_row[0];
      carry_q <= tree[LEVELS - 1].out_row[1];
    end

    // STAGE 4: DISTANCE
    logic [HALF_W-1:0] half_distance;
    logic [27:0]       distance_q;

    assign half_distance = sum_q + carry_q;

    always_ff @(posedge clk) begin
      distance_q <= {half_distance, 1'b0};
    end

    assign cand_index[4*i +: 4] = 4'(s4_count_q * LANES + i);
    assign cand_distance[28*i +: 28] = distance_q;
  end

  // OUTPUTS
  assign cand_valid = s4_valid_q;
  assign cand_first = s4_first_q;
  assign cand_last = s4_last_q;
  assign cand_meta = s4_meta_q;

endmodule
