// Core side of the commit handshake, the committed settings and the two window settings sets.
module mdet_core_settings (
    input  logic        clk,
    input  logic        reset,

    // COMMIT HANDSHAKE
    input  logic        commit_req,
    input  logic        commit_apply,
    input  logic [1:0]  commit_enum_layer,
    input  logic [15:0] commit_noise_var,
    input  logic [15:0] commit_llr_scale,
    output logic        commit_ack,

    // COUNTERS
    input  logic [15:0] stale_count,
    input  logic [15:0] order_count,
    input  logic [15:0] channel_count,
    output logic [15:0] status_stale,
    output logic [15:0] status_order,
    output logic [15:0] status_channel,

    // WINDOW SETTINGS
    input  logic        window_start,
    output logic        select,
    output logic [3:0]  window_enum_layer,  // set s at [2s +: 2]
    output logic [31:0] window_noise_var,   // set s at [16s +: 16]
    output logic [31:0] window_llr_scale    // set s at [16s +: 16]
);

    logic        req_synced;
    logic        ack_q;
    logic        take;
    logic [1:0]  enum_layer_q;
    logic [15:0] noise_var_q;
    logic [15:0] llr_scale_q;
    logic        select_q;
    logic [1:0]  set_enum_layer_q [2];
    logic [15:0] set_noise_var_q [2];
    logic [15:0] set_llr_scale_q [2];

    // HANDSHAKE
    mdet_sync_bit u_req_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (commit_req),
        .data_out (req_synced)
    );

    assign take = req_synced & ~ack_q;

    always_ff @(posedge clk) begin
        if (reset)
            ack_q <= 1'b0;
        else
            ack_q <= req_synced;
    end

    assign commit_ack = ack_q;

    // COMMITTED SETTINGS
    // The transfer bits are held by the register side while the request is
    // high, so they are taken only in the cycle the synchronized request rises.
    always_ff @(posedge clk) begin
        if (reset) begin
            enum_layer_q <= 2'b0;
            noise_var_q <= 16'b0;
            llr_scale_q <= 16'b0;
        end else if (take && commit_apply) begin
            enum_layer_q <= commit_enum_layer;
            noise_var_q <= commit_noise_var;
            llr_scale_q <= commit_llr_scale;
        end
    end

    // STATUS SNAPSHOT
    always_ff @(posedge clk) begin
        if (take) begin
            status_stale <= stale_count;
            status_order <= order_count;
            status_channel <= channel_count;
        end
    end

    // WINDOW SETS
    always_ff @(posedge clk) begin
        if (reset) begin
            select_q <= 1'b0;
            for (int s = 0; s < 2; s++) begin
                set_enum_layer_q[s] <= 2'b0;
                set_noise_var_q[s] <= 16'b0;
                set_llr_scale_q[s] <= 16'b0;
            end
        end else if (window_start) begin
            select_q <= ~select_q;
            set_enum_layer_q[~select_q] <= enum_layer_q;
            set_noise_var_q[~select_q] <= noise_var_q;
            set_llr_scale_q[~select_q] <= llr_scale_q;
        end
    end

    assign select = select_q;
    assign window_enum_layer = {set_enum_layer_q[1], set_enum_layer_q[0]};
    assign window_noise_var = {set_noise_var_q[1], set_noise_var_q[0]};
    assign window_llr_scale = {set_llr_scale_q[1], set_llr_scale_q[0]};

endmodule
