// Slot schedule, sample port, window and bank tracking, memory reads and the start of every RE pass.
module mdet_issue #(
    parameter int LANES = 2,
    parameter int CREDITS = 10,
    parameter int RETIRE_CYCLES = 64
) (
    input  logic         clk,
    input  logic         reset,
    output logic [3:0]   phase,

    // SAMPLE PORT
    input  logic         smp_valid,
    output logic         smp_ready,
    input  logic [95:0]  smp_data,
    input  logic [15:0]  smp_tag,

    // ADMISSION
    input  logic         credit_return,
    input  logic [15:0]  loaded_count,
    input  logic [1:0]   bank_in_use,
    input  logic [1:0]   settings_ready,

    // WINDOWS
    output logic         window_start,
    output logic         window_bank,
    output logic         retire,
    output logic         retire_bank,

    // MEMORY READS
    output logic         channel_read_enable,
    output logic [7:0]   channel_read_address,
    input  logic [383:0] channel_read_data,
    output logic         gram_read_enable,
    output logic [6:0]   issue_subcarrier,
    input  logic [255:0] gram_read_data,
    output logic         prior_issue,
    output logic [10:0]  prior_index,
    output logic [3:0]   prior_pass,
    input  logic [68:0]  prior_word,

    // RE PASS START
    output logic         datapath_valid,
    output logic [16:0]  datapath_meta,
    output logic [95:0]  datapath_samples,
    output logic [383:0] datapath_channel,
    output logic [287:0] datapath_gram,
    output logic         datapath_gram_compute,
    output logic [63:0]  datapath_priors,
    output logic         datapath_use_priors,

    // RE PASSES IN FLIGHT
    input  logic         pass_done,
    output logic         datapath_busy,

    output logic [15:0]  stale_count,
    output logic [15:0]  order_count
);

    localparam int SLOT = 16 / LANES;
    localparam int CREDIT_W = $clog2(CREDITS + 1);
    localparam int RETIRE_W = $clog2(RETIRE_CYCLES);

    logic                reset_q;
    logic [3:0]          phase_q;
    logic                ready_q;
    logic [CREDIT_W-1:0] credits_q;
    logic                issue_q;
    logic [95:0]         sample_q;
    logic [15:0]         tag_q;
    logic                window_active_q;
    logic                window_bank_q;
    logic [10:0]         expected_q;
    logic                retire_pending_q;
    logic [RETIRE_W-1:0] retire_timer_q;
    logic                retire_bank_q;
    logic                fetch1_q;
    logic                fetch2_q;
    logic                start_q;
    logic                compute_q;
    logic [383:0]        channel_q;
    logic [287:0]        gram_q;
    logic [63:0]         priors_q;
    logic                use_priors_q;
    logic [CREDIT_W-1:0] in_flight_q;
    logic [15:0]         stale_q;
    logic [15:0]         order_q;
    logic [1:0]          gram_busy_q;           // RE of this slot and of the one before computes a Gram
    logic [1:0][6:0]     gram_subcarrier_q;

    logic                admit_slot;
    logic [1:0]          bank_open;
    logic                admit;
    logic                accept;

    // Synthesis keeps these nets, so the late port terms stay in the last gates
    (* keep *) logic [1:0]          loaded;
    (* keep *) logic [1:0]          gram_match;
    (* keep *) logic [CREDIT_W-1:0] credits_kept;
    (* keep *) logic [CREDIT_W-1:0] credits_taken;

    logic                tag_bank;
    logic [3:0]          tag_pass;
    logic [10:0]         tag_index;
    logic                new_window;
    logic [10:0]         expected_now;
    logic                first_pass;
    logic                in_order;
    logic                compute;
    logic                stale;

    // LOCAL RESET
    // Only the port gating sees the synchronized reset. The issue flops clear
    // from a copy of their own one cycle later, while smp_ready is already held
    // low by the synchronized reset itself.
    always_ff @(posedge clk) begin
        reset_q <= reset;
    end

    // SLOT PHASE
    always_ff @(posedge clk) begin
        if (reset_q)
            phase_q <= 4'd0;
        else
            phase_q <= (phase_q == 4'(SLOT - 1)) ? 4'd0 : phase_q + 4'd1;
    end

    assign phase = phase_q;

    // SAMPLE ADMISSION
    // Decided from the tag one cycle before the ready cycle. The sender holds
    // the tag until the transfer, so the accepted sample is the one checked.
    // The tag arrives late in the cycle, so it is checked against both banks
    // and the bank bit selects last.
    function automatic logic below(input logic [6:0] subcarrier, input logic [7:0] count);
        logic [6:0] same;

        same = ~(subcarrier ^ count[6:0]);
        below = count[7];
        for (int i = 0; i < 7; i++)
            below |= count[i] & ~subcarrier[i] & (&(same | ~(7'h7F << (i + 1))));
    endfunction

    assign admit_slot = (phase_q == 4'(SLOT - 2)) & (credits_q != '0);

    for (genvar b = 0; b < 2; b++) begin : gen_bank
        assign bank_open[b] = (window_active_q & (window_bank_q == 1'(b)))
                            | (~bank_in_use[b] & settings_ready[b]);
        assign loaded[b] = bank_open[b] & below(smp_tag[6:0], loaded_count[8*b +: 8]);
        assign gram_match[b] = gram_busy_q[b] & (gram_subcarrier_q[b] == smp_tag[6:0]);
    end

    assign admit = admit_slot & smp_valid & ~(|gram_match) & loaded[smp_tag[15]];

    always_ff @(posedge clk) begin
        if (reset_q)
            ready_q <= 1'b0;
        else
            ready_q <= admit;
    end

    assign smp_ready = ready_q & ~reset;
    assign accept = smp_valid & smp_ready;

    // Both credit counts are formed ahead of the port and accept selects.
    assign credits_kept = credits_q + CREDIT_W'(credit_return);
    assign credits_taken = credits_kept - CREDIT_W'(1);

    always_ff @(posedge clk) begin
        if (reset_q)
            credits_q <= CREDIT_W'(CREDITS);
        else
            credits_q <= accept ? credits_taken : credits_kept;
    end

    // INPUT REGISTER
    always_ff @(posedge clk) begin
        if (reset_q)
            issue_q <= 1'b0;
        else
            issue_q <= accept;
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            sample_q <= smp_data;
            tag_q <= smp_tag;
        end
    end

    // ISSUE DECISIONS
    assign tag_bank = tag_q[15];
    assign tag_pass = tag_q[14:11];
    assign tag_index = tag_q[10:0];

    assign new_window = ~window_active_q | (tag_bank != window_bank_q);
    assign expected_now = new_window ? 11'd0 : expected_q;
    assign first_pass = (tag_pass == 4'd0);
    assign in_order = (tag_index == expected_now);
    assign compute = first_pass & in_order & (tag_index[10:7] == 4'd0);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            window_active_q <= 1'b0;
            window_bank_q <= 1'b0;
            expected_q <= 11'd0;
            order_q <= 16'd0;
        end else if (issue_q) begin
            window_active_q <= 1'b1;
            window_bank_q <= tag_bank;
            expected_q <= first_pass ? tag_index + 11'd1 : expected_now;
            if (first_pass && !in_order && order_q != 16'hFFFF)
                order_q <= order_q + 16'd1;
        end
    end

    assign window_start = issue_q & new_window;
    assign window_bank = tag_bank;

    // WINDOW RETIRE
    // The window that a new one replaces keeps its bank and settings set until
    // every RE pass it issued has left the pipeline, bounded by RETIRE_CYCLES.
    always_ff @(posedge clk) begin
        if (reset_q) begin
            retire_pending_q <= 1'b0;
            retire_timer_q <= '0;
            retire_bank_q <= 1'b0;
        end else if (window_start && window_active_q) begin
            retire_pending_q <= 1'b1;
            retire_timer_q <= RETIRE_W'(RETIRE_CYCLES - 1);
            retire_bank_q <= window_bank_q;
        end else if (retire_pending_q) begin
            if (retire_timer_q == '0)
                retire_pending_q <= 1'b0;
            else
                retire_timer_q <= retire_timer_q - 1'b1;
        end
    end

    assign retire = retire_pending_q & (retire_timer_q == '0);
    assign retire_bank = retire_bank_q;

    // GRAM WRITES IN FLIGHT
    // A computed Gram reaches the memory in the second slot after its RE, so a
    // sample of that subcarrier is held for up to two slots and then reads the
    // new entry.
    always_ff @(posedge clk) begin
        if (reset_q)
            gram_busy_q <= 2'b00;
        else if (phase_q == 4'd0)
            gram_busy_q <= {gram_busy_q[0], issue_q & compute};
    end

    always_ff @(posedge clk) begin
        if (phase_q == 4'd0) begin
            gram_subcarrier_q[1] <= gram_subcarrier_q[0];
            gram_subcarrier_q[0] <= tag_q[6:0];
        end
    end

    // MEMORY READS
    assign channel_read_enable = issue_q;
    assign channel_read_address = {tag_bank, tag_q[6:0]};
    assign gram_read_enable = issue_q & ~compute;
    assign issue_subcarrier = tag_q[6:0];
    assign prior_issue = issue_q;
    assign prior_index = tag_index;
    assign prior_pass = tag_pass;

    // FETCH
    always_ff @(posedge clk) begin
        if (reset_q) begin
            fetch1_q <= 1'b0;
            fetch2_q <= 1'b0;
            start_q <= 1'b0;
        end else begin
            fetch1_q <= issue_q;
            fetch2_q <= fetch1_q;
            start_q <= fetch2_q;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_q)
            compute_q <= compute;
    end

    always_ff @(posedge clk) begin
        if (fetch1_q) begin
            channel_q <= channel_read_data;
            gram_q[255:0] <= gram_read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch2_q)
            gram_q[287:256] <= gram_read_data[31:0];
    end

    // STALE CHECK
    // A prior of another window can still land in the entry after the window
    // has moved on, so the bank must match as well as the pass.
    assign stale = (tag_pass != 4'd0)
                 & ((prior_word[67:64] != tag_pass) | (prior_word[68] != tag_bank));

    always_ff @(posedge clk) begin
        if (fetch1_q) begin
            priors_q <= prior_word[63:0];
            use_priors_q <= (tag_pass != 4'd0) & ~stale;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_q)
            stale_q <= 16'd0;
        else if (fetch1_q && stale && stale_q != 16'hFFFF)
            stale_q <= stale_q + 16'd1;
    end

    // RE PASS START
    // The input register holds the sample and tag until the next acceptance,
    // which comes no earlier than this cycle even at four lanes.
    assign datapath_valid = start_q;
    assign datapath_meta = {tag_bank, tag_q};
    assign datapath_samples = sample_q;
    assign datapath_channel = channel_q;
    assign datapath_gram = gram_q;
    assign datapath_gram_compute = compute_q;
    assign datapath_priors = priors_q;
    assign datapath_use_priors = use_priors_q;

    // IN FLIGHT
    always_ff @(posedge clk) begin
        if (reset_q)
            in_flight_q <= '0;
        else
            in_flight_q <= in_flight_q + CREDIT_W'(issue_q) - CREDIT_W'(pass_done);
    end

    // The gated units take their reset copies on the gated clock, so the gate
    // is held open while this copy is high, which covers the last clearing edge
    // of every gated unit.
    assign datapath_busy = (in_flight_q != '0) | reset_q;

    assign stale_count = stale_q;
    assign order_count = order_q;

endmodule
