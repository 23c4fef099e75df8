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

  // An element of a packed array is unsigned unless its type is signed, so the signed
  // register arrays are built from these.
  typedef logic signed [15:0] filter_t;
  typedef logic signed [18:0] term_t;
  typedef logic signed [19:0] triple_t;

  // Upper-triangle Gram pairs in memory order
  localparam int PAIR_ROW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_COL [6] = '{1, 2, 3, 2, 3, 3};

  // The distance is even and bounded by 72.3e6 in magnitude for any 18-bit Gram and matched
  // filter, so the lanes sum half of it in 27 bits and the model's 28-bit saturation never acts.
  localparam int HALF_W = 27;

  // Every signed addend enters the tree with its sign bit flipped, which makes it a
  // non-negative number of its own width and leaves the bits above it zero. The offsets that
  // this adds (2^20, 2^19, 2^19 and 2^18 per pair, 2^19 per matched-filter axis, 2^20 per
  // diagonal) are taken back once per RE.
  localparam logic signed [HALF_W-1:0] OFFSET = HALF_W'(6 * ((1 << 21) + (1 << 18))
                                                        + 8 * (1 << 19) + 4 * (1 << 20));

  // Rows of the distance tree in stage 3: 24 pair terms, 8 matched-filter axes, 4 diagonals
  // and the RE constant. Stage 4 reduces what is left of them and the carries of the
  // negations to two rows, and stage 5 adds those.
  localparam int ROWS = 37;
  localparam int STAGE3_LEVELS = 4;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int STAGE3_OUT = rows_after(ROWS, STAGE3_LEVELS);
  localparam int STAGE4_LEVELS = tree_levels(STAGE3_OUT + 1);

  // An axis level is 2u + v with u and v of +-1, u negative for sign 1 and v negative when
  // sign and magnitude bits are equal. So a symbol is 2U + V with U and V on the QPSK grid,
  // and conj(a) b of a pair is 4 conj(Ua) Ub + 2 conj(Ua) Vb + 2 conj(Va) Ub + conj(Va) Vb.
  // Each QPSK product is one of +-2 and +-2j, so it adds exactly one of +-2 g_re and
  // -+2 g_im to the half distance. The code is {imaginary, negative}.
  function automatic logic [1:0] qpsk_code(input logic first_re, input logic first_im,
                                           input logic second_re, input logic second_im);
    logic imaginary;
    imaginary = first_re ^ first_im ^ second_re ^ second_im;
    return {imaginary, imaginary ? ~(first_re ^ second_im) : (first_re ^ second_re)};
  endfunction

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // CANDIDATE COUNTER
  logic               busy_q;
  logic [COUNT_W-1:0] count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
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
  // One capture serves every lane and holds for the SLOT cycles of stage 1
  filter_t [2:0][1:0] f_q;
  filter_t [2:0][1:0] c_q;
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

  // CANCELLATION TERMS
  // c x is built from four products, c_re |x_re|, c_im |x_im|, c_re |x_im| and c_im |x_re|,
  // each c or 3c with its sign. They are picked one cycle ahead for lane 0, whose index has
  // zero lane bits. The two products that take |x_im| are added to f in that cycle, once per
  // group of lanes that share the imaginary sign bit, so a lane only adds the product of
  // |x_re| with the sign of its own bit. Candidate 0 has magnitude bits 0, so in the capture
  // cycle the terms come straight from f and c, and 3c is registered for the cycles after.
  // The sums of candidate 0 and of the later candidates are formed side by side, and in_valid
  // only picks one at the register, so its buffer tree never precedes the adders.
  localparam int GROUPS = (LANES == 4) ? 2 : 1;

  logic [COUNT_W-1:0] next_count;
  logic [3:0]         next_index;
  logic signed [17:0] c_triple_q [3][2];
  term_t [GROUPS-1:0][2:0][1:0] base_q;
  term_t [2:0][1:0]   cancel_q;
  logic               cancel_negative_q;

  assign next_count = count_q + 1'b1;
  assign next_index = 4'(next_count) << LANE_BITS;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int m = 0; m < 3; m++) begin
        for (int part = 0; part < 2; part++) begin
          c_triple_q[m][part] <= 18'($signed(filter_c[32*m + 16*part +: 16]))
                               + (18'($signed(filter_c[32*m + 16*part +: 16])) <<< 1);
        end
      end
    end
  end

  // Shared sums: f_re + c_im |x_im| and f_im + c_re |x_im|
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < 3; m++) begin
        for (int part = 0; part < 2; part++) begin
          logic signed [17:0] first_term;
          logic signed [17:0] later_term;
          logic               first_negative;
          logic               later_negative;
          term_t              first_sum;
          term_t              later_sum;
          first_term = 18'($signed(filter_c[32*m + 16*(1 - part) +: 16]));
          first_negative = part[0] ^ g[0];
          first_sum = 19'($signed(filter_f[32*m + 16*part +: 16]))
                    + (19'(first_term) ^ {19{first_negative}}) + {18'd0, first_negative};
          later_term = next_index[3] ? c_triple_q[m][1 - part] : 18'(c_q[m][1 - part]);
          later_negative = next_index[1] ^ part[0] ^ g[0];
          later_sum = 19'(f_q[m][part]) + (19'(later_term) ^ {19{later_negative}})
                    + {18'd0, later_negative};
          base_q[g][m][part] <= in_valid ? first_sum : later_sum;
        end
      end
    end
  end

  // Lane terms: c_re |x_re| and c_im |x_re|
  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [17:0] term;
        if (in_valid) begin
          cancel_q[m][part] <= ~19'($signed(filter_c[32*m + 16*part +: 16]));
        end else begin
          term = next_index[2] ? c_triple_q[m][part] : 18'(c_q[m][part]);
          cancel_q[m][part] <= 19'(term) ^ {19{~next_index[0]}};
        end
      end
    end
    cancel_negative_q <= in_valid || !next_index[0];
  end

  // STAGE 3 RE TERMS
  // Loaded as candidate 0 leaves stage 1 and held until the last candidate has passed
  // stage 3. The diagonal's base term G is the same for every candidate and joins the
  // offsets in one constant, whose diagonal pairs are added a cycle before the load. Stage 2
  // reads the enumerated layer one cycle after the capture.
  logic signed [18:0]       diagonal_pair_q [2];
  logic                     hold_load_q;
  logic signed [17:0]       gram_hold_q [16];
  logic signed [17:0]       mf_hold_q [4][2];
  triple_t [3:0][1:0]       mf_triple_hold_q;
  logic signed [HALF_W-1:0] constant_hold_q;
  logic [1:0]               enum_late_q;
  logic [META_W-1:0]        meta_hold_q;

  always_ff @(posedge clk) begin
    diagonal_pair_q[0] <= 19'(gram_q[0]) + 19'(gram_q[1]);
    diagonal_pair_q[1] <= 19'(gram_q[2]) + 19'(gram_q[3]);
    hold_load_q <= busy_q && (count_q == '0);
    enum_late_q <= enum_q;
  end

  always_ff @(posedge clk) begin
    if (hold_load_q) begin
      gram_hold_q <= gram_q;
      mf_hold_q <= mf_q;
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          mf_triple_hold_q[l][part] <= 20'(mf_q[l][part]) + (20'(mf_q[l][part]) <<< 1);
        end
      end
      constant_hold_q <= HALF_W'(diagonal_pair_q[0]) + HALF_W'(diagonal_pair_q[1]) - OFFSET;
      meta_hold_q <= meta_q;
    end
  end

  // CONTROL PIPELINE
  logic               s_valid_q [1:5];
  logic [5:1]         s_first_q;
  logic [5:1]         s_last_q;
  logic [5:1][COUNT_W-1:0] s_count_q;
  logic [META_W-1:0]  s5_meta_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s_valid_q <= '{default: 1'b0};
    end else begin
      s_valid_q[1] <= busy_q;
      for (int n = 2; n <= 5; n++) begin
        s_valid_q[n] <= s_valid_q[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    s_first_q[1] <= (count_q == '0);
    s_last_q[1] <= (count_q == COUNT_W'(SLOT - 1));
    s_count_q[1] <= count_q;
    for (int n = 2; n <= 5; n++) begin
      s_first_q[n] <= s_first_q[n - 1];
      s_last_q[n] <= s_last_q[n - 1];
      s_count_q[n] <= s_count_q[n - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid_q[4] && s_first_q[4]) begin
      s5_meta_q <= meta_hold_q;
    end
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : lane
    // STAGE 1: HARD ESTIMATES AND SLICING
    // |t| >= thr holds whenever bits 18 to 12 of t differ, since thr < 2^12. When they are
    // equal, bit 12 is the sign and only the low 12 bits are compared, which starts the
    // comparison before the sign bit is known.
    localparam logic FLIP_RE = 1'((i >> 0) & 1);
    localparam int   GROUP = i >> 1;

    logic hard_sign_q [3][2];
    logic hard_magnitude_q [3][2];

    always_ff @(posedge clk) begin
      for (int m = 0; m < 3; m++) begin
        for (int part = 0; part < 2; part++) begin
          logic [18:0] estimate;
          logic        wide;
          logic        above;
          logic        below;
          estimate = base_q[GROUP][m][part] + (cancel_q[m][part] ^ {19{FLIP_RE}})
                   + 19'(cancel_negative_q ^ FLIP_RE);
          wide = (estimate[18:12] != '0) && (estimate[18:12] != '1);
          above = estimate[11:0] >= threshold_q[m];
          below = ~estimate[11:0] >= threshold_q[m];
          hard_sign_q[m][part] <= estimate[18];
          hard_magnitude_q[m][part] <= wide || (estimate[12] ? below : above);
        end
      end
    end

    // STAGE 2: LAYER MAP
    // The enumerated layer takes the candidate and hard layer m sits at h0 < h1 < h2
    logic [3:0] stage2_index;
    logic       layer_sign [4][2];
    logic       layer_magnitude [4][2];

    assign stage2_index = 4'(s_count_q[1] * LANES + i);

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          if (l == int'(enum_late_q)) begin
            layer_sign[l][part] = stage2_index[part];
            layer_magnitude[l][part] = stage2_index[part + 2];
          end else if (l < int'(enum_late_q)) begin
            layer_sign[l][part] = hard_sign_q[(l < 3) ? l : 2][part];
            layer_magnitude[l][part] = hard_magnitude_q[(l < 3) ? l : 2][part];
          end else begin
            layer_sign[l][part] = hard_sign_q[(l > 0) ? l - 1 : 0][part];
            layer_magnitude[l][part] = hard_magnitude_q[(l > 0) ? l - 1 : 0][part];
          end
        end
      end
    end

    // STAGE 2: ADDEND CODES
    // Pair terms in the order UU, UV, VU, VV. The matched-filter term -s z is negative for
    // sign 0 and takes 3z for magnitude 1.
    logic [1:0] pair_code [6][4];
    logic       mf_negative [4][2];
    logic       mf_triple [4][2];
    logic       diag_four [4];
    logic       diag_eight [4];

    always_comb begin
      for (int p = 0; p < 6; p++) begin
        logic [1:0] u_first;
        logic [1:0] v_first;
        logic [1:0] u_second;
        logic [1:0] v_second;
        for (int part = 0; part < 2; part++) begin
          u_first[part] = layer_sign[PAIR_ROW[p]][part];
          v_first[part] = ~(layer_sign[PAIR_ROW[p]][part] ^ layer_magnitude[PAIR_ROW[p]][part]);
          u_second[part] = layer_sign[PAIR_COL[p]][part];
          v_second[part] = ~(layer_sign[PAIR_COL[p]][part] ^ layer_magnitude[PAIR_COL[p]][part]);
        end
        pair_code[p][0] = qpsk_code(u_first[0], u_first[1], u_second[0], u_second[1]);
        pair_code[p][1] = qpsk_code(u_first[0], u_first[1], v_second[0], v_second[1]);
        pair_code[p][2] = qpsk_code(v_first[0], v_first[1], u_second[0], u_second[1]);
        pair_code[p][3] = qpsk_code(v_first[0], v_first[1], v_second[0], v_second[1]);
      end
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          mf_negative[l][part] = ~layer_sign[l][part];
          mf_triple[l][part] = layer_magnitude[l][part];
        end
        diag_four[l] = layer_magnitude[l][0] ^ layer_magnitude[l][1];
        diag_eight[l] = layer_magnitude[l][0] & layer_magnitude[l][1];
      end
    end

    logic [1:0] pair_code_q [6][4];
    logic       mf_negative_q [4][2];
    logic       mf_triple_q [4][2];
    logic       diag_four_q [4];
    logic       diag_eight_q [4];

    always_ff @(posedge clk) begin
      pair_code_q <= pair_code;
      mf_negative_q <= mf_negative;
      mf_triple_q <= mf_triple;
      diag_four_q <= diag_four;
      diag_eight_q <= diag_eight;
    end

    // STAGE 3: ADDENDS
    // Pair term n of weight 8, 4, 4 and 2 is +-g shifted by 3, 2, 2 and 1. G (1 + 4 mr + 4 mi)
    // is half of G |s|^2, and its 1 sits in the constant.
    logic [HALF_W-1:0] row [ROWS];

    always_comb begin
      for (int p = 0; p < 6; p++) begin
        for (int n = 0; n < 4; n++) begin
          logic signed [17:0] entry;
          entry = pair_code_q[p][n][1] ? gram_hold_q[5 + 2*p] : gram_hold_q[4 + 2*p];
          entry = entry ^ {18{pair_code_q[p][n][0]}};
          row[4*p + n] = HALF_W'({~entry[17], entry[16:0]}) << ((n == 0) ? 3 : (n == 3) ? 1 : 2);
        end
      end
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          logic signed [19:0] term;
          term = mf_triple_q[l][part] ? mf_triple_hold_q[l][part] : 20'(mf_hold_q[l][part]);
          term = term ^ {20{mf_negative_q[l][part]}};
          row[24 + 2*l + part] = HALF_W'({~term[19], term[18:0]});
        end
      end
      for (int l = 0; l < 4; l++) begin
        logic signed [20:0] extra;
        extra = diag_four_q[l] ? 21'(gram_hold_q[l]) <<< 2
              : diag_eight_q[l] ? 21'(gram_hold_q[l]) <<< 3
              : '0;
        row[32 + l] = HALF_W'({~extra[20], extra[19:0]});
      end
      row[36] = constant_hold_q;
    end

    // A negated term is inverted and its carry is the weight of its lowest bit
    logic [6:0] carries;

    always_comb begin
      carries = '0;
      for (int p = 0; p < 6; p++) begin
        carries = carries + {3'd0, pair_code_q[p][0][0], 3'd0};
        carries = carries + {4'd0, pair_code_q[p][1][0], 2'd0};
        carries = carries + {4'd0, pair_code_q[p][2][0], 2'd0};
        carries = carries + {5'd0, pair_code_q[p][3][0], 1'd0};
      end
      for (int l = 0; l < 4; l++) begin
        for (int part = 0; part < 2; part++) begin
          carries = carries + {6'd0, mf_negative_q[l][part]};
        end
      end
    end

    // STAGE 3: CARRY-SAVE TREE
    for (genvar level = 0; level < STAGE3_LEVELS; level++) begin : tree
      localparam int COUNT = rows_after(ROWS, level);
      localparam int NEXT = rows_after(ROWS, level + 1);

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

    logic [HALF_W-1:0] partial_q [STAGE3_OUT];
    logic [6:0]        carries_q;

    always_ff @(posedge clk) begin
      partial_q <= tree[STAGE3_LEVELS - 1].out_row;
      carries_q <= carries;
    end

    // STAGE 4: CARRY-SAVE TREE
    logic [HALF_W-1:0] last_row [STAGE3_OUT + 1];

    always_comb begin
      for (int r = 0; r < STAGE3_OUT; r++) begin
        last_row[r] = partial_q[r];
      end
      last_row[STAGE3_OUT] = HALF_W'(carries_q);
    end

    for (genvar level = 0; level < STAGE4_LEVELS; level++) begin : finish
      localparam int COUNT = rows_after(STAGE3_OUT + 1, level);
      localparam int NEXT = rows_after(STAGE3_OUT + 1, level + 1);

      logic [HALF_W-1:0] in_row [COUNT];
      logic [HALF_W-1:0] out_row [NEXT];

      if (level == 0) begin : first
        assign in_row = last_row;
      end else begin : later
        assign in_row = finish[level - 1].out_row;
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
      sum_q <= finish[STAGE4_LEVELS - 1].out_row[0];
      carry_q <= finish[STAGE4_LEVELS - 1].out_row[1];
    end

    // STAGE 5: DISTANCE
    logic [HALF_W-1:0] half_distance;
    logic [27:0]       distance_q;

    assign half_distance = sum_q + carry_q;

    always_ff @(posedge clk) begin
      distance_q <= {half_distance, 1'b0};
    end

    assign cand_index[4*i +: 4] = 4'(s_count_q[5] * LANES + i);
    assign cand_distance[28*i +: 28] = distance_q;
  end

  // OUTPUTS
  assign cand_valid = s_valid_q[5];
  assign cand_first = s_first_q[5];
  assign cand_last = s_last_q[5];
  assign cand_meta = s5_meta_q;

endmodule
