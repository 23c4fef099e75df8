// Core side of the commit handshake and one settings set for each channel bank.
module mdet_core_settings (
    input  logic        clk,
    input  logic        reset,

    // COMMIT HANDSHAKE
    input  logic        commit_req,
    input  logic        commit_apply,
    input  logic        commit_bank,
    input  logic        commit_clear,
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
    output logic [15:0] status_core,

    // BANK SETS
    input  logic [1:0]  bank_in_use,
    input  logic        retire,
    input  logic        retire_bank,
    output logic [1:0]  set_ready,
    output logic [3:0]  bank_enum_layer,  // set of bank b at [2b +: 2]
    output logic [31:0] bank_noise_var,   // set of bank b at [16b +: 16]
    output logic [31:0] bank_llr_scale    // set of bank b at [16b +: 16]
);

    logic        reset_q;
    logic        req_synced;
    logic        ack_q;
    logic        drop_q;
    logic [1:0]  full_q;
    logic        reset_seen_q;
    logic [7:0]  sets_q;           // sets written since the core reset
    logic [1:0][1:0]  set_enum_layer_q;
    logic [1:0][15:0] set_noise_var_q;
    logic [1:0][15:0] set_llr_scale_q;

    logic        bank_free;
    logic        take;
    logic        apply;
    logic [1:0]  full_next;
    logic [7:0]  sets_next;

    // LOCAL RESET
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // HANDSHAKE
    // The request synchronizer and the acknowledge are outside the core reset, so
    // an answer given before a reset stands until the register side drops its
    // request, and every request is answered exactly once.
    mdet_sync_bit u_req_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (commit_req),
        .data_out (req_synced)
    );

    // A request that the core sees while its reset copy is high, or still sees
    // high after it, is answered once the reset has ended, without applying
    // its settings or its flag clear.
    always_ff @(posedge clk) begin
        if (reset_q)
            drop_q <= 1'b1;
        else if (!req_synced)
            drop_q <= 1'b0;
    end

    // A commit for a bank whose set is full or whose window still runs is
    // answered only after that window retires. A full set is never replaced,
    // since its window may not have started yet.
    assign bank_free = ~commit_apply | ~(bank_in_use[commit_bank] | full_q[commit_bank]);
    assign take = req_synced & ~ack_q & ~reset_q & (drop_q | bank_free);
    assign apply = take & commit_apply & ~drop_q;

    always_ff @(posedge clk) begin
        if (take)
            ack_q <= 1'b1;
        else if (!req_synced)
            ack_q <= 1'b0;
    end

    // HANDSHAKE CHECK
    // The next take needs the request to have been low since the last one, so that the
    // snapshot crossing stays qualified. The check samples the request through flops of
    // its own, which no reset clears, so that a reset cannot stand in for a low request.
    logic [1:0] req_seen = 2'b00;
    logic       answered = 1'b0;

    always_ff @(posedge clk) begin
        req_seen <= {req_seen[0], commit_req};
        if (take) begin
            assert (!answered) else $error("commit request taken twice");
            answered <= 1'b1;
        end else if (!req_seen[1]) begin
            answered <= 1'b0;
        end
    end

    assign commit_ack = ack_q;

    // BANK SETS
    // A set is filled by a commit and emptied when its window retires, so
    // every window runs on a set committed for it.
    always_comb begin
        full_next = full_q;
        if (retire)
            full_next[retire_bank] = 1'b0;
        if (apply)
            full_next[commit_bank] = 1'b1;
    end

    assign sets_next = sets_q + 8'(apply);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            full_q <= 2'b00;
            sets_q <= 8'd0;
        end else begin
            full_q <= full_next;
            sets_q <= sets_next;
        end
    end

    // CORE RESET FLAG
    // Set by every core reset and cleared only by a handshake that asks for
    // it, so software learns of a reset that emptied the sets.
    always_ff @(posedge clk) begin
        if (reset_q)
            reset_seen_q <= 1'b1;
        else if (take && commit_clear && !drop_q)
            reset_seen_q <= 1'b0;
    end

    // STATUS SNAPSHOT
    always_ff @(posedge clk) begin
        if (take) begin
            status_stale <= stale_count;
            status_order <= order_count;
            status_channel <= channel_count;
            status_core <= {sets_next, 5'b0, reset_seen_q, full_next};
        end
    end

    always_ff @(posedge clk) begin
        if (apply) begin
            set_enum_layer_q[commit_bank] <= commit_enum_layer;
            set_noise_var_q[commit_bank] <= commit_noise_var;
            set_llr_scale_q[commit_bank] <= commit_llr_scale;
        end
    end

    assign set_ready = full_q;
    assign bank_enum_layer = {set_enum_layer_q[1], set_enum_layer_q[0]};
    assign bank_noise_var = {set_noise_var_q[1], set_noise_var_q[0]};
    assign bank_llr_scale = {set_llr_scale_q[1], set_llr_scale_q[0]};

endmodule
