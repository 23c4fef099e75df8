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

  // SCHEDULE
  // The in_valid cycle captures the ports. A hard layer then takes six steps: a table
  // lookup for each axis, sum and normalize, regularizer product and rounding. The layers
  // share one pipeline and enter it two steps apart, timed so that the last one rounds in
  // the step that loads the outputs, SLOT + 1, together with mdet_gram_mf. A four-cycle
  // slot has room for one layer only, so LANES 4 builds three pipelines.
  localparam int SLOT    = 16 / LANES;
  localparam int STEP_W  = $clog2(SLOT + 2);
  localparam int PIPES   = SLOT >= 8 ? 1 : 3;
  localparam int ENTRIES = 3 / PIPES;
  localparam int FIRST   = SLOT - 1 - 2 * ENTRIES;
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

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // CONTROL
  logic [STEP_W-1:0] step;          // 0 idle, then 1 .. SLOT after in_valid
  logic              last_step;
  logic              close;
  logic [META_W-1:0] meta_in;
  logic [META_W-1:0] meta_held;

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

  always_ff @(posedge clk) begin
    if (reset_q) begin
      close <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      close <= last_step;
      out_valid <= close;
    end
  end

  // The next RE arrives before the outputs load, so the meta is taken on every cycle and
  // kept from the cycle after in_valid.
  always_ff @(posedge clk) begin
    meta_in <= in_meta;
    if (step == STEP_W'(1))
      meta_held <= meta_in;
  end

  // LOOKUP CONTROL
  // Entry and axis of the next step's lookup, registered ahead of the table
  logic       lookup_valid;
  logic       lookup_axis;
  logic [1:0] lookup_entry;

  always_ff @(posedge clk) begin
    int offset;
    offset = -1;
    if (in_valid)
      offset = 1 - FIRST;
    else if (step != '0 && !last_step)
      offset = int'(step) + 1 - FIRST;
    if (reset_q)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= offset >= 0 && offset < 2 * ENTRIES;
    lookup_axis <= offset[0];
    lookup_entry <= 2'(offset / 2);
  end

  // Entry and axis of the registered table output
  logic       held_valid;
  logic       held_axis;
  logic [1:0] held_entry;

  always_ff @(posedge clk) begin
    if (reset_q)
      held_valid <= 1'b0;
    else
      held_valid <= lookup_valid;
    held_axis <= lookup_axis;
    held_entry <= lookup_entry;
  end

  // LAYER PIPELINES
  // Pipe p takes hard layer p + PIPES n as its entry n, the real axis on step
  // FIRST + 2 n and the imaginary axis one step later.
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic [16*ENTRIES-1:0] indices;       // table indices in lookup order
    axis_entry_t       axis;
    axis_entry_t       held;
    logic [9:0]        first_variance;
    logic [10:0]       variance;
    logic [6:0]        recip;
    logic [2:0]        shift;
    logic [1:0]        recip_entry;
    logic              recip_valid;
    logic [22:0]       product;
    logic [2:0]        product_shift;
    logic [1:0]        product_entry;
    logic [15:0]       noise;
    logic              product_valid;
    logic [17:0]       rounded;
    logic [ENTRIES-1:0][8:0] mean_re;
    logic [ENTRIES-1:0][8:0] mean_im;
    logic [17:0]       rho [ENTRIES];

    // TABLE INDICES
    // The indices are queued in lookup order when the ports are taken and shifted out one
    // per lookup, so no layer select sits ahead of the table. Hard layer m takes the priors
    // of layer m, or of m + 1 from the enumerated layer on. Without priors every LLR is taken
    // as 0, whose axis entry is mean 0 and variance 320, so the layer variance comes out as
    // the 640 of no priors.
    always_ff @(posedge clk) begin
      if (in_valid) begin
        for (int n = 0; n < ENTRIES; n++) begin
          logic [15:0] layer_priors;
          if (p + PIPES * n >= int'(enum_layer))
            layer_priors = priors[16 * (p + PIPES * n + 1) +: 16];
          else
            layer_priors = priors[16 * (p + PIPES * n) +: 16];
          if (!use_priors)
            layer_priors = '0;
          for (int a = 0; a < 2; a++)
            indices[16 * n + 8 * a +: 8] <= {layer_priors[8 + 4 * a +: 4], layer_priors[4 * a +: 4]};
        end
      end else if (lookup_valid) begin
        indices <= indices >> 8;
      end
    end

    // STAGE 1: LOOKUP
    // The whole table output goes to one register and nowhere else, so synthesis keeps that
    // register behind the table. Otherwise Yosys merges the index register into the table's
    // read port instead, and the table then follows the ports in the in_valid cycle.
    assign axis = AXIS_TABLE[indices[7:0]];

    always_ff @(posedge clk)
      held <= axis;

    // MEANS
    // A mean is taken from the table register a step after its lookup. The last one is taken
    // on step SLOT - 1, two steps before the outputs load, so the ports see no change.
    always_ff @(posedge clk) begin
      for (int n = 0; n < ENTRIES; n++) begin
        if (held_valid && held_entry == 2'(n)) begin
          if (held_axis)
            mean_im[n] <= held.mean;
          else
            mean_re[n] <= held.mean;
        end
      end
    end

    // STAGE 2: SUM AND NORMALIZE
    // The axis variances are added from registers in the step after the second lookup, so
    // the table and the carry chain never share a cycle and the normalizer keeps its step.
    // A layer variance is at least 16, so its length runs from 5 to 11 bits.
    always_ff @(posedge clk)
      first_variance <= held.variance;

    assign variance = 11'(first_variance) + 11'(held.variance);

    // Every length looks up its own reciprocal from the sum, and the leading one picks among
    // them afterwards, so the table does not wait for the mantissa shift.
    always_ff @(posedge clk) begin
      logic [3:0] length;
      logic [6:0] candidate;
      length = 4'd5;
      candidate = var_recip(variance[3:0]);
      for (int b = 5; b < 11; b++) begin
        if (variance[b]) begin
          length = 4'(b + 1);
          candidate = var_recip(variance[b - 4 +: 4]);
        end
      end
      recip <= candidate;
      shift <= 3'(length - 4'd5);
      recip_entry <= held_entry;
    end

    // STAGE 3: REGULARIZER PRODUCT
    // Every pipe keeps its own noise variance. A noise variance of 0 counts as 1, which
    // only ever sets bit 0.
    always_ff @(posedge clk) begin
      if (in_valid)
        noise <= {noise_var[15:1], noise_var[0] | ~|noise_var[15:1]};
    end

    // The rounding half of 2^(shift + 3) joins the product's sum, so the last stage only
    // shifts. The largest product, 65535 times 64, rounds to 262140, so the sum fits 23
    // bits and rho never reaches the 18-bit limit.
    always_ff @(posedge clk) begin
      product <= noise * recip + (23'(1) << (4'(shift) + 4'd3));
      product_shift <= shift;
      product_entry <= recip_entry;
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        recip_valid <= 1'b0;
        product_valid <= 1'b0;
      end else begin
        recip_valid <= held_valid && held_axis;
        product_valid <= recip_valid;
      end
    end

    // STAGE 4: ROUNDING
    // The last entry rounds in the output step and needs no holding register.
    always_comb begin
      logic [22:0] shifted;
      shifted = product >> (4'(product_shift) + 4'd4);
      rounded = shifted[17:0];
    end

    for (genvar n = 0; n < ENTRIES - 1; n++) begin : g_rho
      always_ff @(posedge clk) begin
        if (product_valid && product_entry == 2'(n))
          rho[n] <= rounded;
      end
    end

    assign rho[ENTRIES - 1] = rounded;
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (close)
      out_meta <= meta_held;
  end

  for (genvar m = 0; m < 3; m++) begin : g_output
    always_ff @(posedge clk) begin
      if (close) begin
        means[18 * m +: 9] <= g_pipe[m % PIPES].mean_re[m / PIPES];
        means[18 * m + 9 +: 9] <= g_pipe[m % PIPES].mean_im[m / PIPES];
        rhos[18 * m +: 18] <= g_pipe[m % PIPES].rho[m / PIPES];
      end
    end
  end

endmodule
