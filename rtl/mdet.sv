// Soft-output four-layer 16-QAM MIMO detector.
module mdet #(
    parameter int LANES = 2
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,

    // SAMPLE PORT
    input  logic         smp_valid,
    output logic         smp_ready,
    input  logic [95:0]  smp_data,
    input  logic [15:0]  smp_tag,

    // CHANNEL PORT
    input  logic         chn_valid,
    output logic         chn_ready,
    input  logic [127:0] chn_data,
    input  logic [15:0]  chn_tag,

    // PRIOR PORT
    input  logic         pri_valid,
    output logic         pri_ready,
    input  logic [63:0]  pri_data,
    input  logic [15:0]  pri_tag,

    // LLR PORT
    output logic         llr_valid,
    input  logic         llr_ready,
    output logic [95:0]  llr_data,
    output logic [15:0]  llr_tag,

    // REGISTER PORT
    input  logic         cfg_req,
    output logic         cfg_ack,
    input  logic         cfg_write,
    input  logic [15:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,

    // SCAN
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int META_W = 17;
    localparam int FIFO_DEPTH = 4 * LANES + 2;

    // RESETS
    logic core_reset;
    logic cfg_reset;

    mdet_reset_sync u_core_reset_sync (
        .clk     (core_clk),
        .reset_n (core_rst_n),
        .reset   (core_reset)
    );

    mdet_reset_sync u_cfg_reset_sync (
        .clk     (cfg_clk),
        .reset_n (cfg_rst_n),
        .reset   (cfg_reset)
    );

    // REGISTERS AND SETTINGS
    logic        commit_req;
    logic        commit_apply;
    logic        commit_bank;
    logic        commit_clear;
    logic [1:0]  commit_enum_layer;
    logic [15:0] commit_noise_var;
    logic [15:0] commit_llr_scale;
    logic        commit_ack;
    logic [15:0] status_stale;
    logic [15:0] status_order;
    logic [15:0] status_channel;
    logic [15:0] status_core;
    logic [15:0] stale_count;
    logic [15:0] order_count;
    logic [15:0] channel_count;
    logic        window_start;
    logic        window_bank;
    logic [1:0]  bank_in_use;
    logic        retire;
    logic        retire_bank;
    logic [1:0]  settings_ready;
    logic [3:0]  window_enum_layer;
    logic [31:0] window_noise_var;
    logic [31:0] window_llr_scale;

    mdet_cfg_regs #(
        .LANES (LANES)
    ) u_cfg_regs (
        .clk               (cfg_clk),
        .reset             (cfg_reset),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .commit_req        (commit_req),
        .commit_apply      (commit_apply),
        .commit_bank       (commit_bank),
        .commit_clear      (commit_clear),
        .commit_enum_layer (commit_enum_layer),
        .commit_noise_var  (commit_noise_var),
        .commit_llr_scale  (commit_llr_scale),
        .commit_ack        (commit_ack),
        .status_stale      (status_stale),
        .status_order      (status_order),
        .status_channel    (status_channel),
        .status_core       (status_core)
    );

    mdet_core_settings u_core_settings (
        .clk               (core_clk),
        .reset             (core_reset),
        .commit_req        (commit_req),
        .commit_apply      (commit_apply),
        .commit_bank       (commit_bank),
        .commit_clear      (commit_clear),
        .commit_enum_layer (commit_enum_layer),
        .commit_noise_var  (commit_noise_var),
        .commit_llr_scale  (commit_llr_scale),
        .commit_ack        (commit_ack),
        .stale_count       (stale_count),
        .order_count       (order_count),
        .channel_count     (channel_count),
        .status_stale      (status_stale),
        .status_order      (status_order),
        .status_channel    (status_channel),
        .status_core       (status_core),
        .bank_in_use       (bank_in_use),
        .retire            (retire),
        .retire_bank       (retire_bank),
        .set_ready         (settings_ready),
        .bank_enum_layer   (window_enum_layer),
        .bank_noise_var    (window_noise_var),
        .bank_llr_scale    (window_llr_scale)
    );

    // ISSUE
    logic [3:0]   phase;
    logic         credit_return;
    logic [15:0]  loaded_count;
    logic         channel_read_enable;
    logic [7:0]   channel_read_address;
    logic [383:0] channel_read_data;
    logic         gram_read_enable;
    logic [6:0]   issue_subcarrier;
    logic [255:0] gram_read_data;
    logic         prior_issue;
    logic [10:0]  prior_index;
    logic [3:0]   prior_pass;
    logic [68:0]  prior_word;
    logic         start_valid;
    logic [16:0]  start_meta;
    logic [95:0]  start_samples;
    logic [383:0] start_channel;
    logic [287:0] start_gram;
    logic         start_gram_compute;
    logic [63:0]  start_priors;
    logic         start_use_priors;
    logic         pass_done;
    logic         datapath_busy;

    mdet_issue #(
        .LANES   (LANES),
        .CREDITS (FIFO_DEPTH)
    ) u_issue (
        .clk                   (core_clk),
        .reset                 (core_reset),
        .phase                 (phase),
        .smp_valid             (smp_valid),
        .smp_ready             (smp_ready),
        .smp_data              (smp_data),
        .smp_tag               (smp_tag),
        .credit_return         (credit_return),
        .loaded_count          (loaded_count),
        .bank_in_use           (bank_in_use),
        .settings_ready        (settings_ready),
        .window_start          (window_start),
        .window_bank           (window_bank),
        .retire                (retire),
        .retire_bank           (retire_bank),
        .channel_read_enable   (channel_read_enable),
        .channel_read_address  (channel_read_address),
        .channel_read_data     (channel_read_data),
        .gram_read_enable      (gram_read_enable),
        .issue_subcarrier      (issue_subcarrier),
        .gram_read_data        (gram_read_data),
        .prior_issue           (prior_issue),
        .prior_index           (prior_index),
        .prior_pass            (prior_pass),
        .prior_word            (prior_word),
        .datapath_valid        (start_valid),
        .datapath_meta         (start_meta),
        .datapath_samples      (start_samples),
        .datapath_channel      (start_channel),
        .datapath_gram         (start_gram),
        .datapath_gram_compute (start_gram_compute),
        .datapath_priors       (start_priors),
        .datapath_use_priors   (start_use_priors),
        .pass_done             (pass_done),
        .datapath_busy         (datapath_busy),
        .stale_count           (stale_count),
        .order_count           (order_count)
    );

    // MEMORY PORTS
    mdet_channel_write #(
        .LANES (LANES)
    ) u_channel_write (
        .clk          (core_clk),
        .reset        (core_reset),
        .phase        (phase),
        .chn_valid    (chn_valid),
        .chn_ready    (chn_ready),
        .chn_data     (chn_data),
        .chn_tag      (chn_tag),
        .window_start (window_start),
        .window_bank  (window_bank),
        .retire       (retire),
        .retire_bank  (retire_bank),
        .loaded_count (loaded_count),
        .bank_in_use  (bank_in_use),
        .read_enable  (channel_read_enable),
        .read_address (channel_read_address),
        .read_data    (channel_read_data),
        .error_count  (channel_count)
    );

    mdet_prior_write u_prior_write (
        .clk         (core_clk),
        .reset       (core_reset),
        .phase       (phase),
        .pri_valid   (pri_valid),
        .pri_ready   (pri_ready),
        .pri_data    (pri_data),
        .pri_tag     (pri_tag),
        .issue_valid (prior_issue),
        .issue_index (prior_index),
        .issue_pass  (prior_pass),
        .prior_word  (prior_word)
    );

    logic               gram_valid;
    logic [META_W-1:0]  gram_meta;
    logic [287:0]       gram;
    logic [143:0]       matched;
    logic               gram_write;

    mdet_gram_store u_gram_store (
        .clk                (core_clk),
        .reset              (core_reset),
        .phase              (phase),
        .read_enable        (gram_read_enable),
        .read_subcarrier    (issue_subcarrier),
        .read_data          (gram_read_data),
        .gram_valid         (gram_valid),
        .gram_write         (gram_write),
        .gram_subcarrier    (gram_meta[6:0]),
        .gram_in            (gram)
    );

    // DATAPATH CLOCK
    logic datapath_enable;
    logic datapath_clk;

    assign datapath_enable = datapath_busy;

    mdet_clock_gate u_datapath_gate (
        .clk         (core_clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // GRAM, MATCHED FILTER AND PRIOR MAPPER
    logic              map_valid;
    logic [META_W-1:0] map_meta;
    logic [53:0]       means;
    logic [53:0]       rhos;
    logic              start_select;

    assign start_select = start_meta[16];

    mdet_gram_mf #(
        .LANES  (LANES),
        .META_W (META_W)
    ) u_gram_mf (
        .clk             (datapath_clk),
        .core_clk        (core_clk),
        .datapath_enable (datapath_enable),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .in_valid        (start_valid),
        .in_meta         (start_meta),
        .samples         (start_samples),
        .channel         (start_channel),
        .gram_stored     (start_gram),
        .gram_compute    (start_gram_compute),
        .out_valid       (gram_valid),
        .out_meta        (gram_meta),
        .gram_out        (gram),
        .mf_out          (matched),
        .gram_write      (gram_write)
    );

    mdet_prior_map #(
        .LANES  (LANES),
        .META_W (META_W)
    ) u_prior_map (
        .clk        (datapath_clk),
        .reset      (core_reset),
        .in_valid   (start_valid),
        .in_meta    (start_meta),
        .priors     (start_priors),
        .use_priors (start_use_priors),
        .enum_layer (window_enum_layer[2*start_select +: 2]),
        .noise_var  (window_noise_var[16*start_select +: 16]),
        .out_valid  (map_valid),
        .out_meta   (map_meta),
        .means      (means),
        .rhos       (rhos)
    );

    // INVERSION
    logic              term_valid;
    logic [META_W-1:0] term_meta;
    logic [95:0]       filter_f;
    logic [95:0]       filter_c;
    logic [44:0]       gains;
    logic [35:0]       thresholds;
    logic [287:0]      term_gram;
    logic [143:0]      term_matched;
    logic              gram_select;
    logic              term_select;

    assign gram_select = gram_meta[16];
    assign term_select = term_meta[16];

    mdet_inversion #(
        .LANES  (LANES),
        .META_W (META_W)
    ) u_inversion (
        .clk        (datapath_clk),
        .reset      (core_reset),
        .in_valid   (gram_valid),
        .in_meta    (gram_meta),
        .gram_in    (gram),
        .mf_in      (matched),
        .means      (means),
        .rhos       (rhos),
        .enum_layer (window_enum_layer[2*gram_select +: 2]),
        .out_valid  (term_valid),
        .out_meta   (term_meta),
        .filter_f   (filter_f),
        .filter_c   (filter_c),
        .gains      (gains),
        .thresholds (thresholds),
        .gram_out   (term_gram),
        .mf_out     (term_matched)
    );

    // CANDIDATE LANES
    logic                cand_valid;
    logic [4*LANES-1:0]  cand_index;
    logic [28*LANES-1:0] cand_distance;
    logic                cand_first;
    logic                cand_last;
    logic [META_W-1:0]   cand_meta;

    mdet_lane #(
        .LANES  (LANES),
        .META_W (META_W)
    ) u_lane (
        .clk           (datapath_clk),
        .reset         (core_reset),
        .in_valid      (term_valid),
        .in_meta       (term_meta),
        .filter_f      (filter_f),
        .filter_c      (filter_c),
        .thresholds    (thresholds),
        .gram_in       (term_gram),
        .mf_in         (term_matched),
        .enum_layer    (window_enum_layer[2*term_select +: 2]),
        .cand_valid    (cand_valid),
        .cand_index    (cand_index),
        .cand_distance (cand_distance),
        .cand_first    (cand_first),
        .cand_last     (cand_last),
        .cand_meta     (cand_meta)
    );

    // MINIMUM SEARCH AND LLRS
    logic              min_valid;
    logic [223:0]      minima;
    logic [3:0]        best;
    logic [META_W-1:0] min_meta;
    logic [META_W-1:0] llr_meta;
    logic [95:0]       llr_word;

    mdet_min_search #(
        .LANES  (LANES),
        .META_W (META_W)
    ) u_min_search (
        .clk           (datapath_clk),
        .reset         (core_reset),
        .cand_valid    (cand_valid),
        .cand_index    (cand_index),
        .cand_distance (cand_distance),
        .cand_first    (cand_first),
        .cand_last     (cand_last),
        .cand_meta     (cand_meta),
        .out_valid     (min_valid),
        .minima        (minima),
        .best          (best),
        .out_meta      (min_meta)
    );

    mdet_llr_gen #(
        .LANES  (LANES),
        .META_W (META_W)
    ) u_llr_gen (
        .clk        (datapath_clk),
        .reset      (core_reset),
        .term_valid (term_valid),
        .term_meta  (term_meta),
        .filter_f   (filter_f),
        .filter_c   (filter_c),
        .gains      (gains),
        .gram_diag  (term_gram[71:0]),
        .enum_layer (window_enum_layer[2*term_select +: 2]),
        .llr_scale  (window_llr_scale[16*term_select +: 16]),
        .min_valid  (min_valid),
        .minima     (minima),
        .best       (best),
        .out_valid  (pass_done),
        .out_meta   (llr_meta),
        .llr        (llr_word)
    );

    // OUTPUT FIFO
    mdet_llr_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_llr_fifo (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .push          (pass_done),
        .push_llr      (llr_word),
        .push_tag      (llr_meta[15:0]),
        .llr_valid     (llr_valid),
        .llr_ready     (llr_ready),
        .llr_data      (llr_data),
        .llr_tag       (llr_tag),
        .credit_return (credit_return)
    );

    // SCAN
    // The chains are stitched after synthesis.
    assign scan_out = 8'b0;

endmodule
