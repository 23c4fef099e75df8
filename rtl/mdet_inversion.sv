// LDL inversion of the hard-layer matrix, solves and gain terms for one RE pass.
module mdet_inversion #(
  parameter int LANES = 2,
  parameter int META_W = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_valid,
  input  logic [META_W-1:0] in_meta,
  input  logic [287:0]      gram_in,
  input  logic [143:0]      mf_in,
  input  logic [53:0]       means,
  input  logic [53:0]       rhos,
  input  logic [1:0]        enum_layer,
  output logic              out_valid,
  output logic [META_W-1:0] out_meta,
  output logic [95:0]       filter_f,
  output logic [95:0]       filter_c,
  output logic [44:0]       gains,
  output logic [35:0]       thresholds,
  output logic [287:0]      gram_out,
  output logic [143:0]      mf_out
);

  localparam int SLOT = 16 / LANES;
  localparam int LATENCY = 24;

  // SCHEDULE
  // Offsets count cycles from in_valid. An operation issued at offset t reads
  // its operands in cycle t, its engine registers the raw products at the end
  // of t, and the rounded result is saturated and stored at the end of t + 1.
  // Operations whose offsets share a residue modulo SLOT go to different
  // engines, the first to engine 0 and so on. RE passes issue on a grid of
  // SLOT cycles, so two operations on one engine never meet.
  //
  //   reciprocal       pivot d0 @0, d1 @6, d2 @13, result three cycles later
  //
  //   divider          value x pivot mantissa, two halves, frac 14 or 10
  //   op    offset     operation                      engine at LANES 4 / 2 / 1
  //   L10   3          a10 / r0                       0 0 0
  //   L20   4          a20 / r0                       0 0 0
  //   S0E   6          w0 enum / r0                   0 0 0
  //   S0M   7          w0 mean / r0                   1 0 0
  //   L21   9          a21' / r1                      0 0 0
  //   R1    10         rho0 / r1, rho1 / r1           1 0 0
  //   S1E   13         w1 enum / r1                   1 0 0
  //   S1M   15         w1 mean / r1                   2 1 0
  //   S2M   16         w2 mean / r2                   1 0 0
  //   R2A   16         rho0 / r2, rho1 / r2           2 1 1
  //   S2E   17         w2 enum / r2                   2 1 0
  //   R2B   18         rho0 / r0, rho2 / r2           2 1 0
  //
  //   complex          four products, a b or conj(a) b, rounded by 14 (RHSM by 6)
  //   RHSM0 1          rho0 mean0                     0 0 0
  //   RHSM2 3          rho2 mean2                     1 0 0
  //   D1T   5          conj(l10) a10                  1 0 0
  //   A21T  6          conj(a10) l20                  0 0 0
  //   RHSM1 7          rho1 mean1                     0 0 0
  //   D2A   7          conj(l20) a20                  2 1 1
  //   W1M   8          l10 w0 mean                    0 0 0
  //   W2AM  8          l20 w0 mean                    1 1 1
  //   W1E   9          l10 w0 enum                    2 1 0
  //   W2AE  9          l20 w0 enum                    3 2 1
  //   D2B   11         conj(l21) a21'                 3 1 0
  //   W2BM  12         l21 w1 mean                    2 0 0
  //   W2BE  13         l21 w1 enum                    4 1 0
  //   K20T  14         l10 l21                        1 1 0
  //   N10   14         conj(l10) l10                  2 2 1
  //   N21   15         conj(l21) l21                  4 2 0
  //   NK20  16         conj(k20) k20                  3 2 0
  //   X1M   18         conj(l21) x2 mean              3 0 0
  //   X0BM  18         conj(l20) x2 mean              4 1 1
  //   X1E   19         conj(l21) x2 enum              5 2 1
  //   X0AM  20         conj(l10) x1 mean              4 1 0
  //   X0BE  20         conj(l20) x2 enum              5 2 1
  //   X0AE  21         conj(l10) x1 enum              5 2 1
  //
  //   product          two real products, rounded by 14 or 10
  //   PB    17         |l10|^2 R01                    0 0 0
  //   PA    18         |l21|^2 R12, |k20|^2 R02       0 0 0
  //   OFF1  20         q1 mean1                       0 0 0
  //   OFF0  21         q0 mean0                       1 0 0
  //   OFF2  22         q2 mean2                       1 0 0
  //
  //   engines          LANES 4   LANES 2   LANES 1
  //   divider          3         2         2          two 20 x 11 multipliers each
  //   complex          6         3         2          four 19 x 20 multipliers each
  //   product          2         1         1          two 23 x 16 multipliers each

  // TYPES
  typedef struct packed {
    logic signed [8:0] re;
    logic signed [8:0] im;
  } c9_t;

  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } c16_t;

  typedef struct packed {
    logic signed [17:0] re;
    logic signed [17:0] im;
  } c18_t;

  typedef struct packed {
    logic signed [18:0] re;
    logic signed [18:0] im;
  } c19_t;

  typedef struct packed {
    logic signed [19:0] re;
    logic signed [19:0] im;
  } c20_t;

  typedef struct packed {
    logic [9:0] mantissa;
    logic [4:0] length;
  } recip_t;

  // ARITHMETIC HELPERS
  function automatic logic signed [47:0] clip(input logic signed [47:0] value, input int width);
    logic signed [47:0] top;
    top = (48'sd1 <<< (width - 1)) - 48'sd1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 48'sd1) begin
      return -top - 48'sd1;
    end
    return value;
  endfunction

  function automatic logic [14:0] ratio(input logic signed [47:0] value);
    if (value < 0) begin
      return 15'd0;
    end
    if (value > 48'sd32767) begin
      return 15'd32767;
    end
    return value[14:0];
  endfunction

  function automatic logic [14:0] gain_limit(input logic [24:0] value);
    return value > 25'd16384 ? 15'd16384 : value[14:0];
  endfunction

  function automatic logic [17:0] usat18(input logic signed [47:0] value);
    if (value < 0) begin
      return 18'd0;
    end
    if (value > 48'sd262143) begin
      return 18'd262143;
    end
    return value[17:0];
  endfunction

  function automatic logic [17:0] clamp_pivot(input logic signed [47:0] value);
    if (value < 48'sd16) begin
      return 18'd16;
    end
    if (value > 48'sd262143) begin
      return 18'd262143;
    end
    return value[17:0];
  endfunction

  function automatic c19_t pair(input logic [287:0] gram, input int row, input int col);
    int low;
    int high;
    int index;
    c19_t value;
    low = row < col ? row : col;
    high = row < col ? col : row;
    index = low == 0 ? 4 + 2 * (high - 1) : (low == 1 ? 4 + 2 * (high + 1) : 14);
    value.re = 19'(signed'(gram[18 * index +: 18]));
    value.im = 19'(signed'(gram[18 * (index + 1) +: 18]));
    if (row > col) begin
      value.im = -value.im;
    end
    return value;
  endfunction

  // Hop h of a value stored at offset w is readable at offsets w + h SLOT + 1 .. w + (h + 1) SLOT.
  function automatic int hops(input int last, input int written);
    return (last - written - 1) / SLOT + 1;
  endfunction

  function automatic int hop(input int reader, input int written);
    return (reader - written - 1) / SLOT;
  endfunction

  // VALID PIPELINE
  logic [LATENCY:0] vld;

  assign vld[0] = in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      vld[LATENCY:1] <= '0;
    end else begin
      vld[LATENCY:1] <= vld[LATENCY-1:0];
    end
  end

  assign out_valid = vld[LATENCY];

  // The engines are shared by residue modulo SLOT, so an RE pass that leaves the SLOT grid corrupts older passes.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int k = 1; k < LATENCY; k++) begin
        if (k % SLOT != 0) begin
          assert (!(in_valid && vld[k]));
        end
      end
    end
  end

  // STAGE WORDS
  typedef struct packed {
    c19_t        a10;
    c19_t        a20;
    c19_t        a21;
    c19_t        e0;
    c19_t        e1;
    c19_t        e2;
    logic [17:0] diag1;
    logic [17:0] diag2;
    c18_t        z0;
    c18_t        z1;
    c18_t        z2;
  } front_t;

  typedef struct packed {
    logic [17:0] rho0;
    logic [17:0] rho1;
    logic [17:0] rho2;
    c9_t         mean0;
    c9_t         mean1;
    c9_t         mean2;
  } prior_t;

  typedef struct packed {
    logic [META_W-1:0] meta;
    logic [287:0]      gram;
    logic [143:0]      mf;
  } pass_t;

  typedef struct packed {
    c20_t w0m;
  } st2_t;

  typedef struct packed {
    recip_t r0;
  } st3_t;

  typedef struct packed {
    c20_t rm2;
    c18_t l10;
  } st4_t;

  typedef struct packed {
    c18_t l20;
  } st5_t;

  typedef struct packed {
    c19_t a21p;
    c18_t s0e;
  } st7_t;

  typedef struct packed {
    c20_t               rm1;
    logic signed [23:0] e2;
    c18_t               s0m;
  } st8_t;

  typedef struct packed {
    c20_t   w1m;
    c20_t   t2m;
    recip_t r1;
  } st9_t;

  typedef struct packed {
    c20_t w1e;
    c20_t t2e;
    c18_t l21;
  } st10_t;

  typedef struct packed {
    logic [14:0] r01;
    logic [14:0] r11;
  } st11_t;

  typedef struct packed {
    logic signed [23:0] e2b;
  } st12_t;

  typedef struct packed {
    c20_t w2m;
  } st13_t;

  typedef struct packed {
    c20_t w2e;
    c18_t s1e;
  } st14_t;

  typedef struct packed {
    c18_t        k20;
    logic [21:0] n10;
  } st15_t;

  typedef struct packed {
    logic [21:0] n21;
    c18_t        s1m;
    recip_t      r2;
  } st16_t;

  typedef struct packed {
    logic [21:0] nk20;
    c18_t        x2m;
    logic [14:0] r02;
    logic [14:0] r12;
  } st17_t;

  typedef struct packed {
    c18_t        x2e;
    logic [23:0] t2;
  } st18_t;

  typedef struct packed {
    c18_t        x1m;
    c18_t        bm;
    logic [14:0] r00;
    logic [14:0] qc2;
    logic [14:0] qc1;
    logic [23:0] t3;
  } st19_t;

  typedef struct packed {
    c18_t        x1e;
    logic [14:0] qc0;
  } st20_t;

  typedef struct packed {
    c18_t um;
    c18_t be;
    c16_t off1;
  } st21_t;

  typedef struct packed {
    c18_t ue;
    c16_t off0;
  } st22_t;

  // STAGE HOLD CHAINS
  localparam int FRONT_N = hops(10, 0);
  localparam int PRIOR_N = hops(22, 0);
  localparam int PASS_N = hops(23, 0);
  localparam int ST2_N = hops(8, 2);
  localparam int ST3_N = hops(18, 3);
  localparam int ST4_N = hops(21, 4);
  localparam int ST5_N = hops(20, 5);
  localparam int ST7_N = hops(22, 7);
  localparam int ST8_N = hops(21, 8);
  localparam int ST9_N = hops(15, 9);
  localparam int ST10_N = hops(19, 10);
  localparam int ST11_N = hops(19, 11);
  localparam int ST12_N = hops(13, 12);
  localparam int ST13_N = hops(16, 13);
  localparam int ST14_N = hops(20, 14);
  localparam int ST15_N = hops(17, 15);
  localparam int ST16_N = hops(19, 16);
  localparam int ST17_N = hops(23, 17);
  localparam int ST18_N = hops(23, 18);
  localparam int ST19_N = hops(23, 19);
  localparam int ST20_N = hops(23, 20);
  localparam int ST21_N = hops(23, 21);
  localparam int ST22_N = hops(23, 22);

  front_t front_new;
  prior_t prior_new;
  pass_t  pass_new;
  st2_t   st2_new;
  st3_t   st3_new;
  st4_t   st4_new;
  st5_t   st5_new;
  st7_t   st7_new;
  st8_t   st8_new;
  st9_t   st9_new;
  st10_t  st10_new;
  st11_t  st11_new;
  st12_t  st12_new;
  st13_t  st13_new;
  st14_t  st14_new;
  st15_t  st15_new;
  st16_t  st16_new;
  st17_t  st17_new;
  st18_t  st18_new;
  st19_t  st19_new;
  st20_t  st20_new;
  st21_t  st21_new;
  st22_t  st22_new;

  front_t front_q [FRONT_N];
  prior_t prior_q [PRIOR_N];
  pass_t  pass_q [PASS_N];
  st2_t   st2_q [ST2_N];
  st3_t   st3_q [ST3_N];
  st4_t   st4_q [ST4_N];
  st5_t   st5_q [ST5_N];
  st7_t   st7_q [ST7_N];
  st8_t   st8_q [ST8_N];
  st9_t   st9_q [ST9_N];
  st10_t  st10_q [ST10_N];
  st11_t  st11_q [ST11_N];
  st12_t  st12_q [ST12_N];
  st13_t  st13_q [ST13_N];
  st14_t  st14_q [ST14_N];
  st15_t  st15_q [ST15_N];
  st16_t  st16_q [ST16_N];
  st17_t  st17_q [ST17_N];
  st18_t  st18_q [ST18_N];
  st19_t  st19_q [ST19_N];
  st20_t  st20_q [ST20_N];
  st21_t  st21_q [ST21_N];
  st22_t  st22_q [ST22_N];

  always_ff @(posedge clk) begin
    if (vld[0]) front_q[0] <= front_new;
    for (int h = 1; h < FRONT_N; h++) if (vld[h * SLOT]) front_q[h] <= front_q[h - 1];

    if (vld[0]) prior_q[0] <= prior_new;
    for (int h = 1; h < PRIOR_N; h++) if (vld[h * SLOT]) prior_q[h] <= prior_q[h - 1];

    if (vld[0]) pass_q[0] <= pass_new;
    for (int h = 1; h < PASS_N; h++) if (vld[h * SLOT]) pass_q[h] <= pass_q[h - 1];

    if (vld[2]) st2_q[0] <= st2_new;
    for (int h = 1; h < ST2_N; h++) if (vld[2 + h * SLOT]) st2_q[h] <= st2_q[h - 1];

    if (vld[3]) st3_q[0] <= st3_new;
    for (int h = 1; h < ST3_N; h++) if (vld[3 + h * SLOT]) st3_q[h] <= st3_q[h - 1];

    if (vld[4]) st4_q[0] <= st4_new;
    for (int h = 1; h < ST4_N; h++) if (vld[4 + h * SLOT]) st4_q[h] <= st4_q[h - 1];

    if (vld[5]) st5_q[0] <= st5_new;
    for (int h = 1; h < ST5_N; h++) if (vld[5 + h * SLOT]) st5_q[h] <= st5_q[h - 1];

    if (vld[7]) st7_q[0] <= st7_new;
    for (int h = 1; h < ST7_N; h++) if (vld[7 + h * SLOT]) st7_q[h] <= st7_q[h - 1];

    if (vld[8]) st8_q[0] <= st8_new;
    for (int h = 1; h < ST8_N; h++) if (vld[8 + h * SLOT]) st8_q[h] <= st8_q[h - 1];

    if (vld[9]) st9_q[0] <= st9_new;
    for (int h = 1; h < ST9_N; h++) if (vld[9 + h * SLOT]) st9_q[h] <= st9_q[h - 1];

    if (vld[10]) st10_q[0] <= st10_new;
    for (int h = 1; h < ST10_N; h++) if (vld[10 + h * SLOT]) st10_q[h] <= st10_q[h - 1];

    if (vld[11]) st11_q[0] <= st11_new;
    for (int h = 1; h < ST11_N; h++) if (vld[11 + h * SLOT]) st11_q[h] <= st11_q[h - 1];

    if (vld[12]) st12_q[0] <= st12_new;
    for (int h = 1; h < ST12_N; h++) if (vld[12 + h * SLOT]) st12_q[h] <= st12_q[h - 1];

    if (vld[13]) st13_q[0] <= st13_new;
    for (int h = 1; h < ST13_N; h++) if (vld[13 + h * SLOT]) st13_q[h] <= st13_q[h - 1];

    if (vld[14]) st14_q[0] <= st14_new;
    for (int h = 1; h < ST14_N; h++) if (vld[14 + h * SLOT]) st14_q[h] <= st14_q[h - 1];

    if (vld[15]) st15_q[0] <= st15_new;
    for (int h = 1; h < ST15_N; h++) if (vld[15 + h * SLOT]) st15_q[h] <= st15_q[h - 1];

    if (vld[16]) st16_q[0] <= st16_new;
    for (int h = 1; h < ST16_N; h++) if (vld[16 + h * SLOT]) st16_q[h] <= st16_q[h - 1];

    if (vld[17]) st17_q[0] <= st17_new;
    for (int h = 1; h < ST17_N; h++) if (vld[17 + h * SLOT]) st17_q[h] <= st17_q[h - 1];

    if (vld[18]) st18_q[0] <= st18_new;
    for (int h = 1; h < ST18_N; h++) if (vld[18 + h * SLOT]) st18_q[h] <= st18_q[h - 1];

    if (vld[19]) st19_q[0] <= st19_new;
    for (int h = 1; h < ST19_N; h++) if (vld[19 + h * SLOT]) st19_q[h] <= st19_q[h - 1];

    if (vld[20]) st20_q[0] <= st20_new;
    for (int h = 1; h < ST20_N; h++) if (vld[20 + h * SLOT]) st20_q[h] <= st20_q[h - 1];

    if (vld[21]) st21_q[0] <= st21_new;
    for (int h = 1; h < ST21_N; h++) if (vld[21 + h * SLOT]) st21_q[h] <= st21_q[h - 1];

    if (vld[22]) st22_q[0] <= st22_new;
    for (int h = 1; h < ST22_N; h++) if (vld[22 + h * SLOT]) st22_q[h] <= st22_q[h - 1];
  end

  // OPERATION TABLES
  localparam int C_RHSM0 = 0;
  localparam int C_RHSM1 = 1;
  localparam int C_RHSM2 = 2;
  localparam int C_D1T = 3;
  localparam int C_A21T = 4;
  localparam int C_D2A = 5;
  localparam int C_W1M = 6;
  localparam int C_W1E = 7;
  localparam int C_W2AM = 8;
  localparam int C_W2AE = 9;
  localparam int C_D2B = 10;
  localparam int C_W2BM = 11;
  localparam int C_W2BE = 12;
  localparam int C_K20T = 13;
  localparam int C_N10 = 14;
  localparam int C_N21 = 15;
  localparam int C_NK20 = 16;
  localparam int C_X1M = 17;
  localparam int C_X0BM = 18;
  localparam int C_X1E = 19;
  localparam int C_X0AM = 20;
  localparam int C_X0BE = 21;
  localparam int C_X0AE = 22;
  localparam int C_OPS = 23;

  localparam int C_AT [C_OPS] = '{1, 7, 3, 5, 6, 7, 8, 9, 8, 9, 11, 12, 13, 14, 14, 15, 16, 18, 18, 19, 20, 20, 21};
  localparam logic [C_OPS-1:0] C_COARSE = (1 << C_RHSM0) | (1 << C_RHSM1) | (1 << C_RHSM2);
  localparam logic [C_OPS-1:0] C_PLAIN = C_COARSE | (1 << C_W1M) | (1 << C_W1E) | (1 << C_W2AM) | (1 << C_W2AE)
                                       | (1 << C_W2BM) | (1 << C_W2BE) | (1 << C_K20T);
  localparam logic [C_OPS-1:0] C_CONJ = ~C_PLAIN;

  localparam int D_L10 = 0;
  localparam int D_L20 = 1;
  localparam int D_S0E = 2;
  localparam int D_S0M = 3;
  localparam int D_L21 = 4;
  localparam int D_R1 = 5;
  localparam int D_S1E = 6;
  localparam int D_S1M = 7;
  localparam int D_S2M = 8;
  localparam int D_R2A = 9;
  localparam int D_S2E = 10;
  localparam int D_R2B = 11;
  localparam int D_OPS = 12;

  localparam int D_AT [D_OPS] = '{3, 4, 6, 7, 9, 10, 13, 15, 16, 16, 17, 18};
  localparam logic [D_OPS-1:0] D_FACTOR = (1 << D_L10) | (1 << D_L20) | (1 << D_L21) | (1 << D_R1) | (1 << D_R2A)
                                        | (1 << D_R2B);

  localparam int P_PB = 0;
  localparam int P_PA = 1;
  localparam int P_OFF1 = 2;
  localparam int P_OFF0 = 3;
  localparam int P_OFF2 = 4;
  localparam int P_OPS = 5;

  localparam int P_AT [P_OPS] = '{17, 18, 20, 21, 22};
  localparam logic [P_OPS-1:0] P_FACTOR = (1 << P_PB) | (1 << P_PA);

  // ENGINE ASSIGNMENT
  function automatic int c_engine(input int op);
    int rank;
    rank = 0;
    for (int j = 0; j < op; j++) begin
      if (C_AT[j] % SLOT == C_AT[op] % SLOT) begin
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic int d_engine(input int op);
    int rank;
    rank = 0;
    for (int j = 0; j < op; j++) begin
      if (D_AT[j] % SLOT == D_AT[op] % SLOT) begin
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic int p_engine(input int op);
    int rank;
    rank = 0;
    for (int j = 0; j < op; j++) begin
      if (P_AT[j] % SLOT == P_AT[op] % SLOT) begin
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic int c_engines();
    int count;
    count = 0;
    for (int i = 0; i < C_OPS; i++) begin
      if (c_engine(i) >= count) begin
        count = c_engine(i) + 1;
      end
    end
    return count;
  endfunction

  function automatic int d_engines();
    int count;
    count = 0;
    for (int i = 0; i < D_OPS; i++) begin
      if (d_engine(i) >= count) begin
        count = d_engine(i) + 1;
      end
    end
    return count;
  endfunction

  function automatic int p_engines();
    int count;
    count = 0;
    for (int i = 0; i < P_OPS; i++) begin
      if (p_engine(i) >= count) begin
        count = p_engine(i) + 1;
      end
    end
    return count;
  endfunction

  function automatic logic [C_OPS-1:0] c_mask(input int engine);
    logic [C_OPS-1:0] mask;
    for (int i = 0; i < C_OPS; i++) begin
      mask[i] = c_engine(i) == engine;
    end
    return mask;
  endfunction

  function automatic logic [D_OPS-1:0] d_mask(input int engine);
    logic [D_OPS-1:0] mask;
    for (int i = 0; i < D_OPS; i++) begin
      mask[i] = d_engine(i) == engine;
    end
    return mask;
  endfunction

  function automatic logic [P_OPS-1:0] p_mask(input int engine);
    logic [P_OPS-1:0] mask;
    for (int i = 0; i < P_OPS; i++) begin
      mask[i] = p_engine(i) == engine;
    end
    return mask;
  endfunction

  localparam int C_ENGINES = c_engines();
  localparam int D_ENGINES = d_engines();
  localparam int P_ENGINES = p_engines();

  // RECIPROCAL
  logic [17:0] pivot0;
  logic [17:0] pivot1;
  logic [17:0] pivot2;
  logic [17:0] pivot;
  recip_t      recip;

  always_comb begin
    pivot = '0;
    if (vld[0]) pivot = pivot | pivot0;
    if (vld[6]) pivot = pivot | pivot1;
    if (vld[13]) pivot = pivot | pivot2;
  end

  mdet_reciprocal u_reciprocal (
    .clk      (clk),
    .pivot    (pivot),
    .mantissa (recip.mantissa),
    .length   (recip.length)
  );

  // INPUT SELECTION
  always_comb begin
    c19_t        a10;
    c19_t        a20;
    c19_t        a21;
    c19_t        e0;
    c19_t        e1;
    c19_t        e2;
    logic [1:0]  h0;
    logic [1:0]  h1;
    logic [1:0]  h2;
    logic signed [19:0] diag0;
    logic signed [19:0] diag1;
    logic signed [19:0] diag2;

    unique case (enum_layer)
      2'd0: begin
        h0 = 2'd1;
        h1 = 2'd2;
        h2 = 2'd3;
        a10 = pair(gram_in, 2, 1);
        a20 = pair(gram_in, 3, 1);
        a21 = pair(gram_in, 3, 2);
        e0 = pair(gram_in, 1, 0);
        e1 = pair(gram_in, 2, 0);
        e2 = pair(gram_in, 3, 0);
      end
      2'd1: begin
        h0 = 2'd0;
        h1 = 2'd2;
        h2 = 2'd3;
        a10 = pair(gram_in, 2, 0);
        a20 = pair(gram_in, 3, 0);
        a21 = pair(gram_in, 3, 2);
        e0 = pair(gram_in, 0, 1);
        e1 = pair(gram_in, 2, 1);
        e2 = pair(gram_in, 3, 1);
      end
      2'd2: begin
        h0 = 2'd0;
        h1 = 2'd1;
        h2 = 2'd3;
        a10 = pair(gram_in, 1, 0);
        a20 = pair(gram_in, 3, 0);
        a21 = pair(gram_in, 3, 1);
        e0 = pair(gram_in, 0, 2);
        e1 = pair(gram_in, 1, 2);
        e2 = pair(gram_in, 3, 2);
      end
      default: begin
        h0 = 2'd0;
        h1 = 2'd1;
        h2 = 2'd2;
        a10 = pair(gram_in, 1, 0);
        a20 = pair(gram_in, 2, 0);
        a21 = pair(gram_in, 2, 1);
        e0 = pair(gram_in, 0, 3);
        e1 = pair(gram_in, 1, 3);
        e2 = pair(gram_in, 2, 3);
      end
    endcase

    diag0 = 20'(signed'(gram_in[18 * h0 +: 18])) + 20'(rhos[17:0]);
    diag1 = 20'(signed'(gram_in[18 * h1 +: 18])) + 20'(rhos[35:18]);
    diag2 = 20'(signed'(gram_in[18 * h2 +: 18])) + 20'(rhos[53:36]);

    front_new.a10 = a10;
    front_new.a20 = a20;
    front_new.a21 = a21;
    front_new.e0 = e0;
    front_new.e1 = e1;
    front_new.e2 = e2;
    front_new.diag1 = usat18(48'(diag1));
    front_new.diag2 = usat18(48'(diag2));
    front_new.z0.re = mf_in[36 * h0 +: 18];
    front_new.z0.im = mf_in[36 * h0 + 18 +: 18];
    front_new.z1.re = mf_in[36 * h1 +: 18];
    front_new.z1.im = mf_in[36 * h1 + 18 +: 18];
    front_new.z2.re = mf_in[36 * h2 +: 18];
    front_new.z2.im = mf_in[36 * h2 + 18 +: 18];

    pivot0 = clamp_pivot(48'(diag0));
  end

  always_comb begin
    prior_new.rho0 = rhos[17:0];
    prior_new.rho1 = rhos[35:18];
    prior_new.rho2 = rhos[53:36];
    prior_new.mean0.re = means[8:0];
    prior_new.mean0.im = means[17:9];
    prior_new.mean1.re = means[26:18];
    prior_new.mean1.im = means[35:27];
    prior_new.mean2.re = means[44:36];
    prior_new.mean2.im = means[53:45];
    pass_new.meta = in_meta;
    pass_new.gram = gram_in;
    pass_new.mf = mf_in;
  end

  // COMPLEX ENGINE OPERANDS
  c19_t c_a [C_OPS];
  c20_t c_b [C_OPS];

  always_comb begin
    prior_t p;
    front_t f;

    p = prior_q[hop(1, 0)];
    c_a[C_RHSM0] = '{re: 19'(p.rho0), im: '0};
    c_b[C_RHSM0] = '{re: 20'(p.mean0.re), im: 20'(p.mean0.im)};
    p = prior_q[hop(7, 0)];
    c_a[C_RHSM1] = '{re: 19'(p.rho1), im: '0};
    c_b[C_RHSM1] = '{re: 20'(p.mean1.re), im: 20'(p.mean1.im)};
    p = prior_q[hop(3, 0)];
    c_a[C_RHSM2] = '{re: 19'(p.rho2), im: '0};
    c_b[C_RHSM2] = '{re: 20'(p.mean2.re), im: 20'(p.mean2.im)};

    f = front_q[hop(5, 0)];
    c_a[C_D1T] = '{re: 19'(st4_q[hop(5, 4)].l10.re), im: 19'(st4_q[hop(5, 4)].l10.im)};
    c_b[C_D1T] = '{re: 20'(f.a10.re), im: 20'(f.a10.im)};

    f = front_q[hop(6, 0)];
    c_a[C_A21T] = f.a10;
    c_b[C_A21T] = '{re: 20'(st5_q[hop(6, 5)].l20.re), im: 20'(st5_q[hop(6, 5)].l20.im)};

    f = front_q[hop(7, 0)];
    c_a[C_D2A] = '{re: 19'(st5_q[hop(7, 5)].l20.re), im: 19'(st5_q[hop(7, 5)].l20.im)};
    c_b[C_D2A] = '{re: 20'(f.a20.re), im: 20'(f.a20.im)};

    c_a[C_W1M] = '{re: 19'(st4_q[hop(8, 4)].l10.re), im: 19'(st4_q[hop(8, 4)].l10.im)};
    c_b[C_W1M] = st2_q[hop(8, 2)].w0m;

    f = front_q[hop(9, 0)];
    c_a[C_W1E] = '{re: 19'(st4_q[hop(9, 4)].l10.re), im: 19'(st4_q[hop(9, 4)].l10.im)};
    c_b[C_W1E] = '{re: 20'(f.e0.re), im: 20'(f.e0.im)};

    c_a[C_W2AM] = '{re: 19'(st5_q[hop(8, 5)].l20.re), im: 19'(st5_q[hop(8, 5)].l20.im)};
    c_b[C_W2AM] = st2_q[hop(8, 2)].w0m;

    c_a[C_W2AE] = '{re: 19'(st5_q[hop(9, 5)].l20.re), im: 19'(st5_q[hop(9, 5)].l20.im)};
    c_b[C_W2AE] = '{re: 20'(f.e0.re), im: 20'(f.e0.im)};

    c_a[C_D2B] = '{re: 19'(st10_q[hop(11, 10)].l21.re), im: 19'(st10_q[hop(11, 10)].l21.im)};
    c_b[C_D2B] = '{re: 20'(st7_q[hop(11, 7)].a21p.re), im: 20'(st7_q[hop(11, 7)].a21p.im)};

    c_a[C_W2BM] = '{re: 19'(st10_q[hop(12, 10)].l21.re), im: 19'(st10_q[hop(12, 10)].l21.im)};
    c_b[C_W2BM] = st9_q[hop(12, 9)].w1m;

    c_a[C_W2BE] = '{re: 19'(st10_q[hop(13, 10)].l21.re), im: 19'(st10_q[hop(13, 10)].l21.im)};
    c_b[C_W2BE] = st10_q[hop(13, 10)].w1e;

    c_a[C_K20T] = '{re: 19'(st4_q[hop(14, 4)].l10.re), im: 19'(st4_q[hop(14, 4)].l10.im)};
    c_b[C_K20T] = '{re: 20'(st10_q[hop(14, 10)].l21.re), im: 20'(st10_q[hop(14, 10)].l21.im)};

    c_a[C_N10] = '{re: 19'(st4_q[hop(14, 4)].l10.re), im: 19'(st4_q[hop(14, 4)].l10.im)};
    c_b[C_N10] = '{re: 20'(st4_q[hop(14, 4)].l10.re), im: 20'(st4_q[hop(14, 4)].l10.im)};

    c_a[C_N21] = '{re: 19'(st10_q[hop(15, 10)].l21.re), im: 19'(st10_q[hop(15, 10)].l21.im)};
    c_b[C_N21] = '{re: 20'(st10_q[hop(15, 10)].l21.re), im: 20'(st10_q[hop(15, 10)].l21.im)};

    c_a[C_NK20] = '{re: 19'(st15_q[hop(16, 15)].k20.re), im: 19'(st15_q[hop(16, 15)].k20.im)};
    c_b[C_NK20] = '{re: 20'(st15_q[hop(16, 15)].k20.re), im: 20'(st15_q[hop(16, 15)].k20.im)};

    c_a[C_X1M] = '{re: 19'(st10_q[hop(18, 10)].l21.re), im: 19'(st10_q[hop(18, 10)].l21.im)};
    c_b[C_X1M] = '{re: 20'(st17_q[hop(18, 17)].x2m.re), im: 20'(st17_q[hop(18, 17)].x2m.im)};

    c_a[C_X0BM] = '{re: 19'(st5_q[hop(18, 5)].l20.re), im: 19'(st5_q[hop(18, 5)].l20.im)};
    c_b[C_X0BM] = '{re: 20'(st17_q[hop(18, 17)].x2m.re), im: 20'(st17_q[hop(18, 17)].x2m.im)};

    c_a[C_X1E] = '{re: 19'(st10_q[hop(19, 10)].l21.re), im: 19'(st10_q[hop(19, 10)].l21.im)};
    c_b[C_X1E] = '{re: 20'(st18_q[hop(19, 18)].x2e.re), im: 20'(st18_q[hop(19, 18)].x2e.im)};

    c_a[C_X0AM] = '{re: 19'(st4_q[hop(20, 4)].l10.re), im: 19'(st4_q[hop(20, 4)].l10.im)};
    c_b[C_X0AM] = '{re: 20'(st19_q[hop(20, 19)].x1m.re), im: 20'(st19_q[hop(20, 19)].x1m.im)};

    c_a[C_X0BE] = '{re: 19'(st5_q[hop(20, 5)].l20.re), im: 19'(st5_q[hop(20, 5)].l20.im)};
    c_b[C_X0BE] = '{re: 20'(st18_q[hop(20, 18)].x2e.re), im: 20'(st18_q[hop(20, 18)].x2e.im)};

    c_a[C_X0AE] = '{re: 19'(st4_q[hop(21, 4)].l10.re), im: 19'(st4_q[hop(21, 4)].l10.im)};
    c_b[C_X0AE] = '{re: 20'(st20_q[hop(21, 20)].x1e.re), im: 20'(st20_q[hop(21, 20)].x1e.im)};
  end

  // COMPLEX ENGINES
  logic signed [39:0] c_engine_re [C_ENGINES];
  logic signed [39:0] c_engine_im [C_ENGINES];

  for (genvar e = 0; e < C_ENGINES; e++) begin : g_complex
    localparam logic [C_OPS-1:0] SERVED = c_mask(e);
    c19_t               a;
    c20_t               b;
    logic               conj;
    logic               coarse;
    logic signed [38:0] p_rr;
    logic signed [38:0] p_ii;
    logic signed [38:0] p_ri;
    logic signed [38:0] p_ir;
    logic               conj_q;
    logic               coarse_q;
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;

    always_comb begin
      a = '0;
      b = '0;
      conj = 1'b0;
      coarse = 1'b0;
      for (int i = 0; i < C_OPS; i++) begin
        if (SERVED[i] && vld[C_AT[i]]) begin
          a = a | c_a[i];
          b = b | c_b[i];
          conj = conj | C_CONJ[i];
          coarse = coarse | C_COARSE[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      p_rr <= a.re * b.re;
      p_ii <= a.im * b.im;
      p_ri <= a.re * b.im;
      p_ir <= a.im * b.re;
      conj_q <= conj;
      coarse_q <= coarse;
    end

    always_comb begin
      sum_re = conj_q ? 40'(p_rr) + 40'(p_ii) : 40'(p_rr) - 40'(p_ii);
      sum_im = conj_q ? 40'(p_ri) - 40'(p_ir) : 40'(p_ri) + 40'(p_ir);
      if (coarse_q) begin
        c_engine_re[e] = (sum_re + 40'sd32) >>> 6;
        c_engine_im[e] = (sum_im + 40'sd32) >>> 6;
      end else begin
        c_engine_re[e] = (sum_re + 40'sd8192) >>> 14;
        c_engine_im[e] = (sum_im + 40'sd8192) >>> 14;
      end
    end
  end

  logic signed [47:0] c_re [C_OPS];
  logic signed [47:0] c_im [C_OPS];

  for (genvar i = 0; i < C_OPS; i++) begin : g_complex_result
    assign c_re[i] = 48'(c_engine_re[c_engine(i)]);
    assign c_im[i] = 48'(c_engine_im[c_engine(i)]);
  end

  // DIVIDER ENGINE OPERANDS
  logic signed [19:0] d_value [D_OPS][2];
  recip_t             d_recip [D_OPS][2];

  always_comb begin
    front_t f;
    prior_t p;

    f = front_q[hop(3, 0)];
    d_value[D_L10][0] = 20'(f.a10.re);
    d_value[D_L10][1] = 20'(f.a10.im);
    d_recip[D_L10][0] = recip;
    d_recip[D_L10][1] = recip;

    f = front_q[hop(4, 0)];
    d_value[D_L20][0] = 20'(f.a20.re);
    d_value[D_L20][1] = 20'(f.a20.im);
    d_recip[D_L20][0] = st3_q[hop(4, 3)].r0;
    d_recip[D_L20][1] = st3_q[hop(4, 3)].r0;

    f = front_q[hop(6, 0)];
    d_value[D_S0E][0] = 20'(f.e0.re);
    d_value[D_S0E][1] = 20'(f.e0.im);
    d_recip[D_S0E][0] = st3_q[hop(6, 3)].r0;
    d_recip[D_S0E][1] = st3_q[hop(6, 3)].r0;

    d_value[D_S0M][0] = st2_q[hop(7, 2)].w0m.re;
    d_value[D_S0M][1] = st2_q[hop(7, 2)].w0m.im;
    d_recip[D_S0M][0] = st3_q[hop(7, 3)].r0;
    d_recip[D_S0M][1] = st3_q[hop(7, 3)].r0;

    d_value[D_L21][0] = 20'(st7_q[hop(9, 7)].a21p.re);
    d_value[D_L21][1] = 20'(st7_q[hop(9, 7)].a21p.im);
    d_recip[D_L21][0] = recip;
    d_recip[D_L21][1] = recip;

    p = prior_q[hop(10, 0)];
    d_value[D_R1][0] = 20'(p.rho0);
    d_value[D_R1][1] = 20'(p.rho1);
    d_recip[D_R1][0] = st9_q[hop(10, 9)].r1;
    d_recip[D_R1][1] = st9_q[hop(10, 9)].r1;

    d_value[D_S1E][0] = st10_q[hop(13, 10)].w1e.re;
    d_value[D_S1E][1] = st10_q[hop(13, 10)].w1e.im;
    d_recip[D_S1E][0] = st9_q[hop(13, 9)].r1;
    d_recip[D_S1E][1] = st9_q[hop(13, 9)].r1;

    d_value[D_S1M][0] = st9_q[hop(15, 9)].w1m.re;
    d_value[D_S1M][1] = st9_q[hop(15, 9)].w1m.im;
    d_recip[D_S1M][0] = st9_q[hop(15, 9)].r1;
    d_recip[D_S1M][1] = st9_q[hop(15, 9)].r1;

    d_value[D_S2M][0] = st13_q[hop(16, 13)].w2m.re;
    d_value[D_S2M][1] = st13_q[hop(16, 13)].w2m.im;
    d_recip[D_S2M][0] = recip;
    d_recip[D_S2M][1] = recip;

    p = prior_q[hop(16, 0)];
    d_value[D_R2A][0] = 20'(p.rho0);
    d_value[D_R2A][1] = 20'(p.rho1);
    d_recip[D_R2A][0] = recip;
    d_recip[D_R2A][1] = recip;

    d_value[D_S2E][0] = st14_q[hop(17, 14)].w2e.re;
    d_value[D_S2E][1] = st14_q[hop(17, 14)].w2e.im;
    d_recip[D_S2E][0] = st16_q[hop(17, 16)].r2;
    d_recip[D_S2E][1] = st16_q[hop(17, 16)].r2;

    p = prior_q[hop(18, 0)];
    d_value[D_R2B][0] = 20'(p.rho0);
    d_value[D_R2B][1] = 20'(p.rho2);
    d_recip[D_R2B][0] = st3_q[hop(18, 3)].r0;
    d_recip[D_R2B][1] = st16_q[hop(18, 16)].r2;
  end

  // DIVIDER ENGINES
  logic signed [33:0] d_engine_out [D_ENGINES][2];

  for (genvar e = 0; e < D_ENGINES; e++) begin : g_divider
    localparam logic [D_OPS-1:0] SERVED = d_mask(e);
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic signed [19:0] value;
      recip_t             operand;
      logic               factor;
      logic signed [10:0] mantissa;
      logic [4:0]         shift;
      logic signed [30:0] product_q;
      logic [4:0]         shift_q;
      logic signed [33:0] twice;
      logic signed [33:0] bias;

      always_comb begin
        value = '0;
        operand = '0;
        factor = 1'b0;
        for (int i = 0; i < D_OPS; i++) begin
          if (SERVED[i] && vld[D_AT[i]]) begin
            value = value | d_value[i][half];
            operand = operand | d_recip[i][half];
            factor = factor | D_FACTOR[i];
          end
        end
        mantissa = {1'b0, operand.mantissa};
        shift = factor ? operand.length - 5'd5 : operand.length - 5'd1;
      end

      always_ff @(posedge clk) begin
        product_q <= value * mantissa;
        shift_q <= shift;
      end

      // The result is rnd(p, shift - 1), written as (2p + 2^(shift-1)) >> shift so that
      // the left shift of a 5-bit pivot length (shift 0) needs no separate path.
      always_comb begin
        twice = 34'(product_q) <<< 1;
        bias = shift_q == 5'd0 ? 34'sd0 : 34'sd1 <<< (shift_q - 5'd1);
        d_engine_out[e][half] = (twice + bias) >>> shift_q;
      end
    end
  end

  logic signed [47:0] d_out [D_OPS][2];

  for (genvar i = 0; i < D_OPS; i++) begin : g_divider_result
    assign d_out[i][0] = 48'(d_engine_out[d_engine(i)][0]);
    assign d_out[i][1] = 48'(d_engine_out[d_engine(i)][1]);
  end

  // PRODUCT ENGINE OPERANDS
  logic signed [22:0] p_a [P_OPS][2];
  logic signed [15:0] p_b [P_OPS][2];

  always_comb begin
    prior_t p;

    p_a[P_PB][0] = 23'(st15_q[hop(17, 15)].n10);
    p_b[P_PB][0] = 16'(st11_q[hop(17, 11)].r01);
    p_a[P_PB][1] = '0;
    p_b[P_PB][1] = '0;

    p_a[P_PA][0] = 23'(st16_q[hop(18, 16)].n21);
    p_b[P_PA][0] = 16'(st17_q[hop(18, 17)].r12);
    p_a[P_PA][1] = 23'(st17_q[hop(18, 17)].nk20);
    p_b[P_PA][1] = 16'(st17_q[hop(18, 17)].r02);

    p = prior_q[hop(20, 0)];
    p_a[P_OFF1][0] = 23'(p.mean1.re);
    p_a[P_OFF1][1] = 23'(p.mean1.im);
    p_b[P_OFF1][0] = 16'(st19_q[hop(20, 19)].qc1);
    p_b[P_OFF1][1] = 16'(st19_q[hop(20, 19)].qc1);

    p = prior_q[hop(21, 0)];
    p_a[P_OFF0][0] = 23'(p.mean0.re);
    p_a[P_OFF0][1] = 23'(p.mean0.im);
    p_b[P_OFF0][0] = 16'(st20_q[hop(21, 20)].qc0);
    p_b[P_OFF0][1] = 16'(st20_q[hop(21, 20)].qc0);

    p = prior_q[hop(22, 0)];
    p_a[P_OFF2][0] = 23'(p.mean2.re);
    p_a[P_OFF2][1] = 23'(p.mean2.im);
    p_b[P_OFF2][0] = 16'(st19_q[hop(22, 19)].qc2);
    p_b[P_OFF2][1] = 16'(st19_q[hop(22, 19)].qc2);
  end

  // PRODUCT ENGINES
  logic signed [38:0] p_engine_out [P_ENGINES][2];

  for (genvar e = 0; e < P_ENGINES; e++) begin : g_product
    localparam logic [P_OPS-1:0] SERVED = p_mask(e);
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic signed [22:0] a;
      logic signed [15:0] b;
      logic               factor;
      logic signed [38:0] product_q;
      logic               factor_q;

      always_comb begin
        a = '0;
        b = '0;
        factor = 1'b0;
        for (int i = 0; i < P_OPS; i++) begin
          if (SERVED[i] && vld[P_AT[i]]) begin
            a = a | p_a[i][half];
            b = b | p_b[i][half];
            factor = factor | P_FACTOR[i];
          end
        end
      end

      always_ff @(posedge clk) begin
        product_q <= a * b;
        factor_q <= factor;
      end

      assign p_engine_out[e][half] = factor_q ? (product_q + 39'sd8192) >>> 14 : (product_q + 39'sd512) >>> 10;
    end
  end

  logic signed [47:0] p_out [P_OPS][2];

  for (genvar i = 0; i < P_OPS; i++) begin : g_product_result
    assign p_out[i][0] = 48'(p_engine_out[p_engine(i)][0]);
    assign p_out[i][1] = 48'(p_engine_out[p_engine(i)][1]);
  end

  // RESULT STAGES
  always_comb begin
    front_t f;
    c20_t   w;
    c18_t   rounded;

    // RHS of the mean solve
    f = front_q[hop(2, 0)];
    st2_new.w0m.re = 20'(clip(48'(f.z0.re) + c_re[C_RHSM0], 20));
    st2_new.w0m.im = 20'(clip(48'(f.z0.im) + c_im[C_RHSM0], 20));

    st3_new.r0 = recip;

    f = front_q[hop(4, 0)];
    st4_new.rm2.re = 20'(clip(48'(f.z2.re) + c_re[C_RHSM2], 20));
    st4_new.rm2.im = 20'(clip(48'(f.z2.im) + c_im[C_RHSM2], 20));
    st4_new.l10.re = 18'(clip(d_out[D_L10][0], 18));
    st4_new.l10.im = 18'(clip(d_out[D_L10][1], 18));

    st5_new.l20.re = 18'(clip(d_out[D_L20][0], 18));
    st5_new.l20.im = 18'(clip(d_out[D_L20][1], 18));

    // second pivot
    f = front_q[hop(6, 0)];
    pivot1 = clamp_pivot(48'(f.diag1) - c_re[C_D1T]);

    f = front_q[hop(7, 0)];
    st7_new.a21p.re = 19'(clip(48'(f.a21.re) - clip(c_re[C_A21T], 19), 19));
    st7_new.a21p.im = 19'(clip(48'(f.a21.im) - clip(c_im[C_A21T], 19), 19));
    st7_new.s0e.re = 18'(clip(d_out[D_S0E][0], 18));
    st7_new.s0e.im = 18'(clip(d_out[D_S0E][1], 18));

    f = front_q[hop(8, 0)];
    st8_new.rm1.re = 20'(clip(48'(f.z1.re) + c_re[C_RHSM1], 20));
    st8_new.rm1.im = 20'(clip(48'(f.z1.im) + c_im[C_RHSM1], 20));
    st8_new.e2 = 24'(48'(f.diag2) - c_re[C_D2A]);
    st8_new.s0m.re = 18'(clip(d_out[D_S0M][0], 18));
    st8_new.s0m.im = 18'(clip(d_out[D_S0M][1], 18));

    // forward solve, first column
    w = st8_q[hop(9, 8)].rm1;
    st9_new.w1m.re = 20'(clip(48'(w.re) - clip(c_re[C_W1M], 20), 20));
    st9_new.w1m.im = 20'(clip(48'(w.im) - clip(c_im[C_W1M], 20), 20));
    w = st4_q[hop(9, 4)].rm2;
    st9_new.t2m.re = 20'(clip(48'(w.re) - clip(c_re[C_W2AM], 20), 20));
    st9_new.t2m.im = 20'(clip(48'(w.im) - clip(c_im[C_W2AM], 20), 20));
    st9_new.r1 = recip;

    f = front_q[hop(10, 0)];
    st10_new.w1e.re = 20'(clip(48'(f.e1.re) - clip(c_re[C_W1E], 20), 20));
    st10_new.w1e.im = 20'(clip(48'(f.e1.im) - clip(c_im[C_W1E], 20), 20));
    st10_new.t2e.re = 20'(clip(48'(f.e2.re) - clip(c_re[C_W2AE], 20), 20));
    st10_new.t2e.im = 20'(clip(48'(f.e2.im) - clip(c_im[C_W2AE], 20), 20));
    st10_new.l21.re = 18'(clip(d_out[D_L21][0], 18));
    st10_new.l21.im = 18'(clip(d_out[D_L21][1], 18));

    st11_new.r01 = ratio(d_out[D_R1][0]);
    st11_new.r11 = ratio(d_out[D_R1][1]);

    // third pivot
    st12_new.e2b = 24'(48'(st8_q[hop(12, 8)].e2) - c_re[C_D2B]);
    pivot2 = clamp_pivot(48'(st12_q[hop(13, 12)].e2b));

    // forward solve, second column
    w = st9_q[hop(13, 9)].t2m;
    st13_new.w2m.re = 20'(clip(48'(w.re) - clip(c_re[C_W2BM], 20), 20));
    st13_new.w2m.im = 20'(clip(48'(w.im) - clip(c_im[C_W2BM], 20), 20));

    w = st10_q[hop(14, 10)].t2e;
    st14_new.w2e.re = 20'(clip(48'(w.re) - clip(c_re[C_W2BE], 20), 20));
    st14_new.w2e.im = 20'(clip(48'(w.im) - clip(c_im[C_W2BE], 20), 20));
    st14_new.s1e.re = 18'(clip(d_out[D_S1E][0], 18));
    st14_new.s1e.im = 18'(clip(d_out[D_S1E][1], 18));

    // inverse diagonal factors
    st15_new.k20.re = 18'(clip(clip(c_re[C_K20T], 18) - 48'(st5_q[hop(15, 5)].l20.re), 18));
    st15_new.k20.im = 18'(clip(clip(c_im[C_K20T], 18) - 48'(st5_q[hop(15, 5)].l20.im), 18));
    st15_new.n10 = 22'(c_re[C_N10]);

    st16_new.n21 = 22'(c_re[C_N21]);
    st16_new.s1m.re = 18'(clip(d_out[D_S1M][0], 18));
    st16_new.s1m.im = 18'(clip(d_out[D_S1M][1], 18));
    st16_new.r2 = recip;

    st17_new.nk20 = 22'(c_re[C_NK20]);
    st17_new.x2m.re = 18'(clip(d_out[D_S2M][0], 18));
    st17_new.x2m.im = 18'(clip(d_out[D_S2M][1], 18));
    st17_new.r02 = ratio(d_out[D_R2A][0]);
    st17_new.r12 = ratio(d_out[D_R2A][1]);

    st18_new.x2e.re = 18'(clip(d_out[D_S2E][0], 18));
    st18_new.x2e.im = 18'(clip(d_out[D_S2E][1], 18));
    st18_new.t2 = 24'(p_out[P_PB][0]);

    // back substitution
    rounded.re = 18'(clip(c_re[C_X1M], 18));
    rounded.im = 18'(clip(c_im[C_X1M], 18));
    st19_new.x1m.re = 18'(clip(48'(st16_q[hop(19, 16)].s1m.re) - 48'(rounded.re), 18));
    st19_new.x1m.im = 18'(clip(48'(st16_q[hop(19, 16)].s1m.im) - 48'(rounded.im), 18));
    st19_new.bm.re = 18'(clip(c_re[C_X0BM], 18));
    st19_new.bm.im = 18'(clip(c_im[C_X0BM], 18));
    st19_new.r00 = ratio(d_out[D_R2B][0]);
    st19_new.qc2 = gain_limit(25'(ratio(d_out[D_R2B][1])));
    st19_new.qc1 = gain_limit(25'(st11_q[hop(19, 11)].r11) + 25'(p_out[P_PA][0]));
    st19_new.t3 = 24'(p_out[P_PA][1]);

    rounded.re = 18'(clip(c_re[C_X1E], 18));
    rounded.im = 18'(clip(c_im[C_X1E], 18));
    st20_new.x1e.re = 18'(clip(48'(st14_q[hop(20, 14)].s1e.re) - 48'(rounded.re), 18));
    st20_new.x1e.im = 18'(clip(48'(st14_q[hop(20, 14)].s1e.im) - 48'(rounded.im), 18));
    st20_new.qc0 = gain_limit(25'(st19_q[hop(20, 19)].r00) + 25'(st18_q[hop(20, 18)].t2) + 25'(st19_q[hop(20, 19)].t3));

    rounded.re = 18'(clip(c_re[C_X0AM], 18));
    rounded.im = 18'(clip(c_im[C_X0AM], 18));
    st21_new.um.re = 18'(clip(48'(st8_q[hop(21, 8)].s0m.re) - 48'(rounded.re), 18));
    st21_new.um.im = 18'(clip(48'(st8_q[hop(21, 8)].s0m.im) - 48'(rounded.im), 18));
    st21_new.be.re = 18'(clip(c_re[C_X0BE], 18));
    st21_new.be.im = 18'(clip(c_im[C_X0BE], 18));
    st21_new.off1.re = 16'(p_out[P_OFF1][0]);
    st21_new.off1.im = 16'(p_out[P_OFF1][1]);

    rounded.re = 18'(clip(c_re[C_X0AE], 18));
    rounded.im = 18'(clip(c_im[C_X0AE], 18));
    st22_new.ue.re = 18'(clip(48'(st7_q[hop(22, 7)].s0e.re) - 48'(rounded.re), 18));
    st22_new.ue.im = 18'(clip(48'(st7_q[hop(22, 7)].s0e.im) - 48'(rounded.im), 18));
    st22_new.off0.re = 16'(p_out[P_OFF0][0]);
    st22_new.off0.im = 16'(p_out[P_OFF0][1]);
  end

  // OUTPUT REGISTERS
  c16_t        f_new [3];
  c16_t        c_new [3];
  logic [14:0] qc [3];

  always_comb begin
    st17_t a;
    st18_t b;
    st19_t c;
    st20_t d;
    st21_t g;
    st22_t k;
    c18_t  x0m;

    a = st17_q[hop(23, 17)];
    b = st18_q[hop(23, 18)];
    c = st19_q[hop(23, 19)];
    d = st20_q[hop(23, 20)];
    g = st21_q[hop(23, 21)];
    k = st22_q[hop(23, 22)];

    x0m.re = 18'(clip(48'(g.um.re) - 48'(c.bm.re), 18));
    x0m.im = 18'(clip(48'(g.um.im) - 48'(c.bm.im), 18));
    f_new[0].re = 16'(clip(48'(x0m.re) - 48'(k.off0.re), 16));
    f_new[0].im = 16'(clip(48'(x0m.im) - 48'(k.off0.im), 16));
    f_new[1].re = 16'(clip(48'(c.x1m.re) - 48'(g.off1.re), 16));
    f_new[1].im = 16'(clip(48'(c.x1m.im) - 48'(g.off1.im), 16));
    f_new[2].re = 16'(clip(48'(a.x2m.re) - p_out[P_OFF2][0], 16));
    f_new[2].im = 16'(clip(48'(a.x2m.im) - p_out[P_OFF2][1], 16));

    c_new[0].re = 16'(clip(clip(48'(k.ue.re) - 48'(g.be.re), 18), 16));
    c_new[0].im = 16'(clip(clip(48'(k.ue.im) - 48'(g.be.im), 18), 16));
    c_new[1].re = 16'(clip(48'(d.x1e.re), 16));
    c_new[1].im = 16'(clip(48'(d.x1e.im), 16));
    c_new[2].re = 16'(clip(48'(b.x2e.re), 16));
    c_new[2].im = 16'(clip(48'(b.x2e.im), 16));

    qc[0] = d.qc0;
    qc[1] = c.qc1;
    qc[2] = c.qc2;
  end

  always_ff @(posedge clk) begin
    if (vld[LATENCY-1]) begin
      for (int m = 0; m < 3; m++) begin
        filter_f[32 * m +: 16] <= f_new[m].re;
        filter_f[32 * m + 16 +: 16] <= f_new[m].im;
        filter_c[32 * m +: 16] <= c_new[m].re;
        filter_c[32 * m + 16 +: 16] <= c_new[m].im;
        gains[15 * m +: 15] <= 15'd16384 - qc[m];
        thresholds[12 * m +: 12] <= 12'((15'd16388 - qc[m]) >> 3);
      end
      out_meta <= pass_q[hop(LATENCY - 1, 0)].meta;
      gram_out <= pass_q[hop(LATENCY - 1, 0)].gram;
      mf_out <= pass_q[hop(LATENCY - 1, 0)].mf;
    end
  end

endmodule
