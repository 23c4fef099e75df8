// Min-search tree: per-cycle minimum across the lanes, then the running minimum per bit hypothesis.
module mdet_min_search #(
  parameter int LANES = 2,
  parameter int META_W = 17
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  cand_valid,
  input  logic [4*LANES-1:0]    cand_index,
  input  logic [28*LANES-1:0]   cand_distance,
  input  logic                  cand_first,
  input  logic                  cand_last,
  input  logic [META_W-1:0]     cand_meta,
  output logic                  out_valid,
  output logic [223:0]          minima,
  output logic [3:0]            best,
  output logic [META_W-1:0]     out_meta
);

  localparam int LANE_BITS = (LANES == 4) ? 2 : (LANES == 2) ? 1 : 0;

  // Empty hypotheses start at the largest distance, which no candidate can reach
  localparam logic signed [27:0] EMPTY = {1'b0, {27{1'b1}}};

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  logic signed [27:0] distance [LANES];
  logic [3:0]         index [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      distance[i] = cand_distance[28*i +: 28];
      index[i] = cand_index[4*i +: 4];
    end
  end

  // LANE TREE
  // Index bits below LANE_BITS name the lane and differ within a cycle. The upper bits are shared
  // by all lanes, so those hypotheses only need the cycle's overall minimum. Ties keep the lower
  // lane, which holds the lower index.
  logic signed [27:0] cycle_min;
  logic [3:0]         cycle_index;

  if (LANES == 4) begin : tree4
    logic low_pick;
    logic high_pick;
    logic upper_pick;
    logic signed [27:0] low_min;
    logic signed [27:0] high_min;

    assign low_pick = distance[1] < distance[0];
    assign high_pick = distance[3] < distance[2];
    assign low_min = low_pick ? distance[1] : distance[0];
    assign high_min = high_pick ? distance[3] : distance[2];
    assign upper_pick = high_min < low_min;
    assign cycle_min = upper_pick ? high_min : low_min;
    assign cycle_index = upper_pick ? (high_pick ? index[3] : index[2])
                                    : (low_pick ? index[1] : index[0]);
  end else if (LANES == 2) begin : tree2
    logic pick;

    assign pick = distance[1] < distance[0];
    assign cycle_min = pick ? distance[1] : distance[0];
    assign cycle_index = pick ? index[1] : index[0];
  end else begin : tree1
    assign cycle_min = distance[0];
    assign cycle_index = index[0];
  end

  logic signed [27:0] cycle_min_q;
  logic [3:0]         cycle_index_q;
  logic               cycle_valid_q;
  logic               cycle_first_q;
  logic               cycle_last_q;
  logic [META_W-1:0]  cycle_meta_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cycle_valid_q <= 1'b0;
    end else begin
      cycle_valid_q <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle_min_q <= cycle_min;
    cycle_index_q <= cycle_index;
    cycle_first_q <= cand_first;
    cycle_last_q <= cand_last;
    cycle_meta_q <= cand_meta;
  end

  // RUNNING MINIMA
  // One compare and one select from registers back into the same register. After the last
  // candidate the registers hold the RE's minima for exactly one cycle, the cycle of
  // out_valid, before the next RE may start over.
  logic               take_result;

  assign take_result = cycle_valid_q && cycle_last_q;

  for (genvar j = 0; j < 4; j++) begin : bit_index
    for (genvar b = 0; b < 2; b++) begin : value
      logic signed [27:0] incoming;
      logic               present;
      logic               take;
      logic signed [27:0] running_next;
      logic signed [27:0] running_min_q;

      if (j < LANE_BITS) begin : per_lane
        logic signed [27:0] lane_min;
        logic signed [27:0] lane_min_q;

        // Lanes (b << j) and (b << j) + (2 >> j) at LANES = 4, lane b alone at LANES = 2
        if (LANES == 4) begin : pair
          assign lane_min = (distance[(b << j) + (2 >> j)] < distance[b << j])
                          ? distance[(b << j) + (2 >> j)] : distance[b << j];
        end else begin : single
          assign lane_min = distance[b];
        end

        always_ff @(posedge clk) begin
          lane_min_q <= lane_min;
        end

        assign incoming = lane_min_q;
        assign present = 1'b1;
      end else begin : shared
        assign incoming = cycle_min_q;
        assign present = (cycle_index_q[j] == 1'(b));
      end

      assign take = present && (cycle_first_q || incoming < running_min_q);
      assign running_next = take ? incoming
                          : cycle_first_q ? EMPTY
                          : running_min_q;

      always_ff @(posedge clk) begin
        if (cycle_valid_q) begin
          running_min_q <= running_next;
        end
      end

      assign minima[28*(2*j + b) +: 28] = running_min_q;
    end
  end

  // BEST CANDIDATE
  logic signed [27:0] best_distance_q;
  logic [3:0]         best_index_q;
  logic               take_best;
  logic [3:0]         best_index_next;
  logic [3:0]         best_q;
  logic [META_W-1:0]  out_meta_q;
  logic               out_valid_q;

  assign take_best = cycle_first_q || cycle_min_q < best_distance_q;
  assign best_index_next = take_best ? cycle_index_q : best_index_q;

  always_ff @(posedge clk) begin
    if (cycle_valid_q) begin
      best_distance_q <= take_best ? cycle_min_q : best_distance_q;
      best_index_q <= best_index_next;
    end
  end

  // RESULT
  // The output copies load every cycle, so the port never feeds back into its own register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= take_result;
    end
  end

  always_ff @(posedge clk) begin
    best_q <= best_index_next;
    out_meta_q <= cycle_meta_q;
  end

  assign out_valid = out_valid_q;
  assign best = best_q;
  assign out_meta = out_meta_q;

endmodule
