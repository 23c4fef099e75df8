// Prior mapper: soft means and regularizers of the three hard layers from the prior LLRs.
module mdet_prior_map #(
  parameter int LANES  = 2,
  parameter int META_W = 17
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_valid,
  input  logic [META_W-1:0] in_meta,
  input  logic [63:0]       priors,
  input  logic              use_priors,
  input  logic [1:0]        enum_layer,
  input  logic [15:0]       noise_var,
  output logic              out_valid,
  output logic [META_W-1:0] out_meta,
  output logic [53:0]       means,
  output logic [53:0]       rhos
);

  // The mapper needs three stages. The rest of its latency is taken by holding the last
  // stage until step SLOT, so the outputs leave together with those of mdet_gram_mf.
  localparam int SLOT   = 16 / LANES;
  localparam int STEP_W = $clog2(SLOT + 1);
  localparam logic [10:0] NO_PRIOR_VAR = 11'd640;
  localparam logic [9:0]  VAR_FLOOR = 10'd8;

  // TABLES
  function automatic logic signed [7:0] sign_mean(input logic [3:0] llr);
    case (llr)
      4'h8, 4'h9, 4'ha: return 8'sd127;
      4'hb:             return 8'sd126;
      4'hc:             return 8'sd123;
      4'hd:             return 8'sd116;
      4'he:             return 8'sd97;
      4'hf:             return 8'sd59;
      4'h0:             return 8'sd0;
      4'h1:             return -8'sd59;
      4'h2:             return -8'sd97;
      4'h3:             return -8'sd116;
      4'h4:             return -8'sd123;
      4'h5:             return -8'sd126;
      default:          return -8'sd127;
    endcase
  endfunction

  function automatic logic [8:0] one_prob(input logic [3:0] llr);
    case (llr)
      4'h8, 4'h9: return 9'd0;
      4'ha:       return 9'd1;
      4'hb:       return 9'd2;
      4'hc:       return 9'd5;
      4'hd:       return 9'd12;
      4'he:       return 9'd31;
      4'hf:       return 9'd69;
      4'h0:       return 9'd128;
      4'h1:       return 9'd187;
      4'h2:       return 9'd225;
      4'h3:       return 9'd244;
      4'h4:       return 9'd251;
      4'h5:       return 9'd254;
      4'h6:       return 9'd255;
      default:    return 9'd256;
    endcase
  endfunction

  function automatic logic [6:0] var_recip(input logic [3:0] mantissa);
    case (mantissa)
      4'd0:    return 7'd64;
      4'd1:    return 7'd60;
      4'd2:    return 7'd57;
      4'd3:    return 7'd54;
      4'd4:    return 7'd51;
      4'd5:    return 7'd49;
      4'd6:    return 7'd47;
      4'd7:    return 7'd45;
      4'd8:    return 7'd43;
      4'd9:    return 7'd41;
      4'd10:   return 7'd39;
      4'd11:   return 7'd38;
      4'd12:   return 7'd37;
      4'd13:   return 7'd35;
      4'd14:   return 7'd34;
      default: return 7'd33;
    endcase
  endfunction

  // AXIS TABLE
  // Mean and variance of one axis for every pair of sign and magnitude LLRs. The table is
  // built at elaboration, so the mapper holds no multiplier for it.
  typedef struct packed {
    logic signed [8:0] mean;
    logic [9:0]        variance;
  } axis_entry_t;

  function automatic axis_entry_t axis_prior(input logic [3:0] sign_llr, input logic [3:0] magnitude_llr);
    int probability;
    int mean;
    int variance;
    probability = int'(one_prob(magnitude_llr));
    mean = (int'(sign_mean(sign_llr)) * (256 + 2 * probability) + 256) >>> 9;
    variance = 64 + 2 * probability - ((mean * mean + 32) >>> 6);
    if (variance < int'(VAR_FLOOR))
      variance = int'(VAR_FLOOR);
    return '{mean: 9'(mean), variance: 10'(variance)};
  endfunction

  function automatic axis_entry_t [255:0] build_axis_table();
    axis_entry_t [255:0] entries;
    for (int n = 0; n < 256; n++)
      entries[n] = axis_prior(4'(n), 4'(n >> 4));
    return entries;
  endfunction

  localparam axis_entry_t [255:0] AXIS_TABLE = build_axis_table();

  // CONTROL
  logic [STEP_W-1:0] step;
  logic              last_step;
  logic              stage1_valid;
  logic              stage2_valid;
  logic [META_W-1:0] meta_held;

  always_ff @(posedge clk) begin
    if (reset)
      step <= '0;
    else if (in_valid)
      step <= STEP_W'(1);
    else if (step == STEP_W'(SLOT))
      step <= '0;
    else if (step != '0)
      step <= step + STEP_W'(1);
  end

  assign last_step = step == STEP_W'(SLOT);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      meta_held <= in_meta;
    if (last_step)
      out_meta <= meta_held;
  end

  // STAGE 0: LAYER MEANS AND VARIANCE
  logic [10:0]       variance [3];
  logic signed [8:0] mean_held [3][2];
  logic [15:0]       noise;

  always_ff @(posedge clk) begin
    if (in_valid)
      noise <= noise_var == 16'd0 ? 16'd1 : noise_var;
  end

  for (genvar m = 0; m < 3; m++) begin : g_layer
    logic [1:0]  layer;
    logic [15:0] layer_priors;
    axis_entry_t axis_re;
    axis_entry_t axis_im;

    always_comb begin
      layer = 2'(m) + (2'(m) >= enum_layer ? 2'd1 : 2'd0);
      layer_priors = priors[16 * layer +: 16];
      axis_re = AXIS_TABLE[{layer_priors[8 +: 4], layer_priors[0 +: 4]}];
      axis_im = AXIS_TABLE[{layer_priors[12 +: 4], layer_priors[4 +: 4]}];
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        variance[m] <= use_priors ? 11'(axis_re.variance) + 11'(axis_im.variance) : NO_PRIOR_VAR;
        mean_held[m][0] <= use_priors ? axis_re.mean : 9'sd0;
        mean_held[m][1] <= use_priors ? axis_im.mean : 9'sd0;
      end
    end
  end

  // STAGE 1: NORMALIZE
  // A layer variance is at least 16, so its length runs from 5 to 11 bits.
  logic [6:0] recip [3];
  logic [2:0] shift [3];

  for (genvar m = 0; m < 3; m++) begin : g_normalize
    logic [3:0] length;
    logic [4:0] mantissa;

    always_comb begin
      length = 4'd5;
      for (int b = 5; b < 11; b++) begin
        if (variance[m][b])
          length = 4'(b + 1);
      end
      mantissa = 5'(variance[m] >> (length - 4'd5));
    end

    always_ff @(posedge clk) begin
      if (stage1_valid) begin
        recip[m] <= var_recip(mantissa[3:0]);
        shift[m] <= 3'(length - 4'd5);
      end
    end
  end

  // STAGE 2: REGULARIZER PRODUCT
  logic [22:0] product [3];
  logic [2:0]  product_shift [3];
  for (genvar m = 0; m < 3; m++) begin : g_product
    always_ff @(posedge clk) begin
      if (stage2_valid) begin
        product[m] <= noise * recip[m];
        product_shift[m] <= shift[m];
      end
    end
  end

  // OUTPUT
  for (genvar m = 0; m < 3; m++) begin : g_output
    logic [19:0] halved;
    logic [19:0] rounded;

    // The rounding shift of 4 to 10 bits is split into a shift by 3 + shift and a final
    // half step, so no adder sits in front of the shifter.
    always_comb begin
      halved = 20'(product[m][22:3] >> product_shift[m]);
      rounded = (halved + 20'd1) >> 1;
    end

    always_ff @(posedge clk) begin
      if (last_step) begin
        means[18 * m +: 9] <= mean_held[m][0];
        means[18 * m + 9 +: 9] <= mean_held[m][1];
        rhos[18 * m +: 18] <= rounded > 20'h3ffff ? 18'h3ffff : rounded[17:0];
      end
    end
  end

endmodule
