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
  // Offsets count cycles from in_valid. An operation issued at offset t has its
  // operands registered at the end of t - 1, its engine registers the products
  // at the end of t, and the rounded result is saturated and stored at the end
  // of t + 1. The complex and product engines register two carry-save rows.
  // An operand stored at t - 2 or earlier is read from its hold register. One
  // stored at t - 1 comes straight from the result stage, which the pivot chain
  // and the back substitution need: l10 into D1T, l20 into A21T, l21 into D2B,
  // k20 into NK20, x2 into X1M, X0BM, X1E and X0BE, x1 into X0AM and X0AE,
  // n10, nk20, r02, r12, q1 and q0 into the product engine, and rm1 as the
  // addend of W1M.
  // Operations whose offsets share a residue modulo SLOT go to different
  // engines, the first to engine 0 and so on. RE passes issue on a grid of
  // SLOT cycles, so two operations on one engine never meet.
  //
  //   reciprocal       pivot d0 @1, d1 @7, d2 @14, result two cycles later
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
  //   complex          three products, a b or conj(a) b, rounded by 14
  //   D1T   5          conj(l10) a10                  0 0 0
  //   A21T  6          conj(a10) l20                  0 0 0
  //   D2A   7          conj(l20) a20                  0 0 0
  //   W1M   8          l10 w0 mean                    0 0 0
  //   W2AM  8          l20 w0 mean                    1 1 1
  //   W1E   9          l10 w0 enum                    1 0 0
  //   W2AE  9          l20 w0 enum                    2 1 1
  //   D2B   11         conj(l21) a21'                 1 0 0
  //   W2BM  12         l21 w1 mean                    2 0 0
  //   W2BE  13         l21 w1 enum                    3 1 0
  //   K20T  14         l10 l21                        1 1 0
  //   N10   14         conj(l10) l10                  2 2 1
  //   N21   15         conj(l21) l21                  2 1 0
  //   NK20  16         conj(k20) k20                  3 2 0
  //   X1M   18         conj(l21) x2 mean              3 0 0
  //   X0BM  18         conj(l20) x2 mean              4 1 1
  //   X1E   19         conj(l21) x2 enum              3 1 0
  //   X0BE  19         conj(l20) x2 enum              4 2 1
  //   X0AM  20         conj(l10) x1 mean              4 1 0
  //   X0AE  21         conj(l10) x1 enum              4 2 1
  //
  //   product          two real products, rounded by 14, 10 or 6
  //   RHSM0 1          rho0 mean0                     1 0 0
  //   RHSM2 3          rho2 mean2                     1 0 0
  //   RHSM1 7          rho1 mean1                     0 0 0
  //   PB    16         |l10|^2 R01                    0 0 0
  //   PA    18         |l21|^2 R12, |k20|^2 R02       0 0 0
  //   OFF1  20         q1 mean1                       1 0 0
  //   OFF0  21         q0 mean0                       0 0 0
  //   OFF2  22         q2 mean2                       1 0 0
  //
  //   engines          LANES 4   LANES 2   LANES 1
  //   divider          3         2         2          two 20 x 11 multipliers each
  //   complex          5         3         2          two sums of two 19 x 20 products each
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
  // Saturation tests the bits above the target width instead of comparing, so
  // it adds a few gate levels rather than another carry chain.
  function automatic logic fits(input logic signed [47:0] value, input int width);
    logic signed [47:0] high;
    high = value >>> (width - 1);
    return high == 48'sd0 || high == -48'sd1;
  endfunction

  function automatic logic signed [47:0] clip(input logic signed [47:0] value, input int width);
    logic signed [47:0] top;
    top = (48'sd1 <<< (width - 1)) - 48'sd1;
    if (fits(value, width)) begin
      return value;
    end
    return value[47] ? -top - 48'sd1 : top;
  endfunction

  function automatic logic signed [47:0] difference(input logic signed [47:0] a, input logic signed [47:0] b);
    return add3(a, ~b, 48'sd1);
  endfunction

  // CARRY-SAVE AND PREFIX ADDERS
  // Products and the sums of the busy stages are written as carry-save trees and Kogge-Stone adders,
  // since the flow maps plain additions to long ripple carries.
  typedef struct packed {
    logic [47:0] sum;
    logic [47:0] carry;
  } redundant_t;

  function automatic redundant_t compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    redundant_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic logic signed [47:0] prefix_add(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 48; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    return (a ^ b) ^ (generate_bits << 1);
  endfunction

  function automatic logic signed [47:0] add3(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    redundant_t level;
    level = compress(a, b, c);
    return prefix_add(level.sum, level.carry);
  endfunction

  function automatic logic signed [47:0] add4(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c,
                                              input logic [47:0] d);
    redundant_t first;
    redundant_t second;
    first = compress(a, b, c);
    second = compress(first.sum, first.carry, d);
    return prefix_add(second.sum, second.carry);
  endfunction

  // a b for a b of width bits: one row per bit of b, the sign row inverted with its +1 as a row
  // of its own, reduced three to two per level
  function automatic redundant_t product_rows(input logic signed [47:0] a, input logic signed [47:0] b,
                                              input int width);
    logic [47:0] rows [24];
    redundant_t  level;
    int          count;
    int          next;
    for (int i = 0; i < 24; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < width - 1; i++) begin
      rows[i] = (a <<< i) & {48{b[i]}};
    end
    rows[width - 1] = ~(a <<< (width - 1)) & {48{b[width - 1]}};
    rows[width] = 48'(b[width - 1]);
    count = width + 1;
    for (int round = 0; round < 8; round++) begin
      if (count > 2) begin
        next = 0;
        for (int j = 0; j < 24; j += 3) begin
          if (j + 2 < count) begin
            level = compress(rows[j], rows[j + 1], rows[j + 2]);
            rows[next] = level.sum;
            rows[next + 1] = level.carry;
            next += 2;
          end
        end
        for (int j = 0; j < 24; j++) begin
          if (j >= count - count % 3 && j < count) begin
            rows[next] = rows[j];
            next++;
          end
        end
        count = next;
      end
    end
    level.sum = rows[0];
    level.carry = rows[1];
    return level;
  endfunction

  function automatic logic signed [47:0] times(input logic signed [47:0] a, input logic signed [47:0] b,
                                               input int width);
    redundant_t product;
    product = product_rows(a, b, width);
    return prefix_add(product.sum, product.carry);
  endfunction

  // saturation to 18, 19 or 20 bits by a one-hot width, none for width 0
  function automatic logic signed [25:0] saturate(input logic signed [47:0] value, input logic [2:0] width);
    if (width[0] && !fits(value, 18)) begin
      return value[47] ? -26'sd131072 : 26'sd131071;
    end
    if (width[1] && !fits(value, 19)) begin
      return value[47] ? -26'sd262144 : 26'sd262143;
    end
    if (width[2] && !fits(value, 20)) begin
      return value[47] ? -26'sd524288 : 26'sd524287;
    end
    return 26'(value);
  endfunction

  function automatic logic [14:0] ratio(input logic signed [47:0] value);
    if (value[47]) begin
      return 15'd0;
    end
    if (value[46:15] != '0) begin
      return 15'd32767;
    end
    return value[14:0];
  endfunction

  function automatic logic [14:0] gain_limit(input logic [24:0] value);
    return value[24:15] != '0 || (value[14] && value[13:0] != '0) ? 15'd16384 : value[14:0];
  endfunction

  function automatic logic [17:0] usat18(input logic signed [47:0] value);
    if (value[47]) begin
      return 18'd0;
    end
    if (value[46:18] != '0) begin
      return 18'd262143;
    end
    return value[17:0];
  endfunction

  function automatic logic [17:0] clamp_pivot(input logic signed [47:0] value);
    if (value[47] || value[46:4] == '0) begin
      return 18'd16;
    end
    if (value[46:18] != '0) begin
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

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // VALID PIPELINE
  // The chain loads kept copies, one per engine, hold chain and the output register, so a
  // valid bit drives one group of loads. Yosys merges equal flops within a module and slang
  // drops keep on a register, so the copies are a module of their own that is not flattened.
  logic [LATENCY:0] vld;

  assign vld[0] = in_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      vld[LATENCY:1] <= '0;
    end else begin
      vld[LATENCY:1] <= vld[LATENCY-1:0];
    end
  end

  assign out_valid = vld[LATENCY];

  // The engines are shared by residue modulo SLOT, so an RE pass that leaves the SLOT grid corrupts older passes.
  // The check waits for a reset to have cleared the valid pipeline, since flops start undefined. Its enable
  // starts at 0 so that a random power-up state never arms it before the first reset.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && !reset_q) begin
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
    logic [17:0] diag1_gram;
    logic [17:0] diag2_gram;
    c18_t        z0;
    c18_t        z1;
    c18_t        z2;
  } front_t;

  typedef struct packed {
    c19_t e0;
    c19_t e1;
    c19_t e2;
  } column_t;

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
    logic [23:0] t2;
  } st17_t;

  typedef struct packed {
    c18_t x2e;
  } st18_t;

  typedef struct packed {
    c18_t        x1m;
    c18_t        bm;
    logic [14:0] r00;
    logic [14:0] qc2;
    logic [14:0] qc1;
    logic [24:0] t23;            // t2 + t3
  } st19_t;

  typedef struct packed {
    c18_t        x1e;
    c18_t        be;
    logic [14:0] qc0;
  } st20_t;

  typedef struct packed {
    c18_t um;
    c16_t off1;
  } st21_t;

  typedef struct packed {
    c18_t ue;
    c16_t off0;
  } st22_t;

  // STAGE HOLD CHAINS
  localparam int FRONT_N = hops(8, 0);
  localparam int COLUMN_N = hops(10, 0);
  localparam int PRIOR_N = hops(22, 0);
  localparam int PASS_N = hops(23, 0);
  localparam int ST2_N = hops(8, 2);
  localparam int ST3_N = hops(18, 3);
  localparam int ST4_N = hops(21, 4);
  localparam int ST5_N = hops(19, 5);
  localparam int ST7_N = hops(22, 7);
  localparam int ST8_N = hops(21, 8);
  localparam int ST9_N = hops(15, 9);
  localparam int ST10_N = hops(19, 10);
  localparam int ST11_N = hops(19, 11);
  localparam int ST12_N = hops(14, 12);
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
  column_t column_new;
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

  front_t [FRONT_N-1:0]  front_q;
  front_t [FRONT_N-1:0]  front_d;
  column_t [COLUMN_N-1:0] column_q;
  column_t [COLUMN_N-1:0] column_d;
  prior_t [PRIOR_N-1:0]  prior_q;
  prior_t [PRIOR_N-1:0]  prior_d;
  pass_t [PASS_N-1:0]    pass_q;
  pass_t [PASS_N-1:0]    pass_d;
  st2_t [ST2_N-1:0]      st2_q;
  st2_t [ST2_N-1:0]      st2_d;
  st3_t [ST3_N-1:0]      st3_q;
  st3_t [ST3_N-1:0]      st3_d;
  st4_t [ST4_N-1:0]      st4_q;
  st4_t [ST4_N-1:0]      st4_d;
  st5_t [ST5_N-1:0]      st5_q;
  st5_t [ST5_N-1:0]      st5_d;
  st7_t [ST7_N-1:0]      st7_q;
  st7_t [ST7_N-1:0]      st7_d;
  st8_t [ST8_N-1:0]      st8_q;
  st8_t [ST8_N-1:0]      st8_d;
  st9_t [ST9_N-1:0]      st9_q;
  st9_t [ST9_N-1:0]      st9_d;
  st10_t [ST10_N-1:0]    st10_q;
  st10_t [ST10_N-1:0]    st10_d;
  st11_t [ST11_N-1:0]    st11_q;
  st11_t [ST11_N-1:0]    st11_d;
  st12_t [ST12_N-1:0]    st12_q;
  st12_t [ST12_N-1:0]    st12_d;
  st13_t [ST13_N-1:0]    st13_q;
  st13_t [ST13_N-1:0]    st13_d;
  st14_t [ST14_N-1:0]    st14_q;
  st14_t [ST14_N-1:0]    st14_d;
  st15_t [ST15_N-1:0]    st15_q;
  st15_t [ST15_N-1:0]    st15_d;
  st16_t [ST16_N-1:0]    st16_q;
  st16_t [ST16_N-1:0]    st16_d;
  st17_t [ST17_N-1:0]    st17_q;
  st17_t [ST17_N-1:0]    st17_d;
  st18_t [ST18_N-1:0]    st18_q;
  st18_t [ST18_N-1:0]    st18_d;
  st19_t [ST19_N-1:0]    st19_q;
  st19_t [ST19_N-1:0]    st19_d;
  st20_t [ST20_N-1:0]    st20_q;
  st20_t [ST20_N-1:0]    st20_d;
  st21_t [ST21_N-1:0]    st21_q;
  st21_t [ST21_N-1:0]    st21_d;
  st22_t [ST22_N-1:0]    st22_q;
  st22_t [ST22_N-1:0]    st22_d;

  // HOLD CHAIN VALIDS
  function automatic int stage_count(input int stage);
    case (stage)
      2: return ST2_N;
      3: return ST3_N;
      4: return ST4_N;
      5: return ST5_N;
      7: return ST7_N;
      8: return ST8_N;
      9: return ST9_N;
      10: return ST10_N;
      11: return ST11_N;
      12: return ST12_N;
      13: return ST13_N;
      14: return ST14_N;
      15: return ST15_N;
      16: return ST16_N;
      17: return ST17_N;
      18: return ST18_N;
      19: return ST19_N;
      20: return ST20_N;
      21: return ST21_N;
      22: return ST22_N;
      default: return 0;
    endcase
  endfunction

  function automatic logic [LATENCY:0] chain_bits(input int written, input int count);
    logic [LATENCY:0] bits;
    bits = '0;
    for (int h = 0; h < count; h++) begin
      bits[written + h * SLOT] = 1'b1;
    end
    return bits;
  endfunction

  logic [LATENCY:0] front_valid;
  logic [LATENCY:0] column_valid;
  logic [LATENCY:0] prior_valid;
  logic [LATENCY:0] pass_valid;
  logic [LATENCY:0] stage_valid [2:22];

  mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(chain_bits(0, FRONT_N) >> 1))) u_front_valid (
    .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(front_valid[LATENCY:1])
  );
  mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(chain_bits(0, COLUMN_N) >> 1))) u_column_valid (
    .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(column_valid[LATENCY:1])
  );
  mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(chain_bits(0, PRIOR_N) >> 1))) u_prior_valid (
    .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(prior_valid[LATENCY:1])
  );
  mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(chain_bits(0, PASS_N) >> 1))) u_pass_valid (
    .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(pass_valid[LATENCY:1])
  );
  assign front_valid[0] = vld[0];
  assign column_valid[0] = vld[0];
  assign prior_valid[0] = vld[0];
  assign pass_valid[0] = vld[0];

  for (genvar n = 2; n < 23; n++) begin : g_stage_valid
    if (stage_count(n) > 0) begin : g_copy
      mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(chain_bits(n, stage_count(n)) >> 1))) u_valid (
        .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(stage_valid[n][LATENCY:1])
      );
      assign stage_valid[n][0] = 1'b0;
    end else begin : g_none
      assign stage_valid[n] = '0;
    end
  end

  always_comb begin
    front_d = front_q;
    if (vld[0]) front_d[0] = front_new;
    for (int h = 1; h < FRONT_N; h++) if (front_valid[h * SLOT]) front_d[h] = front_q[h - 1];

    column_d = column_q;
    if (vld[0]) column_d[0] = column_new;
    for (int h = 1; h < COLUMN_N; h++) if (column_valid[h * SLOT]) column_d[h] = column_q[h - 1];

    prior_d = prior_q;
    if (vld[0]) prior_d[0] = prior_new;
    for (int h = 1; h < PRIOR_N; h++) if (prior_valid[h * SLOT]) prior_d[h] = prior_q[h - 1];

    pass_d = pass_q;
    if (vld[0]) pass_d[0] = pass_new;
    for (int h = 1; h < PASS_N; h++) if (pass_valid[h * SLOT]) pass_d[h] = pass_q[h - 1];

    st2_d = st2_q;
    if (stage_valid[2][2]) st2_d[0] = st2_new;
    for (int h = 1; h < ST2_N; h++) if (stage_valid[2][2 + h * SLOT]) st2_d[h] = st2_q[h - 1];

    st3_d = st3_q;
    if (stage_valid[3][3]) st3_d[0] = st3_new;
    for (int h = 1; h < ST3_N; h++) if (stage_valid[3][3 + h * SLOT]) st3_d[h] = st3_q[h - 1];

    st4_d = st4_q;
    if (stage_valid[4][4]) st4_d[0] = st4_new;
    for (int h = 1; h < ST4_N; h++) if (stage_valid[4][4 + h * SLOT]) st4_d[h] = st4_q[h - 1];

    st5_d = st5_q;
    if (stage_valid[5][5]) st5_d[0] = st5_new;
    for (int h = 1; h < ST5_N; h++) if (stage_valid[5][5 + h * SLOT]) st5_d[h] = st5_q[h - 1];

    st7_d = st7_q;
    if (stage_valid[7][7]) st7_d[0] = st7_new;
    for (int h = 1; h < ST7_N; h++) if (stage_valid[7][7 + h * SLOT]) st7_d[h] = st7_q[h - 1];

    st8_d = st8_q;
    if (stage_valid[8][8]) st8_d[0] = st8_new;
    for (int h = 1; h < ST8_N; h++) if (stage_valid[8][8 + h * SLOT]) st8_d[h] = st8_q[h - 1];

    st9_d = st9_q;
    if (stage_valid[9][9]) st9_d[0] = st9_new;
    for (int h = 1; h < ST9_N; h++) if (stage_valid[9][9 + h * SLOT]) st9_d[h] = st9_q[h - 1];

    st10_d = st10_q;
    if (stage_valid[10][10]) st10_d[0] = st10_new;
    for (int h = 1; h < ST10_N; h++) if (stage_valid[10][10 + h * SLOT]) st10_d[h] = st10_q[h - 1];

    st11_d = st11_q;
    if (stage_valid[11][11]) st11_d[0] = st11_new;
    for (int h = 1; h < ST11_N; h++) if (stage_valid[11][11 + h * SLOT]) st11_d[h] = st11_q[h - 1];

    st12_d = st12_q;
    if (stage_valid[12][12]) st12_d[0] = st12_new;
    for (int h = 1; h < ST12_N; h++) if (stage_valid[12][12 + h * SLOT]) st12_d[h] = st12_q[h - 1];

    st13_d = st13_q;
    if (stage_valid[13][13]) st13_d[0] = st13_new;
    for (int h = 1; h < ST13_N; h++) if (stage_valid[13][13 + h * SLOT]) st13_d[h] = st13_q[h - 1];

    st14_d = st14_q;
    if (stage_valid[14][14]) st14_d[0] = st14_new;
    for (int h = 1; h < ST14_N; h++) if (stage_valid[14][14 + h * SLOT]) st14_d[h] = st14_q[h - 1];

    st15_d = st15_q;
    if (stage_valid[15][15]) st15_d[0] = st15_new;
    for (int h = 1; h < ST15_N; h++) if (stage_valid[15][15 + h * SLOT]) st15_d[h] = st15_q[h - 1];

    st16_d = st16_q;
    if (stage_valid[16][16]) st16_d[0] = st16_new;
    for (int h = 1; h < ST16_N; h++) if (stage_valid[16][16 + h * SLOT]) st16_d[h] = st16_q[h - 1];

    st17_d = st17_q;
    if (stage_valid[17][17]) st17_d[0] = st17_new;
    for (int h = 1; h < ST17_N; h++) if (stage_valid[17][17 + h * SLOT]) st17_d[h] = st17_q[h - 1];

    st18_d = st18_q;
    if (stage_valid[18][18]) st18_d[0] = st18_new;
    for (int h = 1; h < ST18_N; h++) if (stage_valid[18][18 + h * SLOT]) st18_d[h] = st18_q[h - 1];

    st19_d = st19_q;
    if (stage_valid[19][19]) st19_d[0] = st19_new;
    for (int h = 1; h < ST19_N; h++) if (stage_valid[19][19 + h * SLOT]) st19_d[h] = st19_q[h - 1];

    st20_d = st20_q;
    if (stage_valid[20][20]) st20_d[0] = st20_new;
    for (int h = 1; h < ST20_N; h++) if (stage_valid[20][20 + h * SLOT]) st20_d[h] = st20_q[h - 1];

    st21_d = st21_q;
    if (stage_valid[21][21]) st21_d[0] = st21_new;
    for (int h = 1; h < ST21_N; h++) if (stage_valid[21][21 + h * SLOT]) st21_d[h] = st21_q[h - 1];

    st22_d = st22_q;
    if (stage_valid[22][22]) st22_d[0] = st22_new;
    for (int h = 1; h < ST22_N; h++) if (stage_valid[22][22 + h * SLOT]) st22_d[h] = st22_q[h - 1];
  end

  always_ff @(posedge clk) begin
    front_q <= front_d;
    column_q <= column_d;
    prior_q <= prior_d;
    pass_q <= pass_d;
    st2_q <= st2_d;
    st3_q <= st3_d;
    st4_q <= st4_d;
    st5_q <= st5_d;
    st7_q <= st7_d;
    st8_q <= st8_d;
    st9_q <= st9_d;
    st10_q <= st10_d;
    st11_q <= st11_d;
    st12_q <= st12_d;
    st13_q <= st13_d;
    st14_q <= st14_d;
    st15_q <= st15_d;
    st16_q <= st16_d;
    st17_q <= st17_d;
    st18_q <= st18_d;
    st19_q <= st19_d;
    st20_q <= st20_d;
    st21_q <= st21_d;
    st22_q <= st22_d;
  end

  // OPERATION TABLES
  localparam int C_D1T = 0;
  localparam int C_A21T = 1;
  localparam int C_D2A = 2;
  localparam int C_W1M = 3;
  localparam int C_W1E = 4;
  localparam int C_W2AM = 5;
  localparam int C_W2AE = 6;
  localparam int C_D2B = 7;
  localparam int C_W2BM = 8;
  localparam int C_W2BE = 9;
  localparam int C_K20T = 10;
  localparam int C_N10 = 11;
  localparam int C_N21 = 12;
  localparam int C_NK20 = 13;
  localparam int C_X1M = 14;
  localparam int C_X0BM = 15;
  localparam int C_X1E = 16;
  localparam int C_X0AM = 17;
  localparam int C_X0BE = 18;
  localparam int C_X0AE = 19;
  localparam int C_OPS = 20;

  function automatic int c_at(input int op);
    case (op)
      0: return 5;
      1: return 6;
      2: return 7;
      3: return 8;
      4: return 9;
      5: return 8;
      6: return 9;
      7: return 11;
      8: return 12;
      9: return 13;
      10: return 14;
      11: return 14;
      12: return 15;
      13: return 16;
      14: return 18;
      15: return 18;
      16: return 19;
      17: return 20;
      18: return 19;
      default: return 21;
    endcase
  endfunction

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

  function automatic int d_at(input int op);
    case (op)
      0: return 3;
      1: return 4;
      2: return 6;
      3: return 7;
      4: return 9;
      5: return 10;
      6: return 13;
      7: return 15;
      8: return 16;
      9: return 16;
      10: return 17;
      default: return 18;
    endcase
  endfunction
  localparam logic [D_OPS-1:0] D_FACTOR = (1 << D_L10) | (1 << D_L20) | (1 << D_L21) | (1 << D_R1) | (1 << D_R2A)
                                        | (1 << D_R2B);

  localparam int P_PB = 0;
  localparam int P_PA = 1;
  localparam int P_OFF1 = 2;
  localparam int P_OFF0 = 3;
  localparam int P_OFF2 = 4;
  localparam int P_RHSM0 = 5;
  localparam int P_RHSM1 = 6;
  localparam int P_RHSM2 = 7;
  localparam int P_OPS = 8;

  function automatic int p_at(input int op);
    case (op)
      0: return 16;
      1: return 18;
      2: return 20;
      3: return 21;
      4: return 22;
      5: return 1;
      6: return 7;
      default: return 3;
    endcase
  endfunction

  // ENGINE ASSIGNMENT
  function automatic int c_engine(input int op);
    int rank;
    rank = 0;
    for (int j = 0; j < op; j++) begin
      if (c_at(j) % SLOT == c_at(op) % SLOT) begin
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic int d_engine(input int op);
    int rank;
    rank = 0;
    for (int j = 0; j < op; j++) begin
      if (d_at(j) % SLOT == d_at(op) % SLOT) begin
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic int p_engine(input int op);
    int rank;
    rank = 0;
    for (int j = 0; j < op; j++) begin
      if (p_at(j) % SLOT == p_at(op) % SLOT) begin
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

  // valid bits read by each engine
  function automatic logic [LATENCY:0] c_valid_bits(input int engine);
    logic [LATENCY:0] bits;
    bits = '0;
    for (int i = 0; i < C_OPS; i++) begin
      if (c_engine(i) == engine) begin
        bits[c_at(i) - 1] = 1'b1;
        bits[c_at(i)] = 1'b1;
      end
    end
    return bits;
  endfunction

  function automatic logic [LATENCY:0] d_valid_bits(input int engine);
    logic [LATENCY:0] bits;
    bits = '0;
    for (int i = 0; i < D_OPS; i++) begin
      if (d_engine(i) == engine) begin
        bits[d_at(i) - 1] = 1'b1;
      end
    end
    return bits;
  endfunction

  function automatic logic [LATENCY:0] p_valid_bits(input int engine);
    logic [LATENCY:0] bits;
    bits = '0;
    for (int i = 0; i < P_OPS; i++) begin
      if (p_engine(i) == engine) begin
        bits[p_at(i) - 1] = 1'b1;
      end
    end
    return bits;
  endfunction

  // RECIPROCAL
  // The pivots enter at offsets 1, 7 and 14 from registers, and their reciprocals are readable
  // at 3, 9 and 16. The first pivot's diagonal is registered from the ports before its add.
  logic [17:0]        diag0_gram;
  logic [17:0]        diag0_gram_q;
  logic signed [19:0] diag0;
  logic [17:0]        pivot0;
  logic signed [25:0] pivot1_sum;
  logic signed [25:0] pivot1_sum_q;
  logic [17:0]        pivot1;
  logic [17:0]        pivot2;
  logic [17:0]        pivot;
  recip_t             recip;
  recip_t             recip_next;

  always_ff @(posedge clk) begin
    if (vld[0]) diag0_gram_q <= diag0_gram;
    pivot1_sum_q <= pivot1_sum;
  end

  assign diag0 = 20'(prefix_add(48'(signed'(diag0_gram_q)), 48'(prior_q[hop(1, 0)].rho0)));
  assign pivot0 = clamp_pivot(48'(diag0));
  assign pivot1 = clamp_pivot(48'(pivot1_sum_q));
  assign pivot = (pivot0 & {18{vld[1]}}) | (pivot1 & {18{vld[7]}}) | (pivot2 & {18{vld[14]}});

  mdet_reciprocal u_reciprocal (
    .clk      (clk),
    .pivot         (pivot),
    .next_mantissa (recip_next.mantissa),
    .next_length   (recip_next.length),
    .mantissa      (recip.mantissa),
    .length        (recip.length)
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

    diag0_gram = gram_in[18 * h0 +: 18];

    front_new.a10 = a10;
    front_new.a20 = a20;
    front_new.a21 = a21;
    column_new.e0 = e0;
    column_new.e1 = e1;
    column_new.e2 = e2;
    front_new.diag1_gram = gram_in[18 * h1 +: 18];
    front_new.diag2_gram = gram_in[18 * h2 +: 18];
    front_new.z0.re = mf_in[36 * h0 +: 18];
    front_new.z0.im = mf_in[36 * h0 + 18 +: 18];
    front_new.z1.re = mf_in[36 * h1 +: 18];
    front_new.z1.im = mf_in[36 * h1 + 18 +: 18];
    front_new.z2.re = mf_in[36 * h2 +: 18];
    front_new.z2.im = mf_in[36 * h2 + 18 +: 18];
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
  end

  // COMPLEX ENGINE OPERANDS
  // Every operation is a product a b or conj(a) b, the engine applies the conjugate. The operands
  // are taken from the hold chains' next values, so an engine registers them in the cycle before
  // the offset and multiplies from flops.
  c19_t c_a [C_OPS];
  c20_t c_b [C_OPS];

  function automatic c19_t to_a(input c18_t value);
    c19_t result;
    result.re = 19'(value.re);
    result.im = 19'(value.im);
    return result;
  endfunction

  function automatic c20_t to_b(input c18_t value);
    c20_t result;
    result.re = 20'(value.re);
    result.im = 20'(value.im);
    return result;
  endfunction

  function automatic c20_t widen_b(input c19_t value);
    c20_t result;
    result.re = 20'(value.re);
    result.im = 20'(value.im);
    return result;
  endfunction

  always_comb begin
    front_t f;

    f = front_q[hop(4, 0)];
    c_a[C_D1T] = to_a(st4_new.l10);
    c_b[C_D1T] = widen_b(f.a10);

    f = front_q[hop(5, 0)];
    c_a[C_A21T] = f.a10;
    c_b[C_A21T] = to_b(st5_new.l20);

    f = front_q[hop(6, 0)];
    c_a[C_D2A] = to_a(st5_q[hop(6, 5)].l20);
    c_b[C_D2A] = widen_b(f.a20);

    c_a[C_W1M] = to_a(st4_q[hop(7, 4)].l10);
    c_b[C_W1M] = st2_q[hop(7, 2)].w0m;

    c_a[C_W1E] = to_a(st4_q[hop(8, 4)].l10);
    c_b[C_W1E] = widen_b(column_q[hop(8, 0)].e0);

    c_a[C_W2AM] = to_a(st5_q[hop(7, 5)].l20);
    c_b[C_W2AM] = st2_q[hop(7, 2)].w0m;

    c_a[C_W2AE] = to_a(st5_q[hop(8, 5)].l20);
    c_b[C_W2AE] = widen_b(column_q[hop(8, 0)].e0);

    c_a[C_D2B] = to_a(st10_new.l21);
    c_b[C_D2B] = widen_b(st7_q[hop(10, 7)].a21p);

    c_a[C_W2BM] = to_a(st10_q[hop(11, 10)].l21);
    c_b[C_W2BM] = st9_q[hop(11, 9)].w1m;

    c_a[C_W2BE] = to_a(st10_q[hop(12, 10)].l21);
    c_b[C_W2BE] = st10_q[hop(12, 10)].w1e;

    c_a[C_K20T] = to_a(st4_q[hop(13, 4)].l10);
    c_b[C_K20T] = to_b(st10_q[hop(13, 10)].l21);

    c_a[C_N10] = to_a(st4_q[hop(13, 4)].l10);
    c_b[C_N10] = to_b(st4_q[hop(13, 4)].l10);

    c_a[C_N21] = to_a(st10_q[hop(14, 10)].l21);
    c_b[C_N21] = to_b(st10_q[hop(14, 10)].l21);

    c_a[C_NK20] = to_a(st15_new.k20);
    c_b[C_NK20] = to_b(st15_new.k20);

    c_a[C_X1M] = to_a(st10_q[hop(17, 10)].l21);
    c_b[C_X1M] = to_b(st17_new.x2m);

    c_a[C_X0BM] = to_a(st5_q[hop(17, 5)].l20);
    c_b[C_X0BM] = to_b(st17_new.x2m);

    c_a[C_X1E] = to_a(st10_q[hop(18, 10)].l21);
    c_b[C_X1E] = to_b(st18_new.x2e);

    c_a[C_X0AM] = to_a(st4_q[hop(19, 4)].l10);
    c_b[C_X0AM] = to_b(st19_new.x1m);

    c_a[C_X0BE] = to_a(st5_q[hop(18, 5)].l20);
    c_b[C_X0BE] = to_b(st18_new.x2e);

    c_a[C_X0AE] = to_a(st4_q[hop(20, 4)].l10);
    c_b[C_X0AE] = to_b(st20_new.x1e);
  end

  // COMPLEX RESULT CONTROL
  // An engine forms w - clip(rnd(p, 14)) (minus) or w + clip(rnd(p, 14)) (plus)
  // for both parts of its product p, both saturations to the operation's width.
  // Width 0 means no saturation.
  function automatic logic c_conj(input int op);
    return op == C_D1T || op == C_A21T || op == C_D2A || op == C_D2B || op == C_N10 || op == C_N21
        || op == C_NK20 || op == C_X1M || op == C_X0BM || op == C_X1E || op == C_X0AM || op == C_X0BE
        || op == C_X0AE;
  endfunction

  function automatic logic c_minus(input int op);
    return op == C_D1T || op == C_A21T || op == C_D2A || op == C_W1M || op == C_W1E || op == C_W2AM
        || op == C_W2AE || op == C_D2B || op == C_W2BM || op == C_W2BE || op == C_X1M || op == C_X1E
        || op == C_X0AM || op == C_X0AE;
  endfunction

  function automatic int c_width(input int op);
    if (op == C_W1M || op == C_W1E || op == C_W2AM || op == C_W2AE || op == C_W2BM || op == C_W2BE) begin
      return 20;
    end
    if (op == C_A21T) begin
      return 19;
    end
    if (op == C_D1T || op == C_D2A || op == C_D2B || op == C_N10 || op == C_N21 || op == C_NK20) begin
      return 0;
    end
    return 18;
  endfunction

  // The diagonals of the second and third pivots are captured bare and take their rho here, in
  // the addend's cycle, because the layer that selects them arrives late in the capture cycle.
  function automatic logic [17:0] loaded_diagonal(input logic [17:0] gram, input logic [17:0] rho);
    logic signed [19:0] sum;
    sum = 20'(prefix_add(48'(signed'(gram)), 48'(rho)));
    return usat18(48'(sum));
  endfunction

  // Addend of each operation for the cycle after its offset, registered at the offset
  logic signed [25:0] c_w [C_OPS][2];

  always_comb begin
    front_t f;

    f = front_q[hop(5, 0)];
    c_w[C_D1T][0] = 26'(loaded_diagonal(f.diag1_gram, prior_q[hop(5, 0)].rho1));
    c_w[C_D1T][1] = '0;

    f = front_q[hop(6, 0)];
    c_w[C_A21T][0] = 26'(f.a21.re);
    c_w[C_A21T][1] = 26'(f.a21.im);

    f = front_q[hop(7, 0)];
    c_w[C_D2A][0] = 26'(loaded_diagonal(f.diag2_gram, prior_q[hop(7, 0)].rho2));
    c_w[C_D2A][1] = '0;

    c_w[C_W1M][0] = 26'(st8_new.rm1.re);
    c_w[C_W1M][1] = 26'(st8_new.rm1.im);
    c_w[C_W2AM][0] = 26'(st4_q[hop(8, 4)].rm2.re);
    c_w[C_W2AM][1] = 26'(st4_q[hop(8, 4)].rm2.im);

    c_w[C_W1E][0] = 26'(column_q[hop(9, 0)].e1.re);
    c_w[C_W1E][1] = 26'(column_q[hop(9, 0)].e1.im);
    c_w[C_W2AE][0] = 26'(column_q[hop(9, 0)].e2.re);
    c_w[C_W2AE][1] = 26'(column_q[hop(9, 0)].e2.im);

    c_w[C_D2B][0] = 26'(st8_q[hop(11, 8)].e2);
    c_w[C_D2B][1] = '0;

    c_w[C_W2BM][0] = 26'(st9_q[hop(12, 9)].t2m.re);
    c_w[C_W2BM][1] = 26'(st9_q[hop(12, 9)].t2m.im);
    c_w[C_W2BE][0] = 26'(st10_q[hop(13, 10)].t2e.re);
    c_w[C_W2BE][1] = 26'(st10_q[hop(13, 10)].t2e.im);

    c_w[C_K20T][0] = -26'(st5_q[hop(14, 5)].l20.re);
    c_w[C_K20T][1] = -26'(st5_q[hop(14, 5)].l20.im);

    for (int part = 0; part < 2; part++) begin
      c_w[C_N10][part] = '0;
      c_w[C_N21][part] = '0;
      c_w[C_NK20][part] = '0;
      c_w[C_X0BM][part] = '0;
      c_w[C_X0BE][part] = '0;
    end

    c_w[C_X1M][0] = 26'(st16_q[hop(18, 16)].s1m.re);
    c_w[C_X1M][1] = 26'(st16_q[hop(18, 16)].s1m.im);
    c_w[C_X1E][0] = 26'(st14_q[hop(19, 14)].s1e.re);
    c_w[C_X1E][1] = 26'(st14_q[hop(19, 14)].s1e.im);
    c_w[C_X0AM][0] = 26'(st8_q[hop(20, 8)].s0m.re);
    c_w[C_X0AM][1] = 26'(st8_q[hop(20, 8)].s0m.im);
    c_w[C_X0AE][0] = 26'(st7_q[hop(21, 7)].s0e.re);
    c_w[C_X0AE][1] = 26'(st7_q[hop(21, 7)].s0e.im);
  end

  // COMPLEX ENGINES
  // Each part is a sum of two products, re = a.re b.re -+ a.im b.im and im = a.re b.im +- a.im b.re
  // with the signs swapped for conj(a) b. The multiply cycle reduces both products of a part and the
  // rounding constant in one carry-save tree and registers the two rows. A subtracted product
  // takes ~a.im as its multiplicand plus one row of b, since -x b = ~x b + b, and the operand
  // stage stores a.im already inverted for each part.
  localparam int SUM_W = 42;   // |a b + a b| < 2^39, plus the addend shifted by 14

  function automatic redundant_t product_pair(input logic signed [47:0] a1, input logic signed [47:0] b1,
                                              input logic signed [47:0] a2, input logic signed [47:0] b2,
                                              input logic [47:0] extra);
    logic [47:0] rows [42];
    redundant_t  level;
    int          count;
    int          next;
    for (int i = 0; i < 19; i++) begin
      rows[i] = (a1 <<< i) & {48{b1[i]}};
      rows[20 + i] = (a2 <<< i) & {48{b2[i]}};
    end
    rows[19] = ~(a1 <<< 19) & {48{b1[19]}};
    rows[39] = ~(a2 <<< 19) & {48{b2[19]}};
    rows[40] = extra;
    rows[41] = {34'd0, 1'b1, 11'd0, b1[19] & b2[19], b1[19] ^ b2[19]};
    count = 42;
    for (int round = 0; round < 9; round++) begin
      if (count > 2) begin
        next = 0;
        for (int j = 0; j < 42; j += 3) begin
          if (j + 2 < count) begin
            level = compress(rows[j], rows[j + 1], rows[j + 2]);
            rows[next] = level.sum;
            rows[next + 1] = level.carry;
            next += 2;
          end
        end
        for (int j = 0; j < 42; j++) begin
          if (j >= count - count % 3 && j < count) begin
            rows[next] = rows[j];
            next++;
          end
        end
        count = next;
      end
    end
    level.sum = rows[0];
    level.carry = rows[1];
    return level;
  endfunction

  function automatic logic signed [47:0] prefix_add_in(input logic [47:0] a, input logic [47:0] b, input logic carry_in);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 48; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    return (a ^ b) ^ {generate_bits[46:0], carry_in};
  endfunction

  function automatic logic signed [47:0] wrap(input logic [47:0] value);
    return 48'(signed'(value[SUM_W-1:0]));
  endfunction

  function automatic logic carry_into(input logic [47:0] a, input logic [47:0] b, input logic carry_in,
                                      input int position);
    logic [47:0] mask;
    logic [47:0] total;
    mask = (48'd1 << position) - 48'd1;
    total = prefix_add_in(a & mask, b & mask, carry_in);
    return total[position];
  endfunction

  // Bits low and up of the SUM_W-bit sum a + b are all equal, given the carry into bit low. After a
  // zero bit the carry is a | b, and after a one bit it is a & b, so each later bit is checked
  // from the rows alone.
  function automatic logic top_equal(input logic [47:0] a, input logic [47:0] b, input logic carry, input int low);
    logic zeros;
    logic ones;
    zeros = !(a[low] ^ b[low] ^ carry);
    ones = a[low] ^ b[low] ^ carry;
    for (int i = low + 1; i < SUM_W; i++) begin
      zeros = zeros & ((a[i] ^ b[i]) == (a[i - 1] | b[i - 1]));
      ones = ones & ((a[i] ^ b[i]) != (a[i - 1] & b[i - 1]));
    end
    return zeros | ones;
  endfunction

  logic signed [25:0] c_out [C_ENGINES][2];

  for (genvar e = 0; e < C_ENGINES; e++) begin : g_complex
    localparam logic [C_OPS-1:0] SERVED = c_mask(e);
    logic [LATENCY:0]   valid;
    logic signed [18:0] a_re;
    logic signed [18:0] a_im [2];
    c20_t               b;
    logic               conj;
    logic signed [18:0] a_re_q;
    logic signed [18:0] a_im_q [2];
    c20_t               b_q;
    logic               conj_op;
    logic [1:0][SUM_W-1:0] sum_q;
    logic [1:0][SUM_W-1:0] carry_q;
    logic               minus_op;
    logic [2:0]         width_op;
    logic               minus;
    logic [2:0]         width;
    logic signed [25:0] w_op [2];
    logic signed [25:0] w [2];

    mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(c_valid_bits(e) >> 1))) u_valid (
      .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(valid[LATENCY:1])
    );
    assign valid[0] = 1'b0;

    // operand selection, one cycle ahead
    always_comb begin
      a_re = '0;
      a_im[0] = '0;
      a_im[1] = '0;
      b = '0;
      conj = 1'b0;
      for (int i = 0; i < C_OPS; i++) begin
        a_re = a_re | (c_a[i].re & {19{SERVED[i] & valid[c_at(i) - 1]}});
        a_im[0] = a_im[0] | ((c_a[i].im ^ {19{!c_conj(i)}}) & {19{SERVED[i] & valid[c_at(i) - 1]}});
        a_im[1] = a_im[1] | ((c_a[i].im ^ {19{c_conj(i)}}) & {19{SERVED[i] & valid[c_at(i) - 1]}});
        b = b | (c_b[i] & {40{SERVED[i] & valid[c_at(i) - 1]}});
        conj = conj | (SERVED[i] & valid[c_at(i) - 1] & c_conj(i));
      end
    end

    always_ff @(posedge clk) begin
      a_re_q <= a_re;
      a_im_q <= a_im;
      b_q <= b;
      conj_op <= conj;
    end

    // products and rounding constant in carry-save form
    always_ff @(posedge clk) begin
      redundant_t re;
      redundant_t im;
      re = product_pair(48'(a_re_q), 48'(b_q.re), 48'(a_im_q[0]), 48'(b_q.im), 48'(b_q.im) & {48{!conj_op}});
      im = product_pair(48'(a_re_q), 48'(b_q.im), 48'(a_im_q[1]), 48'(b_q.re), 48'(b_q.re) & {48{conj_op}});
      sum_q[0] <= re.sum[SUM_W-1:0];
      carry_q[0] <= re.carry[SUM_W-1:0];
      sum_q[1] <= im.sum[SUM_W-1:0];
      carry_q[1] <= im.carry[SUM_W-1:0];
      minus <= minus_op;
      width <= width_op;
    end

    always_comb begin
      minus_op = 1'b0;
      width_op = '0;
      for (int i = 0; i < C_OPS; i++) begin
        if (SERVED[i] && valid[c_at(i)]) begin
          minus_op = minus_op | c_minus(i);
          width_op = width_op | {c_width(i) == 20, c_width(i) == 19, c_width(i) == 18};
        end
      end
    end

    // rounding and saturation
    always_comb begin
      w_op[0] = '0;
      w_op[1] = '0;
      for (int i = 0; i < C_OPS; i++) begin
        w_op[0] = w_op[0] | (c_w[i][0] & {26{SERVED[i] & valid[c_at(i)]}});
        w_op[1] = w_op[1] | (c_w[i][1] & {26{SERVED[i] & valid[c_at(i)]}});
      end
    end

    always_ff @(posedge clk) begin
      w <= w_op;
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [47:0]        sum_bits;
      logic [47:0]        carry_bits;
      logic [47:0]        total_sum;
      logic [47:0]        total_carry;
      logic signed [47:0] combined;
      logic signed [47:0] limit;
      logic signed [47:0] low;
      logic signed [47:0] high;
      logic [2:0]         fit_rounded;
      logic [2:0]         fit_combined;
      logic               fit;
      logic               fit_result;
      logic               negative;
      logic signed [25:0] result;
      redundant_t         level;

      // The rounded product p is Q >> 14 with Q the registered pair. The result w +- clip(p)
      // is w + (Q >> 14) or, for minus, (w 2^14 + ~Q + 2^14) >> 14, one carry-save level and
      // one carry chain either way. When p does not fit, w +- limit is taken instead. Both
      // saturation tests and the sign of Q come from the rows and single carries, so they
      // settle with the sum instead of after it.
      always_comb begin
        sum_bits = 48'(sum_q[part]);
        carry_bits = 48'(carry_q[part]);

        level = compress((48'(w[part]) << 14) | {34'd0, {14{minus}}}, sum_bits ^ {48{minus}},
                         carry_bits ^ {48{minus}});
        total_sum = level.sum;
        total_carry = level.carry | 48'(minus);
        combined = wrap(prefix_add_in(total_sum, total_carry, minus)) >>> 14;

        for (int k = 0; k < 3; k++) begin
          fit_rounded[k] = top_equal(sum_bits, carry_bits, carry_into(sum_bits, carry_bits, 1'b0, 31 + k), 31 + k);
          fit_combined[k] = top_equal(total_sum, total_carry, carry_into(total_sum, total_carry, minus, 31 + k), 31 + k);
        end
        negative = sum_bits[SUM_W-1] ^ carry_bits[SUM_W-1] ^ carry_into(sum_bits, carry_bits, 1'b0, SUM_W - 1);

        limit = width[0] ? 48'sd131071 : (width[1] ? 48'sd262143 : 48'sd524287);
        fit = |(width & fit_rounded);
        fit_result = |(width & fit_combined);

        low = add3(48'(w[part]), ~limit, 48'(minus));
        high = add3(48'(w[part]), limit, 48'(minus));

        if (width != '0 && !fit) begin
          result = (negative ^ minus) ? saturate(low, width) : saturate(high, width);
        end else if (width == '0 || fit_result) begin
          result = 26'(combined);
        end else begin
          result = 26'(combined[47] ? -limit - 48'sd1 : limit);
        end
      end

      assign c_out[e][part] = result;
    end
  end

  // DIVIDER ENGINE OPERANDS
  // Values and reciprocals are registered a cycle ahead like the complex operands. The first use
  // of a pivot takes the reciprocal's next value, the others a stored one.

  logic signed [19:0] d_value [D_OPS][2];
  recip_t             d_recip [D_OPS][2];

  always_comb begin
    front_t f;
    prior_t p;

    f = front_q[hop(2, 0)];
    d_value[D_L10][0] = 20'(f.a10.re);
    d_value[D_L10][1] = 20'(f.a10.im);
    d_recip[D_L10][0] = recip_next;
    d_recip[D_L10][1] = recip_next;

    f = front_q[hop(3, 0)];
    d_value[D_L20][0] = 20'(f.a20.re);
    d_value[D_L20][1] = 20'(f.a20.im);
    d_recip[D_L20][0] = st3_new.r0;
    d_recip[D_L20][1] = st3_new.r0;

    d_value[D_S0E][0] = 20'(column_q[hop(5, 0)].e0.re);
    d_value[D_S0E][1] = 20'(column_q[hop(5, 0)].e0.im);
    d_recip[D_S0E][0] = st3_q[hop(5, 3)].r0;
    d_recip[D_S0E][1] = st3_q[hop(5, 3)].r0;

    d_value[D_S0M][0] = st2_q[hop(6, 2)].w0m.re;
    d_value[D_S0M][1] = st2_q[hop(6, 2)].w0m.im;
    d_recip[D_S0M][0] = st3_q[hop(6, 3)].r0;
    d_recip[D_S0M][1] = st3_q[hop(6, 3)].r0;

    d_value[D_L21][0] = 20'(st7_q[hop(8, 7)].a21p.re);
    d_value[D_L21][1] = 20'(st7_q[hop(8, 7)].a21p.im);
    d_recip[D_L21][0] = recip_next;
    d_recip[D_L21][1] = recip_next;

    p = prior_q[hop(9, 0)];
    d_value[D_R1][0] = 20'(p.rho0);
    d_value[D_R1][1] = 20'(p.rho1);
    d_recip[D_R1][0] = st9_new.r1;
    d_recip[D_R1][1] = st9_new.r1;

    d_value[D_S1E][0] = st10_q[hop(12, 10)].w1e.re;
    d_value[D_S1E][1] = st10_q[hop(12, 10)].w1e.im;
    d_recip[D_S1E][0] = st9_q[hop(12, 9)].r1;
    d_recip[D_S1E][1] = st9_q[hop(12, 9)].r1;

    d_value[D_S1M][0] = st9_q[hop(14, 9)].w1m.re;
    d_value[D_S1M][1] = st9_q[hop(14, 9)].w1m.im;
    d_recip[D_S1M][0] = st9_q[hop(14, 9)].r1;
    d_recip[D_S1M][1] = st9_q[hop(14, 9)].r1;

    d_value[D_S2M][0] = st13_q[hop(15, 13)].w2m.re;
    d_value[D_S2M][1] = st13_q[hop(15, 13)].w2m.im;
    d_recip[D_S2M][0] = recip_next;
    d_recip[D_S2M][1] = recip_next;

    p = prior_q[hop(15, 0)];
    d_value[D_R2A][0] = 20'(p.rho0);
    d_value[D_R2A][1] = 20'(p.rho1);
    d_recip[D_R2A][0] = recip_next;
    d_recip[D_R2A][1] = recip_next;

    d_value[D_S2E][0] = st14_q[hop(16, 14)].w2e.re;
    d_value[D_S2E][1] = st14_q[hop(16, 14)].w2e.im;
    d_recip[D_S2E][0] = st16_new.r2;
    d_recip[D_S2E][1] = st16_new.r2;

    p = prior_q[hop(17, 0)];
    d_value[D_R2B][0] = 20'(p.rho0);
    d_value[D_R2B][1] = 20'(p.rho2);
    d_recip[D_R2B][0] = st3_q[hop(17, 3)].r0;
    d_recip[D_R2B][1] = st16_q[hop(17, 16)].r2;
  end

  // DIVIDER ENGINES
  // The reciprocal mantissa is recoded to six radix-4 digits in the operand stage, so the multiply
  // cycle reduces six rows before its carry chain.
  typedef struct packed {
    logic [5:0] negative;
    logic [5:0] one;
    logic [5:0] two;
  } digits_t;

  function automatic digits_t booth_digits(input logic [9:0] mantissa);
    logic [12:0] bits;
    digits_t     result;
    bits = {2'b00, mantissa, 1'b0};
    for (int j = 0; j < 6; j++) begin
      result.negative[j] = bits[2 * j + 2];
      result.one[j] = bits[2 * j + 1] ^ bits[2 * j];
      result.two[j] = (bits[2 * j + 2] & !bits[2 * j + 1] & !bits[2 * j])
                    | (!bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
    end
    return result;
  endfunction

  // Each negative digit adds its +1 in the next row, below that row's lowest bit. The top digit is
  // never negative, since the mantissa is unsigned.
  function automatic logic signed [47:0] booth_times(input logic signed [47:0] value, input digits_t digits);
    logic [47:0] rows [6];
    redundant_t  level;
    redundant_t  last;
    for (int j = 0; j < 6; j++) begin
      rows[j] = ((value & {48{digits.one[j]}}) | ((value <<< 1) & {48{digits.two[j]}})) ^ {48{digits.negative[j]}};
      rows[j] = rows[j] << (2 * j);
      if (j > 0) begin
        rows[j][2 * j - 2] = digits.negative[j - 1];
      end
    end
    level = compress(rows[0], rows[1], rows[2]);
    last = compress(rows[3], rows[4], rows[5]);
    level = compress(level.sum, level.carry, last.sum);
    level = compress(level.sum, level.carry, last.carry);
    return prefix_add(level.sum, level.carry);
  endfunction

  logic signed [33:0] d_engine_out [D_ENGINES][2];

  for (genvar e = 0; e < D_ENGINES; e++) begin : g_divider
    localparam logic [D_OPS-1:0] SERVED = d_mask(e);
    logic [LATENCY:0] valid;

    mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(d_valid_bits(e) >> 1))) u_valid (
      .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(valid[LATENCY:1])
    );
    assign valid[0] = 1'b0;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic signed [19:0] value;
      logic signed [19:0] value_q;
      recip_t             operand;
      logic               factor;
      digits_t            digits_q;
      logic [4:0]         length_q;
      logic               factor_q;
      logic [4:0]         shift;
      logic signed [30:0] product_q;
      logic [4:0]         shift_q;
      logic [32:0]        spaced;

      always_comb begin
        value = '0;
        operand = '0;
        factor = 1'b0;
        for (int i = 0; i < D_OPS; i++) begin
          value = value | (d_value[i][half] & {20{SERVED[i] & valid[d_at(i) - 1]}});
          operand = operand | (d_recip[i][half] & {15{SERVED[i] & valid[d_at(i) - 1]}});
          factor = factor | (D_FACTOR[i] & SERVED[i] & valid[d_at(i) - 1]);
        end
      end

      always_ff @(posedge clk) begin
        value_q <= value;
        digits_q <= booth_digits(operand.mantissa);
        length_q <= operand.length;
        factor_q <= factor;
      end

      assign shift = factor_q ? length_q - 5'd5 : length_q - 5'd1;

      always_ff @(posedge clk) begin
        product_q <= 31'(booth_times(48'(value_q), digits_q));
        shift_q <= shift;
      end

      // The result is rnd(p, shift - 1), taken as (2p >> shift) plus bit shift - 1 of 2p, so the
      // shift comes before a one-bit increment instead of after a full-width add. Shift 0 is the
      // left shift of a 5-bit pivot length, and its round bit is 0.
      assign spaced = {product_q, 2'b00};
      assign d_engine_out[e][half] = 34'(prefix_add(48'((34'(product_q) <<< 1) >>> shift_q), 48'(spaced[shift_q])));
    end
  end

  logic signed [17:0] d_clip [D_ENGINES][2];
  logic [14:0]        d_ratio [D_ENGINES][2];

  for (genvar e = 0; e < D_ENGINES; e++) begin : g_divider_result
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign d_clip[e][half] = 18'(clip(48'(d_engine_out[e][half]), 18));
      assign d_ratio[e][half] = ratio(48'(d_engine_out[e][half]));
    end
  end

  // PRODUCT ENGINE OPERANDS
  // registered a cycle ahead
  logic signed [22:0] p_a [P_OPS][2];
  logic signed [15:0] p_b [P_OPS][2];

  always_comb begin
    prior_t p;

    p_a[P_PB][0] = 23'(st15_new.n10);
    p_b[P_PB][0] = 16'(st11_q[hop(15, 11)].r01);
    p_a[P_PB][1] = '0;
    p_b[P_PB][1] = '0;

    p_a[P_PA][0] = 23'(st16_q[hop(17, 16)].n21);
    p_b[P_PA][0] = 16'(st17_new.r12);
    p_a[P_PA][1] = 23'(st17_new.nk20);
    p_b[P_PA][1] = 16'(st17_new.r02);

    p = prior_q[hop(19, 0)];
    p_a[P_OFF1][0] = 23'(p.mean1.re);
    p_a[P_OFF1][1] = 23'(p.mean1.im);
    p_b[P_OFF1][0] = 16'(st19_new.qc1);
    p_b[P_OFF1][1] = 16'(st19_new.qc1);

    p = prior_q[hop(20, 0)];
    p_a[P_OFF0][0] = 23'(p.mean0.re);
    p_a[P_OFF0][1] = 23'(p.mean0.im);
    p_b[P_OFF0][0] = 16'(st20_new.qc0);
    p_b[P_OFF0][1] = 16'(st20_new.qc0);

    p = prior_q[hop(21, 0)];
    p_a[P_OFF2][0] = 23'(p.mean2.re);
    p_a[P_OFF2][1] = 23'(p.mean2.im);
    p_b[P_OFF2][0] = 16'(st19_q[hop(21, 19)].qc2);
    p_b[P_OFF2][1] = 16'(st19_q[hop(21, 19)].qc2);

    p = prior_new;
    p_a[P_RHSM0][0] = 23'(p.rho0);
    p_a[P_RHSM0][1] = 23'(p.rho0);
    p_b[P_RHSM0][0] = 16'(p.mean0.re);
    p_b[P_RHSM0][1] = 16'(p.mean0.im);

    p = prior_q[hop(6, 0)];
    p_a[P_RHSM1][0] = 23'(p.rho1);
    p_a[P_RHSM1][1] = 23'(p.rho1);
    p_b[P_RHSM1][0] = 16'(p.mean1.re);
    p_b[P_RHSM1][1] = 16'(p.mean1.im);

    p = prior_q[hop(2, 0)];
    p_a[P_RHSM2][0] = 23'(p.rho2);
    p_a[P_RHSM2][1] = 23'(p.rho2);
    p_b[P_RHSM2][0] = 16'(p.mean2.re);
    p_b[P_RHSM2][1] = 16'(p.mean2.im);
  end

  // PRODUCT ENGINES
  // Each product takes the addend and rounding constant of its use as one more row and leaves in
  // carry-save form, so each use adds the two rows and shifts.
  localparam int PRODUCT_W = 41;   // |a b| < 2^37, plus a shifted addend

  logic [P_ENGINES-1:0][1:0][PRODUCT_W-1:0] p_sum_q;
  logic [P_ENGINES-1:0][1:0][PRODUCT_W-1:0] p_carry_q;

  for (genvar e = 0; e < P_ENGINES; e++) begin : g_product
    localparam logic [P_OPS-1:0] SERVED = p_mask(e);
    logic [LATENCY:0] valid;

    mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(p_valid_bits(e) >> 1))) u_valid (
      .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(valid[LATENCY:1])
    );
    assign valid[0] = vld[0];

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic signed [22:0] a;
      logic signed [15:0] b;
      logic signed [22:0] a_q;
      logic signed [15:0] b_q;

      always_comb begin
        a = '0;
        b = '0;
        for (int i = 0; i < P_OPS; i++) begin
          a = a | (p_a[i][half] & {23{SERVED[i] & valid[p_at(i) - 1]}});
          b = b | (p_b[i][half] & {16{SERVED[i] & valid[p_at(i) - 1]}});
        end
      end

      always_ff @(posedge clk) begin
        a_q <= a;
        b_q <= b;
      end

      always_ff @(posedge clk) begin
        redundant_t product;
        product = product_rows(48'(a_q), 48'(b_q), 16);
        p_sum_q[e][half] <= product.sum[PRODUCT_W-1:0];
        p_carry_q[e][half] <= product.carry[PRODUCT_W-1:0];
      end
    end
  end

  redundant_t p_out [P_OPS][2];

  for (genvar i = 0; i < P_OPS; i++) begin : g_product_result
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign p_out[i][half].sum = 48'(p_sum_q[p_engine(i)][half]);
      assign p_out[i][half].carry = 48'(p_carry_q[p_engine(i)][half]);
    end
  end

  function automatic logic signed [47:0] product_wrap(input logic [47:0] value);
    return 48'(signed'(value[PRODUCT_W-1:0]));
  endfunction

  // rnd(p, shift), w + rnd(p, shift) and w - rnd(p, shift) of a carry-save product
  function automatic logic signed [47:0] product_round(input redundant_t p, input int shift);
    return product_wrap(add3(p.sum, p.carry, 48'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic signed [47:0] product_plus(input logic signed [47:0] w, input redundant_t p,
                                                     input int shift);
    return product_wrap(add4(w <<< shift, p.sum, p.carry, 48'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic signed [47:0] product_less(input logic signed [47:0] w, input redundant_t p,
                                                     input int shift);
    return product_wrap(add4(w <<< shift, ~p.sum, ~p.carry, (48'sd1 <<< (shift - 1)) + 48'sd1)) >>> shift;
  endfunction

  // RESULT STAGES
  always_comb begin
    front_t f;

    // RHS of the mean solve
    f = front_q[hop(2, 0)];
    st2_new.w0m.re = 20'(clip(product_plus(48'(f.z0.re), p_out[P_RHSM0][0], 6), 20));
    st2_new.w0m.im = 20'(clip(product_plus(48'(f.z0.im), p_out[P_RHSM0][1], 6), 20));

    st3_new.r0 = recip;

    f = front_q[hop(4, 0)];
    st4_new.rm2.re = 20'(clip(product_plus(48'(f.z2.re), p_out[P_RHSM2][0], 6), 20));
    st4_new.rm2.im = 20'(clip(product_plus(48'(f.z2.im), p_out[P_RHSM2][1], 6), 20));
    st4_new.l10.re = d_clip[d_engine(D_L10)][0];
    st4_new.l10.im = d_clip[d_engine(D_L10)][1];

    st5_new.l20.re = d_clip[d_engine(D_L20)][0];
    st5_new.l20.im = d_clip[d_engine(D_L20)][1];

    // second pivot
    pivot1_sum = c_out[c_engine(C_D1T)][0];

    st7_new.a21p.re = 19'(c_out[c_engine(C_A21T)][0]);
    st7_new.a21p.im = 19'(c_out[c_engine(C_A21T)][1]);
    st7_new.s0e.re = d_clip[d_engine(D_S0E)][0];
    st7_new.s0e.im = d_clip[d_engine(D_S0E)][1];

    f = front_q[hop(8, 0)];
    st8_new.rm1.re = 20'(clip(product_plus(48'(f.z1.re), p_out[P_RHSM1][0], 6), 20));
    st8_new.rm1.im = 20'(clip(product_plus(48'(f.z1.im), p_out[P_RHSM1][1], 6), 20));
    st8_new.e2 = 24'(c_out[c_engine(C_D2A)][0]);
    st8_new.s0m.re = d_clip[d_engine(D_S0M)][0];
    st8_new.s0m.im = d_clip[d_engine(D_S0M)][1];

    // forward solve, first column
    st9_new.w1m.re = 20'(c_out[c_engine(C_W1M)][0]);
    st9_new.w1m.im = 20'(c_out[c_engine(C_W1M)][1]);
    st9_new.t2m.re = 20'(c_out[c_engine(C_W2AM)][0]);
    st9_new.t2m.im = 20'(c_out[c_engine(C_W2AM)][1]);
    st9_new.r1 = recip;

    st10_new.w1e.re = 20'(c_out[c_engine(C_W1E)][0]);
    st10_new.w1e.im = 20'(c_out[c_engine(C_W1E)][1]);
    st10_new.t2e.re = 20'(c_out[c_engine(C_W2AE)][0]);
    st10_new.t2e.im = 20'(c_out[c_engine(C_W2AE)][1]);
    st10_new.l21.re = d_clip[d_engine(D_L21)][0];
    st10_new.l21.im = d_clip[d_engine(D_L21)][1];

    st11_new.r01 = d_ratio[d_engine(D_R1)][0];
    st11_new.r11 = d_ratio[d_engine(D_R1)][1];

    // third pivot
    st12_new.e2b = 24'(c_out[c_engine(C_D2B)][0]);
    pivot2 = clamp_pivot(48'(st12_q[hop(14, 12)].e2b));

    // forward solve, second column
    st13_new.w2m.re = 20'(c_out[c_engine(C_W2BM)][0]);
    st13_new.w2m.im = 20'(c_out[c_engine(C_W2BM)][1]);

    st14_new.w2e.re = 20'(c_out[c_engine(C_W2BE)][0]);
    st14_new.w2e.im = 20'(c_out[c_engine(C_W2BE)][1]);
    st14_new.s1e.re = d_clip[d_engine(D_S1E)][0];
    st14_new.s1e.im = d_clip[d_engine(D_S1E)][1];

    // inverse diagonal factors
    st15_new.k20.re = 18'(c_out[c_engine(C_K20T)][0]);
    st15_new.k20.im = 18'(c_out[c_engine(C_K20T)][1]);
    st15_new.n10 = 22'(c_out[c_engine(C_N10)][0]);

    st16_new.n21 = 22'(c_out[c_engine(C_N21)][0]);
    st16_new.s1m.re = d_clip[d_engine(D_S1M)][0];
    st16_new.s1m.im = d_clip[d_engine(D_S1M)][1];
    st16_new.r2 = recip;

    st17_new.nk20 = 22'(c_out[c_engine(C_NK20)][0]);
    st17_new.t2 = 24'(product_round(p_out[P_PB][0], 14));
    st17_new.x2m.re = d_clip[d_engine(D_S2M)][0];
    st17_new.x2m.im = d_clip[d_engine(D_S2M)][1];
    st17_new.r02 = d_ratio[d_engine(D_R2A)][0];
    st17_new.r12 = d_ratio[d_engine(D_R2A)][1];

    st18_new.x2e.re = d_clip[d_engine(D_S2E)][0];
    st18_new.x2e.im = d_clip[d_engine(D_S2E)][1];

    // back substitution
    st19_new.x1m.re = 18'(c_out[c_engine(C_X1M)][0]);
    st19_new.x1m.im = 18'(c_out[c_engine(C_X1M)][1]);
    st19_new.bm.re = 18'(c_out[c_engine(C_X0BM)][0]);
    st19_new.bm.im = 18'(c_out[c_engine(C_X0BM)][1]);
    st19_new.r00 = d_ratio[d_engine(D_R2B)][0];
    st19_new.qc2 = gain_limit(25'(d_ratio[d_engine(D_R2B)][1]));
    st19_new.qc1 = gain_limit(25'(product_plus(48'(st11_q[hop(19, 11)].r11), p_out[P_PA][0], 14)));
    st19_new.t23 = 25'(product_plus(48'(st17_q[hop(19, 17)].t2), p_out[P_PA][1], 14));

    st20_new.x1e.re = 18'(c_out[c_engine(C_X1E)][0]);
    st20_new.x1e.im = 18'(c_out[c_engine(C_X1E)][1]);
    st20_new.be.re = 18'(c_out[c_engine(C_X0BE)][0]);
    st20_new.be.im = 18'(c_out[c_engine(C_X0BE)][1]);
    st20_new.qc0 = gain_limit(25'(prefix_add(48'(st19_q[hop(20, 19)].r00), 48'(st19_q[hop(20, 19)].t23))));

    st21_new.um.re = 18'(c_out[c_engine(C_X0AM)][0]);
    st21_new.um.im = 18'(c_out[c_engine(C_X0AM)][1]);
    st21_new.off1.re = 16'(product_round(p_out[P_OFF1][0], 10));
    st21_new.off1.im = 16'(product_round(p_out[P_OFF1][1], 10));

    st22_new.ue.re = 18'(c_out[c_engine(C_X0AE)][0]);
    st22_new.ue.im = 18'(c_out[c_engine(C_X0AE)][1]);
    st22_new.off0.re = 16'(product_round(p_out[P_OFF0][0], 10));
    st22_new.off0.im = 16'(product_round(p_out[P_OFF0][1], 10));
  end

  // OUTPUT REGISTERS
  c16_t [2:0]  f_new;
  c16_t [2:0]  c_new;
  logic [14:0] qc [3];

  always_comb begin
    st17_t a;
    st18_t b;
    st19_t c;
    st20_t d;
    st21_t g;
    st22_t k;
    logic signed [47:0] x0_re;
    logic signed [47:0] x0_im;

    a = st17_q[hop(23, 17)];
    b = st18_q[hop(23, 18)];
    c = st19_q[hop(23, 19)];
    d = st20_q[hop(23, 20)];
    g = st21_q[hop(23, 21)];
    k = st22_q[hop(23, 22)];

    // x0 = clip(um - bm, 18) feeds f0 through a second saturation, both outcomes formed in parallel
    x0_re = difference(48'(g.um.re), 48'(c.bm.re));
    if (fits(x0_re, 18)) begin
      f_new[0].re = 16'(clip(add4(48'(g.um.re), ~48'(c.bm.re), ~48'(k.off0.re), 48'sd2), 16));
    end else if (x0_re[47]) begin
      f_new[0].re = 16'(clip(difference(-48'sd131072, 48'(k.off0.re)), 16));
    end else begin
      f_new[0].re = 16'(clip(difference(48'sd131071, 48'(k.off0.re)), 16));
    end
    x0_im = difference(48'(g.um.im), 48'(c.bm.im));
    if (fits(x0_im, 18)) begin
      f_new[0].im = 16'(clip(add4(48'(g.um.im), ~48'(c.bm.im), ~48'(k.off0.im), 48'sd2), 16));
    end else if (x0_im[47]) begin
      f_new[0].im = 16'(clip(difference(-48'sd131072, 48'(k.off0.im)), 16));
    end else begin
      f_new[0].im = 16'(clip(difference(48'sd131071, 48'(k.off0.im)), 16));
    end
    f_new[1].re = 16'(clip(difference(48'(c.x1m.re), 48'(g.off1.re)), 16));
    f_new[1].im = 16'(clip(difference(48'(c.x1m.im), 48'(g.off1.im)), 16));
    f_new[2].re = 16'(clip(product_less(48'(a.x2m.re), p_out[P_OFF2][0], 10), 16));
    f_new[2].im = 16'(clip(product_less(48'(a.x2m.im), p_out[P_OFF2][1], 10), 16));

    // Nested saturations of one difference reduce to the narrower one.
    c_new[0].re = 16'(clip(difference(48'(k.ue.re), 48'(d.be.re)), 16));
    c_new[0].im = 16'(clip(difference(48'(k.ue.im), 48'(d.be.im)), 16));
    c_new[1].re = 16'(clip(48'(d.x1e.re), 16));
    c_new[1].im = 16'(clip(48'(d.x1e.im), 16));
    c_new[2].re = 16'(clip(48'(b.x2e.re), 16));
    c_new[2].im = 16'(clip(48'(b.x2e.im), 16));

    qc[0] = d.qc0;
    qc[1] = c.qc1;
    qc[2] = c.qc2;
  end

  logic [LATENCY:0] output_valid;

  mdet_valid_copy #(.WIDTH(LATENCY), .MASK(LATENCY'(1) << (LATENCY - 2))) u_output_valid (
    .clk, .reset(reset_q), .d(vld[LATENCY-1:0]), .q(output_valid[LATENCY:1])
  );
  assign output_valid[0] = 1'b0;

  always_ff @(posedge clk) begin
    if (output_valid[LATENCY-1]) begin
      for (int m = 0; m < 3; m++) begin
        filter_f[32 * m +: 16] <= f_new[m].re;
        filter_f[32 * m + 16 +: 16] <= f_new[m].im;
        filter_c[32 * m +: 16] <= c_new[m].re;
        filter_c[32 * m + 16 +: 16] <= c_new[m].im;
        gains[15 * m +: 15] <= 15'd16384 - qc[m];
        thresholds[12 * m +: 12] <= 12'((15'd16388 - qc[m]) >> 3);
      end
      out_meta <= pass_q[hop(LATENCY - 1, 0)].meta;
    end
  end

  // GRAM AND MATCHED-FILTER PASS-THROUGH
  // The words cross the pipeline in SLOT pieces through a narrow delay and meet again in the output shift
  // register, so they are valid in the cycle of out_valid only. The lanes and the LLR generator take them there.
  localparam int WORD_W = 432;
  localparam int PIECE_W = (WORD_W + SLOT - 1) / SLOT;
  localparam int DELAY = LATENCY - SLOT - 1;

  logic [SLOT*PIECE_W-1:0] word_q;
  logic [DELAY-1:0][PIECE_W-1:0] piece_q;
  logic [SLOT*PIECE_W-1:0] assembly_q;

  always_ff @(posedge clk) begin
    if (vld[0]) begin
      word_q <= (SLOT * PIECE_W)'({mf_in, gram_in});
    end else begin
      word_q <= word_q >> PIECE_W;
    end

    piece_q[0] <= word_q[PIECE_W-1:0];
    for (int k = 1; k < DELAY; k++) begin
      piece_q[k] <= piece_q[k - 1];
    end

    assembly_q <= {piece_q[DELAY - 1], assembly_q[SLOT*PIECE_W-1:PIECE_W]};
  end

  assign gram_out = assembly_q[287:0];
  assign mf_out = assembly_q[WORD_W-1:288];

endmodule
